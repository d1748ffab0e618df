loop-stages: register stages of the probe loop at SS
====================================================

A lookup's serial probe takes 9 clocks from launch to launch at bank 3 and 8
at banks 0 and 1 (Specification, Cycle budget). The rate goal stays at 997
lookups per 1,000 clocks (run records throughput-1 and throughput-2), and
taking two clocks out of the loop at every bank is the next candidate. This
record gives the worst setup path into every register stage of the loop on
the release 1.1 layouts, and what each of five candidate merges would leave
against the clock.

No layout or sign-off run was made. The figures come from the routed
databases of the release build of commit 348bfe4 (``final.odb``,
``final.spef``, ``final.v`` of both levels and the partition's views, copied
unchanged into ``build/``) and from that build's sign-off reports.

Method
------

``make report-loop-stages THREADS=2`` runs ``scripts/loop_stages.tcl`` in the
router's timer three times, at SS with the constraints of mode ``func``:

* ``partition``: ``mfib_bank`` alone, its database and parasitics.
* ``top``: ``mfib`` with the partition's slow timing view, so the bank's
  registers are a block. Paths into the bank end at its pins against the
  view's input budget.
* ``flat``: both routed netlists, read as ``make check-flat-timing`` reads
  them, with ``read_spef -path u_bankN`` for each copy. Every path here runs
  from register to register, so the port budgets of that check do not enter.

Each view writes a table (``build/mfib_bank/reports/loop_stages_partition.tsv``
and ``build/mfib/reports/loop_stages_top.tsv`` and ``loop_stages_flat.tsv``) and
the full path reports beside it (``*_paths.txt``). In the tables below:

* Slack is the worst setup slack at SS with 5% OCV and 25 ps of uncertainty,
  on the flow's parasitics.
* Delay runs from the start register's clock pin to the data arrival at the
  end pin, so it includes the clock-to-output time and excludes setup.
* Cells are those between the two registers, and the buffers among them are
  given in parentheses.
* Span is the Manhattan distance between the start and end pins in the
  database. A flat path across the partition boundary is given as the sum of
  its top and partition parts.
* Routed is the summed routed length of the nets on the path, each net
  counted whole with its other branches, so it overstates the wire that
  the path itself uses.

The sign-off reports list only the five worst paths of each group, so they
bound most stages from below and name only two of them:

* Partition: all five are compare registers, worst
  ``u_table.g_way[2].u_way.parity_error`` at +49.7 ps. Our session reads the
  same endpoint at +45.1 ps.
* Top: after ``scan_in[9]`` (+17.3 ps) come four decision paths of bank 3,
  ``u_sequencer.g_capture[3].slot_q[4]`` to ``u_sequencer.staged[41]`` at
  +18.5 ps the worst. Our session reads +11.3 ps for the same start.

Sign-off extracts its own parasitics, which here read 5 to 7 ps kinder than
the flow's. Every other loop stage is above those reports' last listed path
(+61.1 ps in the partition and +19.6 ps in the top).

Registers of the loop
---------------------

Stage numbers are the edges after the launch at bank 3 (Specification, Cycle
budget). Banks 0 and 1 have no outbound relay.

.. list-table::
   :header-rows: 1
   :widths: 6 20 74

   * - Edge
     - Stage
     - Registers (instance paths in the top, ``b`` the bank)
   * - 0, 9
     - Launch register
     - ``u_sequencer.g_launch[b].*_q`` (kind, slot, VRF, iif, group, source,
       candidate indexes), ``u_sequencer.bk_valid[b]``, loaded from the key
       files ``u_sequencer.g_keys[b].u_key_low`` and ``u_key_high``
   * - 1
     - Outbound relay
     - ``u_link.g_bank[b].g_outbound_relay.u_probe_relay.out_data`` and
       ``out_valid``, ``u_link.g_bank[b].wake`` (banks 2 and 3)
   * - 2
     - Bank input register
     - ``u_bankb/in_*`` (``in_probe_valid`` and the probe fields)
   * - 3
     - Macro read
     - address and enable pins of ``u_bankb/u_table.g_way[0..7].u_way.u_sram.u_macro``,
       with ``u_bankb/u_issue.read_probe`` and the read stage flags
   * - 4
     - Compare register
     - ``u_bankb/u_table.g_way[w].u_way.match``, ``parity_error``,
       ``rpf_mismatch``, ``smask``, ``entry_iif``, ``pointer``, and
       ``u_bankb/u_result.compare_*``
   * - 5
     - Bank output register
     - ``u_bankb/u_result.resp_*``
   * - 6
     - Return register
     - ``u_link.g_bank[b].response_head``, ``response_valid``,
       ``response_credit``
   * - 7
     - Head capture
     - ``u_sequencer.g_capture[b].*_q`` (slot, hit, parity error, smask,
       selected slot context, entry), ``u_sequencer.capture_valid[b]``
   * - 8
     - Decision
     - ``u_sequencer.g_stage[*].slot_q``, ``stage_valid``, ``staged``, and the
       read address of the key files ``u_sequencer.g_keys[*]``

