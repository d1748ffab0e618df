class mfib_fault_tests extends mfib_update_tests;

  localparam int COMMAND_CLOCKS = 2000;      // a COMMAND write under traffic completes well inside this
  localparam int DETAIL_LINES = 2;           // error lines a case prints before it only counts

  function new(virtual mfib_tb_if bus, virtual mfib_update_if link_bus, realtime period);
    super.new(bus, link_bus, period);
  endfunction

  // VERDICT LINES
  // These checks name their test, so that a failing run shows which rule it broke.
  function automatic void fault(string message);
    errors++;
    $display("ERROR %s: %s", test_name, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void fault_stop(string message);
    $display("ERROR %s: %s", test_name, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  function automatic void case_fault(ref int wrong, input string message);
    wrong++;
    if (wrong <= DETAIL_LINES) fault(message);
  endfunction

  // A hung access never ends by itself, so every test runs against a budget of clocks.
  longint budget_end;

  task automatic start_budget(longint clocks);
    budget_end = cycle + clocks;
    fork
      begin
        wait (cycle >= budget_end);
        fault_stop($sformatf("clock budget of %0d clocks used up", clocks));
      end
    join_none
  endtask

  // DATA WORDS
  task automatic read_data_words(output logic [127:0] value, input int words = 4);
    logic [31:0] data;
    value = '0;
    for (int i = 0; i < words; i++) begin
      read_value(ADDR_DATA0 + 16'(4 * i), data);
      value[32 * i +: 32] = data;
    end
  endtask

  task automatic write_data_words(logic [127:0] value, int words = 4);
    for (int i = 0; i < words; i++) write_register(ADDR_DATA0 + 16'(4 * i), value[32 * i +: 32]);
  endtask

  // COMMANDS WITH A DEADLINE
  longint command_longest;
  int     commands_done;

  function automatic string op_name(logic [3:0] op);
    case (op)
      OP_TABLE_WRITE:  return "TABLE_WRITE";
      OP_TABLE_READ:   return "TABLE_READ";
      OP_FILTER_WRITE: return "FILTER_WRITE";
      OP_FILTER_READ:  return "FILTER_READ";
      OP_AGING_READ:   return "AGING_READ";
      OP_AGING_CLEAR:  return "AGING_CLEAR";
      default:         return $sformatf("op %0d", op);
    endcase
  endfunction

  task automatic timed_command(logic [3:0] op, int target, int index, int way = 0, bit aimed = 0);
    logic [31:0] rdata;
    bit error, aborted, done;
    longint start;

    if (aimed) aim_command();
    done = 0;
    start = cycle;
    fork
      begin
        apb_access(1, ADDR_COMMAND, command_word(op, target, index, way), rdata, error, aborted);
        done = 1;
      end
    join_none
    while (!done) begin
      wait_clocks(1);
      if (!done && cycle - start > COMMAND_CLOCKS)
        fault_stop($sformatf("%s to bank %0d index %0d, command %0d of the phase, still without pready %0d clocks after it was issued%s",
                             op_name(op), target, index, commands_done + 1, COMMAND_CLOCKS, hang_note(target)));
    end

    if (cycle - start > command_longest) command_longest = cycle - start;
    if (aimed) count_lead(target, start);
    commands_done++;
    if (op == OP_TABLE_READ || op == OP_FILTER_READ || op == OP_AGING_READ) forget_data();
    if (aborted || error)
      fault($sformatf("%s to bank %0d index %0d ended with pslverr %b, aborted %b", op_name(op), target, index, error,
                      aborted));
  endtask

  // TEST 1: CONFIGURATION OPERATIONS AGAINST THE HOLD CLOCK
  // An (S,G) flow has its group entry in another bank and a /32 miss and a /24 hit in the bank under
  // test, so that the bank's compare stage holds an (S,G) probe in nearly every clock. A burst of
  // one-probe (*,G) lookups of the bank comes before every 112 of them, and while the stream runs
  // each of their updates waits at the head until its hold clock. Commands to the bank run back to
  // back meanwhile, on spare buckets that no lookup reads and on aging words that no lookup sets.
  localparam logic [11:0] HOLD_VRF = 12'h3C5;
  localparam int HOLD_COMMANDS = 80;         // a bank
  localparam int HOLD_SG_FLOWS = 8;
  localparam int HOLD_STAR_FLOWS = 16;
  localparam int HOLD_STREAM = 112;          // (S,G) lookups after each burst of (*,G) lookups
  localparam int HOLD_MARKERS = 6;           // (*,G) entries whose words the commands read and clear
  localparam int HOLD_SPARES = 8;
  localparam int HOLD_WAIT = 16;             // clocks at the head before the hold clock
  localparam int HOLD_PERIOD = HOLD_WAIT + 3;
  localparam int HOLD_ARRIVAL = 1;           // cfg port to the input register
  localparam int HOLD_MEETINGS = 5;          // operations in a hold clock, at the least
  localparam int HOLD_HELD = 100;            // updates held, at the least

  lengths_t        hold_group_lengths;
  lengths_t        hold_source_lengths;
  request_t        hold_sg [$];
  request_t        hold_star [$];
  request_t        hold_markers [$];
  int              hold_words [$];           // aging words that the traffic sets
  int              marker_words [$];
  int              probed_buckets [$];
  table_location_t spares [$];
  int              hold_bank;
  int              hold_first_update;
  longint          hold_clocks [$];

  function automatic bit listed(int value, int values [$]);
    foreach (values[i]) if (values[i] == value) return 1;
    return 0;
  endfunction

  // A credit 17 or more clocks after the update became the head means that it waited 16 clocks
  // without a write, so its hold clock came.
  function automatic void collect_holds();
    hold_clocks.delete();
    for (int i = hold_first_update; i < updates.size(); i++) begin
      if (updates[i].bank != hold_bank || updates[i].credit < 0) continue;
      if (updates[i].credit - updates[i].head >= HOLD_WAIT + 1) hold_clocks.push_back(updates[i].head + HOLD_WAIT);
    end
  endfunction

  // clocks from the nearest hold clock to the operation's clock in the input register
  function automatic int hold_distance(longint clock);
    longint best, distance;
    best = 1000;
    foreach (hold_clocks[i]) begin
      distance = clock + HOLD_ARRIVAL - hold_clocks[i];
      if ((distance < 0 ? -distance : distance) < (best < 0 ? -best : best)) best = distance;
    end
    return int'(best);
  endfunction

  virtual function string hang_note(int bank);
    int index;
    if (test_name != "command_in_hold") return "";
    collect_holds();
    index = -1;
    for (int i = cfg_events.size() - 1; i >= 0 && index < 0; i--) if (cfg_events[i].bank == bank) index = i;
    if (index < 0) return ", no operation at the bank's cfg port";
    return $sformatf(", the last operation at the bank's cfg port (op %0d, %0d clocks before the deadline) is %0d clocks from a hold clock",
                     cfg_events[index].op, cycle - cfg_events[index].clock, hold_distance(cfg_events[index].clock));
  endfunction

  // AIMED COMMANDS
  // The clocks from the issue of a command at a rising edge of pclk to its first operation at the
  // cfg port are counted, and the most common count aims the later commands. While the (S,G) stream
  // keeps the write port busy, each head of the update queue comes to its hold clock 16 clocks after
  // it became the head and is credited 3 clocks later, when the next head starts, so the hold clocks
  // fall 19 clocks apart. A command waits up to 12 pclk edges for one that puts its first operation
  // on a hold clock.
  localparam int AIM_EDGES = 12;

  int lead_counts [64];
  int aims_taken;

  function automatic void count_lead(int bank, longint issued);
    foreach (cfg_events[i]) begin
      if (cfg_events[i].bank == bank && cfg_events[i].clock >= issued) begin
        if (cfg_events[i].clock - issued < 64) lead_counts[cfg_events[i].clock - issued]++;
        return;
      end
    end
  endfunction

  function automatic int lead_estimate();
    int best;
    best = -1;
    foreach (lead_counts[i]) if (lead_counts[i] > 0 && (best < 0 || lead_counts[i] > lead_counts[best])) best = i;
    return best;
  endfunction

  // the first hold clock from the clock given on, if the head keeps waiting
  function automatic longint next_hold(longint from);
    longint head, hold;
    if (queued[hold_bank].size() == 0) return -1;
    head = updates[queued[hold_bank][0]].arrive + PORT_TO_HEAD;
    if (last_credit[hold_bank] > head) head = last_credit[hold_bank];
    hold = head + HOLD_WAIT;
    while (hold < from) hold += HOLD_PERIOD;
    return hold;
  endfunction

  task automatic aim_command();
    int lead;
    lead = lead_estimate();
    for (int edges = 0; edges < AIM_EDGES; edges++) begin
      @(posedge vif.pclk);
      if (lead < 0) return;
      if (next_hold(cycle + lead + HOLD_ARRIVAL) == cycle + lead + HOLD_ARRIVAL) begin
        aims_taken++;
        return;
      end
    end
  endtask

  // TRAFFIC OF ONE BANK
  function automatic int entry_bucket_of(request_t request, bit sg);
    logic [31:0] sm;
    sm = request.source & prefix_mask(hold_source_lengths[1]);
    if (sg) return int'(bucket_hash(1, HOLD_VRF, request.group, 0, sm, 1));
    return int'(bucket_hash(0, HOLD_VRF, request.group, 0, 32'h0, 0));
  endfunction

  task automatic build_hold_traffic(int bank);
    logic [31:0] group, source;
    int other, bucket, way;
    bit found;

    hold_sg.delete();
    hold_star.delete();
    hold_markers.delete();
    hold_words.delete();
    marker_words.delete();
    probed_buckets.delete();
    spares.delete();

    // (S,G) flows
    for (int i = 0; i < HOLD_SG_FLOWS; i++) begin
      other = (bank + 1 + i % 3) % 4;
      group = pick_address(0, 8'd226, HOLD_VRF, hold_group_lengths[0], 0, other);
      found = 0;
      for (int attempt = 0; attempt < 4096 && !found; attempt++) begin
        source = {8'd12, 24'(random32())};
        if ((other ^ int'(source_bank(HOLD_VRF, source, 0))) != bank) continue;
        if ((other ^ int'(source_bank(HOLD_VRF, source & 32'hFFFF_FF00, 1))) != bank) continue;
        if (model.free_way(bank, int'(bucket_hash(1, HOLD_VRF, group, 0, source & 32'hFFFF_FF00, 1))) < 0) continue;
        found = 1;
      end
      if (!found) begin
        fault($sformatf("bench: no source with both (S,G) probes in bank %0d", bank));
        continue;
      end
      install_entry(group_entry(HOLD_VRF, group, 0, 8'b11, 12'(random32()), 20'(random32())));
      install_entry(sg_entry(HOLD_VRF, group, 0, source & 32'hFFFF_FF00, 1, 12'(random32()), 20'(random32())));
      model.filter_mark(0, 0, HOLD_VRF, group);
      model.filter_mark(1, 0, HOLD_VRF, source);
      model.filter_mark(1, 1, HOLD_VRF, source & 32'hFFFF_FF00);
      hold_sg.push_back(make_request(HOLD_VRF, group, source, 12'h0));
      probed_buckets.push_back(int'(bucket_hash(1, HOLD_VRF, group, 0, source, 0)));
      probed_buckets.push_back(entry_bucket_of(hold_sg[$], 1));
      hold_words.push_back(entry_bucket_of(hold_sg[$], 1) / 4);
    end

    // (*,G) flows
    for (int i = 0; i < HOLD_STAR_FLOWS; i++) begin
      group = pick_address(0, 8'd227, HOLD_VRF, hold_group_lengths[0], 0, bank);
      install_entry(group_entry(HOLD_VRF, group, 0, 8'h00, 12'(random32()), 20'(random32())));
      model.filter_mark(0, 0, HOLD_VRF, group);
      hold_star.push_back(make_request(HOLD_VRF, group, 32'h0, 12'h0));
      probed_buckets.push_back(entry_bucket_of(hold_star[$], 0));
      hold_words.push_back(entry_bucket_of(hold_star[$], 0) / 4);
    end

    // markers, each alone in its aging word
    for (int i = 0; i < HOLD_MARKERS; i++) begin
      found = 0;
      for (int attempt = 0; attempt < 4096 && !found; attempt++) begin
        group = pick_address(0, 8'd228, HOLD_VRF, hold_group_lengths[0], 0, bank);
        bucket = int'(bucket_hash(0, HOLD_VRF, group, 0, 32'h0, 0));
        if (listed(bucket / 4, hold_words) || listed(bucket / 4, marker_words) || model.free_way(bank, bucket) < 0)
          continue;
        found = 1;
      end
      if (!found) begin
        fault($sformatf("bench: no free aging word for a marker at bank %0d", bank));
        continue;
      end
      install_entry(group_entry(HOLD_VRF, group, 0, 8'h00, 12'(random32()), 20'(random32())));
      model.filter_mark(0, 0, HOLD_VRF, group);
      hold_markers.push_back(make_request(HOLD_VRF, group, 32'h0, 12'(random32())));
      marker_words.push_back(bucket / 4);
      probed_buckets.push_back(bucket);
    end
    flush_filters();

    // spare locations, in buckets that no lookup reads
    while (spares.size() < HOLD_SPARES) begin
      bucket = random_below(256);
      way = random_below(8);
      if (listed(bucket, probed_buckets) || model.table_entry[bank][bucket][way] != 0) continue;
      spares.push_back('{bank, bucket, way});
    end

    foreach (hold_sg[i]) begin
      hold_sg[i] = matching_request(HOLD_VRF, hold_sg[i].group, hold_sg[i].source);
      require(hold_sg[i], 4'h2, 3, "(S,G) flow of the hold traffic");
    end
    foreach (hold_star[i]) begin
      hold_star[i] = matching_request(HOLD_VRF, hold_star[i].group, hold_star[i].source);
      require(hold_star[i], 4'h1, 1, "(*,G) flow of the hold traffic");
    end

    flows.delete();
    foreach (hold_star[k]) flows.push_back(make_flow(hold_star[k], 1));
    for (int j = 0; j < HOLD_STREAM; j++) flows.push_back(make_flow(hold_sg[j % hold_sg.size()], 3));
    flow_cursor = 0;
    mix_block_size = 0;
  endtask

  // COMMANDS OF ONE BANK
  task automatic hold_check_entry(int bank, int bucket, int way, string when, bit aimed = 0);
    logic [127:0] seen;
    timed_command(OP_TABLE_READ, bank, bucket, way, aimed);
    read_data_words(seen);
    if (seen !== model.table_entry[bank][bucket][way])
      fault($sformatf("TABLE_READ of bucket %0d way %0d of bank %0d %s gave %h, expected %h", bucket, way, bank, when,
                      seen, model.table_entry[bank][bucket][way]));
  endtask

  task automatic hold_check_word(int bank, int word, string when, bit aimed = 0);
    logic [127:0] seen;
    timed_command(OP_AGING_READ, bank, word, 0, aimed);
    read_data_words(seen, 2);
    if (seen[63:0] !== model.aging_word[bank][word])
      fault($sformatf("AGING_READ of word %0d of bank %0d %s gave %h, expected %h", word, bank, when, seen[63:0],
                      model.aging_word[bank][word]));
  endtask

  task automatic hold_command(int n);
    int bank, spare, word;
    logic [127:0] entry;
    logic [63:0] mask;

    bank = hold_bank;
    spare = random_below(spares.size());
    word = marker_words[random_below(marker_words.size())];
    case (n % 4)
      0: begin
        entry = {random32(), random32(), random32(), random32()};
        entry[126] = 1'b1;
        entry[123:112] = 12'hFFF;
        entry[1:0] = 2'b00;
        entry = with_parity(entry);
        write_data_words(entry);
        timed_command(OP_TABLE_WRITE, bank, spares[spare].bucket, spares[spare].way, 1);
        model.table_entry[bank][spares[spare].bucket][spares[spare].way] = entry;
      end
      1: hold_check_entry(bank, spares[spare].bucket, spares[spare].way, "under traffic", 1);
      2: hold_check_word(bank, word, "under traffic", 1);
      default: begin
        mask = {random32(), random32()} & {random32(), random32()} & {random32(), random32()};
        write_data_words({64'h0, mask}, 2);
        timed_command(OP_AGING_CLEAR, bank, word, 0, 1);
        model.aging_word[bank][word] &= ~mask;
      end
    endcase
  endtask

  // probe port clocks of the bank under test, by kind
  bit     probe_count_on;
  longint probe_clocks;
  longint sg_probe_clocks;
  longint group_probe_clocks;

  task automatic count_probes();
    forever begin
      @(negedge links.clk);
      #(clk_period / 4);
      if (probe_count_on) begin
        probe_clocks++;
        if (links.probe_valid[hold_bank] === 1'b1 && links.probe_kind[hold_bank] === 1'b1) sg_probe_clocks++;
        if (links.probe_valid[hold_bank] === 1'b1 && links.probe_kind[hold_bank] === 1'b0) group_probe_clocks++;
      end
    end
  endtask

  task automatic hold_phase(int bank);
    int met [7];                             // operations 3 clocks before to 3 after a hold clock
    int distance, operations;

    hold_bank = bank;
    build_hold_traffic(bank);
    foreach (hold_markers[i]) offer(hold_markers[i]);
    settle();
    foreach (marker_words[i]) begin
      if (model.aging_word[bank][marker_words[i]] == 0)
        fault($sformatf("bench: marker word %0d of bank %0d holds no bit", marker_words[i], bank));
      hold_check_word(bank, marker_words[i], "after the marker lookups");
    end

    // commands under traffic
    clear_monitor_counts();
    hold_first_update = updates.size();
    commands_done = 0;
    command_longest = 0;
    aims_taken = 0;
    foreach (lead_counts[i]) lead_counts[i] = 0;
    traffic_interval = 1;
    wait_clocks(400);
    probe_clocks = 0;
    sg_probe_clocks = 0;
    group_probe_clocks = 0;
    probe_count_on = 1;
    for (int n = 0; n < HOLD_COMMANDS; n++) hold_command(n);
    probe_count_on = 0;
    stop_traffic();
    settle();

    // every command took effect
    foreach (spares[i]) hold_check_entry(bank, spares[i].bucket, spares[i].way, "after the traffic");
    foreach (marker_words[i]) hold_check_word(bank, marker_words[i], "after the commands");
    foreach (hold_words[i]) hold_check_word(bank, hold_words[i], "after the traffic");

    // operations by their distance from a hold clock
    collect_holds();
    foreach (met[i]) met[i] = 0;
    operations = 0;
    foreach (cfg_events[i]) begin
      if (cfg_events[i].bank != bank) continue;
      operations++;
      distance = hold_distance(cfg_events[i].clock);
      if (distance >= -3 && distance <= 3) met[distance + 3]++;
    end
    $display("INFO command_in_hold, bank %0d: %0d commands, %0d aimed, first operation %0d clocks after the issue, longest %0d clocks",
             bank, commands_done, aims_taken, lead_estimate(), command_longest);
    $display("INFO command_in_hold, bank %0d: (S,G) probes in %0d and group probes in %0d of %0d clocks, %0d updates held",
             bank, sg_probe_clocks, group_probe_clocks, probe_clocks, hold_clocks.size());
    $display("INFO command_in_hold, bank %0d: of %0d operations, %0d %0d %0d %0d %0d %0d %0d in the input register %s",
             bank, operations, met[0], met[1], met[2], met[3], met[4], met[5], met[6],
             "3 clocks before to 3 after a hold clock");
    if (hold_clocks.size() < HOLD_HELD)
      fault($sformatf("bench: %0d updates at bank %0d waited for their hold clock, planned %0d", hold_clocks.size(), bank,
                      HOLD_HELD));
    if (met[3] < HOLD_MEETINGS)
      fault($sformatf("bench: %0d operations at bank %0d were in the input register in a hold clock, planned %0d", met[3],
                      bank, HOLD_MEETINGS));
  endtask

  task automatic test_command_in_hold();
    start_budget(250_000);
    probe_count_on = 0;
    fork
      count_probes();
    join_none
    start_run(RESULT_BUFFERS);
    hold_group_lengths = '0;
    hold_source_lengths = '0;
    hold_group_lengths[0] = 8'h80 | 8'd32;
    hold_source_lengths[0] = 8'h80 | 8'd32;
    hold_source_lengths[1] = 8'h80 | 8'd24;
    set_lengths(hold_group_lengths, hold_source_lengths);
    hold_phase(3);
    hold_phase(0);
  endtask

  // TEST 2: LENGTH WRITES AND THE DATA REGISTERS
  // Every length register takes every value of bits 3:0, which a command would take as its op. The
  // DATA words written before the length write must read back after it, and a TABLE_WRITE that
  // follows with those words must write them. The core holds a read result unlike any of the words.
  task automatic test_length_write_data();
    logic [15:0] registers [4];
    string names [4];
    string line;
    logic [31:0] value, data;
    logic [127:0] entry, seen;
    logic [15:0] wrong_values;
    int bank, bucket, way, cases, wrong, wrong_cases;
    bit case_wrong;

    start_budget(150_000);
    start_run(RESULT_BUFFERS);
    registers = '{ADDR_GROUP_LEN_LO, ADDR_GROUP_LEN_HI, ADDR_SOURCE_LEN_LO, ADDR_SOURCE_LEN_HI};
    names = '{"GROUP_LEN_LO", "GROUP_LEN_HI", "SOURCE_LEN_LO", "SOURCE_LEN_HI"};
    entry = with_parity({random32(), random32(), random32(), random32()});
    write_data_words(entry);
    timed_command(OP_TABLE_WRITE, 1, 77, 3);
    model.table_entry[1][77][3] = entry;
    write_data_words(~entry);
    timed_command(OP_TABLE_READ, 1, 77, 3);

    cases = 0;
    wrong = 0;
    wrong_cases = 0;
    wrong_values = '0;
    for (int nibble = 0; nibble < 16; nibble++) begin
      for (int r = 0; r < 4; r++) begin
        if (nibble == 0 && r == 0) begin
          value = 32'h8080_8080;
        end else if (nibble == 2 && r == 0) begin
          value = 32'h8282_8282;
        end else begin
          value = random32();
          value[3:0] = 4'(nibble);
        end
        case_wrong = 0;

        // DATA across the length write
        entry = with_parity({random32(), random32(), random32(), random32()});
        write_data_words(entry);
        write_register(registers[r], value);
        read_value(registers[r], data);
        if (data !== (value & 32'hBFBF_BFBF))
          fault($sformatf("%s reads %h after a write of %h, expected %h", names[r], data, value, value & 32'hBFBF_BFBF));
        read_data_words(seen);
        if (seen !== entry) begin
          case_wrong = 1;
          for (int w = 0; w < 4; w++) begin
            if (seen[32 * w +: 32] !== entry[32 * w +: 32])
              case_fault(wrong, $sformatf("DATA%0d reads %h after a write of %h to %s, it was written %h", w,
                                          seen[32 * w +: 32], value, names[r], entry[32 * w +: 32]));
          end
        end

        // the DATA words as they stand go into the table
        bank = random_below(4);
        bucket = random_below(256);
        way = random_below(8);
        timed_command(OP_TABLE_WRITE, bank, bucket, way);
        model.table_entry[bank][bucket][way] = entry;
        write_data_words(~entry);
        timed_command(OP_TABLE_READ, bank, bucket, way);
        read_data_words(seen);
        if (seen !== entry) begin
          case_wrong = 1;
          case_fault(wrong, $sformatf("TABLE_WRITE after a write of %h to %s wrote %h, DATA3..DATA0 were written %h",
                                      value, names[r], seen, entry));
        end

        cases++;
        if (case_wrong) begin
          wrong_cases++;
          wrong_values[nibble] = 1'b1;
        end
      end
    end
    $display("INFO length_write_data: %0d length writes, %0d changed DATA or the entry written after them", cases,
             wrong_cases);
    if (wrong > DETAIL_LINES) begin
      line = "";
      for (int n = 0; n < 16; n++) if (wrong_values[n]) line = {line, $sformatf(" %0d", n)};
      fault($sformatf("%0d more errors as above, %0d of %0d length writes failed, those with bits 3:0 of%s",
                      wrong - DETAIL_LINES, wrong_cases, cases, line));
    end
  endtask

  // TEST 3: rst_n AGAINST THE ANSWER OF A CORE ACCESS
  // rst_n falls at a sweep of offsets after the set-up of a core access, from the set-up to the end of
  // the same access without a reset, in steps of one clk period, the resolution at which the bench
  // drives rst_n. The reset lasts its minimum. Either the access ends with pslverr, or it completes
  // with the register's value or, for a read command, with DATA loaded.
  localparam logic [31:0] ANSWER_LENGTHS = 32'h9890_88A0;
  localparam int ANSWER_KINDS = 5;

  typedef struct {
    string        name;
    bit           write;
    logic [15:0]  addr;
    logic [31:0]  data;
    logic [127:0] loaded;                    // what a read command loads into DATA3..DATA0
    int           words;                     // DATA words that it loads
    bit           error;                     // the access must end with pslverr
  } answer_case_t;

  answer_case_t answer_cases [ANSWER_KINDS];
  logic [127:0] answer_old;
  logic [127:0] answer_data;                 // DATA3..DATA0 as the last trial left them

  task automatic build_answer_cases();
    table_location_t location;
    logic [63:0] word;
    request_t request;
    outcome_t outcome;
    lengths_t glen;

    // an entry, a filter word and an aging word with bits
    glen = '0;
    glen[0] = 8'h80 | 8'd32;
    set_lengths(glen, '0);
    request = make_request(12'h2A1, 32'hE1C3_5A0F, 32'h0, 12'h0);
    install(group_entry(12'h2A1, request.group, 0, 8'h00, 12'h6B3, 20'h9C2D1), location);
    model.filter_mark(0, 0, 12'h2A1, request.group);
    flush_filters();
    offer(request);
    settle();
    outcome = model.lookup(request);
    word = 64'hC3A5_0F96_5AE1_7D28;
    filter_write(11, 195, word);
    set_lengths('0, '0);

    answer_cases[0] = '{"GROUP_LEN_LO read", 0, ADDR_GROUP_LEN_LO, 32'h0, 128'(ANSWER_LENGTHS), 0, 0};
    answer_cases[1] = '{"TABLE_READ", 1, ADDR_COMMAND,
                        command_word(OP_TABLE_READ, location.bank, location.bucket, location.way),
                        model.table_entry[location.bank][location.bucket][location.way], 4, 0};
    answer_cases[2] = '{"FILTER_READ", 1, ADDR_COMMAND, command_word(OP_FILTER_READ, 11, 195, 0), 128'(word), 2, 0};
    answer_cases[3] = '{"AGING_READ", 1, ADDR_COMMAND,
                        command_word(OP_AGING_READ, outcome.aging_bank, outcome.aging_index, 0),
                        128'(model.aging_word[outcome.aging_bank][outcome.aging_index]), 2, 0};
    answer_cases[4] = '{"COMMAND op 7", 1, ADDR_COMMAND, command_word(4'd7, 1, 16, 0), 128'h0, 0, 1};
    if (answer_cases[3].loaded == 0) fault("bench: the word of the AGING_READ case holds no bit");
  endtask

  // the register and DATA as a trial needs them, also after a reset
  task automatic answer_restore(int kind);
    if (kind == 0) write_register(ADDR_GROUP_LEN_LO, ANSWER_LENGTHS);
    for (int i = 0; i < 4 && kind != 0; i++)
      if (answer_data[32 * i +: 32] !== answer_old[32 * i +: 32])
        write_register(ADDR_DATA0 + 16'(4 * i), answer_old[32 * i +: 32]);
  endtask

  // no reset for an offset below 0
  task automatic answer_trial(int kind, realtime offset, output bit error, output logic [31:0] rdata,
                              output logic [127:0] data, output realtime length);
    bit aborted;
    int setups_before;
    answer_restore(kind);
    setups_before = apb_setups;
    fork
      apb_access(answer_cases[kind].write, answer_cases[kind].addr, answer_cases[kind].data, rdata, error, aborted);
      if (offset >= 0) begin
        wait (apb_setups > setups_before);
        #(offset);
        core_reset_pulse(core_reset_min);
      end
    join
    length = apb_end_time - apb_setup_time;
    if (aborted) fault($sformatf("%s aborted", answer_cases[kind].name));
    if (offset >= 0) wait_core_ready();
    data = answer_old;
    if (kind != 0) read_data_words(data);
    answer_data = data;
  endtask

  task automatic test_reset_after_answer();
    bit error;
    logic [31:0] rdata;
    logic [127:0] data, want;
    realtime alone, length, offset, last_error, first_normal;
    int normal, errors_seen, trials, wrong, loaded_with_error;

    start_budget(250_000);
    start_run(RESULT_BUFFERS);
    build_answer_cases();
    answer_old = 128'hD1D1_0003_D1D1_0002_D1D1_0001_D1D1_0000;
    answer_data = ~answer_old;

    for (int kind = 0; kind < ANSWER_KINDS; kind++) begin
      // the access alone
      answer_trial(kind, -1.0, error, rdata, data, alone);
      case (answer_cases[kind].words)
        4: want = answer_cases[kind].loaded;
        2: want = {answer_old[127:64], answer_cases[kind].loaded[63:0]};
        default: want = answer_old;
      endcase
      if (error !== answer_cases[kind].error)
        fault($sformatf("%s without a reset ended with pslverr %b", answer_cases[kind].name, error));
      if (kind == 0 && rdata !== ANSWER_LENGTHS)
        fault($sformatf("%s without a reset read %h, the register holds %h", answer_cases[kind].name, rdata,
                        ANSWER_LENGTHS));
      if (kind != 0 && data !== want)
        fault($sformatf("%s without a reset left DATA3..DATA0 %h, expected %h", answer_cases[kind].name, data, want));

      // the sweep
      normal = 0;
      errors_seen = 0;
      trials = 0;
      wrong = 0;
      loaded_with_error = 0;
      last_error = -1.0;
      first_normal = -1.0;
      for (offset = 0.0; offset < alone; offset += clk_period) begin
        answer_trial(kind, offset, error, rdata, data, length);
        trials++;
        if (error) begin
          errors_seen++;
          last_error = offset;
          if (kind != 0 && answer_cases[kind].words != 0 && data === want) loaded_with_error++;
          if (kind != 0 && data !== answer_old && data !== want)
            case_fault(wrong, $sformatf("%s with rst_n falling %0.2f ns after the set-up ended with pslverr and %s %h, neither %h nor %h",
                                        answer_cases[kind].name, offset / 1ns, "DATA3..DATA0", data, answer_old, want));
        end else begin
          normal++;
          if (first_normal < 0) first_normal = offset;
          if (answer_cases[kind].error)
            case_fault(wrong, $sformatf("%s with rst_n falling %0.2f ns after the set-up completed without pslverr",
                                        answer_cases[kind].name, offset / 1ns));
          else if (kind == 0 && rdata !== ANSWER_LENGTHS)
            case_fault(wrong, $sformatf("%s with rst_n falling %0.2f ns after the set-up completed without pslverr and read %h, %s %h",
                                        answer_cases[kind].name, offset / 1ns, rdata, "the register held", ANSWER_LENGTHS));
          else if (kind != 0 && data !== want)
            case_fault(wrong, $sformatf("%s with rst_n falling %0.2f ns after the set-up completed without pslverr and left %s %h, expected %h",
                                        answer_cases[kind].name, offset / 1ns, "DATA3..DATA0", data, want));
        end
      end

      if (wrong > DETAIL_LINES)
        fault($sformatf("%s: %0d more trials failed in the same way", answer_cases[kind].name, wrong - DETAIL_LINES));
      $display("INFO reset_after_answer, %s: %0.1f ns without a reset, %0d trials, %0d with pslverr%s, %0d of them %s, %0d normal%s",
               answer_cases[kind].name, alone / 1ns, trials, errors_seen,
               errors_seen == 0 ? "" : $sformatf(" (the last at %0.2f ns)", last_error / 1ns), loaded_with_error, "with DATA loaded", normal,
               normal == 0 ? "" : $sformatf(" (the first at %0.2f ns)", first_normal / 1ns));
      if (!answer_cases[kind].error && (errors_seen == 0 || normal == 0))
        fault($sformatf("bench: the sweep of %s did not reach both outcomes", answer_cases[kind].name));
    end
  endtask

  // TEST 4: RECEIVERS WITH MANY BUFFERS
  // Each receiver size starts with rst_n and grants its buffers one a clock from the 16th clock, then
  // one credit for each freed buffer. Lookups are offered in every clock once the first credits are
  // in, so that the count has taken all of them, and from the start for the receiver that keeps
  // granting. Every clock of the window must carry a result.
  localparam int RATE_WARMUP = 200;
  localparam int RATE_WINDOW = 2048;
  localparam int KEEPS_GRANTING = 1_000_000;

  task automatic test_receiver_sizes();
    int sizes [$];
    longint results_before, accepted_before, results_window, accepted_window;
    string name;

    start_budget(120_000);
    start_run(RESULT_BUFFERS);
    build_traffic(8, 4, 1);
    sizes = '{9, 127, 128, 129, 200, 255, 256, KEEPS_GRANTING};
    foreach (sizes[k]) begin
      name = sizes[k] == KEEPS_GRANTING ? "a receiver that keeps granting" : $sformatf("%0d buffers", sizes[k]);
      vif.receiver_buffers = sizes[k];
      core_reset_pulse(core_reset_min);
      wait_core_ready();
      set_lengths(traffic_group_lengths, traffic_source_lengths);
      if (sizes[k] != KEEPS_GRANTING) begin
        wait (vif.credits_granted >= sizes[k]);
        wait_clocks(4);
      end

      flow_cursor = 0;
      traffic_interval = 1;
      wait_clocks(RATE_WARMUP);
      results_before = results_total;
      accepted_before = accepted_total;
      wait_clocks(RATE_WINDOW);
      results_window = results_total - results_before;
      accepted_window = accepted_total - accepted_before;
      stop_traffic();
      $display("INFO receiver_sizes, %s: %0d results and %0d lookups accepted in %0d clocks, %0d credits granted", name,
               results_window, accepted_window, RATE_WINDOW, vif.credits_granted);
      if (results_window < RATE_WINDOW || accepted_window < RATE_WINDOW)
        fault($sformatf("%s: %0d results and %0d lookups accepted in %0d clocks", name, results_window, accepted_window,
                        RATE_WINDOW));

      // A stopped port is cleared by the next size's reset, ahead of the bench's own limit of 4000 clocks.
      for (int clocks = 0; clocks < 600 && expected.size() != 0; clocks++) wait_clocks(1);
      if (expected.size() != 0)
        fault($sformatf("%s: %0d lookups without a result 600 clocks after the last request", name, expected.size()));
    end
    vif.receiver_buffers = RESULT_BUFFERS;
    core_reset_pulse(core_reset_min);
    wait_core_ready();
  endtask

  // RUN
  virtual task automatic run_update_test(string name);
    case (name)
      "command_in_hold":    test_command_in_hold();
      "length_write_data":  test_length_write_data();
      "reset_after_answer": test_reset_after_answer();
      "receiver_sizes":     test_receiver_sizes();
      default:              stop_run($sformatf("unknown test %s", name));
    endcase
  endtask

endclass
