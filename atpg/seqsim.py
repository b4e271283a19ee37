# Sequential fault simulation

import argparse
import array
import ctypes
import hashlib
import multiprocessing
import os
import random
import subprocess
import sys
import time


from . import memory
from .liberty import expression_variables, parse_expression, read_liberty, truth_table
from .model import read_chains, read_pins
from .netlist import CONST0, CONST1, read_netlist

MAGIC = 0x53514d31
GATE_CUBES, GATE_BUFFER, GATE_INVERTER, GATE_CLOCK_GATE = range(4)
FAULT_NET, FAULT_GATE, FAULT_FLOP, FAULT_SRAM = range(4)
MAX_INPUTS = 16
MAX_MISMATCHES = 50
UNCONNECTED = '<unconnected>'
SOURCE = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'seqsim.c')


class SimulationError(Exception):
    pass


# Compile and load the engine

def compile_engine(work):
    with open(SOURCE, 'rb') as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:16]
    os.makedirs(work, exist_ok=True)
    library = os.path.join(work, f'seqsim-{digest}.so')
    if not os.path.exists(library):
        partial = f'{library}.{os.getpid()}.partial'
        command = ['gcc', '-O2', '-shared', '-fPIC', '-o', partial, SOURCE]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise SimulationError(f'gcc failed on {SOURCE}:\n{result.stderr}')
        os.replace(partial, library)
    return library


def address(buffer):
    return buffer.buffer_info()[0]


def integers(values=(), size=None):
    return array.array('i', values) if size is None else array.array('i', bytes(4 * size))


def load_engine(library):
    engine = ctypes.CDLL(library)
    pointer = integers = bytes_array = ctypes.c_void_p
    engine.seqsim_network.restype = pointer
    engine.seqsim_network.argtypes = [integers, ctypes.c_long, ctypes.c_char_p, ctypes.c_int]
    engine.seqsim_free_network.argtypes = [pointer]
    engine.seqsim_run.restype = ctypes.c_int
    engine.seqsim_run.argtypes = [
        pointer, ctypes.c_int, ctypes.c_int, ctypes.c_int, integers, ctypes.c_int, integers,
        bytes_array, ctypes.c_int, integers, ctypes.c_int,
        bytes_array, ctypes.c_int, integers, integers,
        integers, integers, integers, integers, integers, ctypes.c_int, integers,
        ctypes.c_int, integers, integers, bytes_array, ctypes.c_char_p, ctypes.c_int]
    return engine


# Cubes of a truth table

_CUBE_CACHE = {}


def prime_cubes(table, count):
    """Prime implicants of the minterms set in table, as (care, value) masks."""
    key = (table, count)
    if key in _CUBE_CACHE:
        return _CUBE_CACHE[key]
    full = (1 << count) - 1
    current = {(full, minterm) for minterm in range(1 << count) if table >> minterm & 1}
    primes = set()
    while current:
        merged = set()
        used = set()
        ordered = sorted(current)
        for index, (care, value) in enumerate(ordered):
            for other_care, other_value in ordered[index + 1:]:
                if other_care != care:
                    continue
                difference = value ^ other_value
                if difference and difference & (difference - 1) == 0:
                    merged.add((care & ~difference, value & ~difference))
                    used.add((care, value))
                    used.add((other_care, other_value))
        primes |= current - used
        current = merged
    result = sorted(primes)
    _CUBE_CACHE[key] = result
    return result


def cube_literals(care, value, count):
    return [(j << 1) | (value >> j & 1) for j in range(count) if care >> j & 1]


def single_level(text, cell, what):
    """Pin and active level of a one-pin clear or preset expression."""
    tree = parse_expression(text)
    variables = expression_variables(tree)
    if len(variables) != 1:
        raise SimulationError(f'{cell}: {what} {text!r} is not a single pin')
    table = truth_table(tree, variables)
    if table not in (0b01, 0b10):
        raise SimulationError(f'{cell}: {what} {text!r} is constant')
    return variables[0], 1 if table == 0b10 else 0


# Network

