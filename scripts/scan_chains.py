#!/usr/bin/env python3
"""Scan chain trace over a flat gate-level netlist"""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$")
SPARE = re.compile(r"^spare_c\d+_")
OTHER_REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        yield token


def read_instance(tokens, position, expression):
    """Master, name and pin connections of the cell instance at a position, and the position after it"""
    master = tokens[position]
    name = tokens[position + 1]
    if tokens[position + 2] != "(":
        fail(f"unexpected text near {master} {name}")
    position += 3
    pins = {}
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            fail(f"{name}: connections by order are not supported")
        pin = tokens[position + 1]
        pins[pin], position = expression(tokens, position + 3)
        if tokens[position] != ")":
            fail(f"{name}: cannot read the connection of pin {pin}")
        position += 1
    position += 1
    if tokens[position] != ";":
        fail(f"{name}: missing semicolon")
    return master, name, pins, position + 1


class Netlist:
    def __init__(self, path, top):
        self.cells = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        self.ports = set()
        self.wires = set()
        tokens = list(tokenize(open(path).read()))
        self.parse(tokens, top)

    def find(self, net):
        root = net
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        while net != root:
            self.aliases[net], net = root, self.aliases[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.aliases[first] = second

    # Read one net reference, a constant or a concatenation
    def expression(self, tokens, position):
        token = tokens[position]
        if token == "{":
            depth = 0
            while True:
                if tokens[position] == "{":
                    depth += 1
                elif tokens[position] == "}":
                    depth -= 1
                position += 1
                if depth == 0:
                    return None, position
        if token == ")":
            return None, position
        if "'" in token:
            return None, position + 1
        if tokens[position + 1] == "[":
            index = tokens[position + 2]
            if tokens[position + 3] != "]":
                fail(f"unsupported part select on {token}")
            return f"{token}[{index}]", position + 4
        return token, position + 1

    def parse(self, tokens, top):
        position = 0
        inside = False
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                inside = tokens[position + 1] == top
                position = tokens.index(";", position) + 1
                continue
            if not inside:
                position += 1
                continue
            if token == "endmodule":
                inside = False
                position += 1
                continue
            if token in ("input", "output", "inout"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                width = None
                if words and words[0] == "[":
                    width = (int(words[1]), int(words[3]))
                    words = words[5:]
                for name in words:
                    if name == ",":
                        continue
                    self.wires.add(name)
                    if width:
                        low, high = sorted(width)
                        self.ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                    else:
                        self.ports.add(name)
                position = end + 1
                continue
            if token in ("wire", "tri", "supply0", "supply1"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                if words and words[0] == "[":
                    words = words[5:]
                self.wires.update(word for word in words if word != ",")
                position = end + 1
                continue
            if token == "assign":
                left, position = self.expression(tokens, position + 1)
                if tokens[position] != "=":
                    fail(f"unsupported assign near {left}")
                right, position = self.expression(tokens, position + 1)
                if left and right:
                    self.join(left, right)
                position = tokens.index(";", position) + 1
                continue

            # Read one cell instance
            master, name, pins, position = read_instance(tokens, position, self.expression)
            pins = {pin: net for pin, net in pins.items() if net}
            if name in self.cells:
                fail(f"instance {name} appears twice")
            self.cells[name] = (master, pins)
        if not self.cells:
            fail(f"no instances of module {top}")

        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                self.loads[self.find(net)].append((name, pin))

    def net(self, name):
        return self.find(name)


def new_names(netlist):
    """A new name for each instance that shares its name with a net"""
    taken = set(netlist.cells) | netlist.wires
    renamed = {}
    for name in sorted(set(netlist.cells) & netlist.wires):
        new_name = f"{name}_cell"
        while new_name in taken:
            new_name += "_"
        taken.add(new_name)
        renamed[name] = new_name
    return renamed


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def legalize(netlist, source, target):
    """Copy the netlist with every instance that shares its name with a net renamed, and return the new names"""
    renamed = new_names(netlist)
    instance = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()")
    count = 0
    with open(source) as lines, open(target, "w") as output:
        for line in lines:
            match = instance.match(line)
            if match and match.group(2).lstrip("\\").rstrip() in renamed:
                name = match.group(2).lstrip("\\").rstrip()
                line = match.group(1) + escaped(renamed[name]) + line[match.end(2):]
                count += 1
            output.write(line)
    if count != len(renamed):
        fail(f"renamed {count} of {len(renamed)} instances that share a name with a net")
    return renamed


def next_stages(netlist, net, port_nets, visited):
    """Scan inputs and scan outputs reached from a net through buffers and inverters"""
    found = []
    for port, port_net in port_nets.items():
        if port_net == net:
            found.append(("port", port, 0))
    for name, pin in netlist.loads[net]:
        master, pins = netlist.cells[name]
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", name, 0))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and "Y" in pins:
            output = netlist.net(pins["Y"])
            if output in visited:
                continue
            visited.add(output)
            flip = 1 if INVERTER.match(master) else 0
            for kind, target, parity in next_stages(netlist, output, port_nets, visited):
                found.append((kind, target, parity ^ flip))
    return found


def explore(netlist, stage, out_nets):
    """Scan outputs and flops reached from one scan stage"""
    ports = set()
    tree = set()
    pending = [stage]
    while pending:
        kind, target, _ = pending.pop()
        if kind == "port":
            ports.add(target)
            continue
        if target in tree:
            continue
        tree.add(target)
        output = netlist.cells[target][1].get("QN")
        if output is not None:
            net = netlist.net(output)
            pending.extend(next_stages(netlist, net, out_nets, {net}))
    return ports, tree


def trace(netlist, count):
    """Flops, inverter count and polarity of each chain, and the flops that branch off a chain"""
    port_nets = {}
    for chain in range(count):
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if port not in netlist.ports:
                fail(f"port {port} is missing")
            port_nets[port] = netlist.net(port)
    out_nets = {port: net for port, net in port_nets.items() if port.startswith("scan_out")}

    chained = {}
    branches = {}
    chains = []
    for chain in range(count):
        net = port_nets[f"scan_in[{chain}]"]
        flops = []
        parity = 0
        inverters = 0
        while True:
            stages = next_stages(netlist, net, out_nets, {net})

            # Set aside flops that take the chain's data but lead to no scan output, such as register
            # clones, which carry the loads of the original's scan output to their own copies
            if len(stages) > 1:
                onward = []
                for stage in stages:
                    ports, tree = explore(netlist, stage, out_nets)
                    if ports:
                        onward.append(stage)
                    else:
                        branches.update(dict.fromkeys(tree, flops[-1] if flops else f"scan_in[{chain}]"))
                stages = onward
            if len(stages) != 1:
                where = f"after {flops[-1]}" if flops else f"from scan_in[{chain}]"
                reached = ", ".join(target for _, target, _ in stages) or "nothing"
                fail(f"chain {chain}: {len(stages)} scan stages {where} ({reached})")
            kind, target, flip = stages[0]
            parity ^= flip
            inverters += flip
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    fail(f"chain {chain}: scan_in[{chain}] reaches {target}")
                break
            if target in chained:
                fail(f"chain {chain}: {target} is already on chain {chained[target]}")
            chained[target] = chain
            flops.append(target)
            parity ^= 1
            output = netlist.cells[target][1].get("QN")
            if output is None:
                fail(f"chain {chain}: {target} has no QN connection")
            net = netlist.net(output)
        if not flops:
            fail(f"chain {chain}: no flops between scan_in[{chain}] and scan_out[{chain}]")
        chains.append((flops, inverters, parity))
    return chains, branches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cabourg_cre")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--masters", required=True)
    parser.add_argument("--legal", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    print(f"scan_chains: {len(netlist.cells)} instances in {arguments.top}")

    # Rename instances named like a net, which Verilog forbids in one scope
    clashes = legalize(netlist, arguments.netlist, arguments.legal)
    if clashes:
        print(f"scan_chains: WARNING {len(clashes)} instances share their name with a net "
              f"(for example {next(iter(clashes))}); the simulated copy renames them")

    # List the masters with a flag for cells without connections
    connected = defaultdict(bool)
    for master, pins in netlist.cells.values():
        connected[master] |= bool(pins)
    with open(arguments.masters, "w") as output:
        for master in sorted(connected):
            output.write(f"{master} {'connected' if connected[master] else 'unconnected'}\n")

    # Count the registers, the spare flops apart
    # A spare flop has its inputs, the clock included, on a tie cell until a metal-only change takes it.
    flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}
    spares = {name for name in flops if SPARE.match(name)}
    scan_flops = flops - spares
    others = sorted(name for name, (master, _) in netlist.cells.items()
                    if OTHER_REGISTER.match(master) and name not in flops)
    if others:
        fail(f"{len(others)} registers are not scan flops, for example {others[0]}")
    print(f"scan_chains: {len(scan_flops)} scan flops and {len(spares)} spare flops")

    # Follow each chain from scan_in to scan_out
    chains, branches = trace(netlist, arguments.chains)
    chained = {}
    lengths = []
    inversions = []
    for chain, (flops, inverters, parity) in enumerate(chains):
        chained.update(dict.fromkeys(flops, chain))
        lengths.append(len(flops))
        inversions.append(parity)
        polarity = "inverted" if parity else "not inverted"
        print(f"scan_chains: chain {chain}: {len(flops)} flops, {inverters} inverters, {polarity}, "
              f"{flops[0]} to {flops[-1]}")

    print(f"scan_chains: {sum(lengths)} of {len(scan_flops)} scan flops on {arguments.chains} chains")
    with open(arguments.plusargs, "w") as output:
        for chain in range(arguments.chains):
            output.write(f"+length{chain}={lengths[chain]}\n+invert{chain}={inversions[chain]}\n")

    # Every scan flop must sit on exactly one chain
    # The chains themselves are complete here, so the exit status differs from a failed trace and the
    # shift can still be simulated.
    chained_spares = sorted(spares & set(chained))
    if chained_spares:
        fail(f"{len(chained_spares)} spare flops are on a chain, for example {chained_spares[0]}")
    missing = sorted(scan_flops - set(chained))
    if missing:
        shared = [name for name in missing if name in branches]
        if shared:
            print(f"scan_chains: {len(shared)} scan flops take the data of a chain but reach no scan output, "
                  f"for example {shared[0]} after {branches[shared[0]]}")
        print(f"scan_chains: FAIL {len(missing)} scan flops are on no chain, for example {missing[0]}")
        sys.exit(3)


if __name__ == "__main__":
    main()
