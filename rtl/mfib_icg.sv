// Clock gate with scan enable and the domain reset folded into the enable.
module mfib_icg (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  // Reset opens the gate so that every gated flop sees edges during reset.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable | rst),
    .SE(scan_en),
    .GCLK(gclk)
  );

endmodule
