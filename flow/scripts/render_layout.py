"""Layout pictures."""

import argparse
import os
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

PLACED_COLORS = {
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

UNIT_COLORS = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xe15759, 0x76b7b2, 0xedc948, 0xb07aa1, 0xff9da7, 0x9c755f, 0x86bcb6]
ADDED_GROUPS = {
    "clock_tree": (0x000000, "clock tree"),
    "hold_buffer": (0xc8c8c8, "hold buffers"),
    "added_cell": (0x8c8c8c, "other added cells"),
    "spare_cell": (0x00c8f0, "spare cells"),
}
MARKED_COLOR = 0xd0008c
CORE_COLOR = 0xf2f2f2
MACRO_COLOR = 0x3c4650
MACRO_PIN_COLOR = 0xf0a030
PIN_COLOR = 0xc0143c
CLOCK_PIN_COLOR = 0x000000
STRAP_COLOR = 0x6a6a6a
INK = 0x000000
TOP_STRAPS = ("M8", "M9")
TEXT_HEIGHT = 2.4
PIN_TICK = 1.6
SANS_FONT = 2


class Boxes:
    """Records of save_image.tcl, in microns"""

    def __init__(self, path):
        self.design = None
        self.database = None
        self.die = None
        self.core = None
        self.cells = []
        self.macros = []
        self.macro_pins = []
        self.pins = []
        self.straps = []
        self.marked = []
        with open(path) as boxes:
            for line in boxes:
                words = line.split()
                if words[0] == "design":
                    self.design, self.database = words[1:]
                    continue
                box = db.DBox(*(int(word) / 1000 for word in words[-4:]))
                fields = words[1:-4]
                if words[0] in ("die", "core"):
                    setattr(self, words[0], box)
                elif words[0] == "cell":
                    self.cells.append((*fields, box))
                elif words[0] == "macro":
                    self.macros.append((*fields, box))
                elif words[0] == "macro_pin":
                    self.macro_pins.append(box)
                elif words[0] == "pin":
                    self.pins.append((*fields, box))
                elif words[0] == "strap":
                    self.straps.append((*fields, box))
                elif words[0] == "marked":
                    self.marked.append(box)
        if self.die is None or not self.cells:
            sys.exit(f"render_layout: FAIL {path} holds no die or no cells")
        print(f"render_layout: {len(self.cells)} cells, {len(self.macros)} macros, {len(self.pins)} pin shapes")


class Canvas:
    """Shapes on layers that are drawn in the order they were made, the last on top"""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, color, fill=True, width=0):
        # Keep text layers at width 0, as KLayout marks the origin of every text with a dot otherwise
        number = len(self.styles) + 1
        self.styles.append((number, color, fill, width))
        return self.top.shapes(self.layout.layer(number, 0))

    def text(self, shapes, string, x, y, height=TEXT_HEIGHT, align="left", vertical=False):
        turn = db.Trans.R90 if vertical else db.Trans.R0
        text = db.Text(string, db.Trans(turn, db.Vector(round(x / self.layout.dbu), round(y / self.layout.dbu))))
        text.size = round(height / self.layout.dbu)
        text.font = SANS_FONT
        text.halign = {"left": db.Text.HAlignLeft, "centre": db.Text.HAlignCenter, "right": db.Text.HAlignRight}[align]
        text.valign = db.Text.VAlignCenter
        shapes.insert(text)

    def save(self, path, width, area):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", str(SANS_FONT))
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
        for number, color, fill, line_width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.frame_color = color
            node.fill_color = color
            node.dither_pattern = 0 if fill else 1
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * area.height() / area.width())

        # Write beside the target and rename, so that a failed run leaves no partial picture
        partial = path + ".partial.png"
        view.save_image_with_options(partial, width, height, 0, 1, 0, area, False)
        with open(partial, "rb") as image:
            if image.read(8) != b"\x89PNG\r\n\x1a\n":
                sys.exit(f"render_layout: FAIL KLayout wrote no PNG to {partial}")
        os.replace(partial, path)
        print(f"render_layout: wrote {path} ({width} x {height}, {os.path.getsize(path) // 1024} kB)")


def draw_placed(boxes, image_path):
    canvas = Canvas()
    layers = {kind: canvas.layer(color) for kind, color in PLACED_COLORS.items()}
    for kind, _, box in boxes.cells:
        layers[kind].insert(box)
    for _, _, box in boxes.macros:
        layers["macro"].insert(box)
    for box in boxes.macro_pins:
        layers["macro_pin"].insert(box)
    for _, role, box in boxes.pins:
        layers["supply_pin" if role == "supply" else "pin"].insert(box)
    canvas.layer(INK, fill=False, width=2).insert(boxes.die)
    canvas.save(image_path, 1000, boxes.die.enlarged(1.0, 1.0))


