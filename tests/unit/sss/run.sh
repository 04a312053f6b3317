#!/bin/bash
# Model checks, vector check, the unit bench of the SSS detector and the hold check's bad case, in Verilator.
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

# HOLD CHECK
# The hold check must reject a squarer whose magnitude loads on every cycle.
mkdir -p "$BUILD/hold_case"
sed 's/if (valid\[0\]) begin/if (1'"'"'b1) begin/' rtl/ssbd_sss_square.sv > "$BUILD/hold_case/ssbd_sss_square.sv"
if cmp -s rtl/ssbd_sss_square.sv "$BUILD/hold_case/ssbd_sss_square.sv"; then
  echo "FAIL hold case: the magnitude enable is not in the squarer"
  exit 1
fi
sed "s|^rtl/ssbd_sss_square.sv|$BUILD/hold_case/ssbd_sss_square.sv|" tests/unit/sss/files.f > "$BUILD/hold_case/files.f"
verilator --binary --timing --assert -j 4 --top-module tb_ssbd_sss \
  -Wno-fatal -Wno-lint -Wno-TIMESCALEMOD \
  --Mdir "$BUILD/hold_case/obj" -o tb_ssbd_sss -f "$BUILD/hold_case/files.f" > "$BUILD/hold_case/verilator.log"
if "$BUILD/hold_case/obj/tb_ssbd_sss" +seed="$SEED" +cases=tests/cases/unit_sss > "$BUILD/hold_case/bench.log" 2>&1; then
  echo "FAIL hold check misses a squarer magnitude that loads on every cycle"
  exit 1
fi
grep -q "hold check: squarer magnitude loaded without a candidate" "$BUILD/hold_case/bench.log" || {
  echo "FAIL hold case: the bench failed for another reason, see $BUILD/hold_case/bench.log"
  exit 1
}
echo "PASS hold check rejects a squarer magnitude that loads on every cycle"
