"""Bit-exact reference model of the recombination filter."""

BANDS = 4
TAPS = 8
SETS = 16
SAMPLE_BITS = 10
COEF_BITS = 12
DELAY_MAX = 511
OUTPUT_MIN = -32768
OUTPUT_MAX = 32767


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round4(total):
    # Sums carry 11 fraction bits: add half an output LSB, then drop 7 bits
    # with an arithmetic shift (Python's >> floors negative values).
    return (total + (1 << 6)) >> 7


def sat16(value):
    return max(OUTPUT_MIN, min(OUTPUT_MAX, value))


# Beat and word formats

def unpack_beat(beat):
    return tuple(signed(beat >> (16 * band), SAMPLE_BITS) for band in range(BANDS))


def pack_beat(samples, filler=0):
    """Four samples into a memory beat; filler goes into the ignored bits 15..10 of each band."""
    beat = 0
    for band, sample in enumerate(samples):
        field = (sample & 0x3FF) | ((filler >> (6 * band)) & 0x3F) << 10
        beat |= field << (16 * band)
    return beat


def pack_output(values):
    beat = 0
    for band, value in enumerate(values):
        beat |= (value & 0xFFFF) << (16 * band)
    return beat


def unpack_output(beat):
    return tuple(signed(beat >> (16 * band), 16) for band in range(BANDS))


def pack_taps(taps):
    word = 0
    for k, tap in enumerate(taps):
        word |= (tap & 0xFFF) << (12 * k)
    return word


def unpack_taps(word):
    return [signed(word >> (12 * k), COEF_BITS) for k in range(TAPS)]


def word_address(set_number, out_band, in_band):
    return (set_number << 4) | (out_band << 2) | in_band


class CoefficientSet:
    """Taps h[o][i][k] of one set, as 12-bit integers (11 fraction bits)."""

    def __init__(self, taps):
        self.taps = [[list(taps[o][i]) for i in range(BANDS)] for o in range(BANDS)]
        for row in self.taps:
            for filt in row:
                assert len(filt) == TAPS
                for tap in filt:
                    assert -2048 <= tap <= 2047

    @classmethod
    def zero(cls):
        return cls([[[0] * TAPS for _ in range(BANDS)] for _ in range(BANDS)])

    def words(self):
        """The 16 store words of the set, in order of address {out band, in band}."""
        return [pack_taps(self.taps[o][i]) for o in range(BANDS) for i in range(BANDS)]


# Filter

def deskew(samples, delays):
    """x_b[n] = s_b[n - D_b], zero before the segment's first sample."""
    assert len(delays) == BANDS
    for delay in delays:
        assert 0 <= delay <= DELAY_MAX
    deskewed = []
    for n in range(len(samples)):
        row = []
        for band in range(BANDS):
            m = n - delays[band]
            row.append(samples[m][band] if m >= 0 else 0)
        deskewed.append(tuple(row))
    return deskewed


def exact_sum(coefs, deskewed, n, out_band):
    total = 0
    for i in range(BANDS):
        for k in range(TAPS):
            if n - k >= 0:
                total += coefs.taps[out_band][i][k] * deskewed[n - k][i]
    return total


def output_at(coefs, deskewed, n):
    return tuple(sat16(round4(exact_sum(coefs, deskewed, n, o))) for o in range(BANDS))


def run_segment(samples, delays, schedule):
    """Outputs of one segment.

    schedule is a list of (index, CoefficientSet) pairs in increasing index:
    the set applies from that output index on. Before the first entry the
    coefficients are zero, as after reset with no set selected.
    """
    for sample in samples:
        for value in sample:
            assert -512 <= value <= 511
    deskewed = deskew(samples, delays)
    outputs = []
    active = CoefficientSet.zero()
    pending = list(schedule)
    for n in range(len(samples)):
        while pending and pending[0][0] <= n:
            active = pending.pop(0)[1]
        outputs.append(output_at(active, deskewed, n))
    return outputs


def run_beats(beats, delays, schedule):
    """Same as run_segment, on memory beats in and output beats out."""
    samples = [unpack_beat(beat) for beat in beats]
    return [pack_output(values) for values in run_segment(samples, delays, schedule)]
