#!/bin/bash
# tap_ports.sh [--patch FILE] SEED...
# The clock gate's model in GATE_MODEL, memory models in MEMORY_MODELS.
# With --patch the bench runs on a patched copy of rtl/, and passes when every seed fails there.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
patch=
if [ "${1:-}" = --patch ]; then
  patch=$(realpath "$2")
  shift 2
fi
if [ $# -eq 0 ]; then
  echo "tap_ports.sh: no seed given"
  exit 2
fi

work=$root/build/slice/tap_ports/rtl${patch:+_$(basename "$patch" .patch)}
rm -rf "$work"
mkdir -p "$work"
cd "$work"

rtl=$root/rtl
if [ -n "$patch" ]; then
  cp -r "$root/rtl" "$work/rtl"
  patch -s -d "$work" -p1 < "$patch"
  rtl=$work/rtl
fi
printf '%s\n' "$rtl"/*.v $MEMORY_MODELS $GATE_MODEL "$root/tests/tap/tap_ports_tb.sv" > files.f

passed=0
caught=0
for seed in "$@"; do
  log=sim_$seed.log
  status=0
  start=$(date +%s)
  ${SIM_EXE:-poppy} sim -f files.f --top tap_ports_tb --timescale 1ns/1ps --threads ${SIM_THREADS:-4} \
    +seed=$seed > "$log" 2>&1 || status=1
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" || true)
  echo "seed $seed: ${summary:-no summary line} ($(( $(date +%s) - start )) s)"

  # a run that stops before its summary line fails with or without the patch
  if [ -z "$summary" ]; then
    tail -20 "$log"
    echo "FAIL tap-ports: seed $seed did not finish"
    exit 1
  fi
  if [ $status -ne 0 ] || ! echo "$summary" | grep -q ' 0 failed$'; then
    caught=$((caught + 1))
    [ -n "$patch" ] || grep -m 20 -iE 'error|fatal' "$log" || true
  else
    passed=$((passed + 1))
  fi
done

if [ -n "$patch" ]; then
  if [ $caught -ne $# ]; then
    echo "FAIL tap-ports: $(basename "$patch") passed by $passed of $# seeds"
    exit 1
  fi
  echo "PASS tap-ports: $(basename "$patch") caught by every seed"
  exit 0
fi
if [ $caught -ne 0 ]; then
  echo "FAIL tap-ports: $caught of $# seeds"
  exit 1
fi
echo "PASS tap-ports: $# seeds"
