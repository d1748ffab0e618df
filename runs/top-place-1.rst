top-place-1: first placement of the top
=======================================

The top with the four partitions as fixed macros, after global placement and
repair.

.. code-block:: text

   Startpoint: u_bank1 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_sequencer.g_capture[1].context_q[22]$_DFF_P_
          -125.7   slack (VIOLATED)

The worst paths all left bank 0 or 1, whose responses had no relay, crossed
up to 460 um of band and then went through the sequencer's 64-way select of
the responding slot's state into its capture register. The wire alone takes
a good part of the clock, so no placement can fix this. We registered every
bank's response at the head end of the band (design review finding R14). The
round trip at banks 0 and 1 grows from 7 to 8 clocks, and bank 3 keeps its 9.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
   * - top-place-1
     - -125.7
     - -16,410
   * - top-place-2
     - -71.4
     - -8,042
