#!/usr/bin/env python3
"""Port trace comparison"""

import argparse
import re
import sys

HEX = re.compile(r'^[0-9a-fA-FxXzZ]+$')
OUTPUT = re.compile(r'\boutput\s+(?:wire|logic|reg)?\s*(?:signed\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)')


class TraceError(Exception):
    pass


class Trace:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.events = []
        self.end_ps = None
        self.end_cycle = None
        self.errors = None


# Read one trace, refusing any line it cannot parse
def read_trace(path):
    trace = Trace(path)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TraceError(f'{path}: cannot read ({error.strerror})')
    if not lines:
        raise TraceError(f'{path}: empty')

    for number, line in enumerate(lines, 1):
        fields = line.split()
        if trace.end_ps is not None:
            raise TraceError(f'{path}:{number}: text after the end line: {line!r}')
        if fields and fields[0] in ('ports', 'inputs') and not trace.events:
            for item in fields[1:]:
                name, _, width = item.partition(':')
                if not name or not width.isdigit() or name in trace.ports:
                    raise TraceError(f'{path}:{number}: bad port {item!r}')
                trace.ports[name] = int(width)
        elif len(fields) == 5 and fields[0] == 'end' and fields[3] == 'errors':
            if not (fields[1].isdigit() and fields[2].isdigit() and fields[4].lstrip('-').isdigit()):
                raise TraceError(f'{path}:{number}: unparsed end line {line!r}')
            trace.end_ps = int(fields[1])
            trace.end_cycle = int(fields[2])
            trace.errors = int(fields[4])
        elif len(fields) == 4 and fields[0].isdigit() and fields[1].isdigit() and HEX.match(fields[3]):
            if fields[2] not in trace.ports:
                raise TraceError(f'{path}:{number}: port {fields[2]} is not in the header')
            time_ps = int(fields[0])
            if trace.events and time_ps < trace.events[-1][0]:
                raise TraceError(f'{path}:{number}: time goes back')
            trace.events.append((time_ps, int(fields[1]), fields[2], fields[3].lower()))
        else:
            raise TraceError(f'{path}:{number}: unparsed line {line!r}')

    if not trace.ports:
        raise TraceError(f'{path}: no port header')
    if trace.end_ps is None:
        raise TraceError(f'{path}: no end line, the run was cut off')
    return trace


# Output ports of the top module, with their widths
def top_outputs(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TraceError(f'{path}: cannot read ({error.strerror})')
    text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)
    match = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule\b', text, re.S)
    if not match:
        raise TraceError(f'{path}: no module {top}')
    header = match.group(1).split(';', 1)[0]
    outputs = {}
    for declaration in header.split(','):
        found = OUTPUT.search(declaration)
        if found:
            high, low, name = found.groups()
            outputs[name] = abs(int(high) - int(low)) + 1 if high is not None else 1
    if not outputs:
        raise TraceError(f'{path}: no output port in module {top}')
    return outputs


# Changes after the first assertion of reset, same-time changes merged
# The start state before reset is the simulator's own (random or unknown), so
# the comparison begins with the full state at the instant reset first falls.
# Changes that undo each other within one time step are zero-width glitches
# and are dropped.
def settle(trace, reset):
    start = next((time_ps for time_ps, _, port, value in trace.events if port == reset and set(value) == {'0'}), None)
    if start is None:
        raise TraceError(f'{trace.path}: {reset} never falls')
    state = {}
    cycles = {}
    changes = []
    index = 0
    events = trace.events
    while index < len(events) and events[index][0] <= start:
        _, cycle, port, value = events[index]
        state[port] = value
        cycles[start] = cycle
        index += 1
    missing = sorted(set(trace.ports) - set(state))
    if missing:
        raise TraceError(f'{trace.path}: no value of {", ".join(missing)} at reset')
    for port in sorted(state):
        changes.append((start, port, state[port]))
    while index < len(events):
        time_ps = events[index][0]
        step = {}
        while index < len(events) and events[index][0] == time_ps:
            _, cycle, port, value = events[index]
            step[port] = value
            cycles[time_ps] = cycle
            index += 1
        for port in sorted(step):
            if step[port] != state[port]:
                state[port] = step[port]
                changes.append((time_ps, port, step[port]))
    return start, changes, cycles


def shown(value, width):
    digits = 1 if width == 1 else (width + 3) // 4
    return value[-digits:] if len(value) >= digits else value.rjust(digits, '0')


