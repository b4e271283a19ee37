# Fault injection cross-check of the stuck-at fault list

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

DETECTED_CLASSES = ("DS", "DI")
OTHER_CLASSES = ("PD", "ND", "AU", "AB", "UU", "TI", "BL", "RE")
UNDETECTED_DRAW = ("UU", "TI", "BL", "RE", "AU")
CONTRADICTED_BY_MISMATCH = ("UU", "TI", "BL", "RE", "AU")
KINDS = ("flush", "reset", "capture")
FAULT_VARIABLE = "injected_fault"
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed"}
MISMATCH = re.compile(r"^mismatch \d+: line (\d+), pattern (-?\d+), (\S+) expected (\S) got (\S)")
SUMMARY = re.compile(r"^summary .*: (\d+) cycles, .* (\d+) mismatches in (\d+) patterns")


class CheckError(Exception):
    pass


class Fault:
    def __init__(self, fields):
        self.id = int(fields[0])
        self.fault_class = fields[1]
        self.stuck = fields[2]
        self.instance = fields[3]
        self.pin = fields[4]
        self.representative = fields[5]
        self.kind = "-"


def say(text):
    print(text, flush=True)


# Read the fault list
def read_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 6 or not fields[0].isdigit() or fields[2] not in ("0", "1"):
                raise CheckError(f"{path} line {number}: unparsed line: {text}")
            if fields[1] not in DETECTED_CLASSES + OTHER_CLASSES:
                raise CheckError(f"{path} line {number}: unknown class {fields[1]}")
            faults.append(Fault(fields))
    if not faults:
        raise CheckError(f"{path} has no faults")
    return faults


# Read the pattern kind that detects each class
def read_kinds(path, faults):
    kinds = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3 or not fields[0].isdigit() or fields[1] not in DETECTED_CLASSES or fields[2] not in KINDS:
                raise CheckError(f"{path} line {number}: unparsed line: {line.strip()}")
            kinds[fields[0]] = (fields[1], fields[2])
    for fault in faults:
        if fault.fault_class not in DETECTED_CLASSES:
            continue
        entry = kinds.get(fault.representative)
        if entry is None or entry[0] != fault.fault_class:
            raise CheckError(f"{path} gives no kind for fault {fault.id} ({fault.fault_class}, representative {fault.representative})")
        fault.kind = entry[1]


# Share a sample among the classes by their sizes
# Largest remainders keep the total exact and give a small class its share.
def share(sizes, total):
    population = sum(sizes.values())
    if population < total:
        raise CheckError(f"{total} faults wanted from {population}")
    exact = {name: total * size / population for name, size in sizes.items()}
    counts = {name: int(value) for name, value in exact.items()}
    left = total - sum(counts.values())
    for name in sorted(exact, key=lambda name: (counts[name] - exact[name], name))[:left]:
        counts[name] += 1
    return counts


def draw(faults, classes, total, generator, kind=None):
    by_class = {}
    for fault in faults:
        if fault.fault_class in classes and kind in (None, fault.kind):
            by_class.setdefault(fault.fault_class, []).append(fault)
    counts = share({name: len(members) for name, members in by_class.items()}, total)
    chosen = []
    for name in sorted(by_class):
        members = sorted(by_class[name], key=lambda fault: fault.id)
        chosen.extend(generator.sample(members, counts[name]))
    return sorted(chosen, key=lambda fault: fault.id), counts


# Read the pin directions of the cell models
def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = directions.setdefault(match.group(1), {})
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;()]*?)(?=[;)]|\b(?:input|output|inout)\b)",
                                           match.group(2), flags=re.S):
                body = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
                for name in re.findall(r"[A-Za-z_]\w*", body):
                    if name not in KEYWORDS:
                        pins[name] = declaration.group(1)
    return directions


# Split an instance statement into its connections
# An escaped name runs to the next blank and may hold brackets, so it is copied whole.
def split_connections(statement):
    open_at = None
    index = 0
    while index < len(statement):
        character = statement[index]
        if character == "\\":
            while index < len(statement) and not statement[index].isspace():
                index += 1
            continue
        if character == "(":
            open_at = index
            break
        index += 1
    if open_at is None:
        raise CheckError(f"no connection list in: {statement[:80]}")
    head = statement[:open_at]
    connections = []
    index = open_at + 1
    while True:
        while index < len(statement) and statement[index] in " \t\n,":
            index += 1
        if statement[index] == ")":
            break
        if statement[index] != ".":
            raise CheckError(f"unnamed connection in: {statement[:80]}")
        name_end = statement.index("(", index)
        pin = statement[index + 1:name_end].strip()
        depth = 1
        position = name_end + 1
        while depth > 0:
            character = statement[position]
            if character == "\\":
                while not statement[position].isspace():
                    position += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            position += 1
        connections.append([pin, statement[name_end + 1:position - 1].strip()])
        index = position
    return head, connections


