#!/usr/bin/env python3
"""Design description of another speed grade"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        design = json.load(open(args.design))
        first = design["clocks"][0]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"design_grade: FAIL, cannot read the clocks of {args.design}: {error}", file=sys.stderr)
        return 1
    if first.get("port") != args.clock:
        print(f"design_grade: FAIL, the first clock of {args.design} is {first.get('port')}, not {args.clock}",
              file=sys.stderr)
        return 1
    # Change only the first clock, whose period the bench takes
    first["period_ns"] = args.period_ns
    first["target_ns"] = args.period_ns
    with open(args.output, "w") as out:
        out.write(json.dumps(design, indent=2) + "\n")
    print(f"design_grade: wrote {args.output} with {args.clock} at {args.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
