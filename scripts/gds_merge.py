"""Stream a routed DEF to GDS, with the cells, pads and memories taken from their own GDS files."""

import argparse
import re
import sys

import klayout.db as kdb


def keepout_boxes(def_path):
    """Placement blockages of the DEF, in microns."""
    boxes = []
    units = 1000.0
    pattern = re.compile(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = pattern.match(line)
            if match:
                corners = [int(value) / units for value in match.groups()]
                boxes.append(kdb.DBox(*corners))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--nofill", action="append", default=[],
                        help="layer/datatype that gets the keep-out as a no-fill marker")
    parser.add_argument("--allow-empty", default="^$",
                        help="regular expression for cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.map_file = args.map
    config.macro_layout_files = args.gds
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds merge: no cell {args.top} in {args.def_path}")

    # every cell below the top needs a layout of its own
    allow_empty = re.compile(args.allow_empty)
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not allow_empty.search(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds merge: {len(empty)} cells have no layout, for example {empty[0]}")

    # keep-out markers for the fill
    for marker in args.nofill:
        number, datatype = (int(value) for value in marker.split("/"))
        layer = layout.layer(number, datatype)
        for box in keepout_boxes(args.def_path):
            top.shapes(layer).insert(box)

    save = kdb.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(args.output, save)
    print(f"gds merge: {args.output}, {len(list(top.each_child_cell()))} child cells")


if __name__ == "__main__":
    main()
