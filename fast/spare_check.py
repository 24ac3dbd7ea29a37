#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# Signal pins of the spare masters (inputs, outputs), as in the cell library's LEF
PINS = {
    "sky130_fd_sc_hd__inv_2": (("A",), ("Y",)),
    "sky130_fd_sc_hd__nand2_2": (("A", "B"), ("Y",)),
    "sky130_fd_sc_hd__nor2_2": (("A", "B"), ("Y",)),
    "sky130_fd_sc_hd__xnor2_2": (("A", "B"), ("Y",)),
    "sky130_fd_sc_hd__mux2_2": (("A0", "A1", "S"), ("X",)),
    "sky130_fd_sc_hd__a21oi_2": (("A1", "A2", "B1"), ("Y",)),
    "sky130_fd_sc_hd__o21ai_2": (("A1", "A2", "B1"), ("Y",)),
    "sky130_fd_sc_hd__sdfxtp_1": (("CLK", "D", "SCD", "SCE"), ("Q",)),
    "sky130_fd_sc_hd__sdfrtp_1": (("CLK", "D", "SCD", "SCE", "RESET_B"), ("Q",)),
    "sky130_fd_sc_hd__conb_1": ((), ("HI", "LO")),
}
TIE_LEVELS = {"LO": "low", "HI": "high"}
COLUMNS = ["name", "master", "kind", "x_um", "y_um", "orientation", "tie_net"]
NAME = re.compile(r"spare_(\d{2})_(?:(tie)|([a-z0-9_]+)_\d+)")
PLACEMENTS = {"PLACED", "FIXED", "COVER", "UNPLACED"}
WORD = re.compile(r"\S+")
ESCAPE = re.compile(r"\\(.)")
NEXT_STATEMENT = re.compile(r"\n[ \t]*-[ \t]")


class Unreadable(Exception):
    pass


def unescape(name):
    return ESCAPE.sub(r"\1", name)


def shorten(statement):
    text = " ".join(statement.split())
    return text if len(text) <= 100 else text[:100] + " ..."


