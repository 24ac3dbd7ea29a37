#!/usr/bin/env python3
import argparse
import copy
import pathlib
import re
import sys


def nm(value):
    return round(value * 1000)


def um(value):
    return f"{value / 1000:,.2f}"


class CountError(Exception):
    pass


# CORE AND MACRO (um)
CORE_LEFT = nm(10.12)
CORE_BOTTOM = nm(10.88)
CORE_RIGHT = nm(1711.66)
CORE_TOP = nm(1710.88)
MACRO_LONG = nm(479.78)
MACRO_SHORT = nm(397.5)
MACROS = (
    "u_res_a0_b0", "u_res_a0_b1", "u_res_a1_b0", "u_res_a1_b1",
    "u_res_a2_b0", "u_res_a2_b1", "u_res_a3_b0", "u_res_a3_b1",
    "u_chan_b0", "u_chan_b1",
)

# ROUTING MODEL
# The model of the floorplan notes: 70% of the met2 to met4 tracks are usable after power straps and
# vias, and 30% of met1, which the cells' pins and rails mostly take.
# layer, direction, pitch, share counted (%), what takes the rest
LAYERS = (
    ("met1", "horizontal", nm(0.34), 30, "rails, cell pins, straps and vias"),
    ("met2", "vertical", nm(0.46), 70, "straps and vias"),
    ("met3", "horizontal", nm(0.68), 70, "straps and vias"),
    ("met4", "vertical", nm(0.92), 70, "straps and vias"),
)
# A pin takes one track of its layer along the edge.
PIN_LAYERS = {"west": ("met3", nm(0.68)), "east": ("met3", nm(0.68)), "north": ("met2", nm(0.46)), "south": ("met2", nm(0.46))}

# TRAFFIC
PINS = {"west": 131, "north": 27, "east": 44, "south": 103}
PIN_GROUPS = {"west": "chip sample pins", "north": "tap pins", "east": "symbol pins", "south": "south pins"}
BANK_PORT = 110
CHANNEL_PORT = 79


