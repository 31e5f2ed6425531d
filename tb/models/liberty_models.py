#!/usr/bin/env python3
"""Cell models from Liberty"""

import argparse
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


# Read Liberty text into nested groups
def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith('/*') or token.startswith('//') or token == '\\\n':
            continue
        tokens.append(token)
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1].replace('\\\n', '').strip()
    return token


def parse_group(tokens, position, kind, args):
    group = Group(kind, args)
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            return group, position + 1
        name = token
        position += 1
        if tokens[position] == ':':
            value = []
            position += 1
            while tokens[position] != ';':
                value.append(unquote(tokens[position]))
                position += 1
            group.attributes[name] = ' '.join(value)
            position += 1
        elif tokens[position] == '(':
            position += 1
            values = []
            while tokens[position] != ')':
                if tokens[position] != ',':
                    values.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == '{':
                child, position = parse_group(tokens, position + 1, name, values)
                group.groups.append(child)
            elif position < len(tokens) and tokens[position] == ';':
                position += 1
        else:
            raise SyntaxError(f'unexpected token {tokens[position]!r} after {name!r}')
    return group, position


def read_liberty(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    if tokens[1] != '(':
        raise SyntaxError(f'{path}: no library group')
    position = tokens.index('{') + 1
    library, _ = parse_group(tokens, position, tokens[0], [])
    return library


# Turn a Liberty expression into Verilog
class Expression:
    def __init__(self, text, pins):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        if ''.join(self.tokens) != re.sub(r'\s+', '', text):
            raise SyntaxError(f'cannot read expression {text!r}')
        self.pins = pins
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise SyntaxError(f'trailing {self.peek()!r} in {" ".join(self.tokens)}')
        return result

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == '^':
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    # A factor that follows another with no operator is a product
    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() in ('*', '&') or (self.peek() is not None and self.peek() not in ('+', '|', '^', ')')):
            if self.peek() in ('*', '&'):
                self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def parse_unary(self):
        if self.peek() == '!':
            self.take()
            result = '~' + self.parse_unary()
        else:
            result = self.parse_atom()
        while self.peek() == "'":
            self.take()
            result = '~' + result
        return result

    def parse_atom(self):
        token = self.take()
        if token == '(':
            inner = self.parse_or()
            if self.take() != ')':
                raise SyntaxError(f'unbalanced parentheses in {" ".join(self.tokens)}')
            return '(' + inner + ')'
        if token in ('0', '1'):
            return "1'b" + token
        if token is None or not re.match(r'[A-Za-z_]', token):
            raise SyntaxError(f'unexpected {token!r} in {" ".join(self.tokens)}')
        if token not in self.pins:
            raise SyntaxError(f'unknown name {token!r} in {" ".join(self.tokens)}')
        return token


def verilog(text, pins):
    return Expression(text, pins).parse()


# Split an asynchronous control into its pin and active level
def control(text, pins):
    expression = verilog(text, pins)
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', expression):
        return expression, 'posedge', expression
    match = re.fullmatch(r'~([A-Za-z_][A-Za-z0-9_]*)', expression)
    if match:
        return match.group(1), 'negedge', '!' + match.group(1)
    raise SyntaxError(f'asynchronous control {text!r} is not a single pin')


# Write one cell
def cell_model(cell):
    pins = {}
    for pin in cell.find('pin'):
        for name in pin.args:
            pins[name] = pin
    for bus in cell.find('bus'):
        raise SyntaxError(f'{cell.args[0]}: buses are not modelled')
    internal = [name for name, pin in pins.items() if pin.attributes.get('direction') == 'internal']
    ports = [name for name in pins if name not in internal]
    states = {}
    body = []

    # Flip-flops
    for flop in cell.find('ff'):
        state, state_inverted = flop.args
        names = set(ports) | {state, state_inverted}
        clock = verilog(flop.attributes['clocked_on'], names)
        if re.fullmatch(r'~([A-Za-z_]\w*)', clock):
            events = ['negedge ' + clock[1:]]
        elif re.fullmatch(r'[A-Za-z_]\w*', clock):
            events = ['posedge ' + clock]
        else:
            raise SyntaxError(f'{cell.args[0]}: clock {clock!r} is not a single pin')
        branches = []
        conditions = {}
        unknowns = []
        for kind in ('clear', 'preset'):
            if kind in flop.attributes:
                pin, edge, condition = control(flop.attributes[kind], names)
                events.append(f'{edge} {pin}')
                conditions[kind] = condition
                unknowns.append(f"{pin} !== 1'b{1 if edge == 'negedge' else 0}")

        # Take the state for clear and preset together from clear_preset_var1
        if len(conditions) == 2:
            both = {'L': "1'b0", 'H': "1'b1"}.get(flop.attributes.get('clear_preset_var1'))
            complement = {'L': 'H', 'H': 'L'}.get(flop.attributes.get('clear_preset_var1'))
            if both is None or flop.attributes.get('clear_preset_var2') != complement:
                raise SyntaxError(f'{cell.args[0]}: clear and preset together give no complementary state')
            branches.append((f'({conditions["clear"]}) && ({conditions["preset"]})', both))
        if 'clear' in conditions:
            branches.append((conditions['clear'], "1'b0"))
        if 'preset' in conditions:
            branches.append((conditions['preset'], "1'b1"))

        # Make the state unknown while a clear or preset is unknown
        if unknowns:
            branches.append((' || '.join(unknowns), "1'bx"))
        # Update through non-blocking assignments, so that flops behind clock buffers take the old data
        next_state = verilog(flop.attributes['next_state'], names)
        body.append(f'  reg {state};')
        body.append(f'  always @({" or ".join(events)}) begin')
        keyword = 'if'
        for condition, value in branches:
            body.append(f'    {keyword} ({condition}) {state} <= {value};')
            keyword = 'else if'
        if branches:
            body.append(f'    else {state} <= {next_state};')
        else:
            body.append(f'    {state} <= {next_state};')
        body.append('  end')
        body.append(f'  wire {state_inverted} = ~{state};')
        states.update({state: None, state_inverted: None})

    # Latches
    for latch in cell.find('latch'):
        state, state_inverted = latch.args
        names = set(ports) | {state, state_inverted}
        enable = verilog(latch.attributes['enable'], names)
        data = verilog(latch.attributes['data_in'], names)
        body.append(f'  reg {state};')
        body.append('  always @* begin')
        if 'clear' in latch.attributes:
            _, _, condition = control(latch.attributes['clear'], names)
            body.append(f'    if ({condition}) {state} = 1\'b0;')
            body.append(f'    else if ({enable}) {state} = {data};')
        else:
            body.append(f'    if ({enable}) {state} = {data};')
        body.append('  end')
        body.append(f'  wire {state_inverted} = ~{state};')
        states.update({state: None, state_inverted: None})

    # Integrated clock gates
    # The enable is latched while the clock is low and opens the clock while it is high.
    style = cell.attributes.get('clock_gating_integrated_cell')
    if style:
        role = {}
        for name, pin in pins.items():
            for attribute in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin'):
                if pin.attributes.get(attribute, 'false').strip('"') == 'true':
                    role[attribute] = name
        if style not in ('latch_posedge', 'latch_posedge_precontrol'):
            raise SyntaxError(f'{cell.args[0]}: clock gate style {style} is not modelled')
        clock = role['clock_gate_clock_pin']
        enable = role['clock_gate_enable_pin']
        if 'clock_gate_test_pin' in role:
            enable = f'({enable} | {role["clock_gate_test_pin"]})'
        body.append('  reg enable_latch;')
        body.append('  always @* begin')
        body.append(f'    if (!{clock}) enable_latch = {enable};')
        body.append('  end')
        body.append(f'  assign {role["clock_gate_out_pin"]} = {clock} & enable_latch;')

    # Outputs
    declarations = []
    for name in ports:
        pin = pins[name]
        direction = pin.attributes.get('direction', '').strip('"')
        if direction == 'output':
            declarations.append(f'output wire {name}')
            if style and pin.attributes.get('clock_gate_out_pin', 'false').strip('"') == 'true':
                continue
            function = pin.attributes.get('function')
            if function is None:
                raise SyntaxError(f'{cell.args[0]}: output {name} has no function')
            value = verilog(function, set(ports) | set(states))
            if 'three_state' in pin.attributes:
                disable = verilog(pin.attributes['three_state'], set(ports))
                value = f"{disable} ? 1'bz : {value}"
            body.append(f'  assign {name} = {value};')
        elif direction == 'input':
            declarations.append(f'input wire {name}')
        elif direction == 'inout':
            declarations.append(f'inout wire {name}')
            if 'function' in pin.attributes:
                function = verilog(pin.attributes['function'], set(ports))
                if 'three_state' not in pin.attributes:
                    raise SyntaxError(f'{cell.args[0]}: inout {name} drives without three_state')
                disable = verilog(pin.attributes['three_state'], set(ports))
                body.append(f"  assign {name} = {disable} ? 1'bz : {function};")
        else:
            raise SyntaxError(f'{cell.args[0]}: pin {name} has direction {direction!r}')
    lines = [f'module {cell.args[0]} ({", ".join(declarations)});']
    lines.extend(body)
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='Write zero-delay cell models from Liberty files.')
    parser.add_argument('--output', required=True)
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()

    # Collect the cells, the first file winning
    models = {}
    for path in arguments.liberty:
        library = read_liberty(path)
        for cell in library.find('cell'):
            name = cell.args[0]
            if name in models:
                continue
            try:
                models[name] = cell_model(cell)
            except (SyntaxError, KeyError) as error:
                sys.exit(f'liberty_models: {path}: cell {name}: {error}')
        print(f'liberty_models: {path}: {len(library.find("cell"))} cells')

    # Write the models
    with open(arguments.output, 'w') as handle:
        handle.write('// Cell models generated by tb/models/liberty_models.py from\n')
        for path in arguments.liberty:
            handle.write(f'// {path.rsplit("/", 1)[-1]}\n')
        handle.write('`timescale 1ns/1ps\n\n')
        for name in sorted(models):
            handle.write(models[name] + '\n\n')
    print(f'liberty_models: wrote {len(models)} models to {arguments.output}')


if __name__ == '__main__':
    main()
