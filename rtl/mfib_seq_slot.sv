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
  input  logic launch,                      // a launch stage holds this slot
  input  logic retire,
  input  logic release_slot,
  output logic busy,
  output logic [3:0] ready,
  output logic done,                        // resolved and not retired
  output logic freeable,                    // retired and no aging update left
  output logic outstanding,
  output response_context_t context_out,
  output issue_t issue,
  output outcome_t outcome
);

  // RESPONSE SELECT
  logic arrived;
  decision_t selected;

  always_comb begin
    selected = '0;
    for (int p = 0; p < BANKS; p++) begin
      selected = selected | ({$bits(decision_t){arrive[p]}} & decision[p]);
    end
  end

  assign arrived = |arrive;

  // STATE
  logic resolved;
  logic retired;
  logic aging_pending;
  logic [1:0] code;
  logic parity_error;
  logic [7:0] remaining;
  logic [2:0] group_index;
  logic [2:0] probes;
  logic source_phase;
  logic [1:0] group_bank;
  logic [1:0] next_kind;
  logic [2:0] next_index;
  logic [1:0] next_bank;
  logic [7:0] spass;
  logic [7:0][1:0] sbank;
  logic [7:0][1:0] gbank;
  logic [19:0] pointer;
  logic [11:0] iif;
  logic [2:0] way;
  logic rpf_fail;
  miss_plan_t miss_plan;

  logic launch_probe;
  logic launch_aging;
  logic [7:0] remaining_after;
  logic [7:0] next_one_hot;
  logic source_after;
  logic [1:0] group_bank_after;
  logic [2:0] probes_after;
  miss_plan_t planned;

  assign launch_aging = launch & (next_kind == KIND_AGING);
  assign launch_probe = launch & (next_kind != KIND_AGING);

  always_comb begin
    next_one_hot = '0;
    next_one_hot[next_index] = 1'b1;
  end

  assign remaining_after = remaining & ~next_one_hot;
  assign source_after = next_kind == KIND_SOURCE_GROUP;
  assign group_bank_after = source_after ? group_bank : next_bank;
  assign probes_after = probes + 3'd1;
  assign planned = plan_miss(remaining_after, source_after, probes_after, group_bank_after, gbank, sbank);

  // CLOCK GATES
  logic control_enable;
  logic record_enable;
  logic plan_enable;
  logic static_clk;
  logic control_clk;
  logic record_clk;
  logic plan_clk;

  assign control_enable = allocate | arrived | launch | retire | release_slot;
  assign record_enable = arrived & selected.record;
  assign plan_enable = allocate | launch_probe;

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

  mfib_icg u_plan_icg (
    .clk(clk),
    .enable(plan_enable),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(plan_clk)
  );

  // LOOKUP FIELDS
  always_ff @(posedge static_clk) begin
    spass <= allocation.spass;
    sbank <= allocation.sbank;
    gbank <= allocation.gbank;
  end

  // HIT ENTRY
  always_ff @(posedge record_clk) begin
    pointer <= selected.pointer;
    iif <= selected.iif;
    way <= selected.way;
    rpf_fail <= selected.rpf_fail;
  end

  // MISS PLAN
  always_ff @(posedge plan_clk) begin
    if (allocate) begin
      miss_plan <= allocation.miss;
    end else begin
      miss_plan <= planned;
    end
  end

  // PROGRESS
  always_ff @(posedge control_clk) begin
    if (rst) begin
      busy <= 1'b0;
      outstanding <= 1'b0;
      resolved <= 1'b0;
      retired <= 1'b0;
      aging_pending <= 1'b0;
      ready <= '0;
    end else if (allocate) begin
      busy <= 1'b1;
      outstanding <= allocation.launch;
      resolved <= allocation.no_candidate;
      retired <= 1'b0;
      aging_pending <= 1'b0;
      ready <= '0;
      if (!allocation.launch && !allocation.no_candidate) begin
        ready[allocation.bank] <= 1'b1;
      end
    end else begin
      if (arrived) begin
        outstanding <= 1'b0;
        if (selected.resolve) begin
          resolved <= 1'b1;
        end
        if (selected.advance) begin
          ready[selected.bank] <= 1'b1;
        end
        if (selected.advance && selected.kind == KIND_AGING) begin
          aging_pending <= 1'b1;
        end
      end
      if (launch) begin
        ready <= '0;
      end
      if (launch_probe) begin
        outstanding <= 1'b1;
      end
      if (launch_aging) begin
        aging_pending <= 1'b0;
      end
      if (retire) begin
        retired <= 1'b1;
      end
      if (release_slot) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (allocate) begin
      code <= CODE_NO_ROUTE;
      parity_error <= 1'b0;
      remaining <= allocation.remaining;
      group_index <= allocation.gidx;
      probes <= {2'b00, allocation.launch};
      source_phase <= 1'b0;
      group_bank <= allocation.bank;
      next_kind <= KIND_GROUP;
      next_index <= allocation.gidx;
      next_bank <= allocation.bank;
    end else begin
      if (arrived && selected.resolve) begin
        code <= selected.code;
        parity_error <= selected.parity_error;
      end
      if (arrived && selected.load_remaining) begin
        remaining <= selected.remaining;
      end
      if (arrived && selected.advance) begin
        next_kind <= selected.kind;
        next_index <= selected.index;
        next_bank <= selected.bank;
      end
      if (launch_probe) begin
        remaining <= remaining_after;
        probes <= probes_after;
        source_phase <= source_after;
        group_bank <= group_bank_after;
      end
      if (launch_probe && !source_after) begin
        group_index <= next_index;
      end
    end
  end

  // OUTPUTS
  assign done = busy & resolved & ~retired;
  assign freeable = busy & retired & ~aging_pending;

  assign context_out.source_phase = source_phase;
  assign context_out.spass = spass;
  assign context_out.sbank = sbank;
  assign context_out.miss = miss_plan;

  assign issue.kind = next_kind;
  assign issue.gidx = (next_kind == KIND_GROUP) ? next_index : group_index;
  assign issue.sidx = (next_kind == KIND_SOURCE_GROUP) ? next_index : 3'd0;
  assign issue.way = way;
  assign issue.rpf_fail = rpf_fail;

  assign outcome.pointer = pointer;
  assign outcome.iif = iif;
  assign outcome.status = {parity_error, rpf_fail & (code[1] ^ code[0]), code};

endmodule
