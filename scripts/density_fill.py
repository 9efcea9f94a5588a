"""Fill Activ and GatPoly between the cells of a merged GDS, and top up the metal fill in the gaps that
the kit's fill leaves, inside the seal ring."""

import argparse
import fnmatch
import heapq
import itertools
import multiprocessing
import os
import sys
import time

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

# The metal grid passes run in vertical stripes, each a task of its own. The stripe width is a multiple
# of 33 um, so both square grids (2.2 and 1.5 um) from the origin have a cell edge on every stripe edge
# and every square falls in one stripe. A stripe reads the metal 5 um beyond its edges, more than one
# grid cell and the fill space.
STRIPE = 132.0
STRIPE_HALO = 5.0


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


def low_windows(name, coverages, windows, dbu):
    """Windows where the merged shapes and the fill cover less than the dense target, with a line for each."""
    low = kdb.Region()
    lines = []
    for window, coverage in zip(windows, coverages):
        if coverage < DENSE_TARGET:
            corner = window.p1.to_dtype(dbu)
            lines.append(f"fill: {name} window at ({corner.x:.0f}, {corner.y:.0f}) has {coverage:.2f}%, "
                         "dense fill")
            low.insert(window)
    low.merge()
    return low, lines


def coverage(shapes, fill, windows):
    return [100.0 * (shapes.area(window) + fill.area(window)) / window.area() for window in windows]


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


# state of the parent, seen by the stripe processes after the fork
shared = {}


def grid_squares(layout, number, metal, allowed, stripe, dense):
    """Both passes of grid squares in one stripe, as (size, x, y) of each square's grid cell."""
    dbu = layout.dbu
    space = int(round(METAL_SPACE / dbu))
    scratch = kdb.Layout()
    scratch.dbu = dbu
    fill_layer = scratch.layer(number, 22)
    group = scratch.create_cell("group")
    region = allowed - dense if dense is not None else allowed

    # The first pass also fills one grid cell beyond either edge, because those squares are within
    # the fill space of the second pass inside the stripe.
    first_pitch = int(round(METAL_TILE / dbu))
    reach = (stripe.enlarged(first_pitch, 0), stripe)
    placed = []
    squares = kdb.Region()
    for (size, tile), bounds in zip(((METAL_SQUARE, METAL_TILE), (SMALL_SQUARE, SMALL_TILE)), reach):
        room = (region & kdb.Region(bounds)) - (metal + squares).sized(space)
        border = (tile - size) / 2
        pitch = int(round(tile / dbu))
        cell = scratch.create_cell(f"square_{int(round(size * 1000))}")
        cell.shapes(fill_layer).insert(kdb.DBox(border, border, border + size, border + size))
        group.fill_region(room, cell.cell_index(), kdb.Box(0, 0, pitch, pitch), kdb.Point(0, 0))
        for instance in group.each_inst():
            if instance.cell_index == cell.cell_index():
                for trans in instance.cell_inst.each_trans():
                    x, y = trans.disp.x, trans.disp.y
                    if stripe.left <= x and x + pitch <= stripe.right:
                        placed.append((size, x, y))
        squares = kdb.Region(group.begin_shapes_rec(fill_layer))
    squares.merged_semantics = False
    return placed, squares


def square_box(size, x, y, dbu):
    tile = METAL_TILE if size == METAL_SQUARE else SMALL_TILE
    border = int(round((tile - size) / 2 / dbu))
    width = int(round(size / dbu))
    return kdb.Box(x + border, y + border, x + border + width, y + border + width)


def metal_stripe(task):
    """Grid squares of one layer in one stripe, with the window areas or the dense fill's room."""
    number, left, right, dense_polygons = task
    layout, top = shared["layout"], shared["top"]
    dbu = layout.dbu
    extent = top.bbox()
    stripe = kdb.Box(left, extent.bottom, right, extent.top)
    stripe_region = kdb.Region(stripe)

    halo = int(round(STRIPE_HALO / dbu))
    near = stripe.enlarged(halo, 0)
    metal = kdb.Region()
    for datatype in (0, 2, 22):
        layer = layout.find_layer(number, datatype)
        if layer is not None:
            metal += kdb.Region(top.begin_shapes_rec_overlapping(layer, near))
    metal.merge()
    allowed = shared["allowed"][number] & kdb.Region(near)

    dense = None
    if dense_polygons is not None:
        dense = kdb.Region()
        for text in dense_polygons:
            dense.insert(kdb.Polygon.from_s(text))
        dense.merge()
    placed, squares = grid_squares(layout, number, metal, allowed, stripe, dense)

    # window areas of this stripe alone, which add up to the whole die's
    if dense is None:
        metal_inside = metal & stripe_region
        fill_inside = kdb.Region()
        fill_inside.merged_semantics = False
        for size, x, y in placed:
            fill_inside.insert(square_box(size, x, y, dbu))
        areas = [(metal_inside.area(window), fill_inside.area(window)) for window in shared["windows"]]
        return "first", number, (placed, areas)

    # Squares of the next stripe keep at least 0.25 um from the edge, more than the half space, so
    # they cannot reach into this stripe's room.
    half_space = int(round(HALF_SPACE / dbu))
    room = (shared["allowed"][number] & dense & stripe_region) - (metal + squares).sized(half_space)
    return "second", number, (placed, [str(polygon) for polygon in room.each()])


