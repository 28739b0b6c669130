"""Offset estimates over random frequency plans.

Each trial is one edge of one channel: a dwell on the old carrier, our hop at
a random sample, the transmitter's hop a random number of samples from it, and
the other carrier on frequencies of its own, hopping at a random sample near
the edge. The plan follows the specification's frequency plan for the
detector. With --method 1.0 the estimate of release 1.0 (4-sample blocks of
the channel's mixer output) is used instead.
"""

import argparse
import math
import sys
from dataclasses import dataclass

import numpy as np

from . import dsp
from .detector import Detector, RANGE
from .dsp import MASK32
from .transmitter import FRACTION_BITS, COSINE_TABLE

RATE = 280.0
DWELL = 320
TAIL = 128
MIN_POWER = 0x0001_0000


@dataclass
class Mark:
    sample: int


def word(mhz):
    return int(round(mhz / RATE * (1 << 32))) & MASK32


def tone(amplitude, freq, phase, first, last, length):
    out = np.zeros(length, dtype=np.int64)
    steps = np.arange(last - first, dtype=np.int64)
    phases = (phase + freq * steps) & MASK32
    out[first:last] = amplitude * COSINE_TABLE[phases >> 20]
    return out


def draw_plan(rng):
    """Old and new carrier of this channel and two frequencies of the other one, in MHz."""
    while True:
        old, new = rng.uniform(10, 130, 2)
        if abs(new - old) < 17.5:
            continue
        clear = [f for f in rng.uniform(10, 130, 64) if abs(f - old) >= 35 and abs(f - new) >= 35]
        pairs = [(a, b) for a in clear[:8] for b in clear[8:] if abs(a - b) >= 17.5]
        if pairs:
            return old, new, pairs[0][0], pairs[0][1]


def trial(rng, method, noise_db):
    old, new, other_old, other_new = draw_plan(rng)
    ratio = 10 ** (rng.uniform(0, 10) / 20)
    amplitude = int(rng.uniform(250, 450))
    previous = 64 + int(rng.integers(0, 4))
    edge = previous + DWELL + int(rng.integers(0, 4))
    delta = int(rng.integers(-RANGE, RANGE + 1))
    other_hop = edge + int(rng.integers(-128, 129))
    length = edge + TAIL
    raw = np.zeros(length, dtype=np.int64)
    tx_old, tx_new = word(old), word(new)
    raw += tone(amplitude, tx_old, int(rng.integers(0, 1 << 32)), 0, edge + delta, length)
    raw += tone(amplitude, tx_new, int(rng.integers(0, 1 << 32)), edge + delta, length, length)
    level = int(amplitude * ratio)
    raw += tone(level, word(other_old), int(rng.integers(0, 1 << 32)), 0, other_hop, length)
    raw += tone(level, word(other_new), int(rng.integers(0, 1 << 32)), other_hop, length, length)
    if noise_db is None:
        bound = 2 << FRACTION_BITS
        raw += rng.integers(-bound, bound + 1, size=length, dtype=np.int64)
    else:
        sigma = math.sqrt(amplitude * amplitude / 2 / 10 ** (noise_db / 10) * (RATE / 2 / 17.5))
        raw += np.round(rng.normal(0, sigma * (1 << FRACTION_BITS), length)).astype(np.int64)
    shift = FRACTION_BITS
    samples = np.clip((raw + (1 << (shift - 1))) >> shift, -2048, 2047).tolist()

    loads = {previous: (tx_old, int(rng.integers(0, 1 << 16)) << 16),
             edge: (tx_new, int(rng.integers(0, 1 << 16)) << 16)}
    if method == '1.0':
        return delta, release_estimate(samples, loads, previous, edge)
    detector = Detector()
    freq = phase = 0
    marks = {previous >> 1: Mark(previous), edge >> 1: Mark(edge)}
    for p in range(length // 2):
        if p in marks:
            detector.mark(marks[p])
        phases = [0, 0]
        for lane in (0, 1):
            n = 2 * p + lane
            if n in loads:
                freq, phase = loads[n]
            phases[lane] = phase
            phase = (phase + freq) & MASK32
        detector.pair(p, samples[2 * p:2 * p + 2], phases, freq, (0, 0))
    if detector.reference_of(marks[edge >> 1]) < 8 or detector.reference_value(marks[edge >> 1]) < MIN_POWER:
        return delta, None
    return delta, detector.estimate(edge)


def release_estimate(samples, loads, previous, edge):
    """Release 1.0: 4-sample blocks of the mixer output aligned to each hop."""
    powers = {previous: [], edge: []}
    freq = phase = 0
    block = None
    start = None
    for n, sample in enumerate(samples):
        if n in loads:
            freq, phase = loads[n]
            start = n
            block = [0, 0, 0]
        i, q = dsp.mix(sample, phase)
        phase = (phase + freq) & MASK32
        if block is not None:
            block[0] += i
            block[1] += q
            block[2] += 1
            if block[2] == 4:
                powers[start].append(dsp.block_power(block[0], block[1], 0))
                block = [0, 0, 0]
    pre = powers[previous][::-1][:16]
    post = powers[edge][:16]
    result = dsp.edge_estimate(pre, post, MIN_POWER)
    return None if result is None else result[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--edges', type=int, default=2000)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--method', choices=('1.2', '1.0'), default='1.2')
    parser.add_argument('--cnr', type=float, default=None,
                        help='carrier-to-noise ratio in dB in a 17.5 MHz band; default is the cases\' noise')
    parser.add_argument('--limit', type=int, default=None, help='fail when an error exceeds this many samples')
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    signed = []
    misses = 0
    for _ in range(args.edges):
        delta, estimate = trial(rng, args.method, args.cnr)
        if estimate is None:
            misses += 1
        else:
            signed.append(estimate - delta)
    signed = np.array(signed)
    errors = np.abs(signed)
    noise = 'noise of the cases' if args.cnr is None else f'CNR {args.cnr:g} dB in 17.5 MHz'
    print(f'method {args.method}, {noise}, seed {args.seed}: {args.edges} edges, {misses} without an estimate')
    if len(errors):
        print(f'error in samples: max {errors.max()}, 99th percentile {np.percentile(errors, 99):g}, '
              f'mean {errors.mean():.2f}, over 8: {int((errors > 8).sum())}, mean signed {signed.mean():+.2f}')
        for bound in (2, 4, 8, 16):
            print(f'  within {bound:2d}: {100 * np.mean(errors <= bound):6.2f}%')
    if args.limit is not None and (misses or not len(errors) or errors.max() > args.limit):
        print(f'FAIL: an edge without an estimate or an error over {args.limit} samples')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
