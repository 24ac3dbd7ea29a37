#!/usr/bin/env python3
import argparse
import bisect
import collections
import json
import math
import re
import sys
from pathlib import Path

TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock", "sequential", "combinational", "macro"]
MODES = {"func", "shift", "func+shift", "-"}
REGISTER_CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
REGISTER_OUTPUTS = {"Q", "Q_N"}

# Name patterns of the cells that the layout stages add. The first match wins.
KINDS = [
    (r"clkbuf_", "clock tree buffer"),
    (r"clock_leaf", "lone clock net buffer"),
    (r"clock_split", "clock leaf split buffer"),
    (r"hold\d+$", "hold buffer"),
    (r"(rebuffer|split|clone)\d+$", "setup repair buffer or clone"),
    (r"remap\d+$", "setup repair, rebuilt logic"),
    (r"(load_slew|max_cap|max_length|wire|fanout)\d+$", "slew and load buffer"),
    (r"ANTENNA_", "antenna diode"),
    (r"antbuf\d+$", "antenna repeater"),
    (r"antload\d+$", "antenna load"),
    (r"spare_", "spare cell"),
    (r"eco\d+_cell_", "release 1.1 logic"),
]


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not a finite number")
    return value


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# SIGN-OFF POWER RUN
def read_table(path):
    rows = {}
    with open_text(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            raise Unreadable(f"{path}: header {header}, expected {TABLE_COLUMNS}")
        for line_number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path} line {line_number}"
            if len(fields) != len(TABLE_COLUMNS):
                raise Unreadable(f"{where}: {len(fields)} fields, expected {len(TABLE_COLUMNS)}")
            name = plain(fields[0])
            if name in rows:
                raise Unreadable(f"{where}: {name} appears twice")
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Unreadable(f"{where}: the parts of {name} do not add up to its total")
            rows[name] = {"cell": fields[1], "internal": internal, "switching": switching, "leakage": leakage,
                          "total": total}
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def read_groups(path):
    groups = {}
    clocks = []
    with open_text(path) as text:
        for line in text:
            if line.startswith("GROUP "):
                words = line.split()
                if len(words) != 3 or words[1] not in ("clock", "sequential"):
                    raise Unreadable(f"{path}: group line '{line.strip()}'")
                groups[plain(words[2])] = words[1]
            elif line.startswith("CLOCK "):
                words = line.split()
                if len(words) != 4:
                    raise Unreadable(f"{path}: clock line '{line.strip()}'")
                clocks.append((words[1], number(words[2], path) * 1e9, number(words[3], path)))
    if not groups or not clocks:
        raise Unreadable(f"{path}: no GROUP or no CLOCK lines")
    return groups, clocks


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        raise Unreadable(f"{path}: the power check did not pass in this run")
    figures = report.get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"]
    wanted += [f"{group}_power_mw" for group in GROUPS]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Unreadable(f"{path}: no figure {', '.join(missing)}")
    return report


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open_text(path) as text:
        for line_number, line in enumerate(text, 1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise Unreadable(f"{path} line {line_number}: activity line '{line.strip()[:80]}'")
            name = re.sub(r"\\(.)", r"\1", match[1])
            where = f"{path} line {line_number}"
            activity[name] = (number(match[2], where), number(match[3], where))
    if not activity:
        raise Unreadable(f"{path}: no activity lines")
    return activity


# LAYOUT
def read_lef(paths):
    masters = {}
    for path in paths:
        with open_text(path) as text:
            master = pin = None
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = masters[words[1]] = {"class": "", "area": 0.0, "pins": {}}
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and len(words) >= 4:
                    master["area"] = number(words[1], path) * number(words[3], path)
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] in masters and masters[words[1]] is master:
                    master = None
    if not masters:
        raise Unreadable(f"no MACRO in {', '.join(map(str, paths))}")
    return masters


