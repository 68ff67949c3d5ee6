# Hollandite-OLT reference model

import math

NUM_TILES = 5
CODE_LENGTH = 10230
GUARD_CYCLES = 1400
INTERVAL_MIN = 1400
INTERVAL_RESET = 61380
RING_WORDS = 1024
RECORD_WORDS = 26
ID_VALUE = 0x4F4C0100 + NUM_TILES
CHANNEL_MASK = (1 << NUM_TILES) - 1

M16 = 0xFFFF
M28 = 0xFFFFFFF
M32 = 0xFFFFFFFF
M64 = (1 << 64) - 1

# Global registers
ID = 0x000
CHAN_ENABLE = 0x001
INTERVAL = 0x002
CHAN_RUNNING = 0x003
EPOCH_COUNT = 0x004
GUARD_TICKS = 0x005
DROP_COUNT = 0x006
UNDERRUN = 0x007
RING_LEVEL = 0x008
MDL_WPTR = 0x010
MDL_RPTR = 0x018
CARRIER_MODEL = 0x200
CODE_MODEL = 0x400
TILE_BASE = 0x800

# Tile registers
CARR_PHASE = 0x00
CODE_FRAC = 0x01
CODE_CHIP = 0x02
SEC_START = 0x03
SPACING = 0x04
NOISE_OFFSET = 0x05
GEN_STATE = 0x08
SEC_AI = 0x18
SEC_BI = 0x19
SEC_AQ = 0x1A
SEC_BQ = 0x1E
STATUS = 0x30
SHADOW = 0x38
SNAPSHOT = 0x40

TILE_MASKS = {CARR_PHASE: M32, CODE_FRAC: M32, CODE_CHIP: 0x3FFF,
              SEC_START: 0x7F037F1F, SPACING: M32, NOISE_OFFSET: 0x1F,
              SEC_AI: 0xFFFFF, SEC_BI: 0xF,
              SEC_AQ: M32, SEC_AQ + 1: M32, SEC_AQ + 2: M32, SEC_AQ + 3: 0xF,
              SEC_BQ: M32, SEC_BQ + 1: M32, SEC_BQ + 2: M32, SEC_BQ + 3: 0xF}
for _a in range(GEN_STATE, GEN_STATE + 16):
    TILE_MASKS[_a] = 0x3FFF

# Tile registers that the datapath reads while the channel runs
LIVE_TILE_REGISTERS = {SPACING, NOISE_OFFSET, SEC_AI, SEC_BI} \
    | set(range(SEC_AQ, SEC_AQ + 4)) | set(range(SEC_BQ, SEC_BQ + 4)) \
    | {GEN_STATE + 4 * g + r for g in range(4) for r in (0, 1)}

# E5 primary code polynomials (E5a-I, E5a-Q, E5b-I, E5b-Q), octal
POLYNOMIALS = [(0o40503, 0o50661), (0o40503, 0o50661),
               (0o64021, 0o51445), (0o64021, 0o43143)]
SECONDARY_LENGTH = [20, 100, 4, 100]
SECONDARY_WIDTH = [5, 7, 2, 7]
SECONDARY_SHIFT = [0, 8, 16, 24]

# Tables as printed in the specification
SPEC_EIGHT_PHASE = [
    [1, 1, 5, 5, 5, 5, 1, 1],
    [0, 0, 0, 4, 4, 4, 4, 0],
    [2, 6, 6, 6, 6, 2, 2, 2],
    [7, 7, 7, 7, 3, 3, 3, 3],
    [0, 4, 4, 4, 4, 0, 0, 0],
    [7, 7, 3, 3, 3, 3, 7, 7],
    [5, 5, 5, 5, 1, 1, 1, 1],
    [6, 6, 6, 2, 2, 2, 2, 6],
    [2, 2, 2, 6, 6, 6, 6, 2],
    [1, 1, 1, 1, 5, 5, 5, 5],
    [3, 3, 7, 7, 7, 7, 3, 3],
    [4, 0, 0, 0, 0, 4, 4, 4],
    [3, 3, 3, 3, 7, 7, 7, 7],
    [6, 2, 2, 2, 2, 6, 6, 6],
    [4, 4, 4, 0, 0, 0, 0, 4],
    [5, 5, 1, 1, 1, 1, 5, 5],
]
SPEC_ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1]


class Refused(Exception):
    pass


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parity(value):
    return bin(value).count("1") & 1


# Tables

def carrier_tables():
    cos_table = [math.floor(31 * math.cos(2 * math.pi * p / 64) + 0.5) for p in range(64)]
    sin_table = [math.floor(31 * math.sin(2 * math.pi * p / 64) + 0.5) for p in range(64)]
    return cos_table, sin_table


