// Random traffic into the trial partition RTL and a netlist with the ECO cells side by side, outputs compared every clock.
module mfib_eco_bank_compare_tb;
  import mfib_model_pkg::*;

  localparam logic [11:0] VRF = 12'h00A;
  localparam int KEYS = 12;
  localparam int QUEUE_DEPTH = 24;
  localparam int CLOCKS = 60000;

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

  // INPUTS
  logic rst_n = 1'b0;
  logic wake = 1'b0;
  logic probe_valid = 1'b0;
  logic probe_kind = 1'b0;
  logic [5:0] probe_slot = '0;
  logic [31:0] probe_group = '0;
  logic [31:0] probe_source = '0;
  logic [11:0] probe_iif = '0;
  logic cfg_valid = 1'b0;
  logic [2:0] cfg_op = '0;
  logic [7:0] cfg_index = '0;
  logic [2:0] cfg_way = '0;
  logic [1:0] cfg_word = '0;
  logic [31:0] cfg_wdata = '0;

  // OUTPUTS
  // Index 0 is the RTL, index 1 the netlist.
  logic [1:0][1:0] scan_out;
  logic [1:0] upd_credit;
  logic [1:0] resp_valid;
  logic [1:0][5:0] resp_slot;
  logic [1:0] resp_hit;
  logic [1:0] resp_rpf_fail;
  logic [1:0] resp_parity_error;
  logic [1:0][2:0] resp_way;
  logic [1:0][7:0] resp_smask;
  logic [1:0][31:0] resp_data;
  logic [1:0] resp_credit;
  logic [1:0] cfg_ack;
  logic [1:0] bist_busy;
  logic [1:0] bist_fail;

  `define MFIB_ECO_BANK_PORTS(index) \
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0), .scan_in(2'b00), .scan_out(scan_out[index]), \
    .wake(wake), .probe_valid(probe_valid), .probe_kind(probe_kind), .probe_slot(probe_slot), \
    .probe_vrf(VRF), .probe_group(probe_group), .probe_source(probe_source), .probe_gidx(3'd0), \
    .probe_sidx(3'd0), .probe_iif(probe_iif), .upd_valid(1'b0), .upd_bucket(8'h00), .upd_way(3'd0), \
    .upd_rpf_fail(1'b0), .upd_credit(upd_credit[index]), .resp_valid(resp_valid[index]), \
    .resp_slot(resp_slot[index]), .resp_hit(resp_hit[index]), .resp_rpf_fail(resp_rpf_fail[index]), \
    .resp_parity_error(resp_parity_error[index]), .resp_way(resp_way[index]), .resp_smask(resp_smask[index]), \
    .resp_data(resp_data[index]), .resp_credit(resp_credit[index]), .cfg_valid(cfg_valid), .cfg_op(cfg_op), \
    .cfg_index(cfg_index), .cfg_way(cfg_way), .cfg_word(cfg_word), .cfg_wdata(cfg_wdata), \
    .cfg_ack(cfg_ack[index]), .bist_start(1'b0), .bist_busy(bist_busy[index]), .bist_fail(bist_fail[index])

  mfib_bank rtl (`MFIB_ECO_BANK_PORTS(0));
  mfib_bank_netlist netlist (`MFIB_ECO_BANK_PORTS(1));

  // COMPARE
  // Control outputs are compared in every clock out of reset, the response fields only with their valid.
  int errors = 0;
  int compared_responses = 0;
  int compared_acks = 0;
  int status_reads = 0;
  int status_ones = 0;
  bit armed = 1'b0;

  function automatic void differ(string name, logic [31:0] expected, logic [31:0] actual);
    errors++;
    if (errors <= 20) begin
      $display("ERROR eco_compare: %0t %s: RTL %h, netlist %h", $time, name, expected, actual);
    end
  endfunction

  always @(negedge clk) begin
    if (armed) begin
      if ({resp_valid[0], cfg_ack[0], resp_credit[0], upd_credit[0], bist_busy[0], bist_fail[0]}
          !== {resp_valid[1], cfg_ack[1], resp_credit[1], upd_credit[1], bist_busy[1], bist_fail[1]}) begin
        differ("control", {resp_valid[0], cfg_ack[0], resp_credit[0], upd_credit[0], bist_busy[0], bist_fail[0]},
               {resp_valid[1], cfg_ack[1], resp_credit[1], upd_credit[1], bist_busy[1], bist_fail[1]});
      end
      if (resp_valid[0] === 1'b1) begin
        compared_responses++;
        if ({resp_slot[0], resp_hit[0], resp_rpf_fail[0], resp_parity_error[0], resp_way[0], resp_smask[0]}
            !== {resp_slot[1], resp_hit[1], resp_rpf_fail[1], resp_parity_error[1], resp_way[1], resp_smask[1]}) begin
          differ("response", {resp_slot[0], resp_hit[0], resp_rpf_fail[0], resp_parity_error[0], resp_way[0],
                              resp_smask[0]},
                 {resp_slot[1], resp_hit[1], resp_rpf_fail[1], resp_parity_error[1], resp_way[1], resp_smask[1]});
        end
        if (resp_hit[0] === 1'b1 && resp_data[0] !== resp_data[1]) differ("response data", resp_data[0], resp_data[1]);
      end
      if (cfg_ack[0] === 1'b1) begin
        compared_acks++;
        if (resp_data[0] !== resp_data[1]) differ("read data", resp_data[0], resp_data[1]);
      end
    end
  end

  // DRIVERS
  task automatic next_clock();
    @(negedge clk);
    #(clk_period / 4);
  endtask

  // Keys 0 to 5 are group keys and 6 to 11 (S,G) keys. Only their buckets are probed, and every way of
  // them is written first, so that no probe reads a word that was never written.
  logic [KEYS-1:0] kinds;
  logic [KEYS-1:0][31:0] groups;
  logic [KEYS-1:0][31:0] sources;
  logic [KEYS-1:0][7:0] buckets;
  int credits;
  bit cfg_busy;
  int status_pending;

  int edges = 0;

  always @(posedge clk) begin
    edges++;
    if (resp_credit[0] === 1'b1) credits++;
    if (cfg_ack[0] === 1'b1) begin
      cfg_busy = 1'b0;
      if (status_pending > 0) begin
        status_pending--;
        status_reads++;
        if (resp_data[0][0] === 1'b1) status_ones++;
      end
    end
  end

  task automatic reset_partition();
    armed = 1'b0;
    probe_valid = 1'b0;
    cfg_valid = 1'b0;
    rst_n = 1'b0;
    wake = 1'b0;
    repeat (16) next_clock();
    rst_n = 1'b1;
    repeat (4) next_clock();
    wake = 1'b1;
    credits = QUEUE_DEPTH;
    cfg_busy = 1'b0;
    status_pending = 0;
    next_clock();
    armed = 1'b1;
  endtask

  // An entry of one of the probed buckets: an entry of its own key, one of another key, an empty one, or
  // any of these with a parity fault.
  function automatic logic [127:0] key_entry(int key);
    if (kinds[key]) return sg_entry(VRF, groups[key], 0, sources[key], 0, 12'($urandom_range(3)), 20'($urandom));
    return group_entry(VRF, groups[key], 0, 8'($urandom), 12'($urandom_range(3)), 20'($urandom));
  endfunction

  function automatic logic [127:0] random_entry(int key);
    logic [127:0] entry;
    case ($urandom_range(3))
      0: entry = key_entry(key);
      1: entry = key_entry($urandom_range(KEYS - 1));
      2: entry = with_parity({$urandom, $urandom, $urandom, $urandom} & ~(128'h3 << 125));
      default: entry = '0;
    endcase
    if ($urandom_range(39) == 0) entry[$urandom_range(127)] ^= 1'b1;
    return entry;
  endfunction

  task automatic send_cfg(logic [2:0] op, logic [7:0] index, logic [2:0] way, logic [1:0] word,
                          logic [31:0] wdata);
    while (cfg_busy) next_clock();
    cfg_busy = 1'b1;
    if (op == 3'd5) status_pending++;
    cfg_valid = 1'b1;
    cfg_op = op;
    cfg_index = index;
    cfg_way = way;
    cfg_word = word;
    cfg_wdata = wdata;
    next_clock();
    cfg_valid = 1'b0;
    cfg_op = 3'($urandom);
    cfg_wdata = $urandom;
  endtask

  task automatic write_entry(int key, int way, logic [127:0] entry);
    for (int k = 0; k < 4; k++) send_cfg(3'd0, 8'($urandom), 3'($urandom), 2'(k), entry[32*k +: 32]);
    send_cfg(3'd1, buckets[key], 3'(way), 2'($urandom), $urandom);
  endtask

  // TRAFFIC
  initial begin
    int pick;
    int key;

    for (int k = 0; k < KEYS; k++) begin
      kinds[k] = k >= KEYS / 2;
      groups[k] = 32'hE000_0000 + 32'(k % (KEYS / 2)) * 32'h0013_0000;
      sources[k] = kinds[k] ? 32'h0A00_0000 + 32'(k) * 32'h0101_0100 : 32'h0;
      buckets[k] = bucket_hash(kinds[k], VRF, groups[k], 0, sources[k], 0);
    end
    reset_partition();
    for (int k = 0; k < KEYS; k++) begin
      for (int way = 0; way < 8; way++) write_entry(k, way, random_entry(k));
    end
    send_cfg(3'd2, buckets[0], 3'd0, 2'd0, 32'h0);
    while (cfg_busy) next_clock();

    // Probes, table writes and reads, status reads, unused codes and resets, at random.
    while (edges < CLOCKS) begin
      pick = $urandom_range(99);
      key = $urandom_range(KEYS - 1);
      if (pick < 2) begin
        repeat ($urandom_range(6)) next_clock();
        reset_partition();
      end else if (pick < 10 && !cfg_busy) begin
        write_entry(key, $urandom_range(7), random_entry(key));
      end else if (pick < 18 && !cfg_busy) begin
        send_cfg(3'd2, buckets[key], 3'($urandom), 2'($urandom), 32'h0);
      end else if (pick < 30 && !cfg_busy) begin
        send_cfg(3'($urandom_range(5, 7)), 8'($urandom), 3'($urandom), 2'($urandom), $urandom);
      end else if (pick < 80 && credits > 0) begin
        credits--;
        probe_valid = 1'b1;
        probe_kind = kinds[key];
        probe_slot = 6'($urandom);
        probe_group = groups[key];
        probe_source = sources[key];
        probe_iif = 12'($urandom_range(3));
        next_clock();
        probe_valid = 1'b0;
      end else begin
        next_clock();
      end
    end
    repeat (40) next_clock();

    $display("INFO eco_compare: %0d responses and %0d acks compared, %0d status reads, %0d of them 1",
             compared_responses, compared_acks, status_reads, status_ones);
    if (compared_responses < 1000 || status_ones < 20 || status_reads - status_ones < 20) begin
      $display("ERROR eco_compare: too little traffic to judge");
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d differences", errors);
    $finish;
  end

  initial begin
    #(CLOCKS * 20ns);
    $display("ERROR eco_compare: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
