// Run window of one quad port: quads of one tile gather into a run, and each run leaves whole for its slice.
module quad_window
  import dsa_pkg::*;
#(
  parameter int  RUNS     = 8,
  localparam int KEY_BITS = 42      // {quad[48:16], quad[13:5]}
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // PORT REGISTER
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [QUAD_USED-1:0]    in_quad,

  // SLICE STATE
  input  logic [SLICES-1:0]       slice_held,       // the slice holds a run
  input  logic [SLICES-1:0]       slice_busy,       // the slice is expected to hold a run next cycle

  // OFFER OF ONE RUN TO ONE SLICE
  output logic [SLICES-1:0]       offer,            // registered, one-hot
  output logic                    lane_valid,
  output logic [KEY_BITS-1:0]     lane_key,
  output logic [SLICES-1:0]       lane_surface,     // one-hot
  output logic [15:0]             lane_mask,
  input  logic                    lane_taken,

  // QUAD JOINING THE RUN THAT A SLICE HOLDS
  output logic [SLICES-1:0]       join_slice,
  output logic [3:0]              join_position,

  output logic                    empty
);

  localparam int KEY_SURFACE = SURFACE_LSB - 7;
  localparam int INDEX_BITS  = $clog2(RUNS);

  // INCOMING QUAD
  logic [KEY_BITS-1:0] in_key;
  logic [KEY_BITS+2:0] in_tile;      // key and qx[4:2]
  logic [3:0]          in_position;  // {qy[1:0], qx[1:0]}
  logic [15:0]         in_bit;
  logic [SLICES-1:0]   in_slice;
  logic                in_drop;

  assign in_key      = {in_quad[QUAD_USED-1:16], in_quad[13:5]};
  assign in_tile     = {in_key, in_quad[4:2]};
  assign in_position = {in_quad[15:14], in_quad[1:0]};
  assign in_bit      = 16'd1 << in_position;
  assign in_slice    = SLICES'(1) << (in_quad[4:2] ^ in_quad[18:16]);
  assign in_drop     = (in_quad[PLANES_LSB +: 2] == 2'b00);

  // RUN STATE
  logic [RUNS-1:0][SLICES-1:0]     run_slice;    // one-hot slice, zero while free
  logic [RUNS-1:0][KEY_BITS-1:0]   run_key;
  logic [RUNS-1:0][15:0]           run_mask;
  logic [RUNS-1:0]                 has_pred;     // an older run for the same slice waits
  logic [RUNS-1:0][INDEX_BITS-1:0] pred;         // that run
  logic [SLICES-1:0][INDEX_BITS-1:0] tail;       // youngest run for each slice

  // YOUNGEST RUN
  // A quad joins the youngest run while it waits here or while its slice still holds it.
  logic [KEY_BITS+2:0] last_tile;
  logic [3:0]          last_position;
  logic [RUNS-1:0]     young_run;
  logic [SLICES-1:0]   young_slice;

  // JOIN OR ALLOCATE
  logic [RUNS-1:0] run_free;
  logic [RUNS-1:0] alloc_pick;
  logic            young_alive;
  logic            join_ok;
  logic            write;
  logic            join_now;
  logic            alloc;
  logic [RUNS-1:0] join_run;
  logic [RUNS-1:0] alloc_run;

  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      run_free[r] = ~|run_slice[r];
    end
  end

  assign alloc_pick  = run_free & (~run_free + 1'b1);
  assign young_alive = (|young_run) | (|(young_slice & slice_held));
  assign join_ok     = young_alive & (in_tile == last_tile) & (in_position > last_position);
  assign in_ready    = in_drop | join_ok | (|run_free);
  assign write       = in_valid & in_ready & ~in_drop;
  assign join_now    = write & join_ok;
  assign alloc       = write & ~join_ok;
  assign join_run    = {RUNS{join_now}} & young_run;
  assign alloc_run   = {RUNS{alloc}} & alloc_pick;

  assign join_slice    = {SLICES{join_now}} & young_slice;
  assign join_position = in_position;

  // HEADS
  logic [RUNS-1:0]   head;
  logic [SLICES-1:0] request;    // a run waits for the slice

  always_comb begin
    request = '0;
    for (int r = 0; r < RUNS; r++) begin
      head[r] = ~run_free[r] & ~has_pred[r];
      request = request | run_slice[r];
    end
  end

  // LANE
  logic [RUNS-1:0] lane_run;
  logic [RUNS-1:0] remove;
  logic [2:0]      lane_surface_code;

  always_comb begin
    lane_key  = '0;
    lane_mask = '0;
    for (int r = 0; r < RUNS; r++) begin
      lane_run[r] = head[r] & (|(run_slice[r] & offer));
      lane_key    = lane_key | ({KEY_BITS{lane_run[r]}} & run_key[r]);
      lane_mask   = lane_mask | ({16{lane_run[r]}} & run_mask[r]);
    end
    // A quad that joins the run in the cycle it leaves goes with it
    if (|(lane_run & join_run)) begin
      lane_mask = lane_mask | in_bit;
    end
  end

  assign lane_valid        = |lane_run;
  assign lane_surface_code = lane_key[KEY_SURFACE +: 3];
  assign lane_surface      = SLICES'(1) << lane_surface_code;
  assign remove            = {RUNS{lane_taken}} & lane_run;

  // ORDER OF RUNS FOR ONE SLICE
  logic [INDEX_BITS-1:0] alloc_index;
  logic [INDEX_BITS-1:0] in_tail;
  logic                  in_has_pred;

  always_comb begin
    alloc_index = '0;
    in_tail     = '0;
    for (int r = 0; r < RUNS; r++) begin
      alloc_index = alloc_index | ({INDEX_BITS{alloc_pick[r]}} & INDEX_BITS'(r));
    end
    for (int s = 0; s < SLICES; s++) begin
      in_tail = in_tail | ({INDEX_BITS{in_slice[s]}} & tail[s]);
    end
  end

  // The tail leaving now was also the head, so the new run has no older run
  assign in_has_pred = (|(request & in_slice)) & ~remove[in_tail];

  always_ff @(posedge clk) begin
    for (int r = 0; r < RUNS; r++) begin
      if (alloc_run[r]) begin
        has_pred[r] <= in_has_pred;
        pred[r]     <= in_tail;
      end else if (remove[pred[r]]) begin
        has_pred[r] <= 1'b0;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (alloc && in_slice[s]) begin
        tail[s] <= alloc_index;
      end
    end
  end

  // RUN UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_slice <= '0;
    end else begin
      for (int r = 0; r < RUNS; r++) begin
        if (alloc_run[r]) begin
          run_slice[r] <= in_slice;
        end else if (remove[r]) begin
          run_slice[r] <= '0;
        end
      end
    end
  end

  for (genvar r = 0; r < RUNS; r++) begin : g_run
    logic                key_clk;
    logic                mask_clk;
    logic [KEY_BITS-1:0] key;
    logic [15:0]         mask;

    dsa_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (alloc_run[r]),
      .test_enable (test_enable),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key <= in_key;
    end

    dsa_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (alloc_run[r] | join_run[r]),
      .test_enable (test_enable),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask <= in_bit | (mask & {16{~alloc_run[r]}});
    end

    assign run_key[r]  = key;
    assign run_mask[r] = mask;
  end

  // YOUNGEST UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      young_run   <= '0;
      young_slice <= '0;
    end else if (alloc) begin
      young_run   <= alloc_pick;
      young_slice <= '0;
    end else if (|(young_run & remove)) begin
      young_run   <= '0;
      young_slice <= offer;
    end else begin
      young_slice <= young_slice & slice_held;
    end
  end

  logic tile_clk;

  dsa_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    last_tile     <= in_tile;
    last_position <= in_position;
  end

  // NEXT OFFER
  // Offers are chosen a cycle ahead from the slices expected to be free, so the
  // arbitration into the staging registers starts from a register. An offer that
  // no longer fits when it is made is checked and dropped in its own cycle.
  logic [SLICES-1:0] candidate;
  logic [SLICES-1:0] offer_next;

  assign candidate = (request | ({SLICES{alloc}} & in_slice)) & ~slice_busy;

  rr_arbiter #(
    .N (SLICES)
  ) u_offer_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (candidate),
    .advance (1'b1),
    .grant   (offer_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= '0;
    end else begin
      offer <= offer_next;
    end
  end

  assign empty = &run_free;

endmodule
