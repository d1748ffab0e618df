// Multicast (S,G) route lookup: the head, the band and four table banks.
module mfib (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  // REQUEST
  input  logic req_valid,
  output logic req_ready,
  input  logic [11:0] req_vrf,
  input  logic [31:0] req_group,
  input  logic [31:0] req_source,
  input  logic [11:0] req_iif,
  input  logic [15:0] req_tag,

  // RESULT
  output logic res_valid,
  output logic [15:0] res_tag,
  output logic [19:0] res_pointer,
  output logic [11:0] res_iif,
  output logic [3:0] res_status,
  input  logic res_credit,

  // APB
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // TEST
  input  logic scan_en,
  input  logic test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // RESETS
  logic core_rst_sync;
  logic rst;
  logic bank_near_rst;
  logic bank_far_rst;
  logic bank_far_rst_relay;
  logic prst;

  mfib_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst(core_rst_sync)
  );

  // Separate copies for the head and for each pair of banks, so that the far banks' copy can take a relay in the band.
  always_ff @(posedge clk) begin
    rst <= core_rst_sync;
    bank_near_rst <= core_rst_sync;
    bank_far_rst_relay <= core_rst_sync;
    bank_far_rst <= bank_far_rst_relay;
  end

  mfib_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_async(presetn),
    .rst(prst)
  );

  // APB TO CORE HANDSHAKE
  logic core_req;
  logic [2:0] core_reg;
  logic core_write;
  logic [31:0] core_wdata;
  logic [127:0] core_data;
  logic core_busy;
  logic core_ack;
  logic [31:0] core_rdata;
  logic [127:0] core_result;
  logic [3:0] core_update;
  logic core_error;
  logic core_in_reset;

  // CONFIGURATION
  logic [7:0] gen;
  logic [7:0][5:0] glen;
  logic [7:0] sen;
  logic [7:0][5:0] slen;
  logic [3:0] cfg_wake;
  logic [3:0] cfg_valid;
  logic [2:0] cfg_op;
  logic [7:0] cfg_index;
  logic [2:0] cfg_way;
  logic [1:0] cfg_word;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_ack;
  logic filt_valid;
  logic filt_write;
  logic [3:0] filt_num;
  logic [7:0] filt_index;
  logic [63:0] filt_wdata;
  logic filt_ack;
  logic [63:0] filt_rdata;
  logic hold;
  logic seq_idle;

  // BIST
  logic bist_start;
  logic head_bist_busy;
  logic head_bist_done;
  logic head_bist_fail;
  logic [3:0] bank_bist_busy;
  logic [3:0] bank_bist_fail;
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

  // LOOKUP PIPELINE
  logic slot_release;
  logic in_valid;
  logic [11:0] in_vrf;
  logic [31:0] in_group;
  logic [31:0] in_source;
  logic [11:0] in_iif;
  logic [15:0] in_tag;
  logic hash_valid;
  logic [11:0] hash_vrf;
  logic [31:0] hash_group;
  logic [31:0] hash_source;
  logic [11:0] hash_iif;
  logic [15:0] hash_tag;
  logic [7:0] hash_gen;
  logic [7:0] hash_sen;
  logic [7:0][25:0] hash_gfilter;
  logic [7:0][25:0] hash_sfilter;
  logic [7:0][1:0] hash_gbank;
  logic [7:0][1:0] hash_sbank;
  logic lk_next_valid;
  logic lk_valid;
  logic [11:0] lk_vrf;
  logic [31:0] lk_group;
  logic [31:0] lk_source;
  logic [11:0] lk_iif;
  logic [15:0] lk_tag;
  logic [7:0] lk_gpass;
  logic [7:0] lk_spass;
  logic [7:0][1:0] lk_gbank;
  logic [7:0][1:0] lk_sbank;

  // ALLOCATION QUEUE
  mfib_seq_pkg::lookup_t filtered_lookup;
  mfib_seq_pkg::lookup_t alloc_lookup;
  logic alloc_valid;
  logic alloc_empty;
  logic slot_free;
  logic [3:0] alloc_wake;

  // BANK ISSUE AND RESPONSE
  logic [3:0] bk_wake;
  logic [3:0] bk_valid;
  logic [3:0] bk_kind;
  logic [3:0][5:0] bk_slot;
  logic [3:0][11:0] bk_vrf;
  logic [3:0][31:0] bk_group;
  logic [3:0][31:0] bk_source;
  logic [3:0][2:0] bk_gidx;
  logic [3:0][2:0] bk_sidx;
  logic [3:0][11:0] bk_iif;
  logic [3:0] rs_valid;
  logic [3:0][5:0] rs_slot;
  logic [3:0] rs_hit;
  logic [3:0] rs_rpf_fail;
  logic [3:0] rs_parity_error;
  logic [3:0][2:0] rs_way;
  logic [3:0][7:0] rs_smask;
  logic [3:0][31:0] rs_data;
  logic [3:0] rs_credit;

  // AGING UPDATES
  logic [3:0] upd_valid;
  logic [7:0] upd_bucket;
  logic [2:0] upd_way;
  logic upd_rpf_fail;
  logic [3:0] upd_credit;

  // RETIRE
  logic ret_valid;
  logic [15:0] ret_tag;
  logic [19:0] ret_pointer;
  logic [11:0] ret_iif;
  logic [3:0] ret_status;
  logic credit_pulse;
  logic credit_full;

  // BANK PORTS
  logic [3:0] bank_rst_n;
  logic [3:0] bank_wake;
  logic [3:0] bank_probe_valid;
  logic [3:0] bank_probe_kind;
  logic [3:0][5:0] bank_probe_slot;
  logic [3:0][11:0] bank_probe_vrf;
  logic [3:0][31:0] bank_probe_group;
  logic [3:0][31:0] bank_probe_source;
  logic [3:0][2:0] bank_probe_gidx;
  logic [3:0][2:0] bank_probe_sidx;
  logic [3:0][11:0] bank_probe_iif;
  logic [3:0] bank_upd_valid;
  logic [3:0][7:0] bank_upd_bucket;
  logic [3:0][2:0] bank_upd_way;
  logic [3:0] bank_upd_rpf_fail;
  logic [3:0] bank_upd_credit;
  logic [3:0] bank_resp_valid;
  logic [3:0][5:0] bank_resp_slot;
  logic [3:0] bank_resp_hit;
  logic [3:0] bank_resp_rpf_fail;
  logic [3:0] bank_resp_parity_error;
  logic [3:0][2:0] bank_resp_way;
  logic [3:0][7:0] bank_resp_smask;
  logic [3:0][31:0] bank_resp_data;
  logic [3:0] bank_resp_credit;
  logic [3:0] bank_cfg_valid;
  logic [3:0][2:0] bank_cfg_op;
  logic [3:0][7:0] bank_cfg_index;
  logic [3:0][2:0] bank_cfg_way;
  logic [3:0][1:0] bank_cfg_word;
  logic [3:0][31:0] bank_cfg_wdata;
  logic [3:0] bank_cfg_ack;
  logic [3:0] bank_bist_start;
  logic [3:0] bank_bist_busy_port;
  logic [3:0] bank_bist_fail_port;

  assign bank_rst_n[0] = ~bank_near_rst;
  assign bank_rst_n[1] = ~bank_near_rst;
  assign bank_rst_n[2] = ~bank_far_rst;
  assign bank_rst_n[3] = ~bank_far_rst;

  // Head chains are stitched in layout, so their outputs are tied here.
  assign scan_out[11:8] = '0;

  // CONTROL
  mfib_apb u_apb (
    .pclk(pclk),
    .prst(prst),
    .scan_en(scan_en),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .core_req(core_req),
    .core_reg(core_reg),
    .core_write(core_write),
    .core_wdata(core_wdata),
    .core_data(core_data),
    .core_busy(core_busy),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .core_result(core_result),
    .core_update(core_update),
    .core_error(core_error),
    .core_in_reset(core_in_reset)
  );

  mfib_config u_config (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_req(core_req),
    .core_reg(core_reg),
    .core_write(core_write),
    .core_wdata(core_wdata),
    .core_data(core_data),
    .core_busy(core_busy),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .core_result(core_result),
    .core_update(core_update),
    .core_error(core_error),
    .core_in_reset(core_in_reset),
    .gen(gen),
    .glen(glen),
    .sen(sen),
    .slen(slen),
    .cfg_wake(cfg_wake),
    .cfg_valid(cfg_valid),
    .cfg_op(cfg_op),
    .cfg_index(cfg_index),
    .cfg_way(cfg_way),
    .cfg_word(cfg_word),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .resp_data(rs_data),
    .filt_valid(filt_valid),
    .filt_write(filt_write),
    .filt_num(filt_num),
    .filt_index(filt_index),
    .filt_wdata(filt_wdata),
    .filt_ack(filt_ack),
    .filt_rdata(filt_rdata),
    .hold(hold),
    .seq_idle(seq_idle),
    .bist_start(bist_start),
    .bist_busy(head_bist_busy),
    .bist_fail(head_bist_fail),
    .bank_bist_busy(bank_bist_busy),
    .bank_bist_fail(bank_bist_fail)
  );

  mfib_bist #(
    .SP_ADDR_BITS(8),
    .RF_ADDR_BITS(6)
  ) u_bist (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(bist_start),
    .busy(head_bist_busy),
    .done(head_bist_done),
    .fail(head_bist_fail),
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

  // LOOKUP
  mfib_ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .hold(hold),
    .slot_release(slot_release),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_vrf(req_vrf),
    .req_group(req_group),
    .req_source(req_source),
    .req_iif(req_iif),
    .req_tag(req_tag),
    .in_valid(in_valid),
    .in_vrf(in_vrf),
    .in_group(in_group),
    .in_source(in_source),
    .in_iif(in_iif),
    .in_tag(in_tag)
  );

  mfib_hash u_hash (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_vrf(in_vrf),
    .in_group(in_group),
    .in_source(in_source),
    .in_iif(in_iif),
    .in_tag(in_tag),
    .gen(gen),
    .glen(glen),
    .sen(sen),
    .slen(slen),
    .hash_valid(hash_valid),
    .hash_vrf(hash_vrf),
    .hash_group(hash_group),
    .hash_source(hash_source),
    .hash_iif(hash_iif),
    .hash_tag(hash_tag),
    .hash_gen(hash_gen),
    .hash_sen(hash_sen),
    .hash_gfilter(hash_gfilter),
    .hash_sfilter(hash_sfilter),
    .hash_gbank(hash_gbank),
    .hash_sbank(hash_sbank)
  );

  mfib_filters u_filters (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .hash_valid(hash_valid),
    .hash_vrf(hash_vrf),
    .hash_group(hash_group),
    .hash_source(hash_source),
    .hash_iif(hash_iif),
    .hash_tag(hash_tag),
    .hash_gen(hash_gen),
    .hash_sen(hash_sen),
    .hash_gfilter(hash_gfilter),
    .hash_sfilter(hash_sfilter),
    .hash_gbank(hash_gbank),
    .hash_sbank(hash_sbank),
    .next_valid(lk_next_valid),
    .lk_valid(lk_valid),
    .lk_vrf(lk_vrf),
    .lk_group(lk_group),
    .lk_source(lk_source),
    .lk_iif(lk_iif),
    .lk_tag(lk_tag),
    .lk_gpass(lk_gpass),
    .lk_spass(lk_spass),
    .lk_gbank(lk_gbank),
    .lk_sbank(lk_sbank),
    .filt_valid(filt_valid),
    .filt_write(filt_write),
    .filt_num(filt_num),
    .filt_index(filt_index),
    .filt_wdata(filt_wdata),
    .filt_ack(filt_ack),
    .filt_rdata(filt_rdata),
    .bist_sel(sp_sel),
    .bist_ce(sp_ce),
    .bist_we(sp_we),
    .bist_addr(sp_addr),
    .bist_wbit(sp_wbit),
    .bist_check(sp_check),
    .bist_expect(sp_expect),
    .bist_error(sp_error)
  );

  assign filtered_lookup.vrf = lk_vrf;
  assign filtered_lookup.group = lk_group;
  assign filtered_lookup.source = lk_source;
  assign filtered_lookup.iif = lk_iif;
  assign filtered_lookup.tag = lk_tag;
  assign filtered_lookup.gpass = lk_gpass;
  assign filtered_lookup.spass = lk_spass;
  assign filtered_lookup.gbank = lk_gbank;
  assign filtered_lookup.sbank = lk_sbank;

  mfib_seq_alloc_queue u_alloc_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(lk_valid),
    .in_lookup(filtered_lookup),
    .slot_free(slot_free),
    .out_valid(alloc_valid),
    .out_lookup(alloc_lookup),
    .empty(alloc_empty),
    .wake(alloc_wake)
  );

  mfib_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .lk_valid(alloc_valid),
    .lk_vrf(alloc_lookup.vrf),
    .lk_group(alloc_lookup.group),
    .lk_source(alloc_lookup.source),
    .lk_iif(alloc_lookup.iif),
    .lk_tag(alloc_lookup.tag),
    .lk_gpass(alloc_lookup.gpass),
    .lk_spass(alloc_lookup.spass),
    .lk_gbank(alloc_lookup.gbank),
    .lk_sbank(alloc_lookup.sbank),
    .lk_next(lk_next_valid | lk_valid | ~alloc_empty),
    .alloc_empty(alloc_empty),
    .alloc_wake(alloc_wake),
    .slot_free(slot_free),
    .glen(glen),
    .slen(slen),
    .slot_release(slot_release),
    .idle(seq_idle),
    .bk_wake(bk_wake),
    .bk_valid(bk_valid),
    .bk_kind(bk_kind),
    .bk_slot(bk_slot),
    .bk_vrf(bk_vrf),
    .bk_group(bk_group),
    .bk_source(bk_source),
    .bk_gidx(bk_gidx),
    .bk_sidx(bk_sidx),
    .bk_iif(bk_iif),
    .rs_valid(rs_valid),
    .rs_slot(rs_slot),
    .rs_hit(rs_hit),
    .rs_rpf_fail(rs_rpf_fail),
    .rs_parity_error(rs_parity_error),
    .rs_way(rs_way),
    .rs_smask(rs_smask),
    .rs_data(rs_data),
    .rs_credit(rs_credit),
    .upd_valid(upd_valid),
    .upd_bucket(upd_bucket),
    .upd_way(upd_way),
    .upd_rpf_fail(upd_rpf_fail),
    .upd_credit(upd_credit),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_pointer(ret_pointer),
    .ret_iif(ret_iif),
    .ret_status(ret_status),
    .credit_pulse(credit_pulse),
    .credit_full(credit_full),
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

  mfib_egress u_egress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_pointer(ret_pointer),
    .ret_iif(ret_iif),
    .ret_status(ret_status),
    .credit_pulse(credit_pulse),
    .credit_full(credit_full),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_pointer(res_pointer),
    .res_iif(res_iif),
    .res_status(res_status),
    .res_credit(res_credit)
  );

  // BAND
  mfib_link u_link (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .bk_wake(bk_wake),
    .bk_valid(bk_valid),
    .bk_kind(bk_kind),
    .bk_slot(bk_slot),
    .bk_vrf(bk_vrf),
    .bk_group(bk_group),
    .bk_source(bk_source),
    .bk_gidx(bk_gidx),
    .bk_sidx(bk_sidx),
    .bk_iif(bk_iif),
    .rs_valid(rs_valid),
    .rs_slot(rs_slot),
    .rs_hit(rs_hit),
    .rs_rpf_fail(rs_rpf_fail),
    .rs_parity_error(rs_parity_error),
    .rs_way(rs_way),
    .rs_smask(rs_smask),
    .rs_data(rs_data),
    .rs_credit(rs_credit),
    .upd_valid(upd_valid),
    .upd_bucket(upd_bucket),
    .upd_way(upd_way),
    .upd_rpf_fail(upd_rpf_fail),
    .upd_credit(upd_credit),
    .cfg_wake(cfg_wake),
    .cfg_valid(cfg_valid),
    .cfg_op(cfg_op),
    .cfg_index(cfg_index),
    .cfg_way(cfg_way),
    .cfg_word(cfg_word),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .bist_start(bist_start),
    .bist_busy(bank_bist_busy),
    .bist_fail(bank_bist_fail),
    .bank_wake(bank_wake),
    .bank_probe_valid(bank_probe_valid),
    .bank_probe_kind(bank_probe_kind),
    .bank_probe_slot(bank_probe_slot),
    .bank_probe_vrf(bank_probe_vrf),
    .bank_probe_group(bank_probe_group),
    .bank_probe_source(bank_probe_source),
    .bank_probe_gidx(bank_probe_gidx),
    .bank_probe_sidx(bank_probe_sidx),
    .bank_probe_iif(bank_probe_iif),
    .bank_upd_valid(bank_upd_valid),
    .bank_upd_bucket(bank_upd_bucket),
    .bank_upd_way(bank_upd_way),
    .bank_upd_rpf_fail(bank_upd_rpf_fail),
    .bank_upd_credit(bank_upd_credit),
    .bank_resp_valid(bank_resp_valid),
    .bank_resp_slot(bank_resp_slot),
    .bank_resp_hit(bank_resp_hit),
    .bank_resp_rpf_fail(bank_resp_rpf_fail),
    .bank_resp_parity_error(bank_resp_parity_error),
    .bank_resp_way(bank_resp_way),
    .bank_resp_smask(bank_resp_smask),
    .bank_resp_data(bank_resp_data),
    .bank_resp_credit(bank_resp_credit),
    .bank_cfg_valid(bank_cfg_valid),
    .bank_cfg_op(bank_cfg_op),
    .bank_cfg_index(bank_cfg_index),
    .bank_cfg_way(bank_cfg_way),
    .bank_cfg_word(bank_cfg_word),
    .bank_cfg_wdata(bank_cfg_wdata),
    .bank_cfg_ack(bank_cfg_ack),
    .bank_bist_start(bank_bist_start),
    .bank_bist_busy(bank_bist_busy_port),
    .bank_bist_fail(bank_bist_fail_port)
  );

  // BANKS
  mfib_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .wake(bank_wake[0]),
    .probe_valid(bank_probe_valid[0]),
    .probe_kind(bank_probe_kind[0]),
    .probe_slot(bank_probe_slot[0]),
    .probe_vrf(bank_probe_vrf[0]),
    .probe_group(bank_probe_group[0]),
    .probe_source(bank_probe_source[0]),
    .probe_gidx(bank_probe_gidx[0]),
    .probe_sidx(bank_probe_sidx[0]),
    .probe_iif(bank_probe_iif[0]),
    .upd_valid(bank_upd_valid[0]),
    .upd_bucket(bank_upd_bucket[0]),
    .upd_way(bank_upd_way[0]),
    .upd_rpf_fail(bank_upd_rpf_fail[0]),
    .upd_credit(bank_upd_credit[0]),
    .resp_valid(bank_resp_valid[0]),
    .resp_slot(bank_resp_slot[0]),
    .resp_hit(bank_resp_hit[0]),
    .resp_rpf_fail(bank_resp_rpf_fail[0]),
    .resp_parity_error(bank_resp_parity_error[0]),
    .resp_way(bank_resp_way[0]),
    .resp_smask(bank_resp_smask[0]),
    .resp_data(bank_resp_data[0]),
    .resp_credit(bank_resp_credit[0]),
    .cfg_valid(bank_cfg_valid[0]),
    .cfg_op(bank_cfg_op[0]),
    .cfg_index(bank_cfg_index[0]),
    .cfg_way(bank_cfg_way[0]),
    .cfg_word(bank_cfg_word[0]),
    .cfg_wdata(bank_cfg_wdata[0]),
    .cfg_ack(bank_cfg_ack[0]),
    .bist_start(bank_bist_start[0]),
    .bist_busy(bank_bist_busy_port[0]),
    .bist_fail(bank_bist_fail_port[0])
  );

  mfib_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .wake(bank_wake[1]),
    .probe_valid(bank_probe_valid[1]),
    .probe_kind(bank_probe_kind[1]),
    .probe_slot(bank_probe_slot[1]),
    .probe_vrf(bank_probe_vrf[1]),
    .probe_group(bank_probe_group[1]),
    .probe_source(bank_probe_source[1]),
    .probe_gidx(bank_probe_gidx[1]),
    .probe_sidx(bank_probe_sidx[1]),
    .probe_iif(bank_probe_iif[1]),
    .upd_valid(bank_upd_valid[1]),
    .upd_bucket(bank_upd_bucket[1]),
    .upd_way(bank_upd_way[1]),
    .upd_rpf_fail(bank_upd_rpf_fail[1]),
    .upd_credit(bank_upd_credit[1]),
    .resp_valid(bank_resp_valid[1]),
    .resp_slot(bank_resp_slot[1]),
    .resp_hit(bank_resp_hit[1]),
    .resp_rpf_fail(bank_resp_rpf_fail[1]),
    .resp_parity_error(bank_resp_parity_error[1]),
    .resp_way(bank_resp_way[1]),
    .resp_smask(bank_resp_smask[1]),
    .resp_data(bank_resp_data[1]),
    .resp_credit(bank_resp_credit[1]),
    .cfg_valid(bank_cfg_valid[1]),
    .cfg_op(bank_cfg_op[1]),
    .cfg_index(bank_cfg_index[1]),
    .cfg_way(bank_cfg_way[1]),
    .cfg_word(bank_cfg_word[1]),
    .cfg_wdata(bank_cfg_wdata[1]),
    .cfg_ack(bank_cfg_ack[1]),
    .bist_start(bank_bist_start[1]),
    .bist_busy(bank_bist_busy_port[1]),
    .bist_fail(bank_bist_fail_port[1])
  );

  mfib_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .wake(bank_wake[2]),
    .probe_valid(bank_probe_valid[2]),
    .probe_kind(bank_probe_kind[2]),
    .probe_slot(bank_probe_slot[2]),
    .probe_vrf(bank_probe_vrf[2]),
    .probe_group(bank_probe_group[2]),
    .probe_source(bank_probe_source[2]),
    .probe_gidx(bank_probe_gidx[2]),
    .probe_sidx(bank_probe_sidx[2]),
    .probe_iif(bank_probe_iif[2]),
    .upd_valid(bank_upd_valid[2]),
    .upd_bucket(bank_upd_bucket[2]),
    .upd_way(bank_upd_way[2]),
    .upd_rpf_fail(bank_upd_rpf_fail[2]),
    .upd_credit(bank_upd_credit[2]),
    .resp_valid(bank_resp_valid[2]),
    .resp_slot(bank_resp_slot[2]),
    .resp_hit(bank_resp_hit[2]),
    .resp_rpf_fail(bank_resp_rpf_fail[2]),
    .resp_parity_error(bank_resp_parity_error[2]),
    .resp_way(bank_resp_way[2]),
    .resp_smask(bank_resp_smask[2]),
    .resp_data(bank_resp_data[2]),
    .resp_credit(bank_resp_credit[2]),
    .cfg_valid(bank_cfg_valid[2]),
    .cfg_op(bank_cfg_op[2]),
    .cfg_index(bank_cfg_index[2]),
    .cfg_way(bank_cfg_way[2]),
    .cfg_word(bank_cfg_word[2]),
    .cfg_wdata(bank_cfg_wdata[2]),
    .cfg_ack(bank_cfg_ack[2]),
    .bist_start(bank_bist_start[2]),
    .bist_busy(bank_bist_busy_port[2]),
    .bist_fail(bank_bist_fail_port[2])
  );

  mfib_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .wake(bank_wake[3]),
    .probe_valid(bank_probe_valid[3]),
    .probe_kind(bank_probe_kind[3]),
    .probe_slot(bank_probe_slot[3]),
    .probe_vrf(bank_probe_vrf[3]),
    .probe_group(bank_probe_group[3]),
    .probe_source(bank_probe_source[3]),
    .probe_gidx(bank_probe_gidx[3]),
    .probe_sidx(bank_probe_sidx[3]),
    .probe_iif(bank_probe_iif[3]),
    .upd_valid(bank_upd_valid[3]),
    .upd_bucket(bank_upd_bucket[3]),
    .upd_way(bank_upd_way[3]),
    .upd_rpf_fail(bank_upd_rpf_fail[3]),
    .upd_credit(bank_upd_credit[3]),
    .resp_valid(bank_resp_valid[3]),
    .resp_slot(bank_resp_slot[3]),
    .resp_hit(bank_resp_hit[3]),
    .resp_rpf_fail(bank_resp_rpf_fail[3]),
    .resp_parity_error(bank_resp_parity_error[3]),
    .resp_way(bank_resp_way[3]),
    .resp_smask(bank_resp_smask[3]),
    .resp_data(bank_resp_data[3]),
    .resp_credit(bank_resp_credit[3]),
    .cfg_valid(bank_cfg_valid[3]),
    .cfg_op(bank_cfg_op[3]),
    .cfg_index(bank_cfg_index[3]),
    .cfg_way(bank_cfg_way[3]),
    .cfg_word(bank_cfg_word[3]),
    .cfg_wdata(bank_cfg_wdata[3]),
    .cfg_ack(bank_cfg_ack[3]),
    .bist_start(bank_bist_start[3]),
    .bist_busy(bank_bist_busy_port[3]),
    .bist_fail(bank_bist_fail_port[3])
  );

endmodule
