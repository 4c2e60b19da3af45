"""Removes the wires of base nets that the patch's new cells displace, and lists those nets as touched.

    openroad -python eco/patch_clear.py BASE.odb PATCHED.odb TOUCHED.txt

The new cells sit on sites that held only fill, but the detailed router had drawn M1 and M2 of base nets
over those sites, and flip-flops carry M2 of their own. A base wire on M1, V1 or M2 that overlaps or comes
within a spacing of a new cell's pins or obstructions on the same layer would short in the layout, so its
net loses its wires here and keeps its guides for the ECO route. The database is written in place.
"""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_check import fail, load, rectangles  # noqa: E402

SPACING = 20  # nm, above the M1 and M2 minimum spacing of 18 nm
LAYERS = ("M1", "M2")

if len(sys.argv) != 4:
    fail("usage: openroad -python eco/patch_clear.py BASE.odb PATCHED.odb TOUCHED.txt")
base_path, patched_path, touched_path = sys.argv[1:]
_, base_block = load(base_path)
base_cells = {inst.getName() for inst in base_block.getInsts()}
database, block = load(patched_path)

# NEW CELL SHAPES
# Pins and obstructions of each new cell on M1 and M2, widened by the spacing. A via's metal counts on both
# of its layers.
keepouts = {layer: [] for layer in LAYERS}
new_cells = [inst for inst in block.getInsts() if inst.getName() not in base_cells]
if not new_cells:
    fail(f"{patched_path} holds no cell that {base_path} lacks")
for inst in new_cells:
    master = inst.getMaster()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        fail(f"{inst.getName()} has orientation {orient}")
    place = inst.getBBox()
    width, height = master.getWidth(), master.getHeight()
    boxes = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            boxes.extend(mpin.getGeometry())
    for box in boxes:
        layer = box.getTechLayer()
        if layer is None or layer.getName() not in LAYERS:
            continue
        x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if orient in ("MY", "R180"):
            x0, x1 = width - x1, width - x0
        if orient in ("MX", "R180"):
            y0, y1 = height - y1, height - y0
        keepouts[layer.getName()].append((place.xMin() + x0 - SPACING, place.yMin() + y0 - SPACING,
                                          place.xMin() + x1 + SPACING, place.yMin() + y1 + SPACING, inst.getName()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


with open(touched_path) as file:
    touched = [line.strip() for line in file if line.strip()]
region = [min(k[0] for boxes in keepouts.values() for k in boxes), min(k[1] for boxes in keepouts.values() for k in boxes),
          max(k[2] for boxes in keepouts.values() for k in boxes), max(k[3] for boxes in keepouts.values() for k in boxes)]

# BASE WIRES
cleared = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched or net.getWire() is None:
        continue
    metal, vias = rectangles(net.getWire())
    if not any(overlaps(rect, region) for rects in metal.values() for rect in rects):
        continue
    shapes = [(layer, rect) for layer, rects in metal.items() for rect in rects]
    for via, rect in vias:
        shapes += [("M1", rect), ("M2", rect)] if via.startswith("VIA12") else [("M2", rect)] if via.startswith("VIA23") else []
    hits = {keepout[4] for layer, rect in shapes if layer in keepouts for keepout in keepouts[layer] if overlaps(rect, keepout)}
    if hits:
        cleared.append((net.getName(), sorted(hits)))
        odb.dbWire_destroy(net.getWire())

for name, cells in cleared:
    print(f"patch_clear: {name} displaced by {', '.join(cells)}")
with open(touched_path, "a") as file:
    for name, _ in cleared:
        file.write(name + "\n")
odb.write_db(database, patched_path)
print(f"patch_clear: {len(new_cells)} new cells, {len(cleared)} base nets lose their wires")
