-- SIZES
-- Tile 0 is surface 0 and tile 1 is surface 1, both at one burst offset and
-- one SRAM index, so they meet in the tile buffer, the SRAM word and the
-- coalescer's address compare. Each tile has two quads in the one burst.
const
  TILES         : 2;
  QUADS_A_TILE  : 2;
  ENTRIES       : 2;    -- miss entries
  WINDOW        : 2;    -- coalescer entries
  META_DEPTH    : 2;    -- metadata request queue
  FABRIC_DEPTH  : 2;
  QUADS         : 4;    -- quads in one run

-- DESIGN CHOICES
-- Each is set to the rule the RTL follows. The other setting gives the
-- counterexample listed in doc/models.rst.
  READS_HOLD_WINDOW  : true;   -- a read behind a miss takes its coalescer entry at once
  MATCH_SURFACE      : true;   -- merge and address order compare the surface too
  ORDER_BY_ADDRESS   : true;   -- an entry never issues ahead of an older one of its address
  INSTALL_TAKES_TILE : true;   -- an install whose victim sits in the tile buffer takes it from there
  RESOLVE_IN_FLIGHT  : true;   -- an install also resolves reads of its tile still in S4 and S5
  CLEAR_FROM_FILL    : true;   -- a pending read takes the fill's own bit, not the merged one
  MERGE_NEW_QUAD     : true;   -- a quad merges only where its own bit is still clear

type
  tile_t   : 0..TILES-1;
  quad_t   : 0..QUADS_A_TILE-1;
  entry_t  : 0..ENTRIES-1;
  window_t : 0..WINDOW-1;
  seq_t    : 0..QUADS-1;
  bits_t   : array [quad_t] of boolean;

  -- Metadata bit of a read as the stage knows it
  result_t : enum { KNOWN_SET, KNOWN_CLEAR, PENDING };

  stage_t : record
    valid  : boolean;
    seq    : seq_t;
    load   : boolean;     -- S4 only, SRAM read of a tile change under way
    result : result_t;    -- reads only
    entry  : entry_t;     -- reads pending on a miss
  end;

  buffer_state_t : enum { READY, LOADING, MISSING };

  buffer_t : record
    valid : boolean;
    tile  : tile_t;
    state : buffer_state_t;
    dirty : boolean;
    bits  : bits_t;
    entry : entry_t;       -- MISSING only
  end;

  word_t : record
    valid : boolean;
    tag   : tile_t;
    dirty : boolean;
    bits  : bits_t;
  end;

  miss_state_t : enum { IDLE, SEND, WAIT, FILLED, RELEASE };

  miss_t : record
    state   : miss_state_t;
    tile    : tile_t;
    written : bits_t;
    fill    : bits_t;
    parked  : array [quad_t] of boolean;   -- reads held here when READS_HOLD_WINDOW is off
    parked_seq : array [quad_t] of seq_t;
  end;

  install_state_t : enum { NO_INSTALL, SRAM_WRITE };

  window_entry_t : record
    valid   : boolean;
    surface : tile_t;
    write   : boolean;
    mask    : bits_t;
    clears  : bits_t;
    pending : bits_t;
    entry   : entry_t;     -- miss that pending quads wait on
    seq     : array [quad_t] of seq_t;
  end;

  kind_t : enum { BURST, META_READ, META_WRITE };

  request_t : record
    kind  : kind_t;
    tile  : tile_t;
    entry : entry_t;       -- META_READ only
    bits  : bits_t;        -- META_WRITE only
  end;

