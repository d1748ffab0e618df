release-1.2: release run of commits 69ddbc8 and 04edf5f
=======================================================

Release 1.2 is the design with (\*,G) aging updates on a path of their own
(run record throughput-4). The run was ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` in a clean clone of commit 69ddbc8, 1 h 47 min in
all. It rebuilt both levels to GDS, ran sign-off with the release bars at
both levels, the own checks with their bad inputs, and the hand-off. The
routed DEF of both levels is the same file, byte for byte, as the layout
that the runs of throughput-4 judged.

Both levels pass. The top's first run failed on its record check alone: the top's
power figure in ``runs/signoff.csv`` was 32.62 mW, which the whole run
``top_full8`` had recorded with no run of the partition's own beside it, so
without the partitions' power. The release run read 65.05 mW with them. We
recorded the figure again with ``signoff run signoff/mfib.toml --only
power,levels --record`` in a copy of the release build (65.05 mW), committed
it as 04edf5f, and ran the top's sign-off again with the release bars in the
release build at that commit (``signoff run signoff/mfib.toml -j 12
--release -D bank_views=build/mfib_bank/views --out build/signoff/mfib``).
Commit 04edf5f differs from 69ddbc8 only in that figure, so no stage was
rebuilt, and the partition's release run stands for both.

Sign-off
--------

Partition (``build/signoff/mfib_bank``, commit 69ddbc8)::

    PASS  slack        33 of 33 items passed, 68 s
    PASS  gatesim      24 of 24 items passed, 482 s
    PASS  drc          3 of 3 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 662 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS mfib_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, first run (``build/signoff/mfib_69ddbc8``)::

    PASS  mutants      2 of 2 items passed, 3504 s
    PASS  drc          3 of 3 items passed, 4113 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       28 of 29 items passed, 0 s
            fail power_mw: 65.05, recorded as 32.623 (within 0.652)
    SIGNOFF FAIL mfib (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults

Top, at commit 04edf5f (``build/signoff/mfib``)::

    PASS  mutants      2 of 2 items passed, 2395 s
    PASS  sdc          21 of 21 items passed, 2756 s
    PASS  drc          3 of 3 items passed, 2966 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS mfib: 31 passed; not applicable: frozen, antenna, faults

The constraint audit finished in 46 minutes within its time-out of 180, and
the run took 49 minutes at ``-j 12``.

Figures: partition setup +70.3 ps at SS, hold +9.2 ps at FF, 8.11 mW, die
26,017 um²; top setup +18.7 ps at SS, hold +10.3 ps at FF, 65.05 mW, die
178,686 um². The rate goal reads 1000 lookups per 1,000 clocks, and the
pending list is empty.

Own checks and hand-off
-----------------------

Every own check passed and every bad input failed as it must::

    PASS flat-timing mfib func slow: setup 8.6 ps (TNS 0.0), hold 26.2 ps (TNS 0.0)
    PASS flat-timing mfib func fast: setup 192.2 ps (TNS 0.0), hold 9.5 ps (TNS 0.0)
    PASS power-ratios mfib: full 45.72 mW, quarter 17.16 mW, 37.5% of full (limit 40%), idle 5.05 mW, 11.0% of full (limit 15%)
    PASS slvt-share mfib: 14.0% of 85527 cells are SLVT (limit 35%)
    PASS slvt-share mfib_bank: 3.4% of 14635 cells are SLVT (limit 35%)
    PASS gated-flops mfib: 97.7% of 11601 flops behind clock gates (at least 92%)
    PASS gated-flops mfib_bank: 99.8% of 3644 flops behind clock gates (at least 92%)
    PASS scan-shift mfib: 12 chains, 26177 flops, 21799 bits compared, none wrong
    PASS channels mfib: widest 4.212 um between u_bank2 and u_bank3, 3 channels (at most 12 um)
    PASS aspect: 1196.748 x 149.310 um, 8.015:1, 0.19% from 8:1 (at most 1.0%)
    both levels, VDD: 1.900% at 1.25 times full load (limit 3.0%)
    both levels, VSS: 1.816% at 1.25 times full load (limit 3.0%)
    24 files in build/handoff/manifest.tsv, commit 69ddbc8f7b3978ca31a9266d03c5343c46a8e52c

Equivalence
-----------

Sign-off's ``rtl`` check passes at both levels but is not a full proof: at
the top 130 of 38,109 compare points (filter words of the hash units) rest
on 20,000 random cycles, and in the partition 254 of 12,257 (among them the
address inputs of way 7's macro). Its ``equiv`` check proves the final
netlists against the synthesized ones. ``make equiv-mfib_bank`` passes in
CI. The project's run of the top (``make equiv-mfib`` in the release build,
after the release run, 28 s) proved the stitched top equivalent to its RTL
with scan held off and the partitions compared at their pins.

Not checked
-----------

The DRC deck ran on 53 of 264 windows of the partition and 360 of 1,800 of
the top, and does not judge the markers in the rules that stock blocks break
too (32,513 and 280,247).
