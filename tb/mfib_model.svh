class mfib_model;

  // The model is a class because Verilator keeps class methods out of line. It inlines module
  // tasks and package functions at every call, which made the bench too large to compile.

  // STATE
  logic [127:0] table_entry [4][256][8];
  logic [63:0]  filter_word [16][256];
  bit           filter_dirty [16][256];
  logic [63:0]  aging_word [4][64];
  lengths_t     group_lengths;
  lengths_t     source_lengths;
  int           last_bank_probes [4];   // probes of the latest lookup, by bank

  function new();
    clear_memories();
    core_reset();
  endfunction

  // STATE CHANGES
  function void clear_memories();
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 256; k++) begin
        for (int w = 0; w < 8; w++) table_entry[b][k][w] = '0;
      end
      for (int k = 0; k < 64; k++) aging_word[b][k] = '0;
    end
    for (int f = 0; f < 16; f++) begin
      for (int k = 0; k < 256; k++) begin
        filter_word[f][k] = '0;
        filter_dirty[f][k] = 0;
      end
    end
  endfunction

  function void core_reset();
    group_lengths = '0;
    source_lengths = '0;
  endfunction

  // length register write, bit 6 of each byte dropped
  function void write_lengths(logic [15:0] addr, logic [31:0] value);
    value = value & 32'hBFBF_BFBF;
    case (addr[3:2])
      2'd0: group_lengths[3:0] = value;
      2'd1: group_lengths[7:4] = value;
      2'd2: source_lengths[3:0] = value;
      default: source_lengths[7:4] = value;
    endcase
  endfunction

  function void apply_aging(outcome_t outcome);
    if (outcome.aging_valid) aging_word[outcome.aging_bank][outcome.aging_index] |= outcome.aging_bits;
  endfunction

  function int free_way(int bank, int bucket);
    for (int w = 0; w < 8; w++) begin
      if (!table_entry[bank][bucket][w][126]) return w;
    end
    return -1;
  endfunction

  // FILTERS
  function bit filter_passes(bit source_side, int candidate, logic [11:0] vrf, logic [31:0] masked);
    logic [25:0] hash;
    logic [63:0] bits;
    hash = filter_hash(source_side, vrf, masked);
    bits = filter_bits(hash);
    return (filter_word[filter_index(source_side, candidate)][hash[7:0]] & bits) == bits;
  endfunction

  // sets the candidate's three bits and marks the word for writing
  function void filter_mark(bit source_side, int candidate, logic [11:0] vrf, logic [31:0] masked);
    logic [25:0] hash;
    int filter;
    hash = filter_hash(source_side, vrf, masked);
    filter = filter_index(source_side, candidate);
    filter_word[filter][hash[7:0]] |= filter_bits(hash);
    filter_dirty[filter][hash[7:0]] = 1;
  endfunction

  // LOOKUP
  function bit bucket_parity_error(int bank, int bucket);
    for (int w = 0; w < 8; w++) begin
      if (^table_entry[bank][bucket][w]) return 1;
    end
    return 0;
  endfunction

  function int match_way(int bank, int bucket, bit kind, logic [11:0] vrf, logic [31:0] gm, int gidx,
                         logic [31:0] sm, int sidx);
    logic [127:0] entry;
    for (int w = 0; w < 8; w++) begin
      entry = table_entry[bank][bucket][w];
      if (entry[126] && entry[125] == kind && entry[123:112] == vrf && entry[111:80] == gm &&
          int'(entry[47:45]) == gidx && (!kind || (entry[79:48] == sm && int'(entry[44:42]) == sidx)))
        return w;
    end
    return -1;
  endfunction

  function outcome_t resolve_hit(outcome_t outcome, logic [1:0] code, logic [127:0] entry,
                                 int bank, int bucket, int way, logic [11:0] iif);
    bit rpf_fail;
    int position;
    rpf_fail = (iif != entry[33:22]);
    position = 16 * (bucket % 4) + 2 * way;
    outcome.result.pointer = entry[21:2];
    outcome.result.iif = entry[33:22];
    outcome.result.status = {1'b0, rpf_fail, code};
    outcome.aging_valid = 1'b1;
    outcome.aging_bank = 2'(bank);
    outcome.aging_index = 6'(bucket / 4);
    outcome.aging_bits = '0;
    outcome.aging_bits[position] = 1'b1;
    outcome.aging_bits[position + 1] = rpf_fail;
    return outcome;
  endfunction

  function outcome_t resolve_slow(outcome_t outcome, bit parity_error);
    outcome.result.pointer = '0;
    outcome.result.iif = '0;
    outcome.result.status = {parity_error, 1'b0, CODE_SLOW};
    return outcome;
  endfunction

  // Lookup with given lengths; a set bit of force_pass makes that filter pass (filter access meeting the read).
  function outcome_t lookup_with(request_t request, lengths_t glen, lengths_t slen, logic [15:0] force_pass);
    outcome_t outcome;
    int probes;
    logic [31:0] gm, sm;
    int bank, bucket, way, sg_bank, sg_bucket, sg_way;
    logic [127:0] group;
    logic [7:0] smask;

    outcome = '0;
    outcome.result.tag = request.tag;
    outcome.result.status = {2'b00, CODE_NO_ROUTE};
    probes = 0;
    for (int b = 0; b < 4; b++) last_bank_probes[b] = 0;

    for (int g = 0; g < 8; g++) begin
      if (!length_enabled(glen[g])) continue;
      gm = request.group & prefix_mask(glen[g]);
      if (!force_pass[g] && !filter_passes(0, g, request.vrf, gm)) continue;

      // group probe
      if (probes == MAX_PROBES) begin
        outcome.probes = 4'(probes);
        return resolve_slow(outcome, 0);
      end
      probes++;
      bank = int'(group_bank(request.vrf, gm, g));
      last_bank_probes[bank]++;
      bucket = int'(bucket_hash(0, request.vrf, gm, g, 32'h0, 0));
      if (bucket_parity_error(bank, bucket)) begin
        outcome.probes = 4'(probes);
        return resolve_slow(outcome, 1);
      end
      way = match_way(bank, bucket, 0, request.vrf, gm, g, 32'h0, 0);
      if (way < 0) continue;
      group = table_entry[bank][bucket][way];
      smask = group[41:34];

      // (S,G) probes under this group
      for (int s = 0; s < 8; s++) begin
        if (!smask[s] || !length_enabled(slen[s])) continue;
        sm = request.source & prefix_mask(slen[s]);
        if (!force_pass[8 + s] && !filter_passes(1, s, request.vrf, sm)) continue;
        if (probes == MAX_PROBES) begin
          outcome.probes = 4'(probes);
          return resolve_slow(outcome, 0);
        end
        probes++;
        sg_bank = int'(2'(bank) ^ source_bank(request.vrf, sm, s));
        last_bank_probes[sg_bank]++;
        sg_bucket = int'(bucket_hash(1, request.vrf, gm, g, sm, s));
        if (bucket_parity_error(sg_bank, sg_bucket)) begin
          outcome.probes = 4'(probes);
          return resolve_slow(outcome, 1);
        end
        sg_way = match_way(sg_bank, sg_bucket, 1, request.vrf, gm, g, sm, s);
        if (sg_way >= 0) begin
          outcome.probes = 4'(probes);
          return resolve_hit(outcome, CODE_SG, table_entry[sg_bank][sg_bucket][sg_way],
                             sg_bank, sg_bucket, sg_way, request.iif);
        end
      end

      outcome.probes = 4'(probes);
      return resolve_hit(outcome, CODE_STAR_G, group, bank, bucket, way, request.iif);
    end

    outcome.probes = 4'(probes);
    return outcome;
  endfunction

  function outcome_t lookup(request_t request);
    return lookup_with(request, group_lengths, source_lengths, 16'h0);
  endfunction

endclass
