#!/bin/sh
# Protocol model check

set -u

models_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=$models_dir/../build/model
threads=2
time_limit=300

usage() {
  echo "usage: $0 [-o BUILD_DIR] [MODEL.m ...]" >&2
  exit 2
}

while getopts o: option; do
  case $option in
    o) build_dir=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))

if [ $# -eq 0 ]; then
  set -- "$models_dir/dme_messages.m" "$models_dir/dme_pipeline.m"
fi

# Check the tools, since a check that cannot run must fail
for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done

# Start from a clean build folder
rm -rf "$build_dir"
mkdir -p "$build_dir" || exit 1

failed=0
for model in "$@"; do
  name=$(basename "$model" .m)
  echo "== $name"

  # Generate the verifier
  if ! rumur --threads $threads --deadlock-detection stuck --colour off \
      --output "$build_dir/$name.c" "$model" >"$build_dir/$name.rumur.log" 2>&1; then
    cat "$build_dir/$name.rumur.log"
    echo "FAIL: $name does not translate"
    failed=1
    continue
  fi

  # Compile it
  if ! cc -O2 -mcx16 -pthread -o "$build_dir/$name" "$build_dir/$name.c" \
      >"$build_dir/$name.cc.log" 2>&1; then
    cat "$build_dir/$name.cc.log"
    echo "FAIL: $name does not compile"
    failed=1
    continue
  fi

  # Run it within the time limit
  start=$(date +%s)
  timeout $time_limit "$build_dir/$name" >"$build_dir/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$build_dir/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

  if [ $status -eq 124 ]; then
    echo "FAIL: $name ran past $time_limit s"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q 'No error found' "$build_dir/$name.log"; then
    grep -A 2 'error trace for the error' "$build_dir/$name.log" | grep -v -e 'error trace' -e '^--' -e '^[[:space:]]*$'
    grep -E '^Rule|^Startstate' "$build_dir/$name.log"
    echo "FAIL: $name (exit $status, $seconds s), trace in $build_dir/$name.log"
    failed=1
  else
    echo "PASS: $name, $states ($seconds s)"
  fi
done

exit $failed
