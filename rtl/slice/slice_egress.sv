// Request register, fed by the coalescer and by the in-order metadata queue.
module slice_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        burst_valid,
  input  logic [59:0] burst_word,
  output logic        burst_ack,
  input  logic [1:0]  meta_push,          // index is the plane
  input  logic [59:0] meta_word [2],
  output logic        meta_room,          // both planes may push in this cycle
  output logic        req_valid,
  input  logic        req_ready,
  output logic [59:0] req_data,
  output logic        empty
);

  localparam int DEPTH = 4;

  // METADATA QUEUE
  // Reads and write-backs of both planes leave in the order they were queued,
  // so a write-back always reaches the fabric ahead of a later read of its pair.
  logic [59:0] queue [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [1:0]  pushes;
  logic        pop;

  assign meta_room = (count <= 3'd2);
  assign pushes    = {1'b0, meta_push[0]} + {1'b0, meta_push[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= 2'd0;
      tail  <= 2'd0;
      count <= 3'd0;
    end else begin
      tail  <= tail + pushes;
      head  <= head + {1'b0, pop};
      count <= count + {1'b0, pushes} - {2'd0, pop};
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    logic        gated_clk;
    logic        first;
    logic        second;
    logic [59:0] word;

    // depth goes in first when both planes push
    assign first  = (meta_push[0] || meta_push[1]) && (tail == 2'(k));
    assign second = meta_push[0] && meta_push[1] && (tail + 2'd1 == 2'(k));

    dsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (first || second),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (first) begin
        word <= meta_push[0] ? meta_word[0] : meta_word[1];
      end else begin
        word <= meta_word[1];
      end
    end

    assign queue[k] = word;
  end

  // GRANT
  // Bursts go first so that a quad's burst is never held behind the metadata
  // read of its own miss. Metadata that has lost three grants goes next.
  logic       load;
  logic       meta_want;
  logic       take_meta;
  logic       take_burst;
  logic [1:0] meta_wait;

  assign load       = !req_valid || req_ready;
  assign meta_want  = (count != 3'd0);
  assign take_meta  = load && meta_want && (!burst_valid || meta_wait == 2'd3);
  assign take_burst = load && burst_valid && !take_meta;
  assign pop        = take_meta;
  assign burst_ack  = take_burst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      meta_wait <= 2'd0;
    end else begin
      if (load) begin
        req_valid <= take_meta || take_burst;
      end
      if (take_meta) begin
        meta_wait <= 2'd0;
      end else if (take_burst && meta_want) begin
        meta_wait <= meta_wait + 2'd1;
      end
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (take_meta) begin
      req_data <= queue[head];
    end else if (take_burst) begin
      req_data <= burst_word;
    end
  end

  assign empty = !req_valid && (count == 3'd0);

endmodule
