// Age order of a set of entries, one bit for each pair. Entries named in
// first or second become younger than every other entry; one named in first
// is older than one named in second in the same cycle. older[i][j] is set
// when entry i is older than entry j.
module age_order #(
  parameter int   ENTRIES     = 4,
  parameter logic RESET_VALUE = 1'b0   // every pair's bit after reset
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [ENTRIES-1:0]               first,
  input  logic [ENTRIES-1:0]               second,
  output logic [ENTRIES-1:0][ENTRIES-1:0]  older
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Position of the bit of entries i < j, which is set when i is the older
  function automatic int pair_index(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  logic [PAIRS-1:0] age;
  logic [ENTRIES-1:0] made;

  assign made = first | second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= {PAIRS{RESET_VALUE}};
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (made[i] && made[j]) begin
            age[pair_index(i, j)] <= first[i];
          end else if (made[j]) begin
            age[pair_index(i, j)] <= 1'b1;
          end else if (made[i]) begin
            age[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = age[pair_index(i, j)];
        end else if (i > j) begin
          older[i][j] = !age[pair_index(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

endmodule
