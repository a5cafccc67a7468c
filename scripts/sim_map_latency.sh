#!/bin/sh
# Map read latency of every tile port to every bank against 7 cycles, and the cost of contention.
# Usage: scripts/sim_map_latency.sh [RTL_FILE ...]   (each file stands in for the design file of its name)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
simulate=${SIMULATE:-$root/tools/simulate.sh}
work=$root/build/sim_map_latency
if [ ! -x "$simulate" ]; then
  echo "sim_map_latency: FAIL, no simulator hook at $simulate (set SIMULATE)"
  exit 1
fi
mkdir -p "$work"
cd "$root"

# own copy of the case, so that a bench run elsewhere never sees it half written
python3 model/car_model.py cases --out "$work/cases" --run workload > "$work/cases.log"

python3 scripts/sim_files.py --bench tests/map_latency_tb.sv "$@" > "$work/files.f"

status=0
"$simulate" map_latency_tb "$work/files.f" +case="$work/cases/workload/a" > "$work/sim.log" 2>&1 || status=$?
grep -E "ERROR|MAP LATENCY|^ *[0-9]+ |tile|bank|reads" "$work/sim.log" | head -60
if [ "$status" -ne 0 ] || ! grep -q "^MAP LATENCY PASS" "$work/sim.log"; then
  echo "sim_map_latency: FAIL (simulator exit $status, log in $work/sim.log)"
  exit 1
fi
echo "sim_map_latency: PASS"
