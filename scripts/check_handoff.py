#!/usr/bin/env python3
"""Verdicts of the hand-off read-back checks, from the logs and tables of the sessions that read the views."""
import argparse
import re
import sys

from spare_list import check_listed_spares, def_connectivity, lef_pins, read_def_nets, read_usage

MESSAGE = re.compile(r"^\[(WARNING|ERROR)\s+\S+\]|^Error:")


def fail(name, reasons):
    for reason in reasons:
        print(f"handoff-check {name}: FAIL {reason}")
    sys.exit(1)


def read(path, name):
    try:
        return open(path, errors="replace").read().splitlines()
    except OSError as error:
        fail(name, [f"cannot read {path}: {error.strerror}"])


# messages between the markers that a session prints around each read of a view
def read_messages(lines):
    found = []
    inside = False
    for line in lines:
        if line.startswith("handoff: read begin"):
            inside = True
        elif line.startswith("handoff: read end"):
            inside = False
        elif inside and MESSAGE.search(line):
            found.append(line.strip())
    return found


def check_log(args):
    reasons = []
    for path in args.log:
        lines = read(path, args.name)
        reasons += [f"{path}: {line}" for line in lines if line.startswith("FAIL")]
        if args.quiet_reads:
            reasons += [f"{path}: {line}" for line in read_messages(lines)]
        if not any(line.startswith("handoff-check: PASS") for line in lines):
            reasons.append(f"{path} does not end in a pass")
    if reasons:
        fail(args.name, reasons)
    print(f"handoff-check {args.name}: PASS ({len(args.log)} sessions)")


def check_gds(args):
    import klayout.db as db

    size = None
    for line in read(args.lef, "gds"):
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
    if size is None:
        fail("gds", [f"no SIZE in {args.lef}"])
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail("gds", [f"cannot read {args.gds}: {error}"])
    tops = [cell.name for cell in layout.top_cells()]
    reasons = []
    if tops != [args.top]:
        reasons.append(f"top cells {tops}, not {args.top} alone")
    else:
        top = layout.cell(args.top)
        box = top.dbbox()
        if abs(box.width() - size[0]) > 0.5 or abs(box.height() - size[1]) > 0.5:
            reasons.append(f"{args.top} spans {box.width():.2f} x {box.height():.2f} um, the abstract {size[0]} x {size[1]}")
        if top.child_instances() == 0:
            reasons.append(f"{args.top} has no instances")
        for index in top.called_cells():
            cell = layout.cell(index)
            if re.fullmatch(args.allow_empty, cell.name):
                continue
            if cell.is_ghost_cell():
                reasons.append(f"{cell.name} is placed but not defined")
            elif cell.is_empty():
                reasons.append(f"{cell.name} is empty")
    if reasons:
        fail("gds", reasons)
    print(f"handoff-check gds: PASS {args.top} {box.width():.2f} x {box.height():.2f} um, "
          f"{top.child_instances()} instances, {layout.cells()} cells")


