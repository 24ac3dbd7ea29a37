#!/usr/bin/env python3
"""Finds the registers whose next state differs between two synthesized netlists, and builds the
logic that turns the old next state into the new one from nets of the start database.

compare: every input of every register, clock gate and output port is evaluated on random leaf
values in both netlists, the leaves being paired by RTL register name, macro pin and port. The pins
whose values differ are changed. The command writes their difference over the leaves of both cones.

cut: finds the fewest nets of the start database's old cones of which each difference is a function,
on random values biased towards the difference's true cubes, and writes the patch over those nets
and the old data nets, with both sides of its proof against the new synthesis.

map: maps each output of the patch onto the spare masters and their tied forms, shares equal gates,
and keeps the combination whose spares lie nearest the changed registers. It writes the edit list
for the layout script.
"""
import argparse
import json
import os
import random
from itertools import combinations, product
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from cone_transfer import read_netlist, read_registers, tcl  # noqa: E402

PATTERNS = 1 << 16
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?dfx|s?dfr|s?dfs|s?dfb|sedf|edf|dl|sdlclkp|dlclkp)")
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                cells.setdefault(cell, {})
                pin = None
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(2)
                cells[cell].setdefault(pin, {})
                continue
            found = re.match(r"\s*(direction|function)\s*:\s*\"?([^\";]+)\"?\s*;", line)
            if found and cell and pin:
                cells[cell][pin].setdefault(found.group(1), found.group(2).strip())
    return cells


def python_function(text, pins):
    """A Liberty function as a Python expression over integers used as bit vectors."""
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    if "'" in expression:
        fail(f"postfix negation in '{text}' is not handled")
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name not in pins:
            fail(f"function '{text}' names {name}, which is no input")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    return expression


# RANDOM EVALUATION
class Netlist:
    def __init__(self, path, registers, liberty):
        self.ports, self.widths, self.instances = read_netlist(path)
        self.liberty = liberty
        self.register_names = {instance: rtl for rtl, (instance, _, _) in read_registers(registers).items()}
        self.drivers = {}
        for name, (master, pins) in list(self.instances.items()):
            if not pins:
                del self.instances[name]
                continue
            cell = liberty.get(master)
            if cell is None:
                fail(f"{path}: no Liberty cell {master}")
            for pin, nets in pins.items():
                if pin not in cell:
                    fail(f"{path}: no pin {master}/{pin}")
                if cell[pin].get("direction") == "output":
                    for net in nets:
                        self.drivers[net] = (name, pin)
        self.values = {}

    def leaf_key(self, net):
        """The name of a leaf that both netlists share, or None for a net that is computed."""
        if self.ports.get(net) == "input":
            return ("port", net)
        if net not in self.drivers:
            return ("undriven", net)
        instance, pin = self.drivers[net]
        master, pins = self.instances[instance]
        if instance in self.register_names:
            return ("register", self.register_names[instance], pin)
        if SEQUENTIAL.match(master) or master.startswith("sky130_sram"):
            return ("cell", instance, pin, pins[pin].index(net))
        return None

    def value(self, net, leaves):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key[0] == "undriven":
                    fail(f"net {current} has no driver")
                if key not in leaves:
                    leaves[key] = random.getrandbits(PATTERNS)
                self.values[current] = leaves[key]
                stack.pop()
                continue
            instance, pin = self.drivers[current]
            master, pins = self.instances[instance]
            cell = self.liberty[master]
            inputs = {name: nets[0] for name, nets in pins.items() if cell[name].get("direction") == "input"}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = cell[pin].get("function")
            if function is None:
                fail(f"{master}/{pin} has no function")
            v = {name: self.values[n] for name, n in inputs.items()}
            self.values[current] = eval(python_function(function, inputs), {"MASK": MASK, "v": v}) & MASK
            stack.pop()
        return self.values[net]

    def points(self):
        """Every register input but its clock, every clock gate enable and every output port."""
        points = {}
        for name, (master, pins) in self.instances.items():
            if not (SEQUENTIAL.match(master) or master.startswith("sky130_sram")):
                continue
            owner = self.register_names.get(name, name)
            for pin, nets in pins.items():
                if self.liberty[master][pin].get("direction") != "input" or pin in CLOCK_PINS and "clkp" not in master:
                    continue
                if "clkp" in master and pin == "CLK":
                    continue
                for index, net in enumerate(nets):
                    points[(owner, pin, index)] = (name, net)
        for port, kind in self.ports.items():
            if kind == "output":
                points[("port", port, 0)] = (None, port)
        return points


