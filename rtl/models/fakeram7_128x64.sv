// Behavioural model of the 128x64 single-port metadata SRAM macro.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  // PLANTED FAULT
  // With +sram_fault=NAME and +sram_fault_address=N, bit 0 of word N is stuck at 0 in
  // every instance whose path holds the dot-separated parts of NAME in order. A BIST
  // run uses it to see a failing SRAM. The parts are matched one by one because a
  // flattened netlist renames the levels between them (u_g_plane[1].u_sram.u_ram).
  string fault_name;
  int    fault_address;
  bit    fault_on;

  function automatic bit path_holds(string path, string name);
    string part;
    int    from;
    int    part_start;
    int    found;
    if (name.len() == 0)
      return 1'b0;
    from = 0;
    part_start = 0;
    for (int i = 0; i <= name.len(); i++) begin
      if (i == name.len() || name[i] == ".") begin
        part = name.substr(part_start, i - 1);
        found = -1;
        for (int start = from; start + part.len() <= path.len(); start++) begin
          if (path.substr(start, start + part.len() - 1) == part) begin
            found = start;
            break;
          end
        end
        if (found < 0)
          return 1'b0;
        from = found + part.len();
        part_start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    fault_name    = "";
    fault_address = 0;
    fault_on      = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_name) && $value$plusargs("sram_fault_address=%d", fault_address))
      fault_on = path_holds($sformatf("%m"), fault_name);
    if (fault_on)
      $display("fakeram7_128x64 %m: bit 0 of word %0d stuck at 0", fault_address);
  end

  // Read data is registered and holds until the next read
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in] & ~{63'd0, fault_on && (int'(addr_in) == fault_address)};
    end
  end

endmodule
