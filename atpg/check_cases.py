# ATPG case check

import argparse
import glob
import os
import shlex
import subprocess
import sys
import tempfile
import time

CASE_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases')
REPORTS = ('patterns.txt', 'faults.txt', 'coverage.txt', 'undetected.txt')
COVERAGE_SECTIONS = ('test coverage (collapsed)', 'fault coverage (collapsed)', 'patterns:',
                     'Detected by implication:', 'Left out of the fault list')


class CaseError(Exception):
    pass


def read_case(path):
    case = {'name': os.path.basename(path)[:-len('.expect')], 'faults': [], 'options': [], 'groups': []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            keyword, _, rest = text.partition(' ')
            if keyword in ('netlist', 'chains', 'pins', 'vectors'):
                case[keyword] = os.path.join(os.path.dirname(path), rest.strip())
            elif keyword == 'options':
                case['options'] = shlex.split(rest)
            elif keyword == 'result':
                kind, _, message = rest.partition(' ')
                if kind not in ('pass', 'fail', 'error'):
                    raise CaseError(f'{path}:{number}: unknown result {kind!r}')
                case['result'] = kind
                case['message'] = message.strip()
            elif keyword == 'chain':
                fields = rest.split()
                if len(fields) != 3 or fields[1] != 'group' or not fields[0].isdigit() or not fields[2].isdigit():
                    raise CaseError(f'{path}:{number}: expected "chain c group g"')
                case['groups'].append((int(fields[0]), int(fields[2])))
            elif keyword == 'fault':
                fields = rest.split()
                if len(fields) != 4 or fields[2] not in ('0', '1'):
                    raise CaseError(f'{path}:{number}: expected "fault instance pin stuck class-or-verdict"')
                case['faults'].append((fields[0], fields[1], int(fields[2]), fields[3]))
            else:
                raise CaseError(f'{path}:{number}: cannot read {text!r}')
    for keyword in ('netlist', 'chains', 'pins', 'result'):
        if keyword not in case:
            raise CaseError(f'{path}: {keyword} line missing')
    if case['result'] != 'error' and not case['faults']:
        raise CaseError(f'{path}: no expected fault classes')
    return case


def read_fault_classes(path):
    classes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                raise CaseError(f'{path}:{number}: cannot read {line.strip()!r}')
            classes[(fields[3], fields[4], int(fields[2]))] = fields[1]
    return classes


def check_reports(folder):
    for name in REPORTS:
        if not os.path.isfile(os.path.join(folder, name)):
            raise CaseError(f'report {name} missing')
    with open(os.path.join(folder, 'coverage.txt')) as handle:
        text = handle.read()
    for section in COVERAGE_SECTIONS:
        if section not in text:
            raise CaseError(f'coverage.txt lacks {section!r}')
    with open(os.path.join(folder, 'patterns.txt')) as handle:
        lines = handle.read().splitlines()
    if not any(line.startswith('chain ') for line in lines) or 'pattern 0 flush' not in lines:
        raise CaseError('patterns.txt lacks chain lines or the first flush pattern')


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == 'chain' and fields[2] == 'group':
                groups[int(fields[1])] = int(fields[3])
    return groups


def compare(case, folder):
    classes = read_fault_classes(os.path.join(folder, 'faults.txt'))
    groups = read_groups(os.path.join(folder, 'patterns.txt'))
    mismatches = []
    for chain, expected in case['groups']:
        if groups.get(chain) != expected:
            mismatches.append(f'chain {chain}: expected group {expected}, found {groups.get(chain)}')
    for instance, pin, stuck, expected in case['faults']:
        found = classes.get((instance, pin, stuck))
        if found is None:
            raise CaseError(f'fault {instance}/{pin} stuck-at {stuck} is not in faults.txt')
        if found != expected:
            mismatches.append(f'{instance}/{pin} stuck-at {stuck}: expected {expected}, found {found}')
    return mismatches


def read_verdicts(path):
    verdicts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 6 or fields[5] not in ('detected', 'unknown', 'undetected'):
                raise CaseError(f'{path}:{number}: cannot read {line.strip()!r}')
            verdicts[(fields[3], fields[4], int(fields[2]))] = fields[5]
    return verdicts


def run_seqsim_case(case, liberty, folder, timeout):
    os.makedirs(folder, exist_ok=True)
    faults = os.path.join(folder, 'faults.txt')
    with open(faults, 'w') as handle:
        handle.write('# instance pin stuck\n')
        for instance, pin, stuck, _ in case['faults']:
            handle.write(f'{instance} {pin} {stuck}\n')
    verdicts = os.path.join(folder, 'verdicts.txt')
    command = [sys.executable, '-m', 'atpg.seqsim', '--netlist', case['netlist'], '--liberty', liberty,
               '--chains', case['chains'], '--pins', case['pins'], '--vectors', case['vectors'], '--faults', faults,
               '--out', verdicts, '--work', os.path.join(folder, 'work')] + case['options']
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        completed = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CaseError(f'atpg.seqsim did not finish within {timeout} s') from None
    output = completed.stdout + completed.stderr
    if completed.returncode != 0 or 'SEQSIM DONE' not in output:
        raise CaseError(f'atpg.seqsim exited with {completed.returncode}:\n{output}')
    found = read_verdicts(verdicts)
    mismatches = []
    for instance, pin, stuck, expected in case['faults']:
        verdict = found.get((instance, pin, stuck))
        if verdict is None:
            raise CaseError(f'fault {instance}/{pin} stuck-at {stuck} has no verdict')
        if verdict != expected:
            mismatches.append(f'{instance}/{pin} stuck-at {stuck}: expected {expected}, found {verdict}')
    return mismatches


def run_case(case, liberty, work, timeout):
    folder = os.path.join(work, case['name'])
    if 'vectors' in case:
        mismatches = run_seqsim_case(case, liberty, folder, timeout)
        if case['result'] == 'fail':
            if not mismatches:
                raise CaseError('every verdict matched, but this case lists a wrong verdict on purpose')
            return 'mismatch reported as expected: ' + '; '.join(mismatches)
        if case['result'] != 'pass':
            raise CaseError(f'result {case["result"]} is not used with vectors')
        if mismatches:
            raise CaseError('verdict mismatch: ' + '; '.join(mismatches))
        return f'{len(case["faults"])} flush verdicts match'
    command = [sys.executable, '-m', 'atpg.run', '--netlist', case['netlist'], '--liberty', liberty,
               '--chains', case['chains'], '--pins', case['pins'], '--out', folder, '--seed', '1'] + case['options']
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        completed = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CaseError(f'atpg.run did not finish within {timeout} s') from None
    output = completed.stdout + completed.stderr
    if case['result'] == 'error':
        if completed.returncode == 0:
            raise CaseError('atpg.run succeeded, an error was expected')
        if case['message'] not in output:
            raise CaseError(f'error message {case["message"]!r} not found in the output:\n{output}')
        return 'stopped with the expected error'
    if completed.returncode != 0:
        raise CaseError(f'atpg.run exited with {completed.returncode}:\n{output}')
    check_reports(folder)

    # Compare classes and groups with the expectations
    mismatches = compare(case, folder)
    if case['result'] == 'fail':
        if not mismatches:
            raise CaseError('every class matched, but this case lists a wrong class on purpose')
        return 'mismatch reported as expected: ' + '; '.join(mismatches)
    if mismatches:
        raise CaseError('class mismatch: ' + '; '.join(mismatches))
    return f'{len(case["faults"])} fault classes and {len(case["groups"])} chain groups match'


def main(argv=None):
    parser = argparse.ArgumentParser(prog='python3 -m atpg.check_cases')
    parser.add_argument('--liberty', default=os.path.join(os.environ.get('FLOW_HOME', ''),
                                                          'platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib'))
    parser.add_argument('--cases', default=CASE_FOLDER)
    parser.add_argument('--timeout', type=int, default=60)
    arguments = parser.parse_args(argv)
    if not os.path.isfile(arguments.liberty):
        print(f'check_cases: Liberty {arguments.liberty} not found')
        return 1
    paths = sorted(glob.glob(os.path.join(arguments.cases, 'atpg_*.expect'))
                   + glob.glob(os.path.join(arguments.cases, 'seqsim_*.expect')))
    if not paths:
        print(f'check_cases: no atpg_*.expect or seqsim_*.expect files in {arguments.cases}')
        return 1
    # Run every case in a scratch folder
    failures = 0
    with tempfile.TemporaryDirectory(prefix='atpg_cases_') as work:
        for path in paths:
            started = time.monotonic()
            name = os.path.basename(path)
            try:
                case = read_case(path)
                message = run_case(case, arguments.liberty, work, arguments.timeout)
                print(f'PASS {name} ({time.monotonic() - started:.1f} s): {message}', flush=True)
            except CaseError as error:
                failures += 1
                print(f'FAIL {name} ({time.monotonic() - started:.1f} s): {error}', flush=True)
    print(f'check_cases: {len(paths) - failures} of {len(paths)} cases pass')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
