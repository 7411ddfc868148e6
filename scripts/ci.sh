#!/usr/bin/env bash
# Steps of the CI run; each must pass.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# THREADS, ABOUT 15 IN ALL
# While the flow runs on 8, the sources take 3 and the unit lane 4 (each
# unit test builds with verilator -j 4). After placement the flow checks, the
# early sign-off, the floorplan check and the scan shift share the machine.
export FLOW_CORES=8
sources_jobs=3

steps=()
for test in tests/unit/*/run.sh tests/unit/*/run.py; do
  steps+=("$test")
done
steps+=("four-state run" "signoff sources" "flow to placement" "placement checks" "scan shift")

log_of() {
  echo "$logs/$(echo "$1" | tr -c 'A-Za-z0-9.\n-' '_')"
}

# A step writes its log and then its verdict. A step with no verdict at the
# end, because its lane crashed or was killed, counts as failed.
step() {
  local name=$1
  shift
  local file
  file=$(log_of "$name")
  local start=$SECONDS
  echo "=== $name: started"
  if "$@" > "$file.log" 2>&1; then
    echo "PASS $((SECONDS - start))" > "$file.status"
    echo "=== $name: PASS in $((SECONDS - start)) s"
  else
    echo "FAIL $((SECONDS - start))" > "$file.status"
    echo "=== $name: FAIL in $((SECONDS - start)) s"
  fi
}

not_run() {
  local file
  file=$(log_of "$1")
  echo "not run: $2" > "$file.log"
  echo "FAIL 0" > "$file.status"
  echo "=== $1: FAIL, not run ($2)"
}

passed_step() {
  grep -q "^PASS" "$(log_of "$1").status" 2>/dev/null
}

# LANES
unit_lane() {
  for test in tests/unit/*/run.sh; do
    step "$test" bash "$test"
  done
  for test in tests/unit/*/run.py; do
    step "$test" python3 "$test"
  done
  step "four-state run" python3 scripts/fourstate.py
}

sources_lane() {
  step "signoff sources" signoff run signoff/beacon_cru.toml --only lock,design,bench,coverage,mutants \
    -j "$sources_jobs" --out build/signoff/ci_sources
}

# The checks and the scan shift read the placed database, so they start
# only once the flow has placed it.
flow_lane() {
  step "flow to placement" bash scripts/ci_flow.sh place
  if ! passed_step "flow to placement"; then
    not_run "placement checks" "the flow did not place the design"
    not_run "scan shift" "the flow did not place the design"
    return
  fi
  step "placement checks" bash scripts/ci_flow.sh checks &
  local checks=$!
  step "scan shift" python3 scripts/scan_shift.py build/flow/results/asap7/beacon_cru/base/3_place.odb &
  local shift=$!
  wait "$checks" "$shift"
}

# A cancelled run passes the signal on to its process group, so that no tool
# that a lane started keeps running.
trap 'trap "" INT TERM; kill -TERM 0; exit 130' INT TERM
unit_lane &
sources_lane &
flow_lane &
wait

# LOGS AND VERDICT
passed=0
failed=0
for name in "${steps[@]}"; do
  file=$(log_of "$name")
  echo "=== $name"
  cat "$file.log" 2>/dev/null || echo "no log"
done
for name in "${steps[@]}"; do
  verdict="FAIL, no verdict"
  seconds=
  read -r verdict seconds 2>/dev/null < "$(log_of "$name").status"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-32s %s%s\n' "$name" "$verdict" "${seconds:+ in $seconds s}"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
