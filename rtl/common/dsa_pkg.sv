// Shared field widths and layouts of the depth-stencil surface addresser.
package dsa_pkg;

  // QUAD WORD
  localparam int QUAD_BITS     = 80;
  localparam int QX_LSB        = 0;
  localparam int QY_LSB        = 14;
  localparam int MIP_LSB       = 28;
  localparam int ARRAY_LSB     = 32;
  localparam int SURFACE_LSB   = 43;
  localparam int PLANES_LSB    = 46;
  localparam int WRITE_BIT     = 48;
  localparam int QUAD_USED     = 49;    // bits [48:0] reach the slice

  // DESCRIPTOR FIELDS SENT WITH A QUAD
  localparam int DESC_BITS     = 38;    // {array_pitch[17:0], height_blocks[9:0], pitch_blocks[9:0]}
  localparam int BLOCK_BITS    = 18;

  // SLICE REQUEST
  localparam int SLICE_REQ_BITS = 60;   // {kind[2:0], surface[2:0], offset[21:0], payload[31:0]}

  // FABRIC
  localparam int CHANNELS      = 4;
  localparam int FAB_REQ_BITS  = 72;
  localparam int FILL_BITS     = 64;
  localparam int FILL_TAG_BITS = 8;     // {slice[2:0], plane, entry[1:0], generation, pair}
  localparam int CREDITS       = 8;

  // REQUEST KINDS
  localparam logic [2:0] KIND_DEPTH_READ    = 3'd0;
  localparam logic [2:0] KIND_DEPTH_WRITE   = 3'd1;
  localparam logic [2:0] KIND_STENCIL_READ  = 3'd2;
  localparam logic [2:0] KIND_STENCIL_WRITE = 3'd3;
  localparam logic [2:0] KIND_META_READ     = 3'd4;
  localparam logic [2:0] KIND_META_WRITE    = 3'd5;

  // PARTITIONS AND TEST
  localparam int SLICES        = 8;
  localparam int PORTS         = 8;
  localparam int SLICE_CHAINS  = 5;
  localparam int TOP_CHAINS    = SLICES * SLICE_CHAINS;

  // CONFIGURATION RING
  localparam int RING_BITS     = 48;

  // BANK HASH
  // The five low bits take the XOR of the next ten, so the mapping stays one to one.
  function automatic logic [21:0] bank_hash(input logic [21:0] plain, input logic enable);
    bank_hash = plain;
    if (enable) begin
      bank_hash[4:0] = plain[4:0] ^ plain[9:5] ^ plain[14:10];
    end
  endfunction

endpackage
