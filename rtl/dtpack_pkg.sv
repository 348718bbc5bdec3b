package dtpack_pkg;

  // microword
  localparam int KIND_HI = 63;
  localparam int KIND_LO = 62;
  localparam int LEVEL_HI = 61;
  localparam int LEVEL_LO = 59;
  localparam int NEXT_HI = 58;
  localparam int NEXT_LO = 51;
  localparam int CLOSE_HI = 50;
  localparam int CLOSE_LO = 43;

  localparam logic [1:0] KIND_BLOCK = 2'd0;
  localparam logic [1:0] KIND_COUNT = 2'd1;
  localparam logic [1:0] KIND_STRIDE = 2'd2;
  localparam logic [1:0] KIND_NONE = 2'd3;

  // block payload
  localparam int LEN_HI = 42;
  localparam int LEN_LO = 39;
  localparam int DISP_HI = 38;
  localparam int DISP_LO = 15;

  // count load payload
  localparam int SKIP_CLOSE_HI = 42;
  localparam int SKIP_CLOSE_LO = 35;
  localparam int SKIP_NEXT_HI = 34;
  localparam int SKIP_NEXT_LO = 27;
  localparam int COUNT_HI = 26;
  localparam int COUNT_LO = 0;

  // stride load payload
  localparam int TARGET_HI = 42;
  localparam int TARGET_LO = 35;
  localparam int STRIDE_HI = 34;
  localparam int STRIDE_LO = 0;

  // descriptor
  localparam int DESC_BASE_HI = 47;
  localparam int DESC_BASE_LO = 0;
  localparam int DESC_COUNT_HI = 79;
  localparam int DESC_COUNT_LO = 48;
  localparam int DESC_PROG_ADDR_HI = 89;
  localparam int DESC_PROG_ADDR_LO = 80;
  localparam int DESC_PROG_LAST_HI = 103;
  localparam int DESC_PROG_LAST_LO = 96;
  localparam int DESC_MSG_ID_HI = 127;
  localparam int DESC_MSG_ID_LO = 112;

  // completion
  localparam int CPL_MSG_ID_HI = 15;
  localparam int CPL_MSG_ID_LO = 0;
  localparam int CPL_ENGINE_HI = 18;
  localparam int CPL_ENGINE_LO = 16;
  localparam int CPL_NO_DATA = 19;

  // register map, byte addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0004;
  localparam logic [15:0] REG_CONTROL = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_DESC_LEVEL = 16'h0010;
  localparam logic [15:0] REG_CPL_LEVEL = 16'h0014;
  localparam logic [15:0] REG_DONE_COUNT = 16'h0018;
  localparam logic [15:0] STORE_BASE = 16'h2000;

  localparam logic [31:0] ID_VALUE = 32'h4454_5001;

  localparam int CONTROL_ENABLE = 0;
  localparam int CONTROL_SKIP_ZERO = 1;

  // sizes
  localparam int LEVELS = 8;
  localparam int ADDR_W = 48;
  localparam int LINE_W = 42;
  localparam int SLOTS = 64;
  localparam int BLOCK_QUEUE_DEPTH = 64;
  localparam int HOST_FIFO_DEPTH = 4;
  localparam int FLIT_FIFO_DEPTH = 8;
  localparam int CPL_SPACE_MIN = 8;

endpackage
