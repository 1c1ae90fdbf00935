#!/usr/bin/env python3
import argparse
import sys

# findings of the reference that leave a value open in the RTL
OPEN_VALUE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def listed(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


def open_value_findings(path):
    found = []
    if not path:
        return found
    with open(path) as findings:
        for line in findings:
            words = line.split(None, 1)
            if words and words[0] in OPEN_VALUE_KINDS:
                found.append(line.strip())
    return found


def levels(entries):
    found = {}
    for entry in entries:
        name, _, value = entry.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"equiv_job: {entry} is not NAME=0 or NAME=1")
        found[name] = value
    return found


def pairs(mapping):
    return "{" + ", ".join(f"{name}: {value}" for name, value in mapping.items()) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--hints")
    parser.add_argument("--findings")
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if not args.clock:
        sys.exit("equiv_job: at least one clock is needed")

    constants = levels(args.constant)

    # an x in the RTL may take any value in the netlist
    open_values = open_value_findings(args.findings)
    golden_x = "dont_care" if open_values else "free"
    for line in open_values[:8]:
        print(f"equiv_job: open value in the RTL: {line}")
    if len(open_values) > 8:
        print(f"equiv_job: {len(open_values) - 8} more open values")

    lines = [
        "input_paths:",
        f"  - [{quoted(args.golden)}, {quoted(args.boxes)}]",
        f"  - [{quoted(args.netlist)}, {quoted(args.boxes)}]",
        f"verilog_design1_top: {quoted(args.top)}",
        f"verilog_design2_top: {quoted(args.top)}",
        f"liberty_files: {listed(args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
    ]

    # the rule on pulses only holds for one clock
    if len(args.clock) > 1:
        lines.append("control_rule: off")

    if constants:
        lines.append(f"constants: {pairs(constants)}")
    if args.hints:
        lines.append(f"hints: {listed([args.hints])}")

    lines += [
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
        "trace_vcd: 'difference.vcd'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]

    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
