#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

netlist=$1
work=$2
top=gardiner_rsf

# Work in the real folder with the inputs one folder below, as the checker asks
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# Read the SS views that the netlist uses
libraries=()
for flavor in LVT RVT SLVT; do
  for group in AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz OA_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_220123.lib SIMPLE_${flavor}_SS_nldm_211120.lib.gz; do
    libraries+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group")
  done
done
libraries+=("$PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib" "$PLATFORM_DIR/lib/NLDM/fakeram7_256x32.lib")

# Write the reference without the scan outputs, which only the stitched netlist drives
parameters=()
if [ -n "${NUM_BANKS:-}" ]; then
  parameters=(-G "NUM_BANKS=$NUM_BANKS")
fi
lib_flags=()
for library in "${libraries[@]}"; do
  lib_flags+=(--lib "$library")
done
echo "eqcheck: writing the reference"
gatesyn ref --top $top "${lib_flags[@]}" "${parameters[@]}" --remove-port scan_out \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" $RTL_FILES

# Copy the netlist without its scan outputs, and the synthesis stages as hints
python3 scripts/drop_port.py "$netlist" scan_out "$work/in/netlist.v"
cp -r "$STAGES_DIR" "$work/in/stages"

# Write the job
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'aclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

echo "eqcheck: proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "eqcheck: equivalent" ;;
  1) echo "eqcheck: NOT equivalent, see $work/report.json" ;;
  2) echo "eqcheck: no answer within the budget" ;;
  *) echo "eqcheck: the check could not run (exit $status)" ;;
esac
exit $status
