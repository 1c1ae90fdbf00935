#!/usr/bin/env python3
import argparse
import math
import re
import sys

from check_support import failure, verdict
from netlist_cells import open_text
from spare_list import check_listed_spares, def_connectivity, lef_pins, read_def_nets, read_spare_list

NAME = "check-spare-reach"
SPARE = re.compile(r"^spare_(\d+)_([a-z]+\d+)$")
FILL = re.compile(r"^(DECAP|FILLER)")
ROTATED = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}

CLUSTER_CELLS = {}
for function, count, cell in [
    ("dff", 2, "SDFHx1_ASAP7_75t_R"), ("nand", 4, "NAND2x1_ASAP7_75t_L"), ("nor", 4, "NOR2x1_ASAP7_75t_L"),
    ("aoi", 2, "AOI22x1_ASAP7_75t_L"), ("oai", 2, "OAI22x1_ASAP7_75t_L"), ("xor", 1, "XOR2x2_ASAP7_75t_L"),
    ("xnor", 1, "XNOR2x2_ASAP7_75t_L"), ("inv", 4, "INVx2_ASAP7_75t_L"), ("buf", 2, "BUFx4_ASAP7_75t_L"),
    ("tie", 2, "TIELOx1_ASAP7_75t_R"),
]:
    for index in range(count):
        CLUSTER_CELLS[f"{function}{index}"] = cell


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        cell_class = ""
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    cell_class = ""
                elif master and words and words[0] == "CLASS":
                    cell_class = " ".join(word for word in words[1:] if word != ";")
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3]), cell_class)
                elif master and words == ["END", master]:
                    master = None
    return sizes


def read_components(path):
    # a component runs from its dash to its semicolon, on one line or several
    units = None
    components = []
    inside = False
    found = False
    statement = []
    first_line = 0
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    inside = found = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise ValueError(f"{path}:{first_line}: component without its closing semicolon")
                break
            if not statement:
                first_line = number
            elif words[0] == "-":
                raise ValueError(f"{path}:{first_line}: unparsed component line: {' '.join(statement)[:120]}")
            statement += words
            if statement[-1] != ";":
                continue
            components.append(parse_component(statement, path, first_line))
            statement = []
    if not found:
        raise ValueError(f"{path}: no COMPONENTS section")
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS line ahead of the components")
    return units, components


