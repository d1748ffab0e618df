class mfib_tb_env;

  localparam realtime PCLK_PERIOD = 10.0ns;
  localparam int RACE_MARGIN = 200;         // clocks, longer than any lookup can stay in flight
  localparam int MAX_ALTERNATIVES = 16;
  localparam int RESULT_BUFFERS = 9;        // one result a clock over the 9-clock credit loop
  localparam int SLOTS = 64;                // lookups in flight

  localparam realtime LENGTH_ACK_LIMIT = 5 * PCLK_PERIOD;  // req_ready rise to length write completion

  // The first access after presetn goes out at the falling edge after the fourth rising edge of
  // pclk with presetn high, the earliest that the master may raise psel.
  localparam int APB_RESET_EDGES = 4;

  virtual mfib_tb_if vif;
  mfib_model model;
  realtime clk_period;
  realtime core_reset_min;
  realtime apb_reset_min;

  // RUN STATE
  string   test_name;
  int      errors;
  int      max_errors;
  longint  cycle;                 // rising edges of clk so far
  int      low_edges;
  int      high_edges;
  bit      checking;              // first reset done
  bit      reset_rule_failed;
  realtime core_rise_time;
  longint  ready_high_count;
  longint  lost_lookups;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t %s", $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void stop_run(string message);
    $display("ERROR %0t %s", $realtime, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  task count_edges();
    forever begin
      @(posedge vif.clk);
      cycle++;
      if (vif.dut_rst_n !== 1'b1) begin
        low_edges++;
        high_edges = 0;
      end else begin
        high_edges++;
        low_edges = 0;
      end
    end
  endtask

  // EXPECTED RESULTS
  typedef struct {
    request_t request;
    outcome_t alternative [MAX_ALTERNATIVES];
    int       count;
    longint   accept_cycle;
    realtime  accept_time;
  } expected_t;

  expected_t expected [$];
  longint    accepted_total;
  longint    results_total;
  longint    last_progress_cycle;
  longint    last_result_cycle;
  longint    last_latency;
  outcome_t  last_outcome;

  // measurement window
  bit        window_open;
  longint    window_start;
  longint    window_end;
  longint    window_accepted;
  longint    window_probes;
  longint    window_mix [MAX_PROBES + 1];     // lookups by probe count
  longint    window_star_g;
  longint    window_bank_probes [4];
  longint    window_updates [4];              // (*,G) aging updates by bank

  // length writes
  bit          length_write_active;
  bit          length_write_done;       // access over, closed at the next clk sample
  bit          length_write_error;
  bit          length_write_reset;
  bit          length_write_held;       // req_ready already low at the setup
  bit          length_write_dropped;
  bit          length_write_rose;
  bit          length_write_late_accept;
  logic [15:0] length_write_addr;
  logic [31:0] length_write_value;
  realtime     length_write_setup_time;
  realtime     length_write_drop_time;
  realtime     length_write_rise_time;
  realtime     length_write_end;
  longint      length_write_accepted;  // lookups accepted while the write was on the bus
  longint      length_write_epoch;
  longint      core_resets;

  // ordering cases with more than one allowed outcome
  bit        table_race;
  realtime   table_race_end;
  int        race_bank;
  int        race_bucket;
  int        race_way;
  logic [127:0] race_old_entry;
  logic [127:0] race_new_entry;
  bit        filter_race;
  realtime   filter_race_start;
  realtime   filter_race_end;
  int        race_filter;
  longint    ambiguous_results;

  // outcomes kept for the aging bounds around a core reset in traffic
  bit        keep_outcomes;
  outcome_t  kept_outcomes [$];
  longint    kept_cycles [$];
  outcome_t  lost_outcomes [$];

  // one request whose acceptance and result a test waits for
  logic [15:0] watched_tag;
  longint      watched_index;       // results due before its own, -1 until it is accepted
  longint      watched_result_cycle;

  function automatic void add_alternative(ref expected_t item, input outcome_t outcome);
    for (int i = 0; i < item.count; i++) begin
      if (item.alternative[i] == outcome) return;
    end
    if (item.count == MAX_ALTERNATIVES) begin
      fail("bench: too many allowed outcomes for one lookup");
      return;
    end
    item.alternative[item.count] = outcome;
    item.count++;
  endfunction

  function automatic void expect_lookup(request_t request, longint accept_cycle, realtime accept_time);
    expected_t item;
    logic [127:0] saved;

    item.request = request;
    item.count = 0;
    item.accept_cycle = accept_cycle;
    item.accept_time = accept_time;

    // length write in progress
    if (length_write_active && !length_write_done) length_write_accepted++;
    if (length_write_active && length_write_dropped && !length_write_rose && !length_write_reset &&
        !length_write_late_accept) begin
      fail($sformatf("lookup accepted after req_ready dropped at %0t for a length write and before it rose again",
                     length_write_drop_time));
      length_write_late_accept = 1;
    end

    if (table_race && accept_time < table_race_end) begin
      saved = model.table_entry[race_bank][race_bucket][race_way];
      model.table_entry[race_bank][race_bucket][race_way] = race_new_entry;
      add_alternative(item, model.lookup(request));
      model.table_entry[race_bank][race_bucket][race_way] = race_old_entry;
      add_alternative(item, model.lookup(request));
      model.table_entry[race_bank][race_bucket][race_way] = saved;
    end else if (filter_race && accept_time >= filter_race_start && accept_time < filter_race_end) begin
      add_alternative(item, model.lookup(request));
      add_alternative(item, model.lookup_with(request, model.group_lengths, model.source_lengths, 16'(1 << race_filter)));
    end else begin
      add_alternative(item, model.lookup(request));
    end

    if (request.tag == watched_tag && watched_index < 0) watched_index = accepted_total - lost_lookups;
    if (expected.size() == 0) last_progress_cycle = cycle;
    expected.push_back(item);
    accepted_total++;
    if (window_open && accept_cycle >= window_start && accept_cycle < window_end) begin
      window_accepted++;
      window_probes += item.alternative[0].probes;
      window_mix[item.alternative[0].probes]++;
      for (int b = 0; b < 4; b++) window_bank_probes[b] += model.last_bank_probes[b];
      if (item.alternative[0].result.status[1:0] == CODE_STAR_G) begin
        window_star_g++;
        window_updates[item.alternative[0].aging_bank]++;
      end
    end
  endfunction

  function automatic string describe(result_t result);
    return $sformatf("tag %h pointer %h iif %h status %h", result.tag, result.pointer, result.iif, result.status);
  endfunction

  function automatic void check_result();
    expected_t item;
    result_t seen;
    bit matched;

    seen.tag = vif.res_tag;
    seen.pointer = vif.res_pointer;
    seen.iif = vif.res_iif;
    seen.status = vif.res_status;
    if (watched_index >= 0 && results_total == watched_index) watched_result_cycle = cycle;
    results_total++;
    last_progress_cycle = cycle;
    last_result_cycle = cycle;
    if (expected.size() == 0) begin
      fail($sformatf("result with no lookup outstanding: %s", describe(seen)));
      return;
    end
    item = expected.pop_front();
    matched = 0;
    for (int i = 0; i < item.count && !matched; i++) begin
      if (item.alternative[i].result === seen) begin
        matched = 1;
        model.apply_aging(item.alternative[i]);
        last_outcome = item.alternative[i];
        if (keep_outcomes) begin
          kept_outcomes.push_back(item.alternative[i]);
          kept_cycles.push_back(cycle);
        end
      end
    end
    if (item.count > 1) ambiguous_results++;
    if (!matched) begin
      fail($sformatf("result %s, expected %s (%0d allowed), request vrf %h group %h source %h iif %h",
                     describe(seen), describe(item.alternative[0].result), item.count,
                     item.request.vrf, item.request.group, item.request.source, item.request.iif));
      last_outcome = item.alternative[0];
    end
    last_latency = cycle - item.accept_cycle;
  endfunction

  // REQUEST DRIVER
  typedef struct {
    request_t request;
    longint   not_before;          // earliest accepting edge
  } offer_t;

  offer_t   offers [$];
  int       traffic_interval;      // 0: no generated traffic
  longint   last_accept_cycle;
  logic [31:0] junk;
  logic [15:0] next_tag;

  typedef struct {
    request_t request;
    int       probes;
  } flow_t;

  flow_t    flows [$];
  int       flow_cursor;
  int       rpf_cursor;

  function automatic flow_t make_flow(request_t request, int probes);
    flow_t flow;
    flow.request = request;
    flow.probes = probes;
    return flow;
  endfunction

  function automatic offer_t next_flow_offer();
    offer_t offer;
    if (mix_block_size != 0) begin
      offer.request = flows[next_mixed_flow()].request;
    end else begin
      offer.request = flows[flow_cursor].request;
      flow_cursor = (flow_cursor + 1) % flows.size();
    end
    offer.request.tag = next_tag++;
    // every seventh lookup arrives on the wrong interface
    rpf_cursor++;
    if (rpf_cursor % 7 == 0) offer.request.iif = offer.request.iif ^ 12'h5A5;
    offer.not_before = last_accept_cycle + traffic_interval;
    return offer;
  endfunction

  task core_loop();
    forever begin
      @(negedge vif.clk);

      // reset rules, reported once a reset
      if (checking && !reset_rule_failed) begin
        if (vif.dut_rst_n !== 1'b1 && low_edges >= 5 && (vif.req_ready !== 1'b0 || vif.res_valid !== 1'b0)) begin
          fail($sformatf("req_ready %b res_valid %b at edge %0d of rst_n", vif.req_ready, vif.res_valid, low_edges));
          reset_rule_failed = 1;
        end
        if (vif.dut_rst_n === 1'b1 && high_edges <= 4 && vif.req_ready !== 1'b0) begin
          fail("req_ready high within 4 edges of the end of rst_n");
          reset_rule_failed = 1;
        end
      end
      if (vif.dut_rst_n === 1'b1 && high_edges > 4) reset_rule_failed = 0;

      // length write: the lengths change where req_ready rises after the drop
      if (length_write_active) begin
        if (vif.rst_n !== 1'b1 || vif.dut_rst_n !== 1'b1 || length_write_epoch != core_resets)
          length_write_reset = 1;
        if (!length_write_dropped && vif.req_ready === 1'b0) begin
          length_write_dropped = 1;
          length_write_drop_time = $realtime;
        end else if (length_write_dropped && !length_write_rose && vif.req_ready === 1'b1) begin
          length_write_rose = 1;
          length_write_rise_time = $realtime;
          if (!length_write_reset) model.write_lengths(length_write_addr, length_write_value);
        end
        if (length_write_done) length_write_close();
      end

      // results
      if (vif.rst_n !== 1'b1) begin
        if (keep_outcomes) foreach (expected[i]) lost_outcomes.push_back(expected[i].alternative[0]);
        lost_lookups += expected.size();
        expected.delete();
      end else if (checking) begin
        if ($isunknown(vif.res_valid) || $isunknown(vif.req_ready)) fail("res_valid or req_ready unknown");
        if (vif.res_valid === 1'b1) check_result();
        if (expected.size() != 0 && !vif.receiver_hold && cycle - last_progress_cycle > 4000)
          stop_run($sformatf("no result for 4000 clocks with %0d lookups outstanding", expected.size()));
      end
      if (vif.req_ready === 1'b1) ready_high_count++;

      // requests
      if (offers.size() == 0 && traffic_interval != 0 && flows.size() != 0) offers.push_back(next_flow_offer());
      junk = junk * 32'd1103515245 + 32'd12345;
      if (offers.size() != 0 && cycle + 1 >= offers[0].not_before) begin
        vif.req_valid = 1'b1;
        vif.req_vrf = offers[0].request.vrf;
        vif.req_group = offers[0].request.group;
        vif.req_source = offers[0].request.source;
        vif.req_iif = offers[0].request.iif;
        vif.req_tag = offers[0].request.tag;
        if (vif.rst_n === 1'b1 && vif.req_ready === 1'b1 && checking) begin
          expect_lookup(offers[0].request, cycle + 1, $realtime + clk_period / 2);
          last_accept_cycle = cycle + 1;
          void'(offers.pop_front());
        end
      end else begin
        vif.req_valid = 1'b0;
        vif.req_vrf = junk[11:0];
        vif.req_group = {junk[15:0], junk[31:16]};
        vif.req_source = junk;
        vif.req_iif = junk[23:12];
        vif.req_tag = junk[31:16];
      end
    end
  endtask

  task automatic offer(request_t request, longint not_before = 0);
    offer_t item;
    item.request = request;
    item.request.tag = next_tag++;
    item.not_before = not_before;
    offers.push_back(item);
  endtask

  task automatic wait_clocks(int count);
    repeat (count) @(negedge vif.clk);
  endtask

  task automatic drain();
    wait (offers.size() == 0 && (traffic_interval == 0 || flows.size() == 0));
    wait (expected.size() == 0);
    wait_clocks(2);
  endtask

  task automatic stop_traffic();
    traffic_interval = 0;
    offers.delete();
    wait_clocks(1);
  endtask

  // sends one lookup alone and returns its latency
  task automatic lone_lookup(request_t request, output longint latency, output outcome_t outcome);
    wait_clocks(2);
    offer(request);
    wait (offers.size() == 0);
    wait (expected.size() == 0);
    latency = last_latency;
    outcome = last_outcome;
    wait_clocks(40);
  endtask

  // queues a request and makes it the watched one
  task automatic offer_watched(request_t request);
    watched_tag = next_tag;
    watched_index = -1;
    offer(request);
  endtask

  task automatic wait_watched_result();
    wait (watched_index >= 0 && results_total > watched_index);
  endtask

  // APB MASTER
  typedef struct packed {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
  } apb_item_t;

  apb_item_t   apb_queue [$];
  int          apb_started;
  int          apb_done;
  logic [31:0] apb_rdata;
  bit          apb_error;
  bit          apb_aborted;
  int          apb_waits;
  realtime     apb_end_time;
  int          apb_setups;
  realtime     apb_setup_time;
  realtime     apb_allowed_time;      // fourth rising pclk edge with presetn high
  apb_item_t   apb_current;
  bit          apb_finished;

  // Drives at the falling edge of pclk and samples 0.5 ns before the rising edge. The next item
  // starts at the falling edge right after a completion, so back-to-back calls run at peak rate.
  task apb_loop();
    vif.psel = 1'b0;
    vif.penable = 1'b0;
    vif.pwrite = 1'b0;
    vif.paddr = '0;
    vif.pwdata = '0;
    forever begin
      @(negedge vif.pclk);
      if (apb_queue.size() == 0 || vif.presetn !== 1'b1) begin
        vif.psel = 1'b0;
        vif.penable = 1'b0;
      end else begin
        apb_current = apb_queue.pop_front();
        vif.psel = 1'b1;
        vif.penable = 1'b0;
        vif.pwrite = apb_current.write;
        vif.paddr = apb_current.addr;
        vif.pwdata = apb_current.write ? apb_current.data : junk;
        apb_setups++;
        apb_setup_time = $realtime;
        if (apb_current.write && length_register(apb_current.addr)) length_write_begin();
        apb_aborted = 1'b0;
        apb_error = 1'b0;
        apb_rdata = '0;
        apb_waits = 0;
        apb_finished = 1'b0;
        #(PCLK_PERIOD / 2 - 0.5ns);
        if (vif.presetn !== 1'b1) apb_aborted = 1'b1;
        while (!apb_aborted && !apb_finished) begin
          @(negedge vif.pclk);
          vif.penable = 1'b1;
          #(PCLK_PERIOD / 2 - 0.5ns);
          if (vif.presetn !== 1'b1) begin
            apb_aborted = 1'b1;
          end else if (vif.pready === 1'b1) begin
            apb_rdata = vif.prdata;
            apb_error = vif.pslverr;
            apb_finished = 1'b1;
          end else begin
            apb_waits++;
            if (apb_waits > 2000) stop_run($sformatf("APB access to %h without pready", apb_current.addr));
          end
        end
        if (apb_aborted) begin
          vif.psel = 1'b0;
          vif.penable = 1'b0;
        end
        apb_end_time = $realtime + 0.5ns;
        if (apb_current.write && length_register(apb_current.addr)) length_write_complete();
        apb_done++;
      end
    end
  endtask

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int ticket;
    apb_item_t item;
    item.write = write;
    item.addr = addr;
    item.data = data;
    ticket = apb_started;
    apb_started++;
    apb_queue.push_back(item);
    wait (apb_done > ticket);
    rdata = apb_rdata;
    error = apb_error;
    aborted = apb_aborted;
  endtask

  function automatic bit pclk_register(logic [15:0] addr);
    logic [15:0] word;
    word = {addr[15:2], 2'b00};
    return word == ADDR_ID || word == ADDR_STATUS || (word >= ADDR_DATA0 && word <= ADDR_DATA3);
  endfunction

  task automatic write_register(logic [15:0] addr, logic [31:0] data, bit expect_error = 0);
    logic [31:0] rdata;
    bit error, aborted;
    apb_access(1, addr, data, rdata, error, aborted);
    if (aborted) forget_data();
    else if (!error && addr[15:4] == 12'h001) begin
      data_shadow[addr[3:2]] = data;
      data_known[addr[3:2]] = 1;
    end
    if (aborted) fail($sformatf("APB write %h aborted", addr));
    else if (error !== expect_error)
      fail($sformatf("APB write %h data %h: pslverr %b, expected %b", addr, data, error, expect_error));
    if (pclk_register(addr) && apb_waits != 0) fail($sformatf("APB write %h: %0d wait states", addr, apb_waits));
  endtask

  task automatic read_register(logic [15:0] addr, logic [31:0] expected_data, bit expect_error = 0,
                               logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] rdata;
    bit error, aborted;
    apb_access(0, addr, 32'h0, rdata, error, aborted);
    if (aborted) fail($sformatf("APB read %h aborted", addr));
    else if (error !== expect_error)
      fail($sformatf("APB read %h: pslverr %b, expected %b", addr, error, expect_error));
    else if (!expect_error && (rdata & mask) !== (expected_data & mask))
      fail($sformatf("APB read %h: %h, expected %h", addr, rdata, expected_data));
    if (pclk_register(addr) && apb_waits != 0) fail($sformatf("APB read %h: %0d wait states", addr, apb_waits));
  endtask

  task automatic read_value(logic [15:0] addr, output logic [31:0] data);
    bit error, aborted;
    apb_access(0, addr, 32'h0, data, error, aborted);
    if (aborted || error) fail($sformatf("APB read %h: pslverr %b aborted %b", addr, error, aborted));
  endtask

  // CORE ACCESS TASKS
  function automatic logic [31:0] command_word(logic [3:0] op, int target, int index, int way);
    return {13'h0, 3'(way), 8'(index), 4'(target), op};
  endfunction

  // DATA words that already hold the value are not written again
  logic [31:0] data_shadow [4];
  bit          data_known [4];

  function void forget_data();
    for (int i = 0; i < 4; i++) data_known[i] = 0;
  endfunction

  task automatic write_data(logic [127:0] value, int words = 4);
    for (int i = 0; i < words; i++) begin
      if (!data_known[i] || data_shadow[i] !== value[32 * i +: 32])
        write_register(ADDR_DATA0 + 16'(4 * i), value[32 * i +: 32]);
    end
  endtask

  task automatic check_data(logic [127:0] value, int words = 4);
    for (int i = 0; i < words; i++) read_register(ADDR_DATA0 + 16'(4 * i), value[32 * i +: 32]);
  endtask

  task automatic command(logic [3:0] op, int target, int index, int way = 0, bit expect_error = 0);
    write_register(ADDR_COMMAND, command_word(op, target, index, way), expect_error);
    if (op == OP_TABLE_READ || op == OP_FILTER_READ || op == OP_AGING_READ) forget_data();
  endtask

  task automatic table_write(int bank, int bucket, int way, logic [127:0] entry);
    write_data(entry);
    command(OP_TABLE_WRITE, bank, bucket, way);
    model.table_entry[bank][bucket][way] = entry;
  endtask

  task automatic table_check(int bank, int bucket, int way);
    command(OP_TABLE_READ, bank, bucket, way);
    check_data(model.table_entry[bank][bucket][way]);
  endtask

  task automatic filter_write(int filter, int index, logic [63:0] word);
    write_data({64'h0, word}, 2);
    command(OP_FILTER_WRITE, filter, index);
    model.filter_word[filter][index] = word;
    model.filter_dirty[filter][index] = 0;
  endtask

  task automatic filter_check(int filter, int index);
    command(OP_FILTER_READ, filter, index);
    check_data({64'h0, model.filter_word[filter][index]}, 2);
  endtask

  task automatic aging_check(int bank, int index);
    command(OP_AGING_READ, bank, index);
    check_data({64'h0, model.aging_word[bank][index]}, 2);
  endtask

  task automatic aging_clear(int bank, int index, logic [63:0] mask);
    write_data({64'h0, mask}, 2);
    command(OP_AGING_CLEAR, bank, index);
    model.aging_word[bank][index] &= ~mask;
  endtask

  typedef struct {
    int filter;
    int index;
  } filter_location_t;

  typedef struct {
    int bank;
    int bucket;
    int way;
  } table_location_t;

  filter_location_t written_filters [$];
  table_location_t  installed [$];

  task automatic flush_filters();
    for (int f = 0; f < 16; f++) begin
      for (int k = 0; k < 256; k++) begin
        if (model.filter_dirty[f][k]) begin
          filter_write(f, k, model.filter_word[f][k]);
          written_filters.push_back('{f, k});
        end
      end
    end
  endtask

  task automatic install(logic [127:0] entry, output table_location_t location);
    location.bank = entry_bank(entry);
    location.bucket = entry_bucket(entry);
    location.way = model.free_way(location.bank, location.bucket);
    if (location.way < 0) begin
      fail($sformatf("bench: bucket %0d of bank %0d is full", location.bucket, location.bank));
      location.way = 7;
    end
    table_write(location.bank, location.bucket, location.way, entry);
    installed.push_back(location);
  endtask

  task automatic install_entry(logic [127:0] entry);
    table_location_t location;
    install(entry, location);
  endtask

  // LENGTH REGISTERS
  function automatic bit length_register(logic [15:0] addr);
    return addr[15:4] == 12'h004;
  endfunction

  function automatic void length_write_begin();
    if (length_write_active) length_write_close();
    length_write_active = 1;
    length_write_done = 0;
    length_write_error = 0;
    length_write_reset = vif.rst_n !== 1'b1 || vif.dut_rst_n !== 1'b1;
    length_write_held = vif.req_ready !== 1'b1;
    length_write_dropped = 0;
    length_write_rose = 0;
    length_write_late_accept = 0;
    length_write_addr = apb_current.addr;
    length_write_value = apb_current.data;
    length_write_setup_time = $realtime;
    length_write_accepted = 0;
    length_write_epoch = core_resets;
  endfunction

  function automatic void length_write_complete();
    length_write_done = 1;
    length_write_end = apb_end_time;
    length_write_error = apb_error || apb_aborted;
    if (apb_aborted || length_write_epoch != core_resets) length_write_reset = 1;
  endfunction

  // A write that waited behind another holder of req_ready (the BIST) takes effect with
  // req_ready still low, so the model takes its lengths at the completion instead.
  function automatic void length_write_close();
    length_write_active = 0;
    if (length_write_reset || length_write_error) return;
    if (!length_write_dropped) begin
      fail("length write completed without dropping req_ready");
      model.write_lengths(length_write_addr, length_write_value);
    end else if (!length_write_rose) begin
      if (!length_write_held) fail("length write completed before req_ready rose again");
      model.write_lengths(length_write_addr, length_write_value);
    end else begin
      $display("INFO %0t length write completed %0.1f ns after req_ready rose (setup %0t, drop %0t)",
               length_write_end, (length_write_end - length_write_rise_time) / 1ns, length_write_setup_time,
               length_write_drop_time);
      if (length_write_end - length_write_rise_time > LENGTH_ACK_LIMIT)
        fail($sformatf("length write completed %0.1f ns after req_ready rose, limit %0.1f ns",
                       (length_write_end - length_write_rise_time) / 1ns, LENGTH_ACK_LIMIT / 1ns));
    end
  endfunction

  task automatic set_lengths(lengths_t glen, lengths_t slen);
    write_register(ADDR_GROUP_LEN_LO, glen[3:0]);
    write_register(ADDR_GROUP_LEN_HI, glen[7:4]);
    write_register(ADDR_SOURCE_LEN_LO, slen[3:0]);
    write_register(ADDR_SOURCE_LEN_HI, slen[7:4]);
  endtask

  // RESETS
  task automatic core_reset_model();
    model.core_reset();
    core_resets++;
  endtask

  // The copy onto the DUT pins moves each edge by up to one clock, so a pulse is held one clock
  // longer than asked.
  task automatic core_reset_pulse(realtime low_time);
    vif.rst_n = 1'b0;
    core_reset_model();
    #(low_time + clk_period);
    release_core_reset();
  endtask

  // times are taken when the DUT pin rises
  task automatic release_core_reset();
    vif.rst_n = 1'b1;
    wait (vif.dut_rst_n === 1'b1);
    core_rise_time = $realtime;
  endtask

  task automatic apb_reset_pulse(realtime low_time);
    vif.presetn = 1'b0;
    forget_data();
    #(low_time + clk_period);
    vif.presetn = 1'b1;
    wait (vif.dut_presetn === 1'b1);
    repeat (APB_RESET_EDGES) @(posedge vif.pclk);
    apb_allowed_time = $realtime;
  endtask

  // polls STATUS until the core is out of reset; STATUS must clear within 4 pclk periods
  task automatic wait_core_ready(bit check_rule = 1);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_value(ADDR_STATUS, status);
      if (check_rule && status[0] && apb_end_time >= core_rise_time + 5 * PCLK_PERIOD)
        fail("STATUS.CORE_RESET still set 4 pclk periods after rst_n rose");
      polls++;
      if (polls > 200) stop_run("STATUS.CORE_RESET never clears");
    end while (status[0]);
  endtask

  task automatic wait_core_in_reset();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_value(ADDR_STATUS, status);
      polls++;
      if (polls > 50) stop_run("STATUS.CORE_RESET never sets");
    end while (!status[0]);
  endtask

  // BIST
  longint bist_clocks;

  // With stop_offers the traffic is stopped once the start has been written, so that the lookups still in
  // flight are the only ones that the BIST waits for.
  task automatic run_bist(bit check_ready = 1, logic [31:0] expected_status = 32'h2, bit stop_offers = 0);
    logic [31:0] status;
    longint ready_before, ready_at_start, start_cycle;
    int polls;
    write_register(ADDR_BIST_CTRL, 32'h1);
    if (stop_offers) begin
      traffic_interval = 0;
      offers.delete();
    end
    start_cycle = cycle;
    wait_clocks(4);
    ready_before = ready_high_count;
    polls = 0;
    do begin
      // a read that finds the BIST busy took its value after the read started
      ready_at_start = ready_high_count;
      read_value(ADDR_BIST_STATUS, status);
      if (status[0] && check_ready && ready_at_start != ready_before)
        fail($sformatf("req_ready high in %0d clocks while the BIST is busy", ready_at_start - ready_before));
      polls++;
      if (polls > 1000) stop_run("BIST never finishes");
    end while (status[0]);
    bist_clocks = cycle - start_cycle;
    if (status !== expected_status)
      fail($sformatf("BIST_STATUS %h after the BIST, expected %h", status, expected_status));
    model.clear_memories();
    written_filters.delete();
    installed.delete();
  endtask

  // RUN START
  // Both resets at power-up, then the BIST, which leaves every memory zero.
  task automatic start_run(int buffers);
    void'($value$plusargs("buffers=%d", buffers));
    vif.rst_n = 1'b0;
    vif.presetn = 1'b0;
    vif.receiver_buffers = buffers;
    vif.receiver_hold = 0;
    core_reset_model();
    forget_data();
    #(core_reset_min + 20ns);
    vif.presetn = 1'b1;
    #7ns;
    release_core_reset();
    repeat (APB_RESET_EDGES) @(posedge vif.pclk);
    wait_core_ready();
    checking = 1;
    read_register(ADDR_ID, ID_VALUE);
    run_bist();
  endtask

  task automatic finish_run();
    stop_traffic();
    drain();
    $display("INFO lookups %0d, results %0d, with several allowed outcomes %0d, lost in resets %0d",
             accepted_total, results_total, ambiguous_results, lost_lookups);
    $display("FIGURE cycles %0d", cycle);
    errors += vif.receiver_violations;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ADDRESS PICKING
  function automatic logic [31:0] pick_address(bit source_side, logic [7:0] top, logic [11:0] vrf,
                                               logic [7:0] length_byte, int index, int wanted_part);
    logic [31:0] address;
    logic [31:0] masked;
    logic [1:0] part;
    for (int attempt = 0; attempt < 256; attempt++) begin
      address = {top, 24'(random32())};
      masked = address & prefix_mask(length_byte);
      part = source_side ? source_bank(vrf, masked, index) : group_bank(vrf, masked, index);
      if (wanted_part < 0 || part == 2'(wanted_part)) return address;
    end
    return address;
  endfunction

  function automatic request_t make_request(logic [11:0] vrf, logic [31:0] group, logic [31:0] source,
                                            logic [11:0] iif);
    request_t request;
    request.vrf = vrf;
    request.group = group;
    request.source = source;
    request.iif = iif;
    request.tag = '0;
    return request;
  endfunction

  // request whose interface passes the RPF check
  function automatic request_t matching_request(logic [11:0] vrf, logic [31:0] group, logic [31:0] source);
    request_t request;
    outcome_t outcome;
    request = make_request(vrf, group, source, 12'h0);
    outcome = model.lookup(request);
    request.iif = outcome.result.iif;
    return request;
  endfunction

  function automatic void require(request_t request, logic [3:0] status, int probes, string name);
    outcome_t outcome;
    outcome = model.lookup(request);
    if (outcome.result.status != status || int'(outcome.probes) != probes)
      fail($sformatf("bench: case %s gives status %h in %0d probes, planned %h in %0d", name,
                     outcome.result.status, outcome.probes, status, probes));
  endfunction

  // TRAFFIC SET
  // Groups at candidate 0 (/32) with (S,G) at source 0 (/32, two probes) or at source 1 (/24,
  // three probes, the /32 passing its filter without an entry), or (*,G) after both source
  // probes. Four sources a group average 2.5 probes. A long group misses at /32 and hits at
  // /24 with one source, which takes three. Addresses are picked to spread probes over the banks.
  localparam logic [11:0] TRAFFIC_VRF = 12'h05A;

  lengths_t traffic_group_lengths;
  lengths_t traffic_source_lengths;
  int       bank_load [4];

  function automatic int lightest_bank();
    int best;
    best = 0;
    for (int b = 1; b < 4; b++) if (bank_load[b] < bank_load[best]) best = b;
    return best;
  endfunction

  task automatic add_sources(logic [31:0] group, int gidx, int group_bank_number, int count, int base_probes);
    logic [31:0] gm, source, best_source;
    int best_cost, cost, kind, bank_a, bank_b;
    gm = group & prefix_mask(traffic_group_lengths[gidx]);
    for (int j = 0; j < count; j++) begin
      kind = j % 4;              // 0 and 2: (S,G) at /32, 1: (S,G) at /24, 3: (*,G) after two source probes
      best_cost = 1 << 30;
      best_source = 0;
      for (int attempt = 0; attempt < 8; attempt++) begin
        source = {8'd10, 24'(random32())};
        bank_a = group_bank_number ^ int'(source_bank(TRAFFIC_VRF, source, 0));
        bank_b = group_bank_number ^ int'(source_bank(TRAFFIC_VRF, source & 32'hFFFF_FF00, 1));
        cost = bank_load[bank_a] + ((kind == 0 || kind == 2) ? 0 : bank_load[bank_b]);
        if (cost < best_cost) begin
          best_cost = cost;
          best_source = source;
        end
      end
      source = best_source;
      bank_a = group_bank_number ^ int'(source_bank(TRAFFIC_VRF, source, 0));
      bank_b = group_bank_number ^ int'(source_bank(TRAFFIC_VRF, source & 32'hFFFF_FF00, 1));
      model.filter_mark(1, 0, TRAFFIC_VRF, source);
      bank_load[bank_a]++;
      if (kind == 0 || kind == 2) begin
        install_entry(sg_entry(TRAFFIC_VRF, gm, gidx, source, 0, 12'(random32()), 20'(random32())));
        flows.push_back(make_flow(make_request(TRAFFIC_VRF, group, source, 12'h0), base_probes + 1));
      end else begin
        model.filter_mark(1, 1, TRAFFIC_VRF, source & 32'hFFFF_FF00);
        bank_load[bank_b]++;
        if (kind == 1)
          install_entry(sg_entry(TRAFFIC_VRF, gm, gidx, source & 32'hFFFF_FF00, 1, 12'(random32()), 20'(random32())));
        flows.push_back(make_flow(make_request(TRAFFIC_VRF, group, source, 12'h0), base_probes + 2));
      end
    end
  endtask

  task automatic build_traffic(int groups, int sources, int long_groups);
    logic [31:0] group;
    int bank, first;
    outcome_t outcome;

    traffic_group_lengths = '0;
    traffic_source_lengths = '0;
    traffic_group_lengths[0] = 8'h80 | 8'd32;
    traffic_group_lengths[1] = 8'h80 | 8'd24;
    traffic_source_lengths[0] = 8'h80 | 8'd32;
    traffic_source_lengths[1] = 8'h80 | 8'd24;
    set_lengths(traffic_group_lengths, traffic_source_lengths);
    for (int b = 0; b < 4; b++) bank_load[b] = 0;
    flows.delete();
    mix_block_size = 0;

    for (int g = 0; g < groups; g++) begin
      bank = lightest_bank();
      group = pick_address(0, 8'd232, TRAFFIC_VRF, traffic_group_lengths[0], 0, bank);
      bank_load[bank] += sources;
      install_entry(group_entry(TRAFFIC_VRF, group, 0, 8'b11, 12'(random32()), 20'(random32())));
      model.filter_mark(0, 0, TRAFFIC_VRF, group);
      add_sources(group, 0, bank, sources, 1);
    end

    for (int g = 0; g < long_groups; g++) begin
      bank = lightest_bank();
      group = pick_address(0, 8'd232, TRAFFIC_VRF, traffic_group_lengths[1], 1, bank);
      first = int'(group_bank(TRAFFIC_VRF, group, 0));
      bank_load[bank]++;
      bank_load[first]++;
      model.filter_mark(0, 0, TRAFFIC_VRF, group);
      install_entry(group_entry(TRAFFIC_VRF, group & 32'hFFFF_FF00, 1, 8'b11, 12'(random32()), 20'(random32())));
      model.filter_mark(0, 1, TRAFFIC_VRF, group & 32'hFFFF_FF00);
      add_sources(group, 1, bank, 1, 2);
    end
    flush_filters();

    // mixed order, so that no bank sees a run of lookups
    for (int i = flows.size() - 1; i > 0; i--) begin
      flow_t swap;
      int k;
      k = random_below(i + 1);
      swap = flows[i];
      flows[i] = flows[k];
      flows[k] = swap;
    end

    // the expected interface makes the RPF check pass
    for (int i = 0; i < flows.size(); i++) begin
      outcome = model.lookup(flows[i].request);
      flows[i].request.iif = outcome.result.iif;
      if (int'(outcome.probes) != flows[i].probes)
        fail($sformatf("bench: flow %0d takes %0d probes, planned %0d", i, outcome.probes, flows[i].probes));
    end
    $display("INFO traffic: %0d flows, planned probes per bank %0d %0d %0d %0d", flows.size(),
             bank_load[0], bank_load[1], bank_load[2], bank_load[3]);
    flow_cursor = 0;
  endtask

  // ORDINARY TRAFFIC
  // Probe counts follow the truncated geometric mix of 1 to 6 probes at 2.5 probes a lookup, the
  // maximum-entropy mix for that mean, and half the lookups end as (*,G). Groups and sources are
  // random, so every probe goes to the bank that its hash gives.
  localparam logic [11:0] MIX_VRF = 12'h0A6;
  localparam real MIX_MEAN = 2.5;
  localparam int  MIX_BLOCK = 200;           // lookups in one shuffled block of the mix
  localparam int  HIT_GROUPS = 24;           // group entry at /32
  localparam int  LATE_GROUPS = 12;          // group entry at /24 behind a /32 that passes its filter
  localparam int  MISS_GROUPS = 24;          // /32 passes its filter, no entry at all
  localparam int  SOURCES_PER_DEPTH = 3;
  localparam int  SG_PER_CLASS = 8;

  real         mix_weight [MAX_PROBES + 1];            // exact weights by probe count
  int          block_lookups [MAX_PROBES + 1][2];      // per block, [1] ending as (*,G)
  int          mix_block_size;                         // 0: flows are sent in turn
  int          mix_block [$];                          // class codes, 2 * probes + (*,G)
  int          mix_cursor;
  int          class_flows [$];                        // flow indexes, sorted by class code
  int          class_start [2 * MAX_PROBES + 2];
  int          class_count [2 * MAX_PROBES + 2];
  int          flow_class [$];
  logic [31:0] mix_groups [$];
  logic [31:0] mix_sources [$];
  int          source_depth [$];                       // source candidates that pass their filters

  function automatic real geometric_mean(real ratio);
    real weight, total, sum;
    weight = 1.0;
    total = 0.0;
    sum = 0.0;
    for (int n = 1; n <= MAX_PROBES; n++) begin
      weight *= ratio;
      total += weight;
      sum += n * weight;
    end
    return sum / total;
  endfunction

  // Weights in proportion to ratio ** n, with the ratio found by bisection. A block takes
  // MIX_BLOCK times each weight, rounded by largest remainder, and the (*,G) half of an odd
  // count alternates between the larger and the smaller part.
  function automatic void derive_mix();
    real low, high, ratio, total, remainder [MAX_PROBES + 1];
    int left, best, odd, block_probes;

    low = 0.0;
    high = 1.0;
    for (int step = 0; step < 60; step++) begin
      ratio = (low + high) / 2;
      if (geometric_mean(ratio) < MIX_MEAN) low = ratio;
      else high = ratio;
    end
    total = 0.0;
    mix_weight[0] = 0.0;
    for (int n = 1; n <= MAX_PROBES; n++) begin
      mix_weight[n] = (n == 1) ? ratio : mix_weight[n - 1] * ratio;
      total += mix_weight[n];
    end
    for (int n = 1; n <= MAX_PROBES; n++) mix_weight[n] /= total;

    left = MIX_BLOCK;
    for (int n = 0; n <= MAX_PROBES; n++) begin
      block_lookups[n][0] = 0;
      block_lookups[n][1] = 0;
      remainder[n] = -1.0;
    end
    for (int n = 1; n <= MAX_PROBES; n++) begin
      block_lookups[n][0] = int'($floor(mix_weight[n] * MIX_BLOCK));
      remainder[n] = mix_weight[n] * MIX_BLOCK - block_lookups[n][0];
      left -= block_lookups[n][0];
    end
    while (left > 0) begin
      best = 1;
      for (int n = 2; n <= MAX_PROBES; n++) if (remainder[n] > remainder[best]) best = n;
      block_lookups[best][0]++;
      remainder[best] = -1.0;
      left--;
    end

    odd = 0;
    block_probes = 0;
    for (int n = 1; n <= MAX_PROBES; n++) begin
      block_probes += n * block_lookups[n][0];
      block_lookups[n][1] = block_lookups[n][0] / 2;
      if (block_lookups[n][0] % 2 == 1) begin
        if (odd % 2 == 0) block_lookups[n][1]++;
        odd++;
      end
      block_lookups[n][0] -= block_lookups[n][1];
    end
    $display("INFO mix: ratio %0.6f, weights %0.4f %0.4f %0.4f %0.4f %0.4f %0.4f", ratio, mix_weight[1],
             mix_weight[2], mix_weight[3], mix_weight[4], mix_weight[5], mix_weight[6]);
    $display("INFO mix: block of %0d lookups, (*,G) %0d %0d %0d %0d %0d %0d, others %0d %0d %0d %0d %0d %0d, %0d probes",
             MIX_BLOCK, block_lookups[1][1], block_lookups[2][1], block_lookups[3][1], block_lookups[4][1],
             block_lookups[5][1], block_lookups[6][1], block_lookups[1][0], block_lookups[2][0],
             block_lookups[3][0], block_lookups[4][0], block_lookups[5][0], block_lookups[6][0], block_probes);
    if (real'(block_probes) < MIX_MEAN * MIX_BLOCK)
      fail($sformatf("bench: a block of the mix has %0d probes, below the mean", block_probes));
    mix_block_size = MIX_BLOCK;
  endfunction

  function automatic void shuffle_block();
    int swap, k;
    mix_block.delete();
    for (int n = 1; n <= MAX_PROBES; n++) begin
      for (int star = 0; star < 2; star++) begin
        for (int i = 0; i < block_lookups[n][star]; i++) mix_block.push_back(2 * n + star);
      end
    end
    for (int i = mix_block.size() - 1; i > 0; i--) begin
      k = random_below(i + 1);
      swap = mix_block[i];
      mix_block[i] = mix_block[k];
      mix_block[k] = swap;
    end
    mix_cursor = 0;
  endfunction

  function automatic int next_mixed_flow();
    int code;
    if (mix_cursor >= mix_block.size()) shuffle_block();
    code = mix_block[mix_cursor];
    mix_cursor++;
    if (class_count[code] == 0) return 0;
    return class_flows[class_start[code] + random_below(class_count[code])];
  endfunction

  // -1 for an outcome that the mix does not use
  function automatic int class_code(outcome_t outcome);
    int probes;
    logic [1:0] code;
    probes = int'(outcome.probes);
    code = outcome.result.status[1:0];
    if (probes < 1 || probes > MAX_PROBES || outcome.result.status[3]) return -1;
    if (code == CODE_STAR_G) return 2 * probes + 1;
    if ((probes == 1 && code == CODE_NO_ROUTE) || (probes > 1 && code == CODE_SG)) return 2 * probes;
    return -1;
  endfunction

  function automatic logic [31:0] mix_group_masked(int g);
    return mix_groups[g] & prefix_mask(traffic_group_lengths[(g < HIT_GROUPS) ? 0 : 1]);
  endfunction

  // Every group and source pair is a flow. A source of depth q passes the filters of source candidates
  // 0 to q - 1, so under a group entry whose smask names all five a (*,G) takes 1 + q probes after a
  // /32 hit and 2 + q after a /24 hit. An (S,G) entry at candidate t ends the lookup at that probe.
  task automatic build_mixed_traffic();
    logic [31:0] group, source, gm;
    int gidx, depth, pair_group, pair_source, target, installed_pairs, attempts, code, unused;
    outcome_t outcome;
    request_t request;

    traffic_group_lengths = '0;
    traffic_source_lengths = '0;
    traffic_group_lengths[0] = 8'h80 | 8'd32;
    traffic_group_lengths[1] = 8'h80 | 8'd24;
    for (int s = 0; s < 5; s++) traffic_source_lengths[s] = 8'h80 | 8'(32 - 4 * s);
    set_lengths(traffic_group_lengths, traffic_source_lengths);
    flows.delete();
    mix_groups.delete();
    mix_sources.delete();
    source_depth.delete();
    flow_class.delete();
    class_flows.delete();
    derive_mix();

    // groups
    for (int g = 0; g < HIT_GROUPS + LATE_GROUPS + MISS_GROUPS; g++) begin
      group = {4'hE, 28'(random32())};
      mix_groups.push_back(group);
      if (g >= HIT_GROUPS) model.filter_mark(0, 0, MIX_VRF, group);
      if (g < HIT_GROUPS + LATE_GROUPS) begin
        gidx = (g < HIT_GROUPS) ? 0 : 1;
        gm = mix_group_masked(g);
        install_entry(group_entry(MIX_VRF, gm, gidx, 8'h1F, 12'(random32()), 20'(random32())));
        model.filter_mark(0, gidx, MIX_VRF, gm);
      end
    end

    // sources
    for (int q = 0; q <= 5; q++) begin
      for (int i = 0; i < SOURCES_PER_DEPTH; i++) begin
        source = random32();
        for (int s = 0; s < q; s++) model.filter_mark(1, s, MIX_VRF, source & prefix_mask(traffic_source_lengths[s]));
        mix_sources.push_back(source);
        source_depth.push_back(q);
      end
    end

    // (S,G) entries, each for one pair
    for (int probes = 2; probes <= MAX_PROBES; probes++) begin
      installed_pairs = 0;
      attempts = 0;
      while (installed_pairs < SG_PER_CLASS && attempts < 1000) begin
        attempts++;
        pair_group = random_below(HIT_GROUPS + LATE_GROUPS);
        pair_source = random_below(mix_sources.size());
        gidx = (pair_group < HIT_GROUPS) ? 0 : 1;
        target = probes - 2 - gidx;
        if (target < 0 || source_depth[pair_source] <= target) continue;
        gm = mix_group_masked(pair_group);
        request = make_request(MIX_VRF, mix_groups[pair_group], mix_sources[pair_source], 12'h0);
        if (model.lookup(request).result.status[1:0] == CODE_SG) continue;
        install_entry(sg_entry(MIX_VRF, gm, gidx, mix_sources[pair_source] & prefix_mask(traffic_source_lengths[target]),
                               target, 12'(random32()), 20'(random32())));
        installed_pairs++;
      end
      if (installed_pairs < SG_PER_CLASS) fail($sformatf("bench: only %0d (S,G) pairs of %0d probes", installed_pairs, probes));
    end
    flush_filters();

    // flows by class, as the model sees them with every filter and entry in place
    unused = 0;
    for (int g = 0; g < mix_groups.size(); g++) begin
      for (int k = 0; k < mix_sources.size(); k++) begin
        request = matching_request(MIX_VRF, mix_groups[g], mix_sources[k]);
        outcome = model.lookup(request);
        code = class_code(outcome);
        if (code < 0) begin
          unused++;
          continue;
        end
        flows.push_back(make_flow(request, int'(outcome.probes)));
        flow_class.push_back(code);
      end
    end
    for (int c = 0; c < 2 * MAX_PROBES + 2; c++) begin
      class_start[c] = class_flows.size();
      for (int f = 0; f < flows.size(); f++) if (flow_class[f] == c) class_flows.push_back(f);
      class_count[c] = class_flows.size() - class_start[c];
    end
    for (int c = 2; c < 2 * MAX_PROBES + 2; c++) begin
      if (block_lookups[c / 2][c % 2] != 0 && class_count[c] == 0)
        fail($sformatf("bench: no flow of %0d probes ending as %s", c / 2, (c % 2) ? "(*,G)" : "(S,G) or no route"));
    end
    $display("INFO mixed traffic: %0d groups, %0d sources, %0d flows, %0d pairs unused, %0d table entries, %0d filter words",
             mix_groups.size(), mix_sources.size(), flows.size(), unused, installed.size(), written_filters.size());
    shuffle_block();
  endtask

  // The window's lookups must follow the mix, so that the rate is judged on it.
  localparam real MIX_TOLERANCE = 0.005;     // of each share

  function automatic void check_window_mix();
    real share, mean, star_share;
    string line;
    if (window_accepted == 0) begin
      fail("no lookup in the window");
      return;
    end
    line = "";
    for (int n = 1; n <= MAX_PROBES; n++) begin
      share = real'(window_mix[n]) / real'(window_accepted);
      line = {line, $sformatf(" %0.1f", 100.0 * share)};
      if (share < mix_weight[n] - MIX_TOLERANCE || share > mix_weight[n] + MIX_TOLERANCE)
        fail($sformatf("window: %0.2f%% of lookups take %0d probes, the mix gives %0.2f%%", 100.0 * share, n,
                       100.0 * mix_weight[n]));
    end
    mean = real'(window_probes) / real'(window_accepted);
    star_share = real'(window_star_g) / real'(window_accepted);
    $display("INFO window mix: percent of lookups with 1 to 6 probes%s, mean %0.4f probes, (*,G) %0.1f%%", line, mean,
             100.0 * star_share);
    $display("INFO window banks: probes %0d %0d %0d %0d, (*,G) updates %0d %0d %0d %0d", window_bank_probes[0],
             window_bank_probes[1], window_bank_probes[2], window_bank_probes[3], window_updates[0], window_updates[1],
             window_updates[2], window_updates[3]);
    if (window_probes * 10 < window_accepted * longint'(MIX_MEAN * 10))
      fail($sformatf("window: mean of %0.4f probes a lookup, below %0.1f", mean, MIX_MEAN));
    if (star_share < 0.5 - MIX_TOLERANCE || star_share > 0.5 + MIX_TOLERANCE)
      fail($sformatf("window: %0.2f%% of lookups end as (*,G), planned 50%%", 100.0 * star_share));
  endfunction

  // Rewrites installed entries and filter words with their own values, back to back, so that
  // the APB runs at its peak rate without changing any lookup.
  bit  writer_on;
  bit  writer_running;
  longint writer_table_writes;
  longint writer_filter_writes;

  task automatic peak_writer();
    int k;
    table_location_t t;
    filter_location_t f;
    writer_running = 1;
    k = 0;
    while (writer_on) begin
      t = installed[k % installed.size()];
      table_write(t.bank, t.bucket, t.way, model.table_entry[t.bank][t.bucket][t.way]);
      writer_table_writes++;
      if (!writer_on) break;
      f = written_filters[k % written_filters.size()];
      filter_write(f.filter, f.index, model.filter_word[f.filter][f.index]);
      writer_filter_writes++;
      k++;
    end
    writer_running = 0;
  endtask

  task automatic start_writer();
    writer_on = 1;
    fork
      peak_writer();
    join_none
    wait_clocks(1);
  endtask

  task automatic stop_writer();
    writer_on = 0;
    wait (!writer_running);
  endtask

  // starts one clock ahead, so that no acceptance of this clock is missed
  task automatic open_window(int clocks);
    window_start = cycle + 2;
    window_end = window_start + clocks;
    window_accepted = 0;
    window_probes = 0;
    window_star_g = 0;
    for (int n = 0; n <= MAX_PROBES; n++) window_mix[n] = 0;
    for (int b = 0; b < 4; b++) begin
      window_bank_probes[b] = 0;
      window_updates[b] = 0;
    end
    window_open = 1;
    $display("FIGURE window_start_ns %0d", longint'($realtime / 1ns));
    wait (cycle >= window_end + 1);
    window_open = 0;
    $display("FIGURE window_end_ns %0d", longint'($realtime / 1ns));
  endtask

  // SET-UP
  function new(virtual mfib_tb_if bus, realtime period);
    vif = bus;
    clk_period = period;
    model = new();
    core_reset_min = (64 * clk_period > 8 * PCLK_PERIOD) ? 64 * clk_period : 8 * PCLK_PERIOD;
    apb_reset_min = 4 * PCLK_PERIOD;
    errors = 0;
    max_errors = 20;
    void'($value$plusargs("max_errors=%d", max_errors));
    cycle = 0;
    low_edges = 0;
    high_edges = 0;
    checking = 0;
    reset_rule_failed = 0;
    ready_high_count = 0;
    lost_lookups = 0;
    accepted_total = 0;
    results_total = 0;
    ambiguous_results = 0;
    window_open = 0;
    length_write_active = 0;
    length_write_done = 0;
    length_write_end = 0;
    length_write_accepted = 0;
    length_write_epoch = 0;
    core_resets = 0;
    table_race = 0;
    filter_race = 0;
    keep_outcomes = 0;
    watched_tag = '0;
    watched_index = -1;
    traffic_interval = 0;
    last_accept_cycle = 0;
    last_progress_cycle = 0;
    next_tag = 16'h0100;
    junk = 32'h1234_5678;
    flow_cursor = 0;
    rpf_cursor = 0;
    mix_block_size = 0;
    apb_started = 0;
    apb_done = 0;
    apb_setups = 0;
    writer_on = 0;
    writer_running = 0;
    writer_table_writes = 0;
    writer_filter_writes = 0;
    forget_data();
  endfunction

  task start_loops();
    vif.rst_n = 1'b0;
    vif.presetn = 1'b0;
    vif.receiver_buffers = RESULT_BUFFERS;
    vif.receiver_hold = 0;
    vif.req_valid = 1'b0;
    vif.req_vrf = '0;
    vif.req_group = '0;
    vif.req_source = '0;
    vif.req_iif = '0;
    vif.req_tag = '0;
    fork
      count_edges();
      core_loop();
      apb_loop();
    join_none
  endtask

endclass
