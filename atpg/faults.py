# Stuck-at fault list

import heapq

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
    for index in model.scan_enable_tree:
        gate = model.gates[index]
        claim(gate.name, gate.pins[0], 0, 'scan enable')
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


# Structural classes

def open_paths(model, capture_values, site, observe_set, blackbox_set):
    """Open paths from the site to observe points and to black-box inputs, the site value unknown."""
    net, gate, position, _ = site
    values = {}
    pending = []

    def value(source):
        return values.get(source, capture_values[source])

    def schedule(changed):
        for reader in model.fanout[changed]:
            heapq.heappush(pending, reader)

    # Free the site and settle its fanout cone
    if gate < 0:
        values[net] = None
        schedule(net)
    else:
        start = model.gates[gate]
        known = [value(source) for source in start.inputs]
        known[position] = None
        output = table_value(start.table, len(known), known)
        if output != capture_values[start.output]:
            values[start.output] = output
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
            values[current.output] = output
            schedule(current.output)

    # Walk forward through inputs that can still change the output
    if gate < 0:
        frontier = [net]
    else:
        start = model.gates[gate]
        known = [value(source) for source in start.inputs]
        if not depends_on(start.table, len(known), known, position):
            return False, False
        frontier = [start.output]
    seen = set(frontier)
    to_observe = to_blackbox = False
    while frontier:
        current = frontier.pop()
        to_observe = to_observe or current in observe_set
        to_blackbox = to_blackbox or current in blackbox_set
        if to_observe and to_blackbox:
            break
        for index in model.fanout[current]:
            reader = model.gates[index]
            if reader.output in seen:
                continue
            known = [value(source) for source in reader.inputs]
            if any(source == current and depends_on(reader.table, len(known), known, pin)
                   for pin, source in enumerate(reader.inputs)):
                seen.add(reader.output)
                frontier.append(reader.output)
    return to_observe, to_blackbox


def classify_structural(model, fault_list, progress=print):
    faults = fault_list.faults
    nets = len(model.nets)
    tie_values = constant_values(model, model.tie_constants)
    capture_values = constant_values(model, model.constants)
    shift_values = constant_values(model, model.shift_constants)

    # Find nets with any path to an observe point
    targets = set(model.observes) | set(model.blackbox_observes)
    reach = [False] * nets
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

    # Find nets with a path that no constant side input blocks
    def sensitized(starts):
        marked = [False] * nets
        passable = {}
        stack = list(starts)
        for net in stack:
            marked[net] = True
        while stack:
            net = stack.pop()
            index = model.driver[net]
            if index < 0:
                continue
            gate = model.gates[index]
            known = [capture_values[source] for source in gate.inputs]
            for position, source in enumerate(gate.inputs):
                if depends_on(gate.table, len(gate.inputs), known, position):
                    passable[(index, position)] = True
                    if not marked[source]:
                        marked[source] = True
                        stack.append(source)
        return marked, passable

    open_any, pass_any = sensitized(targets)
    open_observe, pass_observe = sensitized(model.observes)

    observe_set = set(model.observes)
    blackbox_set = set(model.blackbox_observes)
    claims = flush_claims(model)
    scan_flops = set(model.scan_flops)
    clocked_flops = {info['instance'] for info in model.counter_flops}
    counts = {}

    def settle(fault_class, status, proof):
        fault_class.status = status
        fault_class.proof = proof
        counts[status] = counts.get(status, 0) + 1

    # Hold a site to its capture constant only where shift holds it there too
    # A clock gate's test enable is 0 in capture but 1 in shift, where the fault can stop the gate's flops; no check
    # here shows whether the flush sees that, so such a fault is left not detected rather than called blocked.
    def settle_constant(fault_class, net, stuck):
        if shift_values[net] == stuck:
            settle(fault_class, 'BL', 'constant propagation: test-mode constant')
        else:
            settle(fault_class, 'ND', 'held at the stuck value in capture only; its effect in shift is not checked')

    for fault_class in fault_list.classes:
        reasons = [claims.get((faults[i].instance, faults[i].pin, faults[i].stuck)) for i in fault_class.members]
        reasons = [reason for reason in reasons if reason]
        if reasons:
            settle(fault_class, 'DI', 'flush: ' + reasons[0])
            continue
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
                settle(fault_class, 'UU', 'structure: pin not connected')
            elif not sequential:
                settle(fault_class, 'UU', 'structure: no path to an observe point')
            elif tie_values[net] == fault.stuck:
                settle(fault_class, 'TI', 'constant propagation: tied')
            elif capture_values[net] == fault.stuck:
                settle_constant(fault_class, net, fault.stuck)
            continue
        net, gate, position, stuck = site
        if gate < 0:
            end = net
            blocked_any = not open_any[net]
            blocked_observe = not open_observe[net]
        else:
            end = model.gates[gate].output
            blocked_any = (gate, position) not in pass_any or not open_any[end]
            blocked_observe = (gate, position) not in pass_observe or not open_observe[end]
        if not reach[end]:
            settle(fault_class, 'UU', 'structure: no path to an observe point')
        elif tie_values[net] == stuck:
            settle(fault_class, 'TI', 'constant propagation: tied')
        elif capture_values[net] == stuck:
            settle_constant(fault_class, net, stuck)
        elif blocked_any or blocked_observe:
            # Confirm with the site left free, since a side input held only by the site's own value does not block
            to_observe, to_blackbox = open_paths(model, capture_values, site, observe_set, blackbox_set)
            if not to_observe and not to_blackbox:
                settle(fault_class, 'BL', 'constant propagation: every path blocked')
            elif not to_observe:
                settle(fault_class, 'AU', 'structure: observable only at black-box inputs')

    # Simulate the stagger states for the shift clock control
    candidates = [fault_class for fault_class in fault_list.classes if fault_class.status not in ('DI',)]
    found, group_enables = stagger_detections(model, fault_list, candidates)
    for fault_class in found:
        if fault_class.status is not None:
            counts[fault_class.status] -= 1
        settle(fault_class, 'DI', 'flush: shift clock control')
    progress(f'faults: {counts.get("DI", 0)} classes detected by the flush, {len(found)} of them '
             f'through {len(group_enables)} group gate enables and the stagger count')
    return counts

