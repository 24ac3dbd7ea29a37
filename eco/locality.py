#!/usr/bin/env python3
"""Checks that an ECO rerouted only nets that pass near the cells it added or removed.

Both DEF files are read whole. A net is rerouted when its wiring differs, and the wire segments and
vias that are in one layout and not the other must come within the distance of an added, removed or
changed cell somewhere along the net.
"""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise ValueError(f"no {name} section")
    return text[start:end]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    for found in COMPONENT.finditer(section(text, "COMPONENTS")):
        name, master, x, y = found.groups()
        cells[name] = (master, int(x) / units, int(y) / units)
    nets = {}
    for block in section(text, "NETS").split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        nets[name] = block
    return units, cells, nets


def connections(nets):
    """The net of every cell pin, as {(instance, pin): net}."""
    pins = {}
    for name, block in nets.items():
        head = block.split("\n")[0] if "+" not in block else block.split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance != "PIN":
                pins[(instance, pin)] = name
    return pins


def pieces(block, units):
    """Every wire segment or via of a net, as (layer, points) with coordinates in um."""
    out = set()
    for line in block.split("\n"):
        found = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*)$", line)
        if not found:
            continue
        layer, rest = found.groups()
        points, last = [], None
        for x, y in POINT.findall(rest):
            if last is None and "*" in (x, y):
                raise ValueError(f"a wire starts with *: {line.strip()}")
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        # The semicolon that ends the last wire of a net is not part of its via.
        via = rest.split(")")[-1].strip().removesuffix(";").strip()
        out.add((layer, tuple(points), via))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--distance-um", type=float, required=True)
    parser.add_argument("--ignore", default="FILLER_", help="prefix of cells that are not counted")
    parser.add_argument("--rewired", action="store_true",
                        help="also count cells whose pins moved to other nets, for a metal-only change")
    args = parser.parse_args()
    try:
        units, start_cells, start_nets = read_def(args.start)
        _, final_cells, final_nets = read_def(args.final)
    except (OSError, ValueError, AttributeError) as error:
        print(f"ECO LOCALITY FAIL unreadable layout: {error}")
        return 1

    edited = []
    for name in set(start_cells) ^ set(final_cells):
        if name.startswith(args.ignore):
            continue
        _, x, y = (start_cells.get(name) or final_cells[name])
        edited.append((x, y))
    for name in set(start_cells) & set(final_cells):
        if start_cells[name] != final_cells[name] and not name.startswith(args.ignore):
            edited.append(start_cells[name][1:])
    if args.rewired:
        start_pins, final_pins = connections(start_nets), connections(final_nets)
        for name in sorted({pin[0] for pin, _ in set(start_pins.items()) ^ set(final_pins.items())}):
            cell = final_cells.get(name) or start_cells.get(name)
            if cell and not name.startswith(args.ignore):
                edited.append(cell[1:])
    if not edited:
        print("ECO LOCALITY FAIL no cell was added, removed or rewired")
        return 1

    def distance(x, y):
        return min(max(abs(cx - x), abs(cy - y)) for cx, cy in edited)

    rerouted, far, steps = 0, [], {10: 0, 50: 0, 100: 0, args.distance_um: 0}
    for name in sorted(set(start_nets) & set(final_nets)):
        if start_nets[name] == final_nets[name]:
            continue
        try:
            changed = pieces(start_nets[name], units) ^ pieces(final_nets[name], units)
        except ValueError as error:
            print(f"ECO LOCALITY FAIL net {name}: {error}")
            return 1
        if not changed:
            continue
        rerouted += 1
        points = {point for _, piece, _ in changed for point in piece}
        nearest = min(distance(x / units, y / units) for x, y in points)
        for step in sorted(steps):
            if nearest <= step:
                steps[step] += 1
                break
        if nearest > args.distance_um:
            far.append((name, nearest))
    print(f"cells added, removed, changed{' or rewired' if args.rewired else ''}: {len(edited)}")
    print(f"nets of the start layout with changed wires: {rerouted}")
    low = 0
    for step in sorted(steps):
        print(f"  nearest change {low:g} to {step:g} um from such a cell: {steps[step]} nets")
        low = step
    print(f"nets changed only farther than {args.distance_um:g} um from such a cell: {len(far)}")
    for name, nearest in far:
        print(f"  far {name} {nearest:.1f} um")
    if far:
        print("ECO LOCALITY FAIL")
        return 1
    print("ECO LOCALITY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
