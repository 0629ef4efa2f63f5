module bateleur_dsa_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dsa_tb_pkg::*;

  localparam int CHAINS = dsa_pkg::TOP_CHAINS;

  // SWEEPS
  localparam int RELOAD_FIRST  = 24;   // ring cycles from the end of a core reset to a ring write
  localparam int RELOAD_LAST   = 29;
  localparam int WITHDRAW_LAST = 30;   // ring cycles from COMMIT to a ring reset
  localparam int WITHDRAW_STEP = 5;

  // CLOCKS AND RESETS
  real  period_ns = 0.943;
  logic clk;
  logic ring_clk;
  logic scan_clk;
  logic rst_n;

  // TEST PORTS
  logic              test_mode;
  logic              scan_en;
  logic [1:0]        capture_domain;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // QUAD PORTS
  logic [7:0]   quad_valid;
  logic [7:0]   quad_ready;
  logic [639:0] quad_data;

  // FABRIC
  logic [3:0]   fab_req_valid;
  logic [287:0] fab_req_data;
  logic [3:0]   fab_req_credit;
  logic [3:0]   fab_fill_valid;
  logic [255:0] fab_fill_data;
  logic [31:0]  fab_fill_tag;
  logic [3:0]   fill_real;

  // RING AND TAP
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [47:0] ring_in_data;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        trst_n;

  bateleur_dsa dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .capture_domain (capture_domain),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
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
    .trst_n         (trst_n)
  );

  dsa_ring_driver u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  dsa_tap_driver u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // BENCH STATE
  bench_random random;
  scoreboard   board;
  fabric_model fabric;
  stimulus     source;
  string       test_name;
  int          seed;
  int          port_flags [8];
  logic [7:0]  taken;
  int          idle_percent;
  longint      cycle;
  longint      accepted_total;
  longint      port_accepted [8];
  longint      last_progress;
  int          reset_edges;
  longint      release_cycle;
  bit          commit_written;
  bit          powered;
  bit          ring_clock_on;       // ring_clk stops while low when cleared
  bit          keep_busy;
  bit          expect_closed;
  int          stale_expected;
  bit          overflow_expected;
  config_t     ring_set;
  bit          ring_known;
  int          watch_slice;
  longint      issue_cycle [$];     // bursts of watch_slice at the pins
  logic [33:0] issue_address [$];

  // Every variable is set here because gate-level runs start them at random.
  initial begin
    clk               = 1'b0;
    ring_clk          = 1'b0;
    scan_clk          = 1'b0;
    rst_n             = 1'b0;
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    capture_domain    = 2'd0;
    scan_in           = '0;
    quad_valid        = '0;
    quad_data         = '0;
    fab_req_credit    = '0;
    fab_fill_valid    = '0;
    fab_fill_data     = '0;
    fab_fill_tag      = '0;
    fill_real         = '0;
    taken             = '0;
    idle_percent      = 0;
    cycle             = 0;
    accepted_total    = 0;
    last_progress     = 0;
    reset_edges       = 0;
    release_cycle     = -1000;
    commit_written    = 0;
    powered           = 0;
    ring_clock_on     = 1;
    keep_busy         = 0;
    expect_closed     = 0;
    stale_expected    = 0;
    overflow_expected = 0;
    ring_set          = '0;
    ring_known        = 0;
    watch_slice       = -1;
    test_name         = "workload";
    seed              = 1;
    foreach (port_flags[port]) begin
      port_flags[port]    = 0;
      port_accepted[port] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test_name == "bist")
      ring_clock_on = 0;
    random = new(longint'(seed));
    board  = new();
    if ($value$plusargs("trace=%h", board.trace_address))
      board.trace_on = 1;
    fabric = new(board, random);
    source = new(random);
  end

  // CORE CLOCK
  // The period is split in whole picoseconds so that it stays exact.
  initial begin
    int  total_ps;
    real high_ns;
    real low_ns;
    #0.001;
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns  = real'(total_ps / 2) / 1000.0;
    low_ns   = real'(total_ps - total_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // RING CLOCK
  initial begin
    #1.7;
    forever begin
      #2.5;
      if (ring_clock_on || ring_clk)
        ring_clk = ~ring_clk;
    end
  end

  // CORE MONITOR
  always @(posedge clk) begin
    cycle++;
    board.now = cycle;
    if (!rst_n) begin
      reset_edges++;
      if ((reset_edges > 1 || powered) && quad_ready !== 8'h00)
        bench_error($sformatf("quad_ready %b while rst_n is asserted", quad_ready));
      board.core_reset();
      fabric.reset(cycle);
      taken         = '0;
      release_cycle = cycle;
    end else begin
      if (cycle - release_cycle <= 128 && quad_ready !== 8'h00)
        bench_error($sformatf("quad_ready %b %0d cycles after reset, before a clear pass of 128 words could end",
                              quad_ready, cycle - release_cycle));
      if ($isunknown(quad_ready) || $isunknown(fab_req_valid))
        bench_error($sformatf("unknown quad_ready %b or fab_req_valid %b", quad_ready, fab_req_valid));
      if (!commit_written && quad_ready !== 8'h00)
        bench_error("quad_ready rose before any descriptor set was committed");
      if (expect_closed && quad_ready !== 8'h00)
        bench_error($sformatf("quad_ready %b while the ports must stay closed", quad_ready));

      // Accepted quads
      taken = quad_valid & quad_ready;
      for (int port = 0; port < 8; port++)
        if (taken[port]) begin
          board.quad_accepted(port, quad_data[80 * port +: 80], cycle, port_flags[port]);
          accepted_total++;
          port_accepted[port]++;
          last_progress = cycle;
        end

      for (int channel = 0; channel < 4; channel++)
        if (fab_req_valid[channel] === 1'b1) begin
          // The generation bit of a metadata read's tag has no reset value
          if ($isunknown(fab_req_data[72 * channel +: 72] & ~(fab_req_data[72 * channel + 69 +: 3] == 3'd4 ? 72'h2 : 72'h0)))
            bench_error($sformatf("unknown request data %h on channel %0d", fab_req_data[72 * channel +: 72], channel));
          fabric.request(channel, fab_req_data[72 * channel +: 72], cycle);
          last_progress = cycle;
          if (fab_req_data[72 * channel + 71] == 1'b0 && int'(fab_req_data[72 * channel + 66 +: 3]) == watch_slice) begin
            issue_cycle.push_back(cycle);
            issue_address.push_back(fab_req_data[72 * channel + 32 +: 34]);
          end
        end

      fabric.edge_credits(fab_req_credit, fab_req_valid);
      for (int channel = 0; channel < 4; channel++)
        if (fab_fill_valid[channel] && fill_real[channel])
          board.fill_delivered(fab_fill_tag[8 * channel +: 8]);

      if (board.outstanding > 0 && cycle - last_progress > 20000) begin
        bench_error($sformatf("no request for 20000 cycles with %0d quad parts waiting", board.outstanding));
        board.report_waiting(8);
        finish_run();
      end
    end
    if (error_count > 20)
      finish_run();
  end

  // CORE DRIVERS
  always @(negedge clk) begin
    logic [3:0]   credit;
    logic [3:0]   fill_valid;
    logic [255:0] fill_data;
    logic [31:0]  fill_tag;
    logic [3:0]   real_fill;
    credit     = '0;
    fill_valid = '0;
    fill_data  = '0;
    fill_tag   = '0;
    real_fill  = '0;
    if (rst_n)
      fabric.drive(cycle, fab_req_valid, credit, fill_valid, fill_data, fill_tag, real_fill);
    fab_req_credit = credit;
    fab_fill_valid = fill_valid;
    fab_fill_data  = fill_data;
    fab_fill_tag   = fill_tag;
    fill_real      = real_fill;

    // Quad ports
    for (int port = 0; port < 8; port++) begin
      if (taken[port])
        quad_valid[port] = 1'b0;
      if (!quad_valid[port] && source.queue[port].size() > 0
          && (idle_percent == 0 || random.below(100) >= idle_percent)) begin
        port_item_t item;
        item = source.queue[port].pop_front();
        quad_data[80 * port +: 80] = item.word;
        port_flags[port]           = item.flags;
        quad_valid[port]           = 1'b1;
      end
    end
    taken = '0;
    if (keep_busy && rst_n)
      source.raster_top_up(16);
  end

  // RING ACCESSES
  task automatic read_status(output logic [31:0] status);
    u_ring.read(REG_STATUS, status);
  endtask

  task automatic write_set(config_t cfg);
    logic [79:0] writes [$];
    source.ring_writes(cfg, ring_set, ring_known, writes);
    foreach (writes[index])
      u_ring.write_checked(writes[index][79:68], writes[index][67:36], writes[index][31:0]);
    ring_set   = cfg;
    ring_known = 1;
  endtask

  task automatic check_set(config_t cfg);
    logic [79:0] writes [$];
    logic [31:0] value;
    source.ring_writes(cfg, cfg, 0, writes);
    foreach (writes[index]) begin
      u_ring.read(writes[index][79:68], value);
      if ((value & writes[index][31:0]) !== (writes[index][67:36] & writes[index][31:0]))
        bench_error($sformatf("ring register %h reads %h, not %h", writes[index][79:68], value, writes[index][67:36]));
    end
  endtask

  task automatic commit(config_t cfg, bit try_refused_write);
    board.commit_begin(cfg);
    commit_written = 1;
    u_ring.commit(try_refused_write, 32'(cfg.surface[0].array_pitch));
    board.commit_end(1);
  endtask

  // WAITS
  task automatic wait_ready(int limit);
    for (int count = 0; count < limit; count++) begin
      @(posedge clk);
      if (rst_n && quad_ready === 8'hff)
        return;
    end
    bench_error($sformatf("quad ports still closed after %0d cycles: quad_ready %b", limit, quad_ready));
  endtask

  function automatic bit busy();
    return source.queued() > 0 || quad_valid != 0 || board.outstanding > 0 || board.reads.size() > 0
           || !fabric.idle();
  endfunction

  task automatic wait_idle(int limit);
    int count;
    count = 0;
    while (busy()) begin
      @(posedge clk);
      count++;
      if (count == limit) begin
        bench_error($sformatf("block not idle after %0d cycles: %0d queued, %0d parts and %0d metadata reads outstanding",
                              limit, source.queued(), board.outstanding, board.reads.size()));
        board.report_waiting(8);
        return;
      end
    end
    repeat (64) @(posedge clk);
  endtask

  task automatic wait_accepted(longint count);
    while (accepted_total < count)
      @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Asynchronous pin, so both edges fall between clock edges
  task automatic assert_core_reset();
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n       = 1'b0;
    reset_edges = 0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(int cycles);
    assert_core_reset();
    repeat (cycles - 1) @(posedge clk);
    release_core_reset();
  endtask

  // POWER-UP
  task automatic power_up(config_t cfg);
    logic [31:0] status;
    repeat (8) @(posedge clk);
    #(period_ns * 0.4);
    rst_n   = 1'b1;
    powered = 1;
    fork
      u_ring.release_power_up();
      u_tap.run(u_tap.OP_RELEASE);
    join
    wait_cycles(300);
    write_set(cfg);
    read_status(status);
    if (status[0] !== 1'b0)
      bench_error($sformatf("STATUS %h shows a committed set before any commit", status));
    commit(cfg, 0);
    wait_ready(4000);
  endtask

  // Memory BIST needs only clk and tck. The ring clock first stays stopped from power-up with
  // ring_rst_n asserted. It then runs long enough to leave a COMMIT pending while the core is in
  // reset, and stops again before ring_rst_n is asserted, so that the ring's commit request is
  // set as it may be at power-up. Each time the tester's sequence must find the BIST done and passed.
  task automatic tester_bist(string when);
    logic [131:0] status;
    u_tap.run(u_tap.OP_MBIST_START);
    u_tap.run(u_tap.OP_IDLE);
    u_tap.mbist_status(status);
    if (status[3:0] !== 4'b0001 || status[19:4] !== 16'd0)
      bench_error($sformatf("MBIST_STATUS %h with ring_clk stopped and ring_rst_n asserted %s: expected done, not running, not refused, no fail",
                            status, when));
  endtask

  task automatic bist_power_up(config_t cfg);
    repeat (8) @(posedge clk);
    #(period_ns * 0.4);
    rst_n   = 1'b1;
    powered = 1;
    u_tap.run(u_tap.OP_RELEASE);
    wait_cycles(300);
    tester_bist("from power-up");

    // Commit request left set
    assert_core_reset();
    ring_clock_on = 1;
    u_ring.release_power_up();
    repeat (4) @(posedge ring_clk);
    write_set(cfg);
    u_ring.write(REG_COMMIT, 32'd1);
    @(negedge ring_clk);
    ring_clock_on = 0;
    #3;
    u_ring.hold_reset();
    u_tap.run(u_tap.OP_RESET_STOPPED);
    release_core_reset();
    wait_cycles(300);
    tester_bist("after a COMMIT left pending");

    ring_clock_on = 1;
    u_ring.release_power_up();
    repeat (4) @(posedge ring_clk);
    commit(cfg, 0);
    wait_ready(4000);
  endtask

  // ENDING
  task automatic final_flush();
    wait_idle(60000);
    commit(board.current, 0);
    wait_ready(4000);
  endtask

  task automatic final_status();
    logic [31:0] status;
    read_status(status);
    if (status[15:8] !== 8'(stale_expected))
      bench_error($sformatf("STATUS counts %0d stale fills, expected %0d", status[15:8], stale_expected));
    if (status[3] !== overflow_expected)
      bench_error($sformatf("STATUS credit overflow is %b, expected %b", status[3], overflow_expected));
  endtask

  task automatic finish_run();
    $display("accepted %0d quads, %0d parts matched, %0d metadata reads, %0d metadata writes", accepted_total,
             board.matched, board.meta_reads, board.meta_writes);
    $display("races between ports: %0d clear bits and %0d orders either way", board.clear_ambiguous,
             board.order_ambiguous);
    $display("ran %0d core cycles", cycle);
    if (board.outstanding != 0)
      bench_error($sformatf("%0d quad parts never appeared in a request", board.outstanding));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // TESTS
  // Throughput window
  task automatic measure(bit raster, int warm, int window, output real rate);
    longint start_cycle;
    longint start_count;
    longint passed;
    start_count = accepted_total;
    start_cycle = cycle;
    passed      = 0;
    while (passed < warm + window) begin
      if (raster)
        source.raster_top_up(64);
      else
        source.random_top_up(64);
      if (passed == warm)
        start_count = accepted_total;
      @(posedge clk);
      passed++;
    end
    rate = real'(accepted_total - start_count) / (8.0 * real'(window));
    $display("%0d quads in a window of %0d cycles after %0d of warm-up", accepted_total - start_count, window, warm);
    for (int port = 0; port < 8; port++)
      source.queue[port].delete();
  endtask

  task automatic test_workload();
    real rate;

    // Region's metadata first
    source.raster_warm_up();
    wait_idle(60000);
    measure(1, 1000, 5000, rate);
    $display("FIGURE quads_per_slice_cycle %0.4f", rate);
    final_flush();
  endtask

  // Eight depth reads of a cold pair, one in each burst, wait on one miss entry and become
  // issuable in one cycle. With one slice busy and credits in hand, each burst reaches the pins
  // a fixed number of cycles after it issues, so the issue rule can be replayed from the pins.
  task automatic bank_order(int slice, int port);
    quad_t       tiles [$];
    quad_t       quads [8];
    int          bank [8];
    bit          issued [8];
    int          window;
    string       order;
    source.same_word_tiles(board.current, 5, slice, 1, tiles);
    for (int index = 0; index < 8; index++) begin
      quad_t tile;
      tile          = index < 4 ? tiles[0] : partner(tiles[0]);
      quads[index]  = placed(tile, 8 * (index % 4 / 2) + 2 * (index % 2), 1, 0);
      bank[index]   = int'(burst_address(board.current, quads[index], 0) >> 2) % 8;
      issued[index] = 0;
    end
    if (bank[0] == bank[4])
      bench_error($sformatf("bench: both tiles of the pair of slice %0d are in bank %0d", slice, bank[0]));

    issue_cycle.delete();
    issue_address.delete();
    watch_slice = slice;
    foreach (quads[index])
      source.push(port, quads[index]);
    wait_idle(4000);
    watch_slice = -1;
    if (issue_cycle.size() != 8) begin
      bench_error($sformatf("slice %0d sent %0d bursts for eight reads of one pair", slice, issue_cycle.size()));
      return;
    end

    // Oldest issuable entry whose bank was not issued in the last bank_window cycles, else the oldest
    window = int'(board.current.bank_window);
    order  = "";
    for (int step = 0; step < 8; step++) begin
      bit [7:0] blocked;
      int       expected;
      int       actual;
      blocked = '0;
      for (int earlier = 0; earlier < step; earlier++)
        if (issue_cycle[earlier] >= issue_cycle[step] - window)
          blocked[int'(issue_address[earlier] >> 2) % 8] = 1'b1;
      expected = -1;
      actual   = -1;
      for (int index = 0; index < 8; index++) begin
        if (!issued[index] && expected < 0 && !blocked[bank[index]])
          expected = index;
        if (!issued[index] && actual < 0 && burst_address(board.current, quads[index], 0) == issue_address[step])
          actual = index;
      end
      if (expected < 0)
        for (int index = 7; index >= 0; index--)
          if (!issued[index])
            expected = index;
      if (actual < 0) begin
        bench_error($sformatf("slice %0d burst %h is none of the eight reads", slice, issue_address[step]));
        return;
      end
      issued[actual] = 1;
      order = {order, $sformatf(" %0d", bank[actual])};
      if (bank[actual] != bank[expected])
        bench_error($sformatf("slice %0d issued a burst of bank %0d in cycle %0d, where window %0d puts bank %0d first",
                              slice, bank[actual], issue_cycle[step], window, bank[expected]));
    end
    $display("latency: banks of slice %0d in issue order:%s", slice, order);
  endtask

  task automatic test_latency();
    for (int slice = 0; slice < 8; slice++) begin
      quad_t cold;
      quad_t quad;
      int    port;
      port = (slice * 3) % 8;
      cold = source.latency_quad(slice);

      // Cold read
      source.push(port, cold, FLAG_MISS);
      wait_idle(4000);

      // Held tile and its pair
      for (int step = 0; step < 7; step++) begin
        quad = source.latency_step(cold, step);
        source.push((port + step) % 8, quad, FLAG_LATENCY);
        wait_idle(4000);
      end
    end

    // Issue order by bank after one fill
    fabric.fill_latency = 60;
    bank_order(0, 1);
    bank_order(5, 6);
    fabric.fill_latency = 40;

    if (board.latency_count == 0)
      bench_error("no quad was measured for latency");
    $display("latency: %0d quad parts measured, longest depth read %0d, depth write %0d, stencil read %0d, stencil write %0d",
             board.latency_count, board.latency_kind[0], board.latency_kind[1], board.latency_kind[2],
             board.latency_kind[3]);
    $display("FIGURE quad_to_burst_cycles %0d", board.latency_max);
    $display("FIGURE read_miss_to_burst_cycles %0d", board.miss_latency_max);
    final_flush();
  endtask

  task automatic test_random();
    real rate;

    // Random tiles, metadata held
    source.raster_warm_up();
    wait_idle(60000);
    measure(0, 500, 2500, rate);
    $display("FIGURE random_quads_per_slice_cycle %0.4f", rate);
    wait_idle(60000);

    // Random fields on all surfaces
    fabric.fill_jitter = 30;
    idle_percent       = 10;
    source.random_traffic(board.current, 150);
    wait_idle(60000);

    // High block indices
    source.deep_traffic(board.current, 100);
    wait_idle(60000);
    idle_percent = 0;
    fabric.fill_jitter = 0;
    final_flush();
  endtask

  // DEPTH_BASE of surface 4 is written once STATUS shows that a commit or reload is no longer
  // pending. The write must be taken, and then restored.
  task automatic write_after_pending(bit send_commit, string when);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] old;
    old = ring_set.surface[4].depth_base;
    if (send_commit) begin
      board.commit_begin(ring_set);
      commit_written = 1;
    end
    u_ring.write_after_commit(send_commit, 12'h020, old ^ 32'h0000_4000, status);
    if (send_commit)
      board.commit_end(1);
    u_ring.read(12'h020, value);
    if (status[2:0] !== 3'b000 || value !== (old ^ 32'h0000_4000))
      bench_error($sformatf("a write in the ring cycle after STATUS showed the %s done left STATUS %h and DEPTH_BASE %h, expected %h",
                            when, status, value, old ^ 32'h0000_4000));
    u_ring.write_checked(12'h020, old, '1);
  endtask

  // A ring write the given number of ring cycles after a core reset ends, around the cycle in which
  // the ring first sees the reload request. Either it is refused and the core reloads the committed
  // set, or it is taken and the core waits with closed ports for a new COMMIT.
  task automatic write_during_reload(int offset, ref int taken);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] fresh;
    old   = ring_set.surface[4].depth_base;
    fresh = old ^ 32'h0000_4000;
    core_reset(6);
    u_ring.write_later(offset, 12'h020, fresh, status);
    u_ring.read(12'h020, value);
    if (status[2] === 1'b1) begin
      $display("reset_core: write %0d ring cycles after the core reset refused", offset);
      if (value !== old)
        bench_error($sformatf("a write refused %0d ring cycles after the core reset changed DEPTH_BASE to %h",
                              offset, value));
      for (int poll = 0; poll < 400; poll++) begin
        read_status(status);
        if (status[1:0] === 2'b01)
          break;
      end
      if (status[1:0] !== 2'b01)
        bench_error($sformatf("STATUS %h: the reload after a write refused %0d ring cycles after the core reset never completed",
                              status, offset));
      wait_ready(4000);
    end else begin
      bit done;
      bit opened;
      $display("reset_core: write %0d ring cycles after the core reset taken", offset);
      if (value !== fresh)
        bench_error($sformatf("a write %0d ring cycles after the core reset was neither refused nor taken: DEPTH_BASE %h, STATUS %h",
                              offset, value, status));
      done   = 0;
      opened = 0;
      fork
        begin
          for (int poll = 0; poll < 400 && status[1] !== 1'b0; poll++)
            read_status(status);
          wait_cycles(200);
          read_status(status);
          done = 1;
        end
        while (!done) begin
          @(posedge clk);
          if (quad_ready !== 8'h00)
            opened = 1;
        end
      join
      if (opened || status[1:0] !== 2'b00)
        bench_error($sformatf("a write taken %0d ring cycles after the core reset, then STATUS %h and the quad ports %s without a COMMIT",
                              offset, status, opened ? "opened" : "closed"));
      u_ring.write_checked(12'h020, old, '1);
      commit(board.current, 0);
      wait_ready(4000);
      taken++;
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] status;

    // Reset in mid-traffic
    source.raster_top_up(400);
    wait_accepted(accepted_total + 800);
    source.queue[7].delete();
    wait (quad_valid[7] == 1'b0);
    core_reset(6);
    source.push(7, make_quad(5, 9, 0, 3, 1));
    wait_ready(4000);
    read_status(status);
    if (status[0] !== 1'b1)
      bench_error($sformatf("STATUS %h lost the committed set over a core reset", status));

    // Second reset
    source.raster_top_up(400);
    wait_accepted(accepted_total + 1200);
    core_reset(4);
    wait_ready(4000);
    wait_idle(60000);

    // Write after the reload
    core_reset(4);
    write_after_pending(0, "reload");
    wait_ready(4000);
    commit(board.current, 0);

    // Write at the start of the reload
    begin
      int taken;
      taken = 0;
      for (int offset = RELOAD_FIRST; offset <= RELOAD_LAST; offset++)
        write_during_reload(offset, taken);
      $display("reset_core: %0d of %0d writes during the reload taken", taken, RELOAD_LAST - RELOAD_FIRST + 1);
    end
    source.raster_top_up(300);
    final_flush();
  endtask

  task automatic test_reset_ring();
    logic [31:0] status;
    logic [31:0] value;
    bit          answered;
    longint      count_before;
    config_t     old_set;
    config_t     new_set;
    config_t     late_set;
    old_set = board.current;
    new_set = source.base_config(1);

    // Other nodes and unused addresses
    u_ring.send({2'd1, 2'd2, 12'h005, 32'h0000_0077}, answered, value);
    u_ring.send({2'd3, 2'd0, 12'h123, 32'hCAFE_F00D}, answered, value);
    u_ring.write(12'h006, 32'h1234_5678);
    u_ring.read(12'h006, value);
    if (value !== 32'd0)
      bench_error($sformatf("unused ring address 006 reads %h", value));

    // Ring reset in mid-traffic
    keep_busy = 1;
    wait_accepted(accepted_total + 800);
    count_before = accepted_total;
    u_ring.reset(6, 1);
    u_ring.send({2'd2, 2'd0, REG_STATUS, 32'd0}, answered, value);
    keep_busy = 0;
    if (answered && value[0] !== 1'b0)
      bench_error($sformatf("STATUS %h right after a ring reset still shows the set committed", value));
    if (accepted_total == count_before)
      bench_error("no quad was taken while the ring was in reset");
    check_set(old_set);
    read_status(status);
    if (status[0] !== 1'b0 || status[1] !== 1'b0)
      bench_error($sformatf("STATUS %h after a ring reset, expected neither committed nor pending", status));

    // Packets in the first cycles after a ring reset
    u_ring.reset_edge(5);

    // Ring reset during a commit
    write_set(new_set);
    source.raster_top_up(400);
    wait_accepted(accepted_total + 400);
    board.commit_begin(new_set);
    u_ring.write(REG_COMMIT, 32'd1);
    u_ring.reset(4, 0);
    wait_idle(60000);
    if (board.have_new)
      $display("ring reset during a commit: the core had loaded the new set");
    else
      $display("ring reset during a commit: the core kept its set");
    board.commit_end(board.have_new);
    read_status(status);
    if (status[0] !== 1'b0 || status[1] !== 1'b0)
      bench_error($sformatf("STATUS %h after a ring reset during a commit", status));

    // Ring reset after the load
    // The flush scans SRAM words in index order, so one dirty pair on word 127 gives the last
    // write-back before the load. The reset follows it by three cycles, while the ring still waits
    // for the acknowledge.
    commit(ring_set, 0);
    wait_ready(4000);
    with_quad(source.indexed_tile(board.current, 0, 127), 6, 1, 1, 2);
    wait_idle(4000);
    late_set = source.moved_config(ring_set);
    write_set(late_set);
    count_before = board.meta_writes;
    board.commit_begin(late_set);
    u_ring.write(REG_COMMIT, 32'd1);
    for (int count = 0; count < 4000 && board.meta_writes == count_before; count++)
      @(posedge clk);
    if (board.meta_writes == count_before)
      bench_error("the flush sent no write-back of the dirty pair on word 127");
    wait_cycles(3);
    u_ring.reset(4, 0);
    source.raster_top_up(50);
    wait_idle(20000);
    if (board.have_new)
      $display("ring reset after the load: the core had loaded the new set");
    else
      $display("ring reset after the load: the core kept its set");
    board.commit_end(board.have_new);
    read_status(status);
    if (status[0] !== 1'b0 || status[1] !== 1'b0)
      bench_error($sformatf("STATUS %h after a ring reset at the end of a commit", status));
    wait_idle(60000);

    // Core reset with no committed set
    // The core asks the ring for its set once the clear pass has ended, so 1,000 cycles leave
    // room for the answer.
    core_reset(5);
    expect_closed = 1;
    wait_cycles(1000);
    expect_closed = 0;
    commit(ring_set, 0);
    wait_ready(4000);

    // Commits withdrawn during their flush
    withdrawn_flushes(old_set);
    source.raster_top_up(300);
    final_flush();
  endtask

  // Each round leaves dirty pairs on SRAM words over the whole index range of every slice, commits
  // the other set, and withdraws the commit with a ring reset k ring cycles after COMMIT. Reads and
  // writes of other pairs wait at the ports, so they are taken as soon as the ports reopen and meet
  // any flush still under way. Every write-back must carry its own pair's bits, and the commit at the
  // end must find every write in memory.
  task automatic withdrawn_flushes(config_t other);
    int loaded;
    write_set(other);
    loaded = 0;
    for (int k = 0; k <= WITHDRAW_LAST; k += WITHDRAW_STEP) begin
      for (int slice = 0; slice < 8; slice++)
        for (int y = 0; y < 16; y++)
          source.push(slice, source.slice_block_quad(slice, (3 * y + k) % 8, y, 0, 3, 1));
      wait_idle(4000);
      board.commit_begin(other);
      fork
        u_ring.commit_withdrawn(k);
        begin
          int count;
          for (count = 0; count < 1000 && quad_ready !== 8'h00; count++)
            @(posedge clk);
          if (count == 1000)
            bench_error($sformatf("COMMIT before a ring reset %0d ring cycles later never closed the quad ports", k));
          for (int slice = 0; slice < 8; slice++)
            for (int y = 0; y < 16; y += 2) begin
              quad_t quad;
              quad = source.slice_block_quad(slice, (3 * y + k + 4) % 8, y, 0, 3, 0);
              source.push(slice, quad);
              quad.write = 1'b1;
              source.push(slice, quad);
            end
        end
      join
      wait_idle(20000);
      if (board.have_new)
        loaded++;
      board.commit_end(board.have_new);
    end
    $display("reset_ring: %0d of %0d withdrawn commits had loaded the new set", loaded,
             WITHDRAW_LAST / WITHDRAW_STEP + 1);
    commit(ring_set, 0);
    wait_ready(4000);
  endtask

  task automatic test_reset_tap();
    logic [131:0] status;
    longint       count_before;

    // Start request cleared by trst_n alone
    // The request waits while the core is held in reset, and trst_n then clears it with TCK
    // stopped. Once its reset ends the core must neither run nor refuse a BIST.
    assert_core_reset();
    u_tap.run(u_tap.OP_MBIST_START);
    u_tap.run(u_tap.OP_RESET_HOLD);
    release_core_reset();
    wait_ready(4000);
    u_tap.run(u_tap.OP_RELEASE);
    u_tap.access(u_tap.OP_STATUS_FLAGS, status);
    if (status[2:0] !== 3'b000)
      bench_error($sformatf("MBIST_STATUS flags %b: a start request cleared by trst_n still reached the core", status[3:0]));

    // IDCODE, BYPASS and scan lengths
    u_tap.run(u_tap.OP_IDCODE);
    u_tap.run(u_tap.OP_BYPASS);
    u_tap.run(u_tap.OP_PAUSED);
    u_tap.run(u_tap.OP_IDCODE_LONG);

    // TAP reset in mid-scan
    keep_busy = 1;
    u_tap.run(u_tap.OP_STATUS_PART);
    count_before = accepted_total;
    u_tap.run(u_tap.OP_RESET_STOPPED);
    u_tap.run(u_tap.OP_IDCODE);
    keep_busy = 0;
    if (accepted_total == count_before)
      bench_error("no quad was taken while the TAP was in reset");
    u_tap.run(u_tap.OP_BYPASS);

    // TAP reset during BIST
    wait_idle(60000);
    commit(board.current, 0);
    wait_ready(4000);
    u_tap.run(u_tap.OP_MBIST_START);
    wait_cycles(200);
    u_tap.run(u_tap.OP_RESET_STOPPED);
    u_tap.run(u_tap.OP_IDCODE);
    wait_ready(20000);
    u_tap.mbist_status(status);
    check_bist_pass(status);
    source.raster_top_up(300);
    final_flush();
  endtask

  task automatic check_bist_pass(logic [131:0] status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[2] !== 1'b0 || status[3] !== 1'b0 || status[19:4] !== 16'd0)
      bench_error($sformatf("MBIST_STATUS %h: expected done, not running, not refused, no fail", status));
  endtask

  task automatic closed_for(int minimum);
    int closed;
    closed = 0;
    for (int count = 0; count < 5000 && quad_ready !== 8'h00; count++)
      @(posedge clk);
    source.push(0, make_quad(1, 1, 0, 1, 0));
    while (quad_ready === 8'h00 && closed < 200000) begin
      @(posedge clk);
      closed++;
    end
    if (closed < minimum)
      bench_error($sformatf("quad ports closed for %0d cycles during BIST, March C- over 128 words needs %0d",
                            closed, minimum));
    $display("bist: quad ports closed for %0d cycles", closed);
  endtask

  // Ports close at the start, and reopen 64 cycles later when the block holds dirty metadata
  task automatic refused_window();
    int closed;
    int count;
    closed = 0;
    for (count = 0; count < 5000 && quad_ready !== 8'h00; count++)
      @(posedge clk);
    while (quad_ready === 8'h00 && closed < 20000) begin
      @(posedge clk);
      closed++;
    end
    $display("bist: quad ports closed for %0d cycles by a start that was refused", closed);
    if (count == 5000)
      bench_error("quad ports never closed after MBIST_START");
    else if (closed < 64 || closed > 80)
      bench_error($sformatf("a refused start closed the quad ports for %0d cycles, expected 64 to 80", closed));
  endtask

  task automatic test_bist();
    logic [131:0] status;
    config_t      first;
    config_t      second;
    quad_t        tiles [$];
    int           accepted_starts;
    first  = board.current;
    second = source.base_config(1);

    // Clean pairs held in the slices
    for (int slice = 0; slice < 8; slice++) begin
      source.same_word_tiles(first, 5, slice, 2, tiles, 3);
      with_quad(tiles[0], 4, 3, 0, slice);
    end
    wait_idle(4000);

    // An evicted tile read back, so that each SRAM last read a valid word
    for (int slice = 0; slice < 8; slice++) begin
      for (int tile = 0; tile < 12; tile++)
        source.push(slice, make_quad(32 * tile, 4 * slice, 5, 3, 0));
    end
    wait_idle(8000);
    for (int slice = 0; slice < 8; slice++)
      source.push(slice, make_quad(1, 4 * slice + 1, 5, 3, 0));
    wait_idle(4000);

    // BIST on a clean block
    fork
      u_tap.run(u_tap.OP_MBIST_START);
      closed_for(1280);
    join
    wait_idle(4000);
    u_tap.mbist_status(status);
    check_bist_pass(status);

    // Writes to the held pairs and a miss on their words after the clear pass
    for (int slice = 0; slice < 8; slice++) begin
      source.same_word_tiles(first, 5, slice, 2, tiles, 3);
      with_quad(tiles[0], 9, 3, 1, slice);
      with_quad(tiles[1], 2, 3, 0, slice);
    end
    wait_idle(4000);
    for (int slice = 0; slice < 8; slice++) begin
      source.same_word_tiles(first, 5, slice, 2, tiles, 3);
      with_quad(tiles[1], 3, 3, 1, slice);
      with_quad(tiles[0], 9, 3, 0, (slice + 3) % 8);
    end
    wait_idle(4000);
    commit(first, 0);
    wait_ready(4000);

    // Commit written while a start waits for a fill. The start has closed the ports, so this is a
    // commit during a BIST and must wait for it. The fill lands within the start's 64 cycles.
    write_set(second);
    wait_idle(4000);
    fabric.hold_fills = 1;
    source.push(4, make_quad(9, 6, 0, 1, 0));
    for (int count = 0; count < 1000 && board.reads.size() == 0; count++)
      @(posedge clk);
    fork
      u_tap.run(u_tap.OP_MBIST_START);
      begin
        for (int count = 0; count < 5000 && quad_ready !== 8'h00; count++)
          @(posedge clk);
        fork
          commit(second, 0);
          begin
            wait_cycles(30);
            fabric.hold_fills = 0;
          end
        join
      end
    join
    u_tap.mbist_status(status);
    if (status[2] !== 1'b0)
      bench_error($sformatf("MBIST_STATUS %h: a commit written after the start closed the ports had it refused", status));
    check_bist_pass(status);
    wait_ready(4000);
    source.raster_top_up(200);
    wait_idle(20000);

    // Starts against single reads of one held tile, some landing in the cycle of a quad handshake
    commit(second, 0);
    wait_ready(4000);
    accepted_starts = 0;
    for (int attempt = 0; attempt < 3; attempt++) begin
      int gap;
      gap = 20 + 7 * attempt;
      fork
        u_tap.run(u_tap.OP_MBIST_START);
        for (int index = 0; index < 400 / gap; index++) begin
          source.push(attempt, make_quad(index % 4, 4 * attempt + index / 4 % 4, 0, 3, 0));
          wait_cycles(gap);
        end
      join
      wait_ready(20000);
      wait_idle(4000);
      u_tap.mbist_status(status);
      if (status[2] !== 1'b1) begin
        accepted_starts++;
        check_bist_pass(status);
      end
    end
    $display("bist: %0d of 3 starts against single quads accepted", accepted_starts);

    // Start refused on an idle block holding dirty metadata
    for (int port = 0; port < 8; port++)
      source.push(port, make_quad(4 * port + 2, 4 * port + 1, 0, 3, 1));
    wait_idle(4000);
    fork
      u_tap.run(u_tap.OP_MBIST_START);
      refused_window();
    join
    u_tap.mbist_status(status);
    if (status[2] !== 1'b1 || status[1] !== 1'b0)
      bench_error($sformatf("MBIST_STATUS %h: a start with dirty metadata held was not refused", status));

    // Start in mid-traffic
    source.raster_top_up(400);
    wait_accepted(accepted_total + 1200);
    keep_busy = 1;
    u_tap.run(u_tap.OP_MBIST_START);
    keep_busy = 0;
    wait_idle(60000);
    u_tap.mbist_status(status);
    if (status[2] !== 1'b1 || status[1] !== 1'b0)
      bench_error($sformatf("MBIST_STATUS %h: a start in mid-traffic was not refused", status));

    // BIST cut short by reset
    wait_idle(60000);
    commit(board.current, 0);
    wait_ready(4000);
    u_tap.run(u_tap.OP_MBIST_START);
    wait_cycles(300);
    if (quad_ready !== 8'h00)
      bench_error($sformatf("quad_ready %b while BIST runs", quad_ready));
    core_reset(6);
    wait_ready(20000);
    u_tap.mbist_status(status);
    if (status[1] !== 1'b0)
      bench_error($sformatf("MBIST_STATUS %h: still running after a core reset", status));
    source.raster_top_up(300);
    final_flush();
  endtask

  // The simulation model plants the fault: +sram_fault=u_slice_S.g_plane[P] +sram_fault_address=A
  task automatic test_mbist_fault();
    logic [131:0] status;
    string        name;
    int           address;
    int           slice;
    int           plane;
    int           index;
    logic [15:0]  expected;
    if (!$value$plusargs("sram_fault=%s", name) || !$value$plusargs("sram_fault_address=%d", address)
        || $sscanf(name, "u_slice_%d.g_plane[%d]", slice, plane) != 2) begin
      bench_error("mbist_fault needs +sram_fault=u_slice_S.g_plane[P] and +sram_fault_address=A");
      return;
    end
    index    = 2 * slice + plane;
    expected = 16'd1 << index;

    // Two runs, the second after traffic
    for (int round = 0; round < 2; round++) begin
      fork
        u_tap.run(u_tap.OP_MBIST_START);
        closed_for(1280);
      join
      wait_ready(20000);
      u_tap.mbist_status(status);
      $display("mbist_fault: MBIST_STATUS %h", status);
      if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[2] !== 1'b0)
        bench_error($sformatf("MBIST_STATUS %h: expected done, not running, not refused", status));
      if (status[3] !== 1'b1)
        bench_error($sformatf("MBIST_STATUS %h: any fail is clear with SRAM %0d faulty", status, index));
      if (status[19:4] !== expected)
        bench_error($sformatf("MBIST_STATUS fails %h, expected %h for SRAM %0d", status[19:4], expected, index));
      if (status[20 + 7 * index +: 7] !== 7'(address))
        bench_error($sformatf("MBIST_STATUS first failing address of SRAM %0d is %0d, expected %0d", index,
                              status[20 + 7 * index +: 7], address));
      if (round == 0) begin
        for (int port = 0; port < 8; port++)
          source.push(port, make_quad(4 * port + 3, 4 * port, 2, 3, 0));
        wait_idle(8000);
      end
    end
  endtask

  task automatic test_commit();
    config_t first;
    config_t second;
    first  = board.current;
    second = source.base_config(1);

    // Commit while write-only misses wait for their fills
    fabric.fill_latency = 600;
    for (int slice = 0; slice < 8; slice++) begin
      quad_t tiles [$];
      source.same_word_tiles(first, 4, slice, 1, tiles, 9);
      with_quad(tiles[0], 6, 3, 1, slice);
    end
    while (source.queued() > 0 || quad_valid != 0 || board.outstanding > 0)
      @(posedge clk);
    $display("commit: %0d metadata reads outstanding as COMMIT is written", board.reads.size());
    if (board.reads.size() == 0)
      bench_error("no write-only miss was outstanding at the commit");
    commit(first, 0);
    fabric.fill_latency = 40;
    wait_idle(4000);

    // Commit in mid-traffic
    source.raster_top_up(400);
    wait_accepted(accepted_total + 800);
    write_set(second);
    source.raster_top_up(400);
    wait_accepted(accepted_total + 400);
    commit(second, 1);
    $display("commit: switched after %0d quads", accepted_total);
    wait_idle(80000);

    // Idle commit and software clear
    commit(second, 0);
    wait_ready(4000);
    board.clear_metadata();
    source.raster_top_up(300);
    wait_idle(80000);

    // Write in the ring cycle after STATUS shows the commit done
    write_after_pending(1, "commit");

    // Back under random traffic
    write_set(first);
    source.random_traffic(first, 100);
    wait_accepted(accepted_total + 200);
    commit(first, 0);
    final_flush();
  endtask

  task automatic test_credits();

    // Credits held back
    fabric.hold_credits = 1;
    source.credit_traffic();
    wait_cycles(1500);
    $display("credits: fewest held on channels 0 to 3: %0d %0d %0d %0d", fabric.credits_min[0],
             fabric.credits_min[1], fabric.credits_min[2], fabric.credits_min[3]);
    if (fabric.credits_min[0] != 0 && fabric.credits_min[1] != 0 && fabric.credits_min[2] != 0
        && fabric.credits_min[3] != 0)
      bench_error("no channel ran out of credits while they were held");
    fabric.hold_credits = 0;
    wait_idle(60000);

    // Credit returned at eight in the cycle a request spends one
    fabric.inject_credit = 1;
    idle_percent         = 90;
    for (int count = 0; count < 20000 && fabric.injected_cycle < 0; count++) begin
      if (source.queued() < 4)
        source.tile_visit(count % 8, 0, random.below(64), random.below(32));
      @(posedge clk);
    end
    idle_percent = 0;
    for (int port = 0; port < 8; port++)
      source.queue[port].delete();
    if (fabric.injected_cycle < 0)
      bench_error("channel 2 never sent while it held eight credits");
    // STATUS crosses to the ring clock first
    wait_cycles(40);
    if (fabric.overflow_returns != 1)
      bench_error("the extra credit did not reach a channel holding eight");
    $display("credits: extra credit returned with a request on channel 2 in cycle %0d", fabric.injected_cycle);
    overflow_expected = 1;
    begin
      logic [31:0] status;
      read_status(status);
      if (status[3] !== 1'b1)
        bench_error($sformatf("STATUS %h lacks the credit overflow after a credit returned at eight", status));
    end

    // The ignored credit must not allow a ninth request
    foreach (fabric.credits_min[channel])
      fabric.credits_min[channel] = fabric.credits[channel];
    fabric.hold_credits = 1;
    source.credit_traffic();
    wait_cycles(1500);
    if (fabric.credits_min[2] != 0)
      bench_error("channel 2 did not run out of credits after the extra return");
    fabric.hold_credits = 0;
    wait_idle(60000);

    installs_while_held();

    // Windows held full by reads waiting on one fill
    commit(board.current, 0);
    wait_ready(4000);
    stalled_slices();
    youngest_entries();
    source.raster_top_up(300);
    final_flush();
  endtask

  // Sixteen stencil reads of one quad of a cold pair take an entry each and wait on one fill. That
  // leaves one of the 17 coalescer entries, so the slice moves no quad into S3 until the fill. A
  // port that then sends the slice single-quad runs has 15 taken: the port register and its skid
  // buffer, eight runs in its window, the staging register, and S0, its skid register, S1 and S2.
  // Stencil takes the highest free entry, so the last read waits in entry 1. The metadata marks
  // every quad written, and every read must leave with clear bit 0. Port s + 2 serves slice s.
  task automatic stalled_slices();
    config_t cfg;
    quad_t   tiles [8];
    longint  start [8];
    longint  count [8];
    int      quiet;
    cfg = board.current;
    fabric.fill_latency = 300;
    for (int slice = 0; slice < 8; slice++) begin
      quad_t found [$];
      source.same_word_tiles(cfg, 7, slice, 1, found, 12);
      tiles[slice] = found[0];
      board.preload_element(1, meta_element(cfg, tiles[slice], 1), '1);
      for (int index = 0; index < 16; index++)
        with_quad(tiles[slice], 0, 2, 0, (slice + 2) % 8);
    end
    while (source.queued() > 0 || quad_valid != 0)
      @(posedge clk);
    wait_cycles(40);

    for (int slice = 0; slice < 8; slice++) begin
      start[(slice + 2) % 8] = port_accepted[(slice + 2) % 8];
      for (int index = 0; index < 24; index++)
        with_quad(tiles[slice], 5, 2, 0, (slice + 2) % 8);
    end
    count = start;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      quiet = (port_accepted == count) ? quiet + 1 : 0;
      count = port_accepted;
    end
    for (int slice = 0; slice < 8; slice++)
      if (count[(slice + 2) % 8] - start[(slice + 2) % 8] != 15)
        bench_error($sformatf("port %0d had %0d single-quad runs taken while slice %0d could not fill S3, expected 15",
                              (slice + 2) % 8, count[(slice + 2) % 8] - start[(slice + 2) % 8], slice));
    fabric.fill_latency = 40;
    wait_idle(4000);
  endtask

  // A read joins only the youngest entry of its burst. Reads of quad 0 of one burst wait on a cold
  // pair in entries 16, 15, 13 and 12, and a read of another cold pair in entry 14 leaves after a
  // short fill. A write of quad 1 then takes entry 14, and a read of quad 1 must stay behind it
  // rather than join the read in entry 12. Port s + 5 serves slice s.
  task automatic youngest_entries();
    config_t cfg;
    quad_t   burst [8];
    cfg = board.current;
    for (int slice = 0; slice < 8; slice++) begin
      quad_t tiles [$];
      int    port;
      port = (slice + 5) % 8;
      source.same_word_tiles(cfg, 7, slice, 1, tiles, 13);
      burst[slice] = tiles[0];
      fabric.element_latency[meta_element(cfg, burst[slice], 1)] = 240;
      source.same_word_tiles(cfg, 7, slice, 1, tiles, 14);
      fabric.element_latency[meta_element(cfg, tiles[0], 1)] = 60;
      with_quad(burst[slice], 0, 2, 0, port);
      with_quad(burst[slice], 0, 2, 0, port);
      with_quad(tiles[0], 0, 2, 0, port);
      with_quad(burst[slice], 0, 2, 0, port);
      with_quad(burst[slice], 0, 2, 0, port);
    end
    wait_cycles(140);
    for (int slice = 0; slice < 8; slice++) begin
      with_quad(burst[slice], 1, 2, 1, (slice + 5) % 8);
      with_quad(burst[slice], 1, 2, 0, (slice + 5) % 8);
    end
    wait_idle(4000);
    fabric.element_latency.delete();
  endtask

  // Metadata fills land in slice 0 while held credits keep its window full of clear reads of one
  // pair. The fills carry written bits at every position, and none may reach those reads. Each
  // round leaves one miss entry free, or the slice would take no quad, so the second round puts a
  // short miss first to reach entry 3.
  task automatic installs_while_held();
    quad_t tiles [$];
    quad_t held;
    int    latencies [$];
    source.same_word_tiles(board.current, 6, 0, 1, tiles, 0);
    held = tiles[0];
    with_quad(held, 0, 1, 0, 1);
    wait_idle(4000);
    latencies = '{300, 300, 300};
    fill_round(held, latencies, 1, 0);
    latencies = '{60, 400, 400, 400};
    fill_round(held, latencies, 4, 1);
  endtask

  task automatic fill_round(quad_t held, int latencies [$], int first, bit short_first);
    config_t cfg;
    quad_t   tiles [$];
    longint  reads_before;
    int      late;
    int      in_flight;
    int      waiting;
    cfg          = board.current;
    late         = latencies.size() - int'(short_first);
    reads_before = board.meta_reads;

    // Write-only misses, their metadata marked written
    foreach (latencies[index]) begin
      source.same_word_tiles(cfg, 6, 0, 1, tiles, first + index);
      board.preload_element(0, meta_element(cfg, tiles[0], 0), '1);
      fabric.fill_latencies.push_back(latencies[index]);
      with_quad(tiles[0], 5, 1, 1, 2);
    end
    in_flight = -1;
    for (int count = 0; count < 2000 && (board.meta_reads - reads_before < latencies.size() || in_flight != late);
         count++) begin
      @(posedge clk);
      in_flight = 0;
      for (int channel = 0; channel < 4; channel++)
        in_flight += fabric.fills[channel].size();
    end
    if (in_flight != late)
      bench_error($sformatf("%0d late fills in flight for slice 0, expected %0d", in_flight, late));
    wait_cycles(10);

    // Reads of the held pair pile up behind the held credits
    fabric.hold_credits = 1;
    for (int round = 0; round < 8; round++)
      for (int position = 0; position < 32; position++)
        with_quad(position < 16 ? held : partner(held), position % 16, 1, 0, 3);
    while (in_flight > 0) begin
      @(posedge clk);
      in_flight = 0;
      for (int channel = 0; channel < 4; channel++)
        in_flight += fabric.fills[channel].size();
    end
    wait_cycles(20);
    waiting = board.outstanding;
    $display("credits: %0d read parts of slice 0 waiting as %0d fills were installed", waiting, late);
    if (waiting < 20)
      bench_error($sformatf("only %0d read parts were held in slice 0 when the fills landed", waiting));
    fabric.hold_credits = 0;
    wait_idle(20000);
  endtask

  task automatic test_meta_stress();
    config_t     cfg;
    logic [31:0] status;
    int          base_stale;
    longint      start_cycle;
    longint      start_count;
    longint      writes_before;
    quad_t       tiles [$];
    cfg = board.current;

    // Two surfaces at one offset
    source.push(0, make_quad(13, 5, 1, 3, 1));
    wait_idle(4000);
    source.push(0, make_quad(13, 5, 2, 3, 0));
    source.push(0, make_quad(13, 5, 1, 3, 0));
    wait_idle(4000);

    // R-W-R and W-R-W
    source.same_burst();
    wait_idle(4000);
    source.same_burst();
    wait_idle(4000);

    // One block in two slices
    source.block_tiles(3, 4, 2);
    wait_idle(4000);
    commit(cfg, 0);
    wait_ready(4000);
    board.clear_metadata();

    // Eight ports on one slice
    for (int slice = 0; slice < 8; slice++)
      port_turns(slice, 24);

    // Two ports on one slice, until the last request has left
    source.interleave();
    start_count = accepted_total;
    while (accepted_total == start_count)
      @(posedge clk);
    start_cycle = cycle - 1;
    while (source.queued() > 0 || quad_valid != 0 || board.outstanding > 0)
      @(posedge clk);
    $display("FIGURE interleave_quads_per_cycle %0.4f",
             real'(accepted_total - start_count) / real'(cycle - start_cycle));
    wait_idle(20000);

    // Preloaded metadata
    source.preloaded_reads(board, cfg, 5);
    wait_idle(20000);

    // Miss entries exhausted
    fabric.fill_latency = 90;
    source.many_misses(4);
    wait_idle(20000);
    source.push(5, make_quad(200, 100, 4, 1, 0));
    source.push(6, make_quad(204, 96, 4, 1, 0));
    wait_idle(20000);

    // Stale fills
    read_status(status);
    base_stale = int'(status[15:8]);
    fabric.stale_next = 1;
    source.push(0, make_quad(300, 200, 4, 1, 0));
    wait_idle(20000);
    fabric.inject_fill(1, {3'd5, 1'b0, 2'd3, 1'b0, 1'b0}, '1, cycle);
    wait_idle(2000);
    stale_expected = base_stale + 2;
    read_status(status);
    if (int'(status[15:8]) != base_stale + 2)
      bench_error($sformatf("STATUS counts %0d stale fills after two, from %0d", status[15:8], base_stale));

    // Several stale fills in one cycle, then in the next
    for (int round = 0; round < 2; round++)
      for (int channel = 0; channel < 4; channel++)
        fabric.inject_fill(channel, {3'(channel + 1), 1'b1, 2'(round), 1'b0, 1'b1}, '1, cycle + round);
    wait_idle(2000);
    stale_expected = base_stale + 10;
    read_status(status);
    if (int'(status[15:8]) != base_stale + 10)
      bench_error($sformatf("STATUS counts %0d stale fills after eight more in two cycles, expected %0d",
                            status[15:8], base_stale + 10));
    fabric.fill_latency = 40;

    // A real fill and one of the other generation for the same slot in one cycle, the real one on
    // the higher channel and then on the lower
    for (int real_channel = 1; real_channel >= 0; real_channel--) begin
      quad_t quad;
      quad = source.element_channel_tile(cfg, 4, 30, real_channel);
      fabric.stale_twin = 1 - real_channel;
      source.push(2, quad);
      wait_idle(2000);
      if (board.outstanding > 0)
        bench_error($sformatf("a read whose real fill came on channel %0d beside a stale fill on channel %0d never issued",
                              real_channel, 1 - real_channel));
      stale_expected++;
      read_status(status);
      if (int'(status[15:8]) != stale_expected)
        bench_error($sformatf("STATUS counts %0d stale fills after a real fill on channel %0d and a stale one on channel %0d in one cycle, expected %0d",
                              status[15:8], real_channel, 1 - real_channel, stale_expected));
    end

    // Read after write of one quad while its pair is fetched
    fabric.fill_latency = 80;
    for (int slice = 0; slice < 8; slice++) begin
      source.same_word_tiles(cfg, 7, slice, 1, tiles, 1);
      with_quad(tiles[0], 2, 3, 0, slice);
      with_quad(tiles[0], 5, 3, 1, slice);
      with_quad(tiles[0], 5, 3, 0, slice);
      with_quad(tiles[0], 11, 3, 0, slice);
      with_quad(tiles[0], 11, 3, 1, slice);
      source.same_word_tiles(cfg, 7, slice, 1, tiles, 2);
      with_quad(tiles[0], 6, 3, 1, (slice + 4) % 8);
      with_quad(tiles[0], 6, 3, 0, (slice + 4) % 8);
    end
    wait_idle(4000);
    fabric.fill_latency = 40;

    // Quads of a pair and of its victim in flight while the install runs
    writes_before = board.meta_writes;
    for (int gap = 38; gap < 62; gap++) begin
      int slice;
      slice = gap % 8;
      source.same_word_tiles(cfg, 7, slice, 2, tiles, gap - 35);
      with_quad(tiles[0], 0, 3, 1, slice);
      wait_idle(2000);
      with_quad(tiles[1], 0, 3, 0, slice);
      wait_cycles(gap);
      with_quad(tiles[1], 4, 3, 1, slice);
      with_quad(tiles[0], 9, 3, 1, slice);
      with_quad(tiles[1], 4, 3, 0, slice);
      wait_idle(2000);
    end
    commit(cfg, 0);
    wait_ready(4000);
    $display("install in flight: %0d metadata write-backs", board.meta_writes - writes_before);

    // Eviction of a word whose bits came only from the written mask
    writes_before = board.meta_writes;
    for (int slice = 0; slice < 8; slice++) begin
      source.same_word_tiles(cfg, 7, slice, 2, tiles, 70);
      with_quad(tiles[0], 13, 3, 1, slice);
      wait_idle(2000);
      with_quad(tiles[1], 1, 3, 0, slice);
      wait_idle(2000);
      with_quad(tiles[0], 13, 3, 0, (slice + 1) % 8);
      wait_idle(2000);
    end
    $display("written-mask eviction: %0d metadata write-backs", board.meta_writes - writes_before);
    if (board.meta_writes - writes_before < 16)
      bench_error($sformatf("evicting 8 words dirty through their written masks gave %0d write-backs, expected 16",
                            board.meta_writes - writes_before));

    // Write-backs from one slice
    writes_before = board.meta_writes;
    source.slice_pairs(6, 320, 1);
    wait_idle(40000);
    source.slice_pairs(6, 320, 0);
    wait_idle(40000);
    $display("320 pairs of one slice: %0d metadata write-backs", board.meta_writes - writes_before);

    // A tile read back from the SRAM with writes right behind the read
    for (int slice = 0; slice < 8; slice++) begin
      int index;
      source.same_word_tiles(cfg, 6, slice, 1, tiles, 9);
      index = int'(block_index(cfg.surface[6], tiles[0]) >> 2) % 128;
      with_quad(tiles[0], 0, 3, 0, slice);
      wait_idle(4000);
      for (int tile = 0; tile < 13; tile++)
        if (int'(block_index(cfg.surface[5], make_quad(32 * tile, 4 * slice, 5, 3, 0)) >> 2) % 128 != index)
          source.push(slice, make_quad(32 * tile + 2, 4 * slice, 5, 3, 0));
      wait_idle(4000);
      with_quad(tiles[0], 1, 3, 0, slice);
      with_quad(tiles[0], 5, 3, 1, slice);
      with_quad(tiles[0], 6, 3, 1, slice);
      wait_idle(4000);
    end

    // Writes in S3 in the cycle that their pair loads from the SRAM
    commit(cfg, 0);
    wait_ready(4000);
    writes_behind_loads();
    final_flush();
  endtask

  // Eight depth pairs of each slice are fetched and installed, so that they sit in their SRAM words
  // and not in the tile buffer, whose eight entries they have each used once. In each round four
  // stencil misses take every stencil miss entry, and a depth read and a depth write of the next
  // pair wait in S2 and S1. When the first stencil fill has installed, the read loads the pair from
  // the SRAM into the least recently used entry and the write enters S3 in the next cycle. Over the
  // eight rounds every tile buffer entry takes such a load. Each write's bit must reach memory by
  // the next commit. Port s + 5 serves slice s.
  task automatic writes_behind_loads();
    config_t cfg;
    quad_t   tiles [$];
    quad_t   pairs [8][8];
    cfg = board.current;
    for (int slice = 0; slice < 8; slice++)
      for (int round = 0; round < 8; round++) begin
        source.same_word_tiles(cfg, 5, slice, 1, tiles, 30 + round);
        pairs[slice][round] = tiles[0];
        with_quad(tiles[0], 0, 1, 0, (slice + 5) % 8);
      end
    wait_idle(4000);

    for (int round = 0; round < 8; round++) begin
      for (int slice = 0; slice < 8; slice++) begin
        for (int miss = 0; miss < 4; miss++) begin
          source.same_word_tiles(cfg, 7, slice, 1, tiles, 40 + 4 * round + miss);
          fabric.element_latency[meta_element(cfg, tiles[0], 1)] = miss == 0 ? 60 : 200;
          with_quad(tiles[0], 0, 2, 0, (slice + 5) % 8);
        end
        with_quad(pairs[slice][round], 3, 1, 0, (slice + 5) % 8);
        with_quad(pairs[slice][round], 9, 1, 1, (slice + 5) % 8);
      end
      wait_idle(4000);
    end
    fabric.element_latency.delete();
  endtask

  // Every port streams to one slice. Under round robin no port falls far behind another.
  task automatic port_turns(int slice, int count);
    longint start [8];
    longint least;
    int     lagging;
    for (int port = 0; port < 8; port++)
      for (int tile = 0; tile < 2; tile++)
        source.push(port, make_quad(4 * (8 * ((slice + 4 * tile) % 8) + (slice ^ port)), 4 * port, 0, 1, 0));
    wait_idle(4000);
    foreach (start[port])
      start[port] = port_accepted[port];

    // Tiles alternate, so that every quad is a run of its own
    for (int port = 0; port < 8; port++)
      for (int index = 0; index < count; index++)
        source.push(port, make_quad(4 * (8 * ((slice + 4 * (index % 2)) % 8) + (slice ^ port)) + index / 2 % 4,
                                    4 * port + index / 8 % 4, 0, 1, 1));
    lagging = -1;
    while (lagging < 0) begin
      @(posedge clk);
      for (int port = 0; port < 8; port++)
        if (port_accepted[port] - start[port] == count)
          lagging = port;
    end
    least = count;
    for (int port = 0; port < 8; port++)
      if (port_accepted[port] - start[port] < least) begin
        least   = port_accepted[port] - start[port];
        lagging = port;
      end
    if (least < count / 2)
      bench_error($sformatf("slice %0d: one port had %0d quads taken while port %0d had %0d", slice, count, lagging, least));
    wait_idle(4000);
  endtask

  // Model counterexamples
  function automatic quad_t placed(quad_t quad, int position, int planes, bit write);
    quad_t moved;
    moved        = quad;
    moved.qx     = (quad.qx & ~14'd3) | 14'(position % 4);
    moved.qy     = (quad.qy & ~14'd3) | 14'(position / 4);
    moved.planes = 2'(planes);
    moved.write  = write;
    return moved;
  endfunction

  task automatic with_quad(quad_t quad, int position, int planes, bit write, int port);
    source.push(port, placed(quad, position, planes, write));
  endtask

  // Member B of the pair whose member A is given
  function automatic quad_t partner(quad_t quad);
    quad_t other;
    other    = quad;
    other.qx = quad.qx + 14'd4;
    other.qy = quad.qy ^ 14'd4;
    return other;
  endfunction

  task automatic test_models();
    config_t     cfg;
    quad_t       tiles [$];
    logic [31:0] status;
    int          kept;
    int          base_stale;
    cfg = board.current;

    // meta_parked_read_after_write, pipe_parked_read_overtaken, pipe_order_by_address, pipe_clear_from_merged
    fabric.fill_latency = 80;
    for (int slice = 0; slice < 8; slice++) begin
      source.same_word_tiles(cfg, 6, slice, 1, tiles);
      with_quad(tiles[0], 5, 3, 0, slice);
      with_quad(tiles[0], 5, 3, 1, slice);
      with_quad(tiles[0], 5, 3, 0, slice);
      with_quad(tiles[0], 6, 1, 0, slice);
    end
    wait_idle(4000);

    // meta_fill_no_merge
    for (int slice = 0; slice < 8; slice++) begin
      source.same_word_tiles(cfg, 7, slice, 1, tiles);
      with_quad(tiles[0], 9, 3, 1, (slice + 1) % 8);
    end
    wait_idle(4000);
    for (int slice = 0; slice < 8; slice++) begin
      source.same_word_tiles(cfg, 7, slice, 1, tiles);
      with_quad(tiles[0], 9, 3, 0, (slice + 2) % 8);
      with_quad(tiles[0], 10, 3, 0, (slice + 2) % 8);
    end
    wait_idle(4000);
    fabric.fill_latency = 40;

    // meta_writeback_overtaken
    for (int slice = 0; slice < 8; slice++) begin
      source.same_word_tiles(cfg, 5, slice, 2, tiles);
      with_quad(tiles[0], 3, 3, 1, slice);
      with_quad(tiles[1], 12, 3, 1, slice);
    end
    wait_idle(4000);
    commit(cfg, 0);
    for (int slice = 0; slice < 8; slice++) begin
      source.same_word_tiles(cfg, 5, slice, 2, tiles);
      with_quad(tiles[0], 3, 3, 0, slice);
      with_quad(tiles[1], 12, 3, 0, slice);
    end
    wait_idle(4000);

    // meta_victim_late
    for (int round = 0; round < 2; round++)
      for (int slice = 0; slice < 8; slice++) begin
        source.same_word_tiles(cfg, 4, slice, 2, tiles);
        fabric.fill_latencies.push_back(round == 0 ? 40 : 70);
        fabric.fill_latencies.push_back(round == 0 ? 70 : 40);
        with_quad(tiles[1], 7, 3, 1, slice);
        with_quad(tiles[0], 7, 3, 0, slice);
        wait_cycles(150);
        with_quad(tiles[1], 7, 3, 0, slice);
        with_quad(tiles[1], 8, 3, 0, slice);
        wait_idle(4000);
      end

    // pipe_install_victim_in_buffer
    for (int slice = 0; slice < 8; slice++) begin
      source.same_word_tiles(cfg, 4, slice, 4, tiles);
      fabric.fill_latencies.push_back(70);
      fabric.fill_latencies.push_back(40);
      with_quad(tiles[2], 1, 1, 0, slice);
      with_quad(tiles[2], 1, 1, 0, slice);
      with_quad(tiles[3], 1, 1, 0, slice);
      wait_idle(3000);
    end

    // pipe_install_in_flight
    for (int gap = 36; gap < 64; gap++) begin
      quad_t quad;
      quad = make_quad(8 * (gap % 16), 8 * (gap / 16) + 8 * 20, 6, 1, 0);
      source.push(gap % 8, quad);
      source.push(gap % 8, quad);
      wait_cycles(gap);
      quad.qx = quad.qx + 14'd1;
      source.push(gap % 8, quad);
      wait_idle(3000);
    end

    // pipe_surface_merge
    for (int port = 0; port < 8; port++) begin
      source.push(port, make_quad(4 * port + 1, 17, 2, 1, 0));
      source.push(port, make_quad(4 * port + 1, 17, 3, 1, 0));
    end
    wait_idle(4000);

    // pipe_repeated_quad
    for (int slice = 0; slice < 8; slice++) begin
      source.same_word_tiles(cfg, 6, slice, 1, tiles, 5);
      with_quad(tiles[0], 7, 3, 1, slice);
      with_quad(tiles[0], 7, 3, 1, slice);
      with_quad(tiles[0], 7, 3, 0, slice);
    end
    wait_idle(4000);

    // meta_reset_stale_fill
    fabric.fill_latency = 200;
    for (int slice = 0; slice < 8; slice++) begin
      source.same_word_tiles(cfg, 7, slice, 3, tiles);
      with_quad(tiles[2], 0, 1, 0, slice);
    end
    wait_cycles(100);
    kept = 0;
    for (int channel = 0; channel < 4; channel++)
      kept += fabric.fills[channel].size();
    fabric.keep_fills = 1;
    core_reset(5);
    fabric.keep_fills   = 0;
    fabric.fill_latency = 40;
    read_status(status);
    base_stale = int'(status[15:8]);
    wait_ready(4000);
    wait_idle(4000);
    read_status(status);
    $display("models: %0d fills kept over a core reset", kept);
    if (kept == 0)
      bench_error("no metadata fill was in flight at the core reset");
    if (int'(status[15:8]) != (base_stale + kept) % 256)
      bench_error($sformatf("STATUS counts %0d stale fills, from %0d with %0d kept over the reset",
                            status[15:8], base_stale, kept));
    stale_expected = (base_stale + kept) % 256;
    source.raster_top_up(300);
    final_flush();
  endtask

  // MAIN
  initial begin
    #0.002;
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload", "latency", "random", "reset_core", "reset_ring", "reset_tap", "commit",
      "meta_stress", "credits", "models", "mbist_fault":
        power_up(test_name == "random" ? source.random_config() : source.base_config(0));
      "bist":
        bist_power_up(source.base_config(0));
      default:
        bench_error($sformatf("unknown test %s", test_name));
    endcase
    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "random":      test_random();
      "reset_core":  test_reset_core();
      "reset_ring":  test_reset_ring();
      "reset_tap":   test_reset_tap();
      "commit":      test_commit();
      "bist":        test_bist();
      "meta_stress": test_meta_stress();
      "credits":     test_credits();
      "models":      test_models();
      "mbist_fault": test_mbist_fault();
      default: ;
    endcase
    final_status();
    finish_run();
  end

  // WATCHDOG
  initial begin
    #2000000;
    bench_error("watchdog: the run took over 2 ms of simulated time");
    board.report_waiting(8);
    finish_run();
  end

endmodule
