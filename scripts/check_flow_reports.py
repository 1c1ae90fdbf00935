#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

REPORT_SUFFIXES = {".log", ".rpt", ".txt"}

SLACK = re.compile(r"^\s*(worst slack|wns|tns)(?:\s+(max|min))?\s+(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*$")
FIGURE_SLACK = re.compile(r"\b(setup|hold)_wns_ps\s+(-?\d+(?:\.\d*)?)")
UNCONSTRAINED = re.compile(r"There (?:is|are) (\d+) unconstrained endpoints?")
UNREAD_INPUT = re.compile(r"^unread input: (\S+)$")
LISTED_ENDPOINT = re.compile(r"^  (\S+)$")
UNMATCHED = [
    re.compile(r"\[(?:WARNING|ERROR) STA-\d+\] .*\bnot found\b"),
    re.compile(r"\[(?:WARNING|ERROR) STA-\d+\] .*does nothing"),
    re.compile(r"^Warning: .* line \d+, .*\bnot found\b"),
]
SUPPLY_MESSAGE = re.compile(r"\[(?:WARNING|ERROR) (?:PSM|PDN)-\d+\] .*(?:unconnected|not connected|connectivity|floating)", re.IGNORECASE)
ROUTER_VIOLATIONS = re.compile(r"Number of violations\s*=\s*(\d+)")
DRC_ENTRY = re.compile(r"^\s*violation type:")


class Findings:
    def __init__(self):
        self.items = {}

    def add(self, key, text):
        self.items.setdefault(key, []).append(text)


# lef views: size, block or not, supply pins
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "block": False, "supply": set()}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1].rstrip(";") == "BLOCK"
                elif words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                    masters[name]["supply"].add(pin)
    return masters


def def_statements(path):
    section = None
    statement = []
    with open(path, errors="replace") as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and len(words) >= 2:
                    section = words[0]
                elif words[0] in ("UNITS", "DIEAREA"):
                    yield words[0], words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            for word in words:
                if word == ";":
                    yield section, statement
                    statement = []
                else:
                    statement.append(word)


def connections(words):
    found = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        found.append(words[index + 1:end])
        index = end + 1
    return found


