#!/usr/bin/env python3
# ============================================================================
# scan_shift.py - scan chain trace and shift judgement
# ============================================================================

import argparse
import gzip
import json
import os
import random
import re
import sys


class CannotCheck(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

CELL_HEADER = re.compile(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
LIBERTY_ITEM = re.compile(
    r'(\w+)\s*\(\s*([^(){};]*?)\s*\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;'
    r'|(\{)'
)
PIN_KEYS = ("direction", "function", "state_function", "clock_gate_clock_pin",
            "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rb") as handle:
            return handle.read().decode("latin-1")
    except OSError as error:
        raise CannotCheck(f"{path}: {error.strerror or error}")
    except EOFError:
        raise CannotCheck(f"{path}: truncated")


def parse_cell(name, text):
    """Pins, state groups and clock gate flag of one Liberty cell."""
    cell = {"pins": {}, "buses": {}, "ff": None, "latch": None, "statetable": False,
            "clock_gate": False, "memory": False}
    # Table rows hold no brace or colon and are dropped before the scan
    lines = [line for line in text.split("\n") if "{" in line or "}" in line or ":" in line]
    stack = []
    for match in LIBERTY_ITEM.finditer("\n".join(lines)):
        group, arguments, close, key, value, brace = match.groups()
        if group:
            arguments = arguments.strip('" ')
            stack.append((group, arguments))
            depth = len(stack)
            if depth == 2 and group in ("pin", "bus"):
                target = cell["pins"] if group == "pin" else cell["buses"]
                target.setdefault(arguments, {})
            elif depth == 2 and group in ("ff", "latch"):
                variables = [part.strip('" ') for part in arguments.split(",")]
                cell[group] = {"variables": variables}
            elif depth == 2 and group == "statetable":
                cell["statetable"] = True
            elif depth == 2 and group == "memory":
                cell["memory"] = True
        elif close or brace:
            if close:
                if not stack:
                    raise CannotCheck(f"Liberty cell {name}: unbalanced braces")
                stack.pop()
                if not stack:
                    break
            else:
                stack.append(("", ""))
        elif key:
            value = value.strip().strip('"')
            depth = len(stack)
            if depth == 1 and key == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
            elif depth == 2 and stack[1][0] in ("pin", "bus") and key in PIN_KEYS:
                target = cell["pins"] if stack[1][0] == "pin" else cell["buses"]
                target[stack[1][1]][key] = value
            elif depth == 2 and stack[1][0] in ("ff", "latch") and key in ("clocked_on", "next_state", "enable", "data_in"):
                cell[stack[1][0]][key] = value
    return cell


def read_liberty(paths, wanted):
    """Cells named in wanted, from the first Liberty file that defines each."""
    cells = {}
    for path in paths:
        text = read_text(path)
        headers = [match for match in CELL_HEADER.finditer(text)
                   if match.start() == 0 or not (text[match.start() - 1].isalnum() or text[match.start() - 1] == "_")]
        if not headers and "library" not in text[:4096]:
            raise CannotCheck(f"{path}: not a Liberty file")
        for index, header in enumerate(headers):
            name = header.group(1)
            if name in cells or (wanted is not None and name not in wanted):
                continue
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            cells[name] = parse_cell(name, text[header.start():end])
    return cells


# ============================================================================
# Liberty functions
# ============================================================================

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """A Liberty boolean function as a nested tuple; operators by falling
    precedence are ! and ', then ^, then * & and juxtaposition, then + |."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CannotCheck(f"function '{text}': unparsed at '{text[position:]}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise CannotCheck(f"function '{text}': unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and (token[0].isalpha() or token[0] == "_"):
            node = ("var", token)
        else:
            raise CannotCheck(f"function '{text}': unexpected '{token}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = either()
    if peek() is not None:
        raise CannotCheck(f"function '{text}': trailing '{peek()}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        if tree[1] not in values:
            raise KeyError(tree[1])
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(branch) for branch in tree[1:]))


# ============================================================================
# Cell roles
# ============================================================================

def classify(name, cell):
    """The role of a cell on scan and clock paths."""
    inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
    role = {"kind": "other", "inputs": inputs, "outputs": outputs,
            "bus_outputs": [bus for bus, data in cell["buses"].items() if data.get("direction") == "output"]}

    if cell["clock_gate"]:
        pins = cell["pins"]
        role.update(kind="clock_gate",
                    clock=[pin for pin in pins if pins[pin].get("clock_gate_clock_pin") == "true"],
                    test=[pin for pin in pins if pins[pin].get("clock_gate_test_pin") == "true"],
                    gated=[pin for pin in pins if pins[pin].get("clock_gate_out_pin") == "true"])
        if len(role["clock"]) != 1 or len(role["gated"]) != 1:
            raise CannotCheck(f"clock gate {name}: no single clock and gated clock pin")
        return role

    if cell["ff"]:
        ff = cell["ff"]
        clocked = ff.get("clocked_on", "")
        match = re.fullmatch(r"\s*(!?)\s*\(?\s*(\w+)\s*\)?\s*", clocked)
        if not match:
            raise CannotCheck(f"flop {name}: clock '{clocked}' is not one pin")
        role.update(kind="flop", clock_pin=match.group(2), clock_inverted=bool(match.group(1)))
        if "SI" in inputs and "SE" in inputs and "next_state" in ff:
            role.update(scan_outputs=scan_polarity(name, cell, inputs, outputs))
            role["kind"] = "scan_flop"
        return role

    if cell["latch"] or cell["statetable"] or cell["memory"]:
        role["kind"] = "state"
        return role

    if role["bus_outputs"] or len(outputs) != 1 or "function" not in cell["pins"][outputs[0]]:
        return role
    tree = parse_function(cell["pins"][outputs[0]]["function"])
    used = variables(tree)
    if not used:
        role.update(kind="constant", value=evaluate(tree, {}))
    elif len(used) == 1 and len(inputs) == 1 and used == set(inputs):
        low = evaluate(tree, {inputs[0]: 0})
        high = evaluate(tree, {inputs[0]: 1})
        if (low, high) == (0, 1):
            role["kind"] = "buffer"
        elif (low, high) == (1, 0):
            role["kind"] = "inverter"
    return role


def scan_polarity(name, cell, inputs, outputs):
    """For each output of a scan flop, whether it inverts SI with SE = 1."""
    ff = cell["ff"]
    state = parse_function(ff["next_state"])
    others = sorted(variables(state) - {"SI", "SE"})
    captured = {}
    for scan_in in (0, 1):
        results = set()
        for combination in range(1 << len(others)):
            values = {pin: (combination >> bit) & 1 for bit, pin in enumerate(others)}
            values.update(SE=1, SI=scan_in)
            results.add(evaluate(state, values))
        if len(results) != 1:
            raise CannotCheck(f"scan flop {name}: SE = 1 does not select SI alone")
        captured[scan_in] = results.pop()
    if captured[0] == captured[1]:
        raise CannotCheck(f"scan flop {name}: next state does not depend on SI")

    polarity = {}
    true_name, false_name = (ff["variables"] + ["", ""])[:2]
    for pin in outputs:
        text = cell["pins"][pin].get("function")
        if not text:
            continue
        tree = parse_function(text)
        shown = set()
        for scan_in in (0, 1):
            values = {true_name: captured[scan_in], false_name: 1 - captured[scan_in]}
            try:
                shown.add((scan_in, evaluate(tree, values)))
            except KeyError:
                break
        else:
            polarity[pin] = dict(shown)[1] == 0
    if not polarity:
        raise CannotCheck(f"scan flop {name}: no output follows the stored state")
    return polarity


# ============================================================================
# Netlist
# ============================================================================

NETLIST_TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/"
    r"|\\\S+"
    r"|[A-Za-z_][\w$]*"
    r"|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+"
    r"|[()\[\]{}.,;:=#]"
    r"|\S", re.S)
SYMBOLS = set("()[]{}.,;:=#")


def tokenize(path):
    try:
        with open(path, encoding="latin-1") as handle:
            text = handle.read()
    except OSError as error:
        raise CannotCheck(f"{path}: {error.strerror}")
    tokens = []
    for token in NETLIST_TOKEN.findall(text):
        if token[0] == "/" and token[:2] in ("//", "/*"):
            continue
        if len(token) == 1 and token not in SYMBOLS and not token.isalnum() and token != "_":
            raise CannotCheck(f"{path}: unreadable character '{token}'")
        tokens.append(token)
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [str(int(text) & 1)]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["x"] * width
    value = int(digits, base)
    return [str((value >> bit) & 1) for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.read(tokenize(path), top)

    def fail(self, message):
        raise CannotCheck(f"{self.path}: {message}")

    def read(self, tokens, top):
        index = 0
        found = False
        while index < len(tokens):
            if tokens[index] != "module":
                index += 1
                continue
            name = tokens[index + 1]
            end = index
            while end < len(tokens) and tokens[end] != "endmodule":
                end += 1
            if end == len(tokens):
                self.fail(f"module {name} has no endmodule")
            if name == top:
                self.read_module(tokens, index + 2, end)
                found = True
            index = end + 1
        if not found:
            self.fail(f"no module {top}")

    def read_range(self, tokens, index):
        if tokens[index] != "[":
            return None, index
        if tokens[index + 2] != ":" or tokens[index + 4] != "]":
            self.fail(f"unreadable range near '{' '.join(tokens[index:index + 6])}'")
        return (int(tokens[index + 1]), int(tokens[index + 3])), index + 5

    def bits(self, name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def read_module(self, tokens, index, end):
        while tokens[index] != ";":
            index += 1
        index += 1
        while index < end:
            word = tokens[index]
            if word in ("input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"):
                index += 1
                span, index = self.read_range(tokens, index)
                while True:
                    name = tokens[index]
                    self.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        for bit in self.bits(name, span):
                            self.ports[bit] = word
                    if word in ("supply0", "supply1"):
                        self.assigns.append((name, ["0" if word == "supply0" else "1"]))
                    index += 1
                    if tokens[index] == ",":
                        index += 1
                        continue
                    if tokens[index] != ";":
                        self.fail(f"unreadable declaration of {name}")
                    index += 1
                    break
            elif word == "assign":
                left, index = self.read_expression(tokens, index + 1)
                if tokens[index] != "=":
                    self.fail("unreadable assign")
                right, index = self.read_expression(tokens, index + 1)
                if len(left) != len(right) or tokens[index] != ";":
                    self.fail(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.assigns.append((target, [source]))
                index += 1
            else:
                index = self.read_instance(tokens, index)

    def read_expression(self, tokens, index):
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while True:
                part, index = self.read_expression(tokens, index)
                bits.extend(part)
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != "}":
                    self.fail("unreadable concatenation")
                return bits, index + 1
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token), index + 1
        name = token
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            if tokens[index + 2] == "]":
                return [f"{name}[{int(tokens[index + 1])}]"], index + 3
            span, index = self.read_range(tokens, index)
            return self.bits(name, span), index
        return self.bits(name, self.ranges.get(name)), index

    def read_instance(self, tokens, index):
        cell = tokens[index]
        index += 1
        if tokens[index] == "#":
            depth = 0
            index += 1
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                index += 1
                if depth == 0:
                    break
        name = tokens[index]
        if tokens[index + 1] != "(":
            self.fail(f"unreadable statement near '{cell} {name}'")
        index += 2
        pins = {}
        while tokens[index] != ")":
            if tokens[index] != ".":
                self.fail(f"instance {name}: only named connections are read")
            pin = tokens[index + 1]
            if tokens[index + 2] != "(":
                self.fail(f"instance {name}: unreadable pin {pin}")
            index += 3
            if tokens[index] == ")":
                pins[pin] = []
            else:
                pins[pin], index = self.read_expression(tokens, index)
            if tokens[index] != ")":
                self.fail(f"instance {name}: unreadable connection of {pin}")
            index += 1
            if tokens[index] == ",":
                index += 1
        if tokens[index + 1] != ";":
            self.fail(f"instance {name}: missing ';'")
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)
        return index + 2


# ============================================================================
# Connectivity
# ============================================================================

def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def plain(name):
    """An instance name without Verilog or database escapes."""
    return name.lstrip("\\").replace("\\", "")


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.roles = {}
        self.drivers = {}
        self.physical = 0
        self.readers = None
        unknown = set()

        for name, cell in cells.items():
            self.roles[name] = classify(name, cell)

        for port, direction in netlist.ports.items():
            if direction in ("input", "inout"):
                self.drivers.setdefault(port, []).append(("port", port))
        for target, sources in netlist.assigns:
            self.drivers.setdefault(target, []).append(("assign", sources[0]))
        for bit in ("0", "1"):
            self.drivers.setdefault(bit, []).append(("constant", bit))

        for name, (cell, pins) in netlist.instances.items():
            role = self.roles.get(cell)
            if role is None:
                if any(pins.values()):
                    unknown.add(cell)
                else:
                    self.physical += 1
                continue
            for pin in role["outputs"] + role["bus_outputs"]:
                for net in pins.get(pin, []):
                    self.drivers.setdefault(net, []).append((name, pin))
        if unknown:
            listed = ", ".join(sorted(unknown)[:10])
            raise CannotCheck(f"{len(unknown)} cells of the netlist are in no Liberty file: {listed}")

    def role(self, instance):
        return self.roles[self.netlist.instances[instance][0]]

    def loads(self, net):
        """Instance input pins, assigns and output ports that read a net."""
        if self.readers is None:
            self.readers = {}
            for name, (cell, pins) in self.netlist.instances.items():
                role = self.roles.get(cell)
                if role is None:
                    continue
                for pin in role["inputs"]:
                    for bit in pins.get(pin, []):
                        self.readers.setdefault(bit, []).append(f"{plain(name)}/{pin}")
            for target, sources in self.netlist.assigns:
                self.readers.setdefault(sources[0], []).append(f"assign to {target}")
            for port, direction in self.netlist.ports.items():
                if direction in ("output", "inout"):
                    self.readers.setdefault(port, []).append(f"port {port}")
        return self.readers.get(net, [])

    def unused_spare(self, instance):
        """Whether an instance is a spare with every input on a tie net of
        its own cluster and no output read, and why."""
        match = re.fullmatch(r"spare_([^_]+)_\w+", plain(instance))
        if not match:
            return False, "not named as a spare"
        cluster = match.group(1)
        ties = {f"spare_{cluster}_tie_low", f"spare_{cluster}_tie_high"}
        role = self.role(instance)
        used = set()
        for pin in role["inputs"]:
            net = self.pin_net(instance, pin)
            if net is None:
                return False, f"{pin} is unconnected"
            if net not in ties:
                return False, f"{pin} on net {net}, not a tie net of cluster {cluster}"
            found, problem = self.driver(net)
            if problem:
                return False, f"{pin}: {problem}"
            if found[0] in ("port", "assign", "constant") or self.role(found[0])["kind"] != "constant" \
                    or not plain(found[0]).startswith(f"spare_{cluster}_"):
                return False, f"{pin}: net {net} is not driven by a tie cell of cluster {cluster}"
            used.add(net)
        for pin in role["outputs"] + role["bus_outputs"]:
            for net in self.netlist.instances[instance][1].get(pin, []):
                readers = self.loads(net)
                if readers:
                    return False, f"{pin} drives {readers[0]}"
        return True, f"inputs on {' and '.join(sorted(used))}, outputs read by nothing"

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def driver(self, net):
        """The one driver of a net, or a reason why there is none."""
        found = self.drivers.get(net, [])
        if not found:
            return None, f"net {net} has no driver"
        if len(found) > 1:
            listed = ", ".join(plain(instance) for instance, _ in found[:3])
            return None, f"net {net} has {len(found)} drivers ({listed})"
        return found[0], None

    def source(self, net, through_gates, cache):
        """Port and inversion behind a net, through buffers, inverters and,
        with through_gates, the clock pin of clock gates."""
        path = []
        inverted = False
        gates = []
        problem = None
        port = None
        for _ in range(512):
            if net in cache:
                port, more, more_gates, problem = cache[net]
                inverted ^= more
                gates.extend(more_gates)
                break
            path.append((net, inverted, len(gates)))
            found, problem = self.driver(net)
            if problem:
                break
            instance, pin = found
            if instance == "port":
                port = pin
                break
            if instance == "constant":
                problem = f"tied to {pin}"
                break
            if instance == "assign":
                net = pin
                continue
            role = self.role(instance)
            if role["kind"] in ("buffer", "inverter"):
                inverted ^= role["kind"] == "inverter"
                net = self.pin_net(instance, role["inputs"][0])
            elif role["kind"] == "clock_gate" and through_gates:
                gates.append(instance)
                net = self.pin_net(instance, role["clock"][0])
            else:
                cell = self.netlist.instances[instance][0]
                problem = f"passes through {plain(instance)} ({cell})"
                break
            if net is None:
                problem = f"input of {plain(instance)} is unconnected"
                break
        else:
            problem = "does not end within 512 cells"
        for step_net, step_inverted, step_gates in path:
            cache[step_net] = (port, inverted ^ step_inverted, gates[step_gates:], problem)
        return port, inverted, gates, problem


# ============================================================================
# Chain trace
# ============================================================================

def trace(design, args):
    findings = []
    chains = []
    clock_cache = {}
    enable_cache = {}
    on_chain = {}
    gates_seen = set()
    netlist = design.netlist

    for index, clock in enumerate(args.clocks):
        scan_in = f"{args.scan_in}[{index}]"
        scan_out = f"{args.scan_out}[{index}]"
        chain = {"index": index, "clock": clock, "length": None, "inverted": None,
                 "flops": [], "buffers": 0, "inverters": 0}
        chains.append(chain)
        label = f"chain {index}"
        if netlist.ports.get(scan_in) != "input":
            findings.append(f"{label}: no input port {scan_in}")
            continue
        if netlist.ports.get(scan_out) != "output":
            findings.append(f"{label}: no output port {scan_out}")
            continue

        stages = []
        inversions = 0
        net = scan_out
        seen = set()
        complete = False
        while True:
            if net in seen:
                findings.append(f"{label}: loops back to net {net}")
                break
            seen.add(net)
            found, problem = design.driver(net)
            if problem:
                where = f" (SI of {plain(stages[-1])})" if stages else ""
                findings.append(f"{label}: {problem}{where}")
                break
            instance, pin = found
            if instance == "port":
                if pin == scan_in:
                    complete = True
                else:
                    findings.append(f"{label}: reaches port {pin}, not {scan_in}")
                break
            if instance == "constant":
                findings.append(f"{label}: tied to {pin} before {plain(stages[-1]) if stages else scan_out}")
                break
            if instance == "assign":
                net = pin
                continue
            role = design.role(instance)
            if role["kind"] == "constant":
                findings.append(f"{label}: tied to {role['value']} by {plain(instance)}"
                                f" before {plain(stages[-1]) if stages else scan_out}")
                break
            if role["kind"] in ("buffer", "inverter"):
                chain[role["kind"] + "s"] += 1
                inversions += role["kind"] == "inverter"
                net = design.pin_net(instance, role["inputs"][0])
            elif role["kind"] == "scan_flop" and pin in role["scan_outputs"]:
                stages.append(instance)
                inversions += role["scan_outputs"][pin]
                net = design.pin_net(instance, "SI")
            else:
                cell = netlist.instances[instance][0]
                findings.append(f"{label}: passes through {plain(instance)} ({cell}) pin {pin}")
                break
            if net is None:
                findings.append(f"{label}: input of {plain(instance)} is unconnected")
                break

        stages.reverse()
        chain["flops"] = [plain(stage) for stage in stages]
        if complete:
            chain["length"] = len(stages)
            chain["inverted"] = inversions % 2 == 1
            chain["inversions"] = inversions

        # Clock and scan enable of every stage
        clocks = {}
        for stage in stages:
            if stage in on_chain:
                findings.append(f"{label}: flop {plain(stage)} is also on chain {on_chain[stage]}")
            on_chain[stage] = index
            role = design.role(stage)
            port, inverted, gates, problem = design.source(
                design.pin_net(stage, role["clock_pin"]) or "", True, clock_cache)
            if problem or port is None:
                findings.append(f"{label}: clock of {plain(stage)} {problem or 'reaches no port'}")
                continue
            gates_seen.update(gates)
            edge = "falling" if inverted ^ role["clock_inverted"] else "rising"
            clocks.setdefault((port, edge), []).append(stage)
            port, inverted, _, problem = design.source(design.pin_net(stage, "SE") or "", False, enable_cache)
            if problem or port != args.scan_enable or inverted:
                reason = problem or f"comes from {'inverted ' if inverted else ''}{port}"
                findings.append(f"{label}: SE of {plain(stage)} {reason}, not {args.scan_enable}")
        for (port, edge), flops in sorted(clocks.items()):
            if port != clock:
                findings.append(f"{label} on {clock} mixes clocks: {counted(len(flops), 'flop')} on {port}, "
                                f"first {plain(flops[0])}")
            elif edge != "rising":
                findings.append(f"{label}: {counted(len(flops), 'flop')} on the falling edge of {port}, "
                                f"first {plain(flops[0])}")
        chain["clocks"] = {f"{port} {edge}": len(flops) for (port, edge), flops in clocks.items()}

    # Clock gates on the way
    for gate in sorted(gates_seen):
        role = design.role(gate)
        for pin in role["test"]:
            port, inverted, _, problem = design.source(design.pin_net(gate, pin) or "", False, enable_cache)
            if problem or port != args.scan_enable or inverted:
                reason = problem or f"comes from {'inverted ' if inverted else ''}{port}"
                findings.append(f"clock gate {plain(gate)}: {pin} {reason}, not {args.scan_enable}")
        if not role["test"]:
            findings.append(f"clock gate {plain(gate)}: no test enable pin")

    # Flops on no chain; only an unused spare may stay off
    loose = []
    plain_flops = []
    off_chain = []
    for name, (cell, _) in netlist.instances.items():
        role = design.roles.get(cell)
        if role is None or role["kind"] not in ("scan_flop", "flop") or name in on_chain:
            continue
        spare, reason = design.unused_spare(name)
        off_chain.append((plain(name), cell, spare, reason))
        if spare:
            continue
        if role["kind"] == "scan_flop":
            loose.append(name)
        else:
            plain_flops.append(name)
    if loose:
        findings.append(f"{counted(len(loose), 'scan flop')} on no chain, first {plain(loose[0])}")
    if plain_flops:
        findings.append(f"{counted(len(plain_flops), 'flop')} without scan input, first {plain(plain_flops[0])}")
    extra = [port for port in netlist.ports
             if re.fullmatch(rf"{re.escape(args.scan_out)}\[(\d+)\]", port)
             and int(port.split("[")[1][:-1]) >= len(args.clocks)]
    if extra:
        findings.append(f"{counted(len(extra), 'scan output')} beyond the {len(args.clocks)} chains, first {extra[0]}")

    return chains, findings, len(on_chain), off_chain


def compare_report(chains, path):
    """Findings where the flow's chain report differs from the trace."""
    try:
        with open(path, encoding="latin-1") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotCheck(f"{path}: {error.strerror}")
    listed = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CannotCheck(f"{path}:{number}: unparsed line '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        order = listed.setdefault(chain, [])
        if position != len(order):
            raise CannotCheck(f"{path}:{number}: position {position} out of order")
        order.append(plain(fields[2]))
    if not listed:
        raise CannotCheck(f"{path}: no chain listed")

    findings = []
    for index in sorted(set(listed) - {chain["index"] for chain in chains}):
        findings.append(f"chain {index}: in the report but not checked")
    for chain in chains:
        label = f"chain {chain['index']}"
        reported = listed.get(chain["index"])
        if reported is None:
            findings.append(f"{label}: missing from the report")
            continue
        chain["reported"] = len(reported)
        if chain["length"] is None:
            continue
        if len(reported) != chain["length"]:
            findings.append(f"{label}: {chain['length']} flops in the netlist, {len(reported)} in the report")
        for position, (traced, named) in enumerate(zip(chain["flops"], reported)):
            if traced != named:
                findings.append(f"{label}: stage {position} is {traced} in the netlist, {named} in the report")
                break
    return findings


# ============================================================================
# Stimulus
# ============================================================================

# Clock ports of the bench, in the order of its enable bits
BENCH_CLOCKS = ("clk", "ring_clk")


def stimulus(chains, args):
    """Phases of the shift: every clock, then each clock alone. A phase is
    long enough to flush the longest chain with margin."""
    known = [chain["length"] or 0 for chain in chains] + [chain.get("reported", 0) for chain in chains]
    longest = max(known + [1])
    flush = longest + args.margin
    ports = list(BENCH_CLOCKS)
    generator = random.Random(args.seed)

    walking = []
    for background in (0, 1):
        walking += [background] * 8 + [1 - background] + [background] * 8
    phases = [("all clocks", ports, len(walking) + 2 * flush)]
    phases += [(f"{port} alone", [port], flush) for port in ports]

    rows = []
    for name, running, length in phases:
        enables = [port in running for port in ports]
        for cycle in range(length):
            bits = []
            for chain in chains:
                if name == "all clocks" and cycle < len(walking):
                    bits.append(walking[cycle])
                else:
                    bits.append(generator.getrandbits(1))
            rows.append((name, enables, bits))
    return ports, rows


def stimulus_text(rows):
    return "".join("".join("1" if enable else "0" for enable in enables) + " " +
                   "".join(str(bit) for bit in reversed(bits)) + "\n"
                   for _, enables, bits in rows)


# ============================================================================
# Judgement
# ============================================================================

def follow(rows, observed, index, length, inverted, port_index):
    """Expected scan_out of a chain, cycle by cycle, and the first mismatch."""
    state = [None] * length
    checked = 0
    for cycle, (phase, enables, bits) in enumerate(rows):
        expected = state[-1] if length else bits[index]
        if expected is not None:
            expected ^= inverted
            seen = observed[cycle][index]
            if seen != str(expected):
                return checked, (cycle, phase, expected, seen)
            checked += 1
        if enables[port_index] and length:
            state = [bits[index]] + state[:-1]
    return checked, None


def best_delay(rows, observed, index, limit):
    """The scan input, delay and inversion that scan_out follows in the
    first phase, if any, trying the chain's own scan input first."""
    first = [row for row in rows if row[0] == rows[0][0]]
    sources = [index] + [other for other in range(len(first[0][2])) if other != index]
    for source in sources:
        for delay in range(0, min(limit, len(first) - 16)):
            for inverted in (0, 1):
                if all(observed[cycle][index] == str(first[cycle - delay][2][source] ^ inverted)
                       for cycle in range(delay, len(first))):
                    return source, delay, inverted
    return None


def describe(index, fit):
    source, delay, inverted = fit
    return f"follows scan_in[{source}] after {delay} cycles{', inverted' if inverted else ''}"


def judge(chains, ports, rows, observed_path):
    try:
        with open(observed_path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise CannotCheck(f"{observed_path}: {error.strerror}")
    count = len(chains)
    for number, line in enumerate(lines, 1):
        if not re.fullmatch(rf"[01xXzZ]{{{count}}}", line):
            raise CannotCheck(f"{observed_path}:{number}: unparsed line '{line}'")
    if len(lines) != len(rows):
        raise CannotCheck(f"{observed_path}: {len(lines)} cycles observed, {len(rows)} driven")
    observed = [line[::-1].lower() for line in lines]

    findings = []
    longest = max([chain["length"] or 0 for chain in chains] + [chain.get("reported", 0) for chain in chains])
    for chain in chains:
        index = chain["index"]
        label = f"chain {index}: scan_out[{index}]"
        if chain["length"] is None:
            fit = best_delay(rows, observed, index, longest + 64)
            if fit:
                findings.append(f"{label} {describe(index, fit)}, but the chain does not trace")
            else:
                findings.append(f"{label} follows no delay of any scan input")
            continue
        checked, mismatch = follow(rows, observed, index, chain["length"], chain["inverted"],
                                   ports.index(chain["clock"]))
        chain["checked"] = checked
        if not mismatch and checked != len(rows) - chain["length"]:
            findings.append(f"{label}: only {checked} of {len(rows) - chain['length']} cycles checked")
        if mismatch:
            cycle, phase, expected, seen = mismatch
            message = f"{label} is {seen} at cycle {cycle} ({phase}), {expected} expected"
            fit = best_delay(rows, observed, index, longest + 64)
            if fit and fit != (index, chain["length"], int(chain["inverted"])):
                message += f"; it {describe(index, fit)}"
            findings.append(message)
    return findings


# ============================================================================
# Main
# ============================================================================

def print_chains(chains):
    print(f"{'chain':>5}  {'clock':<9} {'flops':>6} {'report':>6} {'buffers':>7} "
          f"{'inverters':>9}  {'output':<12} first and last flop")
    for chain in chains:
        if chain["length"] is None:
            print(f"{chain['index']:>5}  {chain['clock']:<9} {'broken':>6} {chain.get('reported', '-'):>6}")
            continue
        polarity = "inverted" if chain["inverted"] else "true"
        print(f"{chain['index']:>5}  {chain['clock']:<9} {chain['length']:>6} {chain.get('reported', '-'):>6} "
              f"{chain['buffers']:>7} {chain['inverters']:>9}  {polarity:<12} "
              f"{chain['flops'][0] if chain['flops'] else '-'} .. {chain['flops'][-1] if chain['flops'] else '-'}")


def prepare(args):
    netlist = Netlist(args.netlist, args.top)
    wanted = {cell for cell, _ in netlist.instances.values()}
    cells = read_liberty(args.liberty, wanted)
    design = Design(netlist, cells)
    print(f"scan_shift: {args.netlist}: {len(netlist.instances)} instances, "
          f"{design.physical} without pins or Liberty")

    chains, findings, flops, off_chain = trace(design, args)
    findings += compare_report(chains, args.report)
    print_chains(chains)
    print(f"scan_shift: {flops} flops on {len(chains)} chains")
    spares = sum(1 for _, _, spare, _ in off_chain if spare)
    print(f"scan_shift: {counted(len(off_chain), 'flop')} off every chain, {spares} of them unused spares")
    for name, cell, spare, reason in sorted(off_chain):
        verdict = "left off as an unused spare" if spare else "must be on a chain"
        print(f"scan_shift: off every chain: {name} ({cell}), {verdict}: {reason}")

    ports, rows = stimulus(chains, args)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.txt"), "w") as handle:
        handle.write(stimulus_text(rows))
    with open(os.path.join(args.out, "trace.json"), "w") as handle:
        json.dump({"chains": chains, "findings": findings, "ports": ports, "spares": spares,
                   "seed": args.seed, "margin": args.margin, "clocks": args.clocks}, handle)
    print(f"scan_shift: {len(rows)} shift cycles written, clocks {' '.join(ports)}")
    return 0


def decide(args):
    path = os.path.join(args.out, "trace.json")
    try:
        with open(path) as handle:
            saved = json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotCheck(f"{path}: {error}")
    args.seed, args.margin, args.clocks = saved["seed"], saved["margin"], saved["clocks"]
    chains = saved["chains"]
    ports, rows = stimulus(chains, args)
    path = os.path.join(args.out, "stimulus.txt")
    try:
        with open(path) as handle:
            driven = handle.read()
    except OSError as error:
        raise CannotCheck(f"{path}: {error.strerror}")
    if driven != stimulus_text(rows):
        raise CannotCheck(f"{path}: not the stimulus of the trace")
    findings = saved["findings"] + judge(chains, ports, rows, os.path.join(args.out, "observed.txt"))

    for finding in findings:
        print(f"FAIL {finding}")
    checked = ", ".join(str(chain.get("checked", 0)) for chain in chains)
    print(f"scan_shift: {len(rows)} cycles, bits checked per chain: {checked}")
    if findings:
        print(f"scan_shift: FAIL, {counted(len(findings), 'finding')}")
        return 1
    if saved.get("spares"):
        print(f"scan_shift: {counted(saved['spares'], 'unused spare flop')} on no chain, as allowed")
    print(f"scan_shift: PASS, {len(chains)} chains shift exactly their traced length")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and judge a shift run.")
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="grd_engine")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--report")
    parser.add_argument("--clocks", nargs="+", default=[], help="clock port of each chain, in chain order")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.step == "prepare":
            for option in ("netlist", "report"):
                if not getattr(args, option):
                    raise CannotCheck(f"--{option} is missing")
            if not args.liberty or not args.clocks:
                raise CannotCheck("--liberty and --clocks need at least one value")
            for clock in args.clocks:
                if clock not in BENCH_CLOCKS:
                    raise CannotCheck(f"clock {clock} is not one of the bench's {' '.join(BENCH_CLOCKS)}")
            return prepare(args)
        return decide(args)
    except CannotCheck as error:
        print(f"ERROR scan_shift: {error}")
        print("scan_shift: FAIL, the check could not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())
