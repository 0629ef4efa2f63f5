// Quad input register and the valid chain of stages S0 to S3.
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
  output logic        busy
);

  logic [48:0] quad_reg;
  logic [37:0] desc_reg;
  logic        s0_valid;
  logic        s1_valid;
  logic        s2_valid;
  logic        s2_free;
  logic        s1_free;
  logic        s0_free;
  logic        accept;

  // STAGE CONTROL
  assign s2_free = !s2_valid || admit;
  assign s1_free = !s1_valid || s2_free;
  assign s0_free = !s0_valid || s1_free;

  assign load_s3 = s2_valid && admit;
  assign load_s2 = s1_valid && s2_free;
  assign load_s1 = s0_valid && s1_free;

  assign quad_ready = s0_free && ports_open && rst_n;
  assign accept     = quad_valid && quad_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      // A quad with no plane is taken and dropped here
      s0_valid <= (accept && (quad_data[dsa_pkg::PLANES_LSB +: 2] != 2'b00)) || (s0_valid && !load_s1);
      s1_valid <= load_s1 || (s1_valid && !load_s2);
      s2_valid <= load_s2 || (s2_valid && !load_s3);
      s3_valid <= load_s3;
    end
  end

  assign busy = s0_valid || s1_valid || s2_valid || s3_valid;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (accept) begin
      quad_reg <= quad_data;
      desc_reg <= quad_desc;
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
