#!/usr/bin/env python3
# ===========================================================================
# power_compare.py    Power of two routed blocks by unit and class
# ===========================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power import PowerError, parse_saif, read_power, unescape  # noqa: E402
from power_units import (CLOCK_TREE, OUTPUTS, assign_units, clock_network, is_gate,  # noqa: E402
                         is_macro, is_register, parse_netlist, read_cell_power)

SCOPE = ["pimc_tb", "dut"]
CLOCKS = ("clk_core", "clk_fabric")

# Names that the layout tool gives to the cells it adds
REPAIR = ("hold", "rebuffer", "split", "wire", "load_slew", "remap")
PORT_BUFFERS = ("input", "output")
ECO_CELLS = ("eco_", "recovery_")
SPARE_PREFIX = "spare_"
SPARE_CLOCK = "clock_spares"
SPARE_TREE = "clock tree, spares"

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# The per-cell figures must meet the power run's own total this closely.
TOTAL_LIMIT = 0.001


# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

def read_areas(lefs):
    areas = {}
    for path in lefs:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def read_nets(path):
    nets = {}
    lines = Path(path).read_text().splitlines()
    for line in lines[1:]:
        name, _, _, _, _, length, wire, pin = line.split("\t")
        nets[unescape(name)] = (float(length), float(wire), float(pin))
    return nets


