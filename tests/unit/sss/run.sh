#!/bin/bash
# Model checks, vector check and the unit bench of the SSS detector, in Verilator.
set -euo pipefail
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build/unit/sss}
SEED=${SEED:-1}
mkdir -p "$BUILD"
export PYTHONPATH=model

# MODEL
python3 tests/unit/sss/test_model.py

# VECTORS
python3 tests/unit/sss/gen_vectors.py --out "$BUILD/cases" > /dev/null
diff -r -q tests/cases/unit_sss "$BUILD/cases"

# BENCH
verilator --binary --timing --assert -j 4 --top-module tb_ssbd_sss \
  -Wno-fatal -Wno-lint -Wno-TIMESCALEMOD \
  --Mdir "$BUILD/obj" -o tb_ssbd_sss -f tests/unit/sss/files.f > "$BUILD/verilator.log"
"$BUILD/obj/tb_ssbd_sss" +seed="$SEED" +cases=tests/cases/unit_sss | tee "$BUILD/bench.log" | grep -v "^- "
