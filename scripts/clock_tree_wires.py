"""Routed clock wires."""

import argparse
import sys
from collections import Counter

import odb


def read_cells(path):
    names = []
    with open(path) as cells:
        for number, line in enumerate(cells, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10:
                sys.exit(f"clock_tree_wires: FAIL {path} line {number} has {len(fields)} fields, not 10")
            names.append(fields[0])
    if not names:
        sys.exit(f"clock_tree_wires: FAIL {path} lists no tree cells")
    return names


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def microns(block, *values):
    return " ".join(f"{value / block.getDbUnitsPerMicron():.3f}" for value in values)


def write_box(out, block, record, box):
    out.write(f"{record} {microns(block, box.xMin(), box.yMin(), box.xMax(), box.yMax())}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--cells", required=True, help="tree cells from clock_tree_table.tcl")
    parser.add_argument("--wires", required=True, help="outlines and clock wires, for render_layout.py --clock-tree")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    names = read_cells(args.cells)
    print(f"clock_tree_wires: {args.odb}, {len(names)} tree cells in {args.cells}")

    # Name each tree net by its driver, with '-' for the port's net as in the cell table
    port = block.findBTerm("clk")
    if port is None or port.getNet() is None:
        sys.exit("clock_tree_wires: FAIL the database has no connected port clk")
    drivers = {port.getNet().getName(): "-"}
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"clock_tree_wires: FAIL tree cell {name} is not in the database")
        net = output_net(inst)
        if net is None:
            sys.exit(f"clock_tree_wires: FAIL tree cell {name} drives no net")
        drivers[net.getName()] = name
    others = [net.getName() for net in block.getNets() if net.getSigType() == "CLOCK" and net.getName() not in drivers]
    print(f"clock_tree_wires: {len(drivers)} tree nets, {len(others)} other nets of type CLOCK"
          + (f" (not drawn: {' '.join(others[:5])})" if others else ""))

    # Take the centre line of every routed segment, leaving out the vias
    segments = []
    unrouted = []
    for net_name, driver in drivers.items():
        wire = block.findNet(net_name).getWire()
        if wire is None:
            unrouted.append(net_name)
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    continue
                if box.xMax() - box.xMin() >= box.yMax() - box.yMin():
                    middle = (box.yMin() + box.yMax()) // 2
                    ends = (box.xMin(), middle, box.xMax(), middle)
                else:
                    middle = (box.xMin() + box.xMax()) // 2
                    ends = (middle, box.yMin(), middle, box.yMax())
                segments.append((driver, box.getTechLayer().getName(), ends))
    if len(unrouted) == len(drivers):
        sys.exit(f"clock_tree_wires: FAIL none of the {len(drivers)} tree nets is routed in {args.odb}")
    if unrouted:
        print(f"clock_tree_wires: {len(unrouted)} tree nets have no routed wire: {' '.join(unrouted[:5])}")
    layers = Counter(layer for _, layer, _ in segments)
    length = sum(ends[2] - ends[0] + ends[3] - ends[1] for _, _, ends in segments)
    print(f"clock_tree_wires: {len(segments)} segments, {length / block.getDbUnitsPerMicron():.0f} um, "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    # Write the outlines, the port and the segments, in microns
    with open(args.wires, "w") as out:
        out.write(f"design {block.getName()} {args.odb.split('/')[-1]}\n")
        write_box(out, block, "die", block.getDieArea())
        write_box(out, block, "core", block.getCoreArea())
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                name = inst.getName().replace("\\", "")
                write_box(out, block, f"macro {name} {inst.getMaster().getName()}", inst.getBBox())
        for pin in port.getBPins():
            write_box(out, block, "port clk", pin.getBBox())
        for driver, layer, ends in segments:
            out.write(f"wire {driver} {layer} {microns(block, *ends)}\n")
    print(f"clock_tree_wires: wrote {args.wires}")

if __name__ == "__main__":
    main()
