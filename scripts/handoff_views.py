#!/usr/bin/env python3
# Hand-off inputs and manifest

import argparse
import hashlib
import json
import os
import sys

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow corner (1.08 V, 125 C)"),
    "typ": ("typ_1p20V_25C", "typical corner (1.2 V, 25 C)"),
    "fast": ("fast_1p32V_m40C", "fast corner (1.32 V, -40 C)"),
}
MODES = {"func": "function mode", "shift": "scan shift mode", "capture": "scan capture mode"}
RAILS = ["VDD", "VSS"]

# Views of build/handoff
VIEWS = [
    ("briar_vrc.gds", "final layout with seal ring, metal and active fill"),
    ("briar_vrc.v", "final netlist, with scan and the clock tree"),
    ("briar_vrc_supplies.v", "final netlist with the VDD, VSS, IOVDD and IOVSS connections of every cell"),
    ("briar_vrc.lef", "abstract with the bond pads as pins"),
]
for name, (_, corner) in CORNERS.items():
    VIEWS.append((f"briar_vrc_{name}.lib", f"timing model in function mode at the {corner}, written with only that corner loaded"))
for name, (_, corner) in CORNERS.items():
    VIEWS.append((f"briar_vrc_{name}.spef", f"parasitics of the routed chip at the {corner}, from sign-off's extraction"))
for mode, text in MODES.items():
    VIEWS.append((f"constraints/{mode}.sdc", f"constraints of {text}"))
VIEWS += [
    ("scan/chains.txt", "chain order, flop by flop from the scan-in end"),
    ("scan/test_pins.txt", "test pin map by signal, port and pad"),
    ("scan/chain_map.txt", "group, scan-in and scan-out pads, length, first and last flop of each chain"),
    ("scan/tester_setup.txt", "tester set-up for reset, shift with its group stagger, and capture"),
    ("spares/spare_cells.txt", "spare cells for metal-only fixes, with cell, place and group"),
    ("test/briar_vrc.stil", "stuck-at test patterns in STIL with the load, unload and capture procedures"),
    ("test/coverage.txt", "fault list summary and stuck-at coverage by fault class"),
    ("test/undetected.txt", "every fault not detected, grouped by class"),
    ("test/pattern_sim.txt", "simulation of every pattern on the final netlist, mismatches per chunk"),
    ("test/timing_sim.txt", "the flush and the first capture patterns with sign-off's slow and fast delays"),
    ("supply/io_supply.txt", "I/O supply: current per pad and per supply pad, pad ring drop per rail, simultaneous switching, package and board requirements"),
    ("supply/io_supply.json", "the I/O supply figures in machine-readable form"),
]
for workload, text in [("func", "functional workload, from sign-off"), ("shift", "shift workload at 1.25 x its power")]:
    VIEWS.append((f"ir/{workload}/report.txt", f"IR-drop report of the {text}"))
    for rail in RAILS:
        VIEWS.append((f"ir/{workload}/{rail}_drop.png", f"{rail} drop map of the {text}"))
    for rail in RAILS:
        VIEWS.append((f"ir/{workload}/{rail}.voltage.csv", f"solved {rail} voltage at every supply pin, {text}"))
    if workload == "func":
        VIEWS += [(f"ir/func/{rail}.log", f"solver report of the {rail} functional solve") for rail in RAILS]
    else:
        VIEWS += [(f"ir/shift/{rail}.plain_voltage.csv", f"solved {rail} voltage at every supply pin, shift workload at its own power") for rail in RAILS]
        VIEWS += [(f"ir/shift/{rail}.sources.loc", f"{rail} supply pad sources of the shift solve") for rail in RAILS]
        VIEWS.append(("ir/shift/shift_ir.log", "log of the shift IR script"))

# First bytes of each kind of view
SIGNATURES = {
    ".gds": b"\x00\x06\x00\x02",
    ".png": b"\x89PNG",
    ".spef": b"*SPEF",
    ".lib": b"library (",
    ".lef": b"VERSION",
    ".v": b"module briar_vrc",
    ".stil": b"STIL 1.0",
}


def fail(message):
    print(f"handoff views: {message}")
    print("handoff views: FAIL")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Check the inputs against the sign-off run
