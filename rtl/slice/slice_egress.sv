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
  // read of its own miss. Metadata that has lost three grants goes next. A word
  // is taken only while the spare register is empty, so the grant never waits
  // for req_ready, which arrives late from the crossbar.
  logic        room;
  logic        meta_want;
  logic        take_meta;
  logic        take_burst;
  logic        take;
  logic        head_load;
  logic [1:0]  meta_wait;
  logic [59:0] grant_word;
  logic        spare_valid;
  logic [59:0] spare_data;

  assign room       = !spare_valid;
  assign meta_want  = (count != 3'd0);
  assign take_meta  = room && meta_want && (!burst_valid || meta_wait == 2'd3);
  assign take_burst = room && burst_valid && !take_meta;
  assign take       = take_meta || take_burst;
  assign grant_word = take_meta ? queue[head] : burst_word;
  assign pop        = take_meta;
  assign burst_ack  = take_burst;
  assign head_load  = !req_valid || req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid   <= 1'b0;
      spare_valid <= 1'b0;
      meta_wait   <= 2'd0;
    end else begin
      if (head_load) begin
        req_valid <= spare_valid || take;
      end
      spare_valid <= spare_valid ? !head_load : (take && !head_load);
      if (take_meta) begin
        meta_wait <= 2'd0;
      end else if (take_burst && meta_want) begin
        meta_wait <= meta_wait + 2'd1;
      end
    end
  end

  // REQUEST AND SPARE REGISTERS
  // The spare register holds a word taken while the request register waits.
  // It goes out next, ahead of any new grant.
  always_ff @(posedge clk) begin
    if (head_load && (spare_valid || take)) begin
      req_data <= spare_valid ? spare_data : grant_word;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !head_load) begin
      spare_data <= grant_word;
    end
  end

  assign empty = !req_valid && (count == 3'd0);

endmodule
