#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'models'))
from liberty_models import read_liberty  # noqa: E402

NAME = r'(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+\'[bh][0-9a-fA-F]+)'
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(' + NAME + r')?\s*\)')


def fail(message):
    print(f'scan_chains: FAIL {message}')
    sys.exit(1)


# Read pin directions and single-input functions from Liberty
def read_cells(paths):
    cells = {}
    for path in paths:
        for cell in read_liberty(path).find('cell'):
            pins = {}
            functions = {}
            for pin in cell.find('pin'):
                for name in pin.args:
                    pins[name] = pin.attributes.get('direction', '').strip('"')
                    if 'function' in pin.attributes:
                        functions[name] = re.sub(r'\s+', '', pin.attributes['function'])
            scan = None
            for flop in cell.find('ff'):
                if re.fullmatch(r'\(SCE\*SCD\)\+\(SCE\'\*D\)', re.sub(r'\s+', '', flop.attributes.get('next_state', ''))):
                    scan = flop.attributes['clocked_on'].strip()
            gate = cell.attributes.get('clock_gating_integrated_cell')
            cells.setdefault(cell.args[0], {'pins': pins, 'functions': functions, 'scan_clock': scan, 'clock_gate': gate})
    return cells


# Read the instances of the flat netlist, one net a pin
def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    drivers = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        if master not in cells:
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if not net or "'" in net:
                continue
            pins[pin] = net
            direction = cells[master]['pins'].get(pin)
            if direction == 'output':
                if net in drivers:
                    fail(f'net {net} has two drivers')
                drivers[net] = (name, pin)
            elif direction == 'input':
                loads.setdefault(net, []).append((name, pin))
        instances[name] = (master, pins)
    return instances, drivers, loads


def plain(name):
    return name.lstrip('\\')


