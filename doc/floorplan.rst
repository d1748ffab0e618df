Bank partition floorplan
========================

The bank partition ``mfib_bank`` is hardened once and placed four times along
the north edge of the strip. Its eight table macros stand in a row along the
north edge, and the queue, the input and output registers and the control sit
in a band along the south edge, next to the pins. The layout's scripts find
every macro and pin by query, so the numbers below are the only settings that
fix the picture. They stand in ``flow/mfib_bank/config.tcl``.

.. code-block:: text

    north
    +------+-------+------++------+-------+------+ ... +------+-------+------+--+-----+
    | way0 |  c0   | way1 || way2 |  c1   | way3 |     | way6 |  c3   | way7 |  |aging|
    |  MY  | pins  |  R0  ||  MY  | pins  |  R0  |     |  MY  | pins  |  R0  |  +-----+
    |    > |       | <    ||    > |       | <    |     |    > |       | <    |   <    |
    +------+-------+------++------+-------+------+ ... +------+-------+------+        |
    | band: input register, queue, issue, result, aging and BIST control             |
    +---------------------------------- pins, clk in the middle ----------------------+
    south

Outline
-------

We size the core so that cells, taps and macros fill 54% of it, as the
placement check counts utilization. The top's 8:1 outline sets the width
(Top floorplan, Outline), the macro row and its channels set the least
width, and the height follows from the area.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - um²
   * - Standard cells of the first synthesis (9,902 cells, 3,553 flops)
     - 1,805
   * - Scan swap: 3,553 flops from DFFHQNx1 (0.2916) to SDFHx1 (0.3645)
     - 259
   * - Taps and end caps, 3,868 of 0.0292
     - 113
   * - Eight ``fakeram_256x128`` (16.72 x 84) and one ``fakeregfile_64x64`` (8.36 x 28)
     - 11,470
   * - Total
     - 13,647
   * - Core at 54%
     - 25,272

