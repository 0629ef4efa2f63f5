// March C- engine for the two metadata SRAMs of a slice, run at speed.
module slice_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_run,
  output logic        bist_done,
  output logic [1:0]  bist_fail,
  output logic [13:0] bist_fail_addr,
  output logic        bist_active,
  output logic        ram_ce,
  output logic        ram_we,
  output logic [6:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] depth_rdata,
  input  logic [63:0] stencil_rdata
);

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH,
    DONE
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [6:0] address;
  logic       write_phase;
  logic       check;
  logic       check_value;
  logic [6:0] check_address;

  logic       descending;
  logic       read_value;
  logic       write_value;
  logic       read_op;
  logic       write_op;
  logic       step_address;
  logic       last_address;
  logic [1:0] mismatch;

  // ELEMENT DECODE
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign read_value  = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);

  assign read_op      = (state == RUN) && (element != 3'd0) && !write_phase;
  assign write_op     = (state == RUN) && ((element == 3'd0) || write_phase);
  assign step_address = (state == RUN) && ((element == 3'd0) || (element == 3'd5) || write_phase);
  assign last_address = descending ? (address == 7'd0) : (address == 7'd127);

  // SRAM PORT
  assign bist_active = bist_run;
  assign ram_ce      = read_op || write_op;
  assign ram_we      = write_op;
  assign ram_addr    = address;
  assign ram_wdata   = {64{write_value}};

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= 3'd0;
      address     <= 7'd0;
      write_phase <= 1'b0;
    end else if (!bist_run) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          state       <= RUN;
          element     <= 3'd0;
          address     <= 7'd0;
          write_phase <= 1'b0;
        end
        RUN: begin
          if (element != 3'd0 && element != 3'd5) begin
            write_phase <= !write_phase;
          end
          if (step_address && last_address) begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
            if (element == 3'd5) begin
              state <= FINISH;
            end
          end else if (step_address) begin
            address <= descending ? address - 7'd1 : address + 7'd1;
          end
        end
        FINISH: begin
          state <= DONE;
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  assign bist_done = (state == DONE) && bist_run;

  // READ CHECK
  // Read data is compared in the cycle after its read, while the write of the
  // same word is launched.
  assign mismatch[0] = check && (depth_rdata != {64{check_value}});
  assign mismatch[1] = check && (stencil_rdata != {64{check_value}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check          <= 1'b0;
      bist_fail      <= 2'b00;
      bist_fail_addr <= 14'd0;
    end else begin
      check <= read_op && bist_run;
      if (bist_run && state == IDLE) begin
        bist_fail      <= 2'b00;
        bist_fail_addr <= 14'd0;
      end
      if (mismatch[0] && !bist_fail[0]) begin
        bist_fail[0]        <= 1'b1;
        bist_fail_addr[6:0] <= check_address;
      end
      if (mismatch[1] && !bist_fail[1]) begin
        bist_fail[1]         <= 1'b1;
        bist_fail_addr[13:7] <= check_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_op) begin
      check_value   <= read_value;
      check_address <= address;
    end
  end

endmodule
