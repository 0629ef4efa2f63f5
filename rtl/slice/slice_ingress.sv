// Quad input register, its skid register and the valid chain of stages S0 to S3.
module slice_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quad_valid,
  output logic        quad_ready,
  input  logic [48:0] quad_data,
  input  logic [37:0] quad_desc,
  input  logic        ports_open,
  input  logic        admit,         // S2 may move into S3
  output logic [13:0] qx,
  output logic [13:0] qy,
  output logic [3:0]  mip,
  output logic [10:0] array_slice,
  output logic [2:0]  surface,
  output logic [1:0]  planes,
  output logic        write,
  output logic [17:0] array_pitch,
  output logic [9:0]  height_blocks,
  output logic [9:0]  pitch_blocks,
  output logic        load_s1,
  output logic        load_s2,
  output logic        load_s3,
  output logic        s3_valid,
  output logic        accept,
  output logic        busy
);

  logic [48:0] quad_reg;
  logic [37:0] desc_reg;
  logic [48:0] skid_quad;
  logic [37:0] skid_desc;
  logic        skid_valid;
  logic        ready;
  logic        s0_valid;
  logic        s1_valid;
  logic        s2_valid;
  logic        s2_free;
  logic        s1_free;
  logic        s0_free;
  logic        arrive;
  logic        load_s0;
  logic        park;

  // STAGE CONTROL
  assign s2_free = !s2_valid || admit;
  assign s1_free = !s1_valid || s2_free;
  assign s0_free = !s0_valid || s1_free;

  assign load_s3 = s2_valid && admit;
  assign load_s2 = s1_valid && s2_free;
  assign load_s1 = s0_valid && s1_free;

  // HANDSHAKE
  // Ready is a register, so that the distributor sees it early in the cycle.
  // It promises room one cycle ahead, and a quad that finds S0 held waits in
  // the skid register. Ready is never high while the skid register is full.
  // In the first cycle of a core reset ready can still be high. The
  // distributor is reset at the same edge, so a quad handed over then is
  // dropped on both sides.
  assign quad_ready = ready;
  assign accept     = quad_valid && ready;

  // A quad with no plane is taken and dropped here
  assign arrive  = accept && (quad_data[dsa_pkg::PLANES_LSB +: 2] != 2'b00);
  assign load_s0 = s0_free && (skid_valid || arrive);
  assign park    = arrive && !s0_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      skid_valid <= 1'b0;
      s0_valid   <= 1'b0;
      s1_valid   <= 1'b0;
      s2_valid   <= 1'b0;
      s3_valid   <= 1'b0;
    end else begin
      ready      <= ports_open && !(skid_valid ? !s0_free : park);
      skid_valid <= skid_valid ? !s0_free : park;
      s0_valid   <= load_s0 || (s0_valid && !load_s1);
      s1_valid   <= load_s1 || (s1_valid && !load_s2);
      s2_valid   <= load_s2 || (s2_valid && !load_s3);
      s3_valid   <= load_s3;
    end
  end

  assign busy = skid_valid || s0_valid || s1_valid || s2_valid || s3_valid;

  // SKID REGISTER
  always_ff @(posedge clk) begin
    if (park) begin
      skid_quad <= quad_data;
      skid_desc <= quad_desc;
    end
  end

  // INPUT REGISTER
  // A quad in the skid register goes first, since none is taken while it waits.
  always_ff @(posedge clk) begin
    if (load_s0) begin
      quad_reg <= skid_valid ? skid_quad : quad_data;
      desc_reg <= skid_valid ? skid_desc : quad_desc;
    end
  end

  // FIELD UNPACK
  assign qx            = quad_reg[dsa_pkg::QX_LSB +: 14];
  assign qy            = quad_reg[dsa_pkg::QY_LSB +: 14];
  assign mip           = quad_reg[dsa_pkg::MIP_LSB +: 4];
  assign array_slice   = quad_reg[dsa_pkg::ARRAY_LSB +: 11];
  assign surface       = quad_reg[dsa_pkg::SURFACE_LSB +: 3];
  assign planes        = quad_reg[dsa_pkg::PLANES_LSB +: 2];
  assign write         = quad_reg[dsa_pkg::WRITE_BIT];
  assign pitch_blocks  = desc_reg[9:0];
  assign height_blocks = desc_reg[19:10];
  assign array_pitch   = desc_reg[37:20];

endmodule
