# Flat Verilog netlist

import re

CONST0 = "1'b0"
CONST1 = "1'b1"


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ('name', 'cell', 'connections', 'line')

    def __init__(self, name, cell, connections, line):
        self.name = name
        self.cell = cell
        self.connections = connections
        self.line = line


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.port_bits = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def input_bits(self):
        return self.bits_of('input')

    def output_bits(self):
        return self.bits_of('output')

    def bits_of(self, direction):
        bits = []
        for port in self.port_order:
            if self.ports[port] == direction:
                bits.extend(sorted(self.port_bits[port], key=_bit_index))
        return bits


def _bit_index(bit):
    match = re.search(r'\[(\d+)\]$', bit)
    return int(match.group(1)) if match else 0


_TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=\#])
''', re.VERBOSE | re.DOTALL)


def _tokenize(text):
    tokens = []
    lines = []
    line = 1
    position = 0
    length = len(text)
    match_at = _TOKEN.match
    while position < length:
        match = match_at(text, position)
        if not match:
            raise NetlistError(f'line {line}: cannot read {text[position:position + 30]!r}')
        kind = match.lastgroup
        value = match.group()
        if kind == 'escaped':
            tokens.append(('name', value[1:]))
            lines.append(line)
        elif kind in ('name', 'number', 'punct'):
            tokens.append((kind, value))
            lines.append(line)
        else:
            line += value.count('\n')
        position = match.end()
    return tokens, lines


def _literal_bits(text):
    if "'" not in text:
        value = int(text)
        return [CONST1 if value >> j & 1 else CONST0 for j in reversed(range(32))]
    size_text, rest = text.split("'")
    rest = rest.lstrip('sS')
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[rest[0].lower()]
    digits = rest[1:].replace('_', '')
    if any(character in 'xXzZ' for character in digits):
        raise NetlistError(f'unsupported literal {text} (x or z bits)')
    value = int(digits, base)
    size = int(size_text) if size_text else 32
    return [CONST1 if value >> j & 1 else CONST0 for j in reversed(range(size))]


class _Parser:
    def __init__(self, text):
        self.tokens, self.lines = _tokenize(text)
        self.position = 0

    def line(self):
        index = min(self.position, len(self.lines) - 1)
        return self.lines[index] if self.lines else 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self):
        if self.position >= len(self.tokens):
            raise NetlistError('unexpected end of file')
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise NetlistError(f'line {self.line()}: expected {value!r}, found {token[1]!r}')
        return token

    def name(self):
        kind, value = self.take()
        if kind != 'name':
            raise NetlistError(f'line {self.line()}: expected a name, found {value!r}')
        return value

    def number(self):
        kind, value = self.take()
        if kind != 'number' or "'" in value:
            raise NetlistError(f'line {self.line()}: expected an index, found {value!r}')
        return int(value)

    def parse(self):
        modules = {}
        while self.position < len(self.tokens):
            value = self.take()[1]
            if value != 'module':
                raise NetlistError(f'line {self.line()}: expected module, found {value!r}')
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.name())
        if self.peek()[1] == '(':
            self.take()
            while self.peek()[1] != ')':
                value = self.take()[1]
                if value in ('input', 'output', 'inout', 'wire'):
                    raise NetlistError(f'line {self.line()}: ANSI port declarations are not supported')
                if value != ',':
                    module.port_order.append(value)
            self.take()
        self.expect(';')
        while True:
            kind, value = self.peek()
            if value is None:
                raise NetlistError(f'module {module.name}: missing endmodule')
            if value == 'endmodule':
                self.take()
                break
            if value in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1', 'tri'):
                self.declaration(module)
            elif value == 'assign':
                self.take()
                self.assignment(module)
            elif kind == 'name':
                self.instance(module)
            else:
                raise NetlistError(f'line {self.line()}: unexpected {value!r}')
        for port in module.port_order:
            if port not in module.ports:
                raise NetlistError(f'module {module.name}: port {port} has no direction')
            module.port_bits[port] = self.expand(module, port)
        return module

    def declaration(self, module):
        keyword = self.take()[1]
        declared_range = None
        if self.peek()[1] == '[':
            self.take()
            msb = self.number()
            self.expect(':')
            lsb = self.number()
            self.expect(']')
            declared_range = (msb, lsb)
        while True:
            name = self.name()
            if declared_range is not None:
                module.ranges[name] = declared_range
            if keyword in ('input', 'output', 'inout'):
                module.ports[name] = keyword
            value = self.take()[1]
            if value == ';':
                break
            if value != ',':
                raise NetlistError(f'line {self.line()}: unexpected {value!r} in declaration')

    def expand(self, module, name):
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self, module):
        kind, value = self.peek()
        if value == '{':
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == '}':
                    return bits
                if separator != ',':
                    raise NetlistError(f'line {self.line()}: unexpected {separator!r} in concatenation')
        if kind == 'number':
            self.take()
            return _literal_bits(value)
        name = self.name()
        if self.peek()[1] == '[':
            self.take()
            msb = self.number()
            if self.peek()[1] == ':':
                self.take()
                lsb = self.number()
                self.expect(']')
                step = -1 if msb >= lsb else 1
                return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
            self.expect(']')
            return [f'{name}[{msb}]']
        return self.expand(module, name)

    def assignment(self, module):
        left = self.expression(module)
        self.expect('=')
        right = self.expression(module)
        self.expect(';')
        if len(right) < len(left):
            right = [CONST0] * (len(left) - len(right)) + right
        right = right[len(right) - len(left):]
        module.aliases.extend(zip(left, right))

    def instance(self, module):
        line = self.line()
        cell = self.name()
        if self.peek()[1] == '#':
            raise NetlistError(f'line {line}: parameterized instance of {cell} is not supported')
        name = self.name()
        self.expect('(')
        connections = {}
        while self.peek()[1] != ')':
            if self.peek()[1] == ',':
                self.take()
                continue
            self.expect('.')
            pin = self.name()
            self.expect('(')
            if self.peek()[1] == ')':
                bits = []
            else:
                bits = self.expression(module)
            self.expect(')')
            connections[pin] = bits
        self.take()
        self.expect(';')
        module.instances.append(Instance(name, cell, connections, line))


def read_netlist(path, top=None):
    with open(path, encoding='utf-8', errors='replace') as handle:
        text = handle.read()
    try:
        modules = _Parser(text).parse()
    except NetlistError as error:
        raise NetlistError(f'{path}: {error}') from None
    if not modules:
        raise NetlistError(f'{path}: no module found')
    if top is None:
        used = {instance.cell for module in modules.values() for instance in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f'{path}: cannot choose a top module among {sorted(tops)}')
        top = tops[0]
    if top not in modules:
        raise NetlistError(f'{path}: module {top} not found')
    module = modules[top]
    for instance in module.instances:
        if instance.cell in modules and modules[instance.cell].instances:
            raise NetlistError(f'{path}: {top} is not flat (instance {instance.name} of {instance.cell})')
    _resolve_aliases(module)
    return module


def _resolve_aliases(module):
    """Merge nets joined by assign statements, keeping port and constant names."""
    if not module.aliases:
        return
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    port_bits = set()
    for port in module.port_order:
        port_bits.update(module.port_bits[port])

    def rank(net):
        if net in (CONST0, CONST1):
            return 0
        if net in port_bits:
            return 1
        return 2

    for left, right in module.aliases:
        a, b = find(left), find(right)
        if a == b:
            continue
        if {a, b} == {CONST0, CONST1}:
            raise NetlistError(f'assign joins constant 0 and 1 ({left} = {right})')
        if rank(a) == 1 and rank(b) == 1:
            raise NetlistError(f'assign joins ports {a} and {b}; feed-throughs are not supported')
        if rank(b) <= rank(a):
            parent[a] = b
        else:
            parent[b] = a
    for instance in module.instances:
        for pin, bits in instance.connections.items():
            instance.connections[pin] = [find(bit) if bit in parent else bit for bit in bits]
    module.aliases = []
