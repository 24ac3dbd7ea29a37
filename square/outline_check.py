#!/usr/bin/env python3
import argparse
import os
import re
import sys

REFERENCE_AREA_UM2 = 2965074.0  # die of release 1.2
AREA_MARGIN = 0.005
SQUARE_MARGIN = 0.005

failures = []


def fail(text):
    failures.append(text)
    print(f"OUTLINE FAIL: {text}")


class Unreadable(Exception):
    pass


# DEF HEADER AND ROWS
def read_def(path):
    units = die = None
    rows = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                if words[:3] != ["UNITS", "DISTANCE", "MICRONS"]:
                    raise Unreadable(f"{path}: units line '{line.strip()}'")
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise Unreadable(f"{path}: the die is not a rectangle of two corners: '{line.strip()}'")
                (x0, y0), (x1, y1) = [tuple(map(int, point)) for point in points]
                die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            elif words[0] == "ROW":
                found = re.match(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", line.strip())
                if not found:
                    raise Unreadable(f"{path}: row line '{line.strip()}'")
                name, site, x, y, orient, count, lines_by, step_x, step_y = found.groups()
                rows.append({"name": name, "site": site, "x": int(x), "y": int(y), "count": int(count),
                             "by": int(lines_by), "step": int(step_x), "step_y": int(step_y)})
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                break
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS line")
    if die is None:
        raise Unreadable(f"{path}: no DIEAREA")
    if not rows:
        raise Unreadable(f"{path}: no ROW")
    return units, die, rows


# SITE SIZE FROM THE TECHNOLOGY LEF
def read_site(path, name):
    text = open(path).read()
    found = re.search(rf"^\s*SITE {re.escape(name)}\s*$(.*?)^\s*END {re.escape(name)}\s*$", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no SITE {name}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", found.group(1))
    if not size:
        raise Unreadable(f"{path}: SITE {name} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def check(def_path, lef_path):
    units, die, rows = read_def(def_path)
    x0, y0, x1, y1 = die
    width = (x1 - x0) / units
    height = (y1 - y0) / units
    area = width * height
    print(f"die {width:.2f} x {height:.2f} um, area {area:,.0f} um2, width to height {width / height:.4f}")

    # SQUARENESS
    offset = abs(width - height) / max(width, height)
    if offset > SQUARE_MARGIN:
        side = "wider than tall" if width > height else "taller than wide"
        fail(f"die is {100 * offset:.3f}% {side}, limit {100 * SQUARE_MARGIN:.1f}% for a square")
    else:
        print(f"square within {100 * offset:.3f}% (limit {100 * SQUARE_MARGIN:.1f}%): pass")

    # AREA
    change = area / REFERENCE_AREA_UM2 - 1
    if area > REFERENCE_AREA_UM2:
        fail(f"area {area:,.0f} um2 is {100 * change:.3f}% above 1.2's {REFERENCE_AREA_UM2:,.0f} um2")
    elif -change > AREA_MARGIN:
        fail(f"area {area:,.0f} um2 is {-100 * change:.3f}% below 1.2's {REFERENCE_AREA_UM2:,.0f} um2, "
             f"limit {100 * AREA_MARGIN:.1f}%")
    else:
        print(f"area {-100 * change:.3f}% below 1.2's {REFERENCE_AREA_UM2:,.0f} um2 "
              f"(limit {100 * AREA_MARGIN:.1f}% below, never above): pass")

    # SITE AND ROW GRID
    sites = sorted({row["site"] for row in rows})
    if len(sites) != 1:
        raise Unreadable(f"{def_path}: rows on the sites {' '.join(sites)}, not on one")
    site_width_um, row_height_um = read_site(lef_path, sites[0])
    site_width = round(site_width_um * units)
    row_height = round(row_height_um * units)
    grid_faults = []
    if (x1 - x0) % site_width or (y1 - y0) % row_height:
        grid_faults.append(f"die of {(x1 - x0) / site_width:.2f} sites by {(y1 - y0) / row_height:.2f} rows "
                           f"is not a whole number of {site_width_um} x {row_height_um} um sites")
    off_grid = [row["name"] for row in rows
                if row["by"] != 1 or row["step"] != site_width or (row["x"] - x0) % site_width or (row["y"] - y0) % row_height]
    if off_grid:
        grid_faults.append(f"{len(off_grid)} rows off the site grid or not one site high, first {off_grid[0]}")
    outside = [row["name"] for row in rows
               if row["x"] < x0 or row["x"] + row["count"] * site_width > x1 or row["y"] < y0 or row["y"] + row_height > y1]
    if outside:
        grid_faults.append(f"{len(outside)} rows leave the die, first {outside[0]}")

    # Rows at one height may be cut by macros, but never overlap, and no row height is left empty.
    levels = {}
    for row in rows:
        levels.setdefault((row["y"] - y0) // row_height, []).append((row["x"], row["x"] + row["count"] * site_width, row["name"]))
    overlapping = []
    for spans in levels.values():
        spans.sort()
        overlapping += [second[2] for first, second in zip(spans, spans[1:]) if second[0] < first[1]]
    if overlapping:
        grid_faults.append(f"{len(overlapping)} rows overlap another row, first {overlapping[0]}")
    empty = [level for level in range(min(levels), max(levels) + 1) if level not in levels]
    if empty:
        grid_faults.append(f"{len(empty)} row heights between the lowest and highest row hold no row, first at "
                           f"{(y0 + empty[0] * row_height) / units:.2f} um")

    core = (min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["count"] * site_width for row in rows), max(row["y"] + row_height for row in rows))
    print(f"core rows {core[0] / units:.2f} to {core[2] / units:.2f} by {core[1] / units:.2f} to {core[3] / units:.2f} um, "
          f"{len(rows)} rows at {len(levels)} heights")
    for text in grid_faults:
        fail(text)
    if not grid_faults:
        print(f"grid {(x1 - x0) // site_width} sites by {(y1 - y0) // row_height} rows of "
              f"{site_width_um} x {row_height_um} um ({sites[0]}): pass")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", default=os.environ.get("TECH_LEF"), help="technology LEF with the site (default: TECH_LEF)")
    options = parser.parse_args()
    try:
        if not options.lef:
            raise Unreadable("no technology LEF for the site (give --lef or TECH_LEF)")
        check(options.def_path, options.lef)
    except (OSError, Unreadable, ValueError) as error:
        fail(f"not checked: {error}")
    if failures:
        print(f"outline: {len(failures)} faults")
        sys.exit(1)
    print("outline: pass")


if __name__ == "__main__":
    main()