Worst setup paths, banks 3 and 0
--------------------------------

Slacks are in ps for the partition, top and flat views. A dash marks a view
that cannot see the path. The partition view times the input and output
stages against the partition's own port budgets, and ``top`` times them at
the partition's pins. Delay, cells and the start and end of the path are
those of the flat view.

.. list-table:: Bank 3
   :header-rows: 1
   :widths: 20 8 8 8 8 8 8 8 24

   * - Stage (incoming path)
     - Part.
     - Top
     - Flat
     - Delay
     - Cells
     - Span um
     - Routed um
     - Worst path (flat)
   * - Launch, from key read
     - \-
     - 222.9
     - 222.9
     - 441.3
     - 5 (0)
     - 95.7
     - 215.7
     - ``g_keys[3].u_key_low`` to ``g_launch[3].group_q[9]``
   * - Launch, from slot select
     - \-
     - 17.7
     - 17.7
     - 738.8
     - 17 (0)
     - 155.4
     - 257.0
     - ``staged[5]`` to ``g_launch[3].group_q[14]``
   * - Outbound relay
     - \-
     - 124.2
     - 124.2
     - 573.0
     - 7 (0)
     - 642.3
     - 644.6
     - ``g_launch[3].sidx_q[2]`` to ``u_probe_relay.out_data[18]``
   * - Bank input register
     - 217.1
     - 119.8
     - 119.4
     - 544.4
     - 4 (1)
     - 196.5
     - 200.2
     - ``u_probe_relay.out_data[71]`` to ``in_group[17]``
   * - Macro read, empty queue
     - 57.8
     - \-
     - 57.8
     - 707.6
     - 13 (4)
     - 161.7
     - 269.6
     - ``in_vrf[1]`` to ``g_way[6]`` macro ``addr_in[7]``
   * - Macro read, queue head
     - 79.7
     - \-
     - 79.7
     - 707.3
     - 13 (2)
     - 121.5
     - 338.8
     - ``u_queue.read_pointer[4]`` to ``g_way[4]`` macro ``addr_in[2]``
   * - Compare register
     - 45.1
     - \-
     - 56.0
     - 644.1
     - 8 (0)
     - 15.6
     - 70.4
     - ``g_way[2]`` macro ``rd_out[69]`` to ``g_way[2].u_way.parity_error``
   * - Bank output register
     - 117.6
     - \-
     - 130.7
     - 602.1
     - 7 (1)
     - 76.5
     - 207.1
     - ``g_way[3].u_way.match`` to ``u_result.resp_data[14]``
   * - Return register
     - 94.6
     - 103.7
     - 104.7
     - 495.5
     - 12 (0)
     - 580.1
     - 590.1
     - ``u_result.resp_valid`` to ``g_bank[3].u_response_icg`` enable
   * - Head capture
     - \-
     - 10.7
     - 10.7
     - 660.3
     - 20 (2)
     - 327.8
     - 751.6
     - ``g_bank[3].response_head[50]`` to ``g_capture[3].context_q[14]``
   * - Decision
     - \-
     - 11.3
     - 11.3
     - 749.3
     - 22 (2)
     - 183.6
     - 367.3
     - ``g_capture[3].slot_q[4]`` to ``staged[28]``
   * - Decision, key read address
     - \-
     - 21.6
     - 21.6
     - 829.6
     - 23 (7)
     - 77.6
     - 381.0
     - ``g_capture[3].slot_q[4]`` to ``g_keys[1].u_key_low`` ``raddr_in[0]``

