#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CHECK = "compare-slack"
RECORD = re.compile(r"[a-z_]+(\t.*)?")


class ReportError(Exception):
    pass


def timing_file(folder, mode, corner):
    return os.path.join(folder, "timing", mode, corner, "sta.tsv")


# sign-off's timing table of one mode and corner holds a slack row for each endpoint and path group
def read_slacks(folder, mode, corner, side):
    path = timing_file(folder, mode, corner)
    if not os.path.isfile(path):
        raise ReportError(f"no timing table {path}")
    endpoints = {}
    worst = []
    ended = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if ended:
                raise ReportError(f"{where}: a line after the table's end")
            if not RECORD.fullmatch(line):
                raise ReportError(f"{where}: unparsed line {line[:80]!r}")
            fields = line.split("\t")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "worst" and fields[1:2] == [side]:
                if len(fields) != 3:
                    raise ReportError(f"{where}: unparsed worst slack {line[:80]!r}")
                worst.append(number_of(fields[2], where))
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1") \
                        or not fields[2] or not fields[5]:
                    raise ReportError(f"{where}: unparsed slack line {line[:80]!r}")
                if fields[1] != side:
                    continue
                slack = number_of(fields[4], where)
                key = (fields[2], fields[5])
                if key not in endpoints or slack < endpoints[key][0]:
                    endpoints[key] = (slack, fields[6])
    if not ended:
        raise ReportError(f"{path}: the table has no end line, it was cut short")
    if not endpoints:
        raise ReportError(f"{path}: no {side} slack rows")
    if len(worst) != 1:
        raise ReportError(f"{path}: {len(worst)} worst {side} slack lines")
    lowest = min(slack for slack, _ in endpoints.values())
    if abs(lowest - worst[0]) > 0.5e-6:
        raise ReportError(f"{path}: the rows' worst {side} slack {lowest} ns is not the table's {worst[0]} ns")
    return endpoints, worst[0]


