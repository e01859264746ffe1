# Layout picture of the ECO with its new cells marked
import os
import re
import pya

design_build = design_build if "design_build" in globals() else os.environ["DESIGN_BUILD"]
release_build = release_build if "release_build" in globals() else os.path.join(os.path.dirname(design_build), "peccary")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
def_file = os.path.join(design_build, "final.def")
png_file = os.path.join(design_build, "peccary_eco1.png")


# Read the placed components of a DEF: name, place in database units
def components(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placed = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
        name, master, x, y = match.groups()
        placed[name] = (master, int(x), int(y))
    return placed


# Find the cells that the ECO added, fill and antenna diodes left out
ignored = re.compile(r"^sg13g2_(fill|decap|antennanp)|^FILLER|^ANTENNA")
release = components(os.path.join(release_build, "final.def"))
eco = components(def_file)
added = {name: value for name, value in eco.items() if name not in release and not ignored.match(value[0]) and not ignored.match(name)}
removed = [name for name, value in release.items() if name not in eco and not ignored.match(value[0]) and not ignored.match(name)]
print(f"picture: {len(added)} cells added, {len(removed)} removed")

# Read the DEF with the technology, cell, pad and SRAM abstracts
lefs = [os.path.join(platform, "lef", name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lefs += [os.path.join(sram_kit, name) for name in sorted(os.listdir(sram_kit))
         if name.startswith(("RM_IHPSG13_1P_512x32", "RM_IHPSG13_2P_256x32", "RM_IHPSG13_1P_512x64", "RM_IHPSG13_1P_256x64"))]
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef
print("picture: reading", def_file)
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# Mark each added cell with a 12 um square, which shows at the die's scale
marker = layout.layer(pya.LayerInfo(1000, 0, "ECO"))
units = 1000
half = 6 * units
for master, x, y in added.values():
    top.shapes(marker).insert(pya.Box(x - half, y - half, x + half, y + half))
view.add_missing_layers()

# Draw outlines, macros, the grid, the routing and the markers
colours = {"OUTLINE": 0x404040, "Metal2": 0x9ecae1, "Metal3": 0xa1d99b, "Metal4": 0xbcbddc,
           "Metal5": 0x2a9d8f, "TopMetal1": 0xe76f51, "TopMetal2": 0xf4a261, "ECO": 0xd00000}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    keep = next((key for key in colours if name.startswith(key)), None)
    node.visible = keep is not None and not name.endswith(("PIN", "LABEL", "VIA"))
    if keep:
        node.fill_color = colours[keep]
        node.frame_color = colours[keep]
        node.dither_pattern = 0 if keep == "ECO" else (1 if keep == "OUTLINE" else 5)
    view.set_layer_properties(iterator, node)
    iterator.next()
view.zoom_fit()
view.save_image(png_file, 1200, 1200)
print("picture: wrote", png_file)
