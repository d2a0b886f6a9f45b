#!/usr/bin/env python3
# ===========================================================================
# power.py    Activity windows, pin activity and power figures
# ===========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

RUNS = ("workload", "partial", "idle")

# Bits of a stim.mem line
STROBE_BIT = 70
TX_VALID_BIT = 69
RX_VALID_BIT = 34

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


def first_strobe(stim, run):
    for cycle, line in enumerate(stim):
        if line >> STROBE_BIT & 1:
            return cycle
    raise PowerError(f"case {run}: no slot strobe in stim.mem")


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

    The workload uses the bench's own throughput window. Partial and idle
    start as long after their setup strobe as the workload's window starts
    after its first strobe, and end with the last valid input sample, or with
    the stimulus where none is valid. Cycle times come from the workload's
    FIGURE lines in the timing reference run, which fix the first cycle's
    time and the simulated period.
    """
    workload_meta, workload_stim = read_case(cases, "workload")
    settle = workload_meta[1] - first_strobe(workload_stim, "workload")
    figures = read_figures(reference)
    try:
        start_ns = figures["window_start_ns"]
        end_ns = figures["window_end_ns"]
    except KeyError as error:
        raise PowerError(f"timing reference {reference}: no FIGURE {error.args[0]}")
    period_ns = (end_ns - start_ns) / (workload_meta[2] - workload_meta[1])

    meta, stim = read_case(cases, run)
    if run == "workload":
        first, last = meta[1], meta[2]
    else:
        first = first_strobe(stim, run) + settle
        valid = [cycle for cycle, line in enumerate(stim)
                 if cycle >= first and (line >> TX_VALID_BIT & 1 or line >> RX_VALID_BIT & 1)]
        last = valid[-1] if valid else len(stim) - 1
    if last <= first:
        raise PowerError(f"case {run}: window {first} to {last} is empty")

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
            "unknown_share": round(unknown_share, 6), "window": expected}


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
    return {"cell_mw": 1000 * cells, "macro_mw": 1000 * macros,
            "unannotated": unannotated, "pins": pins}


def summary(folder, out):
    figures = {run: read_power(folder, run) for run in RUNS}
    failed = []
    for run in RUNS:
        figure = figures[run]
        print(f"power {run:9s} cells {figure['cell_mw']:8.3f} mW  macros {figure['macro_mw']:7.3f} mW  "
              f"unannotated pins {100 * figure['unannotated']:5.2f}%")
        if figure["unannotated"] > ANNOTATION_LIMIT:
            failed.append(f"{run}: {100 * figure['unannotated']:.2f}% of pins without activity")
    full = figures["workload"]["cell_mw"]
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
    Path(out).write_text(json.dumps({"runs": figures, "ratios": ratios, "failed": failed}, indent=1) + "\n")
    return failed


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Power figures of the workload, partial and idle runs")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window", help="window of one run")
    command.add_argument("--run", required=True, choices=RUNS)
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

    args = parser.parse_args(argv)
    try:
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
            failed = summary(args.dir, args.out)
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
