# Capture model

import copy
import fnmatch
import itertools
import re

from .liberty import expression_variables, parse_expression, truth_table
from .netlist import CONST0, CONST1
from .simulate import constant_values, depends_on, single_dependence, table_value


class ModelError(Exception):
    pass


class Gate:
    __slots__ = ('name', 'cell', 'inputs', 'pins', 'output', 'out_pin', 'table')

    def __init__(self, name, cell, inputs, pins, output, out_pin, table):
        self.name = name
        self.cell = cell
        self.inputs = inputs
        self.pins = pins
        self.output = output
        self.out_pin = out_pin
        self.table = table

    def __repr__(self):
        return f'Gate({self.name}, {self.cell}, {self.out_pin})'


class Model:
    def __init__(self):
        self.nets = []
        self.net_index = {}
        self.gates = []
        self.driver = []
        self.fanout = []
        self.inputs = []
        self.unknowns = []
        self.constants = {}
        self.observes = []
        self.blackbox_observes = []

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.nets)
            self.net_index[name] = index
            self.nets.append(name)
        return index

    def finish(self):
        self.driver = [-1] * len(self.nets)
        self.fanout = [[] for _ in self.nets]
        for index, gate in enumerate(self.gates):
            if self.driver[gate.output] >= 0:
                raise ModelError(f'net {self.nets[gate.output]} has two drivers')
            self.driver[gate.output] = index
            for net in gate.inputs:
                if index not in self.fanout[net]:
                    self.fanout[net].append(index)


# Chain and pin files

def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            fields = text.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ModelError(f'{path}:{number}: cannot read {text!r}')
            chain, position = int(fields[0]), int(fields[1])
            name = re.sub(r'\\(.)', r'\1', fields[2])
            chains.setdefault(chain, {})
            if position in chains[chain]:
                raise ModelError(f'{path}:{number}: chain {chain} position {position} given twice')
            chains[chain][position] = name
    if not chains:
        raise ModelError(f'{path}: no chain positions')
    result = []
    for chain in range(len(chains)):
        if chain not in chains:
            raise ModelError(f'{path}: chain {chain} missing')
        positions = chains[chain]
        if sorted(positions) != list(range(len(positions))):
            raise ModelError(f'{path}: chain {chain} positions are not 0..{len(positions) - 1}')
        result.append([positions[index] for index in range(len(positions))])
    return result


