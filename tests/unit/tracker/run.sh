#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_tracker"
mkdir -p "$build"
cd "$root"

python3 tests/unit/tracker/generate.py "$@"

# MODEL REFERENCE CHECKS
status=0
python3 model/tracker.py > "$build/reference.log" 2>&1 || status=1
grep -h "^reference checks" "$build/reference.log" || { echo "reference checks: no verdict"; status=1; }

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tracker_tb -Mdir "$build/obj" -o tracker_tb \
  sim/ICGx2_ASAP7_75t_SL.sv sim/ram_model.sv sim/fakeram_256x64.sv sim/fakeram7_64x28.sv \
  rtl/clock_gate.sv rtl/sram_1rw.sv rtl/multiplier.sv rtl/divider.sv \
  rtl/comb_fit.sv rtl/kalman_filter.sv rtl/holdover.sv rtl/tracker.sv rtl/output_unit.sv \
  tests/unit/tracker/tracker_tb.sv > "$build/verilator.log"

for name in clean noisy large_error loss_return drift_registers common_phase acquisition_edge reset; do
  "$build/obj/tracker_tb" +case=$name > "$build/$name.log" 2>&1 || true
  grep -h "^case\|^BENCH\|%Error" "$build/$name.log"
  if grep -q "BENCH FAIL\|%Error" "$build/$name.log" || ! grep -q "^BENCH PASS" "$build/$name.log"; then
    status=1
  fi
done
exit $status
