module mfib_tb_receiver (
  input  logic clk,
  input  logic rst_n,
  input  logic res_valid,
  input  int   buffers,
  input  bit   hold,          // keep results in their buffers
  output logic res_credit,
  output int   granted,
  output int   received,
  output int   violations
);

  localparam int FIRST_CREDIT_EDGE = 16;

  int high_edges;
  int reset_edges;             // rising edges seen with rst_n low, up to 5
  int pending;                 // freed buffers whose credit is still to be sent
  int occupied;

  initial begin
    res_credit = 1'b0;
    high_edges = 0;
    reset_edges = 0;
    pending = 0;
    occupied = 0;
    granted = 0;
    received = 0;
    violations = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) high_edges = 0;
    else if (high_edges < 1_000_000) high_edges = high_edges + 1;
    if (rst_n === 1'b0 && reset_edges < 5) reset_edges = reset_edges + 1;
  end

  // Everything moves at the falling edge. A result seen here was launched at the last rising
  // edge and is taken at the next one, and a credit driven here is sampled at the next one,
  // so high_edges of 16 puts the first credit 16 periods after the first edge out of reset.
  // Outputs are judged only once a reset has acted: res_valid is specified low from the fifth rising
  // edge after rst_n falls, and the state before the first reset is arbitrary.
  always @(negedge clk) begin
    if (rst_n !== 1'b1 || reset_edges < 5) begin
      res_credit = 1'b0;
      pending = buffers;
      occupied = 0;
      granted = 0;
      received = 0;
    end else begin

      // arrival against credits already sampled
      if (res_valid === 1'b1) begin
        received++;
        occupied++;
        if (received > granted) begin
          violations++;
          $display("ERROR %0t receiver: result %0d arrived with %0d credits granted", $realtime, received, granted);
        end
        if (occupied > buffers) begin
          violations++;
          $display("ERROR %0t receiver: %0d results held in %0d buffers", $realtime, occupied, buffers);
        end
      end

      // one credit a clock, none before the first allowed edge
      res_credit = 1'b0;
      if (pending > 0 && high_edges >= FIRST_CREDIT_EDGE) begin
        res_credit = 1'b1;
        pending--;
        granted++;
      end

      // free in the clock after arrival
      if (!hold) begin
        pending += occupied;
        occupied = 0;
      end
    end
  end

endmodule
