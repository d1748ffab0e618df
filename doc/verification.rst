Verification
============

The block is verified at its ports by one self-checking testbench, ``mfib_tb``, written from
the interface specification alone. A transaction-level model predicts every result, and the
bench compares each result in order, every register read and every ``pslverr`` against it.
Every run starts with both resets and the memory BIST, which leaves every memory word zero,
so that no run depends on the power-up contents. The bank partition is tested where it
stands, as ``dut.u_bank0`` to ``dut.u_bank3``, and every run sends probes to all four banks.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/mfib_model_pkg.sv``
     - Types, register map, hash functions over the matrices of the specification
       (``tb/mfib_hash_tables.svh``, the bench's own copy), entry builders with parity.
   * - ``tb/mfib_model.svh``
     - The model class: table (4 banks, 256 buckets, 8 ways), filters (16 of 256 words),
       aging words, length registers, and the lookup with its probe order, six-probe limit,
       parity and RPF rules and aging effect. It also returns the probe count.
   * - ``tb/mfib_tb_if.sv``
     - Interface between the bench class and the top module.
   * - ``tb/mfib_tb_env.svh``
     - Request driver, result checker, APB master, reset and BIST sequences, and the traffic
       builder.
   * - ``tb/mfib_tb_tests.svh``
     - One task per run.
   * - ``tb/mfib_tb_pkg.sv``
     - Package that holds the two classes.
   * - ``tb/mfib_tb_receiver.sv``
     - Result receiver.
   * - ``tb/mfib_tb.sv``
     - Top module: clocks, DUT, receiver and the copy of driven values onto the DUT inputs.

The model is a class, and the sequences are class methods, because Verilator inlines module
tasks and package functions at every call. With the model as package functions the bench
did not compile in reasonable time.

Driving and sampling
~~~~~~~~~~~~~~~~~~~~

The bench drives at the falling edge of each clock. The top module copies the driven values
onto the DUT inputs a little later (an eighth of a ``clk`` period, 0.2 ns on ``pclk``),
because Verilator did not re-evaluate logic behind a DUT port when a class wrote an
interface signal, and the APB bridge then decoded a stale address. Core outputs are sampled
at the falling edge and APB outputs 0.5 ns before the rising edge of ``pclk``. ``pclk`` runs
at 10 ns with a 3.37 ns offset, so that its edges never meet those of ``clk`` at 0.840 ns.

After ``presetn`` the master raises ``psel`` at the falling edge that follows the fourth rising
edge of ``pclk`` with ``presetn`` high, which is the earliest start that the specification
allows. The DUT first samples ``psel`` high at the fifth edge.

Checks
~~~~~~

- Each accepted request gets the model's outcome at acceptance. Results must arrive in order
  with tag, pointer, interface and status equal to it. In the ordering cases the model
  computes every allowed outcome and the result must match one of them.
- Aging words are read back after the lookups that set them have drained, and compared with
  the model, which applies an outcome's aging bits when its result is checked. A core reset
  at idle must leave every aging bit as it was.
- In ``aging_queue`` the first read goes out 32 clocks after the last result, the earliest
  command that must see every (\*,G) update, and under traffic 280 clocks after the result
  of one (\*,G) lookup whose bank's probe queue does not fill. Where the ordering table leaves the
  order free the word must equal one of the allowed values, and after a core reset in
  traffic every bit must lie between a lower bound (the bits of earlier runs, of (S,G) hits
  whose results were seen and of (\*,G) results seen 280 clocks or more before ``rst_n``
  fell) and an upper bound (those and the bits of every result seen or lookup lost).
- Latency: a lone two-probe lookup at bank 3 must take at most 32 clocks, and each added probe
  at bank 3 at most 9, the round trip.
- Every APB read is compared, and ``pslverr`` is checked on every access. Registers of the
  ``pclk`` domain must answer with no wait state, and core registers during ``rst_n`` at
  once.
- The receiver asserts that results received never exceed credits granted, and that results
  held never exceed its buffers.
- Reset rules: ``req_ready`` and ``res_valid`` low from the fifth ``clk`` edge of ``rst_n``,
  ``req_ready`` low until 4 edges after ``rst_n`` is sampled high, ``STATUS.CORE_RESET``
  clear within 4 ``pclk`` periods of the end of ``rst_n``.
- Length writes: every length write must drop ``req_ready`` while it is on the bus. The model
  takes the new value at the first ``clk`` sample after the drop at which ``req_ready`` is
  high again, so the lookup accepted at that edge and every later one are predicted with the
  new lengths, and those accepted before the drop with the old. No lookup may be accepted
  between the drop and the rise, and the access must complete after the rise, within 5
  ``pclk`` periods of it. Length writes are started only while ``req_ready`` is steady,
  because a low that ends just as the write reaches the core would read as the drop.
- BIST: ``BIST_STATUS`` must read 2 (done) after a clean BIST, and after a BIST over
  faulty macros it must carry the fail bit and the fail bit of every controller that owns a
  faulty macro, as described under Memory faults.
- A run fails when a result is missing for 4,000 clocks, when an APB access waits 2,000
  ``pclk`` periods, or after 2 ms of simulated time.

Result receiver
~~~~~~~~~~~~~~~

The receiver follows the integration rules of the specification. Its input side is reset by
``rst_n``, and it judges results only after five rising edges with ``rst_n`` low, since the
block's outputs are specified only from the fifth edge of a reset. Before that change the
gate-level runs of the top failed from an all-ones start, at time 0 (run record top-route-3). After its reset it grants one credit per clock for each buffer, the first in the
16th clock after the first rising edge at which ``rst_n`` is high, which is the first clock
the rule allows. It frees a buffer in the clock after a result arrives, so a result launched
at edge *k* returns a credit that the block samples at edge *k* + 2. Every run uses 9 buffers,
the minimum for one result a clock, except ``credits``. A hold input keeps results in their
buffers, which stops the credits.

Traffic
~~~~~~~

The ``workload`` run sends ordinary traffic, on which the throughput target is
judged. Each lookup takes its probe count from the truncated geometric mix of 1
to 6 probes at a mean of 2.5, which is the maximum-entropy mix for that mean,
and half the lookups end as (\*,G), so that each of those sends an aging update
to its group entry's bank (Interface, Aging).

- The bench derives the weights itself. They are in proportion to *r*\ :sup:`n`,
  and bisection on the mean gives *r* = 0.690010 and 34.75, 23.98, 16.54, 11.42,
  7.88 and 5.44 percent for 1 to 6 probes.
- Lookups are drawn from shuffled blocks of 200. A block holds 200 times each
  weight, rounded by largest remainder: 69, 48, 33, 23, 16 and 11 lookups
  (34.5, 24.0, 16.5, 11.5, 8.0 and 5.5 percent), 502 probes, a mean of 2.51. No
  share moves by more than 0.25 points, and the rounding goes toward the longer
  lookups, so a block is never lighter than the exact mix.
- Half of each count ends as (\*,G). Of the odd counts, every second one gives
  the larger half to (\*,G), so a block holds exactly 100. The other lookups end
  as (S,G), except those of one probe, which end as no route after a group probe
  that misses, because one probe cannot reach an (S,G) entry. Over a block that
  is 50% (\*,G), 33% (S,G) and 17% no route.
- The window starts a new block, so it holds whole blocks but for the last,
  and its mean stays near the block's 2.51 whatever rate the design reaches.

Keys are random, and no address is chosen for its bank, so every probe goes to
the bank that its hashes give. The run uses one VRF (``0x0A6``), group
candidates /32 and /24 and source candidates /32, /28, /24, /20 and /16:

- 60 random groups: 24 with a group entry at /32, 12 with one at /24 behind a
  /32 that passes its filter without an entry, and 24 with only such a /32,
  which end as no route. Every group entry names the five source candidates in
  its ``smask``.
- 18 random sources, three for each depth from 0 to 5. A source of depth *q*
  passes the filters of source candidates 0 to *q* - 1, so under a /32 group
  entry its (\*,G) takes 1 + *q* probes, and under a /24 one 2 + *q*.
- For each count from 2 to 6, eight (S,G) entries, each for one random group
  and source pair, at the source candidate that ends the lookup at that count.

Every pair of group and source is a flow (1,046 flows). The model classifies
each by its probe count and end with every entry and filter word in place, and
the 34 pairs that the mix does not use (seven probes, which end in the slow
path) are left out. Each lookup takes its class from the block and a random
flow of that class. Every seventh lookup arrives on a wrong interface. The
APB writer runs as in the fixed mix below.

At the end of the window the bench prints the measured mix, its mean, the
(\*,G) share and the probes and (\*,G) updates of each bank, and the run fails
when a share is more than 0.5 points from its exact weight, when the (\*,G)
share is more than 0.5 points from 50%, or when the mean is below 2.5. The check
failed as it must on an early version of the bench whose class lists were
wrong (86.4% (\*,G), a mean of 3.35).

The ``workload_fixed`` run keeps the earlier fixed mix, which uses group
candidates /32 and /24 and source candidates /32 and /24 in one VRF. It has 33
flows, sent in turn in a shuffled order:

- eight groups that hit at /32, each with four flows: two (S,G) hits at /32 (two probes
  each), an (S,G) hit at /24 behind a /32 source that passes its filter without an entry
  (three probes), and a (\*,G) hit after both source probes miss (three probes)
- one group that misses at /32 and hits at /24, with one (S,G) hit at /32 (three probes)

That is 83 probes in 33 lookups, 2.515 a lookup, which the window reports as 2515 per 1,000.
Addresses are chosen so that the planned probes are spread evenly over the banks. Every
seventh lookup arrives on a wrong interface. While lookups run at one a clock, the APB
rewrites installed entries and filter words with their own values, back to back, which keeps
the bus at its peak rate without a race with any checked lookup. The ordinary traffic keeps
its writer in the same way.

Workload results
~~~~~~~~~~~~~~~~

At commit 1ea95fa the bench was built from the files of ``design.json``, the
macro models and the kit's sequential cell models with
``verilator --binary --timing --timescale 1ns/1ps -O2 --top-module mfib_tb``
and run as ``Vmfib_tb +test=workload +period_ns=0.84`` (seed 1, as sign-off
runs it). ``make bench TEST=workload``, which runs the test in the simulator,
gives the same window and figures. Seeds 2 and 3 show how much the figures
move with another set of keys. The RTL misses full rate on ordinary traffic, as the throughput model
predicts (0.976 lookups a clock with the banks drawn evenly).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 30 22

   * - Run
     - ``lookups_per_kclk``
     - ``probes_per_klookup``
     - Mix, percent for 1 to 6 probes, and (\*,G)
     - Probes by bank
   * - ``workload``
     - **971**
     - 2510
     - 34.5 24.0 16.5 11.5 8.0 5.5, 50.0
     - 5700 4889 4429 4957
   * - ``workload +seed=2``
     - **955**
     - 2510
     - 34.5 24.0 16.5 11.5 8.0 5.5, 50.0
     - 5018 4935 5755 3955
   * - ``workload +seed=3``
     - **962**
     - 2512
     - 34.4 24.0 16.6 11.5 8.0 5.5, 50.0
     - 4630 4937 4950 5297
   * - ``workload_fixed``
     - 1000
     - 2515
     - 2 and 3 probes only
     - planned even

The table above is the RTL before the aging and allocation queues (commit
1ea95fa). With them (commit b781fea and later) the same runs give 997, 989 and
997 lookups per 1,000 clocks for seeds 1 to 3 and 2509 probes per 1,000
lookups, and sign-off's bench run on the closing layout's RTL reads 997
(``top_full5``). In the ``workload`` window of commit 1ea95fa 7,955 of 8,192
clocks accepted a lookup. Because the
keys are few (60 groups, 18 sources), the banks' shares of probes differ from a
quarter by up to 3.5 points in seed 1 and 4.9 in seed 2, and the (\*,G) updates
by more. We tried twice the groups (120), which gave 960 and 966 at seeds 1 and
2 and added 2 s to the run, and did not keep it. The rate goal of 1,000
lookups per 1,000 clocks is met at the sign-off seed since release 1.2, with
the update path (run record throughput-4).

Seeds 4 and 5 on the RTL of release 1.0 give 997 and 1000. The fourth attempt
at the rate goal, probes sent ahead, ran the locked bench on its own RTL and
read 997, 985, 994, 982 and 997 for seeds 1 to 5 (run record throughput-2).
It was not adopted, and its tests stay with it in the attempt's commits
(tag ``attempt-probes-ahead``, the second parent of merge commit 16a0377).

For the fifth attempt a trace monitor (``tb/mfib_trace_tb.sv``) is bound
into the top beside the locked bench and reads the DUT only. ``make traces``
runs ``workload`` at seeds 1 to 5 with it and writes each accepted lookup
(acceptance, allocation, probes with their banks, launch and capture clocks,
retire, aging update) and the clock events of the ingress, issue ports,
aging queues and configuration accesses as CSV. At commit 240eb46 every
figure, window and bank line of the five logs equals that of the locked
bench run without the monitor, line by line. ``scripts/trace_summary.py``
prints the stall clocks with the cause read two clocks before each, and
exits 1 on a cut-off or malformed trace (shown on a cut copy, on a copy
with a word for a number and on a missing prefix). The monitor has not been
compiled by sign-off's simulator. ``make traces`` stops with the run's
failure when a run fails, shown with a missing RTL file
(``make build/traces/workload_seed1 RTL=rtl/missing.sv`` exits 2).

With the update path of release 1.2 the monitor takes each update at the
update register, logs its write at the bank and the bank's empty issue
clocks, and checks every update against its lookup's last group probe: the
bank, the way of the probe's response and the bucket, which it hashes from
the probe's key on the link with the reference model's ``HB`` matrix
(Design review, R41). ``make traces`` fails on a wrong update and on a log
without the monitor's count line. On commit dc43d42 it checked 4,600 to
4,602 updates a seed and found none wrong. On a copy of the RTL whose update
hash had its kind bit set, all 4,602 updates of seed 1 were wrong and the
target failed; the locked bench failed that run too. ``make test`` runs the
traces.

``make netlist-workloads`` runs ``workload`` at seeds 1 to 5 on the routed
netlists of both levels. On the layout of commit 9060c59 it read 1000, 999,
999, 999 and 1000, the same as on the RTL.

Memory faults
~~~~~~~~~~~~~

The simulation models in ``macros/`` can hold one stuck-at-1 fault each, on bit 0 of one
word. Faults are only possible with the plusarg ``+memory_faults``, and without it the models
behave as before. A fault is armed in one macro instance by writing a fixed pattern to the
word, and dropped by writing its inverse anywhere in that instance. We select instances this
way because a fault in every macro at once would let the other macros of a controller hide a
compare path that never reports. The patterns are:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Model
     - Arming write
     - Command that issues it
   * - ``fakeram_256x128``
     - data ``FA170A2B3C4D5E6F708192A3B4C5D6E7``
     - ``TABLE_WRITE``
   * - ``fakeram_256x64``
     - data ``FA175E6F708192A3``
     - ``FILTER_WRITE``
   * - ``fakeregfile_64x64``
     - data 0 under the mask ``FA175E6F708192A3``
     - ``AGING_CLEAR``

A lookup never writes these values, and no other run uses them.

Runs
----

Built as in Workload results and run one after another, the twelve runs took
101 s at commit b6d9ba7, on the RTL with the aging and allocation queues and
the group gates, and all passed. The longest were ``ordering+aging_queue``
(16.4 s), ``limits`` (16.3 s), ``quarter+idle`` (10.0 s) and ``workload``
(8.8 s). ``make bench`` passed every entry of the list at that commit too
(``bist`` without ``+memory_faults``). The longer bursts and queues of commit 08ace18 bring
``limits`` to 18.9 s and ``ordering+aging_queue`` to 19.6 s, about 107 s for the list; the
other runs were not timed again. At commit 1ea95fa,
before those queues and the ``window`` and ``aging_queue`` tests, they took
77 s.
At commit 398d8e1 the ``apb`` run became ``apb+test_mode``, and
``signoff run signoff/mfib.toml --only bench -j 2 --out build/signoff/tb3_bench`` passed all
16 items in 56 s. There the longest runs were ``ordering+aging_queue`` (8.1 s, and 116 us
simulated against 81 us before the bursts of single lookups) and ``limits`` (5.7 s).
``make bench`` passed every entry of the list at that commit too (``bist`` without
``+memory_faults``), two at a time in 85 s, with ``ordering+aging_queue`` the longest (30 s).
On this RTL ``workload`` gives 997 lookups per 1,000 clocks at 2509 probes per 1,000
lookups (seed 1), still short of the goal of 1,000, and ``workload_fixed`` gives 1000. ``+test=`` takes one test or several joined by
``+``, each starting with both resets and the BIST. ``quarter+idle``,
``credits+window`` and ``ordering+aging_queue`` are single runs so that the
list stays within the twelve runs that sign-off allows.
``make bench TEST=NAME`` (with ``SEED=N`` for ``+seed=N``) runs one entry of the list
on the RTL in the simulator and leaves its log in ``build/bench``. It took 19 s for
``workload``, compilation included.
The ``bist`` run needs ``+memory_faults`` for its fault cases and skips them without it.
The design review findings named below are those of the Design review table.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Coverage
   * - ``workload``
     - Ordinary traffic (above), one request offered every clock for about 10,000 clocks,
       9 receiver buffers (the minimum of the specification), table and filter writes at the
       APB's peak rate. Measures the rate over 8,192 clocks after 1,000 of warm-up and checks
       the window's mix. Covers R1 (result file write port) and R6 (result credit counter
       position) with the minimum buffer count. Gives the full-load activity for power.
   * - ``workload_fixed``
     - The same run with the fixed mix of 2.515 probes a lookup on evenly loaded banks.
   * - ``latency``
     - Lone lookups of one and two probes to each bank, and of three probes all in bank 3,
       with the latency and round-trip limits (R7). The same lookups again, each after 300
       idle clocks, so that the first probe meets an idle bank, with the same limits. Then one
       (S,G) lookup per bank on a wrong interface, a core reset at idle, and the aging words
       read back, every word of bank 0 among them.
   * - ``quarter``
     - The workload's ordinary traffic at one lookup every fourth clock, for power. Runs
       with ``idle`` as ``quarter+idle``.
   * - ``idle``
     - Clock running with no requests for 4,096 clocks, for power. Checks that nothing
       comes out and ``req_ready`` stays high.
   * - ``resets``
     - ``rst_n`` alone in mid-traffic at its minimum length, then again while results wait
       for credits, ``presetn`` alone while a table write is on the bus, both together. After
       each, a request in the first cycle ``req_ready`` allows, the receiver's first credit
       in the first allowed clock and an access in the first allowed cycle (polled, once
       exactly 4 ``pclk`` periods after ``rst_n``, and after ``presetn`` at the fourth edge,
       checked to the half period). Then ``rst_n`` in each ``pclk`` cycle of a table write
       and of a length write, and ``presetn`` in each cycle of a table write,
       each checked for old or new entry as the ordering table allows. ``presetn`` also
       abandons a length write that waits for held credits, and a core read issued at the
       first allowed edge must wait for the core and return the register. Covers R3 (APB access
       during core reset), R5 (result credits after ``rst_n``) and R13 (credits lost at
       reset).
   * - ``apb``
     - Every register, the four length registers read at their reset value before any
       write, bit 6 of the length bytes, ignored address bits 1:0, unlisted
       addresses (with aliases of listed ones), writes to read-only registers, every command
       and its errors (unknown ops, bank above 3, aging index above 63), DATA registers left
       alone by failing commands and by filter and aging reads, aging read and partial clear,
       and core accesses during ``rst_n`` and right after it. Covers R3. Runs with
       ``test_mode`` as ``apb+test_mode``.
   * - ``test_mode``
     - A known word in each of the 16 filters, a (\*,G) entry and its aging bits, then a
       ``FILTER_WRITE`` to every one of those words, a ``TABLE_WRITE`` of the entry and an
       ``AGING_CLEAR`` of its word, all with ``test_mode`` high and ``scan_en`` low. Once
       ``test_mode`` is low again every word must read as before, since ``test_mode`` holds
       every macro enable low.
   * - ``bist``
     - BIST started with lookups waiting for credits (it must wait, ``req_ready`` low), every
       command failing while busy, a second start ignored, length registers usable once the
       lookups have left (``req_ready`` still low), all memories zero after it, lookups
       finding nothing, then a BIST at idle. Covers R2 (bank root clock gate) for a BIST
       started at idle. Words of every bank's table and aging memory and of a filter that no
       step wrote must read zero. Then ``rst_n`` in the middle of a BIST, after which
       ``BIST_STATUS`` must read 0 and words written in every bank and in filters must keep
       their value for longer than the BIST would have run. With ``+memory_faults``, a BIST with one
       faulty table way in each bank (way 2 in bank 2) and one faulty filter word must set
       every fail bit, and one with only a faulty aging word in each bank must set those of
       the four banks.
   * - ``limits``
     - Lookups of exactly six and of seven probes with and without a group hit, five group
       misses then a group hit as the sixth probe (R4, six-probe limit), parity errors in the
       group bucket, in the (S,G) bucket and in an invalid entry, RPF fail on (S,G) and
       (\*,G), lowest way wins, aging of a (\*,G) entry against an (S,G) entry with
       different interfaces (R12, aging bits of group entries), and the channel plan of
       sources 10.0.0.n sending to groups 232.0.0.n for n = 1 to 100, all installed and
       looked up (R9, shared hash matrix). Last, source candidate 7 (/0) with an (S,G) entry
       and a passing filter, under a group whose ``smask`` leaves it out, which must give
       (\*,G), and under one whose ``smask`` names only it, which must give (S,G). The six-
       and seven-probe cases and the parity cases are also sent back to back, at least 64
       lookups for each case and shifted by one case every 64 lookups, so that every case
       reaches every one of the 64 lookup slots.
   * - ``credits``
     - A receiver with one buffer at full offered load, then credits withheld until
       ``req_ready`` drops, then released. Covers R6. Runs with ``window`` as
       ``credits+window``.
   * - ``window``
     - Two- and three-probe lookups and one-probe (\*,G) lookups in every bank at full offered
       load, with 9 receiver buffers. Six times the receiver holds its credits for 400 clocks,
       after which the lookups accepted past the results sent must be exactly the 72 request
       credits, with ``req_ready`` low and every result credit used. Each release lets the full
       window turn over with every retired slot allocated again at once, and 3,000 clocks
       of credits held and released at random lengths of 1 to 12 clocks make retire and
       allocation meet at every offset. Every result is checked in order.
   * - ``banks``
     - Single probes to each bank in turn at quarter load and alone after 300 idle clocks
       (R2), four lookups timed from the measured latencies to finish in four banks in the
       same clock with a sweep of one clock either way (R1), then 1,500 lookups at full rate.
       Then each bank in turn takes 256 lookups with both probes in that bank, which keeps
       its queue fed at one probe a clock, while three table writes and a table read to the
       bank leave probes waiting in the queue. Then the way sweep and the candidate bank
       sweep described below.
   * - ``ordering``
     - Table write against probes of the same entry ((S,G) entry, and group entry whose new
       source mask gives (\*,G)), filter write and read against lookups at the six-probe
       limit, and aging set against a clear of the same word, each accepting exactly the
       outcomes that the ordering table allows. Length writes at full offered load, with flows
       whose results differ between the settings, and one issued while credits are withheld,
       which must wait with ``req_ready`` low for 600 clocks and complete only after the
       credits return. Lookups accepted before ``req_ready`` drops must use the old lengths
       and those from its rise on the new, and the write must complete within the bound
       given under Checks.
   * - ``aging_queue``
     - One-probe (\*,G) lookups and one-probe no-route lookups at bank 3 and bank 0. The
       (\*,G) result must take as long as the no-route one at the same bank, since it does not
       wait for its update. 600 (\*,G) lookups in a row to bank 3, and 300 to each of banks 0, 1
       and 2, fill the bank's aging queue. Then 24 distinct (\*,G) entries per bank are each
       looked up once in a burst, so that an update lost in a full queue leaves its bits
       clear. One (\*,G) update behind a stream of no-route probes to its bank is
       read 280 clocks after its result with the traffic still running. ``TABLE_WRITE`` of the
       entry's way and ``AGING_CLEAR`` of its word are set up while the (\*,G) result waits for
       credits, and the credits come back 0 to 36 clocks after the setup, so that both orders of
       command and update occur. An ``AGING_READ`` and an ``AGING_CLEAR`` that complete while the
       result is held must act before the update. A length write, ``rst_n`` and a BIST start
       follow bursts of (\*,G) lookups in every bank, with traffic offered in the first
       clock that ``req_ready`` allows after the reset and an ``AGING_READ`` as the first core
       access. The BIST must pass and leave every aging word zero. Runs with ``ordering`` as
       ``ordering+aging_queue``.
   * - ``random``
     - Random descending lengths, groups, sources, false filter passes, lookups at random
       gaps, entries and a filter word removed between rounds.

