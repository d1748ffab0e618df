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

![Top level routed, with fill and its spare groups marked (release 1.4, commit 5cd30c7)](runs/mfib_spares.png)

**Status: release 1.4, commit 5cd30c7, is signed off.** Release 1.4 mends
four RTL faults of release 1.3 and was laid out again. Its release run,
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout of
commit 5cd30c7, gave SIGNOFF PASS at both levels, and the own checks and the
hand-off pass (run record release-1.4). The table below gives that run's
figures. Later commits change documents, run records and pictures only.
Releases 1.0 to 1.3 stay buildable from their commits. The tags
`release-1.0` to `release-1.4`, `attempt-probes-ahead` and
`attempt-spares-1` name commits 4710770, 348bfe4, 04edf5f, 0604042,
5cd30c7, 0119f6e and 6387f12 (the first release run of 1.3, which failed the
top's clocks check), and `candidate-1.4` names cbeb144 (the third release run
of 1.4, which failed the same check); a clone without them can set them
again from these.

## Release 1.4

- Four RTL faults of release 1.3 broke rules of the Interface specification
  with legal input at the ports (design review R61 to R64), and are mended:
  - a bank's configuration operation that met the update wait rule's hold
    clock was dropped, and its `COMMAND` access never completed. It now
    waits in the bank's input register and issues in the next clock
    (Specification, Aging update path);
  - a write to a length register loaded DATA0 and DATA1, or all four DATA
    words for some values, from the last read's result. Only a finishing
    read command loads DATA now;
  - a core reset just after the core answered let the access complete with
    `pslverr` = 0 and cleared data. The answer's fields and the result words
    hold through the reset;
  - a receiver with 128 or more result buffers wrapped the 7-bit result
    credit count, and no result left. The count stops at 127 and drops
    further credits (Interface, Result interface).
- Each mend has a test in a bench of its own (`make fault-tests`) and a
  patch in `tests/cases` that puts the fault back, which its test must fail
  on (`make fault-mutants`). Each test also failed on the RTL of release 1.3.
- Both levels were laid out again from the RTL. The partition's clock tree
  came out two levels deeper (9 levels, 343 buffers, against 7 and 249) and
  the top's about 84 ps later than in release 1.3. Three flow changes
  followed from the release runs. The top's ECO stage takes setup-starved
  inputs' hold buffers to SLVT and repairs nets longer than 35 um with their
  drivers timed 10% later (run record top-eco-3). The east tap of the port
  registers is balanced to the ingress registers' mean without the head's
  routing offset. A spare flop that a port reaches, such as the head of a
  scan chain, hangs on its register's leaf with no clock buffer of its own,
  which took the top's worst port register at SS from 48.9 to 20.8 ps (run
  record release-1.4).
- The static drop table at 1.25 times full load now fails on a broken share
  or sum (`make ir-table-test`), and the landing checks run coverage at both
  levels (run record ci-coverage-1).
- The Interface specification and the integration notes correct a false
  request credit timing and settle twelve open questions at the ports and
  registers. The known limits name the throughput model's probe mix and give
  the measured rate of one- and six-probe mixes (`make bench-mix`).
- A test of core resets at the banks (`make reset-mutants`), and the top's
  surviving mutants on the mended RTL (Verification, Surviving mutants).
- The trial ECOs of release 1.3 (`eco/`, `signoff/*_eco.toml` and the
  `eco-*` targets) belong to the layout of commit 0604042 and run there.
  Their scripts name that layout's nets, and the top's trial test now passes
  on the release RTL, so they are outside `make signoff` and the landing
  checks.

## Earlier releases

- Release 1.3 (commit 0604042): spare cells at both levels (22 groups of 15
  spares and a tie in the partition, 74 at the top, on a 30 um grid with
  every logic cell within 45 um of a complete group) and a scripted
  metal-only ECO stage (`flow/eco_spares.tcl`), with a trial fix at each
  level that sign-off passed as a metal-only change with its frozen check
  (run records eco-trial-1 and release-1.3). SIGNOFF PASS at both levels.
- Release 1.2 (commit 04edf5f): (\*,G) aging updates on a path of their own
  into a queue of 8 at each partition's aging write port, which met the rate
  goal (run record throughput-4).
- Releases 1.0 and 1.1 (commits 4710770 and 348bfe4): the first layouts,
  whose top missed the rate goal at 997 lookups per 1,000 clocks (run
  records release-1 and release-1.1).

## Targets and results

