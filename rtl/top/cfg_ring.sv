// Configuration ring node with the ring copy of the registers and the ring side of the commit.
module cfg_ring
  import dsa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      ring_in_valid,
  input  logic [RING_BITS-1:0]      ring_in_data,
  output logic                      ring_out_valid,
  output logic [RING_BITS-1:0]      ring_out_data,
  output logic [7:0][3:0][31:0]     ring_base,
  output logic [7:0][DESC_BITS-1:0] ring_desc,
  output logic [2:0]                ring_control,
  output logic                      commit_req,
  input  logic                      commit_ack,        // core domain
  input  logic                      core_busy,         // core domain
  input  logic                      reload_req,        // core domain
  input  logic                      credit_overflow,   // core domain
  input  logic [7:0]                stale_gray         // core domain
);

  localparam logic [1:0]  CMD_NONE     = 2'd0;
  localparam logic [1:0]  CMD_WRITE    = 2'd1;
  localparam logic [1:0]  CMD_READ     = 2'd2;
  localparam logic [1:0]  CMD_RESPONSE = 2'd3;
  localparam logic [11:0] ADDR_CONTROL = 12'h040;
  localparam logic [11:0] ADDR_COMMIT  = 12'h041;
  localparam logic [11:0] ADDR_STATUS  = 12'h042;

  // CORE SIGNALS
  logic       ack_seen;
  logic       busy_seen;
  logic       reload_seen;
  logic       overflow_seen;
  logic [7:0] stale_gray_seen;

  dsa_sync u_ack_sync      (.clk(clk), .rst_n(rst_n), .d(commit_ack),      .q(ack_seen));
  dsa_sync u_busy_sync     (.clk(clk), .rst_n(rst_n), .d(core_busy),       .q(busy_seen));
  dsa_sync u_reload_sync   (.clk(clk), .rst_n(rst_n), .d(reload_req),      .q(reload_seen));
  dsa_sync u_overflow_sync (.clk(clk), .rst_n(rst_n), .d(credit_overflow), .q(overflow_seen));

  for (genvar b = 0; b < 8; b++) begin : g_stale_sync
    dsa_sync u_sync (.clk(clk), .rst_n(rst_n), .d(stale_gray[b]), .q(stale_gray_seen[b]));
  end

  logic [7:0] stale_count;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      stale_count[b] = ^(stale_gray_seen >> b);
    end
  end

  // PACKET DECODE
  logic [1:0]  command;
  logic [1:0]  hops;
  logic [11:0] address;
  logic [31:0] data;
  logic        for_us;
  logic        write;
  logic        read;

  assign command = ring_in_data[47:46];
  assign hops    = ring_in_data[45:44];
  assign address = ring_in_data[43:32];
  assign data    = ring_in_data[31:0];
  assign for_us  = ring_in_valid & (hops == 2'd0);
  assign write   = for_us & (command == CMD_WRITE);
  assign read    = for_us & (command == CMD_READ);

  // COMMIT STATE
  logic       committed;
  logic       refused;
  logic       pending;
  logic [2:0] quiet_cycles;   // core busy seen low, counted after a ring reset
  logic       settled;
  logic       reload_start;
  logic       accept;
  logic       set_write;

  assign pending      = commit_req | ack_seen;
  assign settled      = (quiet_cycles == 3'd4);
  assign reload_start = reload_seen & committed & ~pending;
  assign accept       = write & settled & ~pending & ~reload_start;
  assign set_write    = accept & ((address[11:6] == 6'd0 && address[2:0] < 3'd6) || address == ADDR_CONTROL);

  // Counted once after a ring reset, so later commits and reloads refuse writes
  // only through pending
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (!settled) begin
      quiet_cycles <= busy_seen ? 3'd0 : quiet_cycles + 3'd1;
    end
  end

  // Cleared as the ring reset is asserted, without ring_clk, since the core may
  // leave its own reset while the ring clock is stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_req <= 1'b0;
      committed  <= 1'b0;
      refused    <= 1'b0;
    end else begin
      if (commit_req && ack_seen) begin
        commit_req <= 1'b0;
        committed  <= 1'b1;
      end else if (accept && address == ADDR_COMMIT && data[0]) begin
        commit_req <= 1'b1;
      end else if (reload_start) begin
        commit_req <= 1'b1;
      end
      if (set_write) begin
        committed <= 1'b0;
      end
      if (write && !accept) begin
        refused <= 1'b1;
      end else if (read && address == ADDR_STATUS) begin
        refused <= 1'b0;
      end
    end
  end

  // RING REGISTERS
  // Data only, so they keep their contents through a ring reset.
  for (genvar d = 0; d < 8; d++) begin : g_descriptor
    for (genvar k = 0; k < 6; k++) begin : g_register
      logic register_clk;

      dsa_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (accept && address == 12'(8 * d + k)),
        .test_enable (test_enable),
        .gated_clk   (register_clk)
      );

      if (k < 4) begin : g_base
        logic [31:0] value;

        always_ff @(posedge register_clk) begin
          value <= data;
        end

        assign ring_base[d][k] = value;
      end else if (k == 4) begin : g_geometry
        logic [19:0] value;

        always_ff @(posedge register_clk) begin
          value <= {data[25:16], data[9:0]};
        end

        assign ring_desc[d][19:0] = value;
      end else begin : g_array_pitch
        logic [17:0] value;

        always_ff @(posedge register_clk) begin
          value <= data[17:0];
        end

        assign ring_desc[d][37:20] = value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && address == ADDR_CONTROL) begin
      ring_control <= data[2:0];
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    for (int d = 0; d < 8; d++) begin
      for (int k = 0; k < 4; k++) begin
        read_data = read_data | ({32{address == 12'(8 * d + k)}} & ring_base[d][k]);
      end
      read_data = read_data | ({32{address == 12'(8 * d + 4)}} & {6'd0, ring_desc[d][19:10], 6'd0, ring_desc[d][9:0]});
      read_data = read_data | ({32{address == 12'(8 * d + 5)}} & {14'd0, ring_desc[d][37:20]});
    end
    read_data = read_data | ({32{address == ADDR_CONTROL}} & {29'd0, ring_control});
    read_data = read_data | ({32{address == ADDR_STATUS}} & {16'd0, stale_count, 4'd0, overflow_seen, refused, pending, committed});
  end

  // RING NODE
  logic [RING_BITS-1:0] out_next;

  always_comb begin
    if (command == CMD_RESPONSE) begin
      out_next = ring_in_data;
    end else if (write) begin
      out_next = {CMD_NONE, ring_in_data[45:0]};
    end else if (read) begin
      out_next = {CMD_RESPONSE, ring_in_data[45:32], read_data};
    end else begin
      out_next = {command, hops - 2'd1, ring_in_data[43:0]};
    end
  end

  logic out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= out_next;
  end

  assign ring_out_valid = out_valid & rst_n;

endmodule
