# Metal fill beside rails and routing
#
# Run as: klayout -zz -r flow/gds_fill_metal.py -rd in_file=GDS -rd out_file=GDS -rd step=rails|routing
# The kit's metal fill keeps its squares 1.5 to 2 um apart, so it finds little room
# between the rails of filler cells and between routed wires, and core windows stay
# under the 25% of metal that each 800 x 800 um window needs.
# Step rails, before the kit's fill, puts Metal1:filler bars into the 2.5 um between
# the rails of filler cells. Step routing, after it, puts bars along the routing
# direction of Metal2 to Metal5 into the gaps between wires, 1 um away from the kit's
# fill, so that open areas keep the kit's pattern alone. A gap pass of step routing
# then fills what the bars leave with bars and squares of the minimum fill width,
# 0.42 um from all fill, which need only 1 um of free width after the keep-outs.
# Every fill shape lies on the 5 nm manufacturing grid.

import re
import sys
import time

import pya

# Fill of each step: layer, keep-out from existing fill, unit and bar in um
# Metal:filler width 1 to 5 um (MFil.a1, MFil.a2), space 0.42 um (MFil.b) and 0.42 um
# to metal (MFil.c). Each area takes its own best lattice, and the bars' space is
# checked once all are placed.
steps = {
    "rails": [
        (8, 0.42, (4.0, 2.42), (0.0, 0.0, 3.0, 2.0)),
    ],
    "routing": [
        (10, 1.0, (1.42, 3.42), (0.0, 0.0, 1.0, 3.0)),
        (30, 1.0, (3.42, 1.42), (0.0, 0.0, 3.0, 1.0)),
        (50, 1.0, (1.42, 3.42), (0.0, 0.0, 1.0, 3.0)),
        (67, 1.0, (3.42, 1.42), (0.0, 0.0, 3.0, 1.0)),
    ],
}

# Gap pass of step routing: shapes in um, each placed where it fits whole and kept
# 0.42 um from all fill (MFil.b)
gap_shapes = {
    10: [(1.0, 3.0), (1.0, 1.0)],
    30: [(3.0, 1.0), (1.0, 1.0)],
    50: [(1.0, 3.0), (1.0, 1.0)],
    67: [(3.0, 1.0), (1.0, 1.0)],
}
fill_space = 0.42

# Keep-out in um of each metal layer's drawing, pin and slit datatypes, and of TRANS
metal_keepout = 0.42
trans_keepout = 1.0
seal_keepout = 2.0
edge_seal = (39, 0)

# Filler cells of the rows, where step rails fills
filler_cells = re.compile(r"sg13g2_(fill|decap)_[0-9]+$")

# Tiles in um, each filled on its own; their edges keep half the fill space
tile_size = 400.0
tile_margin = 0.21

# Manufacturing grid in um
grid = 0.005


def fail(message):
    print(f"gds_fill_metal: error: {message}")
    sys.exit(1)


if step not in steps:
    fail(f"unknown step {step}, expected one of {' '.join(steps)}")
start = time.time()
layout = pya.Layout()
layout.read(in_file)
if len(layout.top_cells()) != 1:
    fail("the layout needs exactly one top cell")
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def snap(value):
    step = um(grid)
    return step * round(value / step)


