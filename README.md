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

![Top level routed, with fill (release 1.1, commit 348bfe4)](runs/mfib_final.png)

**Status: release 1.1, commit 348bfe4 (tag `release-1.1`). The partition is
signed off; the top is not.** Release 1.1 is the layout that `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` rebuilt from a clean checkout of commit
348bfe4: both levels to GDS, the sign-off command at both levels with the
release bars, the project's own checks and the hand-off views. The partition
`mfib_bank` passes (SIGNOFF PASS). The top `mfib` fails the release bars on
one item alone, the throughput goal (997 lookups per 1,000 clocks on ordinary
traffic, limit 1000), which `signoff/pending` lists with its cause after five
attempts; every other check of the top passes, and every recorded figure was
within the record check's tolerance of `runs/signoff.csv`. The design is
therefore not signed off, and the release goes on from this routed database.
Later commits add the fifth attempt's trace monitor, model settings and
stage table, and change no RTL, constraint or layout script. The tags
`release-1.0`, `release-1.1` and `attempt-probes-ahead` name commits 4710770,
348bfe4 and 0119f6e; a clone without them can set them again from these.

## Release 1.1

- The design of release 1.0 (commit 4710770): the same RTL and flow, and the
  same routed DEF at both levels, byte for byte.
- The top's sign-off triples every tool's time-out (`patience = 3` in
  `signoff/mfib.toml`), because its constraint audit takes 36 to 38 minutes
  here and ran past the 60-minute time-out on a loaded machine. In this run
  it took 37 minutes and passed.
- The fourth attempt at the rate goal, probes sent ahead, was specified,
  modeled, reviewed (Design review, R27 to R37) and built, and gave no gain
  in the testbench, so it was not adopted. Its commits are the second parent
  of merge commit 16a0377, tag `attempt-probes-ahead` (run record
  throughput-2).
- Signed off: the partition `mfib_bank` (SIGNOFF PASS with the release
  bars, 29 checks, every recorded figure compared).
- Not signed off: the top `mfib`, SIGNOFF FAIL with the release bars on the
  goal `bench_lookups_per_kclk` alone: 997 against 1000. Lookups of five or
  six probes outlive the 64-lookup window that the requirements give the
  sequencer (run records throughput-1 and throughput-2). Without the
  release bars this item reads OPEN.
- Own checks: all pass, flat timing included (Checks, Results).
- Figures: the table below, from the release runs of commit 348bfe4 at
  `THREADS=8`; excerpts of both reports are in run record release-1.1.
  They equal release 1.0's (run record release-1).

## After release 1.1

- The fifth attempt at the rate goal, a shorter probe loop with (\*,G)
  updates off the probe path, was modeled and stopped at its gate, before
  any RTL (run record throughput-3, Throughput model, Attempts). Its work
  stays in the repository: a trace monitor in a bench file of its own
  (`make traces`), a trace summary, the model's loop and update settings
  with replay of the traces (`--plans`, `--traces`), and the stage table of
  the probe loop on the release 1.1 layouts (`make report-loop-stages`, run
  record loop-stages). The locked testbench files are unchanged.

## Targets and results