The new checks were seen to fail on bad inputs. On the RTL before the aging and allocation
queues (commit cfee3ba) ``window`` found 64 lookups held instead of 72, and ``aging_queue``
found the bits of a held (\*,G) result already set by an ``AGING_READ`` that completed before
the result left. On a copy of the current RTL in which the bank never writes an aging update,
``aging_queue`` stopped at 20 errors in its read-backs, and on a copy whose aging queue never
sets its wait flag the read 280 clocks after a result under traffic missed the update. The
copies were made in ``build/`` and are not kept.

Way sweep
~~~~~~~~~

The ``banks`` run ends with hits from every way of full buckets. We use two sets of two
buckets, found by trying random addresses against the model's hash functions:

- a group bucket that holds eight group entries, one a way
- an (S,G) bucket that holds eight (S,G) entries under the group entry at way 0, and in
  which a ninth source of that group lands without an entry

Every group entry gives a (\*,G) hit, the one at way 0 after its (S,G) probe for the ninth
source misses, so the (S,G) probe must not match any of the eight entries that share its group
and bucket. Every (S,G) entry gives an (S,G) hit. Each lookup is sent once on the expected
interface and once on its inverse, so every way reports both RPF pass and RPF fail, and every
entry ends with both aging bits set. The second set takes the first set's interface and
pointer values inverted, and its group and source addresses with all bits but at most one
flipped. Because every hash is linear, the flipped addresses land together again. The bit
left alone is chosen so that the flipped buckets can take the other two values of
bucket[1:0], and the first group and source are picked so that the four buckets take all
four values and sit in four different aging words. Every aging pair position
(``16*b[1:0] + 2*w``) is then read back after the lookups.

