// Shifts random bits through every scan chain of a level's netlist and checks them at scan_out.
`timescale 1ns/1ps
module mfib_scan_tb;

  `include "scan_chains.svh"

  localparam int EXTRA = 200;     // bits compared past the longest chain
  localparam real PERIOD = 10.0;  // shift clock, both domains

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

  `include "scan_dut.svh"

  bit stream [][];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  initial begin
    int longest;
    int cycles;
    int flops;
    int errors;
    int bits;

    // STREAMS
    longest = 0;
    flops = 0;
    foreach (LENGTH[chain]) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
      flops += LENGTH[chain];
    end
    cycles = longest + EXTRA;
    stream = new[CHAINS];
    foreach (stream[chain]) begin
      stream[chain] = new[cycles];
      foreach (stream[chain][cycle]) stream[chain][cycle] = $urandom_range(1, 0);
    end

    // SHIFT
    // The bit applied before edge t reaches scan_out after edge t + LENGTH - 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (SCAN_IN[chain]) scan_in[SCAN_IN[chain]] = stream[chain][cycle];
      #(PERIOD / 2);
      clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD / 4);
      foreach (SCAN_OUT[chain]) begin
        logic seen;
        seen = scan_out[SCAN_OUT[chain]];
        if (cycle >= LENGTH[chain] - 1) begin
          compared[chain]++;
          if ($isunknown(seen)) unknown[chain]++;
          else if (seen !== (stream[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain])) wrong[chain]++;
        end
      end
      #(PERIOD / 4);
      clk = 1'b0;
      pclk = 1'b0;
    end

    // RESULT
    errors = 0;
    bits = 0;
    foreach (SCAN_OUT[chain]) begin
      $display("  chain scan_in[%0d] to scan_out[%0d]: %0d flops, %0d bits compared, %0d wrong, %0d unknown",
               SCAN_IN[chain], SCAN_OUT[chain], LENGTH[chain], compared[chain], wrong[chain], unknown[chain]);
      errors += wrong[chain] + unknown[chain];
      bits += compared[chain];
      if (compared[chain] == 0) errors++;
    end
    if (errors == 0) begin
      $display("PASS scan-shift %s: %0d chains, %0d flops, %0d bits compared, none wrong", LEVEL, CHAINS, flops, bits);
    end else begin
      $display("FAIL scan-shift %s: %0d of %0d bits wrong or unknown over %0d chains", LEVEL, errors, bits, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