var
  -- PIPELINE
  s3 : stage_t;
  s4 : stage_t;
  s5 : stage_t;

  -- METADATA
  buffer       : buffer_t;
  sram         : word_t;
  miss         : array [entry_t] of miss_t;
  install      : install_state_t;
  install_miss : entry_t;

  -- COALESCER, oldest entry first
  window : array [window_t] of window_entry_t;

  -- REQUEST PATH
  meta_queue : array [0..META_DEPTH-1] of request_t;
  meta_count : 0..META_DEPTH;
  egress     : request_t;
  egress_valid : boolean;

  -- FABRIC
  fabric       : array [0..FABRIC_DEPTH-1] of request_t;
  fabric_count : 0..FABRIC_DEPTH;
  fill_ready   : array [entry_t] of boolean;
  fill_bits    : array [entry_t] of bits_t;
  memory       : array [tile_t] of bits_t;

  -- MODEL ONLY
  quads_in   : 0..QUADS;
  quad_tile  : array [seq_t] of tile_t;
  quad_index : array [seq_t] of quad_t;
  quad_write : array [seq_t] of boolean;
  expect     : array [seq_t] of boolean;   -- metadata bit in slice order, reads
  issued     : array [seq_t] of boolean;
  written    : array [tile_t] of bits_t;

-- HELPERS

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.seq;
  undefine s.load;
  undefine s.result;
  undefine s.entry;
end;

procedure clear_buffer();
begin
  buffer.valid := false;
  undefine buffer.tile;
  undefine buffer.state;
  undefine buffer.dirty;
  undefine buffer.bits;
  undefine buffer.entry;
end;

procedure clear_miss(e : entry_t);
begin
  miss[e].state := IDLE;
  undefine miss[e].tile;
  undefine miss[e].written;
  undefine miss[e].fill;
  undefine miss[e].parked;
  undefine miss[e].parked_seq;
end;

procedure clear_window(i : window_t);
begin
  window[i].valid := false;
  undefine window[i].surface;
  undefine window[i].write;
  undefine window[i].mask;
  undefine window[i].clears;
  undefine window[i].pending;
  undefine window[i].entry;
  undefine window[i].seq;
end;

function no_bits() : bits_t;
var b : bits_t;
begin
  for q : quad_t do
    b[q] := false;
  end;
  return b;
end;

function any_bit(b : bits_t) : boolean;
begin
  return exists q : quad_t do b[q] end;
end;

function entry_of(t : tile_t) : 0..ENTRIES;
begin
  for e : entry_t do
    if miss[e].state != IDLE & miss[e].tile = t then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_entry() : 0..ENTRIES;
begin
  for e : entry_t do
    if miss[e].state = IDLE then
      return e;
    end;
  end;
  return ENTRIES;
end;

function same_address(t : tile_t; surface : tile_t) : boolean;
begin
  -- Every tile of the model is at one burst offset.
  return !MATCH_SURFACE | t = surface;
end;

procedure push_meta(r : request_t);
begin
  assert meta_count < META_DEPTH "metadata queue overrun";
  meta_queue[meta_count] := r;
  meta_count := meta_count + 1;
end;

procedure pop_meta();
begin
  for i : 0..META_DEPTH-1 do
    if i + 1 < meta_count then
      meta_queue[i] := meta_queue[i + 1];
    end;
  end;
  meta_count := meta_count - 1;
  undefine meta_queue[meta_count];
end;

-- A read's metadata bit when its tile waits on miss entry e.
procedure read_behind_miss(var s : stage_t; e : entry_t);
var q : quad_t;
begin
  q := quad_index[s.seq];
  if miss[e].written[q] then
    s.result := KNOWN_SET;
  elsif miss[e].state = FILLED then
    s.result := miss[e].fill[q] ? KNOWN_SET : KNOWN_CLEAR;
  else
    s.result := PENDING;
    s.entry := e;
  end;
end;

-- Tile buffer hit on a ready tile.
procedure access_ready(var s : stage_t);
var q : quad_t;
begin
  q := quad_index[s.seq];
  if quad_write[s.seq] then
    buffer.bits[q] := true;
    buffer.dirty := true;
  else
    s.result := buffer.bits[q] ? KNOWN_SET : KNOWN_CLEAR;
  end;
end;

-- Tile buffer hit on a tile behind a miss. Returns false when the read is
-- parked in the miss entry and leaves the pipeline.
function access_missing(var s : stage_t; e : entry_t) : boolean;
var q : quad_t;
begin
  q := quad_index[s.seq];
  if quad_write[s.seq] then
    miss[e].written[q] := true;
    return true;
  end;
  read_behind_miss(s, e);
  if s.result = PENDING & !READS_HOLD_WINDOW then
    miss[e].parked[q] := true;
    miss[e].parked_seq[q] := s.seq;
    return false;
  end;
  return true;
