outline-1: the strip redrawn to 8:1
====================================

The first outline was 1,236.55 x 144.18 um, 8.58:1, so the block did not fit
its 8:1 slot. We kept the head at 300 um and the partitions at 54% and made
the partitions narrower and taller at about the same area: 220.00 x 118.26 um
in place of 229.99 x 113.13 um. The strip is now 1,196.75 x 149.31 um,
8.015:1 (floorplan notes, Outline, for the derivation). Both levels were
rebuilt from the floorplan on with ``make mfib_bank THREADS=4`` and
``make mfib BANK_VIEW_STAGE=final THREADS=4``, from the synthesized netlists
of the baseline, and judged by the flow's own reports and sign-off's slack
check (``--only slack``).

Causes
------

* **Partition clock tree.** On the new outline the routed partition missed
  setup by 66.9 ps in the flow's own timing. The macros were clocked about
  220 ps after the registers that launch their inputs, where the baseline
  had about 60 ps, and hold repair then filled the write data paths:

  .. code-block:: text

     clock_feed_u_table_g_way_0__u_way_u_sram_u_icg_u_cell/Y   202.5 ps   at (206.9, 112.3)
     u_table.g_way[0].u_way.u_sram.u_icg.u_cell/GCLK             127.9 ps   at (31.1, 109.3)
     u_bist.u_sp_march.element[0] to u_table.g_way[4] wd_in[92]   -76.5 ps at the clock tree stage

  The channel regions, which hold the compare registers during placement,
  keep out every cell that is not their member. The tree builder's buffers
  for the macro gates at the top of the channels were therefore put in the
  only free rows at that height, the register file's channel at the east
  end, and each macro gate's feed buffer drove up to 180 um of wire from
  there.
* **Request input window.** The first build of the top missed setup in
  sign-off by 5.3 ps at four request inputs, with hold at +4.2 ps at FF on
  the same inputs and +27.8 ps of setup between registers:

  .. code-block:: text

     fail setup/func/SS: -0.005316 ns, req_source[24] to u_ingress.in_source[24]$_DFF_P_/D;
          4 of 23625 endpoints miss, by 0.01619 ns in all
     pass hold/func/FF 0.004248 ns, req_tag[11] to u_ingress.in_tag[11]$_DFF_P_/D

  The flow times these inputs with a hold margin of its own, so the hold
  cells that it put on them for 9 ps of margin cost their setup.

Fixes
-----

* The partition's placement stage lifts the channel regions at its end.
  The compare registers stand in their channels by then, and the tree's
  buffers may now stand there too.
* The far banks' relay stretches are placed from the partition's pins by
  the equal-slack rule of the floorplan notes, where the offsets had been
  fixed for the 230 um partition. The rule, on the first outline's
  abstract, gives the old offsets within about 2 um.
* The top's flow times the request and scan inputs with 6 ps of hold margin
  in place of 9.
* The bump grid file was written again by the grid stage: 24 columns by 3
  rows, 36 bumps of each rail, where the first outline had 25 columns.

Results
-------

