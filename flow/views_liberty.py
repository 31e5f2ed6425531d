"""Finish the chip's timing models: supply pins, measured early and late arcs, and syntax."""

import argparse
import csv
import math
import re
import sys

CHECK_TYPES = ("setup_rising", "setup_falling", "hold_rising", "hold_falling")
EDGE_TYPES = ("rising_edge", "falling_edge")
TREE_TYPES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}


def fail(message):
    sys.exit("views_liberty: FAIL " + message)


def group_span(text, start):
    """Return the end index (after the closing brace) of the group whose '{' follows start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced group at %d" % start)


def find_pin(text, name):
    match = re.search(r'\n(\s*)pin\("%s"\)\s*\{' % re.escape(name), text)
    if not match:
        fail("no pin %s in the model" % name)
    return match.start() + 1, group_span(text, match.start()), match.group(1)


def take_arcs(body, types):
    """Remove the timing groups of the given types, and return the body and their (related pin, type)."""
    taken = []
    position = 0
    while True:
        match = re.compile(r"\n\s*timing\(\)\s*\{").search(body, position)
        if not match:
            return body, taken
        end = group_span(body, match.start())
        group = body[match.start():end]
        kind = re.search(r"timing_type : (\w+);", group)
        related = re.search(r'related_pin : "([^"]*)";', group)
        if kind and kind.group(1) in types:
            if not related:
                fail("a %s arc without a related pin" % kind.group(1))
            taken.append((related.group(1), kind.group(1)))
            body = body[:match.start()] + body[end:]
        else:
            position = end


def rounded(value, up):
    """Round to the 10 fs that the model prints, toward the pessimistic side."""
    scaled = value * 1e5
    return "%.5f" % ((math.ceil(scaled) if up else math.floor(scaled)) / 1e5)


def number(row, column, source):
    try:
        return float(row[column])
    except (KeyError, TypeError, ValueError):
        fail("unreadable %s in %s: %s" % (column, source, row))


def read_rows(path, columns):
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != columns:
                fail("%s has the columns %s, not %s" % (path, reader.fieldnames, columns))
            rows = list(reader)
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    if not rows:
        fail("no rows in %s" % path)
    return rows


def derate_clock_trees(text, path):
    """Give the writer's clock-tree arcs the measured delays, and return the text and the number of tables."""
    trees = {}
    for row in read_rows(path, ["pin", "clock", "source_edge", "sink_edge", "min", "max"]):
        if row["source_edge"] not in ("rise", "fall") or row["sink_edge"] not in ("rise", "fall"):
            fail("unknown edges in %s: %s" % (path, row))
        key = (row["pin"], row["source_edge"], row["sink_edge"])
        if key in trees:
            fail("%s has two rows for %s" % (path, key))
        trees[key] = {"min": number(row, "min", path), "max": number(row, "max", path)}
    used = set()
    tables = 0
    for pin in sorted({key[0] for key in trees}):
        start, end, _ = find_pin(text, pin)
        group = text[start:end]
        position = 0
        while True:
            match = re.compile(r"\n\s*timing\(\)\s*\{").search(group, position)
            if not match:
                break
            arc_end = group_span(group, match.start())
            arc = group[match.start():arc_end]
            kind = re.search(r"timing_type : (\w+);", arc)
            if kind and kind.group(1) in TREE_TYPES:
                sense = re.search(r"timing_sense : (positive|negative)_unate;", arc)
                if not sense:
                    fail("%s: a clock-tree arc without a unate sense" % pin)
                for sink in ("rise", "fall"):
                    source = sink if sense.group(1) == "positive" else {"rise": "fall", "fall": "rise"}[sink]
                    if ("cell_" + sink + "(") not in arc:
                        continue
                    if (pin, source, sink) not in trees:
                        fail("%s: the writer's clock tree from %s to %s was not measured" % (pin, source, sink))
                    bound = TREE_TYPES[kind.group(1)]
                    value = rounded(trees[(pin, source, sink)][bound], bound == "max")
                    arc, count = re.subn(r'(cell_%s\(scalar\)\s*\{\s*values\(")[^"]*' % sink, r"\g<1>" + value, arc)
                    if count != 1:
                        fail("%s: no scalar cell_%s in a clock-tree arc" % (pin, sink))
                    used.add((pin, source, sink))
                    tables += 1
                group = group[:match.start()] + arc + group[arc_end:]
                arc_end = match.start() + len(arc)
            position = arc_end
        text = text[:start] + group + text[end:]
    if set(trees) - used:
        fail("the model has no clock-tree arcs for %s" % sorted(set(trees) - used))
    for match in re.finditer(r"\n\s*pin\(\"([^\"]+)\"\)", text):
        if match.group(1) not in {key[0] for key in trees}:
            group = text[match.start():group_span(text, match.start())]
            if re.search(r"timing_type : (%s);" % "|".join(TREE_TYPES), group):
                fail("%s: the writer's clock-tree arcs were not measured" % match.group(1))
    return text, tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="model written by the timing model writer")
    parser.add_argument("--arcs", required=True, help="measured clock-to-output of each output")
    parser.add_argument("--checks", required=True, help="measured setup and hold of each input")
    parser.add_argument("--clock-trees", required=True, help="measured clock-tree delays of each clock input")
    parser.add_argument("--supply", action="append", default=[], help="NAME:primary_power|primary_ground:VOLTS")
    parser.add_argument("--late", required=True, help="late model, for max-delay analysis")
    parser.add_argument("--early", required=True, help="early model, for min-delay analysis")
    args = parser.parse_args()

    try:
        with open(args.model) as handle:
            text = handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (args.model, error))

    # Close the area attribute, which the writer leaves without its semicolon
    text, count = re.subn(r"(\n\s*area : [0-9.]+)[ \t]*\n", r"\1;\n", text)
    if count != 1:
        fail("expected one area attribute, found %d" % count)

    # Declare the supplies and give the cell their supply pins
    nominal = re.search(r"\n(\s*)nom_voltage\s*:[^\n]*\n", text)
    if not nominal:
        fail("no nom_voltage in the model")
    maps = ""
    for supply in reversed(args.supply):
        name, kind, volts = supply.split(":")
        maps = f"{nominal.group(1)}voltage_map ({name}, {volts});\n" + maps
        cell = re.search(r'\n([ \t]*)cell\s*\("[^"]*"\)\s*\{[^\n]*\n', text)
        indent = cell.group(1) + "  "
        body = (f'{indent}pg_pin("{name}") {{\n{indent}  pg_type : {kind};\n'
                f'{indent}  voltage_name : "{name}";\n{indent}}}\n')
        if re.search(r'\n\s*pin\("%s"\)' % re.escape(name), text):
            start, end, _ = find_pin(text, name)
            text = text[:start] + body.rstrip("\n") + text[end:]
        else:
            text = text[:cell.end()] + body + text[cell.end():]
    text = text[:nominal.end()] + maps + text[nominal.end():]

    # Read the measured clock-to-output of each output, late and early, over one load axis
    columns = ["pin", "related_pin", "timing_type", "delay", "load_pf",
               "cell_rise", "cell_fall", "rise_transition", "fall_transition"]
    # An output has one arc, or one arc for each transition when its edges follow two clock edges.
    outputs = {}
    for row in read_rows(args.arcs, columns):
        if row["timing_type"] not in EDGE_TYPES or row["delay"] not in ("late", "early"):
            fail("unknown arc in %s: %s" % (args.arcs, row))
        arcs = outputs.setdefault(row["pin"], {})
        arc = arcs.setdefault((row["related_pin"], row["timing_type"]), {"late": [], "early": []})
        arc[row["delay"]].append([number(row, "load_pf", args.arcs)] +
                                 [None if row[column] == "" else number(row, column, args.arcs) for column in columns[5:]])
    loads = sorted({row[0] for arcs in outputs.values() for arc in arcs.values() for row in arc["late"]})
    for pin, arcs in outputs.items():
        covered = [0, 0, 0, 0]
        for arc in arcs.values():
            for delay in ("late", "early"):
                arc[delay].sort()
                if [row[0] for row in arc[delay]] != loads:
                    fail("%s has its %s arc on another load axis" % (pin, delay))
            for index in range(4):
                present = {row[index + 1] is not None for delay in ("late", "early") for row in arc[delay]}
                if len(present) != 1:
                    fail("%s has a table with and without figures in %s" % (pin, args.arcs))
                covered[index] += present.pop()
        if covered != [1, 1, 1, 1]:
            fail("%s has its rise and fall tables in %s arcs, not one each" % (pin, covered))

    # Read the measured setup and hold of each input
    columns = ["pin", "related_pin", "timing_type", "rise_constraint", "fall_constraint"]
    inputs = {}
    for row in read_rows(args.checks, columns):
        if row["timing_type"] not in CHECK_TYPES:
            fail("unknown check in %s: %s" % (args.checks, row))
        values = {kind: number(row, kind, args.checks) for kind in columns[3:] if row[kind] != ""}
        if not values:
            fail("no figure for %s in %s" % (row, args.checks))
        inputs.setdefault(row["pin"], []).append((row["related_pin"], row["timing_type"], values))

    # Add a load template with the measured axis, which holds the board load
    templates = list(re.finditer(r"\n[ \t]*lu_table_template\(\w+\)\s*\{", text))
    if not templates:
        fail("no load template in the model")
    axis = ", ".join("%.5f" % load for load in loads)
    at = group_span(text, templates[-1].start())
    indent = re.match(r"\n([ \t]*)", templates[-1].group(0)).group(1)
    template = (f"\n{indent}lu_table_template(template_measured) {{\n"
                f"{indent}  variable_1 : total_output_net_capacitance;\n"
                f'{indent}  index_1("{axis}");\n{indent}}}')
    text = text[:at] + template + text[at:]

    # Replace the writer's clock-tree delays, which it finds without the derates
    # Both copies hold the early delay in the min arcs and the late one in the max arcs.
    text, trees = derate_clock_trees(text, args.clock_trees)

    # Replace the writer's clocked arcs by the measured ones in a late and an early copy
    # Setup and hold are the same in both copies, so that either one alone checks the inputs safely.
    models = {"late": text, "early": text}
    for delay in models:
        model = models[delay]
        for pin in sorted(set(outputs) | set(inputs)):
            start, end, indent = find_pin(model, pin)
            group, taken = take_arcs(model[start:end], CHECK_TYPES + EDGE_TYPES)
            made = set()
            pad = indent + "    "
            timing = ""
            for related, kind, values in inputs.get(pin, []):
                timing += f'{indent}  timing() {{\n{pad}related_pin : "{related}";\n{pad}timing_type : {kind};\n'
                for constraint, value in values.items():
                    timing += (f"{pad}{constraint}(scalar) {{\n{pad}  values(\"{rounded(value, True)}\");\n"
                               f"{pad}}}\n")
                timing += f"{indent}  }}\n"
                made.add((related, kind))
            for (related, kind), arc in sorted(outputs.get(pin, {}).items()):
                rows = arc[delay]
                timing += f'{indent}  timing() {{\n{pad}related_pin : "{related}";\n{pad}timing_type : {kind};\n'
                for index, table in enumerate(("cell_rise", "cell_fall", "rise_transition", "fall_transition")):
                    if rows[0][index + 1] is None:
                        continue
                    values = ",".join(rounded(row[index + 1], delay == "late") for row in rows)
                    timing += (f"{pad}{table}(template_measured) {{\n{pad}  index_1(\"{axis}\");\n"
                               f"{pad}  values(\"{values}\");\n{pad}}}\n")
                timing += f"{indent}  }}\n"
                made.add((related, kind))
            # The writer relates the forwarded clock to its own port, where its generated clock is defined.
            missing = sorted(arc for arc in set(taken) - made if arc[0] != pin)
            if missing:
                fail("%s: the writer's arcs %s were not measured" % (pin, missing))
            closing = group.rindex("}")
            group = group[:closing].rstrip(" ") + timing + indent + "}"
            model = model[:start] + group + model[end:]
        for start in re.finditer(r"\n\s*pin\(\"([^\"]+)\"\)", model):
            if start.group(1) not in outputs and start.group(1) not in inputs:
                group = model[start.start():group_span(model, start.start())]
                _, left = take_arcs(group, CHECK_TYPES + EDGE_TYPES)
                if left:
                    fail("%s: the writer's arcs %s were not measured" % (start.group(1), left))
        model, count = re.subn(r"^library \((\w+)\)", r"library (\1_%s)" % delay, model, count=1)
        if count != 1:
            fail("no library name in the model")
        models[delay] = model

    for delay, path in (("late", args.late), ("early", args.early)):
        with open(path, "w") as handle:
            handle.write(models[delay])
    print("views_liberty: wrote %s and %s with %d supply pins, %d measured outputs, %d measured inputs "
          "and %d clock-tree tables" % (args.late, args.early, len(args.supply), len(outputs), len(inputs), trees))


if __name__ == "__main__":
    main()
