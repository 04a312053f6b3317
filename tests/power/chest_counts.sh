#!/bin/sh
# Unused loads of the chest's free registers on the workload run. Usage: chest_counts.sh [build folder]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/power/chest}
mkdir -p "$build"
cd "$root"
models=$(ls sim/models/*.sv)
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ssbd_tb -Mdir "$build" -o bench \
  $rtl $models tb/ssbd_tb_credits.sv tb/ssbd_tb_markers.sv tb/ssbd_tb_results.sv tb/ssbd_tb.sv \
  tests/power/chest_counts.sv > "$build/build.log" 2>&1
"$build/bench" +test=workload +period_ns=1.0 | grep -v '^- '
