"""Bit-exact reference model of the Esraj-VCE lane and top."""

import re
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NUM_LANES = 4
NUM_PHASES = 64
COUNTER_MAX = (1 << 32) - 1

# TERM MAP
TAPS = [(tap,) for tap in range(16)] + [
    (4, 4), (3, 4), (4, 5), (3, 3), (5, 5), (3, 5),
    (4, 4, 4), (3, 4, 5), (3, 4, 4), (4, 4, 5), (3, 3, 4), (4, 5, 5),
    (3, 3, 3), (5, 5, 5), (3, 3, 5), (3, 5, 5),
    (2, 4), (4, 6), (2, 3), (5, 6), (2, 2), (6, 6),
    (2, 4, 4), (4, 4, 6),
]
WINDOW = (3, 4, 5)


def package_num_coeffs(path=ROOT / "rtl" / "common" / "vce_pkg.sv"):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+NUM_COEFFS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise RuntimeError(f"NUM_COEFFS not found in {path}")
    value = int(match.group(1))
    if value not in (24, 28, 32, 36, 40):
        raise RuntimeError(f"NUM_COEFFS {value} is not a legal setting")
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def symbol_levels(symbols):
    return [2 * ((symbols >> (2 * i)) & 3) - 3 for i in range(16)]


def term_products(levels, num_coeffs):
    products = []
    for k in range(num_coeffs):
        product = 1
        for tap in TAPS[k]:
            product *= levels[tap]
        products.append(product)
    return products


def round_error(e_full):
    # floor((e_full + 128) / 256), half up
    return clamp((e_full + 128) >> 8, -256, 255)


def step_scale(err, step):
    v = 16 * err
    if step == 0:
        return v
    magnitude = (abs(v) + (1 << (step - 1))) >> step
    return magnitude if v >= 0 else -magnitude


def update(kernel, sample, symbols, step, num_coeffs):
    """One LMS update. Returns (new kernel, err, saturated)."""
    x = term_products(symbol_levels(symbols), num_coeffs)
    acc = sum(c * xk for c, xk in zip(kernel, x))
    err = round_error(256 * sample - acc)
    e_step = step_scale(err, step)
    new_kernel = []
    saturated = False
    for c, xk in zip(kernel, x):
        value = c + e_step * xk
        if value < -32768 or value > 32767:
            saturated = True
        new_kernel.append(clamp(value, -32768, 32767))
    return new_kernel, err, saturated


def predict(kernel, symbols, num_coeffs):
    x = term_products(symbol_levels(symbols), num_coeffs)
    return sum(c * xk for c, xk in zip(kernel, x))


def pack_slice(kernel, slice_index):
    word = 0
    for j in range(4):
        word |= (kernel[4 * slice_index + j] & 0xFFFF) << (16 * j)
    return word


def unpack_slice(word):
    return [to_signed(word >> (16 * j), 16) for j in range(4)]


def pattern_levels(pattern):
    levels = [0] * 16
    for position, tap in enumerate(WINDOW):
        levels[tap] = 2 * ((pattern >> (2 * position)) & 3) - 3
    return levels


def reference_level(kernel, pattern, num_coeffs):
    levels = pattern_levels(pattern)
    acc = 0
    for k in range(num_coeffs):
        if all(tap in WINDOW for tap in TAPS[k]):
            product = 1
            for tap in TAPS[k]:
                product *= levels[tap]
            acc += kernel[k] * product
    return clamp((acc + 128) >> 8, -128, 127)


class UnknownKernel(Exception):
    pass


