// Run window of one quad port: quads of one tile merge into a run, and runs leave in order per slice.
module quad_window
  import dsa_pkg::*;
#(
  parameter int RUNS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,
  input  logic                                in_valid,
  output logic                                in_ready,
  input  logic [QUAD_USED-1:0]                in_quad,
  output logic [SLICES-1:0]                   request,     // a run waits for the slice
  output logic [SLICES-1:0][RUNS-1:0]         head,        // oldest run for each slice
  output logic [RUNS-1:0][QUAD_USED-1:0]      run_quad,    // next quad of each run
  input  logic [SLICES-1:0]                   grant,
  output logic                                empty
);

  localparam int KEY_BITS = QUAD_USED - 4;

  // RUN STATE
  logic [RUNS-1:0][SLICES-1:0] run_slice;    // one-hot slice, zero while free
  logic [RUNS-1:0][15:0]       run_mask;     // quads of the tile still to send
  logic [RUNS-1:0][KEY_BITS-1:0] run_key;
  logic [RUNS-1:0][RUNS-1:0]   older;        // older[i][j]: run i came before run j
  logic [RUNS-1:0]             youngest;     // one-hot

  // INCOMING QUAD
  logic [KEY_BITS-1:0] in_key;
  logic [3:0]          in_position;
  logic [15:0]         in_bit;
  logic [SLICES-1:0]   in_slice;
  logic                in_drop;

  assign in_key      = {in_quad[QUAD_USED-1:16], in_quad[13:2]};
  assign in_position = {in_quad[15:14], in_quad[1:0]};
  assign in_bit      = 16'd1 << in_position;
  assign in_slice    = SLICES'(1) << (in_quad[4:2] ^ in_quad[18:16]);
  assign in_drop     = (in_quad[PLANES_LSB+1:PLANES_LSB] == 2'b00);

  // JOIN OR ALLOCATE
  logic [RUNS-1:0] run_free;
  logic [RUNS-1:0] alloc_pick;
  logic [RUNS-1:0] join_match;
  logic            any_free;
  logic            join_ok;
  logic            write;
  logic [RUNS-1:0] join_here;
  logic [RUNS-1:0] alloc_here;

  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      run_free[r]   = ~|run_slice[r];
      join_match[r] = youngest[r] & ~run_free[r] & (run_key[r] == in_key) & ~|(run_mask[r] & in_bit);
    end
  end

  assign alloc_pick = run_free & (~run_free + 1'b1);
  assign any_free   = |run_free;
  assign join_ok    = |join_match;
  assign in_ready   = in_drop | join_ok | any_free;
  assign write      = in_valid & in_ready & ~in_drop;
  assign join_here  = {RUNS{write}} & join_match;
  assign alloc_here = {RUNS{write & ~join_ok}} & alloc_pick;

  // HEADS PER SLICE
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      request[s] = 1'b0;
      for (int r = 0; r < RUNS; r++) begin
        request[s] = request[s] | run_slice[r][s];
        head[s][r] = run_slice[r][s];
        for (int j = 0; j < RUNS; j++) begin
          if (j != r) begin
            head[s][r] = head[s][r] & ~(older[j][r] & run_slice[j][s]);
          end
        end
      end
    end
  end

  // NEXT QUAD OF EACH RUN
  logic [RUNS-1:0][15:0] low_bit;
  logic [RUNS-1:0][3:0]  low_position;
  logic [RUNS-1:0]       last_quad;
  logic [RUNS-1:0]       dispatched;

  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      low_bit[r]      = run_mask[r] & (~run_mask[r] + 1'b1);
      last_quad[r]    = ((run_mask[r] & (run_mask[r] - 1'b1)) == 16'd0);
      low_position[r] = '0;
      for (int b = 0; b < 16; b++) begin
        low_position[r] = low_position[r] | ({4{low_bit[r][b]}} & 4'(b));
      end
      run_quad[r]   = {run_key[r][KEY_BITS-1:12], low_position[r][3:2], run_key[r][11:0], low_position[r][1:0]};
      dispatched[r] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        dispatched[r] = dispatched[r] | (grant[s] & head[s][r]);
      end
    end
  end

  // RUN UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_slice <= '0;
      run_mask  <= '0;
      youngest  <= '0;
    end else begin
      for (int r = 0; r < RUNS; r++) begin
        if (alloc_here[r]) begin
          run_slice[r] <= in_slice;
        end else if (dispatched[r] & last_quad[r] & ~join_here[r]) begin
          run_slice[r] <= '0;
        end
        run_mask[r] <= (run_mask[r] & ~(dispatched[r] ? low_bit[r] : 16'd0)) | ((join_here[r] | alloc_here[r]) ? in_bit : 16'd0);
      end
      if (write & ~join_ok) begin
        youngest <= alloc_pick;
      end
    end
  end

  // A new run is younger than every other run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int r = 0; r < RUNS; r++) begin
        if (alloc_here[r]) begin
          for (int j = 0; j < RUNS; j++) begin
            older[r][j] <= 1'b0;
            older[j][r] <= (j != r);
          end
        end
      end
    end
  end

  // RUN FIELDS
  for (genvar r = 0; r < RUNS; r++) begin : g_key
    logic                key_clk;
    logic [KEY_BITS-1:0] key;

    dsa_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (alloc_here[r]),
      .test_enable (test_enable),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key <= in_key;
    end

    assign run_key[r] = key;
  end

  assign empty = &run_free;

endmodule
