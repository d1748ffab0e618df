Heiferix-MFIB specification
===========================

Heiferix-MFIB is the multicast (S,G) route lookup of one 800 Gb/s pipe. It
takes one request a clock at 1.190 GHz (0.840 ns), screens sixteen masked
prefix candidates with blocked Bloom filters, probes a four-bank hash table
from a sequencer that holds 64 lookups, checks the incoming interface against
the entry's expected RPF interface and returns a 52-bit result in request
order on a credit link. One lookup a clock is one 84-byte minimum frame at
800 Gb/s. The kit is ASAP7.

What is seen at the ports and in the registers is specified in the Interface
specification. This document is the plan behind it. Its figures are derived
from the plan and the kit's data, and none of them rests on a run yet. Figures
that a later run sets are marked as pending, and the note names the run
record.

Levels, clocks and modes
------------------------

We harden the bank once and place it four times inside one hardened top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level
     - ``mfib``
   * - Bank partition
     - ``mfib_bank``, instances ``u_bank0`` to ``u_bank3``
   * - Core clock
     - ``clk``, 0.840 ns in ``func``
   * - APB clock
     - ``pclk``, 10.0 ns, asynchronous to ``clk``
   * - Resets
     - ``rst_n`` (core) and ``presetn`` (APB), active low
   * - Modes
     - ``func``, and ``shift`` with both clocks at 10.0 ns, ``scan_en`` = 1
       and ``test_mode`` = 1

The partition has only ``clk``. Flops take a synchronous reset from their
domain's reset synchronizer, so each maps to a plain D flop that has
a scan twin. The clocks must run during reset.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers. The backward
signals of each link take their direction's figure.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Ports
     - Clock
     - Budget outside the block
   * - Request and ``res_credit`` inputs
     - ``clk``
     - 340 ps
   * - Result and ``req_ready`` outputs
     - ``clk``
     - 420 ps
   * - APB inputs and outputs
     - ``pclk``
     - 5 ns each way

Uncertainty is 25 ps for setup and 8 ps for hold on both clocks. Timing is
signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF (0.77 V,
0 C).

Data flow
---------

A lookup passes the units below in this order. A heading gives the clocks
that its unit takes, at the farthest bank with no contention, where they are
fixed by the unit alone.

Ingress (top, west)
~~~~~~~~~~~~~~~~~~~

* The request is registered at the port with no logic ahead of the flops.
* ``req_ready`` comes straight from a flop. It is driven by a credit
  count that starts at 72, the 64 slots and the 8 entries of the
  allocation queue. The count loses one in the clock after each accept and
  gains one with each ``slot_release``, one clock after a retire. Reset and
  a running BIST hold ``req_ready`` low.

Mask and hash (top, 2 clocks)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The key is registered again in several copies and buffered as a tree,
  because it fans out to 16 hash trees.
* Eight group candidates and eight source candidates are masked with the
  length registers (see Interface, Prefix candidates).
* ``FG`` and ``FS`` give each candidate its filter word and three bit
  positions. ``BG`` and ``BS`` give its 2-bit bank part. The (S,G) bank is
  the XOR of the group part and the source part, so it is known from stored
  parts without another hash.
* Group and source parts use different matrices for each field, VRF
  included, so (S,G) placement does not depend on G XOR S alone. The matrices
  are listed in Interface, Hash matrices.
* The hash outputs are registered. The bucket is not computed here: the bank
  computes it with ``HB`` from the masked key it receives.

Bloom filters (top, 2 clocks)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sixteen ``fakeram_256x64``, one per candidate. Each lookup reads one word of
  each filter whose candidate is enabled and tests three bits of it.
* A software access to a filter word takes that macro's cycle. The lookup
  that meets it treats that filter as passing, which costs a probe at most
  and never stalls ingress.

Sequencer (top)
~~~~~~~~~~~~~~~

The sequencer holds 64 lookups in slots that are allocated and retired in
order. It is the hardest unit and sets the decision-clock timing.

* A lookup from the filter stage is allocated the tail slot when that slot is
  free. Otherwise it waits in the allocation queue, 8 entries of the lookup
  fields (key 88 bits, tag 16, filter pass bits 16 and bank parts 32, 152
  bits an entry), and lookups leave it in order, one a clock. While the
  queue holds a lookup, allocation takes its oldest entry and the lookup
  from the filters joins the queue. The first-probe bypass below works from
  the queue's head as from the filter stage.
* A slot is free from the clock after its retire. The queue fills only when
  no slot is free, and while it holds a lookup the window has at most one
  free slot, which allocation takes in that clock. With two or more free
  slots the queue is empty and a lookup is allocated straight from the
  filter stage, so the latency of the cycle budget is unchanged.

* Each bank has its own copy of the keys (VRF, group, source, iif, 88 bits)
  in two ``fakeregfile_64x64``, so the four issue ports can read keys in the
  same clock. The ninth register file holds the tag with the lookup's VRF
  and group address (60 bits of the word), written at allocation and read
  at retire, so it sees one write and one read a clock.
* Each slot keeps its outcome (pointer, expected iif and status, 36 bits) in
  registers, written by the four return ports. Outcomes can finish up
  to four a clock, which one write port could not take. Retire joins tag and
  outcome.
* Per-slot state in registers: candidate filter bits, bank parts, probe
  count, state and outcome.
* Each bank issue port picks the oldest ready slot that wants its bank, and
  sends only with a credit for that bank's queue.
* The first probe goes to the first group candidate that passes its filter,
  with the key taken from the pipeline register and no key read. Later keys
  are read from the bank's key copy, and the register file's read data goes
  onto the link as the launch stage.
* The probe order follows Interface, Probe order. While a probe is out, the
  slot's next bank for a miss is precomputed, and a returning slot is offered
  to that bank's issue port in the decision clock, so the key read address is
  registered at the end of that clock.
* A lookup that resolves as (\*,G) sends an aging update to the group entry's
  bank (see Interface, Aging) on the bank's update path, which is apart from
  the probe path (see `Aging update path`_). The slot keeps that bank, the
  group index, the entry's way and the RPF result. The lookup retires like
  any other, and the retire register holds the retired lookup's fields,
  with the VRF and group from the tag register file's word that retire
  reads. The retire of a (\*,G) lookup waits while its bank has no update
  credit. The slot is freed at retire.
* The wake of bank ``b`` is high in every clock in which one of the
  following holds, each of which covers one source of the launch register:

  * the launch stage of bank ``b`` holds a grant (keyed launch next clock),
  * the lookup of the filter stage has a passing group candidate in bank
    ``b``, or the allocation queue holds a lookup (every bank), which
    covers a bypass from either and keeps the queue's read select off the
    wake wires.

  Every transfer on a bank's probe link therefore follows a clock with that
  bank's wake, as the partition's root gate needs (see `Clock gating`_). The
  head checks the rule with an assertion at its launch registers. Updates
  need no wake (see `Clock gating`_).
* The sequencer is idle when no lookup is in flight, the allocation queue,
  the retire register and the update register are empty, every bank credit
  count and every update credit count is back at its queue's depth, and all
  of this has held for 4 clocks. An update's credit comes back after the
  update has written its aging bits, and the 4 clocks are a margin over the
  bank's pipeline. Length writes and the BIST wait for idle.

Aging update path
~~~~~~~~~~~~~~~~~

A (\*,G) update travels on wires of its own to a queue at the bank's aging
write port. It takes no issue-port grant, no launch-register clock, no bank
queue entry, no credit of the probe link and no clock of the bank's probe
pipeline, except for the one empty clock of the wait rule below.

* **What it carries.** The bucket (8 bits), the way (3) and the RPF result
  (1) of the group entry, 12 bits, with a valid bit for each bank. The
  macro has a bit write mask, so the update is a masked write and needs no
  read.
* **Where the bucket comes from.** From a hash at the head, after retire and
  off the probe path: the retire register's VRF and group, with the group
  masked by the group length of its index, and the group index go through
  ``HB`` with the kind bit at 0, as for a group probe. The length registers
  change only at idle, so the mask is that of the lookup. The hash, about
  390 ps, has the clock between the retire register and the update register
  to itself.
* **Registers.** The path is off the probe loop, so its registers stand where
  the layout needs them: the retire register and the update register in the
  head, at the link end of the band; one relay stage for banks 2 and 3 in
  the band, in the outbound relay groups; and the partition's update input
  register. The update register drives one bus of 12 bits for all four
  banks, since retire gives at most one update a clock, and a valid bit per
  bank. Banks 2 and 3 each take a relayed copy of the bus, as they do of the
  configuration bus.
* **Wires.** Along the strip, per bank: the valid bit, and ``upd_credit``
  back. Shared: the 12-bit bus, with a relayed copy for each of banks 2 and
  3. The probe link loses ``probe_way`` and ``probe_rpf_fail`` (4 wires a
  bank), which only aging updates used, and one bit of ``probe_kind``. At
  the band's west end that is 16 wires out and 4 back in place of 20, the
  same count.
* **Timing.** Counted from the retire clock *R*: the retire register loads at
  the end of *R*, the update register at the end of *R* + 1, the relay of
  banks 2 and 3 at the end of *R* + 2, the bank's update input register one
  clock later, and the queue one clock after that. The queue's oldest entry
  may write in the next clock: *R* + 4 at banks 0 and 1 and *R* + 5 at banks
  2 and 3, both after ``res_valid``, which rises at the end of *R* + 3. The
  bank's ``upd_credit`` register is high in the clock after the write, the
  return register at the head end of the band, on the ungated clock like the
  other return flags, takes it one clock later, and the count has it one
  clock after that, so retire can spend it 3 clocks after the write. The credit loop is therefore 7 clocks at banks 0 and 1
  and 8 at banks 2 and 3.
