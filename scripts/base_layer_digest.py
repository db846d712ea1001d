#!/usr/bin/env python3
"""Digest of a release's base layers"""

import argparse
import hashlib
import os
import re
import time

import klayout
import klayout.db as db

import check_base_layers as base

LINE = re.compile(r"(\d+)/(\d+)\s+(\d+)\s+(\d+)\s+([0-9a-f]{64})\s+(\S.*)")


def layer_digest(layout, top, number, threads):
    """Merged polygon count, text count and SHA-256 of one layer"""
    # Hash the layer flattened into the top cell and merged, as sorted polygons and texts, so the digest
    # changes where the base-layer check's XOR does and not with shape order, cell names or hierarchy.
    index = layout.find_layer(*number)
    if index is None:
        polygons, texts = [], []
    else:
        region = db.Region(top.begin_shapes_rec(index))
        region.remove_properties()
        region.threads = threads
        polygons = sorted(db.Polygon.to_s(polygon) for polygon in region.merged().each())
        texts = sorted(f"{x} {y} {string}" for string, x, y in base.text_keys(layout, top, number).elements())
    content = "".join(f"P {polygon}\n" for polygon in polygons) + "".join(f"T {text}\n" for text in texts)
    return len(polygons), len(texts), hashlib.sha256(content.encode()).hexdigest()


def read_digest(path):
    """Top cell, database unit and layer lines of a digest file"""
    header = {}
    layers = {}
    for number, line in enumerate(base.read_text(path, "digest file").splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] in ("top", "dbu", "klayout") and len(words) == 2 and words[0] not in header:
            header[words[0]] = words[1]
            continue
        match = LINE.fullmatch(line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        key = (int(match.group(1)), int(match.group(2)))
        if key in layers:
            raise ValueError(f"{path}:{number}: layer {key[0]}/{key[1]} is listed twice")
        layers[key] = (int(match.group(3)), int(match.group(4)), match.group(5), match.group(6))
    for key in ("top", "dbu"):
        if key not in header:
            raise ValueError(f"{path} has no '{key}' line")
    if not layers:
        raise ValueError(f"{path} lists no layers")
    try:
        header["dbu"] = float(header["dbu"])
    except ValueError:
        raise ValueError(f"{path}: unparsed database unit '{header['dbu']}'")
    return header, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("write", "check"))
    parser.add_argument("--gds", required=True, help="GDS whose base layers are digested or checked")
    parser.add_argument("--digest", required=True, help="digest file to write or to check against")
    parser.add_argument("--run", help="name of the GDS's run, written into the digest file")
    base.add_map_arguments(parser)
    args = parser.parse_args()
    base.program = "base_layer_digest"
    started = time.time()
    if args.mode == "write" and not args.run:
        base.fail("write needs --run, the name of the GDS's run")
        base.finish(args.report, started)

    # Read the layer maps and the digest
    kit_map, properties, stream_map, layers = base.read_maps(args, started)
    if args.mode == "check":
        try:
            header, expected = read_digest(args.digest)
        except ValueError as error:
            base.fail(str(error))
            base.finish(args.report, started)
        base.note(f"digest {args.digest}, {len(expected)} layers of top cell {header['top']}")
        if header.get("klayout") != klayout.__version__:
            base.note(f"note: digest written with KLayout {header.get('klayout', 'unknown')}, "
                      f"checked with {klayout.__version__}")
        for number in sorted(set(layers) - set(expected)):
            base.fail(f"base layer {' '.join(layers[number])} {number[0]}/{number[1]} is not in the digest")
        for number in sorted(set(expected) - set(layers)):
            base.fail(f"digest layer {expected[number][3]} {number[0]}/{number[1]} is not a base layer")
        if header["top"] != args.top:
            base.fail(f"digest is of top cell {header['top']}, not {args.top}")
        if base.failures:
            base.finish(args.report, started)

    # Read the layout
    try:
        layout, top = base.read_layout(args.gds, "layout", args.top)
    except ValueError as error:
        base.fail(str(error))
        base.finish(args.report, started)
    if args.mode == "check" and abs(layout.dbu - header["dbu"]) > 1e-12:
        base.fail(f"database unit {layout.dbu} um differs from the digest's {header['dbu']} um")
        base.finish(args.report, started)
    base.note_empty_cells("layout", layout, top)
    base.hold_to_maps("layout", layout, top, set(kit_map) | set(properties) | set(stream_map))

    # Digest each base layer
    base.note(f"digesting base layers of {args.top} on {args.threads} threads")
    base.say(f"{'layer':20} {'gds':>7} {'polygons':>9} {'texts':>6}  sha256")
    digests = {}
    differing = []
    for number, (name, purpose) in layers.items():
        began = time.time()
        try:
            digests[number] = layer_digest(layout, top, number, args.threads)
        except (RuntimeError, MemoryError) as error:
            base.fail(f"{name} {purpose} {number[0]}/{number[1]}: digest can't be computed: {error}")
            continue
        polygons, texts, sha = digests[number]
        result = ""
        if args.mode == "check":
            if (polygons, texts, sha) == expected[number][:3]:
                result = "  same"
            else:
                result = f"  differs, digest has {expected[number][0]} polygons and {expected[number][1]} texts"
                differing.append(f"{name} {purpose} {number[0]}/{number[1]}")
        base.say(f"{name + ' ' + purpose:20} {number[0]:>3}/{number[1]:<3} {polygons:>9} {texts:>6}  "
                 f"{sha[:16]}{result} ({time.time() - began:.1f} s)")
    if differing:
        base.fail(f"{len(differing)} of {len(layers)} base layers differ from the digest: " + ", ".join(differing))

    # Write the digest
    if args.mode == "write" and not base.failures:
        lines = [f"# Generated by scripts/base_layer_digest.py from {os.path.basename(args.gds)} of run {args.run}",
                 "# Each layer: GDS layer/datatype, merged polygons, texts, SHA-256 of its sorted polygons and "
                 "texts, name and purpose",
                 f"top {args.top}",
                 f"dbu {layout.dbu}",
                 f"klayout {klayout.__version__}"]
        for number, (polygons, texts, sha) in digests.items():
            lines.append(f"{number[0]}/{number[1]} {polygons} {texts} {sha} {' '.join(layers[number])}")
        with open(args.digest, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        base.note(f"wrote {args.digest}, {len(digests)} layers")
    base.finish(args.report, started)


if __name__ == "__main__":
    main()
