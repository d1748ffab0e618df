spares-1: spare cells in both levels
====================================

Release 1.3 puts groups of spare cells on a 30 um grid over the rows of both
levels, for metal-only fixes (Specification, Spare cells and metal-only
ECOs). A group holds 15 spares and a tie cell: ``INVx2`` twice, ``INVx4``,
``BUFx2``, ``BUFx4``, ``NAND2x1`` twice, ``NOR2x1`` twice, ``AOI21x1``,
``OAI21x1``, ``AO22x1`` and ``XOR2x1`` in LVT, two RVT ``SDFHx1`` scan flops,
and a ``TIELOx1`` whose net ties every spare input of the group. The
placement stage inserts them after its repairs at the free point nearest
each grid cell's centre, legalizes them with the rest and locks them. Gates,
ties and tie nets are kept from repair. The flops are stitched into the
chains like every other scan flop.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Groups
     - Spares and ties
     - Share of the synthesized cells
     - Farthest logic cell from a complete group
   * - Partition
     - 8 x 4 cells
     - 22
     - 330 and 22
     - 3.3% of 10,006
     - 42.5 um (45 allowed)
   * - Top
     - 40 x 5 cells
     - 74
     - 1,110 and 74
     - 1.9% of 59,680
     - see the release build below

Grid cells with less than a fifth of their area free of macros and
partitions are left to their neighbours: 10 of the partition's 32 and 126 of
the top's 200, 120 of them over the partitions.

Sign-off reads the spares
-------------------------

Before closing the top we judged the routed partition with spares
(``signoff run signoff/mfib_bank.toml --only structure,equiv,rtl,placement,gatesim``,
``build/signoff-try/mfib_bank``, the layout of commit 820ff65 before its
clock change)::

    PASS  placement    4 of 4 items passed, 13 s
    PASS  structure    6 of 6 items passed, 20 s
    PASS  equiv        6 of 6 items passed, 35 s
    PASS  rtl          7 of 7 items passed, 136 s
            note: not a full proof: 249 of 12280 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 231 s

The command needs no ``[[allow]]`` row for the spares: open outputs and
tied inputs are not faults to the structure check, and the equivalence and
rtl checks pass with the spare flops in the netlist.

The spare flops and the clock tree
----------------------------------

The first layout put the spare flops on the clock before the tree was built:
on the port's clock at the top and in the partition, and then behind the
partition's root gate. The head's tree builder then made 12 levels where
release 1.2 had 9, and the top lost its request inputs' window. We separated
the causes with the clock tree stage alone (CTS-0901 lines of the stage's
log, latency at SS of the head's tree):

.. list-table::
   :header-rows: 1

   * - Top, clock tree stage
     - Levels
     - Latency (ps)
   * - Release 1.2
     - 9
     - 437.3 to 456.7
   * - Release 1.2 placement with the partition's new views
     - 9
     - 437.3 to 456.7
   * - Spares, flops on the root net
     - 12
     - 512.0 to 532.0
   * - Spares, flops taken off the clock
     - 10
     - 472.5 to 492.6
   * - Spares, flops off while the tree is built and hung after
     - 11
     - 473.1 to 493.2

So the spares' place in the rows costs the head one level and about 35 ps,
and a hundred or so flops on the root net two more. The partition's tree has
7 levels with spares (6 in release 1.2) whether its spare flops are on the
port's clock (298 to 321 ps), behind the root gate (297 to 310 ps) or off
the clock (290 to 303 ps), so its extra level comes from the placement.

The flow now takes the spare flops off the clock while the tree is built and
hangs each on the leaf of the nearest register afterwards. Three faults of
that rule were found and fixed on the way:

- Hung on the nearest register of any clock, five of the top's spare flops
  next to the APB bridge took ``pclk`` leaves inside ``clk`` chains, and the
  first flop after ``scan_in[8]`` read -720 ps on a max-delay path between
  the clocks in the router's timing (commit ad1f091). A spare flop now keeps
  the clock port that its chain was stitched for (commit c2f9795).
- Hung before the top's balance, five band spare flops got delay chains of
  their own, seven ``BUFx4`` on the ungated clock (design review R51). They
  are hung after the balance (commit abc8e66).
- Hung after the balance, spare flops joined the leaves of the east port
  registers' delay chains: ``res_credit`` into ``u_egress.credit_port``
  then missed hold at SS by 4.7 ps in sign-off (partial run ``top_rec2``).
  Leaves that a balance chain drives take no spare flop (commit 598b5f2).

Sign-off's slack check on the top along the way (``--only slack``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS
     - Hold
     - Run
   * - Flops on the root net
     - +2.9 ps, ``req_iif[3]``
     - +2.7 ps at FF, ``req_vrf[3]``
     - ``top_slack1``
   * - Flops hung after the tree
     - +24.4 ps, ``req_iif[7]``
     - +10.9 ps at SS, ``res_credit``
     - ``top_slack2``
   * - and the result outputs' hold repaired to 8 ps
     - +24.4 ps
     - +11.2 ps at SS
     - ``top_slack3``
   * - Hung after the balance
     - not read
     - -4.7 ps at SS, ``res_credit``
     - ``top_rec2``
   * - and off the balance chains' leaves (release 1.3)
     - see below
     - see below
     - ``top_rec3``

With the spare flops hung after the tree, flat timing read -0.7 ps of hold
at FF on the result outputs, against the reference register's late arrival,
where the router's 3 ps margin for them had left them. The ECO stage's round
for the result outputs now repairs them to 8 ps (commit bdcac65), and flat
timing read +8.3 ps there.

Before the fixes of the clock tree stage's empty leaves (run record
clock-leaves-1) the partition's sign-off slack was +64.2 and +6.4 ps
(``bank_slack1``).

