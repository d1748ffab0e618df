top-route-3: the top routed to GDS and its first full sign-off
================================================================

This run took ``mfib`` through detailed routing, fill and GDS under make
(``make final-mfib BANK_VIEW_STAGE=final``, 8 threads) and ran the sign-off
command on it in full, in both modes, however dirty the result. It then
found the causes of the largest misses and fixed three of them. Every
figure below names the sign-off run (its ``--out`` folder) or the flow's own
report that gave it.

First full sign-off (``top_full1``, commit 77a9dce)
------------------------------------------------------

The first detailed route took 53 s and left no router violation. The whole
sign-off run took 100 minutes with ``-j 4``; its design rule deck was the
last check to end (6,020 s). The verdict was SIGNOFF FAIL with 23 checks
passed:

.. code-block:: text

   FAIL  slack      setup/func/SS: -0.17877 ns, u_config.bist_start$_SDFFE_PP0P_/QN to u_bank1/bist_start; 773 of 23626 endpoints miss, by 32.92 ns in all
                    min_period/func/SS: -0.011988 ns, u_bank0/clk
                    hold/func/FF: -0.021944 ns, req_vrf[4] to u_ingress.in_vrf[4]$_DFF_P_/D; 62 of 23500 endpoints miss
   FAIL  clocks     port_skew/func/FF/clk: 0.046782 ns (at most 0.042), u_egress.u_result_port.out_data[24]$_DFF_P_/CLK; 54 of 166 port registers over
   FAIL  gatesim    0 of 24 items passed: "receiver: result 1 arrived with 0 credits granted" from an all-ones start
   FAIL  crossings  341 crossings with no [[crossing]] entry
   FAIL  structure  2 unread inputs not listed: paddr[0], paddr[1]
   PASS  ir         ir_drop_pct 1.48 (limit 2.0), 10.36 mV, at 486 VDD and 504 VSS feed points
   PASS  power      91.98 mW, of which 73.16 mW macros and 3.87 mW leakage
   PASS  coverage   lines 99.656 %, branches 98.847 %
   PASS  mutants    28 of 30, 18 of 20 in control logic
   PASS  drc        0 violations (the deck ran on 372 of the die's 1860 windows)
   PASS  routing, lvs, equiv, rtl, bench, electrical, macros, grid, placement, size, sdc, constrained, exceptions, corners, parasitics

The rebuilt check failed because the committed bump file had gained its
header line before the grid stage was run again, and levels because the
partition's sign-off run predates the RTL of this commit. The record check
fails until ``runs/signoff.csv`` has a row for the top.

Causes and fixes
----------------

* **Crosstalk repairs.** The worst setup paths were the long links from the
  head to the partitions and relays, with a buffer every 20 to 40 um: 26
  buffers on the 630 um from ``u_config.bist_start`` to bank 1, at 850 ps
  a millimetre against about 335 ps for well spaced repeaters. The router's
  repairs buffer resets, block inputs and wires over hardened blocks against
  crosstalk, which no sign-off limit asks for (14,199 such nets at global
  route). With those cures off at every stage, the flow's setup after
  detailed route went from -167 to -52 ps and TNS from -36.7 to -5.0 ns,
  and sign-off's setup from -178.8 to -44.4 ps (``top_t2``).
* **Macro clocks in the partition.** The partition's Liberty view states a
  minimum period from its own worst path, which failed at the top by 12 ps.
  The partition's SRAMs were clocked about 90 ps after the registers that
  launch their write data, and the hold cells at those pins cost their
  setup. Feeding each SRAM gate from two tree levels above its leaf took
  the partition's routed setup in the flow from -12.0 to +33.6 ps, and the
  top's minimum period check to +31 ps (``top_t3``).
* **Request port gate.** The ingress clock gate took ``req_valid`` straight
  from the pin while its own clock stands a tree level ahead of the flops
  (-44 ps in ``top_t2``). The request fields now load in every clock; they
  are read only behind ``in_valid``, and the bench passes all 16 items with
  the same figures.
* **Bench receiver.** The gate-level runs failed at time 0 from an all-ones
  start, because the bench's receiver judged ``res_valid`` before any reset.
  It now waits for five rising edges with ``rst_n`` low, as the
  specification allows. The RTL runs pass; the gate-level runs were not run
  again in this record.

Tried and dropped
-----------------

* Long nets (pins more than 60 um apart, 6,996 nets) held to M4 to M7:
  placement slack fell to -720 ps and global routing failed with overflow
  on 24% of the die.
* A trunk without the return branch, the head's tree hung on the root and
  padded to the partitions: the balanced insertion delay fell from 1,272 to
  1,020 ps at SS and from 666 to 510 ps at FF, but the head and the taps then
  shared only the root, and the derates on their separate branches took
  setup after routing to -173 ps in the flow.
* Higher repair effort at every stage: the partition came out at +10.4 ps
  in place of +33.6 ps, and the top's placement at +27.2 against +30.7 ps.

Results
-------

Setup and hold are sign-off's, in ns, with the worst endpoint. The flow's
columns are its own timing after detailed route (``9_route``), in ps.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 14 24

   * - Run
     - Flow setup SS
     - Setup SS
     - Hold FF
     - Endpoints missing setup
     - Change
   * - ``top_full1``
     - -167.2
     - -0.1788
     - -0.0219
     - 773 (32.9 ns)
     - first route
   * - ``top_t2``
     - -51.8
     - -0.0444
     - -0.0270
     - 153 (2.4 ns)
     - crosstalk cures off
   * - ``top_t3``
     - -148.7
     - -0.0645
     - -0.0287
     - 152 (4.2 ns)
     - partition macro feed

The flow's own timing of the ports differs from sign-off's: after the macro
feed change the flow read -149 ps on the result outputs, which sign-off
passes, while sign-off's hold misses at the request inputs (-29 ps at FF,
70 endpoints) read as met in the flow. The flow times both corners in one
session and sign-off one corner a session; the difference was not traced
further.

