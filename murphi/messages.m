-- plan rules, each can be turned off to replay its counterexample
const
  LINE_COUNT: 3;
  ENTRY_COUNT: 3;
  LOAD_DEPTH: 1;
  OPEN_LIMIT: 3;
  SHARED_FILLS: 1;
  SERIAL_LOOKUP: true;
  SERIAL_TO_NOTICE: true;
  READY_WHEN_ALL_OPEN: true;
  DRAIN_STORES: true;
  WAIT_CASTOUT: true;
  HOLD_FILL_NOTICE: true;
  STALE_HIT_NO_STORE: true;
  UPGRADE_IN_PLACE: true;

type
  line_t: scalarset(LINE_COUNT);
  way_t: scalarset(2);
  entry_t: scalarset(ENTRY_COUNT);
  half_t: 0..1;
  bit_t: 0..1;
  load_index_t: 0..LOAD_DEPTH - 1;
  load_count_t: 0..LOAD_DEPTH;
  half_data_t: array[half_t] of bit_t;
  half_flags_t: array[half_t] of boolean;
  line_state_t: enum {S, E, M};

  phase_t: enum {
    FREE,
    OPEN,
    COMPLETE,
    CHOSEN,
    EVICT_OUT,
    EVICT_WAIT,
    CASTOUT_WAIT,
    CASTOUT_DRAIN,
    WRITE_WAIT,
    TAG_PENDING,
    FILL_WAIT,
    FILL_OUT
  };

  way_rec: record
    valid: boolean;
    line: line_t;
    state: line_state_t;
    dirty: boolean;
    data: half_data_t;
  end;

  entry_rec: record
    phase: phase_t;
    line: line_t;
    got: half_flags_t;
    data: half_data_t;
    state: line_state_t;
    way: way_t;
    victim_valid: boolean;
    victim: line_t;
    upgrade: boolean;
  end;

  castout_rec: record
    valid: boolean;
    line: line_t;
    data: half_data_t;
    sent: half_flags_t;
  end;

  store_rec: record
    valid: boolean;
    line: line_t;
    half: half_t;
    way: way_t;
    value: bit_t;
    before_evict: boolean;
  end;

  load_rec: record
    line: line_t;
    hit: boolean;
    way: way_t;
    state: line_state_t;
    before_write: array[entry_t] of boolean;
    noticed: boolean;
  end;

  lsu_rec: record
    known: boolean;
    way: way_t;
    evicting: boolean;
    waiting: boolean;
  end;

  l2_rec: record
    requested: boolean;
    exclusive: boolean;
    sending: boolean;
    state: line_state_t;
    sent: half_flags_t;
    memory: half_data_t;
  end;

  beat_rec: record
    valid: boolean;
    line: line_t;
    half: half_t;
    last: boolean;
    state: line_state_t;
    value: bit_t;
  end;

var
  ways: array[way_t] of way_rec;
  entries: array[entry_t] of entry_rec;
  castout: castout_rec;
  store: store_rec;
  loads: array[load_index_t] of load_rec;
  load_count: load_count_t;
  lsu: array[line_t] of lsu_rec;
  l2: array[line_t] of l2_rec;
  beat: beat_rec;
  latest: array[line_t] of half_data_t;
  shared_fills: 0..SHARED_FILLS;
  reset_seen: boolean;

-- functions

function in_victim_path(e: entry_t): boolean;
begin
  return entries[e].phase != FREE
       & entries[e].phase != OPEN
       & entries[e].phase != COMPLETE
       & (SERIAL_TO_NOTICE
          | (entries[e].phase != FILL_WAIT & entries[e].phase != FILL_OUT));
end;

function looked_up(e: entry_t): boolean;
begin
  return entries[e].phase != FREE
       & entries[e].phase != OPEN
       & entries[e].phase != COMPLETE;
end;

function evicting(e: entry_t): boolean;
begin
  return entries[e].phase = CHOSEN
       | entries[e].phase = EVICT_OUT
       | entries[e].phase = EVICT_WAIT
       | entries[e].phase = CASTOUT_WAIT
       | entries[e].phase = CASTOUT_DRAIN;
end;

function present(e: entry_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].line = entries[e].line end;
end;

function held_elsewhere(e: entry_t): boolean;
begin
  return exists o: entry_t do
    o != e & entries[o].phase != FREE & entries[o].phase != OPEN
    & entries[o].line = entries[e].line
  end;