* **Queue and credit.** Each bank has an update queue of 8 entries of 12
  bits, written from the update input register. The head's sequencer keeps
  a credit count per bank that starts at 8, loses one at each retire of a
  (\*,G) lookup of that bank and gains one with each ``upd_credit`` pulse. A
  flag register, set when the count's next value is 0, holds the retire of a
  (\*,G) lookup of that bank, so the retire decision gets only a registered
  term, as it had with the full flag of the earlier aging queue. The count
  never exceeds 8, and ``rst_n`` reloads it and clears the flag. The path
  from the retire decision through the count to the flag is reported with
  the retire paths. A queue of
  8 covers the 8-clock loop, so a bank can take an update in every clock in
  which its port is free. With a queue of 4 the replayed bench traces stall
  30 to 112 clocks (Throughput model, Attempt 6).
* **Write-port priority.** The aging memory has one write port. The compare
  stage is the clock after the compare register loads, two clocks after the
  probe or operation leaves the queue, and its aging set or clear writes in
  that clock. In each clock the port takes, in this order: the BIST, while
  it runs; the compare stage's aging clear or (S,G) probe, whether or not the
  probe hits; and otherwise the queue's oldest entry. The update's select
  therefore reads only registers of the compare stage (its valid, kind and
  clear bits). The hit, an OR of the registered way matches, then only
  enables the write and picks the way's mask bits, as in release 1.1. The
  path from the match registers to the aging memory's write pins is
  reported on its own.
* **Wait rule.** The queue's oldest entry counts the clocks since it became
  the oldest, from 0. When it has waited 16 clocks (0 to 15), a hold
  register takes the bank's issue in clock 16: the bank takes no probe and
  no configuration operation from its input register or queue, so the
  compare stage is empty in clock 18 and the entry writes then at the
  latest, and its ``upd_credit`` is high in clock 19. A probe in the input
  register goes into the queue in the hold clock, and a configuration
  operation stays in the input register and issues in clock 17. Each entry
  gets one hold, and ``rst_n`` clears the hold register. An update therefore writes
  within 19 clocks of becoming the oldest entry (clocks 0 to 18),
  and an update written into the queue behind 7 others writes within
  8 x 19 = 152 clocks. With the 5 clocks from retire to the queue, the bound
  is at most 157 clocks after retire, which is 154 after ``res_valid``
  (counted exactly, 156 and 153): within the
  280 of the Interface specification (Aging), whatever the state of the
  bank's probe queue. The empty clock delays the bank's probes and its
  configuration operation by one clock. The probes' credits cover it, and the
  configuration unit waits for ``cfg_ack`` in any case.
* **Ordering.** An update reaches the aging memory after its lookup's
  result has been retired, and its entry's bits are set by one masked write.
  Against an (S,G) set, an aging clear or another update of the same word,
  the port takes one of them a clock, and they are applied in the order in
  which they reach it: a clear in the same clock as a waiting update goes
  first, so the update's bits are set after it. An ``AGING_READ`` reads the
  word as the write port has left it in the clock before, so a read of an
  entry whose update is still in the queue returns the word without the
  update's bits. A ``TABLE_WRITE`` that replaces the group entry between the
  lookup's decision and its update's write does not stop the update: it sets
  the bits of the bucket and way that it names, which then belong to the new
  entry (Interface, Ordering).
* **Idle.** The update queues are empty, and their bits written, whenever
  the sequencer is idle, since every update credit is then back at its
  count. Length writes and the BIST wait for idle, and the bank's BIST start
  also waits for its update queue, as for its probe queue.
* **Reset.** ``rst_n`` clears the update register, the relays' valid bits,
  the bank's update input register and queue, and reloads the credit
  counts to 8. Updates in flight are lost. The update input valid flop takes
  ``rst_n`` itself, like the probe valid flop, so that a transfer in the first
  clock after the reset is kept.
* **SRAM enables.** The rules of `Memories`_ stand: no macro is enabled at
  idle, and a bank's aging memory is write-enabled only in a clock that
  carries an (S,G) set, an aging clear, an update's write or the BIST for
  that bank. An update enables no table way.

Bank links (top, band)
~~~~~~~~~~~~~~~~~~~~~~

* Outbound per bank: the probe (102 bits), a wake bit, the update valid, the
  configuration valid, reset and two scan inputs. The configuration bus (48
  bits), the update bus (12 bits), BIST start, ``scan_en`` and ``test_mode``
  are shared by the four banks.
* Return per bank: the response with its credit (54 bits), the update
  credit, configuration acknowledge, BIST busy and fail, and two scan
  outputs.
* Banks 2 and 3 have one outbound relay stage, placed in the band. The wake
  bit is relayed with the same delay, and so are the update valid and each
  bank's copy of the update bus. Banks 0 and 1 have none.
* Every bank's return path ends in a register at the head end of the band.
  The sequencer selects the responding slot's state right behind it, and
  the first placement showed that a bank's wire and that select do not fit
  in one clock (see the run records).
* The wake bit runs one clock ahead of each probe or configuration access and
  opens the bank's root clock gate (see `Clock gating`_).

Bank partition
~~~~~~~~~~~~~~

Each ``mfib_bank`` holds 256 buckets of eight 128-bit entries, one way per
``fakeram_256x128``, and the aging bits of its 2,048 entries in one
``fakeregfile_64x64`` (4 buckets x 8 ways x 2 bits a word).

* The input register's valid flops and the wake bit are always clocked. Its
  probe, configuration and update fields load through gates of their own
  on the ungated clock, enabled by the valid at the pin.
* ``HB`` gives the bucket from the masked key. When the probe queue is empty,
  the input register addresses the macros directly. Otherwise the probe waits
  in the queue of depth ``BANK_QUEUE_DEPTH``.
* All eight ways are read at one bucket address. Eight masked compares and the
  parity check work on the 1,024-bit read, followed by way select (lowest way
  wins), RPF compare and the output register.
* A dequeue returns a credit.
* An (S,G) hit sets its entry's aging bits by a masked write, so a hit needs
  no read-modify-write. An aging update sets the bits of the group entry that
  it names. A group probe sets nothing, and a parity error sets nothing.
* Aging updates arrive on the update inputs, apart from probes, into the
  update queue at the aging memory's write port (see `Aging update path`_).
  An update enables no table way: the eight table macros are enabled only by
  group and (S,G) probes and by table accesses, and an update enables only
  the aging memory's write port, in a clock whose compare stage holds no
  (S,G) probe and no aging clear.
* Table writes and reads, aging reads and aging clears come over the
  configuration bus. A table entry is loaded 32 bits at a time into a 128-bit
  staging register and written from it in one macro cycle. An aging clear is
  a masked write with its mask from the staging register. There is no read and
  clear. A set and a clear reach the write port in different clocks and are
  applied in that order.
* A BIST controller in the bank tests its nine macros.

The partition's ports are given below, in the order of the RTL. Inputs are
sampled at ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, taken by the root clock gate and the input register.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, already synchronized at the top.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     - Holds the macro enables low.
   * - ``scan_in``
     - in
     - 2
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 2
     - Scan chain outputs. Tied low in RTL and connected when the chains are
       stitched.
   * - ``wake``
     - in
     - 1
     - High in the clock before any clock with ``probe_valid`` or
       ``cfg_valid``.
   * - ``probe_valid``
     - in
     - 1
     - A probe in this clock. Sent only with a credit.
   * - ``probe_kind``
     - in
     - 1
     - 0 for a group probe, 1 for an (S,G) probe.
   * - ``probe_slot``
     - in
     - 6
     - Sequencer slot, returned with the response.
   * - ``probe_vrf``
     - in
     - 12
     - VRF.
   * - ``probe_group``
     - in
     - 32
     - Masked group address.
   * - ``probe_source``
     - in
     - 32
     - Masked source address, 0 for group probes.
   * - ``probe_gidx``
     - in
     - 3
     - Group candidate index.
   * - ``probe_sidx``
     - in
     - 3
     - Source candidate index, 0 for group probes.
   * - ``probe_iif``
     - in
     - 12
     - Request's incoming interface, for the RPF compare.
   * - ``upd_valid``
     - in
     - 1
     - An aging update in this clock. Sent only with an update credit.
   * - ``upd_bucket``
     - in
     - 8
     - Bucket of the group entry.
   * - ``upd_way``
     - in
     - 3
     - Way of the group entry.
   * - ``upd_rpf_fail``
     - in
     - 1
     - RPF result of the (\*,G) lookup.
   * - ``upd_credit``
     - out
     - 1
     - One update queue entry freed: an update has written its bits.
   * - ``resp_valid``
     - out
     - 1
     - Probe response.
   * - ``resp_slot``
     - out
     - 6
     - Slot of the probe.
   * - ``resp_hit``
     - out
     - 1
     - An entry matched.
   * - ``resp_rpf_fail``
     - out
     - 1
     - Hit, and ``probe_iif`` differs from the entry's interface.
   * - ``resp_parity_error``
     - out
     - 1
     - One of the eight ways read fails even parity.
   * - ``resp_way``
     - out
     - 3
     - Lowest matching way.
   * - ``resp_smask``
     - out
     - 8
     - ``smask`` of a matching group entry.
   * - ``resp_data``
     - out
     - 32
     - Probe: entry interface and pointer. Configuration read: read data.
   * - ``resp_credit``
     - out
     - 1
     - One queue entry freed.
   * - ``cfg_valid``
     - in
     - 1
     - One configuration operation. The next comes only after ``cfg_ack``.
   * - ``cfg_op``
     - in
     - 3
     - Load staging word, table write, table read, aging read or aging
       clear.
   * - ``cfg_index``
     - in
     - 8
     - Bucket, or aging word (0 to 63).
   * - ``cfg_way``
     - in
     - 3
     - Way for table operations.
   * - ``cfg_word``
     - in
     - 2
     - Staging word to load, table word to read, or aging half (bit 0).
   * - ``cfg_wdata``
     - in
     - 32
     - Data for a staging word load.
   * - ``cfg_ack``
     - out
     - 1
     - Operation done. Read data is on ``resp_data`` in the same clock, which
       never carries a response then.
   * - ``bist_start``
     - in
     - 1
     - Starts the bank's BIST (one-clock pulse).
   * - ``bist_busy``
     - out
     - 1
     - BIST running. It holds the root clock gate open.
   * - ``bist_fail``
     - out
     - 1
     - A fault was found, held until the next start.

