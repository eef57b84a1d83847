`timescale 1ns/1ps

module l1d_tb;
  import l1d_tb_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;

  logic         ld0_req_valid;
  logic         ld0_req_ready;
  logic [45:5]  ld0_req_addr;
  logic         ld1_req_valid;
  logic         ld1_req_ready;
  logic [45:5]  ld1_req_addr;
  logic         ld0_ret_valid;
  logic         ld0_ret_ready;
  logic [255:0] ld0_ret_data;
  logic         ld0_ret_hit;
  logic [1:0]   ld0_ret_way;
  logic [1:0]   ld0_ret_state;
  logic         ld0_ret_err;
  logic         ld1_ret_valid;
  logic         ld1_ret_ready;
  logic [255:0] ld1_ret_data;
  logic         ld1_ret_hit;
  logic [1:0]   ld1_ret_way;
  logic [1:0]   ld1_ret_state;
  logic         ld1_ret_err;
  logic         st_valid;
  logic         st_ready;
  logic [45:5]  st_addr;
  logic [1:0]   st_way;
  logic [31:0]  st_be;
  logic [255:0] st_data;
  logic         ln_valid;
  logic         ln_ready;
  logic         ln_kind;
  logic [45:6]  ln_addr;
  logic [1:0]   ln_way;
  logic         fill_valid;
  logic         fill_ready;
  logic [45:6]  fill_addr;
  logic         fill_half;
  logic         fill_last;
  logic [1:0]   fill_state;
  logic         fill_poison;
  logic [255:0] fill_data;
  logic         co_valid;
  logic         co_ready;
  logic [45:6]  co_addr;
  logic         co_half;
  logic         co_poison;
  logic [255:0] co_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [47:0]  scan_in;
  logic [47:0]  scan_out;

  l1d dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ld0_req_valid (ld0_req_valid),
    .ld0_req_ready (ld0_req_ready),
    .ld0_req_addr  (ld0_req_addr),
    .ld1_req_valid (ld1_req_valid),
    .ld1_req_ready (ld1_req_ready),
    .ld1_req_addr  (ld1_req_addr),
    .ld0_ret_valid (ld0_ret_valid),
    .ld0_ret_ready (ld0_ret_ready),
    .ld0_ret_data  (ld0_ret_data),
    .ld0_ret_hit   (ld0_ret_hit),
    .ld0_ret_way   (ld0_ret_way),
    .ld0_ret_state (ld0_ret_state),
    .ld0_ret_err   (ld0_ret_err),
    .ld1_ret_valid (ld1_ret_valid),
    .ld1_ret_ready (ld1_ret_ready),
    .ld1_ret_data  (ld1_ret_data),
    .ld1_ret_hit   (ld1_ret_hit),
    .ld1_ret_way   (ld1_ret_way),
    .ld1_ret_state (ld1_ret_state),
    .ld1_ret_err   (ld1_ret_err),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_addr       (st_addr),
    .st_way        (st_way),
    .st_be         (st_be),
    .st_data       (st_data),
    .ln_valid      (ln_valid),
    .ln_ready      (ln_ready),
    .ln_kind       (ln_kind),
    .ln_addr       (ln_addr),
    .ln_way        (ln_way),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_addr     (fill_addr),
    .fill_half     (fill_half),
    .fill_last     (fill_last),
    .fill_state    (fill_state),
    .fill_poison   (fill_poison),
    .fill_data     (fill_data),
    .co_valid      (co_valid),
    .co_ready      (co_ready),
    .co_addr       (co_addr),
    .co_half       (co_half),
    .co_poison     (co_poison),
    .co_data       (co_data),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  l1d_tb_lsu u_lsu (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid ({ld1_req_valid, ld0_req_valid}),
    .req_ready ({ld1_req_ready, ld0_req_ready}),
    .req_addr  ({ld1_req_addr, ld0_req_addr}),
    .ret_valid ({ld1_ret_valid, ld0_ret_valid}),
    .ret_ready ({ld1_ret_ready, ld0_ret_ready}),
    .ret_data  ({ld1_ret_data, ld0_ret_data}),
    .ret_hit   ({ld1_ret_hit, ld0_ret_hit}),
    .ret_way   ({ld1_ret_way, ld0_ret_way}),
    .ret_state ({ld1_ret_state, ld0_ret_state}),
    .ret_err   ({ld1_ret_err, ld0_ret_err}),
    .st_valid  (st_valid),
    .st_ready  (st_ready),
    .st_addr   (st_addr),
    .st_way    (st_way),
    .st_be     (st_be),
    .st_data   (st_data),
    .ln_valid  (ln_valid),
    .ln_ready  (ln_ready),
    .ln_kind   (ln_kind),
    .ln_addr   (ln_addr),
    .ln_way    (ln_way)
  );

  l1d_tb_l2 u_l2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_addr   (fill_addr),
    .fill_half   (fill_half),
    .fill_last   (fill_last),
    .fill_state  (fill_state),
    .fill_poison (fill_poison),
    .fill_data   (fill_data),
    .co_valid    (co_valid),
    .co_ready    (co_ready),
    .co_addr     (co_addr),
    .co_half     (co_half),
    .co_poison   (co_poison),
    .co_data     (co_data)
  );

  // clocks
  real    period_ns;
  real    pclk_half_ns;
  string  test;
  string  names[$];
  int     seed;
  longint watchdog_cycles;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk at 10 ns drifts against clk, so every phase is met
  bit pclk_running = 1'b1;

  // a stopped pclk rests low
  initial begin
    pclk_half_ns = 5.013;
    pclk = 1'b0;
    #(3.3);
    forever #(pclk_half_ns) if (pclk_running || pclk) pclk = ~pclk;
  end

  always @(negedge clk)
    cycle++;

  // no transfer while the core is in reset
  longint reset_release_cycle;
  longint first_ready_cycle;
  bit     watch_first_ready;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (ld0_req_ready === 1'b1 || ld1_req_ready === 1'b1 || st_ready === 1'b1 ||
          fill_ready === 1'b1)
        fail("a request or fill port is ready while rst_n is low");
      if (ld0_ret_valid === 1'b1 || ld1_ret_valid === 1'b1 || ln_valid === 1'b1 ||
          co_valid === 1'b1)
        fail("a return, line event or castout is valid while rst_n is low");
    end else if (watch_first_ready) begin
      if (ld0_req_ready === 1'b1 || ld1_req_ready === 1'b1 || st_ready === 1'b1 ||
          fill_ready === 1'b1) begin
        first_ready_cycle = cycle;
        watch_first_ready = 0;
      end
    end
    if (errors > error_limit) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: test %s still running after %0d cycles", test, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // apb master
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit err);
    int waited;
    rdata = '0;
    err = 1'b0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;

    // The slave takes these drives at the edge that they follow, so pready
    // read here ends the first cycle of the access phase, which must be a
    // wait state. The access still completes on it, as at any other sample.
    waited = 0;
    if (apb_pready === 1'b1)
      fail($sformatf("apb access to %h completed with no wait state", addr));
    else
      do begin
        @(posedge pclk);
        waited++;
      end while (apb_pready !== 1'b1 && waited < 100 && presetn === 1'b1);
    if (presetn !== 1'b1) begin
      note("apb access abandoned by presetn");
      err = 1'b1;
    end else if (apb_pready !== 1'b1)
      fail($sformatf("apb access to %h got no pready in 100 pclk cycles", addr));
    else begin
      rdata = apb_prdata;
      err = apb_pslverr;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data, input bit expect_err);
    bit [31:0] rdata;
    bit        err;
    apb_access(1'b1, addr, data, rdata, err);
    if (err !== expect_err)
      fail($sformatf("apb write %h to %h: pslverr %0d, expected %0d", data, addr, err, expect_err));
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, output bit err);
    apb_access(1'b0, addr, '0, data, err);
  endtask

  task automatic apb_expect(input bit [11:0] addr, input bit [31:0] value, input bit [31:0] mask);
    bit [31:0] data;
    bit        err;
    apb_read(addr, data, err);
    if (err)
      fail($sformatf("apb read of %h got pslverr", addr));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, value, mask));
  endtask

  task automatic settle_config();
    bit [31:0] data;
    bit        err;
    int        tries;
    tries = 0;
    do begin
      apb_read(REG_STATUS, data, err);
      tries++;
    end while (data[1] && tries < 100);
    if (data[1])
      fail("STATUS.CONFIG_PENDING stays set");
  endtask

  task automatic set_way_disable(input bit [3:0] mask);
    apb_write(REG_WAY_DISABLE, {28'b0, mask}, 1'b0);
    mask_change(mask, cycle);
    settle_config();
  endtask

  task automatic clear_counters();
    for (int r = 'h100; r <= 'h128; r += 4)
      apb_write(12'(r), 32'h0, 1'b0);
    expect_ce_count = 0;
    expect_ue_count = 0;
    expect_fill_dropped = 0;
    expect_fill_orphan = 0;
  endtask

  task automatic check_counters();
    // events reach the counters a few cycles after they happen
    wait_clk(16);
    settle_upgrades();
    apb_expect(REG_CE_COUNT, expect_ce_count, '1);
    apb_expect(REG_UE_COUNT, expect_ue_count, '1);
    apb_expect(REG_FILL_DROPPED, expect_fill_dropped, '1);
    apb_expect(REG_FILL_ORPHAN, expect_fill_orphan, '1);
  endtask

  // sequencing tasks
  task automatic wait_clk(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(ld0_req_ready === 1'b1 && ld1_req_ready === 1'b1 && fill_ready === 1'b1) &&
           waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000)
      fail("ports not ready 2000 cycles after reset");
  endtask

  function automatic line_t make_line(bit [31:0] tag, int set);
    return {tag, 8'(set)};
  endfunction

  task automatic fill_lines(input line_t lines[$], input bit [1:0] state, input bit random_states);
    fill_t fill;
    foreach (lines[i]) begin
      fill.line = lines[i];
      fill.state = random_states ? (($urandom_range(0, 99) < state_modified_pct) ? ST_MODIFIED :
                                    ($urandom_range(0, 2) == 0 ? ST_SHARED : ST_EXCLUSIVE)) : state;
      fill.poison = {memory_poison(lines[i], 1), memory_poison(lines[i], 0)};
      fill.force_send = 0;
      request_line(fill);
    end
  endtask

  task automatic wait_present(input line_t lines[$], input int limit);
    int  waited;
    bit  done;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      done = 1;
      foreach (lines[i])
        if (line_phase(lines[i]) != PRESENT)
          done = 0;
    end while (!done && waited < limit);
    if (!done)
      fail($sformatf("lines not present after %0d cycles", limit));
  endtask

  // loads every line once so that the load/store unit knows its way
  task automatic learn_ways(input line_t lines[$]);
    foreach (lines[i])
      ld_directed[i % 2].push_back({lines[i], 1'b0});
    drain(4000);
  endtask

  task automatic stop_traffic();
    ld_on[0] = 0;
    ld_on[1] = 0;
    st_pct = 0;
  endtask

  task automatic drain(input int limit);
    int waited;
    bit quiet;
    stop_traffic();
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      quiet = lsu_idle() && l2_idle() && fills_unnoticed() == 0 && castout_expect.size() == 0 &&
              ln_valid !== 1'b1 && fill_valid !== 1'b1;
    end while (!quiet && waited < limit);
    if (!quiet) begin
      fail($sformatf("traffic did not drain in %0d cycles: loads %0d/%0d out, misses waiting %0d, retries %0d, fills open %0d queued %0d/%0d, unnoticed %0d, castouts %0d",
                     limit, outstanding[0].size(), outstanding[1].size(), waiting_misses(), retry.size(),
                     l2_open, fill_directed.size(), fill_request.size(), fills_unnoticed(),
                     castout_expect.size()));
    end
  endtask

  task automatic core_reset_assert();
    #(period_ns * 0.37);
    rst_n = 1'b0;
    model_reset();
    lsu_reset();
  endtask

  task automatic core_reset_release();
    #(period_ns * 0.21);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    watch_first_ready = 1;
  endtask

  task automatic check_sweep_hold();
    @(posedge clk);
    // the tag clear sweep keeps every port closed
    if (watch_first_ready)
      fail("no port became ready after the core reset");
    else if (first_ready_cycle - reset_release_cycle < 256)
      fail($sformatf("a port was ready %0d cycles after rst_n rose, before the tag sweep could end",
                     first_ready_cycle - reset_release_cycle));
    else
      note($sformatf("ports ready %0d cycles after rst_n rose", first_ready_cycle - reset_release_cycle));
  endtask

  // traffic settings
  task automatic set_pool(input line_t lines[$]);
    ld_lines[0] = lines;
    ld_lines[1] = lines;
    st_lines = lines;
  endtask

  function automatic void pool_of(ref line_t lines[$], input int sets, input int tags, input int set_base,
                                  input int set_step, input bit [31:0] tag_base);
    for (int s = 0; s < sets; s++)
      for (int t = 0; t < tags; t++)
        lines.push_back(make_line(tag_base + t, (set_base + s * set_step) % 256));
  endfunction

  task automatic finish_run();
    drain(20000);
    final_check();
    $display("FIGURE cycles %0d", cycle);
    $display("loads %0d hits %0d misses %0d fill beats %0d castout beats %0d", req_count[0] + req_count[1],
             hit_count, miss_count, fill_beats, castout_beats);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // sustained hits, then mixed traffic for activity
  task automatic test_workload();
    line_t  lines[$];
    line_t  extra[$];
    line_t  mixed[$];
    longint start_count;
    longint start_cycle;
    real    rate;

    pool_of(lines, 256, 2, 0, 1, 32'h100);
    fill_interleave = 1;
    fill_lines(lines, ST_SHARED, 1);
    wait_present(lines, 8000);

    set_pool(lines);
    ret_ready_mode = 0;
    ld_pct[0] = 100;
    ld_pct[1] = 100;
    ld_on[0] = 1;
    ld_on[1] = 1;
    wait_clk(200);
    start_count = req_count[0] + req_count[1];
    start_cycle = cycle;
    wait_clk(5000);
    rate = real'(req_count[0] + req_count[1] - start_count) / real'(cycle - start_cycle);
    $display("FIGURE loads_per_cycle %0.3f", rate);
    if (rate < 1.75)
      fail($sformatf("sustained hits give %0.3f loads per cycle, below 1.75", rate));

    pool_of(extra, 64, 3, 0, 4, 32'h180);
    mixed = {lines, extra};
    set_pool(mixed);
    st_pct = 25;
    st_partial_pct = 25;
    co_ready_pct = 80;
    ln_ready_pct = 80;
    ld_pct[0] = 90;
    ld_pct[1] = 90;
    ld_on[0] = 1;
    ld_on[1] = 1;
    wait_clk(2500);
    drain(8000);
    check_counters();
  endtask

  // isolated loads, pairs on two sub-banks, and one conflict per pair for the counters
  task automatic test_latency();
    line_t lines[$];
    line_t absent[$];
    line_t a;
    line_t b;

    pool_of(lines, 32, 2, 0, 1, 32'h300);
    fill_lines(lines, ST_EXCLUSIVE, 0);
    wait_present(lines, 2000);
    ret_ready_mode = 0;
    latency_on = 1;
    latency_max = 0;
    latency_min = 0;
    latency_count = 0;

    for (int i = 0; i < 32; i++) begin
      ld_directed[i % 2].push_back({lines[$urandom_range(0, lines.size() - 1)], 1'($urandom)});
      drain(200);
      wait_clk(4);
    end

    // two ports on different banks in one cycle
    for (int i = 0; i < 16; i++) begin
      a = lines[$urandom_range(0, lines.size() - 1)];
      do
        b = lines[$urandom_range(0, lines.size() - 1)];
      while (bank_of(b) == bank_of(a));
      ld_directed[0].push_back({a, 1'($urandom)});
      ld_directed[1].push_back({b, 1'($urandom)});
      drain(200);
      wait_clk(4);
    end

    // misses, then the retries after the fill
    pool_of(absent, 8, 1, 64, 3, 32'h380);
    foreach (absent[i]) begin
      ld_directed[i % 2].push_back({absent[i], 1'(i)});
      drain(600);
      wait_clk(4);
    end
    latency_on = 0;
    $display("FIGURE load_latency_cycles %0d", latency_max);
    $display("load latency min %0d max %0d over %0d loads", latency_min, latency_max, latency_count);
    if (latency_max > 7)
      fail($sformatf("load latency %0d cycles without conflicts, above 7", latency_max));
    if (latency_min != 7 || latency_max != 7)
      fail($sformatf("load latency without conflicts ranges %0d to %0d cycles, not exactly 7",
                     latency_min, latency_max));

    // one same-cycle conflict per pair: port 1 loses once
    clear_counters();
    for (int i = 0; i < 8; i++) begin
      a = lines[2 * i];
      b = lines[2 * i + 1];
      ld_directed[0].push_back({a, 1'b0});
      ld_directed[1].push_back({b, 1'b0});
      drain(200);
      wait_clk(4);
    end
    wait_clk(16);
    apb_expect(REG_LOSE_LOAD0, 0, '1);
    apb_expect(REG_LOSE_LOAD1, 8, '1);
    apb_expect(REG_LOSE_STORE, 0, '1);
    apb_expect(REG_LOSE_RELOAD, 0, '1);
    apb_expect(REG_LOSE_CASTOUT, 0, '1);
    check_counters();
  endtask

  // full and partial stores under load conflicts, then castouts of the dirty lines
  task automatic test_stores();
    line_t  lines[$];
    line_t  others[$];
    line_t  evictors[$];
    line_t  target;
    store_t store;

    pool_of(lines, 8, 2, 1, 4, 32'h400);
    fill_lines(lines, ST_EXCLUSIVE, 0);
    wait_present(lines, 2000);
    learn_ways(lines);

    set_pool(lines);
    ld_pct[0] = 60;
    ld_pct[1] = 60;
    st_pct = 70;
    st_partial_pct = 50;
    ld_on[0] = 1;
    ld_on[1] = 1;
    wait_clk(1500);
    drain(2000);

    // partial-store streams into one chunk, loads to other rows of that sub-bank
    target = lines[0];
    foreach (lines[i])
      if (row_of(lines[i]) != row_of(target))
        others.push_back(lines[i]);
    ld_lines[0] = others;
    ld_lines[1] = others;
    ld_half = 0;
    for (int i = 0; i < 64; i++) begin
      store.addr = {target, 1'b0};
      store.be = (i % 5 == 4) ? 32'hFFFFFFFF : (32'h000000FF << (8 * (i % 4)));
      for (int w = 0; w < 8; w++)
        store.data[w*32 +: 32] = $urandom;
      st_directed.push_back(store);
    end
    ld_on[0] = 1;
    ld_on[1] = 1;
    wait_clk(400);
    drain(2000);
    ld_half = 2;

    // read everything back once every store is visible
    wait_clk(store_visible_cycles + 8);
    foreach (lines[i]) begin
      ld_directed[0].push_back({lines[i], 1'b0});
      ld_directed[1].push_back({lines[i], 1'b1});
    end
    drain(2000);

    // evict the dirty lines
    pool_of(evictors, 8, 4, 1, 4, 32'h480);
    fill_interleave = 1;
    fill_lines(evictors, ST_EXCLUSIVE, 0);
    drain(6000);
    check_counters();
    dirty_sweep();
  endtask

  // three rounds fill every way of every set. A store goes to each line of
  // the first two rounds whose set plus way has the round's parity, and the
  // next round evicts them, so each dirty bit is set, cleared and left clean.
  task automatic dirty_sweep();
    line_t  round[$];
    store_t store;
    int     count;

    fill_interleave = 1;
    co_ready_after_valid = 1;
    for (int r = 0; r < 3; r++) begin
      round.delete();
      // one line per set at a time, so that fills of a set do not queue
      for (int t = 0; t < 4; t++)
        pool_of(round, 256, 1, 0, 1, 32'h600 + 32'h10 * r + t);
      fill_lines(round, ST_EXCLUSIVE, 0);
      drain(40000);
      if (r == 2)
        break;
      learn_ways(round);
      count = 0;
      foreach (round[i]) begin
        if (!known_way.exists(round[i])) begin
          fail($sformatf("line %h missed after its round filled set %0d, so four fills did not take four ways",
                         round[i], set_of(round[i])));
          continue;
        end
        if ((set_of(round[i]) + known_way[round[i]]) % 2 != r)
          continue;
        store.addr = {round[i], 1'(i / 256)};
        // a store with no byte enabled still makes the line dirty
        store.be = (count % 8 == 0) ? 32'h0 : (count % 8 == 1) ? 32'h0000FF00 : 32'hFFFFFFFF;
        for (int w = 0; w < 8; w++)
          store.data[w*32 +: 32] = $urandom;
        st_directed.push_back(store);
        count++;
      end
      drain(8000);
    end

    // stores to clean victims after their lookup still reach the castout
    begin
      line_t victims[$];
      line_t newcomers[$];
      for (int t = 0; t < 4; t++)
        pool_of(victims, 32, 1, 0, 1, 32'h620 + t);
      learn_ways(victims);
      store_before_evict = 1;
      pool_of(newcomers, 32, 1, 0, 1, 32'h640);
      fill_lines(newcomers, ST_EXCLUSIVE, 0);
      drain(4000);
      store_before_evict = 0;
    end
    co_ready_after_valid = 0;
    check_counters();
  endtask

  // interleaved fills, same-set fills, duplicates, castouts and line events
  task automatic test_fills();
    line_t first[$];
    line_t burst[$];
    line_t present[$];
    line_t pool[$];
    line_t dup_line;
    fill_t fill;

    fill_interleave = 1;
    co_ready_pct = 50;
    ln_ready_pct = 60;

    // one set from empty: ways in order
    pool_of(first, 1, 4, 9, 1, 32'h500);
    fill_lines(first, ST_EXCLUSIVE, 0);
    wait_present(first, 1000);

    // back-to-back fills to shared sets, more than the set holds
    pool_of(burst, 6, 6, 9, 16, 32'h510);
    fill_lines(burst, ST_SHARED, 1);
    drain(4000);

    refetch_after_castout();

    // L2 misbehaves in the next four groups, sending a line that nobody
    // requested or a requested line twice.

    // duplicate of a present line
    void'(present_lines(present));
    dup_line = present[$urandom_range(0, present.size() - 1)];
    fill.line = dup_line;
    fill.state = ST_SHARED;
    fill.poison = 2'b00;
    fill.force_send = 1;
    fill_directed.push_back(fill);
    drain(1000);

    // the same line twice in the reload buffer
    fill.line = make_line(32'h5F0, 77);
    fill.force_send = 0;
    request_line(fill);
    fill.force_send = 1;
    fill_directed.push_back(fill);
    drain(1000);
    if (line_phase(fill.line) != PRESENT)
      fail("a line sent twice was not installed once");

    // the copy completed first is kept, whatever entries the two copies take
    for (int k = 0; k < 3; k++) begin
      line_t filler[$];
      line_t twice[$];
      pool_of(filler, k, 1, 40, 1, 32'h5E0 + 32'h10 * k);
      fill_lines(filler, ST_EXCLUSIVE, 0);
      fill.line = make_line(32'h5F1 + k, 78 + k);
      fill.state = (k % 2 == 0) ? ST_SHARED : ST_EXCLUSIVE;
      fill.force_send = 0;
      request_line(fill);
      fill.state = (k % 2 == 0) ? ST_EXCLUSIVE : ST_SHARED;
      fill.force_send = 1;
      fill_directed.push_back(fill);
      drain(1000);
      twice.push_back(fill.line);
      learn_ways(twice);
    end

    // both copies complete in the reload buffer before the first one's lookup
    l2_directed = 1;
    for (int k = 0; k < 2; k++) begin
      line_t filler;
      line_t copied;
      line_t twice[$];
      beat_t beat;
      filler = make_line(32'h5D0 + k, 60);
      copied = make_line(32'h5D8 + k, 61 + k);
      beat = beat_of(copied, 0, 0);
      beat.state = ST_SHARED;
      if (k == 0)
        beat_directed.push_back(beat_of(filler, 0, 0));
      beat_directed.push_back(beat);
      if (k == 1)
        beat_directed.push_back(beat_of(filler, 0, 0));
      beat_directed.push_back(beat_of(copied, 1, 0));
      beat_directed.push_back(beat_of(copied, 1, 1));
      beat_directed.push_back(beat_of(copied, 0, 1));
      beat_directed.push_back(beat_of(filler, 1, 1));
      drain(1000);
      twice.push_back(copied);
      learn_ways(twice);
    end
    l2_directed = 0;

    // random traffic with evictions
    pool_of(pool, 8, 6, 3, 32, 32'h520);
    set_pool(pool);
    ld_pct[0] = 50;
    ld_pct[1] = 50;
    st_pct = 30;
    st_partial_pct = 30;
    ld_on[0] = 1;
    ld_on[1] = 1;
    wait_clk(2500);
    drain(6000);
    check_counters();
  endtask

  // A line stored to, evicted with its castout and requested again after a
  // load of it missed, with a single way enabled. The refetch must return
  // the stored data.
  task automatic refetch_after_castout();
    line_t      y;
    line_t      z;
    longint     miss_at;
    longint     refetch_at;
    int         count;
    bit [255:0] stored[2];
    store_t     store;

    set_way_disable(4'b1110);
    y = make_line(32'h5B0, 100);
    z = make_line(32'h5B1, 100);
    case_begin("refetch");
    fill_one(y);
    drain(1000);
    learn_ways({y});
    for (int h = 0; h < 2; h++) begin
      stored[h] = random_half();
      store.addr = {y, 1'(h)};
      store.be = '1;
      store.data = stored[h];
      st_directed.push_back(store);
    end
    drain(400);

    clear_events();
    fill_one(z);
    drain(1000);
    ld_directed[0].push_back({y, 1'b0});
    drain(1000);
    ld_directed[1].push_back({y, 1'b1});
    drain(400);

    // castout of Y, then its miss, then one refetch
    if (ln_event_at(LN_EVICT, y) < 0 || ln_event_at(LN_FILL, z) < ln_event_at(LN_EVICT, y))
      fail($sformatf("%s: Z did not replace Y", case_name));
    count = 0;
    foreach (co_events[i])
      if (co_events[i].line == y)
        count++;
    if (count != 2)
      fail($sformatf("%s: %0d castout beats of Y, expected 2", case_name, count));
    miss_at = -1;
    if (ret_events.size() != 0 && !ret_events[0].hit)
      miss_at = ret_events[0].at;
    count = 0;
    refetch_at = -1;
    foreach (beat_events[i])
      if (beat_events[i].line == y && !beat_events[i].last) begin
        count++;
        refetch_at = beat_events[i].shown_at;
      end
    if (miss_at < 0)
      fail($sformatf("%s: the first load of Y after its eviction did not miss", case_name));
    else if (count != 1 || refetch_at < miss_at)
      fail($sformatf("%s: Y sent %0d times, last shown at %0d, miss returned at %0d", case_name, count,
                     refetch_at, miss_at));
    foreach (ret_events[i])
      if (ret_events[i].hit && ret_events[i].data != stored[ret_events[i].addr[0]])
        fail($sformatf("%s: refetched Y half %0d returned %h, stored %h", case_name, ret_events[i].addr[0],
                       ret_events[i].data, stored[ret_events[i].addr[0]]));
    if (ret_events.size() != 3 || !ret_events[1].hit || !ret_events[2].hit)
      fail($sformatf("%s: %0d returns of Y, expected a miss, its retry and a hit", case_name,
                     ret_events.size()));
    set_way_disable(4'b0000);
    case_end();
  endtask

  // loads to a line around its reload write, with and without return backpressure
  task automatic test_notice();
    line_t fulls[$];
    line_t line;
    int    waited;

    for (int pass = 0; pass < 4; pass++) begin
      bit with_victim;
      with_victim = pass >= 2;
      ret_ready_mode = pass[0] ? 2 : 0;
      fulls.delete();
      if (with_victim) begin
        // full sets of dirty lines, so each reload waits for a castout
        pool_of(fulls, 16, 4, 40 + pass * 32, 1, 32'h600);
        fill_lines(fulls, ST_EXCLUSIVE, 0);
        wait_present(fulls, 3000);
        learn_ways(fulls);
        foreach (fulls[i]) begin
          store_t store;
          store.addr = {fulls[i], 1'b0};
          store.be = 32'h0000FFFF;
          store.data = {8{$urandom}};
          st_directed.push_back(store);
        end
        drain(2000);
      end
      for (int k = 0; k < 16; k++) begin
        line = make_line(32'h640 + pass * 16 + k, (40 + pass * 32 + k) % 256);
        begin
          line_t one[$];
          one.push_back(line);
          fill_lines(one, ST_SHARED, 0);
        end
        waited = 0;
        while (line_phase(line) == ABSENT && waited < 400) begin
          @(posedge clk);
          waited++;
        end
        wait_clk(k);
        ld_directed[k % 2].push_back({line, 1'(k)});
        if (with_victim)
          for (int w = 0; w < 4; w++)
            ld_directed[(k + 1) % 2].push_back({fulls[k * 4 + w], 1'b0});
        wait_clk(1);
        ld_directed[(k + 1) % 2].push_back({line, 1'(k + 1)});
      end
      drain(4000);
    end
    ret_ready_mode = 0;
    check_counters();
  endtask

  // hits on banks 0 and 1 while a fill stream goes to banks 2 and 3
  task automatic test_reload_hits();
    line_t hot0[$];
    line_t hot1[$];
    line_t stream[$];
    line_t hot[$];
    longint base;
    longint loads_before;

    pool_of(hot0, 32, 2, 0, 4, 32'h700);
    pool_of(hot1, 32, 2, 1, 4, 32'h700);
    hot = {hot0, hot1};
    fill_lines(hot, ST_EXCLUSIVE, 0);
    wait_present(hot, 3000);

    // latency with nothing else going on
    latency_on = 1;
    latency_max = 0;
    latency_min = 0;
    for (int i = 0; i < 8; i++) begin
      ld_directed[i % 2].push_back({hot[$urandom_range(0, hot.size() - 1)], 1'($urandom)});
      drain(200);
    end
    base = latency_max;

    ld_lines[0] = hot0;
    ld_lines[1] = hot1;
    ld_gap_every = 4;
    ld_pct[0] = 100;
    ld_pct[1] = 100;
    ret_ready_mode = 0;
    latency_max = 0;
    latency_min = 0;
    loads_before = req_count[0] + req_count[1];
    ld_on[0] = 1;
    ld_on[1] = 1;
    wait_clk(20);

    pool_of(stream, 16, 3, 2, 4, 32'h780);
    pool_of(stream, 16, 3, 3, 4, 32'h780);
    fill_interleave = 0;
    fill_pct = 8;
    state_modified_pct = 30;
    fill_lines(stream, ST_SHARED, 1);
    while (!l2_idle())
      @(posedge clk);
    wait_clk(20);
    latency_on = 0;
    stop_traffic();
    $display("loads beside the fill stream: %0d, latency %0d to %0d, alone %0d",
             req_count[0] + req_count[1] - loads_before, latency_min, latency_max, base);
    if (latency_max > base)
      fail($sformatf("a load on another bank took %0d cycles beside a reload, %0d alone",
                     latency_max, base));
    fill_pct = 100;
    ld_gap_every = 0;
    drain(6000);
    check_counters();

    // tag writes get through load ports that never pause
    begin
      line_t  late[$];
      int     waited;
      pool_of(late, 8, 1, 0, 1, 32'h7C0);
      ld_pct[0] = 100;
      ld_pct[1] = 100;
      ld_on[0] = 1;
      ld_on[1] = 1;
      wait_clk(20);
      fill_lines(late, ST_SHARED, 0);
      waited = 0;
      while (!(l2_idle() && fills_unnoticed() == 0) && waited < 600) begin
        @(posedge clk);
        waited++;
      end
      if (fills_unnoticed() != 0 || !l2_idle())
        fail($sformatf("%0d fills without their notice after %0d cycles of gapless loads",
                       fills_unnoticed(), waited));
      else
        note($sformatf("fills noticed %0d cycles into gapless loads", waited));
      stop_traffic();
      drain(2000);
    end
  endtask

  // backpressure on every interface, and the eight-load limit per port
  task automatic test_backpressure();
    line_t pool[$];
    line_t warm[$];

    pool_of(pool, 16, 6, 5, 16, 32'h800);
    for (int i = 0; i < pool.size(); i += 2)
      warm.push_back(pool[i]);
    fill_lines(warm, ST_SHARED, 1);
    wait_present(warm, 3000);
    learn_ways(warm);

    set_pool(pool);
    ret_ready_mode = 2;
    ln_ready_pct = 30;
    co_ready_pct = 30;
    fill_pct = 50;
    fill_interleave = 1;
    upgrade_pct = 20;
    ld_pct[0] = 80;
    ld_pct[1] = 80;
    st_pct = 30;
    st_partial_pct = 40;
    ld_on[0] = 1;
    ld_on[1] = 1;
    wait_clk(3000);
    drain(8000);
    upgrade_pct = 0;

    // returns held: each port takes exactly eight loads
    set_pool(warm);
    ret_ready_mode = 3;
    ld_pct[0] = 100;
    ld_pct[1] = 100;
    ld_on[0] = 1;
    ld_on[1] = 1;
    wait_clk(80);
    for (int p = 0; p < 2; p++)
      if (outstanding[p].size() != 8)
        fail($sformatf("port %0d holds %0d loads with returns stalled, expected 8", p,
                       outstanding[p].size()));
    stop_traffic();
    ret_ready_mode = 2;
    drain(4000);
    ret_ready_mode = 0;
    check_counters();
  endtask

  task automatic store_one(input line_t line, input bit half, input bit [31:0] be);
    store_t store;
    store.addr = {line, half};
    store.be = be;
    for (int w = 0; w < 8; w++)
      store.data[w*32 +: 32] = $urandom;
    st_directed.push_back(store);
    drain(400);
  endtask

  task automatic load_one(input line_t line, input bit half);
    ld_directed[0].push_back({line, half});
    drain(800);
  endtask

  task automatic inject(input bit enable_a, input int bit_a, input bit enable_b, input int bit_b);
    apb_write(REG_INJECT, {enable_b, 6'b0, 9'(bit_b), enable_a, 6'b0, 9'(bit_a)}, 1'b0);
    apb_expect(REG_STATUS, 32'h4, 32'h4);
    inject_next = 1;
    inject_enable_a = enable_a;
    inject_enable_b = enable_b;
    inject_bit_a = 9'(bit_a);
    inject_bit_b = 9'(bit_b);
  endtask

  task automatic expect_log(input bit [11:0] addr, input line_t line, input bit half, input bit word,
                            input bit [8:0] syndrome);
    bit [31:0] value;
    value = 32'h80000000;
    value[8:0] = syndrome;
    value[9] = word;
    value[11:10] = 2'(known_way.exists(line) ? known_way[line] : 0);
    value[12] = half;
    value[18:13] = 6'(row_of(line));
    value[21:20] = 2'(bank_of(line));
    apb_expect(addr, value, 32'h803FFFFF);
  endtask

  // error injection, poison through stores, castouts and fills
  task automatic test_errors();
    line_t lines[$];
    line_t evictors[$];
    line_t poisoned;
    fill_t fill;

    // both logs read zero before any error
    apb_expect(REG_CE_LOG, 32'h0, '1);
    apb_expect(REG_UE_LOG, 32'h0, '1);

    pool_of(lines, 8, 1, 0, 1, 32'h900);
    fill_lines(lines, ST_EXCLUSIVE, 0);
    wait_present(lines, 2000);
    learn_ways(lines);
    clear_counters();

    // single data bit
    inject(1, 5, 0, 0);
    store_one(lines[0], 0, 32'hFFFFFFFF);
    wait_clk(60);
    apb_expect(REG_STATUS, 32'h0, 32'h4);
    load_one(lines[0], 0);
    check_counters();
    expect_log(REG_CE_LOG, lines[0], 0, 0, flip_syndrome(5));

    // single check bit of word 1
    inject(1, 270, 0, 0);
    store_one(lines[1], 1, 32'hFFFFFFFF);
    load_one(lines[1], 1);
    check_counters();

    // double error in word 1, then partial stores over it
    inject(1, 130, 1, 200);
    store_one(lines[2], 0, 32'hFFFFFFFF);
    load_one(lines[2], 0);
    check_counters();
    expect_log(REG_UE_LOG, lines[2], 0, 1, flip_syndrome(130) ^ flip_syndrome(200));
    apb_write(REG_UE_LOG, 32'h0, 1'b0);
    apb_expect(REG_UE_LOG, 32'h0, '1);
    store_one(lines[2], 0, 32'h000F0000);
    load_one(lines[2], 0);
    store_one(lines[2], 0, 32'h0000000F);
    load_one(lines[2], 0);
    check_counters();

    // a bit named twice flips once, an index above 273 is refused
    inject(1, 77, 1, 77);
    store_one(lines[3], 1, 32'hFFFFFFFF);
    load_one(lines[3], 1);
    apb_write(REG_INJECT, {1'b0, 6'b0, 9'd0, 1'b1, 6'b0, 9'd300}, 1'b1);
    check_counters();

    // castouts of a poisoned and a corrected line, then their refills
    pool_of(evictors, 3, 4, 0, 1, 32'h940);
    fill_lines(evictors, ST_SHARED, 0);
    drain(3000);
    check_counters();
    begin
      line_t again[$];
      again.push_back(lines[0]);
      again.push_back(lines[2]);
      fill_lines(again, ST_SHARED, 0);
    end
    drain(1000);
    load_one(lines[2], 0);
    load_one(lines[2], 1);
    load_one(lines[0], 0);
    check_counters();

    // a poisoned fill beat
    poisoned = make_line(32'h9F0, 100);
    fill.line = poisoned;
    fill.state = ST_EXCLUSIVE;
    fill.poison = 2'b10;
    fill.force_send = 0;
    request_line(fill);
    drain(1000);
    load_one(poisoned, 1);
    load_one(poisoned, 0);
    check_counters();
    castout_banks();
    error_sweep(lines);
    position_sweep(lines[4:7]);
  endtask

  // a poisoned and a clean half from every bank, each line alone in way 0
  task automatic castout_banks();
    line_t lines[$];
    line_t evictors[$];
    int    half;
    int    word;
    int    beats;

    pool_of(lines, 8, 1, 32, 1, 32'h960);
    fill_lines(lines, ST_EXCLUSIVE, 0);
    wait_present(lines, 2000);
    learn_ways(lines);

    // each bank gets word 0 bad in one half and word 1 in the other
    foreach (lines[i]) begin
      half = i / 4;
      word = (i + half) % 2;
      arm_inject(128 * word + 3 + i, 128 * word + 90 + i);
      flip_store(lines[i], 1'(half), 1'b0);
      store_one(lines[i], 1'(!half), 32'hFFFFFFFF);
    end

    case_begin("castout banks");
    set_way_disable(4'b1110);
    foreach (lines[i])
      evictors.push_back(make_line(32'h970, set_of(lines[i])));
    fill_lines(evictors, ST_EXCLUSIVE, 0);
    drain(3000);
    set_way_disable(4'b0000);
    foreach (lines[i]) begin
      beats = 0;
      foreach (co_events[j])
        if (co_events[j].line == lines[i]) begin
          beats++;
          if (co_events[j].poison != (co_events[j].half == 1'(i / 4)))
            fail($sformatf("%s: castout of bank %0d half %0d with co_poison %0d", case_name,
                           bank_of(lines[i]), co_events[j].half, co_events[j].poison));
        end
      if (beats != 2)
        fail($sformatf("%s: %0d castout beats of line %h, expected 2", case_name, beats, lines[i]));
    end
    case_end();
    check_counters();
  endtask

  // codeword index of position k (0-136) of one word: data bits, then check bits
  function automatic int word_position(bit word, int k);
    return k < 128 ? int'(word) * 128 + k : 256 + int'(word) * 9 + (k - 128);
  endfunction

  // a check bit of the same word that the position's column leaves out
  function automatic int check_partner(int index, int pick);
    bit [8:0] column;
    int       zeros[$];
    column = flip_syndrome(index);
    for (int j = 0; j < 9; j++)
      if (!column[j])
        zeros.push_back(j);
    return 256 + 9 * codeword_word(9'(index)) + zeros[pick % zeros.size()];
  endfunction

  // the write completes once the core is armed, so no status poll
  task automatic arm_inject(input int bit_a, input int bit_b);
    apb_write(REG_INJECT, {1'b1, 6'b0, 9'(bit_b), 1'b1, 6'b0, 9'(bit_a)}, 1'b0);
    inject_next = 1;
    inject_enable_a = 1;
    inject_enable_b = 1;
    inject_bit_a = 9'(bit_a);
    inject_bit_b = 9'(bit_b);
  endtask

  // full store that takes the armed flips, then a load of it behind the next arm
  task automatic flip_store(input line_t line, input bit half, input bit load_back);
    store_t store;
    int     waited;
    store.addr = {line, half};
    store.be = 32'hFFFFFFFF;
    for (int w = 0; w < 8; w++)
      store.data[w*32 +: 32] = $urandom;
    st_directed.push_back(store);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while ((st_directed.size() != 0 || st_valid === 1'b1) && waited < 200);
    if (inject_next)
      fail($sformatf("armed flips not taken by the store to %h half %0d", line, half));
    if (load_back)
      ld_directed[0].push_back({line, half});
  endtask

  // every codeword position through both injections of each sub-bank
  task automatic position_sweep(input line_t lines[$]);
    int a;
    int b;
    clear_counters();

    // singles in both words at once, all 137 positions of each word
    for (int h = 0; h < 2; h++)
      for (int k = 0; k < 137; k++) begin
        a = word_position(1'((k + h) % 2), k);
        b = word_position(1'((k + h + 1) % 2), k);
        arm_inject(a, b);
        flip_store(lines[k % 4], 1'(h), 1'b1);
      end
    drain(2000);
    check_counters();

    // errors in both sub-banks in one cycle, sub-bank 0 logged first
    a = word_position(1'b1, 5);
    b = word_position(1'b0, 40);
    arm_inject(a, a);
    flip_store(lines[0], 1'b0, 1'b0);
    arm_inject(b, b);
    flip_store(lines[0], 1'b1, 1'b0);
    drain(400);
    apb_write(REG_CE_LOG, 32'h0, 1'b0);
    ld_directed[0].push_back({lines[0], 1'b0});
    ld_directed[1].push_back({lines[0], 1'b1});
    drain(800);
    expect_log(REG_CE_LOG, lines[0], 1'b0, 1'b1, flip_syndrome(a));

    // injection A at every position with an uncovered check bit of its word,
    // the second one in half 0 and a rotating one in half 1
    for (int h = 0; h < 2; h++)
      for (int p = 0; p < 274; p++) begin
        arm_inject(p, check_partner(p, h == 0 ? 1 : p / 9));
        flip_store(lines[p % 4], 1'(h), 1'b1);
      end
    drain(2000);
    check_counters();
  endtask

  // one flipped bit at each check bit and at spread data bits, in both sub-banks
  task automatic error_sweep(input line_t lines[$]);
    int        positions[$];
    int        pairs[$];
    line_t     line;
    bit [31:0] be;

    for (int i = 256; i < 274; i++)
      positions.push_back(i);
    positions = {positions, '{0, 1, 2, 4, 8, 16, 32, 37, 64, 100, 127, 128, 129, 160, 191, 200, 233, 255}};
    for (int h = 0; h < 2; h++)
      foreach (positions[i]) begin
        line = lines[4 + (i % 4)];
        be = (i % 3 == 0) ? 32'h00FFFF00 : 32'hFFFFFFFF;
        apb_write(REG_CE_LOG, 32'h0, 1'b0);
        inject(1, positions[i], 0, 0);
        store_one(line, 1'(h), be);
        load_one(line, 1'(h));
        expect_log(REG_CE_LOG, line, 1'(h), 1'(codeword_word(9'(positions[i]))),
                   flip_syndrome(positions[i]));
        store_one(line, 1'(h), 32'hFFFFFFFF);
      end
    check_counters();

    // injection settings stay after the flip, and flip nothing more
    store_one(lines[4], 0, 32'h0000FFFF);
    store_one(lines[5], 1, 32'hFFFFFFFF);
    load_one(lines[4], 0);
    load_one(lines[5], 1);
    check_counters();

    // a double error in each word of each half, and a single error in both words at once
    pairs = '{3, 90, 140, 250, 256, 10, 270, 273, 5, 200};
    for (int h = 0; h < 2; h++)
      for (int k = 0; k < 5; k++) begin
        line = lines[4 + k % 4];
        apb_write(REG_UE_LOG, 32'h0, 1'b0);
        apb_write(REG_CE_LOG, 32'h0, 1'b0);
        inject(1, pairs[2 * k], 1, pairs[2 * k + 1]);
        store_one(line, 1'(h), 32'hFFFFFFFF);
        load_one(line, 1'(h));
        if (k < 4)
          expect_log(REG_UE_LOG, line, 1'(h), 1'(codeword_word(9'(pairs[2 * k]))),
                     flip_syndrome(pairs[2 * k]) ^ flip_syndrome(pairs[2 * k + 1]));
        else
          expect_log(REG_CE_LOG, line, 1'(h), 1'b0, flip_syndrome(pairs[2 * k]));
        store_one(line, 1'(h), 32'hFFFFFFFF);
      end
    check_counters();
  endtask

  // way disable under traffic, and a refused write of 0xF
  task automatic test_way_disable();
    line_t  full[$];
    line_t  pool[$];
    int     kept[16];

    pool_of(full, 16, 4, 6, 16, 32'hA00);
    fill_lines(full, ST_EXCLUSIVE, 0);
    wait_present(full, 3000);
    learn_ways(full);
    foreach (full[i])
      store_one(full[i], 1'(i), 32'h00FF00FF);

    pool_of(pool, 16, 8, 6, 16, 32'hA00);
    set_pool(pool);
    ld_pct[0] = 60;
    ld_pct[1] = 60;
    st_pct = 20;
    st_partial_pct = 30;
    co_ready_pct = 70;
    ld_on[0] = 1;
    ld_on[1] = 1;
    wait_clk(300);

    set_way_disable(4'b0100);
    wait_clk(mask_lag_cycles);
    for (int s = 0; s < 16; s++)
      kept[s] = slot_inc[(6 + s * 16) % 256][2];
    wait_clk(1500);
    apb_write(REG_WAY_DISABLE, 32'hF, 1'b1);
    apb_expect(REG_WAY_DISABLE, 32'h4, '1);
    wait_clk(500);
    for (int s = 0; s < 16; s++)
      if (slot_inc[(6 + s * 16) % 256][2] != kept[s])
        fail($sformatf("set %0d lost its line in disabled way 2", (6 + s * 16) % 256));

    // one way left: held fill notices meet the next victim of their set
    set_way_disable(4'b1110);
    ret_ready_mode = 2;
    wait_clk(1000);
    ret_ready_mode = 0;
    set_way_disable(4'b0000);
    wait_clk(800);
    drain(6000);
    check_counters();
  endtask

  task automatic traffic_on(input line_t pool[$]);
    set_pool(pool);
    ld_pct[0] = 60;
    ld_pct[1] = 60;
    st_pct = 25;
    st_partial_pct = 30;
    fill_interleave = 1;
    ld_on[0] = 1;
    ld_on[1] = 1;
  endtask

  // core reset alone in mid-traffic, apb during it, accesses right after it
  task automatic test_core_reset();
    line_t     pool[$];
    line_t     fresh[$];
    bit [31:0] data;
    bit        err;
    int        waited;

    // a dropped fill, so that the reset has a count to clear. L2 misbehaves
    // here and sends the present line again without a request.
    begin
      line_t dropped[$];
      fill_t fill;
      dropped.push_back(make_line(32'hBE0, 90));
      fill_lines(dropped, ST_SHARED, 0);
      drain(1000);
      fill.line = dropped[0];
      fill.state = ST_SHARED;
      fill.poison = 2'b00;
      fill.force_send = 1;
      fill_directed.push_back(fill);
      drain(1000);
      check_counters();
      if (expect_fill_dropped == 0)
        fail("the duplicate fill was not counted as dropped");
    end

    // an uncorrectable error logged before the reset
    begin
      line_t logged[$];
      logged.push_back(make_line(32'hBE1, 91));
      fill_lines(logged, ST_EXCLUSIVE, 0);
      drain(1000);
      learn_ways(logged);
      inject(1, 3, 1, 90);
      store_one(logged[0], 0, 32'hFFFFFFFF);
      load_one(logged[0], 0);
      expect_log(REG_UE_LOG, logged[0], 0, 0, flip_syndrome(3) ^ flip_syndrome(90));
    end

    set_way_disable(4'b1000);
    pool_of(pool, 16, 6, 11, 16, 32'hB00);
    traffic_on(pool);
    wait_clk(800);
    waited = 0;
    while (l2_partial == 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (l2_partial == 0)
      fail("no fill line was partly sent when the reset came");

    core_reset_assert();
    waited = 0;
    do begin
      apb_read(REG_STATUS, data, err);
      waited++;
    end while (!data[0] && waited < 10);
    if (!data[0])
      fail("STATUS.CORE_RESET not set during the core reset");
    apb_read(REG_CE_COUNT, data, err);
    if (!err)
      fail("a core register read during the core reset got no pslverr");
    apb_write(REG_UE_COUNT, 32'h0, 1'b1);
    apb_write(REG_INJECT, {1'b0, 6'b0, 9'd0, 1'b1, 6'b0, 9'd4}, 1'b1);
    apb_write(REG_WAY_DISABLE, 32'h9, 1'b0);
    mask_change(4'b1001, cycle);
    apb_expect(REG_WAY_DISABLE, 32'h9, '1);
    wait_clk(100);

    // the load/store unit has loads waiting from the first cycle
    ld_directed[0].push_back({pool[0], 1'b0});
    ld_directed[1].push_back({pool[1], 1'b1});
    core_reset_release();
    apb_read(REG_CE_COUNT, data, err);
    if (!err && data != 0)
      fail($sformatf("CE_COUNT reads %h right after the core reset", data));
    wait_ready();
    check_sweep_hold();
    apb_expect(REG_UE_LOG, 32'h0, '1);
    apb_expect(REG_CE_LOG, 32'h0, '1);

    // the resent configuration keeps ways 0 and 3 out of victim selection
    pool_of(fresh, 1, 4, 200, 1, 32'hBF0);
    fill_lines(fresh, ST_SHARED, 0);
    wait_clk(1000);
    drain(6000);
    if (slot_inc[200][0] >= 0 || slot_inc[200][3] >= 0)
      fail("a fill after the core reset used a disabled way");
    check_counters();

    // a short reset in the middle of traffic
    traffic_on(pool);
    wait_clk(500);
    core_reset_assert();
    wait_clk(3);
    ld_directed[0].push_back({pool[2], 1'b0});
    core_reset_release();
    wait_ready();
    check_sweep_hold();
    traffic_on(pool);
    wait_clk(600);
    drain(6000);
    check_counters();
  endtask

  // apb reset alone in mid-traffic, with an armed injection across it
  task automatic test_apb_reset();
    line_t     lines[$];
    line_t     pool[$];
    bit [31:0] data;
    bit        err;
    longint    loads_before;

    pool_of(lines, 32, 1, 0, 1, 32'hC00);
    fill_lines(lines, ST_EXCLUSIVE, 0);
    wait_present(lines, 3000);
    learn_ways(lines);
    clear_counters();
    set_way_disable(4'b0010);

    // one corrected error that the apb reset must not clear
    inject(1, 9, 0, 0);
    store_one(lines[0], 0, 32'hFFFFFFFF);
    load_one(lines[0], 0);
    check_counters();

    // arm, then reset the apb side with loads running and no write in flight
    apb_write(REG_INJECT, {1'b0, 6'b0, 9'd0, 1'b1, 6'b0, 9'd12}, 1'b0);
    ld_lines[0] = lines;
    ld_lines[1] = lines;
    ld_pct[0] = 70;
    ld_pct[1] = 70;
    ld_on[0] = 1;
    ld_on[1] = 1;
    wait_clk(40);
    fork
      apb_read(REG_CE_COUNT, data, err);
      begin
        #(13.0);
        presetn = 1'b0;
      end
    join
    loads_before = req_count[0] + req_count[1];
    mask_change(4'b0000, cycle);
    #(47.0);
    if (req_count[0] + req_count[1] == loads_before)
      fail("loads stopped during the apb reset");
    @(posedge pclk);
    #(1.0);
    presetn = 1'b1;
    apb_expect(REG_WAY_DISABLE, 32'h0, '1);
    apb_expect(REG_INJECT, 32'h0, '1);
    settle_config();
    apb_expect(REG_STATUS, 32'h4, 32'h7);
    stop_traffic();
    drain(1000);

    // the armed injection flips nothing
    store_one(lines[1], 1, 32'hFFFFFFFF);
    wait_clk(60);
    apb_expect(REG_STATUS, 32'h0, 32'h4);
    load_one(lines[1], 1);
    check_counters();

    // traffic with fills after the reset values reach the core
    pool_of(pool, 8, 6, 0, 4, 32'hC40);
    traffic_on({lines, pool});
    wait_clk(1500);
    drain(6000);
    check_counters();
  endtask

  // presetn low across two pclk edges, released phase_ns after a pclk edge
  task automatic presetn_pulse(input real phase_ns);
    @(posedge pclk);
    #(1.0);
    presetn = 1'b0;
    mask_change(4'b0000, cycle);
    @(posedge pclk);
    @(posedge pclk);
    #(phase_ns);
    presetn = 1'b1;
  endtask

  // first access after an apb reset alone, its setup phase at the first,
  // second or third pclk edge after the release
  task automatic test_apb_first();
    line_t     lines[$];
    real       phases[] = '{0.3, 2.6, 5.0, 7.4, 9.7};
    bit [11:0] unmapped[] = '{12'h00C, 12'h12C, 12'h800};
    bit [31:0] data;
    bit        err;
    bit [3:0]  mask;
    string     label;
    longint    loads_before;

    pool_of(lines, 16, 1, 40, 3, 32'hC80);
    fill_lines(lines, ST_EXCLUSIVE, 0);
    wait_present(lines, 3000);
    learn_ways(lines);
    ld_lines[0] = lines;
    ld_lines[1] = lines;
    ld_pct[0] = 50;
    ld_pct[1] = 50;
    ld_on[0] = 1;
    ld_on[1] = 1;
    loads_before = req_count[0] + req_count[1];

    foreach (phases[p]) begin
      for (int setup_edge = 1; setup_edge <= 3; setup_edge++) begin
        label = $sformatf("apb_first: release %0.1f ns after a pclk edge, setup at edge %0d", phases[p],
                          setup_edge);

        // a legal WAY_DISABLE write, read back
        mask = 4'(1 + (3 * p + setup_edge) % 14);
        presetn_pulse(phases[p]);
        repeat (setup_edge - 1) @(posedge pclk);
        apb_access(1'b1, REG_WAY_DISABLE, {28'b0, mask}, data, err);
        if (err !== 1'b0)
          fail($sformatf("%s: WAY_DISABLE write of %h got pslverr", label, mask));
        mask_change(mask, cycle);
        apb_read(REG_WAY_DISABLE, data, err);
        if (err !== 1'b0 || data !== {28'b0, mask})
          fail($sformatf("%s: WAY_DISABLE reads %h (pslverr %0d) after a write of %h", label, data, err, mask));

        // the refused write of 0xF, after the reset has cleared that value
        presetn_pulse(phases[p]);
        repeat (setup_edge - 1) @(posedge pclk);
        apb_access(1'b1, REG_WAY_DISABLE, 32'hF, data, err);
        if (err !== 1'b1)
          fail($sformatf("%s: WAY_DISABLE write of f got no pslverr", label));
        apb_read(REG_WAY_DISABLE, data, err);
        if (err !== 1'b0 || data !== 32'h0)
          fail($sformatf("%s: WAY_DISABLE reads %h (pslverr %0d) after a reset and a refused write", label,
                         data, err));

        // a read outside the map
        presetn_pulse(phases[p]);
        repeat (setup_edge - 1) @(posedge pclk);
        apb_access(1'b0, unmapped[setup_edge - 1], '0, data, err);
        if (err !== 1'b1 || data !== 32'h0)
          fail($sformatf("%s: read of unmapped %h gave %h with pslverr %0d, expected 0 with pslverr 1", label,
                         unmapped[setup_edge - 1], data, err));
      end
    end

    settle_config();
    apb_expect(REG_WAY_DISABLE, 32'h0, '1);
    apb_expect(REG_STATUS, 32'h0, 32'h7);
    if (req_count[0] + req_count[1] == loads_before)
      fail("apb_first: loads stopped during the apb resets");
    stop_traffic();
    drain(1000);
    check_counters();
  endtask

  // directed tests from the protocol models' counterexamples
  int     case_errors;
  string  case_name;

  task automatic case_begin(input string name);
    case_name = name;
    case_errors = errors;
    clear_events();
    log_events = 1;
    $display("case %s", name);
  endtask

  task automatic case_end();
    log_events = 0;
    $display("case %s %s", case_name, errors == case_errors ? "pass" : "FAIL");
  endtask

  function automatic beat_t beat_of(input line_t line, input bit half, input bit last);
    beat_t beat;
    beat.line = line;
    beat.half = half;
    beat.last = last;
    beat.state = ST_EXCLUSIVE;
    beat.poison = 1'b0;
    return beat;
  endfunction

  function automatic longint ln_event_at(input bit kind, input line_t line);
    foreach (ln_events[i])
      if (ln_events[i].kind == kind && ln_events[i].line == line)
        return ln_events[i].at;
    return -1;
  endfunction

  task automatic fill_one(input line_t line);
    line_t one[$];
    one.push_back(line);
    fill_lines(one, ST_EXCLUSIVE, 0);
  endtask

  task automatic wait_filled(input line_t line);
    int waited;
    waited = 0;
    while (line_phase(line) == ABSENT && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (line_phase(line) == ABSENT)
      fail($sformatf("%s: line %h never completed", case_name, line));
  endtask

  task automatic wait_evict_taken(input line_t line, output longint at);
    int waited;
    waited = 0;
    at = ln_event_at(LN_EVICT, line);
    while (at < 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
      at = ln_event_at(LN_EVICT, line);
    end
    if (at < 0)
      fail($sformatf("%s: no evict notice of %h", case_name, line));
  endtask

  // every beat taken at the first edge it was shown
  function automatic void check_beats_prompt(input int count);
    if (beat_events.size() < count)
      fail($sformatf("%s: %0d fill beats taken, expected %0d", case_name, beat_events.size(), count));
    for (int i = 0; i < count && i < beat_events.size(); i++)
      if (beat_events[i].at != beat_events[i].shown_at + 1)
        fail($sformatf("%s: fill beat %0d of %h waited %0d cycles for fill_ready", case_name, i,
                       beat_events[i].line, beat_events[i].at - beat_events[i].shown_at - 1));
  endfunction

  // no miss of a line returns at or after its fill notice handshake, until it is evicted
  function automatic void check_miss_before_notice(input line_t line);
    longint notice;
    longint evicted;
    notice = ln_event_at(LN_FILL, line);
    if (notice < 0) begin
      fail($sformatf("%s: no fill notice of %h", case_name, line));
      return;
    end
    evicted = -1;
    foreach (ln_events[i])
      if (evicted < 0 && ln_events[i].kind == LN_EVICT && ln_events[i].line == line && ln_events[i].at > notice)
        evicted = ln_events[i].at;
    foreach (ret_events[i])
      if (ret_events[i].addr[40:1] == line && !ret_events[i].hit && ret_events[i].at >= notice &&
          (evicted < 0 || ret_events[i].req_at < evicted))
        fail($sformatf("%s: miss of %h returned at %0d, fill notice taken at %0d", case_name, line,
                       ret_events[i].at, notice));
  endfunction

  // a held miss returned after a later load saw the new line
  function automatic bit held_miss_seen(input line_t line);
    foreach (ret_events[i])
      if (ret_events[i].addr[40:1] == line && !ret_events[i].hit)
        foreach (ret_events[j])
          if (ret_events[j].addr[40:1] == line && ret_events[j].hit && ret_events[j].at < ret_events[i].at)
            return 1;
    return 0;
  endfunction

  // a beat waits only while no reload entry is free and not all three hold half a line
  function automatic void check_beats_entries();
    for (int i = 0; i < beat_events.size(); i++) begin
      int open_half;
      int complete;
      if (beat_events[i].at == beat_events[i].shown_at + 1)
        continue;
      open_half = 0;
      complete = 0;
      for (int j = 0; j < i; j++)
        if (!beat_events[j].last) begin
          bit done;
          done = 0;
          for (int k = 0; k < i; k++)
            if (beat_events[k].last && beat_events[k].line == beat_events[j].line)
              done = 1;
          if (!done)
            open_half++;
          else if (ln_event_at(LN_FILL, beat_events[j].line) < 0 ||
                   ln_event_at(LN_FILL, beat_events[j].line) > beat_events[i].shown_at)
            complete++;
        end
      if (open_half + complete < 3 || open_half == 3)
        fail($sformatf("%s: fill beat %0d of %h waited %0d cycles with %0d open and %0d complete entries",
                       case_name, i, beat_events[i].line, beat_events[i].at - beat_events[i].shown_at - 1,
                       open_half, complete));
    end
  endfunction

  // lost cycles add to the loser's latency only; a load queued behind its port's loser is not counted
  task automatic check_lose_accounting(input int lose_reload_min, input int lose_castout_min);
    longint lost[2];
    longint last_grant[2];
    longint grant;
    longint earliest;
    bit [31:0] data;
    for (int p = 0; p < 2; p++) begin
      lost[p] = 0;
      last_grant[p] = -1;
    end
    foreach (ret_events[i]) begin
      grant = ret_events[i].at - 6;
      earliest = ret_events[i].req_at + 1;
      if (last_grant[ret_events[i].port] + 1 > earliest)
        earliest = last_grant[ret_events[i].port] + 1;
      lost[ret_events[i].port] += grant - earliest;
      last_grant[ret_events[i].port] = grant;
    end
    wait_clk(16);
    apb_expect(REG_LOSE_LOAD0, 32'(lost[0]), '1);
    apb_expect(REG_LOSE_LOAD1, 32'(lost[1]), '1);
    read_counter(REG_LOSE_RELOAD, data);
    if (data < lose_reload_min)
      fail($sformatf("%s: LOSE_RELOAD %0d, expected at least %0d", case_name, data, lose_reload_min));
    read_counter(REG_LOSE_CASTOUT, data);
    if (data < lose_castout_min)
      fail($sformatf("%s: LOSE_CASTOUT %0d, expected at least %0d", case_name, data, lose_castout_min));
  endtask

  task automatic read_counter(input bit [11:0] addr, output bit [31:0] data);
    bit err;
    apb_read(addr, data, err);
    if (err)
      fail($sformatf("apb read of %h got pslverr", addr));
    $display("%s: register %h reads %0d", case_name, addr, data);
  endtask

  task automatic test_models();
    line_t     a;
    line_t     b;
    line_t     c;
    line_t     x;
    line_t     y;
    line_t     lines[$];
    line_t     hot[$];
    longint    at;
    longint    co_last;
    bit        reached;
    int        count;
    bit [31:0] data;
    bit [255:0] saved[2];
    store_t    store;

    ret_ready_mode = 0;
    fill_interleave = 0;
    miss_refetch = 0;

    // M1: two fills to one set, interleaved
    case_begin("M1");
    a = make_line(32'hD01, 'h21);
    b = make_line(32'hD02, 'h21);
    l2_directed = 1;
    beat_directed.push_back(beat_of(a, 0, 0));
    beat_directed.push_back(beat_of(b, 1, 0));
    beat_directed.push_back(beat_of(b, 0, 1));
    beat_directed.push_back(beat_of(a, 1, 1));
    drain(1000);
    check_beats_prompt(4);
    if (ln_events.size() != 2 || ln_events[0].kind != LN_FILL || ln_events[1].kind != LN_FILL)
      fail($sformatf("M1: %0d line events, expected two fill notices", ln_events.size()));
    else if (ln_events[0].way == ln_events[1].way || ln_events[0].way > 1 || ln_events[1].way > 1)
      fail($sformatf("M1: fills of one empty set took ways %0d and %0d", ln_events[0].way,
                     ln_events[1].way));
    for (int h = 0; h < 2; h++) begin
      ld_directed[h].push_back({a, 1'(h)});
      ld_directed[h].push_back({b, 1'(!h)});
    end
    drain(400);
    foreach (ret_events[i])
      if (!ret_events[i].hit)
        fail($sformatf("M1: load of %h missed after its fill notice", ret_events[i].addr));
    if (ret_events.size() != 4)
      fail($sformatf("M1: %0d returns, expected 4", ret_events.size()));
    case_end();

    // M3: three open lines, then a full buffer with line events held
    case_begin("M3");
    for (int i = 0; i < 6; i++)
      lines[i] = make_line(32'hD31 + i, 'h61);
    beat_directed.push_back(beat_of(lines[0], 0, 0));
    beat_directed.push_back(beat_of(lines[1], 1, 0));
    beat_directed.push_back(beat_of(lines[2], 0, 0));
    beat_directed.push_back(beat_of(lines[0], 1, 1));
    beat_directed.push_back(beat_of(lines[1], 0, 1));
    beat_directed.push_back(beat_of(lines[2], 1, 1));
    drain(1000);
    check_beats_entries();
    for (int i = 0; i < 3; i++)
      if (ln_event_at(LN_FILL, lines[i]) < 0)
        fail($sformatf("M3: no fill notice of line %0d", i));
    ln_hold = 1;
    for (int i = 3; i < 5; i++) begin
      beat_directed.push_back(beat_of(lines[i], 0, 0));
      beat_directed.push_back(beat_of(lines[i], 1, 1));
    end
    beat_directed.push_back(beat_of(lines[5], 0, 0));
    beat_directed.push_back(beat_of(lines[5], 1, 1));
    wait_clk(80);
    check_beats_entries();
    if (beat_events.size() != 11)
      fail($sformatf("M3: %0d beats taken with line events held, expected 11", beat_events.size()));
    if (fill_valid !== 1'b1 || fill_ready !== 1'b0)
      fail("M3: the last beat of the sixth line is not held off by fill_ready");
    at = cycle;
    ln_hold = 0;
    drain(1000);
    if (beat_events.size() != 12)
      fail("M3: the last beat of the sixth line was never taken");
    else if (beat_events[11].at > at + 40)
      fail($sformatf("M3: fill_ready rose %0d cycles after line events were released",
                     beat_events[11].at - at));
    case_end();
    l2_directed = 0;

    // M2, M5, M7 with one way left for victims
    set_way_disable(4'b1110);

    // M2: victim whose fill notice is held by a waiting miss
    case_begin("M2");
    reached = 0;
    for (int k = 0; k < 4; k++) begin
      y = make_line(32'hE20 + k, 'h42 + 4 * k);
      c = make_line(32'hE30 + k, 'h42 + 4 * k);
      a = make_line(32'hE40 + k, 'h42 + 4 * k);
      fill_one(y);
      drain(1000);
      clear_events();
      fill_one(c);
      fill_one(a);
      wait_filled(c);
      wait_clk(k * 5);
      ret_low_until[0] = cycle + 20;
      for (int i = 0; i < 10; i++)
        ld_directed[0].push_back({c, 1'b0});
      for (int i = 0; i < 30; i++)
        ld_directed[1].push_back({c, 1'b1});
      drain(2000);
      count = 0;
      foreach (ln_events[i])
        if (set_of(ln_events[i].line) == set_of(c)) begin
          case (count)
            0: if (ln_events[i].kind != LN_EVICT || ln_events[i].line != y) fail("M2: first line event is not evict Y");
            1: if (ln_events[i].kind != LN_FILL || ln_events[i].line != c) fail("M2: second line event is not fill C");
            2: if (ln_events[i].kind != LN_EVICT || ln_events[i].line != c) fail("M2: third line event is not evict C");
            3: if (ln_events[i].kind != LN_FILL || ln_events[i].line != a) fail("M2: fourth line event is not fill A");
            default: fail("M2: more than four line events in the set");
          endcase
          count++;
        end
      if (count != 4)
        fail($sformatf("M2: %0d line events in the set, expected 4", count));
      check_miss_before_notice(c);
      if (held_miss_seen(c))
        reached = 1;
    end
    if (!reached)
      fail("M2: no held miss of C returned after a load had hit the new line");
    case_end();

    // M5: refetch of a line whose castout is held
    case_begin("M5");
    x = make_line(32'hF01, 'hA1);
    y = make_line(32'hF02, 'hA1);
    fill_one(x);
    drain(1000);
    learn_ways({x});
    store.addr = {x, 1'b0};
    store.be = '1;
    store.data = {8{32'hA5A50001}};
    st_directed.push_back(store);
    store.addr = {x, 1'b1};
    store.be = 32'h00F0F00F;
    st_directed.push_back(store);
    drain(400);
    saved[0] = inc_hist[cur_inc[x] * 2][inc_hist[cur_inc[x] * 2].size() - 1].data;
    saved[1] = inc_hist[cur_inc[x] * 2 + 1][inc_hist[cur_inc[x] * 2 + 1].size() - 1].data;
    clear_events();
    co_low_until = 64'h7FFFFFFFFFFFFFFF;
    for (int i = 0; i < 120; i++) begin
      ld_directed[0].push_back({x, 1'b0});
      ld_directed[1].push_back({x, 1'b1});
    end
    fill_one(y);
    wait_evict_taken(x, at);
    co_low_until = cycle + 30;
    drain(2000);
    co_last = -1;
    count = 0;
    foreach (co_events[i])
      if (co_events[i].line == x) begin
        count++;
        co_last = co_events[i].at;
        if (co_events[i].at < at + 30)
          fail("M5: castout beat taken while co_ready was low");
      end
    if (count != 2)
      fail($sformatf("M5: %0d castout beats of X, expected 2", count));
    reached = 0;
    foreach (ret_events[i])
      if (ret_events[i].addr[40:1] == x) begin
        if (!ret_events[i].hit && ret_events[i].req_at < co_last)
          fail($sformatf("M5: load of X requested at %0d missed before the castout ended at %0d",
                         ret_events[i].req_at, co_last));
        if (ret_events[i].hit && ret_events[i].req_at > at + 25)
          reached = 1;
      end
    if (!reached)
      fail("M5: no load of X hit while its castout was held");
    if (ln_event_at(LN_FILL, y) < co_last)
      fail("M5: Y was announced before the castout of X ended");
    miss_refetch = 1;
    clear_events();
    ld_directed[0].push_back({x, 1'b0});
    drain(1000);
    ld_directed[0].push_back({x, 1'b0});
    ld_directed[1].push_back({x, 1'b1});
    drain(400);
    count = 0;
    foreach (ret_events[i])
      if (ret_events[i].hit) begin
        count++;
        if (ret_events[i].data != saved[ret_events[i].addr[0]])
          fail($sformatf("M5: refetched X half %0d returned %h, castout data %h", ret_events[i].addr[0],
                         ret_events[i].data, saved[ret_events[i].addr[0]]));
      end
    if (ret_events.size() == 0 || ret_events[0].hit || count != ret_events.size() - 1)
      fail("M5: X did not miss once and then hit after its refetch");
    miss_refetch = 0;
    case_end();

    // M7: hits after the evict handshake give no store way
    case_begin("M7");
    x = make_line(32'hF11, 'hE2);
    y = make_line(32'hF12, 'hE2);
    fill_one(x);
    drain(1000);
    learn_ways({x});
    store_one(x, 0, 32'h0000FFFF);
    clear_events();
    st_lines.delete();
    st_lines.push_back(x);
    st_pct = 60;
    st_partial_pct = 50;
    co_low_until = 64'h7FFFFFFFFFFFFFFF;
    for (int i = 0; i < 100; i++) begin
      ld_directed[0].push_back({x, 1'b1});
      ld_directed[1].push_back({x, 1'b0});
    end
    wait_clk(10);
    fill_one(y);
    wait_evict_taken(x, at);
    co_low_until = cycle + 30;
    drain(2000);
    reached = 0;
    foreach (ret_events[i])
      if (ret_events[i].addr[40:1] == x && ret_events[i].hit && ret_events[i].req_at > at) begin
        reached = 1;
        if (ret_events[i].way != 0)
          fail($sformatf("M7: hit of X after its evict notice names way %0d", ret_events[i].way));
      end
    if (!reached)
      fail("M7: no load of X hit after its evict handshake");
    foreach (st_events[i])
      if (st_events[i].addr[40:1] == x && st_events[i].at > at)
        fail($sformatf("M7: store to X at %0d after its evict handshake at %0d", st_events[i].at, at));
    if (st_events.size() == 0)
      fail("M7: no store to X was sent");
    case_end();

    set_way_disable(4'b0000);

    // M4: a store in the cycle before the evict handshake reaches the castout
    case_begin("M4");
    lines.delete();
    for (int i = 0; i < 4; i++)
      lines.push_back(make_line(32'hF21 + i, 'h83));
    fill_lines(lines, ST_EXCLUSIVE, 0);
    drain(1000);
    learn_ways(lines);
    foreach (lines[i])
      store_one(lines[i], 1, 32'hFFFF0000);
    clear_events();
    store_before_evict = 1;
    y = make_line(32'hF25, 'h83);
    fill_one(y);
    drain(1000);
    store_before_evict = 0;
    reached = 0;
    foreach (ln_events[i])
      if (ln_events[i].kind == LN_EVICT) begin
        if (evict_store_at != ln_events[i].at - 1)
          fail($sformatf("M4: store at %0d, evict handshake at %0d", evict_store_at, ln_events[i].at));
        foreach (co_events[j])
          if (co_events[j].line == ln_events[i].line && co_events[j].half == 0)
            reached = 1;
      end
    if (!reached)
      fail("M4: the victim stored to before its evict handshake was not cast out");
    ld_directed[0].push_back({y, 1'b0});
    ld_directed[1].push_back({y, 1'b1});
    drain(400);
    case_end();

    // M6: a miss granted just before the reload write returns before the fill notice
    case_begin("M6");
    reached = 0;
    for (int k = 0; k < 9; k++) begin
      x = make_line(32'hF31 + k, 'hC0 + 4 * k);
      clear_events();
      fill_one(x);
      for (int i = 0; i < 24; i++) begin
        ld_directed[0].push_back({x, 1'b0});
        ld_directed[1].push_back({x, 1'b1});
      end
      wait_clk(6 + (k % 6) * 3);
      if (k < 6)
        ret_low_until[0] = cycle + 10;
      drain(1000);
      check_miss_before_notice(x);
      if (k < 6 && held_miss_seen(x))
        reached = 1;
    end
    if (!reached)
      fail("M6: no held miss returned after a load had hit the new line");
    case_end();

    // M8: core reset between the two beats of a line
    case_begin("M8");
    a = make_line(32'hF41, 'h13);
    b = make_line(32'hF42, 'h17);
    l2_directed = 1;
    beat_directed.push_back(beat_of(a, 0, 0));
    beat_directed.push_back(beat_of(b, 0, 0));
    count = 0;
    while (beat_events.size() == 0 && count < 100) begin
      @(negedge clk);
      count++;
    end
    if (fill_valid !== 1'b1 || fill_addr !== b)
      fail("M8: the first beat of B is not presented at the reset");
    core_reset_assert();
    wait_clk(20);
    core_reset_release();
    wait_ready();
    check_sweep_hold();
    beat_directed.push_back(beat_of(a, 1, 1));
    drain(1000);
    check_counters();
    if (ln_events.size() != 0)
      fail($sformatf("M8: %0d line events after the orphan beat", ln_events.size()));
    if (beat_events.size() != 2 || beat_events[1].line != a || !beat_events[1].last)
      fail("M8: beats taken are not A half 0 and its orphan last beat");
    if (line_phase(a) != ABSENT)
      fail("M8: the orphan line was installed");
    l2_directed = 0;
    miss_refetch = 1;
    ld_directed[0].push_back({a, 1'b1});
    drain(1000);
    ld_directed[1].push_back({a, 1'b0});
    drain(400);
    if (ln_event_at(LN_FILL, a) < 0)
      fail("M8: the refetch of A got no fill notice");
    count = 0;
    foreach (ret_events[i])
      if (ret_events[i].hit)
        count++;
    if (ret_events.size() < 2 || ret_events[0].hit || count != ret_events.size() - 1)
      fail("M8: A did not miss once and then hit after its refetch");
    miss_refetch = 0;
    case_end();

    // P1: castout reads, reload writes and loads on one bank
    case_begin("P1");
    for (int k = 0; k < 3; k++) begin
      lines.delete();
      for (int i = 0; i < 4; i++)
        lines.push_back(make_line(32'h1010 + i + 8 * k, 'h03 + 16 * k));
      fill_lines(lines, ST_EXCLUSIVE, 0);
      drain(1000);
      learn_ways(lines);
      foreach (lines[i])
        store_one(lines[i], 0, 32'h0F0F0F0F);
    end
    clear_counters();
    clear_events();
    hot.delete();
    for (int k = 0; k < 3; k++)
      for (int i = 0; i < 4; i++)
        hot.push_back(make_line(32'h1010 + i + 8 * k, 'h03 + 16 * k));
    ld_lines[0] = hot;
    ld_lines[1] = hot;
    ld_half = 2;
    ld_pct[0] = 70;
    ld_pct[1] = 70;
    ld_on[0] = 1;
    ld_on[1] = 1;
    for (int k = 0; k < 3; k++) begin
      fill_one(make_line(32'h1080 + k, 'h03 + 16 * k));
      fill_one(make_line(32'h1090 + k, 'h07 + 16 * k));
      wait_clk(40);
    end
    wait_clk(200);
    drain(2000);
    check_lose_accounting(1, 1);
    case_end();

    // P2: a reload between partial stores that alternate sub-banks
    case_begin("P2");
    a = make_line(32'h1101, 'h14);
    b = make_line(32'h1102, 'h14);
    fill_lines({a, b}, ST_EXCLUSIVE, 0);
    drain(1000);
    learn_ways({a, b});
    clear_counters();
    clear_events();
    for (int i = 0; i < 200; i++) begin
      store.addr = {a, 1'(i)};
      store.be = 32'h000000FF << (8 * (i % 4));
      store.data = {8{32'(i)}};
      st_directed.push_back(store);
    end
    for (int i = 0; i < 60; i++)
      ld_directed[0].push_back({b, 1'b0});
    wait_clk(20);
    c = make_line(32'h1103, 'h14);
    fill_one(c);
    wait_filled(c);
    at = cycle;
    drain(2000);
    if (ln_event_at(LN_FILL, c) < 0 || ln_event_at(LN_FILL, c) > at + 64)
      fail($sformatf("P2: the reload waited more than 64 cycles beside partial stores (notice at %0d, complete at %0d)",
                     ln_event_at(LN_FILL, c), at));
    if (st_events.size() == 0 || st_events[st_events.size() - 1].at < ln_event_at(LN_FILL, c))
      fail("P2: the partial stores had ended before the reload was written");
    check_lose_accounting(0, 0);
    case_end();

    // P3: loads on both ports right after a reload write
    case_begin("P3");
    for (int k = 0; k < 4; k++) begin
      bit seen_hit;
      longint pair_at;
      x = make_line(32'h1201 + k, 'h24 + 4 * k);
      clear_events();
      fill_one(x);
      wait_filled(x);
      wait_clk(k);
      for (int i = 0; i < 12; i++) begin
        ld_directed[0].push_back({x, 1'b0});
        ld_directed[1].push_back({x, 1'b1});
        wait_clk(4);
      end
      drain(400);
      seen_hit = 0;
      pair_at = -1;
      foreach (ret_events[i]) begin
        if (seen_hit && !ret_events[i].hit)
          fail($sformatf("P3: load of X requested at %0d missed after an earlier one hit", ret_events[i].req_at));
        if (ret_events[i].hit)
          seen_hit = 1;
        foreach (ret_events[j])
          if (j > i && ret_events[j].req_at == ret_events[i].req_at && ret_events[j].hit != ret_events[i].hit)
            fail($sformatf("P3: loads of X on both ports at %0d disagree on the hit", ret_events[i].req_at));
      end
      if (!seen_hit)
        fail("P3: X never hit");
    end
    case_end();

    // P4: forced victim lookup and tag writes under loads in every cycle
    case_begin("P4");
    hot.delete();
    lines.delete();
    for (int i = 0; i < 16; i++) begin
      hot.push_back(make_line(32'h1301 + i, 'h05 + 4 * i));
      lines.push_back(make_line(32'h1301 + i, 'h06 + 4 * i));
    end
    fill_lines({hot, lines}, ST_EXCLUSIVE, 0);
    drain(2000);
    clear_counters();
    clear_events();
    ld_lines[0] = hot;
    ld_lines[1] = lines;
    ld_pct[0] = 100;
    ld_pct[1] = 100;
    ld_on[0] = 1;
    ld_on[1] = 1;
    wait_clk(20);
    x = make_line(32'h1380, 'h44);
    fill_one(x);
    wait_filled(x);
    at = cycle;
    wait_clk(80);
    stop_traffic();
    drain(1000);
    if (ln_event_at(LN_FILL, x) < 0 || ln_event_at(LN_FILL, x) > at + 48)
      fail($sformatf("P4: the fill notice came %0d cycles after the line completed", ln_event_at(LN_FILL, x) - at));
    check_lose_accounting(0, 0);
    read_counter(REG_LOSE_LOAD0, data);
    if (data != 2)
      fail($sformatf("P4: load port 0 lost %0d cycles, expected 2 (victim lookup and tag write)", data));
    read_counter(REG_LOSE_LOAD1, data);
    if (data != 1)
      fail($sformatf("P4: load port 1 lost %0d cycles, expected 1 (tag write)", data));
    clear_events();
    ld_directed[0].push_back({x, 1'b0});
    ld_directed[1].push_back({x, 1'b1});
    drain(400);
    foreach (ret_events[i])
      if (!ret_events[i].hit)
        fail("P4: load of the new line missed after its fill notice");
    case_end();
    miss_refetch = 1;
  endtask

  function automatic bit [255:0] random_half();
    bit [255:0] data;
    for (int w = 0; w < 8; w++)
      data[w*32 +: 32] = $urandom;
    return data;
  endfunction

  // byte enables of a partial store, never all ones
  function automatic bit [31:0] partial_be(int pick);
    bit [31:0] be;
    case (pick % 5)
      0: be = 32'h0000000F << (4 * $urandom_range(0, 7));
      1: be = 32'h00FF0000;
      2: be = 32'h00000001 << $urandom_range(0, 31);
      3: be = 32'hFFFF0000;
      default: be = $urandom;
    endcase
    if (be == 32'hFFFFFFFF)
      be = 32'h0F0F0F0F;
    return be;
  endfunction

  function automatic bit [255:0] model_data(input line_t line, input bit half);
    int key;
    key = cur_inc[line] * 2 + int'(half);
    return inc_hist[key][inc_hist[key].size() - 1].data;
  endfunction

  // a dirty victim whose castout L2 holds off
  task automatic test_castout_wait();
    line_t      lines[$];
    line_t      newcomer;
    line_t      victim;
    longint     evict_at;
    longint     release_at;
    longint     co_last;
    longint     notice_at;
    longint     miss_at;
    longint     refetch_at;
    longint     refill_at;
    longint     granted_by;
    int         count;
    int         held_hits;
    int         late_hits;
    bit         half;
    bit [255:0] saved[2];
    store_t     store;

    fill_interleave = 0;
    miss_refetch = 1;
    for (int round = 0; round < 4; round++) begin
      int set;
      int hold;
      set = 'h30 + 9 * round;
      hold = 200 + 40 * round;
      ret_ready_mode = (round == 3) ? 2 : 0;
      lines.delete();
      for (int i = 0; i < 4; i++)
        lines.push_back(make_line(32'h2000 + 16 * round + i, set));
      fill_lines(lines, ST_EXCLUSIVE, 0);
      drain(2000);
      learn_ways(lines);

      // every way dirty, partial in one half and full in the other
      foreach (lines[i]) begin
        store.addr = {lines[i], 1'(round)};
        store.be = partial_be(i + round);
        store.data = random_half();
        st_directed.push_back(store);
        store.addr = {lines[i], 1'(round + 1)};
        store.be = '1;
        store.data = random_half();
        st_directed.push_back(store);
      end
      drain(1000);

      case_begin($sformatf("castout_wait %0d", round));
      co_low_until = 64'h7FFFFFFFFFFFFFFF;
      ld_lines[0] = lines;
      ld_lines[1] = lines;
      ld_half = 2;
      ld_pct[0] = 50;
      ld_pct[1] = 50;
      ld_on[0] = 1;
      ld_on[1] = 1;
      newcomer = make_line(32'h2100 + round, set);
      fill_one(newcomer);
      count = 0;
      while (ln_events.size() == 0 && count < 1000) begin
        @(posedge clk);
        count++;
      end
      if (ln_events.size() == 0 || ln_events[0].kind != LN_EVICT) begin
        fail($sformatf("%s: the fill of N gave no evict notice first", case_name));
        co_low_until = 0;
        drain(4000);
        case_end();
        continue;
      end
      victim = ln_events[0].line;
      evict_at = ln_events[0].at;
      saved[0] = model_data(victim, 0);
      saved[1] = model_data(victim, 1);

      // L2 holds co_ready low while loads of the victim go on
      release_at = evict_at + hold;
      co_low_until = release_at;
      while (cycle < release_at)
        @(posedge clk);
      if (co_valid !== 1'b1 || co_addr !== victim)
        fail($sformatf("%s: the castout of V is not presented while co_ready is low", case_name));
      if (ln_event_at(LN_FILL, newcomer) >= 0)
        fail($sformatf("%s: fill notice of N while the castout of its victim waited", case_name));

      // the victim misses, is fetched again and hits
      wait_clk(400);
      stop_traffic();
      drain(4000);

      co_last = -1;
      count = 0;
      foreach (co_events[i])
        if (co_events[i].line == victim && count < 2) begin
          count++;
          co_last = co_events[i].at;
          if (co_events[i].at < release_at)
            fail($sformatf("%s: castout beat of V taken at %0d while co_ready was low", case_name,
                           co_events[i].at));
        end
      if (count != 2)
        fail($sformatf("%s: %0d castout beats of V, expected 2", case_name, count));
      notice_at = ln_event_at(LN_FILL, newcomer);
      if (notice_at < 0)
        fail($sformatf("%s: no fill notice of N", case_name));
      else if (notice_at <= co_last)
        fail($sformatf("%s: fill notice of N at %0d, L2 took the castout of V at %0d", case_name,
                       notice_at, co_last));

      refill_at = -1;
      foreach (ln_events[i])
        if (refill_at < 0 && ln_events[i].kind == LN_FILL && ln_events[i].line == victim)
          refill_at = ln_events[i].at;
      refetch_at = -1;
      foreach (beat_events[i])
        if (refetch_at < 0 && beat_events[i].line == victim)
          refetch_at = beat_events[i].shown_at;

      held_hits = 0;
      late_hits = 0;
      miss_at = -1;
      foreach (ret_events[i])
        if (ret_events[i].addr[40:1] == victim) begin
          half = ret_events[i].addr[0];
          if (!ret_events[i].hit) begin
            // a return comes six cycles or more after the grant
            granted_by = ret_events[i].at - 6;
            if (granted_by <= co_last)
              fail($sformatf("%s: load of V granted by %0d missed, L2 took its castout at %0d",
                             case_name, granted_by, co_last));
            if (miss_at < 0)
              miss_at = ret_events[i].at;
            continue;
          end
          if (ret_events[i].data != saved[half])
            fail($sformatf("%s: load of V half %0d requested at %0d returned %h, stored data %h",
                           case_name, half, ret_events[i].req_at, ret_events[i].data, saved[half]));
          if (ret_events[i].req_at > evict_at && ret_events[i].req_at < release_at)
            held_hits++;
          if (refill_at >= 0 && ret_events[i].req_at > refill_at)
            late_hits++;
        end
      $display("%s: victim %h evicted at %0d, castout taken at %0d, N noticed at %0d, V missed at %0d, fetched at %0d, noticed at %0d, %0d hits held, %0d after",
               case_name, victim, evict_at, co_last, notice_at, miss_at, refetch_at, refill_at,
               held_hits, late_hits);
      if (held_hits < 20)
        fail($sformatf("%s: only %0d loads of V hit while its castout was held", case_name, held_hits));
      if (miss_at < 0)
        fail($sformatf("%s: no load of V missed after the reload of N", case_name));
      if (refetch_at < 0)
        fail($sformatf("%s: V was never fetched again", case_name));
      else if (refetch_at < miss_at || refetch_at <= co_last)
        fail($sformatf("%s: L2 sent V at %0d, before its miss returned at %0d or its castout ended at %0d",
                       case_name, refetch_at, miss_at, co_last));
      if (late_hits == 0)
        fail($sformatf("%s: no load of V hit after it was fetched again", case_name));
      case_end();
    end
    ret_ready_mode = 0;
    check_counters();
  endtask

  // a load accepted while its store waits behind another store that a
  // partial store's busy cycles hold off
  task automatic test_store_order();
    line_t      first[$];
    line_t      second[$];
    line_t      loaded[$];
    store_t     sent[3];
    longint     store_at[3];
    longint     load_at;
    int         found;
    int         latency_low;
    int         latency_high;

    ret_ready_mode = 0;
    for (int i = 0; i < 24; i++) begin
      int bank;
      int other;
      bank = i % 4;
      other = (bank + 1 + (i / 4) % 3) % 4;
      first.push_back(make_line(32'h3000 + i, (1 + i) * 4 + bank));
      second.push_back(make_line(32'h3100 + i, (1 + i) * 4 + bank));
      loaded.push_back(make_line(32'h3200 + i, (32 + i) * 4 + other));
    end
    fill_lines({first, second, loaded}, ST_EXCLUSIVE, 0);
    drain(4000);
    learn_ways({first, second, loaded});

    latency_low = 0;
    latency_high = 0;
    for (int i = 0; i < 24; i++) begin
      int  port;
      int  offset;
      bit  same_line;
      bit  half;
      bit  load_half;
      port = i % 2;
      offset = 2 + (i / 2) % 3;
      same_line = (i / 6) % 2;
      half = 1'((i / 12) % 2);
      load_half = 1'($urandom);
      case_begin($sformatf("store_order %0d", i));

      // S0 and S1 partial in one row of one sub-bank, S2 full in another bank
      sent[0].addr = {first[i], half};
      sent[0].be = partial_be(i);
      sent[0].data = random_half();
      sent[1].addr = {same_line ? first[i] : second[i], half};
      sent[1].be = partial_be(i + 2);
      sent[1].data = random_half();
      sent[2].addr = {loaded[i], load_half};
      sent[2].be = '1;
      sent[2].data = random_half();
      // queued at a falling edge, a request is driven at the next rising edge
      // and has its handshake one edge later
      @(negedge clk);
      for (int k = 0; k < 3; k++)
        st_directed.push_back(sent[k]);
      repeat (offset) @(posedge clk);
      @(negedge clk);
      ld_directed[port].push_back({loaded[i], load_half});
      drain(400);

      // the handshakes came at edges 0, 1, 2 and the load at the offset
      found = 0;
      foreach (st_events[k])
        if (found < 3) begin
          store_at[found] = st_events[k].at;
          found++;
        end
      load_at = -1;
      foreach (ret_events[k])
        if (ret_events[k].addr == {loaded[i], load_half}) begin
          load_at = ret_events[k].req_at;
          if (!ret_events[k].hit || ret_events[k].err || ret_events[k].data != sent[2].data)
            fail($sformatf("%s: load of A on port %0d returned hit %0d err %0d data %h, S2 wrote %h",
                           case_name, port, ret_events[k].hit, ret_events[k].err, ret_events[k].data,
                           sent[2].data));
          if (ret_events[k].at - ret_events[k].req_at < 9)
            fail($sformatf("%s: load of A returned %0d cycles after its request, before S2 could be read",
                           case_name, ret_events[k].at - ret_events[k].req_at));
          if (latency_low == 0 || ret_events[k].at - ret_events[k].req_at < latency_low)
            latency_low = int'(ret_events[k].at - ret_events[k].req_at);
          if (ret_events[k].at - ret_events[k].req_at > latency_high)
            latency_high = int'(ret_events[k].at - ret_events[k].req_at);
        end
      if (found != 3 || st_events.size() != 3)
        fail($sformatf("%s: %0d store handshakes, expected 3", case_name, st_events.size()));
      else if (store_at[1] != store_at[0] + 1 || store_at[2] != store_at[0] + 2)
        fail($sformatf("%s: store handshakes at %0d, %0d and %0d, not on three edges in a row", case_name,
                       store_at[0], store_at[1], store_at[2]));
      else if (load_at != store_at[0] + offset)
        fail($sformatf("%s: load handshake at %0d, S0 at %0d, expected offset %0d", case_name, load_at,
                       store_at[0], offset));
      else
        $display("%s: S0 %0d S1 %0d S2 %0d load %0d (port %0d, half %0d, %s line)", case_name,
                 store_at[0], store_at[1], store_at[2], load_at, port, half, same_line ? "same" : "other");

      // both partial stores merged in order
      ld_directed[1 - port].push_back({first[i], half});
      ld_directed[port].push_back({second[i], half});
      drain(400);
      case_end();
    end
    $display("store_order: load latency %0d to %0d cycles", latency_low, latency_high);
    check_counters();
  endtask

  // shared lines taken to E or M in place, and fills of resident lines that are dropped
  task automatic test_upgrade();
    line_t      shared[$];
    line_t      line;
    line_t      evictors[$];
    line_t      kept[$];
    line_t      pool[$];
    line_t      warm[$];
    fill_t      fill;
    bit [1:0]   next_state;
    bit [1:0]   way;
    bit [255:0] saved[2];
    longint     notice_at;
    int         before_count;
    int         old_seen;
    int         new_seen;
    int         count;
    bit [1:0]   drop_states[6];
    int         drop_targets[6];

    ret_ready_mode = 0;
    fill_interleave = 0;
    clear_counters();
    for (int k = 0; k < 8; k++)
      shared.push_back(make_line(32'h4000 + k, 'h50 + 3 * k));
    fill_lines(shared, ST_SHARED, 0);
    drain(2000);

    for (int k = 0; k < 8; k++) begin
      line = shared[k];
      next_state = k[0] ? ST_MODIFIED : ST_EXCLUSIVE;
      case_begin($sformatf("upgrade %0d", k));
      ld_directed[0].push_back({line, 1'b0});
      ld_directed[1].push_back({line, 1'b1});
      drain(400);
      way = ret_events.size() != 0 ? ret_events[0].way : 2'd0;
      foreach (ret_events[i])
        if (!ret_events[i].hit || ret_events[i].state != ST_SHARED || ret_events[i].way != way)
          fail($sformatf("%s: line before the upgrade returned hit %0d state %0d way %0d", case_name,
                         ret_events[i].hit, ret_events[i].state, ret_events[i].way));
      saved[0] = model_data(line, 0);
      saved[1] = model_data(line, 1);
      clear_events();

      // the upgrade's own data and poison are dropped
      if (k % 4 == 2) begin
        mem_data[{line, 1'b0}] = random_half();
        mem_data[{line, 1'b1}] = random_half();
      end
      fill.line = line;
      fill.state = next_state;
      fill.poison = (k % 4 == 3) ? 2'b11 : 2'b00;
      fill.force_send = 1;
      for (int i = 0; i < 40; i++) begin
        ld_directed[0].push_back({line, 1'(i)});
        ld_directed[1].push_back({line, 1'(i + 1)});
      end
      wait_clk(3 + k);
      // returns held on one port across the upgrade
      if (k >= 4)
        ret_low_until[k % 2] = cycle + 24;
      request_line(fill);
      drain(1000);

      // one line event, the fill notice in the line's own way
      if (ln_events.size() != 1 || ln_events[0].kind != LN_FILL || ln_events[0].line != line ||
          ln_events[0].way != way)
        fail($sformatf("%s: %0d line events, expected one fill notice in way %0d", case_name,
                       ln_events.size(), way));
      if (co_events.size() != 0)
        fail($sformatf("%s: %0d castout beats for an upgrade", case_name, co_events.size()));
      notice_at = ln_events.size() != 0 ? ln_events[0].at : 64'h7FFFFFFFFFFFFFFF;
      old_seen = 0;
      new_seen = 0;
      foreach (ret_events[i]) begin
        if (!ret_events[i].hit || ret_events[i].err || ret_events[i].way != way ||
            ret_events[i].data != saved[ret_events[i].addr[0]])
          fail($sformatf("%s: load requested at %0d returned hit %0d err %0d way %0d data %h, expected %h",
                         case_name, ret_events[i].req_at, ret_events[i].hit, ret_events[i].err,
                         ret_events[i].way, ret_events[i].data, saved[ret_events[i].addr[0]]));
        if (ret_events[i].state == ST_SHARED) begin
          old_seen++;
          if (ret_events[i].at >= notice_at)
            fail($sformatf("%s: load returned at %0d in state S after the fill notice at %0d", case_name,
                           ret_events[i].at, notice_at));
        end else if (ret_events[i].state == next_state)
          new_seen++;
        else
          fail($sformatf("%s: load returned state %0d", case_name, ret_events[i].state));
      end
      $display("%s: upgrade to state %0d noticed at %0d, %0d returns in S and %0d in the new state",
               case_name, next_state, notice_at, old_seen, new_seen);
      if (old_seen == 0 || new_seen == 0)
        fail($sformatf("%s: loads did not span the upgrade", case_name));

      // stores into the upgraded line, except one M line left clean
      if (k != 7) begin
        learn_ways({line});
        store_one(line, 0, partial_be(k));
        store_one(line, 1, 32'hFFFFFFFF);
        ld_directed[0].push_back({line, 1'b0});
        ld_directed[1].push_back({line, 1'b1});
        drain(400);
      end
      case_end();
    end

    // each upgraded line is alone in way 0 of its set, so one fill per set
    // with only way 0 enabled evicts it
    case_begin("upgrade castouts");
    set_way_disable(4'b1110);
    for (int k = 0; k < 8; k++)
      evictors.push_back(make_line(32'h4100 + k, 'h50 + 3 * k));
    fill_interleave = 1;
    fill_lines(evictors, ST_EXCLUSIVE, 0);
    drain(4000);
    set_way_disable(4'b0000);
    foreach (shared[k]) begin
      count = 0;
      foreach (co_events[i])
        if (co_events[i].line == shared[k])
          count++;
      if (count != 2)
        fail($sformatf("%s: upgraded line %h left with %0d castout beats, expected 2", case_name,
                       shared[k], count));
    end
    case_end();
    check_counters();

    // other fills of resident lines are dropped. L2 misbehaves here and sends
    // lines that nobody requested.
    case_begin("upgrade drops");
    for (int i = 0; i < 3; i++)
      kept.push_back(make_line(32'h4200 + i, 'h90 + i));
    fill_lines({kept[0]}, ST_EXCLUSIVE, 0);
    fill_lines({kept[1]}, ST_MODIFIED, 0);
    fill_lines({kept[2]}, ST_SHARED, 0);
    drain(1000);
    clear_events();
    before_count = expect_fill_dropped;
    drop_states = '{ST_MODIFIED, ST_SHARED, ST_EXCLUSIVE, ST_SHARED, ST_SHARED, ST_EXCLUSIVE};
    drop_targets = '{0, 0, 1, 1, 2, 0};
    for (int i = 0; i < 6; i++) begin
      fill.line = kept[drop_targets[i]];
      fill.state = drop_states[i];
      fill.poison = 2'b00;
      fill.force_send = 1;
      fill_directed.push_back(fill);
      drain(600);
    end
    if (expect_fill_dropped - before_count != 6)
      fail($sformatf("%s: %0d of 6 fills of resident lines expected to drop", case_name,
                     expect_fill_dropped - before_count));
    if (ln_events.size() != 0 || co_events.size() != 0)
      fail($sformatf("%s: %0d line events and %0d castout beats for dropped fills", case_name,
                     ln_events.size(), co_events.size()));
    foreach (kept[i]) begin
      ld_directed[0].push_back({kept[i], 1'b0});
      ld_directed[1].push_back({kept[i], 1'b1});
    end
    drain(400);
    case_end();
    check_counters();

    // the shared line is evicted before the upgrade's lookup, which waits for
    // the other entry's fill notice and then installs the line afresh
    case_begin("upgrade after eviction");
    set_way_disable(4'b1110);
    for (int k = 0; k < 2; k++) begin
      line = make_line(32'h4300 + k, 'hA0 + k);
      fill_lines({line}, ST_SHARED, 0);
      drain(1000);
      clear_events();
      ln_hold = 1;
      fill_lines({make_line(32'h4310 + k, 'hA0 + k)}, ST_EXCLUSIVE, 0);
      count = 0;
      while (ln_valid !== 1'b1 && count < 200) begin
        @(posedge clk);
        count++;
      end
      if (ln_valid !== 1'b1 || ln_kind !== LN_EVICT || ln_addr !== line)
        fail($sformatf("%s: no evict notice of the shared line is presented", case_name));
      mem_data[{line, 1'b0}] = random_half();
      mem_data[{line, 1'b1}] = random_half();
      fill.line = line;
      fill.state = k[0] ? ST_MODIFIED : ST_EXCLUSIVE;
      fill.poison = 2'b00;
      fill.force_send = 1;
      request_line(fill);
      wait_clk(40);
      ln_hold = 0;
      drain(1000);
      if (ln_events.size() != 4 || ln_events[3].kind != LN_FILL || ln_events[3].line != line)
        fail($sformatf("%s: %0d line events, expected the fill notice of the line fourth", case_name,
                       ln_events.size()));
      clear_events();
      ld_directed[0].push_back({line, 1'b0});
      ld_directed[1].push_back({line, 1'b1});
      drain(400);
      foreach (ret_events[i])
        if (!ret_events[i].hit || ret_events[i].state != fill.state ||
            ret_events[i].data != mem_data[{line, ret_events[i].addr[0]}])
          fail($sformatf("%s: line installed again returned hit %0d state %0d data %h", case_name,
                         ret_events[i].hit, ret_events[i].state, ret_events[i].data));
    end
    set_way_disable(4'b0000);
    case_end();
    check_counters();

    // random traffic in which shared lines to be stored to are upgraded
    case_begin("upgrade traffic");
    before_count = upgrade_count;
    pool_of(pool, 16, 6, 7, 16, 32'h4400);
    for (int i = 0; i < pool.size(); i += 2)
      warm.push_back(pool[i]);
    fill_lines(warm, ST_SHARED, 1);
    drain(3000);
    set_pool(pool);
    fill_interleave = 1;
    upgrade_pct = 40;
    ret_ready_mode = 2;
    ln_ready_pct = 70;
    co_ready_pct = 70;
    ld_pct[0] = 70;
    ld_pct[1] = 70;
    st_pct = 30;
    st_partial_pct = 30;
    ld_on[0] = 1;
    ld_on[1] = 1;
    wait_clk(4000);
    drain(8000);
    upgrade_pct = 0;
    ret_ready_mode = 0;
    $display("%s: %0d upgrades", case_name, upgrade_count - before_count);
    if (upgrade_count == before_count)
      fail($sformatf("%s: no shared line was upgraded", case_name));
    case_end();
    check_counters();
  endtask

  // the last load's whole half-line, poisoned words included, against the model
  function automatic void check_exact(input line_t line, input bit half);
    bit [255:0] want;
    int         last;
    want = model_data(line, half);
    last = -1;
    foreach (ret_events[i])
      if (ret_events[i].addr == {line, half})
        last = i;
    if (last < 0)
      fail($sformatf("%s: no return of %h half %0d", case_name, line, half));
    else if (ret_events[last].data != want)
      fail($sformatf("%s: load of %h half %0d returned %h, expected %h", case_name, line, half,
                     ret_events[last].data, want));
  endfunction

  // the poison bit as a data bit of its word's code
  task automatic test_poison_code();
    line_t lines[$];
    line_t line;
    line_t again[$];
    line_t evictors[$];
    fill_t fill;
    int    data_bits[5];

    data_bits = '{0, 37, 83, 84, 127};

    pool_of(lines, 8, 1, 8, 1, 32'hD00);
    fill_lines(lines, ST_EXCLUSIVE, 0);
    wait_present(lines, 2000);
    learn_ways(lines);
    clear_counters();

    // injection reaches bits 274 and 275 and nothing above
    case_begin("poison index");
    apb_write(REG_INJECT, {1'b0, 6'b0, 9'd0, 1'b1, 6'b0, 9'd276}, 1'b1);
    apb_write(REG_INJECT, {1'b1, 6'b0, 9'd300, 1'b0, 6'b0, 9'd0}, 1'b1);
    apb_write(REG_INJECT, {1'b1, 6'b0, 9'd511, 1'b1, 6'b0, 9'd274}, 1'b1);
    apb_expect(REG_STATUS, 32'h0, 32'h4);
    inject(1, 275, 0, 400);
    apb_expect(REG_INJECT, {1'b0, 6'b0, 9'd400, 1'b1, 6'b0, 9'd275}, '1);
    store_one(lines[0], 0, 32'hFFFFFFFF);
    load_one(lines[0], 0);
    expect_log(REG_CE_LOG, lines[0], 0, 1, POISON_COLUMN);
    case_end();

    // a single flip of a good word's poison bit is corrected
    case_begin("poison single");
    for (int h = 0; h < 2; h++)
      for (int w = 0; w < 2; w++) begin
        line = lines[1 + 2 * h + w];
        apb_write(REG_CE_LOG, 32'h0, 1'b0);
        inject(1, 274 + w, 0, 0);
        store_one(line, 1'(h), 32'hFFFFFFFF);
        load_one(line, 1'(h));
        expect_log(REG_CE_LOG, line, 1'(h), 1'(w), POISON_COLUMN);
        check_exact(line, 1'(h));
      end
    foreach (ret_events[i])
      if (ret_events[i].err)
        fail($sformatf("%s: load of a word with its poison bit flipped returned err", case_name));
    case_end();
    check_counters();

    // a poisoned reload whose poison bit the injection flips stays poisoned
    case_begin("poison reload");
    for (int k = 0; k < 3; k++) begin
      line = make_line(32'hD80 + k, 40 + k);
      apb_write(REG_UE_LOG, 32'h0, 1'b0);
      case (k)
        0: inject(1, 274, 0, 0);
        1: inject(1, 275, 0, 0);
        default: inject(1, 274, 1, 275);
      endcase
      fill.line = line;
      fill.state = ST_EXCLUSIVE;
      fill.poison = 2'b11;
      fill.force_send = 0;
      request_line(fill);
      drain(1000);
      apb_expect(REG_STATUS, 32'h0, 32'h4);
      load_one(line, 0);
      load_one(line, 1);
      expect_log(REG_UE_LOG, line, 0, 0, k == 1 ? 9'h0 : POISON_COLUMN);
      check_exact(line, 0);
      check_exact(line, 1);
    end
    foreach (ret_events[i])
      if (!ret_events[i].err)
        fail($sformatf("%s: load of a poisoned reload returned no err", case_name));
    case_end();
    check_counters();

    // partial stores into a poisoned word, then a flip of its poison bit
    case_begin("poison partial");
    line = make_line(32'hD90, 44);
    fill.line = line;
    fill.state = ST_EXCLUSIVE;
    fill.poison = 2'b01;
    fill.force_send = 0;
    request_line(fill);
    drain(1000);
    learn_ways({line});
    store_one(line, 0, 32'h0000FFFF);
    apb_write(REG_UE_LOG, 32'h0, 1'b0);
    load_one(line, 0);
    expect_log(REG_UE_LOG, line, 0, 0, 9'h0);
    check_exact(line, 0);
    inject(1, 274, 0, 0);
    store_one(line, 0, 32'hFF000000);
    apb_write(REG_UE_LOG, 32'h0, 1'b0);
    clear_events();
    load_one(line, 0);
    expect_log(REG_UE_LOG, line, 0, 0, POISON_COLUMN);
    check_exact(line, 0);
    if (ret_events.size() != 1 || !ret_events[0].err)
      fail($sformatf("%s: poisoned word with its poison bit flipped read as good", case_name));
    store_one(line, 0, 32'hFFFFFFFF);
    load_one(line, 0);
    case_end();
    check_counters();

    // partial stores into a word with a double error in its check bits
    case_begin("poison uncorrectable");
    line = lines[5];
    apb_write(REG_UE_LOG, 32'h0, 1'b0);
    inject(1, 265, 1, 266);
    store_one(line, 1, 32'hFFFFFFFF);
    load_one(line, 1);
    expect_log(REG_UE_LOG, line, 1, 1, 9'h003);
    store_one(line, 1, 32'h000000FF);
    apb_write(REG_UE_LOG, 32'h0, 1'b0);
    load_one(line, 1);
    expect_log(REG_UE_LOG, line, 1, 1, 9'h0);
    check_exact(line, 1);
    inject(1, 275, 0, 0);
    store_one(line, 1, 32'h0000FF00);
    apb_write(REG_UE_LOG, 32'h0, 1'b0);
    load_one(line, 1);
    expect_log(REG_UE_LOG, line, 1, 1, POISON_COLUMN);
    check_exact(line, 1);
    // a partial store over every byte of the word
    store_one(line, 1, 32'hFFFF0000);
    apb_write(REG_UE_LOG, 32'h0, 1'b0);
    clear_events();
    load_one(line, 1);
    expect_log(REG_UE_LOG, line, 1, 1, 9'h0);
    check_exact(line, 1);
    if (ret_events.size() != 1 || !ret_events[0].err)
      fail($sformatf("%s: partial store over every byte of a poisoned word cleared it", case_name));
    store_one(line, 1, 32'hFFFFFFFF);
    load_one(line, 1);
    case_end();
    check_counters();

    // the poison bit in single and double flips of both words of both halves
    case_begin("poison positions");
    for (int h = 0; h < 2; h++)
      for (int w = 0; w < 2; w++) begin
        int poison_bit;
        poison_bit = 274 + w;
        arm_inject(poison_bit, poison_bit);
        flip_store(lines[w + 2 * h], 1'(h), 1'b1);
        for (int pick = 0; pick < 4; pick++) begin
          arm_inject(poison_bit, check_partner(poison_bit, pick));
          flip_store(lines[(pick + w) % 4], 1'(h), 1'b1);
        end
        for (int j = 0; j < 5; j++) begin
          arm_inject(poison_bit, 128 * w + data_bits[j]);
          flip_store(lines[4 + j % 4], 1'(h), 1'b1);
        end
        arm_inject(poison_bit, 274 + (1 - w));
        flip_store(lines[4 + w], 1'(h), 1'b1);
      end
    drain(2000);
    case_end();
    check_counters();

    // castouts and refills of flipped poison bits, each line alone in way 0
    case_begin("poison castout");
    line = lines[6];
    inject(1, 274, 0, 0);
    store_one(line, 0, 32'hFFFFFFFF);
    inject(1, 265, 1, 266);
    store_one(line, 1, 32'hFFFFFFFF);
    inject(1, 275, 0, 0);
    store_one(line, 1, 32'h00FF00FF);
    set_way_disable(4'b1110);
    for (int s = 0; s < 8; s++)
      evictors.push_back(make_line(32'hDC0, 8 + s));
    evictors.push_back(make_line(32'hDC0, 44));
    fill_interleave = 1;
    fill_lines(evictors, ST_EXCLUSIVE, 0);
    drain(4000);
    foreach (co_events[i])
      if (co_events[i].line == line && co_events[i].poison != co_events[i].half)
        fail($sformatf("%s: castout of half %0d with co_poison %0d", case_name, co_events[i].half,
                       co_events[i].poison));
    again = {lines[5], line, make_line(32'hD90, 44)};
    fill_lines(again, ST_EXCLUSIVE, 0);
    drain(2000);
    set_way_disable(4'b0000);
    clear_events();
    foreach (again[i]) begin
      ld_directed[0].push_back({again[i], 1'b0});
      ld_directed[1].push_back({again[i], 1'b1});
    end
    drain(800);
    foreach (ret_events[i])
      if (ret_events[i].addr[40:1] == line && ret_events[i].err != ret_events[i].addr[0])
        fail($sformatf("%s: refilled half %0d returned err %0d", case_name, ret_events[i].addr[0],
                       ret_events[i].err));
    case_end();
    check_counters();
  endtask

  // every tag bit high and low in both copies
  task automatic test_tag_bits();
    line_t  lines[$];
    line_t  evictors[$];
    store_t store;

    for (int b = 0; b < 32; b++) begin
      lines.push_back(make_line(32'(1) << b, 8 * b + b % 4));
      lines.push_back(make_line(~(32'(1) << b), 8 * b + 4 + (b + 1) % 4));
    end
    fill_lines(lines, ST_EXCLUSIVE, 0);
    wait_present(lines, 4000);
    learn_ways(lines);
    foreach (lines[i]) begin
      ld_directed[0].push_back({lines[i], 1'(i)});
      ld_directed[1].push_back({lines[i], 1'(i + 1)});
    end
    drain(2000);

    foreach (lines[i]) begin
      store.addr = {lines[i], 1'(i / 2)};
      store.be = (i % 3 == 0) ? 32'hFFFFFFFF : partial_be(i);
      store.data = random_half();
      st_directed.push_back(store);
    end
    drain(2000);

    // with ways 1 to 3 disabled, one fill per set evicts the line in way 0
    set_way_disable(4'b1110);
    foreach (lines[i])
      evictors.push_back(make_line(32'hE000 + i, set_of(lines[i])));
    fill_lines(evictors, ST_EXCLUSIVE, 0);
    drain(6000);
    set_way_disable(4'b0000);
    foreach (lines[i])
      if (line_phase(lines[i]) != ABSENT)
        fail($sformatf("line %h is still held after a fill of its set with one way enabled", lines[i]));
    check_counters();
  endtask

  // pseudo-LRU order in full sets
  task automatic test_victim_order();
    line_t lines[$];
    line_t in_way[4];
    line_t newcomer;
    int    set;
    int    u;
    int    v;
    int    w;
    int    port;
    int    count;

    for (int s = 0; s < 2; s++) begin
      set = 8'h35 + 8'h41 * s;
      lines.delete();
      pool_of(lines, 1, 4, set, 1, 32'hE100 + 32'h10 * s);
      fill_lines(lines, ST_EXCLUSIVE, 0);
      wait_present(lines, 2000);
      learn_ways(lines);
      count = 0;
      foreach (lines[i])
        if (known_way.exists(lines[i])) begin
          in_way[known_way[lines[i]]] = lines[i];
          count++;
        end
      if (count != 4)
        fail($sformatf("victim_order: four fills of set %0d gave %0d known ways", set, count));

      // Touches of u, its partner v and then w in the other pair leave the tree
      // pointing at v's pair and, inside it, away from v, so the victim is u.
      for (int c = 0; c < 16; c++) begin
        v = c % 4;
        u = v ^ 1;
        port = (c / 4) % 2;
        w = (v < 2 ? 2 : 0) + (c / 8) % 2;
        case_begin($sformatf("victim_order set %0d touches %0d %0d %0d, port %0d for %0d", set, u, v, w,
                             port, v));
        ld_directed[1 - port].push_back({in_way[u], 1'b0});
        drain(200);
        ld_directed[port].push_back({in_way[v], 1'b1});
        drain(200);
        ld_directed[c % 2].push_back({in_way[w], 1'(c)});
        drain(200);
        newcomer = make_line(32'hE140 + 32'h20 * s + c, set);
        fill_one(newcomer);
        drain(1000);
        count = 0;
        foreach (ln_events[i])
          if (ln_events[i].kind == LN_EVICT) begin
            count++;
            if (ln_events[i].way != 2'(u) || ln_events[i].line != in_way[u])
              fail($sformatf("%s: victim %h in way %0d, expected %h in way %0d", case_name,
                             ln_events[i].line, ln_events[i].way, in_way[u], u));
          end
        if (count != 1)
          fail($sformatf("%s: %0d evict notices, expected 1", case_name, count));
        in_way[u] = newcomer;
        case_end();
      end
    end

    // One pattern per round in every set, because each set has its own tree.
    // Ways u and w are touched on one port and v on the other.
    begin
      line_t grid[256][4];
      line_t all[$];
      line_t newcomers[$];
      int    order[4][3];

      order = '{'{0, 1, 2}, '{1, 0, 3}, '{2, 3, 1}, '{3, 2, 0}};
      for (int t = 0; t < 4; t++)
        pool_of(all, 256, 1, 0, 1, 32'hE800 + t);
      fill_lines(all, ST_EXCLUSIVE, 0);
      drain(30000);
      learn_ways(all);
      count = 0;
      foreach (all[i])
        if (known_way.exists(all[i])) begin
          grid[set_of(all[i])][known_way[all[i]]] = all[i];
          count++;
        end
      if (count != all.size())
        fail($sformatf("victim_order: %0d of %0d lines have a known way", count, all.size()));

      for (int r = 0; r < 4; r++) begin
        u = order[r][0];
        v = order[r][1];
        w = order[r][2];
        port = r % 2;
        case_begin($sformatf("victim_order round %0d touches %0d %0d %0d in every set", r, u, v, w));
        for (int s = 0; s < 256; s++)
          ld_directed[port].push_back({grid[s][u], 1'(s)});
        drain(2000);
        for (int s = 0; s < 256; s++)
          ld_directed[1 - port].push_back({grid[s][v], 1'(s)});
        drain(2000);
        for (int s = 0; s < 256; s++)
          ld_directed[port].push_back({grid[s][w], 1'(s)});
        drain(2000);
        newcomers.delete();
        pool_of(newcomers, 256, 1, 0, 1, 32'hE810 + r);
        fill_lines(newcomers, ST_EXCLUSIVE, 0);
        drain(20000);
        count = 0;
        foreach (ln_events[i])
          if (ln_events[i].kind == LN_EVICT) begin
            count++;
            if (ln_events[i].way != 2'(u) || ln_events[i].line != grid[set_of(ln_events[i].line)][u])
              fail($sformatf("%s: victim %h in way %0d, expected %h in way %0d", case_name, ln_events[i].line,
                             ln_events[i].way, grid[set_of(ln_events[i].line)][u], u));
          end
        if (count != 256)
          fail($sformatf("%s: %0d evict notices, expected 256", case_name, count));
        foreach (newcomers[i])
          grid[set_of(newcomers[i])][u] = newcomers[i];
        case_end();
      end
    end
    check_counters();
  endtask

  // victim lookups beside one busy load port
  task automatic test_lookup_copy();
    line_t hot[$];
    line_t cold[$];
    int    waited;

    pool_of(hot, 16, 1, 0, 4, 32'hE200);
    pool_of(hot, 16, 1, 1, 4, 32'hE200);
    fill_lines(hot, ST_EXCLUSIVE, 0);
    wait_present(hot, 3000);
    ret_ready_mode = 0;

    for (int busy = 0; busy < 2; busy++) begin
      cold.delete();
      pool_of(cold, 8, 1, 2 + busy, 4, 32'hE300 + 32'h10 * busy);
      clear_counters();
      ld_lines[busy] = hot;
      ld_pct[busy] = 100;
      ld_on[busy] = 1;
      wait_clk(20);
      foreach (cold[i]) begin
        fill_one(cold[i]);
        waited = 0;
        while (!(cur_inc.exists(cold[i]) && inc_noticed[cur_inc[cold[i]]]) && waited < 400) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 400)
          fail($sformatf("lookup_copy: no fill notice of %h beside loads on port %0d", cold[i], busy));
        wait_clk(4);
      end
      stop_traffic();
      drain(1000);
      wait_clk(16);
      apb_expect(busy ? REG_LOSE_LOAD1 : REG_LOSE_LOAD0, 32'(cold.size()), '1);
      apb_expect(busy ? REG_LOSE_LOAD0 : REG_LOSE_LOAD1, 0, '1);
      apb_expect(REG_LOSE_RELOAD, 0, '1);
    end

    // Port 1 stays busy and never loses, so copy 1 takes the new tag only when
    // the write is forced. Port 0 hits first, and port 1's loads of the other
    // half in the meantime must hit too.
    cold.delete();
    pool_of(cold, 2, 4, 34, 4, 32'hE320);
    ld_lines[1] = hot;
    ld_pct[1] = 100;
    ld_on[1] = 1;
    wait_clk(20);
    foreach (cold[i]) begin
      case_begin($sformatf("lookup_copy pending tag %h", cold[i]));
      fill_one(cold[i]);
      waited = 0;
      while (line_phase(cold[i]) == ABSENT && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      repeat (4) @(posedge clk);
      for (int c = 0; c < 16; c++) begin
        @(negedge clk);
        if (c < 2)
          ld_directed[0].push_back({cold[i], 1'b0});
        else
          ld_directed[1].push_back({cold[i], 1'b1});
      end
      waited = 0;
      while (!(inc_noticed[cur_inc[cold[i]]] && ld_directed[0].size() == 0 && ld_directed[1].size() == 0) &&
             waited < 400) begin
        @(posedge clk);
        waited++;
      end
      wait_clk(12);
      check_hit_then_hit(cold[i]);
      case_end();
    end
    stop_traffic();
    drain(1000);
    check_counters();
  endtask

  // With returns taken at once, a load is granted six edges before its return.
  // A line that one load has hit must hit for every later grant.
  function automatic void check_hit_then_hit(input line_t line);
    longint first_hit;
    int     hits;
    first_hit = -1;
    hits = 0;
    foreach (ret_events[i])
      if (ret_events[i].addr[40:1] == line && ret_events[i].hit) begin
        hits++;
        if (first_hit < 0 || ret_events[i].at - 6 < first_hit)
          first_hit = ret_events[i].at - 6;
      end
    if (hits == 0)
      fail($sformatf("%s: no load of %h hit", case_name, line));
    foreach (ret_events[i])
      if (ret_events[i].addr[40:1] == line && !ret_events[i].hit && ret_events[i].at - 6 > first_hit)
        fail($sformatf("%s: port %0d load of %h granted at %0d missed, a load granted at %0d hit", case_name,
                       ret_events[i].port, line, ret_events[i].at - 6, first_hit));
  endfunction

  // store and load at equal age
  task automatic test_store_age();
    line_t  lines[$];
    store_t sent[2];
    longint store_at[2];
    longint load_at;
    longint ret_at;
    line_t  first;
    line_t  second;
    line_t  loaded;
    int     port;
    int     found;
    int     cases[2];

    for (int b = 0; b < 4; b++)
      for (int r = 0; r < 3; r++)
        lines.push_back(make_line(32'hE500 + b, (5 + 4 * r) * 4 + b));
    fill_lines(lines, ST_EXCLUSIVE, 0);
    wait_present(lines, 2000);
    learn_ways(lines);
    ret_ready_mode = 0;
    clear_counters();
    cases = '{0, 0};

    for (int i = 0; i < 16; i++) begin
      bit half;
      port = i % 2;
      half = 1'((i / 2) % 2);
      first = lines[3 * (i / 4)];
      second = lines[3 * (i / 4) + 1];
      loaded = lines[3 * (i / 4) + 2];
      case_begin($sformatf("store_age %0d", i));
      sent[0].addr = {first, half};
      sent[0].be = partial_be(i);
      sent[0].data = random_half();
      sent[1].addr = {second, half};
      sent[1].be = (i / 8) ? partial_be(i + 1) : 32'hFFFFFFFF;
      sent[1].data = random_half();

      // handshakes at edges 0, 2 and 2
      @(negedge clk);
      st_directed.push_back(sent[0]);
      repeat (2) @(posedge clk);
      @(negedge clk);
      st_directed.push_back(sent[1]);
      ld_directed[port].push_back({loaded, half});
      drain(400);

      found = 0;
      foreach (st_events[k])
        if (found < 2) begin
          store_at[found] = st_events[k].at;
          found++;
        end
      load_at = -1;
      ret_at = -1;
      foreach (ret_events[k])
        if (ret_events[k].addr == {loaded, half}) begin
          load_at = ret_events[k].req_at;
          ret_at = ret_events[k].at;
        end
      if (found != 2 || store_at[1] != store_at[0] + 2 || load_at != store_at[0] + 2)
        fail($sformatf("%s: handshakes of stores at %0d and %0d, load at %0d, not at edges 0, 2 and 2",
                       case_name, store_at[0], store_at[1], load_at));
      else if (ret_at - load_at != 9)
        fail($sformatf("%s: load on port %0d returned %0d cycles after its request, expected 9", case_name,
                       port, ret_at - load_at));
      cases[port]++;
      case_end();
    end
    wait_clk(16);
    apb_expect(REG_LOSE_STORE, 32'(cases[0] + cases[1]), '1);
    apb_expect(REG_LOSE_LOAD0, 32'(2 * cases[0]), '1);
    apb_expect(REG_LOSE_LOAD1, 32'(2 * cases[1]), '1);

    // every store landed, in order
    foreach (lines[i]) begin
      ld_directed[0].push_back({lines[i], 1'b0});
      ld_directed[1].push_back({lines[i], 1'b1});
    end
    drain(800);
    check_counters();
  endtask

  // A request is granted at once when no other request wants its sub-bank,
  // however old the requests that wait for other sub-banks.
  task automatic test_free_grant();
    line_t  lines[$];
    line_t  hot[$];
    line_t  full[$];
    line_t  fresh[$];
    line_t  near[2];
    line_t  apart;
    store_t store;
    longint first_at;
    longint want;
    int     port0;
    int     waited;

    for (int b = 0; b < 4; b++)
      for (int t = 0; t < 2; t++)
        lines.push_back(make_line(32'hE800 + t, 25 * 4 + b));
    fill_lines(lines, ST_EXCLUSIVE, 0);
    wait_present(lines, 2000);
    learn_ways(lines);
    ret_ready_mode = 0;
    clear_counters();

    // Loads of both ports meet on one sub-bank at edge 0, so port 1's load
    // waits there in cycle 2. Then a load of port 0 to another bank comes at
    // edge 1, or a full store to another bank at edge 1, or a second load of
    // port 0 to the same sub-bank at edge 1, which loses cycle 2 to port 1,
    // and a full store to another bank at edge 2.
    for (int i = 0; i < 24; i++) begin
      int kind;
      bit half;
      int bank;
      kind = i % 3;
      bank = (i / 3) % 4;
      half = 1'(i / 12);
      near[0] = lines[2 * bank];
      near[1] = lines[2 * bank + 1];
      apart = lines[2 * ((bank + 2) % 4) + 1];
      case_begin($sformatf("free_grant %0d", i));
      store.addr = {apart, !half};
      store.be = 32'hFFFFFFFF;
      store.data = random_half();
      @(negedge clk);
      ld_directed[0].push_back({near[0], half});
      ld_directed[1].push_back({near[1], half});
      if (kind == 0)
        ld_directed[0].push_back({apart, !half});
      if (kind == 2)
        ld_directed[0].push_back({near[0], half});
      @(posedge clk);
      @(negedge clk);
      if (kind == 1)
        st_directed.push_back(store);
      @(posedge clk);
      @(negedge clk);
      if (kind == 2)
        st_directed.push_back(store);
      drain(400);

      first_at = ret_events.size() ? ret_events[0].req_at : -1;
      if (ret_events.size() != ((kind == 1) ? 2 : 3))
        fail($sformatf("%s: %0d returns, expected %0d", case_name, ret_events.size(), (kind == 1) ? 2 : 3));
      if (kind != 0 && (st_events.size() != 1 || st_events[0].at != first_at + kind))
        fail($sformatf("%s: the store's handshake is not at edge %0d", case_name, kind));
      port0 = 0;
      foreach (ret_events[k]) begin
        if (ret_events[k].port)
          want = 8;
        else if (port0 == 0)
          want = 7;
        else
          want = (kind == 0) ? 7 : 8;
        if (ret_events[k].req_at != first_at + ((ret_events[k].port == 0 && port0 == 1) ? 1 : 0))
          fail($sformatf("%s: load of %h on port %0d not at its edge", case_name, ret_events[k].addr,
                         ret_events[k].port));
        else if (ret_events[k].at - ret_events[k].req_at != want)
          fail($sformatf("%s: load of %h on port %0d returned %0d cycles after its request, expected %0d",
                         case_name, ret_events[k].addr, ret_events[k].port,
                         ret_events[k].at - ret_events[k].req_at, want));
        if (!ret_events[k].port)
          port0++;
      end
      case_end();
    end
    wait_clk(16);
    apb_expect(REG_LOSE_STORE, 0, '1);
    apb_expect(REG_LOSE_LOAD0, 8, '1);
    apb_expect(REG_LOSE_LOAD1, 24, '1);

    // Castouts and reloads in bank 3, one line at a time, beside loads and
    // stores that contend for the sub-banks of bank 0 in every cycle, so that
    // an older load or store nearly always waits there. Nothing else wants
    // bank 3, so neither requester may lose a cycle.
    for (int s = 0; s < 8; s++)
      hot.push_back(make_line(32'hE820, 4 * s));
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 4; t++)
        full.push_back(make_line(32'hE840 + t, 4 * s + 3));
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 2; t++)
        fresh.push_back(make_line(32'hE860 + t, 4 * s + 3));
    fill_lines(hot, ST_EXCLUSIVE, 0);
    fill_lines(full, ST_MODIFIED, 0);
    wait_present(hot, 3000);
    wait_present(full, 3000);
    learn_ways(hot);
    clear_counters();
    set_pool(hot);
    ld_pct[0] = 100;
    ld_pct[1] = 100;
    st_pct = 60;
    st_partial_pct = 0;
    ld_on[0] = 1;
    ld_on[1] = 1;
    wait_clk(20);
    foreach (fresh[i]) begin
      fill_one(fresh[i]);
      waited = 0;
      while (!(cur_inc.exists(fresh[i]) && inc_noticed[cur_inc[fresh[i]]]) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 1000)
        fail($sformatf("free_grant: no fill notice of %h", fresh[i]));
    end
    stop_traffic();
    drain(2000);
    wait_clk(16);
    apb_expect(REG_LOSE_CASTOUT, 0, '1);
    apb_expect(REG_LOSE_RELOAD, 0, '1);

    // A reload in bank 3 beside a castout read that waits in bank 0. Both
    // ports load half 0 of bank 0 lines, so the castout read of a victim's
    // half 0 waits there for the loads ahead of it. The victim's evict notice
    // is released at a sweep of offsets from the last beat of a line that
    // goes to an invalid way in bank 3. L2 holds the castouts, so the victims'
    // own reloads wait, and LOSE_RELOAD must not move until L2 takes them.
    set_way_disable(4'b1110);
    hot.delete();
    full.delete();
    fresh.delete();
    for (int r = 0; r < 20; r++) begin
      full.push_back(make_line(32'hE880, 4 * (40 + r)));
      fresh.push_back(make_line(32'hE881, 4 * (40 + r)));
      fresh.push_back(make_line(32'hE882, 4 * (40 + r) + 3));
    end
    for (int s = 0; s < 8; s++)
      hot.push_back(make_line(32'hE883, 4 * (30 + s)));
    fill_lines(full, ST_MODIFIED, 0);
    fill_lines(hot, ST_EXCLUSIVE, 0);
    wait_present(full, 3000);
    wait_present(hot, 3000);
    ld_lines[0] = hot;
    ld_lines[1] = hot;
    ld_half = 0;
    l2_directed = 1;
    for (int r = 0; r < 20; r++) begin
      bit [31:0] lose_start;
      bit [31:0] lose_end;
      line_t     victim_line;
      line_t     other_line;
      victim_line = fresh[2 * r];
      other_line = fresh[2 * r + 1];
      read_counter(REG_LOSE_RELOAD, lose_start);
      ld_on[0] = 1;
      ld_on[1] = 1;
      ln_hold = 1;
      co_low_until = 64'h7FFFFFFFFFFFFFFF;
      wait_clk(8);
      beat_directed.push_back(beat_of(victim_line, 0, 0));
      beat_directed.push_back(beat_of(victim_line, 1, 1));
      waited = 0;
      while (!(ln_valid === 1'b1 && ln_kind == LN_EVICT) && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (r < 8) begin
        ln_hold = 0;
        wait_clk(8 - r);
      end
      beat_directed.push_back(beat_of(other_line, 0, 0));
      beat_directed.push_back(beat_of(other_line, 1, 1));
      if (r >= 8) begin
        wait_clk(r - 8);
        ln_hold = 0;
      end
      waited = 0;
      while (!(cur_inc.exists(other_line) && inc_noticed[cur_inc[other_line]]) && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 400)
        fail($sformatf("free_grant: no fill notice of %h", other_line));
      wait_clk(24);
      ld_on[0] = 0;
      ld_on[1] = 0;
      wait_clk(24);
      read_counter(REG_LOSE_RELOAD, lose_end);
      if (lose_end != lose_start)
        fail($sformatf("free_grant: LOSE_RELOAD rose by %0d with one reload in bank 3 and castouts held, offset %0d",
                       lose_end - lose_start, r - 8));
      co_low_until = 0;
      drain(2000);
    end
    l2_directed = 0;
    ld_half = 2;
    check_counters();
  endtask

  // loads of both ports held back by two partial stores, then granted oldest first
  task automatic test_age_order();
    line_t  lines[$];
    line_t  target;
    line_t  loaded[2];
    store_t sent[2];
    longint store_at[2];
    longint req_at[2][2];
    longint latency[2][2];
    longint expected;
    int     older;
    int     found;
    int     count[2];
    int     rank;

    for (int b = 0; b < 4; b++)
      for (int t = 0; t < 3; t++)
        lines.push_back(make_line(32'hE700 + t, 23 * 4 + b));
    fill_lines(lines, ST_EXCLUSIVE, 0);
    wait_present(lines, 2000);
    learn_ways(lines);
    ret_ready_mode = 0;
    clear_counters();

    for (int i = 0; i < 16; i++) begin
      bit half;
      int bank;
      bank = i % 4;
      half = 1'((i / 4) % 2);
      older = (i < 8) ? 1 : 0;
      target = lines[3 * bank];
      loaded[older] = lines[3 * bank + 1];
      loaded[!older] = lines[3 * bank + 2];
      case_begin($sformatf("age_order %0d", i));
      for (int k = 0; k < 2; k++) begin
        sent[k].addr = {target, half};
        sent[k].be = partial_be(i + k);
        sent[k].data = random_half();
      end

      // stores at edges 0 and 1, the older port's loads at 1 and 2, the other port's at 2 and 3
      @(negedge clk);
      st_directed.push_back(sent[0]);
      st_directed.push_back(sent[1]);
      @(posedge clk);
      @(negedge clk);
      repeat (2) ld_directed[older].push_back({loaded[older], half});
      @(posedge clk);
      @(negedge clk);
      repeat (2) ld_directed[!older].push_back({loaded[!older], half});
      drain(400);

      found = 0;
      foreach (st_events[k])
        if (found < 2) begin
          store_at[found] = st_events[k].at;
          found++;
        end
      count = '{0, 0};
      foreach (ret_events[k]) begin
        int p;
        p = ret_events[k].port;
        if (count[p] < 2) begin
          req_at[p][count[p]] = ret_events[k].req_at;
          latency[p][count[p]] = ret_events[k].at - ret_events[k].req_at;
        end
        count[p]++;
      end
      if (found != 2 || count[0] != 2 || count[1] != 2 || store_at[1] != store_at[0] + 1 ||
          req_at[older][0] != store_at[0] + 1 || req_at[older][1] != store_at[0] + 2 ||
          req_at[!older][0] != store_at[0] + 2 || req_at[!older][1] != store_at[0] + 3)
        fail($sformatf("%s: handshakes not at edges 0 and 1 for the stores, 1 and 2 for port %0d, 2 and 3 for port %0d",
                       case_name, older, !older));
      else
        for (int p = 0; p < 2; p++)
          for (int n = 0; n < 2; n++) begin
            // The second store is granted at edge 4 and keeps loads of its
            // row off the sub-bank up to edge 6, so the loads go one per
            // cycle from edge 7, oldest first and port 0 first at equal age.
            // A load returns six edges after its grant.
            rank = 0;
            for (int q = 0; q < 2; q++)
              for (int m = 0; m < 2; m++)
                if (req_at[q][m] < req_at[p][n] || (req_at[q][m] == req_at[p][n] && q < p))
                  rank++;
            expected = store_at[0] + 7 + rank + 6 - req_at[p][n];
            if (latency[p][n] != expected)
              fail($sformatf("%s: load %0d on port %0d returned %0d cycles after its request, expected %0d",
                             case_name, n, p, latency[p][n], expected));
          end
      case_end();
    end
    wait_clk(16);
    apb_expect(REG_LOSE_STORE, 32'd32, '1);
    check_counters();
  endtask

  // two copies of a line, one edge apart, which only a misbehaving L2 sends
  task automatic test_fill_copies();
    line_t filler;
    line_t copied;
    line_t twice[$];
    line_t hot[2][$];
    line_t copies[$];
    beat_t beat;
    int    first;
    int    second;
    int    waited;

    l2_directed = 1;
    for (int k = 0; k < 4; k++) begin
      filler = make_line(32'hE600 + k, 8'h50 + k);
      copied = make_line(32'hE610 + k, 8'h58 + k);
      case_begin($sformatf("fill_copies %0d", k));

      // The filler's last beat leaves no entry free, so the copies' last beats
      // wait for its notice and then go on consecutive edges.
      if (k % 2 == 0)
        beat_directed.push_back(beat_of(filler, 0, 0));
      beat = beat_of(copied, 0, 0);
      beat.state = (k < 2) ? ST_EXCLUSIVE : ST_MODIFIED;
      beat_directed.push_back(beat);
      if (k % 2 == 1)
        beat_directed.push_back(beat_of(filler, 0, 0));
      beat = beat_of(copied, 1, 0);
      beat.state = ST_SHARED;
      beat_directed.push_back(beat);
      beat_directed.push_back(beat_of(filler, 1, 1));
      beat_directed.push_back(beat_of(copied, 1, 1));
      beat_directed.push_back(beat_of(copied, 0, 1));
      drain(1000);
      twice.delete();
      twice.push_back(copied);
      learn_ways(twice);
      if (!known_way.exists(copied))
        fail($sformatf("%s: line %h does not return the state of the copy completed first", case_name,
                       copied));
      case_end();
    end
    l2_directed = 0;

    // Both load ports hit in every cycle, so a victim lookup waits for its
    // forced tag cycle and both copies are complete before either looks up.
    // The first beats take the entries in order, so the copy completed first
    // sits in each entry in turn, with the other copy in each other entry.
    for (int s = 0; s < 16; s++)
      for (int p = 0; p < 2; p++)
        hot[p].push_back(make_line(32'hE620, 4 * s + p));
    fill_lines(hot[0], ST_EXCLUSIVE, 0);
    fill_lines(hot[1], ST_EXCLUSIVE, 0);
    wait_present(hot[0], 3000);
    wait_present(hot[1], 3000);
    ret_ready_mode = 0;
    for (int p = 0; p < 2; p++) begin
      ld_lines[p] = hot[p];
      ld_pct[p] = 100;
      ld_on[p] = 1;
    end
    wait_clk(20);
    l2_directed = 1;
    for (int k = 0; k < 6; k++) begin
      first = k / 2;
      second = (first + 1 + k % 2) % 3;
      filler = make_line(32'hE630 + k, 8'h82 + 4 * k);
      copied = make_line(32'hE640 + k, 8'h83 + 4 * k);
      copies.push_back(copied);
      case_begin($sformatf("fill_copies entries %0d then %0d", first, second));
      for (int e = 0; e < 3; e++) begin
        if (e == first) begin
          beat = beat_of(copied, 0, 0);
          beat.state = (k % 2 == 0) ? ST_EXCLUSIVE : ST_MODIFIED;
        end else if (e == second) begin
          beat = beat_of(copied, 1, 0);
          beat.state = ST_SHARED;
        end else
          beat = beat_of(filler, 0, 0);
        beat_directed.push_back(beat);
      end
      beat_directed.push_back(beat_of(filler, 1, 1));
      beat_directed.push_back(beat_of(copied, 1, 1));
      beat_directed.push_back(beat_of(copied, 0, 1));
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (!(l2_idle() && fills_unnoticed() == 0 && ln_valid !== 1'b1) && waited < 1500);
      if (waited >= 1500)
        fail($sformatf("%s: the copies of %h got no fill notice beside loads on both ports", case_name,
                       copied));
      // the dropped copy frees its entry after a lookup of its own
      wait_clk(64);
      case_end();
    end
    l2_directed = 0;
    stop_traffic();
    drain(1000);
    learn_ways(copies);
    foreach (copies[i])
      if (!known_way.exists(copies[i]))
        fail($sformatf("fill_copies: line %h does not return the state of the copy completed first, with both copies waiting for the lookup",
                       copies[i]));
    check_counters();
  endtask

  // UE_LOG reads across a core reset
  task automatic test_log_reset();
    line_t     line;
    fill_t     fill;
    bit [31:0] logged;
    bit [31:0] data;
    bit        err;
    int        kept;
    int        cleared;

    kept = 0;
    cleared = 0;
    for (int offset = 0; offset < 32; offset++) begin
      line = make_line(32'hE700 + offset, 8'h6B);
      fill.line = line;
      fill.state = ST_EXCLUSIVE;
      fill.poison = 2'b11;
      fill.force_send = 0;
      request_line(fill);
      drain(1000);
      load_one(line, 1'(offset));
      wait_clk(16);
      apb_read(REG_UE_LOG, logged, err);
      if (err || !logged[31] || logged[21:0] == 0)
        fail($sformatf("log_reset: UE_LOG reads %h (pslverr %0d) after a poisoned load", logged, err));

      // reset during the read
      fork
        apb_read(REG_UE_LOG, data, err);
        begin
          @(posedge pclk);
          repeat (offset) @(posedge clk);
          core_reset_assert();
        end
      join
      if (!err && data != logged && data != 0)
        fail($sformatf("log_reset: UE_LOG read across a core reset %0d cycles in gave %h, logged %h", offset,
                       data, logged));
      if (!err && data == logged)
        kept++;
      if (!err && data == 0)
        cleared++;
      wait_clk(4);
      core_reset_release();
      wait_ready();
      check_sweep_hold();
    end
    $display("log_reset: %0d reads kept the log, %0d read the reset value", kept, cleared);
    if (kept == 0 || cleared == 0)
      fail("log_reset: the resets never met the read's snapshot");
  endtask

  // power-up with pclk stopped: no port may open before the apb side has run
  task automatic power_up_pclk_stopped(input int lag);
    longint released;
    pclk_running = 0;
    wait (pclk === 1'b0);
    #(0.5);
    rst_n = 1'b0;
    presetn = 1'b0;
    model_reset();
    lsu_reset();
    mask_change(4'b0000, cycle);
    wait_clk(12);
    #(period_ns * 0.21);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    watch_first_ready = 1;
    wait_clk(lag);
    presetn = 1'b1;
    released = cycle;
    wait_clk(1000);
    if (!watch_first_ready)
      fail($sformatf("a port was ready %0d cycles after presetn rose (%0d after rst_n), with pclk stopped",
                     first_ready_cycle - released, lag));
    pclk_running = 1;
    wait_ready();
    check_sweep_hold();
    apb_expect(REG_WAY_DISABLE, 32'h0, '1);
    apb_expect(REG_INJECT, 32'h0, '1);
    settle_config();
    apb_expect(REG_STATUS, 32'h0, 32'h7);
  endtask

  // presetn low for 0.5 to 3 ns just after a pclk edge, seen by no pclk edge
  task automatic presetn_glitch();
    @(posedge pclk);
    #($urandom_range(0, 1000) / 1000.0);
    presetn = 1'b0;
    #($urandom_range(500, 3000) / 1000.0);
    presetn = 1'b1;
  endtask

  // stale bridge requests across power-ups and short apb resets
  task automatic test_bridge_reset();
    line_t     lines[$];
    bit [31:0] data;
    bit        err;

    // The toggle's value is not visible, so every other round adds one
    // core-domain read to change its parity before the power-up.
    for (int round = 0; round < 6; round++) begin
      if (round % 2)
        apb_read(REG_LOSE_LOAD0, data, err);
      set_way_disable(4'b0110);
      apb_write(REG_INJECT, {1'b1, 6'b0, 9'd90, 1'b1, 6'b0, 9'd3}, 1'b0);
      power_up_pclk_stopped(round == 0 ? 0 : $urandom_range(1, 400));
    end

    // nothing armed after the last power-up
    pool_of(lines, 9, 2, 120, 1, 32'hE00);
    fill_lines(lines, ST_EXCLUSIVE, 0);
    wait_present(lines, 3000);
    learn_ways(lines);
    store_one(lines[0], 0, 32'hFFFFFFFF);
    load_one(lines[0], 0);
    check_counters();

    // conflicts counted before the glitch stay counted
    for (int round = 0; round < 4; round++) begin
      if (round % 2)
        apb_read(REG_LOSE_LOAD0, data, err);
      apb_write(REG_LOSE_LOAD1, 32'h0, 1'b0);
      for (int i = 0; i < 9; i++) begin
        ld_directed[0].push_back({lines[2 * i], 1'b0});
        ld_directed[1].push_back({lines[2 * i + 1], 1'b0});
        drain(200);
        wait_clk(4);
      end
      wait_clk(16);
      presetn_glitch();
      settle_config();
      apb_expect(REG_LOSE_LOAD1, 9, '1);
    end

    // an injection taken before the glitch is not armed again
    for (int round = 0; round < 4; round++) begin
      if (round % 2)
        apb_read(REG_LOSE_LOAD0, data, err);
      arm_inject(10 + round, 100 + round);
      flip_store(lines[2 + round], 1'(round / 2), 1'b0);
      wait_clk(60);
      apb_expect(REG_STATUS, 32'h0, 32'h4);
      presetn_glitch();
      settle_config();
      apb_expect(REG_STATUS, 32'h0, 32'h4);
      store_one(lines[2 + round], 1'(round / 2), 32'hFFFFFFFF);
      load_one(lines[2 + round], 1'(round / 2));
    end
    check_counters();
  endtask

  // rst_n pulses of 1 ps to 5 ns under back-to-back STATUS reads
  real status_access[$];
  real status_end[$];
  bit  status_core_reset[$];
  bit  status_reading;

  // psel stays high, so each read's setup phase follows the last access phase
  task automatic read_status_stream();
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= REG_STATUS;
    while (status_reading) begin
      @(posedge pclk);
      apb_penable <= 1'b1;
      status_access.push_back($realtime);
      waited = 0;
      do begin
        @(posedge pclk);
        waited++;
      end while (apb_pready !== 1'b1 && waited < 100);
      if (apb_pready !== 1'b1)
        fail("a STATUS read got no pready in 100 pclk cycles");
      status_end.push_back($realtime);
      status_core_reset.push_back(apb_prdata[0]);
      apb_penable <= 1'b0;
    end
    apb_psel <= 1'b0;
  endtask

  task automatic test_reset_pulse();
    real asserted;
    real released;
    real lag_ns;
    real width_ns;
    bit  seen;

    // release synchronizer, core reset hold and the level's synchronizer into pclk
    lag_ns = (2 + core_reset_hold_cycles + 1) * period_ns + 3 * 2.0 * pclk_half_ns;
    for (int pulse = 0; pulse < 30; pulse++) begin
      status_access = {};
      status_end = {};
      status_core_reset = {};
      status_reading = 1;
      fork
        read_status_stream();
        begin
          #(20.0 + $urandom_range(0, 20000) / 1000.0);
          width_ns = $urandom_range(1, 5000) / 1000.0;
          asserted = $realtime;
          rst_n = 1'b0;
          model_reset();
          lsu_reset();
          #(width_ns);
          rst_n = 1'b1;
          released = $realtime;
          reset_release_cycle = cycle;
          watch_first_ready = 1;
          #(lag_ns + 80.0);
          status_reading = 0;
        end
      join

      seen = 0;
      foreach (status_end[i]) begin
        if (status_end[i] > asserted && status_core_reset[i]) begin
          seen = 1;
          note($sformatf("CORE_RESET read as 1 in an access phase begun %0.3f ns after the release",
                         status_access[i] - released));
        end
        if (status_access[i] > released + lag_ns && status_core_reset[i])
          fail($sformatf("STATUS.CORE_RESET reads 1 in an access phase begun %0.3f ns after a %0.3f ns core reset ended",
                         status_access[i] - released, width_ns));
      end
      if (!seen)
        fail($sformatf("no STATUS read showed CORE_RESET after a %0.3f ns core reset at %0.3f ns",
                       width_ns, asserted));
      wait_ready();
      check_sweep_hold();
    end
    apb_expect(REG_STATUS, 32'h0, 32'h7);
  endtask

  // one corrected and one uncorrectable word in the reads of one bank
  task automatic test_mixed_errors();
    line_t lines[$];
    int    bad;
    int    good;
    bit    half;
    int    bit_good;
    int    bit_a;
    int    bit_b;

    pool_of(lines, 8, 1, 44, 1, 32'hD00);
    fill_lines(lines, ST_EXCLUSIVE, 0);
    wait_present(lines, 2000);
    learn_ways(lines);
    clear_counters();

    // A double flip by a full store, then a single flip in the other word by a
    // partial store, which writes the bad word back poisoned with clean check bits.
    for (int i = 0; i < 4; i++) begin
      bad = i % 2;
      good = 1 - bad;
      half = 1'(i / 2);
      bit_a = 128 * bad + 7 + i;
      bit_b = 128 * bad + 100 + i;
      bit_good = 128 * good + 30 + i;
      inject(1, bit_a, 1, bit_b);
      store_one(lines[i], half, 32'hFFFFFFFF);
      inject(1, bit_good, 0, 0);
      store_one(lines[i], half, 32'h00000001);
      apb_write(REG_CE_LOG, 32'h0, 1'b0);
      apb_write(REG_UE_LOG, 32'h0, 1'b0);
      load_one(lines[i], half);
      expect_log(REG_CE_LOG, lines[i], half, 1'(good), flip_syndrome(bit_good));
      expect_log(REG_UE_LOG, lines[i], half, 1'(bad), 9'h0);

      // the read of a partial store logs both as well
      apb_write(REG_CE_LOG, 32'h0, 1'b0);
      apb_write(REG_UE_LOG, 32'h0, 1'b0);
      store_one(lines[i], half, 32'h00010000);
      wait_clk(16);
      expect_log(REG_CE_LOG, lines[i], half, 1'(good), flip_syndrome(bit_good));
      expect_log(REG_UE_LOG, lines[i], half, 1'(bad), 9'h0);
      store_one(lines[i], half, 32'hFFFFFFFF);
    end
    check_counters();

    // two loads of one line in one cycle, one per sub-bank
    for (int i = 0; i < 4; i++) begin
      half = 1'(i % 2);
      bad = i / 2;
      good = 1 - bad;
      bit_good = 128 * good + 60 + i;
      bit_a = 128 * bad + 20 + i;
      bit_b = 128 * bad + 110 + i;
      inject(1, bit_good, 0, 0);
      store_one(lines[4 + i], half, 32'hFFFFFFFF);
      inject(1, bit_a, 1, bit_b);
      store_one(lines[4 + i], !half, 32'hFFFFFFFF);
      apb_write(REG_CE_LOG, 32'h0, 1'b0);
      apb_write(REG_UE_LOG, 32'h0, 1'b0);
      ld_directed[0].push_back({lines[4 + i], 1'b0});
      ld_directed[1].push_back({lines[4 + i], 1'b1});
      drain(800);
      expect_log(REG_CE_LOG, lines[4 + i], half, 1'(good), flip_syndrome(bit_good));
      expect_log(REG_UE_LOG, lines[4 + i], !half, 1'(bad), flip_syndrome(bit_a) ^ flip_syndrome(bit_b));
    end
    check_counters();
  endtask

  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    reset_release_cycle = 0;
    first_ready_cycle = 0;
    watch_first_ready = 0;
    test = "workload";
    seed = 1;
    watchdog_cycles = 60000;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    // the position and dirty-bit sweeps are long
    if (test == "errors" || test == "stores")
      watchdog_cycles = 150000;
    // a run of several tests gets the bound of each
    foreach (test[i])
      if (test[i] == ",")
        watchdog_cycles += 60000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    mem_salt = seed;
    model_reset();
    lsu_reset();
    mask_change(4'b0000, 0);
    $display("test %s seed %0d clk %0.3f ns", test, seed, period_ns);

    // A run may name several tests, separated by commas, each after a
    // reset of both domains, so that the directed cases share one run.
    names = {};
    begin
      string rest;
      int    start;
      rest = test;
      start = 0;
      for (int i = 0; i <= rest.len(); i++) begin
        if (i == rest.len() || rest[i] == ",") begin
          names.push_back(rest.substr(start, i - 1));
          start = i + 1;
        end
      end
    end

    // a falling edge after time 0, so that synchronizers of any start value reset
    if (names[0] == "bridge_reset")
      power_up_pclk_stopped($urandom_range(0, 400));
    else begin
      #(0.25);
      rst_n = 1'b0;
      presetn = 1'b0;
      #(20.0);
      presetn = 1'b1;
      #(7.0);
      core_reset_release();
      wait_ready();
      check_sweep_hold();
    end
    foreach (names[index]) begin
      string name;
      name = names[index];
      if (index > 0) begin
        drain(20000);
        final_check();
        core_reset_assert();
        presetn = 1'b0;
        #(20.0);
        presetn = 1'b1;
        mask_change(4'b0000, cycle);
        #(7.0);
        core_reset_release();
        wait_ready();
        check_sweep_hold();
      end
      $display("test part %s", name);
      case (name)
        "workload":     test_workload();
        "latency":      test_latency();
        "stores":       test_stores();
        "fills":        test_fills();
        "notice":       test_notice();
        "reload_hits":  test_reload_hits();
        "backpressure": test_backpressure();
        "errors":       test_errors();
        "way_disable":  test_way_disable();
        "core_reset":   test_core_reset();
        "apb_reset":    test_apb_reset();
        "apb_first":    test_apb_first();
        "models":       test_models();
        "castout_wait": test_castout_wait();
        "store_order":  test_store_order();
        "upgrade":      test_upgrade();
        "poison_code":  test_poison_code();
        "tag_bits":     test_tag_bits();
        "victim_order": test_victim_order();
        "lookup_copy":  test_lookup_copy();
        "store_age":    test_store_age();
        "fill_copies":  test_fill_copies();
        "age_order":    test_age_order();
        "free_grant":   test_free_grant();
        "log_reset":    test_log_reset();
        "bridge_reset": test_bridge_reset();
        "reset_pulse":  test_reset_pulse();
        "mixed_errors": test_mixed_errors();
        default:        fail($sformatf("unknown test %s", name));
      endcase
    end
    finish_run();
  end

endmodule
