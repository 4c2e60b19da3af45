import os
import re
import sys

import pya

# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS -rd top=NAME
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL")]
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeram_256x128.lef",
)]


def fail(message):
    print(f"[ERROR GDS] {message}")
    sys.exit(1)


# TECHNOLOGY
# The platform's .lyt names its LEFs relative to the folder of the DEF being read. Streamed from anywhere
# else, the vias they define are lost with only a warning, so the list is replaced by absolute paths.
# Placement blockages and regions are left out, since they are no layout.
for path in lefs + cell_gds:
    if not os.path.exists(path):
        fail(f"{path} is missing")
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
# A route whose first or last segment is shorter than half its width (the router's 3 nm jogs onto a pin)
# is split into two-point paths by default, with a warning for each (13 in the second full pass). Joined
# paths read it whole, as the router drew it.
options.lefdef_config.joined_paths = True

# DEF
layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(top):
    fail(f"{def_file} has no cell {top}")

# CELL LAYOUTS
# Cells that the kit draws are emptied of their LEF shapes and filled from its GDS. The SRAMs have no
# layout in the kit, so they are written as empty cells, as the platform's own streaming does. Their LEF
# shapes are an abstract, and drawn as metal they would be checked against each other by the deck.
library = pya.Layout()
for path in cell_gds:
    library.read(path)
drawn = {cell.name for cell in library.each_cell()}
for cell in layout.each_cell():
    if cell.name in drawn or cell.name.startswith("fakeram"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# Only the design's own tree is written, without the kit's unused cells.
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))
stream.write(gds_file)

# CHECKS
# The written file is read back: one top cell of the right name, no empty cell, and a drawn cell for
# every via of the technology LEF that the DEF uses.
check = pya.Layout()
check.read(gds_file)
tops = [cell.name for cell in check.top_cells()]
if tops != [top]:
    fail(f"top cells are {tops}, not {top}")
empty = sorted(cell.name for cell in check.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram"))
if empty:
    fail(f"empty cells: {' '.join(empty)}")
srams = sorted(cell.name for cell in check.each_cell() if cell.name.startswith("fakeram"))
if len(srams) != 2 or any(not check.cell(name).is_empty() for name in srams):
    fail(f"the SRAM cells are not two empty cells: {' '.join(srams)}")
with open(lefs[0]) as file:
    lef_vias = set(re.findall(r"^VIA (\S+)", file.read(), re.MULTILINE))
with open(def_file) as file:
    used = lef_vias & set(re.findall(r"[\w]+", file.read()))
missing = sorted(name for name in used if not check.has_cell(f"VIA_{name}") or check.cell(f"VIA_{name}").is_empty())
if missing:
    fail(f"vias of the technology LEF have no layout: {' '.join(missing)}")
masters = {cell.name for cell in check.each_cell()} - {top}
print(f"[INFO GDS] {gds_file}: top {top}, {len(masters)} cells beneath it, {len(used)} LEF vias, empty SRAM cells {' '.join(srams)}")
