"""Global-route demand map.

Each gcell's demand is the number of route guides that cover it on M2 to M7, over the tracks that
the layer adjustments leave. Guides for pin access count on every layer they touch, and power straps
and macro obstructions are not taken off the tracks, so the figure runs above the router's own usage
near dense pins and over macros.
"""

import argparse
import struct
import sys
import zlib

import odb

from check_floorplan import read_settings

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_adjustments(path):
    settings = read_settings(path)
    upper = float(settings["ROUTE_ADJUST_UPPER"])
    return {"M2": float(settings["ROUTE_ADJUST_M2"]), "M3": float(settings["ROUTE_ADJUST_M3"]),
            "M4": upper, "M5": upper, "M6": upper, "M7": upper}


def colour(ratio):
    # White at no demand, through yellow at 60% to red at full, and dark red above
    if ratio > 1.0:
        return (128, 0, 0)
    if ratio < 0.6:
        level = ratio / 0.6
        return (255, 255, round(255 * (1.0 - level)))
    level = (ratio - 0.6) / 0.4
    return (255, round(255 * (1.0 - level)), 0)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=4, help="pixels per gcell")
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

    # Draw north up
    scale = args.scale
    pixels = []
    for row in reversed(range(rows)):
        line = [colour(ratios[row * columns + column]) for column in range(columns) for _ in range(scale)]
        pixels.extend(line * scale)
    write_png(args.png, pixels, columns * scale, rows * scale)

    ordered = sorted(ratios)
    for share in (50, 90, 99):
        print(f"congestion_map: {share}th percentile {100 * ordered[len(ordered) * share // 100 - 1]:.0f}% of the tracks")
    print(f"congestion_map: worst gcell {100 * ordered[-1]:.0f}%, "
          f"{sum(1 for ratio in ratios if ratio > 0.9)} gcells above 90%, "
          f"{sum(1 for ratio in ratios if ratio > 1.0)} above 100%")
    print(f"congestion_map: wrote {args.png}")


if __name__ == "__main__":
    main()
