#!/bin/bash
# stage.sh STAMP OUTPUT [--config FILE --vars "NAMES"] INPUTS.. -- COMMAND..
# Runs COMMAND unless OUTPUT exists and the contents of INPUTS, and the values that FILE gives
# to NAMES, are those of the last successful run, whose digest STAMP holds.
set -euo pipefail

stamp=$1
output=$2
shift 2
config=
vars=
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  case $1 in
    --config) config=$2; shift 2 ;;
    --vars) vars=$2; shift 2 ;;
    *) inputs+=("$1"); shift ;;
  esac
done
shift

# one stage at a time in a build, when LAYOUT_LOCK names the lock
if [ -n "${LAYOUT_LOCK:-}" ]; then
  mkdir -p "$(dirname "$LAYOUT_LOCK")"
  exec 9>>"$LAYOUT_LOCK"
  flock 9
fi

digest=$(
  for input in "${inputs[@]}"; do
    [ -e "$input" ] || { echo "missing input $input" >&2; exit 1; }
    printf '%s ' "$(basename "$input")"
    sha256sum < "$input"
  done
  for name in $vars; do
    grep -E "^(override +)?(export +)?$name *[:?]?=" "$config" || echo "$name unset"
  done
  printf '%s\n' "$*"
)
digest=$(printf '%s\n' "$digest" | sha256sum | cut -d' ' -f1)

name=$(basename "$stamp")
if [ -e "$output" ] && [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$name: inputs unchanged, kept"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
echo "$name: running"
"$@" 9>&-
[ -e "$output" ] || { echo "$name: $output was not written" >&2; exit 1; }
echo "$digest" > "$stamp"
