#!/usr/bin/env python3
# Clock gating report

import argparse
import collections
import fnmatch
import functools
import gzip
import os
import re
import sys

from check_scan import CheckError, Netlist

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
RESET_CONDITION = re.compile(r"^!\s*\w*rst_n\w*$")
INDEX = re.compile(r"\[\d+\]")
SYNCHRONIZERS = {"synchronizer": "dme_sync", "reset synchronizer": "dme_reset_sync"}
KINDS = ("flop", "scan flop", "RF clock pin")

# Why a register group has no clock gate
# Every class is checked against the RTL. A register that loads every
# cycle is assigned on every path of its block, one with a load enable is
# held on some path, and the enable is printed. A pin register loads every
# cycle and meets a port through buffers and inverters in the netlist.
# Synchronizer stages must lie in their own modules.
REASONS = [
    # pin registers, one cycle from the port
    ("u_snoop.snoop_id", "pin register", "snoop id, sampled by the L2 output and the queue"),
    ("u_snoop.mesh_snp_credit", "pin register", "credit pulse to the mesh"),
    ("u_egress.ack_tag", "pin register", "acknowledgment tag, qualified by ack_captured"),
    ("u_egress.ack_generation", "pin register", "acknowledgment generation bit"),
    ("u_egress.mesh_tx_valid", "pin register", "qualifies the flit"),
    ("u_egress.mesh_credit_ready", "pin register", "constant one after reset"),
    ("u_egress.l2_wb_credit", "pin register", "write-back credit pulse"),
    ("u_intake.lsu_hint_ready", "pin register", "ready, from the queue count"),
    ("u_l2_if.l2_req_*", "pin register", "request port, loaded with the head every cycle"),
    ("u_l2_if.l2_snp_*", "pin register", "snoop result port"),
    ("u_l2_if.l2_st_hit", "pin register", "store hit pulse"),
    ("u_l2_if.l2_fill_hit", "pin register", "fill hit pulse"),
    ("u_l2_if.l2_upd_*", "pin register", "update port, COMMIT or the lowest pending CANCEL"),
    ("u_regs.ahb_hreadyout", "pin register", "AHB ready, from the next state"),
    ("u_regs.ahb_hresp", "pin register", "AHB response, from the next state"),
    ("u_regs.irq", "pin register", "interrupt after its synchronizer"),

    # valid bits from the pins, qualified by core_run
    ("u_tracker.store_valid", "loads every cycle", "qualifies the store address"),
    ("u_tracker.fill_valid", "loads every cycle", "qualifies the fill address"),
    ("u_snoop.snoop_valid", "loads every cycle", "qualifies the snoop"),
    ("u_snoop.stop_ready", "loads every cycle", "mesh stop ready"),
    ("u_egress.ack_captured", "loads every cycle", "qualifies the acknowledgment"),
    ("u_egress.credit_return", "loads every cycle", "flit credit from the mesh"),
    ("u_intake.capture_valid", "loads every cycle", "hint valid, qualified by ready"),
    ("u_l2_if.wb_credit_allowed", "loads every cycle", "L2 ready"),

    # state and counters that change in most cycles
    ("u_tracker.phase", "loads every cycle", "entry state, 3 bits each from the next-phase logic"),
    ("u_tracker.answer_open", "loads every cycle", "answer lookup result, one bit"),
    ("u_tracker.dup_drop", "loads every cycle", "event pulse"),
    ("u_tracker.demote_done", "loads every cycle", "event pulse"),
    ("u_tracker.prot_err_ack", "loads every cycle", "event pulse"),
    ("u_tracker.live_entries", "loads every cycle", "live count for the status register"),
    ("u_ingress.i0_valid", "loads every cycle", "stage valid"),
    ("u_ingress.i1_valid", "loads every cycle", "stage valid"),
    ("u_ingress.i1_corrected", "loads every cycle", "error masks, which must read zero outside valid cycles"),
    ("u_ingress.i1_poisoned", "loads every cycle", "error masks, which must read zero outside valid cycles"),
    ("u_ingress.err_*", "loads every cycle", "error counts and position, one stage after I1"),
    ("u_egress.launch_valid", "loads every cycle", "launch register valid"),
    ("u_egress.credits", "loads every cycle", "flit credit count"),
    ("u_egress.granted", "loads every cycle", "write-back credit count"),
    ("u_intake.core_run", "loads every cycle", "delayed synchronized reset"),
    ("u_intake.count", "loads every cycle", "queue count"),
    ("u_intake.head_valid", "loads every cycle", "hint stage valid"),
    ("u_intake.spare_valid", "loads every cycle", "hint stage valid"),
    ("u_intake.fetch_valid", "loads every cycle", "hint stage valid"),
    ("u_snoop.owed", "loads every cycle", "snoop credit count"),
    ("u_snoop.given", "loads every cycle", "count of snoop credits given and not yet used"),
    ("u_snoop.snoop_hit_event", "loads every cycle", "event pulse"),
    ("u_regs.state", "loads every cycle", "AHB state"),
    ("u_regs.request", "loads every cycle", "request level into clk"),
    ("u_regs.access_valid", "loads every cycle", "access pulse"),
    ("u_regs.acknowledge", "loads every cycle", "acknowledge level into fclk"),
    ("u_regs.ecc_ce", "loads every cycle", "sticky flag, one bit"),
    ("u_regs.ecc_ue", "loads every cycle", "sticky flag, one bit"),
    ("u_regs.prot_answer", "loads every cycle", "sticky flag, one bit"),
    ("u_regs.prot_ack", "loads every cycle", "sticky flag, one bit"),
    ("u_regs.irq_core", "loads every cycle", "interrupt level"),

    # load enables left on the free clock
    ("u_tracker.dirty", "load enable without a gate", "one bit per entry, a gate each would cost more than the mux"),
    ("u_tracker.acked", "load enable without a gate", "one bit per entry, a gate each would cost more than the mux"),
    ("u_egress.generation", "load enable without a gate", "one bit"),
    ("u_egress.turn_mask", "load enable without a gate", "32 bits, candidate for a gate"),
    ("u_intake.write_pointer", "load enable without a gate", "10 bits"),
    ("u_intake.read_pointer", "load enable without a gate", "10 bits"),
    ("u_intake.fetch_bank", "load enable without a gate", "2 bits"),
    ("u_intake.gap_count", "load enable without a gate", "8 bits, loads or counts down"),
    ("u_intake.head_hint", "load enable without a gate", "43 bits, candidate for a gate"),
    ("u_intake.spare_hint", "load enable without a gate", "43 bits, candidate for a gate"),
    ("u_snoop.write_index", "load enable without a gate", "2 bits"),
    ("u_snoop.read_index", "load enable without a gate", "2 bits"),
    ("u_snoop.queued", "load enable without a gate", "4 bits"),
    ("u_regs.phase_address", "load enable without a gate", "AHB address phase, 7 bits on fclk"),
    ("u_regs.phase_write", "load enable without a gate", "AHB address phase, 7 bits on fclk"),
    ("u_regs.held_*", "load enable without a gate",
     "held request data, kept off a gate by the RTL so that nothing changes them under an access"),
    ("u_regs.read_data", "load enable without a gate",
     "held read data, kept off a gate by the RTL like the held request data"),
    ("u_regs.access_*", "load enable without a gate", "39 bits, loaded once per access, candidate for a gate"),
    ("u_regs.ahb_hrdata", "load enable without a gate", "AHB read data pins on fclk, loaded once per read"),

    # synchronizers
    ("u_regs.u_*_sync.first_stage", "synchronizer", "first stage, samples the other clock's data"),
    ("u_regs.u_*_sync.q", "synchronizer", "second stage"),
    ("u_core_reset.stages", "reset synchronizer", "asserts at once, releases after two edges"),
    ("u_fabric_reset.stages", "reset synchronizer", "asserts at once, releases after two edges"),

    # spare cells
    ("spare_g*_flop*", "spare flop", "not in the RTL, on ungated clk and fclk leaves so that a change can use them"),

    # register files
    ("u_staging.g_*.u_rf.u_macro", "register file", "read and write enables act inside the macro"),
    ("u_intake.g_bank.u_rf.u_macro", "register file", "read and write enables act inside the macro"),
]


