#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_stats.py    Cell, clock gating and threshold voltage counts
# ------------------------------------------------------------------

import argparse
import collections
import fnmatch
import gzip
import json
import re
import sys

PHYSICAL_ONLY = ["FILLER*", "FILL*", "DECAP*", "TAPCELL*"]
FLAVOUR = re.compile(r"_(SL|L|R|SRAM)$")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


class StatsError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r'\b(direction|function|clocked_on|clock_gating_integrated_cell|clock_gate_out_pin|clock)\s*:\s*"?([^";\n]*)"?\s*;'
    r'|\b(cell|pin|ff|latch|memory|bus|bundle)\s*\(\s*"?([^")]*)"?\s*\)'
    r'|\barea\s*:\s*([\d.eE+-]+)'
    r'|"[^"]*"'
    r'|[{}]'
)


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.flop = False
        self.latch = False
        self.macro = False
        self.icg = False
        self.area = None
        self.clocked_on = ""
        self.pins = {}

    def pins_with(self, key, value):
        return [name for name, pin in self.pins.items() if pin.get(key) == value]

    def buffer_input(self):
        # Single input, single output whose function is that input or its complement
        inputs = self.pins_with("direction", "input")
        outputs = self.pins_with("direction", "output")
        if self.flop or self.latch or self.icg or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.pins[outputs[0]].get("function", ""))
        if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
            return inputs[0], outputs[0]
        return None

    def clock_pins(self):
        named = re.findall(r"[A-Za-z_]\w*", self.clocked_on)
        return [pin for pin in named if pin in self.pins] or self.pins_with("clock", "true")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise StatsError(f"cannot read Liberty {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

        stack = []
        pending = None
        found = 0
        for match in LIBERTY_TOKEN.finditer(text):
            token = match.group(0)
            if token == "{":
                stack.append(pending)
                pending = None
                continue
            if token == "}":
                if stack:
                    stack.pop()
                continue
            if token.startswith('"'):
                continue

            cell = next((entry[1] for entry in reversed(stack) if entry and entry[0] == "cell"), None)
            if match.group(5):
                # Some of the kit's files give the area without a semicolon.
                if cell is not None and stack and stack[-1] and stack[-1][0] == "cell":
                    cell.area = float(match.group(5))
                continue
            if match.group(3):
                kind, name = match.group(3), match.group(4).strip()
                pending = (kind, name)
                if kind == "cell":
                    pending = ("cell", LibertyCell(name))
                    cells[name] = pending[1]
                    found += 1
                elif cell is None:
                    continue
                elif kind == "ff":
                    cell.flop = True
                elif kind == "latch":
                    cell.latch = True
                elif kind == "memory":
                    cell.macro = True
                elif kind == "pin" and stack and stack[-1] and stack[-1][0] == "cell":
                    cell.pins.setdefault(name, {})
                    pending = ("pin", name)
                continue

            if cell is None:
                continue
            attribute, value = match.group(1), match.group(2).strip()
            top = stack[-1] if stack else None
            if attribute == "clock_gating_integrated_cell":
                cell.icg = True
            elif attribute == "clocked_on" and top and top[0] == "ff":
                cell.clocked_on = value
            elif top and top[0] == "pin" and len(stack) >= 2 and stack[-2] and stack[-2][0] == "cell":
                cell.pins[top[1]][attribute] = value
        if found == 0:
            raise StatsError(f"no cells in Liberty {path}")
    return cells


# ------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)"
    r"|\\\S+"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|\S",
    re.S,
)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


def net_name(tokens):
    return "".join(token[1:] if token.startswith("\\") else token for token in tokens)


class Netlist:
    def __init__(self):
        self.modules = {}
        self.top = None

    def module(self, name):
        return self.modules[name]


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.instances = []
        self.aliases = []


