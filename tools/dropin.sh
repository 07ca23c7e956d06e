#!/bin/bash
# Drop-in comparison in Poppy
# Usage: tools/dropin.sh --files FILES.f --output DIR --ref NAME --cycles COUNT --seed SEED

files=
out=
release=
cycles=
seed=
threads=${THREADS:-4}
verilate=${SIM_VERILATE:-poppy verilate --build-jobs $threads}

fail() {
  echo "dropin: FAIL, $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --files) files=$2 ;;
    --output) out=$2 ;;
    --ref) release=$2 ;;
    --cycles) cycles=$2 ;;
    --seed) seed=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2 || fail "option $1 needs a value"
done

# Check the inputs
[ -n "$files" ] && [ -n "$out" ] && [ -n "$release" ] || fail "--files, --output and --ref are needed"
[[ $cycles =~ ^[0-9]+$ && $seed =~ ^[0-9]+$ ]] || fail "cycles and seed must be whole numbers, not '$cycles' and '$seed'"
[ -s "$files" ] || fail "no source list at $files"
while read -r file; do
  [ -f "$file" ] || fail "missing source $file"
done < "$files"

# Build the simulation
# Both copies start with every register at 0 in two states, so that the
# registers they share start equal. THREADS sets the build jobs, and the
# simulation runs in one thread.
start=$SECONDS
echo "dropin: building both copies, $threads build jobs, log in $out/build.log"
rm -rf "$out/obj"
# shellcheck disable=SC2086
$verilate --binary --timing --timescale 1ns/1ps --x-initial 0 --x-assign 0 -O3 \
  -Wno-fatal -Wno-lint -Wno-style --top-module dme_dropin_tb \
  --Mdir "$out/obj" -o dropin -f "$files" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "the simulation did not build, see $out/build.log"; }
echo "dropin: built in $((SECONDS - start)) s"

# Run the comparison
# The time limit is generous, and a hang ends as a failure.
echo "dropin: running $cycles core cycles, seed $seed, log in $out/run.log"
timeout $((600 + cycles / 100)) "$out/obj/dropin" +cycles="$cycles" +seed="$seed" +ref="$release" 2>&1 \
  | tee "$out/run.log" | grep --line-buffered "^dropin:"
status=${PIPESTATUS[0]}

# Judge the run
grep -q "^dropin: FAIL" "$out/run.log" && exit 1
[ "$status" -eq 0 ] || fail "the simulation exited with $status, see $out/run.log"
grep -q "^dropin: PASS" "$out/run.log" || fail "no result line in $out/run.log"
