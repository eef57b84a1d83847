-- plan rules, each can be turned off to replay its counterexample
const
  LOAD_LIMIT: 2;
  PORT1_LIMIT: 1;
  FORWARD_TO_DATA_WRITE: true;
  FORWARD_WITHOUT_WAY: true;
  FORWARD_IN_OWN_SLOT: true;
  DRAIN_STORES: true;
  WAIT_CASTOUT: true;
  HOLD_FILL_NOTICE: true;

type
  line_t: 0..1;
  half_t: 0..1;
  port_t: 0..1;
  bit_t: 0..1;
  stage_t: 1..5;
  store_stage_t: 1..2;
  slot_t: 0..LOAD_LIMIT - 1;
  count_t: 0..LOAD_LIMIT;
  half_data_t: array[half_t] of bit_t;

  -- port N loads half N, so the two ports never meet on a sub-bank
  load_rec: record
    valid: boolean;
    line: line_t;
    expected: bit_t;
    before_write: boolean;
    noticed: boolean;
    tag_match: boolean;
    hit: boolean;
    forward: boolean;
    value: bit_t;
  end;

  phase_t: enum {
    FREE,
    OPEN,
    COMPLETE,
    EVICT_OUT,
    EVICT_WAIT,
    CASTOUT_WAIT,
    CASTOUT_DRAIN,
    WRITE_REQUEST,
    GRANTED,
    TAGS,
    NOTICE_WAIT
  };

  entry_rec: record
    phase: phase_t;
    line: line_t;
    got: array[half_t] of boolean;
    data: half_data_t;
    age: 0..1;
    pending: array[port_t] of boolean;
  end;

  way_rec: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    data: half_data_t;
  end;

  tag_rec: record
    valid: boolean;
    line: line_t;
  end;

  castout_rec: record
    valid: boolean;
    line: line_t;
    data: half_data_t;
  end;

  store_rec: record
    valid: boolean;
    line: line_t;
    half: half_t;
    value: bit_t;
    before_evict: boolean;
  end;

  forward_rec: record
    valid: boolean;
    value: bit_t;
  end;

  lsu_rec: record
    known: boolean;
    evicting: boolean;
    waiting: boolean;
  end;

  l2_rec: record
    requested: boolean;
    sending: boolean;
    sent: half_t;
    memory: half_data_t;
  end;

var
  pipe: array[port_t] of array[stage_t] of load_rec;
  queue: array[port_t] of array[slot_t] of load_rec;
  queued: array[port_t] of count_t;
  in_flight: array[port_t] of count_t;
  forward_out: array[port_t] of forward_rec;
  entry: entry_rec;
  way: way_rec;
  tags: array[port_t] of tag_rec;
  tag_write_next: array[port_t] of boolean;
  castout: castout_rec;
  stores: array[store_stage_t] of store_rec;
  lsu: array[line_t] of lsu_rec;
  l2: array[line_t] of l2_rec;
  latest: array[line_t] of half_data_t;
  reset_seen: boolean;

-- functions

procedure clear_load(var load: load_rec);
begin
  load.valid := false;
  undefine load.line;
  undefine load.expected;
  undefine load.before_write;
  undefine load.noticed;
  undefine load.tag_match;
  undefine load.hit;
  undefine load.forward;
  undefine load.value;
end;

procedure clear_store(var store: store_rec);
begin
  store.valid := false;
  undefine store.line;
  undefine store.half;
  undefine store.value;
  undefine store.before_evict;
end;

procedure clear_forward(p: port_t);
begin
  forward_out[p].valid := false;
  undefine forward_out[p].value;
end;

procedure free_entry();
begin
  entry.phase := FREE;
  undefine entry.line;
  undefine entry.got;
  undefine entry.data;
  undefine entry.age;
  undefine entry.pending;
end;

procedure clear_castout();
begin
  castout.valid := false;
  undefine castout.line;
  undefine castout.data;
end;

procedure clear_way();
begin
  way.valid := false;
  undefine way.line;
  undefine way.dirty;
  undefine way.data;
