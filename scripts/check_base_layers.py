#!/usr/bin/env python3
"""Base layers of a metal-only ECO against its release"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Base layers
# A metal-only change may rewire M1 and everything above it, because the cells' pins are on M1.
BASE_REASON = ("the cells' pins are on M1, so a metal-only change may alter M1 and every metal and via above it, "
               "while the kit's layers under M1 (front end, local interconnect, V0, implants, Vt and cell markers) "
               "must stay as released")
BASE_LAYERS = ("well", "P_SUB", "fin", "Active", "Gate", "Dummy", "GCut", "SDT", "LISD", "LIG", "V0",
               "Nselect", "Pselect", "LVT", "SLVT", "SRAMVT", "SRAMDRC", "BOUNDARY")
METAL_LAYERS = tuple(f"M{level}" for level in range(1, 10)) + tuple(f"V{level}" for level in range(1, 10))
OTHER_LAYERS = {"TEXT": "annotation text, not a mask layer"}

# Layers outside the kit's map
# KLayout's DEF reader puts the placement blockages on PLACEMENT_BLK, a layer with a name and no number,
# and the GDS writer gives it the next free number, 31/0 in this flow. It is accepted only in the top cell.
UNMAPPED_LAYERS = {(31, 0): "placement blockages of the DEF, not a mask layer"}

program = "check_base_layers"
report_lines = []
failures = []


def say(line):
    print(line, flush=True)
    report_lines.append(line)


def note(text):
    say(f"{program}: {text}")


def fail(message):
    note(f"FAIL {message}")
    failures.append(message)


def finish(report, started):
    verdict = "FAIL" if failures else "PASS"
    note(f"{verdict} after {time.time() - started:.0f} s")
    if report:
        with open(report, "w") as handle:
            handle.write("\n".join(report_lines) + "\n")
    sys.exit(1 if failures else 0)


def default_path(variable, tail):
    root = os.environ.get(variable)
    return os.path.join(root, tail) if root else None


def read_text(path, what):
    if not path:
        raise ValueError(f"no {what} given and its root variable is not set")
    if not os.path.isfile(path):
        raise ValueError(f"{what} {path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


def read_kit_map(path):
    """Name and purpose of each layer/datatype in a Cadence layer map"""
    entries = {}
    for number, line in enumerate(read_text(path, "layer map").splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\S+)\s+(\S+)\s+(\d+)\s+(\d+)", line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        name, purpose, layer, datatype = match.groups()
        entries[(int(layer), int(datatype))] = (name, purpose.lower())
    if not entries:
        raise ValueError(f"{path} has no layers")
    return entries


def read_layer_properties(path):
    """Name and purpose of each layer/datatype in a KLayout .lyp"""
    try:
        root = ElementTree.fromstring(read_text(path, "layer properties file"))
    except ElementTree.ParseError as error:
        raise ValueError(f"{path}: {error}")
    entries = {}
    for properties in root.iter("properties"):
        source = (properties.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not match:
            raise ValueError(f"{path}: unparsed layer source '{source}'")
        label = (properties.findtext("name") or "").strip()
        label = re.sub(r"^\d+\s*/\s*\d+\s+|\s+-\s+\d+/\d+$", "", label)
        words = label.split()
        name_purpose = (words[0], " ".join(words[1:]).lower()) if len(words) >= 2 else None
        entries[(int(match.group(1)), int(match.group(2)))] = name_purpose
    if not entries:
        raise ValueError(f"{path} has no layers")
    return entries


def read_stream_map(path):
    """Layers that the platform's LEF/DEF reader writes"""
    try:
        root = ElementTree.fromstring(read_text(path, "technology file"))
    except ElementTree.ParseError as error:
        raise ValueError(f"{path}: {error}")
    text = root.findtext("reader-options/lefdef/layer-map")
    if not text or not text.startswith("layer_map("):
        raise ValueError(f"{path} has no LEF/DEF layer map")
    entries = {}
    for item in re.findall(r"'([^']*)'", text):
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", item)
        if not match:
            raise ValueError(f"{path}: unparsed LEF/DEF layer '{item}'")
        entries[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    if not entries:
        raise ValueError(f"{path} has an empty LEF/DEF layer map")
    return entries


def base_entries(kit_map, properties):
    """Layer/datatypes of the base layers, with the two maps held to each other"""
    entries = {}
    for source in (kit_map, properties):
        for number, name_purpose in source.items():
            if name_purpose and name_purpose[0].lower() in {name.lower() for name in BASE_LAYERS}:
                entries.setdefault(number, name_purpose)
    for name in BASE_LAYERS:
        if not any(name_purpose[0].lower() == name.lower() for name_purpose in kit_map.values()):
            fail(f"base layer {name} is not in the kit's layer map")
    for number, name_purpose in kit_map.items():
        for other, other_name in properties.items():
            if other_name and other_name[0].lower() == name_purpose[0].lower() \
                    and other_name[1] == name_purpose[1] and other != number:
                fail(f"{name_purpose[0]} {name_purpose[1]} is {number[0]}/{number[1]} in the kit's map "
                     f"and {other[0]}/{other[1]} in the platform's")
    return dict(sorted(entries.items()))


def classify_map(kit_map):
    """Every layer name of the kit's map is a base, metal or listed other layer"""
    known = {name.lower() for name in BASE_LAYERS + METAL_LAYERS + tuple(OTHER_LAYERS)}
    for name in sorted({name for name, _ in kit_map.values()}):
        if name.lower() not in known:
            fail(f"layer {name} of the kit's map is neither a base, a metal nor a listed layer")


def read_layout(path, role, top_name):
    if not os.path.isfile(path):
        raise ValueError(f"{role} {path} is missing")
    if os.path.getsize(path) == 0:
        raise ValueError(f"{role} {path} is empty")
    note(f"reading {role} {path}")
    began = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ValueError(f"{role} {path} can't be read: {error}")
    note(f"{role} read in {time.time() - began:.1f} s, {layout.cells()} cells, database unit {layout.dbu} um")
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{role} {path} has no cell {top_name}")
    return layout, top


def layers_with_shapes(layout):
    numbers = set()
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            numbers.add((info.layer, info.datatype))
    return numbers


def only_in_top(layout, top, number):
    index = layout.find_layer(*number)
    others = (cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index())
    return all(cell.shapes(index).is_empty() for cell in others)


def text_keys(layout, top, number):
    index = layout.find_layer(*number)
    if index is None:
        return Counter()
    keys = Counter()
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        keys[(text.string, text.x, text.y)] += 1
    return keys


def add_map_arguments(parser):
    parser.add_argument("--top", default="cabourg_cre")
    parser.add_argument("--report", help="copy of the printed lines")
    parser.add_argument("--layer-map",
                        default=default_path("PDK_ROOT", "asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap"))
    parser.add_argument("--layer-properties",
                        default=default_path("FLOW_HOME", "platforms/asap7/KLayout/asap7.lyp"))
    parser.add_argument("--tech", default=default_path("FLOW_HOME", "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--threads", type=int, default=2)


def read_maps(args, started):
    """Kit map, platform properties, LEF/DEF map and base layers, or the end of the run"""
    try:
        kit_map = read_kit_map(args.layer_map)
        properties = read_layer_properties(args.layer_properties)
        stream_map = read_stream_map(args.tech)
    except ValueError as error:
        fail(str(error))
        finish(args.report, started)
    note(f"kit layer map {args.layer_map}, {len(kit_map)} layers")
    note(f"platform layer properties {args.layer_properties}, {len(properties)} layers")
    note(f"platform LEF/DEF layer map {args.tech}, {len(stream_map)} layers")
    classify_map(kit_map)
    base = base_entries(kit_map, properties)
    note(f"{len(base)} base layers, because {BASE_REASON}")
    if failures:
        finish(args.report, started)
    return kit_map, properties, stream_map, base


def note_empty_cells(role, layout, top):
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    if empty:
        note(f"note: {role} cells without shapes, so nothing under them is compared: " + ", ".join(empty))


def hold_to_maps(role, layout, top, known):
    """Fail a layer with shapes that no map names, except the DEF's placement blockages in the top cell"""
    for number in sorted(layers_with_shapes(layout)):
        if number in known:
            continue
        label = f"{number[0]}/{number[1]}"
        if number in UNMAPPED_LAYERS and only_in_top(layout, top, number):
            note(f"{role} layer {label} is not in the maps and is not compared: {UNMAPPED_LAYERS[number]}")
        elif number in UNMAPPED_LAYERS:
            fail(f"{role} layer {label} has shapes in cells below {top.name}")
        else:
            fail(f"{role} layer {label} has shapes and is not in the maps")


def deep_region(layout, top, number, store):
    index = layout.find_layer(*number)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def compare_layer(layouts, tops, number, label, store, dbu):
    """XOR and texts of one layer in both layouts, printed; the differences, or None after a failure"""
    began = time.time()
    try:
        regions = {role: deep_region(layouts[role], tops[role], number, store) for role in layouts}
        counts = {role: regions[role].count() for role in regions}
        difference = regions["reference"] ^ regions["candidate"]
        area = difference.area() * dbu * dbu
        empty = difference.is_empty()
        texts = {role: text_keys(layouts[role], tops[role], number) for role in layouts}
    except (RuntimeError, MemoryError) as error:
        fail(f"{label} {number[0]}/{number[1]}: XOR can't be computed: {error}")
        return None
    missing_texts = texts["reference"] - texts["candidate"]
    extra_texts = texts["candidate"] - texts["reference"]
    text_difference = sum(missing_texts.values()) + sum(extra_texts.values())
    results = []
    if not empty:
        results.append(f"XOR {area:.6f} um2")
    if text_difference:
        results.append(f"{text_difference} texts differ")
    shapes = {role: counts[role] + sum(texts[role].values()) for role in layouts}
    say(f"{label:20} {number[0]:>3}/{number[1]:<3} {shapes['reference']:>10} "
        f"{shapes['candidate']:>10}  {', '.join(results) or 'same'} ({time.time() - began:.1f} s)")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="GDS of the release")
    parser.add_argument("--candidate", required=True, help="GDS after the metal-only change")
    add_map_arguments(parser)
    args = parser.parse_args()
    started = time.time()

    # Read the layer maps
    kit_map, properties, stream_map, base = read_maps(args, started)

    # Read both layouts
    layouts = {}
    tops = {}
    try:
        for role, path in (("reference", args.reference), ("candidate", args.candidate)):
            layouts[role], tops[role] = read_layout(path, role, args.top)
    except ValueError as error:
        fail(str(error))
        finish(args.report, started)
    if abs(layouts["reference"].dbu - layouts["candidate"].dbu) > 1e-12:
        fail(f"database units differ: {layouts['reference'].dbu} and {layouts['candidate'].dbu} um")
        finish(args.report, started)
    dbu = layouts["reference"].dbu

    # Note the empty cells, such as the SRAM models
    for role in ("reference", "candidate"):
        note_empty_cells(role, layouts[role], tops[role])

    # Hold every layer with shapes to the maps
    known = set(kit_map) | set(properties) | set(stream_map)
    for role in ("reference", "candidate"):
        hold_to_maps(role, layouts[role], tops[role], known)

    # Compare each base layer
    note(f"comparing base layers of {args.top} in deep mode on {args.threads} threads")
    store = db.DeepShapeStore()
    store.threads = args.threads
    say(f"{'layer':20} {'gds':>7} {'reference':>10} {'candidate':>10}  result")
    differing = 0
    for number, (name, purpose) in base.items():
        if compare_layer(layouts, tops, number, f"{name} {purpose}", store, dbu):
            differing += 1
    if differing:
        fail(f"{differing} of {len(base)} base layers differ")

    # Compare the metal, via and flow layers too, to name the masks that the change made anew
    present = layers_with_shapes(layouts["reference"]) | layers_with_shapes(layouts["candidate"])
    note("metal, via and flow layers, compared to name the changed masks and not judged:")
    changed = []
    for number in sorted(present - set(base)):
        name_purpose = kit_map.get(number) or properties.get(number)
        if name_purpose:
            label = f"{name_purpose[0]} {name_purpose[1]}"
        elif number in stream_map:
            label = stream_map[number]
        else:
            continue
        if compare_layer(layouts, tops, number, label, store, dbu):
            changed.append(f"{label} {number[0]}/{number[1]}")
    note(f"changed metal, via and flow layers: {', '.join(changed) or 'none'}")
    finish(args.report, started)


if __name__ == "__main__":
    main()
