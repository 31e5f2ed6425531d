#!/usr/bin/env python3
# Power by group, unit, clock level, gate and pad

import argparse
import collections
import csv
import json
import re
import sys

FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[hl]")
GATE = re.compile(r"^sg13g2_s?lgcp")
MUX = re.compile(r"^sg13g2_mux2")
TREE = re.compile(r"^sg13g2_(buf|inv|dly)")
PAD = re.compile(r"^(sg13g2_IOPad|bondpad)")
MACRO = re.compile(r"^RM_")

GATE_POWER_W = 2e-6
MICRO = 1e6
MILLI = 1e3


def fail(text):
    print(f"report_power: FAIL {text}")
    sys.exit(1)


def read_tsv(path):
    # The layout escapes brackets in names, which sign-off's table does not
    try:
        with open(path, newline="") as handle:
            return [{key: value.replace("\\", "") for key, value in row.items()}
                    for row in csv.DictReader(handle, delimiter="\t")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def rtl_name(instance):
    name = instance.replace("\\", "")
    name = re.sub(r"/u_cell$", "", name)
    return name.replace("/", ".")


def register_name(instance):
    name = instance.replace("\\", "")
    match = re.match(r"^(.*?)(\[\d+\])*\$_\w+$", name)
    if match:
        name = match.group(1)
    return name.replace("/", ".")


def bit_name(instance):
    return re.sub(r"\$_\w+$", "", instance).replace("/", ".")


def unit_of(instance, clock_tree):
    if instance in clock_tree:
        return "clock tree"
    parts = instance.split("/")
    if parts[0].startswith("u_pad_"):
        return "pads"
    if parts[0] == "u_core":
        return parts[1] if len(parts) > 2 else "u_core"
    return "top level"


class Table:
    def __init__(self, title, columns, note=None):
        self.title = title
        self.columns = columns
        self.rows = []
        self.note = note

    def add(self, *row):
        self.rows.append([str(value) for value in row])

    def text(self):
        widths = [len(column) for column in self.columns]
        for row in self.rows:
            widths = [max(width, len(value)) for width, value in zip(widths, row)]
        lines = [self.title, "=" * len(self.title)]
        if self.note:
            lines += [self.note, ""]
        lines.append("  ".join(column.ljust(width) for column, width in zip(self.columns, widths)).rstrip())
        lines.append("  ".join("-" * width for width in widths))
        for row in self.rows:
            cells = [value.ljust(width) if index == 0 else value.rjust(width)
                     for index, (value, width) in enumerate(zip(row, widths))]
            lines.append("  ".join(cells).rstrip())
        return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * MILLI:.3f}"


