"""Metal-only change file for a functional change"""

import argparse
import gzip
import json
import math
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import TOKEN, read_instance  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(L|R|SL)$")

# Yosys gates that ABC maps to: the spare kind, the gate's inputs, the cell's inputs in that order and
# the gate's function
SPARE_GATES = {
    "$_NOT_": ("inv", ["A"], ["A"], lambda a: ~a[0]),
    "$_NAND_": ("nand2", ["A", "B"], ["A", "B"], lambda a: ~(a[0] & a[1])),
    "$_NOR_": ("nor2", ["A", "B"], ["A", "B"], lambda a: ~(a[0] | a[1])),
    "$_AOI3_": ("aoi21", ["A", "B", "C"], ["A1", "A2", "B"], lambda a: ~((a[0] & a[1]) | a[2])),
    "$_OAI3_": ("oai21", ["A", "B", "C"], ["A1", "A2", "B"], lambda a: ~((a[0] | a[1]) & a[2])),
    "$_XOR_": ("xor2", ["A", "B"], ["A", "B"], lambda a: a[0] ^ a[1]),
}


def fail(message):
    print(f"meco_function_change: FAIL {message}")
    sys.exit(1)


def report(message):
    print(f"meco_function_change: {message}", flush=True)


# Liberty

def read_liberty(paths):
    """Pins, directions and output functions of every cell, with a flag for state"""
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        if not os.path.isfile(path):
            fail(f"Liberty file {path} is missing")
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                match = group.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "functions": {}, "state": False})
                    elif kind in ("pin", "bus") and len(stack) == 3 and stack[1] == "cell":
                        pin = name
                    elif kind in ("ff", "latch", "statetable", "memory") and cell is not None:
                        cell["state"] = True
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                match = attribute.match(line)
                if match and cell is not None and pin is not None and stack[-1:] in (["pin"], ["bus"]):
                    key, value = match.groups()
                    if key == "direction":
                        cell["pins"][pin] = value.strip()
                    elif key == "function" and len(stack) == 3:
                        cell["functions"][pin] = value.strip()
                elif match and cell is not None and match.group(1) == "clock_gating_integrated_cell":
                    cell["state"] = True
                for _ in range(line.count("}")):
                    if not stack:
                        break
                    kind = stack.pop()
                    if kind in ("pin", "bus"):
                        pin = None
                    elif kind == "cell":
                        cell = None
    return cells


def compile_function(text, inputs):
    """Python expression over bit masks for a Liberty function"""
    expression = text.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    unknown = names - set(inputs)
    if unknown:
        raise ValueError(f"unknown pins {sorted(unknown)} in {text!r}")
    return expression


# Netlist

class Netlist:
    """Flat netlist: instances with their pin nets, the ports and the driver of every net"""

    def __init__(self, path, top, library):
        if not os.path.isfile(path):
            fail(f"netlist {path} is missing")
        self.path = path
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.library = library
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", open(path).read(), flags=re.S)
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        self.parse(tokens, top)
        self.index()

    def bits(self, tokens, position):
        """Nets of one connection, most significant first"""
        token = tokens[position]
        if token == ")":
            return [], position
        if token == "{":
            nets = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                more, position = self.bits(tokens, position)
                nets.extend(more)
            return nets, position + 1
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
        if tokens[position + 1] == "[":
            return [f"{token}[{tokens[position + 2]}]"], position + 4
        return [token], position + 1

    def parse(self, tokens, top):
        position = tokens.index("module")
        while tokens[position + 1] != top:
            position = tokens.index("module", position + 1)
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "wire"):
                end = tokens.index(";", position)
                body = tokens[position + 1:end]
                low = high = None
                if body[0] == "[":
                    high, low = int(body[1]), int(body[3])
                    body = body[5:]
                for name in (entry for entry in body if entry != ","):
                    if token == "wire":
                        continue
                    bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
                    (self.inputs if token == "input" else self.outputs).extend(bits)
                position = end + 1
                continue
            if token == "assign":
                fail(f"{self.path} has an assign statement, which this reader does not take")
            master, name, pins, position = read_instance(tokens, position, self.bits)
            self.instances[name] = (master, pins)

    def index(self):
        self.driver = {}
        self.combinational = {}
        for name, (master, pins) in self.instances.items():
            cell = self.library.get(master)
            if cell is None:
                fail(f"{name} in {self.path} is a {master}, which no Liberty file holds")
            for pin, nets in pins.items():
                if pin not in cell["pins"]:
                    fail(f"{master} has no pin {pin} ({name} in {self.path})")
                if cell["pins"][pin] == "output":
                    for bit, net in enumerate(reversed(nets)):
                        self.driver[net] = (name, pin if len(nets) == 1 else f"{pin}[{bit}]")
            if not cell["state"] and cell["functions"]:
                self.combinational[name] = master

    def endpoints(self):
        """Input pins of registers, clock gates and macros, and output ports, with their nets"""
        points = {}
        for name, (master, pins) in self.instances.items():
            if name in self.combinational:
                continue
            for pin, nets in pins.items():
                if self.library[master]["pins"][pin] != "input":
                    continue
                for bit, net in enumerate(reversed(nets)):
                    points[(name, pin if len(nets) == 1 else f"{pin}[{bit}]")] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points

    def source(self, net):
        """Leaf name of a net that no logic cell drives"""
        if net.startswith("1'b"):
            return ("constant", net)
        if net in self.driver:
            inst, pin = self.driver[net]
            if inst in self.combinational:
                return None
            return (inst, pin)
        if net in self.inputs:
            return ("port", net)
        fail(f"net {net} of {self.path} has no driver")