class Network:
    def __init__(self):
        self.nets = []
        self.net_index = {}
        self.functions = []
        self.function_index = {}
        self.gates = []
        self.flops = []
        self.srams = []
        self.ties = []
        self.sites = {}
        self.input_ports = {}
        self.output_ports = {}
        self.cell_counts = {}

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.nets)
            self.net_index[name] = index
            self.nets.append(name)
        return index

    def function(self, table, count):
        key = (table, count)
        if key not in self.function_index:
            full = (1 << (1 << count)) - 1
            on = prime_cubes(table, count)
            off = prime_cubes(full & ~table, count)
            self.function_index[key] = len(self.functions)
            self.functions.append((count, [cube_literals(c, v, count) for c, v in on],
                                   [cube_literals(c, v, count) for c, v in off]))
        return self.function_index[key]

    def description(self):
        """The flat integer description the engine reads."""
        body = []
        cubes = literals = 0
        for count, on, off in self.functions:
            body.append(count)
            for half in (on, off):
                body.append(len(half))
                for cube in half:
                    body.append(len(cube))
                    body.extend(cube)
                    cubes += 1
                    literals += len(cube)
        gate_inputs = 0
        for kind, function, output, inputs in self.gates:
            body.extend([kind, function, output, len(inputs)])
            body.extend(inputs)
            gate_inputs += len(inputs)
        flop_data = flop_outputs = 0
        for flop in self.flops:
            body.extend([flop['clock'], flop['function'], len(flop['data'])])
            body.extend(flop['data'])
            body.extend([flop['clear'], flop['clear_level'], flop['preset'], flop['preset_level']])
            body.append(len(flop['outputs']))
            for net, inverted in flop['outputs']:
                body.extend([net, inverted])
            flop_data += len(flop['data'])
            flop_outputs += len(flop['outputs'])
        sram_pins = 0
        for sram in self.srams:
            geometry = sram['geometry']
            body.extend([len(geometry.ports), geometry.address_bits, geometry.width, geometry.words])
            body.extend(sram['pins'])
            sram_pins += len(sram['pins'])
        for net, value in self.ties:
            body.extend([net, value])
        header = [MAGIC, len(self.nets), len(self.functions), cubes, literals, len(self.gates), gate_inputs,
                  len(self.flops), flop_data, flop_outputs, len(self.srams), sram_pins, len(self.ties)]
        return integers(header + body)


def sram_slots(geometry):
    """Engine slot of every pin bit of a macro, and the slot count of one port."""
    slots = {}
    stride = len(memory.CONTROL_PINS) + 2 * geometry.address_bits + 5 * geometry.width
    for port_index, port in enumerate(geometry.ports):
        slot = port_index * stride
        for name in memory.CONTROL_PINS:
            slots[f'{port}_{name}'] = slot
            slot += 1
        for name, size in [(name, geometry.address_bits) for name in memory.ADDRESS_BUSES] + \
                          [(name, geometry.width) for name in memory.DATA_BUSES] + [('DOUT', geometry.width)]:
            for bit in range(size):
                slots[f'{port}_{name}[{bit}]'] = slot
                slot += 1
    return slots, stride


