import pya as kdb

# Run as: klayout -zz -r tests/cases/macro_spacing/make_layout.py -rd gds_file=GDS [-rd bad=1]

# A bank abstract in the kit's shape: a signal pin at the west edge and a supply rail 24 nm beyond its end.
# Two wires stop on their pins, and with --bad a third one ends 20 nm east of the rail, which breaks M4.S.2.
layout = kdb.Layout()
layout.dbu = 0.001
metal = layout.layer(40, 0)
pins = layout.layer(40, 251)

macro = layout.create_cell("fakeram_256x128")
macro.shapes(pins).insert(kdb.DBox(0.000, 0.048, 0.024, 0.072))
macro.shapes(pins).insert(kdb.DBox(0.048, 0.000, 16.672, 0.096))
macro.shapes(pins).insert(kdb.DBox(0.000, 0.336, 0.024, 0.360))

top = layout.create_cell("case")
top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans(kdb.DTrans.M90, kdb.DVector(20.0, 0.0))))
top.shapes(metal).insert(kdb.DBox(19.988, 0.048, 21.000, 0.072))
top.shapes(metal).insert(kdb.DBox(19.988, 0.336, 21.000, 0.360))
if globals().get("bad"):
    top.shapes(metal).insert(kdb.DBox(19.972, 0.000, 21.000, 0.024))

layout.write(gds_file)
