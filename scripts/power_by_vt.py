#!/usr/bin/env python3
"""Power by threshold flavour"""

import argparse
import collections
import csv
import os
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--instances", required=True, help="the sign-off's per-instance power table")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    print(f"power by flavour: reading {args.instances}")

    # Sum the power of each flavour
    # Leave taps and fill out of the cell counts, as they draw no power.
    cells = collections.Counter()
    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    try:
        with open(args.instances, newline="") as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            for row in rows:
                cell = row["cell"]
                if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                    continue
                match = FLAVOUR.search(cell)
                kind = NAMES[match.group(1)] if match else "macros"
                cells[kind] += 1
                for index, key in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
                    power[kind][index] += float(row[key])
    except (OSError, KeyError, ValueError) as error:
        print(f"power by flavour {args.outline}: FAIL, cannot read {args.instances}: {error}")
        return 1
    if not cells:
        print(f"power by flavour {args.outline}: FAIL, no cell in {args.instances}")
        return 1

    # Write the table
    total = [sum(values[index] for values in power.values()) for index in range(4)]
    lines = [f"Power by threshold flavour, {args.outline} outline", "",
             f"Source: {args.instances}", "",
             f"{'Kind':<8} {'Cells':>7} {'Internal mW':>12} {'Switching mW':>13} {'Leakage uW':>11} {'Total mW':>9}"]
    for kind in ("LVT", "SLVT", "RVT", "macros"):
        if kind not in cells:
            continue
        internal, switching, leakage, whole = power[kind]
        lines.append(f"{kind:<8} {cells[kind]:>7} {internal * 1e3:>12.2f} {switching * 1e3:>13.2f} "
                     f"{leakage * 1e6:>11.1f} {whole * 1e3:>9.2f}")
    lines.append(f"{'All':<8} {sum(cells.values()):>7} {total[0] * 1e3:>12.2f} {total[1] * 1e3:>13.2f} "
                 f"{total[2] * 1e6:>11.1f} {total[3] * 1e3:>9.2f}")
    slvt_leakage = power["SLVT"][2]
    standard = sum(power[kind][2] for kind in ("LVT", "SLVT", "RVT"))
    share = 100.0 * slvt_leakage / standard if standard else 0.0
    summary = (f"power by flavour {args.outline}: {total[3] * 1e3:.1f} mW from Liberty, standard-cell leakage "
               f"{standard * 1e6:.1f} uW, of it SLVT {slvt_leakage * 1e6:.1f} uW ({share:.0f}%) in {cells['SLVT']} cells")
    lines += ["", "The register files' assumed power, which the sign-off adds to its figure, is not in this table.",
              "", summary]
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
