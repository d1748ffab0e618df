release-1.1: release run of commit 348bfe4
==========================================

Release 1.1 is the design of release 1.0 with one change to the top's
sign-off configuration: every tool's time-out is tripled (``patience = 3``).
A release run of commit 4710770 on another machine of the same kind had
stopped the constraint audit of ``func`` at SS after its 60-minute time-out,
and the record check then failed on four figures that were not measured. We
timed the audit here on the layout of release 1.0: 36 minutes alone
(``signoff run signoff/mfib.toml --only sdc,exceptions,clocks,constrained
-j 4``) and 38 minutes in the whole release run of 1.0. The audit walks the
paths of each of the top's 57,438 timed endpoints in one thread, and the
sequencer's 64 slots hold most of them, so its time follows the design's
size and nothing in it is unusual. The fourth attempt at the rate goal, probes
sent ahead, was not adopted (run record throughput-2), so the RTL and the
flow are those of release 1.0.

The run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean
clone of commit 348bfe4, 1 h 27 min in all. It rebuilt both levels to GDS,
ran sign-off with the release bars at both levels, the own checks with their
bad inputs, and the hand-off. The routed DEF of both levels is the same file
as in release 1.0, byte for byte, and every figure below equals release
1.0's.

Sign-off
--------

Partition (``build/signoff/mfib_bank``)::

    PASS  sdc          20 of 20 items passed, 160 s
    PASS  mutants      2 of 2 items passed, 448 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS mfib_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top (``build/signoff/mfib``)::

    PASS  clocks       16 of 16 items passed, 2204 s
    PASS  constrained  19 of 19 items passed, 2204 s
    PASS  exceptions   3 of 3 items passed, 2204 s
    PASS  sdc          21 of 21 items passed, 2204 s
    PASS  drc          3 of 3 items passed, 3292 s
    FAIL  goals        4 of 5 items passed, 0 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF FAIL mfib (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, faults

The failed goal is ``bench_lookups_per_kclk``, 997 against at least 1000,
which ``signoff/pending`` lists with its four attempts. The audit finished
in 37 minutes within its time-out of 180.

Figures: top setup +17.3 ps at SS, hold +11.8 ps at FF, 66.08 mW, die
178,686 um²; partition setup +49.7 ps, hold +9.2 ps, die 26,017 um².

Own checks and hand-off
-----------------------

Every own check passed and every bad input failed as it must::

    PASS flat-timing mfib func slow: setup 9.8 ps (TNS 0.0), hold 26.7 ps (TNS 0.0)
    PASS flat-timing mfib func fast: setup 188.2 ps (TNS 0.0), hold 9.6 ps (TNS 0.0)
    PASS power-ratios mfib: full 49.67 mW, quarter 18.43 mW, 37.1% of full (limit 40%), idle 5.48 mW, 11.0% of full (limit 15%)
    PASS slvt-share mfib: 15.3% of 90870 cells are SLVT (limit 35%)
    PASS gated-flops mfib: 98.0% of 13281 flops behind clock gates (at least 92%)
    PASS scan-shift mfib: 12 chains, 27493 flops, 27203 bits compared, none wrong
    both levels, VDD: 1.927% at 1.25 times full load (limit 3.0%)
    both levels, VSS: 2.063% at 1.25 times full load (limit 3.0%)
    24 files in build/handoff/manifest.tsv, commit 348bfe4555e371294bc668c61ab710a105dd1fe7

Equivalence
-----------

Sign-off's ``rtl`` check compares each level's netlist with its RTL. It
passes at both levels but is not a full proof: at the top 137 of 43,117
compare points (filter words of the hash units) rest on 20,000 random cycles,
and in the partition 243 of 11,983 (among them the address inputs of way
7's macro). Its ``equiv`` check, final netlist against synthesized netlist,
proves every compare point at both levels. The project's own equivalence
run of the partition (``make equiv-mfib_bank``, in CI) proves all 1,481
compare points of the stitched netlist against the RTL, with scan held off.
The project's own run of the top (``make equiv-mfib``, run in the release
build after the release run) proved all 4,713 compare points of the stitched
top, with the partitions compared at their pins.

Not checked
-----------

The DRC deck ran on 53 of 264 windows of the partition and 360 of 1,800 of
the top, and does not judge the markers in the rules that stock blocks break
too (31,035 and 290,791), as in release 1.0.
