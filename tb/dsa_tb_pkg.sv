package dsa_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // QUAD WORD
  typedef struct packed {
    logic [30:0] reserved;
    logic        write;
    logic [1:0]  planes;
    logic [2:0]  surface;
    logic [10:0] array;
    logic [3:0]  mip;
    logic [13:0] qy;
    logic [13:0] qx;
  } quad_t;

  // DESCRIPTORS
  typedef struct packed {
    logic [31:0] depth_base;
    logic [31:0] stencil_base;
    logic [31:0] depth_meta_base;
    logic [31:0] stencil_meta_base;
    logic [9:0]  pitch_blocks;
    logic [9:0]  height_blocks;
    logic [17:0] array_pitch;
  } surface_t;

  typedef struct packed {
    surface_t [7:0] surface;
    logic           hash_en;
    logic [1:0]     bank_window;
  } config_t;

  typedef struct {
    quad_t word;
    int    flags;
  } port_item_t;

  // QUAD FLAGS
  localparam int FLAG_LATENCY = 1;   // counts towards quad_to_burst_cycles
  localparam int FLAG_MISS    = 2;   // a read whose tile is cold

  // REQUEST KINDS
  localparam int KIND_META_READ  = 4;
  localparam int KIND_META_WRITE = 5;

  // RING REGISTERS
  localparam logic [11:0] REG_CONTROL = 12'h040;
  localparam logic [11:0] REG_COMMIT  = 12'h041;
  localparam logic [11:0] REG_STATUS  = 12'h042;

  // TAP
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE    = 32'h0DA5_A001;

  // ERRORS
  int unsigned error_count = 0;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= 20)
      $display("BENCH FAIL at %0t ps: %s", $time, message);
  endfunction

  // RANDOM NUMBERS
  // An own generator keeps every run the same whatever seeds the simulator's $urandom.
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int unsigned count);
      if (count == 0)
        return 0;
      return int'(next() % count);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // ADDRESSES
  function automatic longint unsigned rows_before(logic [9:0] height_blocks, logic [3:0] mip);
    longint unsigned rows = 0;
    for (int level = 0; level < int'(mip); level++)
      rows += (longint'(height_blocks) + (longint'(1) << level) - 1) >> level;
    return rows;
  endfunction

  function automatic logic [17:0] block_index(surface_t surface, quad_t quad);
    longint unsigned row;
    longint unsigned index;
    row   = rows_before(surface.height_blocks, quad.mip) + longint'(quad.qy >> 3);
    index = longint'(quad.array) * longint'(surface.array_pitch)
          + row * longint'(surface.pitch_blocks) + longint'(quad.qx >> 3);
    return index[17:0];
  endfunction

  function automatic logic [21:0] hash_offset(logic [21:0] offset, logic enable);
    if (enable)
      offset[4:0] = offset[4:0] ^ offset[9:5] ^ offset[14:10];
    return offset;
  endfunction

  function automatic logic [21:0] burst_offset(surface_t surface, quad_t quad, int plane);
    logic [17:0] block;
    logic [13:0] tx;
    logic [13:0] ty;
    block = block_index(surface, quad);
    tx    = quad.qx >> 2;
    ty    = quad.qy >> 2;
    if (plane == 0)
      return {block, ty[0], tx[0], quad.qy[1], quad.qx[1]};
    return {2'b00, block, ty[0], tx[0]};
  endfunction

  function automatic logic [33:0] burst_address(config_t cfg, quad_t quad, int plane);
    surface_t    surface;
    logic [31:0] base;
    surface = cfg.surface[quad.surface];
    base    = (plane == 0) ? surface.depth_base : surface.stencil_base;
    return 34'(base) + 34'(hash_offset(burst_offset(surface, quad, plane), cfg.hash_en));
  endfunction

  function automatic logic [3:0] burst_position(quad_t quad, int plane);
    if (plane == 0)
      return {2'b00, quad.qy[0], quad.qx[0]};
    return {quad.qy[1:0], quad.qx[1:0]};
  endfunction

  function automatic logic [33:0] meta_element(config_t cfg, quad_t quad, int plane);
    surface_t    surface;
    logic [31:0] base;
    surface = cfg.surface[quad.surface];
    base    = (plane == 0) ? surface.depth_meta_base : surface.stencil_meta_base;
    return 34'({base, 3'b000}) + 34'(block_index(surface, quad));
  endfunction

  function automatic logic [2:0] slice_of(quad_t quad);
    return quad.qx[4:2] ^ quad.qy[4:2];
  endfunction

  function automatic logic pair_of(quad_t quad);
    return quad.qx[2] ^ quad.qy[2];
  endfunction

  function automatic logic [5:0] meta_bit(quad_t quad);
    return {pair_of(quad), quad.qx[2], quad.qy[1:0], quad.qx[1:0]};
  endfunction

  function automatic quad_t make_quad(int qx, int qy, int surface, int planes, bit write,
                                      int mip = 0, int array = 0);
    quad_t quad;
    quad          = '0;
    quad.qx       = 14'(qx);
    quad.qy       = 14'(qy);
    quad.mip      = 4'(mip);
    quad.array    = 11'(array);
    quad.surface  = 3'(surface);
    quad.planes   = 2'(planes);
    quad.write    = write;
    return quad;
  endfunction

  // KEYS
  function automatic longint request_key(int kind, logic [33:0] address);
    return (longint'(kind) << 34) | longint'(address);
  endfunction

  function automatic longint element_key(int plane, logic [33:0] element);
    return (longint'(plane) << 34) | longint'(element);
  endfunction

  function automatic longint pair_key(int plane, logic [33:0] element, logic pair);
    return (element_key(plane, element) << 1) | longint'(pair);
  endfunction

  function automatic longint bit_key(int plane, logic [33:0] element, logic [5:0] position);
    return (element_key(plane, element) << 6) | longint'(position);
  endfunction

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // SCOREBOARD
  // One plane of one accepted quad
  class quad_part;
    int          port;
    longint      seq;
    longint      accept_cycle;
    int          flags;
    int          plane;
    bit          write;
    logic [2:0]  slice;
    logic [3:0]  position;
    logic [5:0]  meta_bit;
    logic        pair;
    bit          dual;          // accepted while a commit was open
    logic [33:0] address [2];   // under the held set and the committing one
    logic [33:0] element [2];
    quad_t       word;
  endclass

  // Writes to one metadata bit
  class bit_history;
    longint issued_first;
    longint first_seq [8];      // oldest write of each port that has issued
    longint first_accept [8];   // oldest write of each port, issued or not

    function new();
      issued_first = NEVER;
      foreach (first_seq[port]) begin
        first_seq[port]    = NEVER;
        first_accept[port] = NEVER;
      end
    endfunction
  endclass

  typedef struct {
    logic [2:0]  slice;
    int          plane;
    logic [1:0]  entry;
    logic        generation;
    logic [33:0] element;
    logic        pair;
    longint      cycle;
  } meta_read_t;

  typedef struct {
    int     port;
    int     position;
    longint cycle;
  } match_record_t;

  class scoreboard;
    config_t   current;
    config_t   next;
    bit        commit_open;
    longint    commit_cycle;
    longint    now;
    longint    seq;
    int        outstanding;
    longint    accepted;
    longint    matched;

    logic [33:0] trace_address;         // quads and bursts of this address are printed
    bit          trace_on;
    quad_part  waiting [longint][$];
    logic [63:0] memory [longint];      // metadata elements as sent, by 8-byte address
    logic [63:0] performed [longint];   // as the fabric has performed them
    logic [63:0] preload [longint];     // by element key
    logic [63:0] possible [longint];    // every write accepted, by element key
    logic [63:0] certain [longint];     // writes whose descriptor set is known
    logic [63:0] snapshot [longint];
    bit_history  history [longint];
    int          needed [longint];      // slice + 1, by pair key
    longint      needed_cycle [longint]; // last quad that used the pair
    meta_read_t  reads [$];
    match_record_t recent [longint][$];  // last matches of each request key

    // Descriptor set order
    bit     have_old;
    bit     have_new;
    longint old_last_seq;
    longint old_last_cycle;
    longint new_first_seq;
    longint new_first_cycle;
    bit     epoch_reported;

    // Figures and counts
    longint latency_max;
    longint latency_kind [4];
    longint latency_count;
    longint miss_latency_max;
    longint meta_reads;
    longint meta_writes;
    longint clear_ambiguous;
    longint order_ambiguous;
    int     reads_outstanding_max;

    function new();
      current          = '0;
      next             = '0;
      commit_open      = 0;
      commit_cycle     = 0;
      now              = 0;
      trace_on         = 0;
      trace_address    = '0;
      seq              = 0;
      outstanding      = 0;
      accepted         = 0;
      matched          = 0;
      latency_max      = 0;
      foreach (latency_kind[kind])
        latency_kind[kind] = 0;
      latency_count    = 0;
      miss_latency_max = 0;
      meta_reads       = 0;
      meta_writes      = 0;
      clear_ambiguous  = 0;
      order_ambiguous  = 0;
      reads_outstanding_max = 0;
      clear_epoch();
    endfunction

    function void clear_epoch();
      have_old        = 0;
      have_new        = 0;
      old_last_seq    = 0;
      old_last_cycle  = 0;
      new_first_seq   = NEVER;
      new_first_cycle = NEVER;
      epoch_reported  = 0;
    endfunction

    // CORE RESET AND SOFTWARE CLEAR
    // Software clears the metadata after a core reset, and the fabric end resets with the core.
    function void core_reset();
      waiting.delete();
      recent.delete();
      outstanding = 0;
      reads.delete();
      needed.delete();
      needed_cycle.delete();
      clear_metadata();
    endfunction

    function void clear_metadata();
      memory.delete();
      performed.delete();
      preload.delete();
      possible.delete();
      certain.delete();
      history.delete();
    endfunction

    function void preload_element(int plane, logic [33:0] element, logic [63:0] value);
      memory[element]    = value;
      performed[element] = value;
      preload[element_key(plane, element)] = value;
    endfunction

    function logic [63:0] element_value(logic [33:0] element);
      if (memory.exists(element))
        return memory[element];
      return '0;
    endfunction

    function logic [63:0] performed_value(logic [33:0] element);
      if (performed.exists(element))
        return performed[element];
      return '0;
    endfunction

    function void perform_write(logic [33:0] address, logic [31:0] value);
      logic [33:0] element;
      element = address >> 1;
      if (!performed.exists(element))
        performed[element] = '0;
      performed[element][32 * int'(address[0]) +: 32] = value;
    endfunction

    function void note_certain(longint ekey, logic [5:0] position);
      if (!certain.exists(ekey))
        certain[ekey] = '0;
      certain[ekey][position] = 1'b1;
    endfunction

    // ACCEPTED QUADS
    function void quad_accepted(int port, quad_t quad, longint cycle, int flags);
      accepted++;
      for (int plane = 0; plane < 2; plane++) begin
        quad_part part;
        if (!quad.planes[plane])
          continue;
        part              = new();
        part.port         = port;
        part.seq          = seq;
        seq++;
        part.accept_cycle = cycle;
        part.flags        = flags;
        part.plane        = plane;
        part.write        = quad.write;
        part.slice        = slice_of(quad);
        part.position     = burst_position(quad, plane);
        part.meta_bit     = meta_bit(quad);
        part.pair         = pair_of(quad);
        part.word         = quad;
        part.dual         = commit_open;
        part.address[0]   = burst_address(current, quad, plane);
        part.element[0]   = meta_element(current, quad, plane);
        part.address[1]   = commit_open ? burst_address(next, quad, plane) : part.address[0];
        part.element[1]   = commit_open ? meta_element(next, quad, plane) : part.element[0];
        if (trace_on && (part.address[0] == trace_address || part.address[1] == trace_address))
          $display("trace: cycle %0d takes %s, bit %0d", cycle, describe(part), part.position);
        for (int set = 0; set < 2; set++) begin
          longint key;
          if (set == 1 && part.address[1] == part.address[0])
            continue;
          key = request_key(plane * 2 + int'(quad.write), part.address[set]);
          waiting[key].push_back(part);
        end
        for (int set = 0; set < 2; set++) begin
          longint pkey;
          pkey = pair_key(plane, part.element[set], part.pair);
          if (needed.exists(pkey) && needed[pkey] != int'(part.slice) + 1)
            bench_error($sformatf("bench: metadata pair %h of plane %0d maps to slices %0d and %0d",
                                  part.element[set], plane, needed[pkey] - 1, part.slice));
          needed[pkey]       = int'(part.slice) + 1;
          needed_cycle[pkey] = cycle;
          if (part.write) begin
            longint ekey;
            longint bkey;
            ekey = element_key(plane, part.element[set]);
            bkey = bit_key(plane, part.element[set], part.meta_bit);
            if (!possible.exists(ekey))
              possible[ekey] = '0;
            possible[ekey][part.meta_bit] = 1'b1;
            if (!part.dual)
              note_certain(ekey, part.meta_bit);
            if (!history.exists(bkey))
              history[bkey] = new();
            if (history[bkey].first_accept[port] > cycle)
              history[bkey].first_accept[port] = cycle;
          end
        end
        outstanding++;
      end
    endfunction

    // REQUESTS
    function void request(int channel, logic [71:0] word, longint cycle);
      int          kind;
      logic [2:0]  slice;
      logic [33:0] address;
      logic [31:0] payload;
      kind    = int'(word[71:69]);
      slice   = word[68:66];
      address = word[65:32];
      payload = word[31:0];
      case (kind)
        0, 1, 2, 3:      burst(channel, kind, slice, address, payload, cycle);
        KIND_META_READ:  meta_read(slice, address, payload, cycle);
        KIND_META_WRITE: meta_write(slice, address, payload);
        default:         bench_error($sformatf("request kind %0d on channel %0d", kind, channel));
      endcase

      // Element channel for metadata
      if ((kind == KIND_META_READ && address[1:0] != 2'(channel))
          || (kind == KIND_META_WRITE && address[2:1] != 2'(channel)))
        bench_error($sformatf("metadata request kind %0d address %h on channel %0d, not on its element's channel",
                              kind, address, channel));
    endfunction

    function string describe(quad_part part);
      return $sformatf("port %0d quad (%0d,%0d) mip %0d array %0d surface %0d plane %0d %s accepted in cycle %0d",
                       part.port, part.word.qx, part.word.qy, part.word.mip, part.word.array,
                       part.word.surface, part.plane, part.write ? "write" : "read", part.accept_cycle);
    endfunction

    // Clear bit allowed by earlier writes
    function bit clear_allowed(quad_part part, int set, bit clear, longint cycle, output bit ambiguous);
      longint     ekey;
      longint     bkey;
      bit         must;
      bit         may;
      bit_history entry;
      ekey = element_key(part.plane, part.element[set]);
      bkey = bit_key(part.plane, part.element[set], part.meta_bit);
      must = preload.exists(ekey) && preload[ekey][part.meta_bit];
      may  = must;
      if (history.exists(bkey)) begin
        entry = history[bkey];
        if (entry.issued_first <= part.accept_cycle || entry.first_seq[part.port] < part.seq)
          must = 1;
        may = must;
        for (int port = 0; port < 8; port++)
          if (port != part.port && entry.first_accept[port] < cycle)
            may = 1;
      end
      ambiguous = may && !must;
      return clear ? !must : may;
    endfunction

    // A request that carried this quad bit for another port while this part waited may have been its own.
    function bit could_have_left(longint key, quad_part part);
      if (!recent.exists(key))
        return 0;
      for (int index = 0; index < recent[key].size(); index++)
        if (recent[key][index].position == int'(part.position) && recent[key][index].port != part.port
            && recent[key][index].cycle >= part.accept_cycle)
          return 1;
      return 0;
    endfunction

    // An older quad of the same port, same address and other direction still waits, and no request could have been its own
    function bit out_of_order(quad_part part, int kind, logic [33:0] address);
      longint other;
      other = request_key(kind ^ 1, address);
      if (!waiting.exists(other))
        return 0;
      for (int index = 0; index < waiting[other].size(); index++)
        if (waiting[other][index].port == part.port && waiting[other][index].seq < part.seq
            && !could_have_left(other, waiting[other][index]))
          return 1;
      return 0;
    endfunction

    function void burst(int channel, int kind, logic [2:0] slice, logic [33:0] address,
                        logic [31:0] payload, longint cycle);
      longint      key;
      logic [15:0] mask;
      logic [15:0] clear;
      mask  = payload[31:16];
      clear = payload[15:0];
      key   = request_key(kind, address);
      if (trace_on && address == trace_address)
        $display("trace: cycle %0d burst kind %0d from slice %0d, mask %h, clear %h", cycle, kind, slice, mask, clear);
      if (address[1:0] != 2'(channel))
        bench_error($sformatf("burst %h kind %0d on channel %0d, not on channel %0d",
                              address, kind, channel, address[1:0]));
      if (kind[0] && clear != 0)
        bench_error($sformatf("write burst %h carries clear mask %h", address, clear));
      if (mask == 0)
        bench_error($sformatf("burst %h kind %0d from slice %0d carries no quad", address, kind, slice));
      for (int position = 0; position < 16; position++) begin
        int       chosen;
        int       first_seen;
        int       set;
        bit       ambiguous;
        quad_part part;
        if (!mask[position])
          continue;
        first_seen = -1;
        chosen = -1;
        if (waiting.exists(key)) begin
          // Oldest first, only the oldest of each port, preferring one that keeps its port's order
          // and whose clear bit agrees
          bit [7:0] ports_seen;
          int       order_only;
          int       clear_only;
          ports_seen = '0;
          order_only = -1;
          clear_only = -1;
          for (int index = 0; index < waiting[key].size(); index++) begin
            bit order_ok;
            bit clear_ok;
            part = waiting[key][index];
            if (int'(part.position) != position || ports_seen[part.port])
              continue;
            ports_seen[part.port] = 1'b1;
            set      = (part.address[0] == address) ? 0 : 1;
            order_ok = !out_of_order(part, kind, address);
            clear_ok = kind[0] || clear_allowed(part, set, clear[position], cycle, ambiguous);
            if (order_ok && clear_ok) begin
              chosen = index;
              break;
            end
            if (order_ok && order_only < 0)
              order_only = index;
            if (clear_ok && clear_only < 0)
              clear_only = index;
            if (first_seen < 0)
              first_seen = index;
          end
          if (chosen < 0)
            chosen = order_only >= 0 ? order_only : clear_only >= 0 ? clear_only : first_seen;
        end
        if (chosen < 0) begin
          bench_error($sformatf("burst %h kind %0d from slice %0d carries bit %0d, which no accepted quad explains",
                                address, kind, slice, position));
          continue;
        end
        part = waiting[key][chosen];
        set  = (part.address[0] == address) ? 0 : 1;
        take(part, set, kind, slice, address, clear[position], cycle);
      end
    endfunction

    function void forget(quad_part part, int kind);
      for (int set = 0; set < 2; set++) begin
        longint key;
        key = request_key(kind, part.address[set]);
        if (!waiting.exists(key))
          continue;
        for (int index = 0; index < waiting[key].size(); index++)
          if (waiting[key][index] == part) begin
            waiting[key].delete(index);
            break;
          end
        if (waiting[key].size() == 0)
          waiting.delete(key);
      end
    endfunction

    function void take(quad_part part, int set, int kind, logic [2:0] slice, logic [33:0] address,
                       bit clear, longint cycle);
      longint other;
      bit     ambiguous;
      if (part.slice != slice)
        bench_error($sformatf("%s went out from slice %0d, not slice %0d", describe(part), slice, part.slice));

      // Same address, other direction
      other = request_key(kind ^ 1, address);
      if (waiting.exists(other))
        for (int index = 0; index < waiting[other].size(); index++) begin
          quad_part older;
          older = waiting[other][index];
          if (older.port == part.port && older.seq < part.seq) begin
            if (could_have_left(other, older))
              order_ambiguous++;
            else
              bench_error($sformatf("%s issued in burst %h ahead of the older %s",
                                    describe(part), address, describe(older)));
          end
        end
      begin
        match_record_t record;
        longint        key;
        key             = request_key(kind, address);
        record.port     = part.port;
        record.position = int'(part.position);
        record.cycle    = cycle;
        recent[key].push_back(record);
        if (recent[key].size() > 16)
          void'(recent[key].pop_front());
      end

      // Descriptor set order
      if (commit_open || part.dual) begin
        int used;
        used = part.dual ? set : 0;
        if (part.dual && part.address[0] == part.address[1])
          used = -1;
        if (used == 0) begin
          have_old = 1;
          if (part.seq > old_last_seq)
            old_last_seq = part.seq;
          if (cycle > old_last_cycle)
            old_last_cycle = cycle;
        end else if (used == 1) begin
          have_new = 1;
          if (part.seq < new_first_seq)
            new_first_seq = part.seq;
          if (cycle < new_first_cycle)
            new_first_cycle = cycle;
        end
        if (have_old && have_new && !epoch_reported
            && (old_last_seq > new_first_seq || old_last_cycle > new_first_cycle)) begin
          epoch_reported = 1;
          bench_error($sformatf("requests mix descriptor sets: old-set quad %0d issued in cycle %0d, new-set quad %0d in cycle %0d",
                                old_last_seq, old_last_cycle, new_first_seq, new_first_cycle));
        end
      end

      if (part.write) begin
        longint bkey;
        bkey = bit_key(part.plane, part.element[set], part.meta_bit);
        if (part.dual)
          note_certain(element_key(part.plane, part.element[set]), part.meta_bit);
        if (!history.exists(bkey))
          history[bkey] = new();
        if (history[bkey].issued_first > cycle)
          history[bkey].issued_first = cycle;
        if (history[bkey].first_seq[part.port] > part.seq)
          history[bkey].first_seq[part.port] = part.seq;
      end else begin
        if (!clear_allowed(part, set, clear, cycle, ambiguous))
          bench_error($sformatf("%s has clear bit %0d in burst %h", describe(part), clear, address));
        if (ambiguous)
          clear_ambiguous++;
        foreach (reads[index])
          if (reads[index].slice == part.slice && reads[index].plane == part.plane
              && reads[index].element == part.element[set] && reads[index].pair == part.pair
              && reads[index].cycle < part.accept_cycle)
            bench_error($sformatf("%s issued before the fill of metadata read %h (issued in cycle %0d)",
                                  describe(part), reads[index].element, reads[index].cycle));
      end

      if (part.flags & FLAG_LATENCY) begin
        latency_count++;
        if (cycle - part.accept_cycle > latency_max)
          latency_max = cycle - part.accept_cycle;
        if (cycle - part.accept_cycle > latency_kind[kind])
          latency_kind[kind] = cycle - part.accept_cycle;
      end
      if ((part.flags & FLAG_MISS) && cycle - part.accept_cycle > miss_latency_max)
        miss_latency_max = cycle - part.accept_cycle;

      forget(part, kind);
      outstanding--;
      matched++;
    endfunction

    // METADATA REQUESTS
    function void meta_read(logic [2:0] slice, logic [33:0] element, logic [31:0] payload, longint cycle);
      meta_read_t read;
      longint     pkey;
      meta_reads++;
      read.slice      = payload[7:5];
      read.plane      = int'(payload[4]);
      read.entry      = payload[3:2];
      read.generation = payload[1];
      read.pair       = payload[0];
      read.element    = element;
      read.cycle      = cycle;
      if (payload[31:8] != 0)
        bench_error($sformatf("metadata read %h has payload %h above its tag", element, payload));
      if (read.slice != slice)
        bench_error($sformatf("metadata read %h from slice %0d carries tag slice %0d", element, slice, read.slice));
      pkey = pair_key(read.plane, element, read.pair);
      if (!needed.exists(pkey))
        bench_error($sformatf("metadata read %h pair %0d plane %0d from slice %0d: no accepted quad uses it",
                              element, read.pair, read.plane, slice));
      else if (needed[pkey] != int'(slice) + 1)
        bench_error($sformatf("metadata read %h pair %0d plane %0d from slice %0d, which belongs to slice %0d",
                              element, read.pair, read.plane, slice, needed[pkey] - 1));
      foreach (reads[index]) begin
        if (reads[index].slice == read.slice && reads[index].plane == read.plane) begin
          if (reads[index].element == element && reads[index].pair == read.pair)
            bench_error($sformatf("second metadata read of pair %h.%0d from slice %0d while the first is outstanding",
                                  element, read.pair, slice));
          if (reads[index].entry == read.entry)
            bench_error($sformatf("slice %0d plane %0d reuses miss entry %0d while it is outstanding",
                                  slice, read.plane, read.entry));
        end
      end
      reads.push_back(read);
      if (reads.size() > reads_outstanding_max)
        reads_outstanding_max = reads.size();
    endfunction

    function void meta_write(logic [2:0] slice, logic [33:0] address, logic [31:0] value);
      logic [33:0] element;
      logic        pair;
      int          plane;
      logic [63:0] allowed;
      logic [31:0] held;
      meta_writes++;
      element = address >> 1;
      pair    = address[0];
      plane   = -1;
      for (int candidate = 0; candidate < 2; candidate++)
        if (needed.exists(pair_key(candidate, element, pair)))
          plane = candidate;
      if (plane < 0) begin
        bench_error($sformatf("metadata write %h from slice %0d: no accepted quad uses it", address, slice));
        return;
      end
      if (needed[pair_key(plane, element, pair)] != int'(slice) + 1)
        bench_error($sformatf("metadata write %h from slice %0d, which belongs to slice %0d",
                              address, slice, needed[pair_key(plane, element, pair)] - 1));
      allowed = '0;
      if (possible.exists(element_key(plane, element)))
        allowed |= possible[element_key(plane, element)];
      if (preload.exists(element_key(plane, element)))
        allowed |= preload[element_key(plane, element)];
      held = 32'(element_value(element) >> (32 * int'(pair)));
      if ((value & ~allowed[32 * int'(pair) +: 32]) != 0)
        bench_error($sformatf("metadata write %h from slice %0d sets bits %h of quads never written",
                              address, slice, value & ~allowed[32 * int'(pair) +: 32]));
      if ((held & ~value) != 0)
        bench_error($sformatf("metadata write %h from slice %0d clears bits %h that memory holds",
                              address, slice, held & ~value));
      if (!memory.exists(element))
        memory[element] = '0;
      memory[element][32 * int'(pair) +: 32] = value;
    endfunction

    function void fill_delivered(logic [7:0] tag);
      foreach (reads[index])
        if (reads[index].slice == tag[7:5] && reads[index].plane == int'(tag[4])
            && reads[index].entry == tag[3:2] && reads[index].generation === tag[1]) begin
          reads.delete(index);
          return;
        end
    endfunction

    // COMMITS
    function void commit_begin(config_t set);
      next         = set;
      commit_open  = 1;
      commit_cycle = now;
      snapshot    = certain;
      clear_epoch();
    endfunction

    function void commit_end(bit loaded);
      commit_open = 0;
      if (!loaded)
        return;
      current = next;

      // No miss of the old set may outlive the load
      foreach (reads[index])
        if (reads[index].cycle < commit_cycle)
          bench_error($sformatf("commit ended while metadata read %h of slice %0d, sent in cycle %0d before the commit, waits for its fill",
                                reads[index].element, reads[index].slice, reads[index].cycle));

      // Pairs used only before the commit are no longer held, so any later request for them is stale
      begin
        longint stale [$];
        foreach (needed_cycle[key])
          if (needed_cycle[key] < commit_cycle)
            stale.push_back(key);
        foreach (stale[index]) begin
          needed.delete(stale[index]);
          needed_cycle.delete(stale[index]);
        end
      end
      foreach (snapshot[key]) begin
        logic [33:0] element;
        logic [63:0] value;
        element = key[33:0];
        value   = element_value(element);
        if ((value & snapshot[key]) != snapshot[key])
          bench_error($sformatf("after the commit, metadata %h holds %h and lacks written bits %h",
                                element, value, snapshot[key] & ~value));
      end
    endfunction

    function void report_waiting(int limit);
      int shown;
      shown = 0;
      foreach (waiting[key])
        for (int index = 0; index < waiting[key].size(); index++) begin
          if (shown < limit)
            $display("  waiting: %s, burst %h", describe(waiting[key][index]),
                     waiting[key][index].address[0]);
          shown++;
        end
    endfunction
  endclass

  // STIMULUS
  // Port queues and descriptor sets
  class stimulus;
    bench_random random;
    port_item_t  queue [8][$];

    function new(bench_random random);
      this.random = random;
      raster_start();
    endfunction

    function void push(int port, quad_t quad, int flags = 0);
      port_item_t item;
      item.word  = quad;
      item.flags = flags;
      queue[port].push_back(item);
    endfunction

    function int queued();
      int total;
      total = 0;
      foreach (queue[port])
        total += queue[port].size();
      return total;
    endfunction

    function bit any_port_empty();
      foreach (queue[port])
        if (queue[port].size() == 0)
          return 1;
      return 0;
    endfunction

    // RASTER WORKLOAD
    // Surface 0 is the raster region: 64 x 32 tiles at mip 0, a band of 4 tile rows for each port.
    localparam int RASTER_WIDTH = 64;
    localparam int RASTER_BAND  = 4;
    int raster_x [8];

    // One tile visit
    function void tile_visit(int port, int surface, int tx, int ty);
      logic [15:0] chosen;
      int          count;
      int          positions [16];
      count = random.range(8, 16);
      foreach (positions[index])
        positions[index] = index;
      for (int index = 15; index > 0; index--) begin
        int other;
        int value;
        other            = random.below(index + 1);
        value            = positions[index];
        positions[index] = positions[other];
        positions[other] = value;
      end
      chosen = '0;
      for (int index = 0; index < count; index++)
        chosen[positions[index]] = 1'b1;
      for (int write = 0; write < 2; write++)
        for (int position = 0; position < 16; position++)
          if (chosen[position])
            push(port, make_quad(4 * tx + position % 4, 4 * ty + position / 4, surface, write ? 3 : 1, write == 1));
    endfunction

    // One triangle
    function void raster_triangle(int port);
      int width;
      int first;
      int last;
      width = random.range(4, 12);
      first = random.below(RASTER_BAND);
      last  = random.range(first, RASTER_BAND - 1);
      for (int row = first; row <= last; row++)
        for (int step = 0; step < width; step++)
          tile_visit(port, 0, (raster_x[port] + step) % RASTER_WIDTH, port * RASTER_BAND + row);
      raster_x[port] = (raster_x[port] + width / 2) % RASTER_WIDTH;
    endfunction

    function void raster_start();
      foreach (raster_x[port])
        raster_x[port] = random.below(RASTER_WIDTH);
    endfunction

    function void raster_top_up(int depth);
      for (int port = 0; port < 8; port++)
        while (queue[port].size() < depth)
          raster_triangle(port);
    endfunction

    function void random_top_up(int depth);
      for (int port = 0; port < 8; port++)
        while (queue[port].size() < depth)
          tile_visit(port, 0, random.below(RASTER_WIDTH), random.below(8 * RASTER_BAND));
    endfunction

    // Tiles with tx even reach both pairs of every block
    function void raster_warm_up();
      for (int port = 0; port < 8; port++)
        for (int row = 0; row < RASTER_BAND; row++)
          for (int tx = 0; tx < RASTER_WIDTH; tx += 2)
            push(port, make_quad(4 * tx, 4 * (port * RASTER_BAND + row), 0, 3, 0));
    endfunction

    // Uniform over the extent of each mip, so that no two tiles share a block index
    function quad_t random_quad(config_t cfg, int surfaces);
      quad_t    quad;
      surface_t surface;
      int       index;
      int       mip;
      int       width;
      int       height;
      index   = random.below(surfaces);
      surface = cfg.surface[index];
      mip     = random.below(4);
      width   = (int'(surface.pitch_blocks) + (1 << mip) - 1) >> mip;
      height  = (int'(surface.height_blocks) + (1 << mip) - 1) >> mip;
      quad    = make_quad(random.below(width) * 8 + random.below(8), random.below(height) * 8 + random.below(8),
                          index, random.below(10) == 0 ? 0 : random.range(1, 3), random.below(2) == 1, mip,
                          random.below(4));
      quad.reserved = 31'(random.next());
      return quad;
    endfunction

    function void random_traffic(config_t cfg, int per_port);
      for (int port = 0; port < 8; port++)
        for (int index = 0; index < per_port; index++)
          push(port, random_quad(cfg, 8));
    endfunction

    // DIRECTED CASES
    // Latency quads
    function quad_t latency_quad(int slice);
      int tx;
      int ty;
      ty = 2 * (slice % 3);
      tx = slice ^ ty;
      return make_quad(tx * 4 + random.below(4), ty * 4 + random.below(4), 0, 3, 0);
    endfunction

    function quad_t latency_step(quad_t cold, int step);
      int qx;
      int qy;
      qx = int'(cold.qx);
      qy = int'(cold.qy);
      case (step)
        0:       return make_quad(qx ^ 1, qy, 0, 3, 1);
        1:       return make_quad(qx ^ 1, qy, 0, 3, 0);
        2:       return make_quad(qx, qy ^ 2, 0, 1, 0);
        3:       return make_quad(qx, qy ^ 2, 0, 2, 1);
        4:       return make_quad(qx ^ 4, qy ^ 4, 0, 3, 0);
        5:       return make_quad(qx ^ 4, qy ^ 4, 0, 3, 1);
        default: return make_quad(qx + 64, qy + 64, 4, 3, 1);
      endcase
    endfunction

    function void credit_traffic();
      for (int port = 0; port < 8; port++)
        for (int tile = 0; tile < 8; tile++)
          tile_visit(port, 0, tile + 8 * (port % 2), port + 8 * (tile % 2));
    endfunction

    // R-W-R on one depth burst from port 2, W-R-W on another from port 3
    function void same_burst();
      push(2, make_quad(40, 20, 0, 3, 0));
      push(2, make_quad(40, 20, 0, 3, 1));
      push(2, make_quad(41, 20, 0, 3, 0));
      push(2, make_quad(40, 20, 0, 3, 0));
      push(3, make_quad(60, 36, 0, 3, 1));
      push(3, make_quad(60, 36, 0, 3, 0));
      push(3, make_quad(61, 37, 0, 3, 1));
      push(3, make_quad(61, 37, 0, 3, 0));
      push(3, make_quad(60, 36, 0, 3, 1));
    endfunction

    // One write in each tile of block (x, y): both pairs of one metadata element
    function void block_tiles(int surface, int x, int y);
      for (int tile = 0; tile < 4; tile++)
        push(4, make_quad(8 * x + 4 * (tile % 2) + random.below(4), 8 * y + 4 * (tile / 2) + random.below(4),
                          surface, 3, 1));
    endfunction

    // Ports 0 and 1 writing tiles (0,0) and (2,2), both in slice 0
    function void interleave();
      for (int index = 0; index < 256; index++) begin
        push(0, make_quad(index % 4, (index / 4) % 4, 0, 3, 1));
        push(1, make_quad(8 + index % 4, 8 + (index / 4) % 4, 0, 3, 1));
      end
    endfunction

    // Preloaded metadata
    function void preloaded_reads(scoreboard board, config_t cfg, int surface);
      for (int block = 0; block < 30; block++) begin
        quad_t quad;
        quad = make_quad(8 * (block % 10), 8 * (block / 10 + 8), surface, 3, 0);
        board.preload_element(0, meta_element(cfg, quad, 0), random.next());
        board.preload_element(1, meta_element(cfg, quad, 1), random.next());
      end
      for (int port = 0; port < 8; port++)
        for (int index = 0; index < 60; index++) begin
          int block;
          block = random.below(30);
          push(port, make_quad(8 * (block % 10) + random.below(8), 8 * (block / 10 + 8) + random.below(8),
                               surface, random.range(1, 3), 0));
        end
    endfunction

    // Reads of twelve cold pairs of slice 0, pair 0
    function void many_misses(int surface);
      for (int block = 0; block < 12; block++)
        push(block % 8, make_quad(32 * block + random.below(4), random.below(4), surface, 3, 0));
    endfunction

    // Tiles (2X, 2Y+1) with (X ^ Y) % 4 == 1 are all in slice 3
    quad_t pair_quads [$];

    function void slice_pairs(int surface, int count, bit write);
      if (write) begin
        pair_quads.delete();
        for (int block = 0; block < count; block++) begin
          int x;
          int y;
          y = block / 16;
          x = 4 * (block % 16) + ((1 ^ y) & 3);
          pair_quads.push_back(make_quad(8 * x + random.below(4), 8 * y + 4 + random.below(4), surface, 1, 1));
        end
        foreach (pair_quads[index])
          push(index % 8, pair_quads[index]);
      end else begin
        foreach (pair_quads[index]) begin
          quad_t quad;
          quad       = pair_quads[index];
          quad.write = 1'b0;
          push((index + 3) % 8, quad);
          if (index % 3 == 0)
            push((index + 5) % 8, make_quad(int'(quad.qx) ^ 1, int'(quad.qy) ^ 1, surface, 1, 0));
        end
      end
    endfunction

    // Pairs of one slice on one SRAM word, with equal B[8:2] and different B[17:9]. The slice's
    // index and tag only shape stimulus so that victims and write-backs happen. No check depends on them.
    function void same_word_tiles(config_t cfg, int surface, int slice, int count, ref quad_t tiles [$],
                                  input int skip = 0);
      int       buckets [128][$];
      surface_t geometry;
      int       found;
      geometry = cfg.surface[surface];
      tiles.delete();
      for (int y = 0; y < int'(geometry.height_blocks); y++)
        for (int x = 0; x < int'(geometry.pitch_blocks); x++)
          if (((x ^ y) & 3) == slice / 2) begin
            int  block;
            int  index;
            bit  fresh;
            block = y * int'(geometry.pitch_blocks) + x;
            index = (block >> 2) & 127;
            fresh = 1;
            foreach (buckets[index][member])
              if ((buckets[index][member] >> 9) == (block >> 9))
                fresh = 0;
            if (fresh)
              buckets[index].push_back(block);
          end
      found = 0;
      foreach (buckets[index])
        if (buckets[index].size() >= count && tiles.size() == 0) begin
          if (found < skip) begin
            found++;
            continue;
          end
          for (int member = 0; member < count; member++) begin
            int x;
            int y;
            x = buckets[index][member] % int'(geometry.pitch_blocks);
            y = buckets[index][member] / int'(geometry.pitch_blocks);
            tiles.push_back(make_quad(8 * x, 8 * y + 4 * (slice % 2), surface, 3, 0));
          end
        end
      if (tiles.size() < count)
        bench_error($sformatf("bench: no %0d pairs of slice %0d share a word on surface %0d", count, slice, surface));
      while (tiles.size() < count)
        tiles.push_back(make_quad(0, 0, surface, 3, 0));
    endfunction

    // Member A of pair 0 of the first block whose metadata index B[8:2] is the one given
    function quad_t indexed_tile(config_t cfg, int surface, int index);
      surface_t geometry;
      geometry = cfg.surface[surface];
      for (int y = 0; y < int'(geometry.height_blocks); y++)
        for (int x = 0; x < int'(geometry.pitch_blocks); x++) begin
          quad_t quad;
          quad = make_quad(8 * x, 8 * y, surface, 3, 0);
          if (int'(block_index(geometry, quad) >> 2) % 128 == index)
            return quad;
        end
      bench_error($sformatf("bench: no block of surface %0d has index %0d", surface, index));
      return make_quad(0, 0, surface, 3, 0);
    endfunction

    // Depth read of member A of pair 0 of the first block in row y whose metadata element is on the channel
    function quad_t element_channel_tile(config_t cfg, int surface, int y, int channel);
      for (int x = 0; x < int'(cfg.surface[surface].pitch_blocks); x++) begin
        quad_t quad;
        quad = make_quad(8 * x, 8 * y, surface, 1, 0);
        if (int'(meta_element(cfg, quad, 0) % 4) == channel)
          return quad;
      end
      bench_error($sformatf("bench: no block in row %0d of surface %0d has its metadata on channel %0d", y, surface, channel));
      return make_quad(0, 8 * y, surface, 1, 0);
    endfunction

    // One quad in member A of the pair of the given slice in block (x, y), where x is the slice's
    // c-th candidate of the row: pair d is slice[0], and (x ^ y) % 4 is slice[2:1]
    function quad_t slice_block_quad(int slice, int c, int y, int surface, int planes, bit write);
      int x;
      x = 4 * c + (((slice >> 1) ^ y) & 3);
      return make_quad(8 * x + random.below(4), 8 * y + 4 * (slice & 1) + random.below(4), surface, planes, write);
    endfunction

    // Data and metadata areas of every surface and of both variants are disjoint
    function config_t base_config(int variant);
      config_t cfg;
      cfg = '0;
      for (int index = 0; index < 8; index++) begin
        int pitch;
        int height;
        pitch  = (index == 0 ? 32 : index < 4 ? 10 : 64) + 2 * variant;
        height = index == 0 ? 16 : index < 4 ? 12 : 40;
        cfg.surface[index].depth_base        = 32'h0100_0000 + (index << 20) + variant * 32'h0080_0000;
        cfg.surface[index].stencil_base      = 32'h0200_0000 + (index << 20) + variant * 32'h0080_0000;
        cfg.surface[index].depth_meta_base   = 32'h0300_0000 + (index << 16) + variant * 32'h0020_0000;
        cfg.surface[index].stencil_meta_base = 32'h0340_0000 + (index << 16) + variant * 32'h0020_0000;
        cfg.surface[index].pitch_blocks      = 10'(pitch);
        cfg.surface[index].height_blocks     = 10'(height);
        cfg.surface[index].array_pitch       = 18'(pitch * int'(rows_before(10'(height), 4'd4)) + 7 * variant);
      end

      // Raster surface bases
      if (variant == 0) begin
        cfg.surface[0].depth_base        = 32'h0010_0000;
        cfg.surface[0].stencil_base      = 32'h0020_0000;
        cfg.surface[0].depth_meta_base   = 32'h0030_0000;
        cfg.surface[0].stencil_meta_base = 32'h0031_0000;
        cfg.surface[0].array_pitch       = 18'd512;
      end
      cfg.hash_en     = (variant == 0);
      cfg.bank_window = 2'(2 - variant);
      return cfg;
    endfunction

    // Surface 0 on areas of its own, apart from both variants
    function config_t moved_config(config_t cfg);
      cfg.surface[0].depth_base        = 32'h0040_0000;
      cfg.surface[0].stencil_base      = 32'h0050_0000;
      cfg.surface[0].depth_meta_base   = 32'h0032_0000;
      cfg.surface[0].stencil_meta_base = 32'h0033_0000;
      return cfg;
    endfunction

    function config_t random_config();
      config_t cfg;
      cfg = base_config(0);
      for (int index = 1; index < 8; index++) begin
        int pitch;
        int height;
        pitch  = random.range(2, 32);
        height = random.range(2, 32);
        cfg.surface[index].pitch_blocks  = 10'(pitch);
        cfg.surface[index].height_blocks = 10'(height);
        cfg.surface[index].array_pitch   = 18'(pitch * int'(rows_before(10'(height), 4'd4)));
      end
      cfg.bank_window = 2'(random.below(4));

      // Surface 7 reaches high block indices: 16 mips of 1023 block rows fill 2051 rows of 29 blocks,
      // and four array slices of 60000 blocks stay under 2^18.
      cfg.surface[7].depth_base        = 32'h0400_0000;
      cfg.surface[7].stencil_base      = 32'h0480_0000;
      cfg.surface[7].pitch_blocks      = 10'd29;
      cfg.surface[7].height_blocks     = 10'd1023;
      cfg.surface[7].array_pitch       = 18'd60000;
      return cfg;
    endfunction

    // Any mip and array slice of surface 7, anywhere in its extent
    function void deep_traffic(config_t cfg, int per_port);
      surface_t surface;
      surface = cfg.surface[7];
      for (int port = 0; port < 8; port++)
        for (int index = 0; index < per_port; index++) begin
          int mip;
          int height;
          mip    = random.below(16);
          height = (int'(surface.height_blocks) + (1 << mip) - 1) >> mip;
          push(port, make_quad(random.below(int'(surface.pitch_blocks)) * 8 + random.below(8),
                               random.below(height) * 8 + random.below(8), 7, random.range(1, 3),
                               random.below(2) == 1, mip, random.below(4)));
        end
    endfunction

    // Ring writes between sets
    function void ring_writes(config_t cfg, config_t previous, bit known, ref logic [79:0] writes [$]);
      writes.delete();
      for (int index = 0; index < 8; index++) begin
        surface_t    now;
        surface_t    old;
        logic [11:0] base;
        now  = cfg.surface[index];
        old  = previous.surface[index];
        base = 12'(8 * index);
        if (!known || now.depth_base != old.depth_base)
          writes.push_back({base + 12'd0, now.depth_base, 4'd0, 32'hFFFF_FFFF});
        if (!known || now.stencil_base != old.stencil_base)
          writes.push_back({base + 12'd1, now.stencil_base, 4'd0, 32'hFFFF_FFFF});
        if (!known || now.depth_meta_base != old.depth_meta_base)
          writes.push_back({base + 12'd2, now.depth_meta_base, 4'd0, 32'hFFFF_FFFF});
        if (!known || now.stencil_meta_base != old.stencil_meta_base)
          writes.push_back({base + 12'd3, now.stencil_meta_base, 4'd0, 32'hFFFF_FFFF});
        if (!known || now.pitch_blocks != old.pitch_blocks || now.height_blocks != old.height_blocks)
          writes.push_back({base + 12'd4, 6'd0, now.height_blocks, 6'd0, now.pitch_blocks, 4'd0, 32'h03FF_03FF});
        if (!known || now.array_pitch != old.array_pitch)
          writes.push_back({base + 12'd5, 14'd0, now.array_pitch, 4'd0, 32'h0003_FFFF});
      end
      if (!known || cfg.hash_en != previous.hash_en || cfg.bank_window != previous.bank_window)
        writes.push_back({REG_CONTROL, 29'd0, cfg.bank_window, cfg.hash_en, 4'd0, 32'h0000_0007});
    endfunction
  endclass

  // FABRIC
  typedef struct {
    longint      due;
    logic [63:0] data;
    logic [7:0]  tag;
    bit          real_fill;
  } fill_t;

  typedef struct {
    longint      arrival;
    int          bank;
    int          kind;
    logic [33:0] address;
    logic [31:0] payload;
    longint      first_byte;
    longint      last_byte;
  } fabric_request_t;

  // Each cycle the oldest request of a channel whose bank is idle, and that overlaps the bytes
  // of no older request of the channel, starts. Its credit returns in the next cycle, a metadata
  // read's fill comes fill_latency - 1 cycles after the start, and memory is read or written at the start.
  class fabric_model;
    scoreboard       board;
    bench_random     random;
    int              credits [4];       // as the block should count them
    fabric_request_t pending [4][$];
    longint          bank_free [4][8];
    longint          credit_due [4][$];
    fill_t           fills [4][$];
    int              bank_busy;
    int              fill_latency;
    int              fill_jitter;
    bit              hold_credits;
    bit              inject_credit;     // one credit more than owed, on channel 2, as it sends at eight
    bit              hold_fills;
    longint          injected_cycle;
    bit              stale_next;        // a fill of the other generation ahead of the next real one
    int              stale_twin;        // channel of a fill of the other generation beside the next real one
    int              fill_latencies [$]; // for the next metadata reads, in order
    int              element_latency [longint]; // for every read of one metadata element, by address
    bit              keep_fills;        // fills outlive the next core reset
    int              kept_fills;
    int              credits_min [4];
    longint          requests [4];
    longint          overflow_returns;

    function new(scoreboard board, bench_random random);
      this.board       = board;
      this.random      = random;
      bank_busy        = 4;
      fill_latency     = 40;
      fill_jitter      = 0;
      hold_credits     = 0;
      inject_credit    = 0;
      hold_fills       = 0;
      injected_cycle   = -1;
      stale_next       = 0;
      stale_twin       = -1;
      overflow_returns = 0;
      keep_fills       = 0;
      kept_fills       = 0;
      foreach (requests[channel])
        requests[channel] = 0;
      reset();
    endfunction

    // A kept fill arrives late, after the ports have reopened, and must be dropped as stale.
    function void reset(longint cycle = 0);
      for (int channel = 0; channel < 4; channel++) begin
        credits[channel]     = 8;
        credits_min[channel] = 8;
        pending[channel].delete();
        credit_due[channel].delete();
        if (keep_fills)
          for (int index = 0; index < fills[channel].size(); index++) begin
            fills[channel][index].due       = cycle + 600 + 8 * index + 2 * channel;
            fills[channel][index].real_fill = 0;
          end
        else
          fills[channel].delete();
        for (int bank = 0; bank < 8; bank++)
          bank_free[channel][bank] = 0;
      end
    endfunction

    // A credit returned while the counter holds 8 is lost, even with a request in the same cycle.
    function void edge_credits(logic [3:0] returned, logic [3:0] sent);
      for (int channel = 0; channel < 4; channel++) begin
        if (sent[channel] === 1'b1 && credits[channel] == 0)
          bench_error($sformatf("request on channel %0d without a credit", channel));
        if (returned[channel] && credits[channel] == 8)
          overflow_returns++;
        else if (returned[channel])
          credits[channel]++;
        if (sent[channel] === 1'b1 && credits[channel] > 0)
          credits[channel]--;
        if (credits[channel] < credits_min[channel])
          credits_min[channel] = credits[channel];
      end
    endfunction

    function void request(int channel, logic [71:0] word, longint cycle);
      fabric_request_t item;
      requests[channel]++;
      board.request(channel, word, cycle);
      item.arrival = cycle;
      item.kind    = int'(word[71:69]);
      item.address = word[65:32];
      item.payload = word[31:0];

      // Metadata banks come from the 8-byte element address
      case (item.kind)
        KIND_META_READ: begin
          item.bank       = int'(item.address[4:2]);
          item.first_byte = longint'(item.address) * 8;
          item.last_byte  = item.first_byte + 7;
        end
        KIND_META_WRITE: begin
          item.bank       = int'(item.address[5:3]);
          item.first_byte = longint'(item.address) * 4;
          item.last_byte  = item.first_byte + 3;
        end
        default: begin
          item.bank       = int'(item.address[4:2]);
          item.first_byte = longint'(item.address) * 64;
          item.last_byte  = item.first_byte + 63;
        end
      endcase
      pending[channel].push_back(item);
    endfunction

    function void insert_fill(int channel, fill_t fill);
      int index;
      index = fills[channel].size();
      while (index > 0 && fills[channel][index - 1].due > fill.due)
        index--;
      fills[channel].insert(index, fill);
    endfunction

    function void inject_fill(int channel, logic [7:0] tag, logic [63:0] data, longint cycle);
      fill_t fill;
      fill.due       = cycle + 1;
      fill.data      = data;
      fill.tag       = tag;
      fill.real_fill = 0;
      insert_fill(channel, fill);
    endfunction

    // What the fabric drives for the next rising edge, cycle + 1
    function bit overlaps_older(int channel, int index);
      for (int older = 0; older < index; older++)
        if (pending[channel][older].first_byte <= pending[channel][index].last_byte
            && pending[channel][index].first_byte <= pending[channel][older].last_byte)
          return 1;
      return 0;
    endfunction

    function void drive(longint cycle, logic [3:0] sending, output logic [3:0] credit, output logic [3:0] fill_valid,
                        output logic [255:0] fill_data, output logic [31:0] fill_tag,
                        output logic [3:0] fill_real);
      longint now;
      now        = cycle + 1;
      credit     = '0;
      fill_valid = '0;
      fill_data  = '0;
      fill_tag   = '0;
      fill_real  = '0;
      for (int channel = 0; channel < 4; channel++) begin
        if (!hold_credits)
          for (int index = 0; index < pending[channel].size(); index++) begin
            fabric_request_t item;
            item = pending[channel][index];
            if (item.arrival < now && bank_free[channel][item.bank] <= now && !overlaps_older(channel, index)) begin
              bank_free[channel][item.bank] = now + bank_busy;
              credit_due[channel].push_back(now + 1);
              if (item.kind == KIND_META_WRITE)
                board.perform_write(item.address, item.payload);
              if (item.kind == KIND_META_READ) begin
                fill_t fill;
                int    latency;
                if (element_latency.exists(longint'(item.address)))
                  latency = element_latency[longint'(item.address)];
                else
                  latency = fill_latencies.size() > 0 ? fill_latencies.pop_front() : fill_latency;
                fill.due       = now + latency - 1 + random.below(fill_jitter + 1);
                fill.data      = board.performed_value(item.address);
                fill.tag       = item.payload[7:0];
                fill.real_fill = 1;
                insert_fill(channel, fill);
                if (stale_next) begin
                  stale_next     = 0;
                  fill.due       = now + 1;
                  fill.data      = ~fill.data;
                  fill.tag       = fill.tag ^ 8'h02;
                  fill.real_fill = 0;
                  insert_fill(channel, fill);
                end
                if (stale_twin >= 0) begin
                  fill.data      = ~fill.data;
                  fill.tag       = fill.tag ^ 8'h02;
                  fill.real_fill = 0;
                  insert_fill(stale_twin, fill);
                  stale_twin = -1;
                end
              end
              pending[channel].delete(index);
              break;
            end
          end
        if (credit_due[channel].size() > 0 && credit_due[channel][0] <= now) begin
          void'(credit_due[channel].pop_front());
          credit[channel] = 1'b1;
        end else if (inject_credit && channel == 2 && sending[channel] === 1'b1 && credits[channel] == 8) begin
          inject_credit   = 0;
          injected_cycle  = now;
          credit[channel] = 1'b1;
          // From here on no request starts, so the credit of the request in this cycle stays out. A block
          // that counted the extra credit would then send a ninth request.
          hold_credits    = 1;
        end
        if (!hold_fills && fills[channel].size() > 0 && fills[channel][0].due <= now) begin
          fill_t fill;
          fill = fills[channel].pop_front();
          fill_valid[channel]           = 1'b1;
          fill_data[64 * channel +: 64] = fill.data;
          fill_tag[8 * channel +: 8]    = fill.tag;
          fill_real[channel]            = fill.real_fill;
        end
      end
    endfunction

    function bit idle();
      for (int channel = 0; channel < 4; channel++)
        if (pending[channel].size() > 0 || credit_due[channel].size() > 0 || fills[channel].size() > 0)
          return 0;
      return 1;
    endfunction
  endclass

endpackage
