Throughput model
================

The model in ``model/throughput.py`` follows the sequencer, the bank links
and the bank queues clock by clock. One request is offered in every clock.
It runs the sequencer as built (the aging update takes a grant at the issue
port and holds its slot) and with the changes described under Attempts,
which the specification now plans.

In the sequencer as built, a lookup takes an ingress credit when it is
accepted and its slot at allocation, 5 clocks later. The slot is released
in order one clock after retire, and only once its aging update has read
its key. The credit is back at ingress two clocks after the release (the
``slot_release`` register, then ``req_ready``). Slots retire in order, one a
clock, against 9 result credits on a credit loop of 9 clocks. Each bank
issue port grants at most one slot a clock, the oldest one that is ready for
its bank, and only while it holds a credit for that bank's queue. The bank
takes one entry a clock from its queue of depth ``BANK_QUEUE_DEPTH``.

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

The first probe of a newly allocated slot leaves from the lookup fields
when the bank's launch register is free in that clock and two credits are
left. A keyed grant of the same clock still launches in the next one. A first
probe that misses the bypass sets its slot's ready bit, so it asks the issue
port from the next clock and takes the key read. With no contention the
model gives 27 clocks for two probes at bank 3 (25 at bank 0) and 9 clocks
for each added probe at bank 3, which are the figures of the cycle budget.
The credit loop is 6 clocks for a bypassed probe to bank 3 and 7 clocks for
any other.

Workload
--------

The workload is the one on which the specification judges the throughput
target (Specification, Throughput workload).

* The probe count of a lookup is drawn from 1 to 6 from the truncated
  geometric mix for the mean, which is the maximum-entropy mix (at 2.5
  probes: 34.7, 24.0, 16.5, 11.4, 7.9 and 5.4 percent for 1 to 6).
* Every probe goes to a uniformly random bank, which is what the hash
  matrices give for random keys.
* Half the lookups end as (\*,G) and send one aging update to a random bank.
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
400,000 clocks a point after 2,000 clocks of warm-up (about 6 minutes on two
processes). The rows of the sequencer as built are from the run of commit
d60e938 and did not change. The rows of the attempts are from the run of the
model of commit 861c21b, with the aging queue's wait bound and the two-credit
rule of its free launch register path, at the design's queue depth of 24.
``--quick`` runs 20,000 clocks a point.
Full rate means that ingress refuses the offered request in no clock of the
run, and the highest mean at full rate is bisected to 0.02 probes with one
seed. The bench figure is the testbench's measure, the accepted lookups of an
8,192-clock window times 1000 / 8192 in integer division, taken over every
window of the run, and the table gives the worst window. The target needs
1000, so a single stall clock in the window misses it. Latency runs from
acceptance to ``res_valid``. The own latency is the one a lookup would see if
it never waited for older lookups to retire.

.. list-table::
   :header-rows: 1

   * - Case
     - Highest mean at full rate
     - Rate at 2.5
     - Stall clocks at 2.5
     - Worst bench window at 2.5
     - Worst bench window at 2.6
     - Latency at 2.5, mean
     - Own latency at 2.5
   * - As built, queue depth 8, 16 or 24
     - 1.19
     - 0.9700
     - 11,993
     - 962
     - 953
     - 67.0
     - 33.7
   * - As built, no (\*,G) update
     - 1.36
     - 0.9913
     - 3,477
     - 987
     - 980
     - 65.6
     - 32.1
   * - As built, 80 slots
     - 2.27
     - 0.9999
     - 44
     - 999
     - 997
     - 80.8
     - 34.0
   * - Attempt 1, aging queue of 4
     - 1.19
     - 0.9849
     - 6,038
     - 980
     - 971
     - 67.0
     - 32.8
   * - Attempt 1, aging queue of 8
     - 1.19
     - 0.9875
     - 5,010
     - 981
     - 973
     - 66.8
     - 32.7
   * - Attempts 1 and 2, aging queue of 8, allocation queue of 8
     - 2.05
     - 0.9991
     - 369
     - 997
     - 994
     - 74.1
     - 34.8
   * - Attempts 1 to 3, with the late class
     - 2.05
     - 0.9990
     - 385
     - 996
     - 994
     - 74.1
     - 34.8
   * - Attempts 1 and 2, no (\*,G) update
     - 2.11
     - 0.9998
     - 100
     - 998
     - 997
     - 73.9
     - 34.1
   * - Attempts 1 and 2, (\*,G) update for every lookup
     - 1.48
     - 0.9870
     - 5,185
     - 980
     - 972
     - 74.9
     - 36.0
   * - Attempts 1 and 2, queue depth 8
     - 2.05
     - 0.9991
     - 356
     - 997
     - 995
     - 74.1
     - 34.8

