#!/usr/bin/env python3
# ===========================================================================
# power.py    Activity windows, pin activity and power figures
# ===========================================================================

import argparse
import collections
import json
import re
import sys
from pathlib import Path

# The full-load run comes first; a run with another name can take its place.
FULL = "workload"
RUNS = (FULL, "partial", "idle")


def set_full(run):
    global FULL, RUNS
    FULL = run
    RUNS = (run, "partial", "idle")

# Share of an activity file's net time that may be unknown (X)
UNKNOWN_LIMIT = 0.05


class PowerError(Exception):
    pass


# ------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------

def read_case(cases, run):
    folder = Path(cases) / run
    try:
        meta = [int(word, 16) for word in (folder / "meta.mem").read_text().split()]
        stim = [int(word, 16) for word in (folder / "stim.mem").read_text().split()]
    except (OSError, ValueError) as error:
        raise PowerError(f"case {run}: {error}")
    if len(meta) < 3 or meta[0] != len(stim):
        raise PowerError(f"case {run}: meta.mem gives {meta[:1]} cycles, stim.mem has {len(stim)} lines")
    return meta, stim


def read_figures(log):
    figures = {}
    try:
        text = Path(log).read_text()
    except OSError as error:
        raise PowerError(f"timing reference: {error}")
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M):
        figures[name] = float(value)
    if "BENCH PASS" not in text:
        raise PowerError(f"timing reference {log}: the run did not pass")
    return figures


def window(cases, run, reference):
    """Window of one run in core cycles and in picoseconds.

    Each run's window is the one that its meta.mem gives the bench for the
    throughput figure. Cycle times come from the workload's FIGURE lines in
    the timing reference run, which fix the time of its first window cycle
    and the simulated period.
    """
    workload_meta, _ = read_case(cases, FULL)
    figures = read_figures(reference)
    try:
        start_ns = figures["window_start_ns"]
        end_ns = figures["window_end_ns"]
    except KeyError as error:
        raise PowerError(f"timing reference {reference}: no FIGURE {error.args[0]}")
    period_ns = (end_ns - start_ns) / (workload_meta[2] - workload_meta[1])

    meta, _ = read_case(cases, run)
    first, last = meta[1], meta[2]
    if first == 0 or last <= first:
        raise PowerError(f"case {run}: meta.mem gives no window ({first} to {last})")

    def at(cycle):
        return round(1000 * (start_ns + (cycle - workload_meta[1]) * period_ns))

    return {"run": run, "first_cycle": first, "last_cycle": last,
            "from_ps": at(first), "to_ps": at(last), "period_ps": round(1000 * period_ns, 3)}


# ------------------------------------------------------------------
# Activity files
# ------------------------------------------------------------------

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def parse_groups(tokens):
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise ValueError("unbalanced parentheses")
    return stack[0][0]


def serialize(group):
    return "(" + " ".join(serialize(item) if isinstance(item, list) else item for item in group) + ")"


def parse_saif(path, scope):
    """Duration, the nets of the design scope and the text of its sub-instances"""
    try:
        root = parse_groups(TOKEN.findall(Path(path).read_text()))
    except (OSError, ValueError) as error:
        raise PowerError(f"activity {path}: {error}")
    if not root or root[0] != "SAIFILE":
        raise PowerError(f"activity {path}: not a SAIF file")
    header = {group[0]: group[1:] for group in root[1:] if isinstance(group, list) and group}
    if header.get("TIMESCALE") not in (["1", "ps"], ["1ps"]) or "DURATION" not in header:
        raise PowerError(f"activity {path}: needs a DURATION and a TIMESCALE of 1 ps")

    node = root
    for level in scope:
        found = [group for group in node[1:] if isinstance(group, list) and len(group) > 1
                 and group[0] == "INSTANCE" and unescape(group[1]) == level]
        if not found:
            raise PowerError(f"activity {path}: no scope {'/'.join(scope)}")
        node = found[0]

    nets = {}
    blocks = []
    for group in node[2:]:
        if not isinstance(group, list) or not group:
            continue
        if group[0] in ("NET", "PORT"):
            for entry in group[1:]:
                nets[unescape(entry[0])] = {item[0]: int(item[1]) for item in entry[1:]}
        elif group[0] == "INSTANCE":
            blocks.append(serialize(group))
    if not nets:
        raise PowerError(f"activity {path}: no nets under {'/'.join(scope)}")
    return int(header["DURATION"][0]), nets, blocks


