// Route table bank: probe queue, eight-way bucket read and compare, RPF check, aging memory with its update queue and memory BIST.
module mfib_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,
  input  logic wake,
  input  logic probe_valid,
  input  logic probe_kind,
  input  logic [5:0] probe_slot,
  input  logic [11:0] probe_vrf,
  input  logic [31:0] probe_group,
  input  logic [31:0] probe_source,
  input  logic [2:0] probe_gidx,
  input  logic [2:0] probe_sidx,
  input  logic [11:0] probe_iif,
  input  logic upd_valid,
  input  logic [7:0] upd_bucket,
  input  logic [2:0] upd_way,
  input  logic upd_rpf_fail,
  output logic upd_credit,
  output logic resp_valid,
  output logic [5:0] resp_slot,
  output logic resp_hit,
  output logic resp_rpf_fail,
  output logic resp_parity_error,
  output logic [2:0] resp_way,
  output logic [7:0] resp_smask,
  output logic [31:0] resp_data,
  output logic resp_credit,
  input  logic cfg_valid,
  input  logic [2:0] cfg_op,
  input  logic [7:0] cfg_index,
  input  logic [2:0] cfg_way,
  input  logic [1:0] cfg_word,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  input  logic bist_start,
  output logic bist_busy,
  output logic bist_fail
);

  import mfib_pkg::*;

  // LOCAL RESET
  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // INPUT REGISTER
  // The input register runs on the ungated clock because the root gate opens
  // only after the wake bit has been registered.
  logic in_wake;
  logic in_probe_valid;
  logic in_cfg_valid;
  logic in_bist_start;
  logic in_upd_valid;
  logic update_hold;
  logic probe_clk;
  logic cfg_clk;
  logic upd_clk;
  logic in_kind;
  logic [5:0] in_slot;
  logic [11:0] in_vrf;
  logic [31:0] in_group;
  logic [31:0] in_source;
  logic [2:0] in_gidx;
  logic [2:0] in_sidx;
  logic [11:0] in_iif;
  logic [7:0] in_upd_bucket;
  logic [2:0] in_upd_way;
  logic in_upd_rpf_fail;
  logic [2:0] in_cfg_op;
  logic [7:0] in_cfg_index;
  logic [2:0] in_cfg_way;
  logic [1:0] in_cfg_word;
  logic [31:0] in_cfg_wdata;

  // The valid flops take rst_n itself, so that a transfer in the first clock
  // after the reset is kept. The rest of the bank leaves reset one clock
  // later, when that transfer is first seen. A configuration operation that
  // meets the update hold clock stays for the next clock, since the
  // configuration unit sends nothing more until its cfg_ack.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_wake <= 1'b0;
      in_probe_valid <= 1'b0;
      in_cfg_valid <= 1'b0;
      in_bist_start <= 1'b0;
      in_upd_valid <= 1'b0;
    end else begin
      in_wake <= wake;
      in_probe_valid <= probe_valid;
      in_cfg_valid <= cfg_valid | (in_cfg_valid & update_hold);
      in_bist_start <= bist_start;
      in_upd_valid <= upd_valid;
    end
  end

  mfib_icg u_probe_icg (
    .clk(clk),
    .enable(probe_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    in_kind <= probe_kind;
    in_slot <= probe_slot;
    in_vrf <= probe_vrf;
    in_group <= probe_group;
    in_source <= probe_source;
    in_gidx <= probe_gidx;
    in_sidx <= probe_sidx;
    in_iif <= probe_iif;
  end

  mfib_icg u_update_icg (
    .clk(clk),
    .enable(upd_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(upd_clk)
  );

  always_ff @(posedge upd_clk) begin
    in_upd_bucket <= upd_bucket;
    in_upd_way <= upd_way;
    in_upd_rpf_fail <= upd_rpf_fail;
  end

  // The configuration fields stay in this register until cfg_ack, because
  // the next operation comes only after it. Later stages read them here.
  mfib_icg u_cfg_icg (
    .clk(clk),
    .enable(cfg_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    in_cfg_op <= cfg_op;
    in_cfg_index <= cfg_index;
    in_cfg_way <= cfg_way;
    in_cfg_word <= cfg_word;
    in_cfg_wdata <= cfg_wdata;
  end

  // PROBE RECORD
  mfib_bank_pkg::probe_t in_probe;
  logic [7:0] in_bucket;

  mfib_bank_bucket u_bucket (
    .kind(in_kind),
    .vrf(in_vrf),
    .group(in_group),
    .gidx(in_gidx),
    .source(in_source),
    .sidx(in_sidx),
    .bucket(in_bucket)
  );

  always_comb begin
    in_probe.kind = in_kind;
    in_probe.slot = in_slot;
    in_probe.vrf = in_vrf;
    in_probe.group = in_group;
    in_probe.gidx = in_gidx;
    in_probe.source = in_source;
    in_probe.sidx = in_sidx;
    in_probe.iif = in_iif;
    in_probe.bucket = in_bucket;
  end

  // ROOT CLOCK GATE
  logic bank_clk;
  logic busy;
  logic bist_pending;
  logic bist_go;
  logic head_valid;
  logic read_valid;
  logic compare_valid;
  logic bist_running;
  logic update_valid;

  assign busy = in_probe_valid
              | in_cfg_valid
              | head_valid
              | read_valid
              | compare_valid
              | resp_valid
              | cfg_ack
              | resp_credit
              | in_upd_valid
              | update_valid
              | upd_credit;

  // BIST START
  // A start waits for both queues and the read pipeline to drain, so that aging updates sent just before
  // the start reach the aging memory ahead of the BIST.
  assign bist_go = bist_pending & ~busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_pending <= 1'b0;
    end else if (in_bist_start) begin
      bist_pending <= 1'b1;
    end else if (bist_go) begin
      bist_pending <= 1'b0;
    end
  end

  mfib_icg u_root_icg (
    .clk(clk),
    .enable(in_wake | busy | bist_running | bist_pending),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(bank_clk)
  );

  // PROBE QUEUE
  logic push;
  logic pop;
  logic queue_full;
  mfib_bank_pkg::probe_t head_probe;

  mfib_bank_queue u_queue (
    .clk(bank_clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(push),
    .push_probe(in_probe),
    .pop(pop),
    .head_valid(head_valid),
    .head_probe(head_probe),
    .full(queue_full)
  );

  // ISSUE
  logic [7:0] table_ce;
  logic table_we;
  logic [7:0] table_addr;
  logic [127:0] staging;
  logic aging_ren;
  logic [5:0] aging_raddr;
  logic read_lookup;
  logic read_cfg;
  logic read_table_read;
  logic read_aging_read;
  logic read_aging_clear;
  mfib_bank_pkg::probe_t read_probe;

  mfib_bank_issue u_issue (
    .clk(bank_clk),
    .rst(rst),
    .scan_en(scan_en),
    .hold(update_hold),
    .in_probe_valid(in_probe_valid),
    .in_probe(in_probe),
    .in_cfg_valid(in_cfg_valid),
    .cfg_op(in_cfg_op),
    .cfg_index(in_cfg_index),
    .cfg_way(in_cfg_way),
    .cfg_word(in_cfg_word),
    .cfg_wdata(in_cfg_wdata),
    .head_valid(head_valid),
    .head_probe(head_probe),
    .push(push),
    .pop(pop),
    .table_ce(table_ce),
    .table_we(table_we),
    .table_addr(table_addr),
    .staging(staging),
    .aging_ren(aging_ren),
    .aging_raddr(aging_raddr),
    .read_valid(read_valid),
    .read_lookup(read_lookup),
    .read_cfg(read_cfg),
    .read_table_read(read_table_read),
    .read_aging_read(read_aging_read),
    .read_aging_clear(read_aging_clear),
    .read_probe(read_probe),
    .credit(resp_credit)
  );

  // MEMORY BIST
  logic sp_sel;
  logic sp_ce;
  logic sp_we;
  logic [7:0] sp_addr;
  logic sp_wbit;
  logic sp_check;
  logic sp_expect;
  logic sp_error;
  logic rf_sel;
  logic rf_ren;
  logic [5:0] rf_raddr;
  logic rf_wen;
  logic [5:0] rf_waddr;
  logic rf_wbit;
  logic rf_check;
  logic rf_expect;
  logic rf_error;
  logic bist_done;

  mfib_bist #(
    .SP_ADDR_BITS(8),
    .RF_ADDR_BITS(6)
  ) u_bist (
    .clk(bank_clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(bist_go),
    .busy(bist_running),
    .done(bist_done),
    .fail(bist_fail),
    .sp_sel(sp_sel),
    .sp_ce(sp_ce),
    .sp_we(sp_we),
    .sp_addr(sp_addr),
    .sp_wbit(sp_wbit),
    .sp_check(sp_check),
    .sp_expect(sp_expect),
    .sp_error(sp_error),
    .rf_sel(rf_sel),
    .rf_ren(rf_ren),
    .rf_raddr(rf_raddr),
    .rf_wen(rf_wen),
    .rf_waddr(rf_waddr),
    .rf_wbit(rf_wbit),
    .rf_check(rf_check),
    .rf_expect(rf_expect),
    .rf_error(rf_error)
  );

  assign bist_busy = bist_running | bist_pending;

  // TABLE
  logic [31:0] table_word;
  logic [7:0] match;
  logic [7:0] parity_error;
  logic [7:0] rpf_mismatch;
  logic [7:0][7:0] smask;
  logic [7:0][11:0] entry_iif;
  logic [7:0][19:0] pointer;

  mfib_bank_table u_table (
    .clk(bank_clk),
    .rst(rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ce(table_ce),
    .we(table_we),
    .addr(table_addr),
    .wdata(staging),
    .lookup(read_lookup),
    .probe(read_probe),
    .cfg_way(in_cfg_way),
    .cfg_word(in_cfg_word),
    .read_word(table_word),
    .match(match),
    .parity_error(parity_error),
    .rpf_mismatch(rpf_mismatch),
    .smask(smask),
    .entry_iif(entry_iif),
    .pointer(pointer),
    .bist_sel(sp_sel),
    .bist_ce(sp_ce),
    .bist_we(sp_we),
    .bist_addr(sp_addr),
    .bist_wbit(sp_wbit),
    .bist_check(sp_check),
    .bist_expect(sp_expect),
    .bist_error(sp_error)
  );

  // AGING
  logic [31:0] aging_word;
  logic set_valid;
  logic [7:0] set_bucket;
  logic [2:0] set_way;
  logic set_rpf_fail;
  logic clear_valid;
  logic set_claim;
  logic update_write;
  logic update_full;
  logic [7:0] update_bucket;
  logic [2:0] update_way;
  logic update_rpf_fail;
  logic aging_wen;

  // UPDATE QUEUE
  // The update takes the write port only when the compare stage holds no
  // aging clear and no (S,G) probe, hit or not, because the hit is too late
  // in the clock for the select.
  mfib_bank_update u_update (
    .clk(bank_clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(in_upd_valid),
    .push_bucket(in_upd_bucket),
    .push_way(in_upd_way),
    .push_rpf_fail(in_upd_rpf_fail),
    .port_taken(rf_sel | clear_valid | set_claim),
    .write(update_write),
    .head_bucket(update_bucket),
    .head_way(update_way),
    .head_rpf_fail(update_rpf_fail),
    .head_valid(update_valid),
    .full(update_full),
    .hold_issue(update_hold),
    .credit(upd_credit)
  );

  mfib_bank_aging u_aging (
    .clk(bank_clk),
    .rst(rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ren(aging_ren),
    .raddr(aging_raddr),
    .half(in_cfg_word[0]),
    .read_half(aging_word),
    .set_valid(set_valid),
    .set_bucket(set_bucket),
    .set_way(set_way),
    .set_rpf_fail(set_rpf_fail),
    .set_claim(set_claim),
    .clear_valid(clear_valid),
    .clear_word(in_cfg_index[5:0]),
    .clear_mask(staging[63:0]),
    .update_write(update_write),
    .update_bucket(update_bucket),
    .update_way(update_way),
    .update_rpf_fail(update_rpf_fail),
    .write_enable(aging_wen),
    .bist_sel(rf_sel),
    .bist_ren(rf_ren),
    .bist_raddr(rf_raddr),
    .bist_wen(rf_wen),
    .bist_waddr(rf_waddr),
    .bist_wbit(rf_wbit),
    .bist_check(rf_check),
    .bist_expect(rf_expect),
    .bist_error(rf_error)
  );

  // RESULT
  mfib_bank_result u_result (
    .clk(bank_clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_lookup(read_lookup),
    .read_cfg(read_cfg),
    .read_table_read(read_table_read),
    .read_aging_read(read_aging_read),
    .read_aging_clear(read_aging_clear),
    .read_probe(read_probe),
    .table_word(table_word),
    .aging_word(aging_word),
    .match(match),
    .parity_error(parity_error),
    .rpf_mismatch(rpf_mismatch),
    .smask(smask),
    .entry_iif(entry_iif),
    .pointer(pointer),
    .compare_valid(compare_valid),
    .set_valid(set_valid),
    .set_bucket(set_bucket),
    .set_way(set_way),
    .set_rpf_fail(set_rpf_fail),
    .set_claim(set_claim),
    .clear_valid(clear_valid),
    .resp_valid(resp_valid),
    .resp_slot(resp_slot),
    .resp_hit(resp_hit),
    .resp_rpf_fail(resp_rpf_fail),
    .resp_parity_error(resp_parity_error),
    .resp_way(resp_way),
    .resp_smask(resp_smask),
    .resp_data(resp_data),
    .cfg_ack(cfg_ack)
  );

  // SCAN
  assign scan_out = '0;

  // ASSERTIONS
  logic [7:0] table_enable;
  logic aging_read_enable;
  logic aging_write_enable;
  logic any_macro_enable;

  assign table_enable = sp_sel ? {8{sp_ce}} : table_ce;
  assign aging_read_enable = rf_sel ? rf_ren : aging_ren;
  assign aging_write_enable = rf_sel ? rf_wen : aging_wen;
  assign any_macro_enable = (|table_enable) | aging_read_enable | aging_write_enable;

  // ASSERTION ENABLE
  // The checks start after eight clocks of reset, because the state before a reset is arbitrary and a
  // random start can give the reset synchronizers a few clocks of false reset. Assertions alone read these.
  logic [2:0] reset_clocks = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_clocks <= '0;
    end else if (reset_clocks != 3'd7) begin
      reset_clocks <= reset_clocks + 3'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  // table enables only with an access
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    (|table_ce) |-> (in_cfg_valid && (in_cfg_op == CFG_TABLE_WRITE || in_cfg_op == CFG_TABLE_READ))
                 || (!in_cfg_valid && (head_valid || in_probe_valid)));

  // aging reads only for software
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    aging_ren |-> in_cfg_valid && in_cfg_op == CFG_AGING_READ);

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    (set_valid || clear_valid) |-> compare_valid);

  // one aging write source a clock
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    $onehot0({rf_sel, set_valid, clear_valid, update_write}));

  // aging writes only with a set, clear, update or BIST
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    aging_write_enable |-> set_valid || clear_valid || update_write || (rf_sel && rf_wen));

  // BIST enables while running
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    (sp_ce || rf_ren || rf_wen) |-> bist_running);

  // no enables at idle
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(in_wake || busy || bist_running || bist_pending) |-> !any_macro_enable);

  // queue never overflows
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(push && queue_full && !pop));

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(resp_valid && cfg_ack));

  // no requests during BIST
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    bist_running |-> !in_probe_valid && !in_cfg_valid && !in_upd_valid);

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    update_write |-> !bist_running);

  // nothing issues in a hold clock
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    update_hold |-> table_ce == '0 && !aging_ren);

  // a configuration operation outlasts a hold clock
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    in_cfg_valid && update_hold |=> in_cfg_valid && !update_hold);

  // update queue never overflows
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(in_upd_valid && update_full));

  // update head writes by its 19th clock (clock 18)
  logic [4:0] update_head_clocks;

  always_ff @(posedge clk) begin
    if (rst || !update_valid || update_write) begin
      update_head_clocks <= '0;
    end else if (update_head_clocks != 5'd31) begin
      update_head_clocks <= update_head_clocks + 5'd1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    update_valid && update_head_clocks == 5'd18 |-> update_write);

endmodule
