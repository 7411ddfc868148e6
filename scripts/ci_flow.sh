#!/usr/bin/env bash
# Flow through global placement, then the checks on the placed database.
# "place" runs only the flow and "checks" only the checks; no argument runs both.
set -euo pipefail
cd "$(dirname "$0")/.."

phase=${1:-all}
case $phase in
  all | place | checks) ;;
  *)
    echo "ci_flow: unknown phase $phase (all, place or checks)"
    exit 2
    ;;
esac

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export BEACON_ROOT=$PWD
variant=${FLOW_VARIANT:-base}
results=build/flow/results/asap7/beacon_cru/$variant
logs=build/flow/logs/asap7/beacon_cru/$variant
mkdir -p "$logs"

# FLOW TO GLOBAL PLACEMENT
if [ "$phase" != checks ]; then
  make -f flow/flow.mk flow-place FLOW_VARIANT="$variant"
fi
if [ "$phase" = place ]; then
  exit 0
fi

export BEACON_DB=$results/3_place.odb
if [ ! -f "$BEACON_DB" ]; then
  echo "ci_flow: no placed database $BEACON_DB"
  exit 1
fi

# CHECKS, SIDE BY SIDE
# The four checks only read the placed database. They take 2 + 2 + 6 + 1
# threads, which leaves 4 of 15 for the scan shift that CI runs beside them.
# The early sign-off runs one session per mode and corner, six in all.
flow_checks() {
  local mode=$1
  BEACON_MODE=$mode BEACON_SDC=constraints/$mode.sdc openroad -exit -no_init -threads 2 scripts/flow_checks.tcl
}

pids=()
for mode in func shift; do
  flow_checks $mode > "$logs/ci_flow_checks_$mode.log" 2>&1 &
  pids+=($!)
done
signoff run signoff/beacon_cru.toml --early "$BEACON_DB" -j 6 > "$logs/ci_early.log" 2>&1 &
pids+=($!)
openroad -exit -no_init -threads 1 -python scripts/floorplan_check.py "$BEACON_DB" flow/config.mk \
  > "$logs/ci_floorplan_check.log" 2>&1 &
pids+=($!)

codes=()
for pid in "${pids[@]}"; do
  code=0
  wait "$pid" || code=$?
  codes+=("$code")
done

# CONSTRAINTS, MACROS AND SUPPLIES IN EACH MODE
status=0
index=0
for mode in func shift; do
  log=$logs/ci_flow_checks_$mode.log
  mode_status=${codes[$index]}
  index=$((index + 1))
  grep -E "^CHECK|flow checks" "$log" | sed "s/^/$mode: /" || true
  if ! grep -q "^flow checks: 0 failed" "$log"; then
    mode_status=1
  fi
  if grep -qE "STA-[0-9]+\].*(not found|matches nothing)" "$log"; then
    grep -E "STA-[0-9]+\].*(not found|matches nothing)" "$log"
    echo "$mode: CHECK FAIL constraint names match nothing"
    mode_status=1
  fi
  if [ "$mode_status" -ne 0 ]; then
    echo "$mode: flow checks failed, see $log"
    status=1
  fi
done

# EARLY SIGN-OFF
cat "$logs/ci_early.log"
if [ "${codes[2]}" -ne 0 ]; then
  echo "early sign-off failed, see $logs/ci_early.log"
  status=1
fi

# FLOORPLAN AND SCAN TARGETS
cat "$logs/ci_floorplan_check.log"
if [ "${codes[3]}" -ne 0 ]; then
  echo "floorplan check failed, see $logs/ci_floorplan_check.log"
  status=1
fi

exit $status
