// Fill buffers per slice, indexed by plane and miss entry, and the stale fill count.
module fill_router
  import dsa_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_enable,
  input  logic [CHANNELS-1:0]                    expect_valid,
  input  logic [CHANNELS-1:0][2:0]               expect_slice,
  input  logic [CHANNELS-1:0][2:0]               expect_slot,
  input  logic [CHANNELS-1:0]                    expect_generation,
  input  logic [CHANNELS-1:0]                    fab_fill_valid,
  input  logic [CHANNELS-1:0][FILL_BITS-1:0]     fab_fill_data,
  input  logic [CHANNELS-1:0][FILL_TAG_BITS-1:0] fab_fill_tag,
  output logic [SLICES-1:0]                      slice_fill_valid,
  output logic [SLICES-1:0][31:0]                slice_fill_data,
  output logic [SLICES-1:0][3:0]                 slice_fill_tag,
  input  logic [SLICES-1:0]                      slice_stale_fill,
  output logic [7:0]                             stale_gray
);

  localparam int SLOTS = 8;   // {plane, entry}

  // FILL INPUT REGISTERS
  logic [CHANNELS-1:0]                     fill_valid;
  logic [CHANNELS-1:0][FILL_BITS-1:0]      fill_data;
  logic [CHANNELS-1:0][FILL_TAG_BITS-1:0]  fill_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= fab_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_data <= fab_fill_data;
    fill_tag  <= fab_fill_tag;
  end

  // SLOT STATE
  logic [SLICES-1:0][SLOTS-1:0]       waiting;      // metadata read sent, fill not yet taken
  logic [SLICES-1:0][SLOTS-1:0]       generation;
  logic [SLICES-1:0][SLOTS-1:0]       full;
  logic [SLICES-1:0][SLOTS-1:0][31:0] slot_data;

  // FILL MATCH
  // Two fills for one slot in one cycle: the lower channel is taken, the other counts as stale.
  logic [CHANNELS-1:0]                          fill_first;
  logic [CHANNELS-1:0][SLICES-1:0][SLOTS-1:0]   fill_match;
  logic [CHANNELS-1:0]                          fill_hit;
  logic [CHANNELS-1:0][31:0]                    fill_half;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      fill_first[c] = 1'b1;
      for (int k = 0; k < c; k++) begin
        if (fill_valid[k] && fill_tag[k][7:2] == fill_tag[c][7:2]) begin
          fill_first[c] = 1'b0;
        end
      end
      fill_hit[c] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < SLOTS; k++) begin
          fill_match[c][s][k] = fill_valid[c] & fill_first[c] & (fill_tag[c][7:2] == {3'(s), 3'(k)});
          fill_hit[c] = fill_hit[c] | (fill_match[c][s][k] & waiting[s][k] & ~full[s][k]
                      & (generation[s][k] == fill_tag[c][1]));
        end
      end
      fill_half[c] = fill_tag[c][0] ? fill_data[c][63:32] : fill_data[c][31:0];
    end
  end

  // SLOT UPDATE
  logic [SLICES-1:0][SLOTS-1:0] slot_write;
  logic [SLICES-1:0][SLOTS-1:0] slot_expect;
  logic [SLICES-1:0][SLOTS-1:0] expect_value;
  logic [SLICES-1:0][SLOTS-1:0] slot_drain;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < SLOTS; k++) begin
        slot_write[s][k]   = 1'b0;
        slot_expect[s][k]  = 1'b0;
        expect_value[s][k] = 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
          logic expected;
          expected           = expect_valid[c] & (expect_slice[c] == 3'(s)) & (expect_slot[c] == 3'(k));
          slot_write[s][k]   = slot_write[s][k] | (fill_match[c][s][k] & fill_hit[c]);
          slot_expect[s][k]  = slot_expect[s][k] | expected;
          expect_value[s][k] = expect_value[s][k] | (expected & expect_generation[c]);
        end
      end
      slot_drain[s] = full[s] & (~full[s] + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      full    <= '0;
    end else begin
      waiting <= (waiting & ~slot_write) | slot_expect;
      full    <= (full & ~slot_drain) | slot_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_expect[s][k]) begin
          generation[s][k] <= expect_value[s][k];
        end
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      logic        slot_clk;
      logic [31:0] write_data;
      logic [31:0] value;

      always_comb begin
        write_data = '0;
        for (int c = 0; c < CHANNELS; c++) begin
          write_data = write_data | ({32{fill_match[c][s][k]}} & fill_half[c]);
        end
      end

      dsa_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_write[s][k]),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= write_data;
      end

      assign slot_data[s][k] = value;
    end
  end

  // SLICE FILL REGISTERS
  logic [SLICES-1:0][31:0] drain_data;
  logic [SLICES-1:0][3:0]  drain_tag;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      drain_data[s] = '0;
      drain_tag[s]  = '0;
      for (int k = 0; k < SLOTS; k++) begin
        drain_data[s] = drain_data[s] | ({32{slot_drain[s][k]}} & slot_data[s][k]);
        drain_tag[s]  = drain_tag[s] | ({4{slot_drain[s][k]}} & {3'(k), generation[s][k]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_fill_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_fill_valid[s] <= |full[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_fill_data <= drain_data;
    slice_fill_tag  <= drain_tag;
  end

  // STALE COUNT
  // The Gray copy steps by one a cycle behind the binary count, so the ring domain reads
  // it through plain per-bit synchronizers.
  logic [SLICES-1:0]       slice_stale;
  logic [CHANNELS-1:0]     fill_stale;
  logic [3:0]              stale_events;
  logic [7:0]              stale_total;
  logic [8:0]              stale_sum;
  logic [7:0]              stale_follow;
  logic [7:0]              stale_follow_next;

  assign fill_stale = fill_valid & ~fill_hit;

  always_comb begin
    stale_events = '0;
    for (int s = 0; s < SLICES; s++) begin
      stale_events = stale_events + 4'(slice_stale[s]);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      stale_events = stale_events + 4'(fill_stale[c]);
    end
  end

  assign stale_sum         = {1'b0, stale_total} + {5'd0, stale_events};
  assign stale_follow_next = stale_follow + 8'(stale_follow != stale_total);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_stale  <= '0;
      stale_total  <= '0;
      stale_follow <= '0;
      stale_gray   <= '0;
    end else begin
      slice_stale  <= slice_stale_fill;
      stale_total  <= stale_sum[8] ? 8'hff : stale_sum[7:0];
      stale_follow <= stale_follow_next;
      stale_gray   <= stale_follow_next ^ (stale_follow_next >> 1);
    end
  end

endmodule
