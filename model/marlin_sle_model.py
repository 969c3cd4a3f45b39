"""Bit-exact reference model of Marlin-SLE, untimed, from the specification."""

from dataclasses import dataclass, field

POINTS = 1024
BANK_WORDS = 512
FILTER_TAPS = 5
RUN_AHEAD_STEPS = 32

CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5)
RECIPROCALS = (0, 65536, 32768, 21845, 16384)
SQRT3_Q14 = 28378

TABLES = ("err0", "err1", "hist_even", "hist_odd",
          "corr_even", "corr_odd", "base_even", "base_odd")

REGISTERS = {
    "LENGTH": 0x010,
    "ADVANCE": 0x011,
    "ALPHA": 0x012,
    "GAMMA": 0x013,
    "D0": 0x014,
    "D1": 0x015,
    "OFFSET0": 0x020,
    "GAIN0": 0x024,
    "COUPLE0": 0x028,
    "TAP0": 0x040,
}


# Integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# Constants a run can override

@dataclass(frozen=True)
class Constants:
    cordic_angles: tuple = CORDIC_ANGLES
    reciprocals: tuple = RECIPROCALS
    sqrt3: int = SQRT3_Q14
    run_ahead_steps: int = RUN_AHEAD_STEPS


# Configuration registers

@dataclass
class Config:
    length: int = 1024
    advance: int = 0
    alpha: int = 0
    gamma: int = 0
    d0: int = 0
    d1: int = 0
    taps: list = field(default_factory=lambda: [0] * FILTER_TAPS)
    offsets: list = field(default_factory=lambda: [0] * 4)
    gains: list = field(default_factory=lambda: [0x4000] * 4)
    couplings: list = field(default_factory=lambda: [0] * 3)

    def register_writes(self):
        writes = [
            (REGISTERS["LENGTH"], unsigned(self.length, 13)),
            (REGISTERS["ADVANCE"], unsigned(self.advance, 7)),
            (REGISTERS["ALPHA"], unsigned(self.alpha, 16)),
            (REGISTERS["GAMMA"], unsigned(self.gamma, 16)),
            (REGISTERS["D0"], unsigned(self.d0, 32)),
            (REGISTERS["D1"], unsigned(self.d1, 32)),
        ]
        writes += [(REGISTERS["TAP0"] + i, unsigned(tap, 16)) for i, tap in enumerate(self.taps)]
        writes += [(REGISTERS["OFFSET0"] + k, unsigned(value, 14)) for k, value in enumerate(self.offsets)]
        writes += [(REGISTERS["GAIN0"] + k, unsigned(value, 16)) for k, value in enumerate(self.gains)]
        writes += [(REGISTERS["COUPLE0"] + k, unsigned(value, 16)) for k, value in enumerate(self.couplings)]
        return writes

    @classmethod
    def from_register_writes(cls, writes, filter_taps=FILTER_TAPS):
        config = cls(taps=[0] * filter_taps)
        for address, data in writes:
            if address == REGISTERS["LENGTH"]:
                if 1024 <= unsigned(data, 13) <= 4096:
                    config.length = unsigned(data, 13)
            elif address == REGISTERS["ADVANCE"]:
                config.advance = unsigned(data, 7)
            elif address == REGISTERS["ALPHA"]:
                config.alpha = unsigned(data, 16)
            elif address == REGISTERS["GAMMA"]:
                config.gamma = signed(data, 16)
            elif address == REGISTERS["D0"]:
                config.d0 = signed(data, 32)
            elif address == REGISTERS["D1"]:
                config.d1 = signed(data, 32)
            elif REGISTERS["TAP0"] <= address < REGISTERS["TAP0"] + filter_taps:
                config.taps[address - REGISTERS["TAP0"]] = signed(data, 16)
            elif REGISTERS["OFFSET0"] <= address < REGISTERS["OFFSET0"] + 4:
                config.offsets[address - REGISTERS["OFFSET0"]] = signed(data, 14)
            elif REGISTERS["GAIN0"] <= address < REGISTERS["GAIN0"] + 4:
                config.gains[address - REGISTERS["GAIN0"]] = unsigned(data, 16)
            elif REGISTERS["COUPLE0"] <= address < REGISTERS["COUPLE0"] + 3:
                config.couplings[address - REGISTERS["COUPLE0"]] = signed(data, 16)
        return config


# Lane words

def lane_word(sample, marker=False, valid=True):
    return (int(valid) << 15) | (int(marker) << 14) | unsigned(sample, 14)


