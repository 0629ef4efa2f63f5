// Core copy of the surface descriptors and CONTROL, with their read muxes.
module desc_table
  import dsa_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic                                 load,
  input  logic [7:0][3:0][31:0]                ring_base,
  input  logic [7:0][DESC_BITS-1:0]            ring_desc,
  input  logic [2:0]                           ring_control,
  input  logic [1:0][7:0]                      dist_surface,  // one-hot, one per distributor bus
  output logic [1:0][DESC_BITS-1:0]            dist_desc,
  input  logic [CHANNELS-1:0][31:0]            xbar_select,   // one-hot {surface, base kind}
  output logic [CHANNELS-1:0][31:0]            xbar_base,
  output logic [7:0][1:0][1:0]                 burst_base_low,
  output logic                                 cfg_hash_en,
  output logic [1:0]                           cfg_bank_window
);

  // CORE COPY
  logic [7:0][3:0][31:0]     base;    // depth, stencil, depth metadata, stencil metadata
  logic [7:0][DESC_BITS-1:0] desc;
  logic                      load_clk;

  // Loaded only during a commit, while the ring holds its copy still
  dsa_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    base <= ring_base;
    desc <= ring_desc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hash_en     <= 1'b0;
      cfg_bank_window <= 2'b00;
    end else if (load) begin
      cfg_hash_en     <= ring_control[0];
      cfg_bank_window <= ring_control[2:1];
    end
  end

  // READ MUXES
  // The callers decode their selects a stage earlier, so each read is a one-hot AND-OR
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      dist_desc[b] = '0;
      for (int d = 0; d < 8; d++) begin
        dist_desc[b] = dist_desc[b] | ({DESC_BITS{dist_surface[b][d]}} & desc[d]);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      xbar_base[c] = '0;
      for (int d = 0; d < 8; d++) begin
        for (int k = 0; k < 4; k++) begin
          xbar_base[c] = xbar_base[c] | ({32{xbar_select[c][4*d+k]}} & base[d][k]);
        end
      end
    end
    for (int d = 0; d < 8; d++) begin
      burst_base_low[d][0] = base[d][0][1:0];
      burst_base_low[d][1] = base[d][1][1:0];
    end
  end

endmodule
