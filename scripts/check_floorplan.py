"""Floorplan, spare-cell and scan check of the placed or routed design.

Run it with OpenROAD's Python:

    openroad -python -exit scripts/check_floorplan.py --odb build/cabourg_cre/results/3_4_dplace.odb \
        --settings flow/settings.mk
"""

import argparse
import re
import sys

import numpy
import odb

# Target utilization of the final layout, and the band that the placed design must lie in. The tree,
# hold buffers and timing repair still add about ten points after placement, so the placed design may
# lie up to 10 points below the target, and at most 1 point above it. The routed design must round to
# the target: at least 52.5% and under 53.5%.
TARGET_UTILIZATION = 53.0
UTILIZATION_BELOW = 10.0
UTILIZATION_ABOVE = 1.0
FINAL_TOLERANCE = 0.5
FILL = re.compile(r"^(FILLER|DECAP)")
ASPECT = 1.3

EDGES = {
    "west": ["node_valid", "node_data*", "node_ready", "luma_valid", "luma_data*", "luma_ready"],
    "east": ["depth_valid", "depth_data*", "depth_ready", "result_valid", "result_data*"],
    "south": ["clk", "rst_n", "scan_en", "scan_in*", "scan_out*"],
}
BUFFERS = re.compile(r"^(BUF|HB)")

# Spare cells: their share of the standard-cell area, and the reach within which every cell must
# find a cluster that holds every kind
SPARE_SHARE = (1.5, 3.0)
SPARE_REACH = 15.0


class Checker:
    def __init__(self):
        self.misses = 0

    def check(self, passed, what, detail=""):
        mark = "ok  " if passed else "MISS"
        print(f"{mark} {what}" + (f": {detail}" if detail else ""))
        if not passed:
            self.misses += 1


def read_settings(path):
    settings = {}
    with open(path) as text:
        lines = re.sub(r"\\\n\s*", " ", text.read()).splitlines()
        for line in lines:
            found = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def matches(name, patterns):
    for pattern in patterns:
        if pattern.endswith("*") and name.startswith(pattern[:-1]) or name == pattern:
            return True
    return False


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def grown(box, margin):
    return odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)


def check_outline(checker, block, macros, dbu, final):
    die = block.getDieArea()
    ratio = die.dy() / die.dx()
    checker.check(abs(ratio - ASPECT) < 1e-4, f"outline height over width is {ASPECT}",
                  f"{die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, ratio {ratio:.5f}")

    core = block.getCoreArea()
    core_area = core.dx() / dbu * core.dy() / dbu
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and not FILL.match(master.getName()):
            cell_area += master.getWidth() / dbu * master.getHeight() / dbu
    macro_area = sum(m.getMaster().getWidth() / dbu * m.getMaster().getHeight() / dbu for m in macros)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    low = TARGET_UTILIZATION - (FINAL_TOLERANCE if final else UTILIZATION_BELOW)
    high = TARGET_UTILIZATION + (FINAL_TOLERANCE if final else UTILIZATION_ABOVE)
    stage = "final" if final else "placed"
    within = low <= utilization < high if final else low <= utilization <= high
    bound = "under" if final else "to"
    checker.check(within, f"{stage} utilization from {low:.1f} {bound} {high:.1f}%",
                  f"{utilization:.2f}% ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, "
                  f"{core_area:.0f} um2 core)")


