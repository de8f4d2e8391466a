# ============================================================================
# layout_image.py
# PNG of a placed or routed alcor_smp DEF
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) > 4 else (1500, 1000)
wires = len(sys.argv) > 5 and sys.argv[5] == "wires"
lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")

# ----------------------------------------------------------------------------
# Read the DEF with the kit's LEF
# ----------------------------------------------------------------------------

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(lef_dir, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef",
        "fakeram7_256x34.lef",
    )
]
lefdef.produce_routing = wires
lefdef.produce_special_routing = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_path, options, True)
view.max_hier()

# ----------------------------------------------------------------------------
# Layers worth showing
# ----------------------------------------------------------------------------

# Cells show through their M1 pins, macros through their M4 obstruction, and
# the supply straps on M8 and M9 as outlines only.
shown = {
    "OUTLINE": ("#000000", 1),
    "M1.PIN": ("#808080", 0),
    "M4.OBS": ("#3060c0", 0),
    "M4.PIN": ("#d02020", 0),
    "M5.PIN": ("#d02020", 0),
    "M6.PIN": ("#d02020", 0),
    "M8": ("#c08020", 1),
    "M9": ("#20a040", 1),
}

# A routed view shows the wires on M4 to M7 over the cells. M2 and M3 are
# left out, because at this size they cover the whole core.
if wires:
    for name in ("M4.PIN", "M5.PIN", "M6.PIN"):
        del shown[name]
    shown.update({
        "M4": ("#d0a080", 0),
        "M5": ("#a0d080", 0),
        "M6": ("#d080c0", 0),
        "M7": ("#e04040", 0),
    })
layout = view.cellview(index).layout()
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name not in shown:
        continue
    colour, dither = shown[info.name]
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png_path, width, height)
print(f"wrote {png_path}")
