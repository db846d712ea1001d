"""Global-route demand map.

Each gcell's demand is the number of route guides that cover it on M2 to M7, over the tracks that
the layer adjustments leave. Guides for pin access count on every layer they touch, and power straps
and macro obstructions are not taken off the tracks, so the figure runs above the router's own usage
near dense pins and over macros.
"""

import argparse
import sys

import odb

from check_floorplan import read_settings

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_adjustments(path):
    settings = read_settings(path)
    upper = float(settings["ROUTE_ADJUST_UPPER"])
    return {"M2": float(settings["ROUTE_ADJUST_M2"]), "M3": float(settings["ROUTE_ADJUST_M3"]),
            "M4": upper, "M5": upper, "M6": upper, "M7": upper}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--grid", required=True, help="gcells with their demand, for render_layout.py --congestion")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    tech = database.getTech()
    adjustments = read_adjustments(args.settings)

    # Read the gcell grid
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("congestion_map: FAIL the database has no gcell grid; global routing has not run")
    die = block.getDieArea()
    xs = list(grid.getGridX()) + [die.xMax()]
    ys = list(grid.getGridY()) + [die.yMax()]
    columns, rows = len(xs) - 1, len(ys) - 1
    print(f"congestion_map: {args.odb}, {columns} x {rows} gcells")

    # Count the nets that each gcell carries on each layer
    demand = {layer: [0] * (columns * rows) for layer in LAYERS}
    guides = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            layer = guide.getLayer().getName()
            if layer not in demand:
                continue
            box = guide.getBox()
            guides += 1
            for column in range(columns):
                if xs[column + 1] <= box.xMin() or xs[column] >= box.xMax():
                    continue
                for row in range(rows):
                    if ys[row + 1] <= box.yMin() or ys[row] >= box.yMax():
                        continue
                    demand[layer][row * columns + column] += 1
    if guides == 0:
        sys.exit("congestion_map: FAIL the database holds no route guides")
    print(f"congestion_map: {guides} guides on {' '.join(LAYERS)}")

    # Compare with the tracks that the router may use
    ratios = []
    for row in range(rows):
        for column in range(columns):
            used = 0.0
            tracks = 0.0
            for layer in LAYERS:
                tech_layer = tech.findLayer(layer)
                span = ys[row + 1] - ys[row] if tech_layer.getDirection() == "HORIZONTAL" else xs[column + 1] - xs[column]
                tracks += span / tech_layer.getPitch() * (1.0 - adjustments[layer])
                used += demand[layer][row * columns + column]
            ratios.append(used / tracks if tracks else 0.0)

    # Write the die, the macros and every gcell's demand, in database units
    with open(args.grid, "w") as grid_file:
        grid_file.write(f"design {block.getName()} {args.odb.split('/')[-1]}\n")
        grid_file.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                grid_file.write(f"macro {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        for row in range(rows):
            for column in range(columns):
                grid_file.write(f"gcell {ratios[row * columns + column]:.4f} "
                                f"{xs[column]} {ys[row]} {xs[column + 1]} {ys[row + 1]}\n")

    ordered = sorted(ratios)
    for share in (50, 90, 99):
        print(f"congestion_map: {share}th percentile {100 * ordered[len(ordered) * share // 100 - 1]:.0f}% of the tracks")
    print(f"congestion_map: worst gcell {100 * ordered[-1]:.0f}%, "
          f"{sum(1 for ratio in ratios if ratio > 0.9)} gcells above 90%, "
          f"{sum(1 for ratio in ratios if ratio > 1.0)} above 100%")
    print(f"congestion_map: wrote {args.grid}")


if __name__ == "__main__":
    main()
