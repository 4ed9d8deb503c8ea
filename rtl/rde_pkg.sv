package rde_pkg;

  // sizing
  localparam int KEY_BYTES = 15;
  localparam int HEADER_BITS = 512;
  localparam int META_BITS = 32;
  localparam int STATE_BITS = 32;
  localparam int CONTEXTS = 256;
  localparam int LISTS = 8;
  localparam int WAYS = 4;
  localparam int MAX_PASSES = 9;

  // egress entries including the output register, one credit each. a credit
  // taken by the pick before edge 1 returns after the transfer at edge 9 and
  // serves the pick before edge 10, so nine credits close the loop. the tenth
  // covers one register on the credit return.
  localparam int EGRESS_DEPTH = 10;

  // context state word
  localparam int STATE_PC_LSB = 0;
  localparam int STATE_COUNT_LSB = 6;
  localparam int STATE_STAMP_LSB = 10;

  // program word
  localparam int PROG_SELECT_LSB = 0;
  localparam int PROG_SEED_LSB = 96;
  localparam int PROG_ACTION_LSB = 128;
  localparam int PROG_HIT_PC_LSB = 156;
  localparam int PROG_HIT_FINISH = 162;
  localparam int PROG_MISS_PC_LSB = 163;
  localparam int PROG_MISS_FINISH = 169;

  // register map, word addresses
  localparam logic [15:0] ADDR_CONTROL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_ARRIVALS = 16'h0002;
  localparam logic [15:0] ADDR_DEPARTURES = 16'h0003;
  localparam logic [15:0] ADDR_PASS_LIMIT = 16'h0004;
  localparam logic [15:0] ADDR_STAGE = 16'h0008;
  localparam logic [15:0] ADDR_PROGRAM = 16'h1000;
  localparam logic [15:0] ADDR_TABLE = 16'h2000;

endpackage