def join_connections(head, connections):
    lines = [f".{pin}({expression} )" if expression else f".{pin}()" for pin, expression in connections]
    return head + "(" + ",\n    ".join(lines) + ");\n"


def stuck_choice(faults, otherwise):
    text = otherwise
    for fault in reversed(faults):
        text = f"({FAULT_VARIABLE} == {fault.id}) ? 1'b{fault.stuck} : {text}"
    return text


# Rewrite the netlist with a switch per fault
# An input fault changes that pin's connection alone. An output fault moves the driver onto a new net, and the old net, which every load reads, takes the stuck value while the fault is on.
def rewrite_netlist(source, target, faults, directions):
    with open(source) as handle:
        lines = handle.readlines()
    wires = set()
    for line in lines:
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "wire":
            name = fields[2] if fields[1].startswith("[") and len(fields) > 2 else fields[1]
            wires.add(name.rstrip(";").lstrip("\\"))
    by_instance = {}
    for fault in faults:
        by_instance.setdefault(fault.instance, []).append(fault)
    found = {}
    renamed = 0
    output = []
    added_wires = []
    added_assigns = []
    header_done = False
    module_seen = False
    index = 0
    sites = 0
    while index < len(lines):
        line = lines[index]
        fields = line.split()
        if not module_seen and fields[:1] == ["module"]:
            module_seen = True
        if module_seen and not header_done:
            output.append(line)
            if line.rstrip().endswith(");"):
                header_done = True
                output.append(f" integer {FAULT_VARIABLE};\n")
                output.append(f" initial if (!$value$plusargs(\"fault=%d\", {FAULT_VARIABLE})) {FAULT_VARIABLE} = -1;\n")
            index += 1
            continue
        if len(fields) >= 2 and fields[0] in directions and not line.startswith("module"):
            statement = line
            while not statement.rstrip().endswith(");"):
                index += 1
                statement += lines[index]
            index += 1
            name = fields[1].lstrip("\\")
            if name in wires:
                statement = statement.replace(fields[1], fields[1] + "_cell", 1)
                renamed += 1
            key = name if name in by_instance else name[:-5] if name.endswith("_cell") and name[:-5] in by_instance else None
            if key is None:
                output.append(statement)
                continue
            cell = fields[0]
            head, connections = split_connections(statement)
            found[key] = cell
            pins = {}
            for fault in by_instance[key]:
                pins.setdefault(fault.pin, []).append(fault)
            for pin, pin_faults in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise CheckError(f"{key}: {cell} has no pin {pin}")
                entry = next((connection for connection in connections if connection[0] == pin), None)
                if entry is None:
                    entry = [pin, ""]
                    connections.append(entry)
                sites += 1
                if direction == "input":
                    entry[1] = stuck_choice(pin_faults, entry[1] if entry[1] else "1'bz")
                elif direction == "output":
                    driver = f"fault_site_{sites}_driver"
                    load = entry[1] if entry[1] else f"fault_site_{sites}_open"
                    if not entry[1]:
                        added_wires.append(load)
                    added_wires.append(driver)
                    added_assigns.append(f" assign {load} = {stuck_choice(pin_faults, driver)};\n")
                    entry[1] = driver
                else:
                    raise CheckError(f"{key}: pin {pin} of {cell} is {direction}, which takes no fault")
            output.append(join_connections(head, connections))
            continue
        if fields[:1] == ["endmodule"] and module_seen:
            output.extend(f" wire {name};\n" for name in added_wires)
            output.extend(added_assigns)
        output.append(line)
        index += 1
    missing = sorted(set(by_instance) - set(found))
    if missing:
        raise CheckError(f"{len(missing)} fault instances are not in the netlist, among them {missing[:5]}")
    with open(target, "w") as handle:
        handle.writelines(output)
    return sites, renamed