def atan_table():
    return [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(15)]


def altboc_sample(index, sp):
    """Complex AltBOC value for code bits index (8 aI + 4 aQ + 2 bI + bQ) at subcarrier phase sp."""
    root2 = math.sqrt(2)
    a_s = [(root2 + 1) / 2, 0.5, -0.5, (-root2 - 1) / 2, (-root2 - 1) / 2, -0.5, 0.5, (root2 + 1) / 2]
    a_p = [(-root2 + 1) / 2, 0.5, -0.5, (root2 - 1) / 2, (root2 - 1) / 2, -0.5, 0.5, (-root2 + 1) / 2]
    ea_i, ea_q, eb_i, eb_q = [1 - 2 * ((index >> s) & 1) for s in (3, 2, 1, 0)]

    # dashed products
    ea_i_bar = ea_q * eb_i * eb_q
    ea_q_bar = ea_i * eb_i * eb_q
    eb_i_bar = eb_q * ea_i * ea_q
    eb_q_bar = eb_i * ea_i * ea_q

    sc_s, sc_s_late = a_s[sp], a_s[(sp - 2) % 8]
    sc_p, sc_p_late = a_p[sp], a_p[(sp - 2) % 8]
    total = ((ea_i + 1j * ea_q) * (sc_s - 1j * sc_s_late)
             + (eb_i + 1j * eb_q) * (sc_s + 1j * sc_s_late)
             + (ea_i_bar + 1j * ea_q_bar) * (sc_p - 1j * sc_p_late)
             + (eb_i_bar + 1j * eb_q_bar) * (sc_p + 1j * sc_p_late))
    return total / (2 * root2)


def eight_phase_table():
    """Phase index k of every (code bits, sp) pair, and the largest envelope deviation from 1."""
    table = []
    deviation = 0.0
    for index in range(16):
        row = []
        for sp in range(8):
            value = altboc_sample(index, sp)
            deviation = max(deviation, abs(abs(value) - 1.0))
            angle = math.atan2(value.imag, value.real) / (math.pi / 4)
            k = round(angle) % 8
            deviation = max(deviation, abs(angle - round(angle)))
            row.append(k)
        table.append(row)
    return table, deviation


def check_tables(eight_phase=None, cos_table=None, sin_table=None, atan=None):
    """Compare the tables in use with the specification and with their formulas; raise on any difference."""
    if eight_phase is None:
        eight_phase, deviation = eight_phase_table()
        if deviation > 1e-9:
            raise AssertionError(f"AltBOC envelope or phase is off the eight-phase grid by {deviation}")
    for index in range(16):
        for sp in range(8):
            if eight_phase[index][sp] != SPEC_EIGHT_PHASE[index][sp]:
                raise AssertionError(f"eight-phase table differs at index {index} sp {sp}: "
                                     f"{eight_phase[index][sp]} against {SPEC_EIGHT_PHASE[index][sp]}")

    # carrier tables: formula, then the symmetries that the formula implies
    fresh_cos, fresh_sin = carrier_tables()
    cos_table = fresh_cos if cos_table is None else cos_table
    sin_table = fresh_sin if sin_table is None else sin_table
    for p in range(64):
        if (cos_table[p], sin_table[p]) != (fresh_cos[p], fresh_sin[p]):
            raise AssertionError(f"carrier table entry {p} is ({cos_table[p]}, {sin_table[p]}), "
                                 f"formula gives ({fresh_cos[p]}, {fresh_sin[p]})")
        if sin_table[p] != cos_table[(16 - p) % 64] or cos_table[p] != cos_table[(64 - p) % 64]:
            raise AssertionError(f"carrier tables lose their symmetry at entry {p}")
        if abs(math.hypot(cos_table[p], sin_table[p]) - 31) > 0.75:
            raise AssertionError(f"carrier table entry {p} is off the circle of radius 31")

    fresh_atan = atan_table()
    atan = fresh_atan if atan is None else atan
    if list(atan) != SPEC_ATAN or fresh_atan != SPEC_ATAN:
        raise AssertionError(f"ATAN table {list(atan)} differs from {SPEC_ATAN}")


EIGHT_PHASE, _ = eight_phase_table()
COS, SIN = carrier_tables()
ATAN = atan_table()
check_tables(EIGHT_PHASE, COS, SIN, ATAN)


