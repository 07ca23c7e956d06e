#!/usr/bin/env python3
"""Power by cell class and corner"""

import argparse
import collections
import csv
import hashlib
import mmap
import os
import shlex
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")

# Rows of each corner's table, in order
# The two flop rows share their cells. Rows in OPTIONAL show only where
# the layout has such cells, and those in REQUIRED must have some.
ROWS = ("clk tree", "fclk tree", "clock gates", "flop clock pins", "flops, other", "combinational logic",
        "setup repair", "hold repair", "port buffers", "slew and load repair", "scan output buffers",
        "spares and ties")
OPTIONAL = ("slew and load repair", "scan output buffers")
REQUIRED = ("clk tree", "fclk tree", "flop clock pins", "combinational logic")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

# Assumed power of each register file at 1.0 GHz, in mW
# It is mostly switching, so it scales with the core clock.
MACRO_MW = {"fakeregfile_32x46": 2.0, "fakeregfile_128x64": 3.0}
CROSS_CHECK_LIMIT = 0.01


class Failure(Exception):
    pass


def spef_problem(path):
    if not os.path.isfile(path):
        return f"{path} is missing"
    if os.path.getsize(path) == 0:
        return f"{path} is empty"
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data.find(b"*D_NET") < 0:
            return f"{path} holds no net"
    return None


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Check the inputs
# Every missing input is named, not just the first.
def check_inputs(args):
    problems = []
    if not os.path.isfile(args.layout):
        problems.append(f"{args.layout} is missing")
    for corner in CORNERS:
        problem = spef_problem(os.path.join(args.signoff, "parasitics", f"{corner}.spef"))
        if problem:
            problems.append(problem)
    if args.vcd:
        if not os.path.isfile(args.vcd) or os.path.getsize(args.vcd) == 0:
            problems.append(f"the dump {args.vcd} is missing or empty")
        if not args.vcd_scope:
            problems.append("the dump has no scope (POWER_VCD_SCOPE)")
    else:
        activity = os.path.join(args.signoff, "activity", "activity.tcl")
        if not os.path.isfile(activity) or os.path.getsize(activity) == 0:
            problems.append(f"no activity: {activity} is missing or empty")
        instances = os.path.join(args.signoff, "power", "instances.tsv")
        if not os.path.isfile(instances):
            problems.append(f"{instances} is missing")
    if problems:
        raise Failure("; ".join(problems))


# Note the size and date of every input
# The corners read the inputs one after another, so a layout rebuilt
# meanwhile would mix two layouts in one report.
def input_stamps(args):
    paths = [args.layout] + [os.path.join(args.signoff, "parasitics", f"{corner}.spef") for corner in CORNERS]
    paths.append(args.vcd or os.path.join(args.signoff, "activity", "activity.tcl"))
    stamps = {}
    for path in paths:
        status = os.stat(path)
        stamps[path] = (status.st_size, status.st_mtime_ns)
    return stamps


# Run one corner in a process of its own
def run_corner(args, corner, stem):
    table = os.path.join(args.output, f"{stem}_{corner}.tsv")
    log = os.path.join(args.output, f"{stem}_{corner}.log")
    environment = dict(os.environ, POWER_CORNER=corner, POWER_DB=args.layout, POWER_TABLE=table,
                       POWER_SPEF=os.path.join(args.signoff, "parasitics", f"{corner}.spef"))
    if args.vcd:
        environment.update(POWER_VCD=args.vcd, POWER_VCD_SCOPE=args.vcd_scope, POWER_ACTIVITY="")
    else:
        environment.update(POWER_ACTIVITY=os.path.join(args.signoff, "activity", "activity.tcl"), POWER_VCD="")
    command = shlex.split(args.run) + [args.script]
    failure = None
    with open(log, "w") as log_handle:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            log_handle.write(line)
            if line.startswith(f"power classes {corner}:"):
                print(line.rstrip(), flush=True)
                if ": FAIL, " in line:
                    failure = line.split(": FAIL, ", 1)[1].strip()
            elif line.startswith("Error"):
                failure = failure or line.strip()
        status = process.wait()
    if status != 0 or failure:
        raise Failure(f"{corner}: {failure or f'exit {status}'}, see {log}")
    return read_table(table, corner)