def parse_netlist(path):
    """Cell instances with their pin to net connections; macros are left out"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PowerError(f"netlist {path}: {error}")
    cells = []
    ports = []
    for match in re.finditer(r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);", text, re.M):
        _, high, low, name = match.groups()
        if high is None:
            ports.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
    instance = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if "{" in body:
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", body))
        cells.append((name.lstrip("\\"), master, {pin: net.strip().lstrip("\\") for pin, net in pins.items()}))
    if not cells:
        raise PowerError(f"netlist {path}: no cells")
    return ports, cells


def pin_activity(netlist, activity, window_file, log, status, out, scope):
    """Pin activity of every cell from a net activity file, after checking the run"""
    try:
        expected = json.loads(Path(window_file).read_text())
    except (OSError, ValueError) as error:
        raise PowerError(f"window {window_file}: {error}")
    run = expected["run"]

    check_run(log, status, expected)
    duration, nets, blocks = parse_saif(activity, scope)
    length = expected["to_ps"] - expected["from_ps"]
    if duration != length:
        raise PowerError(f"activity {activity}: lasts {duration} ps, "
                         f"the {run} window {length} ps; a file of another run or window")

    ports, cells = parse_netlist(netlist)
    missing = [net for _, _, pins in cells for net in pins.values() if net not in nets]
    unknown = sum(values.get("TX", 0) for values in nets.values())
    unknown_share = unknown / (len(nets) * length) if nets else 1.0
    if unknown_share > UNKNOWN_LIMIT:
        raise PowerError(f"activity {activity}: {100 * unknown_share:.1f}% of the net time is unknown")

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {length})"]
    for level in scope:
        lines.append(f"(INSTANCE {escape(level)}")

    def entry(name, values):
        fields = " ".join(f"({key} {values.get(key, 0)})" for key in ("T0", "T1", "TX", "TC"))
        return f"({escape(name)} {fields})"

    lines.append("(NET")
    lines += [entry(port, nets[port]) for port in ports if port in nets]
    lines.append(")")
    for name, _, pins in cells:
        known = [(pin, nets[net]) for pin, net in pins.items() if net in nets]
        if not known:
            continue
        lines.append(f"(INSTANCE {escape(name)}")
        lines.append("(NET")
        lines += [entry(pin, values) for pin, values in known]
        lines.append(")")
        lines.append(")")
    lines += blocks
    lines += [")"] * len(scope)
    lines.append(")")
    Path(out).write_text("\n".join(lines) + "\n")

    pins = sum(len(pins) for _, _, pins in cells)
    return {"run": run, "cells": len(cells), "cell_pins": pins, "pins_without_activity": len(missing),
            "unknown_share": round(unknown_share, 6), "window": expected,
            "activity": activity_tables(cells, nets, length)}


# ------------------------------------------------------------------
# Activity by clock domain, unit and clock gate
# ------------------------------------------------------------------

CLOCKS = {"clk_core": "core", "clk_fabric": "fabric"}
OUTPUTS = ("Y", "QN", "Q", "SN", "CON", "GCLK")


def is_gate(master):
    return master.startswith("ICG")


def is_register(master, pins):
    return "CLK" in pins and not is_gate(master)


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def clock_sources(cells, drivers):
    """Clock port behind the clock pin of every register and gate, and the clock nets"""
    found = {}

    def source(net):
        trail = []
        while net not in CLOCKS and net not in found:
            trail.append(net)
            driver = drivers.get(net)
            if driver is None:
                found[net] = None
                break
            _, master, pins = driver
            follow = "CLK" if is_gate(master) else "A"
            if follow not in pins or len(trail) > 200:
                found[net] = None
                break
            net = pins[follow]
        result = CLOCKS.get(net, found.get(net))
        for step in trail:
            found[step] = result
        return result

    sources = {name: source(pins["CLK"]) for name, master, pins in cells if "CLK" in pins}
    clock_nets = {net for net, domain in found.items() if domain is not None}
    return sources, clock_nets


def assign_units(cells, drivers, clock_nets):
    """Unit of every cell: its own name's, else that of the registers or gates it feeds

    Synthesis names only the registers and the instantiated cells, so each
    other cell takes the unit of the nearest register or gate enable in its
    fan-out. Cells that drive clock nets form the clock tree.
    """
    units = {}
    queue = collections.deque()
    for name, master, pins in cells:
        if any(pins.get(pin) in clock_nets for pin in OUTPUTS):
            units[name] = "clock tree"
        elif "." in name:
            units[name] = unit_of(name)
            if "CLK" in pins:
                for pin, net in pins.items():
                    if pin not in OUTPUTS and pin != "CLK":
                        queue.append((net, units[name]))
    while queue:
        net, unit = queue.popleft()
        driver = drivers.get(net)
        if driver is None or net in clock_nets:
            continue
        name, _, pins = driver
        if name in units:
            continue
        units[name] = unit
        for pin, source in pins.items():
            if pin not in OUTPUTS:
                queue.append((source, unit))
    return {name: units.get(name, "other") for name, _, _ in cells}


def activity_tables(cells, nets, duration):
    """Toggle rates by clock domain and unit, clock-gate enable duty"""
    cycles = {domain: nets.get(port, {}).get("TC", 0) / 2 for port, domain in CLOCKS.items()}
    if cycles["core"] <= 0:
        raise PowerError("activity: clk_core does not toggle in the window")
    drivers = {}
    for cell in cells:
        for pin in OUTPUTS:
            if pin in cell[2]:
                drivers[cell[2][pin]] = cell
    sources, clock_nets = clock_sources(cells, drivers)
    owners = assign_units(cells, drivers, clock_nets)

    domains = {domain: {"registers": 0, "output_toggles": 0, "clock_pulses": 0} for domain in CLOCKS.values()}
    units = {}
    gates = {}
    for name, master, pins in cells:
        unit = units.setdefault(owners[name], {"cells": 0, "nets": 0, "toggles": 0, "gates": []})
        unit["cells"] += 1
        for pin in OUTPUTS:
            if pin in pins and pins[pin] in nets:
                unit["nets"] += 1
                unit["toggles"] += nets[pins[pin]].get("TC", 0)
        if is_gate(master):
            gate_unit = units.setdefault(unit_of(name), {"cells": 0, "nets": 0, "toggles": 0, "gates": []})
            gates[name] = round(nets.get(pins.get("ENA"), {}).get("T1", 0) / duration, 4)
            gate_unit["gates"].append(gates[name])
        elif is_register(master, pins) and sources.get(name):
            record = domains[sources[name]]
            record["registers"] += 1
            record["clock_pulses"] += nets.get(pins["CLK"], {}).get("TC", 0) / 2
            for pin in ("QN", "Q"):
                if pin in pins:
                    record["output_toggles"] += nets.get(pins[pin], {}).get("TC", 0)

    domain_table = {}
    for domain, record in domains.items():
        count = cycles[domain] * record["registers"]
        domain_table[domain] = {
            "cycles": round(cycles[domain]), "registers": record["registers"],
            "toggle_rate": round(record["output_toggles"] / count, 5) if count else 0.0,
            "clock_duty": round(record["clock_pulses"] / count, 4) if count else 0.0}
    unit_table = {}
    for unit, record in sorted(units.items()):
        count = cycles["core"] * record["nets"]
        duty = record["gates"]
        unit_table[unit] = {
            "cells": record["cells"], "nets": record["nets"],
            "toggle_rate": round(record["toggles"] / count, 5) if count else 0.0,
            "gates": len(duty),
            "gate_duty_mean": round(sum(duty) / len(duty), 4) if duty else None,
            "gate_duty_max": max(duty) if duty else None}
    return {"domains": domain_table, "units": unit_table, "gates": gates}


def check_run(log, status, expected):
    """The run must have ended at the end of its window, with no error from the bench"""
    try:
        text = Path(log).read_text()
        state = Path(status).read_text().split()
    except OSError as error:
        raise PowerError(f"run {expected['run']}: {error}")
    errors = [line for line in text.splitlines()
              if line.startswith(("ERROR", "BENCH FAIL")) or "error:" in line.lower()]
    if errors:
        raise PowerError(f"run {expected['run']}: {errors[0]}")
    # The status file's last line holds how the run ended and when.
    if len(state) < 2 or state[-2] != "timeout":
        raise PowerError(f"run {expected['run']}: ended by {' '.join(state[-2:]) or 'nothing'}, "
                         "not at the end of its window")
    if abs(int(state[-1]) - expected["to_ps"]) > 10:
        raise PowerError(f"run {expected['run']}: ended at {state[-1]} ps, "
                         f"its window at {expected['to_ps']} ps")


# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

TARGETS = {"idle": 0.15, "partial": 0.55}
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
ANNOTATION_LIMIT = 0.05

# Share of driven nets without extracted parasitics. Nets with no load, such
# as unused SRAM read bits, have none.
PARASITIC_LIMIT = 0.01

# Full load needs the solver running over the whole window.
SOLVER_GATE = "u_solver.u_unit_gate.u_icg"
SOLVER_DUTY = 0.99


def read_power(folder, run):
    path = Path(folder) / f"{run}.power.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise PowerError(f"power {run}: {error}")
    try:
        groups = report["power"]
        cells = sum(groups[group]["total"] for group in CELL_GROUPS)
        macros = groups["Macro"]["total"]
        pads = groups["Pad"]["total"]
        total = groups["Total"]["total"]
        pins = report["annotation"]["pins"]
        annotated = report["annotation"]["annotated"]
    except (KeyError, TypeError) as error:
        raise PowerError(f"power {run}: {path} lacks {error}")
    # A group that is neither a standard cell nor a macro one would be lost.
    if abs(cells + macros + pads - total) > 0.01 * total:
        raise PowerError(f"power {run}: the groups {', '.join(groups)} do not add up to the total")
    if report.get("run") != run:
        raise PowerError(f"power {run}: {path} was made from the {report.get('run')} run")
    unannotated = 1 - annotated / pins if pins else 1.0
    return {"cell_mw": 1000 * cells, "macro_mw": 1000 * macros, "total_mw": 1000 * total,
            "unannotated": unannotated, "pins": pins, "database": report.get("database"),
            "parasitics": report.get("parasitics")}


def parasitics_fault(run, figure):
    """Why a run's parasitics are not those extracted from the routed layout, or None"""
    parasitics = figure["parasitics"]
    if not isinstance(parasitics, dict) or parasitics.get("source") != "extracted":
        return f"{run}: parasitics not extracted ({parasitics!r})"
    try:
        signal, routed = parasitics["signal_nets"], parasitics["routed_nets"]
        driven, extracted = parasitics["driven_nets"], parasitics["extracted_nets"]
    except KeyError as error:
        return f"{run}: parasitics record lacks {error}"
    if signal <= 0 or routed < signal:
        return f"{run}: {routed} of {signal} signal nets routed in {figure['database']}"
    if driven <= 0 or extracted < (1 - PARASITIC_LIMIT) * driven:
        return f"{run}: extracted parasitics on {extracted} of {driven} driven nets"
    return None


