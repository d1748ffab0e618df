Own checks
==========

The sign-off command covers function, timing, layout and the decks. A few
targets of the specification lie outside it, and we check them with short
scripts of our own. Each reads what the flow has left in ``build/``, builds
nothing and ends with one ``PASS`` or ``FAIL`` line that carries its figure.
A missing file, an unread line or a simulator that stops early is a failure.

``make own-checks`` runs them all, and ``make own-checks-test`` runs each
one on a bad input that it must fail. The simulator's commands stand in
``tools/checks.mk``, ``tools/scan_shift.sh``, ``tools/xcheck.sh`` and
``tools/power_activity.sh``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Target
     - Script
     - What it checks
   * - ``check-slvt-LEVEL``
     - ``scripts/vt_share.py``
     - SLVT cells as a share of the level's own standard cells, at most 35%.
       Macros and partitions have no flavour and are left out.
   * - ``check-spares-LEVEL``
     - ``scripts/check_spares.py``
     - Every spare group as the placement stage inserted it
       (``reports/5_place_spares.txt``): each spare present with its cell,
       fixed and where it was placed, gate inputs and flop D on the group's
       tie, gate outputs open, a flop's clock, scan enable, scan input and
       output connected and off the tie, no other net on a tie, and every
       logic cell within 45 um of the centre of a complete group. After an
       ECO it excuses the spares that the fix took. ``SPARES_STAGE`` names
       the DEF (``final`` by default).
   * - ``check-gating-LEVEL``
     - ``scripts/gated_flops.py``
     - Flops whose clock pin is driven from an ICG cell through buffers and
       inverters only, at least 92% of the level's flops.
   * - ``check-utilization``
     - ``scripts/def_figures.py``
     - The partition's cells, taps and macros over its core (the box of its
       rows) after the scan swap, 54% within one point. The placed and
       routed figures are reported, with fill and decap cells left out.
   * - ``check-channels``
     - ``scripts/def_figures.py``
     - The gaps between partitions that stand side by side in the top's DEF,
       at most 12 um.
   * - ``check-scan-LEVEL``
     - ``scripts/scan_chains.py``, ``tb/mfib_scan_tb.sv``
     - Every chain is traced from ``scan_out`` back to its ``scan_in``, then
       the netlist is simulated with the kit's cell models and
       ``-nospecify``, with ``scan_en`` = 1 and ``test_mode`` = 1. Random
       bits go in at each ``scan_in``, and after the chain's length each one
       must come out at ``scan_out``, inverted when the chain has an odd
       number of inversions (SDFH has only QN). The top takes the
       partition's netlist for its four ``mfib_bank`` instances.
   * - ``check-x-reset``
     - ``tb/mfib_xcheck_tb.sv``
     - The top RTL in four states from power-up, with idle inputs.
       ``rst_n`` is held for 64 ``clk`` and 8 ``pclk`` periods and
       ``presetn`` for 4 ``pclk`` periods, their minimum lengths. After
       both have ended, ``req_ready`` and ``res_valid`` must be 0 or 1 for
       400 ``clk`` cycles and ``pready`` and ``pslverr`` for 40 ``pclk``
       cycles.
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl``
     - The routed top's netlist with each partition copy's netlist and
       parasitics (``read_spef -path u_bankN``), setup and hold at SS and
       FF, each corner in a session of its own, in the mode of ``MODE``
       (``func`` unless set). The port budgets count from the top's own
       registers, as in sign-off. Every driver whose net has a load must
       have parasitics. Drivers without a load (such as the open carry
       outputs of full adders) are allowed, counted by cell and pin, and
       listed in ``reports/flat_MODE_CORNER_unannotated.txt``.
   * - ``check-power-ratios``
     - ``scripts/power_ratios.tcl``, ``tb/mfib_power_tb.sv``
     - Standard-cell power at TT of the routed top with the routed
       partitions inside, from the testbench's activity. Quarter load
       must be at most 40% of full load, and idle at most 15%.

The netlist of a level is its ``final.v`` where one exists, else its
``6_scan_stitch.v``.

Bad inputs
----------

