throughput-4: (\*,G) updates on a path of their own
====================================================

The sixth attempt at the rate goal builds the part of the fifth attempt's
plan that needs no change to the probe loop. A (\*,G) update no longer takes
an issue-port grant, a launch register, a bank queue entry or a credit of the
probe link. It leaves the retire register through a bucket hash into an
update register, runs on a 12-bit bus with a valid bit per bank (relayed for
banks 2 and 3), and waits in a queue of 8 at the bank's aging write port,
with a credit per entry (Specification, Aging update path). The sequencer's
aging queues and their grants are gone.

Model
-----

The model took the specified timing before any RTL was written
(``python3 model/throughput.py --plans --jobs 8 --seeds 4`` and ``--traces`` on
the five traces of release 1.1, commit f89bef5; Throughput model, Attempt 6).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Plan
     - Traces, seeds 1 to 5
     - Stall clocks at 2.5, seeds 1 to 4
     - Worst window at 2.6
   * - as built (release 1.1)
     - 997, 991, 997, 996, 999
     - 369, 348, 321, 381
     - 993
   * - update path as specified
     - 1000, 999, 999, 999, 1000
     - 109, 101, 78, 81
     - 997
   * - the same with a queue of 4
     - 989, 991, 988, 986, 993
     - 3,193 to 3,490
     - 982

The replay gave 1000 at seed 1, the gate for the RTL. No head waited more
than 17 clocks, and the queue held retire in 0 to 9 clocks of 400,000.

Testbench
---------

The locked bench passes every run on the RTL (merge commit 4313834 and every
later RTL commit). ``make traces -j5`` on commit dc43d42 gave:

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - Seed
     - Locked bench
     - Stall clocks
     - Oldest lookup in flight at the stall clocks
   * - 1
     - 1000
     - 0
     - none
   * - 2
     - 999
     - 3
     - two unresolved three-probe lookups whose probes waited 5 and 1 extra
       clocks at the issue ports, then a one-probe lookup behind them
   * - 3
     - 999
     - 4
     - an unresolved six-probe lookup (banks 2 3 3 3 2 2) for two clocks,
       then a one-probe and a two-probe lookup behind it
   * - 4
     - 999
     - 3
     - an unresolved six-probe lookup (banks 3 3 0 3 3 3), then a two-probe
       and a three-probe lookup behind it
   * - 5
     - 1000
     - 0
     - none

No stall clock follows a held retire any more: the summaries count no retire
wait and no empty issue clock of the wait rule. What is left is the cause
that attempt 5 found under its other 55 stall clocks: a long lookup at the
head of the 72-lookup window, here six-probe lookups with four or five probes
at one bank, whose serial round trips outlast the window's turnover. The
model's replay names the same kind of head (Throughput model, Attempt 6).

The trace monitor now also checks that every update names the bank, bucket
and way of its lookup's last group probe, with the bucket hashed from the
probe's key on the link by the reference model's matrix. It checked 4,600 to
4,602 updates a seed and found none wrong. On a copy of the RTL whose update
hash had the kind bit set, it found all 4,602 wrong and ``make traces``
failed.

On the routed netlists of both levels (``make -j5 netlist-workloads
SIM_THREADS=1``, commit 9060c59, layout of the release build's sources) the
workload reads the same figures: 1000, 999, 999, 999 and 1000 for seeds 1 to
5, with every run passing.

Tests of the update path
------------------------

Seven tests in a bench of their own (Verification, Update path tests) were
written from the specification while the RTL was written. On the first joined
RTL, three of them (``update_full``, ``update_reset`` and ``update_idle``)
failed on one line: an update was credited 20 clocks after it became the
head, against 19. The partition held the issue a clock late, in clock 17 of
the wait rule instead of clock 16. The partition was corrected (commit
a988a88), and all seven pass. Each was also seen to fail on a hand-mutated
copy of the RTL. One hand mutation survived ``update_idle``: dropping the
update credits from the sequencer's idle condition, since with no lookup in
flight the queues drain inside the idle's 4-clock margin.

The design review of the update path (R38 to R48) found no fault that needed
a change to the design. Its first finding, an update lost at a stopped bank,
rested on the text's account of the wake. The update valid flop is on the
ungated clock and in the root gate's busy term, as the probe valid flop is,
and the locked ``aging_queue`` run's single updates to idle banks set their
bits.

Layout
------

Both levels were rebuilt with the new RTL (``make mfib_bank`` and ``make mfib
BANK_VIEW_STAGE=final``, THREADS=8). The first layout after the wait-rule fix
closed the partition, but the top read +2.3 ps of setup and +3.4 ps of hold
in sign-off (``signoff --only slack``), both on the request inputs and
``res_credit``. The partition's clock tree had grown from 7 to 8 levels with
its 3,654 sinks (253 to 379 buffers), which put its insertion 40 ps later at
SS (264 to 368 ps against 225 to 321). The head's tree is balanced to the
partitions' insertion, so the whole top tree moved later, and the inputs'
window, which pays 5% of the insertion twice with no common-path credit, was
left with 6 ps. Flat timing read +2.0 ps of setup.

The partition's tree now takes leaf clusters of up to 40 sinks within 80 um
(commit ac4eeaa). It has 6 levels and 209 to 302 ps of insertion at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Default clusters
     - Clusters of 40
   * - Partition, flow's final setup / hold (ps)
     - +45.1 / +6.6
     - +32.7 / +10.0
     - +66.0 / +9.5
   * - Top, sign-off setup / hold (ps)
     - +17.3 / +11.8
     - +2.3 / +3.4
     - +18.7 / +10.3
   * - Flat timing, setup at SS / hold at FF (ps)
     - +9.8 / +9.6
     - +2.0 / +9.0
     - +8.6 / +9.5

We also held the update queue in a box below the aging register file
(40 x 40 um, a region of the partition's floorplan), as the plan wants it by
the aging macro. The partition kept 7 levels and +62 ps, but its insertion
rose by 24 ps at the earliest sink, and the top then read +6.8 ps of setup in
sign-off, under the 8 ps aim. A box of 24 x 24 um built an 8-level tree and
left the partition at -7.8 ps. Neither was kept: the placer puts the queue
between the partition's pins and the aging memory, 28 to 50 um west and 60 to 100 um south of its
pins, and its write path has +79 ps.

The update path's stages in flat timing at SS (``make report-loop-stages``,
worst of the four banks):

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Stage
     - Slack (ps)
   * - update register (retire register and length registers, hash)
     - +15.5
   * - relay (banks 2 and 3)
     - +148.9
   * - partition's update input register
     - +141.2
   * - update queue
     - +363.4
   * - root gate enable from the update valid flop
     - +174.6
   * - aging write from the queue
     - +79.4
   * - aging set from the match registers
     - +73.0
   * - credit return
     - +105.1
   * - stop flag from the credit return
     - +115.6
   * - stop flag from the retire decision
     - +64.6

The tightest is the update register, from the length registers at the west
end of the head. The probe loop's worst stages are the head capture (+10.0
ps) and the decision (+12.7 ps), at banks 2 and 3 as in release 1.1.

What was not done
-----------------

- The loop is as built, so the six-probe lookups at seeds 2 to 4 still stall
  the bench, and the random draws still stall 78 to 109 clocks in 400,000 at
  2.5 probes.
- The bench runs seeds 1 to 5 only.
