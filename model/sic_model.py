import os
from dataclasses import dataclass, field

ANTENNAS = 4
USERS = 8
TAPS = 16
CODES = 16
SPREAD = 16
SYMBOLS = 22
SIGNATURE_CHIPS = 31
FIELD_CHIPS = 367
TAP_WORDS = USERS * ANTENNAS * TAPS

EMPTY_INDEX = 31
ERROR_INDEX = 30


# NUMBER FORMATS

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


class SaturationCount:
    def __init__(self):
        self.signature = 0
        self.residual = 0
        self.soft = 0

    def add(self, other):
        self.signature += other.signature
        self.residual += other.residual
        self.soft += other.soft


def sat_counted(value, bits, counter, name):
    clipped = sat(value, bits)
    if clipped != value:
        setattr(counter, name, getattr(counter, name) + 1)
    return clipped


# STATUS COUNTS
# Fields served wraps at 16 bits. The error counts saturate at 255 from release 1.1;
# release 1.0 wrapped them at 256, which saturate=False gives.
class StatusCounts:
    def __init__(self, saturate=True):
        self.saturate = saturate
        self.core_reset()

    def core_reset(self):
        self.fields = 0
        self.field_errors = 0
        self.tap_errors = 0

    def _step(self, count):
        if self.saturate:
            return min(count + 1, 255)
        return (count + 1) & 0xFF

    def field_served(self, error=False):
        self.fields = (self.fields + 1) & 0xFFFF
        if error:
            self.field_errors = self._step(self.field_errors)

    def tap_set_ended(self, good=True):
        if not good:
            self.tap_errors = self._step(self.tap_errors)

    def word(self):
        return self.tap_errors << 24 | self.field_errors << 16 | self.fields


# CONFIGURATION

@dataclass
class Config:
    code_en: int = 0
    code_map: list = field(default_factory=lambda: [0] * CODES)
    scramble: int = 0
    sig_shift: int = 5
    regen_shift: int = 5
    soft_shift: int = 8

    @classmethod
    def from_registers(cls, code_en, map0, map1, scramble, shifts):
        code_map = [(map0 >> (3 * c)) & 7 for c in range(8)]
        code_map += [(map1 >> (3 * c)) & 7 for c in range(8)]
        return cls(code_en=code_en & 0xFFFF,
                   code_map=code_map,
                   scramble=scramble & 0xFFFF,
                   sig_shift=shifts & 0xF,
                   regen_shift=(shifts >> 8) & 0xF,
                   soft_shift=(shifts >> 16) & 0x1F)

    def registers(self):
        map0 = 0
        map1 = 0
        for c in range(8):
            map0 |= (self.code_map[c] & 7) << (3 * c)
            map1 |= (self.code_map[c + 8] & 7) << (3 * c)
        shifts = (self.sig_shift & 0xF) | (self.regen_shift & 0xF) << 8 | (self.soft_shift & 0x1F) << 16
        return [self.code_en & 0xFFFF, map0, map1, self.scramble & 0xFFFF, shifts]

    def active_codes(self):
        return [c for c in range(CODES) if self.code_en >> c & 1]


# SPREADING CODES

def spreading_code(code, scramble):
    chips = []
    for j in range(SPREAD):
        flip = (bin(code & j).count("1") & 1) ^ (scramble >> j & 1)
        chips.append(-1 if flip else 1)
    return chips


# TAPS AND RANKING

def tap_index(user, antenna, tap):
    return 64 * user + 16 * antenna + tap


