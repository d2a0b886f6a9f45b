#!/usr/bin/env python3
# ------------------------------------------------------------------
# routing_changes.py    Nets and layers rewired between two DEF files
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys


class CannotRun(Exception):
    pass


LAYER = re.compile(r"^(M\d+|V\d+|Pad)$")


def read_nets(path):
    """Routing of every regular net: a set of (layer, shape text) tuples,
    with vias counted on their cut layers through the via definitions."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"{path}: {error}")
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for body in section.group(1).split(";"):
            name = re.search(r"^\s*-\s+(\S+)", body, re.M)
            if not name:
                continue
            layers = set(re.findall(r"\+ RECT (\S+)", body))
            for bottom, cut, top in re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", body):
                layers |= {bottom, cut, top}
            vias[name.group(1)] = layers
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path}: no NETS section")
    nets = {}
    for body in section.group(2).split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", body)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        shapes = set()
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]))
        for segment in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            segment = " ".join(segment.split())
            words = segment.split()
            if not words or not LAYER.match(words[0]):
                raise CannotRun(f"{path}: unread routing of net {name}: {segment[:60]}")
            layers = {words[0]}
            for word in words[1:]:
                cut = re.fullmatch(r"VIA(\d)(\d)", word)
                if word in vias:
                    layers |= vias[word]
                elif cut:
                    layers |= {f"M{cut.group(1)}", f"V{cut.group(1)}", f"M{cut.group(2)}"}
                elif re.search(r"via", word, re.I):
                    raise CannotRun(f"{path}: via {word} of net {name} is not defined")
            shapes.add((tuple(sorted(layers)), segment))
        nets[name] = (pins, shapes)
    if len(nets) != int(section.group(1)):
        raise CannotRun(f"{path}: {len(nets)} nets read, {section.group(1)} declared")
    return nets


def main():
    parser = argparse.ArgumentParser(description="List the nets whose pins or wires differ between two DEF files, "
                                                 "and the layers of the changed wires.")
    parser.add_argument("--before", required=True, help="DEF of the start layout")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--out", help="file for the table, also printed")
    args = parser.parse_args()

    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
    except CannotRun as error:
        print(f"CANNOT RUN: {error}")
        return 2

    lines = []
    layers = collections.Counter()
    changed = 0
    for name in sorted(set(before) | set(after)):
        old_pins, old_shapes = before.get(name, (frozenset(), set()))
        new_pins, new_shapes = after.get(name, (frozenset(), set()))
        if old_pins == new_pins and old_shapes == new_shapes:
            continue
        changed += 1
        touched = set()
        for shape_layers, _ in old_shapes ^ new_shapes:
            touched.update(shape_layers)
        layers.update(touched)
        state = "new" if name not in before else "removed" if name not in after else \
            "pins and wires" if old_pins != new_pins else "wires"
        lines.append(f"{name:40s} {state:15s} {' '.join(sorted(touched, key=lambda layer: (layer[0], int(layer[1:]) if layer[1:].isdigit() else 99)))}")
    order = sorted(layers, key=lambda layer: (int(layer[1:]) if layer[1:].isdigit() else 99, layer[0]))
    lines.append(f"# {changed} nets changed; layers touched: {' '.join(order) if order else 'none'}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
