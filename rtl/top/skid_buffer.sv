// Two-entry input buffer whose ready output comes straight from a flop.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             main_free;
  logic             main_valid_next;
  logic             spare_valid_next;

  assign accept    = in_valid & in_ready;
  assign main_free = ~out_valid | out_ready;
  assign empty     = ~out_valid & ~spare_valid;

  // NEXT STATE
  always_comb begin
    main_valid_next  = out_valid;
    spare_valid_next = spare_valid;
    if (main_free) begin
      main_valid_next  = spare_valid | accept;
      spare_valid_next = 1'b0;
    end else if (accept) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      out_valid   <= main_valid_next;
      spare_valid <= spare_valid_next;
      in_ready    <= open & ~spare_valid_next;
    end
  end

  // DATA
  logic main_clk;
  logic spare_clk;

  dsa_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_free),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  // The spare register follows the input while it is free, so it needs no accept term
  dsa_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (~spare_valid),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
