#!/usr/bin/env python3
"""Lane stop prediction"""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_causes import read_activity  # noqa: E402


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


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unknown header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = (fields[1], *[float(value) * 1e3 for value in fields[2:6]])
    return rows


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
    args = parser.parse_args()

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
    tree_share = defaultdict(float)
    for name, (master, pins) in instances.items():
        if name in labels and labels[name][1] == "clock_tree" and name in power:
            part = power[name][2] if master.startswith("ICG") else power[name][1] + power[name][2]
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
            gate = labels[below[0]][2] if below else ""
            if below and gate not in ("free", "none", ""):
                for register in below:
                    tree_share[register] += part / len(below)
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


if __name__ == "__main__":
    main()
