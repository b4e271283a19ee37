# Briar-VRC GDS with seal ring and fill

import re
import sys
import time

import pya

start = time.time()


def report(message):
    print(f"gds: {message} ({time.time() - start:.0f} s)", flush=True)


# Read the routed DEF with every LEF
# The LEF files are given by absolute path, because the platform's .lyt looks for them beside the DEF and a miss only drops the vias with a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.map_file = map_file
options.lefdef_config.read_lef_with_def = False
merged = pya.Layout()
merged.read(def_file, options)
top_name = merged.top_cell().name
report(f"read {def_file}, top cell {top_name}")

# Replace the LEF views with the cells' GDS
for cell in merged.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    merged.read(gds)
report(f"read {len(gds_files.split())} GDS files")

# Keep only the design's own tree
layout = pya.Layout()
layout.dbu = merged.dbu
top = layout.create_cell(top_name)
top.copy_tree(merged.cell(top_name))
merged = None

# Check every cell for a layout
# The SRAM bit-cell frame cells are empty in the kit's GDS by design.
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not empty_allowed.match(cell.name)]
if empty:
    print(f"gds: cells without layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)
report(f"{layout.cells()} cells, none without layout")


def um(value):
    return int(round(value / layout.dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


die = top.bbox()
report(f"die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um")

# Mark the die boundary
# The density deck takes its chip area from prBoundary, which would otherwise be only the union of the cell outlines.
top.shapes(layer(189, 0)).insert(die)

# Add the seal ring in the top cell
# The kit's seal ring is a PCell whose w and l exclude its edge box of 25 um on each side. Its shapes are flattened into the top cell, since the layout must hold no cell that the database lacks.
seal_library = pya.Library.library_by_name("SG13_dev")
seal_declaration = seal_library.layout().pcell_declaration("sealring")
edge_box = 25.0
seal_parameters = {
    "l": f"{die.width() * layout.dbu - 2 * edge_box}u",
    "w": f"{die.height() * layout.dbu - 2 * edge_box}u",
}
seal_cell = layout.add_pcell_variant(seal_library, seal_declaration.id(), seal_parameters)
seal_instance = top.insert(pya.CellInstArray(seal_cell, pya.Trans(die.left, die.bottom)))
seal_box = seal_instance.bbox()
seal_instance.flatten()
layout.cleanup()
report(f"seal ring from ({seal_box.left * layout.dbu:.1f}, {seal_box.bottom * layout.dbu:.1f}) to ({seal_box.right * layout.dbu:.1f}, {seal_box.top * layout.dbu:.1f}) um")
if seal_box != die:
    print("gds: seal ring does not match the die")
    sys.exit(1)

# Find the area inside the seal ring
edge_seal = pya.Region(top.shapes(layer(39, 0)))
inside_seal = edge_seal.merged().holes().sized(-um(2.0))
report(f"inside the seal ring: {inside_seal.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

# Collect instance outlines
# Pads, bond pads and SRAMs keep every fill out of their outlines, and no device-layer fill may lie over any cell.
macro_outlines = pya.Region()
cell_outlines = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_"):
        continue
    cell_outlines.insert(instance.bbox())
    if not re.match(r"sg13g2_[a-z]", cell.name) or cell.name.startswith("sg13g2_IOPad") or cell.name.startswith("sg13g2_Corner") or cell.name.startswith("sg13g2_Filler"):
        macro_outlines.insert(instance.bbox())
cell_outlines.merge()
macro_outlines.merge()
report(f"{cell_outlines.count()} cell outline polygons, {macro_outlines.count()} pad and macro polygons")


def grid(width, height, pitch_x, pitch_y):
    boxes = pya.Region()
    x = die.left
    while x + um(width) <= die.right:
        y = die.bottom
        while y + um(height) <= die.top:
            boxes.insert(pya.Box(x, y, x + um(width), y + um(height)))
            y += um(pitch_y)
        x += um(pitch_x)
    return boxes


# Place fill boxes clear of every keep-out
# Boxes are dropped when they touch a keep-out, which is much faster on a routed layer than cutting out the free area.
outside_seal = pya.Region(die) - inside_seal


def fill_layer(name, number, keep_out, patterns):
    target = layer(number, 22)
    blocked = keep_out + outside_seal
    total = 0
    for width, height, pitch_x, pitch_y, spacing in patterns:
        boxes = grid(width, height, pitch_x, pitch_y).not_interacting(blocked)
        top.shapes(target).insert(boxes)
        blocked += boxes.sized(um(spacing))
        total += boxes.count()
    report(f"{name}: {total} fill shapes")


# Fill the gaps between wires
# Where the router leaves parallel wires about 2 um apart, squares on a fixed grid rarely fit, so the free area itself is cut into fill. It is opened to the 1 um minimum width (MxFil.a1), kept 0.42 um from wires and earlier fill (MxFil.b, MxFil.c), and cut into tiles of at most 5 um (MxFil.a2). The opening can leave two corners closer than those rules allow, and every piece at such a corner is dropped.
def fill_gaps(name, number, keep_out):
    target = layer(number, 22)
    earlier_fill = pya.Region(top.shapes(target)).sized(um(0.42))
    free = pya.Region(die) - outside_seal - keep_out - earlier_fill
    free = free.sized(-um(0.5), -um(0.5), 2).sized(um(0.5), um(0.5), 2)
    tiles = grid(5.0, 5.0, 5.42, 5.42)
    pieces = (free & tiles).sized(-um(0.5), -um(0.5), 2).sized(um(0.5), um(0.5), 2)
    pieces.merge()

    # Drop the pieces that the opening left with a diagonal neck or gap
    markers = pieces.width_check(um(1.0)).polygons() + pieces.space_check(um(0.42)).polygons()
    pieces = pieces.not_interacting(markers)
    top.shapes(target).insert(pieces)
    report(f"{name}: {pieces.count()} gap fill shapes, {pieces.area() * layout.dbu ** 2:.0f} um2")


gap_fill_layers = ["Metal2", "Metal3"]

# Fill Metal1 to Metal5
# Each metal keeps 0.42 um from wires (MFil.c), and large squares go first with small ones in the gaps, as in the kit's own fill. Metal1 and Metal2 take a closer pitch than the kit's, because they came out near or under the 35% minimum (M1.j, M2.j) with it, and Metal2 closest, since its routing leaves the fewest gaps. The small squares keep at most 0.6 um apart on every layer, because over the busy core the 800 um windows fell under the 25% minimum (MxFil.h) with the kit's gaps, while open areas keep the large squares and stay well under the maximum.
metal_layers = [("Metal1", 8, 1.0), ("Metal2", 10, 0.6), ("Metal3", 30, 2.0), ("Metal4", 50, 2.0), ("Metal5", 67, 2.0)]
for name, number, spacing in metal_layers:
    iterator = top.begin_shapes_rec(layer(number, 0))
    iterator.unselect_cells("RM_IHPSG13_*")
    iterator.unselect_cells("sg13g2_IOPad*")
    wires = pya.Region(iterator)
    keep_out = wires.sized(um(0.42)) + macro_outlines.sized(um(0.42))
    large = 1.0 + spacing + 1.0
    small_spacing = min(spacing, 0.6)
    fill_layer(name, number, keep_out, [
        (large, large, large + spacing, large + spacing, spacing),
        (1.0, 1.0, 1.0 + small_spacing, 1.0 + small_spacing, small_spacing),
    ])
    if name in gap_fill_layers:
        fill_gaps(name, number, keep_out)

# Fill TopMetal1 and TopMetal2
# Fill keeps 3 um from the grid (TM1Fil.c, TM2Fil.c), and the kit's 3.05 um pitch gap avoids markers at exactly 3 um.
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    grid_metal = pya.Region(top.begin_shapes_rec(layer(number, 0)))
    keep_out = grid_metal.sized(um(3.0)) + macro_outlines.sized(um(3.0))
    fill_layer(name, number, keep_out, [(5.0, 10.0, 8.05, 13.05, 3.05)])

# Fill Activ and GatPoly outside every cell
# Each Activ square gets a GatPoly bar across it that overhangs both sides by 0.3 um, where GFil.j wants 0.18, as in the kit's own pattern. A keep-out of 1.4 um around each outline leaves the bars 1.1 um from Activ, GatPoly, Cont, implants and NWell inside the cells (AFil.c, AFil.d, GFil.d, GFil.e).
device_keep_out = cell_outlines.sized(um(1.4)) + outside_seal
activ_squares = grid(3.4, 3.4, 5.0, 5.0).not_interacting(device_keep_out)
top.shapes(layer(1, 22)).insert(activ_squares)
top.shapes(layer(5, 22)).insert(activ_squares.sized(um(0.3), -um(0.7)))
report(f"Activ and GatPoly: {activ_squares.count()} fill pairs")

# Write the GDS
save_options = pya.SaveLayoutOptions()
save_options.write_context_info = False
layout.write(output, save_options)
report(f"wrote {output}")
