#!/usr/bin/env python3
# Port check of the drop-in bench

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", re.M)
WIRE = re.compile(r"^\s*wire\s*(\[[^\]]+\])?\s*(new|ref)_(\w+)\s*;", re.M)
DRIVEN = re.compile(r"^\s*logic\s*(\[[^\]]+\])?\s*(\w+)\s*=", re.M)
COMPARED = re.compile(r"^\s*`DROPIN_PORT\((\w+)\)", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\w*)\s*\)")


def width(bits):
    if not bits:
        return 1
    high, low = bits.strip("[]").split(":")
    return int(high) - int(low) + 1


def ports(path, module):
    text = open(path).read()
    match = re.search(r"^\s*module\s+%s\b(.*?)\);" % module, text, re.S | re.M)
    if not match:
        sys.exit(f"dropin: FAIL, no module {module} in {path}")
    found = {name: (direction, width(bits)) for direction, bits, name in PORT.findall(match.group(1))}
    if not found:
        sys.exit(f"dropin: FAIL, no ports of {module} read from {path}")
    return found


def instance(text, module, name):
    match = re.search(r"^\s*%s\s+%s\s*\((.*?)\);" % (module, name), text, re.S | re.M)
    if not match:
        sys.exit(f"dropin: FAIL, no instance {name} of {module} in the bench")
    return dict(CONNECTION.findall(match.group(1)))


def main():
    parser = argparse.ArgumentParser(description="Check that the bench drives and compares every port")
    parser.add_argument("--top", required=True)
    parser.add_argument("--new", required=True, help="top-level file of the copy under test")
    parser.add_argument("--ref", required=True, help="top-level file of the renamed release")
    parser.add_argument("--bench", required=True)
    args = parser.parse_args()

    new_ports = ports(args.new, args.top)
    ref_ports = ports(args.ref, "ref_" + args.top)
    problems = []

    # compare the two tops
    for name in sorted(set(new_ports) | set(ref_ports)):
        if new_ports.get(name) != ref_ports.get(name):
            problems.append(f"port {name} is {new_ports.get(name)} in the copy under test and {ref_ports.get(name)} in the release")

    # check the bench's nets and compare list
    bench = open(args.bench).read()
    wires = {(copy, name): width(bits) for bits, copy, name in WIRE.findall(bench)}
    driven = {name: width(bits) for bits, name in DRIVEN.findall(bench)}
    compared = COMPARED.findall(bench)
    connections = {
        "new": instance(bench, args.top, "dut"),
        "ref": instance(bench, "ref_" + args.top, "reference"),
    }
    for name, (direction, bits) in sorted(new_ports.items()):
        if direction == "output":
            for copy in ("new", "ref"):
                if wires.get((copy, name)) != bits:
                    problems.append(f"the bench's {copy}_{name} is not a wire of {bits} bits")
            if compared.count(name) != 1:
                problems.append(f"output {name} is compared {compared.count(name)} times, not once")
        elif driven.get(name) != bits:
            problems.append(f"input {name} is not a bench variable of {bits} bits")
        for copy, connected in connections.items():
            expected = f"{copy}_{name}" if direction == "output" else name
            if connected.get(name) != expected:
                problems.append(f"port {name} of the {copy} copy is connected to '{connected.get(name, '')}', not {expected}")
    for copy, connected in connections.items():
        for name in sorted(set(connected) - set(new_ports)):
            problems.append(f"the {copy} copy connects {name}, which is no port")

    for problem in problems:
        print(f"dropin: {problem}")
    if problems:
        print(f"dropin: FAIL, the bench does not fit the ports of {args.top}")
        return 1
    outputs = [name for name, (direction, _) in new_ports.items() if direction == "output"]
    output_bits = sum(new_ports[name][1] for name in outputs)
    print(f"dropin: {len(new_ports)} ports of {args.top} alike in both copies, "
          f"{len(outputs)} outputs of {output_bits} bits compared by the bench")
    return 0


if __name__ == "__main__":
    sys.exit(main())