def flavour(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return FLAVOURS.get(match.group(1), "-") if match else "-"


def drive(master):
    match = re.search(r"x(\d+(?:p\d+)?)f?_ASAP7", master)
    return "x" + match.group(1).replace("p", ".") if match else "-"


def clock_branch(net, drivers):
    """Trunk, gated, spares or fabric: the part of the tree that a clock net is on"""
    gated = spare = False
    while net not in CLOCKS:
        if SPARE_CLOCK in net:
            spare = True
        driver = drivers.get(net)
        if driver is None:
            break
        _, master, pins = driver
        gated |= is_gate(master)
        net = pins["CLK" if is_gate(master) else "A"][0]
    if net == "clk_fabric":
        return "fabric"
    return "spares" if spare else "gated" if gated else "trunk"


def cell_class(name, master, pins, unit, drivers):
    if name.startswith(SPARE_PREFIX):
        return "spare"
    if is_gate(master):
        return "clock gate"
    if unit == CLOCK_TREE:
        return "clock buffer, " + clock_branch(pins["Y"][0], drivers)
    if is_register(master, pins):
        return "flop"
    for prefix in REPAIR:
        if re.fullmatch(prefix + r"\d+", name):
            return "repair " + prefix
    for prefix in PORT_BUFFERS:
        if re.fullmatch(prefix + r"\d+", name):
            return "port buffer"
    if name.startswith(ECO_CELLS):
        return "ECO cell"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def register_groups(cells, drivers, clock_nets):
    """Register bus that each cell feeds, the way power_units.py finds units"""
    def group(name):
        return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", name))

    owners = {}
    queue = collections.deque()
    for name, master, pins in cells:
        if "." not in name:
            continue
        owners[name] = group(name)
        for pin, nets in pins.items():
            if pin not in OUTPUTS and pin != "CLK":
                queue += [(net, owners[name]) for net in nets]
    while queue:
        net, owner = queue.popleft()
        driver = drivers.get(net)
        if driver is None or net in clock_nets or driver[0] in owners:
            continue
        owners[driver[0]] = owner
        queue += [(source, owner) for pin, nets in driver[2].items() if pin not in OUTPUTS for source in nets]
    return owners


def read_block(folder, nets_file, runs, areas):
    cells = parse_netlist(Path(folder) / "pimc.v")
    drivers = {}
    loads = collections.defaultdict(list)
    for cell in cells:
        for pin, nets in cell[2].items():
            for net in nets:
                if pin in OUTPUTS:
                    drivers[net] = cell
                else:
                    loads[net].append((cell, pin))
    clock_nets = clock_network(cells, drivers)
    units = assign_units(cells, drivers, clock_nets)
    groups = register_groups(cells, drivers, clock_nets)
    nets = read_nets(nets_file)

    records = {}
    for name, master, pins in cells:
        if is_macro(master):
            continue
        unit = units[name]
        if unit.startswith("g_lane"):
            unit = "g_lane[*]"
        klass = cell_class(name, master, pins, unit, drivers)
        if klass == "clock buffer, spares":
            unit = SPARE_TREE
        outputs = [net for pin in OUTPUTS for net in pins.get(pin, [])]
        wires = [nets.get(net, (0.0, 0.0, 0.0)) for net in outputs]
        records[name] = {"master": master, "unit": unit, "class": klass, "group": groups.get(name, unit),
                         "flavour": flavour(master), "drive": drive(master), "area": areas.get(master, 0.0),
                         "outputs": outputs, "length": sum(wire[0] for wire in wires),
                         "wire_ff": sum(wire[1] for wire in wires), "pin_ff": sum(wire[2] for wire in wires),
                         "power": {}, "toggles": {}}

    # Power and output toggles per core cycle of every run
    activity = {}
    for run in runs:
        _, _, power = read_cell_power(Path(folder) / f"{run}.cells.json")
        _, nets_active, _ = parse_saif(Path(folder) / f"{run}.saif", SCOPE)
        cycles = nets_active["clk_core"]["TC"] / 2
        for name, record in records.items():
            entry = power[name]
            record["power"][run] = (1000 * entry["internal"], 1000 * entry["switching"], 1000 * entry["leakage"])
            record["toggles"][run] = sum(nets_active.get(net, {}).get("TC", 0) for net in record["outputs"]) / cycles
        total = sum(sum(record["power"][run]) for record in records.values())
        figure = read_power(folder, run)["cell_mw"]
        if abs(total - figure) > TOTAL_LIMIT * figure:
            raise PowerError(f"{folder} {run}: cells add up to {total:.3f} mW, the power run gives {figure:.3f} mW")
        activity[run] = nets_active
    return {"records": records, "drivers": drivers, "loads": loads, "activity": activity}


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

FIELDS = ("cells", "area", "internal", "switching", "leakage", "length", "wire_ff", "pin_ff",
          "wire_active", "pin_active", "toggles")


def totals(records, key, run, keep=lambda record: True):
    table = collections.defaultdict(lambda: dict.fromkeys(FIELDS, 0.0))
    for record in records.values():
        if not keep(record):
            continue
        row = table[key(record)]
        internal, switching, leakage = record["power"][run]
        toggles = record["toggles"][run]
        row["cells"] += 1
        row["area"] += record["area"]
        row["internal"] += internal
        row["switching"] += switching
        row["leakage"] += leakage
        row["length"] += record["length"]
        row["wire_ff"] += record["wire_ff"]
        row["pin_ff"] += record["pin_ff"]
        row["wire_active"] += record["wire_ff"] * toggles
        row["pin_active"] += record["pin_ff"] * toggles
        row["toggles"] += toggles
    return table


def power_of(row):
    return row["internal"] + row["switching"] + row["leakage"]


def pair(before, after, keys, by_change=False, limit=None):
    empty = dict.fromkeys(FIELDS, 0.0)
    rows = [(key, before.get(key, empty), after.get(key, empty)) for key in keys]
    if by_change:
        rows.sort(key=lambda row: -abs(power_of(row[2]) - power_of(row[1])))
    return rows[:limit] if limit else rows


def power_table(title, before, after, by_change=False, limit=None, width=26):
    lines = [title, ""]
    lines.append(f"{'':{width}s} {'Cells':>13s} {'Internal (mW)':>15s} {'Switching (mW)':>15s} "
                 f"{'Leakage (mW)':>13s} {'Total (mW)':>15s} {'Change':>7s}")
    keys = sorted(set(before) | set(after))
    for key, old, new in pair(before, after, keys, by_change, limit):
        lines.append(f"{key:{width}s} {old['cells']:>6.0f} {new['cells']:>6.0f} "
                     f"{old['internal']:>7.3f} {new['internal']:>7.3f} {old['switching']:>7.3f} {new['switching']:>7.3f} "
                     f"{old['leakage']:>6.3f} {new['leakage']:>6.3f} {power_of(old):>7.3f} {power_of(new):>7.3f} "
                     f"{power_of(new) - power_of(old):>+7.3f}")
    if not limit:
        old, new = (dict.fromkeys(FIELDS, 0.0) for _ in range(2))
        for total, rows in ((old, before), (new, after)):
            for row in rows.values():
                for field in FIELDS:
                    total[field] += row[field]
        lines.append(f"{'total':{width}s} {old['cells']:>6.0f} {new['cells']:>6.0f} "
                     f"{old['internal']:>7.3f} {new['internal']:>7.3f} {old['switching']:>7.3f} {new['switching']:>7.3f} "
                     f"{old['leakage']:>6.3f} {new['leakage']:>6.3f} {power_of(old):>7.3f} {power_of(new):>7.3f} "
                     f"{power_of(new) - power_of(old):>+7.3f}")
    return lines + [""]


def wire_table(title, before, after, by_change=False, limit=None, width=26):
    lines = [title, ""]
    lines.append(f"{'':{width}s} {'Cells':>13s} {'Area (um2)':>15s} {'Wire (um)':>17s} {'Wire (fF)':>15s} "
                 f"{'Pins (fF)':>15s} {'Wire x toggles':>15s} {'Pins x toggles':>15s} {'Toggles':>13s}")
    keys = sorted(set(before) | set(after))
    for key, old, new in pair(before, after, keys, by_change, limit):
        lines.append(f"{key:{width}s} {old['cells']:>6.0f} {new['cells']:>6.0f} {old['area']:>7.1f} {new['area']:>7.1f} "
                     f"{old['length']:>8.0f} {new['length']:>8.0f} {old['wire_ff']:>7.0f} {new['wire_ff']:>7.0f} "
                     f"{old['pin_ff']:>7.0f} {new['pin_ff']:>7.0f} {old['wire_active']:>7.0f} {new['wire_active']:>7.0f} "
                     f"{old['pin_active']:>7.0f} {new['pin_active']:>7.0f} {old['toggles']:>6.0f} {new['toggles']:>6.0f}")
    return lines + [""]


def sources(block, unit, run):
    """Toggling nets that enter the unit's logic from outside it, by driving register bus"""
    records, drivers, activity = block["records"], block["drivers"], block["activity"][run]
    inputs = collections.defaultdict(set)
    for net, net_loads in block["loads"].items():
        for (name, _, _), _ in net_loads:
            if name in records and records[name]["unit"] == unit and records[name]["class"] != "flop":
                inputs[net].add(name)
    found = collections.Counter()
    for net, names in inputs.items():
        driver = drivers.get(net)
        if driver is None or not activity.get(net, {}).get("TC"):
            continue
        source = records.get(driver[0])
        if source is None or (source["unit"] == unit and source["class"] != "flop"):
            continue
        found[source["group"]] += len(names)
    return found


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def report(before, after, names, runs, details):
    full, quiet = runs[0], runs[-1]
    old, new = before["records"], after["records"]
    lines = [f"Power of {names[1]} against {names[0]}, standard cells at the typical corner", ""]

    for run in runs:
        lines += power_table(f"Power by unit, run {run}",
                             totals(old, lambda record: record["unit"], run),
                             totals(new, lambda record: record["unit"], run))
    for run in runs:
        lines += power_table(f"Power by cell class, run {run}",
                             totals(old, lambda record: record["class"], run),
                             totals(new, lambda record: record["class"], run))

    logic = lambda record: record["class"] == "logic"  # noqa: E731
    lines += power_table(f"Logic by flavour, run {full}",
                         totals(old, lambda record: record["flavour"], full, logic),
                         totals(new, lambda record: record["flavour"], full, logic))
    lines += power_table(f"Logic by drive, run {full}",
                         totals(old, lambda record: record["drive"], full, logic),
                         totals(new, lambda record: record["drive"], full, logic))

    lines += wire_table(f"Wires by unit, toggles per core cycle of run {full}",
                        totals(old, lambda record: record["unit"], full),
                        totals(new, lambda record: record["unit"], full))
    lines += wire_table(f"Wires by cell class, toggles per core cycle of run {full}",
                        totals(old, lambda record: record["class"], full),
                        totals(new, lambda record: record["class"], full))

    for unit in details:
        inside = lambda record, unit=unit: record["unit"] == unit  # noqa: E731
        for run in (full, quiet):
            by_class = lambda record: f"{record['class']} {record['flavour']}"  # noqa: E731
            lines += power_table(f"{unit} by class and flavour, run {run}",
                                 totals(old, by_class, run, inside), totals(new, by_class, run, inside), by_change=True)
            lines += wire_table(f"{unit} wires by class, toggles per core cycle of run {run}",
                                totals(old, lambda record: record["class"], run, inside),
                                totals(new, lambda record: record["class"], run, inside))
        lines += power_table(f"{unit} by register bus fed, run {full}, largest changes",
                             totals(old, lambda record: record["group"], full, inside),
                             totals(new, lambda record: record["group"], full, inside), by_change=True, limit=12, width=40)
        lines += wire_table(f"{unit} wires by register bus fed, run {full}, largest changes",
                            totals(old, lambda record: record["group"], full, inside),
                            totals(new, lambda record: record["group"], full, inside), by_change=True, limit=12, width=40)
        for name, block in zip(names, (before, after)):
            toggling = sum(1 for record in block["records"].values()
                           if inside(record) and record["class"] != "flop" and record["toggles"][quiet] > 0)
            found = sources(block, unit, quiet)
            lines.append(f"{unit} in {name}, run {quiet}: {toggling} cells other than flops toggle; "
                         f"toggling inputs from outside its logic, loads by register bus:")
            lines += [f"    {count:6d}  {group}" for group, count in found.most_common(8)] + [""]
    return "\n".join(lines)


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Power of two routed blocks by unit, cell class and wire")
    parser.add_argument("--before", nargs=3, required=True, metavar=("NAME", "POWER_DIR", "NET_LOADS"))
    parser.add_argument("--after", nargs=3, required=True, metavar=("NAME", "POWER_DIR", "NET_LOADS"))
    parser.add_argument("--runs", nargs="+", default=["workload_clipped", "partial", "idle"],
                        help="full load first, the quietest run last")
    parser.add_argument("--detail", nargs="*", default=[], help="units to break down further")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the areas")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    try:
        areas = read_areas(args.lef)
        before = read_block(args.before[1], args.before[2], args.runs, areas)
        after = read_block(args.after[1], args.after[2], args.runs, areas)
    except (OSError, PowerError) as error:
        print(f"FAIL {error}")
        return 1
    text = report(before, after, (args.before[0], args.after[0]), args.runs, args.detail)
    Path(args.out).write_text(text + "\n")
    print(f"power compare: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