def build_network(netlist_path, liberty_paths, pins_path=None, chains_path=None, progress=print):
    module = read_netlist(netlist_path)
    cells = read_liberty(list(liberty_paths)) if liberty_paths else {}
    network = Network()
    unconnected = network.net(UNCONNECTED)
    driven = {}

    def drive(net, owner):
        if net in driven:
            raise SimulationError(f'net {network.nets[net]} is driven by {driven[net]} and {owner}')
        driven[net] = owner

    def pin_net(instance, pin):
        bits = instance.connections.get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise SimulationError(f'instance {instance.name}: pin {pin} connects {len(bits)} bits')
        return network.net(bits[0])

    # Ports
    for port in module.input_bits():
        network.input_ports[port] = network.net(port)
        drive(network.input_ports[port], f'input port {port}')
    for port in module.output_bits():
        network.output_ports[port] = network.net(port)
    for name, value in ((CONST0, 0), (CONST1, 1)):
        if name in network.net_index:
            network.ties.append((network.net_index[name], value))
            drive(network.net_index[name], 'a constant')

    # Sort the instances and add their nodes
    pending_gates = []
    cell_nets = {bit for instance in module.instances if instance.cell in cells
                 for bits in instance.connections.values() for bit in bits}
    counts = network.cell_counts
    for instance in module.instances:
        cell = cells.get(instance.cell)
        connections = instance.connections
        if cell is None:
            geometry = memory.geometry(instance.cell)
            if 'p2c' in connections or 'c2p' in connections:
                counts['pad'] = counts.get('pad', 0) + 1
                pad_bits = connections.get('pad', [])
                if len(pad_bits) != 1:
                    raise SimulationError(f'pad {instance.name} does not connect one port')
                port = network.net(pad_bits[0])
                if 'p2c' in connections:
                    core = pin_net(instance, 'p2c')
                    if core is None:
                        continue
                    pending_gates.append((GATE_BUFFER, -1, core, [port], instance.name, 'p2c', ['pad']))
                    network.sites[instance.name] = {'outputs': {'p2c': core}, 'gate_inputs': {'pad': [(core, 0)]}}
                else:
                    core = pin_net(instance, 'c2p')
                    if core is None:
                        raise SimulationError(f'pad {instance.name}: c2p is not connected')
                    pending_gates.append((GATE_BUFFER, -1, port, [core], instance.name, 'pad', ['c2p']))
                    network.sites[instance.name] = {'outputs': {'pad': port}, 'gate_inputs': {'c2p': [(port, 0)]}}
            elif geometry is not None:
                counts['sram'] = counts.get('sram', 0) + 1
                add_sram(network, instance, geometry, unconnected, drive)
            elif any(bit in cell_nets for bits in connections.values() for bit in bits):
                raise SimulationError(f'instance {instance.name}: cell {instance.cell} has no function here')
            continue
        kind = cell.kind
        counts[kind] = counts.get(kind, 0) + 1
        if kind == 'none':
            continue
        if kind == 'tie':
            net = pin_net(instance, cell.outputs[0])
            network.sites[instance.name] = {'outputs': {cell.outputs[0]: net}}
            if net is not None:
                network.ties.append((net, cell.tie_value))
                drive(net, instance.name)
        elif kind == 'logic':
            inputs = [pin_net(instance, pin) for pin in cell.inputs]
            inputs = [unconnected if net is None else net for net in inputs]
            outputs = {}
            for pin in cell.outputs:
                if pin not in cell.tables:
                    continue
                output = pin_net(instance, pin)
                outputs[pin] = output
                if output is None:
                    continue
                table = cell.tables[pin]
                count = len(cell.inputs)
                if count == 1 and table == 0b10:
                    gate = (GATE_BUFFER, -1)
                elif count == 1 and table == 0b01:
                    gate = (GATE_INVERTER, -1)
                else:
                    gate = (GATE_CUBES, network.function(table, count))
                pending_gates.append(gate + (output, inputs, instance.name, pin, list(cell.inputs)))
            network.sites[instance.name] = {'outputs': outputs,
                                            'gate_inputs': {pin: [(outputs[out], position)
                                                                  for out in outputs if outputs[out] is not None]
                                                            for position, pin in enumerate(cell.inputs)}}
        elif kind == 'clock_gate':
            definition = cell.clock_gate
            clock = pin_net(instance, definition.clock)
            enables = [pin_net(instance, pin) for pin in definition.enable_inputs]
            inputs = [unconnected if net is None else net for net in [clock] + enables]
            output = pin_net(instance, definition.output)
            pins = [definition.clock] + list(definition.enable_inputs)
            if output is not None:
                function = network.function(definition.enable_table, len(enables))
                pending_gates.append((GATE_CLOCK_GATE, function, output, inputs, instance.name,
                                      definition.output, pins))
            network.sites[instance.name] = {
                'outputs': {definition.output: output},
                'gate_inputs': {pin: [(output, position)] if output is not None else []
                                for position, pin in enumerate(pins)}}
        elif kind == 'flop':
            add_flop(network, instance, cell, pin_net, unconnected, drive)
        else:
            raise SimulationError(f'instance {instance.name}: {kind} cell {instance.cell} is not simulated')

    # Order the gates so that each reads only nets driven earlier
    for gate in pending_gates:
        drive(gate[2], gate[4])
    by_output = {gate[2]: gate for gate in pending_gates}
    order = []
    state = {}
    for gate in pending_gates:
        if gate[2] in state:
            continue
        stack = [(gate, 0)]
        while stack:
            current, position = stack.pop()
            output = current[2]
            if position == 0:
                if state.get(output) == 'done':
                    continue
                state[output] = 'open'
            inputs = current[3]
            while position < len(inputs):
                source = by_output.get(inputs[position])
                position += 1
                if source is None or state.get(source[2]) == 'done':
                    continue
                if state.get(source[2]) == 'open':
                    raise SimulationError(f'combinational loop through {network.nets[source[2]]}')
                stack.append((current, position))
                stack.append((source, 0))
                break
            else:
                state[output] = 'done'
                order.append(current)
    gate_index = {}
    for index, gate in enumerate(order):
        network.gates.append((gate[0], gate[1], gate[2], gate[3]))
        gate_index[gate[2]] = index

    # Point the input pin sites at gate indices
    for site in network.sites.values():
        if 'gate_inputs' in site:
            site['gate_inputs'] = {pin: [(gate_index[output], position) for output, position in entries]
                                   for pin, entries in site['gate_inputs'].items()}

    # Check the scan files against the netlist
    if pins_path:
        for signal, (port, pad) in read_pins(pins_path).items():
            if port not in network.input_ports and port not in network.output_ports:
                raise SimulationError(f'pins file: {signal} names port {port}, which the netlist lacks')
    if chains_path:
        flops = {name for name, site in network.sites.items() if 'flop' in site}
        for chain in read_chains(chains_path):
            for name in chain:
                if name not in flops:
                    raise SimulationError(f'chains file: {name} is not a flop of the netlist')
    summary = ', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))
    progress(f'seqsim: {len(network.nets)} nets, {len(network.gates)} gates, {len(network.flops)} flops, '
             f'{len(network.srams)} SRAM macros, {len(network.ties)} tie nets ({summary})')
    return network


