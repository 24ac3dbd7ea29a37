import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sic_model as model

GENERATOR = "model/gen_cases.py"
CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
NOISE = 24.0              # chip noise, LSB rms per component
DELAY_SPREAD = 3.0        # taps, exponential power profile


# CHANNELS AND DATA

def unit_channel(rng):
    """Complex taps of one user, unit energy over all antennas."""
    taps = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) * math.exp(-l / (2 * DELAY_SPREAD))
             for l in range(model.TAPS)] for a in range(model.ANTENNAS)]
    energy = sum(abs(t) ** 2 for row in taps for t in row)
    return [[t / math.sqrt(energy) for t in row] for row in taps]


def random_data(rng):
    return [(rng.choice((-1, 1)), rng.choice((-1, 1))) for i in range(model.SYMBOLS)]


def float_chips(channels, code_map, scramble, data):
    """Unquantized received field, used only to find the tap scale."""
    chips = [[0j] * model.FIELD_CHIPS for a in range(model.ANTENNAS)]
    for code, symbols in data.items():
        code_chips = model.spreading_code(code, scramble)
        channel = channels[code_map[code]]
        conv = [[sum(code_chips[n - l] * channel[a][l] for l in range(max(0, n - 15), min(15, n) + 1))
                 for n in range(model.SIGNATURE_CHIPS)] for a in range(model.ANTENNAS)]
        for i, (d_i, d_q) in enumerate(symbols):
            for a in range(model.ANTENNAS):
                for n in range(model.SIGNATURE_CHIPS):
                    chips[a][model.SPREAD * i + n] += complex(d_i, d_q) * conv[a][n]
    return chips


def quantize_taps(channels, scale):
    taps = []
    for user in range(model.USERS):
        for a in range(model.ANTENNAS):
            for l in range(model.TAPS):
                t = channels[user][a][l] * scale
                taps.append((model.sat(round(t.real), 12), model.sat(round(t.imag), 12)))
    return taps


def copy_user_power(taps, source, target):
    """Gives target a different channel of exactly the same power (rotated by j, antennas reversed)."""
    for a in range(model.ANTENNAS):
        for l in range(model.TAPS):
            tap_i, tap_q = taps[model.tap_index(source, model.ANTENNAS - 1 - a, l)]
            taps[model.tap_index(target, a, l)] = (model.sat(-tap_q, 12), tap_i)


def received_field(rng, taps, code_map, scramble, data, noise):
    """Integer chips: sum of d times the exact convolution, plus rounded Gaussian noise."""
    chips = [([0] * model.FIELD_CHIPS, [0] * model.FIELD_CHIPS) for a in range(model.ANTENNAS)]
    for code, symbols in data.items():
        conv = model.convolution(code, code_map[code], taps, scramble)
        for a in range(model.ANTENNAS):
            for m in range(model.FIELD_CHIPS):
                g_i, g_q = model.regenerated_chip(conv, symbols, a, m)
                chips[a][0][m] += g_i
                chips[a][1][m] += g_q
    beats = []
    for m in range(model.FIELD_CHIPS):
        beat = []
        for a in range(model.ANTENNAS):
            chip_i = chips[a][0][m] + round(rng.gauss(0, noise))
            chip_q = chips[a][1][m] + round(rng.gauss(0, noise))
            if not (fits(chip_i, 16) and fits(chip_q, 16)):
                raise ValueError(f"chip {m} antenna {a} does not fit 16 bits")
            beat.append((chip_i, chip_q))
        beats.append(beat)
    return beats


# SETS

