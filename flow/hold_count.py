#!/usr/bin/env python3
"""Count the hold buffers in front of each macro input of a routed layout.

Reads a final DEF and the macros' LEF views. For every macro input that a
logic cell drives (not a clock pin, a tie cell or a clock gate), it walks back
through the chain of hold buffers (the kit's HB cells, which only the hold
repair may use) and counts them. It writes a table by macro and a summary by
macro master: inputs, hold buffers, mean and largest count an input.
Exits 1 when the DEF has no macro or no counted input.
"""

import argparse
import re
import sys
from collections import defaultdict


def read_lef_pins(paths):
    """Direction and use of each pin of each macro, from LEF files."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    pins[macro][pin] = {"dir": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    pins[macro][pin]["dir"] = words[1]
                elif words[0] == "USE" and pin:
                    pins[macro][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def read_def(path):
    """Masters of the components and the pins of each net."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                masters[words[1]] = words[2]
            else:
                body = text.split(" + ")[0]
                nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    masters, nets = read_def(args.def_file)
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def driver(net):
        """The cell pin that drives a net (a cell output), or None."""
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            master = masters.get(inst, "")
            if master in lef_pins:
                if lef_pins[master].get(pin, {}).get("dir") == "OUTPUT":
                    return (inst, pin)
            elif pin in ("Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"):
                return (inst, pin)
        return None

    rows = []
    by_master = defaultdict(lambda: [0, 0, 0])
    for inst, master in sorted(masters.items()):
        if master not in lef_pins:
            continue
        for pin, info in sorted(lef_pins[master].items()):
            if info["dir"] != "INPUT" or info["use"] not in ("SIGNAL",):
                continue
            net = net_of.get((inst, pin))
            if net is None:
                continue
            count = 0
            while True:
                source = driver(net)
                if source is None or source[0] == "PIN":
                    break
                cell = masters.get(source[0], "")
                if cell.startswith("HB"):
                    count += 1
                    net = net_of.get((source[0], "A"))
                    if net is None:
                        break
                    continue
                break
            if source is None:
                continue
            first = masters.get(source[0], "") if source[0] != "PIN" else "PIN"
            if first.startswith("TIE") or first.startswith("ICG"):
                continue
            rows.append((inst, master, pin, count))
            entry = by_master[master]
            entry[0] += 1
            entry[1] += count
            entry[2] = max(entry[2], count)

    if not rows:
        print("hold_count: no macro input driven by logic in " + args.def_file)
        return 1
    per_macro = defaultdict(lambda: [0, 0, 0])
    for inst, master, pin, count in rows:
        entry = per_macro[(master, inst)]
        entry[0] += 1
        entry[1] += count
        entry[2] = max(entry[2], count)
    with open(args.out, "w") as out:
        out.write("# Hold buffers in front of each macro input driven by logic, from %s\n" % args.def_file)
        out.write("# Generated by flow/hold_count.py\n")
        out.write("macro\tmaster\tinputs\thold_buffers\tmean\tlargest\n")
        for (master, inst), (inputs, total, largest) in sorted(per_macro.items()):
            out.write("%s\t%s\t%d\t%d\t%.2f\t%d\n" % (inst, master, inputs, total, total / inputs, largest))
        out.write("# by master\n")
        for master, (inputs, total, largest) in sorted(by_master.items()):
            out.write("%s\t%s\t%d\t%d\t%.2f\t%d\n" % ("all", master, inputs, total, total / inputs, largest))
    for master, (inputs, total, largest) in sorted(by_master.items()):
        print("hold_count: %-20s %5d inputs, %5d hold buffers, %.2f an input, at most %d"
              % (master, inputs, total, total / inputs, largest))
    return 0


if __name__ == "__main__":
    sys.exit(main())
