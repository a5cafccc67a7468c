#!/bin/sh
# One full 3840 x 2160 picture through car_top against the model, outside CI.
# Usage: scripts/sim_full_picture.sh [RTL_FILE ...]   (each file stands in for the design file of its name)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
simulate=${SIMULATE:-$root/tools/simulate.sh}
work=$root/build/sim_full_picture
if [ ! -x "$simulate" ]; then
  echo "sim_full_picture: FAIL, no simulator hook at $simulate (set SIMULATE)"
  exit 1
fi
mkdir -p "$work"
cd "$root"

python3 model/car_model.py cases --out "$work/cases" --run full_picture > "$work/cases.log"

# The bench holds a whole picture only with this define
echo "+define+CAR_FULL_PICTURE" > "$work/files.f"
python3 scripts/sim_files.py --bench tb/car_tb_pin_checks.sv --bench tb/car_top_tb.sv "$@" >> "$work/files.f"

start=$(date +%s)
status=0
"$simulate" car_top_tb "$work/files.f" +test=full_picture +cases="$work/cases" +max_cycles=20000000 \
  > "$work/sim.log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
grep -E "ERROR|full picture|BENCH" "$work/sim.log" | head -40
echo "simulation wall time ${seconds} s"
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$work/sim.log"; then
  echo "sim_full_picture: FAIL (simulator exit $status, log in $work/sim.log)"
  exit 1
fi
echo "sim_full_picture: PASS"
