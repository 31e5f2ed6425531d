#!/usr/bin/env python3
# Mutant of the RTL from a change line of the mutant list

import argparse
import csv
import re
import shutil
import sys
from pathlib import Path

EXPRESSION = re.compile(
    r"^(?P<file>[^:]+):(?P<line>\d+): '(?P<expression>.+)' stuck at (?P<value>[01]), "
    r"in the logic of (?P<target>\S+)$")
CONDITION = re.compile(
    r"^(?P<file>[^:]+):(?P<line>\d+): (?P<signal>\S+) stuck at (?P<value>[01]) "
    r"as the condition of '(?P<statement>.+)', in the logic of (?P<target>\S+)$")
NO_RESET = re.compile(r"^(?P<file>[^:]+):(?P<line>\d+): (?P<target>\S+) is never reset$")
ASSIGNMENT = re.compile(r"^\s*(?P<target>[A-Za-z_]\w*)\s*(\[[^\]]*\]\s*)*<=")
TOKEN = re.compile(r"\b(begin|end)\b")


class Refused(Exception):
    pass


def read_change(list_path, number):
    with open(list_path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row.get("number", "").strip() == str(number):
                return row["change"].strip()
    raise Refused(f"mutant {number} is not in {list_path}")


# Replace a quoted expression on its line, where the line is the named pin or register
def apply_expression(lines, match):
    index = int(match["line"]) - 1
    text = lines[index]
    expression = match["expression"]
    if text.count(expression) != 1:
        raise Refused(f"'{expression}' found {text.count(expression)} times on line {index + 1}")
    leaf = match["target"].split(".")[-1]
    if not (f".{leaf}(" in text or re.match(rf"^\s*(assign\s+)?{re.escape(leaf)}\b", text)):
        raise Refused(f"line {index + 1} drives neither pin nor register {leaf}")
    lines[index] = text.replace(expression, f"1'b{match['value']}")
    return [index + 1]


# Find the always_ff block around a line, by its begin and end words
def enclosing_block(lines, index):
    for start in range(index, -1, -1):
        if re.match(r"^\s*always_ff\b", lines[start]):
            break
    else:
        raise Refused(f"line {index + 1} is in no always_ff block")
    depth = 0
    for stop in range(start, len(lines)):
        for word in TOKEN.findall(lines[stop].split("//")[0]):
            depth += 1 if word == "begin" else -1
        if depth == 0 and stop > start:
            if stop < index:
                raise Refused(f"line {index + 1} is in no always_ff block")
            return start, stop
    raise Refused(f"the block from line {start + 1} has no end")


# Split the register's logic into a block of its own whose condition is held
def apply_condition(lines, match):
    index = int(match["line"]) - 1
    text = lines[index]
    statement = match["statement"]
    if text.strip() != statement:
        raise Refused(f"line {index + 1} reads '{text.strip()}', not '{statement}'")
    condition = re.search(r"\bif \((.*)\) begin$", statement)
    leaf = match["signal"].split(".")[-1]
    if condition is None or condition.group(1) != leaf:
        raise Refused(f"the condition of '{statement}' is not {leaf}")
    register = match["target"].split(".")[-1]
    start, stop = enclosing_block(lines, index)

    def hold(own):
        own[index - start] = own[index - start].replace(f"if ({leaf})", f"if (1'b{match['value']})")

    return split_block(lines, start, stop, register, hold)


# Split a block into a copy for every other register and the register's own copy, changed by edit
# Both copies only hold nonblocking assignments of one line each, so the split
# changes nothing else. The first copy is left out when it would assign nothing.
def split_block(lines, start, stop, register, edit):
    block = lines[start:stop + 1]
    for offset, line in enumerate(block):
        code = line.split("//")[0]
        if re.search(r"[^<>=!]=[^=]", code) and not re.search(r"\bfor \(|<=", code):
            raise Refused(f"line {start + offset + 1} is not a nonblocking assignment")
        if "<=" in code and not code.rstrip().endswith(";"):
            raise Refused(f"the assignment on line {start + offset + 1} spans lines")
    targets = [ASSIGNMENT.match(line.split("//")[0]) for line in block]
    if not any(found and found["target"] == register for found in targets):
        raise Refused(f"register {register} is not assigned in the block of line {start + 1}")

    def blank(line):
        return re.sub(r"\S.*$", ";", line)

    kept = [blank(line) if found and found["target"] == register else line for line, found in zip(block, targets)]
    own = [line if not found or found["target"] == register else blank(line) for line, found in zip(block, targets)]
    edit(own)
    others = any(found and found["target"] != register for found in targets)
    lines[start:stop + 1] = kept + [""] + own if others else own
    return [start + 1, stop + 1]


# Take the asynchronous reset away from the register's own copy of its block
# The reset leaves the sensitivity list and its branch is never taken, so the
# register keeps its clock, its enable and its data.
def apply_no_reset(lines, match):
    index = int(match["line"]) - 1
    header = re.match(r"^(\s*always_ff @\(posedge \w+) or negedge (\w+)\) begin$", lines[index])
    if header is None:
        raise Refused(f"line {index + 1} opens no always_ff block with a reset low: '{lines[index].strip()}'")
    reset = header.group(2)
    start, stop = enclosing_block(lines, index)
    if start != index:
        raise Refused(f"line {index + 1} is not the first line of its block")
    branch = [offset for offset in range(start + 1, stop) if lines[offset].strip() == f"if (!{reset}) begin"]
    if len(branch) != 1 or branch[0] != start + 1:
        raise Refused(f"the block of line {index + 1} does not begin with 'if (!{reset}) begin'")
    register = match["target"].split(".")[-1]

    def unreset(own):
        own[0] = f"{header.group(1)}) begin"
        own[1] = own[1].replace(f"if (!{reset})", "if (1'b0)")

    return split_block(lines, start, stop, register, unreset)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="mutant list, CSV with number and change columns")
    parser.add_argument("--number", required=True)
    parser.add_argument("--rtl", required=True, help="folder of the design's RTL")
    parser.add_argument("--out", required=True, help="folder of the mutated copy, replaced")
    args = parser.parse_args()

    try:
        change = read_change(args.list, args.number)
        print(f"mutant {args.number}: {change}")
        match = EXPRESSION.match(change) or CONDITION.match(change) or NO_RESET.match(change)
        if match is None:
            raise Refused("the change is of no form that this script applies")
        relative = Path(match["file"])
        if relative.parts[0] != "rtl":
            raise Refused(f"{relative} is not an RTL file")
        source = Path(args.rtl) / relative.relative_to("rtl")
        if not source.is_file():
            raise Refused(f"no file {source}")
        lines = source.read_text().split("\n")
        if int(match["line"]) > len(lines):
            raise Refused(f"{source} has no line {match['line']}")
        if match.re is EXPRESSION:
            touched = apply_expression(lines, match)
        elif match.re is CONDITION:
            touched = apply_condition(lines, match)
        else:
            touched = apply_no_reset(lines, match)
    except Refused as reason:
        print(f"mutant {args.number}: CANNOT APPLY, {reason}")
        return 2

    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(args.rtl, out)
    (out / source.name).write_text("\n".join(lines))
    print(f"mutant {args.number}: applied to {out / source.name}, lines {touched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
