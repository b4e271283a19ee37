# SAT test generation

import heapq
import multiprocessing
import time

from pysat.solvers import Solver

ZERO, ONE, UNKNOWN, BINARY, DUAL = range(5)
THREE_VALUED, TWO_VALUED = 0, 1
TRUE = 1
SOLVER = "cadical153"
CONFLICT_LIMIT = 20000
CONFLICT_CHUNK = 2000

_templates = {}
_context = None


# Find the prime implicants of a minterm bit mask
def prime_cubes(function, width):
    full = (1 << width) - 1
    current = {(full, minterm) for minterm in range(1 << width) if function >> minterm & 1}
    primes = []
    while current:
        merged = set()
        larger = set()
        for care, value in current:
            for bit in range(width):
                mask = 1 << bit
                if care & mask and (care, value ^ mask) in current:
                    larger.add((care & ~mask, value & ~mask))
                    merged.add((care, value))
        primes.extend(cube for cube in current if cube not in merged)
        current = larger
    primes.sort(key=lambda cube: (bin(cube[0]).count("1"), cube))
    return primes


def cube_literals(cube, width):
    care, value = cube
    return tuple((i, value >> i & 1) for i in range(width) if care >> i & 1)


# Build the clause template of one gate
# Slot 2i holds "free input i is 1", slot 2i+1 "free input i is 0", the last two slots the output,
# and slot + 2k+2 the negation. Unknown inputs are quantified out: the output is known only when it
# is the same for every completion of the unknown inputs, exactly as the three-valued simulator does.
def _build_template(table, kinds):
    arity = len(kinds)
    free = [j for j in range(arity) if kinds[j] >= BINARY]
    unknown = [j for j in range(arity) if kinds[j] == UNKNOWN]
    base = sum(1 << j for j in range(arity) if kinds[j] == ONE)
    width = len(free)

    # Spread local minterms onto the cell pins
    free_bits = [sum(1 << free[i] for i in range(width) if local >> i & 1) for local in range(1 << width)]
    unknown_bits = [sum(1 << unknown[i] for i in range(len(unknown)) if local >> i & 1)
                    for local in range(1 << len(unknown))]

    # Quantify the unknown inputs
    on = off = 0
    for local in range(1 << width):
        outputs = {table >> (base | free_bits[local] | extra) & 1 for extra in unknown_bits}
        if outputs == {1}:
            on |= 1 << local
        elif outputs == {0}:
            off |= 1 << local

    full = (1 << (1 << width)) - 1
    if on == full:
        return (ONE, (), (), (), ())
    if off == full:
        return (ZERO, (), (), (), ())
    if on == 0 and off == 0:
        return (UNKNOWN, (), (), (), ())

    dual = bool(unknown) or any(kinds[j] == DUAL for j in free)
    size = 2 * width + 2
    high, low = 2 * width, 2 * width + 1

    on_primes = [cube_literals(cube, width) for cube in prime_cubes(on, width)]
    off_primes = [cube_literals(cube, width) for cube in prime_cubes(off, width)]

    # Force the output from a known cube
    clauses = []
    for literals in on_primes:
        clauses.append(tuple(size + 2 * i + (1 - v) for i, v in literals) + (high,))
    for literals in off_primes:
        clauses.append(tuple(size + 2 * i + (1 - v) for i, v in literals) + (low,))

    # Exclude every completion of the other value
    if dual:
        not_on = off_primes if not unknown else [cube_literals(cube, width) for cube in prime_cubes(full & ~on, width)]
        not_off = on_primes if not unknown else [cube_literals(cube, width) for cube in prime_cubes(full & ~off, width)]
        for literals in not_on:
            clauses.append((size + high,) + tuple(2 * i + v for i, v in literals))
        for literals in not_off:
            clauses.append((size + low,) + tuple(2 * i + v for i, v in literals))
        clauses.append((size + high, size + low))

    return (DUAL if dual else BINARY, tuple(clauses), tuple(free), tuple(on_primes), tuple(off_primes))


def gate_template(table, kinds):
    key = (table, kinds)
    record = _templates.get(key)
    if record is None:
        record = _build_template(table, kinds)
        _templates[key] = record
    return record


def _pair(state, counter):
    if state == BINARY:
        return counter, -counter, counter + 1
    if state == DUAL:
        return counter, counter + 1, counter + 2
    if state == ONE:
        return TRUE, -TRUE, counter
    if state == ZERO:
        return -TRUE, TRUE, counter
    return -TRUE, -TRUE, counter


