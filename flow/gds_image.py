import os
import sys

import klayout.lay as lay

gds, out = sys.argv[1], sys.argv[2]
properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()

# routing layers and the macros' outlines only; wells, implants and cell internals hide the wiring
colours = {"M2": 0x3060c0, "M3": 0x30a050, "M4": 0xc03030, "M5": 0xe09020, "M6": 0x8040a0, "M7": 0x208080,
           "M8": 0x606060, "M9": 0x303030}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    words = node.name.split()
    node.visible = len(words) >= 4 and words[3] in colours and words[4:] == ["drawing"]
    if node.visible:
        node.fill_color = colours[words[3]]
        node.frame_color = colours[words[3]]
        node.dither_pattern = 0
    layer.next()
view.zoom_fit()
view.save_image(out, 900, 700)
