#!/usr/bin/env python3
"""Hand-off netlist and SPEF with every instance named apart from the nets"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist, legalize  # noqa: E402


def fail(message):
    print(f"view_netlist: FAIL {message}")
    sys.exit(1)


def write_spef(source, target, renamed):
    """Rename the instance entries of the name map, and keep the net entries"""
    text = open(source).read()
    start = text.find("*NAME_MAP")
    if start < 0:
        fail("the SPEF has no *NAME_MAP")
    nets = set(re.findall(r"^\*D_NET \*(\d+) ", text, re.M))
    entry = re.compile(r"^\*(\d+) (\S+)$", re.M)
    count = 0

    def rename(match):
        nonlocal count
        index, name = match.groups()
        plain = name.replace("\\", "")
        if plain in renamed and index not in nets:
            count += 1
            return f"*{index} {renamed[plain]}"
        return match.group(0)

    end = text.find("\n*PORTS", start)
    if end < 0:
        fail("the SPEF has no *PORTS after its name map")
    text = text[:start] + entry.sub(rename, text[start:end]) + text[end:]
    if count != len(renamed):
        fail(f"renamed {count} of {len(renamed)} instances in the SPEF name map")
    with open(target, "w") as output:
        output.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("--top", default="cabourg_cre")
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--spef-out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    renamed = legalize(netlist, arguments.netlist, arguments.netlist_out)
    write_spef(arguments.spef, arguments.spef_out, renamed)
    example = f", for example {next(iter(renamed))} to {next(iter(renamed.values()))}" if renamed else ""
    print(f"view_netlist: renamed {len(renamed)} instances that share their name with a net{example}")


if __name__ == "__main__":
    main()