def add_flop(network, instance, cell, pin_net, unconnected, drive):
    flop = cell.flop
    clock = pin_net(instance, flop.clock)
    data = [pin_net(instance, pin) for pin in flop.next_state_inputs]
    if len(data) > MAX_INPUTS:
        raise SimulationError(f'{cell.name}: {len(data)} next-state inputs')
    slots = {flop.clock: 0}
    for position, pin in enumerate(flop.next_state_inputs):
        slots[pin] = 1 + position
    entry = {'clock': unconnected if clock is None else clock,
             'function': network.function(flop.next_state_table, len(data)),
             'data': [unconnected if net is None else net for net in data],
             'clear': -1, 'clear_level': 0, 'preset': -1, 'preset_level': 0, 'outputs': []}
    for which, text in (('clear', flop.clear), ('preset', flop.preset)):
        if not text:
            continue
        pin, level = single_level(text, cell.name, which)
        net = pin_net(instance, pin)
        entry[which] = unconnected if net is None else net
        entry[which + '_level'] = level
        slots[pin] = len(data) + (1 if which == 'clear' else 2)
    outputs = {}
    for pin, inverted in flop.outputs.items():
        net = pin_net(instance, pin)
        outputs[pin] = net
        if net is not None:
            entry['outputs'].append((net, inverted))
            drive(net, instance.name)
    index = len(network.flops)
    network.flops.append(entry)
    network.sites[instance.name] = {'outputs': outputs, 'flop': index, 'slots': slots}


def add_sram(network, instance, geometry, unconnected, drive):
    slots, stride = sram_slots(geometry)
    pins = [unconnected] * (len(geometry.ports) * stride)
    outputs = {}
    widths = dict(geometry.input_pins() + geometry.output_pins())
    for pin, bits in instance.connections.items():
        if pin.endswith('_DLY'):
            continue
        if pin not in widths:
            raise SimulationError(f'{instance.name}: pin {pin} is not a pin of {geometry.cell}')
        width = widths[pin]
        if len(bits) != width:
            raise SimulationError(f'{instance.name}: pin {pin} connects {len(bits)} of {width} bits')
        for position, bit in enumerate(bits):
            name = pin if pin in slots else f'{pin}[{width - 1 - position}]'
            net = network.net(bit)
            if pin.endswith('_DOUT'):
                outputs[name] = net
                drive(net, f'{instance.name}/{name}')
            pins[slots[name]] = net
    for name, slot in slots.items():
        if '_DOUT[' in name and name not in outputs:
            pins[slot] = -1
    index = len(network.srams)
    network.srams.append({'name': instance.name, 'geometry': geometry, 'pins': pins})
    network.sites[instance.name] = {'outputs': outputs, 'sram': index, 'slots': slots}


def fault_site(network, instance, pin, stuck):
    """Engine site (kind, index, slot, stuck) of a fault, or a reason string when it has none."""
    site = network.sites.get(instance)
    if site is None:
        return f'instance {instance} is not simulated'
    if pin in site['outputs']:
        net = site['outputs'][pin]
        if net is None:
            return 'output pin not connected'
        return (FAULT_NET, net, 0, stuck)
    if 'gate_inputs' in site and pin in site['gate_inputs']:
        entries = site['gate_inputs'][pin]
        if not entries:
            return 'cell output not connected'
        if len(entries) > 1:
            return [(FAULT_GATE, gate, position, stuck) for gate, position in entries]
        gate, position = entries[0]
        return (FAULT_GATE, gate, position, stuck)
    if 'flop' in site and pin in site['slots']:
        return (FAULT_FLOP, site['flop'], site['slots'][pin], stuck)
    if 'sram' in site:
        if pin.endswith('_DLY'):
            return 'delay select pin without function'
        if pin in site['slots']:
            return (FAULT_SRAM, site['sram'], site['slots'][pin], stuck)
    return f'pin {pin} of {instance} is not simulated'


# Vectors

class Vectors:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.lines = []
        self.timing = []
        self.values = []
        self.expects = []


def read_vectors(source):
    """Read a vectors file, or a list of its lines."""
    if isinstance(source, str):
        with open(source) as handle:
            lines = handle.read().splitlines()
        label = source
    else:
        lines = list(source)
        label = 'vector lines'
    vectors = Vectors()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        if fields[0] == 'I':
            vectors.inputs = fields[1:]
        elif fields[0] == 'O':
            vectors.outputs = fields[1:]
        elif fields[0] == 'V':
            if len(fields) != 8 or not vectors.inputs or not vectors.outputs:
                raise SimulationError(f'{label}:{number}: cannot read {line[:60]!r}')
            try:
                timing = [int(field) for field in fields[2:6]]
            except ValueError:
                raise SimulationError(f'{label}:{number}: times are not numbers') from None
            values, expects = fields[6], fields[7]
            if len(values) != len(vectors.inputs) or len(expects) != len(vectors.outputs):
                raise SimulationError(f'{label}:{number}: {len(values)} inputs and {len(expects)} expects '
                                      f'for {len(vectors.inputs)} and {len(vectors.outputs)} ports')
            vectors.lines.append(number)
            vectors.timing.append(timing)
            vectors.values.append(values)
            vectors.expects.append(expects)
        else:
            raise SimulationError(f'{label}:{number}: unknown line {line[:60]!r}')
    if not vectors.lines:
        raise SimulationError(f'{label}: no vector lines')
    return vectors


