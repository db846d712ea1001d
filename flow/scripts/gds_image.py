# Routed layout picture

import os
import pya

gds = os.environ["GDS"]
image = os.environ["IMAGE"]
layers = os.environ["LYP"]

# Load the layout with the platform's layer colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# Draw the signal layers M3 to M7 only, so that cell layers and the top straps cover nothing
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
shown = {"M3", "M4", "M5", "M6", "M7"}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    words = layer.name.split() if layer.name else []
    name = words[3] if len(words) > 4 and words[4] == "drawing" else ""
    if name not in shown:
        layer.visible = False
        view.set_layer_properties(iterator, layer)
    iterator.next()

view.save_image(image, 800, 1040)
print(f"Wrote {image}")
