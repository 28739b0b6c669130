"""Bit-exact arithmetic of a channel: NCO, mixer, decimator and detector blocks."""

import math

MASK32 = 0xFFFF_FFFF
MASK48 = (1 << 48) - 1

QUARTER_WAVE = [math.floor(32767 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5) for k in range(256)]


def _convolve(a, b):
    out = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            out[i + j] += x * y
    return out


CIC_TAPS = [1]
for _ in range(4):
    CIC_TAPS = _convolve(CIC_TAPS, [1] * 8)
HALFBAND_TAPS = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)


def signed_difference(a, b):
    """Signed 48-bit difference a - b."""
    d = (a - b) & MASK48
    return d - (1 << 48) if d >> 47 else d


def _wave(address):
    quadrant = address >> 8
    index = address & 0xFF
    value = QUARTER_WAVE[255 - index] if quadrant & 1 else QUARTER_WAVE[index]
    return -value if quadrant & 2 else value


def sine(phase):
    return _wave(phase >> 22)


def cosine(phase):
    return _wave(((phase >> 22) + 256) & 0x3FF)


def mix(sample, phase):
    """Mix one IF sample down with exp(-j phase)."""
    address = phase >> 22
    sin_value = _wave(address)
    cos_value = _wave((address + 256) & 0x3FF)
    i = (sample * cos_value + 256) >> 9
    q = (-(sample * sin_value) + 256) >> 9
    return i, q


def sat16(value):
    return max(-32768, min(32767, value))


def cic_output(mix_values, dwell_start, j):
    """CIC output c(j) with the input masked to samples at or after dwell_start."""
    last = 8 * j + 7
    first = max(last - 28, dwell_start, 0)
    total = 0
    for n in range(first, last + 1):
        total += CIC_TAPS[last - n] * mix_values[n]
    return (total + 2048) >> 12


def decimator_output(mix_i, mix_q, dwell_start, k, cache):
    """Output sample k (ending at sample 16k + 15) of the current dwell.

    cache holds the CIC outputs of this dwell, keyed by j, and must be
    emptied at every hop.
    """
    acc_i = 0
    acc_q = 0
    for i, tap in enumerate(HALFBAND_TAPS):
        if tap == 0:
            continue
        j = 2 * k + 1 - i
        if 8 * j + 7 < dwell_start or j < 0:
            continue
        if j not in cache:
            cache[j] = (cic_output(mix_i, dwell_start, j), cic_output(mix_q, dwell_start, j))
        c_i, c_q = cache[j]
        acc_i += tap * c_i
        acc_q += tap * c_q
    return sat16((acc_i + 1024) >> 11), sat16((acc_q + 1024) >> 11)


def block_power(sum_i, sum_q, attenuation):
    """Normalized power of one 4-sample block."""
    b_i = sum_i >> 4
    b_q = sum_q >> 4
    power = b_i * b_i + b_q * b_q
    return min(power << (2 * attenuation), MASK32)


def edge_estimate(pre, post, min_power):
    """Offset estimate from the 16 blocks before and after an edge.

    pre[0] is the block nearest the edge, post[0] the first block after it.
    Returns (delta, reference after the edge), or None when there is no
    estimate.
    """
    reference_pre = max(pre[8:16])
    reference_post = max(post[8:16])
    if reference_pre < min_power or reference_post < min_power:
        return None
    early = 0
    while early < 8 and 4 * pre[early] < reference_pre:
        early += 1
    late = 0
    while late < 8 and 4 * post[late] < reference_post:
        late += 1
    return 4 * (late - early), reference_post


def gain_request(reference_post, gain_high):
    for attenuation in range(8):
        if reference_post <= gain_high << (2 * attenuation):
            return attenuation
    return 7
