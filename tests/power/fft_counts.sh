#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/power/fft_counts}
TEST=${TEST:-workload}
mkdir -p "$BUILD"

# BUILD
FILES=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))')
verilator --binary --timing -j 4 --top-module ssbd_tb \
  -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$BUILD/obj" -o bench \
  $FILES sim/models/*.sv tb/ssbd_tb_credits.sv tb/ssbd_tb_markers.sv tb/ssbd_tb_results.sv tb/ssbd_tb.sv \
  tests/power/fft_counts.sv > "$BUILD/verilator.log" 2>&1

# RUN
"$BUILD/obj/bench" +test="$TEST" +period_ns=1.0 > "$BUILD/$TEST.log"
grep -q "^BENCH PASS" "$BUILD/$TEST.log"
grep "^FFT_" "$BUILD/$TEST.log"
