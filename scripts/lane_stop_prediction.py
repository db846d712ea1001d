#!/usr/bin/env python3
"""Lane stop prediction"""

import argparse
import glob
import gzip
import json
import os
import re
import sys
import tomllib
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_causes import read_activity, read_instances as read_power  # noqa: E402


STAGES = ["BIN", "MUL1", "MUL2", "COST"]
STAGE_OF_REGISTER = {
    "lambda_bin": "BIN",
    "rate": "BIN",
    "distortion_bin": "BIN",
    "legal_bin": "BIN",
    "product": "MUL1",
    "distortion_multiply_1": "MUL1",
    "legal_multiply_1": "MUL1",
    "rate_cost": "MUL2",
    "distortion_multiply_2": "MUL2",
    "legal_multiply_2": "MUL2",
    "key": "COST",
}
LANES = {6: "g_group[1].g_lane[2]", 7: "g_group[1].g_lane[3]"}
PRODUCT_DIGIT_BITS = 22
REGISTER_NAME = re.compile(r"^g_group\[1\]\.g_lane\[([23])\]\.u_lane\.(\w+?)(?:\[(\d+)\])?\$")


def fail(message):
    print(f"lane_stop_prediction: FAIL {message}")
    sys.exit(1)


def progress(message):
    print(f"lane_stop_prediction: {message}", flush=True)


def is_register(master):
    return re.match(r"^(SDF|DFF)", master) is not None


# Power of each instance in mW
def read_instances(path):
    return {name: (master, *[value * 1e3 for value in values])
            for name, (master, *values) in read_power(path).items()}


def read_labels(path):
    labels = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            labels[fields[0]] = (fields[2], fields[3], fields[4])
    return labels


# Output pins of every standard cell, from the typical-corner Liberty
def read_output_pins(liberty_dir):
    outputs = {}
    paths = sorted(glob.glob(os.path.join(liberty_dir, "*_TT_*.lib*")))
    if not paths:
        fail(f"no typical-corner Liberty in {liberty_dir}")
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                stripped = line.strip()
                if stripped.startswith("cell ("):
                    cell = stripped.split("(")[1].split(")")[0].strip().strip('"')
                    outputs.setdefault(cell, set())
                elif stripped.startswith("pin ("):
                    pin = stripped.split("(")[1].split(")")[0].strip().strip('"')
                elif stripped.startswith("direction") and "output" in stripped and cell:
                    outputs[cell].add(pin)
    return outputs


def clean(name):
    return name.strip().lstrip("\\").strip()


# Instances with their pin nets, and the input ports of the netlist
def read_netlist(path):
    text = open(path).read()
    instances = {}
    ports = {"input": set(), "output": set()}
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ports:
            body = statement.split(None, 1)[1]
            match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", body)
            if match:
                high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
                ports[word].update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports[word].add(clean(body))
            continue
        if word in ("wire", "endmodule") or word.startswith("module"):
            continue
        if word == "assign":
            left, right = statement[len("assign"):].split("=")
            aliases.append((clean(left), clean(right)))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)) if net.strip()}
        instances[clean(match.group(2))] = (match.group(1), pins)
    return instances, ports, aliases


def build_graph(instances, outputs):
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        known = master in outputs
        for pin, net in pins.items():
            if known and pin in outputs[master]:
                driver[net] = name
            elif known:
                loads[net].append(name)
    # Macros drive whatever net no standard cell drives
    for name, (master, pins) in instances.items():
        if master not in outputs:
            for net in pins.values():
                driver.setdefault(net, name)
    return driver, loads


def is_stop(master, outputs):
    return master not in outputs or is_register(master) or master.startswith("ICG")


# Combinational cells behind a set of nets, up to registers, clock gates, macros and ports
def fan_in(start_nets, instances, driver, outputs):
    cone = set()
    queue = deque(start_nets)
    seen = set(start_nets)
    while queue:
        net = queue.popleft()
        cell = driver.get(net)
        if cell is None or cell in cone:
            continue
        master, pins = instances[cell]
        if is_stop(master, outputs):
            continue
        cone.add(cell)
        for pin, other in pins.items():
            if pin not in outputs[master] and other not in seen:
                seen.add(other)
                queue.append(other)
    return cone


