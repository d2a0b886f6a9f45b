#!/usr/bin/env python3
# ------------------------------------------------------------------
# edge_keepouts.py    Routing keep-outs where a released abstract is open
# ------------------------------------------------------------------

"""A block that replaces a released one keeps its wires inside the released
abstract's obstructions and pins, so that a top routed against the released
abstract meets nothing new. The released abstract blocks the whole core on
every routing layer and, in the band along the edges, only the released
layout's own wires. This script writes, for each routing layer, rectangles
that cover the released abstract's open area, less a margin of the layer's
minimum spacing across its preferred direction beside each released shape,
so that a wire on a released wire's track stays legal beside them. The
detailed router takes them as obstructions.

Output: one line a rectangle, 'LAYER x0 y0 x1 y1' in microns.
"""

import argparse
import re
import sys
from pathlib import Path

EPSILON = 1e-6
# Released shapes larger than this are the blocked core, which meets the
# band along a straight line: widening it would open a sliver of the band.
CORE_AREA = 100.0


class CannotRun(Exception):
    pass


def read_tech(path):
    """Direction and minimum spacing of each routing layer."""
    text = re.sub(r"#.*", "", Path(path).read_text())
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        if not re.search(r"TYPE ROUTING", body):
            continue
        direction = re.search(r"DIRECTION (HORIZONTAL|VERTICAL)", body)
        spacing = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
        pitch = re.search(r"^\s*PITCH ([\d.]+)(?: ([\d.]+))? ;", body, re.M)
        if direction and spacing and pitch:
            layers[match.group(1)] = (direction.group(1), float(spacing.group(1)),
                                      min(float(value) for value in pitch.groups() if value))
    if not layers:
        raise CannotRun(f"no routing layers in {path}")
    return layers


def rects(body):
    shapes, layer = {}, None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, [])
        elif words[0] == "RECT":
            if layer is None:
                raise CannotRun(f"RECT outside a LAYER: {line.strip()}")
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            raise CannotRun(f"unsupported shape: {line.strip()}")
    return shapes


def read_abstract(path):
    """Outline (as rectangles), obstructions and pin shapes of a released abstract."""
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.S | re.M)
    if not size or not obs:
        raise CannotRun(f"no SIZE or OBS in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    notch = re.search(r"The rectangle from \(([\d.]+), ([\d.]+)\)\s*\n#\s*to \(([\d.]+), ([\d.]+)\) um is no part",
                      text)
    if notch:
        nx, ny = float(notch.group(1)), float(notch.group(2))
        outline = [(0.0, 0.0, width, ny), (0.0, ny, nx, height)]
    else:
        outline = [(0.0, 0.0, width, height)]
    shapes = rects(obs.group(1))
    for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        for layer, boxes in rects(pin.group(2)).items():
            shapes.setdefault(layer, []).extend(boxes)
    return outline, shapes


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def uncovered(frames, holes):
    """The part of frames that no hole covers, as rectangles, by a compressed grid."""
    result = []
    for frame in frames:
        inside = [(max(h[0], frame[0]), max(h[1], frame[1]), min(h[2], frame[2]), min(h[3], frame[3]))
                  for h in holes]
        inside = [h for h in inside if h[2] > h[0] + EPSILON and h[3] > h[1] + EPSILON]
        xs = sorted({frame[0], frame[2]} | {h[0] for h in inside} | {h[2] for h in inside})
        ys = sorted({frame[1], frame[3]} | {h[1] for h in inside} | {h[3] for h in inside})
        x_index = {x: i for i, x in enumerate(xs)}
        y_index = {y: i for i, y in enumerate(ys)}
        covered = [bytearray(len(xs) - 1) for _ in range(len(ys) - 1)]
        for h in inside:
            for row in range(y_index[h[1]], y_index[h[3]]):
                line = covered[row]
                for column in range(x_index[h[0]], x_index[h[2]]):
                    line[column] = 1
        # Runs of open cells in each row, merged upwards while equal
        open_runs = {}
        for row in range(len(ys) - 1):
            runs, column = [], 0
            line = covered[row]
            while column < len(xs) - 1:
                if line[column]:
                    column += 1
                    continue
                start = column
                while column < len(xs) - 1 and not line[column]:
                    column += 1
                runs.append((xs[start], xs[column]))
            next_runs = {}
            for run in runs:
                if run in open_runs:
                    next_runs[run] = open_runs.pop(run)
                else:
                    next_runs[run] = ys[row]
            for (x0, x1), y0 in open_runs.items():
                result.append((x0, y0, x1, ys[row]))
            open_runs = next_runs
        for (x0, x1), y0 in open_runs.items():
            result.append((x0, y0, x1, ys[-1]))
    return result


def keepouts(outline, shapes, layers, around=False):
    found = {}
    for layer, (direction, spacing, pitch) in layers.items():
        if layer not in shapes:
            continue
        holes = []
        for box in shapes[layer]:
            if area(box) > CORE_AREA:
                holes.append(box)
            elif around:
                holes.append((box[0] - pitch, box[1] - pitch, box[2] + pitch, box[3] + pitch))
            elif direction == "HORIZONTAL":
                holes.append((box[0], box[1] - spacing, box[2], box[3] + spacing))
            else:
                holes.append((box[0] - spacing, box[1], box[2] + spacing, box[3]))
        found[layer] = [box for box in uncovered(outline, holes) if area(box) > EPSILON]
    return found


def main():
    parser = argparse.ArgumentParser(description="Routing keep-outs over a released abstract's open area.")
    parser.add_argument("--released", required=True, help="released abstract LEF")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--layers", required=True, help="routing layers, as M2-M7")
    parser.add_argument("--out", required=True)
    parser.add_argument("--around", action="store_true",
                        help="a margin of the layer's pitch on every side of each released shape, in place "
                             "of the minimum spacing across the preferred direction")
    args = parser.parse_args()
    try:
        bottom, top = (int(name[1:]) for name in args.layers.split("-"))
        tech = read_tech(args.tech)
        names = [f"M{index}" for index in range(bottom, top + 1)]
        unknown = [name for name in names if name not in tech]
        if unknown:
            raise CannotRun(f"no direction, spacing or pitch for {unknown} in {args.tech}")
        layers = {name: tech[name] for name in names}
        outline, shapes = read_abstract(args.released)
        missing = [layer for layer in layers if layer not in shapes]
        if missing:
            raise CannotRun(f"the released abstract has no obstructions on {missing}")
        found = keepouts(outline, shapes, layers, args.around)
    except (OSError, CannotRun, KeyError, ValueError) as error:
        print(f"keepouts FAIL: cannot run ({error})")
        return 1
    lines = [f"{layer} {box[0]:.4f} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f}"
             for layer in sorted(found) for box in found[layer]]
    Path(args.out).write_text("\n".join(lines) + "\n")
    detail = ", ".join(f"{layer} {len(found[layer])} ({sum(area(b) for b in found[layer]):.1f} um2)"
                       for layer in sorted(found))
    print(f"keepouts: {len(lines)} rectangles: {detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
