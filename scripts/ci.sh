#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}


mkdir -p build/ci

step top-function signoff run signoff/cpr_top.toml --only lock,design,bench,coverage,mutants -j 8 \
  --out build/signoff/ci-top-function
step tile-function signoff run signoff/cpr_tile.toml --only lock,design -j 4 \
  --out build/signoff/ci-tile-function
step tile-place make place-tile stitch-tile
step tile-shift make shift-tile
step four-state make four-state
step tile-rules make check-flow-tile
step tile-floorplan make check-floorplan-tile
step tile-spares make check-spares-tile
step spare-faults make check-spares-faults
step toggle-cases make toggle-check-cases
step tile-equivalence make equivalence-tile
step tile-early signoff run signoff/cpr_tile.toml --early build/cpr_tile/3_3_stitch.def -j 4
step top-place make stitch-top-ci
step top-floorplan make check-floorplan-top-ci
step top-spares make check-spares-top-ci
step top-rules make check-flow-top-ci
step top-early make early-top-ci

echo "ci: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