class Context:
    def __init__(self, model):
        self.model = model
        gates = model.gates
        count = len(model.nets)
        self.gate_inputs = [gate.inputs for gate in gates]
        self.gate_output = [gate.output for gate in gates]
        self.gate_table = [gate.table for gate in gates]
        self.driver = model.driver
        self.fanout = model.fanout

        # Classify the nets
        self.is_input = bytearray(count)
        for net in model.inputs:
            self.is_input[net] = 1
        self.stop = bytearray(self.is_input)
        for net in model.unknowns:
            self.stop[net] = 1
        self.leaf = bytearray(self.stop)
        for net in model.constants:
            self.leaf[net] = 1
        for net in range(count):
            if self.driver[net] < 0:
                self.leaf[net] = 1
        self.observe = bytearray(count)
        for net in model.observes:
            self.observe[net] = 1
        self.proof_observe = bytearray(self.observe)
        for net in model.blackbox_observes:
            self.proof_observe[net] = 1

        self.states = [None, None]
        self.records = [None, None]
        for mode in (THREE_VALUED, TWO_VALUED):
            self._settle(mode)

        # Allocate scratch arrays, cleared after every search
        self.fault_state = [-1] * count
        self.good_p = [0] * count
        self.good_n = [0] * count
        self.fault_p = [0] * count
        self.fault_n = [0] * count
        self.useful = bytearray(count)
        self.gate_mark = bytearray(len(gates))
        self.fault_record = [None] * len(gates)
        self.last_cone = (0, 0, 0, 0)

    # Settle good-circuit states and gate templates for one mode
    def _settle(self, mode):
        model = self.model
        count = len(model.nets)
        state = [UNKNOWN if mode == THREE_VALUED else BINARY] * count
        for net in model.inputs:
            state[net] = BINARY
        for net, value in model.constants.items():
            state[net] = ONE if value else ZERO
        records = [None] * len(model.gates)
        for g, gate in enumerate(model.gates):
            record = gate_template(gate.table, tuple([state[net] for net in gate.inputs]))
            records[g] = record
            if not self.leaf[gate.output]:
                state[gate.output] = record[0]
        self.states[mode] = state
        self.records[mode] = records

    # Build the cone CNF of one fault and solve it
    def search(self, fault, mode, observe, conflict_limit, deadline, solver_name, justify):
        net, fault_gate, pin, stuck = fault
        state = self.states[mode]
        if state[net] < BINARY and state[net] != 1 - stuck:
            return False, None

        gate_inputs, gate_output, gate_table = self.gate_inputs, self.gate_output, self.gate_table
        fault_state, fault_record, gate_mark, useful = self.fault_state, self.fault_record, self.gate_mark, self.useful
        fanout, stop = self.fanout, self.stop

        # Propagate the faulty values in topological order
        touched = []
        faulty_gates = []
        if fault_gate < 0:
            fault_state[net] = stuck
            touched.append(net)
            heap = list(fanout[net])
        else:
            heap = [fault_gate]
        heapq.heapify(heap)
        marked = list(heap)
        for g in heap:
            gate_mark[g] = 1
        while heap:
            g = heapq.heappop(heap)
            kinds = [fault_state[i] if fault_state[i] >= 0 else state[i] for i in gate_inputs[g]]
            if g == fault_gate:
                kinds[pin] = stuck
            record = gate_template(gate_table[g], tuple(kinds))
            out = gate_output[g]
            kind = record[0]
            if stop[out] or (kind <= UNKNOWN and kind == state[out]):
                continue
            fault_state[out] = kind
            fault_record[g] = record
            touched.append(out)
            faulty_gates.append(g)
            for reader in fanout[out]:
                if not gate_mark[reader]:
                    gate_mark[reader] = 1
                    marked.append(reader)
                    heapq.heappush(heap, reader)
        for g in marked:
            gate_mark[g] = 0

        try:
            return self._encode_and_solve(fault, mode, observe, touched, faulty_gates,
                                          conflict_limit, deadline, solver_name, justify)
        finally:
            for out in touched:
                fault_state[out] = -1
            for g in faulty_gates:
                fault_record[g] = None

    def _encode_and_solve(self, fault, mode, observe, touched, faulty_gates,
                          conflict_limit, deadline, solver_name, justify):
        net, fault_gate, pin, stuck = fault
        state = self.states[mode]
        records = self.records[mode]
        gate_inputs, gate_output = self.gate_inputs, self.gate_output
        fault_state, fault_record, useful = self.fault_state, self.fault_record, self.useful
        good_p, good_n, fault_p, fault_n = self.good_p, self.good_n, self.fault_p, self.fault_n
        driver, leaf = self.driver, self.leaf

        # Keep the faulty gates that reach an observe point
        observed = [out for out in touched if observe[out]]
        if not observed:
            return False, None
        for out in observed:
            useful[out] = 1
        kept = []
        for g in reversed(faulty_gates):
            if useful[gate_output[g]]:
                kept.append(g)
                for i in gate_inputs[g]:
                    useful[i] = 1
        for out in touched:
            useful[out] = 0
        for g in kept:
            for i in gate_inputs[g]:
                useful[i] = 0

        counter = 2
        clauses = [[TRUE]]
        visited = []
        good_gates = []

        # Walk the good fanin cone
        stack = [net]
        stack.extend(observed)
        for g in kept:
            record = fault_record[g]
            inputs = gate_inputs[g]
            stack.extend(inputs[j] for j in record[2])
        while stack:
            current = stack.pop()
            if good_p[current]:
                continue
            kind = state[current]
            good_p[current], good_n[current], counter = _pair(kind, counter)
            visited.append(current)
            if kind >= BINARY and not leaf[current]:
                g = driver[current]
                good_gates.append(g)
                inputs = gate_inputs[g]
                for j in records[g][2]:
                    if not good_p[inputs[j]]:
                        stack.append(inputs[j])

        try:
            # Number the faulty nets
            faulty_nets = [net] if fault_gate < 0 else []
            faulty_nets.extend(gate_output[g] for g in kept)
            for current in faulty_nets:
                fault_p[current], fault_n[current], counter = _pair(fault_state[current], counter)

            # Encode the good copy
            for g in good_gates:
                record = records[g]
                inputs = gate_inputs[g]
                out = gate_output[g]
                slots = []
                for j in record[2]:
                    slots.append(good_p[inputs[j]])
                    slots.append(good_n[inputs[j]])
                slots.append(good_p[out])
                slots.append(good_n[out])
                slots.extend([-x for x in slots])
                clauses.extend([[slots[t] for t in clause] for clause in record[1]])

            # Encode the faulty copy
            for g in kept:
                record = fault_record[g]
                inputs = gate_inputs[g]
                out = gate_output[g]
                slots = []
                for j in record[2]:
                    i = inputs[j]
                    if fault_state[i] >= 0:
                        slots.append(fault_p[i])
                        slots.append(fault_n[i])
                    else:
                        slots.append(good_p[i])
                        slots.append(good_n[i])
                slots.append(fault_p[out])
                slots.append(fault_n[out])
                slots.extend([-x for x in slots])
                clauses.extend([[slots[t] for t in clause] for clause in record[1]])

            # Detect at one observe point with both values known
            differences = []
            for out in observed:
                gp, gn, fp, fn = good_p[out], good_n[out], fault_p[out], fault_n[out]
                difference = counter
                counter += 1
                differences.append(difference)
                if gn != -gp:
                    clauses.append([-difference, gp, gn])
                if fn != -fp:
                    clauses.append([-difference, fp, fn])
                clauses.append([-difference, gp, fp])
                clauses.append([-difference, gn, fn])
            clauses.append(differences)

            # Activate the fault site
            clauses.append([good_n[net] if stuck else good_p[net]])

            self.last_cone = (len(good_gates), len(kept), counter - 1, len(clauses))
            status, values = _run_solver(clauses, conflict_limit, deadline, solver_name)
            if not status:
                return status, None

            def true(literal):
                return (values[abs(literal) - 1] > 0) == (literal > 0)

            if not justify:
                return True, {i: int(true(good_p[i])) for i in visited if self.is_input[i]}
            detected = [out for out, difference in zip(observed, differences) if true(difference)]
            return True, self._justify(fault, mode, detected[0], true)
        finally:
            for current in visited:
                good_p[current] = good_n[current] = 0

    # Trace back the values that detect the fault to the inputs that set them
    def _justify(self, fault, mode, observed, true):
        state = self.states[mode]
        records = self.records[mode]
        gate_inputs, driver = self.gate_inputs, self.driver
        fault_state, fault_record = self.fault_state, self.fault_record
        good_p, good_n, fault_p, fault_n = self.good_p, self.good_n, self.fault_p, self.fault_n
        care = {}
        done = set()
        stack = [(0, observed), (1, observed)]
        while stack:
            copy, current = stack.pop()
            if copy and fault_state[current] < 0:
                copy = 0
            if (copy, current) in done:
                continue
            done.add((copy, current))
            kind = fault_state[current] if copy else state[current]
            if kind < BINARY:
                continue
            high = true(fault_p[current] if copy else good_p[current])
            if not copy and self.leaf[current]:
                if self.is_input[current]:
                    care[current] = int(high)
                continue
            g = driver[current]
            record = fault_record[g] if copy else records[g]
            inputs = gate_inputs[g]
            pins = record[2]
            for literals in (record[3] if high else record[4]):
                sources = []
                for i, v in literals:
                    source = inputs[pins[i]]
                    faulty = copy and fault_state[source] >= 0
                    literal = (fault_p if faulty else good_p)[source] if v else (fault_n if faulty else good_n)[source]
                    if not true(literal):
                        break
                    sources.append((1 if faulty else 0, source))
                else:
                    stack.extend(sources)
                    break
            else:
                raise RuntimeError(f"no implicant holds at net {current} of the solved cone")
        return care


