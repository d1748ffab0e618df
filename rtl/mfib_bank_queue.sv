// Probe queue of the bank, one clock gate per entry.
module mfib_bank_queue #(
  parameter int DEPTH = mfib_pkg::BANK_QUEUE_DEPTH
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic push,
  input  mfib_bank_pkg::probe_t push_probe,
  input  logic pop,
  output logic head_valid,
  output mfib_bank_pkg::probe_t head_probe,
  output logic full
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic nonempty;                        // count != 0, kept as a flop for the issue path
  logic [DEPTH-1:0] entry_clk;
  mfib_bank_pkg::probe_t [DEPTH-1:0] entry;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      nonempty <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      case ({push, pop})
        2'b10: begin
          count <= count + 1'b1;
          nonempty <= 1'b1;
        end
        2'b01: begin
          count <= count - 1'b1;
          nonempty <= count != (POINTER_BITS + 1)'(1);
        end
        default: begin
          count <= count;
          nonempty <= nonempty;
        end
      endcase
    end
  end

  assign head_valid = nonempty;
  assign full = count == (POINTER_BITS + 1)'(DEPTH);

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    mfib_icg u_icg (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(i)),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry[i] <= push_probe;
    end
  end

  assign head_probe = entry[read_pointer];

endmodule
