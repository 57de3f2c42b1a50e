#!/usr/bin/env python3
"""Base-layer XOR of two steppings"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checks_common as common  # noqa: E402

try:
    import klayout.db as db
except ImportError:
    db = None

NAME = "xor_base_layers"
# M1 and every layer above it may change in a metal-only stepping.
METAL = re.compile(r"^[MV][1-9]$")


def base_layers(path):
    """Read the kit's layer map and give {layer number: name} for the layers below M1"""
    names = {}
    with open(common.need(path, "layer map")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#"):
                continue
            name, number = fields[0], fields[2]
            if number.isdigit() and not METAL.match(name):
                names[int(number)] = name
    if not names:
        raise common.CheckFailure(f"{path} names no layer below M1")
    return names


def read(path, name):
    layout = db.Layout()
    layout.read(common.need(path, "GDS"))
    top = layout.cell(name)
    if top is None:
        raise common.CheckFailure(f"{path} has no cell {name}")
    return layout, top


def compare(cell, path_a0, path_b0, names, threads):
    """XOR every base layer under one cell of two layouts, and count the differing polygons by layer"""
    started = time.time()
    layout_a0, top_a0 = read(path_a0, cell)
    layout_b0, top_b0 = read(path_b0, cell)
    print(f"xor: {cell}: read {path_a0} and {path_b0} in {time.time() - started:.1f} s", flush=True)
    if abs(layout_a0.dbu - layout_b0.dbu) > 1e-12:
        raise common.CheckFailure(f"{cell}: database units differ ({layout_a0.dbu} and {layout_b0.dbu} um)")

    # Sort the layers that either file uses
    present = {(info.layer, info.datatype) for layout in (layout_a0, layout_b0) for info in layout.layer_infos()}
    compared = sorted(pair for pair in present if pair[0] in names)
    skipped = sorted(pair for pair in present if pair[0] not in names)
    print(f"xor: {cell}: comparing {', '.join(f'{names[l]} {l}/{d}' for l, d in compared)}", flush=True)
    print(f"xor: {cell}: not compared {', '.join(f'{l}/{d}' for l, d in skipped)}", flush=True)
    if not compared:
        raise common.CheckFailure(f"{cell}: neither file has a layer below M1")

    # XOR each layer hierarchically, A0 against B0
    store = db.DeepShapeStore()
    store.threads = threads
    differences = {}
    shapes = 0
    for layer, datatype in compared:
        regions = []
        for layout, top in ((layout_a0, top_a0), (layout_b0, top_b0)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        count = (regions[0] ^ regions[1]).count()
        shapes += regions[0].count()
        differences[(layer, datatype)] = count
        print(f"xor: {cell}: {names[layer]} {layer}/{datatype}: {count} differences", flush=True)
    print(f"xor: {cell}: {len(compared)} layers, {shapes} polygons in A0, {time.time() - started:.1f} s", flush=True)
    if not shapes:
        raise common.CheckFailure(f"{cell}: {path_a0} has no shape below M1")
    return {f"{names[layer]} {layer}/{datatype}": count for (layer, datatype), count in differences.items() if count}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layer-map", required=True, help="the kit's GDS layer map")
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CELL", "A0_GDS", "B0_GDS"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    def body():
        if db is None:
            raise common.CheckFailure("the KLayout Python module is missing")
        names = base_layers(args.layer_map)
        print(f"xor: layers below M1 in {args.layer_map}: "
              f"{', '.join(f'{name} {number}' for number, name in sorted(names.items()))}", flush=True)
        failed = []
        for cell, path_a0, path_b0 in args.pair:
            differing = compare(cell, path_a0, path_b0, names, args.threads)
            if differing:
                failed.append(f"{cell} differs on {', '.join(f'{layer} ({count})' for layer, count in differing.items())}")
        return "; ".join(failed) or None

    common.guarded(NAME, body)


if __name__ == "__main__":
    main()
