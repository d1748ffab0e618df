ci-coverage-1: coverage in the landing checks
=============================================

The RTL is frozen (Specification, RTL freeze), so the landing checks
(``scripts/ci_test.sh``) now run sign-off's coverage check in both levels'
function steps, beside lock, design, bench and mutants. The trial ECO tests
and the trial configurations' design checks left the landing checks, because
the release's trial fixes do not apply to the new RTL. Their files stay. The
interface fault tests and their mutants joined after the update path tests,
and ``make ir-table-test`` joined the other bad-input checks. The table test
needs no layout and ran in 2 s.

Runs
----

Each level's function step ran with and without coverage, one run after the
other, at ``-j 4`` on the RTL and testbench of commit 30473be with the
working-tree changes of this record. The commits that landed between the
runs changed neither, and none of these changes touches ``signoff/``:

.. code-block:: text

   signoff run signoff/mfib_bank.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/h_ci_bank
   signoff run signoff/mfib.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/h_ci_top

and the same without ``coverage`` (``h_ci_bank_base`` and
``h_ci_top_base``). A layout and sign-off run of up to 8 jobs shared the
15-core machine throughout. The first four runs differed by far more than
coverage's own time, so all four were repeated later at a lighter load
(``_2``). Load is the 1-minute load average, sampled every 15 s, with the
measured run's own jobs included.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 12 12 12 14

   * - Level
     - Set
     - Without coverage (s)
     - With coverage (s)
     - Added (s)
     - Bench check, without and with (s)
     - Mean load, without and with
   * - partition
     - first
     - 280
     - 450
     - +170
     - 72, 134
     - 13.0, 10.1
   * - top
     - first
     - 899
     - 1,035
     - +136
     - 94, 102
     - 10.0, 11.9
   * - partition
     - repeat
     - 290
     - 306
     - +15
     - 82, 117
     - 5.3, 5.1
   * - top
     - repeat
     - 808
     - 830
     - +22
     - 78, 91
     - 8.3, 7.0

Coverage runs beside the bench check and ends a few seconds after it, and
the mutants check starts only when the bench check is done. In the first set
the mutants check alone took 108 s and 128 s longer in the runs with
coverage. Coverage cannot cause that, and the load average does not explain
it either (the partition's faster run had the higher load), so the first
set measures the machine. We take the repeat's 15 s and 22 s as what
coverage adds at 4 jobs. Both levels pass, with the same figures in every
run:

.. code-block:: text

   mfib_bank  lines     100 % (at least 90), 308 of 308 covered
   mfib_bank  branches  98.214 % (at least 90), 110 of 112 covered; not rtl/mfib_bank.sv:582 (else),
                        rtl/mfib_bank_update.sv:85 (else)
   mfib       lines     99.682 % (at least 90), 1252 of 1256 covered; not rtl/mfib_config.sv:283,
                        rtl/mfib_config.sv:284, rtl/mfib_sequencer.sv:847, rtl/mfib_sequencer.sv:848
   mfib       branches  98.4 % (at least 90), 369 of 375 covered

The partition's two branches are the update heads' wait counters held at
31 clocks, which no test reaches. The top adds the ``default`` of the
configuration unit's register decode (``rtl/mfib_config.sv:283``), two
``else`` arms there (lines 319 and 560) and the sequencer's
``head_written`` arm (``rtl/mfib_sequencer.sv:847``).

Open and unchecked
------------------

* The landing checks run sign-off at ``SIGNOFF_JOBS`` jobs, 12 by default,
  and the last whole run before this change took 831 s. The function steps
  were not timed at 12 jobs.
* The top's mutants stand at 26 of 30 over all modules (86.7%, bar 85%),
  so one more survivor fails the step.

Whole run
---------

``.ci/run`` ran as CI runs it, with an empty ``HOME``, in a clean clone of
commit 537c79d, at ``SIGNOFF_JOBS=3`` and under ``nice``, beside a release
sign-off run of 8 jobs. It passed 19 of 19 steps in 32 minutes. The top's
function step took 1,121 s of that and the partition's 355 s; the fault
tests took 51 s and their patches 49 s. ``make reset-mutants``, added to
the steps after that run, passed alone in 21 s in a clean clone of commit
77e9f36.
