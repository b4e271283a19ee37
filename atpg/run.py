# Stuck-at pattern generation

import argparse
import copy
import hashlib
import multiprocessing
import os
import random
import sys
import time

from .faults import CLASS_ORDER, DETECTED, UNDETECTABLE, build_fault_list, classify_structural
from .liberty import read_liberty
from .model import build_model, read_chains, read_pins
from .netlist import read_netlist
from .simulate import FaultSimulator, Simulator, patterns_to_words, random_assignment, word_pattern

# Tester cycles of the STIL procedures: every group shifts once more than the longest chain
SHIFT_PERIOD_NS = 10.0
CAPTURE_CYCLES_NS = 3 * 40.0
SETUP_CYCLES_NS = 5 * 10.0
GROUPS = 4

DEFAULT_HOLDS = ['rst_n=1', 'edge_clk=0', 'spi_sclk=0']
DEFAULT_IDLES = ['spi_cs_n=1']

FLUSH_RULE = """\
A fault counts as DI (detected by the chain flush) when it lies on one of these, found by tracing the netlist:
- scan path: every pin from the scan-in pad output to the first flop's scan data pin, from each Q through
  buffers and delay cells to the next scan data pin, and from the last Q through the scan-out mux and
  buffers to the scan-out pad, both stuck values; the scan data and Q pins of every scan flop, both stuck
  values; the scan enable pin of every scan flop stuck-at 0; a side input on the scan path (the scan-out
  mux select) stuck at the value that cuts the path, which is its function-mode value
- clock network: every pin from the clock pad output to the CLK pins of the scan flops and the stagger
  counter flops (buffers, inverters, the test-mode data input and the output of each clock mux, CLK and
  GCLK of each clock gate), both stuck values; a clock mux select stuck at its function-mode value
- scan enable fan-out: the buffer tree from the scan_en pad output to the scan flops' enable pins, stuck-at 0
- asynchronous resets: the reset pin of each scan flop and stagger counter flop, and the buffers and
  inverters between it and its source, stuck at the value that holds the flop in reset
- shift clock control: a fault anywhere in the capture model that, simulated over the four stagger counter
  states in shift mode (test_mode 1, scan_en 1, other inputs at their idle values, scan data and memory
  outputs unknown), makes a group gate enable or a counter next-state bit differ from the good value with
  both values known
Equivalent faults share the class of their representative."""


def parse_arguments(argv):
    parser = argparse.ArgumentParser(prog='python3 -m atpg.run', description='Stuck-at ATPG for a full-scan netlist')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True, action='append')
    parser.add_argument('--chains', required=True)
    parser.add_argument('--pins', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--jobs', type=int, default=1)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--max-patterns', type=int, default=10000)
    parser.add_argument('--no-sat', action='store_true', help='random patterns only')
    parser.add_argument('--conflict-limit', type=int, default=20000)
    parser.add_argument('--sat-batch', type=int, default=512, help='SAT targets whose test cubes are merged together')
    parser.add_argument('--hold', action='append', metavar='PORT=VALUE',
                        help=f'input held in capture (default {" ".join(DEFAULT_HOLDS)})')
    parser.add_argument('--idle', action='append', metavar='PORT=VALUE',
                        help=f'non-zero input value outside capture (default {" ".join(DEFAULT_IDLES)})')
    parser.add_argument('--clock', default='clk_core', help='clock signal name in the pins file')
    parser.add_argument('--blackbox', action='append', help='black-box cell pattern (default RM_IHPSG13_*)')
    parser.add_argument('--top')
    parser.add_argument('--width', type=int, default=1024, help='patterns per simulation word')
    parser.add_argument('--min-gain', type=float, default=0.01,
                        help='stop random patterns when a word detects less than this share of the faults')
    return parser.parse_args(argv)


def parse_values(items, option):
    values = {}
    for item in items:
        if item == 'none':
            continue
        port, _, value = item.partition('=')
        if value not in ('0', '1'):
            raise SystemExit(f'atpg: {option} {item}: expected PORT=0 or PORT=1')
        values[port] = int(value)
    return values


