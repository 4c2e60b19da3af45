"""Writes the boxes that the ECO's DRC draws must cover: each cell that the ECO added or resized, and each
piece of metal and via of a touched net.

    openroad -python eco/drc_targets.py BASE.odb ECO.odb TOUCHED.txt OUT.txt

OUT has one line a box, in um: kind, name, x0, y0, x1, y1.
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_check import fail, load, rectangles  # noqa: E402

if len(sys.argv) != 5:
    fail("usage: openroad -python eco/drc_targets.py BASE.odb ECO.odb TOUCHED.txt OUT.txt")
_, base_block = load(sys.argv[1])
masters = {inst.getName(): inst.getMaster().getName() for inst in base_block.getInsts()}
_, block = load(sys.argv[2])
dbu = block.getDbUnitsPerMicron()

lines = []
cells = 0
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("FILLER_"):
        continue
    if masters.get(name) == inst.getMaster().getName():
        continue
    box = inst.getBBox()
    lines.append(("cell", name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    cells += 1

with open(sys.argv[3]) as file:
    touched = [line.strip() for line in file if line.strip()]
if not touched:
    fail(f"{sys.argv[3]} lists no nets")
for name in touched:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        fail(f"touched net {name} is not routed in {sys.argv[2]}")
    metal, vias = rectangles(net.getWire())
    for layer, boxes in metal.items():
        for box in boxes:
            lines.append(("wire", name, *box))
    for via, box in vias:
        lines.append(("via", name, *box))

with open(sys.argv[4], "w") as file:
    for kind, name, x0, y0, x1, y1 in lines:
        file.write(f"{kind}\t{name}\t{x0 / dbu:.3f}\t{y0 / dbu:.3f}\t{x1 / dbu:.3f}\t{y1 / dbu:.3f}\n")
print(f"drc_targets: {cells} new or resized cells and {len(touched)} touched nets, {len(lines)} boxes")
