#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_flow.py    CI gate on the final stage's checks and slack
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys
from pathlib import Path

# Findings carry sign-off's check and item names, so that one row of the
# open items covers both. The flow's scenes stand for the kit's SS and FF
# corners, and its constraints for the functional mode.
DESIGN = "pimc"
MODE = "func"
CORNERS = {"slow": "SS", "fast": "FF"}
SIDES = {"max": "setup", "min": "hold"}
GATE_REPORT = "6_final_gate.rpt"
DRC_REPORT = "6_final_drc.rpt"
PENDING_PLACES = ("signoff/pending", "tb/pending")
LISTED = 1000
PATH_LIMIT = 10000

# Read messages that name an object the design lacks, drop a constraint,
# or come from a line of the constraints
UNMATCHED = re.compile(r"not found|does nothing|no valid|ignored|unknown|not allowed|not supported|\.sdc line \d+")

# check_setup warnings: text, item, whether the gate fails on it, and what
# is counted. The flow's constraints leave the reset ports without a late
# input delay, so port delays are judged by the early sign-off run of the
# shipped modes.
SETUP_WARNINGS = [
    ("unconstrained endpoint", "endpoints", True, "unconstrained endpoints"),
    ("unclocked register", "clock", True, "register clock pins without a clock"),
    ("clock gating check", "gating", False, "gates without a clock gating check"),
    ("generated clock", "generated_clocks", True, "generated clocks cut off from their master"),
    ("combinational loop", "loops", True, "combinational loops"),
    ("missing set_input_delay", "input_delay", False, "inputs without set_input_delay"),
    ("missing set_output_delay", "output_delay", False, "outputs without set_output_delay"),
    ("multiple clocks", "multiple_clocks", False, "register clock pins with several clocks"),
]

MACRO_ITEMS = {"inside": "lie outside the die or are not placed", "on_grid": "lie off the manufacturing grid",
               "overlap": "overlap another macro or a placement blockage"}


class CannotRun(Exception):
    pass


Item = collections.namedtuple("Item", "check item ok text")


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def some(names, count=3):
    names = list(names)
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


# ------------------------------------------------------------------
# Gate report
# ------------------------------------------------------------------


def read_sections(path):
    """{name: [lines]} of a gate report, which must end with its closing line."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing; run the final stage")
    sections, name = {}, None
    for line in path.read_text().splitlines():
        if line.startswith("==== "):
            name = line[5:].strip()
            if name in sections:
                raise CannotRun(f"{path}: section '{name}' appears twice")
            sections[name] = []
        elif name is None:
            raise CannotRun(f"{path}: text before the first section")
        else:
            sections[name].append(line)
    if "end" not in sections:
        raise CannotRun(f"{path} has no closing line; the final stage stopped before its end")
    return sections


def section(sections, name):
    if name not in sections:
        raise CannotRun(f"the gate report has no section '{name}'")
    return [line for line in sections[name] if line.strip()]


def count_line(lines, pattern, name):
    """The numbers of a section's closing count line, and the lines above it."""
    if not lines or not (match := re.fullmatch(pattern, lines[-1].strip())):
        raise CannotRun(f"{name}: no count line at the end of the section")
    return [int(value) for value in match.groups()], lines[:-1]


# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------


def check_read(lines):
    found = []
    for line in lines:
        match = re.match(r"\[(WARNING|ERROR) ([A-Z]+-\d+)\] (.*)", line)
        if match and (match[1] == "ERROR" or UNMATCHED.search(match[3])):
            found.append(f"{match[2]} {match[3]}")
    text = f"{plural(len(found), 'message')} of names that match nothing or dropped constraints"
    yield Item("sdc", f"read/{MODE}", not found, text + (f": {some(found, 2)}" if found else ""))


