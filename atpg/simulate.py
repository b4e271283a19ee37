# Three-valued pattern and fault simulation

import heapq
import multiprocessing


# Truth-table compilation

def prime_implicants(table, count):
    """Prime implicants of the on-set as (care, value) pairs."""
    size = 1 << count
    full = (1 << count) - 1
    current = {(full, minterm) for minterm in range(size) if table >> minterm & 1}
    primes = set()
    while current:
        merged = set()
        used = set()
        by_care = {}
        for care, value in current:
            by_care.setdefault(care, []).append(value)
        for care, values in by_care.items():
            present = set(values)
            for value in values:
                for j in range(count):
                    bit = 1 << j
                    if care & bit and not value & bit and (value | bit) in present:
                        merged.add((care & ~bit, value))
                        used.add((care, value))
                        used.add((care, value | bit))
        primes.update(term for term in current if term not in used)
        current = merged
    return sorted(primes)


def _cover_source(primes, count, rail_one, rail_zero):
    if not primes:
        return '0'
    products = []
    for care, value in primes:
        literals = []
        for j in range(count):
            if care >> j & 1:
                literals.append(rail_one[j] if value >> j & 1 else rail_zero[j])
        products.append('&'.join(literals) if literals else 'mask')
    return '(' + ')|('.join(products) + ')'


_compiled = {}


def compile_table(table, count):
    """Return f(one, zero, inputs, mask) giving the (one, zero) rails of the output."""
    key = (table, count)
    if key in _compiled:
        return _compiled[key]
    full = (1 << (1 << count)) - 1
    ones = prime_implicants(table, count)
    zeros = prime_implicants(full & ~table, count)
    rail_one = [f'a{j}' for j in range(count)]
    rail_zero = [f'b{j}' for j in range(count)]
    lines = ['def evaluate(one, zero, inputs, mask):']
    if count:
        lines.append('    ' + ', '.join(f'n{j}' for j in range(count)) + (',' if count == 1 else '') + ' = inputs')
        for j in range(count):
            lines.append(f'    a{j} = one[n{j}]; b{j} = zero[n{j}]')
    lines.append(f'    return {_cover_source(ones, count, rail_one, rail_zero)}, '
                 f'{_cover_source(zeros, count, rail_one, rail_zero)}')
    namespace = {}
    exec('\n'.join(lines), namespace)
    function = namespace['evaluate']
    _compiled[key] = function
    return function


def table_value(table, count, values):
    """Evaluate a table for inputs 0, 1 or None (unknown); None if the output is unknown."""
    results = set()
    free = [j for j in range(count) if values[j] is None]
    base = sum(1 << j for j in range(count) if values[j] == 1)
    for combination in range(1 << len(free)):
        minterm = base
        for k, j in enumerate(free):
            if combination >> k & 1:
                minterm |= 1 << j
        results.add(table >> minterm & 1)
        if len(results) == 2:
            return None
    return results.pop()


def depends_on(table, count, values, pin):
    """Whether the output can change with input pin while the known inputs keep their values."""
    free = [j for j in range(count) if values[j] is None and j != pin]
    base = sum(1 << j for j in range(count) if values[j] == 1 and j != pin)
    for combination in range(1 << len(free)):
        minterm = base
        for k, j in enumerate(free):
            if combination >> k & 1:
                minterm |= 1 << j
        if (table >> minterm & 1) != (table >> (minterm | 1 << pin) & 1):
            return True
    return False


def single_dependence(table, count, values):
    """Input pin and polarity (0 buffer, 1 inverter) when the output follows one input only."""
    candidates = [j for j in range(count) if values[j] is None and depends_on(table, count, values, j)]
    if len(candidates) != 1:
        return None
    pin = candidates[0]
    trial = [0 if value is None else value for value in values]
    trial[pin] = 0
    low = table_value(table, count, trial)
    trial[pin] = 1
    high = table_value(table, count, trial)
    if low == high:
        return None
    return pin, low


# Constant propagation

def constant_values(model, sources):
    """Net values 0, 1 or None with the given source constants and every other source unknown."""
    values = [None] * len(model.nets)
    for net, value in sources.items():
        values[net] = value
    for gate in model.gates:
        if gate.output in sources:
            continue
        values[gate.output] = table_value(gate.table, len(gate.inputs), [values[net] for net in gate.inputs])
    return values


# Bit-parallel simulator

