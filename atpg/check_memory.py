# SRAM model against the kit's Verilog

import argparse
import os
import random
import shutil
import subprocess
import sys
import time

from . import memory, seqsim

MACROS = ('RM_IHPSG13_1P_512x64_c2_bm_bist', 'RM_IHPSG13_1P_256x32_c2_bm_bist', 'RM_IHPSG13_1P_512x16_c2_bm_bist',
          'RM_IHPSG13_2P_512x32_c2_bm_bist')
BEHAVIOURAL = ('RM_IHPSG13_1P_core_behavioral_bm_bist.v', 'RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v')
CONTROLS = ('MEN', 'WEN', 'REN', 'BIST_EN', 'BIST_MEN', 'BIST_WEN', 'BIST_REN', 'PULSE', 'LATE')
SAMPLES = (3, 5)


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def fields(geometry):
    """Stimulus fields of one port, most significant first."""
    return [(name, 1) for name in CONTROLS] + [(name, geometry.address_bits) for name in memory.ADDRESS_BUSES] + \
        [(name, geometry.width) for name in memory.DATA_BUSES]


# Draw the stimulus
def draw(geometry, steps, generator, address_range):
    width = geometry.width
    full = (1 << width) - 1
    records = {port: [] for port in geometry.ports}
    for _ in range(steps):
        for port in geometry.ports:
            record = {
                'MEN': int(generator.random() < 0.8), 'WEN': int(generator.random() < 0.5),
                'REN': int(generator.random() < 0.5), 'BIST_EN': int(generator.random() < 0.1),
                'BIST_MEN': int(generator.random() < 0.8), 'BIST_WEN': int(generator.random() < 0.5),
                'BIST_REN': int(generator.random() < 0.5), 'PULSE': int(generator.random() < 0.85),
                'LATE': int(len(geometry.ports) > 1 and generator.random() < 0.3),
                'ADDR': generator.randrange(address_range), 'BIST_ADDR': generator.randrange(address_range),
                'DIN': generator.getrandbits(width), 'BIST_DIN': generator.getrandbits(width)}
            for name in ('BM', 'BIST_BM'):
                choice = generator.random()
                record[name] = full if choice < 0.4 else 0 if choice < 0.5 else generator.getrandbits(width)
            records[port].append(record)
    return records


def pack(record, layout):
    value = 0
    for name, size in layout:
        value = (value << size) | (record[name] & ((1 << size) - 1))
    return value