def check_setup(lines):
    counts, names, current = {}, collections.defaultdict(list), None
    for line in lines:
        if match := re.fullmatch(r"Warning: There (?:is|are) (\d+) (.+?)\.?", line.strip()):
            current = next((item for text, item, _, _ in SETUP_WARNINGS if text in match[2]), "other")
            counts[current] = counts.get(current, 0) + int(match[1])
        elif line.startswith(" ") and current:
            names[current].append(line.strip())
        else:
            raise CannotRun(f"check_setup: cannot read '{line.strip()}'")
    for _, item, binding, counted in SETUP_WARNINGS + [("", "other", True, "check_setup warnings of other kinds")]:
        count = counts.get(item, 0)
        if not count and (not binding or item == "other"):
            continue
        detail = f"{count} {counted}" + (f": {some(names[item])}" if names[item] else "")
        if binding:
            yield Item("constrained", f"{item}/{MODE}", count == 0, detail)
        else:
            yield Item("constrained", f"{item}/{MODE}", None, detail + "; left to the early sign-off run")


# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------


def check_macros(lines):
    (macros, total), faults = count_line(lines, r"macros (\d+) faults (\d+)", "macros")
    if len(faults) != total:
        raise CannotRun(f"macros: {len(faults)} faults listed for a count of {total}")
    by_item = collections.defaultdict(list)
    for line in faults:
        item, _, text = line.partition(" ")
        if item not in MACRO_ITEMS:
            raise CannotRun(f"macros: cannot read '{line}'")
        by_item[item].append(text)
    for item, text in MACRO_ITEMS.items():
        found = by_item[item]
        yield Item("macros", item, not found, f"{len(found)} of {macros} macros {text}" + (f": {some(found, 2)}" if found else ""))


def check_supply(lines):
    (pins, total), faults = count_line(lines, r"supply_pins (\d+) faults (\d+)", "supply")
    if not pins:
        raise CannotRun("supply: no supply pin was counted")
    if len(faults) != min(total, LISTED) or any(not line.startswith("pins ") for line in faults):
        raise CannotRun(f"supply: {len(faults)} faults listed for a count of {total}")
    yield Item("grid", "pins", total == 0, f"{total} of {pins} supply pins are on no net of their kind"
               + (f": {some(line[5:] for line in faults)}" if faults else ""))


def check_power_grid(lines):
    if not lines:
        raise CannotRun("power_grid: no supply net was checked")
    for line in lines:
        if not (match := re.fullmatch(r"connected (\S+) (yes|no)", line.strip())):
            raise CannotRun(f"power_grid: cannot read '{line.strip()}'")
        yield Item("grid", f"connected/{match[1]}", match[2] == "yes",
                   "all shapes connected" if match[2] == "yes" else "check_power_grid finds shapes cut off")


def check_placement(lines):
    if [line.strip() for line in lines] != ["faults 0"]:
        raise CannotRun(f"placement: cannot read '{' '.join(lines)}'")
    yield Item("placement", "legal", True, "check_placement clean")


def check_wiring(lines):
    totals = [int(value) for line in lines for value in re.findall(r"check_wiring: (\d+) faults?", line)]
    if len(totals) != 1:
        raise CannotRun("wiring: no fault count of check_wiring")
    kinds = collections.Counter(match[1] for line in lines if (match := re.match(r"(\w+) \S+ \S+ \(", line)))
    text = ", ".join(f"{count} {kind}" for kind, count in kinds.most_common())
    yield Item("routing", "opens", totals[0] == 0, f"check_wiring: {plural(totals[0], 'fault')}" + (f" ({text})" if text else ""))


def check_unrouted(lines):
    (nets, total), listed = count_line(lines, r"signal_nets (\d+) unrouted (\d+)", "unrouted")
    if not nets:
        raise CannotRun("unrouted: no signal net was counted")
    if len(listed) != min(total, LISTED) or any(not line.startswith("net ") for line in listed):
        raise CannotRun(f"unrouted: {len(listed)} nets listed for a count of {total}")
    yield Item("routing", "opens", total == 0, f"{total} of {nets} signal nets have no wire"
               + (f": {some(line[4:] for line in listed)}" if listed else ""))


