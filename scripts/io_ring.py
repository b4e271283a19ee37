#!/usr/bin/env python3
# Static IR drop of the I/O pad ring

import argparse
import json
import os
import re
import subprocess
import sys
import time

RAILS = ["iovdd", "iovss"]
RAIL_LAYERS = ["Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
RAIL_VIAS = ["Via3", "Via4", "TopVia1", "TopVia2"]
PLATE_LAYERS = ["Metal2"] + RAIL_LAYERS
SOURCE_CELL = {"iovdd": "sg13g2_IOPadIOVdd", "iovss": "sg13g2_IOPadIOVss"}
LIMIT_PCT = 2.0
CORNER_SIZE = 180.0


def fail(message):
    print(f"io ring: {message}")
    print("IO RING FAIL")
    sys.exit(1)


def say(message):
    print(f"io ring: {message}", flush=True)


def strip_comment(line):
    return line.split("#", 1)[0]


def read_tech_lef(path):
    """Sheet resistance, cut resistance and average current limit per layer."""
    layers = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = strip_comment(line).replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                name = words[1]
                layers[name] = {}
            elif words[0] == "END" and name is not None and len(words) >= 2 and words[1] == name:
                name = None
            elif name is not None and words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif name is not None and words[0] == "RESISTANCE":
                if words[1] == "RPERSQ":
                    layers[name]["rpersq"] = float(words[2])
                else:
                    layers[name]["rcut"] = float(words[1])
            elif name is not None and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                layers[name]["jmax"] = float(words[2])
    for layer in PLATE_LAYERS:
        if "rpersq" not in layers.get(layer, {}) or "jmax" not in layers[layer]:
            fail(f"{path}: {layer} lacks RESISTANCE RPERSQ or DCCURRENTDENSITY AVERAGE")
    for via in ["Via2"] + RAIL_VIAS:
        if "rcut" not in layers.get(via, {}) or "jmax" not in layers[via]:
            fail(f"{path}: {via} lacks RESISTANCE or DCCURRENTDENSITY AVERAGE")
    return layers


def read_lef_macros(path):
    """Macro sizes, classes and pin rectangles of a LEF."""
    macros = {}
    macro = pin = layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = strip_comment(line).replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"name": words[1], "pins": {}, "size": None, "class": ""}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None and not in_obs:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif key == "OBS":
                in_obs = True
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and pin is not None and not in_obs:
                macro["pins"][pin].append((layer, tuple(float(w) for w in words[1:5])))
            elif key == "END" and len(words) >= 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
                    in_obs = False
            elif key == "END" and in_obs:
                in_obs = False
    return macros


def read_lyp(path):
    """GDS layer and datatype of each drawing layer in the KLayout layer properties."""
    with open(path) as handle:
        text = handle.read()
    numbers = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, flags=re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)[^<]*</source>", block)
        if name and source and name.group(1).endswith(".drawing"):
            numbers[name.group(1)[:-len(".drawing")]] = [int(source.group(1)), int(source.group(2))]
    for layer in PLATE_LAYERS + ["Via2"] + RAIL_VIAS:
        if layer not in numbers:
            fail(f"{path} has no {layer}.drawing layer")
    return numbers


def read_def(path):
    """Die area, and every placed component with master, place and orientation."""
    die = None
    components = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(w) for w in re.findall(r"-?\d+", line)]
                die = [v / 1000 for v in numbers[:4]]
            if not inside:
                if line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            components_line = statement
            statement = []
            match = re.match(r"^- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ", " ".join(components_line))
            if not match:
                components[components_line[1] if len(components_line) > 1 else "?"] = {"unparsed": " ".join(components_line)}
                continue
            name, master, x, y, orient = match.groups()
            components[name] = {"master": master, "x": int(x) / 1000, "y": int(y) / 1000, "orient": orient}
    if die is None or not inside:
        fail(f"{path} lacks DIEAREA or COMPONENTS")
    if statement:
        fail(f"{path}: COMPONENTS section does not end")
    return die, components


