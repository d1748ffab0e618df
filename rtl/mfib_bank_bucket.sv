// Bucket of a probe key within its bank.
module mfib_bank_bucket (
  input  logic kind,
  input  logic [11:0] vrf,
  input  logic [31:0] group,
  input  logic [2:0] gidx,
  input  logic [31:0] source,
  input  logic [2:0] sidx,
  output logic [7:0] bucket
);

  logic [82:0] key;

  assign key = {kind, vrf, group, gidx, source, sidx};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      bucket[j] = ^(key & mfib_hash_pkg::HB[j]);
    end
  end

endmodule
