package aoe_pkg;

  // header opcodes
  localparam logic [3:0] OP_WRITE = 4'd0;
  localparam logic [3:0] OP_WRITE_RELEASE = 4'd1;
  localparam logic [3:0] OP_FADD = 4'd2;
  localparam logic [3:0] OP_SWAP = 4'd3;
  localparam logic [3:0] OP_CAS = 4'd4;
  localparam logic [3:0] OP_SMIN = 4'd5;
  localparam logic [3:0] OP_SMAX = 4'd6;
  localparam logic [3:0] OP_UMIN = 4'd7;
  localparam logic [3:0] OP_UMAX = 4'd8;
  localparam logic [3:0] OP_FENCE = 4'd9;

  // slice command kinds
  localparam logic [2:0] CMD_WRITE = 3'd0;
  localparam logic [2:0] CMD_MERGE = 3'd1;
  localparam logic [2:0] CMD_READ = 3'd2;
  localparam logic [2:0] CMD_WB = 3'd3;
  localparam logic [2:0] CMD_DONE = 3'd4;

  // header fields in a 128-bit lane
  localparam int HDR_OPERAND_LSB = 0;
  localparam int HDR_ADDR_LSB = 64;
  localparam int HDR_TAG_LSB = 113;
  localparam int HDR_STREAM_LSB = 119;
  localparam int HDR_ACQUIRE_BIT = 123;
  localparam int HDR_OPCODE_LSB = 124;

  // completion record fields
  localparam int CPL_TAG_LSB = 64;
  localparam int CPL_STREAM_LSB = 70;
  localparam int CPL_OPCODE_LSB = 74;
  localparam int CPL_CAS_FAIL_BIT = 78;
  localparam int CPL_ERROR_BIT = 79;

  // memory request record fields
  localparam int REQ_WRITE_BIT = 46;
  localparam int REQ_RTAG_LSB = 47;

  // sizes
  localparam int SLICES = 4;
  localparam int STREAMS = 16;
  localparam int EPOCHS = 4;
  localparam int SLOTS = 128;
  localparam int CPL_ENTRIES = 128;
  localparam int HDR_DEPTH = 4;
  localparam int CMD_DEPTH = 6;
  localparam int CPL_DEPTH = 6;
  localparam int MEM_REQ_CREDITS = 16;
  localparam int MEM_WR_CREDITS = 16;
  localparam int MEM_RD_CREDITS = 8;
  localparam int ATOMICS = 8;
  localparam int MAX_RELEASES = 3;

  // A command or completion credit spent at a slice's decision edge is back in its counter
  // five edges later, so at one command a cycle four credits are always out. The hold
  // threshold is capped at the two that CMD_DEPTH leaves free then, to avoid holding lines
  // at full rate.
  localparam int HOLD_THRESHOLD_MAX = 2;

  // release-queue depth, 16 to 40 in steps of 8; kept here rather than on aoe_slice, because
  // the top reads the partition as a hardened block, and a block's views carry no parameters
  localparam int RQ_DEPTH = 24;

endpackage
