bank-route-1: first routed partition
====================================

The partition's flow from the stitched placement through the clock tree,
global and detailed routing and fill, with one full sign-off run on
``final.def`` and ``final.gds``.

The first tree clocked the macros 140 to 190 ps after the registers at FF.
Each macro's gate stands beside the macro's clock pin, at the far end of the
channel, and the tree put two or three of these gates on one leaf that
drove about 120 um of wire, so a weak ICGx1 saw a slow edge. Hold into the
macros then needed about 2,300 buffers, and setup ended at -4 ps. We now
size the macro gates to ICGx4 and give each a BUFx12 next to its leaf's
driver, fed from one level higher.

The first detailed route stopped with DRT-0073 on 2,344 macro pins, which
lay 18 nm off the M4 tracks. The clock tree stage now moves each macro onto
the tracks by less than one pitch, and the route ends with no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Note
   * - 7_cts, first tree
     - -4.4
     - +9.7
     - +0.9
     - macro clocks late
   * - 7_cts
     - +2.3
     - +23.2
     - +10.0
     - 56% utilization
   * - 8_grt
     - +31.9
     - +32.9
     - +10.9
     - no edge short of tracks
   * - 9_route, extracted
     - +43.0
     - +17.3
     - +6.3
     - 0 violations
   * - sign-off
     - +52.6
     - +6.6
     -
     - slack passes

Global routing leaves 15 gcell edges one track over the adjusted capacity
(0.25), with free tracks on all of them, in the 6 um channel in front of the
aging register file and at two channel mouths.

Sign-off ended ``SIGNOFF FAIL``. Slack, clocks, routing, drc, lvs, ir and
power pass. These failed:

* electrical: 8 hold buffers over the 0.32 ns slew limit at SS
  (``hold7555/Y`` 0.422 ns), and 6 ports that meet logic with no buffer
  (``bist_busy``, ``bist_start``, ``cfg_valid``, ``probe_valid``,
  ``scan_out[1]`` and one more). Buffering every port cost 48 ps of setup
  after the tree, and a repair of limits after hold repair undid hold
  buffers (FF hold -28 ps), so neither was kept.
* gatesim: both the synthesized and the final netlist stop at 0 ns on the
  sequencer's credit assertion.
* rtl: the reference read of ``mfib_hash_pkg.sv`` fails.
* record: no row in ``runs/signoff.csv``.
