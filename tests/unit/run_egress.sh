#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/egress_unit
mkdir -p "$build"

# the clock gate cell runs from the kit's own model
gate_model=${GATE_MODEL:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}

cat > "$build/files.f" <<LIST
$root/models/fakeregfile_64x64.v
$root/rtl/clock_gate.v
$root/rtl/egress_bank.v
$root/rtl/egress_port.v
$root/tests/unit/egress_tb.sv
$gate_model
LIST

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -CFLAGS -O0 --top-module egress_tb -Mdir "$build/obj" -o egress_tb -f "$build/files.f" > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    exit 1
}

"$build/obj/egress_tb" +verilator+seed+${SEED:-1}
