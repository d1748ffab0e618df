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

![Top level routed, with fill (run top-route-3)](runs/mfib_final.png)

**Status: not signed off.** Both levels are routed to GDS and have had a
full sign-off run in both modes. The partition `mfib_bank` passes
(SIGNOFF PASS, run `bank_full6`, recorded in `runs/signoff.csv`). The top
`mfib`, in its full run on the layout of commit 582b79f (`top_full2`),
passes 26 checks and misses setup by 52.5 ps at SS and hold by 10.3 ps at
FF; its record row is not written. RTL freeze is not declared.
`signoff/pending` lists every open item with its figure.

## Targets and results

Figures come from the runs named, whose records and commits are in `runs/`
(`runs/runs.rst` is the table). The top's sign-off figures are from the full
run `top_full2` on the layout of commit 582b79f (the commits after it change
only notes and the pending list); the first full run `top_full1` was on
commit 77a9dce. The bench and mutation figures are those of the landing
checks (`make test`) at commit a0d7cc7 and of the full runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per 1,000 clocks (workload) | at least 1000 | 1000 | bench `workload` |
| Probes per 1,000 lookups (workload) | at least 2500 | 2515 | bench `workload` |
| Latency of a two-probe lookup | at most 32 clocks | 26 | bench `latency` |
| Probe round trip at the farthest bank | at most 9 clocks | 9 | bench `latency` |
| Setup at SS, partition | 0.840 ns | +41.1 ps (hold +4.7 ps at FF) | `bank_full6` |
| Setup at SS, top | 0.840 ns | **-52.5 ps**, 133 endpoints; result outputs -49.5 ps | `top_full2` (top-route-3) |
| Hold, top | 0 | **-10.3 ps** at FF, 30 request inputs | `top_full2` |
| Flat timing, top with the routed partitions | 0 | **setup -80.8 ps** at SS, **hold -24.7 ps** at FF | own check `check-flat-timing` |
| Cells, partition (estimate 19,000) | size bar 57,000 | 9,902 at queue depth 24 | `bank-depth`, `bank_full6` |
| Cells, top (estimate 20,000) | size bar 60,000 | 54,666 (94,071 with the partitions) | `top_full2` |
| SLVT share | at most 35% per level | partition 3.1%, top 14.6% (routed) | own check `check-slvt` |
| Port registers from the mean clock arrival (R11) | within 42 ps | 27.4 ps (46.8 ps in `top_full1`) | `top_full2` |
| Flops behind clock gates | at least 92% | partition 99.8%, top 97.6% (routed) | own check `check-gating` |
| Channels between partitions | at most 12 um | 4.16 um | own check `check-channels` |
| Scan chains shift end to end | every chain | 12 of 12 at the routed top, 2 of 2 in the partition | own check `check-scan` |
| Static IR drop, partition share | 0.4% | 0.14% | `bank_full6` |
| Static IR drop, top share | 2.0% | 1.46% (10.2 mV) from the bumps, at 89.2 mW | `top_full2` |
| Idle and quarter-load power against full load | at most 15% and 40% | **not measured** | open |
| Router violations and design rules | none | 0 at both levels | `bank_full6`, `top_full2` |
| Memory BIST and every bench run in gate-level simulation | passes | 24 of 24 at each level, synthesized and final netlists, from three random starts and all ones | `bank_full6`, `top_full2` |
| Mutants caught, partition | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `bank_full6` |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `top_full2` |
| Coverage, partition | 90% lines and branches | 100% lines, 100% branches | `bank_full6` |
| Coverage, top | 90% lines and branches | 99.7% lines, 98.8% branches | `top_full2` |
| Sign-off | SIGNOFF PASS at every level | partition PASS; top misses setup and hold | `bank_full6`, `top_full2` |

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
  self-checking testbench (twelve runs) and the cycle-level throughput model.
- Constraints by mode (`func`, `shift`); synthesis, floorplan, power grid,
  scan swap, placement, scan stitch, clock tree, routing, fill and GDS of
  both levels under make; per-corner views of the partition, each corner
  written in a session of its own.
- The partition's full sign-off (SIGNOFF PASS on this commit, recorded).
- The top's full sign-off runs in both modes (`top_full1`, `top_full2`),
  with the misses of the first found and the largest fixed: the router's
  crosstalk repairs (setup from -179 to -44 ps), the partition's SRAM clock
  feed (its minimum period at the top from -12 to +31 ps), the request port
  clock gate, and the bench receiver's check before reset, after which the
  gate-level runs pass (`runs/top-route-3.rst`). Clock crossings are listed
  and pass; port skew (27.4 ps), IR drop from bumps on a 50 um grid, LVS
  trace, equivalence, design rules, coverage and mutants pass.
- The project's own checks on the routed top: SLVT share, gated flops,
  channels, scan shift through every chain, four-state reset check, and the
  flat timing script, which runs and fails (see below). Each check was seen
  to fail on a bad input (`doc/checks.rst`); the flat timing check fails on
  the design itself.

Open (each with its figure in `signoff/pending` or in the table above):

- Top setup at SS (-52.5 ps, 133 endpoints): the sequencer's key file read
  addresses and capture registers, about 500 ps of logic each, and the
  head's direct links to banks 0 and 1. Result outputs miss output setup by
  49.5 ps. Flat timing reads -80.8 ps.
- Top hold at FF at the request inputs (-10.3 ps; -24.7 ps flat). The port
  budgets count from the mean clock arrival without credit for a shared
  clock path, so the 5% derates on a 0.65 ns insertion delay take about
  65 ps of each port's window; the flow's own port timing also differs from
  sign-off's, which was not traced.
- The top's record row in `runs/signoff.csv`, written once it passes its
  timing.
- Idle and quarter-load power ratios: the method is written
  (`doc/checks.rst`), the gate-level activity runs of the routed top were
  not made.
- RTL freeze: the top's timing may still call for RTL changes (a register
  stage at the key file read address, relays for banks 0 and 1), so freeze
  is not declared.
- The partition's hold at FF is only +4.7 ps after the SRAM feed change.
- Throughput depends on the probe mix: the testbench's fixed mix of 2.515
  probes a lookup runs at 1000 lookups per 1000 clocks, but with a
  heavy-tailed mix and half the lookups sending an aging update the
  throughput model holds full rate only to 2.14 probes (2.61 with a binomial
  mix, 2.88 with 80 slots). See Throughput model.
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
    make mfib BANK_VIEW_STAGE=final  # the top through routing and GDS, on the routed partition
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
