import os

import pya

# Run as: klayout -zz -r flow/view.py -rd gds_file=GDS -rd png_file=PNG
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# The supply mesh on M8 and M9 and the hatched die outline hide the cells and the signal wires, so they
# are left out of the picture, as are the pin names.
for layer in view.each_layer():
    if layer.source_layer in (80, 85, 90, 95, 235):
        layer.visible = False
view.set_config("text-visible", "false")

view.zoom_fit()
view.save_image(png_file, 1600, 820)
print(f"[INFO VIEW] {png_file}")
