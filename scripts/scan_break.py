#!/usr/bin/env python3
"""Broken copies of a netlist for the scan shift test"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (SDFHx\d+_ASAP7_75t_(?:L|R|SL)) (\\\S+ |\S+) \(", re.M)


def scan_flops(text):
    """Start and end offsets of every scan flop instance"""
    flops = []
    for match in INSTANCE.finditer(text):
        end = text.index(");", match.end()) + 2
        flops.append((match.group(2).strip().lstrip("\\"), match.start(), end))
    if len(flops) < 2:
        print("scan_break: FAIL fewer than two scan flops in the netlist")
        sys.exit(1)
    return flops


def pin(block, name):
    match = re.search(rf"\.{name}\(([^()]*)\)", block)
    if not match:
        print(f"scan_break: FAIL no {name} connection in {block.split('(')[0].strip()}")
        sys.exit(1)
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["swap-si", "tie-se"], required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    flops = scan_flops(text)
    first_name, first_start, first_end = flops[0]
    last_name, last_start, last_end = flops[-1]
    first = text[first_start:first_end]
    last = text[last_start:last_end]

    # Swap the scan inputs of the first and last scan flops in the file
    if arguments.fault == "swap-si":
        first_si = pin(first, "SI")
        last_si = pin(last, "SI")
        if first_si.group(1) == last_si.group(1):
            print("scan_break: FAIL the two scan flops share their scan input")
            sys.exit(1)
        first = first[:first_si.start(1)] + last_si.group(1) + first[first_si.end(1):]
        last = last[:last_si.start(1)] + first_si.group(1) + last[last_si.end(1):]
        text = text[:first_start] + first + text[first_end:last_start] + last + text[last_end:]
        print(f"scan_break: swapped the SI nets of {first_name} and {last_name}")

    # Tie the scan enable of the first scan flop low
    else:
        enable = pin(first, "SE")
        first = first[:enable.start(1)] + "1'b0" + first[enable.end(1):]
        text = text[:first_start] + first + text[first_end:]
        print(f"scan_break: tied SE of {first_name} low")

    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
