# usage: klayout -zz -r scripts/layout_picture.py -rd layout=DEF -rd png=PNG [-rd style=routed]
import glob
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    + [platform + "/lef/" + name + ".lef" for name in ("fakeram_256x64", "fakeram_32x46", "fakeram7_64x28")]
)
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")

# threshold-voltage markers show the cells, the macros show by their obstructions
colours = {
    "LVTN.OBS": 0x2e8b57,
    "RVTN.OBS": 0x4169e1,
    "SLVTN.OBS": 0xd2342a,
    "M4.OBS": 0x808080,
    "PLACEMENT_BLK": 0xe0a030,
    "M7": 0xc0c0c0,
}
patterns = {"PLACEMENT_BLK": 8, "M7": 1}

# a routed layout shows its signal layers instead of the cells
if globals().get("style") == "routed":
    colours = {
        "M2": 0x8fb3e0,
        "M3": 0x6aa86a,
        "M4": 0xe0a040,
        "M4.OBS": 0x303030,
    }
    patterns = {}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    match = [key for key in colours if properties.source.startswith(key + " ")]
    match.sort(key=len, reverse=True)
    if match:
        properties.visible = True
        properties.fill_color = colours[match[0]]
        properties.frame_color = colours[match[0]]
        properties.dither_pattern = patterns.get(match[0], 0)
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png, 900, 600)