def draw_cells(canvas, boxes):
    # Order the units west to east by the mean place of their cells
    counts = Counter(group for _, group, _ in boxes.cells)
    places = defaultdict(float)
    for _, group, box in boxes.cells:
        places[group] += box.center().x
    units = sorted((group for group in counts if group not in ADDED_GROUPS and group != "none"),
                   key=lambda group: places[group] / counts[group])
    if len(units) > len(UNIT_COLORS):
        sys.exit(f"render_layout: FAIL {len(units)} units but only {len(UNIT_COLORS)} colours")
    print(f"render_layout: units west to east: {' '.join(units)}")

    # Draw the added cells over the units
    # Colours follow the names, so that a unit keeps its colour from one run to the next.
    colors = dict(zip(sorted(units), UNIT_COLORS))
    styles = [(unit, colors[unit], unit) for unit in units]
    styles += [(group, color, label) for group, (color, label) in ADDED_GROUPS.items()]
    layers = {group: canvas.layer(color) for group, color, _ in styles}
    for _, group, box in boxes.cells:
        if group in layers:
            layers[group].insert(box)
    entries = [(color, f"{label} ({counts[group]:,})") for group, color, label in styles]
    return entries[:len(units)], entries[len(units):]


def draw_straps(canvas, boxes):
    # Draw the top straps as centre lines, so that they hide no cells
    layer = canvas.layer(STRAP_COLOR, fill=False, width=1)
    for metal, _, box in boxes.straps:
        if metal not in TOP_STRAPS:
            continue
        centre = box.center()
        if box.width() > box.height():
            layer.insert(db.DBox(box.left, centre.y, box.right, centre.y))
        else:
            layer.insert(db.DBox(centre.x, box.bottom, centre.x, box.top))


def label_macro(canvas, layer, name, master, box):
    # Name the macro by its unit, then its instance in the unit and its size in words and bits
    # The sans font advances about 0.83 of its size a character.
    lines = name.replace(".u_sram.u_macro", "").split(".") + [master.split("_")[-1]]
    height = min(TEXT_HEIGHT, 0.9 * box.height() / (0.83 * max(len(line) for line in lines)),
                 0.9 * box.width() / (1.3 * len(lines)))
    first = box.center().x - 1.3 * height * (len(lines) - 1) / 2
    for number, line in enumerate(lines):
        canvas.text(layer, line, first + 1.3 * height * number, box.center().y, height, "centre", True)


def draw_macros(canvas, boxes):
    macro_layer = canvas.layer(MACRO_COLOR)
    pin_layer = canvas.layer(MACRO_PIN_COLOR)
    text_layer = canvas.layer(0xffffff)
    for name, master, box in boxes.macros:
        macro_layer.insert(box)
        label_macro(canvas, text_layer, name, master, box)

    # Widen the pin squares into a visible strip along each macro's pin edge
    for box in boxes.macro_pins:
        pin_layer.insert(box.enlarged(0.4, 0.4))


def pin_edge(die, box):
    centre = box.center()
    gaps = {"west": centre.x - die.left, "east": die.right - centre.x,
            "south": centre.y - die.bottom, "north": die.top - centre.y}
    return min(gaps, key=gaps.get)


def draw_clock_pin(canvas, layer, label_layer, name, box, die):
    # Draw the clock pin as an arrow into the south edge
    centre = box.center()
    arrow = [db.DPoint(centre.x, die.bottom), db.DPoint(centre.x - 1.5, die.bottom - 3.0),
             db.DPoint(centre.x + 1.5, die.bottom - 3.0)]
    layer.insert(db.DPolygon(arrow))
    canvas.text(label_layer, name, centre.x - 2.0, die.bottom - 1.5, align="right")


