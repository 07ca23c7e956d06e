#!/usr/bin/env python3
# Move a pin or a macro in a DEF

import argparse
import os
import re
import sys

PLACEMENT = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
SHAPE = re.compile(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description="Move one pin, or the first macro of a master, in a DEF in place")
    parser.add_argument("def_file")
    parser.add_argument("kind", choices=("pin", "macro"))
    parser.add_argument("name", help="pin name, or master of the macro")
    parser.add_argument("--dx", type=float, default=0.0, help="um to the east")
    parser.add_argument("--dy", type=float, default=0.0, help="um to the north")
    parser.add_argument("--top", type=float, help="put the pin's top this many um below the die's top edge")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        lines = handle.readlines()
    units = die_top = None
    section = ""
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die_top = int(words[7])
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END":
            section = ""
        elif arguments.kind == "macro" and section == "COMPONENTS" and words[0] == "-" \
                and len(words) > 2 and words[2] == arguments.name:
            start = index
            break
        elif arguments.kind == "pin" and section == "PINS" and words[:2] == ["-", arguments.name]:
            start = index
            break

    # Find the record's placement and first shape
    target = shape_top = None
    for index in range(start if start is not None else len(lines), len(lines)):
        if shape_top is None and (shape := SHAPE.search(lines[index])):
            shape_top = int(shape.group(4))
        if PLACEMENT.search(lines[index]):
            target = index
            break
        if ";" in lines[index]:
            break
    if units is None or die_top is None:
        sys.exit(f"move: {arguments.def_file} has no UNITS or DIEAREA")
    if target is None:
        sys.exit(f"move: no placed {arguments.kind} {arguments.name} in {arguments.def_file}")

    # Shift the placement point
    placement = PLACEMENT.search(lines[target])
    status, x, y, orient = placement.group(1), int(placement.group(2)), int(placement.group(3)), placement.group(4)
    new_x = x + round(arguments.dx * units)
    new_y = y + round(arguments.dy * units)
    if arguments.top is not None:
        if arguments.kind != "pin" or shape_top is None or orient != "N":
            sys.exit("move: --top needs a pin in orientation N")
        new_y = die_top - round(arguments.top * units) - shape_top
    if (new_x, new_y) == (x, y):
        sys.exit("move: the new place equals the old one")
    lines[target] = (lines[target][:placement.start()] + f"+ {status} ( {new_x} {new_y} ) {orient}"
                     + lines[target][placement.end():])

    temporary = arguments.def_file + ".moving"
    with open(temporary, "w") as handle:
        handle.writelines(lines)
    os.replace(temporary, arguments.def_file)
    moved = arguments.name if arguments.kind == "pin" else f"{lines[start].split()[1]} ({arguments.name})"
    print(f"move: {moved} from ({x / units:.3f}, {y / units:.3f}) "
          f"to ({new_x / units:.3f}, {new_y / units:.3f}) um in {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
