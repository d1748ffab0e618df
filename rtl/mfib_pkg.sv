// Sizes and codes shared by the lookup's units.
package mfib_pkg;

  // SIZES
  localparam int SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int BANKS = 4;
  localparam int CANDIDATES = 8;
  localparam int WAYS = 8;
  localparam int MAX_PROBES = 6;
  localparam int BANK_QUEUE_DEPTH = 24;
  localparam int SCAN_CHAINS = 12;
  localparam int BANK_SCAN_CHAINS = 2;

  // PROBE KINDS
  localparam logic KIND_GROUP = 1'b0;
  localparam logic KIND_SOURCE_GROUP = 1'b1;

  // RESULT CODES
  localparam logic [1:0] CODE_NO_ROUTE = 2'd0;
  localparam logic [1:0] CODE_STAR_G = 2'd1;
  localparam logic [1:0] CODE_SOURCE_GROUP = 2'd2;
  localparam logic [1:0] CODE_SLOW_PATH = 2'd3;

  // BANK CONFIGURATION OPERATIONS
  localparam logic [2:0] CFG_LOAD = 3'd0;
  localparam logic [2:0] CFG_TABLE_WRITE = 3'd1;
  localparam logic [2:0] CFG_TABLE_READ = 3'd2;
  localparam logic [2:0] CFG_AGING_READ = 3'd3;
  localparam logic [2:0] CFG_AGING_CLEAR = 3'd4;

endpackage
