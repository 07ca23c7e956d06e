#!/bin/bash
# Testbench runs in four states in Poppy
# Usage: tools/fourstate.sh [RTL_DIR [MODEL_DIR]]

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
models=${2:-$root/sim}
out=${FOURSTATE_DIR:-$root/build/fourstate}
threads=${THREADS:-2}
generation=${POWERUP_GENERATION:-0}
mkdir -p "$out"

# Read the design and bench lists.
bench=$(python3 - "$root/design.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["seconds"])
print(design["clocks"][0]["period_ns"])
print(bench["top"])
print(" ".join(path.split("/")[-1] for path in design["files"]))
print(" ".join(bench["files"]))
print(" ".join(design["inc"] + bench["inc"]))
for args in bench["plusargs"]:
    print(args)
EOF
) || { echo "fourstate: FAIL, cannot read $root/design.json"; exit 1; }
{
  read -r seconds
  read -r period
  read -r top
  read -r rtl_files
  read -r bench_files
  read -r bench_inc
  mapfile -t runs
} <<< "$bench"

# List the sources, the bench last.
: > "$out/files.f"
for file in $rtl_files; do echo "$rtl/$file" >> "$out/files.f"; done
ls "$models"/*.v >> "$out/files.f"
for dir in $bench_inc; do echo "+incdir+$root/$dir" >> "$out/files.f"; done
for file in $bench_files; do echo "$root/$file" >> "$out/files.f"; done
echo "$root/tests/fourstate/dme_powerup.sv" >> "$out/files.f"
missing=0
while read -r line; do
  case $line in
    +incdir+*) [ -d "${line#+incdir+}" ] || { echo "fourstate: missing ${line#+incdir+}"; missing=1; } ;;
    *) [ -f "$line" ] || { echo "fourstate: missing $line"; missing=1; } ;;
  esac
done < "$out/files.f"
if [ "$missing" -ne 0 ] || [ "${#runs[@]}" -eq 0 ]; then
  echo "fourstate: FAIL, sources or runs missing"
  exit 1
fi

# Leave the plusarg out with POWERUP_GENERATION=none, to see the bench as
# it stands.
case $generation in
  0 | 1) powerup=+powerup_generation=$generation ;;
  none) powerup= ;;
  *) echo "fourstate: FAIL, POWERUP_GENERATION must be 0, 1 or none, not $generation"; exit 1 ;;
esac
echo "fourstate: ${#runs[@]} runs of $top at a core clock of $period ns, generation at power-up: $generation, logs in $out"

# Simulate each run in four states, with the first clock's period added
# last, as the sign-off's bench adds it.
passed=0
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
  log=$out/$name.log
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout "$seconds" poppy sim -f "$out/files.f" --top "$top" --top dme_powerup \
    --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
    $args $powerup +period_ns=$period > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    echo "fourstate: $args passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    first=$(grep -m 1 -E "^ERROR|^watchdog|: error" "$log")
    echo "fourstate: $args FAILED (simulator exit $status): ${first:-no BENCH PASS in $log}"
    failed=$((failed + 1))
  fi
done

echo "fourstate: $passed passed, $failed failed of ${#runs[@]}"
[ "$failed" -eq 0 ]
