throughput-3: bench traces, loop stages and the fifth attempt
==============================================================

The throughput model's random draws see far fewer stall clocks than the
testbench's ``workload`` test, so we traced the bench's own traffic. The
trace monitor (``tb/mfib_trace_tb.sv``) is bound into the top and reads the
DUT only, and ``make traces`` runs the test at seeds 1 to 5 with it on the
RTL (commit 240eb46, ``make traces -j5``). Each seed gives
``build/traces/workload_seed<N>.lookups.csv`` and ``.events.csv``, with the
window's clocks counted from its first edge and the warm-up marked as such.
``scripts/trace_summary.py`` printed the figures below.

The figure with the monitor equals the locked bench's at every seed, and so
do the bench's window, mix and bank lines, compared line by line with plain
runs of the same seeds.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 10 22 18 18

   * - Seed
     - Locked bench
     - With monitor
     - Stall clocks
     - Retires held by a full aging queue
     - Head of six probes unresolved
     - Hot bank, probes and updates
   * - 1
     - 997
     - 997
     - 22
     - 11 (bank 0)
     - 11
     - 0, 29.1% and 27.9%
   * - 2
     - 989
     - 989
     - 90
     - 61 (bank 2 49, bank 0 12)
     - 29
     - 2, 29.4% and 31.4%
   * - 3
     - 997
     - 997
     - 19
     - 11 (bank 3 7, bank 2 4)
     - 8
     - 3, 26.4% and 31.3%
   * - 4
     - 997
     - 997
     - 19
     - 12 (bank 3)
     - 7
     - 3, 28.4% and 31.7%
   * - 5
     - 1000
     - 1000
     - 0
     - none
     - none
     - 1, 28.9% and 26.3%

Findings
--------

* The 64 slots are full in steady state. Every lookup of the window takes
  68.5 to 71 clocks on average from acceptance to retire, whatever its probe
  count, and every stall clock comes exactly two clocks after a clock with
  no retire. The rate is therefore lost only where the head does not retire.
* About 60% of the stall clocks (95 of 150 in seeds 1 to 4) follow a
  (\*,G) lookup at the head whose bank's aging queue is full. The bank is
  always the one that takes the most probes and the most updates of the
  seed, and there the aging queue also takes the issue port's grant (109
  clocks at bank 2 in seed 2, 51 at bank 3 in seed 4).
* The other 55 follow a head lookup that is not yet resolved. Every one of
  them has six probes, and 51 of them send four or more probes to banks 2
  and 3, where a probe takes 6 clocks from its launch to its response at
  the head against 5 at banks 0 and 1.
* The bench's flows fix each lookup's banks, and with 60 groups one bank
  gets 26% to 29% of the probes and 26% to 32% of the updates. The (\*,G)
  share is 50.0% at every seed.
* No issue port ever had a ready slot without a credit, so bank queue depth
  plays no part. The window holds 25 table writes (4 to 8 per bank, each
  with 4 staging loads) and no length write or hold, too few to matter.

What the model must add to match the bench: the uneven bank shares of the
flows for probes and for updates together, the aging queue with its free
launch clocks and its full flag holding retire, and the longer loop at
banks 2 and 3.

The summary exits 1 with a message on a bad trace. We showed it on the
first 500,000 bytes of seed 1's lookups file (``the last line is cut off``),
on a copy with one probe count replaced by a word (``'six' is not a
number``) and on a missing prefix.

Model against the bench
-----------------------

The throughput model replays a trace with ``--traces``: each lookup keeps
its own banks and its update's bank, the bench's configuration accesses
hold their banks in their clocks, and a request is offered in every clock
from the start of the warm-up, as the bench does. With the design as built
the model finds the same clusters of stall clocks as the bench (seed 2
around clocks 3,110, 4,400 to 4,550 and 5,300), but not the same counts:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stall clocks in the window
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
   * - Bench
     - 22
     - 90
     - 19
     - 19
     - 0
   * - Model, as built
     - 21
     - 71
     - 19
     - 28
     - 7

The model's aging queue and its free launch clocks are an approximation of
the sequencer's, and the difference of up to 19 clocks a window comes from
there. The queue takes the issue port's grant about as often in the model
as in the bench (36, 159, 22, 60 and 18 times against 32, 131, 24, 53 and
18, the model counting the window and the clocks after it), but the model's
full queue holds retire in far fewer clocks (2, 4, 0, 0 and 0 against 15,
63, 11, 17 and 4). A copy of the model in which retire reads the queue's
count from the start of the clock, as the registered full flag does, gave
24, 85, 22, 42 and 8 stall clocks, no closer overall, and was not kept. The
difference is small against the effect of the plans below.

