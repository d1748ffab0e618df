// Partition bench for the parity status read (configuration operation 5) of the metal-only fix.
module mfib_eco_bank_tb;
  import mfib_model_pkg::*;

  localparam logic [2:0] OP_LOAD = 3'd0;
  localparam logic [2:0] OP_TABLE_WRITE = 3'd1;
  localparam logic [2:0] OP_TABLE_READ = 3'd2;
  localparam logic [2:0] OP_STATUS_READ = 3'd5;

  localparam logic [11:0] VRF = 12'h00A;
  localparam logic [11:0] IIF = 12'h123;
  localparam int HIT_WAY = 2;
  localparam int BAD_WAY = 5;

  // CLOCK
  real clk_period_ns;
  realtime clk_period;
  logic clk = 1'b0;

  initial begin
    clk_period_ns = 0.840;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_period = clk_period_ns * 1ns;
    forever #(clk_period / 2) clk = ~clk;
  end

  // PARTITION
  logic rst_n = 1'b0;
  logic wake = 1'b0;
  logic probe_valid = 1'b0;
  logic probe_kind = 1'b0;
  logic [5:0] probe_slot = '0;
  logic [31:0] probe_group = '0;
  logic cfg_valid = 1'b0;
  logic [2:0] cfg_op = '0;
  logic [7:0] cfg_index = '0;
  logic [2:0] cfg_way = '0;
  logic [1:0] cfg_word = '0;
  logic [31:0] cfg_wdata = '0;

  logic [1:0] scan_out;
  logic upd_credit;
  logic resp_valid;
  logic [5:0] resp_slot;
  logic resp_hit;
  logic resp_rpf_fail;
  logic resp_parity_error;
  logic [2:0] resp_way;
  logic [7:0] resp_smask;
  logic [31:0] resp_data;
  logic resp_credit;
  logic cfg_ack;
  logic bist_busy;
  logic bist_fail;

  mfib_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .wake(wake),
    .probe_valid(probe_valid),
    .probe_kind(probe_kind),
    .probe_slot(probe_slot),
    .probe_vrf(VRF),
    .probe_group(probe_group),
    .probe_source(32'h0),
    .probe_gidx(3'd0),
    .probe_sidx(3'd0),
    .probe_iif(IIF),
    .upd_valid(1'b0),
    .upd_bucket(8'h00),
    .upd_way(3'd0),
    .upd_rpf_fail(1'b0),
    .upd_credit(upd_credit),
    .resp_valid(resp_valid),
    .resp_slot(resp_slot),
    .resp_hit(resp_hit),
    .resp_rpf_fail(resp_rpf_fail),
    .resp_parity_error(resp_parity_error),
    .resp_way(resp_way),
    .resp_smask(resp_smask),
    .resp_data(resp_data),
    .resp_credit(resp_credit),
    .cfg_valid(cfg_valid),
    .cfg_op(cfg_op),
    .cfg_index(cfg_index),
    .cfg_way(cfg_way),
    .cfg_word(cfg_word),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .bist_start(1'b0),
    .bist_busy(bist_busy),
    .bist_fail(bist_fail)
  );

  // OUTPUT MONITOR
  typedef struct {
    int edge_number;
    logic [5:0] slot;
    logic hit;
    logic parity_error;
    logic [31:0] data;
  } response_t;

  typedef struct {
    int edge_number;
    logic [31:0] data;
  } ack_t;

  response_t responses[$];
  ack_t acks[$];
  int edges = 0;

  always @(posedge clk) begin
    edges++;
    if (resp_valid === 1'b1) begin
      responses.push_back('{edges, resp_slot, resp_hit, resp_parity_error, resp_data});
    end
    if (cfg_ack === 1'b1) begin
      acks.push_back('{edges, resp_data});
    end
  end

  // CHECKS
  int errors = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR eco_bank: %s", message);
    end
  endfunction

  // DRIVERS
  // Inputs change a quarter period after the falling edge, away from the sampling edge.
  task automatic next_clock();
    @(negedge clk);
    #(clk_period / 4);
  endtask

  task automatic wait_ack(output ack_t ack);
    int clocks = 0;
    while (acks.size() == 0) begin
      next_clock();
      clocks++;
      if (clocks > 40) begin
        $display("ERROR eco_bank: no cfg_ack within 40 clocks");
        $display("BENCH FAIL");
        $finish;
      end
    end
    ack = acks.pop_front();
  endtask

  task automatic wait_response(output response_t response);
    int clocks = 0;
    while (responses.size() == 0) begin
      next_clock();
      clocks++;
      if (clocks > 40) begin
        $display("ERROR eco_bank: no resp_valid within 40 clocks");
        $display("BENCH FAIL");
        $finish;
      end
    end
    response = responses.pop_front();
  endtask

  task automatic send_cfg(logic [2:0] op, logic [7:0] index, logic [2:0] way, logic [1:0] word,
                          logic [31:0] wdata);
    cfg_valid = 1'b1;
    cfg_op = op;
    cfg_index = index;
    cfg_way = way;
    cfg_word = word;
    cfg_wdata = wdata;
    next_clock();
    cfg_valid = 1'b0;
    cfg_op = 3'($urandom);
    cfg_index = 8'($urandom);
    cfg_way = 3'($urandom);
    cfg_word = 2'($urandom);
    cfg_wdata = $urandom;
  endtask

  task automatic send_probe(logic [5:0] slot, logic [31:0] group);
    probe_valid = 1'b1;
    probe_kind = 1'b0;
    probe_slot = slot;
    probe_group = group;
    next_clock();
    probe_valid = 1'b0;
    probe_slot = 6'($urandom);
    probe_group = $urandom;
  endtask

  task automatic operation(logic [2:0] op, logic [7:0] index, logic [2:0] way, logic [1:0] word,
                           logic [31:0] wdata, output logic [31:0] data);
    ack_t ack;
    send_cfg(op, index, way, word, wdata);
    wait_ack(ack);
    data = ack.data;
  endtask

  task automatic write_entry(logic [7:0] bucket, int way, logic [127:0] entry);
    logic [31:0] unused;
    for (int k = 0; k < 4; k++) begin
      operation(OP_LOAD, 8'h00, 3'd0, 2'(k), entry[32*k +: 32], unused);
    end
    operation(OP_TABLE_WRITE, bucket, 3'(way), 2'd0, 32'h0, unused);
  endtask

  task automatic status(output logic flag);
    logic [31:0] data;
    operation(OP_STATUS_READ, 8'($urandom), 3'($urandom), 2'($urandom), $urandom, data);
    flag = data[0];
  endtask

  // Leaves bit 0 of the last read data at the given value, so that a read that does not return the
  // status shows that value.
  task automatic table_read(logic [7:0] bucket, int way, logic expected_bit);
    logic [31:0] data;
    operation(OP_TABLE_READ, bucket, 3'(way), 2'd0, 32'h0, data);
    check(data[0] === expected_bit, $sformatf("table read of bucket %0d way %0d gave bit 0 = %b", bucket, way,
                                              data[0]));
  endtask

  task automatic lookup(logic [5:0] slot, logic [31:0] group, output response_t response);
    send_probe(slot, group);
    wait_response(response);
    check(response.slot === slot, $sformatf("response for slot %0d came back as slot %0d", slot, response.slot));
  endtask

  task automatic expect_status(logic expected, string when);
    logic flag;
    status(flag);
    check(flag === expected, $sformatf("status read %s gave %b, expected %b", when, flag, expected));
  endtask

  task automatic reset_partition();
    rst_n = 1'b0;
    wake = 1'b0;
    repeat (16) next_clock();
    rst_n = 1'b1;
    repeat (4) next_clock();
    wake = 1'b1;
    next_clock();
  endtask

  // TEST
  logic [31:0] good_group;
  logic [31:0] bad_group;
  logic [7:0] good_bucket;
  logic [7:0] bad_bucket;
  logic [127:0] hit_entry;
  logic [127:0] bad_entry;
  logic [127:0] even_entry;

  initial begin
    string test;
    response_t response;
    logic [31:0] unused;
    logic flag;
    ack_t ack;

    if (!$value$plusargs("test=%s", test)) test = "parity_status";
    check(test == "parity_status", $sformatf("unknown test %s", test));

    // ENTRIES
    // The hit entry has pointer bit 0 set, which is resp_data bit 0 of its response.
    good_group = 32'hE100_0000;
    good_bucket = bucket_hash(1'b0, VRF, good_group, 0, 32'h0, 0);
    bad_group = 32'hE200_0000;
    bad_bucket = bucket_hash(1'b0, VRF, bad_group, 0, 32'h0, 0);
    while (bad_bucket == good_bucket) begin
      bad_group = bad_group + 32'h0001_0000;
      bad_bucket = bucket_hash(1'b0, VRF, bad_group, 0, 32'h0, 0);
    end
    hit_entry = group_entry(VRF, good_group, 0, 8'h00, IIF, 20'hABCD1);
    bad_entry = group_entry(VRF, bad_group, 0, 8'h00, IIF, 20'h00010) ^ (128'h1 << 127);
    even_entry = with_parity(128'h0123_4567_89AB_CDEF_0000_0000_0000_0002);

    reset_partition();
    for (int way = 0; way < 8; way++) begin
      write_entry(good_bucket, way, way == HIT_WAY ? hit_entry : even_entry);
      write_entry(bad_bucket, way, way == BAD_WAY ? bad_entry : even_entry);
    end

    // CLEAR AFTER RESET
    table_read(good_bucket, 0, 1'b0);
    expect_status(1'b0, "after reset");

    lookup(6'd1, good_group, response);
    check(response.hit === 1'b1 && response.parity_error === 1'b0, "clean lookup did not hit without error");
    check(response.data === {IIF, 20'hABCD1}, $sformatf("clean lookup returned data %h", response.data));
    expect_status(1'b0, "after a clean response");

    // SET BY A PARITY ERROR
    lookup(6'd2, bad_group, response);
    check(response.parity_error === 1'b1, "bucket with a bad entry gave no parity error");
    table_read(good_bucket, 0, 1'b0);
    expect_status(1'b1, "after a parity error");

    // CLEARED BY THE READ
    table_read(good_bucket, 0, 1'b0);
    expect_status(1'b0, "right after the read that returned the error");

    // HELD OVER CLEAN RESPONSES
    lookup(6'd3, bad_group, response);
    lookup(6'd4, good_group, response);
    check(response.data[0] === 1'b1, "lookup after a status read lost pointer bit 0");
    table_read(good_bucket, 0, 1'b0);
    expect_status(1'b1, "after an error and a clean response");

    // OTHER OPERATIONS LEAVE IT
    lookup(6'd5, bad_group, response);
    operation(3'd6, 8'h00, 3'd0, 2'd0, 32'h0, unused);
    operation(3'd7, 8'h00, 3'd0, 2'd0, 32'h0, unused);
    table_read(bad_bucket, BAD_WAY, 1'b0);
    table_read(good_bucket, 0, 1'b0);
    expect_status(1'b1, "after operations 6, 7 and table reads");

    // TABLE READS KEEP BIT 0
    // Bit 0 of the word is 1 while the status is 0, so a status select on a table read shows up.
    write_entry(good_bucket, 7, with_parity(128'h1));
    table_read(good_bucket, 7, 1'b1);
    expect_status(1'b0, "after a table read of a word with bit 0 set");

    // RESPONSE JUST BEFORE THE ACK
    // The probe goes in one clock ahead of the read, so its response leaves in the clock before cfg_ack.
    // The read must report it.
    table_read(good_bucket, 0, 1'b0);
    send_probe(6'd6, bad_group);
    send_cfg(OP_STATUS_READ, 8'h00, 3'd0, 2'd0, 32'h0);
    wait_ack(ack);
    wait_response(response);
    check(response.parity_error === 1'b1, "back-to-back probe gave no parity error");
    check(response.edge_number == ack.edge_number - 1,
          $sformatf("response at edge %0d, ack at edge %0d, not one clock apart", response.edge_number,
                    ack.edge_number));
    check(ack.data[0] === 1'b1, "read right after an error response missed it");
    expect_status(1'b0, "after the back-to-back read");

    // RESPONSE JUST AFTER THE ACK
    // The read goes in one clock ahead of the probe, so the error comes after cfg_ack and is kept for the
    // next read.
    table_read(good_bucket, 0, 1'b0);
    send_cfg(OP_STATUS_READ, 8'h00, 3'd0, 2'd0, 32'h0);
    send_probe(6'd7, bad_group);
    wait_ack(ack);
    wait_response(response);
    check(response.edge_number == ack.edge_number + 1,
          $sformatf("response at edge %0d, ack at edge %0d, not one clock apart", response.edge_number,
                    ack.edge_number));
    check(ack.data[0] === 1'b0, "read ahead of the error response returned it");
    table_read(good_bucket, 0, 1'b0);
    expect_status(1'b1, "after an error response that followed a read");

    // CLEARED BY RESET
    lookup(6'd8, bad_group, response);
    repeat (4) next_clock();
    reset_partition();
    table_read(good_bucket, 0, 1'b0);
    expect_status(1'b0, "after a reset");

    check(responses.size() == 0 && acks.size() == 0, "unexpected responses or acks left over");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $display("ERROR eco_bank: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