end;

-- a fill in E or M of a line held in S
function upgrades(e: entry_t): boolean;
begin
  return entries[e].state != S
       & exists w: way_t do
           ways[w].valid & ways[w].line = entries[e].line & ways[w].state = S
         end;
end;

function line_event_busy(): boolean;
begin
  return exists e: entry_t do
    entries[e].phase = EVICT_OUT | entries[e].phase = FILL_OUT
  end;
end;

function open_at_l2(): 0..LINE_COUNT;
var count: 0..LINE_COUNT;
begin
  count := 0;
  for x: line_t do
    if l2[x].sending then
      count := count + 1;
    end;
  end;
  return count;
end;

function fill_ready(): boolean;
begin
  if exists e: entry_t do entries[e].phase = FREE end then
    return true;
  end;
  return READY_WHEN_ALL_OPEN & forall e: entry_t do entries[e].phase = OPEN end;
end;

-- tag array as the victim lookup reads it: a way whose tag write is
-- still pending shows the line it held before the reload write
function sram_valid(w: way_t): boolean;
begin
  for e: entry_t do
    if entries[e].phase = TAG_PENDING & entries[e].way = w then
      return entries[e].victim_valid;
    end;
  end;
  return ways[w].valid;
end;

function sram_line(w: way_t): line_t;
begin
  for e: entry_t do
    if entries[e].phase = TAG_PENDING & entries[e].way = w then
      return entries[e].victim;
    end;
  end;
  return ways[w].line;
end;

procedure free_entry(e: entry_t);
begin
  entries[e].phase := FREE;
  undefine entries[e].line;
  undefine entries[e].got;
  undefine entries[e].data;
  undefine entries[e].state;
  undefine entries[e].way;
  undefine entries[e].victim_valid;
  undefine entries[e].victim;
  undefine entries[e].upgrade;
  for i: load_index_t do
    if i < load_count then
      loads[i].before_write[e] := false;
    end;
  end;
end;

procedure clear_castout();
begin
  castout.valid := false;
  undefine castout.line;
  undefine castout.data;
  undefine castout.sent;
end;

procedure clear_store();
begin
  store.valid := false;
  undefine store.line;
  undefine store.half;
  undefine store.way;
  undefine store.value;
  undefine store.before_evict;
end;

procedure clear_beat();
begin
  beat.valid := false;
  undefine beat.line;
  undefine beat.half;
  undefine beat.last;
  undefine beat.state;
  undefine beat.value;
end;

procedure clear_way(w: way_t);
begin
  ways[w].valid := false;
  undefine ways[w].line;
  undefine ways[w].state;
  undefine ways[w].dirty;
  undefine ways[w].data;
end;

procedure clear_lsu(x: line_t);
begin
  lsu[x].known := false;
  undefine lsu[x].way;
  lsu[x].evicting := false;
  lsu[x].waiting := false;
end;

procedure reset_core();
begin
  undefine loads;
  load_count := 0;
  for w: way_t do
    clear_way(w);
  end;
  for e: entry_t do
    free_entry(e);
  end;
  clear_castout();
  clear_store();
  for x: line_t do
    clear_lsu(x);
  end;
end;

startstate "reset"
begin
  reset_core();
  for x: line_t do
    l2[x].requested := false;
    l2[x].exclusive := false;
    l2[x].sending := false;
    undefine l2[x].state;
    undefine l2[x].sent;
    for h: half_t do
      l2[x].memory[h] := 0;
      latest[x][h] := 0;
    end;
  end;
  clear_beat();
  shared_fills := 0;
  reset_seen := false;
end;

-- fill bus, l2 side

-- a request for write permission is answered in E or M, a miss in S or E.
-- fills in S are bounded to keep the state space within the time limit.

ruleset x: line_t; h: half_t; s: line_state_t do
  rule "l2 presents first beat"
    !beat.valid & l2[x].requested & !l2[x].sending & open_at_l2() < OPEN_LIMIT
    & (l2[x].exclusive -> s != S)
    & (!l2[x].exclusive -> s != M)
    & (s = S -> shared_fills < SHARED_FILLS)
  ==>
  begin
    beat.valid := true;
    beat.line := x;
    beat.half := h;
    beat.last := false;
    beat.state := s;
    beat.value := l2[x].memory[h];
  end;
