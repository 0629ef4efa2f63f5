// Top of the depth-stencil surface addresser: eight slices and the shared units around them.
module bateleur_dsa
  import dsa_pkg::*;
#(
  parameter int WINDOW_RUNS = 8
) (
  // QUAD PORTS
  input  logic [PORTS-1:0]                    quad_valid,
  output logic [PORTS-1:0]                    quad_ready,
  input  logic [PORTS*QUAD_BITS-1:0]          quad_data,

  // FABRIC CHANNELS
  output logic [CHANNELS-1:0]                 fab_req_valid,
  output logic [CHANNELS*FAB_REQ_BITS-1:0]    fab_req_data,
  input  logic [CHANNELS-1:0]                 fab_req_credit,
  input  logic [CHANNELS-1:0]                 fab_fill_valid,
  input  logic [CHANNELS*FILL_BITS-1:0]       fab_fill_data,
  input  logic [CHANNELS*FILL_TAG_BITS-1:0]   fab_fill_tag,

  // CONFIGURATION RING
  input  logic                                ring_clk,
  input  logic                                ring_rst_n,
  input  logic                                ring_in_valid,
  input  logic [RING_BITS-1:0]                ring_in_data,
  output logic                                ring_out_valid,
  output logic [RING_BITS-1:0]                ring_out_data,

  // TAP
  input  logic                                tck,
  input  logic                                tms,
  input  logic                                tdi,
  output logic                                tdo,
  input  logic                                trst_n,

  // CORE CLOCK, RESET AND TEST
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_clk,
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [1:0]                          capture_domain,
  input  logic [TOP_CHAINS-1:0]               scan_in,
  output logic [TOP_CHAINS-1:0]               scan_out
);

  // CLOCKS
  logic core_clk;
  logic ring_root_clk;
  logic tck_root;

  dsa_occ u_core_occ (
    .clk            (clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (capture_domain == 2'd0),
    .root_clk       (core_clk)
  );

  dsa_occ u_ring_occ (
    .clk            (ring_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (capture_domain == 2'd1),
    .root_clk       (ring_root_clk)
  );

  dsa_occ u_tap_occ (
    .clk            (tck),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (capture_domain == 2'd2),
    .root_clk       (tck_root)
  );

  // RESETS AND TEST CONTROL
  logic core_rst_n;
  logic port_rst_n;
  logic ring_domain_rst_n;
  logic tap_trst_n;
  logic test_enable;

  dsa_test_ctrl u_test_ctrl (
    .core_clk          (core_clk),
    .ring_clk          (ring_root_clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .trst_n            (trst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .core_rst_n        (core_rst_n),
    .port_rst_n        (port_rst_n),
    .ring_domain_rst_n (ring_domain_rst_n),
    .tap_trst_n        (tap_trst_n),
    .test_enable       (test_enable)
  );

  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  // Each top chain ends in a slice chain; the layout stitches the top segment ahead of it
  assign scan_out = slice_scan_out;

  // QUAD PORTS
  logic                            ports_open;
  logic                            commit_open;
  logic                            bist_open;
  logic [PORTS-1:0]                ingress_valid;
  logic [PORTS-1:0]                ingress_ready;
  logic [PORTS-1:0][QUAD_USED-1:0] ingress_quad;
  logic [PORTS-1:0]                ingress_idle;
  logic [PORTS-1:0][QUAD_BITS-1:0] quad_words;
  logic [PORTS-1:0][QUAD_BITS-QUAD_USED-1:0] unused_reserved;

  assign ports_open      = commit_open & bist_open;
  assign quad_words      = quad_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_ingress
    assign unused_reserved[p] = quad_words[p][QUAD_BITS-1:QUAD_USED];

    quad_ingress u_ingress (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .port_rst_n  (port_rst_n),
      .test_enable (test_enable),
      .open        (ports_open),
      .quad_valid  (quad_valid[p]),
      .quad_ready  (quad_ready[p]),
      .quad_data   (quad_words[p][QUAD_USED-1:0]),
      .out_valid   (ingress_valid[p]),
      .out_ready   (ingress_ready[p]),
      .out_quad    (ingress_quad[p]),
      .idle        (ingress_idle[p])
    );
  end

  // DISTRIBUTOR
  logic [SLICES-1:0]                 slice_quad_valid;
  logic [SLICES-1:0]                 slice_quad_ready;
  logic [SLICES-1:0][QUAD_USED-1:0]  slice_quad_data;
  logic [SLICES-1:0][DESC_BITS-1:0]  slice_quad_desc;
  logic [1:0][7:0]                   dist_surface;
  logic [1:0][DESC_BITS-1:0]         dist_desc;
  logic                              distributor_idle;
  logic                              top_idle;

  distributor #(
    .RUNS (WINDOW_RUNS)
  ) u_distributor (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .in_valid         (ingress_valid),
    .in_ready         (ingress_ready),
    .in_quad          (ingress_quad),
    .desc_surface     (dist_surface),
    .desc_fields      (dist_desc),
    .slice_quad_valid (slice_quad_valid),
    .slice_quad_ready (slice_quad_ready),
    .slice_quad_data  (slice_quad_data),
    .slice_quad_desc  (slice_quad_desc),
    .idle             (distributor_idle)
  );

  assign top_idle = (&ingress_idle) & distributor_idle;

  // CONFIGURATION
  logic [7:0][3:0][31:0]     ring_base;
  logic [7:0][DESC_BITS-1:0] ring_desc;
  logic [2:0]                ring_control;
  logic                      commit_req;
  logic                      commit_ack;
  logic                      commit_busy;
  logic                      reload_req;
  logic                      desc_load;
  logic                      credit_overflow;
  logic [7:0]                stale_gray;
  logic [CHANNELS-1:0][31:0] xbar_base_select;
  logic [CHANNELS-1:0][31:0] xbar_base;
  logic [7:0][1:0][1:0]      burst_base_low;
  logic                      cfg_hash_en;
  logic [1:0]                cfg_bank_window;

  cfg_ring u_cfg_ring (
    .clk             (ring_root_clk),
    .rst_n           (ring_domain_rst_n),
    .test_enable     (test_enable),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_base       (ring_base),
    .ring_desc       (ring_desc),
    .ring_control    (ring_control),
    .commit_req      (commit_req),
    .commit_ack      (commit_ack),
    .core_busy       (commit_busy),
    .reload_req      (reload_req),
    .credit_overflow (credit_overflow),
    .stale_gray      (stale_gray)
  );

  desc_table u_desc_table (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .load            (desc_load),
    .ring_base       (ring_base),
    .ring_desc       (ring_desc),
    .ring_control    (ring_control),
    .dist_surface    (dist_surface),
    .dist_desc       (dist_desc),
    .xbar_select     (xbar_base_select),
    .xbar_base       (xbar_base),
    .burst_base_low  (burst_base_low),
    .cfg_hash_en     (cfg_hash_en),
    .cfg_bank_window (cfg_bank_window)
  );

  // COMMIT AND BIST CONTROL
  logic                     xbar_idle;
  logic [SLICES-1:0]        slice_clean;
  logic [SLICES-1:0]        slice_flush_done;
  logic                     flush_req;
  logic                     commit_active;
  logic                     bist_active;
  logic                     bist_run;
  logic [SLICES-1:0]        bist_done;
  logic [SLICES-1:0][1:0]   bist_fail;
  logic [SLICES-1:0][13:0]  bist_fail_addr;
  logic                     mbist_start_req;
  logic                     mbist_start_ack;
  logic                     status_done;
  logic                     status_refused;
  logic [SLICES-1:0][1:0]   status_fail;
  logic [SLICES-1:0][13:0]  status_fail_addr;

  commit_ctrl u_commit_ctrl (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .commit_req       (commit_req),
    .commit_ack       (commit_ack),
    .busy             (commit_busy),
    .active           (commit_active),
    .reload_req       (reload_req),
    .top_idle         (top_idle),
    .xbar_idle        (xbar_idle),
    .slice_clean      (slice_clean),
    .slice_flush_done (slice_flush_done),
    .bist_active      (bist_active),
    .flush_req        (flush_req),
    .load             (desc_load),
    .ports_open       (commit_open)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .start_req        (mbist_start_req),
    .start_ack        (mbist_start_ack),
    .top_idle         (top_idle),
    .xbar_idle        (xbar_idle),
    .slice_clean      (slice_clean),
    .commit_active    (commit_active),
    .ports_open       (bist_open),
    .active           (bist_active),
    .bist_run         (bist_run),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_addr   (bist_fail_addr),
    .status_done      (status_done),
    .status_refused   (status_refused),
    .status_fail      (status_fail),
    .status_fail_addr (status_fail_addr)
  );

  dsa_tap u_tap (
    .tck              (tck_root),
    .trst_n           (tap_trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .start_req        (mbist_start_req),
    .start_ack        (mbist_start_ack),
    .status_done      (status_done),
    .status_running   (bist_run),
    .status_refused   (status_refused),
    .status_fail      (status_fail),
    .status_fail_addr (status_fail_addr)
  );

  // CROSSBAR
  logic [SLICES-1:0]                     slice_req_valid;
  logic [SLICES-1:0]                     slice_req_ready;
  logic [SLICES-1:0][SLICE_REQ_BITS-1:0] slice_req_data;
  logic [SLICES-1:0]                     slice_stale_fill;
  logic [SLICES-1:0]                     slice_fill_valid;
  logic [SLICES-1:0][31:0]               slice_fill_data;
  logic [SLICES-1:0][3:0]                slice_fill_tag;

  xbar u_xbar (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .test_enable      (test_enable),
    .slice_req_valid  (slice_req_valid),
    .slice_req_ready  (slice_req_ready),
    .slice_req_data   (slice_req_data),
    .slice_stale_fill (slice_stale_fill),
    .slice_fill_valid (slice_fill_valid),
    .slice_fill_data  (slice_fill_data),
    .slice_fill_tag   (slice_fill_tag),
    .fab_req_valid    (fab_req_valid),
    .fab_req_data     (fab_req_data),
    .fab_req_credit   (fab_req_credit),
    .fab_fill_valid   (fab_fill_valid),
    .fab_fill_data    (fab_fill_data),
    .fab_fill_tag     (fab_fill_tag),
    .base_select      (xbar_base_select),
    .base             (xbar_base),
    .burst_base_low   (burst_base_low),
    .credit_overflow  (credit_overflow),
    .stale_gray       (stale_gray),
    .idle             (xbar_idle)
  );

  // SLICES
  // Named instances, not a generate loop, so that every level's scripts and
  // reports share the names u_slice_0 to u_slice_7.
  dsa_slice u_slice_0 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (test_enable),
    .scan_in         (scan_in[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .scan_out        (slice_scan_out[0]),
    .quad_valid      (slice_quad_valid[0]),
    .quad_ready      (slice_quad_ready[0]),
    .quad_data       (slice_quad_data[0]),
    .quad_desc       (slice_quad_desc[0]),
    .req_valid       (slice_req_valid[0]),
    .req_ready       (slice_req_ready[0]),
    .req_data        (slice_req_data[0]),
    .fill_valid      (slice_fill_valid[0]),
    .fill_data       (slice_fill_data[0]),
    .fill_tag        (slice_fill_tag[0]),
    .cfg_hash_en     (cfg_hash_en),
    .cfg_bank_window (cfg_bank_window),
    .flush_req       (flush_req),
    .flush_done      (slice_flush_done[0]),
    .clean           (slice_clean[0]),
    .stale_fill      (slice_stale_fill[0]),
    .bist_run        (bist_run),
    .bist_done       (bist_done[0]),
    .bist_fail       (bist_fail[0]),
    .bist_fail_addr  (bist_fail_addr[0])
  );

  dsa_slice u_slice_1 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (test_enable),
    .scan_in         (scan_in[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .scan_out        (slice_scan_out[1]),
    .quad_valid      (slice_quad_valid[1]),
    .quad_ready      (slice_quad_ready[1]),
    .quad_data       (slice_quad_data[1]),
    .quad_desc       (slice_quad_desc[1]),
    .req_valid       (slice_req_valid[1]),
    .req_ready       (slice_req_ready[1]),
    .req_data        (slice_req_data[1]),
    .fill_valid      (slice_fill_valid[1]),
    .fill_data       (slice_fill_data[1]),
    .fill_tag        (slice_fill_tag[1]),
    .cfg_hash_en     (cfg_hash_en),
    .cfg_bank_window (cfg_bank_window),
    .flush_req       (flush_req),
    .flush_done      (slice_flush_done[1]),
    .clean           (slice_clean[1]),
    .stale_fill      (slice_stale_fill[1]),
    .bist_run        (bist_run),
    .bist_done       (bist_done[1]),
    .bist_fail       (bist_fail[1]),
    .bist_fail_addr  (bist_fail_addr[1])
  );

  dsa_slice u_slice_2 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (test_enable),
    .scan_in         (scan_in[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .scan_out        (slice_scan_out[2]),
    .quad_valid      (slice_quad_valid[2]),
    .quad_ready      (slice_quad_ready[2]),
    .quad_data       (slice_quad_data[2]),
    .quad_desc       (slice_quad_desc[2]),
    .req_valid       (slice_req_valid[2]),
    .req_ready       (slice_req_ready[2]),
    .req_data        (slice_req_data[2]),
    .fill_valid      (slice_fill_valid[2]),
    .fill_data       (slice_fill_data[2]),
    .fill_tag        (slice_fill_tag[2]),
    .cfg_hash_en     (cfg_hash_en),
    .cfg_bank_window (cfg_bank_window),
    .flush_req       (flush_req),
    .flush_done      (slice_flush_done[2]),
    .clean           (slice_clean[2]),
    .stale_fill      (slice_stale_fill[2]),
    .bist_run        (bist_run),
    .bist_done       (bist_done[2]),
    .bist_fail       (bist_fail[2]),
    .bist_fail_addr  (bist_fail_addr[2])
  );

  dsa_slice u_slice_3 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (test_enable),
    .scan_in         (scan_in[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .scan_out        (slice_scan_out[3]),
    .quad_valid      (slice_quad_valid[3]),
    .quad_ready      (slice_quad_ready[3]),
    .quad_data       (slice_quad_data[3]),
    .quad_desc       (slice_quad_desc[3]),
    .req_valid       (slice_req_valid[3]),
    .req_ready       (slice_req_ready[3]),
    .req_data        (slice_req_data[3]),
    .fill_valid      (slice_fill_valid[3]),
    .fill_data       (slice_fill_data[3]),
    .fill_tag        (slice_fill_tag[3]),
    .cfg_hash_en     (cfg_hash_en),
    .cfg_bank_window (cfg_bank_window),
    .flush_req       (flush_req),
    .flush_done      (slice_flush_done[3]),
    .clean           (slice_clean[3]),
    .stale_fill      (slice_stale_fill[3]),
    .bist_run        (bist_run),
    .bist_done       (bist_done[3]),
    .bist_fail       (bist_fail[3]),
    .bist_fail_addr  (bist_fail_addr[3])
  );

  dsa_slice u_slice_4 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (test_enable),
    .scan_in         (scan_in[SLICE_CHAINS*4 +: SLICE_CHAINS]),
    .scan_out        (slice_scan_out[4]),
    .quad_valid      (slice_quad_valid[4]),
    .quad_ready      (slice_quad_ready[4]),
    .quad_data       (slice_quad_data[4]),
    .quad_desc       (slice_quad_desc[4]),
    .req_valid       (slice_req_valid[4]),
    .req_ready       (slice_req_ready[4]),
    .req_data        (slice_req_data[4]),
    .fill_valid      (slice_fill_valid[4]),
    .fill_data       (slice_fill_data[4]),
    .fill_tag        (slice_fill_tag[4]),
    .cfg_hash_en     (cfg_hash_en),
    .cfg_bank_window (cfg_bank_window),
    .flush_req       (flush_req),
    .flush_done      (slice_flush_done[4]),
    .clean           (slice_clean[4]),
    .stale_fill      (slice_stale_fill[4]),
    .bist_run        (bist_run),
    .bist_done       (bist_done[4]),
    .bist_fail       (bist_fail[4]),
    .bist_fail_addr  (bist_fail_addr[4])
  );

  dsa_slice u_slice_5 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (test_enable),
    .scan_in         (scan_in[SLICE_CHAINS*5 +: SLICE_CHAINS]),
    .scan_out        (slice_scan_out[5]),
    .quad_valid      (slice_quad_valid[5]),
    .quad_ready      (slice_quad_ready[5]),
    .quad_data       (slice_quad_data[5]),
    .quad_desc       (slice_quad_desc[5]),
    .req_valid       (slice_req_valid[5]),
    .req_ready       (slice_req_ready[5]),
    .req_data        (slice_req_data[5]),
    .fill_valid      (slice_fill_valid[5]),
    .fill_data       (slice_fill_data[5]),
    .fill_tag        (slice_fill_tag[5]),
    .cfg_hash_en     (cfg_hash_en),
    .cfg_bank_window (cfg_bank_window),
    .flush_req       (flush_req),
    .flush_done      (slice_flush_done[5]),
    .clean           (slice_clean[5]),
    .stale_fill      (slice_stale_fill[5]),
    .bist_run        (bist_run),
    .bist_done       (bist_done[5]),
    .bist_fail       (bist_fail[5]),
    .bist_fail_addr  (bist_fail_addr[5])
  );

  dsa_slice u_slice_6 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (test_enable),
    .scan_in         (scan_in[SLICE_CHAINS*6 +: SLICE_CHAINS]),
    .scan_out        (slice_scan_out[6]),
    .quad_valid      (slice_quad_valid[6]),
    .quad_ready      (slice_quad_ready[6]),
    .quad_data       (slice_quad_data[6]),
    .quad_desc       (slice_quad_desc[6]),
    .req_valid       (slice_req_valid[6]),
    .req_ready       (slice_req_ready[6]),
    .req_data        (slice_req_data[6]),
    .fill_valid      (slice_fill_valid[6]),
    .fill_data       (slice_fill_data[6]),
    .fill_tag        (slice_fill_tag[6]),
    .cfg_hash_en     (cfg_hash_en),
    .cfg_bank_window (cfg_bank_window),
    .flush_req       (flush_req),
    .flush_done      (slice_flush_done[6]),
    .clean           (slice_clean[6]),
    .stale_fill      (slice_stale_fill[6]),
    .bist_run        (bist_run),
    .bist_done       (bist_done[6]),
    .bist_fail       (bist_fail[6]),
    .bist_fail_addr  (bist_fail_addr[6])
  );

  dsa_slice u_slice_7 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (test_enable),
    .scan_in         (scan_in[SLICE_CHAINS*7 +: SLICE_CHAINS]),
    .scan_out        (slice_scan_out[7]),
    .quad_valid      (slice_quad_valid[7]),
    .quad_ready      (slice_quad_ready[7]),
    .quad_data       (slice_quad_data[7]),
    .quad_desc       (slice_quad_desc[7]),
    .req_valid       (slice_req_valid[7]),
    .req_ready       (slice_req_ready[7]),
    .req_data        (slice_req_data[7]),
    .fill_valid      (slice_fill_valid[7]),
    .fill_data       (slice_fill_data[7]),
    .fill_tag        (slice_fill_tag[7]),
    .cfg_hash_en     (cfg_hash_en),
    .cfg_bank_window (cfg_bank_window),
    .flush_req       (flush_req),
    .flush_done      (slice_flush_done[7]),
    .clean           (slice_clean[7]),
    .stale_fill      (slice_stale_fill[7]),
    .bist_run        (bist_run),
    .bist_done       (bist_done[7]),
    .bist_fail       (bist_fail[7]),
    .bist_fail_addr  (bist_fail_addr[7])
  );

endmodule
