Heiferix-MFIB power and IR notes
================================

The block runs from one supply, VDD and VSS, at 0.70 V in the typical
corner. At full load, with the macros at the specification's figures, about
half of its power is in the 61 SRAM macros. The head draws from the bumps
through the M9 to M5 grid, and each partition draws through its own M6
supply pins from the top's M7 straps.

The figures below are from ``make handoff`` in the release run of release 1.4,
commit 5cd30c7 (``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a
clean checkout). It read the dumps that ``make check-power-ratios``
left in ``build/power`` on the same layout. The power tables are
``build/handoff/power/power.txt`` (target ``handoff-power``) and the drop table
``build/handoff/power/ir.txt`` (target ``handoff-ir``). The macros' timing
and power views are typical only and the partition is read at the top as
its abstract, so every figure here is an estimate.

Loads and activity
------------------

* The three loads are the testbench's ``workload`` (full load, one lookup a
  clock with table writes at the APB's peak rate), ``quarter`` (one lookup
  every fourth clock) and ``idle`` (clocks running, no requests).
* The activity is the power check's dump of 1,000 clocks inside each test's
  measuring window, from a zero-delay simulation of the final netlists (see
  Checks, Power ratios). Glitches are not counted.
* Power is read at TT from each level's own final netlist and SPEF with the
  functional constraints. The partition is read once and takes the activity
  of each copy (``u_bank0`` to ``u_bank3``) in turn. The top is read with the
  partitions as their Liberty abstract, which carries no power, so each level
  counts only its own cells.
* The two levels add up to 47.871 mW of standard cells at full load, the
  figure of the flat session of the power ratio check.
* A macro's enable rate is the share of ``clk`` edges at which its enable is
  high (``ce_in``, or either of ``ren_in`` and ``wen_in`` of a register file).

Power by level
--------------

Standard-cell power is split by the timer's groups. The macro column is the
Liberty power of the kit's macros, and the last column the macros at the
specification's figures (see `Macro enable rates`_). Partition figures are
the mean of the four copies, in mW.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 12 12 10 12 12

   * - Level
     - Load
     - Clock
     - Sequential
     - Combinational
     - Standard cells
     - Of full
     - Macros, Liberty
     - Macros, specification
   * - top
     - full
     - 8.47
     - 8.57
     - 16.01
     - 33.05
     - 100%
     - 70.98
     - 12.40
   * - top
     - quarter
     - 4.27
     - 2.80
     - 5.66
     - 12.72
     - 38.5%
     - 19.62
     - 3.51
   * - top
     - idle
     - 2.75
     - 0.69
     - 1.49
     - 4.94
     - 14.9%
     - 3.22
     - 0
   * - partition
     - full
     - 1.26
     - 1.28
     - 1.17
     - 3.70
     - 100%
     - 17.97
     - 10.11
   * - partition
     - quarter
     - 0.66
     - 0.37
     - 0.33
     - 1.36
     - 36.6%
     - 5.41
     - 2.54
   * - partition
     - idle
     - 0.07
     - 0.01
     - 0.01
     - 0.09
     - 2.5%
     - 1.16
     - 0

With its four partitions the block's standard cells draw 18.14 mW (37.9%)
at quarter load and 5.30 mW (11.1%) at idle, within the specification's
limits of 40% and 15%. The partitions stop their clocks at the root gate
when idle. At the top the trunk and the tree above the gates still run in
every clock and make 2.75 of its 4.94 mW at idle. The balance chains of
small buffers and the group gates over the slot gates brought this down
from 6.40 mW on the layout of commit f6fdf49 (run record power-1). The
Liberty macro power at idle is the macros' leakage.

Macro enable rates
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 16 14 14 14

   * - Macro
     - Level
     - Count
     - Full
     - Quarter
     - mW enabled every clock
     - mW at full load
   * - ``fakeram_256x64`` (filters)
     - top
     - 16
     - 1.0 for 7, 0 for 9
     - 0.25 for 7, 0 for 9
     - 1.0
     - 7.00
   * - ``fakeregfile_64x64`` (keys, tag)
     - top
     - 9
     - 1.0
     - 0.30 to 0.44
     - 0.6
     - 5.40
   * - ``fakeram_256x128`` (ways)
     - partition
     - 8
     - 0.56 to 0.72
     - 0.14 to 0.17
     - 2.0
     - 9.99
   * - ``fakeregfile_64x64`` (aging)
     - partition
     - 1
     - 0.16 to 0.26
     - 0.05 to 0.06
     - 0.6
     - 0.12

The rates of the partition's macros range over the four copies, and the
last column of a partition row is the mean of one copy. No macro is enabled
at idle.

* Seven filters are enabled, those of the group candidates /32 and /24
  (filters 0 and 1) and of the source candidates /32 to /16 (filters 8 to
  12), because the workload programs those lengths. The plan's 16 mW of
  filters, one read of every filter a lookup, assumed eight of each (see
  Specification, Power grid and IR drop), so the head's macros draw
  12.40 mW in place of the planned 21.4 mW.
* The table ways are enabled at 0.624 on average, against the plan's 0.625
  at 2.5 probes a lookup, and each partition's macros draw 10.11 mW on
  average, as planned. The copies differ because every probe goes to the
  bank that its hashes give, and the busiest copy's ways are enabled at up
  to 0.72. The aging memories are written by (S,G) sets and by the update
  path's writes, at 0.16 to 0.26.
