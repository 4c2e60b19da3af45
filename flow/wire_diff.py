import sys

import odb

# OPCODES
PATH_OPS = {odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE}
POINT_OPS = {odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT}
VIA_OPS = {odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA}
SKIP_OPS = {odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE}


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        sys.exit(f"wire_diff: {path} holds no block")
    return db, block


# A wire is compared as a set of segments, vias and patches, so that two encodings of the same geometry
# compare equal.
def geometry(wire):
    shapes = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in PATH_OPS:
            layer = decoder.getLayer().getName()
            point = None
            if op != odb.dbWireDecoder.PATH:
                point = tuple(wire.getCoord(decoder.getJunctionValue()))[:2]
        elif op in POINT_OPS:
            x, y = (decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext())[:2]
            if point is not None and point != (x, y):
                shapes.add(("segment", layer) + tuple(sorted([point, (x, y)])))
            point = (x, y)
        elif op in VIA_OPS:
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            shapes.add(("via", via.getName(), point))
            layer = decoder.getLayer().getName() if decoder.getLayer() is not None else layer
        elif op == odb.dbWireDecoder.RECT:
            shapes.add(("patch", layer, point))
        elif op in SKIP_OPS:
            continue
        else:
            sys.exit(f"wire_diff: opcode {op} of net {wire.getNet().getName()} is not understood")
    return frozenset(shapes)


def routed_nets(block):
    nets = {}
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        nets[net.getName()] = geometry(net.getWire())
    return nets


if len(sys.argv) not in (3, 4):
    sys.exit("usage: openroad -python -exit flow/wire_diff.py BEFORE.odb AFTER.odb [TOUCHED.txt]")

_, before_block = load(sys.argv[1])
before = routed_nets(before_block)
_, after_block = load(sys.argv[2])
after = routed_nets(after_block)
touched = set()
if len(sys.argv) == 4:
    with open(sys.argv[3]) as file:
        touched = {line.strip() for line in file if line.strip()}

common = before.keys() & after.keys()
changed = {name for name in common if before[name] != after[name]}
print(f"routed nets before     {len(before)}")
print(f"routed nets after      {len(after)}")
print(f"new nets               {len(after.keys() - before.keys())}")
print(f"removed nets           {len(before.keys() - after.keys())}")
print(f"kept unchanged         {len(common) - len(changed)}")
print(f"rerouted               {len(changed)}")
if touched:
    print(f"rerouted, touched      {len(changed & touched)}")
    print(f"rerouted, not touched  {len(changed - touched)}")
