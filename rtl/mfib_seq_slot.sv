// One lookup slot of the sequencer: candidates, progress and outcome.
module mfib_seq_slot
  import mfib_pkg::*;
  import mfib_seq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic allocate,
  input  allocation_t allocation,
  input  logic [3:0] arrive,                // response of this slot decided on port p
  input  decision_t [3:0] decision,
  input  record_t [3:0] entry,              // entry fields of the response on port p
  input  logic launch,                      // the launch stage of its ready bank holds this slot
  input  logic [3:0][1:0] following_bank,   // bank of the group candidate after the one on stage b
  output logic [3:0] ready,
  output logic resolved,
  output logic outstanding,
  output response_context_t context_out,
  output issue_t issue,
  output outcome_t outcome,
  output aging_t aging
);

  // RESPONSE SELECT
  logic arrived;
  decision_t selected;
  record_t entry_selected;
  logic [1:0] following_selected;

  always_comb begin
    selected = '0;
    entry_selected = '0;
    following_selected = '0;
    for (int p = 0; p < BANKS; p++) begin
      selected = selected | ({$bits(decision_t){arrive[p]}} & decision[p]);
      entry_selected = entry_selected | ({$bits(record_t){arrive[p]}} & entry[p]);
      following_selected = following_selected | ({2{ready[p]}} & following_bank[p]);
    end
  end

  assign arrived = |arrive;

  // STATE
  logic [1:0] code;
  logic parity_error;
  logic [7:0] remaining;                    // candidates of the phase not yet probed
  logic [2:0] probes;
  logic source_phase;
  logic [2:0] group_index;                  // group candidate in probe, or the group entry
  logic [1:0] group_bank;                   // next group candidate's, the entry's in the source phase
  logic [7:0] spass;
  logic [7:0][1:0] sbank;
  logic [19:0] pointer;
  logic [11:0] iif;
  logic [2:0] way;
  logic rpf_fail;
  logic [1:0] aging_bank;                   // group entry's bank of a (*,G) result

  // NEXT CANDIDATE
  // The next probe is always the lowest remaining candidate of the phase, so the step
  // after a miss follows from the state that the launch leaves.
  logic [7:0] next_one_hot;
  logic [2:0] next_index;
  logic [1:0] source_bank;
  logic [1:0] hit_bank;
  logic more_probes;
  logic group_advance;

  assign next_one_hot = lowest_one(remaining);
  assign next_index = encode_one_hot(next_one_hot);
  assign source_bank = group_bank ^ select_part(next_one_hot, sbank);
  assign hit_bank = {arrive[2] | arrive[3], arrive[1] | arrive[3]};
  assign more_probes = probes < 3'(MAX_PROBES);

  // A group miss that goes on to the next group candidate
  assign group_advance = arrived & ~source_phase & ~selected.resolve & ~selected.load;

  // CLOCK GATES
  logic control_enable;
  logic record_enable;
  logic progress_enable;
  logic group_enable;
  logic static_clk;
  logic control_clk;
  logic record_clk;
  logic progress_clk;
  logic group_clk;

  assign control_enable = allocate | arrived | launch;
  assign record_enable = arrived & selected.record;
  assign progress_enable = allocate | (arrived & selected.load) | launch;
  assign group_enable = allocate | group_advance;

  mfib_icg u_static_icg (
    .clk(clk),
    .enable(allocate),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(static_clk)
  );

  mfib_icg u_control_icg (
    .clk(clk),
    .enable(control_enable),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  mfib_icg u_record_icg (
    .clk(clk),
    .enable(record_enable),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(record_clk)
  );

  mfib_icg u_progress_icg (
    .clk(clk),
    .enable(progress_enable),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(progress_clk)
  );

  mfib_icg u_group_icg (
    .clk(clk),
    .enable(group_enable),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(group_clk)
  );

  // LOOKUP FIELDS
  always_ff @(posedge static_clk) begin
    spass <= allocation.spass;
    sbank <= allocation.sbank;
  end

  // HIT ENTRY
  always_ff @(posedge record_clk) begin
    pointer <= entry_selected.pointer;
    iif <= entry_selected.iif;
    way <= entry_selected.way;
    rpf_fail <= entry_selected.rpf_fail;
  end

  // CANDIDATES
  // A response and a launch of one slot never meet, so an arrival here is a group hit.
  always_ff @(posedge progress_clk) begin
    if (allocate) begin
      remaining <= allocation.remaining;
      probes <= {2'b00, allocation.launch};
      source_phase <= 1'b0;
      group_bank <= allocation.next_bank;
    end else if (arrived) begin
      remaining <= selected.candidates;
      source_phase <= 1'b1;
      group_bank <= hit_bank;
    end else begin
      remaining <= remaining & ~next_one_hot;
      probes <= probes + 3'd1;
      if (!source_phase) begin
        group_bank <= following_selected;
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if (allocate) begin
      group_index <= allocation.gidx;
    end else begin
      group_index <= next_index;
    end
  end

  // PROGRESS
  always_ff @(posedge control_clk) begin
    if (rst) begin
      outstanding <= 1'b0;
      resolved <= 1'b0;
      ready <= '0;
    end else if (allocate) begin
      outstanding <= allocation.launch;
      resolved <= allocation.no_candidate;
      ready <= allocation.ready;
    end else begin
      if (arrived) begin
        outstanding <= 1'b0;
        ready <= ready | selected.ready;
        if (selected.resolve) begin
          resolved <= 1'b1;
        end
      end
      if (launch) begin
        ready <= '0;
        outstanding <= 1'b1;
      end
    end
  end

  // Responses that leave the slot unresolved carry CODE_NO_ROUTE, the value it holds until
  // then, so the code is taken from every arrival.
  always_ff @(posedge control_clk) begin
    if (allocate) begin
      code <= CODE_NO_ROUTE;
      parity_error <= 1'b0;
    end else if (arrived) begin
      code <= selected.code;
      parity_error <= selected.parity_error;
    end
  end

  // In the source phase group_bank already holds the group entry's bank, and a group
  // phase (*,G) result comes from the entry's own bank.
  always_ff @(posedge control_clk) begin
    if (arrived) begin
      aging_bank <= source_phase ? group_bank : hit_bank;
    end
  end

  // OUTPUTS
  assign context_out.source_phase = source_phase;
  assign context_out.exhausted = remaining == '0;
  assign context_out.more_probes = more_probes;
  assign context_out.next_bank = source_phase ? source_bank : group_bank;
  assign context_out.spass = spass;
  assign context_out.sbank = sbank;

  assign issue.kind = source_phase ? KIND_SOURCE_GROUP : KIND_GROUP;
  assign issue.gidx = group_index;
  assign issue.sidx = next_index;

  assign outcome.pointer = pointer;
  assign outcome.iif = iif;
  assign outcome.status = {parity_error, rpf_fail & (code[1] ^ code[0]), code};

  assign aging.star = code == CODE_STAR_G;
  assign aging.bank = aging_bank;
  assign aging.gidx = group_index;
  assign aging.way = way;
  assign aging.rpf_fail = rpf_fail;

endmodule