# Combinational cells ahead of a set of nets, up to the next stop
def fan_out(start_nets, instances, loads, outputs):
    cone = set()
    queue = deque(start_nets)
    while queue:
        net = queue.popleft()
        for cell in loads.get(net, []):
            master, pins = instances[cell]
            if cell in cone or is_stop(master, outputs):
                continue
            cone.add(cell)
            for pin, other in pins.items():
                if pin in outputs[master]:
                    queue.append(other)
    return cone


# Registers reached through buffers alone from each clock tree cell of a gated tree
def gated_trees(instances, labels, loads, outputs):
    trees = {}
    for name, (master, pins) in instances.items():
        if labels.get(name, ("", "", ""))[1] != "clock_tree":
            continue
        below = []
        queue = deque(net for pin, net in pins.items() if pin in outputs.get(master, ()))
        while queue:
            net = queue.popleft()
            for load in loads.get(net, []):
                load_master, load_pins = instances[load]
                if is_register(load_master):
                    below.append(load)
                elif labels.get(load, ("", "", ""))[1] == "clock_tree" and not load_master.startswith("ICG"):
                    queue.extend(n for p, n in load_pins.items() if p in outputs.get(load_master, ()))
        if below and labels[below[0]][2] not in ("free", "none", ""):
            trees[name] = below
    return trees


# Gates share only their switching, because their internal power follows the enable
def tree_part(power, cell):
    row = power.get(cell)
    if row is None:
        return 0.0
    return row[2] if row[0].startswith("ICG") else row[1] + row[2]


# Each cell's share in the parts of lanes 6 and 7, split as the prediction splits them
def partition(registers, trees, reach, select_cone):
    shares = []
    stage_of = {}
    for (_lane, stage), members in registers.items():
        for name, _register, _index in members:
            shares.append(((stage, "registers"), name, 1.0, "total"))
            stage_of[name] = stage
    for cell, below in trees.items():
        counts = defaultdict(int)
        for register in below:
            if register in stage_of:
                counts[stage_of[register]] += 1
        for stage, count in counts.items():
            shares.append(((stage, "tree"), cell, count / len(below), "tree"))
    for cell, targets in reach.items():
        lanes = [target for target in targets if target != "other"]
        part = "shared cone" if "other" in targets else "cone"
        for _lane, stage in lanes:
            shares.append(((stage, part), cell, 1.0 / len(lanes), "total"))
    for cell in select_cone:
        shares.append((("select", ""), cell, 1.0, "total"))
    return shares


# Power of each part in one run, and what is left of each cell outside the parts
def part_power(shares, power):
    parts = defaultdict(float)
    left = {name: row[4] for name, row in power.items()}
    for part, cell, weight, kind in shares:
        if cell not in power:
            continue
        value = weight * (tree_part(power, cell) if kind == "tree" else power[cell][4])
        parts[part] += value
        left[cell] -= value
    for cell, value in left.items():
        if value < -1e-9:
            fail(f"{cell} is counted {-value:.6f} mW more than its power")
    return parts, left


# Loads of a cell's outputs
def load_set(instances, loads, outputs, name):
    master, pins = instances[name]
    return sorted(load for pin, net in pins.items() if pin in outputs.get(master, ()) for load in loads.get(net, []))


def report_total(instances_path):
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(instances_path))), "report.json")
    if not os.path.exists(path):
        fail(f"no sign-off report next to {instances_path}")
    with open(path) as handle:
        return json.load(handle)["figures"]["power_mw"]


def ratio_text(measured, predicted):
    return f"{measured / predicted:6.2f}" if abs(predicted) > 1e-9 else f"{'-':>6s}"


