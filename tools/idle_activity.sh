#!/bin/bash
# Idle activity of a routed netlist in Poppy
# Usage: tools/idle_activity.sh --outline NAME --netlist FILE --run 'PLUSARGS' --from CYCLE --cycles COUNT --output DIR

root=$(cd "$(dirname "$0")/.." && pwd)
outline=base
netlist=
run="+test=registers"
first=
length=
out=
threads=${THREADS:-4}
verilate=${SIM_VERILATE:-poppy verilate --build-jobs $threads}
cells=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell

fail() {
  echo "idle $outline: FAIL, $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --outline) outline=$2 ;;
    --netlist) netlist=$2 ;;
    --run) run=$2 ;;
    --from) first=$2 ;;
    --cycles) length=$2 ;;
    --output) out=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2 || fail "option $1 needs a value"
done

# Check the inputs
[ -n "$netlist" ] && [ -n "$out" ] || fail "--netlist and --output are needed"
[ -f "$netlist" ] || fail "no netlist at $netlist"
[[ $first =~ ^[0-9]+$ && $length =~ ^[0-9]+$ ]] || fail "the window needs whole numbers of cycles, not '$first' and '$length'"
[ "$first" -gt 0 ] && [ "$length" -gt 0 ] || fail "the window from cycle $first for $length cycles is empty"
[ -d "$cells" ] || fail "no cell models in $cells"
mkdir -p "$out/models" || fail "cannot make $out"
rm -f "$out/idle.vcd" "$out/idle.txt" "$out/idle.scope"

# Read the bench from the design description
bench=$(python3 - "$root/design.json" "$run" 2>&1 <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
if sys.argv[2] not in bench["plusargs"]:
    sys.exit(f"'{sys.argv[2]}' is not a run of the testbench; the runs are: " + ", ".join(bench["plusargs"]))
print(bench["seconds"])
print(design["clocks"][0]["period_ns"])
print(" ".join(design["inc"] + bench["inc"]))
print(" ".join(bench["files"]))
EOF
) || fail "cannot take the run from $root/design.json: $bench"
{
  read -r seconds
  read -r period
  read -r bench_inc
  read -r bench_files
} <<< "$bench"
echo "idle $outline: $run at $period ns, cycles $first to $((first + length - 1)), netlist $netlist"

# Copy the kit's cell models under the names of both flavours
# The kit has models of the RVT cells only, and the netlist uses the same
# cells in LVT and SLVT.
for flavour in L SL; do
  for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" \
      > "$out/models/$(basename "$model" .v)_$flavour.v" || fail "cannot copy $model"
  done
done

# List the sources
# Cells and register files are libraries, so that only the bench and the
# window module are tops.
{
  for model in "$out"/models/*.v "$root"/sim/fakeregfile_*.v; do echo "-v $model"; done
  echo "$netlist"
  for dir in $bench_inc; do echo "+incdir+$root/$dir"; done
  for file in $bench_files; do echo "$root/$file"; done
  echo "$root/tests/power/dme_idle_window.sv"
} > "$out/files.f"

# Write the harness
# It opens the VCD when the window module asks and closes it at the end of
# the window. Every level below the design is dumped, because the picker
# counts the dots of escaped cell names as levels and would drop those
# cells at any fixed depth.
cat > "$out/harness.cpp" <<'EOF'
#include <cstdio>
#include <memory>
#include <string>
#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static std::string path;
static std::string scope;
static int request = 0;

extern "C" void idle_dump_open(const char* file, const char* name) {
    path = file;
    scope = name;
    request = 1;
}

extern "C" void idle_dump_close() { request = 2; }

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbench>(context.get());
    VerilatedVcdC vcd;
    bool open = false;
    while (!context->gotFinish()) {
        top->eval();
        if (request == 1) {
            top->trace(&vcd, 99);
            vcd.dumpvars(0, "TOP." + scope);
            vcd.open(path);
            open = vcd.isOpen();
            if (!open) {
                std::fprintf(stderr, "idle: cannot open %s\n", path.c_str());
                return 1;
            }
            request = 0;
        }
        if (open) vcd.dump(context->time());
        if (request == 2) {
            vcd.close();
            open = false;
            request = 0;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (open) vcd.close();
    top->final();
    return context->gotFinish() ? 0 : 1;
}
EOF

# Build the simulation
# Lint warnings are off, because the netlist leaves the pins of spare cells
# open and the bench narrows widths on purpose.
start=$SECONDS
echo "idle $outline: building the netlist simulation, $threads threads, log in $out/build.log"
rm -rf "$out/obj"
# shellcheck disable=SC2086
$verilate --cc --exe --build --timing --trace --trace-underscore --x-initial unique --x-assign unique \
  --timescale 1ns/1ps -Wno-lint -Wno-MULTITOP \
  --prefix Vbench --Mdir "$out/obj" -o bench -f "$out/files.f" "$out/harness.cpp" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "the simulation did not build, see $out/build.log"; }
echo "idle $outline: built in $((SECONDS - start)) s"

# Run the test with the window
# The seed and the random start state are fixed, so that a run repeats. The
# netlist gets thirty times the bench's time limit.
start=$SECONDS
echo "idle $outline: running $run, log in $out/run.log"
# shellcheck disable=SC2086
timeout $((seconds * 30)) "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 $run +period_ns=$period \
  +idle_vcd="$out/idle.vcd" +idle_from="$first" +idle_cycles="$length" > "$out/run.log" 2>&1
status=$?
grep "^idle:" "$out/run.log"
echo "idle $outline: ran in $((SECONDS - start)) s"

# Judge the run
[ "$status" -eq 0 ] || fail "the simulation exited with $status, see $out/run.log"
grep -q "^BENCH PASS" "$out/run.log" && ! grep -q "^BENCH FAIL" "$out/run.log" \
  || fail "$run did not pass on the netlist: $(grep -m 1 -E "^ERROR|^watchdog" "$out/run.log")"
grep -q "^idle: FAIL" "$out/run.log" && fail "$(grep -m 1 "^idle: FAIL" "$out/run.log" | cut -c 13-)"
grep -q "^idle: core side idle" "$out/run.log" || fail "no report of the window in $out/run.log"
[ -s "$out/idle.vcd" ] || fail "no VCD at $out/idle.vcd"
changes=$(grep -c "^#" "$out/idle.vcd")
[ "$changes" -gt 1 ] || fail "the VCD at $out/idle.vcd holds no value changes"

# Write the summary and the scope
# The harness's model wraps the bench in a scope of its own, TOP.
window=$(grep -m 1 "^idle: core side idle" "$out/run.log" | grep -o "([^)]*)")
transfers=$(grep -m 1 "^idle: [0-9]* AHB" "$out/run.log" | cut -d ' ' -f 2)
ended=$(grep -m 1 "^idle: run ends" "$out/run.log" | grep -o "[0-9.]* ns")
size=$(du -m "$out/idle.vcd" | cut -f 1)
echo "idle $outline: $run, cycles $first to $((first + length - 1)) $window, core side idle, $transfers AHB transfers, simulated $ended, VCD $size MB" \
  | tee "$out/idle.txt"
echo "TOP/dme_tb/dut" > "$out/idle.scope"
