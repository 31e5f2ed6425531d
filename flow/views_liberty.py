"""Finish the chip's timing model: supply pins, forwarded-clock arcs and syntax."""

import argparse
import csv
import re
import sys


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
    raise ValueError("unbalanced group at %d" % start)


def find_pin(text, name):
    match = re.search(r'\n(\s*)pin\("%s"\)\s*\{' % re.escape(name), text)
    if not match:
        raise ValueError("no pin %s in the model" % name)
    return match.start() + 1, group_span(text, match.start()), match.group(1)


def remove_timing(body):
    while True:
        match = re.search(r"\n\s*timing\(\)\s*\{", body)
        if not match:
            return body
        body = body[:match.start()] + body[group_span(body, match.start()):]


def table(kind, template, loads, values, indent):
    pad = " " * indent
    return (f"{pad}{kind}({template}) {{\n"
            f'{pad}  index_1("{", ".join(loads)}");\n'
            f'{pad}  values("{",".join(values)}");\n'
            f"{pad}}}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--supply", action="append", default=[], help="NAME:primary_power|primary_ground:VOLTS")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.model) as handle:
        text = handle.read()

    # Close the area attribute, which the writer leaves without its semicolon
    text, count = re.subn(r"(\n\s*area : [0-9.]+)[ \t]*\n", r"\1;\n", text)
    if count != 1:
        sys.exit("views_liberty: expected one area attribute, found %d" % count)

    # Declare the supplies and give the cell their supply pins
    nominal = re.search(r"\n(\s*)nom_voltage\s*:[^\n]*\n", text)
    if not nominal:
        sys.exit("views_liberty: no nom_voltage in the model")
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

    # Replace the arcs of the divided clock's outputs by the measured ones
    with open(args.arcs) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit("views_liberty: no measured arcs in %s" % args.arcs)
    pins = {}
    for row in rows:
        pins.setdefault((row["pin"], row["related_pin"]), []).append(row)
    loads = [row["load_pf"] for row in pins[next(iter(pins))]]
    template = None
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\)', text):
        if [float(value) for value in match.group(2).split(",")] == [float(value) for value in loads]:
            template = match.group(1)
    if template is None:
        sys.exit("views_liberty: no load template with the axis %s" % ", ".join(loads))
    for (pin, related), arcs in sorted(pins.items()):
        if [row["load_pf"] for row in arcs] != loads:
            sys.exit("views_liberty: %s is measured on another load axis" % pin)
        start, end, indent = find_pin(text, pin)
        group = remove_timing(text[start:end])
        inner = len(indent) + 2
        timing = (" " * inner + "timing() {\n"
                  + " " * (inner + 2) + f'related_pin : "{related}";\n'
                  + " " * (inner + 2) + "timing_type : rising_edge;\n")
        for kind in ("cell_rise", "rise_transition", "cell_fall", "fall_transition"):
            timing += table(kind, template, loads, [row[kind] for row in arcs], inner + 2)
        timing += " " * inner + "}\n"
        closing = group.rindex("}")
        group = group[:closing].rstrip(" ") + timing + indent + "}"
        text = text[:start] + group + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)
    print("views_liberty: wrote %s with %d supply pins and %d measured outputs" % (args.output, len(args.supply), len(pins)))


if __name__ == "__main__":
    main()
