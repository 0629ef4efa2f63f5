-- SIZES
const
  PAIRS        : 2;     -- both pairs map to the one SRAM index
  ENTRIES      : 2;
  CREDITS      : 2;
  QUEUE_DEPTH  : 2;     -- slice request path up to the channel
  FILL_SLOTS   : 4;
  QUADS        : 4;
  RESETS       : 2;

-- DESIGN CHOICES
-- Each is set to the rule the RTL follows. The other setting gives the
-- counterexample listed in doc/models.rst.
  ORDERED_CHANNEL   : true;   -- a pair's metadata read and write use one channel, performed in order
  VICTIM_AT_INSTALL : true;   -- the victim's write-back is queued in the step that installs the fill
  MERGE_AT_FILL     : true;   -- a fill is ORed with the bits written while it was outstanding
  PARKED_FROM_FILL  : true;   -- a parked read takes the fill's own bit, not the merged one
  FILL_LIFETIME     : 1;      -- core resets that a late fill can outlive

type
  pair_t     : 0..PAIRS-1;
  entry_t    : 0..ENTRIES-1;
  queue_t    : 0..QUEUE_DEPTH-1;
  slot_t     : 0..CREDITS-1;
  fill_t     : 0..FILL_SLOTS-1;
  age_t      : 0..FILL_LIFETIME;

  kind_t : enum { META_READ, META_WRITE };

  message_t : record
    kind       : kind_t;
    pair       : pair_t;
    entry      : entry_t;     -- reads only
    generation : boolean;     -- reads only
    data       : boolean;     -- writes only
  end;

  fill_message_t : record
    entry      : entry_t;
    generation : boolean;
    pair       : pair_t;      -- model only, the fill does not carry it
    data       : boolean;
    age        : age_t;       -- model only, resets seen in flight
  end;

  line_t : record
    valid : boolean;
    tag   : pair_t;
    dirty : boolean;
    data  : boolean;
  end;

  miss_state_t : enum { IDLE, SEND, WAIT, FILLED };

  miss_t : record
    state       : miss_state_t;
    pair        : pair_t;
    written     : boolean;
    parked      : boolean;    -- a read waits for the fill
    read_expect : boolean;    -- model only, metadata bit as the parked read saw it
    fill_bit    : boolean;
    data        : boolean;
  end;

  victim_t : record
    valid : boolean;
    pair  : pair_t;
    data  : boolean;
  end;

var
  -- SLICE
  line        : line_t;
  miss        : array [entry_t] of miss_t;
  victim      : victim_t;
  generation  : boolean;
  queue       : array [queue_t] of message_t;
  queue_count : 0..QUEUE_DEPTH;

  -- CHANNEL AND FABRIC
  credits       : 0..CREDITS;
  channel       : array [slot_t] of message_t;
  channel_count : 0..CREDITS;
  fills         : array [fill_t] of fill_message_t;
  fill_count    : 0..FILL_SLOTS;
  memory        : array [pair_t] of boolean;

  -- MODEL ONLY
  written     : array [pair_t] of boolean;   -- metadata bit in slice order
  quads_left  : 0..QUADS;
  resets_left : 0..RESETS;
  stale_fills : 0..FILL_SLOTS * (RESETS + 1);

-- HELPERS

function holds_line(p : pair_t) : boolean;
begin
  return line.valid & line.tag = p;
end;

function entry_of(p : pair_t) : 0..ENTRIES;
begin
  for e : entry_t do
    if miss[e].state != IDLE & miss[e].pair = p then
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

function write_in_flight(p : pair_t) : boolean;
begin
  if victim.valid & victim.pair = p then
    return true;
  end;
  for i : queue_t do
    if i < queue_count & queue[i].kind = META_WRITE & queue[i].pair = p then
      return true;
    end;
  end;
  for i : slot_t do
    if i < channel_count & channel[i].kind = META_WRITE & channel[i].pair = p then
      return true;
    end;
  end;
  return false;
end;

function quiescent() : boolean;
begin
  return forall e : entry_t do miss[e].state = IDLE end
         & !victim.valid & queue_count = 0 & channel_count = 0;
end;

procedure clear_entry(e : entry_t);
begin
  miss[e].state := IDLE;
  undefine miss[e].pair;
  undefine miss[e].written;
  undefine miss[e].parked;
  undefine miss[e].read_expect;
  undefine miss[e].fill_bit;
  undefine miss[e].data;
