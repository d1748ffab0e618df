package mfib_mix_pkg;

  import mfib_model_pkg::*;
  import mfib_tb_pkg::*;

  class mfib_mix_tests extends mfib_tb_tests;

    localparam logic [11:0] PROBE_MIX_VRF = 12'h3C1;
    localparam int SIX_GROUPS = 24;           // /32 group entry, smask names source candidates 0 to 4
    localparam int STAR_GROUPS = 24;          // /32 group entry, empty smask
    localparam int MISS_GROUPS = 24;          // /32 passes its filter, no entry
    localparam int PROBE_MIX_SOURCES = 16;    // pass the filters of source candidates 0 to 4
    localparam int SG_PER_GROUP = 2;          // (S,G) entries at source candidate 4 under a six-probe group
    localparam int WINDOW_CLOCKS = 8192;
    localparam int WARM_UP_CLOCKS = 1000;
    localparam int SHARE_TOLERANCE = 25;      // per 1,000 lookups of a window, about five deviations

    // classes: 0 one probe to no route, 1 one probe to (*,G), 2 six probes to (S,G), 3 six probes to (*,G)
    request_t class_requests [4][$];
    int       six_probe_share;              // per 1,000 lookups
    bit       feeding;
    longint   drawn_six;
    longint   drawn_total;

    function new(virtual mfib_tb_if bus, realtime period);
      super.new(bus, period);
    endfunction

    // TABLE AND FILTERS
    task automatic build_probe_mix();
      logic [31:0] groups [$];
      logic [31:0] sources [$];
      logic [31:0] group, source;
      int pick, code, installed_pairs;
      outcome_t outcome;
      request_t request;

      traffic_group_lengths = '0;
      traffic_source_lengths = '0;
      traffic_group_lengths[0] = 8'h80 | 8'd32;
      for (int s = 0; s < 5; s++) traffic_source_lengths[s] = 8'h80 | 8'(32 - 4 * s);
      set_lengths(traffic_group_lengths, traffic_source_lengths);

      for (int g = 0; g < SIX_GROUPS + STAR_GROUPS + MISS_GROUPS; g++) begin
        group = {4'hE, 28'(random32())};
        groups.push_back(group);
        model.filter_mark(0, 0, PROBE_MIX_VRF, group);
        if (g < SIX_GROUPS)
          install_entry(group_entry(PROBE_MIX_VRF, group, 0, 8'h1F, 12'(random32()), 20'(random32())));
        else if (g < SIX_GROUPS + STAR_GROUPS)
          install_entry(group_entry(PROBE_MIX_VRF, group, 0, 8'h00, 12'(random32()), 20'(random32())));
      end

      for (int i = 0; i < PROBE_MIX_SOURCES; i++) begin
        source = random32();
        sources.push_back(source);
        for (int s = 0; s < 5; s++)
          model.filter_mark(1, s, PROBE_MIX_VRF, source & prefix_mask(traffic_source_lengths[s]));
      end

      for (int g = 0; g < SIX_GROUPS; g++) begin
        installed_pairs = 0;
        for (int attempt = 0; attempt < 100 && installed_pairs < SG_PER_GROUP; attempt++) begin
          pick = random_below(PROBE_MIX_SOURCES);
          request = make_request(PROBE_MIX_VRF, groups[g], sources[pick], 12'h0);
          if (model.lookup(request).result.status[1:0] == CODE_SG) continue;
          install_entry(sg_entry(PROBE_MIX_VRF, groups[g], 0, sources[pick] & prefix_mask(traffic_source_lengths[4]), 4,
                                 12'(random32()), 20'(random32())));
          installed_pairs++;
        end
      end
      flush_filters();

      // every pair, classed by the model with all entries and filter words in place
      for (int c = 0; c < 4; c++) class_requests[c].delete();
      foreach (groups[g]) begin
        foreach (sources[k]) begin
          request = matching_request(PROBE_MIX_VRF, groups[g], sources[k]);
          outcome = model.lookup(request);
          code = -1;
          if (outcome.probes == 1 && outcome.result.status == {2'b00, CODE_NO_ROUTE}) code = 0;
          if (outcome.probes == 1 && outcome.result.status == {2'b00, CODE_STAR_G}) code = 1;
          if (outcome.probes == 6 && outcome.result.status == {2'b00, CODE_SG}) code = 2;
          if (outcome.probes == 6 && outcome.result.status == {2'b00, CODE_STAR_G}) code = 3;
          if (code < 0) begin
            fail($sformatf("bench: group %h source %h gives status %h in %0d probes", groups[g], sources[k],
                           outcome.result.status, outcome.probes));
            continue;
          end
          class_requests[code].push_back(request);
        end
      end
      for (int c = 0; c < 4; c++) if (class_requests[c].size() == 0) fail($sformatf("bench: no flow of class %0d", c));
      $display("INFO mix flows: %0d no route, %0d (*,G) of one probe, %0d (S,G) and %0d (*,G) of six probes, %0d entries, %0d filter words",
               class_requests[0].size(), class_requests[1].size(), class_requests[2].size(), class_requests[3].size(),
               installed.size(), written_filters.size());
    endtask

    // REQUESTS
    // Each lookup draws six probes with the given share, else one, and then its end, half of each
    // kind ending as (*,G). The queue is kept full so that a request is offered in every clock.
    function automatic request_t draw_request();
      int code;
      request_t request;
      code = (random_below(1000) < six_probe_share) ? 2 : 0;
      if (code == 2) drawn_six++;
      drawn_total++;
      code += random_below(2);
      request = class_requests[code][random_below(class_requests[code].size())];
      rpf_cursor++;
      if (rpf_cursor % 7 == 0) request.iif = request.iif ^ 12'h5A5;
      return request;
    endfunction

    task automatic feed();
      while (feeding) begin
        while (offers.size() < 4) offer(draw_request());
        @(negedge vif.clk);
      end
    endtask

    // WINDOWS
    task automatic measure_window(int number);
      longint rate, share, refused;
      int odd_lookups;
      open_window(WINDOW_CLOCKS);
      rate = window_accepted * 1000 / WINDOW_CLOCKS;
      refused = WINDOW_CLOCKS - window_accepted;
      share = (window_accepted == 0) ? 0 : window_mix[6] * 1000 / window_accepted;
      $display("FIGURE mix_window %0d lookups_per_kclk %0d probes_per_klookup %0d six_probe_per_klookup %0d refused %0d",
               number, rate, (window_accepted == 0) ? 0 : window_probes * 1000 / window_accepted, share, refused);
      $display("INFO window %0d: %0d lookups, (*,G) %0d, probes by bank %0d %0d %0d %0d, (*,G) updates by bank %0d %0d %0d %0d",
               number, window_accepted, window_star_g, window_bank_probes[0], window_bank_probes[1],
               window_bank_probes[2], window_bank_probes[3], window_updates[0], window_updates[1], window_updates[2],
               window_updates[3]);
      odd_lookups = 0;
      for (int n = 0; n <= MAX_PROBES; n++) if (n != 1 && n != 6) odd_lookups += window_mix[n];
      if (odd_lookups != 0) fail($sformatf("window %0d: %0d lookups of neither one nor six probes", number, odd_lookups));
      if (window_accepted == 0 || share < six_probe_share - SHARE_TOLERANCE || share > six_probe_share + SHARE_TOLERANCE)
        fail($sformatf("window %0d: %0d six-probe lookups per 1,000, drawn at %0d", number, share, six_probe_share));
    endtask

    task automatic test_mix();
      int windows;
      windows = 12;
      six_probe_share = 228;
      void'($value$plusargs("windows=%d", windows));
      void'($value$plusargs("six_probe_share=%d", six_probe_share));
      if (six_probe_share < 0 || six_probe_share > 1000) stop_run($sformatf("six_probe_share %0d", six_probe_share));
      $display("INFO mix: %0d six-probe lookups per 1,000, %0d windows of %0d clocks", six_probe_share, windows,
               WINDOW_CLOCKS);

      start_run(RESULT_BUFFERS);
      build_probe_mix();
      feeding = 1;
      fork
        feed();
      join_none
      if (!$test$plusargs("no_writes")) start_writer();
      wait_clocks(WARM_UP_CLOCKS);

      for (int w = 1; w <= windows; w++) measure_window(w);
      $display("INFO mix: %0d of %0d lookups drawn with six probes, %0d table writes, %0d filter writes", drawn_six,
               drawn_total, writer_table_writes, writer_filter_writes);

      feeding = 0;
      wait_clocks(1);
      finish_workload();
    endtask

    // RUN
    task run();
      int seed;
      if (!$value$plusargs("test=%s", test_name)) test_name = "mix";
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
      if (test_name == "mix") test_mix();
      else stop_run($sformatf("unknown test %s", test_name));
      finish_run();
    endtask

  endclass

endpackage

module mfib_mix_tb;
  import mfib_mix_pkg::*;

  localparam realtime PCLK_PERIOD = 10.0ns;

  mfib_tb_if bus ();

  // CLOCKS
  real     clk_period_ns;
  realtime clk_period;

  initial begin
    clk_period_ns = 0.840;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_period = clk_period_ns * 1ns;
    bus.clk = 1'b0;
    forever #(clk_period / 2) bus.clk = ~bus.clk;
  end

  // The offset keeps pclk edges off clk edges for the default period.
  initial begin
    bus.pclk = 1'b0;
    #3.37ns;
    forever #(PCLK_PERIOD / 2) bus.pclk = ~bus.pclk;
  end

  // DUT INPUTS
  // Copied from the interface a little after each falling edge, as in the main bench, so that the
  // DUT sees class writes to the interface at a defined time.
  logic        rst_n;
  logic        presetn;
  logic        req_valid;
  logic [11:0] req_vrf;
  logic [31:0] req_group;
  logic [31:0] req_source;
  logic [11:0] req_iif;
  logic [15:0] req_tag;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [15:0] paddr;
  logic [31:0] pwdata;
  logic        test_mode = 1'b0;

  initial bus.test_mode = 1'b0;

  always @(negedge bus.clk) begin
    #(clk_period / 8);
    rst_n = bus.rst_n;
    presetn = bus.presetn;
    test_mode = bus.test_mode;
    req_valid = bus.req_valid;
    req_vrf = bus.req_vrf;
    req_group = bus.req_group;
    req_source = bus.req_source;
    req_iif = bus.req_iif;
    req_tag = bus.req_tag;
  end

  always @(negedge bus.pclk) begin
    #0.2ns;
    psel = bus.psel;
    penable = bus.penable;
    pwrite = bus.pwrite;
    paddr = bus.paddr;
    pwdata = bus.pwdata;
  end

  assign bus.dut_rst_n = rst_n;
  assign bus.dut_presetn = presetn;

  // DUT
  logic [11:0] scan_out;

  mfib dut (
    .clk         (bus.clk),
    .rst_n       (rst_n),
    .pclk        (bus.pclk),
    .presetn     (presetn),
    .req_valid   (req_valid),
    .req_ready   (bus.req_ready),
    .req_vrf     (req_vrf),
    .req_group   (req_group),
    .req_source  (req_source),
    .req_iif     (req_iif),
    .req_tag     (req_tag),
    .res_valid   (bus.res_valid),
    .res_tag     (bus.res_tag),
    .res_pointer (bus.res_pointer),
    .res_iif     (bus.res_iif),
    .res_status  (bus.res_status),
    .res_credit  (bus.res_credit),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (bus.prdata),
    .pready      (bus.pready),
    .pslverr     (bus.pslverr),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (12'h0),
    .scan_out    (scan_out)
  );

  // RESULT RECEIVER
  mfib_tb_receiver receiver (
    .clk        (bus.clk),
    .rst_n      (rst_n),
    .res_valid  (bus.res_valid),
    .buffers    (bus.receiver_buffers),
    .hold       (bus.receiver_hold),
    .res_credit (bus.res_credit),
    .granted    (bus.credits_granted),
    .received   (bus.results_received),
    .violations (bus.receiver_violations)
  );

  // RUN
  mfib_mix_tests env;

  initial begin
    wait (clk_period > 0);
    env = new(bus, clk_period);
    env.run();
  end

endmodule
