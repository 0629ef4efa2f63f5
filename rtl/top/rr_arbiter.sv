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
  logic [N-1:0] masked_below;
  logic [N-1:0] plain_below;
  logic [N-1:0] mask_next;

  // FIRST REQUESTER
  // The OR of the lower requests is built as a prefix tree rather than a carry chain.
  assign masked = request & priority_mask;

  always_comb begin
    masked_below = masked << 1;
    plain_below  = request << 1;
    for (int shift = 1; shift < N; shift = shift * 2) begin
      masked_below = masked_below | (masked_below << shift);
      plain_below  = plain_below | (plain_below << shift);
    end
  end

  assign grant = (|masked) ? (masked & ~masked_below) : (request & ~plain_below);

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
