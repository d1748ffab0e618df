class mfib_reset_tests extends mfib_update_tests;

  localparam logic [11:0] ROUTE_VRF = 12'h4C3;
  localparam int FAR_BANK = 3;
  localparam int READY_FIRST = 5;            // edges of rst_n high at which req_ready may rise
  localparam int READY_LAST = 6;
  localparam int BIST_BOUND = 4000;          // BIST_CTRL to done at idle, in clocks
  localparam int QUIET = 4000;               // clocks after a cut BIST, longer than a whole BIST
  localparam int AGING_BOUND = 280;          // result to its (*,G) update under traffic

  request_t routes [4];

  function new(virtual mfib_tb_if bus, virtual mfib_update_if link_bus, realtime period);
    super.new(bus, link_bus, period);
  endfunction

  // VERDICT LINES
  // These checks name their test, so that a failing run shows them apart from the bench's own.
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

  // OUTPUTS AFTER A RESET
  // Reported once a reset, at the first clock after rst_n in which req_ready or res_valid is unknown.
  task watch_outputs();
    bit reported;
    reported = 0;
    forever begin
      @(negedge vif.clk);
      #(clk_period / 4);
      if (vif.dut_rst_n !== 1'b1) begin
        reported = 0;
      end else if (!reported && high_edges > 0 && ($isunknown(vif.req_ready) || $isunknown(vif.res_valid))) begin
        reported = 1;
        fault($sformatf("req_ready %b res_valid %b at edge %0d after rst_n rose", vif.req_ready, vif.res_valid,
                        high_edges));
      end
    end
  endtask

  // The bench's loop fails a rise before the fifth edge, and this one a rise after the sixth.
  task automatic check_ready_rise(string when);
    int rise;
    rise = -1;
    wait (vif.dut_rst_n === 1'b1);
    while (high_edges < READY_LAST) begin
      @(negedge vif.clk);
      #(clk_period / 4);
      if (rise < 0 && vif.req_ready === 1'b1) rise = high_edges;
    end
    if (rise < 0) fault($sformatf("req_ready still low %0d edges after rst_n rose (%s)", READY_LAST, when));
    else if (rise < READY_FIRST) fault($sformatf("req_ready high at edge %0d after rst_n rose (%s)", rise, when));
    else $display("INFO req_ready high from edge %0d after rst_n rose (%s)", rise, when);
  endtask

  // BANK 3 AT THE RESET
  // Transfers at the far bank's ports that were still open when rst_n fell, for the set-up checks alone.
  int probes_open;
  int updates_open;
  int operations_open;
  int probes_at_reset;
  int updates_at_reset;
  int operations_at_reset;

  task bank_sampler();
    bit low;
    low = 0;
    forever begin
      @(negedge links.clk);
      #(clk_period / 4);
      if (vif.rst_n !== 1'b1) begin
        if (!low) begin
          probes_at_reset = probes_open;
          updates_at_reset = updates_open;
          operations_at_reset = operations_open;
        end
        low = 1;
        probes_open = 0;
        updates_open = 0;
        operations_open = 0;
        continue;
      end
      low = 0;
      if (links.probe_valid[FAR_BANK] === 1'b1) probes_open++;
      if (links.resp_valid[FAR_BANK] === 1'b1) probes_open--;
      if (links.upd_valid[FAR_BANK] === 1'b1) updates_open++;
      if (links.upd_credit[FAR_BANK] === 1'b1) updates_open--;
      if (links.cfg_valid[FAR_BANK] === 1'b1) operations_open++;
      if (links.cfg_ack[FAR_BANK] === 1'b1) operations_open--;
    end
  endtask

  // BIST AT IDLE
  task automatic bist_at_idle(string when);
    logic [31:0] status;
    longint start;
    write_register(ADDR_BIST_CTRL, 32'h1);
    start = cycle;
    do begin
      read_value(ADDR_BIST_STATUS, status);
      if (status[0] === 1'b1 && cycle - start > BIST_BOUND)
        fault_stop($sformatf("BIST still busy %0d clocks after BIST_CTRL (%s)", cycle - start, when));
    end while (status[0] === 1'b1);
    if (status !== 32'h2) fault($sformatf("BIST_STATUS %h after the BIST, expected 00000002 (%s)", status, when));
    $display("INFO BIST done %0d clocks after BIST_CTRL (%s)", cycle - start, when);
    model.clear_memories();
    written_filters.delete();
    installed.delete();
  endtask

  // ROUTES
  // One (*,G) route a bank, at group candidate 0 alone. A cut BIST leaves March words in every memory,
  // so the model is cleared and each route's filter word and entry are written whole. The other ways of
  // a bucket then hold all ones or all zeros, which match no group probe and pass their parity check.
  table_location_t route_at [4];

  task automatic build_routes();
    lengths_t lengths;
    logic [31:0] group;
    logic [127:0] entry;

    lengths = '0;
    lengths[0] = 8'h80 | 8'd32;
    set_lengths(lengths, '0);
    model.clear_memories();
    written_filters.delete();
    installed.delete();
    for (int b = 0; b < 4; b++) begin
      group = pick_address(0, 8'd229, ROUTE_VRF, lengths[0], 0, b);
      entry = group_entry(ROUTE_VRF, group, 0, 8'h00, 12'(random32()), 20'(random32()));
      route_at[b] = '{b, entry_bucket(entry), random_below(8)};
      table_write(b, route_at[b].bucket, route_at[b].way, entry);
      model.filter_mark(0, 0, ROUTE_VRF, group);
      routes[b] = make_request(ROUTE_VRF, group, 32'h0, 12'h0);
    end
    flush_filters();
    for (int b = 0; b < 4; b++) begin
      routes[b] = matching_request(ROUTE_VRF, routes[b].group, 32'h0);
      require(routes[b], 4'h1, 1, $sformatf("route in bank %0d", b));
    end
  endtask

  task automatic read_entry(table_location_t location, output logic [127:0] seen);
    logic [31:0] word;
    command(OP_TABLE_READ, location.bank, location.bucket, location.way);
    for (int i = 0; i < 4; i++) begin
      read_value(ADDR_DATA0 + 16'(4 * i), word);
      seen[32 * i +: 32] = word;
    end
  endtask

  // Each route's entry is read back and looked up alone, then the four routes go in a burst.
  task automatic check_routes(string when);
    logic [127:0] seen;
    longint latency;
    outcome_t outcome;
    int errors_before;

    for (int b = 0; b < 4; b++) begin
      read_entry(route_at[b], seen);
      if (seen !== model.table_entry[b][route_at[b].bucket][route_at[b].way])
        fault($sformatf("route entry of bank %0d reads %h, expected %h (%s)", b, seen,
                        model.table_entry[b][route_at[b].bucket][route_at[b].way], when));
    end
    for (int b = 0; b < 4; b++) begin
      errors_before = errors;
      lone_lookup(routes[b], latency, outcome);
      if (errors != errors_before) fault($sformatf("lookup of the route in bank %0d gave a wrong result (%s)", b, when));
    end
    errors_before = errors;
    for (int i = 0; i < 16; i++) offer(routes[i % 4]);
    drain();
    if (errors != errors_before) fault($sformatf("a burst of the four routes gave wrong results (%s)", when));
  endtask

  // POWER-UP
  task automatic power_up();
    vif.rst_n = 1'b0;
    vif.presetn = 1'b0;
    vif.receiver_buffers = RESULT_BUFFERS;
    vif.receiver_hold = 0;
    core_reset_model();
    forget_data();
    #(core_reset_min + 20ns);
    vif.presetn = 1'b1;
    #7ns;
    release_core_reset();
    fork
      check_ready_rise("power-up");
      begin
        repeat (APB_RESET_EDGES) @(posedge vif.pclk);
        wait_core_ready();
      end
    join
    checking = 1;
    read_register(ADDR_ID, ID_VALUE);
    bist_at_idle("power-up");
  endtask

  // BIST CUT BY rst_n
  // A negative count cuts the BIST while it waits for lookups that the receiver holds, before any
  // controller has started. Otherwise rst_n falls that many clocks after the BIST_CTRL write. Every
  // controller must stop, so the words written after the reset keep their value and req_ready stays high.
  task automatic bist_cut(int clocks);
    string when;
    logic [31:0] status;
    longint start, ready_before;

    when = clocks < 0 ? "BIST cut in its wait" : $sformatf("BIST cut %0d clocks after BIST_CTRL", clocks);
    if (clocks < 0) begin
      vif.receiver_hold = 1;
      for (int i = 0; i < 16; i++) offer(routes[i % 4]);
      wait (offers.size() == 0);
      wait_clocks(20);
    end
    write_register(ADDR_BIST_CTRL, 32'h1);
    start = cycle;
    read_value(ADDR_BIST_STATUS, status);
    if (status[0] !== 1'b1) fault($sformatf("bench: BIST_STATUS %h after BIST_CTRL, not busy", status));
    wait (cycle >= start + (clocks < 0 ? 200 : clocks));
    fork
      core_reset_pulse(core_reset_min);
      begin
        wait (vif.rst_n === 1'b0);
        vif.receiver_hold = 0;
      end
    join
    fork
      check_ready_rise(when);
      wait_core_ready();
    join

    // the first core access after the reset
    read_value(ADDR_BIST_STATUS, status);
    if (status !== 32'h0) fault($sformatf("BIST_STATUS %h, expected 00000000 (%s)", status, when));

    build_routes();
    check_routes({when, ", at once"});
    ready_before = ready_high_count;
    wait_clocks(QUIET);
    if (ready_high_count - ready_before < QUIET - 1)
      fault($sformatf("req_ready low in %0d of %0d idle clocks (%s)", QUIET - (ready_high_count - ready_before), QUIET,
                      when));
    check_routes({when, ", 4000 idle clocks later"});

    // software starts the BIST again, which leaves every word zero
    bist_at_idle({when, ", again"});
    check_routes({when, ", after the BIST again"});
  endtask

  // rst_n WITH TRAFFIC AT BANK 3
  // Lookups of bank 3 run into the reset with (*,G) updates queued there and a TABLE_WRITE to the bank
  // on its way. Requests are offered while rst_n is low, so that the first is accepted in the first clock
  // of req_ready, and the first core access after the reset reads the way that the write names.
  function automatic logic [127:0] spare_entry();
    logic [127:0] entry;
    entry = {random32(), random32(), random32(), random32()};
    entry[126] = 1'b1;
    entry[123:112] = 12'hFFF;
    entry[1:0] = 2'b00;
    return with_parity(entry);
  endfunction

  task automatic traffic_cut();
    table_location_t spare;
    logic [127:0] old_entry, new_entry, seen;
    logic [63:0] base [64];
    logic [63:0] sure [64];
    logic [63:0] possible [64];
    logic [63:0] word;
    logic [31:0] rdata;
    bit error, aborted;
    longint reset_cycle, accepted_before;
    int setups_before, errors_before;
    string when;

    when = "rst_n with traffic at bank 3";
    set_update_lengths();
    for (int i = 0; i < 24; i++) add_late_star(FAR_BANK, group_at(FAR_BANK));
    for (int i = 0; i < 8; i++) add_sg_flow(FAR_BANK, -1);
    finish_set();
    spare.bank = FAR_BANK;
    do begin
      spare.bucket = random_below(256);
      spare.way = model.free_way(FAR_BANK, spare.bucket);
    end while (spare.way < 0);
    old_entry = spare_entry();
    new_entry = spare_entry();
    table_write(spare.bank, spare.bucket, spare.way, old_entry);
    write_data(new_entry);
    for (int w = 0; w < 64; w++) base[w] = model.aging_word[FAR_BANK][w];

    // traffic, then the write and the reset
    kept_outcomes.delete();
    kept_cycles.delete();
    lost_outcomes.delete();
    keep_outcomes = 1;
    for (int i = 0; i < 12; i++) offer(sg_flows[FAR_BANK][i % sg_flows[FAR_BANK].size()]);
    burst_and_stream(FAR_BANK, 24);
    for (int clocks = 0; clocks < 3000 && updates_open < 4; clocks++) wait_clocks(1);
    setups_before = apb_setups;
    fork
      apb_access(1, ADDR_COMMAND, command_word(OP_TABLE_WRITE, spare.bank, spare.bucket, spare.way), rdata, error,
                 aborted);
      begin
        wait (apb_setups > setups_before);
        #(2 * PCLK_PERIOD + 3ns);
        reset_cycle = cycle;
        core_reset_pulse(core_reset_min);
        check_ready_rise(when);
      end
      begin
        wait (vif.rst_n === 1'b0);
        offers.delete();
        offer(star[FAR_BANK][0]);
        offer(sg_flows[FAR_BANK][0]);
        wait (vif.dut_rst_n === 1'b0);
        wait (vif.dut_rst_n === 1'b1);
        wait (vif.req_ready === 1'b1);
        accepted_before = accepted_total;
        @(negedge vif.clk);
        #(clk_period / 4);
        if (accepted_total != accepted_before + 1)
          fault("bench: the first request after rst_n was not accepted in the first clock of req_ready");
      end
    join
    keep_outcomes = 0;
    forget_data();
    $display("INFO at rst_n: %0d probes, %0d updates and %0d configuration operations open at bank 3",
             probes_at_reset, updates_at_reset, operations_at_reset);
    if (probes_at_reset == 0) fault("bench: no probe open at bank 3 when rst_n fell");
    if (updates_at_reset == 0) fault("bench: no update open at bank 3 when rst_n fell");
    if (aborted) fault("bench: the TABLE_WRITE across rst_n was aborted");

    // the first core access after the reset
    wait_core_ready();
    read_entry(spare, seen);
    $display("INFO TABLE_WRITE across rst_n: pslverr %b, the way holds the %s entry", error,
             seen === new_entry ? "new" : (seen === old_entry ? "old" : "wrong"));
    if (seen !== old_entry && seen !== new_entry)
      fault($sformatf("way %0d of bucket %0d of bank 3 reads %h, neither the old entry %h nor the new %h (%s)",
                      spare.way, spare.bucket, seen, old_entry, new_entry, when));
    else if (!error && seen !== new_entry)
      fault("TABLE_WRITE across rst_n completed without pslverr, but bank 3 holds the old entry");
    model.table_entry[spare.bank][spare.bucket][spare.way] = seen;
    new_entry = spare_entry();
    table_write(spare.bank, spare.bucket, spare.way, new_entry);
    read_entry(spare, seen);
    if (seen !== new_entry)
      fault($sformatf("way %0d of bucket %0d of bank 3 reads %h after a TABLE_WRITE, expected %h (%s)", spare.way,
                      spare.bucket, seen, new_entry, when));

    // aging bits within the bounds of a reset in traffic
    for (int w = 0; w < 64; w++) begin
      sure[w] = base[w];
      possible[w] = base[w];
    end
    foreach (kept_outcomes[i]) begin
      if (!kept_outcomes[i].aging_valid || int'(kept_outcomes[i].aging_bank) != FAR_BANK) continue;
      possible[kept_outcomes[i].aging_index] |= kept_outcomes[i].aging_bits;
      if (kept_outcomes[i].result.status[1:0] == CODE_SG || kept_cycles[i] + AGING_BOUND < reset_cycle)
        sure[kept_outcomes[i].aging_index] |= kept_outcomes[i].aging_bits;
    end
    foreach (lost_outcomes[i]) begin
      if (lost_outcomes[i].aging_valid && int'(lost_outcomes[i].aging_bank) == FAR_BANK &&
          lost_outcomes[i].result.status[1:0] == CODE_SG)
        possible[lost_outcomes[i].aging_index] |= lost_outcomes[i].aging_bits;
    end
    for (int w = 0; w < 64; w++) begin
      read_word(FAR_BANK, w, word);
      if ((word & ~possible[w]) != 0 || (sure[w] & ~word) != 0)
        fault($sformatf("aging word %0d of bank 3 reads %h, allowed from %h to %h (%s)", w, word, sure[w], possible[w],
                        when));
      model.aging_word[FAR_BANK][w] = word;
    end

    // the bank's queues and credits work as before: every update of a burst is written in time
    set_update_lengths();
    for (int w = 0; w < 64; w++) if (model.aging_word[FAR_BANK][w] != 0) aging_clear(FAR_BANK, w, '1);
    errors_before = errors;
    for (int i = 0; i < 24; i++) offer(star[FAR_BANK][i]);
    for (int i = 0; i < 96; i++) offer(sg_flows[FAR_BANK][i % sg_flows[FAR_BANK].size()]);
    drain();
    wait (cycle >= last_result_cycle + SETTLE);
    if (errors != errors_before) fault($sformatf("lookups of bank 3 gave wrong results (%s)", when));
    for (int w = 0; w < 64; w++) begin
      read_word(FAR_BANK, w, word);
      if (word !== model.aging_word[FAR_BANK][w])
        fault($sformatf("aging word %0d of bank 3 reads %h %0d clocks after the last result, expected %h (%s)", w, word,
                        SETTLE, model.aging_word[FAR_BANK][w], when));
    end
  endtask

  // TEST
  task automatic test_reset_banks();
    int cuts [$];
    power_up();
    build_routes();
    check_routes("power-up");
    cuts = '{-1, 150, 1300, 2450};
    foreach (cuts[i]) bist_cut(cuts[i]);
    traffic_cut();
  endtask

  // RUN
  task run();
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "reset_banks";
    random_seed(64'd1);
    if ($value$plusargs("seed=%d", seed)) random_seed(64'(seed));
    $display("INFO test %s, clk period %0.3f ns", test_name, clk_period / 1ns);
    start_loops();
    fork
      watch_outputs();
      bank_sampler();
      begin
        #2ms;
        stop_run("watchdog: run longer than 2 ms");
      end
    join_none
    if (test_name == "reset_banks") test_reset_banks();
    else stop_run($sformatf("unknown test %s", test_name));
    finish_run();
  endtask

endclass