end;

-- A read that the parked-read scheme cannot hold: its quad already waits.
function cannot_park(s : stage_t; e : entry_t) : boolean;
begin
  return !READS_HOLD_WINDOW & !quad_write[s.seq]
         & !miss[e].written[quad_index[s.seq]] & miss[e].state != FILLED
         & miss[e].parked[quad_index[s.seq]];
end;

-- Coalescer insert. Returns false when the window has no room.
function window_insert(s : stage_t) : boolean;
var t : tile_t;
    q : quad_t;
    youngest : 0..WINDOW;
    target : 0..WINDOW;
begin
  t := quad_tile[s.seq];
  q := quad_index[s.seq];

  -- Youngest entry of the address
  youngest := WINDOW;
  for i : window_t do
    if window[i].valid & same_address(t, window[i].surface) then
      youngest := i;
    end;
  end;

  target := WINDOW;
  if youngest < WINDOW then
    if window[youngest].write = quad_write[s.seq]
       & !(MERGE_NEW_QUAD & window[youngest].mask[q]) then
      target := youngest;
    end;
  end;

  if target = WINDOW then
    for i : window_t do
      if target = WINDOW & !window[i].valid then
        target := i;
      end;
    end;
    if target = WINDOW then
      return false;
    end;
    window[target].valid := true;
    window[target].surface := t;
    window[target].write := quad_write[s.seq];
    window[target].mask := no_bits();
    window[target].clears := no_bits();
    window[target].pending := no_bits();
    undefine window[target].entry;
    undefine window[target].seq;
  end;

  alias w : window[target] do
    w.mask[q] := true;
    w.seq[q] := s.seq;
    if !quad_write[s.seq] then
      if s.result = PENDING then
        if any_bit(w.pending) then
          assert w.entry = s.entry "one coalescer entry waits on two misses";
        end;
        w.pending[q] := true;
        w.entry := s.entry;
      else
        w.clears[q] := s.result = KNOWN_CLEAR;
      end;
    end;
  end;
  return true;
end;

procedure compact_window();
var k : 0..WINDOW;
begin
  k := 0;
  for i : window_t do
    if window[i].valid then
      if k != i then
        window[k] := window[i];
        clear_window(i);
      end;
      k := k + 1;
    end;
  end;
end;

procedure resolve_stage(var s : stage_t; e : entry_t; b : bits_t);
begin
  if s.valid & !s.load then
    if !quad_write[s.seq] & s.result = PENDING & s.entry = e then
      s.result := b[quad_index[s.seq]] ? KNOWN_SET : KNOWN_CLEAR;
      undefine s.entry;
    end;
  end;
end;

function load_in_s4() : boolean;
begin
  return s4.valid & s4.load;
end;

-- Victim of an install, taking the tile buffer's copy where it holds the tile.
function victim_dirty() : boolean;
begin
  if !sram.valid then
    return false;
  end;
  if buffer.valid & buffer.tile = sram.tag & buffer.state = READY then
    return sram.dirty | buffer.dirty;
  end;
  return sram.dirty;
end;

function victim_in_buffer() : boolean;
begin
  return sram.valid & buffer.valid & buffer.tile = sram.tag & buffer.state = READY;
end;

function finished() : boolean;
begin
  return quads_in = QUADS & forall n : seq_t do issued[n] end
         & meta_count = 0 & !egress_valid & fabric_count = 0 & install = NO_INSTALL
         & forall e : entry_t do miss[e].state = IDLE end;
end;

-- START

