clock-leaves-1: clock buffers that drive nothing
================================================

The flat timing session of the release 1.2 build listed 2,010 drivers
without parasitics (``report_parasitic_annotation -report_unannotated``).
Of these, 1,971 were open carry outputs of full adders and 39 were clock
buffers whose output net had no sink: 23 BUFx4 leaves at the top, such as
``clkbuf_leaf_57_clk`` to ``_61_`` on ``clknet_leaf_25_clk``, and in each
partition copy ``clkbuf_leaf_28``, ``_29``, ``_31`` and ``_35`` of the
root-gated clock (a BUFx12, a BUFx8 and two BUFx4). The top's leaves are on
the ungated clock and switch at idle too. The check passed all of them,
since it only printed the count.

Cause
-----

A query of every buffer and clock gate whose output has no load, run on the
release databases, found the same 4 and 23 buffers in ``7_cts``, ``8_grt``,
``9_route``, ``9_eco`` and ``final`` of each level, so routing, the ECO and
fill neither add nor remove any. A copy of each clock tree stage with the
count after each step, run on the release's stitched placements, gave:

.. list-table::
   :header-rows: 1

   * - Step of the clock tree stage
     - Partition
     - Top
   * - after the tree builder (head tree at the top)
     - 0
     - 0
   * - macro clock pins put back on their gates
     - 0
     - 0
   * - macro clock feeds
     - 4
     - 23
   * - trunk, taps, balance, repair, end of stage
     - 4
     - 23

The tree builder often gives a macro gate a leaf of its own. At the top, 27
of the 34 SRAM gates sat on 23 leaves with no other sink. The feed step then
moves each gate onto a new buffer beside the leaf's driver (one level up at
the top, two in the partition), so the leaf is left with nothing to drive.
In the partition each of the four leaves also hung alone on a BUFx4
(``clkbuf_3_0__f`` and others), which then drove only the empty leaf, so
eight cells in each copy served no sink.

Fix
---

The feed steps of ``flow/cts.tcl`` and ``flow/mfib/cts.tcl`` now remove a
leaf buffer and its net when its last gate moves, and climb to remove each
buffer above it that is left without a load. The stage logs the count
(``10 macro gates on feeds, 8 clock buffers left without a sink removed``
in the partition, ``34 SRAM gates on feeds, 21 clock buffers left without a
sink removed`` at the top) and stops with an error when any buffer or clock
gate drives no sink at its end. The flat timing check now fails on a
loaded driver without parasitics and lists those without a load by cell and
pin (Own checks).

On the release's top placement the new stage removed the 23 leaves and
left the head's tree as it was: latency 437.3 to 456.7 ps at the tree
builder, and a balanced mean arrival of the ingress registers of 1,190.6 ps
at SS and 635.7 ps at FF against 1,190.9 and 635.8 ps. That stage was not
carried through routing.

Rebuild
-------

``make mfib_bank THREADS=4``, then ``make mfib THREADS=4
BANK_VIEW_STAGE=final``, from a copy of the release build. The partition
was rebuilt from its clock tree on. Its new views changed the top's
synthesis (the release's partition view gives the release's top netlist
byte for byte, so synthesis itself is repeatable), and the top was rebuilt
from synthesis. On the new placement the tree builder made the head's tree
one level deeper, latency 479.5 to 503.8 ps, and the band taps' tree took 75
buffers against 15. The balanced mean arrival rose to 1,280.9 ps at SS and
683.3 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Rebuilt
   * - Clock buffers without a sink, partition copy
     - 4 (and 4 BUFx4 that fed only them)
     - 0
   * - Clock buffers without a sink, top
     - 23
     - 0
   * - Drivers without parasitics in flat timing
     - 2,010 (39 clock buffers)
     - 1,984 (carry outputs only)
   * - Partition insertion at SS, FF (view, earliest to latest)
     - 209.5 to 302.3, 115.0 to 162.9 ps
     - 213.6 to 301.1, 113.7 to 162.2 ps
   * - Top, mean arrival of the ingress registers at SS, FF
     - 1,190.9, 635.8 ps
     - 1,280.9, 683.3 ps
   * - Clock group of standard-cell power, full, quarter, idle
     - 12.68, 6.58, 3.13 mW
     - 12.40, 6.36, 3.02 mW
   * - Head tree above the gates (``make report-clock-power``)
     - 213 cells, 1.717 mW
     - 184 cells, 1.603 mW
   * - Power ratios, quarter and idle
     - 37.5% and 11.0% of 45.72 mW
     - 37.7% and 11.3% of 45.34 mW
   * - Partition sign-off, setup at SS, hold at FF
     - +70.3, +9.2 ps
     - +82.7, +9.1 ps
   * - Top sign-off, setup at SS, hold at FF
     - +18.7, +10.3 ps
     - +16.3, **+0.8 ps** (``req_vrf[5]``); +7.8, +7.5 ps with the
       request inputs' margin of 8 ps (below)
   * - Flat timing, setup at SS, hold at FF
     - +8.6, +9.5 ps
     - +3.4, +8.4 ps; +9.1, +9.3 ps with the margin of 8 ps

