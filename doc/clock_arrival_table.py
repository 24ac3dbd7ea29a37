#!/usr/bin/env python3
"""Mean clock arrival table of the integration notes, from sign-off reports.

Each argument is RELEASE=REPORT, where REPORT is the report.json of a whole sign-off run of that
release's layout. For every clock, mode and corner the table gives the sign-off's mean arrival over
all rising-edge registers of the clock, which the port budgets count from, and the largest offset of
a port register from it. A figure missing from a report stops the script.
"""
import json
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
ROWS = [("core_clk", "func"), ("apb_clk", "func"), ("core_clk", "shift")]
SKEW_TEXT = re.compile(r"^([0-9.]+) ns \(at most [0-9.]+\), \S+ at [0-9.]+, mean ([0-9.]+); 0 of ([0-9]+) port registers over$")


def read(path):
    report = json.load(open(path))
    clocks = report["checks"]["clocks"]
    if clocks["status"] != "pass":
        sys.exit(f"{path}: the clocks check did not pass")
    items = {item["name"]: item["text"] for item in clocks["items"]}
    table = {}
    for clock, mode in ROWS:
        for corner in CORNERS:
            figure = f"clock_arrival_{clock}_{mode}_{corner}_ns"
            if figure not in clocks["figures"]:
                sys.exit(f"{path}: no figure {figure}")
            mean = clocks["figures"][figure]["value"]
            name = f"port_skew/{mode}/{corner}/{clock}"
            if name not in items:
                sys.exit(f"{path}: no item {name}")
            match = SKEW_TEXT.match(items[name])
            if not match:
                sys.exit(f"{path}: cannot read item {name}: {items[name]}")
            if abs(float(match.group(2)) - mean) > 0.0006:
                sys.exit(f"{path}: item {name} gives mean {match.group(2)}, the figure {mean:.4f}")
            table[(clock, mode, corner)] = (mean, float(match.group(1)), int(match.group(3)))
    return table


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: clock_arrival_table.py RELEASE=REPORT ...")
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - release")
    print("     - clock, mode (port registers)")
    for corner in CORNERS:
        print(f"     - ``{corner}``")
    for argument in sys.argv[1:]:
        release, _, path = argument.partition("=")
        if not path:
            sys.exit(f"not RELEASE=REPORT: {argument}")
        table = read(path)
        for index, (clock, mode) in enumerate(ROWS):
            ports = table[(clock, mode, CORNERS[0])][2]
            print(f"   * - {release if index == 0 else ''}".rstrip())
            print(f"     - ``{clock}``, ``{mode}`` ({ports})")
            for corner in CORNERS:
                mean, offset, _ = table[(clock, mode, corner)]
                print(f"     - {mean * 1000:,.1f} ps, {offset * 1000:,.1f} ps")


if __name__ == "__main__":
    main()
