// Memory BIST controller running March C- on a single-port SRAM group and a register file group.
module mfib_bist #(
  parameter int SP_ADDR_BITS = 8,
  parameter int RF_ADDR_BITS = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic start,
  output logic busy,
  output logic done,
  output logic fail,
  output logic sp_sel,
  output logic sp_ce,
  output logic sp_we,
  output logic [SP_ADDR_BITS-1:0] sp_addr,
  output logic sp_wbit,
  output logic sp_check,
  output logic sp_expect,
  input  logic sp_error,
  output logic rf_sel,
  output logic rf_ren,
  output logic [RF_ADDR_BITS-1:0] rf_raddr,
  output logic rf_wen,
  output logic [RF_ADDR_BITS-1:0] rf_waddr,
  output logic rf_wbit,
  output logic rf_check,
  output logic rf_expect,
  input  logic rf_error
);

  logic launch;
  logic status_clk;
  logic sp_active;
  logic rf_active;
  logic running;
  logic [1:0] tail;                      // running, delayed by one and two clocks
  logic finish;
  logic sp_check_late;
  logic rf_check_late;
  logic rf_ce;
  logic rf_we;
  logic [RF_ADDR_BITS-1:0] rf_addr;

  assign launch = start & ~busy;

  // GROUP SEQUENCERS
  mfib_bist_march #(
    .ADDR_BITS(SP_ADDR_BITS)
  ) u_sp_march (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(launch),
    .active(sp_active),
    .ce(sp_ce),
    .we(sp_we),
    .addr(sp_addr),
    .wbit(sp_wbit),
    .check(sp_check),
    .expected(sp_expect)
  );

  mfib_bist_march #(
    .ADDR_BITS(RF_ADDR_BITS)
  ) u_rf_march (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(launch),
    .active(rf_active),
    .ce(rf_ce),
    .we(rf_we),
    .addr(rf_addr),
    .wbit(rf_wbit),
    .check(rf_check),
    .expected(rf_expect)
  );

  // Reads and writes share one address, so the register file sees one port active a clock.
  assign rf_ren = rf_ce & ~rf_we;
  assign rf_wen = rf_ce & rf_we;
  assign rf_raddr = rf_addr;
  assign rf_waddr = rf_addr;

  assign sp_sel = busy;
  assign rf_sel = busy;

  // STATUS
  mfib_icg u_status_icg (
    .clk(clk),
    .enable(start | busy),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(status_clk)
  );

  assign running = sp_active | rf_active;

  // The owner registers its compare, so the last error arrives two clocks after the last read.
  assign finish = tail[1] & ~tail[0] & ~running;

  always_ff @(posedge status_clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      tail <= 2'b00;
      sp_check_late <= 1'b0;
      rf_check_late <= 1'b0;
    end
    else if (launch) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
      tail <= 2'b00;
      sp_check_late <= 1'b0;
      rf_check_late <= 1'b0;
    end
    else begin
      tail <= {tail[0], running};
      sp_check_late <= sp_check;
      rf_check_late <= rf_check;
      if ((sp_check_late && sp_error) || (rf_check_late && rf_error)) begin
        fail <= 1'b1;
      end
      if (finish) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
