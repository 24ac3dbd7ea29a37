#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

ENTRY_LINES = 4
TILE = 100.0           # um, for the text table
PIXELS_PER_GCELL = 4

ROTATED = {"R90", "R270", "MXR90", "MYR90", "FE", "FW", "E", "W"}  # DEF turns that swap width and height


def fail(text):
    print(f"congestion map: {text}", file=sys.stderr)
    sys.exit(1)


# CONGESTION REPORT
def read_report(path):
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if len(lines) % ENTRY_LINES:
        fail(f"{path}: {len(lines)} lines, not whole entries of {ENTRY_LINES}")
    entries = []
    for start in range(0, len(lines), ENTRY_LINES):
        kind, sources, comment, box = (line.strip() for line in lines[start:start + ENTRY_LINES])
        number = start + 1
        match = re.fullmatch(r"violation type: (Horizontal|Vertical) congestion", kind)
        if not match:
            fail(f"{path}:{number}: unexpected line '{kind}'")
        direction = match.group(1)[0]
        if not sources.startswith("srcs:"):
            fail(f"{path}:{number + 1}: unexpected line '{sources[:60]}'")
        figures = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", comment)
        if not figures:
            fail(f"{path}:{number + 2}: unexpected line '{comment}'")
        corners = re.fullmatch(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer .*", box)
        if not corners:
            fail(f"{path}:{number + 3}: unexpected line '{box}'")
        capacity, usage, congestion = (int(value) for value in figures.groups())
        x1, y1, x2, y2 = (float(value) for value in corners.groups())
        entries.append((direction, x1, y1, x2, y2, capacity, congestion))
    return entries


# LAYOUT OUTLINE
def read_macro_sizes(lef_path):
    sizes = {}
    name = None
    for line in lef_path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            name = None
    if not sizes:
        fail(f"{lef_path}: no MACRO with a SIZE")
    return sizes


def read_layout(def_path, sizes):
    text = def_path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and components):
        fail(f"{def_path}: no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())
    macros = []
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in sizes:
            continue
        placed = re.search(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not placed:
            fail(f"{def_path}: macro {words[1]} is not placed")
        width, height = sizes[words[2]]
        if placed.group(3) in ROTATED:
            width, height = height, width
        x, y = int(placed.group(1)) / scale, int(placed.group(2)) / scale
        macros.append((words[1], x, y, x + width, y + height))
    if not macros:
        fail(f"{def_path}: no instance of {', '.join(sorted(sizes))}")
    return die_box, macros


# TILE TABLE
def write_table(path, entries, die_box, report_name):
    tiles = {}
    for direction, x1, y1, x2, y2, capacity, congestion in entries:
        key = (int((x1 + x2) / 2 // TILE), int((y1 + y2) / 2 // TILE))
        horizontal, vertical = tiles.get(key, (0, 0))
        if direction == "H":
            horizontal += congestion
        else:
            vertical += congestion
        tiles[key] = (horizontal, vertical)
    total_h = sum(value[0] for value in tiles.values())
    total_v = sum(value[1] for value in tiles.values())
    rows = sorted(tiles.items(), key=lambda item: (-sum(item[1]), item[0]))
    with path.open("w") as table:
        table.write(f"source {report_name}\n")
        table.write(f"die {die_box[2] - die_box[0]:.2f} x {die_box[3] - die_box[1]:.2f} um, tiles of {TILE:.0f} um\n")
        table.write(f"congested gcells {len(entries)}, congestion horizontal {total_h} vertical {total_v} total {total_h + total_v}\n\n")
        table.write(f"{'x (um)':>11} {'y (um)':>11} {'horizontal':>10} {'vertical':>8} {'total':>6}\n")
        for (column, row), (horizontal, vertical) in rows:
            x_range = f"{column * TILE:.0f}-{(column + 1) * TILE:.0f}"
            y_range = f"{row * TILE:.0f}-{(row + 1) * TILE:.0f}"
            table.write(f"{x_range:>11} {y_range:>11} {horizontal:>10} {vertical:>8} {horizontal + vertical:>6}\n")
    return total_h + total_v


# HEAT MAP
def heat_colour(share):
    # yellow through orange to dark red as congestion grows
    share = max(0.0, min(1.0, share))
    if share < 0.5:
        return (255, int(230 - 250 * share), 40)
    return (int(255 - 230 * (share - 0.5)), int(105 - 210 * (share - 0.5)), 40)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(path, entries, die_box, macros):
    if entries:
        gcell = min(x2 - x1 for _, x1, _, x2, _, _, _ in entries)
    else:
        gcell = 6.9
    scale = PIXELS_PER_GCELL / gcell
    width = int((die_box[2] - die_box[0]) * scale) + 1
    height = int((die_box[3] - die_box[1]) * scale) + 1
    pixels = bytearray([250, 250, 250] * width * height)

    def fill(box, colour):
        x1, y1, x2, y2 = box
        left = max(0, int((x1 - die_box[0]) * scale))
        right = min(width, int((x2 - die_box[0]) * scale))
        top = max(0, height - int((y2 - die_box[1]) * scale))
        bottom = min(height, height - int((y1 - die_box[1]) * scale))
        run = bytes(colour) * (right - left)
        for row in range(top, bottom):
            pixels[(row * width + left) * 3:(row * width + right) * 3] = run

    for _, x1, y1, x2, y2 in macros:
        fill((x1, y1, x2, y2), (120, 120, 130))
        fill((x1 + 1, y1 + 1, x2 - 1, y2 - 1), (185, 185, 195))

    # Both directions of one gcell add up, so the worst gcell sets the top of the scale.
    summed = {}
    for _, x1, y1, x2, y2, _, congestion in entries:
        key = (round(x1, 3), round(y1, 3), round(x2, 3), round(y2, 3))
        summed[key] = summed.get(key, 0) + congestion
    worst = max(summed.values(), default=1)
    for box, congestion in summed.items():
        fill(box, heat_colour(congestion / worst))

    fill((die_box[0], die_box[1], die_box[2], die_box[1] + 1 / scale), (0, 0, 0))
    fill((die_box[0], die_box[3] - 1 / scale, die_box[2], die_box[3]), (0, 0, 0))
    fill((die_box[0], die_box[1], die_box[0] + 1 / scale, die_box[3]), (0, 0, 0))
    fill((die_box[2] - 1 / scale, die_box[1], die_box[2], die_box[3]), (0, 0, 0))
    write_png(path, width, height, pixels)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Heat map and tile table of the router's congestion report.")
    parser.add_argument("report", type=Path)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--macro-lef", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder for congestion.png and congestion_tiles.txt")
    arguments = parser.parse_args()

    for needed in (arguments.report, arguments.def_path, arguments.macro_lef):
        if not needed.is_file():
            fail(f"{needed} is missing")
    entries = read_report(arguments.report)
    die_box, macros = read_layout(arguments.def_path, read_macro_sizes(arguments.macro_lef))
    arguments.out.mkdir(parents=True, exist_ok=True)
    total = write_table(arguments.out / "congestion_tiles.txt", entries, die_box, arguments.report.name)
    worst = draw_map(arguments.out / "congestion.png", entries, die_box, macros)
    print(f"congestion map: {len(entries)} congested gcells, total {total}, worst gcell {worst if entries else 0}, "
          f"{len(macros)} macros, written to {arguments.out}")


if __name__ == "__main__":
    main()