# Run one fault through the vector chunks
# The bench reports each mismatch as it strobes, so a run that only needs to show detection is stopped at the first one.
def run_fault(binary, chunks, fault_id, stop_early, time_limit, log_path):
    # The bench's +stop_at_mismatch ends the run at the first mismatch with its summary, so the run needs no kill.
    result = {"mismatched": False, "pattern": "-", "port": "-", "got": "-", "mismatches": 0, "chunks": 0, "error": "", "stopped": False}
    started = time.time()
    with open(log_path, "w") as log:
        for chunk in chunks:
            command = ["stdbuf", "-oL", binary, f"+vectors={chunk}", f"+fault={fault_id}"] + (["+stop_at_mismatch"] if stop_early else [])
            log.write("$ " + " ".join(command) + "\n")
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, text=True)
            timer = threading.Timer(time_limit, process.kill)
            timer.start()
            verdict = None
            summary = None
            stopped = False
            for line in process.stdout:
                log.write(line)
                match = MISMATCH.match(line)
                if match and not result["mismatched"]:
                    result.update(mismatched=True, pattern=match.group(2), port=match.group(3), got=match.group(5))
                if line.startswith("stopped at the first mismatch"):
                    stopped = True
                if line.startswith("summary "):
                    summary = SUMMARY.match(line)
                if line.strip() in ("PATTERN PASS", "PATTERN FAIL"):
                    verdict = line.strip()
            process.stdout.close()
            process.wait()
            timer.cancel()
            result["chunks"] += 1
            if stopped:
                if not result["mismatched"] or verdict != "PATTERN FAIL":
                    result["error"] = f"{os.path.basename(chunk)} stopped without a mismatch and its verdict"
                result["stopped"] = True
                break
            if verdict is None or summary is None:
                result["error"] = f"no verdict from {os.path.basename(chunk)} (crash or time limit)"
                break
            result["mismatches"] += int(summary.group(2))
            if verdict == "PATTERN FAIL" and int(summary.group(2)) == 0:
                result["error"] = f"{os.path.basename(chunk)} failed without a mismatch"
                break
            if result["mismatched"] and stop_early:
                break
    result["seconds"] = time.time() - started
    return result


