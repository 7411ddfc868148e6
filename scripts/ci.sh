#!/usr/bin/env bash
# Steps of the CI run; each must pass.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL in $((SECONDS - start)) s"
  fi
}

# UNIT TESTS
for test in tests/unit/*/run.sh; do
  step "$test" bash "$test"
done
for test in tests/unit/*/run.py; do
  step "$test" python3 "$test"
done

# FOUR-STATE RUN
step "four-state run" python3 scripts/fourstate.py

# SOURCES: LOCK, DESIGN, BENCH, COVERAGE, MUTANTS
step "signoff sources" signoff run signoff/beacon_cru.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_sources

# FLOW THROUGH GLOBAL PLACEMENT, EARLY SIGN-OFF, FLOORPLAN AND SCAN CHECK
step "flow to placement" bash scripts/ci_flow.sh

# SCAN SHIFT THROUGH EVERY CHAIN OF THE PLACED DATABASE
step "scan shift" python3 scripts/scan_shift.py build/flow/results/asap7/beacon_cru/base/3_place.odb

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
