#!/usr/bin/env python3
"""Writes the fan-in cones of the changed registers of a new synthesized netlist as an edit list.

The registers are named by their RTL names. Each cone runs back from a register's data pin, and from
the enable of the clock gate in front of it, to register outputs, macro outputs and input ports, which
the edit list names by register, macro pin or port so that the database's own nets can be found.
Gates and inner nets get new names, since those of the two syntheses do not match.
"""
import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?dfx|s?dfr|s?dfs|s?dfb|sedf|edf|dl|sdlclkp|dlclkp)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# LIBERTY PIN DIRECTIONS
def read_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        pending = []
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found and cell:
                    pending.append(found.group(2))
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if found and cell and pending:
                    directions[cell][pending.pop()] = found.group(1)
    return directions


# NETLIST
def bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        out = []
        for part in split_top(expression[1:-1]):
            out.extend(bits(part, widths))
        return out
    if re.fullmatch(r"\d+'b[01]+", expression):
        return [f"1'b{b}" for b in expression.split("'b")[1]]
    name = expression
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports, widths, instances = {}, {}, {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement == "endmodule":
            continue
        found = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if found:
            kind, _, high, low, names = found.groups()
            for name in names.split(","):
                name = net_name(name)
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind != "wire":
                    for bit in bits(name, widths):
                        ports[bit] = kind
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not handled: {statement[:80]}")
        found = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not found:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, name, body = found.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
            pins[pin] = [net_name(b) for b in bits(net_name(expression) if not expression.strip().startswith("{") else expression, widths)]
        instances[net_name(name)] = (master, pins)
    return ports, widths, instances


def read_registers(path):
    names = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6 or fields[1] != "kept":
            continue
        names[fields[0]] = (fields[2], fields[3], fields[5])
    return names


def tcl(value):
    """A Tcl literal: dicts and lists in braces, each word braced."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if "{" in text or "}" in text or "\\" in text:
        fail(f"a name with a brace or backslash can't be written to Tcl: {text}")
    return "{" + text + "}"


# CONES
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--new-registers", required=True, help="its register record")
    parser.add_argument("--old-registers", required=True, help="the register record of the frozen synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changed", required=True, help="file of RTL register names or patterns")
    parser.add_argument("--prefix", default="eco11")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    ports, widths, instances = read_netlist(args.netlist)
    new_registers = read_registers(args.new_registers)
    old_registers = read_registers(args.old_registers)
    if set(new_registers) != set(old_registers):
        fail("the two syntheses keep different registers: "
             f"{sorted(set(new_registers) ^ set(old_registers))[:10]}")

    # Only * is a wildcard, since register names hold brackets.
    patterns = [line.split("#")[0].strip() for line in open(args.changed)]
    patterns = [re.compile(".*".join(map(re.escape, p.split("*")))) for p in patterns if p]
    changed = sorted(name for name in new_registers if any(p.fullmatch(name) for p in patterns))
    for pattern in patterns:
        if not any(pattern.fullmatch(name) for name in changed):
            fail(f"no register matches {pattern.pattern}")

    by_instance = {instance: rtl for rtl, (instance, _, _) in new_registers.items()}
    drivers = {}
    for name, (master, pins) in instances.items():
        cell_pins = directions.get(master)
        if cell_pins is None:
            fail(f"no Liberty cell {master} for {name}")
        for pin, nets in pins.items():
            if pin not in cell_pins:
                fail(f"no pin {master}/{pin}")
            if cell_pins[pin] == "output":
                for net in nets:
                    drivers[net] = (name, pin)

    # The root pins: each changed register's data pin, and the enable of the gate in front of it.
    roots = []
    gates = {}
    for rtl in changed:
        instance, _, gate_note = new_registers[rtl]
        old_instance, _, old_gate_note = old_registers[rtl]
        if gate_note != old_gate_note:
            fail(f"{rtl} changes its clock gate: '{old_gate_note}' to '{gate_note}'")
        roots.append({"instance": old_instance, "pin": "D", "net": instances[instance][1]["D"][0]})
        if gate_note.startswith("behind the clock gate "):
            gates.setdefault(gate_note.split()[-1], []).append(rtl)
    for gate, members in sorted(gates.items()):
        behind = sorted(rtl for rtl, (_, _, note) in new_registers.items() if note.endswith(" " + gate))
        if behind != members:
            fail(f"clock gate {gate} also clocks unchanged registers {sorted(set(behind) - set(members))[:5]}")
        roots.append({"instance": gate, "pin": "GATE", "net": instances[gate][1]["GATE"][0]})

    # Walk back through combinational cells.
    cells, leaves, seen = {}, {}, set()
    pending = [root["net"] for root in roots]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            fail(f"constant {net} in a cone: tie cells are expected")
        if ports.get(net) == "input":
            leaves[net] = {"kind": "port", "name": net}
            continue
        if net not in drivers:
            fail(f"net {net} has no driver")
        instance, pin = drivers[net]
        master, pins = instances[instance]
        if instance in by_instance:
            rtl = by_instance[instance]
            leaves[net] = {"kind": "register", "name": old_registers[rtl][0], "pin": pin}
            continue
        if SEQUENTIAL.match(master) or master.startswith("sky130_sram"):
            leaves[net] = {"kind": "macro" if master.startswith("sky130_sram") else "cell", "name": instance,
                           "pin": pin, "bit": pins[pin].index(net)}
            continue
        cells[instance] = (master, pins)
        for input_pin, nets in pins.items():
            if directions[master][input_pin] == "input":
                pending.extend(nets)

    # New names, in a stable order.
    inner = sorted(net for net in seen if net not in leaves)
    net_names = {net: f"{args.prefix}_net_{index}" for index, net in enumerate(inner)}
    cell_names = {cell: f"{args.prefix}_cell_{index}" for index, cell in enumerate(sorted(cells))}
    edit = {
        "registers": changed,
        "cells": [{"name": cell_names[cell], "synthesis_name": cell, "master": master,
                   "pins": {pin: net_names.get(nets[0], nets[0]) for pin, nets in sorted(pins.items())}}
                  for cell, (master, pins) in sorted(cells.items(), key=lambda item: cell_names[item[0]])],
        "nets": [{"name": net_names[net], "synthesis_name": net} for net in inner],
        "leaves": [dict(net=net, **leaves[net]) for net in sorted(leaves)],
        "roots": [dict(root, net=net_names.get(root["net"], root["net"])) for root in roots],
    }
    for cell in edit["cells"]:
        for pin, net in cell["pins"].items():
            if net not in net_names.values() and net not in leaves:
                fail(f"{cell['name']}/{pin} on net {net}, which is neither inner nor a leaf")
    json.dump(edit, open(args.out, "w"), indent=1)
    with open(args.out.rsplit(".", 1)[0] + ".tcl", "w") as handle:
        handle.write(f"set edit {tcl(edit)}\n")
    kinds = {}
    for cell in edit["cells"]:
        kinds[cell["master"]] = kinds.get(cell["master"], 0) + 1
    print(f"changed registers: {len(changed)}")
    print(f"clock gates whose enable changes: {len(gates)} ({' '.join(sorted(gates))})")
    print(f"cone cells: {len(edit['cells'])}, inner nets: {len(inner)}, leaves: {len(leaves)}")
    for master, count in sorted(kinds.items()):
        print(f"  {count:4d} {master}")
    for leaf in edit["leaves"]:
        print(f"  leaf {leaf['kind']} {leaf['name']}" + (f" {leaf['pin']}" if "pin" in leaf else ""))


if __name__ == "__main__":
    main()
