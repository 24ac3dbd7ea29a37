import argparse
import math
import os
import sys

FIELDS = {"instance": 5, "domain": 3}
TABLES = {
    "before_shift": ["instances", "hold_placement"],
    "estimate_shift": ["instances", "hold_placement"],
    "estimate_func": ["instances", "setup_before", "setup_global", "figures"],
    "routed_shift": ["instances", "annotation", "hold_extracted", "hold_placement_final"],
    "routed_func": ["instances", "domains", "annotation", "setup_extracted", "setup_global_final"],
    "final_shift": ["instances", "annotation", "hold_extracted", "hold_placement_final"],
    "final_func": ["instances", "domains", "annotation", "setup_extracted", "setup_global_final"],
}
LAYOUTS = {"routed": "the routed layout before the ECO passes", "final": "the final layout"}
FILLERS = ("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__tapvpwrvgnd_", "sky130_fd_sc_hd__decap_")
ECO_HOLD_MARGIN = 0.05
ECO_SETUP_MARGIN = 0.15
RAISED = 0.005


class TableError(Exception):
    pass


# TABLES
def read_table(path, wanted):
    sections = {}
    current = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            words = fields[0].split()
            kind = words[0] if words else ""
            where = f"{path}:{number}"
            if kind == "section" and len(fields) == 1:
                if current is not None or len(words) < 2:
                    raise TableError(f"{where}: section opens inside another or has no name")
                current = words[1]
                sections[current] = []
            elif kind == "end" and len(fields) == 1:
                if current is None or len(words) != 3 or words[1] != current:
                    raise TableError(f"{where}: section end does not match its opening")
                if int(words[2]) != len(sections[current]):
                    raise TableError(f"{where}: {current} holds {len(sections[current])} lines, its end says {words[2]}")
                current = None
            elif kind == "annotation" and len(fields) == 1 and current is None:
                if len(words) != 3 or int(words[2]) != 0:
                    raise TableError(f"{where}: parasitics missing on driven nets: {line.strip()}")
                sections["annotation"] = words[1:]
            elif kind == "figures" and len(fields) == 1 and len(words) == 4 and current is None:
                sections["figures"] = words[1:]
            elif kind in FIELDS and len(fields) == FIELDS[kind] and current is not None:
                sections[current].append([field.replace("\\", "") for field in fields[1:]])
            elif kind == "path" and len(fields) >= 6 and current is not None:
                try:
                    slack, launch, arrival = (float(field) for field in fields[3:6])
                except ValueError:
                    raise TableError(f"{where}: slack or arrival does not parse: {line.strip()[:120]}")
                if not all(math.isfinite(value) for value in (slack, launch, arrival)):
                    raise TableError(f"{where}: slack or arrival is not finite")
                sections[current].append((fields[1].replace("\\", ""), fields[2].replace("\\", ""), slack,
                                          [cell.replace("\\", "") for cell in fields[6:]], launch, arrival))
            else:
                raise TableError(f"{where}: line does not parse: {line.strip()[:120]}")
    if current is not None:
        raise TableError(f"{path}: section {current} is not closed")
    missing = [name for name in wanted if name not in sections]
    if missing:
        raise TableError(f"{path}: sections missing: {' '.join(missing)}")
    for name in wanted:
        if name not in ("annotation", "figures") and not sections[name]:
            raise TableError(f"{path}: section {name} is empty")
    return sections


def instance_map(rows):
    return {name: (master, driver, loads) for name, master, driver, loads in rows}


# An endpoint can head paths in more than one group, and its worst path counts.
def path_map(rows):
    paths = {}
    for row in rows:
        if row[0] not in paths or row[2] < paths[row[0]][1]:
            paths[row[0]] = row[1:]
    return paths


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def logic_count(rows):
    return sum(1 for _, master, _, _ in rows if not master.startswith(FILLERS))


# The repeated route repairs must end where the route stage ended.
def check_route_stage(figures, path):
    with open(path) as report:
        stage = dict(line.split() for line in report if line.strip())
    names = ("global_setup_wns_ns", "global_setup_tns_ns", "global_hold_wns_ns")
    if any(name not in stage for name in names):
        raise TableError(f"{path}: global-route figures missing")
    if [float(stage[name]) for name in names] != [float(value) for value in figures]:
        raise TableError(f"the repeated route repairs end at {' '.join(figures)}, the route stage at "
                         f"{' '.join(stage[name] for name in names)}")