class Progress:
    def __init__(self):
        self.start = time.monotonic()

    def __call__(self, message):
        print(f'[{time.monotonic() - self.start:7.1f} s] {message}', flush=True)

    def elapsed(self):
        return time.monotonic() - self.start


def site_list(classes):
    return [fault_class.site for fault_class in classes]


def pattern_from_test(model, values, generator):
    pattern = 0
    for index, net in enumerate(model.inputs):
        value = values.get(net)
        if value is None:
            value = generator.getrandbits(1)
        if value:
            pattern |= 1 << index
    return pattern


def merge_cubes(cubes):
    merged = []
    for cube in sorted(cubes, key=len, reverse=True):
        for target in merged:
            if all(target.get(net, value) == value for net, value in cube.items()):
                target.update(cube)
                break
        else:
            merged.append(dict(cube))
    return merged


# SAT workers

_sat_state = {}


def _start_sat(model, conflict_limit):
    _sat_state['model'] = model
    _sat_state['limit'] = conflict_limit


def _run_sat(site):
    # Import the SAT engine here so that runs with --no-sat need no SAT solver package
    from . import sat
    started = time.monotonic()
    result = sat.generate(_sat_state['model'], site, _sat_state['limit'])
    return result, time.monotonic() - started


class Generator:
    def __init__(self, arguments, progress):
        self.arguments = arguments
        self.progress = progress
        self.generator = random.Random(arguments.seed)
        self.patterns = []
        self.figures = {}

    def build(self):
        arguments = self.arguments
        progress = self.progress
        started = time.monotonic()
        cells = read_liberty(arguments.liberty)
        progress(f'liberty: {len(cells)} cells')
        self.module = read_netlist(arguments.netlist, arguments.top)
        progress(f'netlist: module {self.module.name}, {len(self.module.instances)} instances')
        chains = read_chains(arguments.chains)
        pins = read_pins(arguments.pins)
        holds = parse_values(arguments.hold if arguments.hold is not None else DEFAULT_HOLDS, '--hold')
        idles = parse_values(arguments.idle if arguments.idle is not None else DEFAULT_IDLES, '--idle')
        blackbox = arguments.blackbox or ['RM_IHPSG13_*']
        self.figures['Liberty and netlist read time'] = time.monotonic() - started
        started = time.monotonic()
        self.model = build_model(self.module, cells, chains, pins, holds, idles, arguments.clock, blackbox, progress)
        model = self.model
        self.figures['model build time'] = time.monotonic() - started
        progress(f'model: {len(model.nets)} nets, {len(model.gates)} nodes, {len(model.inputs)} inputs, '
                 f'{len(model.unknowns)} X sources, {len(model.observes)} observe points, '
                 f'{len(model.blackbox_observes)} black-box observe points')
        progress('model: chain groups ' + ' '.join(f'{chain["index"]}:{chain["group"]}' for chain in model.chains))
        self.fault_list = build_fault_list(self.module, cells, model)
        progress(f'faults: {len(self.fault_list.faults)} faults, {len(self.fault_list.classes)} after collapsing')
        counts = classify_structural(model, self.fault_list, progress)
        progress('faults: structural classes ' + ', '.join(f'{name} {counts[name]}' for name in CLASS_ORDER
                                                            if counts.get(name)))

    def remaining(self):
        return [fault_class for fault_class in self.fault_list.classes
                if fault_class.status is None and fault_class.site is not None]

    def record(self, classes, results):
        """Mark detections; return pattern positions that first detect a class."""
        needed = {}
        for fault_class, (first, _) in zip(classes, results):
            if first >= 0:
                fault_class.status = 'DS'
                fault_class.proof = 'fault simulation'
                needed.setdefault(first, []).append(fault_class)
        return needed

    def random_phase(self, simulator):
        arguments = self.arguments
        width = arguments.width
        targets = self.remaining()
        start_count = len(targets)
        batch = 0
        while targets and len(self.patterns) < arguments.max_patterns:
            # Start with narrow words so that the easy faults drop on few patterns
            count = min(width, 32 << batch)
            assignment = random_assignment(self.model, self.generator, count)
            results = simulator.run(assignment, count, site_list(targets))
            needed = self.record(targets, results)
            for position in sorted(needed):
                if len(self.patterns) >= arguments.max_patterns:
                    for fault_class in needed[position]:
                        fault_class.status = None
                    continue
                for fault_class in needed[position]:
                    fault_class.pattern = len(self.patterns)
                self.patterns.append(word_pattern(self.model, assignment, position))
            gained = sum(len(group) for group in needed.values())
            targets = self.remaining()
            batch += 1
            self.progress(f'random: word {batch} of {count} patterns, {gained} detected, {len(self.patterns)} patterns kept, '
                          f'{len(targets)} classes left')
            if gained < max(1, arguments.min_gain * start_count * count / width):
                break
        self.figures['random patterns kept'] = len(self.patterns)
        self.figures['test coverage after random patterns (collapsed)'] = f'{self.coverage():.2f} %'

    def coverage(self):
        classes = self.fault_list.classes
        detected = sum(1 for fault_class in classes if fault_class.status in DETECTED)
        testable = sum(1 for fault_class in classes if fault_class.status not in UNDETECTABLE)
        return 100.0 * detected / testable if testable else 0.0

    def sat_phase(self, simulator):
        arguments = self.arguments
        model = self.model
        jobs = max(1, arguments.jobs)
        pool = None
        if jobs > 1:
            pool = multiprocessing.get_context('fork').Pool(jobs, _start_sat, (model, arguments.conflict_limit))
        else:
            _start_sat(model, arguments.conflict_limit)
        outcome = {'test': 0, 'redundant': 0, 'untestable_x': 0, 'aborted': 0, 'unconfirmed': 0}
        sat_time = 0.0
        calls = 0
        # Shuffle the targets so that one batch mixes faults from many blocks and its cubes merge well
        order = self.remaining()
        self.generator.shuffle(order)
        try:
            while len(self.patterns) < arguments.max_patterns:
                order = [fault_class for fault_class in order if fault_class.status is None]
                if not order:
                    break
                batch = order[:arguments.sat_batch]
                sites = site_list(batch)
                if pool is None:
                    results = [_run_sat(site) for site in sites]
                else:
                    results = pool.map(_run_sat, sites, chunksize=1)
                cubes = []
                for fault_class, (result, seconds) in zip(batch, results):
                    sat_time += seconds
                    calls += 1
                    kind = result[0]
                    reason = result[1] if len(result) > 1 and isinstance(result[1], str) else ''
                    if kind == 'test':
                        cubes.append((fault_class, result[1]))
                    elif kind == 'redundant':
                        fault_class.status = 'RE'
                        fault_class.proof = 'UNSAT with X sources free and black-box inputs observed'
                    elif kind == 'untestable_x':
                        fault_class.status = 'AU'
                        fault_class.proof = 'SAT: ' + (reason or 'no test with X sources unknown')
                    elif kind == 'aborted':
                        fault_class.status = 'AB'
                        fault_class.proof = 'SAT: ' + (reason or 'limit reached')
                    else:
                        raise RuntimeError(f'unexpected SAT result {kind!r}')
                    outcome[kind] += 1

                # Merge compatible test cubes, then confirm each target by fault simulation
                merged = merge_cubes([cube for _, cube in cubes])
                self.simulate_new([pattern_from_test(model, cube, self.generator) for cube in merged], simulator)
                retry = [(fault_class, cube) for fault_class, cube in cubes if fault_class.status is None]
                if retry:
                    self.simulate_new([pattern_from_test(model, cube, self.generator) for _, cube in retry],
                                      simulator)
                for fault_class, _ in retry:
                    if fault_class.status is None:
                        fault_class.status = 'AB'
                        fault_class.proof = 'SAT test not confirmed by fault simulation'
                        outcome['unconfirmed'] += 1
                left = len(self.remaining())
                self.progress(f'sat: {calls} calls, {outcome["test"]} tests in {len(merged)} merged patterns, '
                              f'{outcome["redundant"]} redundant, {outcome["untestable_x"]} X-untestable, '
                              f'{outcome["aborted"]} aborted, {outcome["unconfirmed"]} unconfirmed, '
                              f'{len(self.patterns)} patterns, {left} left')
        finally:
            if pool is not None:
                pool.close()
                pool.join()
        self.figures['sat calls'] = calls
        self.figures['sat cpu seconds'] = sat_time
        self.figures['sat outcome'] = ', '.join(f'{key} {value}' for key, value in outcome.items())

    def split_blocked(self):
        """Tell the faults that a test-mode constant blocks from the redundant ones."""
        from . import sat
        model = self.model
        redundant = [fault_class for fault_class in self.fault_list.classes if fault_class.status == 'RE']
        if not redundant:
            return

        # Free the held ports in a copy of the model, the clock apart
        freed = [model.port_net[port] for port in model.capture_ports if port != model.clock_port]
        relaxed = copy.copy(model)
        relaxed.constants = {net: value for net, value in model.constants.items() if net not in freed}
        relaxed.inputs = list(model.inputs) + freed
        ports = ', '.join(port for port in model.capture_ports if port != model.clock_port)

        # Search each redundant fault again with those ports free
        blocked = undecided = 0
        for fault_class in redundant:
            kind = sat.generate(relaxed, fault_class.site, self.arguments.conflict_limit)[0]
            if kind in ('test', 'untestable_x'):
                fault_class.status = 'BL'
                fault_class.proof = f'UNSAT with the test-mode constants, testable with {ports} free'
                blocked += 1
            elif kind == 'aborted':
                fault_class.proof += '; the search with the held ports free gave up'
                undecided += 1
        self.figures['redundant faults blocked by a test-mode constant'] = blocked
        self.progress(f'sat: {blocked} of {len(redundant)} redundant classes are testable with {ports} free, '
                      f'so a test-mode constant blocks them; {undecided} undecided')

    def simulate_new(self, new_patterns, simulator):
        if not new_patterns:
            return
        remaining = self.remaining()
        results = simulator.run(patterns_to_words(self.model, new_patterns), len(new_patterns),
                                site_list(remaining))
        needed = self.record(remaining, results)
        for position in sorted(needed):
            for fault_class in needed[position]:
                fault_class.pattern = len(self.patterns)
            self.patterns.append(new_patterns[position])

    def compact(self, simulator):
        """Keep the patterns that first detect a class when simulated in reverse order."""
        width = self.arguments.width
        detected = [fault_class for fault_class in self.fault_list.classes if fault_class.status == 'DS']
        order = list(range(len(self.patterns) - 1, -1, -1))
        essential = set()
        targets = detected
        for start in range(0, len(order), width):
            if not targets:
                break
            block = order[start:start + width]
            assignment = patterns_to_words(self.model, [self.patterns[index] for index in block])
            results = simulator.run(assignment, len(block), site_list(targets))
            left = []
            for fault_class, (first, _) in zip(targets, results):
                if first >= 0:
                    essential.add(block[first])
                else:
                    left.append(fault_class)
            targets = left
        if targets:
            raise RuntimeError(f'{len(targets)} detected classes lost in compaction')
        before = len(self.patterns)
        self.patterns = [self.patterns[index] for index in sorted(essential)]
        self.progress(f'compaction: {before} patterns to {len(self.patterns)}')

    def final_simulation(self, simulator):
        """Recheck DS and PD on the final pattern set and store the good responses."""
        width = self.arguments.width
        model = self.model
        classes = [fault_class for fault_class in self.fault_list.classes
                   if fault_class.site is not None and fault_class.status != 'DI']
        detected = {}
        possible = set()
        self.responses = []
        for start in range(0, len(self.patterns), width):
            block = self.patterns[start:start + width]
            assignment = patterns_to_words(model, block)
            good = Simulator(model, width)
            one, zero = good.good(assignment, len(block))
            self.responses.append((start, len(block), one, zero))
            results = simulator.run(assignment, len(block), site_list(classes))
            for fault_class, (first, pd) in zip(classes, results):
                if first >= 0 and fault_class.representative not in detected:
                    detected[fault_class.representative] = start + first
                elif pd:
                    possible.add(fault_class.representative)
        # Cross-check the proofs: no class proved undetectable may be detected
        contradicted = [fault_class for fault_class in classes
                        if fault_class.status in UNDETECTABLE and fault_class.representative in detected]
        if contradicted:
            examples = ', '.join(f'{self.fault_list.faults[fault_class.representative].instance}/'
                                 f'{self.fault_list.faults[fault_class.representative].pin} '
                                 f'{fault_class.status}' for fault_class in contradicted[:5])
            raise RuntimeError(f'{len(contradicted)} classes proved undetectable are detected, for example {examples}')
        lost = 0
        for fault_class in classes:
            if fault_class.representative in detected:
                if fault_class.status != 'DS':
                    fault_class.status = 'DS'
                    fault_class.proof = 'fault simulation'
                fault_class.pattern = detected[fault_class.representative]
            elif fault_class.status == 'DS':
                lost += 1
                fault_class.status = None
        if lost:
            raise RuntimeError(f'{lost} classes no longer detected by the final patterns')
        for fault_class in self.fault_list.classes:
            if fault_class.status is None:
                if fault_class.representative in possible:
                    fault_class.status = 'PD'
                    fault_class.proof = 'fault simulation: good or faulty value X'
                else:
                    fault_class.status = 'ND'
                    fault_class.proof = fault_class.proof or ('not targeted' if self.arguments.no_sat
                                                              else 'no test found')

    def value_of(self, net, index):
        for start, count, one, zero in self.responses:
            if start <= index < start + count:
                bit = index - start
                if one[net] >> bit & 1:
                    return '1'
                if zero[net] >> bit & 1:
                    return '0'
                return 'X'
        raise IndexError(index)

    # Reports

    def write_patterns(self, path):
        model = self.model
        position_of = {net: index for index, net in enumerate(model.inputs)}
        chains = model.chains
        lines = [f'# {self.module.name} stuck-at patterns',
                 f'# generated by atpg.run with seed {self.arguments.seed}: 2 flush patterns and '
                 f'{len(self.patterns)} capture patterns']
        for chain in chains:
            lines.append(f'chain {chain["index"]} group {chain["group"]} length {len(chain["flops"])} '
                         f'in {chain["in_port"]} out {chain["out_port"]}')
        lines.append('inputs ' + ' '.join(port for port, _ in model.input_ports))
        lines.append('outputs ' + ' '.join(port for port, _ in model.output_ports))

        # Write the flush patterns
        flush_generator = random.Random(self.arguments.seed + 7919)
        for number in range(2):
            lines.append(f'pattern {number} flush')
            loads = []
            for chain in chains:
                length = len(chain['flops'])
                if number == 0:
                    bits = ''.join('0011'[index % 4] for index in range(length))
                else:
                    bits = ''.join(str(flush_generator.getrandbits(1)) for _ in range(length))
                loads.append(bits)
                lines.append(f'load {chain["index"]} {bits}')
            for chain, bits in zip(chains, loads):
                lines.append(f'unload {chain["index"]} {bits}')
            lines.append('end')

        # Write the capture patterns
        for index, pattern in enumerate(self.patterns):
            lines.append(f'pattern {index + 2} capture')
            for chain in chains:
                bits = ''.join(str(pattern >> position_of[model.scan_flops[name]['q']] & 1)
                               for name in chain['flops'])
                lines.append(f'load {chain["index"]} {bits}')
            lines.append('pi ' + ''.join(str(pattern >> position_of[net] & 1) for _, net in model.input_ports))
            lines.append('po ' + ''.join(self.value_of(net, index) for _, net in model.output_ports))
            for chain in chains:
                bits = ''.join(self.value_of(model.scan_flops[name]['captured'], index) for name in chain['flops'])
                lines.append(f'unload {chain["index"]} {bits}')
            lines.append('end')
        _write(path, lines)

    def class_of_fault(self):
        status = {}
        for fault_class in self.fault_list.classes:
            for identifier in fault_class.members:
                status[identifier] = fault_class
        return status

    def write_faults(self, path):
        owner = self.class_of_fault()
        lines = [f'# {self.module.name} stuck-at faults: id class stuck instance pin representative']
        for fault in self.fault_list.faults:
            lines.append(f'{fault.id} {owner[fault.id].status} {fault.stuck} {fault.instance} {fault.pin} '
                         f'{fault.representative}')
        _write(path, lines)

    def counts(self):
        full = {name: 0 for name in CLASS_ORDER}
        collapsed = {name: 0 for name in CLASS_ORDER}
        for fault_class in self.fault_list.classes:
            if fault_class.status not in full:
                raise RuntimeError(f'class {fault_class.representative} has no status')
            collapsed[fault_class.status] += 1
            full[fault_class.status] += len(fault_class.members)
        return full, collapsed

    def write_coverage(self, path):
        full, collapsed = self.counts()
        lines = [f'# {self.module.name} stuck-at coverage', '']
        with open(self.arguments.netlist, 'rb') as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f'netlist {self.arguments.netlist}')
        lines.append(f'netlist sha256 {digest}')
        lines.append('')
        lines.append(f'{"class":<6}{"full":>10}{"collapsed":>12}')
        for name in CLASS_ORDER:
            lines.append(f'{name:<6}{full[name]:>10}{collapsed[name]:>12}')
        lines.append(f'{"all":<6}{sum(full.values()):>10}{sum(collapsed.values()):>12}')
        lines.append('')
        for label, table in (('full', full), ('collapsed', collapsed)):
            total = sum(table.values())
            detected = sum(table[name] for name in DETECTED)
            undetectable = sum(table[name] for name in UNDETECTABLE)
            testable = total - undetectable
            test_coverage = 100.0 * detected / testable if testable else 0.0
            fault_coverage = 100.0 * detected / total if total else 0.0
            lines.append(f'test coverage ({label}):  {test_coverage:6.2f} %  (DS+DI {detected} of {testable}, '
                         f'all minus UU TI BL RE)')
            lines.append(f'fault coverage ({label}): {fault_coverage:6.2f} %  (DS+DI {detected} of {total})')
        lines.append('PD counts as not detected; AU, ND and AB count as detectable and not detected.')
        lines.append('')

        # Count the black-box classes apart
        lines.append('With the ATPG-untestable faults (AU, around the SRAM black boxes) counted apart:')
        for label, table in (('full', full), ('collapsed', collapsed)):
            detected = sum(table[name] for name in DETECTED)
            testable = sum(table.values()) - sum(table[name] for name in UNDETECTABLE) - table['AU']
            share = 100.0 * detected / testable if testable else 0.0
            lines.append(f'test coverage ({label}, AU apart): {share:6.2f} %  (DS+DI {detected} of {testable})')
        lines.append('')

        # Work out the tester time and data volume
        lengths = [len(chain['flops']) for chain in self.model.chains]
        pulses = max(lengths) + 1
        load_ns = GROUPS * pulses * SHIFT_PERIOD_NS
        loads = len(self.patterns) + 2 + 1
        test_ns = SETUP_CYCLES_NS + loads * load_ns + len(self.patterns) * CAPTURE_CYCLES_NS
        scan_bits = 2 * len(lengths) * pulses
        primary_bits = len(self.model.input_ports) + len(self.model.output_ports)
        volume = loads * scan_bits + len(self.patterns) * primary_bits
        lines.append(f'patterns: 2 flush, {len(self.patterns)} capture')
        lines.append(f'test time: {test_ns / 1e6:.2f} ms ({loads} loads of {pulses} pulses a group, '
                     f'{load_ns / 1000:.2f} us each at 100 MHz clk_core, {len(self.patterns)} captures of '
                     f'{CAPTURE_CYCLES_NS:.0f} ns)')
        lines.append(f'test data: {volume} bits ({scan_bits} scan bits a load, {len(lengths)} chains x {pulses} '
                     f'bits in and out, and {primary_bits} primary input and output bits a capture)')
        for key, value in self.figures.items():
            if isinstance(value, float):
                value = f'{value:.1f} s' if 'time' in key or 'seconds' in key else f'{value:.3f}'
            lines.append(f'{key}: {value}')
        lines.append(f'run time: {self.progress.elapsed():.1f} s')
        lines.append('')
        lines.append('Detected by implication:')
        lines.extend('  ' + line for line in FLUSH_RULE.splitlines())
        lines.append('')
        lines.append('Left out of the fault list (no stuck-at faults listed on their pins):')
        for category, count in sorted(self.fault_list.excluded.items()):
            lines.append(f'  {category}: {count} instances')
        lines.append('  Pads, bond pads, corners and pad fillers are the test boundary; SRAM macros are black boxes '
                     'whose outputs are X sources and whose inputs are observed only in the redundancy proof.')
        lines.append('')
        lines.append('Proof kinds of the classes not detected:')
        proofs = {}
        for fault_class in self.fault_list.classes:
            if fault_class.status not in DETECTED:
                key = (fault_class.status, fault_class.proof)
                proofs[key] = proofs.get(key, 0) + 1
        for (status, proof), count in sorted(proofs.items()):
            lines.append(f'  {status} {count:>7}  {proof}')
        _write(path, lines)

    def write_undetected(self, path):
        faults = self.fault_list.faults
        owner = self.class_of_fault()
        lines = [f'# {self.module.name} faults not detected: id stuck instance pin representative proof']
        for name in CLASS_ORDER:
            if name in DETECTED:
                continue
            members = [fault for fault in faults if owner[fault.id].status == name]
            lines.append('')
            lines.append(f'class {name}: {len(members)} faults')
            for fault in members:
                lines.append(f'{fault.id} {fault.stuck} {fault.instance} {fault.pin} {fault.representative} '
                             f'{owner[fault.id].proof}')
        _write(path, lines)