That is 172 input and 60 output pins, all on the south edge.

Egress (top)
~~~~~~~~~~~~

* Retire is in order at the head of the slot ring. The result credit counter
  sits beside it, so retire sends only with a credit. A credit pulse is
  added to the count at the end of the clock in which it arrives, so retire
  can spend it from the next clock. The count is 7 bits and stops at 127,
  dropping a pulse that would take it past (Interface, Result interface).
* Two relays carry the result along the band to the output register at the
  east edge. ``res_credit`` is registered at the east edge and two relays
  bring the pulses back west.

Control (top, west)
~~~~~~~~~~~~~~~~~~~

* The APB bridge runs on ``pclk`` and holds ``ID``, ``STATUS`` and the DATA
  registers. Core registers are reached by a four-phase request and
  acknowledge handshake into ``clk``, with address, write flag and data held
  stable while the request is up.
* A core-in-reset flag, taken from ``rst_n`` through a ``pclk`` synchronizer,
  ends each core access at once with ``pslverr`` = 1 while ``rst_n`` is
  asserted, and aborts a pending handshake when it sets.
* On the core side the configuration unit holds the length registers, runs
  ``COMMAND`` on the filters and on the banks' configuration bus, and starts
  the BIST and collects its status. For the BIST it holds ingress and waits
  until the sequencer is idle, update queues included.

Cycle budget
------------

Latency is counted in ``clk`` edges, from the edge that accepts the request
to the edge that loads its result into the output register, so that
``res_valid`` is high right after it. The bench measures it on a lookup of
two probes, both at bank 3, with no other traffic.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Step
     - Clocks
     - Edge after accept
   * - Ingress register to hash register
     - 2
     - 2
   * - Filter read and bit test
     - 2
     - 4
   * - Allocate, launch first probe from the pipeline register
     - 1
     - 5
   * - First probe loop
     - 8
     - 13
   * - Key read and second launch
     - 1
     - 14
   * - Second probe loop
     - 8
     - 22
   * - Outcome register, retire with tag read, two relays, output register
     - 5
     - 27

The latency is 27 against a limit of 32, a margin of 5 clocks.

The probe loop at bank 3 counts edges after the launch: relay (1), bank input
register (2), macro read from an empty queue (3), compare register (4), bank
output register (5), relay (6), head capture (7) and decision, which
registers the next key read address (8). With the key read the round trip,
from one launch to the next launch of the same lookup, is 9 clocks, which is
the limit. Banks 0 and 1 have no outbound relay and take 8. The bench measures the
round trip as the added latency of a third probe at bank 3.

Two timing points follow from this pipeline:

* The decision clock was estimated at about 940 ps in RVT when the next bank
  was chosen in it. With the next bank precomputed while the probe is out,
  the decision only offers the slot to that bank's issue port. LVT is used on
  this path where it is needed.
* The key file's read data is the launch stage, so the first link segment
  starts at the macro's clock-to-output time (about 0.22 ns in its model).
  The key files are placed at the head's east side, nearest the band.

Sizes and margins
-----------------

Slots
~~~~~

A slot is taken at allocation and freed at retire, and the ingress credit
comes back two clocks after retire (the ``slot_release`` register, then
``req_ready``). The ``slot_release`` flag only returns the credit and writes
no slot state. A slot retired in clock *t* can be allocated in *t* + 1, and
allocation then writes every field of the slot. A lookup reaches allocation 5 clocks after acceptance, so at
one lookup a clock 7 credits are always in transit outside the slots. The 8
extra credits of the allocation queue cover them with one to spare, so that
all 64 slots can hold lookups. A deeper queue would not help: allocation
takes at most one lookup a clock, as ingress does, so a lookup that has
waited in the queue stays there until requests pause, and each extra entry
only puts off a stall by one clock.

A lookup of six probes at bank 3 decides its sixth probe at edge 5 + 5 x 9 +
8 = 58 and retires in the next clock, 54 clocks after allocation. At one
lookup a clock the 64 slots turn over in 64 clocks, which leaves about 9
clocks for such a lookup to wait at the issue ports over its six grants
before in-order retire stalls ingress. Without the six-probe limit (Design
review, R4) a lookup could hold a slot for 128 clocks.

Update queue
~~~~~~~~~~~~

The aging queues of release 1.1 stood in the sequencer, 8 entries of 51 bits
a bank, and sent each update over the probe link, where it took the issue
port's grant or a free launch register, a bank queue entry and a pipeline
clock. On the bench's traces one bank takes 26% to 32% of the updates, and
its full queue held retire in 95 of the 150 stall clocks of seeds 1 to 4
(run record throughput-3). The update path of `Aging update path`_ replaces
them. Its queues stand in the partitions, 8 entries of 12 bits, 4 x 8 x 12 =
384 flops in all, and the head keeps a 4-bit credit count and a flag per
bank.

The aging memory's write port is free in every clock whose compare stage
holds no (S,G) probe and no aging clear. At 2.5 probes, every probe but a
lookup's first may be an (S,G) probe, which at an even share takes a bank's
port in (2.5 - 1) / 4 = 0.375 of its clocks, and the updates need 0.125 of
them, so an update waits only through bursts of (S,G) probes. The wait rule
bounds a head at 19 clocks. In the throughput model (Throughput model,
Attempt 6) the queue of a bank reached 8 entries, held the retire of a
(\*,G) lookup in 0 to 9 clocks and took an empty pipeline clock 5 to 7 times
in 400,000 clocks at 2.5 probes, and no head waited more than 17 clocks.

Once no lookup is in flight, no probe takes the write port and a queue
drains one entry a clock. The last update of a burst, behind at most 7
others, writes within 5 + 8 = 13 clocks of its retire at bank 3, which is 10
after ``res_valid``, inside the 32 clocks that the Interface specification
gives (Aging). Under traffic the bound is 154 clocks after ``res_valid``
(`Aging update path`_), inside the 280 that it gives.

Bank queue and its credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At bank 3 a credit taken at issue (edge 0) is back at the issue port after
the relay (1), input register (2), dequeue into the macro read (3), bank
output register (4), relay (5) and head capture (6), and can be spent at edge
7. Banks 0 and 1 take 6. An issue port sends at most one probe a clock and the
bank serves one a clock, so a queue of 7 covers the loop, and the queue fills
beyond the loop only while other accesses take the bank's macros.

Those accesses are few. Each command needs at least one core register write,
which crosses into ``clk`` and back, and takes the bank for one clock, so at
the APB's peak rate a bank loses about 1% of its clocks (see Throughput model,
APB command rate). Aging updates no longer use the probe link, apart from
the rare empty clock of the update path's wait rule. The depth was chosen on
a model that still sent them as bank messages, so the choice is on the safe
side. By this pipeline the queue does not limit throughput from a
depth of 8 up, which differs from the architects' statement that depth 8
holds full rate only to about 2.0 probes per lookup.

The throughput model measures the highest probes per lookup at full rate for
depths 8, 16 and 24, with commands at the APB's peak rate and with aging
updates counted as bank messages. Its figures, and the difference from the
architects' statement, are recorded in Throughput model, Results and Queue
depth and the stated limit. It finds the three depths alike, and the limit set
by the slot margin above and the workload's probe-count mix.

The depth is then chosen within 8 to 24, nearest the planned cell count of
the bank, which gives 24 (see the note below).

.. note::

   The bank's trial synthesis gave 6,587, 8,248 and 9,317 cells (macros
   included) at depths 8, 16 and 24. The throughput model shows no
   difference in rate between these depths, so ``BANK_QUEUE_DEPTH`` is 24,
   the depth whose size comes nearest the planned 19,000 cells.

Result credit loop
~~~~~~~~~~~~~~~~~~

A credit spent at retire (edge 0) gives ``res_valid`` after two relays and the
output register (edge 3). The receiver samples it at edge 4 and, freeing the
buffer in the next clock, pulses ``res_credit``, which the east register
samples at edge 5. Two relays bring it to the credit counter at edge 8, and
retire can spend it from the next clock. The loop is 9 clocks, so the receiver
needs 9 buffers for one result a clock. Spending a credit in the clock it
arrives would save one clock, at the cost of the pulse from the last relay
reaching the retire decision. The receiver's rules are in Interface, Result
interface.