def build_set(rng, code_map, active, powers_db, peak, scramble=None, transmit=None,
              equal_power=(), shifts=None, noise=NOISE):
    """One tap set and its two fields, with the taps scaled so that the received chips peak near peak.

    Without shifts, SIG_SHIFT and SOFT_SHIFT are the smallest that saturate nothing and
    REGEN_SHIFT equals SIG_SHIFT.
    """
    scramble = rng.getrandbits(16) if scramble is None else scramble
    transmit = active if transmit is None else transmit
    channels = [[[t * 10 ** (powers_db[u] / 20) for t in row] for row in unit_channel(rng)]
                for u in range(model.USERS)]
    data = [{c: random_data(rng) for c in transmit} for f in range(2)]

    # tap scale from the float field
    float_peak = max(max(abs(x.real), abs(x.imag))
                     for d in data for row in float_chips(channels, code_map, scramble, d) for x in row)
    taps = quantize_taps(channels, peak / float_peak)
    for source, target in equal_power:
        copy_user_power(taps, source, target)
    fields = [received_field(rng, taps, code_map, scramble, d, noise) for d in data]

    # shifts
    code_en = sum(1 << c for c in active)
    config = model.Config(code_en=code_en, code_map=list(code_map), scramble=scramble)
    if shifts is not None:
        config.sig_shift, config.regen_shift, config.soft_shift = shifts
    elif active:
        largest = max(abs(v) for c in active
                      for pair in model.convolution(c, code_map[c], taps, scramble)
                      for part in pair for v in part)
        config.sig_shift = next(s for s in range(16)
                                if fits(model.rnd(largest, s), 8) and fits(model.rnd(-largest, s), 8))
        config.regen_shift = config.sig_shift
        config.soft_shift = 0
        sums = [y for chips in fields for y in all_sums(config, taps, chips)]
        config.soft_shift = next(s for s in range(32)
                                 if all(fits(model.rnd(y, s), 16) for y in sums))
    return {"config": config, "taps": taps, "fields": fields, "data": data}


def fits(value, bits):
    return model.sat(value, bits) == value


def all_sums(config, taps, chips):
    result = model.detect_field(config, taps, chips)
    return [part for sums in result.sums.values() for pair in sums for part in pair]


def user_map(users_of_codes):
    code_map = [0] * model.CODES
    for code, user in users_of_codes.items():
        code_map[code] = user
    return code_map