end;

function reload_grant_now(): boolean;
begin
  return entry.phase = WRITE_REQUEST;
end;

function castout_read_now(): boolean;
begin
  return entry.phase = CASTOUT_WAIT & !castout.valid;
end;

function fill_ready(): boolean;
begin
  return entry.phase = FREE | entry.phase = OPEN;
end;

-- the entry is a forwarding source until the cycle of its data write,
-- in which the compare starts to take its pending tag
function forwarding(h: half_t): boolean;
begin
  switch entry.phase
  case FREE, TAGS, NOTICE_WAIT:
    return false;
  case GRANTED:
    return FORWARD_TO_DATA_WRITE & entry.got[h];
  else
    return entry.got[h];
  end;
end;

function held(load: load_rec): boolean;
begin
  return HOLD_FILL_NOTICE & load.valid & load.before_write;
end;

function notice_ready(): boolean;
begin
  if entry.phase != NOTICE_WAIT then
    return false;
  end;
  for p: port_t do
    for k: stage_t do
      if held(pipe[p][k]) then
        return false;
      end;
    end;
    for i: slot_t do
      if held(queue[p][i]) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure mark_noticed(x: line_t);
begin
  for p: port_t do
    for k: stage_t do
      if pipe[p][k].valid & pipe[p][k].line = x then
        pipe[p][k].noticed := true;
      end;
    end;
    for i: slot_t do
      if queue[p][i].valid & queue[p][i].line = x then
        queue[p][i].noticed := true;
      end;
    end;
  end;
end;

procedure mark_before_write();
begin
  for p: port_t do
    for k: stage_t do
      if pipe[p][k].valid then
        pipe[p][k].before_write := true;
      end;
    end;
    for i: slot_t do
      if queue[p][i].valid then
        queue[p][i].before_write := true;
      end;
    end;
  end;
end;

procedure clear_before_write();
begin
  for p: port_t do
    for k: stage_t do
      if pipe[p][k].valid then
        pipe[p][k].before_write := false;
      end;
    end;
    for i: slot_t do
      if queue[p][i].valid then
        queue[p][i].before_write := false;
      end;
    end;
  end;
end;

function forwarded_in_flight(): boolean;
begin
  return exists p: port_t do
    (exists k: stage_t do pipe[p][k].valid & pipe[p][k].forward end)
    | (exists i: slot_t do queue[p][i].valid & queue[p][i].forward end)
  end;
end;

-- the load/store unit takes a return

procedure take_return(p: port_t);
var load: load_rec;
begin
  load := queue[p][0];
  if load.hit then
    if load.value != load.expected then
      error "a hit returns stale data";
    end;
    if !load.forward | !FORWARD_WITHOUT_WAY then
      if !lsu[load.line].evicting then
        lsu[load.line].known := true;
      end;
    end;
  else
    if load.noticed then
      error "a miss returns after the fill notice of its line";
    end;
    if !lsu[load.line].waiting then
      lsu[load.line].waiting := true;
      l2[load.line].requested := true;
    end;
  end;

  for i: slot_t do
    if i + 1 < queued[p] then
      queue[p][i] := queue[p][i + 1];
    end;
  end;
  queued[p] := queued[p] - 1;
  in_flight[p] := in_flight[p] - 1;
  clear_load(queue[p][queued[p]]);
end;

procedure core_reset();
begin
  for p: port_t do
    for k: stage_t do
      clear_load(pipe[p][k]);
    end;
    for i: slot_t do
      clear_load(queue[p][i]);
    end;
    queued[p] := 0;
    in_flight[p] := 0;
    clear_forward(p);
    tags[p].valid := false;
    undefine tags[p].line;
    tag_write_next[p] := false;
  end;
  free_entry();
  clear_way();
  clear_castout();
  for s: store_stage_t do
    clear_store(stores[s]);
  end;
  for x: line_t do
    lsu[x].known := false;
    lsu[x].evicting := false;
    lsu[x].waiting := false;
  end;
end;

