#!/usr/bin/env bash
# Usage: bench.sh LOG +test=NAME [+PLUSARG..] RTL..
# BENCH_TOP names another bench top module, and BENCH_EXTRA the files that it needs beyond the main bench's
# package, its own file included.
set -uo pipefail
log=$1
shift
plusargs=()
sources=()
for argument in "$@"; do
    case $argument in
        +*) plusargs+=("$argument") ;;
        *) sources+=("$argument") ;;
    esac
done
simulator=${SIMULATOR:-poppy}
top=${BENCH_TOP:-mfib_tb}
read -r -a extra <<< "${BENCH_EXTRA:-tb/mfib_tb.sv}"
platform=${PLATFORM_DIR:?}
mkdir -p "$(dirname "$log")"

fail() {
    echo "FAIL bench: $1"
    exit 1
}

for file in "${sources[@]}" "${extra[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done

# The clock gate wrapper instantiates the kit's ICG cell, which takes its model from the kit. Each run
# writes its own copy, so that runs side by side do not rewrite each other's models.
cells=${log%.log}.cells
tools/gate_cells.sh "$platform/verilog/stdcell" "$cells" || fail "no cell models"

# SIMULATION
timeout "${BENCH_TIMEOUT:-900}" "$simulator" sim --threads "${SIM_THREADS:-1}" --timescale 1ns/1ps --seed 1 -I tb \
    "${sources[@]}" macros/fakeram_256x128.sv macros/fakeram_256x64.sv macros/fakeregfile_64x64.sv \
    -f "$cells/cells.f" tb/mfib_model_pkg.sv tb/mfib_tb_if.sv tb/mfib_tb_pkg.sv tb/mfib_tb_receiver.sv \
    "${extra[@]}" --top "$top" "${plusargs[@]}" +period_ns=0.84 > "$log" 2>&1
code=$?

grep -E "^(FIGURE|ERROR|BENCH)|^INFO (window|mix)" "$log"
[ $code -eq 0 ] || fail "the simulator ended with exit $code, see $log"
grep -q "^BENCH FAIL" "$log" && fail "see $log"
grep -q "^BENCH PASS" "$log" || fail "no verdict in $log"
echo "PASS bench: ${plusargs[*]}"
