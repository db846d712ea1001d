#!/usr/bin/env python3
"""Broken copies of a netlist for the four-state reset test"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import BUFFER, INVERTER, SCAN_FLOP, Netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def fail(message):
    print(f"xcheck_break: FAIL {message}")
    sys.exit(1)


def driver(netlist, net):
    """The instance and pin that drive a net"""
    net = netlist.find(net)
    found = [(name, pin) for name, pin in netlist.loads[net] if pin in OUTPUT_PINS]
    if len(found) != 1:
        fail(f"net {net} has {len(found)} drivers")
    return found[0]


def source_flop(netlist, port):
    """The scan flop behind an output port, through buffers and inverters"""
    net = port
    for _ in range(50):
        name, pin = driver(netlist, net)
        master, pins = netlist.cells[name]
        if SCAN_FLOP.match(master):
            return name, pins
        if not (BUFFER.match(master) or INVERTER.match(master)):
            fail(f"{port} is driven through {master} {name}, not a buffer or inverter")
        net = pins["A"]
    fail(f"no flop within 50 buffers of {port}")


def declare(text, wire):
    """Add a wire ahead of the first net declaration"""
    match = re.search(r"^ wire ", text, re.M)
    if not match:
        fail("no wire declarations in the netlist")
    return text[:match.start()] + f" wire {wire};\n" + text[match.start():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["open-reset", "hold-valid"], required=True)
    parser.add_argument("--top", default="cabourg_cre")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    # Disconnect the reset port from every cell input
    if arguments.fault == "open-reset":
        text, count = re.subn(r"\.(\w+)\(rst_n\)", r".\1(rst_n_open)", text)
        if count == 0:
            fail("no cell pin connects to rst_n")
        text = declare(text, "rst_n_open")
        print(f"xcheck_break: disconnected rst_n from {count} cell pins")

    # Make the flop behind result_valid hold its power-up state
    # Its D pin takes its own output through an inverter, so reset never reaches it.
    else:
        netlist = Netlist(arguments.netlist, arguments.top)
        name, pins = source_flop(netlist, "result_valid")
        escaped = re.escape(name)
        instance = re.search(rf"^ \S+ (\\{escaped} |{escaped})\s*\(", text, re.M)
        if not instance:
            fail(f"cannot find {name} in the text")
        end = text.index(");", instance.end()) + 2
        block = text[instance.start():end]
        data = re.search(r"\.D\(([^()]*)\)", block)
        output = re.search(r"\.QN\(([^()]*)\)", block)
        if not data or not output:
            fail(f"{name} has no D or QN connection")
        block = block[:data.start(1)] + "result_valid_held" + block[data.end(1):]
        block += f"\n INVx1_ASAP7_75t_R result_valid_hold (.A({output.group(1)}),\n    .Y(result_valid_held));"
        text = text[:instance.start()] + block + text[end:]
        text = declare(text, "result_valid_held")
        print(f"xcheck_break: {name} now holds its power-up state")

    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