def progress(message):
    print(f"clock gating: {message}", flush=True)


# Liberty reader
# Keeps what classifies a cell: pin directions and functions, clock pins,
# flop, latch and memory groups, and the clock gate attribute. Every group
# is followed by its braces, so attributes land on the right pin.
GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = []
        self.clocked_on = None
        self.groups = set()
        self.gate = False

    @functools.cached_property
    def kind(self):
        if self.gate:
            return "gate"
        if "ff" in self.groups:
            return "flop"
        if "latch" in self.groups:
            return "latch"
        if "memory" in self.groups or self.clock_pins:
            return "macro"
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.functions.get(outputs[0], "").replace(" ", "")
            if function in (inputs[0], f"({inputs[0]})"):
                return "buffer"
            if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
                return "inverter"
        return "logic"

    def input_pin(self):
        return next(pin for pin, direction in self.pins.items() if direction == "input")

    def output_pins(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def register_clock(self):
        if self.clocked_on:
            return self.clocked_on.strip("()! ")
        return self.clock_pins[0] if self.clock_pins else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read the Liberty file {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        stack = []
        cell = None
        for line in text.splitlines():
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            for match in GROUP.finditer(line):
                kind, argument = match.group(1), match.group(2).strip().strip('"')
                if kind == "cell":
                    cell = Cell(argument)
                    cells[argument] = cell
                elif cell is not None and len(stack) >= 1 and stack[-1][0] == "cell":
                    cell.groups.add(kind)
                stack.append((kind, argument))
            for match in ATTRIBUTE.finditer(line):
                if cell is None or not stack:
                    continue
                name, value = match.group(1), match.group(2).strip('"').strip()
                group, argument = stack[-1]
                if group in ("pin", "bus") and stack[-2][0] == "cell":
                    if name == "direction":
                        cell.pins[argument] = value
                    elif name in ("function", "state_function"):
                        cell.functions[argument] = value
                    elif name == "clock" and value == "true":
                        cell.clock_pins.append(argument)
                elif group == "cell" and name == "clock_gating_integrated_cell":
                    cell.gate = True
                elif group == "ff" and name == "clocked_on":
                    cell.clocked_on = value
            for _ in range(line.count("}")):
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                if stack.pop()[0] == "cell":
                    cell = None
        if stack:
            raise CheckError(f"{path}: the file ends inside a group")
    if not cells:
        raise CheckError("the Liberty files hold no cells")
    return cells


# RTL reader
# Reads the modules of the design far enough to find, for each register,
# the block that assigns it, its clock and whether some path holds it.
# A construct that the reader does not know stops the report.
SV_TOKEN = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d*'[01xXzZ]|\d+'|\d+|[A-Za-z_$][\w$]*"
                      r"|<=|==|!=|>=|&&|\|\||\+:|-:|::|\S")


class Module:
    def __init__(self, name, text, tokens, spans, header):
        self.name = name
        self.text = text
        self.tokens = tokens
        self.spans = spans
        self.ports = {}
        for piece in split_top_level(header):
            words = re.findall(r"[A-Za-z_]\w*", piece)
            if words and words[0] in ("input", "output", "inout"):
                self.ports[words[-1]] = words[0]
        self.labels = {}
        self.instances = []
        self.blocks = []

    def source(self, first, last):
        return " ".join(self.text[self.spans[first][0]:self.spans[last][1]].split())


def split_top_level(text):
    pieces, depth, current = [], 0, ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            pieces.append(current)
            current = ""
        else:
            current += character
    pieces.append(current)
    return pieces


class Rtl:
    def __init__(self, paths, cells):
        self.modules = {}
        self.cells = cells
        for path in paths:
            try:
                with open(path) as handle:
                    text = handle.read()
            except OSError as error:
                raise CheckError(f"cannot read the RTL file {path}: {error}")
            text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"\S", " ", match.group(0)), text, flags=re.S)
            text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)
            modules = list(re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S))
            if not modules:
                raise CheckError(f"RTL: no module in {path}")
            for match in modules:
                body = match.group(2)
                header = re.search(r"^\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", body, re.S)
                if header is None:
                    raise CheckError(f"{path}: cannot read the ports of {match.group(1)}")
                start = match.start(2) + header.end()
                spans = [(start + token.start(), start + token.end())
                         for token in SV_TOKEN.finditer(text[start:match.end(2)])]
                tokens = [text[first:last] for first, last in spans]
                self.modules[match.group(1)] = Module(match.group(1), text, tokens, spans, header.group(1))
        for module in self.modules.values():
            try:
                self.scan(module)
            except IndexError:
                raise CheckError(f"RTL {module.name}: the module ends inside a statement")
        self.gate_modules = {name for name, module in self.modules.items()
                             if any(master in cells and cells[master].kind == "gate"
                                    for master, _, _, _ in module.instances)}
        self.gate_outputs = {name: [port for port, direction in self.modules[name].ports.items()
                                    if direction == "output"] for name in self.gate_modules}

    def scan(self, module):
        tokens = module.tokens
        depth = 0
        open_labels = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "begin":
                depth += 1
                if position + 2 < len(tokens) and tokens[position + 1] == ":":
                    open_labels.append((tokens[position + 2], depth, position))
            elif token == "end":
                if open_labels and open_labels[-1][1] == depth:
                    label, _, first = open_labels.pop()
                    module.labels[label] = (first, position)
                depth -= 1
            elif token == "always_ff":
                block, position = self.always_block(module, position)
                module.blocks.append(block)
                continue
            elif (token in self.modules or token in self.cells) and position + 2 < len(tokens) \
                    and re.match(r"[A-Za-z_]", tokens[position + 1]) and tokens[position + 2] == "(" \
                    or token in self.modules and tokens[position + 1] == "#":
                position = self.instance(module, position)
                continue
            position += 1

    def instance(self, module, position):
        tokens = module.tokens
        master = tokens[position]
        position += 1
        if tokens[position] == "#":
            position = self.skip_parentheses(tokens, position + 1)
        name = tokens[position]
        position += 1
        end = self.skip_parentheses(tokens, position)
        connections = {}
        index = position + 1
        while index < end - 1:
            if tokens[index] == ".":
                port = tokens[index + 1]
                close = self.skip_parentheses(tokens, index + 2)
                connections[port] = " ".join(tokens[index + 3:close - 1])
                index = close
            else:
                index += 1
        module.instances.append((master, name, connections, position))
        return end

    @staticmethod
    def skip_parentheses(tokens, position):
        if tokens[position] != "(":
            raise CheckError(f"RTL: '(' expected, '{tokens[position]}' found")
        depth = 0
        while True:
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    return position + 1
            position += 1

    # Statements of an always_ff block
    def always_block(self, module, position):
        tokens = module.tokens
        start = position
        if tokens[position + 1] != "@":
            raise CheckError(f"RTL {module.name}: always_ff without an event list")
        close = self.skip_parentheses(tokens, position + 2)
        events = " ".join(tokens[position + 3:close - 1]).replace(",", " or ").split(" or ")
        edges = [event.split() for event in events]
        if not edges or len(edges[0]) != 2 or edges[0][0] != "posedge":
            raise CheckError(f"RTL {module.name}: cannot read the event list {' '.join(tokens[position + 3:close - 1])}")
        statement, position = self.statement(module, close)
        return {"clock": edges[0][1], "asynchronous": len(edges) > 1, "body": statement, "start": start}, position

    def statement(self, module, position):
        tokens = module.tokens
        token = tokens[position]
        if token == "begin":
            position += 1
            if tokens[position] == ":":
                position += 2
            children = []
            while tokens[position] != "end":
                child, position = self.statement(module, position)
                children.append(child)
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 2
            return ("block", children), position
        if token == "if":
            close = self.skip_parentheses(tokens, position + 1)
            condition = module.source(position + 2, close - 2)
            then, position = self.statement(module, close)
            otherwise = None
            if tokens[position] == "else":
                otherwise, position = self.statement(module, position + 1)
            return ("if", condition, then, otherwise), position
        if token == "for":
            close = self.skip_parentheses(tokens, position + 1)
            body, position = self.statement(module, close)
            return ("for", body), position
        if token in ("case", "casez", "casex", "unique", "priority", "while", "repeat", "forever", "fork"):
            raise CheckError(f"RTL {module.name}: the reader does not follow '{token}' in an always_ff block")
        end = position
        depth = 0
        target = None
        while not (tokens[end] == ";" and depth == 0):
            if tokens[end] in "([{":
                depth += 1
            elif tokens[end] in ")]}":
                depth -= 1
            elif tokens[end] == "<=" and depth == 0 and target is None:
                target = tokens[position]
            end += 1
        if target is None or not re.match(r"[A-Za-z_]", target):
            raise CheckError(f"RTL {module.name}: cannot read the statement '{module.source(position, end)}'")
        return ("assign", target), end + 1


