"""Compare the port timing of the chip's models with the flat netlist's, and fail where a model is optimistic."""

# Printing grain of the models' figures, ns
MODEL_GRAIN_NS = 1e-5

import argparse
import csv
import re
import sys

# Clocks of the flat netlist and the model pin that they enter by
CLOCK_PINS = {"core_clk": "clk", "out_div_clk": "clk", "out_clk": "clk", "adc_bclk": "adc_bclk", "spi_sck": "spi_sck"}

# Divided clocks, whose both edges follow a rising edge of clk
DIVIDED = {"out_div_clk", "out_clk"}

# Model that OpenSTA takes each figure from
# Setup is checked with the max-delay (late) library and hold with the min-delay (early) one. A model's
# setup, hold and late clock-to-output are safe when they are no smaller than the flat netlist's, and
# its early clock-to-output when it is no larger.
# The clock-tree delays, least and largest over a clock's sinks, are safe when the largest is no smaller
# and the least no larger than the flat netlist's. Their edge is that at the sinks.
GROUPS = {"setup": "late", "hold": "early", "clock_to_output_max": "late", "clock_to_output_min": "early",
          "clock_tree_max": "late", "clock_tree_min": "early"}
CHECKS = ["%s_%s" % (group, rf) for group in GROUPS for rf in ("rise", "fall")]
EARLY_GROUPS = ("clock_to_output_min", "clock_tree_min")
TREE_TYPES = {"clock_tree_min": "min_clock_tree_path", "clock_tree_max": "max_clock_tree_path"}


class Unreadable(Exception):
    pass


def groups(text, keyword):
    """Yield (argument, body) of each group with the given keyword."""
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % keyword, text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1).strip('"'), text[match.end():index]
                    break
        else:
            raise Unreadable("unbalanced %s group" % keyword)


def numbers(body, attribute):
    match = re.search(r'%s\("([^"]*)"\)' % attribute, body)
    if not match:
        return None
    try:
        return [float(value) for value in match.group(1).split(",")]
    except ValueError:
        raise Unreadable("unreadable %s: %s" % (attribute, match.group(1)))


def at_load(body, kind, load):
    """Value of the table of the given kind at the load, or None where the arc has no such table."""
    tables = list(groups(body, kind))
    if not tables:
        return None
    if len(tables) > 1:
        raise Unreadable("more than one %s table" % kind)
    table = tables[0][1]
    values = numbers(table, "values")
    axis = numbers(table, "index_1")
    if values is None:
        raise Unreadable("a %s table without values" % kind)
    if axis is None:
        if len(values) != 1:
            raise Unreadable("a %s table with %d values and no axis" % (kind, len(values)))
        return values[0]
    if len(axis) != len(values):
        raise Unreadable("a %s table with %d loads and %d values" % (kind, len(axis), len(values)))
    for low, high, low_value, high_value in zip(axis, axis[1:], values, values[1:]):
        if low <= load <= high:
            return low_value + (high_value - low_value) * (load - low) / (high - low)
    raise Unreadable("load %g outside the %s axis %s" % (load, kind, axis))


def read_model(path):
    """Timing groups of a model by (pin, related pin, timing type)."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    cells = list(groups(text, "cell"))
    if len(cells) != 1:
        raise Unreadable("%s holds %d cells, not one" % (path, len(cells)))
    arcs = {}
    for pin, body in groups(cells[0][1], "pin"):
        for _, timing in groups(body, "timing"):
            related = re.search(r'related_pin : "([^"]*)"', timing)
            kind = re.search(r"timing_type : (\w+)", timing)
            # A clock-tree arc has no related pin, and one arc of each sense.
            if not related and kind and kind.group(1) in TREE_TYPES.values():
                related = re.search(r"timing_sense : (\w+)", timing)
                if not related:
                    raise Unreadable("%s has a %s arc without a sense in %s" % (pin, kind.group(1), path))
            if related and kind:
                if (pin, related.group(1), kind.group(1)) in arcs:
                    raise Unreadable("%s has two %s arcs from %s in %s" % (pin, kind.group(1), related.group(1), path))
                arcs[(pin, related.group(1), kind.group(1))] = timing
    if not arcs:
        raise Unreadable("no timing arcs in %s" % path)
    return arcs


def read_flat(path):
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            columns = ["port", "check", "clock", "edge", "value_ns"]
            if reader.fieldnames != columns:
                raise Unreadable("%s has the columns %s, not %s" % (path, reader.fieldnames, columns))
            rows = []
            for line, row in enumerate(reader, start=2):
                try:
                    value = float(row["value_ns"])
                except (TypeError, ValueError):
                    raise Unreadable("%s line %d: unreadable value %s" % (path, line, row["value_ns"]))
                if (None in row or row["check"] not in CHECKS or row["clock"] not in CLOCK_PINS
                        or row["edge"] not in ("rise", "fall") or not row["port"]):
                    raise Unreadable("%s line %d: unknown figure %s" % (path, line, dict(row)))
                rows.append((row["port"], row["check"], row["clock"], row["edge"], value))
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    if not rows:
        raise Unreadable("no figures in %s" % path)
    return rows


def arc_key(port, check, clock, edge):
    """The model arc of one figure of the flat netlist: pin, related pin and timing type."""
    group, rf = check.rsplit("_", 1)
    if group in ("setup", "hold"):
        return port, CLOCK_PINS[clock], "%s_%s" % (group, "rising" if edge == "rise" else "falling")
    if group in TREE_TYPES:
        return port, "positive_unate" if edge == rf else "negative_unate", TREE_TYPES[group]
    return port, CLOCK_PINS[clock], "rising_edge" if clock in DIVIDED or edge == "rise" else "falling_edge"


def model_figure(models, port, check, clock, edge, load):
    """The model's figure for one figure of the flat netlist, or None where the model has none."""
    group, rf = check.rsplit("_", 1)
    arc = models[GROUPS[group]].get(arc_key(port, check, clock, edge))
    if arc is None:
        return None
    if group in ("setup", "hold"):
        return at_load(arc, rf + "_constraint", load)
    if group in TREE_TYPES:
        return at_load(arc, "cell_" + rf, None)
    return at_load(arc, "cell_" + rf, load)