def read_components(path, with_nets=False):
    components = {}
    ports = {}
    nets = []
    section = None
    net = None
    with open_text(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                if section == "NETS" and not with_nets:
                    break
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    raise Unreadable(f"{path}: component line '{line.strip()}'")
                components[plain(words[1])] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    port = plain(words[1])
                if "DIRECTION" in words:
                    ports[port] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    nets.append(net)
                    words = words[2:]
                elif net is None:
                    continue
                stop = len(words)
                for mark in ("+", ";"):
                    if mark in words:
                        stop = min(stop, words.index(mark))
                connections = words[:stop]
                if len(connections) % 4 or any(connections[at] != "(" or connections[at + 3] != ")"
                                               for at in range(0, len(connections), 4)):
                    raise Unreadable(f"{path}: net connections '{line.strip()[:100]}'")
                net.extend((plain(connections[at + 1]), plain(connections[at + 2]))
                           for at in range(0, len(connections), 4))
                if stop < len(words):
                    net = None
    if not components:
        raise Unreadable(f"{path}: no COMPONENTS")
    if with_nets and not nets:
        raise Unreadable(f"{path}: no NETS")
    return components, ports, nets


def inserted_hold_buffers(path):
    with open_text(path) as text:
        counts = re.findall(r"Inserted (\d+) hold buffers", text.read())
    if not counts:
        raise Unreadable(f"{path}: no line with the count of inserted hold buffers")
    return sum(map(int, counts))


def kind_of(name, master):
    for pattern, kind in KINDS:
        if re.match(pattern, name):
            return kind
    if master.endswith(("__conb_1", "__conb_0")):
        return "tie cell"
    return "other"


def unit_of(name):
    return name.split(".")[0] if "." in name else None


# UNIT OF EACH CELL
# A cell without a unit in its name belongs to the unit that its outputs reach through other such cells,
# or else to the unit that feeds its inputs, where input ports are not a unit. A cell that reaches and
# is fed by more than one unit is counted as shared.
def reach(components, edges, own_unit):
    reached = {}
    for start in components:
        if start in reached or own_unit(start):
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if not expanded:
                if name in reached:
                    continue
                reached[name] = None
                stack.append((name, True))
                stack.extend((other, False) for other in edges.get(name, ())
                             if not own_unit(other) and other not in reached)
                continue
            units = set()
            for other in edges.get(name, ()):
                unit = own_unit(other)
                if unit:
                    units.add(unit)
                elif reached.get(other):
                    units |= reached[other]
            reached[name] = frozenset(units)
    return reached


def attribute_units(components, masters, ports, nets, groups):
    loads = collections.defaultdict(list)
    feeds = collections.defaultdict(list)
    for net in nets:
        drivers = []
        sinks = []
        for instance, pin in net:
            if instance == "PIN":
                (sinks if ports.get(pin) == "OUTPUT" else drivers).append("PIN")
                continue
            master = masters.get(components.get(instance))
            if master is None:
                raise Unreadable(f"net pin {instance}/{pin}: no such component or master")
            direction = master["pins"].get(pin)
            if direction is None:
                raise Unreadable(f"net pin {instance}/{pin}: {components[instance]} has no pin {pin}")
            (drivers if direction == "OUTPUT" else sinks).append(instance)
        for driver in drivers:
            loads[driver].extend(sink for sink in sinks if sink != driver)
        for sink in sinks:
            feeds[sink].extend(driver for driver in drivers if driver not in (sink, "PIN"))

    def own_unit(name):
        if name == "PIN":
            return "ports"
        if name.startswith("spare_"):
            return "spares"
        if unit_of(name):
            return unit_of(name)
        if groups.get(name) == "sequential" or masters[components[name]]["class"] == "BLOCK":
            return "top"
        return None

    forward = reach(components, loads, own_unit)
    backward = reach(components, feeds, own_unit)
    units = {}
    for name in components:
        unit = own_unit(name)
        if unit is None:
            ahead = forward.get(name) or frozenset()
            behind = backward.get(name) or frozenset()
            found = ahead if len(ahead) == 1 else behind if len(behind) == 1 else ahead | behind
            unit = next(iter(found)) if len(found) == 1 else "shared" if found else "unconnected"
        units[name] = unit
    return units


# LIBERTY
def clock_pin_energy(path, cells, slew_ns):
    """Mean internal energy in pJ of one transition of the clock pin of each cell, at the given slew."""
    energy = {}
    with open_text(path) as text:
        content = text.read()
    for cell in cells:
        start = content.find(f'cell ("{cell}")')
        if start < 0:
            raise Unreadable(f"{path}: no cell {cell}")
        end = content.find("\n    cell (", start + 1)
        body = content[start:end if end > 0 else len(content)]
        values = []
        for pin in REGISTER_CLOCK_PINS:
            at = body.find(f'pin ("{pin}")')
            if at < 0:
                continue
            pin_body = body[at:body.find("\n        pin (", at + 1)]
            tables = re.finditer(r'(rise|fall)_power \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);',
                                 pin_body)
            for table in tables:
                index = [float(value) for value in table[2].split(",")]
                value = [float(value) for value in table[3].split(",")]
                at_slew = bisect.bisect_left(index, slew_ns)
                if at_slew == 0:
                    values.append(value[0])
                elif at_slew == len(index):
                    values.append(value[-1])
                else:
                    share = (slew_ns - index[at_slew - 1]) / (index[at_slew] - index[at_slew - 1])
                    values.append(value[at_slew - 1] + share * (value[at_slew] - value[at_slew - 1]))
        if not values:
            raise Unreadable(f"{path}: no internal power on the clock pin of {cell}")
        energy[cell] = sum(values) / len(values)
    return energy


def macro_clock_energy(path, pin):
    with open_text(path) as text:
        content = text.read()
    at = content.find(f"pin({pin})")
    if at < 0:
        at = content.find(f"pin ({pin})")
    if at < 0:
        raise Unreadable(f"{path}: no pin {pin}")
    body = content[at:content.find("\n    }", at)]
    pattern = r'(?:rise|fall)_power\s*\(scalar\)\s*\{\s*values\("([^"]+)"\)'
    values = [float(value) for value in re.findall(pattern, body)]
    if not values:
        raise Unreadable(f"{path}: no internal power on {pin}")
    return sum(values) / len(values)


# TABLES
def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def show(title, header, rows, out):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    lines = [title, "-" * len(title)]
    for row in [header, *rows]:
        lines.append("  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))))
    lines.append("")
    out.append("\n".join(lines))


def parse_stage(text):
    match = re.fullmatch(r"([\w.-]+):([\w+-]+)=(\S+)", text)
    if not match or match[2] not in MODES:
        raise Unreadable(f"stage '{text}' is not NAME:MODE=DEF with MODE one of {', '.join(sorted(MODES))}")
    return match[1], match[2], match[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="the sign-off power run's instances.tsv")
    parser.add_argument("--groups", required=True, help="the sign-off power run's clocks.log")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--activity", required=True, help="the sign-off workload's activity.tcl")
    parser.add_argument("--placed", required=True, help="the DEF at placement")
    parser.add_argument("--stage", action="append", default=[], help="NAME:MODE=DEF of each later stage, in order")
    parser.add_argument("--hold-log", action="append", default=[], help="STAGE:MODE=LOG for a stage of two modes")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="the cell Liberty of the power corner")
    parser.add_argument("--macro-liberty", required=True)
    parser.add_argument("--macro-mw", type=float, required=True, help="power added to each macro by the sign-off")
    parser.add_argument("--macro-clock", default="clk0")
    parser.add_argument("--macro-select", default="csb0", help="active-low select of the clocked port")
    parser.add_argument("--clock-slew-ns", type=float, default=0.1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = []
    try:
        stages = [parse_stage(text) for text in arguments.stage]
        if not stages:
            raise Unreadable("no --stage: the last stage must be the final DEF")
        table = read_table(arguments.table)
        groups, clocks = read_groups(arguments.groups)
        report = read_report(arguments.report)
        activity = read_activity(arguments.activity)
        masters = read_lef(arguments.lef)
        placed = read_components(arguments.placed)[0]
        stage_cells = [read_components(path)[0] for _, _, path in stages[:-1]]
        final, ports, nets = read_components(stages[-1][2], with_nets=True)
        stage_cells.append(final)
        hold_logs = {}
        for text in arguments.hold_log:
            match = re.fullmatch(r"([\w.-]+):(func|shift)=(\S+)", text)
            if not match:
                raise Unreadable(f"hold log '{text}' is not STAGE:MODE=LOG")
            hold_logs.setdefault(match[1], []).append((match[2], inserted_hold_buffers(match[3])))
        figures = report["figures"]
        failures = breakdown(arguments, out, table, groups, clocks, figures, activity, masters, placed, stages,
                             stage_cells, final, ports, nets, hold_logs)
    except Unreadable as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        return 1

    text = "\n".join(out)
    print(text)
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    (Path(arguments.out) / "breakdown.txt").write_text(text + "\n")
    for failure in failures:
        print(f"POWER BREAKDOWN FAIL: {failure}")
    if failures:
        return 1
    print(f"power breakdown: pass, tables in {arguments.out}/breakdown.txt and {arguments.out}/cells.tsv")
    return 0


def breakdown(arguments, out, table, groups, clocks, figures, activity, masters, placed, stages, stage_cells, final,
              ports, nets, hold_logs):
    failures = []
    for name, master in final.items():
        if master not in masters:
            raise Unreadable(f"{stages[-1][2]}: no LEF for {master} of {name}")
    if set(table) != set(final):
        extra = sorted(set(table) - set(final))
        missing = sorted(set(final) - set(table))
        missing_text = " ".join([str(len(missing)), *missing[:3]])
        extra_text = " ".join([str(len(extra)), *extra[:3]])
        raise Unreadable(f"the instance table and the final DEF differ: without a row {missing_text}, "
                         f"without an instance {extra_text}")
    for name, row in table.items():
        if row["cell"] != final[name]:
            raise Unreadable(f"{name} is {row['cell']} in the table and {final[name]} in the final DEF")

    def cell_class(master):
        kind = masters[master]["class"]
        if kind == "BLOCK":
            return "macro"
        return "fill" if kind.endswith("SPACER") else "tap" if kind.endswith("WELLTAP") else "cell"

    def group_of(name):
        if cell_class(final[name]) == "macro":
            return "macro"
        return groups.get(name, "combinational")

    # TOTALS AGAINST THE SIGN-OFF FIGURES
    macros = sorted(name for name in final if cell_class(final[name]) == "macro")
    flat = arguments.macro_mw * 1e-3 * len(macros)
    total = sum(row["total"] for row in table.values()) + flat
    by_group = collections.Counter()
    for name, row in table.items():
        by_group[group_of(name)] += row["total"]
    by_group["macro"] += flat
    checks = [("power", total, figures["power_mw"])]
    checks += [(f"{group} power", by_group[group], figures[f"{group}_power_mw"]) for group in GROUPS]
    for part in ("internal", "switching", "leakage"):
        checks.append((f"{part} power", sum(row[part] for row in table.values()), figures[f"{part}_power_mw"]))
    rows = []
    for label, found, signed in checks:
        rows.append([label, milliwatts(found), f"{signed:.3f}", f"{100 * found / total:.1f}%"])
        if abs(found * 1e3 - signed) > 0.005 + 1e-4 * abs(signed):
            failures.append(f"{label}: {found * 1e3:.3f} mW from the table, {signed:.3f} mW in the report")
    show("Power against the sign-off figures", ["figure", "table, mW", "report, mW", "share"], rows, out)
    out.append(f"The table holds each instance's Liberty power. The sign-off adds {arguments.macro_mw:g} mW to each of "
               f"the {len(macros)} macros ({flat * 1e3:.1f} mW), which is counted in the macro group above.\n")

    # BY UNIT
    units = attribute_units(final, masters, ports, nets, groups)
    unit_power = collections.defaultdict(collections.Counter)
    unit_cells = collections.Counter()
    for name, row in table.items():
        if cell_class(final[name]) in ("fill", "tap"):
            unit_power["fill and taps"][group_of(name)] += row["total"]
            unit_cells["fill and taps"] += 1
            continue
        unit_power[units[name]][group_of(name)] += row["total"]
        unit_cells[units[name]] += 1
    rows = []
    for unit in sorted(unit_power, key=lambda unit: -sum(unit_power[unit].values())):
        powers = unit_power[unit]
        rows.append([unit, unit_cells[unit], *(milliwatts(powers[group]) for group in GROUPS),
                     milliwatts(sum(powers.values())), f"{100 * sum(powers.values()) / total:.1f}%"])
    show("Liberty power by unit and group (macros without the flat figure)",
         ["unit", "cells", *(f"{group}, mW" for group in GROUPS), "total, mW", "share"], rows, out)

    # CELLS ADDED AFTER PLACEMENT
    def counted(cells):
        return {name for name, master in cells.items() if cell_class(master) == "cell"}

    sets = [counted(placed)] + [counted(cells) for cells in stage_cells]
    labels = ["placement"] + [name for name, _, _ in stages]
    rows = [["placement", "", "", len(sets[0])]]
    first_stage = {}
    for index in range(1, len(sets)):
        added = sets[index] - sets[index - 1]
        removed = sets[index - 1] - sets[index]
        for name in added:
            first_stage[name] = index
        rows.append([labels[index], len(added), len(removed), len(sets[index])])
    show("Standard cells by stage (without fill, taps and macros)", ["stage", "added", "removed", "cells"], rows, out)
    new = sets[-1] - sets[0]
    gone = sets[0] - sets[-1]
    out.append(f"Final {len(sets[-1])} minus placed {len(sets[0])} is {len(sets[-1]) - len(sets[0])}: "
               f"{len(new)} cells in the final layout that placement did not hold, less {len(gone)} placed cells "
               f"that later stages removed.\n")

    # Hold buffers of a stage that ran two modes are split by their number, in the order of the logs.
    mode_of = {}
    for index, (stage, mode, _) in enumerate(stages, 1):
        added = sorted((name for name in sets[index] - sets[index - 1] if re.fullmatch(r"hold\d+", name)),
                       key=lambda name: int(name[4:]))
        if mode != "func+shift":
            mode_of.update((name, mode) for name in added)
            continue
        logs = hold_logs.get(stage, [])
        if [log_mode for log_mode, _ in logs] != ["func", "shift"]:
            raise Unreadable(f"stage {stage} runs two modes and needs --hold-log {stage}:func=LOG and "
                             f"{stage}:shift=LOG")
        if sum(count for _, count in logs) != len(added):
            raise Unreadable(f"stage {stage}: the logs insert {' + '.join(str(count) for _, count in logs)} hold "
                             f"buffers and the DEF adds {len(added)}")
        mode_of.update((name, "func") for name in added[:logs[0][1]])
        mode_of.update((name, "shift") for name in added[logs[0][1]:])

    def kind_at(name, index):
        kind = kind_of(name, stage_cells[index - 1][name])
        if kind == "hold buffer":
            kind += f", {mode_of.get(name, stages[index - 1][1])}"
        return kind

    kinds = collections.defaultdict(lambda: {"added": 0, "final": 0, "power": 0.0})
    for index in range(1, len(sets)):
        for name in sets[index] - sets[index - 1]:
            kinds[(index, kind_at(name, index))]["added"] += 1
    for name in new:
        entry = kinds[(first_stage[name], kind_at(name, first_stage[name]))]
        entry["final"] += 1
        entry["power"] += table[name]["total"]
    rows = []
    for (index, kind), entry in sorted(kinds.items(), key=lambda item: (item[0][0], -item[1]["power"])):
        rows.append([labels[index], kind, entry["added"], entry["final"], milliwatts(entry["power"]),
                     f"{100 * entry['power'] / total:.2f}%"])
    added_power = sum(table[name]["total"] for name in new)
    rows.append(["all", "", "", len(new), milliwatts(added_power), f"{100 * added_power / total:.2f}%"])
    show("Cells added after placement, by stage and kind", ["stage", "kind", "added", "in final", "mW", "share"],
         rows, out)

    by_kind = collections.defaultdict(lambda: [0, 0.0])
    for (index, kind), entry in kinds.items():
        by_kind[kind][0] += entry["final"]
        by_kind[kind][1] += entry["power"]
    rows = [[kind, count, milliwatts(watts), f"{100 * watts / total:.2f}%"]
            for kind, (count, watts) in sorted(by_kind.items(), key=lambda item: -item[1][1]) if count]
    show("Cells added after placement, by kind", ["kind", "in final", "mW", "share"], rows, out)

    # ADDED CELLS BY UNIT
    columns = ["hold buffer, func", "hold buffer, shift", "setup repair", "slew and load buffer", "clock tree buffer"]
    per_unit = collections.defaultdict(collections.Counter)
    for name in new:
        kind = kind_at(name, first_stage[name])
        if kind.startswith("setup repair"):
            kind = "setup repair"
        per_unit[units[name]][kind if kind in columns else "other"] += table[name]["total"]
    rows = []
    for unit, powers in sorted(per_unit.items(), key=lambda item: -sum(item[1].values())):
        rows.append([unit, *(milliwatts(powers[column]) for column in columns + ["other"]),
                     milliwatts(sum(powers.values()))])
    show("Power of the cells added after placement, by the unit that they drive",
         ["unit", *(f"{column}, mW" for column in columns), "other, mW", "all, mW"], rows, out)

    # RESIZED CELLS
    # A cell that a stage finds in place and leaves on another master, counted at each such stage.
    rows = []
    for index in range(1, len(sets)):
        before = placed if index == 1 else stage_cells[index - 2]
        after = stage_cells[index - 1]
        changed = [name for name in sets[index - 1] & sets[index] if before[name] != after[name]]
        if not changed:
            continue
        growth = [masters[after[name]]["area"] - masters[before[name]]["area"] for name in changed]
        still = [name for name in changed if name in sets[-1]]
        from_placement = [name for name in still if name in sets[0]]
        rows.append([labels[index], len(changed), sum(1 for value in growth if value > 0),
                     sum(1 for value in growth if value < 0), len(from_placement),
                     milliwatts(sum(table[name]["total"] for name in still))])
    show("Cells resized by each stage", ["stage", "resized", "larger", "smaller", "placed cells", "mW now"], rows, out)

    # MACRO CLOCKS
    period = max(clocks, key=lambda clock: clock[2])[1]
    energy = macro_clock_energy(arguments.macro_liberty, arguments.macro_clock)
    gates = [name for name in final if groups.get(name) == "clock" and "clkbuf" not in final[name]
             and "sdlclkp" in final[name]]
    gate_power = sum(table[name]["total"] for name in gates) / len(gates) if gates else 0.0
    rows = []
    saving = 0.0
    for name in macros:
        clock_key = f"{name}.{arguments.macro_clock}"
        select_key = f"{name}.{arguments.macro_select}"
        if clock_key not in activity or select_key not in activity:
            raise Unreadable(f"no activity for {clock_key} or {select_key}")
        toggles = activity[clock_key][0]
        duty = 1 - activity[select_key][1]
        clock_power = energy * 1e-12 * toggles
        cut = clock_power * (1 - duty) - gate_power
        saving += cut
        row = table[name]
        rows.append([name, milliwatts(row["total"]), milliwatts(row["internal"]), f"{toggles / 2e6:.2f}",
                     f"{100 * duty:.1f}%", milliwatts(clock_power), milliwatts(cut)])
    rows.append(["all", milliwatts(sum(table[name]["total"] for name in macros)), "", "", "", "", milliwatts(saving)])
    show(f"Macro clocks ({energy:.3f} pJ per {arguments.macro_clock} edge; the saving is the clock power of the "
         f"cycles without select, less one clock gate of {gate_power * 1e6:.1f} uW)",
         ["macro", "Liberty mW", "internal mW", f"{arguments.macro_clock} MHz", "selected", "clock mW",
          "saving mW"], rows, out)

    # CLOCK NETWORK
    # A clock cell whose output toggles at the main clock's rate is ahead of every gate, or on an ungated
    # branch. The apb_clk branch counts as slower.
    main_toggles = 2e3 / period
    per_unit = collections.defaultdict(collections.Counter)
    for name in final:
        if group_of(name) != "clock":
            continue
        outputs = [f"{name}.{pin}" for pin, direction in masters[final[name]]["pins"].items() if direction == "OUTPUT"]
        rates = [activity[key][0] for key in outputs if key in activity]
        if not rates:
            raise Unreadable(f"no activity for the output of the clock cell {name}")
        share = max(rates) / (main_toggles * 1e6)
        column = "full" if share >= 0.99 else "slower"
        entry = per_unit[units[name]]
        entry[f"{column} cells"] += 1
        entry[f"{column} power"] += table[name]["total"]
        entry[f"{column} rate"] += share * table[name]["total"]
    rows = []
    sums = collections.Counter()
    for unit, entry in sorted(per_unit.items(), key=lambda item: -item[1]["full power"] - item[1]["slower power"]):
        sums.update(entry)
        rate = entry["slower rate"] / entry["slower power"] if entry["slower power"] > 0 else 0
        rows.append([unit, entry["full cells"], milliwatts(entry["full power"]), entry["slower cells"],
                     milliwatts(entry["slower power"]), f"{100 * rate:.0f}%" if entry["slower cells"] else ""])
    rows.append(["all", sums["full cells"], milliwatts(sums["full power"]), sums["slower cells"],
                 milliwatts(sums["slower power"]), ""])
    show(f"Clock cells by unit, at the full {1e3 / period:.2f} MHz rate and behind a gate or on a slower clock "
         f"(rate weighted by power)", ["unit", "full-rate cells", "mW", "gated or slower", "mW", "rate"], rows, out)

    # REGISTERS
    # The clock pin's share of a register's internal power is estimated from Liberty at one slew. A
    # register is idle when its output changes on fewer than 1% of its clock edges.
    registers = [name for name in final if groups.get(name) == "sequential" and cell_class(final[name]) == "cell"]
    pin_energy = clock_pin_energy(arguments.liberty, sorted({final[name] for name in registers}),
                                  arguments.clock_slew_ns)
    per_unit = collections.defaultdict(collections.Counter)
    for name in registers:
        pins = masters[final[name]]["pins"]
        clock_pins = [pin for pin in pins if pin in REGISTER_CLOCK_PINS]
        outputs = [f"{name}.{pin}" for pin in pins if pin in REGISTER_OUTPUTS and f"{name}.{pin}" in activity]
        if len(clock_pins) != 1:
            raise Unreadable(f"register {name} ({final[name]}) has no single clock pin")
        clock_key = f"{name}.{clock_pins[0]}"
        if clock_key not in activity or not outputs:
            raise Unreadable(f"no activity for the clock pin or the outputs of {name}")
        edges = activity[clock_key][0] / 2
        changes = max(activity[key][0] for key in outputs)
        entry = per_unit[units[name]]
        entry["registers"] += 1
        entry["edges"] += edges / (main_toggles * 5e5)
        entry["changes"] += changes / (main_toggles * 5e5)
        entry["power"] += table[name]["total"]
        entry["clock pin"] += pin_energy[final[name]] * 1e-12 * activity[clock_key][0]
        if edges > 0 and changes < 0.01 * edges:
            entry["idle"] += 1
            entry["idle power"] += table[name]["total"]
    rows = []
    sums = collections.Counter()
    for unit, entry in sorted(per_unit.items(), key=lambda item: -item[1]["power"]):
        sums.update(entry)
        count = entry["registers"]
        rows.append([unit, count, f"{100 * entry['edges'] / count:.0f}%", f"{100 * entry['changes'] / count:.2f}%",
                     milliwatts(entry["power"]), milliwatts(entry["clock pin"]), entry["idle"],
                     milliwatts(entry["idle power"])])
    rows.append(["all", sums["registers"], f"{100 * sums['edges'] / sums['registers']:.0f}%",
                 f"{100 * sums['changes'] / sums['registers']:.2f}%", milliwatts(sums["power"]),
                 milliwatts(sums["clock pin"]), sums["idle"], milliwatts(sums["idle power"])])
    show(f"Registers by unit (clock edges and output changes per {1e3 / period:.2f} MHz cycle; clock pin power "
         f"estimated at {arguments.clock_slew_ns * 1e3:.0f} ps slew; idle: output changes on under 1% of its edges)",
         ["unit", "registers", "clocked", "changes", "mW", "clock pin mW", "idle", "idle mW"], rows, out)

    # EACH INSTANCE
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    with open(Path(arguments.out) / "cells.tsv", "w") as cells:
        cells.write("instance\tcell\tgroup\tunit\tstage\tkind\ttotal_w\n")
        for name in sorted(final):
            if cell_class(final[name]) in ("fill", "tap"):
                continue
            stage = labels[first_stage[name]] if name in first_stage else "placement" if name in sets[0] else "-"
            kind = kind_at(name, first_stage[name]) if name in new else "-"
            cells.write(f"{name}\t{final[name]}\t{group_of(name)}\t{units[name]}\t{stage}\t{kind}\t"
                        f"{table[name]['total']:.6g}\n")
    return failures


if __name__ == "__main__":
    sys.exit(main())
