#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/plane_unit
mkdir -p "$build"

# the clock gate cell runs from the kit's own model
gate_model=${GATE_MODEL:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}

cat > "$build/files.f" <<LIST
$root/models/fakeregfile_128x64.v
$root/rtl/clock_gate.v
$root/rtl/bank_rotator.v
$root/rtl/plane_input.v
$root/rtl/plane_output.v
$root/rtl/xpoint_bank.v
$root/rtl/mbist_engine.v
$root/rtl/xbar_plane.v
$root/tests/unit/plane_tb.sv
$gate_model
LIST

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -CFLAGS -O0 --top-module plane_tb -Mdir "$build/obj" -o plane_tb -f "$build/files.f" > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    exit 1
}

status=0
"$build/obj/plane_tb" +verilator+seed+${SEED:-1} > "$build/clean.log" 2>&1 || status=1
cat "$build/clean.log"

# bank 3 with a stuck bit, flagged by MBIST alone
"$build/obj/plane_tb" +verilator+seed+${SEED:-1} +ram_fault=ubank3 > "$build/fault.log" 2>&1 || status=1
cat "$build/fault.log"
exit $status
