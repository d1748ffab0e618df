#!/usr/bin/env bash
# Usage: scan_shift.sh LEVEL WORK_DIR NETLIST.. ; the level's own netlist comes first.
set -uo pipefail
level=$1
work=$2
shift 2
netlists=("$@")
simulator=${SIMULATOR:-poppy}
platform=${PLATFORM_DIR:?}
log=$work/scan_shift.log
mkdir -p "$work"

fail() {
    echo "FAIL scan-shift $level: $1"
    exit 1
}

python3 scripts/scan_chains.py "${netlists[@]}" --level "$level" --out "$work" || exit 1
tools/gate_cells.sh "$platform/verilog/stdcell" "$work/cells" || fail "no cell models"

# SIMULATION
timeout "${SCAN_TIMEOUT:-1800}" "$simulator" sim --threads "${SIM_THREADS:-1}" --timescale 1ns/1ps -nospecify \
    --seed "${SEED:-1}" -I "$work" -I tb "${netlists[@]}" macros/fakeram_256x128.sv macros/fakeram_256x64.sv \
    macros/fakeregfile_64x64.sv -f "$work/cells/cells.f" tb/mfib_scan_tb.sv --top mfib_scan_tb > "$log" 2>&1
code=$?

grep -m1 -B40 -E "^(PASS|FAIL) scan-shift" "$log" | grep -E "^  chain |^(PASS|FAIL) scan-shift"
if [ $code -ne 0 ]; then
    grep -q "^FAIL scan-shift" "$log" || tail -5 "$log"
    fail "the simulator ended with exit $code, see $log"
fi
grep -q "^PASS scan-shift $level:" "$log" || fail "no verdict in $log"
