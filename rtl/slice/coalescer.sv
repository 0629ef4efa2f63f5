// Coalescing window that merges quad parts into bursts and issues them across banks.
module coalescer #(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  cfg_bank_window,
  // parts, index 0 depth and 1 stencil
  input  logic [1:0]  part_valid,
  input  logic [1:0]  part_write,
  input  logic [2:0]  part_surface [2],
  input  logic [21:0] part_offset [2],
  input  logic [3:0]  part_quad [2],
  input  logic [4:0]  part_bit [2],
  // metadata results of the parts placed in the cycle before
  input  logic [1:0]  result_clear,
  input  logic [1:0]  result_pending,
  input  logic [1:0]  result_entry [2],
  // S3 address of the parts that arrive next
  input  logic [2:0]  next_surface [2],
  input  logic [21:0] next_offset [2],
  // installs of each plane
  input  logic [1:0]  resolve_valid,
  input  logic [1:0]  resolve_entry [2],
  input  logic [31:0] resolve_bits [2],
  // request register
  output logic        issue_valid,
  output logic [59:0] issue_word,
  input  logic        issue_ack,
  output logic [5:0]  free_count,
  output logic        empty
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  // ENTRY STATE
  logic [ENTRIES-1:0]    valid;
  logic [ENTRIES-1:0]    pred_valid;     // an older entry of the same address is still held
  logic [INDEX_BITS-1:0] pred [ENTRIES];

  logic [ENTRIES-1:0]    plane;
  logic [ENTRIES-1:0]    write;
  logic [2:0]            surface [ENTRIES];
  logic [21:0]           offset [ENTRIES];
  logic [15:0]           mask [ENTRIES];
  logic [15:0]           clear [ENTRIES];
  logic [ENTRIES-1:0]    waiting;              // read quads pending on a miss
  logic [1:0]            wait_entry [ENTRIES];
  logic [2:0]            tile_bits [ENTRIES];  // {tx[0], qy[1], qx[1]} of the burst

  logic [ENTRIES-1:0][ENTRIES-1:0] older;   // older[i][j]: entry i is older than entry j

  // LATE METADATA RESULTS
  // A part's clear and pending bits arrive in the cycle after it was placed.
  // Until they are written, a pending part holds its entry and a clear bit is
  // added to the issued word.
  logic [ENTRIES-1:0] placed [2];
  logic [15:0]        placed_quad [2];
  logic [1:0]         placed_read;
  logic [ENTRIES-1:0] held;
  logic [15:0]        late_clear [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      held[i]       = (placed[0][i] && result_pending[0]) || (placed[1][i] && result_pending[1]);
      late_clear[i] = 16'd0;
      for (int p = 0; p < 2; p++) begin
        if (placed[p][i] && placed_read[p] && (result_clear[p] || result_pending[p])) begin
          late_clear[i] = late_clear[i] | placed_quad[p];
        end
      end
    end
  end

  // ISSUE CHOICE
  // The oldest entry that has no older entry of its address and no pending
  // quad, taking a bank outside the recent window first. When every such
  // entry is in the window the oldest goes anyway, so that the second burst
  // of a quad is not held by the first. The window's banks are held as a mask
  // that is formed a cycle ahead from the issue history.
  logic [2:0]         recent_bank [2];
  logic [1:0]         recent_valid;
  logic [7:0]         blocked;
  logic [7:0]         blocked_next;
  logic [2:0]         issue_bank;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] preferred;
  logic               any_preferred;
  logic [ENTRIES-1:0] oldest_eligible;
  logic [ENTRIES-1:0] oldest_preferred;
  logic [ENTRIES-1:0] candidate;
  logic [INDEX_BITS-1:0] issue_index;
  logic               fire;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i]  = valid[i] && !pred_valid[i] && !waiting[i] && !held[i];
      preferred[i] = eligible[i] && !blocked[offset[i][4:2]];
    end
    any_preferred = |preferred;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_eligible[i]  = eligible[i];
      oldest_preferred[i] = preferred[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (eligible[j] && older[j][i]) begin
          oldest_eligible[i] = 1'b0;
        end
        if (preferred[j] && older[j][i]) begin
          oldest_preferred[i] = 1'b0;
        end
      end
    end
    candidate = any_preferred ? oldest_preferred : oldest_eligible;
  end

  // Burst kinds 0 to 3 are {plane, write}
  always_comb begin
    issue_word  = 60'd0;
    issue_index = '0;
    issue_bank  = 3'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (candidate[i]) begin
        issue_index = INDEX_BITS'(i);
        issue_bank  = issue_bank | offset[i][4:2];
        issue_word  = issue_word | {1'b0, plane[i], write[i], surface[i], offset[i], mask[i], write[i] ? 16'd0 : clear[i] | late_clear[i]};
      end
    end
  end

  assign issue_valid = |eligible;
  assign fire        = issue_valid && issue_ack;

  // BANK WINDOW
  // The mask for the next cycle holds the bank issued now and the banks of
  // the last one or two cycles, as many as the window asks for.
  always_comb begin
    blocked_next = 8'd0;
    if (cfg_bank_window >= 2'd1 && fire) begin
      blocked_next[issue_bank] = 1'b1;
    end
    if (cfg_bank_window >= 2'd2 && recent_valid[0]) begin
      blocked_next[recent_bank[0]] = 1'b1;
    end
    if (cfg_bank_window == 2'd3 && recent_valid[1]) begin
      blocked_next[recent_bank[1]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= 2'b00;
      blocked      <= 8'd0;
    end else begin
      recent_valid <= {recent_valid[0], fire};
      blocked      <= blocked_next;
    end
  end

  always_ff @(posedge clk) begin
    recent_bank[0] <= issue_bank;
    recent_bank[1] <= recent_bank[0];
  end

  // ADDRESS COMPARE
  // A part joins only the youngest entry of its plane, surface and offset, and
  // only with the same direction and its quad still absent. An entry that may
  // issue in this cycle takes no part. The address is compared a cycle early,
  // while the part is in S3, against the entries as the next cycle finds them.
  logic [ENTRIES-1:0] same_address [2];
  logic [ENTRIES-1:0] same_address_next [2];
  logic [1:0]         address_repeats;
  logic [15:0]        quad_onehot [2];
  logic [ENTRIES-1:0] match [2];
  logic [ENTRIES-1:0] youngest [2];
  logic [ENTRIES-1:0] target [2];
  logic [1:0]         merge;
  logic [1:0]         allocate;
  logic [INDEX_BITS-1:0] youngest_index [2];
  logic [1:0]         has_older;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      quad_onehot[p] = 16'd1 << part_quad[p];
      for (int i = 0; i < ENTRIES; i++) begin
        match[p][i] = valid[i] && same_address[p][i];
      end
      for (int i = 0; i < ENTRIES; i++) begin
        youngest[p][i] = match[p][i];
        for (int j = 0; j < ENTRIES; j++) begin
          if (match[p][j] && older[i][j]) begin
            youngest[p][i] = 1'b0;
          end
        end
        target[p][i] = youngest[p][i] && (write[i] == part_write[p]) && !(|(mask[i] & quad_onehot[p])) && !candidate[i];
      end
      merge[p]    = part_valid[p] && |target[p];
      allocate[p] = part_valid[p] && !merge[p];
      youngest_index[p] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (youngest[p][i]) begin
          youngest_index[p] = INDEX_BITS'(i);
        end
      end
      has_older[p] = |youngest[p] && !(fire && youngest[p][issue_index]);
    end
  end

  // FREE ENTRIES
  // Depth takes the lowest free entry and stencil the highest. Room ahead of
  // S3 keeps two free whenever parts arrive.
  logic [ENTRIES-1:0] slot [2];
  logic [ENTRIES-1:0] created [2];

  always_comb begin
    slot[0] = '0;
    slot[1] = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        slot[0] = '0;
        slot[0][i] = 1'b1;
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (!valid[i]) begin
        slot[1] = '0;
        slot[1][i] = 1'b1;
      end
    end
    created[0] = allocate[0] ? slot[0] : '0;
    created[1] = allocate[1] ? slot[1] : '0;
  end

  // An entry made in this cycle holds the address of the part that made it
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      address_repeats[p] = (part_surface[p] == next_surface[p]) && (part_offset[p] == next_offset[p]);
      for (int i = 0; i < ENTRIES; i++) begin
        if (created[p][i]) begin
          same_address_next[p][i] = address_repeats[p];
        end else if (created[1 - p][i]) begin
          same_address_next[p][i] = 1'b0;
        end else begin
          same_address_next[p][i] = (plane[i] == 1'(p)) && (surface[i] == next_surface[p]) && (offset[i] == next_offset[p]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    same_address[0] <= same_address_next[0];
    same_address[1] <= same_address_next[1];
  end

  // RESOLUTION OF PENDING READS
  // While an entry waits, a pending quad holds clear bit 1 and the install
  // ANDs in the fill's own bit. The AND leaves the other quads as they are,
  // because a quad joins only the youngest entry of its address: a write to
  // this burst after them would hold a younger entry and stop the merge that
  // made this one wait, so the fill carries their bits unchanged.
  logic [15:0]        stencil_filled [2];
  logic [15:0]        resolved_clear [ENTRIES];
  logic [ENTRIES-1:0] resolving;

  assign stencil_filled[0] = resolve_bits[1][15:0];
  assign stencil_filled[1] = resolve_bits[1][31:16];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [15:0] filled;
      if (plane[i]) begin
        filled = stencil_filled[tile_bits[i][2]];
      end else begin
        filled = 16'd0;
        for (int q = 0; q < 4; q++) begin
          filled[q] = resolve_bits[0][{tile_bits[i][2], tile_bits[i][1], 1'(q >> 1), tile_bits[i][0], 1'(q)}];
        end
      end
      resolving[i]      = valid[i] && waiting[i] && resolve_valid[plane[i]] && (wait_entry[i] == resolve_entry[plane[i]]);
      resolved_clear[i] = clear[i] & ~filled;
    end
  end

  // ENTRY UPDATE
  logic [ENTRIES-1:0] entry_update;
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] pred_valid_next;
  logic [ENTRIES-1:0] waiting_next;
  logic [15:0]        mask_next [ENTRIES];
  logic [15:0]        clear_next [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [15:0] quad_bit;
      logic        p;
      p        = created[1][i] || target[1][i];
      quad_bit = quad_onehot[p];

      // a pending read is written with clear bit 1
      valid_next[i]      = valid[i];
      pred_valid_next[i] = pred_valid[i];
      waiting_next[i]    = (waiting[i] && !resolving[i]) || held[i];
      mask_next[i]       = mask[i];
      clear_next[i]      = (resolving[i] ? resolved_clear[i] : clear[i]) | late_clear[i];
      entry_update[i]    = resolving[i] || placed[0][i] || placed[1][i];

      if (fire && pred_valid[i] && pred[i] == issue_index) begin
        pred_valid_next[i] = 1'b0;
      end
      if (fire && issue_index == INDEX_BITS'(i)) begin
        valid_next[i] = 1'b0;
      end

      if (created[0][i] || created[1][i]) begin
        entry_update[i]    = 1'b1;
        valid_next[i]      = 1'b1;
        pred_valid_next[i] = has_older[p];
        waiting_next[i]    = 1'b0;
        mask_next[i]       = quad_bit;
        clear_next[i]      = 16'd0;
      end else if ((merge[0] && target[0][i]) || (merge[1] && target[1][i])) begin
        entry_update[i] = 1'b1;
        mask_next[i]    = mask[i] | quad_bit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= '0;
      pred_valid <= '0;
      waiting    <= '0;
    end else begin
      valid      <= valid_next;
      pred_valid <= pred_valid_next;
      waiting    <= waiting_next;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                  gated_clk;
    logic                  new_entry;
    logic                  from_stencil;
    logic                  plane_q;
    logic                  write_q;
    logic [2:0]            surface_q;
    logic [21:0]           offset_q;
    logic [15:0]           mask_q;
    logic [15:0]           clear_q;
    logic [1:0]            wait_entry_q;
    logic [2:0]            tile_bits_q;
    logic [INDEX_BITS-1:0] pred_q;

    assign new_entry    = created[0][i] || created[1][i];
    assign from_stencil = created[1][i] || target[1][i];

    dsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_update[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (new_entry) begin
        plane_q     <= from_stencil;
        write_q     <= part_write[from_stencil];
        surface_q   <= part_surface[from_stencil];
        offset_q    <= part_offset[from_stencil];
        tile_bits_q <= {part_bit[from_stencil][4], part_bit[from_stencil][3], part_bit[from_stencil][1]};
        pred_q      <= youngest_index[from_stencil];
      end
      if (held[i]) begin
        wait_entry_q <= result_entry[placed[1][i]];
      end
      mask_q  <= mask_next[i];
      clear_q <= clear_next[i];
    end

    assign plane[i]      = plane_q;
    assign write[i]      = write_q;
    assign surface[i]    = surface_q;
    assign offset[i]     = offset_q;
    assign mask[i]       = mask_q;
    assign clear[i]      = clear_q;
    assign wait_entry[i] = wait_entry_q;
    assign tile_bits[i]  = tile_bits_q;
    assign pred[i]       = pred_q;
  end

  // PLACED PARTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      placed[0] <= '0;
      placed[1] <= '0;
    end else begin
      placed[0] <= created[0] | (merge[0] ? target[0] : '0);
      placed[1] <= created[1] | (merge[1] ? target[1] : '0);
    end
  end

  always_ff @(posedge clk) begin
    placed_quad[0] <= quad_onehot[0];
    placed_quad[1] <= quad_onehot[1];
    placed_read[0] <= !part_write[0];
    placed_read[1] <= !part_write[1];
  end

  // AGE ORDER
  // New entries are younger than every held one; a depth and a stencil entry
  // made in one cycle are ordered depth first.
  age_order #(.ENTRIES(ENTRIES), .RESET_VALUE(1'b0)) u_age (
    .clk    (clk),
    .rst_n  (rst_n),
    .first  (created[0]),
    .second (created[1]),
    .older  (older)
  );

  // FREE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 6'(ENTRIES);
    end else begin
      free_count <= free_count - {5'd0, allocate[0]} - {5'd0, allocate[1]} + {5'd0, fire};
    end
  end

  assign empty = (free_count == 6'(ENTRIES));

endmodule
