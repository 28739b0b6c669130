"""Test signal: the hopped carriers of the transmitters as the ADC sees them.

Each transmitter sends a real tone at its entry's frequency word and hops
when the reference epoch (sample number plus the EPOCH_TRIM writes) reaches
T + offset, so offset 0 is exactly where an untrimmed tracker expects the hop.
Sums are kept at 15 fractional bits, and the attenuation is applied sample by
sample later because it follows the block's own gain steps.
"""

import math
from dataclasses import dataclass

import numpy as np

from .dsp import MASK32, MASK48, signed_difference

FRACTION_BITS = 15
COSINE_TABLE = np.array(
    [math.floor(32767 * math.cos(2 * math.pi * i / 4096) + 0.5) for i in range(4096)], dtype=np.int64)


@dataclass
class TxHop:
    time: int
    freq: int
    phase: int = 0
    amplitude: int = 0
    offset: int = 0


def hop_sample(target, pieces, earliest):
    """First sample n >= earliest whose reference epoch has reached target.

    pieces is [(first sample, epoch offset)], sorted by first sample.
    """
    for index, (start, offset) in enumerate(pieces):
        end = pieces[index + 1][0] if index + 1 < len(pieces) else None
        first = max(start, earliest)
        if end is not None and first >= end:
            continue
        distance = signed_difference(target, (first + offset) & MASK48)
        candidate = first if distance <= 0 else first + distance
        if end is None or candidate < end:
            return candidate
    raise AssertionError('unreachable')


def first_behind(target, pieces):
    """First sample whose reference epoch is still behind target.

    A hop time placed just below 2^48 by an EPOCH_TRIM write lies behind the
    untrimmed epoch at sample 0 by the signed compare, so the transmitter
    would hop at once. Its first hop waits until the epoch is behind it, and
    comes at once only if the epoch never is.
    """
    for start, offset in pieces:
        if signed_difference(target, (start + offset) & MASK48) > 0:
            return start
    return None


class Transmitter:
    def __init__(self, channels, noise=2, seed=1):
        self.channels = channels
        self.noise = noise
        self.seed = seed

    def hop_samples(self, channel, pieces):
        samples = []
        hops = self.channels[channel]
        earliest = first_behind((hops[0].time + hops[0].offset) & MASK48, pieces) or 0
        for hop in hops:
            n = hop_sample((hop.time + hop.offset) & MASK48, pieces, earliest)
            samples.append(n)
            earliest = n + 1
        return samples

    def render(self, length, pieces_per_channel):
        """Unattenuated samples 0 .. length-1, in units of 2^-15 LSB."""
        total = np.zeros(length, dtype=np.int64)
        for channel, hops in enumerate(self.channels):
            if not hops:
                continue
            starts = self.hop_samples(channel, pieces_per_channel[channel])
            for index, hop in enumerate(hops):
                first = min(starts[index], length)
                last = min(starts[index + 1], length) if index + 1 < len(hops) else length
                if last <= first or hop.amplitude == 0:
                    continue
                steps = np.arange(last - first, dtype=np.int64)
                phases = (hop.phase + hop.freq * steps) & MASK32
                total[first:last] += hop.amplitude * COSINE_TABLE[phases >> 20]
        if self.noise:
            rng = np.random.default_rng(self.seed)
            bound = self.noise << FRACTION_BITS
            total += rng.integers(-bound, bound + 1, size=length, dtype=np.int64)
        return total


def adc_sample(raw, attenuation):
    """Round the attenuated sum to 12 bits and clip it."""
    shift = FRACTION_BITS + attenuation
    value = (raw + (1 << (shift - 1))) >> shift
    return max(-2048, min(2047, value))
