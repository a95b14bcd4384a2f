import numpy as np

# SIZES
TAPS = 19
CENTER = (TAPS - 1) // 2
EDGE = (CENTER + 1) // 3
LANES = 8
TILES = 8
SLOTS = LANES * TILES
DATA_SYMBOLS = 62
TILE_SAMPLES = 12
CYCLE_SAMPLES = TILES * TILE_SAMPLES
SUPERFRAME = 256
BANK_BEATS = SUPERFRAME - 1
PILOT_SLOTS = (0, 32)
SHIFT_ADDR = 63
SAMPLE_MIN = -128
SAMPLE_MAX = 127

# SYMBOL KINDS
DATA = 0
FIXED = 1
ZERO = 2


# SYMBOL MAPPING

def gray_point(point):
    i_level = 3 if point & 1 else 1
    q_level = 3 if point & 2 else 1
    return i_level, q_level


def rotate(i_level, q_level, turns):
    for _ in range(turns % 4):
        i_level, q_level = -q_level, i_level
    return i_level, q_level


def map_symbol(symbol, turns):
    return rotate(*gray_point(symbol & 3), turns)


class Quadrant:
    def __init__(self):
        self.state = 0

    def map(self, kind, symbol):
        if kind == ZERO:
            return 0, 0
        if kind == FIXED:
            return map_symbol(symbol, symbol >> 2)
        self.state = (self.state + (symbol >> 2)) % 4
        return map_symbol(symbol, self.state)


# PILOTS

class Prbs:
    def __init__(self, seed):
        self.state = seed & 0x7FFF

    def step(self):
        out = ((self.state >> 14) ^ (self.state >> 13)) & 1
        self.state = ((self.state << 1) | out) & 0x7FFF
        return out

    def pilots(self):
        bits = [self.step() for _ in range(4)]
        first = (bits[0] << 3) | (bits[1] << 2) | 3
        second = (bits[2] << 3) | (bits[3] << 2) | 3
        return first, second


# FRAMER

def data_slot(index):
    return index + 1 if index < 31 else index + 2


class Frame:
    """One framed cycle: 64 (kind, symbol) slots per polarization."""

    def __init__(self, slots, valid, swap=None):
        self.slots = slots
        self.valid = valid
        self.swap = swap


def zero_slots():
    return [(ZERO, 0)] * SLOTS


class Framer:
    def __init__(self, seed, training):
        self.seed = seed
        self.training = list(training)
        self.prbs = Prbs(seed)

    def training_cycle(self):
        self.prbs = Prbs(self.seed)
        return [(FIXED, entry) for entry in self.training]

    def data_cycle(self, symbols):
        slots = zero_slots()
        pilots = self.prbs.pilots()
        for slot, pilot in zip(PILOT_SLOTS, pilots):
            slots[slot] = (FIXED, pilot)
        if symbols is not None:
            for index, symbol in enumerate(symbols):
                slots[data_slot(index)] = (DATA, symbol)
        return slots


def beat_symbols(beat, polarization):
    base = 248 * polarization
    return [(beat >> (base + 4 * index)) & 15 for index in range(DATA_SYMBOLS)]


def superframe(framers, beats):
    """Frames of one superframe. beats is a list of 255 beats, or None when idle."""
    frames = [Frame([framer.training_cycle() for framer in framers], True)]
    for cycle in range(BANK_BEATS):
        slots = []
        for polarization, framer in enumerate(framers):
            symbols = None if beats is None else beat_symbols(beats[cycle], polarization)
            slots.append(framer.data_cycle(symbols))
        frames.append(Frame(slots, True))
    return frames


def stopped_frame(swap=None):
    return Frame([zero_slots(), zero_slots()], False, swap)


# SHAPER

