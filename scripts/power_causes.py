#!/usr/bin/env python3
"""Power by cause

Splits the sign-off command's power of one run by class and by unit, and gives each SRAM port's
clock-pin power, its access rate on the workload and the saving predicted for a gated clock.
"""

import argparse
import glob
import json
import os
import re
import sys
import tomllib


def fail(message):
    print(f"power_causes: FAIL {message}")
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unknown header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number} has {len(fields)} fields")
            try:
                rows[fields[0]] = (fields[1], *[float(value) for value in fields[2:6]])
            except ValueError:
                fail(f"{path}:{number} is not a number row: {line.strip()}")
    return rows


def read_labels(path):
    labels = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["instance", "master", "unit", "group", "clock"]:
            fail(f"{path} has an unknown header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}:{number} has {len(fields)} fields")
            labels[fields[0]] = (fields[2], fields[3], fields[4])
    return labels


# Activity: toggles per second and the share of time high, for each pin or port
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}:{number} is not an activity line: {line.strip()}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        else:
            fail(f"{path} ends without the loop that applies the activity")
    return activity


# Clock-pin energy of each macro, in pJ an edge, from the views that the power run read
def read_clock_energy(paths):
    energy = {}
    for path in paths:
        text = open(path).read()
        cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
        if not cell:
            fail(f"{path} has no cell")
        pins = {}
        for match in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", text, re.S):
            body = match.group(2)
            if not re.search(r"clock\s*:\s*true", body):
                continue
            values = re.findall(r'(rise|fall)_power\([^)]*\)\s*\{[^}]*?values\s*\(\s*"([^"]+)"', body, re.S)
            if len(values) != 2:
                fail(f"{path}: clock pin {match.group(1)} has no rise and fall power")
            edges = [float(text.split(",")[0]) for _, text in values]
            pins[match.group(1)] = sum(edges) / 2.0
        if not pins:
            fail(f"{path}: no clock pin with internal power")
        energy[cell.group(1)] = pins
    return energy


def classify(master, group):
    if group == "spare_cell":
        return "spare cells"
    if group == "clock_tree":
        return "clock gates" if master.startswith("ICG") else "clock buffers"
    if group == "hold_buffer":
        return "hold cells"
    if re.match(r"^(SDF|DFF)", master):
        return "registers"
    if group == "added_cell":
        return "added cells"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "taps and fill"
    return "logic"


