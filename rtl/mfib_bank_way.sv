// One table way: its SRAM, the key compare, the parity check and the registered entry payload.
module mfib_bank_way (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic test_mode,
  // ACCESS
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  // PROBE IN THE READ STAGE
  input  logic lookup,
  input  logic source_group,
  input  logic [11:0] vrf,
  input  logic [31:0] group,
  input  logic [2:0] gidx,
  input  logic [31:0] source,
  input  logic [2:0] sidx,
  input  logic [11:0] iif,
  // COMPARE STAGE
  output logic match,
  output logic parity_error,
  output logic rpf_mismatch,
  output logic [7:0] smask,
  output logic [11:0] entry_iif,
  output logic [19:0] pointer,
  // BIST
  input  logic bist_sel,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_wbit,
  input  logic bist_expect,
  output logic bist_mismatch
);

  logic key_equal;
  logic source_equal;
  logic compare_clk;

  mfib_sram_256x128 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata),
    .bist_sel(bist_sel),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata({128{bist_wbit}})
  );

  // KEY COMPARE
  // Bits 124 and 41:0 (reserved, smask, iif, pointer) take no part.
  assign key_equal = rdata[126]
                   & (rdata[125] == source_group)
                   & (rdata[123:112] == vrf)
                   & (rdata[111:80] == group)
                   & (rdata[47:45] == gidx);
  assign source_equal = (rdata[79:48] == source) & (rdata[44:42] == sidx);

  // COMPARE REGISTER
  mfib_icg u_compare_icg (
    .clk(clk),
    .enable(lookup),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    match <= key_equal & (source_equal | ~source_group);
    parity_error <= ^rdata;
    rpf_mismatch <= rdata[33:22] != iif;
    smask <= rdata[41:34];
    entry_iif <= rdata[33:22];
    pointer <= rdata[21:2];
  end

  // BIST COMPARE
  assign bist_mismatch = bist_expect ? ~&rdata : |rdata;

endmodule
