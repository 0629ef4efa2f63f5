// Block index of a quad and the key of its metadata pair.
module addr_meta (
  input  logic        clk,
  input  logic [13:0] qx,
  input  logic [13:0] qy,
  input  logic [3:0]  mip,
  input  logic [10:0] array_slice,
  input  logic [2:0]  surface,
  input  logic [17:0] array_pitch,
  input  logic [9:0]  height_blocks,
  input  logic [9:0]  pitch_blocks,
  input  logic        load_s1,
  input  logic        load_s2,
  input  logic        load_s3,
  output logic [17:0] block,          // S3
  output logic [2:0]  block_surface,  // S3
  output logic [4:0]  meta_bit,       // S3, {tx[0], qy[1:0], qx[1:0]}
  output logic        pair            // S3, tx[0] ^ ty[0]
);

  function automatic logic [3:0] ones(input logic [9:0] value);
    logic [3:0] count;
    count = 4'd0;
    for (int i = 0; i < 10; i++) begin
      count = count + {3'd0, value[i]};
    end
    return count;
  endfunction

  function automatic logic [3:0] trailing_zeros(input logic [9:0] value);
    logic [3:0] count;
    count = 4'd10;
    for (int i = 9; i >= 0; i--) begin
      if (value[i]) begin
        count = 4'(i);
      end
    end
    return count;
  endfunction

  // Full adders across three vectors: {carry, sum}, carry already shifted up
  function automatic logic [35:0] compress(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    logic [17:0] sum;
    logic [16:0] carry;
    sum   = a ^ b ^ c;
    carry = (a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]);
    return {carry, 1'b0, sum};
  endfunction

  // Two-operand add with carry-in as a prefix network of five levels
  function automatic logic [17:0] prefix_add(input logic [17:0] a, input logic [17:0] b, input logic carry_in);
    logic [17:0] generate_bits;
    logic [17:0] propagate_bits;
    generate_bits    = a & b;
    propagate_bits   = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 18; span = span * 2) begin
      for (int i = 17; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    return (a ^ b) ^ {generate_bits[16:0], carry_in};
  endfunction

  // MIP ROW OFFSET, FIRST HALF (S0)
  // rows(m) = sum of ceil(h / 2^i) for i < m. The floor terms sum to
  // 2h - 2(h >> m) - ones(h mod 2^m), and each i in 1..m-1 above the lowest
  // set bit of h adds one for the rounding up. S0 forms h - (h >> m) and the
  // small correction, and S1 adds them together with the block row.
  logic [9:0]  low_mask;
  logic [9:0]  height_shifted;
  logic [3:0]  height_zeros;
  logic [3:0]  low_ones;
  logic [3:0]  round_ups;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] height_difference;  // low ten bits used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  height_drop;
  logic [4:0]  row_correction;     // two's complement, -10 to 14

  assign low_mask          = ~(10'h3ff << mip);
  assign height_shifted    = height_blocks >> mip;
  assign height_zeros      = trailing_zeros(height_blocks);
  assign low_ones          = ones(height_blocks & low_mask);
  assign round_ups         = (height_blocks != 10'd0 && mip > height_zeros + 4'd1) ? mip - height_zeros - 4'd1 : 4'd0;
  assign height_difference = prefix_add({8'd0, height_blocks}, {8'd0, ~height_shifted}, 1'b1);
  assign height_drop       = height_difference[9:0];
  assign row_correction    = {1'b0, round_ups} - {1'b0, low_ones};

  // ARRAY OFFSET AND BLOCK COLUMN, FIRST HALF (S0)
  // The product's rows and the block column are reduced here to a sum and a
  // carry vector, which go on to S2 unadded. Each level is written out as full
  // adders so that the tree keeps its depth of five.
  logic [17:0] array_rows [12];
  logic [17:0] level1 [8];
  logic [17:0] level2 [6];
  logic [17:0] level3 [4];
  logic [17:0] level4 [3];
  logic [17:0] array_sum;
  logic [17:0] array_carry;

  for (genvar j = 0; j < 11; j++) begin : g_array_row
    assign array_rows[j] = array_slice[j] ? array_pitch << j : 18'd0;
  end
  assign array_rows[11] = {7'd0, qx[13:3]};

  for (genvar k = 0; k < 4; k++) begin : g_level1
    assign {level1[2*k+1], level1[2*k]} = compress(array_rows[3*k], array_rows[3*k+1], array_rows[3*k+2]);
  end

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign level2[4]              = level1[6];
  assign level2[5]              = level1[7];

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2]              = level3[3];

  assign {array_carry, array_sum} = compress(level4[0], level4[1], level4[2]);

  // S1 REGISTER
  logic [9:0]  s1_height_drop;
  logic [4:0]  s1_row_correction;
  logic [10:0] s1_block_y;
  logic [17:0] s1_array_sum;
  logic [17:0] s1_array_carry;
  logic [9:0]  s1_pitch;
  logic [2:0]  s1_surface;
  logic [4:0]  s1_meta_bit;
  logic        s1_pair;

  always_ff @(posedge clk) begin
    if (load_s1) begin
      s1_height_drop    <= height_drop;
      s1_row_correction <= row_correction;
      s1_block_y        <= qy[13:3];
      s1_array_sum      <= array_sum;
      s1_array_carry    <= array_carry;
      s1_pitch          <= pitch_blocks;
      s1_surface        <= surface;
      s1_meta_bit       <= {qx[2], qy[1:0], qx[1:0]};
      s1_pair           <= qx[2] ^ qy[2];
    end
  end

  // ROW INDEX (S1)
  // The row sum stays below 2^13, so it is exact in 13 bits. The pitch's
  // triple is formed here for the base-4 digits of the product in S2.
  logic [17:0] row_terms [3];
  logic [17:0] row_terms_sum;
  logic [17:0] row_terms_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] row_total;          // low thirteen bits used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] row_index;
  logic [11:0] pitch_triple;

  assign row_terms[0] = {7'd0, s1_height_drop, 1'b0};
  assign row_terms[1] = {{13{s1_row_correction[4]}}, s1_row_correction};
  assign row_terms[2] = {7'd0, s1_block_y};

  assign {row_terms_carry, row_terms_sum} = compress(row_terms[0], row_terms[1], row_terms[2]);
  assign row_total                        = prefix_add(row_terms_sum, row_terms_carry, 1'b0);
  assign row_index                        = row_total[12:0];
  assign pitch_triple                     = {2'b00, s1_pitch} + {1'b0, s1_pitch, 1'b0};

  // S2 REGISTER
  logic [12:0] s2_row_index;
  logic [17:0] s2_array_sum;
  logic [17:0] s2_array_carry;
  logic [9:0]  s2_pitch;
  logic [11:0] s2_pitch_triple;
  logic [2:0]  s2_surface;
  logic [4:0]  s2_meta_bit;
  logic        s2_pair;

  always_ff @(posedge clk) begin
    if (load_s2) begin
      s2_row_index    <= row_index;
      s2_array_sum    <= s1_array_sum;
      s2_array_carry  <= s1_array_carry;
      s2_pitch        <= s1_pitch;
      s2_pitch_triple <= pitch_triple;
      s2_surface      <= s1_surface;
      s2_meta_bit     <= s1_meta_bit;
      s2_pair         <= s1_pair;
    end
  end

  // PITCH PRODUCT AND BLOCK INDEX (S2)
  // Seven digit rows and the two array vectors go through four levels of full
  // adders, then a prefix add. Synthesis left to itself builds the last add
  // just fast enough for its own estimate, which its timing report then
  // misses.
  logic [13:0] row_digits;
  logic [17:0] row_part [9];
  logic [17:0] row_level1 [6];
  logic [17:0] row_level2 [4];
  logic [17:0] row_level3 [3];
  logic [17:0] row_sum;
  logic [17:0] row_carry;
  logic [17:0] block_index;

  assign row_digits = {1'b0, s2_row_index};

  for (genvar d = 0; d < 7; d++) begin : g_row_digit
    logic [11:0] times;

    always_comb begin
      case (row_digits[2*d +: 2])
        2'd0:    times = 12'd0;
        2'd1:    times = {2'b00, s2_pitch};
        2'd2:    times = {1'b0, s2_pitch, 1'b0};
        default: times = s2_pitch_triple;
      endcase
    end

    assign row_part[d] = 18'({6'd0, times} << (2 * d));
  end

  assign row_part[7] = s2_array_sum;
  assign row_part[8] = s2_array_carry;

  for (genvar k = 0; k < 3; k++) begin : g_row_level1
    assign {row_level1[2*k+1], row_level1[2*k]} = compress(row_part[3*k], row_part[3*k+1], row_part[3*k+2]);
  end

  assign {row_level2[1], row_level2[0]} = compress(row_level1[0], row_level1[1], row_level1[2]);
  assign {row_level2[3], row_level2[2]} = compress(row_level1[3], row_level1[4], row_level1[5]);

  assign {row_level3[1], row_level3[0]} = compress(row_level2[0], row_level2[1], row_level2[2]);
  assign row_level3[2]                  = row_level2[3];

  assign {row_carry, row_sum} = compress(row_level3[0], row_level3[1], row_level3[2]);
  assign block_index          = prefix_add(row_sum, row_carry, 1'b0);

  // S3 REGISTER
  always_ff @(posedge clk) begin
    if (load_s3) begin
      block         <= block_index;
      block_surface <= s2_surface;
      meta_bit      <= s2_meta_bit;
      pair          <= s2_pair;
    end
  end

endmodule
