#!/bin/bash
# Four-state reset run in the simulator: no control output unknown after reset.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/xcheck}
mkdir -p "$out"
files=(rtl/ssbd_pkg.sv rtl/lib/*.sv $(ls rtl/ssbd_*.sv | grep -v ssbd_pkg.sv) rtl/ssbd.sv sim/models/*.sv tests/reset/ssbd_xcheck_tb.sv)
set +e
poppy sim "${files[@]}" --top ssbd_xcheck_tb --seed 1 > "$out/xcheck.log" 2>&1
status=$?
set -e
grep -E "XCHECK (PASS|FAIL)" "$out/xcheck.log" || echo "XCHECK FAIL: no verdict from the simulator, see $out/xcheck.log"
if [ $status -ne 0 ] || ! grep -q "XCHECK PASS" "$out/xcheck.log"; then
  exit 1
fi