procedure power_up(m0 : boolean; m1 : boolean);
  begin
    clear_stage(s3);
    clear_stage(s4);
    clear_stage(s5);
    clear_buffer();
    sram.valid := false;
    undefine sram.tag;
    undefine sram.dirty;
    undefine sram.bits;
    for e : entry_t do
      clear_miss(e);
      fill_ready[e] := false;
    end;
    undefine fill_bits;
    install := NO_INSTALL;
    undefine install_miss;
    for i : window_t do
      clear_window(i);
    end;
    undefine meta_queue;
    meta_count := 0;
    egress_valid := false;
    undefine egress;
    undefine fabric;
    fabric_count := 0;
    -- Quad 1 starts cleared in both tiles.
    memory[0][0] := m0;
    memory[0][1] := false;
    memory[1][0] := m1;
    memory[1][1] := false;
    written := memory;
    quads_in := 0;
    undefine quad_tile;
    undefine quad_index;
    undefine quad_write;
    undefine expect;
    for n : seq_t do
      issued[n] := false;
    end;
  end;

ruleset m0 : boolean; m1 : boolean do
  startstate "power up"
  begin
    power_up(m0, m1);
  end;
end;

-- CLOCK
-- Stages are evaluated from the window back to the input, so each sees
-- whether the stage ahead moves on in this cycle. The tile buffer and the
-- SRAM port are shared in the order install, S4, S3.