# Path analysis of one register
def assigns(statement, signal):
    kind = statement[0]
    if kind == "assign":
        return statement[1] == signal
    if kind == "block":
        return any(assigns(child, signal) for child in statement[1])
    if kind == "for":
        return assigns(statement[1], signal)
    return assigns(statement[2], signal) or (statement[3] is not None and assigns(statement[3], signal))


def always_loads(statement, signal):
    kind = statement[0]
    if kind == "assign":
        return statement[1] == signal
    if kind == "block":
        return any(always_loads(child, signal) for child in statement[1])
    if kind == "for":
        return always_loads(statement[1], signal)
    condition, then, otherwise = statement[1:]
    if RESET_CONDITION.match(condition):
        return otherwise is not None and always_loads(otherwise, signal)
    return always_loads(then, signal) and otherwise is not None and always_loads(otherwise, signal)


def enable_terms(statement, signal, guard):
    # Each term is the condition of one path that loads the register. An
    # else branch adds the negated condition only when its if branch holds
    # the register, since a | !a & b is a | b.
    kind = statement[0]
    if kind == "assign":
        return [guard] if statement[1] == signal else []
    if kind == "block":
        terms = []
        for child in statement[1]:
            terms.extend(enable_terms(child, signal, guard))
        return terms
    if kind == "for":
        return enable_terms(statement[1], signal, guard)
    condition, then, otherwise = statement[1:]
    if RESET_CONDITION.match(condition):
        return enable_terms(otherwise, signal, guard) if otherwise is not None else []
    terms = enable_terms(then, signal, guard + [condition])
    if otherwise is not None:
        negation = [] if terms else [f"!({condition})"]
        terms.extend(enable_terms(otherwise, signal, guard + negation))
    return terms


