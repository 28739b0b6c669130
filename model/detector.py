"""Bit-exact edge detector of one channel.

The detector mixes the IF with its own coarse NCO, which keeps the old
frequency word for 32 pairs after each hop and otherwise follows the channel's
NCO. A 31-tap triangular filter (two 16-sample boxcars) runs across the edge
on that copy, so the old carrier's power falls where the transmitter left it.
The estimate is where the filtered power falls below a quarter of the
reference taken over the dwell before the edge.
"""

import math

from .dsp import MASK32

OWN_PAIRS = 32
SETTLE_SAMPLES = 32
REFERENCE_BLOCKS = 8
SEARCH_FIRST = -5
SEARCH_LAST = 12
RANGE = 32
# Centre of the filter and the rounding of the interpolation, in samples
CENTRE = 11

WAVE = [math.floor(127 * math.sin(2 * math.pi * (k + 0.5) / 64) + 0.5) for k in range(64)]

# The mixer takes each sample rounded to 10 bits, and each normalized product
# is rounded to 12 bits, 5 under its 17-bit product.
SAMPLE_SHIFT = 2
LIMIT10 = (1 << 9) - 1
VALUE_SHIFT = 5
LIMIT12 = (1 << 11) - 1
OUTPUT_SHIFT = 4


def product(sample, phase):
    """Sample rounded to 10 bits times exp(-j phase) with the 6-bit table, 17 bits."""
    address = phase >> 10
    upper = min(LIMIT10, (sample + (1 << (SAMPLE_SHIFT - 1))) >> SAMPLE_SHIFT)
    return upper * WAVE[(address + 16) & 63], -upper * WAVE[address]


def normalize(value, shift):
    """Product at the reference attenuation, 12 bits: value 2^(shift - 5), rounded and saturated."""
    amount = shift - VALUE_SHIFT
    if amount >= 0:
        scaled = value << amount
    else:
        scaled = ((value >> (-amount - 1)) + 1) >> 1
    return max(-LIMIT12 - 1, min(LIMIT12, scaled))


def crossing_fraction(above, below, reference):
    """Quarter steps from the block above the threshold to the crossing."""
    over = 4 * above - reference
    fall = 4 * above - 4 * below
    if fall <= 0:
        return 0
    return sum(1 for m in (1, 3, 5, 7) if 8 * over >= m * fall)


class Detector:
    def __init__(self):
        self.own_until = None
        self.word = 0
        self.phase0 = 0
        self.reference_shift = 0
        self.history = [(0, 0)] * 3
        self.block_sum = [0, 0]
        self.block_values = [(0, 0)] * 3
        self.stage_values = [(0, 0)] * 3
        self.reference_start = None
        self.reference = 0
        self.reference_blocks = 0
        self.frozen = False
        self.references = {}
        self.powers = {}
        self.lows = {}
        self.fractions = {}

    def mark(self, hop):
        """Hop at this pair: keep the old word and freeze the reference."""
        self.own_until = (hop.sample >> 1) + OWN_PAIRS - 1
        self.frozen = True
        zero = min(self.reference << (2 * self.reference_shift), MASK32)
        self.references[hop.sample] = (zero, self.reference_blocks)
        self.reference_blocks = 0

    def reference_of(self, hop):
        return self.references[hop.sample][1]

    def reference_value(self, hop):
        """The reference at zero attenuation, as MIN_POWER and GAIN_HIGH take it."""
        return self.references[hop.sample][0]

    def pair(self, p, samples, main_phases, main_word, attenuations):
        """One sample pair. main_phases are the channel NCO's lane phases after any hop load."""
        own = self.own_until is not None and p <= self.own_until
        if own:
            self.phase0 = (self.phase0 + 2 * self.word) & 0xFFFF
            phases = (self.phase0, (self.phase0 + self.word) & 0xFFFF)
        else:
            if self.own_until is not None and p == self.own_until + 1:
                self.reference_shift = attenuations[0]
                self.reference_start = (2 * p + SETTLE_SAMPLES + 3) >> 2
                self.reference = 0
                self.reference_blocks = 0
                self.frozen = False
            phases = (main_phases[0] >> 16, main_phases[1] >> 16)
            self.phase0 = phases[0]
            self.word = main_word >> 16
        for lane in (0, 1):
            n = 2 * p + lane
            raw = product(samples[lane], phases[lane])
            shift = attenuations[lane] - self.reference_shift
            value = (normalize(raw[0], shift), normalize(raw[1], shift))
            moving = [value[part] + sum(old[part] for old in self.history) for part in (0, 1)]
            self.history = [value] + self.history[:2]
            self.block_sum = [self.block_sum[part] + moving[part] for part in (0, 1)]
            if n & 3 == 3:
                self.block(n >> 2, tuple(self.block_sum))
                self.block_sum = [0, 0]

    def block(self, k, value):
        stage = tuple(value[part] + sum(old[part] for old in self.block_values) for part in (0, 1))
        self.block_values = [value] + self.block_values[:2]
        output = tuple(stage[part] + sum(old[part] for old in self.stage_values) for part in (0, 1))
        self.stage_values = [stage] + self.stage_values[:2]
        # -256 * 2048 <= output <= 256 * 2047, so the scaled value fits 16 bits
        scaled = [(output[part] + (1 << (OUTPUT_SHIFT - 1))) >> OUTPUT_SHIFT for part in (0, 1)]
        power = scaled[0] * scaled[0] + scaled[1] * scaled[1]
        if not self.frozen and self.reference_start is not None and k >= self.reference_start:
            self.reference = max(self.reference, power)
            self.reference_blocks = min(self.reference_blocks + 1, REFERENCE_BLOCKS)
        previous = self.powers.get(k - 1, 0)
        self.powers[k] = power
        self.lows[k] = 4 * power < self.reference
        self.fractions[k] = crossing_fraction(previous, power, self.reference)
        for old in [key for key in self.powers if key < k - 64]:
            del self.powers[old], self.lows[old], self.fractions[old]

    def estimate(self, hop_sample):
        """Offset estimate of the edge at hop_sample, once its search blocks are in."""
        hop_block = hop_sample >> 2
        first = hop_block + SEARCH_FIRST
        for k in range(first, hop_block + SEARCH_LAST + 1):
            if self.lows[k] and self.lows[k + 1]:
                if k == first and self.lows[k - 1]:
                    return -RANGE
                delta = 4 * (k - 1 - hop_block) + self.fractions[k] - (hop_sample & 3) - CENTRE
                return max(-RANGE, min(RANGE, delta))
        return RANGE
