#!/usr/bin/env python3
import argparse
import json
import sys

from check_support import verdict


def main():
    parser = argparse.ArgumentParser(description="judges sign-off's bench check on a mutated design: the mutant "
                                                 "is killed when a run of the bench fails")
    parser.add_argument("--name", required=True)
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--log", required=True, help="output of the sign-off run")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return verdict(args.name, False, f"{args.mutant}: no sign-off report ({error}), see {args.log}")

    checks = report.get("checks", {})
    design = checks.get("design", {}).get("status")
    if design != "pass":
        return verdict(args.name, False, f"{args.mutant}: the design check gave {design}, see {args.log}")
    bench = checks.get("bench")
    if bench is None:
        return verdict(args.name, False, f"{args.mutant}: the bench check did not run, see {args.log}")

    # a run that fails on its own checks kills the mutant; a bench that does not build proves nothing
    runs = [item for item in bench.get("items", []) if item.get("name", "").startswith("run/")]
    failing = [item for item in runs if item.get("status") != "pass"]
    caught = [item for item in failing if "BENCH FAIL" in item.get("text", "")]
    if not runs:
        text = bench.get("items", [{}])[0].get("text", "no item") if bench.get("items") else "no item"
        return verdict(args.name, False, f"{args.mutant}: the bench gave no run: {text}")
    if not failing:
        return verdict(args.name, False, f"{args.mutant} survived: all {len(runs)} runs pass")
    if not caught:
        return verdict(args.name, False, f"{args.mutant}: {len(failing)} runs fail without a bench verdict, first: "
                                         f"{failing[0].get('text', '')}")
    first = caught[0]
    return verdict(args.name, True, f"{args.mutant} killed: {len(caught)} of {len(runs)} runs fail, first "
                                    f"{first['name']}: {first_failure(first['text'])}")


# the run's own first failing check, from the log that the item names
def first_failure(text):
    head, _, log = text.partition("; see ")
    try:
        with open(log.strip()) as handle:
            for line in handle:
                if ": FAIL" in line or "BENCH FAIL" in line:
                    return line.strip()
    except OSError:
        pass
    return head


if __name__ == "__main__":
    sys.exit(main())
