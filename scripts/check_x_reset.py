#!/usr/bin/env python3
import argparse
import re
import sys

from check_support import command_after_dashes, failure, run_logged, verdict

NAME = "check-x-reset"


def main():
    parser = argparse.ArgumentParser(description="runs the reset harness and reads its summary")
    parser.add_argument("--log", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = command_after_dashes(args.command)
    if not command:
        return failure(NAME, "no simulator command")

    status, text = run_logged(command, args.log)
    summary = re.search(r"^xcheck: samples (\d+) unknown (\d+) reads (\d+) of (\d+)", text, re.MULTILINE)
    if summary is None:
        return failure(NAME, f"no summary from the simulator (exit {status}), see {args.log}")
    samples, unknowns, reads_done, reads_tried = (int(value) for value in summary.groups())
    figure = f"{unknowns} unknown in {samples} samples, {reads_done} of {reads_tried} register reads"
    if status != 0:
        return failure(NAME, f"{figure}, simulator exit {status}, see {args.log}")
    passed = samples > 0 and unknowns == 0 and reads_tried > 0 and reads_done == reads_tried
    return verdict(NAME, passed, figure)


if __name__ == "__main__":
    sys.exit(main())
