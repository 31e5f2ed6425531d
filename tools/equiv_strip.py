"""Pad edits that both sides of the equivalence check get alike."""

import argparse
import re
import sys

# Arguments
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--drop", nargs="*", default=[], help="instances to remove")
parser.add_argument("--through", nargs="*", default=[], help="input pads to replace by a wire from pad to p2c")
arguments = parser.parse_args()

# One instance statement, and one pin connection inside it
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def find_instance(text, name):
    pattern = re.compile(r"^[ \t]*\w+[ \t]+" + re.escape(name) + r"\s*\(([^;]*)\);[ \t]*\n", re.MULTILINE)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"equivalence: {len(matches)} instances named {name} in {arguments.source}, 1 expected")
    return matches[0]


text = open(arguments.source).read()

# Remove the dropped instances
for name in arguments.drop:
    match = find_instance(text, name)
    text = text[:match.start()] + text[match.end():]

# Replace each held input pad by a wire, so that the held port reaches the logic
# A pad is compared at its pins alone, so a constant on its port would not pass it.
for name in arguments.through:
    match = find_instance(text, name)
    pins = {pin: net.strip() for pin, net in connection.findall(match.group(1))}
    if set(pins) != {"pad", "p2c"} or not pins["pad"]:
        sys.exit(f"equivalence: {name} in {arguments.source} is not an input pad with pins pad and p2c")
    replacement = ""
    if pins["p2c"]:
        replacement = f"  assign {pins['p2c']} = {pins['pad']} ;\n"
    text = text[:match.start()] + replacement + text[match.end():]

# Write the edited copy
open(arguments.target, "w").write(text)
print(f"equivalence: wrote {arguments.target} without {len(arguments.drop)} instances "
      f"and with {len(arguments.through)} pads as wires")
