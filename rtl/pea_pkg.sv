// Slice parameters and encodings

package pea_pkg;

  // Size
  parameter int CLUSTER_ELEMENTS = 6;
  parameter int CLUSTER_ROWS = CLUSTER_ELEMENTS / 2;
  parameter int CLUSTERS = 4;
  parameter int SLICE_ROWS = 2 * CLUSTER_ROWS;
  parameter int SLICE_COLS = 4;
  parameter int ELEMENTS = CLUSTERS * CLUSTER_ELEMENTS;
  parameter int ELEMENT_INDEX_W = 4;
  parameter int ROWS_PER_BLOCK = 256 / CLUSTER_ELEMENTS;

  // Scan
  parameter int CLUSTER_SCAN_CHAINS = 10;
  parameter int TOP_SCAN_CHAINS = 6;
  parameter int SCAN_CHAINS = CLUSTERS * CLUSTER_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Widths
  parameter int WORD_W = 16;
  parameter int INSTR_W = 64;
  parameter int FLIT_W = 20;
  parameter int CLUSTER_FLIT_W = 17;
  parameter int ROUTER_PORTS = 4;
  parameter int STG_W = 64;
  parameter int BANK_W = 128;
  parameter int AXI_ADDR_W = 8;
  parameter int AXI_DATA_W = 32;

  // Fixed latencies in core_clk cycles, counted from the accepting edge
  parameter int EXECUTE_LATENCY = 6;
  parameter int ORTREE_LATENCY = 9;
  parameter int SEND_LATENCY = 9;
  parameter int RESET_QUIET_CYCLES = 16;
  parameter int AXI_RESET_CYCLES = 8;

  // Instruction fields
  parameter int F_ALU_LO = 0;
  parameter int F_RD_LO = 4;
  parameter int F_RS1_LO = 7;
  parameter int F_RS2_LO = 10;
  parameter int F_IMM_SEL = 13;
  parameter int F_IMM_LO = 14;
  parameter int F_XDIR_LO = 30;
  parameter int F_XWR = 33;
  parameter int F_MEM_LO = 34;
  parameter int F_PAIR_LO = 36;
  parameter int F_INC = 38;
  parameter int F_AOP_LO = 39;
  parameter int F_MOP_LO = 41;
  parameter int F_COND_LO = 44;
  parameter int F_CINV = 47;
  parameter int F_NET_LO = 48;
  parameter int F_ORF = 50;
  parameter int F_AIMM_LO = 51;

  // ALU functions
  typedef enum logic [3:0] {
    ALU_NOP  = 4'd0,
    ALU_ADD  = 4'd1,
    ALU_SUB  = 4'd2,
    ALU_AND  = 4'd3,
    ALU_OR   = 4'd4,
    ALU_XOR  = 4'd5,
    ALU_SHL  = 4'd6,
    ALU_SHR  = 4'd7,
    ALU_SRA  = 4'd8,
    ALU_MUL  = 4'd9,
    ALU_MAC  = 4'd10,
    ALU_MOV  = 4'd11,
    ALU_XMOV = 4'd12
  } alu_op_e;

  // X-net directions in the slice frame
  typedef enum logic [2:0] {
    DIR_N  = 3'd0,
    DIR_NE = 3'd1,
    DIR_E  = 3'd2,
    DIR_SE = 3'd3,
    DIR_S  = 3'd4,
    DIR_SW = 3'd5,
    DIR_W  = 3'd6,
    DIR_NW = 3'd7
  } xdir_e;

  // Memory operations
  typedef enum logic [1:0] {
    MEM_NONE  = 2'd0,
    MEM_LOAD  = 2'd1,
    MEM_STORE = 2'd2
  } mem_op_e;

  // Address register operations
  typedef enum logic [1:0] {
    AOP_NONE = 2'd0,
    AOP_SET  = 2'd1,
    AOP_RS1  = 2'd2,
    AOP_ADD  = 2'd3
  } addr_op_e;

  // Mask operations
  typedef enum logic [2:0] {
    MOP_KEEP = 3'd0,
    MOP_ONE  = 3'd1,
    MOP_LOAD = 3'd2,
    MOP_AND  = 3'd3,
    MOP_OR   = 3'd4
  } mask_op_e;

  // Condition sources
  typedef enum logic [2:0] {
    COND_Z     = 3'd0,
    COND_N     = 3'd1,
    COND_C     = 3'd2,
    COND_SR    = 3'd3,
    COND_RE    = 3'd4,
    COND_M     = 3'd5,
    COND_TRUE  = 3'd6,
    COND_FALSE = 3'd7
  } cond_e;

  // Network operations
  typedef enum logic [1:0] {
    NET_NONE = 2'd0,
    NET_SEND = 2'd1,
    NET_RECV = 2'd2
  } net_op_e;

  // Row commands carried beside the instruction
  typedef enum logic [1:0] {
    ROW_NONE  = 2'd0,
    ROW_WRITE = 2'd1,
    ROW_READ  = 2'd2
  } row_op_e;

  // Chip router ports
  parameter int PORT_EAST = 0;
  parameter int PORT_WEST = 1;
  parameter int PORT_NORTH = 2;
  parameter int PORT_SOUTH = 3;

  // AXI4-Lite register offsets
  parameter logic [7:0] REG_ID = 8'h00;
  parameter logic [7:0] REG_CTRL = 8'h04;
  parameter logic [7:0] REG_BASE = 8'h08;
  parameter logic [7:0] REG_COUNT = 8'h0C;
  parameter logic [7:0] REG_STATUS = 8'h10;
  parameter logic [7:0] REG_RTR_STATUS = 8'h14;
  parameter logic [15:0] ID_CODE = 16'hBA7E;
  parameter logic [7:0] ID_VERSION = 8'h01;

endpackage