Band wires
~~~~~~~~~~

From the partition's ports, each bank needs 168 private wires in the band
(probe 102, wake, update valid, configuration valid, reset, two scan inputs,
and 60 back). The shared configuration bus, the update bus and test and BIST
signals add 63, and the result path 54 (53 east and ``res_credit`` west). At
the band's west end, where all four links pass, that is 4 x 168 + 63 + 54 =
789 wires, as in release 1.1, whose updates went over the probe link. A
private configuration bus per bank would raise it to 933, so the bus is
shared.

The band routes east and west on M2, M4 and M6. Taking a quarter of M2 (25.9
tracks per um, also used by the relay cells) and 60% of M4 (20.8 per um) and
M6 (15.6 per um) gives 28.4 wires per um, so 789 wires need 28 um. We plan
the band 30 um tall. The count falls eastward, to 513 past the relays at
bank 1's east end, where banks 2 and 3 each get a relayed copy of the two
buses, and to 285 past bank 2.

Pins
~~~~

* Bank: 232 signal pins on its south edge, 220 um long. On M5, at 0.048 um
  pitch, the edge has about 4,600 tracks, so pins are placed over the band
  wires they connect to, not packed.
* Top, west edge: request 106, APB 85, clocks and resets 4, test 26, in all
  221 on 149 um. Top, east edge: 54. The long edges have no pins.

Memories
--------

The block has 61 macros, each behind a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 26 16 8 10 40

   * - Macro
     - Size (um)
     - Level
     - Count
     - Use
   * - ``fakeram_256x64``
     - 16.72 x 42
     - top
     - 16
     - Bloom filters
   * - ``fakeregfile_64x64``
     - 8.36 x 28
     - top
     - 9
     - key copies (8), result tags (1)
   * - ``fakeram_256x128``
     - 16.72 x 84
     - bank
     - 8 x 4
     - table ways
   * - ``fakeregfile_64x64``
     - 8.36 x 28
     - bank
     - 1 x 4
     - aging bits

* The kit's model of ``fakeregfile_64x64`` has the wrong ports and the
  ``fakeram`` models OR their writes into the word, so the project writes
  simulation models for all three. The register file is 1R1W with a bit
  write mask, and a read of the word being written returns the old word.
* A macro's enable is asserted only in a clock that carries a read or write
  for it, and its clock is gated by the same condition. No macro is enabled
  at idle. A bank's macros are enabled only in clocks that carry a probe,
  aging update or configuration access for that bank. Assertions in the RTL
  check both rules.
* ``test_mode`` holds the macro enables low.
* The macros' timing views are typical only. Timing through them carries the
  10% derate for a typical-only view, and figures that rest on them are
  estimates.
* Each level has a March BIST controller, one at the top and one in each
  bank, started over APB. It covers all 61 macros and ends by writing 0 to
  each word. It must pass in simulation of the final netlist.

Clocking
--------

Clock gating
~~~~~~~~~~~~

All clock gates are one ICG wrapper. Its test enable is ``scan_en``, and the
domain's synchronized reset is ORed into its enable, so gated flops see
edges during reset.

* Each bank has a root gate at its clock pin. Its enable is the OR of:

  * the wake bit in the input register,
  * the bank's busy term: input register valid, queue not empty, any
    pipeline stage valid, output register valid, a pending credit, the
    update input register valid, the update queue not empty or a pending
    update credit,
  * a configuration access in the input register (``cfg_valid`` as
    registered) and ``cfg_ack``, which is high for one clock and clears at
    the next edge,
  * BIST busy or a BIST start waiting for the bank to drain,
  * reset.

* The wake bit gives the root gate a clock of notice, because the gate sits
  at the clock pin, ahead of the bank's insertion delay. A probe to an idle
  bank must clock its way through all stages to the output register, which
  the busy term keeps open after the wake has passed (Design review,
  R2).
* An update needs no wake. Its valid flop runs on the ungated clock, and the
  busy term reads it as it reads the probe valid flop, so the root gate
  passes the edge at the end of the clock in which the flop holds the
  update, at which the update queue takes it. The path from the valid flop
  to the root gate's enable is a clock-gating check at the clock pin, timed
  by sign-off like the probe valid flop's. The update fields load through a
  gate of their own on the ungated clock, enabled by ``upd_valid`` at the
  pin, as the probe fields do by ``probe_valid``.
* Each sequencer slot, pipeline stage and queue entry has a gate of its
  own, enabled by its load condition.
* The slot gates of each group of eight slots (slots 8g to 8g + 7) hang on a
  group gate (see `Group gates`_).
* The flops left ungated are the bank input registers with their wake bit
  and update valid bit,
  the valid bits of relays, the group enable registers, the reset
  and clock-crossing synchronizers, the west request port register and the
  east credit register. In each bank the always-clocked flops are the
  wake, the probe, configuration and update valid flops and the BIST start.
  The request port register loads in
  every clock: a gate there would take ``req_valid`` straight from the pin
  one tree level ahead of the flops, which the port budget does not allow
  (run record top-route-3).

The target is at least 92% of flops behind a clock gate at each level, and we
aim at 95%.

.. note::

   The partition has 3,553 flops, 99.8% of them behind a clock gate, and the
   top 10,279 flops, 97.6% gated, by the project's own gating check on the
   routed netlists of both levels at commit 582b79f (see Checks). The group
   enables add 16 ungated flops at the top. With the new queues and the
   group gates the stitched top has 13,281 flops, 98.0% gated (run record
   top-place-4). With the update path of release 1.2 the routed partition
   has 3,644 flops, 99.8% gated, and the routed top 11,601, 97.7% gated
   (own gating check, commit 4313834).

Group gates
~~~~~~~~~~~

At idle most of the clock power is in the tree above the gates, which runs in
every clock. On the routed layout of commit f6fdf49 the buffers above the
gates took 6.29 of the 8.56 mW of idle power (see Checks, Clock power by
part), 1.54 mW of it in the head's tree above the slot gates alone. The slot
gates of each group of eight slots therefore hang on a group gate,
``u_sequencer.g_group[g].u_group_icg`` (eight in all), which stops the tree
below it and the 40 slot gates of slots 8g to 8g + 7.

The group gate is the ICG wrapper, so ``scan_en`` opens it and the head's
reset is ORed into the gate's own enable pin. The gate therefore opens in the
first clock in which the head's reset is asserted, whatever its enable
register holds, and the slot gates below it open in the same clock. The rest
of its enable comes from a register of its own, clocked by the ungated tree,
so that no gate enable is a logic path from the sequencer.

We considered gates on each partition's branch of the trunk and left them
out. The partition's root gate already stops the partition's own tree, which
took 0.36 mW for all four partitions at idle, and a gate at the partition's
clock pin would need a clock of notice ahead of the wake, which neither a
keyed nor a bypassed grant has, or the first transfer to a stopped branch
would be lost or a clock late (Design review, R16 and R17). The branch gates
would have saved about 0.74 mW at idle and nothing at quarter load, where a
branch with its hold would run in 95% to 100% of the clocks.

Group enable
^^^^^^^^^^^^

The enable register of group ``g`` loads the OR of:

* a lookup that can be allocated in the next clock (one in the filter read
  stage, at the filter output or in the allocation queue), when the
  allocation pointer lies in group ``g``, or the slot after it does and a
  lookup is allocated in this clock,
* any slot of group ``g`` from the head (the oldest slot in use) up to the
  slot before the allocation pointer, all 64 when every slot is in use,
* the head's reset.

The gate's enable is that register ORed with its value one clock earlier, so
the group runs one clock after each term falls. The extra clock covers the
clock after an allocation, before the pointers show the new slot in use, and
the clock of a retire, after which the head has moved on.

The terms read only the allocation pointer, the head and the count of slots
in use, and rely only on slots being allocated and retired in order. The
first term covers a lookup from the allocation queue as well as one from the
filters. A lookup stays in its slot from allocation to retire, so every
return and launch of a slot falls in a clock in which its group runs. Aging
updates leave from the retire register and the update register, which are
not behind the group gates.
The rule that verification checks is that every slot gate enable
(``allocate``, ``arrive``, ``launch`` and the group advance) is high only in a
clock in which its group's enable register is high.

Estimated effect
^^^^^^^^^^^^^^^^

The estimate takes the measured power of each part of the tree and the
share of clocks in which each group would run, both from the dumps of the
power check on the layout of commit f6fdf49 with the earlier fixed mix
(Checks, Clock power by part). A group of eight slots ran in 21% of the
clocks at quarter load and 58% at full load. The group gates are counted with
0.1 mW for their own tree, gates and enable registers, and the tree that slot
and other gates share is counted as half saved.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Change
     - Idle (mW)
     - Quarter (mW)
     - Full (mW)
   * - Measured on the layout of commit f6fdf49
     - 8.56
     - 20.40
     - 46.97
   * - Group gates
     - -1.91
     - -1.51
     - -0.81
   * - Delay buffers in front of the partition pins and band registers of
       the smallest clock buffer (see `Clock tree`_)
     - -1.23
     - -1.50
     - -1.50
   * - Estimate with both
     - 5.42 (12.1%)
     - 17.39 (38.9%)
     - 44.66

