module dsa_tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  import dsa_tb_pkg::*;

  bit running = 1'b1;

  // CLOCK
  // Stops only while low, so a stopped TCK never leaves a short pulse.
  initial begin
    tck    = 1'b0;
    tms    = 1'b1;
    tdi    = 1'b0;
    trst_n = 1'b0;
    #3.1;
    forever begin
      #10;
      if (tck)
        tck = 1'b0;
      else if (running)
        tck = 1'b1;
    end
  end

  // REQUESTS
  localparam int OP_RESET_TMS     = 0;
  localparam int OP_RESET_STOPPED = 1;
  localparam int OP_RELEASE       = 2;
  localparam int OP_IDCODE        = 3;   // from Test-Logic-Reset or Run-Test/Idle
  localparam int OP_BYPASS        = 4;
  localparam int OP_MBIST_START   = 5;
  localparam int OP_MBIST_STATUS  = 6;
  localparam int OP_STATUS_PART   = 7;   // leaves the TAP in Shift-DR
  localparam int OP_PAUSED        = 8;   // IDCODE and an undefined code, both scans paused halfway
  localparam int OP_IDCODE_LONG   = 9;   // 48 bits through IDCODE
  localparam int OP_RESET_HOLD    = 10;  // TCK stopped and trst_n left asserted until OP_RELEASE
  localparam int OP_STATUS_FLAGS  = 11;  // the four flags at the start of MBIST_STATUS
  localparam int OP_IDLE          = 12;  // 64 TCK cycles in Run-Test/Idle

  int           requests [$];
  int           issued    = 0;
  int           completed = 0;
  logic [131:0] result    = '0;

  task automatic access(input int op, output logic [131:0] value);
    int ticket;
    ticket = issued;
    issued = issued + 1;
    requests.push_back(op);
    wait (completed > ticket);
    value = result;
  endtask

  task automatic run(input int op);
    logic [131:0] value;
    access(op, value);
  endtask

  task automatic mbist_status(output logic [131:0] status);
    access(OP_MBIST_STATUS, status);
  endtask

  // ONE TCK CYCLE
  task automatic step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // At most eight steps, one TMS bit each
  task automatic steps(input logic [7:0] modes, input int count);
    logic out;
    for (int index = 0; index < count; index++)
      step(modes[index], 1'b0, out);
  endtask

  // Instruction scan
  task automatic shift_ir(input logic [3:0] code);
    logic [3:0] captured;
    logic       out;
    steps(8'b0000_0011, 4);
    for (int index = 0; index < 4; index++) begin
      step(index == 3, code[index], out);
      captured[index] = out;
    end
    steps(8'b0000_0001, 2);
    if (captured !== 4'b0001)
      bench_error($sformatf("TAP instruction register captured %b, not 0001", captured));
  endtask

  task automatic shift_dr(input int length, input logic [159:0] data_in, input bit finish,
                          output logic [159:0] data_out);
    logic out;
    data_out = '0;
    steps(8'b0000_0001, 3);
    for (int index = 0; index < length; index++) begin
      step(finish && index == length - 1, data_in[index], out);
      data_out[index] = out;
    end
    if (finish)
      steps(8'b0000_0001, 2);
  endtask

  // SERVICE
  initial begin
    forever begin
      int           op;
      logic [131:0] value;
      logic [159:0] wide;
      wait (requests.size() > 0);
      op    = requests.pop_front();
      value = '0;
      wide  = '0;
      case (op)
        OP_RESET_TMS:
          steps(8'b0001_1111, 6);
        OP_RESET_STOPPED: begin
          // TAP reset with TCK stopped
          @(negedge tck);
          running = 1'b0;
          #13;
          trst_n = 1'b0;
          #41;
          trst_n = 1'b1;
          #7;
          tms     = 1'b0;
          tdi     = 1'b0;
          running = 1'b1;
        end
        OP_RESET_HOLD: begin
          @(negedge tck);
          running = 1'b0;
          #13;
          trst_n = 1'b0;
        end
        OP_RELEASE: begin
          #20;
          trst_n  = 1'b1;
          running = 1'b1;
          steps(8'b0001_1111, 6);
        end
        OP_IDCODE: begin
          shift_dr(32, '0, 1, wide);
          value = wide[131:0];
          if (value[31:0] !== IDCODE_VALUE)
            bench_error($sformatf("IDCODE reads %h, not %h", value[31:0], IDCODE_VALUE));
        end
        OP_BYPASS: begin
          shift_ir(IR_BYPASS);
          shift_dr(9, 160'h0B5, 1, wide);
          value = wide[131:0];
          if (value[8:0] !== 9'h16A)
            bench_error($sformatf("BYPASS shifted out %h, expected %h", value[8:0], 9'h16A));
          shift_ir(IR_IDCODE);
        end
        OP_MBIST_START: begin
          shift_ir(IR_MBIST_START);
          shift_dr(1, 160'h1, 1, wide);
          value = wide[131:0];
        end
        // TDI comes back after exactly 132 bits
        OP_MBIST_STATUS: begin
          shift_ir(IR_MBIST_STATUS);
          shift_dr(148, 160'h5A3C, 1, wide);
          value = wide[131:0];
          if (wide[147:132] !== 16'h5A3C)
            bench_error($sformatf("MBIST_STATUS gave back TDI bits %h after 132 cycles, not 5a3c", wide[147:132]));
        end
        OP_PAUSED: begin
          logic       out;
          logic [3:0] captured;
          logic [3:0] undefined;
          undefined = 4'b0101;

          // Instruction 0101 through Pause-IR and Exit2-IR, then BYPASS behaviour
          steps(8'b0000_0011, 4);
          for (int index = 0; index < 4; index++) begin
            step(index == 1 || index == 3, undefined[index], out);
            captured[index] = out;
            if (index == 1)
              steps(8'b0000_0100, 4);
          end
          steps(8'b0000_0001, 2);
          if (captured !== 4'b0001)
            bench_error($sformatf("TAP instruction register captured %b through Pause-IR, not 0001", captured));
          shift_dr(5, 160'h13, 1, wide);
          value = wide[131:0];
          if (value[4:0] !== 5'h06)
            bench_error($sformatf("undefined instruction 0101 shifted out %h, not as BYPASS", value[4:0]));

          // IDCODE through Pause-DR and Exit2-DR
          shift_ir(IR_IDCODE);
          steps(8'b0000_0001, 3);
          for (int index = 0; index < 32; index++) begin
            step(index == 15 || index == 31, 1'b0, out);
            value[index] = out;
            if (index == 15)
              steps(8'b0000_0100, 4);
          end
          steps(8'b0000_0001, 2);
          if (value[31:0] !== IDCODE_VALUE)
            bench_error($sformatf("IDCODE reads %h through Pause-DR, not %h", value[31:0], IDCODE_VALUE));
        end
        OP_IDCODE_LONG: begin
          shift_ir(IR_IDCODE);
          shift_dr(48, 160'hB38D, 1, wide);
          value = 132'(wide);
          if (wide[31:0] !== IDCODE_VALUE)
            bench_error($sformatf("IDCODE reads %h in a 48-bit scan, not %h", wide[31:0], IDCODE_VALUE));
          if (wide[47:32] !== 16'hB38D)
            bench_error($sformatf("IDCODE gave back TDI bits %h after 32 cycles, not b38d", wide[47:32]));
        end
        OP_STATUS_FLAGS: begin
          shift_ir(IR_MBIST_STATUS);
          shift_dr(4, '0, 1, wide);
          value = 132'(wide[3:0]);
          shift_ir(IR_IDCODE);
        end
        OP_IDLE:
          repeat (8) steps(8'b0000_0000, 8);
        OP_STATUS_PART: begin
          shift_ir(IR_MBIST_STATUS);
          shift_dr(60, '0, 0, wide);
          value = wide[131:0];
        end
        default: ;
      endcase
      result    = value;
      completed = completed + 1;
    end
  end

endmodule
