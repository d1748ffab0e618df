// Lookup sequencer: 64 slots in order, four bank issue ports and in-order retire.
module mfib_sequencer
  import mfib_pkg::*;
  import mfib_seq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic test_mode,
  input  logic lk_valid,
  input  logic [11:0] lk_vrf,
  input  logic [31:0] lk_group,
  input  logic [31:0] lk_source,
  input  logic [11:0] lk_iif,
  input  logic [15:0] lk_tag,
  input  logic [7:0] lk_gpass,
  input  logic [7:0] lk_spass,
  input  logic [7:0][1:0] lk_gbank,
  input  logic [7:0][1:0] lk_sbank,
  input  logic lk_next,                     // a lookup may be allocated in the next clock
  input  logic alloc_empty,                 // no lookup waits in the allocation queue
  input  logic [3:0] alloc_wake,            // banks that a lookup allocated in this clock could bypass to
  output logic slot_free,
  input  logic [7:0][5:0] glen,
  input  logic [7:0][5:0] slen,
  output logic slot_release,
  output logic idle,
  output logic [3:0] bk_wake,
  output logic [3:0] bk_valid,
  output logic [3:0] bk_kind,
  output logic [3:0][5:0] bk_slot,
  output logic [3:0][11:0] bk_vrf,
  output logic [3:0][31:0] bk_group,
  output logic [3:0][31:0] bk_source,
  output logic [3:0][2:0] bk_gidx,
  output logic [3:0][2:0] bk_sidx,
  output logic [3:0][11:0] bk_iif,
  input  logic [3:0] rs_valid,
  input  logic [3:0][5:0] rs_slot,
  input  logic [3:0] rs_hit,
  input  logic [3:0] rs_rpf_fail,
  input  logic [3:0] rs_parity_error,
  input  logic [3:0][2:0] rs_way,
  input  logic [3:0][7:0] rs_smask,
  input  logic [3:0][31:0] rs_data,
  input  logic [3:0] rs_credit,
  output logic [3:0] upd_valid,
  output logic [7:0] upd_bucket,
  output logic [2:0] upd_way,
  output logic upd_rpf_fail,
  input  logic [3:0] upd_credit,
  output logic ret_valid,
  output logic [15:0] ret_tag,
  output logic [19:0] ret_pointer,
  output logic [11:0] ret_iif,
  output logic [3:0] ret_status,
  input  logic credit_pulse,
  input  logic bist_sel,
  input  logic bist_ren,
  input  logic [5:0] bist_raddr,
  input  logic bist_wen,
  input  logic [5:0] bist_waddr,
  input  logic bist_wbit,
  input  logic bist_check,
  input  logic bist_expect,
  output logic bist_error
);

  localparam int RESULT_CREDIT_BITS = 7;
  localparam int BANK_CREDIT_BITS = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam int UPDATE_QUEUE_DEPTH = 8;
  localparam int UPDATE_CREDIT_BITS = $clog2(UPDATE_QUEUE_DEPTH + 1);

  // PREFIX MASKS
  function automatic logic [31:0] prefix_mask(input logic [5:0] length);
    logic [31:0] mask;
    for (int j = 0; j < 32; j++) begin
      mask[j] = length > 6'(31 - j);
    end
    return mask;
  endfunction

  // SLOT SIGNALS
  logic [63:0][3:0] slot_ready;
  logic [63:0] slot_resolved;
  aging_t [63:0] slot_aging;
  logic [63:0] slot_outstanding;
  response_context_t [63:0] slot_context;
  issue_t [63:0] slot_issue;
  outcome_t [63:0] slot_outcome;
  logic [63:0] slot_allocate;
  logic [63:0][3:0] slot_arrive;
  logic [63:0] staged;                      // slot held by the launch stage of its ready bank

  // POINTERS
  logic [5:0] tail;
  logic [5:0] head;
  logic [63:0] head_one_hot;
  logic [63:0] from_oldest;                 // slots at or above the head, the oldest slot in use
  logic [6:0] in_use;
  logic head_busy;
  logic retire;

  // ALLOCATION
  logic [7:0] first_group;
  logic has_group;
  logic [2:0] first_gidx;
  logic [1:0] first_bank;
  logic [3:0] bypass;
  logic bypassed;
  logic [3:0] stage_valid;
  logic [3:0] credit_one;
  logic [3:0] credit_two;
  allocation_t allocation;

  // AGING UPDATES
  aging_t head_aging;
  logic head_star;                          // the head resolved as (*,G)
  logic retire_aging;                       // the retire register holds an update
  logic [1:0] retire_bank;
  logic [11:0] retire_vrf;
  logic [31:0] retire_group;
  logic [2:0] retire_gidx;
  logic [2:0] retire_way;
  logic retire_rpf_fail;

  assign first_group = lowest_one(lk_gpass);
  assign has_group = |lk_gpass;
  assign first_gidx = encode_one_hot(first_group);
  assign first_bank = select_part(first_group, lk_gbank);

  // The first probe leaves straight from the lookup fields when its port has no launch
  // in progress. Two credits are required because a pick in the same clock may take one.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bypass[b] = lk_valid & has_group & (first_bank == 2'(b)) & ~stage_valid[b] & credit_two[b];
    end
  end

  assign bypassed = |bypass;

  assign allocation.no_candidate = ~has_group;
  assign allocation.launch = bypassed;
  assign allocation.spass = lk_spass;
  assign allocation.sbank = lk_sbank;
  assign allocation.remaining = bypassed ? lk_gpass & ~first_group : lk_gpass;
  assign allocation.gidx = first_gidx;
  assign allocation.next_bank = bypassed ? select_part(lowest_one(lk_gpass & ~first_group), lk_gbank) : first_bank;
  assign allocation.ready = (has_group & ~bypassed) ? 4'(1) << first_bank : '0;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_allocate[s] = lk_valid & (tail == 6'(s));
    end
  end

  // RESPONSE CAPTURE
  logic [3:0] capture_valid;
  logic [3:0] capture_credit;
  logic [3:0][5:0] capture_slot;
  logic [3:0] capture_hit;
  logic [3:0] capture_parity_error;
  logic [3:0][7:0] capture_smask;
  response_context_t [3:0] capture_context;
  response_context_t [3:0] context_select;
  record_t [3:0] capture_entry;
  logic [3:0][63:0] capture_decode;

  // The slot state needed for the decision is selected here, ahead of the capture
  // register, so that the decision clock starts from registered context.
  always_comb begin
    for (int p = 0; p < BANKS; p++) begin
      context_select[p] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        context_select[p] = context_select[p] | ({$bits(response_context_t){rs_slot[p] == 6'(s)}} & slot_context[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= '0;
      capture_credit <= '0;
    end else begin
      capture_valid <= rs_valid;
      capture_credit <= rs_credit;
    end
  end

  for (genvar p = 0; p < BANKS; p++) begin : g_capture
    logic capture_clk;
    logic [5:0] slot_q;
    logic hit_q;
    logic parity_error_q;
    logic [7:0] smask_q;
    response_context_t context_q;
    record_t entry_q;

    mfib_icg u_capture_icg (
      .clk(clk),
      .enable(rs_valid[p]),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      slot_q <= rs_slot[p];
      hit_q <= rs_hit[p];
      parity_error_q <= rs_parity_error[p];
      smask_q <= rs_smask[p];
      context_q <= context_select[p];
      entry_q.pointer <= rs_data[p][19:0];
      entry_q.iif <= rs_data[p][31:20];
      entry_q.way <= rs_way[p];
      entry_q.rpf_fail <= rs_rpf_fail[p];
    end

    assign capture_slot[p] = slot_q;
    assign capture_hit[p] = hit_q;
    assign capture_parity_error[p] = parity_error_q;
    assign capture_smask[p] = smask_q;
    assign capture_context[p] = context_q;
    assign capture_entry[p] = entry_q;
  end

  always_comb begin
    for (int p = 0; p < BANKS; p++) begin
      capture_decode[p] = '0;
      capture_decode[p][capture_slot[p]] = capture_valid[p];
    end
  end

  // DECISION
  decision_t [3:0] decision;
  logic [3:0][3:0] target;                  // port p continues at bank b

  for (genvar p = 0; p < BANKS; p++) begin : g_decide
    mfib_seq_decide #(
      .PORT(2'(p))
    ) u_decide (
      .hit(capture_hit[p]),
      .parity_error(capture_parity_error[p]),
      .smask(capture_smask[p]),
      .context_in(capture_context[p]),
      .decision(decision[p])
    );
  end

  always_comb begin
    for (int p = 0; p < BANKS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        target[p][b] = capture_valid[p] & decision[p].ready[b];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < BANKS; p++) begin
        slot_arrive[s][p] = capture_decode[p][s];
      end
    end
  end

  // AGE OF RETURNING SLOTS
  logic [3:0][63:0] older_than_return;
  logic [3:0][63:0] below_return;
  logic [3:0][5:0] return_age;
  logic [3:0][3:0] return_older;            // port q holds an older slot than port p

  always_comb begin
    for (int p = 0; p < BANKS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        below_return[p][s] = 6'(s) < capture_slot[p];
      end
      if (head <= capture_slot[p]) begin
        older_than_return[p] = from_oldest & below_return[p];
      end else begin
        older_than_return[p] = from_oldest | below_return[p];
      end
      return_age[p] = capture_slot[p] - head;
    end
  end

  always_comb begin
    for (int p = 0; p < BANKS; p++) begin
      for (int q = 0; q < BANKS; q++) begin
        return_older[p][q] = return_age[q] < return_age[p];
      end
    end
  end

  // ISSUE ARBITRATION
  logic [3:0][63:0] stage_one_hot;
  logic [3:0][5:0] stage_slot;
  logic [3:0][63:0] request;
  logic [3:0] pick_any;
  logic [3:0][63:0] pick_grant;
  logic [3:0][5:0] pick_index;
  logic [3:0][3:0] eligible;                // [b][p]
  logic [3:0][3:0] winner;                  // [b][p]
  logic [3:0] issue_return;
  logic [3:0] issue;
  logic [3:0][5:0] issue_slot;
  logic [3:0] return_issued;                // the returning slot on port p takes an issue

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        request[b][s] = slot_ready[s][b] & ~staged[s];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_pick
    mfib_seq_pick u_pick (
      .request(request[b]),
      .from_oldest(from_oldest),
      .any(pick_any[b]),
      .grant(pick_grant[b]),
      .index(pick_index[b])
    );
  end

  // A returning slot takes the port in its decision clock when no waiting slot for that
  // bank is older, and the oldest of several such returning slots wins.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < BANKS; p++) begin
        eligible[b][p] = target[p][b] & ~|(request[b] & older_than_return[p]);
      end
      for (int p = 0; p < BANKS; p++) begin
        winner[b][p] = eligible[b][p];
        for (int q = 0; q < BANKS; q++) begin
          if (q != p) begin
            winner[b][p] = winner[b][p] & ~(eligible[b][q] & return_older[p][q]);
          end
        end
      end
      issue_return[b] = |eligible[b];
      issue[b] = (issue_return[b] | pick_any[b]) & credit_one[b];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      issue_slot[b] = '0;
      for (int p = 0; p < BANKS; p++) begin
        issue_slot[b] = issue_slot[b] | ({6{winner[b][p]}} & capture_slot[p]);
      end
      if (!issue_return[b]) begin
        issue_slot[b] = pick_index[b];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < BANKS; p++) begin
      return_issued[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        return_issued[p] = return_issued[p] | (winner[b][p] & issue[b]);
      end
    end
  end

  // LAUNCH STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= issue;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_stage
    logic stage_clk;
    logic [5:0] slot_q;

    mfib_icg u_stage_icg (
      .clk(clk),
      .enable(issue[b]),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      slot_q <= issue_slot[b];
    end

    assign stage_slot[b] = slot_q;
  end

  // A slot waits for one bank at a time and keeps that ready bit until it launches, so a
  // staged bit for each slot, with its ready bits, tells each stage which slot it holds.
  logic staged_clk;
  logic [63:0] staged_next;

  always_comb begin
    staged_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      staged_next = staged_next | ({64{issue[b] & ~issue_return[b]}} & pick_grant[b]);
    end
    for (int p = 0; p < BANKS; p++) begin
      staged_next = staged_next | ({64{return_issued[p]}} & capture_decode[p]);
    end
  end

  // Cleared in the clock after a launch, so the gate opens for that clock too.
  mfib_icg u_staged_icg (
    .clk(clk),
    .enable(|issue | |stage_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (rst) begin
      staged <= '0;
    end else begin
      staged <= staged_next;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        stage_one_hot[b][s] = staged[s] & slot_ready[s][b];
      end
    end
  end

  // KEY AND TAG REGISTER FILES
  logic [3:0][63:0] key_low;                // {group, source}
  logic [3:0][63:0] key_high;               // {gpass, gbank, vrf, iif} in bits 47:0
  logic [63:0] tag_word;
  logic key_write;
  logic tag_read;
  logic [5:0] tag_address;
  logic [63:0] bist_wdata;
  logic [8:0] bist_mismatch;

  assign key_write = lk_valid & has_group;
  assign bist_wdata = {64{bist_wbit}};

  for (genvar b = 0; b < BANKS; b++) begin : g_keys
    mfib_rf_64x64 u_key_low (
      .clk(clk),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .ren(issue[b]),
      .raddr(issue_slot[b]),
      .rdata(key_low[b]),
      .wen(key_write),
      .waddr(tail),
      .wdata({lk_group, lk_source}),
      .wmask({64{1'b1}}),
      .bist_sel(bist_sel),
      .bist_ren(bist_ren),
      .bist_raddr(bist_raddr),
      .bist_wen(bist_wen),
      .bist_waddr(bist_waddr),
      .bist_wdata(bist_wdata)
    );

    mfib_rf_64x64 u_key_high (
      .clk(clk),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .ren(issue[b]),
      .raddr(issue_slot[b]),
      .rdata(key_high[b]),
      .wen(key_write),
      .waddr(tail),
      .wdata({16'd0, lk_gpass, lk_gbank, lk_vrf, lk_iif}),
      .wmask({{16{1'b0}}, {48{1'b1}}}),
      .bist_sel(bist_sel),
      .bist_ren(bist_ren),
      .bist_raddr(bist_raddr),
      .bist_wen(bist_wen),
      .bist_waddr(bist_waddr),
      .bist_wdata(bist_wdata)
    );

    assign bist_mismatch[2 * b] = bist_expect ? ~&key_low[b] : |key_low[b];
    assign bist_mismatch[2 * b + 1] = bist_expect ? ~&key_high[b] : |key_high[b];
  end

  mfib_rf_64x64 u_tags (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ren(tag_read),
    .raddr(tag_address),
    .rdata(tag_word),
    .wen(lk_valid),
    .waddr(tail),
    .wdata({4'd0, lk_vrf, lk_group, lk_tag}),
    .wmask({{4{1'b0}}, {60{1'b1}}}),
    .bist_sel(bist_sel),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata)
  );

  // BIST COMPARE
  assign bist_mismatch[8] = bist_expect ? ~&tag_word : |tag_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_error <= 1'b0;
    end else begin
      bist_error <= bist_check & |bist_mismatch;
    end
  end

  // LAUNCH REGISTERS
  issue_t [3:0] stage_issue;
  logic [3:0][31:0] stage_group_mask;
  logic [3:0][31:0] stage_source_mask;
  logic [3:0][7:0] following_group;
  logic [3:0][1:0] following_bank;

  // The group candidates and their banks come with the key, so each stage finds the
  // candidate after the one it launches, for the slot to take on a miss.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        following_group[b][i] = key_high[b][40 + i] & (3'(i) > stage_issue[b].gidx);
      end
      following_bank[b] = select_part(lowest_one(following_group[b]), key_high[b][39:24]);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stage_issue[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        stage_issue[b] = stage_issue[b] | ({$bits(issue_t){stage_one_hot[b][s]}} & slot_issue[s]);
      end
      stage_group_mask[b] = prefix_mask(glen[stage_issue[b].gidx]);
      stage_source_mask[b] = prefix_mask(slen[stage_issue[b].sidx]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bk_valid <= '0;
    end else begin
      bk_valid <= stage_valid | bypass;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_launch
    logic launch_clk;
    logic kind_q;
    logic [5:0] slot_q;
    logic [11:0] vrf_q;
    logic [11:0] iif_q;
    logic [31:0] group_q;
    logic [31:0] source_q;
    logic [2:0] gidx_q;
    logic [2:0] sidx_q;

    mfib_icg u_launch_icg (
      .clk(clk),
      .enable(stage_valid[b] | bypass[b]),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(launch_clk)
    );

    always_ff @(posedge launch_clk) begin
      if (stage_valid[b]) begin
        kind_q <= stage_issue[b].kind;
        slot_q <= stage_slot[b];
        vrf_q <= key_high[b][23:12];
        iif_q <= key_high[b][11:0];
        group_q <= key_low[b][63:32] & stage_group_mask[b];
        source_q <= key_low[b][31:0] & stage_source_mask[b] & {32{stage_issue[b].kind == KIND_SOURCE_GROUP}};
        gidx_q <= stage_issue[b].gidx;
        sidx_q <= (stage_issue[b].kind == KIND_SOURCE_GROUP) ? stage_issue[b].sidx : 3'd0;
      end else begin
        kind_q <= KIND_GROUP;
        slot_q <= tail;
        vrf_q <= lk_vrf;
        iif_q <= lk_iif;
        group_q <= lk_group & prefix_mask(glen[first_gidx]);
        source_q <= '0;
        gidx_q <= first_gidx;
        sidx_q <= '0;
      end
    end

    assign bk_kind[b] = kind_q;
    assign bk_slot[b] = slot_q;
    assign bk_vrf[b] = vrf_q;
    assign bk_iif[b] = iif_q;
    assign bk_group[b] = group_q;
    assign bk_source[b] = source_q;
    assign bk_gidx[b] = gidx_q;
    assign bk_sidx[b] = sidx_q;
  end

  // Wake covers every bank that the lookup in this clock could bypass to, a superset.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bk_wake[b] = stage_valid[b] | alloc_wake[b];
    end
  end

  // BANK CREDITS
  // Credits taken in a clock are subtracted in the next one, to keep the deep issue decision
  // away from the counter. Returned credits are counted one clock late, which only delays them.
  logic [3:0][BANK_CREDIT_BITS-1:0] bank_credits;
  logic [3:0][1:0] bank_taken;              // credits taken in the previous clock
  logic [3:0][BANK_CREDIT_BITS-1:0] bank_available;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_available[b] = bank_credits[b] - BANK_CREDIT_BITS'(bank_taken[b]);
      credit_one[b] = bank_available[b] != '0;
      credit_two[b] = bank_available[b] > BANK_CREDIT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_credits <= {BANKS{BANK_CREDIT_BITS'(BANK_QUEUE_DEPTH)}};
      bank_taken <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_credits[b] <= bank_available[b] + BANK_CREDIT_BITS'(capture_credit[b]);
        bank_taken[b] <= 2'(issue[b]) + 2'(bypass[b]);
      end
    end
  end

  // RETIRE REGISTER
  logic retire_aging_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_aging <= 1'b0;
    end else begin
      retire_aging <= retire & head_star;
    end
  end

  mfib_icg u_retire_aging_icg (
    .clk(clk),
    .enable(retire & head_star),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(retire_aging_clk)
  );

  always_ff @(posedge retire_aging_clk) begin
    retire_bank <= head_aging.bank;
    retire_vrf <= tag_word[59:48];
    retire_group <= tag_word[47:16];
    retire_gidx <= head_aging.gidx;
    retire_way <= head_aging.way;
    retire_rpf_fail <= head_aging.rpf_fail;
  end

  // UPDATE BUCKET
  // The lengths change only at idle, so the mask read here is the one that the lookup used.
  logic [31:0] retire_masked_group;
  logic [7:0] retire_bucket;

  assign retire_masked_group = retire_group & prefix_mask(glen[retire_gidx]);

  mfib_bank_bucket u_update_bucket (
    .kind(KIND_GROUP),
    .vrf(retire_vrf),
    .group(retire_masked_group),
    .gidx(retire_gidx),
    .source(32'd0),
    .sidx(3'd0),
    .bucket(retire_bucket)
  );

  // UPDATE REGISTER
  // One bus serves all four banks, since retire gives at most one update a clock.
  logic [3:0] update_valid;
  logic update_clk;
  logic [7:0] update_bucket;
  logic [2:0] update_way;
  logic update_rpf_fail;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= '0;
    end else begin
      update_valid <= {BANKS{retire_aging}} & (4'(1) << retire_bank);
    end
  end

  mfib_icg u_update_icg (
    .clk(clk),
    .enable(retire_aging),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_bucket <= retire_bucket;
    update_way <= retire_way;
    update_rpf_fail <= retire_rpf_fail;
  end

  assign upd_valid = update_valid;
  assign upd_bucket = update_bucket;
  assign upd_way = update_way;
  assign upd_rpf_fail = update_rpf_fail;

  // UPDATE CREDITS
  // The stop flag is the registered test of the count's next value, so retire reads a flop.
  logic [3:0][UPDATE_CREDIT_BITS-1:0] aging_credits;
  logic [3:0][UPDATE_CREDIT_BITS-1:0] aging_credits_next;
  logic [3:0] aging_spend;
  logic [3:0] aging_stop;
  logic aging_credit_clk;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      aging_spend[b] = retire & head_star & (head_aging.bank == 2'(b));
      aging_credits_next[b] = aging_credits[b] - UPDATE_CREDIT_BITS'(aging_spend[b]) + UPDATE_CREDIT_BITS'(upd_credit[b]);
    end
  end

  mfib_icg u_aging_credit_icg (
    .clk(clk),
    .enable((retire & head_star) | (|upd_credit)),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(aging_credit_clk)
  );

  always_ff @(posedge aging_credit_clk) begin
    if (rst) begin
      aging_credits <= {BANKS{UPDATE_CREDIT_BITS'(UPDATE_QUEUE_DEPTH)}};
      aging_stop <= '0;
    end else begin
      aging_credits <= aging_credits_next;
      for (int b = 0; b < BANKS; b++) begin
        aging_stop[b] <= aging_credits_next[b] == '0;
      end
    end
  end

  // RETIRE
  logic head_resolved;
  logic head_done;
  outcome_t head_outcome;
  logic [RESULT_CREDIT_BITS-1:0] result_credits;
  logic result_credits_top;
  logic tag_loaded;
  logic hit_code;

  always_comb begin
    head_resolved = 1'b0;
    head_outcome = '0;
    head_aging = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_resolved = head_resolved | (head_one_hot[s] & slot_resolved[s]);
      head_outcome = head_outcome | ({$bits(outcome_t){head_one_hot[s]}} & slot_outcome[s]);
      head_aging = head_aging | ({$bits(aging_t){head_one_hot[s]}} & slot_aging[s]);
    end
  end

  assign head_done = head_busy & head_resolved;
  assign head_star = head_aging.star;

  // A receiver may grant more credits than the count holds. The count stops
  // at its top and drops the rest, which still covers every slot.
  assign result_credits_top = result_credits == '1;

  // A (*,G) lookup waits while its bank has no update credit.
  assign retire = head_done & tag_loaded & (result_credits != '0) & ~(head_star & aging_stop[head_aging.bank]);
  assign hit_code = head_outcome.status[1] ^ head_outcome.status[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      result_credits <= '0;
      ret_valid <= 1'b0;
    end else begin
      result_credits <= result_credits + RESULT_CREDIT_BITS'(credit_pulse & ~result_credits_top) - RESULT_CREDIT_BITS'(retire);
      ret_valid <= retire;
    end
  end

  logic retire_clk;

  mfib_icg u_retire_icg (
    .clk(clk),
    .enable(retire),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    ret_tag <= tag_word[15:0];
    ret_pointer <= head_outcome.pointer & {20{hit_code}};
    ret_iif <= head_outcome.iif & {12{hit_code}};
    ret_status <= head_outcome.status;
  end

  // TAG PREFETCH
  // The tag register file output holds the tag of the head slot. A slot written in this
  // clock reads back old data, so its tag is read in a later clock.
  logic next_busy;
  logic head_written;
  logic [63:0] next_one_hot;

  assign next_one_hot = {head_one_hot[62:0], head_one_hot[63]};

  // Slots from the oldest up to the tail are in use.
  assign head_busy = (head != tail) | in_use[6];
  assign next_busy = (head + 6'd1 != tail) | in_use[6];
  assign head_written = lk_valid & (tail == head);

  always_comb begin
    if (retire) begin
      tag_read = next_busy;
      tag_address = head + 6'd1;
    end else begin
      tag_read = ~tag_loaded & head_busy;
      tag_address = head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_loaded <= 1'b0;
    end else if (retire) begin
      tag_loaded <= next_busy;
    end else if (!tag_loaded) begin
      tag_loaded <= head_busy;
    end else if (head_written) begin
      tag_loaded <= 1'b0;
    end
  end

  // POINTER UPDATE
  // A slot is released at its retire. The release flag only returns the ingress credit.
  logic head_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      in_use <= '0;
      slot_release <= 1'b0;
    end else begin
      if (lk_valid) begin
        tail <= tail + 6'd1;
      end
      in_use <= in_use + 7'(lk_valid) - 7'(retire);
      slot_release <= retire;
    end
  end

  mfib_icg u_head_icg (
    .clk(clk),
    .enable(retire),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head <= '0;
      head_one_hot <= 64'd1;
      from_oldest <= '1;
    end else begin
      head <= head + 6'd1;
      head_one_hot <= next_one_hot;
      if (head == 6'd63) begin
        from_oldest <= '1;
      end else begin
        from_oldest <= from_oldest & ~head_one_hot;
      end
    end
  end

  assign slot_free = ~in_use[6];

  // IDLE
  // Idle also waits for every bank credit and every update credit, so that each update has
  // written its bits, and then for DRAIN_CLOCKS more.
  localparam logic [2:0] DRAIN_CLOCKS = 3'd4;
  logic settled;
  logic [2:0] drain_count;
  logic drain_clk;
  logic [3:0] credits_home;
  logic [3:0] aging_credits_home;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credits_home[b] = (bank_credits[b] == BANK_CREDIT_BITS'(BANK_QUEUE_DEPTH)) & (bank_taken[b] == '0);
      aging_credits_home[b] = aging_credits[b] == UPDATE_CREDIT_BITS'(UPDATE_QUEUE_DEPTH);
    end
  end

  assign settled = (in_use == '0) & ~lk_valid & alloc_empty & ~retire_aging & ~|update_valid & (&credits_home) & (&aging_credits_home);

  mfib_icg u_drain_icg (
    .clk(clk),
    .enable(settled ? (drain_count != DRAIN_CLOCKS) : (drain_count != '0)),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (rst || !settled) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_count + 3'd1;
    end
  end

  assign idle = drain_count == DRAIN_CLOCKS;

  // GROUP GATES
  // The slot gates of each group of eight slots hang on a group gate. Its enable comes from a
  // register on the ungated clock, held one clock longer, so that it is no logic path from the slots.
  logic [7:0] group_on;
  logic [7:0] group_was_on;
  logic [7:0] group_next;
  logic [7:0] group_in_use;
  logic [7:0] group_clk;
  logic [5:0] tail_next;

  assign tail_next = tail + 6'(lk_valid);

  always_comb begin
    for (int g = 0; g < SLOTS / 8; g++) begin
      group_in_use[g] = (in_use != '0) & ((head[5:3] == 3'(g)) | ({1'b0, 6'(8 * g) - head} < in_use));
      group_next[g] = (lk_next & (tail_next[5:3] == 3'(g))) | group_in_use[g];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_on <= '1;
      group_was_on <= '1;
    end else begin
      group_on <= group_next;
      group_was_on <= group_on;
    end
  end

  for (genvar g = 0; g < SLOTS / 8; g++) begin : g_group
    mfib_icg u_group_icg (
      .clk(clk),
      .enable(group_on[g] | group_was_on[g]),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(group_clk[g])
    );
  end

  // SLOTS
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    mfib_seq_slot u_slot (
      .clk(group_clk[s / 8]),
      .rst(rst),
      .scan_en(scan_en),
      .allocate(slot_allocate[s]),
      .allocation(allocation),
      .arrive(slot_arrive[s]),
      .decision(decision),
      .entry(capture_entry),
      .launch(staged[s]),
      .following_bank(following_bank),
      .ready(slot_ready[s]),
      .resolved(slot_resolved[s]),
      .outstanding(slot_outstanding[s]),
      .context_out(slot_context[s]),
      .issue(slot_issue[s]),
      .outcome(slot_outcome[s]),
      .aging(slot_aging[s])
    );
  end

  // ASSERTIONS
  logic [8:0] rf_enable;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rf_enable[2 * b] = issue[b] | key_write;
      rf_enable[2 * b + 1] = issue[b] | key_write;
    end
    rf_enable[8] = tag_read | lk_valid;
  end

  // ASSERTION ENABLE
  // The checks start after eight clocks of reset, because the state before a reset is arbitrary and a
  // random start can give the reset synchronizers a few clocks of false reset. Assertions alone read these.
  logic [2:0] reset_clocks = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_clocks <= '0;
    end else if (reset_clocks != 3'd7) begin
      reset_clocks <= reset_clocks + 3'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) (idle & ~lk_valid) |-> (rf_enable == '0))
    else $error("register file enabled while idle");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) retire |-> (result_credits != '0))
    else $error("result retired without a credit");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) result_credits_top & ~retire |=> result_credits_top)
    else $error("result credit count wrapped");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) lk_valid |-> ~in_use[6])
    else $error("lookup allocated to a busy slot");

  for (genvar s = 0; s < SLOTS; s++) begin : g_group_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
                     (slot_allocate[s] | (|slot_arrive[s]) | staged[s]) |-> group_on[s / 8])
      else $error("slot gate enabled while its group gate is off");
  end

  for (genvar p = 0; p < BANKS; p++) begin : g_response_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) capture_valid[p] |-> slot_outstanding[capture_slot[p]])
      else $error("response for a slot without a probe out");
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) bank_credits[b] <= BANK_CREDIT_BITS'(BANK_QUEUE_DEPTH))
      else $error("bank credits above the queue depth");
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) bk_valid[b] |-> $past(bk_wake[b]))
      else $error("probe without wake in the clock before");
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(stage_valid[b] & bypass[b]))
      else $error("two launches on one launch register");
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) aging_credits[b] <= UPDATE_CREDIT_BITS'(UPDATE_QUEUE_DEPTH))
      else $error("update credits above the queue depth");
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) aging_spend[b] |-> (aging_credits[b] != '0))
      else $error("(*,G) lookup retired without an update credit");
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) aging_stop[b] == (aging_credits[b] == '0))
      else $error("update stop flag differs from its count");
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) $onehot0(update_valid))
    else $error("more than one update in one clock");

endmodule
