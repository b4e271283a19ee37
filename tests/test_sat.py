# SAT test generator checks

import itertools
import os
import random
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from atpg import sat  # noqa: E402


class Gate:
    def __init__(self, name, cell, inputs, output, table):
        self.name = name
        self.cell = cell
        self.inputs = inputs
        self.pins = [f"A{j}" for j in range(len(inputs))]
        self.output = output
        self.out_pin = "Y"
        self.table = table


class Model:
    def __init__(self):
        self.nets = []
        self.gates = []
        self.inputs = []
        self.unknowns = []
        self.constants = {}
        self.observes = []
        self.blackbox_observes = []

    def net(self, name):
        self.nets.append(name)
        return len(self.nets) - 1

    def input(self, name):
        net = self.net(name)
        self.inputs.append(net)
        return net

    def unknown(self, name):
        net = self.net(name)
        self.unknowns.append(net)
        return net

    def constant(self, name, value):
        net = self.net(name)
        self.constants[net] = value
        return net

    def gate(self, function, inputs, cell="cell"):
        output = self.net(f"n{len(self.nets)}")
        table = table_of(function, len(inputs))
        self.gates.append(Gate(f"g{len(self.gates)}", cell, list(inputs), output, table))
        return output

    def finish(self):
        self.driver = [-1] * len(self.nets)
        self.fanout = [[] for _ in self.nets]
        for g, gate in enumerate(self.gates):
            self.driver[gate.output] = g
            for net in gate.inputs:
                if g not in self.fanout[net]:
                    self.fanout[net].append(g)
        return self


def table_of(function, arity):
    return sum(int(bool(function(*[m >> j & 1 for j in range(arity)]))) << m for m in range(1 << arity))


AND = lambda a, b: a & b
OR = lambda a, b: a | b
NAND = lambda a, b: 1 - (a & b)
XOR = lambda a, b: a ^ b
INV = lambda a: 1 - a
MUX = lambda d0, d1, s: d1 if s else d0
MAJ = lambda a, b, c: (a & b) | (a & c) | (b & c)
XOR3 = lambda a, b, c: a ^ b ^ c


# Simulate one pattern, a gate output known only when every completion of its X inputs agrees
def simulate(model, values, fault=None):
    value = [None] * len(model.nets)
    for net, v in values.items():
        value[net] = v
    for net, v in model.constants.items():
        value[net] = v
    if fault and fault[1] < 0 and model.driver[fault[0]] < 0:
        value[fault[0]] = fault[3]
    for g, gate in enumerate(model.gates):
        inputs = [value[net] for net in gate.inputs]
        if fault and fault[1] == g:
            inputs[fault[2]] = fault[3]
        unknown = [j for j, v in enumerate(inputs) if v is None]
        outputs = set()
        for completion in range(1 << len(unknown)):
            minterm = sum(v << j for j, v in enumerate(inputs) if v is not None)
            minterm |= sum((completion >> k & 1) << j for k, j in enumerate(unknown))
            outputs.add(gate.table >> minterm & 1)
        value[gate.output] = outputs.pop() if len(outputs) == 1 else None
        if gate.output in model.constants:
            value[gate.output] = model.constants[gate.output]
        if fault and fault[1] < 0 and fault[0] == gate.output:
            value[gate.output] = fault[3]
    return value


def detects(model, values, fault, points):
    good = simulate(model, values)
    bad = simulate(model, values, fault)
    return any(good[o] is not None and bad[o] is not None and good[o] != bad[o] for o in points)


def all_faults(model):
    faults = []
    for net in range(len(model.nets)):
        for stuck in (0, 1):
            faults.append((net, -1, -1, stuck))
    for g, gate in enumerate(model.gates):
        for pin, net in enumerate(gate.inputs):
            for stuck in (0, 1):
                faults.append((net, g, pin, stuck))
    return faults


failures = []


def check(condition, label):
    print(f"  {'ok  ' if condition else 'FAIL'} {label}")
    if not condition:
        failures.append(label)


# Confirm a returned test with the unassigned inputs left at X
def confirm(model, fault, result, label):
    check(result[0] == "test", f"{label}: {result}")
    if result[0] != "test":
        return
    assigned = result[1]
    check(set(assigned) <= set(model.inputs), f"{label}: assignment covers model inputs only")
    check(detects(model, dict(assigned), fault, model.observes), f"{label}: detected with the rest at X")


