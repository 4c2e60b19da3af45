import os
import sys
from collections import defaultdict

import odb

SUPPLY = {"POWER", "GROUND"}
RECT_OPCODE = 14


def fail(message):
    print(f"wire_check: {message}")
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return db, chip.getBlock()


# A wire is reduced to the union of its metal on each layer, as horizontal strips, plus its vias by name
# and place. Two encodings of the same metal then compare equal, such as a segment that the router split
# at a worker boundary and the same segment in one piece.
def rectangles(wire):
    metal = defaultdict(list)
    vias = set()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                vias.add((via.getName(), box))
            else:
                metal[shape.getTechLayer().getName()].append(box)

    # The path iterator leaves out patches, so they are read from the wire's own data: the four offsets
    # from the last point follow the patch's opcode.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
        elif op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            if wire.getOpcode(index) & 31 != RECT_OPCODE or point is None:
                fail(f"patch of {wire.getNet().getName()} at {index} cannot be read")
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            metal[layer].append((point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    return metal, vias


# Union of rectangles as maximal horizontal strips: each band between two distinct y edges holds the merged
# x intervals that cover it, and equal neighbouring bands are joined.
def strips(boxes):
    edges = sorted({y for box in boxes for y in (box[1], box[3])})
    bands = []
    for low, high in zip(edges, edges[1:]):
        spans = sorted((box[0], box[2]) for box in boxes if box[1] <= low and box[3] >= high)
        merged = []
        for left, right in spans:
            if merged and left <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], right)
            else:
                merged.append([left, right])
        spans = tuple(tuple(span) for span in merged)
        if bands and bands[-1][1] == low and bands[-1][2] == spans:
            bands[-1][1] = high
        elif spans:
            bands.append([low, high, spans])
    return tuple(tuple(band) for band in bands)


def geometry(net):
    metal, vias = rectangles(net.getWire())
    return {layer: strips(boxes) for layer, boxes in metal.items()}, frozenset(vias)


def signal_nets(block):
    nets = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in SUPPLY:
            continue
        nets[net.getName()] = net
    return nets


def terminal_count(net):
    return net.getITermCount() + net.getBTermCount()


def main():
    if len(sys.argv) != 4:
        fail("usage: openroad -python -no_splash -exit eco/wire_check.py BEFORE.odb ROUTED.odb TOUCHED.txt")
    before_path, routed_path, touched_path = sys.argv[1:]

    try:
        with open(touched_path) as file:
            touched = {line.strip() for line in file if line.strip()}
    except OSError as error:
        fail(f"cannot read {touched_path}: {error}")

    _, before_block = load(before_path)
    _, routed_block = load(routed_path)
    before = signal_nets(before_block)
    routed = signal_nets(routed_block)

    unknown = sorted(touched - before.keys() - routed.keys())
    if unknown:
        fail(f"{len(unknown)} touched nets exist in neither database, first {unknown[0]}")

    # COMPARISON
    kept = []
    moved = []
    lost = []
    removed = []
    for name, net in sorted(before.items()):
        if net.getWire() is None:
            continue
        if name not in routed:
            removed.append(name)
            continue
        after = routed[name]
        if after.getWire() is None:
            lost.append(name)
        elif geometry(net) == geometry(after):
            kept.append(name)
        else:
            moved.append(name)

    new = sorted(routed.keys() - before.keys())
    unrouted = sorted(name for name in (touched | set(new)) & routed.keys()
                      if routed[name].getWire() is None and terminal_count(routed[name]) >= 2)
    moved_untouched = [name for name in moved if name not in touched]
    lost_untouched = [name for name in lost if name not in touched]
    removed_untouched = [name for name in removed if name not in touched]

    print(f"signal nets before         {len(before)}")
    print(f"signal nets after          {len(routed)}")
    print(f"touched nets listed        {len(touched)}")
    print(f"new nets                   {len(new)}")
    print(f"kept exactly               {len(kept)}")
    print(f"rerouted, touched          {len(moved) - len(moved_untouched)}")
    print(f"rerouted, not touched      {len(moved_untouched)}")
    print(f"wires lost, not touched    {len(lost_untouched)}")
    print(f"removed, not touched       {len(removed_untouched)}")
    print(f"touched or new, unrouted   {len(unrouted)}")

    faults = [
        ("rerouted, not touched", moved_untouched),
        ("wires lost, not touched", lost_untouched),
        ("removed, not touched", removed_untouched),
        ("touched or new, unrouted", unrouted),
    ]
    failed = False
    for title, names in faults:
        for name in names[:20]:
            print(f"  {title}: {name}")
        if len(names) > 20:
            print(f"  {title}: {len(names) - 20} more")
        failed |= bool(names)
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
