import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (3, 4):
    sys.exit("usage: python3 flow/picture.py DESIGN.def OUT.png [WIDTH]")
def_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# LEF VIEWS
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name) for name in ("fakeram7_64x256.lef", "fakeram_256x128.lef")]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_fills = False

layout = db.Layout()
layout.read(def_path, options)

# MARKS
# PICTURE_MARKS names a file of boxes in um (kind, name, x0, y0, x1, y1, as eco/drc_targets.py writes them).
# Its cells are drawn on a layer of their own, widened so that a single cell shows at the picture's scale.
marks_path = os.environ.get("PICTURE_MARKS")
if marks_path:
    mark_layer = layout.layer(db.LayerInfo(1000, 0, "MARK"))
    top = layout.top_cell()
    marked = 0
    with open(marks_path) as file:
        for line in file:
            kind, name, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
            if kind != "cell":
                continue
            top.shapes(mark_layer).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)).enlarged(1.0, 1.0))
            marked += 1
    if not marked:
        sys.exit(f"flow/picture.py: {marks_path} marks no cell")

# RENDERING
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview().cell = layout.top_cell()
view.max_hier()

# Cells as a dim fill, with macros, SRAM straps and blockages on top
styles = [
    ("OUTLINE", 0x4a5a78, 0x2a3450, 0),
    ("M5", 0xc08030, 0xc08030, 5),
    ("PLACEMENT_BLK", 0xd04040, 0xd04040, 3),
    ("MARK", 0x40ff40, 0x40ff40, 0),
]
view.clear_layers()
for name, frame, fill, dither in styles:
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).name != name:
            continue
        node = lay.LayerProperties()
        node.source_layer_index = layer_index
        node.source_cellview = index
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
view.zoom_fit()

box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_path, width, height)
print(f"{png_path}: {width} x {height}")
