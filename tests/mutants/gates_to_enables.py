#!/usr/bin/env python3
# Clock gate cells of a netlist turned into load enables

# A register clocked by GCLK of the gate cell loads at a rising edge of CLK
# exactly when GATE or SCE was high before that edge, because the cell's latch
# is open while CLK is low and GCLK is CLK and the latch. The register is moved
# to CLK with that OR as its enable, so one clock drives the whole netlist.

import argparse
import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
ENABLED = {"$dffe", "$adffe", "$aldffe", "$dffsre"}


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON netlist from Yosys, flattened")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = json.load(handle)
    tops = [module for module in netlist["modules"].values()
            if number(module.get("attributes", {}).get("top", 0))]
    if len(tops) != 1:
        print("gates_to_enables: FAIL %d top modules" % len(tops))
        return 1
    module = tops[0]
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    # Find the gates and their enables
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        connections = cell["connections"]
        enable = next_bit
        next_bit += 1
        cells[name + "_enable"] = {
            "hide_name": 1, "type": "$or",
            "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connections["GATE"], "B": connections["SCE"], "Y": [enable]}}
        gates[connections["GCLK"][0]] = (name, connections["CLK"][0], enable)
        del cells[name]

    # Move every register of a gated clock to the clock with the enable
    moved = 0
    for name, cell in list(cells.items()):
        clock = cell["connections"].get("CLK")
        if clock is None or clock[0] not in gates:
            continue
        gate, source, enable = gates[clock[0]]
        kind = cell["type"]
        if number(cell["parameters"].get("CLK_POLARITY", 1)) != 1:
            print("gates_to_enables: FAIL %s takes the falling edge of %s" % (name, gate))
            return 1
        if kind in WITH_ENABLE:
            cell["type"] = WITH_ENABLE[kind]
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = [enable]
        elif kind in ENABLED:
            both = next_bit
            next_bit += 1
            polarity = number(cell["parameters"].get("EN_POLARITY", 1))
            own = cell["connections"]["EN"]
            if not polarity:
                inverted = next_bit
                next_bit += 1
                cells[name + "_enable_low"] = {
                    "hide_name": 1, "type": "$not",
                    "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}, "attributes": {},
                    "port_directions": {"A": "input", "Y": "output"},
                    "connections": {"A": own, "Y": [inverted]}}
                own = [inverted]
            cells[name + "_enable"] = {
                "hide_name": 1, "type": "$and",
                "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": own, "B": [enable], "Y": [both]}}
            cell["parameters"]["EN_POLARITY"] = 1
            cell["connections"]["EN"] = [both]
        else:
            print("gates_to_enables: FAIL %s is a %s on the gated clock of %s" % (name, kind, gate))
            return 1
        cell["connections"]["CLK"] = [source]
        moved += 1

    # Refuse a gated clock that reaches anything but a register clock
    gated = set(gates)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if port != "CLK" and cell["port_directions"].get(port) == "input" and gated & set(bits):
                print("gates_to_enables: FAIL gated clock reaches %s.%s" % (name, port))
                return 1
    for name, port in module["ports"].items():
        if port["direction"] == "output" and gated & set(port["bits"]):
            print("gates_to_enables: FAIL gated clock reaches output %s" % name)
            return 1

    netlist["modules"] = {key: value for key, value in netlist["modules"].items() if key != GATE_CELL}
    with open(args.out, "w") as handle:
        json.dump(netlist, handle)
    print("gates_to_enables: %d gates, %d registers moved to their enables" % (len(gates), moved))
    return 0 if gates and moved else 1


if __name__ == "__main__":
    sys.exit(main())
