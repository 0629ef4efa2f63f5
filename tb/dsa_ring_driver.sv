module dsa_ring_driver (
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import dsa_tb_pkg::*;

  // EXPECTED OUTPUT PACKETS
  typedef enum int { PASS_ON, WRITE_DONE, READ_ANSWER, NOT_TAKEN } outcome_t;

  typedef struct {
    longint      edge_index;
    outcome_t    outcome;
    logic [47:0] word;
  } expected_t;

  expected_t   expected [$];
  longint      edge_count    = 0;
  int          reset_edges   = 0;
  int          release_edges = 0;
  bit          resolved      = 0;
  bit          answer_seen   = 0;
  logic [31:0] answer_data   = '0;

  initial begin
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  end

  // MONITOR
  always @(posedge ring_clk) begin
    edge_count++;
    if (!ring_rst_n) begin
      reset_edges++;
      release_edges = 0;
    end else begin
      release_edges++;
    end

    // Expected output
    while (expected.size() > 0 && expected[0].edge_index < edge_count)
      void'(expected.pop_front());
    if (expected.size() > 0 && expected[0].edge_index == edge_count) begin
      expected_t item;
      item        = expected.pop_front();
      answer_seen = (ring_out_valid === 1'b1);
      if (item.outcome == NOT_TAKEN) begin
        if (answer_seen)
          bench_error($sformatf("ring packet %h sent in reset or within two cycles after it came out as %h",
                                item.word, ring_out_data));
      end else if (!answer_seen) begin
        bench_error($sformatf("ring packet %h did not come out one ring cycle later", item.word));
      end else begin
        case (item.outcome)
          PASS_ON:
            if (ring_out_data !== item.word)
              bench_error($sformatf("ring packet passed on as %h, expected %h", ring_out_data, item.word));
          WRITE_DONE:
            if (ring_out_data[47:46] !== 2'd0)
              bench_error($sformatf("ring write %h left with command %0d, not 0", item.word, ring_out_data[47:46]));
          READ_ANSWER:
            if (ring_out_data[47:46] !== 2'd3)
              bench_error($sformatf("ring read %h left with command %0d, not 3", item.word, ring_out_data[47:46]));
          default: ;
        endcase
        answer_data = ring_out_data[31:0];
      end
      resolved = 1;
    end else if (ring_rst_n && ring_out_valid === 1'b1) begin
      bench_error($sformatf("ring_out packet %h with no packet sent a cycle earlier", ring_out_data));
    end else if (!ring_rst_n && reset_edges > 1 && ring_out_valid !== 1'b0) begin
      bench_error("ring_out_valid not low while ring_rst_n is asserted");
    end

    // Packet in
    if (ring_in_valid) begin
      expected_t item;
      item.edge_index = edge_count + 1;
      item.word       = ring_in_data;
      if (!ring_rst_n || release_edges <= 2) begin
        item.outcome = NOT_TAKEN;
      end else if (ring_in_data[47:46] == 2'd3) begin
        item.outcome = PASS_ON;
      end else if (ring_in_data[45:44] != 2'd0 || ring_in_data[47:46] == 2'd0) begin
        item.outcome      = PASS_ON;
        item.word[45:44]  = ring_in_data[45:44] - 2'd1;
      end else if (ring_in_data[47:46] == 2'd1) begin
        item.outcome = WRITE_DONE;
      end else begin
        item.outcome = READ_ANSWER;
      end
      expected.push_back(item);
    end
  end

  // REQUESTS
  // Every access goes through one process, so that each step is compiled once.
  localparam int OP_SEND     = 0;
  localparam int OP_WRITE    = 1;
  localparam int OP_READ     = 2;
  localparam int OP_CHECKED  = 3;
  localparam int OP_RESET    = 4;
  localparam int OP_RELEASE  = 5;
  localparam int OP_COMMIT   = 6;
  localparam int OP_EDGE     = 7;
  localparam int OP_POLL     = 8;
  localparam int OP_LATER    = 9;
  localparam int OP_WITHDRAW = 10;
  localparam int OP_HOLD     = 11;

  typedef struct {
    int          op;
    logic [47:0] word;
    logic [31:0] mask;
    int          cycles;
    bit          send_during;
  } request_t;

  request_t    requests [$];
  int          issued    = 0;
  int          completed = 0;
  logic [31:0] result_data;
  bit          result_answered;

  task automatic access(input request_t request, output logic [31:0] data, output bit answered);
    int ticket;
    ticket = issued;
    issued = issued + 1;
    requests.push_back(request);
    wait (completed > ticket);
    data     = result_data;
    answered = result_answered;
  endtask

  // One request, answered with its data
  task automatic ask(input int op, input logic [47:0] word, input logic [31:0] mask, input int cycles,
                     input bit send_during, output logic [31:0] data);
    request_t request;
    bit       answered;
    request = '{op: op, word: word, mask: mask, cycles: cycles, send_during: send_during};
    access(request, data, answered);
  endtask

  task automatic send(input logic [47:0] word, output bit answered, output logic [31:0] data);
    request_t request;
    request = '{op: OP_SEND, word: word, mask: '0, cycles: 0, send_during: 0};
    access(request, data, answered);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    ask(OP_WRITE, {2'd1, 2'd0, address, value}, '0, 0, 0, data);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    ask(OP_READ, {2'd2, 2'd0, address, 32'd0}, '0, 0, 0, value);
  endtask

  task automatic write_checked(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    ask(OP_CHECKED, {2'd1, 2'd0, address, value}, mask, 0, 0, data);
  endtask

  // Requests that carry no word and return no data
  task automatic control(input int op, input int cycles, input bit send_during);
    logic [31:0] data;
    ask(op, '0, '0, cycles, send_during, data);
  endtask

  task automatic reset(input int cycles, input bit send_during);
    control(OP_RESET, cycles, send_during);
  endtask

  // Packets in every cycle after the release, the first two lost
  task automatic reset_edge(input int cycles);
    control(OP_EDGE, cycles, 0);
  endtask

  task automatic release_power_up();
    control(OP_RELEASE, 4, 0);
  endtask

  // With try_refused_write set, a write to ARRAY_PITCH of surface 0 follows COMMIT at once and must be refused.
  task automatic commit(input bit try_refused_write, input logic [31:0] array_pitch);
    logic [31:0] data;
    ask(OP_COMMIT, {16'd0, array_pitch}, '0, 0, try_refused_write, data);
  endtask

  // A write whose ring cycle the request sets, answered by a STATUS read
  task automatic timed_write(input int op, input int cycles, input bit send_during, input logic [11:0] address,
                             input logic [31:0] value, output logic [31:0] status);
    ask(op, {2'd1, 2'd0, address, value}, '0, cycles, send_during, status);
  endtask

  // Polls STATUS back to back until commit pending has been seen and has cleared, then sends the
  // write in the next ring cycle and reads STATUS. With send_commit set, COMMIT goes first.
  task automatic write_after_commit(input bit send_commit, input logic [11:0] address, input logic [31:0] value,
                                    output logic [31:0] status);
    timed_write(OP_POLL, 0, send_commit, address, value, status);
  endtask

  // A write sent a given number of ring cycles after the call, then a STATUS read
  task automatic write_later(input int cycles, input logic [11:0] address, input logic [31:0] value,
                             output logic [31:0] status);
    timed_write(OP_LATER, cycles, 0, address, value, status);
  endtask

  // COMMIT, then a ring reset of five cycles asserted the given number of ring cycles after it
  task automatic commit_withdrawn(input int cycles);
    control(OP_WITHDRAW, cycles, 0);
  endtask

  // ring_rst_n asserted at once, for a ring clock that is stopped
  task automatic hold_reset();
    control(OP_HOLD, 0, 0);
  endtask

  // SERVICE
  task automatic packet(input logic [47:0] word);
    @(negedge ring_clk);
    resolved      = 0;
    ring_in_valid = 1'b1;
    ring_in_data  = word;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    wait (resolved);
  endtask

  initial begin
    forever begin
      request_t request;
      wait (requests.size() > 0);
      request         = requests.pop_front();
      result_data     = '0;
      result_answered = 0;
      case (request.op)
        OP_SEND, OP_WRITE, OP_READ: begin
          packet(request.word);
          result_answered = answer_seen;
          result_data     = answer_seen ? answer_data : 'x;
        end
        OP_CHECKED: begin
          bit done;
          done = 0;
          for (int attempt = 0; attempt < 50 && !done; attempt++) begin
            logic [31:0] back;
            packet(request.word);
            packet({2'd2, 2'd0, request.word[43:32], 32'd0});
            back = answer_data;
            if ((back & request.mask) === (request.word[31:0] & request.mask)) begin
              done = 1;
            end else begin
              packet({2'd2, 2'd0, REG_STATUS, 32'd0});
              if (answer_data[2] !== 1'b1)
                bench_error($sformatf("ring register %h reads %h after writing %h, with no refusal in STATUS %h",
                                      request.word[43:32], back, request.word[31:0], answer_data));
              repeat (8) @(negedge ring_clk);
            end
          end
          if (!done)
            bench_error($sformatf("ring register %h never took %h", request.word[43:32], request.word[31:0]));
        end
        OP_RESET: begin
          // Asynchronous assertion
          @(negedge ring_clk);
          #1.3;
          ring_rst_n  = 1'b0;
          reset_edges = 0;
          if (request.send_during) begin
            repeat (2) @(posedge ring_clk);
            packet({2'd1, 2'd0, 12'h005, 32'h0001_2345});
          end
          repeat (request.cycles) @(posedge ring_clk);
          #0.7;
          ring_rst_n = 1'b1;
        end
        OP_EDGE: begin
          @(negedge ring_clk);
          #1.3;
          ring_rst_n  = 1'b0;
          reset_edges = 0;
          repeat (request.cycles) @(posedge ring_clk);
          #0.7;
          ring_rst_n = 1'b1;
          for (int index = 0; index < 5; index++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = {2'd2, 2'd1, REG_STATUS, 32'(index + 1)};
          end
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
          ring_in_data  = '0;
          repeat (2) @(negedge ring_clk);
        end
        OP_POLL: begin
          bit seen;
          bit done;
          seen = 0;
          done = 0;
          if (request.send_during)
            packet({2'd1, 2'd0, REG_COMMIT, 32'd1});
          for (int poll = 0; poll < 4000 && !done; poll++) begin
            packet({2'd2, 2'd0, REG_STATUS, 32'd0});
            if (answer_data[1] === 1'b1)
              seen = 1;
            else if (seen || request.send_during)
              done = 1;
          end
          if (!done)
            bench_error($sformatf("STATUS never showed a commit pending and then done: %h", answer_data));
          packet(request.word);
          packet({2'd2, 2'd0, REG_STATUS, 32'd0});
          result_data = answer_data;
        end
        OP_LATER: begin
          repeat (request.cycles) @(posedge ring_clk);
          packet(request.word);
          packet({2'd2, 2'd0, REG_STATUS, 32'd0});
          result_data = answer_data;
        end
        OP_WITHDRAW: begin
          packet({2'd1, 2'd0, REG_COMMIT, 32'd1});
          repeat (request.cycles) @(posedge ring_clk);
          @(negedge ring_clk);
          #1.3;
          ring_rst_n  = 1'b0;
          reset_edges = 0;
          repeat (5) @(posedge ring_clk);
          #0.7;
          ring_rst_n = 1'b1;
        end
        OP_HOLD: begin
          ring_rst_n  = 1'b0;
          reset_edges = 0;
        end
        OP_RELEASE: begin
          repeat (request.cycles) @(posedge ring_clk);
          #0.9;
          ring_rst_n = 1'b1;
        end
        OP_COMMIT: begin
          bit sent;
          sent = 0;
          for (int attempt = 0; attempt < 50 && !sent; attempt++) begin
            packet({2'd1, 2'd0, REG_COMMIT, 32'd1});
            if (request.send_during) begin
              packet({2'd1, 2'd0, 12'h005, 32'h0000_1111});
              packet({2'd2, 2'd0, REG_STATUS, 32'd0});
              if (answer_data[2] !== 1'b1)
                bench_error($sformatf("a write during a pending commit left STATUS %h without write refused",
                                      answer_data));
              packet({2'd2, 2'd0, REG_STATUS, 32'd0});
              if (answer_data[2] !== 1'b0)
                bench_error($sformatf("write refused still set after a STATUS read: %h", answer_data));
              packet({2'd2, 2'd0, 12'h005, 32'd0});
              if (answer_data[17:0] !== request.word[17:0])
                bench_error($sformatf("a refused write changed ARRAY_PITCH to %h", answer_data));
              sent = 1;
            end else begin
              packet({2'd2, 2'd0, REG_STATUS, 32'd0});
              if (answer_data[2] === 1'b1)
                repeat (8) @(negedge ring_clk);
              else
                sent = 1;
            end
          end
          for (int poll = 0; poll < 4000; poll++) begin
            packet({2'd2, 2'd0, REG_STATUS, 32'd0});
            if (answer_data[0] === 1'b1 && answer_data[1] === 1'b0)
              break;
            if (poll == 3999)
              bench_error($sformatf("commit never completed: STATUS %h", answer_data));
            repeat (4) @(negedge ring_clk);
          end
        end
        default: ;
      endcase
      completed = completed + 1;
    end
  end

endmodule
