// Bloom filter read and test for the sixteen candidates of a lookup.
module mfib_filters (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic test_mode,

  input  logic hash_valid,
  input  logic [11:0] hash_vrf,
  input  logic [31:0] hash_group,
  input  logic [31:0] hash_source,
  input  logic [11:0] hash_iif,
  input  logic [15:0] hash_tag,
  input  logic [7:0] hash_gen,
  input  logic [7:0] hash_sen,
  input  logic [7:0][25:0] hash_gfilter,
  input  logic [7:0][25:0] hash_sfilter,
  input  logic [7:0][1:0] hash_gbank,
  input  logic [7:0][1:0] hash_sbank,

  output logic next_valid,                  // a lookup in the filter read stage, lk_valid in the next clock
  output logic lk_valid,
  output logic [11:0] lk_vrf,
  output logic [31:0] lk_group,
  output logic [31:0] lk_source,
  output logic [11:0] lk_iif,
  output logic [15:0] lk_tag,
  output logic [7:0] lk_gpass,
  output logic [7:0] lk_spass,
  output logic [7:0][1:0] lk_gbank,
  output logic [7:0][1:0] lk_sbank,

  input  logic filt_valid,                 // one clock a command, the next only after filt_ack
  input  logic filt_write,
  input  logic [3:0] filt_num,
  input  logic [7:0] filt_index,
  input  logic [63:0] filt_wdata,
  output logic filt_ack,
  output logic [63:0] filt_rdata,

  input  logic bist_sel,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_wbit,
  input  logic bist_check,
  input  logic bist_expect,
  output logic bist_error
);

  // CANDIDATE ORDER
  // Filter f screens group candidate f below 8 and source candidate f - 8 from 8 up.
  logic [15:0] filter_enable;
  logic [15:0][25:0] filter_hash;

  assign filter_enable = {hash_sen, hash_gen};
  assign filter_hash = {hash_sfilter, hash_gfilter};

  // CONFIGURATION COMMAND
  logic command_pending;
  logic command_reading;
  logic command_clk;
  logic command_write;
  logic [3:0] command_num;
  logic [7:0] command_index;
  logic [63:0] command_wdata;
  logic rdata_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_pending <= 1'b0;
      command_reading <= 1'b0;
      filt_ack <= 1'b0;
    end else begin
      command_pending <= filt_valid;
      command_reading <= command_pending;
      filt_ack <= command_reading;
    end
  end

  mfib_icg u_command_icg (
    .clk(clk),
    .enable(filt_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= filt_write;
    command_num <= filt_num;
    command_index <= filt_index;
    command_wdata <= filt_wdata;
  end

  // MACRO ACCESS
  // A command takes its macro for the clock, and the lookup reading in that clock counts the filter as passed.
  logic [15:0] command_here;
  logic [15:0] lookup_read;
  logic [15:0] filter_ce;
  logic [15:0] filter_we;
  logic [15:0][7:0] filter_addr;
  logic [15:0][63:0] filter_rdata;
  logic [15:0] bist_mismatch;

  for (genvar f = 0; f < 16; f++) begin : g_filter
    assign command_here[f] = command_pending & (command_num == 4'(f));
    assign lookup_read[f] = hash_valid & filter_enable[f] & ~command_here[f];
    assign filter_ce[f] = lookup_read[f] | command_here[f];
    assign filter_we[f] = command_here[f] & command_write;
    assign filter_addr[f] = command_here[f] ? command_index : filter_hash[f][7:0];

    mfib_sram_256x64 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .ce(filter_ce[f]),
      .we(filter_we[f]),
      .addr(filter_addr[f]),
      .wdata(command_wdata),
      .rdata(filter_rdata[f]),
      .bist_sel(bist_sel),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wdata({64{bist_wbit}})
    );

    assign bist_mismatch[f] = filter_rdata[f] != {64{bist_expect}};
  end

  // COMMAND READ DATA
  mfib_icg u_rdata_icg (
    .clk(clk),
    .enable(command_reading & ~command_write),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    filt_rdata <= filter_rdata[command_num];
  end

  // TEST STAGE
  logic test_valid;
  logic test_key_clk;
  logic [11:0] test_vrf;
  logic [31:0] test_group;
  logic [31:0] test_source;
  logic [11:0] test_iif;
  logic [15:0] test_tag;
  logic [7:0][1:0] test_gbank;
  logic [7:0][1:0] test_sbank;
  logic [15:0] test_read;
  logic [15:0] test_force;
  logic [15:0][2:0][5:0] test_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= hash_valid;
    end
  end

  mfib_icg u_test_key_icg (
    .clk(clk),
    .enable(hash_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(test_key_clk)
  );

  always_ff @(posedge test_key_clk) begin
    test_vrf <= hash_vrf;
    test_group <= hash_group;
    test_source <= hash_source;
    test_iif <= hash_iif;
    test_tag <= hash_tag;
    test_gbank <= hash_gbank;
    test_sbank <= hash_sbank;
    test_read <= lookup_read;
    test_force <= filter_enable & command_here;
  end

  for (genvar p = 0; p < 8; p++) begin : g_position
    logic pair_clk;
    logic [17:0] group_position;
    logic [17:0] source_position;

    mfib_icg u_icg (
      .clk(clk),
      .enable(hash_valid),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      group_position <= filter_hash[p][25:8];
      source_position <= filter_hash[8 + p][25:8];
    end

    assign test_position[p] = group_position;
    assign test_position[8 + p] = source_position;
  end

  // BIT TEST
  logic [15:0] filter_pass;

  for (genvar f = 0; f < 16; f++) begin : g_test
    logic [2:0] bit_set;

    for (genvar k = 0; k < 3; k++) begin : g_bit
      assign bit_set[k] = filter_rdata[f][test_position[f][k]];
    end

    assign filter_pass[f] = test_force[f] | (test_read[f] & (&bit_set));
  end

  // LOOKUP OUTPUT
  logic lookup_clk;

  assign next_valid = test_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid <= 1'b0;
    end else begin
      lk_valid <= test_valid;
    end
  end

  mfib_icg u_lookup_icg (
    .clk(clk),
    .enable(test_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lk_vrf <= test_vrf;
    lk_group <= test_group;
    lk_source <= test_source;
    lk_iif <= test_iif;
    lk_tag <= test_tag;
    lk_gbank <= test_gbank;
    lk_sbank <= test_sbank;
    lk_gpass <= filter_pass[7:0];
    lk_spass <= filter_pass[15:8];
  end

  // BIST COMPARE
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_error <= 1'b0;
    end else begin
      bist_error <= bist_check & (|bist_mismatch);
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
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) (|filter_ce) |-> (hash_valid | command_pending));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) filt_valid |-> !(command_pending | command_reading));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) bist_sel |-> !(hash_valid | command_pending));

endmodule