class Simulator:
    def __init__(self, model, width=1024, observes=None):
        self.model = model
        self.width = width
        self.mask = (1 << width) - 1
        self.functions = [compile_table(gate.table, len(gate.inputs)) for gate in model.gates]
        self.gate_inputs = [tuple(gate.inputs) for gate in model.gates]
        self.gate_outputs = [gate.output for gate in model.gates]
        self.fanout = model.fanout
        self.level = [0] * len(model.gates)
        level_of_net = [0] * len(model.nets)
        for index, gate in enumerate(model.gates):
            level = 1 + max((level_of_net[net] for net in gate.inputs), default=0)
            self.level[index] = level
            level_of_net[gate.output] = level
        self.is_observe = [False] * len(model.nets)
        for net in model.observes if observes is None else observes:
            self.is_observe[net] = True
        self.one = None
        self.zero = None

    def good(self, assignment, count=None, constants=None):
        """Simulate sources given as {net: (one, zero)}; unknowns and undriven nets stay X."""
        model = self.model
        mask = self.mask if count is None else (1 << count) - 1
        one = [0] * len(model.nets)
        zero = [0] * len(model.nets)
        for net, value in (model.constants if constants is None else constants).items():
            if value:
                one[net] = mask
            else:
                zero[net] = mask
        for net, (high, low) in assignment.items():
            one[net] = high & mask
            zero[net] = low & mask
        functions = self.functions
        gate_inputs = self.gate_inputs
        outputs = self.gate_outputs
        for index in range(len(functions)):
            net = outputs[index]
            one[net], zero[net] = functions[index](one, zero, gate_inputs[index], mask)
        self.one = one
        self.zero = zero
        self.current_mask = mask
        return one, zero

    def simulate_fault(self, fault, stop_on_detect=True):
        """Return (ds_bits, pd_bits) over the patterns of the last good simulation."""
        net, gate, pin, stuck = fault
        one = self.one
        zero = self.zero
        mask = self.current_mask
        forced_one = mask if stuck else 0
        forced_zero = 0 if stuck else mask
        functions = self.functions
        gate_inputs = self.gate_inputs
        outputs = self.gate_outputs
        fanout = self.fanout
        level = self.level
        is_observe = self.is_observe
        changed = []
        detected = 0
        possible = 0
        heap = []
        scheduled = set()

        if gate < 0:
            if one[net] == forced_one and zero[net] == forced_zero:
                return 0, 0
            changed.append((net, one[net], zero[net]))
            one[net] = forced_one
            zero[net] = forced_zero
            start = net
        else:
            saved = one[net], zero[net]
            one[net] = forced_one
            zero[net] = forced_zero
            inputs = gate_inputs[gate]
            if inputs.count(net) > 1:
                # Force only the faulty pin when one net feeds several pins of this gate.
                inputs = tuple(net if j == pin else (-1 if source == net else source)
                               for j, source in enumerate(inputs))
                one.append(saved[0])
                zero.append(saved[1])
                high, low = functions[gate](one, zero, inputs, mask)
                one.pop()
                zero.pop()
            else:
                high, low = functions[gate](one, zero, inputs, mask)
            one[net], zero[net] = saved
            start = outputs[gate]
            if high == one[start] and low == zero[start]:
                return 0, 0
            changed.append((start, one[start], zero[start]))
            one[start] = high
            zero[start] = low

        if is_observe[start]:
            good_one, good_zero = changed[0][1], changed[0][2]
            detected |= (good_one & zero[start]) | (good_zero & one[start])
            possible |= ((good_one | good_zero) ^ (one[start] | zero[start]))
        if not (detected and stop_on_detect):
            for successor in fanout[start]:
                if successor not in scheduled:
                    scheduled.add(successor)
                    heapq.heappush(heap, (level[successor], successor))
            while heap:
                _, index = heapq.heappop(heap)
                output = outputs[index]
                high, low = functions[index](one, zero, gate_inputs[index], mask)
                old_one = one[output]
                old_zero = zero[output]
                if high == old_one and low == old_zero:
                    continue
                changed.append((output, old_one, old_zero))
                one[output] = high
                zero[output] = low
                if is_observe[output]:
                    detected |= (old_one & low) | (old_zero & high)
                    possible |= ((old_one | old_zero) ^ (high | low))
                    if detected and stop_on_detect:
                        break
                for successor in fanout[output]:
                    if successor not in scheduled:
                        scheduled.add(successor)
                        heapq.heappush(heap, (level[successor], successor))

        for net_changed, old_one, old_zero in reversed(changed):
            one[net_changed] = old_one
            zero[net_changed] = old_zero
        return detected, possible & ~detected


def random_assignment(model, generator, width):
    mask = (1 << width) - 1
    assignment = {}
    for net in model.inputs:
        bits = generator.getrandbits(width)
        assignment[net] = (bits, mask & ~bits)
    return assignment


# Parallel fault simulation

_worker = {}


def _start_worker(model, width):
    _worker['simulator'] = Simulator(model, width)


def _simulate_chunk(job):
    assignment, count, sites = job
    simulator = _worker['simulator']
    simulator.good(assignment, count)
    results = []
    for site in sites:
        detected, possible = simulator.simulate_fault(site)
        first = (detected & -detected).bit_length() - 1 if detected else -1
        results.append((first, possible != 0))
    return results


class FaultSimulator:
    def __init__(self, model, width=1024, jobs=1):
        self.model = model
        self.width = width
        self.jobs = jobs
        self.pool = None
        if jobs > 1:
            self.pool = multiprocessing.get_context('fork').Pool(jobs, _start_worker, (model, width))
        else:
            _start_worker(model, width)

    def run(self, assignment, count, sites):
        """For each site: (first detecting pattern or -1, possibly detected)."""
        if not sites:
            return []
        if self.pool is None:
            return _simulate_chunk((assignment, count, sites))
        pieces = self.jobs * 4
        size = (len(sites) + pieces - 1) // pieces
        jobs = [(assignment, count, sites[start:start + size]) for start in range(0, len(sites), size)]
        results = []
        for part in self.pool.map(_simulate_chunk, jobs):
            results.extend(part)
        return results

    def close(self):
        if self.pool is not None:
            self.pool.close()
            self.pool.join()
            self.pool = None


# Pattern words

def patterns_to_words(model, patterns):
    """Pack patterns (bit i = value of model.inputs[i]) into {net: (one, zero)}."""
    count = len(patterns)
    mask = (1 << count) - 1
    assignment = {}
    for index, net in enumerate(model.inputs):
        high = 0
        for position, pattern in enumerate(patterns):
            if pattern >> index & 1:
                high |= 1 << position
        assignment[net] = (high, mask & ~high)
    return assignment


def word_pattern(model, assignment, position):
    pattern = 0
    for index, net in enumerate(model.inputs):
        if assignment[net][0] >> position & 1:
            pattern |= 1 << index
    return pattern
