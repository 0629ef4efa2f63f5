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

  // RUN FOR ONE SLICE ON THE LANE
  output logic [SLICES-1:0]       avail,            // a run may wait for the slice next cycle
  input  logic [SLICES-1:0]       lane_slice,       // one-hot
  output logic                    lane_valid,
  output logic [KEY_BITS-1:0]     lane_key,
  output logic [7:0]              lane_surface,     // one-hot
  output logic [3:0]              lane_position,    // first quad of the run
  output logic [15:0]             lane_rest,        // the quads after it
  output logic                    lane_more,        // the run has more than one quad
  input  logic                    lane_taken,

  // QUAD JOINING THE RUN THAT A SLICE HOLDS
  output logic [SLICES-1:0]       join_slice,
  output logic [3:0]              join_position,
  output logic [SLICES-1:0]       join_pending,     // a quad waits that may join

  output logic                    empty
);

  localparam int KEY_SURFACE = SURFACE_LSB - 7;   // quad bits 16 and up sit 7 lower in the key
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
  logic [RUNS-1:0]                 run_valid;
  logic [RUNS-1:0][SLICES-1:0]     run_slice;    // one-hot
  logic [RUNS-1:0][KEY_BITS-1:0]   run_key;
  logic [RUNS-1:0][3:0]            run_first;    // position of the first quad
  logic [RUNS-1:0][15:0]           run_rest;     // the quads after the first
  logic [RUNS-1:0]                 run_more;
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
      run_free[r] = ~run_valid[r];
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
  assign join_pending  = {SLICES{in_valid}} & young_slice;

  // HEADS
  logic [RUNS-1:0]   head;
  logic [SLICES-1:0] request;    // a run waits for the slice

  always_comb begin
    request = '0;
    for (int r = 0; r < RUNS; r++) begin
      head[r] = run_valid[r] & ~has_pred[r];
      request = request | ({SLICES{run_valid[r]}} & run_slice[r]);
    end
  end

  // LANE
  // Quads join a run in rising position, so the first quad of a run is its lowest and
  // is kept apart from the rest.
  logic [RUNS-1:0] lane_run;
  logic [RUNS-1:0] remove;
  logic            lane_join;
  logic [2:0]      lane_surface_code;

  always_comb begin
    lane_key      = '0;
    lane_position = '0;
    lane_rest     = '0;
    lane_more     = 1'b0;
    for (int r = 0; r < RUNS; r++) begin
      lane_run[r]   = head[r] & (|(run_slice[r] & lane_slice));
      lane_key      = lane_key | ({KEY_BITS{lane_run[r]}} & run_key[r]);
      lane_position = lane_position | ({4{lane_run[r]}} & run_first[r]);
      lane_rest     = lane_rest | ({16{lane_run[r]}} & run_rest[r]);
      lane_more     = lane_more | (lane_run[r] & run_more[r]);
    end
    // A quad that joins the run in the cycle it leaves goes with it
    lane_join = |(lane_run & join_run);
    lane_rest = lane_rest | ({16{lane_join}} & in_bit);
    lane_more = lane_more | lane_join;
  end

  assign lane_valid        = |lane_run;
  assign lane_surface_code = lane_key[KEY_SURFACE +: 3];
  assign lane_surface      = 8'd1 << lane_surface_code;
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
      run_valid <= '0;
    end else begin
      run_valid <= (run_valid & ~remove) | alloc_run;
    end
  end

  for (genvar r = 0; r < RUNS; r++) begin : g_run
    logic                  key_clk;
    logic                  rest_clk;
    logic [KEY_BITS-1:0]   key;
    logic [SLICES-1:0]     slice;
    logic [INDEX_BITS-1:0] older_run;
    logic [3:0]            first;
    logic [15:0]           rest;
    logic                  more;

    dsa_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (alloc_run[r]),
      .test_enable (test_enable),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key       <= in_key;
      slice     <= in_slice;
      older_run <= in_tail;
      first     <= in_position;
    end

    dsa_clock_gate u_rest_gate (
      .clk         (clk),
      .enable      (alloc_run[r] | join_run[r]),
      .test_enable (test_enable),
      .gated_clk   (rest_clk)
    );

    always_ff @(posedge rest_clk) begin
      rest <= {16{~alloc_run[r]}} & (rest | in_bit);
      more <= ~alloc_run[r];
    end

    assign run_key[r]   = key;
    assign run_slice[r] = slice;
    assign pred[r]      = older_run;
    assign run_first[r] = first;
    assign run_rest[r]  = rest;
    assign run_more[r]  = more;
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
      young_slice <= lane_slice;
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

  // RUNS NEXT CYCLE
  // The quad in the port register counts as a run for its slice, though it may yet
  // join a run or wait. A choice made on it is checked when it is used.
  assign avail = request | ({SLICES{in_valid & ~in_drop}} & in_slice);

  assign empty = &run_free;

endmodule
