#!/usr/bin/env python3
"""Count the cells of final DEFs by kind, one column for each DEF.

Usage: cell_kinds.py LABEL=DEF [LABEL=DEF ...]

A clock tree cell is a buffer or inverter whose output drives a net marked USE CLOCK. A master that no
kind below takes stops the count, so that no cell goes uncounted.
"""
import re
import sys

KINDS = (
    ('macros', r'sky130_sram_'),
    ('spare cells', None),
    ('flops', r'__s?e?df|__sdf'),
    ('clock gates', r'__sdlclkp_|__dlclkp_'),
    ('clock tree buffers and inverters', None),
    ('delay cells', r'__dlygate|__dlymetal|__clkdlybuf|__dlybuf'),
    ('buffers and inverters', r'__buf_|__bufbuf_|__bufinv_|__inv_|__clkbuf_|__clkinv_|__clkinvlp_'),
    ('antenna diodes', r'__diode_'),
    ('tie cells', r'__conb_'),
    ('taps', r'__tapvpwrvgnd_'),
    ('fill and decap', r'__fill_|__decap_|__fakediode_'),
    ('logic', r'sky130_fd_sc_hd__'),
)


def count(path):
    text = open(path).read()
    start = text.index('\nCOMPONENTS ')
    end = text.index('\nEND COMPONENTS', start)
    nets_start = text.index('\nNETS ')
    nets_end = text.index('\nEND NETS', nets_start)
    clock_drivers = set()
    for statement in text[nets_start:nets_end].split(';'):
        if '+ USE CLOCK' in statement:
            clock_drivers.update(inst for inst, pin in re.findall(r'\( (\S+) (\S+) \)', statement) if pin in ('X', 'Y'))
    counts = {kind: 0 for kind, _ in KINDS}
    for name, master in re.findall(r'^\s*- (\S+) (\S+)', text[start:end], re.M):
        for kind, pattern in KINDS:
            if kind == 'spare cells':
                if name.startswith('spare_'):
                    break
                continue
            if kind == 'clock tree buffers and inverters':
                if name in clock_drivers and re.search(r'__(clk)?(buf|inv)', master):
                    break
                continue
            if re.search(pattern, master):
                break
        else:
            sys.exit(f'{path}: no kind for {name} ({master})')
        counts[kind] += 1
    return counts


def main(pairs):
    columns = []
    for pair in pairs:
        label, _, path = pair.partition('=')
        if not path:
            sys.exit(__doc__)
        columns.append((label, count(path)))
    print('kind\t' + '\t'.join(label for label, _ in columns))
    for kind, _ in KINDS:
        print(kind + '\t' + '\t'.join(str(counts[kind]) for _, counts in columns))
    standard = [sum(n for kind, n in counts.items() if kind not in ('macros', 'taps', 'fill and decap')) for _, counts in columns]
    print('standard cells without taps and fill\t' + '\t'.join(str(n) for n in standard))


if __name__ == '__main__':
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    main(sys.argv[1:])