def enable_text(terms):
    if any(not term for term in terms):
        return "1"
    parts = []
    for term in terms:
        conditions = [f"({condition})" if len(term) > 1 and re.search(r"[|?]", condition) else condition
                      for condition in term]
        text = " & ".join(conditions)
        parts.append(f"({text})" if len(terms) > 1 and len(term) > 1 else text)
    return " | ".join(parts)


class RtlRegister:
    def __init__(self, module, clock_source, gate, enable, asynchronous):
        self.module = module
        self.clock_source = clock_source
        self.gate = gate
        self.enable = enable
        self.asynchronous = asynchronous


class Hierarchy:
    def __init__(self, rtl, top):
        if top not in rtl.modules:
            raise CheckError(f"RTL: no module {top}")
        self.rtl = rtl
        self.top = top

    def descend(self, path):
        # Walk instance and generate names down to the module of the last name
        stack = [(self.rtl.modules[self.top], None, None)]
        scope = None
        for element in path:
            module = stack[-1][0]
            match = self.find_instance(module, element, scope)
            if match is not None:
                master, name, connections, _ = match
                if master not in self.rtl.modules:
                    raise CheckError(f"RTL: {'.'.join(path)}: {name} is a cell, not a module")
                stack.append((self.rtl.modules[master], connections, scope))
                scope = None
            elif element in module.labels:
                scope = module.labels[element]
            else:
                raise CheckError(f"RTL: {'.'.join(path)}: no instance or block {element} in {module.name}")
        return stack, scope

    @staticmethod
    def in_scope(position, scope):
        return scope is None or scope[0] <= position <= scope[1]

    def find_instance(self, module, name, scope):
        for instance in module.instances:
            if instance[1] == name and self.in_scope(instance[3], scope):
                return instance
        return None

    def clock(self, stack, scope, signal):
        # Follow a clock up through ports to a clock gate or a top port
        while True:
            module, connections, parent_scope = stack[-1]
            for master, name, ports, position in module.instances:
                if master in self.rtl.gate_modules and self.in_scope(position, scope) \
                        and any(ports.get(port) == signal for port in self.rtl.gate_outputs[master]):
                    return None, name
            if len(stack) == 1:
                if module.ports.get(signal) == "input":
                    return signal, None
                raise CheckError(f"RTL: clock {signal} of {module.name} reaches no port")
            if module.ports.get(signal) != "input" or signal not in connections:
                raise CheckError(f"RTL: cannot follow the clock {signal} out of {module.name}")
            signal = connections[signal]
            if not re.fullmatch(r"[A-Za-z_]\w*", signal):
                raise CheckError(f"RTL: clock expression '{signal}' in the parent of {module.name}")
            stack = stack[:-1]
            scope = parent_scope

    def register(self, path):
        stack, scope = self.descend(path[:-1])
        module = stack[-1][0]
        signal = path[-1]
        blocks = [block for block in module.blocks
                  if self.in_scope(block["start"], scope) and assigns(block["body"], signal)]
        if len(blocks) != 1:
            raise CheckError(f"RTL: {'.'.join(path)}: {signal} is assigned in {len(blocks)} always_ff blocks "
                             f"of {module.name}")
        block = blocks[0]
        source, gate = self.clock(stack, scope, block["clock"])
        enable = None
        if not always_loads(block["body"], signal):
            enable = enable_text(enable_terms(block["body"], signal, []))
        return RtlRegister(module.name, source, gate, enable, block["asynchronous"])

    def macro_clock(self, path, pin):
        stack, scope = self.descend(path[:-1])
        match = self.find_instance(stack[-1][0], path[-1], scope)
        if match is None:
            raise CheckError(f"RTL: no instance {'.'.join(path)}")
        expression = match[2].get(pin)
        if expression is None:
            raise CheckError(f"RTL: {'.'.join(path)} leaves its clock pin {pin} open")
        return self.clock(stack, scope, expression)


