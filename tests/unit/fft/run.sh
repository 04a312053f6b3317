#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build/unit/fft}
mkdir -p "$BUILD"

# MODEL
python3 tests/unit/fft/test_model.py

# VECTORS
python3 tests/unit/fft/generate.py --out "$BUILD/cases" > /dev/null
diff -r -q tests/cases/unit_fft "$BUILD/cases"

# BENCH
verilator --binary --timing --assert -j 4 --top-module tb \
  -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$BUILD/obj" -o tb_fft -f tests/unit/fft/files.f > "$BUILD/verilator.log"
"$BUILD/obj/tb_fft" +cases=tests/cases/unit_fft | tee "$BUILD/bench.log" | grep -v "^- "
