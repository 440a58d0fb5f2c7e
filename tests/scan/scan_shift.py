#!/usr/bin/env python3

import argparse
import glob
import gzip
import hashlib
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


class ScanError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;'
    r'|(\w+)\s*\((?:[^()"]|"[^"]*")*\)\s*;',
    re.S)


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt', errors='replace').read()
    return open(path, errors='replace').read()


def parse_liberty(path):
    text = open_text(path)
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    cells = {}
    types = {}
    stack = []
    cell = group = None
    for match in LIBERTY_TOKEN.finditer(text):
        kind, argument, close, key, value = match.group(1, 2, 3, 4, 5)
        if kind:
            argument = argument.strip().strip('"')
            stack.append((kind, argument))
            if kind == 'type':
                types[argument] = {}
            elif kind == 'cell':
                cell = {'pins': {}, 'sequential': [], 'attributes': {}}
                cells[argument] = cell
            elif cell is not None and len(stack) == 3:
                group = None
                if kind in ('pin', 'bus'):
                    group = {'bus': kind == 'bus', 'attributes': {}}
                    cell['pins'][argument] = group
                elif kind in ('ff', 'latch', 'statetable'):
                    group = {'kind': kind, 'names': argument, 'attributes': {}}
                    cell['sequential'].append(group)
        elif close:
            if stack and stack.pop()[0] == 'cell':
                cell = None
            if len(stack) < 3:
                group = None
        elif key:
            value = value.strip().strip('"').strip()
            if stack and stack[-1][0] == 'type':
                types[stack[-1][1]][key] = value
            elif cell is not None and len(stack) == 2:
                cell['attributes'][key] = value
            elif group is not None and len(stack) == 3:
                group['attributes'][key] = value
    for cell in cells.values():
        for pin in cell['pins'].values():
            pin['width'] = 1
            if pin['bus']:
                bus_type = types.get(pin['attributes'].get('bus_type', ''), {})
                pin['width'] = int(bus_type.get('bit_width', 1))
    return cells


def load_liberty(paths, cache_folder):
    cells = {}
    os.makedirs(cache_folder, exist_ok=True)
    for path in paths:
        key = [path, os.path.getmtime(path), os.path.getsize(path)]
        cache = os.path.join(cache_folder, os.path.basename(path) + '.json')
        found = None
        if os.path.exists(cache):
            try:
                cached = json.load(open(cache))
                if cached.get('key') == key:
                    found = cached['cells']
            except ValueError:
                pass
        if found is None:
            found = parse_liberty(path)
            scratch = f'{cache}.{os.getpid()}'
            with open(scratch, 'w') as handle:
                json.dump({'key': key, 'cells': found}, handle)
            os.replace(scratch, cache)
        for name, cell in found.items():
            cell['library'] = path
            cells.setdefault(name, cell)
    return cells


