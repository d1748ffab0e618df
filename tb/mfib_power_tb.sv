// Runs one test of the testbench on a netlist and dumps the design's activity inside its measuring window.
`timescale 1ns/1ps
module mfib_power_tb;

  mfib_tb bench ();

  int    skip_clocks;
  int    dump_clocks;
  string vcd_file;
  int    errors;

  initial begin
    skip_clocks = 200;
    dump_clocks = 1000;
    vcd_file = "activity.vcd";
    void'($value$plusargs("skip_clocks=%d", skip_clocks));
    void'($value$plusargs("dump_clocks=%d", dump_clocks));
    void'($value$plusargs("vcd=%s", vcd_file));

    // WINDOW
    do @(posedge bench.bus.clk);
    while (bench.env == null || !bench.env.window_open);
    repeat (skip_clocks) @(posedge bench.bus.clk);

    // DUMP
    // The run ends with the dump, so that the file spans exactly the dumped clocks. The test's own
    // checks at the end of its window are not reached, and only the errors seen so far count.
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
    repeat (dump_clocks) @(posedge bench.bus.clk);
    $dumpflush;

    errors = bench.env.errors + bench.bus.receiver_violations;
    if (!bench.env.window_open)
      $display("FAIL activity: the measuring window closed before the dump ended");
    else if (errors != 0)
      $display("FAIL activity: %0d testbench errors before the dump ended", errors);
    else
      $display("PASS activity: %0d clocks dumped from %0.1f ns, no testbench error", dump_clocks,
               $realtime / 1ns - dump_clocks * bench.clk_period_ns);
    $finish;
  end

endmodule
