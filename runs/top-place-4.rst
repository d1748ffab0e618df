top-place-4: sequencer with aging queues, allocation queue and group gates
===========================================================================

The top was synthesized and placed through scan stitching with the new
sequencer, on the partition views of the baseline layout (commit f6fdf49,
``BANK_VIEW_STAGE=final``). The partition is unchanged.

The first placement (commit 20a02e0) missed setup on one endpoint, the wake
pin of bank 1:

.. code-block:: text

   Startpoint: u_alloc_queue.read_pointer[1]$_DFFE_PP_
   Endpoint: u_bank1 (rising edge-triggered flip-flop clocked by clk)
      7.8  645.7 v u_bank1/wake (mfib_bank)
            -4.6   slack (VIOLATED)

The wake of an allocation was formed from the lookup that allocation takes,
which is the allocation queue's head when the queue holds one. That put the
queue's read select ahead of the four wake wires, and banks 0 and 1 have no
relay on them. The wake now takes the filter stage's lookup and, while the
queue holds a lookup, every bank, from registers alone (commit c6d5ca4). The
superset costs nothing at idle or quarter load, where the queue is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - f6fdf49
     - 20a02e0
     - b781fea
   * - standard cells at synthesis
     - 54,666
     - 62,041
     - 61,916
   * - flops, share behind clock gates
     - 10,279, 97.6%
     - 13,281, 98.0%
     - 13,281, 98.0%
   * - worst setup after placement (ps)
     - +28.5
     - -4.6
     - +41.9
   * - SLVT share after placement
     - 11.7%
     - 15.6%
     - 15.7%
   * - design area after placement (um²)
     - 127,277
     - 128,867
     - 128,864

At b781fea the worst paths after placement are the decision clock's, from a
slot's ready bits into launch register 2 (+41.9 ps) and into the capture
context (+47.1 ps). The equivalence check of the stitched netlist against
the RTL passed. The synthesis estimate of the port paths moved between draws
(``req_ready`` at -9.4 ps in one and +3.9 ps in the other) and is not the
port timing that sign-off reads.

Not run: clock tree, routing, the power ratios and sign-off beyond its lock
and design groups (``seq_design_b781fea``).
