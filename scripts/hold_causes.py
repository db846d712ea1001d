#!/usr/bin/env python3
"""Hold buffers by cause"""

import argparse
import collections
import json
import re
import sys

HOLD_BUFFER = re.compile(r"^hold[0-9]+$")
EARLY = 0.95
LATE = 1.05


def read_paths(path):
    decoder = json.JSONDecoder()
    text = open(path).read()
    documents = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return documents
        document, position = decoder.raw_decode(text, position)
        documents.append(document.get("checks", []))


def branch(points):
    for point in points:
        if point["cell"].startswith("ICG"):
            return point["instance"]
    return "free"


def ps(seconds):
    return seconds * 1e12


def classify(check, flow_margin):
    source = check.get("source_clock_path", [])
    target = check["target_clock_path"]
    data = check["source_path"]
    endpoint = check["endpoint"]
    end_point = data[-1]
    start_point = data[0]
    if not target:
        raise ValueError(f"no capture clock path to {endpoint}")

    # Split the path into its terms
    capture = ps(target[-1]["arrival"])

    # An input port launches at its budget's clock arrival, which carries no derate
    if source:
        launch = ps(source[-1]["arrival"])
        launch_nominal = launch / EARLY
    else:
        launch = ps(start_point["arrival"])
        launch_nominal = launch
    buffered = 0.0
    previous = None
    for point in data:
        if previous is not None and HOLD_BUFFER.match(point["instance"] or "") and point["pin"].endswith("/Y"):
            buffered += ps(point["arrival"] - previous["arrival"])
        previous = point
    arrival = ps(check["data_arrival_time"])
    natural = arrival - buffered - launch
    hold_time = ps(check["margin"])
    crpr = ps(check["crpr"])
    uncertainty = ps(check["required_time"]) - capture - crpr - hold_time
    offset = capture / LATE - launch_nominal
    ocv = capture - capture / LATE + launch_nominal - launch + crpr
    need = offset + ocv + hold_time + uncertainty - natural

    # Name the kind of path
    if end_point["cell"].startswith("fake"):
        kind = "SRAM input"
    elif end_point["cell"].startswith("ICG"):
        kind = "gate enable"
    elif "/" not in endpoint:
        kind = "output port"
    elif not source:
        kind = "input port"
    elif endpoint.endswith("/SI"):
        kind = "scan link"
    else:
        kind = "function path"

    # Name the term that calls for most of the delay
    if need <= 0:
        cause = f"flow margin only ({flow_margin:g} ps)"
    elif kind == "SRAM input":
        cause = "SRAM hold time"
    elif kind in ("input port", "output port"):
        cause = "port budget of 0 ps"
    elif offset >= ocv and offset >= hold_time and offset > 0:
        launch_branch = branch(source)
        capture_branch = branch(target)
        if launch_branch == capture_branch:
            where = "leaf against leaf" if launch_branch == "free" else "leaf against leaf in one gated branch"
        elif "free" in (launch_branch, capture_branch):
            where = "gated branch against free registers"
        else:
            where = "gated branch against gated branch"
        cause = f"clock offset, {where}"
    elif ocv >= hold_time:
        cause = "OCV on the divergent clock paths"
    else:
        cause = "library hold time and uncertainty on a short path"
    return {
        "kind": kind,
        "cause": cause,
        "offset": offset,
        "ocv": ocv,
        "hold_time": hold_time,
        "uncertainty": uncertainty,
        "natural": natural,
        "buffered": buffered,
        "need": need,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--buffers", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the flow's repair, ps")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    buffers = [line.rstrip("\n").split("\t") for line in open(arguments.buffers)]
    documents = read_paths(arguments.paths)
    if len(documents) != len(buffers):
        sys.exit(f"hold_causes: FAIL {len(buffers)} buffers but {len(documents)} path reports")
    print(f"hold_causes: {len(buffers)} buffers, {len(documents)} path reports")

    # Count each buffer under the cause of its worst path
    counts = collections.Counter()
    areas = collections.Counter()
    terms = collections.defaultdict(lambda: collections.defaultdict(float))
    missing = 0
    for fields, checks in zip(buffers, documents):
        name, master, area = fields[0], fields[1], float(fields[2])
        if not checks:
            missing += 1
            key = ("no hold path", "none found through the buffer")
        else:
            result = classify(checks[0], arguments.margin)
            key = (result["kind"], result["cause"])
            for term in ("offset", "ocv", "hold_time", "natural", "need"):
                terms[key][term] += result[term]
        counts[key] += 1
        areas[key] += area
    if missing:
        sys.exit(f"hold_causes: FAIL {missing} buffers have no hold path through them")

    # Write the table
    total = sum(counts.values())
    total_area = sum(areas.values())
    rows = sorted(counts, key=lambda key: (-counts[key], key))
    lines = [arguments.title, "",
             f"Generated by scripts/hold_causes.py from the fast-corner hold paths that scripts/hold_causes.tcl wrote.",
             "Terms are means over the buffers of each row, in ps: clock offset between capture and launch without",
             "derates, OCV left after reconvergence removal, library hold time, and the path's own delay without",
             "its hold buffers. Need is the delay that the path lacks at sign-off without the flow's margin.", ""]
    header = f"{'path':<14} {'cause':<60} {'buffers':>7} {'um2':>7} {'offset':>7} {'OCV':>6} {'hold':>6} {'own':>6} {'need':>6}"
    lines += [header, "-" * len(header)]
    for key in rows:
        count = counts[key]
        mean = {term: value / count for term, value in terms[key].items()}
        lines.append(f"{key[0]:<14} {key[1]:<60} {count:7d} {areas[key]:7.1f} {mean['offset']:7.1f} {mean['ocv']:6.1f}"
                     f" {mean['hold_time']:6.1f} {mean['natural']:6.1f} {mean['need']:6.1f}")
    lines += ["-" * len(header), f"{'total':<75} {total:7d} {total_area:7.1f}"]
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
