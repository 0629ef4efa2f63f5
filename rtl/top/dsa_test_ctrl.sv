// Test-mode control of the clock-gate test enables and the resets.
module dsa_test_ctrl (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic trst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic core_rst_n,
  output logic port_rst_n,         // masks the block's port handshakes
  output logic ring_domain_rst_n,
  output logic tap_trst_n,
  output logic test_enable
);

  // RESET SYNCHRONIZERS
  dsa_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // A second copy drives only the masks at the ports, so that their paths do not
  // wait for the core reset's buffer tree.
  dsa_reset_sync u_port_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  dsa_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // TEST HOLDS
  assign tap_trst_n  = trst_n | test_mode;
  assign test_enable = scan_en & test_mode;

endmodule
