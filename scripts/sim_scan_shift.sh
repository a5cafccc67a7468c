#!/bin/sh
# Scan shift through every chain of a placed netlist
# Usage: scripts/sim_scan_shift.sh TOP NETLIST SCAN_CHAINS [TILE_NETLIST TILE_SCAN_CHAINS]
#   e.g. car_tile build/car_tile/placed.v build/car_tile/flow/results/asap7/car_tile/base/scan_chains.txt
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
simulate=${SIMULATE:-$root/tools/simulate.sh}
if [ ! -x "$simulate" ]; then
  echo "sim_scan_shift: FAIL, no simulator hook at $simulate (set SIMULATE)"
  exit 1
fi
if [ $# -ne 3 ] && [ $# -ne 5 ]; then
  echo "usage: $0 TOP NETLIST SCAN_CHAINS [TILE_NETLIST TILE_SCAN_CHAINS]"
  exit 1
fi
work=$root/build/sim_scan_shift/$1
rm -rf "$work"
mkdir -p "$work"

python3 "$root/scripts/sim_scan_prepare.py" --work "$work" \
  --kit "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" "$@"

status=0
"$simulate" --gates scan_shift_tb "$work/files.f" +lengths="$work/lengths.hex" > "$work/sim.log" 2>&1 || status=$?
grep -E "ERROR|SCAN SHIFT|^chain" "$work/sim.log" | head -60
if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$work/sim.log"; then
  echo "sim_scan_shift: FAIL (simulator exit $status, log in $work/sim.log)"
  exit 1
fi
echo "sim_scan_shift: PASS"
