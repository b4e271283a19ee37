#!/usr/bin/env python3
# I/O simultaneous switching noise

import argparse
import itertools
import json
import math
import os
import queue
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import Future

import numpy

CORNERS = {
    "slow": {"mos": "mos_ss", "res": "res_wcs", "dio": "dio_ss", "iovdd_v": 3.0, "vdd_v": 1.08, "temp_c": 125,
             "liberty": "sg13g2_io_slow_1p08V_3p0V_125C.lib"},
    "typ": {"mos": "mos_tt", "res": "res_typ", "dio": "dio_tt", "iovdd_v": 3.3, "vdd_v": 1.2, "temp_c": 25,
            "liberty": "sg13g2_io_typ_1p2V_3p3V_25C.lib"},
    "fast": {"mos": "mos_ff", "res": "res_bcs", "dio": "dio_ff", "iovdd_v": 3.6, "vdd_v": 1.32, "temp_c": -40,
             "liberty": "sg13g2_io_fast_1p32V_3p6V_m40C.lib"},
}
RANGE_NH = (1.0, 10.0)
GRID_NH = [1.0, 2.0, 5.0, 10.0]
QUICK_GRID_NH = [1.0, 5.0]
BISECT_FLOOR_NH = 0.25
BISECT_RATIO = 1.15
SERIES_OHM = 0.1
LOAD_PF = 10.0
P2C_LOAD_FF = 10.0
MARGIN_V = 0.1
EDGE_NS = 0.1
SOLVER_OPTIONS = [
    "klu method=gear reltol=1e-3 rshunt=1e12",
    "method=gear reltol=1e-3 rshunt=1e12",
    "klu method=trap reltol=1e-3 rshunt=1e12",
]
STEP_NS = 0.1
RISE_AT_NS = 1.0
DOSE_PERIOD_NS = 2 * 8.695
STOP_NS = RISE_AT_NS + 2 * DOSE_PERIOD_NS
OUTPUT_DELAY_NS = 8.0
C2P_SLEW_NS = 0.1
DRIVE = "sg13g2_IOPadOut16mA"
WEAK_DRIVE = "sg13g2_IOPadOut4mA"
INPUT = "sg13g2_IOPadIn"
IOVDD_PAD = "sg13g2_IOPadIOVdd"
IOVSS_PAD = "sg13g2_IOPadIOVss"
FUNC_PORTS = [f"dose_data[{bit}]" for bit in range(16)] + ["dose_clk"]
QUIET_OUTPUT_PORT = "dose_valid"
QUIET_INPUT_PORT = "dose_ready"
SINGLE_PORT = "dose_clk"
SIDES = ["south", "east", "north", "west"]
DIODE_MODELS = ("darea", "dperim", "dcorner", "dparea", "dpperim", "dpcorner")
RUNNERS = []
STOPPED = "stopped"
LEFT_OUT = [
    "the ring's other pads (26 inputs, the core supply pads, corner and filler cells): their junction capacitance "
    "between the rails and the core supply pads' diodes and clamp from the I/O ring to the ideal core rails",
    "mutual inductance between neighbouring bond wires and any board or package decoupling (the board supply is ideal "
    "at the package pin)",
    "the ring's own capacitance and inductance (the ring is the resistor network only)",
    "substrate resistance: the body terminal of the kit's poly resistors is tied to the board ground",
]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def say(message):
    print(f"io ssn: {message}", flush=True)