Candidate bank sweep
~~~~~~~~~~~~~~~~~~~~

The last step of ``banks`` sends the probes of later candidates to every bank. Group
candidates are /32, /20 and /8 and source candidates /32 down to /4 in steps of 4.

- Group side: for each bank *t*, a /8 group entry in bank *t*, and under it four /20
  candidates in banks 0 to 3 and /32 candidates in bank (*b* + *t*) mod 4 below the /20 in
  bank *b*. The /32 and /20 pass their filters without an entry, so each of the 16 lookups
  takes three probes and ends as (\*,G), and the pairs of banks of consecutive probes take
  all 16 values. They are sent alone, 48 clocks apart, so that the first probe bypasses the
  launch stage, and then twice at full rate.
- Source side: a /32 group entry in each bank with all eight source candidates in its
  ``smask``, and for each source candidate four sources whose source part of the bank takes
  each value, with only that candidate marked in the filters. The 128 lookups put the first
  (S,G) probe after a group hit in every bank at every candidate index. No (S,G) entry is
  installed, so each ends as (\*,G).

Filter marks of one candidate are put in one filter word where the address space allows,
which keeps the number of filter writes low.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Line
     - Run
     - Meaning
   * - ``FIGURE lookups_per_kclk N``
     - workload
     - Accepted requests per 1,000 clocks over the 8,192-clock window, rounded down.
   * - ``FIGURE probes_per_klookup N``
     - workload
     - Probes per 1,000 lookups from the model, over the lookups of the same window.
   * - ``FIGURE fixed_lookups_per_kclk N``, ``fixed_probes_per_klookup N``
     - workload_fixed
     - The same two figures for the fixed mix.
   * - ``FIGURE latency_two_probes N``
     - latency
     - Clocks from acceptance to ``res_valid`` of a lone two-probe lookup, the largest over
       the four banks.
   * - ``FIGURE round_trip N``
     - latency
     - Extra clocks per added probe in bank 3: the larger of the steps from one to two and
       from two to three probes.
   * - ``FIGURE cold_latency_two_probes N``, ``cold_round_trip N``
     - latency
     - The same after 300 idle clocks. The first probe's round trip is the warm round trip plus
       the clocks that a one-probe lookup at bank 3 loses after idle.
   * - ``FIGURE credit_loop_clocks N``
     - credits
     - Clocks between results with a single credit.
   * - ``FIGURE bist_clocks N``
     - bist
     - Clocks from the last result to the BIST status read that shows it done.
   * - ``FIGURE quarter_lookups_per_kclk N``
     - quarter
     - Lookups per 1,000 clocks in the quarter-load window.
   * - ``FIGURE window_start_ns N``, ``window_end_ns N``
     - workload, workload_fixed, quarter, idle
     - The measurement window, for the power analysis.
   * - ``FIGURE cycles N``
     - every run
     - Rising edges of ``clk`` in the run.

