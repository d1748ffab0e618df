// Reset synchronizer: asynchronous active-low reset in, synchronous active-high reset out.
module mfib_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic rst_n_sync;

  mfib_sync u_sync (
    .clk(clk),
    .d(rst_n_async),
    .q(rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst <= ~rst_n_sync;
  end

endmodule
