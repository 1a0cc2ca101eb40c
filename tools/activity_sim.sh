#!/bin/sh
# Virus activity simulation
set -eu
work=$1
plusargs=$2
from_figure=$3
to_figure=$4
shift 4

# Give the kit's RVT cell models and empty physical cells LVT and SLVT twins, which differ only
# in name, since the final netlists hold cells of every flavour
kit=${KIT_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
mkdir -p "$work/cells"
for flavour in L SL; do
  for model in "$kit"/asap7sc7p5t_*_RVT_*.v "$kit/empty.v"; do
    sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_$flavour/" "$model" \
      > "$work/cells/$(basename "$model" .v)_$flavour.v"
  done
done

# List the cells, the SRAM model, the final netlists and the testbench
files=$work/activity.f
{
  ls "$kit"/asap7sc7p5t_*_RVT_*.v
  echo "$kit/empty.v"
  ls "$work"/cells/*.v
  echo rtl/macros/fakeregfile_128x64.sv
  for netlist in "$@"; do echo "$netlist"; done
  echo tb/resolver_model.sv
  echo tb/resolver_stimulus.sv
  echo tb/resolver_tb.sv
} > "$files"

# Run the whole test on the netlists first, for its verdict and its window
echo "activity sim: $plusargs on $*"
status=0
timeout 1800 poppy sim -f "$files" --top resolver_tb $plusargs +period_ns=1 -nospecify --threads 4 \
  > "$work/bench.log" 2>&1 || status=$?
grep -E "^FIGURE|^BENCH" "$work/bench.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$work/bench.log"; then
  tail -5 "$work/bench.log"
  echo "activity sim: FAIL, the test ended with exit $status, log $work/bench.log"
  exit 1
fi
start_ns=$(sed -n "s/^FIGURE $from_figure //p" "$work/bench.log")
end_ns=$(sed -n "s/^FIGURE $to_figure //p" "$work/bench.log")
if [ -z "$start_ns" ] || [ -z "$end_ns" ]; then
  echo "activity sim: FAIL, the test printed no $from_figure or $to_figure"
  exit 1
fi

# Run it again, counting from the window's start and stopped at its end, in ticks of 1 ps
start=$(echo "$start_ns * 1000 / 1" | bc)
end=$(echo "$end_ns * 1000 / 1" | bc)
echo "activity sim: window $start_ns to $end_ns ns"
rm -f "$work/virus_nets.saif" "$work/status.txt"
status=0
timeout 1800 poppy sim -f "$files" --top resolver_tb $plusargs +period_ns=1 -nospecify --threads 4 \
  --activity "$work/virus_nets.saif" --activity-scope resolver_tb.dut --activity-from "$start" \
  -timeout "$end" --status "$work/status.txt" --status-ended > "$work/window.log" 2>&1 || status=$?

# The run must end at the window's end and nowhere else, which it reports with exit 1
if [ "$(sed -n 2p "$work/status.txt" 2>/dev/null)" != "timeout $end" ]; then
  tail -5 "$work/window.log"
  echo "activity sim: FAIL, the windowed run ended with exit $status, not at $end ps, log $work/window.log"
  exit 1
fi
if ! grep -q "^(DURATION $((end - start)))" "$work/virus_nets.saif" || ! grep -q "^(TIMESCALE 1 ps)" "$work/virus_nets.saif"; then
  echo "activity sim: FAIL, $work/virus_nets.saif does not span $((end - start)) ps"
  exit 1
fi
echo "activity sim: wrote $work/virus_nets.saif"