end;

ruleset x: line_t; h: half_t do
  rule "l2 presents last beat"
    !beat.valid & l2[x].sending & !l2[x].sent[h]
  ==>
  begin
    beat.valid := true;
    beat.line := x;
    beat.half := h;
    beat.last := true;
    beat.state := l2[x].state;
    beat.value := l2[x].memory[h];
  end;
end;

-- fill bus, cache side

rule "fill beat accepted"
  beat.valid & fill_ready()
==>
var
  x: line_t;
  h: half_t;
  found: boolean;
begin
  x := beat.line;
  h := beat.half;
  found := false;

  for e: entry_t do
    if entries[e].phase = OPEN & entries[e].line = x then
      found := true;
      if !beat.last | entries[e].got[h] then
        error "fill beat repeats an open half";
      end;
      entries[e].got[h] := true;
      entries[e].data[h] := beat.value;
      entries[e].phase := COMPLETE;
    end;
  end;

  if !found then
    if beat.last then
      if !reset_seen then
        error "last beat matched no entry outside a reset";
      end;
    else
      if !exists e: entry_t do entries[e].phase = FREE end then
        error "first beat with no free entry";
      end;
      for e: entry_t do
        if !found & entries[e].phase = FREE then
          found := true;
          entries[e].phase := OPEN;
          entries[e].line := x;
          entries[e].got[h] := true;
          entries[e].got[1 - h] := false;
          entries[e].data[h] := beat.value;
          entries[e].state := beat.state;
        end;
      end;
    end;
  end;

  if beat.last then
    l2[x].sending := false;
    undefine l2[x].state;
    undefine l2[x].sent;
  else
    l2[x].requested := false;
    l2[x].exclusive := false;
    l2[x].sending := true;
    l2[x].state := beat.state;
    if beat.state = S then
      shared_fills := shared_fills + 1;
    end;
    l2[x].sent[h] := true;
    l2[x].sent[1 - h] := false;
  end;
  clear_beat();
end;

-- victim lookup

ruleset e: entry_t do
  rule "duplicate line dropped"
    entries[e].phase = COMPLETE
    & (!SERIAL_LOOKUP | !exists o: entry_t do o != e & in_victim_path(o) end)
    & ((present(e) & !upgrades(e)) | held_elsewhere(e))
  ==>
  begin
    if !reset_seen then
      error "fill dropped as a duplicate outside a reset";
    end;
    free_entry(e);
  end;
end;

ruleset e: entry_t; w: way_t do
  rule "victim lookup"
    entries[e].phase = COMPLETE
    & (!SERIAL_LOOKUP | !exists o: entry_t do o != e & in_victim_path(o) end)
    & (!present(e) | (!UPGRADE_IN_PLACE & upgrades(e)))
    & !held_elsewhere(e)
    & (!sram_valid(w) | forall v: way_t do sram_valid(v) end)
  ==>
  begin
    -- true only when UPGRADE_IN_PLACE is off, so that the upgrade checks
    -- still see an upgrade that is taken down the victim path
    entries[e].upgrade := upgrades(e);
    entries[e].way := w;
    entries[e].victim_valid := sram_valid(w);
    if sram_valid(w) then
      entries[e].victim := sram_line(w);
      entries[e].phase := CHOSEN;
    else
      entries[e].phase := WRITE_WAIT;
    end;
  end;
end;

-- state upgrade

ruleset e: entry_t; w: way_t do
  rule "state upgrade"
    UPGRADE_IN_PLACE
    & entries[e].phase = COMPLETE
    & (!SERIAL_LOOKUP | !exists o: entry_t do o != e & in_victim_path(o) end)
    & upgrades(e)
    & !held_elsewhere(e)
    & ways[w].valid & ways[w].line = entries[e].line
  ==>
  begin
    entries[e].upgrade := true;
    entries[e].way := w;
    ways[w].state := entries[e].state;

    -- the tag array keeps the same line until the tag write
    entries[e].victim_valid := true;
    entries[e].victim := entries[e].line;

    for i: load_index_t do
      if i < load_count then
        loads[i].before_write[e] := true;
      end;
    end;
    entries[e].phase := TAG_PENDING;
  end;
end;

-- evict notice and castout

