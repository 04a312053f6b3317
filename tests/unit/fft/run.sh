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

# The check must also fail on rotators and twiddle tables that load for
# samples with W = 1, whose outputs still match through the bypass.
COPY="$BUILD/trivial_loads"
mkdir -p "$COPY"
sed -e 's/assign multiply = in_valid \&\& !in_trivial;/assign multiply = in_valid;/' \
  -e 's/if (valid_pipe\[\([01]\)\] \&\& !bypass_pipe\[[01]\])/if (valid_pipe[\1])/' \
  rtl/ssbd_fft_rotate.sv > "$COPY/ssbd_fft_rotate.sv"
sed "s/if (next_valid \&\& index != '0)/if (next_valid)/" rtl/ssbd_fft_twiddle.sv > "$COPY/ssbd_fft_twiddle.sv"
[ "$(diff rtl/ssbd_fft_rotate.sv "$COPY/ssbd_fft_rotate.sv" | grep -c '^>')" = 3 ]
[ "$(diff rtl/ssbd_fft_twiddle.sv "$COPY/ssbd_fft_twiddle.sv" | grep -c '^>')" = 1 ]
sed -e "s|^rtl/ssbd_fft_rotate.sv|$COPY/ssbd_fft_rotate.sv|" -e "s|^rtl/ssbd_fft_twiddle.sv|$COPY/ssbd_fft_twiddle.sv|" \
  tests/unit/fft/files.f > "$COPY/files.f"
verilator --binary --timing --assert -j 4 --top-module tb \
  -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$COPY/obj" -o tb_fft -f "$COPY/files.f" tests/unit/fft/hold.sv > "$COPY/verilator.log" 2>&1
"$COPY/obj/tb_fft" +cases=tests/cases/unit_fft +verilator+error+limit+1000000 > "$COPY/run.log" 2>&1 || true
grep -q "^fft unit: [0-9]* passed, 0 failed" "$COPY/run.log"
for group in "operands" "partial products" "products" "table word"; do
  if ! grep -q "fft hold check: u_rotate[123] $group" "$COPY/run.log"; then
    echo "hold check: passed rotators whose $group load for W = 1"
    exit 1
  fi
done
echo "hold check: fails on rotators and tables that load for W = 1, while the outputs still match"
