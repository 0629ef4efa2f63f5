module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dsa_pkg::*;

  // CLOCKS AND RESETS
  logic clk;
  logic ring_clk;
  logic tck;
  logic scan_clk;
  logic rst_n;
  logic ring_rst_n;
  logic trst_n;
  logic clocks_on = 1'b0;

  // PORTS
  logic [PORTS-1:0]                  quad_valid;
  wire  [PORTS-1:0]                  quad_ready;
  logic [PORTS*QUAD_BITS-1:0]        quad_data;
  wire  [CHANNELS-1:0]               fab_req_valid;
  wire  [CHANNELS*FAB_REQ_BITS-1:0]  fab_req_data;
  logic [CHANNELS-1:0]               fab_req_credit;
  logic [CHANNELS-1:0]               fab_fill_valid;
  logic [CHANNELS*FILL_BITS-1:0]     fab_fill_data;
  logic [CHANNELS*FILL_TAG_BITS-1:0] fab_fill_tag;
  logic                              ring_in_valid;
  logic [RING_BITS-1:0]              ring_in_data;
  wire                               ring_out_valid;
  wire  [RING_BITS-1:0]              ring_out_data;
  logic                              tms;
  logic                              tdi;
  wire                               tdo;
  logic                              scan_en;
  logic                              test_mode;
  logic [1:0]                        capture_domain;
  logic [TOP_CHAINS-1:0]             scan_in;
  wire  [TOP_CHAINS-1:0]             scan_out;

  bateleur_dsa dut (
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_data      (quad_data),
    .fab_req_valid  (fab_req_valid),
    .fab_req_data   (fab_req_data),
    .fab_req_credit (fab_req_credit),
    .fab_fill_valid (fab_fill_valid),
    .fab_fill_data  (fab_fill_data),
    .fab_fill_tag   (fab_fill_tag),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .capture_domain (capture_domain),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCK GENERATORS
  // Every clock and input is left unknown until clocks_on rises.
  initial begin
    clk = 1'bx;
    wait (clocks_on);
    clk = 1'b0;
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'bx;
    wait (clocks_on);
    ring_clk = 1'b0;
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  initial begin
    tck = 1'bx;
    wait (clocks_on);
    tck = 1'b0;
    #3.1;
    forever #10 tck = ~tck;
  end

  // FAULTS AND RESULT
  int  errors = 0;
  int  checked = 0;
  string plant;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("XCHECK ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // CONTROL OUTPUT CHECKS
  // A domain is armed from the third edge of its clock after its reset is
  // asserted, by which time the reset synchronizer and the registered
  // outputs have taken the reset.
  int core_edges_in_reset = 0;
  int ring_edges_in_reset = 0;
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  bit tap_shifting = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && !core_armed) begin
      core_edges_in_reset++;
      core_armed = core_edges_in_reset >= 3;
    end
    if (core_armed) begin
      checked++;
      if ($isunknown(quad_ready))
        fail($sformatf("quad_ready is %b", quad_ready));
      if ($isunknown(fab_req_valid))
        fail($sformatf("fab_req_valid is %b", fab_req_valid));
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0 && !ring_armed) begin
      ring_edges_in_reset++;
      ring_armed = ring_edges_in_reset >= 3;
    end
    if (ring_armed) begin
      checked++;
      if ($isunknown(ring_out_valid))
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
    end
  end

  always @(posedge tck) begin
    if (tap_shifting) begin
      checked++;
      if ($isunknown(tdo))
        fail($sformatf("tdo is %b while shifting", tdo));
    end
  end

  // FABRIC
  // Each request returns its credit in the next cycle, and each metadata
  // read gets an all-clear fill 40 cycles later on its own channel.
  typedef struct {
    longint cycle;
    int     channel;
    logic [7:0] tag;
  } fill_t;

  fill_t  fills [$];
  longint core_cycle = 0;
  int     requests_seen = 0;
  int     fills_sent = 0;

  always @(posedge clk) begin
    core_cycle++;
    if (rst_n === 1'b1 && fab_fill_valid !== 'x) begin
      fab_req_credit <= '0;
      fab_fill_valid <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (fab_req_valid[c] === 1'b1) begin
          requests_seen++;
          fab_req_credit[c] <= 1'b1;
          if (fab_req_data[FAB_REQ_BITS*c+69 +: 3] == KIND_META_READ)
            fills.push_back('{cycle: core_cycle + 40, channel: c, tag: fab_req_data[FAB_REQ_BITS*c +: 8]});
        end
      end
      foreach (fills[index]) begin
        if (fills[index].cycle == core_cycle) begin
          fab_fill_valid[fills[index].channel]                            <= 1'b1;
          fab_fill_tag[FILL_TAG_BITS*fills[index].channel +: FILL_TAG_BITS] <= fills[index].tag;
          fab_fill_data[FILL_BITS*fills[index].channel +: FILL_BITS]        <= '0;
          fills_sent++;
        end
      end
      while (fills.size() > 0 && fills[0].cycle <= core_cycle)
        void'(fills.pop_front());
    end
  end

  // RING ACCESS
  task automatic ring_packet(input logic [47:0] word, output logic [47:0] answer);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = word;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    answer        = ring_out_data;
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] value);
    logic [47:0] answer;
    ring_packet({2'd1, 2'd0, address, value}, answer);
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [31:0] value);
    logic [47:0] answer;
    ring_packet({2'd2, 2'd0, address, 32'd0}, answer);
    value = answer[31:0];
  endtask

  // TAP ACCESS
  // The shift flag changes on the falling edge, away from the edge that samples tdo
  task automatic tap_step(input logic mode, input logic data, input bit shifting, output logic out);
    @(negedge tck);
    tap_shifting = shifting;
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_idcode(output logic [31:0] value);
    logic out;
    tap_step(1'b0, 1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, 1'b0, out);
    for (int index = 0; index < 32; index++) begin
      tap_step(index == 31, 1'b0, 1'b1, out);
      value[index] = out;
    end
    tap_step(1'b1, 1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, 1'b0, out);
  endtask

  // QUADS
  function automatic logic [QUAD_BITS-1:0] quad_word(input int qx, input int qy, input bit write);
    logic [QUAD_BITS-1:0] word;
    word                      = '0;
    word[QX_LSB +: 14]        = qx;
    word[QY_LSB +: 14]        = qy;
    word[PLANES_LSB +: 2]     = 2'b11;
    word[WRITE_BIT]           = write;
    return word;
  endfunction

  task automatic send_quad(input int port, input logic [QUAD_BITS-1:0] word);
    @(negedge clk);
    quad_valid[port]                        = 1'b1;
    quad_data[QUAD_BITS*port +: QUAD_BITS]  = word;
    do @(posedge clk); while (quad_ready[port] !== 1'b1);
    @(negedge clk);
    quad_valid[port] = 1'b0;
  endtask

  // SEQUENCE
  int          quads_sent = 0;
  logic [31:0] status;
  logic [31:0] idcode;

  initial begin
    if (!$value$plusargs("plant=%s", plant))
      plant = "none";

    // Unknown power-up
    {rst_n, ring_rst_n, trst_n, scan_clk, scan_en, test_mode, capture_domain} = 'x;
    {quad_valid, quad_data, fab_req_credit, fab_fill_valid, fab_fill_data, fab_fill_tag} = 'x;
    {ring_in_valid, ring_in_data, tms, tdi, scan_in} = 'x;

    // The generation flop of each slice has no reset and an arbitrary
    // power-up value. It is deposited as 0 here, before the first clock, so
    // that a fill is not judged against an unknown generation.
    force dut.u_slice_0.generation = 1'b0;
    force dut.u_slice_1.generation = 1'b0;
    force dut.u_slice_2.generation = 1'b0;
    force dut.u_slice_3.generation = 1'b0;
    force dut.u_slice_4.generation = 1'b0;
    force dut.u_slice_5.generation = 1'b0;
    force dut.u_slice_6.generation = 1'b0;
    force dut.u_slice_7.generation = 1'b0;
    #1;
    release dut.u_slice_0.generation;
    release dut.u_slice_1.generation;
    release dut.u_slice_2.generation;
    release dut.u_slice_3.generation;
    release dut.u_slice_4.generation;
    release dut.u_slice_5.generation;
    release dut.u_slice_6.generation;
    release dut.u_slice_7.generation;
    #4;

    // Resets asserted with clocks running
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_clk       = 1'b0;
    capture_domain = 2'd0;
    scan_in        = '0;
    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    trst_n         = 1'b0;
    clocks_on      = 1'b1;

    // The data inputs stay unknown for the first half of the reset
    repeat (30) @(posedge clk);
    #0.1;
    {quad_valid, quad_data, fab_req_credit, fab_fill_valid, fab_fill_data, fab_fill_tag} = '0;
    {ring_in_valid, ring_in_data, tdi} = '0;
    tms = 1'b1;
    repeat (30) @(posedge clk);

    #0.1;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    trst_n     = 1'b1;

    // Clear pass, then descriptor 0 and CONTROL, then COMMIT
    repeat (200) @(posedge clk);
    ring_write(12'h000, 32'h0000_1000);
    ring_write(12'h001, 32'h0000_2000);
    ring_write(12'h002, 32'h0000_3000);
    ring_write(12'h003, 32'h0000_3800);
    ring_write(12'h004, {6'd0, 10'd16, 6'd0, 10'd32});
    ring_write(12'h005, 32'd512);
    ring_write(12'h040, 32'h0000_0005);
    ring_write(12'h041, 32'h0000_0001);
    for (int wait_count = 0; wait_count < 200; wait_count++) begin
      ring_read(12'h042, status);
      if (status[0] === 1'b1)
        break;
    end
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS reads %h, the commit did not complete", status));

    if (plant == "quad_ready") begin
      $display("XCHECK planted fault: quad_ready[3] forced unknown for 4 cycles");
      force quad_ready[3] = 1'bx;
      repeat (4) @(posedge clk);
      #0.1;
      release quad_ready[3];
    end

    // A few quads on every port: writes, then reads of the same quads
    fork
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        fork
          for (int index = 0; index < 6; index++) begin
            send_quad(port, quad_word(8 * port + index, 4 * port + index / 2, index < 3));
            quads_sent++;
          end
        join_none
      end
    join
    wait fork;
    repeat (400) @(posedge clk);

    // IDCODE while the core is idle
    tap_idcode(idcode);
    if (idcode !== 32'h0DA5_A001)
      fail($sformatf("IDCODE reads %h", idcode));
    repeat (20) @(posedge clk);

    $display("XCHECK %0d quads taken, %0d fabric requests, %0d fills, %0d output samples checked",
             quads_sent, requests_seen, fills_sent, checked);
    if (errors == 0 && requests_seen > 0) begin
      $display("XCHECK PASS");
    end else begin
      if (requests_seen == 0)
        fail("no fabric request was seen");
      $display("XCHECK FAIL (%0d errors)", errors);
      $error("four-state check failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $display("XCHECK FAIL: timed out");
    $error("four-state check timed out");
    $finish;
  end

endmodule