def check_layout(def_path, masters, findings):
    units = 1000.0
    die = None
    macros = []
    cells = []
    wildcard = {}
    named = {}
    nets = 0
    routed = 0
    unrouted = []

    for section, words in def_statements(def_path):
        if section == "UNITS":
            units = float(words[3])
            continue
        if section == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            continue

        if not words or words[0] != "-":
            continue

        if section == "COMPONENTS":
            name, master = words[1], words[2]
            view = masters.get(master)
            if view is None:
                findings.add("flow_unknown_master", f"{name}: master {master} has no LEF view")
                continue
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
            box = None
            if status != "UNPLACED":
                at = words.index(status)
                x, y, orientation = float(words[at + 2]), float(words[at + 3]), words[at + 5]
                width, height = (dimension * units for dimension in view["size"])
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = (x, y, x + width, y + height)
            record = (name, master, status, box)
            (macros if view["block"] else cells).append(record)

        elif section == "SPECIALNETS":
            for pair in connections(words):
                if len(pair) == 2:
                    target = wildcard if pair[0] == "*" else named
                    target.setdefault(pair[1] if pair[0] == "*" else (pair[0], pair[1]), words[1])

        elif section == "NETS":
            pins = len(connections(words))
            if pins < 2:
                continue
            nets += 1
            if "ROUTED" in words or "FIXED" in words or "COVER" in words:
                routed += 1
            else:
                unrouted.append(words[1])

    if die is None:
        findings.add("flow_macro_illegal", f"{def_path}: no DIEAREA")
        return

    # macros: placed, inside the die, over nothing else
    placed_macros = []
    for name, master, status, box in macros:
        if box is None:
            findings.add("flow_macro_illegal", f"{name} ({master}) is not placed")
            continue
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            findings.add("flow_macro_illegal", f"{name} ({master}) reaches outside the die")
        placed_macros.append((name, box))
    for index, (name, box) in enumerate(placed_macros):
        for other, other_box in placed_macros[index + 1:]:
            if overlap(box, other_box):
                findings.add("flow_macro_illegal", f"{name} overlaps {other}")
    for name, master, status, box in cells:
        if box is None:
            continue
        for macro, macro_box in placed_macros:
            if overlap(box, macro_box):
                findings.add("flow_macro_illegal", f"{macro} overlaps cell {name} ({master})")

    # supply pins of every instance on a special net
    for name, master, status, box in macros + cells:
        for pin in sorted(masters[master]["supply"]):
            if pin not in wildcard and (name, pin) not in named:
                findings.add("flow_supply_unconnected", f"{name} ({master}) pin {pin} is on no supply net")

    # wires are judged once the router has been at work
    if routed:
        for net in unrouted:
            findings.add("flow_unrouted_net", f"net {net} has no wires")
    print(f"layout: {len(macros)} macros, {len(cells)} other instances, {routed} of {nets} nets routed")


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_reports(stage_dirs, findings):
    setup = None
    hold = None
    for stage_dir in stage_dirs:
        stage_setup = []
        stage_hold = []
        files = sorted(path for path in stage_dir.rglob("*") if path.suffix in REPORT_SUFFIXES and path.is_file())
        for path in files:
            with open(path, errors="replace") as report:
                lines = report.readlines()
            unread = {match.group(1) for match in map(UNREAD_INPUT.match, lines) if match}
            listing = False
            for number, line in enumerate(lines, 1):
                place = f"{path}:{number}"
                # an unconstrained endpoint counts unless it is an input that nothing reads
                endpoint = LISTED_ENDPOINT.match(line) if listing else None
                listing = bool(endpoint) or bool(UNCONSTRAINED.search(line))
                if endpoint and endpoint.group(1) not in unread:
                    findings.add("flow_unconstrained", f"{place}: {endpoint.group(1)}")
                match = SLACK.match(line)
                if match:
                    value = float(match.group(3))
                    (stage_hold if match.group(2) == "min" else stage_setup).append((value, place, line.strip()))
                for kind, value in FIGURE_SLACK.findall(line):
                    (stage_hold if kind == "hold" else stage_setup).append((float(value), place, line.strip()))
                match = UNCONSTRAINED.search(line)
                if match and not unread and int(match.group(1)) > 0:
                    findings.add("flow_unconstrained", f"{place}: {line.strip()}")
                if any(pattern.search(line) for pattern in UNMATCHED):
                    findings.add("flow_unmatched_constraint", f"{place}: {line.strip()}")
                if SUPPLY_MESSAGE.search(line):
                    findings.add("flow_supply_unconnected", f"{place}: {line.strip()}")
                match = ROUTER_VIOLATIONS.search(line)
                if match and int(match.group(1)) > 0:
                    findings.add("flow_route_drc", f"{place}: {line.strip()}")
                if "drc" in path.name.lower() and DRC_ENTRY.match(line):
                    findings.add("flow_route_drc", f"{place}: {line.strip()}")
        # slack counts from the last stage that reports it
        if stage_setup:
            setup = stage_setup
        if stage_hold:
            hold = stage_hold

    if setup is None:
        findings.add("flow_setup_slack", "no setup slack figure in the flow's reports")
    for figures, key in ((setup or [], "flow_setup_slack"), (hold or [], "flow_hold_slack")):
        for value, place, line in figures:
            if value < 0:
                findings.add(key, f"{place}: {line}")


def read_pending(path, name=None):
    # the released design's rows have no design name; another design's rows start with its name
    keys = []
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if name is None and ":" not in words[0]:
                keys.append(words[0])
            elif name is not None and words[0].startswith(f"{name}:flow_"):
                keys.append(words[0][len(name) + 1:])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--stages", required=True, help="stages in flow order")
    parser.add_argument("--last", required=True, help="last stage that was run")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--name", help="design name of the pending rows, for a design other than the released one")
    args = parser.parse_args()

    stages = args.stages.split()
    if args.last not in stages:
        sys.exit(f"check_flow_reports: stage {args.last} is not among {args.stages}")
    stages = stages[:stages.index(args.last) + 1]
    stage_dirs = [Path(args.build) / stage for stage in stages]
    missing = [str(path) for path in stage_dirs if not path.is_dir()]
    if missing:
        print(f"check_flow_reports: no reports in {', '.join(missing)}")
        return 1
    def_path = Path(args.build) / args.last / f"{args.design}.def"
    if not def_path.is_file():
        print(f"check_flow_reports: {def_path} is missing")
        return 1
    if not args.lef:
        print("check_flow_reports: no LEF given")
        return 1

    findings = Findings()
    check_reports(stage_dirs, findings)
    check_layout(def_path, read_lefs(args.lef), findings)

    pending = read_pending(args.pending, args.name)
    failing = 0
    for key in sorted(findings.items):
        texts = findings.items[key]
        listed = any(fnmatch.fnmatchcase(key, row) for row in pending)
        state = "pending" if listed else "FAIL"
        if not listed:
            failing += 1
        print(f"{state} {key}: {len(texts)}")
        for text in texts[:10]:
            print(f"  {text}")
        if len(texts) > 10:
            print(f"  and {len(texts) - 10} more")
    for row in pending:
        if row.startswith("flow_") and not any(fnmatch.fnmatchcase(key, row) for key in findings.items):
            print(f"note: pending row {row} covers nothing and can go")

    print(f"flow reports: {len(findings.items)} kinds found, {failing} not pending")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