# Fill through a scratch cell onto the grid
# The fill tool takes each area's lattice from the area's vertices, which lie off the
# grid wherever a keep-out has cut corners. Such areas are filled again, shrunk by one
# grid step and less the footprints of the placements kept, and each of their
# placements is rounded to the grid, which moves it less than the shrink.
def fill_on_grid(cell, area, footprint, *fill_arguments):
    step = um(grid)
    cell.clear_insts()
    cell.fill_region(area, *fill_arguments)
    kept = []
    stray = pya.Region()
    for instance in cell.each_inst():
        array = instance.cell_inst
        if array.trans.disp.x % step or array.trans.disp.y % step:
            stray.insert(array.bbox(layout))
        else:
            kept.append(array)
    cell.clear_insts()
    if stray.is_empty():
        return kept
    taken = pya.Region()
    for array in kept:
        last = array.trans.disp + array.a * max(array.na - 1, 0) + array.b * max(array.nb - 1, 0)
        taken.insert(footprint.moved(array.trans.disp) + footprint.moved(last))
    cell.fill_region((area.interacting(stray) - taken).sized(-step), *fill_arguments)
    for instance in cell.each_inst():
        array = instance.cell_inst
        shift = array.trans.disp
        array.trans = pya.Trans(pya.Vector(snap(shift.x), snap(shift.y)))
        kept.append(array)
    cell.clear_insts()
    return kept


def shapes_near(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec_touching(index, box))


# Area inside the seal ring
seal_index = layout.find_layer(*edge_seal)
if seal_index is None:
    fail("no EdgeSeal shapes: add the seal ring first")
inside = pya.Region(top.begin_shapes_rec(seal_index)).merged().holes()
if inside.count() != 1:
    fail(f"the seal ring encloses {inside.count()} areas, expected 1")
inside = inside.sized(-um(seal_keepout))

# Area of the step: the filler cells' extents, or all inside the seal ring
if step == "rails":
    fill_limit = pya.Region()
    for instance in top.each_inst():
        if filler_cells.match(instance.cell.name):
            fill_limit.insert(instance.bbox())
    if fill_limit.is_empty():
        fail("no filler cells in the layout")
    fill_limit = fill_limit.merged() & inside
else:
    fill_limit = inside
print(f"gds_fill_metal: step {step} fills within {fill_limit.area() * dbu * dbu / 1e6:.3f} mm2")