def _run_solver(clauses, conflict_limit, deadline, solver_name):
    solver = Solver(name=solver_name, bootstrap_with=clauses)
    try:
        if not conflict_limit and deadline is None:
            status = solver.solve()
        else:
            spent = 0
            while True:
                budget = CONFLICT_CHUNK if deadline is not None else conflict_limit
                if conflict_limit:
                    budget = min(budget, conflict_limit - spent)
                solver.conf_budget(budget)
                status = solver.solve_limited()
                spent += budget
                if status is not None:
                    break
                if conflict_limit and spent >= conflict_limit:
                    break
                if deadline is not None and time.monotonic() > deadline:
                    break
        return status, (solver.get_model() if status else None)
    finally:
        solver.delete()


def init_worker(model):
    global _context
    _context = Context(model)


# Reuse the worker model when none is given
def context_of(model):
    if model is None and _context is not None:
        return _context
    if _context is None or _context.model is not model or len(_context.gate_output) != len(model.gates):
        init_worker(model)
    return _context


def generate(model, fault, conflict_limit=CONFLICT_LIMIT, time_limit=None, solver=SOLVER):
    context = context_of(model)
    deadline = None if time_limit is None else time.monotonic() + time_limit

    # Search with the X sources unknown
    status, assignment = context.search(fault, THREE_VALUED, context.observe,
                                        conflict_limit, deadline, solver, True)
    if status:
        return ("test", assignment)
    if status is None:
        return ("aborted", "limit reached in the three-valued search")

    # Prove with the X sources free and the SRAM inputs observed
    status, _ = context.search(fault, TWO_VALUED, context.proof_observe,
                               conflict_limit, deadline, solver, False)
    if status is False:
        return ("redundant", "UNSAT")
    if status is None:
        return ("aborted", "limit reached in the redundancy proof")

    # Tell X control from SRAM observation
    status, _ = context.search(fault, TWO_VALUED, context.observe,
                               conflict_limit, deadline, solver, False)
    if status:
        return ("untestable_x", "testable only with the X sources controlled")
    if status is False:
        return ("untestable_x", "observable only at SRAM inputs")
    return ("untestable_x", "testable with the X sources free and the SRAM inputs observed")


