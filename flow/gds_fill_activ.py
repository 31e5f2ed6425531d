# Activ and GatPoly fill
#
# Run as: klayout -zz -r flow/gds_fill_activ.py -rd in_file=GDS -rd out_file=GDS
# Fills the space inside the seal ring that no cell covers with one pattern of
# Activ:filler (1/22) crossed by GatPoly:filler (5/22), as the kit's own fill
# generator for Magic draws it, on one lattice from the die origin.
# The kit's filler.py does the same job flat over the whole die, which is far too
# slow for this die; cells are kept out by their extents, so no device layer
# lands over a cell.

import sys
import time

import pya

# Layers
activ_filler = (1, 22)
gatpoly_filler = (5, 22)
edge_seal = (39, 0)
edge_seal_boundary = (39, 4)
die_area = (189, 4)
front_end_layers = [
    (1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0),
    (28, 0), (31, 0), (32, 0), (46, 21),
]

# Pattern in um: a 6.0 x 5.6 um unit, Activ 4.6 x 5.0 with GatPoly 5.0 x 4.0 across it
# Activ:filler space 1.4 and 0.6 (AFil.b 0.42), GatPoly:filler space 1.0 and 1.6
# (GFil.c 0.8), GatPoly:filler end cap over Activ:filler 0.2 (GFil.j 0.18).
unit_width = 6.0
unit_height = 5.6
activ_box = (0.2, 0.0, 4.8, 5.0)
gatpoly_box = (0.0, 0.5, 5.0, 4.5)

# Keep-out in um: around every cell and every front-end shape outside cells
# The largest space of the fill rules to Activ, GatPoly, Cont, NWell and TRANS is 1.1 um.
cell_keepout = 1.2
shape_keepout = 1.5
seal_keepout = 2.0


def fail(message):
    print(f"gds_fill_activ: error: {message}")
    sys.exit(1)


start = time.time()
layout = pya.Layout()
layout.read(in_file)
if len(layout.top_cells()) != 1:
    fail("the layout needs exactly one top cell")
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer_region(layer, datatype, cell):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec(index))


# The seal ring's boundary is the die
seal = layer_region(*edge_seal, top).merged()
if seal.is_empty():
    fail("no EdgeSeal shapes: add the seal ring first")
die_index = layout.find_layer(*die_area)
die = top.bbox_per_layer(die_index) if die_index is not None else pya.Box()
seal_boundary = layer_region(*edge_seal_boundary, top).bbox()
if die.empty() or seal_boundary != die:
    fail(f"seal ring boundary {seal_boundary} is not the die {die}")
print(f"gds_fill_activ: seal ring boundary {seal_boundary} is the die")

# Area inside the seal ring
inside = seal.holes()
if inside.count() != 1:
    fail(f"the seal ring encloses {inside.count()} areas, expected 1")
inside = inside.sized(-um(seal_keepout))

# Keep-out of the cells, by their extents
# Via cells and the metal fill's pattern cells are no cells of the design.
drawn_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype != 22]
seal_index = layout.find_layer(*edge_seal)
kinds = {}


def cell_kind(child):
    if child.cell_index() not in kinds:
        if child.name.startswith("VIA_"):
            kind = "via"
        elif all(child.bbox_per_layer(index).empty() for index in drawn_layers):
            kind = "fill"
        elif seal_index is not None and not child.bbox_per_layer(seal_index).empty():
            kind = "seal"
        else:
            kind = "cell"
        kinds[child.cell_index()] = kind
    return kinds[child.cell_index()]


cells = pya.Region()
seal_cells = set()
for instance in top.each_inst():
    kind = cell_kind(instance.cell)
    if kind == "seal":
        seal_cells.add(instance.cell_index)
    elif kind == "cell":
        cells.insert(instance.bbox())
print(f"gds_fill_activ: {cells.count()} cell extents")
keepout = cells.merged().sized(um(cell_keepout))

# Keep-out of front-end shapes outside the cells: the top cell's and the seal ring's
for layer, datatype in front_end_layers:
    index = layout.find_layer(layer, datatype)
    if index is None:
        continue
    shapes = pya.Region(top.shapes(index))
    for cell_index in seal_cells:
        shapes += pya.Region(layout.cell(cell_index).begin_shapes_rec(index))
    if not shapes.is_empty():
        keepout += shapes.sized(um(shape_keepout))

fill_area = inside - keepout
print(f"gds_fill_activ: fill area {fill_area.area() * dbu * dbu / 1e6:.3f} mm2 of {inside.area() * dbu * dbu / 1e6:.3f} mm2 inside the seal ring")

# Pattern cell
pattern = layout.create_cell("sg13g2_activ_gatpoly_fill")
pattern.shapes(layout.layer(*activ_filler)).insert(pya.Box(*[um(value) for value in activ_box]))
pattern.shapes(layout.layer(*gatpoly_filler)).insert(pya.Box(*[um(value) for value in gatpoly_box]))
unit = pya.Box(0, 0, um(unit_width), um(unit_height))

# Fill on one lattice, so that units of neighbouring areas keep the pattern's spaces
top.fill_region(fill_area, pattern.cell_index(), unit, pya.Point(0, 0))
units = sum(instance.size() for instance in top.each_inst() if instance.cell_index == pattern.cell_index())
if units == 0:
    fail("no fill unit fitted")
filled = units * unit.area() * dbu * dbu
print(f"gds_fill_activ: {units} units over {filled / 1e6:.3f} mm2")

layout.write(out_file)
print(f"gds_fill_activ: wrote {out_file} in {time.time() - start:.0f} s")
