top-eco-2: the port paths of the routed top
===========================================

The closing layout of commit c93d92a left the top with +2.5 ps of setup in
sign-off (``req_source[30]``, aim 8 ps) and failed flat timing at the result
outputs' hold at FF by 27.8 ps (run records top-close-1 and top-trace-1).
Both sit on port paths, whose budgets count from the reference register at
the mean clock arrival. This run adds a round for the port paths to the
top's ECO stage (``flow/eco.tcl``, section PORT PATHS) and leaves the rest
of the flow as it was. Every build is the full top flow at ``THREADS=8`` on
the routed partition of commit c93d92a, judged by sign-off's slack check
(``signoff run signoff/mfib.toml --only slack``) and by ``make
check-flat-timing``.

Causes
------

* **Inputs.** Sign-off gives an input's reference register and its port
  register no common-path credit, so the hold delay that an input needs at
  FF is paid again at SS. The hold chains on the inputs were RVT and LVT
  buffers, which take 2.0 to 2.5 times their FF delay at SS: on
  ``req_source[30]`` six BUFx4 and a BUFx2 took 116 ps at FF and 283 ps at
  SS. Their SLVT twins have the same footprint and pins. In the router's
  session on the layout before the round, taking every chain of an input to
  SLVT moved ``req_vrf[3]`` from +21.5 to -5.1 ps of hold at FF and from
  +18.7 to +125.3 ps of setup at SS, and ``req_source[30]`` from +25.1 to
  -1.8 ps of hold and from +7.8 to +114.8 ps of setup (hold read with the
  flow's -5 ps input margin).
* **Result outputs.** Flat timing, in the router's timer, reads an output's
  hold against the late arrival of its reference register; sign-off reads
  it against the early one. The result port's registers sit about 45 ps
  before the reference register at FF, so the stricter reading failed
  (-27.8 ps in flat timing, -34.4 ps in the router) where sign-off passed
  (+31.0 ps). The flow had left the outputs out of hold repair.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Port round
     - Sign-off setup at SS
     - Sign-off hold at FF
     - Request inputs: setup / hold, worst
     - Flat timing
   * - ``top_full5`` (commit c93d92a)
     - none
     - +2.5 ps, ``req_source[30]``
     - +12.0 ps
     - +2.5 / +15.4 ps (window 23.1 ps)
     - setup +7.4 ps SS, hold **-27.8 ps** FF at ``res_valid``
   * - ``ports_slack1`` (commit 8409a9d)
     - every chain of the request inputs to SLVT (565 cells), hold repaired
       with SLVT cells alone; result outputs' hold repaired with a 3 ps margin
     - +8.1 ps, ``req_source[30]``
     - +12.0 ps
     - +8.1 / +30.9 ps (window 47.4 ps)
     - setup +9.5 ps SS, hold +9.6 ps FF
   * - ``ports2`` and ``ports3``
     - as ``ports_slack1``, the inputs' repair aimed 8 and 15 ps lower
     - not finished (stopped)
     - not finished
     - not measured
     - setup +10.1 and +9.8 ps SS, hold +9.6 ps FF
   * - ``ports_slack3`` (working tree after 8409a9d)
     - result outputs first; then each hold buffer of a request input's
       chain to SLVT while the input keeps its hold margin, no cell added
       (414 taken, 132 kept)
     - +9.9 ps, ``scan_in[8]``
     - +11.8 ps
     - +19.9 / +11.8 ps (window 35.8 ps; median 70.6 ps)
     - setup +9.8 ps SS, hold +9.6 ps FF
   * - ``ports_slack4`` (working tree)
     - as ``ports_slack3``, on the scan inputs too; the walk stops at their
       first inverter (415 taken)
     - +10.9 ps, ``scan_in[9]``
     - +11.8 ps
     - as above
     - setup +9.8 ps SS, hold +9.6 ps FF
   * - ``ports_slack5`` (commit 1617ca6)
     - the walk goes through buffers and inverters (418 taken, 138 kept)
     - **+17.3 ps**, ``scan_in[9]``
     - **+11.8 ps**, ``req_vrf[11]``
     - +19.9 / +11.8 ps
     - **PASS**: setup +9.8 ps SS, hold +9.6 ps FF

In ``ports_slack1`` the hold repair after the swap found 65 ends under its
aim (worst -13.5 ps in the router), resized 223 cells (139 BUFx2 into
HB2xp67) and added 163 SLVT hold cells, and left the request inputs with
+30.9 ps of hold or more in sign-off: most of the window went back to hold.
Lower aims for that repair (``ports2``, ``ports3``) changed flat timing by
less than 1 ps, so we stopped their sign-off runs and dropped the repair
for the inputs. The kept round swaps cells one at a time, from the port
towards the register, and takes a swap back when the input's hold at either
corner (with the flow's 8 ps of input margin in this round) falls under
the flow's 10 ps hold margin. The result outputs' round (131 SLVT hold cells
in all five builds) took them from -34.4 to +6.6 ps of hold in the router.

Sign-off on ``ports_slack5``
----------------------------

.. code-block:: text

   figures: period_ns=0.84 setup_slack_ns=0.01729 hold_slack_ns=0.011797
   setup/func/SS  0.017290  scan_in[9] to u_config.g_result[0].word[13]$_DFF_P_/SI
   setup/func/SS  0.018538  u_sequencer.g_capture[3].slot_q[4]$_DFF_P_/QN to u_sequencer.staged[41]$_DFF_P_/D
   hold/func/FF   0.011797  req_vrf[11] to u_ingress.in_vrf[11]$_DFF_P_/D
   output hold/func/FF   0.069574  res_tag[1]
   output setup/func/SS  0.120274  res_tag[11]
   hold_slack_shift_FF_ns 0.011797, setup_slack_shift_SS_ns 0.331524

Flat timing (``make check-flat-timing``):

.. code-block:: text

   PASS flat-timing mfib func slow: setup 9.8 ps (TNS 0.0), hold 26.7 ps (TNS 0.0)
   PASS flat-timing mfib func fast: setup 188.2 ps (TNS 0.0), hold 9.6 ps (TNS 0.0)

In flat timing the worst setup at SS is now inside the sequencer
(``u_sequencer.g_slot[44].u_slot.ready[3]`` to ``u_sequencer.staged[7]``)
and the worst hold at FF inside a partition (``u_bank3/u_issue.read_probe``
to ``u_bank3/u_queue.entry``). The result outputs read +13.0 ps of hold at FF
and +10.9 ps of setup at SS there; their setup pays about twice at SS what
their hold gains at FF, which is why their margin in the round is 3 ps.

Not done: the hold margins of the inputs in the router stay as the flow set
them, and the swap keeps at most each chain's own cells, so inputs whose
chains were short gain little. The partition was not changed.
