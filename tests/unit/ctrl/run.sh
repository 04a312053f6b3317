#!/bin/sh
# Build and run the control unit test in Verilator. Usage: run.sh [build folder]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit_ctrl}
mkdir -p "$build"
verilator --binary --timing --timescale 1ps/1ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb -Mdir "$build" -o tb_ctrl \
  "$root/rtl/ssbd_pkg.sv" "$root/rtl/lib/ssbd_sync.sv" \
  "$root/rtl/ssbd_ctrl_candidates.sv" "$root/rtl/ssbd_ctrl_sequencer.sv" \
  "$root/rtl/ssbd_ctrl_results.sv" "$root/rtl/ssbd_ctrl.sv" \
  "$root/tests/unit/ctrl/tb_ctrl.sv" > "$build/build.log"
"$build/tb_ctrl"
