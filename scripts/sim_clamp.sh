#!/bin/sh
# Video-range clamp (SHIFT.CLAMP) of every tile at the pins of car_top, on the released RTL or with gate-level tiles.
# Usage: scripts/sim_clamp.sh [--design FILE] [--gates TILE_NETLIST] [--work DIR] [RTL_FILE ...]
#   (each file stands in for the design file of its name; the design defaults to build/eco/design.json)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
simulate=${SIMULATE:-$root/tools/simulate.sh}
design=build/eco/design.json
netlist=
work=
while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    --gates) netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ -z "$work" ]; then
  work=$root/build/sim_clamp${netlist:+_gates}
fi
if [ ! -x "$simulate" ]; then
  echo "sim_clamp: FAIL, no simulator hook at $simulate (set SIMULATE)"
  exit 1
fi
cd "$root"
if [ ! -f "$design" ]; then
  echo "sim_clamp: FAIL, no design description $design (make eco-sources)"
  exit 1
fi
if [ -n "$netlist" ] && [ ! -f "$netlist" ]; then
  echo "sim_clamp: FAIL, no tile netlist $netlist"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# the model's case with real weights, from the test's own definitions
python3 -c 'import pathlib, sys; sys.path.insert(0, "model"); import car_model
car_model.generate_cases(pathlib.Path(sys.argv[1]), None, False, pathlib.Path("tests/clamp_cases"))' \
  "$work/cases" > "$work/cases.log"

gates=
if [ -n "$netlist" ]; then
  gates=--gates
  python3 scripts/sim_files.py --design "$design" --gates "$netlist" --work "$work" --bench tests/clamp_tb.sv "$@" \
    > "$work/files.f"
else
  python3 scripts/sim_files.py --design "$design" --bench tests/clamp_tb.sv "$@" > "$work/files.f"
fi

start=$(date +%s)
status=0
"$simulate" $gates clamp_tb "$work/files.f" +case="$work/cases/clamp/a" > "$work/sim.log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
grep -E "ERROR|^section|CLAMP (PASS|FAIL)|old lines|write handshakes|cycles," "$work/sim.log" | head -80
echo "simulation wall time ${seconds} s"
if [ "$status" -ne 0 ] || ! grep -q "^CLAMP PASS" "$work/sim.log"; then
  echo "sim_clamp: FAIL (simulator exit $status, log in $work/sim.log)"
  exit 1
fi
echo "sim_clamp: PASS"
