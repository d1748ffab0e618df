power-1: the tree above the clock gates
=======================================

The power check (own check ``check-power-ratios``) compares the standard-cell
power of the routed top with the four routed partitions inside, at TT, with
the testbench's activity at quarter load and idle against full load. On the
layout of commit f6fdf49 it failed both ratios, and with the ordinary
traffic of the new workload it read 42.9% and 17.5% of 49.01 mW.

Causes
------

A breakdown of the idle dump by part of the clock tree (``make
report-clock-power``, Checks, Clock power by part) put 6.29 of the 8.56 mW
of idle power in buffers above the clock gates, which run in every clock:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Idle (mW)
   * - Band taps with their delay buffers
     - 198
     - 1.93
   * - Head tree above the slot gates only
     - 197
     - 1.54
   * - Head tree above the other gates
     - 211
     - 1.38
   * - Delay buffers in front of the partition pins
     - 43
     - 0.43
   * - Trunk stages
     - 14
     - 0.33
   * - Partitions above their own gates, all four
     - 80
     - 0.30

Of the 198 band-tap cells 192, and all 43 in front of the partition pins,
were delay buffers of the trunk's BUFx16f, which the balance step puts in
front of every partition and tap to bring it to the head's arrival.

Fixes
-----

* The balance step builds each delay chain of BUFx4 stages behind one driver
  of the trunk's kind (commit 8804a8e). The later stages only add delay.
* The slot gates of each group of eight slots hang on a group gate whose
  enable register follows the allocation and release pointers (commit
  20a02e0), so that at quarter load the tree above the slot gates runs only
  where lookups are in flight.
* Gates on the partitions' branches of the trunk were planned and left out
  after the review (Design review, R16 and R17).

.. list-table::
   :header-rows: 1

   * - Layout
     - Full (mW)
     - Quarter
     - Idle
   * - Commit f6fdf49, fixed mix
     - 46.97
     - 43.4%
     - 18.2%
   * - Commit f6fdf49, ordinary traffic (commit 1ea95fa)
     - 49.01
     - 42.9%
     - 17.5%
   * - Balance chains, RTL before the queues (commit 8804a8e), first outline
     - 47.30
     - 40.6%
     - 14.1%
   * - Balance chains, group gates and the sequencer's queues (commit 93902ee), first outline
     - 53.36
     - 37.2%
     - 10.9%

Full load rose with the new sequencer, since the aging and allocation queues
add about 3,000 flops and the window now stays nearly full. Both ratios pass
from the third row on. The figures of the closing layout are in Checks,
Power ratios.
