#!/usr/bin/env python3
# Pad supply currents

import argparse
import json
import os
import re
import sys
import time

CORNERS = {
    "slow": "sg13g2_io_slow_1p08V_3p0V_125C.lib",
    "typ": "sg13g2_io_typ_1p2V_3p3V_25C.lib",
    "fast": "sg13g2_io_fast_1p32V_3p6V_m40C.lib",
}
WORKLOADS = ["func", "shift"]
PAD_CELL = re.compile(r"^sg13g2_IOPad")
SCALE = 1.25
VDD_PADS = 6


def fail(message):
    print(f"io currents: {message}")
    print("IO CURRENTS FAIL")
    sys.exit(1)


def say(message):
    print(f"io currents: {message}", flush=True)


def def_statements(path, section):
    """Yield the statements of one DEF section as word lists."""
    inside = False
    words = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            words.extend(line.split())
            if words and words[-1] == ";":
                yield words
                words = []
    if not inside:
        fail(f"{path} has no {section} section")
    fail(f"{path}: {section} section does not end")


def read_def(path):
    """Pad instances with their cells and sides, and the top port on each pad's pad pin."""
    die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = numbers[:4]
                break
    if die is None:
        fail(f"{path} has no DIEAREA")
    pads = {}
    for words in def_statements(path, "COMPONENTS"):
        if len(words) < 2 or words[0] != "-":
            fail(f"unparsed component statement: {' '.join(words)[:120]}")
        if not PAD_CELL.match(words[2]):
            continue
        if "(" not in words:
            fail(f"pad {words[1]} has no placement")
        place = words.index("(")
        x, y = int(words[place + 1]), int(words[place + 2])
        pads[words[1]] = {"cell": words[2], "x": x, "y": y, "orient": words[place + 4]}
    if not pads:
        fail(f"{path} has no sg13g2_IOPad instances")

    # find the port on each pad pin
    ports = {}
    for section in ("SPECIALNETS", "NETS"):
        for words in def_statements(path, section):
            if "PIN" not in words:
                continue
            text = " ".join(words)
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                if instance in pads and pin == "pad":
                    ports[instance] = words[1]
    cx = (die[0] + die[2]) / 2
    cy = (die[1] + die[3]) / 2
    for instance, pad in pads.items():
        pad["port"] = ports.get(instance)
        if pad["orient"] in ("W", "E", "FW", "FE"):
            pad["side"] = "east" if pad["x"] > cx else "west"
        else:
            pad["side"] = "north" if pad["y"] > cy else "south"
    return pads


def read_activity(path):
    """Transitions per second of each name in the sign-off activity file."""
    rates = {}
    pattern = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            rates[name] = float(match.group(2))
    if not rates:
        fail(f"{path} holds no activity lines")
    return rates