def two_codes_per_user(rng):
    codes = list(range(model.CODES))
    rng.shuffle(codes)
    return {code: position // 2 for position, code in enumerate(codes)}


# CASES

def case_single(rng):
    code_map = user_map({5: 2})
    powers = [-6.0] * model.USERS
    powers[2] = 0.0
    return [build_set(rng, code_map, [5], powers, peak=12000, scramble=0x3A5C)]


def case_zero(rng):
    code_map = user_map({1: 0, 6: 3})
    powers = [0.0, -3, -6, -2, -9, -12, -4, -8]
    return [build_set(rng, code_map, [], powers, peak=16000, transmit=[1, 6], shifts=(5, 5, 8))]


def case_full(rng):
    code_map = user_map(two_codes_per_user(rng))
    powers = [-3.0 * u for u in range(model.USERS)]
    return [build_set(rng, code_map, list(range(model.CODES)), powers, peak=28000)]


def case_workload(rng):
    sets = []
    for s in range(4):
        code_map = user_map(two_codes_per_user(rng))
        powers = [-2.5 * u for u in range(model.USERS)]
        rng.shuffle(powers)
        sets.append(build_set(rng, code_map, list(range(model.CODES)), powers, peak=26000))
    return sets


def case_mixed(rng):
    sets = []
    for count, peak in ((8, 14000), (3, 30000), (12, 22000)):
        codes = rng.sample(range(model.CODES), count)
        code_map = [rng.randrange(model.USERS) for c in range(model.CODES)]
        powers = [-rng.uniform(0, 18) for u in range(model.USERS)]
        sets.append(build_set(rng, code_map, sorted(codes), powers, peak=peak))
    return sets


def case_ties(rng):
    # users 3 and 6 have equal power, so codes 2, 4, 7, 11 and 13 tie
    users = {2: 3, 4: 6, 7: 3, 11: 6, 13: 3, 0: 1, 9: 5}
    code_map = user_map(users)
    powers = [-9.0] * model.USERS
    powers[3] = 0.0
    powers[6] = 0.0
    powers[1] = -4.0
    powers[5] = -12.0
    return [build_set(rng, code_map, sorted(users), powers, peak=24000, equal_power=[(3, 6)])]


def case_saturate(rng):
    users = {c: c % model.USERS for c in range(0, model.CODES, 2)}
    code_map = user_map(users)
    powers = [-1.5 * u for u in range(model.USERS)]
    return [build_set(rng, code_map, sorted(users), powers, peak=32000, shifts=(2, 7, 4), noise=200.0)]


def case_pairing(rng):
    # distinct users, scrambles and shifts per set, so that a field on another slot's taps or
    # configuration gives other beats
    sets = []
    for users, peak in (({3: 1, 9: 4}, 16000), ({12: 6}, 14000), ({0: 2, 7: 5}, 18000), ({5: 0}, 15000)):
        powers = [-rng.uniform(0, 12) for u in range(model.USERS)]
        sets.append(build_set(rng, user_map(users), sorted(users), powers, peak=peak))
    return sets


def pairing_phases(rng):
    return [
        model.Phase(model.EARLY_CHIP_LAST, 3, 0, 0, rng.randrange(0, model.FIELD_CHIPS - 1)),
        model.Phase(model.MISSING_CHIP_LAST, 3, 0, 0, 0),
        model.Phase(model.LATE_CHIP_LAST, 3, 0, 1, rng.randint(1, 4)),
        model.Phase(model.EARLY_TAP_LAST, 4, 0, 0, rng.randrange(0, model.TAP_WORDS - 1)),
        model.Phase(model.MISSING_TAP_LAST, 4, 0, 0, 0),
    ]


CASES = {
    "single": (case_single, 11),
    "zero": (case_zero, 12),
    "full": (case_full, 13),
    "workload": (case_workload, 14),
    "mixed": (case_mixed, 15),
    "ties": (case_ties, 16),
    "saturate": (case_saturate, 17),
    "pairing": (case_pairing, 18),
}

PLANS = {
    "pairing": pairing_phases,
}


# FILES

def decision_errors(result, data):
    errors = 0
    for code, decisions in result.decisions.items():
        for (d_i, d_q), (t_i, t_q) in zip(decisions, data.get(code, [])):
            errors += (d_i != t_i) + (d_q != t_q)
    return errors


def data_words(data):
    words = []
    for code in range(model.CODES):
        word = 0
        for i, (d_i, d_q) in enumerate(data.get(code, [])):
            word |= (d_i < 0) << (2 * i + 1) | (d_q < 0) << (2 * i)
        words.append(word)
    return words


def write_case(name, sets, directory):
    cfg = [len(sets), 2 * len(sets), 0]
    taps = []
    chips = []
    syms = []
    fields = []
    data = []
    summary = {"codes": [], "order": [], "shifts": [], "saturation": model.SaturationCount(),
               "errors_sic": 0, "errors_plain": 0, "bits": 0}

    for entry in sets:
        config = entry["config"]
        cfg += config.registers()
        taps += [model.pack_tap(*t) for t in entry["taps"]]
        summary["codes"].append(len(config.active_codes()))
        summary["shifts"].append((config.sig_shift, config.regen_shift, config.soft_shift))
        for chip_beats, field_data in zip(entry["fields"], entry["data"]):
            chips += [model.pack_chip_beat(b) for b in chip_beats]
            result = model.detect_field(config, entry["taps"], chip_beats)
            plain = model.detect_field(config, entry["taps"], chip_beats, subtract=False)
            syms += [beat.word() for beat in result.beats]
            fields.append(len(result.beats))
            data += data_words(field_data)
            summary["saturation"].add(result.saturation)
            summary["errors_sic"] += decision_errors(result, field_data)
            summary["errors_plain"] += decision_errors(plain, field_data)
            summary["bits"] += 2 * model.SYMBOLS * len(result.order)
        summary["order"].append(result.order)
    cfg[2] = len(syms)

    model.write_hex(os.path.join(directory, f"{name}.cfg.hex"), cfg, 8, GENERATOR)
    model.write_hex(os.path.join(directory, f"{name}.taps.hex"), taps, 6, GENERATOR)
    model.write_hex(os.path.join(directory, f"{name}.chips.hex"), chips, 32, GENERATOR)
    model.write_hex(os.path.join(directory, f"{name}.syms.hex"), syms, 11, GENERATOR)
    model.write_hex(os.path.join(directory, f"{name}.fields.hex"), fields, 8, GENERATOR)
    model.write_hex(os.path.join(directory, f"{name}.data.hex"), data, 11, GENERATOR)
    return summary


def write_pairing(name, sets, phases, directory):
    """Phases of the pairing run with the fields that each serves, in the order the block emits them."""
    slots = [(entry["config"], entry["taps"]) for entry in sets]

    def chips_of_field(number):
        return sets[number // 2]["fields"][number % 2]

    plan, pairs, syms = model.pairing_files(phases, slots, chips_of_field)
    lines = []
    for phase in phases:
        served, status, state = model.run_phase(phase, slots, chips_of_field)
        lines.append(f"  {model.PHASE_NAMES[phase.kind]} (slot {phase.slot}, field {phase.position}, "
                     f"index {phase.index}): STATUS {status:08x} STATE {state:x}")
        for entry in served:
            frame = entry.frame
            where = f"field {frame.unit} beat {frame.start}, {len(frame.places)} beats"
            if not frame.good:
                lines.append(f"    {where}: error beat, served by the set of slot {entry.taps_slot}")
                continue
            # the beats must name exactly one pairing of taps and configuration
            for taps_slot in range(len(slots)):
                for config_slot in range(len(slots)):
                    if (taps_slot, config_slot) == (entry.taps_slot, entry.config_slot):
                        continue
                    other = model.detect_field(slots[config_slot][0], slots[taps_slot][1], chips_of_field(frame.unit))
                    if [beat.word() for beat in other.beats] == [beat.word() for beat in entry.beats]:
                        raise ValueError(f"{name}: field {frame.unit} gives the same beats on taps {taps_slot} "
                                         f"and configuration {config_slot}")
            own = "own" if (entry.taps_slot, entry.config_slot) == (frame.unit // 2,) * 2 else "moved"
            lines.append(f"    {where}: taps of slot {entry.taps_slot}, configuration of slot {entry.config_slot} ({own})")
    model.write_hex(os.path.join(directory, f"{name}.phases.hex"), plan, 8, GENERATOR)
    model.write_hex(os.path.join(directory, f"{name}.pairs.hex"), pairs, 16, GENERATOR)
    model.write_hex(os.path.join(directory, f"{name}.pair_syms.hex"), syms, 11, GENERATOR)
    return lines


def report(name, summary):
    saturation = summary["saturation"]
    print(f"{name}: codes {summary['codes']} shifts {summary['shifts']}")
    for s, order in enumerate(summary["order"]):
        print(f"  set {s} order {order}")
    print(f"  saturation signature {saturation.signature} residual {saturation.residual} soft {saturation.soft}")
    print(f"  decision errors {summary['errors_sic']} with SIC, {summary['errors_plain']} without,"
          f" of {summary['bits']} bits")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(CASES))
    parser.add_argument("--out", default=CASE_DIR)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in args.names:
        build, seed = CASES[name]
        rng = random.Random(seed)
        sets = build(rng)
        summary = write_case(name, sets, args.out)
        report(name, summary)
        if name in PLANS:
            print("\n".join(write_pairing(name, sets, PLANS[name](rng), args.out)))


if __name__ == "__main__":
    main()
