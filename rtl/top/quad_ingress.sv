// Port register and skid buffer of one quad port.
module quad_ingress
  import dsa_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                test_enable,
  input  logic                open,
  input  logic                quad_valid,
  output logic                quad_ready,
  input  logic [QUAD_USED-1:0] quad_data,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [QUAD_USED-1:0] out_quad,
  output logic                idle
);

  logic ready_flop;
  logic empty;

  skid_buffer #(
    .WIDTH (QUAD_USED)
  ) u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .open        (open),
    .in_valid    (quad_valid),
    .in_ready    (ready_flop),
    .in_data     (quad_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_quad),
    .empty       (empty)
  );

  // The synchronized reset asserts at once but the ready flop clears only on the
  // next edge, so ready is also masked by the port's copy of the reset.
  assign quad_ready = ready_flop & port_rst_n;

  // Closed and holding nothing
  assign idle = empty & ~ready_flop;

endmodule
