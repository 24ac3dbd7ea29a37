#!/usr/bin/env python3
import argparse
import sys

PLACEMENTS = {"PLACED", "FIXED", "COVER", "UNPLACED"}


class Unreadable(Exception):
    pass


def statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            # A section ends with END and its name, and no semicolon.
            if words == ["END"]:
                yield ["END", word]
                words = []
            elif word == ";":
                yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def read_layout(path, master):
    units = None
    outline = None
    macros = {}
    in_components = False
    try:
        text = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with text:
        for words in statements(text):
            if not words:
                continue
            if in_components:
                if words == ["END", "COMPONENTS"]:
                    break
                if words[0] != "-" or len(words) < 3:
                    raise Unreadable(f"{path}: component statement '{' '.join(words)}'")
                if words[2] == master:
                    if words[1] in macros:
                        raise Unreadable(f"{path}: {words[1]} is placed twice")
                    macros[words[1]] = placement(path, words)
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 4:
                units = words[3]
            elif words[0] == "DIEAREA":
                outline = " ".join(words[1:])
            elif words[0] == "COMPONENTS":
                in_components = True
        else:
            raise Unreadable(f"{path}: no END COMPONENTS")
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    if outline is None:
        raise Unreadable(f"{path}: no DIEAREA")
    return units, outline, macros


def placement(path, words):
    name = words[1]
    for at, word in enumerate(words):
        if word != "+" or at + 1 >= len(words) or words[at + 1] not in PLACEMENTS:
            continue
        status = words[at + 1]
        if status == "UNPLACED":
            return (status, None, None, None)
        place = words[at + 2:at + 7]
        if len(place) != 5 or place[0] != "(" or place[3] != ")" or not all(
                value.lstrip("-").isdigit() for value in place[1:3]):
            raise Unreadable(f"{path}: placement of {name} '{' '.join(words)}'")
        return (status, int(place[1]), int(place[2]), place[4])
    raise Unreadable(f"{path}: {name} has no placement")


def describe(entry):
    if entry is None:
        return "missing"
    status, x, y, orientation = entry
    if status == "UNPLACED":
        return status
    return f"{status} ( {x} {y} ) {orientation}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("reference")
    parser.add_argument("--master", default="sky130_sram_1kbyte_1rw1r_32x256_8")
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()

    try:
        layout = read_layout(arguments.layout, arguments.master)
        reference = read_layout(arguments.reference, arguments.master)
    except Unreadable as error:
        print(f"MACRO POSITIONS FAIL: {error}")
        return 1

    failures = []
    if layout[0] != reference[0]:
        failures.append(f"units {layout[0]} per micron, reference {reference[0]}")
    if layout[1] != reference[1]:
        failures.append(f"outline {layout[1]}, reference {reference[1]}")
    for name, macros in (("layout", layout[2]), ("reference", reference[2])):
        if len(macros) != arguments.count:
            failures.append(f"the {name} holds {len(macros)} {arguments.master}, not {arguments.count}")

    print(f"units {layout[0]} per micron, outline {layout[1]}")
    print(f"{'macro':24s} {'layout':34s} reference")
    for name in sorted(set(layout[2]) | set(reference[2])):
        placed = layout[2].get(name)
        wanted = reference[2].get(name)
        print(f"{name:24s} {describe(placed):34s} {describe(wanted)}")
        if placed != wanted:
            failures.append(f"{name} is {describe(placed)}, reference {describe(wanted)}")

    for failure in failures:
        print(f"MACRO POSITIONS FAIL: {failure}")
    if failures:
        return 1
    print(f"macro positions: pass, {len(layout[2])} macros, outline and units as in the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
