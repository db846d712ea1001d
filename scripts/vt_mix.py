#!/usr/bin/env python3
"""Vt mix of a netlist or DEF."""

import argparse
import re
import sys
import tempfile
from collections import Counter
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MASTER = re.compile(r"^([A-Za-z0-9_]+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(", re.MULTILINE)
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\b", re.MULTILINE)


def count_flavours(path):
    text = Path(path).read_text()
    in_def = "COMPONENTS" in text and "END COMPONENTS" in text
    if in_def:
        text = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    masters = (DEF_COMPONENT if in_def else VERILOG_INSTANCE).findall(text)
    counts = Counter()
    for master in masters:
        match = MASTER.match(master)
        if match and not PHYSICAL.match(match.group(1)):
            counts[FLAVOURS[match.group(2)]] += 1
    return counts


def check(path, limit):
    counts = count_flavours(path)
    total = sum(counts.values())
    print(f"Vt mix of {path}: {total} cells, fill, decap and taps left out")
    if not total:
        print("FAIL no ASAP7 cells found")
        return False
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"  {flavour:5} {counts[flavour]:7d}  {100.0 * counts[flavour] / total:5.1f}%")
    share = 100.0 * counts["SLVT"] / total
    if share > limit:
        print(f"FAIL SLVT share {share:.1f}% is over {limit:.1f}%")
        return False
    print(f"PASS SLVT share {share:.1f}% is within {limit:.1f}%")
    return True


# Crafted netlist: three of five logic cells are SLVT, and the fill is left out of the count
HEAVY_NETLIST = """module heavy (a, b, y);
  input a, b;
  output y;
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
  NOR2xp33_ASAP7_75t_SL u3 (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(n4));
  INVx2_ASAP7_75t_R u5 (.A(n4), .Y(y));
  FILLER_ASAP7_75t_L fill1 ();
  TAPCELL_ASAP7_75t_L tap1 ();
endmodule
"""


def self_test(limit):
    print("Self-test: a netlist with 60% SLVT cells must fail")
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "heavy.v"
        path.write_text(HEAVY_NETLIST)
        counts = count_flavours(path)
        if counts != Counter({"SLVT": 3, "LVT": 1, "RVT": 1}):
            print(f"FAIL self-test counted {dict(counts)}")
            return False
        if check(path, limit):
            print("FAIL self-test: the SLVT-heavy netlist passed")
            return False
        print("Self-test: the same netlist must pass with the limit at 60%")
        if not check(path, 60.0):
            print("FAIL self-test: the netlist failed at its own share")
            return False
    print("Self-test passed")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="gate-level Verilog or DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--self-test", action="store_true", help="run on a crafted SLVT-heavy netlist")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test(arguments.limit) else 1
    if not arguments.netlist:
        parser.error("name a netlist or DEF, or give --self-test")
    if not Path(arguments.netlist).exists():
        print(f"FAIL {arguments.netlist} does not exist")
        return 1
    return 0 if check(arguments.netlist, arguments.limit) else 1


if __name__ == "__main__":
    sys.exit(main())