def check_keepouts(checker, block, macros, halo):
    blockages = [rect(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    for macro in macros:
        name = macro.getName()
        box = rect(macro.getBBox())
        inst_halo = macro.getHalo()
        has_halo = inst_halo is not None and min(inst_halo.xMin(), inst_halo.yMin(),
                                                 inst_halo.xMax(), inst_halo.yMax()) >= halo
        checker.check(has_halo, f"{name} has a halo of at least {halo / 1000:.2f} um")
        kept = grown(box, halo)
        covered = any(b.xMin() <= kept.xMin() and b.yMin() <= kept.yMin() and
                      b.xMax() >= kept.xMax() and b.yMax() >= kept.yMax() for b in blockages)
        checker.check(covered, f"{name} and its halo lie under a placement blockage")
        intruders = [inst.getName() for inst in block.getInsts()
                     if not inst.getMaster().isBlock() and overlaps(rect(inst.getBBox()), kept)]
        checker.check(not intruders, f"no standard cell on {name} or its halo",
                      f"{len(intruders)} found, first {intruders[:3]}" if intruders else "")


def check_pins(checker, block):
    die = block.getDieArea()
    for edge, patterns in EDGES.items():
        wrong = []
        count = 0
        for bterm in block.getBTerms():
            if not matches(bterm.getName(), patterns):
                continue
            count += 1
            for pin in bterm.getBPins():
                box = pin.getBBox()
                on_edge = {
                    "west": box.xMin() == die.xMin(),
                    "east": box.xMax() == die.xMax(),
                    "south": box.yMin() == die.yMin(),
                }[edge]
                if not on_edge:
                    wrong.append(bterm.getName())
        checker.check(count > 0 and not wrong, f"{count} pins on the {edge} edge",
                      f"off the edge: {wrong[:5]}" if wrong else "")

    clock = block.findBTerm("clk")
    box = clock.getBPins()[0].getBBox()
    west_end = die.xMin() + die.dx() // 10
    checker.check(box.xMax() <= west_end, "clk at the west end of the south edge",
                  f"x = {box.xMin() / 1000:.3f} um")


def check_macros(checker, macros, halo, channel):
    pin_sides = {}
    for macro in macros:
        box = rect(macro.getBBox())
        pin_x = [term.getBBox().xMin() for term in macro.getITerms()
                 if term.getMTerm().getSigType() == "SIGNAL"]
        centre = (box.xMin() + box.xMax()) / 2
        pin_sides[macro.getName()] = ("east" if sum(pin_x) / len(pin_x) > centre else "west", box)

    # Column A faces east and column B faces west, across a channel of at least the planned width
    facing_east = [box for side, box in pin_sides.values() if side == "east"]
    facing_west = [box for side, box in pin_sides.values() if side == "west"]
    for name, (side, box) in sorted(pin_sides.items()):
        print(f"     {name}: pins face {side}")
    columns = bool(facing_east) and bool(facing_west)
    checker.check(columns, "one macro column faces east and one faces west",
                  f"{len(facing_east)} east, {len(facing_west)} west")
    if not columns:
        return
    east_edge = max(box.xMax() for box in facing_east)
    west_edge = min(box.xMin() for box in facing_west)
    width = west_edge - east_edge - 2 * halo
    checker.check(width >= channel, "the pin edges face each other across the logic channel",
                  f"channel {width / 1000:.2f} um between halos, planned {channel / 1000:.2f} um")
    node_buffer = [name for name, (side, _) in pin_sides.items() if side == "east"]
    checker.check(len(node_buffer) == 3, "the east-facing column holds the three node-buffer SRAMs",
                  ", ".join(node_buffer))


def trace(net, seen):
    """Scan inputs and output ports reached from a net through buffers only."""
    inputs, ports = [], []
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                inputs.append(inst)
            elif BUFFERS.match(master):
                output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
                pending.append(output.getNet())
    return inputs, ports


def spare_clusters(block, prefix):
    """Spare instances by cluster and kind."""
    clusters = {}
    for inst in block.getInsts():
        found = re.fullmatch(rf"{prefix}_(c\d+)_(\w+)", inst.getName())
        if found:
            clusters.setdefault(found.group(1), {})[found.group(2)] = inst
    return clusters


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def released_spares(path):
    """Spares that a metal-only change file releases with its spare lines."""
    names = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 2 and words[0] == "spare":
                names.append(words[1])
    return names


def check_spares(checker, block, settings, dbu, reference, released):
    prefix = settings["SPARE_PREFIX"]
    words = settings["SPARE_CELLS"].split()
    kinds = dict(zip(words[0::2], words[1::2]))
    kinds["tie_low"] = "TIELOx1"
    flavour = settings["SPARE_VT"]
    clusters = spare_clusters(block, prefix)
    checker.check(len(clusters) > 0, "the layout holds spare clusters", f"{len(clusters)} clusters")
    if not clusters:
        return set()

    # Kinds, masters, ties and hold of every cluster
    # A spare that a metal-only change releases has lost its don't-touch and works as logic, so it is
    # held in place and must drive a load instead of sitting on its tie cell.
    incomplete, wrong_master, loose, driven, movable, idle = [], [], [], [], [], []
    counts = {}
    spare_area = 0.0
    found = set()
    for name, members in sorted(clusters.items()):
        if set(members) != set(kinds):
            incomplete.append(name)
        tie = members.get("tie_low")
        tie_net = tie.findITerm("L").getNet() if tie else None
        for kind, inst in members.items():
            master = inst.getMaster()
            counts[master.getName()] = counts.get(master.getName(), 0) + 1
            spare_area += master.getWidth() / dbu * master.getHeight() / dbu
            if kind in kinds and master.getName() != f"{kinds[kind]}_ASAP7_75t_{flavour}":
                wrong_master.append(inst.getName())
            held = inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED")
            if inst.getName() in released:
                found.add(inst.getName())
                if not held:
                    movable.append(inst.getName())
                outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal()]
                if not any(net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1 for net in outputs):
                    idle.append(inst.getName())
                continue
            if not inst.isDoNotTouch() or not held:
                movable.append(inst.getName())
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                if iterm.isInputSignal() and (net is None or tie_net is None or net.getId() != tie_net.getId()):
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                if iterm.isOutputSignal() and kind != "tie_low" and net is not None and len(net.getITerms()) > 1:
                    driven.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    checker.check(not incomplete, f"every spare cluster holds every kind ({len(kinds)} cells)",
                  f"incomplete: {incomplete[:5]}" if incomplete else "")
    checker.check(not wrong_master, f"every spare has its planned cell in flavour {flavour}",
                  f"{len(wrong_master)} changed, first {wrong_master[:3]}" if wrong_master else "")
    checker.check(not movable, "every spare is don't-touch and held in place",
                  f"{len(movable)} are not, first {movable[:3]}" if movable else "")
    checker.check(not loose, "every spare input is on its cluster's tie cell",
                  f"{len(loose)} are not, first {loose[:3]}" if loose else "")
    checker.check(not driven, "every spare output is open",
                  f"{len(driven)} drive loads, first {driven[:3]}" if driven else "")
    if released:
        unknown = sorted(set(released) - found)
        checker.check(not unknown, "every spare that the change releases is a spare of the layout",
                      f"{len(unknown)} are not, first {unknown[:3]}" if unknown else f"{len(released)} released")
        checker.check(not idle, "every spare that the change releases drives a load",
                      f"{len(idle)} drive none, first {idle[:3]}" if idle else " ".join(released))
    print("     spare cells by kind: " + ", ".join(f"{cell} {count}" for cell, count in sorted(counts.items())))

    # Share of the standard-cell area
    cell_area = 0.0
    cells = []
    spares = {inst.getId() for members in clusters.values() for inst in members.values()}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or FILL.match(master.getName()) or inst.getId() in spares:
            continue
        cell_area += master.getWidth() / dbu * master.getHeight() / dbu
        cells.append(centre(inst))
    share = 100.0 * spare_area / (cell_area + spare_area)
    low, high = SPARE_SHARE
    checker.check(low <= share <= high, f"spare cells take {low} to {high}% of the standard-cell area",
                  f"{spare_area:.1f} um2 in {sum(counts.values())} cells, {share:.2f}% of "
                  f"{cell_area + spare_area:.1f} um2")

    # Reach from every cell to the farthest kind of its nearest complete cluster
    points = numpy.array(cells) / dbu
    best = numpy.full(len(points), numpy.inf)
    for name, members in clusters.items():
        if name in incomplete:
            continue
        farthest = numpy.zeros(len(points))
        for inst in members.values():
            x, y = centre(inst)
            farthest = numpy.maximum(farthest, numpy.abs(points[:, 0] - x / dbu) + numpy.abs(points[:, 1] - y / dbu))
        best = numpy.minimum(best, farthest)
    worst = float(best.max()) if len(best) else numpy.inf
    outside = int((best > SPARE_REACH).sum())
    checker.check(outside == 0, f"every standard cell within {SPARE_REACH:.0f} um of a cluster of every kind",
                  f"worst {worst:.2f} um, {outside} of {len(points)} cells farther")

    # Reach from every cell to the nearest free spare of each kind
    # The reach is a target of the placement, which a metal-only change keeps, so it is judged on the
    # clusters as placed above. This figure shows what the released spares left for later changes.
    if released:
        best = numpy.zeros(len(points))
        for kind in kinds:
            nearest = numpy.full(len(points), numpy.inf)
            for members in clusters.values():
                inst = members.get(kind)
                if inst is None or inst.getName() in released:
                    continue
                x, y = centre(inst)
                nearest = numpy.minimum(nearest, numpy.abs(points[:, 0] - x / dbu) + numpy.abs(points[:, 1] - y / dbu))
            best = numpy.maximum(best, nearest)
        worst = float(best.max()) if len(best) else numpy.inf
        outside = int((best > SPARE_REACH).sum())
        print(f"     reach to a free spare of every kind: worst {worst:.2f} um, {outside} of {len(points)} cells "
              f"farther than {SPARE_REACH:.0f} um (not judged)")

    # Kind and place unchanged since the placed database
    if reference:
        database = odb.dbDatabase.create()
        odb.read_db(database, reference)
        before = spare_clusters(database.getChip().getBlock(), prefix)
        changed = []
        for name, members in before.items():
            for kind, old in members.items():
                new = clusters.get(name, {}).get(kind)
                if new is None or new.getMaster().getName() != old.getMaster().getName() or \
                        new.getLocation() != old.getLocation() or new.getOrient() != old.getOrient():
                    changed.append(old.getName())
        total = sum(len(members) for members in before.values())
        checker.check(not changed and total == len(spares), "no stage changed, moved or removed a spare",
                      f"{len(changed)} of {total} changed since {reference}, first {changed[:3]}" if changed
                      else f"{total} spares as in {reference}")
    return {inst.getId() for members in clusters.values() for inst in members.values()
            if inst.getMaster().getName().startswith(settings["SCAN_FLOP"] + "_")}


def check_chains(checker, block, chains, scan_flop, spare_flops):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(scan_flop + "_")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName())]
    checker.check(not plain, "every register is a scan flop",
                  f"{len(plain)} are not, first {plain[:3]}" if plain else f"{len(flops)} scan flops")

    lengths = []
    stitched = set()
    for chain in range(chains):
        port = block.findBTerm(f"scan_in[{chain}]")
        length = 0
        end = None
        seen = set()
        net = port.getNet() if port else None
        while net is not None:
            inputs, ports = trace(net, seen)
            if ports and not inputs:
                end = ports[0]
                break
            if len(inputs) != 1:
                break
            flop = inputs[0]
            if flop.getId() in stitched:
                break
            stitched.add(flop.getId())
            length += 1
            net = flop.findITerm("QN").getNet()
        ok = end == f"scan_out[{chain}]"
        checker.check(ok, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}]",
                      f"{length} flops, ends at {end}")
        lengths.append(length)
    spread = max(lengths) - min(lengths)
    checker.check(spread <= 1, f"{chains} chains balanced within one flop", f"lengths {lengths}")
    outside = [inst for inst in flops if inst.getId() not in stitched]
    others = sorted(inst.getName() for inst in outside if inst.getId() not in spare_flops)
    spare_names = sorted(inst.getName() for inst in outside if inst.getId() in spare_flops)
    checker.check(not others and len(spare_names) == len(spare_flops),
                  "the spare flops are the only scan flops outside the chains",
                  f"{len(stitched)} of {len(flops)} on chains, {len(others)} others outside, first {others[:3]}"
                  if others else f"{len(stitched)} of {len(flops)} on chains, {len(spare_names)} spares outside")
    print(f"     spare flops outside the chains: {' '.join(spare_names)}")


