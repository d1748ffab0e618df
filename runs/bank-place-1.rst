bank-place-1: first placement of the partition
==============================================

The first full pass of the partition's flow, from synthesis through scan
stitching after global placement, on the RTL at depth 24.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells, flops, clock gates
     - 9,902, 3,553, 56
   * - Vt mix after synthesis (RVT, LVT, SLVT)
     - 97.2%, 2.8%, 0%
   * - outline
     - 229.99 x 113.13 um
   * - utilization after placement
     - 54.7% (13,827 um²)
   * - placed cells (taps aside), Vt mix
     - 11,826, RVT 82.9%, LVT 9.4%, SLVT 7.8%
   * - worst setup slack, total
     - +81.6 ps, 0
   * - scan chains
     - 2, of 1,776 and 1,777 flops

The worst path runs from the issue stage's probe key register
(``u_issue.read_probe[92]``) to the match register of way 7
(``u_table.g_way[7].u_way.match``), which is the key broadcast to the
farthest way of the macro row. Before repair, the worst path was the BIST
and staging write data to all 1,024 write-data pins across 230 um (-75 ps),
which repair closed.

The floorplan check passed 10 of 10 items and failed the deliberately broken
copy (a turned macro, a pin on the north edge and a cut chain). The stitched
netlist was proved equal to the RTL.

Stage times were 1.1 s (synthesis), 1.1 s (floorplan), 0.7 s (grid), 0.5 s
(scan swap), 8.8 s (placement) and 0.7 s (stitch).

Not run: clock tree, routing, hold, IR. Timing uses ideal clocks.
