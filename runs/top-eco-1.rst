top-eco-1: port timing as sign-off reads it, and an ECO stage on the routed top
===============================================================================

This run started from the layout of ``top_full2`` (commit 582b79f), rebuilt
from a clean checkout on a new machine: sign-off's slack check gave the same
figures to the last digit (setup -52.5 ps at SS, output setup -49.5 ps, hold
-10.3 ps at FF). We then read the misses path by path, changed the flow and
judged each change with sign-off's slack check (``--only slack``, about
five minutes), and ran the full sign-off twice. Figures name the sign-off
run by its ``--out`` folder.

Causes
------

* **Output hold.** Sign-off times an output from the reference register of
  ``at_mean_arrival`` on the same side as the launching register, so the
  result outputs had 130 ps of hold to spare at FF. The router's timer takes
  the reference register's other side and read them 35 ps short, and its
  hold repair had put six to eight buffers (about 90 ps at FF, 260 ps at SS)
  on every result path:

  .. code-block:: text

     u_egress.u_result_port.out_data[18]$_DFF_P_/QN to res_pointer[2]
       hold34435 .. hold34440 (BUFx2, BUFx4), hold28795 (HB2xp67)    data 448 ps at SS
       output setup -49.5 ps at SS, output hold +134.2 ps at FF (top_full2)

* **Input window.** An input's budget loses the derates on the whole clock
  path of the reference register, with no credit for the part it shares
  with the port register: 102 ps at FF and 165 ps at SS for ``req_iif[9]``.
  What is left between hold at FF and setup at SS was a few ps for the
  narrowest inputs, and the RVT hold cells (HB4xp67, 76.6 ps at FF for
  225 ps at SS) spent it.
* **Repair on estimates.** The routed top missed setup in the flow by 51 to
  65 ps after detailed routing, and no step repaired on the extracted wires.
* **Correlation.** The router reads the clock latencies 50 to 70 ps shorter
  than sign-off, so the links into the partitions (``bank_near_rst`` to
  ``u_bank1/rst_n``: +35.7 ps in the flow, -6.8 ps in sign-off) and the
  request inputs' hold (up to 11 ps) read better in the flow.

Fixes
-----

* Hold repair leaves the top's outputs out (``output_hold_repair 0``), and
  the reports still time them.
* The top's hold cells are the SLVT ones, and the flow times the request and
  scan inputs with a minimum input delay of -9 ps (``input_hold_margin``),
  in its own settings and not in the SDC.
* A new stage ``9_eco`` repairs on extracted wires in three rounds of the
  router's routed repair: one at 25 ps of setup margin, one with the cells
  that drive the partitions' inputs timed 10% late, and one with 3 ps more
  hold margin on the request inputs (``flow/eco.tcl``).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run (commit of the layout)
     - Setup at SS
     - Output setup
     - Hold at FF
     - Flow's setup
   * - ``top_full2`` (582b79f)
     - -52.5 ps, 133 ends
     - -49.5 ps, 53 ends
     - -10.3 ps, 30 ends
     - -154.3 ps
   * - ``mfib_timing``: outputs out of hold repair, ECO round
     - -18.2 ps, 3 ends
     - met
     - -12.6 ps, 66 ends
     - -0.1 ps
   * - ``mfib_slack``: SLVT hold cells, input margin 12 ps
     - -13.8 ps, 8 ends
     - met
     - met
     - -16.7 ps
   * - ``top_full3`` (ec300fa): input margin 9 ps, ECO at 25 ps
     - -6.8 ps, 2 ends
     - met
     - -1.5 ps, 1 end
     - -5.7 ps
   * - ``eco2``: second ECO round on the links
     - +3.0 ps
     - met
     - -0.2 ps, 1 end
     - -2.5 ps
   * - ``eco3``, ``top_full4`` (f6fdf49): last round on the inputs
     - +2.3 ps
     - met
     - +1.7 ps
     - -2.5 ps

The flow's own setup stays negative because it still reads the outputs
with the reference register on the wrong side, which sign-off does not. The
full run ``top_full3`` passed 29 checks; it failed only the slack, which was
listed, and the record, whose pending row had not been taken out.

Full sign-off runs
------------------

``top_full4`` ran the whole sign-off on the layout of commit f6fdf49 with
``-j 8 --record`` in 46 minutes (design rules last, at 2,751 s):

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS 0.002289 ns, req_iif[0] to u_ingress.in_iif[0]$_DFF_P_/D
         hold/func/FF 0.00174 ns, scan_in[8] to u_sequencer.g_slot[37].u_slot.pointer[18]$_DFF_P_/SI
         output_setup/func/SS 0.13204 ns; output_hold/func/FF 0.030939 ns, out_data[48] to res_tag[12]
   PASS  clocks       16 of 16; port_skew/func/FF/clk 0.022332 ns (at most 0.042)
   PASS  ir           drop/VSS 1.4579 % (at most 2), 10.2 mV
   PASS  power        89.56 mW on the run test=workload, mode func, corner TT
   PASS  coverage     lines 99.656 %, branches 98.847 %
   PASS  mutants      28 of 30 caught, 18 of 20 in control logic
   PASS  gatesim      24 of 24; drc 0 violations; lvs, equiv, crossings, routing, levels, goals
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mfib: 30 passed; not applicable: frozen, antenna, faults, record

``top_full3`` on the layout of commit ec300fa had passed 29 checks and
missed setup by 6.8 ps (``bank_near_rst`` to ``u_bank1/rst_n``) and hold by
1.5 ps (``req_iif[7]``). The partition's run ``bank_full7`` (commit
f2c2cc6, whose partition layout is that of ``bank_full6``) gave the same
figures as before:

.. code-block:: text

   figures: setup_slack_ns=0.041147 hold_slack_ns=0.004683 synth_cells=9902 power_mw=10.959
   SIGNOFF PASS mfib_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The layout pictures of these layouts were ``runs/mfib_final.png`` (top) and
``runs/mfib_bank_final.png`` (partition). Those files have since been drawn
again from each release's layout, last from release 1.3 (run record
release-1.3); this run's pictures are in the history of those files.

Tried and dropped
-----------------

* RVT and LVT buffers barred from hold repair, so that it would take SLVT
  cells only: the flow's setup after routing fell to -62.4 ps and the ECO
  round left it at -64.8 ps.
* An ECO margin of 40 ps in one round, or the link cells timed late in the
  first round: the repair stopped after its first round at -51 ps, with
  nothing changed in its second.
* An input margin of 11 ps from the clock tree on: the placement and tree
  moved, and the ECO ended at -48.8 ps in the flow. Changes above the routed
  stage move the whole layout, so the last fixes went into the ECO stage
  only.

Not done
--------

* The margins are thin (2.3 ps of setup, 1.7 ps of hold) and rest on a
  correlation between the router and sign-off that was read on a handful of
  paths, not traced.
* The partition's hold inside the top, which flat timing reads a few ps
  worse than the partition alone, was not improved.
