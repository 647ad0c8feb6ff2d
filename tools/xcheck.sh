#!/bin/bash
# xcheck.sh LEVEL rtl|synth|final [--patch FILE]
# Kit cell models in CELL_MODELS, the clock gate's model in GATE_MODEL, memory models in MEMORY_MODELS.
# With --patch the RTL check runs on a patched copy of rtl/, and passes when it fails there.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
view=$2
patch=
if [ "${3:-}" = --patch ]; then
  patch=$(realpath "$4")
fi
case $level in
  plane) top=xbar_plane; defines=() ;;
  slice) top=xbar_slice; defines=(+define+XCHECK_SLICE) ;;
  *) echo "xcheck.sh: unknown level $level"; exit 2 ;;
esac

work=$root/build/$level/xcheck/$view${patch:+_$(basename "$patch" .patch)}
rm -rf "$work"
mkdir -p "$work"
cd "$work"

# sources of the view, the simulator running netlists without their timing
case $view in
  rtl)
    rtl=$root/rtl
    if [ -n "$patch" ]; then
      cp -r "$root/rtl" "$work/rtl"
      patch -s -d "$work" -p1 < "$patch"
      rtl=$work/rtl
    fi
    files=("$rtl"/*.v $MEMORY_MODELS $GATE_MODEL)
    options=()
    ;;
  synth|final)
    netlists=("$root/build/$level/$view/$top.v")
    [ $level = slice ] && netlists+=("$root/build/plane/$view/xbar_plane.v")
    python3 "$root/scripts/cell_models.py" flavours.v $CELL_MODELS -- "${netlists[@]}"
    files=($CELL_MODELS "$work/flavours.v" $MEMORY_MODELS "${netlists[@]}")
    options=(-nospecify)
    ;;
  *) echo "xcheck.sh: unknown view $view"; exit 2 ;;
esac
printf '%s\n' "${files[@]}" "$root/tb/xcheck_tb.sv" > files.f

status=0
start=$(date +%s)
${SIM_EXE:-poppy} sim -f files.f --top xcheck_tb "${defines[@]}" "${options[@]}" --timescale 1ns/1ps \
  --threads ${SIM_THREADS:-4} > sim.log 2>&1 || status=1
grep -E 'unknown in|^[0-9]+ (control|passed)' sim.log | sed -E "${patch:+s/^[0-9]+ passed, /with the patch, &/}" \
  || tail -20 sim.log
echo "simulation: $(( $(date +%s) - start )) s"
if ! grep -qE '^[0-9]+ passed, [0-9]+ failed' sim.log; then
  echo "FAIL xcheck $level $view: the simulation did not finish"
  exit 1
fi

if [ -n "$patch" ]; then
  if [ $status -eq 0 ]; then
    echo "FAIL xcheck $level $view: $(basename "$patch") not caught"
    exit 1
  fi
  echo "PASS xcheck $level $view: $(basename "$patch") caught"
  exit 0
fi
if [ $status -ne 0 ]; then
  echo "FAIL xcheck $level $view"
  exit 1
fi
echo "PASS xcheck $level $view"
