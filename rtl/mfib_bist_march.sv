// March C- sequence on one memory group, one operation per clock.
module mfib_bist_march #(
  parameter int ADDR_BITS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic start,                    // pulse, ignored while active
  output logic active,
  output logic ce,
  output logic we,
  output logic [ADDR_BITS-1:0] addr,
  output logic wbit,
  output logic check,                    // read data of the previous clock is valid
  output logic expected
);

  logic march_clk;
  logic [2:0] element;                   // 0..5 in March C- order
  logic second;                          // second operation of a read-write pair
  logic [ADDR_BITS-1:0] count;
  logic paired;
  logic descending;
  logic last_word;
  logic read_bit;

  // CLOCK GATE
  mfib_icg u_icg (
    .clk(clk),
    .enable(start | active | check),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(march_clk)
  );

  // ELEMENT DECODE
  // Elements: w0 / up r0,w1 / up r1,w0 / down r0,w1 / down r1,w0 / r0.
  assign paired = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_word = &count;
  assign read_bit = (element == 3'd2) | (element == 3'd4);

  // Descending elements run the same counter with the address inverted.
  assign ce = active;
  assign we = (element == 3'd0) | second;
  assign addr = count ^ {ADDR_BITS{descending}};
  assign wbit = (element == 3'd1) | (element == 3'd3);

  // SEQUENCE
  always_ff @(posedge march_clk) begin
    if (rst) begin
      active <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      count <= '0;
    end
    else if (!active) begin
      active <= start;
      element <= 3'd0;
      second <= 1'b0;
      count <= '0;
    end
    else if (paired && !second) begin
      second <= 1'b1;
    end
    else begin
      second <= 1'b0;
      count <= count + 1'b1;
      if (last_word) begin
        element <= element + 3'd1;
        active <= (element != 3'd5);
      end
    end
  end

  // READ CHECK
  always_ff @(posedge march_clk) begin
    if (rst) begin
      check <= 1'b0;
      expected <= 1'b0;
    end
    else begin
      check <= active & ~we;
      expected <= read_bit;
    end
  end

endmodule
