#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_abstract.py    A block's abstract against a released one
# ------------------------------------------------------------------

"""The abstract of a block that replaces a released one must match it for
a top to take it in place: every line outside the obstructions (size,
class, site, pins, their layers and shapes) is equal, or the check fails.
The obstructions follow the block's own wires within the abstract's edge
band, so the script also gives, layer by layer, the area that the new
abstract blocks where the released one is open, and the area that it
frees; with --strict, any such area fails the check too.
"""

import argparse
import difflib
import re
import sys
from pathlib import Path

EPSILON = 1e-6


class CannotRun(Exception):
    pass


def rects(body):
    """Rectangles by layer of a LEF OBS or PORT body."""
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
    """Obstructions by layer, pin shapes by layer and the text without the obstructions."""
    text = Path(path).read_text()
    if not re.search(r"^MACRO \S+", text, re.M):
        raise CannotRun(f"no MACRO in {path}")
    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.S | re.M)
    if not obs:
        raise CannotRun(f"no OBS in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        for layer, boxes in rects(pin.group(2)).items():
            pins.setdefault(layer, []).extend(boxes)
    return {"obs": rects(obs.group(1)), "pins": pins, "rest": text[:obs.start()] + text[obs.end():]}


def subtract(box, hole):
    """Pieces of box outside hole."""
    x0, y0, x1, y1 = box
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 - EPSILON or hx1 <= x0 + EPSILON or hy0 >= y1 - EPSILON or hy1 <= y0 + EPSILON:
        return [box]
    pieces = []
    if hy0 > y0 + EPSILON:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1 - EPSILON:
        pieces.append((x0, hy1, x1, y1))
    top, bottom = min(y1, hy1), max(y0, hy0)
    if hx0 > x0 + EPSILON:
        pieces.append((x0, bottom, hx0, top))
    if hx1 < x1 - EPSILON:
        pieces.append((hx1, bottom, x1, top))
    return pieces


def uncovered(boxes, holes):
    """Area of boxes that no hole covers; boxes may overlap each other."""
    total, done = 0.0, []
    for box in boxes:
        pieces = [box]
        for hole in holes + done:
            pieces = [piece for part in pieces for piece in subtract(part, hole)]
        total += sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in pieces)
        done.append(box)
    return total


def main():
    parser = argparse.ArgumentParser(description="Compare a block's abstract with a released one.")
    parser.add_argument("--released", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--strict", action="store_true", help="fail on any obstruction difference too")
    args = parser.parse_args()
    try:
        released, new = read_abstract(args.released), read_abstract(args.new)
    except (OSError, CannotRun) as error:
        print(f"FAIL abstract: cannot run ({error})")
        return 1

    failed = False
    if released["rest"] != new["rest"]:
        diff = list(difflib.unified_diff(released["rest"].splitlines(), new["rest"].splitlines(), lineterm="", n=0))
        print(f"FAIL abstract: size, pins or header differ from {args.released} ({len(diff)} diff lines)")
        for line in diff[:12]:
            print(f"  {line}")
        failed = True
    else:
        print(f"PASS abstract: every line outside the obstructions equals {args.released}")

    blocked_total = 0.0
    for layer in sorted(set(released["obs"]) | set(new["obs"])):
        old_obs, new_obs = released["obs"].get(layer, []), new["obs"].get(layer, [])
        blocked = uncovered(new_obs, old_obs + released["pins"].get(layer, []))
        freed = uncovered(old_obs, new_obs + new["pins"].get(layer, []))
        blocked_total += blocked
        if blocked > EPSILON or freed > EPSILON:
            print(f"  obstructions on {layer}: {blocked:.3f} um2 blocked where the released abstract is open, "
                  f"{freed:.3f} um2 freed")
    same = blocked_total <= EPSILON
    verdict = "PASS" if same else ("FAIL" if args.strict else "note")
    print(f"{verdict} obstructions: {blocked_total:.3f} um2 blocked where the released abstract is open")
    failed = failed or (args.strict and not same)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
