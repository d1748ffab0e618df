Interface
=========

Heiferix-MFIB answers one multicast (S,G) route lookup per clock. A request
carries a VRF, a group address, a source address, the incoming interface and
a tag. The block returns, in request order, the matched route's replication
pointer and expected incoming (RPF) interface, with a status. Software fills
the route table and the Bloom filters over APB.

This page gives everything that is seen at the ports and in the registers.
The testbench and the reference model are written from it.

Ports
-----

All ports except the result link are on the west edge. Every input and
output of the core clock domain is registered at the port.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.190 GHz (0.840 ns).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to both clocks.
   * - ``pclk``
     - in
     - 1
     - APB clock, at most 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to both clocks.
   * - ``req_valid``
     - in
     - 1
     - Request valid.
   * - ``req_ready``
     - out
     - 1
     - Request ready. A request is accepted at a rising edge of ``clk``
       where ``req_valid`` and ``req_ready`` are both high.
   * - ``req_vrf``
     - in
     - 12
     - VRF of the lookup.
   * - ``req_group``
     - in
     - 32
     - Group address (G).
   * - ``req_source``
     - in
     - 32
     - Source address (S).
   * - ``req_iif``
     - in
     - 12
     - Interface on which the packet arrived.
   * - ``req_tag``
     - in
     - 16
     - Opaque tag, returned with the result.
   * - ``res_valid``
     - out
     - 1
     - One result in this clock.
   * - ``res_tag``
     - out
     - 16
     - Tag of the request.
   * - ``res_pointer``
     - out
     - 20
     - Replication pointer of the matched entry, 0 when nothing matched.
   * - ``res_iif``
     - out
     - 12
     - Expected RPF interface of the matched entry, 0 when nothing matched.
   * - ``res_status``
     - out
     - 4
     - Result status, see `Result status`_.
   * - ``res_credit``
     - in
     - 1
     - One result credit in each clock in which it is high.
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB control (AMBA APB, with ``pready`` and ``pslverr``).
   * - ``paddr``
     - in
     - 16
     - APB byte address. Bits 1:0 are ignored.
   * - ``pwdata``
     - in
     - 32
     - APB write data.
   * - ``prdata``
     - out
     - 32
     - APB read data.
   * - ``pready``
     - out
     - 1
     - APB ready. Accesses to the core domain insert wait states.
   * - ``pslverr``
     - out
     - 1
     - APB error, see `Registers`_.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Held low in functional operation. When high, every
       SRAM enable is held low.
   * - ``scan_in``
     - in
     - 12
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 12
     - Scan chain outputs.

The request fields, the result fields and the APB inputs are sampled at
the rising edge of their clock. Inputs are ignored while their clock domain
is in reset.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous to each other. Both must run while
either reset is asserted. ``pclk`` may stop while neither reset is asserted
and no APB access is in progress. Each reset is taken through a synchronizer in its
own domain, so assertion and release are seen a few clocks late.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n`` alone
     - 64 ``clk`` periods and 8 ``pclk`` periods
     - Clears every lookup in flight, the result credit count, the filter
       hit and probe pipelines, the bank queues, the queued (\*,G) aging
       updates and the prefix length registers. Lookups in flight are lost
       and their results are never sent. ``req_ready`` and ``res_valid`` are low from the fifth
       ``clk`` edge after ``rst_n`` falls until the reset has ended.
       While the core is in reset, every APB access to a core register
       completes at once with ``pslverr`` = 1 and no effect, and an
       access that was waiting for the core ends the same way. The APB
       registers of the ``pclk`` domain stay accessible.
   * - ``presetn`` alone
     - 4 ``pclk`` periods
     - Clears the APB bridge and the DATA registers. An APB access in
       progress is abandoned. A core command that had already been handed
       to the core may or may not take effect. A read command abandoned
       this way leaves the DATA registers at 0. Lookups go on. The bridge
       may still take its inputs up to the fourth rising edge of ``pclk``
       after ``presetn`` falls, and ignores them from the fifth. The master
       starts its first access (``psel`` rising) no earlier than the fourth
       rising edge of ``pclk`` at which ``presetn`` is high.
   * - both
     - both of the above
     - Both effects.

SRAM contents (table entries, filter words, aging bits) are never changed
by a reset. After power-up they are unknown, and software initializes them
by running the memory BIST (see `Memory BIST`_), which leaves every word
zero.

The link partner on the result port is reset by ``rst_n`` too (see
`Result interface`_). ``req_ready`` rises 4 or 5 ``clk`` edges after the
first edge at which ``rst_n`` is sampled high.