def test_detectable():
    print("detectable faults on c17")
    model = Model()
    n1, n2, n3, n6, n7 = (model.input(f"i{k}") for k in (1, 2, 3, 6, 7))
    n10 = model.gate(NAND, [n1, n3])
    n11 = model.gate(NAND, [n3, n6])
    n16 = model.gate(NAND, [n2, n11])
    n19 = model.gate(NAND, [n11, n7])
    n22 = model.gate(NAND, [n10, n16])
    n23 = model.gate(NAND, [n16, n19])
    model.observes = [n22, n23]
    model.finish()
    faults = all_faults(model)
    tests = 0
    for fault in faults:
        result = sat.generate(model, fault)
        confirm(model, fault, result, f"fault {fault}")
        tests += result[0] == "test"
    check(tests == len(faults), f"{tests} of {len(faults)} faults have a test")


def test_redundant():
    print("consensus term is redundant")
    model = Model()
    a, b, c = model.input("a"), model.input("b"), model.input("c")
    not_a = model.gate(INV, [a])
    ab = model.gate(AND, [a, b])
    ac = model.gate(AND, [not_a, c])
    bc = model.gate(AND, [b, c])
    left = model.gate(OR, [ab, ac])
    out = model.gate(OR, [left, bc])
    model.observes = [out]
    model.finish()
    result = sat.generate(model, (bc, -1, -1, 0))
    check(result == ("redundant", "UNSAT"), f"b&c stuck-at-0: {result}")
    result = sat.generate(model, (bc, 5, 1, 0))
    check(result == ("redundant", "UNSAT"), f"OR pin from b&c stuck-at-0: {result}")
    result = sat.generate(model, (bc, -1, -1, 1))
    confirm(model, (bc, -1, -1, 1), result, "b&c stuck-at-1")


def test_blackbox():
    print("fault seen only at an SRAM input")
    model = Model()
    a, b, c = model.input("a"), model.input("b"), model.input("c")
    address = model.gate(AND, [a, b])
    out = model.gate(OR, [b, c])
    model.observes = [out]
    model.blackbox_observes = [address]
    model.finish()
    result = sat.generate(model, (address, -1, -1, 0))
    check(result[0] == "untestable_x", f"AND to SRAM stuck-at-0: {result}")
    check("SRAM" in result[1], "reason names the SRAM inputs")
    result = sat.generate(model, (a, -1, -1, 1))
    check(result[0] == "untestable_x", f"input a stuck-at-1: {result}")


def test_x_control():
    print("fault that needs an X source")
    model = Model()
    a, b = model.input("a"), model.input("b")
    x = model.unknown("sram_q")
    gated = model.gate(AND, [a, x])
    out = model.gate(XOR, [gated, b])
    model.observes = [out]
    model.finish()
    result = sat.generate(model, (a, -1, -1, 0))
    check(result[0] == "untestable_x", f"a stuck-at-0 behind AND with X: {result}")
    check("X sources" in result[1], "reason names the X sources")
    result = sat.generate(model, (x, -1, -1, 1))
    check(result[0] == "untestable_x", f"X source stuck-at-1: {result}")
    result = sat.generate(model, (b, -1, -1, 0))
    confirm(model, (b, -1, -1, 0), result, "b stuck-at-0 through XOR")
    if result[0] == "test":
        check(result[1].get(a) == 0, "a = 0 blocks the X source")
    result = sat.generate(model, (gated, -1, -1, 1))
    confirm(model, (gated, -1, -1, 1), result, "AND output stuck-at-1 with a = 0")


def test_x_precision():
    print("X on a mux select with equal data is known")
    model = Model()
    a, b, c = model.input("a"), model.input("b"), model.input("c")
    x = model.unknown("sram_q")
    mux = model.gate(MUX, [a, b, x])
    out = model.gate(AND, [mux, c])
    model.observes = [out]
    model.finish()
    fault = (c, -1, -1, 0)
    result = sat.generate(model, fault)
    confirm(model, fault, result, "c stuck-at-0")
    if result[0] == "test":
        check(result[1].get(a) == 1 and result[1].get(b) == 1, "both data inputs are set to 1")
    result = sat.generate(model, (a, -1, -1, 0))
    check(result[0] == "untestable_x", f"a stuck-at-0 behind the X select: {result}")


