// One lookup slot of the sequencer: candidates, progress, probes sent ahead and outcome.
module mfib_seq_slot
  import mfib_pkg::*;
  import mfib_seq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic allocate,
  input  allocation_t allocation,
  input  logic near,                        // among the oldest slots in use, window busy
  input  logic table_written,               // a table write has reached its bank
  input  logic responding,                  // a response of this slot is at a return register
  input  logic [3:0] arrive,                // response of this slot decided on port p
  input  decision_t [3:0] decision,
  input  record_t [3:0] entry,              // entry fields of the response on port p
  input  logic [3:0][2:0] arrive_sidx,      // candidate index of the response on port p
  input  logic [3:0] arrive_hit,
  input  logic [3:0] arrive_parity_error,
  input  logic [3:0] launch,                // the launch stage of bank b holds this slot
  input  logic [3:0][1:0] following_bank,   // bank of the group candidate after the one on stage b
  output logic [3:0] ready,
  output logic resolved,
  output logic outstanding,
  output response_context_t context_out,
  output issue_t [3:0] issue,
  output outcome_t outcome,
  output aging_t aging
);

  logic ahead_mode;                         // probes of this lookup have been sent ahead
  logic [3:0] normal_arrival;               // the response on port p decides as in serial probing
  logic [7:0] normal_one_hot;
  logic normal_valid;                       // the (S,G) probe of the lowest undecided candidate is out
  logic [2:0] normal_index;

  // RESPONSE SELECT
  // Only one probe of a slot is out in serial probing, and while it sends ahead only the
  // lowest undecided candidate's probe is an (S,G) probe, so at most one response a clock is
  // taken as the slot's entry.
  logic arrived;
  logic normal_arrived;
  decision_t selected;
  record_t entry_selected;
  logic [1:0] following_selected;
  logic launched;

  always_comb begin
    for (int p = 0; p < BANKS; p++) begin
      normal_arrival[p] = arrive[p] & (~ahead_mode | (normal_valid & (arrive_sidx[p] == normal_index)));
    end
  end

  always_comb begin
    selected = '0;
    entry_selected = '0;
    following_selected = '0;
    for (int p = 0; p < BANKS; p++) begin
      selected = selected | ({$bits(decision_t){normal_arrival[p]}} & decision[p]);
      entry_selected = entry_selected | ({$bits(record_t){normal_arrival[p]}} & entry[p]);
      following_selected = following_selected | ({2{ready[p] & launch[p]}} & following_bank[p]);
    end
  end

  assign arrived = |arrive;
  assign normal_arrived = |normal_arrival;
  assign launched = |launch;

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
  logic [3:0] serial_ready;

  // AHEAD STATE
  logic [7:0] budget;                       // candidates that serial probing can still reach
  logic beyond;                             // candidates past the budget, slow path if all miss
  logic [7:0] missed;
  logic [7:0] held;                         // an ahead probe hit or read a parity error
  logic [7:0] out;
  logic [7:0] ahead_missed;                 // misses seen by ahead probes since the last table write
  logic [7:0] suspect;                      // ahead probes out across a table write
  logic final_hit;                          // the (S,G) probe of the lowest undecided candidate hit
  logic final_parity_error;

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

  // AHEAD CANDIDATES
  logic [7:0] first_budget;                 // the budget if the lookup started sending ahead now
  logic two_left;
  logic start_ahead;
  logic [7:0] undecided;
  logic [7:0] lowest_undecided;
  logic [7:0] settled;                      // candidates below the lowest undecided one
  logic decisive;
  logic [7:0] sendable;
  logic [3:0][7:0] at_bank;                 // [b][i] source candidate i has its (S,G) entry in bank b
  logic [3:0][7:0] bank_next;               // lowest sendable candidate at bank b
  logic [7:0] launch_one_hot;
  logic [7:0] launch_mask;                  // candidates that leave in this clock
  logic [7:0] phase_candidates;             // source candidates that the group hit left
  logic [7:0] serial_out;                   // candidate of the serial probe that is out
  logic [7:0] start_out;
  logic [7:0] arrive_one_hot;
  logic [7:0] arrive_miss;
  logic [7:0] arrive_ahead_miss;
  logic [7:0] arrive_held;
  logic normal_hit;
  logic normal_parity_error;
  logic ahead_resolve;
  logic [7:0] reprobe;

  // The budget keeps the first 6 - probes remaining candidates, which is what serial
  // probing reaches before the slow path at a seventh probe.
  always_comb begin
    logic [3:0] taken;
    taken = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      first_budget[i] = remaining[i] & ((taken + 4'(probes)) < 4'(MAX_PROBES));
      taken = taken + 4'(remaining[i]);
    end
  end

  assign two_left = |(first_budget & ~lowest_one(first_budget));

  // A near slot in its source phase starts sending ahead once at least two candidates of the
  // budget are left. Its serial probe, out or in launch, becomes the (S,G) probe of the lowest
  // undecided candidate. A response on its way takes the serial decision first, because its
  // context was read before the slot started.
  assign serial_out = highest_one(phase_candidates & ~remaining) & {8{outstanding}};
  assign start_ahead = ~ahead_mode & source_phase & near & ~resolved & ~responding & ~arrived
                     & (outstanding ? |first_budget : two_left);
  assign start_out = outstanding ? serial_out : {8{launched}} & next_one_hot;
  assign launch_mask = ahead_mode ? launch_one_hot : start_out;

  assign undecided = budget & ~missed;
  assign lowest_undecided = lowest_one(undecided);
  assign settled = lowest_undecided - 8'd1;
  assign decisive = (lowest_undecided == '0) | final_hit | final_parity_error;
  // A grant is only asked for while the lookup is undecided, but a launch stage still sends
  // the candidate that it was granted, so the stage never finds its slot with nothing to send.
  assign sendable = remaining & budget;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        at_bank[b][i] = (group_bank ^ sbank[i]) == 2'(b);
      end
      bank_next[b] = lowest_one(sendable & at_bank[b]);
    end
  end

  always_comb begin
    launch_one_hot = '0;
    for (int b = 0; b < BANKS; b++) begin
      launch_one_hot = launch_one_hot | ({8{launch[b]}} & bank_next[b]);
    end
  end

  always_comb begin
    arrive_one_hot = '0;
    arrive_miss = '0;
    arrive_ahead_miss = '0;
    arrive_held = '0;
    normal_hit = 1'b0;
    normal_parity_error = 1'b0;
    for (int p = 0; p < BANKS; p++) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        if (arrive[p] && arrive_sidx[p] == 3'(i)) begin
          arrive_one_hot[i] = 1'b1;
          arrive_miss[i] = ~arrive_hit[p] & ~arrive_parity_error[p] & (normal_arrival[p] | ~suspect[i]);
          arrive_ahead_miss[i] = ~arrive_hit[p] & ~arrive_parity_error[p] & ~normal_arrival[p] & ~suspect[i];
          arrive_held[i] = ~normal_arrival[p] & (arrive_hit[p] | arrive_parity_error[p] | suspect[i]);
        end
      end
      normal_hit = normal_hit | (normal_arrival[p] & arrive_hit[p] & ~arrive_parity_error[p]);
      normal_parity_error = normal_parity_error | (normal_arrival[p] & arrive_parity_error[p]);
    end
  end

  // Decided in candidate order once no probe is out and none is in a launch stage, so a
  // retired slot never has a response on its way.
  assign ahead_resolve = ahead_mode & ~resolved & decisive & (out == '0) & ~launched;

  // A held candidate that has become the lowest undecided one is probed again as an (S,G) probe.
  assign reprobe = lowest_undecided & held & {8{ahead_mode & ~resolved}};

  // CLOCK GATES
  logic ahead_active;
  logic control_enable;
  logic record_enable;
  logic progress_enable;
  logic group_enable;
  logic static_clk;
  logic control_clk;
  logic record_clk;
  logic progress_clk;
  logic group_clk;

  assign ahead_active = ahead_mode & ~resolved;
  assign control_enable = allocate | arrived | launched | start_ahead | ahead_active;
  assign record_enable = normal_arrived & selected.record;
  assign progress_enable = allocate | (arrived & selected.load) | launched | start_ahead | ahead_active;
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
  // In serial probing a response and a launch of one slot never meet, so an arrival here is
  // a group hit. While the slot sends ahead, launches take their candidates out of the
  // remaining ones and a candidate probed again is put back.
  always_ff @(posedge progress_clk) begin
    if (allocate) begin
      remaining <= allocation.remaining;
      probes <= {2'b00, allocation.launch};
      source_phase <= 1'b0;
      group_bank <= allocation.next_bank;
    end else if (ahead_mode) begin
      remaining <= (remaining & ~launch_one_hot) | reprobe;
    end else if (arrived) begin
      remaining <= selected.candidates;
      source_phase <= 1'b1;
      group_bank <= hit_bank;
    end else if (launched) begin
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

  // AHEAD PROGRESS
  always_ff @(posedge progress_clk) begin
    if (arrived && !source_phase) begin
      phase_candidates <= selected.candidates;
    end
    if (start_ahead) begin
      budget <= first_budget | serial_out;
      beyond <= |(remaining & ~first_budget);
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      ahead_mode <= 1'b0;
      out <= '0;
    end else if (allocate) begin
      ahead_mode <= 1'b0;
      out <= '0;
    end else begin
      if (start_ahead) begin
        ahead_mode <= 1'b1;
      end
      out <= (out & ~arrive_one_hot) | ({8{ahead_mode | start_ahead}} & launch_mask);
    end
  end

  always_ff @(posedge control_clk) begin
    if (allocate || start_ahead) begin
      missed <= '0;
      ahead_missed <= '0;
      suspect <= '0;
      held <= '0;
      normal_valid <= start_ahead & (outstanding | launched);
      normal_index <= encode_one_hot(start_out);
      final_hit <= 1'b0;
      final_parity_error <= 1'b0;
    end else if (ahead_mode) begin
      if (table_written) begin
        // A miss seen ahead of a lower candidate that is still undecided may not hold once the
        // table has changed, so it is probed again in candidate order, like a held candidate.
        // Misses below the lowest undecided candidate are settled and stay.
        missed <= (missed & ~(ahead_missed & ~settled)) | (arrive_miss & ~arrive_ahead_miss);
        ahead_missed <= '0;
        suspect <= (suspect | (out & ~normal_one_hot)) & ~arrive_one_hot;
        held <= (held | (ahead_missed & ~settled) | arrive_held | arrive_ahead_miss) & ~reprobe;
      end else begin
        missed <= missed | arrive_miss;
        ahead_missed <= ahead_missed | arrive_ahead_miss;
        suspect <= suspect & ~arrive_one_hot;
        held <= (held | arrive_held) & ~reprobe;
      end
      if (|(launch_one_hot & lowest_undecided)) begin
        normal_valid <= 1'b1;
        normal_index <= encode_one_hot(lowest_undecided);
      end else if (normal_arrived) begin
        normal_valid <= 1'b0;
      end
      final_hit <= final_hit | normal_hit;
      final_parity_error <= final_parity_error | normal_parity_error;
    end
  end

  assign normal_one_hot = {8{normal_valid}} & (8'd1 << normal_index);

  // PROGRESS
  always_ff @(posedge control_clk) begin
    if (rst) begin
      outstanding <= 1'b0;
      resolved <= 1'b0;
      serial_ready <= '0;
    end else if (allocate) begin
      outstanding <= allocation.launch;
      resolved <= allocation.no_candidate;
      serial_ready <= allocation.ready;
    end else if (ahead_mode) begin
      outstanding <= |((out & ~arrive_one_hot) | launch_one_hot);
      if (ahead_resolve) begin
        resolved <= 1'b1;
      end
    end else begin
      if (start_ahead) begin
        serial_ready <= '0;
      end else if (arrived) begin
        outstanding <= 1'b0;
        serial_ready <= serial_ready | selected.ready;
        if (selected.resolve) begin
          resolved <= 1'b1;
        end
      end
      if (launched) begin
        serial_ready <= '0;
        outstanding <= 1'b1;
      end
    end
  end

  // Responses that leave the slot unresolved carry CODE_NO_ROUTE, the value it holds until
  // then, so the code is taken from every serial arrival.
  always_ff @(posedge control_clk) begin
    if (allocate) begin
      code <= CODE_NO_ROUTE;
      parity_error <= 1'b0;
    end else if (ahead_resolve) begin
      if (final_parity_error) begin
        code <= CODE_SLOW_PATH;
        parity_error <= 1'b1;
      end else if (final_hit) begin
        code <= CODE_SOURCE_GROUP;
      end else if (beyond) begin
        code <= CODE_SLOW_PATH;
      end else begin
        code <= CODE_STAR_G;
      end
    end else if (arrived && !ahead_mode) begin
      code <= selected.code;
      parity_error <= selected.parity_error;
    end
  end

  // In the source phase group_bank already holds the group entry's bank, and a group
  // phase (*,G) result comes from the entry's own bank.
  always_ff @(posedge control_clk) begin
    if (arrived && !ahead_mode) begin
      aging_bank <= source_phase ? group_bank : hit_bank;
    end
  end

  // REQUESTS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ready[b] = ahead_mode ? |bank_next[b] & ~decisive & ~resolved : serial_ready[b];
    end
  end

  // OUTPUTS
  assign context_out.source_phase = source_phase;
  assign context_out.ahead = ahead_mode;
  assign context_out.exhausted = remaining == '0;
  assign context_out.more_probes = more_probes;
  assign context_out.next_bank = source_phase ? source_bank : group_bank;
  assign context_out.spass = spass;
  assign context_out.sbank = sbank;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      issue[b].gidx = group_index;
      if (ahead_mode) begin
        issue[b].kind = |(bank_next[b] & lowest_undecided) ? KIND_SOURCE_GROUP : KIND_AHEAD;
        issue[b].sidx = encode_one_hot(bank_next[b]);
      end else begin
        issue[b].kind = source_phase ? KIND_SOURCE_GROUP : KIND_GROUP;
        issue[b].sidx = next_index;
      end
    end
  end

  assign outcome.pointer = pointer;
  assign outcome.iif = iif;
  assign outcome.status = {parity_error, rpf_fail & (code[1] ^ code[0]), code};

  assign aging.star = code == CODE_STAR_G;
  assign aging.bank = aging_bank;
  assign aging.gidx = group_index;
  assign aging.way = way;
  assign aging.rpf_fail = rpf_fail;

endmodule