def transform(orient, width, height, x, y):
    """Map a macro point to the placed frame (origin at the placed bounding box corner)."""
    return {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def placed_box(component, size):
    width, height = size
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def gds_query(request_path):
    """Count via cuts and measure plates in the kit's I/O GDS (runs under the klayout Python)."""
    import klayout.db as kdb
    with open(request_path) as handle:
        request = json.load(handle)
    layout = kdb.Layout()
    layout.read(request["gds"])
    scale = 1 / layout.dbu
    indexes = {}
    for name, (number, datatype) in request["layers"].items():
        index = layout.find_layer(number, datatype)
        if index is None:
            raise SystemExit(f"GDS has no layer {name} {number}/{datatype}")
        indexes[name] = index

    def box_region(rects):
        region = kdb.Region()
        for x0, y0, x1, y1 in rects:
            region.insert(kdb.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))
        return region.merged()

    answer = {}
    for master, jobs in request["masters"].items():
        cell = layout.cell(master)
        if cell is None:
            raise SystemExit(f"GDS has no cell {master}")
        shapes = {name: kdb.Region(cell.begin_shapes_rec(index)).merged() for name, index in indexes.items()}
        result = {}
        for rail, job in jobs.items():
            entry = {"cuts": {}, "corner_area": {}, "plates": []}

            # count the cuts between the strips of neighbouring layers
            for via, (lower, upper) in job["via_pairs"].items():
                overlap = box_region(job["strips"].get(lower, [])) & box_region(job["strips"].get(upper, []))
                cuts = kdb.Region(cell.begin_shapes_rec(indexes[via])) & overlap
                entry["cuts"][via] = cuts.count()

            # measure the turned strips of a corner
            if job.get("corner"):
                for layer, stubs in job["strips"].items():
                    polygons = shapes[layer].interacting(box_region(stubs))
                    entry["corner_area"][layer] = polygons.area() / scale / scale

            # find the plates from the pad pin to the rail
            if job.get("pad_rect"):
                pad = box_region([job["pad_rect"]])
                top = job["pad_rect"][3]
                for layer in job["plate_layers"]:
                    polygons = shapes[layer].interacting(pad)
                    strips = job["strips"].get(layer)
                    via_cuts = None
                    if strips:
                        joined = polygons & box_region(strips)
                        target = layer
                    elif layer != job["plate_layers"][0]:
                        continue
                    else:
                        rail_m3 = box_region(job["strips"][job["first_rail_layer"]])
                        via_cuts = kdb.Region(cell.begin_shapes_rec(indexes[job["plate_via"]]))
                        joined = (polygons & rail_m3) & via_cuts
                        target = job["first_rail_layer"]
                    if joined.is_empty():
                        continue
                    reach = min(box.bottom for box in (p.bbox() for p in joined.each())) / scale
                    band = polygons & box_region([[-1e3, top, 1e3, reach]])
                    plate = {"layer": layer, "target": target, "gap": reach - top, "area": band.area() / scale / scale}
                    if via_cuts is not None:
                        plate["pad_cuts"] = (via_cuts & pad).count()
                        plate["rail_cuts"] = joined.count()
                        plate["via"] = job["plate_via"]
                    entry["plates"].append(plate)
            result[rail] = entry
        answer[master] = result
    print(json.dumps(answer))


def rail_strips(macro, rail):
    """Strips of a rail per layer: rectangles that span the cell along the ring."""
    width = macro["size"][0]
    strips = {layer: [] for layer in RAIL_LAYERS}
    stubs = {layer: [] for layer in RAIL_LAYERS}
    for layer, rect in macro["pins"].get(rail, []):
        if layer not in strips:
            continue
        if rect[0] <= 1e-6 and rect[2] >= width - 1e-6:
            strips[layer].append(list(rect))
        else:
            stubs[layer].append(list(rect))
    return strips, stubs