def rotation_table():
    """All eight rotations of every mixer output, indexed by sample nibbles and carrier index."""
    table = []
    for si_bits in range(16):
        for sq_bits in range(16):
            si, sq = sext(si_bits, 4), sext(sq_bits, 4)
            for p in range(64):
                mi = si * COS[p] + sq * SIN[p]
                mq = sq * COS[p] - si * SIN[p]
                rotations = []
                for k in range(8):
                    quarter = k >> 1
                    if quarter == 0:
                        x, y = mi, mq
                    elif quarter == 1:
                        x, y = mq, -mi
                    elif quarter == 2:
                        x, y = -mi, -mq
                    else:
                        x, y = -mq, mi
                    if k & 1:
                        x, y = ((x + y) * 181 + 128) >> 8, ((y - x) * 181 + 128) >> 8
                    rotations.append((x, y))
                table.append(rotations)
    return table


ROTATIONS = rotation_table()


# Code generators

def generator_taps():
    return [((v1 >> 1) & 0x3FFF, (v2 >> 1) & 0x3FFF) for v1, v2 in POLYNOMIALS]


TAPS = generator_taps()


def lfsr_step(register, taps):
    return ((register << 1) & 0x3FFF) | parity(register & taps)


def states_at_chip(chip0_states, chip):
    """Register pairs of the four generators at a chip, stepped from their chip-0 states."""
    states = []
    for g, (r1, r2) in enumerate(chip0_states):
        t1, t2 = TAPS[g]
        for _ in range(chip):
            r1, r2 = lfsr_step(r1, t1), lfsr_step(r2, t2)
        states.append((r1, r2))
    return states


def primary_codes(chip0_states):
    """Primary code bits of the four codes over one period, as lists of 0 and 1."""
    codes = []
    for g, (r1, r2) in enumerate(chip0_states):
        t1, t2 = TAPS[g]
        bits = []
        for _ in range(CODE_LENGTH):
            bits.append(((r1 ^ r2) >> 13) & 1)
            r1, r2 = lfsr_step(r1, t1), lfsr_step(r2, t2)
        codes.append(bits)
    return codes


def secondary_index_step(index, g):
    if index == SECONDARY_LENGTH[g] - 1:
        return 0
    return (index + 1) & ((1 << SECONDARY_WIDTH[g]) - 1)


# CORDIC and unwrap

def cordic(i_sum, q_sum):
    if i_sum < 0:
        x, y, angle = -i_sum, -q_sum, 0x8000
    else:
        x, y, angle = i_sum, q_sum, 0
    for i in range(15):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
        if not (-(1 << 30) <= x < (1 << 30) and -(1 << 30) <= y < (1 << 30)):
            raise AssertionError("CORDIC intermediate exceeds 31 bits")
    return angle & M16


class Unwrap:
    def __init__(self):
        self.pa = 0
        self.w = 0
        self.u = 0

    def update(self, pa, pb, first):
        w = (pb - pa) & M16
        if first:
            self.u = pa
        else:
            da = sext(pa - self.pa, 16)
            dw = sext(w - self.w, 16)
            n = (115 * dw - 3 * da + 98304) // 196608
            self.u = (self.u + da + 65536 * n) & M32
        self.pa, self.w = pa, w
        return self.u


# Coverage of the code and subcarrier paths

class Coverage:
    def __init__(self):
        self.phases = [set() for _ in range(NUM_TILES)]
        self.entries = [set() for _ in range(NUM_TILES)]
        self.rollovers = []

    def sample(self, channel, phases, bits):
        self.phases[channel].add(phases)
        self.entries[channel].add(bits + phases)

    def rollover(self, channel, at_start, indices):
        self.rollovers.append((channel, at_start, tuple(indices)))


# Tile

