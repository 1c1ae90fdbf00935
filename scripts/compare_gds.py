#!/usr/bin/env python3
import argparse
from collections import Counter
import multiprocessing
import os
import sys
import time

import klayout.db as kdb

from kit_layers import LayerMapError, read_layer_map
from layout_fingerprint import InputError, gds_layers, layer_texts, read_gds

CHECK = "compare-gds"


def text_changes(base, new):
    base, new = Counter(base), Counter(new)
    return sum((base - new).values()) + sum((new - base).values())


def compare_layers(task):
    base_path, new_path, layers = task
    try:
        base, base_top = read_gds(base_path, layers)
        new, new_top = read_gds(new_path, layers)
        if base.dbu != new.dbu:
            raise InputError(f"database units differ: {base.dbu} um against {new.dbu} um")
        result = {}
        for key in layers:
            info = kdb.LayerInfo(*key)
            regions = []
            texts = []
            for layout, top in ((base, base_top), (new, new_top)):
                index = layout.find_layer(info)
                if index is None:
                    regions.append(kdb.Region())
                    texts.append([])
                else:
                    regions.append(kdb.Region(top.begin_shapes_rec(index)))
                    texts.append(layer_texts(kdb.Texts(top.begin_shapes_rec(index))))
            difference = regions[0] ^ regions[1]
            result[key] = {
                "base_shapes": regions[0].count(), "new_shapes": regions[1].count(),
                "xor_polygons": difference.count(), "xor_um2": difference.area() * base.dbu * base.dbu,
                "base_texts": len(texts[0]), "new_texts": len(texts[1]),
                "texts_changed": text_changes(*texts),
            }
        return result
    except (InputError, RuntimeError) as error:
        return {"error": str(error)}


def plan(base_path, new_path, counts, jobs):
    bins = [[0, []] for _ in range(jobs)]
    for key, weight in sorted(counts.items(), key=lambda item: -item[1]):
        target = min(bins, key=lambda entry: entry[0])
        target[0] += weight
        target[1].append(key)
    return [(base_path, new_path, keys) for _, keys in bins if keys]


def describe(key, layers):
    return f"{key[0]}/{key[1]} {layers.name(key)}"


def changed(entry):
    return entry["xor_polygons"] > 0 or entry["texts_changed"] > 0


def short_change(entry):
    text = f"XOR {entry['xor_um2']:.4f} um2"
    if entry["texts_changed"]:
        text += f", {entry['texts_changed']} texts changed"
    return text


def mask_entry(key, layers, entry):
    text = f"{describe(key, layers)} {entry['new_shapes'] - entry['base_shapes']:+d} shapes"
    if entry["texts_changed"]:
        text += f" and {entry['texts_changed']} texts changed"
    return text


def change_text(entry):
    shapes = entry["new_shapes"] - entry["base_shapes"]
    text = f"{entry['base_shapes']} -> {entry['new_shapes']} shapes ({shapes:+d}), XOR {entry['xor_um2']:.4f} um2"
    if entry["texts_changed"]:
        text += f", {entry['texts_changed']} texts changed"
    return text


