// Linden-SJU parameters and field positions
// Every unit uses only some of these constants, so unused ones are expected here.
/* verilator lint_off UNUSEDPARAM */
package sju_pkg;

  // sizes
  localparam int LEAF_DEPTH = 4;
  localparam int LANES = 4;
  localparam int LEAVES = 16;
  localparam int SCAN_CHAINS = 128;
  localparam int JOIN_WIDTH = 304;
  localparam int JS_WIDTH = 42;
  localparam int RQ_WIDTH = 20;
  localparam int RF_WIDTH = 256;
  localparam int DESC_WIDTH = 128;
  localparam int RQ_CREDITS = 4;
  localparam int RF_CREDITS = 2;
  localparam int ADDRESS_WIDTH = 48;
  localparam int COORD_WIDTH = 32;
  localparam int POSITION_WIDTH = 16;
  localparam int BLOCK_WIDTH = 14;
  localparam int JOB_SLOTS = 4;

  // descriptor beat
  localparam int DESC_BASE_LSB = 0;
  localparam int DESC_BASE_MSB = 47;
  localparam int DESC_LENGTH_LSB = 48;
  localparam int DESC_LENGTH_MSB = 63;
  localparam int DESC_ACTIVE = 64;
  localparam int DESC_OP = 65;

  // join beat, group fields
  localparam int JOIN_COORD_LSB = 0;
  localparam int JOIN_COORD_MSB = 31;
  localparam int JOIN_MASK_LSB = 32;
  localparam int JOIN_MASK_MSB = 47;
  localparam int JOIN_POSITION_LSB = 48;

  // join beat, control fields (mask zero)
  localparam int JOIN_KIND = 48;
  localparam int JOIN_OP = 49;
  localparam int JOIN_ACTIVE_LSB = 50;
  localparam int JOIN_ACTIVE_MSB = 65;
  localparam int JOIN_READ_ERROR = 66;
  localparam int JOIN_ORDER_ERROR = 67;
  localparam int JOIN_RANGE_ERROR = 68;
  localparam int JOIN_SLOT_LSB = 69;
  localparam int JOIN_SLOT_MSB = 70;
  localparam logic JOIN_KIND_HEADER = 1'b0;
  localparam logic JOIN_KIND_TERMINATOR = 1'b1;

  // job setup beat
  localparam int JS_LENGTH_LSB = 0;
  localparam int JS_LENGTH_MSB = 15;
  localparam int JS_BLOCKS_LSB = 16;
  localparam int JS_BLOCKS_MSB = 29;
  localparam int JS_OFFSET_LSB = 30;
  localparam int JS_OFFSET_MSB = 32;
  localparam int JS_ACTIVE = 33;
  localparam int JS_OP = 34;
  localparam int JS_RANGE_ERROR = 35;
  localparam int JS_SLOT_LSB = 36;
  localparam int JS_SLOT_MSB = 37;
  localparam int JS_LEAF_LSB = 38;
  localparam int JS_LEAF_MSB = 41;

  // block request
  localparam int RQ_BLOCK_LSB = 0;
  localparam int RQ_BLOCK_MSB = 13;
  localparam int RQ_LEAF_LSB = 14;
  localparam int RQ_LEAF_MSB = 17;
  localparam int RQ_SLOT_LSB = 18;
  localparam int RQ_SLOT_MSB = 19;

  // AXI4-Lite register map, word index of s_axil_*addr[11:2]
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_ERROR = 10'h002;
  localparam logic [9:0] REG_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] REG_IRQ_STATUS = 10'h004;
  localparam logic [9:0] REG_JOBS = 10'h005;
  localparam logic [9:0] REG_ELEMENTS = 10'h006;
  localparam logic [9:0] REG_BEATS = 10'h007;
  localparam logic [9:0] REG_BUSY_CYCLES = 10'h008;
  localparam logic [31:0] ID_VALUE = 32'h534A_0100;

endpackage
/* verilator lint_on UNUSEDPARAM */