def box_list(region):
    return [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in region.each())]


def activ_fill(task):
    """Activ and GatPoly tiles, with dense Activ squares in the low windows."""
    layout, top, room, windows = shared["layout"], shared["top"], shared["room"], shared["windows"]
    dbu = layout.dbu
    tile = layout.cell("activ_poly_fill")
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
    dense, lines = low_windows("Activ", coverage(activ, trial, windows), windows, dbu)
    # the trial region reads its shapes from the cell, so it goes first
    del trial
    layout.delete_cell(trial_cell.cell_index())

    # The tiles go into a cell of their own, because this process keeps the layout for later tasks.
    # The parent places the same arrays in the top cell.
    placed = layout.create_cell("activ_poly_placed")
    placed.fill_region(room - dense, tile.cell_index(), tile_box, kdb.Vector(tile_box.width(), 0),
                       kdb.Vector(0, tile_box.height()), kdb.Vector(0, 0), None, kdb.Vector(0, 0), None)
    arrays = []
    for instance in placed.each_inst():
        array = instance.cell_inst
        arrays.append((array.trans.disp.x, array.trans.disp.y, array.a.x, array.a.y, array.b.x, array.b.y,
                       max(array.na, 1), max(array.nb, 1)))
    squares = None
    if not dense.is_empty():
        tiled = kdb.Region()
        for layer in (ACTIV_FILL, GATPOLY_FILL):
            index = layout.layer(*layer)
            tiled += kdb.Region(top.begin_shapes_rec(index)) + kdb.Region(placed.begin_shapes_rec(index))
        boxes = grid_fill((room & dense) - tiled.sized(int(round(TILE_CLEARANCE / dbu))), DENSE_ACTIV, dbu)
        squares = box_list(boxes)
    layout.delete_cell(placed.cell_index())
    return "activ", lines, arrays, squares


def dense_part(task):
    number, polygons = task
    room = kdb.Region()
    for text in polygons:
        room.insert(kdb.Polygon.from_s(text))
    boxes = grid_fill(room, DENSE_METAL, shared["layout"].dbu)
    return "dense", number, box_list(boxes)


def split_room(room, parts):
    """Pieces of the room in groups of about equal vertex count, with the count of each group. A piece is
    never split, because the dense fill takes its origin from the whole piece."""
    groups = [[0, []] for _ in range(parts)]
    for polygon in sorted(room.each(), key=lambda polygon: -polygon.num_points()):
        lightest = min(groups, key=lambda group: group[0])
        lightest[0] += polygon.num_points()
        lightest[1].append(str(polygon))
    return [(weight, texts) for weight, texts in groups if texts]


class Done:
    """Result of a task run in this process, for a single job."""

    def __init__(self, value):
        self.value = value

    def ready(self):
        return True

    def get(self):
        return self.value