* The kit's Liberty puts the macros at about 1.8 times the specification's
  figures in the partition and about 5.7 times at the top, in both mostly
  as internal power.

Sign-off's power
----------------

Sign-off's IR check takes the power of its own power check, and neither of
the figures above:

* The power check runs the bench's ``workload`` run on the final netlist at
  TT and averages over the whole run, 35.2 us, because the sign-off
  configurations set no power window. The run starts with resets, the BIST
  and the table fill, so its standard-cell power is well under full load.
* The macros take their Liberty power, since the configurations set no
  ``power.macro_mw``, and sign-off notes that power and IR drop are
  estimates for this reason.
* At the top each partition copy counts with the power of the partition's
  own sign-off run under ``build/signoff``. A top run limited with
  ``--only power,ir`` counts them at 0 mW.
* The sources are the partition's M6 supply pins, and at the top the bumps'
  feed points of ``signoff/mfib.bumps.toml``, which the grid stage writes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (mW)
     - Sign-off
     - Full load, Liberty
     - Full load, specification
   * - Partition, standard cells
     - 1.10
     - 3.70
     - 3.70
   * - Partition, macros
     - 7.10
     - 17.97
     - 10.11
   * - Top with its four partitions
     - 65.77
     - 190.7
     - 100.7

The sign-off figures are from the release run of release 1.4, commit 5cd30c7
(the partition 8.20 mW, the top 65.77 mW).
The full-load columns add the tables above.

IR drop
-------

We estimate the static drop at full load in the specification's terms with
our own session (``scripts/ir_drop.tcl``): standard cells at TT from the
full-load dump, every macro at the specification's figure times its enable
rate, and at the top each partition copy at its own full load (cells and
macros, 55.26 mW for the four). The partition takes the activity of its
copy of most standard-cell power at full load (``u_bank0``), with each
macro at its highest rate of the four copies, 15.77 mW in all. The feed
points are those of sign-off. Static drop scales with current, so the
figures at 1.25 times full load are the full-load figures times 1.25.

.. list-table::
   :header-rows: 1
   :widths: 11 7 11 11 11 9 13 27

   * - Level
     - Rail
     - Full load (mV)
     - Full load
     - 1.25 times
     - Share
     - Sign-off
     - Worst point at full load
   * - partition
     - VDD
     - 2.15
     - 0.307%
     - 0.384%
     - 0.4%
     - 0.077%
     - a leaf buffer of the clock tree, (173.7, 93.2) um
   * - partition
     - VSS
     - 1.68
     - 0.240%
     - 0.299%
     - 0.4%
     - 0.062%
     - clock feed of the aging memory's read gate, (173.7, 93.4) um
   * - top
     - VDD
     - 8.76
     - 1.252%
     - 1.564%
     - 2.0%
     - 0.821%
     - a key file's clock driver at the head's east side, (263.1, 59.1) um
   * - top
     - VSS
     - 8.01
     - 1.144%
     - 1.430%
     - 2.0%
     - 0.928%
     - the same driver, (263.1, 58.9) um

The two levels' drops add. At 1.25 times full load their sum is 1.948% on
VDD and 1.729% on VSS, against the specification's 3% a rail, and each
level stays within its own share. The table script (``scripts/ir_table.py``)
judges both. ``handoff-ir`` fails with a ``FAIL ir-table`` line when a
level's drop at 1.25 times full load is over its share or a rail's sum is
over 3%, and on a voltage file that is missing, empty or has a line that
cannot be read. Because the shares add up to 2.4%, the sum can break 3%
only after a share has broken. ``make ir-table-test``, which
``handoff-ir-test`` runs first, needs no layout. It writes small voltage
files (``tests/cases/ir_voltages.py``) and requires the table to pass the
drops of release 1.3 and to fail, each with its own ``FAIL`` line, on the
partition at 0.450% on VDD, on a VSS sum of 3.350% with shares of 1.0% and
2.5%, and on an empty file, a short line and a missing rail.

The sign-off column is from the release run of release 1.4, commit 5cd30c7. The top's figure must come from a whole run, since the partitions'
power joins the top only there.

.. figure:: ../runs/mfib_ir.png

   Static drop of the top at full load, VDD above VSS, from no drop (blue) to
   the largest (red), 2 um a pixel. The partitions are white, since the top
   has no cell pins there. Drawn by ``make picture-ir-mfib``
   (``scripts/ir_map.py``) from the voltage files of ``handoff-ir`` in the
   release build of release 1.3.

* The top's worst point on both rails is a key file's clock driver at the
  head's east side, next to the band.
* Our estimate of the partition reads about four times sign-off's drop at
  about twice its power.
* Our session was not correlated with sign-off's at equal power, and the
  difference at the partition's worst point was not traced on this layout.

Open items
----------

* Sign-off's IR check reads the whole-run power with Liberty macros, not full
  load with the specification's figures. A power window in the sign-off
  configurations (``from_ns = "window_start_ns"``, ``to_ns =
  "window_end_ns"``, which the bench prints) would move it to full load, and
  its Liberty macro power would then count too, because ``power.macro_mw``
  is added to Liberty's power and cannot replace it. This was not changed.