Full sign-off on the fixed layout (``top_full2``, commit 582b79f)
------------------------------------------------------------------

A second full run, with ``-j 8``, took about 50 minutes (design rules
last, at 2,962 s). Its misses are the ones listed as open:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.052549 ns, u_sequencer.oldest[0]$_SDFF_PP0_/QN to u_sequencer.g_keys[0].u_key_high.u_macro/raddr_in[4]; 133 of 23625 endpoints miss, by 1.245 ns in all
                 output_setup/func/SS: -0.049483 ns, u_egress.u_result_port.out_data[18]$_DFF_P_/QN to res_pointer[2]; 53 of 92 endpoints miss
                 hold/func/FF: -0.010332 ns, req_vrf[7] to u_ingress.in_vrf[7]$_DFF_P_/D; 30 of 23499 endpoints miss
   PASS  gatesim 24 of 24 runs, synthesized and final netlists, from three random starts and all ones
   PASS  clocks  port_skew_ns 0.0274, clock_latency_ns 1.224, clock_slew_ps 33.0
   PASS  ir      ir_drop_pct 1.455 (10.19 mV) at 89.20 mW
   PASS  mutants 28 of 30, 18 of 20; coverage 99.656 % lines, 98.847 % branches; drc 0; router violations 0
   SIGNOFF FAIL mfib (not signed off): 26 passed; failed: gatesim, clocks, levels; open: slack, record

gatesim, clocks and levels failed only on their pending rows, under which
nothing failed any longer; the rows are removed.

Open after this run
-------------------

* Setup at SS: the sequencer's key file read addresses and capture
  registers (about 500 ps of logic) and the head's links to banks 0 and 1.
* Hold at FF on the request inputs: the port budget counts from the mean
  clock arrival with no credit for a shared clock path, so 5% derates each
  way on a 0.65 ns insertion delay take about 65 ps of the hold window.
* The record row of the top.
