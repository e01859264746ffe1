# Layout stream: kit cells, seal ring and fill
import os
import re
import subprocess
import sys

import pya

build = os.path.abspath(design_build)  # noqa: F821, given by klayout -rd
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
scripts = os.path.join(kit, "libs.tech", "klayout", "tech", "scripts")
top_name = "peccary_chip"
macros = [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]

# Views
lefs = [
    os.path.join(platform, "lef", name)
    for name in ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef"]
] + [os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", name + ".lef") for name in macros]
cell_gds = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
] + [os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", name + ".gds") for name in macros]


def stop(message):
    print("gds: " + message)
    sys.stdout.flush()
    os._exit(1)


kit_env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech", "klayout"))
for path in lefs + cell_gds:
    if not os.path.exists(path):
        stop("missing view " + path)

# Read the DEF with absolute LEF paths
# The technology's own LEF list counts from the DEF's folder, and a DEF read from elsewhere loses its vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print("gds: reading final.def")
layout.read(os.path.join(build, "final.def"), options)
top_index = layout.cell(top_name).cell_index()

# Replace the abstract cells by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    print("gds: merging " + os.path.basename(path))
    layout.read(path)

# Keep the top's tree only, and stop on a cell without layout
stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(top_name)
top.copy_tree(layout.cell(top_name))
# The SRAM layouts hold a few bit-cell placeholders that are empty by design.
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in stream.each_cell()
         if cell.is_empty() and cell.name != top_name and not placeholders.match(cell.name)]
if empty:
    stop("cells without layout: " + " ".join(sorted(empty)[:20]))

# Add the seal ring around the die
with open(os.path.join(build, "final.def")) as text:
    head = text.read(20000)
die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
scale = float(units.group(1))
width = (int(die.group(3)) - int(die.group(1))) / scale
height = (int(die.group(4)) - int(die.group(2))) / scale
seal_file = os.path.join(build, "sealring.gds")
print("gds: seal ring of %.1f x %.1f um" % (width, height))
subprocess.run(
    ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "sealring.py"),
     "-rd", "width=%.3f" % width, "-rd", "height=%.3f" % height, "-rd", "output=" + seal_file],
    check=True, env=kit_env,
)
seal = pya.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
seal_cell = stream.create_cell("sealring")
seal_cell.copy_tree(seal_top)
top.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans()))

# Write GDS without timestamps
# A stream otherwise carries the time it was written, so two streams of the same database differ.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False

unfilled = os.path.join(build, "final_unfilled.gds")
stream.write(unfilled, save_options)
print("gds: wrote " + unfilled)