# Toggles of every lane register bit, the enabled cycles by stage and pass, and the comparators
def read_toggles(path):
    bits = {}
    stages = {}
    compare = None
    cycles = None
    for line in open(path):
        fields = line.split()
        if fields[0] == "bit":
            lane = re.search(r"g_group\[(\d)\]\.g_lane\[(\d)\]", fields[1])
            number = 4 * int(lane.group(1)) + int(lane.group(2))
            register = re.match(r"^(\w+)(?:\[(\d+)\])?(?:\[(\d+)\])?$", fields[2])
            name, first, second = register.groups()
            if name == "product":
                index = int(first) * PRODUCT_DIGIT_BITS + int(second)
            else:
                index = None if first is None else int(first)
            bits[(number, name, index)] = int(fields[3])
        elif fields[0] == "stage":
            stages[int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "compare":
            compare = int(fields[2])
        elif fields[0] == "cycles":
            cycles = int(fields[1])
    if not bits or len(stages) != 6 or compare is None or cycles is None:
        fail(f"{path} is incomplete")
    return {"bits": bits, "stages": stages, "compare": compare, "cycles": cycles}


# Power of the same parts in the release run and the changed run, cell by cell
def measure(args, shares, predicted, power, labels, instances, loads, outputs):
    measured = read_instances(args.measured)
    if set(measured) != set(power):
        fail(f"{args.measured} and {args.instances} list different instances")
    changed, _ports, aliases = read_netlist(args.measured_netlist)
    _driver, changed_loads = build_graph(changed, outputs)
    for left, right in aliases:
        changed_loads[right].extend(changed_loads.get(left, []))
    progress(f"{len(measured)} instances with power and {len(changed)} in the netlist of the changed run")

    # Find the spare cells that the change connected and the drivers whose loads it moved
    groups = {}
    for name in instances:
        if name not in changed:
            continue
        before = load_set(instances, loads, outputs, name)
        after = load_set(changed, changed_loads, outputs, name)
        if before == after:
            continue
        if labels.get(name, ("", "", ""))[1] == "spare_cell" and not before:
            groups[name] = "spare cells the change connected"
        else:
            groups[name] = "drivers whose loads the change moved"
        progress(f"{name} ({instances[name][0]}) drives {len(before)} loads in the release, {len(after)} after")

    # Group what is left outside lanes 6 and 7 by unit, with the clock tree and spare cells apart
    for name, (master, *_rest) in power.items():
        if name in groups:
            continue
        unit, group, _clock = labels.get(name, ("none", "none", ""))
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            groups[name] = "taps and fill"
        elif master not in outputs:
            groups[name] = "SRAM macros"
        elif group == "clock_tree":
            groups[name] = "clock tree"
        elif group == "spare_cell":
            groups[name] = "unused spare cells"
        elif unit == "none":
            groups[name] = "cells of no unit"
        else:
            groups[name] = f"rest of {unit}"

    # Add the SRAM power of the specification, as the sign-off does
    with open(args.limits, "rb") as handle:
        assigned = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    macros = [power[name][0] for name, group in groups.items() if group == "SRAM macros"]
    if any(master not in assigned for master in macros):
        fail(f"{args.limits} gives no power for some of {sorted(set(macros))}")
    sram = sum(assigned[master] for master in macros)

    runs = []
    for table in (power, measured):
        parts, left = part_power(shares, table)
        rest = defaultdict(float)
        for name, value in left.items():
            rest[groups[name]] += value
        rest["SRAM power of the specification"] = sram
        runs.append((parts, rest, left))
    (parts, rest, left), (changed_parts, changed_rest, changed_left) = runs

    print()
    print("Measured against predicted saving, lanes 6 and 7 at TT on the workload (mW)")
    print(f"{'part':40s} {'release':>8s} {'changed':>8s} {'saving':>8s} {'predicted':>9s} {'ratio':>6s}")
    lane_rows = [(stage, [key for key in parts if key[0] == stage]) for stage in STAGES]
    lane_rows += [("select", [("select", "")])]
    lane_release = lane_changed = lane_predicted = 0.0
    for label, keys in lane_rows:
        release = sum(parts[key] for key in keys)
        after = sum(changed_parts[key] for key in keys)
        lane_release += release
        lane_changed += after
        lane_predicted += predicted[label]
        print(f"{label:40s} {release:8.4f} {after:8.4f} {release - after:8.4f} {predicted[label]:9.4f} "
              f"{ratio_text(release - after, predicted[label])}")
    enable = "spare cells the change connected"
    enable_release, enable_changed = rest.pop(enable, 0.0), changed_rest.pop(enable, 0.0)
    lane_release += enable_release
    lane_changed += enable_changed
    lane_predicted += predicted["enable"]
    print(f"{'enable gates':40s} {enable_release:8.4f} {enable_changed:8.4f} {enable_release - enable_changed:8.4f} "
          f"{predicted['enable']:9.4f} {ratio_text(enable_release - enable_changed, predicted['enable'])}")
    saving = lane_release - lane_changed
    print(f"{'lanes 6 and 7, select cells and enable':40s} {lane_release:8.4f} {lane_changed:8.4f} {saving:8.4f} "
          f"{lane_predicted:9.4f} {ratio_text(saving, lane_predicted)}")

    # Name every part outside the lanes that moved by more than the margin
    for group in sorted(rest, key=lambda key: -rest[key]):
        change = rest[group] - changed_rest[group]
        flag = "  moved" if abs(change) > args.moved_mw else ""
        print(f"{group:40s} {rest[group]:8.4f} {changed_rest[group]:8.4f} {change:8.4f}{flag}")
    release_total = sum(parts.values()) + sum(rest.values()) + enable_release
    changed_total = sum(changed_parts.values()) + sum(changed_rest.values()) + enable_changed
    print(f"{'block':40s} {release_total:8.4f} {changed_total:8.4f} {release_total - changed_total:8.4f}")

    print()
    print("Measured saving of each stage by part (mW)")
    kinds = ["registers", "tree", "cone", "shared cone"]
    print(f"{'stage':6s} " + " ".join(f"{kind:>11s}" for kind in kinds))
    for stage in STAGES:
        print(f"{stage:6s} " + " ".join(f"{parts[(stage, kind)] - changed_parts[(stage, kind)]:11.4f}"
                                        for kind in kinds))

    print()
    print("Cells outside the parts that moved most (mW)")
    movers = sorted(left, key=lambda name: -abs(left[name] - changed_left[name]))
    for name in movers[:args.movers]:
        print(f"{name:60s} {power[name][0]:24s} {groups[name]:30s} {left[name]:8.4f} {changed_left[name]:8.4f}")

    # Check the totals against the sign-off reports
    for path, total in ((args.instances, release_total), (args.measured, changed_total)):
        reported = report_total(path)
        if abs(reported - total) > 0.001:
            fail(f"the parts add up to {total:.4f} mW, the sign-off of {path} reports {reported:.4f} mW")
        progress(f"parts add up to {total:.3f} mW, as the sign-off of {path} reports")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the release's sign-off run")
    parser.add_argument("--netlist", required=True, help="the release's final netlist")
    parser.add_argument("--labels", required=True, help="the release's power_labels.tsv")
    parser.add_argument("--old", required=True, help="toggles.txt of the released RTL")
    parser.add_argument("--new", required=True, help="toggles.txt of the changed RTL")
    parser.add_argument("--activity", required=True, help="activity.tcl of the release's sign-off run")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/lib/NLDM"))
    parser.add_argument("--spare-gate-uw", type=float, default=2.0,
                        help="power of one spare gate on an enable that toggles every cycle, in uW")
    parser.add_argument("--new-gate-uw", type=float, default=1.7,
                        help="internal power of a new ICGx1 whose enable toggles every cycle, in uW")
    parser.add_argument("--measured", help="power/instances.tsv of the changed layout's sign-off run")
    parser.add_argument("--measured-netlist", help="the changed layout's final netlist")
    parser.add_argument("--limits", default=os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                                         "signoff", "cabourg_cre.limits.toml"))
    parser.add_argument("--moved-mw", type=float, default=0.02,
                        help="flag a part outside lanes 6 and 7 that moves by more than this, in mW")
    parser.add_argument("--movers", type=int, default=8, help="cells outside the parts to list")
    args = parser.parse_args()
    if bool(args.measured) != bool(args.measured_netlist):
        fail("--measured and --measured-netlist go together")

    power = read_instances(args.instances)
    labels = read_labels(args.labels)
    old = read_toggles(args.old)
    new = read_toggles(args.new)
    progress(f"{len(power)} instances with power, {len(labels)} labels")
    outputs = read_output_pins(args.liberty_dir)
    progress(f"{len(outputs)} cells in the Liberty")
    instances, ports, aliases = read_netlist(args.netlist)
    driver, loads = build_graph(instances, outputs)
    for left, right in aliases:
        loads[right].extend(loads.get(left, []))
    missing = [name for name in power if name not in instances and not power[name][0].startswith(("TAPCELL", "FILLER", "DECAP"))]
    if len(missing) > len(power) // 100:
        fail(f"{len(missing)} instances of the power table are not in the netlist")
    progress(f"{len(instances)} instances in the netlist, {len(missing)} powered ones missing")

    # Group the lane registers by lane and stage
    registers = defaultdict(list)
    for name, (master, *_rest) in power.items():
        match = REGISTER_NAME.match(name)
        if match and is_register(master):
            lane = 4 + int(match.group(1))
            stage = STAGE_OF_REGISTER.get(match.group(2))
            if stage is None:
                fail(f"{name} belongs to no stage")
            index = None if match.group(3) is None else int(match.group(3))
            registers[(lane, stage)].append((name, match.group(2), index))
    for lane in LANES:
        for stage in STAGES:
            if not registers[(lane, stage)]:
                fail(f"no registers of lane {lane} stage {stage}")

    # Take the clock part of a register as the least internal power among quiet
    # registers of the same cell on the same gate; fall back to every lane gate
    quiet = defaultdict(list)
    for name, (master, internal, switching, _leakage, _total) in power.items():
        if is_register(master) and switching == 0.0 and name in labels:
            quiet[(labels[name][2], master)].append(internal)
            if ".u_lane." in name:
                quiet[("lane", master)].append(internal)

    def clock_part(name):
        master = power[name][0]
        key = (labels[name][2], master)
        values = quiet.get(key) or quiet.get(("lane", master))
        if not values:
            fail(f"no quiet register of {master} to take a clock part from")
        return min(values)

    # Share each gated tree's buffers, and the switching of its gate, evenly
    # over the registers below them
    trees = gated_trees(instances, labels, loads, outputs)
    tree_share = defaultdict(float)
    for cell, below in trees.items():
        for register in below:
            tree_share[register] += tree_part(power, cell) / len(below)
    progress("clock parts and gated tree shares found")

    # Find each stage's fan-in cone and what else reaches its cells
    target_of_net = {}
    for (lane, stage), members in registers.items():
        for name, _register, _index in members:
            target_of_net[instances[name][1]["D"]] = (lane, stage)
    reach = defaultdict(set)
    for (lane, stage), members in registers.items():
        for cell in fan_in([instances[name][1]["D"] for name, _r, _i in members], instances, driver, outputs):
            reach[cell].add((lane, stage))
    other_nets = sorted(ports["output"]) + [left for left, _right in aliases]
    for name, (master, pins) in instances.items():
        if is_stop(master, outputs):
            for pin, net in pins.items():
                if pin in outputs.get(master, ()) or net in target_of_net and pin == "D":
                    continue
                if driver.get(net) != name:
                    other_nets.append(net)
    for cell in fan_in(other_nets, instances, driver, outputs):
        reach[cell].add("other")
    progress(f"{len(reach)} cells in the fan-in cones")

    def cell_power(cell):
        row = power.get(cell)
        return 0.0 if row is None else row[4]

    cone_own = defaultdict(float)
    cone_shared = defaultdict(float)
    cone_cells = defaultdict(int)
    for cell, targets in reach.items():
        lanes = [target for target in targets if target != "other"]
        if not lanes:
            continue
        for target in lanes:
            if "other" in targets:
                cone_shared[target] += cell_power(cell) / len(lanes)
            else:
                cone_own[target] += cell_power(cell) / len(lanes)
                cone_cells[target] += 1

    # Find the select unit's cells fed by the keys of lanes 6 and 7
    key_nets = []
    for lane in LANES:
        for name, _register, _index in registers[(lane, "COST")]:
            key_nets.extend(net for pin, net in instances[name][1].items() if pin in ("Q", "QN"))
    select_cone = fan_out(key_nets, instances, loads, outputs)
    select_power = sum(cell_power(cell) for cell in select_cone)
    progress(f"{len(select_cone)} select cells fed by the keys of lanes 6 and 7, {select_power:.4f} mW")

    # Share of enabled cycles in pass 1, by stage
    pass_1_share = {}
    for number, stage in enumerate(STAGES):
        valid, pass_1 = old["stages"][number]
        pass_1_share[stage] = pass_1 / valid
    cycles = old["cycles"]
    progress(f"{cycles} cycles, BIN enabled in {old['stages'][0][0]}, of them {old['stages'][0][1]} in pass 1")

    def toggles(run, lane, stage):
        return sum(run["bits"].get((lane, register, index), 0) for _n, register, index in registers[(lane, stage)])

    # Check the released RTL's toggles against the sign-off's netlist simulation
    activity = read_activity(args.activity)
    clock_rate = activity["clk"][0] / 2.0
    for stage in STAGES:
        netlist = 0.0
        for lane in LANES:
            for name, _register, _index in registers[(lane, stage)]:
                pins = [f"{name}.{pin}" for pin in ("QN", "Q") if f"{name}.{pin}" in activity]
                if not pins:
                    fail(f"no activity for the output of {name}")
                netlist += activity[pins[0]][0] / clock_rate
        rtl = sum(toggles(old, lane, stage) for lane in LANES) / old["cycles"]
        progress(f"{stage} toggles a cycle on lanes 6 and 7: {rtl:.3f} in the RTL run of the release, "
                 f"{netlist:.3f} in the sign-off's netlist run")

    rows = []
    for stage_number, stage in enumerate(STAGES):
        row = {"stage": stage, "registers": 0, "power": 0.0, "clock": 0.0, "tree": 0.0, "data": 0.0,
               "data_saving": 0.0, "cone": 0.0, "cone_shared": 0.0, "cone_cells": 0,
               "old": 0, "new": 0, "cone_old": 0, "cone_new": 0}
        for lane in LANES:
            for name, register, index in registers[(lane, stage)]:
                master, internal, switching, leakage, total = power[name]
                clock = clock_part(name)
                data = internal - clock + switching
                before = old["bits"].get((lane, register, index))
                after = new["bits"].get((lane, register, index))
                if before is None or after is None:
                    fail(f"no toggles for {name}")
                row["registers"] += 1
                row["power"] += total
                row["clock"] += clock
                row["tree"] += tree_share[name]
                row["data"] += data
                if before:
                    row["data_saving"] += data * (1.0 - after / before)
            row["old"] += toggles(old, lane, stage)
            row["new"] += toggles(new, lane, stage)
            row["cone"] += cone_own[(lane, stage)]
            row["cone_shared"] += cone_shared[(lane, stage)]
            row["cone_cells"] += cone_cells[(lane, stage)]

            # Count a cone's boundary as the registers that feed it and those it feeds
            for side in ([STAGES[stage_number - 1]] if stage_number else []) + [stage]:
                row["cone_old"] += toggles(old, lane, side)
                row["cone_new"] += toggles(new, lane, side)
        if stage == "BIN":
            row["cone_old"] = row["cone_new"] = 1
        rows.append(row)

    # Scale the comparators by the toggles at their boundary
    key_old = sum(count for (lane, name, _index), count in old["bits"].items() if name == "key" and lane >= 4)
    key_new = sum(count for (lane, name, _index), count in new["bits"].items() if name == "key" and lane >= 4)
    compare_ratio = (key_new + new["compare"]) / (key_old + old["compare"])
    select_saving = select_power * (1.0 - compare_ratio)
    progress(f"select boundary toggles {key_old + old['compare']} in the release, {key_new + new['compare']} "
             f"after the change ({compare_ratio:.3f})")

    # Predict the change made, then each further stage on its own
    for row in rows:
        row["share"] = pass_1_share[row["stage"]]
        row["register_ratio"] = row["new"] / row["old"] if row["old"] else 1.0
        row["cone_ratio"] = row["cone_new"] / row["cone_old"]
        row["stop_clock"] = (row["clock"] + row["tree"]) * row["share"]
        row["made"] = row["data_saving"] + row["cone"] * (1.0 - row["cone_ratio"])
    rows[0]["made"] += rows[0]["stop_clock"]
    enable_cost = 2 * 2 * args.spare_gate_uw / 1e3
    change_made = sum(row["made"] for row in rows) + select_saving - enable_cost
    split_cost = (args.new_gate_uw + args.spare_gate_uw) / 1e3
    for row in rows[1:]:
        row["further"] = row["stop_clock"] - split_cost

    print()
    print("Lanes 6 and 7 of release-1.4e at TT on the workload (mW, toggle ratios new/old)")
    print(f"{'stage':6s} {'regs':>5s} {'regs mW':>8s} {'clock':>7s} {'tree':>7s} {'data':>7s} {'cone':>7s} "
          f"{'shared':>7s} {'ratio':>6s} {'cone':>6s} {'pass 1':>7s} {'BIN stop':>9s} {'further':>8s}")
    for row in rows:
        further = f"{row['further']:8.4f}" if "further" in row else f"{'-':>8s}"
        print(f"{row['stage']:6s} {row['registers']:5d} {row['power']:8.4f} {row['clock']:7.4f} {row['tree']:7.4f} "
              f"{row['data']:7.4f} {row['cone']:7.4f} {row['cone_shared']:7.4f} {row['register_ratio']:6.3f} "
              f"{row['cone_ratio']:6.3f} {row['share']:7.2%} {row['made']:9.4f} {further}")
    print(f"{'select':6s} {'':5s} {'':8s} {'':7s} {'':7s} {'':7s} {select_power:7.4f} {'':7s} {'':6s} "
          f"{compare_ratio:6.3f} {'':7s} {select_saving:9.4f}")
    print(f"{'enable':6s} {'':5s} {'':8s} {'':7s} {'':7s} {'':7s} {'':7s} {'':7s} {'':6s} {'':6s} {'':7s} "
          f"{-enable_cost:9.4f} {-split_cost:8.4f} each")
    total = change_made + sum(row["further"] for row in rows[1:])
    print(f"{'total':6s} {sum(row['registers'] for row in rows):5d} {sum(row['power'] for row in rows):8.4f} "
          f"{sum(row['clock'] for row in rows):7.4f} {sum(row['tree'] for row in rows):7.4f} "
          f"{sum(row['data'] for row in rows):7.4f} {sum(row['cone'] for row in rows) + select_power:7.4f} "
          f"{sum(row['cone_shared'] for row in rows):7.4f} {'':6s} {'':6s} {'':7s} {change_made:9.4f} "
          f"{sum(row['further'] for row in rows[1:]):8.4f}")
    print(f"BIN stopped: clock and tree in pass 1 {rows[0]['stop_clock']:.4f}, data and cones "
          f"{sum(row['made'] for row in rows) - rows[0]['stop_clock']:.4f}, select {select_saving:.4f}, "
          f"enable gates {-enable_cost:.4f}")
    print(f"saving of BIN stopped: {change_made:.4f} mW, of every stage stopped: {total:.4f} mW")

    if args.measured:
        predicted = {row["stage"]: row["made"] for row in rows}
        predicted.update(select=select_saving, enable=-enable_cost)
        shares = partition(registers, trees, reach, select_cone)
        measure(args, shares, predicted, power, labels, instances, loads, outputs)


if __name__ == "__main__":
    main()
