package l1d_apb_pkg;

  // bridge operations, carried with every request
  localparam logic [1:0] BRIDGE_PUSH = 2'd0;
  localparam logic [1:0] BRIDGE_READ = 2'd1;
  localparam logic [1:0] BRIDGE_CLEAR = 2'd2;
  localparam logic [1:0] BRIDGE_ARM = 2'd3;

  // core-domain registers, word index above 0x100
  localparam int CORE_REGS = 11;
  localparam int REG_CE_LOG = 0;
  localparam int REG_UE_LOG = 1;
  localparam int REG_CE_COUNT = 2;
  localparam int REG_UE_COUNT = 3;
  localparam int REG_FILL_DROPPED = 4;
  localparam int REG_FILL_ORPHAN = 5;
  localparam int REG_LOSE_RELOAD = 6;
  localparam int REG_LOSE_CASTOUT = 7;
  localparam int REG_LOSE_STORE = 8;
  localparam int REG_LOSE_LOAD0 = 9;
  localparam int REG_LOSE_LOAD1 = 10;

  // clk cycles that the core-in-reset level outlasts the core reset
  localparam int RESET_HOLD = 40;

  // highest codeword bit that injection can flip
  localparam int INJECT_LAST_BIT = 275;

endpackage