Against the run of commit d60e938, the wait bound and the two-credit rule
raised the worst window of attempts 1 and 2 from 996 to 997 with the same 369
stall clocks, and lowered the highest mean with an update for every lookup
from 1.77 to 1.48. In that run the full queue took the grant 423 times and the
wait flag 189 times in 400,000 clocks. The quick run (``--quick``, 20,000
clocks a point) gives 0.9992 and a worst window of 999 at 2.5.

The planned design is attempts 1 and 2. It misses the target. At 2.5 probes
it refuses the request in about one clock in 1,100, and the worst bench
window reads 997. Full rate with no stall clock at all over 400,000 clocks
holds only up to 2.05 probes. The aim of full rate up to 2.6 probes is not
reached by any of the three attempts.

The figures of the sequencer as built are lower than those that these notes
gave before (2.14 probes at 0.995 lookups a clock, 0.976 at 2.5). Two things
changed. The model now frees the ingress credit as the RTL does, three clocks
after retire instead of one, and a first probe that misses the bypass waits a
clock for the pick. Full rate is also judged as no stall clock, which the
bench needs, instead of 0.995 lookups a clock. The testbench's present
sustained workload, a fixed mix of 2.515 probes with addresses that spread
the probes evenly over the banks, runs at 1000, but it is not the workload of
the target.

Queue depth and the stated limit
--------------------------------

The requirements state that depth 8 holds full rate only up to about two
probes per lookup. The model finds the same figures at depth 8, 16 and 24,
with and without the attempts. A bank issue port sends at most one entry a
clock and the bank removes one a clock, so an entry waits in the queue only
while a command holds the bank. No issue port ever waited for a credit, no
bank queue held more than 4 entries, and at most 10 credits were in use.
Depth can therefore be set on area alone, anywhere from 8 to 24. The limit
is set by the slot window and the probe-count mix, as below.

Causes
------

With one lookup offered in every clock and at most one retire a clock, a
clock in which the head cannot retire is never made up. The lookups behind
it stay in the window, and once the window is full each such clock becomes a
stall at ingress. A stall therefore follows whenever a lookup has not
resolved by the time the window has turned over behind it.

* In the sequencer as built the window is 64 ingress credits. The 5 clocks
  from acceptance to allocation and the 3 clocks from retire until the
  credit can take a request are counted against it, so a lookup has about
  56 clocks from allocation to retire.
* An aging update takes a grant at its issue port like a probe, which raises
  the load on each port from 0.625 to 0.75 grants a clock at 2.5 probes, and
  the slot is held until the update has read its key.
* A lookup of five or six probes waits at busy issue ports behind older
  lookups. A six-probe lookup at banks 2 and 3 takes 54 clocks from
  allocation to retire with no contention, so a few clocks of waiting stall
  the window.

Attempts
--------

Attempt 1, aging queue per bank. A lookup that resolves as (\*,G) retires
at once, and its aging update goes into a small queue for the group entry's
bank. The update is sent in a clock in which that bank's launch register
carries no probe, and when the queue is full it takes the issue port's grant
ahead of the probes. The slot is freed at retire, since the update no longer
reads the key file. The rate at 2.5 rises from 0.970 to 0.987, and the aging
load leaves the issue ports. With the allocation queue of attempt 2 in place
and a queue of 4, the full queue takes the grant ahead of probes about 9,900
times in 400,000 clocks at 2.5, and with 8 about 420 times, which is why we
plan 8. Without the priority the retire of a
(\*,G) lookup waited for a full queue in about 2% of clocks.

The queue's head also takes the grant once it has waited 32 clocks, which
bounds an update under traffic. This happens about 190 times in 400,000
clocks at 2.5 and changes neither the rate nor the worst window. Without the
bound a head waited up to 65 clocks. An update on the free
launch register path needs two credits, as in the RTL, and one on the grant
path. The highest mean
at full rate stays at 1.19, because the window is still cut by the clocks
before allocation.

Attempt 2, allocation queue. The ingress credits become 72, and a lookup
that reaches allocation while no slot is free waits in an 8-entry queue
ahead of the slots. The clocks from acceptance to allocation and from retire
to the next acceptance then no longer take slots, and a lookup has about 63
clocks from allocation to retire. The highest mean at full rate rises to
2.05 and the rate at 2.5 to 0.9991. A queue of 7 gives nearly the same figures
in the quick runs. A deeper queue gives nothing over a long run: allocation takes
at most one lookup a clock, like ingress, so the queue never drains while
requests keep coming, and extra entries only put off the first stall by one
clock each.