Each generator under ``tests/cases/`` writes a broken copy into
``build/tests/``, and the test target passes only if the check fails on it.
The three scripts of the hand-off that judge their inputs (the abstract
comparison, the drop session and the IR table) have tests of the same kind,
which ``make handoff`` runs.
The power check needs no generator, because its bad inputs are a dump of the
wrong load and a scope that matches nothing.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Target
     - Case
     - Fault
   * - ``check-spares-test``
     - ``bad_spares.py``
     - one spare moved by a site, and another's input put on a logic net
   * - ``check-slvt-test``
     - ``slvt_netlist.py``
     - every cell of the partition turned to SLVT
   * - ``check-gating-test``
     - ``ungated_netlist.py``
     - every flop clocked straight from ``clk``
   * - ``check-utilization-test``
     - ``bad_def.py crowded``
     - rows of the upper half of the core removed
   * - ``check-channels-test``
     - ``bad_def.py wide``
     - ``u_bank3`` moved 10 um east
   * - ``check-scan-test``
     - ``scan_break.py``
     - scan enable of one flop in the middle of the netlist tied low
   * - ``check-x-reset-test``
     - ``unreset_pslverr.py``
     - the APB bridge's reset of ``pslverr`` left out
   * - ``check-flat-timing-test``
     - ``heavy_spef.py``
     - every capacitance of the partition's SPEF three times larger, at SS
   * - ``check-flat-annotation-test``
     - ``drop_spef_net.py``
     - the first net of the partition's SPEF with a driver and a load left
       out, at SS
   * - ``check-power-ratios-test``
     - no generator
     - the full-load dump given for all three loads
   * - ``check-power-ratios-test``
     - no generator
     - the full-load dump read one level above the design, where it
       names no pin
   * - ``handoff-compare-test``
     - in the Makefile
     - the first slack line of the abstract's report at SS deleted
   * - ``handoff-ir-test``
     - in the Makefile
     - a macro power given for a way that the partition lacks
   * - ``ir-table-test``
     - ``ir_voltages.py``, case ``share``
     - the partition's VDD drop at 0.450% at 1.25 times full load, over its
       0.4% share
   * - ``ir-table-test``
     - ``ir_voltages.py``, case ``sum``
     - a VSS sum of 3.350% at 1.25 times full load, with shares of 1.0% and
       2.5% that each hold
   * - ``ir-table-test``
     - ``ir_voltages.py``, cases ``empty``, ``short_line`` and ``no_rail``
     - a voltage file with no pin, a line with a field missing, and a rail's
       file missing

Results
-------

In the release run of release 1.4 (commit 5cd30c7, a clean clone at
``THREADS=8``) ``make -k own-checks`` passed every check: partition
floorplan 10 of 10, SLVT 4.3% and 17.1%, flops behind clock gates 99.8% of
3,688 and 97.5% of 11,749, scan shift of 2 chains with 3,688 flops in all
and 12 chains with 26,501, spares within 42.5 and 41.0 um of a complete
group, channels 4.212 um, outline 8.015:1, flat timing setup +9.3 ps at SS
and hold +9.4 ps at FF, power ratios 37.9% and 11.1% of 47.87 mW, and
``make -k own-checks-test`` saw every check fail its bad input, as it must.
Release 1.3 (commit 0604042) had read SLVT 2.5% and 14.4%, spares within
42.5 and 41.1 um, flat timing +10.5 and +10.5 ps and power ratios 37.2% and
10.7% of 45.23 mW.
The first release run of 1.3 (commit 6387f12) had read SLVT 15.1%, gating
97.6%, flat timing +20.4 and +7.0 ps and power ratios of 44.94 mW, with the
same spares' reach.
The table below is that of release 1.2.

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran ``make -k own-checks
own-checks-test`` on the routed partition and the routed top of release 1.2,
commit 69ddbc8, rebuilt from a clean checkout (the layout of the release
runs). Release 1.1 (commit 348bfe4) read the figures given after the table.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Input
     - Result
   * - Floorplan targets, partition
     - ``mfib_bank`` stitched placement
     - PASS, all ten
   * - Floorplan targets, top
     - ``mfib`` floorplan
     - PASS, 1,196.748 x 149.310 um, 8.015:1, pins on the short edges only
   * - SLVT share, partition
     - ``mfib_bank/final.v``
     - PASS, 3.4% of 14,635 cells
   * - SLVT share, top
     - ``mfib/final.v``
     - PASS, 14.0% of 85,527 cells
   * - Flops behind clock gates, partition
     - ``mfib_bank/final.v``
     - PASS, 99.8% of 3,644 flops
   * - Flops behind clock gates, top
     - ``mfib/final.v``
     - PASS, 97.7% of 11,601 flops
   * - Partition utilization
     - ``mfib_bank`` DEFs
     - PASS, 54.1% after the scan swap, 54.7% placed, 55.6% routed
   * - Channels between partitions
     - ``mfib`` DEF
     - PASS, three channels, the widest 4.212 um
   * - Scan shift, partition
     - ``mfib_bank/final.v``
     - PASS, 2 chains of 3,644 flops, 402 bits compared
   * - Scan shift, top
     - ``mfib/final.v`` with ``mfib_bank/final.v``
     - PASS, 12 chains of 26,177 flops in all, 21,799 bits compared
   * - Control outputs after reset
     - RTL
     - PASS, no unknown value
   * - Flat timing
     - routed top and partitions
     - PASS, setup +8.6 ps and hold +26.2 ps at SS, setup +192.2 ps and hold
       +9.5 ps at FF
   * - Power ratios
     - routed top and partitions
     - PASS, quarter load 37.5% and idle 11.0% of 45.72 mW

