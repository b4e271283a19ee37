# Stuck-at fault list

import heapq
import importlib

from .liberty import expression_variables, parse_expression, truth_table
from .simulate import Simulator, constant_values, depends_on, table_value

CLASS_ORDER = ['DS', 'DI', 'PD', 'UU', 'TI', 'BL', 'RE', 'AU', 'ND', 'AB']
UNDETECTABLE = ('UU', 'TI', 'BL', 'RE')
DETECTED = ('DS', 'DI')


class Fault:
    __slots__ = ('id', 'instance', 'pin', 'stuck', 'representative')

    def __init__(self, identifier, instance, pin, stuck):
        self.id = identifier
        self.instance = instance
        self.pin = pin
        self.stuck = stuck
        self.representative = identifier


class FaultClass:
    __slots__ = ('representative', 'members', 'site', 'status', 'proof', 'pattern')

    def __init__(self, representative, members, site):
        self.representative = representative
        self.members = members
        self.site = site
        self.status = None
        self.proof = ''
        self.pattern = None


class FaultList:
    def __init__(self):
        self.faults = []
        self.classes = []
        self.excluded = {}
        self.by_key = {}
        self.pin_net = {}


def _cofactor_constant(table, count, pin, value):
    seen = set()
    for minterm in range(1 << count):
        if (minterm >> pin & 1) == value:
            seen.add(table >> minterm & 1)
    return seen.pop() if len(seen) == 1 else None


def _clock_gate_table(cell):
    gate = cell.clock_gate
    tree = parse_expression(cell.functions[gate.output])
    variables = expression_variables(tree)
    return truth_table(tree, variables), variables


