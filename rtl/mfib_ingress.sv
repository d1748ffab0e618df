// Request port register and the slot credits that decide req_ready.
module mfib_ingress (
  input  logic clk,
  input  logic rst,
  input  logic hold,                  // memory BIST waiting or running
  input  logic slot_release,

  input  logic req_valid,
  output logic req_ready,
  input  logic [11:0] req_vrf,
  input  logic [31:0] req_group,
  input  logic [31:0] req_source,
  input  logic [11:0] req_iif,
  input  logic [15:0] req_tag,

  output logic in_valid,
  output logic [11:0] in_vrf,
  output logic [31:0] in_group,
  output logic [31:0] in_source,
  output logic [11:0] in_iif,
  output logic [15:0] in_tag
);

  localparam logic [6:0] ALL_SLOTS = 7'd72;           // 64 slots and 8 in the allocation queue

  logic port_valid;
  logic ready_seen;
  logic [6:0] credits;
  logic [6:0] credits_next;
  logic ready_next;

  // PORT REGISTER
  // The port flops take the pins with no reset or logic ahead, so accept is formed behind them.
  always_ff @(posedge clk) begin
    port_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= req_ready;
    end
  end

  // The request fields load in every clock. A clock gate here would need req_valid from the pin
  // ahead of its own clock, which stands a tree level before the flops', and the port budget
  // leaves no room for that; the fields are read only behind in_valid.
  always_ff @(posedge clk) begin
    in_vrf <= req_vrf;
    in_group <= req_group;
    in_source <= req_source;
    in_iif <= req_iif;
    in_tag <= req_tag;
  end

  assign in_valid = port_valid & ready_seen;

  // SLOT CREDITS
  assign credits_next = credits - {6'd0, in_valid} + {6'd0, slot_release};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= ALL_SLOTS;
    end else begin
      credits <= credits_next;
    end
  end

  // READY
  // Ready for the next clock assumes that this clock's offer is taken, because req_valid is seen only behind its flop.
  assign ready_next = ~hold & (credits_next > {6'd0, req_ready});

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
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
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) credits <= ALL_SLOTS);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) in_valid |-> credits != 7'd0);

endmodule