ruleset e: entry_t do
  rule "evict notice presented"
    entries[e].phase = CHOSEN & !line_event_busy()
  ==>
  begin
    entries[e].phase := EVICT_OUT;
  end;

  rule "evict notice taken"
    entries[e].phase = EVICT_OUT
  ==>
  var x: line_t;
  begin
    x := entries[e].victim;
    lsu[x].known := false;
    undefine lsu[x].way;
    lsu[x].evicting := true;
    if store.valid then
      store.before_evict := true;
    end;
    entries[e].phase := EVICT_WAIT;
  end;

  rule "evict done"
    entries[e].phase = EVICT_WAIT
    & (!DRAIN_STORES | !store.valid | !store.before_evict)
  ==>
  var w: way_t;
  begin
    w := entries[e].way;
    if !ways[w].valid | ways[w].line != entries[e].victim then
      error "victim way no longer holds the victim";
    end;
    if ways[w].dirty | ways[w].state = M then
      entries[e].phase := CASTOUT_WAIT;
    else
      entries[e].phase := WRITE_WAIT;
    end;
  end;

  rule "castout reads"
    entries[e].phase = CASTOUT_WAIT & !castout.valid
  ==>
  var w: way_t;
  begin
    w := entries[e].way;
    castout.valid := true;
    castout.line := entries[e].victim;
    castout.data := ways[w].data;
    ways[w].dirty := false;
    castout.sent[0] := false;
    castout.sent[1] := false;
    if WAIT_CASTOUT then
      entries[e].phase := CASTOUT_DRAIN;
    else
      entries[e].phase := WRITE_WAIT;
    end;
  end;

  rule "castout left"
    entries[e].phase = CASTOUT_DRAIN
    & !(castout.valid & castout.line = entries[e].victim)
  ==>
  begin
    entries[e].phase := WRITE_WAIT;
  end;
end;

ruleset h: half_t do
  rule "castout beat taken"
    castout.valid & !castout.sent[h]
  ==>
  var x: line_t;
  begin
    x := castout.line;
    if castout.data[h] != latest[x][h] then
      error "castout carries stale data";
    end;
    l2[x].memory[h] := castout.data[h];
    castout.sent[h] := true;
    if castout.sent[1 - h] then
      clear_castout();
    end;
  end;
end;

-- reload write, tag write, fill notice

ruleset e: entry_t do
  rule "reload write"
    entries[e].phase = WRITE_WAIT
  ==>
  var
    w: way_t;
    x: line_t;
  begin
    w := entries[e].way;
    x := entries[e].line;
    if ways[w].valid then
      if !entries[e].victim_valid | ways[w].line != entries[e].victim then
        error "reload write overwrites a line that was never evicted";
      end;
      if ways[w].dirty then
        error "reload write overwrites dirty data";
      end;
    end;
    if entries[e].data[0] != latest[x][0] | entries[e].data[1] != latest[x][1] then
      error "reload writes stale data";
    end;
    ways[w].valid := true;
    ways[w].line := x;
    ways[w].state := entries[e].state;
    ways[w].dirty := false;
    ways[w].data := entries[e].data;
    for i: load_index_t do
      if i < load_count then
        loads[i].before_write[e] := true;
      end;
    end;
    entries[e].phase := TAG_PENDING;
  end;

  rule "tag write"
    entries[e].phase = TAG_PENDING
  ==>
  begin
    entries[e].phase := FILL_WAIT;
  end;

  rule "fill notice presented"
    entries[e].phase = FILL_WAIT & !line_event_busy()
    & (!HOLD_FILL_NOTICE
       | !exists i: load_index_t do i < load_count & loads[i].before_write[e] end)
  ==>
  begin
    entries[e].phase := FILL_OUT;
  end;

  rule "fill notice taken"
    entries[e].phase = FILL_OUT
  ==>
  var x: line_t;
  begin
    x := entries[e].line;
    if !lsu[x].waiting & !reset_seen then
      error "fill notice for a line that was not requested";
    end;
    lsu[x].waiting := false;
    lsu[x].evicting := false;
    for i: load_index_t do
      if i < load_count then
        if loads[i].line = x then
          loads[i].noticed := true;
        end;
      end;
    end;
    free_entry(e);
  end;
end;

-- loads

