#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_support import command_after_dashes, failure, run_logged, verdict

NAME = "check-macro-slack"


def main():
    parser = argparse.ArgumentParser(description="runs the macro timing script and holds its slacks to a floor")
    parser.add_argument("--log", required=True)
    parser.add_argument("--macros", type=int, default=40)
    parser.add_argument("--limit", type=float, default=30.0, help="ps")
    parser.add_argument("--require", action="append", default=[], help="input that must exist")
    parser.add_argument("--name", default=NAME, help="name of the check in its verdict")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    name_of_check = args.name
    command = command_after_dashes(args.command)
    if not command:
        return failure(name_of_check, "no timing command")
    for path in args.require:
        if not os.path.isfile(path):
            return failure(name_of_check, f"no {path}")

    status, text = run_logged(command, args.log)
    summary = re.search(r"^macro_slack: macros (\d+) time unit (\S+)$", text, re.MULTILINE)
    if summary is None or status != 0:
        return failure(name_of_check, f"the timing run stopped (exit {status}), see {args.log}")
    if summary.group(2) != "ps":
        return failure(name_of_check, f"times come in {summary.group(2)}, not ps")
    rows = re.findall(r"^macro_slack: macro (\S+) (\S+) in (\S+) out (\S+)$", text, re.MULTILINE)
    if len(rows) != args.macros:
        return failure(name_of_check, f"{len(rows)} macros timed, {args.macros} expected, see {args.log}")

    # a macro side with no constrained path counts as a failure, because every such path must be timed
    slacks = []
    unconstrained = []
    for name, master, into, out_of in rows:
        for side, value in (("into", into), ("out of", out_of)):
            if value == "none":
                unconstrained.append(f"{side} {name}")
            else:
                slacks.append((float(value), side, name))
    if unconstrained:
        return failure(name_of_check, f"no constrained path {unconstrained[0]} ({len(unconstrained)} sides), see {args.log}")

    # worst of each macro kind and side
    masters = {name: master for name, master, _, _ in rows}
    for master in sorted(set(masters.values())):
        for side in ("into", "out of"):
            kind = [slack for slack, each_side, name in slacks if each_side == side and masters[name] == master]
            print(f"{name_of_check}: {master} {side} worst {min(kind):.1f} ps over {len(kind)} macros")

    worst_in = min(slack for slack, side, _ in slacks if side == "into")
    worst_out = min(slack for slack, side, _ in slacks if side == "out of")
    worst, side, name = min(slacks)
    figure = (f"worst setup slack {worst:.1f} ps {side} {name} (in {worst_in:.1f}, out {worst_out:.1f}) "
              f"over {len(rows)} macros, floor {args.limit:g} ps")
    return verdict(name_of_check, worst >= args.limit, figure)


if __name__ == "__main__":
    sys.exit(main())
