Design review
=============

Before design work the plan was given, with the requirements, to reviewers who
had no part in it. They worked concrete cases through it, recomputed its
budgets and reported only faults that they could show with a failing case.
The plan was changed for each finding, and no target was eased. A second
review of the changed plan found two more faults (R12 and R13).

In the last column, ``workload``, ``latency``, ``quarter``, ``idle``,
``resets``, ``apb``, ``bist``, ``limits``, ``credits`` and ``banks`` are runs
of the top-level testbench, and ``clocks``, ``slack`` and ``ir`` are sign-off
checks.

.. list-table::
   :header-rows: 1
   :widths: 13 30 8 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. Result file write port
     - At one lookup a clock, the tag of a new slot and the outcome of an
       older slot both need the ninth register file's single write port, and
       up to four outcomes can finish in one clock. The rate falls to 0.5
       lookups a clock at best.
     - serious
     - The ninth file holds only tags, written at allocation and read at
       retire. Outcomes stay in per-slot registers written by the four return
       ports.
     - ``workload`` at one lookup a clock, ``banks`` with four outcomes in
       one clock
   * - R2. Bank root clock gate
     - A single probe to an idle bank gets only its capture edge, so its macro
       read, compare and output stages never clock and retire stops. No wake
       is sent during reset, so queue pointers keep their power-up values and
       the head's credit count for the bank can reach 32 against 16 entries.
     - serious
     - The root enable is the OR of wake, the bank's busy term, configuration
       access, BIST busy and reset. Reset is ORed into every gate's enable.
     - ``quarter`` (single probes to each bank), ``resets`` from a random
       start state, the four-state reset check, ``bist`` started at idle
   * - R3. APB access during core reset
     - With ``presetn`` high and ``rst_n`` low, a table write waits through
       the reset and is then applied to the freshly reset core. A read and
       clear of aging bits that completes just before ``rst_n`` is repeated
       after it and returns cleared bits.
     - serious
     - A core-in-reset flag in ``pclk`` ends every core access at once with
       ``pslverr`` = 1 and no effect, and aborts a pending handshake. Aging
       bits are read and cleared by separate commands.
     - ``apb`` (accesses during ``rst_n``, in the first ``pclk`` cycle after
       it, and ``rst_n`` in each cycle of a handshake), ``resets``
   * - R4. Six-probe limit
     - Five group misses, a group hit and eight source candidates make 14
       probes. At bank 3 the slot is held 128 clocks, all 64 slots fill and
       ingress stops for about 64 clocks.
     - serious
     - Every probe counts. A lookup still unresolved after its sixth probe
       goes to the slow path, so a slot is held at most about 56 clocks.
     - ``limits`` (six and seven candidate probes, one of them after a group
       hit)
   * - R5. Result credits after ``rst_n``
     - The block's count is 0 while the receiver holds C results. The reset
       reloads C, the receiver then frees its C results and returns C more
       pulses, and up to C results overflow its buffers.
     - serious
     - The count resets to 0, and the receiver grants its free buffers by
       pulses after its own reset. The receiver's input side is reset by
       ``rst_n``.
     - ``resets`` (``rst_n`` alone in mid-traffic), ``credits`` (results in
       flight never exceed credits granted)
   * - R6. Result credit counter position
     - With the counter at the east edge and one credit at clock R, the head
       retires at R, R+1 and R+2 before the count returns, so three results
       arrive against one credit.
     - serious
     - The counter sits beside retire at the head, and ``res_credit`` comes
       back west through two relays. The receiver's minimum of 9 buffers is
       derived from that loop.
     - ``credits`` with a single credit, ``workload`` with 9 buffers
   * - R7. Key read and decision
     - The decision picks the bank whose key copy must be read in the same
       clock. That clock was estimated at about 940 ps in RVT against 840 ps.
     - minor
     - The next bank for a miss is precomputed while the probe is out, and a
       returning slot is offered to that bank's issue port in the decision
       clock. LVT is used there where needed.
     - ``latency`` (round trip at most 9), ``slack`` on the decision path
   * - R8. Queue depth and throughput
     - The credit loop to bank 3 is 6 to 7 clocks and an issue port sends one
       probe a clock, so a depth of 8 already covers the loop. That
       contradicts the statement that depth 8 holds full rate only to about
       2.0 probes a lookup.
     - minor
     - The model measures the limit at depths 8, 16 and 24 with writes at the
       APB's peak rate. The specification records its figures and the
       difference from the statement.
     - throughput model
   * - R9. Shared hash matrix
     - With one matrix for the group and source parts, every (S,G) bank
       depends on G XOR S alone. Sources 10.0.0.n sending to groups 232.0.0.n
       (n = 1 to 100) all fall in one 8-way bucket.
     - minor
     - Distinct matrices for each field and use, listed in the Interface
       specification.
     - ``banks`` (installs that channel plan and looks every channel up)
   * - R10. IR share at the head
     - With the rails sharing one bump array and point feeds, the head at
       about 1.3 W/mm² could read about 4% against its share.
     - minor
     - VDD and VSS alternate on the 50 um grid, each bump is modelled as its
       pad footprint on M9, and the budget is split as 2.0% at the top and
       0.4% in a bank.
     - ``ir`` at both levels
   * - R11. Port register skew
     - Not shown as a failure. The west request registers and the east output
       register were estimated 28 to 48 ps from the mean against 42 ps,
       because wire delay does not scale with the corner on ASAP7.
     - minor
     - Matched wire and buffer branches to both ends of the strip.
     - ``clocks`` at every corner
   * - R12. Aging bits of group entries
     - A lookup that resolves as (S,G) first hits its group entry, and that
       group probe set the group entry's hit bit, and its RPF-fail bit when the
       request's interface differed. A (\*,G) entry whose own traffic had
       stopped kept looking used, and reported RPF failures of (S,G) traffic.
     - serious
     - Aging bits are set only for the entry that decides the result. When a
       lookup resolves as (\*,G), the sequencer sends a separate aging update
       to the group entry's bank.
     - ``limits``
   * - R13. Credits lost at reset
     - A receiver that leaves reset before the block grants its buffers at
       once. Pulses that reach the credit register while the block's
       synchronized reset is still asserted are cleared, and those buffers
       are never granted again.
     - serious
     - The receiver sends its first credit no earlier than 16 ``clk``
       periods after ``rst_n`` is sampled high, an integration rule in the
       Interface specification.
     - ``resets`` with the first credit at the first allowed clock
   * - R14. Response select behind a bank's wire
     - At the first top-level placement the responses of banks 0 and 1 went
       from the bank's output register across up to 460 um of band and
       through the sequencer's 64-way select of the slot's state into the
       capture register, 126 ps over the clock.
     - serious
     - Every bank's return path ends in a register at the head end of the
       band. Banks 0 and 1 take 8 clocks a probe instead of 7, and bank 3
       keeps its 9.
     - top placement timing, ``latency`` (``round_trip``)
   * - R15. Length writes under traffic
     - With a group length changed while lookups were in flight, a lookup
       hit its group entry at the old length and masked its (S,G) probe with
       the new one, and returned (\*,G) where either setting gives (S,G).
     - serious
     - A length write holds ingress, waits until every lookup in flight has
       left, takes effect and then completes.
     - ``ordering``