def _write(path, lines):
    temporary = path + '.tmp'
    with open(temporary, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    os.replace(temporary, path)


def main(argv=None):
    arguments = parse_arguments(argv)
    progress = Progress()
    try:
        os.makedirs(arguments.out, exist_ok=True)
        engine = Generator(arguments, progress)
        engine.build()
        simulator = FaultSimulator(engine.model, arguments.width, max(1, arguments.jobs))
        try:
            engine.random_phase(simulator)
            if not arguments.no_sat:
                engine.sat_phase(simulator)
                engine.split_blocked()
            engine.compact(simulator)
            engine.final_simulation(simulator)
        finally:
            simulator.close()
        engine.figures['run time before reports'] = progress.elapsed()
        for name, writer in (('patterns.txt', engine.write_patterns), ('faults.txt', engine.write_faults),
                             ('coverage.txt', engine.write_coverage), ('undetected.txt', engine.write_undetected)):
            path = os.path.join(arguments.out, name)
            writer(path)
            progress(f'wrote {path}')
        _, collapsed = engine.counts()
        testable = sum(collapsed.values()) - sum(collapsed[name] for name in UNDETECTABLE)
        detected = sum(collapsed[name] for name in DETECTED)
        progress(f'done: {len(engine.patterns)} capture patterns, test coverage {100.0 * detected / testable:.2f} % '
                 f'of collapsed faults')
    except Exception as error:
        progress(f'error: {type(error).__name__}: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
