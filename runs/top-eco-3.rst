top-eco-3: setup-starved inputs and long band runs in the top's ECO stage
=========================================================================

The first release run of release 1.4 (commit 30473be, clone ``rel14``)
rebuilt both levels with the four RTL mends. The partition passed every
check but ``record`` (its setup moved from +55.1 to +74.8 ps). The top's
recording run (``signoff run signoff/mfib.toml --only
bench,size,placement,routing,power,slack --record``) failed ``slack``::

    FAIL  slack        35 of 36 items passed, 450 s
            fail setup/func/SS: -0.001448 ns (at least 0), scan_in[8] to spare_g000_flop_0/SI; 1 of 26425 endpoints miss, by 0.001448 ns in all

The second worst path was the reset's run from ``rst`` in the head to the
result port's clock gate at the east end, +1.2 ps. The layout of release
1.3 was rebuilt from commit 0604042 for comparison (clone ``rel13``, byte
for byte the release's figures: setup +20.0 ps, hold +12.2 ps), and read
+55.3 and +27.6 ps on the same two paths.

Causes
------

* **scan_in[8].** The chain's first flop is a spare flop of group 0, on a
  leaf 98 ps ahead of the input's reference register at SS. The input's hold
  chain of seven BUFx4 and a BUFx2, all RVT, took 331 ps at SS. The ECO
  stage's port chain round takes a hold buffer to SLVT only while the input's
  hold stays at the flow's 10 ps margin on the stricter reading (8 ps below
  the plain one). Sign-off read +13.1 ps of hold at FF, so no buffer went.
  In release 1.3 three of the chain's buffers had gone to SLVT, and the round
  took 498 buffers in all against 255 here.
* **Reset run.** The run is 22 SLVT inverters over 910 um, mostly on M6.
  The router read it at +32.5 ps (+56.2 ps in release 1.3) and sign-off at
  +1.2 ps (+27.6 ps). The router's extraction leaves out the via stacks that
  each repeater needs, and the ECO stage's rounds aim at 25 ps above the
  router's reading, so they never touched the path.

Fixes
-----

Both are in ``flow/eco.tcl`` (commit ac6a88a):

* The port chain round reads each input's setup first. An input whose setup
  is under ``port_chain_setup_floor`` (5 ps) takes buffers to SLVT while its
  hold stays at zero or more on the stricter reading, until its setup is
  back at the floor. Inputs whose setup is false in ``func`` (the partitions'
  scan inputs) have no setup path and keep the old rule.
* A round, BAND RUNS, times the drivers of every net that spans more than
  ``band_run_span`` (35 um) 10% later and repairs on the routed database with
  the usual margins. On this layout that was 14,352 drivers.

Builds
------

Each build is the top flow from the floorplan at ``THREADS=8`` on the routed
partition of commit 30473be, judged by ``signoff run signoff/mfib.toml --only
slack``.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup, worst
     - Reset run
     - ``scan_in[8]``, setup / hold
     - Hold, worst
     - Buffers to SLVT
   * - release 1.3 layout (``rel13``)
     - +20.0 ps
     - +27.6 ps
     - +55.3 / +12.3 ps
     - +12.2 ps
     - 498
   * - commit 30473be (``rel14``)
     - **-1.4 ps**, ``scan_in[8]``
     - +1.2 ps
     - -1.4 / +13.1 ps
     - +10.5 ps
     - 255
   * - port chain rule (``devA``)
     - +1.2 ps, reset run
     - +1.2 ps
     - +18.5 / +6.9 ps
     - +6.9 ps, ``scan_in[8]``
     - 256
   * - port chain rule and band runs (``devAB``, kept)
     - +7.2 ps, ``req_group[11]``
     - +8.2 ps
     - +16.9 / +7.2 ps
     - +7.2 ps, ``scan_in[8]``
     - 265

The kept build misses the 8 ps setup aim by 0.8 ps on the request inputs,
whose window between hold at FF and setup at SS is the narrowest of the top.
In ``rel14`` the same inputs read +8.8 ps, so the band runs' round cost them
1.5 ps. Not tried: a setup floor at the flow's full 10 ps margin, which would
give the request inputs more setup for less hold. The release run that
follows judges the kept flow in full (run record release-1.4).
