#!/usr/bin/env python3
"""Pin-location diff between two outlines."""

import argparse
import re
import sys


def read_pins(path):
    """Return the die box, the DEF units and each pin's ports from a DEF file."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        raise ValueError(f"{path} has no PINS section")
    pins = {}
    for record in section.group(1).split(";"):
        tokens = record.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        ports = []
        layer = None
        rect = None
        for index, token in enumerate(tokens):
            if token == "LAYER":
                layer = tokens[index + 1]
                rect = tuple(int(tokens[index + offset]) for offset in (3, 4, 7, 8))
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                orient = tokens[index + 5]
                ports.append(shape(layer, rect, x, y, orient))
        pins[name] = sorted(ports)
    return die, units, pins


def shape(layer, rect, x, y, orient):
    """Place a pin's rectangle at its location, for the orientations DEF pins use."""
    x1, y1, x2, y2 = rect
    turned = {
        "N": (x1, y1, x2, y2),
        "S": (-x2, -y2, -x1, -y1),
        "E": (-y2, x1, -y1, x2),
        "W": (y1, -x2, y2, -x1),
        "FN": (-x2, y1, -x1, y2),
        "FS": (x1, -y2, x2, -y1),
        "FE": (y1, x1, y2, x2),
        "FW": (-y2, -x2, -y1, -x1),
    }[orient]
    return (layer, turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y)


def edge_of(port, die):
    """Name the die edge that a pin shape touches."""
    _, x1, y1, x2, y2 = port
    if x1 == die[0]:
        return "west"
    if x2 == die[2]:
        return "east"
    if y2 == die[3]:
        return "north"
    if y1 == die[1]:
        return "south"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base outline")
    parser.add_argument("other", help="DEF of the changed outline")
    parser.add_argument("--output", help="file for the diff; standard output if left out")
    args = parser.parse_args()

    base_die, units, base = read_pins(args.base)
    other_die, other_units, other = read_pins(args.other)
    if units != other_units:
        raise ValueError("the two DEF files use different units")
    drop = base_die[3] - other_die[3]

    lines = [f"Pin-location diff of {args.other} against {args.base}",
             f"Die height {base_die[3] / units:.3f} um against {other_die[3] / units:.3f} um, "
             f"a drop of {drop / units:.3f} um at the north edge", ""]
    faults = []
    moved = {"west": 0, "east": 0, "north": 0, "south": 0, "inside": 0}
    north = []
    for name in sorted(set(base) | set(other)):
        if name not in base or name not in other:
            faults.append(f"{name} is only in {'the base' if name in base else 'the changed outline'}")
            continue
        if base[name] == other[name]:
            continue
        edges = {edge_of(port, base_die) for port in base[name]}
        edge = edges.pop() if len(edges) == 1 else "inside"
        moved[edge] += 1
        before = "; ".join(f"{p[0]} ({p[1] / units:.3f}, {p[2] / units:.3f})" for p in base[name])
        after = "; ".join(f"{p[0]} ({p[1] / units:.3f}, {p[2] / units:.3f})" for p in other[name])
        lines.append(f"{edge:6} {name}: {before} -> {after}")
        expected = [(p[0], p[1], p[2] - drop, p[3], p[4] - drop) for p in base[name]]
        if edge != "north":
            faults.append(f"{name} moved on the {edge} edge")
        elif other[name] != sorted(expected):
            faults.append(f"{name} did not move straight down with the north edge")
        else:
            north.append((base[name][0][1], name))

    order_base = [name for _, name in sorted(north)]
    order_other = [name for _, name in sorted((other[name][0][1], name) for name in order_base)]
    if order_base != order_other:
        faults.append("the north pins changed their order")

    lines.append("")
    lines.append("Moved pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in moved.items()))
    lines.extend(f"FAULT {fault}" for fault in faults)
    lines.append("Only north-edge pins moved." if not faults else f"{len(faults)} faults: not only north-edge moves.")
    report = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(report)
    sys.stdout.write(report if faults else "\n".join(lines[-2:]) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
