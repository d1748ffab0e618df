Heiferix-MFIB integration notes
===============================

Each pipe gets its own copy of Heiferix-MFIB, a hardened block that holds the
head and four copies of the bank partition ``mfib_bank``. It sits as a strip
of 1,196.75 x 149.31 um (8:1) between the pipe's unicast FIB and its flow
counters. Requests, APB, clocks, resets and test enter on the west edge, and
results leave on the east edge toward the replication engine. The long edges have no pins.

The ports and registers are specified in the Interface specification, and
the block's design and the derivation of its sizes in the Specification.

Every figure of the layout below is read from a file that ``make handoff``
writes, named in the table or paragraph, or marked with the run that gave
it. The figures are from the release run of release 1.4, commit 5cd30c7,
which ran sign-off on both levels and then the hand-off. Release 1.4 lays
out the design of release 1.3 again from its RTL, with four mends of faults
against the Interface specification, the ECO stage's rounds for
setup-starved inputs and long band runs, the clock tap of the east port
registers aimed at the ingress registers' mean, and the spare flop at the
head of a scan chain on its register's leaf. It keeps release 1.3's
outline and budgets, and every figure of the layout below was read again
from that run, the pin spans included. A figure that names ``bank_full8`` or
``top_full5`` is from the layout of commit c93d92a and was not read again.

Outline and pins
----------------