The core is out of reset, for APB purposes, once the ``STATUS.CORE_RESET``
bit reads 0. That happens at most 4 ``pclk`` periods after ``rst_n`` rises.

Request interface
-----------------

A request is accepted in every clock where ``req_valid`` and ``req_ready``
are high. ``req_valid`` may rise and fall freely, and the request fields
need only be valid with ``req_valid``. ``req_ready`` comes straight from a
register. It is low during reset, while the memory BIST runs or waits to
start, during a length register write, and when the block's request credits
are used up.

The block keeps a count of request credits, 72 after ``rst_n``. Each accepted
request takes one, and each lookup gives its credit back two clocks after it
retires (takes its result credit), so a new request can be accepted at the
clock edge before the one that loads the old result into the output
register. Counted at one clock edge, up to 74 accepted requests can be
waiting for their results. ``req_ready`` is high only while a credit is
left for the request of the next clock. It is high in every clock in which
two or more credits are left and nothing above holds it low. With one
credit left it may be low for a clock. Results that wait for result credits hold their request credits,
so a receiver that withholds result credits stops requests too.

The throughput target, one request accepted in every clock at 2.5 probes
per lookup on average, is judged on the workload that the specification
gives (Targets, Throughput workload).

Lookup
------

Prefix candidates
~~~~~~~~~~~~~~~~~

Eight group lengths and eight source lengths are set in the registers
``GROUP_LEN_LO``/``GROUP_LEN_HI`` and ``SOURCE_LEN_LO``/``SOURCE_LEN_HI``.
Each has an enable bit and a length from 0 to 32 (a larger value counts as
32). Candidate ``i`` of a request is

* group candidate ``i``: ``gm[i] = req_group & prefix(glen[i])``,
  enabled when ``gen[i]`` is set;
* source candidate ``i``: ``sm[i] = req_source & prefix(slen[i])``,
  enabled when ``sen[i]`` is set;

where ``prefix(n)`` has its ``n`` most significant bits set. Candidates are
probed in index order, candidate 0 first. Software gives the longest length
the lowest index, so the first match is the longest match. The block does
not check the order.

Bloom filters
~~~~~~~~~~~~~

There are 16 filters of 256 words of 64 bits. Filter ``i`` (0 to 7) screens
group candidate ``i``, and filter ``8 + i`` screens source candidate ``i``.
For a candidate, the hash ``FG`` (group) or ``FS`` (source) of
``{vrf, gm[i]}`` or ``{vrf, sm[i]}`` gives 26 bits ``h``: the word index
``h[7:0]`` and three bit positions ``h[13:8]``, ``h[19:14]`` and
``h[25:20]``. The candidate passes its filter when all three bits of that
word are 1. A candidate that is disabled never passes.

Hash functions
~~~~~~~~~~~~~~

Every hash is linear over GF(2). Output bit ``j`` of matrix ``M`` on an
input vector ``x`` is the XOR of the bits of ``x & M[j]``. Input vectors
are formed by concatenation, most significant field first:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Matrix
     - Input
     - Output
   * - ``FG``
     - ``{vrf, gm}`` (44 bits)
     - filter word and bit positions of a group candidate (26 bits)
   * - ``FS``
     - ``{vrf, sm}`` (44 bits)
     - filter word and bit positions of a source candidate (26 bits)
   * - ``BG``
     - ``{vrf, gm, gidx}`` (47 bits)
     - group part of the bank number (2 bits)
   * - ``BS``
     - ``{vrf, sm, sidx}`` (47 bits)
     - source part of the bank number (2 bits)
   * - ``HB``
     - ``{kind, vrf, gm, gidx, sm, sidx}`` (83 bits)
     - bucket within the bank (8 bits)

``gidx`` and ``sidx`` are the 3-bit candidate indexes. A group entry lives
in bank ``BG(vrf, gm, gidx)`` and bucket ``HB(0, vrf, gm, gidx, 0, 0)``. An
(S,G) entry lives in bank ``BG(vrf, gm, gidx) ^ BS(vrf, sm, sidx)`` and
bucket ``HB(1, vrf, gm, gidx, sm, sidx)``. The matrices are listed in
`Hash matrices`_.

Probe order
~~~~~~~~~~~

A probe reads one bucket of one bank and compares the probe's key with the
eight entries. The lookup runs as follows, where a "candidate" is one that
is enabled and passes its filter:

1. Take the group candidates in index order. Probe the group entry
   ``(vrf, gm[g], g)``. On a miss, go on with the next group candidate.
