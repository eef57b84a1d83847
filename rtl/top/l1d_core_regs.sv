module l1d_core_regs
  import l1d_apb_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_rst_n,
  input  logic                       bridge_rst_n,

  // bridge from the apb side, held from the request toggle to its acknowledge
  input  logic                       request,
  input  logic [1:0]                 request_op,
  input  logic [3:0]                 request_index,
  input  logic [3:0]                 request_way_disable,
  input  logic [19:0]                request_inject,
  output logic                       acknowledge,
  output logic [31:0]                snapshot,

  // state seen by the apb side
  output logic                       core_in_reset,
  output logic                       configured,
  output logic                       inject_armed,

  // configuration
  output logic [3:0]                 way_disable,
  output logic                       inj_a_en,
  output logic [8:0]                 inj_a_bit,
  output logic                       inj_b_en,
  output logic [8:0]                 inj_b_bit,
  output logic                       inj_arm,
  input  logic                       inj_taken,

  // event registers
  input  logic [CORE_REGS-1:0][31:0] value,
  output logic [CORE_REGS-1:0]       clear
);

  logic       request_sync;
  logic       perform;
  logic [5:0] reset_hold;

  // core side of the bridge, on the apb reset
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (bridge_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign perform = request_sync != acknowledge;

  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      acknowledge <= 1'b0;
      snapshot <= '0;
    end else begin
      acknowledge <= request_sync;
      if (perform && (request_op == BRIDGE_READ)) begin
        snapshot <= (request_index < 4'(CORE_REGS)) ? value[request_index] : 32'd0;
      end
    end
  end

  // The reset level stays up for 40 cycles after the release, five pclk
  // periods, so that a reset of any length is seen in pclk and can be read.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_in_reset <= 1'b1;
      reset_hold <= 6'(RESET_HOLD);
    end else if (reset_hold != 6'd0) begin
      reset_hold <= reset_hold - 6'd1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // working copy of the configuration, on the core reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      configured <= 1'b0;
      way_disable <= '0;
      inj_a_en <= 1'b0;
      inj_a_bit <= '0;
      inj_b_en <= 1'b0;
      inj_b_bit <= '0;
    end else begin
      if (perform) begin
        configured <= 1'b1;
        way_disable <= request_way_disable;
        inj_a_en <= request_inject[9];
        inj_a_bit <= request_inject[8:0];
        inj_b_en <= request_inject[19];
        inj_b_bit <= request_inject[18:10];
      end
    end
  end

  // commands
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      inj_arm <= 1'b0;
      inject_armed <= 1'b0;
      clear <= '0;
    end else begin
      inj_arm <= perform & (request_op == BRIDGE_ARM);
      if (perform && (request_op == BRIDGE_ARM)) begin
        inject_armed <= 1'b1;
      end else if (inj_taken) begin
        inject_armed <= 1'b0;
      end
      for (int r = 0; r < CORE_REGS; r++) begin
        clear[r] <= perform & (request_op == BRIDGE_CLEAR) & (request_index == 4'(r));
      end
    end
  end

endmodule