.. list-table:: Bank 0
   :header-rows: 1
   :widths: 20 8 8 8 8 8 8 8 24

   * - Stage (incoming path)
     - Part.
     - Top
     - Flat
     - Delay
     - Cells
     - Span um
     - Routed um
     - Worst path (flat)
   * - Launch, from key read
     - \-
     - 253.5
     - 253.5
     - 385.4
     - 3 (0)
     - 12.8
     - 80.6
     - ``g_keys[0].u_key_low`` to ``g_launch[0].group_q[19]``
   * - Launch, from slot select
     - \-
     - 11.0
     - 11.0
     - 737.1
     - 17 (0)
     - 94.3
     - 219.9
     - ``staged[43]`` to ``g_launch[0].group_q[21]``
   * - Bank input register
     - 217.1
     - 198.5
     - 198.1
     - 542.4
     - 3 (2)
     - 163.4
     - 166.6
     - ``g_launch[0].source_q[19]`` to ``in_source[19]``
   * - Macro read, empty queue
     - 57.8
     - \-
     - 57.8
     - 707.6
     - 13 (4)
     - 161.7
     - 269.6
     - as bank 3
   * - Compare register
     - 45.1
     - \-
     - 56.0
     - 644.1
     - 8 (0)
     - 15.6
     - 70.4
     - as bank 3
   * - Bank output register
     - 117.6
     - \-
     - 130.7
     - 602.1
     - 7 (1)
     - 76.5
     - 207.1
     - as bank 3
   * - Return register
     - 94.6
     - 66.6
     - 68.8
     - 598.6
     - 9 (6)
     - 168.9
     - 175.3
     - ``u_result.resp_data[5]`` to ``g_bank[0].response_head[5]``
   * - Head capture
     - \-
     - 16.4
     - 16.4
     - 760.4
     - 14 (1)
     - 4.0
     - 403.6
     - ``g_bank[0].response_head[48]`` to ``g_capture[0].context_q[26]``
   * - Decision
     - \-
     - 16.3
     - 16.3
     - 747.0
     - 24 (0)
     - 100.7
     - 328.9
     - ``g_capture[0].slot_q[0]`` to ``staged[31]``
   * - Decision, key read address
     - \-
     - 31.8
     - 31.8
     - 815.8
     - 24 (4)
     - 60.6
     - 315.2
     - ``g_capture[0].slot_q[0]`` to ``g_keys[1].u_key_low`` ``raddr_in[1]``

The flat slacks of banks 1 and 2, in the same order of stages, are listed
below. The partition's inner stages read the same at every bank.

* Bank 1: launch 231.8 (key read) and 17.2 (slot select), input register
  179.4, return register 64.7, capture 18.4, decision 11.7 (37.3 at the key
  read address).
* Bank 2: launch 191.7 and 14.8, relay 202.7, input register 207.7, return
  register 111.7, capture 13.0, decision 12.9 (41.1).

Notes on the table:

* The top-level stages of banks 0 to 3 read the same in the top and flat
  views, and the partition's inner stages read the same in the flat view at
  every bank. The partition view reads its compare and output registers 11
  to 13 ps worse than the flat view, because its clock enters from the
  constraints' source rather than from the top's tree.
* The spans of the band are the launch register to the relay (642 um at
  bank 3, 524 um at bank 2), the relay or launch register to the bank's
  pins (178, 125, 399 and 145 um for banks 3 to 0), and the bank's pins to
  the return register (554, 445, 420 and 142 um), plus about 20 to 30 um
  inside the partition.
* The capture, the decision and the launch register's slot select hold the
  least slack of the loop at every bank (10.7 to 18.4 ps). The capture's
  path is the 64-to-1 select of the responding slot's context. The
  decision's path runs through the issue arbitration into ``staged`` and
  the key read address. The launch register's is a second 64-to-1 select,
  of the staged slot's issue fields.

Candidate merges
----------------

Each merge removes one register stage. The estimate takes the worst paths
of the two stages in the flat view: delay = d1 + d2 less the removed
register's clock-to-output time. Two slacks are given against 840 ps less
25 ps of uncertainty:

* Plain: 815 ps less the end register's setup and the merged delay, with no
  clock skew.
* With clocks: the two stages' slacks added, less 815 ps, plus the removed
  register's clock-to-output time and setup. This keeps the clock arrivals
  of both worst paths, as built, and is exact where the two paths share the
  removed register.

All figures are in ps.