Plusargs
~~~~~~~~

- ``+test=NAME`` chooses the test (default ``workload``), ``+test=NAME+NAME`` runs several
  in turn, ``+seed=N`` the bench's own random
  sequence (gate-level runs reseed ``$urandom``, so the bench does not use it).
- ``+buffers=N`` overrides the receiver's buffer count, ``+no_writes`` leaves out the
  workload's APB writes, ``+max_errors=N`` raises the error count that ends a run (20).
- ``+memory_faults`` allows the fault patterns of the memory models (``bist`` run).
- ``+period_ns=T`` sets the ``clk`` period.

Update path tests
-----------------

The (\*,G) update path of release 1.2 (Specification, Aging update path) is
tested by a bench of its own, ``mfib_update_tb``, built on the main bench's
environment in the way of the fourth attempt's bench. The locked files are
unchanged. The tests were written from the specification and the partition's
port table, before the RTL of the path was read.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/mfib_update_tb.sv``
     - Top module: the main bench's top with the ports of ``dut.u_bank0`` to
       ``dut.u_bank3`` copied into an interface.
   * - ``tb/mfib_update_if.sv``
     - Bank ports that the tests read: ``upd_*``, ``probe_valid`` and
       ``probe_kind``, ``resp_*``, ``cfg_*``, ``bist_start`` and ``bist_busy``.
   * - ``tb/mfib_update_tests.svh``
     - The port monitor and the seven tests, in a class derived from the main
       bench's tests.
   * - ``tb/mfib_update_idle_tests.svh``
     - ``update_idle_margin`` and its monitor, in a class derived from the
       seven tests' class, which the top module runs.
   * - ``tb/mfib_update_pkg.sv``
     - Package that holds the class.

``make update-tests`` runs each test in a simulation of its own, with its log
and the runner's verdict in ``build/update``, and fails when a test fails or
gives no verdict. Tests run side by side with ``make -j``. ``tools/bench.sh``
takes ``BENCH_TOP`` and ``BENCH_EXTRA`` for this.

Port monitor
~~~~~~~~~~~~

The monitor samples every bank's ports once a clock and applies these rules in
every test:

- A bank never has more than 8 updates outstanding (sent on ``upd_valid`` and
  not yet answered on ``upd_credit``), and never gets a credit with none
  outstanding. Both counts restart with the bank's ``rst_n``.
- Credits come back in update order. Taking an update as head of the queue
  two clocks after its ``upd_valid``, or in the clock of the previous credit
  if that is later, its credit comes at least 1 and at most 19 clocks after
  that (the wait rule's write within 19 clocks of becoming the head, and the
  credit in the clock after the write).
- Each (\*,G) result is matched in order to an update at its bank, with the
  bucket, way and RPF bit that the model gives. Once every result has left,
  no update and no result is left unmatched and no update is outstanding 32
  clocks after the last ``res_valid``.
- At a ``bist_start`` pulse, and when ``req_ready`` rises at the end of a
  length write, no update is outstanding at any bank, and no update or credit
  moves while a bank's ``bist_busy`` is high.

An RTL assertion that fires ends the simulation with an error, which the
runner counts as a failed test.

