#!/bin/sh
# Scan shift simulation
set -eu
work=$1
bench=$2
shift 2

# Give the kit's RVT cell models and empty physical cells LVT and SLVT twins, which differ only
# in name, since the final netlists hold fillers of every flavour
kit=${KIT_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
mkdir -p "$work/cells"
for flavour in L SL; do
  for model in "$kit"/asap7sc7p5t_*_RVT_*.v "$kit/empty.v"; do
    sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_$flavour/" "$model" \
      > "$work/cells/$(basename "$model" .v)_$flavour.v"
  done
done

# List the cells, the SRAM model, the netlists and the bench
files=$work/scan.f
{
  ls "$kit"/asap7sc7p5t_*_RVT_*.v
  echo "$kit/empty.v"
  ls "$work"/cells/*.v
  echo rtl/macros/fakeregfile_128x64.sv
  for netlist in "$@"; do echo "$netlist"; done
  echo "$bench"
} > "$files"

# Shift in four states from an unknown start, without cell timing
echo "scan sim: $* with $bench"
status=0
timeout 1800 poppy sim -f "$files" --top scan_shift_bench -nospecify --threads 4 \
  > "$work/scan.log" 2>&1 || status=$?
grep -E "^scan shift|^SCAN SHIFT" "$work/scan.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$work/scan.log"; then
  grep -q "SCAN SHIFT" "$work/scan.log" || tail -10 "$work/scan.log"
  echo "scan sim: FAIL, exit $status, log $work/scan.log"
  exit 1
fi
echo "scan sim: PASS"