def check_layers(checker, block, tech, settings):
    lowest = settings.get("MIN_ROUTING_LAYER", "")
    highest = settings.get("MAX_ROUTING_LAYER", "")
    supply = settings.get("SUPPLY_PIN_LAYER", "")
    checker.check(re.fullmatch(r"M[1-7]", lowest) is not None and highest == "M7",
                  "signal routing on M1 to M7 in the settings", f"{lowest} to {highest}")
    top = tech.findRoutingLayer(block.getMaxRoutingLayer())
    checker.check(top is not None and top.getName() == "M7", "the database routes signals up to M7",
                  top.getName() if top else "not set")

    signal_layers = set()
    supply_layers = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer)
                else:
                    signal_layers.add(layer)
    checker.check(all(re.fullmatch(r"M[1-7]", layer) for layer in signal_layers),
                  "signal pins on M1 to M7", " ".join(sorted(signal_layers)))
    checker.check(supply == "M9" and supply_layers == {"M9"}, "supply pins on M9",
                  f"settings {supply}, database {' '.join(sorted(supply_layers)) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--final", action="store_true",
                        help="judge a routed database, whose utilization must lie within a point of the target")
    parser.add_argument("--spares-from", help="placed database whose spare cells must be unchanged")
    parser.add_argument("--eco", help="change file of a metal-only ECO, whose released spares must drive loads")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    channel = round(float(settings["MACRO_CHANNEL"]) * dbu)

    checker = Checker()
    print(f"Checking {args.odb} against {args.settings}")
    check_outline(checker, block, macros, dbu, args.final)
    check_keepouts(checker, block, macros, halo)
    check_pins(checker, block)
    check_macros(checker, macros, halo, channel)
    released = released_spares(args.eco) if args.eco else []
    spare_flops = check_spares(checker, block, settings, dbu, args.spares_from, released)
    check_chains(checker, block, int(settings["SCAN_CHAINS"]), settings["SCAN_FLOP"], spare_flops)
    check_layers(checker, block, tech, settings)

    if checker.misses:
        print(f"FAIL: {checker.misses} misses")
        sys.exit(1)
    print("PASS: floorplan, spare-cell and scan targets met")


if __name__ == "__main__":
    main()
