#!/bin/sh
# Build and run the pilot_extractor unit test from the repository root.
set -e
cd "$(dirname "$0")/../../.."
build=build/unit_extractor/extractor
mkdir -p "$build"
python3 tests/cases/extractor/generate.py
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module extractor_tb -Mdir "$build" \
  tests/unit/extractor/extractor_tb.sv rtl/pilot_extractor.sv rtl/cordic.sv rtl/sram_1rw.sv \
  sim/fakeram7_64x28.sv sim/fakeram_256x64.sv sim/ram_model.sv > "$build/verilator.log"
"$build/Vextractor_tb" "$@"
