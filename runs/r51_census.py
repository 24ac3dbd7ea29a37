#!/usr/bin/env python3
"""Path census of a layout against the 1.4 limits, from the sign-off's own timing.

group:     reads the sign-off's per-endpoint slack table of one mode and corner (timing/MODE/CORNER/sta.tsv
           of a 'signoff run --only timing'), sorts every failing setup endpoint into a group, and writes
           for each group its count, its total and worst slack and the worst path's start and end.
summarize: reads the path reports that r51_census.tcl wrote for those worst paths (the same layout,
           parasitics and constraints) and adds each path's logic depth, cell delay, wire delay and clock
           skew, as a table in reStructuredText.

    r51_census.py group STA_TSV GROUPS_TSV [MARGIN_NS]
    r51_census.py summarize GROUPS_TSV REPORT_DIR TABLE_RST
"""
import os
import re
import sys

MACRO = re.compile(r"^u_\w+\.u_macro/")
GATE = re.compile(r"\.u_(gate|cell)\b.*/GATE$|/GATE$")
PORT = re.compile(r"^[a-z_]+(\[\d+\])?$")


def unit(pin):
    name = pin.split("/")[0]
    return name.split(".")[0] if "." in name else name


def group_of(kind, end, start):
    """The group of one failing endpoint."""
    if kind.startswith("output") or PORT.match(start) or PORT.match(end.split("/")[0]) and "/" not in end:
        return "ports"
    if kind in ("max_delay", "max delay"):
        return "apb crossings"
    if GATE.search(end):
        return "clock-gate enables"
    if MACRO.match(start):
        return "macro read"
    if MACRO.match(end):
        return "macro write"
    return f"unit to unit: {unit(start)} to {unit(end)}"


NAMED = ["macro read", "macro write", "ports", "clock-gate enables", "apb crossings"]


def group(tsv, out, margin):
    """Every group with an endpoint below the margin, and the named groups whatever their slack."""
    groups = {}
    for line in open(tsv):
        field = line.rstrip("\n").split("\t")
        if field[0] != "slack" or field[1] != "max":
            continue
        if len(field) < 7:
            sys.exit(f"r51_census: FAIL, unreadable slack line in {tsv}: {line.strip()}")
        kind, slack, end, start = field[2], float(field[4]), field[5], field[6]
        groups.setdefault(group_of(kind, end, start), []).append((slack, kind, end, start))
    if not groups:
        sys.exit(f"r51_census: FAIL, no slack line in {tsv}")
    kept = {name: members for name, members in groups.items() if name in NAMED or min(members)[0] < margin}
    with open(out, "w") as handle:
        handle.write("group\tfailing\ttotal_ns\tworst_ns\tkind\tstart\tend\n")
        for name, members in sorted(kept.items(), key=lambda item: min(item[1])[0]):
            members.sort()
            slack, kind, end, start = members[0]
            failing = [m[0] for m in members if m[0] < 0]
            handle.write(f"{name}\t{len(failing)}\t{sum(failing):.3f}\t{slack:.3f}\t{kind}\t{start}\t{end}\n")
    for name in NAMED:
        if name not in kept:
            print(f"note: no endpoint in the group {name}")
    print(f"{sum(1 for m in groups.values() for s in m if s[0] < 0)} failing endpoints; {len(kept)} groups kept")


LINE = re.compile(r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")


def path_figures(report):
    """Logic depth, cell delay, wire delay, skew and slack of the one path in a report."""
    text = open(report).read()
    if "slack" not in text:
        sys.exit(f"r51_census: FAIL, {report} holds no path")
    launch_clock = capture_clock = None
    cells = wires = 0.0
    depth = 0
    part = "launch clock"
    previous_time = None
    for line in text.split("\n"):
        if "data arrival time" in line:
            part = "capture clock"
            continue
        if "data required time" in line or "slack" in line:
            part = "end"
        match = re.match(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)", line)
        if not match:
            continue
        delay, time, _, pin, cell = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4), match.group(5)
        if part == "launch clock":
            if (pin.endswith("/CLK") or pin.endswith("/clk0")) and "clkbuf" not in pin and "u_cell" not in pin:
                launch_clock = time
                part = "data"
            continue
        if part == "data":
            output = pin.split("/")[-1] in ("X", "Y", "Q", "Q_N", "COUT", "SUM", "GCLK") or pin.split("/")[-1].startswith("dout")
            if output:
                cells += delay
                if not pin.endswith("/Q") and "/dout" not in pin:
                    depth += 1
            else:
                wires += delay
            continue
        # The last clock pin of the capture path is the register's, the macro's or, for an enable, the gate's.
        if part == "capture clock" and (pin.endswith("/CLK") or pin.endswith("/clk0")) and "clkbuf" not in pin:
            capture_clock = time
    slack = re.search(r"(-?[\d.]+)\s+slack", text)
    edges = re.findall(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", text, re.M)
    if launch_clock is None or capture_clock is None or not slack or len(edges) != 2:
        sys.exit(f"r51_census: FAIL, {report} is not a register-to-register path that this script reads")
    skew = (capture_clock - float(edges[1][1])) - (launch_clock - float(edges[0][1]))
    return depth, cells, wires, skew, float(slack.group(1))


def summarize(groups_tsv, reports, table):
    lines = [l.rstrip("\n").split("\t") for l in open(groups_tsv)][1:]
    out = [".. Generated by runs/r51_census.py summarize; do not edit.", "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - group", "     - failing endpoints", "     - total (ns)", "     - worst (ns)",
           "     - worst path", "     - logic depth", "     - cell delay (ns)", "     - wire delay (ns)",
           "     - clock skew (ns)"]
    for index, (name, count, total, worst, kind, start, end) in enumerate(lines):
        report = os.path.join(reports, f"path_{index}.rpt")
        try:
            depth, cells, wires, skew, slack = path_figures(report)
            figures = [str(depth), f"{cells:.3f}", f"{wires:.3f}", f"{skew:+.3f}"]
            if abs(slack - float(worst)) > 0.005:
                sys.exit(f"r51_census: FAIL, {report} gives {slack} ns, the sign-off {worst} ns")
        except SystemExit as failure:
            if kind.startswith("output") or kind.startswith("input") or "ports" in name:
                figures = ["(port path)", "", "", ""]
                print(f"note: {failure}")
            else:
                raise
        out += [f"   * - {name}", f"     - {count}", f"     - {total}", f"     - {worst}",
                f"     - ``{start}`` to ``{end}``"] + [f"     - {f}" for f in figures]
    open(table, "w").write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    if len(sys.argv) >= 4 and sys.argv[1] == "group":
        group(sys.argv[2], sys.argv[3], float(sys.argv[4]) if len(sys.argv) > 4 else 0.0)
    elif len(sys.argv) == 5 and sys.argv[1] == "summarize":
        summarize(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit(__doc__)
