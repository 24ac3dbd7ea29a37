#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){}\s]+|\{[^}]*\})\s*\)")

# Single-input cells that may sit on a scan path (hold and input buffers)
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\dh|dlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells.append({"master": master, "name": name.strip(), "pins": pins, "span": match.span(3)})
    if not cells:
        sys.exit(f"no cell instances found in {path}")
    return text, cells


def index_loads(cells):
    loads = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            loads.setdefault(net, []).append((cell, pin))
    return loads


def next_stage(net, loads, scan_out):
    """Follow buffers from net to the one SCD pin or the scan_out port it feeds."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_out:
            found.append(("port", None, inverted))
        for cell, pin in loads.get(current, []):
            master = cell["master"]
            if pin == "SCD" and "SCE" in cell["pins"] and "Q" in cell["pins"] and "GCLK" not in cell["pins"]:
                found.append(("flop", cell, inverted))
            elif pin == "A" and BUFFER.match(master) and "X" in cell["pins"]:
                pending.append((cell["pins"]["X"], inverted))
            elif pin == "A" and INVERTER.match(master) and "Y" in cell["pins"]:
                pending.append((cell["pins"]["Y"], inverted ^ 1))
    return found


def trace(cells):
    loads = index_loads(cells)
    chains = []
    for chain in range(CHAINS):
        scan_out = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        while True:
            found = next_stage(net, loads, scan_out)
            if len(found) != 1:
                where = flops[-1]["name"] if flops else f"scan_in[{chain}]"
                kinds = ", ".join(kind if cell is None else cell["name"] for kind, cell, _ in found) or "nothing"
                sys.exit(f"chain {chain}: after {where} the path reaches {kinds}, not exactly one flop or the port")
            kind, cell, inverted = found[0]
            inversions += inverted
            if kind == "port":
                break
            if cell in flops or len(flops) > len(cells):
                sys.exit(f"chain {chain}: loop at {cell['name']}")
            flops.append(cell)
            net = cell["pins"]["Q"]
        if inversions % 2:
            sys.exit(f"chain {chain}: odd number of inverters on the path")
        chains.append(flops)
    return chains


def break_chain(text, flops, output):
    """Give the middle flop's SCD the net of the flop before it."""
    position = len(flops) // 2
    victim, before = flops[position], flops[position - 1]
    start, end = victim["span"]
    body = text[start:end]
    pattern = re.compile(r"\.SCD\(\s*" + re.escape(victim["pins"]["SCD"]) + r"\s*\)")
    changed, count = pattern.subn(lambda _: f".SCD({before['pins']['SCD']} )", body)
    if count != 1 or victim["pins"]["SCD"] == before["pins"]["SCD"]:
        sys.exit(f"could not reconnect the SCD pin of {victim['name']}")
    with open(output, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    return victim["name"], position


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--args", required=True, help="file for the simulator arguments")
    parser.add_argument("--break", dest="broken", nargs=2, metavar=("CHAIN", "NETLIST"),
                        help="write a copy with one flop cut out of CHAIN")
    parser.add_argument("--unchained", metavar="PREFIX",
                        help="scan flops whose names start so are spares, and must be on no chain")
    options = parser.parse_args()

    text, cells = read_netlist(options.netlist)
    chains = trace(cells)
    flops_of_scan = [cell for cell in cells if "SCD" in cell["pins"] and "GCLK" not in cell["pins"]]
    spares = {cell["name"] for cell in flops_of_scan
              if options.unchained and cell["name"].lstrip("\\").startswith(options.unchained)}
    scan_flops = len(flops_of_scan) - len(spares)
    stitched = sum(len(flops) for flops in chains)
    for chain, flops in enumerate(chains):
        print(f"chain {chain}: {len(flops)} flops")
    if spares:
        on_chains = spares & {flop if isinstance(flop, str) else flop["name"] for flops in chains for flop in flops}
        print(f"{len(spares)} spare scan flops ({options.unchained}*) left out, {len(on_chains)} of them on a chain")
        if on_chains:
            sys.exit("a spare scan flop is on a chain")
    print(f"{stitched} of {scan_flops} scan flops on the chains")
    if stitched != scan_flops:
        sys.exit("some scan flops are on no chain")

    with open(options.args, "w") as handle:
        handle.write(" ".join(f"+length{chain}={len(flops)}" for chain, flops in enumerate(chains)) + "\n")

    if options.broken:
        chain = int(options.broken[0])
        name, position = break_chain(text, chains[chain], options.broken[1])
        print(f"chain {chain}: SCD of flop {position} ({name}) moved to the net of flop {position - 1}")


if __name__ == "__main__":
    main()
