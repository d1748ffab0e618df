Trial ECO of the top: result credit limit
=========================================

The top counts result credits in a 7-bit register beside retire. A receiver
that grants 128 credits or more before results use them wraps the count.
Exactly 128 credits read as none and the result port stops for good, and 200
read as 72. The integration rules ask the receiver for at least 9 buffers and
set no upper bound, so a replication engine with a deep result buffer that
credits all of it after reset meets this case. No testbench run of the release
grants more than 9.

The trial stands for a post-tape-out fix of a count that wraps where it
should saturate. The count now stops at 127 and further credits are
dropped. Nothing is lost by this, because at most 72 lookups are in flight
and the credit loop needs 9 credits for one result a clock.

Changed paragraph
-----------------

Interface, Result interface, first paragraph, as released:

    Results leave in request order, one per clock at most, each as a
    one-clock pulse of ``res_valid`` with its fields. The block keeps a count
    of result credits that starts at 0 after ``rst_n``. Each clock in which
    ``res_credit`` is high adds one credit, and each result sent takes one.
    The block sends only with a credit, so results in flight never exceed the
    credits granted.

New text:

    Results leave in request order, one per clock at most, each as a
    one-clock pulse of ``res_valid`` with its fields. The block keeps a count
    of result credits that starts at 0 after ``rst_n`` and never exceeds 127.
    Each clock in which ``res_credit`` is high adds one credit, and each
    result sent takes one. A credit sampled at rising edge *n* of ``clk`` is
    added at edge *n* + 3, and it is dropped when the count after edge *n*
    was 125 or more. At idle, credits granted one a clock thus fill the count
    to 127, one every second clock to 126, and one every third clock or less
    often to 125. The block sends only with a credit, so results in flight
    never exceed the credits granted.

Design
------

- A new register ``credit_full`` beside the count in the sequencer holds
  the test of the count against 125. It is on the ungated ``clk`` and has no
  reset of its own, because reset clears the count and the flag follows a
  clock later.
- The last relay in the egress (``credit_pulse``) takes the relay before it
  only while ``credit_full`` is low.
- The last relay takes a pulse two edges before the count adds it, and the
  flag follows the count a clock late. Two more pulses can therefore reach
  the count after it reaches 125, which is why the flag sets there.
- The credit loop keeps its 9 clocks, and the count and its relays are
  otherwise as released.

The trial RTL is in ``rtl/`` here and the ECO script is ``trial.tcl``, with
its equations at the top. The flag reads only the count's register outputs,
since the count's next value arrives late in the clock. ``make eco-test-mfib``
runs the credit test on the trial RTL, where it must pass, and ``make
eco-test-mfib-release`` runs it on the release RTL, where it must fail.
``make eco-gates-mfib`` runs the script's spare cells beside the trial RTL in
the same test.

Test cases
----------

Each case resets the block, grants credits at idle, sends 160 lookups with no
length enabled and counts the results that leave before any further credit.
A model of the rule above gives the count due, and the results must equal
it. The case then grants the credits that are missing and expects all 160
results, in order and with no route.

.. list-table::
   :header-rows: 1

   * - Case
     - Credits
     - Results due
   * - back to back
     - 200, one a clock
     - 127
   * - every second
     - 200, one every second clock
     - 126
   * - every third
     - 200, one every third clock
     - 125
   * - one over
     - 128, one a clock
     - 127
   * - at the limit
     - 127, one a clock
     - 127
   * - random gaps
     - 300, gaps of 1 to 4 clocks
     - from the model
   * - small
     - 20, one a clock
     - 20
