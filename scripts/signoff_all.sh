#!/usr/bin/env bash
# The whole sign-off of the final layout: the signoff command, then the
# project's own checks of what it does not measure (clock insertion, skew
# and crossing pairs at SS and FF, utilization, outline and SLVT share, the
# scan shift through every chain of the final netlist, and the four-state
# run), and the hand-off views with their own checks. Each check's output
# goes to build/signoff/project/. Extra arguments
# go to the signoff command (make signoff SIGNOFF_ARGS=--record).
set -uo pipefail
cd "$(dirname "$0")/.."

final=${FLOW_RESULTS:-build/flow/results/asap7/beacon_cru/base}/6_final.odb
out=build/signoff/project
mkdir -p "$out"
failed=()

run() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$out/$name.txt" 2>&1; then
    echo "=== $name: PASS"
  else
    echo "=== $name: FAIL (see $out/$name.txt)"
    failed+=("$name")
  fi
  grep -E "^(beacon_cru_|MISS|SIGNOFF|chain|scan_shift|fourstate)" "$out/$name.txt" | head -60
}

if [ ! -f "$final" ]; then
  echo "no final database: $final"
  exit 1
fi

run signoff signoff run signoff/beacon_cru.toml -j "${JOBS:-8}" "$@"
run clock-check make --no-print-directory clock-check FLOW_DATABASE="$(realpath "$final")" CLOCK_SPEF_DIR=build/signoff/beacon_cru/parasitics
run area-check openroad -exit -no_init -threads 1 -python scripts/area_check.py "$final"
run scan-shift python3 scripts/scan_shift.py "$final"
run fourstate python3 scripts/fourstate.py
run views make --no-print-directory -j4 views VIEWS_DATABASE_DIR="$(dirname "$final")"

if [ ${#failed[@]} -ne 0 ]; then
  echo "sign-off: failed or missed: ${failed[*]}"
  exit 1
fi
echo "sign-off: every check passed"
