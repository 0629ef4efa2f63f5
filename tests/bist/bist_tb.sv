module bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dsa_tb_pkg::*;

  localparam int SRAMS      = 16;
  localparam int POLLS      = 20;
  localparam int ADDRESS_AT = 20;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // The core period of 943 ps is split in whole picoseconds
  initial begin
    #0.001;
    forever begin
      #0.472 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // DEVICE
  // Quad, fabric, ring and scan inputs are held quiet, so the block is idle
  // from reset on and a start is accepted.
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;

  bateleur_dsa dut (
`include "idle_data_ports.svh"
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .capture_domain (2'd0),
    .scan_in        ('0),
    .scan_out       ()
  );

  dsa_tap_driver u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // REPORT
  function automatic string plane_name(int plane);
    return plane == 0 ? "depth" : "stencil";
  endfunction

  function automatic string sram_result(logic [131:0] status, int sram);
    if (status[4 + sram] === 1'b0)
      return "pass";
    if (status[4 + sram] === 1'b1)
      return $sformatf("FAIL at %0d", status[ADDRESS_AT + 7 * sram +: 7]);
    return "unknown";
  endfunction

  task automatic report(logic [131:0] status);
    string failures;
    int    failed;
    $display("MBIST_STATUS %033h: done %b, running %b, refused %b, any fail %b",
             status, status[0], status[1], status[2], status[3]);
    $display("slice  depth SRAM      stencil SRAM");
    for (int slice = 0; slice < SRAMS / 2; slice++) begin
      string depth;
      depth = sram_result(status, 2 * slice);
      while (depth.len() < 16)
        depth = {depth, " "};
      $display("%0d      %s%s", slice, depth, sram_result(status, 2 * slice + 1));
    end

    if ($isunknown(status)) begin
      $display("BIST FAIL: MBIST_STATUS has unknown bits");
      $error("MBIST_STATUS unknown");
      return;
    end
    if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[2] !== 1'b0) begin
      $display("BIST FAIL: the BIST did not run to its end (done %b, running %b, refused %b)",
               status[0], status[1], status[2]);
      $error("BIST not done");
      return;
    end
    if (status[3] !== (|status[19:4])) begin
      $display("BIST FAIL: any fail %b disagrees with the SRAM fails %h", status[3], status[19:4]);
      $error("any fail inconsistent");
      return;
    end

    // Failing SRAMs in one line, lowest first
    failures = "";
    failed   = 0;
    for (int sram = 0; sram < SRAMS; sram++) begin
      if (status[4 + sram]) begin
        failures = {failures, failed == 0 ? "" : ", ",
                    $sformatf("SRAM %0d (slice %0d, %s) at address %0d", sram, sram / 2,
                              plane_name(sram % 2), status[ADDRESS_AT + 7 * sram +: 7])};
        failed++;
      end else if (status[ADDRESS_AT + 7 * sram +: 7] !== 7'd0) begin
        bench_error($sformatf("SRAM %0d passes but shows address %0d", sram, status[ADDRESS_AT + 7 * sram +: 7]));
      end
    end
    if (error_count != 0) begin
      $display("BIST FAIL: %0d bench errors", error_count);
      $error("bench errors");
    end else if (failed == 0) begin
      $display("BIST PASS: all %0d SRAMs pass March C-", SRAMS);
    end else begin
      $display("BIST FAIL: %s", failures);
    end
  endtask

  // SEQUENCE
  initial begin
    logic [131:0] status;
    string        fault_name;
    int           fault_address;
    int           poll;
    int           running;
    realtime      started;
    string        netlist;

    if ($value$plusargs("top_netlist=%s", netlist))
      $display("top netlist: %s", netlist);
    if ($value$plusargs("slice_netlist=%s", netlist))
      $display("slice netlist: %s", netlist);
    if ($value$plusargs("sram_fault=%s", fault_name) && $value$plusargs("sram_fault_address=%d", fault_address))
      $display("planted fault: SRAM path holding %s, word %0d", fault_name, fault_address);
    else
      $display("planted fault: none");

    // The TAP resets its start request only while TCK runs in Test-Logic-Reset,
    // so the core reset is held until then. Released earlier, the core would
    // take an unknown request into the BIST controller.
    u_tap.run(u_tap.OP_RELEASE);
    @(posedge clk);
    #0.4;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    u_tap.run(u_tap.OP_IDCODE);
    if (error_count == 0)
      $display("TAP IDCODE %h", IDCODE_VALUE);

    // Start and poll until done
    u_tap.run(u_tap.OP_MBIST_START);
    started = $realtime;
    status  = '0;
    running = 0;
    for (poll = 1; poll <= POLLS; poll++) begin
      u_tap.mbist_status(status);
      if (status[1] === 1'b1)
        running++;
      if (status[0] === 1'b1 || status[2] === 1'b1)
        break;
    end
    $display("MBIST_START at %0.1f ns, running in %0d of %0d status reads, last read ended at %0.1f ns",
             started, running, poll > POLLS ? POLLS : poll, $realtime);
    report(status);
    $finish;
  end

  // WATCHDOG
  initial begin
    #500000;
    $display("BIST FAIL: no result after 500 us of simulated time");
    $error("watchdog");
    $finish;
  end

endmodule