def _generate_one(job):
    fault, conflict_limit, time_limit = job
    return generate(None, fault, conflict_limit, time_limit)


def generate_many(model, faults, conflict_limit=CONFLICT_LIMIT, jobs=1, time_limit=None):
    if jobs <= 1:
        return [generate(model, fault, conflict_limit, time_limit) for fault in faults]

    # Fork workers so the model is shared rather than pickled
    work = [(fault, conflict_limit, time_limit) for fault in faults]
    with multiprocessing.get_context("fork").Pool(jobs, init_worker, (model,)) as pool:
        return pool.map(_generate_one, work, chunksize=max(1, len(work) // (jobs * 16)))


# Prove a gate input fault without effect on the gate output
# The cone is encoded two-valued with every source outside the constants free, which over-approximates the
# reachable states, so UNSAT is a proof for every cycle of the test.
def input_fault_silent(model, gate_index, position, stuck, constants, conflict_limit=CONFLICT_LIMIT):
    """True when no assignment makes the gate's output differ with input position stuck; None when aborted."""
    variables = {}
    clauses = []

    def variable(net):
        if net not in variables:
            variables[net] = len(variables) + 2
            pending.append(net)
        return variables[net]

    def encode(gate, inputs, output):
        count = len(inputs)
        if count > 16:
            raise ValueError(f'gate {gate.name} has {count} inputs')
        for minterm in range(1 << count):
            clause = [-inputs[j] if minterm >> j & 1 else inputs[j] for j in range(count)]
            clause.append(output if gate.table >> minterm & 1 else -output)
            clauses.append(clause)

    # Variable 1 is the constant true
    pending = []
    clauses.append([1])
    gate = model.gates[gate_index]
    good_inputs = [variable(net) for net in gate.inputs]
    while pending:
        net = pending.pop()
        if net in constants:
            clauses.append([variables[net] if constants[net] else -variables[net]])
            continue
        driver = model.driver[net]
        if driver < 0 or model.gates[driver].cell == 'capture':
            continue
        source = model.gates[driver]
        encode(source, [variable(item) for item in source.inputs], variables[net])
    good = len(variables) + 2
    faulty = good + 1
    encode(gate, good_inputs, good)
    faulty_inputs = list(good_inputs)
    faulty_inputs[position] = 1 if stuck else -1
    encode(gate, faulty_inputs, faulty)
    clauses.append([good, faulty])
    clauses.append([-good, -faulty])
    status, _ = _run_solver(clauses, conflict_limit, None, SOLVER)
    if status is None:
        return None
    return not status
