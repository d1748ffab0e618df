// Types shared by the sequencer and its slots.
package mfib_seq_pkg;

  // Slot state needed to decide on a response
  typedef struct packed {
    logic source_phase;              // outstanding probe is an (S,G) probe
    logic exhausted;                 // no candidate of the phase left
    logic more_probes;               // another probe is allowed
    logic [1:0] next_bank;           // bank of the next candidate
    logic [7:0] spass;
    logic [7:0][1:0] sbank;
  } response_context_t;

  // Outcome of a response, as written into its slot
  typedef struct packed {
    logic [3:0] ready;               // next issue waits for this bank
    logic resolve;
    logic [1:0] code;
    logic parity_error;
    logic load;                      // source candidates follow a group hit
    logic [7:0] candidates;
    logic record;                    // keep the hit's entry fields
  } decision_t;

  // Entry fields of a hit, kept in its slot for retire and the aging update
  typedef struct packed {
    logic [19:0] pointer;
    logic [11:0] iif;
    logic [2:0] way;
    logic rpf_fail;
  } record_t;

  // Fields of a new lookup for its slot
  typedef struct packed {
    logic no_candidate;
    logic launch;                    // first probe leaves in this clock
    logic [3:0] ready;
    logic [7:0] spass;
    logic [7:0][1:0] sbank;
    logic [7:0] remaining;
    logic [2:0] gidx;
    logic [1:0] next_bank;           // bank of the lowest remaining group candidate
  } allocation_t;

  // Fields of the next issue of a slot, read in the launch stage
  typedef struct packed {
    logic kind;
    logic [2:0] gidx;
    logic [2:0] sidx;
  } issue_t;

  // Fields of a retiring slot for its aging update
  typedef struct packed {
    logic star;                      // resolved as (*,G)
    logic [1:0] bank;                // bank of the group entry
    logic [2:0] gidx;
    logic [2:0] way;
    logic rpf_fail;
  } aging_t;

  // Lookup fields from the filter stage, as they wait for a slot
  typedef struct packed {
    logic [11:0] vrf;
    logic [31:0] group;
    logic [31:0] source;
    logic [11:0] iif;
    logic [15:0] tag;
    logic [7:0] gpass;
    logic [7:0] spass;
    logic [7:0][1:0] gbank;
    logic [7:0][1:0] sbank;
  } lookup_t;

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

endpackage
