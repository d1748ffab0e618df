throughput-2: probes sent ahead
===============================

The fourth attempt at the rate goal. Run record throughput-1 left the goal at
997 lookups per 1,000 clocks on ordinary traffic and named the cause: lookups
of five or six probes send one candidate a round trip, about 9 clocks a probe
at banks 2 and 3, and a few clocks of waiting at the issue ports carry them
past the 64-lookup window. This attempt cuts that latency instead of
widening the window. It needs neither more slots nor other macros.

Rule
----

A lookup in its source phase whose slot is among the 24 oldest in use, with
at least 40 slots in use, sends every candidate of its six-probe budget. The
lowest undecided candidate goes as an (S,G) probe and the others as ahead
probes (probe kind 3), which the bank compares as (S,G) probes without
setting aging bits. Responses return the candidate index. The slot records
them and decides in candidate order from its own registers once no probe is
out. An ahead probe that hits, or reads a parity error, holds its candidate,
and the candidate is probed again as an (S,G) probe when every lower one has
missed, so that only the deciding probe sets aging bits. The result, the
probe count and the aging bits are those of serial probing.

The rule was chosen from the model's rows in the throughput notes (Attempt
4). The 24 oldest slots gave the fewest stall clocks; fewer slots start too
late, more waste bank clocks on candidates past the deciding one.

Review
------

A reviewer with no part in the change read the requirements and the changed
specification and found eleven faults (Design review, R27 to R37). The main
one was a lookup that loses a route which was installed at every instant
when software adds one (S,G) entry and removes another between an ahead
probe and the lookup's decision. The RTL of the attempt answers each finding:
a table write that reaches its bank turns misses seen ahead above the lowest
undecided candidate back into held candidates, requests stop once the lookup
is decisive, the slot resolves only with no probe out and no grant in a
launch stage, and probes go ahead only while at least 40 slots are in use.

Results
-------

The attempt is the second parent of merge commit 16a0377 (tag
``attempt-probes-ahead``): the partition change (commit eca2a89), the
sequencer (commit f0ce2ef) and the specification with the review's fixes
(commits ba1c16d and 89edc26). The locked
testbench passes every run on it, with the two-probe latency at 26 and the
round trip at 9. The ``workload`` figure, lookups per 1,000 clocks:

.. list-table::
   :header-rows: 1

   * - Design
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
   * - As built, release 1.0
     - 997
     - 989
     - 997
     - 997
     - 1000
   * - Aging queue granted two entries before full, alone
     - 997
     - 990
     - 998
     - 997
     - 1000
   * - Probes ahead, 24 oldest slots
     - 997
     - 985
     - 994
     - 982
     - 997
   * - Probes ahead, 32 oldest slots
     - 994
     - 976
     - 994
     - 986
     - 993

The first build started a lookup ahead only when it was about to send its
next probe, and found only about 100 such starts in a run (about 12,000
probes). Starting also while the serial probe is out gave 634 to 729
starts and 721 to 823 ahead probes with seeds 1 to 3. In the first build the
retire of (\*,G) lookups then waited for full aging queues in 11 of the 33
clocks in which all 64 slots were held with seed 1, so the attempt's queue
takes the issue port's grant two entries before full. After that, every
clock in which the head could not retire had an unresolved head that had
started sending ahead after four or five serial probes. It reached the 24
oldest slots too late, and with 32 slots the waste of bank clocks cost more
than the gain. A build with 32 slots and the first decision rule also hit the
assertion on responses for slots without a probe out: a launch stage found
its granted slot decided and sent an empty candidate. The rule that a
granted stage still sends its candidate fixed it.

What failed
-----------

The rate goal stays missed, after four attempts. The model's worst window
with the chosen rule is 999 at 2.5 probes, and the testbench gives no gain, so
the attempt was not adopted and the design of release 1.0 stands. The
remaining cause is the one of throughput-1: a long (S,G) lookup whose hit is
its last candidate needs a second probe for that hit, which costs the round
trip that sending ahead saved, and a larger window would need more than the
64 lookups in flight that the requirements give the sequencer. The tests of
the attempt were written from its specification in a bench of their own
(``mfib_ahead_tb``, in the attempt's commits). On its RTL ``ahead_early_hit``,
``ahead_six`` and ``ahead_reset`` pass, ``ahead_write`` misses its own
precondition in 3 of 8 races (no ahead probe out in the 20 clocks before the
table write), and ``ahead_star_full`` fails because the queues of banks 0
and 1 were never seen full, since the attempt's aging queue takes the grant
two entries early. Mutation runs, coverage and layout were not done for the
attempt.
