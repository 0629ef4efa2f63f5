// Stencil-plane burst offset and quad position of a quad.
module addr_stencil (
  input  logic        clk,
  input  logic        part,          // S0, the quad has a stencil part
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
  output logic [21:0] offset,        // S3, hashed, 20 bits used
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
  logic [19:0] plain;

  assign part_s3  = s3_fields[7];
  assign write_s3 = s3_fields[6];

  // {B, ty[0], tx[0]}
  assign plain = {block, s3_fields[5], s3_fields[2]};

  assign offset[21:20] = 2'b00;
  assign offset[19:5]  = plain[19:5];
  assign offset[4:0]   = cfg_hash_en ? plain[4:0] ^ plain[9:5] ^ plain[14:10] : plain[4:0];

  assign quad = {s3_fields[4:3], s3_fields[1:0]};

endmodule