def check_drc(lines, report):
    totals = [int(value) for line in lines for value in re.findall(r"Number of violations = (\d+)", line)]
    if not totals:
        raise CannotRun("drc: the router's check gave no violation count")
    if not report.is_file():
        raise CannotRun(f"{report} is missing")
    markers, rule = [], None
    for line in report.read_text().splitlines():
        if match := re.match(r"violation type: (.+)", line.strip()):
            rule = match[1].strip()
        elif (match := re.search(r"bbox = .* on Layer (\S+)", line)) and rule:
            markers.append((rule, match[1]))
            rule = None
    if len(markers) != totals[-1]:
        raise CannotRun(f"drc: {len(markers)} markers in {report.name} for a count of {totals[-1]}")
    for (rule, layer), count in sorted(collections.Counter(markers).items()):
        yield Item("routing", f"rules/{rule}/{layer}", False, f"{plural(count, 'marker')} in {report}")
    if not markers:
        yield Item("routing", "rules", True, "0 router violations")


# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------


def read_paths(lines, name):
    """(group, endpoint, cell, slack, violated) of each endpoint row."""
    rows, group = [], None
    for line in lines:
        text = line.strip()
        if match := re.fullmatch(r"(?:max_delay/setup|min_delay/hold) group (.+)", text):
            group = match[1]
        elif match := re.fullmatch(r"(\S+) \((.*?)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", text):
            if group is None:
                raise CannotRun(f"{name}: an endpoint before its path group")
            rows.append((group, match[1], match[2], float(match[5]), match[6] == "VIOLATED"))
        elif not (text == "No paths found." or text.startswith(("Required", "Endpoint", "Delay", "---"))):
            raise CannotRun(f"{name}: cannot read '{text}'")
    return rows


def slack_kind(group, cell, side):
    if group == "asynchronous":
        return "recovery" if side == "max" else "removal"
    if group == "gated clock":
        return "gating_" + SIDES[side]
    return ("output_" if cell == "output" else "") + SIDES[side]


def check_slack(sections, scene, side):
    corner = CORNERS[scene]
    worst_rows = read_paths(section(sections, f"slack {scene} {side}"), f"slack {scene} {side}")
    if not worst_rows:
        raise CannotRun(f"slack {scene} {side}: no path is timed")
    failing = [row for row in read_paths(section(sections, f"violators {scene} {side}"), f"violators {scene} {side}") if row[4]]
    worst = min(worst_rows, key=lambda row: row[3])
    if worst[4] and not failing:
        raise CannotRun(f"violators {scene} {side}: no failing endpoint listed, but the worst slack is {worst[3]:.2f} ps")
    kinds = collections.defaultdict(list)
    for group, endpoint, cell, slack, _ in failing:
        kinds[slack_kind(group, cell, side)].append((slack, endpoint))
    groups = collections.Counter(row[0] for row in failing)
    many = "at least " if groups and max(groups.values()) >= PATH_LIMIT else ""
    for kind, ends in sorted(kinds.items()):
        slack, endpoint = min(ends)
        yield Item("slack", f"{kind}/{MODE}/{corner}", False,
                   f"{many}{plural(len(ends), 'endpoint')} fail, worst {slack:.2f} ps at {endpoint}")
    if not kinds:
        yield Item("slack", f"{SIDES[side]}/{MODE}/{corner}", True, f"worst {worst[3]:.2f} ps at {worst[1]}")


# ------------------------------------------------------------------
# Open items
# ------------------------------------------------------------------


Row = collections.namedtuple("Row", "key check item reason")


