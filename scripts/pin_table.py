#!/usr/bin/env python3
"""Pin tables of both outlines"""

import argparse
import hashlib
import re
import sys
import textwrap

EDGES = ("west", "east", "north", "south")
SUPPLY_USES = {"POWER", "GROUND"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")
NEAR_BITS = 6
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


class TableError(Exception):
    pass


def turn(rect, x, y, orient):
    """Place a pin shape, given relative to its pin's location, in the die."""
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
    }
    if orient not in turned:
        raise TableError(f"unknown pin orientation {orient}")
    a, b, c, d = turned[orient]
    return (a + x, b + y, c + x, d + y)


def read_pin(record):
    """Return name, use and absolute shapes of one PINS record."""
    name = record.split()[1]
    use = re.search(r"\+\s*USE\s+(\w+)", record)
    shapes = []
    for port in re.split(r"\+\s*PORT\b", record)[1:] or [record]:
        rects = re.findall(rf"\+\s*LAYER\s+(\S+)\s+{POINT}\s*{POINT}", port)
        place = re.search(rf"\+\s*(?:FIXED|PLACED|COVER)\s+{POINT}\s+(\w+)", port)
        if not rects or place is None:
            raise TableError(f"pin {name} has no placed shape")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *corners in rects:
            shapes.append((layer,) + turn(tuple(int(value) for value in corners), x, y, orient))
    return name, use.group(1) if use else "SIGNAL", shapes


def read_def(path):
    """Return the units, die box, core box and pins of a DEF file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(rf"DIEAREA\s+{POINT}\s*{POINT}\s*;", text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if units is None or die is None or section is None:
        raise TableError(f"{path} lacks units, a rectangular die area or a PINS section")

    # Take the core box from the rows
    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    heights = sorted({y for _, y, _, _ in rows})
    if len(heights) < 2:
        raise TableError(f"{path} has fewer than two row heights, so the core is unknown")
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows), heights[0],
            max(x + count * step for x, _, count, step in rows), heights[-1] + row_height)

    pins = {}
    records = [record.strip() for record in section.group(2).split(";") if record.strip()]
    for record in records:
        if not record.startswith("-"):
            raise TableError(f"{path}: cannot read the PINS record '{record[:60]}'")
        name, use, shapes = read_pin(record)
        pins[name] = (use, shapes)
    if len(pins) != int(section.group(1)):
        raise TableError(f"{path} declares {section.group(1)} pins and holds {len(pins)}")
    digest = hashlib.sha256(text.encode()).hexdigest()
    return {"path": path, "units": int(units.group(1)), "die": tuple(int(value) for value in die.groups()),
            "core": core, "pins": pins, "digest": digest}


def edge_of(shape, die):
    """Name the die edge that a pin shape lies on."""
    _, x1, y1, x2, y2 = shape
    if x1 == die[0]:
        return "west"
    if x2 == die[2]:
        return "east"
    if y2 == die[3]:
        return "north"
    if y1 == die[1]:
        return "south"
    return None


def signal_pins(layout):
    """Return each signal pin's edge, layer, centre and coordinate along its edge."""
    placed = {}
    for name, (use, shapes) in layout["pins"].items():
        if use in SUPPLY_USES:
            continue
        if len(shapes) != 1:
            raise TableError(f"{layout['path']}: signal pin {name} has {len(shapes)} shapes, one expected")
        layer, x1, y1, x2, y2 = shapes[0]
        edge = edge_of(shapes[0], layout["die"])
        if edge is None:
            raise TableError(f"{layout['path']}: pin {name} lies on no edge of the die")
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        along = centre[1] if edge in ("west", "east") else centre[0]
        placed[name] = {"edge": edge, "layer": layer, "centre": centre, "along": along}
    return placed


