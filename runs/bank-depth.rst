bank-depth: queue depth of the partition
========================================

We synthesized the partition at the SS corner with RVT and LVT cells at the
three queue depths that the plan allows, to set ``BANK_QUEUE_DEPTH`` from the
cell count.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells, 9 macros included
     - Flops
   * - 8
     - 6,587
     - 1,786
   * - 16
     - 8,248
     - 2,669
   * - 24
     - 9,317
     - 3,552

The throughput model (see Throughput model) gives the same rate at every
depth, because a queue of 7 already covers the credit loop and the queue only
fills while software accesses take the bank's macros. We therefore set the
depth by size alone. Depth 24 comes nearest the planned 19,000 cells, and we
added nothing to reach a size, so the partition stays at about half the
estimate. The worst path of that synthesis met 840 ps with 6 ps to spare
(SRAM output through the parity tree of way 3).

At depth 16, 2,664 of the 2,669 flops (99.8%) were behind the bank's 48
clock gates; the five others are the local reset, the wake, the two input
valids and the BIST start, which must see every edge.

Not run here: placement, hold, and any layout of the three variants.
