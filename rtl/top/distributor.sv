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
  output logic [1:0][7:0]                      desc_surface,   // one-hot, one per bus
  input  logic [1:0][DESC_BITS-1:0]            desc_fields,
  output logic [SLICES-1:0]                    slice_quad_valid,
  input  logic [SLICES-1:0]                    slice_quad_ready,
  output logic [SLICES-1:0][QUAD_USED-1:0]     slice_quad_data,
  output logic [SLICES-1:0][DESC_BITS-1:0]     slice_quad_desc,
  output logic                                 idle
);

  localparam int KEY_BITS  = 42;   // {quad[48:16], quad[13:5]}
  localparam int KEY_LOW_Y = 9;    // qy[4:2] in the key
  localparam int BUSES     = 2;    // one for each row of slices, picked by slice[2]

  // SLICE STATE
  logic [SLICES-1:0] held;         // the slice sends from a run it took
  logic [SLICES-1:0] single;       // its run has at most one quad left
  logic [SLICES-1:0] join_here;
  logic [SLICES-1:0] join_expected;
  logic [SLICES-1:0] stage_free;
  logic [SLICES-1:0] start;
  logic [SLICES-1:0] start_early;  // without the check that the run formed

  // PORT WINDOWS
  logic [PORTS-1:0][SLICES-1:0]   avail;
  logic [PORTS-1:0][SLICES-1:0]   lane_slice;
  logic [PORTS-1:0]               lane_valid;
  logic [PORTS-1:0][KEY_BITS-1:0] lane_key;
  logic [PORTS-1:0][7:0]          lane_surface;
  logic [PORTS-1:0][3:0]          lane_position;
  logic [PORTS-1:0][15:0]         lane_rest;
  logic [PORTS-1:0]               lane_more;
  logic [PORTS-1:0]               lane_taken;
  logic [PORTS-1:0][SLICES-1:0]   join_slice;
  logic [PORTS-1:0][3:0]          join_position;
  logic [PORTS-1:0][SLICES-1:0]   join_pending;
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
      .avail         (avail[p]),
      .lane_slice    (lane_slice[p]),
      .lane_valid    (lane_valid[p]),
      .lane_key      (lane_key[p]),
      .lane_surface  (lane_surface[p]),
      .lane_position (lane_position[p]),
      .lane_rest     (lane_rest[p]),
      .lane_more     (lane_more[p]),
      .lane_taken    (lane_taken[p]),
      .join_slice    (join_slice[p]),
      .join_position (join_position[p]),
      .join_pending  (join_pending[p]),
      .empty         (port_empty[p])
    );
  end

  // CHOICE FOR THE NEXT CYCLE
  // Each bus carries one new run a cycle to a slice of its row. The choice is made a
  // cycle ahead among slices that will not hold a run, so the buses are steered from
  // registers. A slice that may take a run now counts as busy, and only that slice
  // removes its runs, so a chosen run is still there unless it was the quad in the
  // port register that did not make a run. That case is checked when the choice is used.
  logic [SLICES-1:0]            busy;
  logic [SLICES-1:0][PORTS-1:0] candidate;
  logic [SLICES-1:0][PORTS-1:0] port_pick;
  logic [SLICES-1:0]            wanting;
  logic [BUSES-1:0][SLICES-1:0] choice_slice;   // registered, one-hot
  logic [BUSES-1:0][PORTS-1:0]  choice_port;    // registered, one-hot
  logic [BUSES-1:0][SLICES-1:0] pick_slice;
  logic [BUSES-1:0][PORTS-1:0]  pick_port;
  logic [BUSES-1:0]             keep;
  logic                         first_bus;      // keeps a port both buses picked

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      busy[s]    = held[s] ? (~single[s] | join_expected[s]) : (choice_slice[s / 4][s]);
      wanting[s] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        candidate[s][p] = avail[p][s] & ~busy[s];
        wanting[s]      = wanting[s] | candidate[s][p];
      end
    end
  end

  for (genvar b = 0; b < BUSES; b++) begin : g_pick
    logic [3:0] row_grant;

    rr_arbiter #(
      .N (4)
    ) u_row (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (wanting[4*b +: 4]),
      .advance (1'b1),
      .grant   (row_grant)
    );

    always_comb begin
      pick_slice[b]           = '0;
      pick_slice[b][4*b +: 4] = row_grant;
      pick_port[b]            = '0;
      for (int i = 0; i < 4; i++) begin
        pick_port[b] = pick_port[b] | ({PORTS{row_grant[i]}} & port_pick[4*b+i]);
      end
    end
  end

  assign keep[0] = (|pick_slice[0]) & (first_bus == 1'b0 || ~|(pick_port[0] & pick_port[1]));
  assign keep[1] = (|pick_slice[1]) & (first_bus == 1'b1 || ~|(pick_port[0] & pick_port[1]));

  for (genvar s = 0; s < SLICES; s++) begin : g_port_pick
    rr_arbiter #(
      .N (PORTS)
    ) u_port (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (candidate[s]),
      .advance (pick_slice[s / 4][s]),
      .grant   (port_pick[s])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_slice <= '0;
      choice_port  <= '0;
      first_bus    <= 1'b0;
    end else begin
      for (int b = 0; b < BUSES; b++) begin
        choice_slice[b] <= {SLICES{keep[b]}} & pick_slice[b];
        choice_port[b]  <= {PORTS{keep[b]}} & pick_port[b];
      end
      first_bus <= ~first_bus;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      lane_slice[p] = '0;
      for (int b = 0; b < BUSES; b++) begin
        lane_slice[p] = lane_slice[p] | ({SLICES{choice_port[b][p]}} & choice_slice[b]);
      end
    end
  end

  // BUSES
  logic [BUSES-1:0]               bus_valid;
  logic [BUSES-1:0][KEY_BITS-1:0] bus_key;
  logic [BUSES-1:0][3:0]          bus_position;
  logic [BUSES-1:0][15:0]         bus_rest;
  logic [BUSES-1:0]               bus_more;

  always_comb begin
    for (int b = 0; b < BUSES; b++) begin
      bus_valid[b]    = 1'b0;
      bus_key[b]      = '0;
      desc_surface[b] = '0;
      bus_position[b] = '0;
      bus_rest[b]     = '0;
      bus_more[b]     = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        bus_valid[b]    = bus_valid[b] | (choice_port[b][p] & lane_valid[p]);
        bus_key[b]      = bus_key[b] | ({KEY_BITS{choice_port[b][p]}} & lane_key[p]);
        desc_surface[b] = desc_surface[b] | ({8{choice_port[b][p]}} & lane_surface[p]);
        bus_position[b] = bus_position[b] | ({4{choice_port[b][p]}} & lane_position[p]);
        bus_rest[b]     = bus_rest[b] | ({16{choice_port[b][p]}} & lane_rest[p]);
        bus_more[b]     = bus_more[b] | (choice_port[b][p] & lane_more[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      lane_taken[p] = 1'b0;
      for (int b = 0; b < BUSES; b++) begin
        lane_taken[p] = lane_taken[p] | (choice_port[b][p] & (|(choice_slice[b] & start_early)));
      end
    end
  end

  // SLICES
  function automatic logic [1:0] saturated_sum(logic [1:0] a, logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[2] ? 2'd3 : sum[1:0];
  endfunction

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int B = s / 4;

    logic        chosen;
    logic        chosen_early;   // without the check that the run formed
    logic        take;
    logic        take_early;
    logic [3:0]  join_at;
    logic [15:0] join_bit;
    logic [15:0] mask;           // quads of the run held, after the one staged
    logic [15:0] below;          // some quad of the mask lies below this position
    logic [15:0] low_bit;
    logic [3:0]  next_position;
    logic [1:0]  count;          // quads in the mask, three meaning three or more
    logic        one_left;
    logic        one_after;
    logic        single_next;
    logic [15:0] mask_next;
    logic        held_next;

    // A choice is void if its slice still holds a run or the run never formed. A run
    // that never formed brings an empty mask and removes nothing from its window, so
    // the mask, the held flag and the window do without that check and stay off the
    // path through the lanes.
    assign chosen_early   = choice_slice[B][s] & ~held[s];
    assign chosen         = chosen_early & bus_valid[B];
    assign stage_free[s]  = ~slice_quad_valid[s] | slice_quad_ready[s];
    assign start_early[s] = chosen_early & stage_free[s];
    assign start[s]       = chosen & stage_free[s];
    assign take          = stage_free[s] & (held[s] | chosen);
    assign take_early    = stage_free[s] & (held[s] | chosen_early);

    // QUADS JOINING THE RUN HELD
    always_comb begin
      join_here[s]     = 1'b0;
      join_expected[s] = 1'b0;
      join_at          = '0;
      for (int p = 0; p < PORTS; p++) begin
        join_here[s]     = join_here[s] | join_slice[p][s];
        join_expected[s] = join_expected[s] | join_pending[p][s];
        join_at          = join_at | ({4{join_slice[p][s]}} & join_position[p]);
      end
    end

    // NEXT QUAD OF THE RUN HELD
    always_comb begin
      below = mask << 1;
      for (int shift = 1; shift < 16; shift = shift * 2) begin
        below = below | (below << shift);
      end
    end

    // Counted as a balanced tree, since it feeds the next choice
    always_comb begin
      logic [7:0][1:0] pairs;
      logic [3:0][1:0] fours;
      logic [1:0][1:0] eights;
      for (int i = 0; i < 8; i++) begin
        pairs[i] = {mask[2*i] & mask[2*i+1], mask[2*i] ^ mask[2*i+1]};
      end
      for (int i = 0; i < 4; i++) begin
        fours[i] = saturated_sum(pairs[2*i], pairs[2*i+1]);
      end
      for (int i = 0; i < 2; i++) begin
        eights[i] = saturated_sum(fours[2*i], fours[2*i+1]);
      end
      count = saturated_sum(eights[0], eights[1]);
    end

    assign join_bit  = {15'd0, join_here[s]} << join_at;
    assign low_bit   = mask & ~below;
    assign one_left  = (count[1] == 1'b0);
    assign one_after = (count != 2'd3);

    // Whether one quad is left only steers the next choice, and a choice is checked
    // when used, so it is kept in a register from early terms. A quad that may join
    // counts as joining, and after a run is taken the flag reads as more than one.
    always_comb begin
      if (!take_early) begin
        single_next = ~held[s] | (one_left & ~join_expected[s]);
      end else if (held[s]) begin
        single_next = (one_after & ~join_expected[s]) | (one_left & join_expected[s]);
      end else begin
        single_next = 1'b0;
      end
    end

    always_comb begin
      next_position = '0;
      for (int i = 0; i < 16; i++) begin
        next_position = next_position | ({4{low_bit[i]}} & 4'(i));
      end
    end

    always_comb begin
      if (!take_early) begin
        mask_next = mask | join_bit;
        held_next = held[s] | join_here[s];
      end else if (held[s]) begin
        mask_next = (mask & ~low_bit) | join_bit;
        held_next = ~one_left | join_here[s];
      end else begin
        mask_next = bus_rest[B] | join_bit;
        held_next = bus_more[B] | join_here[s];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[s]   <= 1'b0;
        single[s] <= 1'b1;
        mask      <= '0;
      end else begin
        held[s]   <= held_next;
        single[s] <= single_next;
        mask      <= mask_next;
      end
    end

    // STAGING REGISTER
    logic                 stage_clk;
    logic [KEY_BITS-1:0]  stage_key;
    logic [2:0]           stage_low_x;
    logic [3:0]           stage_position;
    logic [DESC_BITS-1:0] stage_desc;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_quad_valid[s] <= 1'b0;
      end else if (stage_free[s]) begin
        slice_quad_valid[s] <= take;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        stage_position <= held[s] ? next_position : bus_position[B];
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
      stage_key   <= bus_key[B];
      stage_low_x <= 3'(s) ^ bus_key[B][KEY_LOW_Y +: 3];
      stage_desc  <= desc_fields[B];
    end

    assign slice_quad_data[s] = {stage_key[KEY_BITS-1:9], stage_position[3:2], stage_key[8:0], stage_low_x,
                                 stage_position[1:0]};
    assign slice_quad_desc[s] = stage_desc;
  end

  assign idle = (&port_empty) & ~|held & ~|slice_quad_valid;

endmodule
