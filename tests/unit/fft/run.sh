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

# HOLD CHECK
verilator --binary --timing --assert -j 4 --top-module tb \
  -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$BUILD/hold" -o tb_fft -f tests/unit/fft/files.f tests/unit/fft/hold.sv > "$BUILD/hold_verilator.log" 2>&1
"$BUILD/hold/tb_fft" +cases=tests/cases/unit_fft > "$BUILD/hold.log"
grep -q "^PASS" "$BUILD/hold.log"
echo "hold check: passes"

# The check must fail on a line whose entries are written in every cycle,
# which the comparison with the model cannot see.
mkdir -p "$BUILD/write_always"
sed 's/if (write \&\& pointer ==/if (pointer ==/' rtl/ssbd_fft_delay.sv > "$BUILD/write_always/ssbd_fft_delay.sv"
! cmp -s rtl/ssbd_fft_delay.sv "$BUILD/write_always/ssbd_fft_delay.sv"
sed "s|^rtl/ssbd_fft_delay.sv|$BUILD/write_always/ssbd_fft_delay.sv|" tests/unit/fft/files.f > "$BUILD/write_always/files.f"
verilator --binary --timing --assert -j 4 --top-module tb \
  -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$BUILD/write_always/obj" -o tb_fft -f "$BUILD/write_always/files.f" tests/unit/fft/hold.sv > "$BUILD/write_always/verilator.log" 2>&1
"$BUILD/write_always/obj/tb_fft" +cases=tests/cases/unit_fft +verilator+error+limit+1000000 > "$BUILD/write_always/run.log" 2>&1 || true
grep -q "^fft unit: [0-9]* passed, 0 failed" "$BUILD/write_always/run.log"
if ! grep -q "fft hold check: u_line16 entry" "$BUILD/write_always/run.log"; then
  echo "hold check: passed a line written in every cycle"
  exit 1
fi
echo "hold check: fails on a line written in every cycle, while the outputs still match"