def read_vcd(path, scope, ports):
    """Count each port bit's transitions in one VCD scope over the simulated time."""
    bits = {}
    path_stack = []
    timescale = None
    with open(path) as handle:
        header = []
        for line in handle:
            header.append(line)
            if "$enddefinitions" in line:
                break
        text = " ".join(header)
        match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
        if not match:
            fail(f"{path} has no readable $timescale")
        timescale = int(match.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[match.group(2)]
        for words in (line.split() for line in header):
            if not words:
                continue
            if words[0] == "$scope":
                path_stack.append(words[2])
            elif words[0] == "$upscope":
                path_stack.pop()
            elif words[0] == "$var" and ".".join(path_stack) == scope:
                width, code, name = int(words[2]), words[3], words[4]
                if width == 1 and name in ports:
                    bits.setdefault(code, []).append((name, 0))
                elif len(words) > 6 and words[5].startswith("["):
                    high, low = [int(v) for v in words[5].strip("[]").split(":")]
                    for index in range(width):
                        bit = low + index if low <= high else low - index
                        full = f"{name}[{bit}]"
                        if full in ports:
                            bits.setdefault(code, []).append((full, index))
        if not bits:
            fail(f"{path}: scope {scope} holds none of the pad ports")

        # walk the value changes
        value = {}
        count = {}
        edges = {}
        first = last = None
        for line in handle:
            head = line[:1]
            if head == "#":
                stamp = int(line[1:])
                if first is None:
                    first = stamp
                last = stamp
                continue
            if head in "01xzXZ":
                code = line[1:].strip()
                new = line[0]
            elif head in "bB":
                parts = line[1:].split()
                if len(parts) != 2:
                    continue
                new, code = parts
            else:
                continue
            if code not in bits:
                continue
            for name, index in bits[code]:
                bit = new[-1 - index] if index < len(new) else "0"
                before = value.get(name)
                value[name] = bit
                if before is not None and before != bit and before in "01" and bit in "01":
                    count[name] = count.get(name, 0) + 1
                    edges.setdefault(name, []).append(stamp)
    if first is None or last <= first:
        fail(f"{path} holds no simulated time")
    seconds = (last - first) * timescale
    names = {name for entries in bits.values() for name, _ in entries}
    rates = {name: count.get(name, 0) / seconds for name in names}
    return rates, seconds, edges, timescale


def parse_liberty(path):
    """Liberty groups as nested dicts: {'type', 'name', 'attrs', 'groups'}."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]!&|]*|-?[\d.]+(?:[eE][-+]?\d+)?|[{}();:,]', text)
    root = {"type": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1]["attrs"][token] = " ".join(t.strip('"') for t in tokens[position + 2:end])
            position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
            continue
        if following == "(":
            end = position + 2
            while tokens[end] != ")":
                end += 1
            args = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else ""
            if after == "{":
                group = {"type": token, "name": args[0] if args else "", "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1]["attrs"].setdefault(token, []).append(args)
                position = end + 2 if after == ";" else end + 1
            continue
        position += 1
    return root


def numbers(text):
    return [float(v) for v in re.split(r"[,\s]+", text.strip()) if v]


def table(group):
    """Index and value lists of a lookup table group."""
    index_1 = numbers(group["attrs"]["index_1"][0][0])
    index_2 = numbers(group["attrs"]["index_2"][0][0]) if "index_2" in group["attrs"] else None
    rows = [numbers(row) for row in group["attrs"]["values"][0]]
    return index_1, index_2, rows


def interpolate(axis, values, point):
    """Linear interpolation on a sorted axis; outside it the end segments extend."""
    if len(axis) == 1:
        return values[0]
    low = 0
    while low < len(axis) - 2 and point > axis[low + 1]:
        low += 1
    span = axis[low + 1] - axis[low]
    weight = (point - axis[low]) / span
    return values[low] + weight * (values[low + 1] - values[low])


def lookup(group, first, second):
    index_1, index_2, rows = table(group)
    if index_2 is None:
        return interpolate(index_1, [row[0] for row in rows], first)
    column = [interpolate(index_2, row, second) for row in rows]
    return interpolate(index_1, column, first)


def cell_power(library, cell_name, first, second):
    """Per-transition energies (pJ) and leakage (pW) of a pad cell by pg pin."""
    cells = [g for g in library["groups"] if g["type"] == "cell" and g["name"] == cell_name]
    if not cells:
        fail(f"cell {cell_name} is not in the Liberty")
    cell = cells[0]
    energy = {}
    leakage = {}
    conditional = {}
    for group in cell["groups"]:
        if group["type"] == "leakage_power":
            pg = group["attrs"].get("related_pg_pin")
            value = float(group["attrs"]["value"])
            if "when" in group["attrs"]:
                conditional.setdefault(pg, []).append(value)
            else:
                leakage[pg] = value
        if group["type"] != "pin":
            continue
        for power in group["groups"]:
            if power["type"] != "internal_power":
                continue
            pg = power["attrs"].get("related_pg_pin")
            parts = {p["type"]: lookup(p, first, second) for p in power["groups"] if p["type"] in ("rise_power", "fall_power")}
            if set(parts) != {"rise_power", "fall_power"}:
                fail(f"{cell_name} internal_power for {pg} lacks rise or fall tables")
            energy[pg] = (parts["rise_power"], parts["fall_power"])
    for pg, values in conditional.items():
        leakage.setdefault(pg, sum(values) / len(values))
    return energy, leakage


def main():
    parser = argparse.ArgumentParser(description="Average pad supply currents per workload and corner")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--activity", required=True, help="sign-off activity.tcl")
    parser.add_argument("--vcd", required=True, help="shift workload VCD")
    parser.add_argument("--vcd-scope", default="shift_tb")
    parser.add_argument("--io-lib-dir", required=True, help="kit sg13g2_io/lib folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--load-pf", type=float, default=10.0)
    parser.add_argument("--c2p-slew", type=float, default=0.17, help="c2p input transition (ns) for the output pads' tables")
    parser.add_argument("--pad-slew", type=float, default=1.26, help="board transition (ns) at the input pads")
    parser.add_argument("--p2c-load", type=float, default=0.048, help="p2c load (pF) for the input pads' tables")
    parser.add_argument("--dose-clk-hz", type=float, default=57.5e6)
    parser.add_argument("--shift-hz", type=float, default=25e6, help="shift rate of one scan group")
    args = parser.parse_args()
    started = time.time()
    for path in (args.def_path, args.activity, args.vcd):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(args.out, exist_ok=True)

    # read the pad ring
    say(f"reading {args.def_path}")
    pads = read_def(args.def_path)
    outputs = sorted(i for i, p in pads.items() if p["cell"].startswith("sg13g2_IOPadOut"))
    inputs = sorted(i for i, p in pads.items() if p["cell"] == "sg13g2_IOPadIn")
    for instance in outputs + inputs:
        if not pads[instance]["port"]:
            fail(f"pad {instance} has no top port on its pad pin in the DEF")
    say(f"{len(pads)} pad instances: {len(outputs)} outputs, {len(inputs)} inputs")

    # Take every pad's toggle rate from one workload's source
    # An output missing from the source fails; an input missing from it is taken as static and noted.
    def port_rates(rates, missing_output, source, workload):
        table = {}
        for instance in outputs:
            port = pads[instance]["port"]
            if port not in rates:
                fail(f"{missing_output} {port}")
            table[port] = rates[port]
        for instance in inputs:
            port = pads[instance]["port"]
            if port in rates:
                table[port] = rates[port]
            else:
                table[port] = 0.0
                notes.append(f"input {port} is not in the {source}; taken as static in {workload}")
        return table

    # read the functional activity
    activity = read_activity(args.activity)
    notes = []
    func = port_rates(activity, f"activity file {args.activity} has no entry for output port",
                      "activity file", "func")
    clock_port = pads.get("u_pad_dose_clk", {}).get("port", "dose_clk")
    if clock_port not in func:
        fail("no dose_clk output pad in the DEF")
    expected = 2 * args.dose_clk_hz
    if abs(func[clock_port] - expected) > 0.01 * expected:
        fail(f"dose_clk toggles {func[clock_port]:.4g}/s in the activity file, not {expected:.4g}/s")
    say(f"func: dose_clk {func[clock_port]:.4g} transitions/s (expected {expected:.4g} for {args.dose_clk_hz / 1e6:g} MHz)")

    # count the shift workload's transitions
    say(f"reading {args.vcd}")
    names = {pads[i]["port"] for i in outputs + inputs}
    vcd_rates, seconds, edges, timescale = read_vcd(args.vcd, args.vcd_scope, names)
    shift = port_rates(vcd_rates, f"VCD scope {args.vcd_scope} has no output port", "VCD", "shift")
    say(f"shift VCD: {seconds * 1e6:.3f} us simulated")

    # name the VCD's clocks
    clocks = []
    for port in sorted(names):
        rate = vcd_rates.get(port, 0.0)
        stamps = edges.get(port, [])
        if rate <= 0 or len(stamps) < 4:
            continue
        gaps = {b - a for a, b in zip(stamps, stamps[1:])}
        if len(gaps) == 1:
            period = 2 * gaps.pop() * timescale
            clocks.append({"port": port, "mhz": 1e-6 / period, "transitions_per_s": rate})
    for clock in clocks:
        say(f"shift VCD clock {clock['port']}: {clock['mhz']:.4g} MHz")

    # check the scan-out rates and the group stagger
    scan_out = []
    for bit in range(8):
        port = f"dose_data[{bit}]"
        if port not in shift:
            fail(f"scan-out port {port} has no pad")
        stamps = edges.get(port, [])
        period_ps = 1 / args.shift_hz / timescale
        phases = sorted({round(s % period_ps) for s in stamps})
        rate = shift[port]
        if rate > args.shift_hz * 1.001:
            fail(f"{port} toggles {rate:.4g}/s in shift, more than one edge per {args.shift_hz / 1e6:g} MHz shift cycle")
        scan_out.append({"port": port, "transitions_per_s": rate, "group": bit // 2,
                         "phase_ns": [p * timescale * 1e9 for p in phases]})
        say(f"shift {port}: {rate:.4g} transitions/s, group {bit // 2}, edges at {', '.join(f'{p * timescale * 1e9:g}' for p in phases)} ns in the {1e9 / args.shift_hz:g} ns cycle")

    # price each pad from the Liberty
    libraries = {}
    corners = {}
    for corner, name in CORNERS.items():
        path = os.path.join(args.io_lib_dir, name)
        if not os.path.isfile(path):
            fail(f"missing Liberty {path}")
        library = parse_liberty(path)
        groups = [g for g in library["groups"] if g["type"] == "library"]
        if not groups:
            fail(f"{path} has no library group")
        libraries[corner] = groups[0]
        voltages = {args_[0]: float(args_[1]) for args_ in groups[0]["attrs"].get("voltage_map", [])}
        if "iovdd" not in voltages or "vdd" not in voltages:
            fail(f"{path} lacks voltage_map for iovdd or vdd")
        for unit, want in (("leakage_power_unit", "1pW"), ("current_unit", "1uA")):
            if groups[0]["attrs"].get(unit) != want:
                fail(f"{path}: {unit} is {groups[0]['attrs'].get(unit)}, expected {want}")
        corners[corner] = {"iovdd_v": voltages["iovdd"], "vdd_v": voltages["vdd"]}
        say(f"{corner}: {name}, IOVDD {voltages['iovdd']} V, VDD {voltages['vdd']} V")

    result = {}
    for instance in sorted(pads):
        pad = pads[instance]
        cell = pad["cell"]
        entry = {"cell": cell, "port": pad["port"], "side": pad["side"],
                 "x_um": pad["x"] / 1000, "y_um": pad["y"] / 1000, "toggles": {}}
        for workload, rates in (("func", func), ("shift", shift)):
            toggles = rates.get(pad["port"], 0.0) if pad["port"] else 0.0
            entry["toggles"][workload] = toggles
            entry[workload] = {}
            for corner in CORNERS:
                volts = corners[corner]
                is_output = cell.startswith("sg13g2_IOPadOut")
                if is_output:
                    energy, leakage = cell_power(libraries[corner], cell, args.c2p_slew, args.load_pf)
                elif cell == "sg13g2_IOPadIn":
                    energy, leakage = cell_power(libraries[corner], cell, args.pad_slew, args.p2c_load)
                else:
                    energy, leakage = cell_power(libraries[corner], cell, 0.0, 0.0)
                load = args.load_pf * 1e-12 * volts["iovdd_v"] * toggles / 2 if is_output else 0.0
                rise, fall = energy.get("iovdd", (0.0, 0.0))
                own = max(0.0, (rise + fall) * 1e-12 * toggles / 2 / volts["iovdd_v"])
                leak = leakage.get("iovdd", 0.0) * 1e-12 / volts["iovdd_v"]
                rise, fall = energy.get("vdd", (0.0, 0.0))
                core = max(0.0, (rise + fall) * 1e-12 * toggles / 2 / volts["vdd_v"])
                core_leak = leakage.get("vdd", 0.0) * 1e-12 / volts["vdd_v"]
                iovdd = (load + own + leak) * 1e3
                vdd = (core + core_leak) * 1e3
                entry[workload][corner] = {
                    "iovdd_ma": iovdd, "iovss_ma": iovdd, "vdd_ma": vdd, "vss_ma": vdd,
                    "parts": {"load_ma": load * 1e3, "internal_ma": own * 1e3, "leakage_ma": leak * 1e3,
                              "vdd_internal_ma": core * 1e3, "vdd_leakage_ma": core_leak * 1e3},
                }
        result[instance] = entry

    # pick the governing workload and corner
    totals = {}
    for workload in WORKLOADS:
        for corner in CORNERS:
            totals[(workload, corner)] = sum(p[workload][corner]["iovdd_ma"] for p in result.values())
    governing = max(totals, key=totals.get)

    # share the pads' VDD current over the core supply pads
    vdd_share = {}
    for workload in WORKLOADS:
        for corner in CORNERS:
            total = sum(p[workload][corner]["vdd_ma"] for p in result.values())
            vdd_share.setdefault(workload, {})[corner] = {"total_ma": total, "per_vdd_pad_ma": total / VDD_PADS,
                                                          "per_vss_pad_ma": total / VDD_PADS}
    core_pads = sum(1 for p in pads.values() if p["cell"] == "sg13g2_IOPadVdd")
    if core_pads != VDD_PADS:
        notes.append(f"the DEF has {core_pads} sg13g2_IOPadVdd, the share is still per {VDD_PADS} pads")

    document = {
        "corners": corners,
        "workloads": WORKLOADS,
        "pads": result,
        "scale": SCALE,
        "governing": {"workload": governing[0], "corner": governing[1]},
        "totals_iovdd_ma": {f"{w}/{c}": v for (w, c), v in totals.items()},
        "vdd_from_pads": vdd_share,
        "conditions": {"load_pf": args.load_pf, "c2p_slew_ns": args.c2p_slew, "pad_slew_ns": args.pad_slew,
                       "p2c_load_pf": args.p2c_load, "vcd_seconds": seconds, "vcd_clocks": clocks,
                       "scan_out": scan_out, "notes": notes},
    }
    with open(os.path.join(args.out, "currents.json"), "w") as handle:
        json.dump(document, handle, indent=1)

    # write the report
    lines = ["I/O pad supply currents", ""]
    lines.append(f"Final DEF: {args.def_path}")
    lines.append(f"Functional activity: {args.activity} (transitions/s per top port, the activity sign-off's power used)")
    lines.append(f"Shift workload: {args.vcd}, scope {args.vcd_scope}, {seconds * 1e6:.3f} us of simulated time")
    for clock in clocks:
        lines.append(f"  clock in the shift VCD: {clock['port']} {clock['mhz']:.4g} MHz")
    lines.append("Output pads: 10 pF board load, C*V per rising edge from IOVDD and per falling edge into IOVSS,")
    lines.append("  plus the pad's own current from the kit's I/O Liberty internal_power (related_pg_pin iovdd), interpolated")
    lines.append(f"  on index_2 at {args.load_pf:g} pF and taken at a c2p input transition of {args.c2p_slew:g} ns, plus leakage per pg pin.")
    lines.append(f"Input pads: Liberty internal_power on p2c at a pad transition of {args.pad_slew:g} ns and a p2c load of {args.p2c_load:g} pF, plus leakage.")
    lines.append("The pads' own internal current passes from IOVDD to IOVSS, so the IOVSS average equals the IOVDD average.")
    lines.append(f"dose_clk in func: {func[clock_port]:.4g} transitions/s ({func[clock_port] / 2e6:.4g} MHz toggling every cycle)")
    for note in notes:
        lines.append(f"Assumed: {note}")
    lines.append("")
    for workload in WORKLOADS:
        lines.append(f"Workload {workload}: IOVDD current per pad (mA), slow {corners['slow']['iovdd_v']} V / typ {corners['typ']['iovdd_v']} V / fast {corners['fast']['iovdd_v']} V")
        lines.append(f"  {'pad':<24} {'cell':<20} {'side':<6} {'toggles/s':>11} {'slow':>9} {'typ':>9} {'fast':>9} {'load':>9} {'internal':>9} {'leak':>9} {'VDD':>9}")
        for instance in sorted(result, key=lambda i: (result[i]["cell"], i)):
            entry = result[instance]
            if not entry["cell"].startswith(("sg13g2_IOPadOut", "sg13g2_IOPadIn")):
                continue
            fast = entry[workload]["fast"]
            lines.append(f"  {instance:<24} {entry['cell']:<20} {entry['side']:<6} {entry['toggles'][workload]:>11.4g} "
                         + " ".join(f"{entry[workload][c]['iovdd_ma']:>9.4f}" for c in CORNERS)
                         + f" {fast['parts']['load_ma']:>9.4f} {fast['parts']['internal_ma']:>9.4f} {fast['parts']['leakage_ma']:>9.2e} {fast['vdd_ma']:>9.5f}")
        lines.append("  (load, internal, leakage and VDD columns at the fast corner)")
        lines.append("")
    lines.append("Total IOVDD current (mA), equal to the IOVSS total:")
    for (workload, corner), value in totals.items():
        lines.append(f"  {workload:<6} {corner:<5} {value:9.4f}")
    lines.append(f"Governing for the ring drop: workload {governing[0]}, corner {governing[1]} ({totals[governing]:.4f} mA); the drop is checked at {SCALE} times it.")
    lines.append("")
    lines.append("Pad current from the core VDD (Liberty internal_power related to vdd plus vdd leakage), left out of sign-off's IR drop.")
    lines.append(f"Shared equally over the {VDD_PADS} core VDD pads and the {VDD_PADS} VSS pads; the equal sharing is an assumption.")
    for workload in WORKLOADS:
        for corner in CORNERS:
            share = vdd_share[workload][corner]
            lines.append(f"  {workload:<6} {corner:<5} total {share['total_ma']:.5f} mA, per VDD pad {share['per_vdd_pad_ma']:.5f} mA, per VSS pad {share['per_vss_pad_ma']:.5f} mA")
    lines.append("")
    lines.append(f"IO CURRENTS DONE in {time.time() - started:.1f} s")
    with open(os.path.join(args.out, "currents.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {os.path.join(args.out, 'currents.json')} and currents.txt")
    say(f"governing: {governing[0]} at {governing[1]}, {totals[governing]:.4f} mA from IOVDD")
    print(f"IO CURRENTS DONE in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
