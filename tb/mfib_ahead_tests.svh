class mfib_ahead_tests extends mfib_tb_tests;

  localparam logic [11:0] AHEAD_VRF = 12'h5D3;
  localparam int KIND_GROUP = 0;
  localparam int KIND_SG = 1;
  localparam int KIND_AGING = 2;
  localparam int KIND_AHEAD = 3;
  localparam int MAX_OUT = 5;                // probes of one slot out at once
  localparam int QUEUE_ENTRIES = 8;          // aging queue of a bank
  localparam int RETIRE_TO_RESULT = 3;       // retire edge to res_valid

  virtual mfib_ahead_if links;

  function new(virtual mfib_tb_if bus, virtual mfib_ahead_if link_bus, realtime period);
    super.new(bus, period);
    links = link_bus;
  endfunction

  // LINK MONITOR
  typedef struct {
    longint cycle;
    int     bank;
    int     kind;
    int     slot;
    int     sidx;
  } link_probe_t;

  longint      kind_count [4][4];            // [kind][bank]
  longint      ahead_cycles [$];
  longint      update_cycles [4][$];         // aging updates at each bank's port
  longint      last_ahead_cycle;
  longint      cfg_cycle [4];                // last configuration operation at each bank
  int          out_count [64];
  int          out_peak;
  bit          tracing;
  link_probe_t trace [$];

  // Probes are counted at the partitions' inputs and responses at their outputs, each transfer once at
  // the falling edge. A bank reset clears what is out, so a response after it has no probe to answer.
  task link_monitor();
    int slot, kind;
    link_probe_t item;
    forever begin
      @(negedge links.clk);
      if (links.bank_rst_n !== 4'hF) begin
        foreach (out_count[s]) out_count[s] = 0;
        continue;
      end
      for (int b = 0; b < 4; b++) begin
        if (links.cfg_valid[b] === 1'b1) cfg_cycle[b] = cycle;
        if (links.probe_valid[b] !== 1'b1) continue;
        kind = int'(links.probe_kind[b]);
        slot = int'(links.probe_slot[b]);
        kind_count[kind][b]++;
        if (kind == KIND_AHEAD) begin
          last_ahead_cycle = cycle;
          ahead_cycles.push_back(cycle);
        end
        if (kind == KIND_AGING) begin
          update_cycles[b].push_back(cycle);
          continue;
        end
        out_count[slot]++;
        if (out_count[slot] > out_peak) out_peak = out_count[slot];
        if (out_count[slot] > MAX_OUT)
          fail($sformatf("slot %0d has %0d probes out, at most %0d", slot, out_count[slot], MAX_OUT));
        if (tracing && kind != KIND_GROUP) begin
          item.cycle = cycle;
          item.bank = b;
          item.kind = kind;
          item.slot = slot;
          item.sidx = int'(links.probe_sidx[b]);
          trace.push_back(item);
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (links.resp_valid[b] !== 1'b1) continue;
        slot = int'(links.resp_slot[b]);
        if (out_count[slot] == 0) fail($sformatf("response for slot %0d from bank %0d with no probe of it out", slot, b));
        else out_count[slot]--;
      end
    end
  endtask

  function automatic void clear_link_counts();
    for (int k = 0; k < 4; k++) for (int b = 0; b < 4; b++) kind_count[k][b] = 0;
    for (int b = 0; b < 4; b++) update_cycles[b].delete();
    ahead_cycles.delete();
    out_peak = 0;
  endfunction

  function automatic longint ahead_total();
    longint total;
    total = 0;
    for (int b = 0; b < 4; b++) total += kind_count[KIND_AHEAD][b];
    return total;
  endfunction

  function automatic int ahead_between(longint first, longint last);
    int count;
    count = 0;
    foreach (ahead_cycles[i]) if (ahead_cycles[i] >= first && ahead_cycles[i] <= last) count++;
    return count;
  endfunction

  // A test that saw no ahead probe has not tested the mechanism, whatever its results.
  function automatic void report_links(string name);
    $display("INFO %s: %0d ahead probes (kind 3) on the bank links, by bank %0d %0d %0d %0d; %0d (S,G) probes; at most %0d probes of one slot out",
             name, ahead_total(), kind_count[KIND_AHEAD][0], kind_count[KIND_AHEAD][1], kind_count[KIND_AHEAD][2],
             kind_count[KIND_AHEAD][3], kind_count[KIND_SG][0] + kind_count[KIND_SG][1] + kind_count[KIND_SG][2] +
             kind_count[KIND_SG][3], out_peak);
    if (ahead_total() == 0) fail($sformatf("%s: no ahead probe (kind 3) seen on the bank links", name));
  endfunction

  int test_errors;

  function automatic void begin_test();
    test_errors = errors;
    clear_link_counts();
  endfunction

  function automatic void end_test(string name);
    report_links(name);
    if (errors == test_errors) $display("PASS %s", name);
    else $display("FAIL %s: %0d errors", name, errors - test_errors);
  endfunction

  // SERIAL DECISION
  // The budget of a lookup is the source candidates that serial probing can still reach after its group
  // hit. The deciding candidate is the first of them that hits or reads a parity error, -1 for none.
  typedef struct {
    int group_probes;
    int budget [$];
    int beyond [$];
    int deciding;
  } decision_t;

  function automatic decision_t serial_decision(request_t request);
    decision_t decision;
    logic [31:0] gm, sm;
    int bank, bucket, way, sg_bank, sg_bucket, hit_gidx, found;
    logic [7:0] smask;

    decision.group_probes = 0;
    decision.deciding = -1;
    hit_gidx = -1;
    for (int g = 0; g < 8 && hit_gidx < 0 && decision.group_probes < MAX_PROBES; g++) begin
      if (!length_enabled(model.group_lengths[g])) continue;
      gm = request.group & prefix_mask(model.group_lengths[g]);
      if (!model.filter_passes(0, g, request.vrf, gm)) continue;
      decision.group_probes++;
      bank = int'(group_bank(request.vrf, gm, g));
      bucket = int'(bucket_hash(0, request.vrf, gm, g, 32'h0, 0));
      if (model.bucket_parity_error(bank, bucket)) return decision;
      way = model.match_way(bank, bucket, 0, request.vrf, gm, g, 32'h0, 0);
      if (way >= 0) begin
        hit_gidx = g;
        smask = model.table_entry[bank][bucket][way][41:34];
      end
    end
    if (hit_gidx < 0) return decision;

    gm = request.group & prefix_mask(model.group_lengths[hit_gidx]);
    for (int s = 0; s < 8; s++) begin
      if (!smask[s] || !length_enabled(model.source_lengths[s])) continue;
      sm = request.source & prefix_mask(model.source_lengths[s]);
      if (!model.filter_passes(1, s, request.vrf, sm)) continue;
      if (decision.budget.size() < MAX_PROBES - decision.group_probes) decision.budget.push_back(s);
      else decision.beyond.push_back(s);
    end
    foreach (decision.budget[i]) begin
      if (decision.deciding >= 0) break;
      found = decision.budget[i];
      sm = request.source & prefix_mask(model.source_lengths[found]);
      sg_bank = int'(group_bank(request.vrf, gm, hit_gidx) ^ source_bank(request.vrf, sm, found));
      sg_bucket = int'(bucket_hash(1, request.vrf, gm, hit_gidx, sm, found));
      if (model.bucket_parity_error(sg_bank, sg_bucket) ||
          model.match_way(sg_bank, sg_bucket, 1, request.vrf, gm, hit_gidx, sm, found) >= 0)
        decision.deciding = found;
    end
    return decision;
  endfunction

  function automatic int budget_place(decision_t decision, int sidx);
    foreach (decision.budget[i]) if (decision.budget[i] == sidx) return i;
    return -1;
  endfunction

  // LONE LOOKUPS
  // With nothing else in flight every source probe on the links is the lookup's own. No candidate past
  // the budget may be probed. An (S,G) probe (kind 1) goes only to a candidate that every lower budget
  // candidate has missed, so never past the deciding one, and the deciding candidate has one, which
  // for a held candidate is its second probe.
  int lone_ahead;

  task automatic traced_lookup(request_t request, string name);
    decision_t decision;
    outcome_t outcome;
    longint latency;
    int place, last_place, sg_probes_of_deciding, ahead;

    decision = serial_decision(request);
    trace.delete();
    tracing = 1;
    lone_lookup(request, latency, outcome);
    tracing = 0;

    last_place = (decision.deciding >= 0) ? budget_place(decision, decision.deciding) : decision.budget.size() - 1;
    if (decision.group_probes + last_place + 1 != int'(model.lookup(request).probes))
      fail($sformatf("bench: %s, serial decision at place %0d after %0d group probes, model gives %0d probes", name,
                     last_place, decision.group_probes, model.lookup(request).probes));
    sg_probes_of_deciding = 0;
    ahead = 0;
    foreach (trace[i]) begin
      place = budget_place(decision, trace[i].sidx);
      if (trace[i].kind == KIND_AHEAD) ahead++;
      if (place < 0) begin
        fail($sformatf("%s: candidate %0d outside the budget probed as kind %0d at bank %0d", name, trace[i].sidx,
                       trace[i].kind, trace[i].bank));
        continue;
      end
      if (trace[i].kind == KIND_SG && place > last_place)
        fail($sformatf("%s: candidate %0d past the deciding one probed as an (S,G) probe", name, trace[i].sidx));
      if (trace[i].kind == KIND_SG && trace[i].sidx == decision.deciding) sg_probes_of_deciding++;
    end
    if (decision.deciding >= 0 && sg_probes_of_deciding == 0)
      fail($sformatf("%s: deciding candidate %0d never probed as an (S,G) probe", name, decision.deciding));
    lone_ahead += ahead;
    $display("INFO %s: alone, %0d group probes, budget %0d, %0d past it, deciding candidate %0d, %0d source probes, %0d ahead",
             name, decision.group_probes, decision.budget.size(), decision.beyond.size(), decision.deciding,
             trace.size(), ahead);
  endtask

  // SHAPES
  // A shape is one group and one source. Group candidates below hit_gidx pass their filters with no
  // entry, the group entry at hit_gidx names smask, and source candidate s passes its filter where
  // pass[s] is set, has an (S,G) entry where entries[s] is set, and reads a bucket with a bad entry
  // where parity[s] is set.
  typedef struct {
    request_t   request;
    string      name;
    logic [3:0] status;
    int         probes;
  } shape_t;

  shape_t shapes [$];

  function automatic logic [31:0] masked_group(logic [31:0] group, int g);
    return group & prefix_mask(model.group_lengths[g]);
  endfunction

  function automatic logic [31:0] masked_source(logic [31:0] source, int s);
    return source & prefix_mask(model.source_lengths[s]);
  endfunction

  task automatic bad_parity_at(logic [11:0] vrf, logic [31:0] group, int g, logic [31:0] source, int s);
    logic [31:0] gm, sm;
    logic [127:0] bad;
    int bank, bucket, way;
    gm = masked_group(group, g);
    sm = masked_source(source, s);
    bank = int'(group_bank(vrf, gm, g) ^ source_bank(vrf, sm, s));
    bucket = int'(bucket_hash(1, vrf, gm, g, sm, s));
    bad = sg_entry(vrf, ~gm, g, ~sm, s, 12'(random32()), 20'(random32())) ^ (128'h1 << 127);
    way = model.free_way(bank, bucket);
    if (way < 0) fail("bench: no free way for a bad entry");
    else table_write(bank, bucket, way, bad);
  endtask

  // Buckets that shapes read, and those that hold a bad entry, are kept apart, so that one shape's bad
  // entry never reaches another shape's lookup.
  bit shape_reads [int];                     // 256 * bank + bucket
  bit bad_places [int];

  function automatic void clear_shapes();
    shapes.delete();
    shape_reads.delete();
    bad_places.delete();
  endfunction

  function automatic int sg_place_of(logic [31:0] group, int g, logic [31:0] source, int s);
    logic [31:0] gm, sm;
    gm = masked_group(group, g);
    sm = masked_source(source, s);
    return 256 * int'(group_bank(AHEAD_VRF, gm, g) ^ source_bank(AHEAD_VRF, sm, s)) +
           int'(bucket_hash(1, AHEAD_VRF, gm, g, sm, s));
  endfunction

  function automatic bit shape_clear(logic [31:0] group, logic [31:0] source, int hit_gidx, logic [7:0] smask,
                                     logic [7:0] pass, logic [7:0] parity);
    logic [31:0] gm;
    int place;
    for (int g = 0; g <= hit_gidx; g++) begin
      gm = masked_group(group, g);
      place = 256 * int'(group_bank(AHEAD_VRF, gm, g)) + int'(bucket_hash(0, AHEAD_VRF, gm, g, 32'h0, 0));
      if (bad_places.exists(place)) return 0;
    end
    for (int s = 0; s < 8; s++) begin
      if (!smask[s] || !pass[s]) continue;
      place = sg_place_of(group, hit_gidx, source, s);
      if (parity[s] && shape_reads.exists(place)) return 0;
      if (!parity[s] && bad_places.exists(place)) return 0;
    end
    return 1;
  endfunction

  function automatic void note_shape(logic [31:0] group, logic [31:0] source, int hit_gidx, logic [7:0] smask,
                                     logic [7:0] pass, logic [7:0] parity);
    logic [31:0] gm;
    for (int g = 0; g <= hit_gidx; g++) begin
      gm = masked_group(group, g);
      shape_reads[256 * int'(group_bank(AHEAD_VRF, gm, g)) + int'(bucket_hash(0, AHEAD_VRF, gm, g, 32'h0, 0))] = 1;
    end
    for (int s = 0; s < 8; s++) begin
      if (!smask[s] || !pass[s]) continue;
      if (parity[s]) bad_places[sg_place_of(group, hit_gidx, source, s)] = 1;
      else shape_reads[sg_place_of(group, hit_gidx, source, s)] = 1;
    end
  endfunction

  task automatic add_shape(string name, int hit_gidx, logic [7:0] smask, logic [7:0] pass, logic [7:0] entries,
                           logic [7:0] parity, logic [3:0] status, int probes, int group_part = -1,
                           logic [31:0] group = 32'h0, logic [31:0] source = 32'h0);
    shape_t shape;
    logic [31:0] fixed_group, fixed_source;
    int attempts;
    fixed_group = group;
    fixed_source = source;
    attempts = 0;
    do begin
      if (fixed_group == 0) group = pick_address(0, 8'd225, AHEAD_VRF, model.group_lengths[hit_gidx], hit_gidx, group_part);
      if (fixed_source == 0) source = {8'd198, 24'(random32())};
      attempts++;
    end while (!shape_clear(group, source, hit_gidx, smask, pass, parity) && attempts < 64);
    if (attempts == 64) fail($sformatf("bench: no clear buckets for %s", name));
    note_shape(group, source, hit_gidx, smask, pass, parity);

    mark_group(AHEAD_VRF, group, 0, hit_gidx);
    add_group(AHEAD_VRF, group, hit_gidx, smask, 12'(random32()), 20'(random32()));
    for (int s = 0; s < 8; s++) begin
      if (pass[s]) model.filter_mark(1, s, AHEAD_VRF, masked_source(source, s));
      if (entries[s]) add_sg(AHEAD_VRF, group, hit_gidx, source, s, 12'(random32()), 20'(random32()));
      if (parity[s]) bad_parity_at(AHEAD_VRF, group, hit_gidx, source, s);
    end
    shape.request = make_request(AHEAD_VRF, group, source, 12'h0);
    shape.name = name;
    shape.status = status;
    shape.probes = probes;
    shapes.push_back(shape);
  endtask

  // Every filter is written once all shapes stand, and each shape must then give its planned outcome on
  // its expected interface, or on its inverse for an RPF fail.
  task automatic finish_shapes();
    outcome_t outcome;
    flush_filters();
    foreach (shapes[i]) begin
      outcome = model.lookup(shapes[i].request);
      shapes[i].request.iif = shapes[i].status[2] ? ~outcome.result.iif : outcome.result.iif;
      require(shapes[i].request, shapes[i].status, shapes[i].probes, shapes[i].name);
    end
  endtask

  // Each shape alone, then all of them back to back through every slot, so that slots both inside and
  // outside the oldest 24 meet every shape.
  task automatic lone_and_burst();
    lone_ahead = 0;
    foreach (shapes[i]) traced_lookup(shapes[i].request, shapes[i].name);
    $display("INFO %0d ahead probes from %0d lone lookups", lone_ahead, shapes.size());
    foreach (shapes[i]) kept.push_back(shapes[i].request);
    burst_kept(2 * SLOTS + 3);
  endtask

  // every aging word that holds an installed entry
  task automatic check_installed_aging();
    int words [$];
    int word;
    wait_clocks(64);
    foreach (installed[i]) begin
      word = 64 * installed[i].bank + installed[i].bucket / 4;
      if (!(word inside {words})) words.push_back(word);
    end
    foreach (words[k]) aging_check(words[k] / 64, words[k] % 64);
    $display("INFO %0d aging words read back", words.size());
  endtask

  task automatic set_ahead_lengths(int group_count);
    lengths_t glen, slen;
    glen = '0;
    slen = '0;
    for (int g = 0; g < group_count; g++) glen[g] = 8'h80 | 8'(32 - g);
    for (int s = 0; s < 8; s++) slen[s] = 8'h80 | 8'(32 - 2 * s);
    set_lengths(glen, slen);
  endtask

  // EARLY HIT
  // The lowest candidate hits while later candidates that hit or read a parity error are out. Their
  // responses are dropped, and only the deciding entry gets aging bits.
  task automatic test_ahead_early_hit();
    start_run(RESULT_BUFFERS);
    set_ahead_lengths(2);
    clear_shapes();
    begin_test();
    add_shape("lowest hits, later hits and a later parity error", 0, 8'h1F, 8'h1F, 8'b10101, 8'b01000, 4'h2, 2);
    add_shape("held hit at candidate 1, later hits and parity", 0, 8'h1F, 8'h1F, 8'b01110, 8'b10000, 4'h2, 3);
    add_shape("lowest hits with RPF fail, next hits", 0, 8'h1F, 8'h1F, 8'b00011, 8'b00000, 4'h6, 2);
    add_shape("held parity error before a hit", 0, 8'h1F, 8'h1F, 8'b00100, 8'b00010, 4'hB, 3);
    add_shape("group hit at the second length, four hits", 1, 8'h0F, 8'h0F, 8'b01111, 8'b00000, 4'h2, 3);
    add_shape("filter gap, hit after it", 0, 8'h1F, 8'b11101, 8'b01100, 8'b10000, 4'h2, 3);
    add_shape("mask gap with an entry in it", 0, 8'b11011, 8'h1F, 8'b01100, 8'b00000, 4'h2, 4);
    add_shape("held hit at the fifth candidate", 0, 8'h1F, 8'h1F, 8'b10000, 8'b00000, 4'h2, 6);
    add_shape("five misses", 0, 8'h1F, 8'h1F, 8'b00000, 8'b00000, 4'h1, 6);
    finish_shapes();
    lone_and_burst();
    check_installed_aging();
    end_test("ahead_early_hit");
  endtask

  // SIX-PROBE BOUNDARY
  // With the group hit at probe p the budget holds 6 - p candidates. The candidate after them never
  // changes the slow-path outcome, whether it holds an entry, none, or a bad entry. A hit at the last
  // place of the budget, held while the probes below it are out, decides as an (S,G) hit at the sixth
  // probe.
  task automatic test_ahead_six();
    logic [7:0] first;
    int budget;
    start_run(RESULT_BUFFERS);
    set_ahead_lengths(6);
    clear_shapes();
    begin_test();
    for (int p = 1; p <= 6; p++) begin
      budget = 6 - p;
      first = 8'((9'h1 << (budget + 1)) - 1);
      add_shape($sformatf("group hit at probe %0d, entry past the budget", p), p - 1, 8'hFF, first,
                8'(1 << budget), 8'h00, 4'h3, 6);
      add_shape($sformatf("group hit at probe %0d, nothing past the budget", p), p - 1, 8'hFF, first, 8'h00, 8'h00,
                4'h3, 6);
      add_shape($sformatf("group hit at probe %0d, parity error past the budget", p), p - 1, 8'hFF, first, 8'h00,
                8'(1 << budget), 4'h3, 6);
      add_shape($sformatf("group hit at probe %0d, budget misses and nothing follows", p), p - 1, 8'hFF, first >> 1,
                8'h00, 8'h00, 4'h1, 6);
      if (budget >= 1)
        add_shape($sformatf("group hit at probe %0d, hit at the last place and past it", p), p - 1, 8'hFF, first,
                  8'(3 << (budget - 1)), 8'h00, 4'h2, 6);
      if (budget >= 2)
        add_shape($sformatf("group hit at probe %0d, hit at the last place, parity past it", p), p - 1, 8'hFF, first,
                  8'(1 << (budget - 1)), 8'(1 << budget), 4'h2, 6);
    end

    // candidates that the filters or the mask leave out do not use the budget
    add_shape("filter gaps, entry past the budget", 0, 8'hFF, 8'b11101101, 8'b10000000, 8'h00, 4'h3, 6);
    add_shape("filter gaps, hit at the last place", 0, 8'hFF, 8'b11101101, 8'b11000000, 8'h00, 4'h2, 6);
    add_shape("mask gaps, entry past the budget", 0, 8'b10110111, 8'hFF, 8'b10001000, 8'h00, 4'h3, 6);
    add_shape("mask gaps, hit at the last place", 0, 8'b10110111, 8'hFF, 8'b11101000, 8'h00, 4'h2, 6);
    finish_shapes();
    lone_and_burst();
    check_installed_aging();
    end_test("ahead_six");
  endtask

  // TABLE WRITE AGAINST PROBES SENT AHEAD
  // One flow at one lookup a clock while an (S,G) entry of one of its candidates is added or removed. A
  // lookup accepted before the write completes may give the result of the old or of the new table, and
  // one accepted after it that of the new. The write must fall while probes sent ahead are out.
  longint race_seen [2];                     // results of the old and of the new table
  int     race_number;

  task automatic count_race_results(result_t old_result, result_t new_result, int number);
    result_t seen;
    while (race_number == number) begin
      @(negedge vif.clk);
      if (vif.res_valid !== 1'b1) continue;
      seen.tag = vif.res_tag;
      seen.pointer = vif.res_pointer;
      seen.iif = vif.res_iif;
      seen.status = vif.res_status;
      old_result.tag = seen.tag;
      new_result.tag = seen.tag;
      if (seen == old_result) race_seen[0]++;
      else if (seen == new_result) race_seen[1]++;
    end
  endtask

  task automatic write_race(string name, request_t target, table_location_t location, logic [127:0] new_entry,
                            bit same_result = 0);
    outcome_t old_outcome, new_outcome;
    longint write_cycle;
    int ahead_before, ahead_after;

    race_bank = location.bank;
    race_bucket = location.bucket;
    race_way = location.way;
    race_old_entry = model.table_entry[race_bank][race_bucket][race_way];
    race_new_entry = new_entry;
    old_outcome = model.lookup(target);
    model.table_entry[race_bank][race_bucket][race_way] = new_entry;
    new_outcome = model.lookup(target);
    if ((old_outcome.result == new_outcome.result) != same_result)
      fail($sformatf("bench: %s %s the result", name, same_result ? "changes" : "does not change"));
    race_seen[0] = 0;
    race_seen[1] = 0;

    flows.delete();
    flows.push_back(make_flow(target, 0));
    flow_cursor = 0;
    table_race_end = 1.0e18;
    table_race = 1;
    race_number++;
    fork
      count_race_results(old_outcome.result, new_outcome.result, race_number);
    join_none
    traffic_interval = 1;
    wait_clocks(RACE_MARGIN);
    write_data(new_entry);
    command(OP_TABLE_WRITE, race_bank, race_bucket, race_way);
    table_race_end = apb_end_time;
    write_cycle = cfg_cycle[race_bank];
    wait_clocks(RACE_MARGIN);
    stop_traffic();
    drain();
    race_number++;
    table_race = 0;

    ahead_before = ahead_between(write_cycle - 20, write_cycle - 1);
    ahead_after = ahead_between(write_cycle + 1, write_cycle + 20);
    $display("INFO %s: write at clock %0d, %0d ahead probes in the 20 clocks before it and %0d after; %0d results of the old table, %0d of the new",
             name, write_cycle, ahead_before, ahead_after, race_seen[0], race_seen[1]);
    if (ahead_before == 0) fail($sformatf("%s: no probe sent ahead in the 20 clocks before the table write", name));
    if (!same_result && race_seen[1] == 0) fail($sformatf("%s: no result of the new table after the write", name));
  endtask

  task automatic test_ahead_write();
    logic [127:0] entry, bad;
    table_location_t hit_place, early_place, parity_place;
    request_t target;
    logic [31:0] gm, sm;
    int bank, bucket;

    start_run(RESULT_BUFFERS);
    set_ahead_lengths(1);
    clear_shapes();
    begin_test();
    add_shape("hit at the fifth candidate", 0, 8'h1F, 8'h1F, 8'b10000, 8'b00000, 4'h2, 6);
    finish_shapes();
    target = shapes[0].request;
    gm = masked_group(target.group, 0);

    // ways for an entry at candidate 2 (probed ahead), at candidate 0 (the first (S,G) probe) and a
    // bad entry in the bucket of candidate 3
    entry = sg_entry(AHEAD_VRF, gm, 0, masked_source(target.source, 2), 2, 12'h2A2, 20'h2A2A2);
    hit_place.bank = entry_bank(entry);
    hit_place.bucket = entry_bucket(entry);
    hit_place.way = model.free_way(hit_place.bank, hit_place.bucket);
    write_race("add an (S,G) entry at candidate 2", target, hit_place, entry);
    write_race("remove the (S,G) entry at candidate 2", target, hit_place, 128'h0);

    entry = sg_entry(AHEAD_VRF, gm, 0, masked_source(target.source, 0), 0, 12'h2A0, 20'h2A2A0);
    early_place.bank = entry_bank(entry);
    early_place.bucket = entry_bucket(entry);
    early_place.way = model.free_way(early_place.bank, early_place.bucket);
    write_race("add an (S,G) entry at candidate 0", target, early_place, entry);
    write_race("remove the (S,G) entry at candidate 0", target, early_place, 128'h0);

    sm = masked_source(target.source, 3);
    bank = int'(group_bank(AHEAD_VRF, gm, 0) ^ source_bank(AHEAD_VRF, sm, 3));
    bucket = int'(bucket_hash(1, AHEAD_VRF, gm, 0, sm, 3));
    parity_place.bank = bank;
    parity_place.bucket = bucket;
    parity_place.way = model.free_way(bank, bucket);
    bad = sg_entry(AHEAD_VRF, ~gm, 0, ~sm, 3, 12'h2A3, 20'h2A2A3) ^ (128'h1 << 127);
    write_race("add a bad entry in the bucket of candidate 3", target, parity_place, bad);
    write_race("remove the bad entry of candidate 3", target, parity_place, 128'h0);

    // both at once: the entry at candidate 2 appears while candidate 0 still holds one
    table_write(early_place.bank, early_place.bucket, early_place.way, entry_at(target, 0, 12'h2B0, 20'h2B2B0));
    write_race("add an (S,G) entry at candidate 2 behind a hit at 0", target, hit_place,
               entry_at(target, 2, 12'h2B2, 20'h2B2B2), 1);
    write_race("remove the (S,G) entry at candidate 0 ahead of a hit at 2", target, early_place, 128'h0);

    check_installed_aging();
    aging_check(hit_place.bank, hit_place.bucket / 4);
    aging_check(early_place.bank, early_place.bucket / 4);
    end_test("ahead_write");
  endtask

  function automatic logic [127:0] entry_at(request_t target, int s, logic [11:0] iif, logic [19:0] pointer);
    return sg_entry(AHEAD_VRF, masked_group(target.group, 0), 0, masked_source(target.source, s), s, iif, pointer);
  endfunction

  // CORE RESET WITH PROBES SENT AHEAD
  // rst_n falls while ahead probes are on the links. Traffic is offered in every clock, so the first
  // request after the reset is taken in the first clock that req_ready allows, and the first core access
  // is an aging read 4 pclk periods after rst_n rose. The link monitor fails any response that arrives
  // after the reset, and the aging words must lie between the bits of results seen and those of results
  // seen or lookups lost. Later candidates that hit are never among them.
  task automatic test_ahead_reset();
    logic [63:0] base [4][64];
    logic [63:0] seen, possible, sure;
    logic [31:0] word;
    int words [$];
    int bank, index, waited;
    longint reset_cycle, accepted_before, ready_cycle;

    start_run(RESULT_BUFFERS);
    set_ahead_lengths(1);
    clear_shapes();
    begin_test();
    for (int i = 0; i < 4; i++) begin
      add_shape("five misses", 0, 8'h1F, 8'h1F, 8'b00000, 8'b00000, 4'h1, 6);
      add_shape("held hit at 1, later hit at 3", 0, 8'h1F, 8'h1F, 8'b01010, 8'b00000, 4'h2, 3);
      add_shape("held hit at 3", 0, 8'h1F, 8'h1F, 8'b01000, 8'b00000, 4'h2, 5);
      add_shape("hit at 0, later hits at 2 and 4", 0, 8'h1F, 8'h1F, 8'b10101, 8'b00000, 4'h2, 2);
    end
    finish_shapes();
    foreach (installed[i]) begin
      if (!((64 * installed[i].bank + installed[i].bucket / 4) inside {words}))
        words.push_back(64 * installed[i].bank + installed[i].bucket / 4);
    end
    flows.delete();
    foreach (shapes[i]) flows.push_back(make_flow(shapes[i].request, shapes[i].probes));
    flow_cursor = 0;

    for (int round = 0; round < 4; round++) begin
      base = model.aging_word;
      kept_outcomes.delete();
      kept_cycles.delete();
      lost_outcomes.delete();
      keep_outcomes = 1;
      traffic_interval = 1;
      wait_clocks(150 + 13 * round);
      waited = 0;
      while (last_ahead_cycle + 1 < cycle && waited < 1000) begin
        wait_clocks(1);
        waited++;
      end
      if (last_ahead_cycle + 1 < cycle) fail("no ahead probe on the links for 1000 clocks of traffic");
      reset_cycle = cycle;
      accepted_before = accepted_total;
      fork
        core_reset_pulse(core_reset_min);
        begin
          wait_clocks(8);
          $display("INFO reset %0d: %0d ahead probes in the 8 clocks before rst_n reached the banks' reset", round,
                   ahead_between(reset_cycle, reset_cycle + 7));
        end
      join
      keep_outcomes = 0;

      // the first request in the first clock that req_ready allows, and the first core access
      fork
        begin
          while (vif.req_ready !== 1'b1) wait_clocks(1);
          ready_cycle = cycle;
          wait_clocks(1);
          if (expected.size() == 0 || expected[0].accept_cycle != ready_cycle + 1)
            fail("no request accepted in the first clock that req_ready allowed after rst_n");
        end
        #(4 * PCLK_PERIOD - 5ns);
      join
      foreach (words[k]) begin
        bank = words[k] / 64;
        index = words[k] % 64;
        possible = base[bank][index];
        sure = base[bank][index];
        foreach (kept_outcomes[i]) begin
          possible |= outcome_bits(kept_outcomes[i], words[k]);
          if (kept_outcomes[i].result.status[1:0] == CODE_SG || kept_cycles[i] + AGING_BOUND <= reset_cycle)
            sure |= outcome_bits(kept_outcomes[i], words[k]);
        end
        foreach (lost_outcomes[i]) possible |= outcome_bits(lost_outcomes[i], words[k]);
        command(OP_AGING_READ, bank, index);
        read_value(ADDR_DATA0, word);
        seen[31:0] = word;
        read_value(ADDR_DATA1, word);
        seen[63:32] = word;
        if ((seen & ~possible) != 0 || (sure & ~seen) != 0)
          fail($sformatf("aging word %0d of bank %0d reads %h after rst_n, allowed between %h and %h", index, bank, seen,
                         sure, possible));
        model.aging_word[bank][index] = seen;
      end
      $display("INFO reset %0d: %0d results kept, %0d lookups lost, %0d accepted after it before the lengths", round,
               kept_outcomes.size(), lost_outcomes.size(), accepted_total - accepted_before);
      if (accepted_total == accepted_before) fail("no request accepted after rst_n");
      set_ahead_lengths(1);
    end
    wait_clocks(300);
    stop_traffic();
    drain();
    check_installed_aging();
    end_test("ahead_reset");
  endtask

  // (*,G) WITH FULL AGING QUEUES
  // (*,G) lookups that send ahead, all with their group entry in one bank, fill that bank's aging queue,
  // and then 24 distinct (*,G) entries are each looked up once. Every (*,G) result must send exactly one
  // aging update (kind 2) to its group entry's bank, and every entry looked up once must have its bits.
  // (S,G) lookups in the same stream hit early with later candidates that hit, which set nothing.
  longint star_results [4];                  // (*,G) outcomes offered, by group entry bank
  int     star_tags [int];                   // tag to bank of the (*,G) lookups
  longint star_seen_cycles [4][$];           // res_valid of (*,G) results by bank

  task automatic offer_counted(request_t request);
    outcome_t outcome;
    outcome = model.lookup(request);
    if (outcome.result.status[1:0] == CODE_STAR_G) begin
      star_results[outcome.aging_bank]++;
      star_tags[int'(next_tag)] = int'(outcome.aging_bank);
    end
    offer(request);
  endtask

  bit     star_counting;

  task automatic count_star_results();
    int tag;
    while (star_counting) begin
      @(negedge vif.clk);
      if (vif.res_valid !== 1'b1 || vif.rst_n !== 1'b1) continue;
      tag = int'(vif.res_tag);
      if (star_tags.exists(tag)) star_seen_cycles[star_tags[tag]].push_back(cycle);
    end
  endtask

  // Entries written and not launched: a result at clock r was retired at r - 3, and an update seen at a
  // bank's port left its queue at that clock or the one before. The estimate is never above the queue's
  // entries with the retire register, so 8 means the full flag was set.
  function automatic int queue_peak(int bank);
    int peak, launched, retired, u;
    peak = 0;
    u = 0;
    launched = 0;
    retired = 0;
    for (int i = 0; i < star_seen_cycles[bank].size(); i++) begin
      retired++;
      while (u < update_cycles[bank].size() &&
             update_cycles[bank][u] - 1 <= star_seen_cycles[bank][i] - RETIRE_TO_RESULT) begin
        launched++;
        u++;
      end
      if (retired - launched > peak) peak = retired - launched;
    end
    return peak;
  endfunction

  task automatic test_ahead_star_full();
    request_t star_flows [$], sg_flows [$], once [$];
    logic [31:0] group, source;
    int words [$];
    int word, peak;
    outcome_t outcome;

    start_run(RESULT_BUFFERS);
    set_ahead_lengths(1);
    begin_test();
    for (int b = 0; b < 4; b++) begin
      star_results[b] = 0;
      star_seen_cycles[b].delete();
    end
    star_tags.delete();
    star_counting = 1;
    fork
      count_star_results();
    join_none

    for (int bank = 3; bank >= 0; bank--) begin
      clear_shapes();
      for (int i = 0; i < 4; i++) begin
        add_shape("five misses", 0, 8'h1F, 8'h1F, 8'b00000, 8'b00000, 4'h1, 6, bank);
        add_shape("three misses", 0, 8'h1F, 8'h07, 8'b00000, 8'b00000, 4'h1, 4, bank);
      end
      add_shape("hit at 0, later hits at 2 and 3", 0, 8'h1F, 8'h1F, 8'b01101, 8'b00000, 4'h2, 2, bank);
      add_shape("hit at 1, later hit at 4", 0, 8'h1F, 8'h1F, 8'b10010, 8'b00000, 4'h2, 3, bank);
      source = {8'd199, 24'(random32())};
      for (int i = 0; i < ONCE_ENTRIES; i++)
        add_shape("looked up once", 0, 8'h1F, 8'h1F, 8'b00000, 8'b00000, 4'h1, 6, bank, 32'h0, source);
      finish_shapes();
      star_flows.delete();
      sg_flows.delete();
      once.delete();
      foreach (shapes[i]) begin
        if (i < 8) star_flows.push_back(shapes[i].request);
        else if (i < 10) sg_flows.push_back(shapes[i].request);
        else once.push_back(shapes[i].request);
      end

      // group entries of this bank take no aging bits yet
      words.delete();
      foreach (shapes[i]) begin
        outcome = model.lookup(shapes[i].request);
        word = 64 * int'(outcome.aging_bank) + int'(outcome.aging_index);
        if (!(word inside {words})) words.push_back(word);
      end
      foreach (words[k])
        if (model.aging_word[words[k] / 64][words[k] % 64] != 0) aging_clear(words[k] / 64, words[k] % 64, '1);

      for (int i = 0; i < 300; i++) offer_counted((i % 6 == 5) ? sg_flows[i % 2] : star_flows[i % 8]);
      foreach (once[i]) offer_counted(once[i]);
      drain();
      wait (cycle >= last_result_cycle + AGING_SETTLE);
      foreach (words[k]) aging_check(words[k] / 64, words[k] % 64);
      peak = queue_peak(bank);
      $display("INFO bank %0d: %0d (*,G) results, %0d aging updates, at least %0d updates held at once", bank,
               star_results[bank], kind_count[KIND_AGING][bank], peak);
      if (peak < QUEUE_ENTRIES) fail($sformatf("bench: the aging queue of bank %0d was never seen full", bank));
    end
    check_installed_aging();

    // one update per result, and none arrives late
    for (int b = 0; b < 4; b++) begin
      if (kind_count[KIND_AGING][b] != star_results[b])
        fail($sformatf("bank %0d took %0d aging updates for %0d (*,G) results", b, kind_count[KIND_AGING][b],
                       star_results[b]));
    end
    foreach (installed[i]) begin
      word = 64 * installed[i].bank + installed[i].bucket / 4;
      if (model.aging_word[installed[i].bank][installed[i].bucket / 4] != 0)
        aging_clear(installed[i].bank, installed[i].bucket / 4, '1);
    end
    wait_clocks(300);
    check_installed_aging();
    for (int b = 0; b < 4; b++) begin
      if (kind_count[KIND_AGING][b] != star_results[b])
        fail($sformatf("bank %0d took %0d aging updates for %0d (*,G) results after the clear", b,
                       kind_count[KIND_AGING][b], star_results[b]));
    end
    star_counting = 0;
    end_test("ahead_star_full");
  endtask

  // RUN
  task automatic run_ahead_test(string name);
    case (name)
      "ahead_early_hit": test_ahead_early_hit();
      "ahead_six":       test_ahead_six();
      "ahead_write":     test_ahead_write();
      "ahead_reset":     test_ahead_reset();
      "ahead_star_full": test_ahead_star_full();
      default:           stop_run($sformatf("unknown test %s", name));
    endcase
  endtask

  task run();
    int seed;
    string names [$];
    int start;
    if (!$value$plusargs("test=%s", test_name)) test_name = "ahead_early_hit";
    random_seed(64'd1);
    if ($value$plusargs("seed=%d", seed)) random_seed(64'(seed));
    $display("INFO test %s, clk period %0.3f ns", test_name, clk_period / 1ns);
    tracing = 0;
    last_ahead_cycle = -1000;
    foreach (cfg_cycle[b]) cfg_cycle[b] = 0;
    foreach (out_count[s]) out_count[s] = 0;
    clear_link_counts();
    start_loops();
    fork
      link_monitor();
      begin
        #2ms;
        stop_run("watchdog: run longer than 2 ms");
      end
    join_none
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[i]) begin
      if (i != 0) begin
        stop_traffic();
        drain();
        $display("INFO test %s", names[i]);
      end
      run_ahead_test(names[i]);
    end
    finish_run();
  endtask

endclass
