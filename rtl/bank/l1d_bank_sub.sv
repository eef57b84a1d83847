module l1d_bank_sub
  import l1d_pkg::*;
  import l1d_bank_ecc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // grant
  input  logic                   gnt_valid,
  input  logic [2:0]             gnt_op,
  input  logic [5:0]             gnt_row,
  input  logic [1:0]             gnt_way,
  input  logic                   gnt_inject,

  // write data
  input  logic [255:0]           st_data,
  input  logic [31:0]            st_be,
  input  logic [255:0]           rl_data,
  input  logic                   rl_poison,

  // lookup results
  input  logic                   lk0_valid,
  input  logic                   lk0_hit,
  input  logic [1:0]             lk0_way,
  input  logic                   lk1_valid,
  input  logic                   lk1_hit,
  input  logic [1:0]             lk1_way,

  // error injection
  input  logic                   inj_a_en,
  input  logic [8:0]             inj_a_bit,
  input  logic                   inj_b_en,
  input  logic [8:0]             inj_b_bit,

  // checked read in cycle 5
  output logic                   chk_load,
  output logic                   chk_port1,
  output logic                   chk_castout,
  output logic                   chk_valid,
  output logic [5:0]             chk_row,
  output logic [1:0]             chk_way,
  output logic [255:0]           chk_data,
  output logic [1:0]             chk_corrected,
  output logic [1:0]             chk_uncorrectable,
  output logic [17:0]            chk_syndrome
);

  // data, check bits of both words, then their poison bits
  localparam int CODE_W = HALF_W + 2 * CHECK_W + 2;

  logic                          grant_load;
  logic                          grant_full;
  logic                          grant_partial;
  logic                          grant_reload;
  logic                          grant_castout;
  logic                          grant_write;

  logic                          s3_load;
  logic                          s3_port1;
  logic                          s3_full;
  logic                          s3_partial;
  logic                          s3_reload;
  logic                          s3_castout;
  logic [5:0]                    s3_row;
  logic [1:0]                    s3_way;
  logic                          s3_inject;

  logic                          s4_load;
  logic                          s4_port1;
  logic                          s4_partial;
  logic                          s4_castout;
  logic                          s4_held;
  logic [5:0]                    s4_row;
  logic [1:0]                    s4_way;
  logic                          s4_inject;

  logic                          s5_load;
  logic                          s5_port1;
  logic                          s5_partial;
  logic                          s5_castout;
  logic [5:0]                    s5_row;
  logic [1:0]                    s5_way;
  logic                          s5_inject;

  logic                          write_clk;
  logic [255:0]                  write_data;
  logic [31:0]                   write_be;
  logic                          write_poison;

  logic                          merge_clk;
  logic                          merge_load;
  logic [255:0]                  merge_data;
  logic [31:0]                   merge_be;

  logic                          lookup_hit;
  logic [1:0]                    lookup_way;
  logic [1:0]                    select_way;
  logic                          capture;
  logic                          read_clk;
  logic [255:0]                  read_data;
  logic [17:0]                   read_check;
  logic [1:0]                    read_poison;

  logic [3:0]                    ram_ce;
  logic [3:0]                    ram_we;
  logic [5:0]                    ram_addr;
  logic [255:0]                  ram_wdata;
  logic [20:0]                   ram_wcheck;
  logic [255:0]                  ram_rdata [4];
  logic [20:0]                   ram_rcheck [4];

  logic [1:0]                    flip_kept;
  logic [255:0]                  flip;
  logic [255:0]                  fixed_data;
  logic [255:0]                  be_mask;
  logic [255:0]                  merge_raw;
  logic [255:0]                  merge_fixed;
  logic [255:0]                  encode_data;
  logic                          encode_poison;
  logic [17:0]                   code;
  logic [17:0]                   write_check;
  logic [1:0]                    write_word_poison;
  logic                          inject;
  logic [CODE_W-1:0]             inject_mask;

  // grant decode
  assign grant_load = gnt_valid & (gnt_op == OP_LOAD0 | gnt_op == OP_LOAD1);
  assign grant_full = gnt_valid & gnt_op == OP_STORE_FULL;
  assign grant_partial = gnt_valid & gnt_op == OP_STORE_PARTIAL;
  assign grant_reload = gnt_valid & gnt_op == OP_RELOAD;
  assign grant_castout = gnt_valid & gnt_op == OP_CASTOUT;
  assign grant_write = grant_full | grant_partial | grant_reload;

  // stage 3: sram access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_load <= 1'b0;
      s3_full <= 1'b0;
      s3_partial <= 1'b0;
      s3_reload <= 1'b0;
      s3_castout <= 1'b0;
    end else begin
      s3_load <= grant_load;
      s3_full <= grant_full;
      s3_partial <= grant_partial;
      s3_reload <= grant_reload;
      s3_castout <= grant_castout;
    end
  end

  always_ff @(posedge clk) begin
    s3_port1 <= gnt_op == OP_LOAD1;
    s3_row <= gnt_row;
    s3_way <= gnt_way;
    s3_inject <= gnt_inject;
  end

  // write data
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (grant_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= grant_reload ? rl_data : st_data;
    write_be <= st_be;
    write_poison <= rl_poison;
  end

  // stage 4: way select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_load <= 1'b0;
      s4_partial <= 1'b0;
      s4_castout <= 1'b0;
    end else begin
      s4_load <= s3_load;
      s4_partial <= s3_partial;
      s4_castout <= s3_castout;
    end
  end

  always_ff @(posedge clk) begin
    s4_port1 <= s3_port1;
    s4_held <= s3_partial & grant_write;
    s4_row <= s3_row;
    s4_way <= s3_way;
    s4_inject <= s3_inject;
  end

  // partial store data for the merge
  // a grant at edge 3 may reload the write data register, so the store's
  // bytes move here at that edge, else at edge 4, where no grant arrives
  assign merge_load = (s3_partial & grant_write) | (s4_partial & ~s4_held);

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= write_data;
    merge_be <= write_be;
  end

  assign lookup_hit = s4_port1 ? lk1_valid & lk1_hit : lk0_valid & lk0_hit;
  assign lookup_way = s4_port1 ? lk1_way : lk0_way;
  assign select_way = s4_load ? lookup_way : s4_way;
  assign capture = (s4_load & lookup_hit) | s4_partial | s4_castout;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // the sram output is valid in this cycle only
  always_ff @(posedge read_clk) begin
    read_data <= ram_rdata[select_way];
    read_check <= ram_rcheck[select_way][17:0];
    read_poison <= ram_rcheck[select_way][19:18];
  end

  // stage 5: check, correct and merge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_load <= 1'b0;
      s5_partial <= 1'b0;
      s5_castout <= 1'b0;
    end else begin
      s5_load <= s4_load & lookup_hit;
      s5_partial <= s4_partial;
      s5_castout <= s4_castout;
    end
  end

  always_ff @(posedge clk) begin
    s5_port1 <= s4_port1;
    s5_row <= s4_row;
    s5_way <= select_way;
    s5_inject <= s4_inject;
  end

  for (genvar word = 0; word < 2; word++) begin : g_word
    l1d_bank_check u_ecc (
      .data          (read_data[word*WORD_W +: WORD_W]),
      .check         (read_check[word*CHECK_W +: CHECK_W]),
      .poison        (read_poison[word]),
      .syndrome      (chk_syndrome[word*CHECK_W +: CHECK_W]),
      .flip          (flip[word*WORD_W +: WORD_W]),
      .fixed_data    (fixed_data[word*WORD_W +: WORD_W]),
      .corrected     (chk_corrected[word]),
      .uncorrectable (chk_uncorrectable[word])
    );

    // the corrected bit survives the merge
    assign flip_kept[word] = |(flip[word*WORD_W +: WORD_W] & ~be_mask[word*WORD_W +: WORD_W]);
  end

  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_byte
    assign be_mask[byte_index*8 +: 8] = {8{merge_be[byte_index]}};
  end

  assign merge_raw = (merge_data & be_mask) | (read_data & ~be_mask);
  assign merge_fixed = (merge_data & be_mask) | (fixed_data & ~be_mask);

  assign chk_valid = s5_load | s5_partial | s5_castout;
  assign chk_load = s5_load;
  assign chk_port1 = s5_port1;
  assign chk_castout = s5_castout;
  assign chk_row = s5_row;
  assign chk_way = s5_way;
  assign chk_data = fixed_data;

  // encode
  // a partial store encodes the merge of the raw word with poison 0, then adds
  // the syndrome where the corrected bit is kept and the poison column where
  // the word is uncorrectable, to keep the decoder off the encoder path
  assign encode_data = s5_partial ? merge_raw : write_data;
  assign encode_poison = ~s5_partial & s3_reload & write_poison;

  for (genvar word = 0; word < 2; word++) begin : g_encode
    l1d_bank_encode u_encode (
      .data   (encode_data[word*WORD_W +: WORD_W]),
      .poison (encode_poison),
      .check  (code[word*CHECK_W +: CHECK_W])
    );

    always_comb begin
      if (!s5_partial) begin
        write_check[word*CHECK_W +: CHECK_W] = code[word*CHECK_W +: CHECK_W];
        write_word_poison[word] = encode_poison;
      end else begin
        write_check[word*CHECK_W +: CHECK_W] = code[word*CHECK_W +: CHECK_W] ^ ({CHECK_W{flip_kept[word]}} & chk_syndrome[word*CHECK_W +: CHECK_W]) ^ ({CHECK_W{chk_uncorrectable[word]}} & POISON_COLUMN);
        write_word_poison[word] = chk_uncorrectable[word];
      end
    end
  end

  // error injection
  assign inject = s5_partial ? s5_inject : s3_inject;

  for (genvar position = 0; position < CODE_W; position++) begin : g_inject
    assign inject_mask[position] = inject & ((inj_a_en & inj_a_bit == 9'(position)) | (inj_b_en & inj_b_bit == 9'(position)));
  end

  // sram write port
  assign ram_wdata = (s5_partial ? merge_fixed : write_data) ^ inject_mask[HALF_W-1:0];
  assign ram_wcheck = {1'b0, write_word_poison ^ inject_mask[CODE_W-1:CODE_W-2], write_check ^ inject_mask[CODE_W-3:HALF_W]};
  assign ram_addr = s5_partial ? s5_row : s3_row;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign ram_ce[way] = s3_load | ((s3_full | s3_partial | s3_reload | s3_castout) & s3_way == way) | (s5_partial & s5_way == way);
    assign ram_we[way] = ((s3_full | s3_reload) & s3_way == way) | (s5_partial & s5_way == way);
  end

  // data and check sram per way
  sram_data u_data0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata[0])
  );

  sram_data u_data1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata[1])
  );

  sram_data u_data2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata[2])
  );

  sram_data u_data3 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata[3])
  );

  sram_check u_check0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr),
    .wdata (ram_wcheck),
    .rdata (ram_rcheck[0])
  );

  sram_check u_check1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr),
    .wdata (ram_wcheck),
    .rdata (ram_rcheck[1])
  );

  sram_check u_check2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr),
    .wdata (ram_wcheck),
    .rdata (ram_rcheck[2])
  );

  sram_check u_check3 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr),
    .wdata (ram_wcheck),
    .rdata (ram_rcheck[3])
  );

  // spare check column
  logic                          unused_spare;
  assign unused_spare = ram_rcheck[0][20] ^ ram_rcheck[1][20] ^ ram_rcheck[2][20] ^ ram_rcheck[3][20];

endmodule
