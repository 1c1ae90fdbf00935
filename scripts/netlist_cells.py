import gzip
import re

CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                 "tri", "logic"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words and words[0] == "CLASS":
                    classes[master] = " ".join(word for word in words[1:] if word != ";")
                    master = None
    return classes


def verilog_instances(path):
    # flat netlist: "MASTER NAME (" with escaped names allowed
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    instances = []
    with open_text(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in VERILOG_WORDS:
                instances.append((match.group(2), match.group(1)))
    return instances


def def_instances(path):
    instances = []
    inside = False
    found = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                found = True
                continue
            if inside and words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
                continue
            if inside and words[0] == "-" and len(words) >= 3:
                instances.append((words[1], words[2]))
    if not found:
        raise ValueError(f"{path}: no COMPONENTS section")
    return instances


def netlist_instances(path):
    if path.endswith(".def") or path.endswith(".def.gz"):
        return def_instances(path)
    return verilog_instances(path)
