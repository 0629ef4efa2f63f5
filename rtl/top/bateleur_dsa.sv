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
    .ring_domain_rst_n (ring_domain_rst_n),
    .tap_trst_n        (tap_trst_n),
    .test_enable       (test_enable)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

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
  logic [SLICES-1:0][7:0]            dist_surface;
  logic [SLICES-1:0][DESC_BITS-1:0]  dist_desc;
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
  logic [CHANNELS-1:0][4:0]  xbar_base_select;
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
    .slice_clean      (slice_clean),
    .commit_busy      (commit_busy),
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
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [SLICE_CHAINS-1:0] unused_scan_out;

    dsa_slice u_slice (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .scan_en         (test_enable),
      .scan_in         (scan_in[SLICE_CHAINS*s +: SLICE_CHAINS]),
      .scan_out        (unused_scan_out),
      .quad_valid      (slice_quad_valid[s]),
      .quad_ready      (slice_quad_ready[s]),
      .quad_data       (slice_quad_data[s]),
      .quad_desc       (slice_quad_desc[s]),
      .req_valid       (slice_req_valid[s]),
      .req_ready       (slice_req_ready[s]),
      .req_data        (slice_req_data[s]),
      .fill_valid      (slice_fill_valid[s]),
      .fill_data       (slice_fill_data[s]),
      .fill_tag        (slice_fill_tag[s]),
      .cfg_hash_en     (cfg_hash_en),
      .cfg_bank_window (cfg_bank_window),
      .flush_req       (flush_req),
      .flush_done      (slice_flush_done[s]),
      .clean           (slice_clean[s]),
      .stale_fill      (slice_stale_fill[s]),
      .bist_run        (bist_run),
      .bist_done       (bist_done[s]),
      .bist_fail       (bist_fail[s]),
      .bist_fail_addr  (bist_fail_addr[s])
    );
  end

endmodule
