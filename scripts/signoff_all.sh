#!/bin/bash
# Every level from a clean build to GDS, the sign-off command at each level,
# and the project's own checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/release

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "build/release/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -25 "build/release/$name.log"
  fi
}

# clean build of both levels, the base layout with spares and the ECO on it
rm -rf build/car_tile build/car_top build/car_top_eco build/eco build/cases build/handoff
step cases make cases
step tile-gds make ci-tile
step top-gds make gds-top
step eco make eco-sources eco-top

# The sign-off command, tile first, since the top's levels check reads its
# run. The released top is the ECO's layout, whose configuration also holds it
# to the base by its frozen check. SIGNOFF_FLAGS can add --record or
# --release. The thread count stays fixed, because runs repeat exactly only
# at one count.
flags=${SIGNOFF_FLAGS:-}
step signoff-tile signoff run signoff/car_tile.toml -j 8 $flags
step signoff-top signoff run signoff/car_top_eco.toml -j 8 $flags

# the project's own checks, on the released RTL (with the REVISION patch)
# where they simulate RTL
release_rtl=$(ls build/eco/src/rtl/*.sv 2>/dev/null | tr '\n' ' ')
if [ -z "$release_rtl" ]; then
  echo "FAIL release-rtl: no patched RTL in build/eco/src/rtl"
  failed=$((failed + 1))
  failures+=("release-rtl")
fi
step xcheck make sim-xcheck SIM_RTL="$release_rtl"
step full-picture make sim-full-picture SIM_RTL="$release_rtl"
step map-latency-simulation make sim-map-latency SIM_RTL="$release_rtl"
step clamp make sim-clamp
step clamp-gates make sim-clamp-gates
step clamp-off-in-locked-runs make sim-clamp-off
step axi-reset make sim-axi-reset
step mutant-proof make mutant-proof
step scan-shift-tile make sim-scan-tile
step scan-shift-top make sim-scan-top
step flat-timing make flat-timing
step map-latency-timing make map-latency-timing
step sram-sensitivity make sram-sensitivity
step clock-report make clock-report-top
step floorplan-tile make check-tile
step floorplan-top make check-top
step slvt make check-slvt
step handoff make handoff
step periods make check-periods
step equiv-route-tile make equiv-route-tile
step equiv-route-top make equiv-route-top
step equiv-eco make equiv-eco

for name in "${failures[@]}"; do
  echo "failed: $name (log build/release/$name.log)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