def half(count):
    return -(-count // 2)


# ARRANGEMENTS
# A macro is given by its lower left corner in um and whether it is turned a quarter. A channel lies
# between the facing edges of two macros. An edge lists its open stretches (each between two macros
# flush with it), the channels that pins placed there run into, and the channels of the macro line in
# front of it, over which pins that do not fit the stretches are shared evenly.
NORTH_ROW = {
    "u_res_a0_b0": (10.12, 1231.10, True),
    "u_res_a0_b1": (450.74, 1231.10, True),
    "u_res_a2_b0": (873.54, 1231.10, True),
    "u_res_a2_b1": (1314.16, 1231.10, True),
}
NORTH_ROW_CHANNELS = [
    ("pair_a0", "vertical", "u_res_a0_b0", "u_res_a0_b1", [("A0 bank port", BANK_PORT)]),
    ("middle", "vertical", "u_res_a0_b1", "u_res_a2_b0", []),
    ("pair_a2", "vertical", "u_res_a2_b0", "u_res_a2_b1", [("A2 bank port", BANK_PORT)]),
]
NORTH_ROW_TAPS = ("north", [("u_res_a0_b1", "u_res_a2_b0")], ["middle"], ["pair_a0", "middle", "pair_a2"])
ROW_CHANNELS = CORE_RIGHT - CORE_LEFT - 4 * MACRO_SHORT

ARRANGEMENTS = {
    "A": {
        "expected_pass": False,
        "description": (
            "Arrangement A is the first one placed (R56). "
            "The A0 and A2 pairs are turned a quarter across the north edge, with their pair channels "
            "opening south and the taps placed in the middle channel. "
            f"The north row leaves {um(ROW_CHANNELS)} um across the core for its three channels. "
            "The A1 and A3 pairs stand upright in the south-west and south-east corners, each across "
            "a horizontal pair channel that opens toward the centre. "
            "The channel banks stand back to back in the centre below the north row, "
            "and the side strips between them and the corner stacks lead up to the logic above the stacks."
        ),
        "macros": {
            **NORTH_ROW,
            "u_res_a1_b0": (10.12, 10.88, False),
            "u_res_a1_b1": (10.12, 468.38, False),
            "u_res_a3_b0": (1231.88, 10.88, False),
            "u_res_a3_b1": (1231.88, 468.38, False),
            "u_chan_b0": (621.00, 386.10, False),
            "u_chan_b1": (621.00, 783.60, False),
        },
        "channels": NORTH_ROW_CHANNELS + [
            ("upper", "horizontal", "u_chan_b1", "u_res_a0_b1",
             [("u_chan_b1 port", CHANNEL_PORT), (PIN_GROUPS["north"], PINS["north"])]),
            ("pair_a1", "horizontal", "u_res_a1_b0", "u_res_a1_b1", [("A1 bank port", BANK_PORT)]),
            ("pair_a3", "horizontal", "u_res_a3_b0", "u_res_a3_b1", [("A3 bank port", BANK_PORT)]),
            ("west_strip", "vertical", "u_res_a1_b1", "u_chan_b0",
             [("A1 bank port", BANK_PORT), (f"{PIN_GROUPS['south']} (half)", half(PINS["south"])),
              ("u_chan_b0 port (half)", half(CHANNEL_PORT))]),
            ("east_strip", "vertical", "u_chan_b0", "u_res_a3_b1",
             [("A3 bank port", BANK_PORT), (f"{PIN_GROUPS['south']} (half)", half(PINS["south"])),
              ("u_chan_b0 port (half)", half(CHANNEL_PORT))]),
        ],
        "edges": [
            ("west", [("u_res_a1_b1", "u_res_a0_b0")], [], ["pair_a1"]),
            NORTH_ROW_TAPS,
            ("east", [("u_res_a3_b1", "u_res_a2_b1")], [], ["pair_a3"]),
            ("south", [("u_res_a1_b0", "u_res_a3_b0")], [], []),
        ],
    },
    "B": {
        "expected_pass": False,
        "description": (
            "Arrangement B has three columns of four upright macros. "
            "The A1 and A0 pairs fill the west column and the A3 and A2 pairs the east column, "
            "each pair facing port 0 to port 0 across a 48 um pair channel that opens toward the centre, "
            "with a 14 um channel between the two pairs of a column. "
            "In the middle column ``u_chan_b0`` takes the bottom slot and ``u_chan_b1`` the top slot, "
            "each with port 0 toward the centre, and the two middle slots are left empty for the logic. "
            f"The {um(CORE_RIGHT - CORE_LEFT - 3 * MACRO_LONG)} um left across the core goes to the two strips between the columns, "
            "so the side columns stand flush with the core edges and no pin strip is drawn."
        ),
        "macros": {
            "u_res_a1_b0": (10.12, 10.88, False),
            "u_res_a1_b1": (10.12, 456.38, False),
            "u_res_a0_b0": (10.12, 867.88, False),
            "u_res_a0_b1": (10.12, 1313.38, False),
            "u_chan_b0": (621.00, 10.88, False),
            "u_chan_b1": (621.00, 1313.38, False),
            "u_res_a3_b0": (1231.88, 10.88, False),
            "u_res_a3_b1": (1231.88, 456.38, False),
            "u_res_a2_b0": (1231.88, 867.88, False),
            "u_res_a2_b1": (1231.88, 1313.38, False),
        },
        "channels": [
            ("pair_a1", "horizontal", "u_res_a1_b0", "u_res_a1_b1", [("A1 bank port", BANK_PORT)]),
            ("west_gap", "horizontal", "u_res_a1_b1", "u_res_a0_b0", []),
            ("pair_a0", "horizontal", "u_res_a0_b0", "u_res_a0_b1", [("A0 bank port", BANK_PORT)]),
            ("pair_a3", "horizontal", "u_res_a3_b0", "u_res_a3_b1", [("A3 bank port", BANK_PORT)]),
            ("east_gap", "horizontal", "u_res_a3_b1", "u_res_a2_b0", []),
            ("pair_a2", "horizontal", "u_res_a2_b0", "u_res_a2_b1", [("A2 bank port", BANK_PORT)]),
            ("west_strip", "vertical", "u_res_a1_b0", "u_chan_b0", []),
            ("east_strip", "vertical", "u_chan_b0", "u_res_a3_b0", []),
        ],
        "edges": [
            ("west", [], [], ["pair_a1", "west_gap", "pair_a0"]),
            ("north", [("u_res_a0_b1", "u_chan_b1"), ("u_chan_b1", "u_res_a2_b1")],
             ["west_strip", "east_strip"], ["west_strip", "east_strip"]),
            ("east", [], [], ["pair_a3", "east_gap", "pair_a2"]),
            ("south", [("u_res_a1_b0", "u_chan_b0"), ("u_chan_b0", "u_res_a3_b0")],
             ["west_strip", "east_strip"], ["west_strip", "east_strip"]),
        ],
    },
    "C": {
        "expected_pass": False,
        "description": (
            "Arrangement C has four macros turned a quarter across each of the north and south edges. "
            "The north row is that of arrangement A, and the south row holds the A1 and A3 pairs in the "
            "same columns with their pair channels opening north. "
            "The channel banks stand side by side in the centre."
        ),
        "macros": {
            **NORTH_ROW,
            "u_res_a1_b0": (10.12, 10.88, True),
            "u_res_a1_b1": (450.74, 10.88, True),
            "u_res_a3_b0": (873.54, 10.88, True),
            "u_res_a3_b1": (1314.16, 10.88, True),
            "u_chan_b0": (381.01, 662.13, False),
            "u_chan_b1": (860.79, 662.13, False),
        },
        "channels": NORTH_ROW_CHANNELS + [
            ("pair_a1", "vertical", "u_res_a1_b0", "u_res_a1_b1", [("A1 bank port", BANK_PORT)]),
            ("middle_south", "vertical", "u_res_a1_b1", "u_res_a3_b0", []),
            ("pair_a3", "vertical", "u_res_a3_b0", "u_res_a3_b1", [("A3 bank port", BANK_PORT)]),
        ],
        "edges": [
            ("west", [("u_res_a1_b0", "u_res_a0_b0")], [], []),
            NORTH_ROW_TAPS,
            ("east", [("u_res_a3_b1", "u_res_a2_b1")], [], []),
            ("south", [("u_res_a1_b1", "u_res_a3_b0")], ["middle_south"], ["pair_a1", "middle_south", "pair_a3"]),
        ],
    },
    "D": {
        "expected_pass": True,
        "description": (
            "Arrangement D is the built floorplan. "
            "The north row is that of arrangement A with a 14 um middle channel, which holds the tap "
            "pins one met2 track apart, and two 48.77 um pair channels. "
            "Below it, three upright stacks stand on the south edge: the A1 pair in the south-west corner, "
            "the channel banks in the centre and the A3 pair in the south-east corner, each across an "
            "80.32 um horizontal channel. The A1 and A3 pair channels open toward the strips between "
            "the stacks, and the channel bank channel opens to both. "
            "Channel bank 0 faces the logic band between the stacks and the north row directly. "
            "The south pins stand at the foot of the two strips, which lead up to the band."
        ),
        "macros": {
            "u_res_a0_b0": (10.12, 1231.10, True),
            "u_res_a0_b1": (456.39, 1231.10, True),
            "u_res_a2_b0": (867.89, 1231.10, True),
            "u_res_a2_b1": (1314.16, 1231.10, True),
            "u_res_a1_b0": (10.12, 10.88, False),
            "u_res_a1_b1": (10.12, 488.70, False),
            "u_res_a3_b0": (1231.88, 10.88, False),
            "u_res_a3_b1": (1231.88, 488.70, False),
            "u_chan_b1": (621.00, 10.88, False),
            "u_chan_b0": (621.00, 488.70, False),
        },
        "channels": [
            ("pair_a0", "vertical", "u_res_a0_b0", "u_res_a0_b1", [("A0 bank port", BANK_PORT)]),
            ("middle", "vertical", "u_res_a0_b1", "u_res_a2_b0", []),
            ("pair_a2", "vertical", "u_res_a2_b0", "u_res_a2_b1", [("A2 bank port", BANK_PORT)]),
            ("pair_a1", "horizontal", "u_res_a1_b0", "u_res_a1_b1", [("A1 bank port", BANK_PORT)]),
            ("channel_pair", "horizontal", "u_chan_b1", "u_chan_b0", [("u_chan_b1 port", CHANNEL_PORT)]),
            ("pair_a3", "horizontal", "u_res_a3_b0", "u_res_a3_b1", [("A3 bank port", BANK_PORT)]),
            ("west_strip", "vertical", "u_res_a1_b1", "u_chan_b0",
             [("A1 bank port", BANK_PORT), ("u_chan_b1 port (half)", half(CHANNEL_PORT))]),
            ("east_strip", "vertical", "u_chan_b0", "u_res_a3_b1",
             [("A3 bank port", BANK_PORT), ("u_chan_b1 port (half)", half(CHANNEL_PORT))]),
        ],
        "edges": [
            ("west", [("u_res_a1_b1", "u_res_a0_b0")], [], ["pair_a1"]),
            ("north", [("u_res_a0_b1", "u_res_a2_b0")], ["middle"], ["pair_a0", "middle", "pair_a2"]),
            ("east", [("u_res_a3_b1", "u_res_a2_b1")], [], ["pair_a3"]),
            ("south", [("u_res_a1_b0", "u_chan_b1"), ("u_chan_b1", "u_res_a3_b0")],
             ["west_strip", "east_strip"], ["west_strip", "east_strip"]),
        ],
    },
}

# The floorplan script of the built arrangement reports these channels.
BUILT = "D"
FLOORPLAN_CHANNELS = ("pair_a0", "pair_a2", "middle", "pair_a1", "pair_a3", "channel_pair")
TURNED_ORIENTATIONS = ("R90", "R270", "MXR90", "MYR90")


# GEOMETRY
def macro_boxes(arrangement):
    if sorted(arrangement["macros"]) != sorted(MACROS):
        raise CountError(f"macro table holds {sorted(arrangement['macros'])}")
    boxes = {}
    for name, (x, y, turned) in arrangement["macros"].items():
        width, height = (MACRO_SHORT, MACRO_LONG) if turned else (MACRO_LONG, MACRO_SHORT)
        box = (nm(x), nm(y), nm(x) + width, nm(y) + height)
        if box[0] < CORE_LEFT or box[1] < CORE_BOTTOM or box[2] > CORE_RIGHT or box[3] > CORE_TOP:
            raise CountError(f"{name} at {um(box[0])} {um(box[1])} leaves the core")
        for other, other_box in boxes.items():
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                raise CountError(f"{name} overlaps {other}")
        boxes[name] = box
    return boxes


def channel_span(boxes, direction, first, second):
    low_box, high_box = boxes[first], boxes[second]
    if direction == "vertical":
        low, high = low_box[2], high_box[0]
        along = min(low_box[3], high_box[3]) - max(low_box[1], high_box[1])
    else:
        low, high = low_box[3], high_box[1]
        along = min(low_box[2], high_box[2]) - max(low_box[0], high_box[0])
    if high <= low or along <= 0:
        raise CountError(f"{first} and {second} do not face each other across a {direction} channel")
    return low, high, along


def edge_stretch(boxes, edge, first, second):
    flush = {"west": (0, CORE_LEFT), "south": (1, CORE_BOTTOM), "east": (2, CORE_RIGHT), "north": (3, CORE_TOP)}
    index, line = flush[edge]
    for name in (first, second):
        if boxes[name][index] != line:
            raise CountError(f"{name} is not flush with the {edge} edge")
    direction = "vertical" if edge in ("north", "south") else "horizontal"
    low, high, _ = channel_span(boxes, direction, first, second)
    return high - low


# TRACKS
def usable_tracks(direction, low, high):
    total = 0
    for layer, layer_direction, pitch, percent, _ in LAYERS:
        if layer_direction != direction:
            continue
        total += (high - low) // pitch * percent // 100
    return total


def width_needed(direction, low, high, nets):
    for step in range(0, 200001):
        if usable_tracks(direction, low, high + 10 * step) >= nets:
            return high + 10 * step - low
    raise CountError(f"no width up to 2 mm carries {nets} nets")


def shares(total, parts):
    if parts == 0:
        return []
    base, extra = divmod(total, parts)
    return [base + (1 if i < extra else 0) for i in range(parts)]


# COUNT
def count(arrangement):
    boxes = macro_boxes(arrangement)
    names = [channel[0] for channel in arrangement["channels"]]
    if len(set(names)) != len(names):
        raise CountError("channel names repeat")
    traffic = {name: list(items) for name, _, _, _, items in arrangement["channels"]}

    edge_rows = []
    for edge, stretches, into, line in arrangement["edges"]:
        for name in into + line:
            if name not in traffic:
                raise CountError(f"{edge} pins name unknown channel {name}")
        pins = PINS[edge]
        lengths = [edge_stretch(boxes, edge, first, second) for first, second in stretches]
        places = sum(length // PIN_LAYERS[edge][1] for length in lengths)
        targets = into if places >= pins else line
        if places < pins and not line:
            raise CountError(f"{edge} pins do not fit their stretch and have no macro line to cross")
        for name, share in zip(targets, shares(pins, len(targets))):
            traffic[name].append((PIN_GROUPS[edge], share))
        edge_rows.append({
            "name": PIN_GROUPS[edge], "direction": f"{edge} edge", "width": sum(lengths), "usable": places,
            "nets": pins, "margin": places - pins, "verdict": "open" if places >= pins else "shared",
            "traffic": ("into " if places >= pins else "shared over ") + ", ".join(targets) if targets else "into the logic",
        })

    rows = []
    for name, direction, first, second, _ in arrangement["channels"]:
        low, high, along = channel_span(boxes, direction, first, second)
        usable = usable_tracks(direction, low, high)
        nets = sum(number for _, number in traffic[name])
        rows.append({
            "name": name, "direction": direction, "low": low, "high": high, "width": high - low,
            "along": along, "usable": usable, "nets": nets, "margin": usable - nets,
            "passed": usable >= nets, "verdict": "pass" if usable >= nets else "fail",
            "traffic": ", ".join(f"{label} {number}" for label, number in traffic[name]) or "none",
        })
    return rows, edge_rows


def limiting(rows):
    worst = min(row["margin"] for row in rows)
    return [row for row in rows if row["margin"] == worst]


def judge(key, rows):
    failed = [row["name"] for row in rows if not row["passed"]]
    expected = ARRANGEMENTS[key]["expected_pass"]
    if expected and failed:
        return f"arrangement {key} is expected to pass but fails at {', '.join(failed)}"
    if not expected and not failed:
        return f"arrangement {key} is expected to fail but passes every channel"
    return None


# FLOORPLAN LOG
def cross_check(path):
    if not path.is_file():
        raise CountError(f"floorplan log {path} not found")
    slots, channels = {}, {}
    for line in path.read_text().splitlines():
        if line.startswith("slot "):
            match = re.fullmatch(r"slot (\S+) (\S+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", line)
            if not match:
                raise CountError(f"unparsed slot line: {line}")
            slots[match[1]] = (match[2], tuple(nm(float(value)) for value in match.groups()[2:]))
        elif line.startswith("channel "):
            match = re.fullmatch(r"channel (\S+) ([\d.]+) x ([\d.]+) um", line)
            if not match:
                raise CountError(f"unparsed channel line: {line}")
            channels[match[1]] = (nm(float(match[2])), nm(float(match[3])))

    built = ARRANGEMENTS[BUILT]
    boxes = macro_boxes(built)
    differences = []
    if sorted(slots) != sorted(MACROS):
        differences.append(f"slots in the log: {sorted(slots)}")
    for name, (orientation, box) in slots.items():
        if name not in boxes:
            continue
        if any(abs(logged - table) > 5 for logged, table in zip(box, boxes[name])):
            differences.append(f"{name} at {' '.join(um(v) for v in box)} in the log, "
                               f"{' '.join(um(v) for v in boxes[name])} in the table")
        if (orientation in TURNED_ORIENTATIONS) != built["macros"][name][2]:
            differences.append(f"{name} is {orientation} in the log")
    if sorted(channels) != sorted(FLOORPLAN_CHANNELS):
        differences.append(f"channels in the log: {sorted(channels)}")
    spans = {name: channel_span(boxes, direction, first, second)
             for name, direction, first, second, _ in built["channels"]}
    directions = {name: direction for name, direction, _, _, _ in built["channels"]}
    for name, (x_size, y_size) in channels.items():
        if name not in spans:
            continue
        low, high, along = spans[name]
        table = (high - low, along) if directions[name] == "vertical" else (along, high - low)
        if abs(x_size - table[0]) > 5 or abs(y_size - table[1]) > 5:
            differences.append(f"channel {name} is {um(x_size)} x {um(y_size)} um in the log, "
                               f"{um(table[0])} x {um(table[1])} um in the table")
    return len(slots), len(channels), differences


# REPORT
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines + [""]


def signed(value):
    return f"{value:+d}" if value else "0"


def verdict_sentence(key, rows):
    worst = limiting(rows)
    names = " and ".join(f"``{row['name']}``" for row in worst)
    first = worst[0]
    each = ", each" if len(worst) > 1 else ""
    noun = "channels are" if len(worst) > 1 else "channel is"
    figures = f"{first['usable']} usable tracks for {first['nets']} nets (margin {signed(first['margin'])})"
    failed = [f"``{row['name']}``" for row in rows if not row["passed"]]
    if not failed:
        return f"Arrangement {key} passes the count, and its tightest {noun} {names}{each} with {figures}."
    needs = [um(width_needed(row["direction"], row["low"], row["high"], row["nets"])) for row in worst]
    need_text = f"{needs[0]} um" if len(set(needs)) == 1 else " and ".join(needs) + " um"
    failed_text = ", ".join(failed[:-1]) + " and " + failed[-1] if len(failed) > 1 else failed[0]
    return (f"Arrangement {key} fails the count at {failed_text}, and its limiting {noun} {names}{each} "
            f"with {figures}, which would need {need_text} to pass.")


def report(results):
    model = (
        "For every channel we count the nets that must run along it against the tracks that run the "
        "same way, which are met2 and met4 in a vertical channel and met1 and met3 in a horizontal one "
        "(met5 carries only the supply grid). Each layer gives the channel width over its pitch, "
        "rounded down, and the share in the table is counted, again rounded down, as in the 1.0 "
        f"counts. A residual bank port sends {BANK_PORT} signals out of the mouth of its pair channel, "
        f"and a channel bank port has {CHANNEL_PORT}. A pin takes one track of its layer along the edge "
        "(met3 on the west and east edges, met2 on the north and south). Pins that fit the open "
        "stretches of their edge run into the channel or the logic behind them, and otherwise they "
        "are shared evenly over the channels of the macro line in front of their edge. A channel "
        "passes when its margin (usable tracks less nets) is zero or more."
    )
    lines = [".. generated by square/channel_counts.py; do not edit", "", model, ""]
    lines += list_table(
        "Usable tracks",
        ["layer", "direction", "pitch (um)", "counted", "taken by"],
        [[layer, direction, um(pitch), f"{percent}%", reason]
         for layer, direction, pitch, percent, reason in LAYERS])

    header = ["channel", "direction", "width (um)", "usable tracks", "nets", "margin", "verdict", "traffic"]
    for key, (rows, edge_rows) in results.items():
        lines += [ARRANGEMENTS[key]["description"], ""]
        cells = [[f"``{row['name']}``", row["direction"], um(row["width"]), row["usable"], row["nets"],
                  signed(row["margin"]), row["verdict"], row["traffic"]] for row in rows]
        cells += [[row["name"], row["direction"], um(row["width"]), row["usable"], row["nets"],
                   signed(row["margin"]), row["verdict"], row["traffic"]] for row in edge_rows]
        lines += list_table(f"Arrangement {key}", header, cells)
        lines += [verdict_sentence(key, rows), ""]
    return "\n".join(lines[:-1]) + "\n"


# FAULT
def fault():
    built = ARRANGEMENTS[BUILT]
    bad = copy.deepcopy(built)
    x, y, turned = bad["macros"]["u_res_a1_b1"]
    bad["macros"]["u_res_a1_b1"] = (x, y - 40.0, turned)
    before = {row["name"]: row for row in count(built)[0]}
    after = {row["name"]: row for row in count(bad)[0]}
    print(f"fault: u_res_a1_b1 moved 40.00 um down, so pair_a1 is {um(after['pair_a1']['width'])} um wide "
          f"instead of {um(before['pair_a1']['width'])} um")
    for label, row in (("built", before["pair_a1"]), ("fault", after["pair_a1"])):
        print(f"{label}: pair_a1 {row['usable']} usable tracks for {row['nets']} nets, "
              f"margin {signed(row['margin'])}, {row['verdict']}")
    changed = [name for name in after if after[name]["passed"] != before[name]["passed"]]
    print(f"channels whose verdict changed: {', '.join(changed) or 'none'}")
    caught = changed == ["pair_a1"] and not after["pair_a1"]["passed"] and judge(BUILT, list(after.values())) is not None
    print("fault caught: the count fails at pair_a1 alone" if caught else "fault missed")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", nargs="?", type=pathlib.Path)
    parser.add_argument("--floorplan-log", type=pathlib.Path)
    parser.add_argument("--fault", action="store_true")
    args = parser.parse_args()

    try:
        if args.fault:
            return fault()
        if args.output is None:
            parser.error("the output file is required")

        if args.floorplan_log:
            slots, channels, differences = cross_check(args.floorplan_log)
            for difference in differences:
                print(f"floorplan log differs: {difference}")
            if differences:
                return 1
            print(f"floorplan log: {slots} slots and {channels} channels agree with arrangement {BUILT}")

        results = {key: count(arrangement) for key, arrangement in ARRANGEMENTS.items()}
        args.output.write_text(report(results))
    except CountError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    mismatches = []
    for key, (rows, _) in results.items():
        worst = limiting(rows)[0]
        verdict = "pass" if all(row["passed"] for row in rows) else "fail"
        expected = "pass" if ARRANGEMENTS[key]["expected_pass"] else "fail"
        print(f"arrangement {key}: {verdict} (expected {expected}), limiting {worst['name']} "
              f"{worst['usable']} usable for {worst['nets']} nets, margin {signed(worst['margin'])}")
        mismatch = judge(key, rows)
        if mismatch:
            mismatches.append(mismatch)
    for mismatch in mismatches:
        print(f"unexpected: {mismatch}")
    print(f"wrote {args.output}")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
