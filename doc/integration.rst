Heiferix-MFIB integration notes
===============================

Each pipe gets its own copy of Heiferix-MFIB, a hardened block that holds four
copies of the bank partition. It sits as a strip of 1,196.75 x 149.31 um (8:1)
between the pipe's unicast FIB and its flow counters. Requests, APB, clocks,
resets and test enter on the west edge, and results leave on the east edge
toward the replication engine. The long edges have no pins.

The ports and registers are specified in the Interface specification. The
block's design, and the derivation of the figures below, are in the
Specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1.190 GHz
     - Core clock. Enters on the west edge at the height of the band.
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous to ``clk``.

* Both clocks must run while either reset is asserted, because every flop
  has a synchronous reset and every clock gate opens during reset.
* In scan shift both clocks run at 100 MHz.
* Port budgets are given in Specification, Port budgets. The SDC of each
  mode carries them.

Resets
------

* ``rst_n`` resets the core and ``presetn`` the APB bridge. Both are active
  low and may be asserted and released at any time, because the block takes
  each through its own synchronizer.
* The minimum low times, and what each reset does alone, are in Interface,
  Clocks and resets.
* After ``rst_n`` rises, software waits until ``STATUS.CORE_RESET`` reads 0
  before it accesses a core register.
* ``rst_n`` is also the reset of the result link, so it must reset the
  receiver's input side too.

Request link
------------

A plain valid and ready link. The sender holds the request fields with
``req_valid``, and a request is taken in each clock in which ``req_valid`` and
``req_ready`` are high. ``req_ready`` comes from a flop and is low during
reset and while the memory BIST runs.

Result link
-----------

The block sends results in request order and only against credits it has
received (see Interface, Result interface). The receiver must keep three
rules:

* its input side is reset by ``rst_n``;
* it sends no ``res_credit`` pulse earlier than 16 ``clk`` periods after the
  first ``clk`` edge at which ``rst_n`` is sampled high, and then one pulse for
  each free buffer;
* it has at least 9 result buffers for one result a clock, which assumes that
  it returns each buffer's credit in the clock after the result arrives.

Credits pulsed while ``rst_n`` is low, or earlier than the second rule
allows, can be lost, and the link then runs with fewer buffers than the
receiver has. With fewer than 9 buffers the link is correct but slower.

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

* a new group: its group entry, then its group filter bits;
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

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Group
     - Edge
     - Pins
   * - Request
     - west
     - 106
   * - APB
     - west
     - 85
   * - Clocks and resets
     - west
     - 4
   * - Test
     - west
     - 26
   * - Result and ``res_credit``
     - east
     - 54

Signal pins are on M4 and M6. The north and south edges have no pins.

Power
-----

* One supply, VDD and VSS, with no power domains or switches.
* The block expects bumps on a 50 um grid over its whole area, VDD and VSS
  alternating in a checkerboard, landing on its M9 straps. M9 and M8 carry
  power only. The chip places the block so that its bump grid falls on the
  block's straps of the right net.
* The IR budget inside the block assumes that feed. Drops outside the block,
  in the bumps and above, are the chip's.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. Views are given for the
top and for the bank, so the top can also be timed flat.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - Layout with the macros merged in.
   * - LEF
     - Outline, signal pins, routing obstructions up to M7, supply pins on M9.
   * - Liberty
     - Timing abstract for each corner: SS 0.63 V 100 C, TT 0.70 V 25 C and FF
       0.77 V 0 C.
   * - Netlist
     - Verilog netlist after routing, with scan chains stitched.
   * - SPEF
     - Parasitics extracted from the routed layout.
   * - SDC
     - One for each mode, ``func`` and ``shift``.
   * - Power and IR
     - Power at the workload, idle and quarter load, and the static IR drop
       of each rail.

The macros' timing views are typical only, so the Liberty figures through them
are estimates.

Test
----

* ``scan_en``, ``test_mode``, ``scan_in[11:0]`` and ``scan_out[11:0]`` are on
  the west edge. Hold ``scan_en`` and ``test_mode`` low in functional
  operation.
* To shift, set ``test_mode`` = 1 and ``scan_en`` = 1 and run both clocks at
  100 MHz. Every flop is on one of the 12 chains, which are formed by clock
  domain. One chain holds the ``pclk`` flops.
* ``test_mode`` holds every SRAM enable low, so scan does not disturb the
  memories and scan does not test them. The memories are tested by the BIST
  over APB.
* Chain lengths are given in Specification, Design for test.