The update queue by the aging memory
------------------------------------

With the spares in, we tried again to hold the partition's update queue by
the aging register file: a 40 x 40 um region below its pins, holding the
122 cells of ``u_update``, lifted before the clock tree like the partition's
other regions. The queue came from a median of 99 um (90 to 120) to 58 um
(27 to 73) from the memory's pins, and the partition kept 7 tree levels
(283.6 to 299.2 ps) and read +61.8 ps of setup and +8.8 ps of hold in
sign-off. The top read +5.7 ps of setup on the request inputs
(``req_group[10]``), under the 8 ps aim, and +7.9 ps of hold, and flat
timing +8.5 ps of setup at SS and +9.3 ps of hold at FF (``signoff run ...
--only slack`` of both levels and ``make check-flat-timing``, THREADS=3, on
a layout of commit c2f9795 with the region added). The box made the
partition's tree 4 to 6 ps earlier, and the head's tree, balanced to it, left
the request inputs' window narrower; that reading of the cause was not tested
further. The region was not kept, and its code is not in the flow.

After the release run
---------------------

The release run of commit 6387f12 (run record release-1.3) failed the top's
``clocks`` check: six band spare flops at 72.5 ps of clock slew at TT (limit
60), on leaves whose wires ran out 50 to 100 um to them, and two port
registers 42.9 ps from the mean clock arrival (limit 42). We judged the next
layouts in the main build by the router's timing and by the clock slew and
arrival of every register at SS from a session of our own (slowest pin, and
the port registers' farthest from their mean). That session read 77.7 ps and
26.5 ps on the failing layout, where sign-off read 72.5 ps at TT and
42.9 ps, so its port figure is a relative one only.

.. list-table::
   :header-rows: 1

   * - Spare flops of a far group (over 25 um from a register)
     - Setup, hold at FF (router)
     - Slowest clock pin at SS
     - Port registers from their mean
   * - On the nearest leaf (release run)
     - +13.4, +8.8 ps
     - 77.7 ps, ``spare_g032_flop_1``
     - 26.5 ps
   * - Buffer beside the group on the nearest leaf, port registers' leaves
       left out
     - +13.1, +7.1 ps
     - 80.7 ps, the leaf's own far end
     - 35.3 ps
   * - Buffer beside the group on the nearest band tap
     - -51.7 ps, +11.5 ps
     - 83.2 ps
     - 43.7 ps
   * - Hung before the balance (as at commit c2f9795)
     - +22.6, +7.7 ps
     - 75.4 ps
     - 47.9 ps
   * - BUFx12 beside the register for each of 26 groups, and no leaf that
       a clock gate drives directly (commit c2e3f6c)
     - +23.8, +7.7 ps
     - 58.3 ps, a sequencer register
     - 49.7 ps

The last layout went to a second release run of the top (run record
release-1.3).

The layout of commit c2e3f6c failed the clocks check worse (port registers
up to 77.7 ps from the mean, run ``top_clk2``). The session above read the
flow's own parasitics, which leave out via resistance, and took its mean
over the port registers alone, so it could not see that: sign-off's mean
is over every register of the clock. With a fresh extraction that counts
the kit's via resistances and sign-off's mean, the same kind of session
read 77.5 ps on that layout, as sign-off did. The cause lay in the trunk,
not in the spares (run record release-1.3, design review R59).

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, hold (sign-off)
     - Slowest clock pin at TT (sign-off)
     - Port registers from the mean, worst corner (sign-off)
   * - Commit c2e3f6c (``top_clk2``)
     - not run
     - 60.7 ps, ``spare_g032_flop_1``
     - 77.7 ps at SS
   * - Commit 18b0580: trunk in the south rows, balance 25 ps below the
       ingress mean, far groups' buffer halfway (second release run)
     - +19.3, +11.9 ps
     - 47.7 ps, ``spare_g008_flop_1``
     - 38.5 ps at FF
   * - Commit 0604042: the same, with the ECO stage's limits round
       (release 1.3)
     - +20.0, +12.2 ps
     - 47.4 ps, ``spare_g008_flop_1``
     - 38.3 ps at FF

Figures of both levels with the spares in, as released: run record
release-1.3 and the Specification's note on how each check counts the
spares.
