#!/usr/bin/env python3
"""Edited copies of a release GDS"""

import glob
import re
import sys

import klayout.db as db

if len(sys.argv) != 5:
    sys.exit("usage: edit_gds.py EDIT RELEASE_GDS COPY_GDS PLATFORM_GDS_FOLDER")
fault, source, target, library = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.cell("cabourg_cre")
master = re.compile(r"^(?!FILLER|DECAP|TAPCELL|TIE)(\w+)_ASAP7_75t_(L|R|SL)$")


def first_logic_instance(name=None):
    for instance in top.each_inst():
        cell_name = instance.cell.name
        if master.match(cell_name) and (name is None or cell_name == name):
            return instance
    sys.exit(f"no instance of a logic cell {name or ''} in the release")


if fault == "vt-swap":
    # Prefer a flavour that the release lacks, so that the cell comes from the platform's GDS
    other = {"R": "L", "L": "SL", "SL": "L"}
    present = {cell.name for cell in layout.each_cell()}
    swaps = []
    for name in sorted(present):
        match = master.match(name)
        if match:
            swaps.append((f"{match.group(1)}_ASAP7_75t_{other[match.group(2)]}" in present, name,
                          f"{match.group(1)}_ASAP7_75t_{other[match.group(2)]}", other[match.group(2)]))
    _, old_name, new_name, flavour = min(swaps)
    new_cell = layout.cell(new_name)
    if new_cell is None:
        files = glob.glob(f"{library}/asap7sc7p5t_*_{flavour}_*.gds")
        if len(files) != 1:
            sys.exit(f"expected one platform GDS for flavour {flavour}, found {files}")
        platform = db.Layout()
        platform.read(files[0])
        if platform.cell(new_name) is None or platform.dbu != layout.dbu:
            sys.exit(f"{files[0]} has no cell {new_name} at {layout.dbu} um")
        new_cell = layout.create_cell(new_name)
        new_cell.copy_tree(platform.cell(new_name))
        print(f"  {new_name} taken from {files[0]}")
    instance = first_logic_instance(old_name)
    print(f"  instance at {instance.dtrans}: {old_name} -> {new_name}")
    instance.cell_index = new_cell.cell_index()

elif fault == "move":
    # Shift by one placement site of 0.054 um
    instance = first_logic_instance()
    moved = db.DTrans(db.DVector(0.054, 0)) * instance.dtrans
    print(f"  {instance.cell.name} at {instance.dtrans} moved to {moved}")
    instance.dtrans = moved

elif fault == "metal":
    box = db.DBox(100.0, 100.0, 100.072, 101.0)
    top.shapes(layout.layer(30, 0)).insert(box)
    print(f"  M3 rectangle {box} added to the top cell")

elif fault == "unmapped":
    box = db.DBox(100.0, 100.0, 101.0, 101.0)
    top.shapes(layout.layer(4, 0)).insert(box)
    print(f"  layer 4/0 rectangle {box} added to the top cell")

elif fault == "base-shape":
    box = db.DBox(0.2, 0.2, 0.4, 0.3)
    top.shapes(layout.layer(11, 0)).insert(box)
    print(f"  Active rectangle {box} added to the top cell")

elif fault == "hierarchy":
    # Rename one master and flatten one instance of another, which leaves every shape where it was
    instance = first_logic_instance()
    cell = instance.cell
    print(f"  {cell.name} renamed to {cell.name}_copy")
    cell.name = f"{cell.name}_copy"
    instance = next(instance for instance in top.each_inst()
                    if master.match(instance.cell.name) and instance.cell.cell_index() != cell.cell_index())
    print(f"  {instance.cell.name} at {instance.dtrans} flattened into the top cell")
    instance.flatten()

elif fault == "cell-edit":
    # Drop one Active shape inside a placed cell, which keeps its name
    cell = first_logic_instance().cell
    shapes = cell.shapes(layout.find_layer(11, 0))
    shape = next(iter(shapes.each()))
    print(f"  Active shape {shape.box if shape.is_box() else shape.polygon} removed from {cell.name}")
    shapes.erase(shape)

else:
    sys.exit(f"unknown fault {fault}")

layout.write(target)