# Netlist graph
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        self.masters = {}
        unknown = collections.Counter()
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                if PHYSICAL.match(master) and not pins:
                    continue
                unknown[master] += 1
                continue
            self.masters[name] = cell
            for pin, bits in pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise CheckError(f"netlist: {master} has no pin {pin} ({name})")
                for bit in bits:
                    net = self.resolve(bit)
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        if unknown:
            raise CheckError("no Liberty view for " + ", ".join(f"{count} {master}" for master, count
                                                                 in sorted(unknown.items())))
        self.inputs = set(netlist.inputs)
        self.outputs = {self.resolve(port) for port in netlist.outputs}

    def resolve(self, net):
        for _ in range(16):
            if net not in self.netlist.aliases:
                break
            net = self.netlist.aliases[net]
        return net

    def pin_net(self, name, pin):
        bits = self.netlist.instances[name][1].get(pin, [])
        return self.resolve(bits[0]) if len(bits) == 1 else None

    def trace_clocks(self, clocks):
        # Walk each clock port's tree through buffers, inverters and gates
        reached = {}
        other_loads = []
        for clock in clocks:
            if clock not in self.inputs:
                raise CheckError(f"netlist: no input port {clock}")
            pending = [(self.resolve(clock), ())]
            seen = set()
            while pending:
                net, gates = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for name, pin in self.loads.get(net, []):
                    cell = self.masters[name]
                    kind = cell.kind
                    if kind in ("buffer", "inverter"):
                        pending.append((self.pin_net(name, cell.output_pins()[0]), gates))
                    elif kind == "gate" and pin in cell.clock_pins:
                        pending.append((self.pin_net(name, cell.output_pins()[0]), gates + (name,)))
                    elif kind in ("flop", "latch") and pin == cell.register_clock() \
                            or kind == "macro" and pin in cell.clock_pins:
                        key = (name, pin)
                        if key in reached and reached[key][0] != clock:
                            raise CheckError(f"{name}/{pin} is reached from both {reached[key][0]} and {clock}")
                        reached[key] = (clock, gates)
                    else:
                        other_loads.append(f"{name}/{pin} ({cell.name}) on {clock}")
        return reached, other_loads

    def through_buffers(self, net, forward):
        # Nets reached through buffers and inverters only, ahead of or
        # behind a net
        found = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net is None or net in found:
                continue
            found.add(net)
            if forward:
                for name, pin in self.loads.get(net, []):
                    if self.masters[name].kind in ("buffer", "inverter"):
                        pending.append(self.pin_net(name, self.masters[name].output_pins()[0]))
            elif net in self.drivers:
                name, _ = self.drivers[net]
                if self.masters[name].kind in ("buffer", "inverter"):
                    pending.append(self.pin_net(name, self.masters[name].input_pin()))
        return found

    def meets_port(self, name):
        cell = self.masters[name]
        for pin in cell.output_pins():
            if self.through_buffers(self.pin_net(name, pin), True) & self.outputs:
                return True
        data = self.pin_net(name, "D")
        return data is not None and bool(self.through_buffers(data, False) & self.inputs)