startstate "line 1 held clean"
begin
  core_reset();
  way.valid := true;
  way.line := 1;
  way.dirty := false;
  for h: half_t do
    way.data[h] := 0;
  end;
  for p: port_t do
    tags[p].valid := true;
    tags[p].line := 1;
  end;
  for x: line_t do
    l2[x].requested := false;
    l2[x].sending := false;
    undefine l2[x].sent;
    for h: half_t do
      l2[x].memory[h] := 0;
      latest[x][h] := 0;
    end;
  end;
  reset_seen := false;
end;

-- one clock cycle. handshakes at its edge use the state at its start.

-- port 1 loads line 0 only, and stores write half 0 only, so the data of
-- half 1 is a constant and only identifies the line

ruleset load0: 0..2; load1: 0..1; store_choice: 0..2; beat: 0..4; ready: 0..1 do
rule "clock"
  (load1 = 0 | in_flight[1] < PORT1_LIMIT)
  & (load0 = 0 | in_flight[0] < LOAD_LIMIT)
  & ((load0 = 0 & load1 = 0 & store_choice = 0)
     | (!reload_grant_now() & !castout_read_now()))
  & (store_choice = 0
     | (load0 = 0 & lsu[store_choice - 1].known & !lsu[store_choice - 1].evicting))
  & (beat = 0
     | (fill_ready()
        & (l2[(beat - 1) / 2].sending
           -> l2[(beat - 1) / 2].sent != (beat - 1) % 2)
        & (!l2[(beat - 1) / 2].sending
           -> (l2[(beat - 1) / 2].requested & !l2[1 - (beat - 1) / 2].sending))))
  & (ready = 0 | queued[0] > 0 | queued[1] > 0
     | entry.phase = EVICT_OUT | entry.phase = NOTICE_WAIT)
==>
var
  start: phase_t;
  castout_was_valid: boolean;
  load_choice: array[port_t] of 0..2;
  forward_next: array[port_t] of forward_rec;
  forward_stage: stage_t;
  x: line_t;
  h: half_t;
  evict_taken: boolean;