# Write the bench
def write_bench(work, macros, steps):
    lines = ['`timescale 1ns/1ps', 'module memory_tb;', '  integer step, out;']
    for index, geometry in enumerate(macros):
        layout = fields(geometry)
        total = sum(size for _, size in layout)
        connections = []
        for port in geometry.ports:
            prefix = f'm{index}_{port}'
            lines.append(f'  reg [{total - 1}:0] {prefix}_stimulus [0:{steps - 1}];')
            for name, size in layout:
                lines.append(f'  reg {"" if size == 1 else f"[{size - 1}:0] "}{prefix}_{name};')
            lines.append(f'  reg {prefix}_CLK = 0;')
            lines.append(f'  wire [{geometry.width - 1}:0] {prefix}_DOUT;')
            for name, _ in layout:
                if name in ('PULSE', 'LATE'):
                    continue
                connections.append(f'.{port}_{name}({prefix}_{name})')
            connections += [f'.{port}_CLK({prefix}_CLK)', f'.{port}_BIST_CLK({prefix}_CLK)',
                            f'.{port}_DLY(1\'b1)', f'.{port}_DOUT({prefix}_DOUT)']
        lines.append(f'  {geometry.cell} macro{index} ({", ".join(connections)});')
    lines.append('  initial begin')
    lines.append(f'    out = $fopen("{work}/kit.txt", "w");')
    for index, geometry in enumerate(macros):
        for port in geometry.ports:
            lines.append(f'    $readmemh("{work}/m{index}_{port}.hex", m{index}_{port}_stimulus);')
    lines.append(f'    for (step = 0; step < {steps}; step = step + 1) begin')
    ports = [(index, geometry, port) for index, geometry in enumerate(macros) for port in geometry.ports]
    for index, geometry, port in ports:
        prefix = f'm{index}_{port}'
        names = ', '.join(f'{prefix}_{name}' for name, _ in fields(geometry))
        lines.append(f'      {{{names}}} = {prefix}_stimulus[step];')
    outputs = ', '.join(f'm{index}_{port}_DOUT' for index, _, port in ports)
    formats = ' '.join('%b' for _ in ports)
    for late, sample in ((0, SAMPLES[0]), (1, SAMPLES[1])):
        lines.append('      #2;')
        for index, geometry, port in ports:
            prefix = f'm{index}_{port}'
            lines.append(f'      if ({prefix}_PULSE && {prefix}_LATE == {late}) {prefix}_CLK = 1;')
        lines.append('      #1;')
        lines.append(f'      $fdisplay(out, "%0d {sample} {formats}", step, {outputs});')
    lines.append('      #2;')
    for index, geometry, port in ports:
        lines.append(f'      m{index}_{port}_CLK = 0;')
    lines.append('      #3;')
    lines.append('    end')
    lines.append('    $fclose(out);')
    lines.append('    $finish;')
    lines.append('  end')
    lines.append('endmodule')
    with open(os.path.join(work, 'memory_tb.v'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# Run the model on the same stimulus
def model_outputs(macros, records, steps, break_mask):
    models = [memory.Memory(geometry.cell, break_mask=break_mask) for geometry in macros]
    results = []
    for step in range(steps):
        clocks = {}
        for index, geometry in enumerate(macros):
            for port in geometry.ports:
                clocks[(index, port)] = 0
        samples = {}
        for phase, sample in ((None, None), (0, SAMPLES[0]), (1, SAMPLES[1]), ('fall', None)):
            row = []
            for index, (geometry, model) in enumerate(zip(macros, models)):
                values = {}
                for port in geometry.ports:
                    record = records[index][port][step]
                    if phase in (0, 1) and record['PULSE'] and record['LATE'] == phase:
                        clocks[(index, port)] = 1
                    if phase == 'fall':
                        clocks[(index, port)] = 0
                    for name, size in fields(geometry):
                        if name not in ('PULSE', 'LATE'):
                            values[f'{port}_{name}'] = memory.known(record[name], size)
                    values[f'{port}_CLK'] = memory.known(clocks[(index, port)], 1)
                    values[f'{port}_BIST_CLK'] = memory.known(clocks[(index, port)], 1)
                outputs = model.evaluate(values)
                row.extend(outputs[f'{port}_DOUT'] for port in geometry.ports)
            if sample is not None:
                samples[sample] = row
        results.append(samples)
    return results


def compare(macros, kit_lines, results, steps):
    labels = [(geometry, port) for geometry in macros for port in geometry.ports]
    counts = {(geometry.cell, port): {'known': 0, 'pessimistic': 0, 'unknown': 0, 'mismatches': 0}
              for geometry, port in labels}
    mismatches = []
    expected_lines = steps * len(SAMPLES)
    if len(kit_lines) != expected_lines:
        raise CheckError(f'the kit simulation wrote {len(kit_lines)} samples, {expected_lines} were due')
    for line in kit_lines:
        parts = line.split()
        if len(parts) != 2 + len(labels) or not parts[0].isdigit() or not parts[1].isdigit():
            raise CheckError(f'cannot read the kit sample {line[:80]!r}')
        step, sample = int(parts[0]), int(parts[1])
        row = results[step][sample]
        for (geometry, port), text, value in zip(labels, parts[2:], row):
            count = counts[(geometry.cell, port)]
            if len(text) != geometry.width:
                raise CheckError(f'kit sample of {geometry.cell} {port} has {len(text)} bits')
            for bit in range(geometry.width):
                character = text[geometry.width - 1 - bit]
                one, zero = value[0] >> bit & 1, value[1] >> bit & 1
                if one and zero:
                    count['pessimistic' if character in '01' else 'unknown'] += 1
                elif character == ('1' if one else '0'):
                    count['known'] += 1
                else:
                    count['mismatches'] += 1
                    if len(mismatches) < 10:
                        mismatches.append(f'step {step} time {sample}: {geometry.cell} {port}_DOUT[{bit}] kit '
                                          f'{character}, model {"1" if one else "0"}')
    return counts, mismatches


# Run the simulator's port of the model on the same stimulus
# Each step takes four tester cycles: inputs with the clocks low, the early clocks with a strobe, the late clocks with
# a strobe, and the clocks low again.
def write_engine_case(work, macros, records, steps):
    inputs = ['clk_core']
    outputs = []
    declarations = ['  input clk_core;']
    connections = []
    for index, geometry in enumerate(macros):
        pins = []
        for port in geometry.ports:
            prefix = f'm{index}_{port}'
            for name, size in [(name, size) for name, size in fields(geometry) if name not in ('PULSE', 'LATE')] + \
                    [('CLK', 1)]:
                declarations.append(f'  input {"" if size == 1 else f"[{size - 1}:0] "}{prefix}_{name};')
                inputs.extend([f'{prefix}_{name}'] if size == 1 else [f'{prefix}_{name}[{bit}]' for bit in range(size)])
                pins.append(f'.{port}_{name}({prefix}_{name})')
            declarations.append(f'  output [{geometry.width - 1}:0] {prefix}_DOUT;')
            outputs.extend(f'{prefix}_DOUT[{bit}]' for bit in range(geometry.width))
            pins += [f'.{port}_BIST_CLK({prefix}_CLK)', f".{port}_DLY(1'b1)", f'.{port}_DOUT({prefix}_DOUT)']
        connections.append(f'  {geometry.cell} macro{index} ({", ".join(pins)});')
    ports = ', '.join(name for name in dict.fromkeys(entry.split('[')[0] for entry in inputs + outputs))
    netlist = os.path.join(work, 'engine_case.v')
    with open(netlist, 'w') as handle:
        handle.write(f'module memory_case ({ports});\n' + '\n'.join(declarations + connections) + '\nendmodule\n')

    lines = ['# SRAM stimulus as tester cycles', 'I ' + ' '.join(inputs), 'O ' + ' '.join(outputs)]
    expects = 'X' * len(outputs)
    for step in range(steps):
        for phase in ('inputs', 0, 1, 'fall'):
            bits = {'clk_core': '0'}
            for index, geometry in enumerate(macros):
                for port in geometry.ports:
                    record = records[index][port][step]
                    prefix = f'm{index}_{port}'
                    for name, size in fields(geometry):
                        if name in ('PULSE', 'LATE'):
                            continue
                        for bit in range(size):
                            label = f'{prefix}_{name}' if size == 1 else f'{prefix}_{name}[{bit}]'
                            bits[label] = str(record[name] >> bit & 1)
                    pulsed = record['PULSE'] and phase in (0, 1) and record['LATE'] <= phase
                    bits[f'{prefix}_CLK'] = '1' if pulsed else '0'
            strobe = 1000 if phase in (0, 1) else -1
            lines.append(f'V {step} 10000 -1 -1 {strobe} {"".join(bits[name] for name in inputs)} {expects}')
    vectors = os.path.join(work, 'engine_case.vec')
    with open(vectors, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return netlist, vectors


def compare_engine(work, macros, records, results, steps):
    netlist, vectors = write_engine_case(work, macros, records, steps)
    network = seqsim.build_network(netlist, [], progress=lambda text: None)
    parsed, rows = seqsim.good_outputs(network, os.path.join(work, 'engine'), vectors)
    labels = [(index, geometry, port) for index, geometry in enumerate(macros) for port in geometry.ports]
    position = {name: column for column, name in enumerate(parsed.outputs)}
    compared = 0
    mismatches = []
    for step in range(steps):
        for offset, sample in ((1, SAMPLES[0]), (2, SAMPLES[1])):
            row = rows[4 * step + offset]
            if row is None:
                raise CheckError(f'the engine strobed nothing at step {step}')
            for (index, geometry, port), value in zip(labels, results[step][sample]):
                for bit in range(geometry.width):
                    one, zero = value[0] >> bit & 1, value[1] >> bit & 1
                    model = 2 if one and zero else one
                    engine = row[position[f'm{index}_{port}_DOUT[{bit}]']]
                    compared += 1
                    if engine != model:
                        mismatches.append(f'step {step} time {sample}: {geometry.cell} {port}_DOUT[{bit}] engine '
                                          f'{"01X-"[engine]}, model {"01X"[model]}')
    return compared, mismatches


def main():
    parser = argparse.ArgumentParser(description='Compare the SRAM model with the kit\'s Verilog model')
    parser.add_argument('--work', default='build/check_memory')
    parser.add_argument('--kit', help='folder of the kit\'s SRAM Verilog (default from PDK_ROOT)')
    parser.add_argument('--steps', type=int, default=3000)
    parser.add_argument('--addresses', type=int, default=8, help='addresses drawn from 0 to this count - 1')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--break-mask', action='store_true', help='flip the bit mask in the model; the check must fail')
    options = parser.parse_args()

    started = time.time()
    try:
        # Find the tools and the kit's models
        for tool in ('iverilog', 'vvp'):
            if shutil.which(tool) is None:
                raise CheckError(f'{tool} is not installed')
        kit = options.kit
        if kit is None:
            if not os.environ.get('PDK_ROOT'):
                raise CheckError('PDK_ROOT is not set and --kit is not given')
            kit = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram', 'verilog')
        sources = [os.path.join(kit, f'{cell}.v') for cell in MACROS] + [os.path.join(kit, name) for name in BEHAVIOURAL]
        for path in sources:
            if not os.path.isfile(path):
                raise CheckError(f'missing kit model {path}')
        if options.steps < 1 or not 1 <= options.addresses:
            raise CheckError('--steps and --addresses must be positive')
        work = os.path.abspath(options.work)
        os.makedirs(work, exist_ok=True)
        macros = [memory.geometry(cell) for cell in MACROS]
        say(f'check_memory: {len(macros)} macros, {options.steps} steps, addresses 0 to {options.addresses - 1}, '
            f'seed {options.seed}{", mask flipped in the model" if options.break_mask else ""}')

        # Write the stimulus and the bench
        generator = random.Random(options.seed)
        records = []
        for index, geometry in enumerate(macros):
            addresses = min(options.addresses, geometry.words)
            drawn = draw(geometry, options.steps, generator, addresses)
            records.append(drawn)
            layout = fields(geometry)
            digits = (sum(size for _, size in layout) + 3) // 4
            for port in geometry.ports:
                with open(os.path.join(work, f'm{index}_{port}.hex'), 'w') as handle:
                    for record in drawn[port]:
                        handle.write(f'{pack(record, layout):0{digits}x}\n')
        write_bench(work, macros, options.steps)

        # Simulate the kit's model
        say('check_memory: compiling the kit models with Icarus')
        compiled = os.path.join(work, 'memory_tb.vvp')
        result = subprocess.run(['iverilog', '-g2012', '-DFUNCTIONAL', '-o', compiled,
                                 os.path.join(work, 'memory_tb.v')] + sources, capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f'iverilog failed:\n{result.stderr[-2000:]}')
        say('check_memory: running the kit models')
        result = subprocess.run(['vvp', '-n', compiled], capture_output=True, text=True, timeout=600)
        if result.returncode != 0:
            raise CheckError(f'vvp failed:\n{result.stdout[-1000:]}{result.stderr[-1000:]}')
        with open(os.path.join(work, 'kit.txt')) as handle:
            kit_lines = [line for line in handle.read().splitlines() if line.strip()]
        say(f'check_memory: kit simulation done after {time.time() - started:.1f} s, {len(kit_lines)} samples')

        # Run the model and compare
        results = model_outputs(macros, records, options.steps, options.break_mask)
        counts, mismatches = compare(macros, kit_lines, results, options.steps)
        say(f'check_memory: model compared after {time.time() - started:.1f} s; running the simulator\'s port')
        engine_compared, engine_mismatches = compare_engine(work, macros, records, results, options.steps)
    except (OSError, subprocess.SubprocessError, CheckError, memory.SramError, seqsim.SimulationError) as error:
        say(f'check_memory: {error}')
        say('CHECK_MEMORY FAIL')
        sys.exit(1)

    # Report
    failed = False
    for (cell, port), count in counts.items():
        say(f'check_memory: {cell} port {port}: {count["known"]} known bits equal, {count["mismatches"]} mismatches, '
            f'{count["unknown"]} unknown in both, {count["pessimistic"]} unknown in the model only')
        if count['known'] == 0:
            say(f'check_memory: {cell} port {port} never read a known value')
            failed = True
        failed = failed or count['mismatches'] > 0
    for text in mismatches:
        say(f'  mismatch: {text}')
    say(f'check_memory: simulator against the model: {engine_compared} output bits, {len(engine_mismatches)} differ')
    for text in engine_mismatches[:10]:
        say(f'  differs: {text}')
    failed = failed or bool(engine_mismatches) or engine_compared == 0
    say(f'check_memory: {time.time() - started:.1f} s')
    if failed:
        say('CHECK_MEMORY FAIL')
        sys.exit(1)
    say('CHECK_MEMORY PASS')


if __name__ == '__main__':
    main()
