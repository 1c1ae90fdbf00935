#!/usr/bin/env python3
import argparse
import csv
import hashlib
import multiprocessing
import os
import re
import sys
import time
import tomllib

import klayout.db as kdb

from kit_layers import LayerMapError, read_layer_map

CHECK = "check-fingerprint"
PLACEMENT_STATUS = ("PLACED", "FIXED", "COVER")


class InputError(Exception):
    pass


def digest(lines):
    hasher = hashlib.sha256()
    for line in lines:
        hasher.update(line.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# statements of the DEF, with a net's wiring after its first '+' skipped unread
def def_statements(path):
    section = None
    tokens = []
    skipping = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if skipping:
                if ";" not in line:
                    continue
                words = line.split()
                if ";" not in words:
                    continue
                words = words[words.index(";"):]
            else:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
            for word in words:
                if skipping:
                    if word == ";":
                        skipping = False
                        yield section, tokens, number
                        tokens = []
                    continue
                if word == ";":
                    if tokens and tokens[0] == "END":
                        raise InputError(f"{path}:{number}: ';' after END")
                    yield section, tokens, number
                    tokens = []
                    continue
                if not tokens and word == "END":
                    section = None
                    tokens = ["END"]
                    continue
                if tokens == ["END"]:
                    tokens = []
                    continue
                tokens.append(word)
                if section is None and len(tokens) == 2 and tokens[0] in ("COMPONENTS", "NETS", "SPECIALNETS") \
                        and re.fullmatch(r"\d+", tokens[1]):
                    section = tokens[0]
                if section in ("NETS", "SPECIALNETS") and word == "+" and tokens[0] == "-" and depth(tokens) == 0:
                    tokens.pop()
                    skipping = True
    if tokens or skipping:
        raise InputError(f"{path}: ends inside a statement")


def depth(tokens):
    return tokens.count("(") - tokens.count(")")


def connections(tokens, where):
    pairs = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "(":
            raise InputError(f"{where}: unparsed connection near {' '.join(tokens[index:index + 4])!r}")
        close = tokens.index(")", index)
        inner = tokens[index + 1:close]
        if len(inner) < 2:
            raise InputError(f"{where}: unparsed connection {' '.join(inner)!r}")
        pairs.append(f"{unescape(inner[0])}/{unescape(inner[1])}")
        index = close + 1
    return sorted(pairs)


def digest_def(path):
    header = []
    placement = []
    nets = []
    declared = {}
    pins = 0
    special = 0
    for section, tokens, number in def_statements(path):
        where = f"{path}:{number}"
        if section is None:
            if tokens[:1] == ["UNITS"] or tokens[:1] == ["DIEAREA"]:
                header.append(" ".join(tokens))
            continue
        if tokens[0] == section:
            declared[section] = int(tokens[1])
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise InputError(f"{where}: unparsed {section} statement {' '.join(tokens[:6])!r}")
        name = unescape(tokens[1])
        if section == "COMPONENTS":
            if len(tokens) < 3:
                raise InputError(f"{where}: component {name} has no cell")
            place = "unplaced"
            for index, word in enumerate(tokens[3:], 3):
                if word in PLACEMENT_STATUS:
                    if index + 5 >= len(tokens) or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                        raise InputError(f"{where}: unparsed place of {name}")
                    place = f"{tokens[index + 2]} {tokens[index + 3]} {tokens[index + 5]}"
                    break
            placement.append(f"{name}\t{tokens[2]}\t{place}")
        else:
            pairs = connections(tokens, where)
            pins += len(pairs)
            special += section == "SPECIALNETS"
            nets.append(f"{section}\t{name}\t{' '.join(pairs)}")

    counted = {"COMPONENTS": len(placement), "NETS": len(nets) - special, "SPECIALNETS": special}
    for section, count in counted.items():
        if section not in declared:
            raise InputError(f"{path}: no {section} section")
        if declared[section] != count:
            raise InputError(f"{path}: {section} declares {declared[section]} and holds {count}")
    if not placement or not nets or len(header) != 2:
        raise InputError(f"{path}: no units, die area, components or nets")

    placement.sort()
    nets.sort()
    return {
        "placement": {"cells": len(placement), "sha256": digest(header + placement)},
        "connections": {"nets": len(nets) - special, "special_nets": special, "pins": pins, "sha256": digest(nets)},
    }


def digest_spares(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or "instance" not in rows[0]:
        raise InputError(f"{path}: no header with an instance column")
    header, body = rows[0], rows[1:]
    for number, row in enumerate(body, 2):
        if len(row) != len(header):
            raise InputError(f"{path}:{number}: {len(row)} fields, the header has {len(header)}")
    if not body:
        raise InputError(f"{path}: no spare")
    lines = sorted("\t".join(row) for row in body)
    return {"spares": {"rows": len(body), "sha256": digest(["\t".join(header)] + lines)}}


def read_gds(path, layers=None):
    options = kdb.LoadLayoutOptions()
    if layers is not None:
        layer_map = kdb.LayerMap()
        for index, (layer, datatype) in enumerate(layers):
            layer_map.map(kdb.LayerInfo(layer, datatype), index)
        options.set_layer_map(layer_map, False)
    layout = kdb.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def gds_layers(path):
    layout, top = read_gds(path)
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = kdb.Region(top.begin_shapes_rec(index)).count() + kdb.Texts(top.begin_shapes_rec(index)).count()
        if shapes:
            found[(info.layer, info.datatype)] = shapes
    if not found:
        raise InputError(f"{path}: no shapes")
    return layout.dbu, top.name, found


# merged polygons of one layer, flattened, in klayout's normal form, sorted
def layer_polygons(region):
    if hasattr(region, "remove_properties"):
        region.remove_properties()
    merged = region.merged()
    count = merged.count()
    if count == 0:
        return merged, []
    text = merged.to_s(count + 1)
    if not (text.startswith("(") and text.endswith(")")):
        raise InputError(f"unexpected polygon text {text[:40]!r}")
    polygons = text[1:-1].split(");(")
    if len(polygons) != count:
        raise InputError(f"{count} polygons gave {len(polygons)} texts")
    polygons.sort()
    return merged, polygons


def layer_texts(texts):
    return sorted(f"{text.string}\t{text.trans}" for text in texts.each())


def digest_gds_layers(path, layers):
    layout, top = read_gds(path, layers)
    result = {}
    for layer, datatype in layers:
        index = layout.find_layer(kdb.LayerInfo(layer, datatype))
        if index is None:
            raise InputError(f"{path}: layer {layer}/{datatype} missing on the second read")
        merged, polygons = layer_polygons(kdb.Region(top.begin_shapes_rec(index)))
        texts = layer_texts(kdb.Texts(top.begin_shapes_rec(index)))
        result[(layer, datatype)] = {
            "polygons": len(polygons),
            "area_um2": round(merged.area() * layout.dbu * layout.dbu, 6),
            "sha256": digest(polygons),
            "texts": len(texts),
            "texts_sha256": digest(texts),
        }
    return result


def run_task(task):
    kind, path, layers = task
    try:
        if kind == "def":
            return digest_def(path)
        if kind == "spares":
            return digest_spares(path)
        return {"gds": digest_gds_layers(path, layers)}
    except (InputError, OSError, UnicodeDecodeError, ValueError) as error:
        return {"error": str(error)}


# layers dealt to the jobs by shape count, largest first, with the DEF weighed as six million shapes
def plan(files, counts, jobs):
    bins = [[0, []] for _ in range(jobs)]
    items = sorted(counts.items(), key=lambda item: -item[1])
    items.insert(0, ("def", 6_000_000))
    for key, weight in items:
        target = min(bins, key=lambda entry: entry[0])
        target[0] += weight
        target[1].append(key)
    tasks = [("spares", files["spares"], None)]
    for _, keys in bins:
        if "def" in keys:
            tasks.append(("def", files["def"], None))
        layers = [key for key in keys if key != "def"]
        if layers:
            tasks.append(("gds", files["gds"], layers))
    return tasks


def fingerprint(folder, design, jobs, layer_map):
    files = {"def": os.path.join(folder, f"{design}.def"), "gds": os.path.join(folder, f"{design}.gds"),
             "spares": os.path.join(folder, "spares.csv")}
    for kind, path in files.items():
        if not os.path.isfile(path):
            raise InputError(f"no {kind} file {path}")

    dbu, top, counts = gds_layers(files["gds"])
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        results = pool.map(run_task, plan(files, counts, jobs), chunksize=1)

    parts = {"layout": {"design": design, "gds_top": top, "gds_dbu_um": dbu, "reader": f"klayout {kdb.__version__}"}}
    layers = {}
    for result in results:
        if "error" in result:
            raise InputError(result["error"])
        layers.update(result.pop("gds", {}))
        parts.update(result)
    for key, entry in layers.items():
        if layer_map is not None and layer_map.known(key):
            entry["name"] = layer_map.name(key)
    parts["gds"] = {f"{layer}/{datatype}": layers[(layer, datatype)] for layer, datatype in sorted(layers)}
    return parts


def toml_value(value):
    if isinstance(value, str):
        return '"' + value.replace("\\", "\\\\").replace('"', '\\"') + '"'
    return repr(value)


def write_fingerprint(parts, path, source):
    lines = [f"# generated by scripts/layout_fingerprint.py from {source}", ""]
    for section in ("layout", "placement", "connections", "spares"):
        lines.append(f"[{section}]")
        lines.extend(f"{key} = {toml_value(value)}" for key, value in parts[section].items())
        lines.append("")
    for layer, entry in parts["gds"].items():
        lines.append(f'[gds."{layer}"]')
        order = ["name", "polygons", "area_um2", "sha256", "texts", "texts_sha256"]
        lines.extend(f"{key} = {toml_value(entry[key])}" for key in order if key in entry)
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def layer_label(layer, entry):
    return f"{layer} ({entry['name']})" if entry.get("name") else layer


def compare(parts, reference):
    differences = []
    for section, count_key in (("placement", "cells"), ("connections", "nets"), ("spares", "rows")):
        expected = reference.get(section)
        if not isinstance(expected, dict) or "sha256" not in expected:
            raise InputError(f"the fingerprint has no [{section}] digest")
        found = parts[section]
        if found["sha256"] != expected["sha256"]:
            differences.append(f"{section} differs ({found[count_key]} {count_key}, "
                               f"fingerprint {expected.get(count_key)})")

    expected_layers = reference.get("gds")
    if not isinstance(expected_layers, dict) or not expected_layers:
        raise InputError("the fingerprint has no GDS layers")
    found_layers = parts["gds"]
    for layer in sorted(set(expected_layers) | set(found_layers), key=lambda text: tuple(map(int, text.split("/")))):
        if layer not in found_layers:
            differences.append(f"gds layer {layer_label(layer, expected_layers[layer])} missing from the layout")
            continue
        found = found_layers[layer]
        if layer not in expected_layers:
            differences.append(f"gds layer {layer_label(layer, found)} not in the fingerprint "
                               f"({found['polygons']} polygons)")
            continue
        expected = expected_layers[layer]
        if found["sha256"] != expected.get("sha256"):
            differences.append(f"gds layer {layer_label(layer, found)} shapes differ ({found['polygons']} polygons, "
                               f"{found['area_um2']} um2; fingerprint {expected.get('polygons')}, "
                               f"{expected.get('area_um2')} um2)")
        if found["texts_sha256"] != expected.get("texts_sha256"):
            differences.append(f"gds layer {layer_label(layer, found)} texts differ ({found['texts']} texts, "
                               f"fingerprint {expected.get('texts')})")

    dbu = reference.get("layout", {}).get("gds_dbu_um")
    if dbu != parts["layout"]["gds_dbu_um"]:
        differences.append(f"gds database unit {parts['layout']['gds_dbu_um']} um, fingerprint {dbu}")

    # the polygons are digested in the reader's own text form
    reader = reference.get("layout", {}).get("reader")
    if reader != parts["layout"]["reader"] and any(line.startswith("gds layer") for line in differences):
        differences.append(f"the fingerprint was read with {reader}, this layout with {parts['layout']['reader']}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="fingerprint of a final layout: placement, connections, "
                                     "spare list and the shapes of each GDS layer")
    parser.add_argument("mode", choices=("write", "check"))
    parser.add_argument("layout", help="folder with DESIGN.def, DESIGN.gds and spares.csv")
    parser.add_argument("fingerprint", help="fingerprint file to write or to check against")
    parser.add_argument("--design", default="iwate_bf")
    parser.add_argument("--source", help="build named on the first line of a written fingerprint")
    parser.add_argument("--layer-properties", help="kit's layer properties, for the layer names")
    parser.add_argument("--technology", help="kit's technology file, for the names of its LEF/DEF layer map")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--name", default=CHECK)
    args = parser.parse_args()
    started = time.time()

    try:
        layer_map = read_layer_map(args.layer_properties, args.technology) if args.layer_properties else None
        reference = None
        if args.mode == "check":
            try:
                with open(args.fingerprint, "rb") as handle:
                    reference = tomllib.load(handle)
            except (OSError, tomllib.TOMLDecodeError) as error:
                raise InputError(f"cannot read the fingerprint {args.fingerprint}: {error}")
        parts = fingerprint(args.layout, args.design, args.jobs, layer_map)
    except (InputError, LayerMapError, OSError) as error:
        print(f"{args.name}: FAIL {error}")
        return 1

    seconds = time.time() - started
    summary = (f"{parts['placement']['cells']} cells, {parts['connections']['nets']} nets, "
               f"{parts['spares']['rows']} spares, {len(parts['gds'])} GDS layers")
    if args.mode == "write":
        write_fingerprint(parts, args.fingerprint, args.source or args.layout)
        print(f"layout_fingerprint: {summary} of {args.layout} written to {args.fingerprint} in {seconds:.0f} s")
        return 0

    try:
        differences = compare(parts, reference)
    except InputError as error:
        print(f"{args.name}: FAIL {error}")
        return 1
    for line in differences:
        print(f"  {line}")
    if differences:
        shown = "; ".join(differences[:6]) + (f"; and {len(differences) - 6} more" if len(differences) > 6 else "")
        print(f"{args.name}: FAIL {len(differences)} differences from {args.fingerprint}: {shown}")
        return 1
    print(f"{args.name}: PASS {summary} of {args.layout} match {args.fingerprint} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
