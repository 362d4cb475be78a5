#!/usr/bin/env python3
"""Bit-exact reference model of the Tomtit-TICAL data path."""

import argparse
import sys

LANES = 8
HALF_LANES = 4
SAMPLE_BITS = 12
SETS = 24
SET_WORDS = 10
IDENTITY_SET = 31
UNITY_GAIN = 2048
CAPTURE_VECTORS = 512
CAPTURE_WORDS = 3
TAP_OFFSETS = (-1, +1, -2, +2, -3)

# Set edges of the over-range flags, counted from the core_clk edge that launches the vector on out_data
TRIM_OVER_RANGE_EDGE = -2
OUT_OVER_RANGE_EDGE = +2


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat12(value):
    return max(-2048, min(2047, value))


def tap_shift(taps):
    return 11 if taps == 5 else 15


def tap_bits(taps):
    return 12 if taps == 5 else 16


def check_taps(taps):
    if taps not in (3, 4, 5):
        raise ValueError(f"TAPS must be 3, 4 or 5, not {taps}")


def full_scale(sample):
    return sample in (-2048, 2047)


def trim(x, offset, gain):
    """One lane's offset and gain trim on 12-bit two's complement samples."""
    difference = x - offset
    product = difference * gain
    return sat12((product + 1024) >> 11)


class CoefficientSet:
    """Offsets, gains and taps of one calibration set, as held in ten macro words."""

    def __init__(self, taps, offsets=None, gains=None, coefficients=None):
        check_taps(taps)
        self.taps = taps
        self.offsets = list(offsets) if offsets is not None else [0] * LANES
        self.gains = list(gains) if gains is not None else [UNITY_GAIN] * LANES
        if coefficients is None:
            coefficients = [[0] * taps for _ in range(LANES)]
        self.coefficients = [list(row) for row in coefficients]
        low = -(1 << (tap_bits(taps) - 1))
        high = (1 << (tap_bits(taps) - 1)) - 1
        for lane in range(LANES):
            if not -2048 <= self.offsets[lane] <= 2047:
                raise ValueError(f"offset of lane {lane} out of range")
            if not 0 <= self.gains[lane] <= 4095:
                raise ValueError(f"gain of lane {lane} out of range")
            if len(self.coefficients[lane]) != taps:
                raise ValueError(f"lane {lane} needs {taps} taps")
            for value in self.coefficients[lane]:
                if not low <= value <= high:
                    raise ValueError(f"tap {value} of lane {lane} out of range")
        if any(self.coefficients[0]):
            raise ValueError("lane 0 is the reference and has no taps")

    @classmethod
    def identity(cls, taps):
        return cls(taps)

    def words(self):
        block = 0
        for lane in range(LANES):
            block |= (self.offsets[lane] & 0xFFF) << (24 * lane)
            block |= (self.gains[lane] & 0xFFF) << (24 * lane + 12)
        result = [(block >> (64 * word)) & (2**64 - 1) for word in range(3)]
        width = tap_bits(self.taps)
        for lane in range(1, LANES):
            word = 0
            for index, value in enumerate(self.coefficients[lane]):
                word |= (value & ((1 << width) - 1)) << (width * index)
            result.append(word)
        return result

    @classmethod
    def from_words(cls, words, taps):
        check_taps(taps)
        if len(words) != SET_WORDS:
            raise ValueError("a set is ten words")
        block = words[0] | (words[1] << 64) | (words[2] << 128)
        offsets = [to_signed(block >> (24 * lane), 12) for lane in range(LANES)]
        gains = [(block >> (24 * lane + 12)) & 0xFFF for lane in range(LANES)]
        width = tap_bits(taps)
        coefficients = [[0] * taps]
        for lane in range(1, LANES):
            word = words[2 + lane]
            coefficients.append([to_signed(word >> (width * index), width) for index in range(taps)])
        return cls(taps, offsets, gains, coefficients)

    def __eq__(self, other):
        return self.words() == other.words() and self.taps == other.taps


