#!/bin/sh
# Build and run the capture unit test in Verilator. Usage: run.sh [build folder]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit_capture}
mkdir -p "$build"
cd "$root"
verilator --binary --timing --timescale 1ps/1ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb -Mdir "$build" -o tb_capture -f tests/unit/capture/files.f > "$build/build.log"
"$build/tb_capture" +vectors=tests/cases/unit_capture