MASK = (1 << PATTERNS) - 1


# CONES
def cone(netlist, roots):
    """The combinational cells behind the root nets, and the leaf nets where the walk stops."""
    cells, leaves, seen = {}, {}, set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net in seen or net in ("1'b0", "1'b1"):
            continue
        seen.add(net)
        key = netlist.leaf_key(net)
        if key is not None:
            leaves[net] = key
            continue
        instance, _ = netlist.drivers[net]
        master, pins = netlist.instances[instance]
        cells[instance] = (master, pins)
        for pin, nets in pins.items():
            if netlist.liberty[master][pin].get("direction") == "input":
                pending.extend(nets)
    return cells, leaves


def verilog_name(text):
    return re.sub(r"\W", "_", text)


def leaf_name(key):
    return "leaf_" + verilog_name("_".join(str(part) for part in key))


def compare(args):
    random.seed(1)
    liberty = read_liberty(args.liberty)
    old = Netlist(args.old_netlist, args.old_registers, liberty)
    new = Netlist(args.new_netlist, args.new_registers, liberty)
    old_points, new_points = old.points(), new.points()
    if set(old_points) != set(new_points):
        fail(f"the netlists have different register, gate or port inputs: {sorted(set(old_points) ^ set(new_points))[:10]}")

    leaves = {}
    changed = []
    for key in sorted(old_points, key=str):
        old_value = old.value(old_points[key][1], leaves)
        new_value = new.value(new_points[key][1], leaves)
        if old_value != new_value:
            changed.append(key)
    print(f"points compared: {len(old_points)} on {PATTERNS} random leaf values")
    print(f"changed: {len(changed)}")
    for owner, pin, index in changed:
        print(f"  changed {owner} {pin}" + (f"[{index}]" if index else ""))
    if not changed:
        fail("no register input differs between the netlists")
    for owner, pin, _ in changed:
        if owner == "port" or pin != "D":
            fail(f"{owner} {pin} changes: only register data pins can be patched in metal")

    # THE DIFFERENCE MODULE
    lines = []
    ports = []
    body = []
    all_leaves = {}
    for prefix, netlist, points in (("new", new, new_points), ("old", old, old_points)):
        roots = [points[key][1] for key in changed]
        cells, leaves_of = cone(netlist, roots)
        all_leaves.update({key: None for key in leaves_of.values()})

        def signal(net):
            if net in ("1'b0", "1'b1"):
                return net
            if net in leaves_of:
                return leaf_name(leaves_of[net])
            return f"{prefix}_{verilog_name(net)}"

        for net in sorted({n for _, (_, pins) in cells.items() for nets in pins.values() for n in nets} - set(leaves_of), key=str):
            if net not in ("1'b0", "1'b1"):
                body.append(f"  wire {prefix}_{verilog_name(net)};")
        for index, (instance, (master, pins)) in enumerate(sorted(cells.items())):
            connections = ", ".join(f".{pin}({signal(nets[0])})" for pin, nets in sorted(pins.items()))
            body.append(f"  {master} {prefix}_cell_{index} ({connections});")
        for key, root in zip(changed, roots):
            body.append(f"  wire {prefix}_root_{verilog_name(key[0])} = {signal(root)};")
    for key in sorted(all_leaves, key=str):
        ports.append(f"  input {leaf_name(key)}")
    for owner, _, _ in changed:
        name = verilog_name(owner)
        ports.append(f"  input data_{name}")
        ports.append(f"  output patched_{name}")
        body.append(f"  assign patched_{name} = data_{name} ^ new_root_{name} ^ old_root_{name};")
    lines.append("module metal_patch (")
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.extend(body)
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")

    # The difference alone, whose true cubes bias the random values of the cut search.
    delta_ports = [port for port in ports if "leaf_" in port]
    delta_body = [line for line in body if "assign patched_" not in line]
    for owner, _, _ in changed:
        name = verilog_name(owner)
        delta_ports.append(f"  output delta_{name}")
        delta_body.append(f"  assign delta_{name} = new_root_{name} ^ old_root_{name};")
    text = ["module metal_delta (", ",\n".join(delta_ports), ");", *delta_body, "endmodule"]
    Path(args.out).with_name("delta.v").write_text("\n".join(text) + "\n")
    json.dump({"changed": [list(key) for key in changed],
               "leaves": {leaf_name(key): list(key) for key in all_leaves}},
              open(Path(args.out).with_suffix(".json"), "w"), indent=1)


