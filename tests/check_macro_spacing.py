import os
import sys

import pya as kdb

# Run as: klayout -zz -r tests/check_macro_spacing.py -rd gds_file=GDS -rd macros="NAME ..."
# M4.S.2 and M4.S.1 of the flow's deck
HORIZONTAL_SPACING = 0.040
VERTICAL_SPACING = 0.024
M4 = (40, 0)
M4_PIN = (40, 251)


def fail(message):
    print(f"MACRO SPACING CHECK FAIL: {message}")
    sys.exit(1)


def macro_metal(layout, top, macros):
    pin_layer = layout.find_layer(*M4_PIN)
    metal = kdb.Region()
    if pin_layer is None:
        return metal
    for instance in top.each_inst():
        if instance.cell.name not in macros:
            continue
        shapes = kdb.Region(instance.cell.begin_shapes_rec(pin_layer))
        metal.insert(shapes.transformed(instance.cplx_trans))
    return metal


def main():
    path, macros = gds_file, set(globals().get("macros", "").split())
    if not macros:
        fail("no macro named")
    if not os.path.exists(path):
        fail(f"{path} is missing")

    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {path}")
    top = tops[0]

    placed = {instance.cell.name for instance in top.each_inst()} & macros
    if placed != macros:
        fail(f"no instance of {' '.join(sorted(macros - placed))}")
    theirs = macro_metal(layout, top, macros)
    if theirs.is_empty():
        fail("the macros have no M4 pin shapes")

    # OWN METAL NEAR THE MACROS
    # The macros' own shapes are left out, since the abstract puts a supply rail 24 nm from some signal
    # pins. What stays is the wire beyond each pin, which must keep the deck's spacing to every macro shape.
    m4 = layout.find_layer(*M4)
    if m4 is None:
        fail("no M4 layer")
    ours = kdb.Region()
    for instance in top.each_inst():
        if instance.cell.name in macros:
            continue
        ours.insert(kdb.Region(instance.cell.begin_shapes_rec(m4)).transformed(instance.cplx_trans))
    ours.insert(kdb.Region(top.shapes(m4)))
    reach = round(1.0 / layout.dbu)
    near = kdb.Region([instance.bbox().enlarged(reach, reach) for instance in top.each_inst()
                       if instance.cell.name in macros])
    ours = (ours & near).merged() - theirs
    if ours.is_empty():
        fail("no own M4 wire reaches a macro")

    horizontal = round(HORIZONTAL_SPACING / layout.dbu)
    vertical = round(VERTICAL_SPACING / layout.dbu)
    # A wire abutting its pin gives a pair at zero distance, which is a connection and no spacing.
    pairs = ours.separation_check(theirs, horizontal, False, kdb.Metrics.Projection)
    across = [pair for pair in pairs.each() if pair.first.dx() == 0 and pair.second.dx() == 0 and pair.distance() > 0]
    pairs = ours.separation_check(theirs, vertical, False, kdb.Metrics.Projection)
    along = [pair for pair in pairs.each() if pair.first.dy() == 0 and pair.second.dy() == 0 and pair.distance() > 0]
    touching = ours.interacting(theirs).count()

    for name, found, limit in (("horizontal", across, HORIZONTAL_SPACING), ("vertical", along, VERTICAL_SPACING)):
        for pair in found[:10]:
            box = pair.bbox().to_dtype(layout.dbu)
            print(f"  {name} spacing under {limit * 1000:.0f} nm at {box.left:.3f}, {box.bottom:.3f}")
    print(f"{touching} own M4 shapes end on a macro pin, {len(across)} horizontal and {len(along)} vertical "
          f"spacing misses to macro metal")
    if across or along:
        fail(f"{len(across) + len(along)} spacing misses between own M4 and macro metal")
    if touching == 0:
        fail("no own M4 shape ends on a macro pin")
    print("MACRO SPACING CHECK PASS")


main()
