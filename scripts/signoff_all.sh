#!/usr/bin/env bash
# The whole sign-off of the final layout: the signoff command, then the
# project's own checks of what it does not measure (clock insertion, skew
# and crossing pairs at SS and FF, utilization, outline and SLVT share, the
# scan shift through every chain of the final netlist, and the four-state
# run), and the hand-off views with their own checks. Each check's output
# goes to build/signoff/project/. Extra arguments
# go to the signoff command (make signoff SIGNOFF_ARGS=--record).
#
# The environment names what is signed off: FLOW_RESULTS (the variant's
# results folder), SIGNOFF_CONFIG, PROJECT_OUT (the project checks' folder),
# FOURSTATE (the four-state run's script, which reads that variant's
# sources) and VIEWS_DIR. Unset, they give the base layout.
set -uo pipefail
cd "$(dirname "$0")/.."

final=${FLOW_RESULTS:-build/flow/results/asap7/beacon_cru/base}/6_final.odb
config=${SIGNOFF_CONFIG:-signoff/beacon_cru.toml}
signoff_dir=build/signoff/$(basename "$config" .toml)
out=${PROJECT_OUT:-build/signoff/project}
fourstate=${FOURSTATE:-scripts/fourstate.py}
views_dir=${VIEWS_DIR:-build/views}
mkdir -p "$out"
failed=()

# A check runs in the background with "start" and is collected with "finish",
# in the order started, so the log reads the same however they overlap.
started=()

start() {
  local name=$1
  shift
  rm -f "$out/$name.txt" "$out/$name.rc"
  ( "$@" > "$out/$name.txt" 2>&1; echo $? > "$out/$name.rc" ) &
  started+=("$name:$!")
}

finish() {
  local entry name pid
  for entry in "${started[@]}"; do
    name=${entry%%:*}
    pid=${entry##*:}
    wait "$pid"
    echo "=== $name"
    if [ -f "$out/$name.rc" ] && [ "$(cat "$out/$name.rc")" = 0 ]; then
      echo "=== $name: PASS"
    else
      echo "=== $name: FAIL (see $out/$name.txt)"
      failed+=("$name")
    fi
    grep -E "^(beacon_cru_|MISS|SIGNOFF|chain|scan_shift|fourstate)" "$out/$name.txt" | head -60
  done
  started=()
}

run() {
  start "$@"
  finish
}

if [ ! -f "$final" ]; then
  echo "no final database: $final"
  exit 1
fi

# The four-state run reads only the RTL, so it runs beside sign-off. The
# clock, area and scan checks after it run side by side, each with one copy
# of the database; the views, which load up to four copies, come last.
start fourstate python3 "$fourstate"
run signoff signoff run "$config" -j "${JOBS:-8}" "$@"
start clock-check make --no-print-directory clock-check FLOW_DATABASE="$(realpath "$final")" CLOCK_SPEF_DIR="$signoff_dir/parasitics"
start area-check openroad -exit -no_init -threads 1 -python scripts/area_check.py "$final"
start scan-shift python3 scripts/scan_shift.py "$final"
finish
run views make --no-print-directory -j4 views VIEWS_DATABASE_DIR="$(dirname "$final")" VIEWS_SIGNOFF_DIR="$signoff_dir" VIEWS_DIR="$views_dir"

if [ ${#failed[@]} -ne 0 ]; then
  echo "sign-off: failed or missed: ${failed[*]}"
  exit 1
fi
echo "sign-off: every check passed"
