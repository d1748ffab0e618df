// Simulation model of the 256x128 single-port SRAM macro: a write replaces the word, and a read returns it after the edge.
module fakeram_256x128 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // FAULT INJECTION
  // With +memory_faults, a write of FAULT_ARM leaves bit 0 of that word stuck at 1 until FAULT_DISARM is
  // written to the macro. The pattern picks one instance, which a plusarg alone cannot do.
  localparam logic [127:0] FAULT_ARM = 128'hFA17_0A2B_3C4D_5E6F_7081_92A3_B4C5_D6E7;
  localparam logic [127:0] FAULT_DISARM = ~FAULT_ARM;

  bit fault_enabled;
  bit fault_armed;
  logic [7:0] fault_addr;

  initial begin
    fault_enabled = $test$plusargs("memory_faults");
    fault_armed = 1'b0;
    fault_addr = '0;
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (fault_enabled && wd_in == FAULT_ARM) begin
          fault_armed <= 1'b1;
          fault_addr <= addr_in;
        end
        if (fault_enabled && wd_in == FAULT_DISARM) fault_armed <= 1'b0;
      end else begin
        rd_out <= mem[addr_in] | 128'(fault_armed && addr_in == fault_addr);
      end
    end
  end

endmodule
