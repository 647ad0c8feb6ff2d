#!/bin/sh
# Builds and runs the TAP and MBIST sequencer bench in Verilator.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/test_unit
mkdir -p "$build"

verilator --lint-only -Wall --top-module tap_controller \
  "$root/rtl/tap_controller.v" "$root/rtl/sync_cell.v"
verilator --lint-only -Wall --top-module mbist_sequencer \
  "$root/rtl/mbist_sequencer.v" "$root/rtl/sync_cell.v"

verilator --binary --timing -j 2 --timescale 1ps/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module test_units_tb --Mdir "$build/obj" -o test_units_tb \
  "$root/rtl/tap_controller.v" "$root/rtl/mbist_sequencer.v" "$root/rtl/sync_cell.v" \
  "$root/tests/unit/test_units_tb.sv" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "FAIL test_units: build"
  exit 1
}

"$build/obj/test_units_tb" | tee "$build/run.log"
grep -q '^PASS test_units' "$build/run.log"
