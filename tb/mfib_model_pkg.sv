package mfib_model_pkg;

  `include "mfib_hash_tables.svh"

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID            = 16'h000;
  localparam logic [15:0] ADDR_STATUS        = 16'h004;
  localparam logic [15:0] ADDR_DATA0         = 16'h010;
  localparam logic [15:0] ADDR_DATA1         = 16'h014;
  localparam logic [15:0] ADDR_DATA2         = 16'h018;
  localparam logic [15:0] ADDR_DATA3         = 16'h01C;
  localparam logic [15:0] ADDR_GROUP_LEN_LO  = 16'h040;
  localparam logic [15:0] ADDR_GROUP_LEN_HI  = 16'h044;
  localparam logic [15:0] ADDR_SOURCE_LEN_LO = 16'h048;
  localparam logic [15:0] ADDR_SOURCE_LEN_HI = 16'h04C;
  localparam logic [15:0] ADDR_COMMAND       = 16'h050;
  localparam logic [15:0] ADDR_BIST_CTRL     = 16'h054;
  localparam logic [15:0] ADDR_BIST_STATUS   = 16'h058;

  localparam logic [31:0] ID_VALUE = 32'h4D464942;

  localparam logic [3:0] OP_TABLE_WRITE  = 4'd1;
  localparam logic [3:0] OP_TABLE_READ   = 4'd2;
  localparam logic [3:0] OP_FILTER_WRITE = 4'd3;
  localparam logic [3:0] OP_FILTER_READ  = 4'd4;
  localparam logic [3:0] OP_AGING_READ   = 4'd5;
  localparam logic [3:0] OP_AGING_CLEAR  = 4'd6;

  // RESULT CODES
  localparam logic [1:0] CODE_NO_ROUTE = 2'd0;
  localparam logic [1:0] CODE_STAR_G   = 2'd1;
  localparam logic [1:0] CODE_SG       = 2'd2;
  localparam logic [1:0] CODE_SLOW     = 2'd3;

  localparam int MAX_PROBES = 6;

  // TYPES
  typedef struct packed {
    logic [11:0] vrf;
    logic [31:0] group;
    logic [31:0] source;
    logic [11:0] iif;
    logic [15:0] tag;
  } request_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [19:0] pointer;
    logic [11:0] iif;
    logic [3:0]  status;
  } result_t;

  typedef struct packed {
    result_t     result;
    logic [3:0]  probes;
    logic        aging_valid;
    logic [1:0]  aging_bank;
    logic [5:0]  aging_index;
    logic [63:0] aging_bits;
  } outcome_t;

  // candidate i in byte i, as in the LO/HI register pair
  typedef logic [7:0][7:0] lengths_t;

  logic [63:0] random_state;

  // PSEUDO-RANDOM NUMBERS
  // The bench keeps its own generator because gate-level runs reseed $urandom.
  function automatic void random_seed(logic [63:0] seed);
    random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0) random_state = 64'h1;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // PREFIXES
  function automatic bit length_enabled(logic [7:0] length_byte);
    return length_byte[7];
  endfunction

  function automatic logic [31:0] prefix_mask(logic [7:0] length_byte);
    int bits;
    bits = (length_byte[5:0] > 32) ? 32 : int'(length_byte[5:0]);
    if (bits == 0) return 32'h0;
    return 32'hFFFF_FFFF << (32 - bits);
  endfunction

  // HASHES
  function automatic logic [25:0] filter_hash(bit source_side, logic [11:0] vrf, logic [31:0] masked);
    logic [43:0] vector;
    logic [25:0] hash;
    vector = {vrf, masked};
    for (int j = 0; j < 26; j++) hash[j] = ^(vector & (source_side ? TB_FS[j] : TB_FG[j]));
    return hash;
  endfunction

  function automatic logic [1:0] group_bank(logic [11:0] vrf, logic [31:0] gm, int gidx);
    logic [46:0] vector;
    logic [1:0] part;
    vector = {vrf, gm, 3'(gidx)};
    for (int j = 0; j < 2; j++) part[j] = ^(vector & TB_BG[j]);
    return part;
  endfunction

  function automatic logic [1:0] source_bank(logic [11:0] vrf, logic [31:0] sm, int sidx);
    logic [46:0] vector;
    logic [1:0] part;
    vector = {vrf, sm, 3'(sidx)};
    for (int j = 0; j < 2; j++) part[j] = ^(vector & TB_BS[j]);
    return part;
  endfunction

  function automatic logic [7:0] bucket_hash(bit kind, logic [11:0] vrf, logic [31:0] gm, int gidx,
                                             logic [31:0] sm, int sidx);
    logic [82:0] vector;
    logic [7:0] bucket;
    vector = {kind, vrf, gm, 3'(gidx), sm, 3'(sidx)};
    for (int j = 0; j < 8; j++) bucket[j] = ^(vector & TB_HB[j]);
    return bucket;
  endfunction

  // ENTRIES
  function automatic logic [127:0] with_parity(logic [127:0] entry);
    entry[127] = ^entry[126:0];
    return entry;
  endfunction

  function automatic logic [127:0] group_entry(logic [11:0] vrf, logic [31:0] gm, int gidx, logic [7:0] smask,
                                               logic [11:0] iif, logic [19:0] pointer);
    logic [127:0] entry;
    entry = '0;
    entry[126] = 1'b1;
    entry[125] = 1'b0;
    entry[123:112] = vrf;
    entry[111:80] = gm;
    entry[47:45] = 3'(gidx);
    entry[41:34] = smask;
    entry[33:22] = iif;
    entry[21:2] = pointer;
    return with_parity(entry);
  endfunction

  function automatic logic [127:0] sg_entry(logic [11:0] vrf, logic [31:0] gm, int gidx, logic [31:0] sm, int sidx,
                                            logic [11:0] iif, logic [19:0] pointer);
    logic [127:0] entry;
    entry = '0;
    entry[126] = 1'b1;
    entry[125] = 1'b1;
    entry[123:112] = vrf;
    entry[111:80] = gm;
    entry[79:48] = sm;
    entry[47:45] = 3'(gidx);
    entry[44:42] = 3'(sidx);
    entry[33:22] = iif;
    entry[21:2] = pointer;
    return with_parity(entry);
  endfunction

  function automatic int entry_bank(logic [127:0] entry);
    logic [1:0] bank;
    bank = group_bank(entry[123:112], entry[111:80], int'(entry[47:45]));
    if (entry[125]) bank ^= source_bank(entry[123:112], entry[79:48], int'(entry[44:42]));
    return int'(bank);
  endfunction

  function automatic int entry_bucket(logic [127:0] entry);
    return int'(bucket_hash(entry[125], entry[123:112], entry[111:80], int'(entry[47:45]),
                            entry[79:48], int'(entry[44:42])));
  endfunction

  // FILTER WORDS
  function automatic int filter_index(bit source_side, int candidate);
    return source_side ? 8 + candidate : candidate;
  endfunction

  function automatic logic [63:0] filter_bits(logic [25:0] hash);
    logic [63:0] bits;
    bits = '0;
    bits[hash[13:8]] = 1'b1;
    bits[hash[19:14]] = 1'b1;
    bits[hash[25:20]] = 1'b1;
    return bits;
  endfunction

  `include "mfib_model.svh"

endpackage
