# STIL writer of the stuck-at patterns

import argparse
import os
import random
import sys

from . import tester

INPUT_PORTS = (["clk_core", "rst_n", "test_mode", "scan_en", "edge_clk"]
               + [f"edge_data[{bit}]" for bit in range(16)]
               + ["edge_valid", "dose_ready", "spi_sclk", "spi_cs_n", "spi_mosi"])
OUTPUT_PORTS = (["edge_ready", "dose_clk"]
                + [f"dose_data[{bit}]" for bit in range(16)]
                + ["dose_line_start", "dose_valid", "spi_miso"])
DEFAULTS = {"test_mode": "1", "rst_n": "1", "spi_cs_n": "1", "scan_en": "1"}
CLOCK = "clk_core"
FIXED_IN_CAPTURE = ("clk_core", "test_mode", "scan_en")
CHAINS = 8
KINDS = ("flush", "capture", "reset")

TABLE_SHIFT = "shift"
TABLE_CAPTURE = "capture"
ALL_INPUTS = "all_inputs"
ALL_OUTPUTS = "all_outputs"
CAPTURE_INPUTS = "capture_inputs"
CAPTURE_OUTPUTS = "capture_outputs"
SETUP = "test_setup"
CAPTURE = "capture"
RESET = "reset"
PATTERN_BLOCK = "briar_vrc_stuck_at"
BURST = "briar_vrc_burst"
TIMING = "briar_vrc_timing"
LAST_LABEL = "unload_last"


class PatternError(Exception):
    pass


def scan_in_group(group):
    return f"scan_in_group{group}"


def scan_out_group(group):
    return f"scan_out_group{group}"


def load_unload(phase):
    return f"load_unload_phase{phase}"


def pattern_label(number):
    return f"pattern_{number}"


def quoted(name):
    return f'"{name}"'


