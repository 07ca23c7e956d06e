#!/usr/bin/env python3
# Hand-off views check

import argparse
import os
import re
import subprocess
import sys

# A port's margin through the model may read at most 5 ps better than the
# flat block's, half the 10 ps hold uncertainty of both clocks, since a
# better reading can hide a miss at the chip. It may read at most 10 ps
# worse, which only costs margin. The clock port's driver sees the model's
# lumped pin load instead of the clock net, and that alone makes hold read
# a few ps worse at the top.
BETTER_PS = 5.0
WORSE_PS = 10.0
OBSTRUCTED_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER = "M8"
SHOWN_ROWS = 20
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def unparsed(path, number, line):
    raise CheckError(f"unparsed line {number} of {path}: {line.strip()[:100]}")


def read_lef(path):
    """Pins (direction, use, shapes) and obstructions of the block's abstract, in microns."""
    pins = {}
    obstructions = {}
    size = None
    context = []
    pin = None
    layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY",
                       "SITE", "DATABASE") and words[-1] == ";":
            continue
        if keyword == "UNITS" and len(words) == 1:
            context.append("UNITS")
        elif keyword == "MACRO" and len(words) == 2:
            context.append("MACRO")
        elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and len(words) == 2:
            pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
            context.append("PIN")
        elif keyword in ("DIRECTION", "USE", "SHAPE") and len(words) == 3 and context[-1:] == ["PIN"]:
            if keyword != "SHAPE":
                pin[keyword.lower()] = words[1]
        elif keyword == "PORT" and len(words) == 1 and context[-1:] == ["PIN"]:
            context.append("PORT")
            layer = None
        elif keyword == "OBS" and len(words) == 1:
            context.append("OBS")
            layer = None
        elif keyword == "LAYER" and len(words) == 3 and context[-1:] in (["PORT"], ["OBS"]):
            layer = words[1]
        elif keyword == "RECT" and len(words) == 6 and layer and context[-1:] in (["PORT"], ["OBS"]):
            box = tuple(float(value) for value in words[1:5])
            if context[-1] == "PORT":
                pin["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif keyword == "END" and context:
            context.pop()
        elif keyword == "END" and words[1:] == ["LIBRARY"]:
            continue
        else:
            unparsed(path, number, line)
    if size is None or not pins:
        raise CheckError(f"{path} gives no block size or no pins")
    return size, pins, obstructions


def def_entries(path, text, section):
    """The entries of a DEF section, each as its list of words."""
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no {section} section")
    return [entry.split() for entry in match.group(1).split(";") if entry.strip()]


def read_def(path, klayout):
    """Units, die, core, pins and the supply stripes on the supply layer of the final layout."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not units or not die or not rows:
        raise CheckError(f"{path} gives no units, die area or rows")

    # Cover the rows for the core
    # Each row's height is the site's, which the tech LEF gives, so the
    # core's top is taken from the row pitch.
    ys = sorted({int(row[1]) for row in rows})
    pitch = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0
    left = min(int(row[0]) for row in rows)
    right = max(int(row[0]) + int(row[3]) * int(row[5]) for row in rows)
    core = klayout.Box(left, ys[0], right, ys[-1] + pitch)

    # Read the pins
    pins = {}
    for words in def_entries(path, text, "PINS"):
        if words[0] != "-":
            raise CheckError(f"unparsed pin entry in {path}: {' '.join(words[:8])}")
        pin = {"direction": None, "use": None, "shapes": []}
        pins[words[1]] = pin
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else ""
            if word == "+" and following in ("NET", "DIRECTION", "USE"):
                if following != "NET":
                    pin[following.lower()] = words[index + 2]
                index += 3
            elif word == "+" and following in ("SPECIAL", "PORT"):
                index += 2
            elif word == "+" and following == "LAYER":
                numbers = [int(value) for value in words[index + 3:index + 10] if re.fullmatch(r"-?\d+", value)]
                if words[index + 3] != "(" or len(numbers) != 4:
                    raise CheckError(f"unparsed layer of pin {words[1]} in {path}")
                pending.append((words[index + 2], klayout.Box(*numbers)))
                index += 11
            elif word == "+" and following in ("FIXED", "PLACED", "COVER"):
                x, y, orientation = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                if orientation not in ORIENTATIONS:
                    raise CheckError(f"unknown orientation {orientation} of pin {words[1]} in {path}")
                rotation, mirror = ORIENTATIONS[orientation]
                place = klayout.Trans(rotation, mirror, x, y)
                pin["shapes"] += [(layer, place * box) for layer, box in pending]
                pending = []
                index += 7
            else:
                raise CheckError(f"unparsed word '{word} {following}' of pin {words[1]} in {path}")
        if pending:
            raise CheckError(f"pin {words[1]} in {path} has shapes but no placement")

    # Read the supply stripes
    stripes = {}
    for words in def_entries(path, text, "SPECIALNETS"):
        net = words[1]
        line = " ".join(words)
        pattern = rf"(?:ROUTED|NEW) {SUPPLY_LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, line):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) // 2
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            if y1 == y2:
                box = klayout.Box(min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = klayout.Box(x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            stripes.setdefault(net, []).append(box)
    die_box = klayout.Box(*(int(value) for value in die.groups()))
    return int(units.group(1)), die_box, core, pins, stripes


def read_layer_map(path):
    """GDS layer and datatype of each metal's pins and labels, from the platform's technology file."""
    found = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", read_text(path)):
        found[(name, purpose)] = (int(layer), int(datatype))
    if not found:
        raise CheckError(f"{path} holds no layer map with pins and labels")
    return found


def table(title, header, rows):
    """Lines of a table with its title and header, in columns as wide as their cells."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip()]
    lines += ["  ".join(f"{cell!s:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


class Report:
    def __init__(self, outline, path):
        self.outline = outline
        self.path = path
        self.lines = []
        self.misses = []
        self.passes = []

    def say(self, text):
        print(f"views: {text}", flush=True)
        self.lines.append(text)

    def mismatches(self, title, header, rows, summary):
        if not rows:
            return
        self.misses.append(summary)
        lines = table(title, header, rows)
        self.lines += [""] + lines + [""]
        for line in lines[:SHOWN_ROWS + 2]:
            print(f"views: {line}")
        if len(rows) > SHOWN_ROWS:
            print(f"views: ... {len(rows) - SHOWN_ROWS} more rows in {self.path}")

    def close(self):
        if self.misses:
            summary = f"views {self.outline}: FAIL, " + "; ".join(self.misses)
        else:
            summary = f"views {self.outline}: PASS, " + "; ".join(self.passes)
        self.lines.append(summary)
        with open(self.path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        print(summary)
        return 1 if self.misses else 0


def check_abstract(report, arguments, klayout):
    """The LEF against the DEF: pins, obstructions over the core and the supply straps."""
    report.say(f"reading {arguments.views}/dme.lef and {arguments.layout}")
    size, lef_pins, obstructions = read_lef(os.path.join(arguments.views, "dme.lef"))
    units, die, core, def_pins, stripes = read_def(arguments.layout, klayout)

    def to_units(box):
        return klayout.Box(*(round(value * units) for value in box))

    lef_shapes = {name: sorted((layer, to_units(box)) for layer, box in pin["shapes"]) for name, pin in lef_pins.items()}
    def_shapes = {name: sorted(pin["shapes"]) for name, pin in def_pins.items()}

    # Compare the outline and every pin
    rows = []
    if to_units((0, 0) + size) != die:
        rows.append(("outline", f"{size[0]} x {size[1]} um", f"die {die}"))
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in def_pins:
            rows.append((name, "pin in the LEF", "no such pin"))
        elif name not in lef_pins:
            rows.append((name, "no such pin", "pin in the DEF"))
        else:
            for key in ("direction", "use"):
                if lef_pins[name][key] != def_pins[name][key]:
                    rows.append((name, f"{key} {lef_pins[name][key]}", f"{key} {def_pins[name][key]}"))
            if lef_shapes[name] != def_shapes[name]:
                shown = [", ".join(f"{layer} {box}" for layer, box in shapes[:2]) + (" ..." if len(shapes) > 2 else "")
                         for shapes in (lef_shapes[name], def_shapes[name])]
                rows.append((name, *shown))
    report.mismatches("Pins of the LEF against the DEF", ("Pin", "LEF", "DEF"), rows,
                      f"{len(rows)} of {len(lef_pins)} LEF pins unlike the DEF's")
    report.say(f"{len(lef_pins)} LEF pins against {len(def_pins)} DEF pins, {len(rows)} differ")
    if not rows:
        report.passes.append(f"{len(lef_pins)} pins equal the DEF's")

    # Check the obstructions over the core
    rows = []
    for layer in OBSTRUCTED_LAYERS:
        covered = klayout.Region()
        for box in obstructions.get(layer, []):
            covered.insert(to_units(box))
        holes = (klayout.Region(core) - covered).merged()
        if not holes.is_empty():
            largest = max(holes.each(), key=lambda polygon: polygon.area())
            rows.append((layer, f"{holes.area() / units ** 2:.3f}", holes.count(), str(largest.bbox())))
    report.mismatches(f"Core {core} left open by the obstructions", ("Layer", "Open um2", "Holes", "Largest"),
                      rows, f"{len(rows)} of M1 to M7 open over the core")
    report.say(f"obstructions over the core {core}: {len(OBSTRUCTED_LAYERS) - len(rows)} of "
               f"{len(OBSTRUCTED_LAYERS)} layers closed")
    if not rows:
        report.passes.append("M1 to M7 closed over the core")

    # Check that the supply straps are the supply pins
    rows = []
    for net in ("VDD", "VSS"):
        straps = klayout.Region()
        for box in stripes.get(net, []):
            straps.insert(box)
        pins = klayout.Region()
        for layer, box in lef_shapes.get(net, []):
            if layer == SUPPLY_LAYER:
                pins.insert(box)
        straps.merge()
        pins.merge()
        if straps.is_empty():
            rows.append((net, "no straps", "-", "-"))
        elif not (straps ^ pins).is_empty():
            rows.append((net, straps.count(), pins.count(), f"{(straps ^ pins).area() / units ** 2:.3f}"))
        else:
            report.say(f"{net}: {straps.count()} {SUPPLY_LAYER} straps, each a pin of the LEF")
    report.mismatches(f"{SUPPLY_LAYER} supply straps of the DEF against the LEF's supply pins",
                      ("Net", "Straps", "Pin shapes", "Differ um2"), rows,
                      f"{len(rows)} of 2 supply nets with straps that are not the LEF's pins")
    if not rows:
        report.passes.append(f"the {SUPPLY_LAYER} straps are the supply pins")
    return lef_pins, lef_shapes, units


def check_gds(report, arguments, klayout, lef_shapes, units):
    """Every pin shape of the LEF is a pin shape of the GDS on its layer, with a label."""
    path = os.path.join(arguments.views, "dme.gds")
    report.say(f"reading {path}")
    if not os.path.exists(path):
        raise CheckError(f"cannot read {path}")
    layer_map = read_layer_map(arguments.layer_map)
    layout = klayout.Layout()
    layout.read(path)
    tops = [cell for cell in layout.top_cells() if cell.name == "dme"]
    if not tops:
        raise CheckError(f"{path} has no top cell dme")
    top = tops[0]
    scale = layout.dbu * units

    def shapes_on(layer, purpose):
        if (layer, purpose) not in layer_map:
            raise CheckError(f"the layer map gives no {purpose} layer for {layer}")
        index = layout.find_layer(*layer_map[(layer, purpose)])
        return [] if index is None else list(top.shapes(index).each())

    boxes = {}
    labels = {}
    rows = []
    for layer in sorted({layer for shapes in lef_shapes.values() for layer, box in shapes}):
        for shape in shapes_on(layer, "PIN"):
            box = shape.bbox().transformed(klayout.CplxTrans(scale)).to_itype(1)
            if shape.is_box():
                boxes.setdefault((layer, str(box)), []).append(shape)
            elif not shape.is_text():
                rows.append((str(shape.property(1)), layer, str(box), "pin shape not a rectangle"))
        for shape in shapes_on(layer, "LABEL"):
            if shape.is_text():
                point = klayout.Point(round(shape.text.x * scale), round(shape.text.y * scale))
                labels.setdefault((layer, shape.text.string), []).append(point)

    for name, shapes in sorted(lef_shapes.items()):
        found = [boxes.pop((layer, str(box)), None) for layer, box in shapes]
        for (layer, box), match in zip(shapes, found):
            if match is None:
                rows.append((name, layer, str(box), "no pin shape"))
        points = labels.get((shapes[0][0], name), []) if shapes else []
        if not any(box.contains(point) for point in points for layer, box in shapes):
            rows.append((name, shapes[0][0] if shapes else "-", "-", "no label inside the pin"))
    for (layer, box), shapes in sorted(boxes.items()):
        names = sorted({str(shape.property(1)) for shape in shapes})
        rows.append((", ".join(names), layer, box, "pin shape of no LEF pin"))
    report.mismatches("Pins of the LEF against the GDS", ("Pin", "Layer", "Shape", "GDS"), rows,
                      f"{len(rows)} pin shapes and labels unmatched between the LEF and the GDS")
    report.say(f"GDS pin shapes and labels: {len(rows)} differ from the LEF")
    if not rows:
        report.passes.append("the GDS has every pin shape and label")


def write_top(lef_pins, path):
    """A top netlist with the block and each of its signal pins on a top port of the same name."""
    buses = {}
    for name, pin in lef_pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": pin["direction"], "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    declarations = []
    for base, entry in sorted(buses.items()):
        bits = sorted(entry["bits"])
        if bits and bits != list(range(bits[0], bits[-1] + 1)):
            raise CheckError(f"the bits of bus {base} are not contiguous")
        width = f" [{bits[-1]}:{bits[0]}]" if bits else ""
        declarations.append(f"  {entry['direction'].lower()}{width} {base};")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    with open(path, "w") as handle:
        handle.write(f"module dme_top ({', '.join(sorted(buses))});\n" + "\n".join(declarations)
                     + f"\n  dme u_dme (\n{connections}\n  );\nendmodule\n")


def run_session(report, arguments, step, corner, environment):
    log = os.path.join(arguments.output, f"{step}_{corner}.log")
    command = [arguments.sta, "-threads", str(arguments.threads), "-no_splash", "-exit", arguments.script]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, "CHECK_STEP": step, "CHECK_CORNER": corner,
                                     "CHECK_OUTPUT": arguments.output, **environment})
    text = read_text(log)
    for line in text.splitlines():
        if line.startswith("views:") or line.startswith("worst slack"):
            report.say(f"{step} {corner}: {line.removeprefix('views: ')}")
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors or f"views: {step} timing at {corner} done" not in text:
        raise CheckError(f"the {step} timing session at {corner} failed: "
                         + (errors[0] if errors else f"exit {result.returncode}") + f", see {log}")


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            unparsed(path, number, line)
        slacks[fields[0]] = (fields[1], fields[2], fields[3])
    return slacks


def read_budgets(path):
    budgets = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            unparsed(path, number, line)
        budgets[fields[0]] = fields[1]
    return budgets


def check_timing(report, arguments, lef_pins):
    """Each port's setup and hold margin through the model at the top against the flat block."""
    top_netlist = os.path.join(arguments.output, "top.v")
    write_top(lef_pins, top_netlist)
    report.say(f"wrote {top_netlist} with the block and its signal pins")
    corners = {"SS": (arguments.slow_libs, ("setup", "hold")), "FF": (arguments.fast_libs, ("hold",))}
    for corner, (libs, checks) in corners.items():
        model = os.path.join(arguments.views, f"dme_{corner}.lib")
        spef = os.path.join(arguments.views, f"dme_{corner}.spef")
        for path in (model, spef, arguments.netlist, arguments.constraints):
            if not os.path.exists(path):
                raise CheckError(f"cannot read {path}")
        kit = " ".join(libs + arguments.macro_libs)
        run_session(report, arguments, "flat", corner,
                    {"CHECK_LIBS": kit, "CHECK_NETLIST": arguments.netlist, "CHECK_SPEF": spef,
                     "CHECK_SDC": arguments.constraints})
        run_session(report, arguments, "top", corner,
                    {"CHECK_LIBS": f"{kit} {model}", "CHECK_TOP_NETLIST": top_netlist})
        flat = read_slacks(os.path.join(arguments.output, f"flat_{corner}.tsv"))
        top = read_slacks(os.path.join(arguments.output, f"top_{corner}.tsv"))
        budgets = read_budgets(os.path.join(arguments.output, f"budgets_{corner}.tsv"))
        if not budgets:
            raise CheckError(f"the constraints give no port a budget at {corner}")

        # Compare the margins of the budgeted ports
        rows = []
        worst = {}
        untimed = set()
        for port in sorted(budgets):
            if port not in flat or port not in top:
                rows.append((port, "-", "-", "-", "-", "no such port" + (" at the top" if port in flat else "")))
                continue
            for check in checks:
                column = 1 if check == "setup" else 2
                flat_slack, top_slack = flat[port][column], top[port][column]
                timed = [bool(re.fullmatch(r"-?[\d.]+", slack)) for slack in (flat_slack, top_slack)]
                if timed == [False, False]:
                    untimed.add(port)
                    continue
                if timed != [True, True]:
                    rows.append((port, check, flat_slack, top_slack, "-", "timed on one side only"))
                    continue
                difference = float(top_slack) - float(flat_slack)
                key = (check, "better" if difference > 0 else "worse")
                if abs(difference) > abs(worst.get(key, (0.0, "-"))[0]):
                    worst[key] = (difference, port)
                if difference > BETTER_PS or difference < -WORSE_PS:
                    rows.append((port, check, f"{float(flat_slack):.1f}", f"{float(top_slack):.1f}",
                                 f"{difference:+.1f}", "better than the block" if difference > 0 else "worse than the block"))
        for check in checks:
            better, better_port = worst.get((check, "better"), (0.0, "-"))
            worse, worse_port = worst.get((check, "worse"), (0.0, "-"))
            report.say(f"{corner} {check}: at most {better:+.2f} ps at {better_port} and {worse:+.2f} ps at "
                       f"{worse_port}, allowed +{BETTER_PS:.0f} and -{WORSE_PS:.0f} ps")
        unbudgeted = sorted(name for name in flat if name not in budgets)
        report.say(f"{corner}: {len(budgets)} budgeted ports compared, timed on neither side: "
                   + (", ".join(sorted(untimed)) or "none"))
        report.say(f"{corner}: not compared for want of a budget: " + ", ".join(unbudgeted))
        report.mismatches(f"Port margins at {corner} through the model against the flat block (ps)",
                          ("Port", "Check", "Flat", "Top", "Top-flat", "Finding"), rows,
                          f"{len(rows)} of {len(budgets)} port margins at {corner} unlike the flat block's beyond "
                          f"+{BETTER_PS:.0f}/-{WORSE_PS:.0f} ps")
        if not rows:
            report.passes.append(f"{len(budgets)} port margins at {corner} ({', '.join(checks)}) "
                                 f"within +{BETTER_PS:.0f}/-{WORSE_PS:.0f} ps of the flat block")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of one outline as an integrator uses them")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--views", required=True, help="folder of the built views")
    parser.add_argument("--layout", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--constraints", required=True, help="functional constraints of the specification")
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--slow-libs", required=True, type=str.split)
    parser.add_argument("--fast-libs", required=True, type=str.split)
    parser.add_argument("--macro-libs", required=True, type=str.split)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--output", required=True, help="report folder of the outline")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    report = Report(arguments.outline, os.path.join(arguments.output, "views.rpt"))
    report.say(f"hand-off views of the {arguments.outline} outline in {arguments.views}")
    try:
        import klayout.db as klayout
    except ImportError:
        report.misses.append("KLayout's Python module cannot be imported")
        return report.close()
    try:
        lef_pins, lef_shapes, units = check_abstract(report, arguments, klayout)
        check_gds(report, arguments, klayout, lef_shapes, units)
        check_timing(report, arguments, lef_pins)
    except CheckError as error:
        report.misses.append(str(error))
    except Exception as error:
        report.misses.append(f"the check crashed: {type(error).__name__}: {error}")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
