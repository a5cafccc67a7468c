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

# function: sources, bench and mutants at both levels
step cases make cases
step signoff-top-function signoff run signoff/car_top.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci_top
step signoff-tile-function signoff run signoff/car_tile.toml --only lock,design,bench -j 8 --out build/signoff/ci_tile

# tile flow through global placement, its checks, equivalence and early sign-off
step tile-flow make ci-tile

# top netlist and its early sign-off
step top-early make ci-top

for name in "${failures[@]}"; do
  echo "failed: $name (log build/ci/$name.log)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