# Read the chain order
def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise PatternError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            chain, position = int(fields[0]), int(fields[1])
            cells = chains.setdefault(chain, [])
            if position != len(cells):
                raise PatternError(f"{path}:{number}: chain {chain} position {position} where {len(cells)} was due")
            cells.append(fields[2])
    if sorted(chains) != list(range(CHAINS)):
        raise PatternError(f"{path}: chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    return chains


# Read the scan ports
def read_pins(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3:
                raise PatternError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            pins[fields[0]] = fields[1]
    for chain in range(CHAINS):
        for end in ("in", "out"):
            if f"chain{chain}_{end}" not in pins:
                raise PatternError(f"{path}: no chain{chain}_{end} pin")
    return pins


class Pattern:
    def __init__(self, number, kind, line):
        self.number = number
        self.kind = kind
        self.line = line
        self.load = {}
        self.unload = {}
        self.primary_inputs = None
        self.primary_outputs = None


class PatternSet:
    def __init__(self):
        self.comments = []
        self.chains = {}
        self.inputs = None
        self.outputs = None
        self.patterns = []


# Patterns file pieces shared by the ATPG and the flush simulation
def pattern_header(title, comment, chains, inputs, outputs):
    """Title, chain, inputs and outputs lines; chains holds (index, group, length, in port, out port)."""
    lines = [f"# {title}", f"# {comment}"]
    for index, group, length, scan_in, scan_out in chains:
        lines.append(f"chain {index} group {group} length {length} in {scan_in} out {scan_out}")
    lines.append("inputs " + " ".join(inputs))
    lines.append("outputs " + " ".join(outputs))
    return lines


# Draw the flush loads
# The second flush draws from seed + 7919, chain after chain, so that a run and its flush simulation agree bit for bit.
def flush_loads(lengths, seed):
    generator = random.Random(seed + 7919)
    first = ["".join("0011"[index % 4] for index in range(length)) for length in lengths]
    second = ["".join(str(generator.getrandbits(1)) for _ in range(length)) for length in lengths]
    return [first, second]


def chain_entries(model):
    return [(chain["index"], chain["group"], len(chain["flops"]), chain["in_port"], chain["out_port"])
            for chain in model.chains]


def flush_pattern_lines(chains, seed):
    lines = []
    for number, loads in enumerate(flush_loads([chain[2] for chain in chains], seed)):
        lines.append(f"pattern {number} flush")
        lines.extend(f"load {chain[0]} {bits}" for chain, bits in zip(chains, loads))
        lines.extend(f"unload {chain[0]} {bits}" for chain, bits in zip(chains, loads))
        lines.append("end")
    return lines


# Read the ATPG patterns
def read_patterns(path):
    result = PatternSet()
    current = None

    def check_bits(text, length, allowed, what, number):
        if len(text) != length:
            raise PatternError(f"{path}:{number}: {what} has {len(text)} bits where {length} are due")
        if set(text) - set(allowed):
            raise PatternError(f"{path}:{number}: {what} has characters other than {allowed}")

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("#"):
                if not result.patterns:
                    result.comments.append(line.strip().lstrip("#").strip())
                continue
            keyword = fields[0]
            if keyword == "chain":
                if (len(fields) != 10 or fields[2] != "group" or fields[4] != "length" or fields[6] != "in"
                        or fields[8] != "out" or not fields[1].isdigit() or not fields[3].isdigit()
                        or not fields[5].isdigit()):
                    raise PatternError(f"{path}:{number}: unparsed chain line: {line.rstrip()}")
                result.chains[int(fields[1])] = (int(fields[3]), int(fields[5]), fields[7], fields[9])
            elif keyword == "inputs":
                result.inputs = fields[1:]
            elif keyword == "outputs":
                result.outputs = fields[1:]
            elif keyword == "pattern":
                if current is not None:
                    raise PatternError(f"{path}:{number}: pattern {' '.join(fields[1:])} starts before 'end'")
                if len(fields) != 3 or not fields[1].isdigit() or fields[2] not in KINDS:
                    raise PatternError(f"{path}:{number}: unparsed pattern line: {line.rstrip()}")
                if int(fields[1]) != len(result.patterns):
                    raise PatternError(f"{path}:{number}: pattern {fields[1]} where {len(result.patterns)} was due")
                if len(result.chains) != CHAINS or result.inputs is None or result.outputs is None:
                    raise PatternError(f"{path}:{number}: chain, inputs and outputs lines must precede the patterns")
                current = Pattern(int(fields[1]), fields[2], number)
            elif keyword in ("load", "unload"):
                if current is None or len(fields) != 3 or not fields[1].isdigit() or int(fields[1]) not in result.chains:
                    raise PatternError(f"{path}:{number}: unparsed {keyword} line")
                chain = int(fields[1])
                target = current.load if keyword == "load" else current.unload
                if chain in target:
                    raise PatternError(f"{path}:{number}: second {keyword} of chain {chain}")
                check_bits(fields[2], result.chains[chain][1], "01" if keyword == "load" else "01X",
                           f"{keyword} of chain {chain}", number)
                target[chain] = fields[2]
            elif keyword in ("pi", "po"):
                allowed = ("capture",) if keyword == "pi" else ("capture", "reset")
                if current is None or current.kind not in allowed or len(fields) != 2:
                    raise PatternError(f"{path}:{number}: {keyword} line outside a {' or '.join(allowed)} pattern")
                if keyword == "pi":
                    check_bits(fields[1], len(result.inputs), "01", "pi", number)
                    current.primary_inputs = fields[1]
                else:
                    check_bits(fields[1], len(result.outputs), "01X", "po", number)
                    current.primary_outputs = fields[1]
            elif keyword == "end":
                if current is None or len(fields) != 1:
                    raise PatternError(f"{path}:{number}: unparsed end line")
                if len(current.load) != CHAINS or len(current.unload) != CHAINS:
                    raise PatternError(f"{path}:{number}: pattern {current.number} lacks load or unload lines")
                if current.kind == "capture" and (current.primary_inputs is None or current.primary_outputs is None):
                    raise PatternError(f"{path}:{number}: capture pattern {current.number} lacks pi or po")
                if current.kind == "reset" and current.primary_outputs is None:
                    raise PatternError(f"{path}:{number}: reset pattern {current.number} lacks po")
                result.patterns.append(current)
                current = None
            else:
                raise PatternError(f"{path}:{number}: unparsed line: {line.rstrip()[:80]}")
    if current is not None:
        raise PatternError(f"{path}: pattern {current.number} has no 'end'")
    if not result.patterns:
        raise PatternError(f"{path}: no patterns")
    return result


# Check the patterns against the chain order and the pins
def check_structure(patterns, chains, pins):
    groups = tester.group_count(entry[0] for entry in patterns.chains.values())
    if sorted(patterns.chains) != list(range(CHAINS)):
        raise PatternError(f"chains {sorted(patterns.chains)} in the patterns instead of 0 to {CHAINS - 1}")
    for chain, (group, length, scan_in, scan_out) in patterns.chains.items():
        if length != len(chains[chain]):
            raise PatternError(f"chain {chain} has {length} cells in the patterns and {len(chains[chain])} in the chain order")
        if scan_in != pins[f"chain{chain}_in"] or scan_out != pins[f"chain{chain}_out"]:
            raise PatternError(f"chain {chain} ports {scan_in} {scan_out} differ from the test pins")
        if scan_in not in INPUT_PORTS or scan_out not in OUTPUT_PORTS:
            raise PatternError(f"chain {chain} ports {scan_in} {scan_out} are not chip ports")
        if not 0 <= group < groups:
            raise PatternError(f"chain {chain} in group {group}")
    for port in patterns.inputs:
        if port not in INPUT_PORTS or port in FIXED_IN_CAPTURE:
            raise PatternError(f"capture input {port} is not a free input port")
    for port in patterns.outputs:
        if port not in OUTPUT_PORTS:
            raise PatternError(f"capture output {port} is not an output port")
    if len(set(patterns.inputs)) != len(patterns.inputs) or len(set(patterns.outputs)) != len(patterns.outputs):
        raise PatternError("a port appears twice in the inputs or outputs line")


class Writer:
    def __init__(self, patterns, chains, run, commit, source):
        self.patterns = patterns
        self.chains = chains
        self.run = run
        self.commit = commit
        self.source = source
        self.group_count = tester.group_count(entry[0] for entry in patterns.chains.values())
        self.groups = {group: [chain for chain in range(CHAINS) if patterns.chains[chain][0] == group]
                       for group in range(self.group_count)}
        self.pulses = tester.pulses_per_group([entry[1] for entry in patterns.chains.values()])

    def group_signals(self, group, end):
        return [self.patterns.chains[chain][2 if end == "in" else 3] for chain in self.groups[group]]

    # Order of the groups in a load
    # Column j of the Shift block pulses group (phase + j) mod 4 and drives the scan inputs of the group two columns on, since those inputs change halfway between that group's edges.
    def shift_columns(self, phase):
        return [((phase + column) % self.group_count, (phase + column + 2) % self.group_count) for column in range(self.group_count)]

    # Find where a group's scan-in data starts
    # A group whose drive column comes after its pulse column has its first pulse driven by the previous procedure, so its data starts at the second pulse.
    def lead(self, phase, group):
        columns = self.shift_columns(phase)
        pulse_column = next(column for column, (pulsed, _) in enumerate(columns) if pulsed == group)
        drive_column = next(column for column, (_, driven) in enumerate(columns) if driven == group)
        return 1 if drive_column > pulse_column else 0

    def load_data(self, phase, chain, bits):
        length = self.patterns.chains[chain][1]
        lead = self.lead(phase, self.patterns.chains[chain][0])
        data = []
        for drive in range(1, self.pulses + 1):
            pulse = drive + lead
            position = self.pulses - pulse
            data.append(bits[position] if pulse <= self.pulses and position < length else "0")
        return "".join(data)

    def unload_data(self, chain, bits):
        length = self.patterns.chains[chain][1]
        expect = {"0": "L", "1": "H", "X": "X"}
        data = [expect[bits[length - pulse]] if bits is not None and pulse <= length else "X"
                for pulse in range(1, self.pulses + 1)]
        return "".join(data)

    def input_values(self, **changes):
        values = dict(DEFAULTS)
        values.update(changes)
        return "".join(values.get(port, "0") for port in INPUT_PORTS)

    def write(self, handle):
        out = handle.write
        counts = {kind: sum(1 for pattern in self.patterns.patterns if pattern.kind == kind) for kind in KINDS}

        # Header
        out("STIL 1.0;\n\n")
        out("// Stuck-at test patterns of briar_vrc\n")
        out(f"// Written by atpg/stil.py from {self.source}, run {self.run}, commit {self.commit}\n")
        out(f"// {len(self.patterns.patterns)} patterns: {counts['capture']} with capture, {counts['reset']} with a "
            f"reset pulse, {counts['flush']} chain flush\n\n")
        out("Header {\n")
        out('    Title "briar_vrc stuck-at patterns";\n')
        out(f'    Source "{self.source}";\n')
        out("    History {\n")
        out(f"        Ann {{* generator atpg/stil.py, run {self.run}, commit {self.commit} *}}\n")
        for comment in self.patterns.comments:
            out(f"        Ann {{* patterns: {comment.replace('*}', '* }')} *}}\n")
        out("    }\n")
        out("}\n\n")

        # Signals
        scan_ins = {entry[2] for entry in self.patterns.chains.values()}
        scan_outs = {entry[3] for entry in self.patterns.chains.values()}
        out("Signals {\n")
        for port in INPUT_PORTS:
            out(f"    {quoted(port)} In" + (" { ScanIn; }\n" if port in scan_ins else ";\n"))
        for port in OUTPUT_PORTS:
            out(f"    {quoted(port)} Out" + (" { ScanOut; }\n" if port in scan_outs else ";\n"))
        out("}\n\n")

        # Signal groups
        def group_line(name, ports):
            names = [quoted(port) for port in ports]
            rows = [" + ".join(names[start:start + 6]) for start in range(0, len(names), 6)]
            out(f"    {quoted(name)} = '" + "\n        + ".join(rows) + "';\n")

        out("SignalGroups {\n")
        group_line(ALL_INPUTS, INPUT_PORTS)
        group_line(ALL_OUTPUTS, OUTPUT_PORTS)
        for group in range(self.group_count):
            group_line(scan_in_group(group), self.group_signals(group, "in"))
        for group in range(self.group_count):
            group_line(scan_out_group(group), self.group_signals(group, "out"))
        group_line(CAPTURE_INPUTS, self.patterns.inputs)
        group_line(CAPTURE_OUTPUTS, self.patterns.outputs)
        out("}\n\n")

        # Timing
        out(f"Timing {quoted(TIMING)} {{\n")
        out(f"    WaveformTable {quoted(TABLE_SHIFT)} {{\n")
        out(f"        Period '{tester.SHIFT_PERIOD_NS}ns';\n")
        out("        Waveforms {\n")
        out(f"            {quoted(ALL_INPUTS)} {{ 01 {{ '0ns' D/U; }} }}\n")
        out(f"            {quoted(CLOCK)} {{ P {{ '0ns' D; '{tester.SHIFT_RISE_NS}ns' U; }} }}\n")
        out(f"            {quoted(ALL_OUTPUTS)} {{ LHX {{ '0ns' X; '{tester.SHIFT_STROBE_NS}ns' L/H/X; }} }}\n")
        out("        }\n")
        out("    }\n")
        out(f"    WaveformTable {quoted(TABLE_CAPTURE)} {{\n")
        out(f"        Period '{tester.CAPTURE_PERIOD_NS}ns';\n")
        out("        Waveforms {\n")
        out(f"            {quoted(ALL_INPUTS)} {{ 01 {{ '0ns' D/U; }} }}\n")
        out(f"            {quoted(CLOCK)} {{ P {{ '0ns' D; '{tester.CAPTURE_RISE_NS}ns' U; '{tester.CAPTURE_FALL_NS}ns' D; }} }}\n")
        out(f"            {quoted(ALL_OUTPUTS)} {{ LHX {{ '0ns' X; '{tester.CAPTURE_STROBE_NS}ns' L/H/X; }} }}\n")
        out("        }\n")
        out("    }\n")
        out("}\n\n")

        # Scan structures
        out("ScanStructures {\n")
        for chain in range(CHAINS):
            group, length, scan_in, scan_out = self.patterns.chains[chain]
            out(f'    ScanChain "chain{chain}" {{\n')
            out(f"        Ann {{* shift group {group}; the first cell is next to the scan input *}}\n")
            out(f"        ScanLength {length};\n")
            out(f"        ScanIn {quoted(scan_in)};\n")
            out(f"        ScanOut {quoted(scan_out)};\n")
            out("        ScanInversion 0;\n")
            out(f"        ScanMasterClock {quoted(CLOCK)};\n")
            out("        ScanCells\n")
            for cell in self.chains[chain]:
                out(f"            {quoted(cell)}\n")
            out("        ;\n")
            out("    }\n")
        out("}\n\n")

        out(f"PatternBurst {quoted(BURST)} {{\n")
        out(f"    PatList {{ {quoted(PATTERN_BLOCK)}; }}\n")
        out("}\n\n")
        out("PatternExec {\n")
        out(f"    Timing {quoted(TIMING)};\n")
        out(f"    PatternBurst {quoted(BURST)};\n")
        out("}\n\n")

        # Procedures
        shift_defaults = self.input_values()
        out("Procedures {\n")
        out(f"    Ann {{* Shift: each group of two chains is clocked on every fourth clk_core edge, the group "
            f"being the stagger count before the edge. The count is 0 after test_setup, a load of "
            f"{self.group_count} x {self.pulses} cycles leaves it unchanged and each capture edge adds one, so a "
            f"load that follows k captures calls {load_unload('<k mod 4>')}. *}}\n")
        out("    Ann {* Scan-out data: bit j of a scan output is strobed before the group's pulse j, so it "
            "holds the chain's last cell first. Scan-in data: the cycle that pulses group g drives the scan "
            "inputs of group (g+2) mod 4 for that group's next pulse. Where the group's pulse comes first "
            "in the Shift block, its first pulse is driven by the previous procedure and takes a don't-care "
            "0, so scan-in bit j goes to pulse j+1; otherwise bit j goes to pulse j. The bit of pulse p "
            f"ends in cell {self.pulses} - p, counted from the scan input. *}}\n")
        for phase in range(self.group_count):
            columns = self.shift_columns(phase)
            out(f"    {quoted(load_unload(phase))} {{\n")
            out(f"        Ann {{* groups pulsed in the order {' '.join(str(pulsed) for pulsed, _ in columns)}; "
                f"scan-in data of groups "
                f"{' '.join(str(group) for group in range(self.group_count) if self.lead(phase, group))} go to the next pulse *}}\n")
            out(f"        W {quoted(TABLE_SHIFT)};\n")
            out(f"        C {{ {quoted(ALL_INPUTS)} = {shift_defaults}; {quoted(ALL_OUTPUTS)} = {'X' * len(OUTPUT_PORTS)}; }}\n")
            out("        Shift {\n")
            for pulsed, driven in columns:
                width_out = len(self.groups[pulsed])
                width_in = len(self.groups[driven])
                others = " ".join(f"{quoted(scan_out_group(other))} = {'X' * len(self.groups[other])};"
                                  for other in range(self.group_count) if other != pulsed)
                out(f"            V {{ {quoted(CLOCK)} = P; {quoted(scan_out_group(pulsed))} = {'#' * width_out}; "
                    f"{others} {quoted(scan_in_group(driven))} = {'#' * width_in}; }}\n")
            out("        }\n")
            out("    }\n")
        capture_defaults = self.input_values(scan_en="0")
        out(f"    {quoted(CAPTURE)} {{\n")
        out(f"        W {quoted(TABLE_CAPTURE)};\n")
        out(f"        C {{ {quoted(ALL_INPUTS)} = {capture_defaults}; {quoted(ALL_OUTPUTS)} = {'X' * len(OUTPUT_PORTS)}; }}\n")
        out(f'        "capture_apply": V {{ {quoted(CAPTURE_INPUTS)} = {"#" * len(self.patterns.inputs)}; }}\n')
        out(f'        "capture_clock": V {{ {quoted(CLOCK)} = P; {quoted(CAPTURE_OUTPUTS)} = {"#" * len(self.patterns.outputs)}; }}\n')
        out(f'        "capture_release": V {{ {quoted(ALL_INPUTS)} = {shift_defaults}; {quoted(ALL_OUTPUTS)} = {"X" * len(OUTPUT_PORTS)}; }}\n')
        out("    }\n")
        if any(pattern.kind == "reset" for pattern in self.patterns.patterns):
            self.write_reset(out, shift_defaults)
        out("}\n\n")

        # Test set-up
        out("MacroDefs {\n")
        out(f"    {quoted(SETUP)} {{\n")
        out(f"        Ann {{* rst_n low for {tester.SETUP_RESET_CYCLES * tester.SHIFT_PERIOD_NS} ns clears the stagger count, then one cycle high; no clock *}}\n")
        out(f"        W {quoted(TABLE_SHIFT)};\n")
        out(f"        C {{ {quoted(ALL_OUTPUTS)} = {'X' * len(OUTPUT_PORTS)}; }}\n")
        out(f"        Loop {tester.SETUP_RESET_CYCLES} {{ V {{ {quoted(ALL_INPUTS)} = {self.input_values(rst_n='0')}; }} }}\n")
        out(f"        V {{ {quoted(ALL_INPUTS)} = {shift_defaults}; }}\n")
        out("    }\n")
        out("}\n\n")

        # Patterns
        out(f"Pattern {quoted(PATTERN_BLOCK)} {{\n")
        out(f"    W {quoted(TABLE_SHIFT)};\n")
        out(f"    Macro {quoted(SETUP)};\n")
        phase = 0
        previous = None
        for pattern in self.patterns.patterns:
            out(f"    Ann {{* pattern {pattern.number} {pattern.kind} *}}\n")
            self.write_load(out, pattern_label(pattern.number), phase, pattern.load, previous)
            if pattern.kind == "capture":
                outputs = pattern.primary_outputs.replace("0", "L").replace("1", "H")
                out(f"    Call {quoted(CAPTURE)} {{\n")
                out(f"        {quoted(CAPTURE_INPUTS)} = {pattern.primary_inputs};\n")
                out(f"        {quoted(CAPTURE_OUTPUTS)} = {outputs};\n")
                out("    }\n")
                phase = (phase + 1) % self.group_count
            elif pattern.kind == "reset":
                outputs = pattern.primary_outputs.replace("0", "L").replace("1", "H")
                out(f"    Call {quoted(RESET)} {{ {quoted(CAPTURE_OUTPUTS)} = {outputs}; }}\n")
                phase = 0
            previous = pattern.unload
        zeros = {chain: "0" * self.patterns.chains[chain][1] for chain in range(CHAINS)}
        out("    Ann {* unload of the last pattern *}\n")
        self.write_load(out, LAST_LABEL, phase, zeros, previous)
        out("}\n")

    def write_reset(self, out, shift_defaults):
        out(f"    {quoted(RESET)} {{\n")
        out(f"        Ann {{* rst_n low for {tester.RESET_PULSE_NS} ns with every clock held, then high; the outputs "
            f"are strobed {tester.RESET_RELEASE_TO_STROBE_NS} ns after the release and the next load's first "
            f"clk_core edge comes {tester.RESET_RELEASE_TO_EDGE_NS} ns after it. The pulse clears the stagger count, "
            f"so the next load calls {load_unload(0)}. *}}\n")
        out(f"        W {quoted(TABLE_SHIFT)};\n")
        out(f"        C {{ {quoted(ALL_OUTPUTS)} = {'X' * len(OUTPUT_PORTS)}; }}\n")
        out(f"        Loop {tester.RESET_PULSE_CYCLES} {{ V {{ {quoted(ALL_INPUTS)} = "
            f"{self.input_values(rst_n='0')}; }} }}\n")
        if tester.RESET_RELEASE_CYCLES > 1:
            out(f"        Loop {tester.RESET_RELEASE_CYCLES - 1} {{ V {{ {quoted(ALL_INPUTS)} = {shift_defaults}; }} }}\n")
        out(f'        "reset_strobe": V {{ {quoted(ALL_INPUTS)} = {shift_defaults}; '
            f'{quoted(CAPTURE_OUTPUTS)} = {"#" * len(self.patterns.outputs)}; }}\n')
        out("    }\n")

    def write_load(self, out, label, phase, load, unload):
        out(f"    {quoted(label)}: Call {quoted(load_unload(phase))} {{\n")
        for chain in range(CHAINS):
            out(f"        {quoted(self.patterns.chains[chain][2])} = {self.load_data(phase, chain, load[chain])};\n")
        for chain in range(CHAINS):
            bits = unload[chain] if unload is not None else None
            out(f"        {quoted(self.patterns.chains[chain][3])} = {self.unload_data(chain, bits)};\n")
        out("    }\n")


def main():
    parser = argparse.ArgumentParser(description="Write the stuck-at patterns as STIL")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--commit", default="unknown")
    options = parser.parse_args()

    try:
        chains = read_chains(options.chains)
        pins = read_pins(options.pins)
        print(f"stil: reading {options.patterns}")
        patterns = read_patterns(options.patterns)
        check_structure(patterns, chains, pins)
    except (OSError, PatternError) as error:
        print(f"stil: {error}")
        print("STIL FAIL")
        sys.exit(1)

    writer = Writer(patterns, chains, options.run, options.commit, os.path.basename(options.patterns))
    counts = {kind: sum(1 for pattern in patterns.patterns if pattern.kind == kind) for kind in KINDS}
    print(f"stil: {len(patterns.patterns)} patterns ({counts['capture']} capture, {counts['reset']} reset), "
          f"{writer.pulses} pulses per group in a load")
    temporary = options.out + ".partial"
    with open(temporary, "w") as handle:
        writer.write(handle)
    os.replace(temporary, options.out)
    print(f"stil: wrote {options.out} ({os.path.getsize(options.out)} bytes)")
    print("STIL DONE")


if __name__ == "__main__":
    main()
