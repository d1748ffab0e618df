eco-trial-1: trial fixes in metal alone at both levels
=======================================================

Each level has a trial fix written as a changed specification paragraph, its
RTL apart from the release's (``eco/LEVEL/``), a test in a file of its own
that fails on the release RTL and passes on the trial's (Verification, Trial
ECO tests), and an ECO script that wires the fix from the spares of the
release's routed database (Specification, Spare cells and metal-only ECOs).
``make eco-trial-LEVEL`` synthesizes the trial RTL, runs the ECO stage on
``build/LEVEL/final.odb`` and writes the ECO'd database, DEF, netlist, SPEF
and GDS under ``build/eco/LEVEL``. ``make signoff-eco-LEVEL`` judges it with
``signoff/LEVEL_eco.toml``: the locked limits, the trial's design file,
``files.synth`` set to the trial's own synthesis, and ``[frozen]`` against
the release's final DEF, keeping ``base_layers``, ``pins`` and ``outline``,
with no ``except``.

Partition: parity status read
-----------------------------

A sticky parity-error flag per bank, set by a response with
``resp_parity_error``, read and cleared by configuration operation 5 on
``resp_data`` bit 0 (``eco/mfib_bank/specification.rst``; the script's
design is in run record eco-trial-bank-1). The ECO stage ran in the release
clone on the partition of commit 6387f12 at ``THREADS=8``, with the script of
commit fe80e05, and again in the clean clones of commits 2bbe817 and
0604042 (release 1.3) at ``THREADS=4`` (``make THREADS=4
signoff-eco-mfib_bank``), whose partition is the same layout: the same
spares, distances and figures, and an ECO'd DEF that is the same file in
both clones. The figures below hold for all three runs.

.. list-table::
   :header-rows: 1

   * - Label
     - Kind
     - Spare
     - Nearest and farthest pin it joins (um)
   * - ``op2_and_op0``
     - NOR2
     - ``spare_g003_nor2_1``
     - 64.6, 72.7
   * - ``not_status_op``
     - NAND2
     - ``spare_g003_nand2_0``
     - 66.0, 71.1
   * - ``status_read``
     - NOR2
     - ``spare_g003_nor2_0``
     - 57.1, 58.0
   * - ``rst_drive``
     - BUF
     - ``spare_g005_buf2``
     - 10.1, 18.2
   * - ``hold_or_reset``
     - AOI21
     - ``spare_g003_aoi21``
     - 5.8, 5.8
   * - ``parity_next``
     - AO22
     - ``spare_g003_ao22``
     - 57.2, 59.6
   * - ``u_result.parity_seen``
     - FLOP
     - ``spare_g003_flop_0``
     - 1.1, 65.7
   * - ``keep_or_status``
     - NAND2
     - ``spare_g003_nand2_1``
     - 5.3, 5.3
   * - ``resp_data_0_next_n``
     - OAI21
     - ``spare_g003_oai21``
     - 18.4, 18.4
   * - ``resp_data_0_next``
     - INV
     - ``spare_g003_inv2_0``
     - 19.5, 19.5

The group stands beside ``u_result.resp_data[0]``, so the decode's wires
from the held ``cfg_op`` registers at the pins run about 60 to 70 um. The
flop takes the leaf of the bank's reset register (``clk:rst$_DFF_P_``),
which is on the ungated clock. The reset reaches two gates through a spare
buffer beside its register: taken straight from its QN, the two new loads
had cut the root gate enable's setup from +53 to +8.8 ps at SS in the
router's timing.

Its whole sign-off run in the release clone of release 1.3 (``make
THREADS=4 signoff-eco-mfib_bank``, ``build/signoff/mfib_bank_eco``) gave
SIGNOFF PASS with 30 checks passing (``record`` compared 28 figures with
those recorded by the first run). The first run (``signoff run
signoff/mfib_bank_eco.toml -j 8 --record`` in the first release clone,
which recorded the figures)::

    PASS  frozen       3 of 3 items passed, 59 s
    PASS  electrical   13 of 13 items passed, 65 s
    PASS  slack        33 of 33 items passed, 66 s
    PASS  clocks       10 of 10 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  rtl          7 of 7 items passed, 349 s
    PASS  gatesim      24 of 24 items passed, 466 s
    SIGNOFF PASS mfib_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release
     - Trial ECO
   * - Cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0 (frozen check)
   * - Nets rerouted
     - none
     - 22 (frozen check)
   * - Setup at SS, sign-off
     - +55.1 ps
     - +55.1 ps
   * - Hold, sign-off
     - +9.6 ps at FF
     - +3.6 ps at FF
   * - Hold at SS, sign-off
     - +32.2 ps
     - +13.4 ps, ``u_result.compare_slot[4]`` to ``rst/SI``
   * - Router's timing, setup SS, hold SS, hold FF
     - +54.9, +33.1, +10.5 ps
     - +54.5, +15.4, +4.5 ps
   * - Clock slew at a register, TT
     - 52.4 ps
     - 55.5 ps at ``spare_g003_flop_0``
   * - Synthesized cells
     - 10,006
     - 10,077 (the trial RTL)

