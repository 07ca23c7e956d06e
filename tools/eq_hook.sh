#!/usr/bin/env bash
# Equivalence of a netlist against the RTL
set -euo pipefail

# Work in the real folder, since the checker refuses paths through links
mkdir -p "$EQ_DIR"
dir=$(realpath "$EQ_DIR")
rm -rf "$dir/in" "$dir/pass" "$dir/report.json" "$dir/eq.log"
mkdir -p "$dir/in"

# Write the RTL reference without the scan outputs
echo "equivalence: reference of $EQ_TOP from the RTL"
parameters=()
for value in $EQ_PARAMETERS; do
    parameters+=(-G "$value")
done
libs=()
for lib in $EQ_LIBS $EQ_MACRO_LIBS; do
    libs+=(--lib "$lib")
done
$GATESYN ref --top "$EQ_TOP" "${parameters[@]}" "${libs[@]}" --remove-port scan_out --all-boxes \
    --threads "$THREADS" --findings "$dir/in/ref.findings" -o "$dir/in/ref.v" $EQ_FILES \
    > "$dir/ref.log" 2>&1 || { tail -20 "$dir/ref.log"; exit 1; }

# Copy the netlist without the scan outputs
# The chains are compared in shift mode by simulation, not here.
echo "equivalence: netlist $EQ_NETLIST"
python3 - "$EQ_NETLIST" "$dir/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("netlist has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[16:0\]\s*)scan_out\s*;", r"wire\1scan_out;", text)
if count != 1:
    sys.exit("netlist declares scan_out %d times" % count)
open(sys.argv[2], "w").write(text)
PY

# Copy the synthesis stages as hints
cp -r "$EQ_STAGES" "$dir/in/stages"

# Let an x of the RTL match any value only where the reference has one
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case)\b" "$dir/in/ref.findings"; then
    golden_x=dont_care
    echo "equivalence: the reference holds x, so golden_x is dont_care:"
    grep -E "^(x|undriven|full_case|parallel_case)\b" "$dir/in/ref.findings" | head -10
fi

# Fill in the job
lib_list=$(printf "'%s', " $EQ_LIBS $EQ_MACRO_LIBS)
sed -e "s|@TOP@|$EQ_TOP|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|${EQ_BUDGET_S:-3600}|" \
    tools/eq_job.yaml > "$dir/job.yaml"

# Prove
echo "equivalence: proving, $THREADS threads"
set +e
(cd "$dir" && $EQCHECK --config job.yaml > run.log 2>&1)
status=$?
set -e
tail -5 "$dir/run.log"
if [ $status -ne 0 ]; then
    echo "equivalence: FAILED with exit $status (0 is a proof), see $dir/run.log"
    exit 1
fi
touch "$dir/pass"
echo "equivalence: proved"
