#!/bin/sh
# Equivalence of a scan-stitched netlist and its RTL
set -eu
top=$1
netlist=$2
work=$3
stages=$4
libs=$5
boxes=$6
shift 6

# Run in the real folder, with the inputs one folder below, as the checker
# refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Take the scan outputs and the cells without logic off a copy of the netlist
scripts/strip_netlist.py --remove-port scan_out "$netlist" "$work/in/netlist.v"

# Write the reference without its scan outputs, which the RTL drives low
echo "equiv scan: writing the reference of $top"
lib_words=""
for lib in $libs; do lib_words="$lib_words --lib $(realpath "$lib")"; done
box_words=""
for box in $boxes; do box_words="$box_words --blackbox $box"; done
gatesyn ref --top "$top" $lib_words $box_words --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "equiv scan: FAIL, no reference"; exit 1; }

# Let an x of the RTL match any value only where the reference has one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equiv scan: the reference has x or free cases, so golden_x is dont_care"
fi

# Write the job, with both scan controls held in functional mode
lib_list=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: ${EQUIV_THREADS:-4}
budget_wall_s: 3600
JOB

# Prove, where only exit 0 passes
echo "equiv scan: proving $netlist against the RTL of $top, scan_en and scan_mode at 0"
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -E "Verdict|differ|DIFF" "$work/run.log" | tail -5 || true
if [ "$status" -ne 0 ]; then
  tail -5 "$work/run.log"
  echo "equiv scan: FAIL, exit $status (1 differs, 2 no answer, 3 to 5 refused or not run)"
  exit 1
fi
echo "equiv scan: PASS"
