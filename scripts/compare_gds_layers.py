"""Compare two GDS files layer by layer on the flattened shapes of one top cell."""

import argparse
import multiprocessing
import sys

import klayout.db as kdb

layouts = {}


def load(path):
    if path not in layouts:
        layout = kdb.Layout()
        layout.read(path)
        layouts[path] = layout
    return layouts[path]


def flat_region(path, top_name, layer_key):
    layout = load(path)
    top = layout.cell(top_name)
    layer = layout.find_layer(*layer_key)
    if layer is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(layer))


def compare_layer(job):
    first, second, top_name, layer_key = job
    regions = [flat_region(path, top_name, layer_key) for path in (first, second)]

    # shape count and summed area, overlaps included
    raw = []
    for region in regions:
        region.merged_semantics = False
        raw.append((region.count(), region.area()))
        region.merged_semantics = True

    difference = regions[0] ^ regions[1]
    return layer_key, raw, difference.count(), difference.area()


def layer_keys(path):
    layout = load(path)
    infos = [layout.get_info(index) for index in layout.layer_indexes()]
    return {(info.layer, info.datatype) for info in infos}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    for path in (args.first, args.second):
        if load(path).cell(args.top) is None:
            sys.exit(f"compare: no cell {args.top} in {path}")

    # both files are read once here and shared with the processes by the fork
    keys = sorted(layer_keys(args.first) | layer_keys(args.second))
    tasks = [(args.first, args.second, args.top, key) for key in keys]
    with multiprocessing.get_context("fork").Pool(max(1, args.jobs)) as pool:
        results = pool.map(compare_layer, tasks, chunksize=1)

    failures = 0
    for (number, datatype), raw, xor_count, xor_area in results:
        same = raw[0] == raw[1] and xor_count == 0
        failures += not same
        print(f"compare: {number}/{datatype} {'same' if same else 'DIFFERENT'}: "
              f"{raw[0][0]} and {raw[1][0]} shapes, area {raw[0][1]} and {raw[1][1]} dbu2, "
              f"xor {xor_count} polygons of {xor_area} dbu2", flush=True)
    print(f"compare: {len(results)} layers, {failures} different")
    if not results or failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
