module mfib_reset_tb;
  import mfib_reset_pkg::*;

  localparam realtime PCLK_PERIOD = 10.0ns;

  mfib_tb_if bus ();
  mfib_update_if links ();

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

  // BANK PORTS
  assign links.clk = bus.clk;

  assign links.bank_rst_n[0] = dut.u_bank0.rst_n;
  assign links.probe_valid[0] = dut.u_bank0.probe_valid;
  assign links.probe_kind[0] = dut.u_bank0.probe_kind;
  assign links.probe_slot[0] = dut.u_bank0.probe_slot;
  assign links.upd_valid[0] = dut.u_bank0.upd_valid;
  assign links.upd_bucket[0] = dut.u_bank0.upd_bucket;
  assign links.upd_way[0] = dut.u_bank0.upd_way;
  assign links.upd_rpf_fail[0] = dut.u_bank0.upd_rpf_fail;
  assign links.upd_credit[0] = dut.u_bank0.upd_credit;
  assign links.resp_valid[0] = dut.u_bank0.resp_valid;
  assign links.resp_slot[0] = dut.u_bank0.resp_slot;
  assign links.resp_hit[0] = dut.u_bank0.resp_hit;
  assign links.cfg_valid[0] = dut.u_bank0.cfg_valid;
  assign links.cfg_op[0] = dut.u_bank0.cfg_op;
  assign links.cfg_index[0] = dut.u_bank0.cfg_index;
  assign links.cfg_word[0] = dut.u_bank0.cfg_word;
  assign links.cfg_ack[0] = dut.u_bank0.cfg_ack;
  assign links.bist_start[0] = dut.u_bank0.bist_start;
  assign links.bist_busy[0] = dut.u_bank0.bist_busy;

  assign links.bank_rst_n[1] = dut.u_bank1.rst_n;
  assign links.probe_valid[1] = dut.u_bank1.probe_valid;
  assign links.probe_kind[1] = dut.u_bank1.probe_kind;
  assign links.probe_slot[1] = dut.u_bank1.probe_slot;
  assign links.upd_valid[1] = dut.u_bank1.upd_valid;
  assign links.upd_bucket[1] = dut.u_bank1.upd_bucket;
  assign links.upd_way[1] = dut.u_bank1.upd_way;
  assign links.upd_rpf_fail[1] = dut.u_bank1.upd_rpf_fail;
  assign links.upd_credit[1] = dut.u_bank1.upd_credit;
  assign links.resp_valid[1] = dut.u_bank1.resp_valid;
  assign links.resp_slot[1] = dut.u_bank1.resp_slot;
  assign links.resp_hit[1] = dut.u_bank1.resp_hit;
  assign links.cfg_valid[1] = dut.u_bank1.cfg_valid;
  assign links.cfg_op[1] = dut.u_bank1.cfg_op;
  assign links.cfg_index[1] = dut.u_bank1.cfg_index;
  assign links.cfg_word[1] = dut.u_bank1.cfg_word;
  assign links.cfg_ack[1] = dut.u_bank1.cfg_ack;
  assign links.bist_start[1] = dut.u_bank1.bist_start;
  assign links.bist_busy[1] = dut.u_bank1.bist_busy;

  assign links.bank_rst_n[2] = dut.u_bank2.rst_n;
  assign links.probe_valid[2] = dut.u_bank2.probe_valid;
  assign links.probe_kind[2] = dut.u_bank2.probe_kind;
  assign links.probe_slot[2] = dut.u_bank2.probe_slot;
  assign links.upd_valid[2] = dut.u_bank2.upd_valid;
  assign links.upd_bucket[2] = dut.u_bank2.upd_bucket;
  assign links.upd_way[2] = dut.u_bank2.upd_way;
  assign links.upd_rpf_fail[2] = dut.u_bank2.upd_rpf_fail;
  assign links.upd_credit[2] = dut.u_bank2.upd_credit;
  assign links.resp_valid[2] = dut.u_bank2.resp_valid;
  assign links.resp_slot[2] = dut.u_bank2.resp_slot;
  assign links.resp_hit[2] = dut.u_bank2.resp_hit;
  assign links.cfg_valid[2] = dut.u_bank2.cfg_valid;
  assign links.cfg_op[2] = dut.u_bank2.cfg_op;
  assign links.cfg_index[2] = dut.u_bank2.cfg_index;
  assign links.cfg_word[2] = dut.u_bank2.cfg_word;
  assign links.cfg_ack[2] = dut.u_bank2.cfg_ack;
  assign links.bist_start[2] = dut.u_bank2.bist_start;
  assign links.bist_busy[2] = dut.u_bank2.bist_busy;

  assign links.bank_rst_n[3] = dut.u_bank3.rst_n;
  assign links.probe_valid[3] = dut.u_bank3.probe_valid;
  assign links.probe_kind[3] = dut.u_bank3.probe_kind;
  assign links.probe_slot[3] = dut.u_bank3.probe_slot;
  assign links.upd_valid[3] = dut.u_bank3.upd_valid;
  assign links.upd_bucket[3] = dut.u_bank3.upd_bucket;
  assign links.upd_way[3] = dut.u_bank3.upd_way;
  assign links.upd_rpf_fail[3] = dut.u_bank3.upd_rpf_fail;
  assign links.upd_credit[3] = dut.u_bank3.upd_credit;
  assign links.resp_valid[3] = dut.u_bank3.resp_valid;
  assign links.resp_slot[3] = dut.u_bank3.resp_slot;
  assign links.resp_hit[3] = dut.u_bank3.resp_hit;
  assign links.cfg_valid[3] = dut.u_bank3.cfg_valid;
  assign links.cfg_op[3] = dut.u_bank3.cfg_op;
  assign links.cfg_index[3] = dut.u_bank3.cfg_index;
  assign links.cfg_word[3] = dut.u_bank3.cfg_word;
  assign links.cfg_ack[3] = dut.u_bank3.cfg_ack;
  assign links.bist_start[3] = dut.u_bank3.bist_start;
  assign links.bist_busy[3] = dut.u_bank3.bist_busy;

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
  mfib_reset_tests env;

  initial begin
    wait (clk_period > 0);
    env = new(bus, links, clk_period);
    env.run();
  end

endmodule
