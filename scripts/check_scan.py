#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import re
import subprocess
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_PORTS = ("clk", "fclk")


class CheckError(Exception):
    pass


def progress(message):
    print(f"scan: {message}", flush=True)


# Netlist reader
# Reads the flat structural Verilog that the router writes: port and wire
# declarations, assigns and cell instances with named connections.
def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                self.tokens = tokens_of(handle.read())
        except OSError as error:
            raise CheckError(f"cannot read the netlist: {error}")
        self.position = 0
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.instances = {}
        self.aliases = {}
        self.parse()

    def next(self):
        if self.position >= len(self.tokens):
            raise CheckError("the netlist ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise CheckError(f"netlist: '{wanted}' expected, '{token}' found")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def parse(self):
        while self.peek() and self.peek() != "module":
            self.position += 1
        if not self.peek():
            raise CheckError("no module in the netlist")
        self.next()
        self.top = plain(self.next())
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                self.assignment()
            else:
                self.instance(plain(token))

    def range(self):
        if self.peek() != "[":
            return None
        self.next()
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    def declaration(self, kind):
        bits = self.range()
        while True:
            name = plain(self.next())
            if bits:
                self.buses[name] = bits
            if kind in ("input", "output"):
                high, low = bits if bits else (None, None)
                names = [name] if bits is None else [
                    f"{name}[{bit}]" for bit in range(low, high + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(names)
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise CheckError(f"netlist: unexpected '{token}' in a declaration")

    def expression(self, stop):
        # Collect an expression up to the stop token at depth zero
        depth = 0
        collected = []
        while True:
            token = self.peek()
            if depth == 0 and token in stop:
                return collected
            self.next()
            if token in "({[":
                depth += 1
            elif token in ")}]":
                depth -= 1
            collected.append(token)

    def bits_of(self, expression):
        if not expression:
            return []
        if expression[0] == "{":
            inner = expression[1:-1]
            parts = []
            depth = 0
            current = []
            for token in inner:
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += token in "({["
                depth -= token in ")}]"
                current.append(token)
            parts.append(current)
            bits = []
            for part in parts:
                bits.extend(self.bits_of(part))
            return bits
        if re.match(r"^\d+'", expression[0]):
            return [f"const:{expression[0]}"]
        name = plain(expression[0])
        if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
            return [f"{name}[{expression[2]}]"]
        if len(expression) == 1:
            if name in self.buses:
                high, low = self.buses[name]
                return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
            return [name]
        raise CheckError(f"netlist: cannot read the expression {' '.join(expression)}")

    def assignment(self):
        left = self.bits_of(self.expression({"="}))
        self.expect("=")
        right = self.bits_of(self.expression({";"}))
        self.expect(";")
        if len(left) != len(right):
            raise CheckError("netlist: an assign has sides of different widths")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, master):
        name = plain(self.next())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            pins[pin] = self.bits_of(self.expression({")"}))
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (master, pins)


# Cell models
# Standard cells come from the kit's Liberty, register files from the
# project's models. Clock gates, which Liberty gives no function, wrap the
# project's clock gate model. Cells without connections get empty modules.
def port_directions(path):
    directions = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        pins = {}
        for port in re.finditer(
                r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*([A-Za-z_]\w*)",
                match.group(2)):
            pins[port.group(2)] = port.group(1)
        directions[match.group(1)] = pins
    return directions


def build_models(netlist, arguments, work):
    cells_file = os.path.join(work, "cells.v")
    script = "read_liberty -ignore_miss_func " + " ".join(arguments.liberty) + f"; write_verilog -noattr {cells_file}"
    progress(f"building cell models from {len(arguments.liberty)} Liberty files")
    result = subprocess.run([arguments.yosys, "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.exists(cells_file):
        raise CheckError(f"the cell models could not be built: {result.stderr.strip()[-400:]}")
    directions = port_directions(cells_file)
    files = [cells_file]

    gate_model = os.path.join(arguments.models, "ICGx1_ASAP7_75t_L.v")
    gate_name = "ICGx1_ASAP7_75t_L"
    wrappers = []
    masters = {}
    for master, pins in netlist.instances.values():
        masters.setdefault(master, set()).update(pins)
    for master in sorted(masters):
        if master in directions:
            continue
        project_model = os.path.join(arguments.models, f"{master}.v")
        if os.path.exists(project_model):
            files.append(project_model)
            directions.update(port_directions(project_model))
        elif CLOCK_GATE.match(master):
            if gate_model not in files:
                files.append(gate_model)
                directions.update(port_directions(gate_model))
            if master != gate_name:
                wrappers.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                                f"  {gate_name} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                                f"endmodule\n")
                directions[master] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
        elif not masters[master] and PHYSICAL.match(master):
            wrappers.append(f"module {master};\nendmodule\n")
            directions[master] = {}
        else:
            raise CheckError(f"no model for the cell {master}")
    wrapper_file = os.path.join(work, "wrappers.v")
    with open(wrapper_file, "w") as handle:
        handle.write("\n".join(wrappers))
    files.append(wrapper_file)
    return files, directions


# Chain tracing
# Each chain is followed back from its scan_out port to a scan_in port,
# through buffers, inverters and the scan flops' SI to QN paths. The
# polarity of the chain is the parity of the inverting stages found.
class Connectivity:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                if directions.get(master, {}).get(pin) == "output":
                    for bit in bits:
                        self.drivers[bit] = (name, pin)
        self.inputs = set(netlist.inputs)

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases and seen < 16:
            net = self.netlist.aliases[net]
            seen += 1
        return net

    def pin_net(self, name, pin):
        bits = self.netlist.instances[name][1].get(pin, [])
        return self.resolve(bits[0]) if len(bits) == 1 else None

    def trace_chain(self, port):
        net = self.resolve(port)
        flops = []
        inversions = 0
        for _ in range(200000):
            if net in self.inputs:
                return net, list(reversed(flops)), inversions
            if net not in self.drivers:
                raise CheckError(f"{port}: net {net} has no driver")
            name, pin = self.drivers[net]
            master = self.netlist.instances[name][0]
            if BUFFER.match(master):
                net = self.pin_net(name, "A")
            elif INVERTER.match(master):
                net = self.pin_net(name, "A")
                inversions += 1
            elif SCAN_FLOP.match(master) and pin in ("QN", "Q"):
                flops.append(name)
                inversions += pin == "QN"
                net = self.pin_net(name, "SI")
            else:
                raise CheckError(f"{port}: the chain passes through {master} {name}/{pin}")
            if net is None:
                raise CheckError(f"{port}: {name} has an open input on the chain")
        raise CheckError(f"{port}: the chain does not end")

    def clock_of(self, name):
        net = self.pin_net(name, "CLK")
        for _ in range(256):
            if net is None:
                return ""
            if net in self.inputs:
                return net
            if net not in self.drivers:
                return ""
            driver, _ = self.drivers[net]
            master = self.netlist.instances[driver][0]
            if CLOCK_GATE.match(master):
                net = self.pin_net(driver, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net(driver, "A")
            else:
                return ""
        return ""


def read_listing(path):
    chains = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the chain listing: {error}")
    current = None
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 6:
            current = int(fields[1])
            chains[current] = {"clock": fields[2], "scan_in": fields[3], "scan_out": fields[4],
                               "length": int(fields[5]), "flops": []}
        elif current is not None and len(fields) == 2 and fields[0].isdigit():
            chains[current]["flops"].append(fields[1])
        else:
            raise CheckError(f"unreadable line in the chain listing: '{line}'")
    if not chains:
        raise CheckError("the chain listing holds no chain")
    return chains


def static_checks(netlist, connectivity, listing, chain_count):
    misses = []
    traced = {}
    membership = {}
    for index in range(chain_count):
        port = f"scan_out[{index}]"
        try:
            source, flops, inversions = connectivity.trace_chain(port)
        except CheckError as error:
            misses.append(str(error))
            continue
        if source != f"scan_in[{index}]":
            misses.append(f"{port} traces back to {source}, not to scan_in[{index}]")
        clocks = {connectivity.clock_of(flop) for flop in flops}
        traced[index] = {"flops": flops, "inverted": inversions % 2 == 1, "clocks": clocks}
        for flop in flops:
            membership.setdefault(flop, []).append(index)

        expected = listing.get(index)
        wanted_clock = "fclk" if index == chain_count - 1 else "clk"
        if expected is None:
            misses.append(f"chain {index} is not in the listing")
        else:
            if expected["length"] != len(expected["flops"]):
                misses.append(f"chain {index}: the listing gives a length of {expected['length']} "
                              f"and names {len(expected['flops'])} flops")
            if expected["flops"] != flops:
                first = next((position for position, pair in enumerate(zip(expected["flops"], flops))
                              if pair[0] != pair[1]), min(len(flops), len(expected["flops"])))
                misses.append(f"chain {index}: the netlist holds {len(flops)} flops against "
                              f"{len(expected['flops'])} listed, first difference at position {first}")
            if expected["clock"] != wanted_clock:
                misses.append(f"chain {index} is listed on {expected['clock']}, planned on {wanted_clock}")
        if flops and clocks != {wanted_clock}:
            misses.append(f"chain {index} holds flops on {', '.join(sorted(c or 'no clock port' for c in clocks))}, "
                          f"planned on {wanted_clock} alone")
    if len(listing) != chain_count:
        misses.append(f"the listing holds {len(listing)} chains, the block has {chain_count} scan ports")

    scan_flops = []
    other_flops = []
    for name, (master, _) in netlist.instances.items():
        if SCAN_FLOP.match(master):
            scan_flops.append(name)
        elif FLOP.match(master):
            other_flops.append((name, master))
    unchained = [name for name in scan_flops if name not in membership]
    doubled = [name for name, chains in membership.items() if len(chains) > 1]
    if unchained:
        misses.append(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")
    if doubled:
        misses.append(f"{len(doubled)} scan flops are on more than one chain, first {doubled[0]}")
    # Only the reset synchronizers may stay off the chains, as
    # asynchronous-reset flops without a scan twin.
    stray = [name for name, master in other_flops if not master.startswith("DFFASR")]
    if stray:
        misses.append(f"{len(stray)} flops other than the reset synchronizers have no scan input, first {stray[0]}")
    return traced, misses, len(scan_flops), other_flops


# Simulation
def write_chain_header(path, listing, traced, chain_count, window):
    lengths = [listing[index]["length"] if index in listing else 0 for index in range(chain_count)]
    inverted = [traced[index]["inverted"] if index in traced else False for index in range(chain_count)]
    cycles = max(lengths) + window
    with open(path, "w") as handle:
        handle.write(f"localparam integer CHAINS = {chain_count};\n")
        handle.write(f"localparam integer WINDOW = {window};\n")
        handle.write(f"localparam integer CYCLES = {cycles};\n")
        handle.write(f"localparam [CHAINS*16-1:0] LENGTHS = {{"
                     + ", ".join(f"16'd{length}" for length in reversed(lengths)) + "};\n")
        handle.write(f"localparam [CHAINS-1:0] INVERTED = {chain_count}'b"
                     + "".join("1" if value else "0" for value in reversed(inverted)) + ";\n")


def simulate(arguments, work, files, netlist_path):
    binary = os.path.join(work, "scan.vvp")
    command = [arguments.iverilog, "-g2012", "-o", binary, "-s", "dme_scan_tb", "-I", work,
               arguments.bench] + files + [netlist_path]
    progress(f"compiling {os.path.basename(netlist_path)} with {len(files)} model files")
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"the simulation did not compile: {(result.stdout + result.stderr).strip()[-600:]}")
    progress(f"compiled in {time.time() - start:.0f} s, shifting")
    start = time.time()
    log_path = os.path.join(work, "simulation.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen([arguments.vvp, "-n", binary, f"+seed={arguments.seed}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            if line.startswith("scan:"):
                print(line.rstrip(), flush=True)
        status = process.wait()
    progress(f"simulated in {time.time() - start:.0f} s")
    return status, lines


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", required=True, help="folder of the project's simulation models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--output", required=True, help="report folder of the outline")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--window", type=int, default=128)
    arguments = parser.parse_args()

    work = os.path.join(arguments.output, "scan")
    os.makedirs(work, exist_ok=True)
    report_path = os.path.join(arguments.output, "scan.rpt")
    report = [f"Scan shift check of the {arguments.outline} outline", "",
              f"Netlist: {arguments.netlist}", f"Chain listing: {arguments.chains}", ""]
    misses = []
    chain_lines = []
    try:
        progress(f"reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist)
        listing = read_listing(arguments.chains)
        chain_count = len([name for name in netlist.outputs if name.startswith("scan_out[")])
        if chain_count == 0:
            raise CheckError("the netlist has no scan_out port")
        files, directions = build_models(netlist, arguments, work)
        connectivity = Connectivity(netlist, directions)

        progress(f"tracing {chain_count} chains in {len(netlist.instances)} instances")
        traced, static_misses, scan_flop_count, other_flops = static_checks(
            netlist, connectivity, listing, chain_count)
        misses.extend(static_misses)
        on_chains = sum(len(chain["flops"]) for chain in traced.values())
        progress(f"{on_chains} of {scan_flop_count} scan flops on the chains, "
                 f"{len(other_flops)} flops without scan")
        report.append(f"Scan flops: {scan_flop_count}, on the chains: {on_chains}")
        report.append("Flops without scan: " + (", ".join(f"{name} ({master})" for name, master in other_flops)
                                                or "none"))
        report.append("")

        write_chain_header(os.path.join(work, "scan_chains.svh"), listing, traced, chain_count, arguments.window)
        status, lines = simulate(arguments, work, files, arguments.netlist)
        results = {}
        for line in lines:
            match = re.match(r"^scan: chain (\d+), .*: (pass|FAIL)$", line)
            if match:
                results[int(match.group(1))] = match.group(2)
                if match.group(2) == "FAIL":
                    misses.append(line[len("scan: "):])
        verdict = [line for line in lines if line.startswith("SCAN ")]
        if status != 0:
            misses.append(f"the simulator exited with {status}")
        if not verdict or not verdict[-1].startswith("SCAN PASS"):
            misses.append("the simulation gave no pass: " + (verdict[-1] if verdict else "no verdict line"))
        missing = [index for index in range(chain_count) if index not in results]
        if missing:
            misses.append(f"the simulation reported no result for chains {missing}")

        chain_lines.append(f"{'Chain':>5}  {'Clock':<5}  {'Listed':>6}  {'Traced':>6}  {'Polarity':<9}  Simulation")
        for index in range(chain_count):
            listed = listing.get(index, {}).get("length", "-")
            chain = traced.get(index)
            length = len(chain["flops"]) if chain else "-"
            polarity = ("inverted" if chain["inverted"] else "true") if chain else "-"
            clock = "fclk" if index == chain_count - 1 else "clk"
            outcome = results.get(index, "no result")
            chain_lines.append(f"{index:>5}  {clock:<5}  {listed:>6}  {length:>6}  {polarity:<9}  {outcome}")
    except (CheckError, OSError) as error:
        misses.append(str(error))

    report.extend(chain_lines)
    report.append("")
    if misses:
        report.append("Misses:")
        report.extend(f"  {miss}" for miss in misses[:40])
        summary = f"scan {arguments.outline}: FAIL, {len(misses)} misses, first: {misses[0]}"
    else:
        summary = (f"scan {arguments.outline}: PASS, {chain_count} chains shift {arguments.window} bits each "
                   f"after exactly their length, all {scan_flop_count} scan flops on one chain each")
    report.append(summary)
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for miss in misses[:40]:
        progress(f"miss: {miss}")
    print(summary)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
