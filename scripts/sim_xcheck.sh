#!/bin/sh
# Four-state simulation of car_top: no control output may be unknown once reset has acted.
# Usage: scripts/sim_xcheck.sh [RTL_FILE ...]   (each file stands in for the design file of its name)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
simulate=${SIMULATE:-$root/tools/simulate.sh}
work=$root/build/sim_xcheck
if [ ! -x "$simulate" ]; then
  echo "sim_xcheck: FAIL, no simulator hook at $simulate (set SIMULATE)"
  exit 1
fi
mkdir -p "$work"
cd "$root"

# own copy of the case, so that a bench run elsewhere never sees it half written
python3 model/car_model.py cases --out "$work/cases" --run workload > "$work/cases.log"

python3 scripts/sim_files.py --bench tests/xcheck_tb.sv "$@" > "$work/files.f"

status=0
"$simulate" xcheck_tb "$work/files.f" +case="$work/cases/workload/a" > "$work/sim.log" 2>&1 || status=$?
grep -E "ERROR|XCHECK|cycles," "$work/sim.log" | head -40
if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$work/sim.log"; then
  echo "sim_xcheck: FAIL (simulator exit $status, log in $work/sim.log)"
  exit 1
fi
echo "sim_xcheck: PASS"
