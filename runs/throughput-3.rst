throughput-3: traffic trace of the workload window
==================================================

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
  and 3, whose round trip is 6 clocks against 5 at banks 0 and 1.
* The bench's flows fix each lookup's banks, and with 60 groups one bank
  gets 26% to 29% of the probes and 26% to 32% of the updates. The (\*,G)
  share is 50.0% at every seed.
* No issue port ever had a ready slot without a credit, so bank queue depth
  plays no part. The window holds 25 table writes (4 to 8 per bank, each
  with 4 staging loads) and no length write or hold, too few to matter.

What the model must add to match the bench: the uneven bank shares of the
flows for probes and for updates together, the aging queue with its free
launch clocks and its full flag holding retire, and the round trip of 6
clocks at banks 2 and 3.

The summary exits 1 with a message on a bad trace. We showed it on the
first 500,000 bytes of seed 1's lookups file (``the last line is cut off``),
on a copy with one probe count replaced by a word (``'six' is not a
number``) and on a missing prefix.

Not done
--------

* The throughput model was not run on these traces.
* The traces were taken on the RTL only, not on a netlist.
* The stall causes come from the trace's own retire and retire-wait lines,
  with the two-clock credit lag found in these five seeds; they are not a
  proof that no other path can stall the ingress.
