release-1.3: release run of commit 6387f12, with spare cells
=============================================================

The run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean
clone of commit 8f10bab, started at 04:10. Before the top's sign-off began,
the clone was brought to commit 6387f12, which records the top's figures in
``runs/signoff.csv`` (from run ``top_rec3`` of the same layout) and changes
nothing that a stage reads. The final DEFs of both levels are the same files,
byte for byte, as those of the main build that ``top_rec3`` and the
partition's recording run judged.

The partition passes. The top fails on the ``clocks`` check alone, so
release 1.3 is not signed off and release 1.2 stays the release. The make
target was stopped after the top's sign-off, before its own checks and
hand-off, and those ran in the main build on the same layout instead. The
partition's trial ECO then ran in the clone (run record eco-trial-1).

Sign-off
--------

Partition (``build/signoff/mfib_bank`` of the clone)::

    PASS  slack        33 of 33 items passed, 77 s
    PASS  clocks       10 of 10 items passed, 171 s
    PASS  rtl          7 of 7 items passed, 217 s
    PASS  gatesim      24 of 24 items passed, 475 s
    PASS  drc          3 of 3 items passed, 481 s
    PASS  mutants      2 of 2 items passed, 589 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS mfib_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top (``build/signoff/mfib`` of the clone)::

    PASS  slack        36 of 36 items passed, 432 s
    PASS  gatesim      24 of 24 items passed, 1650 s
    FAIL  clocks       13 of 16 items passed, 2397 s
            fail port_skew/func/SS/clk: 0.042894 ns (at most 0.042), u_egress.u_result_port.out_data[41]$_DFF_P_/CLK at 1.198, mean 1.155; 2 of 166 port registers over
            fail slew/func/TT: 72.459 ps (at most 60), spare_g032_flop_1/CLK; 6 of 11749 pins over
            fail slew/shift/TT: 72.459 ps (at most 60), spare_g032_flop_1/CLK; 6 of 11749 pins over
    PASS  mutants      2 of 2 items passed, 2879 s
    PASS  drc          3 of 3 items passed, 3690 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF FAIL mfib (not signed off): 30 passed; failed: clocks; not applicable: frozen, antenna, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 run
   * - Partition setup, hold (sign-off)
     - +70.3, +9.2 ps
     - +55.1, +9.6 ps
   * - Top setup, hold (sign-off)
     - +18.7, +10.3 ps
     - +20.3 ps (``req_valid``), +8.4 ps (``res_credit`` at SS)
   * - Flat timing, setup at SS, hold at FF
     - +8.6, +9.5 ps
     - +20.4, +7.0 ps
   * - Synthesized cells, partition and top
     - 10,006 and 59,680
     - 10,006 and 58,468 (98,147 with the partitions)
   * - Top power (sign-off, TT)
     - 65.05 mW
     - 64.68 mW
   * - Power ratios, quarter and idle
     - 37.5%, 11.0% of 45.72 mW
     - 37.2%, 10.7% of 44.94 mW
   * - SLVT share, partition and top
     - 3.4%, 14.0%
     - 2.5%, 15.1%
   * - Flops behind clock gates, partition and top
     - 99.8%, 97.7%
     - 99.8%, 97.6% (with the spare flops)
   * - IR drop of the top at sign-off's power
     - 0.93% VSS
     - 0.93% VSS
   * - Port registers from the mean clock arrival
     - 35.6 ps
     - 42.9 ps, over the 42 ps limit
   * - Clock slew at a register, top, TT
     - 32.7 ps
     - 72.5 ps at a spare flop, over the 60 ps limit
   * - Mutants, top
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Workload at seeds 1 to 5, routed netlists
     - 1000, 999, 999, 999, 1000
     - 1000, 999, 999, 999, 1000 (``make netlist-workloads``)

The own checks (``make -k own-checks`` in the main build, same layout) all
pass: floorplan targets, SLVT, gating, scan shift (12 chains of 26,501
flops at the top, 2 of 1,844 in the partition), spares (42.5 and 41.1 um of
reach), channels 4.212 um, flat timing, power ratios. The hand-off was not
run on this layout.

Cause of the clock failures
---------------------------

The six slow pins are spare flops of the band's groups. The flow hangs each
spare flop on the leaf of the nearest register of its clock after the tree
is balanced, and keeps them off the leaves of the balance chains. Between
the band's relay stretches that register is up to 100 um or more away, and
the wire to the spare flop slows the leaf's edge. The port registers' spread
from the mean moved from 35.6 to 42.9 ps with the spares. Three further ways
of hanging the flops were built in the main build after this run and judged
with the router's timing and the clock slew and arrival of every register at
SS (run record spares-1): a buffer beside each far group on the nearest
leaf, a buffer on the nearest band tap, and a buffer beside the nearest
register. None kept both the slew under the limit and the margins. The
flow at the commits that follow is that of this run.

Second run of the top
---------------------

The layout of commit c2e3f6c (spare flops of far groups on a clock buffer of
their own, run record spares-1) was rebuilt in the clone, whose partition
stages gave the same DEF, byte for byte, and its top's release sign-off was
started at 05:54. It was killed by the kernel for lack of memory at about
06:03, while a local run of the landing checks and a partial sign-off of the
top's trial shared the machine, and gave no verdict.

Its ``clocks`` check then ran alone on the main build's identical layout
(``signoff run signoff/mfib.toml --only clocks -j 2``, ``top_clk2``, 76
minutes) and failed worse than the first run::

    fail port_skew/func/SS/clk: 0.077708 ns (at most 0.042), u_egress.u_result_port.out_data[41]$_DFF_P_/CLK at 1.189, mean 1.111; 54 of 166 port registers over
    fail slew/func/TT: 60.715 ps (at most 60), spare_g032_flop_1/CLK; 2 of 11749 pins over
    fail port_skew/func/TT/clk: 0.048678 ns (at most 0.042), u_egress.u_result_port.out_data[41]$_DFF_P_/CLK at 0.8929, mean 0.8442; 52 of 166 port registers over

The slow pins are nearly mended, but the port registers' mean arrival at SS
fell from 1.155 to 1.111 ns while the east result port stayed at about
1.19 ns. Our reading, not tested, is that the head's port registers moved
against the balance, which the top's tree sets before the spares are hung.
Keeping the spare flops off the port registers' leaves,
or hanging them before the balance with their own chains (as R51 warned
against), are the next candidates; neither has been judged by sign-off.