The bench is harsher than the model's random draws because of the key
set's bank shares. A random draw spreads probes and updates evenly over the
banks, while the bench's flows put 26% to 29% of the probes and 26% to 32%
of the updates on one bank, whose aging queue then fills. Table writes are
too few to matter (25 in the window).

Loop stages
-----------

Run record loop-stages gives the worst setup path into every register stage
of the probe loop on the release 1.1 layouts (``make report-loop-stages`` on
the release build of commit 348bfe4, partition, top and flat views at SS).
Bank 3, flat view:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12

   * - Stage, incoming path
     - Slack (ps)
     - Delay (ps)
     - Span (um)
   * - Launch register, from the key read
     - 222.9
     - 441
     - 96
   * - Launch register, from the 64-to-1 slot select
     - 17.7
     - 739
     - 155
   * - Outbound relay
     - 124.2
     - 573
     - 642
   * - Bank input register
     - 119.4
     - 544
     - 197
   * - Macro read from an empty queue
     - 57.8
     - 708
     - 162
   * - Compare register
     - 56.0
     - 644
     - 16
   * - Bank output register
     - 130.7
     - 602
     - 77
   * - Return register
     - 104.7
     - 496
     - 580
   * - Head capture (64-to-1 context select)
     - 10.7
     - 660
     - 328
   * - Decision
     - 11.3
     - 749
     - 184
   * - Decision, key read address
     - 21.6
     - 830
     - 78

Every stage holds a register to register path of 500 to 830 ps against
815 ps, so no two neighbours fit in one clock as the RTL stands. The
estimates for the five candidate merges at bank 3, with the two stages'
clock arrivals as built:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Merge
     - Slack (ps)
     - What limits it
   * - Input register with the dequeue
     - -492
     - the bucket hash, 390 ps
   * - Compare with the output register
     - -493
     - the macro's read access, 229 to 240 ps
   * - No return register
     - -577
     - the band wire and the context select
   * - Head capture with the decision
     - -715
     - the context select and the arbitration
   * - Key read overlapping the decision
     - -281
     - the decision's winner at about 750 ps

Two of them could close with logic moved, by estimate only:

* Input register with the dequeue, about +15 ps, once the bucket hash
  leaves the partition's input path. No stage at the head has room for the
  390 ps hash (191 to 253 ps of slack at the launch register, 124 to 203 ps
  at the relay), so it would have to be split across the head's stages and
  carried on more band wires.
* Key read overlapping the decision, about -20 to -40 ps, if each return
  port read a key copy at its response's slot and the launch register chose
  one of four key words by the decision's winner. Each key copy has one
  read port, which its issue port uses for waiting slots, so this needs a
  read port that the 61 macros do not have.

Plans
-----

Random draws, geometric mix, 400,000 clocks a point, seeds 1 to 4, with
the aging queue of 8, the allocation queue and a bank queue of 24 as built
(``python3 model/throughput.py --plans --jobs 12 --seeds 4``, commit
3b1031c). "Updates aside" sends each (\*,G) update on wires of its own into
a queue of 8 at the bank's aging write port, which takes it in a clock with
no (S,G) set and no aging clear, and takes no issue port grant, launch
register clock or bank queue entry. "Loop N shorter" takes N clocks out
between dequeue and decision at every bank, one of them on the credit loop.

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 14 7 7 8 7

   * - Plan
     - Most probes at full rate
     - Stall clocks at 2.5
     - Stall clocks at 2.6
     - Worst window at 2.5
     - Worst window at 2.6
     - Two-probe latency
     - Round trip
   * - As built
     - 2.05
     - 369, 348, 321, 381
     - 834, 891, 778, 786
     - 997
     - 993
     - 27
     - 9
   * - Loop 1 shorter
     - 2.25
     - 9, 11, 21, 29
     - 62, 79, 66, 56
     - 999
     - 998
     - 25
     - 8
   * - Loop 2 shorter
     - 2.54
     - 0, 4, 0, 7
     - 13, 19, 15, 18
     - 999
     - 999
     - 23
     - 7
   * - Updates aside
     - 2.14
     - 98, 101, 78, 81
     - 211, 243, 207, 226
     - 998
     - 996
     - 27
     - 9
   * - Updates aside, loop 1 shorter
     - 2.57
     - 0, 0, 2, 0
     - 2, 6, 6, 6
     - 999
     - 999
     - 25
     - 8
   * - Updates aside, loop 2 shorter
     - 2.92
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 1000
     - 1000
     - 23
     - 7
   * - Updates aside, loop 1 shorter, late class
     - 2.54
     - 0, 0, 2, 0
     - 4, 8, 7, 6
     - 999
     - 999
     - 25
     - 8
   * - Updates aside, loop 1 shorter at banks 2 and 3
     - 2.45
     - 5, 7, 0, 3
     - 25, 46, 34, 25
     - 999
     - 999
     - 25
     - 8
   * - Updates aside, ingress credit a clock sooner
     - 2.14
     - 97, 100, 77, 80
     - 210, 242, 206, 226
     - 998
     - 996
     - 27
     - 9