def read_pins(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            fields = text.split()
            if len(fields) != 3:
                raise ModelError(f'{path}:{number}: cannot read {text!r}')
            pins[fields[0]] = (fields[1], fields[2])
    for signal in ('test_mode', 'scan_en'):
        if signal not in pins:
            raise ModelError(f'{path}: signal {signal} missing')
    return pins


# Model build

class _Builder:
    def __init__(self, module, cells, chains, pins, holds, idles, clock_signal, blackbox, reset_port, progress):
        self.module = module
        self.cells = cells
        self.chains = chains
        self.pins = pins
        self.holds = dict(holds)
        self.idles = dict(idles)
        self.clock_signal = clock_signal
        self.blackbox = blackbox
        self.reset_port = reset_port
        self.progress = progress
        self.model = Model()

    def fail(self, message):
        raise ModelError(message)

    def build(self):
        model = self.model
        module = self.module
        cells = self.cells
        self.port_direction = {}
        for bit in module.input_bits():
            self.port_direction[bit] = 'input'
        for bit in module.output_bits():
            self.port_direction[bit] = 'output'

        # Sort instances by role
        self.input_pads = {}
        self.output_pads = {}
        self.pad_of_port = {}
        self.macros = []
        self.ignored = []
        self.logic = []
        self.ties = []
        self.flops = []
        self.clock_gates = []
        self.latches = []
        self.no_function = []
        self.instance_of = {}
        cell_nets = {bit for instance in module.instances if instance.cell in cells
                     for bits in instance.connections.values() for bit in bits}
        for instance in module.instances:
            self.instance_of[instance.name] = instance
            cell = cells.get(instance.cell)
            connections = instance.connections
            if cell is None:
                if 'p2c' in connections or 'c2p' in connections:
                    self.add_pad(instance)
                elif any(fnmatch.fnmatchcase(instance.cell, pattern) for pattern in self.blackbox):
                    self.macros.append(instance)
                elif not any(bit in cell_nets for bits in connections.values() for bit in bits):
                    self.ignored.append(instance)
                else:
                    self.fail(f'instance {instance.name}: cell {instance.cell} is not in the Liberty '
                              'and is neither a pad nor a black box')
                continue
            kind = cell.kind
            if kind == 'logic':
                self.logic.append(instance)
            elif kind == 'tie':
                self.ties.append(instance)
            elif kind == 'flop':
                self.flops.append(instance)
            elif kind == 'clock_gate':
                self.clock_gates.append(instance)
            elif kind == 'latch':
                self.latches.append(instance)
            elif kind == 'none':
                self.no_function.append(instance)
            else:
                self.fail(f'instance {instance.name}: {kind} cell {instance.cell} is not supported')
        self.progress(f'model: {len(self.logic)} logic cells, {len(self.flops)} flops, '
                      f'{len(self.clock_gates)} clock gates, {len(self.ties)} tie cells, '
                      f'{len(self.macros)} black boxes, {len(self.input_pads)} input pads, '
                      f'{len(self.output_pads)} output pads, {len(self.no_function)} cells without function, '
                      f'{len(self.ignored)} other cells ignored')

        self.resolve_ports()
        self.sites = {}
        self.clock_outputs = {}
        self.reset_pins = {}
        self.add_logic()
        self.add_flops()
        self.add_macros()
        self.levelize()
        self.propagate()
        self.add_captures()
        self.trace_scan_paths()
        self.trace_resets()
        self.trace_scan_enable()
        self.derive_groups()
        return model

    def add_pad(self, instance):
        connections = instance.connections
        pad_bits = connections.get('pad', [])
        if len(pad_bits) != 1 or self.port_direction.get(pad_bits[0]) is None:
            self.fail(f'pad {instance.name} does not connect one top-level port')
        port = pad_bits[0]
        if 'p2c' in connections and 'c2p' in connections:
            self.fail(f'pad {instance.name}: bidirectional pads are not supported')
        if 'p2c' in connections:
            if len(connections['p2c']) != 1:
                self.fail(f'pad {instance.name}: p2c is not connected')
            self.input_pads[port] = connections['p2c'][0]
        else:
            if len(connections['c2p']) != 1:
                self.fail(f'pad {instance.name}: c2p is not connected')
            self.output_pads[port] = connections['c2p'][0]
        if port in self.pad_of_port:
            self.fail(f'port {port} has two pads')
        self.pad_of_port[port] = instance.name

    def resolve_ports(self):
        model = self.model
        module = self.module
        self.port_net = {}
        for port in module.input_bits():
            self.port_net[port] = model.net(self.input_pads.get(port, port))
        for port in module.output_bits():
            self.port_net[port] = model.net(self.output_pads.get(port, port))
        for signal, (port, pad) in self.pins.items():
            if port not in self.port_net:
                self.fail(f'pins file: port {port} of {signal} is not a port of {module.name}')
            if port in self.pad_of_port and self.pad_of_port[port] != pad:
                self.fail(f'pins file: {signal} names pad {pad}, the netlist has {self.pad_of_port[port]}')
        if self.clock_signal not in self.pins:
            self.fail(f'pins file: clock signal {self.clock_signal} missing')
        self.test_mode_port = self.pins['test_mode'][0]
        self.scan_enable_port = self.pins['scan_en'][0]
        self.clock_port = self.pins[self.clock_signal][0]
        if self.reset_port is not None and self.reset_port not in self.holds:
            self.fail(f'reset port {self.reset_port} has no held value')
        for port in list(self.holds) + list(self.idles):
            if port not in self.port_net or self.port_direction[port] != 'input':
                self.fail(f'held port {port} is not an input of {module.name}')
        self.scan_in_ports = {}
        self.scan_out_ports = {}
        for signal, (port, _) in self.pins.items():
            match = re.fullmatch(r'chain(\d+)_(in|out)', signal)
            if match:
                table = self.scan_in_ports if match.group(2) == 'in' else self.scan_out_ports
                table[int(match.group(1))] = port
        for chain in range(len(self.chains)):
            if chain not in self.scan_in_ports or chain not in self.scan_out_ports:
                self.fail(f'pins file: scan-in or scan-out port of chain {chain} missing')

        # Set capture and shift values of the ports
        self.capture_ports = {self.test_mode_port: 1, self.scan_enable_port: 0, self.clock_port: 0}
        for port, value in self.holds.items():
            self.capture_ports.setdefault(port, value)
        self.shift_ports = {self.test_mode_port: 1, self.scan_enable_port: 1, self.clock_port: 0}
        scan_inputs = set(self.scan_in_ports.values())
        for port in module.input_bits():
            if port in self.shift_ports or port in scan_inputs:
                continue
            self.shift_ports[port] = self.holds.get(port, self.idles.get(port, 0))
        model.input_ports = [(port, self.port_net[port]) for port in module.input_bits()
                             if port not in self.capture_ports]
        model.inputs.extend(net for _, net in model.input_ports)
        model.output_ports = [(port, self.port_net[port]) for port in module.output_bits()]
        model.port_net = dict(self.port_net)
        model.capture_ports = dict(self.capture_ports)
        model.shift_ports = dict(self.shift_ports)
        model.clock_port = self.clock_port
        model.test_mode_port = self.test_mode_port
        model.scan_enable_port = self.scan_enable_port
        model.held_ports = {port: value for port, value in self.capture_ports.items() if port != self.test_mode_port}
        model.reset_port = self.reset_port
        model.scan_in_ports = [self.scan_in_ports[chain] for chain in range(len(self.chains))]
        model.pad_of_port = dict(self.pad_of_port)
        model.pad_instances = set(self.pad_of_port.values())
        model.blackbox_instances = {instance.name for instance in self.macros}

    def connection(self, instance, pin, required=True):
        bits = instance.connections.get(pin)
        if not bits:
            if required:
                self.fail(f'instance {instance.name}: pin {pin} is not connected')
            return None
        if len(bits) != 1:
            self.fail(f'instance {instance.name}: pin {pin} connects {len(bits)} bits')
        return self.model.net(bits[0])

    def add_gate(self, gate):
        self.model.gates.append(gate)
        return len(self.model.gates) - 1

    def add_logic(self):
        model = self.model
        self.tie_sources = {}
        for instance in self.ties:
            cell = self.cells[instance.cell]
            pin = cell.outputs[0]
            net = self.connection(instance, pin, required=False)
            if net is not None:
                self.tie_sources[net] = cell.tie_value
                self.sites[(instance.name, pin)] = ('stem', net)
        literals = {bit for instance in self.module.instances for bits in instance.connections.values()
                    for bit in bits if bit in (CONST0, CONST1)}
        for name in literals:
            self.tie_sources[model.net(name)] = 1 if name == CONST1 else 0

        for instance in self.logic:
            cell = self.cells[instance.cell]
            inputs = [self.connection(instance, pin) for pin in cell.inputs]
            for pin in cell.outputs:
                if pin not in cell.tables:
                    continue
                output = self.connection(instance, pin, required=False)
                if output is None:
                    continue
                index = self.add_gate(Gate(instance.name, instance.cell, inputs, list(cell.inputs),
                                           output, pin, cell.tables[pin]))
                self.sites[(instance.name, pin)] = ('stem', output)
                for position, input_pin in enumerate(cell.inputs):
                    self.sites[(instance.name, input_pin)] = ('branch', index, position)

        # Split each clock gate into an enable node and a gated-clock node
        for instance in self.clock_gates:
            cell = self.cells[instance.cell]
            gate_def = cell.clock_gate
            enable_inputs = [self.connection(instance, pin) for pin in gate_def.enable_inputs]
            enable = model.net(f'{instance.name}/enable')
            enable_index = self.add_gate(Gate(instance.name, instance.cell, enable_inputs,
                                              list(gate_def.enable_inputs), enable, 'enable',
                                              gate_def.enable_table))
            for position, pin in enumerate(gate_def.enable_inputs):
                self.sites[(instance.name, pin)] = ('branch', enable_index, position)
            clock = self.connection(instance, gate_def.clock)
            output = self.connection(instance, gate_def.output, required=False)
            if output is None:
                continue
            index = self.add_gate(Gate(instance.name, instance.cell, [clock, enable],
                                       [gate_def.clock, 'enable'], output, gate_def.output, 0b1000))
            self.clock_outputs[index] = enable
            self.sites[(instance.name, gate_def.clock)] = ('branch', index, 0)
            self.sites[(instance.name, gate_def.output)] = ('stem', output)

    def add_flops(self):
        model = self.model
        chain_position = {}
        for chain, names in enumerate(self.chains):
            for position, name in enumerate(names):
                if name in chain_position:
                    self.fail(f'chains: {name} appears twice')
                chain_position[name] = (chain, position)
        self.chain_position = chain_position
        flop_by_name = {instance.name: instance for instance in self.flops}
        for name in chain_position:
            if name not in flop_by_name:
                if name in self.instance_of:
                    self.fail(f'chains: {name} is a {self.instance_of[name].cell}, not a flop')
                self.fail(f'chains: {name} is not in the netlist')
        self.scan_flops = {}
        self.nonscan_flops = []
        for instance in self.flops:
            cell = self.cells[instance.cell]
            flop = cell.flop
            outputs = {}
            for pin, inverted in flop.outputs.items():
                net = self.connection(instance, pin, required=False)
                if net is None:
                    continue
                if inverted and instance.name in chain_position:
                    self.fail(f'scan flop {instance.name}: inverted output {pin} is not supported')
                outputs[pin] = net
                self.sites[(instance.name, pin)] = ('stem', net)
            if instance.name in chain_position:
                q_pin = next(pin for pin, inverted in flop.outputs.items() if not inverted)
                q_net = outputs.get(q_pin)
                if q_net is None:
                    q_net = model.net(f'{instance.name}/{q_pin}')
                model.inputs.append(q_net)
                self.scan_flops[instance.name] = {'instance': instance, 'cell': cell, 'q_pin': q_pin, 'q': q_net}
            else:
                for net in outputs.values():
                    model.unknowns.append(net)
                self.nonscan_flops.append({'instance': instance, 'cell': cell, 'outputs': outputs})
        for instance in self.latches:
            cell = self.cells[instance.cell]
            for pin in cell.outputs:
                net = self.connection(instance, pin, required=False)
                if net is not None:
                    model.unknowns.append(net)
                    self.sites[(instance.name, pin)] = ('stem', net)

    def add_macros(self):
        model = self.model
        driven = set(gate.output for gate in model.gates)
        driven.update(self.tie_sources)
        driven.update(model.inputs)
        driven.update(model.unknowns)
        driven.update(self.port_net[port] for port in self.module.input_bits())
        observed = set()
        unknown = set()
        self.macro_inputs = {}
        for instance in self.macros:
            inputs = self.macro_inputs.setdefault(instance.name, set())
            for bits in instance.connections.values():
                for bit in bits:
                    net = model.net(bit)
                    if net in driven:
                        observed.add(net)
                        inputs.add(net)
                    else:
                        unknown.add(net)
        model.blackbox_observes = sorted(observed)
        model.unknowns.extend(sorted(unknown))

    def classify_memories(self):
        """Keep SRAM inputs as observe points only where test mode leaves the memory enable free."""
        model = self.model
        model.memories = []
        enabled_inputs = set()
        disabled_inputs = set()
        for instance in self.macros:
            enables = []
            for pin, bits in sorted(instance.connections.items()):
                if re.fullmatch(r'[A-Z]_MEN', pin) and len(bits) == 1:
                    enables.append((pin, self.mode_values[model.net(bits[0])]))
            enabled = not enables or any(value != 0 for _, value in enables)
            model.memories.append({'instance': instance.name, 'cell': instance.cell, 'enables': enables,
                                   'enabled': enabled})
            (enabled_inputs if enabled else disabled_inputs).update(self.macro_inputs[instance.name])
        model.blackbox_observes = sorted(enabled_inputs)
        model.disabled_observes = sorted(disabled_inputs - enabled_inputs)
        disabled = [memory for memory in model.memories if not memory['enabled']]
        if disabled:
            self.progress(f'model: {len(disabled)} of {len(model.memories)} SRAMs have every memory enable held at 0 '
                          f'by test_mode, so their {len(model.disabled_observes)} input nets are not observed')

    def levelize(self):
        model = self.model
        sources = set(model.inputs) | set(model.unknowns) | set(self.tie_sources)
        sources.update(self.port_net[port] for port in self.module.input_bits())
        driven = {}
        for index, gate in enumerate(model.gates):
            if gate.output in driven:
                self.fail(f'net {model.nets[gate.output]} is driven by {model.gates[driven[gate.output]].name} '
                          f'and {gate.name}')
            if gate.output in sources:
                self.fail(f'net {model.nets[gate.output]} is driven by {gate.name} and by a source')
            driven[gate.output] = index
        floating = set()
        for gate in model.gates:
            for net in gate.inputs:
                if net not in driven and net not in sources:
                    floating.add(net)
        if floating:
            self.progress(f'model: {len(floating)} undriven nets are X sources, '
                          f'for example {model.nets[min(floating)]}')
            model.unknowns.extend(sorted(floating))
        model.floating = sorted(floating)

        # Order gates by Kahn's algorithm
        waiting = [0] * len(model.gates)
        readers = {}
        for index, gate in enumerate(model.gates):
            for net in set(gate.inputs):
                if net in driven:
                    waiting[index] += 1
                    readers.setdefault(net, []).append(index)
        ready = [index for index in range(len(model.gates)) if waiting[index] == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for reader in readers.get(model.gates[index].output, ()):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(model.gates):
            stuck = [model.gates[index].name for index in range(len(model.gates)) if waiting[index]]
            self.fail(f'combinational loop through {len(stuck)} gates, for example {", ".join(stuck[:5])}')
        renumber = {old: new for new, old in enumerate(order)}
        model.gates = [model.gates[old] for old in order]
        self.sites = {key: (site[0], renumber[site[1]], site[2]) if site[0] == 'branch' else site
                      for key, site in self.sites.items()}
        self.clock_outputs = {renumber[index]: net for index, net in self.clock_outputs.items()}
        model.finish()

    def values_for(self, ports):
        sources = dict(self.tie_sources)
        for port, value in ports.items():
            sources[self.port_net[port]] = value
        return sources

    def propagate(self):
        model = self.model
        model.constants = self.values_for(self.capture_ports)
        model.tie_constants = dict(self.tie_sources)
        self.capture_values = constant_values(model, model.constants)
        clock_free = {port: value for port, value in self.capture_ports.items() if port != self.clock_port}
        self.clock_values = constant_values(model, self.values_for(clock_free))
        shift_free = {port: value for port, value in self.shift_ports.items() if port != self.clock_port}
        self.shift_values = constant_values(model, self.values_for(shift_free))
        self.reset_values = constant_values(model, self.values_for(
            {self.test_mode_port: 1, self.scan_enable_port: 1}))
        model.shift_constants = self.values_for(self.shift_ports)
        model.test_mode_constants = self.values_for({self.test_mode_port: 1})
        self.mode_values = constant_values(model, model.test_mode_constants)
        self.classify_memories()

    def trace_back(self, net, values, stop, path, sides):
        """Follow a net back through single-dependence gates; return (end net, inversion)."""
        model = self.model
        inversion = 0
        for _ in range(len(model.gates) + 1):
            if net in stop:
                return net, inversion
            index = model.driver[net]
            if index < 0:
                return net, inversion
            gate = model.gates[index]
            if index in self.clock_outputs:
                pin = 0
                invert = 0
            else:
                known = [values[source] for source in gate.inputs]
                found = single_dependence(gate.table, len(gate.inputs), known)
                if found is None:
                    return net, inversion
                pin, invert = found
                count = len(gate.inputs)
                for side, source in enumerate(gate.inputs):
                    if side == pin or known[side] is None:
                        continue
                    flipped = list(known)
                    flipped[side] = 1 - known[side]
                    flipped[pin] = None
                    if not depends_on(gate.table, count, flipped, pin):
                        sides.append((index, side, 1 - known[side]))
            path.append((index, pin, invert))
            inversion ^= invert
            net = gate.inputs[pin]
        self.fail(f'trace from {model.nets[net]} does not end')

    def clock_trace(self, instance, pin, memo):
        model = self.model
        net = self.connection(instance, pin)
        if net in memo:
            return memo[net]
        clock_net = self.port_net[self.clock_port]
        path = []
        sides = []
        end, inversion = self.trace_back(net, self.clock_values, {clock_net} | set(memo), path, sides)
        if end == clock_net:
            result = {'reached': True, 'inversion': inversion, 'enables': [], 'path': path, 'sides': sides}
        elif end in memo:
            previous = memo[end]
            result = {'reached': previous['reached'], 'inversion': inversion ^ previous['inversion'],
                      'enables': list(previous['enables']), 'path': path + previous['path'],
                      'sides': sides + previous['sides'], 'end': previous.get('end')}
        else:
            result = {'reached': False, 'inversion': inversion, 'enables': [], 'path': path, 'sides': sides,
                      'end': model.nets[end]}
        for index, _, _ in path:
            if index in self.clock_outputs:
                result['enables'].insert(0, self.clock_outputs[index])
        result['enables'] = sorted(set(result['enables']))
        memo[net] = result
        return result

    def add_captures(self):
        model = self.model
        memo = {}
        self.clock_paths = {}
        for name, info in self.scan_flops.items():
            instance = info['instance']
            flop = info['cell'].flop
            trace = self.clock_trace(instance, flop.clock, memo)
            if not trace['reached']:
                self.fail(f'scan flop {name}: clock pin {flop.clock} does not trace to {self.clock_port} '
                          f'in capture (stops at {trace["end"]})')
            if trace['inversion']:
                self.fail(f'scan flop {name}: clock pin {flop.clock} sees {self.clock_port} inverted')
            self.check_asynchronous(name, instance, info['cell'])
            self.clock_paths[name] = trace
        for info in self.nonscan_flops:
            instance = info['instance']
            trace = self.clock_trace(instance, info['cell'].flop.clock, memo)
            info['clocked'] = trace['reached'] and not trace['inversion'] and not trace['enables']
            if info['clocked']:
                self.clock_paths[instance.name] = trace

        # Append one capture node per scan flop
        # The node also takes the flop's asynchronous reset pins, so that the reset tree has sites and a path to the
        # captured value; the reset table gives the value the flop holds after a reset pulse without a clock.
        model.scan_flops = {}
        self.reset_tables = {}
        for chain, names in enumerate(self.chains):
            for position, name in enumerate(names):
                info = self.scan_flops[name]
                instance = info['instance']
                flop = info['cell'].flop
                data = [self.connection(instance, pin) for pin in flop.next_state_inputs]
                enables = self.clock_paths[name]['enables']
                resets = self.reset_pins.get(name, [])
                first_reset = len(data) + 1 + len(enables)
                count = first_reset + len(resets)
                table = 0
                reset_table = 0
                for minterm in range(1 << count):
                    state = minterm >> len(data) & 1
                    enabled = all(minterm >> (len(data) + 1 + k) & 1 for k in range(len(enables)))
                    value = flop.next_state_table >> (minterm & ((1 << len(data)) - 1)) & 1 if enabled else state
                    held = state
                    for k, (_, _, active, reset_value) in enumerate(resets):
                        if (minterm >> (first_reset + k) & 1) == active:
                            value = held = reset_value
                    if value:
                        table |= 1 << minterm
                    if held:
                        reset_table |= 1 << minterm
                captured = model.net(f'{name}/captured')
                pins = (list(flop.next_state_inputs) + [info['q_pin']] + [f'enable{k}' for k in range(len(enables))]
                        + [pin for pin, _, _, _ in resets])
                inputs = data + [info['q']] + enables + [net for _, net, _, _ in resets]
                index = self.add_gate(Gate(name, 'capture', inputs, pins, captured, 'captured', table))
                for position_in, pin in enumerate(flop.next_state_inputs):
                    self.sites[(name, pin)] = ('branch', index, position_in)
                for k, (pin, _, _, _) in enumerate(resets):
                    self.sites[(name, pin)] = ('branch', index, first_reset + k)
                self.reset_tables[index] = (reset_table, list(range(first_reset, count)))
                self.sites[(name, info['q_pin'])] = ('stem', info['q'])
                model.observes.append(captured)
                model.scan_flops[name] = {'chain': chain, 'position': position, 'q': info['q'], 'gate': index,
                                          'captured': captured, 'cell': instance.cell, 'q_pin': info['q_pin']}
        model.observes = [net for _, net in model.output_ports] + model.observes
        model.finish()
        model.chains = []
        for chain, names in enumerate(self.chains):
            model.chains.append({'index': chain, 'flops': list(names),
                                 'in_port': self.scan_in_ports[chain], 'out_port': self.scan_out_ports[chain]})
        model.nonscan_flops = [{'instance': info['instance'].name, 'cell': info['instance'].cell,
                                'outputs': info['outputs'], 'clocked': info['clocked'],
                                'inverted': {pin for pin in info['outputs'] if info['cell'].flop.outputs[pin]},
                                'pins': {pin: self.connection(info['instance'], pin, required=False)
                                         for pin in info['cell'].inputs},
                                'next_state_inputs': info['cell'].flop.next_state_inputs,
                                'next_state_table': info['cell'].flop.next_state_table,
                                'resets': self.asynchronous_pins(info['cell'])}
                               for info in self.nonscan_flops]
        model.clock_paths = self.clock_paths
        model.reset_tables = dict(self.reset_tables)
        model.clock_pins = {name: self.cells[self.instance_of[name].cell].flop.clock for name in self.clock_paths}
        model.sites = self.sites

    def asynchronous_pins(self, cell):
        """Single-pin clear and preset of a flop as (pin, active value, value set)."""
        found = []
        for text, value in ((cell.flop.preset, 1), (cell.flop.clear, 0)):
            if not text:
                continue
            tree = parse_expression(text)
            variables = expression_variables(tree)
            if len(variables) == 1:
                found.append((variables[0], 1 if truth_table(tree, variables) >> 1 & 1 else 0, value))
        return found

    def check_asynchronous(self, name, instance, cell):
        flop = cell.flop
        for label, text in (('clear', flop.clear), ('preset', flop.preset)):
            if not text:
                continue
            tree = parse_expression(text)
            variables = expression_variables(tree)
            table = truth_table(tree, variables)
            nets = [self.connection(instance, pin) for pin in variables]
            values = [self.capture_values[net] for net in nets]
            if table_value(table, len(variables), values) != 0:
                pins = ', '.join(variables)
                self.fail(f'scan flop {name}: {label} ({pins}) is not held inactive by the capture constants')
            if len(variables) != 1:
                self.fail(f'scan flop {name}: {label} of several pins ({pins}) is not supported')
            active = 1 if table >> 1 & 1 else 0
            self.reset_pins.setdefault(name, []).append((variables[0], nets[0], active, 0 if label == 'clear' else 1))

    def trace_scan_paths(self):
        model = self.model
        self.scan_paths = []
        for chain, names in enumerate(self.chains):
            segments = []
            previous = self.port_net[self.scan_in_ports[chain]]
            for name in names + [None]:
                if name is None:
                    target = self.port_net[self.scan_out_ports[chain]]
                    label = f'scan-out port {self.scan_out_ports[chain]}'
                    pin = None
                else:
                    instance = self.scan_flops[name]['instance']
                    pin = self.scan_data_pin(self.scan_flops[name]['cell'])
                    target = self.connection(instance, pin)
                    label = f'{name} pin {pin}'
                path = []
                sides = []
                end, inversion = self.trace_back(target, self.shift_values, {previous}, path, sides)
                if end != previous:
                    self.fail(f'chain {chain}: {label} does not trace back to {model.nets[previous]} in shift '
                              f'(stops at {model.nets[end]})')
                segments.append({'flop': name, 'pin': pin, 'path': path, 'sides': sides, 'inversion': inversion})
                if name is not None:
                    previous = self.scan_flops[name]['q']
            self.scan_paths.append(segments)
        model.scan_paths = self.scan_paths
        model.scan_enable_pins = {name: self.scan_enable_pin(info['cell']) for name, info in self.scan_flops.items()}

    def scan_data_pin(self, cell):
        return self.scan_pins(cell)[0]

    def scan_enable_pin(self, cell):
        return self.scan_pins(cell)[1]

    def scan_pins(self, cell):
        """Scan data and scan enable pins read from the next-state function."""
        flop = cell.flop
        names = flop.next_state_inputs
        count = len(names)
        for enable in range(count):
            for data in range(count):
                if data == enable:
                    continue
                values = [None] * count
                values[enable] = 1
                found = single_dependence(flop.next_state_table, count, values)
                if found == (data, 0):
                    return names[data], names[enable]
        self.fail(f'cell {cell.name}: cannot find the scan data and scan enable pins')

    def trace_resets(self):
        model = self.model
        self.reset_paths = {}
        for name, entries in self.reset_pins.items():
            for pin, net, active, _ in entries:
                path = []
                self.trace_back(net, self.reset_values, set(), path, [])
                self.reset_paths[(name, pin)] = {'active': active, 'path': path}
        for info in self.nonscan_flops:
            if not info['clocked']:
                continue
            instance = info['instance']
            flop = info['cell'].flop
            for text in (flop.clear, flop.preset):
                if not text:
                    continue
                tree = parse_expression(text)
                variables = expression_variables(tree)
                if len(variables) != 1:
                    continue
                table = truth_table(tree, variables)
                active = 1 if table >> 1 & 1 else 0
                net = self.connection(instance, variables[0])
                path = []
                self.trace_back(net, self.reset_values, set(), path, [])
                self.reset_paths[(instance.name, variables[0])] = {'active': active, 'path': path}
        model.reset_paths = self.reset_paths

    def trace_scan_enable(self):
        """Tree from the scan_en port to the scan flops' enable pins, through gates that pass it unchanged in test mode."""
        model = self.model
        root = self.port_net[self.scan_enable_port]
        enable_nets = set()
        for info in self.scan_flops.values():
            pin = self.scan_enable_pin(info['cell'])
            enable_nets.add(self.connection(info['instance'], pin))
        tree = []

        def visit(net):
            found = net in enable_nets
            for index in model.fanout[net]:
                gate = model.gates[index]
                if gate.cell == 'capture' or gate.inputs.count(net) != 1:
                    continue
                pin = gate.inputs.index(net)
                known = [None if side == pin else self.mode_values[source] for side, source in enumerate(gate.inputs)]
                if single_dependence(gate.table, len(gate.inputs), known) != (pin, 0):
                    continue
                if visit(gate.output):
                    tree.append((index, pin))
                    found = True
            return found

        visit(root)
        model.scan_enable_tree = sorted(tree)

    def derive_groups(self):
        """Find the stagger state that opens each chain's clock in shift."""
        model = self.model
        counter = [info for info in model.nonscan_flops if info['clocked']]
        model.counter_flops = counter
        if len(counter) > 6:
            self.fail(f'{len(counter)} clocked non-scan flops; a stagger counter of this size is not supported')
        states = 1 << len(counter)
        enable_nets = sorted({net for trace in self.clock_paths.values() for net in trace['enables']})
        base = dict(model.shift_constants)
        base.pop(self.port_net[self.clock_port], None)
        enable_values = {}
        next_states = {}
        for state in range(states):
            sources = dict(base)
            for bit, info in enumerate(counter):
                for pin, net in info['outputs'].items():
                    sources[net] = (state >> bit & 1) ^ (pin in info['inverted'])
            values = constant_values(model, sources)
            enable_values[state] = {net: values[net] for net in enable_nets}
            following = 0
            for bit, info in enumerate(counter):
                data = [values[info['pins'][pin]] if info['pins'][pin] is not None else None
                        for pin in info['next_state_inputs']]
                value = table_value(info['next_state_table'], len(data), data)
                if value is None:
                    self.fail(f'stagger counter flop {info["instance"]}: next state unknown in shift')
                following |= value << bit
            next_states[state] = following

        # Order the counter bits so that the count advances by one
        order = None
        for permutation in itertools.permutations(range(len(counter))):
            def encode(state):
                return sum((state >> bit & 1) << position for position, bit in enumerate(permutation))
            if all(encode(next_states[state]) == (encode(state) + 1) % states for state in range(states)):
                order = permutation
                break
        if order is None:
            self.fail('the clocked non-scan flops do not count up by one in shift')

        def count_of(state):
            return sum((state >> bit & 1) << position for position, bit in enumerate(order))

        model.counter_order = [counter[bit]['instance'] for bit in order]
        for chain in model.chains:
            open_states = None
            for name in chain['flops']:
                enables = self.clock_paths[name]['enables']
                states_open = {count_of(state) for state in range(states)
                               if all(enable_values[state][net] == 1 for net in enables)}
                open_states = states_open if open_states is None else open_states & states_open
            if not open_states or len(open_states) != 1 and states > 1:
                self.fail(f'chain {chain["index"]}: shift clock opens in counts {sorted(open_states or [])}, '
                          'expected exactly one')
            chain['group'] = min(open_states)
        model.shift_enable_values = enable_values
        model.counter_states = states


def build_model(module, cells, chains, pins, holds, idles, clock_signal, blackbox, reset_port=None, progress=print):
    return _Builder(module, cells, chains, pins, holds, idles, clock_signal, blackbox, reset_port, progress).build()


# Reset pulse view

def reset_view(model):
    """The capture model with every clock held, the reset port active and the inputs at their shift values.

    The capture nodes take their reset tables, so a scan flop's captured value is its reset value where its
    asynchronous reset is active and its loaded value elsewhere. The inputs are the scan flops' loaded values.
    """
    if model.reset_port is None:
        raise ModelError('no reset port given')
    view = copy.copy(model)
    view.gates = list(model.gates)
    for index, (table, _) in model.reset_tables.items():
        gate = model.gates[index]
        view.gates[index] = Gate(gate.name, gate.cell, gate.inputs, gate.pins, gate.output, gate.out_pin, table)
    order = [model.scan_flops[name] for chain in model.chains for name in chain['flops']]
    view.inputs = [info['q'] for info in order]
    view.observes = [info['captured'] for info in order]
    view.constants = _procedure_constants(model, active=True)
    view.release_constants = _procedure_constants(model, active=False)

    # Check that the reset pins follow the reset port alone
    values = constant_values(view, view.constants)
    floating = [view.gates[index].name for index, (_, positions) in model.reset_tables.items()
                if any(values[view.gates[index].inputs[position]] is None for position in positions)]
    if floating:
        raise ModelError(f'{len(floating)} scan flops have a reset pin that the reset pulse leaves unknown, '
                         f'for example {floating[0]}')
    view.reset_flops = sum(1 for index in model.reset_tables
                           if values[model.gates[index].output] is not None)

    # Find the state of the stagger counter after the pulse
    view.counter_after = {}
    for info in model.counter_flops:
        after = None
        for pin, active, value in info['resets']:
            net = info['pins'].get(pin)
            if net is not None and values[net] == active:
                after = value
        view.counter_after[info['instance']] = after
    return view


def _procedure_constants(model, active):
    ports = dict(model.shift_ports)
    ports[model.clock_port] = 0
    for port in model.scan_in_ports:
        ports[port] = 0
    held = model.held_ports[model.reset_port]
    ports[model.reset_port] = 1 - held if active else held
    constants = dict(model.tie_constants)
    for port, value in ports.items():
        constants[model.port_net[port]] = value
    return constants
