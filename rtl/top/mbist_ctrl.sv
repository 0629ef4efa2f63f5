// Starts the slice BIST engines on a TAP request and holds their results for the TAP.
module mbist_ctrl
  import dsa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     start_req,       // TAP domain
  output logic                     start_ack,
  input  logic                     top_idle,
  input  logic                     xbar_idle,
  input  logic [SLICES-1:0]        slice_clean,
  input  logic                     commit_active,
  output logic                     ports_open,
  output logic                     active,
  output logic                     bist_run,
  input  logic [SLICES-1:0]        bist_done,
  input  logic [SLICES-1:0][1:0]   bist_fail,
  input  logic [SLICES-1:0][13:0]  bist_fail_addr,
  output logic                     status_done,
  output logic                     status_refused,
  output logic [SLICES-1:0][1:0]   status_fail,
  output logic [SLICES-1:0][13:0]  status_fail_addr
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    RUN,
    RECOVER
  } state_t;

  state_t     state;
  logic       start_seen;
  logic [1:0] settle;
  logic [5:0] wait_cycles;
  logic       drained;

  // Level handshake: the TAP holds start_req until it sees start_ack, so a TAP reset
  // cannot raise a second start.
  dsa_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_req),
    .q     (start_seen)
  );

  // START DECISION
  // HOLD closes the quad ports first, so no quad can be taken in the cycle of
  // the decision. The start is accepted once the block is drained and flushed
  // and no commit is under way, and refused if that has not happened within 64
  // cycles, after which the ports open again.
  assign drained = top_idle & xbar_idle & (&slice_clean) & ~commit_active & (wait_cycles != 6'd0);

  always_ff @(posedge clk) begin
    if (state != HOLD) begin
      wait_cycles <= '0;
    end else begin
      wait_cycles <= wait_cycles + 6'd1;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      start_ack      <= 1'b0;
      bist_run       <= 1'b0;
      settle         <= '0;
      status_done    <= 1'b0;
      status_refused <= 1'b0;
    end else begin
      if (!start_seen) begin
        start_ack <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start_seen && !start_ack) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (drained) begin
            start_ack      <= 1'b1;
            state          <= RUN;
            bist_run       <= 1'b1;
            status_done    <= 1'b0;
            status_refused <= 1'b0;
          end else if (wait_cycles == 6'd63) begin
            start_ack      <= 1'b1;
            state          <= IDLE;
            status_refused <= 1'b1;
          end
        end
        RUN: begin
          if (&bist_done) begin
            state       <= RECOVER;
            bist_run    <= 1'b0;
            status_done <= 1'b1;
            settle      <= '0;
          end
        end
        RECOVER: begin
          if (settle != 2'd3) begin
            settle <= settle + 2'd1;
          end else if (&slice_clean) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULTS
  // Left without reset, because the TAP reads them only while done is high
  logic result_clk;

  dsa_clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((state == RUN) && (&bist_done)),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    status_fail      <= bist_fail;
    status_fail_addr <= bist_fail_addr;
  end

  assign ports_open = (state == IDLE);
  assign active     = (state != IDLE);

endmodule