# EDITS AFTER THE ESTIMATE
# A path is changed when a later stage added, removed or resized one of its cells, gave a cell on it
# other loads, or moved the launching or capturing register to another clock driver.
def changed(end, estimate, final, early, late):
    cells = set(estimate[2]) | set(final[2])
    registers = {instance_of(end), instance_of(estimate[0]), instance_of(final[0])} - {None}
    for cell in cells | registers:
        if cell not in early or cell not in late or early[cell][0] != late[cell][0]:
            return True
        if cell != instance_of(end) and early[cell][2] != late[cell][2]:
            return True
    for cell in registers:
        driver = late[cell][1]
        if early[cell][1] != driver:
            return True
        if driver != "-" and (driver not in early or early[driver] != late[driver]):
            return True
    return False


# CLASSES IN SHIFT
# Shift runs both domains on core_clk, so a chain hop between them is timed in shift alone.
def shift_class(end, start, domains):
    end_cell = instance_of(end)
    if end_cell is None or not end.endswith("/SCD"):
        return None
    start_cell = instance_of(start)
    if start_cell is None:
        return "from scan_in ports" if start.startswith("scan_in[") else "from other ports"
    if domains.get(start_cell) == domains.get(end_cell):
        return "chain hops within a domain"
    return "chain hops across domains"


# STATISTICS
def percentile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


HEADER = f"  {'endpoints':<48} {'count':>6} {'min':>8} {'p0.1':>8} {'p1':>8} {'median':>8} {'max':>8}"


def row(label, deltas):
    if not deltas:
        return f"  {label:<48} {0:>6}"
    figures = [min(deltas), percentile(deltas, 0.1), percentile(deltas, 1.0), percentile(deltas, 50.0), max(deltas)]
    return f"  {label:<48} {len(deltas):>6} " + " ".join(f"{value:>8.3f}" for value in figures)


# The change of slack is split into the launch (clock to the startpoint pin, with clock to output for
# a register), the data path and the capture side (clock to the endpoint and the check), each signed
# as the slack.
def parts(estimate, final, sign):
    delta = final[1] - estimate[1]
    launch = sign * (final[3] - estimate[3])
    data = sign * ((final[4] - final[3]) - (estimate[4] - estimate[3]))
    return delta, launch, data, delta - launch - data


def worst_lines(records):
    lines = []
    for delta, launch, data, capture, end, state in sorted(records)[:3]:
        lines.append(f"    {end} ({state}): {delta:+.3f} = launch {launch:+.3f}, data {data:+.3f}, capture {capture:+.3f}")
    return lines


def table_lines(label, margins, counts):
    lines = [f"  {label}", f"    {'margin, ns':<48}" + "".join(f"{margin:>8.2f}" for margin in margins)]
    for name, values in counts:
        lines.append(f"    {name:<48}" + "".join(f"{value:>8}" for value in values))
    return lines


# MARGIN
# With a margin m, a path leaves the repair at its slack before the repair if that is at least m, and
# at m otherwise, or where the repair fell short at the slack it reached then. From there it changes
# by its own delta. The margin is the smallest, in steps of 0.01 ns, that leaves no path below the
# bound. For setup this is an upper bound, because the sizing repair leaves most of the paths that it raises
# far above its margin.
def predicted(ends, before, after, final, margin, bound):
    count = 0
    for end in ends:
        start = before[end][1] if before[end][1] >= margin else min(after[end][1], margin)
        if start + final[end][1] - after[end][1] < bound:
            count += 1
    return count


def smallest(ends, before, after, final, bound=0.0):
    for step in range(0, 51):
        if predicted(ends, before, after, final, step / 100.0, bound) == 0:
            return step / 100.0
    return None


def margin_text(margin):
    return "none up to 0.50 ns" if margin is None else f"{margin:.2f} ns"


def comparison(tables, estimate_table, estimate_section, final_table, final_section, same_section):
    estimate = path_map(tables[estimate_table][estimate_section])
    final = path_map(tables[final_table][final_section])
    same = path_map(tables[final_table][same_section])
    if set(estimate) != set(final) or set(same) != set(final):
        raise TableError(f"{final_section}: endpoints differ, {len(set(estimate) ^ set(final))} in one table only")
    early = instance_map(tables[estimate_table]["instances"])
    late = instance_map(tables[final_table]["instances"])
    return estimate, final, same, early, late


def worst_slack(label, table):
    return f"{label} {min(value[1] for value in table.values()):.3f} ns"


