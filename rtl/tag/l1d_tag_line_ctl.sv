module l1d_tag_line_ctl
  import l1d_pkg::*;
#(
  parameter int ENTRIES = 3,
  parameter int AGE_W = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               init_done,
  input  logic [WAYS-1:0]    way_disable,

  // registered fill beat
  input  logic               beat_valid,
  input  logic [45:6]        beat_addr,
  input  logic               beat_half,
  input  logic               beat_last,
  input  logic [1:0]         beat_state,
  input  logic               beat_poison,
  input  logic               fill_valid,
  input  logic               fill_last,
  input  logic               fill_ready,
  output logic               fill_ready_next,
  output logic [ENTRIES-1:0] write_half0,
  output logic [ENTRIES-1:0] write_half1,

  // victim lookup through the tag copies
  output logic               lookup_request,
  output logic [7:0]         lookup_set,
  input  logic               lookup_issue,
  input  logic               lookup_copy,
  input  logic [33:0]        copy0_rdata [WAYS],
  input  logic [33:0]        copy1_rdata [WAYS],
  input  logic [2:0]         lru_bits,
  input  logic [WAYS-1:0]    dirty_bits,

  // deferred tag writes
  output logic [ENTRIES-1:0] write_request [2],
  output logic [7:0]         write_set [ENTRIES],
  output logic [1:0]         write_way [ENTRIES],
  output logic [33:0]        write_data [ENTRIES],
  input  logic [ENTRIES-1:0] write_done [2],

  // tags the copies do not hold yet, for the load compare
  output logic [ENTRIES-1:0] pending_valid [2],
  output logic [7:0]         pending_set [ENTRIES],
  output logic [1:0]         pending_way [ENTRIES],
  output logic [31:0]        pending_tag [ENTRIES],
  output logic [1:0]         pending_state [ENTRIES],

  // reload write request
  output logic               rl_valid,
  output logic [ENTRIES-1:0] rl_select,
  output logic [7:0]         rl_set,
  output logic [1:0]         rl_way,
  output logic [1:0]         rl_poison,
  output logic [AGE_W-1:0]   rl_age,
  input  logic               rl_grant,

  // castout read request
  output logic               co_valid,
  output logic [7:0]         co_set,
  output logic [1:0]         co_way,
  output logic               co_half,
  output logic [1:0]         co_slot,
  output logic [AGE_W-1:0]   co_age,
  input  logic               co_grant,

  // castout buffer slots
  output logic               co_alloc,
  output logic [45:6]        co_alloc_addr,
  input  logic               co_alloc_ready,
  input  logic [1:0]         co_alloc_slot,
  input  logic               co_taken,
  input  logic [1:0]         co_taken_slot,
  output logic               co_check_valid,
  output logic [45:6]        co_check_line,

  // registered store and load grants
  input  logic               st_granted,
  input  logic [7:0]         st_granted_set,
  input  logic [1:0]         st_granted_way,
  input  logic               st_accept,
  input  logic [2:0]         st_held,
  input  logic [1:0]         ld_granted,
  input  logic [1:0]         ld_returned,

  // line events
  output logic               ln_valid,
  input  logic               ln_ready,
  output logic               ln_kind,
  output logic [45:6]        ln_addr,
  output logic [1:0]         ln_way,
  input  logic               ln_evict_done,
  input  logic               ln_fill_done,

  output logic               fill_dropped,
  output logic               fill_orphan
);

  // entry states
  typedef enum logic [3:0] {
    FREE,
    HALF,
    WAIT,
    LOOK,
    EVICT,
    EVICT_WAIT,
    DRAIN,
    CASTOUT,
    CASTOUT_WAIT,
    RELOAD,
    GRANTED,
    TAG_WRITE,
    NOTICE
  } entry_state_t;

  entry_state_t state [ENTRIES];
  entry_state_t state_next [ENTRIES];
  logic [45:6]  line [ENTRIES];
  logic [1:0]   line_state [ENTRIES];
  logic [1:0]   poison [ENTRIES];
  logic         first_half [ENTRIES];
  logic [1:0]   victim_way [ENTRIES];
  logic [31:0]  victim_tag [ENTRIES];
  logic [1:0]   victim_state [ENTRIES];
  logic [3:0]   dirty [ENTRIES];
  logic [2:0]   stores_left [ENTRIES];
  logic         has_slot [ENTRIES];
  logic [1:0]   slot [ENTRIES];
  logic [1:0]   halves_read [ENTRIES];
  logic [1:0]   written [ENTRIES];
  logic [3:0]   loads_left [ENTRIES][2];
  logic [ENTRIES-1:0] older [ENTRIES];
  logic [ENTRIES-1:0] shown;
  logic [ENTRIES-1:0] passed;
  logic [ENTRIES-1:0] passed_before [ENTRIES];
  logic [ENTRIES-1:0] passed_free;

  // fill beats
  logic [ENTRIES-1:0] beat_alloc;
  logic [ENTRIES-1:0] beat_complete;

  always_comb begin
    beat_alloc = '0;
    beat_complete = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (beat_valid && !beat_last && state[e] == FREE) begin
        beat_alloc = '0;
        beat_alloc[e] = 1'b1;
      end
      // two copies of a line may be open at once, so the last beat must find the entry missing its half
      if (beat_valid && beat_last && state[e] == HALF && line[e] == beat_addr && first_half[e] != beat_half) begin
        beat_complete = '0;
        beat_complete[e] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_half0[e] = (beat_alloc[e] | beat_complete[e]) & ~beat_half;
      write_half1[e] = (beat_alloc[e] | beat_complete[e]) & beat_half;
    end
  end

  // victim lookup, one per cycle. An entry looks up its victim only after every
  // other entry of its set has sent its fill notice, not just written its tags.
  // Two entries then never pick one victim, and a line's fill notice goes out
  // before any evict notice of it, which the next fill of the set could send
  // first when only one way is enabled.
  logic [ENTRIES-1:0] in_flight;
  logic [ENTRIES-1:0] holds_line;
  logic [ENTRIES-1:0] look_ready;
  logic [ENTRIES-1:0] look_first;
  logic [ENTRIES-1:0] look_issue;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      in_flight[e] = (state[e] inside {LOOK, EVICT, EVICT_WAIT, DRAIN, CASTOUT, CASTOUT_WAIT, RELOAD, GRANTED, TAG_WRITE, NOTICE});
      holds_line[e] = (state[e] != FREE) && (state[e] != HALF);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      look_ready[e] = (state[e] == WAIT);
      for (int o = 0; o < ENTRIES; o++) begin
        if (o != e && line[o][13:6] == line[e][13:6] && (in_flight[o] || (older[e][o] && state[o] == WAIT))) begin
          look_ready[e] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    look_first = '0;
    lookup_request = 1'b0;
    lookup_set = line[0][13:6];
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (look_ready[e]) begin
        look_first = '0;
        look_first[e] = 1'b1;
        lookup_request = 1'b1;
        lookup_set = line[e][13:6];
      end
    end
  end

  assign look_issue = lookup_issue ? look_first : '0;

  // lookup result in the cycle after the read
  logic               look_valid;
  logic [ENTRIES-1:0] look_entry;
  logic               look_copy;
  logic [2:0]         look_lru;
  logic [45:6]        look_line;
  logic [33:0]        look_rdata [WAYS];
  logic               look_present;
  logic               look_present_shared;
  logic [1:0]         look_present_way;
  logic               look_duplicate;
  logic               look_exclusive;
  logic [1:0]         look_way;
  logic [31:0]        look_old_tag;
  logic [1:0]         look_old_state;
  logic [ENTRIES-1:0] look_done;
  logic [ENTRIES-1:0] look_drop;
  logic [ENTRIES-1:0] look_upgrade;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      look_entry <= '0;
    end else begin
      look_valid <= lookup_issue;
      look_entry <= look_issue;
    end
  end

  always_ff @(posedge clk) begin
    look_copy <= lookup_copy;
    look_lru <= lru_bits;
  end

  always_comb begin
    look_line = '0;
    look_exclusive = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      look_line = look_line | ({40{look_entry[e]}} & line[e]);
      look_exclusive = look_exclusive | (look_entry[e] && (line_state[e] inside {STATE_EXCLUSIVE, STATE_MODIFIED}));
    end
    for (int w = 0; w < WAYS; w++) begin
      look_rdata[w] = look_copy ? copy1_rdata[w] : copy0_rdata[w];
    end
  end

  l1d_tag_victim u_victim (
    .rdata          (look_rdata),
    .line_tag       (look_line[45:14]),
    .way_disable    (way_disable),
    .lru            (look_lru),
    .present        (look_present),
    .present_shared (look_present_shared),
    .present_way    (look_present_way),
    .way            (look_way),
    .old_tag        (look_old_tag),
    .old_state      (look_old_state)
  );

  // a line also held by an entry completed earlier is a duplicate
  logic [ENTRIES-1:0] look_older;

  always_comb begin
    look_older = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      look_older = look_older | (look_entry[e] ? older[e] : '0);
    end
    look_duplicate = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (look_older[e] && holds_line[e] && line[e] == look_line) begin
        look_duplicate = 1'b1;
      end
    end
    look_done = look_valid ? look_entry : '0;
    look_upgrade = (look_present_shared & look_exclusive & ~look_duplicate) ? look_done : '0;
    look_drop = ((look_present | look_duplicate) ? look_done : '0) & ~look_upgrade;
  end

  // stores to a set after its lookup make the victim dirty
  logic [WAYS-1:0] store_hit [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      store_hit[e] = '0;
      store_hit[e][st_granted_way] = st_granted && (st_granted_set == line[e][13:6]);
    end
  end

  // loads granted and not yet returned, per port
  logic [3:0] loads_out [2];
  logic [3:0] loads_out_next [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      loads_out_next[p] = loads_out[p] + {3'd0, ld_granted[p]} - {3'd0, ld_returned[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loads_out[0] <= 4'd0;
      loads_out[1] <= 4'd0;
    end else begin
      loads_out[0] <= loads_out_next[0];
      loads_out[1] <= loads_out_next[1];
    end
  end

  // castout slots, one allocation per cycle
  logic [ENTRIES-1:0] slot_take;

  always_comb begin
    slot_take = '0;
    co_alloc = 1'b0;
    co_alloc_addr = line[0];
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (state[e] == CASTOUT && !has_slot[e] && co_alloc_ready) begin
        slot_take = '0;
        slot_take[e] = 1'b1;
        co_alloc = 1'b1;
        co_alloc_addr = {victim_tag[e], line[e][13:6]};
      end
    end
  end

  // castout reads, one half per cycle
  logic [ENTRIES-1:0] co_select;
  logic [AGE_W-1:0]   co_wait;

  always_comb begin
    co_select = '0;
    co_valid = 1'b0;
    co_set = line[0][13:6];
    co_way = victim_way[0];
    co_half = 1'b0;
    co_slot = slot[0];
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (state[e] == CASTOUT && has_slot[e] && halves_read[e] != 2'b11) begin
        co_select = '0;
        co_select[e] = 1'b1;
        co_valid = 1'b1;
        co_set = line[e][13:6];
        co_way = victim_way[e];
        co_half = halves_read[e][0];
        co_slot = slot[e];
      end
    end
  end

  // reload writes
  logic [ENTRIES-1:0] rl_wait_select;
  logic [AGE_W-1:0]   rl_wait;

  always_comb begin
    rl_wait_select = '0;
    rl_valid = 1'b0;
    rl_set = line[0][13:6];
    rl_way = victim_way[0];
    rl_poison = poison[0];
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (state[e] == RELOAD) begin
        rl_wait_select = '0;
        rl_wait_select[e] = 1'b1;
        rl_valid = 1'b1;
        rl_set = line[e][13:6];
        rl_way = victim_way[e];
        rl_poison = poison[e];
      end
    end
  end

  assign rl_select = rl_wait_select;

  // waiting cycles of the reload and castout requesters, for the arbiter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rl_wait <= '0;
      co_wait <= '0;
    end else begin
      if (rl_valid && !rl_grant) begin
        rl_wait <= (rl_wait == '1) ? rl_wait : rl_wait + 1'b1;
      end else begin
        rl_wait <= '0;
      end
      if (co_valid && !co_grant) begin
        co_wait <= (co_wait == '1) ? co_wait : co_wait + 1'b1;
      end else begin
        co_wait <= '0;
      end
    end
  end

  assign rl_age = rl_wait;
  assign co_age = co_wait;

  // deferred tag writes and pending tags
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int c = 0; c < 2; c++) begin
        write_request[c][e] = (state[e] == TAG_WRITE) && !written[e][c];
        pending_valid[c][e] = (state[e] == TAG_WRITE) && !written[e][c];
      end
      write_set[e] = line[e][13:6];
      write_way[e] = victim_way[e];
      write_data[e] = {line_state[e], line[e][45:14]};
      pending_set[e] = line[e][13:6];
      pending_way[e] = victim_way[e];
      pending_tag[e] = line[e][45:14];
      pending_state[e] = line_state[e];
    end
  end

  // line events, at most one evict notice awaiting its done pulse
  logic               evict_open;
  logic               ln_free;
  logic               ln_taken;
  logic [ENTRIES-1:0] ln_take;
  logic               ln_take_kind;
  logic [45:6]        ln_take_addr;
  logic [1:0]         ln_take_way;

  assign ln_free = ~ln_valid | ln_ready;
  assign ln_taken = ln_valid & ln_ready;

  always_comb begin
    ln_take = '0;
    ln_take_kind = LN_EVICT;
    ln_take_addr = line[0];
    ln_take_way = victim_way[0];
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (ln_free && state[e] == EVICT && !evict_open) begin
        ln_take = '0;
        ln_take[e] = 1'b1;
        ln_take_kind = LN_EVICT;
        ln_take_addr = {victim_tag[e], line[e][13:6]};
        ln_take_way = victim_way[e];
      end
      if (ln_free && state[e] == NOTICE && !shown[e] && !passed[e] && loads_left[e][0] == 4'd0 && loads_left[e][1] == 4'd0) begin
        ln_take = '0;
        ln_take[e] = 1'b1;
        ln_take_kind = LN_FILL;
        ln_take_addr = line[e];
        ln_take_way = victim_way[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ln_valid <= 1'b0;
      evict_open <= 1'b0;
    end else begin
      if (ln_free) begin
        ln_valid <= |ln_take;
      end
      if ((|ln_take) && ln_take_kind == LN_EVICT) begin
        evict_open <= 1'b1;
      end else if (ln_evict_done) begin
        evict_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|ln_take) begin
      ln_kind <= ln_take_kind;
      ln_addr <= ln_take_addr;
      ln_way <= ln_take_way;
    end
  end

  // entry sequencing
  logic [ENTRIES-1:0] victim_dirty;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      victim_dirty[e] = dirty[e][victim_way[e]] || (victim_state[e] == STATE_MODIFIED);
      state_next[e] = state[e];
      case (state[e])
        FREE: begin
          if (beat_alloc[e]) begin
            state_next[e] = HALF;
          end
        end
        HALF: begin
          if (beat_complete[e]) begin
            state_next[e] = WAIT;
          end
        end
        WAIT: begin
          if (look_issue[e]) begin
            state_next[e] = LOOK;
          end
        end
        // an upgrade passes through GRANTED, so that its pending tag and its
        // count of loads in flight start as they do after a reload grant
        LOOK: begin
          if (look_upgrade[e]) begin
            state_next[e] = GRANTED;
          end else if (look_drop[e]) begin
            state_next[e] = FREE;
          end else if (look_done[e]) begin
            state_next[e] = (look_old_state == STATE_INVALID) ? RELOAD : EVICT;
          end
        end
        EVICT: begin
          if (ln_take[e]) begin
            state_next[e] = EVICT_WAIT;
          end
        end
        EVICT_WAIT: begin
          if (ln_evict_done) begin
            state_next[e] = DRAIN;
          end
        end
        DRAIN: begin
          if (stores_left[e] == 3'd0) begin
            state_next[e] = victim_dirty[e] ? CASTOUT : RELOAD;
          end
        end
        CASTOUT: begin
          if (co_grant && co_select[e] && (halves_read[e][0] || halves_read[e][1])) begin
            state_next[e] = CASTOUT_WAIT;
          end
        end
        // loads keep hitting the victim until L2 has taken both beats
        CASTOUT_WAIT: begin
          if (co_taken && co_taken_slot == slot[e]) begin
            state_next[e] = RELOAD;
          end
        end
        RELOAD: begin
          if (rl_grant && rl_wait_select[e]) begin
            state_next[e] = GRANTED;
          end
        end
        GRANTED: begin
          state_next[e] = TAG_WRITE;
        end
        TAG_WRITE: begin
          if ((written[e][0] || write_done[0][e]) && (written[e][1] || write_done[1][e])) begin
            state_next[e] = NOTICE;
          end
        end
        // the entry and any lookup of its set wait for the notice handshake
        NOTICE: begin
          if (passed_free[e]) begin
            state_next[e] = FREE;
          end
        end
        default: begin
          state_next[e] = FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        state[e] <= FREE;
      end else begin
        state[e] <= state_next[e];
      end
    end
  end

  // entry fields
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (beat_alloc[e]) begin
        line[e] <= beat_addr;
        first_half[e] <= beat_half;
      end
      if (beat_alloc[e] || beat_complete[e]) begin
        poison[e][beat_half] <= beat_poison;
      end
      if (beat_complete[e]) begin
        line_state[e] <= beat_state;
      end

      if (look_issue[e]) begin
        dirty[e] <= dirty_bits | store_hit[e];
      end else begin
        dirty[e] <= dirty[e] | store_hit[e];
      end
      if (look_done[e]) begin
        victim_way[e] <= look_upgrade[e] ? look_present_way : look_way;
        victim_tag[e] <= look_old_tag;
        victim_state[e] <= look_old_state;
      end

      if (state[e] == EVICT_WAIT) begin
        stores_left[e] <= st_held + {2'd0, st_accept};
      end else if (stores_left[e] != 3'd0) begin
        stores_left[e] <= stores_left[e] - {2'd0, st_granted};
      end

      if (slot_take[e]) begin
        slot[e] <= co_alloc_slot;
      end

      // loads granted up to the reload grant, counted at the next edge
      if (state[e] == GRANTED) begin
        loads_left[e][0] <= loads_out_next[0];
        loads_left[e][1] <= loads_out_next[1];
      end else begin
        for (int p = 0; p < 2; p++) begin
          if (loads_left[e][p] != 4'd0) begin
            loads_left[e][p] <= loads_left[e][p] - {3'd0, ld_returned[p]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        has_slot[e] <= 1'b0;
        halves_read[e] <= 2'b00;
        written[e] <= 2'b00;
        shown[e] <= 1'b0;
        passed[e] <= 1'b0;
      end else begin
        if (state_next[e] == FREE) begin
          shown[e] <= 1'b0;
        end else if (ln_take[e] && state[e] == NOTICE) begin
          shown[e] <= 1'b1;
        end else if (shown[e] && ln_taken) begin
          shown[e] <= 1'b0;
        end
        if (state_next[e] == FREE) begin
          passed[e] <= 1'b0;
        end else if (shown[e] && ln_taken) begin
          passed[e] <= 1'b1;
          passed_before[e] <= passed & ~passed_free;
        end
        if (state_next[e] == FREE) begin
          has_slot[e] <= 1'b0;
        end else if (slot_take[e]) begin
          has_slot[e] <= 1'b1;
        end
        if (state[e] != CASTOUT) begin
          halves_read[e] <= 2'b00;
        end else if (co_grant && co_select[e]) begin
          halves_read[e][co_half] <= 1'b1;
        end
        if (state[e] != TAG_WRITE) begin
          written[e] <= 2'b00;
        end else begin
          written[e] <= written[e] | {write_done[1][e], write_done[0][e]};
        end
      end
    end
  end

  // the top takes fill notices in order, so its done pulse frees the oldest passed one
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      passed_free[e] = ln_fill_done && passed[e] && ((passed_before[e] & passed) == '0);
    end
  end

  // entries completed before each one, in the order of their last beats
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        older[e] <= '0;
      end else if (beat_complete[e]) begin
        older[e] <= holds_line & ~(ENTRIES'(1) << e);
      end else begin
        older[e] <= older[e] & holds_line;
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_dropped <= 1'b0;
      fill_orphan <= 1'b0;
    end else begin
      fill_dropped <= |look_drop;
      fill_orphan <= beat_valid & beat_last & ~(|beat_complete);
    end
  end

  // fill ready: high while an entry is free or all three hold half a line,
  // counting an entry freed by this cycle's notice handshake and the beat taken
  // in this cycle, which reaches the entries a cycle later
  logic [1:0] free_count;
  logic [1:0] half_count;
  logic       first_taken;
  logic       last_taken;
  logic [2:0] half_after;

  assign first_taken = fill_valid & fill_ready & ~fill_last;
  assign last_taken = fill_valid & fill_ready & fill_last;

  always_comb begin
    free_count = 2'd0;
    half_count = 2'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_count = free_count + 2'(state_next[e] == FREE);
      half_count = half_count + 2'(state_next[e] == HALF);
    end
    half_after = {1'b0, half_count} + {2'd0, first_taken} - {2'd0, last_taken};
    fill_ready_next = init_done && ((free_count > {1'b0, first_taken}) || (half_after == 3'd3));
  end

  // invariants
  logic [ENTRIES-1:0] free_now;
  logic               same_set_in_flight;

  always_comb begin
    same_set_in_flight = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_now[e] = (state[e] == FREE);
      for (int o = e + 1; o < ENTRIES; o++) begin
        if (in_flight[e] && in_flight[o] && line[e][13:6] == line[o][13:6]) begin
          same_set_in_flight = 1'b1;
        end
      end
    end
  end

  // a reload write over a dirty victim comes after its castout
  logic               rl_dirty_victim;
  logic [ENTRIES-1:0] rl_has_slot;

  always_comb begin
    rl_dirty_victim = 1'b0;
    co_check_line = {victim_tag[0], line[0][13:6]};
    for (int e = 0; e < ENTRIES; e++) begin
      rl_has_slot[e] = has_slot[e];
      if (rl_wait_select[e]) begin
        rl_dirty_victim = (victim_state[e] != STATE_INVALID) && victim_dirty[e];
        co_check_line = {victim_tag[e], line[e][13:6]};
      end
    end
  end

  assign co_check_valid = rl_grant & rl_dirty_victim;

  shown_notice_held: assert property (@(posedge clk) disable iff (!rst_n) (|shown) |-> (ln_valid && ln_kind == LN_FILL && $onehot(shown)));
  fill_done_has_entry: assert property (@(posedge clk) disable iff (!rst_n) ln_fill_done |-> $onehot(passed_free));
  first_beat_has_entry: assert property (@(posedge clk) disable iff (!rst_n) (beat_valid && !beat_last) |-> (|free_now));
  one_entry_per_set: assert property (@(posedge clk) disable iff (!rst_n) !same_set_in_flight);
  dirty_reload_has_castout: assert property (@(posedge clk) disable iff (!rst_n) co_check_valid |-> |(rl_has_slot & rl_wait_select));

endmodule
