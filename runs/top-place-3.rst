top-place-3: far links placed by slack, partition scan setup in shift mode
==========================================================================

The first placement of the smaller sequencer (55,452 cells) with the
functional SDC that times the scan ports stopped at -378 ps. Repair took the
partitions' chain ports as out of reach and gave up early everywhere.

.. code-block:: text

   u_bank3/scan_out[0] -> scan_out[6]                                      -377.6   1243 um, no register
   u_link.g_bank[2].response_head[50] -> u_sequencer.g_capture[2].context_q[13]   -187.9

Chains 0 to 7 run from the west edge to the partitions' pins and back with
no top register, up to 1,200 um each way. Their setup is now false in the
functional mode and checked by the shift mode at the tester's rate, and their
hold stays checked. That gave -67.8 ps, with the far banks' return registers
at -62 ps from bank 1's east end.

The far banks' registers were then moved to the positions derived in the
floorplan notes (Band and relays): the outbound relays near their banks,
the return registers of banks 2 and 3 at 437 and 554 um. A trial that also
held the sequencer's registers east of x = 100 um pulled its flops away
from their logic and was dropped.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ns)
   * - scan ports timed in one clock
     - -377.6
     - -33.4
   * - partition chain setup in shift mode
     - -67.8
     - -6.4
   * - with a sequencer region
     - -64.7
     - -13.9
   * - far links by slack, no region
     - -38.0
     - -1.5

The worst paths left come from the RTL. ``cfg_index`` and ``cfg_way`` are
bits of ``u_config.held_wdata`` without a register, so they run about
830 um to bank 3's configuration relay in one clock (-38 ps). The filter
BIST compares every filter's read data in one clock (-14 ps). The scan
stitch passes its constrained check. Clock tree, routing and hold were not
run.

The early sign-off on the stitched placement, with the scan ports' budgets
as committed in e08164c and after:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 15 s
   PASS  constrained  19 of 19 items passed, 166 s
   PASS  exceptions   3 of 3 items passed, 166 s
   PASS  sdc          21 of 21 items passed, 167 s
   figures: timed_endpoints=45404 exceptions=18 excepted_endpoints=1348 max_delays_ns=0.84
   SIGNOFF PARTIAL mfib (not signed off): 5 passed
