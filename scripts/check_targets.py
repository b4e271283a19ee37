#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import json
import sys

SIDES = {
    "west": ["edge_clk", "edge_data", "edge_valid", "edge_ready"],
    "east": ["dose_clk", "dose_data", "dose_line_start", "dose_valid", "dose_ready"],
    "north": ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso"],
    "south": ["clk_core", "rst_n", "test_mode", "scan_en"],
}
ORIENTATIONS = {
    "u_seg_lo": "R0",
    "u_seg_hi": "MX",
    "u_bin": "R0",
    "u_ael_a": "R0",
    "u_ael_b": "R0",
    "u_row_a": "R0",
    "u_row_b": "MX",
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UTILIZATION = (51.0, 53.0)
GROUP_SHARE = (24.4, 25.6)
HALO_UM = 20.0

results = []


def report(name, passed, figure):
    results.append(passed)
    print(f"{'pass' if passed else 'FAIL'}  {name}: {figure}", flush=True)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        report(f"read {path}", False, str(error))
        return None


def check_utilization(floorplan, facts):
    core_area = floorplan["core_width_um"] * floorplan["core_height_um"]
    planned_cells = (floorplan["cell_area_um2"] + floorplan["scan_growth_um2"]) * floorplan["growth_allowance"]
    planned = 100.0 * (floorplan["macro_area_um2"] + planned_cells) / core_area
    low, high = UTILIZATION
    report("core utilization planned at floorplan", low <= planned <= high,
           f"{planned:.1f}% (macros {floorplan['macro_area_um2']:.0f} um2, cells after scan, tree and repair "
           f"{planned_cells:.0f} um2, core {core_area:.0f} um2; wanted {low} to {high}%)")
    placed = 100.0 * (facts["cell_area_um2"] + facts["macro_area_um2"]) / facts["core_area_um2"]
    report("core utilization after placement, before the tree", placed <= high, f"{placed:.1f}% (at most {high}%)")


def check_macros(facts):
    found = {}
    for macro in facts["macros"]:
        wrapper = macro["name"].split("/")[1]
        found[wrapper] = macro
    missing = sorted(set(ORIENTATIONS) - set(found))
    report("macros found", not missing and len(found) == 7, f"{len(found)} of 7" + (f", missing {missing}" if missing else ""))
    for wrapper, wanted in ORIENTATIONS.items():
        if wrapper not in found:
            continue
        macro = found[wrapper]
        report(f"{wrapper} orientation", macro["orientation"] == wanted, f"{macro['orientation']} (planned {wanted}, never rotated)")
        report(f"{wrapper} halo", macro["cells_in_halo"] == 0, f"{macro['cells_in_halo']} cells within {HALO_UM:.0f} um")
        report(f"{wrapper} placement", macro["status"] in ("FIRM", "LOCKED", "COVER"), macro["status"])
    check_macro_clearance(facts, found)


def check_macro_clearance(facts, found):
    core_x0, core_y0, core_x1, core_y1 = facts["core"]
    for wrapper, macro in sorted(found.items()):
        x0, y0, x1, y1 = macro["box"]
        inside = core_x0 <= x0 and core_y0 <= y0 and x1 <= core_x1 and y1 <= core_y1
        report(f"{wrapper} inside the core", inside, f"box {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}")

        # Measure the gap to the nearest other memory
        nearest = None
        for other_wrapper, other in found.items():
            if other_wrapper == wrapper:
                continue
            ox0, oy0, ox1, oy1 = other["box"]
            gap = max(ox0 - x1, x0 - ox1, oy0 - y1, y0 - oy1)
            if nearest is None or gap < nearest[0]:
                nearest = (gap, other_wrapper)
        if nearest:
            report(f"{wrapper} clear of other memories", nearest[0] >= HALO_UM,
                   f"{nearest[0]:.2f} um to {nearest[1]} (at least the {HALO_UM:.0f} um halo)")


def check_sides(facts):
    ports = {port["port"]: port for port in facts["ports"]}
    for side, stems in SIDES.items():
        names = sorted(name for name in ports if name.split("[")[0] in stems)
        wrong = [name for name in names if ports[name].get("side") != side]
        report(f"{side} pads", bool(names) and not wrong, f"{len(names)} ports" + (f", off side: {wrong}" if wrong else ""))
    south = sorted((port["x"], port["port"]) for port in facts["ports"] if port.get("side") == "south")
    first = south[0][1] if south else None
    report("clk_core at the southwest end", first == "clk_core", f"westmost south pad is {first}")


def check_layers(facts):
    low, high = facts["routing_layers"]
    passed = low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1]
    report("signal routing layers", passed, f"{low} to {high} (within Metal1 to Metal5, top Metal5)")


def check_groups(facts):
    groups = facts["scan_groups"]
    total = sum(groups.values())
    report("scan flops on a group clock", total > 0 and groups.get("none", 0) == 0,
           f"{total - groups.get('none', 0)} of {total}")
    low, high = GROUP_SHARE
    for group in ("0", "1", "2", "3"):
        share = 100.0 * groups.get(group, 0) / total if total else 0.0
        report(f"group {group} share", low <= share <= high, f"{share:.2f}% ({groups.get(group, 0)} flops; wanted {low} to {high}%)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", default="build/briar_vrc/place_facts.json")
    parser.add_argument("--floorplan", default="build/briar_vrc/floorplan.json")
    arguments = parser.parse_args()

    print(f"check: reading {arguments.floorplan} and {arguments.facts}", flush=True)
    floorplan = load(arguments.floorplan)
    facts = load(arguments.facts)
    if floorplan and facts:
        try:
            check_utilization(floorplan, facts)
            check_macros(facts)
            check_sides(facts)
            check_layers(facts)
            check_groups(facts)
        except (KeyError, TypeError, IndexError, ValueError) as error:
            report("facts readable", False, f"{type(error).__name__}: {error}")

    passed = bool(results) and all(results)
    print(f"check: {results.count(True)} passed, {results.count(False)} failed")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