Tests
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Test
     - What it checks
   * - ``update_same_clock``
     - A (\*,G) entry and an (S,G) entry share an aging word, at bank 3 and at
       bank 0. The (S,G) lookup is offered at 13 offsets around the clock at
       which its probe reaches the compare stage as the update becomes the
       head. Both entries' bits must be set in every case, and at least one
       update must have been held a clock by the (S,G) probe.
   * - ``update_clear``
     - ``AGING_CLEAR`` of the word against the update, with the lookup offered
       at 16 offsets, so that the update's write falls from about 6 clocks
       before to 9 after the clear's arrival at the bank's ``cfg`` port. The
       word must end as 0 or with the update's bits, the outcomes must split
       at one threshold of that distance, and an update held a clock by the
       clear must end set.
   * - ``update_read``
     - ``AGING_READ`` against the update in the same sweep, with the word
       already holding another entry's bits. The read must return the word
       with or without the update's bits, split at one threshold, and a read
       written 32 clocks after the last result must see them.
   * - ``update_full``
     - 32 two-probe (\*,G) lookups of bank 3, then of bank 0, at full rate,
       behind 12 and ahead of 300 (S,G) hits at that bank. The queue must
       fill, at least one
       (\*,G) update must be sent just after a credit freed a full queue, and
       every bit must be set. One update inside a stream of (S,G) hits must
       wait at least 17 clocks at the head, so that the empty clock of the
       wait rule is used.
   * - ``update_table_write``
     - Result credits are held after the group probe has decided, and a
       ``TABLE_WRITE`` replaces the group entry before the update is sent, at
       banks 3 and 0, and then with the credits released at 11 offsets during
       the command. The update must name the bucket and way that the probe
       found and set their bits, and at least two cases must have the table
       written between the decision and the update's write at the bank.
   * - ``update_reset``
     - ``rst_n`` while at least 6 updates wait at bank 3, with a request
       queued for the first clock that ``req_ready`` allows and an
       ``AGING_READ`` as the first core access. Every credited update must
       have its bits set, every queued one must not, and no other bit of the
       bank's 64 words may change. After the reset the queue must fill to 8
       again and never beyond.
   * - ``update_idle``
     - A length write and then the BIST, each issued while at least 4 updates
       wait at bank 3. The monitor's rules above and the aging bits of every
       entry before and after decide.
   * - ``update_idle_margin``
     - Eight one-probe (\*,G) lookups of one bank wait for result credits
       behind nine results held by the receiver, while a length write (of the
       value already set) or a BIST start reaches the core. Forty clocks after
       ``req_ready`` drops the credits come back, so the (\*,G) lookups retire
       last and their updates are the last thing that idle waits for. The rise
       of ``req_ready`` that ends the length write, and the first
       ``bist_start`` at any bank's port, must come at least 7 clocks after
       the last ``upd_credit`` pulse, and at most 16 clocks after it so that
       the case did wait for the update. Length write and BIST at banks 3 and
       0, four cases. The length cases then check the aging bits.

The bound of 7 clocks in ``update_idle_margin`` comes from the
specification. The count has a credit two clocks after its ``upd_credit``
pulse at the bank's port (Specification, Aging update path), idle needs every
count at its depth for 4 clocks (Specification, Sequencer), so idle is high
at the earliest in the sixth clock after the last pulse, and both the BIST
start and the end of the length hold are registered after it.

Results
~~~~~~~

``make update-tests -j4 SIM_THREADS=1`` at commit 80711a6, which holds the
joined RTL of both levels (merge commit 4313834) and the tests.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Test
     - Result
     - Notes
   * - ``update_same_clock``
     - pass
     - 2 of 39 updates at bank 3 and 3 of 39 at bank 0 were held by an (S,G)
       probe.
   * - ``update_clear``
     - pass
     - At both banks the write came first up to a distance of 2 clocks and
       the clear from 4. The update held by the clear was at 4.
   * - ``update_read``
     - pass
     - The read saw the update up to a distance of 0 at bank 3 and of -1 at
       bank 0, where no case fell at 0.
   * - ``update_full``
     - miss
     - ``update at bank 3 credited 20 clocks after it became the head, at most
       19``, and the same at bank 0. Every other check passed: 38 and 43
       clocks full, 5 and 7 updates sent just after full.
   * - ``update_table_write``
     - pass
     - 9 cases had the table written between decision and update.
   * - ``update_reset``
     - miss
     - The same line at bank 3. Every other check passed, with 15 updates
       written before the reset and 5 dropped.
   * - ``update_idle``
     - miss
     - The same line at bank 3. Every other check passed, with 8 updates
       queued when ``req_ready`` dropped and 4 when ``BIST_CTRL`` was written.

The three misses are one: under the wait rule the head writes in its 20th
clock, one clock after the specification's 19, and the credit follows a clock
later. The partition registers the hold of the issue from a count of 16, so
the hold falls in the head's 18th clock instead of its 17th. The bound of 157
clocks after retire becomes 165, still inside the 280 clocks of the Interface
specification (Aging). The partition was changed to hold the issue a clock
sooner, in clock 16 after 16 clocks of waiting (commit a988a88), and the
specification now counts the clocks of the rule from 0. On commit dc43d42,
which holds that change and the tests, ``make -j7 update-tests`` passes all
seven. The longest wait at the head was then 19 clocks from its first clock
to its credit, at banks 3 and 0, in ``update_full``.

``make -j2 update-tests SIM_THREADS=1`` at commit d121893 passes all eight
tests. In all four cases of ``update_idle_margin`` the event came 8 clocks
after the last update credit, and seeds 2 and 3 of the test gave the same.

Mutations
~~~~~~~~~

Each test was run once on a copy of the joined RTL outside the repository
with one rule broken. An RTL assertion that names the same rule was removed in
the copy, so that the bench had to find the fault.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Test
     - Mutation
     - First failing line
   * - ``update_same_clock``
     - The update's port select ignores the (S,G) probe in the compare stage.
     - ``aging word 7 of bank 3 reads 0000000000000001 after a (*,G) update and
       an (S,G) hit offered 10 clocks apart, expected 0000000100000001``
   * - ``update_clear``
     - The update's port select ignores the clear, so a clear of the same
       clock clears the waiting update's bits.
     - ``bench: clear against update, bank 0, no update met the clear at the
       write port``
   * - ``update_read``
     - A read that meets a write of its word returns 0.
     - ``aging word 20 of bank 0 reads 0000000000000000 with a command against
       its update, allowed 0000000000040000 or 0000000000050000``
   * - ``update_full``
     - Retire of a (\*,G) lookup no longer waits for an update credit.
     - ``update at bank 3 with 8 outstanding, sent without a credit``
   * - ``update_table_write``
     - An update to the bucket of the bank's last ``TABLE_WRITE`` is dropped
       at the write port, its credit kept.
     - ``aging word 41 of bank 3 reads 0000000000000000 after a TABLE_WRITE
       between the (*,G) decision and its update, expected
       0000000100000000``
   * - ``update_reset``
     - The update queue keeps its entries through every reset after the
       first.
     - ``upd_credit at bank 3 with no update outstanding``
   * - ``update_idle``
     - A length write takes effect without waiting for idle.
     - ``req_ready rose after a length write with 7 updates not written``
   * - ``update_idle``
     - The BIST starts without waiting for idle.
     - ``BIST start at bank 0 with 7 updates of bank 3 not written``
   * - ``update_idle_margin``
     - The head's idle term leaves out the update credit counts
       (``tests/cases/idle_without_update_credits.patch``).
     - ``length write 3 clocks after the last update credit at bank 3, at
       least 7``

In the ``update_reset`` run the sequencer's assertion on the update credit
count fired too, after the bench's line. The failing line of
``update_clear`` is the bench's own coverage line: with
the mutation no update is ever held by the clear, since the clear's mask
takes the clock instead.

The mutation that drops the update credits from the head's idle term
survived the first seven tests. Once no lookup is in flight no probe takes
the write port, so the queue drains within the 4 clocks of the idle margin,
and in ``update_idle`` the last lookups, not the updates, ended the wait (a
probe of the head's idle, not kept, saw it rise 24 clocks after the last
update credit in both of its cases).
The mutant still wrote every update before its idle in all our runs, and the
bank's own BIST start waits for its update queue, so no aging bit and no
rule of the port monitor differs. What it changes is the time of idle: in
``update_idle_margin`` the length write ended and the BIST started 3 clocks
after the last update credit at bank 3 and 4 at bank 0, against 8 on the
RTL, and the test failed all four cases with no other error.
``make update-mutants`` applies the patch to a copy of the RTL in
``build/update_mutants`` and passes only when ``update_idle_margin`` fails
there on this check. It is part of ``make test``.

