// Lookups from the filter stage that wait for a free slot, oldest first.
module mfib_seq_alloc_queue
  import mfib_seq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  input  lookup_t in_lookup,
  input  logic slot_free,                   // the tail slot can be allocated in this clock
  output logic out_valid,                   // a lookup is allocated in this clock
  output lookup_t out_lookup,
  output logic empty,
  output logic [3:0] wake                   // banks that this clock's allocation could bypass to
);

  localparam int DEPTH = 8;

  lookup_t [DEPTH-1:0] entries;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic holding;
  logic push;
  logic pop;

  // While the queue holds a lookup, the lookup from the filters joins it behind the older ones.
  assign holding = count != '0;
  assign push = in_valid & (holding | ~slot_free);
  assign pop = holding & slot_free;
  assign out_valid = slot_free & (holding | in_valid);
  assign out_lookup = holding ? entries[read_pointer] : in_lookup;
  assign empty = ~holding;

  // WAKE
  // Taken from the lookup of the filter stage and the count alone, every bank while the queue
  // holds a lookup, so that the head's read select stays off the long wake wires.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wake[b] = holding;
      for (int i = 0; i < 8; i++) begin
        wake[b] = wake[b] | (in_valid & in_lookup.gpass[i] & (in_lookup.gbank[i] == 2'(b)));
      end
    end
  end

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    mfib_icg u_entry_icg (
      .clk(clk),
      .enable(push & (write_pointer == 3'(e))),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[e] <= in_lookup;
    end
  end

  // POINTERS
  logic pointer_clk;

  mfib_icg u_pointer_icg (
    .clk(clk),
    .enable(push | pop),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // ASSERTION ENABLE
  // The checks start after eight clocks of reset, because the state before a reset is arbitrary and a
  // random start can give the reset synchronizers a few clocks of false reset. Assertions alone read these.
  logic [2:0] reset_clocks = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_clocks <= '0;
    end else if (reset_clocks != 3'd7) begin
      reset_clocks <= reset_clocks + 3'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) (push & ~pop) |-> (count != 4'(DEPTH)))
    else $error("lookup pushed into a full allocation queue");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) count <= 4'(DEPTH))
    else $error("allocation queue beyond its depth");

endmodule
