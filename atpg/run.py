# Stuck-at pattern generation

import argparse
import copy
import hashlib
import multiprocessing
import os
import random
import sys
import time

from . import tester
from .faults import (CLASS_ORDER, DETECTED, UNDETECTABLE, build_fault_list, classify_flush, classify_structural,
                     count_classes, memory_proof)
from .liberty import read_liberty
from .model import build_model, read_chains, read_pins, reset_view
from .netlist import read_netlist
from .simulate import (FaultSimulator, Simulator, constant_values, patterns_to_words, random_assignment,
                       word_pattern)
from .stil import chain_entries, flush_pattern_lines, pattern_header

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
- scan enable fan-out: the tree from the scan_en pad output to the scan flops' enable pins, through buffers and any gate that passes it unchanged while test_mode is high, stuck-at 0
- asynchronous resets: the reset pin of each scan flop and stagger counter flop, and the buffers and
  inverters between it and its source, stuck at the value that holds the flop in reset (stuck at the
  other value they are left to the reset patterns)
- shift clock control: a fault anywhere in the capture model that, simulated over the four stagger counter
  states in shift mode (test_mode 1, scan_en 1, other inputs at their idle values, scan data and memory
  outputs unknown), makes a group gate enable or a counter next-state bit differ from the good value with
  both values known
