#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_groups.py    Clock arrivals by register group, across releases
# ------------------------------------------------------------------
"""Compare the clock arrival tables of several releases by register group.

Each table is written by scripts/clock_arrivals.tcl. The first table is the
base: registers that it lacks are new, and the others are release
registers, whose change against the base is counted.
"""

import argparse
import statistics
import sys
from pathlib import Path

COLUMNS = ["register", "clock", "group", "arrival_ps", "clock_net", "driver"]
MOVED_PS = 1.0


class CannotRun(Exception):
    pass


def read_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise CannotRun(f"{path}: not a clock arrival table")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise CannotRun(f"{path}:{number}: unread line")
        register, clock, group, arrival, net, driver = fields
        rows[(register, clock)] = (group, float(arrival), net, driver)
    if not any(clock == "clk_core" for _, clock in rows):
        raise CannotRun(f"{path}: no register on clk_core")
    return rows


def spread(values):
    return f"{min(values):7.1f} {statistics.mean(values):7.1f} {max(values):7.1f} {max(values) - min(values):6.1f}"


def report(names, tables):
    base = tables[0]
    out = []
    out.append("Late clock arrival at the slow corner (ps): min, mean, max and spread by group, clk_core")
    out.append("")
    header = f"{'group':<12}" + "".join(f" | {name:^37}" for name in names)
    out.append(header)
    out.append(f"{'':<12}" + "".join(f" | {'count':>5} {'min':>7} {'mean':>7} {'max':>7} {'spread':>6}" for _ in names))
    groups = ["counters", "neighbours", "ports", "rest", "new", "all"]
    for group in groups:
        line = f"{group:<12}"
        for table in tables:
            values = []
            for key, (kind, arrival, _, _) in table.items():
                if key[1] != "clk_core":
                    continue
                new = key not in base
                if group == "all" or (group == "new" and new) or (group not in ("new", "all") and kind == group):
                    values.append(arrival)
            line += f" | {len(values):5d} {spread(values)}" if values else f" | {0:5d} {'-':>30}"
        out.append(line)
    out.append("")
    out.append(f"Release registers whose arrival moved by more than {MOVED_PS} ps against {names[0]}, by clock net")
    for name, table in zip(names[1:], tables[1:]):
        moved = {}
        for key, (_, arrival, net, driver) in table.items():
            if key in base and abs(arrival - base[key][1]) > MOVED_PS:
                moved.setdefault((net, driver), []).append(arrival - base[key][1])
        count = sum(len(values) for values in moved.values())
        out.append(f"  {name}: {count} registers on {len(moved)} clock nets")
        for (net, driver), values in sorted(moved.items(), key=lambda item: -max(abs(v) for v in item[1]))[:15]:
            out.append(f"    {net:<40} {driver:<48} {len(values):5d} {min(values):+6.1f} {max(values):+6.1f}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="arrival tables, base first, named arrivals_RELEASE.tsv")
    parser.add_argument("--table", required=True, help="text table to write")
    args = parser.parse_args()
    try:
        if len(args.tables) < 2:
            raise CannotRun("at least two tables are needed")
        names = [Path(path).stem.replace("arrivals_", "") for path in args.tables]
        tables = [read_table(path) for path in args.tables]
        text = report(names, tables)
    except (OSError, ValueError, CannotRun) as error:
        print(f"clock_groups: cannot run: {error}", file=sys.stderr)
        return 1
    Path(args.table).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
