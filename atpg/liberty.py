# Liberty cell functions

import re


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


_TOKEN = re.compile(r'''
    (?P<space>[ \t\r\f]+|\\\n|\\\r\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
''', re.VERBOSE | re.DOTALL)


def _tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = _TOKEN.match(text, position)
        if not match:
            raise LibertyError(f'line {line}: cannot read {text[position:position + 20]!r}')
        kind = match.lastgroup
        value = match.group()
        if kind == 'string':
            yield 'string', value[1:-1].replace('\\\n', '').replace('\\\r\n', ''), line
        elif kind in ('punct', 'word'):
            yield kind, value, line
        line += value.count('\n')
        position = match.end()


def parse_groups(text):
    tokens = list(_tokens(text))
    root = Group('root', [], 0)
    stack = [root]
    index = 0
    count = len(tokens)

    def value_at(i):
        return tokens[i][1] if i < count else None

    while index < count:
        kind, value, line = tokens[index]
        if kind == 'punct' and value == '}':
            if len(stack) == 1:
                raise LibertyError(f'line {line}: unbalanced brace')
            stack.pop()
            index += 1
            if value_at(index) == ';':
                index += 1
            continue
        if kind == 'punct' and value == ';':
            index += 1
            continue
        if kind not in ('word', 'string'):
            raise LibertyError(f'line {line}: unexpected {value!r}')
        name = value
        following = value_at(index + 1)

        # Read a simple attribute
        if following == ':':
            index += 2
            parts = []
            while index < count and tokens[index][1] not in (';', '}') and tokens[index][0] != 'punct':
                parts.append(tokens[index][1])
                index += 1
            if not parts:
                raise LibertyError(f'line {line}: attribute {name} has no value')
            stack[-1].attributes.setdefault(name, []).append(' '.join(parts))
            continue

        # Read a group or a complex attribute
        if following == '(':
            index += 2
            args = []
            while True:
                if index >= count:
                    raise LibertyError(f'line {line}: unterminated argument list of {name}')
                token_kind, token, _ = tokens[index]
                index += 1
                if token_kind == 'punct' and token == ')':
                    break
                if token_kind == 'punct' and token == ',':
                    continue
                if token_kind == 'punct':
                    raise LibertyError(f'line {line}: unexpected {token!r} in {name}')
                args.append(token)
            if value_at(index) == '{':
                group = Group(name, args, line)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
            continue
        raise LibertyError(f'line {line}: cannot read statement at {name!r}')
    if len(stack) != 1:
        raise LibertyError('unexpected end of file inside a group')
    return root


# Boolean expressions

_EXPR_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]\.]*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")


def _expr_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = _EXPR_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise LibertyError(f'cannot read function {text!r} at {text[position:]!r}')
        position = match.end()
        if match.group('name'):
            tokens.append(('name', match.group('name')))
        elif match.group('const'):
            tokens.append(('const', int(match.group('const'))))
        elif match.group('op'):
            tokens.append(('op', match.group('op')))
    return tokens


