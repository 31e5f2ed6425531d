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
parser.add_argument("--tie", nargs="*", default=[], help="output pads whose c2p input is tied low")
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

# Tie the core input of each named output pad low
for name in arguments.tie:
    match = find_instance(text, name)
    pins = {pin: net.strip() for pin, net in connection.findall(match.group(1))}
    if set(pins) != {"pad", "c2p"}:
        sys.exit(f"equivalence: {name} in {arguments.source} is not an output pad with pins pad and c2p")
    body = connection.sub(lambda pin: ".c2p(1'b0)" if pin.group(1) == "c2p" else pin.group(0), match.group(1))
    text = text[:match.start(1)] + body + text[match.end(1):]

# Write the edited copy
open(arguments.target, "w").write(text)
print(f"equivalence: wrote {arguments.target} without {len(arguments.drop)} instances, "
      f"with {len(arguments.through)} pads as wires and {len(arguments.tie)} output pads tied low")
