"""Flat gate-level netlists and the cell functions of a Liberty file."""

import re


# Liberty cell functions

def _liberty_groups(text, keyword):
    """Yield (name, body) for each group 'keyword (name) { ... }' at any depth."""
    pattern = re.compile(r'\b%s\s*\(([^)]*)\)\s*\{' % keyword)
    for match in pattern.finditer(text):
        depth = 1
        position = match.end()
        while depth:
            brace = text.find('{', position)
            close = text.find('}', position)
            if brace != -1 and brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        yield match.group(1).strip().strip('"'), text[match.end():position - 1]


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.next_state = None
        self.clear = None
        self.preset = None
        self.sequential = False
        self.macro = False


def read_liberty(paths):
    """Read pin directions and functions of every cell in the files."""
    cells = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'\\\n', '', text)
        for cell_name, body in _liberty_groups(text, 'cell'):
            cell = Cell(cell_name)
            for keyword in ('ff', 'latch', 'statetable'):
                for _, group in _liberty_groups(body, keyword):
                    cell.sequential = True
                    found = re.search(r'next_state\s*:\s*"([^"]*)"', group)
                    if found:
                        cell.next_state = found.group(1)
                    found = re.search(r'clear\s*:\s*"([^"]*)"', group)
                    if found:
                        cell.clear = found.group(1)
                    found = re.search(r'preset\s*:\s*"([^"]*)"', group)
                    if found:
                        cell.preset = found.group(1)
            for kind in ('pin', 'bus'):
                for pin_name, pin_body in _liberty_groups(body, kind):
                    direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                    if not direction:
                        continue
                    names = [pin_name]
                    if kind == 'bus':
                        width = re.search(r'bus_type\s*:\s*"?(\w+)"?', pin_body)
                        found = re.search(r'type\s*\(\s*"?%s"?\s*\)\s*\{[^}]*bit_from\s*:\s*(\d+)\s*;[^}]*bit_to\s*:\s*(\d+)' % width.group(1), text)
                        low, high = sorted((int(found.group(1)), int(found.group(2))))
                        names = ['%s[%d]' % (pin_name, bit) for bit in range(low, high + 1)]
                        cell.macro = True
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    for name in names:
                        if direction.group(1) == 'input':
                            if name not in cell.inputs:
                                cell.inputs.append(name)
                        elif direction.group(1) == 'output':
                            cell.outputs[name] = function.group(1) if function and kind == 'pin' else None
            if cell.macro:
                cell.sequential = True
            cells[cell_name] = cell
    return cells


def compile_function(text, pins):
    """Compile a Liberty function into a Python expression over a dict of ints."""
    tokens = re.findall(r'[A-Za-z_][A-Za-z_0-9\[\]]*|[01]|[!&|*+^()\']', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return '(~%s)' % primary()
        if token == '(':
            inner = expression()
            assert take() == ')', text
            result = '(%s)' % inner
        elif token == '0':
            result = '0'
        elif token == '1':
            result = 'M'
        else:
            assert token in pins, (token, text)
            result = 'v[%r]' % token
        while peek() == "'":
            take()
            result = '(~%s)' % result
        return result

    def term():
        result = primary()
        while peek() in ('&', '*') or (peek() not in (None, '|', '+', '^', ')')):
            if peek() in ('&', '*'):
                take()
            result = '%s & %s' % (result, primary())
        return result

    def xor_term():
        result = term()
        while peek() == '^':
            take()
            result = '%s ^ %s' % (result, term())
        return result

    def expression():
        result = xor_term()
        while peek() in ('|', '+'):
            take()
            result = '%s | %s' % (result, xor_term())
        return result

    body = expression()
    assert position == len(tokens), text
    return eval('lambda v, M: (%s) & M' % body)


# Verilog netlists

_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z_0-9$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def _name(token):
    return token[1:] if token.startswith('\\') else token


def read_verilog(path):
    tokens = [token for token in _TOKEN.findall(open(path).read()) if not token.startswith(('/*', '//'))]
    netlist = Netlist()
    position = 0
    ranges = {}

    def expect(value):
        nonlocal position
        assert tokens[position] == value, (tokens[position - 3:position + 3], value)
        position += 1

    def net_expression():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == '{':
            bits = net_expression()
            while tokens[position] == ',':
                position += 1
                bits += net_expression()
            expect('}')
            return bits
        if "'" in token:
            value = int(token.split("'")[1][1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[token.split("'")[1][0].lower()])
            return ['1\'b%d' % value]
        name = _name(token)
        if tokens[position] == '[':
            position += 1
            high = int(tokens[position])
            position += 1
            if tokens[position] == ':':
                low = int(tokens[position + 1])
                position += 2
                expect(']')
                step = -1 if high >= low else 1
                return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
            expect(']')
            return ['%s[%d]' % (name, high)]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token == 'module':
            while tokens[position] != ';':
                position += 1
            position += 1
        elif token in ('input', 'output', 'inout', 'wire'):
            position += 1
            bus = None
            if tokens[position] == '[':
                bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = _name(tokens[position])
                position += 1
                if bus:
                    ranges[name] = bus
                if token != 'wire':
                    bits = [name] if not bus else ['%s[%d]' % (name, bit) for bit in range(min(bus), max(bus) + 1)]
                    for bit in bits:
                        netlist.ports[bit] = token
                if tokens[position] == ',':
                    position += 1
                    continue
                expect(';')
                break
        elif token == 'assign':
            position += 1
            left = net_expression()
            expect('=')
            right = net_expression()
            expect(';')
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif token == 'endmodule':
            position += 1
        else:
            cell = token
            name = _name(tokens[position + 1])
            position += 2
            expect('(')
            pins = {}
            while tokens[position] != ')':
                expect('.')
                pin = tokens[position]
                position += 1
                expect('(')
                if tokens[position] != ')':
                    bits = net_expression()
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        width = len(bits)
                        for index, bit in enumerate(bits):
                            pins['%s[%d]' % (pin, width - 1 - index)] = bit
                expect(')')
                if tokens[position] == ',':
                    position += 1
            expect(')')
            expect(';')
            netlist.instances[name] = (cell, pins)
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            pins[pin] = netlist.net(net)
    return netlist
