#!/bin/sh
# Builds and runs the TAP and MBIST sequencer bench in Verilator.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/test_unit
mkdir -p "$build"

# the clock gate cell runs from the kit's own model
gate_model=${GATE_MODEL:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}

# The kit's model is kept out of the lint, since its timing checks and spare wires are no part of
# the design. Its timescale would carry over to the files after it, so it is read last.
printf '`verilator_config\nlint_off -file "%s"\n' "$gate_model" > "$build/kit.vlt"

verilator --lint-only -Wall --top-module tap_controller \
  "$root/rtl/tap_controller.v" "$root/rtl/sync_cell.v" "$root/rtl/reset_sync.v"
verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps --top-module mbist_sequencer "$build/kit.vlt" \
  "$root/rtl/mbist_sequencer.v" "$root/rtl/sync_cell.v" "$root/rtl/clock_gate.v" "$gate_model"

verilator --binary --timing -j 2 -Wno-SPECIFYIGN --timescale 1ps/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module test_units_tb --Mdir "$build/obj" -o test_units_tb "$build/kit.vlt" \
  "$root/rtl/tap_controller.v" "$root/rtl/reset_sync.v" "$root/rtl/mbist_sequencer.v" "$root/rtl/sync_cell.v" "$root/rtl/clock_gate.v" \
  "$root/tests/unit/test_units_tb.sv" "$gate_model" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "FAIL test_units: build"
  exit 1
}

"$build/obj/test_units_tb" | tee "$build/run.log"
grep -q '^PASS test_units' "$build/run.log"