The core is 4,034 sites (217.84 um) wide, so it needs 25,272 / 217.84 =
116.0 um, which is 430 rows of 0.27 um. With a margin of four rows to the die
edge on each side, the die is 220.00 x 118.26 um (26,017 um², against the
specification's 26,500). The scan-swapped partition fills 54.0% of its core
(``make check-utilization``).

The macros take 45% of the core, so the standard cells fill only about a
sixth of the area outside the macros and their halos. The partition cannot
get much narrower, because the channels must stay at least 15 um wide
(below), which puts the least die width at 213.5 um.

Macro row
---------

* The eight table macros form four mirrored pairs. The left macro of a pair is
  flipped about its vertical axis (MY) and the right one is not (R0), so the
  pins of both, all on the M4 left edge of the macro, face the channel between
  them. The channel holds the pair's compare logic and compare registers.
* The pinless backs of neighbouring pairs stand 1.08 um apart.
* The aging register file stands at the east end of the row, at R0, with a
  6 um channel between its pins and the back of the last pair.
* All macros are flush with the north edge of the core, on the row grid.

The channel width is what the row leaves: 217.84 um less eight macros
(133.76), three back gaps (3.24), the register file and its channel (14.36),
shared by four channels, 16.62 um each, which the site grid takes down to
16.58 um. A channel carries the 128-bit write data, the 96 bits of the probe
key, the address and enables of both macros, their 86 compare results and up
to 256 bits of configuration read data, about 350 to 580 vertical wires. M3
and M5 offer about 48 tracks per um, of which we count on half, so a channel
needs 15 to 24 um. The channels are therefore near the low end of that
range. The partition's first global route leaves 8 tracks of overflow, all in
the band below the macro row and none in a pin channel (``outline-1``).

Halos and keep-outs
-------------------

* A halo of 2 um around every macro is cut from the rows, so no cell and no
  tap sits there and the M4 pins stay reachable.
* Each gap between the backs of two pairs has a hard placement blockage.
* The lowest 8 um of each channel, its mouth, has a partial blockage of 50%.
  All wires between a pair and the band pass there.
* The compare registers of each pair (``u_table.g_way[N].u_way``) are held in
  their channel by a region during placement, and their logic follows them.
  The placement stage lifts the regions at its end. A region keeps out every
  cell that is not its member, and on this outline the clock tree's buffers
  for the macro gates at the top of the channels were pushed into the
  register file's channel, up to 180 um from their gates.

Pins
----

All signal pins are on the south edge on M5, toward the band. ``clk`` is in
the middle of the edge, and the placer orders the others by wire length. The
supply pins are the M6 straps of the grid.

Power grid
----------

Rails run on M1 and M2 along the rows. Straps run on M5 (0.12 um wide) every
2.7 um and on M6 (0.288 um wide) every 5.4 um, each a VDD and VSS pair. The M5
straps pass over the macros and join their M4 supply bars by vias, so every
macro is on the grid without a ring. The M6 straps are the partition's pins,
which the top's M7 straps join. IR drop is not judged before routing.

The bank's share of the drop is 0.4% (2.8 mV) at the workload's power, and we
size the grid for 0.3% (2.1 mV). The macros draw most of the power (about
10.2 mW at the specification's enable rates), but they are fed from M5 over
their whole width and drop little. The drop is set by the cells, whose rails
reach M5 only through a single-cut stack of V2, V3 and V4 at each strap. At
the kit's resistances these are:

.. list-table::
   :header-rows: 1

   * - Element
     - Resistance
   * - Stack from an M2 rail to M5 (17.2 + 17.2 + 11.8 ohm)
     - 46 ohm
   * - M1 and M2 rails in parallel, 0.018 um wide
     - 28 ohm/um

The root of the clock tree is placed at the mouth of a channel, where seven
buffers drew 37 uW (53 uA) within 2.6 um of one rail. The rows in a channel
start at the 2 um halo, and no stack lies within it. With M5 straps every
5.4 um, such a cluster could be up to 4 um from its only stack, which gives
53 uA x (46 + 56) ohm, about 5 mV. With straps every 2.7 um the cluster is at
most 2.7 um from a stack and shares its current between two, so that about
27 uA x (46 + 28) ohm, or 2.0 mV, is the worst case. The M5 straps then take
about 13% of the M5 tracks, against 7% before.

Routing layers
--------------

Signals route on M2 to M6 and clocks on M4 to M6. M1 holds only the cells'
pins and the rails. Nothing of the partition is above M6.

Scan
----

After the power grid, every DFFHQN is rebuilt as the SDFH of the same drive
and threshold, under its own name, with SE on ``scan_en``. After global
placement the flops are stitched into two chains by location:

* The flops are split into two equal groups by x, one for each chain, in the
  order of the ``scan_in`` pins along the edge.
* Each chain starts at its ``scan_in`` pin, climbs the west half of its group
  in serpentine bands of 5.4 um, comes back down the east half and ends at its
  ``scan_out`` pin.
* SDFH has only QN, so every stage inverts the shifted data.
* No chain may end on the first stage of a synchronizer. The bank has none,
  but the rule is kept for the top.

Clock tree
----------

The root clock gate (``u_root_icg``) is moved next to the ``clk`` pin
before the tree is built, so the whole tree hangs below it and only the
input register, the probe and configuration gates and the root gate see the
ungated clock. The tree is built of RVT buffers (BUFx4 to BUFx12) with a
skew limit of 20 ps, and clock wires are estimated on M5.

Every macro has a clock gate of its own beside its clock pin, at the far end
of its channel from the registers. We handle these as follows:

* The macros' clock pins are taken off their gates while the tree is built
  and put back after it, so that the tree builder does not give the macros a
  tree of their own.
* The macro gates are sized to ICGx4, which drives the 25 fF clock pin with
  a sharp edge.
* Each macro gate gets a BUFx12 of its own, placed beside the driver of the
  leaf that the tree put the gate on and fed from one level higher. That
  buffer drives the channel's length, about 80 um.

The floorplan leaves the macros' M4 pins 18 nm off the M4 tracks, where the
router finds no access to them. The clock tree stage moves every macro by
less than one track pitch (0.048 um), so that its pins lie on the tracks.

After the tree the SDC is read again, so the port budgets count from the
registers' mean clock arrival. Setup is repaired at SS and hold at SS and FF
with a margin of 10 ps, because flat timing at the top reads hold inside a
block a few ps worse than the block does alone.

Routing
-------

Global routing runs on M2 to M6 (clocks on M4 to M6) with the platform's
layer adjustment of 0.25, then timing is repaired on the global routes. The
detailed router gets the same layers. The rows are filled with decap and
filler cells of every threshold flavour after routing, because each flavour
fills beside its own implant.

Checks
------

``make check-mfib_bank`` holds the stitched partition to these targets:
utilization between 50 and 62%, no cell in a halo, the blockages above, every
signal pin on the south edge with ``clk`` within 5 um of the middle, the
mirrored pairs with channels of at least 10 um, the routing layers and grid
up to M6, and two chains that reach their ports, hold every scan flop, differ
by at most one flop and end on no synchronizer. ``make check-floorplan-test``
breaks a copy of the partition (a macro turned, a pin on the north edge, a cut
chain) and passes only if the check fails on it.

Top floorplan
=============

The top ``mfib`` is an 8:1 strip. The head stands at the west end, full
height, and the four partitions stand in a row along the north edge with bank
3 farthest east. The band runs under the partitions from the head to the east
edge and carries the bank links, their relays, the clock trunk and the result
path. Requests, APB, clocks, resets and test pins enter on the west edge, and
the result link leaves on the east edge at the band's height. The numbers
below stand in ``flow/mfib/config.tcl``, and the scripts find every macro,
partition, pin and relay group by query.

.. code-block:: text

    west                                                                        east
    +----------------------------+----------+ +----------+ +----------+ +----------+
    | F  F | F  F | F  F | F  F  | u_bank0  | | u_bank1  | | u_bank2  | | u_bank3  |
    | group filters, 4 pairs  tag|          | |          | |          | |          |
    |                         RF |          | |          | |          | |          |
    | ingress, mask, hash,  RF RF|          | |          | |          | |          |
    | sequencer, control   key RF|          | |          | |          | |          |
    |                      key RF+----------+ +----------+ +----------+ +----------+
    | F  F | F  F | F  F | F  F  link | band     far relays   result relays      port|-->
    +----------------------------+---------------------------------------------------+

Outline
-------

The strip must be 8:1 to fit its slot between the pipe's unicast FIB and its
flow counters, and the partitions fix its height and most of its length. The
band is 111 rows (29.97 um), the height that its 789 wires at the west end
need on M2, M4 and M6 by the specification's count. The partitions stand
flush with the north edge on top of the band. With the head's width W, a
partition's width w and the channels c, the strip is

.. code-block:: text

    length = W + c + 4 w + 3 c
    height = 1.08 + 29.97 + 2.16 + 25,272 / (w - 2.16)

where the last term is the partition's core height at 54% (Outline above)
and 1.08 um is the margin below the band. With W = 300 um and c = 4.2 um,
8 x height = length gives w = 219.6 um. We take 4,034 sites, so that the
partition is 220.00 x 118.26 um, and the strip is 1.08 + 29.97 + 118.26 =
149.31 um tall. The first outline, with partitions of 229.99 x 113.13 um
sized by their channels alone, was 1,236.55 x 144.18 um, 8.58:1 and 7% too
long for the slot.

The partitions' size is read from the partition's abstract, which is written
from its placed database until its routed views exist.

The head's width is set from the first synthesis, so that the head's own cells
fill about 55% of the rows left between its macros once the flops are scan
flops. On the first outline the head's core was 142.02 um tall, and its 25
macros with their 2 um halos and gaps take 16,762 um² of it, so its rows grew
by 142.02 um² for each um of width.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - um²
   * - Cells of the synthesis (64,794 cells, 9,398 um²), less the band's relay
       groups (216 um²), with the head's 5,403 taps and end caps
     - 9,340
   * - Scan swap: 11,999 head flops from DFFHQNx1 (0.2916) to SDFHx1 (0.3645)
     - 875
   * - Head cells after the swap
     - 10,215
   * - Rows needed at 55%
     - 18,573
   * - Sixteen ``fakeram_256x64`` and nine ``fakeregfile_64x64`` with halos
     - 16,762

That gives (18,573 + 16,762) / 142.02 + 1.08 = 250 um, which is enough
for the cells but not for their wires. The first global route at that width
(``top-route-1``) overflowed by 11,028 tracks, all but 152 of them in the
head and 96% of them horizontal. A vertical cut through both filter rows
crosses 84 um of macros, above which only M6 runs east-west, and 58 um of
channel with M2, M4 and M6. It offers about 3,400 adjusted tracks, against
about 6,200 for a cut with no macros. At 250 um the sequencer, which holds
6,671 of the head's 10,279 flops, had no room east of the filter rows and
was spread over the channel from x = 40 um on, so its own nets and those to
the key files crossed the filter columns.

We size the head so that the sequencer fits east of the filter rows. It
takes about 60% of the head's 11,100 um² of cells after the tree, 6,600 um²,
or 13,200 um² of rows at 60% density with the padding of one site (about
11%) that placement puts beside every cell. At 250 um about 6,000 um² of
rows stand east of the filter rows and around the key files, so the head
grows by (13,200 - 6,000) / 142.02 = 51 um, and we take 300 um. The head
then had 25,691 um² of rows and stood at about 48% after the tree with the
padding.

The partitions' pitch is a whole number of M5 tracks and sites (0.432 um), so
that their M5 pins stay on the top's tracks. Bank 0 starts at 304.128 um and
the pitch is 224.208 um, so the channels are 4.212 um wide. Bank 3 ends at
1,196.748 um, the strip's length, which makes the strip 8.015 times as long
as it is tall (0.19% over 8:1) and 178,687 um² in area, against the
specification's 180,000 um². The head's core is now 147.15 um tall and has
27,225 um² of rows.

Head
----

* The sixteen filters stand in two rows of four mirrored pairs, group filters
  along the north edge and source filters along the south edge, flush with the
  west end of the core. The left macro of a pair is flipped (MY) so that both
  face a 10.8 um pin channel. The backs of two pairs stand 1.08 um apart.
* Ingress, mask and hash sit between the two rows, next to the west pins.
* The eight key files stand in two tiers of two mirrored pairs at the head's
  east side, from 2 um above the band's top edge, one pair for each bank with
  banks 0 and 1 in the lower tier. Their channels are 8.1 um wide and line up
  from tier to tier. The tag file stands above them at the east end.
* The sequencer fills the head east of the filter rows, around the key files. The corner below the
  key files, where the band starts, holds the link ends.

Band and relays
---------------

Each group of band registers is held to a stretch of the band by a region
during global placement. The gate that drives one of their flops alone and
the inverter behind each flop's output go with it, because they carry no
name of their unit. Soft blockages close the rest of the band at the same
time, so that the head's logic does not spread under the partitions.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Group
     - Registers
     - Stretch
   * - bank 2 outbound
     - probe and configuration relays, wake and BIST start of bank 2, and
       the far banks' reset copy
     - 24 um centred where the two segments of bank 2's outbound link leave
       the same slack (below)
   * - bank 3 outbound
     - the same for bank 3
     - 24 um, as for bank 2
   * - bank 2 return
     - response, credit, acknowledge and BIST status registers of bank 2
     - 24 um centred where the two segments of bank 2's return link leave
       the same slack
   * - bank 3 return
     - the same for bank 3
     - 24 um, as for bank 2
   * - link ends
     - return registers of banks 0 and 1, launch and capture registers of the
       four bank ports, the result words and configuration bus registers of
       the control
     - 100 um centred on the head's east side
   * - result near
     - first result relay and the last credit relay
     - 24 um at a third of the band
   * - result far
     - second result relay and the first credit relay
     - 24 um at two thirds of the band
   * - result port
     - output register and credit input register
     - 24 um at the east edge

The far banks' registers stand where the wire to the partition's pins and
the wire and logic to the head leave the same slack. The partition's port
budget gives the top 0.55 of the period (462 ps) between a pin and a top
register. Less 25 ps of uncertainty and about 45 ps for the register, about
390 ps remain for the wire next to the bank. The segment next to the head
has the full period less the uncertainty and 90 ps for its two registers,
725 ps, and carries the logic.
With a wire delay of v ps/um, a distance D from the pins to the head's
registers and logic L on the head side, the register stands

.. code-block:: text

    d = D / 2 + (L - 335 ps) / (2 v)

west of the pins. The first placements measured v = 0.68 ps/um on band wires
that the repair had buffered for timing (BUFx6f every 45 um) and 1.4 to
1.7 ps/um where it had only mended slew. We take 0.7 ps/um, since the
repair speeds up whichever segment fails. The capture select of the 64 slots
took L = 470 ps from the edge of the head to the capture register, and the
launch masking about 50 ps. The head's registers stand about 29 um west of
bank 0's west edge, at x = 275.1 um.

The floorplan reads the pins from the partition's abstract, at the centroid
of the pins that each group serves: the inputs for the outbound relays and
the outputs for the return registers, less the clock and test pins. It then
places each stretch by the rule above and logs the figures. On the 220 um
partition they are:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Group
     - Pins x (um)
     - D (um)
     - L (ps)
     - d (um)
     - x (um)
   * - bank 2 outbound
     - 887.5
     - 612.3
     - 50
     - 102.6
     - 784.9
   * - bank 3 outbound
     - 1,111.7
     - 836.5
     - 50
     - 214.7
     - 897.0
   * - bank 2 return
     - 869.9
     - 594.8
     - 470
     - 393.8
     - 476.1
   * - bank 3 return
     - 1,094.1
     - 819.0
     - 470
     - 505.9
     - 588.2

The same rule on the first outline's abstract puts each stretch within 2 um
of the offsets that its runs used.

The outbound relays stand near their banks, because the head side has
little logic, and the return registers stand near the head, because the
select takes more than half of the period. Bank 3's return has about 36 ps
to spare each way at 0.7 ps/um, so it needs a select of no more than about
540 ps. The return registers of banks 0 and 1 stay at the head end, next to
the capture logic. Their pins are at most 371 um away, which fits the bank
side's 390 ps at 1.0 ps/um, and the head side then keeps the whole period
for the select. The partition's placed view now drives its outputs at
about 150 ps rather than the budget's 378 ps, so the bank sides have more
slack in the present runs than this derivation gives them.

The placement stage lifts the regions and the soft blockages once global
placement has put the cells. The router's repairs put each new buffer into
the group of the cell that drives its net, and legalization keeps buffers out
of soft blockages, so with either left in place the links got no repeaters
between the stretches.

Keep-outs
---------

* A halo of 2 um around every macro and partition is cut from the rows.
* The channels between partitions have hard placement blockages over their
  whole height above the band.
* The gaps between the backs of two pairs, in the filter rows and the key file
  tiers, have hard placement blockages.
* The inner 8 um of each filter channel, toward the hash, has a partial
  blockage of 50%.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 25 15 25 35

   * - Pins
     - Edge
     - Span
     - Layers
   * - request, APB, resets, ``pclk``, test
     - west
     - between the filter rows, y = 46.1 to 103.1 um
     - M4 and M6
   * - ``clk``
     - west
     - y = 16.1 um, the band's height
     - M6
   * - ``res_*``, ``res_credit``
     - east
     - y = 2.1 to 30.1 um
     - M4 and M6

No pin stands on the north or south edge. ``clk`` enters at the band's
height, where its trunk starts, and its wire crosses the south filter row on
M6.

Power grid
----------

Rails on M1 and M2 and straps on M5 and M6 follow the partition's numbers
over the head and the band. M7 straps run over the whole strip and drop vias
onto the partitions' M6 straps, which are their supply pins. M8 and M9 carry
supply only.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Layer
     - Width (um)
     - Pitch of a pair (um)
     - Joins
   * - M5
     - 0.12
     - 5.4
     - M2 rails, and the macros' M4 bars
   * - M6
     - 0.288
     - 5.4
     - M5
   * - M7
     - 0.544
     - 10.8
     - M6, and the partitions' M6 pins
   * - M8
     - 1.6
     - 10.8
     - M7
   * - M9
     - 1.6
     - 10.8
     - M8, and the bumps

The vias above M6 are drawn at cut pitches of 0.078 um (V6), 0.080 um (V7)
and 0.114 um (V8), which the deck's spacing needs and the grid generator's
default arrays break.

The bumps stand on a 50 um grid centred on the strip, 24 columns by 3 rows,
with VDD and VSS alternating in a checkerboard (36 of each). The grid stage
writes them to ``build/mfib/mfib.bumps.toml`` as the IR check's sources. Each
bump is a 16 um square pad, written as feed points every 2 um along each M9
strap of its own net under the pad. With a pair of M9 straps every 10.8 um,
every pad covers at least one strap of its net.

Routing layers
--------------

Signals route on M2 to M7 and clocks on M4 to M7. Above the partitions only
M7 is free for signals, and the top sends none there. M8 and M9 hold no
signal.

Clock trunk
-----------

``clk`` reaches the partitions over a trunk of BUFx16f on the band. A stage
stands at each partition pin and halfway between two pins, so a stage is half
the partition pitch (112.10 um on the 8:1 outline) long. The trunk nets stay
on M6 and M7 at the layers' own width. A wider rule is kept at the least
width by the router on these layers of ASAP7, so the trunk has none, and a
stage of 112 um has about 1.7 kohm.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Branch
     - Stages (x in um, 8:1 outline)
     - Feeds
   * - spine
     - 186 (root), 302.0, 414.1, 526.2, 638.3
     - bank 1 and the band tap at the split
   * - east
     - 750.4, 862.5, 974.6, 1,086.7, 1,185.7
     - banks 2 and 3, band taps, output and credit registers
   * - return
     - 526.2, 414.1, 302.0, 189.9, 77.8
     - bank 0, band taps west of the split, the head's tree

The spine and the east branch run 3 um above the core's south edge, and
the return branch 6 um above it, all in the band's south rows. The band's
wires crowd its north rows under the partitions' pins. With the spine 6 um
under the partitions, as up to commit c2e3f6c, its routed stages read up to
52 fF against 20 to 29 fF in the tree builder's estimate, and the east port
registers came out 41 ps later than estimated at SS (run record
release-1.3).

The spine splits at bank 1's pin. The east branch and the return branch
then have five stages of nearly the same length each, so the east port
registers and the head, which holds the west port registers, see the same
buffers and wire from the split on. The return branch ends beside the root
of the head's tree, so that no long wire is left between the trunk and that
root. Wire delay on ASAP7 does not scale with the corner and buffer delay
does, so two branches of equal make-up stay together at every corner where
a branch of wire and one of cells would not. The port skew limit is 5% of
the period (42 ps) from the mean of all registers.

The head's tree is built by the stock tree builder on the return branch. A
register or gate on the band east of bank 0's west edge plus 56 um hangs on a
tap buffer at the nearest stage, on the return branch west of the split. The
link ends west of that line stay on the head's tree, since most of their
paths run into the sequencer. Each SRAM clock pin has a BUFx12 of its own
beside it, to keep its edge within the clock slew limit of 60 ps at TT.

The partitions' insertion delay is read from their routed timing views (the
mean of the earliest and latest register, 274 ps at SS on the 220 um
partition). Each partition pin and each tap is then delayed until its
registers come within half a balance stage (16.5 ps) of the ingress
registers' mean arrival at SS less 25 ps, and a register that a tap clocks
directly gets buffers of its own. The 25 ps stand for the head's own tree,
which the tree builder estimates on M5 and which read 31 ps faster at SS
once routed on M4 to M7 (run record release-1.3). A delay chain has one BUFx16f that
drives the pins and BUFx4 stages in front of it, which only add delay and
take far less power than stages of the trunk's kind (run record power-1).
The latency was about 1.17 ns at SS with the shorter trunk (run record
top-trace-1), and is about 1.27 ns with the group gates, which add a level
to the head's tree (run record top-close-1).

Repair after routing
--------------------

The top's routed layout gets one more stage (``9_eco``) before fill. It
reads the extraction of the detailed routes and runs the router's repair
rounds on them, each routed and extracted again and taken back if it left
timing worse. The rounds aim at 25 ps of setup, since the router reads some
paths into the partitions up to 40 ps better than sign-off does (its clock
latencies come out 50 to 70 ps shorter). In the ECO run this took the
flow's own setup from -51 to -6 ps, and sign-off's from -52.5 to -6.8 ps
(``runs/top-eco-1.rst``). The partition needs no such stage.

A last round of the stage works on the port paths (run record top-eco-2).
It first repairs the result outputs' hold against the late arrival of their
reference register, which is how flat timing reads it, with a margin of
3 ps and SLVT hold cells alone. It then walks each input's hold chain from
the port through buffers and inverters and takes each hold buffer to its
SLVT twin, which has the same footprint and pins, as long as the input's
hold at both corners keeps the flow's margin. An SLVT buffer takes far less
time at SS for a little less at FF than the RVT and LVT buffers that hold
repair put there, and sign-off pays an input's hold delay at both corners,
so the swap gives the inputs' window to setup without a new cell or wire.
On the layout of commit 1617ca6 the round took sign-off's setup from +2.5
to +17.3 ps, with +11.8 ps of hold, and flat timing from a hold miss of
27.8 ps at the result outputs to a pass at both corners.

Scan
----

Scan swap and stitching use the shared stage scripts. The head has four
chains, stitched by location after placement: three for the ``clk`` flops,
split into equal groups by x, and one for the ``pclk`` flops. All scan ports
are on the west edge. The partitions' chains stay as they are at their pins,
and the top connects bank ``b``'s chain ``c`` to ``scan_in[2b+c]`` and
``scan_out[2b+c]`` as the RTL does.

Checks
------

``make check-mfib`` holds the top's floorplan to its outline and pins: the
die's length over its height within 1% of 8, every signal pin on the west or
east edge, and the routing layers and pin layers up to M7. The floorplan of
this outline reads 8.015:1. ``make check-floorplan-test`` also stretches a
copy of the top's floorplan 7% to the east, as long as the first outline, and
passes only if the check fails it on the ratio.
