#!/bin/sh
# Four-state simulation of the RTL
set -eu
rtl=$1
work=$2
bench_dir=${3:-tb}
mkdir -p "$work"

# List the RTL, the testbench and the monitor that wraps it
files=$work/four_state.f
{
  echo "$rtl/resolver_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/resolver_pkg.sv$'
  ls "$rtl"/macros/*.sv
  ls "$bench_dir"/cells/*.sv
  echo "$bench_dir/resolver_model.sv"
  echo "$bench_dir/resolver_stimulus.sv"
  echo "$bench_dir/resolver_tb.sv"
  echo scripts/four_state_monitor.sv
} > "$files"

# Run the testbench in four states, from unknown registers, with traffic, drains and each reset alone
failed=0
for run in "random 1" "drain 5" "config 6" "reset_core 7" "reset_apb 8"; do
  set -- $run
  log=$work/$1.log
  status=0
  timeout 600 poppy sim -f "$files" --top four_state_bench +test=$1 +seed=$2 --threads 4 \
    > "$log" 2>&1 || status=$?
  result=$(grep -E "^FOUR STATE (PASS|FAIL)" "$log" || echo "FOUR STATE FAIL: no result line")
  bench=$(grep -E "^BENCH (PASS|FAIL)" "$log" || echo "BENCH FAIL: no result line")
  grep "^four_state: .* is " "$log" | head -3 || true
  echo "four state: $1 seed $2, $result, $bench, exit $status"
  case "$result $bench $status" in
    "FOUR STATE PASS"*"BENCH PASS 0") ;;
    *) failed=$((failed + 1)) ;;
  esac
done

if [ "$failed" -ne 0 ]; then
  echo "four state: FAIL, $failed runs, logs in $work"
  exit 1
fi
echo "four state: PASS"
