// Two-port 64x64 register file with a bit write mask, gated clocks and a BIST port.
module mfib_rf_64x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic ren,
  input  logic [5:0] raddr,
  output logic [63:0] rdata,
  input  logic wen,
  input  logic [5:0] waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic bist_sel,
  input  logic bist_ren,
  input  logic [5:0] bist_raddr,
  input  logic bist_wen,
  input  logic [5:0] bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic macro_ren;
  logic macro_wen;
  logic [5:0] macro_raddr;
  logic [5:0] macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic read_clk;
  logic write_clk;

  // BIST MUX
  assign macro_ren = (bist_sel ? bist_ren : ren) & ~test_mode;
  assign macro_wen = (bist_sel ? bist_wen : wen) & ~test_mode;
  assign macro_raddr = bist_sel ? bist_raddr : raddr;
  assign macro_waddr = bist_sel ? bist_waddr : waddr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;
  assign macro_wmask = bist_sel ? {64{1'b1}} : wmask;

  // CLOCK GATES
  mfib_icg u_read_icg (
    .clk(clk),
    .enable(macro_ren),
    .rst(1'b0),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  mfib_icg u_write_icg (
    .clk(clk),
    .enable(macro_wen),
    .rst(1'b0),
    .scan_en(scan_en),
    .gclk(write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(macro_ren),
    .raddr_in(macro_raddr),
    .rdata_out(rdata),
    .wen_in(macro_wen),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask)
  );

endmodule