def matches(pattern, name):
    """Only * is special, since item names hold brackets."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def pending_rows(path, design=DESIGN):
    """This design's rows. Keys without a colon are the project's own."""
    if path is None or not path.is_file():
        return []
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, reason = (line.split(None, 1) + [""])[:2]
        reason = reason.strip(" \t\r|#")
        if ":" not in key:
            continue
        name, check, item = (key.split(":", 2) + ["", ""])[:3]
        if name.startswith("early/") or not matches(name, design) or not check or check == "*":
            continue
        if len(reason.split()) < 3:
            raise CannotRun(f"{path}:{number}: {key} needs its reason, in three words or more")
        rows.append(Row(key, check, item or "*", reason))
    return rows


def find_pending(root):
    found = [root / place for place in PENDING_PLACES if (root / place).is_file()]
    if len(found) > 1:
        raise CannotRun("there are two lists of open items, signoff/pending and tb/pending; keep one")
    return found[0] if found else None


# ------------------------------------------------------------------
# Gate
# ------------------------------------------------------------------


def judge(reports, pending, design=DESIGN):
    """Printed lines and the exit code: 0 passed or open, 1 failed, 2 not judged."""
    lines, errors = [], []
    try:
        rows = pending_rows(pending, design)
    except CannotRun as error:
        rows, errors = [], [str(error)]
    try:
        sections = read_sections(reports / GATE_REPORT)
    except CannotRun as error:
        sections, errors = {}, errors + [str(error)]

    steps = [
        ("read", lambda: check_read(section(sections, "read"))),
        ("check_setup", lambda: check_setup(section(sections, "check_setup"))),
        ("placement", lambda: check_placement(section(sections, "placement"))),
        ("macros", lambda: check_macros(section(sections, "macros"))),
        ("supply", lambda: check_supply(section(sections, "supply"))),
        ("power_grid", lambda: check_power_grid(section(sections, "power_grid"))),
        ("wiring", lambda: check_wiring(section(sections, "wiring"))),
        ("unrouted", lambda: check_unrouted(section(sections, "unrouted"))),
        ("drc", lambda: check_drc(section(sections, "drc"), reports / DRC_REPORT)),
    ]
    steps += [(f"slack {scene} {side}", lambda scene=scene, side=side: check_slack(sections, scene, side))
              for scene in CORNERS for side in SIDES]

    failed = opened = 0
    for name, step in steps if sections else []:
        try:
            items = list(step())
        except CannotRun as error:
            errors.append(str(error))
            continue
        for item in items:
            key = f"{design}:{item.check}:{item.item}"
            if item.ok is None:
                lines.append(f"note   {key:40s} {item.text}")
            elif item.ok:
                lines.append(f"PASS   {key:40s} {item.text}")
            elif row := next((row for row in rows if row.check == item.check and matches(row.item, item.item)), None):
                opened += 1
                lines.append(f"OPEN   {key:40s} {item.text} (pending {row.key}: {row.reason})")
            else:
                failed += 1
                lines.append(f"FAIL   {key:40s} {item.text}")

    lines += [f"ERROR  {error}" for error in errors]
    if errors:
        lines.append("FLOW GATE ERROR: a report or section is missing or unreadable")
        return lines, 2
    if failed:
        lines.append(f"FLOW GATE FAIL: {plural(failed, 'item')} failed and not pending")
        return lines, 1
    lines.append(f"FLOW GATE {'OPEN' if opened else 'PASS'}" + (f": {plural(opened, 'item')} pending" if opened else ""))
    return lines, 0


def main():
    parser = argparse.ArgumentParser(description="Gate on the final stage's checks, exit 0 pass or open, 1 fail, 2 not judged")
    parser.add_argument("--reports", type=Path, default=Path("build/pnr/reports"), help="the final stage's report folder")
    parser.add_argument("--pending", type=Path, help="list of open items (default: signoff/pending or tb/pending)")
    parser.add_argument("--design", default=DESIGN, help="the sign-off configuration's name, which the rows' keys name")
    args = parser.parse_args()

    try:
        pending = args.pending or find_pending(Path.cwd())
    except CannotRun as error:
        print(f"ERROR  {error}\nFLOW GATE ERROR: a report or section is missing or unreadable")
        return 2
    print(f"flow gate: {args.reports / GATE_REPORT}, open items from {pending or 'no list'}")
    lines, code = judge(args.reports, pending, args.design)
    print("\n".join(lines))
    return code


if __name__ == "__main__":
    sys.exit(main())