def compare(reference, candidate, reset):
    ref_start, ref_changes, ref_cycles = settle(reference, reset)
    new_start, new_changes, new_cycles = settle(candidate, reset)
    differences = []
    if ref_start != new_start:
        differences.append((min(ref_start, new_start), reset, 'first fall', f'{ref_start} ps', f'{new_start} ps'))

    # Walk both change lists in time order
    ref_state = {}
    new_state = {}
    times = sorted({change[0] for change in ref_changes} | {change[0] for change in new_changes})
    ref_index = 0
    new_index = 0
    for time_ps in times:
        touched = set()
        while ref_index < len(ref_changes) and ref_changes[ref_index][0] == time_ps:
            ref_state[ref_changes[ref_index][1]] = ref_changes[ref_index][2]
            touched.add(ref_changes[ref_index][1])
            ref_index += 1
        while new_index < len(new_changes) and new_changes[new_index][0] == time_ps:
            new_state[new_changes[new_index][1]] = new_changes[new_index][2]
            touched.add(new_changes[new_index][1])
            new_index += 1
        for port in sorted(touched):
            if ref_state.get(port) != new_state.get(port):
                cycle = ref_cycles.get(time_ps, new_cycles.get(time_ps, '?'))
                width = reference.ports[port]
                differences.append((time_ps, port, f'cycle {cycle}', shown(ref_state.get(port, '-'), width),
                                    shown(new_state.get(port, '-'), width)))

    if reference.end_ps != candidate.end_ps:
        differences.append((min(reference.end_ps, candidate.end_ps), 'end of run', '',
                            f'{reference.end_ps} ps', f'{candidate.end_ps} ps'))
    if reference.errors != candidate.errors:
        differences.append((max(reference.end_ps, candidate.end_ps), 'bench faults', '',
                            str(reference.errors), str(candidate.errors)))
    return ref_changes, differences


# Both logs must end their bench run with BENCH PASS
def check_log(path):
    try:
        with open(path, errors='replace') as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        raise TraceError(f'{path}: cannot read ({error.strerror})')
    failures = [line for line in lines if line.startswith(('BENCH FAIL', 'lockstep: FAIL'))]
    if failures:
        raise TraceError(f'{path}: {failures[0]}')
    verdicts = [line for line in lines if line.startswith('BENCH ')]
    if not verdicts or verdicts[-1] != 'BENCH PASS':
        raise TraceError(f'{path}: no BENCH PASS line')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reference', help='trace of the reference RTL')
    parser.add_argument('candidate', help='trace of the RTL under test')
    parser.add_argument('--name', default='run', help='run name for the report')
    parser.add_argument('--reset', default='rst_n', help='active-low reset in the traces')
    parser.add_argument('--limit', type=int, default=10, help='differences printed')
    parser.add_argument('--top', default='malvern_rake', help='top module')
    parser.add_argument('--top-rtl', action='append', default=[], help='file of the top module, whose outputs the traces must hold')
    parser.add_argument('--logs', nargs=2, metavar=('REFERENCE', 'CANDIDATE'), help='simulation logs of both runs')
    args = parser.parse_args()

    try:
        reference = read_trace(args.reference)
        candidate = read_trace(args.candidate)
        if reference.ports != candidate.ports:
            raise TraceError(f'the traces hold different ports: {reference.ports} and {candidate.ports}')
        for path in args.top_rtl:
            outputs = top_outputs(path, args.top)
            traced = {port: width for port, width in reference.ports.items() if port != args.reset}
            if outputs != traced:
                untraced = sorted(set(outputs.items()) - set(traced.items()))
                extra = sorted(set(traced.items()) - set(outputs.items()))
                raise TraceError(f'{path}: outputs untraced {untraced}, traced but not outputs {extra}')
        bench_faults = []
        for path in args.logs or []:
            try:
                check_log(path)
            except TraceError as error:
                bench_faults.append(str(error))
        changes, differences = compare(reference, candidate, args.reset)
    except TraceError as error:
        print(f'FAIL {args.name}: {error}')
        return 1

    for fault in bench_faults:
        print(f'FAIL {args.name}: {fault}')
    if differences:
        print(f'FAIL {args.name}: {len(differences)} differences, first {min(args.limit, len(differences))}:')
        print(f'  {"time ps":>14}  {"port":<12} {"where":<14} {"reference":>10} {"candidate":>10}')
        for time_ps, port, where, old, new in differences[:args.limit]:
            print(f'  {time_ps:>14}  {port:<12} {where:<14} {old:>10} {new:>10}')
        return 1
    if bench_faults:
        return 1

    print(f'PASS {args.name}: {len(changes)} changes of {len(reference.ports)} ports equal '
          f'to {reference.end_ps / 1e6:.3f} us ({reference.end_cycle} core cycles)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
