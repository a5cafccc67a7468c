#!/bin/sh
# Every run of the locked testbench, with a checker that no output beat is assembled with SHIFT.CLAMP set.
# Usage: scripts/sim_clamp_off.sh [--test NAME] [RTL_FILE ...]   (each file stands in for the design file of its name)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
simulate=${SIMULATE:-$root/tools/simulate.sh}
work=$root/build/sim_clamp_off
if [ ! -x "$simulate" ]; then
  echo "sim_clamp_off: FAIL, no simulator hook at $simulate (set SIMULATE)"
  exit 1
fi
cd "$root"
tests=$(python3 -c "import json; print(' '.join(a.split('=', 1)[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
if [ "${1:-}" = "--test" ]; then
  tests=$2
  shift 2
fi
mkdir -p "$work"

python3 model/car_model.py cases --out "$work/cases" > "$work/cases.log"
python3 scripts/sim_files.py --bench tb/car_tb_pin_checks.sv --bench tb/car_top_tb.sv --bench tests/clamp_off_check.sv "$@" \
  > "$work/files.f"

failed=0
for test in $tests; do
  status=0
  "$simulate" car_top_tb "$work/files.f" +test="$test" +cases="$work/cases" > "$work/$test.log" 2>&1 || status=$?
  checkers=$(grep -c "^CLAMP OFF .* 0 with the clamp on" "$work/$test.log" || true)
  beats=$(awk '/^CLAMP OFF/ { sum += $(NF - 6) } END { print sum + 0 }' "$work/$test.log")
  if [ "$status" -ne 0 ] || [ "$checkers" -ne 4 ] || ! grep -q "^BENCH PASS" "$work/$test.log"; then
    echo "FAIL $test: simulator exit $status, $checkers of 4 tiles without a clamped beat (log in $work/$test.log)"
    grep -E "CLAMP ON|ERROR" "$work/$test.log" | head -5
    failed=$((failed + 1))
  else
    echo "PASS $test: $beats beats in four tiles, none with the clamp on"
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "sim_clamp_off: FAIL, $failed runs"
  exit 1
fi
echo "sim_clamp_off: PASS"
