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

  // MIP ROW OFFSET (S0)
  // rows(m) = sum of ceil(h / 2^i) for i < m, taken in closed form: the floor terms
  // sum to (2h - ones(h)) - (2(h >> m) - ones(h >> m)), and each i in 1..m-1 above
  // the lowest set bit of h adds one for the rounding up.
  logic [9:0]  height_shifted;
  logic [3:0]  height_zeros;
  logic [11:0] floor_sum;
  logic [3:0]  round_ups;
  logic [11:0] mip_rows;

  assign height_shifted = height_blocks >> mip;
  assign height_zeros   = trailing_zeros(height_blocks);
  assign floor_sum      = {1'b0, height_blocks, 1'b0} - {8'd0, ones(height_blocks)} - {1'b0, height_shifted, 1'b0} + {8'd0, ones(height_shifted)};
  assign round_ups      = (height_blocks != 10'd0 && mip > height_zeros + 4'd1) ? mip - height_zeros - 4'd1 : 4'd0;
  assign mip_rows       = floor_sum + {8'd0, round_ups};

  // S1 REGISTER
  logic [11:0] s1_rows;
  logic [10:0] s1_block_y;
  logic [10:0] s1_block_x;
  logic [10:0] s1_array_slice;
  logic [17:0] s1_array_pitch;
  logic [9:0]  s1_pitch;
  logic [2:0]  s1_surface;
  logic [4:0]  s1_meta_bit;
  logic        s1_pair;

  always_ff @(posedge clk) begin
    if (load_s1) begin
      s1_rows        <= mip_rows;
      s1_block_y     <= qy[13:3];
      s1_block_x     <= qx[13:3];
      s1_array_slice <= array_slice;
      s1_array_pitch <= array_pitch;
      s1_pitch       <= pitch_blocks;
      s1_surface     <= surface;
      s1_meta_bit    <= {qx[2], qy[1:0], qx[1:0]};
      s1_pair        <= qx[2] ^ qy[2];
    end
  end

  // ROW AND ARRAY OFFSETS (S1)
  logic [12:0] row_index;
  logic [17:0] array_offset;

  assign row_index    = {1'b0, s1_rows} + {2'b00, s1_block_y};
  assign array_offset = 18'({7'd0, s1_array_slice} * s1_array_pitch);

  // S2 REGISTER
  logic [12:0] s2_row_index;
  logic [17:0] s2_array_offset;
  logic [10:0] s2_block_x;
  logic [9:0]  s2_pitch;
  logic [2:0]  s2_surface;
  logic [4:0]  s2_meta_bit;
  logic        s2_pair;

  always_ff @(posedge clk) begin
    if (load_s2) begin
      s2_row_index    <= row_index;
      s2_array_offset <= array_offset;
      s2_block_x      <= s1_block_x;
      s2_pitch        <= s1_pitch;
      s2_surface      <= s1_surface;
      s2_meta_bit     <= s1_meta_bit;
      s2_pair         <= s1_pair;
    end
  end

  // PITCH PRODUCT AND BLOCK INDEX (S2)
  logic [17:0] row_offset;
  logic [17:0] block_index;

  assign row_offset  = 18'({5'd0, s2_row_index} * {8'd0, s2_pitch});
  assign block_index = s2_array_offset + row_offset + {7'd0, s2_block_x};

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