procedure clock(arrive : boolean; t : tile_t; q : quad_t; is_write : boolean);
  var port_busy : boolean;
      e : 0..ENTRIES;
      tile : tile_t;
      moved : boolean;
      merged : bits_t;
      request : request_t;
  begin
    port_busy := false;

    -- INSTALL, SECOND CYCLE: WRITE THE WORD
    if install = SRAM_WRITE then
      e := install_miss;
      for k : quad_t do
        merged[k] := miss[e].fill[k] | miss[e].written[k];
      end;
      sram.valid := true;
      sram.tag := miss[e].tile;
      sram.dirty := any_bit(miss[e].written);
      sram.bits := merged;
      if buffer.valid & buffer.tile = miss[e].tile & buffer.state = MISSING then
        assert buffer.entry = e "tile buffer linked to the wrong miss";
        buffer.state := READY;
        buffer.dirty := false;
        buffer.bits := merged;
        undefine buffer.entry;
      end;

      -- Pending reads take the fill's own bits, not those written after them.
      for i : window_t do
        if window[i].valid & any_bit(window[i].pending) & window[i].entry = e then
          for k : quad_t do
            if window[i].pending[k] then
              window[i].clears[k] := CLEAR_FROM_FILL ? !fill_bits[e][k] : !merged[k];
              window[i].pending[k] := false;
            end;
          end;
          undefine window[i].entry;
        end;
      end;
      if RESOLVE_IN_FLIGHT then
        resolve_stage(s4, e, fill_bits[e]);
        resolve_stage(s5, e, fill_bits[e]);
      end;

      fill_ready[e] := false;
      undefine fill_bits[e];
      if exists k : quad_t do miss[e].parked[k] end then
        miss[e].state := RELEASE;
      else
        clear_miss(e);
      end;
      install := NO_INSTALL;
      undefine install_miss;
      port_busy := true;

    -- INSTALL, FIRST CYCLE: READ THE VICTIM
    -- It waits for a tile change in S4, whose tag compare would otherwise
    -- put the victim into the tile buffer behind this read.
    else
      for k : entry_t do
        if install = NO_INSTALL & miss[k].state = FILLED & !load_in_s4()
           & (INSTALL_TAKES_TILE | !victim_in_buffer())
           & (!victim_dirty() | meta_count < META_DEPTH) then
          assert !(sram.valid & sram.tag = miss[k].tile) "missing tile found in the SRAM";
          if victim_dirty() then
            request.kind := META_WRITE;
            request.tile := sram.tag;
            undefine request.entry;
            if victim_in_buffer() then
              request.bits := buffer.bits;
            else
              request.bits := sram.bits;
            end;
            push_meta(request);
          end;
          if victim_in_buffer() then
            clear_buffer();
          end;
          install := SRAM_WRITE;
          install_miss := k;
          port_busy := true;
        end;
      end;
    end;

    -- MISS REQUESTS, one a cycle
    for k : entry_t do
      if miss[k].state = SEND & meta_count < META_DEPTH
         & !exists j : entry_t do j < k & miss[j].state = SEND end then
        request.kind := META_READ;
        request.tile := miss[k].tile;
        request.entry := k;
        undefine request.bits;
        push_meta(request);
        miss[k].state := WAIT;
      end;
    end;

    -- COALESCER INSERT FROM S5
    if s5.valid then
      if window_insert(s5) then
        clear_stage(s5);
      end;
    end;

    -- PARKED READS RELEASED INTO S5
    for k : entry_t do
      if miss[k].state = RELEASE & !s5.valid then
        for r : quad_t do
          if !s5.valid & miss[k].parked[r] then
            s5.valid := true;
            s5.seq := miss[k].parked_seq[r];
            s5.load := false;
            s5.result := miss[k].fill[r] ? KNOWN_SET : KNOWN_CLEAR;
            miss[k].parked[r] := false;
          end;
        end;
      end;
      if miss[k].state = RELEASE & !exists r : quad_t do miss[k].parked[r] end then
        clear_miss(k);
      end;
    end;

    -- S4: TAG COMPARE, THEN ON TO S5
    if s4.valid & s4.load then
      assert buffer.valid & buffer.tile = quad_tile[s4.seq] & buffer.state = LOADING
        "tile buffer changed under a load";
      if sram.valid & sram.tag = quad_tile[s4.seq] then
        buffer.state := READY;
        buffer.dirty := false;
        buffer.bits := sram.bits;
        undefine buffer.entry;
        access_ready(s4);
        s4.load := false;
      else
        e := entry_of(quad_tile[s4.seq]);
        if e = ENTRIES then
          e := free_entry();
          assert e < ENTRIES "no miss entry left for a reserved load";
          miss[e].state := SEND;
          miss[e].tile := quad_tile[s4.seq];
          miss[e].written := no_bits();
          undefine miss[e].fill;
          for r : quad_t do
            miss[e].parked[r] := false;
          end;
          undefine miss[e].parked_seq;
        end;
        if !cannot_park(s4, e) then
          buffer.state := MISSING;
          buffer.entry := e;
          s4.load := false;
          if !access_missing(s4, e) then
            clear_stage(s4);
          end;
        end;
      end;
    end;
    if s4.valid & !s4.load & !s5.valid then
      s5 := s4;
      clear_stage(s4);
    end;

    -- S3: TILE BUFFER LOOKUP
    -- S3 holds in both install cycles. The install takes the victim from the
    -- tile buffer and merges the written bits from its miss entry, and a hit
    -- in the same cycle would be lost at the clock edge.
    if s3.valid & !s4.valid & !port_busy then
      tile := quad_tile[s3.seq];
      moved := false;
      if buffer.valid & buffer.tile = tile then
        if buffer.state = READY then
          access_ready(s3);
          moved := true;
        elsif buffer.state = MISSING then
          if !cannot_park(s3, buffer.entry) then
            moved := access_missing(s3, buffer.entry);
            if !moved then
              clear_stage(s3);
            end;
          end;
        end;

      -- Tile change, which needs the SRAM port
      else
        if buffer.valid & buffer.state = READY & buffer.dirty then
          assert sram.valid & sram.tag = buffer.tile "tile buffer writes back over another tile";
          sram.bits := buffer.bits;
          sram.dirty := true;
          clear_buffer();
        elsif !(buffer.valid & buffer.state = LOADING)
              & (entry_of(tile) < ENTRIES | free_entry() < ENTRIES) then
          buffer.valid := true;
          buffer.tile := tile;
          buffer.state := LOADING;
          undefine buffer.dirty;
          undefine buffer.bits;
          undefine buffer.entry;
          s3.load := true;
          s4 := s3;
          clear_stage(s3);
        end;
      end;
      if moved then
        s4 := s3;
        clear_stage(s3);
      end;
    end;

    -- INPUT
    if arrive & !s3.valid then
      quad_tile[quads_in] := t;
      quad_index[quads_in] := q;
      quad_write[quads_in] := is_write;
      if is_write then
        written[t][q] := true;
      else
        expect[quads_in] := written[t][q];
      end;
      s3.valid := true;
      s3.seq := quads_in;
      s3.load := false;
      undefine s3.result;
      undefine s3.entry;
      quads_in := quads_in + 1;
    end;
  end;

