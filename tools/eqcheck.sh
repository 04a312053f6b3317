#!/bin/bash
set -euo pipefail
netlist=$1
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $SYNTH_LIBS $MACRO_LIBS; do
  libs+=("$(realpath "$lib")")
done

gatesyn ref --top "$DESIGN" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  -D "SSBD_DMRS_CORRELATORS=$DMRS_CORRELATORS" -o "$work/in/ref.v" --findings "$work/in/ref.found" $RTL_FILES \
  > "$work/ref.log" 2>&1

# The check is made in functional mode: scan_en is held low and the scan
# outputs are taken off both sides.
sed -e '/^ *scan_out,$/d' -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' "$netlist" > "$work/in/netlist.v"
cp -r "$SYNTH_STAGES" "$work/in/stages"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'fe_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: 3600"
  echo "report_json: report.json"
} > "$work/job.yaml"

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real work folder with its inputs one folder below.
cd "$work"
eqcheck --config job.yaml
