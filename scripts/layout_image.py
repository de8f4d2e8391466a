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

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

# Each cluster is drawn as its outline grown by 1.5 um, on a layer of its
# own, since its cells are a few pixels wide at this scale.
def spare_clusters(path):
    clusters = {}
    inside = False
    units = 1000
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-" and words[1].startswith("spare_"):
                if "(" not in words:
                    continue
                at = words.index("(")
                x, y = int(words[at + 1]), int(words[at + 2])
                key = "_".join(words[1].split("_")[:3])
                clusters.setdefault(key, []).append((x, y, words[2]))
    return clusters, units

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_path, options, True)
view.max_hier()

layout = view.cellview(index).layout()
top = view.cellview(index).cell
clusters, units = spare_clusters(def_path)
spare_layer = layout.layer(db.LayerInfo(1000, 0, "SPARE"))
scale = 1.0 / (units * layout.dbu)
for members in clusters.values():
    box = db.Box()
    for x, y, master in members:
        cell = layout.cell(master)
        size = cell.bbox() if cell is not None else db.Box()
        left, bottom = int(round(x * scale)), int(round(y * scale))
        box += db.Box(left, bottom, left + size.width(), bottom + size.height())
    top.shapes(spare_layer).insert(box.enlarged(int(round(1.5 / layout.dbu))))

# ----------------------------------------------------------------------------
# Layers worth showing
# ----------------------------------------------------------------------------

# Cells show through their M1 pins, macros through their M4 obstruction and
# spare clusters in magenta. The M8 and M9 straps would hide the placement.
shown = {
    "OUTLINE": ("#000000", 1),
    "M1.PIN": ("#808080", 0),
    "M4.OBS": ("#3060c0", 0),
    "M4.PIN": ("#d02020", 0),
    "M5.PIN": ("#d02020", 0),
    "M6.PIN": ("#d02020", 0),
    "SPARE": ("#e000e0", 0),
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

# The view is held to the die, since zoom_fit also takes in the pin labels.
die = None
with open(def_path) as lines:
    for line in lines:
        if line.startswith("DIEAREA"):
            numbers = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:-1]]
            die = db.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            break
if die is None:
    view.zoom_fit()
else:
    view.zoom_box(die.enlarged(1.0, 1.0))
view.save_image_with_options(png_path, width, height, 0, 0, 0, die.enlarged(1.0, 1.0) if die else db.DBox(), False)
print(f"wrote {png_path}")
