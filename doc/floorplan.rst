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
placement check counts utilization. The width is set by the macro row and
its channels (below), so the height follows from the area.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - um²
   * - Standard cells of the first synthesis (9,902 cells, 3,553 flops)
     - 1,805
   * - Scan swap: 3,553 flops from DFFHQNx1 (0.2916) to SDFHx1 (0.3645)
     - 259
   * - Taps and end caps, 3,800 of 0.0292
     - 111
   * - Eight ``fakeram_256x128`` (16.72 x 84) and one ``fakeregfile_64x64`` (8.36 x 28)
     - 11,470
   * - Total
     - 13,645
   * - Core at 54%
     - 25,269

The core is 4,219 sites (227.8 um) wide, so it needs 25,269 / 227.8 =
110.9 um, which is 411 rows of 0.27 um. With a margin of four rows to the die
edge on each side, the die is 229.99 x 113.13 um, within the 230 x 115 um
that the plan starts from.

The macros take 45% of the core, so the standard cells fill only about a
sixth of the area outside the macros and their halos. The height cannot come
down much further, because the band must hold the queue and the 223 pins, and
the width is held by the channels.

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

The channel width is what the row leaves: 227.8 um less eight macros
(133.8), three back gaps (3.2), the register file and its channel (14.4),
shared by four channels, 19.1 um each. That agrees with the routing demand.
A channel carries the 128-bit write data, the 96 bits of the probe key, the
address and enables of both macros, their 86 compare results and up to 256
bits of configuration read data, about 350 to 580 vertical wires. M3 and M5
offer about 48 tracks per um, of which we count on half, so 15 to 24 um.

Halos and keep-outs
-------------------

* A halo of 2 um around every macro is cut from the rows, so no cell and no
  tap sits there and the M4 pins stay reachable.
* Each gap between the backs of two pairs has a hard placement blockage.
* The lowest 8 um of each channel, its mouth, has a partial blockage of 50%.
  All wires between a pair and the band pass there.
* The compare registers of each pair (``u_table.g_way[N].u_way``) are held in
  their channel by a region, and their logic follows them.

Pins
----

All signal pins are on the south edge on M5, toward the band. ``clk`` is in
the middle of the edge, and the placer orders the others by wire length. The
supply pins are the M6 straps of the grid.

Power grid
----------

Rails run on M1 and M2 along the rows. Straps run on M5 (0.12 um wide) and M6
(0.288 um wide), each a VDD and VSS pair every 5.4 um. The M5 straps pass over
the macros and join their M4 supply bars by vias, so every macro is on the
grid without a ring. The M6 straps are the partition's pins, which the top's
M7 straps join. IR drop is not judged before routing.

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