# The SPEF files and the functional IR files belong to the database that sign-off read, so the views stop if the database, the GDS or a constraint file has changed since.
def check_inputs(options):
    required = [os.path.join(options.build, name) for name in ("final.odb", "final.gds")]
    required += [os.path.join(options.build, "logs", "shift_ir.log"), os.path.join(options.signoff, "report.json"),
                 os.path.join(options.signoff, "activity", "run.log"), "scan/chains.txt", "scan/test_pins.txt"]
    required += [os.path.join(options.build, "final.v")]
    required += [os.path.join(options.atpg, name) for name in ("briar_vrc.stil", "coverage.txt", "undetected.txt", "pattern_sim.txt")]
    required += [os.path.join(options.atpg, "timing_sim", "timing_sim.txt")]
    required += [os.path.join(options.io_supply, name) for name in ("io_supply.txt", "io_supply.json")]
    required += [os.path.join(options.signoff, "parasitics", f"{full}.spef") for full, _ in CORNERS.values()]
    required += [f"constraints/{mode}.sdc" for mode in MODES]
    for rail in RAILS:
        required += [os.path.join(options.signoff, "ir", f"{rail}.{kind}") for kind in ("voltage.csv", "log")]
        required += [os.path.join(options.build, "shift_ir", f"{rail}.{kind}") for kind in ("voltage.csv", "plain_voltage.csv", "sources.loc")]
    missing = [path for path in required if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in missing:
        print(f"handoff views: missing {path}")
    if missing:
        fail(f"{len(missing)} inputs are missing or empty")
    print(f"handoff views: {len(required)} inputs present", flush=True)

    # Hold the test patterns to the final netlist
    # The ATPG and the pattern simulation each name the netlist that they read by its digest.
    netlist_digest = sha256(os.path.join(options.build, "final.v"))
    for name in ("coverage.txt", "pattern_sim.txt"):
        path = os.path.join(options.atpg, name)
        try:
            with open(path) as handle:
                digests = [line.split()[-1] for line in handle if line.startswith("netlist sha256 ")]
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if digests != [netlist_digest]:
            fail(f"{path} does not name the final netlist's digest {netlist_digest}")
        print(f"handoff views: {path} was made from the final netlist", flush=True)
    with open(os.path.join(options.atpg, "pattern_sim.txt")) as handle:
        verdicts = [line.strip() for line in handle if line.startswith("PATTERN ")]
    if verdicts != ["PATTERN PASS"]:
        fail(f"{os.path.join(options.atpg, 'pattern_sim.txt')} does not end with PATTERN PASS")
    timing_report = os.path.join(options.atpg, "timing_sim", "timing_sim.txt")
    with open(timing_report) as handle:
        if handle.read().rstrip("\n").split("\n")[-1] != "TIMING PASS":
            fail(f"{timing_report} does not end with TIMING PASS")
    supply_report = os.path.join(options.io_supply, "io_supply.txt")
    with open(supply_report) as handle:
        if handle.read().rstrip("\n").split("\n")[-1] != "IO SUPPLY PASS":
            fail(f"{supply_report} does not end with IO SUPPLY PASS")

    report_path = os.path.join(options.signoff, "report.json")
    try:
        with open(report_path) as handle:
            signed = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the inputs of {report_path}: {error}")
    pairs = [(os.path.join(options.build, name), f"build/briar_vrc/{name}") for name in ("final.odb", "final.gds")]
    pairs += [(f"constraints/{mode}.sdc", f"constraints/{mode}.sdc") for mode in MODES]
    for path, key in pairs:
        if key not in signed:
            fail(f"{report_path} records no {key}")
        if sha256(path) != signed[key]:
            fail(f"{path} is not the {key} that sign-off read in {options.signoff}")
        print(f"handoff views: {path} is the one sign-off read", flush=True)


# Write the manifest and hold it against the folder
def write_manifest(options):
    if not options.run or not options.commit:
        fail("the run name and commit are both needed")
    failures = []
    for name, _ in VIEWS:
        path = os.path.join(options.dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"{name} is missing or empty")
            continue
        signature = SIGNATURES.get(os.path.splitext(name)[1])
        if signature:
            with open(path, "rb") as handle:
                head = handle.read(256)
            if signature not in head:
                failures.append(f"{name} does not begin like a {os.path.splitext(name)[1]} file")
    listed = {name for name, _ in VIEWS} | {"MANIFEST.txt"}
    for root, _, files in os.walk(options.dir):
        for file_name in files:
            name = os.path.relpath(os.path.join(root, file_name), options.dir)
            if name not in listed:
                failures.append(f"{name} is in the folder but not in the manifest")
    for failure in failures:
        print(f"handoff views: {failure}")
    if failures:
        fail(f"{len(failures)} views do not match the manifest")

    # Name the sign-off run that the SPEF and functional IR files come from
    report_path = os.path.join(options.signoff, "report.json")
    try:
        with open(report_path) as handle:
            verdict = json.load(handle)["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the verdict of {report_path}: {error}")

    rows = [("file", "run", "commit", "content")] + [(name, options.run, options.commit, content) for name, content in VIEWS]
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    lines = [
        "Briar-VRC hand-off views",
        f"Written by make handoff from run {options.run} at commit {options.commit}",
        f"Sign-off output {options.signoff}, verdict {verdict}",
        "",
    ]
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[3])
    with open(os.path.join(options.dir, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"handoff views: {len(VIEWS)} views present and listed in {os.path.join(options.dir, 'MANIFEST.txt')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["inputs", "manifest"])
    parser.add_argument("--build")
    parser.add_argument("--signoff")
    parser.add_argument("--atpg")
    parser.add_argument("--io-supply")
    parser.add_argument("--dir")
    parser.add_argument("--run")
    parser.add_argument("--commit")
    options = parser.parse_args()
    if options.step == "inputs":
        if not options.build or not options.signoff or not options.atpg or not options.io_supply:
            fail("the input check needs --build, --signoff, --atpg and --io-supply")
        check_inputs(options)
    else:
        if not options.dir or not options.signoff:
            fail("the manifest needs --dir and --signoff")
        write_manifest(options)


main()
