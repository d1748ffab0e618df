// Traffic trace of the lookups, probes and bank traffic, bound into the top beside the bench.

// Clock N is the rising edge of clk that samples a value, counted from the first edge of the
// measured window (mfib_tb.env.window_start), so warm-up clocks are negative. Every signal is read
// a quarter period after the falling edge, when it holds what the next rising edge samples.
//
// Lookups, one line each in acceptance order:
//   accept   req_valid and req_ready at the edge, the bench's acceptance clock
//   alloc    the sequencer takes the lookup into its tail slot (lk_valid)
//   retire   the sequencer retires the head slot (retire), one edge before ret_valid
//   launch   the bank's launch register holds the probe (bk_valid), as the link samples it
//   capture  the response reaches the sequencer's capture register (rs_valid)
//   update   the bank of a (*,G) lookup's aging update, and the edge at which the update register holds it
// Aging updates carry no slot, so each bank's updates are matched to the lookups in retire order.
//
// Events, one line each:
//   ingress_accept, ingress_refuse  req_valid high with req_ready high or low
//   ingress_idle                    req_valid low after reset (detail: req_ready)
//   cfg_load, cfg_table_write, cfg_table_read, cfg_aging_read, cfg_aging_clear
//                                   bank_cfg_valid on the link's bank side (detail: index/way/word)
//   filter_write, filter_read       the head's filter access (detail: filter/index)
//   length_write                    the length registers load (bank -1)
//   hold                            the ingress is held for a length write or the BIST (detail: length or bist)
//   aging_launch                    an update in the update register (detail: sequence number)
//   aging_write                     a bank's update queue writes its head into the aging memory (detail: bucket/way)
//   aging_hold                      a bank leaves an issue clock empty for a waiting update
//   no_credit                       a slot is ready for the bank but its port has no credit (detail: ready slots)
//   retire_wait                     the head is resolved but not retired (detail: result_credit, aging_full or tag,
//                                   bank: the bank whose update credits are spent)
//   window_full                     all 64 slots are in use (detail: oldest sequence number)

module mfib_trace_monitor
  import mfib_pkg::*;