def read_activity(folder, run):
    path = Path(folder) / f"{run}.pins.json"
    try:
        record = json.loads(path.read_text())
        return record["window"], record["activity"]
    except (OSError, ValueError, KeyError) as error:
        raise PowerError(f"activity {run}: {path}: {error}")


def summary(folder, out, table=None):
    figures = {run: read_power(folder, run) for run in RUNS}
    activity = {run: read_activity(folder, run) for run in RUNS}
    failed = []
    for run in RUNS:
        figure = figures[run]
        print(f"power {run:9s} cells {figure['cell_mw']:8.3f} mW  macros {figure['macro_mw']:7.3f} mW  "
              f"unannotated pins {100 * figure['unannotated']:5.2f}%")
        if figure["unannotated"] > ANNOTATION_LIMIT:
            failed.append(f"{run}: {100 * figure['unannotated']:.2f}% of pins without activity")
        fault = parasitics_fault(run, figure)
        if fault:
            failed.append(fault)
    duty = activity[FULL][1]["gates"].get(SOLVER_GATE)
    if duty is None or duty < SOLVER_DUTY:
        failed.append(f"{FULL}: solver gate enabled in {duty} of the window, not running throughout")
    full = figures[FULL]["cell_mw"]
    if full <= 0:
        raise PowerError("full load shows no standard-cell power")
    ratios = {}
    for run, target in TARGETS.items():
        ratio = figures[run]["cell_mw"] / full
        ratios[run] = ratio
        verdict = "met" if ratio <= target else "MISSED"
        print(f"ratio {run}/full {100 * ratio:6.2f}%  target {100 * target:.0f}%  {verdict}")
        if ratio > target:
            failed.append(f"{run}/full {100 * ratio:.2f}% over {100 * target:.0f}%")
    result = {"runs": figures, "ratios": ratios, "failed": failed,
              "windows": {run: activity[run][0] for run in RUNS},
              "activity": {run: activity[run][1] for run in RUNS}}
    Path(out).write_text(json.dumps(result, indent=1) + "\n")
    if table:
        Path(table).write_text(table_text(result))
    return failed


