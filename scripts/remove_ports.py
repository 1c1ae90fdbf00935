#!/usr/bin/env python3
import argparse
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def module_span(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not match:
        sys.exit(f"remove_ports: module {top} not found")
    header_end = text.index(";", match.end())
    body_end = text.index("endmodule", header_end)
    return match.end(), header_end, body_end


def bare(name):
    return name.strip().lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    list_start, header_end, body_end = module_span(text, args.top)
    removed = set(args.port)

    # port list of the header
    header = text[list_start:header_end]
    close = header.rindex(")")
    names = [name.strip() for name in header[:close].split(",") if name.strip()]
    if any(re.match(r"(input|output|inout)\b", name) for name in names):
        sys.exit("remove_ports: ports declared in the header are not handled")
    missing = removed - {bare(name) for name in names}
    if missing:
        sys.exit(f"remove_ports: {args.top} has no port {', '.join(sorted(missing))}")
    kept = [name for name in names if bare(name) not in removed]
    new_header = "(" + ",\n    ".join(kept) + header[close:]

    # declarations in the body become wires
    body = text[header_end:body_end]
    declared = set()

    def redeclare(match):
        direction, width, names_text = match.group(1), match.group(2) or "", match.group(3)
        names = [name.strip() for name in names_text.split(",")]
        gone = [name for name in names if bare(name) in removed]
        if not gone:
            return match.group(0)
        declared.update(bare(name) for name in gone)
        rest = [name for name in names if bare(name) not in removed]
        lines = []
        if rest:
            lines.append(f"{direction} {width}{', '.join(rest)};")
        wires = [name for name in gone if not re.search(r"\bwire\s+(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", body)]
        if wires:
            lines.append(f"wire {width}{', '.join(wires)};")
        return "\n ".join(lines)

    pattern = r"\b(input|output|inout)\s+(\[[^\]]*\]\s*)?(" + IDENTIFIER + r"(?:\s*,\s*" + IDENTIFIER + r")*)\s*;"
    body = re.sub(pattern, redeclare, body)
    if declared != removed:
        sys.exit(f"remove_ports: no declaration of {', '.join(sorted(removed - declared))}")

    with open(args.output, "w") as target:
        target.write(text[:list_start - 1] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
