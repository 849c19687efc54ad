#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named step, log it, and count the result
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Accept a signoff verdict of PASS, PARTIAL or OPEN, never FAIL or ERROR
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" -j 4 || return 1
  grep -qE '"verdict": *"(PASS|PARTIAL|OPEN)"' "$out/report.json"
}

# Model and test cases
step model python3 model/test_agu_model.py
step cases python3 tests/cases/gen_cases.py --check

# Function, mutants and coverage at both levels, in the background while
# the tile is placed
signoff_step build/signoff/ci_tile_function signoff/agu_tile.toml --only lock,design,bench,mutants,coverage \
  >build/ci/tile_function.log 2>&1 &
tile_function=$!
signoff_step build/signoff/ci_top_function signoff/agu.toml --only lock,design,bench,mutants,coverage \
  >build/ci/top_function.log 2>&1 &
top_function=$!

# Tile flow through global placement, then its early sign-off
step tile_gpl make tile-gpl
step tile_early signoff_step build/signoff/ci_tile_early signoff/agu_tile.toml --early build/agu_tile/4_1_global.odb

# Placed tile against the floorplan and scan targets, and the check's own failure
step tile_place make tile-place
step tile_check make tile-check
step tile_check_fails make tile-check-fails

# Top synthesis and its early sign-off
step top_synth make top-synth
step top_early signoff_step build/signoff/ci_top_early signoff/agu.toml --early build/agu/1_synth.v

# Four-state reset check
step xcheck scripts/xcheck.sh

# make signoff's summary, seen to fail on a failed step or verdict
step signoff_steps scripts/test_signoff_steps.sh build/ci/signoff_steps

# Collect the function runs
for job in tile_function:$tile_function top_function:$top_function; do
  name=${job%%:*}
  if wait "${job##*:}"; then
    passed=$((passed + 1))
    echo "ci: $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAIL, last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log" | sed 's/^/    /'
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
