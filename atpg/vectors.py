# Tester vectors from the STIL patterns

import argparse
import multiprocessing
import os
import re
import sys

LABEL_PATTERN = re.compile(r"pattern_(\d+)$")
LAST_LABEL = "unload_last"

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+)
  | (?P<newline>\n)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<annotation>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expression>'[^']*')
  | (?P<punctuation>[{};=:])
  | (?P<word>[A-Za-z0-9_#%./\-\[\]]+)
""", re.VERBOSE | re.DOTALL)

TIME = re.compile(r"\s*(\d+(?:\.\d+)?)\s*(ns|ps)\s*$")
EVENTS_DRIVE = {"D": "0", "U": "1"}
EVENTS_COMPARE = {"L": "0", "H": "1", "X": None}


class StilError(Exception):
    pass


class Token:
    __slots__ = ("kind", "text", "line")

    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line


# Split the file into tokens
def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError(f"{path}:{line}: cannot read '{text[position:position + 30].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind in ("word", "string", "expression", "punctuation", "annotation"):
            tokens.append(Token(kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Statement:
    __slots__ = ("kind", "name", "label", "body", "count", "assigns", "line")

    def __init__(self, kind, line, name=None, label=None, body=None, count=None, assigns=None):
        self.kind = kind
        self.line = line
        self.name = name
        self.label = label
        self.body = body
        self.count = count
        self.assigns = assigns


class WaveformTable:
    def __init__(self, name):
        self.name = name
        self.period = None
        self.waveforms = {}


class Stil:
    def __init__(self):
        self.signals = []
        self.directions = {}
        self.groups = {}
        self.tables = {}
        self.chains = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.burst = None
        self.scan_ins = set()
        self.scan_outs = set()


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0
        self.stil = Stil()

    def error(self, message, token=None):
        token = token or self.peek()
        line = token.line if token else (self.tokens[-1].line if self.tokens else 0)
        raise StilError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, kind=None, text=None):
        token = self.peek()
        if token is None:
            self.error("unexpected end of file")
        if (kind and token.kind != kind) or (text and token.text != text):
            self.error(f"'{token.text[:40]}' where {text or kind} was due", token)
        self.position += 1
        return token

    def take_name(self):
        token = self.peek()
        if token is not None and token.kind == "word":
            self.position += 1
            return token.text
        return self.take("string").text[1:-1]

    def at(self, text):
        token = self.peek()
        if token is None:
            self.error("unexpected end of file")
        return token.kind in ("punctuation", "word") and token.text == text

    def skip_annotations(self):
        while self.peek() is not None and self.peek().kind == "annotation":
            self.position += 1

    def optional_name(self):
        if self.peek() is not None and self.peek().kind == "string":
            return self.take_name()
        return None

    def parse(self):
        self.take("word", "STIL")
        version = self.take("word").text
        if version not in ("1.0",):
            self.error(f"STIL version {version} is not read here")
        self.take("punctuation", ";")
        blocks = {
            "Header": self.parse_header,
            "Signals": self.parse_signals,
            "SignalGroups": self.parse_signal_groups,
            "Timing": self.parse_timing,
            "ScanStructures": self.parse_scan_structures,
            "PatternBurst": self.parse_burst,
            "PatternExec": self.parse_exec,
            "Procedures": lambda: self.parse_definitions(self.stil.procedures),
            "MacroDefs": lambda: self.parse_definitions(self.stil.macros),
            "Pattern": self.parse_pattern,
        }
        while self.peek() is not None:
            self.skip_annotations()
            if self.peek() is None:
                break
            token = self.take("word")
            if token.text not in blocks:
                self.error(f"block '{token.text}' is not read here", token)
            blocks[token.text]()
        return self.stil

    def parse_header(self):
        self.take("punctuation", "{")
        while not self.at("}"):
            self.skip_annotations()
            if self.at("}"):
                break
            keyword = self.take("word")
            if keyword.text in ("Title", "Date", "Source"):
                self.take("string")
                self.take("punctuation", ";")
            elif keyword.text == "History":
                self.take("punctuation", "{")
                self.skip_annotations()
                self.take("punctuation", "}")
            else:
                self.error(f"header entry '{keyword.text}' is not read here", keyword)
        self.take("punctuation", "}")

    def parse_signals(self):
        self.take("punctuation", "{")
        while not self.at("}"):
            self.skip_annotations()
            if self.at("}"):
                break
            name = self.take_name()
            direction = self.take("word")
            if direction.text not in ("In", "Out"):
                self.error(f"signal direction '{direction.text}' is not read here", direction)
            if name in self.stil.directions:
                self.error(f"signal {name} declared twice")
            self.stil.signals.append(name)
            self.stil.directions[name] = direction.text
            if self.at("{"):
                self.take("punctuation", "{")
                while not self.at("}"):
                    attribute = self.take("word")
                    if attribute.text == "ScanIn":
                        self.stil.scan_ins.add(name)
                    elif attribute.text == "ScanOut":
                        self.stil.scan_outs.add(name)
                    else:
                        self.error(f"signal attribute '{attribute.text}' is not read here", attribute)
                    self.take("punctuation", ";")
                self.take("punctuation", "}")
            else:
                self.take("punctuation", ";")
        self.take("punctuation", "}")

    def signal_list(self, expression, token):
        members = []
        for part in expression.strip("'").split("+"):
            part = part.strip()
            name = part[1:-1] if part.startswith('"') and part.endswith('"') else part
            if name in self.stil.groups:
                members.extend(self.stil.groups[name])
            elif name in self.stil.directions:
                members.append(name)
            else:
                self.error(f"'{name}' is neither a signal nor a group", token)
        return members

    def parse_signal_groups(self):
        self.optional_name()
        self.take("punctuation", "{")
        while not self.at("}"):
            self.skip_annotations()
            if self.at("}"):
                break
            name = self.take_name()
            self.take("punctuation", "=")
            expression = self.take("expression")
            self.take("punctuation", ";")
            if name in self.stil.groups or name in self.stil.directions:
                self.error(f"group {name} declared twice", expression)
            self.stil.groups[name] = self.signal_list(expression.text, expression)
        self.take("punctuation", "}")

    def parse_time(self, token):
        match = TIME.match(token.text.strip("'"))
        if not match:
            self.error(f"time {token.text} is not read here", token)
        value = float(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
        if value != int(value):
            self.error(f"time {token.text} is not a whole picosecond", token)
        return int(value)

    def parse_timing(self):
        self.optional_name()
        self.take("punctuation", "{")
        while not self.at("}"):
            self.skip_annotations()
            if self.at("}"):
                break
            self.take("word", "WaveformTable")
            table = WaveformTable(self.take_name())
            self.take("punctuation", "{")
            while not self.at("}"):
                self.skip_annotations()
                keyword = self.take("word")
                if keyword.text == "Period":
                    table.period = self.parse_time(self.take("expression"))
                    self.take("punctuation", ";")
                elif keyword.text == "Waveforms":
                    self.parse_waveforms(table)
                else:
                    self.error(f"timing entry '{keyword.text}' is not read here", keyword)
            self.take("punctuation", "}")
            if table.period is None or table.period <= 0:
                self.error(f"waveform table {table.name} has no period")
            self.stil.tables[table.name] = table
        self.take("punctuation", "}")

    def parse_waveforms(self, table):
        self.take("punctuation", "{")
        while not self.at("}"):
            self.skip_annotations()
            if self.at("}"):
                break
            reference = self.peek()
            name = self.take_name()
            signals = self.signal_list(f'"{name}"', reference)
            self.take("punctuation", "{")
            while not self.at("}"):
                characters = self.take("word")
                definitions = [[] for _ in characters.text]
                self.take("punctuation", "{")
                while not self.at("}"):
                    time = self.parse_time(self.take("expression"))
                    events = self.take("word")
                    self.take("punctuation", ";")
                    if time >= table.period:
                        self.error(f"event at {time} ps beyond the period of {table.name}", events)
                    choices = events.text.split("/")
                    if len(choices) == 1:
                        choices = choices * len(characters.text)
                    if len(choices) != len(characters.text):
                        self.error(f"{len(choices)} events for {len(characters.text)} waveform characters", events)
                    for index, event in enumerate(choices):
                        if event not in EVENTS_DRIVE and event not in EVENTS_COMPARE:
                            self.error(f"event '{event}' is not read here", events)
                        definitions[index].append((time, event))
                self.take("punctuation", "}")
                for signal in signals:
                    entry = table.waveforms.setdefault(signal, {})
                    for index, character in enumerate(characters.text):
                        entry[character] = sorted(definitions[index])
            self.take("punctuation", "}")
        self.take("punctuation", "}")

    def parse_scan_structures(self):
        self.optional_name()
        self.take("punctuation", "{")
        while not self.at("}"):
            self.skip_annotations()
            if self.at("}"):
                break
            self.take("word", "ScanChain")
            name = self.take_name()
            chain = {"cells": []}
            self.take("punctuation", "{")
            while not self.at("}"):
                self.skip_annotations()
                if self.at("}"):
                    break
                keyword = self.take("word")
                if keyword.text == "ScanLength":
                    chain["length"] = int(self.take("word").text)
                elif keyword.text in ("ScanIn", "ScanOut", "ScanMasterClock"):
                    chain[keyword.text] = self.take_name()
                elif keyword.text == "ScanInversion":
                    chain["inversion"] = self.take("word").text
                elif keyword.text == "ScanCells":
                    while not self.at(";"):
                        chain["cells"].append(self.take("string").text[1:-1])
                else:
                    self.error(f"scan chain entry '{keyword.text}' is not read here", keyword)
                self.take("punctuation", ";")
            self.take("punctuation", "}")
            if chain.get("length") != len(chain["cells"]):
                self.error(f"scan chain {name} has length {chain.get('length')} and {len(chain['cells'])} cells")
            if chain.get("inversion", "0") != "0":
                self.error(f"scan chain {name} is inverted, which is not read here")
            self.stil.chains[name] = chain
        self.take("punctuation", "}")

    def parse_burst(self):
        name = self.take_name()
        self.take("punctuation", "{")
        self.take("word", "PatList")
        self.take("punctuation", "{")
        patterns = []
        while not self.at("}"):
            patterns.append(self.take_name())
            self.take("punctuation", ";")
        self.take("punctuation", "}")
        self.take("punctuation", "}")
        self.stil.burst = (name, patterns)

    def parse_exec(self):
        self.optional_name()
        self.take("punctuation", "{")
        while not self.at("}"):
            keyword = self.take("word")
            if keyword.text not in ("Timing", "PatternBurst"):
                self.error(f"pattern exec entry '{keyword.text}' is not read here", keyword)
            self.take_name()
            self.take("punctuation", ";")
        self.take("punctuation", "}")

    def parse_definitions(self, target):
        self.take("punctuation", "{")
        while not self.at("}"):
            self.skip_annotations()
            if self.at("}"):
                break
            name = self.take_name()
            target[name] = self.parse_block()
        self.take("punctuation", "}")

    def parse_pattern(self):
        name = self.take_name()
        self.stil.patterns[name] = self.parse_block()

    def parse_block(self):
        self.take("punctuation", "{")
        statements = []
        while not self.at("}"):
            self.skip_annotations()
            if self.at("}"):
                break
            statements.append(self.parse_statement())
        self.take("punctuation", "}")
        return statements

    def parse_assigns(self):
        self.take("punctuation", "{")
        assigns = []
        while not self.at("}"):
            reference = self.peek()
            name = self.take_name()
            if name not in self.stil.groups and name not in self.stil.directions:
                self.error(f"'{name}' is neither a signal nor a group", reference)
            self.take("punctuation", "=")
            data = []
            while not self.at(";"):
                data.append(self.take("word").text)
            self.take("punctuation", ";")
            assigns.append((name, "".join(data), reference.line))
        self.take("punctuation", "}")
        return assigns

    def parse_statement(self):
        label = None
        if self.peek().kind == "string" and self.peek(1) is not None and self.peek(1).text == ":":
            label = self.take_name()
            self.take("punctuation", ":")
        keyword = self.take("word")
        line = keyword.line
        if keyword.text in ("W", "WaveformTable"):
            name = self.take_name()
            self.take("punctuation", ";")
            return Statement("W", line, name=name, label=label)
        if keyword.text in ("V", "Vector", "C", "Condition"):
            return Statement(keyword.text[0], line, label=label, assigns=self.parse_assigns())
        if keyword.text == "Shift":
            return Statement("Shift", line, label=label, body=self.parse_block())
        if keyword.text == "Loop":
            count = self.take("word")
            if not count.text.isdigit():
                self.error(f"loop count '{count.text}' is not a number", count)
            return Statement("Loop", line, label=label, count=int(count.text), body=self.parse_block())
        if keyword.text in ("Call", "Macro"):
            name = self.take_name()
            if self.at(";"):
                self.take("punctuation", ";")
                assigns = []
            else:
                assigns = self.parse_assigns()
            return Statement(keyword.text, line, name=name, label=label, assigns=assigns)
        self.error(f"statement '{keyword.text}' is not read here", keyword)


# Check what the expansion relies on
def check(stil, path):
    if not stil.tables:
        raise StilError(f"{path}: no waveform tables")
    if stil.burst is None or len(stil.burst[1]) != 1 or stil.burst[1][0] not in stil.patterns:
        raise StilError(f"{path}: the pattern burst must list the one pattern block")
    clocks = {chain.get("ScanMasterClock") for chain in stil.chains.values()}
    if len(clocks) != 1 or None in clocks:
        raise StilError(f"{path}: the scan chains must share one master clock, not {sorted(map(str, clocks))}")
    clock = clocks.pop()
    inputs = [signal for signal in stil.signals if stil.directions[signal] == "In"]
    if not inputs or inputs[0] != clock:
        raise StilError(f"{path}: the first input signal must be the scan clock {clock}")
    for chain in stil.chains.values():
        if chain.get("ScanIn") not in stil.scan_ins or chain.get("ScanOut") not in stil.scan_outs:
            raise StilError(f"{path}: scan chain ports {chain.get('ScanIn')} {chain.get('ScanOut')} are not scan signals")
    return clock


class Expander:
    def __init__(self, stil, clock, path):
        self.stil = stil
        self.clock = clock
        self.path = path
        self.index = {signal: number for number, signal in enumerate(stil.signals)}
        self.inputs = [signal for signal in stil.signals if stil.directions[signal] == "In"]
        self.outputs = [signal for signal in stil.signals if stil.directions[signal] == "Out"]
        self.input_index = [self.index[signal] for signal in self.inputs]
        self.output_index = [self.index[signal] for signal in self.outputs]
        self.compiled = {}
        self.lines = {}
        self.reset()

    def reset(self):
        self.state = [None] * len(self.stil.signals)
        self.table = None
        self.tag = -1
        self.cycles = 0
        self.captures = 0
        self.handle = None

    def members(self, name):
        return self.stil.groups[name] if name in self.stil.groups else [name]

    def compile_assigns(self, assigns):
        key = id(assigns)
        if key not in self.compiled:
            operations = []
            for name, data, line in assigns:
                signals = self.members(name)
                if len(data) != len(signals):
                    raise StilError(f"{self.path}:{line}: {len(data)} characters for the {len(signals)} signals of {name}")
                for signal, character in zip(signals, data):
                    operations.append((self.index[signal], character, name, signal, line))
            self.compiled[key] = (assigns, operations)
        return self.compiled[key][1]

    def apply(self, assigns, parameters, cursor):
        state = self.state
        for index, character, name, signal, line in self.compile_assigns(assigns):
            if character == "#":
                key = name if name in parameters else signal
                if key not in parameters:
                    raise StilError(f"{self.path}:{line}: no data passed for {signal}")
                position = cursor[key]
                data = parameters[key]
                if position >= len(data):
                    raise StilError(f"{self.path}:{line}: the data of {key} ran out")
                state[index] = data[position]
                cursor[key] = position + 1
            else:
                state[index] = character

    # Translate one cycle to a vector line
    def vector_line(self):
        table = self.stil.tables[self.table]
        inputs = []
        rise = fall = -1
        for signal, index in zip(self.inputs, self.input_index):
            events = self.waveform(table, signal, self.state[index])
            drives = [event for event in events if event[1] in EVENTS_DRIVE]
            if len(drives) != len(events):
                raise StilError(f"compare event on input {signal} in table {table.name}")
            if signal == self.clock:
                rises = [time for time, event in drives if event == "U"]
                if not rises:
                    if drives != [(0, "D")]:
                        raise StilError(f"clock {signal} held other than low in table {table.name}")
                    inputs.append("0")
                    continue
                if drives[0] != (0, "D") or len(rises) != 1 or len(drives) > 3:
                    raise StilError(f"clock {signal} waveform {drives} is not one pulse")
                rise = rises[0]
                falls = [time for time, event in drives if event == "D" and time > rise]
                fall = falls[0] if falls else table.period
                inputs.append("P")
            else:
                if len(drives) != 1 or drives[0][0] != 0:
                    raise StilError(f"input {signal} changes other than at 0 ns in table {table.name}")
                inputs.append(EVENTS_DRIVE[drives[0][1]])
        expects = []
        strobe = -1
        for signal, index in zip(self.outputs, self.output_index):
            events = self.waveform(table, signal, self.state[index])
            compared = [(time, event) for time, event in events if event in ("L", "H")]
            if any(event in EVENTS_DRIVE for _, event in events) or len(compared) > 1:
                raise StilError(f"output {signal} waveform {events} is not one strobe")
            if compared:
                if strobe not in (-1, compared[0][0]):
                    raise StilError(f"strobes at {strobe} and {compared[0][0]} ps in one cycle")
                strobe = compared[0][0]
                expects.append(EVENTS_COMPARE[compared[0][1]])
            else:
                expects.append("X")
        return f"{table.period} {rise} {fall} {strobe} {''.join(inputs)} {''.join(expects)}\n"

    def waveform(self, table, signal, character):
        if character is None:
            raise StilError(f"{signal} has no value in a cycle of table {table.name}")
        try:
            return table.waveforms[signal][character]
        except KeyError:
            raise StilError(f"table {table.name} has no waveform '{character}' for {signal}") from None

    def emit(self):
        if self.table is None:
            raise StilError("a vector comes before any waveform table")
        try:
            key = (self.table, "".join(self.state))
        except TypeError:
            missing = [signal for signal, value in zip(self.stil.signals, self.state) if value is None]
            raise StilError(f"{', '.join(missing)} without a value in a cycle") from None
        line = self.lines.get(key)
        if line is None:
            line = self.vector_line()
            self.lines[key] = line
        self.handle.write(f"V {self.tag} {line}")
        self.cycles += 1

    def run_block(self, statements, parameters, cursor):
        for statement in statements:
            kind = statement.kind
            if kind == "V":
                self.apply(statement.assigns, parameters, cursor)
                self.emit()
            elif kind == "C":
                self.apply(statement.assigns, parameters, cursor)
            elif kind == "W":
                if statement.name not in self.stil.tables:
                    raise StilError(f"{self.path}:{statement.line}: no waveform table {statement.name}")
                self.table = statement.name
            elif kind == "Loop":
                for _ in range(statement.count):
                    self.run_block(statement.body, parameters, cursor)
            elif kind == "Shift":
                self.run_shift(statement, parameters, cursor)
            elif kind in ("Call", "Macro"):
                self.call(statement)
            else:
                raise StilError(f"{self.path}:{statement.line}: {kind} is not expanded here")

    # Repeat the Shift block until its scan data is used up
    def run_shift(self, statement, parameters, cursor):
        per_pass = {}
        for inner in statement.body:
            if inner.kind not in ("V", "C"):
                raise StilError(f"{self.path}:{inner.line}: only vectors are expanded inside Shift")
            for _, character, name, signal, _ in self.compile_assigns(inner.assigns):
                if character == "#":
                    key = name if name in parameters else signal
                    per_pass[key] = per_pass.get(key, 0) + 1
        if not per_pass:
            raise StilError(f"{self.path}:{statement.line}: Shift without scan data")
        passes = set()
        for key, count in per_pass.items():
            remaining = len(parameters.get(key, "")) - cursor.get(key, 0)
            if remaining <= 0 or remaining % count:
                raise StilError(f"{self.path}:{statement.line}: {remaining} bits of {key} for {count} per Shift pass")
            passes.add(remaining // count)
        if len(passes) != 1:
            raise StilError(f"{self.path}:{statement.line}: scan data of unequal lengths {sorted(passes)}")
        for _ in range(passes.pop()):
            self.run_block(statement.body, parameters, cursor)

    def call(self, statement, override=None):
        definitions = self.stil.procedures if statement.kind == "Call" else self.stil.macros
        if statement.name not in definitions:
            raise StilError(f"{self.path}:{statement.line}: no {statement.kind.lower()} named {statement.name}")
        parameters = {}
        for name, data, line in statement.assigns:
            parameters[name] = data
        if override:
            parameters.update(override)
        cursor = {name: 0 for name in parameters}
        saved_table = self.table
        self.run_block(definitions[statement.name], parameters, cursor)
        for name, data in parameters.items():
            if cursor[name] != len(data):
                raise StilError(f"{self.path}:{statement.line}: {len(data) - cursor[name]} bits of {name} left unused")
        if statement.kind == "Call":
            self.table = saved_table


class Unit:
    def __init__(self, number, load):
        self.number = number
        self.load = load
        self.rest = []


# Split the pattern block into patterns
def split_patterns(stil, path):
    block = stil.patterns[stil.burst[1][0]]
    head = []
    units = []
    tail = None
    for statement in block:
        match = LABEL_PATTERN.match(statement.label or "")
        if match:
            if statement.kind != "Call" or tail is not None:
                raise StilError(f"{path}:{statement.line}: pattern label on other than a load call")
            if int(match.group(1)) != len(units):
                raise StilError(f"{path}:{statement.line}: pattern {match.group(1)} where {len(units)} was due")
            units.append(Unit(len(units), statement))
        elif statement.label == LAST_LABEL:
            if statement.kind != "Call" or not units or tail is not None:
                raise StilError(f"{path}:{statement.line}: misplaced {LAST_LABEL}")
            tail = statement
        elif tail is not None:
            raise StilError(f"{path}:{statement.line}: statement after {LAST_LABEL}")
        elif units:
            units[-1].rest.append(statement)
        else:
            head.append(statement)
    if not units or tail is None:
        raise StilError(f"{path}: no labelled patterns or no {LAST_LABEL} call")
    for unit in units:
        if any(statement.kind != "Call" for statement in unit.rest):
            raise StilError(f"{path}:{unit.load.line}: pattern {unit.number} holds other than procedure calls")
    return head, units, tail


# Choose the chunk boundaries
# A chunk restarts from test_setup, so it may only begin at a pattern whose load calls the same procedure as the first pattern's, which keeps every call as written.
def plan_chunks(units, first, last, count):
    starts = [unit.number for unit in units if unit.load.name == units[0].load.name]
    widened = max(start for start in starts if start <= first)
    candidates = [start for start in starts if widened < start <= last]
    boundaries = [widened]
    total = last - widened + 1
    for index in range(1, count):
        target = widened + round(index * total / count)
        choices = [start for start in candidates if start > boundaries[-1]]
        if not choices:
            break
        best = min(choices, key=lambda start: (abs(start - target), start))
        if best not in boundaries:
            boundaries.append(best)
    boundaries = sorted(set(boundaries))
    return [(start, (boundaries[index + 1] - 1) if index + 1 < len(boundaries) else last)
            for index, start in enumerate(boundaries)]


def write_chunk(job):
    stil, clock, path, head, units, tail, number, first, last, out_path = job
    expander = Expander(stil, clock, path)
    blank_unload = {signal: None for signal in stil.scan_outs}
    zero_load = {signal: None for signal in stil.scan_ins}
    with open(out_path + ".partial", "w") as handle:
        expander.handle = handle
        handle.write(f"# Vectors of patterns {first} to {last}, expanded from {os.path.basename(path)}\n")
        handle.write(f"# chunk {number}: test_setup, then each load unloads the pattern before it; "
                     "the first load unloads nothing and the last loads zeros\n")
        handle.write("I " + " ".join(expander.inputs) + "\n")
        handle.write("O " + " ".join(expander.outputs) + "\n")
        expander.run_block(head, {}, {})
        for unit in units[first:last + 1]:
            override = None
            if unit.number == first:
                override = {signal: "X" * data_length(unit.load, signal) for signal in blank_unload}
            expander.tag = unit.number - 1 if unit.number > first else -1
            expander.call(unit.load, override)
            expander.tag = unit.number
            for statement in unit.rest:
                expander.call(statement)
        closing = units[last + 1].load if last + 1 < len(units) else tail
        expander.tag = last
        expander.call(closing, {signal: "0" * data_length(closing, signal) for signal in zero_load})
    os.replace(out_path + ".partial", out_path)
    return number, first, last, expander.cycles


def data_length(statement, signal):
    for name, data, line in statement.assigns:
        if name == signal:
            return len(data)
    raise StilError(f"call at line {statement.line} passes no data for {signal}")


# Expand a whole STIL file into one vectors file
def expand_file(stil_path, out_path):
    with open(stil_path) as handle:
        text = handle.read()
    stil = Parser(tokenize(text, stil_path), stil_path).parse()
    clock = check(stil, stil_path)
    head, units, tail = split_patterns(stil, stil_path)
    job = (stil, clock, stil_path, head, units, tail, 0, 0, len(units) - 1, out_path)
    return write_chunk(job)[3]


def main():
    parser = argparse.ArgumentParser(description="Expand the STIL patterns into tester vectors")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chunks", type=int, default=1)
    parser.add_argument("--patterns", help="FIRST:LAST")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    try:
        print(f"vectors: reading {options.stil}")
        with open(options.stil) as handle:
            text = handle.read()
        stil = Parser(tokenize(text, options.stil), options.stil).parse()
        clock = check(stil, options.stil)
        head, units, tail = split_patterns(stil, options.stil)
        print(f"vectors: {len(stil.signals)} signals, {len(stil.chains)} scan chains, {len(units)} patterns")

        first, last = 0, len(units) - 1
        if options.patterns:
            fields = options.patterns.split(":")
            if len(fields) != 2 or not all(field.isdigit() for field in fields):
                raise StilError(f"--patterns {options.patterns} is not FIRST:LAST")
            first, last = int(fields[0]), int(fields[1])
            if not 0 <= first <= last < len(units):
                raise StilError(f"--patterns {options.patterns} outside 0:{len(units) - 1}")
        if options.chunks < 1:
            raise StilError("--chunks must be at least 1")
        chunks = plan_chunks(units, first, last, options.chunks)
        if chunks[0][0] != first:
            print(f"vectors: the first chunk starts at pattern {chunks[0][0]}, the nearest to {first} that follows test_setup's stagger phase")
        if len(chunks) < options.chunks:
            print(f"vectors: {len(chunks)} chunks instead of {options.chunks}, too few patterns follow test_setup's stagger phase")

        # Expand the chunks
        os.makedirs(options.out, exist_ok=True)
        jobs = [(stil, clock, options.stil, head, units, tail, number, start, end,
                 os.path.join(options.out, f"chunk{number}.vec"))
                for number, (start, end) in enumerate(chunks)]
        workers = max(1, min(options.jobs, len(jobs)))
        if workers > 1:
            with multiprocessing.get_context("fork").Pool(workers) as pool:
                results = pool.map(write_chunk, jobs)
        else:
            results = [write_chunk(job) for job in jobs]
        with open(os.path.join(options.out, "chunks.txt"), "w") as handle:
            handle.write("# chunk file first_pattern last_pattern cycles\n")
            for number, start, end, cycles in results:
                handle.write(f"{number} chunk{number}.vec {start} {end} {cycles}\n")
                print(f"vectors: chunk {number}: patterns {start} to {end}, {cycles} cycles")
    except (OSError, StilError) as error:
        print(f"vectors: {error}")
        print("VECTORS FAIL")
        sys.exit(1)
    print("VECTORS DONE")


if __name__ == "__main__":
    main()