# Port of each SRAM clock pin, with the pin whose level enables it
PORT_ENABLE = {"rclk": ("read", "ren_in"), "wclk": ("write", "wen_in"), "clk": ("read and write", "ce_in")}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power", required=True, help="the power folder of a sign-off run")
    parser.add_argument("--labels", required=True, help="unit and group of each cell, from power_units.tcl")
    parser.add_argument("--limits", required=True, help="the limits file with the SRAM power of the specification")
    parser.add_argument("--title", default="")
    parser.add_argument("--json", help="write the figures here too")
    parser.add_argument("--max-mw", type=float, help="fail when the total is above this")
    args = parser.parse_args()

    power_dir = args.power
    instances = read_instances(os.path.join(power_dir, "instances.tsv"))
    labels = read_labels(args.labels)
    activity_path = os.path.join(os.path.dirname(os.path.normpath(power_dir)), "activity", "activity.tcl")
    activity = read_activity(activity_path)
    if "clk" not in activity:
        fail(f"{activity_path} has no activity for clk")
    libraries = sorted(glob.glob(os.path.join(power_dir, "macro*.lib")))
    if not libraries:
        fail(f"no macro views in {power_dir}")
    clock_energy = read_clock_energy(libraries)
    with open(args.limits, "rb") as handle:
        assigned = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not assigned:
        fail(f"{args.limits} gives no SRAM power")
    print(f"power_causes: {len(instances)} instances, {len(labels)} labels, {len(activity)} activity entries")

    classes = {}
    units = {}
    ports = []
    banks = {}
    sram_assigned = 0.0
    total = 0.0
    unlabelled = 0
    for name, (master, internal, switching, leakage, instance_total) in instances.items():
        total += instance_total
        if master in clock_energy:
            pin_power = 0.0
            for pin, energy in sorted(clock_energy[master].items()):
                key = f"{name}.{pin}"
                if key not in activity:
                    fail(f"no activity for SRAM clock pin {key}")
                port, enable = PORT_ENABLE[pin]
                enable_key = f"{name}.{enable}"
                if enable_key not in activity:
                    fail(f"no activity for SRAM enable {enable_key}")
                mw = energy * 1e-12 * activity[key][0] * 1e3
                free_mw = energy * 1e-12 * activity["clk"][0] * 1e3
                pin_power += mw
                access = activity[enable_key][1]
                ports.append((name, pin, port, mw, access, free_mw * (1.0 - access), free_mw - mw))
            if master not in assigned:
                fail(f"the limits give no power for {master}")
            sram_assigned += assigned[master]
            key = ("SRAM clock pins", "")
            entry = classes.setdefault(key, [0.0, 0.0, 0.0, 0])
            entry[0] += pin_power
            entry[3] += 1
            entry = classes.setdefault(("SRAM data pins and leakage", ""), [0.0, 0.0, 0.0, 0])
            entry[0] += internal * 1e3 - pin_power
            entry[1] += switching * 1e3
            entry[2] += leakage * 1e3
            entry[3] += 1
            continue
        if name not in labels:
            unlabelled += 1
            unit, group, clock = "none", "none", ""
        else:
            unit, group, clock = labels[name]
        cell_class = classify(master, group)
        if cell_class == "registers":
            entry = banks.setdefault(clock, [0, 0.0])
            entry[0] += 1
            entry[1] += instance_total * 1e3
        for key in ((cell_class, ""), (cell_class, unit)):
            entry = (classes if key[1] == "" else units).setdefault(key, [0.0, 0.0, 0.0, 0])
            entry[0] += internal * 1e3
            entry[1] += switching * 1e3
            entry[2] += leakage * 1e3
            entry[3] += 1
    if unlabelled > len(instances) // 100:
        fail(f"{unlabelled} instances have no label; the labels come from another database")

    # Print the split by class, then by unit
    title = f" of {args.title}" if args.title else ""
    print(f"\nPower by class{title} (mW, TT, workload activity)")
    print(f"{'class':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
    rows = sorted(classes.items(), key=lambda item: -sum(item[1][:3]))
    summed = 0.0
    figures = {"classes": {}, "units": {}, "ports": []}
    for (name, _), (internal, switching, leakage, count) in rows:
        row_total = internal + switching + leakage
        summed += row_total
        figures["classes"][name] = row_total
        print(f"{name:34s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {row_total:8.3f}")
    print(f"{'SRAM power of the specification':34s} {'':7s} {'':9s} {'':9s} {'':8s} {sram_assigned:8.3f}")
    figures["classes"]["SRAM power of the specification"] = sram_assigned
    summed += sram_assigned
    print(f"{'total':34s} {'':7s} {'':9s} {'':9s} {'':8s} {summed:8.3f}")
    figures["total"] = summed
    if abs(summed - total * 1e3 - sram_assigned) > 0.01:
        fail(f"the classes add up to {summed:.3f} mW, the instances to {total * 1e3 + sram_assigned:.3f} mW")

    print(f"\nRegisters, logic and clock cells by unit{title} (mW)")
    print(f"{'unit':24s} {'registers':>10s} {'logic':>8s} {'clock':>8s} {'hold':>8s} {'added':>8s}")
    unit_names = sorted({unit for _, unit in units})
    for unit in unit_names:
        values = []
        for cell_class in ("registers", "logic", ("clock buffers", "clock gates"), "hold cells", "added cells"):
            names = cell_class if isinstance(cell_class, tuple) else (cell_class,)
            values.append(sum(sum(units.get((name, unit), [0, 0, 0])[:3]) for name in names))
        figures["units"][unit] = values
        print(f"{unit:24s} " + " ".join(f"{value:8.3f}" if index else f"{value:10.3f}" for index, value in enumerate(values)))

    print(f"\nRegisters by clock gate{title}: enable high, registers, their power (mW)")
    print(f"{'clock gate':52s} {'enable':>8s} {'registers':>9s} {'power':>8s}")
    for clock, (count, mw) in sorted(banks.items(), key=lambda item: -item[1][1]):
        if clock in ("free", "none", ""):
            enable = "-"
        else:
            key = f"{clock}.ENA"
            if key not in activity:
                fail(f"no activity for clock gate enable {key}")
            enable = f"{100 * activity[key][1]:7.2f}%"
        figures.setdefault("banks", {})[clock] = [count, mw]
        print(f"{clock:52s} {enable:>8s} {count:9d} {mw:8.3f}")

    print(f"\nSRAM ports{title}: clock-pin power, share of cycles accessed, saving of a gated clock (mW)")
    print("Predicted is the ungated pin's power in the cycles without access, measured is the ungated pin's")
    print("power less the pin's power in this run.")
    print(f"{'macro':44s} {'pin':5s} {'port':15s} {'clock pin':>9s} {'accessed':>9s} {'predicted':>9s} {'measured':>9s}")
    predicted = 0.0
    measured = 0.0
    for name, pin, port, mw, access, predict, saved in ports:
        predicted += predict
        measured += saved
        figures["ports"].append({"macro": name, "pin": pin, "mw": mw, "accessed": access,
                                 "predicted_saving_mw": predict, "measured_saving_mw": saved})
        print(f"{name:44s} {pin:5s} {port:15s} {mw:9.3f} {100 * access:8.2f}% {predict:9.3f} {saved:9.3f}")
    print(f"{'all ports':66s} {sum(port[3] for port in ports):9.3f} {'':9s} {predicted:9.3f} {measured:9.3f}")
    figures["port_predicted_saving_mw"] = predicted
    figures["port_measured_saving_mw"] = measured
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)
    if args.max_mw is not None and summed > args.max_mw:
        fail(f"total power {summed:.2f} mW is over {args.max_mw:.2f} mW")
    limit = f", at most {args.max_mw:.2f} mW" if args.max_mw is not None else ""
    print(f"power_causes: PASS, total {summed:.2f} mW{limit}")


if __name__ == "__main__":
    main()
