Throughput model
================

The model in ``model/throughput.py`` follows the sequencer, the bank links
and the bank queues clock by clock. The figures here are from the model with
the return registers at the head end of the band for every bank and the
9-clock result credit loop, as the RTL now has them. One request is offered in every clock.
A lookup takes one of the 64 slots when it is accepted and frees it when it
retires, so the five clocks of hash and filter stages count against the
window. Slots retire in order, one a clock, against 9 result credits on a
credit loop of 9 clocks. Each bank issue port grants at most one slot a
clock, the oldest one that is ready for its bank, and only while it holds a
credit for that bank's queue. The bank takes one entry a clock from its
queue of depth ``BANK_QUEUE_DEPTH``.

Timing
------

The model takes its timing from the cycle budget in the specification. All
offsets are in ``clk`` periods. The outbound relay term is 1 for banks 2
and 3 and 0 for banks 0 and 1, and every bank has one return register.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Step
     - Clock
   * - first probe, granted in its allocation clock (no key read)
     - launch in the grant clock
   * - any other grant
     - launch one clock later, after the key read
   * - probe in the bank input register, may be dequeued
     - launch + 2 + outbound relay
   * - credit back at the issue port
     - dequeue + 3
   * - decision at the head, next grant allowed
     - dequeue + 5
   * - result at the east port
     - retire + 4, retire no earlier than decision + 1

A probe of a newly allocated slot uses the bypass only when the port did not
launch in that clock already. Otherwise it takes the key read like any other
probe. With no contention the model gives 27 clocks for two probes at bank 3
(25 at bank 0) and 9 clocks for each added probe at bank 3, which are the
figures of the cycle budget. The credit loop is 6 clocks for a bypassed
probe to bank 3 and 7 clocks for any other.

Workload
--------

* The probe count of a lookup is drawn from 1 to 6 with the given mean. The
  main runs use a truncated geometric mix, which is the maximum-entropy mix
  for the mean (at 2.5 probes: 34.7, 24.0, 16.5, 11.4, 7.9 and 5.4 percent
  for 1 to 6). The binomial mix (1 plus a binomial count over 5 trials) has
  a much lighter tail and is run for comparison.
* Every probe goes to a uniformly random bank.
* Half the lookups end as (\*,G) and send one aging update to a random bank.
  The update needs a grant, a credit, a queue entry and a bank clock, and the
  slot retires only after the update has read its key.
* Commands come at the peak rate of the APB (below), all to bank 3. Each
  takes the bank for one clock, ahead of its queue.

APB command rate
----------------

A register of the ``pclk`` domain takes 2 ``pclk`` cycles a write (setup
and access). A core register takes about 8, because the request and the
acknowledge each cross between the clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sequence
     - pclk
     - ns
     - clk
   * - ``TABLE_WRITE`` (``DATA0`` to ``DATA3``, ``COMMAND``)
     - 4 x 2 + 8 = 16
     - 160
     - 190.5
   * - ``AGING_CLEAR`` (``DATA0``, ``DATA1``, ``COMMAND``)
     - 2 x 2 + 8 = 12
     - 120
     - 142.9
   * - ``COMMAND`` alone, DATA unchanged
     - 8
     - 80
     - 95.2

The DATA registers keep their value, so a sweep of ``AGING_CLEAR`` with one
mask needs only the ``COMMAND`` write. We use that rate, one command every
95.2 clocks, as the bound for any mix. It takes about 1% of one bank.

Results
-------

The figures below come from ``python3 model/throughput.py``, which runs
400,000 clocks a point after 2,000 clocks of warm-up and bisects on the mean
to 0.02 probes (a little over 2 minutes on two processes). ``--quick`` runs 20,000
clocks a point in under 20 seconds. Full rate means at least 0.995 lookups a
clock. Latency runs from acceptance to ``res_valid``. The own latency is
the one a lookup would see if it never waited for older lookups to retire.

.. list-table::
   :header-rows: 1

   * - Depth
     - Highest mean at full rate
     - Rate at 2.5
     - Latency at 2.5, mean
     - Latency at 2.5, p99
     - Own latency at 2.5
     - Peak credits in use
     - Clocks stalled on a credit
   * - 8
     - 2.14
     - 0.976
     - 68.6
     - 78
     - 34.1
     - 8
     - 0
   * - 16
     - 2.14
     - 0.976
     - 68.6
     - 78
     - 34.1
     - 8
     - 0
   * - 24
     - 2.14
     - 0.976
     - 68.6
     - 78
     - 34.1
     - 8
     - 0

The three depths give identical runs, clock for clock. No issue port ever
waited for a credit, and no queue held more than 2 entries at 2.5 probes.
The mean latency under full offered load is set by the window. Once the rate
has dipped below one lookup a clock the 64 slots stay full, so every lookup
spends about 64 clocks between acceptance and retire.

The same runs at depth 16 with one assumption changed:

.. list-table::
   :header-rows: 1

   * - Change
     - Highest mean at full rate
     - Rate at 2.5
     - Peak credits in use
   * - binomial mix
     - 2.61
     - 0.998
     - 9
   * - no (\*,G) updates
     - 2.54
     - 0.996
     - 8
   * - (\*,G) update for every lookup
     - 1.82
     - 0.935
     - 9
   * - 80 slots
     - 2.88
     - 1.000
     - 9

Queue depth and the stated limit
--------------------------------

The requirements state that depth 8 holds full rate only up to about two
probes per lookup. The model finds a limit of 2.14 probes, close to that
figure, but it is the same at depth 8, 16 and 24 (2.14 with the return
registers, against 2.29 before them). The queue cannot be the
cause because a bank issue port sends at most one entry a clock and the bank
removes one a clock. An entry waits in the queue only while a command holds
the bank, so the credits in use stay near the credit loop (6 or 7 at
bank 3). The peak at 2.5 probes is 8 credits, so depth 8 is never short of
one.

Contention is absorbed in the sequencer instead. A slot that is ready for a
busy bank waits for its issue port, and in-order retire turns a long wait of
one lookup into a stall of the whole window. Full rate is lost whenever the
oldest lookup has not retired 63 clocks after it was accepted. A six-probe
lookup at banks 2 and 3 retires 59 clocks after acceptance with no
contention, so four clocks of waiting over its six grants already stall the
window. The tail of the probe-count mix and the load that the aging updates
add at the issue ports decide the limit. Depth can therefore be set on area
alone, anywhere from 8 to 24.

Note that with the geometric mix and half the lookups sending an aging
update, the 64-slot sequencer misses full rate at 2.5 probes (0.976). The
binomial mix holds full rate to 2.61, and a workload without (\*,G) updates
to 2.54. The testbench's sustained workload now sends this traffic, the
geometric mix with half the lookups ending as (\*,G) and random keys, and the
RTL runs it at 0.971 lookups a clock (Verification, Workload results). The
fixed mix of 2.515 probes a lookup on evenly loaded banks, kept as the run
``workload_fixed``, runs at one lookup a clock.
The testbench workload must state its probe-count mix and its (\*,G) share,
because the throughput target holds or fails on them.

The model leaves out filter writes, which only add a probe, as well as
parity errors and the slow-path cases beyond the six-probe limit. It does
not model APB timing, only the command rate. Bank numbers are drawn
uniformly rather than from the hash matrices.