Sign-off figures are those of the release runs on the layout of commit
348bfe4 (`build/signoff/mfib_bank`, `build/signoff/mfib` of the release
build). The own checks ran in the same build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per 1,000 clocks, ordinary traffic | at least 1000 | **997** (seeds 2 to 5: 989, 997, 997 and 1000, run record throughput-2) | bench `workload`, release run |
| Lookups per 1,000 clocks, earlier fixed mix | at least 1000 | 1000 | bench `workload_fixed` |
| Probes per 1,000 lookups (workload) | at least 2500 | 2509 | bench `workload` |
| Latency of a two-probe lookup | at most 32 clocks | 26 (26 at an idle bank) | bench `latency` |
| Probe round trip at the farthest bank | at most 9 clocks | 9 (9 at an idle bank) | bench `latency` |
| Setup at SS, partition | 0.840 ns | +49.7 ps (aim +8 ps) | release run |
| Hold at FF, partition | 0 | +9.2 ps (aim +5 ps) | release run |
| Setup at SS, top | 0.840 ns | +17.3 ps at `scan_in[9]` (aim +8 ps) | release run (top-eco-2) |
| Hold at FF, top | 0 | +11.8 ps at `req_vrf[11]` (aim +5 ps) | release run |
| Flat timing, top with the routed partitions | 0 | setup +9.8 ps at SS, hold +9.6 ps at FF (+26.7 ps at SS) | own check `check-flat-timing` |
| Cells, partition (planned 10,000) | at most 20,000 | 9,902 at synthesis (queue depth 24) | release run |
| Cells, top (planned 55,000) | at most 110,000 | 62,580 at synthesis (101,657 with the partitions) | release run |
| Die area | at most 26,500 and 180,000 um² | 26,017 and 178,686 um² | release run |
| Outline of the top | 8:1 within 1% | 8.015:1, 1,196.75 x 149.31 um | own check `check-mfib` |
| Port registers from the mean clock arrival (R11) | within 42 ps | 25.3 ps worst of all corners (12.5 ps at SS) | release run |
| Static IR drop, partition share | 0.4% | 0.073% at sign-off's power | release run |
| Static IR drop, top share | 2.0% | 0.94% VSS, 0.82% VDD from the bumps at sign-off's power of 66.1 mW | release run |
| SLVT share | at most 35% per level | partition 2.5%, top 15.3% (routed) | own check `check-slvt` |
| Flops behind clock gates | at least 92% | partition 99.8%, top 98.0% (routed) | own check `check-gating` |
| Channels between partitions | at most 12 um | 4.21 um | own check `check-channels` |
| Scan chains shift end to end | every chain | 12 of 12 at the routed top (27,493 flops), 2 of 2 in the partition | own check `check-scan` |
| Idle and quarter-load power against full load | at most 15% and 40% | idle 11.0%, quarter 37.1% of 49.67 mW | own check `check-power-ratios` |
| Static IR drop at 1.25 times full load, both levels (estimate, macros at the specification's figures) | 3% a rail | 1.93% VDD, 2.06% VSS; partition 0.30% at full load and 0.38% at 1.25 times (share 0.4%), top 1.36% | `make handoff` in the release build |
| Router violations and design rules | none | 0 judged at both levels; the deck ran on 53 of 264 windows of the partition and 360 of 1,800 of the top, and does not judge 31,035 and 290,791 markers in the 11 and 15 rules that stock blocks break too | release run |
| Memory BIST and every bench run in gate-level simulation | passes | 24 of 24 at each level, synthesized and final netlists, from three random starts and all ones | release run |
| Mutants caught, partition | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | release run |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | release run |
| Coverage, partition | 90% lines and branches | 100% lines, 100% branches | release run |
| Coverage, top | 90% lines and branches | 99.7% lines, 98.9% branches | release run |
| Equivalence of netlist and RTL | proved | passes at both levels; 137 of 43,117 compare points of the top and 243 of 11,983 of the partition rest on 20,000 random cycles, not a proof (Verification, Equivalence) | release run |
| Sign-off | SIGNOFF PASS at every level | partition PASS; top **FAIL** on the rate goal alone (OPEN without the release bars, as in `top_full5`) | release run |

The partition is about half its first estimate and the top about three times
its own. We neither padded the partition nor cut function from the head, and
the sequencer's 64 slots with per-slot outcome registers written by four
return ports are most of the top. The planned sizes are 10,000 cells for a
partition and 55,000 for the top, and the specification's size limits are
twice these (Specification, Planned sizes). The aging and allocation queues
took the top from 54,666 to about 62,000 cells.

## What is closed and what is open

Closed at this commit:

- Specification (`doc/interface.rst`, `doc/specification.rst`), integration
  notes, power notes, design review table (findings R1 to R37), floorplan,
  constraint and verification notes, throughput model and its notes.
- Full RTL of both levels with all 61 macros; the sequencer retires a
  (\*,G) lookup at once and sends its aging update from a queue per bank,
  an allocation queue of 8 sits ahead of the 64 slots, and the slot gates
  hang on eight group gates. The reference model and the self-checking
  testbench (twelve runs) with the workload of ordinary traffic.
- Constraints by mode (`func`, `shift`); synthesis, floorplan, power grid,
  scan swap, placement, scan stitch, clock tree, routing, the ECO stage on
  the routed top with its round for the port paths, fill and GDS of both
  levels under make; per-corner views of the partition, each corner written
  in a session of its own; hand-off views of both levels (`make handoff`).
- The 8:1 outline (run record outline-1), the power ratios (run record
  power-1), and the static drop of both levels at 1.25 times full load
  (`doc/power.rst`).
- Timing margins at both levels in sign-off and in flat timing: the ECO's
  port round gives the result outputs hold against the late reference and
  takes the inputs' hold chains to SLVT while their hold allows (run record
  top-eco-2). Top setup went from +2.5 to +17.3 ps, and flat timing passes.
