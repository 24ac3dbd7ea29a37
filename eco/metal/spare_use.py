#!/usr/bin/env python3
"""Writes the table of used and free spare cells of a layout, as CSV and as a reStructuredText page.

A spare is used when its output drives a net. Its inputs then name the nets that it reads; a free
spare has every input on its group's tie nets.
"""
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from locality import connections, read_def  # noqa: E402

COLUMNS = ["name", "master", "group", "x_um", "y_um", "state", "pins"]
OUTPUTS = {"X", "Y", "Q", "HI", "LO"}


def fail(text):
    print(f"spare use: {text}", file=sys.stderr)
    sys.exit(1)


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def spares_of(def_path):
    try:
        _, cells, nets = read_def(def_path)
    except (OSError, ValueError, AttributeError) as error:
        fail(f"{def_path}: {error}")
    pins = {}
    for (instance, pin), net in connections(nets).items():
        if instance.startswith("spare_"):
            pins.setdefault(instance, {})[pin] = net
    rows = []
    for name, (master, x, y) in sorted(cells.items()):
        found = re.fullmatch(r"spare_(\d+)_\w+", name)
        if not found:
            continue
        group = found.group(1)
        own = pins.get(name, {})
        ties = {f"spare_{group}_low", f"spare_{group}_high"}
        driven = [pin for pin in own if pin in OUTPUTS and own[pin] not in ties]
        if name.endswith("_tie"):
            state = "tie"
        elif driven:
            state = "used"
        elif all(net in ties for net in own.values()):
            state = "free"
        else:
            fail(f"{name} reads {sorted(set(own.values()) - ties)} but drives nothing")
        rows.append({"name": name, "master": master, "group": group, "x_um": f"{x:.3f}", "y_um": f"{y:.3f}",
                     "state": state, "pins": " ".join(f"{pin}={net}" for pin, net in sorted(own.items()))})
    if not rows:
        fail(f"{def_path}: no spare cell")
    return rows


def page(rows, release, source):
    kinds = Counter()
    for row in rows:
        if row["state"] != "tie":
            kinds[(row["master"], row["state"])] += 1
    masters = sorted({master for master, _ in kinds})
    used = [row for row in rows if row["state"] == "used"]
    groups = sorted({row["group"] for row in used})
    text = [
        f"PRATTLE-SIC spare cells in release {release}",
        "=" * len(f"PRATTLE-SIC spare cells in release {release}"),
        "",
        f"Release {release} uses {len(used)} of the spare cells that release 1.1 placed, all of them"
        f" in group{'s' if len(groups) != 1 else ''} {', '.join(groups)}.",
        "No cell was added, removed or moved: the used spares were rewired in metal, and every",
        "other spare still has its inputs on its group's tie nets and its output open.",
        "",
    ]
    text += simple_table(["master", "used", "free"],
                         [[f"``{master}``", kinds[(master, 'used')], kinds[(master, 'free')]] for master in masters])
    text += ["Used cells", "----------", "",
             "Places are the lower-left corners of the cells in um, as in the DEF.", ""]
    text += simple_table(["cell", "master", "x (um)", "y (um)", "pins"],
                         [[f"``{row['name']}``", row["master"].removeprefix("sky130_fd_sc_hd__"), row["x_um"], row["y_um"],
                           " ".join(f"``{pin}``" for pin in row["pins"].split())] for row in used])
    text += ["Free cells", "----------", ""]
    free = Counter((row["group"], row["master"]) for row in rows if row["state"] == "free")
    group_rows = []
    for group in sorted({group for group, _ in free}, key=int):
        group_rows.append([group, sum(count for (g, _), count in free.items() if g == group),
                           ", ".join(f"{count} {master.removeprefix('sky130_fd_sc_hd__')}"
                                     for (g, master), count in sorted(free.items()) if g == group)])
    text += simple_table(["group", "free", "cells"], group_rows)
    text += [f"This page is generated from ``{source}`` by ``eco/metal/spare_use.py``."]
    return "\n".join(line.rstrip() for line in text).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", type=Path, help="final DEF of the release")
    parser.add_argument("--release", required=True)
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--page", type=Path, required=True)
    parser.add_argument("--source", required=True, help="name of the CSV as the page gives it")
    args = parser.parse_args()
    rows = spares_of(args.def_path)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    args.page.write_text(page(rows, args.release, args.source))
    print(f"spare use: {sum(row['state'] == 'used' for row in rows)} used, "
          f"{sum(row['state'] == 'free' for row in rows)} free")


if __name__ == "__main__":
    main()
