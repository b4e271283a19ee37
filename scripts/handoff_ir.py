#!/usr/bin/env python3
# Hand-off IR-drop reports and maps

import argparse
import csv
import json
import os
import re
import subprocess
import sys

import numpy

RAILS = ["VDD", "VSS"]
LIMIT_PCT = 2.0
LIMIT_SCALE = 1.25
PIXEL_UM = 8.0
ZOOM = 3
REGION_UM = 25.0
PHYSICAL_ONLY = re.compile(r"^(FILLER_|ANTENNA_|TAP_|IO_BOND_|IO_FILL|IO_CORNER)")
MODULE = re.compile(r"(u_core/u_[^/]+)/")
COLOURS = [(0.0, (48, 18, 59)), (0.25, (65, 142, 242)), (0.5, (58, 230, 150)), (0.75, (240, 205, 50)), (1.0, (180, 20, 10))]
EMPTY = (70, 70, 70)


def fail(message):
    print(f"handoff ir: {message}")
    print("handoff ir: FAIL")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def find(pattern, text, path, what):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        fail(f"no {what} in {path}")
    return found


# Read a solver voltage file
def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path} does not start with the solver's header")
            for number, row in enumerate(rows, 2):
                try:
                    if len(row) != 6:
                        raise ValueError
                    xs.append(float(row[3]))
                    ys.append(float(row[4]))
                    volts.append(float(row[5]))
                except ValueError:
                    fail(f"unparsed line {number} in {path}: {','.join(row)}")
                names.append(row[0])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not names:
        fail(f"no supply pins in {path}")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


# Find the worst drop and what lies around it
def locate(rail, supply, path):
    names, xs, ys, volts = read_voltages(path)
    drops = supply - volts if rail == "VDD" else volts
    worst = int(numpy.argmax(drops))
    ties = int(numpy.count_nonzero(drops == drops[worst])) - 1
    logic = numpy.array([not PHYSICAL_ONLY.match(name) for name in names])
    if not logic.any():
        fail(f"{path} holds no logic cell")
    distance = numpy.hypot(xs - xs[worst], ys - ys[worst])
    nearest = int(numpy.argmin(numpy.where(logic, distance, numpy.inf)))
    modules = {}
    for index in numpy.flatnonzero(logic & (distance <= REGION_UM)):
        match = MODULE.search(names[index])
        if match:
            modules[match.group(1)] = modules.get(match.group(1), 0) + 1
    counted = sum(modules.values())
    region = "no named logic cell"
    if counted:
        module, count = max(modules.items(), key=lambda item: item[1])
        region = f"{module} ({count} of {counted} named logic pins)"
    print(f"handoff ir: {rail} read {len(names)} supply pins from {path}, worst drop {drops[worst] * 1e3:.3f} mV", flush=True)
    return {
        "drop": float(drops[worst]),
        "x": float(xs[worst]),
        "y": float(ys[worst]),
        "pin": names[worst],
        "ties": ties,
        "nearest": names[nearest],
        "nearest_um": float(distance[nearest]),
        "region": region,
        "map": (xs, ys, drops),
    }


# Draw a drop map
# Each pixel shows the worst drop of the supply pins inside it, and pixels without a pin stay grey. A rail has pins on every second row, 7.56 um apart, so the pixel is a little wider than that.
def draw_map(rail, found, title, path):
    xs, ys, drops = found["map"]
    x0, y0 = numpy.floor(xs.min()), numpy.floor(ys.min())
    width = int((xs.max() - x0) / PIXEL_UM) + 1
    height = int((ys.max() - y0) / PIXEL_UM) + 1
    columns = ((xs - x0) / PIXEL_UM).astype(int)
    rows = height - 1 - ((ys - y0) / PIXEL_UM).astype(int)
    grid = numpy.full((height, width), -1.0)
    numpy.maximum.at(grid, (rows, columns), drops)
    scale = found["drop"] if found["drop"] > 0 else 1.0

    def colour(values):
        fraction = numpy.clip(values / scale, 0.0, 1.0)
        stops = [stop for stop, _ in COLOURS]
        return numpy.stack([numpy.interp(fraction, stops, [rgb[channel] for _, rgb in COLOURS]) for channel in range(3)], axis=-1)

    image = numpy.empty((height, width, 3))
    image[:] = EMPTY
    covered = grid >= 0
    image[covered] = colour(grid[covered])
    bar = colour(numpy.linspace(scale, 0.0, height))[:, None, :].repeat(24, axis=1)
    gap = numpy.full((height, 16, 3), 255.0)
    canvas = numpy.concatenate([image, gap, bar], axis=1).astype(numpy.uint8)
    raw = path + ".ppm"
    with open(raw, "wb") as handle:
        handle.write(f"P6 {canvas.shape[1]} {canvas.shape[0]} 255\n".encode())
        handle.write(canvas.tobytes())

    # Label the map and mark the worst pin
    mark_x = ZOOM * (found["x"] - x0) / PIXEL_UM
    mark_y = ZOOM * (height - 1 - (found["y"] - y0) / PIXEL_UM)
    command = [
        "convert", raw, "-scale", f"{100 * ZOOM}%", "-fill", "none", "-stroke", "white", "-strokewidth", "2",
        "-draw", f"circle {mark_x:.0f},{mark_y:.0f} {mark_x + 8:.0f},{mark_y:.0f}",
        "-stroke", "none", "-background", "white", "-gravity", "east", "-splice", "90x0",
        "-gravity", "north", "-splice", "0x52", "-fill", "black", "-font", "DejaVu-Sans", "-pointsize", "15",
        "-gravity", "northwest", "-annotate", "+8+6", title,
        "-pointsize", "13", "-annotate", f"+8+28",
        f"{rail} drop per {PIXEL_UM:g} um pixel, x from {x0:.0f} um and y from {y0:.0f} um, circle at the worst pin",
        "-gravity", "northeast", "-annotate", f"+6+52", f"{scale * 1e3:.3f} mV",
        "-gravity", "southeast", "-annotate", "+6+0", "0 mV",
        path,
    ]
    result = subprocess.run(command, capture_output=True, text=True)
    os.remove(raw)
    if result.returncode != 0 or not os.path.isfile(path):
        fail(f"convert could not draw {path}: {result.stderr.strip()}")
    print(f"handoff ir: drew {path}", flush=True)


