module l1d_event_counters
  import l1d_apb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // error reports of the four banks
  input  logic [3:0]                    err_ce_valid,
  input  logic [3:0][5:0]               err_ce_row,
  input  logic [3:0]                    err_ce_half,
  input  logic [3:0][1:0]               err_ce_way,
  input  logic [3:0]                    err_ce_word,
  input  logic [3:0][8:0]               err_ce_syndrome,
  input  logic [3:0]                    err_ue_valid,
  input  logic [3:0][5:0]               err_ue_row,
  input  logic [3:0]                    err_ue_half,
  input  logic [3:0][1:0]               err_ue_way,
  input  logic [3:0]                    err_ue_word,
  input  logic [3:0][8:0]               err_ue_syndrome,
  input  logic [3:0][1:0]               err_corrected_count,
  input  logic [3:0][1:0]               err_uncorrectable_count,

  // events of u_tag
  input  logic [4:0]                    lose,
  input  logic                          fill_dropped,
  input  logic                          fill_orphan,

  input  logic [CORE_REGS-1:0]          clear,
  output logic [CORE_REGS-1:0][31:0]    value
);

  logic [3:0]       corrected_hit;
  logic [3:0]       uncorrectable_hit;
  logic [3:0][21:0] corrected_fields;
  logic [3:0][21:0] uncorrectable_fields;
  logic [3:0][1:0]  report_corrected;
  logic [3:0][1:0]  report_uncorrectable_reads;
  logic [4:0]       lose_seen;
  logic             dropped_seen;
  logic             orphan_seen;
  logic [21:0]      corrected_first;
  logic [21:0]      uncorrectable_first;
  logic [3:0]       corrected_step;
  logic [3:0]       uncorrectable_step;
  logic             ce_valid;
  logic [21:0]      ce_fields;
  logic             ue_valid;
  logic [21:0]      ue_fields;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_hit <= '0;
      uncorrectable_hit <= '0;
      report_corrected <= '0;
      report_uncorrectable_reads <= '0;
      lose_seen <= '0;
      dropped_seen <= 1'b0;
      orphan_seen <= 1'b0;
    end else begin
      corrected_hit <= err_ce_valid;
      uncorrectable_hit <= err_ue_valid;
      report_corrected <= err_corrected_count;
      report_uncorrectable_reads <= err_uncorrectable_count;
      lose_seen <= lose;
      dropped_seen <= fill_dropped;
      orphan_seen <= fill_orphan;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      corrected_fields[b] <= {2'(b), 1'b0, err_ce_row[b], err_ce_half[b], err_ce_way[b], err_ce_word[b], err_ce_syndrome[b]};
      uncorrectable_fields[b] <= {2'(b), 1'b0, err_ue_row[b], err_ue_half[b], err_ue_way[b], err_ue_word[b], err_ue_syndrome[b]};
    end
  end

  // first error of each kind, lowest bank first
  always_comb begin
    corrected_first = '0;
    uncorrectable_first = '0;
    for (int b = 3; b >= 0; b--) begin
      if (corrected_hit[b]) begin
        corrected_first = corrected_fields[b];
      end
      if (uncorrectable_hit[b]) begin
        uncorrectable_first = uncorrectable_fields[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear[REG_CE_LOG]) begin
      ce_valid <= 1'b0;
    end else if (|corrected_hit) begin
      ce_valid <= 1'b1;
    end
    if (!rst_n || clear[REG_UE_LOG]) begin
      ue_valid <= 1'b0;
    end else if (|uncorrectable_hit) begin
      ue_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!ce_valid) begin
      ce_fields <= corrected_first;
    end
    if (!ue_valid) begin
      ue_fields <= uncorrectable_first;
    end
  end

  assign value[REG_CE_LOG] = {ce_valid, 9'd0, ce_valid ? ce_fields : 22'd0};
  assign value[REG_UE_LOG] = {ue_valid, 9'd0, ue_valid ? ue_fields : 22'd0};

  // counters
  assign corrected_step = 4'(report_corrected[0]) + 4'(report_corrected[1]) + 4'(report_corrected[2]) + 4'(report_corrected[3]);
  assign uncorrectable_step = 4'(report_uncorrectable_reads[0]) + 4'(report_uncorrectable_reads[1]) + 4'(report_uncorrectable_reads[2]) + 4'(report_uncorrectable_reads[3]);

  saturating_counter #(
    .WIDTH  (32),
    .STEP_W (4)
  ) u_ce_count (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear[REG_CE_COUNT]),
    .step  (corrected_step),
    .value (value[REG_CE_COUNT])
  );

  saturating_counter #(
    .WIDTH  (32),
    .STEP_W (4)
  ) u_ue_count (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear[REG_UE_COUNT]),
    .step  (uncorrectable_step),
    .value (value[REG_UE_COUNT])
  );

  saturating_counter u_fill_dropped (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear[REG_FILL_DROPPED]),
    .step  (dropped_seen),
    .value (value[REG_FILL_DROPPED])
  );

  saturating_counter u_fill_orphan (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear[REG_FILL_ORPHAN]),
    .step  (orphan_seen),
    .value (value[REG_FILL_ORPHAN])
  );

  // lose bits from bit 4: reload, castout, store, load 0, load 1
  for (genvar r = 0; r < 5; r++) begin : g_lose
    localparam int REG = (r == 0) ? REG_LOSE_RELOAD : (r == 1) ? REG_LOSE_CASTOUT : (r == 2) ? REG_LOSE_STORE : (r == 3) ? REG_LOSE_LOAD0 : REG_LOSE_LOAD1;

    saturating_counter u_count (
      .clk   (clk),
      .rst_n (rst_n),
      .clear (clear[REG]),
      .step  (lose_seen[4 - r]),
      .value (value[REG])
    );
  end

endmodule
