module capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dsa_pkg::*;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic scan_clk = 1'b0;

  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  initial begin
    #3.1;
    forever #10 tck = ~tck;
  end

  // DEVICE
  logic                  scan_en = 1'b1;
  logic                  test_mode = 1'b1;
  logic [1:0]            capture_domain = 2'd0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  wire  [TOP_CHAINS-1:0] scan_out;
  wire  [PORTS-1:0]      quad_ready;
  wire  [CHANNELS-1:0]   fab_req_valid;
  wire  [CHANNELS*FAB_REQ_BITS-1:0] fab_req_data;
  wire                   ring_out_valid;
  wire  [RING_BITS-1:0]  ring_out_data;
  wire                   tdo;

  bateleur_dsa dut (
    .quad_valid     ('0),
    .quad_ready     (quad_ready),
    .quad_data      ('0),
    .fab_req_valid  (fab_req_valid),
    .fab_req_data   (fab_req_data),
    .fab_req_credit ('0),
    .fab_fill_valid ('0),
    .fab_fill_data  ('0),
    .fab_fill_tag   ('0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .trst_n         (1'b1),
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .capture_domain (capture_domain),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // MONITORED CLOCKS
  localparam int POINTS = 10;

  wire [POINTS-1:0] point_clock = {
    dut.tck_root,
    dut.ring_root_clk,
    dut.u_slice_7.clk,
    dut.u_slice_6.clk,
    dut.u_slice_5.clk,
    dut.u_slice_4.clk,
    dut.u_slice_3.clk,
    dut.u_slice_2.clk,
    dut.u_slice_1.clk,
    dut.u_slice_0.clk
  };

  function automatic int domain_of(input int point);
    return point < 8 ? 0 : point - 7;
  endfunction

  function automatic string name_of(input int point);
    return point < 8 ? $sformatf("u_slice_%0d.clk", point) : (point == 8 ? "ring root" : "TAP root");
  endfunction

  // Half periods in ps, rounded down: the narrowest pulse that is no glitch
  function automatic int half_period_ps(input int domain);
    case (domain)
      0:       return 471;
      1:       return 2500;
      default: return 10000;
    endcase
  endfunction

  // PULSE COUNTERS
  bit     counting = 1'b0;
  int     pulses [POINTS];
  int     narrow [POINTS];
  int     unknown [POINTS];
  realtime rise_time [POINTS];
  realtime fall_time [POINTS];

  for (genvar point = 0; point < POINTS; point++) begin : g_count
    always @(point_clock[point]) begin
      if (counting) begin
        if ($isunknown(point_clock[point])) begin
          unknown[point]++;
        end else if (point_clock[point]) begin
          pulses[point]++;
          if (pulses[point] > 1 && (($realtime - fall_time[point]) * 1000.0) < half_period_ps(domain_of(point)))
            narrow[point]++;
          rise_time[point] = $realtime;
        end else begin
          fall_time[point] = $realtime;
          if (pulses[point] > 0 && (($realtime - rise_time[point]) * 1000.0) < half_period_ps(domain_of(point)))
            narrow[point]++;
        end
      end
    end
  end

  task automatic clear_counts();
    for (int point = 0; point < POINTS; point++) begin
      pulses[point]  = 0;
      narrow[point]  = 0;
      unknown[point] = 0;
    end
  endtask

  // RESULT
  int    errors = 0;
  string plant;

  function automatic void fail(input string text);
    errors++;
    $display("CAPTURE ERROR: %s", text);
  endfunction

  // SHIFT, THEN CAPTURE
  // Each domain gets a short shift with the functional clocks running, then
  // scan_en falls while scan_clk is low and the window is counted. The window
  // is long enough for the TAP controller's six quiet cycles of tck.
  localparam int SHIFT_CYCLES = 8;
  localparam realtime WINDOW = 1200ns;

  task automatic shift_and_capture(input int domain);
    capture_domain = domain[1:0];
    scan_en        = 1'b1;
    #40;

    clear_counts();
    counting = 1'b1;
    repeat (SHIFT_CYCLES) begin
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    #2;
    counting = 1'b0;
    for (int point = 0; point < POINTS; point++) begin
      if (pulses[point] != SHIFT_CYCLES || unknown[point] != 0)
        fail($sformatf("shift for domain %0d: %s saw %0d pulses (%0d unknown), expected %0d",
                       domain, name_of(point), pulses[point], unknown[point], SHIFT_CYCLES));
    end

    clear_counts();
    counting = 1'b1;
    scan_en  = 1'b0;
    if (plant == "third_pulse" && domain == 0) begin
      #600;
      $display("CAPTURE planted fault: a third full-width pulse forced on the core root");
      force dut.core_clk = 1'b1;
      #0.472;
      force dut.core_clk = 1'b0;
      #0.5;
      release dut.core_clk;
      #(WINDOW - 601ns);
    end else if (plant == "narrow_pulse" && domain == 1) begin
      #600;
      $display("CAPTURE planted fault: a 100 ps pulse forced on the ring root");
      force dut.ring_root_clk = 1'b1;
      #0.1;
      force dut.ring_root_clk = 1'b0;
      #0.5;
      release dut.ring_root_clk;
      #(WINDOW - 600.6ns);
    end else begin
      #WINDOW;
    end
    counting = 1'b0;

    for (int point = 0; point < POINTS; point++) begin
      int expected;
      expected = domain_of(point) == domain ? 2 : 0;
      if (pulses[point] != expected || narrow[point] != 0 || unknown[point] != 0)
        fail($sformatf("capture domain %0d: %s saw %0d pulses, %0d narrow, %0d unknown, expected %0d",
                       domain, name_of(point), pulses[point], narrow[point], unknown[point], expected));
    end
    begin
      string counts;
      counts = "";
      for (int point = 0; point < POINTS; point++)
        counts = {counts, $sformatf(" %0d", pulses[point])};
      $display("CAPTURE domain %0d: pulses at slices 0 to 7, ring, TAP:%s", domain, counts);
    end
  endtask

  initial begin
    if (!$value$plusargs("plant=%s", plant))
      plant = "none";

    // The controllers' own flops have no reset; shift mode clears their count
    #200;
    for (int domain = 0; domain < 3; domain++)
      shift_and_capture(domain);

    if (errors == 0) begin
      $display("CAPTURE PASS");
    end else begin
      $display("CAPTURE FAIL (%0d errors)", errors);
      $error("capture check failed");
    end
    $finish;
  end

endmodule