begin
  start := entry.phase;
  evict_taken := ready = 1 & start = EVICT_OUT;
  castout_was_valid := castout.valid;
  load_choice[0] := load0;
  load_choice[1] := load1;
  for p: port_t do
    forward_next[p].valid := false;
    undefine forward_next[p].value;
  end;

  -- line event handshake
  if ready = 1 then
    if start = EVICT_OUT then
      x := way.line;
      lsu[x].known := false;
      lsu[x].evicting := true;
      for s: store_stage_t do
        if stores[s].valid then
          stores[s].before_evict := true;
        end;
      end;
      entry.phase := EVICT_WAIT;
    elsif notice_ready() then
      x := entry.line;
      if !lsu[x].waiting & !reset_seen then
        error "fill notice for a line that was not requested";
      end;
      lsu[x].waiting := false;
      lsu[x].evicting := false;
      mark_noticed(x);
      clear_before_write();
      free_entry();
    end;
  end;

  -- load returns
  if ready = 1 then
    for p: port_t do
      if queued[p] > 0 then
        take_return(p);
      end;
    end;
  end;

  -- victim lookup, store drain, castout read
  switch start
  case COMPLETE:
    if way.valid then
      if way.line = entry.line then
        if !reset_seen then
          error "fill of a line that is present";
        end;
        free_entry();
      else
        entry.phase := EVICT_OUT;
      end;
    else
      entry.phase := WRITE_REQUEST;
    end;
  case EVICT_WAIT:
    if !DRAIN_STORES
       | !exists s: store_stage_t do stores[s].valid & stores[s].before_evict end then
      if way.dirty then
        entry.phase := CASTOUT_WAIT;
      else
        entry.phase := WRITE_REQUEST;
      end;
    end;
  case CASTOUT_WAIT:
    if !castout_was_valid then
      castout.valid := true;
      castout.line := way.line;
      castout.data := way.data;
      way.dirty := false;
      if WAIT_CASTOUT then
        entry.phase := CASTOUT_DRAIN;
      else
        entry.phase := WRITE_REQUEST;
      end;
    end;
  case CASTOUT_DRAIN:
    if !castout_was_valid then
      entry.phase := WRITE_REQUEST;
    end;
  else
  end;

  -- sram cycle of the grants two cycles ago
  if start = GRANTED then
    if entry.age = 0 then
      entry.age := 1;
    else
      if way.valid & way.dirty then
        error "reload write overwrites dirty data";
      end;
      way.valid := true;
      way.line := entry.line;
      way.dirty := false;
      way.data := entry.data;
      entry.phase := TAGS;
      undefine entry.age;
      entry.pending[0] := true;
      entry.pending[1] := true;
    end;
  end;

  if stores[2].valid then
    if !way.valid then
      error "store written to an invalid way";
    end;
    if way.line != stores[2].line then
      error "store written to a way that holds another line";
    end;
    way.data[stores[2].half] := stores[2].value;
    way.dirty := true;
  end;

  for p: port_t do
    alias load: pipe[p][2] do
      if load.valid then
        load.hit := load.tag_match;
        if entry.phase = TAGS & (entry.pending[0] | entry.pending[1]) then
          load.hit := entry.line = load.line;
        end;
        load.forward := false;
        if load.hit then
          if !way.valid | way.line != load.line then
            error "a hit reads the data of another line";
          end;
          load.value := way.data[p];
        elsif entry.phase != FREE then
          if entry.line = load.line & entry.got[p] then
            load.forward := forwarding(p);
            if load.forward & (entry.phase = TAGS | entry.phase = NOTICE_WAIT) then
              error "a load granted after the reload write forwards";
            end;
            if !load.forward & entry.phase != TAGS & entry.phase != NOTICE_WAIT then
              error "a load of a complete half misses";
            end;
          end;
        end;
      end;
    end;
  end;

  -- forwarding data read, registered for the return cycle
  if FORWARD_IN_OWN_SLOT then
    forward_stage := 4;
  else
    forward_stage := 3;
  end;
  for p: port_t do
    alias load: pipe[p][forward_stage] do
      if load.valid then
        if load.forward then
          if entry.phase = FREE then
            error "forwarding reads a freed entry";
          end;
          if entry.line != load.line | !entry.got[p] then
            error "forwarding reads an entry that holds another line";
          end;
          if entry.data[p] != load.expected then
            error "a forwarded load returns stale data";
          end;
          forward_next[p].valid := true;
          forward_next[p].value := entry.data[p];
        end;
      end;
    end;
  end;

  -- return or and return register
  for p: port_t do
    alias load: pipe[p][5] do
      if load.valid then
        if load.forward then
          if !forward_out[p].valid then
            error "a forwarded load returns without its data";
          end;
          load.hit := true;
          load.value := forward_out[p].value;
        elsif forward_out[p].valid then
          error "forwarded data arrives outside its load's return cycle";
        end;
        queue[p][queued[p]] := load;
        queued[p] := queued[p] + 1;
      elsif forward_out[p].valid then
        error "forwarded data arrives outside its load's return cycle";
      end;
    end;
  end;

  -- tag cycle of last cycle's grants
  for p: port_t do
    if tag_write_next[p] then
      tags[p].valid := true;
      tags[p].line := entry.line;
      entry.pending[p] := false;
      tag_write_next[p] := false;
    end;
    alias load: pipe[p][1] do
      if load.valid then
        load.tag_match := tags[p].valid & tags[p].line = load.line;
      end;
    end;
  end;

  -- fill beat, seen by the compare from the next cycle
  if beat != 0 then
    x := (beat - 1) / 2;
    h := (beat - 1) % 2;
    if l2[x].sending then
      if entry.phase = OPEN & entry.line = x then
        entry.got[h] := true;
        entry.data[h] := l2[x].memory[h];
        entry.phase := COMPLETE;
      elsif !reset_seen then
        error "last beat matched no entry outside a reset";
      else
        cover "orphan last beat dropped" true;
      end;
      l2[x].sending := false;
      undefine l2[x].sent;
    else
      entry.phase := OPEN;
      entry.line := x;
      entry.got[h] := true;
      entry.got[1 - h] := false;
      entry.data[h] := l2[x].memory[h];
      l2[x].requested := false;
      l2[x].sending := true;
      l2[x].sent := h;
    end;
  end;

  -- reload write granted ahead of the loads and stores of the cycle
  if start = WRITE_REQUEST then
    if entry.data != latest[entry.line] then
      error "reload write misses a store to its line";
    end;
    entry.phase := GRANTED;
    entry.age := 0;
    mark_before_write();
  end;

  if entry.phase = TAGS then
    for p: port_t do
      if entry.pending[p] & !tag_write_next[p] & load_choice[p] = 0 then
        tag_write_next[p] := true;
      end;
    end;
    if !entry.pending[0] & !entry.pending[1] then
      entry.phase := NOTICE_WAIT;
      undefine entry.pending;
    end;
  end;

  -- store granted in the cycle of its handshake
  clear_store(stores[2]);
  stores[2] := stores[1];
  clear_store(stores[1]);
  if store_choice != 0 then
    x := store_choice - 1;
    stores[1].valid := true;
    stores[1].line := x;
    stores[1].half := 0;
    stores[1].value := 1 - latest[x][0];
    stores[1].before_evict := evict_taken;
    latest[x][0] := 1 - latest[x][0];
  end;

  -- pipeline advance and new grants
  for p: port_t do
    for k: stage_t do
      if k < 5 then
        pipe[p][6 - k] := pipe[p][5 - k];
      end;
    end;
    clear_load(pipe[p][1]);
    if load_choice[p] != 0 then
      x := load_choice[p] - 1;
      in_flight[p] := in_flight[p] + 1;
      alias load: pipe[p][1] do
        load.valid := true;
        load.line := x;
        load.expected := latest[x][p];
        load.before_write := false;
        load.noticed := false;
        load.forward := false;
      end;
    end;
    forward_out[p] := forward_next[p];
  end;
