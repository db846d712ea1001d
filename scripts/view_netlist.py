#!/usr/bin/env python3
"""Hand-off netlist and SPEF with every instance named apart from the nets"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist  # noqa: E402

INSTANCE = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()")


def fail(message):
    print(f"view_netlist: FAIL {message}")
    sys.exit(1)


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


def write_netlist(source, target, renamed):
    count = 0
    with open(source) as lines, open(target, "w") as output:
        for line in lines:
            match = INSTANCE.match(line)
            if match and match.group(2).lstrip("\\").rstrip() in renamed:
                name = match.group(2).lstrip("\\").rstrip()
                line = match.group(1) + escaped(renamed[name]) + line[match.end(2):]
                count += 1
            output.write(line)
    if count != len(renamed):
        fail(f"renamed {count} of {len(renamed)} instances in the netlist")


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
    renamed = new_names(netlist)
    write_netlist(arguments.netlist, arguments.netlist_out, renamed)
    write_spef(arguments.spef, arguments.spef_out, renamed)
    example = f", for example {next(iter(renamed))} to {next(iter(renamed.values()))}" if renamed else ""
    print(f"view_netlist: renamed {len(renamed)} instances that share their name with a net{example}")


if __name__ == "__main__":
    main()