def round_half_even(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def saturate(value):
    return np.clip(value, SAMPLE_MIN, SAMPLE_MAX)


def finish_sample(value, shift):
    return saturate(round_half_even(value, shift))


def branch_taps(sample):
    """(tap, slot) pairs of one output sample, slot relative to its own cycle."""
    pairs = []
    for tap in range(TAPS):
        position = 2 * sample + CENTER - tap
        if position % 3 == 0:
            pairs.append((tap, position // 3))
    return pairs


def shaper_matrix(coef):
    """Maps the levels of three cycles (192 slots) to the 96 samples of the middle one."""
    matrix = np.zeros((CYCLE_SAMPLES, 3 * SLOTS), dtype=np.int64)
    for sample in range(CYCLE_SAMPLES):
        for tap, slot in branch_taps(sample):
            matrix[sample, SLOTS + slot] += coef[tap]
    return matrix


class CoefSet:
    def __init__(self, coef, shift):
        self.coef = [int(value) for value in coef]
        self.shift = int(shift)
        self.matrix = shaper_matrix(self.coef)


# LINE

def map_frames(frames):
    """Levels as an array [cycle, polarization, axis, slot]."""
    quadrants = [Quadrant(), Quadrant()]
    levels = np.zeros((len(frames), 2, 2, SLOTS), dtype=np.int64)
    for cycle, frame in enumerate(frames):
        for polarization in range(2):
            for slot, (kind, symbol) in enumerate(frame.slots[polarization]):
                levels[cycle, polarization, :, slot] = quadrants[polarization].map(kind, symbol)
    return levels


def run_line(frames, active):
    """Samples [cycle, polarization, axis, sample] for every frame but the last.

    The line is taken as stopped before the first frame, so its previous cycle
    holds zero symbols. A frame whose swap is set starts the new set.
    """
    levels = map_frames(frames)
    silent = np.zeros((2, 2, SLOTS), dtype=np.int64)
    samples = np.zeros((len(frames) - 1, 2, 2, CYCLE_SAMPLES), dtype=np.int64)
    for cycle in range(len(frames) - 1):
        if frames[cycle].swap is not None:
            active = frames[cycle].swap
        previous = levels[cycle - 1] if cycle > 0 else silent
        window = np.concatenate([previous, levels[cycle], levels[cycle + 1]], axis=2)
        sums = window @ active.matrix.T
        samples[cycle] = finish_sample(sums, active.shift)
    return samples


def pack_samples(samples):
    """dac_data word of one output cycle."""
    word = 0
    for polarization in range(2):
        for axis in range(2):
            for sample in range(CYCLE_SAMPLES):
                index = 192 * polarization + 96 * axis + sample
                word |= (int(samples[polarization, axis, sample]) & 0xFF) << (8 * index)
    return word


# MAPPED SYMBOL CODES: {q_big, q_neg, i_big, i_neg, zero}

ZERO_CODE = 1


def encode_level(i_level, q_level):
    if i_level == 0 and q_level == 0:
        return ZERO_CODE
    return ((abs(q_level) == 3) << 4 | (q_level < 0) << 3
            | (abs(i_level) == 3) << 2 | (i_level < 0) << 1)


def decode_level(code):
    if code & 1:
        return 0, 0
    i_level = (3 if code & 4 else 1) * (-1 if code & 2 else 1)
    q_level = (3 if code & 16 else 1) * (-1 if code & 8 else 1)
    return i_level, q_level


def pack_codes(codes):
    word = 0
    for index, code in enumerate(codes):
        word |= code << (5 * index)
    return word


def unpack_codes(word, count):
    return [(word >> (5 * index)) & 31 for index in range(count)]


# TILE

class TileInputs:
    def __init__(self, **fields):
        self.rst_n = 1
        self.cfg_rst_n = 1
        self.sym_data = 0
        self.sym_fixed = 0
        self.sym_zero = 0
        self.sym_swap = 0
        self.qoff_in = 0
        self.coef_addr = 0
        self.coef_data = 0
        self.coef_we = 0
        self.last_tile = 0
        self.north_in = 0
        self.south_in = 0
        for name, value in fields.items():
            setattr(self, name, value)


def tile_window_taps(sample):
    """(tap, window index) pairs of tile sample 0 to 11; the window holds 4 + 8 + 4 symbols."""
    return [(tap, slot + EDGE) for tap, slot in branch_taps(sample)]


class TileModel:
    """Register-level tile. A value of None is not known yet (the start state)."""

    def __init__(self):
        self.lanes_in = None
        self.lanes_sum = None
        self.qsum = None
        self.lanes_offset = None
        self.qoff = None
        self.mapped = None
        self.own = None
        self.south = None
        self.north = None
        self.window = None
        self.sums = None
        self.samples = None
        self.swap = [None] * 6
        self.bus = (None, None, None)
        self.shift_rst_n = None
        self.shadow_coef = [None] * TAPS
        self.shadow_shift = None
        self.active_coef = [None] * TAPS
        self.active_shift = None

    # INPUT REGISTER, EDGE 2

    @staticmethod
    def capture(inputs):
        lanes = []
        for lane in range(LANES):
            symbol = (inputs.sym_data >> (4 * lane)) & 15
            if (inputs.sym_zero >> lane) & 1:
                lanes.append((ZERO, symbol))
            elif (inputs.sym_fixed >> lane) & 1:
                lanes.append((FIXED, symbol))
            else:
                lanes.append((DATA, symbol))
        return lanes

    # LANE SUM AND PREFIX, EDGE 3

    def lane_sum(self):
        if self.lanes_in is None:
            return None, None
        prefix = 0
        lanes = []
        for kind, symbol in self.lanes_in:
            if kind == DATA:
                prefix = (prefix + (symbol >> 2)) % 4
            lanes.append((kind, symbol, prefix))
        return lanes, prefix

    # GRAY MAP AND ROTATION, EDGE 5

    def map_lanes(self):
        if self.lanes_offset is None or self.qoff is None:
            return None
        codes = []
        for kind, symbol, prefix in self.lanes_offset:
            if kind == ZERO:
                codes.append(ZERO_CODE)
            elif kind == FIXED:
                codes.append(encode_level(*map_symbol(symbol, symbol >> 2)))
            else:
                codes.append(encode_level(*map_symbol(symbol, self.qoff + prefix)))
        return codes

    # WINDOW REGISTER, EDGE 7

    def fill_window(self, inputs):
        # The last tile takes tile 0's first symbols of the next cycle straight from north_in.
        north = unpack_codes(inputs.north_in, EDGE) if inputs.last_tile else self.north
        if self.own is None or self.south is None or north is None:
            return None
        return self.south + self.own + north

    # PARTIAL SUMS, EDGE 8

    def partial_sums(self):
        if self.window is None or None in self.active_coef:
            return None
        levels = [decode_level(code) for code in self.window]
        sums = []
        for axis in range(2):
            sums.append([sum(self.active_coef[tap] * levels[index][axis]
                             for tap, index in tile_window_taps(sample))
                         for sample in range(TILE_SAMPLES)])
        return sums

    # ROUNDING AND SATURATION, EDGE 9

    def finish(self):
        if self.sums is None or self.active_shift is None:
            return None
        return [[int(finish_sample(value, self.active_shift)) for value in axis]
                for axis in self.sums]

    # SHADOW AND ACTIVE SETS

    # The bus is registered at the tile's pins, so a write lands two edges
    # after it is driven.
    def write_shadow(self):
        shadow_coef = list(self.shadow_coef)
        shadow_shift = self.shadow_shift
        we, addr, data = self.bus
        if we and addr < TAPS:
            shadow_coef[addr] = signed(data, 10)
        if we and addr == SHIFT_ADDR:
            shadow_shift = data & 15
        return shadow_coef, shadow_shift

    @staticmethod
    def swap_value(flag, shadow, active):
        if flag is None:
            return [None] * TAPS if isinstance(active, list) else None
        return shadow if flag else active

    # ONE CORE EDGE

    def clock(self, inputs):
        if inputs.rst_n:
            lanes_in = self.capture(inputs)
            lanes_sum, qsum = self.lane_sum()
            lanes_offset = self.lanes_sum
            qoff = inputs.qoff_in
            mapped = self.map_lanes()
            own = self.mapped
            south = unpack_codes(inputs.south_in, EDGE)
            north = unpack_codes(inputs.north_in, EDGE)
            window = self.fill_window(inputs)
            sums = self.partial_sums()
            samples = self.finish()
        else:
            # The core reset fills the pipeline with zero symbols.
            lanes_in = [(ZERO, 0)] * LANES
            lanes_sum = lanes_offset = [(ZERO, 0, 0)] * LANES
            qsum = qoff = 0
            mapped = own = [ZERO_CODE] * LANES
            south = north = [ZERO_CODE] * EDGE
            window = [ZERO_CODE] * (LANES + 2 * EDGE)
            sums = [[0] * TILE_SAMPLES, [0] * TILE_SAMPLES]
            samples = [[0] * TILE_SAMPLES, [0] * TILE_SAMPLES]

        # The swap flags and both sets answer to the configuration reset only.
        if inputs.cfg_rst_n:
            swap = [inputs.sym_swap] + self.swap[:-1]
            bus = (inputs.coef_we, inputs.coef_addr, inputs.coef_data)
            shadow_coef, shadow_shift = self.write_shadow()
            active_coef = self.swap_value(self.swap[4], self.shadow_coef, self.active_coef)
        else:
            swap = [0] * 6
            bus = (0, inputs.coef_addr, inputs.coef_data)
            shadow_coef = active_coef = [0] * TAPS
            shadow_shift = 0

        # The active shift sees the configuration reset one edge late, like a swap.
        if self.shift_rst_n == 0:
            active_shift = 0
        elif self.shift_rst_n is None:
            active_shift = None
        else:
            active_shift = self.swap_value(self.swap[5], self.shadow_shift, self.active_shift)

        self.lanes_in = lanes_in
        self.lanes_sum, self.qsum = lanes_sum, qsum
        self.lanes_offset, self.qoff = lanes_offset, qoff
        self.mapped = mapped
        self.own, self.south, self.north = own, south, north
        self.window = window
        self.sums = sums
        self.samples = samples
        self.swap = swap
        self.bus = bus
        self.shift_rst_n = inputs.cfg_rst_n
        self.shadow_coef, self.shadow_shift = shadow_coef, shadow_shift
        self.active_coef, self.active_shift = active_coef, active_shift

    # OUTPUTS

    def south_out(self):
        return None if self.mapped is None else pack_codes(self.mapped[:EDGE])

    def north_out(self):
        return None if self.mapped is None else pack_codes(self.mapped[LANES - EDGE:])


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_tile_samples(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word
