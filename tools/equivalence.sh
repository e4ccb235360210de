#!/bin/bash
# Elblag-VTX equivalence check of a layout netlist
set -euo pipefail

netlist=$1
top=${TOP:-elblag_vtx}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
lib_dir=$platform/lib/NLDM

# Work in the real folder, inputs one level down
base=${EQUIVALENCE_DIR:-build/flow}
mkdir -p "$base"
work=$(realpath "$base")/equivalence
rm -rf "$work"
mkdir -p "$work/in"

# Collect the SS libraries
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
for macro in fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256; do
  libs+=("$lib_dir/$macro.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# Write the reference from the RTL, without the scan outputs
echo "equivalence: reference of $top from $(echo $RTL_FILES | wc -w) RTL files"
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/reference.v" $RTL_FILES > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# Copy the netlist with scan_out turned into a wire
# The chains drive scan_out, which the RTL ties low.
echo "equivalence: netlist $netlist"
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+\S+\s*\()([^;]*)\);", lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2)) + ");", text, count=1)
text = re.sub(r"\boutput\s+\[15:0\]\s+scan_out;", "wire [15:0] scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON

# Job
# golden_x is dont_care because the reference holds x where a three-entry queue or prefetch
# array is read at index 3 (ingest queue, packet buffer entries). Those indexes wrap at 2 and
# never reach 3, and the RTL leaves such a read open, so the netlist may return any value there.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0, prst_n: 0}
reset_cycles: 16
unset_registers: chosen_after_reset
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
$(hints=${EQUIVALENCE_HINTS-build/flow/stages}; test -n "$hints" && echo "hints: ['$(realpath "$hints")']")
budget_wall_s: ${EQUIVALENCE_WALL_S:-1800}
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'equivalence.log'
JOB

echo "equivalence: checking"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence: PASS" ;;
  1) echo "equivalence: FAIL, the netlist differs from the RTL" ;;
  *) echo "equivalence: FAIL, no answer (exit $status)" ;;
esac
exit $status
