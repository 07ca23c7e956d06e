#!/bin/bash
# Four-state reset check in Poppy
# Usage: tools/xcheck.sh [RTL_DIR [MODEL_DIR]]

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
models=${2:-$root/sim}
out=${XCHECK_DIR:-$root/build/xcheck}
threads=${THREADS:-2}
mkdir -p "$out"

# List the sources, the bench last.
ls "$rtl"/*.sv "$models"/*.v > "$out/files.f" || exit 1
echo "$root/tests/xcheck/dme_xcheck_tb.sv" >> "$out/files.f"
echo "xcheck: $(wc -l < "$out/files.f") files from $rtl, log in $out/xcheck.log"

# Simulate in four states.
poppy sim -f "$out/files.f" --top dme_xcheck_tb --timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" > "$out/xcheck.log" 2>&1
status=$?
grep -iE "^xcheck|error" "$out/xcheck.log"

if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$out/xcheck.log"; then
  echo "xcheck: FAIL (simulator exit $status)"
  exit 1
fi
echo "xcheck: PASS"
