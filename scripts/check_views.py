#!/usr/bin/env python3
"""Hand-off views against the ports of the netlist"""

import argparse
import os
import re
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist  # noqa: E402

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
STAGES = ("RD", "HDR", "NBR", "CTX", "BIN", "MUL1", "MUL2", "COST", "MIN", "RES")
SUPPLY_USES = {"POWER", "GROUND"}

failures = []


def fail(message):
    print(f"check_views: FAIL {message}")
    failures.append(message)


def stop(message):
    print(f"check_views: FAIL {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"{path} is missing or empty")
    with open(path, errors="replace") as handle:
        return handle.read()


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def netlist_ports(text, top):
    """Port bits of the top module and their directions"""
    match = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        stop(f"no module {top} in the netlist")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(match.group(1)):
        width = (int(high), int(low)) if high else None
        for name in names.split(","):
            for bit in expand(name.strip(), width):
                ports[bit] = direction
    if not ports:
        stop(f"no ports in module {top}")
    return ports


def compare(view, found, ports, extra_allowed=()):
    """Every port with its direction, and no pin beyond the allowed extras"""
    wrong = 0
    for port, direction in ports.items():
        if port not in found:
            fail(f"{view}: port {port} is missing")
            wrong += 1
        elif found[port] != direction:
            fail(f"{view}: port {port} is {found[port]}, the netlist has {direction}")
            wrong += 1
    for pin in sorted(set(found) - set(ports) - set(extra_allowed)):
        fail(f"{view}: pin {pin} is not a port of the netlist")
        wrong += 1
    if not wrong:
        extras = sorted(set(found) - set(ports))
        note = f", and the supply pins {' '.join(extras)}" if extras else ""
        print(f"check_views: {view}: all {len(ports)} ports with their directions{note}")


def tied_outputs(netlist, ports):
    """Outputs held by a tie cell, which carry no timing arc"""
    tied = set()
    for master, pins in netlist.cells.values():
        if master.startswith("TIE"):
            tied.update(netlist.find(net) for net in pins.values())
    return {port for port, direction in ports.items() if direction == "output" and netlist.find(port) in tied}


def lef_pins(text, top):
    """Pin directions and supply pins of the macro"""
    match = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not match:
        stop(f"no MACRO {top} in the LEF")
    body = match.group(1)
    if not re.search(r"^\s*CLASS BLOCK ;", body, re.M):
        fail("LEF: the macro is not of CLASS BLOCK")
    pins = {}
    supplies = []
    for name, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        if not direction or not re.search(r"^\s*LAYER \S+ ;", block, re.M):
            fail(f"LEF: pin {name} has no direction or no shape")
            continue
        pins[name] = direction.group(1).lower()
        if use and use.group(1) in SUPPLY_USES:
            supplies.append(name)
    return pins, supplies


def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, name, attributes, children)"""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    tokens = []
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                stop(f"Liberty: cannot read the text near offset {position}")
            break
        position = match.end()
        value = match.group(1) or match.group(2) or match.group(3)
        if value:
            tokens.append(value)

    def group(index):
        attributes = {}
        children = []
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            if tokens[index + 1] == ":":
                end = tokens.index(";", index)
                attributes[name] = " ".join(tokens[index + 2:end]).strip('"')
                index = end + 1
            elif tokens[index + 1] == "(":
                end = tokens.index(")", index)
                arguments = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
                if tokens[end + 1] == "{":
                    child_attributes, child_children, index = group(end + 2)
                    children.append((name, arguments, child_attributes, child_children))
                    index += 1
                else:
                    attributes.setdefault(name, arguments)
                    index = end + 1 + (tokens[end + 1] == ";")
            else:
                stop(f"Liberty: unexpected token {name!r}")
        return attributes, children, index

    _, children, _ = group(0)
    return children


def liberty_cell(text, top, view):
    """Library name, pins, clock pins, first clock-to-output delays and arcs of the cell"""
    libraries = liberty_groups(text)
    if len(libraries) != 1 or libraries[0][0] != "library":
        stop(f"{view}: not a single Liberty library")
    name = libraries[0][1][0] if libraries[0][1] else ""
    cells = [child for child in libraries[0][3] if child[0] == "cell" and child[1] == [top]]
    if len(cells) != 1:
        stop(f"{view}: no single cell {top}")
    pins = {}
    delays = {}
    clocks = []
    arcs = {}

    def visit(children):
        for kind, arguments, attributes, grandchildren in children:
            if kind == "bus":
                visit(grandchildren)
            if kind != "pin":
                continue
            pin = arguments[0]
            pins[pin] = attributes.get("direction", "none")
            arcs[pin] = set()
            if attributes.get("clock") == "true":
                clocks.append(pin)
            for timing in grandchildren:
                if timing[0] != "timing":
                    continue
                arcs[pin].add((timing[2].get("timing_type"), timing[2].get("related_pin")))
                if timing[2].get("timing_type") == "rising_edge":
                    for table in timing[3]:
                        if table[0] == "cell_rise" and "values" in table[2]:
                            delays[pin] = float(table[2]["values"][0].split(",")[0])

    visit(cells[0][3])
    return name, pins, delays, clocks, arcs


def scan_arcs(view, arcs, ports):
    """Setup and hold at scan_en and every scan_in bit, and a clock-to-output arc at every scan_out bit"""
    expected = {"input": {("setup_rising", "clk"), ("hold_rising", "clk")}, "output": {("rising_edge", "clk")}}
    scan_ports = [port for port in ports if re.match(r"^scan_(in|out)\[\d+\]$", port)]
    if not scan_ports:
        fail(f"{view}: the netlist has no scan_in or scan_out port")
        return
    if ports.get("scan_en") != "input":
        fail(f"{view}: the netlist has no input scan_en")
        return
    wrong = 0
    for port in ["scan_en"] + scan_ports:
        missing = expected[ports[port]] - arcs.get(port, set())
        if missing:
            kinds = " and ".join(sorted(kind for kind, _ in missing))
            fail(f"{view}: {port} has no {kinds} arc to clk")
            wrong += 1
    if not wrong:
        print(f"check_views: {view}: setup and hold at scan_en and every scan_in bit, clock to output at every "
              f"scan_out bit ({len(scan_ports) + 1} ports)")


def spef_ports(text, top):
    design = re.search(r'^\*DESIGN "([^"]*)"', text, re.M)
    if not design or design.group(1) != top:
        fail(f"SPEF: the design is not {top}")
    entries = re.findall(r"^\*\d+ (\S+)$", text[:text.find("*PORTS")], re.M)
    repeated = len(entries) - len(set(entries))
    if repeated:
        fail(f"SPEF: {repeated} names stand twice in the name map, so a reader confuses nets and instances")
    section = re.search(r"^\*PORTS\s*$(.*?)^\s*$", text, re.M | re.S)
    if not section:
        stop("SPEF: no *PORTS section")
    directions = {"I": "input", "O": "output", "B": "inout"}
    ports = {}
    for line in section.group(1).split("\n"):
        words = line.split()
        if not words:
            continue
        if len(words) < 2 or words[1] not in directions:
            stop(f"SPEF: cannot read the port line {line!r}")
        ports[words[0]] = directions[words[1]]
    return ports


def table_lines(path, view, header):
    """Lines of a table after its comment lines, checked against the header"""
    lines = [line for line in read(path).splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split() != header:
        stop(f"{view}: the header is not {' '.join(header)}")
    return lines[1:]


def stage_table(path, view):
    """Every stage from RD to RES once and in order, each with the verdict ok"""
    header = ["stage", "endpoints", "slack", "(ps)", "used", "(ps)", "used", "%", "verdict"]
    row = re.compile(r"^(\w+)\s+(\d+)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(\S.*)$")
    stages = []
    wrong = 0
    used = []
    for line in table_lines(path, view, header):
        match = row.match(line)
        if not match:
            fail(f"{view}: cannot read the line {line!r}")
            wrong += 1
            continue
        stage, _, _, _, share, verdict = match.groups()
        stages.append(stage)
        used.append(float(share))
        if verdict != "ok":
            fail(f"{view}: {stage} is judged {verdict!r}")
            wrong += 1
    if stages != list(STAGES):
        fail(f"{view}: the stages are {' '.join(stages) or 'none'}, expected {' '.join(STAGES)}")
        wrong += 1
    if not wrong:
        print(f"check_views: {view}: {len(stages)} stages from RD to RES, each ok, "
              f"{min(used):.1f}% to {max(used):.1f}% of the period used")


def clone_table(path, view, chains):
    """One original row per register ahead of its copies, each on one of the chains"""
    row = re.compile(r"^(\S+)\s+(original|clone\d+)\s+(\d+|-)\s+(\d+)\s+(\d+)$")
    registers = []
    copies = 0
    for line in table_lines(path, view, ["register", "copy", "before", "after", "chain"]):
        match = row.match(line)
        if not match:
            fail(f"{view}: cannot read the line {line!r}")
            continue
        register, copy, before, _, chain = match.groups()
        if int(chain) >= chains:
            fail(f"{view}: {register} {copy} is on chain {chain}, beyond the {chains} chains")
        if copy == "original":
            if before == "-" or register in registers:
                fail(f"{view}: {register} has no fanout before cloning or stands twice")
            registers.append(register)
        elif not registers or registers[-1] != register:
            fail(f"{view}: {register} {copy} comes before the row of its original")
        else:
            copies += 1
    print(f"check_views: {view}: {len(registers)} cloned registers with {copies} copies")


def sdc_patterns(text):
    """Every name given to get_ports"""
    names = []
    for braced, single in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+(?:\[[^\]]*\])?))", text):
        names += (braced or single).split()
    return names


def glob(pattern):
    return re.compile("^" + "".join(".*" if char == "*" else re.escape(char) for char in pattern) + "$")


def gds_structures(path):
    """Names of the structures in a GDS file"""
    names = set()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            break
        if kind == 0x06:
            names.add(data[position + 4:position + length].rstrip(b"\0").decode(errors="replace"))
        position += length
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views")
    parser.add_argument("--top", default="cabourg_cre")
    arguments = parser.parse_args()
    top = arguments.top
    folder = arguments.views

    # Read the ports of the netlist view
    netlist = os.path.join(folder, f"{top}.v")
    ports = netlist_ports(read(netlist), top)
    bases = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    print(f"check_views: {netlist}: {len(ports)} port bits in {len(bases)} ports")
    cells = Netlist(netlist, top)
    clashes = sorted(set(cells.cells) & cells.wires)
    if clashes:
        fail(f"{top}.v: {len(clashes)} instances share their name with a net, for example {clashes[0]}")
    tied = tied_outputs(cells, ports)
    if tied:
        print(f"check_views: {len(tied)} outputs are tied to a constant, for example {sorted(tied)[0]}")

    # Compare the abstract LEF
    lef, supplies = lef_pins(read(os.path.join(folder, f"{top}.lef")), top)
    if not supplies:
        fail("LEF: no power or ground pin")
    compare("LEF", lef, ports, supplies)

    # Compare the timing model of each mode and corner
    # Function mode holds scan_en at 0, so only the shift models must time it.
    outputs = [port for port, direction in ports.items() if direction == "output"]
    for mode in MODES:
        delays = {}
        for corner in CORNERS:
            view = f"{top}_{mode}_{corner}.lib"
            name, pins, delays[corner], clocks, arcs = liberty_cell(read(os.path.join(folder, view)), top, view)
            if name != view[:-4]:
                fail(f"{view}: the library is named {name}, expected {view[:-4]}")
            compare(view, pins, ports, supplies)
            if clocks != ["clk"]:
                fail(f"{view}: the clock pins are {clocks}, expected clk alone")
            missing = [port for port in outputs if port not in delays[corner] and port not in tied]
            if missing:
                fail(f"{view}: {len(missing)} outputs have no clock-to-output arc, for example {missing[0]}")
            if mode == "shift":
                scan_arcs(view, arcs, ports)

        # Expect the fast corner ahead of the slow one on every output
        # A fast model written with the slow Liberty loaded has the slow clock-to-output.
        slower = [port for port in delays["fast"]
                  if port in delays["slow"] and delays["fast"][port] >= delays["slow"][port]]
        if slower:
            fail(f"{mode}: fast clock-to-output is not below slow on {len(slower)} outputs, for example {slower[0]}")
        elif delays["fast"]:
            port = min(delays["slow"], key=delays["slow"].get)
            print(f"check_views: {mode}: fast clock-to-output below slow on every output ({port}: "
                  f"{delays['fast'][port]:.1f} against {delays['slow'][port]:.1f} ps at the smallest load)")

    # Compare the SPEF ports
    compare("SPEF", spef_ports(read(os.path.join(folder, f"{top}.spef")), top), ports)

    # Match every port name of each mode's SDC
    for mode in MODES:
        view = f"{top}_{mode}.sdc"
        text = read(os.path.join(folder, view))
        if not re.search(r"create_clock\b.*\[get_ports clk\]", text):
            fail(f"{view}: no clock on the port clk")
        patterns = sdc_patterns(text)
        unmatched = [name for name in patterns if not any(glob(name).match(port) for port in set(ports) | bases)]
        for name in unmatched:
            fail(f"{view}: get_ports {name} matches no port")
        if not unmatched:
            print(f"check_views: {view}: all {len(patterns)} port names match")

    # Read the stage and clone tables
    stage_table(os.path.join(folder, f"{top}_stage_slack.txt"), f"{top}_stage_slack.txt")
    chains = len([port for port in ports if re.match(r"^scan_in\[\d+\]$", port)])
    clone_table(os.path.join(folder, f"{top}_clones.txt"), f"{top}_clones.txt", chains)

    # Find the block in the GDS
    gds = os.path.join(folder, f"{top}.gds")
    if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
        stop(f"{gds} is missing or empty")
    if top not in gds_structures(gds):
        fail(f"{top}.gds: no structure {top}")
    else:
        print(f"check_views: {top}.gds holds the structure {top}")

    if failures:
        print(f"check_views: FAIL {len(failures)} faults")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