ruleset x: line_t do
  rule "load granted"
    load_count < LOAD_DEPTH
  ==>
  var i: load_index_t;
  begin
    i := load_count;
    loads[i].line := x;
    loads[i].hit := false;
    loads[i].noticed := false;
    for e: entry_t do
      loads[i].before_write[e] := false;
    end;
    for w: way_t do
      if ways[w].valid & ways[w].line = x then
        loads[i].hit := true;
        loads[i].way := w;
        loads[i].state := ways[w].state;
        if ways[w].data != latest[x] then
          error "load returns stale data";
        end;
      end;
    end;
    load_count := load_count + 1;
  end;
end;

rule "load returned"
  load_count > 0
==>
var x: line_t;
begin
  x := loads[0].line;
  if loads[0].hit then
    if loads[0].state = S then
      if !lsu[x].evicting & !lsu[x].waiting then
        lsu[x].waiting := true;
        l2[x].requested := true;
        l2[x].exclusive := true;
      end;
    elsif !STALE_HIT_NO_STORE | !lsu[x].evicting then
      lsu[x].known := true;
      lsu[x].way := loads[0].way;
    end;
  else
    if loads[0].noticed then
      error "miss returned after the fill notice of its line";
    end;
    if !lsu[x].waiting then
      lsu[x].waiting := true;
      l2[x].requested := true;
    end;
  end;
  for i: load_index_t do
    if i + 1 < load_count then
      loads[i] := loads[i + 1];
    end;
  end;
  load_count := load_count - 1;
  undefine loads[load_count];
end;

-- stores

-- every store writes half 0 with a value that differs from the latest,
-- so a lost store always shows

ruleset x: line_t do
  rule "store accepted"
    !store.valid & lsu[x].known & !lsu[x].evicting
  ==>
  begin
    store.valid := true;
    store.line := x;
    store.half := 0;
    store.way := lsu[x].way;
    store.value := 1 - latest[x][0];
    store.before_evict := false;
  end;
end;

rule "store written"
  store.valid
==>
var w: way_t;
begin
  w := store.way;
  if !ways[w].valid then
    error "store written to an invalid way";
  end;
  if ways[w].line != store.line then
    error "store written to a way that holds another line";
  end;
  ways[w].data[store.half] := store.value;
  ways[w].dirty := true;
  latest[store.line][store.half] := store.value;
  clear_store();
end;

-- core reset, once, while a line is half received. l2 withdraws a first
-- beat on the bus, cancels the lines that it has not started and finishes
-- the lines that it has.

rule "core reset"
  !reset_seen & exists e: entry_t do entries[e].phase = OPEN end
==>
begin
  reset_core();
  if beat.valid & !beat.last then
    clear_beat();
  end;
  for x: line_t do
    l2[x].requested := false;
    l2[x].exclusive := false;
    latest[x] := l2[x].memory;
  end;
  reset_seen := true;
end;

-- checks

invariant "no line in two ways"
  forall v: way_t do forall w: way_t do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].line != ways[w].line
  end end;

invariant "every present line holds the latest data"
  forall w: way_t do
    ways[w].valid -> ways[w].data = latest[ways[w].line]
  end;

invariant "no store lost"
  forall x: line_t do
    ((!exists w: way_t do ways[w].valid & ways[w].line = x & ways[w].dirty end)
     & !(castout.valid & castout.line = x))
    -> l2[x].memory = latest[x]
  end;

invariant "an upgraded line stays in its way in the fill's state"
  forall e: entry_t do
    (looked_up(e) & entries[e].upgrade)
    -> (ways[entries[e].way].valid
        & ways[entries[e].way].line = entries[e].line
        & ways[entries[e].way].state = entries[e].state)
  end;

invariant "an upgraded line is neither evicted nor cast out"
  forall e: entry_t do
    (looked_up(e) & entries[e].upgrade)
    -> ((entries[e].phase = TAG_PENDING
         | entries[e].phase = FILL_WAIT
         | entries[e].phase = FILL_OUT)
        & !(castout.valid & castout.line = entries[e].line)
        & forall o: entry_t do
            !(evicting(o) & entries[o].victim = entries[e].line)
          end)
  end;

liveness "the fill bus and the line buffers drain"
  !beat.valid
  & !castout.valid
  & (forall e: entry_t do entries[e].phase = FREE end)
  & (forall x: line_t do !l2[x].sending & !l2[x].requested & !lsu[x].waiting end);
