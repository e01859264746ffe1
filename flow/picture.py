# Layout picture of the placed or routed design
import os
import pya

design_build = design_build if "design_build" in globals() else os.environ["DESIGN_BUILD"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
stage = stage if "stage" in globals() else "5_place"
routed = stage != "5_place"
def_file = os.path.join(design_build, stage + ".def")
png_file = os.path.join(design_build, "peccary_routed.png" if routed else "peccary.png")
# A close-up: box = "x1,y1,x2,y2" in um and name of the picture, with the vias and pin shapes drawn
box = [float(value) for value in box.split(",")] if "box" in globals() else None
if box:
    png_file = os.path.join(design_build, name)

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

# Draw outlines, macros and the top metal grid
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
layout = view.active_cellview().layout()
colours = {"OUTLINE": 0x404040, "Metal5": 0x2a9d8f, "TopMetal1": 0xe76f51, "TopMetal2": 0xf4a261}

# Add the signal layers of a routed design below the grid
if routed:
    colours.update({"Metal2": 0x9ecae1, "Metal3": 0xa1d99b, "Metal4": 0xbcbddc})
if box:
    colours = {"OUTLINE": 0x404040, "Metal2": 0x6baed6, "Metal3": 0x41ab5d, "Via2": 0x252525}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    keep = next((key for key in colours if name.startswith(key)), None)
    hidden = ("LABEL",) if box else ("PIN", "LABEL", "VIA")
    node.visible = keep is not None and not name.endswith(hidden)
    if keep:
        node.fill_color = colours[keep]
        node.frame_color = colours[keep]
        node.dither_pattern = 1 if keep == "OUTLINE" else 5
    view.set_layer_properties(iterator, node)
    iterator.next()
if box:
    view.zoom_box(pya.DBox(*box))
else:
    view.zoom_fit()
view.save_image(png_file, 1200, 1200)
print("picture: wrote", png_file)