def table_text(result):
    runs, windows, activity = result["runs"], result["windows"], result["activity"]
    lines = ["Power at the typical corner, from the activity of the final netlist", ""]
    lines.append(f"{'Run':10s} {'Cycles':>13s} {'Window (ns)':>17s} {'Cells (mW)':>11s} "
                 f"{'SRAM (mW)':>10s} {'Of full':>8s} {'Annotated':>10s}")
    for run in RUNS:
        window, figure = windows[run], runs[run]
        share = result["ratios"].get(run, 1.0)
        cycles = f"{window['first_cycle']}-{window['last_cycle']}"
        span = f"{window['from_ps'] / 1000:.1f}-{window['to_ps'] / 1000:.1f}"
        lines.append(f"{run:10s} {cycles:>13s} {span:>17s} {figure['cell_mw']:>11.3f} "
                     f"{figure['macro_mw']:>10.3f} {100 * share:>7.2f}% "
                     f"{100 * (1 - figure['unannotated']):>9.2f}%")
    lines += ["", "Registers by clock domain: output toggles per register and cycle, share of",
              "cycles in which the register's clock pin pulses", ""]
    lines.append(f"{'Domain':10s} {'Run':10s} {'Cycles':>8s} {'Registers':>10s} {'Toggle rate':>12s} "
                 f"{'Clock duty':>11s}")
    for domain in CLOCKS.values():
        for run in RUNS:
            record = activity[run]["domains"][domain]
            lines.append(f"{domain:10s} {run:10s} {record['cycles']:>8d} {record['registers']:>10d} "
                         f"{record['toggle_rate']:>12.4f} {record['clock_duty']:>11.4f}")
    lines += ["", "Units: output toggles per net and core cycle, and the mean share of the",
              "window in which the unit's clock gates are enabled", ""]
    header = f"{'Unit':12s} {'Cells':>6s}"
    header += "".join(f" {'Toggles ' + run[:4]:>13s}" for run in RUNS)
    header += "".join(f" {'Gates ' + run[:4]:>11s}" for run in RUNS)
    lines.append(header)
    for unit, record in activity[FULL]["units"].items():
        line = f"{unit:12s} {record['cells']:>6d}"
        for run in RUNS:
            line += f" {activity[run]['units'].get(unit, {}).get('toggle_rate', 0.0):>13.4f}"
        for run in RUNS:
            duty = activity[run]["units"].get(unit, {}).get("gate_duty_mean")
            line += f" {'-' if duty is None else format(duty, '.4f'):>11s}"
        lines.append(line)
    lines.append("")
    return "\n".join(lines)


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Power figures of the workload, partial and idle runs")
    parser.add_argument("--full", default="workload", help="case of the full-load run")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window", help="window of one run")
    command.add_argument("--run", required=True)
    command.add_argument("--cases", default="tests/cases")
    command.add_argument("--reference", required=True, help="log of the timing reference run")
    command.add_argument("--out", required=True)

    command = commands.add_parser("pins", help="pin activity from a net activity file")
    command.add_argument("--netlist", required=True)
    command.add_argument("--activity", required=True)
    command.add_argument("--window", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--status", required=True)
    command.add_argument("--scope", default="pimc_tb/dut")
    command.add_argument("--out", required=True)

    command = commands.add_parser("summary", help="figures and targets of the three runs")
    command.add_argument("--dir", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--table", help="text table of the figures and the activity")

    args = parser.parse_args(argv)
    set_full(args.full)
    try:
        if args.command == "window" and args.run not in RUNS:
            raise PowerError(f"run {args.run} is none of {', '.join(RUNS)}")
        if args.command == "window":
            result = window(args.cases, args.run, args.reference)
            Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
            print(f"window {args.run}: cycles {result['first_cycle']} to {result['last_cycle']}, "
                  f"{result['from_ps']} to {result['to_ps']} ps")
        elif args.command == "pins":
            result = pin_activity(args.netlist, args.activity, args.window, args.log, args.status,
                                  args.out, args.scope.split("/"))
            Path(args.out).with_suffix(".json").write_text(json.dumps(result, indent=1) + "\n")
            print(f"activity {result['run']}: {result['cells']} cells, {result['pins_without_activity']} "
                  f"pins on nets without activity, {100 * result['unknown_share']:.2f}% unknown")
        else:
            failed = summary(args.dir, args.out, args.table)
            if failed:
                for line in failed:
                    print(f"FAIL {line}")
                return 1
            print("power targets met")
    except PowerError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
