#!/usr/bin/env bash
# Usage: power_activity.sh VCD +test=NAME [+PLUSARG..] NETLIST.. ; the top's netlist comes first.
set -uo pipefail
vcd=$1
shift
plusargs=()
netlists=()
for argument in "$@"; do
    case $argument in
        +*) plusargs+=("$argument") ;;
        *) netlists+=("$argument") ;;
    esac
done
simulator=${SIMULATOR:-poppy}
platform=${PLATFORM_DIR:?}
work=$(dirname "$vcd")
name=$(basename "$vcd" .vcd)
log=$work/$name.log
mkdir -p "$work"

fail() {
    echo "FAIL activity $name: $1"
    exit 1
}

for file in "${netlists[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done
tools/gate_cells.sh "$platform/verilog/stdcell" "$work/cells" || fail "no cell models"
rm -f "$vcd"

# SIMULATION
timeout "${ACTIVITY_TIMEOUT:-900}" "$simulator" sim --threads "${SIM_THREADS:-1}" --timescale 1ns/1ps -nospecify \
    --seed "${SEED:-1}" -I tb "${netlists[@]}" macros/fakeram_256x128.sv macros/fakeram_256x64.sv \
    macros/fakeregfile_64x64.sv -f "$work/cells/cells.f" tb/mfib_model_pkg.sv tb/mfib_tb_if.sv tb/mfib_tb_pkg.sv \
    tb/mfib_tb_receiver.sv tb/mfib_tb.sv tb/mfib_power_tb.sv --top mfib_power_tb "${plusargs[@]}" +vcd="$vcd" \
    > "$log" 2>&1
code=$?

grep -E "^(PASS|FAIL) activity|^ERROR|^BENCH FAIL" "$log" | head -5
if [ $code -ne 0 ]; then
    tail -5 "$log"
    fail "the simulator ended with exit $code, see $log"
fi
grep -q "^PASS activity:" "$log" || fail "no verdict in $log"
[ -s "$vcd" ] || fail "no dump in $vcd"
