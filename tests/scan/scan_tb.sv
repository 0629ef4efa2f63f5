`timescale 1ns/1ps

module scan_tb;

  localparam int SCAN_CHAINS = `SCAN_CHAINS;
  `include "chains.svh"

  // CLOCKS
  // The shift clock is low for the first half of each 10 ns cycle. The
  // functional clocks keep running, as the clock controllers need them to
  // see scan_en.
  logic scan_clk = 1'b0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  always #2.5 ring_clk = ~ring_clk;
  always #10 tck = ~tck;

  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;
  logic                   scan_en = 1'b1;
  logic                   test_mode = 1'b1;

  // DEVICE
`ifdef SCAN_TOP
  bateleur_dsa dut (
`include "idle_data_ports.svh"
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .tck            (tck),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (),
    .trst_n         (1'b1),
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .capture_domain (2'd0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  // The slice is clocked by the shift clock directly, as the top's
  // controller gives it in shift mode.
  dsa_slice dut (
    .clk             (scan_clk),
    .rst_n           (1'b1),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .quad_valid      (1'b0),
    .quad_ready      (),
    .quad_data       ('0),
    .quad_desc       ('0),
    .req_valid       (),
    .req_ready       (1'b1),
    .req_data        (),
    .fill_valid      (1'b0),
    .fill_data       ('0),
    .fill_tag        ('0),
    .cfg_hash_en     (1'b0),
    .cfg_bank_window (2'd0),
    .flush_req       (1'b0),
    .flush_done      (),
    .clean           (),
    .stale_fill      (),
    .bist_run        (1'b0),
    .bist_done       (),
    .bist_fail       (),
    .bist_fail_addr  ()
  );
`endif

  // STREAM
  logic [SCAN_CHAINS-1:0] stream_in [SCAN_CYCLES];
  logic [SCAN_CHAINS-1:0] expected [SCAN_CYCLES];
  logic [SCAN_CHAINS-1:0] care [SCAN_CYCLES];

  int stream_errors [SCAN_CHAINS];
  int flop_errors [SCAN_CHAINS];
  int reported = 0;

  // FLOP STATES
  // A falling-edge flop ahead of a rising-edge one shares its position, and
  // shows its bit through one inversion less.
  wire [MAX_FLOPS-1:0] chain_state [SCAN_CHAINS];
  int                  flop_position [SCAN_CHAINS][MAX_FLOPS];
  logic                flop_flip [SCAN_CHAINS][MAX_FLOPS];

  `include "flops.svh"

  initial begin
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      for (int index = 0; index < MAX_FLOPS; index++) begin
        flop_position[chain][index] = index;
        flop_flip[chain][index]     = 1'b0;
      end
    end
    `include "positions.svh"
  end

  task automatic check_load(input int load);
    logic bit_expected;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      for (int index = 0; index < FLOP_COUNT[chain]; index++) begin
        bit_expected = 1'((flop_position[chain][index] >> load) & 1) ^ flop_flip[chain][index];
        if (chain_state[chain][index] !== bit_expected) begin
          flop_errors[chain]++;
          if (reported < 20) begin
            reported++;
            $display("SCAN ERROR chain %0d flop %0d (position %0d) holds %b after load %0d, expected %b",
                     chain, index, flop_position[chain][index], chain_state[chain][index], load, bit_expected);
          end
        end
      end
    end
  endtask

  initial begin
    int    failed;
    string folder;
    if (!$value$plusargs("scan_dir=%s", folder)) begin
      $display("SCAN FAIL: no +scan_dir given");
      $error("scan shift has no stream");
      $finish;
    end
    $readmemh({folder, "/scan_in.hex"}, stream_in);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/care.hex"}, care);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      stream_errors[chain] = 0;
      flop_errors[chain]   = 0;
    end

    // Let the clock controllers take scan_en before the first shift edge
    #200;
    @(negedge scan_clk);

    for (int cycle = 0; cycle < SCAN_CYCLES; cycle++) begin
      #1 scan_in = stream_in[cycle];
      #3;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (care[cycle][chain] && scan_out[chain] !== expected[cycle][chain]) begin
          stream_errors[chain]++;
          if (reported < 20) begin
            reported++;
            $display("SCAN ERROR chain %0d cycle %0d scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], expected[cycle][chain]);
          end
        end
      end
      @(negedge scan_clk);
      if ((cycle + 1) % LOAD_LENGTH == 0 && (cycle + 1) / LOAD_LENGTH <= LOADS)
        check_load((cycle + 1) / LOAD_LENGTH - 1);
    end

    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d: stream %s, flops %s", chain, CHAIN_LENGTH[chain],
               stream_errors[chain] == 0 ? "pass" : $sformatf("FAIL (%0d)", stream_errors[chain]),
               flop_errors[chain] == 0 ? "pass" : $sformatf("FAIL (%0d)", flop_errors[chain]));
      if (stream_errors[chain] != 0 || flop_errors[chain] != 0)
        failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles, %0d loads checked flop by flop",
               SCAN_CHAINS, SCAN_CYCLES, LOADS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, SCAN_CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

  // Shift clock
  initial begin
    #5;
    forever begin
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
  end

endmodule