The strip is 1,196.748 x 149.31 um and the partition 219.996 x 118.26 um
(``SIZE`` of each level's LEF). ``build/handoff/LEVEL/pins.txt``
lists every pin group with its edge, count, span and layers, from the LEF.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 25 25

   * - Pins
     - Edge
     - Count
     - Span (um)
     - Layers
   * - Request (``req_*`` but ``req_ready``) and ``req_ready``
     - west
     - 106
     - y = 57.74 to 91.92
     - M4, M6
   * - APB (``p*`` but ``pclk`` and ``presetn``)
     - west
     - 85
     - y = 46.96 to 101.65
     - M4, M6
   * - ``pclk``, ``presetn``, ``rst_n``
     - west
     - 3
     - y = 48.91 to 50.12
     - M4, M6
   * - ``clk``
     - west
     - 1
     - y = 16.08, the band's height
     - M6
   * - Test (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``)
     - west
     - 26
     - y = 46.09 to 101.52
     - M4, M6
   * - Result (``res_*``) and ``res_credit``
     - east
     - 54
     - y = 25.64 to 28.94
     - M4, M6
   * - ``VDD``, ``VSS``
     - face
     - 111 and 112
     - M9 straps over the whole strip
     - M9

That is 221 signal pins on the west edge and 54 on the east edge. No pin
stands on the north or south edge. The ``clk`` pin is at the band's height
because the clock trunk starts there, and its wire crosses the south filter
row on M6.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1.190 GHz
     - Core clock, 0.840 ns. Uncertainty 25 ps for setup and 8 ps for hold.
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous to ``clk``.

* Both clocks must run while either reset is asserted, because every flop
  has a synchronous reset and every clock gate opens during reset.
* In scan shift both clocks run at 100 MHz.
* The block's tree is built inside it, from its clock pin to every register,
  and the partitions' trees are balanced into it. The chip drives each clock
  pin as a plain input.
* The insertion delay of ``clk``, from the pin to the mean arrival at the
  registers with the SDC's BUFx4 driving the pin, is 1,055.1 ps at SS and
  631.5 ps at FF. That of ``pclk`` is 248.6 ps at SS and 143.6 ps at FF.
  The chip's tree must allow for it at the ports of the core domain,
  because the block's budgets count from the mean arrival (see `Port
  budgets`_). These figures are the last lines of
  ``build/handoff/mfib/abstract_ports.txt``.

Port budgets
~~~~~~~~~~~~

Budgets are the time that the outside takes of the period, counted from the
mean clock arrival at the block's registers, as the SDC of each mode writes
them against a reference register. An input budget of 340 ps thus leaves the
block 500 ps less the uncertainty. The backward signal of each link takes its
direction's figure.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Ports
     - Clock
     - Budget outside the block
   * - Request inputs and ``res_credit``
     - ``clk``
     - 340 ps, hold 0
   * - Result outputs and ``req_ready``
     - ``clk``
     - 420 ps, hold 0
   * - APB inputs and outputs
     - ``pclk``
     - 5 ns each way
   * - ``scan_in[10:0]``, ``scan_out[10:0]``, ``scan_en``, ``test_mode`` (``func``)
     - ``clk``
     - as the request and result ports
   * - ``scan_in[11]``, ``scan_out[11]`` (``func``)
     - ``pclk``
     - as the APB ports

Every input and output of the core domain is registered at the port, and
the registers on port paths must stand within 42 ps of the mean arrival at
every corner. Sign-off's clock check in the release run of release 1.4,
commit 5cd30c7, reads 20.8 ps at SS, at ``spare_g000_flop_0``, the first
flop of the ``scan_in[8]`` chain, and 29.1 ps at TT and 35.5 ps at FF, at
``u_egress.credit_port``, over the 166 port registers.
The partition chains'
``scan_in[7:0]`` and ``scan_out[7:0]`` have no setup check in ``func``,
since they are timed in ``shift`` (see Constraints).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - Notes
   * - ``rst_n``
     - 64 ``clk`` periods and 8 ``pclk`` periods
     - Core reset, active low. ``req_ready`` rises no earlier than 4
       ``clk`` edges after ``rst_n`` is sampled high, and
       ``STATUS.CORE_RESET`` reads 0 at most 4 ``pclk`` periods after it
       rises.
   * - ``presetn``
     - 4 ``pclk`` periods
     - APB reset, active low. The first access (``psel`` rising) comes no
       earlier than the fourth rising edge of ``pclk`` at which
       ``presetn`` is high.

* Both resets may be asserted and released at any time, because the block
  takes each through its own synchronizer. What each reset does alone is in
  Interface, Clocks and resets.
* ``rst_n`` is also the reset of the result link, so it must reset the
  receiver's input side too.
* After ``rst_n`` rises, software waits until ``STATUS.CORE_RESET`` reads 0
  before it accesses a core register.

Request link
------------

A plain valid and ready link. ``req_valid`` may fall before the request is
taken, and the request fields need only be valid in a clock in which
``req_valid`` is high. A request is taken in each clock in which ``req_valid``
and ``req_ready`` are high. ``req_ready`` comes from a flop and is low during
reset and while the memory BIST runs.

Result link
-----------

The block sends results in request order and only against credits it has
received (see Interface, Result interface). The receiver must keep three
rules:

* its input side is reset by ``rst_n``,
* it sends its first ``res_credit`` pulse no earlier than 16 ``clk``
  periods after the first ``clk`` edge at which ``rst_n`` is sampled high,
  and then one pulse for each free buffer,
* it has at least 9 result buffers for one result a clock, which assumes that
  it returns each buffer's credit in the clock after the result arrives.

Credits pulsed while ``rst_n`` is low, or earlier than the second rule
allows, can be lost, and the link then runs with fewer buffers than the
receiver has. With fewer than 9 buffers the link is correct but slower.

Latency at ``clk`` is 27 clocks by the plan for a lookup of two probes at the
farthest bank with no contention, from the accepting edge to the edge that
loads the result register (Specification, Cycle budget). The bench's
``latency`` run measures 26 and a probe round trip of 9 clocks.

Software
--------

Software reaches the block over a 32-bit APB. Memory operations go through
the DATA registers and ``COMMAND`` (see Interface, Registers and Commands).

Bring-up
~~~~~~~~

1. Release both resets and wait for ``STATUS.CORE_RESET`` = 0.
2. Write 1 to ``BIST_CTRL`` and poll ``BIST_STATUS`` until done is set. The
   fail bits must read 0. The BIST writes 0 to every word of every memory, so
   this is also how the table, the filters and the aging bits are
   initialized. SRAM contents are unknown after power-up, and no reset
   changes them.
3. Program ``GROUP_LEN_LO``/``GROUP_LEN_HI`` and
   ``SOURCE_LEN_LO``/``SOURCE_LEN_HI``, with the longest length at the lowest
   index. The block does not check the order.
4. Install entries and filter bits as below, then start sending requests.

The BIST drains the lookups in flight before it starts, and they need result
credits to leave. A BIST started while the receiver grants no credits waits.
A BIST cut short by ``rst_n`` must be started again.

Table entries
~~~~~~~~~~~~~

* Compute the entry's bank and bucket with the hash matrices (see Interface,
  Hash functions). An entry written at any other bank or bucket is never
  found.
* Choose a free way in that bucket. The block does not report a full bucket,
  so software keeps its own copy of the table.
* Build the 128-bit entry with even parity (see Interface, Table entries),
  write it to DATA0 to DATA3 and write ``COMMAND`` with ``TABLE_WRITE``, the
  bank, the bucket and the way.
* Set the entry's filter bits in the filter of its candidate index with
  ``FILTER_READ`` and ``FILTER_WRITE``. The filters do not count, so software
  keeps a count per bit to know when a bit may be cleared.

Install in the order in which a lookup needs things, and remove in the
reverse order, to avoid transient misses:

* a new group: its group entry, then its group filter bits,
* a new (S,G) under a group: the (S,G) entry, then its source filter bits,
  then the group entry again with the candidate's bit set in ``smask``.

A lookup that meets a change sees the old or the new state (see Interface,
Ordering).

Aging scan
~~~~~~~~~~

For each bank and each aging word 0 to 63:

1. ``AGING_READ`` the word into DATA1 and DATA0.
2. Write the bits that read as 1 back into DATA1 and DATA0 and run
   ``AGING_CLEAR``, which clears those bits.

An entry whose hit bit stays 0 over a scan period has decided no lookup in
that period. A group entry's bits are set only by lookups that resolve as
(\*,G), so a group whose traffic all matches its (S,G) entries looks idle.
Software must not age out a group entry while (S,G) entries under it are in
use. The RPF-fail bit reports that at least one such lookup failed its RPF
check.

Test
----

Scan chains
~~~~~~~~~~~

Every flop is a scan flop on one of 12 chains, with all scan pins on the west
edge. Chain lengths are those that ``scripts/scan_chains.py`` traces in the
final netlists (``make check-scan-mfib`` prints them).

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Chain
     - Clock
     - Flops
     - Path
   * - ``scan_in[2b+c]`` to ``scan_out[2b+c]``, b = 0 to 3, c = 0 and 1
     - ``clk``
     - 1,844 each
     - along the band to bank b's ``scan_in[c]`` and back from its
       ``scan_out[c]``
   * - ``scan_in[8]`` to ``scan_out[8]``, and 9 and 10
     - ``clk``
     - 3,846, 3,847 and 3,846
     - head, split by x
   * - ``scan_in[11]`` to ``scan_out[11]``
     - ``pclk``
     - 210
     - APB bridge

Together the chains hold 26,501 flops, the spare flops among them. The
longest takes 3,847 shift clocks, 38.5 us at 100 MHz. The scan flop has only an inverted output, so
every chain holds inversions. The trace prints each chain's count, from
which the tester takes the polarity of its patterns.

Shift mode
~~~~~~~~~~

* Set ``test_mode`` = 1 and ``scan_en`` = 1, and run both clocks at 100 MHz
  (10 ns). ``scan_en`` opens every clock gate, and ``test_mode`` holds every
  SRAM enable low, so scan does not disturb the memories and does not test
  them.
* The tester's budget is 40% of the shift period at every port each way
  (4 ns before and after the edge), counted from the mean clock arrival as
  in ``func``, with hold at 0. ``scan_in[11]`` and ``scan_out[11]`` are timed
  on ``pclk``, the rest on ``clk``. The shift SDC of the hand-off holds these
  figures.
* Hold ``scan_en`` and ``test_mode`` low in functional operation.

Memory BIST
~~~~~~~~~~~

The memories are tested by a March BIST in the head and one in each
partition, covering all 61 macros, started over APB.

.. list-table::
   :header-rows: 1
   :widths: 15 20 10 55

   * - Address
     - Register
     - Access
     - Bits
   * - 0x054
     - ``BIST_CTRL``
     - WO
     - bit 0: 1 starts the BIST. Reads as 0.
   * - 0x058
     - ``BIST_STATUS``
     - RO
     - bit 0 busy, bit 1 done, bit 2 fail, bits 7:3 fail of the head,
       bank 0, bank 1, bank 2 and bank 3. Reset 0.

* A start drops ``req_ready``, waits until no lookup is in flight, tests
  every macro and writes 0 to every word. Then busy clears and done sets.
* The run time from the last result leaving to done is under 4,000 ``clk``
  periods by the Interface specification. The bench measures 2,622 clocks
  with its polling (``FIGURE bist_clocks`` of the ``bist`` run, run
  ``bank_full8``).
* The BIST passed in sign-off's gate-level runs on the synthesized and
  final netlists of both levels (24 of 24 at each level, ``bank_full8`` and
  ``top_full5``).

Power
-----

* One supply, VDD and VSS, with no power domains or switches.
* The block's supply pins are its M9 straps, 1.6 um wide at a pitch of
  10.8 um for a VDD and VSS pair, over the whole strip. M9 and M8 carry
  power only.
* The block expects bumps on a 50 um grid, VDD and VSS alternating in a
  checkerboard, each a 16 um square pad that lands on M9 straps of its own
  net. In the release run of release 1.4 that is 24 columns by 3 rows, 36
  bumps a rail centred on the strip, which the grid stage writes to
  ``build/mfib/mfib.bumps.toml`` as the IR check's feed points.
* The block's IR budget assumes that feed. Drops outside the block, in the
  bumps and above, are the chip's.
* Power at each load, the macros' enable rates and the static drop of each
  rail are in the Power and IR notes. At full load the block draws 100.9 mW
  at TT with the macros at the specification's figures, an estimate.

Partitions
----------

The four partitions are placed by ``flow/mfib/floorplan.tcl`` from the
partition's abstract, so they follow its size.

* All four stand at R0 in a row along the north edge, flush with it, on top
  of the band. None is mirrored, so every copy has the same clock tree and
  pin order.
* Their pitch is a whole number of M5 tracks and sites (0.432 um), so that
  their M5 pins stay on the top's tracks. ``u_bank0`` is at x = 304.128 um,
  the pitch is 224.208 um and y = 31.05 um, which leaves channels of
  4.212 um.
* A channel holds no logic and is at most 12 um wide.
* The partition routes to M6. Its LEF closes every layer up to M6 over its
  outline, and the top sends no signal over it, though M7 stays free there.
  Its supply pins are its M6 straps, which the top's M7 straps join.
* Its 232 signal pins are on its south edge on M5, placed over the band
  wires that they connect to.

Hand-off views
--------------

``make handoff`` writes the views of both levels under
``build/handoff/LEVEL/`` from the final databases that the flow left in
``build/``. It builds nothing else, and a missing database fails it, so it
never starts the top's routing again. ``make signoff`` runs it last.
``build/handoff/manifest.tsv`` names each file with the stage that wrote it,
the database it was read from, its size and its SHA-256, and the commit (with
a count of local changes, if any). None of these files is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - How it is made
   * - ``LEVEL.gds``
     - The final DEF merged with the kit's cell GDS by KLayout. The top
       merges the partition's own GDS under its abstract. The kit's SRAM
       stand-ins have no layout, so their cells are empty.
   * - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database,
       in the slow view's session. The top's supply pins are its M9 straps,
       made pins in that session only.
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model`` at SS, TT and FF, each corner in a session of
       its own with the final SPEF and a copy of the functional constraints
       without the driving cells. The top reads the partition's handed-off
       view of the same corner.
   * - ``LEVEL.v``
     - The final netlist with scan stitched, without taps and fill, written
       before extraction.
   * - ``LEVEL.spef``
     - Parasitics extracted from the final database.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The committed constraints of each mode, read on the final database with
       the tree built at SS and FF and written out again, so that each
       budget names its reference register and the file needs no helper.
   * - ``pins.txt``
     - Pin groups by edge, from the LEF.

The views of the partition are the same as those the top was built with
(equal checksums of the LEF and the three Liberty views in the release run
of release 1.4). The macros' Liberty views are typical only, so every figure
that the Liberty abstracts give through a macro is an estimate.

Abstract against the routed top
-------------------------------

``make handoff-compare`` times 14 port paths, setup and hold, in the routed
top (final netlist, SPEF, partition views) and in its abstract alone, at SS
and FF, with the committed constraints. Both take their budgets from the
clock pins, since the abstract has no registers whose mean arrival could
stand in, so the slacks below include the insertion delay and are far from
those that sign-off reads. Only the difference matters here. The routed top
times its partitions by their abstracts too, so the comparison covers the
top's own paths. The script
fails on a report that it cannot read, and ``make handoff-compare-test``
sees it fail on a report that has lost a slack line.

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 14 14 14

   * - Port
     - Corner
     - Setup, routed (ps)
     - Setup, abstract less routed
     - Hold, routed (ps)
     - Hold, abstract less routed
   * - ``req_valid``
     - SS
     - 1,202.9
     - +8.7
     - -930.3
     - -10.5
   * - ``req_group[31]``
     - SS
     - 1,167.5
     - +9.5
     - -908.6
     - -11.0
   * - ``res_credit``
     - SS
     - 1,217.2
     - +9.2
     - -937.7
     - -10.8
   * - ``res_valid``
     - SS
     - -1,010.2
     - -12.1
     - 1,216.8
     - +8.9
   * - ``res_pointer[0]``
     - SS
     - -1,008.0
     - -12.2
     - 1,212.9
     - +8.8
   * - ``psel``
     - SS
     - 4,287.1
     - -13.9
     - -48.1
     - +10.5
   * - ``prdata[0]``
     - SS
     - 4,431.6
     - +0.2
     - 446.5
     - -0.2
   * - ``scan_in[8]``
     - SS
     - 1,163.2
     - +8.9
     - -903.0
     - -10.6
   * - ``req_valid``
     - FF
     - 926.9
     - +4.9
     - -570.6
     - -6.0
   * - ``res_valid``
     - FF
     - -405.8
     - -7.2
     - 694.8
     - +5.1
   * - ``psel``
     - FF
     - 4,656.8
     - -7.5
     - -45.1
     - +6.5
   * - ``scan_in[8]``
     - FF
     - 917.8
     - +5.4
     - -571.5
     - -6.4

The full table of 56 paths is ``build/handoff/mfib/abstract_ports.txt``.
The largest difference is 13.9 ps, on ``psel``'s setup at SS, and the
result outputs' setup at SS reads up to 12.2 ps worse, both where the
abstract is pessimistic. On the request inputs the abstract reads setup up
to 9.5 ps better and hold up to 11.0 ps worse than the routed top. The
partition chains' ``scan_in[0]`` and ``scan_out[0]`` have hold paths only,
in both models, so their setup false paths hold in the abstract too.

Spare cells and ECOs
--------------------

Both levels carry groups of spare cells for metal-only fixes after
tape-out, on a 30 um grid over their rows (Specification, Spare cells and
metal-only ECOs). A group holds 15 spares and a tie cell, 2.041 um² in all,
and its instances are named ``spare_gNNN_KIND``. The placement stage writes
the list of groups with their positions to
``build/LEVEL/reports/5_place_spares.txt``, and ``make check-spares-LEVEL``
judges them on the final layout.

Inventory
~~~~~~~~~

Counts of the layout of the release run of release 1.4, from its final DEFs.
The block's column takes four copies of the partition and the top.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 14 14 20

   * - Cell
     - Flavour
     - A group
     - ``mfib_bank``
     - ``mfib``
     - Block
   * - ``INVx2_ASAP7_75t_L``
     - LVT
     - 2
     - 44
     - 148
     - 324
   * - ``INVx4_ASAP7_75t_L``
     - LVT
     - 1
     - 22
     - 74
     - 162
   * - ``BUFx2_ASAP7_75t_L``
     - LVT
     - 1
     - 22
     - 74
     - 162
   * - ``BUFx4_ASAP7_75t_L``
     - LVT
     - 1
     - 22
     - 74
     - 162
   * - ``NAND2x1_ASAP7_75t_L``
     - LVT
     - 2
     - 44
     - 148
     - 324
   * - ``NOR2x1_ASAP7_75t_L``
     - LVT
     - 2
     - 44
     - 148
     - 324
   * - ``AOI21x1_ASAP7_75t_L``
     - LVT
     - 1
     - 22
     - 74
     - 162
   * - ``OAI21x1_ASAP7_75t_L``
     - LVT
     - 1
     - 22
     - 74
     - 162
   * - ``AO22x1_ASAP7_75t_L``
     - LVT
     - 1
     - 22
     - 74
     - 162
   * - ``XOR2x1_ASAP7_75t_L``
     - LVT
     - 1
     - 22
     - 74
     - 162
   * - ``SDFHx1_ASAP7_75t_R``
     - RVT
     - 2
     - 44
     - 148
     - 324
   * - ``TIELOx1_ASAP7_75t_L`` (tie)
     - LVT
     - 1
     - 22
     - 74
     - 162
   * - Groups
     -
     -
     - 22
     - 74
     - 162
   * - Spares, ties not counted
     -
     - 15
     - 330
     - 1,110
     - 2,430
   * - Area (um²)
     -
     - 2.041
     - 44.9
     - 151.1
     - 330.7

The spare flops are in the scan chains, stitched by location with the
other flops of their clock (the partition's flops behind its root gate, the
top's on ``clk``). While the clock tree is built they are off the clock;
afterwards each hangs on the leaf of the nearest register of the same clock,
at the top once the tree is balanced and never on a leaf of a balance chain
or on a clock gate's own output net. At the top a group farther than 25 um
from that register takes a clock buffer of its own halfway between the
register and the group (``clock_spare_gNNN``, 26 of them from commit
18b0580). A spare flop that a port reaches, such as ``spare_g000_flop_0`` at
the head of the ``scan_in[8]`` chain, is a port register and hangs on its
register's leaf without that buffer. In the layout of the
release run of release 1.4 all 44 of the partition's spare flops sit behind
gates, and 21 of the top's 148 on ungated ``clk`` leaves.

Running the ECO stage
~~~~~~~~~~~~~~~~~~~~~

A fix of a level stands in ``eco/LEVEL/``: ``design.json`` with the list of
its RTL files, the fixed RTL, and the ECO script ``trial.tcl``. The make
targets of a level exist only where ``eco/LEVEL/design.json`` does.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make eco-trial-LEVEL``
     - Synthesizes the fixed RTL (``build/eco/LEVEL/1_synth.v``, the
       reference of the fix's equivalence check), runs the ECO stage on
       ``build/LEVEL/final.odb`` and its SPEF, writes the GDS and runs the
       spares check on the new DEF with the taken spares excused. The
       release's layout is rebuilt first where its sources changed.
   * - ``make signoff-eco-LEVEL``
     - The above, then ``signoff run signoff/LEVEL_eco.toml`` into
       ``build/signoff/LEVEL_eco``.
   * - ``make check-spares-LEVEL``
     - The spares check on the release's final DEF.

The script is Tcl with four commands of its own:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Command
     - Effect
   * - ``eco_anchor REGISTER``
     - Spares are taken nearest to this register, until the next anchor.
   * - ``eco_net NAME``
     - Declares a new net, to be driven by the output of a spare.
   * - ``eco_cell LABEL KIND {PIN NETREF ...}``
     - Takes the free spare of ``KIND`` nearest the anchor and connects
       every pin listed, its output included (``Y``, or ``QN`` for a flop).
   * - ``eco_connect INSTANCE PIN NETREF``
     - Moves an input pin of an existing cell to another net.

``KIND`` is one of ``INV``, ``INV4``, ``BUF``, ``BUF4``, ``NAND2``,
``NOR2``, ``AOI21``, ``OAI21``, ``AO22``, ``XOR2`` and ``FLOP``. A
``NETREF`` names a net in one of these forms:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Form
     - Net
   * - ``qn:REGISTER``
     - on the register's QN pin, the inverse of its value
   * - ``d:REGISTER``
     - on the register's D pin before any edit of the script
   * - ``clk:REGISTER``
     - on the register's clock pin, the leaf that a spare flop moves to
       when it needs that register's clock
   * - ``port:NAME``
     - on a port of the level
   * - ``net:NAME``
     - a net that the script declared

Registers are named as in the final netlist, for example
``{u_egress.credit_pulse$_DFF_P_}`` at the top, in braces because of the
dollar sign. Combinational nets have no lasting names, so a fix takes its
inputs from register outputs or ports and drives register D inputs. A spare
flop's QN already carries its scan chain, so its QN may only name a new net,
which then becomes the chain's net, and the chain goes on through it. The
stage stops with an error on a script without an anchor, an unknown kind,
instance, pin, port or reference, no free spare of a kind, and a declared
net that nothing drives.

The stage writes into ``build/eco/LEVEL/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``eco_cells.txt``
     - each ``eco_cell`` with the spare that took it, its master and its
       distance from the anchor, and each ``eco_connect`` with the net it
       left
   * - ``eco_timing.txt``
     - worst setup and hold slack at SS and FF, before and after the fix
   * - ``spares_used.txt``
     - the spare instances taken, which the spares check then excuses
   * - ``eco_nets.txt``
     - the nets whose wires were removed and routed again
   * - ``eco_setup_paths.txt``, ``eco_hold_paths.txt``
     - the worst paths through the taken spares at SS and FF
   * - ``route_drc.rpt``
     - the detailed router's violations on the changed nets
   * - ``spares.txt``
     - the spares check on the new DEF
   * - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``,
       ``final.gds``
     - the fixed layout and its views

A fix's sign-off configuration, ``signoff/LEVEL_eco.toml``, is written
with the fix. These notes follow the stage's script and make targets, and
the stage was not run for them.

Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Limit
     - Figure
     - Source
   * - Setup and hold margins of the top in sign-off
     - +8.0 ps at SS (``req_source[27]``), +11.7 ps at FF (the result
       port's scan path)
     - sign-off's slack check, release run of release 1.4, commit 5cd30c7
   * - Flat timing with the routed partitions inside
     - setup +9.3 ps at SS, hold +9.4 ps at FF; on the layout of
       commit 1617ca6 the result outputs' hold read +13.0 ps at FF against
       the late reference, where sign-off read +69.6 ps against the early
       one (+76.9 ps in the release run of release 1.4)
     - own check ``check-flat-timing``, release run of release 1.4, commit
       5cd30c7, and layout of commit 1617ca6
   * - Abstract against the routed top
     - up to 13.9 ps on the port paths timed
     - ``make handoff-compare``, release run of release 1.4
   * - Static drop, macros at the specification's figures
     - within the 3% limit at 1.25 times full load, an estimate
     - Power and IR notes, IR drop
   * - Full rate with a heavy-tailed probe mix
     - the truncated geometric mix of the throughput model: up to 2.14
       probes a lookup
     - Throughput model, Attempt 5
   * - Rate with many six-probe lookups
     - one- and six-probe lookups at 2.14 (22.8% six-probe, half of each
       kind ending as (\*,G), table writes at the APB's peak rate): windows
       of 8,192 clocks as low as 997 lookups per 1,000 clocks; at 2.5 (30%
       six-probe), as low as 984. The rate depends on how the keys spread
       over the banks, so these are the lowest windows seen over 160 key
       sets, not bounds, and other keys can read lower.
     - ``make bench-mix``, seeds 1 to 160, six windows each, on the RTL of
       commit 30473be (run record mix-keys-1)
   * - Macro timing and power
     - typical-only views, 10% derate each way
     - kit

Refreshing the figures
----------------------

On a new layout, after ``make mfib_bank`` and
``make mfib BANK_VIEW_STAGE=final``:

* ``make check-power-ratios`` writes the three dumps that the power notes
  read, and ``make check-scan-mfib`` prints the chain lengths.
* ``make handoff`` rewrites the views, the manifest, ``pins.txt``,
  ``abstract_ports.txt`` (insertion delays and the abstract table), and
  ``build/handoff/power/power.txt`` and ``ir.txt``. It takes about 10
  minutes.
* ``make picture-ir-mfib`` redraws the drop map, which is committed as
  ``runs/mfib_ir.png``.
* Sign-off's own drop joins the IR table where ``IR_SIGNOFF_mfib_bank`` and
  ``IR_SIGNOFF_mfib`` name runs of its ir check (by default the folders of
  ``make signoff``).
