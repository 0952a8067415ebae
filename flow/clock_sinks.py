#!/usr/bin/env python3
# ============================================================================
# clock_sinks.py - clk registers by the clock net that drives them
# ============================================================================

import argparse
import re
import sys


class InputError(Exception):
    pass


def fail(message):
    print(f"clock_sinks: ERROR {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_[A-Z]+$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
FOLLOWED = re.compile(r"^(BUF|HB)")
MACRO_CLOCK = re.compile(r"^[rw]?clk$")


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """The one module of a flat netlist: its ports and the pin nets of each instance."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    stream = list(tokens(text, path))
    if stream.count("module") != 1:
        raise InputError(f"{path}: {stream.count('module')} modules, not one flat module")

    ports = set()
    instances = []
    aliases = []
    index = stream.index("module") + 1
    top = stream[index]
    index = stream.index(";", index) + 1

    def bit(at):
        """A net or bit of a net at a token index; returns (name, next index)."""
        name = stream[at]
        at += 1
        if at < len(stream) and stream[at] == "[":
            close = stream.index("]", at)
            name += "[" + "".join(stream[at + 1:close]) + "]"
            at = close + 1
        return name, at

    while index < len(stream):
        word = stream[index]
        if word == "endmodule":
            return {"top": top, "ports": ports, "instances": instances, "aliases": aliases}
        if word in ("input", "output", "inout", "wire"):
            end = stream.index(";", index)
            names = [token for token in stream[index + 1:end] if re.match(r"^[A-Za-z_]", token)]
            if word != "wire":
                ports.update(names)
            index = end + 1
            continue
        if word == "assign":
            left, at = bit(index + 1)
            if stream[at] != "=":
                raise InputError(f"{path}: cannot parse the assignment to {left}")
            right, at = bit(at + 1)
            if stream[at] != ";":
                raise InputError(f"{path}: the assignment to {left} is not one net")
            aliases.append((left, right))
            index = at + 1
            continue

        master, name = word, stream[index + 1]
        if stream[index + 2] != "(":
            raise InputError(f"{path}: cannot parse the statement that starts '{master} {name}'")
        at = index + 3
        pins = {}
        while stream[at] != ")":
            if stream[at] != "." or stream[at + 2] != "(":
                raise InputError(f"{path}: cannot parse a pin of {name}")
            pin = stream[at + 1]
            depth, start = 1, at + 3
            at = start
            while depth:
                depth += {"(": 1, ")": -1}.get(stream[at], 0)
                at += 1
            value = stream[start:at - 1]
            pins[pin] = bit(start)[0] if value and value[0] not in ("{",) and len(value) in (1, 4) else None
            if stream[at] == ",":
                at += 1
        if stream[at + 1] != ";":
            raise InputError(f"{path}: instance {name} is not closed by ';'")
        instances.append((master, name, pins))
        index = at + 2
    raise InputError(f"{path}: no endmodule")


# ============================================================================
# Clock nets
# ============================================================================

def classify(netlist, path, clock_port, gate_name):
    """Counts of registers and macro clock pins by the place of their clock."""
    root = {}
    for left, right in netlist["aliases"]:
        root[left] = root.get(right, right)

    def net(name):
        return root.get(name, name)

    if clock_port not in netlist["ports"]:
        raise InputError(f"{path}: no port {clock_port}")

    # Gates and buffers by the net that they drive
    driver = {}
    for master, name, pins in netlist["instances"]:
        cell = STANDARD_CELL.match(master)
        base = cell.group(1) if cell else master
        if base.startswith("ICG"):
            out = pins.get("GCLK")
        elif FOLLOWED.match(base):
            out = pins.get("Y")
        else:
            continue
        if out is None:
            raise InputError(f"{path}: {name} ({master}) drives no single net")
        driver[net(out)] = (base, name, pins)

    def source(clock_net, seen=()):
        """The port behind a clock net and the gates between them."""
        clock_net = net(clock_net)
        if clock_net in netlist["ports"]:
            return clock_net, []
        if clock_net not in driver:
            raise InputError(f"{path}: clock net {clock_net} has no port, gate or buffer as its driver")
        base, name, pins = driver[clock_net]
        if name in seen:
            raise InputError(f"{path}: a loop of clock cells through {name}")
        into = pins.get("CLK") if base.startswith("ICG") else pins.get("A")
        if into is None:
            raise InputError(f"{path}: {name} ({base}) takes no single clock net")
        port, chain = source(into, seen + (name,))
        return port, chain + ([name] if base.startswith("ICG") else [])

    def place(pin, name):
        if pin is None:
            raise InputError(f"{path}: a clock pin of {name} takes no single net")
        port, chain = source(pin)
        if port != clock_port:
            return f"{port} port"
        if not chain:
            return f"{clock_port} port net, no gate"
        if chain == [gate_name]:
            return "engine gate output, no gate of their own"
        if chain[0] == gate_name:
            return "behind a gate on the engine gate output"
        return f"behind a gate on the {clock_port} port net"

    counts = {}
    gates = {}
    has_gate = False
    for master, name, pins in netlist["instances"]:
        cell = STANDARD_CELL.match(master)
        base = cell.group(1) if cell else master
        if cell and base.startswith("ICG"):
            if name == gate_name:
                has_gate = True
            else:
                if pins.get("CLK") is None:
                    raise InputError(f"{path}: clock gate {name} takes no single clock net")
                port, chain = source(pins["CLK"])
                where = "engine gate output" if chain == [gate_name] else \
                    f"{port} port net" if not chain else "output of another gate"
                gates[where] = gates.get(where, 0) + 1
            continue
        if cell and FOLLOWED.match(base):
            continue
        if cell:
            if "CLK" not in pins:
                continue
            if not REGISTER.match(base):
                raise InputError(f"{path}: {name} ({master}) has a CLK pin and is neither a register nor a clock gate")
            sinks = [("registers", pins["CLK"])]
        else:
            sinks = [("macro clock pins", pins[pin]) for pin in pins if MACRO_CLOCK.match(pin)]
            if not sinks:
                raise InputError(f"{path}: macro {name} ({master}) has no clock pin")
        for kind, pin in sinks:
            key = place(pin, name)
            counts.setdefault(key, {"registers": 0, "macro clock pins": 0})[kind] += 1
    return counts, gates, has_gate


# ============================================================================
# Report
# ============================================================================

ROWS = ["{port} port net, no gate", "engine gate output, no gate of their own",
        "behind a gate on the {port} port net", "behind a gate on the engine gate output"]


def main():
    parser = argparse.ArgumentParser(description="Registers and macro clock pins by the clock net that drives them.")
    parser.add_argument("--netlist", action="append", default=[], metavar="LABEL=FILE")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--gate", required=True, help="instance name of the engine gate")
    args = parser.parse_args()
    if not args.netlist:
        fail("no --netlist given")

    results = []
    for item in args.netlist:
        if "=" not in item:
            fail(f"--netlist {item} is not LABEL=FILE")
        label, path = item.split("=", 1)
        try:
            netlist = read_netlist(path)
            counts, gates, has_gate = classify(netlist, path, args.clock, args.gate)
        except InputError as error:
            fail(str(error))
        if not counts:
            fail(f"{path}: no register or macro clock pin")
        results.append((label, path, counts, gates, has_gate))

    rows = [row.format(port=args.clock) for row in ROWS]
    others = sorted({key for _, _, counts, _, _ in results for key in counts} - set(rows))
    width = max(len(row) for row in rows + others)
    labels = [label for label, *_ in results]

    print(f"Registers and macro clock pins by the clock net that drives them ({args.clock}; "
          f"the engine gate is {args.gate})")
    for label, path, counts, gates, has_gate in results:
        gate_text = "holds the engine gate" if has_gate else "has no engine gate"
        print(f"  {label}: {path}, {gate_text}")
    print()
    print(f"  {'clock net':<{width}} " + " ".join(f"{label + ' regs':>10} {label + ' macros':>10}" for label in labels))
    for row in rows + others:
        values = []
        for _, _, counts, _, _ in results:
            entry = counts.get(row, {"registers": 0, "macro clock pins": 0})
            values.append(f"{entry['registers']:>10} {entry['macro clock pins']:>10}")
        print(f"  {row:<{width}} " + " ".join(values))
    ungated = [sum(counts.get(row, {"registers": 0})["registers"] for row in rows[:2])
               for _, _, counts, _, _ in results]
    print(f"  {'registers with no gate of their own':<{width}} "
          + " ".join(f"{value:>10} {'':>10}" for value in ungated))
    print()
    print("Clock gates other than the engine gate, by the net that clocks them:")
    for label, path, counts, gates, has_gate in results:
        text = ", ".join(f"{count} on the {where}" for where, count in sorted(gates.items())) or "none"
        print(f"  {label}: {text}")


if __name__ == "__main__":
    main()