class Lane:
    def __init__(self, num_coeffs):
        self.num_coeffs = num_coeffs
        self.num_slices = num_coeffs // 4
        # None marks a word that was never loaded (random after power-up)
        self.words = [[None] * self.num_slices for _ in range(NUM_PHASES)]
        self.reset_dsp()

    def reset_dsp(self):
        self.upd_count = 0
        self.haz_count = 0
        self.sat_count = 0
        self.err_sum = 0
        self.end_window()

    def end_window(self):
        # the pipeline is empty after DRAIN or a reset
        self.in_flight = deque(maxlen=7)

    def skip_cycle(self):
        # a cycle without an admitted sample still moves the window
        self.in_flight.append(None)

    def load(self, phase, slice_index, data):
        if slice_index < self.num_slices:
            self.words[phase][slice_index] = data & ((1 << 64) - 1)

    def word(self, phase, slice_index):
        value = self.words[phase][slice_index]
        if value is None:
            raise UnknownKernel(f"phase {phase} slice {slice_index} never loaded")
        return value

    def kernel(self, phase):
        coeffs = []
        for slice_index in range(self.num_slices):
            coeffs += unpack_slice(self.word(phase, slice_index))
        return coeffs

    def set_kernel(self, phase, coeffs):
        for slice_index in range(self.num_slices):
            self.words[phase][slice_index] = pack_slice(coeffs, slice_index)

    def admit(self, sample, phase, symbols, step):
        """One admitted sample. Returns (err, saturated, hazard) as seen on upd_*."""
        hazard = any(p == phase for p in self.in_flight)
        if hazard:
            self.in_flight.append(None)
            self.haz_count = min(self.haz_count + 1, COUNTER_MAX)
            return 0, False, True
        self.in_flight.append(phase)
        new_kernel, err, saturated = update(
            self.kernel(phase), sample, symbols, step, self.num_coeffs)
        self.set_kernel(phase, new_kernel)
        self.upd_count = min(self.upd_count + 1, COUNTER_MAX)
        self.sat_count = min(self.sat_count + int(saturated), COUNTER_MAX)
        self.err_sum = min(self.err_sum + abs(err), COUNTER_MAX)
        return err, saturated, False

    def counters(self):
        return self.upd_count, self.haz_count, self.sat_count, self.err_sum

    def table_levels(self, phase):
        kernel = self.kernel(phase)
        return [reference_level(kernel, q, self.num_coeffs) for q in range(64)]

    def table_words(self):
        """The 256 words of the lane's fakeram_256x128, 128 bits each."""
        words = []
        for phase in range(NUM_PHASES):
            levels = self.table_levels(phase)
            for upper in range(4):
                word = 0
                for low in range(16):
                    word |= (levels[16 * upper + low] & 0xFF) << (8 * low)
                words.append(word)
        return words

    def table_beats(self):
        """The 512 stream beats of the lane's table, 64 bits each."""
        words = self.table_words()
        return [(words[b >> 1] >> (64 * (b & 1))) & ((1 << 64) - 1) for b in range(512)]


class Top:
    def __init__(self, num_coeffs=None):
        self.num_coeffs = num_coeffs or package_num_coeffs()
        self.num_slices = self.num_coeffs // 4
        self.lanes = [Lane(self.num_coeffs) for _ in range(NUM_LANES)]

    def reset_dsp(self):
        for lane in self.lanes:
            lane.reset_dsp()

    def config_word(self):
        return self.num_coeffs | (NUM_LANES << 8)


class XorShift:
    """Stimulus generator shared with the testbench (xorshift32)."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF
        if self.state == 0:
            raise ValueError("xorshift seed must be nonzero")

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x


class SampleSource:
    """Pseudo-random sample source, mirrored by the testbench.

    Each sample draws two words: the first is the symbol field, the second
    gives the sample value (bits 7:0) and, in random phase mode, the phase
    offset (bits 13:8 masked). In rotating mode the phase is
    base + (index mod modulus).
    """

    def __init__(self, seed, base, modulus=64, random_phase=False, mask=63):
        self.generator = XorShift(seed)
        self.base = base
        self.modulus = modulus
        self.random_phase = random_phase
        self.mask = mask
        self.index = 0

    def next(self):
        symbols = self.generator.next()
        word = self.generator.next()
        sample = to_signed(word & 0xFF, 8)
        if self.random_phase:
            phase = (self.base + ((word >> 8) & self.mask)) & 63
        else:
            phase = (self.base + self.index % self.modulus) & 63
        self.index += 1
        return sample, phase, symbols
