// Stencil-plane burst offset and quad position of a quad in S3.
module addr_stencil (
  input  logic [2:0]  qx_low,
  input  logic [2:0]  qy_low,
  input  logic [17:0] block,
  input  logic        cfg_hash_en,
  output logic [21:0] offset,        // hashed, 20 bits used
  output logic [3:0]  quad           // bit of the quad in the burst mask
);

  // {B, ty[0], tx[0]}
  logic [21:0] plain;

  assign plain  = {2'b00, block, qy_low[2], qx_low[2]};
  assign offset = dsa_pkg::bank_hash(plain, cfg_hash_en);
  assign quad   = {qy_low[1:0], qx_low[1:0]};

endmodule
