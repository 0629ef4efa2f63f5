// Metadata cache of one plane: tile buffer, miss entries and the SRAM sequencing.
module meta_cache #(
  parameter logic PLANE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        generation,
  input  logic        pair,
  // S3 lookup
  input  logic        lookup_valid,
  input  logic        lookup_write,
  input  logic [2:0]  lookup_surface,
  input  logic [17:0] lookup_block,
  input  logic [4:0]  lookup_bit,
  input  logic [21:0] lookup_offset,
  input  logic [3:0]  lookup_quad,
  // S4 part to the coalescer
  output logic        part_valid,
  output logic        part_write,
  output logic [2:0]  part_surface,
  output logic [21:0] part_offset,
  output logic [3:0]  part_quad,
  output logic [4:0]  part_bit,
  // S5 metadata result of the part placed in the cycle before
  output logic        result_clear,
  output logic        result_pending,
  output logic [1:0]  result_entry,
  // S3 address of the part that reaches S4 next
  output logic [2:0]  next_surface,
  output logic [21:0] next_offset,
  // install result for pending reads
  output logic        resolve_valid,
  output logic [1:0]  resolve_entry,
  output logic [31:0] resolve_bits,
  // fill
  input  logic        fill_valid,
  input  logic [31:0] fill_data,
  input  logic [1:0]  fill_entry,
  input  logic        fill_generation,
  output logic        stale_fill,
  // metadata request queue
  input  logic        meta_room,
  output logic        meta_push,
  output logic [59:0] meta_word,
  // control
  input  logic        upstream_idle,
  input  logic        flush_req,
  output logic        flush_done,
  input  logic        bist_active,
  output logic        cleared,
  output logic        room,
  output logic        quiet,
  output logic        written,
  // SRAM
  output logic        ram_ce,
  output logic        ram_we,
  output logic [6:0]  ram_addr,
  output logic [63:0] ram_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ram_rdata       // member B repeats member A's tag, valid and dirty
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int TILES  = 8;
  localparam int MISSES = 4;

  typedef enum logic [2:0] {
    MISS_IDLE,
    MISS_RESERVED,   // held for the S4 tag compare of a tile change
    MISS_SEND,
    MISS_WAIT,
    MISS_FILLED
  } miss_state_t;

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_CLEAN,
    FLUSH_READ,
    FLUSH_CHECK,
    FLUSH_DONE
  } flush_state_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [6:0] index_of(input logic [20:0] key);
    return key[8:2];
  endfunction

  function automatic logic [13:0] tag_of(input logic [20:0] key);
    return {key[20:18], key[17:9], key[1:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Both members carry the same tag, valid and dirty bits
  function automatic logic [63:0] word_of(input logic [20:0] key, input logic [31:0] bits, input logic dirty);
    return {bits[31:16], dirty, 1'b1, tag_of(key), bits[15:0], dirty, 1'b1, tag_of(key)};
  endfunction

  // TILE BUFFER
  logic [TILES-1:0]  tb_valid;
  logic [TILES-1:0]  tb_load;       // SRAM tag compare still to come
  logic [TILES-1:0]  tb_dirty;      // newer than the SRAM word
  logic [20:0]       tb_key [TILES];
  logic [31:0]       tb_bits [TILES];
  logic [TILES-1:0][TILES-1:0] tb_older;  // tb_older[i][j]: tile i was used before tile j

  // MISS ENTRIES
  miss_state_t       miss_state [MISSES];
  logic [20:0]       miss_key [MISSES];
  logic [31:0]       miss_written [MISSES];
  logic [31:0]       miss_fill [MISSES];

  // S4 AND S5 REGISTERS
  logic        s4_valid;
  logic        s4_write;
  logic [2:0]  s4_surface;
  logic [21:0] s4_offset;
  logic [3:0]  s4_quad;
  logic [4:0]  s4_bit;
  logic [13:0] s4_tag;
  logic        s4_load;
  logic        s4_follow;
  logic        s4_pending;
  logic        s4_clear;
  logic [2:0]  s4_tile;
  logic [1:0]  s4_entry;

  logic        s5_valid;
  logic [4:0]  s5_bit;
  logic        s5_clear;
  logic        s5_pending;
  logic [1:0]  s5_entry;

  // ENGINES
  logic         clearing;
  logic [6:0]   clear_index;
  logic         install_write;   // second cycle of an install
  logic [1:0]   install_entry;
  flush_state_t flush_state;
  logic [6:0]   flush_index;

  // S3 LOOKUP
  logic [20:0]      lookup_key;
  logic [TILES-1:0] tb_match;
  logic [TILES-1:0] tb_bit;
  logic [MISSES-1:0] miss_match;
  logic             hit_ready;
  logic             hit_load;
  logic             hit_miss;
  logic             change;
  logic [2:0]       hit_tile;
  logic [1:0]       hit_entry;
  logic [31:0]      lookup_mask;

  assign lookup_key  = {lookup_surface, lookup_block};
  assign lookup_mask = 32'd1 << lookup_bit;

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      tb_match[i] = tb_valid[i] && (tb_key[i] == lookup_key);
      tb_bit[i]   = tb_bits[i][lookup_bit];
    end
    for (int m = 0; m < MISSES; m++) begin
      miss_match[m] = (miss_state[m] == MISS_SEND || miss_state[m] == MISS_WAIT || miss_state[m] == MISS_FILLED)
                      && (miss_key[m] == lookup_key);
    end
  end

  assign hit_ready = lookup_valid && |(tb_match & ~tb_load);
  assign hit_load  = lookup_valid && |(tb_match & tb_load);
  assign hit_miss  = lookup_valid && |miss_match;
  assign change    = lookup_valid && !(|tb_match) && !(|miss_match);

  always_comb begin
    hit_tile  = 3'd0;
    hit_entry = 2'd0;
    for (int i = 0; i < TILES; i++) begin
      if (tb_match[i]) begin
        hit_tile = 3'(i);
      end
    end
    for (int m = 0; m < MISSES; m++) begin
      if (miss_match[m]) begin
        hit_entry = 2'(m);
      end
    end
  end

  // VICTIM CHOICE
  // Only an empty entry or a clean ready one may be replaced, so a tile change
  // never needs the SRAM port for a write-back. Empty entries go first, then
  // the least recently used.
  logic [TILES-1:0] evictable;
  logic [TILES-1:0] victim;
  logic [2:0]       victim_tile;
  logic [3:0]       evictable_count;

  assign evictable = ~tb_valid | (~tb_load & ~tb_dirty);

  always_comb begin
    evictable_count = 4'd0;
    for (int i = 0; i < TILES; i++) begin
      evictable_count = evictable_count + {3'd0, evictable[i]};
    end
    for (int i = 0; i < TILES; i++) begin
      victim[i] = evictable[i];
      for (int j = 0; j < TILES; j++) begin
        if (j != i && evictable[j]) begin
          if ((!tb_valid[j] && tb_valid[i]) || (tb_valid[j] == tb_valid[i] && tb_older[j][i])) begin
            victim[i] = 1'b0;
          end
        end
      end
    end
    victim_tile = 3'd0;
    for (int i = 0; i < TILES; i++) begin
      if (victim[i]) begin
        victim_tile = 3'(i);
      end
    end
  end

  // MISS ENTRY CHOICE
  logic [1:0] free_entry;
  logic [2:0] free_count;
  logic       any_filled;
  logic [1:0] filled_entry;
  logic       any_send;
  logic [1:0] send_entry;

  always_comb begin
    free_entry   = 2'd0;
    free_count   = 3'd0;
    any_filled   = 1'b0;
    filled_entry = 2'd0;
    any_send     = 1'b0;
    send_entry   = 2'd0;
    for (int m = MISSES - 1; m >= 0; m--) begin
      if (miss_state[m] == MISS_IDLE) begin
        free_entry = 2'(m);
      end
      if (miss_state[m] == MISS_FILLED) begin
        any_filled   = 1'b1;
        filled_entry = 2'(m);
      end
      if (miss_state[m] == MISS_SEND) begin
        any_send   = 1'b1;
        send_entry = 2'(m);
      end
    end
    for (int m = 0; m < MISSES; m++) begin
      free_count = free_count + {2'd0, miss_state[m] == MISS_IDLE};
    end
  end

  // S4 TAG COMPARE AND HIT SELECT
  logic [31:0] sram_bits;
  logic        sram_hit;
  logic        s3_touches_load;   // an S3 write lands in the tile being compared
  logic [31:0] load_written;
  logic        s4_result_pending;
  logic        s4_result_clear;

  assign sram_bits = {ram_rdata[63:48], ram_rdata[31:16]};
  assign sram_hit  = ram_rdata[14] && (ram_rdata[13:0] == s4_tag);

  assign s3_touches_load = hit_load && lookup_write && (hit_tile == s4_tile);
  assign load_written    = tb_bits[s4_tile] | (s3_touches_load ? lookup_mask : 32'd0);

  always_comb begin
    s4_result_pending = s4_pending;
    s4_result_clear   = s4_clear;
    if (s4_load && !s4_write) begin
      s4_result_pending = !sram_hit;
      s4_result_clear   = !sram_bits[s4_bit];
    end
    if (s4_follow) begin
      if (tb_valid[s4_tile] && !tb_load[s4_tile]) begin
        s4_result_pending = 1'b0;
        s4_result_clear   = !tb_bits[s4_tile][s4_bit];
      end else begin
        s4_result_pending = !miss_written[s4_entry][s4_bit];
        s4_result_clear   = 1'b0;
      end
    end
  end

  // SRAM PORT
  // Order: clear pass, S3 tile change, install, write-back of a dirty tile,
  // flush scan. An install runs only while S3 is empty, which room arranges.
  logic        install_start;
  logic        install_done;
  logic        clean_go;
  logic [2:0]  clean_tile;
  logic        any_dirty;
  logic        port_taken;
  logic        flush_read;
  logic        flush_check;
  logic        flush_push;

  always_comb begin
    any_dirty  = 1'b0;
    clean_tile = 3'd0;
    for (int i = TILES - 1; i >= 0; i--) begin
      if (tb_valid[i] && !tb_load[i] && tb_dirty[i]) begin
        any_dirty  = 1'b1;
        clean_tile = 3'(i);
      end
    end
  end

  assign install_start = !clearing && !install_write && any_filled && !lookup_valid && !(s4_valid && s4_load);
  assign install_done  = install_write && meta_room && !lookup_valid;

  assign clean_go = !clearing && !change && !install_start && !install_write && any_dirty
                    && (evictable_count <= 4'd2 || flush_state == FLUSH_CLEAN);

  // The scan takes the port only when nothing ahead of it in the order does, and
  // moves on only with a read or write that it was given. The port's own order
  // below needs only the state, since the scan comes last in it.
  assign port_taken  = clearing || change || install_start || install_done || clean_go;
  assign flush_read  = (flush_state == FLUSH_READ) && meta_room && !port_taken;
  assign flush_check = (flush_state == FLUSH_CHECK) && meta_room && !port_taken;

  // victim of an install
  logic [31:0] victim_word_bits;
  logic [TILES-1:0] victim_held;
  logic        victim_in_buffer;
  logic [2:0]  victim_held_tile;
  logic [20:0] victim_key;
  logic [31:0] victim_bits;
  logic        victim_dirty;
  logic [20:0] install_key;
  logic [31:0] install_bits;

  assign install_key  = miss_key[install_entry];
  assign install_bits = miss_fill[install_entry] | miss_written[install_entry];

  always_comb begin
    victim_held_tile = 3'd0;
    for (int i = 0; i < TILES; i++) begin
      victim_held[i] = tb_valid[i] && !tb_load[i] && (index_of(tb_key[i]) == index_of(install_key));
      if (victim_held[i]) begin
        victim_held_tile = 3'(i);
      end
    end
  end

  assign victim_in_buffer = |victim_held;
  assign victim_word_bits = {ram_rdata[63:48], ram_rdata[31:16]};
  assign victim_key       = victim_in_buffer ? tb_key[victim_held_tile]
                                             : {ram_rdata[13:11], ram_rdata[10:2], index_of(install_key), ram_rdata[1:0]};
  assign victim_bits      = victim_in_buffer ? tb_bits[victim_held_tile] : victim_word_bits;
  assign victim_dirty     = ram_rdata[14] && (ram_rdata[15] || (victim_in_buffer && tb_dirty[victim_held_tile]));

  always_comb begin
    ram_ce    = 1'b0;
    ram_we    = 1'b0;
    ram_addr  = lookup_block[8:2];
    ram_wdata = 64'd0;
    if (clearing) begin
      ram_ce    = !bist_active;
      ram_we    = 1'b1;
      ram_addr  = clear_index;
    end else if (change) begin
      ram_ce    = 1'b1;
    end else if (install_start) begin
      ram_ce    = 1'b1;
      ram_addr  = index_of(miss_key[filled_entry]);
    end else if (install_done) begin
      ram_ce    = 1'b1;
      ram_we    = 1'b1;
      ram_addr  = index_of(install_key);
      ram_wdata = word_of(install_key, install_bits, |miss_written[install_entry]);
    end else if (clean_go) begin
      ram_ce    = 1'b1;
      ram_we    = 1'b1;
      ram_addr  = index_of(tb_key[clean_tile]);
      ram_wdata = word_of(tb_key[clean_tile], tb_bits[clean_tile], 1'b1);
    end else if (flush_state == FLUSH_READ && meta_room) begin
      ram_ce    = 1'b1;
      ram_addr  = flush_index;
    end else if (flush_state == FLUSH_CHECK && meta_room) begin
      ram_ce    = 1'b1;
      ram_we    = 1'b1;
      ram_addr  = flush_index;
    end
  end

  // METADATA REQUESTS
  // One push a cycle: the install's victim, then the flush scan, then a read.
  logic        send_go;
  logic        scan_dirty;
  logic [20:0] scan_key;

  assign scan_dirty = ram_rdata[14] && ram_rdata[15];
  assign scan_key   = {ram_rdata[13:11], ram_rdata[10:2], flush_index, ram_rdata[1:0]};
  assign flush_push = flush_check && scan_dirty;
  assign send_go    = meta_room && any_send && !install_write && flush_state != FLUSH_CHECK;

  // Both kinds name their plane in offset[21], where the crossbar picks the base
  always_comb begin
    meta_push = 1'b0;
    meta_word = {dsa_pkg::KIND_META_READ, miss_key[send_entry][20:18], PLANE, 3'd0, miss_key[send_entry][17:0],
                 27'd0, PLANE, send_entry, generation, pair};
    if (install_done && victim_dirty) begin
      meta_push = 1'b1;
      meta_word = {dsa_pkg::KIND_META_WRITE, victim_key[20:18], PLANE, 2'b00, victim_key[17:0], pair, victim_bits};
    end else if (flush_push) begin
      meta_push = 1'b1;
      meta_word = {dsa_pkg::KIND_META_WRITE, scan_key[20:18], PLANE, 2'b00, scan_key[17:0], pair,
                   ram_rdata[63:48], ram_rdata[31:16]};
    end else if (send_go) begin
      meta_push = 1'b1;
    end
  end

  // FILL
  logic fill_take;

  assign fill_take  = fill_valid && (miss_state[fill_entry] == MISS_WAIT) && (fill_generation == generation);
  assign stale_fill = fill_valid && !fill_take;

  // TILE BUFFER UPDATE
  logic             flush_invalidate;
  logic [TILES-1:0] tb_update;
  logic [20:0]      tb_key_next [TILES];
  logic [31:0]      tb_bits_next [TILES];
  logic [TILES-1:0] tb_valid_next;
  logic [TILES-1:0] tb_load_next;
  logic [TILES-1:0] tb_dirty_next;
  logic             touch;
  logic [2:0]       touch_tile;

  assign flush_invalidate = (flush_state == FLUSH_CLEAN) && !any_dirty;

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      tb_update[i]     = 1'b0;
      tb_key_next[i]   = lookup_key;
      tb_bits_next[i]  = tb_bits[i];
      tb_valid_next[i] = tb_valid[i];
      tb_load_next[i]  = tb_load[i];
      tb_dirty_next[i] = tb_dirty[i];

      if (change && victim_tile == 3'(i)) begin
        tb_update[i]     = 1'b1;
        tb_valid_next[i] = 1'b1;
        tb_load_next[i]  = 1'b1;
        tb_bits_next[i]  = lookup_write ? lookup_mask : 32'd0;
        tb_dirty_next[i] = lookup_write;
      end else begin
        if (s4_valid && s4_load && s4_tile == 3'(i)) begin
          if (sram_hit) begin
            tb_update[i]     = 1'b1;
            tb_load_next[i]  = 1'b0;
            tb_bits_next[i]  = load_written | sram_bits;
            tb_dirty_next[i] = tb_dirty[i] || s3_touches_load;
          end else begin
            tb_valid_next[i] = 1'b0;
          end
        end else if (lookup_valid && lookup_write && tb_match[i]) begin
          tb_update[i]     = 1'b1;
          tb_bits_next[i]  = tb_bits[i] | lookup_mask;
          tb_dirty_next[i] = 1'b1;
        end
        if (clean_go && clean_tile == 3'(i) && !(lookup_valid && lookup_write && tb_match[i])) begin
          tb_dirty_next[i] = 1'b0;
        end
        if (install_done && victim_held[i]) begin
          tb_valid_next[i] = 1'b0;
        end
      end

      if (clearing || flush_invalidate) begin
        tb_valid_next[i] = 1'b0;
      end
    end
  end

  assign touch      = change || hit_ready || hit_load;
  assign touch_tile = change ? victim_tile : hit_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_valid <= '0;
      tb_load  <= '0;
      tb_dirty <= '0;
    end else begin
      tb_valid <= tb_valid_next;
      tb_load  <= tb_load_next;
      tb_dirty <= tb_dirty_next;
    end
  end

  for (genvar i = 0; i < TILES; i++) begin : g_tile
    logic gated_clk;

    dsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (tb_update[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [20:0] key;
    logic [31:0] bits;

    always_ff @(posedge gated_clk) begin
      if (change && victim_tile == 3'(i)) begin
        key <= tb_key_next[i];
      end
      bits <= tb_bits_next[i];
    end

    assign tb_key[i]  = key;
    assign tb_bits[i] = bits;
  end

  // LEAST RECENTLY USED ORDER
  // A touched tile becomes the most recently used.
  age_order #(.ENTRIES(TILES), .RESET_VALUE(1'b1)) u_lru (
    .clk    (clk),
    .rst_n  (rst_n),
    .first  (touch ? TILES'(1) << touch_tile : '0),
    .second ('0),
    .older  (tb_older)
  );

  // MISS ENTRY UPDATE
  logic [MISSES-1:0] miss_update;
  miss_state_t       miss_state_next [MISSES];
  logic [20:0]       miss_key_next [MISSES];
  logic [31:0]       miss_written_next [MISSES];

  always_comb begin
    for (int m = 0; m < MISSES; m++) begin
      miss_update[m]       = 1'b0;
      miss_state_next[m]   = miss_state[m];
      miss_key_next[m]     = tb_key[s4_tile];
      miss_written_next[m] = miss_written[m];

      if (change && free_entry == 2'(m)) begin
        miss_state_next[m] = MISS_RESERVED;
      end
      if (s4_valid && s4_load && s4_entry == 2'(m)) begin
        if (sram_hit) begin
          miss_state_next[m] = MISS_IDLE;
        end else begin
          miss_update[m]       = 1'b1;
          miss_state_next[m]   = MISS_SEND;
          miss_written_next[m] = load_written;
        end
      end
      if (lookup_valid && lookup_write && miss_match[m]) begin
        miss_update[m]       = 1'b1;
        miss_written_next[m] = miss_written[m] | lookup_mask;
      end
      if (send_go && send_entry == 2'(m)) begin
        miss_state_next[m] = MISS_WAIT;
      end
      if (fill_take && fill_entry == 2'(m)) begin
        miss_state_next[m] = MISS_FILLED;
      end
      if (install_done && install_entry == 2'(m)) begin
        miss_state_next[m] = MISS_IDLE;
      end
      if (clearing) begin
        miss_state_next[m] = MISS_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < MISSES; m++) begin
        miss_state[m] <= MISS_IDLE;
      end
    end else begin
      for (int m = 0; m < MISSES; m++) begin
        miss_state[m] <= miss_state_next[m];
      end
    end
  end

  for (genvar m = 0; m < MISSES; m++) begin : g_miss
    logic gated_clk;

    dsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (miss_update[m] || (fill_take && fill_entry == 2'(m))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [20:0] key;
    logic [31:0] bits_written;
    logic [31:0] bits_filled;

    always_ff @(posedge gated_clk) begin
      if (s4_valid && s4_load && s4_entry == 2'(m)) begin
        key <= miss_key_next[m];
      end
      if (miss_update[m]) begin
        bits_written <= miss_written_next[m];
      end
      if (fill_take && fill_entry == 2'(m)) begin
        bits_filled <= fill_data;
      end
    end

    assign miss_key[m]     = key;
    assign miss_written[m] = bits_written;
    assign miss_fill[m]    = bits_filled;
  end

  // INSTALL
  // The first cycle reads the victim word, the second writes the new word and
  // queues the victim's write-back. A full request queue cancels the second
  // cycle, and the install starts again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_write <= 1'b0;
      install_entry <= 2'd0;
    end else begin
      if (install_start) begin
        install_write <= 1'b1;
        install_entry <= filled_entry;
      end else if (install_write) begin
        install_write <= 1'b0;
      end
    end
  end

  assign resolve_valid = install_done;
  assign resolve_entry = install_entry;
  assign resolve_bits  = miss_fill[install_entry];

  // S4 REGISTER
  logic s3_follow;
  logic s3_pending;
  logic s3_clear;

  assign s3_follow  = hit_load && !lookup_write;
  assign s3_pending = hit_miss && !lookup_write && !miss_written[hit_entry][lookup_bit] && miss_state[hit_entry] != MISS_FILLED;

  always_comb begin
    s3_clear = 1'b0;
    if (hit_ready) begin
      s3_clear = !(|(tb_match & tb_bit));
    end else if (hit_miss) begin
      s3_clear = !miss_written[hit_entry][lookup_bit] && !miss_fill[hit_entry][lookup_bit];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      s4_write   <= lookup_write;
      s4_surface <= lookup_surface;
      s4_offset  <= lookup_offset;
      s4_quad    <= lookup_quad;
      s4_bit     <= lookup_bit;
      s4_tag     <= tag_of(lookup_key);
      s4_load    <= change;
      s4_follow  <= s3_follow;
      s4_pending <= s3_pending;
      s4_clear   <= s3_clear && !lookup_write;
      s4_tile    <= change ? victim_tile : hit_tile;
      s4_entry   <= change ? free_entry : (hit_load ? s4_entry : hit_entry);
    end
  end

  assign next_surface = lookup_surface;
  assign next_offset  = lookup_offset;

  // The part goes to the coalescer from S4, and the tag compare's clear and
  // pending bits follow it one cycle later. The merge therefore stays off the
  // SRAM's read path without a stage of its own.
  assign part_valid   = s4_valid;
  assign part_write   = s4_write;
  assign part_surface = s4_surface;
  assign part_offset  = s4_offset;
  assign part_quad    = s4_quad;
  assign part_bit     = s4_bit;

  // S5 RESULT REGISTER
  // An install in this cycle resolves a read still pending here. S4 never
  // holds one then, because the install runs with S3 empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_bit     <= s4_bit;
      s5_clear   <= s4_result_clear && !s4_write;
      s5_pending <= s4_result_pending && !s4_write;
      s5_entry   <= s4_entry;
    end
  end

  logic s5_resolved;

  assign s5_resolved    = s5_pending && install_done && (install_entry == s5_entry);
  assign result_entry   = s5_entry;
  assign result_pending = s5_pending && !s5_resolved;
  assign result_clear   = s5_resolved ? !resolve_bits[s5_bit] : s5_clear;

  // CLEAR PASS
  // Runs after every core reset and after every BIST, before the ports open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_index <= 7'd0;
    end else if (bist_active) begin
      clearing    <= 1'b1;
      clear_index <= 7'd0;
    end else if (clearing) begin
      clear_index <= clear_index + 7'd1;
      if (clear_index == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  assign cleared = !clearing;

  // FLUSH
  // Dirty tiles go to their SRAM words first, then every word is read, sent
  // back if dirty and zeroed.
  logic all_idle;

  always_comb begin
    all_idle = !s4_valid && !s5_valid && !install_write;
    for (int m = 0; m < MISSES; m++) begin
      if (miss_state[m] != MISS_IDLE) begin
        all_idle = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_index <= 7'd0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_req && upstream_idle && all_idle && !clearing) begin
            flush_state <= FLUSH_CLEAN;
          end
        end
        FLUSH_CLEAN: begin
          if (!any_dirty) begin
            flush_state <= FLUSH_READ;
            flush_index <= 7'd0;
          end
        end
        FLUSH_READ: begin
          if (flush_read) begin
            flush_state <= FLUSH_CHECK;
          end
        end
        FLUSH_CHECK: begin
          if (!flush_check) begin
            flush_state <= FLUSH_READ;
          end else if (flush_index == 7'd127) begin
            flush_state <= FLUSH_DONE;
          end else begin
            flush_state <= FLUSH_READ;
            flush_index <= flush_index + 7'd1;
          end
        end
        default: begin
          if (!flush_req) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  assign flush_done = (flush_state == FLUSH_DONE);

  // STATUS
  // written is set by any write and cleared only by a flush or the clear
  // pass, so clean reports no dirty metadata only when none can be held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (clearing || flush_state == FLUSH_DONE) begin
      written <= 1'b0;
    end else if (lookup_valid && lookup_write) begin
      written <= 1'b1;
    end
  end

  assign quiet = all_idle && !(|(tb_valid & tb_load));

  // Room for one more quad in S3 next cycle, counting the one in S3 now
  assign room = !clearing && !any_filled && !install_write
                && ({1'b0, evictable_count} >= 5'd1 + {4'd0, lookup_valid})
                && ({1'b0, free_count} >= 4'd1 + {3'd0, lookup_valid});

endmodule