class Tile:
    def __init__(self, index, coverage=None):
        self.index = index
        self.coverage = coverage
        self.reset()

    def reset(self):
        self.regs = {a: 0 for a in TILE_MASKS}
        self.shadow = [0, 0, 0, 0]
        self.shadow_known = True
        self.loaded = False
        self.running = False
        self.snapshot = [0] * 24
        self.acc = [0] * 24
        self.phase = 0
        self.freq = 0
        self.rate = 0
        self.code_freq = 0
        self.code_rate = 0
        self.chip = 0
        self.frac = 0
        self.r1 = [0, 0, 0, 0]
        self.r2 = [0, 0, 0, 0]
        self.sec_index = [0, 0, 0, 0]
        self.history = [0] * 33
        self.starting = False

    # registers

    def write(self, a, value):
        if a in TILE_MASKS:
            if self.running and a in LIVE_TILE_REGISTERS:
                raise Refused(f"write to live register 0x{a:02X} of running channel {self.index}")
            self.regs[a] = value & TILE_MASKS[a]

    def read(self, a):
        if a in TILE_MASKS:
            return self.regs[a]
        if a == STATUS:
            return int(self.running)
        if SHADOW <= a < SHADOW + 4:
            return self.shadow[a - SHADOW] if self.shadow_known else None
        if SNAPSHOT <= a < SNAPSHOT + 24:
            return self.snapshot[a - SNAPSHOT] & M28
        return 0

    def secondary_codes(self):
        aq = sum(self.regs[SEC_AQ + n] << (32 * n) for n in range(4))
        bq = sum(self.regs[SEC_BQ + n] << (32 * n) for n in range(4))
        return [self.regs[SEC_AI], aq, self.regs[SEC_BI], bq]

    def current_bits(self):
        codes = self.secondary_codes()
        bits = 0
        for g in range(4):
            primary = ((self.r1[g] ^ self.r2[g]) >> 13) & 1
            index = self.sec_index[g]
            secondary = (codes[g] >> index) & 1 if index < SECONDARY_LENGTH[g] else 0
            bits |= (primary ^ secondary) << (3 - g)
        return bits

    # epoch boundary

    def start(self):
        self.phase = self.regs[CARR_PHASE]
        self.frac = self.regs[CODE_FRAC]
        self.chip = self.regs[CODE_CHIP]
        for g in range(4):
            self.r1[g] = self.regs[GEN_STATE + 4 * g + 2]
            self.r2[g] = self.regs[GEN_STATE + 4 * g + 3]
            self.sec_index[g] = (self.regs[SEC_START] >> SECONDARY_SHIFT[g]) & ((1 << SECONDARY_WIDTH[g]) - 1)
        self.history = [self.current_bits()] + [0] * 32
        self.starting = True

    def load(self):
        carrier_freq, carrier_rate, code_freq, code_rate = self.shadow
        self.shadow_known = False
        # A loaded frequency word is the integer part; the fraction restarts at 0.
        self.freq = carrier_freq << 32
        self.rate = sext(carrier_rate, 32)
        self.code_freq = code_freq << 32
        self.code_rate = sext(code_rate, 32)
        self.loaded = False

    # per sample

    def advance_chip(self):
        if self.chip == CODE_LENGTH - 1:
            if self.coverage is not None:
                self.coverage.rollover(self.index, self.starting, self.sec_index)
            self.chip = 0
            for g in range(4):
                self.r1[g] = self.regs[GEN_STATE + 4 * g]
                self.r2[g] = self.regs[GEN_STATE + 4 * g + 1]
                self.sec_index[g] = secondary_index_step(self.sec_index[g], g)
        else:
            self.chip = (self.chip + 1) & 0x3FFF
            for g in range(4):
                t1, t2 = TAPS[g]
                self.r1[g] = lfsr_step(self.r1[g], t1)
                self.r2[g] = lfsr_step(self.r2[g], t2)
        self.history = [self.current_bits()] + self.history[:32]

    def sample(self, nibbles):
        rotations = ROTATIONS[(nibbles << 6) | (self.phase >> 26)]
        acc = self.acc
        history = self.history
        spacing = self.regs[SPACING]
        frac = self.frac

        # derived code phases
        frac_p = frac - spacing
        back_p = 0
        if frac_p < 0:
            frac_p += 1 << 32
            back_p = 1
        frac_l = frac_p - spacing
        back_l = back_p
        if frac_l < 0:
            frac_l += 1 << 32
            back_l += 1
        back_n = back_p + self.regs[NOISE_OFFSET]
        parity_c = self.chip & 1

        bits_e = history[0]
        bits_p = history[back_p]
        bits_l = history[back_l]
        bits_n = history[back_n]
        sp_e = (4 * parity_c + ((12 * frac) >> 32)) & 7
        sp_p = (4 * (parity_c ^ (back_p & 1)) + ((12 * frac_p) >> 32)) & 7
        sp_l = (4 * (parity_c ^ (back_l & 1)) + ((12 * frac_l) >> 32)) & 7
        sp_n = (4 * (parity_c ^ (back_n & 1)) + ((12 * frac_p) >> 32)) & 7
        if self.coverage is not None:
            self.coverage.sample(self.index, (sp_e, sp_p, sp_l, sp_n), (bits_e, bits_p, bits_l, bits_n))

        # full band
        x, y = rotations[EIGHT_PHASE[bits_e][sp_e]]
        acc[0] += x
        acc[1] += y
        x, y = rotations[EIGHT_PHASE[bits_p][sp_p]]
        acc[2] += x
        acc[3] += y
        x, y = rotations[EIGHT_PHASE[bits_l][sp_l]]
        acc[4] += x
        acc[5] += y
        x, y = rotations[EIGHT_PHASE[bits_n][sp_n]]
        acc[6] += x
        acc[7] += y

        # E5a pilot and data
        x, y = rotations[(-sp_e) & 7]
        if bits_e & 4:
            x, y = -x, -y
        acc[8] += x
        acc[9] += y
        x, y = rotations[(-sp_p) & 7]
        if bits_p & 8:
            acc[14] -= x
            acc[15] -= y
        else:
            acc[14] += x
            acc[15] += y
        if bits_p & 4:
            x, y = -x, -y
        acc[10] += x
        acc[11] += y
        x, y = rotations[(-sp_l) & 7]
        if bits_l & 4:
            x, y = -x, -y
        acc[12] += x
        acc[13] += y

        # E5b pilot and data
        x, y = rotations[sp_e]
        if bits_e & 1:
            x, y = -x, -y
        acc[16] += x
        acc[17] += y
        x, y = rotations[sp_p]
        if bits_p & 2:
            acc[22] -= x
            acc[23] -= y
        else:
            acc[22] += x
            acc[23] += y
        if bits_p & 1:
            x, y = -x, -y
        acc[18] += x
        acc[19] += y
        x, y = rotations[sp_l]
        if bits_l & 1:
            x, y = -x, -y
        acc[20] += x
        acc[21] += y

        # NCO steps
        self.phase = (self.phase + (self.freq >> 32)) & M32
        self.freq = (self.freq + self.rate) & M64
        total = frac + (self.code_freq >> 32)
        self.code_freq = (self.code_freq + self.code_rate) & M64
        if total >> 32:
            self.frac = total & M32
            self.advance_chip()
        else:
            self.frac = total
        self.starting = False


