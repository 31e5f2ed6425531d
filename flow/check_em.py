# Supply electromigration check

import argparse
import csv
import sys
import time

import klayout.db as kdb

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0


def fail(message):
    print(f"check_em: FAIL {message}")
    sys.exit(1)


def progress(message, start):
    print(f"check_em: {message} ({time.time() - start:.0f} s)", flush=True)


# Read the layer order, types and DC limits of the technology LEF
def read_limits(path):
    order, kinds, limits, widths, layer = [], {}, {}, {}, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read LEF {path}: {error}")
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
        elif layer is not None and words[:2] == ["END", layer]:
            layer = None
        elif layer is not None and words[0] == "TYPE":
            kinds[layer] = words[1].rstrip(";")
            if kinds[layer] in ("ROUTING", "CUT"):
                order.append(layer)
        elif layer is not None and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2])
        elif layer is not None and words[0] == "WIDTH" and len(words) >= 2:
            widths[layer] = float(words[1].rstrip(";"))
    if not limits:
        fail(f"no DCCURRENTDENSITY in {path}")
    return order, kinds, limits, widths


# Sort boxes into square buckets for lookup by point
def bucket_add(buckets, box, item):
    for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
        for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
            buckets.setdefault((column, row), []).append(item)


def holds(box, x, y, tolerance=0.0005):
    return box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance


