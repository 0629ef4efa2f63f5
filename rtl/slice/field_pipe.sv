// Carries a quad's plane bits and low coordinates from S0 to S3.
module field_pipe #(
  parameter int WIDTH = 9
) (
  input  logic             clk,
  input  logic             load_s1,
  input  logic             load_s2,
  input  logic             load_s3,
  input  logic [WIDTH-1:0] fields,
  output logic [WIDTH-1:0] fields_s3
);

  logic [WIDTH-1:0] s1_fields;
  logic [WIDTH-1:0] s2_fields;

  always_ff @(posedge clk) begin
    if (load_s1) begin
      s1_fields <= fields;
    end
  end

  always_ff @(posedge clk) begin
    if (load_s2) begin
      s2_fields <= s1_fields;
    end
  end

  always_ff @(posedge clk) begin
    if (load_s3) begin
      fields_s3 <= s2_fields;
    end
  end

endmodule
