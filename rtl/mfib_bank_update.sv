// Aging update queue of the bank, with the head's wait rule and the update credit.
module mfib_bank_update (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  // UPDATE INPUT REGISTER
  input  logic push,
  input  logic [7:0] push_bucket,
  input  logic [2:0] push_way,
  input  logic push_rpf_fail,
  // WRITE PORT
  input  logic port_taken,               // BIST, aging clear or (S,G) probe, all registered
  output logic write,
  output logic [7:0] head_bucket,
  output logic [2:0] head_way,
  output logic head_rpf_fail,
  // STATUS
  output logic head_valid,
  output logic full,
  output logic hold_issue,               // one empty issue clock for a head that has waited 16
  output logic credit
);

  localparam int DEPTH = 8;
  localparam logic [4:0] WAIT_LIMIT = 5'd16;

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic nonempty;
  logic [4:0] head_clocks;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0][11:0] entry;

  // WRITE SELECT
  // The local reset lags rst_n by a clock, so the queue may still hold
  // entries in the first clock of a reset. They must not reach the macro.
  assign write = nonempty & ~port_taken & ~rst;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      nonempty <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (write) begin
        read_pointer <= read_pointer + 3'd1;
      end
      case ({push, write})
        2'b10: begin
          count <= count + 4'd1;
          nonempty <= 1'b1;
        end
        2'b01: begin
          count <= count - 4'd1;
          nonempty <= count != 4'd1;
        end
        default: begin
          count <= count;
          nonempty <= nonempty;
        end
      endcase
    end
  end

  assign head_valid = nonempty;
  assign full = count == 4'(DEPTH);

  // WAIT RULE
  // A head that has waited 16 clocks stops the issue for one clock, which
  // leaves the compare stage empty two clocks later. The count passes 16
  // once per head and saturates, so each head gets exactly one hold.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_clocks <= '0;
      hold_issue <= 1'b0;
    end else begin
      if (!nonempty || write) begin
        head_clocks <= '0;
      end else if (head_clocks != 5'd31) begin
        head_clocks <= head_clocks + 5'd1;
      end
      hold_issue <= nonempty & ~write & (head_clocks == WAIT_LIMIT);
    end
  end

  // CREDIT
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end else begin
      credit <= write;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    mfib_icg u_icg (
      .clk(clk),
      .enable(push && write_pointer == 3'(i)),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry[i] <= {push_rpf_fail, push_way, push_bucket};
    end
  end

  assign {head_rpf_fail, head_way, head_bucket} = entry[read_pointer];

endmodule
