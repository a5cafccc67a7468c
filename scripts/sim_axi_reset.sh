#!/bin/sh
# AXI slave of car_top across a core reset: owed responses, half writes and accesses at the reset's edges.
# Usage: scripts/sim_axi_reset.sh [--design FILE] [--work DIR] [RTL_FILE ...]
#   (each file stands in for the design file of its name; the design defaults to build/eco/design.json)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
simulate=${SIMULATE:-$root/tools/simulate.sh}
design=build/eco/design.json
work=$root/build/sim_axi_reset
while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ ! -x "$simulate" ]; then
  echo "sim_axi_reset: FAIL, no simulator hook at $simulate (set SIMULATE)"
  exit 1
fi
cd "$root"
if [ ! -f "$design" ]; then
  echo "sim_axi_reset: FAIL, no design description $design (make eco-sources)"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

python3 scripts/sim_files.py --design "$design" --bench tests/axi_reset_tb.sv "$@" > "$work/files.f"

start=$(date +%s)
status=0
"$simulate" axi_reset_tb "$work/files.f" > "$work/sim.log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
grep -E "ERROR|Error|error:" "$work/sim.log" | head -40 || true
grep -E "^case .*( N +[0-9]+ |checks,)|checks, .* failed|AXI_RESET (PASS|FAIL)" "$work/sim.log" || true
echo "simulation wall time ${seconds} s"
if [ "$status" -ne 0 ] || ! grep -q "^AXI_RESET PASS" "$work/sim.log"; then
  echo "sim_axi_reset: FAIL (simulator exit $status, log in $work/sim.log)"
  exit 1
fi
echo "sim_axi_reset: PASS"
