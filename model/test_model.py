#!/usr/bin/env python3
"""Self-checks of the reference model; run with python3 model/test_model.py."""

import math
from types import SimpleNamespace
import sys
from fractions import Fraction
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import dsp, regmap  # noqa: E402
from model.dsp import MASK32  # noqa: E402
from model.block import Block, ModelError  # noqa: E402
from model.detector import Detector, WAVE, crossing_fraction, normalize, product  # noqa: E402
from model.context import ContextParser, Entry, beats, packet_words  # noqa: E402
from model.run import Run  # noqa: E402
from model.transmitter import Transmitter, TxHop  # noqa: E402


def tone(amplitude, freq, count, phase=0.0):
    return [math.floor(amplitude * math.cos(2 * math.pi * (freq / 2**32 * n + phase)) + 0.5) for n in range(count)]


def mixed(samples, freq, start_phase=0):
    phase = start_phase
    out_i, out_q = [], []
    for x in samples:
        i, q = dsp.mix(x, phase)
        out_i.append(i)
        out_q.append(q)
        phase = (phase + freq) & dsp.MASK32
    return out_i, out_q


def reference_output(mix_values, dwell_start, k):
    """Decimator output straight from the filters' impulse responses, with numpy."""
    n_k = 16 * k + 15
    masked = np.zeros(n_k + 1, dtype=np.int64)
    masked[dwell_start:] = mix_values[dwell_start:n_k + 1]
    cic = np.convolve(masked, np.array(dsp.CIC_TAPS, dtype=np.int64))
    c = [(int(cic[8 * j + 7]) + 2048) >> 12 if j >= 0 else 0 for j in range(2 * k - 9, 2 * k + 2)]
    total = sum(tap * c[10 - i] for i, tap in enumerate(dsp.HALFBAND_TAPS))
    return dsp.sat16((total + 1024) >> 11)


# Arithmetic

def test_quarter_wave():
    assert dsp.QUARTER_WAVE[0] == 101 and dsp.QUARTER_WAVE[255] == 32767
    for phase in range(0, 1 << 32, 0x0123_4567):
        assert dsp.sine(phase) == -dsp.sine((phase + (1 << 31)) & dsp.MASK32)
        assert dsp.cosine(phase) == dsp.sine((phase + (1 << 30)) & dsp.MASK32)
        assert abs(dsp.sine(phase) - 32767 * math.sin(2 * math.pi * phase / 2**32)) < 210


def test_filter_taps():
    assert len(dsp.CIC_TAPS) == 29 and sum(dsp.CIC_TAPS) == 4096
    assert sum(dsp.HALFBAND_TAPS) == 512


def test_mixer_rounding():
    for x in range(-2048, 2048, 5):
        for address in range(0, 1024, 3):
            phase = address << 22
            i, q = dsp.mix(x, phase)
            assert i == math.floor(Fraction(x * dsp.cosine(phase), 512) + Fraction(1, 2))
            assert q == math.floor(Fraction(-x * dsp.sine(phase), 512) + Fraction(1, 2))


def test_full_scale_tone():
    freq = dsp.MASK32 // 7
    samples = tone(2047, freq, 1600)
    mix_i, mix_q = mixed(samples, freq)
    cache = {}
    for k in range(20, 90):
        i, q = dsp.decimator_output(mix_i, mix_q, 0, k, cache)
        assert abs(math.hypot(i, q) - 16384) < 160, (k, i, q)

    # A carrier 45 degrees ahead of the NCO lands at +45 degrees
    mix_i, mix_q = mixed(tone(2047, freq, 1600, phase=0.125), freq)
    i, q = dsp.decimator_output(mix_i, mix_q, 0, 60, {})
    assert abs(i - 11585) < 120 and abs(q - 11585) < 120, (i, q)