def draw_pins(canvas, boxes):
    die = boxes.die
    pin_layer = canvas.layer(PIN_COLOR)
    clock_layer = canvas.layer(CLOCK_PIN_COLOR)
    label_layer = canvas.layer(INK)

    # Draw each signal pin as a tick outside its edge and the clock pin as an arrow
    groups = defaultdict(list)
    for name, role, box in boxes.pins:
        if role == "supply":
            continue
        edge = pin_edge(die, box)
        centre = box.center()
        if role == "clock":
            draw_clock_pin(canvas, clock_layer, label_layer, name, box, die)
        elif edge in ("west", "east"):
            outer = die.left - PIN_TICK if edge == "west" else die.right + PIN_TICK
            pin_layer.insert(db.DBox(min(outer, centre.x), centre.y - 0.05, max(outer, centre.x), centre.y + 0.05))
            groups[edge, name.split("_")[0]].append((centre.y, name))
        else:
            outer = die.bottom - PIN_TICK if edge == "south" else die.top + PIN_TICK
            pin_layer.insert(db.DBox(centre.x - 0.1, min(outer, centre.y), centre.x + 0.1, max(outer, centre.y)))
            groups[edge, name.split("_")[0]].append((centre.x, name))

    # Label each port prefix once on its edge, at the middle of its pins
    for (edge, prefix), pins in groups.items():
        middle = (min(pins)[0] + max(pins)[0]) / 2
        label = pins[0][1] if len(pins) == 1 else f"{prefix}_*"
        if edge == "west":
            canvas.text(label_layer, label, die.left - PIN_TICK - 1.6, middle, align="centre", vertical=True)
        elif edge == "east":
            canvas.text(label_layer, label, die.right + PIN_TICK + 1.6, middle, align="centre", vertical=True)
        elif edge == "south":
            canvas.text(label_layer, label, middle, die.bottom - 5.0, align="centre")
        else:
            canvas.text(label_layer, label, middle, die.top + PIN_TICK + 1.8, align="centre")


def draw_scale(canvas, layer, right, y, length):
    layer.insert(db.DBox(right - length, y, right, y + 0.5))
    layer.insert(db.DBox(right - length, y - 1.0, right - length + 0.4, y + 1.5))
    layer.insert(db.DBox(right - 0.4, y - 1.0, right, y + 1.5))
    canvas.text(layer, f"{length:.0f} um", right - length - 2.0, y, align="right")


def draw_legend(canvas, layer, left, top, sections):
    """Write each section's heading, if any, and labels, and return the swatch box of every label"""
    row = TEXT_HEIGHT * 1.9
    swatches = []
    y = top
    for heading, labels in sections:
        if heading:
            canvas.text(layer, heading, left, y)
            y -= row
        for label in labels:
            swatches.append(db.DBox(left, y - TEXT_HEIGHT / 2, left + 3.0, y + TEXT_HEIGHT / 2))
            canvas.text(layer, label, left + 4.5, y)
            y -= row
        y -= row / 2
    return swatches


def draw_floorplan(boxes, image_path):
    canvas = Canvas()
    die = boxes.die
    margin = 12.0
    legend_left = die.right + margin + 4.0
    area = db.DBox(die.left - margin, die.bottom - 18.0, legend_left + 60.0, die.top + 10.0)

    canvas.layer(CORE_COLOR).insert(boxes.core)
    unit_entries, added_entries = draw_cells(canvas, boxes)
    draw_straps(canvas, boxes)
    draw_macros(canvas, boxes)
    draw_pins(canvas, boxes)

    # Ring the cells of a change, which are too small to see on their own
    if boxes.marked:
        fill = canvas.layer(MARKED_COLOR)
        ring = canvas.layer(MARKED_COLOR, fill=False, width=3)
        for box in boxes.marked:
            fill.insert(box)
            ring.insert(box.enlarged(2.5, 2.5))
        added_entries.append((MARKED_COLOR, f"cells of the change ({len(boxes.marked)})"))

    # Frame the die and write the title and the scale
    canvas.layer(INK, fill=False, width=2).insert(die)
    ink = canvas.layer(INK)
    canvas.text(ink, f"{boxes.design} from {boxes.database}, die {die.width():.3f} x {die.height():.3f} um",
                die.left, die.top + 6.0, height=3.0)
    draw_scale(canvas, ink, die.right, die.bottom - 13.0, 20.0)

    # Write the legend in three sections
    sections = [
        ("Cells by unit", unit_entries),
        ("Clock tree and added cells", added_entries),
        ("Macros, pins and grid", [
            (MACRO_COLOR, "SRAM macros, words x bits"),
            (MACRO_PIN_COLOR, "macro signal pins"),
            (PIN_COLOR, "signal pins"),
            (CLOCK_PIN_COLOR, "clock pin"),
            (STRAP_COLOR, "M8 and M9 straps"),
        ]),
    ]
    swatches = draw_legend(canvas, ink, legend_left, die.top - TEXT_HEIGHT,
                           [(heading, [label for _, label in entries]) for heading, entries in sections])
    for (color, _), swatch in zip([entry for _, entries in sections for entry in entries], swatches):
        canvas.layer(color).insert(swatch)
    canvas.save(image_path, 1000, area)


