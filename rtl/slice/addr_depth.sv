// Depth-plane burst offset and quad position of a quad in S3.
module addr_depth (
  input  logic [2:0]  qx_low,
  input  logic [2:0]  qy_low,
  input  logic [17:0] block,
  input  logic        cfg_hash_en,
  output logic [21:0] offset,        // hashed
  output logic [3:0]  quad           // bit of the quad in the burst mask
);

  // {B, ty[0], tx[0], qy[1], qx[1]}
  logic [21:0] plain;

  assign plain  = {block, qy_low[2], qx_low[2], qy_low[1], qx_low[1]};
  assign offset = dsa_pkg::bank_hash(plain, cfg_hash_en);
  assign quad   = {2'b00, qy_low[0], qx_low[0]};

endmodule
