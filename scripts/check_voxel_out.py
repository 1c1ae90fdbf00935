#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_support import command_after_dashes, failure, run_logged, verdict

BENCH = "test-voxel-out-bench"
FORMAL = "test-voxel-out-formal"


def bench(args, command):
    status, text = run_logged(command, args.log)
    summary = re.search(r"^voxel_out_tb: cycles (\d+) beats (\d+) sent (\d+) resets (\d+) errors (\d+)", text,
                        re.MULTILINE)
    if summary is None:
        return failure(BENCH, f"no summary from the simulator (exit {status}), see {args.log}")
    cycles, beats, sent, resets, errors = (int(value) for value in summary.groups())
    if errors or status != 0 or not re.search(r"^voxel_out_tb: PASS$", text, re.MULTILINE):
        first = re.search(r"^voxel_out_tb: error at cycle \d+: (.*)$", text, re.MULTILINE)
        detail = first.group(1) if first else "no error line"
        return failure(BENCH, f"{errors} errors, first: {detail} (simulator exit {status}), see {args.log}")
    return verdict(BENCH, True, f"{beats} beats in, {sent} out in order, {resets} resets, {cycles} cycles")


def task_depth(sby_file, task):
    depth = None
    with open(sby_file) as handle:
        for line in handle:
            found = re.match(rf"^(?:{task}: )?depth (\d+)\s*$", line)
            if found:
                depth = int(found.group(1))
    return depth


def formal(args, command):
    status, text = run_logged(command, args.log, cwd=args.work)
    sby_file = os.path.join(args.work, args.sby)
    done = dict(re.findall(r"\[\w+_(\w+)\] DONE \((\w+), rc=\d+\)", text))
    for task in ("prove", "cover"):
        if task not in done:
            return failure(FORMAL, f"no result for the {task} task (exit {status}), see {args.log}")

    if done["prove"] != "PASS" or "successful proof by k-induction" not in text:
        failed = re.search(r"_prove\] summary:\s+failed assertion \S+ at (\S+?):(\d+)\.[\d.-]+(?: step (\d+))?", text)
        detail = ""
        if failed:
            source, line, step = failed.groups()
            detail = f" at step {step}" if step else " in induction"
            detail += f", {source} line {line}: {source_line(os.path.join(args.work, source), int(line))}"
        return failure(FORMAL, f"prove {done['prove']}{detail}, see {args.log}")

    reached = re.findall(r"_cover\] summary:\s+reached cover statement .* step (\d+)", text)
    unreached = re.findall(r"_cover\] summary:\s+(\S+ at \S+)$", text, re.MULTILINE)
    if done["cover"] != "PASS" or not reached:
        return failure(FORMAL, f"cover {done['cover']}, {len(reached)} reached, unreached: {unreached}, see {args.log}")
    if status != 0:
        return failure(FORMAL, f"sby exit {status}, see {args.log}")

    depth = task_depth(sby_file, "prove")
    return verdict(FORMAL, True, f"proved by {depth}-step induction, base case {depth} cycles from power-up; "
                                 f"{len(reached)} covers reached by cycle {max(int(step) for step in reached)}")


def source_line(path, number):
    try:
        with open(path) as handle:
            return handle.readlines()[number - 1].strip()
    except (OSError, IndexError):
        return "(source line not found)"


def main():
    parser = argparse.ArgumentParser(description="runs the unit bench or the formal check of the voxel output")
    parser.add_argument("--kind", required=True, choices=("bench", "formal"))
    parser.add_argument("--log", required=True)
    parser.add_argument("--work", help="folder of the formal job")
    parser.add_argument("--sby", default="voxel_out.sby")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = command_after_dashes(args.command)
    name = BENCH if args.kind == "bench" else FORMAL
    if not command:
        return failure(name, "no command")
    if args.kind == "bench":
        return bench(args, command)
    if not args.work or not os.path.isfile(os.path.join(args.work, args.sby)):
        return failure(name, f"no job file {args.sby} in {args.work}")
    return formal(args, command)


if __name__ == "__main__":
    sys.exit(main())
