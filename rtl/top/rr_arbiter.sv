// Round-robin arbiter whose priority moves past each grant that is used.
module rr_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,   // the grant was used this cycle
  output logic [N-1:0] grant
);

  logic [N-1:0] priority_mask;   // requesters after the last grant
  logic [N-1:0] masked;
  logic [N-1:0] masked_first;
  logic [N-1:0] plain_first;
  logic [N-1:0] mask_next;

  assign masked       = request & priority_mask;
  assign masked_first = masked & (~masked + 1'b1);
  assign plain_first  = request & (~request + 1'b1);
  assign grant        = (|masked) ? masked_first : plain_first;

  // PRIORITY UPDATE
  always_comb begin
    mask_next = '0;
    for (int i = 1; i < N; i++) begin
      mask_next[i] = mask_next[i-1] | grant[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (advance && (|request)) begin
      priority_mask <= mask_next;
    end
  end

endmodule
