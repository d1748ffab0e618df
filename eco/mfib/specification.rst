Trial ECO of the top: result credit limit
=========================================

The top counts result credits in a 7-bit register beside retire. A receiver
that grants 128 credits or more before results use them wraps the count.
Exactly 128 credits read as none and the result port stops for good, and 200
read as 72. The integration rules ask the receiver for at least 9 buffers and
set no upper bound, so a replication engine with a deep result buffer that
credits all of it after reset meets this case. No test of the release grants
more than 9.

The trial stands for the usual post-tape-out fix of a count that wraps where
it should saturate. The count now stops at 127 and further credits are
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
    added at edge *n* + 3, and it is dropped when the count after edge
    *n* + 1 was 126 or more. Credits in consecutive clocks thus fill the
    count to 127, and credits two or more clocks apart fill it to 126. The
    block sends only with a credit, so results in flight never exceed the
    credits granted.

Design
------

The last credit relay decides on a pulse one clock before the count adds it,
while the pulse ahead of it may still raise the count. It therefore stops at
126 and not at 127.

- A new register ``credit_full`` beside the count in the sequencer holds the
  test of the count's next value against 126. It is on the ungated ``clk``
  and is cleared synchronously by the core reset.
- The last relay in the egress (``credit_pulse``) takes the relay before it
  only while ``credit_full`` is low.
- The credit loop keeps its 9 clocks, and the count and its relays are
  otherwise as released.

The trial RTL is in ``rtl/`` here and the ECO script is ``trial.tcl``, with
its equations at the top. ``make eco-test-mfib`` runs the credit test on the
trial RTL, where it must pass, and ``make eco-test-mfib-release`` runs it on
the release RTL, where it must fail. ``make eco-gates-mfib`` runs the script's
spare cells beside the trial RTL in the same test.

Test cases
----------

Each case resets the block, grants credits at idle, sends 160 lookups with no
length enabled and counts the results that leave before any further credit.
It then grants the credits that are missing and expects all 160 results, in
order and with no route.

.. list-table::
   :header-rows: 1

   * - Case
     - Credits
     - Results expected
   * - back to back
     - 200, one a clock
     - 127
   * - spaced
     - 200, one every third clock
     - 126
   * - one over
     - 128, one a clock
     - 127
   * - at the limit
     - 127, one a clock
     - 127
   * - small
     - 20, one a clock
     - 20
