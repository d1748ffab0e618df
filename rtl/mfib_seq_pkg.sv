// Types shared by the sequencer and its slots.
package mfib_seq_pkg;

  // MISS ACTIONS
  localparam logic [1:0] MISS_PROBE = 2'd0;
  localparam logic [1:0] MISS_NO_ROUTE = 2'd1;
  localparam logic [1:0] MISS_SLOW_PATH = 2'd2;
  localparam logic [1:0] MISS_STAR_G = 2'd3;

  // Next step of a slot if its outstanding probe misses.
  typedef struct packed {
    logic [1:0] action;
    logic [1:0] bank;
    logic [2:0] index;
    logic more_probes;               // another probe is allowed
  } miss_plan_t;

  // Slot state needed to decide on a response
  typedef struct packed {
    logic source_phase;              // outstanding probe is an (S,G) probe
    logic [7:0] spass;
    logic [7:0][1:0] sbank;
    miss_plan_t miss;
  } response_context_t;

  // Outcome of a response, as written into its slot
  typedef struct packed {
    logic advance;                   // another probe or an aging update follows
    logic [1:0] kind;
    logic [2:0] index;
    logic [1:0] bank;
    logic resolve;
    logic [1:0] code;
    logic parity_error;
    logic record;                    // keep the hit's entry fields
    logic load_remaining;
    logic [7:0] remaining;
    logic [19:0] pointer;
    logic [11:0] iif;
    logic [2:0] way;
    logic rpf_fail;
  } decision_t;

  // Fields of a new lookup for its slot
  typedef struct packed {
    logic no_candidate;
    logic launch;                    // first probe leaves in this clock
    logic [7:0] spass;
    logic [7:0][1:0] sbank;
    logic [7:0][1:0] gbank;
    logic [7:0] remaining;
    logic [2:0] gidx;
    logic [1:0] bank;
    miss_plan_t miss;
  } allocation_t;

  // Fields of the next issue of a slot, read in the launch stage
  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] gidx;
    logic [2:0] sidx;
    logic [2:0] way;
    logic rpf_fail;
  } issue_t;

  // Result of a slot, read at retire
  typedef struct packed {
    logic [19:0] pointer;
    logic [11:0] iif;
    logic [3:0] status;
  } outcome_t;

  // HELPERS
  function automatic logic [7:0] lowest_one(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i - 1] | bits[i - 1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [2:0] encode_one_hot(input logic [7:0] one_hot);
    logic [2:0] index;
    index[0] = one_hot[1] | one_hot[3] | one_hot[5] | one_hot[7];
    index[1] = one_hot[2] | one_hot[3] | one_hot[6] | one_hot[7];
    index[2] = one_hot[4] | one_hot[5] | one_hot[6] | one_hot[7];
    return index;
  endfunction

  function automatic logic [1:0] select_part(input logic [7:0] one_hot, input logic [7:0][1:0] parts);
    logic [1:0] part;
    part = 2'b00;
    for (int i = 0; i < 8; i++) begin
      part = part | ({2{one_hot[i]}} & parts[i]);
    end
    return part;
  endfunction

  // Plan of the next step on a miss, made while the probe is out.
  function automatic miss_plan_t plan_miss(
    input logic [7:0] remaining,
    input logic source_phase,
    input logic [2:0] probes,
    input logic [1:0] group_bank,
    input logic [7:0][1:0] gbank,
    input logic [7:0][1:0] sbank
  );
    miss_plan_t plan;
    logic [7:0] first;
    first = lowest_one(remaining);
    plan.more_probes = probes < 3'(mfib_pkg::MAX_PROBES);
    plan.index = encode_one_hot(first);
    if (remaining == 8'd0) begin
      plan.action = source_phase ? MISS_STAR_G : MISS_NO_ROUTE;
      plan.bank = group_bank;
    end else if (!plan.more_probes) begin
      plan.action = MISS_SLOW_PATH;
      plan.bank = group_bank;
    end else begin
      plan.action = MISS_PROBE;
      plan.bank = source_phase ? group_bank ^ select_part(first, sbank) : select_part(first, gbank);
    end
    return plan;
  endfunction

endpackage
