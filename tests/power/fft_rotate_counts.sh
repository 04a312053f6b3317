#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/power/fft_rotate_counts}
TEST=${TEST:-workload}
mkdir -p "$BUILD"

# BUILD
DESIGN_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
verilator --binary --timing -j 4 --top-module ssbd_tb \
  -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$BUILD/obj" -o bench \
  $DESIGN_FILES sim/models/*.sv $BENCH_FILES tests/power/fft_rotate_counts.sv > "$BUILD/verilator.log" 2>&1

# RUN
"$BUILD/obj/bench" +test="$TEST" +period_ns=1.0 > "$BUILD/$TEST.log"
grep -q "^BENCH PASS" "$BUILD/$TEST.log"
grep "^FFT_ROTATE" "$BUILD/$TEST.log"