# liberty boolean functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ScanError(f'cannot read the function "{text}"')
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ('+', '|'):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ('or', terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == '^':
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ('xor', terms)

    def parse_and():
        terms = [parse_unary()]
        while True:
            token = peek()
            if token in ('*', '&'):
                take()
                terms.append(parse_unary())
            elif token is not None and (token in ('(', '!', '0', '1') or token[0].isalpha() or token[0] == '_'):
                terms.append(parse_unary())
            else:
                break
        return terms[0] if len(terms) == 1 else ('and', terms)

    def parse_unary():
        if peek() == '!':
            take()
            return ('not', parse_unary())
        term = parse_primary()
        while peek() == "'":
            take()
            term = ('not', term)
        return term

    def parse_primary():
        token = take() if peek() is not None else None
        if token == '(':
            term = parse_or()
            if take() != ')':
                raise ScanError(f'unbalanced function "{text}"')
            return term
        if token in ('0', '1'):
            return ('const', int(token))
        if token is None or not (token[0].isalpha() or token[0] == '_'):
            raise ScanError(f'cannot read the function "{text}"')
        return ('var', token)

    tree = parse_or()
    if index != len(tokens):
        raise ScanError(f'cannot read the function "{text}"')
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == 'and':
        return int(all(results))
    if kind == 'or':
        return int(any(results))
    return sum(results) & 1


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == 'var':
        found.add(tree[1])
    elif tree[0] in ('and', 'or', 'xor'):
        for term in tree[1]:
            variables(term, found)
    elif tree[0] == 'not':
        variables(tree[1], found)
    return found


def to_verilog(tree):
    kind = tree[0]
    if kind == 'var':
        return tree[1]
    if kind == 'const':
        return "1'b1" if tree[1] else "1'b0"
    if kind == 'not':
        return '~' + to_verilog(tree[1])
    operator = {'and': ' & ', 'or': ' | ', 'xor': ' ^ '}[kind]
    return '(' + operator.join(to_verilog(term) for term in tree[1]) + ')'


def truth_table(tree, names):
    table = []
    for row in range(1 << len(names)):
        values = {name: (row >> bit) & 1 for bit, name in enumerate(names)}
        table.append(evaluate(tree, values))
    return table


# cell models

# flip-flops are written out as one statement each, because as instances of
# a model module they took Verilator 27 s instead of 18 s on a top with
# 18,000 of them; clock gates, latches and the set-reset flip-flop are
# modules of scan_cells.sv
FLOP_TEMPLATES = {
    'scan_model_sdff': 'always_ff @({edge} {CLK}) {Q} <= {invert}({SE} ? {SI} : {D});',
    'scan_model_dff': 'always_ff @({edge} {CLK}) {Q} <= {invert}{D};',
}


class Cell:
    def __init__(self, name, liberty, is_macro):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.functions = {}
        self.model = None
        self.parameters = {}
        self.cut_pins = set()
        self.shift_inversion = None
        self.transparent = None
        self.tables = {}
        pins = liberty['pins']
        for pin_name, pin in pins.items():
            direction = pin['attributes'].get('direction')
            self.widths[pin_name] = pin['width']
            if direction == 'input':
                self.inputs.append(pin_name)
            elif direction in ('output', 'inout'):
                self.outputs.append(pin_name)
        sequential = liberty['sequential']
        if is_macro:
            self.model = 'stub'
            return
        if not sequential:
            for pin_name in self.outputs:
                text = pins[pin_name]['attributes'].get('function')
                if text is None:
                    raise ScanError(f'{name}: output {pin_name} has no function')
                self.functions[pin_name] = parse_function(text)
            self.model = 'logic'
            return
        self.classify_sequential(liberty)

    def output_state(self, pin_name, state_names):
        text = self.liberty_pins[pin_name]['attributes'].get('function', '')
        if text == state_names[0]:
            return 0
        if len(state_names) > 1 and text == state_names[1]:
            return 1
        raise ScanError(f'{self.name}: output {pin_name} is "{text}", not a state variable')

    def classify_sequential(self, liberty):
        self.liberty_pins = liberty['pins']
        group = liberty['sequential'][0]
        attributes = group['attributes']
        state_names = [name.strip() for name in group['names'].split(',')]
        inputs = set(self.inputs)
        outputs = list(self.outputs)

        if liberty['attributes'].get('clock_gating_integrated_cell') == 'latch_posedge_precontrol':
            gate = self.liberty_pins.get('GCLK', {}).get('attributes', {})
            if inputs != {'CLK', 'ENA', 'SE'} or outputs != ['GCLK'] or \
                    gate.get('state_function', '').replace(' ', '') != 'CLK&IQ':
                raise ScanError(f'{self.name}: clock gate of an unknown form')
            self.model = 'scan_model_icg'
            self.pin_map = {'CLK': 'CLK', 'ENA': 'ENA', 'SE': 'SE', 'GCLK': 'GCLK'}
            self.cut_pins = {'ENA'}
            return

        if group['kind'] == 'latch':
            enable = attributes.get('enable', '').replace(' ', '')
            if inputs != {'CLK', 'D'} or attributes.get('data_in') != 'D' or len(outputs) != 1 \
                    or enable not in ('CLK', '!CLK'):
                raise ScanError(f'{self.name}: latch of an unknown form')
            self.model = 'scan_model_latch'
            self.parameters = {'ACTIVE_LOW': int(enable == '!CLK'),
                               'INVERTED': self.output_state(outputs[0], state_names)}
            self.pin_map = {'CLK': 'CLK', 'D': 'D', 'Q': outputs[0]}
            self.transparent = ('D', self.parameters['INVERTED'])
            return

        if group['kind'] != 'ff' or len(outputs) != 1:
            raise ScanError(f'{self.name}: no model for this sequential cell')
        clocked_on = attributes.get('clocked_on', '').replace(' ', '')
        if clocked_on not in ('CLK', '!CLK', "CLK'"):
            raise ScanError(f'{self.name}: clocked on "{clocked_on}"')
        falling = int(clocked_on != 'CLK')
        next_state = parse_function(attributes['next_state'])
        inverted = self.output_state(outputs[0], state_names)

        if inputs == {'CLK', 'D', 'SE', 'SI'}:
            # the model holds the output pin's value: ~(SE ? SI : D) for a QN cell
            names = ['D', 'SE', 'SI']
            expected = [(row >> 2 if (row >> 1) & 1 else row) & 1 for row in range(8)]
            table = [bit ^ inverted for bit in truth_table(next_state, names)]
            if table == expected:
                polarity = 0
            elif table == [1 - bit for bit in expected]:
                polarity = 1
            else:
                raise ScanError(f'{self.name}: next state "{attributes["next_state"]}" is not a scan mux')
            self.model = 'scan_model_sdff'
            self.parameters = {'FALLING': falling, 'INVERTED': polarity}
            self.pin_map = {'CLK': 'CLK', 'D': 'D', 'SE': 'SE', 'SI': 'SI', 'Q': outputs[0]}
            self.cut_pins = {'D'}
            self.shift_inversion = polarity
            return

        if 'clear' in attributes or 'preset' in attributes:
            # only the kit's DFFASRHQNx1 form: SETN clears the QN state, RESETN presets it
            if inputs != {'CLK', 'D', 'RESETN', 'SETN'} or outputs != ['QN'] or inverted \
                    or attributes.get('clear', '').replace(' ', '') != '!SETN' \
                    or attributes.get('preset', '').replace(' ', '') != '!RESETN' \
                    or attributes.get('clear_preset_var1') != 'L' \
                    or truth_table(next_state, ['D']) != [1, 0]:
                raise ScanError(f'{self.name}: flip-flop with set and reset of an unknown form')
            self.model = 'scan_model_dffasr'
            self.pin_map = {'CLK': 'CLK', 'D': 'D', 'RESETN': 'RESETN', 'SETN': 'SETN', 'QN': 'QN'}
            return

        if inputs != {'CLK', 'D'}:
            raise ScanError(f'{self.name}: no model for this flip-flop')
        table = [bit ^ inverted for bit in truth_table(next_state, ['D'])]
        if table not in ([0, 1], [1, 0]):
            raise ScanError(f'{self.name}: next state "{attributes["next_state"]}"')
        self.model = 'scan_model_dff'
        self.parameters = {'FALLING': falling, 'INVERTED': table[0]}
        self.pin_map = {'CLK': 'CLK', 'D': 'D', 'Q': outputs[0]}

    def table(self, pin):
        if pin not in self.tables:
            names = sorted(variables(self.functions[pin]))
            self.tables[pin] = (names, truth_table(self.functions[pin], names))
        return self.tables[pin]

    # (input pin, inversion) where the held pins leave the output a copy of
    # one input
    def single_input_polarity(self, constants):
        if self.model != 'logic' or len(self.outputs) != 1:
            return None
        tree = self.functions[self.outputs[0]]
        free = sorted(variables(tree) - set(constants))
        if len(free) != 1:
            return None
        values = dict(constants)
        results = []
        for bit in (0, 1):
            values[free[0]] = bit
            results.append(evaluate(tree, values))
        if results == [0, 1]:
            return free[0], 0
        if results == [1, 0]:
            return free[0], 1
        return None

    def verilog(self):
        ports = []
        for pin in self.inputs + self.outputs:
            direction = 'input' if pin in self.inputs else 'output'
            width = self.widths[pin]
            ports.append(f'{direction} ' + (f'[{width - 1}:0] ' if width > 1 else '') + pin)
        lines = [f'module {self.name} (' + ', '.join(ports) + ');']
        for pin in self.outputs:
            value = to_verilog(self.functions[pin]) if self.model == 'logic' else "'0"
            lines.append(f'  assign {pin} = {value};')
        lines.append('endmodule')
        return '\n'.join(lines) + '\n'

    def instance(self, name, pins):
        if self.model in ('logic', 'stub'):
            return f'{self.name} {name} (' + ', '.join(f'.{pin}({net})' for pin, net in pins.items()) + ')'
        pin_map = self.pin_map
        parameters = ', '.join(f'.{key}({value})' for key, value in self.parameters.items())
        parameters = f' #({parameters})' if parameters else ''
        connections = ', '.join(f'.{port}({pins[pin]})' for port, pin in pin_map.items() if pin in pins)
        return f'{self.model}{parameters} {name} ({connections})'


# verilog netlist

VERILOG_TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(\\\S+)"
    r"|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d+)"
    r"|(\S))", re.S)


