#!/usr/bin/env python3
import pathlib

CHIPS = 367
ANTENNAS = 4
WORDS = 256
SHOWN = [0, 1, 2, 3, 350, 351, 352, 353, 364, 365, 366]


def residual_slot(antenna, chip):
    return f"u_res_a{antenna}_b{chip & 1}", chip >> 1


def channel_slot(user, antenna, tap):
    return f"u_chan_b{antenna >> 1}", (user << 5) | ((antenna & 1) << 4) | tap


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


# RESIDUAL BANKS
used = {}
for antenna in range(ANTENNAS):
    for chip in range(CHIPS):
        slot = residual_slot(antenna, chip)
        if slot in used:
            raise SystemExit(f"chip {chip} of antenna {antenna} lands on {slot}, taken by chip {used[slot]}")
        used[slot] = chip

bank_rows = []
for antenna in range(ANTENNAS):
    for bank in (0, 1):
        name = f"u_res_a{antenna}_b{bank}"
        addresses = sorted(address for (instance, address) in used if instance == name)
        if addresses != list(range(len(addresses))) or addresses[-1] >= WORDS:
            raise SystemExit(f"{name} is not filled from address 0")
        chips = [used[(name, address)] for address in addresses]
        bank_rows.append([f"``{name}``", str(antenna), "even" if bank == 0 else "odd",
                          str(len(addresses)), f"0 to {addresses[-1]}",
                          f"{addresses[-1] + 1} to {WORDS - 1}", f"{chips[0]} to {chips[-1]}"])

chip_rows = []
for chip in SHOWN:
    instance, address = residual_slot(0, chip)
    part = "data" if chip < 352 else "tail"
    chip_rows.append([str(chip), f"{chip // 16}", part, instance.replace("a0", "a<a>"), str(address),
                      f"0x{address:02X}"])

# CHANNEL BANK
taps = set()
for user in range(8):
    for antenna in range(ANTENNAS):
        for tap in range(16):
            slot = channel_slot(user, antenna, tap)
            if slot in taps or slot[1] >= WORDS:
                raise SystemExit(f"tap ({user}, {antenna}, {tap}) lands on {slot}")
            taps.add(slot)

channel_rows = []
for user, antenna, tap in [(0, 0, 0), (0, 0, 15), (0, 1, 0), (0, 2, 0), (0, 3, 15),
                           (1, 0, 0), (7, 2, 0), (7, 3, 15)]:
    instance, address = channel_slot(user, antenna, tap)
    channel_rows.append([f"({user}, {antenna}, {tap})", str(64 * user + 16 * antenna + tap),
                         f"``{instance}``", str(address), f"0x{address:02X}"])

# PAGE
text = [
    "PRATTLE-SIC residual map",
    "========================",
    "",
    "Each antenna's residual is held in two macros. Chip ``m`` of antenna ``a``",
    "is stored in ``u_res_a<a>_b<m[0]>`` at address ``m[8:1]``, with I in bits",
    "31:16 and Q in bits 15:0. Even chips lie in bank 0 and odd chips in bank 1,",
    "so consecutive chips alternate between the two macros of a pair. This page",
    "is written by ``residual_map.py`` beside it, which also checks that no two",
    "chips or taps share a word, and it must be regenerated with it.",
    "",
    "Residual banks",
    "--------------",
    "",
]
text += table(["instance", "antenna", "chips", "words", "addresses used", "unused", "first to last chip"],
              bank_rows)
text += [
    "The unused words are never read or written. Every pass reads each used",
    "word once and writes it back once.",
    "",
    "First and last chips",
    "--------------------",
    "",
    "The map is the same for every antenna. Symbol ``i`` starts at chip ``16i``,",
    "and chips 352 to 366 are the tail.",
    "",
]
text += table(["chip", "symbol start", "part", "instance", "address", "hex"], chip_rows)
text += [
    "Channel bank",
    "------------",
    "",
    "Tap ``l`` of user ``u`` and antenna ``a`` (word ``64u + 16a + l`` of a tap",
    "set) is stored in ``u_chan_b<a[1]>`` at address ``{u, a[0], l}``, with I in",
    "bits 23:12, Q in bits 11:0 and bits 31:24 zero. Antennas 0 and 1 lie in",
    "``u_chan_b0`` and antennas 2 and 3 in ``u_chan_b1``, so every word of both",
    "macros is used.",
    "",
]
text += table(["tap (u, a, l)", "word of the set", "instance", "address", "hex"], channel_rows)

page = pathlib.Path(__file__).with_name("residual_map.rst")
page.write_text("\n".join(text).rstrip() + "\n")
