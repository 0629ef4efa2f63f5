// Clock controller of one domain: functional clock, two capture pulses, or the scan clock.
module dsa_occ (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic capture_select,
  output logic root_clk
);

  // These flops run on the free-running clock and stay off the scan chains. They need no
  // reset, because scan_en high clears the count and functional mode ignores it.
  logic       scan_en_seen;
  logic       scan_clk_seen;
  logic       shift_clk;
  logic [3:0] count;        // quiet cycles, then the two pulse cycles
  logic       pulse;
  logic       func_enable;
  logic       shift_enable;
  logic       func_clk;

  // HAND-OVER DETECTION
  dsa_sync u_scan_en_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (scan_en),
    .q     (scan_en_seen)
  );

  dsa_sync u_scan_clk_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (shift_clk),
    .q     (scan_clk_seen)
  );

  always_ff @(posedge clk) begin
    if (scan_en_seen) begin
      count <= 4'd0;
    end else if (count < 4'd6 && scan_clk_seen) begin
      count <= 4'd0;
    end else if (count != 4'd8) begin
      count <= count + 4'd1;
    end
  end

  assign pulse = (count == 4'd6) | (count == 4'd7);

  // CLOCK GATES
  assign func_enable  = ~test_mode | (pulse & capture_select);
  assign shift_enable = test_mode & scan_en;

  dsa_clock_gate u_func_gate (
    .clk         (clk),
    .enable      (func_enable),
    .test_enable (1'b0),
    .gated_clk   (func_clk)
  );

  dsa_clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (shift_enable),
    .test_enable (1'b0),
    .gated_clk   (shift_clk)
  );

  assign root_clk = func_clk | shift_clk;

endmodule
