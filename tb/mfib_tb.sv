module mfib_tb;
  import mfib_tb_pkg::*;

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
  // The module copies what the bench class drives a little after each falling edge. Verilator
  // does not always wake logic behind a port when a class writes an interface signal, and the
  // DUT then saw APB inputs late.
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
  mfib_tb_tests env;

  initial begin
    wait (clk_period > 0);
    env = new(bus, clk_period);
    env.run();
  end

endmodule
