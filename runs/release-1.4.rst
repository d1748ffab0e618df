release-1.4: release runs with the four RTL mends
=================================================

Release 1.4 mends four faults of release 1.3's RTL that broke rules of the
Interface specification with legal input at the ports (design review R61
to R64): a configuration operation lost in the update wait rule's hold
clock, DATA overwritten by a length write, an answer cleared by a core reset
just after the core gave it, and a result credit count that wrapped. They
are RTL changes, so both levels were laid out again from the RTL. Each fault
has a test (``make fault-tests``) and a patch that puts it back (``make
fault-mutants``). The tests were also run by hand on the RTL of commit
0604042, where each failed (Verification, Interface fault tests).

Five release runs were needed. Each was ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` in a clean clone.

First run (commit 30473be)
--------------------------

Clone ``rel14``. The partition failed on ``record`` alone, because its setup
moved from the recorded +55.1 ps to +74.8 ps::

    FAIL  record       27 of 28 items passed, 0 s
            fail setup_slack_ns: 0.074786, recorded as 0.055104 (within 0.0168)

The make target was stopped before the top's sign-off, since the release
bars refuse ``--record`` and the top's figures had to be recorded in a run of
their own first. That recording run (``--only
bench,size,placement,routing,power,slack --record``) failed ``slack`` on
``scan_in[8]`` at -1.4 ps, with the reset's run to the result port's gate at
+1.2 ps. The ECO stage's fix is run record top-eco-3.

Second run (commit 2cc7263)
---------------------------

Clone ``rel14b``, layout stages built at commit ac6a88a, whose stage inputs
are those of 2cc7263. Commit 2cc7263 records the partition's slack and the
top's size, placement, routing, bench and slack figures from runs of their
own in that clone, and keeps the top's power row of release 1.3's whole run
(64.704 mW), because a run with ``--only`` leaves the partitions' power out
of the top's. The partition passed every check. The top failed the
``clocks`` check alone::

    FAIL  clocks       13 of 16 items passed, 2651 s
            fail port_skew/func/SS/clk: 0.051945 ns (at most 0.042), u_egress.credit_port$_DFF_P_/CLK at 1.06, mean 1.112; 3 of 166 port registers over
            fail port_skew/func/TT/clk: 0.055193 ns (at most 0.042), u_egress.credit_port$_DFF_P_/CLK at 0.7878, mean 0.843; 46 of 166 port registers over
            fail port_skew/func/FF/clk: 0.055109 ns (at most 0.042), u_egress.credit_port$_DFF_P_/CLK at 0.6262, mean 0.6813; 54 of 166 port registers over
    SIGNOFF FAIL mfib (not signed off): 29 passed; failed: clocks; not applicable: lock, frozen, antenna, faults

The 54 registers over at FF are the result port's and the credit register,
all on the east tap. The layout of release 1.3, rebuilt from commit 0604042
for comparison, had them at most 38.3 ps from the mean. Sign-off's register
arrivals (``timing/func/CORNER/sta.tsv`` of the slack check) show why:

.. list-table::
   :header-rows: 1

   * - Figure, at SS
     - Release 1.3
     - Commit 2cc7263
   * - Mean clock arrival of the top's 11,539 registers
     - 1.029 ns
     - 1.112 ns
   * - ``u_ingress.in_group[0]``
     - 1.017 ns
     - 1.120 ns
   * - ``u_egress.credit_port``
     - 1.000 ns
     - 1.060 ns
   * - Stages of the east tap, and of each tap and partition
     - 8; 12 to 17 and 6 to 13
     - 9; 14 to 18 and 6 to 14

The head's tree came out about 84 ps later than in release 1.3, and every
tap and partition took one or two more balance stages to follow it. The flow
aims each tap at the ingress registers' estimated mean less 25 ps
(``head_route_offset``) and stops within half a stage. Its estimate put the
east tap 32 ps ahead of the ingress registers, and sign-off read 60 ps. The
own checks and the hand-off of this run passed.

The fix (commit cbeb144) aims the tap that holds the east port registers at
the ingress registers' estimated mean itself (``east_tap_offset``, 0 ps),
which gave it a tenth stage. On the same layout rebuilt from the floorplan,
sign-off's slack check read setup +16.0 ps and hold +9.7 ps, and its register
arrivals put the east port registers at -17 to +8 ps from the mean at SS,
-31 to -16 ps at TT and -37 to -26 ps at FF.

Third run (commit cbeb144)
--------------------------

Clone ``rel14c``, started at 00:19 and rebuilt from the RTL. Its layout is
byte for byte that of the build that judged the fix (``devC``: final DEF
and netlist of both levels equal). The partition passed every check, as in
the second run. The top failed the ``clocks`` check on one item::

    FAIL  clocks       15 of 16 items passed, 2619 s
            fail port_skew/func/SS/clk: 0.048929 ns (at most 0.042), spare_g000_flop_0/CLK at 1.139, mean 1.09; 1 of 166 port registers over
    PASS  mutants      2 of 2 items passed, 3387 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF FAIL mfib (not signed off): 29 passed; failed: clocks; not applicable: lock, frozen, antenna, faults

The east port registers now pass: the worst port register at TT is the
same spare flop at 39.1 ps, and at FF ``u_egress.credit_port`` at 37.3 ps.
``spare_g000_flop_0`` heads the top's scan chain 8, so sign-off counts it as
a port register of ``scan_in[8]``. It stood 49.4 ps after the mean at SS in
every layout of this release, the first run's included, and 35.9 ps in
release 1.3: the flow hangs each spare flop on the leaf of its nearest
register, a far group through a buffer halfway there, and this one lands
late. The check of the fix read the arrivals of the east and ingress
registers alone and missed it. The item is listed in ``signoff/pending``,
so this run did not sign release 1.4 off. The own checks of the run all
passed, and every bad input failed as it must. Its hand-off passed, with
24 files in the manifest. The make target ended with an error for the top's
sign-off alone, after 1 h 48 min.

Fourth run (commit e03b250)
---------------------------

The head of the top's scan chain 8 is a spare flop, whose group stands
45 um from its nearest register, beyond the flow's 25 um reach for a spare
flop's clock. Its group took a clock buffer halfway to that register, and
that buffer's delay put the flop 37 ps after the register's leaf. Commit
e03b250 hangs a spare flop that a port reaches (through its scan input,
data input or output, past buffers) on its register's leaf whatever the
distance, since it is then a port register. The other spare flops keep
their buffers. The partition has no such flop, and its layout did not
change.

The new top layout was judged first in a build of its own (``devD``) with
sign-off's slack check alone and the register arrivals of its
``sta.tsv``, which the clocks check reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit cbeb144
     - Commit e03b250
   * - ``spare_g000_flop_0`` from the mean, SS, TT, FF
     - +48.9, +39.1, +32.4 ps
     - +20.8, +19.0, +17.2 ps
   * - Its leaf's registers (``u_ingress.in_source[25]``), SS
     - +12.2 ps
     - +17.3 ps
   * - Worst port register at FF (``u_egress.credit_port``)
     - -37.3 ps
     - -35.5 ps
   * - Clock slew at TT, worst pin
     - 38.0 ps
     - 36.6 ps
   * - Top setup at SS, hold at FF
     - +16.0, +9.7 ps
     - +8.0 (``req_source[27]``), +11.7 ps

The setup margin fell to the 8 ps aim. The worst path is now a request
input, whose hold buffers at FF leave it little room at SS, and the new
layout's repair placed 676 more cells at the top. Flat timing read setup
+9.3 ps at SS and hold +9.4 ps at FF.

Clone ``rel14d``, started at 03:08. The partition passed every check, with
the figures of the third run. The top passed every port skew item and
failed the ``clocks`` check only on the pending row, under which nothing
failed any more::

    FAIL  clocks       16 of 17 items passed, 2578 s
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row mfib:clocks:port_skew/func/SS/clk: remove the row
    SIGNOFF FAIL mfib (not signed off): 29 passed; failed: clocks; not applicable: lock, frozen, antenna, faults

Commit 5cd30c7 removes the row.

Fifth run (commit 5cd30c7)
--------------------------

Clone ``rel14e``, started at 04:33 and rebuilt from the RTL. Its layout
is byte for byte that of the fourth run and of ``devD`` (final DEF and
netlist of both levels equal), and every sign-off figure equals the fourth
run's. Both levels passed::

    SIGNOFF PASS mfib_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  clocks       16 of 16 items passed, 2982 s
    PASS  mutants      2 of 2 items passed, 3826 s
    PASS  drc          3 of 3 items passed, 4657 s
    PASS  record       29 of 29 items passed, 0 s
    figures: ... power_mw=65.767 period_ns=0.84 setup_slack_ns=0.008031 hold_slack_ns=0.011656 ...
    SIGNOFF PASS mfib: 30 passed; not applicable: lock, frozen, antenna, faults

Release 1.4 is signed off at this commit. The table compares it with
release 1.3 and the third run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Commit cbeb144
     - Commit 5cd30c7
   * - Partition setup, hold (sign-off)
     - +55.1, +9.6 ps
     - +74.8, +8.5 ps
     - +74.8, +8.5 ps
   * - Top setup, hold (sign-off)
     - +20.0, +12.2 ps
     - +16.0 (``scan_in[8]``), +9.7 ps
     - +8.0 (``req_source[27]``), +11.7 ps
   * - Flat timing, setup at SS, hold at FF
     - +10.5, +10.5 ps
     - +12.0, +9.4 ps
     - +9.3, +9.4 ps
   * - Port registers from the mean, worst at SS, TT, FF
     - 38.3 ps worst (FF)
     - **48.9**, 39.1, 37.3 ps
     - 20.8, 29.1, 35.5 ps
   * - Synthesized cells, partition and top
     - 10,006 and 58,468
     - 10,032 and 59,162 (98,724 with the partitions)
     - 10,032 and 59,162
   * - Top power (sign-off, TT)
     - 64.75 mW
     - 65.74 mW
     - 65.77 mW
   * - Power ratios, quarter and idle
     - 37.2%, 10.7% of 45.23 mW
     - 37.7%, 10.9% of 48.03 mW
     - 37.9%, 11.1% of 47.87 mW
   * - SLVT share, partition and top
     - 2.5%, 14.4%
     - 4.3%, 16.6%
     - 4.3%, 17.1%
   * - Static drop at 1.25 times full load, sum of both levels
     - 1.813% VDD, 1.852% VSS
     - 1.941% VDD, 1.722% VSS (partition 0.384% VDD, share 0.4%)
     - 1.948% VDD, 1.729% VSS (partition 0.384% VDD, share 0.4%)
   * - Mutants, top
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Workload at seeds 1 to 5, routed netlists
     - 1000, 999, 999, 999, 1000
     - 1000, 999, 999, 999, 1000
     - 1000, 999, 999, 999, 1000

The own checks of the fifth run all pass, and every bad input fails as it
must. Its hand-off passed, with the drop table at 1.25 times full load above
and 24 files in the manifest, and its power, drop and abstract tables equal
the fourth run's. The make target ended without an error after 2 h 2 min,
on a machine that ran the fourth run's own checks and a landing check run
beside it. The workload figures on the routed netlists of this layout come
from ``make -j5 netlist-workloads`` in ``devD``, whose netlists are those of
this run.

Not run: the trial ECOs of release 1.3, which belong to its layout, and no
new trial on this layout.
