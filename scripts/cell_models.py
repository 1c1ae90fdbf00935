#!/usr/bin/env python3
import argparse
import os
import re
import sys

from netlist_cells import CELL_NAME, PHYSICAL_CLASSES, lef_classes, netlist_instances

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.MULTILINE | re.DOTALL)


def read_kit(folder):
    modules = {}
    primitives = {}
    for name in sorted(os.listdir(folder)):
        # the folder also holds reduced flip-flops for other simulators; only the full cell files are read
        if not (name.startswith("asap7sc7p5t_") and name.endswith(".v")):
            continue
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            if match.group(1) == "primitive":
                primitives[match.group(2)] = match.group(0)
            else:
                modules[match.group(2)] = match.group(0)
    return modules, primitives


def main():
    parser = argparse.ArgumentParser(description="collects simulation models for the cells of a netlist")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro views, for the cell classes")
    parser.add_argument("--models", action="append", default=[], help="macro models supplied elsewhere")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    modules, primitives = read_kit(args.kit)
    if not modules:
        print(f"cell_models: no cell models in {args.kit}", file=sys.stderr)
        return 1
    classes = lef_classes(args.lef)
    supplied = set()
    for path in args.models:
        with open(path) as handle:
            supplied.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))

    masters = sorted({master for _, master in netlist_instances(args.netlist)})
    texts = []
    missing = []
    for master in masters:
        if master in supplied:
            continue
        if classes.get(master, "").startswith(PHYSICAL_CLASSES):
            texts.append(f"module {master} ();\nendmodule")
            continue
        if master in modules:
            texts.append(modules[master])
            continue
        # the threshold flavours share the function of the regular one
        match = CELL_NAME.match(master)
        regular = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if regular in modules:
            texts.append(re.sub(rf"\b{regular}\b", master, modules[regular], count=1))
            continue
        missing.append(master)
    if missing:
        print(f"cell_models: no model for {', '.join(missing)}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        handle.write("\n\n".join(list(primitives.values()) + texts) + "\n")
    print(f"cell_models: {len(texts)} cell models for {len(masters)} masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