def port_slacks(path, name="timing"):
    slacks = {}
    for line in read(path, name):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(name, [f"{path}: unparsed line {line!r}"])
        slacks[fields[0]] = fields[1:]
    if not slacks:
        fail(name, [f"{path} holds no ports"])
    return slacks


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def check_ports(args):
    if not (len(args.corner) == len(args.flat) == len(args.block) == len(args.checks) == len(args.limit)):
        fail("timing", ["each corner needs both tables, its checks and its limit"])
    reasons = []
    groups = {}
    for corner, flat_path, block_path, checks, limit in zip(args.corner, args.flat, args.block, args.checks,
                                                            args.limit):
        flat = port_slacks(flat_path)
        block = port_slacks(block_path)
        reasons += [f"{corner}: {port} is timed flat only" for port in flat if port not in block]
        reasons += [f"{corner}: {port} is timed in the parent only" for port in block if port not in flat]
        for port in sorted(set(flat) & set(block)):
            for index, side in enumerate(("setup", "hold")):
                if side not in checks.split(","):
                    continue
                values = (flat[port][index], block[port][index])
                if "none" in values:
                    if values[0] != values[1]:
                        reasons.append(f"{corner} {port} {side}: flat {values[0]}, abstract {values[1]}")
                    continue
                flat_slack, block_slack = map(float, values)
                difference = block_slack - flat_slack
                if abs(difference) > limit:
                    reasons.append(f"{corner} {port} {side}: flat {flat_slack:.2f} ps, abstract {block_slack:.2f} ps")
                entry = groups.setdefault((corner, group_of(port), side), [0, None, None, 0.0])
                entry[0] += 1
                entry[1] = flat_slack if entry[1] is None else min(entry[1], flat_slack)
                entry[2] = block_slack if entry[2] is None else min(entry[2], block_slack)
                entry[3] = max(entry[3], difference, key=abs)
        if not any(key[0] == corner for key in groups):
            reasons.append(f"{corner}: no port has a timed path on both sides")
    rows = ["| Corner | Ports | Check | Count | Flat worst (ps) | Abstract worst (ps) | Largest difference (ps) |",
            "|---|---|---|---|---|---|---|"]
    for (corner, group, side), (count, flat_worst, block_worst, largest) in groups.items():
        rows.append(f"| {corner} | {group} | {side} | {count} | {flat_worst:.2f} | {block_worst:.2f} | {largest:.2f} |")
    with open(args.table, "w") as out:
        out.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    if reasons:
        fail("timing", reasons)
    limits = ", ".join(f"{corner} {checks.replace(',', ' and ')} within {limit} ps"
                       for corner, checks, limit in zip(args.corner, args.checks, args.limit))
    print(f"handoff-check timing: PASS every port, {limits}, table in {args.table}")


def slack_figures(lines):
    return [line for line in lines if line.startswith("figures:")]


def check_sdc(args):
    files = (args.mode, args.sdc, args.standalone, args.project, args.standalone_ports, args.project_ports)
    if len(set(map(len, files))) != 1:
        fail("sdc", ["each mode needs its file, both logs and both port tables"])
    reasons = []
    for mode, sdc, standalone, project, standalone_ports, project_ports in zip(*files):
        for number, line in enumerate(read(sdc, "sdc"), 1):
            if re.match(r"\s*(source|read_sdc|include)\b", line) or re.search(r"at_mean_arrival|\$::?env|/opt/", line):
                reasons.append(f"{sdc}:{number} reaches outside the file: {line.strip()}")
        standalone_lines = read(standalone, "sdc")
        reasons += [f"{mode}: {line}" for line in read_messages(standalone_lines)]
        ours, theirs = slack_figures(standalone_lines), slack_figures(read(project, "sdc"))
        if len(ours) != 2 or len(theirs) != 2:
            reasons.append(f"{mode}: slack figures missing ({len(ours)} standalone, {len(theirs)} project)")
        elif ours != theirs:
            reasons.append(f"{mode}: standalone {ours} against project {theirs}")
        our_ports, their_ports = port_slacks(standalone_ports, "sdc"), port_slacks(project_ports, "sdc")
        differing = [f"{port} setup/hold {'/'.join(our_ports.get(port, ['-']))}, project "
                     f"{'/'.join(their_ports.get(port, ['-']))} ps"
                     for port in sorted(set(our_ports) | set(their_ports)) if our_ports.get(port) != their_ports.get(port)]
        if differing:
            reasons.append(f"{mode}: port slack differs ({len(differing)} of {len(their_ports)}): "
                           + "; ".join(differing[:5]))
        if ours == theirs and not differing:
            print(f"{mode}: " + "; ".join(line[len("figures: "):] for line in ours) + f"; {len(our_ports)} ports alike")
    if reasons:
        fail("sdc", reasons)
    print(f"handoff-check sdc: PASS {len(args.mode)} modes read clean with the project's slacks")


SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+)\d+$")
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MYR90": "FW", "MXR90": "FE"}


