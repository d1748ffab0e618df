// Releases both resets at their minimum lengths with idle inputs and checks that the control outputs are known.
`timescale 1ns/1ps
module mfib_xcheck_tb;

  localparam real CLK_PERIOD = 0.840;
  localparam real PCLK_PERIOD = 10.0;
  localparam int CORE_RESET_CLKS = 64;
  localparam int CORE_RESET_PCLKS = 8;
  localparam int APB_RESET_PCLKS = 4;
  localparam int CHECKED_CLKS = 400;
  localparam int CHECKED_PCLKS = 40;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // IDLE INPUTS
  logic        req_valid = 1'b0;
  logic [11:0] req_vrf = '0;
  logic [31:0] req_group = '0;
  logic [31:0] req_source = '0;
  logic [11:0] req_iif = '0;
  logic [15:0] req_tag = '0;
  logic        res_credit = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;

  wire        req_ready;
  wire        res_valid;
  wire [15:0] res_tag;
  wire [19:0] res_pointer;
  wire [11:0] res_iif;
  wire [3:0]  res_status;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire [11:0] scan_out;

  mfib dut (.*);

  // The clocks start out of phase, as they are asynchronous.
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(PCLK_PERIOD / 3);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // RESETS
  // Each reset is held for exactly its minimum, counted in edges of the slower demand.
  initial begin
    fork
      begin
        repeat (APB_RESET_PCLKS) @(posedge pclk);
        presetn <= 1'b1;
      end
      begin
        fork
          repeat (CORE_RESET_CLKS) @(posedge clk);
          repeat (CORE_RESET_PCLKS) @(posedge pclk);
        join
        @(posedge clk);
        rst_n <= 1'b1;
      end
    join
  end

  // CHECK
  int core_samples;
  int apb_samples;
  int core_unknown;
  int apb_unknown;

  initial begin
    wait (rst_n && presetn);
    fork
      repeat (CHECKED_CLKS) begin
        @(negedge clk);
        core_samples++;
        if ($isunknown({req_ready, res_valid})) begin
          if (core_unknown++ < 5) $display("  %0.1f ns: req_ready %b, res_valid %b", $realtime / 1000.0, req_ready, res_valid);
        end
      end
      repeat (CHECKED_PCLKS) begin
        @(negedge pclk);
        apb_samples++;
        if ($isunknown({pready, pslverr})) begin
          if (apb_unknown++ < 5) $display("  %0.1f ns: pready %b, pslverr %b", $realtime / 1000.0, pready, pslverr);
        end
      end
    join
    if (core_unknown == 0 && apb_unknown == 0) begin
      $display("PASS x-after-reset mfib: req_ready, res_valid known in %0d clk cycles, pready, pslverr in %0d pclk cycles",
               core_samples, apb_samples);
    end else begin
      $display("FAIL x-after-reset mfib: %0d of %0d clk samples and %0d of %0d pclk samples unknown",
               core_unknown, core_samples, apb_unknown, apb_samples);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