def test_constant():
    print("constant-blocked faults")
    model = Model()
    a, b = model.input("a"), model.input("b")
    tie = model.constant("test_mode_low", 0)
    blocked = model.gate(AND, [a, tie])
    out = model.gate(OR, [blocked, b])
    model.observes = [out]
    model.finish()
    for fault in ((a, -1, -1, 0), (a, -1, -1, 1), (blocked, -1, -1, 0), (tie, -1, -1, 0), (tie, 0, 1, 0)):
        result = sat.generate(model, fault)
        check(result == ("redundant", "UNSAT"), f"fault {fault}: {result}")
    for fault in ((tie, -1, -1, 1), (tie, 0, 1, 1), (blocked, -1, -1, 1)):
        confirm(model, fault, sat.generate(model, fault), f"fault {fault}")


def test_silent_input():
    print("scan enable stuck-at 0 on a mux whose data inputs are equal")
    model = Model()
    q, p, enable = model.input("q"), model.input("p"), model.input("scan_enable")
    mode = model.net("test_mode")
    buffered = model.gate(lambda a: a, [q])
    gated = model.gate(AND, [q, mode])
    same = model.gate(MUX, [buffered, q, enable])
    moded = model.gate(MUX, [gated, q, enable])
    other = model.gate(MUX, [p, q, enable])
    model.finish()
    for output, constants, expected, label in ((same, {}, True, "D is a buffer of SCD"),
                                               (moded, {mode: 1}, True, "D equals SCD with test_mode=1"),
                                               (moded, {}, False, "D differs from SCD with test_mode free"),
                                               (other, {}, False, "D and SCD from different flops")):
        gate = model.driver[output]
        result = sat.input_fault_silent(model, gate, 2, 0, constants)
        check(result is expected, f"{label}: {result}")


# Build a miter of a*b against b*a from array multipliers
def multiplier_miter(width):
    model = Model()
    a = [model.input(f"a{i}") for i in range(width)]
    b = [model.input(f"b{i}") for i in range(width)]

    def multiply(x, y):
        row = [model.gate(AND, [x[i], y[0]]) for i in range(width)]
        bits = [row[0]]
        carry_in = row[1:]
        for j in range(1, width):
            partial = [model.gate(AND, [x[i], y[j]]) for i in range(width)]
            total = []
            carry = None
            for i in range(width):
                upper = carry_in[i] if i < len(carry_in) else None
                terms = [t for t in (partial[i], upper, carry) if t is not None]
                if len(terms) == 3:
                    total.append(model.gate(XOR3, terms))
                    carry = model.gate(MAJ, terms)
                elif len(terms) == 2:
                    total.append(model.gate(XOR, terms))
                    carry = model.gate(AND, terms)
                else:
                    total.append(terms[0])
                    carry = None
            bits.append(total[0])
            carry_in = total[1:] + ([carry] if carry is not None else [])
        return bits + carry_in

    first, second = multiply(a, b), multiply(b, a)
    differences = [model.gate(XOR, [p, q]) for p, q in zip(first, second)]
    while len(differences) > 1:
        differences = [model.gate(OR, differences[k:k + 2]) if k + 1 < len(differences) else differences[k]
                       for k in range(0, len(differences), 2)]
    model.observes = [differences[0]]
    return model.finish(), differences[0]


def test_abort():
    print("conflict limit on a multiplier miter")
    model, miter = multiplier_miter(8)
    print(f"  miter has {len(model.gates)} gates")
    fault = (miter, -1, -1, 0)
    for limit in (1, 10, 100):
        result = sat.generate(model, fault, conflict_limit=limit)
        check(result[0] == "aborted", f"limit {limit}: {result}")
    start = time.monotonic()
    result = sat.generate(model, fault, conflict_limit=0, time_limit=0.2)
    elapsed = time.monotonic() - start
    check(result[0] == "aborted", f"time limit 0.2 s without conflict limit: {result} after {elapsed:.2f} s")
    small, small_miter = multiplier_miter(4)
    result = sat.generate(small, (small_miter, -1, -1, 0), conflict_limit=0)
    check(result == ("redundant", "UNSAT"), f"4-bit miter without limit: {result}")

    # Gate the observe point with an X source so that only the proof is hard
    x = model.unknown("sram_q")
    gated = model.gate(AND, [miter, x])
    model.observes = [gated]
    model.finish()
    result = sat.generate(model, fault, conflict_limit=100)
    check(result[0] == "aborted" and "proof" in result[1], f"X-gated miter, limit 100: {result}")