def encode_vectors(vectors, network, clock_port):
    if clock_port not in vectors.inputs:
        raise SimulationError(f'clock port {clock_port} is not among the vector inputs')
    clock_input = vectors.inputs.index(clock_port)
    input_nets = []
    for port in vectors.inputs:
        if port not in network.input_ports:
            raise SimulationError(f'vector input {port} is not an input port of the netlist')
        input_nets.append(network.input_ports[port])
    output_nets = []
    for port in vectors.outputs:
        if port not in network.output_ports:
            raise SimulationError(f'vector output {port} is not an output port of the netlist')
        output_nets.append(network.output_ports[port])
    codes = {'0': 0, '1': 1}
    values = array.array('B')
    expects = array.array('B')
    for row, (text, expect) in enumerate(zip(vectors.values, vectors.expects)):
        for column, character in enumerate(text):
            if column == clock_input:
                values.append(2)
            elif character in codes:
                values.append(codes[character])
            else:
                raise SimulationError(f'vectors line {vectors.lines[row]}: input {vectors.inputs[column]} '
                                      f'is {character!r}')
        for character in expect:
            if character in codes:
                expects.append(codes[character])
            elif character == 'X':
                expects.append(2)
            else:
                raise SimulationError(f'vectors line {vectors.lines[row]}: expect {character!r}')
    return {'timing': integers(value for timing in vectors.timing for value in timing),
            'values': values, 'expects': expects, 'input_nets': integers(input_nets),
            'output_nets': integers(output_nets), 'clock_input': clock_input, 'cycles': len(vectors.lines)}


# Batches

_WORKER = {}


def _start_worker(library, description, power_up=None):
    engine = load_engine(library)
    ctypes.c_int.in_dll(engine, 'seqsim_power_up').value = -1 if power_up is None else power_up
    error = ctypes.create_string_buffer(256)
    handle = engine.seqsim_network(address(description), len(description), error, 256)
    if not handle:
        raise SimulationError(f'engine: {error.value.decode()}')
    _WORKER['engine'] = engine
    _WORKER['handle'] = handle


def _run_batch(job):
    number, sites, words, encoded = job[:4]
    probes = integers(job[4] if len(job) > 4 else [])
    probe_values = integers(size=2 * max(1, len(probes)))
    trace = array.array('B', bytes([3]) * (encoded['cycles'] * len(encoded['output_nets']))) \
        if len(job) > 5 and job[5] else None
    engine = _WORKER['engine']
    count = len(sites)
    entries = [(lane + 1,) + site for lane, group in enumerate(sites) for site in group]
    flat = integers(value for entry in entries for value in entry) if entries else integers(size=5)
    detect_cycle = integers(size=max(count, 1))
    detect_port = integers(size=max(count, 1))
    possible_cycle = integers(size=max(count, 1))
    possible_port = integers(size=max(count, 1))
    mismatch_count = integers(size=2)
    mismatches = integers(size=3 * MAX_MISMATCHES)
    simulated = integers(size=1)
    error = ctypes.create_string_buffer(256)
    started = time.time()
    ok = engine.seqsim_run(_WORKER['handle'], words, count, len(entries), address(flat), encoded['cycles'],
                           address(encoded['timing']), address(encoded['values']), len(encoded['input_nets']),
                           address(encoded['input_nets']), encoded['clock_input'], address(encoded['expects']),
                           len(encoded['output_nets']), address(encoded['output_nets']), address(detect_cycle),
                           address(detect_port), address(possible_cycle), address(possible_port),
                           address(mismatch_count), address(mismatches), MAX_MISMATCHES,
                           address(simulated), len(probes), address(probes), address(probe_values),
                           address(trace) if trace is not None else None, error, 256)
    if not ok:
        raise SimulationError(f'batch {number}: {error.value.decode()}')
    shown = min(int(mismatch_count[0]), MAX_MISMATCHES)
    return {'number': number, 'detect_cycle': detect_cycle[:count].tolist(),
            'detect_port': detect_port[:count].tolist(), 'possible_cycle': possible_cycle[:count].tolist(),
            'possible_port': possible_port[:count].tolist(), 'mismatch_count': int(mismatch_count[0]),
            'compared': int(mismatch_count[1]),
            'mismatches': [tuple(mismatches[3 * k:3 * k + 3]) for k in range(shown)],
            'simulated': int(simulated[0]), 'seconds': time.time() - started, 'words': words,
            'probes': [tuple(probe_values[2 * k:2 * k + 2]) for k in range(len(probes))],
            'trace': trace}