# Host operations

KIND_END = 0
KIND_WRITE = 1
KIND_READ = 2
KIND_READ_ONLY = 3
KIND_CUT_WRITE = 4
KIND_REG_RESET_WRITE = 5
KIND_CORE_RESET_WRITE = 6
SETUP = 0xFFFFFFFF
CORE_CYCLES_PER_REG = 20.0 / 7.142


class Op:
    def __init__(self, issue, kind, addr=0, data=0, delay=0, note=""):
        self.issue = issue
        self.kind = kind
        self.addr = addr
        self.data = data
        self.delay = delay
        self.note = note

    def describe(self):
        names = {1: "write", 2: "read", 3: "read", 4: "cut write", 5: "write with register reset",
                 6: "write with core reset", 0: "end"}
        at = "setup" if self.issue == SETUP else f"cycle {self.issue}"
        return f"{names[self.kind]} 0x{self.addr:03X} at {at}" + (f" ({self.note})" if self.note else "")


class Timing:
    """One corner of the timing that the specification leaves open."""

    def __init__(self, name, effect, duration, feeder, cut_done):
        self.name = name
        self.effect = effect
        self.duration = duration
        self.feeder = feeder
        self.cut_done = cut_done


NOMINAL = Timing("nominal", 24, 30, 40, True)
CORNERS = [
    Timing("early", 0, 10, 0, True),
    Timing("late", 64, 64, 150, True),
    Timing("early without cut writes", 0, 10, 0, False),
    Timing("late without cut writes", 64, 64, 150, False),
    Timing("early ops, late feeder", 0, 10, 150, True),
    Timing("late ops, early feeder", 64, 64, 0, False),
]


def schedule(ops, timing, spans=None):
    """Effect cycle of every traffic operation; spans, if given, receives its start and end cycles."""
    effects = {}
    free = 0
    for n, op in enumerate(ops):
        if op.issue == SETUP or op.kind == KIND_END:
            continue
        start = max(op.issue, free)
        if op.kind == KIND_REG_RESET_WRITE:
            span = math.ceil((op.delay + 3 + 2) * CORE_CYCLES_PER_REG) + 4
            effect = start + (0 if timing.effect == 0 else span)
            end = start + (10 if timing.effect == 0 else span + 8)
        elif op.kind == KIND_CORE_RESET_WRITE:
            reset_at = start + op.delay + (0 if timing.effect == 0 else 3)
            effect = reset_at + 12 + timing.effect
            end = effect + 8
            effects[("reset", n)] = reset_at
        else:
            effect = start + timing.effect
            end = start + timing.duration
        effects[n] = effect
        if spans is not None:
            spans[n] = (start, end)
        free = end
    return effects


# Top

class Result:
    def __init__(self):
        self.words = []
        self.records = []
        self.reads = {}
        self.boundaries = []
        self.starts = []
        self.consumed = []
        self.log = []


