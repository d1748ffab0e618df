eco-trial-bank-1: the parity status trial on the routed partition
=================================================================

The partition's metal-only trial adds a sticky parity status flag that
configuration operation 5 reads on ``resp_data`` bit 0 and clears (the
trial's note, Parity status read of the bank partition). The release RTL
acknowledges codes 5 to 7 today and returns the last table or aging read
word on ``resp_data``. The head issues codes 0 to 4 only, so the locked
testbench never creates the new operation. Every run below used the trial's
file list (the release RTL with the two files of ``eco/mfib_bank/rtl`` in
place of their release copies) or the routed netlist of the release 1.2
build (commit 69ddbc8), with the trial's script and tests as committed.

ECO logic
---------

The script takes one spare flop and eight gates of one group: two NOR2, two
NAND2, an AOI21, an OAI21, an AO22 and an INV. The flop's next state is
built from the D inputs of ``u_result.resp_valid`` and
``u_result.resp_parity_error``, which already carry the bank's reset, so the
set needs no gate of its own. Bit 0 of the response data is a mux of the old
D input and the flag, selected by ``compare_cfg`` and the held ``cfg_op``.
Every register name of the script was found in the routed netlist, and the
script's equations equal the trial RTL's next-state functions on all 512
input combinations.

The anchor is ``u_result.resp_data[0]`` (placed at 88.8, 2.7 um), about
65 um west of the compare stage's control registers and of the drivers of the
two D inputs (x from 142.8 to 161.8 um). We timed the release's routed
netlist at SS with its parasitics, the partition's SDC and no OCV derates,
register to register only (``scripts/eco_bank_slack.tcl`` in OpenSTA, with
``final.v`` and ``final.spef`` of the release build):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup slack at SS
     - Gains from the script
   * - ``u_result.resp_data[0]/D``
     - +191.9 ps, from ``compare_cfg``
     - the OAI21 and the INV, and a load on ``compare_cfg``
   * - ``u_result.resp_parity_error/D``
     - +367.4 ps
     - a pin and about 70 um of wire on its D net
   * - ``u_result.resp_valid/D``
     - +509.7 ps
     - a pin and about 70 um of wire on its D net

With the group by the resp_valid register instead, the response data bit
would have run about 70 um out to the mux and 65 um back, so the group is
taken beside the data register and the control wires take the distance. The
changed layout was not timed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
   * - ``make eco-test-mfib_bank``
     - trial RTL
     - BENCH PASS
   * - ``make eco-test-mfib_bank-release``
     - release RTL
     - the test fails with 6 errors, the first at the status read after a
       parity error, so the target passes
   * - locked testbench, the 12 runs of the partition's sign-off list
     - trial RTL in the top
     - 12 of 12 BENCH PASS, ``workload`` at 1000 lookups per 1,000 clocks and
       2510 probes per 1,000 lookups, as in release 1.2
   * - ``make update-tests`` with the trial's file list
     - trial RTL in the top
     - 7 of 7 pass
   * - ``make eco-netlist-test-mfib_bank``
     - routed netlist with the script's cells added
     - BENCH PASS
   * - the parity status test
     - routed netlist as released
     - fails with the same 6 errors as the release RTL
   * - ``make eco-compare-mfib_bank``
     - trial RTL against the netlist copy, random traffic with resets
     - 16,373 responses and 7,851 acknowledgements compared, 495 status
       reads (316 of them 1), no difference
   * - ``make eco-netlist-test-mfib_bank-bad``
     - the script with ``compare_cfg`` replaced by ``compare_lookup``
     - the netlist test fails, as it must, and the comparison of the same
       copy finds 1,337 differences

The netlist copy is written by ``scripts/eco_model.tcl`` and clocks the
spare flop from the clock leaf of the ``rst`` register. On the ``clk`` port
itself the flop took its edge ahead of the tree's leaves in the zero-delay
simulation, broke its own hold check and went unknown, which the first
comparison showed.

Equivalence
-----------

The project's equivalence script (``tools/equivalence.py``) ran on the
netlist copy against the trial RTL with 2 threads and did not decide.

.. list-table::
   :header-rows: 1

   * - Netlist
     - RTL
     - Synthesis stages as hints
     - Result
   * - routed netlist as released
     - release
     - release 1.2
     - equivalent, in about 10 s
   * - routed netlist as released
     - release
     - none
     - no answer, budget of 300 s used up
   * - netlist copy with the ECO cells
     - trial
     - release 1.2
     - no answer after 316 s of a 600 s budget
   * - netlist copy, flop named ``u_result.parity_seen$_DFF_P_``
     - trial
     - release 1.2
     - no answer, budget of 300 s used up
   * - netlist copy with the ECO cells
     - trial
     - none
     - no answer, budget of 300 s used up

The check points at the BIST's busy register in all four undecided runs,
also in the release's own run without hints, so the missing answer comes
from hints that no longer fit the RTL, not from the ECO cells. The release
stages describe the release RTL, and the trial's reference differs from them
in one register and the response data's bit 0.

Not run
-------

- Spare insertion, the ECO stage, its routing and the timing of the changed
  layout, which the integration's release 1.3 flow provides.
- A proof of the ECO'd netlist against the trial RTL.
- Sign-off of the trial.
