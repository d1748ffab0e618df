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

Cause of the port spread, traced
--------------------------------

The reading above was wrong. The register clock arrivals that sign-off
wrote for its timing sessions (``timing/func/SS/sta.tsv`` of runs
``top_rec3``, on commit 598b5f2's layout, which is that of the first release
run, and ``top_clk2``, on commit c2e3f6c's) give each module's mean at SS:

.. list-table::
   :header-rows: 1

   * - Registers
     - 598b5f2 (ns)
     - c2e3f6c (ns)
   * - all 11,539 of the top (the mean)
     - 1.155
     - 1.111
   * - ``u_hash``, ``u_alloc_queue``, ``u_config``, ``u_filters``, ``u_ingress``, the sequencer's slots
     - 1.148 to 1.159
     - 1.102 to 1.110
   * - result and credit port registers (east end)
     - 1.190
     - 1.185
   * - release 1.2 (run ``top_full8``): the mean, the east port registers
     - 1.110, 1.145
     -

The whole head moved 47 ps earlier at once, so the change lies above the
head's own tree. Our reading, not tested, is that the partitions' insertion
delay, which changed with the partition's spares and decides whether the
head's root is delayed, is that change; the spare flops' buffers of commit
c2e3f6c do not reach that far.
Either way, the east port registers stand 35 to 83 ps after the ingress
registers once routed, against 1 to 15 ps in the tree stage's estimate. The
clock paths of two registers, timed on sign-off's parasitics of
``top_clk2`` in an STA session of our own against the tree builder's
estimate on M5:

- the spine's stages, 6 um under the partitions' pins, read 11 to 24 ps each
  slower routed than estimated: their nets carry 31 to 52 fF against 20 to
  29 fF, with little detour (the first stage's net 15% over its pins' span,
  the others within 3%), since the band's wires fill M6 in its north rows
  (21 to 43 horizontal M6 wires in the 3 um around the spine at six cuts
  across the band, against 0 to 13 in each 3 um of its three southmost
  bins).
  An east register landed 41 ps later than estimated;
- the return branch, 6 um above the core's south edge, read as estimated or
  a little faster;
- the head's own tree read 31 ps faster at SS than its estimate on M5.

The project's own final parasitics leave out via resistance, and timed on
them the same layout read 55 ps of port spread instead of sign-off's 77.7,
so the measurements here use a fresh extraction with the kit's via
resistances (in a scratch session), which gave sign-off's 77.5 ps and 54
registers over on ``top_clk2``'s layout.

Trunk in the south rows (commit 18b0580)
----------------------------------------

- The spine and the east branch run 3 um above the core's south edge.
- Partitions and taps are balanced to the ingress registers' mean at SS less
  25 ps, and each chain stops within half a balance stage (16.5 ps) of that
  target.
- A far spare group's clock buffer stands halfway between the register and
  the group, so that neither wire carries the whole run.

Built in a scratch build at 8 threads (``exp6``) and in the main build,
whose final DEF was the same file. Our own session on a fresh extraction:
port registers at most 31.7, 30.6 and 33.4 ps from the mean at SS, TT and
FF, none over 42; clock slew at most 47.2 ps at TT. Sign-off's slack check
(run ``top_slack9``): setup +19.3 ps, hold +11.9 ps. Its timing sessions'
clock arrivals, with the port registers of ``top_clk2``'s audit: at most
36.1 ps (SS, ``spare_g000_flop_0``, a chain's last flop), 36.0 ps (TT) and
38.5 ps (FF, ``u_egress.credit_port``) from the mean, and 47.7 ps of clock
slew at TT. The figures were recorded by run ``top_rec4`` (setup +19.3 ps,
hold +11.9 ps, 64.70 mW). The router's final timing reads setup +10.1 ps at
SS on the result outputs and hold +9.8 ps at FF.

Second release run (commit 2bbe817)
-----------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of
commit 2bbe817, started at 08:48. The partition passed (SIGNOFF PASS, 29
checks). The top's sign-off was stopped at 09:50, after 27 of its checks
had run, since one had failed and the fix was ready::

    FAIL  electrical   11 of 13 items passed, 489 s
            fail slew/func/SS: 1 pins over; worst load_slew33839/A 0.3253 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst load_slew33839/A 0.3253 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 502 s
    PASS  power        4 of 4 items passed, 1078 s
    PASS  ir           2 of 2 items passed, 1530 s
    PASS  gatesim      24 of 24 items passed, 1940 s
    PASS  routing      6 of 6 items passed, 2112 s
    PASS  clocks       16 of 16 items passed, 2516 s
    PASS  sdc          21 of 21 items passed, 2516 s

Every other check that ran passed (lock, rebuilt, size, placement,
structure, design, grid, crossings, bench, equiv, coverage, parasitics,
corners, rtl, macros, lvs, constrained, exceptions); drc, mutants and the
rest did not run. The clocks check passed with, in its timing sessions,
port registers at most 36.1, 36.0 and 38.5 ps from the mean at SS, TT and
FF (``spare_g000_flop_0`` at SS, ``u_egress.credit_port`` at TT and FF) and
47.7 ps of clock slew at TT (``spare_g008_flop_1``).

The slow pin is on a band net of the scan enable's tree, a 177 um run from
``load_slew33838``. Functional mode holds the scan enable at 0, so none of
the flow's repairs after global route saw that tree's slew, and the router's
timing has no path through it. Commit 0604042 gives the top's ECO stage a
round for the slew and capacitance limits alone with the case lifted, and
holds the stage's session to 288 ps (design review R60). On the main build
that round found and mended 9 pins, and sign-off's ``electrical`` and
``slack`` checks then passed (run ``top_elec11``: setup +20.0 ps, hold
+12.2 ps).

The partition's trial ECO ran in that clone too (``make THREADS=4
signoff-eco-mfib_bank``): SIGNOFF PASS, 30 checks, with the same figures as
in the first release clone (0 cells added, removed, resized or moved, 22
nets rerouted, setup +55.1 ps, hold +3.6 ps at FF). The partition's final
DEF of this clone is the same file as that of the main build of commit
0604042.

Third release run (commit 0604042): release 1.3
-----------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of
commit 0604042, started at 09:51, with both trials in the same clone
(``make THREADS=4 signoff-eco-mfib_bank``, ``make THREADS=4 eco-trial-mfib``
and ``make THREADS=6 signoff-eco-mfib``; run record eco-trial-1). Both
levels pass with the release bars, so release 1.3 is this commit.

Partition (``build/signoff/mfib_bank`` of the clone)::

    PASS  slack        33 of 33 items passed, 72 s
    PASS  clocks       10 of 10 items passed, 156 s
    PASS  gatesim      24 of 24 items passed, 440 s
    PASS  drc          3 of 3 items passed, 462 s
    PASS  mutants      2 of 2 items passed, 580 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS mfib_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top (``build/signoff/mfib`` of the clone)::

    PASS  electrical   13 of 13 items passed, 464 s
    PASS  slack        36 of 36 items passed, 471 s
    PASS  power        4 of 4 items passed, 1220 s
    PASS  ir           2 of 2 items passed, 1849 s
    PASS  gatesim      24 of 24 items passed, 1944 s
    PASS  clocks       16 of 16 items passed, 2545 s
    PASS  sdc          21 of 21 items passed, 2546 s
    PASS  mutants      2 of 2 items passed, 3334 s
    PASS  drc          3 of 3 items passed, 4027 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS mfib: 31 passed; not applicable: frozen, antenna, faults

Its clocks items at ``func``::

    port_skew/func/SS/clk pass 0.035874 ns (at most 0.042), spare_g000_flop_0/CLK at 1.064, mean 1.029; 0 of 166 port registers over
    slew/func/TT pass 47.446 ps (at most 60), spare_g008_flop_1/CLK; 0 of 11749 pins over
    port_skew/func/TT/clk pass 0.035832 ns (at most 0.042), u_egress.credit_port$_DFF_P_/CLK at 0.7414, mean 0.7772; 0 of 166 port registers over
    port_skew/func/FF/clk pass 0.038331 ns (at most 0.042), u_egress.credit_port$_DFF_P_/CLK at 0.5883, mean 0.6266; 0 of 166 port registers over

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - First run (6387f12)
     - Release 1.3 (0604042)
   * - Partition setup, hold (sign-off)
     - +70.3, +9.2 ps
     - +55.1, +9.6 ps
     - +55.1, +9.6 ps
   * - Top setup, hold (sign-off)
     - +18.7, +10.3 ps
     - +20.3, +8.4 ps
     - +20.0 ps (a filter SRAM's read into ``u_filters.bist_error``), +12.2 ps at FF
   * - Flat timing, setup at SS, hold at FF
     - +8.6, +9.5 ps
     - +20.4, +7.0 ps
     - +10.5, +10.5 ps
   * - Synthesized cells, partition and top
     - 10,006 and 59,680
     - 10,006 and 58,468
     - 10,006 and 58,468 (98,147 with the partitions)
   * - Top cell area (sign-off)
     - not recorded here
     - 11,761.5 um²
     - 11,795.1 um²
   * - Top power (sign-off, TT)
     - 65.05 mW
     - 64.68 mW
     - 64.75 mW
   * - Power ratios, quarter and idle
     - 37.5%, 11.0% of 45.72 mW
     - 37.2%, 10.7% of 44.94 mW
     - 37.2%, 10.7% of 45.23 mW
   * - SLVT share, partition and top
     - 3.4%, 14.0%
     - 2.5%, 15.1%
     - 2.5%, 14.4%
   * - Flops behind clock gates, partition and top (with the spare flops)
     - 99.8%, 97.7%
     - 99.8%, 97.6%
     - 99.8% of 3,688, 97.5% of 11,749
   * - IR drop of the top at sign-off's power
     - 0.93% VSS
     - 0.93% VSS
     - 0.93% VSS, 0.81% VDD
   * - Port registers from the mean clock arrival
     - 35.6 ps
     - 42.9 ps, over the 42 ps limit
     - 38.3 ps (FF)
   * - Clock slew at a register, top, TT
     - 32.7 ps
     - 72.5 ps at a spare flop, over the 60 ps limit
     - 47.4 ps at a spare flop
   * - Mutants, top
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Spares' reach, partition and top
     - no spares
     - 42.5, 41.1 um
     - 42.5, 41.1 um

The own checks (``make -k own-checks`` in the release make) all passed:
partition floorplan, SLVT 2.5% and 14.4%, gating 99.8% and 97.5%, scan
shift (2 chains with 3,688 flops in all in the partition, 12 chains with 26,501 at the
top), spares within 42.5 and 41.1 um, channels 4.212 um, outline 8.015:1,
utilization, reset, flat timing (setup +10.5 ps at SS, hold +10.5 ps at
FF), power ratios (37.2% and 10.7% of 45.23 mW). ``make -k
own-checks-test`` saw every check fail its bad input.

Pictures
--------

Drawn again from the release clone's layout of commit 0604042:
``runs/mfib_final.png`` and ``runs/mfib_bank_final.png`` (``make
picture-LEVEL``), ``runs/mfib_spares.png`` and ``runs/mfib_bank_spares.png``
with the spare groups marked (``make picture-spares-LEVEL``), and
``runs/mfib_bank_eco_spares.png`` and ``runs/mfib_eco_spares.png`` with each
trial's taken spares marked (``make picture-eco-LEVEL``). The partition's
two spare pictures are the same files as before, since its layout did not
change since the first release run of 1.3.
