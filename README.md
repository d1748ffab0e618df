# Heiferix-MFIB

Heiferix-MFIB is the multicast (S,G) route lookup of one 800 Gb/s pipe of a
router ASIC, on ASAP7 at 1.190 GHz. It takes one request a clock, masks it to
eight group and eight source prefix lengths, screens the sixteen candidates
with blocked Bloom filters, probes a four-bank hash table longest match
first from a 64-lookup sequencer, checks the incoming interface against the
route's expected RPF interface and returns a 52-bit result in request order
on a credit link. Software fills the table and the filters over APB. The top
`mfib` holds the head and four copies of the hardened partition `mfib_bank`
(61 SRAM macros in all).

![Top level after global placement](runs/mfib_place.png)

**Status: not signed off.** The partition `mfib_bank` is routed to GDS and
its full sign-off run gives SIGNOFF PASS (`bank-route-3`). The top is placed
and scan-stitched but not routed, so the design as a whole is not signed off.
`signoff/pending` lists the open items with their figures.

## Targets and results

Figures come from the runs named, whose records and commits are in `runs/`
(`runs/runs.rst` is the table); the bench and mutation figures are those of
the landing checks (`make test`) at commit 570948a. Layout figures of the top rest on the partition's views and
on typical-only SRAM models, so they are estimates until the top is routed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per 1,000 clocks (workload) | at least 1000 | 1000 | bench `workload` |
| Probes per 1,000 lookups (workload) | at least 2500 | 2515 | bench `workload` |
| Latency of a two-probe lookup | at most 32 clocks | 26 | bench `latency` |
| Probe round trip at the farthest bank | at most 9 clocks | 9 | bench `latency` |
| Setup at SS, partition, sign-off parasitics | 0.840 ns | +3.6 ps (hold +9.5 ps at FF) | `bank-route-3` |
| Setup at SS, top, after placement | within 5% of 0.840 ns | -10.5 ps with the 300 um head (-38.0 ps with 250 um) | `top-route-2`, `top-place-3` |
| Cells, partition (estimate 19,000) | size bar 57,000 | 9,902 at queue depth 24 | `bank-depth`, `bank-place-1` |
| Cells, top (estimate 20,000) | size bar 60,000 | 55,452 | `top-synth-2` |
| SLVT share | at most 35% per level | partition 3.4% (routed), top 18.1% (stitched) | own check `check-slvt` |
| Port registers from the mean clock arrival (R11) | within 42 ps | within 13 ps at SS, TT and FF, before routing | `top-cts-1` |
| Flops behind clock gates | at least 92% | partition 99.8%, top 98.6% | own check `check-gating` |
| Channels between partitions | at most 12 um | 4.16 um | own check `check-channels` |
| Scan chains shift end to end | every chain | 12 of 12 at the top, 2 of 2 in the partition | own check `check-scan` |
| Static IR drop, partition share | 0.4% | 0.14% at the workload's power | `bank-route-3` |
| Static IR drop, top share | 2.0% | not run | open |
| Idle and quarter-load power against full load | at most 15% and 40% | not measured | open |
| No SRAM enabled at idle, bank macros only with an access | RTL assertions | hold in every bench run | bench |
| Mutants caught, partition | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `make test`, `bank-route-3` |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `make test` |
| Coverage, partition | 90% lines and branches | 100% lines, 100% branches | `bank-route-3` |
| Sign-off | SIGNOFF PASS at every level | partition PASS, top not run in full | `bank-route-3`, open |

The partition is about half its estimate and the top nearly three times its
own. We neither padded the partition nor cut function from the head, and the
sequencer's 64 slots with per-slot outcome registers written by four return
ports are most of the top (about 38,000 cells). The locked limits plan 38,000
and 40,000 cells, twice the requirements' estimates of 19,000 and 20,000.

## What is closed and what is open

Closed at this commit:

- Specification (`doc/interface.rst`, `doc/specification.rst`), integration
  notes, design review table (findings R1 to R15), floorplan, constraint and
  verification notes.
- Full RTL of both levels with all 61 macros, the reference model, the
  self-checking testbench (twelve runs, all passing in about 25 s) and the
  cycle-level throughput model. The bank queue depth is 24.
- Constraints by mode (`func`, `shift`) for both levels; synthesis,
  floorplan, power grid, scan swap, placement and scan stitch of both
  levels; clock tree, routing, fill, GDS and per-corner views of the
  partition.
- The partition's full sign-off (SIGNOFF PASS), with its figures recorded
  in `runs/signoff.csv`.
- Equivalence of the partition's stitched netlist with its RTL, the
  floorplan and scan check of the placed partition, and the project's own
  checks (SLVT share, gated flops, utilization, channels, scan shift through
  every chain, no unknown control output after reset), each seen to fail on
  a bad input (`doc/checks.rst`).

Open (each with its figure in `signoff/pending` or in the table above):

- The top is not routed. Its clock trunk with matched branches (R11) is
  built, but setup after the tree is -158 ps at SS, because the 1.1 ns
  insertion delay costs about 55 ps of derate on every long path, and the
  first global route overflowed by about 11,000 tracks, nearly all
  horizontal in the head (`top-cts-1`, `top-route-1`). A head widened from
  250 to 300 um cut that to 2,944 tracks, with setup on the routes at -231 ps
  (`top-route-2`). Shorter trunk stages, the remaining overflow at the
  filter rows' east end and under the key files, then detailed routing, GDS,
  views and the top's full sign-off in both modes are the next work.
- The partition passes sign-off with only +3.6 ps of setup slack at SS; the
  denser M5 straps that brought its IR drop from 0.64% to 0.14% cost about
  24 ps, and an M5 pitch between the two has not been tried.
- The path from the configuration unit to bank 3's configuration relay
  (about 830 um in one clock, -38 ps at placement) wants a register at the
  head; it is the top's worst path.
- Throughput depends on the probe mix: the testbench's fixed mix of 2.515
  probes a lookup runs at 1000 lookups per 1000 clocks, but with a
  heavy-tailed mix and half the lookups sending an aging update the
  throughput model holds full rate only to 2.14 probes (2.61 with a binomial
  mix, 2.88 with 80 slots). See Throughput model.
- Idle and quarter-load power ratios, the top's IR drop and flat timing need
  a routed top. Their scripts are written (`doc/checks.rst`); flat timing is
  unrun.
- Coverage of the top's RTL, RTL freeze and the release run are not done.
- Mutants that survive are listed with their reasons in `doc/verification.rst`.
- The locked planned sizes (38,000 and 40,000 cells) are twice the
  requirements' estimates; they are kept as locked and listed in
  `signoff/pending`.

## Building and testing

The project needs the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge, GNU
make and Python 3.

    make test              # the landing checks that CI runs (.ci/run)
    make mfib_bank         # the partition through routing, GDS and views
    make scan_stitch-mfib  # the top through scan stitch
    make equiv-mfib_bank   # partition RTL against its stitched netlist
    make own-checks        # the project's own target checks
    make signoff           # both levels from a clean checkout, sign-off, own checks

`build/` holds every result and is rebuilt from committed files.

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
