interface mfib_ahead_if;

  logic clk;

  // BANK PORTS, as each partition sees them
  logic [3:0]       bank_rst_n;
  logic [3:0]       probe_valid;
  logic [3:0][1:0]  probe_kind;
  logic [3:0][5:0]  probe_slot;
  logic [3:0][2:0]  probe_sidx;
  logic [3:0][31:0] probe_group;
  logic [3:0]       resp_valid;
  logic [3:0][5:0]  resp_slot;
  logic [3:0]       cfg_valid;

endinterface
