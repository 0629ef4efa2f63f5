// Crossbar from the slice request ports to the fabric channels, and fills back to the slices.
module xbar
  import dsa_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   port_rst_n,
  input  logic                                   test_enable,
  input  logic [SLICES-1:0]                      slice_req_valid,
  output logic [SLICES-1:0]                      slice_req_ready,
  input  logic [SLICES-1:0][SLICE_REQ_BITS-1:0]  slice_req_data,
  input  logic [SLICES-1:0]                      slice_stale_fill,
  output logic [SLICES-1:0]                      slice_fill_valid,
  output logic [SLICES-1:0][31:0]                slice_fill_data,
  output logic [SLICES-1:0][3:0]                 slice_fill_tag,
  output logic [CHANNELS-1:0]                    fab_req_valid,
  output logic [CHANNELS-1:0][FAB_REQ_BITS-1:0]  fab_req_data,
  input  logic [CHANNELS-1:0]                    fab_req_credit,
  input  logic [CHANNELS-1:0]                    fab_fill_valid,
  input  logic [CHANNELS-1:0][FILL_BITS-1:0]     fab_fill_data,
  input  logic [CHANNELS-1:0][FILL_TAG_BITS-1:0] fab_fill_tag,
  output logic [CHANNELS-1:0][31:0]              base_select,   // one-hot
  input  logic [CHANNELS-1:0][31:0]              base,
  input  logic [7:0][1:0][1:0]                   burst_base_low,
  output logic                                   credit_overflow,
  output logic [7:0]                             stale_gray,
  output logic                                   idle
);

  // SLICE INPUT REGISTERS
  // Nothing stands before them, since the request arrives late across the spine.
  logic [SLICES-1:0]                     in_valid;
  logic [SLICES-1:0]                     in_pop;
  logic [SLICES-1:0][SLICE_REQ_BITS-1:0] in_data;
  logic [SLICES-1:0]                     in_empty;

  for (genvar s = 0; s < SLICES; s++) begin : g_input
    skid_buffer #(
      .WIDTH (SLICE_REQ_BITS)
    ) u_input (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .open        (1'b1),
      .in_valid    (slice_req_valid[s]),
      .in_ready    (slice_req_ready[s]),
      .in_data     (slice_req_data[s]),
      .out_valid   (in_valid[s]),
      .out_ready   (in_pop[s]),
      .out_data    (in_data[s]),
      .empty       (in_empty[s])
    );
  end

  // CHANNEL AND BASE OF EACH REQUEST
  // A burst goes by address[1:0] after its base is added. A metadata request goes by
  // bits [1:0] of its 8-byte element, which a write carries in offset[2:1], and its
  // base is scaled by 8 or 16, so it cannot move them.
  logic [SLICES-1:0][1:0] in_channel;
  logic [SLICES-1:0][4:0] in_base;      // {surface, metadata, plane}

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [2:0] kind;
      logic [2:0] surface;
      logic       plane;
      logic [1:0] offset_low;
      logic [1:0] base_low;
      kind          = in_data[s][59:57];
      surface       = in_data[s][56:54];
      plane         = kind[2] ? in_data[s][53] : kind[1];
      offset_low    = (kind == KIND_META_WRITE) ? in_data[s][34:33] : in_data[s][33:32];
      base_low      = kind[2] ? 2'b00 : burst_base_low[surface][kind[1]];
      in_channel[s] = offset_low + base_low;
      in_base[s]    = {surface, kind[2], plane};
    end
  end

  // CREDITS
  // A returned credit is judged against the credits held in the cycle it came
  // back: the counter, the return registered a cycle before, every request
  // still inside the block (mid_valid) and the one at the pins in that cycle
  // (out_valid). A return that finds 8 held is ignored and sets credit_overflow
  // (Bateleur-DSA interface, section Fabric request port).
  logic [CHANNELS-1:0]      credit_return;
  logic [CHANNELS-1:0]      return_full;       // the block held 8 when the credit came
  logic [CHANNELS-1:0]      return_counted;
  logic [CHANNELS-1:0][3:0] credits;
  logic [CHANNELS-1:0][3:0] credits_held;
  logic [CHANNELS-1:0]      spend;
  logic [CHANNELS-1:0]      mid_valid;
  logic [CHANNELS-1:0]      out_valid;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      return_counted[c] = credit_return[c] & ~return_full[c];
      credits_held[c]   = credits[c] + 4'(return_counted[c]) + 4'(mid_valid[c]) + 4'(out_valid[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return   <= '0;
      return_full     <= '0;
      credit_overflow <= 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        credits[c] <= 4'(CREDITS);
      end
    end else begin
      credit_return <= fab_req_credit;
      for (int c = 0; c < CHANNELS; c++) begin
        return_full[c] <= (credits_held[c] == 4'(CREDITS));
        credits[c]     <= credits[c] - 4'(spend[c]) + 4'(return_counted[c]);
      end
      if (|(credit_return & return_full)) begin
        credit_overflow <= 1'b1;
      end
    end
  end

  // CHANNEL ARBITRATION
  logic [CHANNELS-1:0][SLICES-1:0] channel_pick;    // steers the channel register whether or not a credit is held
  logic [CHANNELS-1:0][SLICES-1:0] channel_grant;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [SLICES-1:0] channel_request;

    always_comb begin
      for (int s = 0; s < SLICES; s++) begin
        channel_request[s] = in_valid[s] & (in_channel[s] == 2'(c));
      end
    end

    logic has_credit;

    assign has_credit = (credits[c] != 4'd0);

    rr_arbiter #(
      .N (SLICES)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (channel_request),
      .advance (has_credit),
      .grant   (channel_pick[c])
    );

    assign channel_grant[c] = {SLICES{has_credit}} & channel_pick[c];

    assign spend[c] = |channel_grant[c];
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      in_pop[s] = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        in_pop[s] = in_pop[s] | channel_grant[c][s];
      end
    end
  end

  // CHANNEL REGISTERS
  // The base that the kind, plane and surface pick is decoded here, so that the next
  // stage only selects it and adds. A metadata request names its plane in offset[21].
  logic [CHANNELS-1:0][2:0]                mid_slice;
  logic [CHANNELS-1:0][SLICE_REQ_BITS-1:0] mid_data;
  logic [CHANNELS-1:0][31:0]               mid_base_select;   // one-hot {surface, metadata, plane}
  logic [CHANNELS-1:0]                     mid_meta_read;
  logic [CHANNELS-1:0]                     mid_meta_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= '0;
    end else begin
      mid_valid <= spend;
    end
  end

  logic [CHANNELS-1:0][2:0]                granted_slice;
  logic [CHANNELS-1:0][SLICE_REQ_BITS-1:0] granted_data;
  logic [CHANNELS-1:0][31:0]               granted_select;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [4:0] granted_base;
      granted_slice[c] = '0;
      granted_data[c]  = '0;
      granted_base     = '0;
      for (int s = 0; s < SLICES; s++) begin
        granted_slice[c] = granted_slice[c] | ({3{channel_pick[c][s]}} & 3'(s));
        granted_data[c]  = granted_data[c] | ({SLICE_REQ_BITS{channel_pick[c][s]}} & in_data[s]);
        granted_base     = granted_base | ({5{channel_pick[c][s]}} & in_base[s]);
      end
      granted_select[c] = 32'd1 << granted_base;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      mid_slice[c]       <= granted_slice[c];
      mid_data[c]        <= granted_data[c];
      mid_base_select[c] <= granted_select[c];
      mid_meta_read[c]   <= (granted_data[c][59:57] == KIND_META_READ);
      mid_meta_write[c]  <= (granted_data[c][59:57] == KIND_META_WRITE);
    end
  end

  assign base_select = mid_base_select;

  // BASE ADDITION
  // Addresses beyond 34 bits wrap. The sum is written as a parallel prefix adder, since
  // it ends the longest path of the crossbar.
  function automatic logic [33:0] prefix_sum(logic [33:0] a, logic [33:0] b);
    logic [33:0] generate_bits;
    logic [33:0] propagate_bits;
    logic [33:0] group_generate;
    logic [33:0] group_propagate;
    generate_bits   = a & b;
    propagate_bits  = a ^ b;
    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    for (int shift = 1; shift < 34; shift = shift * 2) begin
      group_generate  = group_generate | (group_propagate & (group_generate << shift));
      group_propagate = group_propagate & ((group_propagate << shift) | ((34'd1 << shift) - 34'd1));
    end
    return propagate_bits ^ {group_generate[32:0], 1'b0};
  endfunction

  logic [CHANNELS-1:0][2:0]  mid_kind;
  logic [CHANNELS-1:0][21:0] mid_offset;
  logic [CHANNELS-1:0][31:0] mid_payload;
  logic [CHANNELS-1:0][33:0] address;
  logic [CHANNELS-1:0][31:0] payload;
  logic [CHANNELS-1:0]       expect_valid;
  logic [CHANNELS-1:0][2:0]  expect_slice;
  logic [CHANNELS-1:0][2:0]  expect_slot;
  logic [CHANNELS-1:0]       expect_generation;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [33:0] scaled_base;
      logic [21:0] offset;
      mid_kind[c]    = mid_data[c][59:57];
      mid_offset[c]  = mid_data[c][53:32];
      mid_payload[c] = mid_data[c][31:0];

      if (mid_meta_read[c]) begin
        scaled_base = {base[c][30:0], 3'b000};
        offset      = {4'd0, mid_offset[c][17:0]};
      end else if (mid_meta_write[c]) begin
        scaled_base = {base[c][29:0], 4'b0000};
        offset      = {3'd0, mid_offset[c][18:0]};
      end else begin
        scaled_base = {2'b00, base[c]};
        offset      = mid_offset[c];
      end
      address[c] = prefix_sum(scaled_base, {12'd0, offset});

      if (mid_meta_read[c]) begin
        payload[c] = {24'd0, mid_slice[c], mid_payload[c][4:0]};
      end else begin
        payload[c] = mid_payload[c];
      end

      expect_valid[c]      = mid_valid[c] & mid_meta_read[c];
      expect_slice[c]      = mid_slice[c];
      expect_slot[c]       = mid_payload[c][4:2];
      expect_generation[c] = mid_payload[c][1];
    end
  end

  // FABRIC OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= mid_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      fab_req_data[c] <= {mid_kind[c], mid_slice[c], address[c], payload[c]};
    end
  end

  assign fab_req_valid = out_valid & {CHANNELS{port_rst_n}};

  // FILL RETURN
  fill_router u_fill_router (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .expect_valid      (expect_valid),
    .expect_slice      (expect_slice),
    .expect_slot       (expect_slot),
    .expect_generation (expect_generation),
    .fab_fill_valid    (fab_fill_valid),
    .fab_fill_data     (fab_fill_data),
    .fab_fill_tag      (fab_fill_tag),
    .slice_fill_valid  (slice_fill_valid),
    .slice_fill_data   (slice_fill_data),
    .slice_fill_tag    (slice_fill_tag),
    .slice_stale_fill  (slice_stale_fill),
    .stale_gray        (stale_gray)
  );

  assign idle = (&in_empty) & ~|mid_valid & ~|out_valid;

endmodule
