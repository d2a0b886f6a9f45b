#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py    Floorplan and scan targets of the placed block
# ------------------------------------------------------------------

import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import plan  # noqa: E402  frozen outline and pin coordinates

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE = 2.0
COORDINATE_TOLERANCE = 0.0005
SCAN_CHAINS = 16
TOP_SIGNAL_LAYER = 7
MACRO_ORIENTS = {"N": "R0", "FN": "MY"}
TRACK_PITCH_Y = 0.048
NOTCH_INSET = 0.5
CLOCK_ENTRY_REACH = 10.0
CLOCK_PORT = "clk_core"
SCAN_ENABLE_PORT = "scan_en"

# Flops on no chain, each with its reason. The kit has no scan flop with an
# asynchronous reset, so the two stages of each reset synchronizer stay plain.
UNCHAINED = [
    (r"u_rst_core\.stage_[12]\b", 2, "core reset synchronizer, asynchronous reset"),
    (r"u_rst_fabric\.stage_[12]\b", 2, "fabric reset synchronizer, asynchronous reset"),
    (r"u_cfg\.u_core_reset_fabric\.stage_[12]\b", 2, "core reset indication into the fabric domain, asynchronous reset"),
    (r"u_cfg\.u_fabric_reset_core\.stage_[12]\b", 2, "fabric reset indication into the core domain, asynchronous reset"),
]
FLOP_MASTERS = ("SDF", "DFF", "ASYNC_DFF")

# Buffers and inverters that the chain and clock traces pass. Repair can
# size an inverter on a chain into a clock inverter (CKINVDC).
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")
CLOCK_GATES = ("ICG",)
TIE_CELLS = ("TIE",)

# Keys of the used-spares file that a metal-only ECO writes
USED_KEYS = {"prefix", "spares"}
USED_SPARE_KEYS = {"instance", "master", "use", "pins", "chain", "position"}
USED_SPARE_REQUIRED = {"instance", "master", "pins"}

# Edge of each port, first matching pattern wins
PIN_EDGES = [
    (r"tx_", "west"),
    (r"rx_in_", "notch_west"),
    (r"rx_out_", "notch_south"),
    (r"(cfg_|slot_strobe|clk_|rst_|test_mode|scan_)", "south"),
]

# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------


class CannotRun(Exception):
    pass


class SpareListError(CannotRun):
    pass


def read_lef(paths):
    """Sizes, classes and pin directions of macros, and the kind of every layer."""
    sizes, classes, layers, directions = {}, {}, {}, {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*LAYER (\S+)\s*\n(.*?)^\s*END \1", text, re.S | re.M):
            kind = re.search(r"TYPE (\w+)", match.group(2))
            if kind:
                layers[match.group(1)] = kind.group(1)
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)(?: (\w+))?", body)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            if kind:
                classes[match.group(1)] = " ".join(word for word in kind.groups() if word)
            pins = directions.setdefault(match.group(1), {})
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else None
    if not sizes:
        raise CannotRun("no macro sizes in the LEF files")
    return sizes, classes, layers, directions


