#!/usr/bin/env bash
# Flow through global placement, then the checks on the placed database.
set -euo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export BEACON_ROOT=$PWD
variant=${FLOW_VARIANT:-base}
results=build/flow/results/asap7/beacon_cru/$variant
logs=build/flow/logs/asap7/beacon_cru/$variant
mkdir -p "$logs"

# FLOW TO GLOBAL PLACEMENT
make -f flow/flow.mk flow-place FLOW_VARIANT="$variant"

# CONSTRAINTS, MACROS AND SUPPLIES IN EACH MODE
export BEACON_DB=$results/3_place.odb
status=0
for mode in func shift; do
  log=$logs/ci_flow_checks_$mode.log
  mode_status=0
  BEACON_MODE=$mode BEACON_SDC=constraints/$mode.sdc openroad -exit -no_init -threads 8 scripts/flow_checks.tcl > "$log" 2>&1 || mode_status=$?
  grep -E "^CHECK|flow checks" "$log" | sed "s/^/$mode: /"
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
if [ "$status" -ne 0 ]; then
  exit 1
fi

# EARLY SIGN-OFF
signoff run signoff/beacon_cru.toml --early "$BEACON_DB"

# FLOORPLAN AND SCAN TARGETS
openroad -exit -no_init -threads 1 -python scripts/floorplan_check.py "$BEACON_DB" flow/config.mk
