// Slice partition of the depth-stencil surface addresser.
module dsa_slice #(
  parameter int COALESCE_ENTRIES = 17
) (
  input  logic                             clk,
  input  logic                             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                             test_mode,   // chains are stitched in the layout
  input  logic                             scan_en,
  input  logic [dsa_pkg::SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [dsa_pkg::SLICE_CHAINS-1:0] scan_out,
  input  logic                             quad_valid,
  output logic                             quad_ready,
  input  logic [dsa_pkg::QUAD_USED-1:0]    quad_data,
  input  logic [dsa_pkg::DESC_BITS-1:0]    quad_desc,
  output logic                             req_valid,
  input  logic                             req_ready,
  output logic [dsa_pkg::SLICE_REQ_BITS-1:0] req_data,
  input  logic                             fill_valid,
  input  logic [31:0]                      fill_data,
  input  logic [3:0]                       fill_tag,
  input  logic                             cfg_hash_en,
  input  logic [1:0]                       cfg_bank_window,
  input  logic                             flush_req,
  output logic                             flush_done,
  output logic                             clean,
  output logic                             stale_fill,
  input  logic                             bist_run,
  output logic                             bist_done,
  output logic [1:0]                       bist_fail,
  output logic [13:0]                      bist_fail_addr
);

  assign scan_out = '0;

  // GENERATION
  // Not reset: it toggles as each core reset ends, so a fill that outlives
  // one reset names the other generation and is dropped.
  logic generation;
  logic reset_last;

  always_ff @(posedge clk) begin
    reset_last <= rst_n;
    if (rst_n && !reset_last) begin
      generation <= !generation;
    end
  end

  // SETTINGS
  // The settings change only while the slice is flushed, so they are taken
  // through one register on entry to keep the input wires off the coalescer's
  // issue choice and the hash.
  logic       hash_en;
  logic [1:0] bank_window;

  always_ff @(posedge clk) begin
    hash_en     <= cfg_hash_en;
    bank_window <= cfg_bank_window;
  end

  // FILL AND BIST INPUTS
  // Fills and the BIST request are registered on entry, so that the input
  // budget is spent on the wire alone. A fill is then taken one cycle later,
  // which only lengthens a miss.
  logic        fill_taken_valid;
  logic [31:0] fill_taken_data;
  logic [3:0]  fill_taken_tag;
  logic        bist_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_taken_valid <= 1'b0;
      bist_request     <= 1'b0;
    end else begin
      fill_taken_valid <= fill_valid;
      bist_request     <= bist_run;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_taken_data <= fill_data;
      fill_taken_tag  <= fill_tag;
    end
  end

  // INGRESS (S0)
  logic        ports_open;
  logic        admit;
  logic        quad_accept;
  logic [13:0] qx;
  logic [13:0] qy;
  logic [3:0]  mip;
  logic [10:0] array_slice;
  logic [2:0]  surface;
  logic [1:0]  planes;
  logic        write;
  logic [17:0] array_pitch;
  logic [9:0]  height_blocks;
  logic [9:0]  pitch_blocks;
  logic        load_s1;
  logic        load_s2;
  logic        load_s3;
  logic        s3_valid;
  logic        front_busy;

  slice_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_data     (quad_data),
    .quad_desc     (quad_desc),
    .ports_open    (ports_open),
    .admit         (admit),
    .qx            (qx),
    .qy            (qy),
    .mip           (mip),
    .array_slice   (array_slice),
    .surface       (surface),
    .planes        (planes),
    .write         (write),
    .array_pitch   (array_pitch),
    .height_blocks (height_blocks),
    .pitch_blocks  (pitch_blocks),
    .load_s1       (load_s1),
    .load_s2       (load_s2),
    .load_s3       (load_s3),
    .s3_valid      (s3_valid),
    .accept        (quad_accept),
    .busy          (front_busy)
  );

  // ADDRESSES (S1 TO S3)
  logic [17:0] block;
  logic [2:0]  block_surface;
  logic [4:0]  meta_bit;
  logic        quad_pair;
  logic        depth_part;
  logic        depth_write;
  logic [21:0] depth_offset;
  logic [3:0]  depth_quad;
  logic        stencil_part;
  logic        stencil_write;
  logic [21:0] stencil_offset;
  logic [3:0]  stencil_quad;

  addr_meta u_addr_meta (
    .clk           (clk),
    .qx            (qx),
    .qy            (qy),
    .mip           (mip),
    .array_slice   (array_slice),
    .surface       (surface),
    .array_pitch   (array_pitch),
    .height_blocks (height_blocks),
    .pitch_blocks  (pitch_blocks),
    .load_s1       (load_s1),
    .load_s2       (load_s2),
    .load_s3       (load_s3),
    .block         (block),
    .block_surface (block_surface),
    .meta_bit      (meta_bit),
    .pair          (quad_pair)
  );

  // Plane bits and low coordinates ride beside the block index
  logic [8:0] fields_s3;
  logic [2:0] qx_low_s3;
  logic [2:0] qy_low_s3;

  field_pipe #(
    .WIDTH (9)
  ) u_field_pipe (
    .clk       (clk),
    .load_s1   (load_s1),
    .load_s2   (load_s2),
    .load_s3   (load_s3),
    .fields    ({planes, write, qy[2:0], qx[2:0]}),
    .fields_s3 (fields_s3)
  );

  assign stencil_part  = fields_s3[8];
  assign depth_part    = fields_s3[7];
  assign depth_write   = fields_s3[6];
  assign stencil_write = fields_s3[6];
  assign qy_low_s3     = fields_s3[5:3];
  assign qx_low_s3     = fields_s3[2:0];

  addr_depth u_addr_depth (
    .qx_low      (qx_low_s3),
    .qy_low      (qy_low_s3),
    .block       (block),
    .cfg_hash_en (hash_en),
    .offset      (depth_offset),
    .quad        (depth_quad)
  );

  addr_stencil u_addr_stencil (
    .qx_low      (qx_low_s3),
    .qy_low      (qy_low_s3),
    .block       (block),
    .cfg_hash_en (hash_en),
    .offset      (stencil_offset),
    .quad        (stencil_quad)
  );

  // Every quad of a slice has the same pair bit d
  logic slice_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_pair <= 1'b0;
    end else if (s3_valid) begin
      slice_pair <= quad_pair;
    end
  end

  // METADATA CACHES (S3 TO S5)
  logic [1:0]  lookup_valid;
  logic [1:0]  lookup_write;
  logic [21:0] lookup_offset [2];
  logic [3:0]  lookup_quad [2];

  logic [1:0]  part_valid;
  logic [1:0]  part_write;
  logic [2:0]  part_surface [2];
  logic [21:0] part_offset [2];
  logic [3:0]  part_quad [2];
  logic [4:0]  part_bit [2];
  logic [1:0]  result_clear;
  logic [1:0]  result_pending;
  logic [1:0]  result_entry [2];
  logic [2:0]  next_surface [2];
  logic [21:0] next_offset [2];
  logic [1:0]  resolve_valid;
  logic [1:0]  resolve_entry [2];
  logic [31:0] resolve_bits [2];

  logic [1:0]  plane_fill;
  logic [1:0]  plane_stale;
  logic        meta_room;
  logic [1:0]  meta_push;
  logic [59:0] meta_word [2];
  logic [1:0]  plane_flush_done;
  logic [1:0]  plane_cleared;
  logic [1:0]  plane_room;
  logic [1:0]  plane_quiet;
  logic [1:0]  plane_written;

  logic        bist_active;
  logic        bist_ce;
  logic        bist_we;
  logic [6:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic [63:0] ram_rdata [2];

  assign lookup_valid     = {s3_valid && stencil_part, s3_valid && depth_part};
  assign lookup_write     = {stencil_write, depth_write};
  assign lookup_offset[0] = depth_offset;
  assign lookup_offset[1] = stencil_offset;
  assign lookup_quad[0]   = depth_quad;
  assign lookup_quad[1]   = stencil_quad;

  assign plane_fill[0] = fill_taken_valid && !fill_taken_tag[3];
  assign plane_fill[1] = fill_taken_valid && fill_taken_tag[3];

  for (genvar p = 0; p < 2; p++) begin : g_plane
    logic        ram_ce;
    logic        ram_we;
    logic [6:0]  ram_addr;
    logic [63:0] ram_wdata;

    meta_cache #(
      .PLANE (1'(p))
    ) u_meta (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .generation      (generation),
      .pair            (slice_pair),
      .lookup_valid    (lookup_valid[p]),
      .lookup_write    (lookup_write[p]),
      .lookup_surface  (block_surface),
      .lookup_block    (block),
      .lookup_bit      (meta_bit),
      .lookup_offset   (lookup_offset[p]),
      .lookup_quad     (lookup_quad[p]),
      .part_valid      (part_valid[p]),
      .part_write      (part_write[p]),
      .part_surface    (part_surface[p]),
      .part_offset     (part_offset[p]),
      .part_quad       (part_quad[p]),
      .part_bit        (part_bit[p]),
      .result_clear    (result_clear[p]),
      .result_pending  (result_pending[p]),
      .result_entry    (result_entry[p]),
      .next_surface    (next_surface[p]),
      .next_offset     (next_offset[p]),
      .resolve_valid   (resolve_valid[p]),
      .resolve_entry   (resolve_entry[p]),
      .resolve_bits    (resolve_bits[p]),
      .fill_valid      (plane_fill[p]),
      .fill_data       (fill_taken_data),
      .fill_entry      (fill_taken_tag[2:1]),
      .fill_generation (fill_taken_tag[0]),
      .stale_fill      (plane_stale[p]),
      .meta_room       (meta_room),
      .meta_push       (meta_push[p]),
      .meta_word       (meta_word[p]),
      .upstream_idle   (!front_busy && !quad_accept),
      .flush_req       (flush_req),
      .flush_done      (plane_flush_done[p]),
      .bist_active     (bist_active),
      .cleared         (plane_cleared[p]),
      .room            (plane_room[p]),
      .quiet           (plane_quiet[p]),
      .written         (plane_written[p]),
      .ram_ce          (ram_ce),
      .ram_we          (ram_we),
      .ram_addr        (ram_addr),
      .ram_wdata       (ram_wdata),
      .ram_rdata       (ram_rdata[p])
    );

    meta_sram u_sram (
      .clk        (clk),
      .bist_sel   (bist_active),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata),
      .ce         (ram_ce),
      .we         (ram_we),
      .addr       (ram_addr),
      .wdata      (ram_wdata),
      .rdata      (ram_rdata[p])
    );
  end

  // Registered, so that no path runs from the fill ports to this output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_fill <= 1'b0;
    end else begin
      stale_fill <= |plane_stale;
    end
  end

  // COALESCER (S4, S5)
  logic       burst_valid;
  logic [59:0] burst_word;
  logic       burst_ack;
  logic [5:0] free_count;
  logic       window_empty;

  coalescer #(
    .ENTRIES (COALESCE_ENTRIES)
  ) u_coalescer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_bank_window (bank_window),
    .part_valid      (part_valid),
    .part_write      (part_write),
    .part_surface    (part_surface),
    .part_offset     (part_offset),
    .part_quad       (part_quad),
    .part_bit        (part_bit),
    .result_clear    (result_clear),
    .result_pending  (result_pending),
    .result_entry    (result_entry),
    .next_surface    (next_surface),
    .next_offset     (next_offset),
    .resolve_valid   (resolve_valid),
    .resolve_entry   (resolve_entry),
    .resolve_bits    (resolve_bits),
    .issue_valid     (burst_valid),
    .issue_word      (burst_word),
    .issue_ack       (burst_ack),
    .free_count      (free_count),
    .empty           (window_empty)
  );

  // EGRESS
  logic egress_empty;

  slice_egress u_egress (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .burst_valid (burst_valid),
    .burst_word  (burst_word),
    .burst_ack   (burst_ack),
    .meta_push   (meta_push),
    .meta_word   (meta_word),
    .meta_room   (meta_room),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .empty       (egress_empty)
  );

  // ADMISSION INTO S3
  // S3 and S4 never stall, so a quad moves into S3 only when the tile buffers,
  // the miss entries and the coalescer have room for it and for every part
  // in S3 and S4, which is placed in the coalescer.
  logic [2:0] parts_ahead;

  assign parts_ahead = {2'd0, lookup_valid[0]} + {2'd0, lookup_valid[1]}
                     + {2'd0, part_valid[0]} + {2'd0, part_valid[1]};

  assign admit = plane_room[0] && plane_room[1] && (free_count >= {3'd0, parts_ahead} + 6'd2);

  assign ports_open = plane_cleared[0] && plane_cleared[1] && !flush_req && !bist_run && !bist_request;

  // STATUS
  assign flush_done = plane_flush_done[0] && plane_flush_done[1] && window_empty && egress_empty;
  assign clean      = !front_busy && plane_quiet[0] && plane_quiet[1] && !plane_written[0] && !plane_written[1]
                      && plane_cleared[0] && plane_cleared[1] && window_empty && egress_empty;

  // BIST
  slice_mbist u_mbist (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_run       (bist_request),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .bist_active    (bist_active),
    .ram_ce         (bist_ce),
    .ram_we         (bist_we),
    .ram_addr       (bist_addr),
    .ram_wdata      (bist_wdata),
    .depth_rdata    (ram_rdata[0]),
    .stencil_rdata  (ram_rdata[1])
  );

endmodule
