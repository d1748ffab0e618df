release-1: release 1.0, commit 4710770
======================================

A clean checkout of commit 4710770 was built and judged in one command,
``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, in an empty build
folder: the partition to GDS and its views, the partition's sign-off with
the release bars, the top to GDS on the routed partition, the top's sign-off
with the release bars, ``make -k own-checks own-checks-test`` and ``make
handoff``. It ran from 04:38 to 06:24 on 2026-12-24 and ended with exit
status 2, from the top's release verdict alone; every own check and its bad
input, and the hand-off, passed.

The top's flow gave the same ECO as the working build of run record
top-eco-2 (``port chains: 418 hold buffers of the inputs taken to SLVT, 138
kept for hold``, the same stage slacks), and sign-off read the same slacks as
``ports_slack5``.

Sign-off, ``signoff run signoff/mfib_bank.toml -j 8 --release``
---------------------------------------------------------------

.. code-block:: text

   PASS  record       28 of 28 items passed
   figures: ... synth_cells=9902 die_area_um2=26017 cell_area_um2=2454.9 wire_length_um=2.178e+05
            power_mw=8.1452 period_ns=0.84 setup_slack_ns=0.049722 hold_slack_ns=0.009242 ...
   SIGNOFF PASS mfib_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off, ``signoff run signoff/mfib.toml -j 8 --release -D bank_views=build/mfib_bank/views``
----------------------------------------------------------------------------------------------

.. code-block:: text

   FAIL  goals        4 of 5 items passed
         bench_lookups_per_kclk fail 997 (at least 1000)
   PASS  record       29 of 29 items passed
   PASS  levels       build/signoff/mfib_bank/report.json says PASS
   slack setup/func/SS   0.01729 ns, scan_in[9] to u_config.g_result[0].word[13]$_DFF_P_/SI
   slack hold/func/FF    0.011797 ns, req_vrf[11] to u_ingress.in_vrf[11]$_DFF_P_/D
   clocks port_skew/func/FF/clk  0.025327 ns (at most 0.042); SS 0.012466 ns
   ir drop/VDD 0.82086 %, drop/VSS 0.93786 % (at most 2) at 66.08 mW
   mutants all 27 of 30, control 19 of 20; coverage lines 99.68 %, branches 98.904 %
   gatesim 24 of 24; drc ran 258 rules, 0 violations judged
         (the deck ran on 360 of the die's 1800 windows; 290791 markers lie in
         15 rules that stock blocks break too, and are not judged)
   figures: ... synth_cells=62580 die_area_um2=1.7869e+05 power_mw=66.077 setup_slack_ns=0.01729 hold_slack_ns=0.011797 ...
   SIGNOFF FAIL mfib (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, faults

With the release bars nothing may be open, so the goal that
``signoff/pending`` lists fails the run; without them the same item reads
OPEN, as in ``top_full5``.

Own checks and hand-off
-----------------------

.. code-block:: text

   PASS slvt-share mfib: 15.3% of 90870 cells are SLVT (limit 35%)
   PASS gated-flops mfib: 98.0% of 13281 flops behind clock gates (at least 92%)
   PASS scan-shift mfib: 12 chains, 27493 flops, 27203 bits compared, none wrong
   PASS flat-timing mfib func slow: setup 9.8 ps (TNS 0.0), hold 26.7 ps (TNS 0.0)
   PASS flat-timing mfib func fast: setup 188.2 ps (TNS 0.0), hold 9.6 ps (TNS 0.0)
   PASS power-ratios mfib: full 49.67 mW, quarter 18.43 mW, 37.1% of full (limit 40%), idle 5.48 mW, 11.0% of full (limit 15%)
   both levels, VDD: 1.927% at 1.25 times full load (limit 3.0%)
   both levels, VSS: 2.063% at 1.25 times full load (limit 3.0%)

The partition's own checks read as before (SLVT 2.5%, gated flops 99.8%,
utilization 54.0, 54.6 and 55.5%, two chains of 3,553 flops). The top's
abstract differs from the routed top by at most 13.4 ps on the 56 port paths
that the hand-off compares.

Compared with the README
------------------------

Every figure of the README's table was taken from this build or, where the
row says so, from an earlier run record. Against the figures that the README
gave before the release (layout of commit c93d92a), the port round changed
the top's setup (+2.5 to +17.3 ps), hold (+12.0 to +11.8 ps), flat timing
(hold -27.8 to +9.6 ps at FF), SLVT share (14.7 to 15.3%), power ratios
(37.0 and 10.9% to 37.1 and 11.0%), the top's sign-off power (66.03 to
66.08 mW) and drop (0.94% VSS and, newly given, 0.82% VDD), and the
abstract's largest difference (13.9 to 13.4 ps). Every other figure is
unchanged. The top's layout picture was drawn again from this build.
