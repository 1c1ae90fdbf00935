#!/usr/bin/env python3
import argparse
import os
import sys


def link_tree(base, out):
    os.makedirs(out, exist_ok=True)
    for root, folders, files in os.walk(base):
        if os.path.relpath(root, base).split(os.sep)[0] not in (".", "timing"):
            continue
        target = os.path.join(out, os.path.relpath(root, base))
        os.makedirs(target, exist_ok=True)
        for name in files:
            link = os.path.join(target, name)
            if os.path.lexists(link):
                os.remove(link)
            os.symlink(os.path.abspath(os.path.join(root, name)), link)


# the held endpoint with the most slack under the bound and one row, so the table's worst stays as it was
def choose(rows, side, below_ns, margin_ns):
    keys = {}
    worst = None
    for index, fields in rows:
        if fields[0] == "slack" and fields[1] == side:
            keys.setdefault((fields[2], fields[5]), []).append(index)
            slack = float(fields[4])
            worst = slack if worst is None else min(worst, slack)
    candidates = []
    for key, indexes in keys.items():
        if len(indexes) == 1:
            slack = float(rows[indexes[0]][1][4])
            if worst + margin_ns < slack < below_ns:
                candidates.append((slack, key, indexes[0]))
    if not candidates:
        sys.exit(f"doctor_timing_report: no {side} endpoint under {below_ns * 1000:g} ps to doctor")
    return max(candidates)


def main():
    parser = argparse.ArgumentParser(description="copy of a sign-off run's timing tables with one endpoint doctored")
    parser.add_argument("base", help="sign-off output folder")
    parser.add_argument("out")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--side", choices=("max", "min"), default="max")
    parser.add_argument("--fault", choices=("worse", "missing", "unparsed"), required=True)
    parser.add_argument("--worse-ps", type=float, default=2.0)
    parser.add_argument("--below-ps", type=float, default=50.0)
    args = parser.parse_args()

    source = os.path.join(args.base, "timing", args.mode, args.corner, "sta.tsv")
    if not os.path.isfile(source) or not os.path.isfile(os.path.join(args.base, "report.json")):
        sys.exit(f"doctor_timing_report: no timing table {source} or report.json")
    link_tree(args.base, args.out)
    with open(source) as handle:
        rows = [(index, line.rstrip("\n").split("\t")) for index, line in enumerate(handle)]
    slack, key, index = choose(rows, args.side, args.below_ps / 1000, args.worse_ps / 1000)

    fields = rows[index][1]
    if args.fault == "worse":
        fields[4] = f"{slack - args.worse_ps / 1000:.6f}"
        what = f"{slack * 1000:.3f} -> {float(fields[4]) * 1000:.3f} ps"
    elif args.fault == "missing":
        rows[index] = (index, None)
        what = "removed"
    else:
        fields[4] = "n/a"
        what = "slack made unreadable"

    target = os.path.join(args.out, "timing", args.mode, args.corner, "sta.tsv")
    os.remove(target)
    with open(target, "w") as handle:
        for _, fields in rows:
            if fields is not None:
                handle.write("\t".join(fields) + "\n")
    print(f"doctor_timing_report: {args.mode} {args.corner} {args.side} endpoint {key[1]} ({key[0]}) {what} "
          f"in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