2. On a group hit, keep the entry. Its source-length mask ``smask`` prunes
   the source candidates: source candidate ``s`` is probed only if
   ``smask[s]`` is set. Take these in index order and probe the (S,G) entry
   ``(vrf, gm[g], g, sm[s], s)``. The first hit resolves the lookup as an
   (S,G) hit.
3. A group hit with no (S,G) hit among its source candidates resolves the
   lookup as a (\*,G) hit with the group entry. Shorter group candidates are
   not probed.
4. With no group hit, the lookup resolves as no route. A lookup with no
   group candidate resolves as no route without a probe.
5. Every probe counts. When a lookup would need a seventh probe, it
   resolves as slow path instead. A lookup whose sixth probe leaves no
   candidate resolves normally.
6. A probe that reads a bucket in which any of the eight entries fails its
   parity check resolves the lookup as slow path with the parity error bit,
   whatever else the bucket holds.

When several entries of one bucket match, the lowest way wins. Software
should not install duplicates.

RPF check
~~~~~~~~~

For a (S,G) or (\*,G) hit the result carries the matched entry's pointer and
expected interface, and the RPF fail bit is set when ``req_iif`` differs
from the expected interface. The RPF fail bit is only a report: the result
is sent in every case.

Result status
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - ``[1:0]``
     - 0: no route, 1: (\*,G) hit, 2: (S,G) hit, 3: slow path
   * - ``[2]``
     - RPF fail (hits only)
   * - ``[3]``
     - parity error (with code 3)

For no route and slow path, ``res_pointer``, ``res_iif`` and bit 2 are 0.

Aging
~~~~~

Each entry has a hit bit and an RPF-fail bit in its bank's aging memory.
They are set when the entry decides a lookup's result:

* an (S,G) hit sets the hit bit of that (S,G) entry, and its RPF-fail bit
  when the RPF check failed;
* a (\*,G) result sets the bits of the group entry in the same way. The
  block sends the group entry's bank a separate aging update for this, after
  the lookup's result has left. A group probe that leads to an (S,G) hit, to
  the slow path or to a parity error sets no bit.

Bits are only set by lookups, and only cleared by software.

An (S,G) hit sets its bits before the lookup's result leaves. The aging
update of a (\*,G) result waits in a queue of the bank and is applied after
the result has left, within the bounds below (`Ordering`_):

* under traffic, within 280 ``clk`` periods of the result's ``res_valid``;
* once every accepted request has its result, within 32 ``clk`` periods of
  the last ``res_valid``. Software knows this point from its own count:
  every request that ``req_ready`` accepted has returned a result.

The update names the bucket and way that the group probe found, and it sets
the bits of whatever entry is there when it arrives.

Result interface
----------------

Results leave in request order, one per clock at most, each as a one-clock
pulse of ``res_valid`` with its fields. The block keeps a count of result
credits that starts at 0 after ``rst_n``. Each clock in which ``res_credit``
is high adds one credit, and each result sent takes one. The block sends
only with a credit, so results in flight never exceed the credits granted.

The receiver grants one credit for each free result buffer after its own
reset, and one more each time it frees a buffer. Integration rules:

* the receiver's input side is reset by ``rst_n``;
* the receiver sends no ``res_credit`` pulse earlier than 16 ``clk``
  periods after the first rising edge of ``clk`` at which ``rst_n`` is
  high, so that the block's reset has ended at the credit counter;
* for one result per clock the receiver needs at least 9 buffers, the length
  of the credit loop, when it frees a buffer in the clock after the result
  arrives. The loop is the retire clock, two relays, the output register,
  the receiver's clock, the input register, two relays and the counter;
* a receiver may have any number of result buffers. The block's count
  holds at most 127 credits and drops any pulse that would take it past
  127. Buffers beyond 127 then stay unused, which costs no rate, since no
  more than 74 results can be waiting.

Credit pulses that arrive while ``rst_n`` is low, or earlier than the rule
above allows, may be lost.

Table entries
-------------

The table is four banks of 256 buckets of eight ways. An entry is 128 bits:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 127
     - parity
     - even parity: the XOR of all 128 bits is 0
   * - 126
     - valid
     - entry in use
   * - 125
     - kind
     - 0: group entry, 1: (S,G) entry
   * - 124
     - reserved
     - written as 0, compared as don't care
   * - 123:112
     - vrf
     - VRF
   * - 111:80
     - group
     - masked group address ``gm``
   * - 79:48
     - source
     - masked source address ``sm`` (0 in a group entry)
   * - 47:45
     - gidx
     - group candidate index of the entry's length
   * - 44:42
     - sidx
     - source candidate index (0 in a group entry)
   * - 41:34
     - smask
     - group entry: source candidates that may hold (S,G) entries under
       this group (0 in an (S,G) entry)
   * - 33:22
     - iif
     - expected RPF interface
   * - 21:2
     - pointer
     - replication pointer
   * - 1:0
     - reserved
     - written as 0

