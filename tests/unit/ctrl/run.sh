#!/bin/sh
# Build and run the control unit test in Verilator. Usage: run.sh [build folder]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit_ctrl}
mkdir -p "$build"
cd "$root"
verilator --binary --timing --timescale 1ps/1ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb -Mdir "$build" -o tb_ctrl -f tests/unit/ctrl/files.f > "$build/build.log"
"$build/tb_ctrl"