def user_powers(taps):
    """taps: 512 (I, Q) pairs in word order user, antenna, tap."""
    powers = [0] * USERS
    for word, (tap_i, tap_q) in enumerate(taps):
        powers[word // 64] += tap_i * tap_i + tap_q * tap_q
    return powers


def rank_codes(config, powers):
    active = config.active_codes()
    return sorted(active, key=lambda c: (-powers[config.code_map[c]], c))


# SIGNATURE

def convolution(code, user, taps, scramble):
    """Exact code-with-taps convolution v[a][n], as (I list, Q list) per antenna."""
    chips = spreading_code(code, scramble)
    result = []
    for a in range(ANTENNAS):
        sum_i = [0] * SIGNATURE_CHIPS
        sum_q = [0] * SIGNATURE_CHIPS
        for n in range(SIGNATURE_CHIPS):
            for l in range(max(0, n - 15), min(15, n) + 1):
                tap_i, tap_q = taps[tap_index(user, a, l)]
                sum_i[n] += chips[n - l] * tap_i
                sum_q[n] += chips[n - l] * tap_q
        result.append((sum_i, sum_q))
    return result


def signature(code, user, taps, scramble, sig_shift, counter=None):
    counter = counter if counter is not None else SaturationCount()
    result = []
    for sum_i, sum_q in convolution(code, user, taps, scramble):
        sig_i = [sat_counted(rnd(v, sig_shift), 8, counter, "signature") for v in sum_i]
        sig_q = [sat_counted(rnd(v, sig_shift), 8, counter, "signature") for v in sum_q]
        result.append((sig_i, sig_q))
    return result


# MATCHED FILTER AND DECISION

def matched_filter(residual, sig):
    """residual[a] = (I list, Q list) of 367 chips. Returns 22 exact (yI, yQ)."""
    sums = []
    for i in range(SYMBOLS):
        y_i = 0
        y_q = 0
        base = SPREAD * i
        for a in range(ANTENNAS):
            res_i, res_q = residual[a]
            sig_i, sig_q = sig[a]
            for n in range(SIGNATURE_CHIPS):
                r_i = res_i[base + n]
                r_q = res_q[base + n]
                y_i += sig_i[n] * r_i + sig_q[n] * r_q
                y_q += sig_i[n] * r_q - sig_q[n] * r_i
        sums.append((y_i, y_q))
    return sums


def hard_decision(sums):
    return [(-1 if y_i < 0 else 1, -1 if y_q < 0 else 1) for y_i, y_q in sums]


def soft_symbols(sums, soft_shift, counter=None):
    counter = counter if counter is not None else SaturationCount()
    return [(sat_counted(rnd(y_i, soft_shift), 16, counter, "soft"),
             sat_counted(rnd(y_q, soft_shift), 16, counter, "soft")) for y_i, y_q in sums]


# REGENERATION

def regenerated_chip(sig, decisions, antenna, chip):
    """Regenerated chip g[a][m] of the previous code, 11-bit I and Q."""
    sig_i, sig_q = sig[antenna]
    g_i = 0
    g_q = 0
    newest = chip // SPREAD
    for i in (newest - 1, newest):
        if 0 <= i < SYMBOLS and 0 <= chip - SPREAD * i < SIGNATURE_CHIPS:
            n = chip - SPREAD * i
            d_i, d_q = decisions[i]
            g_i += d_i * sig_i[n] - d_q * sig_q[n]
            g_q += d_i * sig_q[n] + d_q * sig_i[n]
    return g_i, g_q


def regenerate(residual, sig, decisions, regen_shift, counter=None):
    counter = counter if counter is not None else SaturationCount()
    result = []
    for a in range(ANTENNAS):
        res_i, res_q = residual[a]
        new_i = []
        new_q = []
        for m in range(FIELD_CHIPS):
            g_i, g_q = regenerated_chip(sig, decisions, a, m)
            new_i.append(sat_counted(res_i[m] - (g_i << regen_shift), 16, counter, "residual"))
            new_q.append(sat_counted(res_q[m] - (g_q << regen_shift), 16, counter, "residual"))
        result.append((new_i, new_q))
    return result


# FIELD

@dataclass
class Beat:
    code: int
    index: int
    soft_i: int
    soft_q: int
    last: bool

    def word(self):
        return (int(self.last) << 41 | (self.code & 0xF) << 37 | (self.index & 0x1F) << 32
                | to_unsigned(self.soft_i, 16) << 16 | to_unsigned(self.soft_q, 16))

    @classmethod
    def from_word(cls, word):
        return cls(code=word >> 37 & 0xF, index=word >> 32 & 0x1F,
                   soft_i=to_signed(word >> 16, 16), soft_q=to_signed(word, 16),
                   last=bool(word >> 41 & 1))


@dataclass
class FieldResult:
    beats: list
    order: list
    decisions: dict           # code -> 22 (dI, dQ)
    sums: dict                # code -> 22 exact (yI, yQ)
    residual: list            # residual after the last pass
    saturation: SaturationCount


def chips_to_residual(chips):
    """chips: 367 beats, each 4 (I, Q) pairs indexed by antenna."""
    return [([beat[a][0] for beat in chips], [beat[a][1] for beat in chips]) for a in range(ANTENNAS)]


def detect_field(config, taps, chips, length_ok=True, subtract=True):
    """One field as the block emits it. subtract=False detects every code on the loaded chips."""
    counter = SaturationCount()
    residual = chips_to_residual(chips) if length_ok else None

    # error and empty fields
    if not length_ok:
        return FieldResult([Beat(0, ERROR_INDEX, 0, 0, True)], [], {}, {}, residual, counter)
    order = rank_codes(config, user_powers(taps))
    if not order:
        return FieldResult([Beat(0, EMPTY_INDEX, 0, 0, True)], [], {}, {}, residual, counter)

    # passes in rank order
    beats = []
    decisions = {}
    sums = {}
    previous = None
    for k, code in enumerate(order):
        sig = signature(code, config.code_map[code], taps, config.scramble, config.sig_shift, counter)
        if previous is not None and subtract:
            residual = regenerate(residual, previous[0], previous[1], config.regen_shift, counter)
        sums[code] = matched_filter(residual, sig)
        decisions[code] = hard_decision(sums[code])
        soft = soft_symbols(sums[code], config.soft_shift, counter)
        for i, (soft_i, soft_q) in enumerate(soft):
            beats.append(Beat(code, i, soft_i, soft_q, k == len(order) - 1 and i == SYMBOLS - 1))
        previous = (sig, decisions[code])
    return FieldResult(beats, order, decisions, sums, residual, counter)


def expected_beats(sets, subtract=True):
    """sets: list of (config, taps, [chips of each field]). Returns one FieldResult per field."""
    results = []
    for config, taps, fields in sets:
        for chips in fields:
            results.append(detect_field(config, taps, chips, subtract=subtract))
    return results


# FRAMING AND PAIRING
# The loader ends a field at every chip_last and the sequencer ends a tap set at every tap_last,
# whatever the length, and every field that ends counts as served. A moved flag therefore changes
# which tap set and configuration every later field is detected on, until a core reset.

@dataclass
class Frame:
    unit: int                 # source field or tap set in which the frame starts
    start: int                # first beat or word within that unit
    places: list              # (unit, index) of every beat or word
    good: bool


def cut_stream(units, size):
    """units: (count, flags) per source unit, flags the indices that carry the last flag.

    Returns the frames as the block cuts them. Beats after the last flag end no frame and are left out.
    """
    frames = []
    places = []
    for unit, (count, flags) in enumerate(units):
        for index in range(count):
            places.append((unit, index))
            if index in flags:
                frames.append(Frame(places[0][0], places[0][1], places, len(places) == size))
                places = []
    return frames


def pair_frames(set_frames, field_frames):
    """Replays the tap-set accounting: a set is taken while none is valid or after the valid one has
    served two fields, and a field only while the valid set has served fewer than two.

    Returns the number of sets taken and, for each field taken, the index of the set it is served by.
    """
    taken = 0
    current = None
    served = 0
    pairs = []
    while True:
        if current is not None and set_frames[current].good and served < 2:
            if len(pairs) == len(field_frames):
                break
            pairs.append(current)
            served += 1
        elif taken < len(set_frames):
            current = taken
            taken += 1
            served = 0
        else:
            break
    return taken, pairs


# PAIRING RUN
# Each phase of the bench's pairing run starts after a core reset. Slot s sends set s of the case
# and then fields 2s and 2s+1, with one flag moved in one slot. The bench commits the configuration
# of slot s+1 after the first beat of field 2s, so that of slot 0 is pending when the phase starts.
EARLY_CHIP_LAST = 1
MISSING_CHIP_LAST = 2
LATE_CHIP_LAST = 3
EARLY_TAP_LAST = 4
MISSING_TAP_LAST = 5

PHASE_NAMES = {
    EARLY_CHIP_LAST: "early chip_last",
    MISSING_CHIP_LAST: "missing chip_last",
    LATE_CHIP_LAST: "late chip_last",
    EARLY_TAP_LAST: "early tap_last",
    MISSING_TAP_LAST: "missing tap_last",
}


@dataclass
class Phase:
    kind: int
    slots: int
    slot: int                 # slot with the moved flag
    position: int             # its field 0 or 1, for a chip_last error
    index: int                # beat or word of an early flag, or extra beats of a late chip_last

    def words(self):
        return [self.kind, self.slots, self.slot, self.position, self.index]


@dataclass
class Served:
    frame: Frame
    taps_slot: int
    config_slot: int
    beats: list


def phase_streams(phase):
    tap_units = []
    for slot in range(phase.slots):
        flags = {TAP_WORDS - 1}
        if slot == phase.slot and phase.kind == EARLY_TAP_LAST:
            flags = {phase.index, TAP_WORDS - 1}
        elif slot == phase.slot and phase.kind == MISSING_TAP_LAST:
            flags = set()
        tap_units.append((TAP_WORDS, flags))
    field_units = []
    for field_number in range(2 * phase.slots):
        count = FIELD_CHIPS
        flags = {FIELD_CHIPS - 1}
        if field_number == 2 * phase.slot + phase.position:
            if phase.kind == EARLY_CHIP_LAST:
                flags = {phase.index, FIELD_CHIPS - 1}
            elif phase.kind == MISSING_CHIP_LAST:
                flags = set()
            elif phase.kind == LATE_CHIP_LAST:
                count = FIELD_CHIPS + phase.index
                flags = {count - 1}
        field_units.append((count, flags))
    return tap_units, field_units


def pending_slot(phase, field_number, beat):
    """Slot whose configuration is pending at a beat of the phase's chip stream."""
    ahead = field_number % 2 == 1 or beat > 0
    return min(phase.slots - 1, field_number // 2 + int(ahead))


def run_phase(phase, sets, chips_of_field):
    """sets: (config, taps) per slot. Returns the fields served in order, STATUS and STATE."""
    tap_units, field_units = phase_streams(phase)
    set_frames = cut_stream(tap_units, TAP_WORDS)
    field_frames = cut_stream(field_units, FIELD_CHIPS)
    taken, pairs = pair_frames(set_frames, field_frames)

    counts = StatusCounts()
    for frame in set_frames[:taken]:
        counts.tap_set_ended(frame.good)
    served = []
    config_of_set = {}
    for frame, set_index in zip(field_frames, pairs):
        if set_index not in config_of_set:
            config_of_set[set_index] = pending_slot(phase, frame.unit, frame.start)
        taps_slot = set_frames[set_index].unit
        config_slot = config_of_set[set_index]
        counts.field_served(error=not frame.good)
        if frame.good:
            chips = [chips_of_field(unit)[index % FIELD_CHIPS] for unit, index in frame.places]
            taps = [sets[unit][1][index % TAP_WORDS] for unit, index in set_frames[set_index].places]
            beats = detect_field(sets[config_slot][0], taps, chips).beats
        else:
            beats = [Beat(0, ERROR_INDEX, 0, 0, True)]
        served.append(Served(frame, taps_slot, config_slot, beats))

    last = set_frames[taken - 1] if taken else None
    valid = last is not None and last.good
    in_set = sum(1 for set_index in pairs if set_index == taken - 1) if valid else 0
    state = in_set << 2 | int(valid) << 1
    return served, counts.word(), state


def served_word(entry):
    frame = entry.frame
    return (int(frame.good) << 60 | (frame.unit & 0xFF) << 52 | (frame.start & 0xFFF) << 40
            | (len(frame.places) & 0xFFF) << 28 | (entry.taps_slot & 0xF) << 24
            | (entry.config_slot & 0xF) << 20 | (len(entry.beats) & 0xFFFF))


def pairing_files(phases, sets, chips_of_field):
    """Words of NAME.phases.hex, NAME.pairs.hex and NAME.pair_syms.hex."""
    plan = [len(phases)]
    pairs = []
    syms = []
    for phase in phases:
        served, status, state = run_phase(phase, sets, chips_of_field)
        plan += phase.words() + [len(served), status, state]
        pairs += [served_word(entry) for entry in served]
        syms += [beat.word() for entry in served for beat in entry.beats]
    return plan, pairs, syms


# CASE FILES

def pack_tap(tap_i, tap_q):
    return to_unsigned(tap_i, 12) << 12 | to_unsigned(tap_q, 12)


def unpack_tap(word):
    return to_signed(word >> 12, 12), to_signed(word, 12)


def pack_chip_beat(beat):
    word = 0
    for a in range(ANTENNAS):
        chip_i, chip_q = beat[a]
        word |= (to_unsigned(chip_i, 16) << 16 | to_unsigned(chip_q, 16)) << (32 * a)
    return word


def unpack_chip_beat(word):
    beat = []
    for a in range(ANTENNAS):
        lane = word >> (32 * a)
        beat.append((to_signed(lane >> 16, 16), to_signed(lane, 16)))
    return beat


def read_hex(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex word: {line.strip()!r}")
    return words


def write_hex(path, words, digits, generator):
    with open(path, "w") as handle:
        handle.write(f"// generated by {generator}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def read_case(stem):
    """Reads STEM.cfg/taps/chips.hex into the sets of expected_beats, plus NBEATS."""
    cfg = read_hex(f"{stem}.cfg.hex")
    tap_words = read_hex(f"{stem}.taps.hex")
    chip_words = read_hex(f"{stem}.chips.hex")
    set_count, field_count, beat_count = cfg[:3]
    if len(cfg) != 3 + 5 * set_count:
        raise ValueError(f"{stem}.cfg.hex: {len(cfg)} words for {set_count} sets")
    if len(tap_words) != TAP_WORDS * set_count:
        raise ValueError(f"{stem}.taps.hex: {len(tap_words)} words for {set_count} sets")
    if len(chip_words) != FIELD_CHIPS * field_count or field_count != 2 * set_count:
        raise ValueError(f"{stem}.chips.hex: {len(chip_words)} beats for {field_count} fields")

    sets = []
    for s in range(set_count):
        config = Config.from_registers(*cfg[3 + 5 * s:8 + 5 * s])
        taps = [unpack_tap(w) for w in tap_words[TAP_WORDS * s:TAP_WORDS * (s + 1)]]
        fields = []
        for f in (2 * s, 2 * s + 1):
            words = chip_words[FIELD_CHIPS * f:FIELD_CHIPS * (f + 1)]
            fields.append([unpack_chip_beat(w) for w in words])
        sets.append((config, taps, fields))
    return sets, beat_count


def check_case(stem):
    """Recomputes a case from its inputs and compares it with its syms and fields files."""
    sets, beat_count = read_case(stem)
    results = expected_beats(sets)
    words = [beat.word() for result in results for beat in result.beats]
    counts = [len(result.beats) for result in results]
    problems = []
    if len(words) != beat_count:
        problems.append(f"NBEATS {beat_count}, model gives {len(words)}")
    if read_hex(f"{stem}.syms.hex") != words:
        problems.append("syms.hex differs from the model")
    if read_hex(f"{stem}.fields.hex") != counts:
        problems.append("fields.hex differs from the model")
    if os.path.exists(f"{stem}.phases.hex"):
        problems += check_pairing(stem, sets)
    return problems


def read_phases(stem):
    words = read_hex(f"{stem}.phases.hex")
    if not words or len(words) != 1 + 8 * words[0]:
        raise ValueError(f"{stem}.phases.hex: {len(words)} words")
    return [Phase(*words[1 + 8 * p:6 + 8 * p]) for p in range(words[0])]


def check_pairing(stem, sets):
    """Recomputes the pairing run's fields, STATUS and STATE from the phases and the case."""
    slots = [(config, taps) for config, taps, fields in sets]
    chips = [chips for config, taps, fields in sets for chips in fields]
    phases = read_phases(stem)
    if any(phase.slots > len(slots) for phase in phases):
        return [f"a phase of {stem}.phases.hex has more slots than the case has sets"]
    plan, pairs, syms = pairing_files(phases, slots, lambda number: chips[number])
    problems = []
    if read_hex(f"{stem}.phases.hex") != plan:
        problems.append("phases.hex differs from the model")
    if read_hex(f"{stem}.pairs.hex") != pairs:
        problems.append("pairs.hex differs from the model")
    if read_hex(f"{stem}.pair_syms.hex") != syms:
        problems.append("pair_syms.hex differs from the model")
    return problems


if __name__ == "__main__":
    import sys
    failed = False
    if len(sys.argv) < 2:
        print("usage: sic_model.py CASE_STEM...")
        sys.exit(2)
    for stem in sys.argv[1:]:
        try:
            problems = check_case(stem)
        except (OSError, ValueError) as error:
            problems = [str(error)]
        for problem in problems:
            print(f"{stem}: FAIL {problem}")
        if not problems:
            print(f"{stem}: PASS")
        failed = failed or bool(problems)
    sys.exit(1 if failed else 0)