Attempt 3, late class at the issue ports. A slot that has sent three probes
or more goes ahead of every slot that has not, oldest first within each
class, so that long lookups wait less. This gives no gain (2.05, 0.9990 at
2.5, 406 stall clocks against 369), and the quick runs with thresholds of 2
to 5 probes agree. Oldest first already serves the long lookups once they
are old, and the waits that remain are behind lookups that are older still.
The attempt is not planned.

Attempt 4, probes sent ahead. A lookup often knows several of its next
candidates before its earlier probe has decided, so a long lookup could send
them together and decide in candidate order. The rules and their review are in
run record throughput-2 and Design review, R27 to R37. In brief, a
source-phase lookup sends every candidate of its six-probe budget, the lowest
undecided one as an (S,G) probe and the others as ahead probes that set no
aging bits. An ahead probe that hits only holds its candidate, which is
probed again as an (S,G) probe once every lower candidate has missed,
because only the probe that decides may set the entry's aging bits.

For this attempt the model draws lookups with the bench's structure: one or
two group probes (a third of the multi-probe lookups miss at /32 first), then
source candidates, each at a uniformly drawn bank. An (S,G) lookup keeps
missing candidates after its hit up to its sixth probe, the worst case for
probes sent past the deciding one. The (\*,G) update goes to the group
entry's bank. The serial row of this table is therefore a little below the
rows above (476 stall clocks against 369). The figures are from
``python3 model/throughput.py --ahead-only --jobs 12`` at commit be4641e,
400,000 clocks a point. Every case has the queues of attempts 1 and 2. "Added"
is the probes per lookup beyond the serial count, and the port load is the
grants a clock at the busiest bank, (\*,G) updates included.

.. list-table::
   :header-rows: 1

   * - Lookups that send ahead
     - Highest mean at full rate
     - Stall clocks at 2.5
     - Worst window at 2.5
     - Stall clocks at 2.6
     - Worst window at 2.6
     - Added at 2.5
     - Port load at 2.5
   * - none (serial)
     - 1.93
     - 476
     - 995
     - 872
     - 994
     - 0
     - 0.751
   * - every lookup
     - 1.66
     - 20,565
     - 936
     - 29,067
     - 912
     - 1.020
     - 0.955
   * - every lookup, one probe ahead
     - 1.86
     - 3,030
     - 987
     - 7,188
     - 971
     - 0.617
     - 0.929
   * - after a source miss
     - 2.09
     - 416
     - 995
     - 1,191
     - 993
     - 0.220
     - 0.806
   * - 30 clocks after allocation, ahead probes granted last
     - 2.05
     - 156
     - 998
     - 337
     - 997
     - 0.215
     - 0.806
   * - oldest 16 slots
     - 1.62
     - 3,182
     - 987
     - 4,573
     - 983
     - 0.006
     - 0.748
   * - oldest 24 slots (built)
     - 2.24
     - 81
     - 999
     - 250
     - 997
     - 0.082
     - 0.773
   * - oldest 32 slots
     - 1.87
     - 875
     - 991
     - 3,840
     - 981
     - 0.284
     - 0.822
   * - oldest 24, one probe ahead
     - 1.64
     - 1,498
     - 994
     - 2,492
     - 989
     - 0.071
     - 0.766
   * - oldest 24, decided at the lowest candidate
     - 2.24
     - 79
     - 999
     - 170
     - 997
     - 0.081
     - 0.772
   * - oldest 24, group candidates ahead too
     - 2.21
     - 78
     - 998
     - 206
     - 997
     - 0.081
     - 0.772
   * - oldest 24, queue depth 8
     - 2.23
     - 56
     - 999
     - 161
     - 997
     - 0.082
     - 0.773

Sending ahead for every lookup wastes bank clocks on candidates past the
deciding one and saturates the ports. Sending only from the slots nearest
the head spends probes on the lookups that hold the window. With 16 slots they
start too late to gain and their bursts delay younger lookups, and with 32 the
waste outweighs the gain. The 24 oldest slots gave the fewest stalls, but the
worst window stays at 999 at 2.5 and 997 at 2.6, short of the aim of 1000. The
lookups that still stall are (S,G) lookups whose hit is their last
candidate: the hit is found ahead, and its second probe costs the round trip
that the burst saved.

In the testbench the attempt gave no gain. With the 24 oldest slots and at
least 40 slots in use, the ``workload`` run read 997, 985, 994, 982 and 997
with seeds 1 to 5, against 997, 989, 997, 997 and 1000 for the sequencer as
built, and 994, 976, 994, 986 and 993 with the 32 oldest slots (run record
throughput-2). The attempt was not adopted, and this design probes
serially.