# Read sign-off's functional workload
def functional(source):
    report_path = os.path.join(source, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    try:
        figures = report["figures"]
        power = float(figures["power_mw"])
        pad_power = float(figures["pad_power_mw"])
        workload_ns = float(figures["workload_ns"])
        power_items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
        verdict = report["checks"]["ir"]["status"]
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{report_path} lacks the power or IR section ({error})")
    total = re.match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", power_items.get("total", ""))
    if not total:
        fail(f"unparsed power total in {report_path}: {power_items.get('total')}")
    run_log = os.path.join(source, "activity", "run.log")
    records, lines = find(r"^case workload: (\d+) records, (\d+) lines", read_text(run_log), run_log, "workload size")[0]

    rails = {}
    supply = None
    for rail in RAILS:
        log_path = os.path.join(source, "ir", f"{rail}.log")
        text = read_text(log_path)
        net = find(r"^Net\s+:\s+(\S+)", text, log_path, "net name")[0]
        if net != rail:
            fail(f"{log_path} reports net {net}, not {rail}")
        grid_power = float(find(r"^Total power\s+:\s+(\S+) W", text, log_path, "total power")[0])
        if rail == "VDD":
            supply = float(find(r"^Supply voltage\s+:\s+(\S+) V", text, log_path, "supply voltage")[0])
        rails[rail] = locate(rail, supply, os.path.join(source, "ir", f"{rail}.voltage.csv"))
        rails[rail]["grid_power"] = grid_power
    print(f"handoff ir: functional workload {power:.2f} mW from {report_path}", flush=True)
    return {
        "title": "functional workload",
        "activity": f"sign-off's gate-level simulation of the testbench's sustained workload ({total.group(2)}, "
                    f"{records} records and {lines} lines in {workload_ns / 1e3:.1f} us), mode {total.group(3)}",
        "corner": total.group(4),
        "power": power,
        "pad_power": pad_power,
        "scale": 1.0,
        "supply": supply,
        "rails": rails,
        "verdict": f"sign-off IR check {verdict}",
        "parasitics": "sign-off's extraction",
    }


# Read the shift workload of the shift IR script
def shift(voltage_dir, log_path):
    text = read_text(log_path)
    database = find(r"^shift ir: database (\S+)", text, log_path, "database")[0]
    extracted = re.findall(r"^shift ir: parasitics extracted, from (\S+)", text, re.MULTILINE)
    if not extracted and not re.search(r"^shift ir: parasitics estimated from placement", text, re.MULTILINE):
        fail(f"no parasitics line in {log_path}")
    annotated, pins, percent, vcd = find(r"^shift ir: (\d+) of (\d+) pins \(([\d.]+)%\) have activity from (\S+)", text, log_path, "activity coverage")[0]
    toggles = find(r"^shift ir: \S+/GCLK toggles (\S+) times a second", text, log_path, "group clock activity")
    power, core_power = (float(value) for value in find(r"^shift ir: shift power ([\d.]+) mW, ([\d.]+) mW without the pads", text, log_path, "shift power")[0])
    verdicts = find(r"^(SHIFT IR (?:PASS|FAIL))$", text, log_path, "verdict")
    drops = {rail: (float(mv), float(pct), float(volts), float(scale), float(plain))
             for rail, mv, pct, volts, scale, plain in re.findall(
                 r"^shift ir: (VDD|VSS) worst drop ([\d.]+) mV, ([\d.]+)% of ([\d.]+) V, at ([\d.]+) times the shift power \(([\d.]+) mV at 1\.0\)",
                 text, re.MULTILINE)}
    rails = {}
    for rail in RAILS:
        if rail not in drops:
            fail(f"no {rail} worst drop in {log_path}")
        mv, _, supply, scale, _ = drops[rail]
        if scale != LIMIT_SCALE:
            fail(f"{log_path} scales the {rail} solve by {scale}, the limit applies at {LIMIT_SCALE}")
        rails[rail] = locate(rail, supply, os.path.join(voltage_dir, f"{rail}.voltage.csv"))
        rails[rail]["grid_power"] = core_power * scale * 1e-3
        if abs(rails[rail]["drop"] * 1e3 - mv) > 0.006:
            fail(f"{rail}: the voltage file gives {rails[rail]['drop'] * 1e3:.3f} mV and {log_path} {mv:.2f} mV, so they are from different runs")
    print(f"handoff ir: shift workload {power:.2f} mW from {log_path}", flush=True)
    rates = sorted(float(value) for value in toggles)
    return {
        "title": "shift workload",
        "activity": f"shift simulation of {database} with random scan data (scripts/shift_sim.sh --random), {vcd}, "
                    f"activity on {annotated} of {pins} pins ({percent}%), {len(toggles)} group clocks at "
                    + (f"{rates[0] / 2e6:g} MHz" if rates[0] == rates[-1] else f"{rates[0] / 2e6:g} to {rates[-1] / 2e6:g} MHz"),
        "corner": "slow_1p08V_125C",
        "power": power,
        "pad_power": power - core_power,
        "scale": LIMIT_SCALE,
        "supply": drops["VDD"][2],
        "rails": rails,
        "verdict": f"shift IR script {verdicts[-1].split()[-1].lower()}",
        "parasitics": f"extracted, from {extracted[0]}" if extracted else "estimated from placement",
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("workload", choices=["func", "shift"])
    parser.add_argument("--signoff")
    parser.add_argument("--voltages")
    parser.add_argument("--log")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    options = parser.parse_args()

    # Gather the figures
    if options.workload == "func":
        if not options.signoff:
            fail("the functional workload needs --signoff")
        workload = functional(options.signoff)
    else:
        if not options.voltages or not options.log:
            fail("the shift workload needs --voltages and --log")
        workload = shift(options.voltages, options.log)
    os.makedirs(options.out, exist_ok=True)
    scale = workload["scale"]
    limit = LIMIT_PCT * scale / LIMIT_SCALE
    supply = workload["supply"]

    # Draw the maps
    for rail in RAILS:
        draw_map(rail, workload["rails"][rail], f"Briar-VRC {rail}, {workload['title']} at {scale:.2f} x its power, run {options.run}, commit {options.commit}",
                 os.path.join(options.out, f"{rail}_drop.png"))

    # Write the report
    lines = [
        f"Briar-VRC static IR drop, {workload['title']}",
        f"Run {options.run}, commit {options.commit}, written by scripts/handoff_ir.py",
        "",
        f"Activity     {workload['activity']}",
        f"Corner       {workload['corner']}, parasitics {workload['parasitics']}",
        f"Power        {workload['power']:.2f} mW, {workload['power'] - workload['pad_power']:.2f} mW without the pads, whose own current is left out of the grid",
        f"Scaling      solved at {scale:.2f} x the workload's power, {workload['power'] * scale:.2f} mW",
        f"Limit        {limit:.1f}% of {supply:g} V per rail at {scale:.2f} x the workload's power, the specification's {LIMIT_PCT:g}% at {LIMIT_SCALE:g} x",
        f"Verdict      {workload['verdict']}",
        "",
        "rail  worst drop  of supply  limit  x (um)    y (um)    grid power  map",
    ]
    for rail in RAILS:
        found = workload["rails"][rail]
        lines.append(f"{rail:<4}  {found['drop'] * 1e3:6.3f} mV   {100 * found['drop'] / supply:6.3f}%    {limit:.1f}%   "
                     f"{found['x']:8.2f}  {found['y']:8.2f}  {found['grid_power'] * 1e3:6.2f} mW   {rail}_drop.png")
    for rail in RAILS:
        found = workload["rails"][rail]
        lines += [
            "",
            f"{rail} worst pin    {found['pin']}" + (f", and {found['ties']} more pins at the same voltage" if found["ties"] else ""),
            f"{rail} nearest cell {found['nearest']}, {found['nearest_um']:.1f} um away",
            f"{rail} region       {found['region']} within {REGION_UM:g} um",
        ]
    path = os.path.join(options.out, "report.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"handoff ir: wrote {path}")


main()