def verilog_tokens(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        comment, escaped, constant, word, number, symbol = match.groups()
        if comment:
            continue
        if escaped:
            tokens.append(('id', escaped[1:]))
        elif constant:
            tokens.append(('const', constant.replace(' ', '')))
        elif word:
            tokens.append(('id', word))
        elif number:
            tokens.append(('num', number))
        elif symbol:
            tokens.append(('sym', symbol))
    return tokens


def constant_bits(text):
    width, _, value = text.partition("'")
    value = value.lstrip('sS')
    base, digits = value[0].lower(), value[1:].replace('_', '').lower()
    width = int(width) if width else 32
    bits = []
    if base == 'b':
        bits = list(digits)
    elif base == 'h':
        for digit in digits:
            bits += list('xxxx' if digit == 'x' else 'zzzz' if digit == 'z' else format(int(digit, 16), '04b'))
    elif base == 'o':
        for digit in digits:
            bits += list('xxx' if digit == 'x' else 'zzz' if digit == 'z' else format(int(digit, 8), '03b'))
    else:
        bits = list(format(int(digits), 'b'))
    bits = (['0'] * width + bits)[-width:]
    return [('const', bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


class NetlistReader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise ScanError(f'{self.path}: expected "{value}", found "{token[1]}" (token {self.index})')

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take()[1] == 'module':
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.expect('[')
        msb = int(self.take()[1])
        self.expect(':')
        lsb = int(self.take()[1])
        self.expect(']')
        return msb, lsb

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == '#':
            self.skip_group()
        if self.peek()[1] == '(':
            self.take()
            direction = None
            port_range = None
            while self.peek()[1] != ')':
                kind, value = self.take()
                if value in ('input', 'output', 'inout'):
                    direction, port_range = value, None
                elif value in ('wire', 'logic', 'reg', ','):
                    continue
                elif value == '[':
                    self.index -= 1
                    port_range = self.range()
                elif kind == 'id':
                    module.ports.append(value)
                    if direction:
                        module.directions[value] = direction
                        if port_range:
                            module.ranges[value] = port_range
            self.take()
        self.expect(';')
        while True:
            kind, value = self.peek()
            if kind is None:
                raise ScanError(f'{self.path}: module {module.name} has no endmodule')
            if value == 'endmodule':
                self.take()
                return module
            if value in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1', 'reg', 'logic'):
                self.declaration(module)
            elif value == 'assign':
                self.take()
                self.assignments(module)
            elif kind == 'id':
                self.instance(module)
            else:
                raise ScanError(f'{self.path}: unexpected "{value}" in module {module.name}')

    def declaration(self, module):
        kind = self.take()[1]
        declared_range = None
        while True:
            token_kind, value = self.take()
            if value == ';':
                return
            if value == '[':
                self.index -= 1
                declared_range = self.range()
            elif value in ('wire', 'logic', 'reg', 'signed', ','):
                continue
            elif token_kind == 'id':
                if declared_range:
                    module.ranges[value] = declared_range
                if kind in ('input', 'output', 'inout'):
                    module.directions[value] = kind
                elif kind == 'supply0':
                    module.assigns.append(([(value, None)], [('const', '0')]))
                elif kind == 'supply1':
                    module.assigns.append(([(value, None)], [('const', '1')]))

    def skip_group(self):
        self.take()
        self.expect('(')
        depth = 1
        while depth:
            value = self.take()[1]
            depth += (value == '(') - (value == ')')

    def expression(self, module):
        kind, value = self.take()
        if value == '{':
            if self.peek()[0] == 'num' and self.peek(1)[1] == '{':
                count = int(self.take()[1])
                self.take()
                inner = self.concatenation(module)
                self.expect('}')
                return inner * count
            return self.concatenation(module)
        if kind == 'const':
            return constant_bits(value)
        if kind == 'num':
            return constant_bits("32'd" + value)
        if kind != 'id':
            raise ScanError(f'{self.path}: unexpected "{value}" in an expression of {module.name}')
        if self.peek()[1] == '[':
            self.take()
            high = int(self.take()[1])
            if self.peek()[1] == ':':
                self.take()
                low = int(self.take()[1])
                self.expect(']')
                step = -1 if high >= low else 1
                return [(value, index) for index in range(high, low + step, step)]
            self.expect(']')
            return [(value, high)]
        return module.bits(value)

    def concatenation(self, module):
        bits = []
        while True:
            bits += self.expression(module)
            value = self.take()[1]
            if value == '}':
                return bits
            if value != ',':
                raise ScanError(f'{self.path}: unexpected "{value}" in a concatenation of {module.name}')

    def assignments(self, module):
        while True:
            left = self.expression(module)
            self.expect('=')
            right = self.expression(module)
            module.assigns.append((left, right))
            value = self.take()[1]
            if value == ';':
                return
            if value != ',':
                raise ScanError(f'{self.path}: unexpected "{value}" in an assign of {module.name}')

    def instance(self, module):
        cell_type = self.take()[1]
        if self.peek()[1] == '#':
            self.skip_group()
        name = self.take()[1]
        self.expect('(')
        connections = {}
        tokens = self.tokens
        while True:
            value = tokens[self.index][1]
            if value == ')':
                break
            if value == ',':
                self.index += 1
                continue
            if value != '.':
                raise ScanError(f'{self.path}: instance {name} of {module.name} has ordered connections')
            pin = tokens[self.index + 1][1]
            if tokens[self.index + 2][1] != '(':
                raise ScanError(f'{self.path}: pin {pin} of {name} has no connection list')
            # the common case, a scalar net or one bit of a bus
            first, second = tokens[self.index + 3], tokens[self.index + 4]
            if first[0] == 'id' and second[1] == ')':
                connections[pin] = module.bits(first[1])
                self.index += 5
                continue
            if first[0] == 'id' and second[1] == '[' and tokens[self.index + 6][1] == ']' \
                    and tokens[self.index + 7][1] == ')':
                connections[pin] = [(first[1], int(tokens[self.index + 5][1]))]
                self.index += 8
                continue
            self.index += 3
            if tokens[self.index][1] == ')':
                self.index += 1
                continue
            connections[pin] = self.expression(module)
            self.expect(')')
        self.take()
        self.expect(';')
        module.instances.append((cell_type, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = open_text(path)
        for name, module in NetlistReader(verilog_tokens(text), path).modules().items():
            modules.setdefault(name, module)
    return modules


# flat design

# the level flattened down to library cells; nets are numbers, 0 and 1 the
# constants
class Design:
    def __init__(self, modules, top, cells, library):
        self.parent = [0, 1]
        self.cells = []
        self.origin = []
        self.blocks = []
        self.port_bits = {}
        self.dropped = 0
        self.unknown = {}
        self.modules = modules
        self.library = library
        self.cell_models = cells
        if top not in modules:
            raise ScanError(f'the netlists have no module {top}')
        module = modules[top]
        ports = {}
        for port in module.ports:
            for bit in module.bits(port):
                ports[bit] = self.new_net()
        self.top = module
        self.flatten(module, '', ports)
        for (port, index), net in ports.items():
            self.port_bits[(port, index)] = net
        self.finish()

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first < second:
            self.parent[second] = first
        else:
            self.parent[first] = second

    def cell_model(self, cell_type):
        if cell_type not in self.cell_models:
            liberty = self.library['cells'].get(cell_type)
            if liberty is None:
                return None
            self.cell_models[cell_type] = Cell(cell_type, liberty,
                                               liberty['library'] in self.library['macros'])
        return self.cell_models[cell_type]

    def flatten(self, module, prefix, ports):
        nets = dict(ports)

        def net_of(bit):
            if bit[0] == 'const':
                return 1 if bit[1] == '1' else 0
            if bit not in nets:
                nets[bit] = self.new_net()
            return nets[bit]

        for left, right in module.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                self.union(net_of(target), net_of(source))
        for local, (cell_type, name, connections) in enumerate(module.instances):
            full_name = prefix + name
            if cell_type in self.modules:
                child = self.modules[cell_type]
                child_ports = {}
                for port, bits in connections.items():
                    # a block's bus pin can be written one bit at a time
                    split = re.fullmatch(r'(.+)\[(\d+)\]', port)
                    if port not in child.directions and split and split.group(1) in child.directions:
                        port_bits = [(split.group(1), int(split.group(2)))]
                    else:
                        port_bits = child.bits(port)
                    for target, source in zip(reversed(port_bits), reversed(bits)):
                        child_ports[target] = net_of(source)
                for port in child.ports:
                    for bit in child.bits(port):
                        if bit not in child_ports:
                            child_ports[bit] = self.new_net()
                self.blocks.append((full_name, cell_type, child_ports))
                self.flatten(child, full_name + '/', child_ports)
                continue
            model = self.cell_model(cell_type)
            if model is None:
                if connections:
                    self.unknown.setdefault(cell_type, full_name)
                else:
                    self.dropped += 1
                continue
            pins = {}
            for pin, bits in connections.items():
                if pin in model.widths:
                    pins[pin] = [net_of(bit) for bit in bits]
            self.cells.append((full_name, model, pins))
            self.origin.append((module.name, local))

    def finish(self):
        self.cells = [(name, model, {pin: [self.find(net) for net in nets] for pin, nets in pins.items()})
                      for name, model, pins in self.cells]
        self.port_bits = {bit: self.find(net) for bit, net in self.port_bits.items()}
        self.blocks = [(name, module, {bit: self.find(net) for bit, net in ports.items()})
                       for name, module, ports in self.blocks]
        self.by_name = {name: index for index, (name, _, _) in enumerate(self.cells)}
        self.drivers = {}
        self.conflicts = []
        for (port, index), net in self.port_bits.items():
            if self.top.directions.get(port) == 'input':
                self.drive(net, ('port', port, index))
        for index, (_, model, pins) in enumerate(self.cells):
            for pin in model.outputs:
                for net in pins.get(pin, []):
                    self.drive(net, ('cell', index, pin))

    def drive(self, net, driver):
        if net in (0, 1) or net in self.drivers:
            self.conflicts.append((net, driver))
        else:
            self.drivers[net] = driver

    def pin_net(self, index, pin):
        nets = self.cells[index][2].get(pin)
        return nets[0] if nets else None

    def describe(self, driver):
        if driver is None:
            return 'nothing'
        if driver[0] == 'const':
            return f'constant {driver[1]}'
        if driver[0] == 'port':
            return f'port {driver[1]}' + (f'[{driver[2]}]' if driver[2] is not None else '')
        name, model, _ = self.cells[driver[1]]
        return f'{name} ({model.name}) pin {driver[2]}'

    def port_width(self, port):
        return len(self.top.bits(port)) if port in self.top.directions else 0


# nets that shift mode holds: tie cells, held ports and the logic they settle
def propagate_constants(design, held):
    value = {0: 0, 1: 1}
    for (port, index), net in design.port_bits.items():
        if port in held and design.top.directions.get(port) == 'input':
            value[net] = held[port]
    if not hasattr(design, 'logic_loads'):
        design.logic_loads = {}
        for index, (_, model, pins) in enumerate(design.cells):
            if model.model == 'logic':
                for pin in model.inputs:
                    for net in pins.get(pin, []):
                        design.logic_loads.setdefault(net, []).append(index)
    work = [index for net in value for index in design.logic_loads.get(net, [])]
    work += [index for index, (_, model, _) in enumerate(design.cells)
             if model.model == 'logic' and not model.inputs]
    while work:
        index = work.pop()
        _, model, pins = design.cells[index]
        for pin in model.outputs:
            net = pins.get(pin, [None])[0]
            if net is None or net in value:
                continue
            names, table = model.table(pin)
            known = {}
            for position, name in enumerate(names):
                nets = pins.get(name)
                if nets and nets[0] in value:
                    known[position] = value[nets[0]]
            if names and not known:
                continue
            results = set()
            for row in range(1 << len(names)):
                if all(((row >> position) & 1) == bit for position, bit in known.items()):
                    results.add(table[row])
                    if len(results) > 1:
                        break
            if len(results) == 1:
                value[net] = results.pop()
                work.extend(design.logic_loads.get(net, []))
    return value


# chains

def read_chains(path):
    if not os.path.exists(path):
        raise ScanError(f'no chain file {path}')
    lines = []
    for line in open(path):
        if line.lstrip().startswith('#'):
            continue
        # the layout database escapes brackets in its names
        lines.append([re.sub(r'\\(.)', r'\1', name) for name in line.split()])
    return lines


class Trace:
    def __init__(self, design, constants):
        self.design = design
        self.constants = constants
        self.passes = {}

    def pass_through(self, index):
        if index not in self.passes:
            _, model, pins = self.design.cells[index]
            result = None
            if model.transparent:
                result = model.transparent
            elif model.model == 'logic':
                held = {pin: self.constants[pins[pin][0]] for pin in model.inputs
                        if pins.get(pin) and pins[pin][0] in self.constants}
                result = model.single_input_polarity(held)
            self.passes[index] = result
        return self.passes[index]

    # the source of a net behind buffers and inverters, and the inversions
    def back(self, net):
        inversions = 0
        for _ in range(10000):
            if net in self.constants:
                return ('const', self.constants[net]), inversions
            driver = self.design.drivers.get(net)
            if driver is None or driver[0] == 'port':
                return driver, inversions
            passed = self.pass_through(driver[1])
            if passed is None:
                return driver, inversions
            pin, inversion = passed
            inversions ^= inversion
            net = self.design.pin_net(driver[1], pin)
        raise ScanError(f'loop through buffers at net {net}')


# a partition's chains go into the level's chains where the netlist feeds
# them, after the level's scan input or after the flip-flop that drives the
# partition's scan input; a chain file that names them itself is taken as is
def splice_partitions(design, chains, partition_chains, trace, scan_in):
    faults = []
    chains = [list(names) for names in chains]
    listed = {name for names in chains for name in names}
    pending = []
    for block, module, ports in design.blocks:
        if '/' in block or module not in partition_chains:
            continue
        lines = partition_chains[module]
        for chain in range(len([bit for bit in ports if bit[0] == scan_in])):
            names = [f'{block}/{name}' for name in (lines[chain] if chain < len(lines) else [])]
            if listed.intersection(names):
                continue
            source, _ = trace.back(ports[(scan_in, chain)])
            pending.append((block, chain, names, source))
    while pending:
        left = []
        for block, chain, names, source in pending:
            place = None
            if source and source[0] == 'port' and source[1] == scan_in:
                place = (source[2] or 0, 0)
            elif source and source[0] == 'cell':
                name = design.cells[source[1]][0]
                place = next(((line, position + 1) for line, members in enumerate(chains)
                              for position, member in enumerate(members) if member == name), None)
            if place is None:
                left.append((block, chain, names, source))
            else:
                chains[place[0]][place[1]:place[1]] = names
        if len(left) == len(pending):
            for block, chain, names, source in left:
                faults.append(f'{scan_in}[{chain}] of {block} comes from {design.describe(source)}, '
                              f'which is on no chain')
            break
        pending = left
    return chains, faults


# chain order, polarity and scan enable from the netlist: the polarity of
# every chain (None where a link is wrong) and the faults
def check_structure(design, chains, trace, enable_trace, scan_in, scan_out, scan_enable):
    faults = []
    seen = {}
    polarities = []
    for chain, names in enumerate(chains):
        chain_faults = []
        flops = []
        for name in names:
            index = design.by_name.get(name)
            if index is None:
                chain_faults.append(f'{name} is not an instance of the netlist')
            elif design.cells[index][1].model != 'scan_model_sdff':
                chain_faults.append(f'{name} is a {design.cells[index][1].name}, not a scan flip-flop')
                index = None
            elif name in seen:
                chain_faults.append(f'{name} is also in chain {seen[name]}')
            else:
                seen[name] = chain
            flops.append(index)
        polarity = 0
        expected_source = ('port', scan_in, chain)
        for position, index in enumerate(flops + [None]):
            if index is None and position < len(flops):
                expected_source = None
                continue
            if index is None:
                net = design.port_bits.get((scan_out, chain))
                target = f'{scan_out}[{chain}]'
            else:
                net = design.pin_net(index, 'SI')
                target = f'SI of {names[position]}'
            if net is None:
                chain_faults.append(f'{target} is not connected')
                expected_source = None
                continue
            source, inversions = trace.back(net)
            polarity ^= inversions
            if expected_source is not None and source != expected_source:
                chain_faults.append(f'{target} comes from {design.describe(source)}, '
                                    f'not from {design.describe(expected_source)}')
            if index is not None:
                model = design.cells[index][1]
                polarity ^= model.shift_inversion
                output = model.pin_map['Q']
                expected_source = ('cell', index, output)
                enable = design.pin_net(index, 'SE')
                source, inversions = enable_trace.back(enable) if enable is not None else (None, 0)
                if source != ('port', scan_enable, None) or inversions:
                    chain_faults.append(f'SE of {names[position]} comes from {design.describe(source)}'
                                        + (' through an odd number of inversions' if inversions else '')
                                        + f', not from {scan_enable}')
        polarities.append(None if chain_faults else polarity)
        faults += [f'chain {chain}: {fault}' for fault in chain_faults[:3]]
        if len(chain_faults) > 3:
            faults.append(f'chain {chain}: {len(chain_faults) - 3} more faults')
    unchained = [name for index, (name, model, _) in enumerate(design.cells)
                 if model.model == 'scan_model_sdff' and name not in seen and not spare_flop(design, index)]
    if unchained:
        faults.append(f'{len(unchained)} scan flip-flops are in no chain, such as ' + ', '.join(unchained[:3]))
    return polarities, faults


# a spare flip-flop (spare_*, also inside a partition) waits for a
# metal-only change with its clock tied to a constant, so it takes no part
# in shift; a spare that a change has clocked
# must be in a chain like any other flop
def spare_flop(design, index):
    name, model, _ = design.cells[index]
    if not name.split('/')[-1].startswith('spare_'):
        return False
    net = design.pin_net(index, 'CLK')
    if net is None:
        return False
    if net in (0, 1):
        return True
    driver = design.drivers.get(net)
    return driver is not None and driver[0] == 'cell' and not design.cells[driver[1]][1].inputs


# simulation

# everything behind scan_out and behind the scan, enable and clock pins of
# the chained flip-flops; the data inputs of scan flip-flops and the enables
# of clock gates are left out and tied low, so a flop or gate that misses its
# test control loses the pattern
def shift_cone(design, chains, scan_out):
    wanted = set()
    work = [net for (port, _), net in design.port_bits.items() if port == scan_out]
    for names in chains:
        for name in names:
            index = design.by_name.get(name)
            if index is not None:
                wanted.add(index)
    for index in wanted:
        _, model, pins = design.cells[index]
        for pin in model.inputs:
            if pin not in model.cut_pins:
                work += pins.get(pin, [])
    seen_nets = set()
    while work:
        net = work.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = design.drivers.get(net)
        if driver is None or driver[0] != 'cell' or driver[1] in wanted:
            continue
        wanted.add(driver[1])
        _, model, pins = design.cells[driver[1]]
        for pin in model.inputs:
            if pin not in model.cut_pins:
                work += pins.get(pin, [])
    return sorted(wanted), seen_nets


SIMPLE_NAME = re.compile(r'^[A-Za-z_][A-Za-z0-9_$]*$')


def identifier(name):
    return name if SIMPLE_NAME.match(name) else '\\' + name + ' '


# the shift path as pruned copies of the level's modules, under a wrapper
# with the harness's clock, test controls and scan ports
def write_dut(path, design, cone, held, clocks, controls, scan_in, scan_out, chain_count):
    kept = {}
    for index in cone:
        module_name, local = design.origin[index]
        kept.setdefault(module_name, set()).add(local)
    counts = {}
    needed = {}

    def count(module):
        for cell_type, _, _ in module.instances:
            if cell_type in design.modules:
                counts[cell_type] = counts.get(cell_type, 0) + 1
                count(design.modules[cell_type])

    def is_needed(name):
        if name not in needed:
            module = design.modules[name]
            children = [is_needed(cell_type) for cell_type, _, _ in module.instances
                        if cell_type in design.modules]
            needed[name] = bool(kept.get(name)) or any(children)
        return needed[name]

    count(design.top)
    is_needed(design.top.name)
    text = []
    for name in [name for name in needed if needed[name]]:
        text += write_module(design, design.modules[name], kept.get(name, set()), needed, counts.get(name, 1) > 1)

    connections = []
    for port in design.top.ports:
        direction = design.top.directions.get(port)
        if port == scan_in:
            connections.append(f'.{port}(scan_in)')
        elif port == scan_out:
            connections.append(f'.{port}(scan_out)')
        elif direction != 'input':
            continue
        elif port in clocks:
            connections.append(f'.{port}(clock)')
        elif port in controls:
            connections.append(f'.{port}({controls[port]})')
        else:
            value = "1'b1" if held.get(port, 0) else "1'b0"
            width = len(design.top.bits(port))
            connections.append(f'.{port}({value})' if width == 1 else f".{port}('0)")
    text.append(f'module scan_dut (input clock, input scan_en, input test_mode, '
                f'input [{chain_count - 1}:0] scan_in, output [{chain_count - 1}:0] scan_out);')
    text.append(f'  {identifier(design.top.name)} level (' + ', '.join(connections) + ');')
    text.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(text) + '\n')


def write_module(design, module, kept, needed, shared):
    wires = {}

    def render(bit):
        if bit[0] == 'const':
            return "1'b1" if bit[1] == '1' else "1'b0"
        name, index = bit
        if name in module.directions:
            return identifier(name) + (f'[{index}]' if index is not None else '')
        if bit not in wires:
            wires[bit] = f'w{len(wires)}'
        return wires[bit]

    def render_bits(bits):
        parts = [render(bit) for bit in bits]
        return parts[0] if len(parts) == 1 else '{' + ', '.join(parts) + '}'

    body = []
    if shared:
        body.append('  /*verilator no_inline_module*/')
    assigned = set()
    for left, right in module.assigns:
        for target, source in zip(reversed(left), reversed(right)):
            if target[0] != 'const':
                assigned.add(render(target))
                body.append(f'  assign {render(target)} = {render(source)};')
    # Verilator's scheduling grows steeply with a chain written in shift
    # order (5 minutes for one of 10,000 flip-flops) and stays near a second
    # once the cells are shuffled
    order = sorted(kept)
    random.Random(len(order)).shuffle(order)
    variables = set()
    for local in order:
        cell_type, name, connections = module.instances[local]
        model = design.cell_models[cell_type]
        pins = {}
        for pin in model.inputs + model.outputs:
            bits = connections.get(pin)
            if pin in model.cut_pins and bits:
                pins[pin] = "1'b0"
            elif bits:
                pins[pin] = render_bits(bits)
        if model.model not in FLOP_TEMPLATES:
            body.append('  ' + model.instance(f'c{local}', pins) + ';')
            continue
        output = model.pin_map['Q']
        target = pins.get(output, f'c{local}_unused')
        if not re.fullmatch(r'w\d+', target) or target in assigned or target in variables:
            body.append(f'  logic c{local}_q;')
            if output in pins:
                body.append(f'  assign {target} = c{local}_q;')
            target = f'c{local}_q'
        variables.add(target)
        values = {port: pins.get(pin, "1'b0") for port, pin in model.pin_map.items()}
        values.update(Q=target, edge='negedge' if model.parameters['FALLING'] else 'posedge',
                      invert='~' if model.parameters['INVERTED'] else '')
        body.append('  ' + FLOP_TEMPLATES[model.model].format(**values))
    for local, (cell_type, name, connections) in enumerate(module.instances):
        if cell_type in design.modules and needed.get(cell_type):
            pins = ', '.join(f'.{identifier(pin)}({render_bits(bits)})' for pin, bits in connections.items())
            body.append(f'  {identifier(cell_type)} m{local} ({pins});')

    lines = [f'module {identifier(module.name)} (' + ', '.join(identifier(port) for port in module.ports) + ');']
    for port in module.ports:
        direction = module.directions.get(port, 'inout')
        port_range = module.ranges.get(port)
        lines.append(f'  {direction} ' + (f'[{port_range[0]}:{port_range[1]}] ' if port_range else '')
                     + identifier(port) + ';')
    names = [name for name in wires.values() if name not in variables]
    for first in range(0, len(names), 16):
        lines.append('  wire ' + ', '.join(names[first:first + 16]) + ';')
    names = sorted(name for name in variables if re.fullmatch(r'w\d+', name))
    for first in range(0, len(names), 16):
        lines.append('  logic ' + ', '.join(names[first:first + 16]) + ';')
    return lines + body + ['endmodule']


def verilator_build(work, sources, defines, threads, log):
    digest = hashlib.sha256()
    for source in sources:
        digest.update(open(source, 'rb').read())
    digest.update(repr(defines).encode())
    stamp = os.path.join(work, 'obj', 'sources.sha')
    binary = os.path.join(work, 'obj', 'scan_tb')
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        return binary, False
    shutil.rmtree(os.path.join(work, 'obj'), ignore_errors=True)
    command = ['verilator', '--binary', '--timing', '--top-module', 'scan_tb',
               '-Mdir', os.path.join(work, 'obj'), '-o', 'scan_tb',
               '-j', str(threads), '--build-jobs', str(threads),
               '--x-initial', 'unique', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-Wno-UNOPTFLAT', '-Wno-MULTIDRIVEN',
               '-MAKEFLAGS', 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0']
    command += [f'+define+{key}={value}' for key, value in defines.items()]
    command += sources
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise ScanError(f'the simulation build failed, see {log}')
    with open(stamp, 'w') as handle:
        handle.write(digest.hexdigest())
    return binary, True


# (chain, delay, polarity) with output[t] == inputs[chain][t - delay] ^ polarity
# for every t from delay on, over at least margin cycles
def find_shift(inputs, output, cycles, margin):
    for chain, stream in inputs:
        for delay in range(0, cycles - margin + 1):
            mask = (1 << (cycles - delay)) - 1
            difference = ((output >> delay) ^ stream) & mask
            if difference == 0:
                return chain, delay, 0
            if difference == mask:
                return chain, delay, 1
    return None


def polarity_word(polarity):
    return 'inverting' if polarity else 'non-inverting'


def main():
    parser = argparse.ArgumentParser(description='shift test of the scan chains of one level')
    parser.add_argument('--level', required=True)
    parser.add_argument('--netlist', action='append', required=True,
                        help='the level netlist first, then those of its partitions')
    parser.add_argument('--chains', required=True)
    parser.add_argument('--partition-chains', action='append', default=[],
                        help='MODULE=FILE, the chain file of a partition')
    parser.add_argument('--kit', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                      'platforms/asap7/lib/NLDM'))
    parser.add_argument('--macro-lib', action='append', default=[])
    parser.add_argument('--work', required=True)
    parser.add_argument('--clock', action='append', default=[])
    parser.add_argument('--hold', action='append', default=[],
                        help='PORT=VALUE held during the shift; the structure check takes scan_en and test_mode at 1')
    parser.add_argument('--enable-lead', type=int, default=4,
                        help='cycles from the fall of scan_en to the capture after the shift; '
                             'under 4 breaks the protocol on purpose')
    parser.add_argument('--margin', type=int, default=64)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--threads', type=int, default=4)
    options = parser.parse_args()

    started = time.time()
    for path in options.netlist + [options.chains] + [item.partition('=')[2] for item in options.partition_chains]:
        if not os.path.exists(path):
            raise ScanError(f'no file {path}')
    if shutil.which('verilator') is None:
        raise ScanError('no verilator on the path')
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    log = []

    def say(text):
        print(text, flush=True)
        log.append(text)

    # library
    kit = sorted(path for path in glob.glob(os.path.join(options.kit, 'asap7sc7p5t_*_TT_nldm_*.lib*'))
                 if re.search(r'_(RVT|LVT|SLVT)_TT_nldm_\d+\.lib', path))
    if not kit:
        raise ScanError(f'no ASAP7 Liberty in {options.kit}')
    macro_libs = [os.path.abspath(path) for path in options.macro_lib]
    for path in macro_libs:
        if not os.path.exists(path):
            raise ScanError(f'no macro Liberty {path}')
    cells = load_liberty(kit + macro_libs, os.path.join(os.path.dirname(work), 'liberty'))
    library = {'cells': cells, 'macros': set(macro_libs)}

    # netlist
    modules = read_netlists(options.netlist)
    design = Design(modules, options.level, {}, library)
    if design.unknown:
        raise ScanError('cells without a Liberty view: ' +
                        ', '.join(f'{name} ({kind})' for kind, name in design.unknown.items()))
    say(f'{options.level}: {len(design.cells)} cells from {", ".join(options.netlist)}'
        f' ({design.dropped} physical cells left out)')

    scan_in, scan_out, scan_enable = 'scan_in', 'scan_out', 'scan_en'
    chain_count = design.port_width(scan_in)
    if chain_count == 0 or design.port_width(scan_out) != chain_count:
        raise ScanError(f'{options.level} has {chain_count} scan inputs and '
                        f'{design.port_width(scan_out)} scan outputs')
    held = {scan_enable: 1, 'test_mode': 1}
    held.update({port: 1 for port in design.top.directions if re.search(r'(rst|reset)_n$', port)})
    for item in options.hold:
        port, _, value = item.partition('=')
        held[port] = int(value)
    clocks = set(options.clock) or {port for port in design.top.directions
                                    if design.top.directions[port] == 'input' and re.search(r'clk', port)}
    for port in (scan_enable, 'test_mode'):
        if design.top.directions.get(port) != 'input':
            raise ScanError(f'{options.level} has no input {port}')

    # chains and structure
    chains = read_chains(options.chains)
    faults = []
    if len(chains) != chain_count:
        faults.append(f'{options.chains} lists {len(chains)} chains for {chain_count} scan inputs')
        chains = (chains + [[]] * chain_count)[:chain_count]
    trace = Trace(design, propagate_constants(design, held))
    enable_trace = Trace(design, propagate_constants(
        design, {port: value for port, value in held.items() if port != scan_enable}))
    partition_chains = {}
    for item in options.partition_chains:
        module, _, path = item.partition('=')
        partition_chains[module] = read_chains(path)
    chains, splice_faults = splice_partitions(design, chains, partition_chains, trace, scan_in)
    faults += splice_faults
    polarities, structure_faults = check_structure(design, chains, trace, enable_trace,
                                                   scan_in, scan_out, scan_enable)
    faults += structure_faults
    lengths = [len(names) for names in chains]
    say(f'{chain_count} chains of {min(lengths)} to {max(lengths)} flip-flops, {sum(lengths)} in all')
    spares = [name for index, (name, model, _) in enumerate(design.cells)
              if model.model == 'scan_model_sdff' and spare_flop(design, index)]
    say(f'{len(spares)} spare flip-flops with their clock tied, outside the chains')

    cone, cone_nets = shift_cone(design, chains, scan_out)
    undriven = {net for net in cone_nets if net > 1 and net not in design.drivers}
    if undriven:
        faults.append(f'{len(undriven)} nets in the shift path have no driver')
    conflicts = {net for net, _ in design.conflicts if net > 1 and net in cone_nets}
    if conflicts:
        faults.append(f'{len(conflicts)} nets in the shift path have more than one driver')
    for fault in faults[:40]:
        say(f'fault: {fault}')
    if len(faults) > 40:
        say(f'fault: {len(faults) - 40} more')

    # simulation
    sources = [os.path.join(HERE, 'scan_cells.sv'), os.path.join(work, 'cells.v'),
               os.path.join(work, 'dut.v'), os.path.join(HERE, 'scan_tb.sv')]
    used = sorted({design.cells[index][1].name for index in cone})
    with open(sources[1], 'w') as handle:
        for name in used:
            if design.cell_models[name].model in ('logic', 'stub'):
                handle.write(design.cell_models[name].verilog())
    write_dut(sources[2], design, cone, held, clocks, {scan_enable: 'scan_en', 'test_mode': 'test_mode'},
              scan_in, scan_out, chain_count)
    cycles = 2 * max(lengths) + 2 * options.margin
    generator = random.Random(options.seed)
    streams = [generator.getrandbits(cycles) for _ in range(chain_count)]
    pattern = os.path.join(work, 'pattern.txt')
    trace_path = os.path.join(work, 'trace.txt')
    with open(pattern, 'w') as handle:
        for cycle in range(cycles):
            handle.write(''.join(str((streams[chain] >> cycle) & 1)
                                 for chain in reversed(range(chain_count))) + '\n')
    defines = {'SCAN_CHAINS': chain_count, 'SCAN_CYCLES': cycles}
    build_started = time.time()
    binary, built = verilator_build(work, sources, defines, options.threads, os.path.join(work, 'build.log'))
    say(f'{len(cone)} cells in the shift path, {len(used)} cell types, {cycles} cycles; simulation '
        + (f'built in {time.time() - build_started:.0f} s' if built else 'unchanged, not rebuilt'))
    if os.path.exists(trace_path):
        os.remove(trace_path)
    run_log = os.path.join(work, 'run.log')
    with open(run_log, 'w') as handle:
        result = subprocess.run([binary, '+verilator+rand+reset+2', f'+verilator+seed+{options.seed}',
                                 f'+pattern={pattern}', f'+trace={trace_path}',
                                 f'+enable_lead={options.enable_lead}'],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=work)

    # the bench's own check of the test controls, which ends the run with an
    # error after the trace is written
    bench_lines = [line.strip() for line in open(run_log) if line.startswith('scan_tb: protocol')]
    summary = [line for line in bench_lines if line.startswith('scan_tb: protocol: ')]
    protocol_faults = [line[len('scan_tb: protocol fault: '):] for line in bench_lines
                       if line.startswith('scan_tb: protocol fault: ')]
    if len(summary) != 1:
        raise ScanError(f'the bench did not report its check of the test controls, see {run_log}')
    if result.returncode != 0 and not protocol_faults or not os.path.exists(trace_path):
        raise ScanError(f'the simulation failed, see {run_log}')
    say(f'protocol: {"FAIL" if protocol_faults else "PASS"}, {summary[0][len("scan_tb: protocol: "):]}')
    for fault in protocol_faults[:10]:
        say(f'protocol fault: {fault}')
    faults += [f'protocol: {fault}' for fault in protocol_faults]
    outputs = [0] * chain_count
    rows = open(trace_path).read().split()
    if len(rows) != cycles:
        raise ScanError(f'the simulation wrote {len(rows)} of {cycles} cycles')
    for cycle, row in enumerate(rows):
        for chain in range(chain_count):
            if row[chain_count - 1 - chain] == '1':
                outputs[chain] |= 1 << cycle
            elif row[chain_count - 1 - chain] != '0':
                raise ScanError(f'scan_out[{chain}] is {row[chain_count - 1 - chain]} in cycle {cycle}')

    # compare
    failed_chains = 0
    searched = 0
    for chain in range(chain_count):
        length, polarity = lengths[chain], polarities[chain]
        expected = 'polarity unknown' if polarity is None else polarity_word(polarity)
        found = find_shift([(chain, streams[chain])], outputs[chain], cycles, options.margin)
        if found is None and searched < 8:
            searched += 1
            others = [(other, streams[other]) for other in range(chain_count) if other != chain]
            found = find_shift(others, outputs[chain], cycles, options.margin)
        if found and found[0] == chain and found[1] == length and found[2] == polarity:
            say(f'chain {chain}: PASS, {length} flip-flops, {expected}')
            continue
        failed_chains += 1
        if found is None:
            tail = outputs[chain] >> length
            if tail == 0:
                seen = 'stuck at 0'
            elif tail == (1 << (cycles - length)) - 1:
                seen = 'stuck at 1'
            else:
                seen = 'no delayed copy of any scan input'
        else:
            source, delay, inversion = found
            seen = f'scan_in[{source}] after {delay} cycles, ' + polarity_word(inversion)
            if source != chain:
                seen += ', from another chain'
            elif delay != length:
                seen += f' ({"short" if delay < length else "long"} by {abs(delay - length)})'
            elif polarity is None:
                seen += ', but the netlist does not follow the chain file'
            else:
                seen += ' (wrongly inverted)'
        say(f'chain {chain}: FAIL, expected {length} flip-flops, {expected}; scan_out[{chain}] shows {seen}')

    # chain faults already fail their chain, the protocol check counts once
    # and the other faults count on their own
    other_faults = [fault for fault in faults if not fault.startswith(('chain ', 'protocol: '))]
    say(f'{options.level}: {time.time() - started:.0f} s, '
        + ('PASS' if not failed_chains and not faults else 'FAIL'))
    say(f'{options.level}: {chain_count - failed_chains + (not protocol_faults)} passed, '
        f'{failed_chains + len(other_faults) + bool(protocol_faults)} failed')
    report = 'report.txt' if options.enable_lead == 4 else f'report_enable_lead_{options.enable_lead}.txt'
    with open(os.path.join(work, report), 'w') as handle:
        handle.write('\n'.join(log) + '\n')
    return 0 if not failed_chains and not faults else 1


if __name__ == '__main__':
    try:
        sys.exit(main())
    except ScanError as error:
        print(f'scan: FAIL, {error}', file=sys.stderr)
        sys.exit(1)