The kill rests on the specification's timing of idle at the partition's
ports. At the top's ports alone the mutant shows only as an earlier rise of
``req_ready`` and an earlier end of the APB access, which the Interface
specification does not fix. That no input sequence can make the mutant lose
or misplace an update has not been proved, and a change of the credit
return path must change the bound of the test with it.

Not covered by these tests:

- The Interface rule that a read completing before the result acts before
  the update. The sweeps put no read there, and the locked ``aging_queue``
  test covers it with held credits.
- Whether a read sees a write of its own clock. The threshold of each sweep
  is only required to be single, not placed at a given clock.
- The bench has not been compiled by sign-off's simulator.

Interface fault tests
---------------------

Four tests hold the RTL to rules of the Interface specification that legal
input at the ports once broke: a configuration operation that meets the
update wait rule's hold clock, DATA across a length write, an answer across
a core reset, and receivers of 128 buffers or more. They run in the bench
``mfib_fault_tb``, whose class derives from the update path tests' class and
so keeps their port monitor. The tests were written from the Interface
specification, the wait rule of the specification (Aging update path) and the
fault reports, and read the RTL only for port names. The locked files are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/mfib_fault_tb.sv``
     - Top module: the update bench's top with the class below.
   * - ``tb/mfib_fault_tests.svh``
     - The four tests.
   * - ``tb/mfib_fault_pkg.sv``
     - Package that holds the class.

Each failing check prints ``ERROR`` with the test's name. Each test runs
against a budget of clocks, and a ``COMMAND`` write that has not completed
2,000 clocks after it was issued ends the run, since the first fault is a
hang.

.. list-table::
   :header-rows: 1
   :widths: 18 34 34 14

   * - Test
     - What it drives
     - What it checks
     - Length
   * - ``command_in_hold``
     - At bank 3 and then bank 0, one request a clock: (S,G) lookups whose
       group entry lies in another bank and whose /32 miss and /24 hit lie
       in the bank, with a burst of 16 one-probe (\*,G) lookups of the bank
       ahead of every 112. An (S,G) probe reaches the bank's port in 87% of
       the clocks, so most updates wait for their hold clock. Meanwhile 80
       ``TABLE_WRITE``, ``TABLE_READ``, ``AGING_READ`` and ``AGING_CLEAR``
       commands to the bank run back to back, on spare buckets that no
       lookup reads and on the aging words of six entries that no later
       lookup sets.
     - Every command completes, every read returns the model's entry or
       word, and after the traffic every spare entry and every aging word of
       the bank's entries reads as the model. At least 100 updates must have
       been held and at least 5 operations must have been in the bank's
       input register in a hold clock, at each bank.
     - 86,000 clocks, 49 s
   * - ``length_write_data``
     - Each length register is written with every value of bits 3:0, 64
       writes with 0x80808080 and 0x82828282 among them. Before each,
       DATA0 to DATA3 get new words while the core holds a read result
       unlike them.
     - The length register reads back with bit 6 of each byte 0, the DATA
       words read as written, and a ``TABLE_WRITE`` issued with DATA as it
       stands writes those words, read back with ``TABLE_READ``.
     - 51,000 clocks, 15 s
   * - ``reset_after_answer``
     - A read of ``GROUP_LEN_LO`` holding 0x989088A0, ``TABLE_READ``,
       ``FILTER_READ`` and ``AGING_READ`` of known words, and ``COMMAND``
       with op 7. In each case ``rst_n`` falls at every ``clk`` period from
       the set-up to the end of the same access without a reset (66 to 90
       trials a case) and stays low for its minimum. The register or DATA is
       restored after each trial.
     - The access ends with ``pslverr`` = 1, or completes with the register's
       value, and a read command with its words in DATA and the other DATA
       words unchanged. After ``pslverr`` DATA holds the old words or the
       new ones. Op 7 always ends with ``pslverr``. Each read case must reach
       both outcomes.
     - 116,000 clocks, 51 s
   * - ``receiver_sizes``
     - Receivers of 9, 127, 128, 129, 200, 255 and 256 buffers and one that
       grants in every clock, each after ``rst_n``. Lookups of 2.5 probes on
       average over all banks are offered in every clock, once the receiver
       has granted every buffer.
     - In a window of 2,048 clocks after 200 of warm-up every clock carries a
       result and accepts a request, every result matches the model, the
       receiver never holds more results than credits or buffers, and no
       lookup is left 600 clocks after the last request.
     - 39,000 clocks, 26 s

The hold clock is found at the bank's ports. Following the port monitor, an
update becomes the head 2 clocks after its ``upd_valid``, or in the clock of
the previous credit, and one whose credit comes 17 or more clocks later
waited 16 clocks, so its hold clock is the head's clock 16. A ``cfg_valid``
at the port is in the input register one clock later. To reach the hold
clock often, most commands are aimed. The test counts the clocks from a
command's issue at a rising edge of ``pclk`` to its first operation at the
bank's port (29 or 30), and a command waits up to 12 edges of ``pclk`` for
one that puts that operation on a predicted hold clock, which falls 19
clocks after the last one while the head keeps waiting. In the passing run
21 operations at bank 3 and 20 at bank 0 were in the input register in a
hold clock, of 372 at each bank.

Results
~~~~~~~

On the RTL of commit 2064ba0 with these files, ``make -j4 fault-tests``
passes all four tests in 58 s. The lengths in the table are from that run
and the wall times from a second run of the four tests side by side on four
cores.

``make fault-mutants`` copies the RTL to ``build/fault_mutants/PATCH`` for
each of four patches in ``tests/cases``, each of which puts back the faulty
code of release 1.3 for one fault, and runs the fault's test there. It passes
only when the test ends with ``BENCH FAIL`` and one of its own ``ERROR``
lines that is not a set-up check of the bench, so a patch that no longer
applies, a compile error or a crash fails it. Two of the patches also remove
the RTL assertion that the fix added. With ``-j4`` it passed in 57 s, each
test failing as below.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Patch
     - Test
     - First failing line
   * - ``cfg_lost_in_hold``
     - ``command_in_hold``
     - ``TABLE_READ to bank 3 index 141, command 2 of the phase, still
       without pready 2000 clocks after it was issued, the last operation at
       the bank's cfg port (op 2, 1971 clocks before the deadline) is 0
       clocks from a hold clock``
   * - ``length_write_loads_data``
     - ``length_write_data``
     - ``DATA0 reads f00f63d0 after a write of 80808080 to GROUP_LEN_LO, it
       was written e6ef0e2d``. 52 of the 64 writes failed, all but those
       whose bits 3:0 are 1, 3 or 6.
   * - ``answer_cleared_by_reset``
     - ``reset_after_answer``
     - ``GROUP_LEN_LO read with rst_n falling 21.84 ns after the set-up
       completed without pslverr and read 00000000, the register held
       989088a0``. Every case failed, in 23 to 24 trials each.
   * - ``result_credits_wrap``
     - ``receiver_sizes``
     - ``128 buffers: 0 results and 0 lookups accepted in 2048 clocks``.
       129 buffers gave 227 results and 256 gave none. 200, 255 and the
       receiver that keeps granting passed, since their count wraps to a
       value of 9 or more.

The four tests were also run by hand on the RTL of release 1.3 (commit
0604042), taken with ``git archive``. Each failed with the same lines as on
its patch, and in ``receiver_sizes`` the sequencer's assertion on the credit
count fired 9 times as well.

Not covered by these tests:

- Write commands and length writes against ``rst_n``. The sweep of
  ``reset_after_answer`` covers answers only, so the rule that a write never
  takes effect after the reset is not checked here.
- Finer phases of ``rst_n``. The bench drives it a fixed time after a falling
  edge of ``clk``, so its phase against ``pclk`` moves in steps of one
  ``clk`` period.
- Commands of ``command_in_hold`` that race a lookup's own bits. The update
  path tests drive such races; this test does not.
- Receivers of more than 256 buffers other than the one that keeps
  granting.
- The aim rests on the timing at the ports of the current RTL. A change that
  moves the hold clock against ``upd_valid`` or ``cfg_valid`` shows as a
  failed coverage line, not as a pass.
- The bench has not been compiled by sign-off's simulator.

Choices where the specification is silent
-----------------------------------------

- Runs other than ``aging_queue`` read aging words 64 clocks after the last result, more than
  the 32 clocks that the specification gives.