def main():
    parser = argparse.ArgumentParser(description='Trace the scan chains of a flat netlist.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', type=int, default=4)
    parser.add_argument('--report', required=True)
    parser.add_argument('--plusargs', required=True)
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()

    cells = read_cells(arguments.liberty)
    instances, drivers, loads = read_netlist(arguments.netlist, cells)
    print(f'scan_chains: {len(instances)} instances read from {arguments.netlist}')

    def single_input(master):
        inputs = [pin for pin, direction in cells[master]['pins'].items() if direction == 'input']
        outputs = [pin for pin, direction in cells[master]['pins'].items() if direction == 'output']
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = cells[master]['functions'].get(outputs[0])
        if function == inputs[0]:
            return inputs[0], outputs[0], False
        if function in (f'!({inputs[0]})', f'!{inputs[0]}', f"{inputs[0]}'"):
            return inputs[0], outputs[0], True
        return None

    def pad_net(instance, pin):
        if instance not in instances:
            fail(f'no pad instance {instance}')
        net = instances[instance][1].get(pin)
        if net is None:
            fail(f'pad {instance} pin {pin} is unconnected')
        return net

    # Resolve a select input in test mode: the test_mode pad gives 1, a tie cell its level
    test_mode_net = pad_net('u_pad_test_mode', 'p2c')
    scan_clock_net = pad_net('u_pad_scan_clk', 'p2c')

    def level(net, depth=0):
        inverted = False
        while net != test_mode_net:
            if net not in drivers or depth > 64:
                fail(f'cannot resolve the test-mode level of net {plain(net)}')
            instance, _ = drivers[net]
            master, pins = instances[instance]
            if master.startswith('sg13g2_tiehi'):
                return not inverted
            if master.startswith('sg13g2_tielo'):
                return inverted
            stage = single_input(master)
            if stage is None:
                fail(f'net {plain(net)} selects a clock through {master} {plain(instance)}')
            net = pins[stage[0]]
            inverted ^= stage[2]
            depth += 1
        return not inverted

    # Trace a clock pin back to scan_clk and count its inversions
    clock_parity = {}

    def clock_inverted(net):
        path = []
        inverted = False
        while net != scan_clock_net:
            if net in clock_parity:
                inverted ^= clock_parity[net]
                break
            if net not in drivers:
                fail(f'clock net {plain(net)} does not lead to scan_clk in test mode')
            instance, output = drivers[net]
            master, pins = instances[instance]
            path.append((net, inverted))
            stage = single_input(master)
            if stage is not None:
                net = pins[stage[0]]
                inverted ^= stage[2]
            elif cells[master]['clock_gate']:
                clock_pin = next(pin for pin in cells[master]['pins'] if pin == 'CLK')
                net = pins[clock_pin]
            elif master.startswith('sg13g2_mux2'):
                net = pins['A1'] if level(pins['S']) else pins['A0']
            else:
                fail(f'clock net {plain(net)} passes {master} {plain(instance)}')
        for step, parity_here in path:
            clock_parity[step] = inverted ^ parity_here
        return inverted

    # Find the chain load of a net through buffers and inverters
    def next_stage(net, source):
        found = []
        frontier = [(net, False)]
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                master, pins = instances[instance]
                if cells[master]['scan_clock'] and pin == 'SCD':
                    found.append((instance, inverted))
                elif master.startswith('sg13g2_IOPadOut') and instance.startswith('u_pad_scan_out_'):
                    found.append((instance, inverted))
                else:
                    stage = single_input(master)
                    if stage is not None and pin == stage[0]:
                        frontier.append((pins[stage[1]], inverted ^ stage[2]))
        if not found:
            fail(f'chain broken after {source}: its output reaches no scan input')
        if len(found) > 1:
            fail(f'chain forks after {source}: ' + ', '.join(plain(name) for name, _ in found))
        return found[0]

    # Walk every chain
    scan_flops = {name for name, (master, _) in instances.items() if cells[master]['scan_clock']}
    placed = {}
    lines = []
    plusargs = []
    for chain in range(arguments.chains):
        net = pad_net(f'u_pad_scan_in_{chain}', 'p2c')
        source = f'scan_in[{chain}]'
        members = []
        inverted = False
        while True:
            instance, stage_inverted = next_stage(net, source)
            inverted ^= stage_inverted
            if instance.startswith('u_pad_scan_out_'):
                if instance != f'u_pad_scan_out_{chain}':
                    fail(f'chain {chain} ends on {instance}')
                break
            if instance in placed:
                fail(f'flop {plain(instance)} is on chain {placed[instance]} and chain {chain}')
            placed[instance] = chain
            master, pins = instances[instance]
            edge = 'fall' if clock_inverted(pins['CLK']) ^ (cells[master]['scan_clock'] != 'CLK') else 'rise'
            members.append((instance, edge, inverted))
            if 'Q' not in pins:
                fail(f'flop {plain(instance)} has no Q connection')
            net = pins['Q']
            source = plain(instance)

        # Count the scan clock edges from scan_in to scan_out
        # Half periods count from the rising edge: a bit driven between a rising and the next
        # falling edge is taken by a falling-edge flop one half period later and by a rising one
        # two half periods later; the testbench reads scan_out at the same point of the period.
        half = 0
        previous = 'rise'
        for _, edge, _ in members:
            if edge == previous:
                half += 2
            else:
                half += 1
            previous = edge
        if half == 0:
            fail(f'chain {chain} holds no flop')
        latency = (half + 1) // 2
        falling = sum(1 for _, edge, _ in members if edge == 'fall')
        lines.append(f'chain {chain}: {len(members)} flops, {falling} on the falling edge, '
                     f'shift latency {latency} cycles, {"inverting" if inverted else "non-inverting"}, '
                     f'from {plain(members[0][0])} to {plain(members[-1][0])}')
        plusargs += [f'+chain_length_{chain}={len(members)}', f'+chain_latency_{chain}={latency}',
                     f'+chain_inverted_{chain}={int(inverted)}']
        for position, (instance, edge, parity) in enumerate(members):
            lines.append(f'  {chain} {position} {edge} {int(parity)} {plain(instance)}')
        print(lines[-len(members) - 1])

    # Every scan flop on exactly one chain
    missing = sorted(scan_flops - set(placed))
    if missing:
        fail(f'{len(missing)} scan flops on no chain, first {plain(missing[0])}')
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    with open(arguments.plusargs, 'w') as handle:
        handle.write('\n'.join(plusargs) + '\n')
    print(f'scan_chains: {len(placed)} scan flops on {arguments.chains} chains, report in {arguments.report}')


if __name__ == '__main__':
    main()