The estimate rests on the old basis and is thin at quarter load. With the
ordinary traffic of the workload and the aging and allocation queues the
window stays nearly full at full load, so the groups run in nearly every
clock and the full-load saving of 0.81 mW does not happen (quarter would then
read 38.2% of 45.47 mW). Quarter load meets its limit only if the smaller
delay buffers save at least 0.74 mW of the 1.50 mW counted, and the new
queues' flops, which are gated, are in no column. The figures that count are
those that the power check measures on the routed layout.

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge at the band's height. The tree is a designed
trunk along the band, built from one buffer type at an even spacing, with taps
at the four partition clock pins, the relays and the east port registers.

* The registers on port paths, at the west edge (request, ``req_ready``) and
  at the east edge (result, ``res_credit``), must arrive within 42 ps of their
  mean at every corner. That is 5% of the period.
* ASAP7 has one RC set, so a wire's delay is the same at SS and FF while a
  buffer's is not. A short buffered west branch and a long wire branch east
  would drift apart between corners, which is why the first estimate put the
  port registers 28 to 48 ps from the mean (Design review, R11).
* The west and east branches therefore leave the trunk at a common point near
  the middle of the strip and have matched wire length and the same buffer
  stages, so their delays track at every corner. The trunk from the clock pin
  to that point is common to both and adds no skew.
* The head's tree is balanced to the partitions' insertion delay, which
  is read from their timing views at each corner.
* All four partitions are placed at R0 and have the same tree. A bank farther
  east is clocked later by the trunk's delay to it, which helps the outbound
  link paths and costs the return paths. Relays split the links of banks 2 and
  3 so that each segment sees only part of it.

The group gates and the balance chains change the head's tree as follows:

* The group gates are placed by placement among their slots, and the tree
  builder builds one tree below each. The slot flops are then one gate
  later than the other sequencer flops, which the tree builder must balance
  within the head's skew limit of 25 ps. The decision clock runs from the
  slots into the issue ports, so this skew is reported on its own.
* The delay buffers in front of the partition pins and of the band taps (43
  and 192 on the current layout) are of the trunk's type. They only add delay
  and will be made of the smallest clock buffer of the list. At idle a delay
  buffer of the trunk's type takes 9.7 uW on average, and a running BUFx4 of
  the head's tree, which drives flops, 3.8 uW. We estimate a BUFx4 chain at
  about a third of the trunk type's power for the same delay, which has not
  been measured.

The APB tree is small and local to the west end of the head. Its port
registers are allowed 5% of the ``pclk`` period, 500 ps.

Resets
------

Each domain has a reset of its own, taken through a two-flop synchronizer and a
register into an active-high synchronous reset. What each reset does alone,
and the minimum lengths, are given in Interface, Clocks and resets.

* The core reset leaves the synchronizer at the west edge and is registered
  again along the band, next to the relays, so that no reset net spans more
  than about a bank's width. The partitions take it already synchronized.
* The head and the banks are reset together. The first accept follows the
  end of the head's reset, and its first probe is launched 5 clocks later. A
  bank's reset ends at most 3 clocks after the head's, so no bank receives a
  probe while the bank's reset is still asserted.
* ``rst_n`` alone reloads the bank credit counters to the queue depth, the
  slot credit to 72 and the result credit count to 0, and drops the lookups
  in flight, the allocation queue, the retire register, the update register
  and the update credit counts, which reload to 8. The partitions' update
  input registers and update queues are cleared by their reset. Updates in
  flight are lost. The ``pclk`` side sees it only through the core-in-reset flag.
* ``presetn`` alone clears the bridge, the DATA registers and the ``pclk``
  side of the handshake. The core goes on with lookups, and a command already
  handed to it finishes there.
* SRAM contents are not changed by a reset. A BIST cut short by ``rst_n``
  leaves part of a March pattern in the memories, so software starts it
  again.

No port accepts a transfer while the logic behind it is in reset:

* ``req_ready`` is low while ``rst_n`` is in effect.
* Core registers answer with ``pslverr`` = 1 and no effect while the
  core-in-reset flag is set.
* The bank links and the configuration bus are driven from logic in the same
  reset, so they are idle while it lasts.
* Credit pulses that arrive while ``rst_n`` is in effect are lost, which is
  why the receiver waits before its first credit.
* While ``presetn`` is asserted the bridge ignores APB inputs. After it, the
  bridge starts no new core request until the core's acknowledge has been
  seen low, because the core may still be answering the abandoned one.

Minimum lengths
~~~~~~~~~~~~~~~

The figures in the Interface specification cover what each reset must clear:

* ``rst_n`` in ``clk``: two synchronizer flops and the reset register, up to
  three distribution stages to the far banks and the east edge, and one edge
  with reset at all flops. Every clock gate, the group gates included, has
  the domain's reset ORed into its enable pin by the ICG wrapper, so the
  gates open in the clock in which reset arrives and no registered enable
  has to be cleared first. That is 7 clocks, or 8 when the first flop resolves a
  clock late, well inside the figure.
* ``rst_n`` in ``pclk``: the core-in-reset flag needs up to 3 ``pclk``
  periods through its synchronizer, and the aborted request must then be seen
  low by the core while the core is still in reset, or the core could carry
  out the command after the reset. That is about 4 ``pclk`` periods and 3
  ``clk`` periods, and 8 ``pclk`` periods gives twice the margin.
* ``presetn``: two synchronizer flops, the reset register and one edge in
  reset make 4 ``pclk`` periods.

From the first edge at which ``rst_n`` is sampled high, the east credit
register makes its first normal capture at most 7 edges later (up to 4 in the
synchronizer and reset register, since the first flop may resolve a clock
late, and 3 in distribution). A credit sampled 16 edges after that first edge
is therefore counted, with 9 clocks to spare.

Design for test
---------------

* Full scan at both levels. All flops are scan flops, and chains are formed
  by clock domain, balanced and stitched by placement.
* The top has 12 chains on ``scan_in[11:0]`` and ``scan_out[11:0]``, all on
  the west edge. One chain holds the ``pclk`` flops alone.
* Each bank has 2 chains. Bank ``b``'s chain ``c`` is a segment of top chain
  ``2b + c``: the top chain runs along the band to the bank's ``scan_in[c]``
  and returns from its ``scan_out[c]`` to the west edge. That keeps all test
  pins on the west edge and costs 16 band wires.
* In ``shift`` both clocks run at 10.0 ns, ``scan_en`` opens all clock gates
  and ``test_mode`` holds the macro enables low. Nothing else is bypassed.
* ``scan_en`` is distributed by a buffer tree.

.. note::

   The partition's two chains hold 1,776 and 1,777 flops. At the top, the
   three head chains of ``clk`` hold 3,356 or 3,357 flops and the ``pclk``
   chain 210 (run record top-place-3); the eight partition chains pass
   through the banks.

Spare cells and metal-only ECOs
-------------------------------

Both levels carry groups of unused cells on a grid over their rows, so that a
fault found after tape-out can be fixed by a change of the metal layers
alone. A fix is written as a short script that says which spare becomes
which gate and which pins move to which nets, and the ECO stage wires it on
the routed database of the release.

What a fix needs
~~~~~~~~~~~~~~~~

We size the spares from the fixes that a block of this kind needs after
tape-out. Three are typical:

* A changed condition. A term is missing from a bank's busy term, so the
  root gate stays shut in a clock that carries an update, or a wait rule
  issues a clock late, as the partition's wait rule did before release 1.2.
  The missing term is one more OR into the enable: a NOR2 and an inverter,
  or one OAI21 where the term meets an existing NAND. The late issue is a
  changed decode of a count, two NAND2 or NOR2 and an XOR2 at most. Neither
  needs a flop.
* A new status or error bit. A sticky bit records an event, such as a
  parity error seen in a bank, and is read through a free bit of an existing
  read word. It takes one flop, an AOI21 that sets it and clears it through
  D, an inverter, and an AO22 with an inverter where it joins the read
  multiplexer. A bit that is read in the other clock domain takes two more
  flops for its synchronizer.