# Demand bins of the route map, as a share of the tracks that the layer adjustments leave
DEMAND_BINS = [
    (0.0, 0.4, 0xffffff, "under 40%"),
    (0.4, 0.6, 0xfff3a0, "40 to 60%"),
    (0.6, 0.8, 0xffc040, "60 to 80%"),
    (0.8, 0.9, 0xff7a00, "80 to 90%"),
    (0.9, 1.0, 0xe02000, "90 to 100%"),
    (1.0, float("inf"), 0x700000, "above 100%"),
]


def draw_congestion(grid_path, image_path):
    gcells = []
    macros = []
    die = None
    title = ""
    with open(grid_path) as grid:
        for line in grid:
            words = line.split()
            if words[0] == "design":
                title = words[2]
                continue
            box = db.DBox(*(int(word) / 1000 for word in words[-4:]))
            if words[0] == "die":
                die = box
            elif words[0] == "macro":
                macros.append(box)
            elif words[0] == "gcell":
                gcells.append((float(words[1]), box))
    if die is None or not gcells:
        sys.exit(f"render_layout: FAIL {grid_path} holds no die or no gcells")

    canvas = Canvas()
    margin = 14.0
    legend_left = die.right + margin
    area = db.DBox(die.left - margin, die.bottom - 16.0, legend_left + 62.0, die.top + 10.0)

    # Colour each gcell by its bin
    counts = Counter()
    layers = [canvas.layer(color) for _, _, color, _ in DEMAND_BINS]
    for ratio, box in gcells:
        for index, (low, high, _, _) in enumerate(DEMAND_BINS):
            if low <= ratio < high:
                layers[index].insert(box)
                counts[index] += 1
                break
    outline = canvas.layer(0x3c4650, fill=False, width=2)
    for box in macros:
        outline.insert(box)
    canvas.layer(INK, fill=False, width=2).insert(die)

    # Write the title, the axes in microns and the legend
    ink = canvas.layer(INK)
    worst = max(ratio for ratio, _ in gcells)
    canvas.text(ink, f"Global-route demand of {title}, worst gcell {100 * worst:.0f}%", die.left, die.top + 6.0,
                height=3.0)
    step = 20.0
    tick = 1.5
    position = 0.0
    while position <= die.width() + 0.01:
        ink.insert(db.DBox(die.left + position - 0.2, die.bottom - tick, die.left + position + 0.2, die.bottom))
        canvas.text(ink, f"{position:.0f}", die.left + position, die.bottom - tick - 3.0, align="centre")
        position += step
    position = 0.0
    while position <= die.height() + 0.01:
        ink.insert(db.DBox(die.left - tick, die.bottom + position - 0.2, die.left, die.bottom + position + 0.2))
        canvas.text(ink, f"{position:.0f}", die.left - tick - 1.0, die.bottom + position, align="right")
        position += step
    canvas.text(ink, "x (um)", die.left + die.width() / 2, die.bottom - 12.0, align="centre")
    canvas.text(ink, "y (um)", die.left - 11.0, die.bottom + die.height() / 2, align="centre", vertical=True)

    swatches = draw_legend(canvas, ink, legend_left, die.top - TEXT_HEIGHT, [
        ("Demand over free tracks", [f"{label} ({counts[index]:,})" for index, (*_, label) in enumerate(DEMAND_BINS)]),
        (None, ["SRAM macros"]),
    ])
    for (_, _, color, _), swatch in zip(DEMAND_BINS, swatches):
        canvas.layer(color).insert(swatch)
        canvas.layer(INK, fill=False, width=1).insert(swatch)
    canvas.layer(0x3c4650, fill=False, width=2).insert(swatches[-1])
    canvas.save(image_path, 1000, area)


# Clock tree picture
# Levels follow the spectrum from violet at the port to red at the leaves, so that order reads at a glance.
LEVEL_COLORS = [0x3b0f70, 0x2c3ec2, 0x1f88d8, 0x13b5b0, 0x3aa63a, 0x9ccc2c, 0xf2c80f, 0xf58518, 0xd6301f, 0x8c1d40,
                0x6b4226, 0x303030]
