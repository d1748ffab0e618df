// Oldest-first pick over the 64 slots, counting from the oldest slot in use.
module mfib_seq_pick
  import mfib_seq_pkg::*;
(
  input  logic [63:0] request,
  input  logic [63:0] from_oldest,          // slots at or above the oldest slot in use
  output logic any,
  output logic [63:0] grant,
  output logic [5:0] index
);

  // Requests at or above the oldest slot take priority over those that wrapped, so the
  // search runs over 16 groups of 8: the upper set first, then the lower.
  logic [15:0][7:0] group_request;
  logic [15:0] group_any;
  logic [15:0] group_below;
  logic [15:0] group_first;
  logic [15:0][7:0] member_first;
  logic [15:0][2:0] member_index;

  // GROUPS
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_request[g] = request[8 * g +: 8] & from_oldest[8 * g +: 8];
      group_request[g + 8] = request[8 * g +: 8];
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |group_request[g];
    end
  end

  // FIRST GROUP
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_below[g] = |(group_any & ((16'd1 << g) - 16'd1));
    end
  end

  assign group_first = group_any & ~group_below;
  assign any = |group_any[15:8];

  // FIRST MEMBER
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      member_first[g] = lowest_one(group_request[g]);
      member_index[g][0] = member_first[g][1] | member_first[g][3] | member_first[g][5] | member_first[g][7];
      member_index[g][1] = member_first[g][2] | member_first[g][3] | member_first[g][6] | member_first[g][7];
      member_index[g][2] = member_first[g][4] | member_first[g][5] | member_first[g][6] | member_first[g][7];
    end
  end

  // GRANT AND INDEX
  always_comb begin
    grant = '0;
    index = '0;
    for (int g = 0; g < 16; g++) begin
      grant[8 * (g % 8) +: 8] = grant[8 * (g % 8) +: 8] | ({8{group_first[g]}} & member_first[g]);
      index[5:3] = index[5:3] | ({3{group_first[g]}} & 3'(g % 8));
      index[2:0] = index[2:0] | ({3{group_first[g]}} & member_index[g]);
    end
  end

endmodule
