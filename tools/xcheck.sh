#!/usr/bin/env bash
# Usage: xcheck.sh WORK_DIR RTL..
set -uo pipefail
work=$1
shift
simulator=${SIMULATOR:-poppy}
platform=${PLATFORM_DIR:?}
log=$work/xcheck.log
mkdir -p "$work"

# Four states from power-up. The clock gate wrapper needs the kit's ICG model.
timeout "${XCHECK_TIMEOUT:-900}" "$simulator" sim --threads "${SIM_THREADS:-1}" --timescale 1ns/1ps --seed "${SEED:-1}" \
    "$@" macros/fakeram_256x128.sv macros/fakeram_256x64.sv macros/fakeregfile_64x64.sv \
    -v "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tb/mfib_xcheck_tb.sv --top mfib_xcheck_tb > "$log" 2>&1
code=$?

grep -m1 -B6 -E "^(PASS|FAIL) x-after-reset" "$log" | grep -E "^  |^(PASS|FAIL) x-after-reset"
if [ $code -ne 0 ]; then
    grep -q "^FAIL x-after-reset" "$log" || tail -5 "$log"
    echo "FAIL x-after-reset: the simulator ended with exit $code, see $log"
    exit 1
fi
grep -q "^PASS x-after-reset" "$log" || { echo "FAIL x-after-reset: no verdict in $log"; exit 1; }
