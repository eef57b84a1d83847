`timescale 1ns/1ps

module l1d_tb_lsu
  import l1d_tb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  output logic [1:0]        req_valid,
  input  logic [1:0]        req_ready,
  output logic [1:0][40:0]  req_addr,

  input  logic [1:0]        ret_valid,
  output logic [1:0]        ret_ready,
  input  logic [1:0][255:0] ret_data,
  input  logic [1:0]        ret_hit,
  input  logic [1:0][1:0]   ret_way,
  input  logic [1:0][1:0]   ret_state,
  input  logic [1:0]        ret_err,

  output logic              st_valid,
  input  logic              st_ready,
  output logic [40:0]       st_addr,
  output logic [1:0]        st_way,
  output logic [31:0]       st_be,
  output logic [255:0]      st_data,

  input  logic              ln_valid,
  output logic              ln_ready,
  input  logic              ln_kind,
  input  logic [39:0]       ln_addr,
  input  logic [1:0]        ln_way
);

  logic [1:0]   held;
  logic [1:0]   prev_ret_stall;
  logic [1:0][261:0] prev_ret;
  int           burst_left;
  bit           burst_low;
  logic         ln_pending;
  logic [42:0]  ln_seen;

  initial begin
    req_valid = '0;
    req_addr = '0;
    ret_ready = '0;
    st_valid = 1'b0;
    st_addr = '0;
    st_way = '0;
    st_be = '0;
    st_data = '0;
    ln_ready = 1'b0;
    ln_pending = 1'b0;
    ln_seen = '0;
    prev_ret_stall = '0;
    prev_ret = '0;
    burst_left = 0;
    burst_low = 0;
  end

  function automatic bit [255:0] random_data();
    bit [255:0] data;
    for (int i = 0; i < 8; i++)
      data[i*32 +: 32] = $urandom;
    return data;
  endfunction

  function automatic bit [31:0] random_partial_be();
    bit [31:0] be;
    case ($urandom_range(0, 6))
      0: be = 32'h0000000F;
      1: be = 32'hF0000000;
      2: be = 32'h00FF0000;
      3: be = 32'h00000001 << $urandom_range(0, 31);
      4: be = 32'h0;
      default: be = $urandom;
    endcase
    if (be == 32'hFFFFFFFF)
      be = 32'h0000F00F;
    return be;
  endfunction

  // next load address of a port, or none
  function automatic bit pick_load(int port, output half_t addr);
    addr = '0;
    if (retry.size() != 0) begin
      addr = retry.pop_front();
      return 1;
    end
    if (ld_directed[port].size() != 0) begin
      addr = ld_directed[port].pop_front();
      return 1;
    end
    if (!ld_on[port] || ld_lines[port].size() == 0)
      return 0;
    if (ld_gap_every > 0 && (cycle % ld_gap_every) == 0)
      return 0;
    if ($urandom_range(0, 99) >= ld_pct[port])
      return 0;
    addr = {ld_lines[port][$urandom_range(0, ld_lines[port].size() - 1)],
            ld_half < 2 ? 1'(ld_half) : 1'($urandom)};
    return 1;
  endfunction

  function automatic bit pick_store(output store_t store, output bit [1:0] way);
    line_t line;
    store = '0;
    way = '0;
    if (st_directed.size() != 0) begin
      store = st_directed[0];
      line = store.addr[40:1];
      if (!known_way.exists(line) || closing.exists(line))
        return 0;
      void'(st_directed.pop_front());
      way = 2'(known_way[line]);
      return 1;
    end
    if (st_pct == 0 || st_lines.size() == 0 || $urandom_range(0, 99) >= st_pct)
      return 0;
    for (int tries = 0; tries < 4; tries++) begin
      line = st_lines[$urandom_range(0, st_lines.size() - 1)];
      if (known_way.exists(line) && !closing.exists(line)) begin
        store.addr = {line, 1'($urandom)};
        store.be = ($urandom_range(0, 99) < st_partial_pct) ? random_partial_be() : 32'hFFFFFFFF;
        store.data = random_data();
        way = 2'(known_way[line]);
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    half_t    addr;
    longint   req_at;
    bit       legal;
    line_t    line;
    store_t   store;
    bit [1:0] way;
    bit       st_next_valid;
    line_t    st_next_line;
    bit       ln_handshake;
    bit [1:0] req_next;
    half_t    waiting[$];

    if (rst_n !== 1'b1) begin
      req_valid <= '0;
      ret_ready <= '0;
      st_valid <= 1'b0;
      ln_ready <= 1'b0;
      ln_pending = 1'b0;
      prev_ret_stall = '0;
      held = '0;
      lsu_busy = 0;
    end else begin

      // load returns
      for (int p = 0; p < 2; p++) begin
        if (prev_ret_stall[p] && ret_valid[p] !== 1'b1)
          fail($sformatf("port %0d return valid dropped before ready", p));
        else if (prev_ret_stall[p] &&
                 prev_ret[p] != {ret_data[p], ret_hit[p], ret_way[p], ret_state[p], ret_err[p]})
          fail($sformatf("port %0d return changed while held", p));
        prev_ret_stall[p] = ret_valid[p] === 1'b1 && ret_ready[p] !== 1'b1;
        prev_ret[p] = {ret_data[p], ret_hit[p], ret_way[p], ret_state[p], ret_err[p]};

        if (ret_valid[p] === 1'b1 && ret_ready[p] === 1'b1) begin
          load_return(p, cycle, ret_hit[p], ret_way[p], ret_state[p], ret_err[p], ret_data[p],
                      addr, req_at, legal);
          line = addr[40:1];
          if (log_events) begin
            ret_event_t event_entry;
            event_entry.port = 1'(p);
            event_entry.addr = addr;
            event_entry.hit = ret_hit[p];
            event_entry.way = ret_way[p];
            event_entry.state = ret_state[p];
            event_entry.err = ret_err[p];
            event_entry.data = ret_data[p];
            event_entry.req_at = req_at;
            event_entry.at = cycle;
            ret_events.push_back(event_entry);
          end
          if (latency_on) begin
            latency_count++;
            if (cycle - req_at > latency_max)
              latency_max = cycle - req_at;
            if (latency_min == 0 || cycle - req_at < latency_min)
              latency_min = cycle - req_at;
          end
          if (ret_hit[p] === 1'b1) begin
            hit_count++;
            // stores only to lines that returned E or M, and no way from a stale hit
            if (!stale_way.exists(line) &&
                (ret_state[p] == ST_EXCLUSIVE || ret_state[p] == ST_MODIFIED))
              known_way[line] = int'(ret_way[p]);
            // a line to be stored to that came back shared is asked for in E or M
            if (upgrade_pct > 0 && ret_state[p] == ST_SHARED && !request_open.exists(line) &&
                $urandom_range(0, 99) < upgrade_pct && line_settled(line))
              foreach (st_lines[i])
                if (st_lines[i] == line) begin
                  request_upgrade(line);
                  break;
                end
          end else begin
            miss_count++;
            // a miss seen after the fill notice would never be retried
            if (!miss_refetch)
              ;
            else if (line_phase(line) == PRESENT && inc_noticed[cur_inc[line]])
              retry.push_back(addr);
            else begin
              // one request to L2 per line until its fill notice
              miss_wait[line].push_back(addr);
              if (!request_open.exists(line))
                request_fill(line);
            end
          end
        end
      end

      // load requests
      for (int p = 0; p < 2; p++) begin
        held[p] = req_valid[p];
        if (req_valid[p] && req_ready[p] === 1'b1) begin
          load_request(p, req_addr[p], cycle);
          req_count[p]++;
          held[p] = 1'b0;
        end
        req_next[p] = held[p];
        if (!held[p]) begin
          if (pick_load(p, addr)) begin
            req_next[p] = 1'b1;
            req_addr[p] <= addr;
          end else
            req_next[p] = 1'b0;
        end
        req_valid[p] <= req_next[p];
      end

      // line events seen and taken
      ln_handshake = ln_valid === 1'b1 && ln_ready === 1'b1;
      if (ln_pending && ln_valid !== 1'b1)
        fail("line event valid dropped before ready");
      else if (ln_pending && ln_seen != {ln_kind, ln_addr, ln_way})
        fail("line event changed while held");
      if (ln_valid === 1'b1 && !ln_pending) begin
        ln_seen = {ln_kind, ln_addr, ln_way};
        if (ln_kind == LN_EVICT) begin
          evict_shown(ln_addr, ln_way, cycle);
          // hits from here to the next fill notice give no store way
          stale_way[ln_addr] = 1;
          if (store_before_evict && known_way.exists(ln_addr) && !closing.exists(ln_addr)) begin
            store.addr = {ln_addr, 1'b0};
            store.be = '1;
            store.data = random_data();
            st_directed.push_front(store);
            evict_store_line = ln_addr;
            evict_store_wait = 1;
          end
        end else
          fill_notice_shown(ln_addr, ln_way, cycle);
      end
      ln_pending = ln_valid === 1'b1 && !ln_handshake;
      if (ln_handshake) begin
        line = ln_addr;
        if (log_events) begin
          ln_event_t event_entry;
          event_entry.kind = ln_kind;
          event_entry.line = ln_addr;
          event_entry.way = ln_way;
          event_entry.at = cycle;
          ln_events.push_back(event_entry);
        end
        if (ln_kind == LN_EVICT) begin
          if (st_valid && st_addr[40:1] == line && st_ready !== 1'b1)
            fail($sformatf("bench took the evict notice of %h with a store to it waiting", line));
          evict_taken(line, ln_way, cycle);
          known_way.delete(line);
          closing.delete(line);
        end else begin
          if (stale_way.exists(line) && line_settled(line))
            stale_way.delete(line);
          if (miss_wait.exists(line)) begin
            waiting = miss_wait[line];
            foreach (waiting[i])
              retry.push_back(waiting[i]);
            miss_wait.delete(line);
          end
          request_open.delete(line);
        end
      end

      // store port
      st_next_valid = st_valid;
      st_next_line = st_addr[40:1];
      if (st_valid && st_ready === 1'b1) begin
        store_accept(st_addr, st_way, st_be, st_data, cycle);
        if (log_events) begin
          st_event_t event_entry;
          event_entry.addr = st_addr;
          event_entry.partial = st_be != '1;
          event_entry.at = cycle;
          st_events.push_back(event_entry);
        end
        if (evict_store_wait && st_addr[40:1] == evict_store_line) begin
          evict_store_wait = 0;
          evict_store_at = cycle;
        end
        st_next_valid = 1'b0;
      end
      if (!st_next_valid && pick_store(store, way)) begin
        st_next_valid = 1'b1;
        st_next_line = store.addr[40:1];
        st_addr <= store.addr;
        st_way <= way;
        st_be <= store.be;
        st_data <= store.data;
      end
      st_valid <= st_next_valid;

      // take a notice only when no store to its line is waiting
      if (ln_pending && !ln_handshake && $urandom_range(0, 99) < ln_ready_pct && !ln_hold &&
          !(evict_store_wait && ln_kind == LN_EVICT) &&
          !(ln_kind == LN_EVICT && st_next_valid && st_next_line == line_t'(ln_addr))) begin
        ln_ready <= 1'b1;
        if (ln_kind == LN_EVICT)
          closing[ln_addr] = 1;
      end else
        ln_ready <= 1'b0;

      // return backpressure
      for (int p = 0; p < 2; p++) begin
        if (cycle + 1 < ret_low_until[p])
          ret_ready[p] <= 1'b0;
        else case (ret_ready_mode)
          0: ret_ready[p] <= 1'b1;
          1: ret_ready[p] <= $urandom_range(0, 99) < ret_ready_pct;
          2: ret_ready[p] <= !burst_low;
          default: ret_ready[p] <= 1'b0;
        endcase
      end
      if (burst_left == 0) begin
        burst_low = !burst_low;
        burst_left = burst_low ? $urandom_range(4, 40) : $urandom_range(4, 60);
      end else
        burst_left--;

      lsu_busy = (req_next != 0 || st_next_valid) ? 1 : 0;
    end
  end

endmodule
