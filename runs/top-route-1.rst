top-route-1: first global route of the top, stopped
===================================================

Global routing of ``7_cts`` from ``top-cts-1`` to M7, with M8 and M9 left to
power, the trunk held to M6 and M7, and the flow's adjustment of 0.25 on every
layer. We routed the first form of the tree and then the final one. Both
first routes ended their congestion iterations far over the adjusted
capacity, after a second full pass that the router started by itself. The
repair on the global routes then ran for over three minutes without ending
its first step, and both runs were stopped there, so no ``8_grt`` database
was saved. Detailed routing was not started, since neither the overflow nor
setup was near its target. The first route took 57 s.

With the final tree, 11,028 tracks stand over the adjusted capacity, and all
but one gcell edge still have free tracks. The tightest spot, (177.8, 134.5)
to (180.1, 136.8) um at the north filter row's east end, is at 130% of what
detailed routing can fill, and 4.5% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow (tracks)
   * - M2
     - 43.7%
     - 1,529
   * - M3
     - 27.6%
     - 160
   * - M4
     - 54.4%
     - 2,687
   * - M5
     - 24.6%
     - 128
   * - M6
     - 60.6%
     - 6,419
   * - M7
     - 9.6%
     - 105

Congestion
----------

We binned the congestion report by place. The head holds 10,876 of the
11,028 tracks, all of it between x = 50 and 200 um over the whole height, and
96% of it is horizontal. The band holds 152, at its west end, and the
partitions hold none. So the overflow is the head's east-west wiring over and
between the filter rows, where the macros leave only M5 and up, and M6
carries most of it beside its power straps. The vertical layers M5 and M7
are three quarters free.

One trial on the first tree with 0.15 on M2, M4 and M6 (0.25 elsewhere) left
742 tracks on 701 edges, again within the raw tracks, so the head's demand is
close to the horizontal capacity that the router is allowed.

Timing on the global routes, before the stage's repair:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS (ps)
     - TNS SS (ns)
     - Hold SS (ps)
     - Hold FF (ps)
   * - 7_cts, placement estimate
     - -158.5
     - -26.3
     - +10.4
     - +1.1
   * - 8_grt, first route
     - -431.6
     - -164.6
     - -6.8
     - -43.5
   * - 8_grt, first tree, first route
     - -381.6
     - -178.4
     - -70.1
     - -95.9
   * - 8_grt, first tree, 0.15 on M2, M4 and M6
     - -311.4
     - not read
     - not read
     - not read

On the first tree the worst path ran inside the sequencer and lost about
200 ps to detours in the congested head (a BUFx2 of 116 ps and an OA211 of
139 ps on long wires), and the head's registers clocked about 100 ps later
than at the tree stage:

.. code-block:: text

   u_sequencer.g_slot[12].u_slot.ready[3] -> u_sequencer.staged[25]     -381.6   first tree
   u_sequencer.stage_valid[0] -> u_bank0/wake                           -380.4   first tree

On the final tree the same paths lead, from another slot:

.. code-block:: text

   u_sequencer.g_slot[8].u_slot.ready[0] -> u_sequencer.staged[28]      -431.6
   u_sequencer.g_slot[8].u_slot.ready[0] -> u_sequencer.staged[27]      -422.4
   u_sequencer.g_slot[8].u_slot.ready[0] -> u_sequencer.staged[25]      -404.0

The fix belongs to the head's floorplan and placement (stages 2 and 5),
which this run did not change. The strip stands at 77% utilization after the
tree (macros included), and the head's horizontal demand has to fall, for
example by a wider head or a lower placement density there. Repair on the
routes, detailed routing, fill and GDS were not run.
