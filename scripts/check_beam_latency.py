#!/usr/bin/env python3
import argparse
import re
import sys

from check_support import command_after_dashes, failure, run_logged, verdict

NAME = "check-beam-latency"


def main():
    parser = argparse.ArgumentParser(description="runs the latency harness and holds its figure to the bound")
    parser.add_argument("--log", required=True)
    parser.add_argument("--limit", type=int, default=10)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = command_after_dashes(args.command)
    if not command:
        return failure(NAME, "no simulator command")

    status, text = run_logged(command, args.log)
    figures = re.search(r"^latency: echo (-?\d+) reference (-?\d+) package (-?\d+)", text, re.MULTILINE)
    if figures is None:
        reason = re.search(r"^latency: (no beam.*|core not ready.*|run command.*)$", text, re.MULTILINE)
        detail = reason.group(1) if reason else f"no figures from the simulator (exit {status})"
        return failure(NAME, f"{detail}, see {args.log}")
    echo, reference, package = (int(value) for value in figures.groups())
    worst = max(echo, reference)
    figure = (f"{worst} cycles from echo or reference address to beam sum (echo {echo}, reference {reference}, "
              f"package constant {package}), bound {args.limit}")
    if status != 0:
        return failure(NAME, f"{figure}, simulator exit {status}, see {args.log}")
    passed = 0 < echo <= args.limit and 0 < reference <= args.limit
    return verdict(NAME, passed, figure)


if __name__ == "__main__":
    sys.exit(main())