# Collect the supply wires, pins and vias of the layout
def read_layout(def_file, lef_files, nets, order, kinds):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.net_property_name = "net"
    config.macro_resolution_mode = 1
    config.produce_fills = False
    layout = kdb.Layout()
    try:
        layout.read(def_file, options)
    except RuntimeError as error:
        fail(f"cannot read the layout {def_file}: {error}")
    top, dbu = layout.top_cell(), layout.dbu
    index = {layout.get_info(layer).name: layer for layer in layout.layer_indexes()}
    metals = [name for name in order if kinds[name] == "ROUTING"]

    # Supply wires of each net
    wires = {net: {} for net in nets}
    for name in metals:
        if name not in index:
            continue
        for shape in top.shapes(index[name]).each():
            net = shape.property("net")
            if net in wires:
                box = shape.bbox()
                bucket_add(wires[net].setdefault(name, {}),
                           (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu), box)

    # Pins of the macros and cells, on every net
    pins = {}
    for name in metals:
        if name + ".PIN" not in index:
            continue
        shapes = pins.setdefault(name, {})
        iterator = top.begin_shapes_rec(index[name + ".PIN"])
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            bucket_add(shapes, (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu), box)
            iterator.next()

    # Via outlines and their cuts per cut layer
    cuts_of_cell = {}
    vias = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in cuts_of_cell:
            cuts_of_cell[cell.cell_index()] = {name: cell.shapes(index[name]).size()
                                               for name in order if kinds[name] == "CUT" and name in index
                                               and cell.shapes(index[name]).size()}
        for name, count in cuts_of_cell[cell.cell_index()].items():
            box = instance.bbox()
            bucket_add(vias.setdefault(name, {}), (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu),
                       (box, count))
    return dbu, wires, pins, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder with ir/NET.current.csv")
    parser.add_argument("--def", dest="def_file", help="layout the run read (default RUN/layout/final.def)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--share", type=float, default=0.4)
    parser.add_argument("--scale", type=float, default=1.0, help="factor on the run's currents")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    start = time.time()

    # Read the limits and the layout
    order, kinds, limits, minimum_widths = read_limits(arguments.lef[0])
    def_file = arguments.def_file or f"{arguments.run}/layout/final.def"
    files = {net: f"{arguments.run}/ir/{net}.current.csv" for net in arguments.nets}
    for net, path in files.items():
        try:
            open(path).close()
        except OSError as error:
            fail(f"no current file for {net}: {error}")
    dbu, wires, pins, vias = read_layout(def_file, arguments.lef, arguments.nets, order, kinds)
    progress(f"read the layout {def_file}", start)

    # Judge every row of every current file
    worst, counts, skipped, unheld = {}, {}, 0, 0
    for net, path in files.items():
        rows = 0
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = [word.strip() for word in next(reader, [])]
            if header != HEADER:
                fail(f"{path} has the header {header}, expected {HEADER}")
            for number, row in enumerate(reader, start=2):
                if not row or not "".join(row).strip():
                    continue
                try:
                    layer0, x0, y0, layer1, x1, y1, amps = (row[0].strip(), float(row[1]), float(row[2]), row[3].strip(),
                                                            float(row[4]), float(row[5]), float(row[6]))
                except (ValueError, IndexError):
                    fail(f"unparsed line {number} of {path}: {','.join(row)}")
                if amps != amps or layer0 not in kinds or layer1 not in kinds:
                    fail(f"unparsed line {number} of {path}: {','.join(row)}")
                rows += 1
                milliamps = abs(amps) * 1e3 * arguments.scale

                # Wire segment
                if layer0 == layer1:
                    if x0 == x1 and y0 == y1:
                        skipped += 1
                        continue
                    # A diagonal connection joins two nodes inside one shape (a pin or a wide
                    # stripe's mesh), so it is judged against that shape's narrower side.
                    diagonal = x0 != x1 and y0 != y1
                    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                    key = (int(middle[0] // BUCKET), int(middle[1] // BUCKET))
                    candidates = wires[net].get(layer0, {}).get(key, []) + pins.get(layer0, {}).get(key, [])
                    widths, pieces = [], []
                    for box in candidates:
                        outline = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
                        if diagonal:
                            across = min(box.height(), box.width()) * dbu
                        else:
                            across = box.height() * dbu if y0 == y1 else box.width() * dbu
                        if holds(outline, x0, y0) and holds(outline, x1, y1):
                            widths.append(across)
                        elif holds(outline, *middle):
                            pieces.append(across)

                    # A stripe written in pieces holds the two nodes in different shapes
                    if not widths and pieces and not diagonal:
                        widths = [min(pieces)]
                    # A connection that no drawn shape holds (inside a macro's or a cell's
                    # pin) is judged at the layer's minimum width, which can only overstate it.
                    if not widths:
                        if layer0 not in minimum_widths:
                            fail(f"no {net} wire on {layer0} holds line {number} of {path} and the LEF gives no width")
                        widths = [minimum_widths[layer0]]
                        unheld += 1
                    layer, load, limit = layer0, milliamps / max(widths), limits.get(layer0)
                    where = f"{max(widths):.3f} um wide, ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})"

                # Via
                else:
                    low, high = sorted((order.index(layer0), order.index(layer1)))
                    if high != low + 2 or kinds[order[low + 1]] != "CUT":
                        fail(f"line {number} of {path} joins {layer0} and {layer1}, which no single cut layer joins")
                    layer = order[low + 1]
                    key = (int(x0 // BUCKET), int(y0 // BUCKET))
                    cuts = sum(count for box, count in vias.get(layer, {}).get(key, [])
                               if holds((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu), x0, y0))
                    # A via that the DEF does not draw (inside a macro or a cell) is judged
                    # as a single cut, which can only overstate it.
                    if not cuts:
                        cuts = 1
                        unheld += 1
                    load, limit = milliamps / cuts, limits.get(layer)
                    where = f"{cuts} cuts at ({x0:.3f}, {y0:.3f})"
                if limit is None:
                    fail(f"no DCCURRENTDENSITY for {layer} in {arguments.lef[0]}")
                ratio = load / (arguments.share * limit)
                counts[layer] = counts.get(layer, 0) + 1
                if ratio > worst.get(layer, (-1,))[0]:
                    worst[layer] = (ratio, load, limit, net, where)
        if not rows:
            fail(f"{path} holds no rows")
        progress(f"{net}: {rows} rows", start)

    # Report the worst segment or via of each layer
    lines = [f"Supply EM of run {arguments.run}, layout {def_file}",
             f"Allowed: {arguments.share:g} of the LEF DCCURRENTDENSITY at {arguments.scale:g} times the run's current",
             f"Zero-length connections to pins, not judged: {skipped}",
             f"Segments or vias in no drawn shape, judged at minimum width or one cut: {unheld}", "",
             "| layer | rows | LEF limit | allowed | worst | unit | share of LEF limit | use of allowed | net | where |"]
    failed = []
    for layer in [name for name in order if name in worst]:
        ratio, load, limit, net, where = worst[layer]
        unit = "mA/um" if kinds[layer] == "ROUTING" else "mA/cut"
        lines.append(f"| {layer} | {counts[layer]} | {limit:g} | {arguments.share * limit:.3g} | {load:.4g} | {unit} "
                     f"| {100 * load / limit:.1f}% | {100 * ratio:.1f}% | {net} | {where} |")
        if ratio >= 1.0:
            failed.append(f"{layer} {load:.4g} {unit} against {arguments.share * limit:.3g} ({net}, {where})")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"check_em: {line}")
    if not worst:
        fail("no segment or via was judged")
    if failed:
        fail(f"{len(failed)} layers over the limit: " + "; ".join(failed))
    ratio, layer = max((entry[0], name) for name, entry in worst.items())
    print(f"check_em: PASS every segment and via under {arguments.share:g} of the LEF limit "
          f"at {arguments.scale:g} times the run's current, "
          f"worst {layer} at {100 * ratio:.1f}% of the allowed")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"crashed: {type(error).__name__}: {error}")
