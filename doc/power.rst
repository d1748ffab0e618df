Heiferix-MFIB power and IR notes
================================

The block runs from one supply, VDD and VSS, at 0.70 V in the typical
corner. Its power is mostly the 61 SRAM macros and the clock network. The
head draws from the bumps through the M9 to M5 grid, and each partition
draws through its own M6 supply pins from the top's M7 straps.

The figures below are from ``make handoff`` on the routed baseline of
commit 16e80ff (the layout of commit f6fdf49), with the dumps that
``make check-power-ratios`` left in ``build/power``. The power tables are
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
* The two levels add up to 46.98 mW of standard cells at full load, against
  46.97 mW in the flat session of the power ratio check.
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
     - 9.94
     - 7.89
     - 14.39
     - 32.21
     - 100%
     - 63.58
     - 9.40
   * - top
     - quarter
     - 7.34
     - 2.57
     - 5.10
     - 15.01
     - 46.6%
     - 17.51
     - 2.78
   * - top
     - idle
     - 6.40
     - 0.63
     - 1.17
     - 8.20
     - 25.5%
     - 3.22
     - 0
   * - partition
     - full
     - 1.29
     - 1.23
     - 1.18
     - 3.69
     - 100%
     - 18.24
     - 10.21
   * - partition
     - quarter
     - 0.67
     - 0.34
     - 0.33
     - 1.35
     - 36.5%
     - 5.46
     - 2.56
   * - partition
     - idle
     - 0.07
     - 0.01
     - 0.01
     - 0.09
     - 2.4%
     - 1.16
     - 0

With its four partitions the block draws 46.98 mW of standard cells at full
load, 20.40 mW (43.4%) at quarter load and 8.56 mW (18.2%) at idle, so both
of the specification's ratios are missed at the block level (limits 40% and
15%). The partitions stop their clocks at the root gate when idle. The miss
comes from the top, whose clock trunk and tree above the gates run in every
clock and make 6.40 of its 8.20 mW at idle. The Liberty macro power at idle
is the macros' leakage.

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
     - 1.0 for 4, 0 for 12
     - 0.25 for 4, 0 for 12
     - 1.0
     - 4.0
   * - ``fakeregfile_64x64`` (keys, tag)
     - top
     - 9
     - 1.0
     - 0.26 to 0.46
     - 0.6
     - 5.4
   * - ``fakeram_256x128`` (ways)
     - partition
     - 8
     - 0.605 to 0.638
     - 0.155 to 0.161
     - 2.0
     - 10.06
   * - ``fakeregfile_64x64`` (aging)
     - partition
     - 1
     - 0.18 to 0.30
     - 0.05 to 0.08
     - 0.6
     - 0.15

The rates of the partition's macros range over the four copies, and the
last column of a partition row is the mean of one copy. No macro is enabled
at idle.

* Only the filters of the first two group and the first two source
  candidates (filters 0, 1, 8 and 9) are enabled, because the workload
  programs two prefix lengths of each kind. The plan's 16 mW of filters,
  one read of every filter a lookup, assumed eight of each (see
  Specification, Power grid and IR drop), so the head's macros draw 9.4 mW
  in place of the planned 21.4 mW.
* The table ways are enabled at 0.63, against the plan's 0.625 at 2.5
  probes a lookup, and each partition's macros draw 10.2 mW, as planned.
* The kit's Liberty puts the macros at about 1.8 times the specification's
  figures in the partition and about 6.8 times at the top, in both mostly
  as internal power.

Sign-off's power
----------------

Sign-off's IR check takes the power of its own power check, and neither of
the figures above:

* The power check runs the bench's ``workload`` run on the final netlist at
  TT and averages over the whole run, 22.6 us, because the sign-off
  configurations set no power window. The run starts with resets, the BIST
  and the table fill, so its standard-cell power is well under full load.
* The macros take their Liberty power, since the configurations set no
  ``power.macro_mw``, and sign-off notes that power and IR drop are
  estimates for this reason.
