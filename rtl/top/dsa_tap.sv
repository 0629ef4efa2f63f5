// IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST_START and MBIST_STATUS.
module dsa_tap
  import dsa_pkg::*;
(
  input  logic                    tck,
  input  logic                    trst_n,
  input  logic                    tms,
  input  logic                    tdi,
  output logic                    tdo,
  output logic                    start_req,
  input  logic                    start_ack,         // core domain
  input  logic                    status_done,       // core domain
  input  logic                    status_running,    // core domain
  input  logic                    status_refused,    // core domain
  input  logic [SLICES-1:0][1:0]  status_fail,       // core domain, held while done
  input  logic [SLICES-1:0][13:0] status_fail_addr   // core domain, held while done
);

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE          = 32'h0DA5_A001;
  localparam int          STATUS_BITS     = 132;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state;
  state_t state_next;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // The rest of the TAP resets synchronously in Test-Logic-Reset
  logic tap_rst_n;

  assign tap_rst_n = (state != TEST_LOGIC_RESET);

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // CORE STATUS
  logic ack_seen;
  logic done_seen;
  logic running_seen;
  logic refused_seen;

  dsa_sync u_ack_sync     (.clk(tck), .rst_n(tap_rst_n), .d(start_ack),      .q(ack_seen));
  dsa_sync u_done_sync    (.clk(tck), .rst_n(tap_rst_n), .d(status_done),    .q(done_seen));
  dsa_sync u_running_sync (.clk(tck), .rst_n(tap_rst_n), .d(status_running), .q(running_seen));
  dsa_sync u_refused_sync (.clk(tck), .rst_n(tap_rst_n), .d(status_refused), .q(refused_seen));

  // Fail bits and addresses are read only while the synchronized done flag is high
  logic [STATUS_BITS-1:0] status_word;

  assign status_word = {
    status_fail_addr & {(SLICES * 14){done_seen}},
    status_fail & {(SLICES * 2){done_seen}},
    (|status_fail) & done_seen,
    refused_seen,
    running_seen,
    done_seen
  };

  // DATA REGISTERS
  // One shift register serves every instruction, with tdi entering at the selected length.
  logic [STATUS_BITS-1:0] dr;
  logic [STATUS_BITS-1:0] dr_capture;
  logic                   one_bit;
  logic                   idcode_length;

  assign one_bit       = (instruction != IR_IDCODE) & (instruction != IR_MBIST_STATUS);
  assign idcode_length = (instruction == IR_IDCODE);

  always_comb begin
    if (instruction == IR_IDCODE) begin
      dr_capture = {{(STATUS_BITS - 32){1'b0}}, IDCODE};
    end else if (instruction == IR_MBIST_STATUS) begin
      dr_capture = status_word;
    end else begin
      dr_capture = '0;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr <= dr_capture;
    end else if (state == SHIFT_DR) begin
      for (int i = 0; i < STATUS_BITS - 1; i++) begin
        dr[i] <= dr[i+1];
      end
      dr[STATUS_BITS-1] <= tdi;
      if (idcode_length) begin
        dr[31] <= tdi;
      end
      if (one_bit) begin
        dr[0] <= tdi;
      end
    end
  end

  // MBIST START REQUEST
  // Cleared at trst_n as well, since the core samples it before TCK may have
  // run and an unknown request could start a BIST.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_req <= 1'b0;
    end else if (!tap_rst_n) begin
      start_req <= 1'b0;
    end else if (ack_seen) begin
      start_req <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_START && dr[0]) begin
      start_req <= 1'b1;
    end
  end

  // TDO changes on the falling edge of TCK
  always_ff @(negedge tck) begin
    if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= dr[0];
    end
  end

endmodule
