#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
build=build/unit_fft/overlap
mkdir -p "$build"

python3 tests/unit/overlap/generate.py

verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-UNUSEDSIGNAL -Wno-INITIALDLY \
  --top-module overlap_tb --Mdir "$build" -o overlap_tb \
  tests/unit/overlap/overlap_tb.sv rtl/overlap_buffer.sv rtl/sram_1r1w.sv sim/regfile_model.sv \
  sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv sim/fakeregfile_32x46.sv > "$build/verilator.log"

status=0
for test in steady gaps reset_q reset_h phase; do
  "$build/overlap_tb" +test=$test > "$build/$test.log" 2>&1 || true
  if grep -q "BENCH PASS" "$build/$test.log" && ! grep -q "BENCH FAIL" "$build/$test.log"; then
    echo "overlap $test: pass ($(grep 'windows checked' "$build/$test.log"))"
  else
    echo "overlap $test: FAIL"
    grep "BENCH FAIL" "$build/$test.log" | head -n 5
    status=1
  fi
done
exit $status
