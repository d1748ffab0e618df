top-close-1: the top on the 8:1 outline with the new sequencer
==============================================================

The top was rebuilt from synthesis with the aging and allocation queues and
the group gates in the sequencer, on the 8:1 outline, with the shorter
trunk of run top-trace-1 and the balance chains of run power-1, all at
``THREADS=8``. Each build was judged by sign-off's slack check alone
(``signoff run signoff/mfib.toml --only slack -j 8``) before the full run.

.. list-table::
   :header-rows: 1

   * - Build
     - Partition views
     - Input hold margin
     - Setup at SS
     - Hold at FF
   * - ``integ_slack1`` (commit 7464b7f)
     - partition without its input margin
     - 5 ps
     - +8.5 ps, ``req_iif[11]``
     - +11.7 ps
   * - ``integ_slack2`` (commit c93d92a)
     - partition with 6 ps of input margin
     - 5 ps
     - +2.5 ps, ``req_source[30]``
     - +12.0 ps
   * - ``integ_slack3`` (commit c93d92a, margin changed)
     - as above
     - 0 ps
     - **-0.8 ps**, ``scan_in[10]``
     - +4.5 ps, ``req_vrf[4]``

The worst setup paths of every build are request and scan inputs, and
their hold at FF is the next limit. An input is launched from the mean
clock arrival of the top's registers and captured at the port register,
and sign-off gives the two clock paths no common-path credit, so the 10%
between the late and early derates on about 1.27 ns of insertion at SS is
lost from the window at each corner. What is left for setup at SS and hold
at FF together is about 15 ps, which the input hold margin shares out:

.. code-block:: text

   integ_slack2  setup/func/SS  0.002451 ns  req_source[30] to u_ingress.in_source[30]$_DFF_P_/D
                 (seven hold buffers on the input, 0.28 ns)
   integ_slack3  setup/func/SS -0.000846 ns  scan_in[10] to u_sequencer.g_slot[40].u_slot.iif[11]$_DFF_P_/SI
                 hold/func/FF   0.004473 ns  req_vrf[4] to u_ingress.in_vrf[4]$_DFF_P_/D

The partition's new views moved the whole top layout, as any change upstream
of routing does, and the request inputs lost 6 ps of setup between the first
two builds with the same settings. A margin of 0 ps gave both less setup and
less hold on other inputs. We kept 5 ps (``integ_slack2``, rebuilt exactly as
``integ_slack4``), which passes with +2.5 ps of setup and +12.0 ps of hold and
misses the aim of 8 ps of setup. The group gates add a level to the head's
tree, and the head's mean latency rose from 1.17 to about 1.27 ns at SS, which
costs the inputs about 10 ps of window. The trunk runs east to bank 1's pin
and back to the head's root before the head's tree starts, because the east
port registers must stay within 42 ps of the mean, so the insertion can
only come down in the head's own tree.

The partition came to the 8:1 outline with +2.6 ps of hold at FF in
sign-off, at the input ``cfg_word[1]`` (run record outline-1). Its flow now
repairs its inputs with 6 ps of hold margin below sign-off's reading, as the
top's flow does for the request inputs, and sign-off reads +49.7 ps of setup
and +9.2 ps of hold (``bank_slack_m6``, commit c93d92a):

.. code-block:: text

   bank_slack_floor  hold/func/FF  0.002637 ns  cfg_word[1] to in_cfg_word[1]$_DFF_P_/D
   bank_slack_m6     figures: setup_slack_ns=0.049722 hold_slack_ns=0.009242

Full runs
---------

Both levels then had a full sign-off run on this layout, each recorded in
``runs/signoff.csv`` (``signoff run signoff/NAME.toml -j 8 --record``; the
partition's at commit ca833bc, the top's at commit 4046568, whose later
testbench tests the partition's run ``bank_bench9`` repeated with bench,
coverage, mutants and gate-level runs passing):

.. code-block:: text

   bank_full8  SIGNOFF PASS mfib_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
               setup_slack_ns=0.049722 hold_slack_ns=0.009242 ir_drop_pct=0.0729 mutants 29 of 30, 18 of 20
   top_full5   PASS  slack   setup/func/SS 0.002451 ns, req_source[30] to u_ingress.in_source[30]$_DFF_P_/D
               PASS  clocks  port_skew/func/SS/clk 0.01246 ns (at most 0.042), mean 1.189
               PASS  ir      drop/VSS 0.93786 % (at most 2), 6.56 mV
               PASS  mutants 27 of 30 caught, 19 of 20 in control logic
               OPEN  goals   bench_lookups_per_kclk 997 (at least 1000)
               SIGNOFF OPEN mfib (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, faults, record

The top is open only on the throughput goal (run record throughput-1). The
partition's release run (``signoff run signoff/mfib_bank.toml -j 6 --release``,
``bank_release1``, commit 3d2ab9a) passes the release bars, and its record
check compares all 28 figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mfib_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not made, since its open rate goal cannot pass
the release bars, where nothing may be open.