def read_table(path, corner):
    header = {}
    rows = []
    try:
        with open(path) as handle:
            lines = []
            for line in handle:
                if line.startswith("# "):
                    key, _, value = line[2:].rstrip("\n").partition("\t")
                    header[key] = value
                else:
                    lines.append(line)
        for row in csv.DictReader(lines, delimiter="\t"):
            for key in ("internal_w", "switching_w", "leakage_w"):
                row[key] = float(row[key])
            row["clock_pin_w"] = float(row["clock_pin_w"]) if row["clock_pin_w"] else 0.0
            rows.append(row)
    except (OSError, KeyError, ValueError) as error:
        raise Failure(f"{corner}: cannot read {path}: {error}")
    if not rows:
        raise Failure(f"{corner}: {path} lists no cell")
    return header, rows


# Sum the cells of each class, and the leakage of each flavour
def summarize(rows, corner):
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    flavours = collections.defaultdict(lambda: [0, 0.0])
    macros = collections.Counter()
    unknown = []
    for row in rows:
        name = row["class"]
        internal, switching, leakage = row["internal_w"], row["switching_w"], row["leakage_w"]
        if name.startswith("unknown"):
            unknown.append(f"{row['instance']} ({row['master']}, {name[9:-1]})")
            continue
        if name == "register files":
            macros[row["master"]] += 1
        else:
            flavour = FLAVOURS.get(row["flavour"])
            if flavour is None:
                unknown.append(f"{row['instance']} ({row['master']}, no threshold flavour)")
                continue
            flavours[flavour][0] += 1
            flavours[flavour][1] += leakage
        if name == "flops":
            parts = (("flop clock pins", row["clock_pin_w"], 0.0, 0.0),
                     ("flops, other", internal - row["clock_pin_w"], switching, leakage))
        else:
            parts = ((name, internal, switching, leakage),)
        for part, *values in parts:
            totals = classes[part]
            totals[0] += 1
            for index, value in enumerate(values):
                totals[index + 1] += value
    if unknown:
        count = "1 cell" if len(unknown) == 1 else f"{len(unknown)} cells"
        raise Failure(f"{corner}: {count} of no class: {', '.join(unknown[:5])}")
    missing = [name for name in REQUIRED + ("register files",) if not classes[name][0]]
    if missing:
        raise Failure(f"{corner}: no cell in {', '.join(missing)}")
    stray = sorted(set(classes) - set(ROWS) - {"register files"})
    if stray:
        raise Failure(f"{corner}: classes outside the table: {', '.join(stray)}")
    standard = [sum(classes[name][index] for name in ROWS) for index in range(4)]
    standard[0] -= classes["flop clock pins"][0]
    if standard[1] + standard[2] + standard[3] <= 0.0 or standard[2] <= 0.0:
        raise Failure(f"{corner}: the standard cells' power reads zero")
    return {"classes": classes, "standard": standard, "flavours": flavours, "macros": macros}


def total(values):
    return values[1] + values[2] + values[3]


def power_row(label, values, share_of=None):
    share = f"{100.0 * total(values) / share_of:5.1f}%" if share_of else ""
    return (f"{label:<30} {values[0]:>7} {values[1] * 1e3:>11.3f} {values[2] * 1e3:>12.3f} "
            f"{values[3] * 1e6:>11.2f} {total(values) * 1e3:>9.3f} {share:>6}").rstrip()