Release 1.1 read SLVT 2.5% and 15.3%, gated flops 99.8% of 3,553 and 98.0%
of 13,281, utilization 54.0, 54.6 and 55.5%, scan 27,493 flops at the top,
flat timing +9.8 ps of setup at SS and +9.6 ps of hold at FF, and power
ratios of 37.1% and 11.0% of 49.67 mW. The flat setup of release 1.2 is at
the request inputs, whose window follows the partition's clock insertion
(run record throughput-4).

The router's timer, which the flat check uses, reads an output's hold
against the late arrival of its reference register, where sign-off reads the
early one. The ECO's port round gives the result outputs hold for the
stricter reading (run record top-eco-2), and they read +13.0 ps at FF there
against +66.2 ps or more in sign-off's release run. On the layout of commit
c93d92a, before that round, the check failed them by 27.8 ps at FF, with
setup +7.4 ps and hold +11.2 ps at SS, SLVT 14.7% at the top, and power
ratios of 37.0% and 10.9% of 49.62 mW; the other figures were those above.

The layout of commit f6fdf49 gave these earlier results: SLVT 3.1% and 15.5%,
gated flops 99.8% and 97.6%, utilization 54.0, 54.5 and 55.9%, channels
4.158 um, scan 12 chains of 24,491 flops, power ratios 43.4% and 18.2%
(FAIL), and flat timing on the layout of commit c415227 +6.5 ps of setup
and +9.1 ps of hold.

Each of the bad inputs failed its check. The flat timing script's bad input
is the partition's SPEF with every capacitance three times larger
(``tests/cases/heavy_spef.py``), on which it failed setup at SS by 512 ps.
It times each corner in a session of its own, as sign-off does. While it
reads the constraints with the tree built, the first cell on each
partition's clock pin is cut off, so that the port budgets count from the
top's own registers, as they do in sign-off, where the partitions are
blocks. Before this the partitions' registers joined the mean, the
reference register was a queue register in bank 3, and the inputs read up
to 19.5 ps worse than sign-off (``scan_in[8]`` -17.8 ps against +1.7 ps on
the layout of commit f6fdf49). On that layout the fixed check read +6.8 ps
there and failed only at the result outputs (-22.9 ps), whose hold the
router's timer reads against the late arrival of their reference register
where sign-off reads the early one (+30.9 ps). The figures in the table are
those of the layout of commit c415227, whose shorter clock tree left the
outputs with hold to spare in both readings (run record top-trace-1).

