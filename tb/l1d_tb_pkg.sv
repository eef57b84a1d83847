`timescale 1ns/1ps

package l1d_tb_pkg;

  typedef bit [39:0] line_t;
  typedef bit [40:0] half_t;

  // line phases as seen at the ports
  localparam int ABSENT = 0;
  localparam int FILLING = 1;
  localparam int PRESENT = 2;
  localparam int LEAVING = 3;

  localparam bit [1:0] ST_INVALID = 2'd0;
  localparam bit [1:0] ST_SHARED = 2'd1;
  localparam bit [1:0] ST_EXCLUSIVE = 2'd2;
  localparam bit [1:0] ST_MODIFIED = 2'd3;

  localparam bit LN_EVICT = 1'b0;
  localparam bit LN_FILL = 1'b1;

  // register offsets
  localparam bit [11:0] REG_WAY_DISABLE = 12'h000;
  localparam bit [11:0] REG_INJECT = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_CE_LOG = 12'h100;
  localparam bit [11:0] REG_UE_LOG = 12'h104;
  localparam bit [11:0] REG_CE_COUNT = 12'h108;
  localparam bit [11:0] REG_UE_COUNT = 12'h10C;
  localparam bit [11:0] REG_FILL_DROPPED = 12'h110;
  localparam bit [11:0] REG_FILL_ORPHAN = 12'h114;
  localparam bit [11:0] REG_LOSE_RELOAD = 12'h118;
  localparam bit [11:0] REG_LOSE_CASTOUT = 12'h11C;
  localparam bit [11:0] REG_LOSE_STORE = 12'h120;
  localparam bit [11:0] REG_LOSE_LOAD0 = 12'h124;
  localparam bit [11:0] REG_LOSE_LOAD1 = 12'h128;

  typedef struct packed {
    bit [255:0] data;
    bit [1:0]   bad;
    bit [1:0]   single;
    longint     at;
  } version_t;

  typedef struct packed {
    longint at;
    int     inc;
    int     phase;
  } trans_t;

  typedef struct packed {
    half_t  addr;
    longint at;
  } load_t;

  typedef struct packed {
    longint   at;
    bit [3:0] mask;
  } mask_t;

  typedef struct packed {
    int         inc;
    bit [1:0]   pending;
    bit [255:0] data0;
    bit [255:0] data1;
    bit [1:0]   bad0;
    bit [1:0]   bad1;
    bit [1:0]   single0;
    bit [1:0]   single1;
  } castout_t;

  // run state
  longint cycle;
  int     errors;
  int     error_limit = 20;
  bit     trace;

  // a store is visible to every load accepted at or after its handshake
  int store_visible_cycles = 0;

  // a way disable change may take this long to reach victim selection
  int mask_lag_cycles = 400;

  // the core-in-reset level outlasts the synchronized release of rst_n by this many cycles
  int core_reset_hold_cycles = 40;

  function automatic void fail(string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, msg);
  endfunction

  function automatic void note(string msg);
    if (trace)
      $display("cycle %0d: %s", cycle, msg);
  endfunction

  function automatic int set_of(line_t line);
    return int'(line[7:0]);
  endfunction

  function automatic int bank_of(line_t line);
    return int'(line[1:0]);
  endfunction

  function automatic int row_of(line_t line);
    return int'(line[7:2]);
  endfunction

  // reference memory contents
  function automatic bit [31:0] mix(bit [63:0] x);
    x = x ^ (x >> 33);
    x = x * 64'hff51afd7ed558ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ceb9fe1a85ec53;
    x = x ^ (x >> 33);
    return x[31:0];
  endfunction

  function automatic bit [255:0] initial_data(line_t line, bit half, int salt);
    bit [255:0] data;
    for (int i = 0; i < 8; i++)
      data[i*32 +: 32] = mix({line, half, 3'(i), 20'(salt)});
    return data;
  endfunction

  // check-matrix column of a data bit inside its 128-bit word
  function automatic bit [8:0] hsiao_column(int bit_index);
    int count;
    count = 0;
    for (int v = 0; v < 512; v++)
      if ($countones(v) == 3) begin
        if (count == bit_index)
          return 9'(v);
        count++;
      end
    for (int v = 0; v < 512; v++)
      if ($countones(v) == 5) begin
        if (count == bit_index)
          return 9'(v);
        count++;
      end
    return 9'h0;
  endfunction

  // the poison bit is data bit 128 of its word's code
  localparam bit [8:0] POISON_COLUMN = 9'h0da;

  // injected codeword: data, check bits of each word, then the two poison bits
  localparam int CODEWORD_BITS = 276;

  // syndrome of a codeword bit flipped by injection
  function automatic bit [8:0] flip_syndrome(int index);
    if (index < 256)
      return hsiao_column(index % 128);
    if (index < 265)
      return 9'(1 << (index - 256));
    if (index < 274)
      return 9'(1 << (index - 265));
    if (index < CODEWORD_BITS)
      return POISON_COLUMN;
    return 9'h0;
  endfunction

  // way disable history
  mask_t mask_log[$];

  function automatic void mask_change(bit [3:0] mask, longint at);
    mask_t entry;
    entry.at = at;
    entry.mask = mask;
    mask_log.push_back(entry);
  endfunction

  // ways disabled under every mask that may have acted in the window
  function automatic bit [3:0] surely_disabled(longint from_at, longint to_at);
    bit [3:0] result;
    bit [3:0] prior;
    longint start;
    start = from_at - mask_lag_cycles;
    prior = 4'b0000;
    result = 4'b1111;
    foreach (mask_log[i])
      if (mask_log[i].at <= start)
        prior = mask_log[i].mask;
    result = prior;
    foreach (mask_log[i])
      if (mask_log[i].at > start && mask_log[i].at <= to_at)
        result = result & mask_log[i].mask;
    return result;
  endfunction

  // ways disabled under some mask that may have acted in the window
  function automatic bit [3:0] maybe_disabled(longint from_at, longint to_at);
    bit [3:0] result;
    longint start;
    start = from_at - mask_lag_cycles;
    result = 4'b0000;
    foreach (mask_log[i])
      if (mask_log[i].at <= start)
        result = mask_log[i].mask;
    foreach (mask_log[i])
      if (mask_log[i].at > start && mask_log[i].at <= to_at)
        result = result | mask_log[i].mask;
    return result;
  endfunction

  // line incarnations: one per accepted fill
  int       inc_count;
  line_t    inc_line[int];
  int       inc_phase[int];
  int       inc_way[int];
  bit [1:0] inc_state[int];
  bit       inc_dirty[int];
  bit       inc_noticed[int];
  bit       inc_evict_shown[int];
  longint   inc_fill_at[int];
  longint   inc_notice_at[int];
  version_t inc_hist[int][$];
  int       cur_inc[line_t];
  int       last_inc[line_t];
  trans_t   line_log[line_t][$];
  int       slot_inc[256][4];
  bit [1:0] inc_next_state[int];

  // fills of resident shared lines with state E or M, by line
  typedef struct packed {
    bit [1:0]   state;
    bit [1:0]   poison;
    bit [511:0] data;
    bit         must;
    bit         refill;
  } upgrade_t;

  upgrade_t upgrade_wait[line_t];
  int       upgrade_count;

  load_t    outstanding[2][$];
  castout_t castout_expect[line_t];
  bit       castout_open;
  line_t    castout_open_line;

  // expected register figures since the last clear
  int expect_ce_count;
  int expect_ue_count;
  int expect_fill_dropped;
  int expect_fill_orphan;

  // armed injection for the next store
  bit       inject_next;
  bit [8:0] inject_bit_a;
  bit [8:0] inject_bit_b;
  bit       inject_enable_a;
  bit       inject_enable_b;

  function automatic void model_reset();
    cur_inc.delete();
    last_inc.delete();
    line_log.delete();
    castout_expect.delete();
    upgrade_wait.delete();
    castout_open = 0;
    outstanding[0].delete();
    outstanding[1].delete();
    foreach (inc_phase[i])
      inc_phase[i] = ABSENT;
    for (int s = 0; s < 256; s++)
      for (int w = 0; w < 4; w++)
        slot_inc[s][w] = -1;
    expect_ce_count = 0;
    expect_ue_count = 0;
    expect_fill_dropped = 0;
    expect_fill_orphan = 0;
    inject_next = 0;
  endfunction

  function automatic void log_phase(line_t line, int inc, int phase, longint at);
    trans_t entry;
    entry.at = at;
    entry.inc = inc;
    entry.phase = phase;
    line_log[line].push_back(entry);
    if (inc >= 0)
      inc_phase[inc] = phase;
  endfunction

  function automatic int line_phase(line_t line);
    if (!cur_inc.exists(line))
      return ABSENT;
    return inc_phase[cur_inc[line]];
  endfunction

  function automatic bit castout_pending(line_t line);
    return castout_expect.exists(line);
  endfunction

  function automatic int filling_in_set(int set);
    int count;
    count = 0;
    foreach (inc_phase[i])
      if (inc_phase[i] == FILLING && !inc_noticed[i] && set_of(inc_line[i]) == set)
        count++;
    return count;
  endfunction

  // load request and return
  function automatic void load_request(int port, half_t addr, longint at);
    load_t entry;
    entry.addr = addr;
    entry.at = at;
    if (outstanding[port].size() >= 8)
      fail($sformatf("load port %0d accepted a ninth load in flight", port));
    outstanding[port].push_back(entry);
  endfunction

  function automatic bit version_matches(version_t version, bit err, bit [255:0] data);
    if (err != |version.bad)
      return 0;
    for (int w = 0; w < 2; w++)
      if (!version.bad[w] && data[w*128 +: 128] != version.data[w*128 +: 128])
        return 0;
    return 1;
  endfunction

  // checks a return; gives the load's address and whether it was legal
  function automatic void load_return(int port, longint at, bit hit, bit [1:0] way,
                                      bit [1:0] state, bit err, bit [255:0] data,
                                      output half_t addr, output longint req_at,
                                      output bit legal);
    load_t  load;
    line_t  line;
    bit     half;
    trans_t span[$];
    trans_t start;
    trans_t entries[$];
    bit     miss_allowed;
    bit     hit_allowed;
    int     matched_inc;
    version_t matched;
    string  seen;

    legal = 0;
    addr = '0;
    req_at = 0;
    if (outstanding[port].size() == 0) begin
      fail($sformatf("port %0d returned a load that was never accepted", port));
      return;
    end
    load = outstanding[port].pop_front();
    addr = load.addr;
    req_at = load.at;
    line = load.addr[40:1];
    half = load.addr[0];

    // phases the line went through while the load was in flight
    start.at = 0;
    start.inc = -1;
    start.phase = ABSENT;
    if (line_log.exists(line))
      entries = line_log[line];
    foreach (entries[i]) begin
      if (entries[i].at <= load.at)
        start = entries[i];
      else if (entries[i].at <= at)
        span.push_back(entries[i]);
    end
    span.push_front(start);

    miss_allowed = 0;
    foreach (span[i])
      if (span[i].phase != PRESENT)
        miss_allowed = 1;

    if (!hit) begin
      if (way != 0 || state != ST_INVALID)
        fail($sformatf("port %0d miss of %h returned way %0d state %0d, not zero", port,
                       {load.addr, 5'b0}, way, state));
      if (!miss_allowed)
        fail($sformatf("port %0d load %h (line %h) requested at %0d missed, line present",
                       port, {load.addr, 5'b0}, line, load.at));
      else if (data != '0 || err)
        fail($sformatf("port %0d miss of %h returned data or err", port, {load.addr, 5'b0}));
      else if (cur_inc.exists(line) && inc_noticed[cur_inc[line]] &&
               inc_notice_at[cur_inc[line]] <= at && inc_phase[cur_inc[line]] == PRESENT)
        fail($sformatf("port %0d miss of line %h returned after its fill notice (cycle %0d)",
                       port, line, inc_notice_at[cur_inc[line]]));
      else
        legal = 1;
      return;
    end

    // a hit must match one incarnation and one store version
    matched_inc = -1;
    seen = "";
    foreach (span[i]) begin
      int inc;
      version_t hist[$];
      inc = span[i].inc;
      if (inc < 0 || span[i].phase == ABSENT)
        continue;
      if (inc_way[inc] >= 0 && inc_way[inc] != int'(way)) begin
        seen = {seen, $sformatf(" [inc %0d way %0d]", inc, inc_way[inc])};
        continue;
      end
      // an upgrade may show before its notice, and always shows after it
      if (inc_state[inc] != state && !(inc_next_state[inc] != ST_INVALID && inc_next_state[inc] == state)) begin
        seen = {seen, $sformatf(" [inc %0d state %0d]", inc, inc_state[inc])};
        continue;
      end
      hist = inc_hist[inc * 2 + int'(half)];
      for (int k = 0; k < hist.size(); k++) begin
        bit visible;
        visible = (k == 0) || hist[k].at < at;
        if (k + 1 < hist.size() && hist[k + 1].at <= load.at - store_visible_cycles)
          visible = 0;
        if (!visible)
          continue;
        if (version_matches(hist[k], err, data)) begin
          matched_inc = inc;
          matched = hist[k];
          break;
        end
      end
      if (matched_inc >= 0)
        break;
      seen = {seen, $sformatf(" [inc %0d: %0d versions, last %h err %0d]", inc, hist.size(),
                              hist[hist.size() - 1].data, |hist[hist.size() - 1].bad)};
    end

    if (matched_inc < 0) begin
      fail($sformatf("port %0d load %h requested at %0d: hit way %0d state %0d err %0d data %h matches nothing:%s",
                     port, {load.addr, 5'b0}, load.at, way, state, err, data, seen));
      return;
    end

    if (inc_way[matched_inc] < 0)
      inc_way[matched_inc] = int'(way);
    // a read with both kinds counts in both counters
    if (|matched.bad)
      expect_ue_count++;
    if (|matched.single)
      expect_ce_count++;
    legal = 1;
  endfunction

  // store write accepted at the port
  function automatic void store_accept(half_t addr, bit [1:0] way, bit [31:0] be,
                                       bit [255:0] data, longint at);
    line_t    line;
    bit       half;
    int       inc;
    int       key;
    version_t previous;
    version_t next;
    bit       partial;
    int       flips[2];

    line = addr[40:1];
    half = addr[0];
    if (!cur_inc.exists(line)) begin
      fail($sformatf("bench stored to line %h, which the cache does not hold", line));
      return;
    end
    inc = cur_inc[line];
    if (inc_phase[inc] == LEAVING || inc_phase[inc] == ABSENT)
      fail($sformatf("bench stored to line %h after its evict notice was taken", line));
    if (inc_way[inc] >= 0 && inc_way[inc] != int'(way))
      fail($sformatf("bench stored to line %h in way %0d, model way %0d", line, way, inc_way[inc]));
    key = inc * 2 + int'(half);
    previous = inc_hist[key][inc_hist[key].size() - 1];
    partial = (be != '1);
    next = previous;
    next.at = at;
    for (int b = 0; b < 32; b++)
      if (be[b])
        next.data[b*8 +: 8] = data[b*8 +: 8];
    for (int w = 0; w < 2; w++) begin
      next.single[w] = 0;
      next.bad[w] = partial ? previous.bad[w] : 1'b0;
    end

    // partial stores read the half-line first
    if (partial) begin
      if (|previous.bad)
        expect_ue_count++;
      if (|previous.single)
        expect_ce_count++;
    end

    if (inject_next) begin
      injected_flips(flips);
      apply_flips(next, flips);
      inject_next = 0;
    end

    inc_hist[key].push_back(next);
    inc_dirty[inc] = 1;
  endfunction

  // word of a codeword bit, or -1 for an index that flips nothing
  function automatic int codeword_word(bit [8:0] index);
    if (index < 256)
      return int'(index[7]);
    if (index < 265)
      return 0;
    if (index < 274)
      return 1;
    if (index < CODEWORD_BITS)
      return int'(index) - 274;
    return -1;
  endfunction

  // flips of the armed injection in each word of one written codeword
  function automatic void injected_flips(output int flips[2]);
    int word_a;
    int word_b;
    flips[0] = 0;
    flips[1] = 0;
    word_a = codeword_word(inject_bit_a);
    word_b = codeword_word(inject_bit_b);
    if (inject_enable_a && word_a >= 0)
      flips[word_a]++;
    if (inject_enable_b && word_b >= 0 && !(inject_enable_a && inject_bit_a == inject_bit_b))
      flips[word_b]++;
  endfunction

  // a single flip is corrected, and a poisoned word stays uncorrectable whatever it is
  function automatic void apply_flips(ref version_t version, input int flips[2]);
    for (int w = 0; w < 2; w++) begin
      if (flips[w] == 1 && !version.bad[w])
        version.single[w] = 1;
      if (flips[w] >= 2)
        version.bad[w] = 1;
    end
  endfunction

  // a new incarnation, filling until its fill notice
  function automatic int install(line_t line, bit [1:0] state, bit [511:0] data, bit [1:0] poison,
                                 bit take_inject, longint at);
    int       inc;
    int       flips[2];
    version_t version;
    inc = ++inc_count;
    inc_line[inc] = line;
    inc_way[inc] = -1;
    inc_state[inc] = state;
    inc_next_state[inc] = ST_INVALID;
    inc_dirty[inc] = 0;
    inc_noticed[inc] = 0;
    inc_evict_shown[inc] = 0;
    inc_fill_at[inc] = at;
    inc_notice_at[inc] = 0;
    for (int h = 0; h < 2; h++) begin
      version.data = data[h*256 +: 256];
      version.bad = {2{poison[h]}};
      version.single = 2'b00;
      version.at = at;
      // a reload write takes the armed injection in both sub-banks
      if (take_inject && inject_next) begin
        injected_flips(flips);
        apply_flips(version, flips);
      end
      inc_hist[inc * 2 + h].delete();
      inc_hist[inc * 2 + h].push_back(version);
    end
    if (take_inject)
      inject_next = 0;
    cur_inc[line] = inc;
    last_inc[line] = inc;
    log_phase(line, inc, FILLING, at);
    return inc;
  endfunction

  // fill complete at the port (last beat accepted)
  function automatic void fill_complete(line_t line, bit [1:0] state, bit [511:0] data,
                                        bit [1:0] poison, bit orphan, longint at);
    int       inc;
    upgrade_t entry;
    if (orphan) begin
      expect_fill_orphan++;
      note($sformatf("orphan last beat of %h", line));
      return;
    end
    if (cur_inc.exists(line)) begin
      inc = cur_inc[line];

      // a shared line taken to E or M keeps its way and data
      if (inc_state[inc] == ST_SHARED && state != ST_SHARED && !upgrade_wait.exists(line)) begin
        entry.state = state;
        entry.poison = poison;
        entry.data = data;
        entry.must = inc_noticed[inc];
        entry.refill = inc_phase[inc] == LEAVING || inc_evict_shown[inc];
        if (!entry.refill)
          inc_next_state[inc] = state;
        upgrade_wait[line] = entry;
        if (entry.refill)
          note($sformatf("fill of shared line %h with state %0d complete, installed after its eviction", line,
                         state));
        else
          note($sformatf("fill of shared line %h with state %0d complete, upgrade", line, state));
        return;
      end

      if (inc_phase[inc] == LEAVING)
        fail($sformatf("bench refilled line %h while it was leaving", line));
      expect_fill_dropped++;
      note($sformatf("duplicate fill of %h", line));
      return;
    end
    inc = install(line, state, data, poison, 1'b1, at);
    note($sformatf("fill of %h complete, incarnation %0d", line, inc));
  endfunction

  // an upgrade still undecided when its line is evicted installs the line
  // afresh once it has gone, and one that was never required is dropped
  function automatic void upgrade_meets_evict(line_t line);
    int inc;
    if (!upgrade_wait.exists(line))
      return;
    inc = cur_inc[line];
    inc_next_state[inc] = ST_INVALID;
    if (upgrade_wait[line].must || upgrade_wait[line].refill) begin
      upgrade_wait[line].refill = 1;
    end else begin
      upgrade_wait.delete(line);
      expect_fill_dropped++;
    end
  endfunction

  function automatic void upgrade_shown(line_t line, bit [1:0] way, longint at);
    int inc;
    inc = cur_inc[line];
    if (inc_phase[inc] != PRESENT || inc_evict_shown[inc])
      fail($sformatf("upgrade notice for line %h, which is not settled", line));
    if (inc_way[inc] >= 0 && inc_way[inc] != int'(way))
      fail($sformatf("upgrade notice for line %h names way %0d, line is in way %0d", line, way, inc_way[inc]));
    inc_way[inc] = int'(way);
    inc_state[inc] = upgrade_wait[line].state;
    inc_next_state[inc] = ST_INVALID;
    upgrade_wait.delete(line);
    upgrade_count++;
    note($sformatf("upgrade notice %h way %0d state %0d", line, way, inc_state[inc]));
  endfunction

  // upgrades that were allowed but not required and got no notice were dropped
  function automatic void settle_upgrades();
    line_t open[$];
    foreach (upgrade_wait[line])
      if (!upgrade_wait[line].must && !upgrade_wait[line].refill)
        open.push_back(line);
    foreach (open[i]) begin
      if (cur_inc.exists(open[i]))
        inc_next_state[cur_inc[open[i]]] = ST_INVALID;
      upgrade_wait.delete(open[i]);
      expect_fill_dropped++;
      note($sformatf("fill of shared line %h with another state dropped", open[i]));
    end
  endfunction

  // the reload write has replaced this incarnation
  function automatic void retire(int inc, longint at);
    line_t    line;
    upgrade_t entry;
    line = inc_line[inc];
    if (cur_inc.exists(line) && cur_inc[line] == inc) begin
      log_phase(line, inc, ABSENT, at);
      cur_inc.delete(line);
      if (upgrade_wait.exists(line)) begin
        entry = upgrade_wait[line];
        if (entry.refill) begin
          upgrade_wait.delete(line);
          void'(install(line, entry.state, entry.data, entry.poison, 1'b0, at));
        end
      end
    end
    inc_phase[inc] = ABSENT;
  endfunction

  // line events
  function automatic void evict_shown(line_t line, bit [1:0] way, longint at);
    int inc;
    int set;
    int free_ways;
    int occupant;
    bit [3:0] may_off;
    bit [3:0] sure_off;
    set = set_of(line);
    if (!cur_inc.exists(line)) begin
      fail($sformatf("evict notice for line %h, which the cache does not hold", line));
      return;
    end
    inc = cur_inc[line];
    if (inc_phase[inc] == LEAVING || inc_evict_shown[inc]) begin
      fail($sformatf("second evict notice for line %h", line));
      return;
    end
    if (inc_way[inc] >= 0 && inc_way[inc] != int'(way))
      fail($sformatf("evict notice for line %h names way %0d, line is in way %0d", line, way, inc_way[inc]));
    occupant = slot_inc[set][way];
    if (!inc_noticed[inc]) begin
      fail($sformatf("evict notice for line %h before its own fill notice, so a miss of it could return after that notice",
                     line));
      if (occupant >= 0 && occupant != inc && inc_phase[occupant] == LEAVING) begin
        retire(occupant, at);
        occupant = -1;
      end
    end
    if (occupant >= 0 && occupant != inc)
      fail($sformatf("evict notice for line %h way %0d, that way holds line %h", line, way,
                     inc_line[occupant]));
    inc_way[inc] = int'(way);
    slot_inc[set][way] = inc;
    inc_evict_shown[inc] = 1;
    upgrade_meets_evict(line);

    if (filling_in_set(set) == 0)
      fail($sformatf("evict notice for line %h with no fill pending in set %0d", line, set));

    may_off = maybe_disabled(at, at);
    sure_off = surely_disabled(at - 16, at);
    if (sure_off[way])
      fail($sformatf("victim way %0d of set %0d is disabled", way, set));
    free_ways = 0;
    for (int w = 0; w < 4; w++)
      if (!may_off[w] && slot_inc[set][w] < 0)
        free_ways++;
    if (free_ways >= filling_in_set(set))
      fail($sformatf("line %h evicted from set %0d while an enabled way was invalid", line, set));
    note($sformatf("evict notice %h way %0d", line, way));
  endfunction

  function automatic void evict_taken(line_t line, bit [1:0] way, longint at);
    int inc;
    int key;
    castout_t entry;
    if (!cur_inc.exists(line))
      return;
    inc = cur_inc[line];
    log_phase(line, inc, LEAVING, at);
    if (inc_dirty[inc] || inc_state[inc] == ST_MODIFIED) begin
      key = inc * 2;
      entry.inc = inc;
      entry.pending = 2'b11;
      entry.data0 = inc_hist[key][inc_hist[key].size() - 1].data;
      entry.bad0 = inc_hist[key][inc_hist[key].size() - 1].bad;
      entry.single0 = inc_hist[key][inc_hist[key].size() - 1].single;
      entry.data1 = inc_hist[key + 1][inc_hist[key + 1].size() - 1].data;
      entry.bad1 = inc_hist[key + 1][inc_hist[key + 1].size() - 1].bad;
      entry.single1 = inc_hist[key + 1][inc_hist[key + 1].size() - 1].single;
      castout_expect[line] = entry;
    end
  endfunction

  function automatic void fill_notice_shown(line_t line, bit [1:0] way, longint at);
    int inc;
    int set;
    int occupant;
    bit [3:0] may_off;
    set = set_of(line);
    if ((!cur_inc.exists(line) || inc_noticed[cur_inc[line]]) && last_inc.exists(line) &&
        !inc_noticed[last_inc[line]] && inc_evict_shown[last_inc[line]]) begin
      // late notice of a line already evicted, reported at its evict notice
      inc = last_inc[line];
      if (inc_way[inc] != int'(way))
        fail($sformatf("fill notice for line %h names way %0d, line was in way %0d", line, way, inc_way[inc]));
      inc_noticed[inc] = 1;
      inc_notice_at[inc] = at;
      return;
    end
    if (cur_inc.exists(line) && upgrade_wait.exists(line)) begin
      upgrade_t entry;
      entry = upgrade_wait[line];
      if (inc_noticed[cur_inc[line]] && !entry.refill) begin
        upgrade_shown(line, way, at);
        return;
      end
    end
    if (!cur_inc.exists(line) || inc_noticed[cur_inc[line]]) begin
      fail($sformatf("fill notice for line %h, which has no fill pending", line));
      return;
    end
    inc = cur_inc[line];
    if (inc_way[inc] >= 0 && inc_way[inc] != int'(way))
      fail($sformatf("fill notice for line %h names way %0d, line was seen in way %0d", line, way, inc_way[inc]));
    inc_way[inc] = int'(way);
    may_off = surely_disabled(inc_fill_at[inc], at);
    if (may_off[way])
      fail($sformatf("line %h filled into disabled way %0d", line, way));

    occupant = slot_inc[set][way];
    if (occupant >= 0 && occupant != inc) begin
      if (inc_phase[occupant] != LEAVING)
        fail($sformatf("line %h written over line %h in set %0d way %0d without an evict handshake",
                       line, inc_line[occupant], set, way));
      // the reload write over a dirty victim waits for both castout beats
      if (castout_expect.exists(inc_line[occupant])) begin
        castout_t waiting;
        waiting = castout_expect[inc_line[occupant]];
        if (waiting.inc == occupant)
          fail($sformatf("fill notice for line %h before L2 took the castout of its victim %h (halves %b)",
                         line, inc_line[occupant], waiting.pending));
      end
      retire(occupant, at);
    end else if (occupant < 0) begin
      // first invalid enabled way
      may_off = maybe_disabled(inc_fill_at[inc], at);
      for (int w = 0; w < int'(way); w++)
        if (!may_off[w] && slot_inc[set][w] < 0 && filling_in_set(set) == 1)
          fail($sformatf("line %h placed in way %0d of set %0d, way %0d was invalid", line, way, set, w));
    end
    slot_inc[set][way] = inc;
    inc_noticed[inc] = 1;
    inc_notice_at[inc] = at;
    if (inc_phase[inc] == FILLING)
      log_phase(line, inc, PRESENT, at);
    note($sformatf("fill notice %h way %0d", line, way));
  endfunction

  // castout beat accepted at the port
  function automatic void castout_beat(line_t line, bit half, bit poison, bit [255:0] data,
                                       longint at);
    castout_t entry;
    bit [255:0] want;
    bit [1:0] bad;
    bit [1:0] single;
    if (!castout_expect.exists(line)) begin
      fail($sformatf("castout of line %h half %0d, none expected", line, half));
      return;
    end
    entry = castout_expect[line];
    if (castout_open && castout_open_line != line)
      fail($sformatf("castout of line %h came between the halves of line %h", line, castout_open_line));
    if (half && entry.pending[0])
      fail($sformatf("castout of line %h sent half 1 before half 0", line));
    castout_open = !half;
    castout_open_line = line;
    if (!entry.pending[half]) begin
      fail($sformatf("second castout of line %h half %0d", line, half));
      return;
    end
    want = half ? entry.data1 : entry.data0;
    bad = half ? entry.bad1 : entry.bad0;
    single = half ? entry.single1 : entry.single0;
    if (poison != |bad)
      fail($sformatf("castout of line %h half %0d poison %0d, expected %0d", line, half, poison, |bad));
    for (int w = 0; w < 2; w++)
      if (!bad[w] && data[w*128 +: 128] != want[w*128 +: 128])
        fail($sformatf("castout of line %h half %0d word %0d data %h, expected %h", line, half, w,
                       data[w*128 +: 128], want[w*128 +: 128]));
    if (|bad)
      expect_ue_count++;
    if (|single)
      expect_ce_count++;
    entry.pending[half] = 0;
    if (entry.pending == 2'b00)
      castout_expect.delete(line);
    else
      castout_expect[line] = entry;
  endfunction

  // the line's current incarnation is present and not being evicted
  function automatic bit line_settled(line_t line);
    if (!cur_inc.exists(line))
      return 0;
    return inc_phase[cur_inc[line]] == PRESENT && !inc_evict_shown[cur_inc[line]];
  endfunction

  function automatic int fills_unnoticed();
    int count;
    count = 0;
    foreach (inc_phase[i])
      if (inc_phase[i] == FILLING && !inc_noticed[i])
        count++;
    foreach (upgrade_wait[line])
      if (upgrade_wait[line].must || upgrade_wait[line].refill)
        count++;
    return count;
  endfunction

  function automatic void final_check();
    foreach (castout_expect[line])
      fail($sformatf("castout of line %h never arrived (halves %b)", line, castout_expect[line].pending));
    foreach (inc_phase[i])
      if (inc_phase[i] == FILLING && !inc_noticed[i])
        fail($sformatf("fill of line %h never got its fill notice", inc_line[i]));
    foreach (upgrade_wait[line])
      if (upgrade_wait[line].must || upgrade_wait[line].refill)
        fail($sformatf("fill of shared line %h with state %0d never got its fill notice", line,
                       upgrade_wait[line].state));
    settle_upgrades();
    for (int p = 0; p < 2; p++)
      if (outstanding[p].size() != 0)
        fail($sformatf("port %0d has %0d loads that never returned", p, outstanding[p].size()));
  endfunction

  // lines present now
  function automatic int present_lines(ref line_t lines[$]);
    lines.delete();
    foreach (cur_inc[line])
      if (inc_phase[cur_inc[line]] == PRESENT)
        lines.push_back(line);
    return lines.size();
  endfunction

  // port event logs for directed tests
  typedef struct packed {
    bit         port;
    half_t      addr;
    bit         hit;
    bit [1:0]   way;
    bit [1:0]   state;
    bit         err;
    bit [255:0] data;
    longint     req_at;
    longint     at;
  } ret_event_t;

  typedef struct packed {
    bit       kind;
    line_t    line;
    bit [1:0] way;
    longint   at;
  } ln_event_t;

  typedef struct packed {
    line_t      line;
    bit         half;
    bit         poison;
    bit [255:0] data;
    longint     at;
  } co_event_t;

  typedef struct packed {
    line_t  line;
    bit     half;
    bit     last;
    longint shown_at;
    longint at;
  } beat_event_t;

  typedef struct packed {
    half_t  addr;
    bit     partial;
    longint at;
  } st_event_t;

  bit          log_events;
  ret_event_t  ret_events[$];
  ln_event_t   ln_events[$];
  co_event_t   co_events[$];
  beat_event_t beat_events[$];
  st_event_t   st_events[$];

  function automatic void clear_events();
    ret_events.delete();
    ln_events.delete();
    co_events.delete();
    beat_events.delete();
    st_events.delete();
  endfunction

  // load/store unit settings
  bit       ld_on[2];
  int       ld_pct[2] = '{100, 100};
  int       ld_gap_every;
  int       ld_half = 2;
  line_t    ld_lines[2][$];
  half_t    ld_directed[2][$];
  int       ret_ready_mode;
  int       ret_ready_pct = 100;
  int       st_pct;
  int       st_partial_pct;
  line_t    st_lines[$];
  int       ln_ready_pct = 100;
  bit       ln_hold;
  longint   ret_low_until[2];
  bit       miss_refetch = 1;
  bit       store_before_evict;
  line_t    evict_store_line;
  bit       evict_store_wait;
  longint   evict_store_at;
  int       upgrade_pct;

  typedef struct packed {
    half_t      addr;
    bit [31:0]  be;
    bit [255:0] data;
  } store_t;

  store_t   st_directed[$];

  // load/store unit knowledge
  int       known_way[line_t];
  bit       stale_way[line_t];
  bit       closing[line_t];
  half_t    miss_wait[line_t][$];
  half_t    retry[$];
  int       lsu_busy;
  longint   latency_max;
  longint   latency_min;
  int       latency_count;
  bit       latency_on;
  longint   req_count[2];
  longint   hit_count;
  longint   miss_count;

  // level-two cache settings
  bit       fill_interleave;
  int       fill_pct = 100;
  int       co_ready_pct = 100;
  bit       co_ready_after_valid;
  int       state_modified_pct = 20;

  typedef struct packed {
    line_t    line;
    bit [1:0] state;
    bit [1:0] poison;
    bit       force_send;
  } fill_t;

  typedef struct packed {
    line_t    line;
    bit       half;
    bit       last;
    bit [1:0] state;
    bit       poison;
  } beat_t;

  fill_t    fill_directed[$];
  beat_t    beat_directed[$];
  bit       l2_directed;
  longint   co_low_until;
  line_t    fill_request[$];
  line_t    upgrade_request[$];
  bit       request_open[line_t];
  bit [255:0] castout_taken_data[half_t];
  bit [255:0] mem_data[half_t];
  bit       mem_poison[half_t];
  int       mem_salt;
  int       l2_open;
  int       l2_partial;
  longint   castout_beats;
  longint   fill_beats;

  function automatic bit [255:0] memory_data(line_t line, bit half);
    if (mem_data.exists({line, half}))
      return mem_data[{line, half}];
    return initial_data(line, half, mem_salt);
  endfunction

  function automatic bit memory_poison(line_t line, bit half);
    if (mem_poison.exists({line, half}))
      return mem_poison[{line, half}];
    return 0;
  endfunction

  function automatic void lsu_reset();
    known_way.delete();
    stale_way.delete();
    evict_store_wait = 0;
    closing.delete();
    miss_wait.delete();
    retry.delete();
    ld_directed[0].delete();
    ld_directed[1].delete();
    st_directed.delete();
    fill_request.delete();
    upgrade_request.delete();
    request_open.delete();
  endfunction

  // A request of a line stays open until the line's fill notice is taken, and
  // a second one before that could bring back a copy older than a castout.
  function automatic void open_request(line_t line);
    if (request_open.exists(line))
      fail($sformatf("load/store unit requested line %h from L2 again before the fill notice of its earlier request",
                     line));
    request_open[line] = 1;
  endfunction

  // L2 sends nothing for a line that the cache holds or is receiving, and
  // loads that waited for it try again unless a fill notice is on its way
  function automatic void decline_request(line_t line);
    half_t waiting[$];
    request_open.delete(line);
    if (miss_wait.exists(line) && line_phase(line) != FILLING) begin
      waiting = miss_wait[line];
      foreach (waiting[i])
        retry.push_back(waiting[i]);
      miss_wait.delete(line);
    end
  endfunction

  // the load/store unit asks L2 to take a shared line to E or M
  function automatic void request_upgrade(line_t line);
    open_request(line);
    upgrade_request.push_back(line);
  endfunction

  function automatic void request_fill(line_t line);
    open_request(line);
    fill_request.push_back(line);
  endfunction

  // a directed line, asked of L2 like a miss
  function automatic void request_line(fill_t fill);
    open_request(fill.line);
    fill_directed.push_back(fill);
  endfunction

  function automatic int waiting_misses();
    int count;
    count = 0;
    foreach (miss_wait[line])
      count += miss_wait[line].size();
    return count;
  endfunction

  function automatic bit lsu_idle();
    return lsu_busy == 0 && retry.size() == 0 && waiting_misses() == 0 &&
           ld_directed[0].size() == 0 && ld_directed[1].size() == 0 &&
           st_directed.size() == 0 && outstanding[0].size() == 0 && outstanding[1].size() == 0;
  endfunction

  function automatic bit l2_idle();
    return l2_open == 0 && fill_directed.size() == 0 && fill_request.size() == 0 &&
           beat_directed.size() == 0 && upgrade_request.size() == 0;
  endfunction

endpackage
