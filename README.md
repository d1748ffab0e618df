# Heiferix-MFIB

Heiferix-MFIB is the multicast (S,G) route lookup of one 800 Gb/s pipe of a
router ASIC, on ASAP7 at 1.190 GHz. It takes one request a clock, masks it to
eight group and eight source prefix lengths, screens the sixteen candidates
with blocked Bloom filters, probes a four-bank hash table longest match
first from a 64-lookup sequencer, checks the incoming interface against the
route's expected RPF interface and returns a 52-bit result in request order
on a credit link. Software fills the table and the filters over APB. The top
`mfib` holds the head and four copies of the hardened partition `mfib_bank`
(61 SRAM macros in all), in an 8:1 strip of 1,196.75 x 149.31 um.

![Top level routed, with fill (release 1.2, commit 69ddbc8)](runs/mfib_final.png)

**Status: release 1.2, commit 04edf5f, is the signed-off release. Release
1.3 (spare cells and a metal-only ECO stage) is not finished.** Release 1.2
is the layout that `make signoff THREADS=8 SIGNOFF_FLAGS=--release` rebuilt
from a clean checkout of commit 69ddbc8, with the top's release sign-off run
again at 04edf5f (SIGNOFF PASS at both levels, run record release-1.2); it
stays buildable from that commit. The tags `release-1.0`, `release-1.1`,
`release-1.2` and `attempt-probes-ahead` name commits 4710770, 348bfe4,
04edf5f and 0119f6e, and `attempt-spares-1` names the release 1.3 run's
commit 6387f12; a clone without them can set them again from these.

## Release 1.3, in progress

Release 1.3 adds spare cells to both levels and a scripted ECO stage that
wires a fix from them in metal alone (Specification, Spare cells and
metal-only ECOs; Integration, Spare cells and ECOs). Its release run ran in a
clean clone of commit 8f10bab, brought to 6387f12 (which records the top's
figures and changes nothing else) before the top's sign-off, at
`THREADS=8` (run record release-1.3):

- The partition with 22 spare groups: **SIGNOFF PASS** with the release bars,
  setup +55.1 ps, hold +9.6 ps at FF, 26,017 um².
- The partition's trial fix (a parity status read) wired from 10 spares by
  `make eco-trial-mfib_bank`: **SIGNOFF PASS** in its own whole run, with the
  frozen check of base layers, pins and outline against the release layout
  (0 cells added, removed, resized or moved, 22 nets rerouted; run record
  eco-trial-1). Its hold falls to +3.6 ps at FF, under the 5 ps aim.