def probe(network, work, vectors, fault, nets, cycles=None, clock_port='clk_core'):
    """Values 0, 1, 2 (unknown) of named nets in the good machine and in one faulty machine after the vectors, or
    after their first cycles; the faulty value is 3 once the fault is detected."""
    parsed = read_vectors(vectors)
    if cycles is not None:
        for name in ('lines', 'timing', 'values', 'expects'):
            setattr(parsed, name, getattr(parsed, name)[:cycles])
    encoded = encode_vectors(parsed, network, clock_port)
    site = fault_site(network, *fault)
    if isinstance(site, str):
        raise SimulationError(f'{fault}: {site}')
    _start_worker(compile_engine(work), network.description())
    indices = [network.net_index[name] for name in nets]
    outcome = _run_batch((0, [site if isinstance(site, list) else [site]], 1, encoded, indices))
    detected = outcome['detect_cycle'][0]
    return {name: values for name, values in zip(nets, outcome['probes'])}, \
        (parsed.lines[detected] if detected >= 0 else None)


def good_outputs(network, work, vectors, clock_port='clk_core'):
    """Good-machine value 0, 1 or 2 (unknown) of every vector output at every strobe, None where no strobe."""
    parsed = read_vectors(vectors)
    encoded = encode_vectors(parsed, network, clock_port)
    _start_worker(compile_engine(work), network.description())
    trace = _run_batch((0, [], 1, encoded, [], True))['trace']
    width = len(parsed.outputs)
    rows = []
    for cycle in range(len(parsed.lines)):
        row = trace[cycle * width:(cycle + 1) * width]
        rows.append(None if parsed.timing[cycle][3] < 0 else list(row))
    return parsed, rows


