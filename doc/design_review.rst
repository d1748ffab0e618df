Design review
=============

Before design work the plan was given, with the requirements, to reviewers who
had no part in it. They worked concrete cases through it, recomputed its
budgets and reported only faults that they could show with a failing case.
The plan was changed for each finding, and no target was eased. A second
review of the changed plan found two more faults (R12 and R13). The
sequencer's aging and allocation queues and the power plan's new clock
gates changed the architecture after RTL freeze, and a reviewer with no part
in them read only the requirements and the changed specification (R16 to
R26). The fourth attempt at the rate goal, probes sent ahead, was reviewed
the same way from its specification (R27 to R37). It was built in the commits
of tag ``attempt-probes-ahead`` (second parent of merge commit 16a0377) with
the fixes below and was not adopted,
because the testbench's rate did not rise (run record throughput-2), so the
design of this commit has none of these rows' hazards. The sixth attempt,
(\*,G) updates on a path of their own, was reviewed from its specification
alone by a reviewer with no part in it while the RTL was written (R38 to
R48). The review ran no simulation, and the last column names what covers
each row now. The specification's section on spare cells and metal-only
ECOs was reviewed the same way, against the flow's scripts, the layout with
spares and the top's trial ECO (R49 to R58). R59 and R60 were found by
release runs of release 1.3, not by a review. R61 to R64 are faults of
release 1.3's RTL seen at the ports with legal input after its release, and
R65 was found by the first release run of release 1.4. Rows marked open
need a flow change.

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
   * - R16. BIST start to a stopped branch
     - With a gate on the partition's branch of the trunk, the wake at a
       stopped branch is not captured, the root gate's enable stays low in the
       next clock and the one-clock ``bist_start`` pulse reaches no flop, so
       the bank's BIST never runs.
     - serious
     - The branch gates were left out. The partitions' root gates already stop
       their trees, and the branch gates would have saved about 0.74 mW at idle
       only. The balance chains of small buffers and the group gates carry
       the power plan instead.
     - ``bist``, own check ``check-power-ratios``
   * - R17. First probe to a stopped branch
     - The hold term reaches the branch enable register a clock after the
       capture, so the macro read of the first probe to a stopped bank 3 waits
       a clock and its round trip is 10 clocks against 9.
     - serious
     - As R16, the branch gates were left out.
     - ``latency`` with the first probe to an idle bank
   * - R18. Rate on the specification's workload
     - With the aging and allocation queues the model still refuses a
       request about once in 1,100 clocks at 2.5 probes, and a single stall
       fails the 8,192-clock window (worst window 996 to 997).
     - serious
     - None in this design. Lookups of five or six probes that wait at busy
       issue ports outlive the 64-slot window. A result buffer with a free list
       would widen it and was not made. The miss is listed with its figure.
     - ``workload`` (goal ``bench_lookups_per_kclk``, open)
   * - R19. Wake for queued transfers
     - No rule said when an aging update from its queue, or a bypass from the
       allocation queue's head, raises the wake, so a transfer could reach a
       bank whose root gate was closed.
     - serious
     - The wake rule names every launch source (Interface, Bank links), and
       an RTL assertion checks that each transfer follows a clock with its
       wake.
     - RTL assertion in every run, ``workload``, ``banks``
   * - R20. BIST after queued updates
     - The sequencer counted as idle one clock after the last update's launch,
       while its aging write could land up to 7 clocks later, so a BIST start
       raced the masked set on the aging file.
     - serious
     - Idle also needs every queue empty and every bank credit back, held for
       4 clocks, before a BIST start or a length write.
     - ``bist`` after a burst of (\*,G) lookups, ``ordering``
   * - R21. No bound on a queued update
     - With a probe in the bank's launch register in every clock, an update
       that never fills its queue is never sent, so software cannot tell when
       the aging bits are current.
     - minor
     - The queue head takes the grant after waiting 32 clocks, which bounds
       an update at 280 clocks after its result (Interface, Ordering).
     - ``limits`` aging bound under traffic
   * - R22. Release and reallocation of one slot
     - At full load a slot retired in one clock is allocated again in the
       next, the clock in which the registered release flag acts.
     - minor
     - The release flag returns only the ingress credit and writes no slot
       state, and the allocation writes the whole slot.
     - ``credits`` window test with a full window turning over
   * - R23. Reset with queued updates
     - ``rst_n`` with updates waiting in the aging queues or the retire
       register left the aging bits undefined for the testbench.
     - minor
     - ``rst_n`` drops queued updates, and the bits of (\*,G) results sent
       shortly before the reset may or may not be set (Interface, Ordering).
     - ``resets`` aging bound across ``rst_n``
   * - R24. Slot credit count
     - The ingress section counted 72 credits and the reset section reloaded
       64.
     - minor
     - 72 in both, and ``req_ready`` is described as a credit count.
     - ``credits`` window test (exactly 72 lookups held)
   * - R25. Workload mix below its mean
     - The stated percentages gave 2.497 probes a lookup, and random draws
       would fail the probe figure in about half of the windows.
     - minor
     - The workload draws exact counts in shuffled blocks of 200 lookups
       (69, 48, 33, 23, 16 and 11 of 1 to 6 probes, 2.51 probes a lookup),
       stated in the specification.
     - ``workload`` mix self-check
   * - R26. Power estimate on an old basis
     - The estimate used the full load of the earlier fixed mix, counted a
       full-load saving from the group gates that a full window does not
       give, and left the new queues out.
     - minor
     - The ratios are taken from the power check on the routed layout only.
     - own check ``check-power-ratios``
   * - R27. Make-before-break across probes sent ahead
     - Group hit at probe 1, budget s1 (bank 0, no credit) and s2 (bank 1). The ahead probe of s2 misses, software adds E2 for s2 and then removes E1 for s1, and the (S,G) probe of s1 misses after both. The slot resolves (\*,G) although serial probing returns E1 or E2.
     - major
     - A table write that reaches its bank (its acknowledge) turns every miss seen ahead above the lowest undecided candidate into a held candidate, and marks ahead probes that are out, so each is probed again in candidate order.
     - attempt only, no test in this design
   * - R28. Decision with a candidate not probed
     - s0's (S,G) probe misses while s1 waits for a credit, and no probe is out. Deciding at the lowest candidate that did not miss would resolve (\*,G) without probing s1.
     - minor
     - The slot decides only at an undecided candidate whose (S,G) probe has answered, or when every budget candidate has missed.
     - attempt only
   * - R29. Probe launched after the decision
     - s0's (S,G) hit decides while bank 2 has just granted s2. s2 leaves after the decision and its response reaches the slot's next lookup.
     - major
     - Requests stop once the lookup is decisive. The slot resolves only with no probe out and no grant in a launch stage, and a granted stage still sends its candidate.
     - attempt only, assertion on responses for slots without a probe out
   * - R30. Probe kind not kept
     - s1 goes ahead while s0 is out, s0 misses and s1's hit returns. Classed by the slot's present state, s1's hit would decide with no (S,G) probe, and its aging bits would never be set.
     - minor
     - The slot keeps the index of its one (S,G) probe out, and every other response is one of an ahead probe.
     - attempt only
   * - R31. Two-probe latency at the limit
     - With no other traffic every slot is near. A group hit and an (S,G) hit at s0 with s1 to s4 also at bank 3 decide after the last ahead response and leave at edge 32.
     - minor
     - Probes go ahead only while at least 40 slots are in use, so a lookup without contention keeps the cycle budget.
     - attempt only, ``latency``
   * - R32. Round trip read from a held candidate
     - The bench's third probe at bank 3 would be held and probed again, which reads as an 11-clock round trip.
     - minor
     - Covered by the 40-slot rule of R31, since the latency runs have no contention.
     - attempt only, ``latency``
   * - R33. Cost of a held candidate
     - A hit found ahead costs a full round trip more, so a hit at the second budget candidate decides two clocks later than in serial probing.
     - minor
     - The throughput model counts the second probe, and the attempt's specification gives the cost.
     - throughput model
   * - R34. Ahead probes before needed probes
     - A near slot with s1 to s4 at bank 2 takes four grants in a row ahead of a younger slot's only probe.
     - minor
     - Kept oldest first. Ranking ahead probes last lowered the model's rate with the 24-slot rule (run record throughput-2).
     - throughput model
   * - R35. Pin and wire counts
     - The response grows by ``resp_sidx``, 3 bits a bank, and the band and pin counts were not updated.
     - minor
     - Counted in the attempt's specification (62 partition outputs).
     - attempt only
   * - R36. Power of ahead probes
     - Ahead probes enable more macros, and at quarter load every slot is near.
     - minor
     - The 40-slot rule keeps ahead probes off at quarter load.
     - attempt only
   * - R37. Budget wording
     - "p probes counted after the group hit" can be read as probes made after it, and the serial group phase was only implied.
     - minor
     - p is the number of group probes, hit included, and the group phase is serial.
     - attempt only
   * - R38. Update to a stopped bank
     - A single (\*,G) lookup to a bank that has been idle for 100 clocks. If the root gate needed a clock of notice for every term, as the wake's text reads, the update queue would miss the entry, its credit would never come back, and after eight such updates retire would stop.
     - serious
     - No change to the design. The update valid flop is on the ungated clock and in the busy term, as the probe valid flop is, so the gate passes the edge at which the queue takes the entry. Its enable path to the gate is a clock-gating check that sign-off times. The text now says so.
     - ``aging_queue`` lone (\*,G) lookups to idle banks 0 and 3, then a read 32 clocks after the result; the update-path tests; sign-off ``slack`` at the partition
   * - R39. Update field gate
     - The text said both that the input register is always clocked and that the update fields load through a gate, without saying which clock the gate is on. On the gated clock an idle bank would queue the previous update's fields.
     - minor
     - The fields' gate is on the ungated clock, enabled by ``upd_valid`` at the pin, like the probe fields' gate. The partition text says so.
     - the update-path tests, trace monitor's update check
   * - R40. Update credit return flag
     - A return flag at the head that is gated by its own input would hold its 1, and the count would climb past 8.
     - minor
     - The return flag is on the ungated clock with the other return flags, and the count never exceeds 8 (assertion at the head).
     - head assertions in every bench run
   * - R41. Two bucket hashes
     - The head hashes the update's bucket again from the tag word and the lengths. A difference from the bank's hash (a mask, a field order) misplaces aging bits while every result stays right.
     - serious
     - The head uses the partition's own hash module and the sequencer's mask function. The trace monitor checks every update against the bucket hashed from its group probe's key on the link with the reference model's matrix.
     - ``make traces``, 4,600 updates a seed, 0 wrong; seen failing on a hash with the kind bit set
   * - R42. Late hit into a three-way write mux
     - The (S,G) set's mask now passes a mux with the update's fields before the aging memory.
     - minor
     - The mux's select is registered. The path from the match registers to the aging memory's write pins is reported on its own.
     - partition timing (run record throughput-4)
   * - R43. Compare stage undefined
     - The wait rule's 19 clocks holds only if the set writes in the clock after the compare register.
     - minor
     - The compare stage is defined as that clock, two clocks after the queue.
     - update-path tests
   * - R44. Band wire counts
     - The probe was counted as 103 bits, so the band's counts were 4 to 5 wires high.
     - minor
     - 102 bits, 168 private wires a bank, 789 at the west end, 513 and 285 further east.
     - text
   * - R45. Stale text
     - The input register's flop count and the bank queue's note still described updates on the probe link.
     - minor
     - Both updated.
     - text
   * - R46. Reset of the hold and stop flags
     - A stop flag left at 1 by a random start with its count at 8 would block the bank's (\*,G) retires for good.
     - serious
     - ``rst_n`` reloads the counts to 8, clears every stop flag and every bank's hold register. The text says so.
     - ``resets`` from a random start, the update-path reset test
   * - R47. Path behind the retire decision
     - The next count and the stop flag hang off the retire decision's output.
     - minor
     - Reported with the retire paths.
     - top timing (run record throughput-4)
   * - R48. "The head" used twice
     - The text used "the head" for the top level and for the queue's oldest entry.
     - minor
     - The queue's entry is "the oldest entry".
     - text
   * - R49. Spare flops on ``pclk`` leaves in ``clk`` chains
     - At the top ``spare_g000_flop_1``, ``spare_g038_flop_1`` and ``spare_g041_flop_0`` hang on ``pclk`` leaves, reached at 136 to 159 ps at FF, and shift into ``clk`` flops, while the head's ``clk`` registers are reached at about 600 to 690 ps (the ingress registers). The tester drives the two clocks from separate pins and the shift constraints time no hold between them, so these hops miss hold by several hundred picoseconds and the chains through them do not shift. The hops are also paths between the clocks that the crossing check has not judged.
     - serious
     - Fixed in the flow: each spare flop keeps the clock port that its chain was stitched for and hangs on the nearest register of that clock, and the stage fails if none is left. The top was rebuilt from the clock tree stage. The text states the rule.
     - sign-off's ``slack`` and ``crossings`` checks in the release run (run record release-1.3); the layout before the fix read -720 ps on a max-delay path between the clocks (run record spares-1)
   * - R50. Chain buffer of a moved flop
     - A status bit read in ``pclk`` moves two ``clk`` spare flops onto ``pclk`` leaves for its synchronizer. The stage puts one ``BUFx2`` before the next flop of each chain, a single buffer's delay against a hold miss of several hundred picoseconds, and nothing before the flop itself, where a later leaf of the same clock fails hold too. The stage times only the functional mode, so neither hop is reported.
     - serious
     - Open. The stage must take a flop that moves to the other clock out of its chain, joining its neighbours, buffer the hop from the previous flop where needed and time the chain hops in the shift mode. The text says so, and the full-scan row names the exception.
     - none yet
   * - R51. Balance buffers in front of spare flops
     - The top hangs its spare flops before the tree is balanced, and the balance gives every register that a band tap clocks directly buffers of its own. ``spare_g028_flop_0`` to ``spare_g032_flop_0`` each sit alone behind one or two ``BUFx4``, seven buffers on the ungated clock that switch at idle. A fix that moves one of these clock pins leaves its buffers driving nothing, because the ECO stage removes no cell.
     - minor
     - Fixed in the flow: the top hangs its spare flops after the balance, so no delay chain is built for a spare alone. The text says so.
     - the clock tree stage's log of the release build (run record spares-1)
   * - R52. Reach after an ECO
     - The ECO's spares check counts only groups with no taken spare. A fix that takes one inverter from ``spare_g020`` of the partition leaves 23 cells with no complete group within 45 um, and the check fails with 14 spares left in that group. 54 cells of the partition (5 groups) and 694 of the top (11 groups) have a single group within the reach.
     - major
     - Open. After an ECO the check must judge the reach per kind from the free spares. The text states the present rule and its effect.
     - none yet (both trials passed because their groups were not the only ones in reach)
   * - R53. Credit fix with one buffer
     - The count's registers stand at about (266, 99) um and the last credit relay at (587, 27) um. A ``BUFx4`` driving 320 um of the platform's signal wire gives a 737 ps edge at the AO22 (341 ps all on M6), and the top's trial routed its run on about 330 um of M6 and 90 um of M7 (420 um of M6 gives 536 ps), against the kit's 320 ps limit. Setup still holds.
     - major
     - The trial's script takes three more ``BUFx4`` from band groups, anchored at points near 300, 420 and 530 um along the run, so that no stretch is much over 120 um. The ECO script takes an anchor at a point for such repeaters. ``make report-spare-wire`` has no buffer case yet.
     - sign-off's ``electrical`` check in the trial's own run (run record eco-trial-1)
   * - R54. Spare flop pins unchecked
     - A partition DEF with ``spare_g000_flop_1/CLK`` and ``spare_g000_flop_0/SE`` moved onto ``spare_g000_tie_low`` passes the spares check, which checks only that a flop's CLK, SE, SI and QN are connected.
     - minor
     - The spares check now fails a spare flop whose CLK, SE or SI pin sits on its tie net. That the clock is a leaf of the chain's clock is left to the scan shift check and sign-off's timing. The text says so.
     - the spares check (``make check-spares-LEVEL``); its bad input moves a spare and rewires another, not a flop pin
   * - R55. Reset out of reach
     - A fix that needs a cleared register at the east end of the top can name the synchronized reset only at the QN of ``rst``, at about (244, 40) um in the head, because the script names nets only at register pins, ports and its own nets. That is a run of about 950 um.
     - minor
     - The text states the limit and the run. Open: a reference to any existing net, so that a fix can take a nearby leaf of the reset's buffer tree.
     - none yet
   * - R56. Neighbour rerouted
     - The top's trial changed the wires of ``_019272_``, bank 0's ``probe_group[21]`` input, which is not in its list of rerouted nets. The text said that nothing else is rerouted, so the fix's timing summary would not name that link.
     - major
     - The text says that the detailed router can reroute neighbours. Open: the stage must list every net whose wires differ from the release and report their timing.
     - sign-off's ``frozen`` check counts rerouted nets and ``slack`` times them (neither run on the trial)
   * - R57. Frozen table and the clock tree
     - The text said that the frozen check sees a moved clock pin and that the table names it, but both ECO configurations keep only the base layers, pins and outline and name no exception.
     - minor
     - The text states what the table keeps and that a moved clock pin is judged by the timing checks.
     - text
   * - R58. Grid cells over the partitions
     - The top's grid has 200 cells and 74 groups. 120 cells lie over the partitions and 6 of the head are left to their neighbours, not 126 over the partitions.
     - minor
     - Corrected.
     - text
   * - R59. Spare flops slow their leaves (found by the release run, not the review)
     - The release run of commit 6387f12 failed the top's ``clocks`` check: six band spare flops at 72.5 ps of clock slew at TT (limit 60), each on the leaf of a register 50 to 100 um away, and two result port registers 42.9 ps from the mean clock arrival (limit 42).
     - serious
     - Fixed in commit 18b0580. A far group's buffer stands halfway between the group and its register, and the port spread's cause was elsewhere: the trunk's spine ran under the partitions' pins, where the band's wires fill M6, and read up to 41 ps slower than the tree builder's estimate, while the head's own tree read 31 ps faster. The spine and east branch now run in the band's south rows, and the partitions and taps are balanced to the ingress registers' mean less 25 ps.
     - sign-off's ``clocks`` check passed in the release run of commit 2bbe817 (16 of 16: port registers at most 38.5 ps from the mean, 47.7 ps of clock slew at TT in its timing sessions; run record release-1.3)
   * - R60. Scan enable's slew after routing (found by the release run, not the review)
     - The release run of commit 2bbe817 failed the top's ``electrical`` check on one pin, ``load_slew33839/A`` at 325.3 ps at SS (limit 320), on a band net of the scan enable's tree. Functional mode holds the scan enable at 0, so no repair after global route saw that tree's slew.
     - serious
     - Fixed in commit 0604042: the top's ECO stage runs a round for the slew and capacitance limits alone with the scan enable's case lifted, and holds its session to 288 ps of slew.
     - sign-off's ``electrical`` check on the main build of that commit passed (run ``top_elec11``, with ``slack``: setup +20.0 ps, hold +12.2 ps)
   * - R61. Configuration operation in the update hold clock (found after release 1.3)
     - A bank command's configuration operation that reaches the bank's input register in the wait rule's hold clock is never issued, no ``cfg_ack`` comes and the ``COMMAND`` access keeps ``pready`` low until ``rst_n``. The input register reloaded its valid bit from the pin every clock, and the specification said only that the bank takes no operation in that clock.
     - serious
     - Fixed in commit 33c9608: the valid bit holds through the hold clock and the operation issues in clock 17 (Specification, Aging update path). An RTL assertion checks it.
     - ``command_in_hold`` (``make fault-tests``), killing the fault's patch in ``make fault-mutants``
   * - R62. A length write loads DATA (found after release 1.3)
     - A write to a length register overwrites DATA0 and DATA1, or all four words when its bits 3:0 are 2, with the last read's result: the configuration unit decoded the DATA load mask from the written data whatever the access.
     - serious
     - Fixed in commit b549491: only a finishing read command sets the mask.
     - ``length_write_data``
   * - R63. An answer cleared by a core reset (found after release 1.3)
     - A core reset 3.5 to 23.5 ns after the core's acknowledge let a read complete with ``pslverr`` = 0 and cleared data, a read command without its DATA words and an unlisted op without its error, since reset cleared the answer's fields while the bridge could still take the acknowledge.
     - serious
     - Fixed in commit 927f8c6: the answer's fields and the result words hold through the reset.
     - ``reset_after_answer``
   * - R64. Result credit count wraps (found after release 1.3)
     - A receiver with 128 or more result buffers wraps the 7-bit count to 0, and no result leaves.
     - serious
     - Fixed in commit 30473be: the count stops at 127 and drops further pulses (Interface, Result interface).
     - ``receiver_sizes``
   * - R65. Input hold chains and long runs in the top's ECO stage (found by the release run)
     - The first release run of release 1.4 (commit 30473be) read -1.4 ps of setup from ``scan_in[8]``, whose hold chain the ECO stage had kept in RVT for hold, and +1.2 ps on the reset's 900 um run to the result port's gate, which the router read 31 ps better.
     - serious
     - Fixed in commit ac6a88a: an input under 5 ps of setup takes SLVT hold buffers while its hold stays at zero on the stricter reading, and a round repairs nets over 35 um with their drivers timed 10% later (run record top-eco-3).
     - sign-off's ``slack`` check on the layout of that commit: setup +7.2 ps, hold +7.2 ps
   * - R66. A spare flop at the head of a scan chain behind its own clock buffer (found by the release run)
     - The third release run of release 1.4 (commit cbeb144) read the top's ``spare_g000_flop_0``, the first flop of the ``scan_in[8]`` chain and so a port register, 48.9 ps after the mean clock arrival at SS (limit 42), since its group hangs on a clock buffer halfway to its register 45 um away.
     - serious
     - Fixed in commit e03b250: a spare flop that a port reaches hangs on its register's leaf with no buffer of its own (run record release-1.4).
     - sign-off's ``clocks`` check in the release run of commit 5cd30c7: 20.8 ps at SS