- The top with 74 spare groups: **SIGNOFF FAIL** on the `clocks` check alone,
  30 of 31 checks passing: port registers up to 42.9 ps from the mean clock
  arrival at SS (limit 42) and six spare flops' clock pins at 72.5 ps of slew
  at TT (limit 60). Setup +20.3 ps and hold +8.4 ps passed. The spare flops
  hang on clock leaves after the tree is built; the band's groups stand far
  from any register, and the wires to them slow their leaves' edges (run
  record spares-1). Commit c2e3f6c gives such groups a clock buffer of
  their own beside their register (slowest clock pin 58.3 ps at SS in the
  router's timing, setup +23.8 ps and hold +7.7 ps); a second release run of
  the top on it was killed by the kernel for lack of memory, while other runs
  shared the machine, and gave no verdict. Its `clocks` check, run alone
  (`top_clk2`), fails worse: 60.7 ps of slew at two spare flops and port
  registers up to 77.7 ps from the mean at SS (54 of 166 over 42 ps): the
  mean came 44 ps earlier while the east result port stayed, for a cause
  not yet traced. The flow at this commit builds that layout.
- The top's trial fix (the result credit count stopping at 127), wired from
  14 spares of five groups, passes its test on its RTL and on the ECO'd
  netlist of commit c2e3f6c's layout (`make eco-gatesim-mfib`). Sign-off's
  `frozen`, `structure` and `placement` checks passed on that layout, and
  `equiv` and `rtl` on an earlier layout with spares (partial runs
  `top_eco2` and `top_eco1`). Its whole sign-off run has not been run, since
  the top beneath it is not signed off.
- Also in this release: the clock tree stages no longer leave clock buffers
  that drive nothing (39 in release 1.2, run record clock-leaves-1); flat
  timing fails on a loaded net without parasitics; the idle mutant without
  update credits is killed by a new test (`make update-mutants`); a design
  review of the new section (R49 to R58).

## Release 1.2

- (\*,G) aging updates travel on a path of their own: from the retire
  register through a bucket hash into an update register, on a 12-bit bus
  with a valid bit per bank (relayed for banks 2 and 3), into a queue of 8
  at each partition's aging write port, with a credit per entry
  (Specification, Aging update path). They take no issue-port grant, launch
  register, bank queue entry or credit of the probe link, and the
  sequencer's aging queues are gone. The probe loop is as built.
- The rate goal is met at the sign-off seed: 1000 lookups per 1,000 clocks
  on ordinary traffic (997 in release 1.1). Seeds 2 to 5 read 999, 999, 999
  and 1000, on the RTL and on the routed netlists (run record
  throughput-4).
- Specified and modeled before the RTL (Throughput model, Attempt 6), and
  reviewed from the specification alone (Design review, R38 to R48).
- Seven new tests of the update path (`make update-tests`) and an update
  check in the trace monitor (`make traces`), each seen to fail on a
  hand-mutated copy of the RTL (Verification, Update path tests). The locked
  testbench files are unchanged and pass every run.
- The partition's clock tree takes leaf clusters of 40 sinks, which keeps
  its insertion at 209 to 302 ps at SS; with the default clusters the new
  queue's sinks added a tree level and the top's request inputs were left
  with +2.3 ps (run record throughput-4).
- Figures: the table below, from the release runs of commits 69ddbc8 and
  04edf5f at `THREADS=8`; excerpts of both reports are in run record
  release-1.2.

## Targets and results

The table is that of release 1.2, the signed-off release; the figures of
the release 1.3 run are in run record release-1.3. Sign-off figures are
those of the release runs of commits 69ddbc8 and
04edf5f (`build/signoff/mfib_bank`, `build/signoff/mfib` of the release
build). The
own checks ran in the same build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per 1,000 clocks, ordinary traffic | at least 1000 | **1000** (seeds 2 to 5: 999, 999, 999 and 1000, on the RTL and on the routed netlists; run record throughput-4) | bench `workload`, release run |
| Lookups per 1,000 clocks, earlier fixed mix | at least 1000 | 1000 | bench `workload_fixed` |
| Probes per 1,000 lookups (workload) | at least 2500 | 2510 | bench `workload` |
| Latency of a two-probe lookup | at most 32 clocks | 26 (26 at an idle bank) | bench `latency` |
| Probe round trip at the farthest bank | at most 9 clocks | 9 (9 at an idle bank) | bench `latency` |
| Setup at SS, partition | 0.840 ns | +70.3 ps (aim +8 ps) | release run |
| Hold at FF, partition | 0 | +9.2 ps (aim +5 ps) | release run |
| Setup at SS, top | 0.840 ns | +18.7 ps from the key file of bank 1 (aim +8 ps) | release run |
| Hold at FF, top | 0 | +10.3 ps (+11.0 ps at `req_group[10]` at FF) (aim +5 ps) | release run |
| Flat timing, top with the routed partitions | 0 | setup +8.6 ps at SS at the request inputs, hold +9.5 ps at FF (+26.2 ps at SS) | own check `check-flat-timing` |
| Cells, partition (planned 10,000) | at most 20,000 | 10,006 at synthesis | release run |
| Cells, top (planned 55,000) | at most 110,000 | 59,680 at synthesis (99,173 with the partitions) | release run |
| Die area | at most 26,500 and 180,000 um² | 26,017 and 178,686 um² | release run |
| Outline of the top | 8:1 within 1% | 8.015:1, 1,196.75 x 149.31 um | own check `check-mfib` |
| Channels between partitions | at most 12 um | 4.21 um | own check `check-channels` |
| Port registers from the mean clock arrival (R11) | within 42 ps | 35.6 ps worst of all corners | release run |
| Static IR drop, partition share | 0.4% | 0.067% at sign-off's power | release run |
| Static IR drop, top share | 2.0% | 0.93% VSS, 0.82% VDD from the bumps at sign-off's power of 65.05 mW | release run |
| SLVT share | at most 35% per level | partition 3.4%, top 14.0% (routed) | own check `check-slvt` |
| Flops behind clock gates | at least 92% | partition 99.8% of 3,644, top 97.7% of 11,601 (routed) | own check `check-gating` |
| Scan chains shift end to end | every chain | 12 of 12 at the routed top (26,177 flops), 2 of 2 in the partition | own check `check-scan` |
| Idle and quarter-load power against full load | at most 15% and 40% | idle 11.0%, quarter 37.5% of 45.72 mW | own check `check-power-ratios` |
| Static IR drop at 1.25 times full load, both levels (estimate, macros at the specification's figures) | 3% a rail | 1.900% VDD, 1.816% VSS; partition 0.263% and 0.344% (share 0.4%), top 1.64% and 1.47% | `make handoff` in the release build |
| Router violations and design rules | none | 0 judged at both levels; the deck ran on 53 of 264 windows of the partition and 360 of 1,800 of the top, and does not judge 32,513 and 280,247 markers in the 11 and 15 rules that stock blocks break too | release run |
| Memory BIST and every bench run in gate-level simulation | passes | 24 of 24 at each level, synthesized and final netlists | release run |
| Mutants caught, partition | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | release run |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | release run |
| Coverage, partition | 90% lines and branches | 100% lines, 98.2% branches | release run |
| Coverage, top | 90% lines and branches | 99.7% lines, 98.4% branches | release run |
| Equivalence of netlist and RTL | proved | passes at both levels; 130 of 38,109 compare points of the top and 254 of 12,257 of the partition rest on 20,000 random cycles, not a proof; the project's own proof of the stitched top passes (Verification, Equivalence) | release run |
| Sign-off | SIGNOFF PASS at every level | partition PASS (commit 69ddbc8), top PASS (commit 04edf5f; the first run at 69ddbc8 failed only its record check on a stale power figure, run record release-1.2) | release run |

The partition is about its first estimate and the top about three times
its own. We neither padded the partition nor cut function from the head, and
the sequencer's 64 slots with per-slot outcome registers written by four
return ports are most of the top. The planned sizes are 10,000 cells for a
partition and 55,000 for the top, and the specification's size limits are
twice these (Specification, Planned sizes). The update path moved the aging
queues into the partitions as 12-bit queues, which took the top from 62,580
to 59,680 cells and the partition from 9,902 to 10,006.

## What is closed and what is open

Closed at this commit:

- Specification (`doc/interface.rst`, `doc/specification.rst`), integration
  notes, power notes, design review table (findings R1 to R58), floorplan,
  constraint and verification notes, throughput model and its notes.
- Full RTL of both levels with all 61 macros; the sequencer retires a
  (\*,G) lookup at once and sends its aging update on the update path to a
  queue at the partition's aging write port, an allocation queue of 8 sits
  ahead of the 64 slots, and the slot gates hang on eight group gates. The
  reference model, the self-checking testbench (twelve runs) with the
  workload of ordinary traffic, the update path's bench (eight tests) and
  the trace monitor.
- Constraints by mode (`func`, `shift`); synthesis, floorplan, power grid,
  scan swap, placement, scan stitch, clock tree, routing, the ECO stage on
  the routed top with its round for the port paths, fill and GDS of both
  levels under make; per-corner views of the partition, each corner written
  in a session of its own; hand-off views of both levels (`make handoff`).
- The 8:1 outline, the power ratios and the static drop of both levels at
  1.25 times full load (`doc/power.rst`).
- Timing margins at both levels in sign-off and in flat timing.
- The rate goal at the sign-off seed, and the release run of both levels
  from a clean checkout with the release bars (release 1.2 above, releases
  1.1 and 1.0 before it).

Open for release 1.3 (nothing in `signoff/pending`, since these are
failures and work to do, not waived items):

- The top fails sign-off's `clocks` check with the spares in (above). The
  spare flops must reach their clock without slowing a leaf: four ways of
  hanging them were built and judged (run record spares-1), and none has yet
  passed both this check and the timing margins.
- The top's trial ECO has not had its whole sign-off run on a signed-off top.
- Findings of the design review left open: R50 (a fix that moves a spare
  flop onto the other clock), R52 (the spares check's reach after an ECO),
  R55 (no reference to an arbitrary net, such as a leaf of the reset tree)
  and R56 (the ECO stage does not list every net that the router changed;
  sign-off's frozen check counts them).
- The partition's trial leaves +3.6 ps of hold at FF, under the 5 ps aim of
  the release.

Items of the plan that were not met:

- The update queue is not held by the aging memory. The placer puts it
  between the partition's pins and the aging register file, 28 to 50 um west
  and 60 to 100 um south of its pins. Boxes of 24 and 40 um that held it
  beside the memory deepened the partition's clock tree, and the top then
  read +6.8 ps of setup in sign-off against the 8 ps aim, so neither was
  kept (run record throughput-4). With the spares in, a 40 um box was tried
  again: the top read +5.7 ps of setup, and it was not kept (run record
  spares-1). The update wires run along the band with the bank links (`make
  picture-update-wires`, `runs/mfib_update_wires.png`).

Weak points, listed:

- Seeds 2 to 4 of the workload read 999, one to four stall clocks each.
  The oldest lookup at those clocks is a six-probe lookup with four or five
  probes at one bank, or a short lookup just behind one, whose serial round
  trips outlast the window's turnover. On random draws the model still
  stalls 78 to 109 clocks in 400,000 at 2.5 probes (worst window 998) for the
  same cause. Only a shorter probe loop or a wider window removes it (run
  records throughput-3 and throughput-4).
- The testbench's small key set gives uneven bank shares: one bank takes up
  to 29% of the probes and 32% of the updates (run record throughput-3).
- Flat timing's margins are near the aims: setup +8.6 ps at SS at the
  request inputs, hold +9.5 ps at FF. The request inputs' window pays 5% of
  the clock insertion twice, so it follows the partition's clock tree.
- The update register's path from the length registers at the west end of
  the head has +15.5 ps in flat timing.
- The partition's pin channels are 16.6 um wide, near their 15 um floor.
- The throughput model's replay counts stall clocks close to the bench's but
  not equal (run records throughput-3 and throughput-4).
- Sign-off's netlist-to-RTL comparison leaves compare points of both levels
  to random simulation rather than proof (Verification, Equivalence).
- The spare flops' clock pins are the slowest of the partition (52.4 ps at
  TT, limit 60) and, with the trial's flop on the reset register's leaf,
  55.5 ps.
- A hand-mutated idle condition without the update credits lost no update
  and changed no aging bit in our runs, since the queues drain inside the
  idle's 4-clock margin. Only `update_idle_margin` kills it (`make
  update-mutants`), by the time of idle after the last update credit at the
  partition's ports, which the top's ports alone do not fix (Verification,
  Update path tests).
- DRC runs on sampled windows and does not judge markers in the rules that
  stock blocks break too.
- Surviving mutants are listed with their reasons in the verification notes
  (Surviving mutants); the same mutants survive as in release 1.1.

## Building and testing

The project needs the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge, GNU
make and Python 3.

    make test              # the landing checks that CI runs (.ci/run)
    make bench TEST=workload  # one testbench test on the RTL, log in build/bench
    make traces            # the workload test at seeds 1 to 5 with the trace monitor, CSV in build/traces
    make update-tests      # the update path's eight tests, logs in build/update
    make update-mutants    # the update path's hand mutant, which update_idle_margin must kill
    make netlist-workloads # the workload test at seeds 1 to 5 on the routed netlists
    make picture-update-wires  # the routed top with the update wires marked
    make report-loop-stages  # worst setup path into each probe loop stage, on routed databases in build/
    make mfib_bank         # the partition through routing, GDS and views
    make mfib BANK_VIEW_STAGE=final  # the top through routing and GDS, on the routed partition
    make equiv-mfib_bank   # partition RTL against its stitched netlist
    make own-checks        # the project's own target checks
    make handoff           # views of both routed levels, power and IR notes, under build/handoff
    make signoff           # both levels from a clean checkout, sign-off, own checks, hand-off
    make signoff SIGNOFF_FLAGS=--release  # the same with the release bars (releases 1.0 to 1.2)
    make check-spares-mfib_bank  # the spares check on a level's final DEF (also check-spares-mfib)
    make picture-spares-mfib  # a routed level with its spare cells marked
    make eco-trial-mfib_bank  # a level's trial fix wired from its spares, under build/eco (also eco-trial-mfib)
    make signoff-eco-mfib_bank  # the same, then its own sign-off run (also signoff-eco-mfib)
    make eco-test-mfib_bank   # a trial's test on its RTL; eco-test-LEVEL-release on the release RTL must fail
    make eco-gatesim-mfib_bank  # a trial's test on its ECO'd routed netlist

`build/` holds every result and is rebuilt from committed files. The hand-off
views and their manifest are described in `doc/integration.rst`, the power
and IR figures in `doc/power.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | testbench and reference model |
| `model/` | cycle-level throughput model |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, and settings by level |
| `tools/` | synthesis script and the tools' make includes and notes |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification and engineering notes |
| `runs/` | table of runs, run records and report excerpts |
| `scripts/`, `tests/` | project checks and their bad inputs |
