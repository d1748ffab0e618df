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

![Top level routed, with fill and its spare groups marked (release 1.3, commit 0604042)](runs/mfib_spares.png)

**Status: release 1.3, commit 0604042, is the signed-off release.** It is
the layout that `make signoff THREADS=8 SIGNOFF_FLAGS=--release` rebuilt
from a clean checkout of that commit: SIGNOFF PASS at both levels with the
release bars (run record release-1.3). Later commits change documents,
recorded figures and pictures only.
Releases 1.0 to 1.2 stay buildable from their commits. The tags
`release-1.0`, `release-1.1`, `release-1.2`, `release-1.3`,
`attempt-probes-ahead` and `attempt-spares-1` name commits 4710770, 348bfe4,
04edf5f, 0604042, 0119f6e and 6387f12 (the first release run of 1.3, which
failed the top's clocks check); a clone without them can set them again from
these.

## Release 1.3

- Spare cells at both levels: 22 groups of 15 spares and a tie in the
  partition (330 spares, 3.3% of its 10,006 synthesized cells) and 74 at the
  top (1,110, 1.9% of the release 1.2 top's 59,680), on a 30 um grid,
  every logic cell within 45 um of a complete group (Specification, Spare
  cells and metal-only ECOs; Integration, Spare cells and ECOs). The spare
  flops are in the scan chains and hang on the clock leaf of their nearest
  register once the tree is built.
- A scripted metal-only ECO stage (`flow/eco_spares.tcl`): a short script
  names the fix, the stage takes the nearest free spares, reroutes only the
  changed nets, and writes the database, DEF, netlist, SPEF and GDS. It adds,
  removes, moves and resizes no cell.
- Each level is shown with a trial fix, judged by sign-off as a metal-only
  change with its frozen check against the release layout (run record
  eco-trial-1): the partition's parity status read (10 spares) and the top's
  result credit count that stops at 127 (14 spares from five groups).
- The top's clock trunk runs in the band's south rows, and the partitions
  and taps are balanced to the head's routed mean: the first release run
  failed the clocks check with the spares in (port registers 42.9 ps from
  the mean, spare flops at 72.5 ps of slew), and the causes were the
  spine's crowded rows and the head tree's estimate, besides the far spare
  flops' wires (design review R59, run record release-1.3).
- The top's ECO stage mends slew on the scan enable's tree after routing,
  which functional timing does not see (design review R60).
- Also: the clock tree stages no longer leave clock buffers that drive
  nothing (39 in release 1.2, run record clock-leaves-1); flat timing fails
  on a loaded net without parasitics; the idle mutant without update
  credits is killed by a new test (`make update-mutants`); a design review
  of the new section (R49 to R58).
- Figures: the table below, from the release run of commit 0604042 at
  `THREADS=8` and the trials' runs in the same clone.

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

Sign-off figures are those of the release run of commit 0604042
(`build/signoff/mfib_bank`, `build/signoff/mfib` of the release clone), and
the trials' figures those of their runs in the same clone
(`build/signoff/mfib_bank_eco`, `build/signoff/mfib_eco`). The own checks and
the hand-off ran in the same build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per 1,000 clocks, ordinary traffic | at least 1000 | **1000** at the sign-off seed; seeds 2 to 5 read 999, 999, 999 and 1000 on the routed netlists of commit 6387f12 (`make netlist-workloads`, not run again on this layout) | bench `workload`, release run |
| Lookups per 1,000 clocks, earlier fixed mix | at least 1000 | 1000 | bench `workload_fixed` |
| Probes per 1,000 lookups (workload) | at least 2500 | 2510 | bench `workload` |
| Latency of a two-probe lookup | at most 32 clocks | 26 (26 at an idle bank) | bench `latency` |
| Probe round trip at the farthest bank | at most 9 clocks | 9 (9 at an idle bank) | bench `latency` |
| Setup at SS, partition | 0.840 ns | +55.1 ps (aim +8 ps) | release run |
| Hold at FF, partition | 0 | +9.6 ps (aim +5 ps) | release run |
| Setup at SS, top | 0.840 ns | +20.0 ps, a filter SRAM's read into the BIST error flag (aim +8 ps) | release run |
| Hold at FF, top | 0 | +12.2 ps (aim +5 ps) | release run |
| Flat timing, top with the routed partitions | 0 | setup +10.5 ps at SS, hold +10.5 ps at FF (+30.7 ps at SS) | own check `check-flat-timing` |
| Cells, partition (planned 10,000) | at most 20,000 | 10,006 at synthesis | release run |
| Cells, top (planned 55,000) | at most 110,000 | 58,468 at synthesis (98,147 with the partitions) | release run |
| Die area | at most 26,500 and 180,000 um² | 26,017 and 178,686 um² | release run |
| Outline of the top | 8:1 within 1% | 8.015:1, 1,196.75 x 149.31 um | own check `check-mfib` |
| Channels between partitions | at most 12 um | 4.21 um | own check `check-channels` |
| Port registers from the mean clock arrival (R11) | within 42 ps | 38.3 ps worst of all corners (`u_egress.credit_port` at FF); partition 7.3 ps | release run |
| Clock slew at a register pin, TT | at most 60 ps | top 47.4 ps, partition 52.4 ps (both at spare flops) | release run |
| Static IR drop, partition share | 0.4% | 0.072% at sign-off's power | release run |
| Static IR drop, top share | 2.0% | 0.93% VSS, 0.81% VDD from the bumps at sign-off's power of 64.75 mW | release run |
| SLVT share | at most 35% per level | partition 2.5%, top 14.4% (routed, spares counted) | own check `check-slvt` |
| Flops behind clock gates | at least 92% | partition 99.8% of 3,688, top 97.5% of 11,749 (routed, spares counted; without them 99.8% of 3,644 and 97.7% of 11,601) | own check `check-gating` |
| Scan chains shift end to end | every chain | 12 of 12 at the routed top (26,501 flops), 2 of 2 in the partition (3,688) | own check `check-scan` |
| Idle and quarter-load power against full load | at most 15% and 40% | idle 10.7%, quarter 37.2% of 45.23 mW | own check `check-power-ratios` |
| Static IR drop at 1.25 times full load, both levels (estimate, macros at the specification's figures) | 3% a rail | 1.813% VDD, 1.852% VSS; partition 0.292% and 0.289% (share 0.4%), top 1.521% and 1.562% (share 2.0%) | `make handoff` in the release build |
| Router violations and design rules | none | 0 judged at both levels; the deck ran on 53 of 264 windows of the partition and 360 of 1,800 of the top, and does not judge 32,137 and 277,194 markers in the 12 and 15 rules that stock blocks break too | release run |
| Memory BIST and every bench run in gate-level simulation | passes | 24 of 24 at each level, synthesized and final netlists | release run |
| Mutants caught, partition | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | release run |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | release run |
| Coverage, partition | 90% lines and branches | 100% lines, 98.2% branches | release run |
| Coverage, top | 90% lines and branches | 99.7% lines, 98.4% branches | release run |
| Equivalence of netlist and RTL | proved | passes at both levels; 145 of 38,166 compare points of the top and 252 of 12,280 of the partition rest on 20,000 random cycles, not a proof (Verification, Equivalence) | release run |
| Spare cells, partition | 1.5 to 5% of the cells, every logic cell within 45 um of a complete group | 22 groups, 330 spares and 22 ties (3.3% of the synthesized cells); every logic cell within 42.5 um | own check `check-spares-mfib_bank` |
| Spare cells, top | as above | 74 groups, 1,110 spares and 74 ties (1.9%); every logic cell within 41.1 um; 20 of the 148 spare flops on ungated leaves | own check `check-spares-mfib` |
| Trial ECO, partition (parity status read) | SIGNOFF PASS with the frozen check | PASS: 0 cells added, removed, resized or moved, 22 nets rerouted, 10 spares; setup +55.1 ps, hold +3.6 ps at FF (+9.6 ps before); its test passes on the ECO'd netlist | `make signoff-eco-mfib_bank` |
| Trial ECO, top (credit count stops at 127) | SIGNOFF PASS with the frozen check | PASS: 0 cells added, removed, resized or moved, 30 nets rerouted, 14 spares from five groups; setup +20.0 ps, hold +11.6 ps at FF (+12.2 ps before); its test passes on the ECO'd netlist | `signoff run signoff/mfib_eco.toml --record`, the configuration's first whole run |
| Sign-off | SIGNOFF PASS at every level | partition PASS, top PASS (commit 0604042, release bars) | release run |

The partition is about its first estimate and the top about three times
its own. We neither padded the partition nor cut function from the head, and
the sequencer's 64 slots with per-slot outcome registers written by four
return ports are most of the top. The planned sizes are 10,000 cells for a
partition and 55,000 for the top, and the specification's size limits are
twice these (Specification, Planned sizes). The update path moved the aging
queues into the partitions as 12-bit queues, which took the top from 62,580
to 59,680 cells and the partition from 9,902 to 10,006. The top's
synthesis reads the partition's timing view, so the partition of release
1.3, whose clock tree changed, gives the same RTL 58,468 cells at the top
(run record clock-leaves-1).

## What is closed and what is open

Closed at this commit:

- Specification (`doc/interface.rst`, `doc/specification.rst`), integration
  notes, power notes, design review table (findings R1 to R60), floorplan,
  constraint and verification notes, throughput model and its notes.
- Full RTL of both levels with all 61 macros; the sequencer retires a
  (\*,G) lookup at once and sends its aging update on the update path to a
  queue at the partition's aging write port, an allocation queue of 8 sits
  ahead of the 64 slots, and the slot gates hang on eight group gates. The
  reference model, the self-checking testbench (twelve runs) with the
  workload of ordinary traffic, the update path's bench (eight tests) and
  the trace monitor.
- Constraints by mode (`func`, `shift`); synthesis, floorplan, power grid,
  scan swap, placement with spare cells, scan stitch, clock tree, routing,
  the ECO stage on the routed top with its round for the port paths, fill
  and GDS of both levels under make; per-corner views of the partition, each
  corner written in a session of its own; hand-off views of both levels
  (`make handoff`).
- Spare cells at both levels, the metal-only ECO stage, and a trial fix at
  each level with its specification paragraph, RTL, test and sign-off run
  (release 1.3 above).
- The 8:1 outline, the power ratios and the static drop of both levels at
  1.25 times full load (`doc/power.rst`).
- Timing margins at both levels in sign-off and in flat timing.
- The release run of both levels from a clean checkout with the release
  bars (release 1.3 above, releases 1.2, 1.1 and 1.0 before it).

Open (nothing in `signoff/pending`, since these are work to do, not waived
items):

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
- Flat timing's margins are near the aims: setup +10.5 ps at SS, hold
  +10.5 ps at FF. The request inputs' window pays 5% of the clock insertion
  twice, so it follows the partition's clock tree.
- The top's port registers stand up to 38.3 ps from the mean clock arrival
  (limit 42), the credit port register early at FF. The balance aims the
  partitions and taps 25 ps below the ingress registers' estimated mean, a
  figure read from the routed layout of one run (run record release-1.3);
  a chain's stages are 33 ps each, so a layout change can move a tap by up
  to half a stage.
- The flow's own parasitics leave out via resistance, which sign-off's
  extraction counts. On one layout they read 55 ps of port spread where
  sign-off read 77.7 ps (run record release-1.3), so the flow's timing of
  clock arrivals is not a stand-in for sign-off's.
- Functional timing does not see the scan enable's tree, which sign-off
  judges for slew in both modes; only the ECO stage's round with the case
  lifted mends it after routing (design review R60).
- The update register's path from the length registers at the west end of
  the head has +15.5 ps in flat timing.
- The partition's pin channels are 16.6 um wide, near their 15 um floor.
- The throughput model's replay counts stall clocks close to the bench's but
  not equal (run records throughput-3 and throughput-4).
- Sign-off's netlist-to-RTL comparison leaves compare points of both levels
  to random simulation rather than proof (Verification, Equivalence).
- The spare flops' clock pins are the slowest of both levels (52.4 ps at
  TT in the partition and 47.4 ps at the top, limit 60) and, with the
  partition trial's flop on the reset register's leaf, 55.5 ps.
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
    make signoff SIGNOFF_FLAGS=--release  # the same with the release bars (releases 1.0 to 1.3)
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