WIRE_STYLES = {
    "trunk": (0x000000, 4, "trunk"),
    "free": (0x2d62b0, 2, "free branch"),
    "gated": (0xec8fb5, 2, "gated branch"),
}
OUTLINE_COLOR = 0xb8b8b8
MACRO_FILL = 0xededed
MARKER_SIZES = {"buffer": 1.8, "leaf": 1.2, "gate": 2.6}


class TreeCell:
    def __init__(self, fields):
        self.name, self.kind, self.master = fields[:3]
        self.level = int(fields[3])
        self.x, self.y = float(fields[4]), float(fields[5])
        self.gated = fields[6] == "1"
        self.leaf = fields[7] == "1"
        self.region, self.parent = fields[8:10]


def read_tree_cells(path):
    cells = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10 or fields[1] not in ("buffer", "gate"):
                sys.exit(f"render_layout: FAIL {path} line {number} is not a tree cell: {line.strip()}")
            cells[fields[0]] = TreeCell(fields)
    if not cells:
        sys.exit(f"render_layout: FAIL {path} lists no tree cells")
    return cells


def read_clock_wires(path):
    design = {"macros": [], "ports": [], "wires": []}
    with open(path) as wires:
        for number, line in enumerate(wires, 1):
            words = line.split()
            if words[0] == "design":
                design["title"] = " from ".join(words[1:])
            elif words[0] in ("die", "core") and len(words) == 5:
                design[words[0]] = db.DBox(*map(float, words[1:]))
            elif words[0] == "macro" and len(words) == 7:
                design["macros"].append((words[1], words[2], db.DBox(*map(float, words[3:]))))
            elif words[0] == "port" and len(words) == 6:
                design["ports"].append((words[1], db.DBox(*map(float, words[2:]))))
            elif words[0] == "wire" and len(words) == 7:
                design["wires"].append((words[1], db.DEdge(*map(float, words[3:]))))
            else:
                sys.exit(f"render_layout: FAIL {path} line {number} is not understood: {line.strip()}")
    if "die" not in design or not design["wires"]:
        sys.exit(f"render_layout: FAIL {path} holds no die or no clock wires")
    return design


def net_class(driver, cells):
    # The trunk carries the clock to more than one region, and the port's net is part of it
    if driver == "-":
        return "trunk"
    cell = cells[driver]
    if cell.gated:
        return "gated"
    return "trunk" if cell.region == "shared" and not cell.leaf else "free"


def marker(kind, leaf, x, y):
    half = MARKER_SIZES["gate" if kind == "gate" else "leaf" if leaf else "buffer"] / 2
    if kind == "gate":
        corners = [(x - half, y), (x, y + half), (x + half, y), (x, y - half)]
        return db.DPolygon([db.DPoint(*corner) for corner in corners])
    return db.DPolygon(db.DBox(x - half, y - half, x + half, y + half))