The power figures are those of the build with the release's input margin
of 5 ps (``make check-power-ratios report-clock-power``), whose clock tree
is the same as the kept build's. The removed cells themselves took, in the release's power session, 0.047 mW
at the top at every load (2.05 uW a BUFx4) and 0.145 mW at full load and
0.092 mW at quarter load in the four partition copies, none at idle. The rest
of the change in the power figures comes with the new top netlist and tree.

Sign-off ran as ``signoff run signoff/mfib_bank.toml --only slack -j 4``
and ``signoff run signoff/mfib.toml --only slack -j 4``::

    figures: period_ns=0.84 setup_slack_ns=0.082711 hold_slack_ns=0.009107
    figures: period_ns=0.84 setup_slack_ns=0.01626 hold_slack_ns=0.000778
    setup/func/SS  0.01626 ns, req_iif[10] to u_ingress.in_iif[10]$_DFF_P_/D
    hold/func/FF   0.000778 ns, req_vrf[5] to u_ingress.in_vrf[5]$_DFF_P_/D

Request inputs
--------------

The top's hold at ``req_vrf[5]`` misses the 5 ps aim. Sign-off's reference
register for the request inputs at FF is ``u_sequencer.g_slot[24].u_slot.sbank[5]``
(0.698 ns), and ``u_ingress.in_vrf[5]`` is clocked at 0.791 ns, 93 ps later
(84 ps in release 1.2). The router reads the same input with 77 ps between
its own reference and the register and gives it +17.4 ps of hold, so its
reading is about 17 ps better than sign-off's on the ``req_vrf`` inputs and
9 to 12 ps better on the others. The inputs with little hold
(``req_vrf[5]``, ``req_vrf[10]``, ``scan_in[8]``: +0.8, +4.4 and +4.0 ps)
have 27 to 36 ps of setup.

A last round of the ECO that timed the request inputs with 10 ps of extra
hold margin in place of 3 left ``req_vrf[5]`` at +0.7 ps, because the
router stopped where more hold would cost its setup margin
(``RCX-0992``), and took setup to +6.6 ps at ``scan_in[9]``. It was not
kept. The level's ``input_hold_margin``, which every stage from the clock
tree on applies to these inputs, was then raised. The placement stayed the
same file, byte for byte, and each build ran from the clock tree on and was
judged by sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - ``input_hold_margin``
     - Setup at SS
     - Hold at FF
     - Sign-off run
   * - 5 (release 1.2)
     - +16.3 ps, ``req_iif[10]``
     - +0.8 ps, ``req_vrf[5]``
     - ``cts_flat_top_slack``
   * - 10
     - +4.8 ps, ``req_valid``
     - +8.1 ps, ``req_tag[4]``
     - ``cts_flat_top_slack3``
   * - 8
     - +7.8 ps, ``req_tag[3]``
     - +7.5 ps, ``req_source[5]``
     - ``cts_flat_top_slack4``

Of these we would keep 8 ps on this placement. It leaves the top's setup
0.2 ps short of its 8 ps aim and its hold 2.5 ps over its 5 ps aim, and flat
timing reads +9.1 ps of setup at SS and +9.3 ps of hold at FF. On this
placement the tightest request inputs have 17 to 18 ps between setup at SS
and hold at FF (``req_valid`` and ``req_iif[10]`` in the build with 10 ps),
against the 13 ps that the two aims take together, so a finer margin has
little left to win. These builds had no spare cells. The layout of release
1.3, with the spares and this fix, placed the top afresh and closed the
request inputs with the margin of 5 ps (run record spares-1), so the
setting of 8 ps was not taken.

Not run: the rest of sign-off, the power ratios on the kept build, the other
own checks and the hand-off views.