def split_bit(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_runs(names, base, strip):
    """Join neighbours along an edge into runs of one bus that move alike."""
    # A pin whose track lies under a strap takes a free track a few tracks
    # away, so the bits of a bus can be locally out of order.
    runs = []
    for name in names:
        bus, bit = split_bit(name)
        move = (strip[name]["centre"][0] - base[name]["centre"][0],
                strip[name]["centre"][1] - base[name]["centre"][1])
        if runs and bit is not None and runs[-1]["bus"] == bus and runs[-1]["move"] == move \
                and None not in runs[-1]["bits"] and bit not in runs[-1]["bits"] \
                and min(abs(bit - other) for other in runs[-1]["bits"]) <= NEAR_BITS:
            runs[-1]["names"].append(name)
            runs[-1]["bits"].append(bit)
            continue
        runs.append({"bus": bus, "move": move, "names": [name], "bits": [bit]})
    return runs


def out_of_order(run, base, units, axis):
    """Return the stretches of a run whose bits leave ascending or descending order."""
    bits = run["bits"]
    ascending = bits[0] <= bits[-1]
    wanted = sorted(bits, reverse=not ascending)
    stretches = []
    start = 0
    reach = None
    for index, bit in enumerate(bits):
        reach = bit if reach is None else (max(reach, bit) if ascending else min(reach, bit))
        if reach == wanted[index]:
            if index > start:
                along = [base[name]["along"] for name in run["names"][start:index + 1]]
                stretches.append(f"{', '.join(str(value) for value in bits[start:index + 1])} at {axis} "
                                 f"{span([min(along), max(along)], units)}")
            start = index + 1
            reach = None
    return stretches


def microns(value, units):
    return f"{value / units:.3f}"


def span(values, units):
    if len(values) == 1 or min(values) == max(values):
        return microns(values[0], units)
    return f"{microns(values[0], units)} to {microns(values[-1], units)}"


def simple_table(header, rows):
    """Write an RST simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def wrap(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False)


def outline_places(axis, base_value, strip_value, units):
    if base_value == strip_value:
        return f"{axis} {microns(base_value, units)} in both outlines"
    return f"{axis} {microns(base_value, units)} in the base outline and {microns(strip_value, units)} in the strip"


def describe_move(move, units):
    dx, dy = move
    if dx == 0 and dy == 0:
        return "stays"
    if dx == 0:
        return f"{'down' if dy < 0 else 'up'} {microns(abs(dy), units)}"
    return f"x {dx / units:+.3f}, y {dy / units:+.3f}"


def edge_section(edge, base_layout, strip_layout, base, strip):
    units = base_layout["units"]
    names = sorted((name for name in base if base[name]["edge"] == edge),
                   key=lambda name: (base[name]["along"], name))
    moved_edge = [name for name in names if strip[name]["edge"] != edge]
    if moved_edge:
        raise TableError(f"{len(moved_edge)} pins of the {edge} edge lie on another edge in the strip outline, "
                         f"first {moved_edge[0]}")
    if edge in ("west", "east"):
        index = 0 if edge == "west" else 2
        where = outline_places("x", base_layout["die"][index], strip_layout["die"][index], units)
        axis = "y"
    else:
        index = 3 if edge == "north" else 1
        where = outline_places("y", base_layout["die"][index], strip_layout["die"][index], units)
        axis = "x"

    rows = []
    swaps = []
    for run in group_runs(names, base, strip):
        if len(run["names"]) == 1:
            label = f"``{run['names'][0]}``"
        else:
            first, last = run["bits"][0], run["bits"][-1]
            low, high = min(run["bits"]), max(run["bits"])
            if len(run["bits"]) != high - low + 1:
                raise TableError(f"{run['bus']} has gaps or repeated bits along the {edge} edge")
            label = f"``{run['bus']}[{low}:{high}]``" if first <= last else f"``{run['bus']}[{high}:{low}]``"
            for stretch in out_of_order(run, base, units, axis):
                swaps.append(f"``{run['bus']}`` bits {stretch}")
        layers = ", ".join(sorted({base[name]["layer"] for name in run["names"]}))
        strip_layers = ", ".join(sorted({strip[name]["layer"] for name in run["names"]}))
        if strip_layers != layers:
            raise TableError(f"{label} changes layer from {layers} to {strip_layers} in the strip outline")
        along = [base[name]["along"] for name in run["names"]]
        strip_along = [strip[name]["along"] for name in run["names"]]
        rows.append([label, str(len(run["names"])), layers,
                     span([min(along), max(along)], units), span([min(strip_along), max(strip_along)], units),
                     describe_move(run["move"], units)])

    title = f"{edge.capitalize()} edge"
    lines = [title, "-" * len(title), ""]
    lines.extend(wrap(f"{len(names)} pins, on the die edge at {where}. Coordinates are the {axis} of each "
                      f"pin's centre line, from the first bit of a range to the last."))
    lines.append("")
    lines.extend(simple_table(["Pins", "Count", "Layers", f"Base {axis} (um)", f"Strip {axis} (um)",
                               "In the strip"], rows))
    lines.append("")
    if swaps:
        lines.append("These bits lie out of order, in this order along the edge:")
        lines.append("")
        lines.extend(f"* {swap}" for swap in swaps)
    else:
        lines.append("Every range lies in bit order.")
    return lines + [""]


def supply_straps(layout, net):
    use, shapes = layout["pins"].get(net, (None, []))
    if use not in SUPPLY_USES or not shapes:
        raise TableError(f"{layout['path']} has no supply pin {net}")
    return sorted(shapes, key=lambda shape: (shape[2], shape[1]))


def supply_section(base_layout, strip_layout):
    units = base_layout["units"]
    rows = []
    notes = []
    for outline, layout in (("base", base_layout), ("strip", strip_layout)):
        for net in ("VDD", "VSS"):
            straps = supply_straps(layout, net)
            layers = ", ".join(sorted({shape[0] for shape in straps}))
            widths = sorted({shape[4] - shape[2] for shape in straps})
            centres = [(shape[2] + shape[4]) / 2 for shape in straps]
            pitches = sorted({upper - lower for lower, upper in zip(centres, centres[1:])})
            reach = sorted({(shape[1], shape[3]) for shape in straps})
            rows.append([net, outline, str(len(straps)), layers,
                         "/".join(microns(width, units) for width in widths),
                         "/".join(microns(pitch, units) for pitch in pitches) or "n/a",
                         microns(centres[0], units), microns(centres[0] - layout["core"][1], units),
                         microns(centres[-1], units),
                         "; ".join(f"{microns(x1, units)} to {microns(x2, units)}" for x1, x2 in reach)])
        shapes = supply_straps(layout, "VDD") + supply_straps(layout, "VSS")
        notes.append(f"In the {outline} outline the straps cover y {microns(min(s[2] for s in shapes), units)} "
                     f"to {microns(max(s[4] for s in shapes), units)}, and the core spans y "
                     f"{microns(layout['core'][1], units)} to {microns(layout['core'][3], units)}.")
    same = all(supply_straps(base_layout, net) == supply_straps(strip_layout, net) for net in ("VDD", "VSS"))

    lines = ["Supply pins", "-----------", ""]
    lines.extend(wrap("Each rail's pin is a set of horizontal straps. The table gives the centre lines of "
                      "the lowest and the highest strap, the first also above the bottom of the core, and "
                      "the pitch between neighbouring straps of one rail."))
    lines.append("")
    lines.extend(simple_table(["Rail", "Outline", "Straps", "Layer", "Width (um)", "Pitch (um)",
                               "Lowest y (um)", "Above core (um)", "Highest y (um)",
                               "x (um)"], rows))
    lines.append("")
    lines.extend(wrap(" ".join(notes) + (" The strip outline has exactly the supply straps of the base outline."
                                         if same else " The supply straps of the strip outline differ from "
                                         "those of the base outline.")))
    return lines + [""], same


def read_chains(path):
    """Return each scan chain's clock, ports and length from a chain listing."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    chains = {}
    current = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 6 and fields[1].isdigit() and fields[5].isdigit():
            current = int(fields[1])
            chains[current] = {"clock": fields[2], "in": fields[3], "out": fields[4],
                               "length": int(fields[5]), "listed": 0}
        elif current is not None and len(fields) == 2 and fields[0].isdigit():
            chains[current]["listed"] += 1
        else:
            raise TableError(f"{path}:{number}: cannot read '{line[:60]}'")
    if not chains:
        raise TableError(f"{path} lists no scan chain")
    for chain, entry in chains.items():
        if entry["listed"] != entry["length"]:
            raise TableError(f"{path}: chain {chain} gives a length of {entry['length']} "
                             f"and lists {entry['listed']} flip-flops")
    return chains


def chain_section(base_path, strip_path):
    base = read_chains(base_path)
    strip = read_chains(strip_path)
    if set(base) != set(strip):
        raise TableError("the two outlines have different scan chains")
    rows = []
    for chain in sorted(base):
        ports = (base[chain]["clock"], base[chain]["in"], base[chain]["out"])
        if ports != (strip[chain]["clock"], strip[chain]["in"], strip[chain]["out"]):
            raise TableError(f"chain {chain} has other ports or another clock in the strip outline")
        rows.append([str(chain), base[chain]["clock"], f"``{base[chain]['in']}``", f"``{base[chain]['out']}``",
                     str(base[chain]["length"]), str(strip[chain]["length"])])
    lines = ["Scan chains", "-----------", "",
             "Lengths count the scan flip-flops of each chain, as stitched in each outline.", ""]
    lines.extend(simple_table(["Chain", "Clock", "Input", "Output", "Base", "Strip"], rows))
    total = [sum(chains[chain]["length"] for chain in chains) for chains in (base, strip)]
    lines.append("")
    lines.extend(wrap(f"The chains hold {total[0]} flip-flops in the base outline and {total[1]} in the strip "
                      f"outline."))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Write the pin tables of the base and strip outlines")
    parser.add_argument("--base", required=True, help="final DEF of the base outline")
    parser.add_argument("--strip", required=True, help="final DEF of the strip outline")
    parser.add_argument("--base-chains", required=True, help="scan chain listing of the base outline")
    parser.add_argument("--strip-chains", required=True, help="scan chain listing of the strip outline")
    parser.add_argument("--run", required=True, help="name of the run that built both layouts")
    parser.add_argument("--output", required=True, help="RST file to write")
    arguments = parser.parse_args()

    try:
        # Read both layouts
        layouts = {}
        for outline, path in (("base", arguments.base), ("strip", arguments.strip)):
            print(f"pin table: reading {path}")
            layouts[outline] = read_def(path)
        base_layout, strip_layout = layouts["base"], layouts["strip"]
        if base_layout["units"] != strip_layout["units"]:
            raise TableError("the two DEF files use different units")
        base = signal_pins(base_layout)
        strip = signal_pins(strip_layout)
        if set(base) != set(strip):
            only = sorted(set(base) ^ set(strip))
            raise TableError(f"{len(only)} signal pins are in only one outline, first {only[0]}")
        print(f"pin table: {len(base)} signal pins in each outline")

        # Write the tables
        units = base_layout["units"]
        moves = {}
        for name in base:
            move = (strip[name]["centre"][0] - base[name]["centre"][0],
                    strip[name]["centre"][1] - base[name]["centre"][1])
            if move != (0, 0):
                moves.setdefault(base[name]["edge"], set()).add(move)
        moved = {edge: sum(1 for name in base if base[name]["edge"] == edge
                           and base[name]["centre"] != strip[name]["centre"]) for edge in EDGES}
        title = "Dewberry-DME pin tables"
        lines = [".. Generated by scripts/pin_table.py (make pin-table) from",
                 f"   {arguments.base} (sha256 {base_layout['digest'][:16]}),",
                 f"   {arguments.strip} (sha256 {strip_layout['digest'][:16]}),",
                 f"   {arguments.base_chains} and {arguments.strip_chains}.",
                 "   Regenerate it rather than editing it.",
                 "",
                 title, "=" * len(title), ""]
        lines.extend(wrap(f"These tables give the pins of the base and strip outlines as the final layouts of "
                          f"run {arguments.run} place them. Every coordinate is in microns from the lower left "
                          f"corner of the die. A bus range names its bits in the order along the edge, from "
                          f"the bottom on the west and east edges and from the west on the north and south "
                          f"edges."))
        lines.append("")
        if moves:
            parts = [f"{moved[edge]} on the {edge} edge ("
                     + " or ".join(describe_move(move, units) for move in sorted(moves[edge])) + " um)"
                     for edge in EDGES if edge in moves]
            lines.extend(wrap(f"The strip outline moves {sum(moved.values())} pins: {', '.join(parts)}. "
                              f"Every other pin keeps its place and layer."))
        else:
            lines.append("The strip outline moves no pin.")
        lines.append("")
        for edge in EDGES:
            lines.extend(edge_section(edge, base_layout, strip_layout, base, strip))
        print("pin table: " + ", ".join(f"{edge} {moved[edge]} moved" for edge in EDGES))
        supply_lines, same = supply_section(base_layout, strip_layout)
        lines.extend(supply_lines)
        print(f"pin table: supply straps {'the same' if same else 'differ'} in both outlines")
        lines.extend(chain_section(arguments.base_chains, arguments.strip_chains))
    except TableError as error:
        print(f"pin table: FAIL, {error}")
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"pin table: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