def pad_pin_rect(macro, rail):
    """The pin rectangle at the pad edge of a supply cell (its bond pad side)."""
    for layer, rect in macro["pins"].get(rail, []):
        if layer == "TopMetal2" and rect[1] <= 1e-6 and rect[3] < 10:
            return list(rect)
    return None


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--gds-query":
        gds_query(sys.argv[2])
        return
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
    parser = argparse.ArgumentParser(description="Static IR drop of the IOVDD and IOVSS pad ring rails")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--io-lef", required=True)
    parser.add_argument("--bond-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--gds", required=True, help="kit I/O GDS for the via counts")
    parser.add_argument("--lyp", default=os.path.join(kit, "libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--currents", required=True, help="currents.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--workload")
    parser.add_argument("--corner")
    parser.add_argument("--scale", type=float)
    parser.add_argument("--omit", action="append", default=[], help="supply pad left unbonded")
    parser.add_argument("--python-exe", default=os.environ.get("PYTHON_EXE", ""), help="Python with the klayout module")
    args = parser.parse_args()
    started = time.time()
    for path in (args.def_path, args.io_lef, args.bond_lef, args.tech_lef, args.gds, args.lyp, args.currents):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if not args.python_exe:
        fail("no Python with the klayout module: set PYTHON_EXE or pass --python-exe")
    # Keep the solver on one thread: the machine's BLAS would otherwise take every core.
    for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
        os.environ.setdefault(variable, "1")
    import numpy
    os.makedirs(args.out, exist_ok=True)

    # read the kit
    tech = read_tech_lef(args.tech_lef)
    macros = read_lef_macros(args.io_lef)
    bond = read_lef_macros(args.bond_lef)
    if "bondpad_70x70" not in bond:
        fail(f"{args.bond_lef} has no bondpad_70x70")
    gds_layers = read_lyp(args.lyp)
    say("GDS layers from " + os.path.basename(args.lyp) + ": "
        + ", ".join(f"{name} {gds_layers[name][0]}/{gds_layers[name][1]}" for name in RAIL_VIAS + ["Via2"]))

    # read the currents
    with open(args.currents) as handle:
        currents = json.load(handle)
    for key in ("corners", "pads", "governing", "scale"):
        if key not in currents:
            fail(f"{args.currents} lacks {key}")
    workload = args.workload or currents["governing"]["workload"]
    corner = args.corner or currents["governing"]["corner"]
    scale = args.scale if args.scale is not None else currents["scale"]
    if corner not in currents["corners"]:
        fail(f"corner {corner} is not in {args.currents}")
    iovdd_v = currents["corners"][corner]["iovdd_v"]

    # read the pad ring from the DEF
    say(f"reading {args.def_path}")
    die, components = read_def(args.def_path)
    ring = {}
    bonds = {}
    corners = [name for name, c in components.items() if c.get("master") in macros and macros[c["master"]]["size"] == (CORNER_SIZE, CORNER_SIZE)]
    if len(corners) != 4:
        fail(f"the DEF has {len(corners)} corner cells, not 4")
    corner_boxes = [placed_box(components[n], macros[components[n]["master"]]["size"]) for n in corners]
    inner = (min(b[2] for b in corner_boxes), min(b[3] for b in corner_boxes), max(b[0] for b in corner_boxes), max(b[1] for b in corner_boxes))
    outer = (min(b[0] for b in corner_boxes), min(b[1] for b in corner_boxes), max(b[2] for b in corner_boxes), max(b[3] for b in corner_boxes))
    for name, component in components.items():
        if "unparsed" in component:
            fail(f"unparsed DEF component line: {component['unparsed'][:160]}")
        master = component["master"]
        x, y = component["x"], component["y"]
        in_band = outer[0] <= x < outer[2] and outer[1] <= y < outer[3] and not (inner[0] <= x < inner[2] and inner[1] <= y < inner[3])
        if master in macros:
            if macros[master]["size"] is None:
                fail(f"LEF macro {master} has no SIZE")
            ring[name] = dict(component, box=placed_box(component, macros[master]["size"]))
        elif master in bond:
            bonds[name] = component
        elif in_band:
            fail(f"component {name} in the pad ring has master {master}, which no LEF holds")
    say(f"{len(ring)} pad ring cells, {len(bonds)} bond pads")

    # check the pad list against the currents
    pads = sorted(n for n, c in ring.items() if c["master"].startswith("sg13g2_IOPad"))
    for name in pads:
        if name not in currents["pads"]:
            fail(f"pad {name} is in the DEF but not in {args.currents}")
        if currents["pads"][name]["cell"] != ring[name]["master"]:
            fail(f"pad {name} is {ring[name]['master']} in the DEF but {currents['pads'][name]['cell']} in {args.currents}")
    for name, entry in currents["pads"].items():
        if name not in ring:
            kind = "supply pad" if entry["cell"] in SOURCE_CELL.values() else "pad"
            fail(f"{kind} {name} of {args.currents} is missing from the DEF")
        if workload not in entry or corner not in entry[workload]:
            fail(f"{args.currents} has no {workload}/{corner} current for {name}")
    sources = {rail: sorted(n for n in pads if ring[n]["master"] == SOURCE_CELL[rail]) for rail in RAILS}
    for omitted in args.omit:
        if not any(omitted in s for s in sources.values()):
            fail(f"--omit {omitted}: no such supply pad in the DEF")
    for rail in RAILS:
        for name in sources[rail]:
            if f"IO_BOND_{name}" not in bonds:
                fail(f"supply pad {name} has no bond pad IO_BOND_{name} in the DEF")
        sources[rail] = [n for n in sources[rail] if n not in args.omit]
        if not sources[rail]:
            fail(f"no {rail} supply pad is left")

    # order the ring and look for gaps
    mid_x = (die[0] + die[2]) / 2
    mid_y = (die[1] + die[3]) / 2
    sides = {"south": [], "east": [], "north": [], "west": []}
    corner_at = {}
    for name, cell in ring.items():
        box = cell["box"]
        if name in corners:
            key = ("north" if box[1] > mid_y else "south") + ("east" if box[0] > mid_x else "west")
            corner_at[key] = name
        elif cell["orient"] in ("W", "E", "FW", "FE"):
            sides["east" if box[0] > mid_x else "west"].append(name)
        else:
            sides["north" if box[1] > mid_y else "south"].append(name)
    if len(corner_at) != 4:
        fail("the corner cells do not sit at the four corners")
    sides["south"].sort(key=lambda n: ring[n]["box"][0])
    sides["east"].sort(key=lambda n: ring[n]["box"][1])
    sides["north"].sort(key=lambda n: -ring[n]["box"][0])
    sides["west"].sort(key=lambda n: -ring[n]["box"][1])
    order = []
    gaps = []
    walk = [("southwest", "south"), ("southeast", "east"), ("northeast", "north"), ("northwest", "west")]
    for step, (corner_key, side) in enumerate(walk):
        order.append(corner_at[corner_key])
        previous = corner_at[corner_key]
        chain = sides[side] + [corner_at[walk[(step + 1) % 4][0]]]
        for name in chain:
            a = ring[previous]["box"]
            b = ring[name]["box"]
            if side in ("south", "north"):
                if side == "south":
                    low, high = a[2], b[0]
                else:
                    low, high = b[2], a[0]
            else:
                if side == "east":
                    low, high = a[3], b[1]
                else:
                    low, high = b[3], a[1]
            if abs(high - low) > 1e-3:
                gaps.append(f"{side} side: {high - low:+.3f} um between {previous} and {name} at ({(a[0] + a[2]) / 2:.1f}, {(a[1] + a[3]) / 2:.1f})")
            if name != chain[-1]:
                order.append(name)
            previous = name
    if gaps:
        for gap in gaps:
            say(f"gap in the rails: {gap}")
        fail(f"{len(gaps)} gap(s) or overlap(s) break the pad ring rails")
    say(f"ring closed: {len(order)} cells in order, no gap")

    # ask the GDS for via counts, corner strips and supply pad plates
    request = {"gds": args.gds, "layers": {name: gds_layers[name] for name in PLATE_LAYERS + ["Via2"] + RAIL_VIAS}, "masters": {}}
    strips = {}
    for master in sorted({ring[n]["master"] for n in order}):
        macro = macros[master]
        jobs = {}
        for rail in RAILS:
            through, stubs = rail_strips(macro, rail)
            is_corner = macro["size"] == (CORNER_SIZE, CORNER_SIZE)
            job = {"strips": stubs if is_corner else through, "corner": is_corner,
                   "via_pairs": {via: [RAIL_LAYERS[i], RAIL_LAYERS[i + 1]] for i, via in enumerate(RAIL_VIAS)}}
            if not is_corner and not any(through.values()):
                fail(f"LEF macro {master} carries no {rail} strip across the cell")
            if master == SOURCE_CELL[rail]:
                rect = pad_pin_rect(macro, rail)
                if rect is None:
                    fail(f"LEF macro {master} has no {rail} pad pin on TopMetal2")
                job.update({"pad_rect": rect, "plate_layers": PLATE_LAYERS, "first_rail_layer": RAIL_LAYERS[0], "plate_via": "Via2"})
            jobs[rail] = job
            strips[(master, rail)] = (through, stubs)
        request["masters"][master] = jobs
    request_path = os.path.join(args.out, "gds_request.json")
    with open(request_path, "w") as handle:
        json.dump(request, handle)
    say(f"counting vias in {args.gds} with {args.python_exe}")
    query = subprocess.run([args.python_exe, os.path.abspath(__file__), "--gds-query", request_path], capture_output=True, text=True)
    if query.returncode != 0:
        fail(f"GDS query failed: {(query.stderr or query.stdout).strip()[-400:]}")
    try:
        measured = json.loads(query.stdout.strip().splitlines()[-1])
    except (ValueError, IndexError):
        fail("GDS query printed no result")

    # build the network: one node per cell per layer
    nodes = {}

    def node(key):
        if key not in nodes:
            nodes[key] = len(nodes)
        return nodes[key]

    networks = {}
    notes = []
    for rail in RAILS:
        resistors = []
        conductance = {}
        for position, name in enumerate(order):
            master = ring[name]["master"]
            macro = macros[master]
            through, stubs = strips[(master, rail)]
            gds = measured[master][rail]
            half = {}
            if macro["size"] == (CORNER_SIZE, CORNER_SIZE):
                for layer in RAIL_LAYERS:
                    pieces = stubs.get(layer, [])
                    if not pieces:
                        continue
                    area = gds["corner_area"].get(layer, 0.0)
                    widths = [max(r[2] - r[0], r[3] - r[1]) for r in pieces]
                    if area <= 0:
                        fail(f"corner {master}: no {layer} {rail} strip found in the GDS")
                    # Each turned strip has two stubs; its length is its area over its width.
                    width = sum(widths) / 2
                    length = area / (width if width > 0 else 1)
                    half[layer] = (tech[layer]["rpersq"] * length / width / 2, width)
            else:
                length = macro["size"][0]
                for layer in RAIL_LAYERS:
                    width = sum(r[3] - r[1] for r in through.get(layer, []))
                    if width > 0:
                        half[layer] = (tech[layer]["rpersq"] * length / 2 / width, width)
            conductance[name] = half
            for via, (lower, upper) in zip(RAIL_VIAS, zip(RAIL_LAYERS, RAIL_LAYERS[1:])):
                cuts = gds["cuts"].get(via, 0)
                if cuts > 0 and lower in half and upper in half:
                    resistors.append({"a": (name, lower), "b": (name, upper), "r": tech[via]["rcut"] / cuts,
                                      "kind": "via", "layer": via, "cuts": cuts, "cell": name})
        for index, name in enumerate(order):
            after = order[(index + 1) % len(order)]
            for layer in RAIL_LAYERS:
                if layer in conductance[name] and layer in conductance[after]:
                    r = conductance[name][layer][0] + conductance[after][layer][0]
                    width = min(conductance[name][layer][1], conductance[after][layer][1])
                    resistors.append({"a": (name, layer), "b": (after, layer), "r": r, "kind": "metal",
                                      "layer": layer, "width": width, "cell": name})

        # join each supply pad's bond pad to its rail
        plates = {}
        for name in sorted(n for n in pads if ring[n]["master"] == SOURCE_CELL[rail]):
            gds = measured[ring[name]["master"]][rail]
            if not gds["plates"]:
                fail(f"{ring[name]['master']}: no metal joins the {rail} pad pin to the rail in the GDS")
            bond_r = tech["TopMetal2"]["rpersq"] * 0.5
            resistors.append({"a": (name, "bond"), "b": (name, "pin"), "r": bond_r, "kind": "bond", "layer": "TopMetal2", "cell": name})
            for plate in gds["plates"]:
                width = plate["area"] / plate["gap"] if plate["gap"] > 0 else 0
                if width <= 0:
                    continue
                r = tech[plate["layer"]]["rpersq"] * plate["gap"] / width
                if "via" in plate:
                    r += tech[plate["via"]]["rcut"] / max(plate["pad_cuts"], 1) + tech[plate["via"]]["rcut"] / max(plate["rail_cuts"], 1)
                resistors.append({"a": (name, "pin"), "b": (name, plate["target"]), "r": r, "kind": "plate",
                                  "layer": plate["layer"], "width": width, "cell": name, "plate": plate})
                plates.setdefault(ring[name]["master"], []).append(plate)
        networks[rail] = {"resistors": resistors, "plates": plates}

    # describe the supply pad paths once
    for rail in RAILS:
        for master, found in networks[rail]["plates"].items():
            seen = {}
            for plate in found:
                seen[plate["layer"]] = plate
            for plate in seen.values():
                text = (f"{master} {rail}: bond pad to rail through a {plate['layer']} plate {plate['gap']:.2f} um long, "
                        f"{plate['area'] / plate['gap']:.1f} um average width (GDS), to the {plate['target']} strips")
                if "via" in plate:
                    text += f", with {plate['pad_cuts']} {plate['via']} cuts at the pad pin and {plate['rail_cuts']} at the rail"
                notes.append(text)
    notes.append("the bond pad is an ideal source at its centre, half a square of its TopMetal2 to the pad cell's pad pin")

    # solve each rail
    results = {}
    spice_ports = list(pads)
    for rail in RAILS:
        resistors = networks[rail]["resistors"]
        keys = {}
        for resistor in resistors:
            for end in (resistor["a"], resistor["b"]):
                keys.setdefault(end, len(keys))
        fixed = {(name, "bond") for name in sources[rail]}
        attach = {}
        for name in order:
            layers = [layer for layer in RAIL_LAYERS if (name, layer) in keys]
            if layers:
                attach[name] = (name, layers[0])
        sinks = {}
        for name in pads:
            amps = currents["pads"][name][workload][corner][f"{rail}_ma"] * 1e-3 * scale
            if name not in attach:
                fail(f"pad {name} has no {rail} rail node")
            sinks[attach[name]] = sinks.get(attach[name], 0.0) + amps

        # check that every node reaches a source
        neighbours = {key: [] for key in keys}
        for resistor in resistors:
            neighbours[resistor["a"]].append(resistor["b"])
            neighbours[resistor["b"]].append(resistor["a"])
        reached = set(fixed)
        frontier = list(fixed)
        while frontier:
            current = frontier.pop()
            for other in neighbours[current]:
                if other not in reached:
                    reached.add(other)
                    frontier.append(other)
        stranded = [key for key in sinks if key not in reached]
        if stranded:
            fail(f"{rail}: {len(stranded)} pads reach no supply pad, first {stranded[0][0]}")
        free = [key for key in keys if key not in fixed and key in reached]
        index = {key: i for i, key in enumerate(free)}
        size = len(free)
        matrix = numpy.zeros((size, size))
        rhs = numpy.zeros(size)
        for resistor in resistors:
            g = 1.0 / resistor["r"]
            a, b = resistor["a"], resistor["b"]
            if a in index:
                matrix[index[a], index[a]] += g
            if b in index:
                matrix[index[b], index[b]] += g
            if a in index and b in index:
                matrix[index[a], index[b]] -= g
                matrix[index[b], index[a]] -= g
        for key, amps in sinks.items():
            rhs[index[key]] -= amps
        solution = numpy.linalg.solve(matrix, rhs)
        if not numpy.all(numpy.isfinite(solution)):
            fail(f"{rail}: the network has no finite solution")
        residual = numpy.max(numpy.abs(matrix @ solution - rhs)) if size else 0.0
        voltage = {key: 0.0 for key in fixed}
        for key, i in index.items():
            voltage[key] = float(solution[i])

        # report drops, source currents and current density
        drops = {name: -voltage[attach[name]] * 1e3 for name in pads}
        worst_name = max(drops, key=drops.get)
        for name in order:
            key = attach.get(name)
            if key in voltage and -voltage[key] * 1e3 > drops[worst_name] + 1e-12:
                worst_name = name
        worst_mv = -voltage[attach[worst_name]] * 1e3
        box = ring[worst_name]["box"]
        supply = {}
        density = {}
        for resistor in resistors:
            amps = (voltage.get(resistor["a"], 0.0) - voltage.get(resistor["b"], 0.0)) / resistor["r"]
            resistor["ma"] = amps * 1e3
            if resistor["kind"] == "bond" and resistor["a"][0] in sources[rail]:
                supply[resistor["a"][0]] = amps * 1e3
            layer = resistor["layer"]
            if resistor["kind"] == "via":
                use = abs(amps) * 1e3 / resistor["cuts"] / tech[layer]["jmax"]
                label = f"{layer} ({resistor['cuts']} cuts)"
            elif resistor["kind"] in ("metal", "plate"):
                use = abs(amps) * 1e3 / resistor["width"] / tech[layer]["jmax"]
                label = f"{layer} ({resistor['width']:.1f} um)"
            else:
                continue
            group = f"{resistor['kind']} {layer}"
            if group not in density or use > density[group]["use"]:
                density[group] = {"use": use, "ma": abs(amps) * 1e3, "where": resistor["cell"], "label": label,
                                  "limit": tech[layer]["jmax"], "unit": "mA per cut" if resistor["kind"] == "via" else "mA/um"}
        total_sink = sum(sinks.values()) * 1e3
        results[rail] = {
            "worst_mv": worst_mv, "worst_pct": worst_mv / 1e3 / iovdd_v * 100, "worst_instance": worst_name,
            "worst_xy_um": [(box[0] + box[2]) / 2, (box[1] + box[3]) / 2],
            "pads_mv": drops, "supply_pads_ma": supply, "total_ma": total_sink, "density": density,
            "nodes": size + len(fixed), "resistors": len(resistors), "residual_a": float(residual),
        }
        results[rail]["verdict"] = "PASS" if results[rail]["worst_pct"] <= LIMIT_PCT else "FAIL"

        # write the SPICE subcircuit
        def spice_node(key):
            name, layer = key
            if name in pads and ring[name]["master"] == SOURCE_CELL[rail] and layer == "bond":
                return name
            if name in pads and ring[name]["master"] != SOURCE_CELL[rail] and key == attach[name]:
                return name
            return f"n{order.index(name)}_{layer}"
        lines = [f"* IO ring {rail}: resistors from the kit's I/O LEF and GDS, sheet and cut resistances from the technology LEF",
                 f".subckt io_ring_{rail} " + " ".join(spice_ports)]
        for number, resistor in enumerate(resistors):
            lines.append(f"R{number} {spice_node(resistor['a'])} {spice_node(resistor['b'])} {resistor['r']:.6g}")
        lines.append(f".ends io_ring_{rail}")
        with open(os.path.join(args.out, f"ring_{rail}.sp"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        say(f"{rail}: {results[rail]['nodes']} nodes, {len(resistors)} resistors, worst drop {worst_mv:.3f} mV "
            f"({results[rail]['worst_pct']:.4f}% of {iovdd_v} V) at {worst_name}")

    # write ring.json
    verdict = "PASS" if all(results[r]["verdict"] == "PASS" for r in RAILS) else "FAIL"
    document = {
        "workload": workload, "corner": corner, "scale": scale, "iovdd_v": iovdd_v, "limit_pct": LIMIT_PCT,
        "omitted": args.omit, "order": order,
        "rails": {rail: {k: v for k, v in results[rail].items()} for rail in RAILS},
        "supply_pads": {rail: results[rail]["supply_pads_ma"] for rail in RAILS},
        "spice_ports": spice_ports,
        "spice": {rail: f"ring_{rail}.sp" for rail in RAILS},
        "spice_port_nodes": "a supply pad's port is its bond pad; every other pad's port is its cell's lowest rail node (Metal3 in the kit)",
        "gds_layers": {name: gds_layers[name] for name in ["Via2"] + RAIL_VIAS},
        "via_cuts": {master: {rail: measured[master][rail]["cuts"] for rail in RAILS} for master in measured},
        "notes": notes, "verdict": verdict,
    }
    with open(os.path.join(args.out, "ring.json"), "w") as handle:
        json.dump(document, handle, indent=1)

    # write ring.txt
    lines = ["I/O pad ring static IR drop", ""]
    lines.append(f"DEF: {args.def_path}")
    lines.append(f"Currents: {args.currents}, workload {workload}, corner {corner} (IOVDD {iovdd_v} V), scaled by {scale:g}")
    if args.omit:
        lines.append(f"Supply pads left out: {', '.join(args.omit)}")
    lines.append(f"Ring: {len(order)} cells (pads, corners and I/O fillers) abutting with no gap; one node per cell per layer on "
                 + ", ".join(RAIL_LAYERS) + "; the strips of a rail on one layer are joined in each cell.")
    lines.append("Sheet and cut resistances and DCCURRENTDENSITY AVERAGE from the technology LEF; strips from the kit's I/O LEF;")
    lines.append("via cuts counted per cell master in the kit's I/O GDS inside the overlap of a rail's strips on the two layers, with")
    lines.append("the GDS layer numbers of the KLayout layer properties " + os.path.basename(args.lyp) + ": "
                 + ", ".join(f"{name} {gds_layers[name][0]}/{gds_layers[name][1]}" for name in RAIL_VIAS) + ".")
    lines.append("Each pad draws its current at its cell's lowest rail node (Metal3 in the kit's cells), where its drivers join the rail;")
    lines.append("supply pads are ideal sources at their bond pads.")
    for note in notes:
        lines.append(f"  {note}")
    lines.append("")
    lines.append("Via cuts per cell master (iovdd / iovss): " + ", ".join(
        f"{master} " + "/".join(str(sum(measured[master][rail]["cuts"].values())) for rail in RAILS) for master in sorted(measured)))
    lines.append("")
    for rail in RAILS:
        result = results[rail]
        lines.append(f"{rail.upper()}: total {result['total_ma']:.4f} mA, worst drop {result['worst_mv']:.4f} mV = {result['worst_pct']:.5f}% "
                     f"of {iovdd_v} V at {result['worst_instance']} ({result['worst_xy_um'][0]:.1f}, {result['worst_xy_um'][1]:.1f}) um, "
                     f"limit {LIMIT_PCT}%: {result['verdict']}")
        lines.append(f"  supply pad currents (mA): " + ", ".join(f"{n} {v:.4f}" for n, v in sorted(result["supply_pads_ma"].items())))
        lines.append("  current density, worst per layer:")
        for group, item in sorted(result["density"].items()):
            lines.append(f"    {group:<20} {item['ma']:9.4f} mA on {item['label']:<22} at {item['where']:<28} "
                         f"{item['use'] * 100:8.4f}% of {item['limit']:g} {item['unit']}")
        lines.append("    the kit documents no current limit for the bond pad or the wire bond; the plate rows use the layer's metal limit")
        lines.append("    on the plate's average width, since the kit gives no limit for the pad cell's internal connection.")
        lines.append(f"  network: {result['nodes']} nodes, {result['resistors']} resistors, solver residual {result['residual_a']:.2e} A")
        lines.append("")
    lines.append(f"Drop per pad (mV), {workload} at {corner}, x{scale:g}:")
    lines.append(f"  {'pad':<26} {'cell':<20} {'iovdd':>10} {'iovss':>10}")
    for name in order:
        if name in pads:
            lines.append(f"  {name:<26} {ring[name]['master']:<20} {results['iovdd']['pads_mv'][name]:10.4f} {results['iovss']['pads_mv'][name]:10.4f}")
    lines.append("")
    lines.append(f"Run time {time.time() - started:.1f} s")
    lines.append(f"IO RING {verdict}")
    with open(os.path.join(args.out, "ring.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for rail in RAILS:
        result = results[rail]
        print(f"io ring: {rail} worst drop {result['worst_mv']:.4f} mV ({result['worst_pct']:.5f}% of {iovdd_v} V) "
              f"at {result['worst_instance']}: {result['verdict']}")
    print(f"IO RING {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