- ``FILTER_READ`` and ``AGING_READ`` must leave ``DATA2`` and ``DATA3`` unchanged, and a
  failing command must leave every DATA register unchanged.
- Reads of ``COMMAND`` and ``BIST_CTRL`` return 0 without an error.
- While the BIST is busy only ``BIST_STATUS.busy`` is checked, not ``done``.
- A reset pulse is held one ``clk`` period longer than its minimum, since the copy onto the
  DUT pins moves each edge by up to one period.
- The specification says only that a length write completes a few ``pclk`` periods after
  ``req_ready`` rises. We allow 5. The acknowledge needs up to one period to reach the first
  synchronizer stage, one for the second, one for the ``pready`` register and one to the
  completing edge, and the fifth covers the clocks between the rise and the launch of the
  acknowledge. The block takes 32.5 to 35.7 ns.
- A length write issued while the BIST holds ``req_ready`` low takes effect with
  ``req_ready`` still low. The model then takes the new lengths when the access completes,
  which is before any lookup can be accepted.
- The interface specification gives no latency. The limits of 32 clocks for two probes and 9
  for the round trip are those of the cycle budget in the design specification.

Group gates
-----------

The group gates of the specification (Clocking, Group gates) are checked by
an assertion in the RTL that every slot gate enable is high only in a clock in
which its group's enable is high, carried by every run, and by the own gating
check, which must still give 92% or more of the flops behind a clock gate at
each level.

Surviving mutants
-----------------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and a
survivor is a mutant under which every run passes. Each survivor is listed with its change and
with the reason why no test at the top's ports can see it, or with the test that now kills it.
The hand mutant of the head's idle term without the update credit counts, which passed the
first seven update path tests, is killed by ``update_idle_margin`` (Update path tests,
Mutations).

Partition
~~~~~~~~~

The partition's mutants sit in ``dut.u_bank0``. The check ran as
``signoff run signoff/mfib_bank.toml --only mutants -j 2 --out build/signoff/tb2_mut_2`` on
commit b6d9ba7, with the RTL of the aging and allocation queues, and caught 29 of 30 and 18 of
20 in control logic, as ``bank_full7`` did on the earlier RTL (and ``tb2_mut_1`` on commit
1be5bb2). The same three survive. On the RTL of release 1.2 the run ``bank_function6``
(``signoff run signoff/mfib_bank.toml --only lock,design,bench,mutants -j 4``, merge commit
4313834) again caught 29 of 30 and 18 of 20, and the same three survive as 25, 100 and 103
(``mfib_bank_aging.sv`` line 67, ``mfib_bist.sv`` line 82, ``mfib_bank_issue.sv`` line 97).
In the aging write enable the mutant now also lets a queued update write in the first clock
of the bank's reset, which the specification allows as it does a queued update's loss.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Reason
   * - 7
     - ``rtl/mfib_bank_aging.sv`` line 56, ``~rst`` stuck at 1 in the aging write enable
       (``u_aging.u_rf.wen``)
     - Equivalent at the ports. The mutant adds one aging write, the one that stands in the
       compare stage in the first clock of the bank's reset. That write belongs to a lookup
       that the reset drops, to a queued (\*,G) update or to an ``AGING_CLEAR`` cut by the
       reset. The specification fixes no outcome for the bits of a dropped lookup, lets the
       bits of a (\*,G) result less than 280 clocks before the reset be set or not, and lets a
       command cut by the reset take effect or not (Interface, Ordering, and Clocks and
       resets). SRAM contents after power-up are unknown until the BIST. The ``aging_queue``
       run checks the bounds after a reset in traffic, and the mutant stays inside them.
   * - 101
     - ``rtl/mfib_bist.sv`` line 82, ``rf_we`` stuck at 1 in ``rf_ce & rf_we``
       (``u_bist.rf_wen``)
     - Equivalent with the macro models. The BIST then also writes the register file in the
       read clock of each read and write pair, with the value that the pair writes one clock
       later, and in the last element the 0 that the word already holds. The register file
       returns the old word when one address is read and written in one clock, so every read
       and the final contents are the same, and the stuck-at fault of the model is found as
       before. Only a fault that depends on a read and a write of one word in one clock could
       show the mutant, and the models have no such fault.
   * - 104
     - ``rtl/mfib_bank_issue.sv`` line 98, reset value of ``read_aging_read`` set to 1
     - Equivalent at the top's ports. The register enables the capture of configuration read
       data, which its clock gate already makes in every clock of reset because reset is in
       the gate's enable. The mutant adds one capture of the same aging read data in the first
       clock after reset. Every ``TABLE_READ`` and ``AGING_READ`` captures its own data before
       its acknowledge, and the head takes read data only for reads. The ``aging_queue`` run
       makes an ``AGING_READ`` the first core access after ``rst_n``, which does not see it.

Top
~~~

On the current RTL (commit aca6368) the top's check ran as ``signoff run signoff/mfib.toml
--only lock,design,bench,mutants,coverage -j 4`` (run ``h_ci_top_2``, 827 s for the mutants).
It caught 26 of 30 (86.7%, the bar is 85%) and 19 of 20 in control logic (95%, the bar is
70%), with one mutant set aside by rule and redrawn. The four RTL mends since release 1.3
changed the draw, and five mutants survive. Four of them are the survivors of the earlier runs
(1, 11, 22 and 106 there), with the same line and change in files that have not changed since
release 1.2, and their reasons still hold. Survivor 24 is new. The tests that killed the earlier
survivors 91 and 92 (``test_mode`` and ``aging_queue``) are still in the bench.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - All
     - Control
     - Survivors
   * - ``tb2_top_mut_2`` (commit 08ace18)
     - 27 of 30
     - 17 of 20
     - 1, 11, 22, 91, 92, 106
   * - ``tb3_top_mut`` (commit 398d8e1)
     - 27 of 30
     - 19 of 20
     - 1, 11, 22, 106
   * - ``top_full8`` (release 1.2, commit 9060c59)
     - 27 of 30
     - 19 of 20
     - 1, 10, 22, 107
   * - ``h_ci_top_2`` (commit aca6368)
     - 26 of 30
     - 19 of 20
     - 1, 10, 22, 24, 107

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Reason
   * - 1
     - ``rtl/mfib_seq_slot.sv`` line 209, ``parity_error`` of slot 50 cleared in the clocks of
       its gated clock that carry no arrival
     - Equivalent at the ports. The mutant sits in the hold branch of ``if (arrived)``. The
       flop is clocked by the slot's control gate, which opens only for an allocation, an
       arrival, a launch or a reset, so the mutant acts only in a launch or reset clock. A
       launch comes only before the slot resolves, while the bit still holds the 0 of its
       allocation, and after a reset every slot is allocated before the head reads its
       outcome. In the earlier trace a copy with the arrival itself stuck at 0 failed
       ``limits`` on three parity results in slot 50, and the mutant passed.
   * - 10
     - ``rtl/mfib_seq_alloc_queue.sv`` line 42, ``in_valid & in_lookup.gpass[i]`` stuck at 1 in
       the allocation queue's wake
     - Equivalent at the ports. The wake of a bank is then raised for every candidate bank of
       the filter stage's lookup, passing or not. An extra wake only opens the bank's root
       clock gate, and no transfer, result or register changes.
   * - 22
     - ``rtl/mfib_link.sv`` line 203, BIST busy of bank 0 at the head end of the band stuck
       at 0
     - Equivalent at the ports. Bank 0 starts with bank 1, a clock before the far banks,
       whose start passes the outbound relay, and every controller runs the same March over
       the same depth. Bank 0 never ends last, so ``BIST_STATUS`` changes in the same clock.
       Only a bank BIST that ends later than the others could show it (see Not covered).
   * - 24
     - ``rtl/mfib.sv`` line 248, ``bank_rst_n[3]`` stuck at 1
     - Equivalent at the ports, as drawn. See below.
   * - 107
     - ``rtl/mfib_bist.sv`` line 101, ``tail[1] & ~tail[0]`` inverted in ``finish`` of bank 2's
       BIST
     - Equivalent with the macro models. The BIST of bank 2 then finishes two clocks early,
       before its last two compares arrive, while bank 3 still runs. The stuck-at faults of
       the models are found by the first read element, and the fail bit holds, so only a
       fault that the last reads alone find could show it (see Not covered).

Survivor 24
^^^^^^^^^^^

