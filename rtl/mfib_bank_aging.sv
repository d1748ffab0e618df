// Aging memory of the bank: masked sets from (S,G) hits and aging updates, masked clears and word reads.
module mfib_bank_aging (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic test_mode,
  // READ
  input  logic ren,
  input  logic [5:0] raddr,
  input  logic half,
  output logic [31:0] read_half,
  // SET
  input  logic set_valid,
  input  logic [7:0] set_bucket,
  input  logic [2:0] set_way,
  input  logic set_rpf_fail,
  input  logic set_claim,                // (S,G) probe in the compare stage, hit or not
  // CLEAR
  input  logic clear_valid,
  input  logic [5:0] clear_word,
  input  logic [63:0] clear_mask,
  // UPDATE
  input  logic update_write,
  input  logic [7:0] update_bucket,
  input  logic [2:0] update_way,
  input  logic update_rpf_fail,
  output logic write_enable,
  // BIST
  input  logic bist_sel,
  input  logic bist_ren,
  input  logic [5:0] bist_raddr,
  input  logic bist_wen,
  input  logic [5:0] bist_waddr,
  input  logic bist_wbit,
  input  logic bist_check,
  input  logic bist_expect,
  output logic bist_error
);

  logic [63:0] rdata;
  logic [63:0] set_mask;
  logic [4:0] pair;
  logic pair_rpf_fail;
  logic wen;
  logic [5:0] waddr;
  logic [63:0] wdata;
  logic [63:0] wmask;

  // SET MASK
  // Entry (b, w) owns bits 16*b[1:0] + 2*w (hit) and the next one up (RPF fail).
  // The claim is a register, so the late hit stays out of the address select.
  assign pair = set_claim ? {set_bucket[1:0], set_way} : {update_bucket[1:0], update_way};
  assign pair_rpf_fail = set_claim ? set_rpf_fail : update_rpf_fail;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      set_mask[2*p] = pair == 5'(p);
      set_mask[2*p+1] = (pair == 5'(p)) & pair_rpf_fail;
    end
  end

  // WRITE PORT
  // Sets and clears come from different pipeline slots, and an update
  // writes only in a clock that holds neither, so each clock carries at most
  // one of them. Writes still in the pipeline when the reset arrives are
  // dropped.
  assign wen = (set_valid | clear_valid | update_write) & ~rst;
  assign waddr = clear_valid ? clear_word : set_claim ? set_bucket[7:2] : update_bucket[7:2];
  assign wmask = clear_valid ? clear_mask : set_mask;
  assign write_enable = wen;
  assign wdata = {64{~clear_valid}};

  mfib_rf_64x64 u_rf (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ren(ren),
    .raddr(raddr),
    .rdata(rdata),
    .wen(wen),
    .waddr(waddr),
    .wdata(wdata),
    .wmask(wmask),
    .bist_sel(bist_sel),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_wdata({64{bist_wbit}})
  );

  assign read_half = half ? rdata[63:32] : rdata[31:0];

  // BIST ERROR
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_error <= 1'b0;
    end else begin
      bist_error <= bist_check & (bist_expect ? ~&rdata : |rdata);
    end
  end

endmodule
