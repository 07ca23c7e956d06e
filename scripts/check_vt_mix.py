#!/usr/bin/env python3
# Threshold voltage mix check

import argparse
import collections
import os
import re
import sys

SLVT_LIMIT_PCT = 32.0
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a netlist by threshold voltage")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True, help="report folder of the outline")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    report_path = os.path.join(arguments.output, "vt_mix.rpt")
    print(f"vt mix: counting the cells of {arguments.netlist} by flavour")

    # Count instances by master
    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
    except OSError as error:
        summary = f"vt mix {arguments.outline}: FAIL, cannot read the netlist: {error}"
        with open(report_path, "w") as handle:
            handle.write(summary + "\n")
        print(summary)
        return 1
    masters = collections.Counter(match.group(1) for match in INSTANCE.finditer(text)
                                  if match.group(1) not in KEYWORDS)

    # Sort the masters into flavours
    # Taps and fill have no function and are left out, as are the register
    # files, which have no flavour.
    counts = collections.Counter()
    physical = 0
    macros = collections.Counter()
    for master, count in masters.items():
        match = FLAVOUR.search(master)
        if PHYSICAL.match(master):
            physical += count
        elif match:
            counts[FLAVOURS[match.group(1)]] += count
        else:
            macros[master] += count
    cells = sum(counts.values())

    misses = []
    if cells == 0:
        misses.append("no standard cell found")
    slvt_pct = 100.0 * counts["SLVT"] / cells if cells else 0.0
    if slvt_pct > SLVT_LIMIT_PCT:
        misses.append(f"SLVT is {slvt_pct:.1f}% of the cells, above {SLVT_LIMIT_PCT:.0f}%")

    lines = [f"Threshold voltage mix of the {arguments.outline} outline", "",
             f"Netlist: {arguments.netlist}", "",
             f"{'Flavour':<8} {'Cells':>7} {'Share':>7}"]
    for flavour in ("LVT", "SLVT", "RVT"):
        share = 100.0 * counts[flavour] / cells if cells else 0.0
        lines.append(f"{flavour:<8} {counts[flavour]:>7} {share:>6.1f}%")
    lines.append(f"{'All':<8} {cells:>7}")
    lines.append("")
    lines.append(f"Left out: {physical} tap and fill cells, "
                 + (", ".join(f"{count} {master}" for master, count in sorted(macros.items())) or "no macros"))
    lines.append("")
    for line in lines[4:9]:
        print(f"vt mix: {line}")
    if misses:
        summary = f"vt mix {arguments.outline}: FAIL, " + "; ".join(misses)
    else:
        summary = (f"vt mix {arguments.outline}: PASS, SLVT {counts['SLVT']} of {cells} cells "
                   f"({slvt_pct:.1f}%, limit {SLVT_LIMIT_PCT:.0f}%)")
    lines.append(summary)
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(summary)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