def number_of(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: unparsed slack {text!r}")
    if value != value or abs(value) > 1e6:
        raise ReportError(f"{where}: slack {text!r} is no figure")
    return value


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise ReportError(f"cannot read sign-off's report {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ReportError(f"{path} has no figures")
    return report.get("name", "?"), figures


def read_section(folder, figures, mode, check, corner):
    side = "max" if check == "setup" else "min"
    endpoints, worst = read_slacks(folder, mode, corner, side)
    figure = f"{check}_slack_{mode}_{corner}_ns"
    if figure not in figures:
        raise ReportError(f"{folder}/report.json has no {figure}")
    if abs(figures[figure] - worst) > 0.5e-6:
        raise ReportError(f"{timing_file(folder, mode, corner)}: worst {worst} ns, report.json's {figure} "
                          f"{figures[figure]} ns")
    return endpoints, worst


def ps(value):
    return f"{value * 1000:+.3f}"


def compare_section(base, new, limit_ns, loss_ns):
    near = losses = 0
    failures = []
    missing = []
    worst_loss = None
    for key, (slack, _) in base.items():
        if key not in new:
            missing.append(key)
            continue
        if slack >= limit_ns:
            continue
        near += 1
        loss = slack - new[key][0]
        if worst_loss is None or loss > worst_loss[0]:
            worst_loss = (loss, key)
        # figures come at 1 fs, so a loss of exactly the bound is no failure
        if round(loss * 1e6) > round(loss_ns * 1e6):
            losses += 1
            failures.append((loss, key))
    added = sorted(key for key in new if key not in base)
    return {"near": near, "failures": sorted(failures, reverse=True), "missing": sorted(missing), "added": added,
            "worst_loss": worst_loss, "losses": losses}


def endpoint_text(key):
    role, pin = key
    return pin if role in ("setup", "hold") else f"{pin} ({role})"


def main():
    parser = argparse.ArgumentParser(description="per-endpoint slack of two sign-off runs: endpoints near the "
                                     "limit in the base may lose at most a bound in the new run")
    parser.add_argument("base", help="sign-off output folder of the base release")
    parser.add_argument("new", help="sign-off output folder of the new release")
    parser.add_argument("--modes", default="func,bist,shift")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--near-ps", type=float, default=50.0, help="base slack below which an endpoint is held")
    parser.add_argument("--loss-ps", type=float, default=1.0, help="largest loss of a held endpoint")
    parser.add_argument("--report", help="file for the full comparison")
    parser.add_argument("--name", default=CHECK)
    args = parser.parse_args()

    lines = []
    sections = []
    try:
        base_name, base_figures = read_figures(args.base)
        new_name, new_figures = read_figures(args.new)
        lines.append(f"base {args.base} ({base_name})")
        lines.append(f"new  {args.new} ({new_name})")
        modes = [mode for mode in args.modes.split(",") if mode]
        if not modes:
            raise ReportError("no mode to compare")
        for mode in modes:
            for check, corner in (("setup", args.setup_corner), ("hold", args.hold_corner)):
                base, base_worst = read_section(args.base, base_figures, mode, check, corner)
                new, new_worst = read_section(args.new, new_figures, mode, check, corner)
                result = compare_section(base, new, args.near_ps / 1000, args.loss_ps / 1000)
                result.update(mode=mode, check=check, corner=corner, compared=len(base) - len(result["missing"]),
                              base_worst=base_worst, new_worst=new_worst,
                              new_worst_at=min(new.items(), key=lambda item: item[1][0]))
                sections.append(result)
    except (ReportError, OSError) as error:
        print(f"{args.name}: FAIL {error}")
        return 1

    failures = []
    missing = []
    worst_loss = None
    for section in sections:
        label = f"{section['mode']} {section['check']} {section['corner']}"
        loss = section["worst_loss"]
        loss_text = (f"worst loss {ps(loss[0])} ps at {endpoint_text(loss[1])}" if loss else "no endpoint held")
        lines.append(f"{label}: {section['compared']} endpoints compared, {section['near']} under {args.near_ps:g} ps, "
                     f"{loss_text}, {section['losses']} lose more than {args.loss_ps:g} ps, "
                     f"{len(section['missing'])} missing, {len(section['added'])} new; "
                     f"worst {ps(section['base_worst'])} -> {ps(section['new_worst'])} ps")
        for amount, key in section["failures"]:
            failures.append(f"{label} {endpoint_text(key)} lost {amount * 1000:.3f} ps")
        missing.extend(f"{label} {endpoint_text(key)}" for key in section["missing"])
        if loss and (worst_loss is None or loss[0] > worst_loss[0]):
            worst_loss = (loss[0], f"{label} {endpoint_text(loss[1])}")
        for key in section["added"]:
            lines.append(f"  new endpoint {label} {endpoint_text(key)}")

    def worst_of(check):
        chosen = min((section for section in sections if section["check"] == check),
                     key=lambda section: section["new_worst"])
        base = min(section["base_worst"] for section in sections if section["check"] == check)
        key, (_, start) = chosen["new_worst_at"]
        return (f"worst {check} at {chosen['corner']} {ps(chosen['new_worst'])} ps in {chosen['mode']} at "
                f"{endpoint_text(key)} from {start} (base {ps(base)} ps)")

    summary = f"{worst_of('setup')}, {worst_of('hold')}"
    lines.extend(f"  lost: {text}" for text in failures)
    lines.extend(f"  missing: {text}" for text in missing)
    lines.append(summary)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("  new endpoint"):
            print(line)

    compared = sum(section["compared"] for section in sections)
    near = sum(section["near"] for section in sections)
    if failures or missing:
        parts = []
        if failures:
            parts.append(f"{len(failures)} endpoint{'s' if len(failures) > 1 else ''} under {args.near_ps:g} ps "
                         f"{'lose' if len(failures) > 1 else 'loses'} more than {args.loss_ps:g} ps: "
                         + "; ".join(failures[:5])
                         + (f" and {len(failures) - 5} more" if len(failures) > 5 else ""))
        if missing:
            parts.append(f"{len(missing)} endpoint{'s' if len(missing) > 1 else ''} missing in the new run: "
                         + "; ".join(missing[:5]) + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))
        print(f"{args.name}: FAIL {'; '.join(parts)}")
        return 1
    loss_text = f"{worst_loss[0] * 1000:+.3f} ps at {worst_loss[1]}" if worst_loss else "none"
    print(f"{args.name}: PASS {len(sections)} reports, {compared} endpoints compared, {near} under "
          f"{args.near_ps:g} ps, largest loss {loss_text}; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
