#!/usr/bin/env python3
"""Distance from each macro's dout0 pins to the cells that load them, from a final DEF and the macro LEF.

Usage: r62_dout_distance.py FINAL_DEF MACRO_LEF

For every macro, prints the largest Manhattan distance from a dout0 pin to a cell on its net, in um,
measured from the pin's centre to the cell's origin.
"""
import re
import sys


def lef_pins(path, prefix):
    text = open(path).read()
    size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', text)
    pins = {}
    for name, body in re.findall(r'PIN (\S+)(.*?)END \1', text, re.S):
        if name.startswith(prefix):
            rect = re.search(r'RECT ([\d. \-]+);', body)
            if not rect:
                sys.exit(f'{path}: pin {name} has no rectangle')
            x1, y1, x2, y2 = map(float, rect.group(1).split())
            pins[name] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return float(size.group(1)), float(size.group(2)), pins


def place(x, y, width, height, orient):
    # The macro's pin at (x, y) in its own frame, for the DEF orientations of an upright macro.
    return {
        'N': (x, y), 'S': (width - x, height - y), 'FN': (width - x, y), 'FS': (x, height - y),
        'W': (height - y, x), 'E': (y, width - x), 'FW': (y, x), 'FE': (height - y, width - x),
    }[orient]


def main(def_path, lef_path):
    width, height, pins = lef_pins(lef_path, 'dout0')
    text = open(def_path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    cells = {}
    for name, master, x, y, orient in re.findall(r'- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', components):
        cells[name] = (master, int(x) / units, int(y) / units, orient)
    nets = text[text.index('\nNETS'):text.index('END NETS')]
    loads = {}
    for statement in nets.split(';'):
        found = re.findall(r'\( (\S+) (\S+) \)', statement)
        for inst, pin in found:
            if pin.startswith('dout0'):
                loads[(inst, pin)] = [(i, p) for i, p in found if (i, p) != (inst, pin)]
    macros = sorted(name for name, (master, *_) in cells.items() if 'sram' in master)
    if len(macros) != 10:
        sys.exit(f'{len(macros)} macros in {def_path}')
    for macro in macros:
        master, x0, y0, orient = cells[macro]
        worst = (0.0, '')
        for pin, (px, py) in pins.items():
            key = (macro, pin.replace('[', r'\[').replace(']', r'\]'))
            if key not in loads:
                key = (macro, pin)
            if key not in loads:
                sys.exit(f'{macro} {pin} has no net')
            dx, dy = place(px, py, width, height, orient)
            for inst, _ in loads[key]:
                if inst not in cells:
                    continue
                distance = abs(cells[inst][1] - (x0 + dx)) + abs(cells[inst][2] - (y0 + dy))
                if distance > worst[0]:
                    worst = (distance, f'{pin} to {inst}')
        print(f'{macro} {orient} farthest dout0 load {worst[0]:.0f} um ({worst[1]})')


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