end;
end;

-- l2 takes both castout beats at a clock edge and orders them ahead of
-- later fills. the cycle that follows sees the castout buffer empty.

rule "castout taken"
  castout.valid
==>
var x: line_t;
begin
  x := castout.line;
  if castout.data != latest[x] then
    error "castout carries stale data";
  end;
  l2[x].memory := castout.data;
  clear_castout();
end;

-- core reset in mid-fill, once. l2 cancels the lines that it has not
-- started and finishes the one that it has, whose last beat is an orphan.

rule "core reset"
  !reset_seen & entry.phase != FREE
==>
begin
  cover "core reset with a forwarded load in flight"
    exists p: port_t do exists k: stage_t do
      pipe[p][k].valid & pipe[p][k].forward
    end end;
  core_reset();
  for x: line_t do
    l2[x].requested := false;
    latest[x] := l2[x].memory;
  end;
  reset_seen := true;
end;

-- checks

invariant "every written tag copy names the line in the data array"
  way.valid -> forall p: port_t do
    (tags[p].valid & !(entry.phase = TAGS & entry.pending[p]))
    -> tags[p].line = way.line
  end;

-- scenarios that each run must reach

cover "both ports forward in one cycle"
  pipe[0][3].valid & pipe[0][3].forward & pipe[1][3].valid & pipe[1][3].forward;

cover "forwarding from a half line"
  entry.phase = OPEN
  & exists p: port_t do pipe[p][3].valid & pipe[p][3].forward end;

cover "forwarding while the victim's castout waits"
  entry.phase = CASTOUT_DRAIN & forwarded_in_flight();

cover "a forwarded load in flight when the reload write is granted"
  entry.phase = GRANTED & entry.age = 0 & forwarded_in_flight();

cover "a forwarded load holds the fill notice"
  entry.phase = NOTICE_WAIT & !notice_ready() & forwarded_in_flight();

cover "a forwarded load returns a store written before a castout"
  exists i: slot_t do
    queue[0][i].valid & queue[0][i].forward & queue[0][i].value = 1
  end;
