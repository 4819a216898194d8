# Layout picture
import os

import pya

level = os.environ["LEVEL"]
out = os.environ["OUT_DIR"]
stage = os.environ.get("STAGE", "placed")
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

# Read the stage's DEF with the kit's LEFs, drawing each cell's outline
options = pya.LoadLayoutOptions()
config = options.lefdef_config
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
lefs += [platform + "/lef/fakeram_256x64.lef"]
if level == "plhd":
    lefs += [os.environ["SLICE_DIR"] + "/views/plhd_slice.lef"]
config.lef_files = [os.path.abspath(path) for path in lefs]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"

# Show outlines, blockages and, once routed, the upper metals
view = pya.LayoutView()
view.load_layout(os.path.abspath(out + "/" + stage + ".def"), options, True)
colors = {"OUTLINE": (0x606060, 0xb0b0b0), "BLOCKAGE": (0x802020, 0xff4040)}
if stage == "final":
    colors = {"OUTLINE": (0x000000, 0x808080), "BLOCKAGE": (0x802020, 0xff4040), "M3": (0x2060c0, 0x2060c0),
              "M4": (0x20a040, 0x20a040), "M6": (0xc08020, 0xc08020), "M7": (0xa030a0, 0xa030a0)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current().dup()
    name = node.source_name.split(" ")[0]
    node.visible = name in colors
    if name in colors:
        node.fill_color, node.frame_color = colors[name]
        node.dither_pattern = 1 if stage == "final" and name == "OUTLINE" else 0
    view.set_layer_properties(layer, node)
    layer.next()
view.max_hier()
view.zoom_fit()
path = out + "/" + stage + ".png"
view.save_image(path, 1200, 600 if level == "plhd_slice" else 400)
print("image: wrote " + path)