The fix costs the partition's hold: the spare flop's clock pin moved onto
the reset register's leaf, whose rerouted wire comes later, and the reset
register's scan input and the hold buffers into it lose 6 ps at FF. The
trial passes with +3.6 ps, under the 5 ps aim that the release keeps. Its
own test passes on the ECO'd netlist (``make eco-gatesim-mfib_bank``), and
the locked testbench passes on it in the run's ``gatesim``.

Top: result credit count that stops at 127
------------------------------------------

The 7-bit result credit count wraps at 128 credits; the trial stops it at
127 (``eco/mfib/specification.rst``). The script takes seven gates of one
group for the decode of the count against 125 and the flop beside
``u_sequencer.result_credits``, four ``BUFx4`` for the 390 um run to the
last credit relay (one beside the count and three from band groups at
points near 300, 420 and 530 um), an AO22 at ``u_egress.credit_pulse``, and
the ECO stage adds a ``BUFx2`` on the moved flop's scan chain. That is
thirteen gates and a flop from five groups.

The ECO stage ran in the release clone of release 1.3 (commit 0604042) at
``THREADS=4`` (``make THREADS=4 eco-trial-mfib``), on the release's routed
top:

.. list-table::
   :header-rows: 1

   * - Label
     - Kind
     - Spare
     - Nearest and farthest pin it joins (um)
   * - ``credit_six``, ``credit_four``
     - NOR2
     - ``spare_g064_nor2_1``, ``spare_g064_nor2_0``
     - 14.2, 17.0; 13.6, 18.0
   * - ``credit_upper``, ``credit_lower``
     - NAND2
     - ``spare_g064_nand2_1``, ``spare_g064_nand2_0``
     - spares only
   * - ``credit_and``, ``credit_two``
     - INV
     - ``spare_g064_inv2_0``, ``spare_g064_inv2_1``
     - spares only; 15.7, 19.4
   * - ``credit_test``
     - AOI21
     - ``spare_g064_aoi21``
     - 13.6, 16.5
   * - ``credit_full``
     - FLOP
     - ``spare_g064_flop_1``
     - 0.8, 15.9
   * - ``credit_drive``, ``credit_repeat_1`` to ``_3``
     - BUFx4
     - ``spare_g064_buf4``, ``spare_g007_buf4``, ``spare_g012_buf4``,
       ``spare_g015_buf4``
     - spares only (the run along the band)
   * - ``pulse_gate``
     - AO22
     - ``spare_g017_ao22``
     - 11.5, 12.0
   * - the moved flop's scan chain
     - BUFx2
     - ``spare_g064_buf2``
     - 7.3, 7.3

"Spares only" marks a spare whose nets join only other spares. The flop's
clock is the leaf of ``u_sequencer.result_credits``. The router's timing of
the whole top read the same before and after the fix: setup +8.3 ps at SS,
hold +30.7 ps at SS and +9.7 ps at FF (``eco_timing.txt``).

Its whole sign-off run (``signoff run signoff/mfib_eco.toml -j 6 -D
bank_views=build/mfib_bank/views --record``, ``build/signoff/mfib_eco`` of
the release clone, the first whole run of this configuration, which
records its figures)::

    PASS  frozen       3 of 3 items passed, 358 s
    PASS  equiv        6 of 6 items passed, 539 s
    PASS  electrical   13 of 13 items passed, 674 s
    PASS  slack        36 of 36 items passed, 682 s
    PASS  rtl          7 of 7 items passed, 1260 s
    PASS  gatesim      24 of 24 items passed, 2923 s
    PASS  clocks       16 of 16 items passed, 3317 s
    PASS  mutants      2 of 2 items passed, 4375 s
    PASS  drc          3 of 3 items passed, 5116 s
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mfib_eco: 31 passed; not applicable: antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Trial ECO
   * - Cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0 (frozen check)
   * - Nets rerouted
     - none
     - 30 (frozen check)
   * - Setup at SS, sign-off
     - +20.0 ps
     - +20.0 ps (the same path)
   * - Hold at FF, sign-off
     - +12.2 ps
     - +11.6 ps, ``req_group[31]`` into the ingress register
   * - Port registers from the mean, clock slew at TT
     - 38.3 ps, 47.4 ps
     - 38.3 ps, 47.4 ps
   * - Synthesized cells
     - 58,468
     - 58,118 (the trial RTL)

The trial's own test passes on the ECO'd netlist with the release's routed
partitions (``make eco-gatesim-mfib`` in the release clone), and the locked
testbench on it in the run's ``gatesim``.

Earlier runs of this trial: on the layout of commit c2e3f6c the ECO stage
took the same spares, and a partial sign-off run (``top_eco2``) passed
``structure``, ``placement`` and ``frozen`` before it was stopped; on an
earlier layout with spares (commit bdcac65, ``top_eco1``), ``frozen``,
``equiv``, ``rtl``, ``structure`` and ``placement`` had passed. A first whole
run in the release clone of commit 0604042 without ``--record`` was stopped
after 15 minutes, since ``runs/signoff.csv`` held no row for this
configuration and its ``record`` check would have failed.
