#!/usr/bin/env python3
# I/O supply report

import argparse
import json
import os
import sys

RAILS = ("iovdd", "iovss")
CORNERS = ("slow", "typ", "fast")
WORKLOADS = ("func", "shift")


def fail(message):
    print(f"io supply: {message}")
    print("IO SUPPLY FAIL")
    sys.exit(1)


def load(folder, name):
    path = os.path.join(folder, name)
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def last_line(folder, name):
    path = os.path.join(folder, name)
    try:
        with open(path) as handle:
            lines = handle.read().rstrip("\n").split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return lines[-1] if lines else ""


def field(data, *keys):
    value = data
    for key in keys:
        try:
            value = value[key]
        except (KeyError, IndexError, TypeError):
            fail(f"missing figure {'/'.join(str(key) for key in keys)}")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    options = parser.parse_args()
    folder = options.dir

    # Read the three parts and their verdicts
    currents = load(folder, "currents.json")
    ring = load(folder, "ring.json")
    ssn = load(folder, "ssn.json")
    verdicts = {name: last_line(folder, name) for name in ("currents.txt", "ring.txt", "ssn.txt")}
    print(f"io supply: verdicts {verdicts}", flush=True)
    if not verdicts["currents.txt"].startswith("IO CURRENTS DONE"):
        fail("currents.txt does not end with IO CURRENTS DONE")
    if verdicts["ring.txt"] != "IO RING PASS":
        fail("ring.txt does not end with IO RING PASS")
    if verdicts["ssn.txt"] != "IO SSN PASS":
        fail("ssn.txt does not end with IO SSN PASS")

    # Currents per workload and corner
    totals = field(currents, "totals_iovdd_ma")
    governing = field(currents, "governing")
    scale = field(currents, "scale")
    lines = ["Briar-VRC I/O supply", f"Written by make io_supply from run {options.run} at commit {options.commit}", ""]
    lines.append("Output and input pad current from IOVDD, equal to the current into IOVSS (mA)")
    lines.append(f"  {'workload':10}" + "".join(f"{corner:>10}" for corner in CORNERS))
    for workload in WORKLOADS:
        lines.append(f"  {workload:10}" + "".join(f"{field(totals, f'{workload}/{corner}'):10.3f}" for corner in CORNERS))
    lines.append(f"  governing: {governing['workload']} at the {governing['corner']} corner, taken at {scale} times for the drop")
    corners = field(ssn, "corners")
    voltages = []
    for position, corner in enumerate(CORNERS):
        labels = ("IOVDD ", "VDD ") if position == 0 else ("", "")
        voltages.append(f"{corner} {labels[0]}{field(corners, corner, 'iovdd_v'):.1f} V, {labels[1]}"
                        f"{field(corners, corner, 'vdd_v'):g} V, {field(corners, corner, 'temp_c'):g} C")
    lines.append("  supply voltages: " + "; ".join(voltages))
    lines.append("")
    lines.append("Pad current from the core VDD, which sign-off's IR drop leaves out (mA, shared equally over the 6 VDD pads)")
    vdd = field(currents, "vdd_from_pads")
    for workload in WORKLOADS:
        lines.append(f"  {workload:10}" + "".join(
            f"  {corner} {field(vdd, workload, corner, 'total_ma'):.4f} total, {field(vdd, workload, corner, 'per_vdd_pad_ma'):.5f} per pad"
            for corner in CORNERS))
    lines.append("")

    # Ring drop and current per supply pad
    lines.append(f"Static drop of the pad ring at {ring['scale']} times the {ring['workload']} workload, {ring['corner']} corner "
                 f"(IOVDD {ring['iovdd_v']} V), limit {ring['limit_pct']}%")
    summary = {"run": options.run, "commit": options.commit, "currents": {"iovdd_ma": totals, "governing": governing,
               "scale": scale, "vdd_from_pads": vdd}, "ring": {}, "switching": {}}
    for rail in RAILS:
        data = field(ring, "rails", rail)
        worst_use = max(field(entry, "use") for entry in field(data, "density").values())
        lines.append(f"  {rail.upper()}: worst drop {field(data, 'worst_mv'):.3f} mV ({field(data, 'worst_pct'):.4f}%) at "
                     f"{field(data, 'worst_instance')} ({data['worst_xy_um'][0]:.0f}, {data['worst_xy_um'][1]:.0f}) um, "
                     f"{field(data, 'verdict')}; worst current density {100 * worst_use:.2f}% of the kit's limit")
        pads = field(data, "supply_pads_ma")
        lines.append("    average current per supply pad (mA): " + ", ".join(f"{name} {value:.2f}" for name, value in sorted(pads.items())))
        summary["ring"][rail] = {key: data[key] for key in ("worst_mv", "worst_pct", "worst_instance", "worst_xy_um", "verdict",
                                                             "supply_pads_ma")}
        summary["ring"][rail]["worst_density_pct"] = 100 * worst_use
        if data["verdict"] != "PASS":
            fail(f"the {rail} ring drop fails its limit")
    lines.append("")

    # Simultaneous switching and the package requirement
    lines += ssn_lines(ssn, summary)
    with open(os.path.join(folder, "io_supply.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    lines += ["", "IO SUPPLY PASS"]
    with open(os.path.join(folder, "io_supply.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def ssn_lines(ssn, summary):
    lines = []
    inductance = field(ssn, "inductance")
    low, high = field(inductance, "range_nh")
    lines.append(f"Simultaneous switching on the east side (ngspice with the kit's pad netlists), {inductance['series_ohm']} ohm and L "
                 f"per pin, L from {low:g} to {high:g} nH")

    # Budget from the input's switching points
    lines.append("  budget from the switching points of sg13g2_IOPadIn (DC sweep; the kit's I/O documents give none), "
                 f"less {field(ssn, 'budget', 'margin_v')} V:")
    for corner in CORNERS:
        budget = field(ssn, "budget", "by_corner", corner)
        lines.append(f"    {corner:5} switching point {field(ssn, 'thresholds', corner, 'rising_v'):.3f} V, ground bounce at most "
                     f"{budget['ground_v']:.3f} V, supply droop at most {budget['supply_v']:.3f} V")

    # Bounce and edges at each corner, all outputs of the case switching, quiet output low
    lines.append("  case   corner   L nH   ground up  supply down  rise ns  fall ns  quiet out V  quiet in margin V  p2c glitch")
    results = [entry for entry in field(ssn, "results") if entry.get("fix") is None and entry.get("quiet") == "low"
               and entry.get("case") in ("func", "shift")]
    if not results:
        fail("ssn.json holds no bounce results")
    for entry in sorted(results, key=lambda item: (item["case"], CORNERS.index(item["corner"]), item["l_nh"])):
        if entry["l_nh"] not in field(inductance, "grid_nh"):
            continue
        lines.append(f"  {entry['case']:6} {entry['corner']:6} {entry['l_nh']:6.2f} {entry['iovss_worst_v']['max']:11.3f} "
                     f"{entry['iovdd_worst_v']['min']:12.3f} {entry['rise_ns']['max']:8.2f} {entry['fall_ns']['max']:8.2f} "
                     f"{entry['quiet_output_v']['load_max']:12.3f} {entry['quiet_input_v']['threshold_margin']:18.3f}  "
                     f"{'yes' if entry['p2c_glitch'] else 'no'}")

    # Largest inductance per supply pad
    lines.append("  largest inductance per I/O supply pin that keeps the bounce within budget:")
    largest = field(ssn, "largest_l_nh")
    limits = {}
    for key in sorted(largest, key=lambda item: (item.split("/")[0], CORNERS.index(item.split("/")[1]))):
        entry = largest[key]
        bound = "at least " if entry["bound"] == "at least" else ""
        lines.append(f"    {key:12} {bound}{entry['largest_nh']:.2f} nH")
        limits[key] = entry["largest_nh"]
    package = field(ssn, "fixes", "package_limit_nh")

    # Peak current per supply pad
    peaks = [entry for entry in results if entry["case"] == "func" and entry["l_nh"] == low]
    worst_peaks = {}
    for entry in peaks:
        for name, value in entry["supply_peak_ma"].items():
            worst_peaks[name] = max(worst_peaks.get(name, 0.0), value)
    if not worst_peaks:
        fail("ssn.json holds no supply pad peak currents")
    lines.append(f"  peak current per I/O supply pad, every east output switching, worst corner at {low:g} nH (mA): "
                 + ", ".join(f"{name} {value:.0f}" for name, value in sorted(worst_peaks.items())))

    # Findings and the fixes that were simulated
    over = field(ssn, "over_budget")
    lines += [f"  {line}" for line in over]
    fixes = field(ssn, "fixes")
    drive = field(fixes, "weak_drive")
    pair = field(fixes, "added_pair")
    lines.append(f"  fix by drive, {drive['cell']} on the east outputs: {'passes' if drive['passes'] else 'still fails'} at "
                 f"{drive['l_nh']:g} nH, largest L {drive['search']['largest_nh']:.2f} nH at the {drive['search']['corner']} corner; "
                 f"its delay into 10 pF is {drive['delay_ns']:.2f} ns against {drive['delay_16ma_ns']:.2f} ns, "
                 f"{'within' if drive['within_output_delay'] else 'beyond'} the 8 ns output delay")
    lines.append(f"  fix by an added east IOVDD and IOVSS pair: {'passes' if pair['passes'] else 'still fails'} at {pair['l_nh']:g} nH, "
                 f"largest L {pair['search']['largest_nh']:.2f} nH at the {pair['search']['corner']} corner; it needs "
                 f"{pair['needed_um']:.0f} um on the east side, which has {pair['east_free_um']:.0f} um free")
    lines.append("  left out of the simulation: " + "; ".join(field(ssn, "left_out")))
    lines.append("")

    # Package and board requirement
    corners = field(ssn, "corners")
    charge_pc = len(field(ssn, "cases", "func", "aggressors")) * field(ssn, "load_pf") * corners["fast"]["iovdd_v"]
    decoupling_nf = charge_pc / 50.0
    lines.append("Package and board requirement")
    lines.append(f"  inductance of each I/O supply pin (bond wire and lead) at most {package:.2f} nH, set by the "
                 "functional case at the fast corner; no change simulated here reaches the usual wire-bond range")
    lines.append(f"  IOVDD decoupling at the east pins: one edge of every east output moves {charge_pc:.0f} pC at 3.6 V, so at least "
                 f"{decoupling_nf:.0f} nF of low-inductance capacitance keeps the board's own droop under 50 mV (an estimate; "
                 "the simulation takes the board supply as ideal at the package pins)")
    lines.append("  current per I/O supply pad: the average from the ring solution above, and the peak above")
    summary["switching"] = {"largest_l_nh": limits, "package_limit_nh": package, "over_budget": over,
                            "peak_ma": worst_peaks, "decoupling_nf": decoupling_nf, "budget": ssn["budget"],
                            "fixes": {"weak_drive": drive["search"]["largest_nh"], "added_pair": pair["search"]["largest_nh"]}}
    return lines


main()