def read_netlist(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise StatsError(f"cannot read netlist {path}: {error}")
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("//", "/*", "(*"))]

    netlist = Netlist()
    position = 0
    module = None

    def until(stop):
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position] != stop:
            position += 1
        if position >= len(tokens):
            raise StatsError(f"{path}: '{stop}' missing after '{' '.join(tokens[start:start + 8])}'")
        position += 1
        return tokens[start:position - 1]

    def balanced(opening, closing):
        # Tokens inside a bracket pair that starts at the current position
        nonlocal position
        depth = 0
        start = position
        while position < len(tokens):
            if tokens[position] == opening:
                depth += 1
            elif tokens[position] == closing:
                depth -= 1
                if depth == 0:
                    position += 1
                    return tokens[start + 1:position - 1]
            position += 1
        raise StatsError(f"{path}: unbalanced '{opening}' after '{' '.join(tokens[start:start + 8])}'")

    while position < len(tokens):
        token = tokens[position]
        if module is None:
            if token in ("module", "macromodule"):
                position += 1
                module = Module(net_name([tokens[position]]))
                netlist.modules[module.name] = module
                until(";")
            else:
                position += 1
            continue

        if token == "endmodule":
            module = None
            position += 1
        elif token in DECLARATIONS:
            statement = until(";")
            if token == "input":
                names = [item for item in statement[1:] if item not in (",",) and not re.match(r"^[\[\]:\d]+$", item)]
                names = [net_name([item]) for item in names if item not in ("wire", "logic", "signed")]
                module.inputs.update(names)
        elif token == "assign":
            position += 1
            statement = until(";")
            if "=" in statement:
                split = statement.index("=")
                module.aliases.append((net_name(statement[:split]), net_name(statement[split + 1:])))
        elif token in ("parameter", "localparam", "defparam", "timeunit", "timeprecision", "`timescale"):
            until(";")
        elif re.match(r"^\\?[A-Za-z_]", token):
            cell_type = net_name([token])
            position += 1
            if tokens[position] == "#":
                position += 1
                balanced("(", ")")
            instance = net_name([tokens[position]])
            position += 1
            body = balanced("(", ")")
            until(";")
            connections = {}
            index = 0
            while index < len(body):
                if body[index] == "." and index + 2 < len(body) and body[index + 2] == "(":
                    pin = body[index + 1]
                    depth = 0
                    start = index + 2
                    for end in range(start, len(body)):
                        if body[end] == "(":
                            depth += 1
                        elif body[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                    expression = body[start + 1:end]
                    if expression:
                        connections[pin] = net_name(expression)
                    index = end + 1
                else:
                    index += 1
            module.instances.append((cell_type, instance, connections))
        else:
            position += 1

    if not netlist.modules:
        raise StatsError(f"{path}: no module")
    used = {cell_type for module in netlist.modules.values() for cell_type, _, _ in module.instances}
    tops = [name for name in netlist.modules if name not in used]
    if len(netlist.modules) > 1:
        raise StatsError(f"{path}: {len(netlist.modules)} modules; a flat netlist is expected")
    netlist.top = tops[0]
    return netlist


# ------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------

class Resolver:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent[net], root
        return root


def hierarchy_prefix(instance):
    parts = re.split(r"[./]", instance, maxsplit=1)
    return parts[0] if len(parts) > 1 else "(top)"


def count(netlist, library, physical_only, spare_prefix=None):
    module = netlist.module(netlist.top)
    resolver = Resolver(module.aliases)
    inputs = {resolver.find(name) for name in module.inputs}

    def is_physical(cell_type):
        return any(fnmatch.fnmatchcase(cell_type, pattern) for pattern in physical_only)

    unknown = sorted({cell_type for cell_type, _, _ in module.instances
                      if cell_type not in library and not is_physical(cell_type)})
    if unknown:
        raise StatsError(f"cells missing from the Liberty files: {', '.join(unknown[:10])}")

    drivers = {}
    for cell_type, instance, connections in module.instances:
        cell = library.get(cell_type)
        if cell is None:
            continue
        for pin, net in connections.items():
            if cell.pins.get(pin, {}).get("direction") == "output":
                drivers[resolver.find(net)] = (cell, instance, pin, connections)

    source_of = {}

    def clock_source(net):
        # Follow the clock net back through buffers and inverters
        seen = []
        net = resolver.find(net)
        while net not in source_of:
            seen.append(net)
            driver = drivers.get(net)
            if driver is None:
                source_of[net] = ("port", net) if net in inputs or net.split("[")[0] in inputs else ("undriven", net)
                break
            cell, instance, pin, connections = driver
            if cell.icg and cell.pins[pin].get("clock_gate_out_pin", "true") == "true":
                source_of[net] = ("gate", instance)
                break
            through = cell.buffer_input()
            if through is None:
                source_of[net] = ("logic", instance)
                break
            upstream = connections.get(through[0])
            if upstream is None:
                source_of[net] = ("undriven", instance)
                break
            net = resolver.find(upstream)
            if net in seen:
                source_of[net] = ("loop", instance)
                break
        for visited in seen:
            source_of[visited] = source_of[net]
        return source_of[net]

    stats = {
        "cells": 0, "physical_only": 0, "macros": 0, "flops": 0, "gated_flops": 0,
        "clock_gates": 0, "flavours": collections.Counter(),
    }
    spares = {"cells": 0, "area_um2": 0.0, "flops": 0, "clock_gates": 0, "masters": collections.Counter()}
    ungated = collections.Counter()
    examples = {}
    for cell_type, instance, connections in module.instances:
        if is_physical(cell_type):
            stats["physical_only"] += 1
            continue
        cell = library[cell_type]

        # Spares stay out of every figure below
        if spare_prefix and instance.startswith(spare_prefix):
            spares["cells"] += 1
            spares["masters"][cell_type] += 1
            spares["flops"] += cell.flop
            spares["clock_gates"] += cell.icg
            if spares["area_um2"] is not None:
                spares["area_um2"] = None if cell.area is None else spares["area_um2"] + cell.area
            continue
        if cell.macro:
            stats["macros"] += 1
            continue
        stats["cells"] += 1
        flavour = FLAVOUR.search(cell_type)
        stats["flavours"][FLAVOUR_NAMES[flavour.group(1)] if flavour else "other"] += 1
        if cell.icg:
            stats["clock_gates"] += 1
        if not cell.flop:
            continue
        stats["flops"] += 1
        clock_pins = [pin for pin in cell.clock_pins() if pin in connections]
        if not clock_pins:
            source = ("unconnected", instance)
        else:
            source = clock_source(connections[clock_pins[0]])
        if source[0] == "gate":
            stats["gated_flops"] += 1
        else:
            key = (hierarchy_prefix(instance), source[0], source[1] if source[0] == "port" else "")
            ungated[key] += 1
            examples.setdefault(key, instance)

    stats["ungated"] = [
        {"unit": unit, "source": kind, "net": net, "flops": flops, "example": examples[(unit, kind, net)]}
        for (unit, kind, net), flops in ungated.most_common()
    ]
    if spare_prefix:
        if not spares["cells"]:
            raise StatsError(f"no instance is named {spare_prefix}*; give --spare-prefix only for a netlist with spares")
        stats["spares"] = spares
    return stats


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def report(stats, min_gated, max_slvt, netlist_path):
    cells = stats["cells"]
    flops = stats["flops"]
    slvt = stats["flavours"].get("SLVT", 0)
    gated_pct = share(stats["gated_flops"], flops)
    slvt_pct = share(slvt, cells)

    print(f"netlist          {netlist_path}")
    print(f"cells            {cells:8d}   (fill, decap, taps and macros aside)")
    print(f"macros           {stats['macros']:8d}")
    print(f"physical only    {stats['physical_only']:8d}")
    print(f"clock gates      {stats['clock_gates']:8d}")
    print(f"flops            {flops:8d}")
    print(f"gated flops      {stats['gated_flops']:8d}   {gated_pct:6.2f} %   target >= {min_gated:g} %")
    for flavour in ("SLVT", "LVT", "RVT", "SRAM", "other"):
        number = stats["flavours"].get(flavour, 0)
        if number or flavour == "SLVT":
            target = f"   target <= {max_slvt:g} %" if flavour == "SLVT" else ""
            print(f"{flavour + ' cells':16s} {number:8d}   {share(number, cells):6.2f} %{target}")

    spares = stats.get("spares")
    if spares:
        area = "area not in the Liberty files" if spares["area_um2"] is None else f"{spares['area_um2']:.2f} um2"
        print(f"spares           {spares['cells']:8d}   {area}, apart from every figure above")
        print(f"spare flops      {spares['flops']:8d}")
        print(f"spare ICGs       {spares['clock_gates']:8d}")
        for master, number in sorted(spares["masters"].items()):
            print(f"  {master:24s} {number:6d}")

    if stats["ungated"]:
        print("\nUngated flops by unit and clock source")
        print(f"{'unit':24s} {'source':10s} {'net':16s} {'flops':>7s}  example")
        for row in stats["ungated"][:20]:
            print(f"{row['unit']:24s} {row['source']:10s} {row['net']:16s} {row['flops']:7d}  {row['example']}")

    missed = []
    if gated_pct < min_gated:
        missed.append(f"gated flops {gated_pct:.2f} % below {min_gated:g} %")
    if slvt_pct > max_slvt:
        missed.append(f"SLVT cells {slvt_pct:.2f} % above {max_slvt:g} %")
    return gated_pct, slvt_pct, missed


def main():
    parser = argparse.ArgumentParser(description="Cell, clock gating and threshold voltage counts of a netlist")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro used")
    parser.add_argument("--min-gated-pct", type=float, default=90.0)
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--physical-only", nargs="*", default=PHYSICAL_ONLY,
                        help="cell name patterns of fill, decap and tap cells")
    parser.add_argument("--spare-prefix", help="name prefix of spare cells, which are counted apart")
    parser.add_argument("--json", help="write the figures to this file")
    parser.add_argument("--require", action="store_true", help="exit 1 when a target is missed")
    arguments = parser.parse_args()

    try:
        library = read_liberty(arguments.liberty)
        netlist = read_netlist(arguments.netlist)
        stats = count(netlist, library, arguments.physical_only, arguments.spare_prefix)
    except StatsError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    if stats["cells"] == 0 or stats["flops"] == 0:
        print(f"ERROR {arguments.netlist}: {stats['cells']} cells and {stats['flops']} flops, nothing to judge",
              file=sys.stderr)
        return 2

    gated_pct, slvt_pct, missed = report(stats, arguments.min_gated_pct, arguments.max_slvt_pct, arguments.netlist)

    if arguments.json:
        figures = {key: value for key, value in stats.items() if key not in ("flavours", "spares")}
        figures.update(flavours=dict(stats["flavours"]), gated_pct=round(gated_pct, 2), slvt_pct=round(slvt_pct, 2),
                       missed=missed)
        if "spares" in stats:
            spares = dict(stats["spares"], masters=dict(stats["spares"]["masters"]))
            if spares["area_um2"] is not None:
                spares["area_um2"] = round(spares["area_um2"], 5)
            figures["spares"] = spares
        with open(arguments.json, "w") as handle:
            json.dump(figures, handle, indent=1)

    for text in missed:
        print(f"MISSED {text}")
    if missed and arguments.require:
        return 1
    print("CELL STATS PASS" if not missed else "CELL STATS MISSED (not required)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
