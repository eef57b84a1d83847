module l1d_tag_grant
  import l1d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // arbiter decisions
  input  logic         rl_grant,
  input  logic         co_grant,
  input  logic         st_grant,
  input  logic [1:0]   ld_grant,
  input  logic [4:0]   lose_now,

  // granted requests
  input  logic [7:0]   rl_set,
  input  logic [1:0]   rl_way,
  input  logic [1:0]   rl_poison_now,
  input  logic [7:0]   co_set,
  input  logic [1:0]   co_way,
  input  logic         co_half,
  input  logic [1:0]   co_slot,
  input  logic [13:5]  st_addr,
  input  logic [1:0]   st_way,
  input  logic         st_partial,
  input  logic [45:5]  ld_addr [2],

  // error injection
  input  logic         inj_arm,
  output logic         inj_taken,

  // sub-bank grants
  output logic [7:0]   gnt_valid,
  output logic [23:0]  gnt_op,
  output logic [47:0]  gnt_row,
  output logic [15:0]  gnt_way,
  output logic [7:0]   gnt_inject,
  output logic [1:0][1:0] rl_poison,
  output logic [4:0]   lose,

  // registered grants for the tag side
  output logic [1:0]   ld_valid,
  output logic [7:0]   ld_set [2],
  output logic [31:0]  ld_tag [2],
  output logic         st_valid,
  output logic [7:0]   st_set,
  output logic [1:0]   st_way_out,
  output logic         rl_valid,
  output logic [7:0]   rl_set_out,
  output logic [1:0]   rl_way_out,
  output logic         co_valid,
  output logic [1:0]   co_slot_out,
  output logic         co_half_out
);

  // injection goes to the reload when both are granted together
  logic armed;
  logic inject_rl;
  logic inject_st;

  assign inject_rl = armed & rl_grant;
  assign inject_st = armed & st_grant & ~rl_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      inj_taken <= 1'b0;
    end else begin
      armed <= (armed & ~rl_grant & ~st_grant) | inj_arm;
      inj_taken <= inject_rl | inject_st;
    end
  end

  // per sub-bank operation
  logic [7:0] valid_d;
  logic [2:0] op_d [8];
  logic [5:0] row_d [8];
  logic [1:0] way_d [8];
  logic [7:0] inject_d;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      valid_d[s] = 1'b0;
      op_d[s] = OP_LOAD0;
      row_d[s] = 6'd0;
      way_d[s] = 2'd0;
      inject_d[s] = 1'b0;
      if (ld_grant[1] && ld_addr[1][7:5] == 3'(s)) begin
        valid_d[s] = 1'b1;
        op_d[s] = OP_LOAD1;
        row_d[s] = ld_addr[1][13:8];
      end
      if (ld_grant[0] && ld_addr[0][7:5] == 3'(s)) begin
        valid_d[s] = 1'b1;
        op_d[s] = OP_LOAD0;
        row_d[s] = ld_addr[0][13:8];
      end
      if (st_grant && st_addr[7:5] == 3'(s)) begin
        valid_d[s] = 1'b1;
        op_d[s] = st_partial ? OP_STORE_PARTIAL : OP_STORE_FULL;
        row_d[s] = st_addr[13:8];
        way_d[s] = st_way;
        inject_d[s] = inject_st;
      end
      if (co_grant && {co_set[1:0], co_half} == 3'(s)) begin
        valid_d[s] = 1'b1;
        op_d[s] = OP_CASTOUT;
        row_d[s] = co_set[7:2];
        way_d[s] = co_way;
      end
      if (rl_grant && rl_set[1:0] == 2'(s >> 1)) begin
        valid_d[s] = 1'b1;
        op_d[s] = OP_RELOAD;
        row_d[s] = rl_set[7:2];
        way_d[s] = rl_way;
        inject_d[s] = inject_rl;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= '0;
      gnt_op <= '0;
      gnt_row <= '0;
      gnt_way <= '0;
      gnt_inject <= '0;
      lose <= '0;
      ld_valid <= '0;
      st_valid <= 1'b0;
      rl_valid <= 1'b0;
      co_valid <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        gnt_valid[s] <= valid_d[s];
        gnt_op[3*s +: 3] <= op_d[s];
        gnt_row[6*s +: 6] <= row_d[s];
        gnt_way[2*s +: 2] <= way_d[s];
        gnt_inject[s] <= inject_d[s];
      end
      lose <= lose_now;
      ld_valid <= ld_grant;
      st_valid <= st_grant;
      rl_valid <= rl_grant;
      co_valid <= co_grant;
    end
  end

  // fields, read only with their valid
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      ld_set[p] <= ld_addr[p][13:6];
      ld_tag[p] <= ld_addr[p][45:14];
    end
    st_set <= st_addr[13:6];
    st_way_out <= st_way;
    rl_set_out <= rl_set;
    rl_way_out <= rl_way;
    co_slot_out <= co_slot;
    co_half_out <= co_half;
  end

  // One copy for each half of the bank column, as for the reload data.
  // A single register had to reach both ends of the tag partition.
  always_ff @(posedge clk) begin
    if (rl_grant) begin
      rl_poison[0] <= rl_poison_now;
      rl_poison[1] <= rl_poison_now;
    end
  end

endmodule