Equivalent faults share the class of their representative."""


FLUSH_SIMULATION = """\
A class counts as DI when the sequential fault simulation of the two flush patterns (test_setup, the loads and
unloads in shift mode, expanded from the STIL as the tester applies them) sees one of its faults as a known value
opposite to the good machine's known value at a strobe. The simulator runs the whole netlist: scan and non-scan
flops, clock gates, the clock network at both clock levels, SRAMs by their function, every state X at power-up
except what test_setup's reset clears. A class seen only as X in the faulty machine is PD. A scan enable
stuck-at 0 without effect is RE where SAT shows the flop's captured value the same with the pin stuck under
test_mode=1 (D equals SCD); otherwise it is ND."""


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
    parser.add_argument('--reset', default='rst_n', help='held input pulsed by the reset patterns, or none')
    parser.add_argument('--reset-words', type=int, default=4, help='most words of 32 reset patterns tried')
    parser.add_argument('--flush-rule', action='store_true',
                        help='decide DI by the tracing rule, for netlists whose ports the STIL writer does not serve')
    parser.add_argument('--replay', metavar='PATTERNS',
                        help='fault-simulate this patterns file instead of generating patterns')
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
        self.reset_patterns = []
        self.reset_responses = []
        self.figures = {}
        self.flush_source = None
        self.flush_findings = []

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
        reset_port = None if arguments.reset == 'none' else arguments.reset
        self.model = build_model(self.module, cells, chains, pins, holds, idles, arguments.clock, blackbox,
                                 reset_port, progress)
        model = self.model
        self.figures['model build time'] = time.monotonic() - started
        progress(f'model: {len(model.nets)} nets, {len(model.gates)} nodes, {len(model.inputs)} inputs, '
                 f'{len(model.unknowns)} X sources, {len(model.observes)} observe points, '
                 f'{len(model.blackbox_observes)} black-box observe points')
        progress('model: chain groups ' + ' '.join(f'{chain["index"]}:{chain["group"]}' for chain in model.chains))
        self.fault_list = build_fault_list(self.module, cells, model)
        progress(f'faults: {len(self.fault_list.faults)} faults, {len(self.fault_list.classes)} after collapsing')
        started = time.monotonic()
        candidates = classify_structural(model, self.fault_list, progress)
        self.flush_source, self.flush_findings = classify_flush(model, self.fault_list, candidates, arguments,
                                                                progress)
        self.figures['structural and flush classification time'] = time.monotonic() - started
        counts = count_classes(self.fault_list)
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

    def sat_phase(self, simulator, keep_tests=True):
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
                    if kind == 'test' and not keep_tests:
                        fault_class.status = 'ND'
                        fault_class.proof = 'SAT finds a test; the replayed patterns miss it'
                    elif kind == 'test':
                        cubes.append((fault_class, result[1]))
                    elif kind == 'redundant':
                        fault_class.status = 'RE'
                        fault_class.proof = 'UNSAT with the X sources free'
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

    def relaxed(self, ports, memories=False):
        """Copy of the model with the given ports free and, if asked, the disabled SRAMs' inputs observed."""
        model = self.model
        freed = [model.port_net[port] for port in ports]
        copy_of = copy.copy(model)
        copy_of.constants = {net: value for net, value in model.constants.items() if net not in freed}
        copy_of.inputs = list(model.inputs) + [net for net in freed if net not in model.inputs]
        if memories:
            copy_of.blackbox_observes = sorted(set(model.blackbox_observes) | set(model.disabled_observes))
        return copy_of

    def split_redundant(self):
        """Tell held-port and test-mode blocking from true redundancy among the SAT-redundant classes."""
        from . import sat
        model = self.model
        limit = self.arguments.conflict_limit
        redundant = [fault_class for fault_class in self.fault_list.classes if fault_class.status == 'RE']
        if not redundant:
            return
        held = list(model.held_ports)

        def testable(copy_of, classes):
            found = []
            undecided = 0
            for fault_class in classes:
                kind = sat.generate(copy_of, fault_class.site, limit)[0]
                if kind in ('test', 'untestable_x'):
                    found.append(fault_class)
                elif kind == 'aborted':
                    undecided += 1
            return found, undecided

        # Free every held port: a class testable then is blocked by a held port only
        blocked_held, undecided = testable(self.relaxed(held), redundant)
        names = {id(fault_class): [] for fault_class in blocked_held}
        for port in held:
            found, _ = testable(self.relaxed([port]), blocked_held)
            for fault_class in found:
                names[id(fault_class)].append(port)
        for fault_class in blocked_held:
            ports = names[id(fault_class)]
            fault_class.status = 'AU'
            fault_class.proof = ('SAT: untestable only while ' + ', '.join(
                f'{port}={model.held_ports[port]}' for port in ports) + ' is held' if ports
                else 'SAT: untestable only while the held ports are held together')
        left = [fault_class for fault_class in redundant if fault_class.status == 'RE']

        # Observe the disabled SRAMs' inputs
        memory = []
        if model.disabled_observes and left:
            memory, _ = testable(self.relaxed([], memories=True), left)
            for fault_class in memory:
                fault_class.status = 'BL'
                fault_class.proof = 'SAT: ' + memory_proof(model)
        left = [fault_class for fault_class in left if fault_class.status == 'RE']

        # Free test_mode as well
        mode = []
        if left:
            mode, _ = testable(self.relaxed(held + [model.test_mode_port], memories=True), left)
            for fault_class in mode:
                fault_class.status = 'BL'
                fault_class.proof = 'SAT: untestable with test_mode=1, testable with it and the held ports free'
        self.figures['SAT-redundant classes untestable only with held ports'] = len(blocked_held)
        self.figures['SAT-redundant classes seen only at disabled SRAM inputs'] = len(memory)
        self.figures['SAT-redundant classes blocked by test_mode'] = len(mode)
        self.progress(f'sat: of {len(redundant)} redundant classes {len(blocked_held)} are testable with the held '
                      f'ports free (AU), {len(memory)} only at disabled SRAM inputs (BL), {len(mode)} only with '
                      f'test_mode free (BL), {len(redundant) - len(blocked_held) - len(memory) - len(mode)} stay '
                      f'redundant; {undecided} undecided')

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

    def final_simulation(self, simulator, require_detected=True):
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
        self.check_contradictions(classes, detected, 'capture')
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
        if lost and require_detected:
            raise RuntimeError(f'{lost} classes no longer detected by the final patterns')
        self.possible = possible

    def check_contradictions(self, classes, detected, kind):
        """No class proved undetectable may be detected."""
        contradicted = [fault_class for fault_class in classes
                        if fault_class.status in UNDETECTABLE and fault_class.representative in detected]
        if contradicted:
            examples = ', '.join(f'{self.fault_list.faults[fault_class.representative].instance}/'
                                 f'{self.fault_list.faults[fault_class.representative].pin} '
                                 f'{fault_class.status}' for fault_class in contradicted[:5])
            raise RuntimeError(f'{len(contradicted)} classes proved undetectable are detected by the {kind} '
                               f'patterns, for example {examples}')

    def finish_classes(self):
        for fault_class in self.fault_list.classes:
            if fault_class.status is None:
                if fault_class.representative in self.possible:
                    fault_class.status = 'PD'
                    fault_class.proof = 'fault simulation: good or faulty value X'
                elif fault_class.site is None:
                    fault_class.status = 'ND'
                    fault_class.proof = 'no site in the capture model'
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

    # Reset patterns

    def reset_phase(self):
        """Generate, compact and simulate the reset patterns."""
        arguments = self.arguments
        model = self.model
        if model.reset_port is None:
            self.progress('reset: no reset port, no reset patterns')
            return
        self.view = view = reset_view(model)
        self.progress(f'reset: {view.reset_flops} of {len(view.inputs)} scan flops take their reset value in the '
                      f'pulse')
        settled = constant_values(view, view.constants)
        self.reset_values = [settled[net] for net in view.observes]
        simulator = FaultSimulator(view, arguments.width, max(1, arguments.jobs))
        try:
            targets = [fault_class for fault_class in self.fault_list.classes if fault_class.site is not None
                       and fault_class.status not in DETECTED and fault_class.status not in UNDETECTABLE]
            start_count = len(targets)
            patterns = []
            for word in range(max(0, arguments.reset_words)):
                if not targets:
                    break
                block = [self.random_reset_pattern(opposite=(word == 0 and index == 0)) for index in range(32)]
                results = simulator.run(patterns_to_words(view, block), len(block), site_list(targets))
                first = {}
                for fault_class, (position, _) in zip(targets, results):
                    if position >= 0:
                        first.setdefault(position, []).append(fault_class)
                patterns.extend(block[position] for position in sorted(first))
                gained = sum(len(group) for group in first.values())
                detected = {id(fault_class) for group in first.values() for fault_class in group}
                targets = [fault_class for fault_class in targets if id(fault_class) not in detected]
                self.progress(f'reset: word {word + 1}, {gained} detected, {len(patterns)} patterns kept, '
                              f'{len(targets)} targets left')
                if not gained:
                    break

            # Keep the patterns that first detect a class in reverse order
            found = start_count - len(targets)
            essential = set()
            chosen = [fault_class for fault_class in self.fault_list.classes if fault_class.site is not None
                      and fault_class.status not in DETECTED and fault_class.status not in UNDETECTABLE]
            if patterns:
                order = list(range(len(patterns) - 1, -1, -1))
                results = simulator.run(patterns_to_words(view, [patterns[index] for index in order]), len(order),
                                        site_list(chosen))
                for position, _ in results:
                    if position >= 0:
                        essential.add(order[position])
            self.reset_patterns = [patterns[index] for index in sorted(essential)]
            self.progress(f'reset: {found} classes detected, {len(patterns)} patterns compacted to '
                          f'{len(self.reset_patterns)}')
            self.simulate_resets(simulator)
        finally:
            simulator.close()

    def random_reset_pattern(self, opposite):
        """A load over the reset view's inputs; with opposite, each reset flop takes the value it is reset from."""
        pattern = self.generator.getrandbits(len(self.view.inputs)) if self.view.inputs else 0
        if opposite:
            for index, value in enumerate(self.reset_values):
                if value is not None:
                    pattern = pattern & ~(1 << index) | ((1 - value) << index)
        return pattern

    def simulate_resets(self, simulator):
        """Fault-simulate every class with a site on the reset patterns and store the good responses."""
        view = self.view
        model = self.model
        classes = [fault_class for fault_class in self.fault_list.classes
                   if fault_class.site is not None and fault_class.status not in DETECTED]
        self.reset_responses = []
        detected = {}
        width = self.arguments.width
        release = Simulator(model, width)
        for start in range(0, len(self.reset_patterns), width):
            block = self.reset_patterns[start:start + width]
            assignment = patterns_to_words(view, block)
            good = Simulator(view, width)
            one, zero = good.good(assignment, len(block))
            unload = {net: (one[net], zero[net]) for net in view.observes}

            # Settle the outputs after the release from the state the pulse left
            state = {}
            mask = (1 << len(block)) - 1
            for net, captured in zip(view.inputs, view.observes):
                state[net] = unload[captured]
            for info in model.counter_flops:
                after = view.counter_after.get(info['instance'])
                for pin, net in info['outputs'].items():
                    if after is None:
                        state[net] = (0, 0)
                    else:
                        level = after ^ (pin in info['inverted'])
                        state[net] = (mask, 0) if level else (0, mask)
            high, low = release.good(state, len(block), constants=view.release_constants)
            outputs = {net: (high[net], low[net]) for _, net in model.output_ports}
            self.reset_responses.append((start, len(block), unload, outputs))
            results = simulator.run(assignment, len(block), site_list(classes))
            for fault_class, (first, _) in zip(classes, results):
                if first >= 0 and fault_class.representative not in detected:
                    detected[fault_class.representative] = start + first
        self.check_contradictions(classes, detected, 'reset')
        count = 0
        for fault_class in classes:
            if fault_class.representative in detected:
                fault_class.status = 'DS'
                fault_class.proof = 'fault simulation: reset pattern'
                count += 1
        self.figures['classes detected by reset patterns only'] = count
        self.progress(f'reset: {len(self.reset_patterns)} reset patterns detect {count} classes that no capture '
                      f'pattern detects')

    def reset_value_of(self, table, net, index):
        for start, count, unload, outputs in self.reset_responses:
            if start <= index < start + count:
                high, low = (unload if table == 'unload' else outputs)[net]
                bit = index - start
                return '1' if high >> bit & 1 else '0' if low >> bit & 1 else 'X'
        raise IndexError(index)

    # Replay

    def replay(self, path, simulator):
        """Fault-simulate a patterns file under the present classes."""
        from .stil import PatternError, read_patterns
        model = self.model
        try:
            replayed = read_patterns(path)
        except PatternError as error:
            raise RuntimeError(f'replay: {error}') from None
        for chain in model.chains:
            entry = replayed.chains.get(chain['index'])
            if entry is None or entry[1] != len(chain['flops']) or entry[0] != chain['group']:
                raise RuntimeError(f'replay: chain {chain["index"]} differs from the model: {entry}')
        if replayed.inputs != [port for port, _ in model.input_ports]:
            raise RuntimeError('replay: the inputs line differs from the model\'s capture inputs')
        if replayed.outputs != [port for port, _ in model.output_ports]:
            raise RuntimeError('replay: the outputs line differs from the model\'s outputs')
        position_of = {net: index for index, net in enumerate(model.inputs)}
        captures = []
        resets = []
        kinds = {}
        for pattern in replayed.patterns:
            kinds[pattern.kind] = kinds.get(pattern.kind, 0) + 1
            if pattern.kind == 'flush':
                continue
            bits = [(model.scan_flops[name]['q'], pattern.load[chain['index']][position])
                    for chain in model.chains for position, name in enumerate(chain['flops'])]
            if pattern.kind == 'capture':
                bits += [(net, pattern.primary_inputs[index]) for index, (_, net) in enumerate(model.input_ports)]
                captures.append((pattern, sum(1 << position_of[net] for net, bit in bits if bit == '1')))
            else:
                resets.append((pattern, sum(1 << index for index, (_, bit) in enumerate(bits) if bit == '1')))
        self.replayed = kinds
        counts = ', '.join(f'{count} {kind}' for kind, count in kinds.items())
        self.progress(f'replay: {counts} patterns from {path}')

        # Simulate the capture patterns and compare the good responses with the file
        self.patterns = [pattern for _, pattern in captures]
        self.final_simulation(simulator, require_detected=False)
        for index, (pattern, _) in enumerate(captures):
            expected = pattern.primary_outputs + ''.join(pattern.unload[chain['index']] for chain in model.chains)
            found = ''.join(self.value_of(net, index) for _, net in model.output_ports) + ''.join(
                self.value_of(model.scan_flops[name]['captured'], index)
                for chain in model.chains for name in chain['flops'])
            if expected != found:
                raise RuntimeError(f'replay: pattern {pattern.number}: the good response differs from the file')
        self.progress(f'replay: {len(captures)} capture responses match the file')
        if resets:
            self.view = reset_view(model)
            self.reset_patterns = [pattern for _, pattern in resets]
            view_simulator = FaultSimulator(self.view, self.arguments.width, max(1, self.arguments.jobs))
            try:
                self.simulate_resets(view_simulator)
            finally:
                view_simulator.close()
            for index, (pattern, _) in enumerate(resets):
                expected = pattern.primary_outputs + ''.join(pattern.unload[chain['index']] for chain in model.chains)
                found = ''.join(self.reset_value_of('outputs', net, index) for _, net in model.output_ports) + ''.join(
                    self.reset_value_of('unload', self.model.scan_flops[name]['captured'], index)
                    for chain in model.chains for name in chain['flops'])
                if expected != found:
                    raise RuntimeError(f'replay: reset pattern {pattern.number}: the good response differs from '
                                       'the file')

    # Reports

    def write_patterns(self, path):
        model = self.model
        position_of = {net: index for index, net in enumerate(model.inputs)}
        chains = model.chains
        lines = pattern_header(f'{self.module.name} stuck-at patterns',
                               f'generated by atpg.run with seed {self.arguments.seed}: 2 flush, {len(self.patterns)} '
                               f'capture and {len(self.reset_patterns)} reset patterns',
                               chain_entries(model), [port for port, _ in model.input_ports],
                               [port for port, _ in model.output_ports])
        lines.extend(flush_pattern_lines(chain_entries(model), self.arguments.seed))
        number = 2

        # Order capture and reset patterns
        # The reset patterns follow the first capture, so that the stagger count is 1, not 0, when the first
        # pulse clears it and a counter that fails to clear shifts the next load out of phase.
        order = [('capture', index) for index in range(len(self.patterns))]
        order[1:1] = [('reset', index) for index in range(len(self.reset_patterns))]
        for kind, index in order:
            lines.append(f'pattern {number} {kind}')
            number += 1
            if kind == 'capture':
                pattern = self.patterns[index]
                for chain in chains:
                    bits = ''.join(str(pattern >> position_of[model.scan_flops[name]['q']] & 1)
                                   for name in chain['flops'])
                    lines.append(f'load {chain["index"]} {bits}')
                lines.append('pi ' + ''.join(str(pattern >> position_of[net] & 1) for _, net in model.input_ports))
                lines.append('po ' + ''.join(self.value_of(net, index) for _, net in model.output_ports))
                for chain in chains:
                    bits = ''.join(self.value_of(model.scan_flops[name]['captured'], index) for name in chain['flops'])
                    lines.append(f'unload {chain["index"]} {bits}')
            else:
                pattern = self.reset_patterns[index]
                offset = 0
                for chain in chains:
                    length = len(chain['flops'])
                    bits = ''.join(str(pattern >> (offset + position) & 1) for position in range(length))
                    offset += length
                    lines.append(f'load {chain["index"]} {bits}')
                lines.append('po ' + ''.join(self.reset_value_of('outputs', net, index)
                                             for _, net in model.output_ports))
                for chain in chains:
                    bits = ''.join(self.reset_value_of('unload', model.scan_flops[name]['captured'], index)
                                   for name in chain['flops'])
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

    def write_detected(self, path):
        kinds = {'sequential flush simulation': 'flush', 'fault simulation': 'capture',
                 'fault simulation: reset pattern': 'reset'}
        lines = [f'# {self.module.name} detected classes: representative class kind (flush, capture or reset)']
        for fault_class in self.fault_list.classes:
            if fault_class.status not in DETECTED:
                continue
            kind = kinds.get(fault_class.proof, 'flush' if fault_class.status == 'DI' else None)
            if kind is None:
                raise RuntimeError(f'class {fault_class.representative}: no pattern kind for {fault_class.proof!r}')
            lines.append(f'{fault_class.representative} {fault_class.status} {kind}')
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
        lines.append('BL and TI come only from test_mode=1 and the design\'s tie cells; a fault that only a held port '
                     'blocks (' + ', '.join(f'{port}={value}' for port, value in self.model.held_ports.items())
                     + ' in capture) is AU unless a pattern detects it.')
        lines.append(f'DI decided by: {self.flush_source}')
        lines.append('')

        # Group the tracing rule's findings by cause
        if not self.flush_source.startswith('fallback'):
            lines.append(f'Findings of the tracing rule: {len(self.flush_findings)} classes it lists are not detected '
                         'by the flush simulation')
            groups = {}
            for fault_class, cause in self.flush_findings:
                if fault_class.status in DETECTED:
                    cause += f'; detected later, {fault_class.status} by {fault_class.proof}'
                groups.setdefault(cause, []).append(fault_class)
            for cause, members in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
                lines.append(f'  {len(members):>6}  {cause}')
                for fault_class in members[:2]:
                    fault = self.fault_list.faults[fault_class.representative]
                    lines.append(f'          for example {fault.instance}/{fault.pin} stuck-at {fault.stuck}')
            lines.append('  Those not detected later are listed in undetected.txt with their proofs.')
            lines.append('')

        # Report the memory enables
        lines.append('SRAM memory enables under test_mode=1 (constant propagation):')
        if not self.model.memories:
            lines.append('  no SRAM')
        for memory in self.model.memories:
            enables = ', '.join(f'{pin}={"X" if value is None else value}' for pin, value in memory['enables'])
            lines.append(f'  {memory["instance"]} ({memory["cell"]}): {enables or "no enable pin"}; inputs '
                         + ('observed' if memory['enabled'] else 'not observed'))
        lines.append('')

        # Count the black-box classes apart
        lines.append('With the ATPG-untestable faults (AU) counted apart:')
        for label, table in (('full', full), ('collapsed', collapsed)):
            detected = sum(table[name] for name in DETECTED)
            testable = sum(table.values()) - sum(table[name] for name in UNDETECTABLE) - table['AU']
            share = 100.0 * detected / testable if testable else 0.0
            lines.append(f'test coverage ({label}, AU apart): {share:6.2f} %  (DS+DI {detected} of {testable})')
        lines.append('')

        # Work out the tester time and data volume
        lengths = [len(chain['flops']) for chain in self.model.chains]
        groups = [chain['group'] for chain in self.model.chains]
        pulses = tester.pulses_per_group(lengths)
        load_ns = tester.load_ns(lengths, groups)
        captures = len(self.patterns)
        resets = len(self.reset_patterns)
        loads = 2 + captures + resets + 1
        test_ns = tester.test_time_ns(lengths, groups, captures, resets, 2)
        scan_bits = 2 * len(lengths) * pulses
        primary_bits = len(self.model.input_ports) + len(self.model.output_ports)
        output_bits = len(self.model.output_ports)
        volume = loads * scan_bits + captures * primary_bits + resets * output_bits
        source = f' (replay of {self.arguments.replay})' if self.arguments.replay else ''
        lines.append(f'patterns: 2 flush, {captures} capture, {resets} reset{source}')
        lines.append(f'test time: {test_ns / 1e6:.2f} ms ({loads} loads of {pulses} pulses a group, '
                     f'{load_ns / 1000:.2f} us each at {tester.CLOCK_MHZ} MHz clk_core, {captures} captures of '
                     f'{tester.capture_ns()} ns, {resets} resets of {tester.reset_ns()} ns)')
        lines.append(f'test data: {volume} bits ({scan_bits} scan bits a load, {len(lengths)} chains x {pulses} '
                     f'bits in and out, {primary_bits} primary input and output bits a capture and {output_bits} '
                     f'output bits a reset)')
        for key, value in self.figures.items():
            if isinstance(value, float):
                value = f'{value:.1f} s' if 'time' in key or 'seconds' in key else f'{value:.3f}'
            lines.append(f'{key}: {value}')
        lines.append(f'run time: {self.progress.elapsed():.1f} s')
        lines.append('')
        lines.append('Detected by implication:')
        if self.flush_source.startswith('fallback'):
            lines.extend('  ' + line for line in FLUSH_RULE.splitlines())
        else:
            lines.extend('  ' + line for line in FLUSH_SIMULATION.splitlines())
            lines.append('  The tracing rule below is kept as a cross-check; its findings are listed above.')
            lines.extend('    ' + line for line in FLUSH_RULE.splitlines())
        lines.append('')
        lines.append('Left out of the fault list (no stuck-at faults listed on their pins):')
        for category, count in sorted(self.fault_list.excluded.items()):
            lines.append(f'  {category}: {count} instances')
        lines.append('  Pads, bond pads, corners and pad fillers are the test boundary; SRAM macros are black boxes '
                     'whose outputs are X sources and whose inputs are observed only where test_mode=1 leaves a '
                     'memory enable free.')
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
            if arguments.replay:
                engine.replay(arguments.replay, simulator)
                if not arguments.no_sat:
                    engine.sat_phase(simulator, keep_tests=False)
                    engine.split_redundant()
            else:
                engine.random_phase(simulator)
                if not arguments.no_sat:
                    engine.sat_phase(simulator)
                    engine.split_redundant()
                engine.compact(simulator)
                engine.final_simulation(simulator)
        finally:
            simulator.close()
        if not arguments.replay:
            engine.reset_phase()
        engine.finish_classes()
        engine.figures['run time before reports'] = progress.elapsed()
        reports = ['faults.txt', 'detected.txt', 'coverage.txt', 'undetected.txt']
        if not arguments.replay:
            reports.insert(0, 'patterns.txt')
        writers = {'patterns.txt': engine.write_patterns, 'faults.txt': engine.write_faults,
                   'detected.txt': engine.write_detected,
                   'coverage.txt': engine.write_coverage, 'undetected.txt': engine.write_undetected}
        for name in reports:
            path = os.path.join(arguments.out, name)
            writers[name](path)
            progress(f'wrote {path}')
        _, collapsed = engine.counts()
        testable = sum(collapsed.values()) - sum(collapsed[name] for name in UNDETECTABLE)
        detected = sum(collapsed[name] for name in DETECTED)
        progress(f'done: {len(engine.patterns)} capture and {len(engine.reset_patterns)} reset patterns, '
                 f'test coverage {100.0 * detected / testable:.2f} % of collapsed faults')
    except Exception as error:
        progress(f'error: {type(error).__name__}: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
