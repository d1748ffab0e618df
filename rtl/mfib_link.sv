// Links between the head and the four banks: an outbound relay for the two far banks and a return register for every bank.
module mfib_link (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // sequencer issue ports
  input  logic [3:0] bk_wake,
  input  logic [3:0] bk_valid,
  input  logic [3:0] bk_kind,
  input  logic [3:0][5:0] bk_slot,
  input  logic [3:0][11:0] bk_vrf,
  input  logic [3:0][31:0] bk_group,
  input  logic [3:0][31:0] bk_source,
  input  logic [3:0][2:0] bk_gidx,
  input  logic [3:0][2:0] bk_sidx,
  input  logic [3:0][11:0] bk_iif,

  // sequencer response ports
  output logic [3:0] rs_valid,
  output logic [3:0][5:0] rs_slot,
  output logic [3:0] rs_hit,
  output logic [3:0] rs_rpf_fail,
  output logic [3:0] rs_parity_error,
  output logic [3:0][2:0] rs_way,
  output logic [3:0][7:0] rs_smask,
  output logic [3:0][31:0] rs_data,
  output logic [3:0] rs_credit,

  // aging update bus
  input  logic [3:0] upd_valid,
  input  logic [7:0] upd_bucket,
  input  logic [2:0] upd_way,
  input  logic upd_rpf_fail,
  output logic [3:0] upd_credit,

  // configuration bus
  input  logic [3:0] cfg_wake,            // a clock ahead of cfg_valid
  input  logic [3:0] cfg_valid,
  input  logic [2:0] cfg_op,
  input  logic [7:0] cfg_index,
  input  logic [2:0] cfg_way,
  input  logic [1:0] cfg_word,
  input  logic [31:0] cfg_wdata,
  output logic [3:0] cfg_ack,             // read data on rs_data of that bank

  // memory BIST
  input  logic bist_start,
  output logic [3:0] bist_busy,
  output logic [3:0] bist_fail,

  // bank side
  output logic [3:0] bank_wake,
  output logic [3:0] bank_probe_valid,
  output logic [3:0] bank_probe_kind,
  output logic [3:0][5:0] bank_probe_slot,
  output logic [3:0][11:0] bank_probe_vrf,
  output logic [3:0][31:0] bank_probe_group,
  output logic [3:0][31:0] bank_probe_source,
  output logic [3:0][2:0] bank_probe_gidx,
  output logic [3:0][2:0] bank_probe_sidx,
  output logic [3:0][11:0] bank_probe_iif,
  output logic [3:0] bank_upd_valid,
  output logic [3:0][7:0] bank_upd_bucket,
  output logic [3:0][2:0] bank_upd_way,
  output logic [3:0] bank_upd_rpf_fail,
  input  logic [3:0] bank_upd_credit,
  input  logic [3:0] bank_resp_valid,
  input  logic [3:0][5:0] bank_resp_slot,
  input  logic [3:0] bank_resp_hit,
  input  logic [3:0] bank_resp_rpf_fail,
  input  logic [3:0] bank_resp_parity_error,
  input  logic [3:0][2:0] bank_resp_way,
  input  logic [3:0][7:0] bank_resp_smask,
  input  logic [3:0][31:0] bank_resp_data,
  input  logic [3:0] bank_resp_credit,
  output logic [3:0] bank_cfg_valid,
  output logic [3:0][2:0] bank_cfg_op,
  output logic [3:0][7:0] bank_cfg_index,
  output logic [3:0][2:0] bank_cfg_way,
  output logic [3:0][1:0] bank_cfg_word,
  output logic [3:0][31:0] bank_cfg_wdata,
  input  logic [3:0] bank_cfg_ack,
  output logic [3:0] bank_bist_start,
  input  logic [3:0] bank_bist_busy,
  input  logic [3:0] bank_bist_fail
);

  localparam int PROBE_BITS = 101;
  localparam int UPDATE_BITS = 12;
  localparam int CONFIG_BITS = 48;
  localparam int RESPONSE_BITS = 52;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic wake;
    logic probe_valid;
    logic update_valid;
    logic config_valid;
    logic start;
    logic response_valid;
    logic response_credit;
    logic update_credit;
    logic ack;
    logic busy;
    logic fail;
    logic [PROBE_BITS-1:0] probe_head;
    logic [PROBE_BITS-1:0] probe_bank;
    logic [UPDATE_BITS-1:0] update_head;
    logic [UPDATE_BITS-1:0] update_bank;
    logic [CONFIG_BITS-1:0] config_head;
    logic [CONFIG_BITS-1:0] config_bank;
    logic [RESPONSE_BITS-1:0] response_bank;
    logic [RESPONSE_BITS-1:0] response_head;

    // BUS PACKING
    assign probe_head = {bk_kind[b], bk_slot[b], bk_vrf[b], bk_group[b], bk_source[b], bk_gidx[b], bk_sidx[b], bk_iif[b]};
    assign update_head = {upd_bucket, upd_way, upd_rpf_fail};
    assign config_head = {cfg_op, cfg_index, cfg_way, cfg_word, cfg_wdata};
    assign response_bank = {bank_resp_slot[b], bank_resp_hit[b], bank_resp_rpf_fail[b], bank_resp_parity_error[b], bank_resp_way[b], bank_resp_smask[b], bank_resp_data[b]};

    assign bank_wake[b] = wake;
    assign bank_probe_valid[b] = probe_valid;
    assign {bank_probe_kind[b], bank_probe_slot[b], bank_probe_vrf[b], bank_probe_group[b], bank_probe_source[b], bank_probe_gidx[b], bank_probe_sidx[b], bank_probe_iif[b]} = probe_bank;
    assign bank_upd_valid[b] = update_valid;
    assign {bank_upd_bucket[b], bank_upd_way[b], bank_upd_rpf_fail[b]} = update_bank;
    assign bank_cfg_valid[b] = config_valid;
    assign {bank_cfg_op[b], bank_cfg_index[b], bank_cfg_way[b], bank_cfg_word[b], bank_cfg_wdata[b]} = config_bank;
    assign bank_bist_start[b] = start;

    assign rs_valid[b] = response_valid;
    assign {rs_slot[b], rs_hit[b], rs_rpf_fail[b], rs_parity_error[b], rs_way[b], rs_smask[b], rs_data[b]} = response_head;
    assign rs_credit[b] = response_credit;
    assign upd_credit[b] = update_credit;
    assign cfg_ack[b] = ack;
    assign bist_busy[b] = busy;
    assign bist_fail[b] = fail;

    if (b >= 2) begin : g_outbound_relay
      // OUTBOUND RELAY
      // The wake takes the same single stage as the probe, so it still leads the probe by one clock at the bank.
      always_ff @(posedge clk) begin
        if (rst) begin
          wake <= 1'b0;
          start <= 1'b0;
        end else begin
          wake <= bk_wake[b] | cfg_wake[b];
          start <= bist_start;
        end
      end

      mfib_relay #(
        .WIDTH(PROBE_BITS)
      ) u_probe_relay (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .in_valid(bk_valid[b]),
        .in_data(probe_head),
        .out_valid(probe_valid),
        .out_data(probe_bank)
      );

      // Each far bank has a copy of the update bus of its own, loaded only for its own updates.
      mfib_relay #(
        .WIDTH(UPDATE_BITS)
      ) u_update_relay (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .in_valid(upd_valid[b]),
        .in_data(update_head),
        .out_valid(update_valid),
        .out_data(update_bank)
      );

      mfib_relay #(
        .WIDTH(CONFIG_BITS)
      ) u_config_relay (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .in_valid(cfg_valid[b]),
        .in_data(config_head),
        .out_valid(config_valid),
        .out_data(config_bank)
      );
    end else begin : g_outbound_direct
      assign wake = bk_wake[b] | cfg_wake[b];
      assign start = bist_start;
      assign probe_valid = bk_valid[b];
      assign probe_bank = probe_head;
      assign update_valid = upd_valid[b];
      assign update_bank = update_head;
      assign config_valid = cfg_valid[b];
      assign config_bank = config_head;
    end

    // RETURN RELAY
    // Every bank's response is registered at the head end of the band, because the sequencer selects the
    // slot's context right behind it and a bank's wire alone takes a good part of the clock.
    logic response_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        response_valid <= 1'b0;
        response_credit <= 1'b0;
        update_credit <= 1'b0;
        ack <= 1'b0;
        busy <= 1'b0;
        fail <= 1'b0;
      end else begin
        response_valid <= bank_resp_valid[b];
        response_credit <= bank_resp_credit[b];
        update_credit <= bank_upd_credit[b];
        ack <= bank_cfg_ack[b];
        busy <= bank_bist_busy[b];
        fail <= bank_bist_fail[b];
      end
    end

    // Read data for a configuration access comes back on the response data, so either valid loads it.
    mfib_icg u_response_icg (
      .clk(clk),
      .enable(bank_resp_valid[b] | bank_cfg_ack[b]),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(response_clk)
    );

    always_ff @(posedge response_clk) begin
      response_head <= response_bank;
    end
  end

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

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) $onehot0(cfg_ack));
  for (genvar b = 0; b < 4; b++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(rs_valid[b] & cfg_ack[b]));
  end

endmodule
