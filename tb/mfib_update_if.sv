interface mfib_update_if;

  logic clk;

  // BANK PORTS, as each partition sees them
  logic [3:0]       bank_rst_n;
  logic [3:0]       probe_valid;
  logic [3:0]       probe_kind;
  logic [3:0][5:0]  probe_slot;
  logic [3:0]       upd_valid;
  logic [3:0][7:0]  upd_bucket;
  logic [3:0][2:0]  upd_way;
  logic [3:0]       upd_rpf_fail;
  logic [3:0]       upd_credit;
  logic [3:0]       resp_valid;
  logic [3:0][5:0]  resp_slot;
  logic [3:0]       resp_hit;
  logic [3:0]       cfg_valid;
  logic [3:0][2:0]  cfg_op;
  logic [3:0][7:0]  cfg_index;
  logic [3:0][1:0]  cfg_word;
  logic [3:0]       cfg_ack;
  logic [3:0]       bist_start;
  logic [3:0]       bist_busy;

endinterface
