# Digest of one stage's database, for comparing two builds of one commit.
#
#   openroad -python -no_splash -exit flow/stage_digest.py STAGE.odb DIGEST.txt
#
# Writes one line for each part of the database: a count and a SHA-256 of the part's content, taken in the
# database's own order, so that a change of order counts as a change. The parts are the instances (name,
# master, origin, orientation, placement status), the connectivity (each net's name, signal type and pins),
# the signal wires (each net's raw wire encoding, as the router stored it), the global-route guides, the
# supply wires, the block pins and the pins' preferred access points (place relative to the cell, and
# layer). The first line is the SHA-256 of the database file itself, which also holds the order in which
# the tool created its objects. flow/digest_compare.py compares two such files.
import hashlib
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: stage_digest.py STAGE.odb DIGEST.txt")
db_path, out_path = sys.argv[1], sys.argv[2]

with open(db_path, "rb") as file:
    file_sha = hashlib.sha256(file.read()).hexdigest()

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
if block is None:
    sys.exit(f"{db_path}: no block")


class Part:
    def __init__(self):
        self.hash = hashlib.sha256()
        self.count = 0

    def add(self, *fields):
        self.hash.update(("\t".join(str(f) for f in fields) + "\n").encode())
        self.count += 1


instances, nets, wires, guides, supplies, pins, access = (Part() for _ in range(7))

for inst in block.getInsts():
    x, y = inst.getLocation()
    instances.add(inst.getName(), inst.getMaster().getName(), x, y, inst.getOrient(), inst.getPlacementStatus())
    for iterm in inst.getITerms():
        for point in iterm.getPrefAccessPoints():
            ap_x, ap_y = point.getPoint()
            access.add(inst.getName(), iterm.getMTerm().getName(), ap_x, ap_y, point.getLayer().getName())

for net in block.getNets():
    name = net.getName()
    terms = [f"{it.getInst().getName()}/{it.getMTerm().getName()}" for it in net.getITerms()]
    terms += [bt.getName() for bt in net.getBTerms()]
    nets.add(name, net.getSigType(), net.isSpecial(), *terms)
    wire = net.getWire()
    if wire is not None:
        data = [f"{wire.getOpcode(i)}:{wire.getData(i)}" for i in range(wire.length())]
        wires.add(name, *data)
    for guide in net.getGuides():
        box = guide.getBox()
        guides.add(name, guide.getLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                   guide.isCongested())
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            supplies.add(name, layer.getName() if layer else "via", box.xMin(), box.yMin(), box.xMax(), box.yMax())

for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pins.add(bterm.getName(), box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

with open(out_path, "w") as out:
    out.write(f"database\t1\t{file_sha}\n")
    for label, part in (("instances", instances), ("connectivity", nets), ("wires", wires), ("guides", guides),
                        ("supply wires", supplies), ("pins", pins), ("access points", access)):
        out.write(f"{label}\t{part.count}\t{part.hash.hexdigest()}\n")
print(open(out_path).read(), end="")
