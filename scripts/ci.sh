#!/bin/bash
# Continuous-integration steps, each judged on its own exit status
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -25 "build/ci/$name.log"
  fi
}

step cases make cases

# The top's function checks, mutants included, take the longest, so they run
# beside the rest on half the cores.
signoff run signoff/car_top.toml --only lock,design,bench,coverage,mutants -j 7 \
  --out build/signoff/ci_top > build/ci/signoff-top-function.log 2>&1 &
top_function=$!
top_function_start=$SECONDS

# tile: function checks, then the flow through placement to GDS and views,
# its checks, equivalence and early sign-off
step signoff-tile-function signoff run signoff/car_tile.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out build/signoff/ci_tile
step tile-flow make ci-tile

# top netlist through placement and its early sign-off
step top-flow make ci-top

# release 1.1's RTL and testbench, patched from eco/
step eco-function bash -c "make eco-sources && signoff run signoff/car_top_eco.toml --only design,bench -j 4 --out build/signoff/ci_eco"

echo "== signoff-top-function: waiting"
if wait "$top_function"; then
  passed=$((passed + 1))
  echo "PASS signoff-top-function ($((SECONDS - top_function_start)) s)"
else
  failed=$((failed + 1))
  failures+=("signoff-top-function")
  echo "FAIL signoff-top-function ($((SECONDS - top_function_start)) s)"
  tail -25 build/ci/signoff-top-function.log
fi

for name in "${failures[@]}"; do
  echo "failed: $name (log build/ci/$name.log)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
