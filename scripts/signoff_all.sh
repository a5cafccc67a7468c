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

# clean build of both levels
rm -rf build/car_tile build/car_top build/cases build/handoff
step cases make cases
step tile-gds make ci-tile
step top-gds make gds-top

# the sign-off command, tile first, since the top's levels check reads its run
# SIGNOFF_FLAGS can add --record or --release. The thread count stays fixed,
# because runs repeat exactly only at one count.
flags=${SIGNOFF_FLAGS:-}
step signoff-tile signoff run signoff/car_tile.toml -j 8 $flags
step signoff-top signoff run signoff/car_top.toml -j 8 $flags

# the project's own checks
step xcheck make sim-xcheck
step full-picture make sim-full-picture
step map-latency-simulation make sim-map-latency
step scan-shift-tile make sim-scan-tile
step scan-shift-top make sim-scan-top
step flat-timing make flat-timing
step map-latency-timing make map-latency-timing
step clock-report make clock-report-top
step floorplan-tile make check-tile
step floorplan-top make check-top
step slvt make check-slvt
step handoff make handoff

for name in "${failures[@]}"; do
  echo "failed: $name (log build/release/$name.log)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