Attempt 5, a shorter probe loop and (\*,G) updates aside. The sum that
decides whether a long lookup outlives the window has two terms that the
design sets: the clocks of one serial probe (9 at banks 2 and 3, 8 at banks 0
and 1) and the issue port, launch and bank clocks that the (\*,G) updates
take from the probes. The model gained both as settings. ``loop_shorter``
takes clocks out between dequeue and decision at each bank, and
``credit_shorter`` those of them that also lie on the bank queue's credit
loop. With ``aging="side"`` each update leaves the retire register on wires
of its own into a queue of 8 at the bank's aging write port, which takes it
in a clock with no (S,G) set and no aging clear, and it takes a credit of
that queue instead of a grant, a launch clock and a bank queue entry.

We first drove the model with the testbench's own traffic. The trace
monitor records every lookup of the ``workload`` window with the banks of
its probes and its update's bank, and the configuration accesses by bank
(``make traces``, seeds 1 to 5), and ``--traces`` replays them. As built, the
model finds the bench's clusters of stall clocks with 21, 71, 19, 28 and 7
stall clocks against the bench's 22, 90, 19, 19 and 0. The bench is harsher
than the random draws because of its key set's bank shares: one bank takes
26% to 29% of the probes and 26% to 32% of the updates, and its aging queue
fills. That queue holds retire before 95 of the bench's 150 stall clocks at
seeds 1 to 4, and unresolved six-probe lookups the other 55.

The figures below are from ``python3 model/throughput.py --plans --jobs 12
--seeds 4`` (random draws, 400,000 clocks a point, worst of seeds 1 to 4) and
``--traces`` on the five traces, at commit 3b1031c. Every case has the
queues of attempts 1 and 2.

.. list-table::
   :header-rows: 1

   * - Plan
     - Highest mean at full rate
     - Stall clocks at 2.5, most of 4 seeds
     - Worst window at 2.6
     - Bench traces, seeds 1 to 5
     - Two-probe latency
   * - as built
     - 2.05
     - 381
     - 993
     - 997, 991, 997, 996, 999
     - 27
   * - loop 1 shorter
     - 2.25
     - 29
     - 998
     - 999, 994, 1000, 999, 1000
     - 25
   * - loop 2 shorter
     - 2.54
     - 7
     - 999
     - 1000, 996, 1000, 1000, 1000
     - 23
   * - updates aside
     - 2.14
     - 101
     - 996
     - 1000, 999, 999, 999, 1000
     - 27
   * - updates aside, loop 1 shorter
     - 2.57
     - 2
     - 999
     - 1000 at every seed
     - 25
   * - updates aside, loop 2 shorter
     - 2.92
     - 0
     - 1000
     - 1000 at every seed
     - 23
   * - updates aside, loop 1 shorter, late class
     - 2.54
     - 2
     - 999
     - 1000 at every seed
     - 25
   * - updates aside, loop 1 shorter at banks 2 and 3
     - 2.45
     - 7
     - 999
     - 1000 at every seed
     - 25
   * - updates aside, ingress credit a clock sooner
     - 2.14
     - 100
     - 996
     - 1000, 999, 999, 999, 1000
     - 27

Only updates aside with two clocks out of the loop at every bank gives 1000
on the traces, no stall clock at 2.5 and 1000 at 2.6. The loop's register
stages on the release 1.1 layouts leave no room for that (run records
loop-stages and throughput-3). Every stage holds a path of 500 to 830 ps
against 815 ps, and each merge of two stages is 240 to 715 ps short at banks
0 and 3 with the clock arrivals as built. The two that moving logic might
close are estimates of +15 ps (the bank's
input register with its dequeue, once the 390 ps bucket hash leaves the
partition's input path, which no head stage has room for) and -20 to -40 ps
(the key read overlapping the decision, which needs a second read port on
the key copies). With one clock out the random draws still stall. The
attempt therefore stopped before the RTL.

Attempt 6, the update path as specified. The plan of attempt 5 that needs
no change to the loop is updates aside. The specification now gives that
path its registers, so the model's settings follow them (Specification,
Aging update path): the head may write 4 clocks after retire at banks 0 and
1 and 5 at banks 2 and 3 (``update_arrive``), the credit is back at retire 3
clocks after the write (``update_credit_loop``), a head that has waited 16
clocks has the bank leave a pipeline clock empty (``update_wait``), and the
write port is taken by every probe that may be an (S,G) probe, hit or not,
since the update's select reads no hit (``update_port="kind"``).