.. list-table::
   :header-rows: 1
   :widths: 30 6 9 9 9 10 10 10

   * - Merge (path that spans the removed register)
     - Bank
     - d1
     - d2
     - Clk-Q
     - Delay
     - Plain
     - With clocks
   * - Input register and dequeue (link to macro address)
     - 3
     - 544.4
     - 707.6
     - 112.1
     - 1139.9
     - -374.9
     - -491.8
   * -
     - 0
     - 542.4
     - 707.6
     - 112.1
     - 1137.9
     - -372.9
     - -412.8
   * - Compare with output register (macro read data to response)
     - 3, 0
     - 644.1
     - 602.1
     - 105.4
     - 1140.8
     - -360.0
     - -492.5
   * - No return register (bank output register to capture)
     - 3
     - 495.5
     - 660.3
     - 60.8
     - 1095.0
     - -296.1
     - -577.3
   * -
     - 0
     - 598.6
     - 760.4
     - 69.5
     - 1289.5
     - -491.4
     - -634.3
   * - Capture and decision (return register to decision registers)
     - 3
     - 660.3
     - 749.3
     - 61.6
     - 1348.0
     - -552.5
     - -715.3
   * -
     - 0
     - 760.4
     - 747.0
     - 62.2
     - 1445.2
     - -643.8
     - -703.2
   * - Key read overlapping the decision (capture to launch register)
     - 3
     - 829.6
     - 441.3
     - 239.8
     - 1031.1
     - -232.3
     - -280.7
   * -
     - 0
     - 815.8
     - 385.4
     - 239.8
     - 961.4
     - -174.5
     - -239.9

For the key read the removed time is the key file's read access, which does
not go away when the address is registered a clock earlier. The row
therefore only bounds that merge as the RTL now stands, where the address
is the decision's output.

None of the five fits as a plain merge at any bank. What stands in the way
of each:

* **Input register and dequeue.** The bucket hash sits between the input
  register and the macro address. In the bank 3 path it takes 390 ps
  (``in_vrf[1]`` at 1319.6 ps to the last XOR at 1709.1 ps), and the bypass
  select and the spread to eight macros 162 um apart take another 206 ps.
  The probe would reach the macros from the partition's pins, so the
  partition's input budget, its root clock gate (wake one clock ahead) and
  the queue's push select would all sit on the link's wire. With the bucket
  computed ahead of the link the merged path would be about 544 + 206 = 750
  ps, +15 ps plain at bank 3 and +17 ps at bank 0. No stage at the head has
  390 ps to spare, though: the key read stage has 191 to 253 ps and the
  relay 124 to 203 ps, so the hash would have to be split.
* **Compare with the output register.** The read access alone is 229 to
  240 ps, and eight 128-bit compares with parity, the lowest-way select and
  the RPF compare follow in a partition barely wider than its macros. This
  merge is 360 ps short at every bank.
* **No return register.** The bank's wire (142 to 554 um) and the 64-to-1
  context select would share one clock, which the first placement had
  already shown not to fit (Specification, Bank links). The capture has
  only 10.7 to 18.4 ps with the wire registered.
* **Capture and decision.** The context select and the issue arbitration in
  one clock are 550 to 640 ps short.
* **Key read overlapping the decision.** The decision's grant picks the slot
  whose key is read, so an address taken from the capture needs the key of
  every returning slot at once. A key copy read by each return port, at the
  slot of its response, would free the address from the decision, and the
  launch register would then select one of four key words with the
  decision's winner. That select arrives where ``staged`` does now (about
  750 ps, 11 to 16 ps of slack), so with a 4-to-1 select and the masks we
  expect it to be 20 to 40 ps short. This figure is an estimate from the
  decision path and not a timed path. The 64-to-1 select of the issue fields
  into the launch register (11.0 to 17.7 ps) would have to come from the
  captured context instead, and a waiting slot would still need the
  two-clock read.

Choice
------

We would take the key read overlapping the decision and the input register
merged with the dequeue, at every bank, since they are the two whose
shortfall comes from logic that can move rather than from the clock:

* Key read over the decision: -232 ps at bank 3 and -175 ps at bank 0 as the
  RTL stands, about -20 to -40 ps (estimate) with a key read per return port
  and a 4-to-1 select at the launch register. It is limited by the
  decision's winner, which reaches the launch register's select at about
  750 ps.
* Input register with the dequeue: -375 ps at bank 3 and -373 ps at bank 0
  as it stands, about +15 and +17 ps with the bucket hash taken off the
  path. It is limited by the 390 ps hash, which has no place at the head
  within the slack of the key read and relay stages.

The other three cannot be closed by moving logic, because the access of the
SRAM or the band's wire plus a 64-to-1 select takes the clock.

What was not checked
--------------------

* Hold at FF and the shift mode were not looked at.
* The slacks use the flow's parasitics, not sign-off's extraction, which
  reads 5 to 7 ps kinder on the two paths compared above.
* The merged estimates add the worst paths of two stages, which need not
  share a register. The figures after restructuring are hand estimates, and
  no RTL was changed or timed for them.
* Routed lengths count whole nets with their branches.
