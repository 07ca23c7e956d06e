#!/usr/bin/env python3
"""Power and IR drop of the corner runs"""

import argparse
import json
import sys

FIGURES = ("power_mw", "leakage_power_mw", "ir_drop_pct", "ir_drop_mv")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--run", action="append", required=True, help="CORNER=report.json of the corner's run")
    args = parser.parse_args()

    # Read each run's figures
    # A run without a report or without one of the figures fails.
    status = 0
    for item in args.run:
        corner, _, path = item.partition("=")
        try:
            with open(path) as handle:
                report = json.load(handle)
            figures = report["figures"]
            values = [float(figures[name]) for name in FIGURES]
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"corner figures {args.outline} {corner}: FAIL, cannot read the figures of {path}: {error}")
            status = 1
            continue
        power, leakage, drop, millivolts = values
        checks = report.get("checks", {})
        failed = [f"{name}: " + "; ".join(item["name"] for item in check.get("items", []) if item.get("status") == "fail")
                  for name, check in checks.items() if check.get("status") == "fail"]
        verdict = report.get("verdict", "unknown")
        print(f"corner figures {args.outline} {corner}: power {power:.2f} mW, leakage {leakage * 1e3:.1f} uW with the register files' Liberty, "
              f"IR drop {drop:.2f}% ({millivolts:.1f} mV), sign-off verdict {verdict}"
              + (f" ({', '.join(failed)})" if failed else ""))
    return status


if __name__ == "__main__":
    sys.exit(main())