class Model:
    def __init__(self, timing=NOMINAL, unwrap_on_drop=True, signal=True, coverage=None):
        self.timing = timing
        self.unwrap_on_drop = unwrap_on_drop
        self.signal = signal
        self.carrier_memory = {}
        self.code_memory = {}
        self.tiles = [Tile(t, coverage) for t in range(NUM_TILES)]
        self.result = Result()
        self.reset_core()

    # reset

    def reset_core(self):
        self.enable = 0
        self.interval = INTERVAL_RESET
        self.epoch_count = 0
        self.guard_ticks = 0
        self.drop_count = 0
        self.underrun = 0
        self.wptr = [0] * NUM_TILES
        self.rptr = [0] * NUM_TILES
        for tile in self.tiles:
            tile.reset()
        self.unwraps = [Unwrap() for _ in range(NUM_TILES)]
        self.index = 0
        self.length = 0
        self.last_boundary = None
        self.tick_pending = False
        self.epoch_flags = [(False, False)] * NUM_TILES
        self.feeder_due = [None] * NUM_TILES
        self.fast = []
        self.slow = []
        self.ready_run = 0
        self.ready_idle = 1 << 20

    # register map

    def write(self, addr, data):
        data &= M32
        if addr == CHAN_ENABLE:
            self.enable = data & CHANNEL_MASK
            for t, tile in enumerate(self.tiles):
                if not (self.enable >> t) & 1:
                    if tile.loaded:
                        tile.shadow_known = False
                    tile.loaded = False
                    self.feeder_due[t] = None
        elif addr == INTERVAL:
            self.interval = max(data & 0x1FFFF, INTERVAL_MIN)
        elif addr == GUARD_TICKS:
            self.guard_ticks = 0
        elif addr == DROP_COUNT:
            self.drop_count = 0
        elif addr == UNDERRUN:
            self.underrun &= ~data
        elif MDL_WPTR <= addr < MDL_WPTR + NUM_TILES:
            self.wptr[addr - MDL_WPTR] = data & 0x3F
        elif CARRIER_MODEL <= addr < CODE_MODEL + 0x200:
            self.model_write(addr, data)
        elif TILE_BASE <= addr < TILE_BASE + 0x100 * NUM_TILES:
            self.tiles[(addr - TILE_BASE) >> 8].write(addr & 0xFF, data)

    def model_write(self, addr, data):
        memory = self.carrier_memory if addr < CODE_MODEL else self.code_memory
        word = (addr & 0x1FF) >> 1
        if word >= 32 * NUM_TILES:
            raise Refused(f"model memory address 0x{addr:03X} belongs to no channel")
        if self.slot_in_use(word >> 5, word & 31):
            raise Refused(f"host rewrites slot {word & 31} of channel {word >> 5}, which is between its pointers")
        memory[addr & 0x1FF] = data

    def slot_in_use(self, channel, slot):
        count = (self.wptr[channel] - self.rptr[channel]) & 0x3F
        return any((self.rptr[channel] + n) & 31 == slot for n in range(min(count, 32)))

    def read(self, addr):
        if addr == ID:
            return ID_VALUE
        if addr == CHAN_ENABLE:
            return self.enable
        if addr == INTERVAL:
            return self.interval
        if addr == CHAN_RUNNING:
            return sum(int(tile.running) << t for t, tile in enumerate(self.tiles))
        if addr == EPOCH_COUNT:
            return self.epoch_count
        if addr == GUARD_TICKS:
            return self.guard_ticks
        if addr == DROP_COUNT:
            return self.drop_count
        if addr == UNDERRUN:
            return self.underrun
        if addr == RING_LEVEL:
            return 0 if self.ring_words(self.fast) == 0 and self.ring_words(self.slow) == 0 else None
        if MDL_WPTR <= addr < MDL_WPTR + NUM_TILES:
            return self.wptr[addr - MDL_WPTR]
        if MDL_RPTR <= addr < MDL_RPTR + NUM_TILES:
            return self.rptr[addr - MDL_RPTR]
        if CARRIER_MODEL <= addr < CODE_MODEL + 0x200:
            memory = self.carrier_memory if addr < CODE_MODEL else self.code_memory
            return memory.get(addr & 0x1FF)
        if TILE_BASE <= addr < TILE_BASE + 0x100 * NUM_TILES:
            return self.tiles[(addr - TILE_BASE) >> 8].read(addr & 0xFF)
        return 0

    # model feeder

    def feeder(self, cycle):
        for t, tile in enumerate(self.tiles):
            wanted = (self.enable >> t) & 1 and not tile.loaded and self.wptr[t] != self.rptr[t]
            if not wanted:
                self.feeder_due[t] = None
                continue
            if self.feeder_due[t] is None:
                self.feeder_due[t] = cycle + self.timing.feeder
            if cycle >= self.feeder_due[t]:
                slot = t * 32 + (self.rptr[t] & 31)
                words = [self.carrier_memory.get(2 * slot), self.carrier_memory.get(2 * slot + 1),
                         self.code_memory.get(2 * slot), self.code_memory.get(2 * slot + 1)]
                if None in words:
                    raise Refused(f"feeder reads unwritten slot {slot & 31} of channel {t}")
                tile.shadow = words
                tile.shadow_known = True
                tile.loaded = True
                self.rptr[t] = (self.rptr[t] + 1) & 0x3F
                self.feeder_due[t] = None

    # dump ring bounds

    @staticmethod
    def ring_words(queue):
        return sum(entry[1] for entry in queue)

    def stream(self, cycle, ready):
        if ready:
            self.ready_run += 1
            for entry in self.fast:
                if entry[0] <= cycle and entry[1] > 0:
                    entry[1] -= 1
                    break
            pulse = self.ready_run == 1 and self.ready_idle >= 31
            if pulse or self.ready_run > 16:
                for entry in self.slow:
                    if entry[0] <= cycle and entry[1] > 0:
                        entry[1] -= 1
                        break
            self.ready_idle = 0
        else:
            self.ready_run = 0
            self.ready_idle += 1
        self.fast = [e for e in self.fast if e[1] > 0]
        self.slow = [e for e in self.slow if e[1] > 0]

    # epoch boundary

    def boundary(self, cycle, sample_number, cause):
        ended = self.epoch_count
        length = self.length
        self.epoch_count = (self.epoch_count + 1) & M32
        decisions = []
        records = []
        for t, tile in enumerate(self.tiles):
            ran = tile.running
            enabled = (self.enable >> t) & 1
            run = bool(enabled and (ran or tile.loaded))
            start = run and not ran
            load = run and tile.loaded
            underrun = run and not start and not tile.loaded
            decisions.append((run, start, load, underrun))
            if ran:
                if self.signal:
                    tile.snapshot = [sext(v, 28) for v in tile.acc]
                else:
                    tile.snapshot = [(ended << 8) | w for w in range(24)]
                underrun_flag, start_flag = self.epoch_flags[t]
                records.append((t, underrun_flag, start_flag))
            if run:
                if start:
                    tile.start()
                    self.result.starts.append((t, cycle, sample_number, tile.regs[CARR_PHASE]))
                if load:
                    self.result.consumed.append((t, cycle, sample_number, tile.shadow[:]))
                    tile.load()
                tile.acc = [0] * 24
            tile.running = run
            if underrun:
                self.underrun |= 1 << t
            self.epoch_flags[t] = (underrun, start)
        self.result.boundaries.append((cycle, self.epoch_count, length, decisions, cause))
        self.collect(cycle, ended, length, records)

    def collect(self, cycle, epoch, length, records):
        ready_ahead = self.ready_sum[min(cycle + GUARD_CYCLES, len(self.ready_sum) - 1)] - self.ready_sum[cycle]
        fast_before = self.ring_words(self.fast)
        slow_before = self.ring_words(self.slow)
        written = 0
        for t, underrun_flag, start_flag in records:
            snapshot = self.tiles[t].snapshot
            pa = cordic(snapshot[10], snapshot[11])
            pb = cordic(snapshot[18], snapshot[19])

            # room check
            high = slow_before + RECORD_WORDS * written
            low = max(0, fast_before + RECORD_WORDS * written - ready_ahead) - 16
            if high <= RING_WORDS - RECORD_WORDS:
                keep = True
            elif low > RING_WORDS - RECORD_WORDS:
                keep = False
            else:
                raise Refused(f"record of channel {t} for epoch {epoch} (boundary at cycle {cycle}) finds the "
                              f"ring between {max(low, 0)} and {high} words, too close to the drop threshold")

            if keep or self.unwrap_on_drop:
                u = self.unwraps[t].update(pa, pb, start_flag)
            self.result.records.append({"channel": t, "epoch": epoch, "length": length, "cycle": cycle,
                                        "underrun": underrun_flag, "first": start_flag, "dropped": not keep,
                                        "pa": pa, "pb": pb, "u": u if keep or self.unwrap_on_drop else None})
            if not keep:
                self.drop_count = min(self.drop_count + 1, M16)
                continue
            words = []
            for w in range(24):
                if w == 0:
                    tag = t
                elif w <= 8:
                    tag = (epoch >> (4 * (w - 1))) & 0xF
                elif w <= 13:
                    tag = (length >> (4 * (w - 9))) & 0xF
                elif w == 14:
                    tag = int(underrun_flag) | (int(start_flag) << 1)
                else:
                    tag = 0
                words.append((tag << 28) | (snapshot[w] & M28))
            words.append(pa | (pb << 16))
            words.append(u)
            for w, value in enumerate(words):
                self.result.words.append(((1 << 32) if w == RECORD_WORDS - 1 else 0) | value)
            written += 1
            self.fast.append([cycle + 1, RECORD_WORDS])
            self.slow.append([cycle + GUARD_CYCLES, RECORD_WORDS])

    # host operations

    def apply(self, n, op, cycle):
        result = self.result
        if op.kind in (KIND_WRITE,):
            self.write(op.addr, op.data)
        elif op.kind in (KIND_CUT_WRITE, KIND_REG_RESET_WRITE):
            if self.timing.cut_done:
                self.write(op.addr, op.data)
        elif op.kind == KIND_CORE_RESET_WRITE:
            self.write(op.addr, op.data)
        elif op.kind in (KIND_READ, KIND_READ_ONLY):
            result.reads[n] = self.read(op.addr)
        result.log.append((cycle, op.describe()))

    def check_quiet_reset(self, cycle, what):
        if self.last_boundary is not None and cycle - self.last_boundary < GUARD_CYCLES + 200:
            raise Refused(f"{what} at cycle {cycle} falls within {GUARD_CYCLES + 200} cycles of the boundary "
                          f"at cycle {self.last_boundary}")
        if self.ring_words(self.slow) or self.ring_words(self.fast):
            raise Refused(f"{what} at cycle {cycle} finds words in the dump ring")

    def run(self, stim, ops):
        result = self.result
        self.ready_sum = [0]
        for word in stim:
            self.ready_sum.append(self.ready_sum[-1] + ((word >> 10) & 1))
        self.ready_sum.extend([self.ready_sum[-1]] * (GUARD_CYCLES + 2))

        # setup phase
        for n, op in enumerate(ops):
            if op.issue == SETUP and op.kind != KIND_END:
                if op.kind not in (KIND_WRITE, KIND_READ, KIND_READ_ONLY):
                    raise Refused(f"operation {n} of kind {op.kind} cannot run in the setup phase")
                self.apply(n, op, -1)
                if self.timing.feeder == 0:
                    self.feeder(-1)

        effects = schedule(ops, self.timing)
        due = {}
        for key, cycle in effects.items():
            due.setdefault(cycle, []).append(key)
        last_effect = max(effects.values(), default=0)

        core_reset_hold = 0
        sample_number = 0
        end = max(len(stim), last_effect + 1)
        for cycle in range(end):
            word = stim[cycle] if cycle < len(stim) else 0x400
            valid = (word >> 8) & 1
            tick = (word >> 9) & 1
            ready = (word >> 10) & 1

            # core reset from the stim; the core stays in reset three more cycles for its synchronizer
            if (word >> 11) & 1:
                if core_reset_hold == 0:
                    self.check_quiet_reset(cycle, "core reset in the stim")
                    result.log.append((cycle, "core reset"))
                self.reset_core()
                core_reset_hold = 3
            in_reset = core_reset_hold > 0
            if in_reset and not (word >> 11) & 1:
                core_reset_hold -= 1
            if in_reset and (valid or tick) and not (word >> 11) & 1:
                raise Refused(f"sample or tick at cycle {cycle} while the core reset is being released")

            # host operations
            for key in due.get(cycle, []):
                if isinstance(key, tuple):
                    self.check_quiet_reset(cycle, "core reset by a kind 6 write")
                    result.log.append((cycle, "core reset by the bench"))
                    self.reset_core()
                    continue
                self.apply(key, ops[key], cycle)

            if not in_reset:
                self.feeder(cycle)

            # sample port and epoch rule
            if valid and not in_reset:
                marked = self.tick_pending
                self.tick_pending = False
                guard_open = self.last_boundary is None or cycle - self.last_boundary >= GUARD_CYCLES
                count_hit = self.index + 1 >= self.interval
                if (marked or count_hit) and guard_open:
                    self.boundary(cycle, sample_number, "tick" if marked else "count")
                    self.index = 0
                    self.length = 0
                    self.last_boundary = cycle
                elif marked:
                    self.index = 0
                    self.guard_ticks = min(self.guard_ticks + 1, M16)
                    result.log.append((cycle, "guard tick"))
                else:
                    self.index += 1
                self.length += 1
                if self.signal:
                    nibbles = word & 0xFF
                    for tile in self.tiles:
                        if tile.running:
                            tile.sample(nibbles)
            if tick and not in_reset:
                self.tick_pending = True
            if valid:
                sample_number += 1

            self.stream(cycle, ready)
        return result

