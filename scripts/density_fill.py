"""Fill Activ and GatPoly between the cells, pads and memories of a merged GDS, inside its seal ring."""

import argparse
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_merge import keepout_boxes  # noqa: E402

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
# Activ, GatPoly, Cont, NWell and PWell blocks
DEVICE_LAYERS = (1, 5, 6, 31, 46)

# One tile holds an Activ square and a GatPoly bar, 1.1 um apart and 1.1 um from the next tile, with
# 1.6 um between rows (kit rules AFil.a, AFil.b, GFil.b, GFil.c and GFil.d).
TILE = (7.0, 5.0)
ACTIV_BOX = (0.5, 0.8, 3.9, 4.2)
GATPOLY_BOX = (5.0, 0.8, 6.4, 4.2)

# Fill keeps this far from every cell outline, which covers the kit's spacing to Activ, GatPoly,
# contacts, NWell and PWell blocks inside the cells (AFil.c, AFil.d, AFil.i, GFil.d, GFil.e).
CELL_MARGIN = 1.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: no cell {args.top} in {args.input}")
    dbu = layout.dbu

    # room inside the seal ring
    seal_layer = layout.find_layer(*EDGE_SEAL)
    if seal_layer is None:
        sys.exit("fill: the layout has no seal ring")
    room = kdb.Region(top.begin_shapes_rec(seal_layer)).holes()
    room.merge()

    # outlines of the cells that hold devices, and the keep-out
    device_layers = [layout.find_layer(number, 0) for number in DEVICE_LAYERS]
    device_layers = [layer for layer in device_layers if layer is not None]
    has_devices = {}
    outlines = kdb.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in has_devices:
            has_devices[cell.cell_index()] = cell.name != "sealring" and any(
                not cell.bbox(layer).empty() for layer in device_layers)
        if has_devices[cell.cell_index()]:
            outlines.insert(instance.bbox())
    margin = int(round(CELL_MARGIN / dbu))
    outlines.size(margin)
    for box in keepout_boxes(args.def_path):
        outlines.insert(box.to_itype(dbu).enlarged(margin, margin))
    outlines.merge()
    room -= outlines

    # fill tile
    tile = layout.create_cell("activ_poly_fill")
    for (number, datatype), box in ((ACTIV_FILL, ACTIV_BOX), (GATPOLY_FILL, GATPOLY_BOX)):
        tile.shapes(layout.layer(number, datatype)).insert(kdb.DBox(*box))
    tile_box = kdb.DBox(0, 0, *TILE).to_itype(dbu)
    top.fill_region_multi(room, tile.cell_index(), tile_box, kdb.Vector(tile_box.width(), 0),
                          kdb.Vector(0, tile_box.height()), kdb.Vector(0, 0))
    tiles = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())

    save = kdb.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(args.output, save)
    print(f"fill: {tiles} tiles of Activ and GatPoly, {room.area() * dbu * dbu * 1e-6:.3f} mm2 of room")


if __name__ == "__main__":
    main()