def cone_module(module, netlist, outputs):
    """A module that computes the given nets from the leaves, with the netlist's own gates."""
    cells, leaves = cone(netlist, list(outputs.values()))

    def signal(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in leaves:
            return leaf_name(leaves[net])
        return f"{module}_{verilog_name(net)}"

    leaf_names = {leaf_name(key) for key in leaves.values()}
    ports = [f"  input {name}" for name in sorted(leaf_names)] + [f"  output {name}" for name in outputs]
    body = []
    inner = {n for _, (_, pins) in cells.items() for nets in pins.values() for n in nets} - set(leaves)
    for net in sorted(inner - {"1'b0", "1'b1"}, key=str):
        body.append(f"  wire {module}_{verilog_name(net)};")
    for index, (instance, (master, pins)) in enumerate(sorted(cells.items())):
        connections = ", ".join(f".{pin}({signal(nets[0])})" for pin, nets in sorted(pins.items()))
        body.append(f"  {master} cell_{index} ({connections});")
    for name, net in outputs.items():
        body.append(f"  assign {name} = {signal(net)};")
    return ["module " + module + " (", ",\n".join(ports), ");", *body, "endmodule", ""], leaf_names


# CUT SEARCH
def read_pla(path):
    """The true cubes of each output of a collapsed PLA, as {output: [{input: 0 or 1}]}."""
    inputs, outputs, cubes = [], [], {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == ".ilb":
            inputs = words[1:]
        elif words[0] == ".ob":
            outputs = words[1:]
            cubes = {name: [] for name in outputs}
        elif not words[0].startswith("."):
            for name, value in zip(outputs, words[1]):
                if value == "1":
                    cubes[name].append({i: int(c) for i, c in zip(inputs, words[0]) if c != "-"})
    if not inputs or not outputs:
        fail(f"{path}: no .ilb or .ob line")
    return cubes


def biased_leaves(record, cubes):
    """Random leaf values in which half the patterns satisfy a true cube of some difference."""
    leaves = {}
    by_name = {name: tuple(key) for name, key in record["leaves"].items()}
    for key in by_name.values():
        leaves[key] = random.getrandbits(PATTERNS)
    all_cubes = [cube for name in sorted(cubes) for cube in cubes[name]]
    if not all_cubes:
        fail("the difference has no true cube")
    chosen = [0] * len(all_cubes)
    for bit in range(PATTERNS):
        if random.random() < 0.5:
            chosen[random.randrange(len(all_cubes))] |= 1 << bit
    for cube, mask in zip(all_cubes, chosen):
        for name, value in cube.items():
            key = by_name[name]
            leaves[key] = (leaves[key] | mask) if value else (leaves[key] & ~mask)
    return leaves


def cut(args):
    random.seed(2)
    record = json.load(open(args.record))
    cubes = read_pla(args.pla)
    liberty = read_liberty(args.liberty)
    old = Netlist(args.old_netlist, args.old_registers, liberty)
    new = Netlist(args.new_netlist, args.new_registers, liberty)
    start = Netlist(args.start_netlist, args.old_registers, liberty)
    leaves = biased_leaves(record, cubes)
    changed = [tuple(key) for key in record["changed"]]
    old_points, new_points = old.points(), new.points()

    # The difference of each changed pin, and the value it must take where the difference is true.
    deltas = {}
    for key in changed:
        old_value = old.value(old_points[tuple(key)][1], leaves)
        new_value = new.value(new_points[tuple(key)][1], leaves)
        delta = old_value ^ new_value
        ones = bin(delta).count("1")
        print(f"{key[0]}: difference true on {ones} of {PATTERNS} biased patterns")
        if ones < PATTERNS // 8:
            fail(f"the biased patterns meet the difference of {key[0]} too rarely")
        target = None
        if new_value & delta == delta:
            target = 1
        elif new_value & delta == 0:
            target = 0
        deltas[key] = (delta, target)

    # Candidates: the nets of the start database in the old cones of the changed pins.
    start_points = start.points()
    roots = []
    for key in changed:
        if key not in start_points:
            fail(f"{key[0]} {key[1]} is not in the start database")
        roots.append(start_points[key][1])
        data = start.value(start_points[key][1], leaves)
        if data != old.value(old_points[key][1], leaves):
            fail(f"the start database's data net of {key[0]} differs from the old synthesis")
    cells, cone_leaves = cone(start, roots)
    candidates = sorted({net for _, (_, pins) in cells.items() for nets in pins.values() for net in nets
                         if net not in ("1'b0", "1'b1")} - set(roots), key=str)
    values = {net: start.value(net, leaves) for net in candidates}
    distinct = {}
    for net in candidates:
        distinct.setdefault(values[net], net)
    pool = sorted(distinct.values(), key=lambda net: (net in cone_leaves, net))
    print(f"candidate nets: {len(candidates)}, of distinct value: {len(pool)}")

    # The smallest set of nets of which every difference is a function.
    def function_of(nets, delta):
        table = {}
        for minterm in range(1 << len(nets)):
            mask = MASK
            for index, net in enumerate(nets):
                mask &= values[net] if minterm >> index & 1 else ~values[net] & MASK
            if not mask:
                continue
            hit = delta & mask
            if hit == mask:
                table[minterm] = 1
            elif hit == 0:
                table[minterm] = 0
            else:
                return None
        return table

    found = None
    for size in (1, 2, 3):
        for index, first in enumerate(pool):
            for combination in combinations(pool[index + 1:], size - 1):
                nets = (first, *combination)
                tables = [function_of(nets, delta) for delta, _ in deltas.values()]
                if all(table is not None for table in tables):
                    found = (nets, tables)
                    break
            if found:
                break
        if found:
            break
    if not found:
        fail("no set of up to three nets of the old cones decides the difference")
    nets, tables = found
    print(f"cut: {' '.join(nets)}")

    # The patch: each changed pin takes its new value where its difference is true, and keeps its
    # old data elsewhere.
    cut_names = [f"cut_{index}" for index in range(len(nets))]
    ports = [f"  input {name}" for name in cut_names]
    body = []
    for key, table, (delta, target) in zip(changed, tables, deltas.values()):
        name = verilog_name(key[0])
        ports.append(f"  input data_{name}")
        ports.append(f"  output patched_{name}")
        terms = []
        for minterm, value in sorted(table.items()):
            if value:
                literals = [cut_names[i] if minterm >> i & 1 else f"~{cut_names[i]}" for i in range(len(nets))]
                terms.append("(" + " & ".join(literals) + ")")
        difference = " | ".join(terms) if terms else "1'b0"
        if target is None:
            body.append(f"  assign patched_{name} = data_{name} ^ ({difference});")
        else:
            body.append(f"  assign patched_{name} = ({difference}) ? 1'b{target} : data_{name};")
        print(f"  {key[0]}: difference {difference}" + (f", new value {target}" if target is not None else ""))
    Path(args.out).write_text("\n".join(["module metal_cut (", ",\n".join(ports), ");", *body, "endmodule"]) + "\n")

    # The proof: the start database's data and cut nets with the patch must equal the new
    # synthesis at every changed pin, on leaves paired by register, macro pin and port. Both sides
    # are written as a module metal_check with the same ports, for the equivalence tool.
    outputs = {f"patched_{verilog_name(key[0])}": new_points[key][1] for key in changed}
    new_text, new_leaves = cone_module("metal_new", new, outputs)
    inner = {f"data_{verilog_name(key[0])}": start_points[key][1] for key in changed}
    inner.update(zip(cut_names, nets))
    start_text, start_leaves = cone_module("metal_start", start, inner)
    all_leaves = sorted(new_leaves | start_leaves)
    head = ["module metal_check (", ",\n".join([f"  input {name}" for name in all_leaves] +
                                               [f"  output {name}" for name in outputs]), ");"]
    first = [f".{name}({name})" for name in sorted(new_leaves)] + [f".{name}({name})" for name in outputs]
    second = [f".{name}({name})" for name in sorted(start_leaves)] + [f".{name}({name})" for name in inner]
    third = [f".{name}({name})" for name in list(inner) + list(outputs)]
    folder = Path(args.proof)
    (folder / "in").mkdir(parents=True, exist_ok=True)
    (folder / "in" / "new.v").write_text("\n".join(new_text + head + [f"  metal_new cones ({', '.join(first)});",
                                                                    "endmodule"]) + "\n")
    (folder / "in" / "patched.v").write_text("\n".join(
        start_text + Path(args.out).read_text().splitlines() + [""] + head +
        [f"  wire {name};" for name in inner] +
        [f"  metal_start cones ({', '.join(second)});", f"  metal_cut patch ({', '.join(third)});", "endmodule"]) + "\n")
    json.dump({"changed": [list(key) for key in changed], "cut": dict(zip(cut_names, nets)),
               "data": {f"data_{verilog_name(key[0])}": start_points[key][0] for key in changed}},
              open(Path(args.out).with_suffix(".json"), "w"), indent=1)


# MAPPING ONTO SPARES
# Each form is a spare master with some inputs tied to its group's tie cell, as (real master, output
# pin, function in genlib terms, {real pin: form pin, or LO or HI}).
FORMS = {
    "inv": ("sky130_fd_sc_hd__inv_2", "Y", "!A", {"A": "A"}),
    "nand2": ("sky130_fd_sc_hd__nand2_2", "Y", "!(A*B)", {"A": "A", "B": "B"}),
    "nor2": ("sky130_fd_sc_hd__nor2_2", "Y", "!(A+B)", {"A": "A", "B": "B"}),
    "a21oi": ("sky130_fd_sc_hd__a21oi_2", "Y", "!(A1*A2+B1)", {"A1": "A1", "A2": "A2", "B1": "B1"}),
    "o21ai": ("sky130_fd_sc_hd__o21ai_2", "Y", "!((A1+A2)*B1)", {"A1": "A1", "A2": "A2", "B1": "B1"}),
    "mux2": ("sky130_fd_sc_hd__mux2_2", "X", "A0*!S+A1*S", {"A0": "A0", "A1": "A1", "S": "S"}),
    "xnor2": ("sky130_fd_sc_hd__xnor2_2", "Y", "A*B+!A*!B", {"A": "A", "B": "B"}),
    "mux2_or": ("sky130_fd_sc_hd__mux2_2", "X", "A0+S", {"A0": "A0", "A1": "HI", "S": "S"}),
    "mux2_and": ("sky130_fd_sc_hd__mux2_2", "X", "A1*S", {"A0": "LO", "A1": "A1", "S": "S"}),
    "mux2_andnot": ("sky130_fd_sc_hd__mux2_2", "X", "A0*!S", {"A0": "A0", "A1": "LO", "S": "S"}),
    "mux2_ornot": ("sky130_fd_sc_hd__mux2_2", "X", "A1+!S", {"A0": "HI", "A1": "A1", "S": "S"}),
    "nand2_inv": ("sky130_fd_sc_hd__nand2_2", "Y", "!A", {"A": "A", "B": "HI"}),
    "nor2_inv": ("sky130_fd_sc_hd__nor2_2", "Y", "!A", {"A": "A", "B": "LO"}),
    "xnor2_inv": ("sky130_fd_sc_hd__xnor2_2", "Y", "!A", {"A": "A", "B": "LO"}),
    "a21oi_nand": ("sky130_fd_sc_hd__a21oi_2", "Y", "!(A1*A2)", {"A1": "A1", "A2": "A2", "B1": "LO"}),
    "a21oi_nor": ("sky130_fd_sc_hd__a21oi_2", "Y", "!(A1+B1)", {"A1": "A1", "A2": "HI", "B1": "B1"}),
    "o21ai_nand": ("sky130_fd_sc_hd__o21ai_2", "Y", "!(A1*B1)", {"A1": "A1", "A2": "LO", "B1": "B1"}),
    "o21ai_nor": ("sky130_fd_sc_hd__o21ai_2", "Y", "!(A1+A2)", {"A1": "A1", "A2": "A2", "B1": "HI"}),
}
MAPPERS = ("map -a", "amap", "map")
AREAS = {"sky130_fd_sc_hd__inv_2": 3.75, "sky130_fd_sc_hd__nand2_2": 6.26, "sky130_fd_sc_hd__nor2_2": 6.26,
         "sky130_fd_sc_hd__a21oi_2": 8.76, "sky130_fd_sc_hd__o21ai_2": 8.76, "sky130_fd_sc_hd__mux2_2": 11.26,
         "sky130_fd_sc_hd__xnor2_2": 16.27}


def read_mapped(path):
    """The gates of a mapped BLIF file, as (form, {pin: net})."""
    gates, text = [], open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] in (".model", ".inputs", ".outputs", ".end") or words[0].startswith("#"):
            continue
        if words[0] != ".gate":
            return None
        gates.append((words[1], dict(word.split("=", 1) for word in words[2:])))
    return gates


def read_spares(def_path, wanted):
    """Spare cells of the start DEF and the places of the wanted instances, in um."""
    spares, places, units = {}, {}, 1000
    inside = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if not found:
                continue
            name = found.group(1).replace("\\", "")
            x, y = int(found.group(3)) / units, int(found.group(4)) / units
            if name.startswith("spare_"):
                spares[name] = (found.group(2), x, y)
            if name in wanted:
                places[name] = (x, y)
    return spares, places


def assign(gates, spares, centre):
    """Each gate takes the free spare of its master nearest to the centre; returns the cost in um."""
    free = sorted(spares, key=lambda name: abs(spares[name][1] - centre[0]) + abs(spares[name][2] - centre[1]))
    chosen, cost = [], 0.0
    for form, _ in gates:
        master = FORMS[form][0]
        spare = next((name for name in free if spares[name][0] == master), None)
        if spare is None:
            return None, None
        free.remove(spare)
        chosen.append(spare)
        cost += abs(spares[spare][1] - centre[0]) + abs(spares[spare][2] - centre[1])
    return chosen, cost


def map_patch(args):
    record = json.load(open(Path(args.cut).with_suffix(".json")))
    folder = Path(args.out).parent
    data_instances = list(record["data"].values())
    spares, places = read_spares(args.start_def, set(data_instances))
    if set(places) != set(data_instances):
        fail(f"no place in the start DEF for {sorted(set(data_instances) - set(places))}")
    spares = {name: spare for name, spare in spares.items() if spare[0] in {form[0] for form in FORMS.values()}}
    centre = (sum(x for x, _ in places.values()) / len(places), sum(y for _, y in places.values()) / len(places))
    print(f"APB read logic at ({centre[0]:.1f}, {centre[1]:.1f}) um; {len(spares)} spare gates")

    # Each output is mapped alone by every mapper, on the full set of forms and on the sets without
    # one of them. The mappings of the outputs are then combined, gates that compute the same
    # function of the same nets are shared, and the combination whose spares lie nearest wins.
    outputs = len(record["data"])

    def run_mapper(subset, output, mapper):
        library = folder / "forms.genlib"
        with open(library, "w") as handle:
            for form in subset:
                master, _, function, _ = FORMS[form]
                handle.write(f"GATE {form} {AREAS[master]} Y={function};\nPIN * UNKNOWN 1 999 1 0 1 0\n")
            handle.write("GATE zero 0 Y=CONST0;\nGATE one 0 Y=CONST1;\n")
        mapped = folder / "candidate.blif"
        command = (f"read_blif {args.blif}; strash; cone -O {output}; strash; dc2; read_genlib {library}; "
                   f"{mapper}; write_blif {mapped}")
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR="/tmp"), timeout=60)
        if result.returncode or not mapped.exists():
            fail(f"the mapper failed on '{command}': {result.stdout[-300:]}")
        gates = read_mapped(mapped)
        mapped.unlink()
        if not gates or any(form not in FORMS for form, _ in gates):
            return None
        # Inner nets are named by what they compute, so that equal gates of two outputs meet.
        names = {}
        named = []
        for form, pins in gates:
            inputs = {pin: names.get(net, net) for pin, net in pins.items() if pin != "Y"}
            output_net = pins["Y"]
            if not output_net.startswith("patched_"):
                names[output_net] = f"{form}({','.join(f'{p}={n}' for p, n in sorted(inputs.items()))})"
                output_net = names[output_net]
            named.append((form, dict(inputs, Y=output_net)))
        return tuple(sorted((form, tuple(sorted(pins.items()))) for form, pins in named))

    names = sorted(FORMS)
    subsets = [names] + [[n for n in names if n != a] for a in names]
    choices = []
    for output in range(outputs):
        found = set()
        for subset in subsets:
            for mapper in MAPPERS:
                gates = run_mapper(subset, output, mapper)
                if gates:
                    found.add(gates)
        if not found:
            fail(f"output {output} of the patch maps onto no set of spare forms")
        choices.append(sorted(found))
    print("distinct mappings of each output: " + ", ".join(str(len(c)) for c in choices))

    best = None
    for combination in product(*choices):
        merged = sorted({gate for gates in combination for gate in gates})
        gates = [(form, dict(pins)) for form, pins in merged]
        chosen, cost = assign(gates, spares, centre)
        if chosen is None:
            continue
        score = (cost, len(gates))
        if best is None or score < best[0]:
            best = (score, gates, chosen, "per output", None)
    if best is None:
        fail("no mapping of the patch fits the free spares")
    (cost, count), gates, chosen, _, _ = best
    print(f"chosen: {count} gates, {cost:.0f} um from the APB read logic in all")

    # Inner nets get short names again, in the order of the gates.
    short = {}
    renamed = []
    for form, pins in gates:
        output_net = pins["Y"]
        if not output_net.startswith("patched_"):
            short.setdefault(output_net, f"patch_net_{len(short)}")
    for form, pins in gates:
        renamed.append((form, {pin: short.get(net, net) for pin, net in pins.items()}))
    gates = renamed

    # THE EDIT LIST
    cells, nets = [], set()
    for index, ((form, pins), spare) in enumerate(zip(gates, chosen)):
        master, output, _, wiring = FORMS[form]
        group = spare.split("_")[1]
        real = {}
        for pin, source in wiring.items():
            real[pin] = {"LO": f"spare_{group}_low", "HI": f"spare_{group}_high"}.get(source) or pins[source]
        real[output] = pins["Y"]
        cells.append({"spare": spare, "master": master, "form": form, "pins": real})
        nets.update(pins.values())
        x, y = spares[spare][1:]
        print(f"  {spare} ({form}) at ({x:.1f}, {y:.1f}) um: " + " ".join(f"{p}={n}" for p, n in sorted(real.items())))
    leaves, roots, inner = [], [], []
    for net in sorted(nets):
        if net in record["cut"]:
            leaves.append({"net": net, "kind": "net", "name": record["cut"][net]})
        elif net in record["data"]:
            leaves.append({"net": net, "kind": "data", "name": record["data"][net], "pin": "D"})
        elif net.startswith("patched_"):
            roots.append({"net": net, "instance": record["data"]["data_" + net[len("patched_"):]], "pin": "D"})
        else:
            inner.append(net)
    if len(roots) != len(record["data"]):
        fail(f"the mapped patch drives {len(roots)} of {len(record['data'])} data pins")
    edit = {"registers": [key[0] for key in record["changed"]], "cells": cells,
            "nets": [{"name": net} for net in inner], "leaves": leaves, "roots": roots,
            "centre_um": [round(centre[0], 3), round(centre[1], 3)]}
    json.dump(edit, open(args.out, "w"), indent=1)
    with open(Path(args.out).with_suffix(".tcl"), "w") as handle:
        handle.write(f"set edit {tcl({key: value for key, value in edit.items() if key != 'centre_um'})}\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("compare")
    first.add_argument("--old-netlist", required=True)
    first.add_argument("--old-registers", required=True)
    first.add_argument("--new-netlist", required=True)
    first.add_argument("--new-registers", required=True)
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--out", required=True, help="the difference module (.v); its record goes beside it as .json")
    second = commands.add_parser("cut")
    second.add_argument("--record", required=True)
    second.add_argument("--pla", required=True, help="the collapsed difference, for the biased patterns")
    second.add_argument("--old-netlist", required=True)
    second.add_argument("--old-registers", required=True)
    second.add_argument("--new-netlist", required=True)
    second.add_argument("--new-registers", required=True)
    second.add_argument("--start-netlist", required=True, help="netlist of the start database")
    second.add_argument("--liberty", nargs="+", required=True)
    second.add_argument("--out", required=True, help="the patch over the cut nets (.v)")
    second.add_argument("--proof", required=True, help="folder for the two sides of the proof")
    third = commands.add_parser("map")
    third.add_argument("--cut", required=True, help="the patch over the cut nets (.v), with its record beside it")
    third.add_argument("--blif", required=True, help="the same patch as BLIF")
    third.add_argument("--start-def", required=True)
    third.add_argument("--out", required=True, help="the edit list (.json), with its Tcl beside it")
    args = parser.parse_args()
    {"compare": compare, "cut": cut, "map": map_patch}[args.command](args)


if __name__ == "__main__":
    main()