* At the top each partition copy counts with the power of the partition's
  own sign-off run under ``build/signoff``. A top run limited with
  ``--only power,ir`` counted them at 0 mW (see `IR drop`_).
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
     - 1.45
     - 3.69
     - 3.69
   * - Partition, macros
     - 9.51
     - 18.24
     - 10.21
   * - Top with its four partitions
     - 89.56
     - 183.5
     - 97.21

The sign-off figures are from the run ``mfib_bank`` (``signoff run --only
power,ir`` on the baseline) and from the whole run ``top_full4``. The
standard cells of the top alone read 16.4 mW in sign-off against 32.2 mW at
full load.

IR drop
-------

We estimate the static drop at full load in the specification's terms with
our own session (``scripts/ir_drop.tcl``): standard cells at TT from the
full-load dump, every macro at the specification's figure times its enable
rate, and at the top each partition copy at its own full load (cells and
macros, 13.9 mW). The partition takes the activity of its copy of most power
at full load (``u_bank2``), with each macro at its highest rate of the four
copies. The feed points are those of sign-off. Static drop scales with
current, so the figures at 1.25 times full load are the full-load figures
times 1.25.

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
     - 3.08
     - 0.441%
     - 0.551%
     - 0.4%
     - 0.159%
     - clock feed of way 6, (87.6, 27.3) um
   * - partition
     - VSS
     - 3.06
     - 0.437%
     - 0.546%
     - 0.4%
     - 0.171%
     - end cap beside it, (88.5, 27.0) um
   * - top
     - VDD
     - 7.78
     - 1.111%
     - 1.389%
     - 2.0%
     - 1.399%
     - clock buffer of the key files, (286.1, 59.1) um
   * - top
     - VSS
     - 9.32
     - 1.331%
     - 1.664%
     - 2.0%
     - 1.453%
     - clock buffer of the key files, (263.1, 88.0) um

The two levels' drops add. At 1.25 times full load their sum is 1.94% on
VDD and 2.21% on VSS, against the specification's 3% a rail.

The sign-off column is from the runs named above. The partition's run
(``mfib_bank``) read 10.96 mW. The top's run (``handoff_top_ir2``), with
``--only power,ir``, counted the partitions at 0 mW and read 45.73 mW, since
the partitions' power joins the top only in a whole run. The whole run
``top_full4`` on the same layout read 89.56 mW and 1.458% (10.2 mV) on VSS,
so the partitions' current hardly moves the top's worst point.

.. figure:: ../runs/mfib_ir.png

   Static drop of the top at full load, VDD above VSS, from no drop (blue) to
   the largest, 9.32 mV (red), 2 um a pixel. The partitions are white, since
   the top has no cell pins there. Drawn by ``make picture-ir-mfib``
   (``scripts/ir_map.py``) from the voltage files of ``handoff-ir`` on the
   baseline.

* The top's worst point is by the key files next to the band, as in
  sign-off, where the worst pins are the key files' own. It stays inside the
  top's share at 1.25 times full load.
* The partition's worst point is the clock feed of the table ways, the
  same point as in sign-off. At full load the clock feed buffer of way 6
  draws 19.4 uW against 8.4 uW in sign-off's whole-run average, and the drop
  reads 0.44% against the partition's share of 0.4%. The sum of the levels
  still meets 3%, so the specification's limit holds by this estimate, while
  the partition's share does not.
* Our session was not correlated with sign-off's at equal power. Its
  difference from sign-off was traced only as far as the power of the
  instances at the partition's worst point.

Open items
----------

* Sign-off's IR check reads the whole-run power with Liberty macros, not full
  load with the specification's figures. A power window in the sign-off
  configurations (``from_ns = "window_start_ns"``, ``to_ns =
  "window_end_ns"``, which the bench prints) would move it to full load, and
  its Liberty macro power would then count too, because ``power.macro_mw``
  is added to Liberty's power and cannot replace it. This was not changed.
* The partition's share of the drop is exceeded at full load by our
  estimate (``signoff/pending``, ``ir-full-load``).
* The power ratios miss their limits at the block level, as recorded in
  Checks, Power ratios.
