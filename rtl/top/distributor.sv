// Steers quads from the port windows to the slice staging registers by screen tile.
module distributor
  import dsa_pkg::*;
#(
  parameter int RUNS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic [PORTS-1:0]                     in_valid,
  output logic [PORTS-1:0]                     in_ready,
  input  logic [PORTS-1:0][QUAD_USED-1:0]      in_quad,
  output logic [SLICES-1:0][2:0]               desc_surface,
  input  logic [SLICES-1:0][DESC_BITS-1:0]     desc_fields,
  output logic [SLICES-1:0]                    slice_quad_valid,
  input  logic [SLICES-1:0]                    slice_quad_ready,
  output logic [SLICES-1:0][QUAD_USED-1:0]     slice_quad_data,
  output logic [SLICES-1:0][DESC_BITS-1:0]     slice_quad_desc,
  output logic                                 idle
);

  // PORT WINDOWS
  logic [PORTS-1:0][SLICES-1:0]                 port_request;
  logic [PORTS-1:0][SLICES-1:0][RUNS-1:0]       port_head;
  logic [PORTS-1:0][RUNS-1:0][QUAD_USED-1:0]    port_run_quad;
  logic [PORTS-1:0][SLICES-1:0]                 port_grant;
  logic [PORTS-1:0]                             port_empty;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    quad_window #(
      .RUNS (RUNS)
    ) u_window (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .in_valid    (in_valid[p]),
      .in_ready    (in_ready[p]),
      .in_quad     (in_quad[p]),
      .request     (port_request[p]),
      .head        (port_head[p]),
      .run_quad    (port_run_quad[p]),
      .grant       (port_grant[p]),
      .empty       (port_empty[p])
    );
  end

  // SLICE ARBITERS AND STAGING
  logic [SLICES-1:0]            stage_free;
  logic [SLICES-1:0]            stage_load;
  logic [SLICES-1:0][PORTS-1:0] slice_grant;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        port_grant[p][s] = slice_grant[s][p];
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [PORTS-1:0]     slice_request;
    logic [QUAD_USED-1:0] next_quad;
    logic                 stage_clk;

    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        slice_request[p] = port_request[p][s];
      end
    end

    assign stage_free[s] = ~slice_quad_valid[s] | slice_quad_ready[s];

    rr_arbiter #(
      .N (PORTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (slice_request),
      .enable  (stage_free[s]),
      .grant   (slice_grant[s])
    );

    // One-hot select over every run of every port
    always_comb begin
      next_quad = '0;
      for (int p = 0; p < PORTS; p++) begin
        for (int r = 0; r < RUNS; r++) begin
          next_quad = next_quad | ({QUAD_USED{slice_grant[s][p] & port_head[p][s][r]}} & port_run_quad[p][r]);
        end
      end
    end

    assign stage_load[s]   = |slice_grant[s];
    assign desc_surface[s] = next_quad[SURFACE_LSB+2:SURFACE_LSB];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_quad_valid[s] <= 1'b0;
      end else if (stage_free[s]) begin
        slice_quad_valid[s] <= stage_load[s];
      end
    end

    dsa_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      slice_quad_data[s] <= next_quad;
      slice_quad_desc[s] <= desc_fields[s];
    end
  end

  assign idle = (&port_empty) & ~|slice_quad_valid;

endmodule
