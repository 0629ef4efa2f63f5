// Steers runs of quads from the port windows to the slice staging registers by screen tile.
module distributor
  import dsa_pkg::*;
#(
  parameter int RUNS = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic [PORTS-1:0]                     in_valid,
  output logic [PORTS-1:0]                     in_ready,
  input  logic [PORTS-1:0][QUAD_USED-1:0]      in_quad,
  output logic [SLICES-1:0][7:0]               desc_surface,   // one-hot
  input  logic [SLICES-1:0][DESC_BITS-1:0]     desc_fields,
  output logic [SLICES-1:0]                    slice_quad_valid,
  input  logic [SLICES-1:0]                    slice_quad_ready,
  output logic [SLICES-1:0][QUAD_USED-1:0]     slice_quad_data,
  output logic [SLICES-1:0][DESC_BITS-1:0]     slice_quad_desc,
  output logic                                 idle
);

  localparam int KEY_BITS  = 42;   // {quad[48:16], quad[13:5]}
  localparam int KEY_LOW_Y = 9;    // qy[4:2] in the key

  // SLICE STATE SEEN BY THE WINDOWS
  logic [SLICES-1:0] held;         // the slice sends from a run it took
  logic [SLICES-1:0] busy;

  // PORT WINDOWS
  logic [PORTS-1:0][SLICES-1:0]   port_offer;
  logic [PORTS-1:0]               lane_valid;
  logic [PORTS-1:0][KEY_BITS-1:0] lane_key;
  logic [PORTS-1:0][SLICES-1:0]   lane_surface;
  logic [PORTS-1:0][15:0]         lane_mask;
  logic [PORTS-1:0]               lane_taken;
  logic [PORTS-1:0][SLICES-1:0]   join_slice;
  logic [PORTS-1:0][3:0]          join_position;
  logic [PORTS-1:0]               port_empty;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    quad_window #(
      .RUNS (RUNS)
    ) u_window (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (test_enable),
      .in_valid      (in_valid[p]),
      .in_ready      (in_ready[p]),
      .in_quad       (in_quad[p]),
      .slice_held    (held),
      .slice_busy    (busy),
      .offer         (port_offer[p]),
      .lane_valid    (lane_valid[p]),
      .lane_key      (lane_key[p]),
      .lane_surface  (lane_surface[p]),
      .lane_mask     (lane_mask[p]),
      .lane_taken    (lane_taken[p]),
      .join_slice    (join_slice[p]),
      .join_position (join_position[p]),
      .empty         (port_empty[p])
    );
  end

  // SLICE SIDE
  logic [SLICES-1:0][PORTS-1:0] accept;
  logic [SLICES-1:0]            start;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [PORTS-1:0]    offer_valid;
    logic                offered;
    logic                stage_free;
    logic                take;
    logic [KEY_BITS-1:0] start_key;
    logic [7:0]          start_surface;
    logic [15:0]         start_mask;
    logic                join_here;
    logic [3:0]          join_at;
    logic [15:0]         join_bit;
    logic [15:0]         mask;
    logic [15:0]         source;
    logic [15:0]         low_bit;
    logic [3:0]          position;
    logic [15:0]         mask_next;
    logic                single;

    // OFFERS
    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        offer_valid[p] = port_offer[p][s] & lane_valid[p] & ~held[s];
      end
    end

    assign offered    = |offer_valid;
    assign stage_free = ~slice_quad_valid[s] | slice_quad_ready[s];
    assign start[s]   = offered & stage_free;
    assign take       = stage_free & (held[s] | offered);

    rr_arbiter #(
      .N (PORTS)
    ) u_accept (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (offer_valid),
      .advance (stage_free),
      .grant   (accept[s])
    );

    // RUN TAKEN FROM A PORT
    always_comb begin
      start_key     = '0;
      start_surface = '0;
      start_mask    = '0;
      join_here     = 1'b0;
      join_at       = '0;
      for (int p = 0; p < PORTS; p++) begin
        start_key     = start_key | ({KEY_BITS{accept[s][p]}} & lane_key[p]);
        start_surface = start_surface | ({8{accept[s][p]}} & lane_surface[p]);
        start_mask    = start_mask | ({16{accept[s][p]}} & lane_mask[p]);
        join_here     = join_here | join_slice[p][s];
        join_at       = join_at | ({4{join_slice[p][s]}} & join_position[p]);
      end
    end

    assign desc_surface[s] = start_surface;

    // NEXT QUAD OF THE RUN
    assign join_bit  = {15'd0, join_here} << join_at;
    assign source    = held[s] ? mask : start_mask;
    assign low_bit   = source & (~source + 1'b1);
    assign mask_next = take ? ((source & ~low_bit) | join_bit) : (mask | join_bit);
    assign single    = ((mask & (mask - 1'b1)) == 16'd0);

    always_comb begin
      position = '0;
      for (int b = 0; b < 16; b++) begin
        position = position | ({4{low_bit[b]}} & 4'(b));
      end
    end

    // A slice about to send the last quad of its run is offered runs again at once
    assign busy[s] = held[s] ? (~single | join_here | ~stage_free) : offered;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[s] <= 1'b0;
        mask    <= '0;
      end else begin
        held[s] <= |mask_next;
        mask    <= mask_next;
      end
    end

    // STAGING REGISTER
    logic                stage_clk;
    logic [KEY_BITS-1:0] stage_key;
    logic [2:0]          stage_low_x;
    logic [3:0]          stage_position;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_quad_valid[s] <= 1'b0;
      end else if (stage_free) begin
        slice_quad_valid[s] <= take;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        stage_position <= position;
      end
    end

    dsa_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (start[s]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    // qx[4:2] follows from the slice number and qy[4:2]
    always_ff @(posedge stage_clk) begin
      stage_key          <= start_key;
      stage_low_x        <= 3'(s) ^ start_key[KEY_LOW_Y +: 3];
      slice_quad_desc[s] <= desc_fields[s];
    end

    assign slice_quad_data[s] = {stage_key[KEY_BITS-1:9], stage_position[3:2], stage_key[8:0], stage_low_x,
                                 stage_position[1:0]};
  end

  // PORT SIDE OF A TAKEN RUN
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      lane_taken[p] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        lane_taken[p] = lane_taken[p] | (accept[s][p] & start[s]);
      end
    end
  end

  assign idle = (&port_empty) & ~|held & ~|slice_quad_valid;

endmodule
