# Clock trunk width and spacing check
#
# The trunk is traced from the layout itself: from the clock port's pad, through
# buffers, inverters and the core clock mux (data inputs only), down to every net
# whose loads include a register or clock gate clock pin. Those leaf nets are not
# trunk. Every other net of that network is held to these rules:
#
#   width    the net's metal on Metal3 to Metal5 is at least twice the layer's minimum width
#   spacing  every shape of the net on Metal3 to Metal5 (wires, via pads, pins) is at
#            least twice the layer's minimum spacing from any shape of another net
#   layers   no wire lies on a layer outside Metal3 to Metal5
#
# Pin access is exempt from all three rules. A wire, via pad or violation counts as
# pin access when it lies entirely within the stub reach (--stub-reach, one cell row
# of 3.78 um by default) of a pin shape of the same net, measured in the plane on any
# layer. This
# covers the via stacks and short stubs from Metal3 down to the cells' Metal1 pins
# and the router's narrow tapers at those pins. Obstructions are not nets and are
# left out of the spacing rule, and a shape of another net that touches the trunk is
# a short, which the router's checker reports.

import argparse
import re
import sys
import time

import klayout.db as kdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
TRUNK_LAYERS = ["Metal3", "Metal4", "Metal5"]
REGISTER_CLOCK_PINS = {"CLK", "GATE", "A_CLK"}


def fail(message):
    print(f"check_trunk: FAIL {message}")
    sys.exit(1)


def progress(message, start):
    print(f"check_trunk: {message} ({time.time() - start:.0f} s)", flush=True)


# Read the routing rules and pin directions of the LEF files
def read_lefs(paths):
    rules, directions = {}, {}
    for path in paths:
        layer, macro, pin, in_table = None, None, None, False
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        for line in lines:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2 and layer is None:
                layer = words[1]
                rules.setdefault(layer, {})
            elif words[0] == "END" and layer is not None and words[1:] == [layer]:
                layer, in_table = None, False
            elif layer is not None and words[0] == "WIDTH" and len(words) == 3 and not in_table:
                rules[layer]["width"] = float(words[1])
            elif layer is not None and words[0] == "SPACINGTABLE":
                in_table = True
            elif layer is not None and in_table and words[0] == "WIDTH" and float(words[1]) == 0.0:
                rules[layer].setdefault("spacing", float(words[2]))
            elif layer is not None and words[0] == "SPACING" and len(words) == 3:
                rules[layer].setdefault("spacing", float(words[1]))
            elif words[0] == "MACRO":
                macro = words[1]
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
            elif macro is not None and pin is not None and words[0] == "DIRECTION":
                directions[(macro, pin)] = words[1]
            elif macro is not None and words[0] == "END" and words[1:] == [macro]:
                macro, pin = None, None
    for name in METALS:
        if "width" not in rules.get(name, {}) or "spacing" not in rules.get(name, {}):
            fail(f"no minimum width or spacing for {name} in the LEF files")
    return rules, directions


# Read the components and net connections of the DEF
# The pad nets are written as special nets, so both sections are read.
def read_def(path):
    masters, nets, rule_nets, section, statement = {}, {}, set(), None, []
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-" and not statement:
                statement = words
            elif statement:
                statement.extend(words)
            else:
                fail(f"unparsed DEF line in {section}: {line.strip()}")
            if statement and statement[-1] == ";":
                if section == "COMPONENTS":
                    masters[statement[1]] = statement[2]
                else:
                    nets.setdefault(statement[1], []).extend(connections(statement))
                    if "NONDEFAULTRULE" in statement:
                        rule_nets.add(statement[1])
                statement = []
    if not masters or not nets:
        fail(f"no components or nets in {path}")
    return masters, nets, rule_nets


def connections(statement):
    pins, position = [], 2
    while position < len(statement) and statement[position] == "(":
        if statement[position + 1] != "*":
            pins.append((statement[position + 1], statement[position + 2]))
        position += 4
    return pins