Sign-off figures are those of the release run of commit 5cd30c7
(`build/signoff/mfib_bank`, `build/signoff/mfib` of the release clone). The
own checks and the hand-off ran in the same build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per 1,000 clocks, ordinary traffic | at least 1000 | **1000** at the sign-off seed; seeds 2 to 5 read 999, 999, 999 and 1000 on the RTL and on the routed netlists of this layout (`make traces`, `make netlist-workloads`) | bench `workload`, release run |
| Lookups per 1,000 clocks, earlier fixed mix | at least 1000 | 1000 | bench `workload_fixed` |
| Probes per 1,000 lookups (workload) | at least 2500 | 2510 | bench `workload` |
| Latency of a two-probe lookup | at most 32 clocks | 26 (26 at an idle bank) | bench `latency` |
| Probe round trip at the farthest bank | at most 9 clocks | 9 (9 at an idle bank) | bench `latency` |
| Setup at SS, partition | 0.840 ns | +74.8 ps (aim +8 ps) | release run |
| Hold at FF, partition | 0 | +8.5 ps (aim +5 ps) | release run |
| Setup at SS, top | 0.840 ns | +8.0 ps, `req_source[27]` into its ingress register (aim +8 ps) | release run |
| Hold at FF, top | 0 | +11.7 ps, the result port's scan path from `out_data[22]` to `out_data[13]` (aim +5 ps) | release run |
| Flat timing, top with the routed partitions | 0 | setup +9.3 ps at SS, hold +9.4 ps at FF (+19.7 ps at SS) | own check `check-flat-timing` |
| Cells, partition (planned 10,000) | at most 20,000 | 10,032 at synthesis | release run |
| Cells, top (planned 55,000) | at most 110,000 | 59,162 at synthesis (98,724 with the partitions) | release run |
| Die area | at most 26,500 and 180,000 um² | 26,017 and 178,686 um² | release run |
| Outline of the top | 8:1 within 1% | 8.015:1, 1,196.75 x 149.31 um | own check `check-mfib` |
| Channels between partitions | at most 12 um | 4.21 um | own check `check-channels` |
| Port registers from the mean clock arrival (R11) | within 42 ps | top 20.8 ps at SS (`spare_g000_flop_0`, the head of scan chain 8), 29.1 ps at TT and 35.5 ps at FF (`u_egress.credit_port`); partition 8.1 ps | release run |
| Clock slew at a register pin, TT | at most 60 ps | top 36.6 ps, partition 43.2 ps (both at spare flops) | release run |
| Static IR drop, partition share | 0.4% | 0.077% VDD, 0.062% VSS at sign-off's power | release run |
| Static IR drop, top share | 2.0% | 0.93% VSS, 0.82% VDD from the bumps at sign-off's power of 65.77 mW | release run |
| SLVT share | at most 35% per level | partition 4.3%, top 17.1% (routed, spares counted) | own check `check-slvt` |
| Flops behind clock gates | at least 92% | partition 99.8% of 3,688, top 97.5% of 11,749 (routed, spares counted) | own check `check-gating` |
| Scan chains shift end to end | every chain | 12 of 12 at the routed top (26,501 flops), 2 of 2 in the partition (3,688) | own check `check-scan` |
| Idle and quarter-load power against full load | at most 15% and 40% | idle 11.1%, quarter 37.9% of 47.87 mW | own check `check-power-ratios` |
| Static IR drop at 1.25 times full load, both levels (estimate, macros at the specification's figures) | 3% a rail | 1.948% VDD, 1.729% VSS; partition 0.384% and 0.299% (share 0.4%), top 1.564% and 1.430% (share 2.0%) | `make handoff` in the release build, judged by its table |
| Router violations and design rules | none | 0 judged at both levels; the deck ran on 53 of 264 windows of the partition and 360 of 1,800 of the top, and does not judge 32,064 and 277,608 markers in the 12 and 15 rules that stock blocks break too | release run |
| Memory BIST and every bench run in gate-level simulation | passes | 24 of 24 at each level, synthesized and final netlists | release run |
| Mutants caught, partition | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | release run |
| Mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | release run |
| Coverage, partition | 90% lines and branches | 100% lines, 98.2% branches | release run |
| Coverage, top | 90% lines and branches | 99.7% lines, 98.4% branches | release run |
| Equivalence of netlist and RTL | proved | passes at both levels; 140 of 38,169 compare points of the top and 264 of 12,279 of the partition rest on 20,000 random cycles, not a proof (Verification, Equivalence) | release run |
| Spare cells, partition | 1.5 to 5% of the cells, every logic cell within 45 um of a complete group | 22 groups, 330 spares and 22 ties (3.3% of the synthesized cells); every logic cell within 42.5 um | own check `check-spares-mfib_bank` |
| Spare cells, top | as above | 74 groups, 1,110 spares and 74 ties (1.9%); every logic cell within 41.0 um | own check `check-spares-mfib` |
| Sign-off | SIGNOFF PASS at every level | **PASS** at both levels (commit 5cd30c7, release bars) | release run |

The partition is about its first estimate and the top about three times
its own. We neither padded the partition nor cut function from the head, and
the sequencer's 64 slots with per-slot outcome registers written by four
return ports are most of the top. The planned sizes are 10,000 cells for a
partition and 55,000 for the top, and the specification's size limits are
twice these (Specification, Planned sizes). The update path moved the aging
queues into the partitions as 12-bit queues, which took the top from 62,580
to 59,680 cells and the partition from 9,902 to 10,006. The top's
synthesis reads the partition's timing view, so a partition whose clock
tree changes changes the top's count too (run record clock-leaves-1). The
four mends of release 1.4 and the partition's new view give 10,032 and
59,162.


## What is closed and what is open

Closed at this commit:

- Specification (`doc/interface.rst`, `doc/specification.rst`), integration
  notes, power notes, design review table (findings R1 to R66), floorplan,
  constraint and verification notes, throughput model and its notes.
- Full RTL of both levels with all 61 macros; the sequencer retires a
  (\*,G) lookup at once and sends its aging update on the update path to a
  queue at the partition's aging write port, an allocation queue of 8 sits
  ahead of the 64 slots, and the slot gates hang on eight group gates. The
  reference model, the self-checking testbench (twelve runs) with the
  workload of ordinary traffic, the update path's bench (eight tests), the
  interface fault bench (four tests), the banks' reset test, the probe mix
  bench and the trace monitor.
- Constraints by mode (`func`, `shift`); synthesis, floorplan, power grid,
  scan swap, placement with spare cells, scan stitch, clock tree, routing,
  the ECO stage on the routed top with its rounds for long runs and port
  paths, fill and GDS of both levels under make; per-corner views of the
  partition, each corner written in a session of its own; hand-off views of
  both levels (`make handoff`).
- Spare cells at both levels and the metal-only ECO stage (release 1.3).
- The 8:1 outline, the power ratios and the static drop of both levels at
  1.25 times full load (`doc/power.rst`), judged by a table that fails on a
  broken share or sum.
- Timing margins at both levels in sign-off and in flat timing.
- The release run of both levels from a clean checkout with the release
  bars (release 1.4 above, releases 1.3, 1.2, 1.1 and 1.0 before it).

Open, in `signoff/pending`: nothing.

Open, as work to do:

- Findings of the design review left open: R50 (a fix that moves a spare
  flop onto the other clock), R52 (the spares check's reach after an ECO),
  R55 (no reference to an arbitrary net, such as a leaf of the reset tree)
  and R56 (the ECO stage does not list every net that the router changed;
  sign-off's frozen check counts them).
- No trial fix has been wired from the spares of the release 1.4 layout.
  The trials of release 1.3 run at commit 0604042 only.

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

- The top's setup and hold margins are +8.0 ps and +11.7 ps in sign-off,
  setup just at its 8 ps aim, and flat timing reads setup +9.3 ps at SS and
  hold +9.4 ps at FF. The request inputs' window between hold at FF and
  setup at SS is the narrowest of the top, and it follows the clock tree:
  the worst input, `req_source[27]`, runs through a chain of hold buffers.
- The top's port registers stand within 35.5 ps of the mean clock arrival
  (limit 42), the result port and credit registers early at FF. The head's
  clock tree came out about 84 ps later than in release 1.3 for the same
  flow, and the east tap then needed one more balance stage than the flow's
  estimate gave it. The tap of the east port registers is now aimed at the
  ingress registers' estimated mean, the other taps and the partitions at
  that mean less 25 ps, figures read from the routed layouts of single runs
  (run records release-1.3 and release-1.4). A stage is 33 ps at SS, so a
  layout change can move a tap by up to half a stage.
- The partition's clock tree came out two levels deeper than in release 1.3
  (9 levels and 343 buffers, against 7 and 249), with its latency 45 ps
  longer. Its worst static drop at 1.25 times full load, at a leaf clock
  buffer, is 0.384% on VDD against its 0.4% share.
- The flow's own parasitics leave out via resistance, which sign-off's
  extraction counts. On one layout they read the reset's 900 um run 31 ps
  better than sign-off (run record top-eco-3), and the ECO stage's 10%
  derate on long runs stands in for the difference. The flow's timing of
  clock arrivals is not a stand-in for sign-off's either (run records
  release-1.3 and release-1.4).
- The top's mutant figure is 26 of 30, the bar. Of its five survivors,
  four are the survivors of earlier releases and one, a reset term of
  bank 3's input register, changes nothing at the ports as drawn
  (Verification, Surviving mutants). The banks' reset test kills the wider
  fault of bank 3 left out of the core reset, but in the four-state
  simulator it does so at power-up, where that bank never leaves X.
- Seeds 2 to 4 of the workload read 999, one to four stall clocks each, on
  the RTL and on the routed netlists of this release. The oldest lookup at
  those clocks is a six-probe lookup with four or five probes at one bank,
  or a short lookup just behind one, whose serial round trips outlast the
  window's turnover. Mixes with many six-probe lookups lose up to 3 lookups
  in 1,000 at 2.14 probes a lookup and up to 16 at 2.5 in the windows
  measured, and other keys can lose more (Integration, Known limits). Only a shorter probe loop or a wider window removes it (run
  records throughput-3 and throughput-4).
- The testbench's small key set gives uneven bank shares: one bank takes up
  to 29% of the probes and 32% of the updates (run record throughput-3).
- The fault test of the configuration operation in the hold clock aims its
  commands with port timings of the current RTL. A pipeline change shows as
  a failed count of held operations, not as a pass.
- The partition's slow view gives its clock pin a minimum period of
  839.997 ps, although the session that writes it reads the partition's
  shortest period as 768.13 ps, and sign-off reads +74.8 ps of setup inside
  the partition. Release 1.3's view gave 785.1 ps, its session's own figure.
  The top's check of the partition's minimum period therefore passes with
  3 fs to spare. The cause was not found.
- Functional timing does not see the scan enable's tree, which sign-off
  judges for slew in both modes; only the ECO stage's round with the case
  lifted mends it after routing (design review R60).
- The partition's pin channels are 16.6 um wide, near their 15 um floor.
- The throughput model's replay counts stall clocks close to the bench's but
  not equal (run records throughput-3 and throughput-4).
- Sign-off's netlist-to-RTL comparison leaves compare points of both levels
  to random simulation rather than proof (Verification, Equivalence).
- The spare flops' clock pins are the slowest of both levels (43.2 ps
  at TT in the partition and 36.6 ps at the top, limit 60). The spare flop
  at the head of the top's scan chain 8 hangs on a leaf whose buffer stands
  45 um away.
- A hand-mutated idle condition without the update credits lost no update
  and changed no aging bit in our runs, since the queues drain inside the
  idle's 4-clock margin. Only `update_idle_margin` kills it (`make
  update-mutants`), by the time of idle after the last update credit at the
  partition's ports, which the top's ports alone do not fix (Verification,
  Update path tests).
- DRC runs on sampled windows and does not judge markers in the rules that
  stock blocks break too.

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
    make fault-tests       # the four interface fault tests, logs in build/fault
    make fault-mutants     # each fault put back by its patch, which its test must fail on
    make reset-mutants     # the banks' reset test, and bank 3 left out of the core reset
    make bench-mix         # rate of one- and six-probe lookups, seeds 1 to 5 (MIX_SIX_PROBES per 1,000)
    make ir-table-test     # the static drop table on good and bad voltage files
    make netlist-workloads # the workload test at seeds 1 to 5 on the routed netlists
    make picture-update-wires  # the routed top with the update wires marked
    make report-loop-stages  # worst setup path into each probe loop stage, on routed databases in build/
    make mfib_bank         # the partition through routing, GDS and views
    make mfib BANK_VIEW_STAGE=final  # the top through routing and GDS, on the routed partition
    make equiv-mfib_bank   # partition RTL against its stitched netlist
    make own-checks        # the project's own target checks
    make handoff           # views of both routed levels, power and IR notes, under build/handoff
    make signoff           # both levels from a clean checkout, sign-off, own checks, hand-off
    make signoff SIGNOFF_FLAGS=--release  # the same with the release bars (releases 1.0 to 1.4)
    make check-spares-mfib_bank  # the spares check on a level's final DEF (also check-spares-mfib)
    make picture-spares-mfib  # a routed level with its spare cells marked

The trials of release 1.3 run at commit 0604042, on its layout:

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
