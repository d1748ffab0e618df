// Eight table ways of the bank with the read word select and the BIST error register.
module mfib_bank_table (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic test_mode,
  // ACCESS
  input  logic [7:0] ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  // PROBE IN THE READ STAGE
  input  logic lookup,
  input  mfib_bank_pkg::probe_t probe,
  // CONFIGURATION READ
  input  logic [2:0] cfg_way,
  input  logic [1:0] cfg_word,
  output logic [31:0] read_word,
  // COMPARE STAGE
  output logic [7:0] match,
  output logic [7:0] parity_error,
  output logic [7:0] rpf_mismatch,
  output logic [7:0][7:0] smask,
  output logic [7:0][11:0] entry_iif,
  output logic [7:0][19:0] pointer,
  // BIST
  input  logic bist_sel,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_wbit,
  input  logic bist_check,
  input  logic bist_expect,
  output logic bist_error
);

  logic [7:0][127:0] rdata;
  logic [7:0] bist_mismatch;
  logic source_group;

  assign source_group = probe.kind[0];

  // WAYS
  for (genvar w = 0; w < 8; w++) begin : g_way
    mfib_bank_way u_way (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .ce(ce[w]),
      .we(we),
      .addr(addr),
      .wdata(wdata),
      .rdata(rdata[w]),
      .lookup(lookup),
      .source_group(source_group),
      .vrf(probe.vrf),
      .group(probe.group),
      .gidx(probe.gidx),
      .source(probe.source),
      .sidx(probe.sidx),
      .iif(probe.iif),
      .match(match[w]),
      .parity_error(parity_error[w]),
      .rpf_mismatch(rpf_mismatch[w]),
      .smask(smask[w]),
      .entry_iif(entry_iif[w]),
      .pointer(pointer[w]),
      .bist_sel(bist_sel),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wbit(bist_wbit),
      .bist_expect(bist_expect),
      .bist_mismatch(bist_mismatch[w])
    );
  end

  // READ WORD SELECT
  // Only the addressed way was read, so the others still show older data.
  always_comb begin
    read_word = '0;
    for (int w = 0; w < 8; w++) begin
      for (int k = 0; k < 4; k++) begin
        if (cfg_way == 3'(w) && cfg_word == 2'(k)) begin
          read_word = read_word | rdata[w][32*k +: 32];
        end
      end
    end
  end

  // BIST ERROR
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_error <= 1'b0;
    end else begin
      bist_error <= bist_check & (|bist_mismatch);
    end
  end

endmodule