def model_figures(models):
    """Every figure that the models give, by pin, check, related pin and timing type."""
    figures = set()
    for group, delay in GROUPS.items():
        for (pin, related, kind), arc in models[delay].items():
            if group in ("setup", "hold") and kind.startswith(group + "_"):
                for rf in ("rise", "fall"):
                    if list(groups(arc, rf + "_constraint")):
                        figures.add((pin, "%s_%s" % (group, rf), related, kind))
            elif group.startswith("clock_to_output") and kind in ("rising_edge", "falling_edge"):
                for rf in ("rise", "fall"):
                    figures.add((pin, "%s_%s" % (group, rf), related, kind))
            elif group in TREE_TYPES and kind == TREE_TYPES[group]:
                for rf in ("rise", "fall"):
                    if list(groups(arc, "cell_" + rf)):
                        figures.add((pin, "%s_%s" % (group, rf), related, kind))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=4, action="append", required=True, metavar=("NAME", "LATE", "EARLY", "FLAT"))
    parser.add_argument("--load", type=float, required=True, help="board load of the outputs, pF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = ["Port timing of the Liberty models against the flat netlist, ns",
             "flat: routed netlist, SPEF and functional SDC of sign-off (derated), model: late or early Liberty view",
             "outputs at a %g pF load; pessimism is how far the model lies on the safe side" % args.load, ""]
    header = "%-18s %-14s %-26s %-17s %9s %9s %9s %10s" % ("corner", "port", "check", "clock", "flat", "model", "diff",
                                                          "pessimism")
    faults = []
    checked = 0
    row_sets = {}
    for corner, late_path, early_path, flat_path in args.corner:
        try:
            models = {"late": read_model(late_path), "early": read_model(early_path)}
            rows = read_flat(flat_path)
        except Unreadable as error:
            faults.append("%s: %s" % (corner, error))
            continue
        row_sets[corner] = sorted((port, check, clock, edge) for port, check, clock, edge, _ in rows)

        # See that the models hold the same setup, hold and clock trees in both copies
        for key, arc in sorted(models["late"].items()):
            if key[2].startswith(("setup_", "hold_")) or key[2] in TREE_TYPES.values():
                if models["early"].get(key) != arc:
                    faults.append("%s: the %s arc of %s from %s differs between the late and early models"
                                  % (corner, key[2], key[0], key[1]))

        # See that each figure of the models has a figure of the flat netlist, and the reverse
        flat_figures = {(port, check) + arc_key(port, check, clock, edge)[1:] for port, check, clock, edge, _ in rows}
        for pin, check, related, kind in sorted(model_figures(models) - flat_figures):
            faults.append("%s: the flat netlist has no %s of %s for the %s arc from %s" % (corner, check, pin, kind, related))
        for pin, check, related, kind in sorted(flat_figures - model_figures(models)):
            faults.append("%s: the models have no %s arc of %s from %s for its %s" % (corner, kind, pin, related, check))

        # Hold each figure of the model to the flat netlist's
        lines.append(header)
        spread = {}
        for port, check, clock, edge, flat in rows:
            try:
                model = model_figure(models, port, check, clock, edge, args.load)
            except Unreadable as error:
                faults.append("%s: %s" % (corner, error))
                continue
            if model is None:
                continue
            group = check.rsplit("_", 1)[0]
            pessimism = flat - model if group in EARLY_GROUPS else model - flat
            row = "%-18s %-14s %-26s %-17s %9.3f %9.3f %+9.3f %+10.3f" % (
                corner, port, check, "%s %s" % (clock, edge), flat, model, model - flat, pessimism)
            # The models print 10 fs steps rounded toward the safe side, from a session of their own,
            # and two sessions of the timer can give the same arc a few fs apart (4.91676 against
            # 4.916762 ns in record run 33); a figure is optimistic beyond that grain only.
            if pessimism < -MODEL_GRAIN_NS:
                row += "  optimistic"
                faults.append("%s %s %s %s %s: model %.5f, flat %.5f, optimistic by %.5f ns"
                              % (corner, port, check, clock, edge, model, flat, -pessimism))
            lines.append(row)
            checked += 1
            spread.setdefault(group, []).append(pessimism)
        lines.append("")
        for group in GROUPS:
            if group not in spread:
                faults.append("%s: no %s figures" % (corner, group))
                continue
            values = spread[group]
            lines.append("%s: %s pessimism %+.3f to %+.3f ns over %d figures" % (corner, group, min(values), max(values),
                                                                               len(values)))
        lines.append("")

    # See that every corner has the same figures
    reference = next(iter(row_sets.values()), None)
    for corner, row_set in row_sets.items():
        if row_set != reference:
            faults.append("%s: its figures differ from those of %s" % (corner, next(iter(row_sets))))

    for fault in faults:
        lines.append("FAIL " + fault)
    verdict = ("views_compare: PASS %d figures at %d corners, every model figure on the safe side" % (checked, len(row_sets))
               if not faults else "views_compare: FAIL %d faults in %d figures" % (len(faults), checked))
    lines.append(verdict)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if "pessimism" in line and ":" in line.split()[0]))
    for fault in faults:
        print("views_compare: FAIL " + fault)
    print(verdict)
    print("views_compare: wrote %s" % args.output)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
