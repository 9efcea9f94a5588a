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
# the seal ring's outer boundary, where the kit's density deck starts its windows
EDGE_SEAL_BOUNDARY = (39, 4)
# Activ, GatPoly, Cont, NWell and PWell blocks
DEVICE_LAYERS = (1, 5, 6, 31, 46)
ACTIV_LAYERS = ((1, 0), (1, 20))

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
LAYER_NAMES = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5"}

# Fill of Activ and GatPoly keeps this far from every cell outline and from the seal ring, which covers
# the kit's spacing to Activ, GatPoly, contacts, implants, NWell and PWell blocks inside them (AFil.c,
# AFil.d, AFil.i, GFil.d, GFil.e).
CELL_MARGIN = 1.5

# density windows of AFil.g2 and MFil.h
WINDOW = 800.0
WINDOW_STEP = 400.0
# Windows over the keep-out and the SRAMs stay under the kit's 25% with the fill above, so the fill
# within every window under 27% is replaced by a dense one.
DENSE_TARGET = 27.0

# Dense fill sits on a 5 nm grid with its origin chosen per gap, so every shape keeps half the fill
# space (0.21 um) inside its gap and no two gaps' shapes come closer than 0.42 um. Activ gets squares
# alone (AFil.a, AFil.a1, AFil.b), and metal squares and bars along either routing direction.
GRID = 0.005
HALF_SPACE = 0.21
DENSE_ACTIV = ((4.5, 4.5), (2.0, 2.0), (1.0, 1.0))
DENSE_METAL = ((2.0, 2.0), (1.0, 3.0), (3.0, 1.0), (1.0, 1.0))
# Dense Activ keeps 1.1 um from the tiles outside its windows, the space of Activ fill to GatPoly.
TILE_CLEARANCE = 1.1


def density_windows(die, dbu):
    def starts(low, high):
        size = int(round(WINDOW / dbu))
        step = int(round(WINDOW_STEP / dbu))
        values = list(range(low, high - size + 1, step))
        if values[-1] + size < high:
            values.append(high - size)
        return values

    size = int(round(WINDOW / dbu))
    return [kdb.Box(x, y, x + size, y + size)
            for x in starts(die.left, die.right) for y in starts(die.bottom, die.top)]


def low_windows(name, shapes, fill, windows, dbu):
    """Windows where the merged shapes and the fill cover less than the dense target."""
    low = kdb.Region()
    for window in windows:
        coverage = 100.0 * (shapes.area(window) + fill.area(window)) / window.area()
        if coverage < DENSE_TARGET:
            corner = window.p1.to_dtype(dbu)
            print(f"fill: {name} window at ({corner.x:.0f}, {corner.y:.0f}) has {coverage:.2f}%, dense fill",
                  flush=True)
            low.insert(window)
    low.merge()
    return low


def grid_fill(room, shapes, dbu):
    """Boxes on the 5 nm grid, each with its half space inside one gap of the room, largest first."""
    scale = int(round(GRID / dbu))
    scratch = kdb.Layout()
    scratch.dbu = GRID
    layer = scratch.layer(1, 0)
    halo = int(round(HALF_SPACE / GRID))
    # shrunk by one grid step, so that rounding onto the coarser grid never enlarges the room
    room = room.sized(-scale).transformed(kdb.ICplxTrans(1.0 / scale))
    boxes = kdb.Region()
    for width, height in shapes:
        width, height = int(round(width / GRID)), int(round(height / GRID))
        cell = scratch.create_cell(f"box_{width}_{height}")
        cell.shapes(layer).insert(kdb.Box(halo, halo, halo + width, halo + height))
        footprint = kdb.Box(0, 0, width + 2 * halo, height + 2 * halo)
        placed = scratch.create_cell(f"placed_{width}_{height}")
        placed.fill_region(room, cell.cell_index(), footprint, kdb.Vector(footprint.width(), 0),
                           kdb.Vector(0, footprint.height()), None, None, kdb.Vector(0, 0), None)
        new = kdb.Region(placed.begin_shapes_rec(layer))
        room -= new.sized(halo)
        boxes += new
    boxes = boxes.transformed(kdb.ICplxTrans(float(scale)))
    boxes.merged_semantics = False
    return boxes