def write_report(path, base_path, new_path, results, layers):
    lines = [f"base {base_path}", f"new  {new_path}", "",
             f"{'layer':<8} {'name':<18} {'class':<8} {'base':>10} {'new':>10} {'change':>8} {'xor_um2':>12} "
             f"{'texts':>7} {'changed':>7}  result"]
    for key in sorted(results):
        entry = results[key]
        kind = "routing" if layers.is_routing(key) else "base"
        if not changed(entry):
            outcome = "equal"
        else:
            outcome = "changed, in the mask set" if kind == "routing" else "DIFFERS"
        lines.append(f"{str(key[0]) + '/' + str(key[1]):<8} {layers.name(key):<18} {kind:<8} "
                     f"{entry['base_shapes']:>10} {entry['new_shapes']:>10} "
                     f"{entry['new_shapes'] - entry['base_shapes']:>+8d} {entry['xor_um2']:>12.4f} "
                     f"{entry['new_texts']:>7} {entry['texts_changed']:>7}  {outcome}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="layer by layer comparison by shapes of two GDS files")
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--layer-properties", required=True, help="kit's layer properties (.lyp)")
    parser.add_argument("--technology", help="kit's technology file (.lyt) with its LEF/DEF layer map")
    parser.add_argument("--declare", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="a layer that the flow writes beyond the kit's map, with its name")
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--name", default=CHECK)
    args = parser.parse_args()
    started = time.time()

    try:
        layers = read_layer_map(args.layer_properties, args.technology, args.declare)
        for path in (args.base, args.new):
            if not os.path.isfile(path):
                raise InputError(f"no GDS file {path}")
        base_dbu, base_top, base_counts = gds_layers(args.base)
        new_dbu, new_top, new_counts = gds_layers(args.new)
        if base_dbu != new_dbu:
            raise InputError(f"database units differ: {base_dbu} um against {new_dbu} um")
        counts = {key: base_counts.get(key, 0) + new_counts.get(key, 0) for key in set(base_counts) | set(new_counts)}

        # no layer is classed by its number alone, so one that the map does not name stops the comparison
        unknown = sorted(key for key in counts if not layers.known(key))
        if unknown:
            raise InputError(f"{len(unknown)} layer{'s' if len(unknown) > 1 else ''} not in the kit's layer map: "
                             + ", ".join(f"{key[0]}/{key[1]} ({base_counts.get(key, 0)} and {new_counts.get(key, 0)} "
                                         f"shapes)" for key in unknown))
        with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
            outputs = pool.map(compare_layers, plan(args.base, args.new, counts, args.jobs), chunksize=1)
        results = {}
        for output in outputs:
            if "error" in output:
                raise InputError(output["error"])
            results.update(output)
        if set(results) != set(counts):
            raise InputError(f"{len(counts)} layers found, {len(results)} compared")
    except (InputError, LayerMapError, OSError) as error:
        print(f"{args.name}: FAIL {error}")
        return 1

    base_changed = sorted(key for key in results if not layers.is_routing(key) and changed(results[key]))
    routing_changed = sorted(key for key in results if layers.is_routing(key) and changed(results[key]))
    base_equal = sum(1 for key in results if not layers.is_routing(key)) - len(base_changed)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    write_report(args.report, args.base, args.new, results, layers)

    for key in base_changed:
        print(f"  base layer {describe(key, layers)} differs: {change_text(results[key])}")
    for key in routing_changed:
        print(f"  mask set: {describe(key, layers)}: {change_text(results[key])}")
    masks = sorted({layers.mask(key) for key in routing_changed}, key=lambda mask: (mask[1:].zfill(3), mask))
    if routing_changed:
        plural = "s" if len(routing_changed) > 1 else ""
        mask_text = (f"mask set {' '.join(masks)} ({len(routing_changed)} layer{plural} changed: "
                     + ", ".join(mask_entry(key, layers, results[key]) for key in routing_changed) + ")")
    else:
        mask_text = "no metal or via layer changed"
    seconds = time.time() - started

    if base_changed:
        shown = ", ".join(f"{describe(key, layers)} ({short_change(results[key])})" for key in base_changed[:8])
        more = f" and {len(base_changed) - 8} more" if len(base_changed) > 8 else ""
        verb = "layers differ" if len(base_changed) > 1 else "layer differs"
        print(f"{args.name}: FAIL {len(base_changed)} base {verb}: {shown}{more}; {mask_text}; "
              f"see {args.report}")
        return 1
    print(f"{args.name}: PASS {len(results)} layers compared in {seconds:.0f} s, {base_equal} base "
          f"layer{'s' if base_equal != 1 else ''} equal by shapes; {mask_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