def build_fault_list(module, cells, model):
    result = FaultList()
    faults = result.faults

    # List pins of cells with a logic function
    for instance in module.instances:
        cell = cells.get(instance.cell)
        if cell is None:
            if instance.name in model.pad_instances:
                category = 'signal pad'
            elif instance.name in model.blackbox_instances:
                category = 'SRAM black box'
            else:
                category = 'power pad, corner, bond pad or pad filler'
            result.excluded[category] = result.excluded.get(category, 0) + 1
            continue
        if cell.kind == 'none':
            category = 'fill, decap or antenna cell'
            result.excluded[category] = result.excluded.get(category, 0) + 1
            continue
        for pin in cell.pins:
            for stuck in (0, 1):
                fault = Fault(len(faults), instance.name, pin, stuck)
                bits = instance.connections.get(pin)
                if bits and len(bits) == 1:
                    result.pin_net[(instance.name, pin)] = bits[0]
                faults.append(fault)
                result.by_key[(instance.name, pin, stuck)] = fault.id

    parent = list(range(len(faults)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def union(first, second):
        if first is None or second is None:
            return
        a, b = find(first), find(second)
        if a != b:
            if a < b:
                parent[b] = a
            else:
                parent[a] = b

    key = result.by_key

    # Collapse inside cells by their truth tables
    for instance in module.instances:
        cell = cells.get(instance.cell)
        if cell is None:
            continue
        if cell.kind == 'logic' and len(cell.tables) == 1:
            output, table = next(iter(cell.tables.items()))
            count = len(cell.inputs)
            for position, pin in enumerate(cell.inputs):
                for value in (0, 1):
                    constant = _cofactor_constant(table, count, position, value)
                    if constant is not None:
                        union(key.get((instance.name, pin, value)), key.get((instance.name, output, constant)))
        elif cell.kind == 'clock_gate':
            table, variables = _clock_gate_table(cell)
            for position, pin in enumerate(variables):
                if pin not in cell.direction:
                    continue
                for value in (0, 1):
                    constant = _cofactor_constant(table, len(variables), position, value)
                    if constant is not None:
                        union(key.get((instance.name, pin, value)),
                              key.get((instance.name, cell.clock_gate.output, constant)))

    # Collapse across nets with a single load
    drivers = {}
    loads = {}
    output_ports = set(module.output_bits())
    input_ports = set(module.input_bits())
    macro_nets = []
    for instance in module.instances:
        cell = cells.get(instance.cell)
        for pin, bits in instance.connections.items():
            if len(bits) != 1:
                if cell is None:
                    macro_nets.extend((instance.name, pin, bit) for bit in bits)
                continue
            bit = bits[0]
            if cell is not None:
                direction = cell.direction.get(pin)
                if direction == 'input':
                    loads.setdefault(bit, []).append((instance.name, pin))
                elif direction in ('output', 'inout'):
                    drivers.setdefault(bit, []).append((instance.name, pin))
            elif pin == 'p2c':
                drivers.setdefault(bit, []).append((instance.name, pin))
            elif pin == 'c2p':
                loads.setdefault(bit, []).append((instance.name, pin))
            elif pin != 'pad':
                macro_nets.append((instance.name, pin, bit))
    for instance_name, pin, bit in macro_nets:
        if bit in drivers:
            loads.setdefault(bit, []).append((instance_name, pin))
        else:
            drivers.setdefault(bit, []).append((instance_name, pin))
    for bit in output_ports:
        loads.setdefault(bit, []).append(('', bit))
    for bit in input_ports:
        drivers.setdefault(bit, []).append(('', bit))
    for bit, sinks in loads.items():
        sources = drivers.get(bit, [])
        if len(sinks) != 1 or len(sources) != 1:
            continue
        for value in (0, 1):
            union(key.get(sources[0] + (value,)), key.get(sinks[0] + (value,)))

    # Form classes with a representative that has a model site
    members = {}
    for fault in faults:
        members.setdefault(find(fault.id), []).append(fault.id)
    for _, ids in sorted(members.items()):
        ids.sort()
        for identifier in ids:
            faults[identifier].representative = ids[0]
        site = None
        for identifier in ids:
            site = model_site(model, faults[identifier])
            if site is not None:
                break
        result.classes.append(FaultClass(ids[0], ids, site))
    return result


def model_site(model, fault):
    site = model.sites.get((fault.instance, fault.pin))
    if site is None:
        return None
    if site[0] == 'stem':
        return (site[1], -1, -1, fault.stuck)
    gate = model.gates[site[1]]
    return (gate.inputs[site[2]], site[1], site[2], fault.stuck)


# Flush rule

def flush_claims(model):
    """Faults the chain flush detects, as {(instance, pin, stuck): reason}."""
    claims = {}

    def claim(instance, pin, stuck, reason):
        claims.setdefault((instance, pin, stuck), reason)

    def claim_path(path, reason):
        for index, pin, _ in path:
            gate = model.gates[index]
            for value in (0, 1):
                claim(gate.name, gate.pins[pin], value, reason)
                claim(gate.name, gate.out_pin, value, reason)

    def claim_sides(sides, reason):
        for index, side, value in sides:
            gate = model.gates[index]
            claim(gate.name, gate.pins[side], value, reason)

    for chain in model.scan_paths:
        for segment in chain:
            claim_path(segment['path'], 'scan path')
            claim_sides(segment['sides'], 'scan path select')
            if segment['flop'] is not None:
                for value in (0, 1):
                    claim(segment['flop'], segment['pin'], value, 'scan path')
    for name, info in model.scan_flops.items():
        for value in (0, 1):
            claim(name, info['q_pin'], value, 'scan path')
        claim(name, model.scan_enable_pins[name], 0, 'scan enable')
    for index, pin in model.scan_enable_tree:
        gate = model.gates[index]
        claim(gate.name, gate.pins[pin], 0, 'scan enable')
        claim(gate.name, gate.out_pin, 0, 'scan enable')

    for name, trace in model.clock_paths.items():
        claim_path(trace['path'], 'clock network')
        claim_sides(trace['sides'], 'clock mux select')
        for value in (0, 1):
            claim(name, model.clock_pins[name], value, 'clock network')

    for (name, pin), reset in model.reset_paths.items():
        active = reset['active']
        claim(name, pin, active, 'asynchronous reset')
        for index, position, invert in reset['path']:
            gate = model.gates[index]
            claim(gate.name, gate.out_pin, active, 'asynchronous reset')
            active ^= invert
            claim(gate.name, gate.pins[position], active, 'asynchronous reset')
    return claims


def stagger_detections(model, fault_list, candidates):
    """Classes whose fault changes a group gate enable or the stagger count in shift."""
    states = model.counter_states
    group_enables = sorted({net for net, value in model.shift_enable_values[0].items()
                            if len({model.shift_enable_values[state][net] for state in range(states)}) > 1})
    counter_data = []
    for info in model.counter_flops:
        for pin in info['next_state_inputs']:
            if info['pins'][pin] is not None:
                counter_data.append(info['pins'][pin])
    observes = group_enables + counter_data
    simulator = Simulator(model, width=states, observes=observes)
    assignment = {}
    for bit, name in enumerate(model.counter_order):
        info = next(entry for entry in model.counter_flops if entry['instance'] == name)
        high = sum(1 << state for state in range(states) if state >> bit & 1)
        for pin, net in info['outputs'].items():
            level = ((1 << states) - 1) & ~high if pin in info['inverted'] else high
            assignment[net] = (level, ((1 << states) - 1) & ~level)
    constants = {net: value for net, value in model.shift_constants.items()
                 if net != model.port_net[model.clock_port]}
    simulator.good(assignment, count=states, constants=constants)
    one, zero = simulator.one, simulator.zero
    found = []
    for fault_class in candidates:
        site = fault_class.site
        detected = False
        if site is not None:
            detected = simulator.simulate_fault(site)[0] != 0
        else:
            for identifier in fault_class.members:
                fault = fault_list.faults[identifier]
                for info in model.counter_flops:
                    if info['instance'] != fault.instance or fault.pin not in info['next_state_inputs']:
                        continue
                    net = info['pins'][fault.pin]
                    if net is not None and (one[net] if fault.stuck == 0 else zero[net]):
                        detected = True
        if detected:
            found.append(fault_class)
    return found, group_enables


# Flush detection

def flush_verdicts(model, fault_list, classes, options=None, progress=print):
    """Verdicts of the sequential flush simulation, a Result per class, and the source of the decision.

    The verdicts are None when the tracing rule decides: asked for with flush_rule, or atpg.seqsim lacks
    flush_detections. A simulator that is present and fails stops the run.
    """
    if options is not None and getattr(options, 'flush_rule', False):
        return None, 'fallback: tracing rule (chosen with --flush-rule)'
    try:
        seqsim = importlib.import_module(f'{__package__}.seqsim')
    except ModuleNotFoundError as error:
        if error.name != f'{__package__}.seqsim':
            raise
        seqsim = None
    if seqsim is None or not hasattr(seqsim, 'flush_detections'):
        reason = 'no atpg.seqsim' if seqsim is None else 'atpg.seqsim has no flush_detections'
        return None, f'fallback: tracing rule ({reason})'
    if options is None:
        raise RuntimeError('the flush simulation needs the run options')
    try:
        return seqsim.flush_detections(model, fault_list, classes, options, progress)
    except (OSError, seqsim.SimulationError, seqsim.memory.SramError) as error:
        raise RuntimeError(f'flush simulation failed: {error}') from None


def scan_enable_member(model, fault_list, fault_class):
    """Model site of a scan flop's scan enable stuck-at 0 among the class members, or None."""
    for identifier in fault_class.members:
        fault = fault_list.faults[identifier]
        if fault.stuck == 0 and model.scan_enable_pins.get(fault.instance) == fault.pin:
            return model_site(model, fault)
    return None


def finding_cause(model, fault_list, fault_class, reason, cells, resettable):
    """Kind of pin the tracing rule claims, for grouping the findings."""
    for identifier in fault_class.members:
        fault = fault_list.faults[identifier]
        if fault.instance in model.scan_flops:
            cleared = 'cleared' if fault.instance in resettable else 'not cleared'
            return f'{reason}: {fault.pin} of a scan flop {cleared} by test_setup'
    fault = fault_list.faults[fault_class.representative]
    cell = cells.get(fault.instance, 'cell')
    return f'{reason}: {fault.pin} of {cell}'


def classify_flush(model, fault_list, candidates, options=None, progress=print):
    """Mark DI from the flush; return the source of the decision and the findings as (class, cause)."""
    faults = fault_list.faults
    claims = flush_claims(model)
    listed = {}
    for fault_class in fault_list.classes:
        reasons = [claims.get((faults[i].instance, faults[i].pin, faults[i].stuck)) for i in fault_class.members]
        reasons = [reason for reason in reasons if reason]
        if reasons:
            listed[id(fault_class)] = (fault_class, reasons[0])
    others = [fault_class for fault_class in fault_list.classes if id(fault_class) not in listed]
    found, group_enables = stagger_detections(model, fault_list, others)
    for fault_class in found:
        listed[id(fault_class)] = (fault_class, 'shift clock control')
    progress(f'faults: the tracing rule lists {len(listed)} classes, {len(found)} of them through '
             f'{len(group_enables)} group gate enables and the stagger count')
    pending = [fault_class for fault_class in candidates if id(fault_class) not in listed]
    classes = [entry[0] for entry in listed.values()] + pending
    verdicts, source = flush_verdicts(model, fault_list, classes, options, progress)

    # Fall back to the tracing rule
    if verdicts is None:
        progress(f'faults: {source}: DI for {len(listed)} classes; {len(pending)} candidates stay undetected')
        for fault_class, reason in listed.values():
            fault_class.status, fault_class.proof = 'DI', 'flush: ' + reason
        return source, []

    # Take the simulation's verdicts
    # UU and BL come from the capture model, which has no clock network, so a clock pin fault the flush detects
    # was only out of that model's reach; a tied or redundant class that the flush detects is a contradiction.
    superseded = {}
    for fault_class, result in zip(classes, verdicts):
        if result.detected and fault_class.status in ('UU', 'BL'):
            key = f'{fault_class.status} ({fault_class.proof})'
            superseded[key] = superseded.get(key, 0) + 1
    for key, count in sorted(superseded.items()):
        progress(f'faults: the flush simulation detects {count} classes of the capture model\'s {key}')
    contradicted = [fault_class for fault_class, result in zip(classes, verdicts)
                    if result.detected and fault_class.status in ('TI', 'RE')]
    if contradicted:
        examples = ', '.join(f'{faults[c.representative].instance}/{faults[c.representative].pin} '
                             f'stuck-at {faults[c.representative].stuck} {c.status}' for c in contradicted[:5])
        raise RuntimeError(f'the flush simulation detects {len(contradicted)} classes proved undetectable, '
                           f'for example {examples}')
    cells = {gate.name: gate.cell for gate in model.gates if gate.cell != 'capture'}
    tie_values = constant_values(model, model.tie_constants)
    resettable = set()
    for (name, pin), _ in model.reset_paths.items():
        net = fault_list.pin_net.get((name, pin))
        if net in model.net_index and tie_values[model.net_index[net]] is None:
            resettable.add(name)
    constants = dict(model.tie_constants)
    constants.update(model.test_mode_constants)
    findings = []
    proved = unproved = 0
    for fault_class, result in zip(classes, verdicts):
        entry = listed.get(id(fault_class))
        rule = f'; the tracing rule lists it ({entry[1]})' if entry else ''
        if result.detected:
            fault_class.status, fault_class.proof = 'DI', 'sequential flush simulation'
            continue
        if result.possible:
            fault_class.status = 'PD'
            fault_class.proof = 'sequential flush simulation: only X in the faulty machine' + rule
            outcome = 'only X in the faulty machine (PD)'
        elif entry is None:
            continue
        else:
            site = scan_enable_member(model, fault_list, fault_class)
            silent = None
            if site is not None:
                # Import the SAT engine here so that runs with --no-sat need no SAT solver package
                from . import sat
                silent = sat.input_fault_silent(model, site[1], site[2], site[3], constants)
            if silent:
                proved += 1
                fault_class.status = 'RE'
                fault_class.proof = ('SAT: the captured value is the same with scan enable stuck-at 0 under '
                                     'test_mode=1 (D equals SCD)')
                outcome = 'no effect; D equals SCD under test_mode=1, proved by SAT (RE)'
            else:
                if site is not None:
                    unproved += 1
                note = f' ({result.note})' if result.note else ''
                fault_class.status = 'ND'
                fault_class.proof = f'sequential flush simulation: no effect at any strobe{note}' + rule
                outcome = ('no effect; D and SCD not proved equal (ND)' if site is not None
                           else 'no effect at any strobe (ND)')
        if entry is not None:
            cause = finding_cause(model, fault_list, fault_class, entry[1], cells, resettable)
            findings.append((fault_class, f'{cause}; {outcome}'))
    counts = count_classes(fault_list)
    progress(f'faults: the flush simulation detects {sum(1 for result in verdicts if result.detected)} of '
             f'{len(classes)} classes ({len(listed)} listed by the tracing rule, {len(pending)} candidates); '
             f'{len(findings)} listed classes not detected; scan enable stuck-at 0 proved redundant {proved}, '
             f'not proved {unproved}; PD {counts.get("PD", 0)}')
    return source, findings


# Structural classes

def open_paths(model, values, site, targets):
    """Kinds of target reached by an open path from the site, the site value unknown.

    targets maps net to a kind; the result is the set of kinds reached.
    """
    net, gate, position, _ = site
    changed = {}
    pending = []

    def value(source):
        return changed.get(source, values[source])

    def schedule(source):
        for reader in model.fanout[source]:
            heapq.heappush(pending, reader)

    # Free the site and settle its fanout cone
    if gate < 0:
        changed[net] = None
        schedule(net)
    else:
        start = model.gates[gate]
        known = [value(source) for source in start.inputs]
        known[position] = None
        output = table_value(start.table, len(known), known)
        if output != values[start.output]:
            changed[start.output] = output
            schedule(start.output)
    done = set()
    while pending:
        index = heapq.heappop(pending)
        if index in done or (gate >= 0 and index == gate):
            continue
        done.add(index)
        current = model.gates[index]
        output = table_value(current.table, len(current.inputs), [value(source) for source in current.inputs])
        if output != value(current.output):
            changed[current.output] = output
            schedule(current.output)

    # Walk forward through inputs that can still change the output
    if gate < 0:
        frontier = [net]
    else:
        start = model.gates[gate]
        known = [value(source) for source in start.inputs]
        if not depends_on(start.table, len(known), known, position):
            return set()
        frontier = [start.output]
    seen = set(frontier)
    reached = set()
    kinds = set(targets.values())
    while frontier and reached != kinds:
        current = frontier.pop()
        if current in targets:
            reached.add(targets[current])
        for index in model.fanout[current]:
            reader = model.gates[index]
            if reader.output in seen:
                continue
            known = [value(source) for source in reader.inputs]
            if any(source == current and depends_on(reader.table, len(known), known, pin)
                   for pin, source in enumerate(reader.inputs)):
                seen.add(reader.output)
                frontier.append(reader.output)
    return reached


def _sensitized(model, values, starts):
    """Nets with a path to the starts that no constant side input blocks, and the gate inputs on those paths."""
    marked = [False] * len(model.nets)
    passable = set()
    stack = list(starts)
    for net in stack:
        marked[net] = True
    while stack:
        net = stack.pop()
        index = model.driver[net]
        if index < 0:
            continue
        gate = model.gates[index]
        known = [values[source] for source in gate.inputs]
        for position, source in enumerate(gate.inputs):
            if depends_on(gate.table, len(gate.inputs), known, position):
                passable.add((index, position))
                if not marked[source]:
                    marked[source] = True
                    stack.append(source)
    return marked, passable


def held_names(model, held_values, net, stuck):
    """Held ports that on their own hold the net at the stuck value."""
    return [port for port, values in held_values.items() if values[net] == stuck]


def memory_proof(model):
    disabled = [memory for memory in model.memories if not memory['enabled']]
    pins = sorted({pin for memory in disabled for pin, _ in memory['enables']})
    return (f'observable only at SRAM inputs; test_mode holds {"/".join(pins)} of those SRAMs at 0 and a disabled '
            'memory ignores its inputs')


def classify_structural(model, fault_list, progress=print):
    faults = fault_list.faults
    tie_values = constant_values(model, model.tie_constants)
    mode_values = constant_values(model, model.test_mode_constants)
    capture_values = constant_values(model, model.constants)
    shift_values = constant_values(model, model.shift_constants)
    held_values = {}
    for port, value in model.held_ports.items():
        sources = dict(model.test_mode_constants)
        sources[model.port_net[port]] = value
        held_values[port] = constant_values(model, sources)

    # Find nets with any path to an observe point or an SRAM input
    targets = set(model.observes) | set(model.blackbox_observes) | set(model.disabled_observes)
    reach = [False] * len(model.nets)
    stack = list(targets)
    for net in stack:
        reach[net] = True
    while stack:
        net = stack.pop()
        index = model.driver[net]
        if index < 0:
            continue
        for source in model.gates[index].inputs:
            if not reach[source]:
                reach[source] = True
                stack.append(source)

    kinds = {net: 'memory' for net in model.disabled_observes}
    kinds.update({net: 'enabled memory' for net in model.blackbox_observes})
    kinds.update({net: 'observe' for net in model.observes})
    open_mode, pass_mode = _sensitized(model, mode_values, set(model.observes) | set(model.blackbox_observes))
    open_capture, pass_capture = _sensitized(model, capture_values, model.observes)
    memory_text = memory_proof(model)
    scan_flops = set(model.scan_flops)
    clocked_flops = {info['instance'] for info in model.counter_flops}
    candidates = []

    def held_proof(names):
        if names:
            return 'held at the stuck value in capture by ' + ', '.join(f'{port}={model.held_ports[port]}'
                                                                         for port in names)
        return 'held at the stuck value in capture by the held ports together'

    def settle_value(fault_class, net, stuck):
        """Settle a site held at a constant; False when no constant holds it."""
        if tie_values[net] == stuck:
            fault_class.status, fault_class.proof = 'TI', 'constant propagation: tied'
        elif mode_values[net] == stuck:
            fault_class.status, fault_class.proof = 'BL', 'constant propagation: held by test_mode=1'
        elif capture_values[net] == stuck:
            fault_class.status = 'AU'
            fault_class.proof = held_proof(held_names(model, held_values, net, stuck))
            if shift_values[net] != stuck:
                candidates.append(fault_class)
        else:
            return False
        return True

    for fault_class in fault_list.classes:
        fault_class.status = None
        fault_class.proof = ''
        site = fault_class.site
        fault = faults[fault_class.representative]
        if site is None:
            net = None
            for identifier in fault_class.members:
                member = faults[identifier]
                name = fault_list.pin_net.get((member.instance, member.pin))
                if name in model.net_index:
                    net = model.net_index[name]
                    fault = member
                    break
            sequential = any(faults[i].instance in scan_flops or faults[i].instance in clocked_flops
                             for i in fault_class.members)
            if net is None:
                fault_class.status, fault_class.proof = 'UU', 'structure: pin not connected'
            elif not sequential:
                fault_class.status, fault_class.proof = 'UU', 'structure: no path to an observe point'
            else:
                settle_value(fault_class, net, fault.stuck)
            continue
        net, gate, position, stuck = site
        end = net if gate < 0 else model.gates[gate].output
        if not reach[end]:
            fault_class.status, fault_class.proof = 'UU', 'structure: no path to an observe point'
            continue
        if settle_value(fault_class, net, stuck):
            continue

        # Check the paths with the test-mode constants
        if gate < 0:
            blocked = not open_mode[net]
        else:
            blocked = (gate, position) not in pass_mode or not open_mode[end]
        if blocked:
            reached = open_paths(model, mode_values, site, kinds)
            if not reached:
                fault_class.status = 'BL'
                fault_class.proof = 'constant propagation: every path blocked by test_mode=1'
                continue
            if 'observe' not in reached and 'enabled memory' not in reached:
                fault_class.status, fault_class.proof = 'BL', memory_text
                continue
            if 'observe' not in reached:
                fault_class.status, fault_class.proof = 'AU', 'structure: observable only at enabled SRAM inputs'
                continue

        # Check the paths with the capture values of the held ports
        if gate < 0:
            blocked = not open_capture[net]
        else:
            blocked = (gate, position) not in pass_capture or not open_capture[end]
        if blocked and 'observe' not in open_paths(model, capture_values, site, kinds):
            names = [port for port, values in held_values.items()
                     if 'observe' not in open_paths(model, values, site, kinds)]
            fault_class.status = 'AU'
            fault_class.proof = ('every path blocked in capture by ' + ', '.join(
                f'{port}={model.held_ports[port]}' for port in names) if names
                else 'every path blocked in capture by the held ports together')
    return candidates


def count_classes(fault_list):
    counts = {}
    for fault_class in fault_list.classes:
        counts[fault_class.status] = counts.get(fault_class.status, 0) + 1
    return counts
