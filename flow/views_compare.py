"""Compare the port timing of the chip's models with the flat netlist's."""

import argparse
import csv
import re
import sys

# Clocks of the flat netlist and the model pin that they enter by
CLOCK_PINS = {"core_clk": "clk", "out_div_clk": "clk", "out_clk": "clk", "adc_bclk": "adc_bclk", "spi_sck": "spi_sck"}

# Divided clocks, whose both edges follow a rising edge of clk
DIVIDED = {"out_div_clk", "out_clk"}


def groups(text, keyword):
    """Yield (argument, body) of each group with the given keyword."""
    for match in re.finditer(r"\b%s\(([^)]*)\)\s*\{" % keyword, text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1).strip('"'), text[match.end():index]
                    break


def numbers(body, attribute):
    match = re.search(r'%s\("([^"]*)"\)' % attribute, body)
    return [float(value) for value in match.group(1).split(",")] if match else None


def at_load(body, kind, load):
    for _, table in groups(body, kind):
        values = numbers(table, "values")
        axis = numbers(table, "index_1")
        if axis is None:
            return values[0]
        for low, high, low_value, high_value in zip(axis, axis[1:], values, values[1:]):
            if low <= load <= high:
                return low_value + (high_value - low_value) * (load - low) / (high - low)
        raise ValueError("load %g outside the axis" % load)
    return None


def read_model(path):
    with open(path) as handle:
        text = handle.read()
    arcs = {}
    for pin, body in groups(text, "pin"):
        for _, timing in groups(body, "timing"):
            related = re.search(r'related_pin : "([^"]*)"', timing)
            kind = re.search(r"timing_type : (\w+)", timing)
            if related and kind:
                arcs[(pin, related.group(1), kind.group(1))] = timing
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "MODEL", "FLAT"))
    parser.add_argument("--load", type=float, required=True, help="board load of the outputs, pF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = ["Port timing of the Liberty models against the flat netlist, ns",
             "flat: routed netlist, SPEF and functional SDC of sign-off (derated), model: Liberty view",
             "outputs at a %g pF load" % args.load, ""]
    header = "%-18s %-14s %-22s %-14s %9s %9s %9s" % ("corner", "port", "check", "clock", "flat", "model", "diff")
    missing = 0
    for corner, model_path, flat_path in args.corner:
        arcs = read_model(model_path)
        with open(flat_path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            sys.exit("views_compare: no figures in %s" % flat_path)
        lines.append(header)
        worst = {}
        for row in rows:
            port, check, clock, edge = row["port"], row["check"], row["clock"], row["edge"]
            related = CLOCK_PINS.get(clock)
            flat = float(row["value_ns"])
            if check in ("setup", "hold"):
                kind = "%s_%s" % (check, "rising" if edge == "rise" else "falling")
                arc = arcs.get((port, related, kind))
                model = None
                if arc is not None:
                    values = [value for value in (at_load(arc, "rise_constraint", args.load),
                                                  at_load(arc, "fall_constraint", args.load)) if value is not None]
                    model = max(values) if values else None
                group = check
            else:
                _, min_max, transition = check.rsplit("_", 2)
                kind = "rising_edge" if clock in DIVIDED or edge == "rise" else "falling_edge"
                arc = arcs.get((port, related, kind))
                model = at_load(arc, "cell_" + transition, args.load) if arc is not None else None
                group = "clock_to_output_" + min_max
            if model is None:
                print("views_compare: FAIL %s has no %s arc from %s in %s" % (port, kind, related, model_path))
                missing += 1
                continue
            difference = model - flat
            lines.append("%-18s %-14s %-22s %-14s %9.3f %9.3f %+9.3f" % (corner, port, check, "%s %s" % (clock, edge), flat, model, difference))
            if abs(difference) > abs(worst.get(group, 0.0)):
                worst[group] = difference
        lines.append("")
        for group, difference in sorted(worst.items()):
            lines.append("%s: largest difference in %s %+.3f ns" % (corner, group, difference))
        lines.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(line for line in lines if "largest" in line))
    if missing:
        sys.exit("views_compare: %d figures without a model arc" % missing)
    print("views_compare: wrote %s" % args.output)


if __name__ == "__main__":
    main()
