#!/usr/bin/env python3
import argparse
import re
import sys

# gates of equal pins and other function
PARTNERS = {
    "AND2x2": "OR2x2",
    "OR2x2": "AND2x2",
    "NAND2xp5": "NOR2xp33",
    "NOR2xp33": "NAND2xp5",
    "XOR2xp5": "XNOR2xp5",
    "XNOR2xp5": "XOR2xp5",
    "AND3x1": "OR3x1",
    "OR3x1": "AND3x1",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    pattern = re.compile(r"^(\s*)(" + "|".join(PARTNERS) + r")(_ASAP7_75t_[A-Z]+)(\s+)(\S+)", re.MULTILINE)
    match = pattern.search(text)
    if not match:
        sys.exit("alter_netlist: no gate to change")
    indent, gate, suffix, space, instance = match.groups()
    changed = indent + PARTNERS[gate] + suffix + space + instance
    print(f"alter_netlist: {instance} {gate}{suffix} -> {PARTNERS[gate]}{suffix}")

    with open(args.output, "w") as target:
        target.write(text[:match.start()] + changed + text[match.end():])


if __name__ == "__main__":
    main()
