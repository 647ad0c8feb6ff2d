#!/bin/sh
# Builds and runs the slice smoke testbench. Arguments go to the simulation
# (for example +ram_fault=uebankp1o6), RESEQ_WINDOW sets the window.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/top_unit
mkdir -p "$build"

# the clock gate cell runs from the kit's own model
gate_model=${GATE_MODEL:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}

{
    ls "$root"/rtl/*.v "$root"/models/*.v
    echo "$gate_model"
    echo "$root/tests/unit/slice_smoke_tb.sv"
} > "$build/files.f"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -GRESEQ_WINDOW=${RESEQ_WINDOW:-4} --top-module slice_smoke_tb -Mdir "$build/obj" \
    -f "$build/files.f" > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    exit 1
}

# a run that stops before its summary line fails as well
"$build/obj/Vslice_smoke_tb" "$@" | tee "$build/run.log"
grep -q "^[1-9][0-9]* passed, 0 failed" "$build/run.log"
