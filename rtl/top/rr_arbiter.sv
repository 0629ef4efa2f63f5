// Round-robin arbiter that moves its priority past each grant.
module rr_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         enable,
  output logic [N-1:0] grant
);

  logic [N-1:0] priority_mask;   // requesters after the last grant
  logic [N-1:0] masked;
  logic [N-1:0] masked_first;
  logic [N-1:0] plain_first;
  logic [N-1:0] winner;
  logic [N-1:0] mask_next;

  assign masked       = request & priority_mask;
  assign masked_first = masked & (~masked + 1'b1);
  assign plain_first  = request & (~request + 1'b1);
  assign winner       = (|masked) ? masked_first : plain_first;
  assign grant        = enable ? winner : '0;

  // PRIORITY UPDATE
  always_comb begin
    mask_next = '0;
    for (int i = 1; i < N; i++) begin
      mask_next[i] = mask_next[i-1] | winner[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (|grant) begin
      priority_mask <= mask_next;
    end
  end

endmodule