# Trace the clock network from the port's pad through buffers, inverters and the mux
def trace_trunk(masters, nets, directions, clock_port, clock_mux):
    pins_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of.setdefault(instance, []).append((pin, net))

    def direction(instance, pin):
        found = directions.get((masters.get(instance), pin))
        if found is None:
            fail(f"pin {instance}/{pin} on the clock network has no LEF direction")
        return found

    port_nets = [net for net, pins in nets.items() if ("PIN", clock_port) in pins]
    if not port_nets:
        fail(f"no net on the port {clock_port}")
    # The bond pad's pin has no direction and is passed over
    pads = [instance for instance, pin in nets[port_nets[0]] if (masters.get(instance), pin) in directions]
    roots = [net for pad in pads for pin, net in pins_of[pad] if direction(pad, pin) == "OUTPUT"]
    if not roots:
        fail(f"the pad of {clock_port} drives no core-side net")

    trunk, leaves, other_loads, seen, queue = [], [], {}, set(), list(roots)
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        followed, leaf = [], False
        for instance, pin in nets[net]:
            if instance == "PIN" or direction(instance, pin) != "INPUT":
                continue
            master = masters[instance]
            if re.match(r"sg13g2_(buf|inv)_", master) or (instance == clock_mux and pin in ("A0", "A1")):
                followed += [net_out for pin_out, net_out in pins_of[instance] if direction(instance, pin_out) == "OUTPUT"]
            elif pin in REGISTER_CLOCK_PINS:
                leaf = True
            else:
                other_loads[f"{master}/{pin}"] = other_loads.get(f"{master}/{pin}", 0) + 1
                leaf = True
        if leaf:
            leaves.append(net)
        else:
            trunk.append(net)
        queue += followed
    if clock_mux not in {instance for net in trunk for instance, _ in nets[net]}:
        fail(f"the traced trunk does not pass the clock mux {clock_mux}")
    return trunk, leaves, other_loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--clock-mux", default="u_core/u_clk_rst/u_core_clock_mux/u_cell")
    parser.add_argument("--stub-reach", type=float, default=3.78)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fault-nets", help="file that gets the names of the trunk nets with faults, one a line")
    arguments = parser.parse_args()
    start = time.time()

    # Trace the trunk
    rules, directions = read_lefs(arguments.lef)
    masters, nets, rule_nets = read_def(arguments.def_file)
    progress(f"read {len(masters)} components and {len(nets)} nets", start)
    trunk, leaves, other_loads = trace_trunk(masters, nets, directions, arguments.clock_port, arguments.clock_mux)
    if not trunk:
        fail("the traced trunk is empty")
    progress(f"traced {len(trunk)} trunk nets and {len(leaves)} leaf nets from port {arguments.clock_port}", start)
    if other_loads:
        print("check_trunk: loads that end the trace besides register and clock gate clock pins: "
              + ", ".join(f"{name} x{count}" for name, count in sorted(other_loads.items())))

    # Compare with the nets that carry a non-default rule
    unruled = sorted(set(trunk) - rule_nets)
    print(f"check_trunk: {len(rule_nets)} nets carry a non-default rule, {len(unruled)} trunk nets carry none"
          + (f" (first {unruled[0]})" if unruled else ""))

    # Read the layout with net names on the wires
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.net_property_name = "net"
    config.macro_resolution_mode = 1
    config.produce_fills = False
    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    index = {layout.get_info(layer).name: layer for layer in layout.layer_indexes()}
    missing = [name for name in METALS + CUTS + [f"{m}.PIN" for m in METALS] if name not in index]
    if missing:
        fail(f"layers missing from the layout: {', '.join(missing)}")
    progress("read the layout", start)

    # Collect the trunk wires by net
    dbu = layout.dbu
    trunk_set = set(trunk)
    wires = {net: [] for net in trunk}
    for name in METALS:
        for shape in top.shapes(index[name]).each():
            net = shape.property("net")
            if net in trunk_set:
                wires[net].append((name, shape.polygon, shape))
    unrouted = [net for net in trunk if not wires[net]]
    if unrouted:
        fail(f"{len(unrouted)} trunk nets have no routed wire, first {unrouted[0]}")

    # Extract the connectivity of every metal, pin and cut layer
    l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, top, []))
    l2n.threads = arguments.threads
    region = {}
    for name in METALS:
        region[name] = l2n.make_polygon_layer(index[name], name)
        region[name + ".PIN"] = l2n.make_polygon_layer(index[name + ".PIN"], name + ".PIN")
        l2n.connect(region[name])
        l2n.connect(region[name + ".PIN"])
        l2n.connect(region[name], region[name + ".PIN"])
    for position, name in enumerate(CUTS):
        region[name] = l2n.make_polygon_layer(index[name], name)
        l2n.connect(region[name])
        l2n.connect(region[METALS[position]], region[name])
        l2n.connect(region[name], region[METALS[position + 1]])
    l2n.extract_netlist()
    progress("extracted the connectivity", start)

    # Find each trunk net's shapes and pins
    own, metal, pins = {}, {}, {}
    for net in trunk:
        layer_name, polygon, _ = wires[net][0]
        point = polygon.bbox().center()
        extracted = l2n.probe_net(region[layer_name], kdb.DPoint(point.x * dbu, point.y * dbu))
        if extracted is None:
            fail(f"no extracted net under the wire of {net} on {layer_name} at {point.x * dbu:.3f} {point.y * dbu:.3f}")
        metal[net] = {name: l2n.shapes_of_net(extracted, region[name], True).merged() for name in TRUNK_LAYERS}
        own[net] = {name: metal[net][name] + l2n.shapes_of_net(extracted, region[name + ".PIN"], True) for name in TRUNK_LAYERS}
        pin_region = kdb.Region()
        for name in METALS:
            pin_region += l2n.shapes_of_net(extracted, region[name + ".PIN"], True)
        if pin_region.is_empty():
            fail(f"trunk net {net} touches no pin")
        pins[net] = pin_region.sized(int(round(arguments.stub_reach / dbu)))

    def pin_access(net, box):
        return pins[net].interacting(kdb.Region(box)).count() > 0 and (kdb.Region(box) - pins[net]).is_empty()

    # Check the width of each net's metal on the trunk layers
    # The router leaves short default-width pieces inside wider wires, so the width is
    # measured on the merged metal of the net, wires and via pads together.
    width_faults, layer_faults, stubs = [], [], 0
    for net in trunk:
        for name in TRUNK_LAYERS:
            limit = int(round(2 * rules[name]["width"] / dbu))
            for pair in metal[net][name].width_check(limit).each():
                box = pair.bbox()
                if pin_access(net, box):
                    stubs += 1
                    continue
                width_faults.append((pair.distance() * dbu, net, name, box.center().x * dbu, box.center().y * dbu))

    # Check that no wire lies outside the trunk layers beyond pin access
    for net in trunk:
        for layer_name, polygon, shape in wires[net]:
            if layer_name in TRUNK_LAYERS:
                continue
            box = polygon.bbox()
            if pin_access(net, box):
                stubs += 1
                continue
            layer_faults.append((max(box.width(), box.height()) * dbu, net, layer_name, box.center().x * dbu, box.center().y * dbu))
    progress(f"checked the widths and layers of {sum(len(w) for w in wires.values())} wires ({stubs} pin access shapes)", start)

    # Check the spacing to other nets on each trunk layer
    spacing_faults, spacing_table = [], []
    for name in TRUNK_LAYERS:
        limit = int(round(2 * rules[name]["spacing"] / dbu))
        everything = (region[name] + region[name + ".PIN"]).merged()
        trunk_all = kdb.Region()
        for net in trunk:
            trunk_all += own[net][name]
        others = everything.not_interacting(trunk_all)
        pairs = [(net, pair) for net in trunk for pair in own[net][name].separation_check(others, limit).each()]
        for first, net in enumerate(trunk):
            if own[net][name].is_empty():
                continue
            near = own[net][name].bbox().enlarged(limit, limit)
            for second in trunk[first + 1:]:
                if own[second][name].is_empty() or not near.overlaps(own[second][name].bbox()):
                    continue
                pairs += [(net, pair) for pair in own[net][name].separation_check(own[second][name], limit).each()]
        checked = 0
        for net, pair in pairs:
            box = pair.bbox()
            if pin_access(net, box):
                continue
            checked += 1
            spacing_faults.append((pair.distance() * dbu, net, name, box.center().x * dbu, box.center().y * dbu))
        spacing_table.append((name, 2 * rules[name]["width"], 2 * rules[name]["spacing"], len(pairs), checked))
        progress(f"{name}: {len(pairs)} pairs closer than {2 * rules[name]['spacing']:.3f} um, {checked} outside pin access", start)

    # Write the report
    lines = [
        f"Clock trunk check of {arguments.def_file}",
        f"Trunk traced from port {arguments.clock_port} through buffers, inverters and {arguments.clock_mux}: "
        f"{len(trunk)} nets ({len(leaves)} leaf nets excluded)",
        f"Pin access: shapes within {arguments.stub_reach} um of a pin of their own net are exempt",
        "",
        "| layer | width limit um | spacing limit um | close pairs | outside pin access |",
    ]
    lines += [f"| {row[0]} | {row[1]:.3f} | {row[2]:.3f} | {row[3]} | {row[4]} |" for row in spacing_table]
    lines += ["", f"Narrow metal on Metal3 to Metal5: {len(width_faults)}",
              f"Wires outside Metal3 to Metal5 beyond pin access: {len(layer_faults)}",
              f"Spacing faults: {len(spacing_faults)}", ""]
    for width, net, layer_name, x, y in sorted(width_faults)[:20]:
        lines.append(f"width: {net} {layer_name} {width:.3f} um at ({x:.3f}, {y:.3f})")
    for length, net, layer_name, x, y in sorted(layer_faults, reverse=True)[:20]:
        lines.append(f"layer: {net} {layer_name} wire {length:.3f} um long at ({x:.3f}, {y:.3f})")
    for distance, net, layer_name, x, y in sorted(spacing_faults)[:20]:
        lines.append(f"spacing: {net} {layer_name} {distance:.3f} um at ({x:.3f}, {y:.3f})")
    lines.append("")
    lines += [f"trunk net: {net}" for net in sorted(trunk)]
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines[:12]:
        print(f"check_trunk: {line}")

    # List the nets with faults, for the ECO stage to route again
    if arguments.fault_nets:
        faulty = sorted({fault[1] for fault in width_faults + layer_faults + spacing_faults})
        with open(arguments.fault_nets, "w") as stream:
            stream.write("".join(f"{net}\n" for net in faulty))

    # Judge
    worst = []
    if width_faults:
        width, net, layer_name, x, y = min(width_faults)
        worst.append(f"narrowest {net} on {layer_name} {width:.3f} um at ({x:.3f}, {y:.3f})")
    if layer_faults:
        length, net, layer_name, x, y = max(layer_faults)
        worst.append(f"longest wire off Metal3-Metal5 {net} on {layer_name} {length:.3f} um at ({x:.3f}, {y:.3f})")
    if spacing_faults:
        distance, net, layer_name, x, y = min(spacing_faults)
        worst.append(f"closest {net} on {layer_name} {distance:.3f} um at ({x:.3f}, {y:.3f})")
    progress(f"report {arguments.report}", start)
    if worst:
        fail(f"{len(width_faults)} width, {len(layer_faults)} layer, {len(spacing_faults)} spacing faults; " + "; ".join(worst))
    print(f"check_trunk: PASS {len(trunk)} trunk nets at twice the minimum width and spacing on Metal3 to Metal5")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"crashed: {type(error).__name__}: {error}")
