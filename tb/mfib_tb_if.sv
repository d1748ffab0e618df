interface mfib_tb_if;

  // CLOCKS AND RESETS
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic dut_rst_n;             // as the DUT sees it
  logic dut_presetn;

  // REQUEST
  logic        req_valid;
  logic        req_ready;
  logic [11:0] req_vrf;
  logic [31:0] req_group;
  logic [31:0] req_source;
  logic [11:0] req_iif;
  logic [15:0] req_tag;

  // RESULT
  logic        res_valid;
  logic [15:0] res_tag;
  logic [19:0] res_pointer;
  logic [11:0] res_iif;
  logic [3:0]  res_status;
  logic        res_credit;

  // APB
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [15:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // TEST
  logic test_mode;

  // RECEIVER CONTROL
  int receiver_buffers;
  bit receiver_hold;
  int credits_granted;
  int results_received;
  int receiver_violations;

endinterface
