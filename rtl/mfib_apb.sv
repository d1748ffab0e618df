// APB slave with the pclk registers and a request and acknowledge handshake into the core domain.
module mfib_apb (
  input  logic pclk,
  input  logic prst,
  input  logic scan_en,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic core_req,
  output logic [2:0] core_reg,           // word offset from 0x040
  output logic core_write,
  output logic [31:0] core_wdata,
  output logic [127:0] core_data,        // DATA3..DATA0
  input  logic core_busy,
  input  logic core_ack,
  input  logic [31:0] core_rdata,
  input  logic [127:0] core_result,
  input  logic [3:0] core_update,        // DATA words to load from core_result
  input  logic core_error,
  input  logic core_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4D464942;

  logic core_reset;
  logic busy_seen;
  logic ack_seen;
  logic control_clk;
  logic hold_clk;
  logic [3:0] data_clk;
  logic [3:0][31:0] data;
  logic pending;
  logic data_write;
  logic [31:0] hold_wdata;
  logic start;
  logic complete;
  logic capture;
  logic abort;
  logic hit_id;
  logic hit_status;
  logic hit_data;
  logic hit_core;
  logic local_error;
  logic [31:0] local_rdata;
  logic [3:0] data_load;

  // SYNCHRONIZERS
  mfib_sync u_reset_sync (
    .clk(pclk),
    .d(core_in_reset),
    .q(core_reset)
  );

  mfib_sync #(
    .WIDTH(2)
  ) u_ack_sync (
    .clk(pclk),
    .d({core_busy, core_ack}),
    .q({busy_seen, ack_seen})
  );

  // DECODE
  assign hit_id = paddr[15:2] == 14'h0000;
  assign hit_status = paddr[15:2] == 14'h0001;
  assign hit_data = paddr[15:4] == 12'h001;
  assign hit_core = (paddr[15:5] == 11'h002) & (paddr[4:2] != 3'd7);
  assign local_error = ~hit_data & (pwrite | ~(hit_id | hit_status));

  always_comb begin
    local_rdata = '0;
    if (hit_id) begin
      local_rdata = ID_VALUE;
    end
    if (hit_status) begin
      local_rdata = {31'd0, core_reset};
    end
    if (hit_data) begin
      local_rdata = data[paddr[3:2]];
    end
  end

  // TRANSFER EVENTS
  assign start = psel & ~penable & ~pending & ~pready;
  assign complete = psel & penable & pready;
  assign abort = pending & core_reset;
  assign capture = pending & ~core_reset & core_req & ack_seen;

  // CONTROL AND READ DATA
  mfib_icg u_control_icg (
    .clk(pclk),
    .enable(psel | pending),
    .rst(prst),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  // The request is raised only after the previous acknowledge and busy have fallen, which also covers a handshake abandoned by a reset.
  always_ff @(posedge control_clk) begin
    if (prst) begin
      pending <= 1'b0;
      core_req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end
    else if (start) begin
      if (hit_core && !core_reset) begin
        pending <= 1'b1;
      end
      else begin
        pready <= 1'b1;
        pslverr <= local_error;
        prdata <= pwrite ? 32'd0 : local_rdata;
      end
    end
    else if (abort) begin
      pending <= 1'b0;
      core_req <= 1'b0;
      pready <= 1'b1;
      pslverr <= 1'b1;
      prdata <= '0;
    end
    else if (capture) begin
      pending <= 1'b0;
      core_req <= 1'b0;
      pready <= 1'b1;
      pslverr <= core_error;
      prdata <= core_rdata;
    end
    else if (pending && !core_req && !busy_seen && !ack_seen) begin
      core_req <= 1'b1;
    end
    else if (complete) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
  end

  // HELD REQUEST
  mfib_icg u_hold_icg (
    .clk(pclk),
    .enable(start),
    .rst(prst),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (prst) begin
      core_reg <= '0;
      core_write <= 1'b0;
      data_write <= 1'b0;
    end
    else begin
      core_reg <= paddr[4:2];
      core_write <= pwrite;
      data_write <= hit_data & pwrite;
    end
  end

  always_ff @(posedge hold_clk) begin
    hold_wdata <= pwdata;
  end

  assign core_wdata = hold_wdata;

  // DATA REGISTERS
  for (genvar w = 0; w < 4; w++) begin : g_data
    assign data_load[w] = (capture & core_update[w]) | (complete & data_write & (core_reg[1:0] == w));

    mfib_icg u_data_icg (
      .clk(pclk),
      .enable(data_load[w]),
      .rst(prst),
      .scan_en(scan_en),
      .gclk(data_clk[w])
    );

    logic [31:0] word;

    always_ff @(posedge data_clk[w]) begin
      if (prst) begin
        word <= '0;
      end
      else if (capture) begin
        word <= core_result[32 * w +: 32];
      end
      else begin
        word <= hold_wdata;
      end
    end

    assign data[w] = word;
  end

  assign core_data = data;

endmodule
