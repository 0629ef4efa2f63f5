// Fill slots per slice, one for each plane and miss entry, and the stale fill count.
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
  // Only the pair's half of the element is kept, so the half is picked on the way in.
  logic [CHANNELS-1:0]       fill_valid;
  logic [CHANNELS-1:0][5:0]  fill_target;       // {slice, plane, entry}
  logic [CHANNELS-1:0]       fill_generation;
  logic [CHANNELS-1:0][31:0] fill_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= fab_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      fill_target[c]     <= fab_fill_tag[c][7:2];
      fill_generation[c] <= fab_fill_tag[c][1];
      fill_half[c]       <= fab_fill_tag[c][0] ? fab_fill_data[c][63:32] : fab_fill_data[c][31:0];
    end
  end

  // SLOT STATE
  logic [SLICES*SLOTS-1:0] waiting;      // metadata read sent, fill not yet taken
  logic [SLICES*SLOTS-1:0] generation;
  logic [SLICES*SLOTS-1:0] full;

  // FILL MATCH
  // Only fills that name a waiting slot of their generation compete for it. Of two
  // such fills in one cycle the lower channel is taken and the other counts as stale.
  // Each slot checks its own state against the fills aimed at it, so that no
  // decision is broadcast back to all slots.
  logic [CHANNELS-1:0][SLICES*SLOTS-1:0]  fill_match;   // names the slot, which waits for its generation
  logic [CHANNELS-1:0][SLICES*SLOTS-1:0]  fill_hit;     // one-hot, the match that is written
  logic [CHANNELS-1:0]                    fill_taken;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < SLICES * SLOTS; i++) begin
        fill_match[c][i] = fill_valid[c] & (fill_target[c] == 6'(i)) & waiting[i]
                           & (generation[i] == fill_generation[c]);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      fill_hit[c] = fill_match[c];
      for (int k = 0; k < c; k++) begin
        fill_hit[c] = fill_hit[c] & ~fill_match[k];
      end
      fill_taken[c] = |fill_hit[c];
    end
  end

  // SLOT UPDATE
  logic [SLICES*SLOTS-1:0] slot_write;
  logic [SLICES*SLOTS-1:0] slot_expect;
  logic [SLICES*SLOTS-1:0] expect_value;
  logic [SLICES*SLOTS-1:0] slot_drain;

  always_comb begin
    slot_write   = '0;
    slot_expect  = '0;
    expect_value = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      logic [SLICES*SLOTS-1:0] expected;
      expected     = {{(SLICES*SLOTS-1){1'b0}}, expect_valid[c]} << {expect_slice[c], expect_slot[c]};
      slot_write   = slot_write | fill_hit[c];
      slot_expect  = slot_expect | expected;
      expect_value = expect_value | ({(SLICES*SLOTS){expect_generation[c]}} & expected);
    end
    for (int s = 0; s < SLICES; s++) begin
      logic [SLOTS-1:0] slice_full;
      slice_full                    = full[SLOTS*s +: SLOTS];
      slot_drain[SLOTS*s +: SLOTS]  = slice_full & (~slice_full + 1'b1);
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
    for (int i = 0; i < SLICES * SLOTS; i++) begin
      if (slot_expect[i]) begin
        generation[i] <= expect_value[i];
      end
    end
  end

  // SLOT DATA
  logic [SLICES*SLOTS-1:0][31:0] slot_data;

  for (genvar i = 0; i < SLICES * SLOTS; i++) begin : g_slot
    logic        slot_clk;
    logic [31:0] write_data;
    logic [31:0] value;

    always_comb begin
      write_data = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        write_data = write_data | ({32{fill_hit[c][i]}} & fill_half[c]);
      end
    end

    dsa_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[i]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= write_data;
    end

    assign slot_data[i] = value;
  end

  // SLICE FILL REGISTERS
  logic [SLICES-1:0][31:0] drain_data;
  logic [SLICES-1:0][3:0]  drain_tag;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      drain_data[s] = '0;
      drain_tag[s]  = '0;
      for (int k = 0; k < SLOTS; k++) begin
        drain_data[s] = drain_data[s] | ({32{slot_drain[SLOTS*s+k]}} & slot_data[SLOTS*s+k]);
        drain_tag[s]  = drain_tag[s] | ({4{slot_drain[SLOTS*s+k]}} & {3'(k), generation[SLOTS*s+k]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_fill_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_fill_valid[s] <= |full[SLOTS*s +: SLOTS];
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
  logic [SLICES-1:0]   slice_stale;
  logic [CHANNELS-1:0] fill_stale;     // registered, so the count starts from flops
  logic [3:0]          stale_events;
  logic [7:0]          stale_total;
  logic [8:0]          stale_sum;
  logic [7:0]          stale_follow;
  logic [7:0]          stale_follow_next;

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
      fill_stale   <= '0;
      stale_total  <= '0;
      stale_follow <= '0;
      stale_gray   <= '0;
    end else begin
      slice_stale  <= slice_stale_fill;
      fill_stale   <= fill_valid & ~fill_taken;
      stale_total  <= stale_sum[8] ? 8'hff : stale_sum[7:0];
      stale_follow <= stale_follow_next;
      stale_gray   <= stale_follow_next ^ (stale_follow_next >> 1);
    end
  end

endmodule
