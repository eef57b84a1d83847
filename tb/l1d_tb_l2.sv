`timescale 1ns/1ps

module l1d_tb_l2
  import l1d_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [39:0]  fill_addr,
  output logic         fill_half,
  output logic         fill_last,
  output logic [1:0]   fill_state,
  output logic         fill_poison,
  output logic [255:0] fill_data,

  input  logic         co_valid,
  output logic         co_ready,
  input  logic [39:0]  co_addr,
  input  logic         co_half,
  input  logic         co_poison,
  input  logic [255:0] co_data
);

  // lines partly sent: a slot is taken when its first beat is presented
  bit       slot_used[3];
  line_t    slot_line[3];
  bit [1:0] slot_state[3];
  bit [1:0] slot_poison[3];
  bit       slot_first_half[3];
  bit       slot_first_taken[3];
  bit       slot_orphan[3];
  int       beat_slot;
  bit       beat_last;
  bit       co_stall;
  logic [297:0] co_seen;
  bit       co_half_held;
  line_t    co_held_line;
  bit [255:0] co_held_data;
  bit       co_held_poison;
  longint   beat_shown_at;

  initial begin
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_half = 1'b0;
    fill_last = 1'b0;
    fill_state = '0;
    fill_poison = 1'b0;
    fill_data = '0;
    co_ready = 1'b0;
    co_stall = 1'b0;
    co_seen = '0;
    beat_slot = 0;
    beat_last = 0;
    for (int i = 0; i < 3; i++)
      slot_used[i] = 0;
  end

  function automatic bit line_in_flight(line_t line);
    for (int i = 0; i < 3; i++)
      if (slot_used[i] && slot_line[i] == line)
        return 1;
    return 0;
  endfunction

  function automatic int open_lines();
    int count;
    count = 0;
    for (int i = 0; i < 3; i++)
      if (slot_used[i] && slot_first_taken[i])
        count++;
    return count;
  endfunction

  function automatic bit [1:0] random_state();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < state_modified_pct)
      return ST_MODIFIED;
    return (pick % 3 == 0) ? ST_SHARED : ST_EXCLUSIVE;
  endfunction

  // a castout taken from the cache is ordered ahead of any later fill of its line
  function automatic void check_order(line_t line, bit half, bit first);
    if (first && (castout_pending(line) || (co_half_held && co_held_line == line)))
      fail($sformatf("L2 sent a fill of line %h before it had taken its castout", line));
    // nested, because the simulator may read the entry before it checks that it exists
    if (castout_taken_data.exists({line, half}))
      if (memory_data(line, half) != castout_taken_data[{line, half}])
        fail($sformatf("L2 fill of line %h half %0d does not carry the castout that it took", line, half));
  endfunction

  // next new line to send, if one may go now
  function automatic bit next_line(output fill_t fill);
    int n;
    fill = '0;
    if (fill_directed.size() != 0) begin
      fill = fill_directed[0];
      if (line_in_flight(fill.line) && !fill.force_send)
        return 0;
      if (!fill.force_send && (line_phase(fill.line) == LEAVING || castout_pending(fill.line)))
        return 0;
      void'(fill_directed.pop_front());
      if (!fill.force_send && line_phase(fill.line) != ABSENT) begin
        decline_request(fill.line);
        return 0;
      end
      return 1;
    end
    // upgrades only of lines still resident and shared
    while (upgrade_request.size() != 0) begin
      line_t line;
      line = upgrade_request.pop_front();
      if (line_in_flight(line) || !line_settled(line) || upgrade_wait.exists(line)) begin
        decline_request(line);
        continue;
      end
      if (inc_state[cur_inc[line]] != ST_SHARED) begin
        decline_request(line);
        continue;
      end
      fill.line = line;
      fill.state = $urandom_range(0, 1) ? ST_MODIFIED : ST_EXCLUSIVE;
      fill.poison = {memory_poison(line, 1), memory_poison(line, 0)};
      fill.force_send = 1;
      return 1;
    end
    n = fill_request.size();
    for (int i = 0; i < n; i++) begin
      line_t line;
      line = fill_request.pop_front();
      if (line_in_flight(line)) begin
        decline_request(line);
        continue;
      end
      if (line_phase(line) == LEAVING || castout_pending(line)) begin
        fill_request.push_back(line);
        continue;
      end
      if (line_phase(line) != ABSENT) begin
        decline_request(line);
        continue;
      end
      fill.line = line;
      fill.state = random_state();
      fill.poison = {memory_poison(line, 1), memory_poison(line, 0)};
      fill.force_send = 0;
      return 1;
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    bit       presenting;
    fill_t    fill;
    int       free_slot;
    int       candidates[$];
    bit       open_new;
    bit [511:0] line_data;
    beat_t    beat;
    beat_t    kept[$];

    // core reset: withdraw a first beat, cancel lines not started, finish those started
    presenting = fill_valid;
    if (rst_n !== 1'b1) begin
      for (int i = 0; i < 3; i++) begin
        if (slot_used[i] && slot_first_taken[i])
          slot_orphan[i] = 1;
        if (slot_used[i] && !slot_first_taken[i])
          slot_used[i] = 0;
      end
      if (fill_valid && !beat_last)
        presenting = 0;
      fill_directed.delete();
      kept.delete();
      foreach (beat_directed[i])
        if (beat_directed[i].last)
          kept.push_back(beat_directed[i]);
      beat_directed = kept;
    end

    // fill beat taken
    if (fill_valid && fill_ready === 1'b1) begin
      fill_beats++;
      presenting = 0;
      if (log_events) begin
        beat_event_t event_entry;
        event_entry.line = fill_addr;
        event_entry.half = fill_half;
        event_entry.last = fill_last;
        event_entry.shown_at = beat_shown_at;
        event_entry.at = cycle;
        beat_events.push_back(event_entry);
      end
      if (!beat_last) begin
        slot_first_taken[beat_slot] = 1;
      end else begin
        line_data[255:0] = memory_data(slot_line[beat_slot], 0);
        line_data[511:256] = memory_data(slot_line[beat_slot], 1);
        fill_complete(slot_line[beat_slot], slot_state[beat_slot], line_data,
                      slot_poison[beat_slot], slot_orphan[beat_slot], cycle);
        slot_used[beat_slot] = 0;
      end
      l2_open = open_lines();
      if (l2_open > 3)
        fail($sformatf("fill bus has %0d lines partly sent", l2_open));
    end

    // directed beats, in the order given
    if (!presenting && l2_directed && beat_directed.size() != 0) begin
      beat = beat_directed.pop_front();
      beat_slot = -1;
      // a last beat completes the copy that misses its half, as in the cache
      if (beat.last)
        for (int i = 0; i < 3; i++)
          if (beat_slot < 0 && slot_used[i] && slot_first_taken[i] && slot_line[i] == beat.line &&
              slot_first_half[i] != beat.half)
            beat_slot = i;
      for (int i = 0; i < 3; i++)
        if (beat_slot < 0 && (beat.last ? slot_used[i] && slot_first_taken[i] && slot_line[i] == beat.line
                                        : !slot_used[i]))
          beat_slot = i;
      if (beat_slot < 0)
        fail($sformatf("directed fill beat of %h (last %0d) has no slot", beat.line, beat.last));
      else begin
        if (!beat.last) begin
          slot_used[beat_slot] = 1;
          slot_line[beat_slot] = beat.line;
          slot_state[beat_slot] = beat.state;
          slot_poison[beat_slot] = 2'b00;
          slot_first_half[beat_slot] = beat.half;
          slot_first_taken[beat_slot] = 0;
          slot_orphan[beat_slot] = 0;
        end
        slot_poison[beat_slot][beat.half] = beat.poison;
        check_order(beat.line, beat.half, 1'b0);
        beat_last = beat.last;
        presenting = 1;
        beat_shown_at = cycle;
        fill_addr <= beat.line;
        fill_half <= beat.half;
        fill_last <= beat.last;
        fill_state <= slot_state[beat_slot];
        fill_poison <= beat.poison;
        fill_data <= memory_data(beat.line, beat.half);
      end
    end

    // next beat
    if (!presenting && !l2_directed && $urandom_range(0, 99) < fill_pct) begin
      candidates.delete();
      free_slot = -1;
      for (int i = 0; i < 3; i++) begin
        if (slot_used[i] && slot_first_taken[i])
          candidates.push_back(i);
        if (!slot_used[i] && free_slot < 0)
          free_slot = i;
      end
      open_new = free_slot >= 0 && rst_n === 1'b1 && (fill_interleave ? (candidates.size() == 0 || $urandom_range(0, 99) < 60)
                                                    : candidates.size() == 0);
      if (open_new && next_line(fill)) begin
        slot_used[free_slot] = 1;
        slot_line[free_slot] = fill.line;
        slot_state[free_slot] = fill.state;
        slot_poison[free_slot] = fill.poison;
        slot_first_half[free_slot] = 1'($urandom);
        slot_first_taken[free_slot] = 0;
        slot_orphan[free_slot] = 0;
        beat_slot = free_slot;
        beat_last = 0;
        presenting = 1;
      end else if (candidates.size() != 0) begin
        beat_slot = candidates[$urandom_range(0, candidates.size() - 1)];
        beat_last = 1;
        presenting = 1;
      end
      if (presenting) begin
        bit half;
        beat_shown_at = cycle;
        half = beat_last ? !slot_first_half[beat_slot] : slot_first_half[beat_slot];
        check_order(slot_line[beat_slot], half, !beat_last && !fill.force_send);
        fill_addr <= slot_line[beat_slot];
        fill_half <= half;
        fill_last <= beat_last;
        fill_state <= slot_state[beat_slot];
        fill_poison <= slot_poison[beat_slot][half];
        fill_data <= memory_data(slot_line[beat_slot], half);
      end
    end
    fill_valid <= presenting;
    l2_open = 0;
    for (int i = 0; i < 3; i++)
      if (slot_used[i])
        l2_open++;
    l2_partial = open_lines();

    // castout sink
    if (co_stall && co_valid !== 1'b1)
      fail("castout valid dropped before ready");
    else if (co_stall && co_seen != {co_addr, co_half, co_poison, co_data})
      fail("castout changed while held");
    co_stall = co_valid === 1'b1 && co_ready !== 1'b1;
    co_seen = {co_addr, co_half, co_poison, co_data};
    // a half-received castout is dropped at a core reset
    if (rst_n !== 1'b1)
      co_half_held = 0;
    if (rst_n === 1'b1 && co_valid === 1'b1 && co_ready === 1'b1) begin
      castout_beats++;
      castout_beat(co_addr, co_half, co_poison, co_data, cycle);
      if (log_events) begin
        co_event_t event_entry;
        event_entry.line = co_addr;
        event_entry.half = co_half;
        event_entry.poison = co_poison;
        event_entry.data = co_data;
        event_entry.at = cycle;
        co_events.push_back(event_entry);
      end
      if (!co_half) begin
        co_half_held = 1;
        co_held_line = co_addr;
        co_held_data = co_data;
        co_held_poison = co_poison;
      end else begin
        if (co_half_held && co_held_line == co_addr) begin
          mem_data[{co_held_line, 1'b0}] = co_held_data;
          mem_poison[{co_held_line, 1'b0}] = co_held_poison;
          castout_taken_data[{co_held_line, 1'b0}] = co_held_data;
        end
        mem_data[{line_t'(co_addr), 1'b1}] = co_data;
        mem_poison[{line_t'(co_addr), 1'b1}] = co_poison;
        castout_taken_data[{line_t'(co_addr), 1'b1}] = co_data;
        co_half_held = 0;
      end
    end
    // castout beats never wait on the fill port
    // ready may also wait for valid
    co_ready <= cycle + 1 >= co_low_until && $urandom_range(0, 99) < co_ready_pct &&
                (!co_ready_after_valid || co_valid === 1'b1);
  end

endmodule
