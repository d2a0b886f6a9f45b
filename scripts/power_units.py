#!/usr/bin/env python3
# ===========================================================================
# power_units.py    Power, clock-gate duty and toggle rate by unit
# ===========================================================================

import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power import CELL_GROUPS, PowerError, parse_saif, read_power, unescape  # noqa: E402

# The sums by unit must meet the power run's own figure this closely.
TOTAL_LIMIT = 0.01

CLOCKS = ("clk_core", "clk_fabric")
OUTPUTS = ("Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L", "rd_out")
MACRO_CLOCK = "clk"
CLOCK_TREE = "clock tree"
PHYSICAL = "fill and taps"


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

def parse_netlist(path):
    """Every cell and macro with its pins; a bus pin lists its nets"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PowerError(f"netlist {path}: {error}")
    instance = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+ |[^()\s]+)\s*\)", re.S)
    cells = []
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in connection.findall(body):
            nets = net.strip("{} \n").split(",") if net.startswith("{") else [net]
            pins[pin] = [item.strip().lstrip("\\") for item in nets if item.strip()]
        cells.append((name.lstrip("\\"), master, pins))
    if not cells:
        raise PowerError(f"netlist {path}: no cells")
    return cells


def is_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return master.startswith("fakeram")


def is_register(master, pins):
    return "CLK" in pins and not is_gate(master)


def clock_pin(master):
    return MACRO_CLOCK if is_macro(master) else "CLK"


# Spare cells of the re-spin stand at the top of the hierarchy and are
# summed as a unit of their own.
SPARE_PREFIX = "spare_"


def unit_of(name):
    return "spares" if name.startswith(SPARE_PREFIX) else name.split(".")[0]


# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

def clock_network(cells, drivers):
    """Clock port behind every net between the clock ports and the clock pins"""
    found = {}

    def reaches_port(net):
        trail = []
        while net not in CLOCKS and net not in found:
            trail.append(net)
            driver = drivers.get(net)
            if driver is None or len(trail) > 200:
                found[net] = None
                break
            _, master, pins = driver
            follow = pins.get("CLK" if is_gate(master) else "A")
            if not follow:
                found[net] = None
                break
            net = follow[0]
        result = net if net in CLOCKS else found.get(net)
        for step in trail:
            found[step] = result
        return result

    for name, master, pins in cells:
        for net in pins.get(clock_pin(master), []):
            reaches_port(net)
    return {net: clock for net, clock in found.items() if clock}


def assign_units(cells, drivers, clock_nets):
    """Unit of every cell

    Registers, gates, macros and wrapper cells carry their unit in their
    name. Logic that synthesis named alone takes the unit of the nearest
    named cell in its fan-out, where the data or enable is used, and logic
    that feeds only ports takes that of its driver. Cells that drive clock
    nets form the clock tree.
    """
    units = {}
    queue = collections.deque()
    for name, master, pins in cells:
        outputs = [net for pin in OUTPUTS for net in pins.get(pin, [])]
        if any(net in clock_nets for net in outputs):
            units[name] = CLOCK_TREE
        elif "." in name:
            units[name] = unit_of(name)
        else:
            continue
        if "." in name:
            for pin, nets in pins.items():
                if pin not in OUTPUTS and pin != clock_pin(master):
                    queue += [(net, unit_of(name)) for net in nets]

    def spread(queue):
        while queue:
            net, unit = queue.popleft()
            driver = drivers.get(net)
            if driver is None or net in clock_nets:
                continue
            name, _, pins = driver
            if name in units:
                continue
            units[name] = unit
            for pin, nets in pins.items():
                if pin not in OUTPUTS:
                    queue += [(source, unit) for source in nets]

    spread(queue)

    # Port drivers and logic after the last register
    changed = True
    while changed:
        changed = False
        for name, _, pins in cells:
            if name in units:
                continue
            for pin, nets in pins.items():
                known = [units[drivers[net][0]] for net in nets
                         if pin not in OUTPUTS and net in drivers and drivers[net][0] in units]
                if known and known[0] != CLOCK_TREE:
                    units[name] = known[0]
                    changed = True
                    break
    return {name: "spares" if name.startswith(SPARE_PREFIX) else units.get(name, "top") for name, _, _ in cells}


# ------------------------------------------------------------------
# Power of every cell
# ------------------------------------------------------------------

def read_cell_power(path):
    try:
        report = json.loads(Path(path).read_text())
        groups = report["groups"]
        cells = {unescape(entry["name"]): entry for entry in report["cells"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise PowerError(f"power by cell {path}: {error}")
    return report, groups, cells


def check_sum(what, value, reference):
    if reference <= 0 or abs(value - reference) > TOTAL_LIMIT * reference:
        raise PowerError(f"{what}: {1000 * value:.3f} mW against {1000 * reference:.3f} mW, "
                         f"more than {100 * TOTAL_LIMIT:.0f}% apart")


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def gate_loads(cells, drivers, loads, clock_nets):
    """Registers, macros, gates below and clock-tree cells of every clock gate"""
    result = {}
    for name, master, pins in cells:
        if not is_gate(master):
            continue
        record = {"registers": [], "macros": 0, "gates": [], "tree": [name]}
        nets = list(pins.get("GCLK", []))
        seen = set(nets)
        while nets:
            net = nets.pop()
            for load, pin in loads.get(net, []):
                load_name, load_master, load_pins = load
                if is_gate(load_master):
                    record["gates"].append(load_name)
                elif is_macro(load_master):
                    record["macros"] += 1
                elif is_register(load_master, load_pins) and pin == "CLK":
                    record["registers"].append(load_name)
                else:
                    record["tree"].append(load_name)
                    for out in OUTPUTS:
                        for next_net in load_pins.get(out, []):
                            if next_net in clock_nets and next_net not in seen:
                                seen.add(next_net)
                                nets.append(next_net)
        result[name] = record
    return result


def new_unit():
    return {"cells": 0, "power": 0.0, "nets": 0, "toggles": 0, "gates": [], "registers": 0, "clocked": 0.0}


def unit_tables(netlist, cell_power_file, activity, power_dir, run, scope):
    cells = parse_netlist(netlist)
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
    owners = assign_units(cells, drivers, clock_nets)

    # Power, checked against the groups of the same report and the run
    report, groups, cell_power = read_cell_power(cell_power_file)
    figure = read_power(power_dir, run)
    if report.get("database") != figure["database"]:
        raise PowerError(f"power by cell: database {report.get('database')}, "
                         f"the {run} run's {figure['database']}")
    missing = [name for name, _, _ in cells if name not in cell_power]
    if missing:
        raise PowerError(f"power by cell: {len(missing)} netlist cells without a figure, such as {missing[0]}")

    # Fill, taps and decaps are in the database but not in the netlist.
    physical = set(cell_power) - {name for name, _, _ in cells}
    physical_total = sum(cell_power[name]["total"] for name in physical)
    standard = [(name, master) for name, master, _ in cells if not is_macro(master)]
    standard_total = sum(cell_power[name]["total"] for name, _ in standard) + physical_total
    macro_total = sum(cell_power[name]["total"] for name, master, _ in cells if is_macro(master))
    check_sum("standard cells against their groups", standard_total,
              sum(groups[group]["total"] for group in CELL_GROUPS))
    check_sum(f"standard cells against the {run} power run", standard_total, figure["cell_mw"] / 1000)

    # Activity of the same window
    duration, nets, _ = parse_saif(activity, scope)
    window = json.loads((Path(power_dir) / f"{run}.window.json").read_text())
    if duration != window["to_ps"] - window["from_ps"]:
        raise PowerError(f"activity {activity}: lasts {duration} ps, the {run} window "
                         f"{window['to_ps'] - window['from_ps']} ps")
    cycles = nets.get("clk_core", {}).get("TC", 0) / 2
    if cycles <= 0:
        raise PowerError(f"activity {activity}: clk_core does not toggle")

    units = {}
    for name, master, pins in cells:
        if is_macro(master):
            continue
        unit = units.setdefault(owners[name], new_unit())
        unit["cells"] += 1
        unit["power"] += cell_power[name]["total"]
        if is_register(master, pins):
            unit["registers"] += 1
            clock = pins["CLK"][0]
            root = clock_nets.get(clock)
            if root and nets.get(root, {}).get("TC"):
                unit["clocked"] += nets.get(clock, {}).get("TC", 0) / nets[root]["TC"]
        if owners[name] == CLOCK_TREE:
            continue
        for pin in OUTPUTS:
            for net in pins.get(pin, []):
                if net in nets:
                    unit["nets"] += 1
                    unit["toggles"] += nets[net].get("TC", 0)
    if physical:
        units[PHYSICAL] = new_unit() | {"cells": len(physical), "power": physical_total}
    check_sum(f"units against the {run} power run", sum(unit["power"] for unit in units.values()),
              figure["cell_mw"] / 1000)

    gates = gate_loads(cells, drivers, loads, clock_nets)
    by_name = {name: pins for name, _, pins in cells}
    for name, record in gates.items():
        pins = by_name[name]
        clock = nets.get(pins["CLK"][0], {}).get("TC", 0)
        # A spare gate's output is open: it passes no edge to anything.
        gated = nets.get(pins["GCLK"][0], {}).get("TC", 0) if "GCLK" in pins else 0
        enable = nets.get(pins["ENA"][0], {}).get("T1", 0) if "ENA" in pins else 0
        record.update({
            "unit": unit_of(name),
            "duty": round(gated / clock, 4) if clock else 0.0,
            "enable": round(enable / duration, 4),
            "clock_mw": round(1000 * sum(cell_power[cell]["total"] for cell in record["tree"]), 4),
            "flops_mw": round(1000 * sum(cell_power[cell]["total"] for cell in record["registers"]), 4)})
        record["registers"] = len(record["registers"])
        units.setdefault(record["unit"], new_unit())["gates"].append(record["duty"])

    unit_rows = {}
    for unit, record in units.items():
        duties = record["gates"]
        unit_rows[unit] = {
            "cells": record["cells"], "registers": record["registers"],
            "power_mw": round(1000 * record["power"], 4),
            "share": round(record["power"] / standard_total, 5),
            "toggle_rate": round(record["toggles"] / (record["nets"] * cycles), 5) if record["nets"] else None,
            "clocked": round(record["clocked"] / record["registers"], 4) if record["registers"] else None,
            "gates": len(duties),
            "gate_duty_mean": round(sum(duties) / len(duties), 4) if duties else None,
            "gate_duty_max": max(duties) if duties else None}
    gate_rows = {name: {key: record[key] for key in ("unit", "registers", "macros", "duty", "enable", "clock_mw", "flops_mw")}
                 | {"gates_below": len(record["gates"])} for name, record in gates.items()}
    return {"run": run, "window": window, "core_cycles": round(cycles),
            "cell_mw": round(1000 * standard_total, 4), "macro_mw": round(1000 * macro_total, 4),
            "run_cell_mw": round(figure["cell_mw"], 4), "units": unit_rows, "gates": gate_rows}


def unit_order(name):
    last = (CLOCK_TREE, "top", "spares", PHYSICAL)
    return (last.index(name) if name in last else -1, name)


def table_text(result):
    run, window = result["run"], result["window"]
    lines = [f"Power by unit, run {run}, core cycles {window['first_cycle']} to {window['last_cycle']} "
             f"({result['core_cycles']} cycles)", ""]
    lines.append(f"Standard cells {result['cell_mw']:.3f} mW (power run {result['run_cell_mw']:.3f} mW), "
                 f"SRAM macros {result['macro_mw']:.3f} mW, not in the table")
    lines.append("")
    lines.append(f"{'Unit':16s} {'Cells':>6s} {'Flops':>6s} {'Power (mW)':>11s} {'Share':>7s} "
                 f"{'Toggle rate':>12s} {'Clocked':>8s} {'Gates':>6s} {'Duty mean':>10s} {'Duty max':>9s}")
    units = result["units"]
    for unit in sorted(units, key=unit_order):
        row = units[unit]
        toggles = "-" if row["toggle_rate"] is None else f"{row['toggle_rate']:.4f}"
        mean = "-" if row["gate_duty_mean"] is None else f"{row['gate_duty_mean']:.4f}"
        high = "-" if row["gate_duty_max"] is None else f"{row['gate_duty_max']:.4f}"
        clocked = "-" if row["clocked"] is None else f"{row['clocked']:.4f}"
        lines.append(f"{unit:16s} {row['cells']:>6d} {row['registers']:>6d} {row['power_mw']:>11.3f} "
                     f"{100 * row['share']:>6.2f}% {toggles:>12s} {clocked:>8s} {row['gates']:>6d} {mean:>10s} {high:>9s}")
    total_cells = sum(row["cells"] for unit, row in units.items() if unit != PHYSICAL)
    total_flops = sum(row["registers"] for row in units.values())
    lines.append(f"{'total':16s} {total_cells:>6d} {total_flops:>6d} {result['cell_mw']:>11.3f} {100:>6.2f}%")
    lines += ["", "Cells of the total leave out fill and taps. Toggle rate: output toggles per",
              "data net and core cycle. Clocked: mean share of its clock's cycles in which a",
              "flop of the unit is clocked. Duty: share of the clock's cycles that a gate",
              "passes, from its gated output against its clock input. Enable: share of the",
              "window with the enable high. Clock: power of the gate and of the clock",
              "buffers below it, down to the next gate. Flops: power of the flops that it",
              "clocks.", ""]
    lines.append(f"{'Gate':58s} {'Unit':12s} {'Flops':>6s} {'SRAM':>5s} {'Below':>6s} {'Duty':>7s} "
                 f"{'Enable':>7s} {'Clock (mW)':>11s} {'Flops (mW)':>11s}")
    gates = result["gates"]
    for name in sorted(gates, key=lambda gate: (gates[gate]["unit"], gate)):
        row = gates[name]
        lines.append(f"{name:58s} {row['unit']:12s} {row['registers']:>6d} {row['macros']:>5d} "
                     f"{row['gates_below']:>6d} {row['duty']:>7.4f} {row['enable']:>7.4f} {row['clock_mw']:>11.4f} {row['flops_mw']:>11.4f}")
    lines.append("")
    return "\n".join(lines)


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Power, gate duty and toggle rate by unit of one power run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="power of every cell from the layout tool")
    parser.add_argument("--activity", required=True, help="net activity of the run")
    parser.add_argument("--dir", required=True, help="folder of the power run")
    parser.add_argument("--scope", default="pimc_tb/dut")
    parser.add_argument("--out", required=True, help="text table; the JSON goes beside it")
    args = parser.parse_args(argv)
    try:
        result = unit_tables(args.netlist, args.cells, args.activity, args.dir, args.run, args.scope.split("/"))
    except PowerError as error:
        print(f"FAIL {error}")
        return 1
    Path(args.out).with_suffix(".json").write_text(json.dumps(result, indent=1) + "\n")
    Path(args.out).write_text(table_text(result))
    print(f"power by unit {args.run}: {result['cell_mw']:.3f} mW in {len(result['units'])} units, "
          f"power run {result['run_cell_mw']:.3f} mW, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