A group probe matches a valid entry of kind 0 whose vrf, group and gidx are
equal to the probe's. An (S,G) probe matches a valid entry of kind 1 whose
vrf, group, gidx, source and sidx are equal. Software writes an entry in
the bank and bucket that the hashes give. An entry written elsewhere is
never found.

Aging word layout
~~~~~~~~~~~~~~~~~

Each bank has 64 aging words of 64 bits. The bits of entry (bucket ``b``,
way ``w``) are in word ``b[7:2]``, at bit ``16*b[1:0] + 2*w`` (hit) and
the next bit up (RPF fail).

Registers
---------

Every register is 32 bits wide and sits at a word address. Registers of the
``pclk`` domain answer in the access phase with no wait state. Registers of
the core domain are reached through a handshake into ``clk`` and insert wait
states. An access to an address that is not listed, a write to a read-only
register, and the cases named below end with ``pslverr`` = 1 and have no
effect. Bits that a register does not name read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Address
     - Name
     - Domain
     - Access
     - Description
   * - 0x000
     - ``ID``
     - pclk
     - RO
     - 0x4D464942.
   * - 0x004
     - ``STATUS``
     - pclk
     - RO
     - bit 0 ``CORE_RESET``: the core domain is in reset.
   * - 0x010
     - ``DATA0``
     - pclk
     - RW
     - Command data, bits 31:0.
   * - 0x014
     - ``DATA1``
     - pclk
     - RW
     - Command data, bits 63:32.
   * - 0x018
     - ``DATA2``
     - pclk
     - RW
     - Command data, bits 95:64.
   * - 0x01C
     - ``DATA3``
     - pclk
     - RW
     - Command data, bits 127:96.
   * - 0x040
     - ``GROUP_LEN_LO``
     - core
     - RW
     - Group candidates 0 to 3, one byte each (candidate 0 in bits 7:0).
       Byte: bit 7 enable, bits 5:0 length. Bit 6 reads 0. Reset 0.
   * - 0x044
     - ``GROUP_LEN_HI``
     - core
     - RW
     - Group candidates 4 to 7, as above.
   * - 0x048
     - ``SOURCE_LEN_LO``
     - core
     - RW
     - Source candidates 0 to 3, as above.
   * - 0x04C
     - ``SOURCE_LEN_HI``
     - core
     - RW
     - Source candidates 4 to 7, as above.
   * - 0x050
     - ``COMMAND``
     - core
     - WO
     - Runs a memory command with the DATA registers, see below. The write
       completes when the command has taken effect. Reads as 0.
   * - 0x054
     - ``BIST_CTRL``
     - core
     - WO
     - Writing bit 0 as 1 starts the memory BIST. Reads as 0.
   * - 0x058
     - ``BIST_STATUS``
     - core
     - RO
     - bit 0 busy, bit 1 done, bit 2 fail, bits 7:3 fail of the head, bank 0,
       bank 1, bank 2 and bank 3 in that order. Reset 0.

Every access to a core register while ``STATUS.CORE_RESET`` is set, or
that is waiting when it sets, ends with ``pslverr`` = 1 and no effect.
A write to a length register drops ``req_ready``, waits until every
lookup in flight has left the block and its aging update has been applied,
and takes effect, so that no lookup
mixes two settings. ``req_ready`` then rises again, and the APB access
completes a few ``pclk`` periods later, once the acknowledge has crossed
into ``pclk``. Like the BIST, the write waits for result credits while
lookups are in flight. A length write while the BIST is busy takes effect
without waiting for it, and ``req_ready`` stays low until the BIST ends.

Commands
~~~~~~~~

