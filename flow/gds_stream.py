# Stream the layout to GDS
#
# Run as: klayout -zz -r flow/gds_stream.py -rd def_file=DEF -rd out_file=GDS
#   -rd top=NAME -rd tech_file=LYT -rd map_file=MAP -rd lef_files="LEF ..." -rd gds_files="GDS ..."
# The DEF is read with absolute LEF paths, so that no via is lost wherever the DEF lies.
# Each master cell that the DEF names is then replaced by its layout from the kit's GDS views.

import sys
import time

import pya


def fail(message):
    print(f"gds_stream: error: {message}")
    sys.exit(1)


# Reader options from the platform's technology file
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = True

# Read the DEF with its LEF views
layout = pya.Layout()
start = time.time()
layout.read(def_file, options)
print(f"gds_stream: read {def_file} in {time.time() - start:.0f} s")
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_file}")

# Empty the LEF abstracts, keeping the DEF's via cells
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the kit's layouts of cells, pads, bond pads and SRAMs
for gds_file in gds_files.split():
    layout.read(gds_file)
    print(f"gds_stream: merged {gds_file}")

# Copy the design's top cell alone into the output
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
output_top.copy_tree(top_cell)

# Every master placed by the DEF needs a layout
missing = []
for instance in output_top.each_inst():
    child = instance.cell
    if child.is_empty() and not child.name.startswith("VIA_") and child.name not in missing:
        missing.append(child.name)
if missing:
    fail(f"{len(missing)} masters have no GDS view: {' '.join(sorted(missing))}")

# The output has a single top cell
top_cells = [cell.name for cell in output.top_cells()]
if top_cells != [top]:
    fail(f"top cells are {' '.join(top_cells)}, expected {top}")

# Report the pin and label layers as the DEF gave them
for layer_index in output.layer_indexes():
    info = output.get_info(layer_index)
    if info.datatype in (2, 25):
        count = output_top.shapes(layer_index).size()
        if count > 0:
            print(f"gds_stream: top cell layer {info.layer}/{info.datatype}: {count} shapes")

output.write(out_file)
print(f"gds_stream: wrote {out_file} with {output.cells()} cells")
