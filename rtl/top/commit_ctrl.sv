// Core side of the commit handshake, and the reset sequence that opens the quad ports.
module commit_ctrl
  import dsa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              commit_req,      // ring domain
  output logic              commit_ack,
  output logic              busy,
  output logic              active,
  output logic              reload_req,
  input  logic              top_idle,
  input  logic              xbar_idle,
  input  logic [SLICES-1:0] slice_clean,
  input  logic [SLICES-1:0] slice_flush_done,
  input  logic              bist_active,
  output logic              flush_req,
  output logic              load,
  output logic              ports_open
);

  typedef enum logic [2:0] {
    CLEAR,
    RELOAD,
    IDLE,
    DRAIN,
    FLUSH,
    ACK
  } state_t;

  state_t     state;
  logic       request_seen;
  logic       loaded;        // a set has been loaded since reset
  logic [1:0] settle;

  dsa_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (request_seen)
  );

  // A slice may raise its clear pass a cycle after reset, so clean is read only after a
  // short hold-off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (state == CLEAR && settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  assign load = (state == FLUSH) & request_seen & (&slice_flush_done) & xbar_idle;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state  <= CLEAR;
      loaded <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          if (settle == 2'd3 && (&slice_clean)) begin
            state <= RELOAD;
          end
        end
        // A commit waits while a BIST or the clear pass after it holds the
        // SRAMs, since the flush would read the test patterns as metadata.
        RELOAD, IDLE: begin
          if (request_seen && !bist_active) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!request_seen) begin
            state <= loaded ? IDLE : RELOAD;
          end else if (top_idle && !bist_active) begin
            state <= FLUSH;
          end
        end
        // A slice's flush scan, once started, runs to its end, so a withdrawn
        // commit keeps the ports closed until every scan and its write-backs are out.
        FLUSH: begin
          if (!request_seen) begin
            if ((&slice_flush_done) && xbar_idle) begin
              state <= loaded ? IDLE : RELOAD;
            end
          end else if (load) begin
            state  <= ACK;
            loaded <= 1'b1;
          end
        end
        ACK: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= CLEAR;
        end
      endcase
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
      busy       <= 1'b0;
      reload_req <= 1'b0;
    end else begin
      commit_ack <= (state == ACK) ? request_seen : load;
      busy       <= active;
      reload_req <= (state == RELOAD);
    end
  end

  // A commit and a BIST start can leave idle in the same cycle. The BIST then
  // sees the commit here, without the delay of busy, and refuses.
  assign active     = (state == DRAIN) | (state == FLUSH) | (state == ACK);
  assign flush_req  = (state == FLUSH);
  assign ports_open = (state == IDLE);

endmodule
