// Simulation model of the 64x64 two-port register file: masked writes, and a read of the word being written returns the old word.
module fakeregfile_64x64 (
  input  logic rclk,
  input  logic wclk,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wen_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];

  // FAULT INJECTION
  // With +memory_faults, a write of zeros under the mask FAULT_ARM leaves bit 0 of that word stuck at 1
  // until a write of zeros under FAULT_DISARM. The mask picks one instance, which a plusarg alone cannot do.
  localparam logic [63:0] FAULT_ARM = 64'hFA17_5E6F_7081_92A3;
  localparam logic [63:0] FAULT_DISARM = ~FAULT_ARM;

  bit fault_enabled;
  bit fault_armed;
  logic [5:0] fault_addr;

  initial begin
    fault_enabled = $test$plusargs("memory_faults");
    fault_armed = 1'b0;
    fault_addr = '0;
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (fault_enabled && wdata_in == '0 && wmask_in == FAULT_ARM) begin
        fault_armed <= 1'b1;
        fault_addr <= waddr_in;
      end
      if (fault_enabled && wdata_in == '0 && wmask_in == FAULT_DISARM) fault_armed <= 1'b0;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | 64'(fault_armed && raddr_in == fault_addr);
    end
  end

endmodule
