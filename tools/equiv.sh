#!/bin/sh
# Equivalence of a synthesized netlist and its RTL
set -eu
top=$1
dir=$2
clocks=$3
libs=$4
boxes=$5
parameters=$6
shift 6

# Run in the real folder, with the inputs one folder below, as the checker
# refuses paths through links and inputs in its own folder.
work=$(realpath "$dir")/equiv
rm -rf "$work"
mkdir -p "$work/in"
cp "$dir/synth.v" "$work/in/synth.v"
cp -r "$dir/stages" "$work/in/stages"

# Write the reference
echo "equiv: writing the reference of $top"
lib_words=""
for lib in $libs; do lib_words="$lib_words --lib $(realpath "$lib")"; done
box_words=""
for box in $boxes; do box_words="$box_words --blackbox $box"; done
parameter_words=""
for parameter in $parameters; do parameter_words="$parameter_words -G $parameter"; done
gatesyn ref --top "$top" $lib_words $box_words $parameter_words \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "equiv: FAIL, no reference"; exit 1; }

# Let an x of the RTL match any value only where the reference has one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equiv: the reference has x or free cases, so golden_x is dont_care"
fi

# Write the job
clock_list=$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")
lib_list=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/synth.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$lib_list]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$clock_list]"
  echo "hints: ['in/stages']"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: 3600"
  # Two clocks: the checker's pulse rule can't follow the crossings
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
} > "$work/job.yaml"

# Prove, where only exit 0 passes
echo "equiv: proving $dir/synth.v against the RTL of $top"
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
tail -5 "$work/run.log"
if [ "$status" -ne 0 ]; then
  echo "equiv: FAIL, exit $status (1 differs, 2 no answer, 3 to 5 refused or not run)"
  exit 1
fi
echo "equiv: PASS"