def count_instances(top, cell):
    return sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())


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
    boundary_layer = layout.find_layer(*EDGE_SEAL_BOUNDARY)
    if boundary_layer is None:
        sys.exit("fill: the layout has no seal ring boundary")
    windows = density_windows(top.bbox_per_layer(boundary_layer), dbu)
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

    # fill tile, with the low Activ windows left to dense squares
    tile = layout.create_cell("activ_poly_fill")
    for (number, datatype), box in ((ACTIV_FILL, ACTIV_BOX), (GATPOLY_FILL, GATPOLY_BOX)):
        tile.shapes(layout.layer(number, datatype)).insert(kdb.DBox(*box))
    tile_box = kdb.DBox(0, 0, *TILE).to_itype(dbu)

    activ = kdb.Region()
    for number, datatype in ACTIV_LAYERS:
        layer = layout.find_layer(number, datatype)
        if layer is not None:
            activ += kdb.Region(top.begin_shapes_rec(layer))
    activ.merge()
    trial_cell = layout.create_cell("activ_poly_trial")
    trial_cell.fill_region(room, tile.cell_index(), tile_box, kdb.Vector(tile_box.width(), 0),
                           kdb.Vector(0, tile_box.height()), kdb.Vector(0, 0), None, kdb.Vector(0, 0), None)
    trial = kdb.Region(trial_cell.begin_shapes_rec(layout.layer(*ACTIV_FILL)))
    trial.merged_semantics = False
    dense = low_windows("Activ", activ, trial, windows, dbu)
    # the trial region reads its shapes from the cell, so it goes first
    del trial
    layout.delete_cell(trial_cell.cell_index())

    top.fill_region(room - dense, tile.cell_index(), tile_box, kdb.Vector(tile_box.width(), 0),
                    kdb.Vector(0, tile_box.height()), kdb.Vector(0, 0), None, kdb.Vector(0, 0), None)
    tiles = count_instances(top, tile)
    print(f"fill: {tiles} tiles of Activ and GatPoly, {room.area() * dbu * dbu * 1e-6:.3f} mm2 of room", flush=True)
    if not dense.is_empty():
        tiled = kdb.Region()
        for layer in (ACTIV_FILL, GATPOLY_FILL):
            tiled += kdb.Region(top.begin_shapes_rec(layout.layer(*layer)))
        squares = grid_fill((room & dense) - tiled.sized(int(round(TILE_CLEARANCE / dbu))), DENSE_ACTIV, dbu)
        top.shapes(layout.layer(*ACTIV_FILL)).insert(squares)
        print(f"fill: {squares.count()} dense Activ squares", flush=True)

    # metal top-up
    # The squares outside the dense windows sit on one grid from the origin, so that all lie on the
    # manufacturing grid and no two squares from neighbouring gaps come closer than the grid's own spacing.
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
        metal = kdb.Region()
        for datatype in (0, 2, 22):
            layer = layout.find_layer(number, datatype)
            if layer is not None:
                metal += kdb.Region(top.begin_shapes_rec(layer))
        metal.merge()
        allowed = inner - keepout - trans
        if number in MEMORY_LAYERS:
            allowed -= memories
        fill_layer = layout.layer(number, 22)

        def grid_passes(region):
            group = layout.create_cell(f"metal_fill_{number}")
            squares = kdb.Region()
            for size, tile in ((METAL_SQUARE, METAL_TILE), (SMALL_SQUARE, SMALL_TILE)):
                room = region - (metal + squares).sized(space)
                border = (tile - size) / 2
                pitch = int(round(tile / dbu))
                cell = layout.create_cell(f"metal_fill_{number}_{int(round(size * 1000))}")
                cell.shapes(fill_layer).insert(kdb.DBox(border, border, border + size, border + size))
                group.fill_region(room, cell.cell_index(), kdb.Box(0, 0, pitch, pitch), kdb.Point(0, 0))
                squares = kdb.Region(group.begin_shapes_rec(fill_layer))
            squares.merged_semantics = False
            return group, squares

        group, squares = grid_passes(allowed)
        dense = low_windows(LAYER_NAMES[number], metal, squares, windows, dbu)
        if not dense.is_empty():
            del squares
            layout.prune_cell(group.cell_index(), -1)
            group, squares = grid_passes(allowed - dense)
        top.insert(kdb.CellInstArray(group.cell_index(), kdb.Trans()))
        for size in (METAL_SQUARE, SMALL_SQUARE):
            cell = layout.cell(f"metal_fill_{number}_{int(round(size * 1000))}")
            print(f"fill: {count_instances(group, cell)} metal squares of {size} um on layer {number}", flush=True)
        if not dense.is_empty():
            room = (allowed & dense) - (metal + squares).sized(int(round(HALF_SPACE / dbu)))
            boxes = grid_fill(room, DENSE_METAL, dbu)
            top.shapes(fill_layer).insert(boxes)
            print(f"fill: {boxes.count()} dense metal shapes on layer {number}", flush=True)

    save = kdb.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(args.output, save)


if __name__ == "__main__":
    main()