The figures below are from ``python3 model/throughput.py --plans --jobs 8
--seeds 4`` and ``--traces`` on the five traces of release 1.1, at commit
f89bef5.

.. list-table::
   :header-rows: 1

   * - Plan
     - Stall clocks at 2.5, seeds 1 to 4
     - Worst window at 2.6
     - Bench traces, seeds 1 to 5 (stall clocks)
     - Update queue peak
     - Retires held, seeds 1 to 4
     - Empty clocks, seeds 1 to 4
   * - updates aside (attempt 5)
     - 98, 101, 78, 81
     - 996
     - 1000 (0), 999 (3), 999 (4), 999 (3), 1000 (0)
     - 4
     - 0, 0, 0, 0
     - none
   * - update path as specified
     - 109, 101, 78, 81
     - 997
     - 1000 (0), 999 (3), 999 (4), 999 (3), 1000 (0)
     - 8
     - 9, 4, 0, 0
     - 6, 5, 7, 6
   * - as specified, port free in every clock without a set
     - 98, 101, 78, 81
     - 996
     - the same as above
     - 4
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - as specified, queue of 4
     - 3,193 to 3,490
     - 982
     - 989 (82), 991 (69), 988 (97), 986 (112), 993 (54)
     - 4
     - 3,132 to 3,423
     - 3 to 9

The replay gives 1000 at seed 1, the sign-off seed, which is the gate for
the RTL. The longest head wait is 17 clocks, inside the 19 of the wait rule.
Taking the port with every (S,G) probe costs 11 stall clocks at seed 1 of
the random draws and none on the traces. A queue of 4 does not cover the
8-clock credit loop.

At seeds 2 to 4 the replay still stalls 3, 4 and 3 clocks. The model now
names the oldest lookup in flight at each stall clock. With the updates off
the probe path no update holds retire in any of them, and the oldest lookup
is a six-probe lookup in 6 of the 10 clocks (five times just decided, once
still waiting for its sixth probe). In the other 4 it is a lookup of one to
three probes, just decided, whose probes waited at the issue ports, so the
ingress credits of the window had not come back yet. This is the cause that
attempt 5 found under the other 55 stall clocks, and only a shorter loop or a
wider window removes it.

The attempt was built. On its RTL the testbench's ``workload`` run reads
1000, 999, 999, 999 and 1000 for seeds 1 to 5, on the RTL and on the routed
netlists, as the replay predicted, and the rate goal passes at the sign-off
seed (run record throughput-4).

.. list-table::
   :header-rows: 1

   * - Trace
     - Oldest lookup at the stall clocks
   * - seed 2
     - 2-probe, 3-probe and 6-probe lookups, just decided, one clock each
   * - seed 3
     - a 1-probe lookup just decided, two 6-probe lookups just decided, and
       a 6-probe lookup still waiting
   * - seed 4
     - a 2-probe lookup and two 6-probe lookups, just decided

What is left
------------

The remaining stalls come from lookups of five or six probes whose waits at
the issue ports carry them past the window. A window of 80 slots in the
sequencer as built holds 0.9999 at 2.5, so a larger window would close most
of the gap. The key copies are 64-word register files and the macro count is
fixed, so that is not open to us. Note that a resolved lookup needs its key
no longer, only its outcome and tag, so a result buffer that let a resolved
lookup give up its slot before it retires would widen the window without new
key storage. That change replaces the slot ring's order with a free list and
was not modeled. It would also hold more lookups in flight than the 64 that
the requirements give the sequencer, whose tags and aging fields have one
word each in the ninth 64-word register file, so it is outside the plan.

The testbench's ``workload`` run sends this traffic. The RTL before the
queues ran it at 971 lookups per 1,000 clocks (seed 1; 955 and 962 with seeds
2 and 3), close to the model's 0.970, and the RTL with the aging and
allocation queues at 997, 989 and 997, against the model's worst window of
997 (Verification, Workload results; run record throughput-1).

The model leaves out filter writes, which only add a probe, as well as
parity errors and the slow-path cases beyond the six-probe limit. It does
not model APB timing, only the command rate. Bank numbers are drawn
uniformly rather than from the hash matrices, and the aging update's bank is
drawn apart from the banks of the lookup's probes, where the RTL sends it to
the bank of the group probe that hit. The rows of attempt 4 leave out the table-write rule
of R27 and the 40-slot condition, which a full window meets. In the rows of
attempt 5 an (S,G) set takes the aging write port in the compare clock of
every last probe of a lookup without an update, hit or not, which
overstates the port's load. A trace replay keeps the bench's banks and
configuration accesses, but not the APB timing behind them.
