#!/usr/bin/env python3
import argparse
import re
import sys

from check_support import command_after_dashes, run_logged, verdict


def main():
    parser = argparse.ArgumentParser(description="runs a check on a prepared input and compares its verdict")
    parser.add_argument("--name", required=True)
    parser.add_argument("--check", required=True, help="name of the check in its verdict line")
    parser.add_argument("--expect", choices=("PASS", "FAIL"), default="FAIL")
    parser.add_argument("--reason", default="", help="pattern the verdict line must contain")
    parser.add_argument("--log", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = command_after_dashes(args.command)

    status, text = run_logged(command, args.log)
    line = re.search(rf"^{re.escape(args.check)}: (PASS|FAIL) (.*)$", text, re.MULTILINE)
    if line is None:
        return verdict(args.name, False, f"the check gave no verdict (exit {status}), see {args.log}")
    word, figure = line.groups()
    if word != args.expect or (status == 0) != (word == "PASS"):
        return verdict(args.name, False, f"expected {args.expect}, the check gave {word} (exit {status}): {figure}")
    if not re.search(args.reason, figure):
        return verdict(args.name, False, f"the check gave {word} for another reason: {figure}")
    what = "bad input refused" if word == "FAIL" else "good input passed"
    return verdict(args.name, True, f"{what}: {figure}")


if __name__ == "__main__":
    sys.exit(main())