Baseline is the routed build of both levels before this change (partition
``bank_full7``, top ``top_full4``). Setup is at SS, hold at FF. Overflow is
the first global route's, in tracks over the adjusted capacity, and the
figure after the repairs' incremental route follows it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Baseline
     - Regions kept, margin 9 ps
     - This run
   * - Partition die (um)
     - 229.99 x 113.13
     - 220.00 x 118.26
     - 220.00 x 118.26
   * - Partition cells after placement
     - 11,471
     - 11,703
     - 11,703
   * - Partition utilization, swapped, placed, final
     - 54.0, 54.5, 55.9%
     - not kept
     - 54.0, 54.6, 55.4%
   * - Partition overflow
     - 343, 30
     - not kept
     - 8, 6
   * - Partition router setup, hold
     - +33.6, +9.1 ps
     - -66.9, +9.0 ps
     - +55.1, +8.2 ps
   * - Partition sign-off setup, hold
     - +41.1, +4.7 ps
     - not run
     - +53.7, +2.6 ps (``bank_slack_floor``)
   * - Top die (um)
     - 1,236.55 x 144.18
     - 1,196.75 x 149.31
     - 1,196.75 x 149.31
   * - Top cells after placement
     - 66,462
     - 65,572
     - 65,568
   * - Top overflow
     - 249, 222
     - 61, 132
     - 159, 143
   * - Top router setup after global route repair
     - -70.1 ps
     - -23.5 ps
     - 0.0 ps
   * - Top router setup after the ECO stage
     - -2.5 ps
     - -11.2 ps
     - +2.7 ps
   * - Top sign-off setup, hold
     - +2.3, +1.7 ps
     - -5.3, +4.2 ps (``top_slack_floor``)
     - +5.3, +1.6 ps (``top_slack_floor2``)
   * - Router violations after detailed route, both levels
     - 0
     - 0
     - 0

The top's hold in the router's reports stays negative at FF (-38.5 ps in
this run), because the flow leaves the outputs out of hold repair and reads
them with the reference register on the other side from sign-off. The middle
column's partition was the first build on the new outline, and the top of
that column was built on this run's partition.

In this run sign-off reads the request inputs at +10.3 ps of setup and
+1.9 ps of hold, the worst setup path is ``res_credit`` to
``u_egress.credit_port`` (+5.3 ps) and the worst hold path ``scan_in[8]``
to ``u_filters.lk_spass[2]`` (+1.6 ps). The partition's clock tree is
shorter with its buffers in the channels, so its insertion delay at SS fell
from 334.6 to 274.0 ps, and the top's partition pins got two or three more
delay buffers each (11, 15, 16 and 12 stages against 8, 13, 13 and 9).

The partition's power and IR drop passed in sign-off (``bank_ir_floor``,
``--only power,ir``), with the worst point now at a tree buffer in a channel:

.. code-block:: text

   power total 10.84 mW on the run test=workload, mode func, corner TT
   ir drop/VDD 0.108 % (at most 0.4), 0.756 mV at clkbuf_leaf_18__04669_ (173.664, 50.49)
   ir drop/VSS 0.098857 % (at most 0.4), 0.692 mV at clkbuf_leaf_18__04669_ (173.664, 50.22)

against 10.96 mW and 0.14% in ``bank_full7``.

The same groups at the top (``top_ir_floor``) passed at 46.19 mW, with
drops of 1.25% on VDD (8.73 mV) and 1.43% on VSS (10.0 mV, at
``u_sequencer.g_keys[3].u_key_high.u_macro``) from the 72 bumps. In that
run the four partitions drew no power (0 W each in its instance list, since
their abstract carries none), where ``top_full4`` read 89.6 mW and 1.46%.
The top's figure therefore leaves out the partitions' current through its
M7 straps and is not a verdict on the new grid.

Of the landing checks, ``make check-mfib_bank`` (10 passed),
``check-mfib`` (4 passed), ``check-floorplan-test`` (both bad inputs fail),
``equiv-mfib_bank`` (equivalent) and ``equiv-test`` (the changed gate found)
ran on this run's databases.

Not run, and open
-----------------

* The function, bench and mutant sign-off steps and the early sign-off runs
  of the landing checks. The RTL is unchanged.
* The full sign-off of either level, and the project's own target checks
  other than ``check-utilization`` and ``check-channels`` (both pass: 54.0%
  after the scan swap, channels of 4.212 um). The clock skew, electrical and
  design rule checks have not run on this outline.
* The partition's hold at FF is thinner than before (+2.6 ps, at
  ``cfg_word[1]``), and the top's margins stay a few ps, as on the first
  outline.

The pictures are ``runs/mfib_outline_final.png`` (``make picture-mfib
BANK_VIEW_STAGE=final``) and ``runs/mfib_bank_outline_final.png``
(``PICTURE_WIDTH=1500 make picture-mfib_bank``), both of this run.
