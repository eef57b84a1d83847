module l1d_bank
  import l1d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // sub-bank grants from the arbiter, index = sub-bank
  input  logic [1:0]   gnt_valid,
  input  logic [5:0]   gnt_op,
  input  logic [11:0]  gnt_row,
  input  logic [3:0]   gnt_way,
  input  logic [1:0]   gnt_inject,

  // store data, one copy at each sub-bank's own edge
  input  logic [255:0] st_data_w,
  input  logic [31:0]  st_be_w,
  input  logic [255:0] st_data_e,
  input  logic [31:0]  st_be_e,

  // reload write data, half 0 in 255:0
  input  logic [511:0] rl_data,
  input  logic [1:0]   rl_poison,

  // hit way of each load port
  input  logic         lk0_valid,
  input  logic         lk0_hit,
  input  logic [1:0]   lk0_way,
  input  logic         lk1_valid,
  input  logic         lk1_hit,
  input  logic [1:0]   lk1_way,

  // error injection settings
  input  logic         inj_a_en,
  input  logic [8:0]   inj_a_bit,
  input  logic         inj_b_en,
  input  logic [8:0]   inj_b_bit,

  // load results, zero when idle
  output logic [255:0] res0_data,
  output logic         res0_err,
  output logic [255:0] res1_data,
  output logic         res1_err,

  // castout read data, zero when idle
  output logic [255:0] cr_data,
  output logic [1:0]   cr_poison,

  // error reports, first corrected and first uncorrectable word of the cycle
  output logic         err_ce_valid,
  output logic [5:0]   err_ce_row,
  output logic         err_ce_half,
  output logic [1:0]   err_ce_way,
  output logic         err_ce_word,
  output logic [8:0]   err_ce_syndrome,
  output logic         err_ue_valid,
  output logic [5:0]   err_ue_row,
  output logic         err_ue_half,
  output logic [1:0]   err_ue_way,
  output logic         err_ue_word,
  output logic [8:0]   err_ue_syndrome,
  output logic [1:0]   err_corrected_count,
  output logic [1:0]   err_uncorrectable_count
);

  logic [1:0]   chk_load;
  logic [1:0]   chk_port1;
  logic [1:0]   chk_castout;
  logic [1:0]   chk_valid;
  logic [5:0]   chk_row [2];
  logic [1:0]   chk_way [2];
  logic [255:0] chk_data [2];
  logic [1:0]   chk_corrected [2];
  logic [1:0]   chk_uncorrectable [2];
  logic [17:0]  chk_syndrome [2];

  logic [1:0]   return0;
  logic [1:0]   return1;
  logic [1:0]   castout;
  logic [1:0]   read_corrected;
  logic [1:0]   read_uncorrectable;
  logic [3:0]   word_corrected;
  logic [3:0]   word_uncorrectable;
  logic [3:0]   first_corrected;
  logic [3:0]   first_uncorrectable;

  logic         res0_clk;
  logic         res0_live;
  logic         res1_clk;
  logic         res1_live;
  logic         cr_clk;
  logic         cr_live;

  // sub-banks
  l1d_bank_sub u_sub0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .gnt_valid         (gnt_valid[0]),
    .gnt_op            (gnt_op[2:0]),
    .gnt_row           (gnt_row[5:0]),
    .gnt_way           (gnt_way[1:0]),
    .gnt_inject        (gnt_inject[0]),
    .st_data           (st_data_w),
    .st_be             (st_be_w),
    .rl_data           (rl_data[255:0]),
    .rl_poison         (rl_poison[0]),
    .lk0_valid         (lk0_valid),
    .lk0_hit           (lk0_hit),
    .lk0_way           (lk0_way),
    .lk1_valid         (lk1_valid),
    .lk1_hit           (lk1_hit),
    .lk1_way           (lk1_way),
    .inj_a_en          (inj_a_en),
    .inj_a_bit         (inj_a_bit),
    .inj_b_en          (inj_b_en),
    .inj_b_bit         (inj_b_bit),
    .chk_load          (chk_load[0]),
    .chk_port1         (chk_port1[0]),
    .chk_castout       (chk_castout[0]),
    .chk_valid         (chk_valid[0]),
    .chk_row           (chk_row[0]),
    .chk_way           (chk_way[0]),
    .chk_data          (chk_data[0]),
    .chk_corrected     (chk_corrected[0]),
    .chk_uncorrectable (chk_uncorrectable[0]),
    .chk_syndrome      (chk_syndrome[0])
  );

  l1d_bank_sub u_sub1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .gnt_valid         (gnt_valid[1]),
    .gnt_op            (gnt_op[5:3]),
    .gnt_row           (gnt_row[11:6]),
    .gnt_way           (gnt_way[3:2]),
    .gnt_inject        (gnt_inject[1]),
    .st_data           (st_data_e),
    .st_be             (st_be_e),
    .rl_data           (rl_data[511:256]),
    .rl_poison         (rl_poison[1]),
    .lk0_valid         (lk0_valid),
    .lk0_hit           (lk0_hit),
    .lk0_way           (lk0_way),
    .lk1_valid         (lk1_valid),
    .lk1_hit           (lk1_hit),
    .lk1_way           (lk1_way),
    .inj_a_en          (inj_a_en),
    .inj_a_bit         (inj_a_bit),
    .inj_b_en          (inj_b_en),
    .inj_b_bit         (inj_b_bit),
    .chk_load          (chk_load[1]),
    .chk_port1         (chk_port1[1]),
    .chk_castout       (chk_castout[1]),
    .chk_valid         (chk_valid[1]),
    .chk_row           (chk_row[1]),
    .chk_way           (chk_way[1]),
    .chk_data          (chk_data[1]),
    .chk_corrected     (chk_corrected[1]),
    .chk_uncorrectable (chk_uncorrectable[1]),
    .chk_syndrome      (chk_syndrome[1])
  );

  // result steering
  assign return0 = chk_load & ~chk_port1;
  assign return1 = chk_load & chk_port1;
  assign castout = chk_castout;

  // a result group is clocked while it returns and once more to clear it;
  // the live flags reset high so that the groups also clear during reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res0_live <= 1'b1;
      res1_live <= 1'b1;
      cr_live <= 1'b1;
    end else begin
      res0_live <= |return0;
      res1_live <= |return1;
      cr_live <= |castout;
    end
  end

  clock_gate u_res0_gate (
    .clk         (clk),
    .enable      (res0_live | (|return0)),
    .test_enable (scan_en),
    .gated_clk   (res0_clk)
  );

  clock_gate u_res1_gate (
    .clk         (clk),
    .enable      (res1_live | (|return1)),
    .test_enable (scan_en),
    .gated_clk   (res1_clk)
  );

  clock_gate u_cr_gate (
    .clk         (clk),
    .enable      (cr_live | (|castout)),
    .test_enable (scan_en),
    .gated_clk   (cr_clk)
  );

  always_ff @(posedge res0_clk) begin
    res0_data <= ({HALF_W{return0[0]}} & chk_data[0]) | ({HALF_W{return0[1]}} & chk_data[1]);
    res0_err <= (return0[0] & |chk_uncorrectable[0]) | (return0[1] & |chk_uncorrectable[1]);
  end

  always_ff @(posedge res1_clk) begin
    res1_data <= ({HALF_W{return1[0]}} & chk_data[0]) | ({HALF_W{return1[1]}} & chk_data[1]);
    res1_err <= (return1[0] & |chk_uncorrectable[0]) | (return1[1] & |chk_uncorrectable[1]);
  end

  always_ff @(posedge cr_clk) begin
    cr_data <= ({HALF_W{castout[0]}} & chk_data[0]) | ({HALF_W{castout[1]}} & chk_data[1]);
    cr_poison <= ({2{castout[0]}} & chk_uncorrectable[0]) | ({2{castout[1]}} & chk_uncorrectable[1]);
  end

  // error report
  for (genvar sub = 0; sub < 2; sub++) begin : g_sub
    assign read_corrected[sub] = chk_valid[sub] & |chk_corrected[sub];
    assign read_uncorrectable[sub] = chk_valid[sub] & |chk_uncorrectable[sub];
    assign word_corrected[sub*2+1:sub*2] = {2{chk_valid[sub]}} & chk_corrected[sub];
    assign word_uncorrectable[sub*2+1:sub*2] = {2{chk_valid[sub]}} & chk_uncorrectable[sub];
  end

  // sub-bank 0 first, then word 0, for each kind
  assign first_corrected = word_corrected & ~(word_corrected - 4'd1);
  assign first_uncorrectable = word_uncorrectable & ~(word_uncorrectable - 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_ce_valid <= 1'b0;
      err_ue_valid <= 1'b0;
    end else begin
      err_ce_valid <= |word_corrected;
      err_ue_valid <= |word_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    err_ce_row <= ({6{|first_corrected[1:0]}} & chk_row[0]) | ({6{|first_corrected[3:2]}} & chk_row[1]);
    err_ce_half <= |first_corrected[3:2];
    err_ce_way <= ({2{|first_corrected[1:0]}} & chk_way[0]) | ({2{|first_corrected[3:2]}} & chk_way[1]);
    err_ce_word <= first_corrected[1] | first_corrected[3];
    err_ce_syndrome <= ({CHECK_W{first_corrected[0]}} & chk_syndrome[0][8:0]) | ({CHECK_W{first_corrected[1]}} & chk_syndrome[0][17:9]) | ({CHECK_W{first_corrected[2]}} & chk_syndrome[1][8:0]) | ({CHECK_W{first_corrected[3]}} & chk_syndrome[1][17:9]);
    err_ue_row <= ({6{|first_uncorrectable[1:0]}} & chk_row[0]) | ({6{|first_uncorrectable[3:2]}} & chk_row[1]);
    err_ue_half <= |first_uncorrectable[3:2];
    err_ue_way <= ({2{|first_uncorrectable[1:0]}} & chk_way[0]) | ({2{|first_uncorrectable[3:2]}} & chk_way[1]);
    err_ue_word <= first_uncorrectable[1] | first_uncorrectable[3];
    err_ue_syndrome <= ({CHECK_W{first_uncorrectable[0]}} & chk_syndrome[0][8:0]) | ({CHECK_W{first_uncorrectable[1]}} & chk_syndrome[0][17:9]) | ({CHECK_W{first_uncorrectable[2]}} & chk_syndrome[1][8:0]) | ({CHECK_W{first_uncorrectable[3]}} & chk_syndrome[1][17:9]);
    err_corrected_count <= {1'b0, read_corrected[0]} + {1'b0, read_corrected[1]};
    err_uncorrectable_count <= {1'b0, read_uncorrectable[0]} + {1'b0, read_uncorrectable[1]};
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