def plan_batches(count, jobs, max_words):
    """Split count lanes into batches of at most max_words words, a few per job."""
    per_batch = 64 * max_words - 1
    batches = max(1, -(-count // per_batch))
    if jobs > 1:
        batches = max(batches, 2 * jobs)
        batches = -(-batches // jobs) * jobs
    batches = min(batches, max(1, count))
    size = -(-count // batches) if count else 0
    return [(start, min(count, start + size)) for start in range(0, count, size)] if count else [(0, 0)]


class Result:
    """Verdict of one fault; possible is (line, port) where the fault first showed an unknown against a known
    good value, or None."""
    __slots__ = ('detected', 'line', 'port', 'note', 'possible')

    def __init__(self, detected, line, port, note='', possible=None):
        self.detected = detected
        self.line = line
        self.port = port
        self.note = note
        self.possible = possible

    def __iter__(self):
        return iter((self.detected, self.line, self.port))


def simulate(netlist, liberty, chains, pins, vectors, faults, jobs=1, work='build/seqsim', max_words=64,
             clock_port='clk_core', progress=print, network=None, power_up=None):
    """Run faults [(instance, pin, stuck)] through the vectors; return a Result (detected, line, port) per fault
    and a summary dict with the good machine's mismatches against the expected values. power_up 0 or 1 starts
    every flop, latch and macro output at that value instead of X."""
    started = time.time()
    library = compile_engine(work)
    liberty_paths = [liberty] if isinstance(liberty, str) else list(liberty)
    if network is None:
        network = build_network(netlist, liberty_paths, pins, chains, progress)
    if pins:
        signals = read_pins(pins)
        if 'clk_core' in signals:
            clock_port = signals['clk_core'][0]
    parsed = read_vectors(vectors)
    encoded = encode_vectors(parsed, network, clock_port)
    build_seconds = time.time() - started

    # Map the faults to engine sites
    results = [None] * len(faults)
    lanes = []
    owners = []
    for index, (instance, pin, stuck) in enumerate(faults):
        site = fault_site(network, instance, pin, int(stuck))
        if isinstance(site, str):
            results[index] = Result(False, None, None, site)
            continue
        lanes.append(site if isinstance(site, list) else [site])
        owners.append(index)

    # Run the batches
    description = network.description()
    plan = plan_batches(len(lanes), jobs, max_words)
    jobs_list = [(number, lanes[first:last], max(1, -(-(last - first + 1) // 64)), encoded)
                 for number, (first, last) in enumerate(plan)]
    progress(f'seqsim: {len(faults)} faults, {len(lanes)} simulated in {len(jobs_list)} batches on {jobs} jobs, '
             f'{encoded["cycles"]} cycles; network ready in {build_seconds:.1f} s')
    outcomes = [None] * len(jobs_list)
    if jobs > 1 and len(jobs_list) > 1:
        context = multiprocessing.get_context('fork')
        with context.Pool(jobs, initializer=_start_worker, initargs=(library, description, power_up)) as pool:
            for done, outcome in enumerate(pool.imap_unordered(_run_batch, jobs_list), 1):
                outcomes[outcome['number']] = outcome
                report_batch(outcome, done, len(jobs_list), started, progress)
    else:
        _start_worker(library, description, power_up)
        for done, job in enumerate(jobs_list, 1):
            outcome = _run_batch(job)
            outcomes[outcome['number']] = outcome
            report_batch(outcome, done, len(jobs_list), started, progress)

    # Gather the verdicts
    mismatch_total = compared = 0
    mismatch_list = []
    for (first, last), outcome in zip(plan, outcomes):
        for offset, cycle in enumerate(outcome['detect_cycle']):
            index = owners[first + offset]
            unknown = outcome['possible_cycle'][offset]
            possible = (parsed.lines[unknown], parsed.outputs[outcome['possible_port'][offset]]) if unknown >= 0 else None
            if cycle >= 0:
                results[index] = Result(True, parsed.lines[cycle], parsed.outputs[outcome['detect_port'][offset]],
                                        possible=possible)
            else:
                results[index] = Result(False, None, None, possible=possible)
        if outcome['number'] == 0:
            compared = outcome['compared']
            mismatch_total = outcome['mismatch_count']
            mismatch_list = [(parsed.lines[cycle], parsed.outputs[port], 'X' if got == 2 else str(got))
                             for cycle, port, got in outcome['mismatches']]
    summary = {'mismatches': mismatch_total, 'mismatch_list': mismatch_list, 'cycles': encoded['cycles'],
               'compared': compared,
               'seconds': time.time() - started, 'batches': len(jobs_list),
               'simulated_cycles': [outcome['simulated'] for outcome in outcomes]}
    return results, summary


def report_batch(outcome, done, total, started, progress):
    progress(f'seqsim: batch {outcome["number"]} ({outcome["words"]} words) done in {outcome["seconds"]:.1f} s, '
             f'{sum(1 for cycle in outcome["detect_cycle"] if cycle >= 0)} of {len(outcome["detect_cycle"])} '
             f'detected, stopped after {outcome["simulated"]} cycles; {done} of {total} batches, '
             f'{time.time() - started:.0f} s')


# Flush simulation for the ATPG run

def flush_detections(model, fault_list, classes, options, progress=print):
    """Simulate the run's flush patterns on one fault of each class; return a Result per class and a summary line."""
    from . import stil, vectors
    started = time.time()
    folder = os.path.join(options.out, 'flush')
    os.makedirs(folder, exist_ok=True)

    # Write the flush patterns, their STIL and their vectors
    entries = stil.chain_entries(model)
    patterns_path = os.path.join(folder, 'patterns.txt')
    lines = stil.pattern_header('flush patterns of the stuck-at run', f'seed {options.seed}', entries,
                                [port for port, _ in model.input_ports], [port for port, _ in model.output_ports])
    lines.extend(stil.flush_pattern_lines(entries, options.seed))
    with open(patterns_path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    try:
        patterns = stil.read_patterns(patterns_path)
        chains = stil.read_chains(options.chains)
        stil.check_structure(patterns, chains, stil.read_pins(options.pins))
    except stil.PatternError as error:
        raise SimulationError(f'flush patterns: {error}') from None
    stil_path = os.path.join(folder, 'flush.stil')
    with open(stil_path, 'w') as handle:
        stil.Writer(patterns, chains, 'flush', 'unknown', 'patterns.txt').write(handle)
    vectors_path = os.path.join(folder, 'flush.vec')
    try:
        cycles = vectors.expand_file(stil_path, vectors_path)
    except vectors.StilError as error:
        raise SimulationError(f'flush vectors: {error}') from None
    progress(f'flush: {len(patterns.patterns)} flush patterns, {cycles} tester cycles in {vectors_path}')

    # Pick a simulated member of each class
    liberty = options.liberty if isinstance(options.liberty, (list, tuple)) else [options.liberty]
    network = build_network(options.netlist, liberty, options.pins, options.chains, progress)
    faults = []
    for fault_class in classes:
        chosen = None
        for identifier in fault_class.members:
            fault = fault_list.faults[identifier]
            if not isinstance(fault_site(network, fault.instance, fault.pin, fault.stuck), str):
                chosen = fault
                break
        chosen = chosen or fault_list.faults[fault_class.representative]
        faults.append((chosen.instance, chosen.pin, chosen.stuck))
    results, summary = simulate(options.netlist, liberty, options.chains, options.pins, vectors_path, faults,
                                jobs=max(1, options.jobs), work=os.path.join(folder, 'work'), progress=progress,
                                network=network)
    if not summary['compared']:
        raise SimulationError('flush simulation compared no output value')
    if summary['mismatches']:
        first = summary['mismatch_list'][0]
        raise SimulationError(f'flush simulation: the good machine mismatches the expected values '
                              f'{summary["mismatches"]} times, first at vectors line {first[0]} on {first[1]}')
    detected = sum(1 for result in results if result.detected)
    text = (f'sequential flush simulation ({len(patterns.patterns)} flush patterns, {cycles} tester cycles, '
            f'{detected} of {len(classes)} classes detected, {time.time() - started:.0f} s on {options.jobs} jobs)')
    return results, text


# Command line

def read_fault_file(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            if len(fields) == 6 and fields[0].isdigit() and fields[2] in ('0', '1'):
                entries.append({'id': int(fields[0]), 'class': fields[1], 'stuck': int(fields[2]),
                                'instance': fields[3], 'pin': fields[4], 'representative': int(fields[5])})
            elif len(fields) == 3 and fields[2] in ('0', '1'):
                entries.append({'id': len(entries), 'class': '-', 'stuck': int(fields[2]),
                                'instance': fields[0], 'pin': fields[1], 'representative': len(entries)})
            else:
                raise SimulationError(f'{path}:{number}: cannot read {line.strip()[:80]!r}')
    return entries


def main():
    parser = argparse.ArgumentParser(description='Sequential stuck-at fault simulation of the tester vectors')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True, action='append')
    parser.add_argument('--chains')
    parser.add_argument('--pins')
    parser.add_argument('--vectors', required=True, help='vectors file of the tester cycles')
    parser.add_argument('--faults', help='fault list (id class stuck instance pin representative, or instance pin '
                                         'stuck); without it only the good machine runs')
    parser.add_argument('--classes', help='simulate only these classes, comma separated')
    parser.add_argument('--representatives', action='store_true', help='simulate one fault per class')
    parser.add_argument('--sample', type=int, help='simulate a random sample of this many faults')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', help='verdict per fault')
    parser.add_argument('--jobs', type=int, default=1)
    parser.add_argument('--words', type=int, default=64, help='largest batch in 64-lane words')
    parser.add_argument('--work', default='build/seqsim')
    parser.add_argument('--power-up', choices=('x', '0', '1'), default='x',
                        help='start flops, latches and macro outputs unknown (x) or at 0 or 1, as a diagnostic')
    options = parser.parse_args()

    try:
        started = time.time()
        entries = []
        if options.faults:
            entries = read_fault_file(options.faults)
            if options.classes:
                wanted = set(options.classes.split(','))
                entries = [entry for entry in entries if entry['class'] in wanted]
            if options.representatives:
                entries = [entry for entry in entries if entry['id'] == entry['representative']]
            if options.sample is not None and options.sample < len(entries):
                entries = sorted(random.Random(options.seed).sample(entries, options.sample),
                                 key=lambda entry: entry['id'])
            if not entries:
                raise SimulationError('no faults left to simulate')
        faults = [(entry['instance'], entry['pin'], entry['stuck']) for entry in entries]
        results, summary = simulate(options.netlist, options.liberty, options.chains, options.pins, options.vectors,
                                    faults, options.jobs, options.work, options.words, progress=lambda text: print(
                                        text, flush=True),
                                    power_up=None if options.power_up == 'x' else int(options.power_up))

        # Write the verdicts
        if options.out:
            with open(options.out, 'w') as handle:
                handle.write('# sequential fault simulation: id class stuck instance pin verdict line port\n')
                for entry, result in zip(entries, results):
                    if result.detected:
                        verdict, where = 'detected', f'{result.line} {result.port}'
                    elif result.possible:
                        verdict, where = 'unknown', f'{result.possible[0]} {result.possible[1]}'
                    else:
                        verdict, where = 'undetected', f'- - {result.note}'.rstrip()
                    handle.write(f'{entry["id"]} {entry["class"]} {entry["stuck"]} {entry["instance"]} '
                                 f'{entry["pin"]} {verdict} {where}\n')

        # Summarize
        print(f'seqsim: good machine: {summary["mismatches"]} mismatches in {summary["compared"]} compared output '
              f'values over {summary["cycles"]} cycles')
        for line, port, got in summary['mismatch_list'][:20]:
            print(f'  mismatch: line {line}, {port} simulated {got}')
        if entries:
            by_class = {}
            for entry, result in zip(entries, results):
                counts = by_class.setdefault(entry['class'], [0, 0, 0])
                counts[0 if result.detected else 1 if result.possible else 2] += 1
            for name, (found, unknown, missed) in sorted(by_class.items()):
                print(f'seqsim: class {name}: {found} detected, {unknown} only unknown at a strobe, {missed} without '
                      f'effect at any strobe, of {found + unknown + missed}')
            total = sum(1 for result in results if result.detected)
            print(f'seqsim: {total} of {len(results)} faults detected')
        print(f'seqsim: {time.time() - started:.1f} s on {options.jobs} jobs')
    except (OSError, SimulationError, memory.SramError) as error:
        print(f'seqsim: {error}')
        print('SEQSIM FAIL')
        sys.exit(1)
    if summary['mismatches']:
        print('SEQSIM FAIL')
        sys.exit(1)
    print('SEQSIM DONE')


if __name__ == '__main__':
    main()
