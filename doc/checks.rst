Own checks
==========

The sign-off command covers function, timing, layout and the decks. A few
targets of the specification lie outside it, and we check them with short
scripts of our own. Each reads what the flow has left in ``build/``, builds
nothing and ends with one ``PASS`` or ``FAIL`` line that carries its figure.
A missing file, an unread line or a simulator that stops early is a failure.

``make own-checks`` runs them all, and ``make own-checks-test`` runs each
one on a bad input that it must fail. The simulator's commands stand in
``tools/checks.mk``, ``tools/scan_shift.sh`` and ``tools/xcheck.sh``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Target
     - Script
     - What it checks
   * - ``check-slvt-LEVEL``
     - ``scripts/vt_share.py``
     - SLVT cells as a share of the level's own standard cells, at most 35%.
       Macros and partitions have no flavour and are left out.
   * - ``check-gating-LEVEL``
     - ``scripts/gated_flops.py``
     - Flops whose clock pin is driven from an ICG cell through buffers and
       inverters only, at least 92% of the level's flops.
   * - ``check-utilization``
     - ``scripts/def_figures.py``
     - The partition's cells, taps and macros over its core (the box of its
       rows) after the scan swap, 54% within one point. The placed and
       routed figures are reported, with fill and decap cells left out.
   * - ``check-channels``
     - ``scripts/def_figures.py``
     - The gaps between partitions that stand side by side in the top's DEF,
       at most 12 um.
   * - ``check-scan-LEVEL``
     - ``scripts/scan_chains.py``, ``tb/mfib_scan_tb.sv``
     - Every chain is traced from ``scan_out`` back to its ``scan_in``, then
       the netlist is simulated with the kit's cell models and
       ``-nospecify``, with ``scan_en`` = 1 and ``test_mode`` = 1. Random
       bits go in at each ``scan_in``, and after the chain's length each one
       must come out at ``scan_out``, inverted when the chain has an odd
       number of inversions (SDFH has only QN). The top takes the
       partition's netlist for its four ``mfib_bank`` instances.
   * - ``check-x-reset``
     - ``tb/mfib_xcheck_tb.sv``
     - The top RTL in four states from power-up, with idle inputs.
       ``rst_n`` is held for 64 ``clk`` and 8 ``pclk`` periods and
       ``presetn`` for 4 ``pclk`` periods, their minimum lengths. After
       both have ended, ``req_ready`` and ``res_valid`` must be 0 or 1 for
       400 ``clk`` cycles and ``pready`` and ``pslverr`` for 40 ``pclk``
       cycles.
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl``
     - The routed top's netlist with each partition copy's netlist and
       parasitics (``read_spef -path u_bankN``), setup and hold at SS and
       FF in the mode of ``MODE`` (``func`` unless set).

The netlist of a level is its ``final.v`` where one exists, else its
``6_scan_stitch.v``.

Bad inputs
----------

Each generator under ``tests/cases/`` writes a broken copy into
``build/tests/``, and the test target passes only if the check fails on it.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Target
     - Case
     - Fault
   * - ``check-slvt-test``
     - ``slvt_netlist.py``
     - every cell of the partition turned to SLVT
   * - ``check-gating-test``
     - ``ungated_netlist.py``
     - every flop clocked straight from ``clk``
   * - ``check-utilization-test``
     - ``bad_def.py crowded``
     - rows of the upper half of the core removed
   * - ``check-channels-test``
     - ``bad_def.py wide``
     - ``u_bank3`` moved 10 um east
   * - ``check-scan-test``
     - ``scan_break.py``
     - scan enable of one flop in the middle of the netlist tied low
   * - ``check-x-reset-test``
     - ``unreset_pslverr.py``
     - the APB bridge's reset of ``pslverr`` left out

Results
-------

We ran the checks on the partition's routed netlist and DEF and on the top's
scan-stitched netlist and DEF, as they stood in ``build/`` at the time.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Input
     - Result
   * - SLVT share, partition
     - ``mfib_bank/final.v``
     - PASS, 3.4% of 16,380 cells
   * - SLVT share, top
     - ``mfib/6_scan_stitch.v``
     - PASS, 18.1% of 89,158 cells
   * - Flops behind clock gates, partition
     - ``mfib_bank/final.v``
     - PASS, 99.8% of 3,553 flops (6 on the ungated clock)
   * - Flops behind clock gates, top
     - ``mfib/6_scan_stitch.v``
     - PASS, 98.6% of 10,279 flops (146 on a port clock)
   * - Partition utilization
     - ``mfib_bank`` DEFs
     - PASS, 54.0% after the scan swap, 54.6% placed, 56.0% routed
   * - Channels between partitions
     - ``mfib/6_scan_stitch.def``
     - PASS, three channels of 4.158 um
   * - Scan shift, partition
     - ``mfib_bank/final.v``
     - PASS, chains of 1,776 and 1,777 flops, 403 bits compared
   * - Scan shift, top
     - ``mfib/6_scan_stitch.v`` with ``mfib_bank/final.v``
     - PASS, 12 chains of 24,491 flops in all, 18,205 bits compared
   * - Control outputs after reset
     - RTL
     - PASS, no unknown value
   * - Flat timing
     - routed top and partitions (commit 582b79f)
     - FAIL, setup -80.8 ps at SS (TNS -6.5 ns), hold -24.7 ps at FF
       (TNS -0.60 ns)

The scan shift also passed on the partition's ``6_scan_stitch.v``. Each of
the six bad inputs failed its check. The flat timing script has no bad input
of its own: it fails on the routed top itself. Its first version read the
constraints before the tree counted as built, so the port budgets counted
from an ideal clock and it read -1,309 ps at the result outputs; it now reads
them again with the parasitics in place. The scan shift on the routed top
(commit 582b79f) passed through all 12 chains (24,491 flops, 18,205 bits
compared) once the chain trace took the ``CKINVDC`` inverters that repair
put on a chain; the SLVT share (14.6%), gated flops (97.6%) and channels
(4.16 um) of the routed top pass as well.

Power ratios
------------

The ratios of standard-cell power at idle and at quarter load to full load
are not measured: the routed top exists (commit 582b79f), but the gate-level
activity runs below were not made. The method is as follows:

* The testbench's ``workload``, ``quarter`` and ``idle`` runs are simulated
  on the routed netlist of the top with the partitions' routed netlists
  inside, and each writes a VCD of a window after its warm-up.
* Each VCD is read into a timing session at TT with the top's and the
  partitions' parasitics (``read_vcd -scope``), and ``report_power`` gives
  the power of the standard cells alone, with macros left out.
* Idle over full load must be at most 15%, and quarter load over full load at
  most 40%.
