top-cts-1: top clock tree on a designed trunk
=============================================

The first clock tree of ``mfib``, from the stitched placement that was
rebuilt on the routed partition's views (``BANK_VIEW_STAGE=final``). Those
views carry the partition's clock tree path at its ``clk`` pin, 331 ps at SS
and 179 ps at FF (mean of the earliest and latest register).

The placement itself moved between rebuilds with the same inputs. Three
rebuilds in this run gave -16.0, -33.2 and -68.5 ps, against -38.0 ps in
``top-place-3``. The tree below is built on the last one.

Tree
----

The trunk runs along the band, with a BUFx16f at each partition pin and one
halfway between two pins. The spine goes from the
south filter row's east end to the point halfway between banks 1 and 2.
There it splits into an east branch, which passes banks 2 and 3 and ends at
the output register, and a return branch of as many stages of the same
length, which runs back west and feeds the head's tree. Both ends of the strip
then see the same buffers and wire. The trunk nets have twice the width and
spacing on M6 and M7.

The head's tree is built first, without the partitions and the band, by the
stock builder. The band's registers and gates then hang on tap buffers at
the nearest stage, and a second pass builds only the tap nets and the gates
behind them. West of the split, banks 0 and 1 and the band's taps take the
return branch, which shares more of its path with the head than the spine
does. Every partition pin and tap is then padded with BUFx16f until its
registers meet the head's mean arrival at SS, and a register that a tap
clocks directly gets buffers of its own. Each SRAM clock pin gets a BUFx12
beside it, because its gate stands where placement put it.

Four earlier forms of the stage failed, each for a reason that the final one
avoids:

* With the trunk added after a stock tree of the whole clock, the head's tree
  had 17 levels and 1.86 ns of latency, because the band's relays up to
  bank 3 were its sinks.
* With the trunk built first and held by ``dont_touch``, the tree builder
  found no sinks on ``clk`` and built nothing.
* With the trunk nets themselves named in ``-clk_nets``, the builder took
  the next stage of the trunk for a sink and put it behind its own
  buffers, so bank 3's pin came 2.5 ns late. Building every gate's net in
  that pass also left the gated branches unbalanced (setup -890 ps,
  hold -744 ps before repair).
* Link ends on the first tap, 50 um east of the head, went into a tap's
  tree apart from the sequencer that they feed, which cost 306 ps of skew
  on a hold path. They now stay on the head's tree (``link_end_reach``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS (ps)
     - TNS SS (ns)
     - Hold SS (ps)
     - Hold FF (ps)
   * - 5_place, ideal clocks
     - -68.5
     - -2.3
     - not run
     - not run
   * - 7_cts, all taps on the spine, no SRAM drivers, repaired
     - -164.0
     - -26.8
     - +3.5
     - +0.9
   * - 7_cts, tree balanced
     - -281.4
     - -86.8
     - -162.1
     - -101.9
   * - 7_cts, repaired
     - -158.5
     - -26.3
     - +10.4
     - +1.1

Setup at FF is +170 ps. Clock arrival at the registers of ``clk``, midway
between early and late, each corner timed alone:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - Spread (ps)
     - West port registers from the mean (ps)
     - East port registers from the mean (ps)
   * - SS
     - 1,082
     - 1,062 to 1,185
     - -12.7 to +6.1
     - +2.9 to +11.9
   * - TT
     - 797
     - 772 to 868
     - -8.2 to +7.0
     - -4.2 to -0.7
   * - FF
     - 630
     - 603 to 685
     - -6.2 to +7.0
     - -8.7 to -7.7

The port registers (114 west, 54 east) stay within 13 ps of the mean at
every corner against the limit of 42 ps. Before the early east registers
got their own buffers, the two that the tap clocks directly stood 110 ps
early at SS. The partitions meet the head within 11 ps at SS and 14 ps at
FF. The worst clock pin slew at TT is 35 ps against the limit of 60 ps. It
was 126 ps at a key file's read clock before the SRAM drivers went in, and
85 ps at the partition pins while their pads stood at the partition's
corner rather than at its pin. The stage added 14 trunk buffers, 6 taps,
212 pad buffers and 34 SRAM drivers, and took 39 s.

Cause of the setup misses
-------------------------

A latency of 1.1 ns costs about 55 ps of derate on every path whose clocks
part at the trunk, which is every path between the head, the band and the
partitions. The worst paths are such paths:

.. code-block:: text

   rst -> u_egress.u_result_port.u_data_icg.u_cell/ENA                            -158.5   reset to the east gate, 900 um
   u_config.cfg_valid[3] -> u_link.g_bank[3].g_outbound_relay.u_config_relay gate  -148.7
   u_link.g_bank[2].response_head[51] -> u_sequencer.g_capture[2].context_q[16]    -120.8
   u_bank3 -> u_link.g_bank[3].u_response_icg.u_cell/ENA                          -115.8
   u_sequencer.staged[10] -> u_sequencer.g_keys[3].u_key_high raddr_in[1]          -114.4

The reset register feeds every gate enable on the strip, and its 900 um
run to the east end misses by itself. The latency comes mostly from the
head's own tree (about 490 ps at SS for 10,000 registers) and from the nine
trunk stages before it (about 550 ps). Shorter trunk stages on M6 and M7 and
reset copies near the far gates are the next steps.

Not run: sign-off's ``clocks``, slack and electrical items, and detailed
routing. The skew and slew figures above come from the flow's estimates of
the placed wires.
