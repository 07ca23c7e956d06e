#!/usr/bin/env python3
"""Spare cell report"""

import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"spare_g(\d+)_(\w+?)(\d*)$")
OUTPUTS = {"Y", "QN", "L", "H"}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Return the components and, for each net, its pins."""
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                entry = words
            else:
                entry += words
            if entry and entry[-1] == ";":
                name = unescape(entry[1])
                if section == "COMPONENTS":
                    status = None
                    place = None
                    for index, word in enumerate(entry):
                        if word in ("PLACED", "FIXED"):
                            status = word
                            place = (int(entry[index + 2]), int(entry[index + 3]), entry[index + 5])
                    components[name] = (entry[2], status, place)
                else:
                    pins = []
                    index = 2
                    while index < len(entry) and entry[index] == "(":
                        pins.append((unescape(entry[index + 1]), entry[index + 2]))
                        index += 4
                    nets[name] = pins
                entry = []
    if not components or not nets:
        raise ValueError("no COMPONENTS or NETS section")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--used", help="spares that the change uses, one 'spare net' a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    print(f"spares {args.outline}: reading {args.def_file}")
    try:
        components, nets = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"spares {args.outline}: FAIL, cannot read the layout ({error})")
        return 1

    used = {}
    if args.used:
        try:
            with open(args.used) as handle:
                for line in handle:
                    words = line.split()
                    if words and not words[0].startswith("#"):
                        used[words[0]] = words[1:]
        except OSError as error:
            print(f"spares {args.outline}: FAIL, cannot read the list of used spares ({error})")
            return 1

    # Map every pin to its net
    pin_net = {}
    inst_pins = defaultdict(list)
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
            inst_pins[pin[0]].append((pin[1], net))

    # Follow a net through buffers to its end pins
    def ends(net, depth=0):
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
                continue
            master = components.get(inst, ("",))[0]
            if pin in OUTPUTS:
                continue
            if re.match(r"(BUF|HB)", master) and depth < 8 and (inst, "Y") in pin_net:
                found += ends(pin_net[(inst, "Y")], depth + 1)
            else:
                found.append((inst, pin))
        return found

    spares = sorted(name for name in components if SPARE.match(name))
    if not spares:
        print(f"spares {args.outline}: FAIL, the layout holds no spare cells")
        return 1
    faults = []
    lines = []
    counts = defaultdict(int)
    for name in spares:
        group, kind, _ = SPARE.match(name).groups()
        master, status, place = components[name]
        where = f"({place[0] / 1000:.3f}, {place[1] / 1000:.3f})" if place else "(unplaced)"
        if status != "FIXED":
            faults.append(f"{name} is {status or 'unplaced'}, not fixed")
        tie_net = f"spare_g{group}_tie_low"
        my_pins = sorted(inst_pins[name])
        if kind == "tie":
            loads = [pin for pin in nets.get(tie_net, []) if pin[0] != name]
            strays = [inst for inst, _ in loads if not inst.startswith(f"spare_g{group}_")]
            if strays:
                faults.append(f"{name} ties {', '.join(sorted(set(strays)))}, outside its group")
            lines.append(f"{name:28} {master:24} {where:20} tie, {len(loads)} inputs")
            counts["tie"] += 1
            continue
        state = "unused"
        driven = [net for pin, net in my_pins if pin in OUTPUTS]
        if kind == "flop":
            for net in driven:
                strays = [end for end in ends(net) if end[1] != "SI" and not (end[0] == "PIN" and end[1].startswith("scan_out"))]
                if strays:
                    if name in used:
                        state = f"used, drives {net}"
                    else:
                        faults.append(f"{name} drives net {net} beyond the scan chain")
            inputs = {pin: net for pin, net in my_pins if pin == "D"}
        else:
            for net in driven:
                if name in used:
                    state = f"used, drives {net}"
                else:
                    faults.append(f"{name} drives net {net}")
            inputs = {pin: net for pin, net in my_pins if pin not in OUTPUTS}
        untied = sorted(pin for pin, net in inputs.items() if net != tie_net)
        if untied and name not in used:
            faults.append(f"{name} has {', '.join(untied)} off its tie cell")
        if name in used and state == "unused":
            faults.append(f"{name} is listed as used by the change, but drives nothing")
        counts["used" if state != "unused" else "unused"] += 1
        lines.append(f"{name:28} {master:24} {where:20} {state}")
    for name in used:
        if name not in components:
            faults.append(f"{name} is listed as used by the change, but the layout has no such spare")

    summary = (f"spares {args.outline}: {counts['unused'] + counts['used']} spares in {counts['tie']} groups, "
               f"{counts['used']} used, {counts['unused']} unused")
    with open(args.output, "w") as report:
        report.write(f"# Spare cells of the {args.outline} layout, from {args.def_file}\n")
        report.write("# name, cell, place (um), state\n")
        for line in lines:
            report.write(line + "\n")
        for fault in faults:
            report.write(f"FAULT {fault}\n")
        verdict = "PASS" if not faults else f"FAIL, {len(faults)} faults"
        report.write(f"{summary}: {verdict}\n")
    for fault in faults[:20]:
        print(f"spares {args.outline}: {fault}")
    print(f"{summary}: {'PASS' if not faults else 'FAIL'}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