def test_decimator_against_convolution():
    rng = np.random.default_rng(5)
    values_i = [int(v) for v in rng.integers(-131069, 131070, 2000)]
    values_q = [int(v) for v in rng.integers(-131069, 131070, 2000)]
    for dwell_start in (0, 333, 334, 1000):
        cache = {}
        for k in range(dwell_start // 16, 120):
            got = dsp.decimator_output(values_i, values_q, dwell_start, k, cache)
            expected = (reference_output(values_i, dwell_start, k), reference_output(values_q, dwell_start, k))
            assert got == expected, (dwell_start, k)


def test_filter_rounding():
    impulse = [0] * 64
    impulse[8 * 3 + 7] = 2048
    assert dsp.cic_output(impulse, 0, 3) == 1
    impulse[8 * 3 + 7] = -2048
    assert dsp.cic_output(impulse, 0, 3) == 0
    assert dsp.sat16(40_000) == 32767 and dsp.sat16(-40_000) == -32768
    k = 10
    cache = {j: (0, 0) for j in range(2 * k - 9, 2 * k + 2)}
    cache[2 * k - 4] = (4, -4)
    assert dsp.decimator_output([], [], 0, k, cache) == (1, 0)


def test_block_power():
    assert dsp.block_power(16 * 3 + 15, 16 * 4, 0) == 25
    assert dsp.block_power(-16 * 3, -16 * 4 - 1, 1) == 9 * 4 + 25 * 4
    assert dsp.block_power(524_287, 524_287, 7) == dsp.MASK32


def test_signed_difference():
    top = 1 << 48
    assert dsp.signed_difference(5, top - 3) == 8
    assert dsp.signed_difference(top - 3, 5) == -8
    assert dsp.signed_difference(1 << 47, 0) == -(1 << 47)


def test_gain_request():
    assert dsp.gain_request(1000, 1000) == 0
    assert dsp.gain_request(1001, 1000) == 1
    assert dsp.gain_request(4000, 1000) == 1
    assert dsp.gain_request(4001, 1000) == 2
    assert dsp.gain_request(dsp.MASK32, 1) == 7


# Detector

def blocks(mix_i, mix_q, start, stop):
    out = []
    for n in range(start, stop - 3, 4):
        out.append(dsp.block_power(sum(mix_i[n:n + 4]), sum(mix_q[n:n + 4]), 0))
    return out


def detector_delta(delta, f_old=0x2000_0000, f_new=0x6000_0000):
    """Estimate of one edge of a clean tone with the new carrier at f_new."""
    previous, edge, following = 64, 512, 640
    samples = [0] * following
    for n in range(following):
        freq = f_old if n < edge + delta else f_new
        samples[n] = math.floor(800 * math.cos(2 * math.pi * freq / 2**32 * n) + 0.5)
    detector = Detector()
    marks = {previous >> 1: SimpleNamespace(sample=previous), edge >> 1: SimpleNamespace(sample=edge)}
    freq = phase = 0
    for p in range(following // 2):
        if p in marks:
            detector.mark(marks[p])
        phases = [0, 0]
        for lane in (0, 1):
            n = 2 * p + lane
            if n == previous:
                freq, phase = f_old, 0
            elif n == edge:
                freq, phase = f_new, 0x4000_0000
            phases[lane] = phase
            phase = (phase + freq) & dsp.MASK32
        detector.pair(p, samples[2 * p:2 * p + 2], phases, freq, (0, 0))
    assert detector.reference_of(marks[edge >> 1]) == 8
    return detector.estimate(edge)


def test_detector_step():
    # The new carrier 17.5 MHz from the old one starts with a leak of up to 2.6 samples
    for delta in (-32, -20, -12, -4, 0, 4, 12, 20, 32):
        assert abs(detector_delta(delta) - delta) <= 2, delta
        assert abs(detector_delta(delta, 0x3000_0000, 0x2000_0000) - delta) <= 4, delta
    assert detector_delta(48) == 32
    assert detector_delta(-48) == -32


def test_detector_quiet():
    """Noise alone gives a power near 0: the roundings leave no offset in y."""
    rng = np.random.default_rng(5)
    detector = Detector()
    word = 0x2000_0000
    phase = 0
    for p in range(600):
        samples = rng.integers(-2, 3, size=2).tolist()
        detector.pair(p, samples, (phase, (phase + word) & MASK32), word, (0, 0))
        phase = (phase + 2 * word) & MASK32
    powers = list(detector.powers.values())
    assert len(powers) > 60 and np.mean(powers) < 64, np.mean(powers)


def test_detector_parts():
    assert WAVE[0] == 6 and WAVE[15] == 127 and WAVE[32] == -6
    assert product(100, 0) == (25 * WAVE[16], -25 * WAVE[0])
    assert product(-3, 0) == (-WAVE[16], WAVE[0])
    assert product(2047, 0) == (511 * WAVE[16], -511 * WAVE[0])
    assert normalize(1 << 15, 7) == (1 << 11) - 1
    assert normalize(-(1 << 15), 7) == -(1 << 11)
    assert normalize(1 << 15, 1) == (1 << 11) - 1
    assert normalize(1000, 6) == 2000
    assert normalize(48, 0) == 2
    assert normalize(-48, 0) == -1
    assert normalize(-49, 0) == -2
    assert normalize(1 << 16, -7) == 16
    assert crossing_fraction(1000, 0, 4000) == 0
    assert crossing_fraction(1000, 999, 3999) == 1
    assert crossing_fraction(2000, 0, 4000) == 2


def test_release_detector():
    """The detector of release 1.0 (4-sample blocks), kept for the sweep's comparison."""
    high = [4000] * 16
    assert dsp.edge_estimate([1000] + high[1:], high, 1) == (0, 4000)
    assert dsp.edge_estimate([999] + high[1:], high, 1) == (-4, 4000)
    assert dsp.edge_estimate(high, [999, 999, 1000] + high[3:], 1) == (8, 4000)


# Context parser

def parse(words, free=64, stream_ids=(0x100, 0x101)):
    parser = ContextParser()
    result = None
    for data, last in beats(words):
        result = parser.take(data, last, list(stream_ids), [free, free])
    return result


def test_context_packets():
    entries = [Entry(0x1234_5678, 4096, 0xABCD_0000_1234, 0x5555), Entry(7, 9, 11, 13)]
    result = parse(packet_words(0x101, entries))
    assert result[0] == 'accept' and result[1] == 1 and result[2] == entries
    assert parse(packet_words(0x100, entries, packet_type=0b0100)) == ('drop', 'type')
    assert parse(packet_words(0x100, entries, reserved=1)) == ('drop', 'reserved')
    assert parse(packet_words(0x100, entries, count_reserved=1)) == ('drop', 'reserved')
    assert parse(packet_words(0x100, entries, size=15)) == ('drop', 'size')
    assert parse(packet_words(0x999, entries)) == ('drop', 'stream')
    assert parse(packet_words(0x100, [], number=0)) == ('drop', 'count')
    assert parse(packet_words(0x100, entries), free=1) == ('drop', 'full')
    assert parse(packet_words(0x100, entries)[:7]) == ('drop', 'short')
    assert parse(packet_words(0x100, entries) + [0, 0]) == ('drop', 'long')
    assert parse(packet_words(0x100, entries)[:2]) == ('drop', 'short')


# Whole model

def small_run(times, write_edge=None, ready_low=None, packet_edge=100, offsets=None):
    run = Run('small', 3_000)
    offsets = offsets or [0] * len(times)
    hops = [TxHop(t, 0x2000_0000 if i % 2 == 0 else 0x6000_0000, 0, 800, offsets[i]) for i, t in enumerate(times)]
    dwells = [b - a for a, b in zip(times, times[1:])] + [10_000]
    entries = [Entry(h.freq, dwell, h.time, 0x4000) for h, dwell in zip(hops, dwells)]
    run.write(20, regmap.CONTROL, 1)
    run.send(packet_edge, packet_words(0x100, entries))
    if write_edge is not None:
        run.write(write_edge, regmap.channel_register(0, regmap.EPOCH_TRIM), 2)
    if ready_low is not None:
        run.pkt_ready(ready_low[0], 0)
        run.pkt_ready(ready_low[1], 1)
    run.transmitters.append(Transmitter([hops], noise=0))
    return run


def test_hop_lanes_and_masks():
    block = Block(small_run([1001, 1600, 2200]))
    records = block.simulate()
    hops = block.all_hops
    assert [(h.pair, h.lane) for h in hops] == [(500, 1), (800, 0), (1100, 0)]
    channel = block.segment_states[0][0]
    for hop in hops:
        k = (hop.sample + 15) // 16 if hop.sample % 16 != 15 else hop.sample // 16
        k = max(k, 0)
        while 16 * k + 15 < hop.sample:
            k += 1
        assert dsp.decimator_output(channel.mix_i, channel.mix_q, hop.sample, k, {})[0] == \
            reference_output(channel.mix_i, hop.sample, k)
    strobes = [r for r in records if r >> 120 == 0x10]
    assert [((r >> 88) & dsp.MASK32, r & dsp.MASK32) for r in strobes] == [(512, 510), (812, 810), (1112, 1110)]
    words = [r for r in records if r >> 120 == 0x20]
    sizes = [r & 0xFFFF for r in words if (r & dsp.MASK32) >> 28 == 1]
    assert sizes == [4 + 38, 4 + 37] and len(words) == sizes[0] + sizes[1]


def test_late_hop_fires_at_eligibility():
    block = Block(small_run([100, 1600], packet_edge=300))
    block.simulate()
    first = block.all_hops[0]
    assert first.late and first.lane == 0
    accepted = 300 + len(beats(packet_words(0x100, [Entry(0, 0, 0)] * 2))) - 1
    assert first.pair == accepted - 10 + 16


def test_trim_lands_on_pair_48():
    block = Block(small_run([1000, 1600, 2200], offsets=[0, -12, -12]))
    block.simulate()
    hop = block.all_hops[1]
    delta, trim, _ = hop.estimate
    assert abs(delta + 12) <= 2 and trim == -delta
    epochs = block.segment_states[0][0].epochs
    assert epochs[hop.pair + 48] - epochs[hop.pair + 47] == 2 + trim
    assert epochs[hop.pair + 47] - epochs[hop.pair + 46] == 2
    assert abs(block.all_hops[2].estimate[0] + 12 - trim) <= 2


def test_margin_checks_refuse_races():
    try:
        Block(small_run([1001, 1600], write_edge=440)).simulate()
    except ModelError as error:
        assert 'hop' in str(error)
    else:
        raise AssertionError('a trim 70 edges before a hop was accepted')
    Block(small_run([1001, 1600], write_edge=600)).simulate()


def register_reads(channels, stepping, accesses):
    """Values of the reads among accesses [(address, value or None)], played 60 edges apart."""
    run = Run('registers', 200 + 60 * len(accesses), channels=channels, stepping=stepping)
    for index, (address, value) in enumerate(accesses):
        if value is None:
            run.read(40 + 60 * index, address)
        else:
            run.write(40 + 60 * index, address, value)
    block = Block(run)
    block.simulate()
    return [value & mask for _, _, value, mask, _ in block.reads]


def test_fe_latency_steppings():
    written = [16, 59, 60, 0xA5, 0xFF, 0x1FF3B, 27, 28, 11, 12, 0]
    for channels, limit in regmap.LATENCY_LIMITS.items():
        for stepping in regmap.STEPPINGS:
            accesses = [(regmap.FE_LATENCY, None)]
            for value in written:
                accesses += [(regmap.FE_LATENCY, value), (regmap.FE_LATENCY, None)]
            expected = [16] + [min(value & 0xFF, limit) if stepping == 'A1' else value & 0xFF for value in written]
            assert register_reads(channels, stepping, accesses) == expected, (channels, stepping)
    assert register_reads(1, 'A1', [(regmap.FE_LATENCY, 60), (regmap.FE_LATENCY, None)]) == [59]
    assert register_reads(2, 'A1', [(regmap.FE_LATENCY, 42), (regmap.FE_LATENCY, None)]) == [27]


def test_revision_read_only():
    for stepping, code in regmap.REVISION_CODES.items():
        accesses = [(regmap.REVISION, None), (regmap.REVISION, 0xFFFF_FF5A), (regmap.REVISION, None)]
        assert register_reads(1, stepping, accesses) == [code, code]
    assert Run('derivative', 100, channels=2).stepping == 'A1'


def test_gain_change_at_stored_latency():
    """A gain change lands at 2p + FE_LATENCY as stored, for the front end and the detectors alike, unless the
    run gives the front end a latency of its own."""
    def change(stepping, front_end_latency=None):
        run = Run('gain', 400, stepping=stepping)
        run.write(40, regmap.FE_LATENCY, 200)
        run.front_end_latency = front_end_latency
        block = Block(run)
        block.simulate()
        block.channels[0].active = True
        block.channels[0].request = 3
        block.update_gain(300, 150)
        return block.gain_starts[-1], block.front_starts[-1], block.attenuation(358), block.front_attenuation(359)

    assert change('A0') == (500, 500, 0, 0)
    assert change('A1') == (359, 359, 0, 3)
    assert change('A0', front_end_latency=59) == (500, 359, 0, 3)


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith('test_') and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f'FAIL {name}')
            traceback.print_exc()
    print(f'{len(tests) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