- The partition's full sign-off with the release bars (SIGNOFF PASS).
- The release run of both levels from a clean checkout (release 1.1 above,
  and release 1.0 before it), with the top's sign-off time-outs set from the
  measured time of its constraint audit.

Open (each with its figure in `signoff/pending` or in the table above):

- Throughput on ordinary traffic: 997 lookups per 1,000 clocks (limit 1000)
  after five attempts (run records throughput-1, throughput-2 and
  throughput-3). Probes sent ahead from the 24 oldest slots reached a worst
  window of 999 in the model and no gain in the testbench (997, 985, 994, 982
  and 997 with seeds 1 to 5): a long (S,G) lookup whose hit is found ahead
  needs a second probe for that hit, since only the deciding probe may set
  its aging bits. The fifth attempt traced the testbench's own traffic. Its
  stalls follow retires held by the full aging queue of the bank that the
  key set loads most (95 of 150 stall clocks at seeds 1 to 4) and six-probe
  lookups that outlive the window. In the model, the bench's traces and
  random draws reach the goal only with (\*,G) updates on wires of their own
  and two clocks out of the probe loop at every bank. No register stage of
  the loop can be merged with its neighbour at 840 ps on the release 1.1
  layouts (run record loop-stages), so the attempt stopped before the RTL.
  A result buffer with a free list would widen the window, but it would hold
  more lookups in flight than the 64 that the requirements give the
  sequencer, and was not made. The top is not signed off on this goal alone.

Weak points, listed:

- Flat timing's setup at SS (+9.8 ps) is inside the sequencer, and its hold
  at FF (+9.6 ps) inside a partition, both near the aims of 8 and 5 ps.
- The result outputs' setup at SS in flat timing is +10.9 ps, since their
  hold is met against the late reference (run record top-eco-2).
- The partition's pin channels are 16.6 um wide, near their 15 um floor
  (run record outline-1).
- The testbench's small key set gives uneven bank shares: one bank takes
  26% to 29% of the probes and 26% to 32% of the updates (seed 2 reads 989;
  run record throughput-3).
- The throughput model, replaying the testbench's traces of the design as
  built, counts 21, 71, 19, 28 and 7 stall clocks at seeds 1 to 5 against
  the testbench's 22, 90, 19, 19 and 0 (run record throughput-3).
- Sign-off's netlist-to-RTL comparison leaves 137 compare points of the top
  and 243 of the partition to random simulation rather than proof. The
  project's own proofs of the stitched netlists cover every compare point at
  both levels, in their own counting, with scan held off (Verification,
  Equivalence).
- Surviving mutants are listed with their reasons in the verification notes
  (Surviving mutants); every open survivor has a test that kills it, and the
  rest are equivalent at the ports.

## Building and testing

The project needs the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge, GNU
make and Python 3.

    make test              # the landing checks that CI runs (.ci/run)
    make bench TEST=workload  # one testbench test on the RTL, log in build/bench
    make traces            # the workload test at seeds 1 to 5 with the trace monitor, CSV in build/traces
    make report-loop-stages  # worst setup path into each probe loop stage, on routed databases in build/
    make mfib_bank         # the partition through routing, GDS and views
    make mfib BANK_VIEW_STAGE=final  # the top through routing and GDS, on the routed partition
    make equiv-mfib_bank   # partition RTL against its stitched netlist
    make own-checks        # the project's own target checks
    make handoff           # views of both routed levels, power and IR notes, under build/handoff
    make signoff           # both levels from a clean checkout, sign-off, own checks, hand-off
    make signoff SIGNOFF_FLAGS=--release  # the same with the release bars (releases 1.0 and 1.1)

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
