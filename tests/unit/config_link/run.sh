#!/bin/sh
# Build and run the config_link unit test from the repository root.
set -e
cd "$(dirname "$0")/../../.."
build=build/unit_extractor/config_link
mkdir -p "$build"
python3 tests/cases/config_link/generate.py
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module config_link_tb -Mdir "$build" \
  tests/unit/config_link/config_link_tb.sv rtl/config_link.sv > "$build/verilator.log"
"$build/Vconfig_link_tb" "$@"
