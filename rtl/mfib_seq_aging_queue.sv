// Aging updates of one bank, waiting for a free launch register or the issue port's grant.
module mfib_seq_aging_queue
  import mfib_seq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic reserve,                     // a (*,G) lookup of this bank retires
  input  logic write,                       // its update leaves the retire register
  input  update_t write_update,
  input  logic pop,                         // the head launches
  output logic nonempty,
  output logic full,                        // entries and the reserved one make eight
  output logic nearly_full,                 // two entries or fewer are left
  output logic waited,                      // the head has waited WAIT_CLOCKS
  output update_t head_update
);

  localparam int DEPTH = 8;
  localparam int WAIT_CLOCKS = 32;

  update_t [DEPTH-1:0] entries;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [3:0] reserved;
  logic [5:0] head_wait;

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    mfib_icg u_entry_icg (
      .clk(clk),
      .enable(write & (write_pointer == 3'(e))),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[e] <= write_update;
    end
  end

  assign head_update = entries[read_pointer];

  // POINTERS AND COUNTS
  // The reserved count includes the entry in the retire register, so the full flag
  // stops a retire before that entry is written.
  logic pointer_clk;

  mfib_icg u_pointer_icg (
    .clk(clk),
    .enable(reserve | write | pop),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      reserved <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(write) - 4'(pop);
      reserved <= reserved + 4'(reserve) - 4'(pop);
    end
  end

  assign nonempty = count != '0;
  assign full = reserved[3];
  assign nearly_full = reserved >= 4'(DEPTH - 2);

  // HEAD WAIT
  // Counted from the clock in which the entry became the head, and held at WAIT_CLOCKS.
  logic wait_clk;

  mfib_icg u_wait_icg (
    .clk(clk),
    .enable(pop | (nonempty & ~waited)),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    if (rst || pop) begin
      head_wait <= '0;
    end else begin
      head_wait <= head_wait + 6'd1;
    end
  end

  // The count stops at WAIT_CLOCKS, a power of two, so its top bit is the flag.
  assign waited = head_wait[5];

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
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) reserved <= 4'(DEPTH))
    else $error("aging queue reserved beyond its depth");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) count <= reserved)
    else $error("aging queue holds an entry that was not reserved");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) pop |-> nonempty)
    else $error("aging queue popped while empty");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) head_wait <= 6'(WAIT_CLOCKS))
    else $error("aging queue head wait beyond its bound");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) reserve |-> !full)
    else $error("aging update reserved in a full queue");

endmodule
