#!/usr/bin/env python3
"""Fan-in cones of new and changed registers in a synthesized netlist, written as Tcl data for the layout's ECO stage."""

import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DLL|DHL)")
TIE = re.compile(r"^TIE(LO|HI)")
GENERATED = re.compile(r"^_\d+_$")


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"{path}: no module")
    body = module.group(2)
    inputs = set()
    outputs = set()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in [n.strip() for n in names.split(",")]:
            bits = [name]
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            (inputs if direction == "input" else outputs).update(bits)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"{path}: assign statements are not handled")
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("wire", "input", "output", "module"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            connections[pin] = net
        cells[name] = (master, connections)
    return inputs, outputs, cells


def drivers_of(cells):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                if net in driver:
                    sys.exit(f"net {net} has two drivers")
                driver[net] = (name, pin)
    return driver


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--old", required=True, help="synthesized netlist of the released design")
    parser.add_argument("--changed", action="append", default=[], help="released registers whose logic changed")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inputs, _, cells = read_netlist(args.netlist)
    _, _, old_cells = read_netlist(args.old)
    driver = drivers_of(cells)

    registers = {n for n, (m, _) in cells.items() if REGISTER.match(m)}
    old_registers = {n for n, (m, _) in old_cells.items() if REGISTER.match(m)}
    new_registers = sorted(registers - old_registers)
    gone = sorted(old_registers - registers)
    if gone:
        sys.exit(f"registers of the released design are missing: {', '.join(gone[:10])}")
    changed = sorted(n for n in registers & old_registers if any(fnmatch.fnmatchcase(n, p) for p in args.changed))
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(n, pattern) for n in registers):
            sys.exit(f"--changed {pattern} matches no register")

    # walk back from each target's data pin to registers, ports and constants
    copied = {}
    boundary = {}
    stack = [cells[name][1]["D"] for name in new_registers + changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            boundary[net] = ("port", net, "")
            continue
        if net not in driver:
            sys.exit(f"net {net} has no driver")
        name, pin = driver[net]
        master, pins = cells[name]
        if REGISTER.match(master):
            if name not in new_registers:
                boundary[net] = ("cell", name, pin)
            continue
        # an instantiated cell of the released design, a reset bypass say, is used where it stands
        if name in old_cells and old_cells[name][0] == master and not GENERATED.match(name):
            boundary[net] = ("cell", name, pin)
            continue
        if LATCH.match(master) or master.startswith("ICG") or master.startswith("fakeram"):
            sys.exit(f"cone reaches {master} {name}")
        copied[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUT_PINS:
                stack.append(input_net)

    def net_name(net):
        return args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net)

    def clock_of(name):
        clock = cells[name][1]["CLK"]
        if clock not in inputs:
            sys.exit(f"register {name} is clocked by {clock}, not by a port")
        return clock

    ties = sum(1 for m, _ in copied.values() if TIE.match(m))
    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.netlist}\n")
        out.write("set eco_new_registers {\n")
        for name in new_registers:
            master, pins = cells[name]
            out.write(f"  {{{tcl_word(name)} {master} {tcl_word(net_name(pins['D']))} "
                      f"{tcl_word(net_name(pins['QN']))} {clock_of(name)}}}\n")
        out.write("}\nset eco_changed_registers {\n")
        for name in changed:
            out.write(f"  {{{tcl_word(name)} {tcl_word(net_name(cells[name][1]['D']))}}}\n")
        out.write("}\nset eco_cells {\n")
        for name in sorted(copied):
            master, pins = copied[name]
            connections = " ".join(f"{pin} {tcl_word(net_name(net))}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(args.prefix + re.sub(r'[^A-Za-z0-9_]', '_', name))} {master} {{{connections}}}}}\n")
        out.write("}\nset eco_boundary {\n")
        for net in sorted(boundary):
            kind, source, pin = boundary[net]
            out.write(f"  {{{tcl_word(net_name(net))} {kind} {tcl_word(source)} {pin}}}\n")
        out.write("}\n")
    print(f"eco: {len(new_registers)} new registers, {len(changed)} changed, {len(copied)} cells in their cones "
          f"({ties} ties), {len(boundary)} cone inputs")


if __name__ == "__main__":
    main()