def uw(watts):
    return f"{watts * MICRO:.1f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's power by instance")
    parser.add_argument("--structure", required=True, help="folder of cells.tsv, clock_nets.tsv and pads.tsv")
    parser.add_argument("--signoff-report", help="sign-off's report.json, whose power figures the totals must match")
    parser.add_argument("--duty", help="enable duties from the workload simulation")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read sign-off's power by instance
    power = {}
    for row in read_tsv(args.power):
        try:
            power[row["instance"]] = {
                "cell": row["cell"],
                "internal": float(row["internal_w"]),
                "switching": float(row["switching_w"]),
                "leakage": float(row["leakage_w"]),
                "total": float(row["total_w"]),
            }
        except (KeyError, ValueError):
            fail(f"unparsed line in {args.power}: {row}")
    total = sum(entry["total"] for entry in power.values())
    print(f"report_power: {len(power)} instances, {total * MILLI:.4f} mW from {args.power}")

    # Read the layout's cells and clock nets
    cells = {row["instance"]: row for row in read_tsv(f"{args.structure}/cells.tsv")}
    areas = {row["master"]: float(row["area_um2"]) for row in read_tsv(f"{args.structure}/masters.tsv")}
    missing = [name for name, entry in power.items()
               if name not in cells and not entry["cell"].startswith(("sg13g2_fill", "sg13g2_Filler", "sg13g2_decap"))]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the layout, first {missing[:3]}")
    clock_rows = read_tsv(f"{args.structure}/clock_nets.tsv")
    if not clock_rows:
        fail("no clock nets")

    # Build the clock trees
    net_driver = {}
    net_clock = {}
    net_loads = collections.defaultdict(list)
    for row in clock_rows:
        net_driver[row["net"]] = row["driver"]
        net_clock[row["net"]] = row["clock"]
        net_loads[row["net"]].append((row["load"], row["load_master"], row["load_pin"]))
    tree_cells = {}
    for net, driver in net_driver.items():
        master = cells.get(driver, {}).get("master", "")
        if TREE.match(master) or GATE.match(master) or MUX.match(master):
            tree_cells[driver] = {"net": net, "clock": net_clock[net], "master": master}
    for net, driver in net_driver.items():
        if driver in tree_cells:
            tree_cells[driver]["net"] = net
    children = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    parent = {}
    dividers = set()
    for net, loads in net_loads.items():
        driver = net_driver[net]
        for load, master, pin in loads:
            if load in tree_cells and pin in ("A", "A0", "A1", "CLK"):
                children[driver].append(load)
                parent[load] = driver
            elif (FLOP.match(master) or LATCH.match(master)) and pin == "CLK":
                sinks[driver].append(load)
                parent[load] = driver
            elif MACRO.match(master) and pin.endswith("CLK"):
                sinks[driver].append(load)
                parent.setdefault(load, driver)
    for net, driver in net_driver.items():
        if FLOP.match(cells.get(driver, {}).get("master", "")):
            dividers.add(driver)

    def gate_above(name):
        node = parent.get(name)
        while node is not None:
            if GATE.match(cells.get(node, {}).get("master", "")):
                return node
            node = parent.get(node)
        return None

    def depth_of(name):
        depth = 0
        node = parent.get(name)
        while node is not None:
            depth += 1
            node = parent.get(node)
        return depth

    # Class every tree cell by level
    # Trunk and branch nets are the non-leaf nets, which the clock tree stage routes with the wider rule;
    # a branch lies below a clock gate or a divider.
    for name, cell in tree_cells.items():
        master = cell["master"]
        cell["gate"] = gate_above(name)
        cell["depth"] = depth_of(name)
        if GATE.match(master):
            cell["level"] = "gate"
        elif MUX.match(master):
            cell["level"] = "test mux"
        elif sinks.get(name):
            cell["level"] = "leaf"
        elif cell["gate"] is not None:
            cell["level"] = "branch"
        else:
            cell["level"] = "trunk"
    clock_network = set(tree_cells)
    gates = sorted(name for name, cell in tree_cells.items() if cell["level"] == "gate")
    print(f"report_power: {len(tree_cells)} clock tree cells, {len(gates)} clock gates, {len(dividers)} dividers")

    # Find each register's clock and gate
    registers = {}
    for name, row in cells.items():
        if FLOP.match(row["master"]) or LATCH.match(row["master"]):
            driver = parent.get(name)
            registers[name] = {
                "leaf": driver,
                "clock": net_clock.get(tree_cells[driver]["net"]) if driver in tree_cells else None,
                "gate": gate_above(name) if driver is not None else None,
            }
    unclocked = [name for name, register in registers.items() if register["leaf"] is None]

    # Group by kind
    def group_of(name, cell):
        if name in clock_network:
            return "clock network"
        if FLOP.match(cell) or LATCH.match(cell):
            return "sequential"
        if MACRO.match(cell):
            return "macros"
        if PAD.match(cell):
            return "pads"
        return "combinational"

    group_power = collections.defaultdict(lambda: collections.Counter())
    unit_power = collections.defaultdict(lambda: collections.Counter())
    tree_buffers = {cell for cell in clock_network if TREE.match(tree_cells[cell]["master"])}
    for name, entry in power.items():
        group = group_of(name, entry["cell"])
        unit = unit_of(name, tree_buffers)
        for key in ("internal", "switching", "leakage", "total"):
            group_power[group][key] += entry[key]
        group_power[group]["count"] += 1
        unit_power[unit][group] += entry["total"]
        unit_power[unit]["total"] += entry["total"]
        unit_power[unit]["count"] += 1
    leakage = sum(entry["leakage"] for entry in power.values())

    report = [f"Power at the peak workload\n\nSign-off's power by instance: {args.power}\n"
              f"Layout structure: {args.structure}\n"
              f"Enable duties: {args.duty or 'not given'}\n"]
    table = Table("Power by group", ["group", "instances", "internal_mW", "switching_mW", "leakage_mW", "total_mW", "share_%"])
    for group in ("clock network", "sequential", "combinational", "macros", "pads"):
        figures = group_power[group]
        table.add(group, figures["count"], mw(figures["internal"]), mw(figures["switching"]), mw(figures["leakage"]),
                  mw(figures["total"]), share(figures["total"], total))
    table.add("total", len(power), mw(sum(e["internal"] for e in power.values())),
              mw(sum(e["switching"] for e in power.values())), mw(leakage), mw(total), "100.0")
    table.add("leakage total", "", "", "", "", mw(leakage), share(leakage, total))
    report.append(table.text())

    # Hold the totals to sign-off's own figures
    if args.signoff_report:
        figures = json.load(open(args.signoff_report))["figures"]
        checks = [("total", total, figures.get("power_mw")),
                  ("clock network", group_power["clock network"]["total"], figures.get("clock_power_mw")),
                  ("sequential", group_power["sequential"]["total"], figures.get("sequential_power_mw")),
                  ("combinational", group_power["combinational"]["total"], figures.get("combinational_power_mw")),
                  ("macros", group_power["macros"]["total"], figures.get("macro_power_mw")),
                  ("pads", group_power["pads"]["total"], figures.get("pad_power_mw")),
                  ("leakage", leakage, figures.get("leakage_power_mw"))]
        table = Table("Against sign-off's figures", ["figure", "this_report_mW", "signoff_mW", "difference_uW"])
        for label, ours, theirs in checks:
            if theirs is None:
                table.add(label, mw(ours), "missing", "-")
                continue
            table.add(label, f"{ours * MILLI:.4f}", f"{theirs:.4f}", f"{(ours * MILLI - theirs) * 1e3:+.2f}")
        report.append(table.text())
        if figures.get("power_mw") is None or abs(total * MILLI - figures["power_mw"]) * 1e3 >= 1.0:
            fail(f"total {total * MILLI:.4f} mW differs from sign-off's {figures.get('power_mw')} mW by 1 uW or more")
        print(f"report_power: total matches sign-off's {figures['power_mw']:.4f} mW within 1 uW")

    # Group by unit
    table = Table("Power by unit", ["unit", "instances", "clock_mW", "sequential_mW", "combinational_mW", "macros_mW",
                                    "pads_mW", "total_mW", "share_%"],
                  "The clock tree row holds the buffers and inverters of every clock tree. Clock gates and test clock muxes "
                  "stay in the unit that instantiates them, under clock.")
    for unit in sorted(unit_power, key=lambda name: -unit_power[name]["total"]):
        figures = unit_power[unit]
        table.add(unit, figures["count"], mw(figures["clock network"]), mw(figures["sequential"]),
                  mw(figures["combinational"]), mw(figures["macros"]), mw(figures["pads"]), mw(figures["total"]),
                  share(figures["total"], total))
    table.add("total", len(power), "", "", "", "", "", mw(total), "100.0")
    report.append(table.text())

    # Clock tree by level
    level_power = collections.defaultdict(lambda: collections.Counter())
    depth_power = collections.defaultdict(lambda: collections.Counter())
    for name, cell in tree_cells.items():
        entry = power.get(name)
        if entry is None:
            fail(f"clock cell {name} has no power")
        key = (cell["clock"], cell["level"])
        level_power[key]["count"] += 1
        level_power[key]["total"] += entry["total"]
        level_power[key]["switching"] += entry["switching"]
        depth_power[(cell["clock"], cell["depth"])]["count"] += 1
        depth_power[(cell["clock"], cell["depth"])]["total"] += entry["total"]
    for divider in dividers:
        entry = power[divider]
        clock = registers[divider]["clock"]
        level_power[(clock, "divider")]["count"] += 1
        level_power[(clock, "divider")]["total"] += entry["total"]
        level_power[(clock, "divider")]["switching"] += entry["switching"]
    table = Table("Clock tree by level", ["clock", "level", "cells", "switching_mW", "total_mW"],
                  "A cell's power includes the switching power of the net it drives. Trunk cells drive non-leaf nets above "
                  "every gate, branch cells drive non-leaf nets below a gate, leaf cells drive nets that reach register "
                  "or SRAM clock pins. The clock tree stage's trunk rule covers the trunk and branch rows of core_clk. "
                  "The clock pad's input cell is counted with the pads.")
    order = ["test mux", "trunk", "gate", "branch", "leaf", "divider"]
    for clock in ("clk", "adc_bclk", "spi_sck", "scan_clk"):
        subtotal = 0.0
        for level in order:
            figures = level_power.get((clock, level))
            if figures:
                table.add(clock, level, figures["count"], mw(figures["switching"]), mw(figures["total"]))
                subtotal += figures["total"]
        if subtotal:
            table.add(clock, "all", "", "", mw(subtotal))
    report.append(table.text())
    table = Table("Clock tree by depth from the pad", ["clock", "depth", "cells", "total_mW"])
    for clock, depth in sorted(depth_power):
        table.add(clock, depth, depth_power[(clock, depth)]["count"], mw(depth_power[(clock, depth)]["total"]))
    report.append(table.text())

    # Read the enable duties
    duties = {}
    toggles = {}
    if args.duty:
        for line in open(args.duty):
            fields = line.split()
            if fields and fields[0] == "TOGGLE" and len(fields) == 4:
                toggles[fields[1]] = (int(fields[2]), int(fields[3]))
                continue
            if not fields or fields[0] != "DUTY":
                continue
            if len(fields) != 5:
                fail(f"unparsed duty line: {line.strip()}")
            _, kind, name, high, cycles = fields
            duties[name] = {"kind": kind, "high": int(high), "cycles": int(cycles)}
        if not duties or "core_clk" not in duties:
            fail(f"no duty lines or no core_clk count in {args.duty}")
        print(f"report_power: {len(duties)} enable duties from {args.duty}")

    def duty_of(name):
        found = duties.get(name)
        if found is None or found["cycles"] == 0:
            return None
        return found["high"] / found["cycles"]

    # Power under each gate
    leaf_share = {}
    for name, cell in tree_cells.items():
        if cell["level"] == "leaf":
            count = len(sinks[name]) + len(children[name])
            leaf_share[name] = power[name]["total"] / max(count, 1)
    gate_rows = []
    for gate in gates:
        tree = [name for name, cell in tree_cells.items() if cell["gate"] == gate and cell["level"] != "gate"]
        flops = [name for name, register in registers.items() if register["gate"] == gate]
        tree_power = sum(power[name]["total"] for name in tree)
        flop_internal = sum(power[name]["internal"] for name in flops)
        flop_total = sum(power[name]["total"] for name in flops)
        name = rtl_name(gate)
        duty = duty_of(name)
        gate_rows.append((gate, name, tree_cells[gate]["clock"], len(flops), power[gate]["total"], len(tree), tree_power,
                          flop_internal, flop_total, duty))
    table = Table("Clock gates", ["gate", "clock", "flops", "gate_uW", "tree_cells", "tree_uW", "flops_internal_uW",
                                  "flops_total_uW", "under_gate_uW", "enable_duty_%"],
                  "Under the gate: the gate, its tree and its flops' total power. Duty is the share of the gate's input "
                  "clock cycles in the workload window in which its enable is high.")
    for gate, name, clock, flops, gate_power, tree, tree_power, flop_internal, flop_total, duty in sorted(
            gate_rows, key=lambda row: -(row[4] + row[6] + row[8])):
        table.add(name, clock, flops, uw(gate_power), tree, uw(tree_power), uw(flop_internal), uw(flop_total),
                  uw(gate_power + tree_power + flop_total), "-" if duty is None else f"{100.0 * duty:.1f}")
    report.append(table.text())

    # Flops' clock-pin power by unit
    flop_units = collections.defaultdict(lambda: collections.Counter())
    for name, register in registers.items():
        unit = unit_of(name, set())
        clock = register["clock"] or "none"
        key = (unit, clock)
        flop_units[key]["count"] += 1
        flop_units[key]["gated" if register["gate"] else "ungated"] += 1
        flop_units[key]["internal"] += power[name]["internal"]
        flop_units[key]["ungated_internal" if not register["gate"] else "gated_internal"] += power[name]["internal"]
    table = Table("Flops by unit", ["unit", "clock", "flops", "ungated", "gated", "internal_mW", "ungated_internal_mW",
                                    "gated_internal_mW"],
                  "Internal power of the flops, which the clock pin dominates: an ungated flop on core_clk takes about "
                  "5 uW of it with no data activity. Ungated flops are clocked every cycle of their clock.")
    for unit, clock in sorted(flop_units, key=lambda key: -flop_units[key]["internal"]):
        figures = flop_units[(unit, clock)]
        table.add(unit, clock, figures["count"], figures["ungated"], figures["gated"], mw(figures["internal"]),
                  mw(figures["ungated_internal"]), mw(figures["gated_internal"]))
    table.add("total", "", len(registers), sum(f["ungated"] for f in flop_units.values()),
              sum(f["gated"] for f in flop_units.values()), mw(sum(f["internal"] for f in flop_units.values())), "", "")
    report.append(table.text())
    if unclocked:
        report.append(f"Registers with no clock found: {len(unclocked)}, first {unclocked[:5]}\n")

    # Ungated register groups by RTL name
    groups = collections.defaultdict(list)
    for name, register in registers.items():
        if register["gate"] is None and register["clock"] == "clk":
            groups[register_name(name)].append(name)
    group_rows = []
    for group, members in groups.items():
        internal = sum(power[name]["internal"] for name in members)
        leaf = sum(leaf_share.get(registers[name]["leaf"], 0.0) for name in members)
        enabled = any("$_DFFE_" in name or "$_SDFFE_" in name or "$_DFFSRE_" in name for name in members)
        group_rows.append((group, len(members), enabled, internal, leaf))
    table = Table("Ungated core_clk register groups, largest 60", ["register", "flops", "load_enable", "internal_uW",
                                                                    "leaf_share_uW", "enable_duty_%"],
                  "Leaf share: each leaf buffer's power split evenly over the pins its net drives.")
    for group, count, enabled, internal, leaf in sorted(group_rows, key=lambda row: -(row[3] + row[4]))[:60]:
        duty = duty_of(group)
        table.add(group, count, "yes" if enabled else "no", uw(internal), uw(leaf),
                  "-" if duty is None else f"{100.0 * duty:.1f}")
    report.append(table.text())

    # Pads
    pad_rows = read_tsv(f"{args.structure}/pads.tsv")
    pad_total = 0.0
    table = Table("Signal pads", ["pad", "pin", "total_uW", "switching_uW", "slew_rise_ns", "slew_fall_ns", "load_pF",
                                  "source_register", "distance_um"],
                  "Slew and load at the pad's core-side pin at the typical corner, with the layout's parasitics. "
                  "Distance is Manhattan, from the register to the pad pin.")
    for row in sorted(pad_rows, key=lambda row: -power[row["pad"]]["total"]):
        entry = power[row["pad"]]
        pad_total += entry["total"]
        table.add(row["pad"], row["pin"], uw(entry["total"]), uw(entry["switching"]), row["slew_rise_ns"],
                  row["slew_fall_ns"], row["load_pf"], bit_name(row["source"]) if row["source"] != "-" else "-",
                  row["source_distance_um"])
    supply = sum(entry["total"] for name, entry in power.items()
                 if PAD.match(entry["cell"]) and name not in {row["pad"] for row in pad_rows})
    table.add("signal pads", "", uw(pad_total), "", "", "", "", "", "")
    table.add("supply pads and bond pads", "", uw(supply), "", "", "", "", "", "")
    report.append(table.text())
    if toggles:
        table = Table("Register toggles in the workload window", ["register", "changes", "cycles", "per_cycle"])
        for name, (changes, cycles) in sorted(toggles.items()):
            table.add(name, changes, cycles, f"{changes / cycles:.3f}" if cycles else "-")
        report.append(table.text())

    # Every measured enable
    if duties:
        group_flops = {group: members for group, members in groups.items()}
        gate_flops = {row[1]: row[3] for row in gate_rows}
        table = Table("Enable duty in the workload window", ["enable", "kind", "flops", "high_cycles", "cycles", "duty_%"],
                      f"Cycles of the enable's own clock in the window; core_clk gives the window's core cycles. "
                      f"Register groups are named by their RTL register, gates by their instance.")
        for name, found in sorted(duties.items(), key=lambda item: (item[1]["kind"], item[0])):
            flops = gate_flops.get(name, len(group_flops.get(name, [])))
            table.add(name, found["kind"], flops, found["high"], found["cycles"],
                      "-" if not found["cycles"] else f"{100.0 * found['high'] / found['cycles']:.2f}")
        report.append(table.text())
        # A measured group may since have gone behind a gate, but it must still name registers of the layout
        all_groups = {register_name(name) for name in registers}
        measured = [name for name in duties if duties[name]["kind"] != "gate" and name != "core_clk"]
        unmatched = [name for name in measured if name not in all_groups]
        if unmatched:
            fail(f"{len(unmatched)} measured enables name no core_clk register group of the layout, "
                 f"first {unmatched[:3]}")
        gated_now = sorted(name for name in measured if name not in groups)
        if gated_now:
            report.append(f"Measured groups that stand behind a gate in this layout ({len(gated_now)}), "
                          f"their gates' duties above: {', '.join(gated_now)}\n")
        ungauged = [row[1] for row in gate_rows if row[9] is None]
        if ungauged:
            fail(f"{len(ungauged)} gates of the layout have no duty, first {ungauged[:3]}")

    # Candidates
    if duties:
        cluster = 24
        branch_cells = [name for name, cell in tree_cells.items() if cell["level"] in ("trunk", "branch") and
                        cell["clock"] == "clk" and TREE.match(cell["master"])]
        branch_mean = sum(power[name]["total"] for name in branch_cells) / max(len(branch_cells), 1)
        gate_area = areas.get("sg13g2_slgcp_1", 0.0)
        buffer_area = areas.get("sg13g2_buf_8", 0.0)

        # Value a new gate from the present ones, shut and open
        # A gate's own power grows with its duty, from about 2 uW shut to over 5 uW open.
        shut = sorted(power[row[0]]["total"] for row in gate_rows if row[9] is not None and row[9] < 0.01)
        open_ = sorted(power[row[0]]["total"] for row in gate_rows if row[9] is not None and row[9] >= 0.99)
        gate_shut = shut[len(shut) // 2] if shut else GATE_POWER_W
        gate_open = open_[len(open_) // 2] if open_ else GATE_POWER_W
        table = Table("Candidates", ["candidate", "flops", "duty_%", "pin_and_leaf_uW", "gross_uW", "gate_and_tree_uW",
                                     "net_uW", "area_um2", "check"],
                      f"Saving = (1 - duty) x (the group's flop internal and leaf share) less a gate and, for a group "
                      f"wider than {cluster} flops, one buffer of its own tree at the mean trunk power "
                      f"({uw(branch_mean)} uW) times the duty. The gate is valued from the median present gate, "
                      f"{uw(gate_shut)} uW shut and {uw(gate_open)} uW open, in proportion to the duty. Area is the gate "
                      f"and that buffer.")
        candidates = []
        for group, members in groups.items():
            duty = duty_of(group)
            if duty is None:
                continue
            base = sum(power[name]["internal"] + leaf_share.get(registers[name]["leaf"], 0.0) for name in members)
            own_tree = branch_mean * duty if len(members) > cluster else 0.0
            cost = gate_shut + duty * (gate_open - gate_shut) + own_tree
            gross = (1.0 - duty) * base
            area = gate_area + (buffer_area if own_tree else 0.0)
            kind = duties[group]["kind"]
            check = {"sram": "bench bist and bist_track, BIST simulation on the netlist, lockstep",
                     "qualifier": "lockstep, an assertion that no reader takes the group without its valid bit"}.get(
                         kind, "lockstep, bench reset_random, power by instance")
            candidates.append((group, len(members), duty, base, gross, cost, gross - cost, area, check))
        for row in sorted(candidates, key=lambda row: -row[6]):
            group, count, duty, base, gross, cost, net, area, check = row
            table.add(group, count, f"{100.0 * duty:.1f}", uw(base), uw(gross), uw(cost), uw(net), f"{area:.1f}", check)
        table.add("total", sum(row[1] for row in candidates), "", uw(sum(row[3] for row in candidates)),
                  uw(sum(row[4] for row in candidates)), uw(sum(row[5] for row in candidates)),
                  uw(sum(row[6] for row in candidates)), f"{sum(row[7] for row in candidates):.1f}", "")
        report.append(table.text())

        # Present gates against a clock every cycle
        # A gated flop or tree cell is valued at the median power of ungated ones of its cell on core_clk.
        full_flop = {}
        full_tree = {}
        for master in {cells[name]["master"] for name in registers}:
            values = sorted(power[name]["internal"] for name, register in registers.items()
                            if cells[name]["master"] == master and register["gate"] is None and register["clock"] == "clk")
            if values:
                full_flop[master] = values[len(values) // 2]
        open_gates = {row[0] for row in gate_rows if row[9] is not None and row[9] >= 0.99}
        for master in {cell["master"] for cell in tree_cells.values()}:
            values = sorted(power[name]["total"] for name, cell in tree_cells.items()
                            if cell["master"] == master and cell["clock"] == "clk" and cell["level"] in ("leaf", "branch")
                            and cell["gate"] in open_gates)
            if not values:
                values = sorted(power[name]["total"] for name, cell in tree_cells.items()
                                if cell["master"] == master and cell["clock"] == "clk" and cell["gate"] is None
                                and cell["level"] in ("leaf", "trunk"))
            if values:
                full_tree[master] = values[len(values) // 2]
        unvalued = sorted({tree_cells[name]["master"] for name in tree_cells if tree_cells[name]["gate"] is not None
                           and tree_cells[name]["level"] != "gate" and tree_cells[name]["master"] not in full_tree})
        table = Table("Present gates", ["gate", "flops", "duty_%", "ungated_uW", "held_off_uW", "gate_uW", "net_uW"],
                      "Ungated: the gate's flops and tree clocked every cycle. A flop is valued at the median internal "
                      "power of ungated flops of its cell on core_clk, a tree cell at the median power of cells of its "
                      "kind under gates open in 99% of cycles or more (else on the ungated tree). Held off = (1 - duty) "
                      "x ungated. Net = held off less the gate's own power. A net below zero marks a gate to take out."
                      + (f" Tree cells with no reference, valued at zero: {', '.join(unvalued)}." if unvalued else ""))
        present = []
        for gate, name, clock, flops, gate_power, tree, tree_power, flop_internal, flop_total, duty in gate_rows:
            if duty is None or clock != "clk":
                continue
            members = [register for register, found in registers.items() if found["gate"] == gate]
            below = [cell for cell, found in tree_cells.items() if found["gate"] == gate and found["level"] != "gate"]
            ungated = (sum(full_flop.get(cells[register]["master"], 0.0) for register in members)
                       + sum(full_tree.get(tree_cells[cell]["master"], 0.0) for cell in below))
            held_off = (1.0 - duty) * ungated
            present.append((name, flops, duty, ungated, held_off, gate_power, held_off - gate_power))
        for row in sorted(present, key=lambda row: row[6]):
            name, flops, duty, ungated, held_off, gate_power, net = row
            table.add(name, flops, f"{100.0 * duty:.1f}", uw(ungated), uw(held_off), uw(gate_power), uw(net))
        table.add("total", sum(row[1] for row in present), "", uw(sum(row[3] for row in present)),
                  uw(sum(row[4] for row in present)), uw(sum(row[5] for row in present)), uw(sum(row[6] for row in present)))
        report.append(table.text())

    with open(args.report, "w") as handle:
        handle.write("\n".join(report))
    print(f"report_power: wrote {args.report}")


if __name__ == "__main__":
    main()