rule "cycle without a new quad"
  !finished()
==>
begin
  clock(false, 0, 0, false);
end;

ruleset t : tile_t; q : quad_t; is_write : boolean do
  rule "cycle with a new quad"
    quads_in < QUADS
  ==>
  begin
    clock(true, t, q, is_write);
  end;
end;

-- REQUEST PATH
-- The request register loads at any time against the cycle, which covers
-- every bank choice and every credit delay.

rule "metadata request to egress"
  meta_count > 0 & !egress_valid
==>
begin
  egress := meta_queue[0];
  egress_valid := true;
  pop_meta();
end;

ruleset i : window_t do
  rule "burst to egress"
    window[i].valid & !any_bit(window[i].pending) & !egress_valid
    & !(ORDER_BY_ADDRESS & exists j : window_t do
          j < i & window[j].valid & same_address(window[i].surface, window[j].surface) end)
  ==>
  var n : seq_t;
  begin
    alias w : window[i] do
      for q : quad_t do
        if w.mask[q] then
          n := w.seq[q];
          assert !issued[n] "quad issued twice";
          assert quad_tile[n] = w.surface & quad_index[n] = q "quad in a burst of another surface";
          assert quad_write[n] = w.write "quad in a burst of the other direction";
          if !w.write then
            assert w.clears[q] = !expect[n] "read issued with the wrong clear bit";
          end;
          for m : seq_t do
            if m < n & !issued[m] then
              assert !(quad_tile[m] = quad_tile[n] & quad_write[m] != quad_write[n])
                "burst issued ahead of an older quad of its address";
            end;
          end;
          issued[n] := true;
        end;
      end;
      for q : quad_t do
        if w.mask[q] then
          n := w.seq[q];
          undefine quad_tile[n];
          undefine quad_index[n];
          undefine quad_write[n];
          undefine expect[n];
        end;
      end;
      egress.kind := BURST;
      egress.tile := w.surface;
      undefine egress.entry;
      undefine egress.bits;
      egress_valid := true;
    end;
    clear_window(i);
    compact_window();
  end;
end;

-- FABRIC

rule "request leaves"
  egress_valid & (egress.kind = BURST | fabric_count < FABRIC_DEPTH)
==>
begin
  if egress.kind != BURST then
    fabric[fabric_count] := egress;
    fabric_count := fabric_count + 1;
  end;
  egress_valid := false;
  undefine egress;
end;

rule "fabric performs metadata request"
  fabric_count > 0
==>
begin
  alias r : fabric[0] do
    if r.kind = META_READ then
      assert !fill_ready[r.entry] "second fill for one miss";
      fill_ready[r.entry] := true;
      fill_bits[r.entry] := memory[r.tile];
    else
      memory[r.tile] := r.bits;
    end;
  end;
  for i : 0..FABRIC_DEPTH-1 do
    if i + 1 < fabric_count then
      fabric[i] := fabric[i + 1];
    end;
  end;
  fabric_count := fabric_count - 1;
  undefine fabric[fabric_count];
end;

ruleset e : entry_t do
  rule "fill arrives"
    fill_ready[e] & miss[e].state = WAIT
  ==>
  begin
    miss[e].fill := fill_bits[e];
    miss[e].state := FILLED;
  end;
end;

-- PROPERTIES

invariant "one copy of a tile"
  forall t : tile_t do
    !(sram.valid & sram.tag = t & entry_of(t) < ENTRIES)
  end;

invariant "ready tile buffer entry has its SRAM word"
  (buffer.valid & buffer.state = READY) -> (sram.valid & sram.tag = buffer.tile);

invariant "missing tile buffer entry has its miss"
  (buffer.valid & buffer.state = MISSING) ->
    (miss[buffer.entry].state != IDLE & miss[buffer.entry].tile = buffer.tile);

-- END OF RUN
-- A wedged pipeline leaves only cycles that change nothing, which the
-- checker reports as a deadlock. A finished run clears the surface and
-- starts again instead.

rule "next run"
  finished()
==>
begin
  power_up(false, false);
end;