def trim_vector(raw, coefficient_set):
    return [trim(raw[lane], coefficient_set.offsets[lane], coefficient_set.gains[lane]) for lane in range(LANES)]


def correct_vector(previous, current, following, coefficient_set):
    """Output vector from three trimmed vectors and the taps of the output's own set."""
    taps = coefficient_set.taps
    shift = tap_shift(taps)
    window = list(previous) + list(current) + list(following)
    result = [current[0]]
    for lane in range(1, LANES):
        total = 0
        for index in range(taps):
            total += coefficient_set.coefficients[lane][index] * window[LANES + lane + TAP_OFFSETS[index]]
        result.append(sat12(current[lane] + ((total + (1 << (shift - 1))) >> shift)))
    return result


class Stream:
    """Raw vectors of one run and the set that each vector index uses.

    A set takes effect per sample: vector k is trimmed with set_of(k), and output k applies the taps of
    set_of(k). Around a swap at V this gives the transitional outputs V-1 and V with no special case.
    """

    def __init__(self, raw_vectors, taps):
        check_taps(taps)
        self.raw = [list(vector) for vector in raw_vectors]
        self.taps = taps
        self.epochs = [(0, CoefficientSet.identity(taps))]

    def use_set(self, first_vector, coefficient_set):
        if coefficient_set.taps != self.taps:
            raise ValueError("set has the wrong number of taps")
        self.epochs.append((first_vector, coefficient_set))
        self.epochs.sort(key=lambda item: item[0])

    def set_of(self, index):
        chosen = self.epochs[0][1]
        for first, coefficient_set in self.epochs:
            if first <= index:
                chosen = coefficient_set
        return chosen

    def trimmed(self, index):
        return trim_vector(self.raw[index], self.set_of(index))

    def output(self, index):
        if index < 1 or index + 1 >= len(self.raw):
            raise IndexError(f"output {index} needs both neighbouring vectors")
        return correct_vector(self.trimmed(index - 1), self.trimmed(index), self.trimmed(index + 1), self.set_of(index))

    def outputs(self, first, last):
        return {index: self.output(index) for index in range(first, last + 1)}

    def trim_over_range(self, index):
        return any(full_scale(sample) for sample in self.trimmed(index))

    def out_over_range(self, index):
        return any(full_scale(sample) for sample in self.output(index))


class OverRangeFlags:
    """STATUS.TRIM_OVER_RANGE and STATUS.OUT_OVER_RANGE, one core_clk edge at a time.

    Only valid vectors set a flag, each at its own edge relative to the edge that launches the
    vector on out_data. A set wins over a clear at the same edge, and rst_n clears both.
    """

    def __init__(self):
        self.trim = False
        self.out = False
        self.trim_sets = set()
        self.out_sets = set()

    def add_valid(self, stream, index, launch_edge):
        if stream.trim_over_range(index):
            self.trim_sets.add(launch_edge + TRIM_OVER_RANGE_EDGE)
        if stream.out_over_range(index):
            self.out_sets.add(launch_edge + OUT_OVER_RANGE_EDGE)

    def edge(self, number, clear=False, reset=False):
        if reset:
            self.trim = False
            self.out = False
        else:
            self.trim = (self.trim and not clear) or number in self.trim_sets
            self.out = (self.out and not clear) or number in self.out_sets
        return self.trim, self.out

    def status_bits(self):
        return (int(self.out) << 7) | (int(self.trim) << 6)


