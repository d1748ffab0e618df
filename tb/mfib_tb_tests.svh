class mfib_tb_tests extends mfib_tb_env;

  function new(virtual mfib_tb_if bus, realtime period);
    super.new(bus, period);
  endfunction

  // SHAPES FOR LATENCY AND BANK CASES
  // one_probe[b]: (*,G) in bank b in one probe. two_probe[b]: group and (S,G) both in bank b.
  // three_probe: group, a source miss and an (S,G) hit, all in bank 3.
  request_t one_probe [4];
  request_t two_probe [4];
  request_t three_probe;

  task automatic build_shapes();
    logic [31:0] group, source;
    build_traffic(0, 0, 0);
    for (int b = 0; b < 4; b++) begin
      group = pick_address(0, 8'd233, TRAFFIC_VRF, traffic_group_lengths[0], 0, b);
      install_entry(group_entry(TRAFFIC_VRF, group, 0, 8'h00, 12'(random32()), 20'(random32())));
      model.filter_mark(0, 0, TRAFFIC_VRF, group);
      one_probe[b] = make_request(TRAFFIC_VRF, group, {8'd10, 24'(random32())}, 12'h0);

      group = pick_address(0, 8'd234, TRAFFIC_VRF, traffic_group_lengths[0], 0, b);
      source = pick_address(1, 8'd11, TRAFFIC_VRF, traffic_source_lengths[0], 0, 0);
      install_entry(group_entry(TRAFFIC_VRF, group, 0, 8'b11, 12'(random32()), 20'(random32())));
      install_entry(sg_entry(TRAFFIC_VRF, group, 0, source, 0, 12'(random32()), 20'(random32())));
      model.filter_mark(0, 0, TRAFFIC_VRF, group);
      model.filter_mark(1, 0, TRAFFIC_VRF, source);
      two_probe[b] = make_request(TRAFFIC_VRF, group, source, 12'h0);
    end

    // a source whose /32 and /24 candidates both land in bank 3 under that group
    for (int attempt = 0; attempt < 256; attempt++) begin
      source = pick_address(1, 8'd12, TRAFFIC_VRF, traffic_source_lengths[0], 0, 0);
      if (source_bank(TRAFFIC_VRF, source & 32'hFFFF_FF00, 1) == 2'b00) break;
    end
    model.filter_mark(1, 0, TRAFFIC_VRF, source);
    model.filter_mark(1, 1, TRAFFIC_VRF, source & 32'hFFFF_FF00);
    install_entry(sg_entry(TRAFFIC_VRF, two_probe[3].group, 0, source & 32'hFFFF_FF00, 1,
                           12'(random32()), 20'(random32())));
    three_probe = make_request(TRAFFIC_VRF, two_probe[3].group, source, 12'h0);
    flush_filters();

    for (int b = 0; b < 4; b++) begin
      one_probe[b] = matching_request(TRAFFIC_VRF, one_probe[b].group, one_probe[b].source);
      two_probe[b] = matching_request(TRAFFIC_VRF, two_probe[b].group, two_probe[b].source);
      require(one_probe[b], 4'h1, 1, "one probe");
      require(two_probe[b], 4'h2, 2, "two probes");
    end
    three_probe = matching_request(TRAFFIC_VRF, three_probe.group, three_probe.source);
    require(three_probe, 4'h2, 3, "three probes");
  endtask

  // WORKLOAD
  // Ordinary traffic at one request a clock with the APB at its peak rate. The window starts a new
  // block of the mix, so that it holds whole blocks but for the last.
  task automatic test_workload();
    longint table_writes, filter_writes;
    start_run(RESULT_BUFFERS);
    build_mixed_traffic();
    traffic_interval = 1;
    if (!$test$plusargs("no_writes")) start_writer();
    wait_clocks(1000);
    table_writes = writer_table_writes;
    filter_writes = writer_filter_writes;
    shuffle_block();
    open_window(8192);
    $display("INFO window: %0d lookups, %0d table writes, %0d filter writes", window_accepted,
             writer_table_writes - table_writes, writer_filter_writes - filter_writes);
    $display("FIGURE lookups_per_kclk %0d", window_accepted * 1000 / 8192);
    if (window_accepted != 0) $display("FIGURE probes_per_klookup %0d", window_probes * 1000 / window_accepted);
    check_window_mix();
    finish_workload();
  endtask

  // Fixed mix of two- and three-probe lookups, 2.515 probes a lookup, on banks chosen to share the load.
  task automatic test_workload_fixed();
    longint table_writes, filter_writes;
    start_run(RESULT_BUFFERS);
    build_traffic(8, 4, 1);
    traffic_interval = 1;
    if (!$test$plusargs("no_writes")) start_writer();
    wait_clocks(1000);
    table_writes = writer_table_writes;
    filter_writes = writer_filter_writes;
    open_window(8192);
    $display("INFO window: %0d lookups, %0d table writes, %0d filter writes", window_accepted,
             writer_table_writes - table_writes, writer_filter_writes - filter_writes);
    $display("FIGURE fixed_lookups_per_kclk %0d", window_accepted * 1000 / 8192);
    if (window_accepted != 0) $display("FIGURE fixed_probes_per_klookup %0d", window_probes * 1000 / window_accepted);
    finish_workload();
  endtask

  // aging of the first entries after the traffic has drained
  task automatic finish_workload();
    if (writer_on) stop_writer();
    stop_traffic();
    drain();
    wait_clocks(64);
    for (int i = 0; i < 8; i++) aging_check(installed[i].bank, installed[i].bucket / 4);
  endtask

  // QUARTER LOAD
  task automatic test_quarter();
    start_run(RESULT_BUFFERS);
    build_mixed_traffic();
    traffic_interval = 4;
    wait_clocks(500);
    open_window(4096);
    $display("FIGURE quarter_lookups_per_kclk %0d", window_accepted * 1000 / 4096);
    if (window_accepted * 4 < 4096 - 4) fail("quarter load fell behind one lookup every fourth clock");
  endtask

  // IDLE
  task automatic test_idle();
    longint ready_before;
    start_run(RESULT_BUFFERS);
    build_traffic(2, 2, 0);
    for (int i = 0; i < 16; i++) offer(flows[i % flows.size()].request);
    drain();
    wait_clocks(200);
    ready_before = ready_high_count;
    open_window(4096);
    if (ready_high_count - ready_before < 4096) fail("req_ready dropped while idle");
    if (results_total != accepted_total) fail("result while idle");
  endtask

  // LATENCY
  localparam int LATENCY_LIMIT = 32;        // two probes at bank 3, accept to output register
  localparam int ROUND_TRIP_LIMIT = 9;      // launch to launch of the next probe at bank 3

  task automatic test_latency();
    longint latency, one [4], two [4], three, worst_two, step_one, step_two;
    longint one_cold [4], two_cold [4], three_cold, first_trip;
    outcome_t outcome;
    request_t request;
    start_run(RESULT_BUFFERS);
    build_shapes();
    for (int b = 0; b < 4; b++) begin
      one[b] = 0;
      two[b] = 0;
      for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
        lone_lookup(one_probe[b], latency, outcome);
        if (latency > one[b]) one[b] = latency;
        lone_lookup(two_probe[b], latency, outcome);
        if (latency > two[b]) two[b] = latency;
      end
      $display("INFO bank %0d: one probe %0d clocks, two probes %0d clocks", b, one[b], two[b]);
    end
    three = 0;
    for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
      lone_lookup(three_probe, latency, outcome);
      if (latency > three) three = latency;
    end
    $display("INFO bank 3: three probes %0d clocks", three);
    worst_two = 0;
    for (int b = 0; b < 4; b++) if (two[b] > worst_two) worst_two = two[b];
    step_one = two[3] - one[3];
    step_two = three - two[3];
    $display("INFO bank 3 probe steps %0d and %0d clocks", step_one, step_two);
    $display("FIGURE latency_two_probes %0d", worst_two);
    $display("FIGURE round_trip %0d", (step_one > step_two) ? step_one : step_two);
    if (worst_two > LATENCY_LIMIT) fail($sformatf("two-probe latency %0d clocks, limit %0d", worst_two, LATENCY_LIMIT));
    if (step_one > ROUND_TRIP_LIMIT || step_two > ROUND_TRIP_LIMIT)
      fail($sformatf("probe round trip %0d and %0d clocks, limit %0d", step_one, step_two, ROUND_TRIP_LIMIT));

    // the same after 300 idle clocks, so that the first probe of each lookup meets an idle bank; its round
    // trip is the warm one plus what the cold lookup of one probe loses
    for (int b = 0; b < 4; b++) begin
      wait_clocks(300);
      lone_lookup(one_probe[b], one_cold[b], outcome);
      wait_clocks(300);
      lone_lookup(two_probe[b], two_cold[b], outcome);
      $display("INFO bank %0d after idle: one probe %0d clocks, two probes %0d clocks", b, one_cold[b], two_cold[b]);
    end
    wait_clocks(300);
    lone_lookup(three_probe, three_cold, outcome);
    worst_two = 0;
    for (int b = 0; b < 4; b++) if (two_cold[b] > worst_two) worst_two = two_cold[b];
    first_trip = ((step_one > step_two) ? step_one : step_two) + one_cold[3] - one[3];
    step_one = two_cold[3] - one_cold[3];
    step_two = three_cold - two_cold[3];
    $display("INFO bank 3 after idle: three probes %0d clocks, probe steps %0d and %0d clocks", three_cold, step_one,
             step_two);
    $display("FIGURE cold_latency_two_probes %0d", worst_two);
    $display("FIGURE cold_round_trip %0d", first_trip);
    if (worst_two > LATENCY_LIMIT)
      fail($sformatf("two-probe latency %0d clocks after idle, limit %0d", worst_two, LATENCY_LIMIT));
    if (first_trip > ROUND_TRIP_LIMIT || step_one > ROUND_TRIP_LIMIT || step_two > ROUND_TRIP_LIMIT)
      fail($sformatf("probe round trip after idle %0d (first probe), %0d and %0d clocks, limit %0d", first_trip,
                     step_one, step_two, ROUND_TRIP_LIMIT));

    // a core reset at idle leaves the aging bits alone; all of bank 0 is read back after it
    for (int b = 0; b < 4; b++) begin
      request = two_probe[b];
      request.iif = ~request.iif;
      lone_lookup(request, latency, outcome);
    end
    wait_clocks(64);
    for (int i = 0; i < installed.size(); i++) aging_check(installed[i].bank, installed[i].bucket / 4);
    core_reset_pulse(core_reset_min);
    wait_core_ready();
    for (int i = 0; i < installed.size(); i++) aging_check(installed[i].bank, installed[i].bucket / 4);
    for (int k = 0; k < 64; k++) aging_check(0, k);
  endtask

  // WAY SWEEP
  // Each set fills a group bucket with eight group entries and an (S,G) bucket with eight (S,G)
  // entries under the group at way 0. A ninth source lands in the same (S,G) bucket without an
  // entry. The second set takes the first set's iif and pointer values inverted, and its
  // addresses with every bit flipped but at most one. Every hash is linear, so the flipped
  // addresses land together again, and the unflipped bit moves them to the other two values
  // of bucket[1:0].
  localparam logic [11:0] SWEEP_VRF = 12'h3C5;
  localparam int SWEEP_TRIES = 32768;

  // bank and bucket as one number, bank * 256 + bucket
  function automatic int entry_place(logic [127:0] entry);
    return 256 * entry_bank(entry) + entry_bucket(entry);
  endfunction

  function automatic int group_place(logic [31:0] group);
    return entry_place(group_entry(SWEEP_VRF, group, 0, 8'h00, 12'h0, 20'h0));
  endfunction

  function automatic int sg_place(logic [31:0] group, logic [31:0] source);
    return entry_place(sg_entry(SWEEP_VRF, group, 0, source, 0, 12'h0, 20'h0));
  endfunction

  function automatic bit place_empty(int place);
    for (int w = 0; w < 8; w++) if (model.table_entry[place / 256][place % 256][w] != '0) return 0;
    return 1;
  endfunction

  // The four buckets must cover every value of bucket[1:0] and sit in four different aging
  // words, so that a bit set at the wrong position cannot hide behind a right one.
  function automatic bit places_apart(int places [4]);
    for (int a = 0; a < 4; a++) begin
      if (!place_empty(places[a])) return 0;
      for (int b = a + 1; b < 4; b++)
        if (places[a] % 4 == places[b] % 4 || places[a] / 4 == places[b] / 4) return 0;
    end
    return 1;
  endfunction

  // a random address that lands in the given place, about one try in 1,024
  function automatic logic [31:0] colliding_group(int place);
    logic [31:0] group;
    for (int attempt = 0; attempt < SWEEP_TRIES; attempt++) begin
      group = random32();
      if (group_place(group) == place) return group;
    end
    fail("bench: no group found for the way sweep");
    return group;
  endfunction

  function automatic logic [31:0] colliding_source(logic [31:0] group, int place);
    logic [31:0] source;
    for (int attempt = 0; attempt < SWEEP_TRIES; attempt++) begin
      source = random32();
      if (sg_place(group, source) == place) return source;
    end
    fail("bench: no source found for the way sweep");
    return source;
  endfunction

  task automatic sweep_offer(request_t request, logic [1:0] code, int probes);
    request = matching_request(request.vrf, request.group, request.source);
    require(request, {2'b00, code}, probes, "way sweep");
    offer(request);
    request.iif = ~request.iif;
    require(request, {2'b01, code}, probes, "way sweep on a wrong interface");
    offer(request);
  endtask

  task automatic way_sweep();
    logic [31:0] group [2][8];
    logic [31:0] source [2][9];
    logic [11:0] group_iif [2][8], sg_iif [2][8];
    logic [19:0] group_pointer [2][8], sg_pointer [2][8];
    logic [31:0] group_flip, source_flip;
    int places [4];
    int attempt;

    // flip masks: flipped groups change bucket[1:0], flipped sources add no further change
    group_flip = '1;
    for (int j = 0; j < 32 && (bucket_hash(0, 12'h0, group_flip, 0, 32'h0, 0) & 8'h3) == 0; j++)
      group_flip = ~(32'h1 << j);
    source_flip = '1;
    for (int j = 0; j < 32 && (bucket_hash(0, 12'h0, 32'h0, 0, source_flip, 0) & 8'h3) != 0; j++)
      source_flip = ~(32'h1 << j);

    // first group and source of each set
    for (attempt = 0; attempt < 4096; attempt++) begin
      group[0][0] = random32();
      source[0][0] = random32();
      places[0] = group_place(group[0][0]);
      places[1] = group_place(group[0][0] ^ group_flip);
      places[2] = sg_place(group[0][0], source[0][0]);
      places[3] = sg_place(group[0][0] ^ group_flip, source[0][0] ^ source_flip);
      if (places_apart(places)) break;
    end
    if (attempt == 4096) fail("bench: no four buckets apart for the way sweep");

    // the rest of the first set, then the second
    for (int w = 1; w < 8; w++) group[0][w] = colliding_group(places[0]);
    for (int w = 1; w < 9; w++) source[0][w] = colliding_source(group[0][0], places[2]);
    for (int w = 0; w < 8; w++) begin
      group_iif[0][w] = 12'(random32());
      sg_iif[0][w] = 12'(random32());
      group_pointer[0][w] = 20'(random32());
      sg_pointer[0][w] = 20'(random32());
      group[1][w] = group[0][w] ^ group_flip;
      group_iif[1][w] = ~group_iif[0][w];
      sg_iif[1][w] = ~sg_iif[0][w];
      group_pointer[1][w] = ~group_pointer[0][w];
      sg_pointer[1][w] = ~sg_pointer[0][w];
    end
    for (int w = 0; w < 9; w++) source[1][w] = source[0][w] ^ source_flip;

    // entries in way order, filters for every group and all nine sources
    for (int k = 0; k < 2; k++) begin
      for (int w = 0; w < 9; w++) begin
        if ((w < 8 && group_place(group[k][w]) != places[k]) || sg_place(group[k][0], source[k][w]) != places[2 + k])
          fail("bench: a way sweep address left its bucket");
      end
      for (int w = 0; w < 8; w++) begin
        install_entry(group_entry(SWEEP_VRF, group[k][w], 0, (w == 0) ? 8'h01 : 8'h00, group_iif[k][w],
                                  group_pointer[k][w]));
        model.filter_mark(0, 0, SWEEP_VRF, group[k][w]);
      end
      for (int w = 0; w < 8; w++)
        install_entry(sg_entry(SWEEP_VRF, group[k][0], 0, source[k][w], 0, sg_iif[k][w], sg_pointer[k][w]));
      for (int w = 0; w < 9; w++) model.filter_mark(1, 0, SWEEP_VRF, source[k][w]);
    end
    flush_filters();

    // (*,G) from ways 1 to 7, (S,G) from every way, and (*,G) from way 0 behind a full (S,G) bucket
    for (int k = 0; k < 2; k++) begin
      for (int w = 1; w < 8; w++)
        sweep_offer(make_request(SWEEP_VRF, group[k][w], source[k][0], 12'h0), CODE_STAR_G, 1);
      for (int w = 0; w < 8; w++)
        sweep_offer(make_request(SWEEP_VRF, group[k][0], source[k][w], 12'h0), CODE_SG, 2);
      sweep_offer(make_request(SWEEP_VRF, group[k][0], source[k][8], 12'h0), CODE_STAR_G, 2);
    end
    drain();
    wait_clocks(64);
    for (int i = 0; i < 4; i++) aging_check(places[i] / 256, (places[i] % 256) / 4);
  endtask

  // BANKS
  task automatic test_banks();
    longint latency, one [4], two [4], chosen [4], longest, base;
    request_t shape [4];
    int order [4], best;
    bit found;
    outcome_t outcome;
    longint times [4];

    start_run(RESULT_BUFFERS);
    build_shapes();

    // single probes to each bank in turn at quarter load, then alone after long idle
    for (int i = 0; i < 64; i++) offer(one_probe[i % 4], cycle + 4 * i + 8);
    drain();
    for (int b = 0; b < 4; b++) begin
      wait_clocks(300);
      lone_lookup(one_probe[b], latency, outcome);
      one[b] = latency;
      lone_lookup(two_probe[b], latency, outcome);
      two[b] = latency;
    end

    // four lookups that finish in different banks in the same clock: choose one or two probes
    // per bank so that the start offsets differ, then sweep one clock either way around them
    found = 0;
    for (int choice = 0; choice < 16 && !found; choice++) begin
      for (int b = 0; b < 4; b++) chosen[b] = choice[b] ? two[b] : one[b];
      found = 1;
      for (int a = 0; a < 4; a++)
        for (int b = a + 1; b < 4; b++)
          if (chosen[a] == chosen[b]) found = 0;
      if (found) for (int b = 0; b < 4; b++) shape[b] = choice[b] ? two_probe[b] : one_probe[b];
    end
    if (!found) begin
      for (int b = 0; b < 4; b++) begin
        chosen[b] = one[b];
        shape[b] = one_probe[b];
      end
      $display("INFO no set of shapes with distinct latencies, four banks use one probe");
    end
    longest = 0;
    for (int b = 0; b < 4; b++) if (chosen[b] > longest) longest = chosen[b];

    for (int sweep = 0; sweep < 27; sweep++) begin
      base = cycle + 8;
      for (int b = 0; b < 4; b++) times[b] = base + longest - chosen[b];
      times[1] += sweep % 3 - 1;
      times[2] += (sweep / 3) % 3 - 1;
      times[3] += sweep / 9 - 1;
      // offers go out in time order, one per clock at most
      for (int b = 0; b < 4; b++) order[b] = b;
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 3 - a; b++)
          if (times[order[b]] > times[order[b + 1]]) begin
            best = order[b];
            order[b] = order[b + 1];
            order[b + 1] = best;
          end
      for (int k = 0; k < 4; k++) offer(shape[order[k]], times[order[k]]);
      drain();
      wait_clocks(10);
    end

    // full rate over all shapes
    for (int i = 0; i < 1500; i++) begin
      case (random_below(9))
        0, 1, 2, 3: offer(one_probe[random_below(4)]);
        8:          offer(three_probe);
        default:    offer(two_probe[random_below(4)]);
      endcase
    end
    drain();

    // one bank fed at its full rate, then hits from every way of a bucket
    queue_backlog();
    way_sweep();

    // banks of the later group and source candidates
    candidate_banks();
  endtask

  // QUEUE BACKLOG
  // Every lookup of two_probe[b] puts both its probes in bank b, so the bank's queue stays fed at one
  // probe a clock and each table access to the bank leaves one more probe waiting behind it.
  task automatic queue_backlog();
    table_location_t location;
    logic [127:0] entry;
    for (int b = 0; b < 4; b++) begin
      foreach (installed[i]) begin
        entry = model.table_entry[installed[i].bank][installed[i].bucket][installed[i].way];
        if (installed[i].bank == b && !entry[125] && entry[111:80] == two_probe[b].group) location = installed[i];
      end
      entry = model.table_entry[location.bank][location.bucket][location.way];
      for (int i = 0; i < 256; i++) offer(two_probe[b]);
      wait_clocks(60);
      for (int k = 0; k < 3; k++) table_write(location.bank, location.bucket, location.way, entry);
      table_check(location.bank, location.bucket, location.way);
      drain();
    end
  endtask

  // CANDIDATE BANKS
  // Group side: three group candidates, /32 and /20 passing their filters with no entry and /8 hitting, for
  // every pair of banks of consecutive probes. Source side: a group hit in each bank whose first source
  // candidate is each of the eight, with its (S,G) probe sent to each bank.
  localparam logic [11:0] CANDIDATE_VRF = 12'h2B7;
  localparam int CANDIDATE_TRIES = 8192;

  // An address that keeps base under keep_mask, whose candidate lands in the bank (or, on the source side,
  // gives that bank part) and, where it can, in the given filter word. A negative word is set by the first find.
  function automatic logic [31:0] candidate_address(bit source_side, int index, logic [31:0] base,
                                                    logic [31:0] keep_mask, int bank, ref int word);
    logic [31:0] address, masked;
    logic [7:0] length_byte;
    length_byte = source_side ? model.source_lengths[index] : model.group_lengths[index];
    for (int pass = 0; pass < 2; pass++) begin
      for (int attempt = 0; attempt < CANDIDATE_TRIES; attempt++) begin
        address = (base & keep_mask) | (random32() & ~keep_mask);
        masked = address & prefix_mask(length_byte);
        if ((source_side ? source_bank(CANDIDATE_VRF, masked, index) : group_bank(CANDIDATE_VRF, masked, index))
            != 2'(bank))
          continue;
        if (pass == 0 && word >= 0 && int'(filter_hash(source_side, CANDIDATE_VRF, masked) & 26'hFF) != word)
          continue;
        if (word < 0) word = int'(filter_hash(source_side, CANDIDATE_VRF, masked) & 26'hFF);
        return address;
      end
    end
    fail("bench: no address for a candidate bank case");
    return address;
  endfunction

  task automatic candidate_banks();
    lengths_t glen, slen;
    logic [31:0] top [4], middle, group, source [8][4], groups [4];
    int words [11], no_word;
    request_t request, cases [$], lone [$];
    outcome_t outcome;

    glen = '0;
    slen = '0;
    glen[0] = 8'h80 | 8'd32;
    glen[1] = 8'h80 | 8'd20;
    glen[2] = 8'h80 | 8'd8;
    for (int s = 0; s < 8; s++) slen[s] = 8'h80 | 8'(32 - 4 * s);
    set_lengths(glen, slen);
    for (int i = 0; i < 11; i++) words[i] = -1;

    // group side: /8 entries in each bank t, /20 in bank b1 and /32 in bank (b1 + t) % 4
    for (int t = 0; t < 4; t++) begin
      no_word = -1;
      top[t] = candidate_address(0, 2, 32'h0, 32'h0, t, no_word);
      install_entry(group_entry(CANDIDATE_VRF, top[t] & prefix_mask(glen[2]), 2, 8'h00, 12'(random32()),
                                20'(random32())));
      model.filter_mark(0, 2, CANDIDATE_VRF, top[t] & prefix_mask(glen[2]));
      for (int b1 = 0; b1 < 4; b1++) begin
        middle = candidate_address(0, 1, top[t], prefix_mask(glen[2]), b1, words[1]);
        group = candidate_address(0, 0, middle, prefix_mask(glen[1]), (b1 + t) % 4, words[0]);
        model.filter_mark(0, 1, CANDIDATE_VRF, middle & prefix_mask(glen[1]));
        model.filter_mark(0, 0, CANDIDATE_VRF, group);
        lone.push_back(make_request(CANDIDATE_VRF, group, random32(), 12'h0));
      end
    end

    // source side: a /32 group entry in each bank p with every source candidate in its mask
    for (int p = 0; p < 4; p++) begin
      groups[p] = candidate_address(0, 0, 32'h0, 32'h0, p, words[2]);
      install_entry(group_entry(CANDIDATE_VRF, groups[p], 0, 8'hFF, 12'(random32()), 20'(random32())));
      model.filter_mark(0, 0, CANDIDATE_VRF, groups[p]);
    end
    for (int s = 0; s < 8; s++) begin
      for (int u = 0; u < 4; u++) begin
        source[s][u] = candidate_address(1, s, 32'h0, 32'h0, u, words[3 + s]);
        model.filter_mark(1, s, CANDIDATE_VRF, source[s][u] & prefix_mask(slen[s]));
      end
    end
    flush_filters();

    // group cases that take their three probes as planned; every source case ends as (*,G)
    foreach (lone[i]) begin
      request = matching_request(CANDIDATE_VRF, lone[i].group, lone[i].source);
      outcome = model.lookup(request);
      if (outcome.result.status == 4'h1 && outcome.probes == 3) cases.push_back(request);
    end
    $display("INFO candidate banks: %0d of %0d group cases as planned", cases.size(), lone.size());
    if (cases.size() < lone.size() - 2) fail("bench: too few group cases as planned");
    lone = cases;
    cases.delete();
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 8; s++) begin
        for (int u = 0; u < 4; u++) begin
          request = matching_request(CANDIDATE_VRF, groups[p], source[s][u]);
          if (model.lookup(request).result.status != 4'h1) fail("bench: a source candidate case is not (*,G)");
          cases.push_back(request);
        end
      end
    end

    // group cases alone, so that the first probe takes the bypass, then all at full rate
    foreach (lone[i]) offer(lone[i], cycle + 48 * i + 8);
    drain();
    for (int k = 0; k < 2; k++) foreach (lone[i]) offer(lone[i]);
    foreach (cases[i]) offer(cases[i]);
    drain();
  endtask

  // CREDITS
  task automatic test_credits();
    longint first_result, results_before, interval;
    start_run(1);
    build_traffic(4, 4, 0);
    traffic_interval = 1;
    wait_clocks(400);
    results_before = results_total;
    first_result = last_result_cycle;
    wait_clocks(600);
    if (results_total - results_before < 2) fail("results stopped with one credit");
    else begin
      interval = (last_result_cycle - first_result) / (results_total - results_before);
      $display("FIGURE credit_loop_clocks %0d", interval);
    end

    // withhold the credit: at most the one buffer fills, then the block stops taking requests
    vif.receiver_hold = 1;
    results_before = vif.results_received;
    wait_clocks(600);
    if (vif.req_ready !== 1'b0) fail("req_ready still high with no credits for 600 clocks");
    if (vif.results_received - results_before > 1) fail("more than one result on a single credit");
    vif.receiver_hold = 0;
    wait_clocks(400);
    stop_traffic();
    drain();
  endtask

  // REQUEST CREDITS
  // With result credits withheld the lookups held past the results sent are exactly the request credits.
  // Each release lets the full window turn over, a retired slot being allocated again at once.
  localparam int REQUEST_CREDITS = 72;

  task automatic test_window();
    longint in_flight;
    logic [31:0] group;
    int hold_clocks;

    start_run(RESULT_BUFFERS);
    build_traffic(4, 4, 0);
    for (int i = 0; i < 8; i++) begin
      group = pick_address(0, 8'd239, TRAFFIC_VRF, traffic_group_lengths[0], 0, i % 4);
      install_entry(group_entry(TRAFFIC_VRF, group, 0, 8'h00, 12'(random32()), 20'(random32())));
      model.filter_mark(0, 0, TRAFFIC_VRF, group);
      flows.push_back(make_flow(make_request(TRAFFIC_VRF, group, 32'h0A00_0001, 12'h0), 1));
    end
    flush_filters();
    foreach (flows[i])
      flows[i].request = matching_request(TRAFFIC_VRF, flows[i].request.group, flows[i].request.source);
    traffic_interval = 1;

    for (int round = 0; round < 6; round++) begin
      wait_clocks(150 + 37 * round);
      vif.receiver_hold = 1;
      wait_clocks(400);
      in_flight = accepted_total - lost_lookups - results_total;
      $display("INFO window: %0d lookups held, req_ready %b, %0d result credits granted and used", in_flight,
               vif.req_ready, vif.credits_granted);
      if (vif.results_received != vif.credits_granted) fail("bench: result credits left with the receiver held");
      if (in_flight != REQUEST_CREDITS)
        fail($sformatf("%0d lookups accepted past the results sent, the request credits are %0d", in_flight,
                       REQUEST_CREDITS));
      if (vif.req_ready !== 1'b0) fail("req_ready high with every request credit taken");
      vif.receiver_hold = 0;
    end

    // credits come back at random, so that retire and allocation meet at every offset
    for (int i = 0; i < 3000; i += hold_clocks) begin
      hold_clocks = 1 + random_below(12);
      vif.receiver_hold = random_below(2);
      wait_clocks(hold_clocks);
    end
    vif.receiver_hold = 0;
    stop_traffic();
    drain();
  endtask

  // LIMITS
  localparam logic [11:0] LIMITS_VRF = 12'h123;
  localparam logic [11:0] SMASK_VRF = 12'h124;

  task automatic mark_group(logic [11:0] vrf, logic [31:0] group, int from, int to);
    for (int g = from; g <= to; g++) model.filter_mark(0, g, vrf, group & prefix_mask(model.group_lengths[g]));
  endtask

  task automatic mark_source(logic [11:0] vrf, logic [31:0] source, int from, int to);
    for (int s = from; s <= to; s++) model.filter_mark(1, s, vrf, source & prefix_mask(model.source_lengths[s]));
  endtask

  task automatic add_group(logic [11:0] vrf, logic [31:0] group, int g, logic [7:0] smask, logic [11:0] iif,
                           logic [19:0] pointer);
    install_entry(group_entry(vrf, group & prefix_mask(model.group_lengths[g]), g, smask, iif, pointer));
  endtask

  task automatic add_sg(logic [11:0] vrf, logic [31:0] group, int g, logic [31:0] source, int s,
                        logic [11:0] iif, logic [19:0] pointer);
    install_entry(sg_entry(vrf, group & prefix_mask(model.group_lengths[g]), g, source & prefix_mask(model.source_lengths[s]),
                           s, iif, pointer));
  endtask

  // words of the aging memory that hold bits of this entry
  task automatic aging_check_entry(logic [127:0] entry);
    aging_check(entry_bank(entry), entry_bucket(entry) / 4);
  endtask

  // cases kept for a burst that passes through every slot
  request_t kept [$];

  task automatic offer_kept(request_t request);
    offer(request);
    kept.push_back(request);
  endtask

  // Slots are taken in ring order, so a list whose length shares a factor with SLOTS would put each case
  // in some slots only. The list is therefore shifted by one case after every SLOTS lookups, and the burst
  // is long enough for every case to reach every slot.
  task automatic burst_kept(int count);
    if (count < SLOTS * kept.size()) count = SLOTS * kept.size();
    for (int i = 0; i < count; i++) offer(kept[(i + i / SLOTS) % kept.size()]);
    drain();
    kept.delete();
  endtask

  task automatic test_limits();
    lengths_t glen, slen;
    logic [31:0] group [12], source [12];
    logic [11:0] iif_a, iif_b;
    request_t request;
    int bank, bucket, ways [2];
    logic [127:0] entry, bad;
    logic [127:0] channel_group [100], channel_sg [100];
    int load [4][256], fullest;
    table_location_t location;

    start_run(RESULT_BUFFERS);
    glen[0] = 8'h80 | 8'd40;              // above 32 counts as 32
    glen[1] = 8'h80 | 8'd31;
    glen[2] = 8'h80 | 8'd30;
    glen[3] = 8'h80 | 8'd29;
    glen[4] = 8'h80 | 8'd28;
    glen[5] = 8'h80 | 8'd27;
    glen[6] = 8'h80 | 8'd26;
    glen[7] = 8'h80 | 8'd25;
    slen[0] = 8'h80 | 8'd32;
    slen[1] = 8'h80 | 8'd30;
    slen[2] = 8'h80 | 8'd28;
    slen[3] = 8'h80 | 8'd26;
    slen[4] = 8'h80 | 8'd24;
    slen[5] = 8'h80 | 8'd22;
    slen[6] = 8'h80 | 8'd20;
    slen[7] = 8'h80 | 8'd0;               // the whole source space
    set_lengths(glen, slen);
    read_register(ADDR_GROUP_LEN_LO, glen[3:0]);
    read_register(ADDR_SOURCE_LEN_HI, slen[7:4]);

    // channel plan 10.0.0.n to 232.0.0.n, all in VRF 0
    for (int b = 0; b < 4; b++) for (int k = 0; k < 256; k++) load[b][k] = 0;
    for (int n = 1; n <= 100; n++) begin
      channel_group[n - 1] = group_entry(12'h0, {8'd232, 16'd0, 8'(n)}, 0, 8'h01, 12'h0C8, 20'h000C8);
      channel_sg[n - 1] = sg_entry(12'h0, {8'd232, 16'd0, 8'(n)}, 0, {8'd10, 16'd0, 8'(n)}, 0, 12'(100 + n),
                                   20'(1000 + n));
      install_entry(channel_group[n - 1]);
      install_entry(channel_sg[n - 1]);
      load[entry_bank(channel_sg[n - 1])][entry_bucket(channel_sg[n - 1])]++;
      mark_group(12'h0, {8'd232, 16'd0, 8'(n)}, 0, 0);
      mark_source(12'h0, {8'd10, 16'd0, 8'(n)}, 0, 0);
    end
    flush_filters();
    fullest = 0;
    for (int b = 0; b < 4; b++) for (int k = 0; k < 256; k++) if (load[b][k] > fullest) fullest = load[b][k];
    $display("INFO channel plan: at most %0d of the 100 (S,G) entries share a bucket", fullest);
    for (int n = 1; n <= 100; n++) begin
      request = matching_request(12'h0, {8'd232, 16'd0, 8'(n)}, {8'd10, 16'd0, 8'(n)});
      require(request, 4'h2, 2, "channel plan");
      offer(request);
    end
    drain();
    for (int n = 1; n <= 100; n += 9) aging_check_entry(channel_sg[n - 1]);

    for (int i = 0; i < 12; i++) begin
      group[i] = {8'd239, 24'(random32())};
      source[i] = {8'd172, 24'(random32())};
    end

    // six group misses: no route; seven: slow path, even when the seventh would hit
    mark_group(LIMITS_VRF, group[0], 0, 5);
    mark_group(LIMITS_VRF, group[1], 0, 6);
    mark_group(LIMITS_VRF, group[2], 0, 6);
    add_group(LIMITS_VRF, group[2], 6, 8'h00, 12'h111, 20'h11111);

    // group hit, then source probes up to the sixth and beyond
    mark_group(LIMITS_VRF, group[3], 0, 0);
    add_group(LIMITS_VRF, group[3], 0, 8'hFF, 12'h222, 20'h22222);
    mark_source(LIMITS_VRF, source[3], 0, 4);
    add_sg(LIMITS_VRF, group[3], 0, source[3], 4, 12'h223, 20'h22223);
    mark_source(LIMITS_VRF, source[4], 0, 5);
    add_sg(LIMITS_VRF, group[3], 0, source[4], 5, 12'h224, 20'h22224);
    mark_group(LIMITS_VRF, group[4], 0, 0);
    add_group(LIMITS_VRF, group[4], 0, 8'h1F, 12'h333, 20'h33333);
    mark_source(LIMITS_VRF, source[5], 0, 4);

    // five group misses, then a group hit as the sixth probe
    mark_group(LIMITS_VRF, group[5], 0, 5);
    add_group(LIMITS_VRF, group[5], 5, 8'h01, 12'h444, 20'h44444);
    mark_source(LIMITS_VRF, source[6], 0, 0);
    add_sg(LIMITS_VRF, group[5], 5, source[6], 0, 12'h445, 20'h44445);
    mark_group(LIMITS_VRF, group[6], 0, 5);
    add_group(LIMITS_VRF, group[6], 5, 8'h00, 12'h555, 20'h55555);
    flush_filters();

    request = make_request(LIMITS_VRF, group[0], source[0], 12'h0);
    require(request, 4'h0, 6, "six group misses");
    offer_kept(request);
    request = make_request(LIMITS_VRF, group[1], source[0], 12'h0);
    require(request, 4'h3, 6, "seven group candidates");
    offer_kept(request);
    request = make_request(LIMITS_VRF, group[2], source[0], 12'h111);
    require(request, 4'h3, 6, "seventh group candidate would hit");
    offer_kept(request);
    request = matching_request(LIMITS_VRF, group[3], source[3]);
    require(request, 4'h2, 6, "(S,G) hit at the sixth probe");
    offer_kept(request);
    request = matching_request(LIMITS_VRF, group[3], source[4]);
    require(request, 4'h3, 6, "group hit and six source candidates");
    offer_kept(request);
    request = matching_request(LIMITS_VRF, group[4], source[5]);
    require(request, 4'h1, 6, "(*,G) after five source misses");
    offer_kept(request);
    request = make_request(LIMITS_VRF, group[5], source[6], 12'h445);
    require(request, 4'h3, 6, "group hit as sixth probe with a source candidate");
    offer_kept(request);
    request = matching_request(LIMITS_VRF, group[6], source[6]);
    require(request, 4'h1, 6, "group hit as sixth probe, no source candidate");
    offer_kept(request);
    request = make_request(LIMITS_VRF, group[5], source[7], 12'h444);
    require(request, 4'h1, 6, "group hit as sixth probe, source filter fails");
    offer_kept(request);
    drain();

    // the same cases back to back, twice round the slots
    burst_kept(2 * SLOTS + 7);

    // RPF, and aging of (*,G) against (S,G) with different expected interfaces
    iif_a = 12'h6A1;
    iif_b = 12'h6B2;
    mark_group(LIMITS_VRF, group[7], 0, 0);
    add_group(LIMITS_VRF, group[7], 0, 8'h01, iif_a, 20'h66661);
    mark_source(LIMITS_VRF, source[8], 0, 0);
    add_sg(LIMITS_VRF, group[7], 0, source[8], 0, iif_b, 20'h66662);
    flush_filters();
    request = make_request(LIMITS_VRF, group[7], source[8], iif_b);
    require(request, 4'h2, 2, "(S,G) hit");
    offer(request);
    request = make_request(LIMITS_VRF, group[7], source[8], iif_a);
    require(request, 4'h6, 2, "(S,G) hit with RPF fail");
    offer(request);
    drain();
    wait_clocks(64);
    aging_check_entry(group_entry(LIMITS_VRF, group[7], 0, 8'h01, iif_a, 20'h66661));
    aging_check_entry(sg_entry(LIMITS_VRF, group[7], 0, source[8], 0, iif_b, 20'h66662));
    request = make_request(LIMITS_VRF, group[7], source[9], iif_a);
    require(request, 4'h1, 1, "(*,G) hit");
    offer(request);
    request = make_request(LIMITS_VRF, group[7], source[9], iif_b);
    require(request, 4'h5, 1, "(*,G) hit with RPF fail");
    offer(request);
    drain();
    wait_clocks(64);
    aging_check_entry(group_entry(LIMITS_VRF, group[7], 0, 8'h01, iif_a, 20'h66661));
    aging_check_entry(sg_entry(LIMITS_VRF, group[7], 0, source[8], 0, iif_b, 20'h66662));

    // group entries of the slow-path cases keep their aging bits clear
    aging_check_entry(group_entry(LIMITS_VRF, group[3] & prefix_mask(model.group_lengths[0]), 0, 8'hFF, 12'h222, 20'h22222));
    aging_check_entry(group_entry(LIMITS_VRF, group[5] & prefix_mask(model.group_lengths[5]), 5, 8'h01, 12'h444, 20'h44444));

    // lowest way wins, written high way first
    entry = group_entry(LIMITS_VRF, group[8], 0, 8'h01, 12'h771, 20'h77771);
    bank = entry_bank(entry);
    bucket = entry_bucket(entry);
    ways[0] = model.free_way(bank, bucket);
    model.table_entry[bank][bucket][ways[0]][126] = 1'b1;
    ways[1] = model.free_way(bank, bucket);
    model.table_entry[bank][bucket][ways[0]][126] = 1'b0;
    table_write(bank, bucket, ways[1], group_entry(LIMITS_VRF, group[8], 0, 8'h01, 12'h772, 20'h77772));
    table_write(bank, bucket, ways[0], entry);
    entry = sg_entry(LIMITS_VRF, group[8], 0, source[10], 0, 12'h773, 20'h77773);
    bank = entry_bank(entry);
    bucket = entry_bucket(entry);
    ways[0] = model.free_way(bank, bucket);
    model.table_entry[bank][bucket][ways[0]][126] = 1'b1;
    ways[1] = model.free_way(bank, bucket);
    model.table_entry[bank][bucket][ways[0]][126] = 1'b0;
    table_write(bank, bucket, ways[1], sg_entry(LIMITS_VRF, group[8], 0, source[10], 0, 12'h774, 20'h77774));
    table_write(bank, bucket, ways[0], entry);
    mark_group(LIMITS_VRF, group[8], 0, 0);
    mark_source(LIMITS_VRF, source[10], 0, 0);
    flush_filters();
    request = make_request(LIMITS_VRF, group[8], source[10], 12'h773);
    require(request, 4'h2, 2, "lowest way of (S,G)");
    offer(request);
    request = make_request(LIMITS_VRF, group[8], source[11], 12'h771);
    require(request, 4'h1, 1, "lowest way of group");
    offer(request);
    drain();
    wait_clocks(64);
    aging_check_entry(entry);
    aging_check_entry(group_entry(LIMITS_VRF, group[8], 0, 8'h01, 12'h771, 20'h77771));

    // parity: a bad entry anywhere in the bucket read, valid or not
    entry = group_entry(LIMITS_VRF, group[9], 0, 8'h01, 12'h881, 20'h88881);
    install(entry, location);
    bad = group_entry(LIMITS_VRF, group[9] ^ 32'h0000_0100, 0, 8'h00, 12'h882, 20'h88882) ^ (128'h1 << 127);
    table_write(location.bank, location.bucket, model.free_way(location.bank, location.bucket), bad);
    mark_group(LIMITS_VRF, group[9], 0, 0);
    entry = group_entry(LIMITS_VRF, group[10], 0, 8'h01, 12'h991, 20'h99991);
    install_entry(entry);
    mark_group(LIMITS_VRF, group[10], 0, 0);
    mark_source(LIMITS_VRF, source[1], 0, 0);
    entry = sg_entry(LIMITS_VRF, group[10], 0, source[1], 0, 12'h992, 20'h99992);
    install(entry, location);
    bad = with_parity(128'h1234_5678_9ABC_DEF0_0000_0000_0000_0000) ^ (128'h1 << 127);
    table_write(location.bank, location.bucket, model.free_way(location.bank, location.bucket), bad);
    entry = group_entry(LIMITS_VRF, group[11], 0, 8'h00, 12'haa1, 20'haaaa1);
    install(entry, location);
    mark_group(LIMITS_VRF, group[11], 0, 0);
    bad = 128'h0;
    bad[127] = 1'b1;
    table_write(location.bank, location.bucket, model.free_way(location.bank, location.bucket), bad);
    flush_filters();
    request = matching_request(LIMITS_VRF, group[9], source[2]);
    require(request, 4'hB, 1, "parity error in the group bucket");
    offer_kept(request);
    request = matching_request(LIMITS_VRF, group[10], source[1]);
    require(request, 4'hB, 2, "parity error in the (S,G) bucket");
    offer_kept(request);
    request = matching_request(LIMITS_VRF, group[11], source[2]);
    require(request, 4'hB, 1, "parity error in an invalid entry");
    offer_kept(request);
    drain();
    burst_kept(2 * SLOTS + 1);
    wait_clocks(64);
    aging_check_entry(group_entry(LIMITS_VRF, group[10], 0, 8'h01, 12'h991, 20'h99991));

    // source candidate 7 (/0) with an (S,G) entry and a passing filter, under a group whose
    // mask leaves it out and under one that names only it
    for (int i = 0; i < 2; i++) begin
      group[i] = {8'd235, 24'(random32())};
      source[i] = {8'd173, 24'(random32())};
      mark_group(SMASK_VRF, group[i], 0, 0);
      add_group(SMASK_VRF, group[i], 0, i ? 8'h80 : 8'h7F, 12'hB10 + 12'(i), 20'hBBB10 + 20'(i));
      add_sg(SMASK_VRF, group[i], 0, source[i], 7, 12'hB20 + 12'(i), 20'hBBB20 + 20'(i));
    end
    mark_source(SMASK_VRF, source[0], 7, 7);
    flush_filters();
    request = matching_request(SMASK_VRF, group[0], source[1]);
    require(request, 4'h1, 1, "(*,G) with source candidate 7 left out of the mask");
    offer(request);
    request = matching_request(SMASK_VRF, group[1], source[0]);
    require(request, 4'h2, 2, "(S,G) at source candidate 7");
    offer(request);
    drain();
    wait_clocks(64);
    for (int i = 0; i < 2; i++) begin
      aging_check_entry(group_entry(SMASK_VRF, group[i], 0, 8'h00, 12'h0, 20'h0));
      aging_check_entry(sg_entry(SMASK_VRF, group[i], 0, 32'h0, 7, 12'h0, 20'h0));
    end
  endtask

  // RESETS
  localparam logic [11:0] PROBE_VRF = 12'h7E1;

  task automatic reset_sweep_core(bit length_write);
    int setups_before;
    table_location_t target;
    logic [127:0] old_entry, new_entry, seen;
    logic [31:0] word;
    logic [31:0] rdata;
    bit error, aborted;
    int steps;
    realtime delay;

    // the length of a normal access sets the sweep
    target.bank = 2;
    target.bucket = 77;
    target.way = 7;
    write_data(128'h0);
    command(OP_TABLE_WRITE, target.bank, target.bucket, target.way);
    model.table_entry[target.bank][target.bucket][target.way] = '0;
    steps = apb_waits + 3;

    for (int step = 0; step < steps; step++) begin
      old_entry = model.table_entry[target.bank][target.bucket][target.way];
      new_entry = group_entry(PROBE_VRF, 32'hE000_0000 | step, 0, 8'h00, 12'(step), 20'(step + 1));
      if (!length_write) write_data(new_entry);
      delay = 2ns + step * PCLK_PERIOD;
      setups_before = apb_setups;
      fork
        begin
          if (length_write) apb_access(1, ADDR_GROUP_LEN_HI, 32'h8888_8888, rdata, error, aborted);
          else apb_access(1, ADDR_COMMAND, command_word(OP_TABLE_WRITE, target.bank, target.bucket, target.way),
                          rdata, error, aborted);
        end
        begin
          wait (apb_setups > setups_before);
          #(delay);
          core_reset_pulse(core_reset_min);
        end
      join
      if (aborted) fail("access aborted by rst_n");
      wait_core_ready();
      if (length_write) begin
        read_register(ADDR_GROUP_LEN_HI, 32'h0);
      end else begin
        command(OP_TABLE_READ, target.bank, target.bucket, target.way);
        for (int i = 0; i < 4; i++) begin
          read_value(ADDR_DATA0 + 16'(4 * i), word);
          seen[32 * i +: 32] = word;
        end
        if (seen !== old_entry && seen !== new_entry)
          fail($sformatf("table write cut by rst_n left %h", seen));
        if (!error && seen !== new_entry) fail("table write ended without error but did not take effect");
        model.table_entry[target.bank][target.bucket][target.way] = seen;
        wait_clocks(200);
        table_check(target.bank, target.bucket, target.way);
      end
      $display("INFO rst_n %0d pclk periods into a %s: pslverr %b", step,
               length_write ? "length write" : "table write", error);
    end
  endtask

  task automatic reset_sweep_apb();
    int setups_before;
    table_location_t target;
    logic [127:0] old_entry, new_entry, seen;
    logic [31:0] rdata, word;
    bit error, aborted;

    target.bank = 1;
    target.bucket = 200;
    target.way = 7;
    for (int step = 0; step < 6; step++) begin
      old_entry = model.table_entry[target.bank][target.bucket][target.way];
      new_entry = group_entry(PROBE_VRF, 32'hE100_0000 | step, 0, 8'h00, 12'(step), 20'(step + 1));
      write_data(new_entry);
      setups_before = apb_setups;
      fork
        apb_access(1, ADDR_COMMAND, command_word(OP_TABLE_WRITE, target.bank, target.bucket, target.way),
                   rdata, error, aborted);
        begin
          wait (apb_setups > setups_before);
          #(step * PCLK_PERIOD + 3ns);
          apb_reset_pulse(apb_reset_min);
        end
      join
      wait (vif.presetn === 1'b1);
      check_data(128'h0);
      command(OP_TABLE_READ, target.bank, target.bucket, target.way);
      for (int i = 0; i < 4; i++) begin
        read_value(ADDR_DATA0 + 16'(4 * i), word);
        seen[32 * i +: 32] = word;
      end
      if (seen !== old_entry && seen !== new_entry) fail($sformatf("table write cut by presetn left %h", seen));
      if (!aborted && !error && seen !== new_entry) fail("table write completed but did not take effect");
      model.table_entry[target.bank][target.bucket][target.way] = seen;
      $display("INFO presetn %0d pclk periods into a table write: aborted %b", step, aborted);
    end
  endtask

  task automatic test_resets();
    int setups_before;
    logic [31:0] rdata;
    bit error, aborted;
    table_location_t spare;
    logic [127:0] spare_entry, seen;
    logic [31:0] word;

    start_run(RESULT_BUFFERS);
    build_traffic(4, 4, 0);

    // rst_n alone in mid-traffic at its minimum length, then the first access once the core is out
    traffic_interval = 1;
    wait_clocks(300);
    #(0.31ns);
    core_reset_pulse(core_reset_min);
    wait_core_ready();
    set_lengths(traffic_group_lengths, traffic_source_lengths);
    read_register(ADDR_GROUP_LEN_LO, traffic_group_lengths[3:0]);
    wait_clocks(400);

    // rst_n while results wait for credits
    vif.receiver_hold = 1;
    wait_clocks(300);
    fork
      core_reset_pulse(core_reset_min);
      begin
        wait (vif.rst_n === 1'b0);
        vif.receiver_hold = 0;
      end
    join

    // the first access at exactly 4 pclk periods after rst_n rose
    #(4 * PCLK_PERIOD - 5ns);
    set_lengths(traffic_group_lengths, traffic_source_lengths);
    wait_clocks(400);

    // presetn alone in mid-traffic while a table write is on the bus
    spare.bank = 3;
    spare.bucket = 5;
    spare.way = 7;
    spare_entry = group_entry(PROBE_VRF, 32'hEF00_0001, 0, 8'h00, 12'h123, 20'h45678);
    write_data(spare_entry);
    setups_before = apb_setups;
    fork
      apb_access(1, ADDR_COMMAND, command_word(OP_TABLE_WRITE, spare.bank, spare.bucket, spare.way),
                 rdata, error, aborted);
      begin
        wait (apb_setups > setups_before);
        #(2 * PCLK_PERIOD + 3ns);
        apb_reset_pulse(apb_reset_min);
      end
    join
    // first access in the first cycle after presetn
    read_register(ADDR_DATA0, 32'h0);
    if (apb_setup_time - apb_allowed_time < PCLK_PERIOD / 2 - 0.01ns ||
        apb_setup_time - apb_allowed_time > PCLK_PERIOD / 2 + 0.01ns)
      fail($sformatf("bench: first access after presetn set up %0.2f ns after the fourth edge",
                     (apb_setup_time - apb_allowed_time) / 1ns));
    check_data(128'h0);
    read_register(ADDR_ID, ID_VALUE);
    command(OP_TABLE_READ, spare.bank, spare.bucket, spare.way);
    for (int i = 0; i < 4; i++) begin
      read_value(ADDR_DATA0 + 16'(4 * i), word);
      seen[32 * i +: 32] = word;
    end
    if (seen !== 128'h0 && seen !== spare_entry) fail($sformatf("table write cut by presetn left %h", seen));
    model.table_entry[spare.bank][spare.bucket][spare.way] = seen;
    wait_clocks(400);

    // presetn while a length write waits for credits, then a core read at the first allowed edge. The write
    // leaves the lengths as they are, so its outcome does not matter, and the read waits behind it.
    vif.receiver_hold = 1;
    wait_clocks(300);
    setups_before = apb_setups;
    fork
      apb_access(1, ADDR_GROUP_LEN_LO, traffic_group_lengths[3:0], rdata, error, aborted);
      begin
        wait (apb_setups > setups_before);
        #(3 * PCLK_PERIOD + 3ns);
        apb_reset_pulse(apb_reset_min);
      end
    join
    if (!aborted) fail("length write not abandoned by presetn");
    fork
      read_register(ADDR_GROUP_LEN_LO, traffic_group_lengths[3:0]);
      begin
        wait_clocks(200);
        vif.receiver_hold = 0;
      end
    join
    if (apb_setup_time - apb_allowed_time > PCLK_PERIOD / 2 + 0.01ns)
      fail("bench: core read after presetn set up later than the first allowed edge");
    read_register(ADDR_SOURCE_LEN_LO, traffic_source_lengths[3:0]);
    wait_clocks(200);

    // both together at their minimum lengths
    fork
      core_reset_pulse(core_reset_min);
      apb_reset_pulse(apb_reset_min);
    join
    read_register(ADDR_DATA3, 32'h0);
    wait_core_ready();
    set_lengths(traffic_group_lengths, traffic_source_lengths);
    wait_clocks(400);
    stop_traffic();
    drain();

    // rst_n in each pclk cycle of a core access
    reset_sweep_core(0);
    reset_sweep_core(1);
    reset_sweep_apb();

    // traffic again
    set_lengths(traffic_group_lengths, traffic_source_lengths);
    traffic_interval = 1;
    wait_clocks(400);
  endtask

  // APB
  task automatic test_apb();
    logic [31:0] pattern;
    logic [127:0] entry;
    lengths_t glen, slen;
    table_location_t location;
    request_t request;

    start_run(RESULT_BUFFERS);

    // identity and status
    read_register(ADDR_ID, ID_VALUE);
    write_register(ADDR_ID, 32'h0, 1);
    read_register(ADDR_ID, ID_VALUE);
    read_register(ADDR_STATUS, 32'h0);
    write_register(ADDR_STATUS, 32'h1, 1);
    read_register(ADDR_BIST_STATUS, 32'h2);
    write_register(ADDR_BIST_STATUS, 32'h0, 1);
    read_register(ADDR_COMMAND, 32'h0);
    read_register(ADDR_BIST_CTRL, 32'h0);

    // length registers hold their reset value until the first write
    for (int i = 0; i < 4; i++) read_register(ADDR_GROUP_LEN_LO + 16'(4 * i), 32'h0);

    // DATA registers, with the low address bits ignored
    for (int i = 0; i < 4; i++) begin
      pattern = 32'hA5A5_0000 | (i << 8) | i;
      write_register(ADDR_DATA0 + 16'(4 * i), pattern);
    end
    for (int i = 0; i < 4; i++) read_register(ADDR_DATA0 + 16'(4 * i), 32'hA5A5_0000 | (i << 8) | i);
    write_register(ADDR_DATA1 + 16'd3, 32'hFFFF_FFFF);
    read_register(ADDR_DATA1 + 16'd1, 32'hFFFF_FFFF);
    read_register(ADDR_DATA1, 32'hFFFF_FFFF);
    write_register(ADDR_DATA1, 32'h0);
    read_register(ADDR_DATA1, 32'h0);

    // addresses that are not listed
    write_register(ADDR_DATA0, 32'h1357_9BDF);
    begin
      logic [15:0] unlisted [10];
      unlisted = '{16'h008, 16'h00C, 16'h020, 16'h03C, 16'h05C, 16'h060, 16'h100, 16'h1010, 16'h8040, 16'hFFFC};
      for (int i = 0; i < 10; i++) begin
        read_register(unlisted[i], 32'h0, 1);
        write_register(unlisted[i], 32'hFFFF_FFFF, 1);
      end
    end
    read_register(ADDR_DATA0, 32'h1357_9BDF);
    read_register(ADDR_GROUP_LEN_LO, 32'h0);

    // length registers: bit 6 of each byte reads 0
    write_register(ADDR_GROUP_LEN_LO, 32'hFFFF_FFFF);
    write_register(ADDR_GROUP_LEN_HI, 32'h7F40_C001);
    write_register(ADDR_SOURCE_LEN_LO, 32'h1234_5678);
    write_register(ADDR_SOURCE_LEN_HI, 32'h9ABC_DEF0);
    read_register(ADDR_GROUP_LEN_LO, 32'hBFBF_BFBF);
    read_register(ADDR_GROUP_LEN_HI, 32'h3F00_8001);
    read_register(ADDR_SOURCE_LEN_LO, 32'h1234_1638);
    read_register(ADDR_SOURCE_LEN_HI, 32'h9ABC_9EB0);
    glen = '0;
    slen = '0;
    glen[0] = 8'hA0;
    glen[1] = 8'h98;
    slen[0] = 8'hA0;
    slen[1] = 8'h98;
    set_lengths(glen, slen);
    read_register(ADDR_GROUP_LEN_LO, 32'h0000_98A0);
    read_register(ADDR_GROUP_LEN_HI, 32'h0);
    read_register(ADDR_SOURCE_LEN_LO, 32'h0000_98A0);
    read_register(ADDR_SOURCE_LEN_HI, 32'h0);

    // table writes and reads in every bank, at the edges of bucket and way
    for (int b = 0; b < 4; b++) begin
      table_write(b, 0, 0, {random32(), random32(), random32(), random32()});
      table_write(b, 255, 7, {random32(), random32(), random32(), random32()});
      table_write(b, 128 + b, 3 + b, {random32(), random32(), random32(), random32()});
    end
    for (int b = 0; b < 4; b++) begin
      table_check(b, 0, 0);
      table_check(b, 255, 7);
      table_check(b, 128 + b, 3 + b);
    end

    // filter writes and reads in every filter; a filter read leaves DATA2 and DATA3 alone
    write_data({32'hD3D3_D3D3, 32'hD2D2_D2D2, 64'h0}, 4);
    for (int f = 0; f < 16; f++) filter_write(f, (f * 17) % 256, {random32(), random32()});
    filter_write(15, 255, 64'hFFFF_FFFF_FFFF_FFFF);
    write_register(ADDR_DATA2, 32'hD2D2_D2D2);
    write_register(ADDR_DATA3, 32'hD3D3_D3D3);
    for (int f = 0; f < 16; f++) filter_check(f, (f * 17) % 256);
    filter_check(15, 255);
    read_register(ADDR_DATA2, 32'hD2D2_D2D2);
    read_register(ADDR_DATA3, 32'hD3D3_D3D3);
    filter_write(15, 255, 64'h0);
    for (int f = 0; f < 16; f++) filter_write(f, (f * 17) % 256, 64'h0);

    // aging read and clear, with bits set by lookups
    for (int b = 0; b < 4; b++) for (int k = 0; k < 256; k += 255) for (int w = 0; w < 8; w += 7) begin
      if (model.table_entry[b][k][w] != 0) table_write(b, k, w, 128'h0);
    end
    for (int b = 0; b < 4; b++) table_write(b, 128 + b, 3 + b, 128'h0);
    build_traffic(2, 4, 0);
    for (int i = 0; i < flows.size(); i++) begin
      offer(flows[i].request);
      request = flows[i].request;
      request.iif ^= 12'h001;
      offer(request);
    end
    drain();
    wait_clocks(64);
    for (int i = 0; i < installed.size(); i++) aging_check(installed[i].bank, installed[i].bucket / 4);
    location = installed[0];
    aging_clear(location.bank, location.bucket / 4, 64'h5555_5555_5555_5555);
    aging_check(location.bank, location.bucket / 4);
    aging_clear(location.bank, location.bucket / 4, 64'hFFFF_FFFF_FFFF_FFFF);
    aging_check(location.bank, location.bucket / 4);
    for (int b = 0; b < 4; b++) begin
      aging_check(b, 0);
      aging_check(b, 63);
    end

    // command errors have no effect
    entry = {random32(), random32(), random32(), random32()};
    write_data(entry);
    for (int op = 0; op < 16; op++) begin
      if (op >= 1 && op <= 6) continue;
      command(4'(op), 0, 0, 0, 1);
    end
    command(OP_TABLE_WRITE, 4, 0, 0, 1);
    command(OP_TABLE_WRITE, 15, 1, 1, 1);
    command(OP_TABLE_READ, 5, 0, 0, 1);
    command(OP_AGING_READ, 4, 0, 0, 1);
    command(OP_AGING_READ, 0, 64, 0, 1);
    command(OP_AGING_READ, 3, 255, 0, 1);
    command(OP_AGING_CLEAR, 0, 64 + installed[0].bucket / 4, 0, 1);
    command(OP_AGING_CLEAR, 6, 0, 0, 1);
    check_data(entry);
    table_check(0, 0, 0);
    table_check(3, 1, 1);
    for (int i = 0; i < installed.size(); i++) aging_check(installed[i].bank, installed[i].bucket / 4);

    // core registers during rst_n: error at once and no effect; pclk registers still answer
    write_data({32'h0, 32'h0, 32'h0, 32'hC0DE_0001});
    vif.rst_n = 1'b0;
    core_reset_model();
    wait_core_in_reset();
    read_register(ADDR_STATUS, 32'h1);
    read_register(ADDR_ID, ID_VALUE);
    write_register(ADDR_GROUP_LEN_LO, 32'h8080_8080, 1);
    if (apb_waits != 0) fail("core write during rst_n took wait states");
    read_register(ADDR_GROUP_LEN_LO, 32'h0, 1);
    if (apb_waits != 0) fail("core read during rst_n took wait states");
    write_register(ADDR_COMMAND, command_word(OP_TABLE_WRITE, 1, 9, 2), 1);
    write_register(ADDR_BIST_CTRL, 32'h1, 1);
    read_register(ADDR_BIST_STATUS, 32'h0, 1);
    write_register(ADDR_DATA0, 32'hC0DE_0002);
    read_register(ADDR_DATA0, 32'hC0DE_0002);
    wait_clocks(100);
    release_core_reset();

    // the first access once the core is out of reset
    wait_core_ready();
    read_register(ADDR_GROUP_LEN_LO, 32'h0);
    read_register(ADDR_BIST_STATUS, 32'h0);
    set_lengths(glen, slen);
    table_check(1, 9, 2);
    for (int i = 0; i < flows.size(); i++) offer(flows[i].request);
    drain();
  endtask

  // BIST
  task automatic test_bist();
    logic [31:0] status;
    longint last_out, polls;
    logic [127:0] entry;

    start_run(RESULT_BUFFERS);
    build_traffic(2, 4, 0);

    // lookups wait for credits, so the BIST waits for them
    vif.receiver_hold = 1;
    traffic_interval = 1;
    wait_clocks(300);
    traffic_interval = 0;
    offers.delete();
    write_register(ADDR_BIST_CTRL, 32'h1);
    read_register(ADDR_BIST_STATUS, 32'h1, 0, 32'h1);

    // every command fails while busy; the DATA registers keep their value
    entry = {random32(), random32(), random32(), random32()};
    write_data(entry);
    command(OP_TABLE_WRITE, 0, 1, 2, 1);
    command(OP_TABLE_READ, 0, 1, 2, 1);
    command(OP_FILTER_WRITE, 3, 4, 0, 1);
    command(OP_FILTER_READ, 3, 4, 0, 1);
    command(OP_AGING_READ, 1, 2, 0, 1);
    command(OP_AGING_CLEAR, 1, 2, 0, 1);
    command(4'd0, 0, 0, 0, 1);
    check_data(entry);
    write_register(ADDR_BIST_CTRL, 32'h1);
    wait_clocks(500);
    read_register(ADDR_BIST_STATUS, 32'h1, 0, 32'h1);
    if (vif.req_ready !== 1'b0) fail("req_ready high while the BIST waits");

    // release the credits; the BIST starts once the last result has left
    vif.receiver_hold = 0;
    wait (expected.size() == 0);
    last_out = last_result_cycle;

    // A length write waits for lookups in flight, so it is only tried once they have left.
    write_register(ADDR_SOURCE_LEN_HI, 32'h0000_0080);
    read_register(ADDR_SOURCE_LEN_HI, 32'h0000_0080);
    write_register(ADDR_SOURCE_LEN_HI, 32'h0);
    read_value(ADDR_BIST_STATUS, status);
    if (status[0] && vif.req_ready !== 1'b0) fail("req_ready high after a length write while the BIST runs");
    polls = 0;
    do begin
      read_value(ADDR_BIST_STATUS, status);
      polls++;
      if (polls > 1000) stop_run("BIST never finishes");
    end while (status[0]);
    if (status !== 32'h2) fail($sformatf("BIST_STATUS %h, expected 2", status));
    $display("FIGURE bist_clocks %0d", cycle - last_out);
    if (cycle - last_out >= 4000 + 200) fail("BIST took 4000 clocks or more after the last lookup");
    if (ready_high_count == 0) fail("req_ready never high");

    // every word is zero, and lookups find nothing
    model.clear_memories();
    for (int i = 0; i < installed.size(); i++) table_check(installed[i].bank, installed[i].bucket, installed[i].way);
    for (int i = 0; i < written_filters.size(); i++) filter_check(written_filters[i].filter, written_filters[i].index);
    for (int i = 0; i < installed.size(); i++) aging_check(installed[i].bank, installed[i].bucket / 4);
    for (int i = 0; i < flows.size(); i++) offer(flows[i].request);
    drain();

    // at idle, and a BIST_CTRL write of 0 starts nothing
    write_register(ADDR_BIST_CTRL, 32'h0);
    read_register(ADDR_BIST_STATUS, 32'h2);
    run_bist();
    $display("INFO BIST at idle took %0d clocks with polling", bist_clocks);
    installed.delete();
    build_traffic(2, 2, 0);
    for (int i = 0; i < flows.size(); i++) offer(flows[i].request);
    drain();

    bist_reset();
    if ($test$plusargs("memory_faults")) bist_faults();
    else $display("INFO no memory faults without +memory_faults");
  endtask

  // rst_n stops a BIST in every controller, so words written after it keep their value
  task automatic bist_reset();
    // words that no step has written read zero after the last BIST
    for (int b = 0; b < 4; b++) begin
      table_check(b, 255 - b, b);
      aging_check(b, 63 - b);
    end
    filter_check(15, 254);

    write_register(ADDR_BIST_CTRL, 32'h1);
    wait_clocks(1200);
    core_reset_pulse(core_reset_min);
    wait_core_ready();
    read_register(ADDR_BIST_STATUS, 32'h0);
    for (int b = 0; b < 4; b++) table_write(b, 61 * b + 7, 7 - b, {random32(), random32(), random32(), random32()});
    for (int f = 0; f < 16; f += 5) filter_write(f, (17 * f + 3) % 256, {random32(), random32()});
    wait_clocks(4000 - 1200);
    for (int b = 0; b < 4; b++) table_check(b, 61 * b + 7, 7 - b);
    for (int f = 0; f < 16; f += 5) filter_check(f, (17 * f + 3) % 256);
    run_bist();
  endtask

  // MEMORY FAULTS
  // The macro models take these patterns, under +memory_faults, as an order to leave bit 0 of the word
  // stuck at 1 (arm) or to drop the fault (disarm). One faulty macro a controller group keeps the
  // other macros of the group from hiding a compare path that does not report.
  localparam logic [127:0] TABLE_FAULT_ARM = 128'hFA17_0A2B_3C4D_5E6F_7081_92A3_B4C5_D6E7;
  localparam logic [63:0]  WORD_FAULT_ARM = 64'hFA17_5E6F_7081_92A3;
  localparam logic [31:0]  STATUS_FAIL_ALL = 32'h0000_00FE;        // done, fail, head and four banks
  localparam logic [31:0]  STATUS_FAIL_BANKS = 32'h0000_00F6;      // done, fail, four banks

  task automatic bist_faults();
    int way [4];
    way = '{5, 0, 2, 7};

    // one table way in each bank and one filter word
    for (int b = 0; b < 4; b++) table_write(b, 40 * b + 17, way[b], TABLE_FAULT_ARM);
    filter_write(9, 33, WORD_FAULT_ARM);
    run_bist(1, STATUS_FAIL_ALL);

    // then the aging memory of each bank alone
    for (int b = 0; b < 4; b++) table_write(b, 40 * b + 17, way[b], ~TABLE_FAULT_ARM);
    filter_write(9, 33, ~WORD_FAULT_ARM);
    for (int b = 0; b < 4; b++) aging_clear(b, 13 * b + 5, WORD_FAULT_ARM);
    run_bist(1, STATUS_FAIL_BANKS);
  endtask

  // ORDERING
  function automatic request_t first_flow(int probes);
    foreach (flows[i]) if (flows[i].probes == probes) return flows[i].request;
    fail($sformatf("bench: no flow of %0d probes", probes));
    return flows[0].request;
  endfunction

  // length write at full offered load, which waits for the lookups in flight
  task automatic length_write_under_traffic(logic [15:0] addr, logic [31:0] value);
    longint accepted_before;
    accepted_before = accepted_total;
    write_register(addr, value);
    if (apb_waits == 0) fail($sformatf("length write %h took no wait states", addr));
    $display("INFO length write %h: %0d wait states, %0d lookups accepted while on the bus", addr, apb_waits,
             length_write_accepted);
    if (accepted_total == accepted_before) fail("bench: no lookup offered around the length write");
  endtask

  task automatic test_ordering();
    longint done_before, ready_before;
    int changed_group, changed_source;
    lengths_t glen, slen;
    request_t target;
    table_location_t location;
    logic [127:0] entry;
    logic [31:0] group;
    outcome_t outcome;

    start_run(RESULT_BUFFERS);
    build_traffic(2, 2, 0);

    // table write against probes of the same entry: whole old or whole new entry
    target = first_flow(2);
    outcome = model.lookup(target);
    flows.delete();
    flows.push_back(make_flow(target, 2));
    for (int pass = 0; pass < 2; pass++) begin
      // pass 0 rewrites the (S,G) entry, pass 1 the group entry with an empty source mask
      for (int i = 0; i < installed.size(); i++) begin
        entry = model.table_entry[installed[i].bank][installed[i].bucket][installed[i].way];
        if (pass == 0 && entry[125] && entry[111:80] == target.group && entry[79:48] == target.source)
          location = installed[i];
        if (pass == 1 && !entry[125] && entry[111:80] == target.group) location = installed[i];
      end
      entry = model.table_entry[location.bank][location.bucket][location.way];
      race_bank = location.bank;
      race_bucket = location.bucket;
      race_way = location.way;
      race_old_entry = entry;
      if (pass == 1) entry[41:34] = 8'h00;
      entry[33:22] = entry[33:22] ^ 12'h00F;
      entry[21:2] = entry[21:2] ^ 20'h0F0F0;
      race_new_entry = with_parity(entry);
      model.table_entry[race_bank][race_bucket][race_way] = race_new_entry;
      table_race_end = 1.0e18;
      table_race = 1;
      traffic_interval = 1;
      wait_clocks(RACE_MARGIN);
      write_data(race_new_entry);
      command(OP_TABLE_WRITE, race_bank, race_bucket, race_way);
      table_race_end = apb_end_time;
      wait_clocks(300);
      stop_traffic();
      drain();
      table_race = 0;
    end

    // filter access against a lookup: the candidate may pass, which only the probe limit shows
    glen = '0;
    slen = '0;
    for (int g = 0; g < 8; g++) glen[g] = 8'h80 | 8'(32 - g);
    slen[0] = 8'hA0;
    set_lengths(glen, slen);
    group = {8'd238, 24'(random32())};
    for (int g = 0; g < 6; g++) model.filter_mark(0, g, TRAFFIC_VRF, group & prefix_mask(glen[g]));
    flush_filters();
    target = make_request(TRAFFIC_VRF, group, 32'h0A00_0001, 12'h0);
    outcome = model.lookup(target);
    if (outcome.result.status != 4'h0 || outcome.probes != 6) fail("bench: filter case is not six misses");
    flows.delete();
    flows.push_back(make_flow(target, 6));
    race_filter = 6;
    filter_race_start = $realtime;
    filter_race_end = 1.0e18;
    filter_race = 1;
    traffic_interval = 1;
    wait_clocks(RACE_MARGIN);
    filter_write(6, random_below(256), 64'h0);
    filter_write(6, random_below(256), 64'h0);
    filter_check(6, 17);
    filter_race_end = apb_end_time;
    wait_clocks(300);
    stop_traffic();
    drain();
    filter_race = 0;

    // length writes against lookups in flight, with flows whose results differ between settings
    installed.delete();
    written_filters.delete();
    build_traffic(2, 2, 0);
    target = first_flow(2);
    glen = traffic_group_lengths;
    glen[0] = 8'h80 | 8'd31;
    slen = traffic_source_lengths;
    slen[0] = 8'h80 | 8'd30;
    changed_group = 0;
    changed_source = 0;
    foreach (flows[i]) begin
      outcome = model.lookup(flows[i].request);
      if (model.lookup_with(flows[i].request, glen, traffic_source_lengths, 16'h0).result != outcome.result)
        changed_group++;
      if (model.lookup_with(flows[i].request, traffic_group_lengths, slen, 16'h0).result != outcome.result)
        changed_source++;
    end
    $display("INFO length changes alter the result of %0d and %0d of %0d flows", changed_group, changed_source,
             flows.size());
    if (changed_group == 0 || changed_source == 0) fail("bench: a length change leaves every result alone");
    traffic_interval = 1;
    wait_clocks(200);
    length_write_under_traffic(ADDR_GROUP_LEN_LO, glen[3:0]);
    wait_clocks(300);
    length_write_under_traffic(ADDR_GROUP_LEN_LO, traffic_group_lengths[3:0]);
    wait_clocks(300);
    length_write_under_traffic(ADDR_SOURCE_LEN_LO, slen[3:0]);
    wait_clocks(300);

    // the write waits with req_ready low while results wait for credits
    vif.receiver_hold = 1;
    wait_clocks(300);
    if (vif.req_ready !== 1'b0) fail("req_ready still high with credits withheld");
    done_before = apb_done;
    fork
      write_register(ADDR_SOURCE_LEN_LO, traffic_source_lengths[3:0]);
      begin
        ready_before = ready_high_count;
        wait_clocks(600);
        if (apb_done != done_before) fail("length write completed with lookups in flight");
        if (ready_high_count != ready_before) fail("req_ready high while the length write waits");
        vif.receiver_hold = 0;
      end
    join
    $display("INFO length write behind held credits: %0d wait states, %0d lookups accepted while on the bus",
             apb_waits, length_write_accepted);
    wait_clocks(300);
    if (model.source_lengths != traffic_source_lengths) fail("bench: source lengths not restored");

    // aging set against a clear of the same word: lookups after the clear set the bit again
    outcome = model.lookup(target);
    wait_clocks(100);
    aging_clear(outcome.aging_bank, outcome.aging_index, 64'hFFFF_FFFF_FFFF_FFFF);
    wait_clocks(200);
    stop_traffic();
    drain();
    wait_clocks(64);
    aging_check(outcome.aging_bank, outcome.aging_index);
    aging_clear(outcome.aging_bank, outcome.aging_index, 64'hFFFF_FFFF_FFFF_FFFF);
    aging_check(outcome.aging_bank, outcome.aging_index);
  endtask

  // AGING QUEUE
  // Group entries with an empty smask give (*,G) in one probe, and groups that pass their filter with no
  // entry give no route in one probe and set no aging bit. A stream of the second kind at bank 3 keeps
  // that bank's launch register busy, so that a (*,G) update to it waits in its queue.
  localparam logic [11:0] AGING_VRF = 12'h3C9;
  localparam int AGING_BANK = 3;
  localparam int AGING_SETTLE = 32;          // last result to a command that must see every update
  localparam int AGING_BOUND = 280;          // the same under traffic, while the bank's probe queue has room
  localparam int ONCE_ENTRIES = 24;          // (*,G) entries per bank in a burst of single lookups

  lengths_t aging_group_lengths;
  request_t star [$];                        // (*,G) at AGING_BANK
  request_t star_near [$];                   // (*,G) at banks 0 to 2
  request_t filler [$];                      // no route at AGING_BANK
  request_t filler_near;                     // no route at bank 0
  int       aging_words [$];                 // 64 * bank + word of every star entry

  task automatic build_aging_set();
    logic [31:0] group;
    outcome_t outcome;
    int word;
    bit seen;

    aging_group_lengths = '0;
    aging_group_lengths[0] = 8'h80 | 8'd32;
    set_lengths(aging_group_lengths, '0);
    mix_block_size = 0;
    star.delete();
    star_near.delete();
    filler.delete();
    aging_words.delete();

    for (int i = 0; i < 24; i++) begin
      group = pick_address(0, 8'd235, AGING_VRF, aging_group_lengths[0], 0, AGING_BANK);
      install_entry(group_entry(AGING_VRF, group, 0, 8'h00, 12'(random32()), 20'(random32())));
      model.filter_mark(0, 0, AGING_VRF, group);
      star.push_back(make_request(AGING_VRF, group, 32'h0, 12'h0));
    end
    for (int i = 0; i < 18; i++) begin
      group = pick_address(0, 8'd236, AGING_VRF, aging_group_lengths[0], 0, i % 3);
      install_entry(group_entry(AGING_VRF, group, 0, 8'h00, 12'(random32()), 20'(random32())));
      model.filter_mark(0, 0, AGING_VRF, group);
      star_near.push_back(make_request(AGING_VRF, group, 32'h0, 12'h0));
    end
    for (int i = 0; i < 16; i++) begin
      group = pick_address(0, 8'd237, AGING_VRF, aging_group_lengths[0], 0, AGING_BANK);
      model.filter_mark(0, 0, AGING_VRF, group);
      filler.push_back(make_request(AGING_VRF, group, 32'h0, 12'h0));
    end
    group = pick_address(0, 8'd237, AGING_VRF, aging_group_lengths[0], 0, 0);
    model.filter_mark(0, 0, AGING_VRF, group);
    filler_near = make_request(AGING_VRF, group, 32'h0, 12'h0);
    flush_filters();

    foreach (star[i]) star[i] = matching_request(AGING_VRF, star[i].group, 32'h0);
    foreach (star_near[i]) star_near[i] = matching_request(AGING_VRF, star_near[i].group, 32'h0);
    foreach (star[i]) require(star[i], 4'h1, 1, "aging (*,G)");
    foreach (star_near[i]) require(star_near[i], 4'h1, 1, "aging (*,G) near");
    foreach (filler[i]) require(filler[i], 4'h0, 1, "aging filler");
    require(filler_near, 4'h0, 1, "aging filler near");

    for (int i = 0; i < star.size() + star_near.size(); i++) begin
      outcome = model.lookup(i < star.size() ? star[i] : star_near[i - star.size()]);
      word = 64 * int'(outcome.aging_bank) + int'(outcome.aging_index);
      seen = 0;
      foreach (aging_words[k]) if (aging_words[k] == word) seen = 1;
      if (!seen) aging_words.push_back(word);
    end
  endtask

  // The flows above repeat a few entries, so a later update can stand in for a lost one. Here every entry is
  // looked up exactly once, back to back, which fills the bank's aging queue with distinct updates.
  task automatic aging_burst_once(int bank);
    request_t once [$];
    logic [31:0] group;
    outcome_t outcome;
    int words [$];
    int word;

    for (int i = 0; i < ONCE_ENTRIES; i++) begin
      group = pick_address(0, 8'd239, AGING_VRF, aging_group_lengths[0], 0, bank);
      install_entry(group_entry(AGING_VRF, group, 0, 8'h00, 12'(random32()), 20'(random32())));
      model.filter_mark(0, 0, AGING_VRF, group);
      once.push_back(make_request(AGING_VRF, group, 32'h0, 12'h0));
    end
    flush_filters();

    foreach (once[i]) begin
      once[i] = matching_request(AGING_VRF, once[i].group, 32'h0);
      require(once[i], 4'h1, 1, "aging (*,G) looked up once");
      outcome = model.lookup(once[i]);
      word = 64 * int'(outcome.aging_bank) + int'(outcome.aging_index);
      if (!(word inside {words})) words.push_back(word);
    end
    foreach (words[k])
      if (model.aging_word[words[k] / 64][words[k] % 64] != 0) aging_clear(words[k] / 64, words[k] % 64, '1);

    foreach (once[i]) offer(once[i]);
    drain();
    wait (cycle >= last_result_cycle + AGING_SETTLE);
    foreach (words[k]) aging_check(words[k] / 64, words[k] % 64);
  endtask

  task automatic aging_flows(int star_count, int near_count, int filler_count);
    flows.delete();
    for (int i = 0; i < 24; i++) begin
      if (i < star_count) flows.push_back(make_flow(star[i % star.size()], 1));
      if (i < near_count) flows.push_back(make_flow(star_near[i % star_near.size()], 1));
      for (int k = 0; k < filler_count; k++)
        flows.push_back(make_flow(filler[(i * filler_count + k) % filler.size()], 1));
    end
    flow_cursor = 0;
  endtask

  task automatic clear_aging_words();
    foreach (aging_words[k])
      if (model.aging_word[aging_words[k] / 64][aging_words[k] % 64] != 0)
        aging_clear(aging_words[k] / 64, aging_words[k] % 64, '1);
  endtask

  // The first read goes out AGING_SETTLE clocks after the last result, the earliest that must see every
  // update.
  task automatic check_settled_aging();
    wait (cycle >= last_result_cycle + AGING_SETTLE);
    foreach (aging_words[k]) aging_check(aging_words[k] / 64, aging_words[k] % 64);
  endtask

  task automatic check_settled_word(request_t request);
    outcome_t outcome;
    outcome = model.lookup(request);
    wait (cycle >= last_result_cycle + AGING_SETTLE);
    aging_check(int'(outcome.aging_bank), int'(outcome.aging_index));
  endtask

  // A length write is started only while req_ready is steady, since a low for lack of slots would read as
  // the write's drop.
  task automatic wait_ready_steady();
    int run;
    run = 0;
    while (run < 32) begin
      wait_clocks(1);
      run = (vif.req_ready === 1'b1) ? run + 1 : 0;
    end
  endtask

  function automatic table_location_t group_location(logic [31:0] group);
    logic [127:0] entry;
    foreach (installed[i]) begin
      entry = model.table_entry[installed[i].bank][installed[i].bucket][installed[i].way];
      if (!entry[125] && entry[123:112] == AGING_VRF && entry[111:80] == group) return installed[i];
    end
    fail("bench: no group entry for the aging case");
    return installed[0];
  endfunction

  function automatic logic [63:0] outcome_bits(outcome_t outcome, int word);
    if (!outcome.aging_valid || 64 * int'(outcome.aging_bank) + int'(outcome.aging_index) != word) return '0;
    return outcome.aging_bits;
  endfunction

  // The (*,G) result waits behind held credits while the command is set up, and the credits come back
  // offset clocks after its setup. A TABLE_WRITE of the entry's way leaves the update's bits at that way
  // in every order. A clear of the whole word acts before the update when it completes before the result
  // leaves, and either way otherwise.
  int race_outcomes [2];                     // clears that acted after and before the update

  task automatic race_command(request_t request, int offset, bit write_entry, table_location_t location);
    outcome_t outcome;
    logic [127:0] new_entry;
    logic [31:0] rdata, word, command_value;
    logic [63:0] seen;
    bit error, aborted;
    int setups_before, bank, index;
    longint done_cycle;

    outcome = model.lookup(request);
    bank = int'(outcome.aging_bank);
    index = int'(outcome.aging_index);
    new_entry = group_entry(AGING_VRF, 32'hEE00_0001 + offset, 0, 8'h00, 12'h321, 20'h54321);
    vif.receiver_hold = 1;
    for (int i = 0; i < 2 * RESULT_BUFFERS; i++) offer(filler[i % filler.size()]);
    offer_watched(request);
    wait (watched_index >= 0);
    wait_clocks(60);
    if (write_entry) write_data(new_entry);
    else write_data({64'h0, 64'hFFFF_FFFF_FFFF_FFFF}, 2);
    setups_before = apb_setups;
    command_value = write_entry ? command_word(OP_TABLE_WRITE, location.bank, location.bucket, location.way)
                                : command_word(OP_AGING_CLEAR, bank, index, 0);
    fork
      apb_access(1, ADDR_COMMAND, command_value, rdata, error, aborted);
      begin
        wait (apb_setups > setups_before);
        wait_clocks(offset);
        vif.receiver_hold = 0;
      end
    join
    done_cycle = cycle;
    if (error || aborted) fail("command against a (*,G) update ended with an error");
    if (write_entry) model.table_entry[location.bank][location.bucket][location.way] = new_entry;
    drain();
    if (write_entry) begin
      wait (cycle >= last_result_cycle + AGING_SETTLE);
      aging_check(bank, index);
      return;
    end
    wait (cycle >= last_result_cycle + AGING_SETTLE);
    command(OP_AGING_READ, bank, index);
    read_value(ADDR_DATA0, word);
    seen[31:0] = word;
    read_value(ADDR_DATA1, word);
    seen[63:32] = word;
    if (seen === outcome.aging_bits) race_outcomes[1]++;
    else if (seen === 64'h0) race_outcomes[0]++;
    if (seen !== 64'h0 && seen !== outcome.aging_bits)
      fail($sformatf("aging word %0d of bank %0d reads %h after a clear against its update, allowed 0 or %h", index,
                     bank, seen, outcome.aging_bits));
    else if (watched_result_cycle > done_cycle + 1 && seen !== outcome.aging_bits)
      fail($sformatf("a clear that completed %0d clocks before the (*,G) result acted after its update",
                     watched_result_cycle - done_cycle));
    model.aging_word[bank][index] = seen;

    // a clear written once the result has settled sees the update
    aging_clear(bank, index, '1);
    aging_check(bank, index);
  endtask

  task automatic test_aging_queue();
    longint star_latency, filler_latency, accepted_before, start_cycle;
    outcome_t outcome;
    table_location_t location;
    logic [127:0] old_entry;
    lengths_t glen;
    int bank, index;

    start_run(RESULT_BUFFERS);
    build_aging_set();

    // a (*,G) result leaves as soon as a no-route result of the same bank
    lone_lookup(star[0], star_latency, outcome);
    lone_lookup(filler[0], filler_latency, outcome);
    $display("INFO aging: one probe at bank %0d, (*,G) %0d clocks, no route %0d clocks", AGING_BANK, star_latency,
             filler_latency);
    if (star_latency != filler_latency) fail("(*,G) result waits for its aging update at bank 3");
    lone_lookup(star_near[0], star_latency, outcome);
    lone_lookup(filler_near, filler_latency, outcome);
    $display("INFO aging: one probe at bank 0, (*,G) %0d clocks, no route %0d clocks", star_latency, filler_latency);
    if (star_latency != filler_latency) fail("(*,G) result waits for its aging update at bank 0");
    check_settled_word(star[0]);
    check_settled_word(star_near[0]);

    // (*,G) results to one bank in a row fill its aging queue
    clear_aging_words();
    aging_flows(24, 0, 0);
    accepted_before = accepted_total;
    start_cycle = cycle;
    traffic_interval = 1;
    wait (accepted_total - accepted_before >= 600);
    $display("INFO aging: 600 (*,G) lookups in a row to bank %0d accepted in %0d clocks", AGING_BANK,
             cycle - start_cycle);
    stop_traffic();
    drain();
    check_settled_aging();

    // the same at bank 0, the nearest, whose entries are every third of star_near
    clear_aging_words();
    flows.delete();
    for (int i = 0; i < star_near.size(); i += 3) flows.push_back(make_flow(star_near[i], 1));
    flow_cursor = 0;
    accepted_before = accepted_total;
    traffic_interval = 1;
    wait (accepted_total - accepted_before >= 300);
    stop_traffic();
    drain();
    check_settled_aging();

    // and at banks 1 and 2, so that every aging queue fills
    for (int target = 1; target < 3; target++) begin
      clear_aging_words();
      flows.delete();
      for (int i = target; i < star_near.size(); i += 3) flows.push_back(make_flow(star_near[i], 1));
      flow_cursor = 0;
      accepted_before = accepted_total;
      traffic_interval = 1;
      wait (accepted_total - accepted_before >= 300);
      stop_traffic();
      drain();
      check_settled_aging();
    end

    // a distinct (*,G) entry per lookup at each bank, so that an update lost in a full queue leaves its bits clear
    for (int target = 0; target < 4; target++) aging_burst_once(target);

    // an update behind a busy launch register: a read written AGING_BOUND clocks after its result sees it
    clear_aging_words();
    aging_flows(0, 0, 1);
    traffic_interval = 1;
    wait_clocks(100);
    offer_watched(star[1]);
    wait_watched_result();
    wait (cycle >= watched_result_cycle + AGING_BOUND);
    outcome = model.lookup(star[1]);
    aging_check(int'(outcome.aging_bank), int'(outcome.aging_index));
    stop_traffic();
    drain();

    // TABLE_WRITE and AGING_CLEAR against the update of a (*,G) result, the result released at a sweep of
    // offsets around the command
    location = group_location(star[2].group);
    old_entry = model.table_entry[location.bank][location.bucket][location.way];
    for (int offset = 0; offset <= 36; offset += 9) begin
      clear_aging_words();
      race_command(star[2], offset, 1, location);
      table_write(location.bank, location.bucket, location.way, old_entry);
    end
    race_outcomes[0] = 0;
    race_outcomes[1] = 0;
    for (int offset = 0; offset <= 36; offset += 4) begin
      clear_aging_words();
      race_command(star[3], offset, 0, location);
    end
    $display("INFO aging: clear against an update, %0d acted first and %0d after it", race_outcomes[1],
             race_outcomes[0]);

    // AGING_READ and AGING_CLEAR that complete while the (*,G) result waits for a credit act before the update
    clear_aging_words();
    outcome = model.lookup(star[4]);
    bank = int'(outcome.aging_bank);
    index = int'(outcome.aging_index);
    vif.receiver_hold = 1;
    for (int i = 0; i < 2 * RESULT_BUFFERS; i++) offer(filler[i % filler.size()]);
    offer_watched(star[4]);
    wait (watched_index >= 0);
    wait_clocks(60);
    aging_check(bank, index);
    aging_clear(bank, index, '1);
    if (results_total > watched_index) fail("bench: the (*,G) result left before the commands");
    vif.receiver_hold = 0;
    drain();
    check_settled_word(star[4]);

    // length write right after (*,G) results in every bank: their updates keep the lengths of their lookups
    clear_aging_words();
    aging_flows(6, 18, 0);
    traffic_interval = 1;
    wait_clocks(200);
    wait_ready_steady();
    glen = aging_group_lengths;
    glen[0] = 8'h80 | 8'd31;
    length_write_under_traffic(ADDR_GROUP_LEN_LO, glen[3:0]);
    wait_clocks(100);
    stop_traffic();
    drain();
    check_settled_aging();
    set_lengths(aging_group_lengths, '0);

    // rst_n while updates wait, traffic again in the first clock that req_ready allows
    aging_reset();

    // BIST right after (*,G) results: it waits for every update and passes, and no update lands after it
    aging_flows(6, 18, 0);
    traffic_interval = 1;
    wait_clocks(300);
    run_bist(1, 32'h2, 1);
    foreach (aging_words[k]) aging_check(aging_words[k] / 64, aging_words[k] % 64);
  endtask

  // A reset drops the lookups in flight and the queued updates. A (*,G) result less than AGING_BOUND clocks
  // before it may lack its bits, and a lost lookup may have set its bits. Nothing else may change.
  task automatic aging_reset();
    logic [63:0] base [4][64];
    logic [63:0] seen, possible, sure;
    logic [31:0] word;
    int bank, index;
    longint reset_cycle;

    clear_aging_words();
    base = model.aging_word;
    aging_flows(8, 4, 3);
    kept_outcomes.delete();
    kept_cycles.delete();
    lost_outcomes.delete();
    keep_outcomes = 1;
    traffic_interval = 1;
    wait_clocks(600);
    reset_cycle = cycle;
    core_reset_pulse(core_reset_min);
    keep_outcomes = 0;
    wait_core_ready();

    // the first core access after the reset is an aging read; no lookup probes until the lengths are set
    foreach (aging_words[k]) begin
      bank = aging_words[k] / 64;
      index = aging_words[k] % 64;
      possible = base[bank][index];
      sure = base[bank][index];
      foreach (kept_outcomes[i]) begin
        possible |= outcome_bits(kept_outcomes[i], aging_words[k]);
        if (kept_outcomes[i].result.status[1:0] == CODE_SG || kept_cycles[i] + AGING_BOUND <= reset_cycle)
          sure |= outcome_bits(kept_outcomes[i], aging_words[k]);
      end
      foreach (lost_outcomes[i]) possible |= outcome_bits(lost_outcomes[i], aging_words[k]);
      command(OP_AGING_READ, bank, index);
      read_value(ADDR_DATA0, word);
      seen[31:0] = word;
      read_value(ADDR_DATA1, word);
      seen[63:32] = word;
      if ((seen & ~possible) != 0 || (sure & ~seen) != 0)
        fail($sformatf("aging word %0d of bank %0d reads %h after rst_n in traffic, allowed between %h and %h", index,
                       bank, seen, sure, possible));
      model.aging_word[bank][index] = seen;
    end
    $display("INFO aging: rst_n with %0d results kept and %0d lookups lost", kept_outcomes.size(),
             lost_outcomes.size());

    set_lengths(aging_group_lengths, '0);
    wait_clocks(300);
    stop_traffic();
    drain();
    check_settled_aging();
  endtask

  // RANDOM
  task automatic test_random();
    lengths_t glen, slen;
    int count, length, gidx, sidx;
    logic [31:0] group, source;
    logic [11:0] vrf;
    logic [7:0] smask;
    request_t request;
    logic [31:0] groups [$];
    logic [11:0] vrfs [$];
    logic [31:0] sources [$];
    table_location_t location;

    start_run(RESULT_BUFFERS);

    // descending lengths
    glen = '0;
    slen = '0;
    count = 1 + random_below(8);
    length = 32;
    for (int i = 0; i < count; i++) begin
      glen[i] = 8'h80 | 8'(length);
      length -= 1 + random_below(4);
      if (length < 0) length = 0;
    end
    count = 1 + random_below(8);
    length = 32;
    for (int i = 0; i < count; i++) begin
      slen[i] = 8'h80 | 8'(length);
      length -= 1 + random_below(6);
      if (length < 0) length = 0;
    end
    set_lengths(glen, slen);

    for (int round = 0; round < 2; round++) begin
      // entries and filter marks, some with no entry behind them
      for (int i = 0; i < 8; i++) begin
        vrf = 12'(random_below(4));
        group = {8'(224 + random_below(16)), 24'(random32())};
        gidx = random_below(8);
        smask = 8'(random32());
        if (length_enabled(glen[gidx])) begin
          add_group(vrf, group, gidx, smask, 12'(random32()), 20'(random32()));
          mark_group(vrf, group, gidx, gidx);
          groups.push_back(group);
          vrfs.push_back(vrf);
          for (int j = 0; j < 3; j++) begin
            source = random32();
            sidx = random_below(8);
            sources.push_back(source);
            if (smask[sidx] && length_enabled(slen[sidx])) begin
              add_sg(vrf, group, gidx, source, sidx, 12'(random32()), 20'(random32()));
              mark_source(vrf, source, sidx, sidx);
            end
          end
        end
        if (random_below(2) == 0) mark_group(vrf, {8'(224 + random_below(16)), 24'(random32())}, 0, 7);
        if (random_below(2) == 0 && sources.size() != 0)
          mark_source(vrf, sources[random_below(sources.size())], random_below(8), 7);
      end
      flush_filters();

      // lookups at random gaps
      for (int i = 0; i < 300 && groups.size() != 0; i++) begin
        count = random_below(groups.size());
        request = make_request(vrfs[count], groups[count], sources[random_below(sources.size())], 12'(random32()));
        if (random_below(2) == 0) request = matching_request(request.vrf, request.group, request.source);
        if (random_below(8) == 0) request.group = request.group ^ 32'(1 << random_below(32));
        offer(request, cycle + random_below(4));
      end
      drain();

      // remove some entries and a filter word
      for (int i = 0; i < 4 && installed.size() != 0; i++) begin
        location = installed[random_below(installed.size())];
        table_write(location.bank, location.bucket, location.way, 128'h0);
      end
      if (written_filters.size() != 0) begin
        count = random_below(written_filters.size());
        filter_write(written_filters[count].filter, written_filters[count].index, 64'h0);
      end
    end
    wait_clocks(64);
    for (int i = 0; i < installed.size(); i += 5) aging_check(installed[i].bank, installed[i].bucket / 4);
  endtask

  // TEST MODE
  // test_mode holds every macro enable low, so commands given while it is high must leave the filters, the
  // table and the aging words as they were. Only the words written before are read back afterwards.
  task automatic test_test_mode();
    int index [16];
    lengths_t glen;
    logic [31:0] group;
    logic [127:0] entry;
    table_location_t location;
    request_t request;
    outcome_t outcome;
    int aging_bank, aging_index;

    start_run(RESULT_BUFFERS);

    // known words in every filter, a table entry and its aging bits
    for (int f = 0; f < 16; f++) begin
      index[f] = random_below(256);
      filter_write(f, index[f], {random32(), random32()});
    end
    glen = '0;
    glen[0] = 8'h80 | 8'd32;
    set_lengths(glen, '0);
    group = {8'd240, 24'(random32())};
    entry = group_entry(AGING_VRF, group, 0, 8'h00, 12'(random32()), 20'(random32()));
    install(entry, location);
    model.filter_mark(0, 0, AGING_VRF, group);
    flush_filters();
    request = matching_request(AGING_VRF, group, 32'h0);
    require(request, 4'h1, 1, "(*,G) before test mode");
    offer(request);
    drain();
    outcome = model.lookup(request);
    aging_bank = int'(outcome.aging_bank);
    aging_index = int'(outcome.aging_index);
    check_settled_word(request);

    // the same locations written with test_mode high
    vif.test_mode = 1'b1;
    wait_clocks(4);
    for (int f = 0; f < 16; f++) begin
      write_data({64'h0, ~model.filter_word[f][index[f]]}, 2);
      command(OP_FILTER_WRITE, f, index[f]);
    end
    write_data(with_parity(~entry));
    command(OP_TABLE_WRITE, location.bank, location.bucket, location.way);
    write_data({64'h0, 64'hFFFF_FFFF_FFFF_FFFF}, 2);
    command(OP_AGING_CLEAR, aging_bank, aging_index);
    wait_clocks(4);
    vif.test_mode = 1'b0;
    wait_clocks(4);

    for (int f = 0; f < 16; f++) filter_check(f, index[f]);
    table_check(location.bank, location.bucket, location.way);
    aging_check(aging_bank, aging_index);
  endtask

  // RUN
  // +test= takes one test or several joined by "+", run one after the other in one simulation.
  // Each test starts with both resets and the BIST.
  task automatic run_test(string name);
    case (name)
      "workload":       test_workload();
      "workload_fixed": test_workload_fixed();
      "latency":        test_latency();
      "quarter":        test_quarter();
      "idle":           test_idle();
      "resets":         test_resets();
      "apb":            test_apb();
      "bist":           test_bist();
      "limits":         test_limits();
      "credits":        test_credits();
      "banks":          test_banks();
      "ordering":       test_ordering();
      "random":         test_random();
      "aging_queue":    test_aging_queue();
      "window":         test_window();
      "test_mode":      test_test_mode();
      default:          stop_run($sformatf("unknown test %s", name));
    endcase
  endtask

  task run();
    int seed;
    string names [$];
    int start;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    random_seed(64'd1);
    if ($value$plusargs("seed=%d", seed)) random_seed(64'(seed));
    $display("INFO test %s, clk period %0.3f ns", test_name, clk_period / 1ns);
    start_loops();
    fork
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
      run_test(names[i]);
    end
    finish_run();
  endtask

endclass
