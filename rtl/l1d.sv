module l1d
  import l1d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // load request ports
  input  logic         ld0_req_valid,
  output logic         ld0_req_ready,
  input  logic [45:5]  ld0_req_addr,
  input  logic         ld1_req_valid,
  output logic         ld1_req_ready,
  input  logic [45:5]  ld1_req_addr,

  // load return ports
  output logic         ld0_ret_valid,
  input  logic         ld0_ret_ready,
  output logic [255:0] ld0_ret_data,
  output logic         ld0_ret_hit,
  output logic [1:0]   ld0_ret_way,
  output logic [1:0]   ld0_ret_state,
  output logic         ld0_ret_err,
  output logic         ld1_ret_valid,
  input  logic         ld1_ret_ready,
  output logic [255:0] ld1_ret_data,
  output logic         ld1_ret_hit,
  output logic [1:0]   ld1_ret_way,
  output logic [1:0]   ld1_ret_state,
  output logic         ld1_ret_err,

  // store write port
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [45:5]  st_addr,
  input  logic [1:0]   st_way,
  input  logic [31:0]  st_be,
  input  logic [255:0] st_data,

  // line event port
  output logic         ln_valid,
  input  logic         ln_ready,
  output logic         ln_kind,
  output logic [45:6]  ln_addr,
  output logic [1:0]   ln_way,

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

  // apb
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);


  logic                                  core_rst_n;
  logic                                  apb_rst_n;
  logic                                  bridge_rst_n;
  logic                                  partition_rst_n;
  logic                                  port_enable;

  logic                                  request;
  logic [1:0]                            request_op;
  logic [3:0]                            request_index;
  logic [3:0]                            request_way_disable;
  logic [19:0]                           request_inject;
  logic                                  acknowledge;
  logic [31:0]                           snapshot;
  logic                                  core_in_reset;
  logic                                  configured;
  logic                                  inject_armed;
  logic [l1d_apb_pkg::CORE_REGS-1:0][31:0] event_value;
  logic [l1d_apb_pkg::CORE_REGS-1:0]     event_clear;

  logic [3:0]                            way_disable;
  logic                                  inj_a_en;
  logic [8:0]                            inj_a_bit;
  logic                                  inj_b_en;
  logic [8:0]                            inj_b_bit;
  logic                                  inj_arm;
  logic                                  inj_taken;

  logic                                  init_done;
  logic                                  tag_ld0_valid;
  logic [45:5]                           tag_ld0_addr;
  logic                                  tag_ld0_ready;
  logic                                  tag_ld1_valid;
  logic [45:5]                           tag_ld1_addr;
  logic                                  tag_ld1_ready;
  logic                                  tag_st_valid;
  logic [45:5]                           tag_st_addr;
  logic [1:0]                            tag_st_way;
  logic                                  tag_st_partial;
  logic                                  tag_st_ready;
  logic                                  st_granted;
  logic                                  lk0_valid;
  logic                                  lk0_hit;
  logic [1:0]                            lk0_way;
  logic [1:0]                            lk0_state;
  logic                                  lk1_valid;
  logic                                  lk1_hit;
  logic [1:0]                            lk1_way;
  logic [1:0]                            lk1_state;
  logic                                  ld0_returned;
  logic                                  ld1_returned;
  logic [7:0]                            gnt_valid;
  logic [23:0]                           gnt_op;
  logic [47:0]                           gnt_row;
  logic [15:0]                           gnt_way;
  logic [7:0]                            gnt_inject;
  logic [3:0][511:0]                     rl_data;
  logic [3:0][1:0]                       rl_poison;
  logic                                  tag_ln_valid;
  logic                                  tag_ln_ready;
  logic                                  tag_ln_kind;
  logic [45:6]                           tag_ln_addr;
  logic [1:0]                            tag_ln_way;
  logic                                  ln_evict_done;
  logic                                  ln_fill_done;
  logic [4:0]                            lose;
  logic                                  fill_dropped;
  logic                                  fill_orphan;
  logic [1:0]                            fwd_valid_unused;
  logic [1:0][255:0]                     fwd_data_unused;

  logic [255:0]                          st_data_west;
  logic [31:0]                           st_be_west;
  logic [255:0]                          st_data_east;
  logic [31:0]                           st_be_east;
  logic [3:0]                            store_accepted_next;
  logic [3:0]                            store_passed_count;
  logic [3:0]                            store_slot_valid;
  logic [3:0][45:5]                      store_slot_addr;
  logic [3:0]                            store_slot_push;
  logic [3:0]                            store_slot_pop;

  logic [3:0][255:0]                     res0_data;
  logic [3:0]                            res0_err;
  logic [3:0][255:0]                     res1_data;
  logic [3:0]                            res1_err;
  logic [3:0][255:0]                     bank_cr_data;
  logic [3:0][1:0]                       bank_cr_poison;
  logic [3:0]                            err_ce_valid;
  logic [3:0][5:0]                       err_ce_row;
  logic [3:0]                            err_ce_half;
  logic [3:0][1:0]                       err_ce_way;
  logic [3:0]                            err_ce_word;
  logic [3:0][8:0]                       err_ce_syndrome;
  logic [3:0]                            err_ue_valid;
  logic [3:0][5:0]                       err_ue_row;
  logic [3:0]                            err_ue_half;
  logic [3:0][1:0]                       err_ue_way;
  logic [3:0]                            err_ue_word;
  logic [3:0][8:0]                       err_ue_syndrome;
  logic [3:0][1:0]                       err_corrected_count;
  logic [3:0][1:0]                       err_uncorrectable_count;
  logic [7:0]                            scan_in_unused;
  logic                                  ld0_req_ready_q;
  logic                                  ld1_req_ready_q;
  logic                                  ld0_ret_valid_q;
  logic                                  ld1_ret_valid_q;
  logic                                  st_ready_q;
  logic                                  ln_valid_q;
  logic                                  apb_pready_q;

  // resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_rst_n)
  );

  // The core side of the bridge follows the APB side's synchronized reset, so
  // it leaves reset only after a pclk edge has cleared the request toggle.
  reset_sync u_bridge_reset (
    .clk       (clk),
    .rst_in_n  (apb_rst_n),
    .rst_out_n (bridge_rst_n)
  );

  // The partitions stay in reset until the configuration has arrived, so that
  // no port of theirs raises ready with a stale way disable. They also take the
  // synchronized reset directly, because configured clears only at the next
  // edge and u_tag gates fill_ready and co_valid with its own reset.
  assign partition_rst_n = configured & core_rst_n;
  assign port_enable = init_done & configured;

  // handshake outputs
  // The flops behind these reset only at the next clock edge, so each output
  // is also gated with its synchronized reset, which asserts at once. Without
  // the gate a transfer could complete at the first edge of a reset.
  assign ld0_req_ready = ld0_req_ready_q & core_rst_n;
  assign ld1_req_ready = ld1_req_ready_q & core_rst_n;
  assign ld0_ret_valid = ld0_ret_valid_q & core_rst_n;
  assign ld1_ret_valid = ld1_ret_valid_q & core_rst_n;
  assign st_ready = st_ready_q & core_rst_n;
  assign ln_valid = ln_valid_q & core_rst_n;
  assign apb_pready = apb_pready_q & apb_rst_n;

  // apb registers
  l1d_apb_regs u_apb (
    .pclk                (pclk),
    .rst_n               (apb_rst_n),
    .psel                (apb_psel),
    .penable             (apb_penable),
    .pwrite              (apb_pwrite),
    .paddr               (apb_paddr),
    .pwdata              (apb_pwdata),
    .prdata              (apb_prdata),
    .pready              (apb_pready_q),
    .pslverr             (apb_pslverr),
    .request             (request),
    .request_op          (request_op),
    .request_index       (request_index),
    .request_way_disable (request_way_disable),
    .request_inject      (request_inject),
    .acknowledge         (acknowledge),
    .snapshot            (snapshot),
    .core_in_reset       (core_in_reset),
    .core_configured     (configured),
    .core_inject_armed   (inject_armed)
  );

  l1d_core_regs u_core_regs (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .bridge_rst_n        (bridge_rst_n),
    .request             (request),
    .request_op          (request_op),
    .request_index       (request_index),
    .request_way_disable (request_way_disable),
    .request_inject      (request_inject),
    .acknowledge         (acknowledge),
    .snapshot            (snapshot),
    .core_in_reset       (core_in_reset),
    .configured          (configured),
    .inject_armed        (inject_armed),
    .way_disable         (way_disable),
    .inj_a_en            (inj_a_en),
    .inj_a_bit           (inj_a_bit),
    .inj_b_en            (inj_b_en),
    .inj_b_bit           (inj_b_bit),
    .inj_arm             (inj_arm),
    .inj_taken           (inj_taken),
    .value               (event_value),
    .clear               (event_clear)
  );

  l1d_event_counters u_events (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .err_ce_valid            (err_ce_valid),
    .err_ce_row              (err_ce_row),
    .err_ce_half             (err_ce_half),
    .err_ce_way              (err_ce_way),
    .err_ce_word             (err_ce_word),
    .err_ce_syndrome         (err_ce_syndrome),
    .err_ue_valid            (err_ue_valid),
    .err_ue_row              (err_ue_row),
    .err_ue_half             (err_ue_half),
    .err_ue_way              (err_ue_way),
    .err_ue_word             (err_ue_word),
    .err_ue_syndrome         (err_ue_syndrome),
    .err_corrected_count     (err_corrected_count),
    .err_uncorrectable_count (err_uncorrectable_count),
    .lose                    (lose),
    .fill_dropped            (fill_dropped),
    .fill_orphan             (fill_orphan),
    .clear                   (event_clear),
    .value                   (event_value)
  );

  // load ports
  l1d_load_port u_load0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (port_enable),
    .req_valid     (ld0_req_valid),
    .req_ready     (ld0_req_ready_q),
    .req_addr      (ld0_req_addr),
    .store_valid   (store_slot_valid),
    .store_addr    (store_slot_addr),
    .store_push    (store_slot_push),
    .store_pop     (store_slot_pop),
    .store_in_addr (st_addr),
    .tag_valid     (tag_ld0_valid),
    .tag_ready     (tag_ld0_ready),
    .tag_addr      (tag_ld0_addr),
    .lk_valid      (lk0_valid),
    .lk_hit        (lk0_hit),
    .lk_way        (lk0_way),
    .lk_state      (lk0_state),
    .res_data      (res0_data),
    .res_err       (res0_err),
    .ret_valid     (ld0_ret_valid_q),
    .ret_ready     (ld0_ret_ready),
    .ret_data      (ld0_ret_data),
    .ret_hit       (ld0_ret_hit),
    .ret_way       (ld0_ret_way),
    .ret_state     (ld0_ret_state),
    .ret_err       (ld0_ret_err),
    .returned      (ld0_returned)
  );

  l1d_load_port u_load1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (port_enable),
    .req_valid     (ld1_req_valid),
    .req_ready     (ld1_req_ready_q),
    .req_addr      (ld1_req_addr),
    .store_valid   (store_slot_valid),
    .store_addr    (store_slot_addr),
    .store_push    (store_slot_push),
    .store_pop     (store_slot_pop),
    .store_in_addr (st_addr),
    .tag_valid     (tag_ld1_valid),
    .tag_ready     (tag_ld1_ready),
    .tag_addr      (tag_ld1_addr),
    .lk_valid      (lk1_valid),
    .lk_hit        (lk1_hit),
    .lk_way        (lk1_way),
    .lk_state      (lk1_state),
    .res_data      (res1_data),
    .res_err       (res1_err),
    .ret_valid     (ld1_ret_valid_q),
    .ret_ready     (ld1_ret_ready),
    .ret_data      (ld1_ret_data),
    .ret_hit       (ld1_ret_hit),
    .ret_way       (ld1_ret_way),
    .ret_state     (ld1_ret_state),
    .ret_err       (ld1_ret_err),
    .returned      (ld1_returned)
  );

  // store port
  l1d_store_port u_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (port_enable),
    .st_valid      (st_valid),
    .st_ready      (st_ready_q),
    .st_addr       (st_addr),
    .st_way        (st_way),
    .st_be         (st_be),
    .st_data       (st_data),
    .tag_valid     (tag_st_valid),
    .tag_ready     (tag_st_ready),
    .tag_addr      (tag_st_addr),
    .tag_way       (tag_st_way),
    .tag_partial   (tag_st_partial),
    .tag_granted   (st_granted),
    .data_west     (st_data_west),
    .be_west       (st_be_west),
    .data_east     (st_data_east),
    .be_east       (st_be_east),
    .accepted_next (store_accepted_next),
    .passed_count  (store_passed_count),
    .slot_valid    (store_slot_valid),
    .slot_addr     (store_slot_addr),
    .slot_push     (store_slot_push),
    .slot_pop      (store_slot_pop)
  );

  // line event port
  l1d_line_port u_line (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .tag_valid           (tag_ln_valid),
    .tag_ready           (tag_ln_ready),
    .tag_kind            (tag_ln_kind),
    .tag_addr            (tag_ln_addr),
    .tag_way             (tag_ln_way),
    .evict_done          (ln_evict_done),
    .fill_done           (ln_fill_done),
    .ln_valid            (ln_valid_q),
    .ln_ready            (ln_ready),
    .ln_kind             (ln_kind),
    .ln_addr             (ln_addr),
    .ln_way              (ln_way),
    .store_accepted_next (store_accepted_next),
    .store_passed_count  (store_passed_count)
  );

  // tag and line buffers
  l1d_tag u_tag (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[32 +: 8]),
    .scan_out      (scan_out[32 +: 8]),
    .init_done     (init_done),
    .way_disable   (way_disable),
    .ld0_valid     (tag_ld0_valid),
    .ld0_addr      (tag_ld0_addr),
    .ld0_ready     (tag_ld0_ready),
    .ld1_valid     (tag_ld1_valid),
    .ld1_addr      (tag_ld1_addr),
    .ld1_ready     (tag_ld1_ready),
    .st_valid      (tag_st_valid),
    .st_addr       (tag_st_addr),
    .st_way        (tag_st_way),
    .st_partial    (tag_st_partial),
    .st_ready      (tag_st_ready),
    .st_granted    (st_granted),
    .lk0_valid     (lk0_valid),
    .lk0_hit       (lk0_hit),
    .lk0_way       (lk0_way),
    .lk0_state     (lk0_state),
    .lk1_valid     (lk1_valid),
    .lk1_hit       (lk1_hit),
    .lk1_way       (lk1_way),
    .lk1_state     (lk1_state),
    .ld0_returned  (ld0_returned),
    .ld1_returned  (ld1_returned),
    .gnt_valid     (gnt_valid),
    .gnt_op        (gnt_op),
    .gnt_row       (gnt_row),
    .gnt_way       (gnt_way),
    .gnt_inject    (gnt_inject),
    .rl0_data      (rl_data[0]),
    .rl0_poison    (rl_poison[0]),
    .rl1_data      (rl_data[1]),
    .rl1_poison    (rl_poison[1]),
    .rl2_data      (rl_data[2]),
    .rl2_poison    (rl_poison[2]),
    .rl3_data      (rl_data[3]),
    .rl3_poison    (rl_poison[3]),
    .cr0_data      (bank_cr_data[0]),
    .cr0_poison    (bank_cr_poison[0]),
    .cr1_data      (bank_cr_data[1]),
    .cr1_poison    (bank_cr_poison[1]),
    .cr2_data      (bank_cr_data[2]),
    .cr2_poison    (bank_cr_poison[2]),
    .cr3_data      (bank_cr_data[3]),
    .cr3_poison    (bank_cr_poison[3]),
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
    .ln_valid      (tag_ln_valid),
    .ln_ready      (tag_ln_ready),
    .ln_kind       (tag_ln_kind),
    .ln_addr       (tag_ln_addr),
    .ln_way        (tag_ln_way),
    .ln_evict_done (ln_evict_done),
    .ln_fill_done  (ln_fill_done),
    .inj_arm       (inj_arm),
    .inj_taken     (inj_taken),
    .lose          (lose),
    .fill_dropped  (fill_dropped),
    .fill_orphan   (fill_orphan),
    .fwd_valid     (fwd_valid_unused),
    .fwd_data      (fwd_data_unused)
  );

  // data banks, bank index = address bits 7:6
  l1d_bank u_bank0 (
    .clk                     (clk),
    .rst_n                   (partition_rst_n),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[0*8 +: 8]),
    .scan_out                (scan_out[0*8 +: 8]),
    .gnt_valid               (gnt_valid[0*2 +: 2]),
    .gnt_op                  (gnt_op[0*6 +: 6]),
    .gnt_row                 (gnt_row[0*12 +: 12]),
    .gnt_way                 (gnt_way[0*4 +: 4]),
    .gnt_inject              (gnt_inject[0*2 +: 2]),
    .st_data_w               (st_data_west),
    .st_be_w                 (st_be_west),
    .st_data_e               (st_data_east),
    .st_be_e                 (st_be_east),
    .rl_data                 (rl_data[0]),
    .rl_poison               (rl_poison[0]),
    .lk0_valid               (lk0_valid),
    .lk0_hit                 (lk0_hit),
    .lk0_way                 (lk0_way),
    .lk1_valid               (lk1_valid),
    .lk1_hit                 (lk1_hit),
    .lk1_way                 (lk1_way),
    .inj_a_en                (inj_a_en),
    .inj_a_bit               (inj_a_bit),
    .inj_b_en                (inj_b_en),
    .inj_b_bit               (inj_b_bit),
    .res0_data               (res0_data[0]),
    .res0_err                (res0_err[0]),
    .res1_data               (res1_data[0]),
    .res1_err                (res1_err[0]),
    .cr_data                 (bank_cr_data[0]),
    .cr_poison               (bank_cr_poison[0]),
    .err_ce_valid            (err_ce_valid[0]),
    .err_ce_row              (err_ce_row[0]),
    .err_ce_half             (err_ce_half[0]),
    .err_ce_way              (err_ce_way[0]),
    .err_ce_word             (err_ce_word[0]),
    .err_ce_syndrome         (err_ce_syndrome[0]),
    .err_ue_valid            (err_ue_valid[0]),
    .err_ue_row              (err_ue_row[0]),
    .err_ue_half             (err_ue_half[0]),
    .err_ue_way              (err_ue_way[0]),
    .err_ue_word             (err_ue_word[0]),
    .err_ue_syndrome         (err_ue_syndrome[0]),
    .err_corrected_count     (err_corrected_count[0]),
    .err_uncorrectable_count (err_uncorrectable_count[0])
  );

  l1d_bank u_bank1 (
    .clk                     (clk),
    .rst_n                   (partition_rst_n),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[1*8 +: 8]),
    .scan_out                (scan_out[1*8 +: 8]),
    .gnt_valid               (gnt_valid[1*2 +: 2]),
    .gnt_op                  (gnt_op[1*6 +: 6]),
    .gnt_row                 (gnt_row[1*12 +: 12]),
    .gnt_way                 (gnt_way[1*4 +: 4]),
    .gnt_inject              (gnt_inject[1*2 +: 2]),
    .st_data_w               (st_data_west),
    .st_be_w                 (st_be_west),
    .st_data_e               (st_data_east),
    .st_be_e                 (st_be_east),
    .rl_data                 (rl_data[1]),
    .rl_poison               (rl_poison[1]),
    .lk0_valid               (lk0_valid),
    .lk0_hit                 (lk0_hit),
    .lk0_way                 (lk0_way),
    .lk1_valid               (lk1_valid),
    .lk1_hit                 (lk1_hit),
    .lk1_way                 (lk1_way),
    .inj_a_en                (inj_a_en),
    .inj_a_bit               (inj_a_bit),
    .inj_b_en                (inj_b_en),
    .inj_b_bit               (inj_b_bit),
    .res0_data               (res0_data[1]),
    .res0_err                (res0_err[1]),
    .res1_data               (res1_data[1]),
    .res1_err                (res1_err[1]),
    .cr_data                 (bank_cr_data[1]),
    .cr_poison               (bank_cr_poison[1]),
    .err_ce_valid            (err_ce_valid[1]),
    .err_ce_row              (err_ce_row[1]),
    .err_ce_half             (err_ce_half[1]),
    .err_ce_way              (err_ce_way[1]),
    .err_ce_word             (err_ce_word[1]),
    .err_ce_syndrome         (err_ce_syndrome[1]),
    .err_ue_valid            (err_ue_valid[1]),
    .err_ue_row              (err_ue_row[1]),
    .err_ue_half             (err_ue_half[1]),
    .err_ue_way              (err_ue_way[1]),
    .err_ue_word             (err_ue_word[1]),
    .err_ue_syndrome         (err_ue_syndrome[1]),
    .err_corrected_count     (err_corrected_count[1]),
    .err_uncorrectable_count (err_uncorrectable_count[1])
  );

  l1d_bank u_bank2 (
    .clk                     (clk),
    .rst_n                   (partition_rst_n),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[2*8 +: 8]),
    .scan_out                (scan_out[2*8 +: 8]),
    .gnt_valid               (gnt_valid[2*2 +: 2]),
    .gnt_op                  (gnt_op[2*6 +: 6]),
    .gnt_row                 (gnt_row[2*12 +: 12]),
    .gnt_way                 (gnt_way[2*4 +: 4]),
    .gnt_inject              (gnt_inject[2*2 +: 2]),
    .st_data_w               (st_data_west),
    .st_be_w                 (st_be_west),
    .st_data_e               (st_data_east),
    .st_be_e                 (st_be_east),
    .rl_data                 (rl_data[2]),
    .rl_poison               (rl_poison[2]),
    .lk0_valid               (lk0_valid),
    .lk0_hit                 (lk0_hit),
    .lk0_way                 (lk0_way),
    .lk1_valid               (lk1_valid),
    .lk1_hit                 (lk1_hit),
    .lk1_way                 (lk1_way),
    .inj_a_en                (inj_a_en),
    .inj_a_bit               (inj_a_bit),
    .inj_b_en                (inj_b_en),
    .inj_b_bit               (inj_b_bit),
    .res0_data               (res0_data[2]),
    .res0_err                (res0_err[2]),
    .res1_data               (res1_data[2]),
    .res1_err                (res1_err[2]),
    .cr_data                 (bank_cr_data[2]),
    .cr_poison               (bank_cr_poison[2]),
    .err_ce_valid            (err_ce_valid[2]),
    .err_ce_row              (err_ce_row[2]),
    .err_ce_half             (err_ce_half[2]),
    .err_ce_way              (err_ce_way[2]),
    .err_ce_word             (err_ce_word[2]),
    .err_ce_syndrome         (err_ce_syndrome[2]),
    .err_ue_valid            (err_ue_valid[2]),
    .err_ue_row              (err_ue_row[2]),
    .err_ue_half             (err_ue_half[2]),
    .err_ue_way              (err_ue_way[2]),
    .err_ue_word             (err_ue_word[2]),
    .err_ue_syndrome         (err_ue_syndrome[2]),
    .err_corrected_count     (err_corrected_count[2]),
    .err_uncorrectable_count (err_uncorrectable_count[2])
  );

  l1d_bank u_bank3 (
    .clk                     (clk),
    .rst_n                   (partition_rst_n),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[3*8 +: 8]),
    .scan_out                (scan_out[3*8 +: 8]),
    .gnt_valid               (gnt_valid[3*2 +: 2]),
    .gnt_op                  (gnt_op[3*6 +: 6]),
    .gnt_row                 (gnt_row[3*12 +: 12]),
    .gnt_way                 (gnt_way[3*4 +: 4]),
    .gnt_inject              (gnt_inject[3*2 +: 2]),
    .st_data_w               (st_data_west),
    .st_be_w                 (st_be_west),
    .st_data_e               (st_data_east),
    .st_be_e                 (st_be_east),
    .rl_data                 (rl_data[3]),
    .rl_poison               (rl_poison[3]),
    .lk0_valid               (lk0_valid),
    .lk0_hit                 (lk0_hit),
    .lk0_way                 (lk0_way),
    .lk1_valid               (lk1_valid),
    .lk1_hit                 (lk1_hit),
    .lk1_way                 (lk1_way),
    .inj_a_en                (inj_a_en),
    .inj_a_bit               (inj_a_bit),
    .inj_b_en                (inj_b_en),
    .inj_b_bit               (inj_b_bit),
    .res0_data               (res0_data[3]),
    .res0_err                (res0_err[3]),
    .res1_data               (res1_data[3]),
    .res1_err                (res1_err[3]),
    .cr_data                 (bank_cr_data[3]),
    .cr_poison               (bank_cr_poison[3]),
    .err_ce_valid            (err_ce_valid[3]),
    .err_ce_row              (err_ce_row[3]),
    .err_ce_half             (err_ce_half[3]),
    .err_ce_way              (err_ce_way[3]),
    .err_ce_word             (err_ce_word[3]),
    .err_ce_syndrome         (err_ce_syndrome[3]),
    .err_ue_valid            (err_ue_valid[3]),
    .err_ue_row              (err_ue_row[3]),
    .err_ue_half             (err_ue_half[3]),
    .err_ue_way              (err_ue_way[3]),
    .err_ue_word             (err_ue_word[3]),
    .err_ue_syndrome         (err_ue_syndrome[3]),
    .err_corrected_count     (err_corrected_count[3]),
    .err_uncorrectable_count (err_uncorrectable_count[3])
  );

  // own chains are stitched in the layout
  assign scan_in_unused = scan_in[40 +: 8];
  assign scan_out[40 +: 8] = '0;

endmodule