end;

procedure clear_victim();
begin
  victim.valid := false;
  undefine victim.pair;
  undefine victim.data;
end;

procedure clear_line();
begin
  line.valid := false;
  undefine line.tag;
  undefine line.dirty;
  undefine line.data;
end;

procedure push_queue(m : message_t);
begin
  assert queue_count < QUEUE_DEPTH "request queue overrun";
  queue[queue_count] := m;
  queue_count := queue_count + 1;
end;

procedure send_write(p : pair_t; d : boolean);
var m : message_t;
begin
  m.kind := META_WRITE;
  m.pair := p;
  undefine m.entry;
  undefine m.generation;
  m.data := d;
  push_queue(m);
end;

procedure pop_queue();
begin
  for i : queue_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure remove_channel(k : slot_t);
begin
  for i : slot_t do
    if i >= k & i + 1 < channel_count then
      channel[i] := channel[i + 1];
    end;
  end;
  channel_count := channel_count - 1;
  undefine channel[channel_count];
end;

procedure remove_fill(k : fill_t);
begin
  for i : fill_t do
    if i >= k & i + 1 < fill_count then
      fills[i] := fills[i + 1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fills[fill_count];
end;

procedure core_reset_state();
begin
  clear_line();
  for e : entry_t do
    clear_entry(e);
  end;
  clear_victim();
  undefine queue;
  queue_count := 0;
  credits := CREDITS;
  undefine channel;
  channel_count := 0;
end;

-- START

ruleset m0 : boolean; m1 : boolean do
  startstate "power up"
  begin
    core_reset_state();
    undefine fills;
    fill_count := 0;
    generation := false;
    memory[0] := m0;
    memory[1] := m1;
    written := memory;
    quads_left := QUADS;
    resets_left := RESETS;
    stale_fills := 0;
  end;
end;

-- QUAD LOOKUP

ruleset p : pair_t; is_write : boolean do
  rule "quad"
    quads_left > 0
    & (holds_line(p) | entry_of(p) < ENTRIES | free_entry() < ENTRIES)
  ==>
  var e : 0..ENTRIES;
  begin
    e := entry_of(p);
    if holds_line(p) then
      if is_write then
        line.data := true;
        line.dirty := true;
      else
        assert line.data = written[p] "read hit returned the wrong metadata bit";
      end;

    elsif e < ENTRIES then
      -- Bits written behind the miss are known without the fill.
      if is_write then
        miss[e].written := true;
        if miss[e].state = FILLED then
          miss[e].data := true;
        end;
      elsif miss[e].state = FILLED then
        assert miss[e].data = written[p] "read of a filled entry returned the wrong bit";
      elsif miss[e].written then
        assert written[p] "read behind a written miss returned the wrong bit";
      else
        miss[e].parked := true;
        miss[e].read_expect := written[p];
      end;

    else
      e := free_entry();
      miss[e].state := SEND;
      miss[e].pair := p;
      miss[e].written := is_write;
      miss[e].parked := !is_write;
      if is_write then
        undefine miss[e].read_expect;
      else
        miss[e].read_expect := written[p];
      end;
      undefine miss[e].fill_bit;
      undefine miss[e].data;
    end;

    if is_write then
      written[p] := true;
    end;
    quads_left := quads_left - 1;
  end;
end;

-- MISS REQUEST

ruleset e : entry_t do
  rule "send metadata read"
    miss[e].state = SEND & queue_count < QUEUE_DEPTH
  ==>
  var m : message_t;
  begin
    m.kind := META_READ;
    m.pair := miss[e].pair;
    m.entry := e;
    m.generation := generation;
    undefine m.data;
    push_queue(m);
    miss[e].state := WAIT;
  end;
end;

-- CROSSBAR

rule "request onto channel"
  queue_count > 0 & credits > 0
==>
begin
  channel[channel_count] := queue[0];
  channel_count := channel_count + 1;
  credits := credits - 1;
  pop_queue();
end;

-- FABRIC

ruleset k : slot_t do
  rule "fabric performs request"
    k < channel_count & (k = 0 | !ORDERED_CHANNEL)
  ==>
  var f : fill_message_t;
  begin
    alias m : channel[k] do
      if m.kind = META_READ then
        assert fill_count < FILL_SLOTS "fill slots overrun";
        f.entry := m.entry;
        f.generation := m.generation;
        f.pair := m.pair;
        f.data := memory[m.pair];
        f.age := 0;
        fills[fill_count] := f;
        fill_count := fill_count + 1;
      else
        memory[m.pair] := m.data;
      end;
    end;
    remove_channel(k);

    -- Credit back
    assert credits < CREDITS "credit returned above the grant";
    credits := credits + 1;
  end;
end;

-- FILL RETURN

ruleset k : fill_t do
  rule "fill arrives"
    k < fill_count
  ==>
  var e : entry_t;
  begin
    e := fills[k].entry;
    if fills[k].generation = generation & miss[e].state = WAIT then
      assert fills[k].age = 0 "fill of an earlier core reset accepted";
      assert fills[k].pair = miss[e].pair "fill accepted by the wrong entry";
      if MERGE_AT_FILL then
        miss[e].data := fills[k].data | miss[e].written;
      else
        miss[e].data := fills[k].data;
      end;
      miss[e].fill_bit := fills[k].data;
      miss[e].state := FILLED;
    else
      assert fills[k].age > 0 "fill of the current generation dropped";
      stale_fills := stale_fills + 1;
    end;
    remove_fill(k);
  end;
end;

-- INSTALL

ruleset e : entry_t do
  rule "install fill"
    miss[e].state = FILLED
    & !(line.valid & line.dirty & !VICTIM_AT_INSTALL & victim.valid)
    & !(line.valid & line.dirty & VICTIM_AT_INSTALL & queue_count = QUEUE_DEPTH)
  ==>
  begin
    assert !holds_line(miss[e].pair) "pair cached twice";

    -- Evict
    if line.valid & line.dirty then
      if VICTIM_AT_INSTALL then
        send_write(line.tag, line.data);
      else
        victim.valid := true;
        victim.pair := line.tag;
        victim.data := line.data;
      end;
    end;

    -- Write the word
    line.valid := true;
    line.tag := miss[e].pair;
    line.dirty := miss[e].written;
    line.data := miss[e].data;

    -- Reads park only while no write of their quad is held, so a write that
    -- came behind them must not change their clear bit.
    if miss[e].parked then
      if PARKED_FROM_FILL then
        assert miss[e].fill_bit = miss[e].read_expect "parked read released with the wrong bit";
      else
        assert miss[e].data = miss[e].read_expect "parked read released with the wrong bit";
      end;
    end;
    clear_entry(e);
  end;
end;

rule "victim write-back"
  victim.valid & queue_count < QUEUE_DEPTH
==>
begin
  send_write(victim.pair, victim.data);
  clear_victim();
end;

-- FLUSH FOR COMMIT OR BIST

rule "flush line"
  line.valid & quiescent()
==>
begin
  if line.dirty then
    send_write(line.tag, line.data);
  end;
  clear_line();
end;

-- CORE RESET
-- The fabric end drops its queue with the core. A fill already on its way
-- back may still arrive, and ages by one reset.

rule "core reset"
  resets_left > 0
==>
begin
  core_reset_state();
  for k := FILL_SLOTS - 1 to 0 by -1 do
    if k < fill_count then
      if fills[k].age = FILL_LIFETIME then
        remove_fill(k);
      else
        fills[k].age := fills[k].age + 1;
      end;
    end;
  end;
  generation := !generation;
  -- Bits that were not written back are lost with the cache.
  written := memory;
  resets_left := resets_left - 1;
end;

-- END OF TRAFFIC

rule "idle"
  quads_left = 0 & quiescent() & fill_count = 0
==>
begin
end;

-- OWNERSHIP

invariant "one copy of a pair"
  forall p : pair_t do
    !(holds_line(p) & entry_of(p) < ENTRIES)
  end;

invariant "one miss entry per pair"
  forall e : entry_t do forall f : entry_t do
    (e != f & miss[e].state != IDLE & miss[f].state != IDLE) -> miss[e].pair != miss[f].pair
  end end;

invariant "clean line equals memory"
  (line.valid & !line.dirty) -> (line.data = memory[line.tag] & !write_in_flight(line.tag));

invariant "dirty line has no write-back in flight"
  (line.valid & line.dirty) -> !write_in_flight(line.tag);

-- CREDITS

invariant "credits conserved"
  credits + channel_count = CREDITS;

-- DATA

invariant "written bits reach memory or the cache"
  quiescent() ->
    forall p : pair_t do
      holds_line(p) ? line.data = written[p] : memory[p] = written[p]
    end;
