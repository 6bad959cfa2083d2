// Gardiner-RSF common definitions

package rsf_pkg;

  // flit fields
  localparam int FLIT_W = 128;
  localparam int OPCODE_LSB = 0;
  localparam int OPCODE_W = 4;
  localparam int DIE_LSB = 4;
  localparam int DIE_W = 3;
  localparam int TXN_LSB = 7;
  localparam int TXN_W = 12;
  localparam int LINE_LSB = 19;
  localparam int LINE_W = 46;
  localparam int ROUTE_LSB = 65;
  localparam int ROUTE_W = 8;
  localparam int ATTR_LSB = 73;
  localparam int ATTR_W = 55;

  // region, set and tag within the line address
  localparam int REGION_LSB = LINE_LSB + 6;
  localparam int REGION_W = 40;
  localparam int SET_W = 8;
  localparam int TAG_W = 32;

  // opcodes
  localparam logic [3:0] OP_READ_SHARED = 4'h1;
  localparam logic [3:0] OP_READ_UNIQUE = 4'h2;
  localparam logic [3:0] OP_WRITE_BACK = 4'h3;
  localparam logic [3:0] OP_CLEAN_DROP = 4'h4;
  localparam logic [3:0] OP_BACK_INVALIDATE = 4'h8;

  // destinations of a decided request
  localparam logic [1:0] DEST_MC = 2'd0;
  localparam logic [1:0] DEST_OFW = 2'd1;
  localparam logic [1:0] DEST_HA = 2'd2;

  // sizes
  localparam int MAX_BANKS = 8;
  localparam int NUM_CHANNELS = 4;
  localparam int NUM_DIES = 8;
  localparam int NUM_WAYS = 8;
  localparam int NUM_SETS = 256;
  localparam int TRACKER_SLOTS = 8;
  localparam int INGRESS_DEPTH = 8;
  localparam int SCAN_CHAINS = 16;

  // directory entry: 52 data bits, 7 check bits
  localparam int ENTRY_DATA_W = 52;
  localparam int ENTRY_CODE_W = 59;
  localparam int ENTRY_TAG_LSB = 0;
  localparam int ENTRY_PRESENCE_LSB = 32;
  localparam int ENTRY_OWNER_LSB = 40;
  localparam int ENTRY_STATE_LSB = 43;
  localparam int ENTRY_COUNT_LSB = 45;
  localparam int COUNT_W = 7;
  localparam logic [COUNT_W-1:0] COUNT_SATURATED = 7'd127;

  // entry states
  localparam logic [1:0] STATE_FREE = 2'b00;
  localparam logic [1:0] STATE_SHARED = 2'b01;
  localparam logic [1:0] STATE_UNIQUE = 2'b10;

  // replacement word: 12 data bits, 6 check bits
  localparam int REPL_DATA_W = 12;
  localparam int REPL_CODE_W = 18;
  localparam int REPL_LRU_LSB = 0;
  localparam int REPL_PENDING_BIT = 7;
  localparam int REPL_VICTIM_LSB = 8;
  localparam int REPL_POISON_BIT = 11;

  // register map, byte addresses
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h008;
  localparam logic [11:0] REG_ECC_UNCORRECTED = 12'h00C;
  localparam logic [11:0] REG_ECC_INJECT = 12'h010;
  localparam logic [11:0] REG_ID = 12'h014;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
