// Depth-plane burst offset and quad position of a quad.
module addr_depth (
  input  logic        clk,
  input  logic        part,          // S0, the quad has a depth part
  input  logic        write,
  input  logic [2:0]  qx_low,
  input  logic [2:0]  qy_low,
  input  logic        load_s1,
  input  logic        load_s2,
  input  logic        load_s3,
  input  logic [17:0] block,         // S3, from addr_meta
  input  logic        cfg_hash_en,
  output logic        part_s3,
  output logic        write_s3,
  output logic [21:0] offset,        // S3, hashed
  output logic [3:0]  quad           // S3, bit of the quad in the burst mask
);

  // S1 TO S3 REGISTERS
  logic [7:0] s1_fields;
  logic [7:0] s2_fields;
  logic [7:0] s3_fields;

  always_ff @(posedge clk) begin
    if (load_s1) begin
      s1_fields <= {part, write, qy_low, qx_low};
    end
  end

  always_ff @(posedge clk) begin
    if (load_s2) begin
      s2_fields <= s1_fields;
    end
  end

  always_ff @(posedge clk) begin
    if (load_s3) begin
      s3_fields <= s2_fields;
    end
  end

  // SWIZZLE AND HASH (S3)
  logic [21:0] plain;

  assign part_s3  = s3_fields[7];
  assign write_s3 = s3_fields[6];

  // {B, ty[0], tx[0], qy[1], qx[1]}
  assign plain = {block, s3_fields[5], s3_fields[2], s3_fields[4], s3_fields[1]};

  assign offset[21:5] = plain[21:5];
  assign offset[4:0]  = cfg_hash_en ? plain[4:0] ^ plain[9:5] ^ plain[14:10] : plain[4:0];

  assign quad = {2'b00, s3_fields[3], s3_fields[0]};

endmodule
