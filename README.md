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

![Top level routed, with fill (run top_full5, layout of commit c93d92a)](runs/mfib_final.png)

**Status: the partition is signed off; the top is not.** Both levels are
routed to GDS on the 8:1 outline from the RTL with the sequencer's aging and
allocation queues and the slot group clock gates, and have had full sign-off
runs on the layout of commit c93d92a. The partition `mfib_bank` passes
(SIGNOFF PASS, run `bank_full8`). The top `mfib` reads SIGNOFF OPEN in run
`top_full5`: every check passes but the throughput goal, which the listed
item `mfib:goals:bench_lookups_per_kclk` holds open (997 lookups per 1,000
clocks on ordinary traffic, limit 1000). Of the project's own checks, flat
timing fails at the result outputs' hold, which sign-off passes. Both runs
are recorded in `runs/signoff.csv`, and `signoff/pending` lists every open
item with its figure and cause.

## Targets and results

Figures come from the runs named, whose records and commits are in `runs/`
(`runs/runs.rst` is the table). Sign-off figures are those of the full runs
`bank_full8` and `top_full5` on the layout of commit c93d92a, built with
`THREADS=8`. The partition's run used the testbench of commit ca833bc and
the top's that of commit 4046568, whose added tests for surviving mutants the
partition's run `bank_bench9` repeated (bench, coverage, mutants and
gate-level runs pass). Later commits change only notes and records.
The own checks ran on the same layout (Checks, Results).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per 1,000 clocks, ordinary traffic | at least 1000 | **997** (989 and 997 with seeds 2 and 3) | bench `workload`, `top_full5` |
| Lookups per 1,000 clocks, earlier fixed mix | at least 1000 | 1000 | bench `workload_fixed` |
| Probes per 1,000 lookups (workload) | at least 2500 | 2509 | bench `workload` |
| Latency of a two-probe lookup | at most 32 clocks | 26 (26 at an idle bank) | bench `latency` |
| Probe round trip at the farthest bank | at most 9 clocks | 9 (9 at an idle bank) | bench `latency` |
| Setup at SS, partition | 0.840 ns | +49.7 ps (aim +8 ps) | `bank_full8` |
| Hold at FF, partition | 0 | +9.2 ps (aim +5 ps) | `bank_full8` |
| Setup at SS, top | 0.840 ns | +2.5 ps at `req_source[30]` (**aim +8 ps missed**) | `top_full5` (top-close-1) |
| Hold at FF, top | 0 | +12.0 ps (aim +5 ps) | `top_full5` |
| Flat timing, top with the routed partitions | 0 | setup +7.4 ps at SS, hold +11.2 ps at SS; **hold -27.8 ps at FF at the result outputs** in the router's reading of the output reference | own check `check-flat-timing` |
| Cells, partition (planned 10,000) | at most 20,000 | 9,902 at synthesis (queue depth 24) | `bank_full8` |
| Cells, top (planned 55,000) | at most 110,000 | 62,580 at synthesis (101,657 with the partitions) | `top_full5` |
| Die area | at most 26,500 and 180,000 um² | 26,017 and 178,687 um² | `bank_full8`, `top_full5` |
| Outline of the top | 8:1 within 1% | 8.015:1, 1,196.75 x 149.31 um | own check `check-mfib` |
| SLVT share | at most 35% per level | partition 2.5%, top 14.7% (routed) | own check `check-slvt` |
| Port registers from the mean clock arrival (R11) | within 42 ps | 25.3 ps worst of all corners (12.5 ps at SS) | `top_full5` |
| Flops behind clock gates | at least 92% | partition 99.8%, top 98.0% (routed) | own check `check-gating` |
| Channels between partitions | at most 12 um | 4.21 um | own check `check-channels` |
| Scan chains shift end to end | every chain | 12 of 12 at the routed top, 2 of 2 in the partition | own check `check-scan` |
| Idle and quarter-load power against full load | at most 15% and 40% | idle 10.9%, quarter 37.0% of 49.62 mW | own check `check-power-ratios` |
| Static IR drop, partition share | 0.4% | 0.073% at sign-off's power | `bank_full8` |
| Static IR drop, top share | 2.0% | 0.94% (6.6 mV) from the bumps at sign-off's power of 66.0 mW | `top_full5` |
| Static IR drop at 1.25 times full load, both levels (estimate, macros at the specification's figures) | 3% a rail | 1.93% VDD, 2.06% VSS; partition 0.30% at full load and 0.38% at 1.25 times (share 0.4%), top 1.36% | `make handoff-ir` on commit c93d92a's layout |
| Router violations and design rules | none | 0 at both levels | `bank_full8`, `top_full5` |
| Memory BIST and every bench run in gate-level simulation | passes | 24 of 24 at each level, synthesized and final netlists, from three random starts and all ones | `bank_full8`, `top_full5` |
| Mutants caught, partition | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `bank_full8` |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `top_full5` |
| Coverage, partition | 90% lines and branches | 100% lines, 100% branches | `bank_full8` |
| Coverage, top | 90% lines and branches | 99.7% lines, 98.9% branches | `top_full5` |
| Sign-off | SIGNOFF PASS at every level | partition PASS, top **OPEN** on the rate goal | `bank_full8`, `top_full5` |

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
  notes, power notes, design review table (findings R1 to R26, R16 to R26
  from the review of the sequencer's queues and the clock gates), floorplan,
  constraint and verification notes, throughput model and its notes.
- Full RTL of both levels with all 61 macros; the sequencer retires a
  (\*,G) lookup at once and sends its aging update from a queue per bank,
  an allocation queue of 8 sits ahead of the 64 slots, and the slot gates
  hang on eight group gates. The reference model and the self-checking
  testbench (twelve runs) with the workload of ordinary traffic.
- Constraints by mode (`func`, `shift`); synthesis, floorplan, power grid,
  scan swap, placement, scan stitch, clock tree, routing, the ECO stage on
  the routed top, fill and GDS of both levels under make; per-corner views
  of the partition, each corner written in a session of its own; hand-off
  views of both levels (`make handoff`).
- The 8:1 outline (run record outline-1) with its own check and a stretched
  bad input.
- The power ratios, by balance chains of small buffers in the trunk's delay
  chains and the group gates (run record power-1), and the static drop of
  both levels at 1.25 times full load with the macros at the specification's
  figures (`make handoff-ir`, `doc/power.rst`).
- The partition's full sign-off (SIGNOFF PASS, `bank_full8`, recorded), with
  +49.7 ps of setup and +9.2 ps of hold.
- The trace of the inputs' hold in the flat session, the router and sign-off
  (run record top-trace-1), and the shorter clock trunk.
- RTL freeze, declared in the specification (RTL freeze): later RTL changes
  name their reason (the throughput model, the power check, the design
  review).

Open (each with its figure in `signoff/pending` or in the table above):

- Throughput on ordinary traffic: 997 lookups per 1,000 clocks (limit 1000)
  after three attempts (run record throughput-1). Lookups of five or six
  probes that wait at busy issue ports outlive the 64-slot window. A result
  buffer with a free list would widen the window and was not made. The top's
  sign-off is OPEN on this goal alone.
- Flat timing fails the result outputs' hold at FF by 27.8 ps. The router's
  timer, which the check uses, reads an output's hold against the late
  arrival of its reference register, sign-off against the early one, which
  passes with +31.0 ps. The outputs were not given hold delay to meet the
  stricter reading.
- The top's setup margin is +2.5 ps against an aim of 8 ps. The request and
  scan inputs have a window of about 15 ps between setup at SS and hold at
  FF, since sign-off gives an input's reference and capture clocks no common
  path credit on about 1.27 ns of insertion (run record top-close-1).
- Surviving mutants are listed with their reasons in the verification notes
  (Surviving mutants); every open survivor now has a test that kills it, and
  the rest are equivalent at the ports.
- Release 1.0 has not been cut, since the top is not signed off. The
  partition's release run passes (`bank_release1`, commit 3d2ab9a, the
  record of `bank_full8` compared figure by figure). The top's release run
  was not made, because its open rate goal cannot pass the release bars.

## Building and testing

The project needs the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge, GNU
make and Python 3.

    make test              # the landing checks that CI runs (.ci/run)
    make bench TEST=workload  # one testbench test on the RTL, log in build/bench
    make mfib_bank         # the partition through routing, GDS and views
    make mfib BANK_VIEW_STAGE=final  # the top through routing and GDS, on the routed partition
    make equiv-mfib_bank   # partition RTL against its stitched netlist
    make own-checks        # the project's own target checks
    make handoff           # views of both routed levels, power and IR notes, under build/handoff
    make signoff           # both levels from a clean checkout, sign-off, own checks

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
