#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import Counter
from pathlib import Path

COLUMNS = ["name", "master", "kind", "x_um", "y_um", "orientation", "tie_net"]
ORIENTATIONS = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}
NAME = re.compile(r"spare_(\d+)_(?:(tie)|([a-z][a-z0-9_]*)_(\d+))")
MASTER = re.compile(r"sky130_fd_sc_hd__\w+")


def fail(text):
    print(f"spare table: {text}", file=sys.stderr)
    sys.exit(1)


# TABLE FILE
def read_spares(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    rows = list(csv.reader(lines))
    if not rows or rows[0] != COLUMNS:
        fail(f"{path}:1: header must be {','.join(COLUMNS)}")
    spares = []
    names = set()
    for number, row in enumerate(rows[1:], start=2):
        where = f"{path}:{number}"
        if len(row) != len(COLUMNS):
            fail(f"{where}: {len(row)} fields, not {len(COLUMNS)}")
        spare = dict(zip(COLUMNS, (field.strip() for field in row)))
        match = NAME.fullmatch(spare["name"])
        if not match:
            fail(f"{where}: name '{spare['name']}' is not spare_<group>_<kind>_<n> or spare_<group>_tie")
        group = match.group(1)
        kind = match.group(2) or match.group(3)
        if spare["name"] in names:
            fail(f"{where}: {spare['name']} is listed twice")
        names.add(spare["name"])
        if spare["kind"] != kind:
            fail(f"{where}: kind '{spare['kind']}' does not match the name {spare['name']}")
        if not MASTER.fullmatch(spare["master"]):
            fail(f"{where}: master '{spare['master']}' is not a sky130_fd_sc_hd cell")
        for axis in ("x_um", "y_um"):
            try:
                value = float(spare[axis])
            except ValueError:
                fail(f"{where}: {axis} '{spare[axis]}' is not a number")
            if not math.isfinite(value) or value < 0:
                fail(f"{where}: {axis} {spare[axis]} lies outside the die")
            spare[axis] = value
        if spare["orientation"] not in ORIENTATIONS:
            fail(f"{where}: orientation '{spare['orientation']}' is not one of {' '.join(sorted(ORIENTATIONS))}")
        ties = spare["tie_net"].split()
        own = {f"spare_{group}_low", f"spare_{group}_high"}
        if not ties or any(net not in own for net in ties) or f"spare_{group}_low" not in ties:
            fail(f"{where}: tie nets '{spare['tie_net']}' are not spare_{group}_low and, where needed, spare_{group}_high")
        spare["group"] = group
        spare["ties"] = ties
        spares.append(spare)
    if not spares:
        fail(f"{path}: no spare cells")
    groups = {}
    for spare in spares:
        groups.setdefault(spare["group"], []).append(spare)
    for group, members in groups.items():
        ties = [spare for spare in members if spare["kind"] == "tie"]
        if len(ties) != 1:
            fail(f"{path}: group {group} has {len(ties)} tie cells, not one")
        if len(members) < 2:
            fail(f"{path}: group {group} holds only its tie cell")
    return dict(sorted(groups.items(), key=lambda item: int(item[0])))


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def span(values):
    low, high = min(values), max(values)
    return f"{low:.1f}" if low == high else f"{low:.1f} to {high:.1f}"


# PAGE
def page(groups, source):
    spares = [spare for members in groups.values() for spare in members]
    mixes = {tuple(sorted(Counter((spare["kind"], spare["master"]) for spare in members).items()))
             for members in groups.values()}
    totals = Counter((spare["kind"], spare["master"]) for spare in spares)
    each = dict(next(iter(mixes))) if len(mixes) == 1 else {}
    kind_rows = [[kind, f"``{master}``", each.get((kind, master), "varies"), count]
                 for (kind, master), count in sorted(totals.items(), key=lambda item: (item[0][0] == "tie", item[0]))]

    group_rows = []
    cell_rows = []
    for group, members in groups.items():
        ties = sorted({net for spare in members for net in spare["ties"]})
        group_rows.append([group, len(members), span([spare["x_um"] for spare in members]),
                           span([spare["y_um"] for spare in members]), ", ".join(f"``{net}``" for net in ties)])
        for index, spare in enumerate(members):
            cell_rows.append([group if index == 0 else "", f"``{spare['name']}``", spare["master"].removeprefix("sky130_fd_sc_hd__"),
                              f"{spare['x_um']:.3f}", f"{spare['y_um']:.3f}", spare["orientation"],
                              " ".join(f"``{net}``" for net in spare["ties"])])

    text = [
        "PRATTLE-SIC spare cells",
        "=======================",
        "",
        f"Release 1.1 places {len(groups)} groups of spare cells for later metal-only changes,",
        f"{len(spares)} cells in all. They stand in free sites near the logic, more of them where",
        "the logic is denser, and none inside a macro or a placement blockage.",
        "",
        "Each group has its own tie cell ``spare_<group>_tie``. Its ``spare_<group>_low`` net",
        "holds every input of the group low, the flops' clock pins included, and its",
        "``spare_<group>_high`` net holds the reset of the reset flop inactive. The outputs",
        "are open.",
        "",
    ]
    text += simple_table(["kind", "master", "per group", "total"], kind_rows)
    text += [
        "Every spare cell and tie net is marked dont_touch in the database, so that",
        "repair leaves them alone. A metal-only change must lift the mark",
        "(``unset_dont_touch``) on the cells and nets that it rewires.",
        "",
        "Places are the lower-left corners of the cells in um, as in the DEF.",
        "",
        "Groups",
        "------",
        "",
    ]
    text += simple_table(["group", "cells", "x (um)", "y (um)", "tie nets"], group_rows)
    text += [
        "Cells",
        "-----",
        "",
    ]
    text += simple_table(["group", "cell", "master", "x (um)", "y (um)", "orientation", "tied to"], cell_rows)
    text += [
        f"This page is generated from ``{source}`` by ``eco/spare_table.py``.",
    ]
    return "\n".join(line.rstrip() for line in text).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Spare cell table as a reStructuredText page")
    parser.add_argument("table", type=Path, help="CSV written by the spares stage")
    parser.add_argument("--out", type=Path, help="page to write (default: standard output)")
    parser.add_argument("--source", help="name of the table as the page gives it (default: its path)")
    arguments = parser.parse_args()
    text = page(read_spares(arguments.table), arguments.source or arguments.table.as_posix())
    if arguments.out:
        arguments.out.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