def parse_expression(text):
    """Return a tree of ('var', name), ('const', v), ('not', e), ('and'|'or'|'xor', [e...])."""
    tokens = _expr_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def primary():
        kind, value = peek()
        if kind == 'op' and value == '!':
            take()
            return ('not', primary())
        if kind == 'op' and value == '(':
            take()
            inner = disjunction()
            if peek() != ('op', ')'):
                raise LibertyError(f'missing ) in function {text!r}')
            take()
            node = inner
        elif kind == 'name':
            take()
            node = ('var', value)
        elif kind == 'const':
            take()
            node = ('const', value)
        else:
            raise LibertyError(f'unexpected {value!r} in function {text!r}')
        while peek() == ('op', "'"):
            take()
            node = ('not', node)
        return node

    def exclusive():
        terms = [primary()]
        while peek() == ('op', '^'):
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ('xor', terms)

    def starts_operand(token):
        kind, value = token
        return kind in ('name', 'const') or (kind == 'op' and value in ('!', '('))

    def conjunction():
        terms = [exclusive()]
        while True:
            token = peek()
            if token in (('op', '*'), ('op', '&')):
                take()
                terms.append(exclusive())
            elif token[0] is not None and starts_operand(token):
                terms.append(exclusive())
            else:
                break
        return terms[0] if len(terms) == 1 else ('and', terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in (('op', '+'), ('op', '|')):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ('or', terms)

    tree = disjunction()
    if position != len(tokens):
        raise LibertyError(f'trailing text in function {text!r}')
    return tree


def expression_variables(tree, found=None):
    found = [] if found is None else found
    kind = tree[0]
    if kind == 'var':
        if tree[1] not in found:
            found.append(tree[1])
    elif kind == 'not':
        expression_variables(tree[1], found)
    elif kind in ('and', 'or', 'xor'):
        for term in tree[1]:
            expression_variables(term, found)
    return found


def variable_masks(count):
    size = 1 << count
    masks = []
    for j in range(count):
        mask = 0
        for minterm in range(size):
            if minterm >> j & 1:
                mask |= 1 << minterm
        masks.append(mask)
    return masks, (1 << size) - 1


def truth_table(tree, variables):
    """Bit m of the result is the value for minterm m, variable j being bit j of m."""
    masks, full = variable_masks(len(variables))
    values = dict(zip(variables, masks))

    def evaluate(node):
        kind = node[0]
        if kind == 'var':
            if node[1] not in values:
                raise LibertyError(f'function uses unknown pin {node[1]}')
            return values[node[1]]
        if kind == 'const':
            return full if node[1] else 0
        if kind == 'not':
            return full & ~evaluate(node[1])
        results = [evaluate(term) for term in node[1]]
        result = results[0]
        for other in results[1:]:
            if kind == 'and':
                result &= other
            elif kind == 'or':
                result |= other
            else:
                result ^= other
        return result

    return evaluate(tree)


# Cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.direction = {}
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.tables = {}
        self.kind = 'none'
        self.tie_value = None
        self.flop = None
        self.clock_gate = None

    def __repr__(self):
        return f'Cell({self.name}, {self.kind})'


class Flop:
    def __init__(self):
        self.state = None
        self.state_inverted = None
        self.clock = None
        self.next_state = None
        self.next_state_inputs = []
        self.next_state_table = 0
        self.clear = None
        self.preset = None
        self.outputs = {}


class ClockGate:
    def __init__(self):
        self.clock = None
        self.output = None
        self.enable_inputs = []
        self.enable_table = 0


def _decode_level(text):
    return {'L': 0, 'H': 1}.get(text)


def _read_statetable(cell, group):
    if len(group.args) != 2:
        raise LibertyError(f'{cell.name}: statetable needs two argument lists')
    columns = group.args[0].split()
    states = group.args[1].split()
    rows_text = group.attributes.get('table', [''])[0]
    rows = [row.strip() for row in rows_text.split(',') if row.strip()]
    gate = ClockGate()
    for pin, text in cell.functions.items():
        tree = parse_expression(text)
        used = expression_variables(tree)
        if len(states) != 1 or states[0] not in used:
            continue
        others = [name for name in used if name != states[0]]
        if len(others) != 1 or tree[0] != 'and' or len(tree[1]) != 2:
            raise LibertyError(f'{cell.name}: unsupported state function {text!r}')
        gate.output = pin
        gate.clock = others[0]
    if gate.clock is None:
        raise LibertyError(f'{cell.name}: statetable without a clock-gate output')

    # Derive the latch enable from the rows open while the clock is low
    gate.enable_inputs = [name for name in columns if name != gate.clock]
    clock_column = columns.index(gate.clock)
    enable = 0
    for row in rows:
        fields = [field.strip() for field in row.split(':')]
        if len(fields) != 3:
            raise LibertyError(f'{cell.name}: cannot read statetable row {row!r}')
        levels = fields[0].split()
        if len(levels) != len(columns):
            raise LibertyError(f'{cell.name}: statetable row {row!r} has the wrong width')
        if levels[clock_column] == 'H':
            if fields[2] != 'N':
                raise LibertyError(f'{cell.name}: latch is not closed while {gate.clock} is high')
            continue
        result = _decode_level(fields[2])
        if result is None:
            raise LibertyError(f'{cell.name}: unsupported statetable output {fields[2]!r}')
        conditions = [level for j, level in enumerate(levels) if j != clock_column]
        for minterm in range(1 << len(conditions)):
            if all(level == '-' or _decode_level(level) == (minterm >> j & 1)
                   for j, level in enumerate(conditions)):
                if result:
                    enable |= 1 << minterm
    gate.enable_table = enable
    cell.clock_gate = gate
    cell.kind = 'clock_gate'


def _read_cell(group):
    cell = Cell(group.args[0])
    internal = set()
    three_state = False
    for pin_group in group.find('pin'):
        direction = pin_group.attributes.get('direction', [''])[0]
        for name in pin_group.args:
            if direction == 'internal':
                internal.add(name)
                continue
            cell.pins.append(name)
            cell.direction[name] = direction
            if direction == 'input':
                cell.inputs.append(name)
            elif direction in ('output', 'inout'):
                cell.outputs.append(name)
            function = pin_group.attributes.get('function') or pin_group.attributes.get('state_function')
            if function:
                cell.functions[name] = function[0]
            if pin_group.attributes.get('three_state'):
                three_state = True
    if group.find('bus'):
        cell.kind = 'macro'
        return cell

    flops = group.find('ff')
    latches = group.find('latch')
    statetables = group.find('statetable')
    if statetables:
        _read_statetable(cell, statetables[0])
        return cell
    if latches:
        cell.kind = 'latch'
        return cell
    if flops:
        ff = flops[0]
        flop = Flop()
        flop.state = ff.args[0]
        flop.state_inverted = ff.args[1] if len(ff.args) > 1 else None
        for attribute in ('clocked_on', 'next_state', 'clear', 'preset'):
            if attribute not in ff.attributes:
                continue
            text = ff.attributes[attribute][0]
            if attribute == 'clocked_on':
                flop.clock = text
            elif attribute == 'next_state':
                flop.next_state = text
            elif attribute == 'clear':
                flop.clear = text
            else:
                flop.preset = text
        if flop.clock is None or flop.next_state is None:
            raise LibertyError(f'{cell.name}: ff group without clocked_on or next_state')
        clock_tree = parse_expression(flop.clock)
        if clock_tree[0] != 'var':
            raise LibertyError(f'{cell.name}: only a plain rising-edge clock pin is supported')
        flop.clock = clock_tree[1]
        tree = parse_expression(flop.next_state)
        flop.next_state_inputs = [pin for pin in cell.inputs if pin in expression_variables(tree)]
        flop.next_state_table = truth_table(tree, flop.next_state_inputs)
        for pin, text in cell.functions.items():
            output_tree = parse_expression(text)
            if output_tree == ('var', flop.state):
                flop.outputs[pin] = 0
            elif flop.state_inverted and output_tree == ('var', flop.state_inverted):
                flop.outputs[pin] = 1
            else:
                raise LibertyError(f'{cell.name}: unsupported flop output function {text!r}')
        cell.flop = flop
        cell.kind = 'flop'
        return cell

    if not cell.functions:
        return cell
    if three_state:
        cell.kind = 'tristate'
        return cell
    for pin, text in cell.functions.items():
        cell.tables[pin] = truth_table(parse_expression(text), cell.inputs)
    if not cell.inputs and len(cell.functions) == 1:
        cell.kind = 'tie'
        cell.tie_value = next(iter(cell.tables.values())) & 1
    else:
        cell.kind = 'logic'
    return cell


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path, encoding='utf-8', errors='replace') as handle:
            text = handle.read()
        try:
            root = parse_groups(text)
        except LibertyError as error:
            raise LibertyError(f'{path}: {error}') from None
        for library in root.find('library'):
            for group in library.find('cell'):
                try:
                    cell = _read_cell(group)
                except LibertyError as error:
                    raise LibertyError(f'{path}: cell {group.args[0]}: {error}') from None
                cells[cell.name] = cell
    if not cells:
        raise LibertyError(f'no cells found in {", ".join(paths)}')
    return cells
