import math
from dataclasses import dataclass

import numpy as np

LINES = 32
SAMPLES = 512
KERNELS = 32
HOP = 16
KERNEL_LENGTH = 32
POSITIONS = 12
CENTER_POSITION = 6
TABLE_WORDS = 256

CROSS_BITS = 37
ENERGY_BITS = 36
HIGH_CROSS_BITS = 17
RHO_BITS = 18
RHO_ONE = 1 << 14
DENOMINATOR_LIMIT = 1 << 20
REFINE_LIMIT = 32
DISPLACEMENT_BITS = 16
CENTER_MIN = -128
CENTER_MAX = 127

FLAG_FIRST_KERNEL = 1 << 2
FLAG_EDGE = 1 << 1
FLAG_INVALID = 1 << 0

# wide enough for any center from -128 to 127 plus the window reach
PAD = 160


def require(condition, text):
    if not condition:
        raise AssertionError(text)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


def round_ratio(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def round_sqrt_ratio(numerator, denominator):
    return (math.isqrt(4 * numerator // denominator) + 1) >> 1


# seed tables

RSQRT_SEEDS = [round_sqrt_ratio(1 << 39, 2 * i + 1) for i in range(16, 64)]
RECIPROCAL_SEEDS = [round_ratio(1 << 24, 129 + 2 * i) for i in range(64)]


# lag sums

def padded(line):
    samples = np.asarray(line, dtype=np.int64)
    require(samples.shape == (SAMPLES,), "a line holds 512 samples")
    require(samples.min() >= -32768 and samples.max() <= 32767, "samples are 16-bit signed")
    out = np.zeros(SAMPLES + 2 * PAD, dtype=np.int64)
    out[PAD:PAD + SAMPLES] = samples
    return out


LAG_STEPS = np.arange(POSITIONS)[:, None] + np.arange(KERNEL_LENGTH)[None, :]


def lag_sums_padded(track, reference, kernel, center):
    start = PAD + HOP * kernel
    track_kernel = track[start:start + KERNEL_LENGTH]
    window = reference[start + center - CENTER_POSITION + LAG_STEPS]
    cross = [int(v) for v in window @ track_kernel]
    reference_energy = [int(v) for v in (window * window).sum(axis=1)]
    track_energy = int(track_kernel @ track_kernel)

    for value in cross:
        require(fits_signed(value, CROSS_BITS), f"C(d) = {value} exceeds 37 bits")
    for value in reference_energy + [track_energy]:
        require(fits_unsigned(value, ENERGY_BITS), f"energy {value} exceeds 36 bits")
    return cross, reference_energy, track_energy


def lag_sums(track_line, reference_line, kernel, center):
    require(0 <= kernel < KERNELS, "kernel 0 to 31")
    require(CENTER_MIN <= center <= CENTER_MAX, "center is 8-bit signed")
    return lag_sums_padded(padded(track_line), padded(reference_line), kernel, center)


# energy normalization

def normalize(energy):
    require(0 < energy < (1 << ENERGY_BITS), f"energy {energy} out of range")
    shift = (ENERGY_BITS - energy.bit_length()) >> 1
    scaled = energy << (2 * shift)
    require((1 << 34) <= scaled < (1 << 36), "normalized energy outside [2^34, 2^36)")
    mantissa = scaled >> 20

    index = mantissa >> 10
    require(16 <= index <= 63, "seed index 16 to 63")
    seed = RSQRT_SEEDS[index - 16]
    require(fits_unsigned(seed, 17), "seed is 17 bits")
    square = (seed * seed) >> 16
    product = (mantissa * square) >> 16
    correction = 3 * (1 << 16) - product
    require(correction > 0, "newton step correction must stay positive")
    y = (seed * correction) >> 17
    return shift, y


# normalized correlation

def correlation(cross, track_energy, reference_energy):
    if track_energy == 0 or reference_energy == 0:
        return 0
    track_shift, track_y = normalize(track_energy)
    reference_shift, reference_y = normalize(reference_energy)
    scale = (track_y * reference_y) >> 16
    shifted = cross << (track_shift + reference_shift)
    require(fits_signed(shifted, CROSS_BITS), f"Cs = {shifted} exceeds 37 bits")
    high = shifted >> 20
    require(fits_signed(high, HIGH_CROSS_BITS), "Ch exceeds 17 bits")
    rho = (high * scale) >> 18
    require(fits_signed(rho, RHO_BITS), f"rho = {rho} exceeds 18 bits")
    return rho


# peak and refinement

def peak(rho):
    return max(range(POSITIONS), key=lambda j: (rho[j], -abs(j - CENTER_POSITION), -j))


def refine(a, b, e):
    denominator = 2 * (2 * b - a - e)
    require(0 <= denominator <= DENOMINATOR_LIMIT, f"D = {denominator} outside 0 to 2^20")
    if denominator == 0:
        return 0
    numerator = a - e

    shift = 20 - (denominator.bit_length() - 1)
    normalized = denominator << shift
    require((1 << 20) <= normalized < (1 << 21), "Dn outside [2^20, 2^21)")
    seed = RECIPROCAL_SEEDS[(normalized >> 14) & 63]
    require(fits_unsigned(seed, 17), "seed is 17 bits")
    product = (normalized * seed) >> 21
    reciprocal = (seed * ((1 << 17) - product)) >> 16

    q = (-numerator * reciprocal + (1 << (30 - shift))) >> (31 - shift)
    return min(REFINE_LIMIT, max(-REFINE_LIMIT, q))


# result word and center

def result_word(displacement, correlation_byte, line, kernel, edge, invalid):
    require(fits_signed(displacement, DISPLACEMENT_BITS), "displacement exceeds 16 bits")
    require(fits_unsigned(correlation_byte, 8), "correlation exceeds 8 bits")
    require(0 <= line < LINES, "line 0 to 31")
    word = (displacement & 0xFFFF) << 16
    word |= correlation_byte << 8
    word |= line << 3
    if kernel == 0:
        word |= FLAG_FIRST_KERNEL
    if edge:
        word |= FLAG_EDGE
    if invalid:
        word |= FLAG_INVALID
    return word


def new_center(displacement):
    return min(CENTER_MAX, max(CENTER_MIN, (displacement + 32) >> 6))


@dataclass
class Estimate:
    line: int
    kernel: int
    center: int
    cross: list
    reference_energy: list
    track_energy: int
    rho: list
    peak: int
    valid: bool
    edge: bool
    refinement: int
    displacement: int
    correlation: int
    new_center: int
    word: int


def estimate(cross, reference_energy, track_energy, center, line, kernel):
    rho = [correlation(cross[j], track_energy, reference_energy[j]) for j in range(POSITIONS)]
    best = peak(rho)
    valid = track_energy > 0 and any(reference_energy) and rho[best] > 0

    if not valid:
        displacement = 64 * center
        return Estimate(line, kernel, center, cross, reference_energy, track_energy, rho,
                        best, False, False, 0, displacement, 0, center,
                        result_word(displacement, 0, line, kernel, False, True))

    edge = best in (0, POSITIONS - 1)
    q = 0 if edge else refine(rho[best - 1], rho[best], rho[best + 1])
    displacement = 64 * (center + best - CENTER_POSITION) + q
    correlation_byte = min(255, (255 * rho[best] + (1 << 13)) >> 14)
    return Estimate(line, kernel, center, cross, reference_energy, track_energy, rho,
                    best, True, edge, q, displacement, correlation_byte,
                    new_center(displacement),
                    result_word(displacement, correlation_byte, line, kernel, edge, False))


# prior table

class PriorTable:
    def __init__(self, words=None):
        self.words = list(words) if words is not None else [0] * TABLE_WORDS
        require(len(self.words) == TABLE_WORDS, "the table holds 256 words")

    @staticmethod
    def location(line, kernel):
        return 8 * line + kernel // 4, 8 * (kernel % 4)

    def read(self, line, kernel):
        address, offset = self.location(line, kernel)
        byte = (self.words[address] >> offset) & 0xFF
        return byte - 256 if byte & 0x80 else byte

    def write(self, line, kernel, center):
        require(CENTER_MIN <= center <= CENTER_MAX, "center is 8-bit signed")
        address, offset = self.location(line, kernel)
        mask = 0xFF << offset
        self.words[address] = (self.words[address] & ~mask & 0xFFFFFFFF) | ((center & 0xFF) << offset)


# frames and ensembles

class Tracker:
    def __init__(self, table=None):
        self.table = table if table is not None else PriorTable()
        self.reference = None
        self.first = False

    def frame(self, samples, tag):
        require(0 <= tag <= 255, "frame tag is 8 bits")
        lines = [padded(samples[line]) for line in range(LINES)]
        if tag == 0:
            self.reference = lines
            self.first = True
            return None
        require(self.reference is not None, "a tracking frame needs a reference frame first")

        estimates = []
        for line in range(LINES):
            row = []
            for kernel in range(KERNELS):
                center = 0 if self.first else self.table.read(line, kernel)
                sums = lag_sums_padded(lines[line], self.reference[line], kernel, center)
                result = estimate(*sums, center, line, kernel)
                self.table.write(line, kernel, result.new_center)
                row.append(result)
            estimates.append(row)
        self.first = False
        return estimates


def process(frames, tags, table=None):
    require(len(frames) == len(tags), "one tag per frame")
    tracker = Tracker(table)
    words = [[] for _ in range(LINES)]
    for samples, tag in zip(frames, tags):
        estimates = tracker.frame(samples, tag)
        if estimates is None:
            continue
        for line in range(LINES):
            words[line].extend(result.word for result in estimates[line])
    return words