def place_squares(layout, group, number, placed):
    """Rows of grid squares as instance arrays, one row per run of neighbouring grid cells."""
    fill_layer = layout.layer(number, 22)
    counts = {}
    for size, tile in ((METAL_SQUARE, METAL_TILE), (SMALL_SQUARE, SMALL_TILE)):
        cell = layout.create_cell(f"metal_fill_{number}_{int(round(size * 1000))}")
        border = (tile - size) / 2
        cell.shapes(fill_layer).insert(kdb.DBox(border, border, border + size, border + size))
        pitch = int(round(tile / layout.dbu))
        cells = sorted((y, x) for square, x, y in placed if square == size)
        start = 0
        while start < len(cells):
            end = start + 1
            while (end < len(cells) and cells[end][0] == cells[start][0]
                   and cells[end][1] == cells[start][1] + (end - start) * pitch):
                end += 1
            y, x = cells[start]
            group.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(kdb.Vector(x, y)),
                                           kdb.Vector(pitch, 0), kdb.Vector(0, 0), end - start, 1))
            start = end
        counts[size] = len(cells)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    jobs = max(1, args.jobs)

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

    # fill tile of Activ and GatPoly, placed by its own task
    tile = layout.create_cell("activ_poly_fill")
    for (number, datatype), box in ((ACTIV_FILL, ACTIV_BOX), (GATPOLY_FILL, GATPOLY_BOX)):
        tile.shapes(layout.layer(number, datatype)).insert(kdb.DBox(*box))

    # metal top-up
    # The squares outside the dense windows sit on one grid from the origin, so that all lie on the
    # manufacturing grid and no two squares from neighbouring gaps come closer than the grid's own spacing.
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
    allowed = {}
    for number in METAL_LAYERS:
        allowed[number] = inner - keepout - trans
        if number in MEMORY_LAYERS:
            allowed[number] -= memories

    width = int(round(STRIPE / dbu))
    extent = inner.bbox()
    first = extent.left // width * width
    stripes = [(left, left + width) for left in range(first, extent.right, width)]
    print(f"fill: jobs {jobs}, metal in {len(stripes)} stripes of {STRIPE:.0f} um", flush=True)

    shared.update(layout=layout, top=top, room=room, allowed=allowed, windows=windows)
    pool = multiprocessing.get_context("fork").Pool(jobs) if jobs > 1 else None

    # The tasks wait in a queue of their own, so that each stage of a layer starts as soon as the one
    # before it ends: the Activ first, then the dense fill, largest part first, then the stripes of the
    # second grid pass and last those of the first.
    queue = []
    order = itertools.count()

    def submit(rank, function, task):
        heapq.heappush(queue, (rank, next(order), function, task))

    submit((0, 0), activ_fill, None)
    for index, number in enumerate(METAL_LAYERS):
        for left, right in stripes:
            submit((3, index), metal_stripe, (number, left, right, None))

    placed = {number: [] for number in METAL_LAYERS}
    areas = {number: [[0, 0] for _ in windows] for number in METAL_LAYERS}
    rooms = {number: kdb.Region() for number in METAL_LAYERS}
    dense_boxes = {number: [] for number in METAL_LAYERS}
    dense = {}
    lines = {}
    waiting = {number: len(stripes) for number in METAL_LAYERS}
    stage = {number: "first" for number in METAL_LAYERS}
    running = []
    while queue or running:
        while queue and len(running) < jobs:
            _, _, function, task = heapq.heappop(queue)
            running.append(pool.apply_async(function, (task,)) if pool else Done(function(task)))
        finished = [result for result in running if result.ready()]
        if not finished:
            time.sleep(0.05)
            continue
        for result in finished:
            running.remove(result)
            kind, *values = result.get()
            if kind == "activ":
                activ_result = values
                continue
            number, payload = values
            index = METAL_LAYERS.index(number)
            if kind == "first":
                placed[number] += payload[0]
                for total, (metal_area, fill_area) in zip(areas[number], payload[1]):
                    total[0] += metal_area
                    total[1] += fill_area
            elif kind == "second":
                placed[number] += payload[0]
                for text in payload[1]:
                    rooms[number].insert(kdb.Polygon.from_s(text))
            else:
                dense_boxes[number] += payload
            waiting[number] -= 1
            if waiting[number]:
                continue

            # next stage of this layer
            if stage[number] == "first":
                coverages = [100.0 * (metal_area + fill_area) / window.area()
                             for window, (metal_area, fill_area) in zip(windows, areas[number])]
                dense[number], lines[number] = low_windows(LAYER_NAMES[number], coverages, windows, dbu)
                if not dense[number].is_empty():
                    placed[number] = []
                    polygons = [str(polygon) for polygon in dense[number].each()]
                    for left, right in stripes:
                        submit((2, index), metal_stripe, (number, left, right, polygons))
                    stage[number] = "second"
                    waiting[number] = len(stripes)
            elif stage[number] == "second":
                rooms[number].merge()
                parts = split_room(rooms[number], 4 * jobs)
                for weight, part in parts:
                    submit((1, -weight), dense_part, (number, part))
                stage[number] = "dense"
                waiting[number] = len(parts)
    if pool:
        pool.close()
        pool.join()

    # results in the layout
    lines_activ, arrays, squares = activ_result
    for line in lines_activ:
        print(line, flush=True)
    tile = layout.cell("activ_poly_fill")
    for x, y, ax, ay, bx, by, na, nb in arrays:
        if na * nb > 1:
            top.insert(kdb.CellInstArray(tile.cell_index(), kdb.Trans(kdb.Vector(x, y)), kdb.Vector(ax, ay),
                                         kdb.Vector(bx, by), na, nb))
        else:
            top.insert(kdb.CellInstArray(tile.cell_index(), kdb.Trans(kdb.Vector(x, y))))
    tiles = count_instances(top, tile)
    print(f"fill: {tiles} tiles of Activ and GatPoly, {room.area() * dbu * dbu * 1e-6:.3f} mm2 of room", flush=True)
    if squares is not None:
        shapes = top.shapes(layout.layer(*ACTIV_FILL))
        for box in sorted(squares):
            shapes.insert(kdb.Box(*box))
        print(f"fill: {len(squares)} dense Activ squares", flush=True)

    for number in METAL_LAYERS:
        for line in lines[number]:
            print(line, flush=True)
        group = layout.create_cell(f"metal_fill_{number}")
        counts = place_squares(layout, group, number, placed[number])
        top.insert(kdb.CellInstArray(group.cell_index(), kdb.Trans()))
        for size in (METAL_SQUARE, SMALL_SQUARE):
            print(f"fill: {counts[size]} metal squares of {size} um on layer {number}", flush=True)
        if not dense[number].is_empty():
            shapes = top.shapes(layout.layer(number, 22))
            for box in sorted(dense_boxes[number]):
                shapes.insert(kdb.Box(*box))
            print(f"fill: {len(dense_boxes[number])} dense metal shapes on layer {number}", flush=True)

    save = kdb.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(args.output, save)


if __name__ == "__main__":
    main()
