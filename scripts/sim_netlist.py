#!/usr/bin/env python3
"""Simulation copy of a flat gate-level netlist"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist, legalize  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cabourg_cre")
    parser.add_argument("--legal", required=True)
    parser.add_argument("--masters", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    print(f"sim_netlist: {len(netlist.cells)} instances and {len(netlist.ports)} port bits in {arguments.top}")

    # Rename instances named like a net, which Verilog forbids in one scope
    clashes = legalize(netlist, arguments.netlist, arguments.legal)
    if clashes:
        print(f"sim_netlist: renamed {len(clashes)} instances that share their name with a net")

    # List the masters with a flag for cells without connections
    connected = {}
    for master, pins in netlist.cells.values():
        connected[master] = connected.get(master, False) or bool(pins)
    with open(arguments.masters, "w") as output:
        for master in sorted(connected):
            output.write(f"{master} {'connected' if connected[master] else 'unconnected'}\n")
    print(f"sim_netlist: {len(connected)} masters")


if __name__ == "__main__":
    main()
