class mfib_update_idle_tests extends mfib_update_tests;

  localparam int CREDIT_TO_IDLE = 6;         // credit pulse at a bank's port to the first clock of idle
  localparam int WAITED_BOUND = 16;          // latest event that still waited for the update
  localparam int STARS = 8;                  // held (*,G) lookups of the bank in each case

  function new(virtual mfib_tb_if bus, virtual mfib_update_if link_bus, realtime period);
    super.new(bus, link_bus, period);
  endfunction

  // CREDIT MARGIN MONITOR
  // The last upd_credit pulse at any bank's port, and the first event of a case that idle gates: a
  // bist_start at any bank's port, or the rise of req_ready that ends a length write.
  longint last_credit_any;
  longint gated_event;
  bit     margin_armed;

  task margin_monitor();
    forever begin
      @(negedge links.clk);
      #(clk_period / 4);
      for (int b = 0; b < 4; b++)
        if (links.bank_rst_n[b] === 1'b1 && links.upd_credit[b] === 1'b1) last_credit_any = cycle;
      if (margin_armed && gated_event < 0) begin
        if (links.bist_start !== 4'b0000) gated_event = cycle;
        if (length_write_active && length_write_dropped && vif.req_ready === 1'b1) gated_event = cycle;
      end
    end
  endtask

  task automatic build_stars(int bank);
    for (int b = 0; b < 4; b++) star[b].delete();
    fillers.delete();
    for (int i = 0; i < STARS; i++) add_star(bank, group_at(bank));
    finish_set();
  endtask

  // TEST 8: LENGTH WRITE AND BIST BEHIND THE LAST UPDATE CREDIT
  // The (*,G) lookups of one bank wait for result credits behind a full receiver while the length write
  // or the BIST start reaches the core and its drain count runs out. The credits then come back, the
  // (*,G) lookups retire last, and their updates are the last thing that idle waits for. Idle needs every
  // update credit count back at its depth for 4 clocks, and a count has a credit two clocks after its
  // pulse at the bank's port, so neither event may come sooner than CREDIT_TO_IDLE + 1 clocks after
  // the last pulse.
  task automatic idle_behind_updates(int bank, bit bist);
    longint margin, start;
    string name;

    name = bist ? "BIST start" : "length write";
    if (!bist) clear_request_words(star[bank]);
    vif.receiver_hold = 1;
    start = cycle;
    for (int i = 0; i < RESULT_BUFFERS; i++) offer(fillers[i % fillers.size()]);
    foreach (star[bank][i]) offer(star[bank][i]);
    wait (offers.size() == 0);
    wait_clocks(60);
    if (last_update(bank, start) >= 0) fail($sformatf("bench: an update of bank %0d left with the credits held", bank));

    gated_event = -1;
    margin_armed = 1;
    fork
      if (bist) run_bist(1, 32'h2, 0);
      else write_register(ADDR_GROUP_LEN_LO, update_lengths[3:0]);
      begin
        wait (vif.req_ready === 1'b0);
        wait_clocks(40);
        vif.receiver_hold = 0;
      end
    join
    margin_armed = 0;

    if (gated_event < 0) begin
      fail($sformatf("bench: no %s seen at bank %0d", name, bank));
    end else begin
      margin = gated_event - last_credit_any;
      $display("INFO %s at bank %0d: %0d clocks after the last update credit", name, bank, margin);
      if (margin <= CREDIT_TO_IDLE)
        fail($sformatf("%s %0d clocks after the last update credit at bank %0d, at least %0d", name, margin, bank,
                       CREDIT_TO_IDLE + 1));
      if (margin > WAITED_BOUND)
        fail($sformatf("bench: %s %0d clocks after the last update credit, so it did not wait for the update",
                       name, margin));
    end
    settle();
    if (!bist) check_request_words(star[bank]);
  endtask

  task automatic test_update_idle_margin();
    start_run(RESULT_BUFFERS);
    set_update_lengths();
    last_credit_any = -1000;
    margin_armed = 0;
    fork
      margin_monitor();
    join_none

    build_stars(3);
    idle_behind_updates(3, 0);
    build_stars(0);
    idle_behind_updates(0, 0);
    idle_behind_updates(0, 1);
    build_stars(3);
    idle_behind_updates(3, 1);
  endtask

  // RUN
  virtual task automatic run_update_test(string name);
    if (name == "update_idle_margin") test_update_idle_margin();
    else super.run_update_test(name);
  endtask

endclass