def lane_sample(word):
    return signed(word, 14)


def lane_valid(word):
    return bool(word >> 15 & 1)


def lane_marker(word):
    return bool(word >> 14 & 1)


# Demodulator

def demodulate(samples, config, constants=Constants()):
    d = [samples[k] - config.offsets[k] for k in range(4)]
    power = saturate((config.gains[3] * d[3]) >> 14, 16)
    v = []
    for k in range(3):
        coupled = (config.couplings[k] * power) >> 15
        v.append(saturate((config.gains[k] * (d[k] - coupled)) >> 14, 16))
    in_phase = 2 * v[0] - v[1] - v[2]
    quadrature = (constants.sqrt3 * (v[1] - v[2])) >> 14
    return in_phase, quadrature


# CORDIC

def cordic(in_phase, quadrature, constants=Constants()):
    if in_phase < 0:
        x, y, z = -in_phase, -quadrature, 1 << 19
    else:
        x, y, z = in_phase, quadrature, 0
    for i, angle in enumerate(constants.cordic_angles):
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        x = signed(x, 21)
        y = signed(y, 21)
        z = unsigned(z, 20)
    return unsigned(z + 8, 20) >> 4


def phase_of(samples, config, constants=Constants()):
    return cordic(*demodulate(samples, config, constants), constants)


# Unwrap and error points

def point_of(n, length):
    return n * POINTS // length


def point_sizes(length):
    sizes = [0] * POINTS
    for n in range(length):
        sizes[point_of(n, length)] += 1
    return sizes


def unwrapped_error(phases, d0, d1):
    ideal = unsigned(d0, 32)
    total = 0
    errors = [0]
    for n in range(1, len(phases)):
        ideal = unsigned(ideal + d1, 32)
        step = signed(ideal, 32) >> 16
        total = signed(total + signed(phases[n] - phases[n - 1] - step, 16), 32)
        errors.append(total)
    return errors


def error_points(phases, length, d0, d1, constants=Constants()):
    """Points completed by the samples given, which may stop short of L."""
    sizes = point_sizes(length)
    errors = unwrapped_error(phases, d0, d1)
    points = []
    first = 0
    for p in range(POINTS):
        last = first + sizes[p]
        if last > len(errors):
            break
        total = sum(errors[first:last])
        points.append(saturate((total * constants.reciprocals[sizes[p]]) >> 16, 16))
        first = last
    return points


# Learning update

def filtered_error(errors, p, taps):
    half = (len(taps) - 1) // 2
    total = 0
    for i, tap in enumerate(taps):
        x = p + i - half
        if 0 <= x < POINTS:
            total += tap * errors[x]
    return saturate(total, 32)


def points_needed(q, advance, taps):
    half = (len(taps) - 1) // 2
    return min(q + advance + half + 1, POINTS)


def update_pass(errors, stored, history, correction, config, history_steps=None):
    """Run one pass in place over point lists of history and correction.

    Steps stop before the first one that needs an error point beyond stored.
    With history_steps set, only that many steps issue and none reaches the
    correction write, as for a pass cancelled while its steps wait.
    Returns the number of steps issued.
    """
    advance = config.advance
    steps = 0
    while steps < POINTS and points_needed(steps, advance, config.taps) <= stored:
        steps += 1
    if history_steps is not None:
        steps = min(steps, history_steps)

    held = None
    for q in range(steps):
        p = (q + advance) % POINTS
        f = filtered_error(errors, p, config.taps)
        history[p] = saturate(((config.alpha * history[p]) >> 16) + f, 32)
        if q + advance == POINTS - 1:
            held = history[p]
        if history_steps is not None:
            continue
        g = history[p] if q + advance <= POINTS - 1 else held
        correction[q] = saturate(correction[q] + ((config.gamma * g) >> 16), 32)
    return steps


# Synthesizer

def increment(length):
    return (1 << 32) // length


def drive_values(base, correction):
    drive = [saturate((base[p] + correction[p]) >> 16, 16) for p in range(POINTS)]
    return drive + [drive[POINTS - 1]]


def drive_samples(drive, length):
    step = increment(length)
    samples = []
    for n in range(length):
        cycle = []
        for j in range(4):
            position = unsigned(n * step + j * (step >> 2), 32)
            point = position >> 22
            fraction = (position >> 10) & 0xFFF
            low = drive[point]
            cycle.append(low + ((fraction * (drive[point + 1] - low)) >> 12))
        samples.append(cycle)
    return samples


