class mfib_update_tests extends mfib_tb_tests;

  localparam logic [11:0] UPDATE_VRF = 12'h2B7;
  localparam int UPDATE_CREDITS = 8;         // update queue entries of a bank
  localparam int PORT_TO_HEAD = 2;           // upd_valid at the port to the first clock at the queue head
  localparam int HEAD_BOUND = 19;            // first clock at the head to the credit, at the latest
  localparam int SETTLE = 32;                // last result to a command that must see every update
  localparam int STREAM = 300;               // (S,G) lookups that keep a bank's write port busy

  // configuration operations on the bank's bus, in the order of the partition's port table
  localparam logic [2:0] CFG_TABLE_WRITE_OP = 3'd1;
  localparam logic [2:0] CFG_AGING_READ_OP = 3'd3;
  localparam logic [2:0] CFG_AGING_CLEAR_OP = 3'd4;

  virtual mfib_update_if links;

  function new(virtual mfib_tb_if bus, virtual mfib_update_if link_bus, realtime period);
    super.new(bus, period);
    links = link_bus;
  endfunction

  // PORT MONITOR
  // Every update seen at a bank's upd_valid is kept, with the clock of its credit. The credits of a
  // bank come back in the order of its updates, since its queue writes in order.
  typedef struct {
    int     bank;
    int     bucket;
    int     way;
    bit     rpf_fail;
    longint arrive;
    longint head;
    longint credit;
    bit     dropped;
  } update_t;

  typedef struct {
    int     bank;
    longint clock;
    int     op;
    int     index;
    int     word;
  } port_event_t;

  update_t     updates [$];
  int          queued [4][$];
  longint      last_credit [4];
  int          peak_queued [4];
  longint      full_clocks [4];
  longint      full_until [4];          // clock up to which a full queue can still hold retire
  int          after_full [4];          // updates that arrived while the head could have been held
  int          longest_wait [4];        // clocks from the head to the credit
  int          late_credits [4];        // credits past HEAD_BOUND, reported once a bank
  update_t     expected_updates [4][$];
  int          unmatched [4][$];
  longint      results_seen;
  port_event_t cfg_events [$];
  port_event_t resp_events [$];
  longint      bist_starts;
  bit          ready_before;
  bit          length_rise_checked;
  bit          drop_seen;
  int          queued_at_drop;
  int          length_rises;

  function automatic int queued_total();
    return queued[0].size() + queued[1].size() + queued[2].size() + queued[3].size();
  endfunction

  function automatic void clear_monitor_counts();
    for (int b = 0; b < 4; b++) begin
      peak_queued[b] = 0;
      full_clocks[b] = 0;
      after_full[b] = 0;
      longest_wait[b] = 0;
    end
    cfg_events.delete();
    resp_events.delete();
  endfunction

  // the update that a (*,G) outcome makes, from its aging bits
  function automatic update_t outcome_update(outcome_t outcome);
    update_t item;
    int position;
    item = '{default: 0};
    position = -1;
    for (int p = 0; p < 64; p += 2) if (outcome.aging_bits[p] && position < 0) position = p;
    item.bank = int'(outcome.aging_bank);
    item.bucket = 4 * int'(outcome.aging_index) + position / 16;
    item.way = (position % 16) / 2;
    item.rpf_fail = outcome.aging_bits[position + 1];
    return item;
  endfunction

  function automatic void match_updates(int b);
    update_t want, seen;
    while (expected_updates[b].size() != 0 && unmatched[b].size() != 0) begin
      want = expected_updates[b].pop_front();
      seen = updates[unmatched[b].pop_front()];
      if (seen.bucket != want.bucket || seen.way != want.way || seen.rpf_fail != want.rpf_fail)
        fail($sformatf("update at bank %0d names bucket %0d way %0d rpf_fail %b, the (*,G) result gives %0d %0d %b", b,
                       seen.bucket, seen.way, seen.rpf_fail, want.bucket, want.way, want.rpf_fail));
    end
  endfunction

  function automatic void sample_ports();
    longint now;
    int index;
    longint head;
    update_t item;

    now = cycle;
    for (int b = 0; b < 4; b++) begin
      // A write in the clock before the bank's reset shows its credit in the reset's first clock.
      if (links.bank_rst_n[b] !== 1'b1) begin
        if (links.upd_credit[b] === 1'b1 && queued[b].size() != 0) updates[queued[b].pop_front()].credit = now;
        foreach (queued[b][i]) updates[queued[b][i]].dropped = 1;
        queued[b].delete();
        last_credit[b] = -1000;
        full_until[b] = -1000;
        expected_updates[b].delete();
        unmatched[b].delete();
        continue;
      end
      if ($isunknown(links.upd_valid[b]) || $isunknown(links.upd_credit[b]))
        fail($sformatf("upd_valid or upd_credit of bank %0d unknown", b));

      // credits free the oldest entry
      if (links.upd_credit[b] === 1'b1) begin
        if (queued[b].size() == 0) begin
          fail($sformatf("upd_credit at bank %0d with no update outstanding", b));
        end else begin
          index = queued[b].pop_front();
          head = updates[index].arrive + PORT_TO_HEAD;
          if (last_credit[b] > head) head = last_credit[b];
          updates[index].head = head;
          updates[index].credit = now;
          if (now < updates[index].arrive + PORT_TO_HEAD + 1)
            fail($sformatf("credit at bank %0d %0d clocks after its update, the earliest is %0d", b,
                           now - updates[index].arrive, PORT_TO_HEAD + 1));
          if (now > head + HEAD_BOUND) begin
            if (late_credits[b] == 0)
              fail($sformatf("update at bank %0d credited %0d clocks after it became the head, at most %0d", b,
                             now - head, HEAD_BOUND));
            late_credits[b]++;
          end
          if (now - head > longest_wait[b]) longest_wait[b] = int'(now - head);
          last_credit[b] = now;
        end
      end

      if (links.upd_valid[b] === 1'b1) begin
        if (queued[b].size() >= UPDATE_CREDITS)
          fail($sformatf("update at bank %0d with %0d outstanding, sent without a credit", b, queued[b].size()));
        if (now <= full_until[b]) after_full[b]++;
        item = '{default: 0};
        item.bank = b;
        item.bucket = int'(links.upd_bucket[b]);
        item.way = int'(links.upd_way[b]);
        item.rpf_fail = links.upd_rpf_fail[b];
        item.arrive = now;
        item.head = -1;
        item.credit = -1;
        updates.push_back(item);
        queued[b].push_back(updates.size() - 1);
        unmatched[b].push_back(updates.size() - 1);
        if (queued[b].size() > peak_queued[b]) peak_queued[b] = queued[b].size();
      end
      if (queued[b].size() == UPDATE_CREDITS) begin
        full_clocks[b]++;
        full_until[b] = now + 8;
      end

      // the BIST waits for every update
      if (links.bist_start[b] === 1'b1) begin
        bist_starts++;
        for (int k = 0; k < 4; k++) begin
          if (queued[k].size() != 0)
            fail($sformatf("BIST start at bank %0d with %0d updates of bank %0d not written", b, queued[k].size(), k));
        end
      end
      if (links.bist_busy[b] === 1'b1 && (links.upd_valid[b] === 1'b1 || links.upd_credit[b] === 1'b1))
        fail($sformatf("update traffic at bank %0d while its BIST runs", b));

      // responses and configuration operations, for the tests' timing
      if (links.resp_valid[b] === 1'b1)
        resp_events.push_back('{b, now, int'(links.resp_hit[b]), int'(links.resp_slot[b]), 0});
      if (links.cfg_valid[b] === 1'b1)
        cfg_events.push_back('{b, now, int'(links.cfg_op[b]), int'(links.cfg_index[b]), int'(links.cfg_word[b])});
    end

    // results in order, each (*,G) result with the update that its bank must get
    if (vif.dut_rst_n !== 1'b1) begin
      for (int b = 0; b < 4; b++) begin
        expected_updates[b].delete();
        unmatched[b].delete();
      end
      results_seen = results_total;
    end else begin
      if (results_total > results_seen + 1) fail("bench: more than one result in a clock");
      if (results_total != results_seen && last_outcome.result.status[1:0] == CODE_STAR_G) begin
        item = outcome_update(last_outcome);
        expected_updates[item.bank].push_back(item);
      end
      results_seen = results_total;
      for (int b = 0; b < 4; b++) match_updates(b);
    end

    // a length write takes effect only once every update has written
    if (length_write_active && length_write_dropped && !drop_seen) begin
      drop_seen = 1;
      queued_at_drop = queued_total();
    end
    if (length_write_active && length_write_rose && !length_rise_checked) begin
      length_rise_checked = 1;
      length_rises++;
      if (queued_total() != 0)
        fail($sformatf("req_ready rose after a length write with %0d updates not written", queued_total()));
    end
    if (!length_write_active) begin
      length_rise_checked = 0;
      drop_seen = 0;
    end
  endfunction

  task update_monitor();
    forever begin
      @(negedge links.clk);
      #(clk_period / 4);
      sample_ports();
    end
  endtask

  // Once every result has left and SETTLE clocks have passed, every update has been matched to its
  // result and written.
  task automatic settle();
    drain();
    wait (cycle >= last_result_cycle + SETTLE);
    for (int b = 0; b < 4; b++) begin
      if (expected_updates[b].size() != 0)
        fail($sformatf("%0d (*,G) results of bank %0d have no update at its port", expected_updates[b].size(), b));
      if (unmatched[b].size() != 0)
        fail($sformatf("%0d updates at bank %0d have no (*,G) result", unmatched[b].size(), b));
      if (queued[b].size() != 0)
        fail($sformatf("%0d updates at bank %0d not written %0d clocks after the last result", queued[b].size(), b,
                       SETTLE));
      expected_updates[b].delete();
      unmatched[b].delete();
    end
  endtask

  function automatic int last_update(int bank, longint after);
    for (int i = updates.size() - 1; i >= 0; i--) begin
      if (updates[i].arrive < after) break;
      if (updates[i].bank == bank) return i;
    end
    return -1;
  endfunction

  // An aging read takes one operation for each 32-bit half, so half names the one that matters (-1: any).
  function automatic longint last_cfg(int bank, logic [2:0] op, longint after, int half = -1);
    for (int i = cfg_events.size() - 1; i >= 0; i--) begin
      if (cfg_events[i].clock < after) break;
      if (cfg_events[i].bank == bank && cfg_events[i].op == int'(op) && (half < 0 || cfg_events[i].word % 2 == half))
        return cfg_events[i].clock;
    end
    return -1;
  endfunction

  function automatic int bits_half(logic [63:0] bits);
    return (bits[31:0] != 0) ? 0 : 1;
  endfunction

  // ENTRY SETS
  // Group entries with an empty smask end as (*,G) in one probe. An (S,G) flow has its group entry in
  // another bank and its (S,G) entry in the target bank, so that its second probe takes that bank's
  // write port. A filler passes its group filter and has no entry, so it ends as no route in one probe.
  lengths_t update_lengths;
  request_t star [4][$];
  request_t sg_flows [4][$];
  request_t fillers [$];

  task automatic set_update_lengths();
    update_lengths = '0;
    update_lengths[0] = 8'h80 | 8'd32;
    set_lengths(update_lengths, update_lengths);
  endtask

  function automatic logic [31:0] group_at(int bank);
    return pick_address(0, 8'd225, UPDATE_VRF, update_lengths[0], 0, bank);
  endfunction

  task automatic add_star(int bank, logic [31:0] group);
    install_entry(group_entry(UPDATE_VRF, group, 0, 8'h00, 12'(random32()), 20'(random32())));
    model.filter_mark(0, 0, UPDATE_VRF, group);
    star[bank].push_back(make_request(UPDATE_VRF, group, 32'h0, 12'h0));
  endtask

  // A (*,G) of two probes: the source passes its filter and misses in another bank, so that the
  // update leaves later than the second probe of an (S,G) lookup offered after it.
  task automatic add_late_star(int bank, logic [31:0] group);
    logic [31:0] source;
    for (int attempt = 0; attempt < 64; attempt++) begin
      source = {8'd11, 24'(random32())};
      if ((int'(group_bank(UPDATE_VRF, group, 0)) ^ int'(source_bank(UPDATE_VRF, source, 0))) != bank) break;
    end
    install_entry(group_entry(UPDATE_VRF, group, 0, 8'h01, 12'(random32()), 20'(random32())));
    model.filter_mark(0, 0, UPDATE_VRF, group);
    model.filter_mark(1, 0, UPDATE_VRF, source);
    star[bank].push_back(make_request(UPDATE_VRF, group, source, 12'h0));
  endtask

  // An (S,G) entry in bank and, where word is 0 to 63, in that aging word.
  task automatic add_sg_flow(int bank, int word);
    logic [31:0] group, source;
    int group_bank_number;
    bit found;
    found = 0;
    for (int attempt = 0; attempt < 16384 && !found; attempt++) begin
      group_bank_number = (bank + 1 + (attempt / 64) % 3) % 4;
      if (attempt % 64 == 0) group = group_at(group_bank_number);
      if (int'(group_bank(UPDATE_VRF, group, 0)) == bank) continue;
      source = {8'd10, 24'(random32())};
      if ((int'(group_bank(UPDATE_VRF, group, 0)) ^ int'(source_bank(UPDATE_VRF, source, 0))) != bank) continue;
      if (word >= 0 && int'(bucket_hash(1, UPDATE_VRF, group, 0, source, 0)) / 4 != word) continue;
      if (model.free_way(bank, int'(bucket_hash(1, UPDATE_VRF, group, 0, source, 0))) < 0) continue;
      found = 1;
    end
    if (!found) begin
      fail($sformatf("bench: no (S,G) entry for bank %0d word %0d", bank, word));
      return;
    end
    install_entry(group_entry(UPDATE_VRF, group, 0, 8'h01, 12'(random32()), 20'(random32())));
    install_entry(sg_entry(UPDATE_VRF, group, 0, source, 0, 12'(random32()), 20'(random32())));
    model.filter_mark(0, 0, UPDATE_VRF, group);
    model.filter_mark(1, 0, UPDATE_VRF, source);
    sg_flows[bank].push_back(make_request(UPDATE_VRF, group, source, 12'h0));
  endtask

  // a group at bank whose entry lands in the aging word, for entries that share a word
  function automatic logic [31:0] group_in_word(int bank, int word);
    logic [31:0] group;
    for (int attempt = 0; attempt < 8192; attempt++) begin
      group = group_at(bank);
      if (int'(bucket_hash(0, UPDATE_VRF, group, 0, 32'h0, 0)) / 4 == word &&
          model.free_way(bank, int'(bucket_hash(0, UPDATE_VRF, group, 0, 32'h0, 0))) >= 0)
        return group;
    end
    fail($sformatf("bench: no group entry for bank %0d word %0d", bank, word));
    return group;
  endfunction

  task automatic finish_set();
    request_t request;
    logic [31:0] group;
    for (int i = 0; i < 4; i++) begin
      group = group_at(0);
      model.filter_mark(0, 0, UPDATE_VRF, group);
      fillers.push_back(make_request(UPDATE_VRF, group, 32'h0, 12'h0));
    end
    flush_filters();
    for (int b = 0; b < 4; b++) begin
      foreach (star[b][i]) begin
        star[b][i] = matching_request(UPDATE_VRF, star[b][i].group, star[b][i].source);
        require(star[b][i], 4'h1, star[b][i].source == 0 ? 1 : 2, "update (*,G)");
      end
      foreach (sg_flows[b][i]) begin
        sg_flows[b][i] = matching_request(UPDATE_VRF, sg_flows[b][i].group, sg_flows[b][i].source);
        require(sg_flows[b][i], 4'h2, 2, "update (S,G)");
      end
    end
    foreach (fillers[i]) require(fillers[i], 4'h0, 1, "update filler");
  endtask

  function automatic int star_word(request_t request);
    outcome_t outcome;
    outcome = model.lookup(request);
    return int'(outcome.aging_index);
  endfunction

  function automatic int outcome_bank(request_t request);
    outcome_t outcome;
    outcome = model.lookup(request);
    return int'(outcome.aging_bank);
  endfunction

  task automatic clear_word(int bank, int word);
    if (model.aging_word[bank][word] != 0) aging_clear(bank, word, '1);
  endtask

  task automatic clear_request_words(request_t requests [$]);
    foreach (requests[i]) clear_word(outcome_bank(requests[i]), star_word(requests[i]));
  endtask

  task automatic check_request_words(request_t requests [$]);
    foreach (requests[i]) aging_check(outcome_bank(requests[i]), star_word(requests[i]));
  endtask

  task automatic read_word(int bank, int word, output logic [63:0] seen);
    logic [31:0] data;
    command(OP_AGING_READ, bank, word);
    read_value(ADDR_DATA0, data);
    seen[31:0] = data;
    read_value(ADDR_DATA1, data);
    seen[63:32] = data;
  endtask

  task automatic wait_queued(int bank, int count);
    for (int clocks = 0; clocks < 3000 && queued[bank].size() < count; clocks++) wait_clocks(1);
    if (queued[bank].size() < count) fail($sformatf("bench: never %0d updates queued at bank %0d", count, bank));
  endtask

  task automatic check_word(int bank, int word, string name);
    logic [63:0] seen;
    read_word(bank, word, seen);
    if (seen !== model.aging_word[bank][word])
      fail($sformatf("aging word %0d of bank %0d reads %h after %s, expected %h", word, bank, seen, name,
                     model.aging_word[bank][word]));
    model.aging_word[bank][word] = seen;
  endtask

  // A run of (*,G) lookups to one bank at full rate, each entry once, and right behind it a stream of
  // (S,G) hits at that bank, whose probes keep its write port busy while the updates arrive. The
  // (*,G) lookups take two probes, so most updates arrive after their group probes have left the
  // compare stage.
  task automatic burst_and_stream(int bank, int count);
    for (int i = 0; i < count; i++) offer(star[bank][i]);
    for (int i = 0; i < STREAM; i++) offer(sg_flows[bank][i % sg_flows[bank].size()]);
  endtask

  // TEST 1: (*,G) UPDATE AND (S,G) HIT IN ONE CLOCK
  // Each pair is a (*,G) entry and an (S,G) entry in one aging word. The (S,G) lookup is offered at a
  // sweep of clocks after the (*,G) lookup, centred where its (S,G) probe reaches the compare stage
  // as the update reaches the head of the queue.
  task automatic test_update_same_clock();
    int banks [2];
    request_t pair_star, pair_sg;
    int word, bank, index, center, held, cases;
    longint accept_star, accept_sg, star_write, sg_response;

    start_run(RESULT_BUFFERS);
    set_update_lengths();
    banks = '{3, 0};
    foreach (banks[k]) begin
      for (int p = 0; p < 3; p++) begin
        word = 7 + 19 * p + k;
        add_late_star(banks[k], group_in_word(banks[k], word));
        add_sg_flow(banks[k], word);
      end
    end
    finish_set();

    foreach (banks[k]) begin
      bank = banks[k];
      held = 0;
      cases = 0;

      // clocks from acceptance to the update's write and to the (S,G) response, each lookup alone
      clear_monitor_counts();
      offer(star[bank][0]);
      settle();
      index = last_update(bank, 0);
      accept_star = last_accept_cycle;
      star_write = updates[index].credit - 1 - accept_star;
      offer(sg_flows[bank][0]);
      settle();
      accept_sg = last_accept_cycle;
      sg_response = -1;
      foreach (resp_events[i]) if (resp_events[i].bank == bank && resp_events[i].clock > accept_sg) sg_response = resp_events[i].clock;
      sg_response -= accept_sg;
      center = int'(star_write - (sg_response - 2));
      $display("INFO same clock, bank %0d: update written %0d clocks after acceptance, (S,G) response %0d, offset %0d",
               bank, star_write, sg_response, center);

      for (int p = 0; p < 3; p++) begin
        pair_star = star[bank][p];
        pair_sg = sg_flows[bank][p];
        word = star_word(pair_star);
        for (int shift = center - 6; shift <= center + 6; shift++) begin
          clear_word(bank, word);
          wait_clocks(4);
          offer(pair_star, cycle + 2);
          offer(pair_sg, cycle + 2 + shift);
          settle();
          index = last_update(bank, cycle - 400);
          if (index >= 0 && updates[index].credit - 1 > updates[index].head) held++;
          cases++;
          check_word(bank, word, $sformatf("a (*,G) update and an (S,G) hit offered %0d clocks apart", shift));
        end
      end
      $display("INFO same clock, bank %0d: %0d of %0d updates held a clock behind an (S,G) probe", bank, held, cases);
      if (held == 0) fail($sformatf("bench: no update at bank %0d met an (S,G) probe at the write port", bank));
    end
  endtask

  // TEST 2 AND 3: A COMMAND AGAINST AN UPDATE
  // The command is written, and the (*,G) lookup offered at a sweep of clocks after its set-up, so
  // that the update's write falls in every clock around the command's arrival at the bank. Each case
  // gives d, the write's clock less the command's clock at the bank's cfg port, and what the word
  // held afterwards.
  typedef struct {
    longint d;
    bit     with_bits;
    bit     held;
    bit     before_result;
  } race_t;

  race_t races [$];

  task automatic command_against_update(request_t request, logic [3:0] op, int shift, logic [63:0] base,
                                        output logic [63:0] seen);
    logic [31:0] rdata, data;
    bit error, aborted;
    int setups_before, bank, word, index;
    longint setup_cycle, command_clock, start, done_cycle;
    outcome_t outcome;
    race_t item;

    outcome = model.lookup(request);
    bank = int'(outcome.aging_bank);
    word = int'(outcome.aging_index);
    if (op == OP_AGING_CLEAR) write_data({64'h0, 64'hFFFF_FFFF_FFFF_FFFF}, 2);
    start = cycle;
    setups_before = apb_setups;
    watched_index = -1;
    fork
      begin
        apb_access(1, ADDR_COMMAND, command_word(op, bank, word, 0), rdata, error, aborted);
        done_cycle = cycle;
      end
      begin
        wait (apb_setups > setups_before);
        setup_cycle = cycle;
        watched_tag = next_tag;
        offer(request, setup_cycle + 1 + shift);
      end
    join
    if (error || aborted) fail("command against a (*,G) update ended with an error");
    if (op == OP_AGING_READ) begin
      forget_data();
      read_value(ADDR_DATA0, data);
      seen[31:0] = data;
      read_value(ADDR_DATA1, data);
      seen[63:32] = data;
    end
    wait_watched_result();
    settle();
    if (op == OP_AGING_CLEAR) read_word(bank, word, seen);

    command_clock = last_cfg(bank, op == OP_AGING_CLEAR ? CFG_AGING_CLEAR_OP : CFG_AGING_READ_OP, start,
                             op == OP_AGING_CLEAR ? -1 : bits_half(outcome.aging_bits));
    index = last_update(bank, start);
    if (command_clock < 0 || index < 0 || updates[index].credit < 0) begin
      fail($sformatf("bench: command or update at bank %0d not seen at its ports", bank));
      return;
    end
    item.d = updates[index].credit - 1 - command_clock;
    item.held = updates[index].credit - 1 > updates[index].head;
    item.with_bits = seen === (base | outcome.aging_bits);
    item.before_result = watched_result_cycle > done_cycle + 1;
    if (seen !== base && seen !== (base | outcome.aging_bits))
      fail($sformatf("aging word %0d of bank %0d reads %h with a command against its update, allowed %h or %h", word,
                     bank, seen, base, base | outcome.aging_bits));
    races.push_back(item);
  endtask

  // a single threshold in d splits the outcomes
  function automatic void check_threshold(string name, bit bits_when_early);
    longint last_early, first_late;
    int early_count, late_count;
    last_early = -1000;
    first_late = 1000;
    early_count = 0;
    late_count = 0;
    foreach (races[i]) begin
      $display("INFO %s: d %0d, bits %b, held %b, command done before the result %b", name, races[i].d,
               races[i].with_bits, races[i].held, races[i].before_result);
      if (races[i].with_bits == bits_when_early) begin
        early_count++;
        if (races[i].d > last_early) last_early = races[i].d;
      end else begin
        late_count++;
        if (races[i].d < first_late) first_late = races[i].d;
      end
    end
    $display("INFO %s: %0d cases, the write came first up to d = %0d and the command from d = %0d", name,
             races.size(), last_early, first_late);
    if (early_count == 0 || late_count == 0)
      fail($sformatf("bench: %s saw only one order in %0d cases", name, races.size()));
    if (last_early >= first_late)
      fail($sformatf("%s: outcomes do not follow the order of arrival (write first up to d = %0d, command first from %0d)",
                     name, last_early, first_late));
  endfunction

  // clocks from a command's set-up to its arrival at the bank, and from acceptance to an update's write
  task automatic command_timing(request_t request, logic [3:0] op, output int center);
    logic [31:0] rdata;
    bit error, aborted;
    int setups_before, bank, word, index;
    longint setup_cycle, command_clock, accept, write;
    bank = outcome_bank(request);
    word = star_word(request);
    if (op == OP_AGING_CLEAR) write_data({64'h0, 64'h0}, 2);
    setups_before = apb_setups;
    fork
      apb_access(1, ADDR_COMMAND, command_word(op, bank, word, 0), rdata, error, aborted);
      begin
        wait (apb_setups > setups_before);
        setup_cycle = cycle;
      end
    join
    forget_data();
    command_clock = last_cfg(bank, op == OP_AGING_CLEAR ? CFG_AGING_CLEAR_OP : CFG_AGING_READ_OP, setup_cycle,
                             op == OP_AGING_CLEAR ? -1 : bits_half(model.lookup(request).aging_bits));
    offer(request);
    settle();
    accept = last_accept_cycle;
    index = last_update(bank, accept);
    write = (index >= 0) ? updates[index].credit - 1 : accept;
    center = int'((command_clock - setup_cycle) - (write - accept) - 1);
    $display("INFO command at bank %0d %0d clocks after set-up, update written %0d clocks after acceptance", bank,
             command_clock - setup_cycle, write - accept);
  endtask

  // TEST 2: AGING_CLEAR AGAINST AN UPDATE
  // With no other traffic only the clear can take the write port from the update, so an update held a
  // clock met the clear in its clock, and its bits must be set after the clear.
  task automatic test_update_clear();
    int center, word, held;
    logic [63:0] seen;
    string name;
    start_run(RESULT_BUFFERS);
    set_update_lengths();
    add_star(3, group_at(3));
    add_star(0, group_at(0));
    finish_set();
    foreach (star[b]) begin
      if (star[b].size() == 0) continue;
      name = $sformatf("clear against update, bank %0d", b);
      word = star_word(star[b][0]);
      command_timing(star[b][0], OP_AGING_CLEAR, center);
      races.delete();
      for (int shift = center - 6; shift <= center + 9; shift++) begin
        clear_word(b, word);
        command_against_update(star[b][0], OP_AGING_CLEAR, shift, 64'h0, seen);
        model.aging_word[b][word] = seen;
      end
      check_threshold(name, 0);
      held = 0;
      foreach (races[i]) begin
        if (!races[i].held) continue;
        held++;
        if (!races[i].with_bits) fail($sformatf("%s: an update that met the clear was applied before it (d %0d)", name,
                                                races[i].d));
      end
      if (held == 0) fail($sformatf("bench: %s, no update met the clear at the write port", name));
    end
  endtask

  // TEST 3: AGING_READ AGAINST AN UPDATE
  // The word already holds the bits of another entry, so a read can tell a whole word from a torn one.
  task automatic test_update_read();
    int center, word, early;
    logic [63:0] seen, base, bits;
    string name;
    start_run(RESULT_BUFFERS);
    set_update_lengths();
    foreach (star[b]) begin
      if (b != 0 && b != 3) continue;
      add_star(b, group_at(b));
      add_star(b, group_in_word(b, int'(bucket_hash(0, UPDATE_VRF, star[b][0].group, 0, 32'h0, 0)) / 4));
    end
    finish_set();
    foreach (star[b]) begin
      if (star[b].size() == 0) continue;
      name = $sformatf("read against update, bank %0d", b);
      word = star_word(star[b][0]);
      bits = model.lookup(star[b][0]).aging_bits;
      offer(star[b][1]);
      settle();
      command_timing(star[b][0], OP_AGING_READ, center);
      aging_clear(b, word, bits);
      base = model.aging_word[b][word];
      if (base == 0) fail("bench: the read's word holds no other bits");
      races.delete();
      for (int shift = center - 6; shift <= center + 9; shift++) begin
        command_against_update(star[b][0], OP_AGING_READ, shift, base, seen);
        aging_check(b, word);
        aging_clear(b, word, bits);
      end
      check_threshold(name, 1);
      early = 0;
      foreach (races[i]) begin
        if (!races[i].before_result) continue;
        early++;
        if (races[i].with_bits) fail($sformatf("%s: a read that completed before the result saw the update", name));
      end
      $display("INFO %s: %0d reads completed before the result left", name, early);
    end
  endtask

  // TEST 4: A FULL UPDATE QUEUE
  // The (*,G) burst runs into the (S,G) stream's probes at the same bank, so its updates wait, the
  // queue fills, and further (*,G) lookups of that bank can only retire with a returned credit.
  task automatic test_update_full();
    int banks [2];
    int index;
    start_run(RESULT_BUFFERS);
    set_update_lengths();
    banks = '{3, 0};
    foreach (banks[k]) begin
      for (int i = 0; i < 32; i++) add_late_star(banks[k], group_at(banks[k]));
      add_star(banks[k], group_at(banks[k]));
      for (int i = 0; i < 8; i++) add_sg_flow(banks[k], -1);
    end
    finish_set();

    foreach (banks[k]) begin
      clear_monitor_counts();
      for (int i = 0; i < 12; i++) offer(sg_flows[banks[k]][i % sg_flows[banks[k]].size()]);
      burst_and_stream(banks[k], 32);
      settle();
      check_request_words(star[banks[k]]);
      check_request_words(sg_flows[banks[k]]);
      $display("INFO full queue, bank %0d: at most %0d outstanding, %0d clocks full, %0d updates sent just after full, longest wait at the head %0d",
               banks[k], peak_queued[banks[k]], full_clocks[banks[k]], after_full[banks[k]], longest_wait[banks[k]]);
      if (peak_queued[banks[k]] != UPDATE_CREDITS)
        fail($sformatf("bench: the update queue of bank %0d never filled", banks[k]));
      if (after_full[banks[k]] == 0)
        fail($sformatf("bench: no (*,G) lookup of bank %0d retired behind a full queue", banks[k]));

      // one update in a stream of (S,G) hits waits for the bank's empty clock
      clear_monitor_counts();
      clear_request_words(star[banks[k]]);
      for (int i = 0; i < 100; i++) offer(sg_flows[banks[k]][i % sg_flows[banks[k]].size()]);
      offer(star[banks[k]][32]);
      for (int i = 0; i < 150; i++) offer(sg_flows[banks[k]][i % sg_flows[banks[k]].size()]);
      settle();
      check_request_words(star[banks[k]]);
      $display("INFO update in an (S,G) stream, bank %0d: waited %0d clocks at the head", banks[k], longest_wait[banks[k]]);
      if (longest_wait[banks[k]] < 17)
        fail($sformatf("bench: the update at bank %0d never waited for the empty clock", banks[k]));
    end
  endtask

  // TEST 5: TABLE_WRITE BETWEEN THE DECISION AND THE UPDATE
  // Held result credits keep the (*,G) lookup from retiring after its group probe has decided it, so
  // that the TABLE_WRITE reaches the bank before the update leaves the head.
  task automatic replace_before_update(request_t request, int release_offset);
    table_location_t location;
    logic [127:0] old_entry, new_entry;
    logic [31:0] rdata;
    bit error, aborted;
    int bank, word, index, setups_before;
    longint start, decided, written;
    outcome_t outcome;

    outcome = model.lookup(request);
    bank = int'(outcome.aging_bank);
    word = int'(outcome.aging_index);
    location.bank = bank;
    location.bucket = int'(bucket_hash(0, UPDATE_VRF, request.group, 0, 32'h0, 0));
    location.way = model.match_way(bank, location.bucket, 0, UPDATE_VRF, request.group, 0, 32'h0, 0);
    old_entry = model.table_entry[bank][location.bucket][location.way];
    new_entry = group_entry(UPDATE_VRF, 32'hEF00_0000 + 32'(release_offset), 0, 8'h00, 12'h321, 20'h54321);
    clear_word(bank, word);

    vif.receiver_hold = 1;
    for (int i = 0; i < 2 * RESULT_BUFFERS; i++) offer(fillers[i % fillers.size()]);
    offer_watched(request);
    wait (watched_index >= 0);
    start = last_accept_cycle;
    wait_clocks(60);
    decided = -1;
    foreach (resp_events[i]) if (resp_events[i].bank == bank && resp_events[i].clock > start) decided = resp_events[i].clock;
    if (decided < 0) fail($sformatf("bench: no group probe response at bank %0d", bank));
    if (last_update(bank, start) >= 0) fail("bench: the update left before the TABLE_WRITE");

    write_data(new_entry);
    setups_before = apb_setups;
    fork
      apb_access(1, ADDR_COMMAND, command_word(OP_TABLE_WRITE, bank, location.bucket, location.way), rdata, error, aborted);
      if (release_offset >= 0) begin
        wait (apb_setups > setups_before);
        wait_clocks(release_offset);
        vif.receiver_hold = 0;
      end
    join
    if (error || aborted) fail("TABLE_WRITE against a (*,G) update ended with an error");
    model.table_entry[bank][location.bucket][location.way] = new_entry;
    written = last_cfg(bank, CFG_TABLE_WRITE_OP, start);
    vif.receiver_hold = 0;
    settle();

    index = last_update(bank, start);
    if (index < 0) begin
      fail($sformatf("no update at bank %0d after the TABLE_WRITE", bank));
    end else begin
      if (updates[index].bucket != location.bucket || updates[index].way != location.way)
        fail($sformatf("update after a TABLE_WRITE names bucket %0d way %0d, the group probe found %0d %0d",
                       updates[index].bucket, updates[index].way, location.bucket, location.way));
      $display("INFO TABLE_WRITE at bank %0d: decided at %0d, table written at %0d, update written at %0d (release %0d)",
               bank, decided - start, written - start, updates[index].credit - 1 - start, release_offset);
      if (written > decided && written < updates[index].credit - 1) replaced_between++;
    end
    check_word(bank, word, "a TABLE_WRITE between the (*,G) decision and its update");
    table_check(bank, location.bucket, location.way);
    table_write(bank, location.bucket, location.way, old_entry);
  endtask

  int replaced_between;

  task automatic test_update_table_write();
    start_run(RESULT_BUFFERS);
    set_update_lengths();
    add_star(3, group_at(3));
    add_star(0, group_at(0));
    finish_set();
    replaced_between = 0;
    replace_before_update(star[3][0], -1);
    replace_before_update(star[0][0], -1);
    for (int offset = 24; offset <= 64; offset += 4) replace_before_update(star[3][0], offset);
    $display("INFO TABLE_WRITE against an update: %0d cases with the table written between decision and update",
             replaced_between);
    if (replaced_between < 2) fail("bench: too few TABLE_WRITEs between a decision and its update");
  endtask

  // TEST 6: rst_n WITH UPDATES IN FLIGHT
  // Each (*,G) entry of the burst is looked up once, so its bits tell whether its own update was
  // written. An update credited before the reset has written, and every other one must be dropped.
  task automatic test_update_reset();
    int first, dropped, credited, word, position, bank;
    logic [63:0] base [64];
    logic [63:0] sure [64];
    logic [63:0] possible [64];
    logic [63:0] seen;
    outcome_t outcome;
    update_t item;

    start_run(RESULT_BUFFERS);
    set_update_lengths();
    bank = 3;
    for (int i = 0; i < 24; i++) add_late_star(bank, group_at(bank));
    for (int i = 0; i < 8; i++) add_sg_flow(bank, -1);
    finish_set();

    clear_monitor_counts();
    for (int w = 0; w < 64; w++) base[w] = model.aging_word[bank][w];
    first = updates.size();
    kept_outcomes.delete();
    kept_cycles.delete();
    lost_outcomes.delete();
    keep_outcomes = 1;
    for (int i = 0; i < 12; i++) offer(sg_flows[bank][i % sg_flows[bank].size()]);
    burst_and_stream(bank, 24);
    credited = 0;
    for (int clocks = 0; clocks < 3000 && !(queued[bank].size() >= 6 && credited >= 2); clocks++) begin
      wait_clocks(1);
      credited = 0;
      for (int i = first; i < updates.size(); i++) if (updates[i].credit >= 0) credited++;
    end
    if (queued[bank].size() < 6) fail("bench: updates never queued before the reset");
    offers.delete();
    fork
      core_reset_pulse(core_reset_min);
      begin
        wait (vif.rst_n === 1'b0);
        offer(fillers[0]);
      end
    join
    keep_outcomes = 0;
    wait_core_ready();

    // what each word may hold
    for (int w = 0; w < 64; w++) begin
      sure[w] = base[w];
      possible[w] = base[w];
    end
    foreach (kept_outcomes[i]) begin
      if (kept_outcomes[i].aging_valid && int'(kept_outcomes[i].aging_bank) == bank &&
          kept_outcomes[i].result.status[1:0] == CODE_SG) begin
        sure[kept_outcomes[i].aging_index] |= kept_outcomes[i].aging_bits;
        possible[kept_outcomes[i].aging_index] |= kept_outcomes[i].aging_bits;
      end
    end
    foreach (lost_outcomes[i]) begin
      if (lost_outcomes[i].aging_valid && int'(lost_outcomes[i].aging_bank) == bank &&
          lost_outcomes[i].result.status[1:0] == CODE_SG)
        possible[lost_outcomes[i].aging_index] |= lost_outcomes[i].aging_bits;
    end
    dropped = 0;
    credited = 0;
    for (int i = first; i < updates.size(); i++) begin
      item = updates[i];
      if (item.bank != bank) continue;
      word = item.bucket / 4;
      position = 16 * (item.bucket % 4) + 2 * item.way;
      if (item.credit >= 0) begin
        credited++;
        sure[word][position] = 1'b1;
        possible[word][position] = 1'b1;
      end else if (item.dropped) begin
        dropped++;
      end
    end
    $display("INFO reset: %0d updates written before rst_n, %0d dropped in the queue, %0d results kept, %0d lookups lost",
             credited, dropped, kept_outcomes.size(), lost_outcomes.size());
    if (dropped < 3) fail("bench: fewer than three queued updates at the reset");

    // the first core access after the reset is this read; every word of the bank follows
    for (int w = 0; w < 64; w++) begin
      read_word(bank, w, seen);
      if ((seen & ~possible[w]) != 0 || (sure[w] & ~seen) != 0)
        fail($sformatf("aging word %0d of bank %0d reads %h after rst_n with updates queued, allowed from %h to %h", w,
                       bank, seen, sure[w], possible[w]));
      model.aging_word[bank][w] = seen;
    end

    // the credit counts are back at 8: the queue fills again and never overflows
    set_update_lengths();
    clear_monitor_counts();
    clear_request_words(star[bank]);
    for (int i = 0; i < 12; i++) offer(sg_flows[bank][i % sg_flows[bank].size()]);
    burst_and_stream(bank, 24);
    settle();
    check_request_words(star[bank]);
    $display("INFO after the reset: at most %0d updates outstanding at bank %0d", peak_queued[bank], bank);
    if (peak_queued[bank] != UPDATE_CREDITS)
      fail($sformatf("after rst_n the update queue of bank %0d held at most %0d, the credits are %0d", bank,
                     peak_queued[bank], UPDATE_CREDITS));
  endtask

  // TEST 7: LENGTH WRITE AND BIST WITH UPDATES QUEUED
  // The monitor checks that req_ready rises after the length write, and that the BIST starts at the
  // banks, only once every update has been credited.
  task automatic test_update_idle();
    int bank, queued_at_start;
    longint starts_before, rises_before;
    lengths_t glen;

    start_run(RESULT_BUFFERS);
    set_update_lengths();
    bank = 3;
    for (int i = 0; i < 24; i++) add_late_star(bank, group_at(bank));
    for (int i = 0; i < 8; i++) add_sg_flow(bank, -1);
    finish_set();

    // length write
    clear_monitor_counts();
    for (int i = 0; i < 12; i++) offer(sg_flows[bank][i % sg_flows[bank].size()]);
    burst_and_stream(bank, 24);
    wait_queued(bank, 4);
    rises_before = length_rises;
    glen = update_lengths;
    glen[0] = 8'h80 | 8'd31;
    length_write_under_traffic(ADDR_GROUP_LEN_LO, glen[3:0]);
    $display("INFO length write: %0d updates queued when req_ready dropped", queued_at_drop);
    if (queued_at_drop == 0) fail("bench: no update queued when the length write dropped req_ready");
    settle();
    if (length_rises == rises_before) fail("bench: req_ready never rose after the length write");
    check_request_words(star[bank]);
    set_update_lengths();

    // BIST
    clear_monitor_counts();
    clear_request_words(star[bank]);
    for (int i = 0; i < 12; i++) offer(sg_flows[bank][i % sg_flows[bank].size()]);
    burst_and_stream(bank, 24);
    wait_queued(bank, 4);
    queued_at_start = queued_total();
    starts_before = bist_starts;
    run_bist(1, 32'h2, 1);
    $display("INFO BIST: %0d updates queued when BIST_CTRL was written", queued_at_start);
    if (queued_at_start == 0) fail("bench: no update queued when BIST_CTRL was written");
    if (bist_starts == starts_before) fail("bench: no BIST start seen at the banks");
    settle();
    check_request_words(star[bank]);
  endtask

  // RUN
  virtual task automatic run_update_test(string name);
    case (name)
      "update_same_clock":  test_update_same_clock();
      "update_clear":       test_update_clear();
      "update_read":        test_update_read();
      "update_full":        test_update_full();
      "update_table_write": test_update_table_write();
      "update_reset":       test_update_reset();
      "update_idle":        test_update_idle();
      default:              stop_run($sformatf("unknown test %s", name));
    endcase
  endtask

  task run();
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "update_same_clock";
    random_seed(64'd1);
    if ($value$plusargs("seed=%d", seed)) random_seed(64'(seed));
    $display("INFO test %s, clk period %0.3f ns", test_name, clk_period / 1ns);
    results_seen = 0;
    bist_starts = 0;
    length_rise_checked = 0;
    drop_seen = 0;
    queued_at_drop = 0;
    length_rises = 0;
    for (int b = 0; b < 4; b++) begin
      last_credit[b] = -1000;
      full_until[b] = -1000;
      late_credits[b] = 0;
    end
    clear_monitor_counts();
    start_loops();
    fork
      update_monitor();
      begin
        #2ms;
        stop_run("watchdog: run longer than 2 ms");
      end
    join_none
    run_update_test(test_name);
    for (int b = 0; b < 4; b++)
      if (late_credits[b] != 0) $display("INFO %0d updates at bank %0d credited more than %0d clocks after they became the head",
                                         late_credits[b], b, HEAD_BOUND);
    finish_run();
  endtask

endclass