The bench's traces replayed (``python3 model/throughput.py --traces
build/traces/workload_seed1 ... workload_seed5``), lookups per 1,000 clocks
with the stall clocks in parentheses:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Plan
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
   * - As built
     - 997 (21)
     - 991 (71)
     - 997 (19)
     - 996 (28)
     - 999 (7)
   * - Loop 1 shorter
     - 999 (1)
     - 994 (43)
     - 1000 (0)
     - 999 (8)
     - 1000 (0)
   * - Loop 2 shorter
     - 1000 (0)
     - 996 (29)
     - 1000 (0)
     - 1000 (0)
     - 1000 (0)
   * - Updates aside
     - 1000 (0)
     - 999 (3)
     - 999 (4)
     - 999 (3)
     - 1000 (0)
   * - Updates aside, loop 1 shorter
     - 1000 (0)
     - 1000 (0)
     - 1000 (0)
     - 1000 (0)
     - 1000 (0)
   * - Updates aside, loop 2 shorter
     - 1000 (0)
     - 1000 (0)
     - 1000 (0)
     - 1000 (0)
     - 1000 (0)
   * - Updates aside, ingress credit a clock sooner
     - 1000 (0)
     - 999 (2)
     - 999 (3)
     - 999 (2)
     - 1000 (0)

The update queue at a bank never held more than 5 entries, and no retire
waited for an update credit, in any random run.

Gate
----

The RTL was to be built only when the model gives 1000 on the bench's
traces at all five seeds, no stall clock at 2.5 over 400,000 clocks of
random draws and a worst window of 1000 at 2.6.

* Updates aside with two clocks out of the loop at every bank meets it.
  The stage table gives no pair of stages that fits in one clock, and the
  two merges that moving logic might close rest on estimates of +15 ps and
  -20 to -40 ps, the second needing a key read port that the macros don't
  have.
* With one clock out, the traces give 1000 at every seed, but the random
  draws stall 2 clocks at 2.5 (seed 3) and give 999 at 2.6. Even that one
  clock has no merge that fits as the RTL stands. Its best candidate is the
  input register with the dequeue, which is limited by the bucket hash.
* The smallest change that leaves the loop alone, the ingress credit back
  a clock sooner, gains one stall clock in a hundred: the slots run out,
  not the credits.
* The late class, or a clock out at banks 2 and 3 alone, does not close
  the gap either. The outbound relay is the one register that only banks 2
  and 3 have. Removing it leaves a path of about 1,070 ps by the same
  estimate (573 ps from the launch register to the relay and 544 ps from
  the relay to the bank's input register, less the relay's clock to
  output), and even a clock taken there stalls the random draws (5, 7, 0
  and 3 stall clocks at 2.5).

The plan therefore falls short of the gate, and we stopped before the RTL.
The specification is unchanged, so there was nothing for a review to read.

Not done
--------

* No RTL, test, layout or review of a changed specification was made for
  this attempt, because the plan falls short of the gate.
* The merge estimates add the worst paths of two stages, which need not
  share a register, and the figures after moving logic are hand estimates.
  Only setup at SS in mode ``func`` was timed.
* The traces were taken on the RTL only, not on a netlist.
* The stall causes come from the trace's own retire and retire-wait lines,
  with the two-clock credit lag found in these five seeds; they are not a
  proof that no other path can stall the ingress.