# Register names
def group_of(name):
    # Drop the cell type that synthesis appends after '$', then the indices
    return INDEX.sub("", name.split("$", 1)[0])


def path_of(name):
    return [INDEX.sub("", element) for element in name.split("$", 1)[0].split(".")]


def reason_for(group):
    for pattern, reason, note in REASONS:
        if fnmatch.fnmatchcase(group, pattern):
            return reason, note
    return None, None


def clocks_of(sdc_path):
    try:
        with open(sdc_path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read the constraints {sdc_path}: {error}")
    clocks = re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?\s*(\w+)\s*\}?\]", text, re.M)
    if not clocks:
        raise CheckError(f"{sdc_path} creates no clock on a port")
    return clocks


def percent(part, whole):
    return f"{100.0 * part / whole:5.1f}%" if whole else "    -"


def main():
    parser = argparse.ArgumentParser(description="Report which registers sit behind a clock gate")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files of the design")
    parser.add_argument("--top", default="dme")
    parser.add_argument("--sdc", required=True, help="constraints that create the clocks")
    parser.add_argument("--output", help="folder for clock_gating.rpt")
    arguments = parser.parse_args()

    lines = []
    misses = []
    unit_table_end = 0
    try:
        progress(f"reading {len(arguments.liberty)} Liberty files")
        cells = read_liberty(arguments.liberty)
        progress(f"reading the RTL, {len(arguments.rtl)} files")
        rtl = Rtl(arguments.rtl, cells)
        if not rtl.gate_modules:
            raise CheckError("RTL: no module instantiates a clock gate cell")
        hierarchy = Hierarchy(rtl, arguments.top)
        clocks = clocks_of(arguments.sdc)
        progress(f"reading {arguments.netlist}")
        design = Design(Netlist(arguments.netlist), cells)
        progress(f"tracing the clocks {' and '.join(clocks)}")
        reached, other_loads = design.trace_clocks(clocks)

        # List every register and register-file clock pin
        registers = []
        for name, cell in sorted(design.masters.items()):
            kind = cell.kind
            if kind in ("flop", "latch"):
                pin = cell.register_clock()
                scan = "SE" in cell.pins and "SI" in cell.pins
                registers.append((name, pin, "scan flop" if scan else "flop"))
            elif kind == "macro":
                registers.extend((name, pin, "RF clock pin") for pin in cell.clock_pins)
        if not registers:
            raise CheckError("the netlist holds no register")
        unreached = [f"{name}/{pin}" for name, pin, _ in registers if (name, pin) not in reached]
        if unreached:
            misses.append(f"{len(unreached)} register clock pins reached from no clock port: "
                          + ", ".join(unreached[:8]))

        # Compare each register with the RTL
        progress(f"comparing {len(registers)} register clock pins with the RTL")
        counts = collections.defaultdict(collections.Counter)
        ungated = collections.OrderedDict()
        mismatches = collections.Counter()
        rtl_cache = {}
        for name, pin, kind in registers:
            if (name, pin) not in reached:
                continue
            clock, gates = reached[(name, pin)]
            if name.startswith("spare_g"):
                counts["(spares)"][(kind, "all")] += 1
                counts["(spares)"][(kind, "gated")] += bool(gates)
                entry = ungated.setdefault(("spare_g*_flop*", ""), {"count": 0, "clock": clock, "kind": kind,
                                                                    "register": None, "names": []})
                entry["count"] += 1
                entry["names"].append(name)
                if gates:
                    mismatches[("spare_g*_flop*", f"gated by {gates[0] if isinstance(gates, (list, tuple)) else gates}")] += 1
                if clock != entry["clock"]:
                    entry["clock"] = "both"
                continue
            unit = name.split(".", 1)[0] if "." in name else "(top)"
            counts[unit][(kind, "all")] += 1
            counts[unit][(kind, "gated")] += bool(gates)
            group = group_of(name)
            path = path_of(name)
            if kind == "RF clock pin":
                key = (group, pin)
                if key not in rtl_cache:
                    rtl_cache[key] = hierarchy.macro_clock(path, pin)
                source, rtl_gate = rtl_cache[key]
                register = None
            else:
                if group not in rtl_cache:
                    rtl_cache[group] = hierarchy.register(path)
                register = rtl_cache[group]
                source, rtl_gate = register.clock_source, register.gate
            if rtl_gate and not gates:
                mismatches[(group, f"gated in the RTL by {rtl_gate}, ungated in the netlist")] += 1
            elif gates and not rtl_gate:
                mismatches[(group, f"gated in the netlist, on {source} in the RTL")] += 1
            elif source is not None and source != clock:
                mismatches[(group, f"on {clock} in the netlist, on {source} in the RTL")] += 1
            if not gates:
                entry = ungated.setdefault((group, pin if kind == "RF clock pin" else ""),
                                           {"count": 0, "clock": clock, "kind": kind, "register": register,
                                            "names": []})
                entry["count"] += 1
                entry["names"].append(name)

        for (group, message), count in sorted(mismatches.items()):
            misses.append(f"{group}: {count} registers {message}")

        # Explain each ungated group
        rows = []
        for (group, pin), entry in ungated.items():
            reason, note = reason_for(group)
            register = entry["register"]
            label = f"{group}/{pin}" if pin else group
            problem = None
            if reason is None:
                problem = "no reason in the table"
            elif entry["kind"] == "RF clock pin":
                if reason != "register file":
                    problem = f"a register-file clock pin listed as '{reason}'"
            elif reason == "register file":
                problem = "listed as a register file"
            elif reason == "spare flop" or register is None:
                if reason != "spare flop" or not all(name.startswith("spare_g") for name in entry["names"]):
                    problem = "a register without an RTL register, not listed as a spare flop"
            elif register.enable is not None and reason != "load enable without a gate":
                problem = f"listed as '{reason}', but the RTL loads it only on {register.enable}"
            elif register.enable is None and reason == "load enable without a gate":
                problem = "listed as a load enable, but the RTL loads it every cycle"
            elif reason in SYNCHRONIZERS and register.module != SYNCHRONIZERS[reason]:
                problem = f"listed as a {reason}, but it lies in {register.module}"
            elif reason == "reset synchronizer" and not register.asynchronous:
                problem = "listed as a reset synchronizer, but the RTL gives it no asynchronous reset"
            elif reason == "pin register":
                far = [name for name in entry["names"] if not design.meets_port(name)]
                if far:
                    problem = f"listed as a pin register, but {far[0]} meets no port through buffers"
            if problem:
                misses.append(f"{label}: {problem}")
            enable = register.enable if register is not None and register.enable else ""
            rows.append((label, entry["count"], entry["clock"], reason or "-", enable, note or "", problem))

        # Write the tables
        total = collections.Counter()
        for unit_counts in counts.values():
            total.update(unit_counts)
        lines += [f"Clock gating of the {arguments.outline} outline", "",
                  f"Netlist: {arguments.netlist}",
                  f"Clocks: {', '.join(clocks)}, gates: {sum(1 for cell in design.masters.values() if cell.kind == 'gate')}",
                  "", "Registers behind a clock gate, by unit", ""]
        header = f"{'Unit':<16}" + "".join(f"{kind:>22}" for kind in KINDS) + f"{'All':>22}"
        lines.append(header)
        for unit in sorted(counts) + ["total"]:
            unit_counts = total if unit == "total" else counts[unit]
            cells_text = ""
            for kind in KINDS:
                gated, everything = unit_counts[(kind, "gated")], unit_counts[(kind, "all")]
                cells_text += f"{gated:>7} /{everything:>6} {percent(gated, everything)}"
            gated = sum(unit_counts[(kind, "gated")] for kind in KINDS)
            everything = sum(unit_counts[(kind, "all")] for kind in KINDS)
            cells_text += f"{gated:>7} /{everything:>6} {percent(gated, everything)}"
            if unit == "total":
                lines.append("-" * len(header))
            lines.append(f"{unit:<16}{cells_text}")
        unit_table_end = len(lines)
        lines += ["", "Ungated register groups", "",
                  f"{'Group':<40} {'Count':>5} {'Clock':<5} {'Reason':<27} Note"]
        for label, count, clock, reason, enable, note, problem in rows:
            lines.append(f"{label:<40} {count:>5} {clock:<5} {reason:<27} {note}")
            if problem:
                lines.append(f"{'':<40} {'':>5} {'':<5} MISS: {problem}")
        enables = [row for row in rows if row[3] == "load enable without a gate"]
        lines += ["", "Load enable without a gate", "",
                  f"{'Group':<32} {'Flops':>5} {'Clock':<5} Enable in the RTL"]
        for label, count, clock, reason, enable, note, problem in enables:
            lines.append(f"{label:<32} {count:>5} {clock:<5} {enable}")
        lines.append("")
        if other_loads:
            lines.append(f"Other clock loads ({len(other_loads)}): " + ", ".join(other_loads[:10]))
            lines.append("")
        all_gated = sum(total[(kind, "gated")] for kind in KINDS)
        all_registers = sum(total[(kind, "all")] for kind in KINDS)
        flops = sum(total[(kind, "all")] for kind in ("flop", "scan flop"))
        flops_gated = sum(total[(kind, "gated")] for kind in ("flop", "scan flop"))
        enable_bits = sum(row[1] for row in enables)
        if misses:
            summary = f"clock gating {arguments.outline}: FAIL, " + "; ".join(misses[:6])
            if len(misses) > 6:
                summary += f"; {len(misses) - 6} more"
        else:
            summary = (f"clock gating {arguments.outline}: PASS, {flops_gated} of {flops} flops gated "
                       f"({percent(flops_gated, flops).strip()}), {all_gated} of {all_registers} clock pins "
                       f"with the register files, {len(rows)} ungated groups explained, "
                       f"{enable_bits} flops with a load enable and no gate")
        lines.append(summary)
        status = 1 if misses else 0
    except CheckError as error:
        summary = f"clock gating {arguments.outline}: FAIL, {error}"
        lines.append(summary)
        status = 2

    # Print the unit table and the misses, or all of it without a report file
    if arguments.output:
        os.makedirs(arguments.output, exist_ok=True)
        report_path = os.path.join(arguments.output, "clock_gating.rpt")
        with open(report_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        shown = lines[:unit_table_end] + [line for line in lines if "MISS:" in line]
        if len(lines) > 1:
            shown.append(f"Groups and enables in {report_path}")
    else:
        shown = lines[:-1]
    for line in shown:
        print(line)
    print(lines[-1])
    return status


if __name__ == "__main__":
    sys.exit(main())