def align(marker_a, marker_b, first_a, first_b, cycles=10000):
    """Pair the frame markers of the two read sides after a start.

    marker_a(k) and marker_b(k) tell whether vector k carries a marker on each side. Side A reads
    vector first_a + c in read cycle c and side B first_b + c. Returns the alignment vector and the
    side that is held back by one cycle (None when the markers coincide).
    """
    cycle = 0
    while cycle < cycles:
        vector_a = first_a + cycle
        vector_b = first_b + cycle
        seen_a = marker_a(vector_a)
        seen_b = marker_b(vector_b)
        if seen_a and seen_b:
            if vector_a != vector_b:
                raise ValueError("markers of different vectors met: half-bank skew out of range")
            return vector_a, None
        if seen_a and marker_b(vector_b + 1):
            if vector_a != vector_b + 1:
                raise ValueError("markers of different vectors met: half-bank skew out of range")
            return vector_a, "a"
        if seen_b and marker_a(vector_a + 1):
            if vector_b != vector_a + 1:
                raise ValueError("markers of different vectors met: half-bank skew out of range")
            return vector_b, "b"
        cycle += 1
    raise ValueError("no marker pair")


def first_valid(alignment_vector):
    return alignment_vector + 1


def swap_vector(marker, first_valid_vector, first_after_full):
    """First valid vector carrying a marker among those aligned after the pending bank is full."""
    index = max(first_valid_vector, first_after_full)
    while not marker(index):
        index += 1
    return index


def pack_vector(samples):
    word = 0
    for lane, value in enumerate(samples):
        word |= (value & 0xFFF) << (SAMPLE_BITS * lane)
    return word


def unpack_vector(word):
    return [to_signed(word >> (SAMPLE_BITS * lane), SAMPLE_BITS) for lane in range(LANES)]


def half_bank_words(samples):
    """The 48-bit adc_a_data and adc_b_data words of one vector."""
    word = pack_vector(samples)
    return word & (2**48 - 1), word >> 48


def capture_readback(valid_raw_vectors):
    """The 1,536 CAP_DATA words after an armed run, read from CAP_ADDR 0."""
    vectors = valid_raw_vectors[:CAPTURE_VECTORS]
    words = []
    for vector in vectors:
        packed = pack_vector(vector)
        words.extend((packed >> (32 * word)) & 0xFFFFFFFF for word in range(CAPTURE_WORDS))
    return words