A write to ``COMMAND`` names an operation, a target and an index:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 3:0
     - op
   * - 7:4
     - target: bank 0 to 3 for table and aging operations, filter 0 to 15
       for filter operations
   * - 15:8
     - index: bucket, filter word or aging word
   * - 18:16
     - way (table operations, ignored by the others)
   * - 31:19
     - ignored

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - op
     - Name
     - Effect
   * - 1
     - ``TABLE_WRITE``
     - Writes DATA3..DATA0 (128 bits) as the entry at (bank, bucket, way).
   * - 2
     - ``TABLE_READ``
     - Reads the entry at (bank, bucket, way) into DATA3..DATA0.
   * - 3
     - ``FILTER_WRITE``
     - Writes DATA1..DATA0 (64 bits) as word ``index`` of the filter.
   * - 4
     - ``FILTER_READ``
     - Reads word ``index`` of the filter into DATA1..DATA0. DATA3 and DATA2
       keep their value.
   * - 5
     - ``AGING_READ``
     - Reads aging word ``index`` (0 to 63) of the bank into DATA1..DATA0.
       DATA3 and DATA2 keep their value.
   * - 6
     - ``AGING_CLEAR``
     - Clears the bits of aging word ``index`` of the bank that are set in
       DATA1..DATA0. Other bits keep their value.

Any other op, a bank target above 3, an aging index above 63, and any
command while the BIST is busy end with ``pslverr`` = 1 and no effect. A
command reads the DATA registers when it starts and writes them, for reads,
before the access completes. Only the read commands write the DATA
registers. Reading and clearing aging bits are separate
commands: a bit set by a lookup between the read and the clear is cleared
too if the clear's mask names it.

Memory BIST
~~~~~~~~~~~

Writing ``BIST_CTRL`` bit 0 sets ``BIST_STATUS.busy`` and drops
``req_ready``. Once no lookup is in flight and every aging update has been
applied, a March test runs on all 61
SRAMs at once and ends by writing 0 to every word. Then busy clears, done
sets, and the fail bits show which controllers found a fault. A lookup
needs results credits to leave, so the BIST waits for them. Starting the
BIST again while it is busy has no effect. The BIST takes under 4,000
``clk`` periods after the last lookup has left.

Ordering
--------

Where requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Table write and a probe of the same bucket
     - The probe sees either the whole old entry or the whole new entry.
       A probe whose lookup is accepted after the ``COMMAND`` write
       completes sees the new entry.
   * - Group entry changed between the group probe and an (S,G) probe
       of one lookup
     - The lookup uses the group entry as its group probe read it (its
       ``smask``, pointer and interface). Each (S,G) probe sees the table
       at its own time.
   * - Filter write or read and a lookup of that filter
     - A lookup whose filter read meets a software access to the same
       filter treats that candidate as passing its filter. Otherwise it
       sees the old or the new word. Either way the result is one that
       the table gives with some filter contents, and only the six-probe
       limit can tell the difference.
   * - Aging set and ``AGING_CLEAR`` of the same word
     - Applied in the order they reach the aging memory, which never takes
       both in one clock.
   * - ``AGING_READ`` or ``AGING_CLEAR`` whose APB access completes before
       a lookup's result leaves
     - The command acts before that lookup's (\*,G) update. The bits of an
       (S,G) hit may be set before or after it.
   * - (\*,G) aging update and ``AGING_READ`` or ``AGING_CLEAR`` of its
       word, with the command written after the lookup's result has left
     - The command may act before or after the update. A read may return
       the word without the update's bits, and a clear that acts first
       leaves them set. A command written 32 ``clk`` periods or more after
       the last result, once every accepted request has its result, sees
       the update. Under traffic, a command written 280 ``clk`` periods or
       more after the result sees the update.
   * - ``TABLE_WRITE`` to the way of a group entry whose (\*,G) update is
       still waiting
     - The update sets the bits of that bucket and way, which then belong
       to the new entry. Software that reuses a way clears its aging bits
       after the rule above allows.
   * - APB access while ``rst_n`` is low
     - Core registers: ``pslverr`` = 1, no effect. ``pclk`` registers:
       normal.
   * - APB access started in the ``pclk`` periods just before
       ``STATUS.CORE_RESET`` sets
     - Either completes normally or ends with ``pslverr`` = 1. A write
       that ends with ``pslverr`` may or may not have taken effect, and
       never takes effect after the reset.
   * - Result credits across ``rst_n``
     - The count is 0 after the reset. Results in flight at the reset are
       lost. See `Result interface`_ for the receiver's rules.
   * - (\*,G) updates across ``rst_n``
     - Queued updates are dropped. The bits of a (\*,G) result whose
       ``res_valid`` came less than 280 ``clk`` periods before ``rst_n``
       fell (32 when no request was accepted after it) may or may not be
       set.
   * - Length register write and lookups in flight
     - Lookups accepted before ``req_ready`` drops use the old lengths, and
       lookups accepted after it rises again use the new ones.

Hash matrices
-------------

Row ``j`` of each matrix is given in hexadecimal, with bit 0 of the value
on bit 0 of the input vector.

.. include:: hash_tables.rst
