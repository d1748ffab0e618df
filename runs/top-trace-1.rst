top-trace-1: hold at the top's inputs in flat timing, the router and sign-off
=============================================================================

Flat timing of the routed top with the routed partitions inside read
-17.8 ps of hold at FF at ``scan_in[8]``, -13.2 ps at ``scan_in[9]`` and
-11.4 ps at ``req_iif[7]``, where sign-off's slack check reads +1.7 ps on
the same layout (commit f6fdf49, the baseline of commit 16e80ff). We traced
one path, ``scan_in[8]`` to ``u_sequencer.g_slot[37].u_slot.pointer[18]``
(SI), in the three sessions that time it:

* the flat session of the check (``scripts/flat_timing.tcl``) on
  ``mfib/final.v`` with four copies of ``mfib_bank/final.v`` and both
  levels' SPEF,
* the router's own session of the ECO stage, on ``9_eco.odb`` and
  ``9_eco.spef`` read as ``flow/eco.tcl`` reads them,
* sign-off's slack check (``--only slack -j 3``, run ``trace_slack``),
  and its FF session repeated by hand in the same timer on the same inputs
  to print the full path.

Trace at FF
-----------

Times are in ps. The reference register is the one that the port budgets
count from (``at_mean_arrival``).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Element
     - Flat session
     - Router (ECO stage)
     - Sign-off
   * - Corners in the session
     - SS and FF
     - SS and FF
     - FF alone
   * - Registers in the mean
     - top and partitions
     - top only
     - top (10,069 sinks)
   * - Mean clock arrival
     - 718.2
     - 738.8
     - 799.9
   * - Reference register
     - ``u_bank3/u_queue.entry[1017]``
     - ``u_sequencer.bist_error``
     - ``u_sequencer.g_slot[46].u_slot.way[0]``
   * - Reference arrival (early, for hold)
     - 666.5
     - 695.1
     - 749.4
   * - Minimum input delay
     - 0
     - -9 (flow's margin)
     - 0
   * - Port to SI (two buffers)
     - 114.0
     - 113.9
     - 115.2
   * - Trunk at ``clock_trunk_return3/Y`` (late)
     - 492.4
     - 492.3
     - 551.5
   * - Capture clock at ``pointer[18]/CLK`` (late)
     - 792.5
     - 792.4
     - 857.7
   * - CRPR
     - 0
     - 0
     - 0
   * - Uncertainty, hold time
     - 8.0, -2.3
     - 8.0, -2.3
     - 8.0, -2.8
   * - Parasitics
     - flow's extraction, one file for both corners
     - flow's extraction, one file for both corners
     - sign-off's own extraction, one set for all corners
   * - Slack
     - **-17.8**
     - +2.0 (+11.0 without the margin)
     - +1.7

All three read the SDC's derates (5% on cells and nets, early and late) and
give no CRPR credit between an input's reference register and the port
register. The cell delays agree within a few ps once their input slews do.

Causes
------

* **Reference register inside a partition (flat session).** The flat
  session links the partitions' netlists, so their 14,212 flops join
  the mean clock arrival of the port budgets and outnumber the top's own.
  At FF they arrive earlier than the head, and the register nearest the
  mean at both corners is a queue register in bank 3, 83 ps earlier than
  sign-off's reference. Sign-off and the router time the top with the
  partitions as blocks, whose registers are no sinks. This alone moved the
  flat reading by 19.5 ps: with the top's own registers as the reference
  and FF timed alone, the flat session reads +6.8 ps on the same path.
* **Corners in one session (flat session).** With both corners loaded, one
  reference register serves both, the one whose worse gap to the mean is
  least. Sign-off picks one for each corner. On its own this moved the
  reading by 3.8 ps (-14.0 ps with FF alone and the partitions still in the
  mean).
* **Extraction (sign-off's own reading).** Sign-off reads every clock
  latency 60 to 65 ps longer at FF than the flow does, 59 ps of it on the
  trunk. The two extractions agree on each trunk net's resistance within
  0.5% and on its capacitance within 2 to 7%, but sign-off's gives each
  routed segment between two vias a single resistor and puts the
  segment's coupling capacitance at its far node, where the flow's spreads
  it along the wire in pieces of a few um. On the trunk's 100 um segments
  of 360 to 540 ohm that raises the Elmore delay of a stage:

  .. code-block:: text

     net                       flow's SPEF   sign-off's SPEF   (Elmore to the load, ps)
     clock_trunk_spine0_net        21.1           32.0
     clock_trunk_spine1_net        20.2           25.3
     clock_trunk_spine3_net        22.9           41.9
     clock_trunk_return3_net       54.5           58.5

  The timers do not differ: OpenROAD's timer, which sign-off runs, read
  the flow's SPEF by hand to a capture clock of 792.3 ps and a slack of
  +7.5 ps, against 792.5 ps and +6.8 ps in the router. The longer trunk
  costs an input about 6 ps more of the derate that has no CRPR credit,
  which is most of what the flow's input margin of 9 ps stands for. This is
  sign-off's reading and we leave it as it is.
* **Output reference side (router's reading).** For an output, the
  router's timer takes the reference register's late arrival as the
  capture of a hold check, and sign-off its early arrival, the same side as
  the data. With the reference register fixed as above, the flat session
  reads the result outputs' hold at -22.9 ps (``res_tag[12]``), where
  sign-off reads +30.9 ps on the same layout (``top_full4``). OpenROAD's
  timer on the flat design read +34.5 ps there.

Fix
---

``scripts/flat_timing.tcl`` now times each corner in a session of its own,
and while it reads the constraints with the tree built it cuts the clock
entry of each partition (the first cell on ``u_bankN/clk``), so that the
budgets count from the top's own registers as in sign-off, and joins it
again before timing. The check fails if the entry is not found or if the
reference register still lies in a partition. ``make check-flat-timing``
runs both corners.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Flat timing, layout of f6fdf49
     - Before (both corners, all registers)
     - After (a corner a session, top registers)
   * - Setup at SS
     - +1.9 ps
     - +7.5 ps (``req_group[26]``)
   * - Hold at SS
     - +25.7 ps
     - +25.7 ps
   * - Hold at FF, inputs
     - -17.8 ps (``scan_in[8]``)
     - +6.8 ps (``scan_in[8]``)
   * - Hold at FF, worst
     - -17.8 ps, TNS -0.415 ns
     - -22.9 ps at ``res_tag[12]``, TNS -0.807 ns, outputs only
   * - Reference register at FF
     - ``u_bank3/u_queue.entry[1017]``
     - ``u_config.held_data[89]``

On that layout the check still failed, now at the result outputs only, and
for the router's reading of the output reference, which the flow's ECO stage leaves
out of hold repair for the same reason (Constraints, Top ports). The inputs
and the paths through the partitions read within a few ps of sign-off, and
better than it by the extraction above.

Insertion delay
---------------

The clock reached the head's registers at 1.27 ns at SS and 0.80 ns at FF
(sign-off's mean over the top's 10,069 sinks, ``trace_slack``). Read from
sign-off's SS path to ``u_ingress.in_iif[0]`` and the routed clock nets:

* The trunk is ten BUFx16f stages of about 117 um, root and five on the
  spine to the split at x = 770 um, and four on the return branch to
  x = 302 um: 847 ps at SS, 75 to 108 ps a stage, of which 20 to 40 ps is
  wire. The head's tree below it took the rest (375 ps).
* The trunk's non-default rule of twice the width and spacing was never
  built. The router kept the wide rule at the least width on M2 to M7 of
  this kit and wrote all 2,605 um of it as taper, so each stage has about
  1.8 kohm (15.7 ohm/um with its vias) where half was planned.
* The return branch stopped 236 um short of the head's root buffer
  (``clkbuf_0_clk`` at x = 66 um), whose unbuffered wire and 145 ps edge at
  FF cost 133 ps at SS in that buffer alone.
* Every partition pin and tap was padded to the head by 6 to 23 BUFx16f
  (470 pad buffers), since the head came last.

We moved the split one stage west, to bank 1's pin, and gave the return
branch as many stages as the east branch (five each), so that it ends
beside the head's root (``flow/mfib/cts.tcl``). The branches stay matched
and each partition keeps a stage of its own for a later clock gate. The
non-default rule is gone, which changes no wire. With the shorter latency
sign-off read the inputs' hold 16 ps better (+17.7 ps) and two inputs with
eight hold cells each missed setup by 2.7 ps (``trace_cts``), so the flow's
hold margin on the request and scan inputs came down from 9 to 4 ps
(``flow/mfib/config.tcl``), and the top was built again from its floorplan
(``make mfib BANK_VIEW_STAGE=final THREADS=3``, ``trace_margin``).

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Sign-off, functional mode
     - Before (f6fdf49)
     - Split moved
     - And input margin 4 ps
   * - Run
     - ``trace_slack``
     - ``trace_cts``
     - ``trace_margin``
   * - Mean clock arrival, SS
     - 1,273.0 ps
     - 1,131.9 ps
     - 1,168.8 ps
   * - Mean clock arrival, FF
     - 799.9 ps
     - 696.7 ps
     - 724.2 ps
   * - Port registers from the mean, SS
     - 14.2 ps
     - 23.2 ps
     - 23.8 ps
   * - Port registers from the mean, FF
     - 22.3 ps
     - 9.9 ps
     - 11.0 ps
   * - Setup at SS
     - +2.3 ps
     - **-2.7 ps** (``req_vrf[9]``)
     - +3.5 ps
   * - Hold at FF
     - +1.7 ps
     - +11.8 ps
     - +7.6 ps
   * - Flow's ECO stage, setup SS and hold FF
     - -2.5 and -28.4 ps
     - +2.5 and +11.9 ps
     - +7.9 and +9.5 ps

The port skew figures are the worst of the 168 port registers
(``u_ingress``, ``u_egress.u_result_port``, ``u_egress.credit_port``) from the
mean of sign-off's sink latencies, which gives the 14.2 and 22.3 ps of
``top_full4``'s clocks check on the old layout. The clocks check itself
was not run on the new layouts (a run with it, ``trace_cts``, had not
finished after 30 minutes). The flow's placement estimate read the new
trunk 22 ps later at SS (1,211 against 1,189 ps), so the balancing step
still put 480 pad buffers in. Those pads are where the latency can come
down next, once the balancing step reads the trunk as routed.

Not done
--------

* The flat check still runs in the router's timer. OpenROAD's timer reads
  the outputs as sign-off does, but on the flat design linked with its
  hierarchy it took 7 minutes a corner and read -42.4 ps of setup at FF from
  each partition's aging register file to ``u_result.compare_data[18]``,
  which the router reads +154 ps. That was not traced, so the check was not
  moved.
* Sign-off's extraction of the trunk was compared with the flow's on the
  trunk nets only.
* The new layout has had sign-off's slack check only (``trace_margin``),
  not a full sign-off run, and of the project's own checks only flat
  timing, which passes there (``make check-flat-timing``, commit c415227):

  .. code-block:: text

     PASS flat-timing mfib func slow: setup 6.5 ps (TNS 0.0), hold 25.7 ps (TNS 0.0), budgets from u_sequencer.g_slot[53].u_slot.iif[9]$_DFF_P_/CLK
     PASS flat-timing mfib func fast: setup 198.0 ps (TNS 0.0), hold 9.1 ps (TNS 0.0), budgets from u_sequencer.g_slot[31].u_slot.iif[1]$_DFF_P_/CLK

  Since it passes, its bad input is now the partition's SPEF with every
  capacitance tripled, on which it failed setup at SS by 512 ps.