* A count that saturates wrongly, such as a credit count that wraps when
  the far end grants more credits than it holds. Done from spares on the
  top's 7-bit result credit count of release 1.3, which wrapped at 128
  credits, holding it below the top takes a decode of the count against 125 (two
  NOR2, two NAND2, two inverters and an AOI21), a flop that registers the
  decode, because the count's next value arrives late in the clock, a
  buffered run to the last credit relay, and an AO22 used as an AND at that
  relay. The count's registers stand at about (266, 99) um and the relay at
  (587, 27) um, about 390 um apart. One BUFx4 cannot drive that run. Into
  320 um of the platform's signal wire it gives a 737 ps edge at the AO22
  (341 ps if the whole run is on M6), against the kit's 320 ps limit. These
  are estimates from a single timing of the kit's SS Liberty with the wire
  model of ``make report-spare-wire``, which has no buffer case yet. The
  run takes a BUFx4 at the count and three more from band groups, so that
  no stretch is much over 120 um. With the buffer that the ECO stage puts
  on the moved flop's scan chain, that is thirteen gates and a flop, from
  five groups (the top's trial, run record eco-trial-1).

Such fixes take two to thirteen gates and up to three flops. Most of the gates
are NAND2, NOR2, AOI21, OAI21 and inverters, with an XOR2 for a compare, an
AO22 for a multiplexer and buffers for a long run. A group below holds the
gates and flop of any one of these fixes near its logic, except where a fix
also reaches far away, as the credit fix does.

The mix
~~~~~~~

Every group holds the same 15 spares and one tie cell. Instances are named
``spare_gNNN_KIND``, where ``NNN`` numbers the group.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 12 22

   * - Kind in a name
     - Cell
     - Flavour
     - Count
     - Function
   * - ``inv2_0``, ``inv2_1``
     - ``INVx2_ASAP7_75t_L``
     - LVT
     - 2
     - inverter
   * - ``inv4``
     - ``INVx4_ASAP7_75t_L``
     - LVT
     - 1
     - inverter
   * - ``buf2``
     - ``BUFx2_ASAP7_75t_L``
     - LVT
     - 1
     - buffer
   * - ``buf4``
     - ``BUFx4_ASAP7_75t_L``
     - LVT
     - 1
     - buffer
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x1_ASAP7_75t_L``
     - LVT
     - 2
     - NAND2
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1_ASAP7_75t_L``
     - LVT
     - 2
     - NOR2
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_L``
     - LVT
     - 1
     - !((A1 & A2) | B)
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_L``
     - LVT
     - 1
     - !((A1 | A2) & B)
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - LVT
     - 1
     - (A1 & A2) | (B1 & B2)
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - LVT
     - 1
     - XOR2
   * - ``flop_0``, ``flop_1``
     - ``SDFHx1_ASAP7_75t_R``
     - RVT
     - 2
     - scan flop, QN only
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - LVT
     - 1
     - drives ``spare_gNNN_tie_low``

* The gates are LVT. A fix lands on a path that is already timed, often
  with little slack (the top's worst setup path has +18.7 ps in sign-off),
  and its wires are longer than the placer would have made them. Into
  45 um of wire at SS an LVT ``NAND2x1`` rises in 57.8 ps against the RVT
  cell's 72.1 ps (the kit's SS Liberty, 20 ps input slew). The LVT cell
  leaks about nine times as much as the RVT one at TT, but at this count
  that is a few microwatts (see `How each check counts them`_). SLVT is not
  used, because it counts against the SLVT ceiling and leaks more again.
* The flops are RVT ``SDFHx1``, the cell that synthesis gives every
  register, so a new register has the clock to output and the hold of most
  of its neighbours. After the repairs 94% of the partition's registers
  and 77% of the top's are still that cell (final netlists of the layout
  with spares).
* The kit has no two-input multiplexer. The AO22 with an inverter on its
  select serves.
* There is no spare clock gate. A gate added after the tree is built would
  be a new branch whose insertion delay a metal-only change cannot balance,
  and its enable would need a clock-gating check at that delay. A new
  register that loads only on a condition takes the clock of a neighbouring
  register, gated or not, and holds its value through D with the AO22.

The count
~~~~~~~~~

A level gets one group in each cell of a 30 um grid over its core that has
room for it, so the count follows from the spread below and not from a share
of the cells. Both levels come out within the usual 1.5% to 5% of their
synthesized cells.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 14 10 18 16

   * - Level
     - Grid
     - Groups
     - Spares
     - Ties
     - Cells at synthesis (release 1.2)
     - Spares of synthesis
   * - ``mfib_bank``
     - 8 x 4
     - 22
     - 330
     - 22
     - 10,006
     - 3.3%
   * - ``mfib``
     - 40 x 5
     - 74
     - 1,110
     - 74
     - 59,680
     - 1.9%

* In the partition the south row of the grid, under the macros, gets 8
  groups. The three rows beside the macros get 14, of which 12 stand in
  the four pin channels between the macro pairs and 2 between way 7 and the
  aging file. Their 10 other cells have less than a fifth of their area
  free.
* The top counts its own cells only, since the partitions carry their own
  groups. The head gets 44 groups and the band east of it 30. The 120 grid
  cells over the partitions get none, and 6 of the head's 50 are left to
  their neighbours (see `The spread`_).
* The top is below 2% because the head is dense: its 44 groups serve about
  80,000 placed cells, against 15,000 for the partition's 22. A logic cell
  of the head has a median of 4 complete groups within the reach, as many
  as elsewhere, but more fixes can compete for them.

The spread
~~~~~~~~~~

The core is cut into ceil(width / 30 um) by ceil(height / 30 um) cells. A
group is placed at the free point nearest each cell's centre, where free
means outside every macro or partition with its 2 um halo and outside every
hard blockage. A cell with less than a fifth of its area free is left to its
neighbours. The rule covers the dense regions too:

* In the head, the grid cells between the filter rows, over the hash trees
  and the sequencer, are mostly free and get their group at or near the
  centre. In the filter rows the groups stand in the channels between the
  filter pairs, and 4 cells there and 2 beside the sequencer's register
  files are left to their neighbours.
* In the partition's compare region beside the macros, the free points lie
  in the pin channels where the compares stand.

The reach is the spares check's rule: every logic cell must lie within
45 um (Manhattan) of the centre of a complete group. We take it from the
wire delay at SS. The platform's signal wire is 32.3 ohm/um and 0.173 fF/um,
so 45 um is 1.45 kohm and 7.8 fF. An LVT ``NAND2x1`` driving it into a
register's D input rises in 57.6 ps against 18.8 ps with no wire, the wire
adds 6.3 ps, and the slow edge at D adds 21 ps to the register's setup time.
On a path from a register through one spare gate to a register:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Wire of 45 um
     - Arrival (ps)
     - Setup (ps)
     - Slack lost (ps)
   * - none
     - 91.3
     - 42.3
     - 0
   * - after the register
     - 163.6
     - 43.1
     - 73.2
   * - after the spare
     - 136.5
     - 63.3
     - 66.2
   * - on both sides
     - 221.6
     - 64.8
     - 152.8

One hop at the full reach thus costs about 70 ps, 8% of the 840 ps period,
and a spare gate with the full reach on both sides costs 153 ps, 18%. At
twice the reach the same path loses 298 ps, over a third of the period,
which few paths of the design have to spare. A fix on a path with less
slack than the table gives takes the spares nearest its ends or a spare
buffer. The table is from ``make report-spare-wire`` (the kit's SS Liberty,
20 ps input slew, the wire in ten sections), and the figure at 90 um from
the same target with ``SPARE_WIRE_REACH=90``.

How a spare sits
~~~~~~~~~~~~~~~~

* Every input of a spare gate, and the D input of a spare flop, is tied low
  by its group's tie cell on the net ``spare_gNNN_tie_low``, which carries
  nothing else. Gate outputs are open.
* A spare flop's SE pin is on ``scan_en``, and its SI and QN pins are
  stitched into the level's chains by location, like every other scan flop.
* A spare flop has no reset, because no ASAP7 scan flop has one. A fix that
  needs a cleared register clears it through D, from the level's
  synchronized reset. The ECO script can name that reset only at the QN of
  its register (``rst`` in either level), because it names nets at register
  pins, ports and its own nets alone. The top's ``rst`` register stands at
  about (244, 40) um in the head, so a cleared register at the east end of
  the band takes a run of about 950 um with buffers from the band's groups.
  A reference to any existing net, such as a leaf of the reset's buffer
  tree, is not supported yet.
* Clock. The spares are inserted with their flops behind the partition's
  root gate (``u_root_icg.u_cell``) and on ``clk`` at the top, so that the
  stitch puts them into chains of that clock. While the tree is built the
  flops are taken off the clock, because on the root net about a hundred
  sinks spread over the head gave its tree three more levels. Once the tree
  is built, and at the top once it is balanced, each spare flop hangs on the
  leaf net of the nearest register of the same clock port and shares that
  register's gate, if any. At the top no spare flop joins a leaf that a
  balance chain or a clock gate drives directly, since those were sized for
  their own registers, and a group farther than 25 um from its register
  takes a ``BUFx12`` of its own halfway between that register and the
  group, so that the leaf carries half the run and the buffer the other
  half. With the buffer beside the register, driving the whole run, two
  spare flops read 60.7 ps of clock slew at TT, over the 60 ps limit. A
  spare flop that a port reaches, such as the head of a scan chain, is a
  port register and takes no buffer, however far it stands, since the
  buffer's delay put it 49 ps after the mean arrival at SS, over the port
  skew limit of 42 ps. It hangs on its register's leaf. The stage fails if a spare flop has no clock before the tree
  or no register of its clock is left. A fix that needs
  another leaf moves the flop's clock pin onto the leaf of a register of
  that clock (``clk:REGISTER`` in the script).
* The spares are inserted in the placement stage after the timing repairs,
  legalized with the rest and then locked, before the scan stitch and the
  clock tree. Gates, ties and tie nets are marked don't-touch, so that no
  repair or resizing changes them. The flops are locked but not marked,
  since the tree builder stops on a marked clock sink. No stage may move or
  resize a spare or take one for its own use. The spares check fails on any
  spare that is moved, changed or missing, on a gate input or flop D input
  off its tie net, on a gate output that drives a net, and on a spare
  flop whose CLK, SE, SI or QN pin is open or whose CLK, SE or SI pin sits
  on its tie net. That a flop's clock is a leaf of its chain's clock is left
  to the scan shift check and to sign-off's timing checks.
* Every spare instance starts with ``spare_``, so that the checks, the
  power reports and the pictures can tell the spares apart.