def draw_clock_tree(wires_path, cells_path, image_path):
    design = read_clock_wires(wires_path)
    cells = read_tree_cells(cells_path)
    levels = sorted({cell.level for cell in cells.values()})
    if levels[-1] > len(LEVEL_COLORS):
        sys.exit(f"render_layout: FAIL the tree has {levels[-1]} levels but only {len(LEVEL_COLORS)} colours")
    unknown = {driver for driver, _ in design["wires"] if driver != "-" and driver not in cells}
    if unknown:
        sys.exit(f"render_layout: FAIL {len(unknown)} wire drivers are not in {cells_path}: "
                 f"{' '.join(sorted(unknown)[:3])}")
    print(f"render_layout: {len(cells)} tree cells on {len(levels)} levels, {len(design['wires'])} wire segments")

    canvas = Canvas()
    die = design["die"]
    margin = 10.0
    legend_left = die.right + margin
    area = db.DBox(die.left - margin, die.bottom - 18.0, legend_left + 78.0, die.top + 14.0)

    # Draw the outlines faintly
    canvas.layer(0xf7f7f7).insert(design["core"])
    macro_layer = canvas.layer(MACRO_FILL)
    macro_frame = canvas.layer(OUTLINE_COLOR, fill=False, width=1)
    macro_text = canvas.layer(0xa0a0a0)
    for name, master, box in design["macros"]:
        macro_layer.insert(box)
        macro_frame.insert(box)
        label_macro(canvas, macro_text, name, master, box)
    canvas.layer(OUTLINE_COLOR, fill=False, width=1).insert(design["core"])
    canvas.layer(0x808080, fill=False, width=2).insert(die)

    # Draw the wires by class, the trunk last
    lengths = Counter()
    nets = defaultdict(set)
    wire_layers = {group: canvas.layer(WIRE_STYLES[group][0], fill=False, width=WIRE_STYLES[group][1])
                   for group in ("free", "gated", "trunk")}
    for driver, edge in design["wires"]:
        group = net_class(driver, cells)
        wire_layers[group].insert(edge)
        lengths[group] += edge.length()
        nets[group].add(driver)

    # Draw the cells from the deepest level up, so that the trunk's cells stay on top
    for level in reversed(levels):
        fill = canvas.layer(LEVEL_COLORS[level - 1])
        frame = canvas.layer(INK, fill=False, width=1)
        for cell in cells.values():
            if cell.level == level:
                shape = marker(cell.kind, cell.leaf, cell.x, cell.y)
                fill.insert(shape)
                frame.insert(shape)

    ink = canvas.layer(INK)
    for name, box in design["ports"]:
        draw_clock_pin(canvas, ink, ink, name, box, die)

    # Write the title, the scale and the legend
    gates = sum(1 for cell in cells.values() if cell.kind == "gate")
    canvas.text(ink, f"Routed clock tree of {design['title']}", die.left, die.top + 9.0, height=3.0)
    canvas.text(ink, "The trunk is every ungated net that feeds more than one region, a gated branch every net below "
                "a clock gate.", die.left, die.top + 4.0, height=2.0)
    draw_scale(canvas, ink, die.right, die.bottom - 13.0, 20.0)
    canvas.text(canvas.layer(0x808080), "Drawn by make clock-tree", die.left, die.bottom - 13.0, height=2.0)
    counts = {level: Counter(cell.kind for cell in cells.values() if cell.level == level) for level in levels}
    level_labels = []
    for level in levels:
        parts = [f"{count} {kind}{'s' if count > 1 else ''}" for kind, count in sorted(counts[level].items())]
        level_labels.append(f"level {level}: {' and '.join(parts)}")
    wire_labels = [f"{label}: {len(nets[group])} nets, {lengths[group]:,.0f} um"
                   for group, (_, _, label) in WIRE_STYLES.items()]
    swatches = draw_legend(canvas, ink, legend_left, die.top - TEXT_HEIGHT, [
        (f"{len(cells) - gates} buffers, {gates} clock gates", level_labels),
        ("Markers at the cell origin", ["buffer", "leaf buffer", "clock gate (ICG)"]),
        ("Clock nets by their driver", wire_labels),
        (None, ["SRAM macros", "core"]),
    ])
    for level, swatch in zip(levels, swatches):
        canvas.layer(LEVEL_COLORS[level - 1]).insert(swatch)
        canvas.layer(INK, fill=False, width=1).insert(swatch)
    for (kind, leaf), swatch in zip([("buffer", False), ("buffer", True), ("gate", False)], swatches[len(levels):]):
        sample = marker(kind, leaf, swatch.center().x, swatch.center().y)
        canvas.layer(0xc8c8c8).insert(sample)
        canvas.layer(INK, fill=False, width=1).insert(sample)
    for (group, (color, width, _)), swatch in zip(WIRE_STYLES.items(), swatches[len(levels) + 3:]):
        centre = swatch.center()
        canvas.layer(color, fill=False, width=width).insert(db.DEdge(swatch.left, centre.y, swatch.right, centre.y))
    canvas.layer(MACRO_FILL).insert(swatches[-2])
    canvas.layer(OUTLINE_COLOR, fill=False, width=1).insert(swatches[-2])
    canvas.layer(OUTLINE_COLOR, fill=False, width=1).insert(swatches[-1])
    canvas.save(image_path, 1600, area)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("image")
    parser.add_argument("--floorplan", action="store_true", help="cells by unit, with legend and scale")
    parser.add_argument("--congestion", action="store_true", help="gcell demand from congestion_map.py")
    parser.add_argument("--clock-tree", metavar="CELLS",
                        help="tree cells from clock_tree_table.tcl, drawn over the wires from clock_tree_wires.py")
    args = parser.parse_args()
    if os.path.exists(args.image):
        os.remove(args.image)
    if args.clock_tree:
        draw_clock_tree(args.boxes, args.clock_tree, args.image)
        return
    if args.congestion:
        draw_congestion(args.boxes, args.image)
        return
    boxes = Boxes(args.boxes)
    if args.floorplan:
        draw_floorplan(boxes, args.image)
    else:
        draw_placed(boxes, args.image)


if __name__ == "__main__":
    main()