# the spare list against the components of the layout's DEF, row by row and spare by spare; a list of a metal
# change also gives each used spare's nets, which are held against the DEF's with the rules of every free spare
def check_spares(args):
    reasons = []
    lines = read(args.list, "spares")
    header = "instance,function,cell,flavour,cluster,x_um,y_um,orientation" + (",release,connections" if args.used else "")
    if not lines or lines[0] != header:
        fail("spares", [f"{args.list} does not start with the header {header}"])
    listed = {}
    usage = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != header.count(",") + 1:
            reasons.append(f"line {number} has {len(fields)} fields: {line}")
            continue
        name, function, cell, flavour, cluster, x, y, orient = fields[:8]
        if args.used:
            try:
                usage[name] = {"cell": cell, "release": fields[8],
                               "connections": read_usage(name, fields[8], fields[9])}
            except ValueError as error:
                reasons.append(f"line {number}: {error}")
        match = SPARE_NAME.match(name)
        if not match or match.group(1) != cluster or match.group(2) != function:
            reasons.append(f"line {number}: {name} does not name cluster {cluster} and function {function}")
        if not cell.endswith(f"_ASAP7_75t_{flavour}"):
            reasons.append(f"line {number}: {cell} is not of flavour {flavour}")
        if name in listed:
            reasons.append(f"line {number}: {name} is listed twice")
        try:
            listed[name] = (cell, round(float(x) * 1000), round(float(y) * 1000), DEF_ORIENT.get(orient, orient))
        except ValueError:
            reasons.append(f"line {number}: location {x} {y} is not a number")
    units = None
    placed = {}
    masters = {}
    inside = False
    pending = ""
    for line in read(args.def_file, "spares"):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            entry, pending = pending.split(), ""
            if len(entry) < 3 or entry[0] != "-":
                reasons.append(f"component line not read: {' '.join(entry)}")
                continue
            masters[entry[1]] = entry[2]
            if not entry[1].startswith("spare_"):
                continue
            found = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(entry))
            if not found:
                reasons.append(f"{entry[1]} is not placed in the layout")
                continue
            placed[entry[1]] = (entry[2], int(found.group(2)), int(found.group(3)), found.group(4))
    if units != 1000:
        reasons.append(f"the layout's DEF gives {units} units a micron, not 1000")
    if not placed:
        reasons.append("the layout has no spare cells")
    for name in sorted(set(listed) - set(placed)):
        reasons.append(f"{name} is listed but not in the layout")
    for name in sorted(set(placed) - set(listed)):
        reasons.append(f"{name} is in the layout but not listed")
    for name in sorted(set(listed) & set(placed)):
        if listed[name] != placed[name]:
            reasons.append(f"{name} is listed as {' '.join(map(str, listed[name]))}, in the layout {' '.join(map(str, placed[name]))}")
    used = free = []
    if args.used and not reasons:
        pins = lef_pins(args.lef)
        try:
            nets = read_def_nets(args.def_file, set(placed))
        except (OSError, ValueError) as error:
            fail("spares", [str(error)])
        layout, sources, others = def_connectivity(nets, masters, pins)
        used, free, problems = check_listed_spares(usage, layout, pins, sources, others)
        reasons += problems
    if reasons:
        fail("spares", reasons[:20] + ([f"and {len(reasons) - 20} more"] if len(reasons) > 20 else []))
    clusters = {SPARE_NAME.match(name).group(1) for name in listed}
    counts = f", {len(used)} used on their listed nets, {len(free)} free tied and open" if args.used else ""
    print(f"handoff-check spares: PASS {len(listed)} spare cells of {len(clusters)} clusters listed as placed{counts}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    log = commands.add_parser("log")
    log.add_argument("--name", required=True)
    log.add_argument("--log", action="append", required=True)
    log.add_argument("--quiet-reads", action="store_true")
    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lef", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--allow-empty", default="", help="cells that may be empty or undefined, as a pattern")
    ports = commands.add_parser("ports")
    for option in ("--corner", "--flat", "--block", "--checks"):
        ports.add_argument(option, action="append", required=True)
    ports.add_argument("--limit", type=float, action="append", required=True)
    ports.add_argument("--table", required=True)
    sdc = commands.add_parser("sdc")
    for option in ("--mode", "--sdc", "--standalone", "--project", "--standalone-ports", "--project-ports"):
        sdc.add_argument(option, action="append", required=True)
    spares = commands.add_parser("spares")
    spares.add_argument("--list", required=True)
    spares.add_argument("--def", dest="def_file", required=True)
    spares.add_argument("--used", action="store_true", help="the list has the release and connections columns")
    spares.add_argument("--lef", action="append", default=[], help="cell views, for the pin directions")
    args = parser.parse_args()
    {"log": check_log, "gds": check_gds, "ports": check_ports, "sdc": check_sdc, "spares": check_spares}[args.command](args)


if __name__ == "__main__":
    main()