def parse_component(words, path, number):
    if len(words) < 4 or words[0] != "-" or words[1].startswith(("+", ";")) or words[2].startswith(("+", ";")):
        raise ValueError(f"{path}:{number}: unparsed component line: {' '.join(words)[:120]}")
    name, master = words[1], words[2]
    for index in range(3, len(words) - 1):
        if words[index] == "+" and words[index + 1] in PLACEMENTS:
            place = words[index + 2:index + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" \
                    or not re.fullmatch(r"-?\d+", place[1]) or not re.fullmatch(r"-?\d+", place[2]):
                break
            return name, master, int(place[1]), int(place[2]), place[4]
        if words[index] == "+" and words[index + 1] == "UNPLACED":
            return name, master, None, None, None
    raise ValueError(f"{path}:{number}: unparsed component line: {' '.join(words)[:120]}")


def measure(cells, centres, limit):
    # buckets one limit wide, so every cluster within the limit lies in the 3 by 3 buckets around a cell
    size = limit
    buckets = {}
    for cluster, (x, y) in centres.items():
        buckets.setdefault((math.floor(x / size), math.floor(y / size)), []).append((cluster, x, y))
    columns = [key[0] for key in buckets]
    rows = [key[1] for key in buckets]
    span = max(max(columns) - min(columns), max(rows) - min(rows)) + 2
    neighbours = {}

    def ring(column, row, radius):
        found = []
        for i in range(column - radius, column + radius + 1):
            for j in range(row - radius, row + radius + 1):
                if max(abs(i - column), abs(j - row)) == radius:
                    found += buckets.get((i, j), [])
        return found

    worst = (-1.0, None, None)
    beyond = 0
    alone = {}
    for name, master, x, y in cells:
        key = (math.floor(x / size), math.floor(y / size))
        if key not in neighbours:
            neighbours[key] = ring(*key, 0) + ring(*key, 1)
        best = math.inf
        nearest = None
        within = []
        for cluster, cx, cy in neighbours[key]:
            distance = abs(x - cx) + abs(y - cy)
            if distance <= limit:
                within.append(cluster)
            if distance < best:
                best, nearest = distance, cluster
        radius = 1
        while best > radius * size and radius < span + abs(key[0]) + abs(key[1]):
            radius += 1
            for cluster, cx, cy in ring(*key, radius):
                distance = abs(x - cx) + abs(y - cy)
                if distance < best:
                    best, nearest = distance, cluster
        if len(within) == 1:
            alone[within[0]] = alone.get(within[0], 0) + 1
        if not within:
            beyond += 1
        if best > worst[0]:
            worst = (best, f"{name} ({master})", nearest)
    return worst, beyond, alone


def free_reach(args, components, centres, cells):
    # each function reaches as far as the clusters that still hold a free spare of it
    masters = {name: master for name, master, *_ in components}
    pins = lef_pins(args.lef)
    try:
        listed = read_spare_list(args.spares)
        nets = read_def_nets(args.def_file, {name for name in masters if name.startswith("spare_")})
    except (OSError, ValueError) as error:
        return failure(NAME, str(error))
    layout, sources, others = def_connectivity(nets, masters, pins)
    used, free, problems = check_listed_spares(listed, layout, pins, sources, others)
    counts = f"spares {len(used)} used, {len(free)} free"
    if problems:
        more = f" and {len(problems) - 4} more" if len(problems) > 4 else ""
        return failure(NAME, f"{'; '.join(problems[:4])}{more}; {counts}")

    measured = {}
    shortfalls = []
    worst = None
    for function in sorted({listed[name]["function"] for name in used + free}):
        spares = [name for name in free if listed[name]["function"] == function]
        holding = tuple(sorted({int(listed[name]["cluster"]) for name in spares}))
        if not holding:
            shortfalls.append(f"no free {function} left")
            continue
        if holding not in measured:
            measured[holding] = measure(cells, {cluster: centres[cluster] for cluster in holding}, args.limit)
        (reach, cell, nearest), beyond, _ = measured[holding]
        print(f"free {function}: {len(spares)} spares in {len(holding)} clusters, worst reach {reach:.2f} um at {cell} "
              f"from cluster {nearest}")
        if beyond:
            shortfalls.append(f"{beyond} cell{'s' if beyond != 1 else ''} beyond {args.limit:g} um of every free "
                              f"{function}")
        if worst is None or reach > worst[0]:
            worst = (reach, cell, nearest, function)
    if worst is None:
        return failure(NAME, f"no free spares; {counts}")

    reach, cell, nearest, function = worst
    figure = (f"{len(centres)} clusters, {len(cells)} cells measured, {counts}, worst reach of a free spare "
              f"{reach:.2f} um ({function}) at {cell} from cluster {nearest}, limit {args.limit:g} um")
    if shortfalls:
        return failure(NAME, f"{'; '.join(shortfalls)}; {figure}")
    holding = tuple(sorted({int(listed[name]["cluster"]) for name in free}))
    if holding not in measured:
        measured[holding] = measure(cells, {cluster: centres[cluster] for cluster in holding}, args.limit)
    alone = measured[holding][2]
    if alone:
        cluster = max(sorted(alone), key=lambda key: alone[key])
        figure += f"; cluster {cluster} alone reaches {alone[cluster]} cells"
    else:
        figure += "; every cell within reach of two clusters or more"
    return verdict(NAME, True, figure)


def main():
    parser = argparse.ArgumentParser(description="distance of every standard cell to the nearest spare cluster")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro views, for the cell sizes")
    parser.add_argument("--limit", type=float, default=40.0, help="largest Manhattan distance, in um")
    parser.add_argument("--spares", help="spare list with the used spares of a metal change")
    parser.add_argument("def_file")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    if not sizes:
        return failure(NAME, "no cell sizes from the LEF views")
    try:
        units, components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        return failure(NAME, str(error))

    # spares by cluster, the rest as centres
    clusters = {}
    cells = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            return failure(NAME, f"{name}: no LEF size for {master}")
        width, height, cell_class = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        match = SPARE.match(name)
        if name.startswith("spare_"):
            if not match:
                return failure(NAME, f"{name} is named as a spare but not as spare_<cluster>_<function><n>")
            if x is None:
                return failure(NAME, f"spare {name} is not placed")
            left, bottom = x / units, y / units
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = (
                name, master, left, bottom, left + width, bottom + height)
        elif x is not None and cell_class.startswith(("CORE", "ENDCAP")) and not FILL.match(master):
            cells.append((name, master, x / units + width / 2, y / units + height / 2))

    if not clusters:
        return failure(NAME, f"no spare clusters in {args.def_file}")
    centres = {}
    for cluster, members in sorted(clusters.items()):
        missing = sorted(set(CLUSTER_CELLS) - set(members))
        extra = sorted(set(members) - set(CLUSTER_CELLS))
        wrong = sorted(f"{members[key][0]} is a {members[key][1]}, not a {cell}"
                       for key, cell in CLUSTER_CELLS.items() if key in members and members[key][1] != cell)
        if missing or extra or wrong:
            problems = ([f"no spare_{cluster}_{key}" for key in missing] + [f"an extra spare_{cluster}_{key}" for key in extra]
                        + wrong)
            return failure(NAME, f"cluster {cluster} is not the 24 listed cells: {'; '.join(problems[:4])}")
        boxes = list(members.values())
        centres[cluster] = ((min(box[2] for box in boxes) + max(box[4] for box in boxes)) / 2,
                            (min(box[3] for box in boxes) + max(box[5] for box in boxes)) / 2)
    if not cells:
        return failure(NAME, f"no placed standard cells to measure in {args.def_file}")
    if args.spares:
        return free_reach(args, components, centres, cells)

    worst, beyond, alone = measure(cells, centres, args.limit)
    reach, cell, nearest = worst
    figure = (f"{len(centres)} clusters, {len(cells)} cells measured, worst reach {reach:.2f} um at {cell} "
              f"from cluster {nearest}, limit {args.limit:g} um")
    if beyond:
        return failure(NAME, f"{beyond} cell{'s' if beyond != 1 else ''} beyond {args.limit:g} um of every cluster; {figure}")
    if alone:
        cluster = max(sorted(alone), key=lambda key: alone[key])
        figure += f"; cluster {cluster} alone reaches {alone[cluster]} cells"
    else:
        figure += "; every cell within reach of two clusters or more"
    return verdict(NAME, True, figure)


if __name__ == "__main__":
    sys.exit(main())
