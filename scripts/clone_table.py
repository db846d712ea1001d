"""Cloned registers with their fanout and scan chain"""

import argparse
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import BUFFER, Netlist, trace  # noqa: E402

COPY = re.compile(r"_clone(\d+)$")


def fail(message):
    print(f"clone_table: FAIL {message}")
    sys.exit(1)


def read_report(path):
    """Each cloned register with its fanout before cloning and the names of its copies"""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    lines = open(path).read().splitlines()
    if not lines or lines[0].split()[:3] != ["register", "before", "after"]:
        fail(f"{path} has no header line")
    registers = []
    for line in lines[1:]:
        match = re.match(r"^(\S+)\s+(\d+)\s+(\d+)\s+(\S.*)$", line)
        if not match:
            fail(f"cannot read the line {line!r} of {path}")
        entries = match.group(4).split(", ")
        copies = [re.fullmatch(r"(\S+) \(\d+\)", entry) for entry in entries]
        if not all(copy and COPY.search(copy.group(1)) for copy in copies):
            fail(f"cannot read the copies of {match.group(1)} in {path}")
        registers.append((match.group(1), int(match.group(2)), [copy.group(1) for copy in copies]))
    return registers


def fanout(inst):
    """Input pins that the register drives through buffers, the next scan flop's SI included"""
    count = 0
    pending = [inst.findITerm("QN").getNet()]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            if BUFFER.match(load.getMaster().getName()):
                pending.append(load.findITerm("Y").getNet())
            else:
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--clones", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="cabourg_cre")
    parser.add_argument("--chains", type=int, default=8)
    arguments = parser.parse_args()

    # Read the database and the list of the repair stage
    registers = read_report(arguments.clones)
    print(f"clone_table: {len(registers)} cloned registers in {arguments.clones}")
    if not os.path.isfile(arguments.odb):
        fail(f"{arguments.odb} is missing")
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    print(f"clone_table: read {arguments.odb}")

    # Match every copy in the database with the list
    listed = {name for _, _, copies in registers for name in copies}
    found = {inst.getName() for inst in block.getInsts() if COPY.search(inst.getName())}
    for name in sorted(found - listed):
        fail(f"{name} is named as a copy but is not in {arguments.clones}")
    for register, _, copies in registers:
        for name in [register] + copies:
            if block.findInst(name) is None:
                fail(f"{name} is not in {arguments.odb}")

    # Trace the chains on the netlist of the database
    # Verilog drops the escapes, so u_select.bin_pass\[0\] in the database is u_select.bin_pass[0] there.
    if os.path.exists(arguments.netlist):
        os.remove(arguments.netlist)
    design.evalTclString(f"write_verilog -remove_cells {{FILLER* DECAP* TAPCELL*}} {{{arguments.netlist}}}")
    if not os.path.isfile(arguments.netlist):
        fail(f"could not write {arguments.netlist}")
    chains, _ = trace(Netlist(arguments.netlist, arguments.top), arguments.chains)
    chain_of = {flop: chain for chain, (flops, _, _) in enumerate(chains) for flop in flops}
    print(f"clone_table: traced {arguments.chains} chains, {len(chain_of)} flops")

    # Write one row for the original and one for each copy
    rows = []
    for register, before, copies in registers:
        name = register.replace("\\", "")
        after = []
        for instance in [register] + copies:
            plain = instance.replace("\\", "")
            if plain not in chain_of:
                fail(f"{plain} is on no scan chain")
            label = "original" if instance == register else f"clone{COPY.search(instance).group(1)}"
            count = fanout(block.findInst(instance))
            after.append(count)
            rows.append((name, label, str(before) if label == "original" else "-", count, chain_of[plain]))
        print(f"clone_table: {name}: fanout {before} before, {len(after)} instances with "
              f"{min(after)} to {max(after)} after, {sum(after)} in all")

    width = max([len("register")] + [len(row[0]) for row in rows])
    with open(arguments.out, "w") as table:
        table.write(f"# Registers cloned from placed timing in {arguments.odb}, written by clone_table.py\n")
        table.write(f"{'register':<{width}}  {'copy':<8} {'before':>6} {'after':>6} {'chain':>6}\n")
        for name, label, before, after, chain in rows:
            table.write(f"{name:<{width}}  {label:<8} {before:>6} {after:>6} {chain:>6}\n")
    print(f"clone_table: wrote {len(rows)} rows to {arguments.out}")


if __name__ == "__main__":
    main()
