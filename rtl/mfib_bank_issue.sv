// Issue stage of the bank: picks a configuration operation, the queue head or a bypassing probe, and drives the macros.
module mfib_bank_issue (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic hold,                    // empty clock for a waiting aging update
  // INPUT REGISTER
  input  logic in_probe_valid,
  input  mfib_bank_pkg::probe_t in_probe,
  input  logic in_cfg_valid,
  input  logic [2:0] cfg_op,
  input  logic [7:0] cfg_index,
  input  logic [2:0] cfg_way,
  input  logic [1:0] cfg_word,
  input  logic [31:0] cfg_wdata,
  // QUEUE
  input  logic head_valid,
  input  mfib_bank_pkg::probe_t head_probe,
  output logic push,
  output logic pop,
  // MACROS
  output logic [7:0] table_ce,
  output logic table_we,
  output logic [7:0] table_addr,
  output logic [127:0] staging,
  output logic aging_ren,
  output logic [5:0] aging_raddr,
  // READ STAGE
  output logic read_valid,
  output logic read_lookup,            // all ways were read for a group or (S,G) probe
  output logic read_cfg,
  output logic read_table_read,
  output logic read_aging_read,
  output logic read_aging_clear,
  output mfib_bank_pkg::probe_t read_probe,
  output logic credit
);

  import mfib_pkg::*;

  logic issue_cfg;
  logic issue_head;
  logic issue_bypass;
  logic issue_probe;
  logic issue_table;
  mfib_bank_pkg::probe_t issue_record;
  logic read_clk;
  logic [3:0] staging_clk;

  // ARBITRATION
  // A configuration operation goes first and the queue waits, so it never
  // shares a pipeline slot with a probe. In a hold clock nothing issues, a
  // probe in the input register goes into the queue and a configuration
  // operation stays in the input register for the next clock.
  assign issue_cfg = in_cfg_valid & ~hold;
  // The local reset lags rst_n by a clock, so the queue may still hold
  // entries in the first clock of a reset. They must not reach the macros.
  assign issue_head = ~in_cfg_valid & ~hold & head_valid & ~rst;
  assign issue_bypass = ~in_cfg_valid & ~hold & ~head_valid & in_probe_valid;
  assign issue_probe = issue_head | issue_bypass;
  assign issue_record = head_valid ? head_probe : in_probe;
  assign issue_table = issue_cfg & (cfg_op == CFG_TABLE_WRITE || cfg_op == CFG_TABLE_READ);

  assign push = in_probe_valid & ~issue_bypass;
  assign pop = issue_head;

  // TABLE ACCESS
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      table_ce[w] = issue_probe | (issue_table & (cfg_way == 3'(w)));
    end
  end

  assign table_we = issue_cfg & (cfg_op == CFG_TABLE_WRITE);
  assign table_addr = issue_cfg ? cfg_index : issue_record.bucket;

  // AGING READ
  assign aging_ren = issue_cfg & (cfg_op == CFG_AGING_READ);
  assign aging_raddr = cfg_index[5:0];

  // STAGING REGISTER
  for (genvar k = 0; k < 4; k++) begin : g_staging
    mfib_icg u_icg (
      .clk(clk),
      .enable(issue_cfg && cfg_op == CFG_LOAD && cfg_word == 2'(k)),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(staging_clk[k])
    );

    always_ff @(posedge staging_clk[k]) begin
      staging[32*k +: 32] <= cfg_wdata;
    end
  end

  // READ STAGE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_lookup <= 1'b0;
      read_cfg <= 1'b0;
      read_table_read <= 1'b0;
      read_aging_read <= 1'b0;
      read_aging_clear <= 1'b0;
      credit <= 1'b0;
    end else begin
      read_valid <= issue_cfg | issue_probe;
      read_lookup <= issue_probe;
      read_cfg <= issue_cfg;
      read_table_read <= issue_cfg & (cfg_op == CFG_TABLE_READ);
      read_aging_read <= aging_ren;
      read_aging_clear <= issue_cfg & (cfg_op == CFG_AGING_CLEAR);
      credit <= issue_probe;
    end
  end

  // READ STAGE DATA
  mfib_icg u_read_icg (
    .clk(clk),
    .enable(issue_probe),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_probe <= issue_record;
  end

endmodule
