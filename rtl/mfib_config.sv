// Core side of the register handshake: length registers, memory commands and BIST control.
module mfib_config (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic core_req,
  input  logic [2:0] core_reg,
  input  logic core_write,
  input  logic [31:0] core_wdata,
  input  logic [127:0] core_data,
  output logic core_busy,
  output logic core_ack,
  output logic [31:0] core_rdata,
  output logic [127:0] core_result,
  output logic [3:0] core_update,
  output logic core_error,
  output logic core_in_reset,
  output logic [7:0] gen,
  output logic [7:0][5:0] glen,
  output logic [7:0] sen,
  output logic [7:0][5:0] slen,
  output logic [3:0] cfg_wake,
  output logic [3:0] cfg_valid,
  output logic [2:0] cfg_op,
  output logic [7:0] cfg_index,
  output logic [2:0] cfg_way,
  output logic [1:0] cfg_word,
  output logic [31:0] cfg_wdata,
  input  logic [3:0] cfg_ack,
  input  logic [3:0][31:0] resp_data,
  output logic filt_valid,
  output logic filt_write,
  output logic [3:0] filt_num,
  output logic [7:0] filt_index,
  output logic [63:0] filt_wdata,
  input  logic filt_ack,
  input  logic [63:0] filt_rdata,
  output logic hold,
  input  logic seq_idle,
  output logic bist_start,               // head controller and, through the link, every bank
  input  logic bist_busy,
  input  logic bist_fail,
  input  logic [3:0] bank_bist_busy,
  input  logic [3:0] bank_bist_fail
);

  import mfib_pkg::*;

  // REGISTER OFFSETS
  localparam logic [2:0] REG_GROUP_LO = 3'd0;
  localparam logic [2:0] REG_GROUP_HI = 3'd1;
  localparam logic [2:0] REG_SOURCE_LO = 3'd2;
  localparam logic [2:0] REG_SOURCE_HI = 3'd3;
  localparam logic [2:0] REG_COMMAND = 3'd4;
  localparam logic [2:0] REG_BIST_CTRL = 3'd5;
  localparam logic [2:0] REG_BIST_STATUS = 3'd6;

  // COMMAND CODES
  localparam logic [3:0] OP_TABLE_WRITE = 4'd1;
  localparam logic [3:0] OP_TABLE_READ = 4'd2;
  localparam logic [3:0] OP_FILTER_WRITE = 4'd3;
  localparam logic [3:0] OP_FILTER_READ = 4'd4;
  localparam logic [3:0] OP_AGING_READ = 4'd5;
  localparam logic [3:0] OP_AGING_CLEAR = 4'd6;

  // COMMAND STATES
  localparam logic [3:0] S_IDLE = 4'd0;
  localparam logic [3:0] S_DECODE = 4'd1;
  localparam logic [3:0] S_BANK_WAKE = 4'd2;
  localparam logic [3:0] S_BANK_ISSUE = 4'd3;
  localparam logic [3:0] S_BANK_WAIT = 4'd4;
  localparam logic [3:0] S_FILTER_ISSUE = 4'd5;
  localparam logic [3:0] S_FILTER_WAIT = 4'd6;
  localparam logic [3:0] S_RESPOND = 4'd7;
  localparam logic [3:0] S_LENGTH_DRAIN = 4'd8;

  // BIST STATES
  localparam logic [2:0] B_IDLE = 3'd0;
  localparam logic [2:0] B_DRAIN = 3'd1;
  localparam logic [2:0] B_WAKE = 3'd2;
  localparam logic [2:0] B_START = 3'd3;
  localparam logic [2:0] B_SETTLE = 3'd4;
  localparam logic [2:0] B_RUN = 3'd5;

  // Clocks from raising hold until every accepted request has reached the sequencer, with margin.
  localparam logic [4:0] DRAIN_CLOCKS = 5'd24;

  // Clocks from the start pulse until the far banks report busy through the link relays.
  localparam logic [4:0] SETTLE_CLOCKS = 5'd15;

  logic request_seen;
  logic command_clk;
  logic request_clk;
  logic bank_bus_clk;
  logic response_clk;
  logic answer_clk;
  logic bist_clk;
  logic [3:0] length_clk;
  logic [3:0] result_clk;

  logic [3:0] state;
  logic [4:0] length_count;
  logic length_hold;
  logic bist_hold;
  logic finish_length;
  logic [2:0] step;
  logic [2:0] held_reg;
  logic held_write;
  logic [31:0] held_wdata;
  logic [3:0][31:0] held_data;
  logic [3:0] command_wake;
  logic accept;

  logic [3:0] op;
  logic [3:0] target;
  logic [7:0] index;
  logic bank_command;
  logic filter_command;
  logic aging_command;
  logic read_command;
  logic command_valid;
  logic [2:0] last_step;
  logic [2:0] step_op;
  logic bank_acked;
  logic [31:0] bank_rdata;

  logic decode;
  logic length_write;
  logic bist_request;
  logic respond_now;
  logic [31:0] respond_rdata;
  logic respond_error;
  logic finish_bank;
  logic finish_filter;
  logic respond;
  logic [3:0] length_load;
  logic [3:0] result_load;
  logic [3:0][31:0] result_next;
  logic load_bank_bus;

  logic [2:0] bist_state;
  logic [4:0] bist_count;
  logic [3:0] bist_wake;
  logic status_busy;
  logic status_done;
  logic [4:0] status_fail;
  logic [3:0][6:0] group_field;
  logic [3:0][6:0] source_field;
  logic [3:0][6:0] group_high_field;
  logic [3:0][6:0] source_high_field;

  // RESET FLAG
  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

  // REQUEST SYNCHRONIZER
  mfib_sync u_request_sync (
    .clk(clk),
    .d(core_req),
    .q(request_seen)
  );

  assign accept = (state == S_IDLE) & request_seen;

  // HELD REQUEST
  // The APB side holds these stable while its request is high, so they are sampled only after the synchronized request is seen.
  mfib_icg u_request_icg (
    .clk(clk),
    .enable(accept),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rst) begin
      held_reg <= '0;
      held_write <= 1'b0;
      held_wdata <= '0;
    end
    else begin
      held_reg <= core_reg;
      held_write <= core_write;
      held_wdata <= core_wdata;
    end
  end

  always_ff @(posedge request_clk) begin
    held_data <= core_data;
  end

  // COMMAND FIELDS
  assign op = held_wdata[3:0];
  assign target = held_wdata[7:4];
  assign index = held_wdata[15:8];
  assign bank_command = (op == OP_TABLE_WRITE) | (op == OP_TABLE_READ) | (op == OP_AGING_READ) | (op == OP_AGING_CLEAR);
  assign filter_command = (op == OP_FILTER_WRITE) | (op == OP_FILTER_READ);
  assign aging_command = (op == OP_AGING_READ) | (op == OP_AGING_CLEAR);
  assign read_command = (op == OP_TABLE_READ) | (op == OP_FILTER_READ) | (op == OP_AGING_READ);
  assign command_valid = filter_command | (bank_command & (target[3:2] == 2'b00) & ~(aging_command & (index[7:6] != 2'b00)));

  always_comb begin
    last_step = 3'd0;
    step_op = CFG_LOAD;
    case (op)
      OP_TABLE_WRITE: begin
        last_step = 3'd4;
        step_op = (step == 3'd4) ? CFG_TABLE_WRITE : CFG_LOAD;
      end
      OP_TABLE_READ: begin
        last_step = 3'd3;
        step_op = CFG_TABLE_READ;
      end
      OP_AGING_READ: begin
        last_step = 3'd1;
        step_op = CFG_AGING_READ;
      end
      OP_AGING_CLEAR: begin
        last_step = 3'd2;
        step_op = (step == 3'd2) ? CFG_AGING_CLEAR : CFG_LOAD;
      end
      default: begin
        last_step = 3'd0;
        step_op = CFG_LOAD;
      end
    endcase
  end

  assign cfg_index = index;
  assign cfg_way = held_wdata[18:16];
  assign filt_write = op == OP_FILTER_WRITE;
  assign filt_num = target;
  assign filt_index = index;
  assign filt_wdata = {held_data[1], held_data[0]};

  assign bank_acked = cfg_ack[target[1:0]];
  assign bank_rdata = resp_data[target[1:0]];

  // REGISTER ACCESS DECODE
  assign decode = state == S_DECODE;
  // A length write waits until every lookup in flight has left, so that no lookup mixes two settings.
  assign finish_length = (state == S_LENGTH_DRAIN) & (length_count == DRAIN_CLOCKS) & seq_idle;
  assign length_write = finish_length;
  assign bist_request = decode & held_write & (held_reg == REG_BIST_CTRL) & held_wdata[0] & ~status_busy;

  always_comb begin
    respond_now = 1'b1;
    respond_rdata = '0;
    respond_error = 1'b0;
    case (held_reg)
      REG_GROUP_LO: begin
        respond_now = ~held_write;
        respond_rdata = {group_field[3][6], 1'b0, group_field[3][5:0], group_field[2][6], 1'b0, group_field[2][5:0],
                         group_field[1][6], 1'b0, group_field[1][5:0], group_field[0][6], 1'b0, group_field[0][5:0]};
      end
      REG_GROUP_HI: begin
        respond_now = ~held_write;
        respond_rdata = {group_high_field[3][6], 1'b0, group_high_field[3][5:0], group_high_field[2][6], 1'b0, group_high_field[2][5:0],
                         group_high_field[1][6], 1'b0, group_high_field[1][5:0], group_high_field[0][6], 1'b0, group_high_field[0][5:0]};
      end
      REG_SOURCE_LO: begin
        respond_now = ~held_write;
        respond_rdata = {source_field[3][6], 1'b0, source_field[3][5:0], source_field[2][6], 1'b0, source_field[2][5:0],
                         source_field[1][6], 1'b0, source_field[1][5:0], source_field[0][6], 1'b0, source_field[0][5:0]};
      end
      REG_SOURCE_HI: begin
        respond_now = ~held_write;
        respond_rdata = {source_high_field[3][6], 1'b0, source_high_field[3][5:0], source_high_field[2][6], 1'b0, source_high_field[2][5:0],
                         source_high_field[1][6], 1'b0, source_high_field[1][5:0], source_high_field[0][6], 1'b0, source_high_field[0][5:0]};
      end
      REG_COMMAND: begin
        respond_now = ~held_write | ~command_valid | status_busy;
        respond_error = held_write & (~command_valid | status_busy);
      end
      REG_BIST_CTRL: begin
        respond_rdata = '0;
      end
      REG_BIST_STATUS: begin
        respond_rdata = {24'd0, status_fail, |status_fail, status_done, status_busy};
        respond_error = held_write;
      end
      default: begin
        respond_error = 1'b1;
      end
    endcase
    if (held_write) begin
      respond_rdata = '0;
    end
  end

  assign finish_bank = (state == S_BANK_WAIT) & bank_acked & (step == last_step);
  assign finish_filter = (state == S_FILTER_WAIT) & filt_ack;
  assign respond = (decode & respond_now) | finish_bank | finish_filter | finish_length;

  // COMMAND SEQUENCE
  mfib_icg u_command_icg (
    .clk(clk),
    .enable(request_seen | core_busy),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (rst) begin
      state <= S_IDLE;
      step <= '0;
      length_count <= '0;
      length_hold <= 1'b0;
      core_busy <= 1'b0;
      command_wake <= '0;
      cfg_valid <= '0;
      filt_valid <= 1'b0;
    end
    else begin
      case (state)
        S_IDLE: begin
          if (request_seen) begin
            state <= S_DECODE;
            core_busy <= 1'b1;
          end
        end
        S_DECODE: begin
          step <= '0;
          if (respond_now) begin
            state <= S_RESPOND;
          end
          else if (held_reg[2] == 1'b0) begin
            state <= S_LENGTH_DRAIN;
            length_count <= '0;
            length_hold <= 1'b1;
          end
          else if (filter_command) begin
            state <= S_FILTER_ISSUE;
            filt_valid <= 1'b1;
          end
          else begin
            state <= S_BANK_WAKE;
            command_wake[target[1:0]] <= 1'b1;
          end
        end
        S_BANK_WAKE: begin
          state <= S_BANK_ISSUE;
          command_wake <= '0;
          cfg_valid[target[1:0]] <= 1'b1;
        end
        S_BANK_ISSUE: begin
          state <= S_BANK_WAIT;
          cfg_valid <= '0;
        end
        S_BANK_WAIT: begin
          if (bank_acked) begin
            if (step == last_step) begin
              state <= S_RESPOND;
            end
            else begin
              state <= S_BANK_WAKE;
              step <= step + 3'd1;
              command_wake[target[1:0]] <= 1'b1;
            end
          end
        end
        S_LENGTH_DRAIN: begin
          if (length_count != DRAIN_CLOCKS) begin
            length_count <= length_count + 5'd1;
          end
          else if (seq_idle) begin
            state <= S_RESPOND;
            length_hold <= 1'b0;
          end
        end
        S_FILTER_ISSUE: begin
          state <= S_FILTER_WAIT;
          filt_valid <= 1'b0;
        end
        S_FILTER_WAIT: begin
          if (filt_ack) begin
            state <= S_RESPOND;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= S_IDLE;
            core_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // BANK BUS
  assign load_bank_bus = state == S_BANK_WAKE;

  mfib_icg u_bank_bus_icg (
    .clk(clk),
    .enable(load_bank_bus),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(bank_bus_clk)
  );

  always_ff @(posedge bank_bus_clk) begin
    if (rst) begin
      cfg_op <= CFG_LOAD;
      cfg_word <= '0;
      cfg_wdata <= '0;
    end
    else begin
      cfg_op <= step_op;
      cfg_word <= step[1:0];
      cfg_wdata <= held_data[step[1:0]];
    end
  end

  assign cfg_wake = command_wake | bist_wake;

  // RESPONSE
  mfib_icg u_response_icg (
    .clk(clk),
    .enable(respond | (core_ack & ~request_seen)),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(response_clk)
  );

  // The acknowledge falls with the request, and core_busy falls in the same clock.
  always_ff @(posedge response_clk) begin
    if (rst) begin
      core_ack <= 1'b0;
    end
    else begin
      core_ack <= respond;
    end
  end

  // The bridge may still take an acknowledge that a core reset clears, so
  // the fields that it captures with it keep their value through the reset.
  // Only a read command finishing loads DATA words.
  mfib_icg u_answer_icg (
    .clk(clk),
    .enable(respond & ~rst),
    .rst(1'b0),
    .scan_en(scan_en),
    .gclk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    core_rdata <= decode ? respond_rdata : 32'd0;
    core_error <= decode & respond_error;
    if (finish_bank && op == OP_TABLE_READ) begin
      core_update <= 4'b1111;
    end
    else if ((finish_bank && op == OP_AGING_READ) || (finish_filter && !filt_write)) begin
      core_update <= 4'b0011;
    end
    else begin
      core_update <= 4'b0000;
    end
  end

  // READ RESULT
  // The words hold through a core reset for the same reason.
  for (genvar w = 0; w < 4; w++) begin : g_result
    assign result_load[w] = ((state == S_BANK_WAIT) & bank_acked & read_command & (step[1:0] == w)) |
                            ((state == S_FILTER_WAIT) & filt_ack & ~filt_write & (w < 2));
    assign result_next[w] = (state == S_FILTER_WAIT) ? filt_rdata[32 * (w % 2) +: 32] : bank_rdata;

    mfib_icg u_result_icg (
      .clk(clk),
      .enable(result_load[w] & ~rst),
      .rst(1'b0),
      .scan_en(scan_en),
      .gclk(result_clk[w])
    );

    logic [31:0] word;

    always_ff @(posedge result_clk[w]) begin
      word <= result_next[w];
    end

    assign core_result[32 * w +: 32] = word;
  end

  // LENGTH REGISTERS
  for (genvar r = 0; r < 4; r++) begin : g_length
    assign length_load[r] = length_write & (held_reg[1:0] == r);

    mfib_icg u_length_icg (
      .clk(clk),
      .enable(length_load[r]),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(length_clk[r])
    );
  end

  always_ff @(posedge length_clk[0]) begin
    for (int c = 0; c < 4; c++) begin
      group_field[c] <= rst ? 7'd0 : {held_wdata[8 * c + 7], held_wdata[8 * c +: 6]};
    end
  end

  always_ff @(posedge length_clk[1]) begin
    for (int c = 0; c < 4; c++) begin
      group_high_field[c] <= rst ? 7'd0 : {held_wdata[8 * c + 7], held_wdata[8 * c +: 6]};
    end
  end

  always_ff @(posedge length_clk[2]) begin
    for (int c = 0; c < 4; c++) begin
      source_field[c] <= rst ? 7'd0 : {held_wdata[8 * c + 7], held_wdata[8 * c +: 6]};
    end
  end

  always_ff @(posedge length_clk[3]) begin
    for (int c = 0; c < 4; c++) begin
      source_high_field[c] <= rst ? 7'd0 : {held_wdata[8 * c + 7], held_wdata[8 * c +: 6]};
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_candidate
    assign gen[c] = group_field[c][6];
    assign glen[c] = group_field[c][5:0];
    assign gen[c + 4] = group_high_field[c][6];
    assign glen[c + 4] = group_high_field[c][5:0];
    assign sen[c] = source_field[c][6];
    assign slen[c] = source_field[c][5:0];
    assign sen[c + 4] = source_high_field[c][6];
    assign slen[c + 4] = source_high_field[c][5:0];
  end

  // MEMORY BIST
  assign hold = bist_hold | length_hold;

  mfib_icg u_bist_icg (
    .clk(clk),
    .enable(bist_request | status_busy),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(bist_clk)
  );

  // Ingress stops at hold, then the drain count lets accepted requests reach the sequencer before its idle is trusted.
  always_ff @(posedge bist_clk) begin
    if (rst) begin
      bist_state <= B_IDLE;
      bist_count <= '0;
      bist_wake <= '0;
      bist_hold <= 1'b0;
      bist_start <= 1'b0;
      status_busy <= 1'b0;
      status_done <= 1'b0;
      status_fail <= '0;
    end
    else begin
      case (bist_state)
        B_IDLE: begin
          if (bist_request) begin
            bist_state <= B_DRAIN;
            bist_count <= '0;
            bist_hold <= 1'b1;
            status_busy <= 1'b1;
            status_done <= 1'b0;
            status_fail <= '0;
          end
        end
        B_DRAIN: begin
          if (bist_count != DRAIN_CLOCKS) begin
            bist_count <= bist_count + 5'd1;
          end
          else if (seq_idle) begin
            bist_state <= B_WAKE;
            bist_wake <= 4'b1111;
          end
        end
        B_WAKE: begin
          bist_state <= B_START;
          bist_wake <= '0;
          bist_start <= 1'b1;
        end
        B_START: begin
          bist_state <= B_SETTLE;
          bist_count <= '0;
          bist_start <= 1'b0;
        end
        B_SETTLE: begin
          bist_count <= bist_count + 5'd1;
          if (bist_count == SETTLE_CLOCKS) begin
            bist_state <= B_RUN;
          end
        end
        default: begin
          if (!bist_busy && bank_bist_busy == 4'b0000) begin
            bist_state <= B_IDLE;
            bist_hold <= 1'b0;
            status_busy <= 1'b0;
            status_done <= 1'b1;
            status_fail <= {bank_bist_fail, bist_fail};
          end
        end
      endcase
    end
  end

endmodule