# Draw the signal metals and the seal ring, without fill
view = pya.LayoutView()
view.load_layout(unfilled, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
colours = {(10, 0): 0x8ab17d, (30, 0): 0xe9c46a, (50, 0): 0x2a9d8f, (67, 0): 0xe76f51, (39, 0): 0x404040}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = view.active_cellview().layout().get_info(node.layer_index()) if node.layer_index() >= 0 else None
    key = (info.layer, info.datatype) if info else None
    node.visible = key in colours
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 5
    view.set_layer_properties(iterator, node)
    iterator.next()
view.zoom_fit()
view.save_image(os.path.join(build, "final.png"), 1200, 1200)
print("gds: wrote " + os.path.join(build, "final.png"))

# Fill inside the seal ring by tiles
# The kit's filler works on the flat layout of the whole die, and its Activ and GatPoly step ran for hours on
# this one. The fill is therefore placed here with fill_region on 200 um tiles, with the kit's fill rules.
# Each tile's fill keeps half of its layer's fill spacing from the tile's edge, so tiles need no joint check.
dbu = stream.dbu


def um(value):
    return int(round(value / dbu))


def layer_shapes(*layers):
    return pya.RecursiveShapeIterator(stream, top, [stream.layer(number, datatype) for number, datatype in layers])


def fill_cell(name, boxes):
    cell = fill_layout.create_cell(name)
    for (number, datatype), box in boxes:
        cell.shapes(fill_layout.layer(number, datatype)).insert(pya.DBox(*box))
    return cell


def array_elements(array, footprint):
    """The footprint of each element of a cell array, with the element's indices"""
    disp = array.trans.disp
    if not array.is_regular_array():
        return [(footprint.moved(disp), 0, 0)]
    return [(footprint.moved(disp + array.a * i + array.b * j), i, j)
            for i in range(max(array.na, 1)) for j in range(max(array.nb, 1))]


def array_box(array, footprint):
    """The box around every element of a cell array"""
    elements = array_elements(array, footprint)
    return elements[0][0] + elements[-1][0]


def gap(first, second):
    """The larger of the x and y distances between two boxes, negative where they overlap"""
    return max(second.left - first.right, first.left - second.right, second.bottom - first.top,
               first.bottom - second.top)


def close_elements(arrays, footprint, spacing):
    """The elements to drop so that no two elements stand closer than spacing in both x and y

    Elements of one array are a pitch apart, so only pairs of arrays whose boxes stand closer are searched.
    Elements are kept in (bottom, left) order, each unless one kept before it stands too close.
    Returns {array index: set of (i, j)}.
    """
    boxes = [array_box(array, footprint) for array in arrays]
    bucket = um(10.0)
    grid = {}
    for index, box in enumerate(boxes):
        for gx in range((box.left - spacing) // bucket, (box.right + spacing) // bucket + 1):
            for gy in range((box.bottom - spacing) // bucket, (box.top + spacing) // bucket + 1):
                grid.setdefault((gx, gy), []).append(index)
    pairs = set()
    for members in grid.values():
        for n, first in enumerate(members):
            for second in members[n + 1:]:
                if gap(boxes[first], boxes[second]) < spacing:
                    pairs.add((min(first, second), max(first, second)))
    neighbours = {}
    for first, second in sorted(pairs):
        others = [item for item in array_elements(arrays[second], footprint)
                  if gap(item[0], boxes[first]) < spacing]
        for box, i, j in array_elements(arrays[first], footprint):
            if gap(box, boxes[second]) >= spacing:
                continue
            for other, k, m in others:
                if gap(box, other) < spacing:
                    one = (box.bottom, box.left, first, i, j)
                    two = (other.bottom, other.left, second, k, m)
                    neighbours.setdefault(one, set()).add(two)
                    neighbours.setdefault(two, set()).add(one)
    dropped = {}
    lost = set()
    for element in sorted(neighbours):
        if any(other < element and other not in lost for other in neighbours[element]):
            lost.add(element)
            dropped.setdefault(element[2], set()).add(element[3:])
    return dropped


class FillReceiver(pya.TileOutputReceiver):
    """Fills a tile's free region with each pattern in turn, in three passes a pattern

    Asked for the remaining parts, and given no origin, fill_region fits its raster to each part of the region
    on its own; without them it placed about 40% as much fill in a synthetic test of Metal2 routing. Two cells
    of one pass can then stand closer than the raster's own gap: 1 nm apart in that test, where two parts of
    the region meet. Each pass therefore fills a scratch cell. Where two of its cells stand closer than the
    pattern's gap (the pitch less the cell, the smaller of x and y), one is dropped, as close_elements says.
    The next pass fills the free region less the cells kept, each grown by the pattern's margin; the remaining
    parts that fill_region returns are not used, since they also leave out the dropped cells. Cells of one
    pass are then at least the pattern's gap apart, and cells of different passes at least its margin, which
    is not less than the gap.
    """

    def __init__(self, patterns):
        self.patterns = patterns

    def put(self, ix, iy, tile, space, dbu, clip):
        for cell, width, height, pitch_x, pitch_y, margin in self.patterns:
            footprint = pya.Box(0, 0, um(width), um(height))
            spacing = min(um(pitch_x - width), um(pitch_y - height))
            grow = um(margin)
            for _ in range(3):
                work = fill_layout.create_cell("fill_work")
                work.fill_region(space, cell.cell_index(), footprint, pya.Vector(um(pitch_x), 0),
                                 pya.Vector(0, um(pitch_y)), None, pya.Region(), pya.Vector(grow, grow), pya.Region())
                arrays = [instance.cell_inst for instance in work.each_inst()]
                work.delete()
                if not arrays:
                    break
                dropped = close_elements(arrays, footprint, spacing)
                kept = pya.Region()
                for index, array in enumerate(arrays):
                    if index not in dropped:
                        holder.insert(array)
                        kept.insert(array_box(array, footprint).enlarged(grow, grow))
                        continue
                    for box, i, j in array_elements(array, footprint):
                        if (i, j) not in dropped[index]:
                            holder.insert(pya.CellInstArray(array.cell_index, pya.Trans(box.p1 - pya.Point(0, 0))))
                            kept.insert(box.enlarged(grow, grow))
                space = space - kept


# Find the inside of the seal ring and the cell outlines
inside = pya.Region()
for polygon in pya.Region(seal_cell.begin_shapes_rec(stream.layer(39, 0))).merged().each():
    for hole in range(polygon.holes()):
        inside.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
if inside.is_empty():
    stop("seal ring without an inner edge")
outlines = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_") and instance.cell.cell_index() != seal_cell.cell_index():
        outlines.insert(instance.bbox())

# Make the fill cells in a layout of their own
# The tiles read the stream while the fill is placed, so the fill must not change it.
fill_layout = pya.Layout()
fill_layout.dbu = dbu
holder = fill_layout.create_cell(top_name)
tiles = pya.TilingProcessor()
tiles.dbu = dbu
tiles.frame = inside.bbox().to_dtype(dbu)
tiles.tile_size(200, 200)
tiles.tile_border(10, 10)
tiles.threads = 3
tiles.input("inside", inside)
tiles.input("outlines", outlines)
tiles.input("pads", layer_shapes((41, 0)))
tiles.input("trans", layer_shapes((26, 0)))
tiles.input("no_fill", layer_shapes((160, 0)))

# Fill Activ and GatPoly outside every cell
# The GatPoly bar crosses the Activ square with 0.2 um end caps (GFil.j), as in the kit's own pattern. Both keep
# 1.6 um from a cell outline (AFil.i, the largest keep-out, is 1.5), so no device layer is drawn over a cell.
active_cell = fill_cell("fill_activ_gatpoly", [((1, 22), (0.2, 0, 4.8, 4.6)), ((5, 22), (0, 1.0, 5.0, 3.6))])
tiles.output("activ", FillReceiver([(active_cell, 5.0, 4.6, 6.0, 6.0, 1.0)]))
tiles.queue("_output(activ, (inside.sized(-5000) & _tile.sized(-500)) - pads.sized(1000) - outlines.sized(1600)"
            " - trans.sized(1500) - no_fill)")

# Fill Metal1 to Metal5, 0.5 um from other metal (MFil.c)
# Small squares at 1.6 um pitch follow the kit's large ones, because the kit's 2.5 um raster left the routed
# core under the windowed minimum of 25% (MFil.h).
fill_cells = [active_cell]
for name, number in [("metal1", 8), ("metal2", 10), ("metal3", 30), ("metal4", 50), ("metal5", 67)]:
    large = fill_cell("fill_%s_large" % name, [((number, 22), (0, 0, 3.5, 3.5))])
    small = fill_cell("fill_%s_small" % name, [((number, 22), (0, 0, 1.0, 1.0))])
    fill_cells += [large, small]
    tiles.input(name, layer_shapes((number, 0), (number, 2), (number, 23), (number, 24)))
    tiles.output(name + "_fill", FillReceiver([(large, 3.5, 3.5, 5.0, 5.0, 1.5), (small, 1.0, 1.0, 1.6, 1.6, 0.6)]))
    tiles.queue("_output(%s_fill, (inside.sized(-1000) & _tile.sized(-300)) - pads.sized(1000) - %s.sized(500)"
                " - trans.sized(1000) - no_fill)" % (name, name))

# Fill TopMetal1 and TopMetal2 as the kit does
# The kit's script spaces its fill 3.05 um, because the exact 3.0 of TM1Fil.b gave random markers.
for name, number in [("topmetal1", 126), ("topmetal2", 134)]:
    cell = fill_cell("fill_" + name, [((number, 22), (0, 0, 5.0, 10.0))])
    fill_cells.append(cell)
    tiles.input(name, layer_shapes((number, 0), (number, 2), (number, 23), (number, 24)))
    tiles.output(name + "_fill", FillReceiver([(cell, 5.0, 10.0, 8.05, 13.05, 3.05)]))
    tiles.queue("_output(%s_fill, (inside.sized(-1500) & _tile.sized(-1525)) - pads.sized(1000) - %s.sized(3050)"
                " - trans.sized(4900) - no_fill)" % (name, name))

print("gds: filling")
tiles.execute("fill")

# Move the fill onto the 5 nm grid
# fill_region puts each polygon's raster where it fits best, on the 1 nm database grid. Every keep-out above, and
# every pattern's gap between its own cells, is at least 50 nm larger than its rule, so a move of 2.5 nm at most
# is safe.
# The tiles finish in any order, so the fill is sorted to write the same stream every time.
grid = um(0.005)
snapped = fill_layout.create_cell(top_name + "_fill")
count = dict((cell.cell_index(), 0) for cell in fill_cells)
arrays = []
for instance in holder.each_inst():
    array = instance.cell_inst
    disp = array.trans.disp
    array.trans = pya.Trans(pya.Vector(round(disp.x / grid) * grid, round(disp.y / grid) * grid))
    key = (array.cell_index, array.trans.disp.x, array.trans.disp.y, array.a.x, array.a.y, array.b.x, array.b.y,
           array.na, array.nb)
    arrays.append((key, array))
for key, array in sorted(arrays, key=lambda item: item[0]):
    snapped.insert(array)
    count[array.cell_index] += array.size()

# Stop on a layer without fill
for cell in fill_cells:
    print("gds: %-24s %9d" % (cell.name, count[cell.cell_index()]))
    if count[cell.cell_index()] == 0:
        stop("no fill placed with " + cell.name)

# Add the fill to the top cell
top.copy_tree(snapped)
final = os.path.join(build, "final.gds")
stream.write(final, save_options)
print("gds: wrote " + final)
