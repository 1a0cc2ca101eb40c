#!/bin/sh
# The idle-update sweep of a testbench copy in the simulator, at several clk periods and pclk phases
set -eu
rtl=$1
bench_dir=$2
work=$3
mkdir -p "$work"

files=$work/sweep.f
{
  echo "$rtl/resolver_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/resolver_pkg.sv$'
  ls "$rtl"/macros/*.sv
  ls "$bench_dir"/cells/*.sv
  echo "$bench_dir/resolver_model.sv"
  echo "$bench_dir/resolver_stimulus.sv"
  echo "$bench_dir/resolver_tb.sv"
} > "$files"

# Seed 10 is the run list's; seed 11 moves the pclk phase by 0.29 ns against the same clk.
# 0.8 ns gives a third ratio, 6.25.
failed=0
for run in "10 0.909" "10 1.0" "11 1.0" "10 0.8"; do
  set -- $run
  log=$work/idle_update_seed$1_$2ns.log
  status=0
  timeout 600 poppy sim -f "$files" --top resolver_tb +test=idle_update +seed=$1 +period_ns=$2 \
    > "$log" 2>&1 || status=$?
  counts=$(grep -o "idle_update: record first [0-9]* times, on the update's edge [0-9]* times, update first [0-9]* times" \
           "$log" | tail -1 | sed 's/^idle_update: //')
  [ -n "$counts" ] || counts="no outcome counts"
  bench=$(grep -E "^BENCH (PASS|FAIL)" "$log" || echo "BENCH FAIL: no result line")
  echo "sweep: seed $1 at $2 ns: $counts; $bench, exit $status"
  # The phase bins and each bin's counts, where the copy prints them
  grep -o "pclk is .* phase bins\|phases [0-9.]* to [0-9.]* of the clk period: .*" "$log" | sed 's/^/  /' || true
  grep "ERROR" "$log" | head -3 || true
  case "$counts|$bench|$status" in
    "record first"*"|BENCH PASS|0") ;;
    *) failed=$((failed + 1)) ;;
  esac
done

if [ "$failed" -ne 0 ]; then
  echo "sweep: $failed of 4 runs failed"
  exit 1
fi
echo "sweep: 4 of 4 runs passed"