def self_test():
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append(f"{name}: got {got}, expected {wanted}")

    # trim at full scale
    expect("2047, offset -3, gain 2048", trim(2047, -3, 2048), 2047)
    expect("2047, offset -3, gain 4095", trim(2047, -3, 4095), 2047)
    expect("2047, offset -3, gain 0", trim(2047, -3, 0), 0)
    expect("-2048, offset 3, gain 2048", trim(-2048, 3, 2048), -2048)
    expect("-2048, offset 3, gain 1024", trim(-2048, 3, 1024), -1025)
    expect("-2048, offset -2048, gain 4095", trim(-2048, -2048, 4095), 0)
    expect("-2048, offset 2047, gain 1", trim(-2048, 2047, 1), -2)
    expect("2047, offset -2048, gain 1", trim(2047, -2048, 1), 2)
    expect("2047, offset 2047, gain 4095", trim(2047, 2047, 4095), 0)
    expect("0, offset -3, gain 4095", trim(0, -3, 4095), 6)

    # rounding is half up, also for negative values
    expect("1 at half gain", trim(1, 0, 1024), 1)
    expect("-1 at half gain", trim(-1, 0, 1024), 0)
    expect("3 at half gain", trim(3, 0, 1024), 2)
    expect("-3 at half gain", trim(-3, 0, 1024), -1)
    expect("-5 at half gain", trim(-5, 0, 1024), -2)

    # taps, TAPS 4, Q0.15: lane 1 reaches lane 7 of the previous vector through d = -2
    half = 1 << 14
    coefficients = [[0] * 4 for _ in range(LANES)]
    coefficients[1][2] = half
    taps4 = CoefficientSet(4, coefficients=coefficients)
    previous = [0] * 7 + [101]
    current = [0, 10, 0, 0, 0, 0, 0, 0]
    expect("lane 1, half of 101", correct_vector(previous, current, [0] * 8, taps4)[1], 61)
    previous[7] = -101
    expect("lane 1, half of -101", correct_vector(previous, current, [0] * 8, taps4)[1], -40)
    previous[7] = 2047
    current[1] = 2047
    expect("lane 1 saturates", correct_vector(previous, current, [0] * 8, taps4)[1], 2047)

    # lanes 6 and 7 reach lanes 0 and 1 of the next vector at TAPS 4
    coefficients = [[0] * 4 for _ in range(LANES)]
    coefficients[7] = [0, half, 0, -half]
    coefficients[6][3] = half
    forward = CoefficientSet(4, coefficients=coefficients)
    result = correct_vector([0] * 8, [7] * 8, [40, 20, 0, 0, 0, 0, 0, 0], forward)
    expect("lane 7 forward taps", result[7], 7 + 20 - 10)
    expect("lane 6 forward tap", result[6], 7 + 20)
    expect("lane 0 passes", result[0], 7)

    # TAPS 5, Q0.11: d = -3 on lane 2 reaches lane 7 of the previous vector
    coefficients = [[0] * 5 for _ in range(LANES)]
    coefficients[2][4] = -1024
    taps5 = CoefficientSet(5, coefficients=coefficients)
    expect("lane 2, TAPS 5", correct_vector([0] * 7 + [-3], [0] * 8, [0] * 8, taps5)[2], 2)

    # TAPS 3 uses d = -1, +1, -2 only
    coefficients = [[0] * 3 for _ in range(LANES)]
    coefficients[7][1] = half
    taps3 = CoefficientSet(3, coefficients=coefficients)
    expect("lane 7, TAPS 3", correct_vector([0] * 8, [0] * 8, [64] + [0] * 7, taps3)[7], 32)

    # set words round trip
    for taps in (3, 4, 5):
        width = tap_bits(taps)
        coefficients = [[0] * taps] + [[(-1) ** (lane + index) * (lane * 100 + index) for index in range(taps)] for lane in range(1, LANES)]
        coefficients[3][0] = -(1 << (width - 1))
        original = CoefficientSet(taps, [-2048, -3, 0, 3, 2047, 1, -1, 5], [0, 1, 2048, 4095, 7, 1024, 3000, 2049], coefficients)
        expect(f"words round trip, TAPS {taps}", CoefficientSet.from_words(original.words(), taps), original)
    words = CoefficientSet(4, offsets=[-1] + [0] * 7, gains=[4095] + [0] * 7).words()
    expect("trim block, lane 0", words[0] & 0xFFFFFF, 0xFFFFFF)
    expect("trim block, lane 1", (words[0] >> 24) & 0xFFFFFF, 0)

    # swap at V = 3 with transitional outputs V-1 and V
    raw = [[100] * LANES for _ in range(6)]
    old_coefficients = [[0] * 4 for _ in range(LANES)]
    old_coefficients[7][1] = half
    new_coefficients = [[0] * 4 for _ in range(LANES)]
    new_coefficients[1][2] = half
    stream = Stream(raw, 4)
    stream.use_set(0, CoefficientSet(4, coefficients=old_coefficients))
    stream.use_set(3, CoefficientSet(4, gains=[1024] * LANES, coefficients=new_coefficients))
    expect("output V-2 lane 7", stream.output(1)[7], 150)
    expect("output V-1 lane 7, old taps on new trim", stream.output(2)[7], 125)
    expect("output V lane 7", stream.output(3)[7], 50)
    expect("output V-1 lane 1", stream.output(2)[1], 100)
    expect("output V lane 1, new taps on old trim", stream.output(3)[1], 100)
    expect("output V+1 lane 1", stream.output(4)[1], 75)

    # over-range flags: vector 2 is full scale after trim and stays there, vector 4 is trimmed to
    # full scale and pulled off it by lane 7's forward tap, and vector 6 reaches full scale only
    # through lane 1's tap on lane 0
    coefficients = [[0] * 3 for _ in range(LANES)]
    coefficients[7][1] = -half
    coefficients[1][0] = half
    raw = [[0] * LANES for _ in range(9)]
    raw[2][3] = -2048
    raw[4][7] = 2047
    raw[5][0] = 100
    raw[6][0] = 14
    raw[6][1] = 2040
    stream = Stream(raw, 3)
    stream.use_set(0, CoefficientSet(3, coefficients=coefficients))
    expect("full scale", [full_scale(value) for value in (-2048, -2047, 2046, 2047)], [True, False, False, True])
    expect("trim over range", [stream.trim_over_range(index) for index in range(1, 8)], [False, True, False, True, False, False, False])
    expect("out over range", [stream.out_over_range(index) for index in range(1, 8)], [False, True, False, False, False, True, False])
    expect("lane 7 pulled off full scale", stream.output(4)[7], 1997)
    expect("lane 1 pushed to full scale", stream.output(6)[1], 2047)

    # valid vectors 2 to 6 launched on out_data at edges 102 to 106, so vector 1 (before lock) and
    # vector 7 (drain) do not count
    flags = OverRangeFlags()
    for index in range(2, 7):
        flags.add_valid(stream, index, 100 + index)
    history = {number: flags.edge(number, clear=number == 104, reset=number == 115) for number in range(95, 117)}
    expect("flags before the first set", history[99], (False, False))
    expect("trim flag at edge F-2 of vector 2", history[100], (True, False))
    expect("trim flag of vector 4 at edge 102", history[103], (True, False))
    expect("clear at edge 104 beside the out set of vector 2", history[104], (False, True))
    expect("out set of vector 6 at edge 108", history[108], (False, True))
    expect("flags hold until rst_n", history[114], (False, True))
    expect("rst_n clears both", history[115], (False, False))

    # a clear at the set edge leaves the flag set, one edge later clears it
    flags = OverRangeFlags()
    flags.add_valid(stream, 6, 106)
    history = {number: flags.edge(number, clear=number in (108, 110)) for number in range(104, 110)}
    expect("clear at the set edge", history[108], (False, True))
    expect("status bits", flags.status_bits(), 0x80)
    expect("clear after the set edge", flags.edge(110, clear=True), (False, False))

    # marker pairing
    def markers(*indices):
        return lambda index: index in indices

    expect("same cycle", align(markers(10, 20), markers(10, 20), 5, 5), (10, None))
    expect("B one cycle late", align(markers(10, 20), markers(10, 20), 5, 4), (10, "a"))
    expect("A one cycle late", align(markers(10, 20), markers(10, 20), 4, 5), (10, "b"))
    expect("start between the markers of one frame", align(markers(10, 20), markers(10, 20), 11, 10), (20, "a"))
    expect("first valid", first_valid(align(markers(10, 20), markers(10, 20), 11, 10)[0]), 21)
    expect("swap vector", swap_vector(markers(10, 20, 30), 11, 12), 20)

    # capture readback order
    vector = [1, 2, 3, 4, -1, -2, -3, -2048]
    packed = pack_vector(vector)
    expect("pack", unpack_vector(packed), vector)
    expect("half-banks", half_bank_words(vector), (0x004003002001, 0x800FFDFFEFFF))
    words = capture_readback([vector, [0] * 8])
    expect("readback length", len(words), 6)
    expect("readback word 0", words[0], 0x03002001)
    expect("readback word 1", words[1], 0xEFFF0040)
    expect("readback word 2", words[2], 0x800FFDFF)
    expect("readback word 3", words[3], 0)

    for line in failures:
        print(f"FAIL {line}")
    print(f"{'FAIL' if failures else 'PASS'} model self-test, {len(failures)} failures")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Tomtit-TICAL reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model against hand-worked cases")
    options = parser.parse_args()
    if options.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
