import os

import pya

# Run as: klayout -zz -r flow/view.py -rd gds_file=GDS -rd png_file=PNG
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Only the routing layers M2 to M7 are drawn: the supply mesh on M8 and M9, the hatched die outline and
# the cells' implant, well and boundary layers would cover the signal wires. Pin names are left out too.
ROUTING = (20, 30, 40, 50, 60, 70)
for layer in view.each_layer():
    if layer.source_layer not in ROUTING:
        layer.visible = False
view.set_config("text-visible", "false")

view.zoom_fit()
view.save_image(png_file, 1600, 820)
print(f"[INFO VIEW] {png_file}")
