// Bucket of a probe key within its bank.
module mfib_bank_bucket (
  input  logic [1:0] kind,
  input  logic [11:0] vrf,
  input  logic [31:0] group,
  input  logic [2:0] gidx,
  input  logic [31:0] source,
  input  logic [2:0] sidx,
  output logic [7:0] bucket
);

  logic [82:0] key;

  // Group probes and aging updates hash as group entries (kind 0), (S,G) and ahead probes as (S,G).
  assign key = {kind[0], vrf, group, gidx, source, sidx};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      bucket[j] = ^(key & mfib_hash_pkg::HB[j]);
    end
  end

endmodule