Near the APB bridge the register nearest a spare flop can be a ``pclk``
register, while the stitch puts every spare flop into a ``clk`` chain. In
``shift`` the tester drives ``clk`` and ``pclk`` from separate pins and the
shift constraints time no hold between them, so a ``pclk`` leaf inside a
``clk`` chain would miss hold by several hundred picoseconds. A layout that
hung the spare flops on the nearest register of any clock put five of the
top's on ``pclk`` leaves, and its first chain flop after ``scan_in[8]`` read
-720 ps on a max-delay path between the clocks (run record spares-1). The
flow therefore keeps each spare flop on its chain's clock, as stated above.

How each check counts them
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Spares
   * - Sign-off's structure check
     - Accepts the tied inputs and open outputs as they are. The
       configurations need no ``[[allow]]`` row for the spares.
   * - Sign-off's equiv and rtl checks
     - The spares drive nothing that reaches an output or a compared
       register with scan held off, so both checks pass with them present.
   * - Scan shift check and full scan
     - Spare flops are in the chains. Full scan covers every flop, and a
       spare flop taken by a fix is then already scanned, which a metal-only
       change could not arrange afterwards. A flop that a fix moves onto the
       other clock leaves its chain (see `The ECO stage`_). They add 44
       flops to the partition's chains and 148 to the top's own.
   * - Sign-off's clock-domain crossing check
     - A spare flop belongs to the clock of its leaf. One on a ``pclk`` leaf
       inside a ``clk`` chain makes paths between the clocks through SI
       pins, which this check has not judged on the layout with spares.
   * - Flops behind clock gates
     - The spare flops count with the flops of their leaf. The gating check
       gives the figure with and without them (``--without-spares``).
   * - SLVT share
     - The spares hold no SLVT cell, so they lower the share slightly.
   * - Leakage and idle power
     - Counted in full. The spare gates do not switch. A spare flop clocks
       at idle where its leaf is ungated.
   * - Utilization
     - Counted in the placed and routed figures. The starting figure is
       taken after the scan swap, before the spares.
   * - Cell ceilings
     - Count the synthesized netlist, which holds no spare.

.. note::

   Figures of the release 1.3 layout (commit 0604042, the final DEF and
   netlist of both levels in the release clone). The gating and SLVT figures are from
   ``scripts/gated_flops.py`` and ``scripts/vt_share.py`` on the final
   netlists, the reach from ``scripts/check_spares.py`` on the final DEFs,
   the areas from the final DEFs with the kit's LEF sizes, and
   the leakage from the unconditioned ``leakage_power`` of each spare
   master in the kit's TT Liberty (0.70 V, 25 C), times its count.

   .. list-table::
      :header-rows: 1
      :widths: 34 33 33

      * - Figure
        - ``mfib_bank``
        - ``mfib``
      * - Flops behind clock gates, with spares
        - 99.8% of 3,688
        - 97.5% of 11,749
      * - Flops behind clock gates, without spares
        - 99.8% of 3,644
        - 97.7% of 11,601
      * - Spare flops on ungated leaves
        - 0 of 44
        - 20 of 148, all on ``clk``
      * - SLVT share, with spares
        - 2.5% of 15,062
        - 14.4% of 83,794
      * - SLVT share, without spares
        - 2.5% of 14,710
        - 14.6% of 82,610
      * - Spare area (2.041 um² a group)
        - 44.9 um²
        - 151.1 um²
      * - Spare share of sign-off's cell area
        - 1.78% of 2,517.7 um²
        - 1.28% of 11,795.1 um²
      * - Spare share of the core
        - 0.18% of 25,291 um²
        - 0.086% of 175,784 um²
      * - Utilization in the router's final report (release 1.2)
        - 56% (56%)
        - 74% (74%)
      * - Spare leakage at TT (17.46 nW a group)
        - 0.38 uW a copy, 1.54 uW for four
        - 1.29 uW
      * - Largest distance from a logic cell to a complete group
        - 42.5 um (45 allowed)
        - 41.1 um (45 allowed)

   The figures are those of the release 1.3 layout (run record
   release-1.3): the own gating, SLVT and spares checks on the final
   netlists and DEFs, and sign-off's cell area from the release run. The
   block's spares leak 2.83 uW, 0.056% of its 5.05 mW of standard-cell power
   at idle in release 1.2 (Power and IR notes). The 20 spare flops on
   ungated ``clk`` leaves at the top add their clock pins at idle, about
   1 uW each by the kit's clock-pin power. No spare flop hangs on a leaf of
   the balance chains, so none has a delay chain of its own. An earlier
   layout with spares read an SLVT share of 25.4% at the top, from its
   repairs after placement, against 14.4% in the release layout and 14.0%
   in release 1.2.

   In the first release run of release 1.3 (commit 6387f12) the partition
   passed every sign-off check with the spares in, with no ``[[allow]]``
   row for them, and the top passed every check but ``clocks``: six band
   spare flops read 72.5 ps of clock slew at TT and two port registers
   stood 42.9 ps from the mean arrival. The rule for far groups above and
   the trunk in the band's south rows came after that run (design review
   R59). In the release run of commit 0604042 both levels pass every
   check with the release bars, again with no ``[[allow]]`` row for the
   spares. The ``rtl`` check leaves 252 of 12,280 compare points of the
   partition and 145 of 38,166 of the top to random cycles (Verification,
   Equivalence). The scan shift check passes on both levels (``make
   check-scan-LEVEL``): 2 chains with 3,688 flops in all in the partition, and 12
   chains with 26,501 at the top.

The ECO stage
~~~~~~~~~~~~~

* Input. A fix is a short Tcl script of four commands. ``eco_anchor`` names
  a register near the fix, or a point in microns for a repeater on a long
  run, ``eco_net`` declares a new net, ``eco_cell``
  takes the free spare of a kind nearest the anchor and connects every one
  of its pins, and ``eco_connect`` moves an input pin of an existing cell to
  another net. Nets are named by the register whose QN, D or clock pin they
  reach, by a port, or by a declared net. A register's D net is the one it
  had before any edit of the script.
* Database. The stage runs on the level's routed final database of the
  release, with its filler and decap cells.
* Routing. Only the changed nets lose their wires. An incremental global
  route gives them guides, and the detailed router routes them again. Note
  that a changed net is routed again whole, so a spare flop that moves its
  clock pin reroutes both leaf nets and changes the clock arrival at their
  other sinks. The detailed router can also rip up a neighbouring net to
  clear a violation. The top's trial rerouted ``_019272_``, bank 0's
  ``probe_group[21]`` input, which the stage's list of rerouted nets leaves
  out. The list and the timing after the fix must cover every net whose
  wires differ from the release, which the stage does not do yet.
* Cells. The stage adds, moves and removes no cell, fillers and taps
  included, and runs no repair. A fix that misses timing takes a spare
  buffer or inverter in its own script. Nothing is resized.
* Scan chains. A spare flop whose clock pin moves gets a spare ``BUFx2`` on
  its chain net beside the next flop of its chain. That covers the skew
  between two leaves of one clock into the next flop, but the hop from the
  previous flop gets no buffer, although a later leaf fails it the same
  way. The buffer does not cover a move onto a leaf of the other clock
  either, such as the synchronizer of a status bit that is read in
  ``pclk``, where the leaves differ by several hundred picoseconds (see
  `How a spare sits`_). Such a flop must leave its chain, its neighbours
  joined in metal, and is then not scanned. The stage times only the
  functional mode, so neither hop is reported. It does not handle these
  cases yet.
* Fill. The flow draws no metal fill, only filler and decap cells, which
  stay where they are, so there is no fill to put back. The GDS is written
  from the new DEF as in the flow.
* Layers. A fix uses the level's signal layers, M2 to M6 in the partition
  and M2 to M7 at the top, with pin access on M1. M8 and M9 carry power and
  take no fix.
* Results. The stage writes the database, DEF, netlist, SPEF and GDS, the
  spares that it took, the rerouted nets and the worst slacks before and
  after. The spares check then runs on the new DEF with the taken spares
  excused. Its reach counts only groups with no taken spare, so a fix that
  takes one spare from a group that is the only one within 45 um of some
  cell fails it, although 14 spares are left there. On the layout with
  spares that holds for 5 groups of the partition (54 cells) and 11 at the
  top (694 cells). After an ECO the reach must be judged per kind, from the
  free spares, which the check does not do yet.
* Sign-off. A fix has its own sign-off configuration with the level's
  limits, a ``[frozen]`` table against the release's database and its own
  targets. The table keeps the base layers, pins and outline, which makes
  the fix metal-only. It does not keep the clock tree, because a flop that
  moves its clock pin changes the tree's sinks, so that move is judged by
  the timing checks alone.

Floorplan
---------

The block is an 8:1 strip of about 1,197 x 149.3 um between the pipe's
unicast FIB and its flow counters. Requests, APB and test enter on the west
edge and results leave on the east edge toward the replication engine.

.. code-block:: text

    west                                                                  east
    +------------+-------------+-------------+-------------+-------------+
    | head       | u_bank0     | u_bank1     | u_bank2     | u_bank3     |
    | 16 filters | 8 x 256x128 |             |             |             |
    | sequencer  | aging file  |             |             |             |
    | 9 files    | pins south  |             |             |             |
    |            +-------------+-------------+-------------+-------------+
    |            | band: links, relays, wake bits, clock trunk, results      |-->
    +------------+-----------------------------------------------------------+

* The head is 300 um wide and full height. The filters stand in two rows
  of eight, north and south, in mirrored pairs that share a pin channel, with
  ingress, mask and hash between the rows. The sequencer and its nine register
  files sit at the head's east side, nearest the band.
