// Result path along the band to the east port and result credits back to retire.
module mfib_egress (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic ret_valid,
  input  logic [15:0] ret_tag,
  input  logic [19:0] ret_pointer,
  input  logic [11:0] ret_iif,
  input  logic [3:0] ret_status,
  output logic credit_pulse,
  input  logic credit_full,                // the result credit count held 125 or more

  output logic res_valid,
  output logic [15:0] res_tag,
  output logic [19:0] res_pointer,
  output logic [11:0] res_iif,
  output logic [3:0] res_status,
  input  logic res_credit
);

  // RESULT RELAYS
  logic [1:0] relay_valid;
  logic [1:0][51:0] relay_data;

  mfib_relay #(
    .WIDTH(52)
  ) u_result_relay0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(ret_valid),
    .in_data({ret_tag, ret_pointer, ret_iif, ret_status}),
    .out_valid(relay_valid[0]),
    .out_data(relay_data[0])
  );

  mfib_relay #(
    .WIDTH(52)
  ) u_result_relay1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(relay_valid[0]),
    .in_data(relay_data[0]),
    .out_valid(relay_valid[1]),
    .out_data(relay_data[1])
  );

  // OUTPUT REGISTER
  mfib_relay #(
    .WIDTH(52)
  ) u_result_port (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(relay_valid[1]),
    .in_data(relay_data[1]),
    .out_valid(res_valid),
    .out_data({res_tag, res_pointer, res_iif, res_status})
  );

  // CREDIT RETURN
  // The port flop has no reset so that nothing stands ahead of it, and the relays behind it clear the pulse during reset.
  logic credit_port;
  logic credit_relay;

  always_ff @(posedge clk) begin
    credit_port <= res_credit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_relay <= 1'b0;
      credit_pulse <= 1'b0;
    end else begin
      credit_relay <= credit_port;
      credit_pulse <= credit_relay & ~credit_full;
    end
  end

endmodule