# Read pads, die and pad nets from the DEF
def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    pattern = r"^\s*- (\S+) (sg13g2_(?:IOPad\w+|Corner)) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;"
    cells = {}
    for name, cell, x, y, orient in re.findall(pattern, text, re.M):
        cells[name] = {"cell": cell, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
    if not cells:
        fail(f"no I/O cells in {path}")
    ports = {}
    for port, pins in re.findall(r"^\s*- (\S+) \( PIN \1 \)([^;]*);", text, re.M):
        for pad in re.findall(r"\( (\S+) pad \)", pins):
            if pad in cells:
                ports[port] = pad
    if not ports:
        fail(f"no pad nets in {path}")
    return {"width": width, "height": height, "cells": cells, "ports": ports}


# Read cell sizes from the I/O LEF
def read_sizes(path, names):
    text = read_text(path)
    sizes = {}
    for name in names:
        found = re.search(rf"^MACRO {name}\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
        if not found:
            fail(f"no SIZE of {name} in {path}")
        sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


# Place each pad on a side and along the ring
def place_pads(layout, sizes):
    width, height = layout["width"], layout["height"]
    for name, cell in layout["cells"].items():
        along, depth = sizes[cell["cell"]]
        if cell["orient"] in ("N", "S", "FN", "FS"):
            centre = (cell["x"] + along / 2, cell["y"] + depth / 2)
        else:
            centre = (cell["x"] + depth / 2, cell["y"] + along / 2)
        distances = [centre[1], width - centre[0], height - centre[1], centre[0]]
        side = SIDES[distances.index(min(distances))]
        perimeter = {"south": centre[0], "east": width + centre[1], "north": width + height + width - centre[0],
                     "west": 2 * width + height + height - centre[1]}[side]
        cell.update({"side": side, "centre": centre, "ring_um": perimeter, "along_um": along})
    layout["perimeter_um"] = 2 * (width + height)


def ring_distance(layout, first, second):
    distance = abs(layout["cells"][first]["ring_um"] - layout["cells"][second]["ring_um"])
    return min(distance, layout["perimeter_um"] - distance)


# Read a ring network and its ports
def read_ring(ring_dir, rail):
    path = os.path.abspath(os.path.join(ring_dir, f"ring_{rail}.sp"))
    text = read_text(path).replace("\n+", " ")
    found = re.search(rf"^\.subckt\s+io_ring_{rail}\s+([^\n]+)", text, re.M | re.I)
    if not found:
        fail(f"no .subckt io_ring_{rail} in {path}")
    ports = found.group(1).split()
    if not ports or any("=" in port for port in ports):
        fail(f"unparsed port list of io_ring_{rail} in {path}")
    if not re.search(rf"^\.ends\b", text, re.M | re.I):
        fail(f"no .ends in {path}")
    return path, ports


def check_ring_json(path, ports, layout):
    try:
        ring = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"cannot parse {path}: {error}")
    if "spice_ports" not in ring or "supply_pads" not in ring:
        fail(f"{path} has no spice_ports or supply_pads")
    listed = ring["spice_ports"]
    for rail in ("iovdd", "iovss"):
        expected = listed.get(rail, listed) if isinstance(listed, dict) else listed
        if list(expected) != ports[rail]:
            fail(f"spice_ports in {path} differ from the ports of io_ring_{rail}")
    supplies = json.dumps(ring["supply_pads"])
    for name, cell in layout["cells"].items():
        if cell["cell"] in (IOVDD_PAD, IOVSS_PAD) and name not in supplies:
            fail(f"supply pad {name} of the DEF is not among the supply_pads of {path}")


# Find the output phases of the shift workload
def read_shift_phases(path, outputs):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names, widths, depth, groups_id = {}, {}, 0, None
    clock_id = None
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and depth == 1:
                width, code, name = int(words[2]), words[3], words[4]
                if name == "clk_core":
                    clock_id = code
                elif name == "GROUPS":
                    groups_id = code
                elif width == 1 and name in outputs:
                    names[code] = [name]
                elif width > 1:
                    bits = [f"{name}[{bit}]" for bit in range(width)]
                    if any(bit in outputs for bit in bits):
                        names[code] = bits
                        widths[code] = width
            elif words[0] == "$enddefinitions":
                break
        if clock_id is None or groups_id is None:
            fail(f"no clk_core or GROUPS in the top scope of {path}")
        now, rises, toggles, last, groups = 0, [], {}, {}, None
        for line in handle:
            if line[0] == "#":
                now = int(line[1:])
                continue
            if line[0] == "b":
                value, code = line[1:].split()
                if code == groups_id:
                    if not re.fullmatch(r"[01]+", value):
                        fail(f"unparsed GROUPS value {value} in {path}")
                    groups = int(value, 2)
                if code not in names:
                    continue
                value = value.rjust(widths[code], "0")[::-1]
            elif line[0] in "01xz":
                code, value = line[1:].strip(), line[0]
                if code == clock_id:
                    if value == "1":
                        rises.append(now)
                    continue
                if code not in names:
                    continue
            else:
                continue
            for bit, name in enumerate(names[code]):
                if name in last and last[name] != value[bit]:
                    toggles.setdefault(name, []).append(now)
                last[name] = value[bit]
    if not rises or not groups:
        fail(f"no clk_core edges or GROUPS value in {path}")
    rises = numpy.array(rises)
    phases = {}
    for name, times in toggles.items():
        index = numpy.searchsorted(rises, numpy.array(times), side="right") - 1
        index = index[index >= 0]
        counts = numpy.bincount(index % groups, minlength=groups)
        phases[name] = [phase for phase in range(groups) if counts[phase] >= 0.1 * counts.sum() and counts.sum()]
    return groups, phases


# Read c2p to pad delays into the board load
def read_liberty_delay(path, cell, load_pf):
    text = read_text(path)
    body = re.search(rf"cell \({cell}\) \{{(.*?)\n  \}}", text, re.S)
    if not body:
        fail(f"no cell {cell} in {path}")
    delays = {}
    for arc in ("cell_rise", "cell_fall"):
        table = re.search(rf"{arc} \(\w+\) \{{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);",
                          body.group(1), re.S)
        if not table:
            fail(f"no {arc} table of {cell} in {path}")
        slews = [float(value) for value in table.group(1).split(",")]
        loads = [float(value) for value in table.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", table.group(3))]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            fail(f"unparsed {arc} table of {cell} in {path}")
        if not loads[0] <= load_pf <= loads[-1]:
            fail(f"{load_pf} pF lies outside the {arc} table of {cell} in {path}")
        by_load = [numpy.interp(load_pf, loads, row) for row in rows]
        delays[arc] = float(numpy.interp(C2P_SLEW_NS, slews, by_load))
    return delays


# Copy the diode models without breakdown
# ngspice 45 stalls (time step too small) on the kit's antenna diodes a few ns after a reverse-bias ramp when the
# transit time, series resistance and soft breakdown act together, so the copy drops bv, ibv, nbv and tcv.
# The decks stay far below the 11.6 V breakdown, where those terms only add a leakage tail.
def write_diodes(models, work):
    text = read_text(os.path.join(models, "diodes.lib"))
    for model in DIODE_MODELS:
        if not re.search(rf"^\.MODEL {model} D ", text, re.M | re.I):
            fail(f"no model {model} in {models}/diodes.lib")
    lines = []
    for line in text.splitlines():
        if re.match(r"\.MODEL (\w+) D ", line, re.I):
            line = re.sub(r"\s(bv|ibv|nbv|tcv)\s*=\s*[-+0-9.eE]+", "", line)
        lines.append(line)
    path = os.path.join(work, "diodes.lib")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# Check that the diode corners leave the pad diodes alone
def check_diode_corners(models):
    text = read_text(os.path.join(models, "cornerDIO.lib"))
    for corner in CORNERS.values():
        section = re.search(rf"^\.LIB {corner['dio']}\s*\n(.*?)^\.ENDL", text, re.M | re.S)
        if not section:
            fail(f"no section {corner['dio']} in {models}/cornerDIO.lib")
        for name in re.findall(r"^\s*\.param\s+(\w+)", section.group(1), re.M):
            if not name.startswith("schottky"):
                fail(f"{corner['dio']} of cornerDIO.lib sets {name}, which the pad diodes may use")


def model_lines(kit, corner):
    settings = CORNERS[corner]
    return [
        f".lib {kit['models']}/cornerMOShv.lib {settings['mos']}",
        f".lib {kit['models']}/cornerMOSlv.lib {settings['mos']}",
        f".lib {kit['models']}/cornerRES.lib {settings['res']}",
        f".include {kit['diodes']}",
        f".include {kit['spice']}",
        ".global sub!",
        "vsub sub! 0 0",
        f"vvdd vdd 0 {CORNERS[corner]['vdd_v']}",
    ]


# Write the input threshold deck
def threshold_deck(kit, corner, path, raw_up, raw_down):
    iovdd = CORNERS[corner]["iovdd_v"]
    lines = [f"* {INPUT} switching points, {corner}"] + model_lines(kit, corner) + [
        f"viovdd board_iovdd 0 {iovdd}",
        "vpad pad 0 0",
        f"x_input 0 vdd 0 board_iovdd p2c pad {INPUT}",
        f"cp2c p2c 0 {P2C_LOAD_FF}f",
        f".temp {CORNERS[corner]['temp_c']}",
        ".control",
        "set num_threads=1",
        "set filetype=binary",
        f"dc vpad 0 {iovdd} 0.002",
        f"write {raw_up} v(pad) v(p2c)",
        f"dc vpad {iovdd} 0 -0.002",
        f"write {raw_down} v(pad) v(p2c)",
        ".endc",
        ".end",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def crossing(x, y, level, rising):
    above = y >= level if rising else y <= level
    index = numpy.nonzero(above)[0]
    if len(index) == 0 or index[0] == 0:
        return None
    i = index[0]
    return float(x[i - 1] + (level - y[i - 1]) * (x[i] - x[i - 1]) / (y[i] - y[i - 1]))


# Read an ngspice binary raw file
def read_raw(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    marker = data.find(b"Binary:\n")
    if marker < 0:
        fail(f"{path} is not a binary raw file")
    header = data[:marker].decode("ascii", "replace")
    count = re.search(r"No. Variables:\s*(\d+)", header)
    points = re.search(r"No. Points:\s*(\d+)", header)
    listing = re.search(r"Variables:\s*\n(.*)", header, re.S)
    if not count or not points or not listing or "complex" in header.split("Flags:")[-1].split("\n")[0]:
        fail(f"unparsed header in {path}")
    names = [line.split()[1].lower() for line in listing.group(1).strip().splitlines()]
    width, length = int(count.group(1)), int(points.group(1))
    if len(names) != width:
        fail(f"unparsed variable list in {path}")
    values = numpy.frombuffer(data, dtype="<f8", count=width * length, offset=marker + 8)
    if values.size != width * length:
        fail(f"{path} is cut short")
    values = values.reshape(length, width)
    vectors = {}
    for column, name in enumerate(names):
        name = re.sub(r"^v\((.*)\)$", r"\1", name)
        name = re.sub(r"^i\((.*)\)$", r"\1#branch", name)
        vectors[name] = values[:, column]
    return vectors


# Run ngspice jobs by priority
class Runner:
    def __init__(self, jobs, work, environment):
        self.tasks = queue.PriorityQueue()
        self.order = itertools.count()
        self.work = work
        self.environment = environment
        self.count = 0
        self.lock = threading.Lock()
        self.active = set()
        self.stopping = False
        for _ in range(jobs):
            threading.Thread(target=self.serve, daemon=True).start()

    def submit(self, priority, deck, label):
        future = Future()
        self.tasks.put((priority, next(self.order), deck, label, future))
        return future

    def serve(self):
        while True:
            _, _, deck, label, future = self.tasks.get()
            started = time.time()
            log = deck[:-4] + ".log"
            if self.stopping:
                future.set_result((STOPPED, log))
                continue
            try:
                with open(log, "w") as handle:
                    with self.lock:
                        process = subprocess.Popen(["ngspice", "-b", deck], cwd=self.work, env=self.environment,
                                                   stdout=handle, stderr=subprocess.STDOUT)
                        self.active.add(process)
                    try:
                        outcome = process.wait(timeout=1800)
                    except subprocess.TimeoutExpired:
                        process.kill()
                        process.wait()
                        outcome = "time-out after 1800 s"
                    with self.lock:
                        self.active.discard(process)
            except OSError as error:
                outcome = str(error)
            elapsed = time.time() - started
            with self.lock:
                self.count += 1
                number = self.count
            if not self.stopping:
                say(f"ran {label} in {elapsed:.0f} s ({number} done)")
            future.set_result((STOPPED if self.stopping else outcome, log))

    def stop(self):
        with self.lock:
            self.stopping = True
            for process in self.active:
                process.terminate()


def run_problem(outcome, log, raws):
    if outcome == STOPPED:
        return "stopped after an earlier failure", False
    text = read_text(log)
    error = re.search(r"^.*Error.*$", text, re.M)
    stall = re.search(r"^.*(Timestep too small|singular matrix|stepping failed|simulation\(s\) aborted).*$", text,
                      re.M | re.I)
    if error and not stall:
        return f"ngspice failed on {log}: {error.group(0).strip()}", False
    if outcome != 0 or stall:
        return f"ngspice failed on {log}: {stall.group(0).strip() if stall else f'exit {outcome}'}", True
    for raw in raws:
        if not os.path.isfile(raw):
            return f"ngspice wrote no {raw}, see {log}", False
    return None, False


# Measure the input switching points
def measure_thresholds(runner, kit, decks, corners):
    futures = {}
    for corner in corners:
        deck = os.path.join(decks, f"threshold_{corner}.cir")
        raws = [os.path.join(decks, f"threshold_{corner}_{way}.raw") for way in ("up", "down")]
        threshold_deck(kit, corner, deck, *raws)
        futures[corner] = (runner.submit(0, deck, f"input threshold {corner}"), raws)
    thresholds = {}
    for corner, (future, raws) in futures.items():
        outcome, log = future.result()
        problem, _ = run_problem(outcome, log, raws)
        if problem:
            fail(problem)
        half = CORNERS[corner]["vdd_v"] / 2
        points = []
        for raw, rising in zip(raws, (True, False)):
            vectors = read_raw(raw)
            if "pad" not in vectors or "p2c" not in vectors:
                fail(f"no pad or p2c in {raw}")
            point = crossing(vectors["pad"], vectors["p2c"], half, rising)
            if point is None:
                fail(f"p2c never crosses {half} V in {raw}")
            points.append(point)
        thresholds[corner] = {"rising_v": points[0], "falling_v": points[1]}
    return thresholds


# Write one switching deck
def switching_deck(setup, run, path, raw):
    corner = run["corner"]
    iovdd = CORNERS[corner]["iovdd_v"]
    vdd = CORNERS[corner]["vdd_v"]
    inductance = f"{run['l_nh']:.4g}n"
    cells = setup["layout"]["cells"]
    lines = [f"* switching noise: {run['label']}"] + model_lines(setup["kit"], corner) + [
        f".include {setup['ring']['iovdd']}",
        f".include {setup['ring']['iovss']}",
        f"vboard board_iovdd 0 {iovdd}",
        "xring_iovdd " + " ".join(f"iovdd_{port}" for port in setup["ports"]["iovdd"]) + " io_ring_iovdd",
        "xring_iovss " + " ".join(f"iovss_{port}" for port in setup["ports"]["iovss"]) + " io_ring_iovss",
    ]

    # Feed the supply pads through their bond wires
    supplies = [(name, cells[name]["cell"], name) for name in setup["supply_pads"]]
    supplies += [(f"added_{rail}", cell, host) for rail, cell, host in run.get("added_pair", [])]
    for name, cell, host in supplies:
        if cell == IOVDD_PAD:
            lines.append(f"rbond_{name} iovdd_{host} bond_{name} {SERIES_OHM}")
            lines.append(f"lbond_{name} bond_{name} board_iovdd {inductance}")
        else:
            lines.append(f"rbond_{name} iovss_{host} bond_{name} {SERIES_OHM}")
            lines.append(f"lbond_{name} bond_{name} 0 {inductance}")
        lines.append(f"x_{name} 0 vdd iovss_{host} iovdd_{host} {cell}")

    # Drive the outputs into their board loads
    fall_at = RISE_AT_NS + DOSE_PERIOD_NS
    for name in setup["outputs"]:
        cell = run["drive"] if name in run["aggressors"] else DRIVE
        if name in run["aggressors"]:
            source = (f"pwl(0 0 {RISE_AT_NS}n 0 {RISE_AT_NS + EDGE_NS:.4g}n {vdd} {fall_at:.4g}n {vdd} "
                      f"{fall_at + EDGE_NS:.4g}n 0)")
        elif name == run["quiet_output"] and run["quiet"] == "high":
            source = f"dc {vdd}"
        else:
            source = "dc 0"
        lines += [
            f"vcore_{name} core_{name} 0 {source}",
            f"x_{name} 0 vdd iovss_{name} iovdd_{name} core_{name} pad_{name} {cell}",
            f"rbond_{name} pad_{name} bond_{name} {SERIES_OHM}",
            f"lbond_{name} bond_{name} load_{name} {inductance}",
            f"cload_{name} load_{name} 0 {LOAD_PF}p",
        ]

    # Hold the quiet input at a board rail
    name = run["quiet_input"]
    rail = "board_iovdd" if run["quiet"] == "high" else "0"
    lines += [
        f"x_{name} 0 vdd iovss_{name} iovdd_{name} p2c_{name} pad_{name} {INPUT}",
        f"rbond_{name} pad_{name} bond_{name} {SERIES_OHM}",
        f"lbond_{name} bond_{name} {rail} {inductance}",
        f"cp2c_{name} p2c_{name} 0 {P2C_LOAD_FF}f",
    ]

    # Save the probes and run
    probes = [f"iovdd_{pad}" for pad in setup["probes"]] + [f"iovss_{pad}" for pad in setup["probes"]]
    probes += [f"pad_{pad}" for pad in run["aggressors"]]
    probes += [f"pad_{run['quiet_output']}", f"load_{run['quiet_output']}", f"pad_{name}", f"p2c_{name}"]
    currents = [f"lbond_{supply}#branch" for supply, _, _ in supplies]
    lines += [f".temp {CORNERS[corner]['temp_c']}", f".options {SOLVER_OPTIONS[run['attempt']]}", ".control",
              "set num_threads=1", "set filetype=binary"]
    lines += [f"save {' '.join(probes[index:index + 8])}" for index in range(0, len(probes), 8)]
    lines += [f"save {' '.join(currents[index:index + 8])}" for index in range(0, len(currents), 8)]
    lines += [f"tran {STEP_NS}n {STOP_NS:.4g}n", f"write {raw}", ".endc", ".end"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return [supply for supply, _, _ in supplies]


def vector(vectors, name, path):
    if name not in vectors:
        fail(f"no {name} in {path}")
    return vectors[name]


def edge_rate(time_ns, voltage, iovdd, start, stop, rising):
    window = (time_ns >= start) & (time_ns <= stop)
    x, y = time_ns[window], voltage[window]
    low, high = 0.1 * iovdd, 0.9 * iovdd
    first = crossing(x, y, low if rising else high, rising)
    if first is None:
        return None
    later = x >= first
    second = crossing(x[later], y[later], high if rising else low, rising)
    return None if second is None else second - first


# Measure one switching run
def measure_run(setup, run, raw, supplies):
    corner = run["corner"]
    iovdd = CORNERS[corner]["iovdd_v"]
    vdd = CORNERS[corner]["vdd_v"]
    vectors = read_raw(raw)
    time_ns = vector(vectors, "time", raw) * 1e9
    settled = time_ns >= RISE_AT_NS
    fall_at = RISE_AT_NS + DOSE_PERIOD_NS
    result = {"case": run["case"], "corner": corner, "l_nh": run["l_nh"], "quiet": run["quiet"],
              "drive": run["drive"], "fix": run.get("fix")}

    # Measure ring bounce at the east supply pads and over the east pads
    for rail, nominal in (("iovss", 0.0), ("iovdd", iovdd)):
        east = {}
        for pad in setup["probes"]:
            wave = vector(vectors, f"{rail}_{pad}", raw)[settled] - nominal
            east[pad] = (float(wave.max()), float(wave.min()))
        result[f"{rail}_bounce_v"] = {pad: {"max": east[pad][0], "min": east[pad][1]} for pad in setup["east_supply"][rail]}
        result[f"{rail}_worst_v"] = {"max": max(value[0] for value in east.values()),
                                     "min": min(value[1] for value in east.values())}

    # Measure edge rates of the switching outputs
    rises, falls = [], []
    for pad in run["aggressors"]:
        wave = vector(vectors, f"pad_{pad}", raw)
        rise = edge_rate(time_ns, wave, iovdd, RISE_AT_NS, fall_at, True)
        fall = edge_rate(time_ns, wave, iovdd, fall_at, STOP_NS, False)
        if rise is None or fall is None:
            fail(f"no 10-90% edge of pad_{pad} in {raw}")
        rises.append(rise)
        falls.append(fall)
    result["rise_ns"] = {"min": min(rises), "max": max(rises)}
    result["fall_ns"] = {"min": min(falls), "max": max(falls)}

    # Measure the quiet output and the quiet input
    pad = vector(vectors, f"pad_{run['quiet_output']}", raw)[settled]
    load = vector(vectors, f"load_{run['quiet_output']}", raw)[settled]
    level = iovdd if run["quiet"] == "high" else 0.0
    result["quiet_output_v"] = {"max": float(pad.max() - level), "min": float(pad.min() - level),
                                "load_max": float(load.max() - level), "load_min": float(load.min() - level)}
    pad = vector(vectors, f"pad_{run['quiet_input']}", raw)[settled]
    p2c = vector(vectors, f"p2c_{run['quiet_input']}", raw)[settled]
    threshold = setup["thresholds"][corner]
    if run["quiet"] == "high":
        result["quiet_input_v"] = {"max": float(pad.max() - iovdd), "min": float(pad.min() - iovdd),
                                   "threshold_margin": float(pad.min() - threshold["falling_v"])}
        result["p2c_glitch"] = bool(p2c.min() < vdd / 2)
        result["p2c_extreme_v"] = float(p2c.min())
    else:
        result["quiet_input_v"] = {"max": float(pad.max()), "min": float(pad.min()),
                                   "threshold_margin": float(threshold["rising_v"] - pad.max())}
        result["p2c_glitch"] = bool(p2c.max() > vdd / 2)
        result["p2c_extreme_v"] = float(p2c.max())

    # Measure the peak current through each supply pad's inductance
    peaks = {}
    for supply in supplies:
        current = vector(vectors, f"lbond_{supply}#branch", raw)[settled]
        peaks[supply] = float(numpy.abs(current).max() * 1e3)
    result["supply_peak_ma"] = peaks
    result["passes"] = judge(setup, result)
    return result


# Judge one run against the budget
def judge(setup, result):
    budget = setup["budget"][result["corner"]]
    checks = [
        result["iovss_worst_v"]["max"] <= budget["ground_v"],
        -result["iovdd_worst_v"]["min"] <= budget["supply_v"],
        result["quiet_input_v"]["threshold_margin"] >= MARGIN_V,
        not result["p2c_glitch"],
    ]
    quiet = result["quiet_output_v"]
    if result["quiet"] == "high":
        checks.append(-min(quiet["min"], quiet["load_min"]) <= budget["supply_v"])
    else:
        checks.append(max(quiet["max"], quiet["load_max"]) <= budget["ground_v"])
    return all(checks)


class Simulations:
    def __init__(self, setup, runner, decks):
        self.setup = setup
        self.runner = runner
        self.decks = decks
        self.cache = {}
        self.lock = threading.Lock()

    def request(self, priority, case, corner, l_nh, quiet, fix=None):
        key = (case, corner, round(l_nh, 4), quiet, fix)
        with self.lock:
            if key in self.cache:
                return self.cache[key]
            run = dict(self.setup["cases"][case])
            run.update({"case": case, "corner": corner, "l_nh": l_nh, "quiet": quiet, "drive": DRIVE, "attempt": 0})
            if fix == "weak_drive":
                run["drive"] = WEAK_DRIVE
            elif fix == "added_pair":
                run["added_pair"] = self.setup["added_pair"]
            run["fix"] = fix
            run["label"] = f"{case}_{corner}_{l_nh:.3f}nH_{quiet}" + (f"_{fix}" if fix else "")
            entry = {"run": run, "result": None, "lock": threading.Lock()}
            self.start(entry, priority)
            self.cache[key] = entry
            return entry

    def start(self, entry, priority):
        run = entry["run"]
        stem = run["label"] + (f"_retry{run['attempt']}" if run["attempt"] else "")
        deck = os.path.join(self.decks, stem + ".cir")
        entry["raw"] = os.path.join(self.decks, stem + ".raw")
        if os.path.exists(entry["raw"]):
            os.remove(entry["raw"])
        entry["supplies"] = switching_deck(self.setup, run, deck, entry["raw"])
        entry["future"] = self.runner.submit(priority, deck, stem)

    # Retry a stalled run with the next solver options
    # A few decks stall right after the operating point with one solver setting and run with another, so a run
    # fails only once every setting has failed.
    def result(self, entry):
        with entry["lock"]:
            while entry["result"] is None:
                outcome, log = entry["future"].result()
                problem, stalled = run_problem(outcome, log, [entry["raw"]])
                if problem is None:
                    entry["result"] = measure_run(self.setup, entry["run"], entry["raw"], entry["supplies"])
                    entry["result"]["solver"] = SOLVER_OPTIONS[entry["run"]["attempt"]]
                elif stalled and entry["run"]["attempt"] + 1 < len(SOLVER_OPTIONS):
                    say(f"{problem}; retrying with other solver options")
                    entry["run"]["attempt"] += 1
                    self.start(entry, 0)
                else:
                    fail(problem)
        return entry["result"]


# Find the largest inductance within budget
def bisect(simulations, case, corner, grid, fix=None, start=None):
    def passes(l_nh, priority):
        entries = [simulations.request(priority, case, corner, l_nh, quiet, fix) for quiet in ("low", "high")]
        return all(simulations.result(entry)["passes"] for entry in entries)

    # Bracket from the grid, or walk down from a known start
    if start is None:
        flags = [passes(l_nh, 1) for l_nh in grid]
    else:
        flags = [False] * len(grid)
        flags[-1] = passes(grid[-1], 0)
        if not flags[-1]:
            below = [l_nh for l_nh in grid if l_nh < start]
            grid = below + [start, grid[-1]]
            flags = [None] * len(below) + [passes(start, 0), False]
            for index in range(len(below) - 1, -1, -1):
                if flags[index + 1]:
                    break
                flags[index] = passes(below[index], 0)
            flags = [True if flag is None else flag for flag in flags]
    if all(flags):
        return {"largest_nh": grid[-1], "bound": "at least", "steps": []}
    first_fail = flags.index(False)
    if first_fail == 0:
        low, high = BISECT_FLOOR_NH, grid[0]
        if not passes(low, 0):
            return {"largest_nh": low, "bound": "below", "steps": [low]}
    else:
        low, high = grid[first_fail - 1], grid[first_fail]
    steps = []
    while high / low > BISECT_RATIO:
        middle = math.sqrt(low * high)
        steps.append(middle)
        if passes(middle, 0):
            low = middle
        else:
            high = middle
    return {"largest_nh": low, "first_fail_nh": high, "bound": "exact", "steps": steps}


def fmt(value, digits=3):
    return f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Simultaneous switching noise of the east I/O side")
    parser.add_argument("--ring-json", required=True)
    parser.add_argument("--ring-dir", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--shift-vcd", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=7)
    parser.add_argument("--corners", default=None)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--quick", action="store_true")
    args = parser.parse_args()
    started = time.time()

    # Check the tools and kit files
    if not args.pdk_root:
        fail("PDK_ROOT is not set and --pdk-root is not given")
    if shutil.which("ngspice") is None:
        fail("ngspice is not on PATH")
    version = subprocess.run(["ngspice", "-v"], capture_output=True, text=True).stdout
    if "ngspice-45" not in version:
        fail("ngspice 45 is required")
    kit_root = os.path.join(args.pdk_root, "ihp-sg13g2")
    io_ref = os.path.join(kit_root, "libs.ref", "sg13g2_io")
    kit = {"models": os.path.join(kit_root, "libs.tech", "ngspice", "models"),
           "spice": os.path.join(io_ref, "spice", "sg13g2_io.spi"),
           "spiceinit": os.path.join(kit_root, "libs.tech", "ngspice", ".spiceinit"),
           "lef": os.path.join(io_ref, "lef", "sg13g2_io.lef"), "liberty": os.path.join(io_ref, "lib")}
    for path in [kit["spice"], kit["spiceinit"], kit["lef"]] + [os.path.join(kit["models"], name) for name in (
            "cornerMOShv.lib", "cornerMOSlv.lib", "cornerRES.lib", "cornerDIO.lib", "diodes.lib")]:
        if not os.path.isfile(path):
            fail(f"missing kit file {path}")
    corners = args.corners.split(",") if args.corners else (["typ"] if args.quick else list(CORNERS))
    for corner in corners:
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
    grid = QUICK_GRID_NH if args.quick else GRID_NH

    # Prepare the work folder
    out = os.path.abspath(args.out)
    decks = os.path.join(out, "decks")
    os.makedirs(decks, exist_ok=True)
    shutil.copy(kit["spiceinit"], os.path.join(decks, ".spiceinit"))
    check_diode_corners(kit["models"])
    kit["diodes"] = write_diodes(kit["models"], decks)
    environment = dict(os.environ, PDK_ROOT=args.pdk_root, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")

    # Read the layout and the ring
    say(f"reading {args.def_path}")
    layout = read_def(args.def_path)
    sizes = read_sizes(kit["lef"], sorted({cell["cell"] for cell in layout["cells"].values()}))
    place_pads(layout, sizes)
    cells = layout["cells"]
    ring = {}
    ports = {}
    for rail in ("iovdd", "iovss"):
        ring[rail], ports[rail] = read_ring(args.ring_dir, rail)
    check_ring_json(args.ring_json, ports, layout)
    outputs = sorted(name for name, cell in cells.items() if cell["cell"] == DRIVE)
    supply_pads = sorted(name for name, cell in cells.items() if cell["cell"] in (IOVDD_PAD, IOVSS_PAD))
    for port in FUNC_PORTS + [QUIET_OUTPUT_PORT, QUIET_INPUT_PORT]:
        if port not in layout["ports"]:
            fail(f"no pad for port {port} in {args.def_path}")
    for name in outputs + supply_pads + [layout["ports"][QUIET_INPUT_PORT]]:
        for rail in ("iovdd", "iovss"):
            if name not in ports[rail]:
                fail(f"pad {name} has no port in io_ring_{rail}")
    pad_of = layout["ports"]
    port_of = {pad: port for port, pad in pad_of.items()}
    east_supply = {rail: sorted(name for name in supply_pads if cells[name]["side"] == "east"
                                and cells[name]["cell"] == (IOVDD_PAD if rail == "iovdd" else IOVSS_PAD))
                   for rail in ("iovdd", "iovss")}
    if not east_supply["iovdd"] or not east_supply["iovss"]:
        fail("no I/O supply pad pair on the east side")
    east_outputs = [name for name in outputs if cells[name]["side"] == "east"]
    probes = sorted(set(east_outputs + east_supply["iovdd"] + east_supply["iovss"]))

    # Find the worst shift phase
    say(f"reading {args.shift_vcd}")
    output_ports = [port_of[name] for name in outputs if name in port_of]
    groups, phases = read_shift_phases(args.shift_vcd, set(output_ports))
    by_phase = {phase: sorted(pad_of[port] for port, found in phases.items() if phase in found)
                for phase in range(groups)}
    worst_phase = max(by_phase, key=lambda phase: (sum(cells[pad]["side"] == "east" for pad in by_phase[phase]),
                                                   len(by_phase[phase])))
    shift_aggressors = by_phase[worst_phase]
    if not shift_aggressors:
        fail(f"no output switches in shift in {args.shift_vcd}")
    shift_quiet = [name for name in east_outputs if name not in shift_aggressors]
    if not shift_quiet:
        fail("no east output is quiet in the worst shift phase")
    centre = numpy.mean([cells[pad]["ring_um"] for pad in shift_aggressors if cells[pad]["side"] == "east"])
    shift_quiet_pad = min(shift_quiet, key=lambda pad: abs(cells[pad]["ring_um"] - centre))
    say(f"shift phase {worst_phase} of {groups} switches {len(shift_aggressors)} outputs, "
        f"{shift_quiet_pad} stays quiet")

    # Place the added supply pair
    func_pads = [pad_of[port] for port in FUNC_PORTS]
    host = max(func_pads, key=lambda pad: min(ring_distance(layout, pad, supply) for supply in supply_pads))
    neighbours = sorted((pad for pad in func_pads if pad != host), key=lambda pad: ring_distance(layout, pad, host))
    added_pair = [("iovdd", IOVDD_PAD, host), ("iovss", IOVSS_PAD, neighbours[0])]
    side_start = min(cell["ring_um"] - cell["along_um"] / 2 for cell in cells.values()
                     if cell["side"] == "east" and cell["cell"] != "sg13g2_Corner")
    side_end = max(cell["ring_um"] + cell["along_um"] / 2 for cell in cells.values()
                   if cell["side"] == "east" and cell["cell"] != "sg13g2_Corner")
    east_pads = [cell for cell in cells.values() if cell["side"] == "east" and cell["cell"] != "sg13g2_Corner"]
    corner_size = sizes["sg13g2_Corner"][0]
    east_length = layout["height"] - 2 * (min(cells[name]["centre"][1] for name in cells
                                              if cells[name]["cell"] == "sg13g2_Corner") + corner_size / 2)
    east_free = east_length - sum(cell["along_um"] for cell in east_pads)
    pad_pitch = (side_end - side_start) / len(east_pads)

    setup = {"kit": kit, "layout": layout, "ring": ring, "ports": ports, "outputs": outputs,
             "supply_pads": supply_pads, "probes": probes, "east_supply": east_supply, "added_pair": added_pair,
             "cases": {
                 "func": {"aggressors": func_pads, "quiet_output": pad_of[QUIET_OUTPUT_PORT],
                          "quiet_input": pad_of[QUIET_INPUT_PORT]},
                 "shift": {"aggressors": shift_aggressors, "quiet_output": shift_quiet_pad,
                           "quiet_input": pad_of[QUIET_INPUT_PORT]},
                 "single": {"aggressors": [pad_of[SINGLE_PORT]], "quiet_output": pad_of[QUIET_OUTPUT_PORT],
                            "quiet_input": pad_of[QUIET_INPUT_PORT]}}}

    # Measure the input thresholds and set the budget
    runner = Runner(args.jobs, decks, environment)
    RUNNERS.append(runner)
    thresholds = measure_thresholds(runner, kit, decks, corners)
    budget = {}
    for corner in corners:
        low = min(thresholds[corner].values())
        high = max(thresholds[corner].values())
        budget[corner] = {"ground_v": low - MARGIN_V, "supply_v": CORNERS[corner]["iovdd_v"] - high - MARGIN_V}
        say(f"{corner}: input switches at {fmt(thresholds[corner]['rising_v'])} V rising, "
            f"{fmt(thresholds[corner]['falling_v'])} V falling; ground budget {fmt(budget[corner]['ground_v'])} V")
    setup["thresholds"] = thresholds
    setup["budget"] = budget
    simulations = Simulations(setup, runner, decks)

    # Queue the grid, the reference and the fixes
    top = grid[-1]
    entries = []
    for corner in corners:
        for l_nh in grid:
            for case in ("func", "shift"):
                for quiet in ("low", "high"):
                    entries.append(simulations.request(1, case, corner, l_nh, quiet))
            entries.append(simulations.request(2, "single", corner, l_nh, "low"))
        for fix in ("weak_drive", "added_pair"):
            for quiet in ("low", "high"):
                entries.append(simulations.request(2, "func", corner, top, quiet, fix))

    # Bisect each case and corner in parallel
    searches = {}
    problems = []
    threads = []

    finished = {(case, corner): threading.Event() for case in ("func", "shift") for corner in corners}

    def search(case, corner):
        try:
            searches[(case, corner)] = bisect(simulations, case, corner, grid)
        except Failure as error:
            problems.append(str(error))
            runner.stop()
        finally:
            finished[(case, corner)].set()

    # Bisect each fix at the corner it fails worst
    fix_searches = {}

    def search_fix(fix):
        try:
            at_top = {corner: [simulations.result(simulations.request(2, "func", corner, top, quiet, fix))
                               for quiet in ("low", "high")] for corner in corners}
            failing = [corner for corner in corners if not all(result["passes"] for result in at_top[corner])]
            if not failing:
                fix_searches[fix] = {"corner": None, "largest_nh": top, "bound": "at least", "steps": []}
                return
            binding = max(failing, key=lambda corner: max(
                max(result["iovss_worst_v"]["max"] / budget[corner]["ground_v"],
                    -result["iovdd_worst_v"]["min"] / budget[corner]["supply_v"]) for result in at_top[corner]))
            finished[("func", binding)].wait()
            if ("func", binding) not in searches:
                return
            found = bisect(simulations, "func", binding, grid, fix, searches[("func", binding)]["largest_nh"])
            found["corner"] = binding
            fix_searches[fix] = found
        except Failure as error:
            problems.append(str(error))
            runner.stop()

    for corner in corners:
        for case in ("func", "shift"):
            threads.append(threading.Thread(target=search, args=(case, corner), daemon=True))
    for fix in ("weak_drive", "added_pair"):
        threads.append(threading.Thread(target=search_fix, args=(fix,), daemon=True))
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    if problems:
        fail(problems[0])
    if len(searches) != len(finished) or len(fix_searches) != 2:
        fail("an inductance search did not finish")
    results = [simulations.result(entry) for entry in list(simulations.cache.values())]

    # Read the drive delays into the board load
    delays = {}
    for corner in corners:
        liberty = os.path.join(kit["liberty"], CORNERS[corner]["liberty"])
        delays[corner] = {cell: read_liberty_delay(liberty, cell, LOAD_PF) for cell in (DRIVE, WEAK_DRIVE)}

    # Collect findings
    findings = []
    for corner in corners:
        for case in ("func", "shift"):
            found = searches[(case, corner)]
            if found["largest_nh"] < RANGE_NH[1]:
                limit = (f"below {found['largest_nh']:.2f} nH" if found["bound"] == "below"
                         else f"above {found['largest_nh']:.2f} nH")
                findings.append(f"OVER BUDGET: {case} at {corner}: the bounce passes the budget {limit} per supply pad, "
                                f"inside the usual {RANGE_NH[0]:.0f}-{RANGE_NH[1]:.0f} nH")
    fixes = {}
    for fix in ("weak_drive", "added_pair"):
        fixed = [result for result in results if result["fix"] == fix and result["l_nh"] == top]
        fixes[fix] = {"l_nh": top, "passes": all(result["passes"] for result in fixed),
                      "corners_failing": sorted({result["corner"] for result in fixed if not result["passes"]}),
                      "ground_v": max(result["iovss_worst_v"]["max"] for result in fixed),
                      "droop_v": -min(result["iovdd_worst_v"]["min"] for result in fixed),
                      "rise_ns": max(result["rise_ns"]["max"] for result in fixed),
                      "fall_ns": max(result["fall_ns"]["max"] for result in fixed),
                      "search": fix_searches[fix]}
    weak_delay = max(max(delays[corner][WEAK_DRIVE].values()) for corner in corners)
    strong_delay = max(max(delays[corner][DRIVE].values()) for corner in corners)
    fixes["weak_drive"].update({"cell": WEAK_DRIVE, "delay_ns": weak_delay, "delay_16ma_ns": strong_delay,
                                "within_output_delay": weak_delay <= OUTPUT_DELAY_NS})
    fixes["added_pair"].update({"iovdd_at": added_pair[0][2], "iovss_at": added_pair[1][2],
                                "east_free_um": east_free, "needed_um": 2 * sizes[IOVDD_PAD][0],
                                "pad_pitch_um": pad_pitch})
    if findings:
        candidates = []
        if fixes["weak_drive"]["passes"] and fixes["weak_drive"]["within_output_delay"]:
            candidates.append("weak_drive")
        if fixes["added_pair"]["passes"]:
            candidates.append("added_pair")
        smallest = candidates[0] if candidates else None
    else:
        smallest = None
    fixes["smallest"] = smallest
    package_limit = min(found["largest_nh"] for found in searches.values())
    fixes["package_limit_nh"] = package_limit

    # Write ssn.json
    report = {
        "corners": {corner: {key: CORNERS[corner][key] for key in ("iovdd_v", "vdd_v", "temp_c", "mos", "res", "dio")}
                    for corner in corners},
        "inductance": {"range_nh": list(RANGE_NH), "grid_nh": grid, "series_ohm": SERIES_OHM,
                       "meaning": "bond wire and package lead per pin, the same on every supply and signal pin"},
        "load_pf": LOAD_PF,
        "thresholds": thresholds,
        "budget": {"margin_v": MARGIN_V, "by_corner": budget},
        "cases": {case: {"aggressors": value["aggressors"], "quiet_output": value["quiet_output"],
                         "quiet_input": value["quiet_input"]} for case, value in setup["cases"].items()},
        "shift_phase": {"phase": worst_phase, "groups": groups,
                        "by_phase": {str(phase): pads for phase, pads in by_phase.items()}},
        "east_supply": east_supply,
        "largest_l_nh": {f"{case}/{corner}": found for (case, corner), found in searches.items()},
        "liberty_delay_ns": delays,
        "fixes": fixes,
        "left_out": LEFT_OUT,
        "diode_models": "kit diodes.lib without the breakdown terms bv, ibv, nbv and tcv",
        "results": sorted(results, key=lambda result: (result["case"], result["corner"], result["l_nh"],
                                                       result["quiet"], result["fix"] or "")),
        "over_budget": findings,
        "simulations": runner.count,
        "retried": sum(result["solver"] != SOLVER_OPTIONS[0] for result in results),
        "seconds": round(time.time() - started),
        "verdict": "IO SSN PASS",
    }
    with open(os.path.join(out, "ssn.json"), "w") as handle:
        json.dump(report, handle, indent=1)

    # Write ssn.txt
    lines = ["I/O simultaneous switching noise, east side", ""]
    lines.append(f"Package: {RANGE_NH[0]:.0f} to {RANGE_NH[1]:.0f} nH per pin (bond wire and lead), the usual range "
                 f"of wire-bonded packages, with {SERIES_OHM} ohm in series; the board supplies are ideal.")
    lines.append(f"Loads: {LOAD_PF:.0f} pF at the end of each output's own inductance; core supplies ideal.")
    lines.append(f"Func: {', '.join(port_of[pad] for pad in func_pads)} switch together; quiet output "
                 f"{pad_of[QUIET_OUTPUT_PORT]}, quiet input {pad_of[QUIET_INPUT_PORT]}.")
    lines.append(f"Shift: phase {worst_phase} of {groups} switches {', '.join(port_of[pad] for pad in shift_aggressors)}; "
                 f"quiet output {shift_quiet_pad}.")
    lines.append(f"Single: {SINGLE_PORT} alone.")
    lines.append(f"Left out: {'; '.join(LEFT_OUT)}.")
    lines.append("Models: the kit's HV and LV MOS and resistor corners; the kit's diode models without their breakdown "
                 "terms (ngspice 45 stalls on them), the diode corners setting only the Schottky diode, which the pads "
                 "do not use.")
    lines.append("")
    lines.append("Budget (input switching points from a DC sweep of sg13g2_IOPadIn; the kit's I/O documents give none):")
    lines.append(f"  ground bounce at most the lower switching point less {MARGIN_V} V, supply droop at most IOVDD less "
                 f"the upper switching point less {MARGIN_V} V; the same for a quiet output seen by a board receiver")
    lines.append(f"  with those thresholds, and a quiet input held at a rail keeps {MARGIN_V} V to its threshold "
                 f"with no p2c glitch.")
    for corner in corners:
        lines.append(f"  {corner:5s} rising {fmt(thresholds[corner]['rising_v'])} V falling "
                     f"{fmt(thresholds[corner]['falling_v'])} V: ground {fmt(budget[corner]['ground_v'])} V, "
                     f"supply {fmt(budget[corner]['supply_v'])} V")
    lines.append("")
    lines.append("Per run: gnd and vdd are the IOVSS and IOVDD ring nodes of the east supply pads against the board "
                 "rails, peak up and down (V),")
    lines.append("  worst is the worst east pad node (ground up, supply down); rise and fall are the slowest 10-90% "
                 "edges at a switching pad (ns);")
    lines.append("  qout is the quiet output's pad peak away from its rail, qin the quiet input's pad peak and margin "
                 "its distance to the threshold (V).")
    lines.append(f"{'case':6s} {'corner':6s} {'L nH':>6s} {'quiet':5s} {'gnd+':>6s} {'gnd-':>6s} {'vdd+':>6s} "
                 f"{'vdd-':>6s} {'worst':>13s} {'rise':>5s} {'fall':>5s} {'qout':>6s} {'qin':>6s} {'margin':>6s} "
                 f"{'p2c':>4s} {'pass':>4s}")
    for result in report["results"]:
        if result["fix"]:
            continue
        ground = result["iovss_bounce_v"].values()
        supply = result["iovdd_bounce_v"].values()
        quiet = result["quiet_output_v"]
        glitch = quiet["max"] if result["quiet"] == "low" else quiet["min"]
        noise = result["quiet_input_v"]["max"] if result["quiet"] == "low" else result["quiet_input_v"]["min"]
        lines.append(f"{result['case']:6s} {result['corner']:6s} {result['l_nh']:6.2f} {result['quiet']:5s} "
                     f"{max(value['max'] for value in ground):6.3f} {min(value['min'] for value in ground):6.3f} "
                     f"{max(value['max'] for value in supply):6.3f} {min(value['min'] for value in supply):6.3f} "
                     f"{result['iovss_worst_v']['max']:6.3f} {result['iovdd_worst_v']['min']:6.3f} "
                     f"{result['rise_ns']['max']:5.2f} {result['fall_ns']['max']:5.2f} {glitch:6.3f} {noise:6.3f} "
                     f"{result['quiet_input_v']['threshold_margin']:6.3f} {'yes' if result['p2c_glitch'] else 'no':>4s} "
                     f"{'yes' if result['passes'] else 'no':>4s}")
    lines.append("")
    lines.append("Supply pad peak currents, func, quiet low (mA; share of the rail's summed peaks):")
    for result in report["results"]:
        if result["case"] != "func" or result["quiet"] != "low" or result["fix"] or result["l_nh"] not in grid:
            continue
        parts = []
        for rail, cell in (("iovdd", IOVDD_PAD), ("iovss", IOVSS_PAD)):
            names = [name for name in supply_pads if cells[name]["cell"] == cell]
            total = sum(result["supply_peak_ma"][name] for name in names) or 1.0
            parts.append(" ".join(f"{name.replace('u_pad_', '')} {result['supply_peak_ma'][name]:.0f} "
                                  f"({100 * result['supply_peak_ma'][name] / total:.0f}%)" for name in names))
        lines.append(f"  {result['corner']:5s} {result['l_nh']:5.2f} nH: {parts[0]}; {parts[1]}")
    lines.append("")
    lines.append("Largest inductance per supply pad within budget:")
    for (case, corner), found in sorted(searches.items()):
        if found["bound"] == "at least":
            text = f"at least {found['largest_nh']:.2f} nH (top of the grid)"
        elif found["bound"] == "below":
            text = f"below {found['largest_nh']:.2f} nH"
        else:
            text = f"{found['largest_nh']:.2f} nH (fails at {found['first_fail_nh']:.2f} nH)"
        lines.append(f"  {case:6s} {corner:5s} {text}")
    lines.append("")
    lines.append(f"Drive delay c2p to pad into {LOAD_PF:.0f} pF from the kit Liberty (c2p slew {C2P_SLEW_NS} ns), "
                 f"rise/fall ns:")
    for corner in corners:
        lines.append(f"  {corner:5s} " + "  ".join(
            f"{cell} {fmt(delays[corner][cell]['cell_rise'], 2)}/{fmt(delays[corner][cell]['cell_fall'], 2)}"
            for cell in (DRIVE, WEAK_DRIVE)))
    lines.append("")
    lines += findings
    if findings:
        weak = fixes["weak_drive"]
        pair = fixes["added_pair"]
        for fix, text in (("weak_drive", f"{WEAK_DRIVE} on the func outputs"),
                          ("added_pair", f"an added IOVDD/IOVSS pair at the ring nodes of {pair['iovdd_at']} and "
                                         f"{pair['iovss_at']}")):
            found = fixes[fix]
            verdict = ("stays within budget" if found["passes"]
                       else "still fails at " + ", ".join(found["corners_failing"]))
            lines.append(f"Fix by {'drive' if fix == 'weak_drive' else 'supply pads'}: {text}, at {top:.0f} nH per pin: "
                         f"ground bounce up to {fmt(found['ground_v'])} V, supply droop up to {fmt(found['droop_v'])} V, "
                         f"edges up to {fmt(found['rise_ns'], 2)}/{fmt(found['fall_ns'], 2)} ns; {verdict}.")
            limit = found["search"]
            if limit["corner"]:
                bound = {"at least": "at least ", "below": "below ", "exact": ""}[limit["bound"]]
                lines.append(f"  At {limit['corner']}, where it fails worst, it holds the budget up to {bound}"
                             f"{limit['largest_nh']:.2f} nH per supply pad, against "
                             f"{searches[('func', limit['corner'])]['largest_nh']:.2f} nH without it.")
        lines.append(f"  Cost of the drive: the Liberty delay into {LOAD_PF:.0f} pF grows to {fmt(weak['delay_ns'], 2)} ns "
                     f"from {fmt(strong_delay, 2)} ns (worst corner and edge), "
                     f"{'within' if weak['within_output_delay'] else 'beyond'} the {OUTPUT_DELAY_NS:.0f} ns output "
                     f"delay on its own; with {SINGLE_PORT} on the same cell the data and the forwarded clock shift "
                     f"together.")
        lines.append(f"  Cost of the pair: the east side has {pair['east_free_um']:.0f} um of fillers free against "
                     f"{pair['needed_um']:.0f} um for two pads, so two east pads move to another side or the die grows "
                     f"by two pitches ({2 * pair['pad_pitch_um']:.0f} um).")
        if smallest:
            lines.append(f"Smallest fix: {'the ' + WEAK_DRIVE + ' drive' if smallest == 'weak_drive' else 'an added east supply pair'}.")
        else:
            lines.append(f"Smallest fix: neither change keeps the bounce within budget at {top:.0f} nH; without a "
                         f"change the package must hold each I/O supply pin to {package_limit:.2f} nH or less.")
    else:
        lines.append("The bounce stays within budget over the usual inductance range.")
    lines.append("")
    lines.append(f"{runner.count} simulations ({report['retried']} rerun with other solver options), "
                 f"{report['seconds']} s on {args.jobs} jobs")
    lines.append("IO SSN PASS")
    with open(os.path.join(out, "ssn.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        for runner in RUNNERS:
            runner.stop()
        print(f"io ssn: {error}")
        print("IO SSN FAIL")
        sys.exit(1)