The check draws its mutants on the RTL as read into one flattened netlist. There the bank's
local reset register (``rst <= ~rst_n``) of ``u_bank3`` takes ``bank_far_rst`` directly,
because the double inversion is folded away, and the inverter of ``mfib.sv`` line 248 drives
only the reset term of the five valid flops of the bank's input register (``mfib_bank.sv``
lines 89 to 95). So the mutant as drawn leaves those five flops alone without ``rst_n``, and the
rest of bank 3 is reset as before. We traced it in the simulator on copies of the RTL outside the
repository, which are not kept:

- The valid flops load their inputs in every clock, and the far banks' relays are already
  cleared when the bank's ``rst_n`` falls. Only a configuration operation that waits in the
  input register for an update hold clock in that clock behaves differently. It stays one
  more clock and issues in the first clock of the bank's own reset, whose next edge clears
  the read stage.
- Only the first operation of a command can meet a hold clock, because every later one comes
  8 clocks after an operation that left the aging write port free. In ``command_in_hold``
  all 21 operations that met a hold clock at bank 3 were first operations. A first operation
  loads staging word 0, which every command loads again before it uses it, or is a
  ``TABLE_READ`` or ``AGING_READ``, whose data the reset discards.
- A test aimed the first operation of 40 commands to bank 3 at a hold clock with the bank's
  ``rst_n`` falling in it. With the mutant the operation issued in the bank's reset in 21 of
  them (3 loads, 8 table reads and 10 aging reads), and every command ended with the same
  ``pslverr``, table entry and aging word as on the RTL.
- With the mutant, ``reset_banks``, ``resets``, ``bist`` with ``memory_faults``,
  ``ordering`` with ``aging_queue``, ``update_reset`` and ``command_in_hold`` all pass.

The wider fault, bank 3 without the core reset at all (``bank_rst_n[3]`` tied to 1 in
``tests/cases/bank3_reset_stuck.patch``), is killed by ``reset_banks``. ``make reset-mutants``
(about 20 s) runs the test on the RTL, where it passes, and on a patched copy. In the
four-state simulator bank 3 then never leaves X, and the test fails at power-up on its
own BIST bound (BIST still busy 4,072 clocks after ``BIST_CTRL``). With registers started at
0, in a run by hand outside make, it fails where the reset cuts the BIST 150 clocks after its
start. The controller of bank 3 runs on and ends by writing 0, so the route written to bank 3
after the reset reads 0 and its lookups find no route. The target was also seen to fail on a
patch that does not apply, on one that does not compile and on the mutant as drawn.

``reset_banks`` stands in a bench top of its own (``tb/mfib_reset_tb.sv``, from the update
bench) and judges only at the ports, by the rules of the Interface sections Clocks and resets,
Ordering and Memory BIST. The bank ports are read only to confirm the set-up. It checks that:

- ``req_ready`` rises at the fifth or sixth edge after ``rst_n``, at power-up and after every
  reset, and the BIST passes within 4,000 clocks.
- After a core reset that cuts the BIST while it waits for held results, or 150, 1,300 or
  2,450 clocks after ``BIST_CTRL``, ``BIST_STATUS`` reads 0 as the first core access. A route
  written to each bank then reads back and is found at once and again after 4,000 idle
  clocks, with ``req_ready`` high throughout. After the BIST runs again the routes read 0
  and find nothing.
- After a core reset with probes, (\*,G) updates and a ``TABLE_WRITE`` open at bank 3 (5, 7
  and 1 at seed 1), the first request is accepted in the first clock of ``req_ready`` and the
  written way holds the old or the new entry. The aging words of bank 3 stay within the
  bounds of a reset in traffic, and a burst afterwards sets every bit within 32 clocks of its
  last result.

The new test is not in sign-off's run list, so the figures of the mutant check stay as above.
The check was not run again.

Trial ECO tests
---------------

Each trial fix of release 1.3 (Specification, Spare cells and metal-only
ECOs) has a test of its own, written from the trial's changed paragraph
(``eco/LEVEL/specification.rst``), in a bench top of its own so that the
locked testbench is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Test
     - What it checks
     - Runs
   * - ``tb/mfib_eco_bank_tb.sv`` (``+test=parity_status``)
     - The partition alone with its macro models: table entries with bad
       parity, probes that hit them, status reads (operation 5) before and
       after, in the clock before ``cfg_ack`` and after a reset. The flag
       must read 1 once a response carried a parity error, and 0 after a
       read or a reset.
     - ``make eco-test-mfib_bank`` on the trial RTL (passes),
       ``make eco-test-mfib_bank-release`` on the release RTL (passes only
       when the test fails on its status read, as it does with 6 errors),
       ``make eco-gatesim-mfib_bank`` on the ECO'd routed netlist
   * - ``tb/mfib_eco_top_tb.sv``
     - The top with a receiver that grants 200 credits one a clock, one every
       second clock and one every third clock, then 128, 127, 300 with
       random gaps and 20, and in each case sends
       lookups and counts the results that leave before further credit. The
       count must stop at 127, 126 or 125 by the trial's rule and never wrap.
     - ``make eco-test-mfib`` on the trial RTL (passes),
       ``make eco-test-mfib-release`` on the release RTL (passes only when
       the test fails, as it does: 72, 72, 72, 0, 127, 44 and 20 results),
       ``make eco-gatesim-mfib`` on the ECO'd routed top with the release's
       routed partitions

In the release clone of release 1.3 (commit 0604042) both ``make
eco-gatesim-LEVEL`` runs passed on the ECO'd routed netlists (run record
eco-trial-1).

The locked testbench runs on each trial's RTL and, in gate-level
simulation, on the ECO'd netlist in the trial's own sign-off run
(``bench`` and ``gatesim`` of ``signoff/LEVEL_eco.toml``). Before the ECO
stage existed, each script was also checked against its trial RTL on a model:
``make eco-gates-mfib`` runs the top's script, turned into spare-cell
instances, beside the trial RTL, and ``make eco-netlist-test-mfib_bank``
and ``make eco-compare-mfib_bank`` run the partition's test on a copy of the
release netlist with the script's cells added, and compare it with the trial
RTL on random traffic with resets. Each of these was seen to fail on a wrong
script (``eco-gates-mfib-test``, ``eco-netlist-test-mfib_bank-bad``).

Equivalence
-----------

Sign-off's ``rtl`` check compares each level's netlist with its RTL, with scan
held off. It passes at both levels in the release runs of 1.0 and 1.1, but it
is not a full proof: at the top 137 of 43,117 compare points (filter words of
the hash units) rest on 20,000 random cycles instead of a proof, and in the
partition 243 of 11,983 (among them the address inputs of way 7's macro).
In the release run of release 1.3 (commit 0604042) the figures are 145 of
38,166 at the top and 252 of 12,280 in the partition, with the spares in.
Sign-off's ``equiv`` check, final netlist against synthesized netlist, proves
every compare point at both levels. The project's own run of the partition
(``make equiv-mfib_bank``, part of ``make test``) proves all 1,481 compare
points of the stitched netlist against the RTL, with scan held off and the
macros compared at their pins, so it leaves no point unproven. The project's
own run of the top (``make equiv-mfib``) is not part of CI. In the release
build of 1.1 (commit 348bfe4) it proved all 4,713 compare points of the
stitched top against the RTL in 29 s, with scan held off, the partitions
compared at their pins and glitches on clocks and resets not looked for, so
it leaves no point unproven either.

Not covered
-----------

- Scan shift, which the scan simulation covers. ``test_mode`` is raised only by the
  ``test_mode`` test, with ``scan_en`` low and no lookups.
- A bank BIST that ends later than the others. Every controller runs the same March C-
  over the same depth and starts once its bank is idle, so the ports cannot make one run
  longer.
- A fault that only the last read of the March can find, such as a retention fault at the
  last address. The stuck-at faults of the models are found by the first read element.
- Random start states and four-state behaviour after reset, which the gate-level runs and
  the four-state run cover.
- Credit pulses sent before the allowed clock or while ``rst_n`` is low, and a receiver that
  leaves reset early, which the integration rules exclude.
- Throughput above 2.5 probes a lookup, and other bank queue depths.
- The order of a (\*,G) update against a command that the ordering table leaves free is
  accepted either way. That an update waited in the queue, or that the queue was full, is not
  seen at the ports, so the full-queue case is checked by its results and aging bits alone.
