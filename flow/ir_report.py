# Static IR drop report

import argparse
import csv
import json
import re
import sys

LOG_FIELDS = {
    "Total power": "power_w",
    "Supply voltage": "supply_v",
    "Worstcase voltage": "worst_v",
    "Average IR drop": "average_drop_v",
    "Worstcase IR drop": "worst_drop_v",
    "Percentage drop": "drop_pct",
}
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_GROUPS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"]


def fail(message):
    print(f"ir_report: FAIL {message}")
    sys.exit(1)


def progress(message):
    print(f"ir_report: {message}", flush=True)


# Read the figures of one net's solver log
def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if "SCRIPT FINISHED" not in lines:
        fail(f"{path} does not end with SCRIPT FINISHED")
    figures = {}
    for line in lines:
        match = re.match(r"^([A-Za-z ]+?)\s*:\s*([-+0-9.eE]+)\s*(W|V|%)?\s*$", line)
        if match and match.group(1) in LOG_FIELDS:
            figures[LOG_FIELDS[match.group(1)]] = float(match.group(2))
    missing = [name for name, key in LOG_FIELDS.items() if key not in figures]
    if missing:
        fail(f"{path} has no line for {', '.join(missing)}")
    return figures


# Find the node of the worst drop in one net's voltage file
def worst_node(path, ground):
    worst, rows = None, 0
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        reader = csv.reader(stream)
        header = [word.strip() for word in next(reader, [])]
        if header != VOLTAGE_HEADER:
            fail(f"{path} has the header {header}, expected {VOLTAGE_HEADER}")
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                node = (row[0], row[1], row[2], float(row[3]), float(row[4]), float(row[5]))
            except (ValueError, IndexError):
                fail(f"unparsed line {number} of {path}: {','.join(row)}")
            rows += 1
            # Prefer a cell that draws current where nodes tie at the worst voltage
            key = (node[5] if ground else -node[5], not node[0].startswith("FILLER"))
            if worst is None or key > worst[0]:
                worst = (key, node)
    if worst is None:
        fail(f"{path} holds no nodes")
    return worst[1], rows


# Sum the instances' power by unit of the core, and by kind at the top level
def power_by_unit(path):
    totals, counts = {}, {}
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, [])
        if header != POWER_HEADER:
            fail(f"{path} has the header {header}, expected {POWER_HEADER}")
        for number, row in enumerate(reader, start=2):
            try:
                name, cell, watts = row[0], row[1], float(row[5])
            except (ValueError, IndexError):
                fail(f"unparsed line {number} of {path}")
            parts = name.split("/")
            if parts[0] == "u_core" and len(parts) > 2:
                group = parts[1]
            elif parts[0] == "u_core":
                group = "rake_core, own cells"
            elif cell.startswith("sg13g2_IOPad"):
                group = "pads"
            elif name.startswith("clkbuf_"):
                group = "clock tree buffers"
            else:
                group = "other top-level cells (repair, hold, antenna, fill, taps)"
            totals[group] = totals.get(group, 0.0) + watts
            counts[group] = counts.get(group, 0) + 1
    if not totals:
        fail(f"{path} holds no instances")
    return totals, counts