# Build a random circuit with optional X sources, a tie and SRAM observe points
def random_model(rng, with_x):
    model = Model()
    nets = [model.input(f"i{k}") for k in range(rng.randint(2, 5))]
    if with_x:
        nets += [model.unknown(f"x{k}") for k in range(rng.randint(1, 2))]
    if rng.random() < 0.5:
        nets.append(model.constant("tie", rng.randint(0, 1)))
    for _ in range(rng.randint(3, 12)):
        arity = rng.randint(1, 3) if rng.random() < 0.85 else rng.randint(4, 6)
        inputs = [rng.choice(nets[-8:] if rng.random() < 0.7 else nets) for _ in range(arity)]
        table = rng.randrange(1 << (1 << arity))
        output = model.net(f"n{len(model.nets)}")
        model.gates.append(Gate(f"g{len(model.gates)}", "cell", inputs, output, table))
        nets.append(output)
    driven = [gate.output for gate in model.gates]
    model.observes = rng.sample(driven, rng.randint(1, min(3, len(driven))))
    if with_x:
        rest = [net for net in driven + model.inputs if net not in model.observes]
        model.blackbox_observes = rng.sample(rest, min(len(rest), rng.randint(0, 2)))
    return model.finish()


# Find the exhaustive answer: test, X-limited with its reason, or redundant
def brute_force(model, fault):
    def search(sources, points):
        return any(detects(model, dict(zip(sources, bits)), fault, points)
                   for bits in itertools.product((0, 1), repeat=len(sources)))

    if search(model.inputs, model.observes):
        return "test", None
    sources = model.inputs + model.unknowns
    if not search(sources, model.observes + model.blackbox_observes):
        return "redundant", "UNSAT"
    if search(sources, model.observes):
        return "untestable_x", "testable only with the X sources controlled"
    return "untestable_x", "observable only at SRAM inputs"


def test_random(with_x, circuits):
    print(f"random circuits against exhaustive simulation ({'with' if with_x else 'without'} X sources)")
    rng = random.Random(7 if with_x else 3)
    counts = {}
    mismatches = 0
    for index in range(circuits):
        model = random_model(rng, with_x)
        for fault in all_faults(model):
            result = sat.generate(model, fault, conflict_limit=0)
            expected = brute_force(model, fault)
            counts[result[0]] = counts.get(result[0], 0) + 1
            if result[0] == "test":
                ok = expected[0] == "test" and detects(model, dict(result[1]), fault, model.observes)
            else:
                ok = result == expected
            if not ok:
                mismatches += 1
                if mismatches <= 5:
                    print(f"    circuit {index} fault {fault}: got {result}, expected {expected}")
        if (index + 1) % 100 == 0:
            print(f"  {index + 1} circuits, results so far {counts}")
    check(mismatches == 0, f"{circuits} circuits, {sum(counts.values())} faults, {mismatches} mismatches")
    check(counts.get("test", 0) > 0 and counts.get("redundant", 0) > 0, "both tests and proofs occur")
    if with_x:
        check(counts.get("untestable_x", 0) > 0, "X-limited faults occur")


def test_many():
    print("parallel generation matches serial")
    rng = random.Random(11)
    model = random_model(rng, True)
    faults = all_faults(model)
    serial = [sat.generate(model, fault) for fault in faults]
    parallel = sat.generate_many(model, faults, jobs=2)
    check(serial == parallel, f"{len(faults)} faults, 2 workers")


def main():
    start = time.monotonic()
    test_detectable()
    test_redundant()
    test_blackbox()
    test_x_control()
    test_x_precision()
    test_constant()
    test_silent_input()
    test_abort()
    test_random(False, 300)
    test_random(True, 300)
    test_many()
    elapsed = time.monotonic() - start
    if failures:
        print(f"FAIL: {len(failures)} checks failed in {elapsed:.1f} s")
        sys.exit(1)
    print(f"PASS: all checks passed in {elapsed:.1f} s")


if __name__ == "__main__":
    main()
