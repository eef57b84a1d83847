module l1d_tag
  import l1d_pkg::*;
#(
  parameter int CO_DEPTH = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // status and settings
  output logic         init_done,
  input  logic [3:0]   way_disable,

  // load requests
  input  logic         ld0_valid,
  input  logic [45:5]  ld0_addr,
  output logic         ld0_ready,
  input  logic         ld1_valid,
  input  logic [45:5]  ld1_addr,
  output logic         ld1_ready,

  // store requests
  input  logic         st_valid,
  input  logic [45:5]  st_addr,
  input  logic [1:0]   st_way,
  input  logic         st_partial,
  output logic         st_ready,
  output logic         st_granted,

  // lookup results
  output logic         lk0_valid,
  output logic         lk0_hit,
  output logic [1:0]   lk0_way,
  output logic [1:0]   lk0_state,
  output logic         lk1_valid,
  output logic         lk1_hit,
  output logic [1:0]   lk1_way,
  output logic [1:0]   lk1_state,

  // load returns completed at the top
  input  logic         ld0_returned,
  input  logic         ld1_returned,

  // sub-bank grants, index = bank * 2 + sub-bank
  output logic [7:0]   gnt_valid,
  output logic [23:0]  gnt_op,
  output logic [47:0]  gnt_row,
  output logic [15:0]  gnt_way,
  output logic [7:0]   gnt_inject,

  // reload write data, one copy per bank
  output logic [511:0] rl0_data,
  output logic [1:0]   rl0_poison,
  output logic [511:0] rl1_data,
  output logic [1:0]   rl1_poison,
  output logic [511:0] rl2_data,
  output logic [1:0]   rl2_poison,
  output logic [511:0] rl3_data,
  output logic [1:0]   rl3_poison,

  // castout read data per bank, zero when idle
  input  logic [255:0] cr0_data,
  input  logic [1:0]   cr0_poison,
  input  logic [255:0] cr1_data,
  input  logic [1:0]   cr1_poison,
  input  logic [255:0] cr2_data,
  input  logic [1:0]   cr2_poison,
  input  logic [255:0] cr3_data,
  input  logic [1:0]   cr3_poison,

  // fill port
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [45:6]  fill_addr,
  input  logic         fill_half,
  input  logic         fill_last,
  input  logic [1:0]   fill_state,
  input  logic         fill_poison,
  input  logic [255:0] fill_data,

  // castout port
  output logic         co_valid,
  input  logic         co_ready,
  output logic [45:6]  co_addr,
  output logic         co_half,
  output logic         co_poison,
  output logic [255:0] co_data,

  // line events
  output logic         ln_valid,
  input  logic         ln_ready,
  output logic         ln_kind,
  output logic [45:6]  ln_addr,
  output logic [1:0]   ln_way,
  input  logic         ln_evict_done,
  input  logic         ln_fill_done,

  // error injection
  input  logic         inj_arm,
  output logic         inj_taken,

  // events for the counters and the error log
  output logic [4:0]   lose,
  output logic         fill_dropped,
  output logic         fill_orphan,

  // forwarding buses, one per load port, reserved for the final drop
  output logic [1:0]        fwd_valid,
  output logic [1:0][255:0] fwd_data
);

  localparam int ENTRIES = 3;
  localparam int AGE_W = 3;
  localparam int QUEUE_DEPTH = 2;

  // clear sweep
  logic       sweep_active;
  logic [7:0] sweep_set;

  l1d_tag_sweep u_sweep (
    .clk       (clk),
    .rst_n     (rst_n),
    .active    (sweep_active),
    .set       (sweep_set),
    .init_done (init_done)
  );

  // request queues
  logic             ld_head_valid [2];
  logic [45:5]      ld_head_addr [2];
  logic [AGE_W-1:0] ld_head_age [2];
  logic [1:0]       ld_grant;
  logic             st_head_valid;
  logic [11:0]      st_head;
  logic [AGE_W-1:0] st_head_age;
  logic             st_grant;
  logic [2:0]       st_held;
  logic [2:0]       ld0_held;
  logic [2:0]       ld1_held;

  l1d_tag_req_queue #(
    .WIDTH (41),
    .DEPTH (QUEUE_DEPTH),
    .AGE_W (AGE_W)
  ) u_ld0_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (init_done),
    .in_valid   (ld0_valid),
    .in_data    (ld0_addr),
    .ready      (ld0_ready),
    .head_valid (ld_head_valid[0]),
    .head_data  (ld_head_addr[0]),
    .head_age   (ld_head_age[0]),
    .grant      (ld_grant[0]),
    .count      (ld0_held)
  );

  l1d_tag_req_queue #(
    .WIDTH (41),
    .DEPTH (QUEUE_DEPTH),
    .AGE_W (AGE_W)
  ) u_ld1_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (init_done),
    .in_valid   (ld1_valid),
    .in_data    (ld1_addr),
    .ready      (ld1_ready),
    .head_valid (ld_head_valid[1]),
    .head_data  (ld_head_addr[1]),
    .head_age   (ld_head_age[1]),
    .grant      (ld_grant[1]),
    .count      (ld1_held)
  );

  l1d_tag_req_queue #(
    .WIDTH (12),
    .DEPTH (QUEUE_DEPTH),
    .AGE_W (AGE_W)
  ) u_st_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (init_done),
    .in_valid   (st_valid),
    .in_data    ({st_addr[13:5], st_way, st_partial}),
    .ready      (st_ready),
    .head_valid (st_head_valid),
    .head_data  (st_head),
    .head_age   (st_head_age),
    .grant      (st_grant),
    .count      (st_held)
  );

  // only the set and sub-bank of a store matter here
  logic [13:5] st_head_addr;
  logic [1:0]  st_head_way;
  logic        st_head_partial;

  assign st_head_addr = st_head[11:3];
  assign st_head_way = st_head[2:1];
  assign st_head_partial = st_head[0];

  // reload and castout requests
  logic               rl_request;
  logic [ENTRIES-1:0] rl_select;
  logic [7:0]         rl_set;
  logic [1:0]         rl_way;
  logic [1:0]         rl_poison_now;
  logic [AGE_W-1:0]   rl_age;
  logic               rl_grant;
  logic               co_request;
  logic [7:0]         co_set;
  logic [1:0]         co_way;
  logic               co_read_half;
  logic [1:0]         co_slot;
  logic [AGE_W-1:0]   co_age;
  logic               co_grant;
  logic [1:0]         load_block;
  logic [4:0]         lose_now;

  // arbiter
  logic [2:0] ld_subbank [2];
  logic [5:0] ld_row [2];

  assign ld_subbank[0] = ld_head_addr[0][7:5];
  assign ld_subbank[1] = ld_head_addr[1][7:5];
  assign ld_row[0] = ld_head_addr[0][13:8];
  assign ld_row[1] = ld_head_addr[1][13:8];

  l1d_tag_arbiter #(
    .AGE_W (AGE_W)
  ) u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .rl_valid   (rl_request),
    .rl_bank    (rl_set[1:0]),
    .rl_row     (rl_set[7:2]),
    .rl_age     (rl_age),
    .co_valid   (co_request),
    .co_subbank ({co_set[1:0], co_read_half}),
    .co_row     (co_set[7:2]),
    .co_age     (co_age),
    .st_valid   (st_head_valid),
    .st_subbank (st_head_addr[7:5]),
    .st_row     (st_head_addr[13:8]),
    .st_partial (st_head_partial),
    .st_age     (st_head_age),
    .ld_valid   ({ld_head_valid[1], ld_head_valid[0]}),
    .ld_subbank (ld_subbank),
    .ld_row     (ld_row),
    .ld_age     (ld_head_age),
    .ld_block   (load_block),
    .rl_grant   (rl_grant),
    .co_grant   (co_grant),
    .st_grant   (st_grant),
    .ld_grant   (ld_grant),
    .lose       (lose_now)
  );

  // grant registers
  logic [1:0]  ld_granted;
  logic [7:0]  ld_granted_set [2];
  logic [31:0] ld_granted_tag [2];
  logic        st_granted_valid;
  logic [7:0]  st_granted_set;
  logic [1:0]  st_granted_way;
  logic        rl_granted;
  logic [7:0]  rl_granted_set;
  logic [1:0]  rl_granted_way;
  logic        co_granted;
  logic [1:0]  co_granted_slot;
  logic        co_granted_half;
  logic [1:0][511:0] rl_data;
  logic [1:0][1:0] rl_poison;

  l1d_tag_grant u_grant (
    .clk           (clk),
    .rst_n         (rst_n),
    .rl_grant      (rl_grant),
    .co_grant      (co_grant),
    .st_grant      (st_grant),
    .ld_grant      (ld_grant),
    .lose_now      (lose_now),
    .rl_set        (rl_set),
    .rl_way        (rl_way),
    .rl_poison_now (rl_poison_now),
    .co_set        (co_set),
    .co_way        (co_way),
    .co_half       (co_read_half),
    .co_slot       (co_slot),
    .st_addr       (st_head_addr),
    .st_way        (st_head_way),
    .st_partial    (st_head_partial),
    .ld_addr       (ld_head_addr),
    .inj_arm       (inj_arm),
    .inj_taken     (inj_taken),
    .gnt_valid     (gnt_valid),
    .gnt_op        (gnt_op),
    .gnt_row       (gnt_row),
    .gnt_way       (gnt_way),
    .gnt_inject    (gnt_inject),
    .rl_poison     (rl_poison),
    .lose          (lose),
    .ld_valid      (ld_granted),
    .ld_set        (ld_granted_set),
    .ld_tag        (ld_granted_tag),
    .st_valid      (st_granted_valid),
    .st_set        (st_granted_set),
    .st_way_out    (st_granted_way),
    .rl_valid      (rl_granted),
    .rl_set_out    (rl_granted_set),
    .rl_way_out    (rl_granted_way),
    .co_valid      (co_granted),
    .co_slot_out   (co_granted_slot),
    .co_half_out   (co_granted_half)
  );

  assign st_granted = st_granted_valid;

  // tag copies
  logic               lookup_request;
  logic [7:0]         lookup_set;
  logic               lookup_issue;
  logic               lookup_copy;
  logic [ENTRIES-1:0] write_request [2];
  logic [7:0]         write_set [ENTRIES];
  logic [1:0]         write_way [ENTRIES];
  logic [33:0]        write_data [ENTRIES];
  logic [ENTRIES-1:0] write_done [2];
  logic [1:0]         op_read;
  logic [1:0]         op_write;
  logic [7:0]         op_set [2];
  logic [1:0]         op_way [2];
  logic [33:0]        op_wdata [2];
  logic [1:0]         copy_idle;

  assign copy_idle = ~ld_granted & {2{~sweep_active}};

  l1d_tag_tag_ops #(
    .ENTRIES (ENTRIES)
  ) u_tag_ops (
    .clk            (clk),
    .rst_n          (rst_n),
    .idle           (copy_idle),
    .lookup_request (lookup_request),
    .lookup_set     (lookup_set),
    .lookup_issue   (lookup_issue),
    .lookup_copy    (lookup_copy),
    .write_request  (write_request),
    .write_set      (write_set),
    .write_way      (write_way),
    .write_data     (write_data),
    .write_done     (write_done),
    .op_read        (op_read),
    .op_write       (op_write),
    .op_set         (op_set),
    .op_way         (op_way),
    .op_wdata       (op_wdata),
    .load_block     (load_block)
  );

  logic [WAYS-1:0] copy_ce [2];
  logic [WAYS-1:0] copy_we [2];
  logic [7:0]      copy_addr [2];
  logic [33:0]     copy_wdata [2];
  logic [33:0]     copy_rdata [2][WAYS];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    l1d_tag_copy_port u_port (
      .sweep_active (sweep_active),
      .sweep_set    (sweep_set),
      .load_valid   (ld_granted[c]),
      .load_set     (ld_granted_set[c]),
      .op_read      (op_read[c]),
      .op_write     (op_write[c]),
      .op_set       (op_set[c]),
      .op_way       (op_way[c]),
      .op_wdata     (op_wdata[c]),
      .ce           (copy_ce[c]),
      .we           (copy_we[c]),
      .addr         (copy_addr[c]),
      .wdata        (copy_wdata[c])
    );
  end

  // tag srams, copy 0 serves load port 0 and copy 1 load port 1
  sram_tag u_copy0_way0 (
    .clk   (clk),
    .ce    (copy_ce[0][0]),
    .we    (copy_we[0][0]),
    .addr  (copy_addr[0]),
    .wdata (copy_wdata[0]),
    .rdata (copy_rdata[0][0])
  );

  sram_tag u_copy0_way1 (
    .clk   (clk),
    .ce    (copy_ce[0][1]),
    .we    (copy_we[0][1]),
    .addr  (copy_addr[0]),
    .wdata (copy_wdata[0]),
    .rdata (copy_rdata[0][1])
  );

  sram_tag u_copy0_way2 (
    .clk   (clk),
    .ce    (copy_ce[0][2]),
    .we    (copy_we[0][2]),
    .addr  (copy_addr[0]),
    .wdata (copy_wdata[0]),
    .rdata (copy_rdata[0][2])
  );

  sram_tag u_copy0_way3 (
    .clk   (clk),
    .ce    (copy_ce[0][3]),
    .we    (copy_we[0][3]),
    .addr  (copy_addr[0]),
    .wdata (copy_wdata[0]),
    .rdata (copy_rdata[0][3])
  );

  sram_tag u_copy1_way0 (
    .clk   (clk),
    .ce    (copy_ce[1][0]),
    .we    (copy_we[1][0]),
    .addr  (copy_addr[1]),
    .wdata (copy_wdata[1]),
    .rdata (copy_rdata[1][0])
  );

  sram_tag u_copy1_way1 (
    .clk   (clk),
    .ce    (copy_ce[1][1]),
    .we    (copy_we[1][1]),
    .addr  (copy_addr[1]),
    .wdata (copy_wdata[1]),
    .rdata (copy_rdata[1][1])
  );

  sram_tag u_copy1_way2 (
    .clk   (clk),
    .ce    (copy_ce[1][2]),
    .we    (copy_we[1][2]),
    .addr  (copy_addr[1]),
    .wdata (copy_wdata[1]),
    .rdata (copy_rdata[1][2])
  );

  sram_tag u_copy1_way3 (
    .clk   (clk),
    .ce    (copy_ce[1][3]),
    .we    (copy_we[1][3]),
    .addr  (copy_addr[1]),
    .wdata (copy_wdata[1]),
    .rdata (copy_rdata[1][3])
  );
  // tag compare
  logic [ENTRIES-1:0] pending_valid [2];
  logic [7:0]         pending_set [ENTRIES];
  logic [1:0]         pending_way [ENTRIES];
  logic [31:0]        pending_tag [ENTRIES];
  logic [1:0]         pending_state [ENTRIES];
  logic [7:0]         lk_set [2];

  l1d_tag_lookup #(
    .ENTRIES (ENTRIES)
  ) u_lookup0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .gnt_valid     (ld_granted[0]),
    .gnt_set       (ld_granted_set[0]),
    .gnt_tag       (ld_granted_tag[0]),
    .pending_valid (pending_valid[0]),
    .pending_set   (pending_set),
    .pending_way   (pending_way),
    .pending_tag   (pending_tag),
    .pending_state (pending_state),
    .rdata         (copy_rdata[0]),
    .lk_valid      (lk0_valid),
    .lk_hit        (lk0_hit),
    .lk_way        (lk0_way),
    .lk_state      (lk0_state),
    .lk_set        (lk_set[0])
  );

  l1d_tag_lookup #(
    .ENTRIES (ENTRIES)
  ) u_lookup1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .gnt_valid     (ld_granted[1]),
    .gnt_set       (ld_granted_set[1]),
    .gnt_tag       (ld_granted_tag[1]),
    .pending_valid (pending_valid[1]),
    .pending_set   (pending_set),
    .pending_way   (pending_way),
    .pending_tag   (pending_tag),
    .pending_state (pending_state),
    .rdata         (copy_rdata[1]),
    .lk_valid      (lk1_valid),
    .lk_hit        (lk1_hit),
    .lk_way        (lk1_way),
    .lk_state      (lk1_state),
    .lk_set        (lk_set[1])
  );

  // replacement and dirty state
  logic [2:0]      lru_bits;
  logic [WAYS-1:0] dirty_bits;
  logic [1:0]      lk_way [2];

  assign lk_way[0] = lk0_way;
  assign lk_way[1] = lk1_way;

  l1d_tag_lru u_lru (
    .clk        (clk),
    .hit_valid  ({lk1_hit, lk0_hit}),
    .hit_set    (lk_set),
    .hit_way    (lk_way),
    .fill_valid (rl_granted),
    .fill_set   (rl_granted_set),
    .fill_way   (rl_granted_way),
    .read_set   (lookup_set),
    .read_bits  (lru_bits)
  );

  l1d_tag_dirty u_dirty (
    .clk         (clk),
    .set_valid   (st_granted_valid),
    .set_index   (st_granted_set),
    .set_way     (st_granted_way),
    .clear_valid (rl_granted),
    .clear_index (rl_granted_set),
    .clear_way   (rl_granted_way),
    .read_index  (lookup_set),
    .read_bits   (dirty_bits)
  );

  // fill port
  logic         beat_valid;
  logic [45:6]  beat_addr;
  logic         beat_half;
  logic         beat_last;
  logic [1:0]   beat_state;
  logic         beat_poison;
  logic [255:0] beat_data;
  logic         fill_ready_next;

  l1d_tag_fill_port u_fill_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_addr   (fill_addr),
    .fill_half   (fill_half),
    .fill_last   (fill_last),
    .fill_state  (fill_state),
    .fill_poison (fill_poison),
    .fill_data   (fill_data),
    .ready_next  (fill_ready_next),
    .beat_valid  (beat_valid),
    .beat_addr   (beat_addr),
    .beat_half   (beat_half),
    .beat_last   (beat_last),
    .beat_state  (beat_state),
    .beat_poison (beat_poison),
    .beat_data   (beat_data)
  );

  // reload buffer data
  logic [ENTRIES-1:0] write_half0;
  logic [ENTRIES-1:0] write_half1;

  l1d_tag_reload_data #(
    .ENTRIES (ENTRIES)
  ) u_reload_data (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_half0 (write_half0),
    .write_half1 (write_half1),
    .beat_data   (beat_data),
    .load        (rl_grant),
    .load_select (rl_select),
    .rl_data     (rl_data)
  );

  // reload copies, one register for two banks
  assign rl0_data = rl_data[0];
  assign rl1_data = rl_data[0];
  assign rl2_data = rl_data[1];
  assign rl3_data = rl_data[1];
  assign rl0_poison = rl_poison[0];
  assign rl1_poison = rl_poison[0];
  assign rl2_poison = rl_poison[1];
  assign rl3_poison = rl_poison[1];

  // Castout read data, OR of the banks. The two northern and the two
  // southern banks are joined first, each pair beside the inner bank's
  // pins, so that one 256-bit bus from each half of the column reaches the
  // castout buffer in the middle: with all four buses running to one OR
  // there, the partition at its target width found too few vertical tracks.
  logic [255:0] cr_data;
  logic [1:0]   cr_poison;
  logic [255:0] cr_north_data;
  logic [1:0]   cr_north_poison;
  logic [255:0] cr_south_data;
  logic [1:0]   cr_south_poison;

  (* keep_hierarchy *)
  l1d_tag_read_pair u_cr_north (
    .upper_data   (cr0_data),
    .upper_poison (cr0_poison),
    .lower_data   (cr1_data),
    .lower_poison (cr1_poison),
    .pair_data    (cr_north_data),
    .pair_poison  (cr_north_poison)
  );

  (* keep_hierarchy *)
  l1d_tag_read_pair u_cr_south (
    .upper_data   (cr2_data),
    .upper_poison (cr2_poison),
    .lower_data   (cr3_data),
    .lower_poison (cr3_poison),
    .pair_data    (cr_south_data),
    .pair_poison  (cr_south_poison)
  );

  assign cr_data = cr_north_data | cr_south_data;
  assign cr_poison = cr_north_poison | cr_south_poison;

  // castout buffer
  logic        co_alloc;
  logic [45:6] co_alloc_addr;
  logic        co_alloc_ready;
  logic [1:0]  co_alloc_slot;
  logic        co_taken;
  logic [1:0]  co_taken_slot;
  logic        co_check_valid;
  logic [45:6] co_check_line;

  l1d_tag_castout #(
    .DEPTH (CO_DEPTH)
  ) u_castout (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .alloc       (co_alloc),
    .alloc_addr  (co_alloc_addr),
    .alloc_ready (co_alloc_ready),
    .alloc_slot  (co_alloc_slot),
    .read_valid  (co_granted),
    .read_slot   (co_granted_slot),
    .read_half   (co_granted_half),
    .cr_data     (cr_data),
    .cr_poison   (cr_poison),
    .co_valid    (co_valid),
    .co_ready    (co_ready),
    .co_addr     (co_addr),
    .co_half     (co_half),
    .co_poison   (co_poison),
    .co_data     (co_data),
    .taken       (co_taken),
    .taken_slot  (co_taken_slot),
    .check_valid (co_check_valid),
    .check_line  (co_check_line)
  );

  // reload, castout and line event sequencing
  l1d_tag_line_ctl #(
    .ENTRIES (ENTRIES),
    .AGE_W   (AGE_W)
  ) u_line_ctl (
    .clk             (clk),
    .rst_n           (rst_n),
    .init_done       (init_done),
    .way_disable     (way_disable),
    .beat_valid      (beat_valid),
    .beat_addr       (beat_addr),
    .beat_half       (beat_half),
    .beat_last       (beat_last),
    .beat_state      (beat_state),
    .beat_poison     (beat_poison),
    .fill_valid      (fill_valid),
    .fill_last       (fill_last),
    .fill_ready      (fill_ready),
    .fill_ready_next (fill_ready_next),
    .write_half0     (write_half0),
    .write_half1     (write_half1),
    .lookup_request  (lookup_request),
    .lookup_set      (lookup_set),
    .lookup_issue    (lookup_issue),
    .lookup_copy     (lookup_copy),
    .copy0_rdata     (copy_rdata[0]),
    .copy1_rdata     (copy_rdata[1]),
    .lru_bits        (lru_bits),
    .dirty_bits      (dirty_bits),
    .write_request   (write_request),
    .write_set       (write_set),
    .write_way       (write_way),
    .write_data      (write_data),
    .write_done      (write_done),
    .pending_valid   (pending_valid),
    .pending_set     (pending_set),
    .pending_way     (pending_way),
    .pending_tag     (pending_tag),
    .pending_state   (pending_state),
    .rl_valid        (rl_request),
    .rl_select       (rl_select),
    .rl_set          (rl_set),
    .rl_way          (rl_way),
    .rl_poison       (rl_poison_now),
    .rl_age          (rl_age),
    .rl_grant        (rl_grant),
    .co_valid        (co_request),
    .co_set          (co_set),
    .co_way          (co_way),
    .co_half         (co_read_half),
    .co_slot         (co_slot),
    .co_age          (co_age),
    .co_grant        (co_grant),
    .co_alloc        (co_alloc),
    .co_alloc_addr   (co_alloc_addr),
    .co_alloc_ready  (co_alloc_ready),
    .co_alloc_slot   (co_alloc_slot),
    .co_taken        (co_taken),
    .co_taken_slot   (co_taken_slot),
    .co_check_valid  (co_check_valid),
    .co_check_line   (co_check_line),
    .st_granted      (st_granted_valid),
    .st_granted_set  (st_granted_set),
    .st_granted_way  (st_granted_way),
    .st_accept       (st_valid & st_ready),
    .st_held         (st_held),
    .ld_granted      (ld_granted),
    .ld_returned     ({ld1_returned, ld0_returned}),
    .ln_valid        (ln_valid),
    .ln_ready        (ln_ready),
    .ln_kind         (ln_kind),
    .ln_addr         (ln_addr),
    .ln_way          (ln_way),
    .ln_evict_done   (ln_evict_done),
    .ln_fill_done    (ln_fill_done),
    .fill_dropped    (fill_dropped),
    .fill_orphan     (fill_orphan)
  );

  // reserved pins and scan
  assign fwd_valid = '0;
  assign fwd_data = '0;
  assign scan_out = '0;

  logic unused_inputs;

  assign unused_inputs = ^{scan_in, st_addr[45:14], ld0_held, ld1_held};

endmodule