# Read the supply pin shapes and the bond pads of the run's layout
def read_supply_pins(path, nets):
    pins, bond_pads, unit = {net: [] for net in nets}, {}, None
    section, net = None, None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["UNITS", "DISTANCE"]:
                unit = float(words[3])
            elif words[0] in ("PINS", "COMPONENTS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[1].startswith("IO_BOND_") and "FIXED" in words:
                at = words.index("FIXED")
                bond_pads[(int(words[at + 2]), int(words[at + 3]))] = words[1][len("IO_BOND_"):]
            elif section == "PINS" and words[0] == "-":
                net = words[4] if len(words) > 4 and words[3] == "NET" and words[4] in pins else None
            elif section == "PINS" and net and words[:2] == ["+", "LAYER"]:
                box = [int(word) for word in words[4:6] + words[8:10]]
            elif section == "PINS" and net and words[:2] in (["+", "FIXED"], ["+", "PLACED"]):
                x, y = int(words[3]), int(words[4])
                pins[net].append((x + box[0], y + box[1], x + box[2], y + box[3]))
    if unit is None:
        fail(f"{path} has no UNITS line")
    named = {}
    for net, boxes in pins.items():
        if not boxes:
            fail(f"{path} has no pin shape of {net}")
        named[net] = [(bond_pads.get((box[0], box[1]), f"pin at ({box[0] / unit:.1f}, {box[1] / unit:.1f})"),
                       tuple(value / unit for value in box)) for box in boxes]
    return named


# Sum the current of every grid connection that leaves a supply pin shape
def pad_currents(path, boxes):
    totals = [0.0] * len(boxes)
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        next(reader, None)
        for number, row in enumerate(reader, start=2):
            try:
                x0, y0, x1, y1, amps = float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])
            except (ValueError, IndexError):
                fail(f"unparsed line {number} of {path}")
            for index, (name, box) in enumerate(boxes):
                first = box[0] <= x0 <= box[2] and box[1] <= y0 <= box[3]
                second = box[0] <= x1 <= box[2] and box[1] <= y1 <= box[3]
                if first != second:
                    totals[index] += abs(amps)
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder with report.json, ir/ and power/")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], metavar=("SUPPLY", "GROUND"))
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the workload's power")
    parser.add_argument("--limit", type=float, default=2.0, help="drop in percent of the supply at the scaled power")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Read the run's figures and its power and IR verdicts
    try:
        run = json.load(open(f"{arguments.run}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.run}/report.json: {error}")
    checks = run.get("checks", {})
    figures = run.get("figures", {})
    for name in ("power", "ir"):
        if name not in checks:
            fail(f"{arguments.run}/report.json has no {name} check")
    missing = [name for name in ["power_mw"] + [f"{group}_power_mw" for group in POWER_GROUPS] if name not in figures]
    if missing:
        fail(f"{arguments.run}/report.json lacks the figures {', '.join(missing)}")
    progress(f"read {arguments.run}/report.json, verdict {run.get('verdict')}")

    # Read each net's solver log and worst node
    supply, ground = arguments.nets
    nets = {}
    for net in (supply, ground):
        log = read_log(f"{arguments.run}/ir/{net}.log")
        node, rows = worst_node(f"{arguments.run}/ir/{net}.voltage.csv", net == ground)
        nets[net] = (log, node, rows)
        progress(f"{net}: {rows} nodes read")
    volts = nets[supply][0]["supply_v"]
    if volts <= 0:
        fail(f"the {supply} log gives a supply of {volts} V")

    # Hold the worst node to the solver's worst drop
    for net, (log, node, rows) in nets.items():
        drop = abs(node[5] - (volts if net == supply else 0.0))
        if abs(drop - log["worst_drop_v"]) > 0.5e-5 + 1e-3 * log["worst_drop_v"]:
            fail(f"the worst {net} node of the voltage file drops {drop * 1e3:.3f} mV, "
                 f"the log {log['worst_drop_v'] * 1e3:.3f} mV")

    # Power of the workload
    power = checks["power"]
    total = figures["power_mw"]
    lines = [f"Static IR drop and power of sign-off run {arguments.run} (verdict {run.get('verdict')})",
             f"Power check: {power.get('status')}; "
             + "; ".join(item["text"] for item in power.get("items", []) if item["name"] == "total"),
             f"Workload length {figures.get('workload_ns', 0) / 1e3:.1f} us, energy {figures.get('workload_energy_nj', 0):.0f} nJ",
             "", "| power group | mW | share |"]
    for group in POWER_GROUPS:
        value = figures[f"{group}_power_mw"]
        lines.append(f"| {group} | {value:.3f} | {100 * value / total:.1f}% |")
    lines.append(f"| total | {total:.3f} | 100.0% |")

    totals, counts = power_by_unit(f"{arguments.run}/power/instances.tsv")
    summed = sum(totals.values()) * 1e3
    if abs(summed - total) > 1e-3 * total:
        fail(f"the instances of power/instances.tsv add up to {summed:.3f} mW, the run reports {total:.3f} mW")
    lines += ["", "| unit or group | instances | mW | share |"]
    for group, watts in sorted(totals.items(), key=lambda entry: -entry[1]):
        lines.append(f"| {group} | {counts[group]} | {watts * 1e3:.3f} | {100 * watts * 1e3 / total:.1f}% |")

    # Drop per net, at the workload's power and scaled
    bar_mv = arguments.limit / 100 * volts * 1e3
    lines += ["", f"Limit: {arguments.limit:g}% of {volts:g} V ({bar_mv:.1f} mV) at {arguments.scale:g} times the "
              f"workload's power, {arguments.limit / arguments.scale:g}% at the workload's power",
              "| net | solver power mW | nodes | average drop mV | worst drop mV | worst at "
              f"{arguments.scale:g}x mV | % of supply at {arguments.scale:g}x | use of limit | worst node |"]
    over = []
    for net, (log, node, rows) in nets.items():
        worst_mv = log["worst_drop_v"] * 1e3
        scaled = worst_mv * arguments.scale
        where = f"{node[0]}/{node[1]} on {node[2]} at ({node[3]:.2f}, {node[4]:.2f})"
        lines.append(f"| {net} | {log['power_w'] * 1e3:.2f} | {rows} | {log['average_drop_v'] * 1e3:.2f} | "
                     f"{worst_mv:.2f} | {scaled:.2f} | {100 * scaled / 1e3 / volts:.3f}% | "
                     f"{100 * scaled / bar_mv:.1f}% | {where} |")
        if scaled >= bar_mv:
            over.append(net)
    # Current through each supply pad, which must add up to the solver's power
    lines += ["", f"Current per supply pad at the workload's power and at {arguments.scale:g} times it",
              f"| net | pad | mA | mA at {arguments.scale:g}x |"]
    pins = read_supply_pins(f"{arguments.run}/layout/final.def", [supply, ground])
    for net in (supply, ground):
        totals = pad_currents(f"{arguments.run}/ir/{net}.current.csv", pins[net])
        expected = nets[net][0]["power_w"] / volts
        if abs(sum(totals) - expected) > 0.02 * expected:
            fail(f"the {net} pads carry {sum(totals) * 1e3:.3f} mA, the solver's power asks for {expected * 1e3:.3f} mA")
        for (name, box), amps in sorted(zip(pins[net], totals)):
            lines.append(f"| {net} | {name} | {amps * 1e3:.2f} | {amps * 1e3 * arguments.scale:.2f} |")
        lines.append(f"| {net} | all {len(totals)} | {sum(totals) * 1e3:.2f} | {sum(totals) * 1e3 * arguments.scale:.2f} |")
        progress(f"{net}: {sum(totals) * 1e3:.2f} mA through {len(totals)} pads")

    lines += ["", "Sign-off IR check: " + checks["ir"].get("status", "none")]
    lines += [f"  {item['name']}: {item['text']}" for item in checks["ir"].get("items", [])]
    lines += [f"  note: {note}" for note in checks["ir"].get("notes", [])]

    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"ir_report: {line}")
    if over:
        fail(f"{', '.join(over)} over {arguments.limit:g}% at {arguments.scale:g} times the workload's power")
    worst = max(nets, key=lambda net: nets[net][0]["worst_drop_v"])
    print(f"ir_report: PASS worst drop {worst} {nets[worst][0]['worst_drop_v'] * 1e3 * arguments.scale:.2f} mV "
          f"at {arguments.scale:g} times the workload's power, against {bar_mv:.1f} mV")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"crashed: {type(error).__name__}: {error}")