for layer, fill_keepout, (unit_width, unit_height), bar_box in steps[step]:

    # Pattern cells
    pattern = layout.create_cell(f"sg13g2_metal_fill_{layer}_{step}")
    filler_layer = layout.layer(layer, 22)
    pattern.shapes(filler_layer).insert(pya.Box(*[um(value) for value in bar_box]))
    unit = pya.Box(0, 0, um(unit_width), um(unit_height))
    margin = pya.Vector(um(fill_space), um(fill_space))
    gap_patterns = []
    for width, height in gap_shapes.get(layer, []) if step == "routing" else []:
        gap_cell = layout.create_cell(f"sg13g2_metal_fill_{layer}_gap_{width:g}x{height:g}")
        gap_box = pya.Box(0, 0, um(width), um(height))
        gap_cell.shapes(filler_layer).insert(gap_box)
        gap_patterns.append((gap_cell, gap_box))
    scratch = layout.create_cell(f"sg13g2_metal_fill_{layer}_scratch")

    # Fill tile by tile
    area = fill_limit.bbox()
    tile_step = um(tile_size)
    halo = um(2.0)
    for x in range(area.left, area.right, tile_step):
        for y in range(area.bottom, area.top, tile_step):
            tile = pya.Box(x, y, min(x + tile_step, area.right), min(y + tile_step, area.top))
            search = tile.enlarged(halo, halo)
            keepout = pya.Region()
            for datatype in (0, 2, 24):
                keepout += shapes_near(layer, datatype, search).sized(um(metal_keepout))
            keepout += shapes_near(layer, 23, search)
            keepout += shapes_near(26, 0, search).sized(um(trans_keepout))
            keepout += shapes_near(160, 0, search)
            free_area = (fill_limit & pya.Region(tile.enlarged(-um(tile_margin), -um(tile_margin)))) - keepout
            fill_area = free_area - shapes_near(layer, 22, search).sized(um(fill_keepout))
            if fill_area.is_empty():
                continue
            for array in fill_on_grid(scratch, fill_area, unit, pattern.cell_index(), unit, None):
                top.insert(array)

            # Gap pass, 0.42 um from all fill, the kit's too, in the square sense
            # Each polygon of the area takes its own lattice, and shapes of different
            # lattices can come closer than 0.42 um: those are left out.
            for gap_cell, gap_box in gap_patterns:
                gap_area = free_area - shapes_near(layer, 22, search).sized(margin.x, margin.y, 4)
                if gap_area.is_empty():
                    break
                row_step = pya.Vector(gap_box.width() + margin.x, 0)
                column_step = pya.Vector(0, gap_box.height() + margin.y)
                gap_footprint = gap_box.enlarged(margin)
                gap_arguments = (gap_cell.cell_index(), gap_box, row_step, column_step, None, None, margin, None)
                for array in fill_on_grid(scratch, gap_area, gap_footprint, *gap_arguments):
                    scratch.insert(array)
                placed = pya.Region(scratch.begin_shapes_rec(filler_layer))
                close = placed.space_check(um(fill_space)).polygons()
                for polygon in placed.not_interacting(close).each():
                    corner = polygon.bbox().p1
                    top.insert(pya.CellInstArray(gap_cell.cell_index(), pya.Trans(pya.Vector(corner.x, corner.y))))

    layout.delete_cell(scratch.cell_index())

    # Space between the bars of neighbouring areas and tiles
    count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == pattern.cell_index())
    bar_shapes = top.begin_shapes_rec(filler_layer)
    bar_shapes.unselect_all_cells()
    bar_shapes.select_cells([pattern.cell_index()])
    bars = pya.Region(bar_shapes)
    if bars.count() != count:
        fail(f"layer {layer}: {bars.count()} bar shapes for {count} placed bars")
    too_close = bars.space_check(um(0.42))
    if not too_close.is_empty():
        fail(f"layer {layer}: {too_close.count()} fill bars closer than 0.42 um, first at {next(too_close.each()).bbox()}")
    bar_area = (bar_box[2] - bar_box[0]) * (bar_box[3] - bar_box[1])
    print(f"gds_fill_metal: layer {layer}/22: {count} bars, {count * bar_area / 1e6:.3f} mm2, at {time.time() - start:.0f} s")

    # Grid of all fill on the layer
    fill_shapes = pya.Region(top.begin_shapes_rec(filler_layer))
    fill_shapes.merged_semantics = False
    off_grid = fill_shapes.grid_check(um(grid), um(grid))
    if not off_grid.is_empty():
        fail(f"layer {layer}: {off_grid.count()} fill vertices off the {grid * 1000:g} nm grid, first at {next(off_grid.each()).bbox()}")
    print(f"gds_fill_metal: layer {layer}/22: {fill_shapes.count()} fill shapes on the {grid * 1000:g} nm grid")

    # Space of the gap pass's shapes to the bars and to each other
    if not gap_patterns:
        continue
    gap_indices = [gap_cell.cell_index() for gap_cell, gap_box in gap_patterns]
    gap_count = sum(instance.size() for instance in top.each_inst() if instance.cell_index in gap_indices)
    gap_iterator = top.begin_shapes_rec(filler_layer)
    gap_iterator.unselect_all_cells()
    gap_iterator.select_cells(gap_indices)
    gaps = pya.Region(gap_iterator)
    if gaps.count() != gap_count:
        fail(f"layer {layer}: {gaps.count()} gap shapes for {gap_count} placed")
    too_close = (gaps + bars).space_check(um(fill_space))
    if not too_close.is_empty():
        fail(f"layer {layer}: {too_close.count()} gap fill shapes closer than {fill_space} um, first at {next(too_close.each()).bbox()}")
    gap_total = gaps.area() * dbu * dbu
    print(f"gds_fill_metal: layer {layer}/22: {gap_count} gap shapes, {gap_total / 1e6:.3f} mm2, at {time.time() - start:.0f} s")

layout.write(out_file)
print(f"gds_fill_metal: wrote {out_file} in {time.time() - start:.0f} s")