def shift_hold(tables, domains, margins, layout):
    estimate, final, same, early, late = comparison(tables, "estimate_shift", "hold_placement", f"{layout}_shift",
                                                    "hold_extracted", "hold_placement_final")
    before = path_map(tables["before_shift"]["hold_placement"])
    if set(before) != set(final):
        raise TableError("shift hold: the endpoints before the repair differ from the final ones")
    groups = {}
    records = []
    for end in sorted(final):
        group = shift_class(end, final[end][0], domains)
        state = "changed" if changed(end, estimate[end], final[end], early, late) else "unchanged"
        delta, launch, data, capture = parts(estimate[end], final[end], 1)
        wire = final[end][1] - same[end][1]
        keys = {"all shift hold endpoints": delta, f"  {state} after the repair, all": delta, "  same layout, all": wire}
        if group is not None:
            keys.update({"scan data pins (SCD)": delta, f"  {group}": delta, f"  {state} after the repair": delta,
                         "  same layout": wire})
            if estimate[end][1] > before[end][1] + RAISED:
                keys["  raised by the repair"] = delta
            records.append((delta, launch, data, capture, end, state))
        for key, value in keys.items():
            groups.setdefault(key, []).append(value)
    scan = groups.get("scan data pins (SCD)")
    if not scan:
        raise TableError("shift hold: no endpoint on a scan data pin")

    lines = ["", f"shift hold, ff_n40C_1v95: placement estimate after the shift repair against {LAYOUTS[layout]}",
             "  worst slack: " + ", ".join([worst_slack("estimate", estimate), worst_slack("extracted", final),
                                             worst_slack(f"placement estimate on the {layout} layout", same)]),
             "  delta = extracted slack - estimated slack, ns (negative: the estimate was optimistic)",
             f"  same layout: the placement estimate on the {layout} cells and places against their extraction", HEADER]
    for key in ("scan data pins (SCD)", "  from scan_in ports", "  chain hops within a domain",
                "  chain hops across domains", "  from other ports", "  raised by the repair",
                "  unchanged after the repair", "  changed after the repair", "  same layout",
                "all shift hold endpoints", "  unchanged after the repair, all", "  changed after the repair, all",
                "  same layout, all"):
        if key in groups:
            lines.append(row(key, groups[key]))
    lines.append("  largest losses on scan data pins")
    lines += worst_lines(records)
    if layout != "routed":
        return lines

    # The scan_in ports are left to the shift ECO pass, which pads them on extracted wires, because the
    # route stage sizes their delay cells back to buffers whatever the margin.
    scan_pins = [end for end in final if shift_class(end, final[end][0], domains) is not None]
    ports = [end for end in scan_pins if shift_class(end, final[end][0], domains) == "from scan_in ports"]
    hops = [end for end in scan_pins if end not in ports]
    margin = smallest(hops, before, estimate, final, ECO_HOLD_MARGIN)
    lines.append(f"  worst loss {-min(scan):.3f} ns, 0.1% of scan data pins lose more than {-percentile(scan, 0.1):.3f} ns")
    lines.append(f"  smallest margin that leaves no chain hop predicted below {ECO_HOLD_MARGIN:g} ns: {margin_text(margin)}, "
                 f"below zero: {margin_text(smallest(hops, before, estimate, final))}")
    lines.append(f"  smallest margin that leaves no scan_in port predicted below zero: "
                 f"{margin_text(smallest(ports, before, estimate, final))}")
    margins = sorted(set(margins) | ({margin} - {None}))
    lines += table_lines("endpoints estimated below each margin before the shift repair, and predicted after extraction", margins, [
        ("scan data pins below the margin", [sum(1 for end in scan_pins if before[end][1] < value) for value in margins]),
        ("all endpoints below the margin", [sum(1 for end in final if before[end][1] < value) for value in margins]),
        ("chain hops predicted below 0", [predicted(hops, before, estimate, final, value, 0.0) for value in margins]),
        (f"chain hops predicted below {ECO_HOLD_MARGIN:g} (ECO pads)",
         [predicted(hops, before, estimate, final, value, ECO_HOLD_MARGIN) for value in margins]),
        ("scan_in ports predicted below 0", [predicted(ports, before, estimate, final, value, 0.0) for value in margins]),
        (f"all endpoints predicted below {ECO_HOLD_MARGIN:g} (ECO pads)",
         [predicted(final, before, estimate, final, value, ECO_HOLD_MARGIN) for value in margins])])
    return lines