def dac_word(cycle):
    word = 0
    for j, sample in enumerate(cycle):
        word |= unsigned(sample, 16) << (16 * j)
    return word


def dac_samples(word):
    return [signed(word >> (16 * j), 16) for j in range(4)]


def idle_word(drive):
    return dac_word([drive[0]] * 4)


# Memories

class Memories:
    def __init__(self):
        self.tables = {name: [0] * BANK_WORDS for name in TABLES}

    def write(self, select, index, data):
        self.tables[TABLES[select]][index] = unsigned(data, 32)

    def words(self, select):
        return self.tables[TABLES[select]]

    def profile(self, kind):
        even = self.tables[kind + "_even"]
        odd = self.tables[kind + "_odd"]
        return [signed((odd if p & 1 else even)[p >> 1], 32) for p in range(POINTS)]

    def store_profile(self, kind, values):
        for p, value in enumerate(values):
            bank = self.tables[kind + ("_odd" if p & 1 else "_even")]
            bank[p >> 1] = unsigned(value, 32)

    def error_bank(self, bank):
        words = self.tables["err%d" % bank]
        points = []
        for word in words:
            points += [signed(word, 16), signed(word >> 16, 16)]
        return points

    def store_errors(self, bank, points):
        words = self.tables["err%d" % bank]
        for w in range(len(points) // 2):
            words[w] = unsigned(points[2 * w], 16) | unsigned(points[2 * w + 1], 16) << 16


# Sweep-level engine

@dataclass
class Collection:
    stored: int = 0
    ended: bool = False
    aborted: bool = False


class Engine:
    """Sweeps from one start of the engine until it is stopped.

    Sweep k is driven from the profile after passes 0 to k-2, collection k
    goes into error bank k mod 2 and pass k runs during sweep k+1.
    """

    def __init__(self, config, memories, constants=Constants()):
        self.config = config
        self.memories = memories
        self.constants = constants
        self.collections = []
        self.passes = []

    def drive(self):
        return drive_values(self.memories.profile("base"), self.memories.profile("corr"))

    def sweep_words(self):
        return [dac_word(cycle) for cycle in drive_samples(self.drive(), self.config.length)]

    def collect(self, lane_words):
        """Collection of the next sweep from its lane words, invalid words dropped.

        Fewer than L valid words means the collection was aborted by the next
        marker or by the stop, keeping the points that it completed.
        """
        config = self.config
        bank = len(self.collections) % 2
        samples = [[lane_sample(word[k]) for k in range(4)]
                   for word in lane_words if all(lane_valid(lane) for lane in word)]
        samples = samples[:config.length]
        phases = [phase_of(s, config, self.constants) for s in samples]
        points = error_points(phases, config.length, config.d0, config.d1, self.constants)
        stored = len(points) & ~1
        self.memories.store_errors(bank, points[:stored])
        complete = len(samples) == config.length
        self.collections.append(Collection(stored, complete, not complete))
        return points

    def run_pass(self, history_steps=None):
        k = len(self.passes)
        errors = self.memories.error_bank(k % 2)
        history = self.memories.profile("hist")
        correction = self.memories.profile("corr")
        steps = update_pass(errors, self.collections[k].stored, history, correction,
                            self.config, history_steps)
        self.memories.store_profile("hist", history)
        self.memories.store_profile("corr", correction)
        self.passes.append(steps)
        return steps

    def stop(self):
        """Stop after the last collection: its pass has issued its run-ahead
        steps, which wrote history, and is cancelled before any correction write."""
        if len(self.passes) < len(self.collections):
            self.run_pass(history_steps=self.constants.run_ahead_steps)


def run(config, memories, sweeps, plant, constants=Constants()):
    """Closed-loop run. plant(k, dac_words) returns the lane words of sweep k,
    each a tuple of four 16-bit lane words. Returns the engine, the DAC words
    and the lane words of every sweep."""
    engine = Engine(config, memories, constants)
    dac = []
    lanes = []
    for k in range(sweeps):
        words = engine.sweep_words()
        sweep_lanes = plant(k, words)
        engine.collect(sweep_lanes)
        if k >= 1:
            engine.run_pass()
        dac.append(words)
        lanes.append(sweep_lanes)
    engine.stop()
    return engine, dac, lanes


def replay(config, memories, lanes, constants=Constants()):
    """Same run with recorded lane words, sweep by sweep."""
    return run(config, memories, len(lanes), lambda k, words: lanes[k], constants)
