#!/bin/sh
# Build and run the capture unit test in Verilator. Usage: run.sh [build folder]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit_capture}
mkdir -p "$build"
verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb -Mdir "$build" -o tb_capture \
  "$root/rtl/ssbd_pkg.sv" \
  "$root/rtl/lib/ssbd_sync.sv" "$root/rtl/lib/ssbd_icg.sv" "$root/rtl/lib/ssbd_rf_128x64.sv" \
  "$root/sim/models/ICGx1_ASAP7_75t_R.sv" "$root/sim/models/fakeregfile_128x64.sv" \
  "$root/rtl/ssbd_capture_write.sv" "$root/rtl/ssbd_capture_pointer.sv" \
  "$root/rtl/ssbd_capture_read.sv" "$root/rtl/ssbd_capture_sine.sv" \
  "$root/rtl/ssbd_capture_rotator.sv" "$root/rtl/ssbd_capture.sv" \
  "$root/tests/unit/capture/tb_capture.sv" > "$build/build.log"
cd "$root"
"$build/tb_capture" +vectors=tests/cases/unit_capture