The rule on parasitics was added after release 1.2. On the release layout
the router's timer listed 2,010 drivers without parasitics, and every one of
them had no load: 1,971 open carry outputs of full adders and 39 clock
buffers that drove nothing (23 leaves at the top and four in each partition
copy, left by the clock tree stages' macro feeds, run record clock-leaves-1).
On the layout rebuilt with those buffers removed it lists 1,984 drivers, all
carry outputs without a load, and passes with setup +9.1 ps at SS and hold
+9.3 ps at FF. With one loaded net left out of the partition's SPEF
(``check-flat-annotation-test``) it fails on four drivers with loads and no
parasitics, one in each partition copy, at unchanged slack.

Power ratios
------------

The ratios compare the standard-cell power of the routed top, with the four
routed partitions inside, at idle and at quarter load against full load.
The activity comes from the testbench, run on the netlists, and the power
from a timing session at TT.

* ``tb/mfib_power_tb.sv`` holds the testbench as an instance and runs one of
  its tests (``workload``, ``quarter`` or ``idle``) on ``mfib/final.v`` and
  ``mfib_bank/final.v``, with the kit's cell models, ``-nospecify`` and the
  macro models of ``macros/``. The testbench itself is unchanged.
* Once the test opens its measuring window, the wrapper waits 200 clocks
  and dumps the design for the next 1,000 clocks (``+skip_clocks``,
  ``+dump_clocks``). The run ends with the dump, so that the VCD spans
  exactly the dumped clocks. The test's own checks at the end of its window
  are not reached, so the wrapper fails the run on any testbench error seen
  before then.
* ``scripts/power_ratios.tcl`` reads the TT Liberty of the kit and of the
  macros, both netlists linked flat, the top's SPEF and the partition's
  SPEF for each copy (``read_spef -path u_bankN``), and the functional
  constraints with propagated clocks and the tree counted as built.
* Each dump is read with ``read_vcd -scope mfib_power_tb/bench/dut`` after
  every pin's activity has been removed, so that a short dump cannot borrow
  the pins of the load before it. At least 99.9% of the pins that
  ``report_activity_annotation`` counts must take their activity from the
  dump.
* Standard-cell power is the total of ``report_power`` less its Macro group,
  so the SRAMs and register files are left out.

The simulation is zero-delay, so glitches in the logic are not counted. They
would add mostly to full load, which leaves the measured ratios on the high
side. At idle the testbench drives changing data on the request inputs while
``req_valid`` is low, and the request port register loads in every clock,
so that path counts at idle too.

Results
~~~~~~~

Own check ``check-power-ratios`` on the routed netlists of release 1.2,
commit 69ddbc8, with the group gates, the balance chains of small buffers,
the update path and the workload's ordinary traffic. Every dump annotated all
587,163 pins, and no
testbench error was seen before the end of any dump. On the layout of commit
c93d92a, before the ECO's port round, the same check read 49.62, 18.38 and
5.43 mW (37.0% and 10.9%).

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Load
     - Sequential (mW)
     - Combinational (mW)
     - Clock (mW)
     - Standard cells (mW)
     - Of full load
   * - Full (``workload``)
     - 13.05
     - 19.99
     - 12.68
     - 45.72
     -
   * - Quarter (``quarter``)
     - 4.04
     - 6.54
     - 6.58
     - 17.16
     - 37.5%
   * - Idle (``idle``)
     - 0.68
     - 1.23
     - 3.13
     - 5.05
     - 11.0%

Release 1.1 read 49.67, 18.43 (37.1%) and 5.48 mW (11.0%).

Both ratios pass. The steps from the failing figures below are in run record
power-1. The earlier results, on the routed netlists of commit f6fdf49, were:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Load
     - Sequential (mW)
     - Combinational (mW)
     - Clock (mW)
     - Standard cells (mW)
     - Of full load
   * - Full (``workload``)
     - 12.80
     - 19.07
     - 15.10
     - 46.97
     -
   * - Quarter (``quarter``)
     - 3.94
     - 6.43
     - 10.03
     - 20.40
     - 43.4%
   * - Idle (``idle``)
     - 0.67
     - 1.22
     - 6.67
     - 8.56
     - 18.2%

With the workload's ordinary traffic of commit 1ea95fa, which the quarter load
sends as well, the same check on the same netlists reads full load 49.01 mW
(sequential 13.44, combinational 20.48, clock 15.09), quarter load 21.04 mW
(42.9%) and idle 8.56 mW (17.5%). Every dump again took all 567,832 pins and
saw no testbench error. The full-load simulation took 88 s.

Both ratios fail. The clock group is 78% of the idle figure. On the routed
netlists of commit e704b46, before the ECO stage, the check read 42.9% and
17.6% (full load 46.62 mW), and a per-instance report of that idle dump put
about 5.7 mW in the 569 buffers of the top's clock trunk and tree above the
clock gates, which run in every clock, and 0.37 mW in the 657 clock gates
themselves. Leakage of the standard cells was 0.29 mW, 3.5% of idle. To
meet 15% the idle power would have to fall to about 7.0 mW. The trunk and
the upper tree run in every clock by design, since the head's request port
must take a lookup in any clock, so the misses call for a change of the
clock structure (for example gating the partitions' and the sequencer's
branches when no lookup is in flight), which was not made.

Clock power by part
~~~~~~~~~~~~~~~~~~~

``make report-clock-power`` reads the same three dumps and netlists as the
check. ``scripts/clock_power.tcl`` follows the clock net from the port through
buffers and clock gates, and writes the power of every instance at each load.
``scripts/clock_power.py`` then sorts the standard cells into the parts below.
A buffer is above the gates when no clock gate drives it, directly or through
other buffers. On the routed netlists of commit f6fdf49, with dumps that gave
the check's figures above:

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Part
     - Cells
     - Idle (mW)
     - Quarter (mW)
     - Full (mW)
   * - Band taps with their delay buffers
     - 198
     - 1.925
     - 1.925
     - 1.925
   * - Head tree above the slot gates only
     - 197
     - 1.542
     - 1.542
     - 1.542
   * - Head tree above the other gates
     - 211
     - 1.376
     - 1.376
     - 1.376
   * - Head tree shared by slot and other gates
     - 31
     - 0.438
     - 0.438
     - 0.438
   * - Delay buffers in front of the partition pins
     - 43
     - 0.429
     - 0.429
     - 0.429
   * - Trunk stages
     - 14
     - 0.331
     - 0.331
     - 0.331
   * - Partitions, tree, gates and flops above their gates
     - 80
     - 0.296
     - 0.322
     - 0.362
   * - Head ungated flops
     - 241
     - 0.511
     - 0.578
     - 0.523
   * - Sequencer slot gates
     - 320
     - 0.244
     - 0.280
     - 0.396
   * - Other head gates
     - 107
     - 0.100
     - 0.280
     - 0.644
   * - Head, behind gates
     - 10,584
     - 0.114
     - 2.713
     - 10.193
   * - Partitions, behind gates
     - 16,016
     - 0.015
     - 3.743
     - 9.711
   * - Head logic
     - 64,720
     - 1.188
     - 5.114
     - 14.415
   * - Partitions, logic
     - 47,836
     - 0.046
     - 1.327
     - 4.687
   * - Standard cells
     - 140,598
     - 8.556
     - 20.399
     - 46.971

The parts above the gates take 7.19 mW at idle, of which 6.29 mW is in
buffers. The four partitions together take only 0.36 mW at idle, because their
root gates stop them, but the 43 delay buffers in front of their pins take
0.43 mW more. The band taps feed 34 registers and gates of the relays, the
far banks' return registers and the east port, and 192 of their 198 cells
are delay buffers of the trunk's type that bring those registers to the
head's mean arrival. The head logic at idle was not split further.

``python3 scripts/gate_activity.py build/power/quarter.vcd`` (and
``full.vcd``) reads the
enables of the slot gates and of the partitions' root gates from a dump and
gives the share of clocks in which the gates of the specification (Clocking,
Branch and group gates) would run. A slot counts as in use from its
allocation to 3 clocks after its last gate enable, and a group also runs in
the clock before an allocation. A branch runs from 1 clock before its root
gate opens to the hold after the root gate closes, plus 3 clocks for the
credit's way back.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Dump
     - Quarter (``quarter``)
     - Full (``workload``)
   * - Slots in use, mean
     - 6.1
     - 26.4
   * - Clocks in which a group of eight runs
     - 21.1%
     - 58.0%
   * - Clocks in which a root gate is open
     - 61.8% to 68.8%
     - 96.6% to 99.9%
   * - Clocks in which a branch runs, hold of 8
     - 95.1% to 100%
     - 100%
   * - Clocks in which a branch runs, no hold
     - 84.7% to 88.5%
     - 100%

These shares are read from the present design's enables. No simulation
with the new gates has been run. The script fails when the dump lacks the
gate enables, which a dump cut after its header showed.

On commit e704b46 a second run, with dumps of 2,000 clocks starting 500
clocks into each window, gave the same ratios (42.9% and 17.6%). The three simulations took 43, 23 and
9 seconds and the power session about 75 seconds. Both bad inputs failed the
check, the first at 100% for both ratios and the second with no pin
annotated.
