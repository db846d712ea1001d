"""Placed layout picture."""

import sys

import klayout.db as db
import klayout.lay as lay

COLORS = {
    "logic": 0x9fb4d8,
    "buffer": 0x7fc97f,
    "flop": 0x3f5fbf,
    "gate": 0xe0301e,
    "tap": 0xd0d0d0,
    "macro": 0x404040,
    "macro_pin": 0xf0a030,
    "pin": 0xe0301e,
    "supply_pin": 0xe8c060,
}


def main(boxes_path, image_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLORS, 1)}
    die = None
    with open(boxes_path) as boxes:
        for line in boxes:
            kind, *corners = line.split()
            box = db.Box(*map(int, corners))
            if kind == "die":
                die = box
                continue
            top.shapes(layers[kind]).insert(box)
    top.shapes(layout.layer(100, 0)).insert(db.Box(die.left, die.bottom, die.right, die.top))

    # Draw each kind as a filled layer, the die as a frame
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("placed").cell_index(), index)
    for kind, color in COLORS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{list(COLORS).index(kind) + 1}/0"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        node.name = kind
        view.insert_layer(view.end_layers(), node)
    frame = lay.LayerPropertiesNode()
    frame.source = "100/0"
    frame.frame_color = 0x000000
    frame.dither_pattern = 1
    frame.width = 2
    view.insert_layer(view.end_layers(), frame)
    view.max_hier()
    view.zoom_fit()
    width = 1000
    height = int(width * die.height() / die.width())
    view.save_image(image_path, width, height)
    print(f"Wrote {image_path} ({width} x {height})")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