# Compare the TT figure with the sign-off's own table
def cross_check(path, standard):
    cells = 0
    power = 0.0
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["cell"].startswith(("fakeregfile_", "FILLER", "TAPCELL")):
                    continue
                cells += 1
                power += float(row["total_w"])
    except (OSError, KeyError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if not cells or power <= 0.0:
        raise Failure(f"{path} lists no standard cell with power")
    return cells, power, total(standard) / power - 1.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--layout", required=True, help="the final database or DEF")
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--output", required=True, help="folder of the report")
    parser.add_argument("--vcd", default="", help="a dump to take the activity from")
    parser.add_argument("--vcd-scope", default="", help="the design's scope in the dump")
    parser.add_argument("--script", required=True, help="the Tcl script of one corner")
    parser.add_argument("--run", required=True, help="command that runs the Tcl script")
    args = parser.parse_args()

    label = f"power classes idle {args.outline}" if args.vcd else f"power classes {args.outline}"
    stem = "power_classes_idle" if args.vcd else "power_classes"
    os.makedirs(args.output, exist_ok=True)
    report = os.path.join(args.output, f"{stem}.rpt")
    for corner in CORNERS:
        for suffix in ("tsv", "log"):
            path = os.path.join(args.output, f"{stem}_{corner}.{suffix}")
            if os.path.exists(path):
                os.remove(path)
    lines = []
    try:
        check_inputs(args)
        print(f"{label}: {args.layout}, sign-off run {args.signoff}", flush=True)

        # Run the corners one after another
        headers = {}
        results = {}
        stamps = input_stamps(args)
        for corner in CORNERS:
            print(f"{label}: corner {corner}", flush=True)
            headers[corner], rows = run_corner(args, corner, stem)
            changed = [path for path, stamp in input_stamps(args).items() if stamps[path] != stamp]
            if changed:
                raise Failure(f"{corner}: {', '.join(changed)} changed during the run")
            results[corner] = summarize(rows, corner)
            print(f"{label}: {corner} standard cells {total(results[corner]['standard']) * 1e3:.3f} mW", flush=True)
        counts = {corner: {name: results[corner]["classes"][name][0] for name in ROWS} for corner in CORNERS}
        if any(counts[corner] != counts["TT"] for corner in CORNERS):
            raise Failure("the corners class the cells differently")

        # Scale the assumed register-file power to the core clock
        clocks = dict(zip(*[iter(headers["TT"]["clocks"].split())] * 2))
        core_period = float(clocks["clk"])
        core_ghz = round(1.0 / core_period, 1)
        macros = results["TT"]["macros"]
        unknown_macros = sorted(set(macros) - set(MACRO_MW))
        if unknown_macros:
            raise Failure(f"no assumed power for {', '.join(unknown_macros)}")
        assumed = sum(count * MACRO_MW[master] * core_ghz for master, count in macros.items()) * 1e-3
        assumed_row = [sum(macros.values()), 0.0, 0.0, 0.0]

        # Head the report
        lines += [f"Power by cell class, {args.outline} outline", "",
                  f"Layout: {args.layout}",
                  f"Sign-off run: {args.signoff}",
                  f"Activity: {headers['TT']['activity']}",
                  f"Clock periods: " + ", ".join(f"{name} {float(value):.3f} ns" for name, value in clocks.items()),
                  f"Bare drivers in the parasitics: {headers['TT']['bare drivers']}",
                  f"Physical cells left out (taps and fill): {headers['TT']['physical cells']}"]
        for corner in CORNERS:
            libraries = [os.path.basename(path) for path in headers[corner]["liberty"].split()]
            standard = [name for name in libraries if not name.startswith("fakeregfile_")]
            stray = [name for name in standard if f"_{corner}_" not in name]
            if not standard or stray:
                raise Failure(f"{corner}: Liberty files of another corner: {', '.join(stray) or 'none of its own'}")
            lines.append(f"Liberty at {corner}: {len(standard)} standard-cell files (*_{corner}_*) and "
                         f"{len(libraries) - len(standard)} register-file files")

        # Write one table per corner
        for corner in CORNERS:
            classes = results[corner]["classes"]
            standard = results[corner]["standard"]
            whole = total(standard)
            lines += ["", f"Power at {corner}", "",
                      f"{'Class':<30} {'Cells':>7} {'Internal mW':>11} {'Switching mW':>12} {'Leakage uW':>11} "
                      f"{'Total mW':>9} {'Share':>6}"]
            for name in ROWS:
                if name in OPTIONAL and not classes[name][0]:
                    continue
                lines.append(power_row(name, classes[name], whole))
            lines.append(power_row("standard cells", standard, whole))
            lines.append(power_row("register files, Liberty", classes["register files"]))
            lines.append(f"{'register files, assumed':<30} {assumed_row[0]:>7} {'':>11} {'':>12} {'':>11} "
                         f"{assumed * 1e3:>9.3f}")

        # Write the leakage of each flavour
        present = [name for name in FLAVOURS.values() if results["TT"]["flavours"][name][0]]
        lines += ["", "Leakage by threshold flavour, standard cells", "",
                  f"{'Flavour':<10} {'Cells':>7} " + " ".join(f"{corner + ' uW':>10}" for corner in CORNERS)
                  + f" {'Share at TT':>12}"]
        tt_leakage = sum(results["TT"]["flavours"][name][1] for name in present)
        for name in present:
            values = " ".join(f"{results[corner]['flavours'][name][1] * 1e6:>10.2f}" for corner in CORNERS)
            share = 100.0 * results["TT"]["flavours"][name][1] / tt_leakage if tt_leakage else 0.0
            lines.append(f"{name:<10} {results['TT']['flavours'][name][0]:>7} {values} {share:>11.1f}%")
        values = " ".join(f"{results[corner]['standard'][3] * 1e6:>10.2f}" for corner in CORNERS)
        lines.append(f"{'all':<10} {results['TT']['standard'][0]:>7} {values}")

        # Compare with the sign-off
        lines += ["", "Cross-check at TT", ""]
        tt_total = total(results["TT"]["standard"])
        if args.vcd:
            lines.append("None: the sign-off's table holds the workload, not this dump.")
            check_text = "no cross-check with the dump"
        else:
            instances = os.path.join(args.signoff, "power", "instances.tsv")
            cells, signoff_power, difference = cross_check(instances, results["TT"]["standard"])
            lines.append(f"The sign-off's table ({instances}) gives {signoff_power * 1e3:.3f} mW for {cells} "
                         f"standard cells, this report {tt_total * 1e3:.3f} mW for "
                         f"{results['TT']['standard'][0]}, {100.0 * difference:+.2f}%.")
            if abs(difference) > CROSS_CHECK_LIMIT:
                raise Failure(f"TT standard cells {tt_total * 1e3:.3f} mW, {100.0 * difference:+.2f}% from the "
                              f"sign-off's {signoff_power * 1e3:.3f} mW")
            check_text = f"TT {100.0 * difference:+.2f}% from the sign-off"

        # Add the notes
        lines += ["", "Notes", ""]
        lines.append("Flop clock pins: each flop is timed a second time with every pin but its clock held at its "
                     "workload duty, and the internal power left is the clock pin's. The flops' other power is the "
                     "rest of their first figure.")
        lines.append("Each clock tree holds the buffers and inverters traced from its port through buffers, "
                     "inverters and clock gates, with the switching power of the nets they drive.")
        lines.append("The kit's fakeregfile Liberty power does not describe a real register file, so the assumed "
                     f"row takes the specification's 2 and 3 mW per 32x46 and 128x64 macro at 1.0 GHz, scaled to "
                     f"{core_ghz:.1f} GHz. The register files have a typical Liberty view only, which every corner "
                     "uses.")
        if not args.vcd and "workload clk" in headers["TT"]:
            workload_period = 2.0 / float(headers["TT"]["workload clk"]) * 1e9
            lines.append(f"Clock nets ahead of any gate switch at the SDC's period. Every other pin keeps the "
                         f"workload's rate, whose core clock ran at {workload_period:.4f} ns in simulation "
                         f"({100.0 * (workload_period / core_period - 1.0):+.2f}% on the period).")
        spefs = [os.path.join(args.signoff, "parasitics", f"{corner}.spef") for corner in CORNERS]
        if len({os.path.getsize(path) for path in spefs}) == 1 and len({digest(path) for path in spefs}) == 1:
            lines.append("The three SPEF files of the sign-off are identical, so the corners differ in their "
                         "Liberty files alone.")

        # Check that every section came out
        sections = [f"Power at {corner}" for corner in CORNERS] + [
            "Leakage by threshold flavour, standard cells", "Cross-check at TT", "Notes"]
        missing = [section for section in sections if section not in lines]
        if missing:
            raise Failure(f"sections missing from the report: {', '.join(missing)}")
        figures = ", ".join(f"{total(results[corner]['standard']) * 1e3:.2f}" for corner in CORNERS)
        summary = (f"{label}: PASS, standard cells {figures} mW at SS, TT, FF; register files "
                   f"{assumed * 1e3:.1f} mW assumed ({total(results['TT']['classes']['register files']) * 1e3:.1f} "
                   f"mW Liberty); {check_text}")
        status = 0
    except Failure as failure:
        summary = f"{label}: FAIL, {failure}"
        status = 1
    lines += ["", summary]
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if status == 0:
        print("\n".join(lines[:-1]))
    print(summary)
    return status


if __name__ == "__main__":
    sys.exit(main())