def sections(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    end = text.index(f"END {name}", start.end())
    return text[start.end():end]


def read_def(path):
    text = Path(path).read_text().replace("\\[", "[").replace("\\]", "]")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / units
    points = re.search(r"DIEAREA (.*?);", text).group(1)
    die = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    rows = [(float(x) * scale, float(y) * scale, int(count), float(step) * scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", sections(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        where = (int(place.group(2)) * scale, int(place.group(3)) * scale, place.group(4)) if place else None
        components[name] = (master, where)

    pins, port_directions = {}, {}
    for block in re.split(r"\n\s*- ", sections(text, "PINS"))[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        port_directions[name] = direction.group(1) if direction else None
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not (layer and place):
            pins[name] = None
            continue
        lx, ly, ux, uy = (int(value) for value in layer.groups()[1:])
        px, py = int(place.group(2)), int(place.group(3))
        orient = place.group(4)
        if orient in ("N", "FN", "S", "FS"):
            corners = [(px + lx, py + ly), (px + ux, py + uy)]
        else:
            corners = [(px + ly, py + lx), (px + uy, py + ux)]
        if orient in ("S", "FS"):
            corners = [(px - ux, py - uy), (px - lx, py - ly)]
        xs = sorted(x * scale for x, _ in corners)
        ys = sorted(y * scale for _, y in corners)
        pins[name] = {"layer": layer.group(1), "box": (xs[0], ys[0], xs[1], ys[1]),
                      "use": use.group(1) if use else "SIGNAL"}

    blockages = []
    body = sections(text, "BLOCKAGES")
    for match in re.finditer(r"-\s+(LAYER (\S+)|PLACEMENT)(.*?);", body, re.S):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(3))
        if rect:
            box = tuple(int(value) * scale for value in rect.groups())
            blockages.append((match.group(2) or "PLACEMENT", box))

    nets = {}
    wired_layers = collections.Counter()
    for block in re.split(r"\n\s*- ", sections(text, "NETS"))[1:]:
        name = block.split()[0]
        head = block.split("+ ROUTED")[0].split("+ USE")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", block):
            wired_layers[layer] += 1
    return {"die": die, "rows": rows, "components": components, "pins": pins, "port_directions": port_directions,
            "blockages": blockages, "nets": nets, "wired_layers": wired_layers}


def read_settings(path):
    text = Path(path).read_text()
    layers = re.search(r"^set signal_layers\s+(\S+)", text, re.M)
    chains = re.search(r"^set scan_chains\s+(\d+)", text, re.M)
    if not (layers and chains):
        raise CannotRun(f"{path} sets no signal_layers or scan_chains")
    return {"signal_layers": layers.group(1), "scan_chains": int(chains.group(1))}


def read_used_spares(path):
    """Prefix and the spares that a metal-only ECO uses, by instance."""

    def unique(pairs):
        keys = [key for key, _ in pairs]
        repeated = sorted({key for key in keys if keys.count(key) > 1})
        if repeated:
            raise ValueError(f"key {repeated[0]} given twice")
        return dict(pairs)

    try:
        data = json.loads(Path(path).read_text(), object_pairs_hook=unique)
    except (OSError, ValueError) as error:
        raise SpareListError(f"used spares {path}: {error}")

    def fault(text):
        return SpareListError(f"used spares {path}: {text}")

    def is_name(value):
        return isinstance(value, str) and value.strip() == value and value != ""

    def is_count(value, least):
        return isinstance(value, int) and not isinstance(value, bool) and value >= least

    if not isinstance(data, dict) or set(data) != USED_KEYS:
        found = sorted(data) if isinstance(data, dict) else type(data).__name__
        raise fault(f"top level holds {found}, expected {sorted(USED_KEYS)}")
    prefix, entries = data["prefix"], data["spares"]
    if not is_name(prefix) or not isinstance(entries, list):
        raise fault("prefix must be a name and spares a list")

    used = {}
    for number, entry in enumerate(entries, 1):
        if not isinstance(entry, dict):
            raise fault(f"spare {number} is not an object")
        unknown = sorted(set(entry) - USED_SPARE_KEYS)
        missing = sorted(USED_SPARE_REQUIRED - set(entry))
        if unknown or missing:
            raise fault(f"spare {number}: unknown keys {unknown}, missing keys {missing}")
        instance, pins = entry["instance"], entry["pins"]
        if not is_name(instance) or not instance.startswith(prefix):
            raise fault(f"spare {number}: instance {instance!r} does not start with {prefix}")
        if instance in used:
            raise fault(f"{instance} listed twice")
        if not is_name(entry["master"]) or not isinstance(entry.get("use", ""), str):
            raise fault(f"{instance}: master must be a name and use a text")
        if not isinstance(pins, dict) or not pins or \
                not all(is_name(pin) and (net == "" or is_name(net)) for pin, net in pins.items()):
            raise fault(f"{instance}: pins must map each pin to a net name, or to an empty name where open")
        if ("chain" in entry) != ("position" in entry):
            raise fault(f"{instance}: chain and position go together")
        if "chain" in entry and not (is_count(entry["chain"], 0) and is_count(entry["position"], 1)):
            raise fault(f"{instance}: chain counts from 0 and position from 1")
        used[instance] = entry
    return prefix, used

# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------


def outline(die):
    """Width, height, x of the notch's west edge and y of its south edge of an L die."""
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    width, height = xs[2] - xs[0], ys[2] - ys[0]
    corner = [(x, y) for x, y in die if x == xs[1] and y == ys[1]]
    if not corner or (xs[2], ys[2]) in die:
        return None
    return {"x0": xs[0], "y0": ys[0], "width": width, "height": height, "third": xs[1], "half": ys[1]}


def l_area(shape, margin_x, margin_y):
    width, height = shape["width"] - 2 * margin_x, shape["half"] - shape["y0"] - 2 * margin_y
    bar = width * height
    column = (shape["third"] - shape["x0"] - 2 * margin_x) * (shape["height"] - (shape["half"] - shape["y0"]))
    return bar + column


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------


class Report:
    def __init__(self):
        self.results = []

    def item(self, name, passed, detail):
        self.results.append((name, passed, detail))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def same_points(points, wanted):
    return len(points) == len(wanted) and all(
        abs(x - wx) <= COORDINATE_TOLERANCE and abs(y - wy) <= COORDINATE_TOLERANCE
        for (x, y), (wx, wy) in zip(sorted(points), sorted(wanted)))


def check_outline(report, layout):
    """The die must be the frozen L exactly."""
    shape = outline(layout["die"])
    if shape is None:
        report.item("outline", False, f"die is no L of six corners: {layout['die']}")
        return None
    die, _, _ = plan.polygons(plan.DIE_HEIGHT, plan.DIE_WIDTH)
    notch_w = shape["x0"] + shape["width"] - shape["third"]
    notch_h = shape["y0"] + shape["height"] - shape["half"]
    report.item("outline", same_points(layout["die"], die),
                f"{shape['width']:.3f} x {shape['height']:.3f} um, notch {notch_w:.3f} x {notch_h:.3f} um in the north-east; "
                f"frozen {plan.DIE_WIDTH:.3f} x {plan.DIE_HEIGHT:.3f} um")
    return shape


def pin_centre(box, edge):
    """Coordinate of a pin's centre along its edge."""
    if edge in ("west", "notch_west"):
        return (box[1] + box[3]) / 2
    return (box[0] + box[2]) / 2


def check_pin_coordinates(report, layout):
    """Every signal pin on the frozen layer and track."""
    frozen = {pin["name"]: pin for pin in plan.pins(plan.DIE_HEIGHT, plan.DIE_WIDTH)}
    signals = {name: pin for name, pin in layout["pins"].items() if not pin or pin["use"] not in ("POWER", "GROUND")}
    wrong = sorted(set(signals) ^ set(frozen))
    for name in sorted(set(signals) & set(frozen)):
        pin, want = signals[name], frozen[name]
        if pin is None or pin["layer"] != want["layer"] or \
                abs(pin_centre(pin["box"], want["edge"]) - want["along"]) > COORDINATE_TOLERANCE:
            wrong.append(name)
    report.item("pin_coordinates", not wrong and bool(signals),
                f"{len(signals)} signal pins on their frozen layers and tracks" if not wrong
                else f"{len(wrong)} pins off the frozen plan or missing: {wrong[:4]}")


def check_utilization(report, layout, shape, sizes, classes, placed=None, spare_prefix=None):
    """Cell area of the floorplan stage over the L core. Spares are placed
    after that stage, so with a prefix those of the placed DEF are added."""
    if shape is None or not layout["rows"]:
        report.item("utilization", False, "no L outline or no rows")
        return
    margin_x = min(x for x, _, _, _ in layout["rows"]) - shape["x0"]
    margin_y = min(y for _, y, _, _ in layout["rows"]) - shape["y0"]
    core = l_area(shape, margin_x, margin_y)
    missing = set()

    def area(masters):
        total = 0.0
        for master in masters:
            if master not in sizes:
                missing.add(master)
                continue
            if classes.get(master, "").startswith(("CORE SPACER", "CORE ANTENNACELL")) or "FILLER" in master or "DECAP" in master:
                continue
            width, height = sizes[master]
            total += width * height
        return total

    used = area(master for master, _ in layout["components"].values())
    added = {}
    if spare_prefix:
        added = {name: master for name, (master, _) in placed["components"].items()
                 if name.startswith(spare_prefix) and name not in layout["components"]}
    spare_area = area(added.values())
    used += spare_area
    if missing:
        report.item("utilization", False, f"masters missing from the LEF files: {sorted(missing)[:5]}")
        return
    percent = 100 * used / core
    detail = f"{percent:.1f}% of the L core ({used:.0f} of {core:.0f} um2)"
    if spare_prefix:
        present = sum(1 for name in layout["components"] if name.startswith(spare_prefix))
        detail = (f"{percent:.1f}% of the L core ({used:.0f} of {core:.0f} um2, spares included: "
                  f"{len(added)} of {spare_area:.1f} um2 added from the placed DEF, {present} already in the floorplan DEF)")
    report.item("utilization", abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                f"{detail}, target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE:g}")


def check_keepouts(report, layout, shape, layers):
    if shape is None:
        report.item("notch_keepouts", False, "no L outline")
        return
    notch = (shape["third"], shape["half"], shape["x0"] + shape["width"], shape["y0"] + shape["height"])

    def covers(box):
        return (box[0] <= notch[0] + NOTCH_INSET and box[1] <= notch[1] + NOTCH_INSET
                and box[2] >= notch[2] - 1e-3 and box[3] >= notch[3] - 1e-3)

    covered = {layer for layer, box in layout["blockages"] if covers(box)}
    wanted = {"PLACEMENT"} | {name for name, kind in layers.items() if kind in ("ROUTING", "CUT")}
    missing = sorted(wanted - covered)
    report.item("notch_keepouts", not missing,
                "placement and every routing and cut layer blocked over the notch" if not missing else f"notch open on {missing}")


def pin_edge(box, shape):
    x0, y0, x1, y1 = box
    right, top = shape["x0"] + shape["width"], shape["y0"] + shape["height"]
    eps = 1e-3
    if x0 <= shape["x0"] + eps:
        return "west"
    if y0 <= shape["y0"] + eps:
        return "south"
    if x1 >= right - eps:
        return "east"
    if y1 >= top - eps:
        return "north"
    if abs(shape["third"] - x1) <= eps and y0 >= shape["half"] - eps:
        return "notch_west"
    if abs(shape["half"] - y1) <= eps and x0 >= shape["third"] - eps:
        return "notch_south"
    return "inside"


def check_pins(report, layout, shape):
    if shape is None:
        report.item("pin_sides", False, "no L outline")
        return
    wrong = []
    signals = {name: pin for name, pin in layout["pins"].items() if not pin or pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signals.items():
        wanted = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, name)), None)
        if pin is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = pin_edge(pin["box"], shape)
        if wanted is None or edge != wanted:
            wrong.append(f"{name} on {edge}, wanted {wanted}")
    clock = signals.get("clk_core")
    if clock and abs((clock["box"][0] + clock["box"][2]) / 2 - shape["third"]) > CLOCK_ENTRY_REACH:
        wrong.append("clk_core not below the inside corner")
    report.item("pin_sides", not wrong and bool(signals),
                f"{len(signals)} signal pins on their edges" if not wrong else f"{len(wrong)} misplaced: {wrong[:4]}")


def check_macros(report, layout, sizes, classes, shape):
    macros = {name: value for name, value in layout["components"].items() if classes.get(value[0], "").startswith("BLOCK")}
    bad = []
    for name, (master, where) in macros.items():
        if where is None:
            bad.append(f"{name} unplaced")
            continue
        x, y, orient = where
        if orient not in MACRO_ORIENTS:
            bad.append(f"{name} in {orient}")
        steps = round(y / TRACK_PITCH_Y, 6)
        if abs(steps - round(steps)) > 1e-6:
            bad.append(f"{name} at y {y:.3f} off the M4 tracks")
        width, height = sizes[master]
        if shape and (x < shape["x0"] or y < shape["y0"] or
                      (x + width > shape["third"] + 1e-3 and y + height > shape["half"] + 1e-3)):
            bad.append(f"{name} outside the L")
    report.item("macro_orientation", bool(macros) and not bad,
                f"{len(macros)} macros in R0 or MY on the M4 tracks" if not bad else f"{len(bad)} faults: {bad[:4]}")


def trace_chains(layout, count):
    """Flops of each chain from scan_in[i] to scan_out[i], through buffers and lockup latches."""
    components, nets = layout["components"], layout["nets"]
    loads = collections.defaultdict(list)
    driven = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                loads[net].append(("PIN", pin))
            else:
                loads[net].append((inst, pin))
                if pin in ("Y", "QN", "Q"):
                    driven[inst, pin] = net

    def next_stop(net, seen):
        """The scan input, lockup latch or scan output that a net reaches through buffers and inverters."""
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN" and pin.startswith("scan_out"):
                    return ("out", pin)
                master = components.get(inst, ("", None))[0]
                if pin == "SI" and master.startswith("SDF"):
                    return ("flop", inst)
                if pin == "D" and master.startswith("DLL"):
                    return ("latch", inst)
                if pin == "A" and master.startswith(PASS_THROUGH):
                    out = driven.get((inst, "Y"))
                    if out:
                        stack.append(out)
        return None

    chains = []
    for index in range(count):
        port = f"scan_in[{index}]"
        start = next((net for net, pins in nets.items() if ("PIN", port) in pins), None)
        chain, stop, net, seen = [], None, start, set()
        while net is not None:
            stop = next_stop(net, seen)
            if stop is None or stop[0] == "out":
                break
            kind, inst = stop
            chain.append((kind, inst))
            net = driven.get((inst, "QN" if kind == "flop" else "Q"))
        chains.append({"port": port, "cells": chain, "end": stop[1] if stop and stop[0] == "out" else None})
    return chains


def check_chains(report, layout, count, spare_prefix=None, used=None):
    chains = trace_chains(layout, count)
    faults = [] if count == SCAN_CHAINS else [f"the flow stitches {count} chains, not {SCAN_CHAINS}"]
    lengths = []
    stitched = set()
    places = {}
    for index, chain in enumerate(chains):
        flops = [inst for kind, inst in chain["cells"] if kind == "flop"]
        lengths.append(len(flops))
        stitched.update(flops)
        if chain["end"] != f"scan_out[{index}]":
            faults.append(f"{chain['port']} ends at {chain['end']}")
        for position, (kind, inst) in enumerate(chain["cells"]):
            places[inst.replace("\\", "")] = (index, position + 1)
            following = chain["cells"][position + 1][0] if position + 1 < len(chain["cells"]) else "out"
            if kind == "flop" and following != "flop" and ".stage_1" in inst.replace("\\", ""):
                faults.append(f"chain {index} hands over from synchronizer first stage {inst}")
    flops = {name.replace("\\", "") for name, (master, _) in layout["components"].items() if master.startswith(FLOP_MASTERS)}
    spares = {name for name in flops if spare_prefix and name.startswith(spare_prefix)}

    # Used spare flops count as chained flops, at the place that the ECO lists
    used_flops = spares & set(used or {})
    spares -= used_flops
    for name in sorted(used_flops):
        entry = used[name]
        where = places.get(name)
        if "chain" not in entry:
            faults.append(f"used spare {name} has no chain and position in the list")
        elif where != (entry["chain"], entry["position"]):
            found = f"at chain {where[0]} position {where[1]}" if where else "on no chain"
            faults.append(f"used spare {name} {found}, listed at chain {entry['chain']} position {entry['position']}")
    flops -= spares
    loose = flops - used_flops - {name.replace("\\", "") for name in stitched}
    for pattern, expected, _ in UNCHAINED:
        listed = {name for name in loose if re.match(pattern, name)}
        if len(listed) != expected:
            faults.append(f"{len(listed)} flops off the chains match {pattern}, listed {expected}")
        loose -= listed
    if loose:
        faults.append(f"{len(loose)} flops in no chain and not listed: {sorted(loose)[:3]}")
    spread = max(lengths) - min(lengths) if lengths else 0
    allowed = max(2, 0.01 * (sum(lengths) / max(len(lengths), 1)))
    if not lengths or min(lengths) == 0:
        faults.append("empty chain")
    elif spread > allowed:
        faults.append(f"lengths {min(lengths)} to {max(lengths)}")
    detail = (f"{count} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
              f"{sum(lengths)} of {len(flops)} flops chained, {sum(c for _, c, _ in UNCHAINED)} listed off the chains")
    if spare_prefix:
        detail += f", {len(spares)} spare flops left to the spares item"
    if used is not None:
        detail += f", {len(used_flops)} used spare flop{'s' * (len(used_flops) != 1)} held to the list"
    report.item("scan_chains", not faults, detail if not faults else f"{detail}; {faults[:4]}")


# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------


def trace_source(layout, directions, connected, net, through_gates):
    """The port or cell that drives a net, followed back through buffers and
    inverters, and from GCLK to CLK of clock gates when through_gates is set."""
    components, nets = layout["components"], layout["nets"]
    seen = set()
    while True:
        if net is None:
            return ("open", None)
        if net in seen:
            return ("loop", net)
        seen.add(net)
        drivers = [(inst, pin) for inst, pin in nets.get(net, [])
                   if (inst == "PIN" and layout["port_directions"].get(pin) == "INPUT")
                   or (inst != "PIN" and directions.get(components.get(inst, ("",))[0], {}).get(pin) == "OUTPUT")]
        if len(drivers) != 1:
            return ("contention" if drivers else "undriven", net)
        inst, pin = drivers[0]
        if inst == "PIN":
            return ("port", pin)
        master = components[inst][0]
        inputs = [term for term, direction in directions[master].items() if direction == "INPUT"]
        if master.startswith(PASS_THROUGH) and len(inputs) == 1:
            net = connected.get((inst, inputs[0]))
        elif through_gates and master.startswith(CLOCK_GATES) and pin == "GCLK":
            net = connected.get((inst, "CLK"))
        else:
            return ("cell", inst, master)


def describe(source):
    if source[0] == "port":
        return f"port {source[1]}"
    if source[0] == "cell":
        return f"{source[1]} ({source[2]})"
    if source[0] == "open":
        return "no net"
    return f"{source[0]} net {source[1]}"


def used_spare_faults(layout, directions, connected, memberships, name, master, entry):
    """A used spare must be the listed cell with every pin on its listed net,
    loaded outputs, and for a flop the scan enable from its port."""
    components, nets = layout["components"], layout["nets"]
    terms = {term: direction for term, direction in directions[master].items() if direction in ("INPUT", "OUTPUT")}
    faults = []
    if master != entry["master"]:
        faults.append(f"{name} is {master}, listed as {entry['master']}")
    foreign = sorted(set(entry["pins"]) - set(terms))
    if foreign:
        faults.append(f"{name} ({master}) has no pin {', '.join(foreign)}")
    unlisted = sorted(set(terms) - set(entry["pins"]))
    if unlisted:
        faults.append(f"{name} pin {', '.join(unlisted)} not in the list")

    # Listed nets
    for term, net in sorted(entry["pins"].items()):
        if term not in terms:
            continue
        found = memberships.get((name, term), [])
        if net == "":
            faults.append(f"{name} {term} listed open")
        elif found != [net]:
            faults.append(f"{name} {term} on {', '.join(found) or 'no net'}, listed {net}")
        elif terms[term] == "OUTPUT":
            loads = [(inst, pin) for inst, pin in nets[net]
                     if (inst == "PIN" and layout["port_directions"].get(pin) == "OUTPUT")
                     or (inst != "PIN" and directions.get(components.get(inst, ("",))[0], {}).get(pin) == "INPUT")]
            if not loads:
                faults.append(f"{name} {term} drives no load on {net}")

    # Scan
    if "SI" in terms:
        source = trace_source(layout, directions, connected, connected.get((name, "SE")), False)
        if source != ("port", SCAN_ENABLE_PORT):
            faults.append(f"{name} SE from {describe(source)}")
    elif "chain" in entry:
        faults.append(f"{name} has no scan input but is listed at chain {entry['chain']}")
    return faults


def check_spares(report, layout, directions, count, prefix, used=None):
    """Every spare clocked from the core clock port where it has a clock pin,
    off the scan chains, and with its outputs open. Spares that an ECO uses
    are held to their listed connections instead."""
    components, nets = layout["components"], layout["nets"]
    spares = {name: master for name, (master, _) in components.items() if name.startswith(prefix)}
    if not spares:
        report.item("spares", False, f"no instance named {prefix}*")
        return
    connected = {(inst, pin): net for net, members in nets.items() for inst, pin in members if inst != "PIN"}
    chained = {inst: index for index, chain in enumerate(trace_chains(layout, count)) for _, inst in chain["cells"]}

    def spare_input(inst, pin):
        master = components.get(inst, ("",))[0]
        return inst.startswith(prefix) and directions.get(master, {}).get(pin) == "INPUT"

    listed, used = used is not None, used or {}
    memberships = collections.defaultdict(list)
    for net, members in nets.items() if used else ():
        for inst, pin in members:
            if inst in used:
                memberships[inst, pin].append(net)

    faults, clocked = [], 0
    absent = sorted(set(used) - set(spares))
    if absent:
        faults.append(f"{len(absent)} used spare{'s' * (len(absent) > 1)} not in the DEF: {', '.join(absent[:3])}")
    for name, master in sorted(spares.items()):
        terms = directions.get(master)
        if not terms or None in terms.values():
            faults.append(f"{name}: pin directions of {master} missing from the LEF files")
            continue

        # Clock
        if "CLK" in terms:
            source = trace_source(layout, directions, connected, connected.get((name, "CLK")), True)
            if source == ("port", CLOCK_PORT):
                clocked += 1
            else:
                faults.append(f"{name} CLK from {describe(source)}")

        if name in used:
            faults += used_spare_faults(layout, directions, connected, memberships, name, master, used[name])
            continue

        # Scan
        if name in chained:
            faults.append(f"{name} on chain {chained[name]}")
        if "SI" in terms:
            source = trace_source(layout, directions, connected, connected.get((name, "SI")), False)
            if source[0] != "cell" or not source[2].startswith(TIE_CELLS):
                faults.append(f"{name} SI from {describe(source)}")

        # Outputs. A tie cell's net feeds its island's inputs, so only its
        # other loads count.
        for term, direction in terms.items():
            net = connected.get((name, term))
            if direction != "OUTPUT" or net is None:
                continue
            loads = [(inst, pin) for inst, pin in nets[net] if (inst, pin) != (name, term)]
            if master.startswith(TIE_CELLS):
                loads = [(inst, pin) for inst, pin in loads if not spare_input(inst, pin)]
            if loads:
                shown = ", ".join(f"port {pin}" if inst == "PIN" else f"{inst} {pin}" for inst, pin in loads[:2])
                faults.append(f"{name} {term} loaded on {net} by {len(loads)} pin{'s' * (len(loads) > 1)} ({shown})")

    # Listing by island, then any spare named otherwise
    islands, others = collections.defaultdict(list), []
    for name in spares:
        match = re.fullmatch(rf"{re.escape(prefix)}i(\d+)_(\w+)", name)
        if match:
            islands[match.group(1)].append(match.group(2))
        else:
            others.append(name)
    listing = [f"  {prefix}i{island}: {' '.join(sorted(islands[island]))}" for island in sorted(islands, key=int)]
    if others:
        listing.append(f"  other: {' '.join(sorted(others))}")

    masters = collections.Counter(spares.values())
    detail = (f"{len(spares)} spares in {len(islands)} islands ("
              + ", ".join(f"{number} {master}" for master, number in sorted(masters.items()))
              + f"), {clocked} clock pins from {CLOCK_PORT}")
    if listed:
        detail += f", {len(used)} used as listed"
        listing.append(f"  used: {' '.join(sorted(used))}")
    if not faults:
        detail += ", none on a chain or driven by one, outputs open" if not listed else \
            ", the others none on a chain or driven by one, outputs open"
    report.item("spares", not faults,
                detail if not faults else f"{detail}; {len(faults)} fault{'s' * (len(faults) > 1)}: {faults[:4]}")
    print("\n".join(listing))


def check_layers(report, layout, settings, layers):
    low, _, high = settings["signal_layers"].partition("-")
    top = int(high.lstrip("M")) if high.startswith("M") else 99
    routing = [name for name, kind in layers.items() if kind == "ROUTING"]
    above = {name for name in routing if name.startswith("M") and name[1:].isdigit() and int(name[1:]) > TOP_SIGNAL_LAYER}
    wired = sorted(layer for layer in layout["wired_layers"] if layer in above)
    pinned = sorted({pin["layer"] for pin in layout["pins"].values() if pin and pin["use"] not in ("POWER", "GROUND") and pin["layer"] in above})
    good = top <= TOP_SIGNAL_LAYER and not wired and not pinned
    report.item("signal_layers", good, f"flow routes signals on {settings['signal_layers']}"
                + (f"; signal wires on {wired}" if wired else "") + (f"; signal pins on {pinned}" if pinned else ""))

# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Hold the placed block to its floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage, for utilization")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells, which are then checked apart")
    parser.add_argument("--used-spares", help="JSON list of the spares that a metal-only ECO uses, "
                        "held to their listed connections instead of the spare rule")
    args = parser.parse_args()

    report = Report()
    prefix, used = args.spare_prefix, None
    try:
        if args.used_spares:
            listed_prefix, used = read_used_spares(args.used_spares)
            if prefix and prefix != listed_prefix:
                raise CannotRun(f"{args.used_spares} lists spares named {listed_prefix}*, not {prefix}*")
            prefix = listed_prefix
        sizes, classes, layers, directions = read_lef(args.lef)
        settings = read_settings(args.settings)
        floorplan = read_def(args.floorplan_def)
        placed = read_def(args.placed)
    except (OSError, CannotRun, AttributeError, ValueError) as error:
        print(f"FAIL check_floorplan: cannot run ({error})")
        print("0 passed, 1 failed")
        return 1

    shape = check_outline(report, placed)
    check_utilization(report, floorplan, outline(floorplan["die"]), sizes, classes, placed, prefix)
    check_keepouts(report, placed, shape, layers)
    check_pins(report, placed, shape)
    check_pin_coordinates(report, placed)
    check_macros(report, placed, sizes, classes, shape)
    check_chains(report, placed, settings["scan_chains"], prefix, used)
    if prefix:
        check_spares(report, placed, directions, settings["scan_chains"], prefix, used)
    check_layers(report, placed, settings, layers)

    failed = sum(1 for _, passed, _ in report.results if not passed)
    print(f"{len(report.results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
