#!/bin/bash
# Four-state reset run in the simulator: no control output unknown after reset.
# Given a netlist as the second argument, the run is made on it with the kit's
# cell models in place of the RTL.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/xcheck}
netlist=${2:-}
mkdir -p "$out"
plusargs=()
if [ -z "$netlist" ]; then
  design=(rtl/ssbd_pkg.sv rtl/lib/*.sv $(ls rtl/ssbd_*.sv | grep -v ssbd_pkg.sv) rtl/ssbd.sv)
else
  plusargs=(+netlist)
  # The kit's models exist for RVT only and every Vt has the same function,
  # and every clock gate size has the function of the project's ICGx1 model,
  # as in the scan shift run.
  sed -E -e 's/^(\s*\w+_ASAP7_75t_)(SL|L)(\s)/\1R\3/' -e 's/\bICGx\w+_ASAP7_75t_R /ICGx1_ASAP7_75t_R /' \
    "$netlist" > "$out/netlist.v"
  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  design=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit/empty.v" tests/scan/scan_cells.sv "$out/netlist.v")
fi
files=("${design[@]}" sim/models/*.sv tests/reset/ssbd_xcheck_tb.sv)
set +e
poppy sim "${files[@]}" "${plusargs[@]}" --top ssbd_xcheck_tb --seed 1 > "$out/xcheck.log" 2>&1
status=$?
set -e
grep -E "XCHECK (PASS|FAIL)" "$out/xcheck.log" || echo "XCHECK FAIL: no verdict from the simulator, see $out/xcheck.log"
if [ $status -ne 0 ] || ! grep -q "XCHECK PASS" "$out/xcheck.log"; then
  exit 1
fi
