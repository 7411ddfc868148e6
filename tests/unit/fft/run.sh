#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
build=build/unit_fft/fft
mkdir -p "$build"

python3 tests/unit/fft/generate.py

verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-UNUSEDSIGNAL -Wno-INITIALDLY \
  --top-module fft_tb --Mdir "$build" -o fft_tb \
  tests/unit/fft/fft_tb.sv rtl/fft_r22sdf.sv rtl/fft_stage.sv rtl/twiddle_multiplier.sv \
  rtl/twiddle_rom.sv rtl/delay_line.sv rtl/sram_1r1w.sv sim/regfile_model.sv \
  sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv sim/fakeregfile_32x46.sv > "$build/verilator.log"

status=0
for test in tone random flags; do
  "$build/fft_tb" +test=$test > "$build/$test.log" 2>&1 || true
  if grep -q "BENCH PASS" "$build/$test.log" && ! grep -q "BENCH FAIL" "$build/$test.log"; then
    echo "fft $test: pass ($(grep 'windows checked' "$build/$test.log"))"
  else
    echo "fft $test: FAIL"
    grep "BENCH FAIL" "$build/$test.log" | head -n 5
    status=1
  fi
done
exit $status