def counted(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def tie_net(group, level):
    return f"spare_{group}_{level}"


def is_flop(master):
    return "CLK" in PINS.get(master, ((), ()))[0]


# REFERENCE TABLE
def read_reference(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    cells = {}
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != COLUMNS:
            raise Unreadable(f"{path}: the columns are {header}, not {','.join(COLUMNS)}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(COLUMNS):
                raise Unreadable(f"{path} line {number}: '{','.join(row)}'")
            name, master, kind = row[:3]
            found = NAME.fullmatch(name)
            if not found or kind != (found.group(2) or found.group(3)):
                raise Unreadable(f"{path} line {number}: {name} is not a spare name of the kind {kind}")
            if master not in PINS:
                raise Unreadable(f"{path} line {number}: no pin list for {master}")
            if name in cells:
                raise Unreadable(f"{path} line {number}: {name} is listed twice")
            group = found.group(1)
            if kind == "tie" and row[6].split() != [tie_net(group, "low"), tie_net(group, "high")]:
                raise Unreadable(f"{path} line {number}: {name} drives {row[6]}")
            cells[name] = (group, kind, master)
    if not cells:
        raise Unreadable(f"{path}: no spare cell")
    groups = sorted({group for group, _, _ in cells.values()})
    for group in groups:
        ties = [name for name, (own, kind, _) in cells.items() if own == group and kind == "tie"]
        if len(ties) != 1:
            raise Unreadable(f"{path}: group {group} has {len(ties)} tie cells")
    return cells, groups


# DEF SECTIONS
# A section is cut into statements at the semicolons, and the count in its header must match, so
# that a statement lost or merged by a damaged file is never read as a good layout.
def statements(text, name, path):
    headers = list(re.finditer(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", text, re.M))
    if len(headers) != 1:
        raise Unreadable(f"{path}: {len(headers)} {name} sections, not 1")
    header = headers[0]
    end = re.compile(rf"^[ \t]*END[ \t]+{name}[ \t]*$", re.M).search(text, header.end())
    if not end:
        raise Unreadable(f"{path}: no END {name}")
    pieces = text[header.end():end.start()].split(";")
    if pieces[-1].strip():
        raise Unreadable(f"{path}: {name} ends with '{shorten(pieces[-1])}'")
    pieces = [piece.strip() for piece in pieces[:-1]]
    if len(pieces) != int(header.group(1)):
        raise Unreadable(f"{path}: {name} holds {len(pieces)} statements, its header says {header.group(1)}")
    return pieces


def read_components(pieces, path):
    names = set()
    spares = {}
    for statement in pieces:
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or (len(words) > 3 and words[3] != "+"):
            raise Unreadable(f"{path}: component statement '{shorten(statement)}'")
        name = unescape(words[1])
        if name in names:
            raise Unreadable(f"{path}: {name} is a component twice")
        names.add(name)
        if not name.startswith("spare_"):
            continue
        status = None
        for at in range(3, len(words) - 1):
            if words[at] == "+" and words[at + 1] in PLACEMENTS:
                status = words[at + 1]
        spares[name] = (words[2], status)
    return names, spares


# The connections come before the first + outside the pin brackets, and the routing after it is
# only searched for the start of a second net.
def read_nets(pieces, path, components, tie_nets):
    connected = {}
    spare_pins = {}
    tie_members = {}
    for statement in pieces:
        words = (match.group() for match in WORD.finditer(statement))
        opening = next(words, None)
        name = next(words, None)
        if opening != "-" or name is None:
            raise Unreadable(f"{path}: net statement '{shorten(statement)}'")
        name = unescape(name)
        pins = []
        for word in words:
            if word == "+":
                break
            group = []
            if word == "(":
                for word in words:
                    if word == ")":
                        break
                    group.append(word)
                else:
                    group = []
            if len(group) not in (2, 4) or group[2:] not in ([], ["+", "SYNTHESIZED"]):
                raise Unreadable(f"{path}: net {name} connection in '{shorten(statement)}'")
            pins.append((unescape(group[0]), unescape(group[1])))
        if NEXT_STATEMENT.search(statement):
            raise Unreadable(f"{path}: net {name} runs into the next net, '{shorten(statement)}'")
        for instance, pin in pins:
            if instance != "PIN" and instance not in components:
                raise Unreadable(f"{path}: net {name} connects {instance}, which is no component")
            if (instance, pin) in connected:
                raise Unreadable(f"{path}: {instance} {pin} is on {connected[(instance, pin)]} and on {name}")
            connected[(instance, pin)] = name
            if instance.startswith("spare_"):
                spare_pins.setdefault(instance, {})[pin] = name
        if name in tie_nets:
            tie_members[name] = pins
    return spare_pins, tie_members


def read_layout(path, tie_nets):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {getattr(error, 'strerror', None) or error}")
    components, spares = read_components(statements(text, "COMPONENTS", path), path)
    net_pieces = statements(text, "NETS", path)
    del text
    spare_pins, tie_members = read_nets(net_pieces, path, components, tie_nets)
    return len(components), len(net_pieces), spares, spare_pins, tie_members


# CHECKS
def check(reference, groups, spares, spare_pins, tie_members):
    failures = []
    counts = {group: {"cells": 0, "placed": 0, "tied": 0, "open": 0, "free_flops": 0} for group in groups}
    expected = {group: {"cells": 0, "inputs": 0, "outputs": 0, "flops": 0} for group in groups}

    def fail(name, text):
        failures.append((name, f"{name} {text}"))

    for name in sorted(set(reference) | set(spares)):
        if name not in reference:
            fail(name, f"({spares[name][0]}) is in the DEF but not in the reference")
            continue
        group, kind, wanted = reference[name]
        inputs, outputs = PINS[wanted]
        expected[group]["cells"] += 1
        if kind != "tie":
            expected[group]["inputs"] += len(inputs)
            expected[group]["outputs"] += len(outputs)
            expected[group]["flops"] += is_flop(wanted)
        if name not in spares:
            fail(name, f"({wanted}, group {group}) is in the reference but not in the DEF")
            continue
        master, status = spares[name]
        count = counts[group]
        count["cells"] += 1
        if master != wanted:
            fail(name, f"is {master}, the reference has {wanted}")
            if master not in PINS:
                continue
            inputs, outputs = PINS[master]
        if status in ("PLACED", "FIXED"):
            count["placed"] += 1
        else:
            fail(name, f"is {status or 'without a placement'}")
        pins = spare_pins.get(name, {})

        if kind == "tie":
            for pin, level in TIE_LEVELS.items():
                if pin not in pins:
                    fail(name, f"{pin} is on no net")
                elif pins[pin] != tie_net(group, level):
                    fail(name, f"{pin} is on {pins[pin]}, not on {tie_net(group, level)}")
        else:
            ties = {tie_net(group, level) for level in TIE_LEVELS.values()}
            free = True
            for pin in inputs:
                if pins.get(pin) in ties:
                    count["tied"] += 1
                    continue
                if pin in pins:
                    fail(name, f"{pin} is on {pins[pin]}, not on a tie net of group {group}")
                else:
                    fail(name, f"{pin} is on no net")
                free = False
            for pin in outputs:
                if pin in pins:
                    fail(name, f"{pin} drives {pins[pin]}")
                else:
                    count["open"] += 1
            if is_flop(master):
                count["free_flops"] += free
        for pin in sorted(set(pins) - set(inputs) - set(outputs)):
            fail(name, f"{pin} is on {pins[pin]}, and {master} has no such signal pin")

    # Spare pins on a tie net are judged above, so only other cells and ports are left here.
    for group in groups:
        for level in TIE_LEVELS.values():
            net = tie_net(group, level)
            for instance, pin in tie_members.get(net, []):
                if instance == "PIN":
                    failures.append((f"port {pin}", f"port {pin} is on the tie net {net}"))
                elif not instance.startswith("spare_"):
                    fail(instance, f"{pin} is on the tie net {net}")
    return failures, counts, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("reference", help="spare cell table of release 1.1")
    arguments = parser.parse_args()

    try:
        reference, groups = read_reference(arguments.reference)
        tie_nets = {tie_net(group, level) for group in groups for level in TIE_LEVELS.values()}
        components, nets, spares, spare_pins, tie_members = read_layout(arguments.layout, tie_nets)
    except Unreadable as error:
        print(f"SPARE CHECK FAIL: {error}")
        print("spare check: FAIL, a file could not be read")
        return 1
    failures, counts, expected = check(reference, groups, spares, spare_pins, tie_members)

    print(f"layout {arguments.layout}: {components} components, {nets} nets, {len(spares)} spare cells")
    print(f"reference {arguments.reference}: {len(reference)} spare cells in {len(groups)} groups")
    print(f"{'group':6s} {'cells':9s} {'placed':9s} {'inputs tied':12s} {'outputs open':13s} flops off chain and tree")
    for group in groups:
        count, wanted = counts[group], expected[group]
        print(f"{group:6s} {count['cells']:>2d} of {wanted['cells']:<3d} {count['placed']:>2d} of {count['cells']:<3d} "
              f"{count['tied']:>3d} of {wanted['inputs']:<5d} {count['open']:>3d} of {wanted['outputs']:<6d} "
              f"{count['free_flops']} of {wanted['flops']}")

    for _, text in failures:
        print(f"SPARE CHECK FAIL: {text}")
    if failures:
        cells = sorted({name for name, _ in failures})
        shown = ", ".join(cells[:8]) + (" ..." if len(cells) > 8 else "")
        print(f"spare check: FAIL, {counted(len(failures), 'failure')} on {counted(len(cells), 'cell')} ({shown})")
        return 1
    total = {key: sum(count[key] for count in counts.values()) for key in ("cells", "tied", "open", "free_flops")}
    print(f"spare check: pass, {total['cells']} cells in {len(groups)} groups as in the reference, "
          f"{total['tied']} inputs on their group's tie nets, {total['open']} outputs open, "
          f"{total['free_flops']} flops on no chain and off the clock tree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
