throughput-1: the rate on ordinary traffic
==========================================

The sustained workload used to send only two- and three-probe lookups whose
probes were spread evenly over the banks. The specification now judges the
throughput target on ordinary traffic (Specification, Throughput workload):
the truncated geometric mix at 2.5 probes a lookup, drawn in shuffled blocks
of 200 lookups (69, 48, 33, 23, 16 and 11 of 1 to 6 probes), half the
lookups ending as (\*,G), and random keys, so that each probe's bank is the
hash's. The testbench's ``workload`` run sends this traffic, and the earlier
mix stays as ``workload_fixed``. The figure is the accepted lookups of an
8,192-clock window, times 1000 / 8192, so a single stall clock fails it.

Causes
------

* The window is 64 ingress credits, and the 5 clocks from acceptance to
  allocation and the 3 clocks from retire to the next acceptance counted
  against it. A lookup had about 56 clocks from allocation to retire.
* An aging update held its slot until it had read its key, and took an issue
  port's grant like a probe.
* A lookup of five or six probes waits at busy issue ports behind older
  lookups. A six-probe lookup at banks 2 and 3 takes 54 clocks from
  allocation to retire with no contention, so a few clocks of waiting stall
  the window.

Attempts
--------

Each was first run in the throughput model (``python3 model/throughput.py``,
400,000 clocks a point), then the RTL of attempts 1 and 2 in the testbench.

.. list-table::
   :header-rows: 1

   * - Design
     - Model, rate at 2.5
     - Model, worst window
     - Testbench ``workload``, seeds 1, 2, 3
   * - As built (commit 1ea95fa)
     - 0.9700
     - 962
     - 971, 955, 962
   * - 1: aging queue per bank, a (\*,G) lookup retires at once
     - 0.9873
     - 981
     - not built alone
   * - 1 and 2: plus an allocation queue of 8 ahead of the slots, 72 credits
     - 0.9991
     - 997
     - 997, 989, 997 (commit b781fea)
   * - 3: plus priority for slots that have sent three probes
     - 0.9990
     - 996
     - not built, no gain in the model

Attempts 1 and 2 are in the RTL. The review of the changed specification
(Design review, R18 to R25) found the rate still short and tightened the
queues' rules: a wake for every launch source, idle only once every bank
credit is back, a 32-clock wait bound for the aging queue's head and a
defined outcome for a reset with queued updates.

What failed
-----------

The rate goal stays missed. The remaining stalls come from lookups of five
or six probes whose waits at the issue ports carry them past the window. A
window of 80 slots in the sequencer as built would hold 0.9999 at 2.5, but
the key copies are 64-word register files and the macro count is fixed. A
result buffer that let a resolved lookup give up its slot before it retires
would widen the window without new key storage, and was not modeled or
built. Seed 2 reads lower than the model because its hashed keys load the
banks unevenly, where the model draws banks uniformly.
