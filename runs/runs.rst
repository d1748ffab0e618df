Runs
====

Every run that decided something, newest last. Slacks are in ps at the SS
corner with ideal clocks unless a record says otherwise. From the clock tree
on, clocks are propagated, hold is the worse of SS and FF, and overflow is in
tracks over the adjusted capacity. The placed figures come from the flow's
own timing after global placement and repair, not from sign-off.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 14 8 9 7 8 6 14

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um²)
   * - `bank-depth`_
     - ef8ac38
     - mfib_bank
     - synthesis
     - +6
     - 0
     - not run
     - not run
     - not run
     - cells only
   * - `bank-place-1`_
     - 841ab39
     - mfib_bank
     - scan stitch
     - +82
     - 0
     - not run
     - not run
     - not run
     - 13,827 (55%)
   * - `top-synth-1`_
     - 218b588
     - mfib
     - synthesis
     - +4 (estimate)
     - not run
     - not run
     - not run
     - not run
     - 9,398 cells
   * - `top-place-1`_
     - 218b588
     - mfib
     - global placement
     - -126
     - -16,410
     - not run
     - not run
     - not run
     - see record
   * - `top-place-2`_
     - 2402314
     - mfib
     - global placement
     - -71
     - -8,042
     - not run
     - not run
     - not run
     - see record
   * - `top-synth-2`_
     - 41e30f8
     - mfib
     - synthesis
     - +8 (estimate)
     - not run
     - not run
     - not run
     - not run
     - 55,452 cells
   * - `top-place-3`_
     - aada77f
     - mfib
     - scan stitch
     - -38
     - -1,513
     - not run
     - not run
     - not run
     - see record
   * - `bank-route-1`_
     - e43801a
     - mfib_bank
     - final, sign-off
     - +53
     - 0
     - +7
     - 0
     - 0
     - 14,135 (56%)
   * - `bank-route-2`_
     - c252064
     - mfib_bank
     - final, sign-off
     - +19
     - 0
     - +9
     - 0
     - 0
     - 14,195 (56%)
   * - `bank-route-3`_
     - 89fcbfe
     - mfib_bank
     - final, sign-off
     - +4
     - 0
     - +10
     - 0
     - 0
     - 14,118 (56%)
   * - `top-cts-1`_
     - de6c60e
     - mfib
     - clock tree
     - -159
     - -26,299
     - +1
     - not run
     - not run
     - 130,112 (77%)
   * - `top-route-1`_
     - de6c60e
     - mfib
     - global route, stopped
     - -432
     - -164,577
     - -44
     - 11,028
     - not run
     - 130,112 (77%)
   * - `top-route-2`_
     - not committed
     - mfib
     - global route
     - -231
     - -53,925
     - -36
     - 2,944
     - not run
     - 130,327 (74%)
   * - `top-route-3`_ (``top_full1``)
     - 77a9dce
     - mfib
     - GDS, full sign-off
     - -179
     - -32,920
     - -22
     - 2,944
     - 0
     - 178,285 die
   * - `top-route-3`_ (``top_t2``)
     - 888d670
     - mfib
     - GDS, sign-off timing
     - -44
     - -2,393
     - -27
     - not kept
     - 0
     - 178,285 die
   * - `top-route-3`_ (``top_full2``)
     - 582b79f
     - mfib
     - GDS, full sign-off
     - -53
     - -1,245
     - -10
     - 217
     - 0
     - 178,285 die
   * - `top-eco-1`_ (``top_full3``)
     - ec300fa
     - mfib
     - GDS, full sign-off
     - -7
     - -10
     - -1.5
     - 249
     - 0
     - 178,290 die
   * - `top-eco-1`_ (``top_full4``)
     - f6fdf49
     - mfib
     - GDS, full sign-off
     - +2
     - 0
     - +1.7
     - 249
     - 0
     - 178,290 die
   * - ``bank_full7``
     - f2c2cc6
     - mfib_bank
     - GDS, full sign-off
     - +41
     - 0
     - +4.7
     - not kept
     - 0
     - 26,018 die
   * - `top-place-4`_
     - b781fea
     - mfib
     - scan stitch
     - +42
     - 0
     - not run
     - not run
     - not run
     - 128,864 design
   * - `handoff-1`_
     - 16e80ff
     - both
     - hand-off views
     - not run
     - not run
     - not run
     - not run
     - not run
     - 178,285 (die of the top)
   * - `outline-1`_ (``bank_slack_floor``)
     - 3220539
     - mfib_bank
     - GDS, sign-off timing
     - +54
     - 0
     - +2.6
     - 8
     - 0
     - 26,017 die
   * - `outline-1`_ (``top_slack_floor``)
     - c56fca3
     - mfib
     - GDS, sign-off timing
     - -5
     - -16
     - +4.2
     - 61
     - 0
     - 178,687 die
   * - `outline-1`_ (``top_slack_floor2``)
     - 984864c
     - mfib
     - GDS, sign-off timing
     - +5
     - 0
     - +1.6
     - 159
     - 0
     - 178,687 die

   * - `top-trace-1`_ (``trace_slack``)
     - f6fdf49
     - mfib
     - flat timing traced
     - +2
     - 0
     - +1.7
     - not kept
     - not run
     - 178,290 die
   * - `top-trace-1`_ (``trace_margin``)
     - c415227
     - mfib
     - GDS, sign-off slack
     - +3.5
     - 0
     - +7.6
     - not kept
     - not run
     - 178,290 die
   * - `throughput-1`_
     - b781fea
     - mfib
     - model and testbench
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL only
   * - `power-1`_
     - 93902ee
     - both
     - GDS, power check
     - not run
     - not run
     - not run
     - not kept
     - not run
     - first outline
   * - `top-close-1`_ (``bank_slack_m6``)
     - c93d92a
     - mfib_bank
     - GDS, sign-off slack
     - +49.7
     - 0
     - +9.2
     - not kept
     - not run
     - 26,017 die
   * - `top-close-1`_ (``integ_slack1``)
     - 7464b7f
     - mfib
     - GDS, sign-off slack
     - +8.5
     - 0
     - +11.7
     - not kept
     - not run
     - 178,687 die
   * - `top-close-1`_ (``integ_slack2``)
     - c93d92a
     - mfib
     - GDS, sign-off slack
     - +2.5
     - 0
     - +12.0
     - not kept
     - not run
     - 178,687 die
   * - `top-close-1`_ (``integ_slack3``)
     - c93d92a, input margin 0
     - mfib
     - GDS, sign-off slack
     - -0.8
     - -0.001
     - +4.5
     - not kept
     - not run
     - 178,687 die
   * - ``bank_full8``
     - c93d92a
     - mfib_bank
     - GDS, full sign-off
     - +49.7
     - 0
     - +9.2
     - not kept
     - 0
     - 26,017 die
   * - ``top_full5``
     - c93d92a
     - mfib
     - GDS, full sign-off
     - +2.5
     - 0
     - +12.0
     - not kept
     - 0
     - 178,687 die
   * - `top-close-1`_ (``bank_release1``)
     - 3d2ab9a
     - mfib_bank
     - GDS, release sign-off
     - +49.7
     - 0
     - +9.2
     - not kept
     - 0
     - 26,017 die
   * - `top-eco-2`_ (``ports_slack1``)
     - 8409a9d
     - mfib
     - GDS, sign-off slack
     - +8.1
     - 0
     - +12.0
     - not kept
     - not run
     - 178,687 die
   * - `top-eco-2`_ (``ports_slack3``)
     - working tree after 8409a9d
     - mfib
     - GDS, sign-off slack
     - +9.9
     - 0
     - +11.8
     - not kept
     - not run
     - 178,687 die
   * - `top-eco-2`_ (``ports_slack4``)
     - working tree after 8409a9d
     - mfib
     - GDS, sign-off slack
     - +10.9
     - 0
     - +11.8
     - not kept
     - not run
     - 178,687 die
   * - `top-eco-2`_ (``ports_slack5``)
     - 1617ca6
     - mfib
     - GDS, sign-off slack
     - +17.3
     - 0
     - +11.8
     - not kept
     - not run
     - 178,687 die

   * - `release-1`_ (``mfib_bank``)
     - 4710770
     - mfib_bank
     - GDS, release sign-off
     - +49.7
     - 0
     - +9.2
     - not kept
     - 0
     - 26,017 die
   * - `release-1`_ (``mfib``)
     - 4710770
     - mfib
     - GDS, release sign-off
     - +17.3
     - 0
     - +11.8
     - not kept
     - 0
     - 178,686 die
   * - `throughput-2`_ (24 oldest slots)
     - f0ce2ef
     - mfib
     - model and testbench, not adopted
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL only
   * - `throughput-2`_ (32 oldest slots)
     - f0ce2ef, edited
     - mfib
     - testbench, not adopted
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL only
   * - `release-1.1`_ (``mfib_bank``)
     - 348bfe4
     - mfib_bank
     - GDS, release sign-off
     - +49.7
     - 0
     - +9.2
     - not kept
     - 0
     - 26,017 die
   * - `release-1.1`_ (``mfib``)
     - 348bfe4
     - mfib
     - GDS, release sign-off
     - +17.3
     - 0
     - +11.8
     - not kept
     - 0
     - 178,686 die
   * - `throughput-3`_ (traces)
     - 240eb46
     - mfib
     - testbench trace, RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL only
   * - `loop-stages`_
     - 348bfe4 layouts
     - both
     - stage table on routed databases
     - +10.7 (capture, bank 3)
     - not run
     - not run
     - not run
     - not run
     - release 1.1
   * - `throughput-3`_ (plans)
     - 3b1031c
     - mfib
     - model and traces, stopped at the gate
     - not run
     - not run
     - not run
     - not run
     - not run
     - model only
   * - `throughput-4`_ (model)
     - f89bef5
     - mfib
     - model and traces, gate met
     - not run
     - not run
     - not run
     - not run
     - not run
     - model only
   * - `throughput-4`_ (RTL)
     - 4313834
     - mfib
     - testbench and traces, RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL only
   * - `throughput-4`_ (first layout)
     - 4313834
     - mfib
     - GDS, flow's timing
     - +10.2
     - 0
     - +12.1
     - not kept
     - 0
     - 178,686 die
   * - `throughput-4`_ (wait rule fixed)
     - a988a88
     - mfib
     - GDS, sign-off slack
     - +2.3
     - 0
     - +3.4
     - 158 (0 short)
     - 0
     - 178,686 die
   * - `throughput-4`_ (leaf clusters)
     - ac4eeaa
     - mfib_bank
     - GDS, flow's timing
     - +66.0
     - 0
     - +9.5
     - 55 (0 short)
     - 0
     - 26,017 die
   * - `throughput-4`_ (leaf clusters)
     - ac4eeaa
     - mfib
     - GDS, sign-off slack
     - +18.7
     - 0
     - +10.3
     - 158 (0 short)
     - 0
     - 178,686 die
   * - `throughput-4`_ (queue box 24 um)
     - ac4eeaa, trial
     - mfib_bank
     - GDS, flow's timing
     - -7.8
     - -17.2
     - +6.1
     - not kept
     - not kept
     - 26,017 die
   * - `throughput-4`_ (queue box 40 um)
     - ac4eeaa, trial
     - mfib
     - GDS, sign-off slack
     - +6.8
     - 0
     - +11.5
     - not kept
     - not kept
     - 178,686 die
   * - `throughput-4`_ (``top_full8``)
     - 9060c59
     - mfib
     - GDS, whole sign-off
     - +18.7
     - 0
     - +10.3
     - 158 (0 short)
     - 0
     - 178,686 die
   * - `release-1.2`_ (``mfib_bank``)
     - 69ddbc8
     - mfib_bank
     - GDS, release sign-off
     - +70.3
     - 0
     - +9.2
     - 55 (0 short)
     - 0
     - 26,017 die
   * - `release-1.2`_ (``mfib``, first)
     - 69ddbc8
     - mfib
     - GDS, release sign-off, record FAIL
     - +18.7
     - 0
     - +10.3
     - 158 (0 short)
     - 0
     - 178,686 die
   * - `release-1.2`_ (``mfib``)
     - 04edf5f
     - mfib
     - GDS, release sign-off
     - +18.7
     - 0
     - +10.3
     - 158 (0 short)
     - 0
     - 178,686 die
   * - `clock-leaves-1`_ (``mfib_bank``)
     - 8d7fd76
     - mfib_bank
     - GDS, sign-off slack
     - +82.7
     - 0
     - +9.1
     - 35 (0 short)
     - 0
     - 26,017 die
   * - `clock-leaves-1`_ (``mfib``, margin 5)
     - 9cedf24
     - mfib
     - GDS, sign-off slack
     - +16.3
     - 0
     - +0.8
     - 86 (0 short)
     - 0
     - 178,686 die
   * - `clock-leaves-1`_ (``mfib``, margin 10)
     - working tree
     - mfib
     - GDS, sign-off slack
     - +4.8
     - 0
     - +8.1
     - not recorded
     - not recorded
     - 178,686 die
   * - `clock-leaves-1`_ (``mfib``, margin 8)
     - 065f412
     - mfib
     - GDS, sign-off slack
     - +7.8
     - 0
     - +7.5
     - 66 (0 short)
     - 0
     - 178,686 die
   * - `spares-1`_ (``mfib_bank``, flops on ``clk``)
     - working tree before 820ff65
     - mfib_bank
     - GDS, sign-off slack
     - +64.2
     - 0
     - +6.4
     - not recorded
     - not recorded
     - 26,017 die
   * - `spares-1`_ (``mfib``, flops on the root net)
     - working tree before 820ff65
     - mfib
     - GDS, sign-off slack
     - +2.9
     - 0
     - +2.7
     - not recorded
     - not recorded
     - 178,686 die
   * - `spares-1`_ (``mfib``, flops hung after the tree)
     - 820ff65
     - mfib
     - GDS, sign-off slack
     - +24.4
     - 0
     - +10.9
     - not recorded
     - not recorded
     - 178,686 die
   * - `spares-1`_ (``mfib``, result outputs' hold at 8 ps)
     - bdcac65
     - mfib
     - GDS, sign-off slack
     - +24.4
     - 0
     - +11.2
     - not recorded
     - not recorded
     - 178,686 die
   * - `spares-1`_ (``mfib``, flops hung on any clock)
     - ad1f091
     - mfib
     - GDS, router's timing
     - -720.3
     - -720.3
     - +7.6
     - not recorded
     - not recorded
     - 178,686 die
   * - `spares-1`_ (``mfib_bank``, whole run)
     - c2f9795
     - mfib_bank
     - GDS, whole sign-off, recorded
     - +55.1
     - 0
     - +9.6
     - not recorded
     - 0
     - 26,017 die
   * - `spares-1`_ (``mfib``, hung after the balance)
     - abc8e66
     - mfib
     - GDS, sign-off slack, FAIL
     - not recorded
     - 0
     - -4.7
     - not recorded
     - not recorded
     - 178,686 die
   * - `spares-1`_ (``mfib``, off the balance chains, ``top_rec3``)
     - 598b5f2
     - mfib
     - GDS, sign-off, recorded
     - +20.3
     - 0
     - +8.4
     - not recorded
     - not recorded
     - 178,686 die
   * - `spares-1`_ (update queue box, not kept)
     - branch queue-box, cba9370
     - mfib
     - GDS, sign-off slack
     - +5.7
     - 0
     - +7.9
     - not recorded
     - not recorded
     - 178,686 die
   * - `release-1.3`_ (release run, ``mfib_bank``)
     - 6387f12
     - mfib_bank
     - GDS, sign-off PASS
     - +55.1
     - 0
     - +9.6
     - not recorded
     - 0
     - not recorded
   * - `release-1.3`_ (release run, ``mfib``, fails ``clocks``)
     - 6387f12
     - mfib
     - GDS, sign-off FAIL
     - +20.3
     - 0
     - +8.4
     - not recorded
     - 0
     - 178,686 die
   * - `eco-trial-1`_ (``mfib_bank``, parity status read)
     - 6387f12
     - mfib_bank
     - metal ECO, sign-off PASS
     - +55.1
     - 0
     - +3.6
     - not recorded
     - 0
     - not recorded
   * - `release-1.3`_ (far spares' buffer beside the register, ``top_clk2``, fails ``clocks``)
     - c2e3f6c
     - mfib
     - GDS, sign-off clocks
     - not run
     - not run
     - not run
     - not recorded
     - not run
     - 178,686 die
   * - `release-1.3`_ (trunk in the south rows, ``top_slack9``, ``top_rec4``)
     - 18b0580
     - mfib
     - GDS, sign-off slack, recorded
     - +19.3
     - 0
     - +11.9
     - not recorded
     - not run
     - 178,686 die
   * - `release-1.3`_ (second release run, ``mfib_bank``)
     - 2bbe817
     - mfib_bank
     - GDS, sign-off PASS
     - +55.1
     - 0
     - +9.6
     - not recorded
     - 0
     - not recorded
   * - `release-1.3`_ (second release run, ``mfib``, stopped after ``electrical`` failed)
     - 2bbe817
     - mfib
     - GDS, sign-off FAIL
     - +19.3
     - 0
     - +11.9
     - not recorded
     - not run
     - 178,686 die
   * - `release-1.3`_ (ECO stage's slew at 288 ps alone, ``top_elec10``, fails ``electrical``)
     - uncommitted
     - mfib
     - GDS, sign-off electrical
     - +19.7
     - 0
     - +11.9
     - not recorded
     - not run
     - 178,686 die
   * - `release-1.3`_ (scan enable's limits round, ``top_elec11``)
     - 0604042
     - mfib
     - GDS, sign-off electrical
     - +20.0
     - 0
     - +12.2
     - not recorded
     - not run
     - 178,686 die
   * - `release-1.3`_ (release run, ``mfib_bank``, release 1.3)
     - 0604042
     - mfib_bank
     - GDS, sign-off PASS
     - +55.1
     - 0
     - +9.6
     - not recorded
     - 0
     - 26,017 die
   * - `release-1.3`_ (release run, ``mfib``, release 1.3)
     - 0604042
     - mfib
     - GDS, sign-off PASS
     - +20.0
     - 0
     - +12.2
     - not recorded
     - 0
     - 178,686 die
   * - `eco-trial-1`_ (``mfib_bank``, release 1.3 clone)
     - 0604042
     - mfib_bank
     - metal ECO, sign-off PASS
     - +55.1
     - 0
     - +3.6
     - not recorded
     - 0
     - 26,017 die
   * - `eco-trial-1`_ (``mfib``, credit count, release 1.3 clone, recorded)
     - 0604042
     - mfib
     - metal ECO, sign-off PASS
     - +20.0
     - 0
     - +11.6
     - not recorded
     - 0
     - 178,686 die
   * - `release-1.4`_ (first run, clone ``rel14``)
     - 30473be
     - mfib_bank
     - sign-off FAIL on ``record`` alone
     - +74.8
     - 0
     - +8.5
     - not recorded
     - 0
     - 26,017 die
   * - `top-eco-3`_ (``rel14``, recording run)
     - 30473be
     - mfib
     - GDS, sign-off slack
     - -1.4
     - -0.0014
     - +10.5
     - not recorded
     - not run
     - 178,686 die
   * - `top-eco-3`_ (``devA``)
     - working tree after dc8cfd3
     - mfib
     - GDS, sign-off slack
     - +1.2
     - 0
     - +6.9
     - not recorded
     - not run
     - 178,686 die
   * - `top-eco-3`_ (``devAB``, kept)
     - ac6a88a
     - mfib
     - GDS, sign-off slack
     - +7.2
     - 0
     - +7.2
     - not recorded
     - not run
     - 178,686 die
   * - `release-1.4`_ (second run, clone ``rel14b``)
     - 2cc7263
     - both
     - sign-off: partition PASS, top FAIL on ``clocks`` (port skew 55.2 ps)
     - +74.8 / +7.2
     - 0
     - +8.5 / +7.2
     - not recorded
     - 0
     - 26,017 and 178,686 die
   * - `release-1.4`_ (``devC``, east tap)
     - working tree after 66cb0dc
     - mfib
     - GDS, sign-off slack
     - +16.0
     - 0
     - +9.7
     - not recorded
     - not run
     - 178,686 die
   * - `release-1.4`_ (third run, clone ``rel14c``)
     - cbeb144
     - both
     - sign-off: partition PASS, top FAIL on ``clocks`` (port skew 48.9 ps at SS, pending)
     - +74.8 / +16.0
     - 0
     - +8.5 / +9.7
     - not recorded
     - 0
     - 26,017 and 178,686 die
   * - `release-1.4`_ (spare flop on its leaf, build ``devD``)
     - e03b250
     - mfib
     - GDS, sign-off slack
     - +8.0
     - 0
     - +11.7
     - not recorded
     - not run
     - 178,686 die
   * - `release-1.4`_ (fourth run, clone ``rel14d``)
     - e03b250
     - both
     - sign-off: partition PASS, top FAIL on ``clocks`` (the pending row alone, nothing under it)
     - +74.8 / +8.0
     - 0
     - +8.5 / +11.7
     - not recorded
     - 0
     - 26,017 and 178,686 die
   * - `release-1.4`_ (fifth run, clone ``rel14e``)
     - 5cd30c7
     - both
     - GDS, release sign-off: SIGNOFF PASS at both levels
     - +74.8 / +8.0
     - 0
     - +8.5 / +11.7
     - not recorded
     - 0
     - 26,017 and 178,686 die
   * - `mix-keys-1`_
     - 30473be
     - mfib
     - testbench, RTL, 160 key sets
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL only

Hold, overflow and DRC are not measured before routing. The routed
partition's figures are sign-off's.

.. _bank-depth: bank-depth.rst
.. _bank-place-1: bank-place-1.rst
.. _top-synth-1: top-synth-1.rst
.. _top-place-1: top-place-1.rst
.. _top-place-2: top-place-2.rst
.. _top-place-3: top-place-3.rst
.. _top-synth-2: top-synth-2.rst
.. _bank-route-1: bank-route-1.rst
.. _top-cts-1: top-cts-1.rst
.. _top-route-1: top-route-1.rst
.. _bank-route-2: bank-route-2.rst
.. _bank-route-3: bank-route-3.rst
.. _top-route-2: top-route-2.rst
.. _top-route-3: top-route-3.rst
.. _top-eco-1: top-eco-1.rst
.. _top-place-4: top-place-4.rst
.. _handoff-1: handoff-1.rst
.. _outline-1: outline-1.rst
.. _top-trace-1: top-trace-1.rst
.. _throughput-1: throughput-1.rst
.. _power-1: power-1.rst
.. _top-close-1: top-close-1.rst
.. _top-eco-2: top-eco-2.rst
.. _release-1: release-1.rst
.. _throughput-2: throughput-2.rst
.. _release-1.1: release-1.1.rst
.. _throughput-3: throughput-3.rst
.. _loop-stages: loop-stages.rst
.. _throughput-4: throughput-4.rst
.. _release-1.2: release-1.2.rst
.. _clock-leaves-1: clock-leaves-1.rst
.. _spares-1: spares-1.rst
.. _eco-trial-1: eco-trial-1.rst
.. _release-1.3: release-1.3.rst
.. _top-eco-3: top-eco-3.rst
.. _ci-coverage-1: ci-coverage-1.rst
.. _release-1.4: release-1.4.rst
.. _mix-keys-1: mix-keys-1.rst