* Four partitions of about 220 x 118 um stand in a row along the north edge,
  4 to 12 um apart, all at R0, so bank 3 is the farthest. Inside, the eight
  table macros stand in a row along the north edge in mirrored pairs around a
  pin channel that holds that pair's compares. The queue and control sit
  along the south edge by the pins.
* The band, 30 um tall, runs under the partitions. It carries the bank links
  with their relays and wake bits, the clock trunk and the result path. The
  outbound relays of banks 2 and 3 stand near their banks and the return
  registers of banks 2 and 3 near the head, each where its two segments
  leave equal slack (see the floorplan notes, Band and relays). The return
  registers of banks 0 and 1 stand at the head end of the band, next to the
  sequencer. The result and credit relays divide the 896 um from the head
  to the east edge into three segments of about 300 um.
* Partitions route to M6 and the top to M7. M8 and M9 carry power only.
* Channels between partitions hold no logic and are at most 12 um wide.

The outline follows from the ratio. The strip's height is the partition's
height plus the 30 um band and a margin, and its length is the head, four
partitions and four gaps of about 4 um. A partition must hold its cells and
macros at 54% utilization, so a narrower partition is taller, and the strip
is 8:1 with partitions about 220 um wide. The strip is then 300 + 4 x 220 +
4 x 4 = 1,196 um long and 149.3 um tall.

A partition is at least as wide as its macro row: eight macros of 16.72 um,
three gaps of 1.08 um between the backs of the pairs and the aging file with
its 6 um channel, 151.4 um in all, plus four pin channels. Each pin channel
carries 350 to 580 vertical wires, which need 15 to 24 um, so the least width
is about 214 um. At 220 um the channels are 16.6 um wide.

Partitions start at 54% utilization. A 220 x 118 um partition has about
12,800 um² outside its macros and their halos, which at 54% would hold about
6,900 um² of cells. A bank of about 19,000 cells, at ASAP7 sizes (0.36 um²
for a scan flop and far less for most gates), is expected to need well under
half of that. The partition's height is therefore set from the first
synthesis at 54%, once its width is fixed by the ratio.

.. note::

   The partition is 220.00 x 118.26 um and the strip 1,196.75 x 149.31 um
   (8.015:1) with a head 300 um wide, widened from 250 um because the first
   global route of the head overflowed (run record top-route-2). The first
   outline, with partitions of 229.99 x 113.13 um, was 1,236.55 x 144.18 um
   (8.58:1) and did not fit the slot. The derivations are in the floorplan
   notes.

Power grid and IR drop
----------------------

* Bumps on a 50 um grid cover the strip, with VDD and VSS alternating in a
  checkerboard. On the 1,196.75 x 149.31 um strip that is 24 columns and
  3 rows, 36 bumps per rail, and the chip's grid may shift them.
* The bumps feed M9, and M9 feeds M8. Each bump is modelled as its pad
  footprint on the M9 straps of its own net, never as one point.
* M7 straps run over the partitions down to their M6 straps, which are the
  partitions' supply pins.
* The head, at about 1.3 W/mm², sets the M8 and M9 strap widths. Its 0.033 mm²
  then draw about 43 mW, about 62 mA at 0.70 V over about 7 VDD bumps.

The limit is 3% of the supply on each rail at 1.25 times full-load power.
Static drop scales with current, so at the workload's power the limit is
3% / 1.25 = 2.4%. The drops of the two levels add, so the budget is shared:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Share
     - Limit
     - At 0.70 V
   * - Top: bumps to partition pins and top cells
     - 2.0%
     - 14.0 mV
   * - Bank: its M6 pins to its cells
     - 0.4%
     - 2.8 mV

Macro power for IR is 2.0, 1.0 and 0.6 mW for a ``fakeram_256x128``, a
``fakeram_256x64`` and a ``fakeregfile_64x64`` enabled every clock, scaled by
each macro's enable rate in the full-load workload. For a two-port macro a
clock with either port enabled counts. The planning figures at one lookup a
clock and 2.5 probes per lookup are:

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 12 16

   * - Macro
     - Count
     - Enable rate
     - mW each
     - mW in all
   * - Filters
     - 16
     - 1.0, one read a lookup
     - 1.0
     - 16.0
   * - Key files
     - 8
     - 1.0, written at each allocation
     - 0.6
     - 4.8
   * - Tag file
     - 1
     - 1.0
     - 0.6
     - 0.6
   * - Table ways
     - 32
     - 0.625, probes per bank a clock
     - 1.25
     - 40.0
   * - Aging files
     - 4
     - at most 0.25, one set a lookup over four banks
     - 0.15
     - 0.6

That is 21.4 mW of macros in the head and about 10.2 mW in each bank.

.. note::

   The partition's static drop at the workload's power is 0.14% on VDD
   and 0.12% on VSS against its 0.4% share (run record bank-route-3). The
   top's drop from the bumps is 1.48% (10.4 mV) against its 2.0% share, at
   91.98 mW in all (run record top-route-3, sign-off run top_full1).

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Target
     - Measured by
   * - One lookup a clock at 2.5 probes per lookup on average
     - ``workload`` run
   * - Latency at most 32 clocks, two probes, no contention
     - ``latency`` run
   * - Round trip at most 9 clocks at bank 3
     - ``latency`` run
   * - Standard-cell power at idle at most 15% of full load
     - ``idle`` run on the routed netlist, TT activity
   * - Standard-cell power at quarter load at most 40% of full load
     - ``quarter`` run on the routed netlist, TT activity
   * - At least 92% of flops behind clock gates
     - netlist count at each level
   * - SLVT at most 35% of cells at each level
     - netlist count at each level
   * - No macro enabled at idle
     - assertions, ``idle`` run
   * - Static IR drop within the shares above
     - IR check at both levels

Standard cells use RVT and LVT. SLVT goes only where timing needs it. Full
load is the ``workload`` run with table writes at the APB's peak rate.

Throughput workload
~~~~~~~~~~~~~~~~~~~

The throughput target is judged on the testbench's sustained workload, which
must be the following:

* One request is offered in every clock, with 9 receiver buffers and table
  writes at the APB's peak rate. The writes rewrite installed entries and
  filter words with their own values, so that no checked lookup races them.
* Lookups come in shuffled blocks of 200, which hold exactly 69, 48, 33,
  23, 16 and 11 lookups of 1 to 6 probes (502 probes, 2.51 a lookup). That
  is the truncated geometric mix at a mean of 2.5 (34.75, 23.98, 16.54,
  11.42, 7.88 and 5.44 percent), rounded by largest remainder toward the
  longer lookups, so a block is never lighter than the exact mix.
* Exactly 100 lookups of a block end as (\*,G), half of each count, the
  larger half of every second odd count. Lookups of one probe that are not
  (\*,G) end as no route, and the others as (S,G) hits.
* Keys come from a pool of random groups and sources in one VRF, with
  table entries and filter words that give each flow its probe count, as
  listed in Verification, Traffic. No address is chosen for its bank, so
  every probe goes to the bank that the hash matrices give.

The measure is the accepted lookups in an 8,192-clock window, times 1000 /
8192 in integer division, which must be at least 1000, with the probes per
1,000 lookups over the same window at least 2500. The window starts a new
block, and the window allows no clock in which ingress refuses the
request. The probe count is the planned count of the lookups accepted in the
window. Aging updates are not probes, and a probe that only a filter access
caused is not counted.

The quarter-load and idle runs of the power check use the same flows. At
quarter load one request is offered every fourth clock with no table
writes. At idle no request is offered and the APB is quiet.

.. note::

   The testbench's ``workload`` run reads 1000 at its sign-off seed with
   the update path (run record throughput-4), and 999 at seeds 2 to 4. On
   random draws the throughput model still refuses the request in about
   one clock in 4,000 at 2.5 probes, because of six-probe lookups at the
   head of the window, and its worst 8,192-clock window reads 998
   (Throughput model, Attempt 6).

.. note::

   The partition synthesizes to 9,902 cells at queue depth 24 and the top to
   55,452 (run records bank-place-1 and top-synth-2), against the plan's
   estimates of about 19,000 and 20,000. The sequencer is about 38,000 of the
   top's cells. With the aging queues, the allocation queue and the group
   gates the top synthesizes to 61,916 cells (run record top-place-4),
   within the size limit but above the planned 55,000. The update path of
   release 1.2 moves the aging queues into the partitions as 12-bit update
   queues: the partition synthesizes to 10,006 cells and the top to 59,680
   (sign-off run top_full8).

Planned sizes
~~~~~~~~~~~~~

The planned sizes follow the first full synthesis of both levels: 10,000
cells for a partition and 55,000 for the top without its partitions. The
specification's size limits are twice these, 20,000 and 110,000 cells.

RTL freeze
----------

The RTL of both levels is frozen at its state of commit cba5846 (the request
port register without a clock gate). Both levels have reached GDS and full
sign-off on it, the partition passes, and coverage is 100% of lines and
branches in the partition and 99.7% and 98.8% at the top. A later change to
``rtl/`` needs a reason from a report, a review or a failing test, named in
its commit message. The power ratios at quarter load and idle are the open
item most likely to call for one, since they need a change of the clock
structure. The update path of release 1.2 is such a change, made for the
rate goal (run records throughput-3 and throughput-4) after its
specification, model and review.
