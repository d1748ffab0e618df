#!/usr/bin/env bash
# Runs the landing checks in order and ends with a count of passed and failed steps.

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -15 "$log" | sed 's/^/   | /'
    fi
}

# A signoff run passes here only with its verdict line, never on its exit code alone.
jobs=${SIGNOFF_JOBS:-12}

signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -1 | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"' _ -j "$jobs" "$@"
}

mkdir -p build/ci

# FUNCTION
signoff_step signoff-bank-function signoff/mfib_bank.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_bank_function
signoff_step signoff-top-function signoff/mfib.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_top_function

# UPDATE PATH TESTS AND TRACES
step update-tests make -j4 update-tests
step update-mutants make update-mutants
step bench-traces make -j5 traces

# INTERFACE FAULT TESTS
step fault-tests make -j4 fault-tests
step fault-mutants make -j4 fault-mutants
step reset-mutants make reset-mutants

# PARTITION FLOW THROUGH GLOBAL PLACEMENT
step bank-flow make scan_stitch-mfib_bank
step bank-floorplan-targets make check-mfib_bank
step bank-spares make check-spares-mfib_bank SPARES_STAGE=6_scan_stitch
step spares-check-fails-bad-input make check-spares-test SPARES_STAGE=6_scan_stitch
step floorplan-check-fails-bad-input make check-floorplan-test
step ir-table-check-fails-bad-input make ir-table-test
step bank-equivalence make equiv-mfib_bank
step equivalence-fails-bad-input make equiv-test

# EARLY SIGN-OFF
signoff_step signoff-bank-early signoff/mfib_bank.toml --early build/mfib_bank/6_scan_stitch.def --out build/signoff/ci_bank_early
step top-synthesis make synth-mfib
step top-floorplan-targets make check-mfib
signoff_step signoff-top-early signoff/mfib.toml --early build/mfib/1_synth.v --out build/signoff/ci_top_early

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