def func_setup(tables, margins, window, layout):
    estimate, final, same, early, late = comparison(tables, "estimate_func", "setup_global", f"{layout}_func",
                                                    "setup_extracted", "setup_global_final")
    before = path_map(tables["estimate_func"]["setup_before"])
    if set(before) != set(final):
        raise TableError("func setup: the endpoints before the repair differ from the final ones")
    near = f"estimated below {window:g} ns"
    groups = {}
    records = []
    for end in sorted(final):
        state = "changed" if changed(end, estimate[end], final[end], early, late) else "unchanged"
        delta, launch, data, capture = parts(estimate[end], final[end], -1)
        wire = final[end][1] - same[end][1]
        keys = {"all setup endpoints": delta, f"  {state} after the repair, all": delta, "  same layout, all": wire}
        if estimate[end][1] < window:
            keys.update({near: delta, f"  {state} after the repair": delta, "  same layout": wire})
            records.append((delta, launch, data, capture, end, state))
        elif estimate[end][1] < 3 * window:
            keys[f"estimated {window:g} to {3 * window:g} ns"] = delta
        if estimate[end][1] > before[end][1] + RAISED:
            keys["raised by the repair"] = delta
        for key, value in keys.items():
            groups.setdefault(key, []).append(value)
    critical = groups.get(near)
    if not critical:
        raise TableError(f"func setup: no endpoint {near}")

    lines = ["", f"func setup, ss_100C_1v60: global-route estimate after the route stage's repairs against {LAYOUTS[layout]}",
             "  worst slack: " + ", ".join([worst_slack("estimate", estimate), worst_slack("extracted", final),
                                             worst_slack(f"new global-route estimate on the {layout} layout", same)]),
             "  delta = extracted slack - estimated slack, ns (negative: the estimate was optimistic)",
             f"  same layout: a new global-route estimate on the {layout} cells and places against their extraction", HEADER]
    for key in (near, "  unchanged after the repair", "  changed after the repair", "  same layout",
                f"estimated {window:g} to {3 * window:g} ns", "raised by the repair",
                "all setup endpoints", "  unchanged after the repair, all", "  changed after the repair, all",
                "  same layout, all"):
        if key in groups:
            lines.append(row(key, groups[key]))
    lines.append(f"  largest losses, {near}")
    lines += worst_lines(records)
    if layout != "routed":
        return lines

    margin = smallest(final, before, estimate, final)
    lines.append(f"  smallest margin that leaves no endpoint predicted below zero: {margin_text(margin)}")
    margins = sorted(set(margins) | ({margin} - {None}))
    lines += table_lines("endpoints estimated below each margin before the route setup repair, and predicted after extraction", margins, [
        ("all endpoints below the margin", [sum(1 for value in before.values() if value[1] < bound) for bound in margins]),
        ("all endpoints predicted below 0", [predicted(final, before, estimate, final, value, 0.0) for value in margins]),
        (f"all endpoints predicted below {ECO_SETUP_MARGIN:g} (ECO repairs)",
         [predicted(final, before, estimate, final, value, ECO_SETUP_MARGIN) for value in margins])])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--route-figures", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--margins", default="0.05,0.1,0.15,0.2,0.3")
    parser.add_argument("--setup-window", type=float, default=1.0)
    arguments = parser.parse_args()

    try:
        margins = [float(value) for value in arguments.margins.split(",")]
        tables = {name: read_table(os.path.join(arguments.folder, f"{name}.txt"), wanted) for name, wanted in TABLES.items()}
        check_route_stage(tables["estimate_func"]["figures"], arguments.route_figures)
        for layout in LAYOUTS:
            if instance_map(tables[f"{layout}_shift"]["instances"]) != instance_map(tables[f"{layout}_func"]["instances"]):
                raise TableError(f"the two modes were read from different {layout} layouts")
        domains = {}
        for cell, clock in tables["final_func"]["domains"]:
            if clock == "apb_clk" or cell not in domains:
                domains[cell] = clock

        lines = ["instances without fill, taps and decaps: "
                 f"{logic_count(tables['before_shift']['instances'])} before the shift repair, "
                 f"{logic_count(tables['estimate_shift']['instances'])} after it, "
                 f"{logic_count(tables['estimate_func']['instances'])} after the route stage's repairs, "
                 f"{logic_count(tables['routed_func']['instances'])} routed, "
                 f"{logic_count(tables['final_func']['instances'])} final"]
        for layout in LAYOUTS:
            lines += shift_hold(tables, domains, margins, layout)
        for layout in LAYOUTS:
            lines += func_setup(tables, margins, arguments.setup_window, layout)
    except (TableError, OSError, ValueError) as error:
        print(f"correlation FAIL: {error}", file=sys.stderr)
        return 1

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
