top-route-2: a wider head for the sequencer
===========================================

The first global route of ``mfib`` (``top-route-1``) overflowed by 11,028
tracks, 10,876 of them in the head between x = 50 and 200 um and 96% of them
horizontal. This run rebuilt the top from the floorplan to global routing on
the routed partition's views (``BANK_VIEW_STAGE=final``), with 8 threads, to
take that overflow down before detailed routing.

Cause
-----

We binned the congestion report by x and drew the placed head with the RUDY
map. Half of the old overflow stood at x = 90 to 110 um and most of the rest
over the filter columns east of it. A vertical cut through both filter rows
crosses 84 um of macros, which block M1 to M4, so only M6 runs east-west
there. The 58 um channel between the rows adds M2 and M4. Such a cut offers
about 3,400 adjusted tracks, against about 6,200 for a cut with no macros,
and M6 overflowed most (6,419 tracks).

The demand on those cuts came mostly from the sequencer. It holds 6,671 of
the head's 10,279 flops, and at a head of 250 um only about 16 um were left
between the filter rows' east end (181.3 um) and the key files. So the placer
spread the slots over the channel from x = 40 um on, about 3,800 slot cells
west of x = 180 um, and the slots' own nets and those to the key files and
link ends crossed every filter column. The west pins, the key's fan-out to the
sixteen filters and the filters' read data load the same cuts, but they are
fixed by the RTL and the pin plan.

Fix
---

* The head is 300 um wide instead of 250 um. The sequencer's cells after the
  tree, about 6,600 um² at 60% density with the padding below, need about
  13,200 um² of rows, against about 6,000 um² east of the filter rows at
  250 um. The derivation is in ``doc/floorplan.rst`` (Outline). The
  partitions and the band move east by 50.112 um, and the strip is
  1,236.546 um long.
* Global placement pads every cell by one site on its right, for pin access
  on M2 in the head (about 11% more cell area).
* A second run also lowered the placement density from 0.60 to 0.55. It
  lengthened the wires and raised the overflow, so it was dropped.

After the change, 4,694 of the sequencer's 6,671 flops stand east of
x = 183 um. The first route converged in its own nine iterations, without the
extra pass, in 6 s.

Results
-------

Overflow is in tracks over the adjusted capacity (0.25 on every layer, as
before), from the first global route of ``7_cts``. Setup is at SS, and the
routed figures come before the stage's repair.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - top-route-1 (250 um)
     - 300 um, padding
     - 300 um, padding, density 0.55
   * - Overflow (tracks)
     - 11,028
     - 2,944
     - 4,332
   * - of which in the head
     - 10,876
     - 2,876
     - 4,314
   * - M2, M4, M6
     - 1,529, 2,687, 6,419
     - 508, 1,441, 981
     - 661, 1,536, 2,101
   * - M3, M5, M7
     - 160, 128, 105
     - 7, 6, 1
     - 20, 7, 7
   * - Die above 100%
     - 4.5%
     - 0.9%
     - 1.5%
   * - Wirelength (um)
     - 2,045,993
     - 1,844,108
     - 2,039,308
   * - Setup, 5_place (ps)
     - -68.5
     - -10.5
     - -16.0
   * - Setup, 7_cts (ps)
     - -158.5
     - -144.7
     - -170.3
   * - Setup, 8_grt routed (ps)
     - -431.6
     - -230.6
     - -332.6
   * - Hold SS and FF, 8_grt routed (ps)
     - -6.8, -43.5
     - -1.8, -36.1
     - -37.5, -74.1

The build left in ``build/mfib`` is the 300 um run with density 0.60.

The router's congestion summary read, before the change, 130% of what
detailed routing can fill in the tightest gcell, at (177.8, 134.5) um, with
4.5% of the die above 100%; after it, 2,779 gcell edges over the adjusted
capacity by 2,944 tracks, all with free tracks, and 110% in the tightest
gcell, at (176.7, 91.2) um, with 0.9% of the die above 100%.

The remaining overflow is at the filter rows' east end (x = 160 to 200 um,
1,543 tracks), which is the last cut through the filters, and under the key
files where the band starts (x = 240 to 300 um, 965 tracks). The head's
own paths no longer lead. The worst routed paths now run from the head to the
band and the partitions, which are 50 um longer:

.. code-block:: text

   u_filters.lk_gbank[15] -> u_link.g_bank[3].wake                 -230.6   routed
   u_config.bist_start -> u_bank1                                  -225.2   routed
   u_sequencer.stage_valid[2] -> u_link.g_bank[2].wake             -208.9   routed
   u_config.held_wdata[13] -> u_bank1                              -231.3   repaired

Repair on the global routes now ends, in 35 s for the whole stage. It left
setup at -231.3 ps with TNS -91.1 ns (against -53.9 ns routed), hold at
+15.3 ps at SS and +0.9 ps at FF, and 2,739 tracks of overflow. It inserted
5,587 hold buffers, which cost setup TNS.

Not checked
-----------

* The share of the padding in the gain is not separated from that of the
  width, and the log has no line that confirms the padding.
* Placement differs between rebuilds with the same inputs, and this run
  was built once, so the spread of the overflow is not known.
* The band relays' positions were not derived again for the longer strip.
  They are set from the partitions and move with them.
* The stages were run with the flow's commands outside make, so the stamps
  are stale. Detailed routing, IR drop, sign-off and the clock tree's skew
  and slew limits were not checked on this build.

A later rebuild of stages 2 to 5 with the same settings, made to draw the
layout picture, placed at -10.5 ps of setup (TNS -10.5 ps), against -16 to
-68 ps for the 250 um head. Placement of the top is not repeatable between
rebuilds, so this figure is one draw.