class Simulator:
    """Bit-parallel evaluation of a netlist's logic with its leaves given"""

    def __init__(self, netlist, width):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.programs = {}
        self.values = {}

    def program(self, master):
        if master not in self.programs:
            cell = self.netlist.library[master]
            inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
            code = {pin: compile(compile_function(text, inputs), master, "eval")
                    for pin, text in cell["functions"].items()}
            self.programs[master] = code
        return self.programs[master]

    def value(self, net, leaves):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.netlist.source(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    self.values[current] = self.mask if leaf[1] == "1'b1" else 0
                else:
                    self.values[current] = leaves(leaf)
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[inst]
            missing = [nets[0] for name, nets in pins.items()
                       if self.netlist.library[master]["pins"][name] == "input" and nets
                       and nets[0] not in self.values]
            if missing:
                if len(stack) > 200000:
                    fail(f"combinational loop through {inst}")
                stack.extend(missing)
                continue
            scope = {name: self.values[nets[0]] for name, nets in pins.items()
                     if self.netlist.library[master]["pins"][name] == "input" and nets}
            for output, code in self.program(master).items():
                result = eval(code, {}, scope) & self.mask
                for name in pins.get(output, []):
                    self.values[name] = result
            if current not in self.values:
                fail(f"{inst} ({master}) drives {current} from a pin without a function")
            stack.pop()
        return self.values[net]


def cone(netlist, net):
    """Logic cells and leaves behind a net"""
    cells, leaves, stack, seen = [], set(), [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = netlist.source(current)
        if leaf is not None:
            if leaf[0] != "constant":
                leaves.add(leaf)
            continue
        inst, _ = netlist.driver[current]
        cells.append(inst)
        master, pins = netlist.instances[inst]
        for name, nets in pins.items():
            if netlist.library[master]["pins"][name] == "input":
                stack.extend(nets)
    return cells, sorted(leaves)


def leaf_pattern(index, count):
    """Value of leaf index in every row of a truth table of count leaves, as an integer"""
    return sum(1 << row for row in range(1 << count) if (row >> index) & 1)


def truth_table(netlist, net, leaves):
    """Output of the cone for every assignment of its leaves, as an integer"""
    simulator = Simulator(netlist, 1 << len(leaves))
    patterns = {leaf: leaf_pattern(index, len(leaves)) for index, leaf in enumerate(leaves)}
    return simulator.value(net, lambda leaf: patterns[leaf])


# Mapping onto spare kinds

def map_function(table, count, work):
    """Gates of the spare kinds that give the table, from ABC"""
    rows = [row for row in range(1 << count) if (table >> row) & 1]
    inputs = ", ".join(f"input x{index}" for index in range(count))
    terms = [" & ".join(f"{'' if (row >> index) & 1 else '~'}x{index}" for index in range(count)) for row in rows]
    expression = " | ".join(f"({term})" for term in terms) if terms else "1'b0"
    source = os.path.join(work, "cone.v")
    with open(source, "w") as output:
        output.write(f"module cone({inputs}, output y);\n  assign y = {expression};\nendmodule\n")
    netlist = os.path.join(work, "cone.json")
    script = (f"read_verilog {source}; synth -flatten -top cone; abc -g NAND,NOR,XOR,AOI3,OAI3; "
              f"opt_clean -purge; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail(f"Yosys could not map the cone: {result.stderr.strip()[-400:]}")
    module = json.load(open(netlist))["modules"]["cone"]
    leaf_bits = {module["ports"][f"x{index}"]["bits"][0]: index for index in range(count)}
    gates = []
    for cell in module["cells"].values():
        if cell["type"] not in SPARE_GATES:
            fail(f"ABC gave a {cell['type']}, which no spare kind builds")
        inputs = [cell["connections"][port][0] for port in SPARE_GATES[cell["type"]][1]]
        gates.append((cell["type"], inputs, cell["connections"]["Y"][0]))
    output = module["ports"]["y"]["bits"][0]
    if mapped_table(gates, output, leaf_bits, count) != table:
        fail(f"the gates that ABC gave do not make the table {table:#x}")
    return gates, output, leaf_bits


def mapped_table(gates, output, leaf_bits, count):
    """Truth table of mapped gates"""
    mask = (1 << (1 << count)) - 1
    values = {"0": 0, "1": mask}
    for bit, index in leaf_bits.items():
        values[bit] = leaf_pattern(index, count)
    pending = list(gates)
    while pending:
        ready = [gate for gate in pending if all(bit in values for bit in gate[1])]
        if not ready:
            fail("the mapped cone has a loop or an undriven gate input")
        for kind, inputs, out in ready:
            values[out] = mask & SPARE_GATES[kind][3]([values[bit] for bit in inputs])
            pending.remove((kind, inputs, out))
    return values.get(output)


# Database

def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_instance(block, name):
    inst = block.findInst(database_name(name)) or block.findInst(name)
    if inst is None:
        fail(f"{name} is not in the release database")
    return inst


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def leaf_net(block, leaf):
    inst, pin = leaf
    if inst == "port":
        term = block.findBTerm(pin)
        if term is None or term.getNet() is None:
            fail(f"port {pin} is not in the release database")
        return term.getNet()
    iterm = find_instance(block, inst).findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{inst}/{pin} has no net in the release database")
    return iterm.getNet()


def copies(net):
    """Nets that carry a leaf through buffers and inverters, with their polarity"""
    found, stack = {}, [(net, 0)]
    while stack:
        current, polarity = stack.pop()
        if current.getName() in found or current.getSigType() == "CLOCK":
            continue
        found[current.getName()] = (current, polarity)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            master = load.getMaster().getName()
            if BUFFER.match(master) or INVERTER.match(master):
                output = load.findITerm("Y").getNet()
                if output is not None:
                    stack.append((output, polarity ^ (1 if INVERTER.match(master) else 0)))
    return list(found.values())


def net_distance(net, point):
    """Distance from a point to the nearest cell on a net, in database units"""
    return min((manhattan(centre(iterm.getInst()), point) for iterm in net.getITerms()), default=math.inf)


def free_spares(block, prefix):
    """Unused spares by kind: dont-touch, every input on a tie net and the output open"""
    kinds = defaultdict(list)
    pattern = re.compile(rf"^{re.escape(prefix)}_c(\d+)_([a-z0-9]+)$")
    for inst in block.getInsts():
        match = pattern.match(inst.getName())
        if not match or match.group(2) == "tie_low" or not inst.isDoNotTouch():
            continue
        used = False
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None and len(net.getITerms()) > 1:
                used = True
            if iterm.isInputSignal() and (net is None or "tie_low" not in net.getName()):
                used = True
        if not used:
            kinds[match.group(2)].append(inst)
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="routed database of the release")
    parser.add_argument("--release-netlist", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new-netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--platform", required=True, help="platform.tcl with LIB_FILES")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--top", default="cabourg_cre")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--reach", type=float, default=20.0, help="um from a gate to its spare")
    parser.add_argument("--max-leaves", type=int, default=8)
    parser.add_argument("--patterns", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    # Read the cells and both netlists
    for path in (arguments.odb, arguments.release_netlist, arguments.new_netlist, arguments.platform):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    match = re.search(r"set ::env\(LIB_FILES\) \{([^}]*)\}", open(arguments.platform).read())
    if not match:
        fail(f"{arguments.platform} sets no LIB_FILES")
    library = read_liberty(match.group(1).split())
    report(f"read {len(library)} cells from {len(match.group(1).split())} Liberty files")
    release = Netlist(arguments.release_netlist, arguments.top, library)
    new = Netlist(arguments.new_netlist, arguments.top, library)
    report(f"release netlist {len(release.instances)} instances, new netlist {len(new.instances)}")

    # Compare every endpoint on random leaf values shared by name
    generator = random.Random(arguments.seed)
    shared = {}

    def leaf_value(leaf):
        if leaf not in shared:
            shared[leaf] = generator.getrandbits(arguments.patterns)
        return shared[leaf]

    release_points = release.endpoints()
    new_points = new.endpoints()
    for point in sorted(set(release_points) ^ set(new_points)):
        side = "release" if point in release_points else "new"
        fail(f"endpoint {point[0]}/{point[1]} is only in the {side} netlist, which spares cannot follow")
    release_simulator = Simulator(release, arguments.patterns)
    new_simulator = Simulator(new, arguments.patterns)
    changed = [point for point in sorted(new_points)
               if release_simulator.value(release_points[point], leaf_value)
               != new_simulator.value(new_points[point], leaf_value)]
    report(f"{len(changed)} of {len(new_points)} endpoints differ on {arguments.patterns} random patterns")
    if not changed:
        fail("no endpoint differs between the netlists")

    # Take each changed endpoint's cone from the new netlist
    groups = defaultdict(list)
    for point in changed:
        cells, leaves = cone(new, new_points[point])
        if len(leaves) > arguments.max_leaves:
            fail(f"the cone of {point[0]}/{point[1]} has {len(leaves)} leaves, more than {arguments.max_leaves}")
        for leaf in leaves:
            if leaf[0] != "port" and leaf[0] not in release.instances:
                fail(f"the cone of {point[0]}/{point[1]} starts at {leaf[0]}, which the release lacks")
        table = truth_table(new, new_points[point], leaves)
        report(f"{point[0]}/{point[1]}: {len(cells)} cells, leaves {', '.join('/'.join(leaf) for leaf in leaves)}, "
               f"table {table:#x}")
        groups[(tuple(leaves), table)].append(point)

    # Read the database
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    reach = arguments.reach * units
    spares = free_spares(block, arguments.prefix)
    report(f"read {arguments.odb}: {sum(len(insts) for insts in spares.values())} free spares")

    # Build each group's cone on the spares nearest its endpoints
    lines = [f"# {arguments.title}",
             "# Generated by scripts/meco_function_change.py (make meco-function-change) from the synthesized",
             "# netlists of the release and of the changed RTL and the release's routed database. Every",
             f"# endpoint whose function differs on {arguments.patterns} random patterns takes its cone from the",
             "# new netlist, mapped by ABC onto spare kinds and placed on the free spares nearest its pins",
             f"# within {arguments.reach:g} um. Endpoints with one function share one cone.", ""]
    nets = 0
    with tempfile.TemporaryDirectory() as work:
        for (leaves, table), points in groups.items():
            pins = []
            for inst, pin in points:
                iterm = find_instance(block, inst).findITerm(pin)
                if iterm is None:
                    fail(f"{inst} has no pin {pin} in the release database")
                pins.append(iterm)
            centres = [centre(iterm.getInst()) for iterm in pins]
            target = centroid(centres)
            spread = max(manhattan(point, target) for point in centres)
            batches = [list(zip(points, pins))] if spread <= reach else [[entry] for entry in zip(points, pins)]
            gates, output, leaf_bits = map_function(table, len(leaves), work)
            report(f"table {table:#x} of {len(leaves)} leaves maps onto {len(gates)} gates "
                   f"({', '.join(sorted(gate[0] for gate in gates)) or 'a wire'})")
            leaf_copies = {index: copies(leaf_net(block, leaf)) for index, leaf in enumerate(leaves)}
            for batch in batches:
                nets = build_cone(block, batch, leaves, table, gates, output, leaf_bits, leaf_copies, spares,
                                  reach, units, arguments.name, nets, lines)
    with open(arguments.out, "w") as change:
        change.write("\n".join(lines) + "\n")
    taken = sum(1 for line in lines if line.startswith("spare "))
    report(f"{len(changed)} endpoints in {len(groups)} functions on {taken} spares, "
           f"{nets} new nets, written to {arguments.out}")


def build_cone(block, batch, leaves, table, gates, output, leaf_bits, leaf_copies, spares, reach, units, name,
               nets, lines):
    """Change-file lines that build one cone on spares and move its endpoints onto it"""
    target = centroid([centre(iterm.getInst()) for _, iterm in batch])
    driver = {gate[2]: gate for gate in gates}

    # Take an inverter of a leaf from an inverted copy of the leaf where the layout has one
    inverted = {}
    for kind, inputs, out in gates:
        if kind == "$_NOT_" and inputs[0] in leaf_bits and any(polarity for _, polarity in
                                                                leaf_copies[leaf_bits[inputs[0]]]):
            inverted[out] = leaf_bits[inputs[0]]

    # Place the gates from the output back to the leaves
    places, targets, order = {}, {output: target}, [output]
    while order:
        bit = order.pop(0)
        if bit not in driver or bit in inverted or bit in places:
            continue
        kind = SPARE_GATES[driver[bit][0]][0]
        point = targets[bit]
        free = spares.get(kind, [])
        if not free:
            fail(f"no free {kind} spare is left")
        spare = min(free, key=lambda inst: manhattan(centre(inst), point))
        distance = manhattan(centre(spare), point)
        if distance > reach:
            fail(f"the nearest free {kind} spare, {spare.getName()}, stands {distance / units:.1f} um from "
                 f"({point[0] / units:.1f}, {point[1] / units:.1f}), beyond the reach of {reach / units:g} um")
        free.remove(spare)
        places[bit] = spare
        for source in driver[bit][1]:
            targets.setdefault(source, centre(spare))
            order.append(source)

    # Name the source of a gate input or an endpoint near a point
    new_nets = {}
    for bit in places:
        nets += 1
        new_nets[bit] = f"{name}_function_{nets}"

    def source(bit, point):
        if bit in new_nets:
            return new_nets[bit], 0.0
        if bit in leaf_bits or bit in inverted:
            index = leaf_bits[bit] if bit in leaf_bits else inverted[bit]
            polarity = 0 if bit in leaf_bits else 1
            lengths = {net.getName(): net_distance(net, point) for net, sign in leaf_copies[index] if sign == polarity}
            best = min(lengths, key=lengths.get)
            return best, lengths[best] / units
        fail(f"the mapped cone drives a pin from the constant {bit}")

    # Write the cone and the moves of its endpoints
    endpoints = ", ".join(f"{database_name(inst)}/{pin}" for (inst, pin), _ in batch)
    lines.append(f"# {endpoints}")
    lines.append(f"# Function {table:#x} of {', '.join(database_name(leaf[0]) + '/' + leaf[1] for leaf in leaves)}")
    for bit, spare in places.items():
        lines.append(f"spare {spare.getName()}")
    for bit in places:
        lines.append(f"net {new_nets[bit]}")
    for bit, spare in places.items():
        kind, inputs, _ = driver[bit]
        pins = SPARE_GATES[kind][2]
        distance = manhattan(centre(spare), targets[bit])
        sources = [source(input_bit, centre(spare)) for input_bit in inputs]
        lines.append(f"# {spare.getName()} stands {distance / units:.1f} um from its load, its inputs "
                     f"{', '.join(f'{net} {length:.1f} um' for net, length in sources)} away")
        for pin, (net, _) in zip(pins, sources):
            lines.append(f"disconnect {spare.getName()}/{pin}")
            lines.append(f"connect {spare.getName()}/{pin} {net}")
        lines.append(f"connect {spare.getName()}/Y {new_nets[bit]}")
    for (inst, pin), iterm in batch:
        net, _ = source(output, centre(iterm.getInst()))
        lines.append(f"disconnect {database_name(inst)}/{pin}")
        lines.append(f"connect {database_name(inst)}/{pin} {net}")
    lines.append("")
    return nets


if __name__ == "__main__":
    main()
