#!/usr/bin/env python3
"""Failing endpoints by class"""

import argparse
import collections
import pathlib
import re
import sys

# Path classes by end and start pin, first match wins
PORT_BUS = re.compile(r"^(out_data\[\d+\]|out_valid|out_last)$")
CROSSING_START = re.compile(r"(error_toggle|frame_toggle|read_toggle|write_toggle|held_even|held_odd|held_write|held_read|adc_reset)")
UNIT = re.compile(r"^u_core/u_([a-z_0-9]+)/")


def classify(check, end, start):
    if "/" not in end or "/" not in start:
        port = end if "/" not in end else start
        if PORT_BUS.match(port):
            return "port: output bus"
        if port == "rst_n":
            return "bound: rst_n"
        return "port: " + re.sub(r"\[\d+\]$", "", port)
    if check in ("recovery", "removal"):
        return "reset: " + unit_of(end)
    if "/A_DOUT" in start:
        return "SRAM read: " + start.split("/u_macro/")[0]
    if "/u_macro/" in end:
        return "SRAM input: " + end.split("/u_macro/")[0]
    if re.search(r"/u_cell/GATE$", end):
        return "clock gate enable: " + unit_of(end)
    if CROSSING_START.search(start) and unit_of(start) in ("adc_rx", "spi_regs"):
        return "crossing: " + unit_of(start)
    unit = unit_of(end)
    if unit == "lane_array" and unit_of(start) in ("history", "code_gen"):
        return "fan-out to lanes: from " + unit_of(start)
    return "datapath: " + unit


def unit_of(pin):
    match = UNIT.match(pin)
    return match.group(1) if match else pin.split("/")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder of a timing run")
    parser.add_argument("--margin", type=float, default=0.0, help="also count endpoints below this slack (ns)")
    args = parser.parse_args()

    facts = sorted(pathlib.Path(args.run, "timing").glob("*/*/sta.tsv"))
    if not facts:
        sys.exit(f"report_classes: FAIL no sta.tsv under {args.run}/timing")

    # Collect every endpoint slack under the margin
    rows = collections.defaultdict(list)
    read = 0
    for path in facts:
        mode, corner = path.parts[-3], path.parts[-2]
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"report_classes: FAIL unparsed line in {path}: {line}")
            _, side, check, _, slack, end, start = fields
            read += 1
            slack = float(slack)
            if slack < args.margin:
                rows[(mode, corner, side, classify(check.replace("output ", ""), end, start))].append(slack)
    if read == 0:
        sys.exit("report_classes: FAIL no slack lines read")

    # Print one line a class, worst first within each mode and corner
    print(f"report_classes: {read} endpoint slacks read from {len(facts)} mode and corner runs, margin {args.margin} ns")
    print("mode\tcorner\tcheck\tclass\tbelow_margin\tfailing\tworst_ns\ttotal_failing_ns")
    for key in sorted(rows, key=lambda k: (k[0], k[1], k[2], min(rows[k]))):
        slacks = rows[key]
        failing = [s for s in slacks if s < 0]
        print("%s\t%s\t%s\t%s\t%d\t%d\t%.3f\t%.3f" % (*key, len(slacks), len(failing), min(slacks), sum(failing)))


if __name__ == "__main__":
    main()
