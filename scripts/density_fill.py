"""Fill Activ and GatPoly between the cells of a merged GDS, and top up the metal fill in the gaps that
the kit's fill leaves, inside the seal ring."""

import argparse
import fnmatch
import os
import sys

import klayout.db as kdb

sys.dont_write_bytecode = True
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

# Metal squares of 1.6 um, 0.6 um apart, fit the 2.5 um between the Metal1 rails of two rows, where the
# kit's fill finds no room, and the gaps between wires. They keep 0.42 um from other metal (MFil.b,
# M1Fil.c) and 1 um from TRANS (MFil.d).
METAL_LAYERS = (8, 10, 30, 50, 67)
METAL_TILE = 2.2
METAL_SQUARE = 1.6
# A second pass of 1 um squares (the kit's minimum fill width) on a 1.5 um grid reaches the narrow gaps
# that the first leaves, which held some 800 um windows under the 25% coverage of MFil.h.
SMALL_TILE = 1.5
SMALL_SQUARE = 1.0
METAL_SPACE = 0.42
TRANS = (26, 0)
TRANS_SPACE = 1.0
# Metal1 to Metal4 stay out of the memories, whose LEF obstructs them.
MEMORY_CELLS = "RM_IHPSG13_*"
MEMORY_LAYERS = (8, 10, 30, 50)

# Fill of Activ and GatPoly keeps this far from every cell outline and from the seal ring, which covers
# the kit's spacing to Activ, GatPoly, contacts, implants, NWell and PWell blocks inside them (AFil.c,
# AFil.d, AFil.i, GFil.d, GFil.e).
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
    inner = kdb.Region(top.begin_shapes_rec(seal_layer)).holes()
    inner.merge()
    margin = int(round(CELL_MARGIN / dbu))
    room = inner.sized(-margin)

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
    print(f"fill: {tiles} tiles of Activ and GatPoly, {room.area() * dbu * dbu * 1e-6:.3f} mm2 of room", flush=True)

    # metal top-up
    # Every square sits on one grid from the origin, so that all lie on the manufacturing grid and no
    # two squares from neighbouring gaps come closer than the grid's own spacing.
    space = int(round(METAL_SPACE / dbu))
    memories = kdb.Region()
    for instance in top.each_inst():
        if fnmatch.fnmatch(instance.cell.name, MEMORY_CELLS):
            memories.insert(instance.bbox())
    keepout = kdb.Region()
    for box in keepout_boxes(args.def_path):
        keepout.insert(box.to_itype(dbu))
    trans = kdb.Region()
    trans_layer = layout.find_layer(*TRANS)
    if trans_layer is not None:
        trans = kdb.Region(top.begin_shapes_rec(trans_layer)).sized(int(round(TRANS_SPACE / dbu)))
    for number in METAL_LAYERS:
        for size, tile in ((METAL_SQUARE, METAL_TILE), (SMALL_SQUARE, SMALL_TILE)):
            metal = kdb.Region()
            for datatype in (0, 2, 22):
                layer = layout.find_layer(number, datatype)
                if layer is not None:
                    metal += kdb.Region(top.begin_shapes_rec(layer))
            room = inner - metal.sized(space) - keepout - trans
            if number in MEMORY_LAYERS:
                room -= memories
            border = (tile - size) / 2
            pitch = int(round(tile / dbu))
            cell = layout.create_cell(f"metal_fill_{number}_{int(round(size * 1000))}")
            cell.shapes(layout.layer(number, 22)).insert(kdb.DBox(border, border, border + size, border + size))
            top.fill_region(room, cell.cell_index(), kdb.Box(0, 0, pitch, pitch), kdb.Point(0, 0))
            count = sum(instance.cell_inst.size() for instance in top.each_inst()
                        if instance.cell_index == cell.cell_index())
            print(f"fill: {count} metal squares of {size} um on layer {number}", flush=True)

    save = kdb.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(args.output, save)


if __name__ == "__main__":
    main()
