"""Port comparison of the RTL with a changed copy

Builds the bench twice, on the RTL and on a copy with one change, runs every
bench run of design.json on both with the same seed, and compares the chip's
output pins change by change: the dose port (dose_clk, dose_data,
dose_line_start, dose_valid), spi_miso and edge_ready. It reports, for each run
and each group, whether the two traces are equal, and where they first part.

Each variant states what it expects of each group: "equal" in every run, or
"differs" in at least one run. A group that the variant leaves out is reported
and not judged. The probe ends VARIANT PROBE PASS when every expectation holds,
VARIANT PROBE FAIL when one does not, and VARIANT PROBE ERROR (exit 1 in both
cases) when a tool, a file, a build, a run, a verdict or a trace is missing.
--expect GROUP=equal|differs replaces a variant's expectation for one run of
the probe.
"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Each change names its file, the exact text it expects once, and its replacement.
VARIANTS = {
    "mutant90": {
        "summary": "active list A enable inverted toward its SRAM (signoff mutant 90)",
        "changes": [("intersect_unit.v", "assign ael_a_enable = ael_a_enable_q;",
                     "assign ael_a_enable = ~ael_a_enable_q;")],
        "expect": {"dose": "equal", "spi_miso": "equal"},
    },
    "line_index_step": {
        "summary": "control: an edge's line index advances by two a line in the walk's write-back",
        "changes": [("intersect_unit.v", "record_index_q <= read_index + 12'd1;",
                     "record_index_q <= read_index + 12'd2;")],
        "expect": {"dose": "differs"},
    },
}

GROUPS = {
    "dose": (1, 2, 3, 4),
    "spi_miso": (5,),
    "edge_ready": (0,),
}

def fail(message):
    print(f"variant_probe: {message}")
    print("VARIANT PROBE ERROR")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def apply_variant(source_dir, target_dir, name):
    target_dir.mkdir(parents=True)
    for path in sorted(source_dir.glob("*.v")):
        shutil.copy(path, target_dir / path.name)
    if name is None:
        return
    for file_name, old, new in VARIANTS[name]["changes"]:
        path = target_dir / file_name
        if not path.is_file():
            fail(f"missing {path}")
        text = path.read_text()
        count = text.count(old)
        if count != 1:
            fail(f"expected '{old}' once in {file_name}, found {count}")
        line = text[: text.index(old)].count("\n") + 1
        path.write_text(text.replace(old, new))
        print(f"variant_probe: {name}: {file_name}:{line}: '{old}' -> '{new}'")


def kit_models(work):
    log = work / "kit_models.log"
    if run([str(ROOT / "scripts" / "kit_models.sh"), str(work)], log) != 0:
        print(log.read_text(errors="replace"), end="")
        fail("no kit models")
    models = [pathlib.Path(line) for line in (work / "models.txt").read_text().splitlines() if line]
    if not models:
        fail(f"{work / 'models.txt'} lists no models")
    return models


def build(side_dir, models, jobs):
    sources = sorted((side_dir / "rtl").glob("*.v"))
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-O1",
               "--top-module", "briar_vrc_tb", "--Mdir", str(side_dir / "obj"), "-o", "bench",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-TIMESCALEMOD", "-Wno-MODDUP",
               str(ROOT / "tb" / "briar_vrc_tb.sv"), str(ROOT / "tb" / "port_trace.sv"),
               str(ROOT / "tb" / "kit_cells.sv")] + [str(m) for m in models] + [str(s) for s in sources]
    log = side_dir / "compile.log"
    if run(command, log) != 0 or not (side_dir / "obj" / "bench").is_file():
        fail(f"verilator failed, see {log}")


def bench_runs():
    design = json.loads((ROOT / "design.json").read_text())
    runs = design.get("bench", {}).get("plusargs")
    if not runs:
        fail("design.json names no bench runs")
    periods = [clock["period_ns"] for clock in design.get("clocks", []) if clock.get("port") == "clk_core"]
    if len(periods) != 1:
        fail("design.json gives no clk_core period")
    return runs, periods[0]


def run_name(arguments):
    return "_".join(word.lstrip("+").split("=", 1)[-1] for word in arguments.split())


def simulate(side_dir, arguments, period_ns):
    name = run_name(arguments)
    run_dir = side_dir / "runs" / name
    run_dir.mkdir(parents=True)
    (run_dir / "tests").symlink_to(ROOT / "tests")
    trace = run_dir / "ports.txt"
    command = [str(side_dir / "obj" / "bench"), "+verilator+seed+1", f"+port_trace={trace}",
               f"+period_ns={period_ns}"] + arguments.split()
    run(command, run_dir / "run.log", cwd=run_dir)
    verdicts = [line.strip() for line in (run_dir / "run.log").read_text(errors="replace").splitlines()
                if line.startswith("BENCH ")]
    if not verdicts:
        fail(f"{run_dir / 'run.log'} has no bench verdict")
    if not trace.is_file() or trace.stat().st_size == 0:
        fail(f"{trace} is missing or empty")
    return name, verdicts[-1], trace


def transitions(trace, columns):
    events = []
    last = None
    for number, line in enumerate(trace.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 7:
            fail(f"{trace}:{number}: cannot parse '{line}'")
        try:
            time_ps = int(words[0])
        except ValueError:
            fail(f"{trace}:{number}: cannot parse the time in '{line}'")
        value = tuple(words[1 + c] for c in columns)
        if value != last:
            events.append((time_ps, value))
            last = value
    return events


def compare(original, variant):
    if original == variant:
        return "equal", ""
    for index, (a, b) in enumerate(zip(original, variant)):
        if a != b:
            break
    else:
        index = min(len(original), len(variant))
    first = original[index][0] if index < len(original) else variant[index][0]
    return "differs", f"{len(original)} and {len(variant)} changes, first parting at {first / 1000:.3f} ns"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("variant", choices=sorted(VARIANTS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--expect", action="append", default=[], metavar="GROUP=equal|differs")
    args = parser.parse_args()
    expect = dict(VARIANTS[args.variant]["expect"])
    for item in args.expect:
        group, _, outcome = item.partition("=")
        if group not in GROUPS or outcome not in ("equal", "differs"):
            fail(f"cannot read --expect {item}")
        expect[group] = outcome

    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in ("tb/briar_vrc_tb.sv", "tb/port_trace.sv", "tb/kit_cells.sv", "design.json"):
        if not (ROOT / path).is_file():
            fail(f"missing {path}")

    work = ROOT / "build" / "variant_probe" / args.variant
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    print(f"variant_probe: {args.variant}: {VARIANTS[args.variant]['summary']}")

    # Build both sides
    models = kit_models(work)
    sides = {"rtl": None, "variant": args.variant}
    for side, name in sides.items():
        apply_variant(ROOT / "rtl", work / side / "rtl", name)
    with ThreadPoolExecutor(max_workers=2) as pool:
        list(pool.map(lambda side: build(work / side, models, max(1, args.jobs // 2)), sides))

    # Run both sides
    runs, period_ns = bench_runs()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = {side: list(pool.map(lambda a, s=side: simulate(work / s, a, period_ns), runs)) for side in sides}

    # Compare the traces
    equal = {group: 0 for group in GROUPS}
    print(f"{'run':<20} {'rtl bench':<12} {'variant bench':<14} group       result")
    for (name, verdict_a, trace_a), (_, verdict_b, trace_b) in zip(results["rtl"], results["variant"]):
        for group, columns in GROUPS.items():
            outcome, detail = compare(transitions(trace_a, columns), transitions(trace_b, columns))
            if outcome == "equal":
                equal[group] += 1
            print(f"{name:<20} {verdict_a:<12} {verdict_b:<14} {group:<11} {outcome} {detail}".rstrip())
    summary = ", ".join(f"{group} equal in {count} of {len(runs)} runs" for group, count in equal.items())
    print(f"variant_probe: {args.variant}: {summary}")

    # Judge the expectations
    missed = []
    for group in GROUPS:
        wanted = expect.get(group)
        if wanted is None:
            print(f"variant_probe: {group}: no expectation, not judged")
            continue
        held = equal[group] == len(runs) if wanted == "equal" else equal[group] < len(runs)
        print(f"variant_probe: {group}: expected {wanted} {'in every run' if wanted == 'equal' else 'in a run'}: "
              f"{'held' if held else 'MISSED'}")
        if not held:
            missed.append(group)
    if missed:
        print(f"VARIANT PROBE FAIL {args.variant}: {', '.join(missed)}")
        sys.exit(1)
    print(f"VARIANT PROBE PASS {args.variant}")


if __name__ == "__main__":
    main()