def main():
    parser = argparse.ArgumentParser(description="Cross-check the fault classes by injecting faults into the netlist simulation")
    parser.add_argument("--faults", default="build/atpg/faults.txt")
    parser.add_argument("--netlist", required=True, help="the netlist that the fault list names")
    parser.add_argument("--vectors", help="folder with chunks.txt and the vector files, instead of expanding --patterns")
    parser.add_argument("--patterns", default="build/atpg/patterns.txt")
    parser.add_argument("--chains", default="scan/chains.txt")
    parser.add_argument("--pins", default="scan/test_pins.txt")
    parser.add_argument("--chunks", type=int, default=4)
    parser.add_argument("--work", default="build/atpg/fault_inject")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--kinds", default="build/atpg/detected.txt", help="pattern kind of each detected class")
    parser.add_argument("--detected", type=int, default=200)
    parser.add_argument("--reset-detected", type=int, default=50, help="of --detected, faults that reset patterns detect")
    parser.add_argument("--flush-detected", type=int, default=50, help="of --detected, faults that the flush detects (DI)")
    parser.add_argument("--others", type=int, default=100, help="faults called undetectable (UU TI BL RE) or AU")
    parser.add_argument("--ids", help="inject exactly these fault ids, comma separated, instead of a sample")
    parser.add_argument("--stop-all", action="store_true", help="stop every run at its first mismatch, whatever the class")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds per chunk run")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    started = time.time()
    try:
        for tool in ("verilator", "yosys", "stdbuf"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        inputs = [arguments.faults, arguments.netlist, "tb/pattern_tb.sv", "tb/kit_cells.sv", "scripts/kit_models.sh"]
        if not arguments.ids:
            inputs.append(arguments.kinds)
        if arguments.vectors:
            inputs.append(os.path.join(arguments.vectors, "chunks.txt"))
        else:
            inputs += [arguments.patterns, arguments.chains, arguments.pins, "atpg/stil.py", "atpg/vectors.py"]
        for path in inputs:
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        work = os.path.abspath(arguments.work)
        os.makedirs(os.path.join(work, "logs"), exist_ok=True)

        # Draw the sample
        faults = read_faults(arguments.faults)
        say(f"read {len(faults)} faults from {arguments.faults}")
        if arguments.ids:
            wanted = [int(text) for text in arguments.ids.split(",")]
            by_id = {fault.id: fault for fault in faults}
            unknown = [number for number in wanted if number not in by_id]
            if unknown:
                raise CheckError(f"fault ids {unknown} are not in {arguments.faults}")
            sample = [by_id[number] for number in wanted]
            say(f"injecting the {len(sample)} listed faults")
        else:
            read_kinds(arguments.kinds, faults)
            captures = arguments.detected - arguments.reset_detected - arguments.flush_detected
            if captures < 0:
                raise CheckError("--reset-detected and --flush-detected exceed --detected")
            generator = random.Random(arguments.seed)
            sample = []
            for kind, total in (("flush", arguments.flush_detected), ("reset", arguments.reset_detected), ("capture", captures)):
                chosen, counts = draw(faults, DETECTED_CLASSES, total, generator, kind)
                sample.extend(chosen)
                say(f"drew {len(chosen)} faults detected by {kind} patterns ({counts})")
            others, other_counts = draw(faults, UNDETECTED_DRAW, arguments.others, generator)
            sample.extend(others)
            say(f"drew {len(others)} faults called undetectable or AU ({other_counts}) with seed {arguments.seed}")
        with open(os.path.join(work, "sample.txt"), "w") as handle:
            handle.write(f"# fault sample from {arguments.faults}, seed {arguments.seed}: id class stuck instance pin representative kind\n")
            for fault in sample:
                handle.write(f"{fault.id} {fault.fault_class} {fault.stuck} {fault.instance} {fault.pin} {fault.representative} {fault.kind}\n")

        # Build the models and the netlist
        subprocess.run(["scripts/kit_models.sh", work], check=True, stdout=subprocess.DEVNULL)
        with open(os.path.join(work, "models.txt")) as handle:
            models = [line.strip() for line in handle if line.strip()]
        directions = read_directions(models + ["tb/kit_cells.sv"])
        netlist = os.path.join(work, "netlist.v")
        sites, renamed = rewrite_netlist(arguments.netlist, netlist, sample, directions)
        say(f"wrote {netlist}: {sites} fault sites switched by +fault, {renamed} instances renamed for Verilator")

        # Compile once
        say("compiling with verilator")
        compile_started = time.time()
        object_dir = os.path.join(work, "obj")
        shutil.rmtree(object_dir, ignore_errors=True)
        with open(os.path.join(work, "compile.log"), "w") as log:
            status = subprocess.run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "-O2",
                                     "--top-module", "pattern_tb", "--Mdir", object_dir, "-o", "pattern_tb",
                                     "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                                     "tb/pattern_tb.sv", "tb/kit_cells.sv", netlist] + models,
                                    stdout=log, stderr=subprocess.STDOUT)
        if status.returncode != 0:
            raise CheckError(f"verilator failed, see {work}/compile.log")
        binary = os.path.join(object_dir, "pattern_tb")
        say(f"compiled in {time.time() - compile_started:.0f} s")

        # Expand the patterns
        vectors = arguments.vectors
        if not vectors:
            say(f"expanding {arguments.patterns} into {arguments.chunks} vector chunks")
            stil = os.path.join(work, "briar_vrc.stil")
            vectors = os.path.join(work, "vectors")
            shutil.rmtree(vectors, ignore_errors=True)
            with open(os.path.join(work, "vectors.log"), "w") as log:
                for command in (["python3", "-m", "atpg.stil", "--patterns", arguments.patterns, "--chains", arguments.chains,
                                 "--pins", arguments.pins, "--out", stil],
                                ["python3", "-m", "atpg.vectors", "--stil", stil, "--out", vectors,
                                 "--chunks", str(arguments.chunks), "--jobs", str(arguments.jobs)]):
                    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                        raise CheckError(f"{' '.join(command[:3])} failed, see {work}/vectors.log")

        # Read the chunks
        chunks = []
        with open(os.path.join(vectors, "chunks.txt")) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0] == "#":
                    continue
                if len(fields) != 5:
                    raise CheckError(f"unparsed chunk line: {line.strip()}")
                path = os.path.join(vectors, fields[1])
                if not os.path.isfile(path):
                    raise CheckError(f"missing {path}")
                chunks.append(path)
        say(f"{len(chunks)} vector chunks in {vectors}")

        # Run without a fault
        # Each chunk of the fault-free run goes on a job of its own, and every one must pass.
        say("running without a fault")
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            clean = list(pool.map(lambda item: run_fault(binary, [item[1]], -1, False, arguments.time_limit,
                                                         os.path.join(work, "logs", f"clean_{item[0]}.log")),
                                  enumerate(chunks)))
        for number, outcome in enumerate(clean):
            if outcome["error"] or outcome["mismatched"]:
                raise CheckError(f"the fault-free run of chunk {number} did not pass: "
                                 f"{outcome['error'] or 'pattern ' + outcome['pattern'] + ' ' + outcome['port']}")
        say(f"fault-free run passed in {max(outcome['seconds'] for outcome in clean):.0f} s")

        # Run each fault
        say(f"running {len(sample)} faults on {arguments.jobs} jobs")
        results = []
        lock = threading.Lock()

        def one(fault):
            stop_early = arguments.stop_all or fault.fault_class in DETECTED_CLASSES + CONTRADICTED_BY_MISMATCH
            result = run_fault(binary, chunks, fault.id, stop_early, arguments.time_limit,
                               os.path.join(work, "logs", f"fault_{fault.id}.log"))
            result["fault"] = fault
            state = "no mismatch"
            if result["mismatched"]:
                state = f"mismatch at pattern {result['pattern']} on {result['port']}"
            if result["error"]:
                state += ", " + result["error"]
            with lock:
                results.append(result)
                say(f"  {len(results)}/{len(sample)} fault {fault.id} {fault.fault_class} {fault.instance}/{fault.pin} "
                    f"stuck-at-{fault.stuck}: {state} ({result['seconds']:.0f} s)")
            return result

        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            list(pool.map(one, sample))
        results.sort(key=lambda result: result["fault"].id)

        # Write the record
        record = os.path.join(work, "results.txt")
        with open(record, "w") as handle:
            handle.write("# fault class kind stuck instance pin simulated first_pattern first_port got mismatches chunks seconds note"
                         " (mismatches '-' where the run stopped at the first one)\n")
            for result in results:
                fault = result["fault"]
                simulated = "error" if result["error"] else ("detected" if result["mismatched"] else "undetected")
                note = result["error"].replace(" ", "_") or "-"
                mismatches = "-" if result["stopped"] else result["mismatches"]
                fields = [fault.id, fault.fault_class, fault.kind, fault.stuck, fault.instance, fault.pin, simulated, result["pattern"],
                          result["port"], result["got"], mismatches, result["chunks"], f"{result['seconds']:.1f}", note]
                handle.write(" ".join(str(field) for field in fields) + "\n")
        say(f"wrote {record}")

        # Judge the classes
        # A detected fault without a mismatch, a fault proved undetectable (tied, unused, blocked or redundant) or
        # left ATPG-untestable that still changes a compared output, and a run without a verdict each fail the check.
        errors = [result for result in results if result["error"]]
        missed = [result for result in results
                  if result["fault"].fault_class in DETECTED_CLASSES and not result["mismatched"] and not result["error"]]
        contradicted = [result for result in results
                        if result["fault"].fault_class in CONTRADICTED_BY_MISMATCH and result["mismatched"]]
        summary = [f"# Fault injection cross-check of {arguments.faults}", f"netlist: {arguments.netlist}", f"vectors: {vectors}",
                   f"faults: {len(sample)}" + ("" if arguments.ids else f", seed {arguments.seed}")]
        for name in DETECTED_CLASSES + OTHER_CLASSES:
            for kind in KINDS + ("-",):
                members = [result for result in results if result["fault"].fault_class == name and result["fault"].kind == kind]
                if members:
                    label = name if kind == "-" else f"{name} by {kind} patterns"
                    summary.append(f"{label}: {len(members)} injected, {sum(result['mismatched'] for result in members)} mismatched")
        summary.append("no fault is drawn as detected through an SRAM: test_mode holds every memory enable at 0, so no capture passes through a memory")
        for result in missed:
            fault = result["fault"]
            summary.append(f"disagreement: fault {fault.id} {fault.fault_class} {fault.instance}/{fault.pin} stuck-at-{fault.stuck} never mismatched")
        for result in contradicted:
            fault = result["fault"]
            summary.append(f"class contradicted: fault {fault.id} {fault.fault_class} {fault.instance}/{fault.pin} stuck-at-{fault.stuck} "
                           f"mismatched at pattern {result['pattern']} on {result['port']} (got {result['got']})")
        for result in errors:
            summary.append(f"run error: fault {result['fault'].id}: {result['error']}")
        summary.append(f"finished in {time.time() - started:.0f} s")
        summary.append("FAULT INJECTION FAIL" if errors or missed or contradicted else "FAULT INJECTION PASS")
        with open(os.path.join(work, "fault_inject.txt"), "w") as handle:
            handle.write("\n".join(summary) + "\n")
        for line in summary[4:]:
            say(line)
        say(f"wrote {work}/fault_inject.txt")
        return 0 if summary[-1] == "FAULT INJECTION PASS" else 1
    except (CheckError, subprocess.CalledProcessError, OSError) as error:
        say(str(error))
        say("FAULT INJECTION FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
