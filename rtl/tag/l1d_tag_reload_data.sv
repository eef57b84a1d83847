module l1d_tag_reload_data #(
  parameter int ENTRIES = 3,
  parameter int COPIES = 2
) (
  input  logic         clk,
  input  logic         scan_en,

  // beat from the fill port register
  input  logic [ENTRIES-1:0] write_half0,
  input  logic [ENTRIES-1:0] write_half1,
  input  logic [255:0] beat_data,

  // reload grant loads the write data
  input  logic         load,
  input  logic [ENTRIES-1:0] load_select,
  output logic [COPIES-1:0][511:0] rl_data
);

  logic [255:0] half0 [ENTRIES];
  logic [255:0] half1 [ENTRIES];
  logic [ENTRIES-1:0] half0_clk;
  logic [ENTRIES-1:0] half1_clk;
  logic               out_clk;
  logic [511:0]       selected;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    clock_gate u_half0_gate (
      .clk         (clk),
      .enable      (write_half0[e]),
      .test_enable (scan_en),
      .gated_clk   (half0_clk[e])
    );

    clock_gate u_half1_gate (
      .clk         (clk),
      .enable      (write_half1[e]),
      .test_enable (scan_en),
      .gated_clk   (half1_clk[e])
    );

    logic [255:0] half0_q;
    logic [255:0] half1_q;

    always_ff @(posedge half0_clk[e]) begin
      half0_q <= beat_data;
    end

    always_ff @(posedge half1_clk[e]) begin
      half1_q <= beat_data;
    end

    assign half0[e] = half0_q;
    assign half1[e] = half1_q;
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_comb begin
    selected = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      selected = selected | ({512{load_select[e]}} & {half1[e], half0[e]});
    end
  end

  // One register for each half of the bank column, placed between its two
  // banks. A single register for all four banks missed its output budget by
  // 313 ps at the far ends of the partition.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    always_ff @(posedge out_clk) begin
      rl_data[c] <= selected;
    end
  end

endmodule
