module mfib_eco_top_tb;

  localparam realtime CLK_PERIOD = 0.840ns;
  localparam realtime PCLK_PERIOD = 10.0ns;
  localparam int RESET_CLOCKS = 120;          // 64 clk and 8 pclk periods, with margin
  localparam int FIRST_CREDIT_CLOCK = 16;
  localparam int COUNT_LIMIT = 127;
  localparam int DROP_FROM = 125;
  localparam int CREDIT_DELAY = 3;             // edges from sampling res_credit to the count
  localparam int LOOKUPS = 160;
  localparam int QUIET_CLOCKS = 400;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.37ns;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [15:0] req_tag = '0;
  logic        res_valid;
  logic [15:0] res_tag;
  logic [19:0] res_pointer;
  logic [11:0] res_iif;
  logic [3:0]  res_status;
  logic        res_credit = 1'b0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [11:0] scan_out;

  mfib dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_vrf     (12'h05A),
    .req_group   (32'hE100_0001),
    .req_source  (32'h0A00_0001),
    .req_iif     (12'h003),
    .req_tag     (req_tag),
    .res_valid   (res_valid),
    .res_tag     (res_tag),
    .res_pointer (res_pointer),
    .res_iif     (res_iif),
    .res_status  (res_status),
    .res_credit  (res_credit),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .paddr       (16'h0),
    .pwdata      (32'h0),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (12'h0),
    .scan_out    (scan_out)
  );

  // RESULT MONITOR
  // Inputs change and outputs are read at the falling edge. With no length enabled every lookup
  // resolves as no route without a probe.
  int errors = 0;
  int granted = 0;
  int accepted = 0;
  int results = 0;
  int quiet = 0;
  bit checking = 1'b0;

  task automatic error(input string message);
    errors++;
    $display("ERROR %0t eco: %s", $realtime, message);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      quiet++;
      if (res_valid === 1'b1) begin
        quiet = 0;
        if (res_tag !== 16'(results) || res_status !== 4'h0 || res_pointer !== '0 || res_iif !== '0) begin
          error($sformatf("result %0d: tag %h status %h pointer %h iif %h, expected tag %h and no route",
                          results, res_tag, res_status, res_pointer, res_iif, 16'(results)));
        end
        results++;
        if (results > granted) error($sformatf("result %0d sent with %0d credits granted", results, granted));
      end else if (res_valid !== 1'b0) begin
        error("res_valid unknown");
      end
    end
  end

  // CREDIT MODEL
  // A credit sampled at edge n is added at edge n + 3 unless the count after edge n was 125 or more.
  // The model runs only while credits are granted at idle, when no result leaves.
  int model_count = 0;
  bit [CREDIT_DELAY-1:0] model_pending = '0;
  bit modeling = 1'b0;

  always @(posedge clk) begin
    if (modeling) begin
      model_count += int'(model_pending[CREDIT_DELAY-1]);
      model_pending = {model_pending[CREDIT_DELAY-2:0], res_credit === 1'b1 && model_count < DROP_FROM};
    end
  end

  // STEPS
  task automatic reset_block();
    checking = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    req_valid = 1'b0;
    res_credit = 1'b0;
    repeat (RESET_CLOCKS) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    granted = 0;
    accepted = 0;
    results = 0;
    quiet = 0;
    model_count = 0;
    model_pending = '0;
    checking = 1'b1;
    repeat (FIRST_CREDIT_CLOCK) @(negedge clk);
  endtask

  // One credit every spacing clocks.
  task automatic grant(input int count, input int spacing);
    for (int i = 0; i < count; i++) begin
      res_credit = 1'b1;
      granted++;
      @(negedge clk);
      res_credit = 1'b0;
      repeat (spacing - 1) @(negedge clk);
    end
  endtask

  // Requests until the total reaches target, or until none is taken for QUIET_CLOCKS.
  task automatic send(input int target);
    int waiting = 0;
    while (accepted < target && waiting < QUIET_CLOCKS) begin
      req_valid = 1'b1;
      req_tag = 16'(accepted);
      if (req_ready === 1'b1) begin
        accepted++;
        waiting = 0;
      end else begin
        waiting++;
      end
      @(negedge clk);
    end
    req_valid = 1'b0;
  endtask

  task automatic settle();
    quiet = 0;
    while (quiet < QUIET_CLOCKS) @(negedge clk);
  endtask

  // A run grants credits at idle, sends more lookups than the count can hold, and counts the results
  // that leave before any further credit. The rest must follow once more credits are granted. A spacing
  // of 0 draws each gap from 1 to 4 clocks.
  task automatic run_case(input string name, input int credits, input int spacing, input int expected);
    int gap;
    reset_block();
    modeling = 1'b1;
    for (int i = 0; i < credits; i++) begin
      gap = spacing > 0 ? spacing : $urandom_range(4, 1);
      grant(1, gap);
    end
    repeat (8) @(negedge clk);
    modeling = 1'b0;
    if (expected >= 0 && model_count != expected) begin
      error($sformatf("bench: %s: the model holds %0d credits, where %0d are due", name, model_count, expected));
    end
    send(LOOKUPS);
    settle();
    $display("FIGURE eco_credit_results_%s %0d of %0d", name, results, model_count);
    if (results != model_count || results > COUNT_LIMIT) begin
      error($sformatf("%s: %0d results on %0d credits granted, where the count holds %0d", name, results,
                      credits, model_count));
    end
    grant(LOOKUPS - results, 1);
    send(LOOKUPS);
    settle();
    if (accepted != LOOKUPS || results != LOOKUPS) begin
      error($sformatf("%s: %0d lookups accepted and %0d results after the further credits, expected %0d",
                      name, accepted, results, LOOKUPS));
    end
  endtask

  // RUN
  initial begin
    run_case("back_to_back", 200, 1, COUNT_LIMIT);
    run_case("every_second", 200, 2, 126);
    run_case("every_third", 200, 3, 125);
    run_case("one_over", COUNT_LIMIT + 1, 1, COUNT_LIMIT);
    run_case("at_limit", COUNT_LIMIT, 1, COUNT_LIMIT);
    run_case("random_gaps", 300, 0, -1);
    run_case("small", 20, 1, 20);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