(
  input logic clk
);

  localparam int MAX_LOOKUPS = 65536;

  typedef struct {
    longint tag;
    longint accept;
    longint alloc;
    longint retire;
    int     status;
    int     probes;
    int     bank [MAX_PROBES];
    int     kind [MAX_PROBES];
    longint launch [MAX_PROBES];
    longint capture [MAX_PROBES];
    int     update_bank;
    longint update_launch;
    int     group_probe;               // the last group probe: its bank, bucket and the way of its response
    int     group_bank;
    logic [7:0] group_bucket;
    int     group_way;
  } lookup_t;

  typedef struct {
    longint edge_number;
    string  name;
    int     bank;
    string  detail;
  } event_t;

  localparam longint NONE = -(64'sd1 << 62);

  string   prefix;
  bit      enabled;
  lookup_t lookups [$];
  event_t  events [$];
  int      tag_seq [int][$];           // sequence numbers by tag, in acceptance order
  int      slot_seq [SLOTS];
  int      update_seq [BANKS][$];      // retired (*,G) lookups whose update has not launched
  int      update_checks;
  int      update_misses;

  initial enabled = $value$plusargs("trace=%s", prefix);

  function automatic void add_event(longint edge_number, string name, int bank, string detail = "");
    event_t item;
    item.edge_number = edge_number;
    item.name = name;
    item.bank = bank;
    item.detail = detail;
    events.push_back(item);
  endfunction

  function automatic string config_name(logic [2:0] op);
    case (op)
      CFG_LOAD: return "cfg_load";
      CFG_TABLE_WRITE: return "cfg_table_write";
      CFG_TABLE_READ: return "cfg_table_read";
      CFG_AGING_READ: return "cfg_aging_read";
      CFG_AGING_CLEAR: return "cfg_aging_clear";
      default: return $sformatf("cfg_op%0d", op);
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_GROUP: return "group";
      KIND_SOURCE_GROUP: return "source_group";
      default: return "unknown";
    endcase
  endfunction

  // An update must name the bank, bucket and way that the lookup's last group probe found; the bucket is
  // hashed here from the probe's key on the link with the reference model's matrix.
  function automatic void check_update(int seq, int bank);
    update_checks++;
    if (lookups[seq].group_probe < 0 || lookups[seq].group_bank != bank
        || mfib.u_sequencer.update_bucket != lookups[seq].group_bucket
        || int'(mfib.u_sequencer.update_way) != lookups[seq].group_way) begin
      update_misses++;
      $display("ERROR trace: update of lookup %0d at bank %0d names bucket %0d way %0d, its group probe bank %0d bucket %0d way %0d",
               seq, bank, mfib.u_sequencer.update_bucket, mfib.u_sequencer.update_way, lookups[seq].group_bank,
               lookups[seq].group_bucket, lookups[seq].group_way);
    end
  endfunction

  function automatic void bank_update(int bank, logic write, logic hold, logic [7:0] bucket, logic [2:0] way);
    if (write) add_event(edge_number, "aging_write", bank, $sformatf("%0d/%0d", bucket, way));
    if (hold) add_event(edge_number, "aging_hold", bank);
  endfunction

  function automatic string result_name(int status);
    case (status[1:0])
      CODE_NO_ROUTE: return "no_route";
      CODE_STAR_G: return "star_g";
      CODE_SOURCE_GROUP: return "source_group";
      default: return "slow_path";
    endcase
  endfunction

  // SAMPLING
  longint edge_number;

  always @(negedge clk) begin
    #(mfib_tb.clk_period / 4);
    if (enabled && mfib_tb.env != null) begin
      edge_number = mfib_tb.env.cycle + 1;
      sample();
    end
  end

  function automatic void sample();
    lookup_t item;
    int seq;
    int ready;

    if (mfib.rst) begin
      foreach (slot_seq[s]) slot_seq[s] = -1;
      tag_seq.delete();
      for (int b = 0; b < BANKS; b++) update_seq[b].delete();
      return;
    end

    // INGRESS
    if (mfib.req_valid === 1'b1 && mfib.req_ready === 1'b1) begin
      item = '{default: 0};
      item.tag = mfib.req_tag;
      item.accept = edge_number;
      item.alloc = NONE;
      item.retire = NONE;
      item.update_bank = -1;
      item.update_launch = NONE;
      item.group_probe = -1;
      tag_seq[int'(mfib.req_tag)].push_back(lookups.size());
      lookups.push_back(item);
      add_event(edge_number, "ingress_accept", -1);
    end else if (mfib.req_valid === 1'b1) begin
      add_event(edge_number, "ingress_refuse", -1);
    end else begin
      add_event(edge_number, "ingress_idle", -1, $sformatf("%b", mfib.req_ready));
    end

    // ALLOCATION
    if (mfib.u_sequencer.lk_valid) begin
      seq = -1;
      if (tag_seq.exists(int'(mfib.u_sequencer.lk_tag)) && tag_seq[int'(mfib.u_sequencer.lk_tag)].size() != 0)
        seq = tag_seq[int'(mfib.u_sequencer.lk_tag)].pop_front();
      if (seq < 0) $error("trace: allocation of tag %0h that was never accepted", mfib.u_sequencer.lk_tag);
      else lookups[seq].alloc = edge_number;
      slot_seq[mfib.u_sequencer.tail] = seq;
    end

    // LAUNCHES AND CAPTURES
    for (int b = 0; b < BANKS; b++) begin
      if (mfib.u_sequencer.update_valid[b]) begin
        seq = update_seq[b].size() != 0 ? update_seq[b].pop_front() : -1;
        if (seq < 0) $error("trace: aging update at bank %0d with no (*,G) retire before it", b);
        else begin
          lookups[seq].update_launch = edge_number;
          check_update(seq, b);
        end
        add_event(edge_number, "aging_launch", b, $sformatf("%0d", seq));
      end
      if (mfib.bk_valid[b]) begin
        seq = slot_seq[mfib.bk_slot[b]];
        if (seq < 0 || lookups[seq].probes == MAX_PROBES) begin
          $error("trace: probe of slot %0d at bank %0d has no lookup", mfib.bk_slot[b], b);
        end else begin
          lookups[seq].bank[lookups[seq].probes] = b;
          lookups[seq].kind[lookups[seq].probes] = mfib.bk_kind[b];
          if (mfib.bk_kind[b] == KIND_GROUP) begin
            lookups[seq].group_probe = lookups[seq].probes;
            lookups[seq].group_bank = b;
            lookups[seq].group_bucket = mfib_model_pkg::bucket_hash(0, mfib.bk_vrf[b], mfib.bk_group[b],
                                                                    int'(mfib.bk_gidx[b]), 32'h0, 0);
          end
          lookups[seq].launch[lookups[seq].probes] = edge_number;
          lookups[seq].capture[lookups[seq].probes] = NONE;
          lookups[seq].probes++;
        end
      end
      if (mfib.rs_valid[b]) begin
        seq = slot_seq[mfib.rs_slot[b]];
        ready = 0;
        if (seq >= 0) begin
          for (int p = 0; p < lookups[seq].probes; p++) begin
            if (lookups[seq].bank[p] == b && lookups[seq].capture[p] == NONE && !ready) begin
              lookups[seq].capture[p] = edge_number;
              if (p == lookups[seq].group_probe) lookups[seq].group_way = int'(mfib.rs_way[b]);
              ready = 1;
            end
          end
        end
        if (!ready) $error("trace: response of slot %0d at bank %0d has no probe", mfib.rs_slot[b], b);
      end
    end

    // RETIRE
    if (mfib.u_sequencer.retire) begin
      seq = slot_seq[mfib.u_sequencer.head];
      if (seq < 0) begin
        $error("trace: retire of slot %0d with no lookup", mfib.u_sequencer.head);
      end else begin
        lookups[seq].retire = edge_number;
        lookups[seq].status = mfib.u_sequencer.head_outcome.status;
        if (mfib.u_sequencer.head_aging.star) begin
          lookups[seq].update_bank = mfib.u_sequencer.head_aging.bank;
          update_seq[mfib.u_sequencer.head_aging.bank].push_back(seq);
        end
      end
      slot_seq[mfib.u_sequencer.head] = -1;
    end else if (mfib.u_sequencer.head_done) begin
      if (!mfib.u_sequencer.tag_loaded) add_event(edge_number, "retire_wait", -1, "tag");
      else if (mfib.u_sequencer.result_credits == '0) add_event(edge_number, "retire_wait", -1, "result_credit");
      else add_event(edge_number, "retire_wait", mfib.u_sequencer.head_aging.bank, "aging_full");
    end
    if (mfib.u_sequencer.in_use[6]) add_event(edge_number, "window_full", -1, $sformatf("%0d", slot_seq[mfib.u_sequencer.head]));

    // ISSUE PORTS
    for (int b = 0; b < BANKS; b++) begin
      if ((mfib.u_sequencer.pick_any[b] || mfib.u_sequencer.issue_return[b]) && !mfib.u_sequencer.credit_one[b])
        add_event(edge_number, "no_credit", b, $sformatf("%0d", $countones(mfib.u_sequencer.request[b])));
    end

    // UPDATE WRITES
    bank_update(0, mfib.u_bank0.update_write, mfib.u_bank0.u_update.hold_issue, mfib.u_bank0.u_update.head_bucket,
                mfib.u_bank0.u_update.head_way);
    bank_update(1, mfib.u_bank1.update_write, mfib.u_bank1.u_update.hold_issue, mfib.u_bank1.u_update.head_bucket,
                mfib.u_bank1.u_update.head_way);
    bank_update(2, mfib.u_bank2.update_write, mfib.u_bank2.u_update.hold_issue, mfib.u_bank2.u_update.head_bucket,
                mfib.u_bank2.u_update.head_way);
    bank_update(3, mfib.u_bank3.update_write, mfib.u_bank3.u_update.hold_issue, mfib.u_bank3.u_update.head_bucket,
                mfib.u_bank3.u_update.head_way);

    // CONFIGURATION
    for (int b = 0; b < BANKS; b++) begin
      if (mfib.bank_cfg_valid[b])
        add_event(edge_number, config_name(mfib.bank_cfg_op[b]), b,
                  $sformatf("%0d/%0d/%0d", mfib.bank_cfg_index[b], mfib.bank_cfg_way[b], mfib.bank_cfg_word[b]));
    end
    if (mfib.filt_valid) add_event(edge_number, mfib.filt_write ? "filter_write" : "filter_read", -1,
                              $sformatf("%0d/%0d", mfib.filt_num, mfib.filt_index));
    if (mfib.u_config.length_write) add_event(edge_number, "length_write", -1);
    if (mfib.hold) add_event(edge_number, "hold", -1, mfib.u_config.length_hold ? "length" : "bist");
  endfunction

  // FILES
  function automatic string phase(longint clock, longint window_clocks);
    if (clock < 0) return "warmup";
    if (clock < window_clocks) return "window";
    return "after";
  endfunction

  function automatic string clock_text(longint edge_number, longint start);
    return edge_number == NONE ? "" : $sformatf("%0d", edge_number - start);
  endfunction

  final begin
    if (enabled) $display("INFO trace: %0d updates checked against their group probes, %0d wrong", update_checks,
                          update_misses);
    int fd;
    longint start;
    longint clocks;
    string banks, kinds, launches, captures;

    if (enabled) begin
      start = mfib_tb.env.window_start;
      clocks = mfib_tb.env.window_end - start;

      fd = $fopen({prefix, ".lookups.csv"}, "w");
      $fwrite(fd, "seq,tag,phase,accept,alloc,retire,result,status,probes,banks,probe_kinds,probe_launch,");
      $fwrite(fd, "probe_capture,update_bank,update_launch\n");
      foreach (lookups[n]) begin
        banks = "";
        kinds = "";
        launches = "";
        captures = "";
        for (int p = 0; p < lookups[n].probes; p++) begin
          banks = {banks, p == 0 ? "" : " ", $sformatf("%0d", lookups[n].bank[p])};
          kinds = {kinds, p == 0 ? "" : " ", kind_name(lookups[n].kind[p])};
          launches = {launches, p == 0 ? "" : " ", clock_text(lookups[n].launch[p], start)};
          captures = {captures, p == 0 ? "" : " ", clock_text(lookups[n].capture[p], start)};
        end
        $fwrite(fd, "%0d,%0d,%s,%s,%s,%s,%s,%0d,%0d,%s,%s,%s,%s,%0d,%s\n", n, lookups[n].tag,
                phase(lookups[n].accept - start, clocks), clock_text(lookups[n].accept, start),
                clock_text(lookups[n].alloc, start), clock_text(lookups[n].retire, start),
                lookups[n].retire == NONE ? "" : result_name(lookups[n].status), lookups[n].status,
                lookups[n].probes, banks, kinds, launches, captures, lookups[n].update_bank,
                clock_text(lookups[n].update_launch, start));
      end
      $fclose(fd);

      fd = $fopen({prefix, ".events.csv"}, "w");
      $fwrite(fd, "clock,phase,event,bank,detail\n");
      foreach (events[n]) begin
        $fwrite(fd, "%0d,%s,%s,%0d,%s\n", events[n].edge_number - start, phase(events[n].edge_number - start, clocks),
                events[n].name, events[n].bank, events[n].detail);
      end
      $fclose(fd);
      $display("INFO trace: %0d lookups and %0d events written to %s.*.csv, window start at edge %0d", lookups.size(),
               events.size(), prefix, start);
    end
  end

endmodule

bind mfib mfib_trace_monitor trace (.clk(clk));
