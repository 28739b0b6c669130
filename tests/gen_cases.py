#!/usr/bin/env python3
"""Writes every test case of the top-level testbench into tests/cases/."""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import regmap  # noqa: E402
from model.block import Block, ModelError  # noqa: E402
from model.context import Entry, beats, packet_words  # noqa: E402
from model.run import ACCESS_SPACING, Run, write_files  # noqa: E402
from model.transmitter import Transmitter, TxHop  # noqa: E402

MASK32 = 0xFFFF_FFFF
MASK48 = (1 << 48) - 1

# Two frequency bands a quarter of the sample rate apart. The channel swaps
# bands at every hop, so in the detector's 4-sample blocks the previous dwell's
# tone and the image of the current one fall near a null.
LOW_BAND = (0.115, 0.135)
HIGH_BAND = (0.365, 0.385)

CONTEXT_STREAM = 0x100


def word(cycles_per_sample):
    return round(cycles_per_sample * (1 << 32)) & MASK32


def register(offset, channel=0):
    return regmap.channel_register(channel, offset)


class Plan:
    """Hop list of the channel, with its transmitter's matching hops."""

    def __init__(self, rng, amplitude=700, band=0):
        self.rng = rng
        self.amplitude = amplitude
        self.band = band
        self.entries = []
        self.tx = []

    def hop(self, time, dwell, offset=0, amplitude=None, freq=None, transmit=True, publish=True):
        bounds = LOW_BAND if self.band == 0 else HIGH_BAND
        self.band ^= 1
        if freq is None:
            freq = word(self.rng.uniform(*bounds))
        phase = int(self.rng.integers(0, 1 << 16))
        entry = Entry(freq, dwell, time & MASK48, phase)
        if publish:
            self.entries.append(entry)
        if transmit:
            level = self.amplitude if amplitude is None else amplitude
            self.tx.append(TxHop(time & MASK48, freq, int(self.rng.integers(0, 1 << 32)), level, offset))
        return entry

    def run_of(self, start, dwells, offsets=None, amplitudes=None):
        time = start
        entries = []
        for index, dwell in enumerate(dwells):
            offset = offsets[index] if offsets else 0
            amplitude = amplitudes[index] if amplitudes else None
            entries.append(self.hop(time, dwell, offset, amplitude))
            time += dwell
        return entries


def publish(run, edge, entries, count=0, stream=CONTEXT_STREAM):
    return run.send(edge, packet_words(stream, entries, count))


def reads(run, edge, addresses, spacing=60):
    for address in addresses:
        run.read(edge, address)
        edge += spacing
    return edge


def hop_edge(sample):
    """Edge that captures the pair of an untrimmed hop sample, before any core reset."""
    return 10 + sample // 2


COUNTERS = [register(offset) for offset in regmap.CHANNEL_COUNTERS]


def workload():
    """The channel hops every 4,096 samples, its list sent ahead in three packets."""
    rng = np.random.default_rng(101)
    run = Run('workload', 22_600)
    plan = Plan(rng, 700)
    offsets = [0, 4, 4, 0, -4, -4, 0, 4, 0, -4, 0]
    entries = plan.run_of(1208, [4096] * 11, offsets)
    run.write(20, regmap.CONTROL, 0x1)

    # Packets of three, four and four entries, an odd number of edges apart
    edge = 100
    for count, (first, last) in enumerate(((0, 3), (3, 7), (7, 11))):
        edge = publish(run, edge, entries[first:last], count) + 4_999
    edge = reads(run, 21_800, COUNTERS)
    reads(run, edge, [regmap.CTX_ACCEPT_COUNT, regmap.CTX_DROP_COUNT])
    run.transmitters.append(Transmitter([plan.tx], noise=2, seed=11))
    return run


def hop_lanes():
    """Short dwells of odd and even length, so hops land on both lanes."""
    rng = np.random.default_rng(202)
    run = Run('hop_lanes', 5_600)
    plan = Plan(rng, 700)
    dwells = [601, 600, 599, 602, 597, 604, 601, 598, 603, 600, 605, 596, 600, 600]
    run.write(20, regmap.CONTROL, 0x1)
    publish(run, 100, plan.run_of(1001, dwells))
    reads(run, 5_000, [register(regmap.HOP_COUNT), register(regmap.LATE_COUNT)])
    run.transmitters.append(Transmitter([plan.tx], noise=2, seed=12))
    return run


def epoch_edges():
    """Odd register trim, a detector trim that jumps a hop time and a late entry, across the 48-bit wrap."""
    rng = np.random.default_rng(303)
    run = Run('epoch_edges', 8_000)
    plan = Plan(rng, 800)

    # A trim of -5,000 before the first hop puts the counter just below 2^48,
    # so the hop times below straddle the wrap.
    base = (1 << 48) - 5000
    run.write(20, regmap.CONTROL, 0x1)
    run.write(140, register(regmap.EPOCH_TRIM), -5000)

    # An odd trim between the first hops, then a transmitter that runs 12
    # samples early ahead of a 100-sample dwell, so that the detector's trim of
    # +12 carries the counter past the next hop time. The hop times are even,
    # so after the odd trim the estimating hop is on lane 1, and its trim must
    # still land on pair 48 after it.
    first = plan.run_of(base + 1000, [1000, 1000, 1000])
    jump = plan.run_of(base + 4004, [4096, 100, 1000], [0, -12, -12])
    publish(run, 200, first + jump)
    run.write(1_200, register(regmap.EPOCH_TRIM), 3)
    reads(run, 1_300, [register(regmap.EPOCH_LO), register(regmap.EPOCH_HI), register(regmap.EPOCH_TRIM)])
    reads(run, 3_200, [register(regmap.EPOCH_LO), register(regmap.EPOCH_HI)])

    # The channel starves after its last dwell, then an entry arrives after its time.
    late = plan.hop(base + 9_500, 1000, 0)
    publish(run, 5_300, [late])
    edge = reads(run, 7_000, [register(regmap.HOP_COUNT), register(regmap.LATE_COUNT),
                              register(regmap.STARVED_COUNT), register(regmap.LAST_TRIM)])
    reads(run, edge, [register(regmap.EPOCH_LO), register(regmap.EPOCH_HI)])
    run.transmitters.append(Transmitter([plan.tx], noise=2, seed=13))
    return run


def channel_enable():
    """Disable and re-enable before a hop, disable with a capture waiting, then a late first hop."""
    rng = np.random.default_rng(404)
    run = Run('channel_enable', 14_000)
    plan = Plan(rng, 700)
    run.write(20, regmap.CONTROL, 0x1)

    # The channel is disabled before its second hop, whose dwell lasts until
    # the entry after it, and is re-enabled in time for that entry. The
    # transmitter keeps hopping.
    entries = plan.run_of(1200, [2048, 4096])
    plan.hop(5296, 2048, publish=False)
    entries += plan.run_of(7344, [2048] * 5) + [plan.hop(7344 + 5 * 2048, 40_000)]
    publish(run, 100, entries)
    run.write(1_300, regmap.CONTROL, 0x0)
    run.write(2_600, regmap.CONTROL, 0x1)

    # Captures pile up behind a low pkt_ready until the FIFO is full and one
    # bank waits, and the channel is disabled at its next hop.
    run.pkt_ready(4_200, 0)
    run.write(8_100, regmap.CONTROL, 0x0)
    run.pkt_ready(9_300, 1)
    reads(run, 10_200, [register(regmap.OVERRUN_COUNT), regmap.STATUS])

    # Enabled again, and its first entry is already past its time.
    run.write(10_500, regmap.CONTROL, 0x1)
    late = plan.hop(19_000, 4096, 0)
    publish(run, 10_700, [late])
    edge = reads(run, 12_000, [regmap.STATUS, register(regmap.HOP_COUNT), register(regmap.LATE_COUNT),
                               register(regmap.PACKET_COUNT), register(regmap.STARVED_COUNT)])

    # Every channel counter is now above zero. Writes to the global registers
    # and to the unused block that share a counter's offset leave the counters
    # alone, and then each counter is cleared through its own address.
    aliases = list(regmap.CHANNEL_COUNTERS)
    aliases += [register(offset, regmap.CHANNELS) for offset in regmap.CHANNEL_COUNTERS]
    for address in aliases:
        run.write(edge, address, MASK32)
        edge += ACCESS_SPACING
    edge = reads(run, edge, COUNTERS)
    for address in COUNTERS:
        run.write(edge, address, 0)
        run.read(edge + ACCESS_SPACING, address)
        edge += 2 * ACCESS_SPACING
    run.transmitters.append(Transmitter([plan.tx], noise=2, seed=14))
    return run


def context_errors():
    """Malformed context packets and a core reset in mid-packet leave the live list alone."""
    rng = np.random.default_rng(505)
    run = Run('context_errors', 9_000)
    plan = Plan(rng, 800)
    stray = Plan(rng, 800, band=1)
    run.write(20, regmap.CONTROL, 0x1)

    good = plan.run_of(2000, [1024] * 4)
    edge = publish(run, 100, good) + 4
    bad = [stray.hop(2000 + 512 + 1024 * i, 300, transmit=False, publish=False) for i in range(3)]
    stream = CONTEXT_STREAM
    edge = run.send(edge, packet_words(stream, bad[:1], packet_type=0b0100)) + 4
    edge = run.send(edge, packet_words(stream, bad[:1], reserved=0x01)) + 4
    edge = run.send(edge, packet_words(stream, bad[:1], count_reserved=0x10)) + 4
    edge = run.send(edge, packet_words(stream, bad[:2], size=15)) + 4
    edge = run.send(edge, packet_words(0x1234, bad[:1])) + 4
    edge = run.send(edge, packet_words(stream + 1, bad[:1])) + 4
    edge = run.send(edge, packet_words(stream, [], number=0)) + 4
    free = regmap.LIST_SIZE - len(good)
    crowd = [stray.hop(50_000 + 400 * i, 400, transmit=False, publish=False) for i in range(free + 1)]
    edge = run.send(edge, packet_words(stream, crowd)) + 4
    # The truncated packet stops after its third row. The odd count moves the
    # phase rows of the next packets to the places in the parser's four-row
    # buffer that the {frequency, dwell} rows would otherwise take.
    words = packet_words(stream, bad[:2])
    edge = run.send(edge, words[:9]) + 4
    edge = run.send(edge, packet_words(stream, bad[:1]) + [0, 0]) + 4
    edge = run.send(edge, words[:2]) + 4
    reads(run, 1_000, [regmap.CTX_DROP_COUNT, regmap.CTX_ACCEPT_COUNT, register(regmap.LIST_STATUS)])

    # A second good packet, then a core reset after the first five beats of a
    # third, while the parser still holds a row for the table. The first entry's
    # start phase has bit 6 set, and its dwell is sent.
    more = plan.run_of(2000 + 4 * 1024, [1024] * 2)
    more[0].phase |= 0x40
    publish(run, 1_300, more)
    reads(run, 5_300, [regmap.CTX_DROP_COUNT, regmap.CTX_ACCEPT_COUNT, register(regmap.HOP_COUNT),
                       register(regmap.LATE_COUNT)])
    cut = packet_words(stream, [stray.hop(20_000 + 1024 * i, 1024, transmit=False, publish=False) for i in range(3)])
    reset_edge = 5_700
    cut_beats = beats(cut)
    run.send_beats(reset_edge - 5, cut_beats[:5])
    run.core_reset(reset_edge, 8)
    run.send_beats(reset_edge + 40, cut_beats[5:])
    run.transmitters.append(Transmitter([plan.tx], noise=2, seed=15))

    # After the reset: the resumed tail is dropped, then one good packet.
    after = Plan(rng, 800)
    base = reset_edge + 8 + 2
    run.write(base + 40, regmap.CONTROL, 0x1)
    fresh = after.run_of(1400, [1024] * 3)
    publish(run, base + 200, fresh)
    reads(run, base + 2_600, [regmap.CTX_DROP_COUNT, regmap.CTX_ACCEPT_COUNT, register(regmap.HOP_COUNT),
                              register(regmap.LIST_STATUS), register(regmap.PACKET_COUNT)])
    run.transmitters.append(Transmitter([after.tx], noise=2, seed=16))
    return run


def short_dwells():
    """Dwells shorter than a full capture, and the first edges after a reset."""
    rng = np.random.default_rng(606)
    run = Run('short_dwells', 10_900)
    plan = Plan(rng, 800)
    run.write(20, regmap.CONTROL, 0x1)
    publish(run, 100, plan.run_of(1200, [4096, 4096, 8192]))
    reset_edge = 5_400
    run.core_reset(reset_edge, 8)
    run.transmitters.append(Transmitter([plan.tx], noise=2, seed=17))

    after = Plan(rng, 800)
    base = reset_edge + 8 + 2
    run.write(base + 40, regmap.CONTROL, 0x1)
    dwells = [16, 1024, 1024, 600, 1024, 4096, 16, 17, 1024, 1000]
    publish(run, base + 100, after.run_of(800, dwells))
    reads(run, base + 5_000, [register(regmap.HOP_COUNT), register(regmap.PACKET_COUNT),
                              register(regmap.OVERRUN_COUNT)])
    run.transmitters.append(Transmitter([after.tx], noise=2, seed=18))
    return run


# A gain change lands this many samples after the hop sample of its strobe,
# inside the post-edge blocks 8 to 15 that give the reference. Block 10 holds
# samples of both gains and is scaled by the one at its first sample.
GAIN_STEP_LATENCY = 42


def gain_step():
    """The tone grows and shrinks, so the attenuation steps 0, 1, 2 and back down inside the post-edge blocks."""
    rng = np.random.default_rng(707)
    run = Run('gain_step', 12_200)
    plan = Plan(rng, 300)
    run.write(20, regmap.CONTROL, 0x1)
    run.write(80, regmap.GAIN_HIGH, 0x0100_0000)
    run.write(140, regmap.FE_LATENCY, GAIN_STEP_LATENCY)
    amplitudes = [300, 300, 300, 900, 900, 1500, 1500, 900, 300, 300, 300]
    entries = plan.run_of(1200, [2048] * len(amplitudes), amplitudes=amplitudes)
    publish(run, 200, entries)
    edge = 0
    for index in range(len(amplitudes) - 1):
        edge = max(edge, hop_edge(1200 + 2048 * index) + 160)
        edge = reads(run, edge, [regmap.GAIN_STEP, register(regmap.GAIN_REQUEST)])
    reads(run, 11_400, [register(regmap.LAST_TRIM)])
    run.transmitters.append(Transmitter([plan.tx], noise=2, seed=19))
    return run


def overrun():
    """pkt_ready held low until captures overrun; the packets that go out are whole."""
    rng = np.random.default_rng(808)
    run = Run('overrun', 12_400)
    plan = Plan(rng, 700)
    run.write(20, regmap.CONTROL, 0x1)

    # While both banks are held, a burst of 120 short dwells overruns, and the
    # 129 entries take the list once round. The second packet fills the list.
    dwells = [2048] * 6 + [24] * 120 + [2048] * 3
    entries = plan.run_of(1200, dwells)
    publish(run, 100, entries[:66])
    publish(run, 1_000, entries[66:])
    reads(run, 1_300, [register(regmap.LIST_STATUS)])
    run.pkt_ready(1_800, 0)
    run.pkt_ready(8_500, 1)
    reads(run, 11_500, [register(regmap.OVERRUN_COUNT), register(regmap.PACKET_COUNT), register(regmap.HOP_COUNT),
                        register(regmap.LIST_STATUS)])
    run.transmitters.append(Transmitter([plan.tx], noise=2, seed=20))
    return run


def detector_offsets():
    """The transmitter hops early and late, and the counter follows it."""
    rng = np.random.default_rng(909)
    run = Run('detector_offsets', 14_400)
    plan = Plan(rng, 800)
    offsets = [0, 0, -12, -12, 12, 12, -32, -32, 0, 32, 32, 0, 12, 12]
    entries = plan.run_of(1200, [2048] * len(offsets), offsets)
    run.write(20, regmap.CONTROL, 0x1)
    publish(run, 100, entries)
    for index in range(1, len(offsets)):
        run.read(hop_edge(1200 + 2048 * index) + 300, register(regmap.LAST_TRIM))
    run.write(hop_edge(1200 + 2048 * 11) + 400, register(regmap.DETECT_CONTROL), 0)
    run.transmitters.append(Transmitter([plan.tx], noise=2, seed=21))
    return run


def registers():
    """Reset values, write and read back, hop table reads and counter clears."""
    rng = np.random.default_rng(1010)
    run = Run('registers', 7_000)
    edge = 20
    global_registers = [regmap.ID, regmap.CONFIG, regmap.CONTROL, regmap.STATUS, regmap.FE_LATENCY,
                        regmap.GAIN_HIGH, regmap.MIN_POWER, regmap.GAIN_STEP, regmap.CTX_ACCEPT_COUNT,
                        regmap.CTX_DROP_COUNT, regmap.DEBUG_ADDR, regmap.DEBUG_DATA_HI, regmap.DEBUG_DATA_LO]
    channel_offsets = [regmap.CTX_STREAM_ID, regmap.PKT_STREAM_ID, regmap.EPOCH_HI, regmap.EPOCH_TRIM,
                       regmap.DETECT_CONTROL, regmap.LAST_TRIM, regmap.GAIN_REQUEST, regmap.LIST_STATUS,
                       regmap.HOP_COUNT, regmap.LATE_COUNT, regmap.OVERRUN_COUNT, regmap.STARVED_COUNT,
                       regmap.PACKET_COUNT]
    edge = reads(run, edge, global_registers)
    edge = reads(run, edge, [register(offset) for offset in channel_offsets])

    # Where a second channel's block would be, and other unused addresses
    unused = [register(offset, regmap.CHANNELS) for offset in (regmap.CTX_STREAM_ID, regmap.PKT_STREAM_ID,
                                                               regmap.LIST_STATUS, regmap.HOP_COUNT)]
    edge = reads(run, edge, unused + [0x0034, 0x00FC, 0x0138, 0x01FC, 0x1000])

    # Writes and read-back, then the defaults again
    patterns = [(regmap.FE_LATENCY, 0xA5), (regmap.GAIN_HIGH, 0x5A5A_A5A5), (regmap.MIN_POWER, 0x0123_4567),
                (register(regmap.DETECT_CONTROL), 0), (register(regmap.PKT_STREAM_ID), 0xFEDC_BA98),
                (register(regmap.EPOCH_TRIM), 0x8000_0001), (regmap.ID, 0), (regmap.CONFIG, 0xFFFF_FFFF),
                (regmap.CONTROL, 0xFFFF_FFFE), (unused[0], 0x0000_0100), (unused[1], 0xFEDC_BA98)]
    for address, value in patterns:
        run.write(edge, address, value)
        run.read(edge + 60, address)
        edge += 120
    defaults = [(register(regmap.EPOCH_TRIM), 0x7FFF_FFFF), (regmap.FE_LATENCY, 16),
                (regmap.GAIN_HIGH, 0x1000_0000), (regmap.MIN_POWER, 0x0001_0000),
                (register(regmap.DETECT_CONTROL), 1)]
    for address, value in defaults:
        run.write(edge, address, value)
        edge += 60

    # Own Stream IDs, one packet to the old context Stream ID (dropped) and
    # one to the new, then hop table reads
    run.write(edge, register(regmap.CTX_STREAM_ID), 0xABCD_0000)
    run.write(edge + 60, register(regmap.PKT_STREAM_ID), 0x00C0_FFEE)
    edge += 120
    plan = Plan(rng, 700)
    start = 2 * (edge - 10) + 1600
    entries = plan.run_of(start, [1024] * 4)
    run.write(edge, regmap.CONTROL, 0x1)
    sent = publish(run, edge + 20, entries[:1])
    publish(run, sent + 10, entries, stream=0xABCD_0000)
    edge = reads(run, edge + 240, [register(regmap.LIST_STATUS), regmap.STATUS, regmap.CTX_DROP_COUNT])
    for row in (0, 1, 6, 7):
        run.write(edge, regmap.DEBUG_ADDR, row)
        edge = reads(run, edge + 60, [regmap.DEBUG_DATA_HI, regmap.DEBUG_DATA_LO, regmap.DEBUG_ADDR])

    # After the hops: counters, then clear them and read again
    edge = 10 + start // 2 + 4 * 512 + 600
    edge = reads(run, edge, [register(regmap.HOP_COUNT), register(regmap.PACKET_COUNT), regmap.CTX_ACCEPT_COUNT,
                             register(regmap.EPOCH_LO), register(regmap.EPOCH_HI), register(regmap.EPOCH_TRIM),
                             regmap.STATUS])
    for address in (register(regmap.HOP_COUNT), register(regmap.PACKET_COUNT), regmap.CTX_ACCEPT_COUNT,
                    regmap.CTX_DROP_COUNT):
        run.write(edge, address, 0xFFFF_FFFF)
        run.read(edge + 60, address)
        edge += 120

    # Every setting still holds its last write after all the writes elsewhere
    edge = reads(run, edge, [regmap.CONTROL, regmap.FE_LATENCY, regmap.GAIN_HIGH, regmap.MIN_POWER, regmap.DEBUG_ADDR,
                             register(regmap.CTX_STREAM_ID), register(regmap.PKT_STREAM_ID),
                             register(regmap.EPOCH_TRIM), register(regmap.DETECT_CONTROL)])
    run.end = edge + 300
    run.transmitters.append(Transmitter([plan.tx], noise=2, seed=22))
    return run


def captures(block):
    return [hop for hop in block.all_hops if hop.active_before]


def check_workload(block):
    yield all(hop.total == 256 and hop.capture == 'sent' for hop in captures(block)), 'a dwell without 256 outputs'
    yield len(captures(block)) == 10, 'not ten captures'


def check_hop_lanes(block):
    lanes = {hop.lane for hop in block.all_hops}
    yield lanes == {0, 1}, f'hops on lanes {lanes} only'


def check_epoch_edges(block):
    hops = block.all_hops
    jumped = [hop for hop in hops if hop.late and hop.previous and hop.pair == hop.previous.pair + 48]
    yield len(jumped) == 1, 'no hop made late by a detector trim'
    yield len(jumped) == 1 and jumped[0].previous.lane == 1, 'the trim that jumps a hop comes from a lane 0 hop'
    yield sum(hop.late for hop in hops) == 2, 'there should be two late hops'
    yield any(hop.lane == 1 and hop.entry.time % 2 == 0 for hop in hops), 'no lane 1 hop after the odd trim'
    epochs = [hop.epoch for hop in hops]
    yield any(e >> 47 for e in epochs) and any(not e >> 47 for e in epochs), 'the hops do not straddle the wrap'


def check_channel_enable(block):
    hops = block.all_hops
    off = [hop for hop in hops if hop.active_before and not hop.active_after]
    yield len(off) == 2 and off[0].capture == 'sent', 'not disabled at a hop with its capture sent'
    yield any(hop.active_after and not hop.active_before and not hop.late for hop in hops), \
        'no hop on time after enabling'
    yield len(off) == 2 and off[1].capture == 'overrun', 'not disabled with a capture waiting'
    yield hops[-1].late and hops[-1].active_after and not hops[-1].active_before, 'no late first hop after enabling'
    counted = {item[1] for item in block.reads if item[1] in COUNTERS and item[2]}
    yield counted == set(COUNTERS), 'a channel counter stays at zero, so the clears show nothing'


def check_context_errors(block):
    yield len(block.all_hops) == 9, 'hops other than the six and three good entries'


def check_short_dwells(block):
    sizes = [hop.ended for hop in captures(block) if hop.capture == 'sent']
    yield 1 in sizes and any(1 < k < 64 for k in sizes) and 64 in sizes, f'capture sizes {sizes}'
    yield sum(hop.capture == 'overrun' for hop in captures(block)) == 2, 'the two tiny dwells should overrun'


def check_gain_step(block):
    steps = [hop for hop in block.all_hops if hop.gain is not None]
    gains = [hop.gain for hop in steps]
    yield gains == [1, 2, 1, 0], f'gain steps {gains}'
    yield all(hop.lane == 0 for hop in steps), 'a gain step at a hop on lane 1'
    trims = [hop.estimate[1] for hop in captures(block) if isinstance(hop.estimate, tuple)]
    yield len(trims) == 10 and not any(trims), f'trims {trims}'


def check_overrun(block):
    outcomes = [hop.capture for hop in captures(block)]
    yield outcomes.count('overrun') == 121, f'{outcomes.count("overrun")} overruns'
    yield len(block.all_hops) > regmap.LIST_SIZE, 'the list does not go round'


def check_detector_offsets(block):
    deltas = [hop.estimate[0] for hop in captures(block) if isinstance(hop.estimate, tuple)]
    yield deltas == [0, -12, 0, 24, 0, -32, -12, 32, 32, 0, -32, 12, 12], f'estimates {deltas}'


CHECKS = {
    'workload': check_workload,
    'hop_lanes': check_hop_lanes,
    'epoch_edges': check_epoch_edges,
    'channel_enable': check_channel_enable,
    'context_errors': check_context_errors,
    'short_dwells': check_short_dwells,
    'gain_step': check_gain_step,
    'overrun': check_overrun,
    'detector_offsets': check_detector_offsets,
}


CASES = [workload, hop_lanes, epoch_edges, channel_enable, context_errors, short_dwells, gain_step, overrun,
         detector_offsets, registers]



# Two-carrier derivative
# The same runs at two channels, with list size 64. Where the channels hop
# together they sit in opposite bands, so each detector finds the other
# carrier near a null of its 4-sample blocks.

DUAL = 2


def both(offset):
    return [register(offset, channel) for channel in range(DUAL)]


def shifted(plan, times, dwell_last, offsets=None, amplitudes=None):
    """Entries at the given hop times, each dwell running to the next time."""
    entries = []
    for index, time in enumerate(times):
        dwell = times[index + 1] - time if index + 1 < len(times) else dwell_last
        offset = offsets[index] if offsets else 0
        amplitude = amplitudes[index] if amplitudes else None
        entries.append(plan.hop(time, dwell, offset, amplitude))
    return entries


def dual_workload():
    """Both channels hop together every 4,096 samples, their lists sent ahead in alternating packets."""
    rng = np.random.default_rng(111)
    run = Run('workload', 23_000, channels=DUAL)
    plans = [Plan(rng, 700), Plan(rng, 700, band=1)]
    offsets = [0, 4, 4, 0, -4, -4, 0, 4, 0, -4, 0]
    entries = [plan.run_of(1208, [4096] * 11, offsets) for plan in plans]
    run.write(20, regmap.CONTROL, 0x3)

    edge = 100
    for count, (first, last) in enumerate(((0, 3), (3, 7), (7, 11))):
        for channel in range(DUAL):
            edge = publish(run, edge, entries[channel][first:last], count, CONTEXT_STREAM + channel) + 3
        edge += 4_990
    edge = reads(run, 21_900, [register(offset, channel) for channel in range(DUAL)
                               for offset in regmap.CHANNEL_COUNTERS])
    reads(run, edge, [regmap.CTX_ACCEPT_COUNT, regmap.CTX_DROP_COUNT])
    run.transmitters.append(Transmitter([plan.tx for plan in plans], noise=2, seed=31))
    return run


def dual_hop_lanes():
    """Channel 1 joins one hop later, then hops in the same cycle as channel 0 or a sample or two apart."""
    rng = np.random.default_rng(212)
    run = Run('hop_lanes', 5_600, channels=DUAL)
    plans = [Plan(rng, 700), Plan(rng, 700, band=1)]
    dwells = [601, 600, 599, 602, 597, 604, 601, 598, 603, 600, 605, 596, 600, 600]
    run.write(20, regmap.CONTROL, 0x3)
    first = plans[0].run_of(1001, dwells)
    times = [entry.time for entry in first]
    skew = [0, 0, 1, 2, -1, 1, 0, -2, 3, 0, 1, -3, 0]
    later = shifted(plans[1], [time + delta for time, delta in zip(times[1:], skew)], 600)
    edge = publish(run, 100, first) + 3
    publish(run, edge, later, stream=CONTEXT_STREAM + 1)
    reads(run, 5_000, [register(offset, channel) for channel in range(DUAL)
                       for offset in (regmap.HOP_COUNT, regmap.LATE_COUNT)])
    run.transmitters.append(Transmitter([plan.tx for plan in plans], noise=2, seed=32))
    return run


def dual_epoch_edges():
    """Each channel has its own trims across the 48-bit wrap, so their hops land a few samples apart."""
    rng = np.random.default_rng(313)
    run = Run('epoch_edges', 8_000, channels=DUAL)
    plans = [Plan(rng, 800), Plan(rng, 800, band=1)]
    base = (1 << 48) - 5000
    run.write(20, regmap.CONTROL, 0x3)
    run.write(80, register(regmap.EPOCH_TRIM, 1), -5001)
    run.write(140, register(regmap.EPOCH_TRIM), -5000)

    # Channel 0 is trimmed by an odd amount and channel 1 by one more, so
    # channel 1 hops a sample later (lane 1 of the same pair) until the odd
    # writes move both.
    # Channel 1's carrier is silent from the fourth hop on, so channel 0's
    # detector sees its own early transmitter and not the other carrier
    # moving into the band that it leaves.
    lists = []
    for channel, plan in enumerate(plans):
        first = plan.run_of(base + 1000, [1000, 1000, 1000])
        jump = plan.run_of(base + 4004, [4096, 100, 1000], [0, -12, -12], [800 - 800 * channel] * 3)
        lists.append(first + jump)
    edge = publish(run, 200, lists[0]) + 3
    publish(run, edge, lists[1], stream=CONTEXT_STREAM + 1)
    run.write(1_200, register(regmap.EPOCH_TRIM), 3)
    run.write(1_260, register(regmap.EPOCH_TRIM, 1), 5)
    reads(run, 1_320, [register(offset, channel) for channel in range(DUAL)
                       for offset in (regmap.EPOCH_LO, regmap.EPOCH_HI, regmap.EPOCH_TRIM)])
    reads(run, 3_200, [register(offset, channel) for channel in range(DUAL)
                       for offset in (regmap.EPOCH_LO, regmap.EPOCH_HI)])

    # Both starve after their last dwell, then each gets an entry after its time
    late = [plan.hop(base + 9_500, 1000, 0, 800 - 800 * channel) for channel, plan in enumerate(plans)]
    edge = publish(run, 5_300, [late[0]]) + 3
    publish(run, edge, [late[1]], stream=CONTEXT_STREAM + 1)
    edge = reads(run, 6_500, [register(offset, channel) for channel in range(DUAL)
                              for offset in (regmap.HOP_COUNT, regmap.LATE_COUNT, regmap.STARVED_COUNT,
                                             regmap.LAST_TRIM)])
    reads(run, edge, [register(offset, channel) for channel in range(DUAL)
                      for offset in (regmap.EPOCH_LO, regmap.EPOCH_HI)])
    run.transmitters.append(Transmitter([plan.tx for plan in plans], noise=2, seed=33))
    return run


def dual_channel_enable():
    """Channel 0 is disabled, re-enabled and starts late while channel 1 keeps hopping and sending."""
    rng = np.random.default_rng(414)
    run = Run('channel_enable', 14_000, channels=DUAL)
    plans = [Plan(rng, 700), Plan(rng, 700, band=1)]
    run.write(20, regmap.CONTROL, 0x3)

    entries = plans[0].run_of(1200, [2048, 4096])
    plans[0].hop(5296, 2048, publish=False)
    entries += plans[0].run_of(7344, [2048] * 5) + [plans[0].hop(7344 + 5 * 2048, 40_000)]
    steady = plans[1].run_of(1200, [2048] * 12)
    edge = publish(run, 100, entries) + 3
    edge = publish(run, edge, steady[:6], stream=CONTEXT_STREAM + 1) + 3
    run.write(1_300, regmap.CONTROL, 0x2)
    run.write(2_600, regmap.CONTROL, 0x3)

    # Both channels' captures pile up behind a low pkt_ready, and channel 0 is
    # disabled at its next hop with a bank waiting
    run.pkt_ready(4_200, 0)
    publish(run, 4_700, steady[6:], stream=CONTEXT_STREAM + 1)
    run.write(8_100, regmap.CONTROL, 0x2)
    run.pkt_ready(9_300, 1)
    reads(run, 10_200, [register(regmap.OVERRUN_COUNT), regmap.STATUS])

    run.write(10_500, regmap.CONTROL, 0x3)
    late = plans[0].hop(19_000, 4096, 0)
    publish(run, 10_700, [late])
    edge = reads(run, 12_000, [regmap.STATUS] + [register(offset, channel) for channel in range(DUAL)
                                                 for offset in regmap.CHANNEL_COUNTERS])

    # Aliases of the counters in the global block and in the unused third
    # block, then each counter of both channels cleared through its own address
    aliases = list(regmap.CHANNEL_COUNTERS)
    aliases += [register(offset, DUAL) for offset in regmap.CHANNEL_COUNTERS]
    for address in aliases:
        run.write(edge, address, MASK32)
        edge += ACCESS_SPACING
    counters = [register(offset, channel) for channel in range(DUAL) for offset in regmap.CHANNEL_COUNTERS]
    edge = reads(run, edge, counters)
    for address in counters:
        run.write(edge, address, 0)
        run.read(edge + ACCESS_SPACING, address)
        edge += 2 * ACCESS_SPACING
    run.end = max(run.end, edge + 200)
    run.transmitters.append(Transmitter([plan.tx for plan in plans], noise=2, seed=34))
    return run


def dual_context_errors():
    """Malformed packets between good ones of both channels, and a core reset in mid-packet."""
    rng = np.random.default_rng(515)
    run = Run('context_errors', 9_000, channels=DUAL)
    plans = [Plan(rng, 800), Plan(rng, 800, band=1)]
    stray = Plan(rng, 800, band=1)
    run.write(20, regmap.CONTROL, 0x3)

    good = [plan.run_of(2000, [1024] * 4) for plan in plans]
    edge = publish(run, 100, good[0]) + 4
    edge = publish(run, edge, good[1], stream=CONTEXT_STREAM + 1) + 4
    bad = [stray.hop(2000 + 512 + 1024 * i, 300, transmit=False, publish=False) for i in range(3)]
    stream = CONTEXT_STREAM
    edge = run.send(edge, packet_words(stream, bad[:1], packet_type=0b0100)) + 4
    edge = run.send(edge, packet_words(stream + 1, bad[:1], reserved=0x01)) + 4
    edge = run.send(edge, packet_words(stream, bad[:1], count_reserved=0x10)) + 4
    edge = run.send(edge, packet_words(stream + 1, bad[:2], size=15)) + 4
    edge = run.send(edge, packet_words(0x1234, bad[:1])) + 4
    edge = run.send(edge, packet_words(stream + DUAL, bad[:1])) + 4
    edge = run.send(edge, packet_words(stream + 1, [], number=0)) + 4
    free = regmap.LIST_SIZES[DUAL] - len(good[1])
    crowd = [stray.hop(50_000 + 400 * i, 400, transmit=False, publish=False) for i in range(free + 1)]
    edge = run.send(edge, packet_words(stream + 1, crowd)) + 4
    words = packet_words(stream + 1, bad[:2])
    edge = run.send(edge, words[:9]) + 4
    edge = run.send(edge, packet_words(stream, bad[:1]) + [0, 0]) + 4
    edge = run.send(edge, words[:2]) + 4
    reads(run, 1_000, [regmap.CTX_DROP_COUNT, regmap.CTX_ACCEPT_COUNT] + both(regmap.LIST_STATUS))

    more = [plan.run_of(2000 + 4 * 1024, [1024] * 2) for plan in plans]
    more[1][0].phase |= 0x40
    edge = publish(run, 1_300, more[1], stream=CONTEXT_STREAM + 1) + 4
    publish(run, edge, more[0])
    reads(run, 5_200, [regmap.CTX_DROP_COUNT, regmap.CTX_ACCEPT_COUNT] + both(regmap.HOP_COUNT)
          + both(regmap.LATE_COUNT))
    cut = packet_words(stream + 1, [stray.hop(20_000 + 1024 * i, 1024, transmit=False, publish=False)
                                    for i in range(3)])
    reset_edge = 5_700
    cut_beats = beats(cut)
    run.send_beats(reset_edge - 5, cut_beats[:5])
    run.core_reset(reset_edge, 8)
    run.send_beats(reset_edge + 40, cut_beats[5:])
    run.transmitters.append(Transmitter([plan.tx for plan in plans], noise=2, seed=35))

    after = [Plan(rng, 800), Plan(rng, 800, band=1)]
    base = reset_edge + 8 + 2
    run.write(base + 40, regmap.CONTROL, 0x3)
    fresh = [plan.run_of(1400, [1024] * 3) for plan in after]
    edge = publish(run, base + 200, fresh[1], stream=CONTEXT_STREAM + 1) + 4
    publish(run, edge, fresh[0])
    reads(run, base + 2_500, [regmap.CTX_DROP_COUNT, regmap.CTX_ACCEPT_COUNT] + both(regmap.HOP_COUNT)
          + both(regmap.LIST_STATUS) + both(regmap.PACKET_COUNT))
    run.end = 9_100
    run.transmitters.append(Transmitter([plan.tx for plan in after], noise=2, seed=36))
    return run


def dual_short_dwells():
    """Short captures of both channels in the same cycles, before and after a core reset."""
    rng = np.random.default_rng(616)
    run = Run('short_dwells', 11_700, channels=DUAL)
    plans = [Plan(rng, 800), Plan(rng, 800, band=1)]
    run.write(20, regmap.CONTROL, 0x3)
    edge = publish(run, 100, plans[0].run_of(1200, [4096, 4096, 8192])) + 3
    publish(run, edge, plans[1].run_of(1200, [4096, 4096, 8192]), stream=CONTEXT_STREAM + 1)
    reset_edge = 5_400
    run.core_reset(reset_edge, 8)
    run.transmitters.append(Transmitter([plan.tx for plan in plans], noise=2, seed=37))

    after = [Plan(rng, 800), Plan(rng, 800, band=1)]
    base = reset_edge + 8 + 2
    run.write(base + 40, regmap.CONTROL, 0x3)
    # Channel 0 has a dwell of 15 samples, which ends on lane 1 one pair before
    # the next entry is eligible, and channel 1 one of 12, whose next entry
    # must wait for the 8 pairs after the hop.
    dwells = [[16, 1024, 1024, 800, 1024, 4096, 16, 15, 1602, 1000],
              [16, 1024, 1024, 800, 1024, 4096, 12, 21, 1600, 1000]]
    edge = publish(run, base + 100, after[0].run_of(800, dwells[0])) + 3
    publish(run, edge, after[1].run_of(800, dwells[1]), stream=CONTEXT_STREAM + 1)
    reads(run, base + 5_400, [register(offset, channel) for channel in range(DUAL)
                              for offset in (regmap.HOP_COUNT, regmap.PACKET_COUNT, regmap.OVERRUN_COUNT,
                                             regmap.STARVED_COUNT, regmap.LATE_COUNT)])
    run.transmitters.append(Transmitter([plan.tx for plan in after], noise=2, seed=38))
    return run


def dual_gain_step():
    """The two tones rise and fall in turn, so the attenuation follows the larger request, drops when the
    louder channel is disabled and ignores that channel's old request after it is enabled again."""
    rng = np.random.default_rng(717)
    run = Run('gain_step', 15_300, channels=DUAL)
    plans = [Plan(rng, 300), Plan(rng, 300, band=1)]
    run.write(20, regmap.CONTROL, 0x3)
    run.write(80, regmap.GAIN_HIGH, 0x0100_0000)
    run.write(140, regmap.FE_LATENCY, GAIN_STEP_LATENCY)
    amplitudes = [[300, 300, 300, 900, 900, 1500, 1500, 900, 900, 900, 300, 300, 300],
                  [300, 900, 900, 300, 300, 900, 900, 1500, 1500, 1500, 300, 300, 900]]
    entries = [plan.run_of(1200, [2048] * 13, amplitudes=levels) for plan, levels in zip(plans, amplitudes)]

    # Channel 1 is disabled while it asks for 2 and enabled again at its
    # eleventh hop, on a weak carrier. Until it has made an estimate the
    # attenuation follows channel 0 alone (1, then 0), where the old request
    # would hold it at 2. Its first edge after enabling holds a gain change
    # and gives no estimate, so its new request of 1 counts from the last hop.
    # The last hops are drawn after both lists to keep the earlier draws.
    for plan, levels, hops in zip(plans, amplitudes, entries):
        hops.append(plan.hop(1200 + 2048 * 13, 2048, amplitude=levels[-1]))
    edge = publish(run, 200, entries[0]) + 3
    publish(run, edge, entries[1], stream=CONTEXT_STREAM + 1)
    edge = 0
    for index in range(13):
        edge = max(edge, hop_edge(1200 + 2048 * index) + 160)
        edge = reads(run, edge, [regmap.GAIN_STEP] + both(regmap.GAIN_REQUEST))
        if index == 8:
            run.write(edge, regmap.CONTROL, 0x1)
            edge += ACCESS_SPACING
        if index == 9:
            run.write(edge, regmap.CONTROL, 0x3)
            edge += ACCESS_SPACING
    reads(run, 14_400, both(regmap.LAST_TRIM))
    run.transmitters.append(Transmitter([plan.tx for plan in plans], noise=2, seed=39))
    return run


def dual_gain_jump():
    """Channel 0's tone jumps by 24 dB and back, so the attenuation steps between 0 and 4 on block boundaries."""
    rng = np.random.default_rng(727)
    run = Run('gain_jump', 9_600, channels=DUAL)
    plan = Plan(rng, 100)
    run.write(20, regmap.CONTROL, 0x1)

    # A tone of 1,500 then needs an attenuation of 4 and one of 100 needs 0.
    # With FE_LATENCY at its reset value every change lands on the first
    # sample of post-edge block 4, so no block holds two attenuations and
    # every edge gives an estimate.
    run.write(80, regmap.GAIN_HIGH, 0x0010_0000)
    amplitudes = [100, 100, 1500, 100, 100, 1500, 1500, 100, 100]
    publish(run, 200, plan.run_of(1200, [2048] * len(amplitudes), amplitudes=amplitudes))
    edge = 0
    for index in range(1, len(amplitudes)):
        edge = max(edge, hop_edge(1200 + 2048 * index) + 160)
        edge = reads(run, edge, [regmap.GAIN_STEP, register(regmap.GAIN_REQUEST), register(regmap.LAST_TRIM)])
    run.transmitters.append(Transmitter([plan.tx], noise=2, seed=43))
    return run


def dual_overrun():
    """Alternating context packets fill both lists, and pkt_ready held low overruns both channels."""
    rng = np.random.default_rng(818)
    run = Run('overrun', 12_400, channels=DUAL)
    plans = [Plan(rng, 700), Plan(rng, 700, band=1)]
    run.write(20, regmap.CONTROL, 0x3)
    dwells = [2048] * 6 + [24] * 56 + [2048] * 3
    entries = [plan.run_of(1200, dwells) for plan in plans]
    edge = 100
    for channel in range(DUAL):
        edge = publish(run, edge, entries[channel][:33], stream=CONTEXT_STREAM + channel) + 3
    edge = 1_000
    for channel in range(DUAL):
        edge = publish(run, edge, entries[channel][33:], stream=CONTEXT_STREAM + channel) + 3
    reads(run, 1_300, both(regmap.LIST_STATUS) + [regmap.CTX_DROP_COUNT])
    run.pkt_ready(1_800, 0)
    run.pkt_ready(8_800, 1)
    reads(run, 11_300, [register(offset, channel) for channel in range(DUAL)
                        for offset in (regmap.OVERRUN_COUNT, regmap.PACKET_COUNT, regmap.HOP_COUNT,
                                       regmap.LIST_STATUS)])
    run.end = 12_200
    run.transmitters.append(Transmitter([plan.tx for plan in plans], noise=2, seed=40))
    return run


def dual_detector_offsets():
    """Each transmitter hops early and late in a window of its own, while the other carrier is silent."""
    rng = np.random.default_rng(919)
    run = Run('detector_offsets', 14_600, channels=DUAL)
    plans = [Plan(rng, 800), Plan(rng, 800, band=1)]
    offsets = [[0, 0, -12, -12, 12, 12, -32, -32, 0, 0, 0, 0, 0, 0],
               [0, 0, 0, 0, 0, 0, 0, 0, 32, 32, -12, -12, 12, 12]]
    levels = [[800] * 8 + [0] * 6, [0] * 7 + [800] * 7]
    entries = [plan.run_of(1200, [2048] * 14, shifts, amplitudes)
               for plan, shifts, amplitudes in zip(plans, offsets, levels)]
    run.write(20, regmap.CONTROL, 0x3)
    edge = publish(run, 100, entries[0]) + 3
    publish(run, edge, entries[1], stream=CONTEXT_STREAM + 1)
    for index in range(1, 14):
        run.read(hop_edge(1200 + 2048 * index) + 300, register(regmap.LAST_TRIM))
        run.read(hop_edge(1200 + 2048 * index) + 360, register(regmap.LAST_TRIM, 1))
    run.write(hop_edge(1200 + 2048 * 6) + 420, register(regmap.DETECT_CONTROL), 0)
    run.write(hop_edge(1200 + 2048 * 11) + 420, register(regmap.DETECT_CONTROL, 1), 0)
    run.transmitters.append(Transmitter([plan.tx for plan in plans], noise=2, seed=41))
    return run


def dual_registers():
    """Both channel blocks, the unused third block, a Stream ID shared by both channels and the second list's rows."""
    rng = np.random.default_rng(1111)
    run = Run('registers', 7_000, channels=DUAL)
    edge = 20
    global_registers = [regmap.ID, regmap.CONFIG, regmap.CONTROL, regmap.STATUS, regmap.FE_LATENCY,
                        regmap.GAIN_HIGH, regmap.MIN_POWER, regmap.GAIN_STEP, regmap.CTX_ACCEPT_COUNT,
                        regmap.CTX_DROP_COUNT, regmap.DEBUG_ADDR, regmap.DEBUG_DATA_HI, regmap.DEBUG_DATA_LO]
    channel_offsets = [regmap.CTX_STREAM_ID, regmap.PKT_STREAM_ID, regmap.EPOCH_HI, regmap.EPOCH_TRIM,
                       regmap.DETECT_CONTROL, regmap.LAST_TRIM, regmap.GAIN_REQUEST, regmap.LIST_STATUS,
                       regmap.HOP_COUNT, regmap.LATE_COUNT, regmap.OVERRUN_COUNT, regmap.STARVED_COUNT,
                       regmap.PACKET_COUNT]
    edge = reads(run, edge, global_registers)
    edge = reads(run, edge, [register(offset, channel) for channel in range(DUAL) for offset in channel_offsets])
    unused = [register(offset, DUAL) for offset in (regmap.CTX_STREAM_ID, regmap.PKT_STREAM_ID,
                                                    regmap.LIST_STATUS, regmap.HOP_COUNT)]
    edge = reads(run, edge, unused + [0x0034, 0x00FC, 0x0178, 0x01FC, 0x1000])

    patterns = [(regmap.FE_LATENCY, 0xA5), (register(regmap.DETECT_CONTROL, 1), 0),
                (register(regmap.PKT_STREAM_ID, 1), 0xFEDC_BA98), (register(regmap.EPOCH_TRIM, 1), 0x8000_0001),
                (register(regmap.CTX_STREAM_ID, 1), 0x0000_0100), (regmap.CONFIG, 0xFFFF_FFFF),
                (regmap.CONTROL, 0xFFFF_FFFC), (unused[0], 0x0000_0101), (unused[1], 0xFEDC_BA98)]
    for address, value in patterns:
        run.write(edge, address, value)
        run.read(edge + 60, address)
        edge += 120
    edge = reads(run, edge, [register(regmap.CTX_STREAM_ID), register(regmap.PKT_STREAM_ID),
                             register(regmap.DETECT_CONTROL)])
    defaults = [(register(regmap.EPOCH_TRIM, 1), 0x7FFF_FFFF), (regmap.FE_LATENCY, 16),
                (register(regmap.DETECT_CONTROL, 1), 1), (register(regmap.PKT_STREAM_ID, 1), 0x0000_0201)]
    for address, value in defaults:
        run.write(edge, address, value)
        edge += 60

    # Both channels take the same context Stream ID, so its packets go to
    # channel 0 alone. Channel 1 then gets its own and a packet of its own.
    run.write(edge, register(regmap.CTX_STREAM_ID), 0xABCD_0000)
    run.write(edge + 60, register(regmap.CTX_STREAM_ID, 1), 0xABCD_0000)
    run.write(edge + 120, regmap.CONTROL, 0x3)
    plans = [Plan(rng, 700), Plan(rng, 700, band=1)]
    start = 2 * (edge - 10) + 3200
    entries = [plan.run_of(start, [1024] * 4) for plan in plans]
    publish(run, edge + 260, entries[0][:2], stream=0xABCD_0000)
    edge = reads(run, edge + 400, both(regmap.LIST_STATUS) + [regmap.STATUS])
    run.write(edge, register(regmap.CTX_STREAM_ID, 1), 0x0000_0777)
    sent = publish(run, edge + 200, entries[1], stream=0x0000_0777)
    publish(run, sent + 10, entries[0][2:], stream=0xABCD_0000)
    edge = reads(run, edge + 400, both(regmap.LIST_STATUS) + [regmap.CTX_DROP_COUNT, regmap.CTX_ACCEPT_COUNT])
    for row in (0, 7, 128, 129, 134, 135):
        run.write(edge, regmap.DEBUG_ADDR, row)
        edge = reads(run, edge + 60, [regmap.DEBUG_DATA_HI, regmap.DEBUG_DATA_LO])

    edge = max(edge, 10 + start // 2 + 4 * 512 + 900)
    edge = reads(run, edge, both(regmap.HOP_COUNT) + both(regmap.PACKET_COUNT) + [regmap.STATUS])
    for address in both(regmap.HOP_COUNT):
        run.write(edge, address, 0xFFFF_FFFF)
        run.read(edge + 60, address)
        edge += 120
    edge = reads(run, edge, [regmap.CONTROL, regmap.FE_LATENCY, regmap.DEBUG_ADDR]
                 + [register(offset, channel) for channel in range(DUAL)
                    for offset in (regmap.CTX_STREAM_ID, regmap.PKT_STREAM_ID, regmap.EPOCH_TRIM,
                                   regmap.DETECT_CONTROL)])
    run.end = edge + 300
    run.transmitters.append(Transmitter([plan.tx for plan in plans], noise=2, seed=42))
    return run


def ties(block):
    """Channels of the packets that the framer took first from two captures of the same cycle."""
    first = []
    by_rank = {packet.rank: packet for packet in block.packets if packet.start_edge is not None}
    for packet in by_rank.values():
        previous = by_rank.get(packet.rank - 1)
        if packet.ordered and previous and (previous.hop.pair, previous.hop.lane) == (packet.hop.pair,
                                                                                      packet.hop.lane):
            first.append(previous.channel)
    return first


def per_channel(block, channel):
    return [hop for hop in captures(block) if hop.channel == channel]


def check_dual_workload(block):
    yield all(hop.total == 256 and hop.capture == 'sent' for hop in captures(block)), 'a dwell without 256 outputs'
    yield len(captures(block)) == 20, 'not ten captures a channel'
    pairs = [[hop.pair for hop in block.all_hops if hop.channel == channel] for channel in range(DUAL)]
    yield pairs[0] == pairs[1], 'the channels do not hop in the same cycles'
    yield ties(block).count(0) == 10, f'same-cycle captures taken first by channels {ties(block)}'


def check_dual_hop_lanes(block):
    hops = [[hop for hop in block.all_hops if hop.channel == channel] for channel in range(DUAL)]
    for channel in range(DUAL):
        lanes = {hop.lane for hop in hops[channel]}
        yield lanes == {0, 1}, f'channel {channel} hops on lanes {lanes} only'
    gaps = [b.edge - a.edge for a, b in zip(hops[0][1:], hops[1])]
    yield 0 in gaps and 1 in gaps and -1 in gaps, f'hop edges apart by {gaps}'
    first = ties(block)
    yield 1 in first, f'same-cycle captures taken first by channels {first}'


def check_dual_epoch_edges(block):
    for channel in range(DUAL):
        hops = [hop for hop in block.all_hops if hop.channel == channel]
        jumped = [hop for hop in hops if hop.late and hop.previous and hop.pair == hop.previous.pair + 48]
        yield len(jumped) == 1 - channel, f'channel {channel}: {len(jumped)} hops made late by a detector trim'
        yield sum(hop.late for hop in hops) == 2 - channel, f'channel {channel}: wrong count of late hops'
        epochs = [hop.epoch for hop in hops]
        yield any(e >> 47 for e in epochs) and any(not e >> 47 for e in epochs), \
            f'channel {channel}: the hops do not straddle the wrap'
    lanes = {(hop.channel, hop.lane) for hop in block.all_hops}
    yield len(lanes) == 4, f'lanes {lanes}'


def check_dual_channel_enable(block):
    hops = [hop for hop in block.all_hops if hop.channel == 0]
    off = [hop for hop in hops if hop.active_before and not hop.active_after]
    yield len(off) == 2 and off[0].capture == 'sent', 'not disabled at a hop with its capture sent'
    yield len(off) == 2 and off[1].capture == 'overrun', 'not disabled with a capture waiting'
    yield hops[-1].late and hops[-1].active_after and not hops[-1].active_before, 'no late first hop after enabling'
    steady = [hop for hop in block.all_hops if hop.channel == 1]
    yield len(steady) == 12 and all(hop.active_after for hop in steady), 'channel 1 does not keep hopping'
    yield sum(hop.capture == 'sent' for hop in steady) >= 6, 'channel 1 sends too little'


def check_dual_context_errors(block):
    yield len(block.all_hops) == 18, 'hops other than the good entries of both channels'


def check_dual_short_dwells(block):
    for channel in range(DUAL):
        sizes = [hop.ended for hop in per_channel(block, channel) if hop.capture == 'sent']
        yield 1 in sizes and 64 in sizes, f'channel {channel} capture sizes {sizes}'
    yield any(hop.capture == 'overrun' for hop in captures(block)), 'no overrun'
    yield 0 in ties(block), 'no same-cycle captures after the reset'


def check_dual_gain_step(block):
    steps = {hop.edge: hop for hop in block.all_hops if hop.gain is not None}
    gains = [hop.gain for _, hop in sorted(steps.items())]
    yield gains[:3] == [1, 2, 1], f'gain steps {gains}'
    off = [hop for hop in block.all_hops if hop.active_before and not hop.active_after]
    yield len(off) == 1 and off[0].edge in steps and steps[off[0].edge].gain == 1, \
        'the gain does not fall to channel 0\'s request when channel 1 is disabled'
    requests = {}
    for hop in captures(block):
        if isinstance(hop.estimate, tuple):
            requests.setdefault(hop.edge, {})[hop.channel] = hop
    yield any(len(pair) == 2 and pair[0].estimate[2] < pair[1].estimate[2] for pair in requests.values()), \
        'channel 1 never asks for more than channel 0'
    held = {}
    gain = 0
    for hop in block.all_hops:
        gain = gain if hop.gain is None else hop.gain
        held[hop.edge] = gain
    back = [hop for hop in block.all_hops if hop.channel == 1 and hop.active_after and not hop.active_before]
    later = [held[edge] for edge in sorted(held) if len(back) == 2 and edge >= back[1].edge]
    yield later == [1, 0, 0, 1], f'gain at the hops after channel 1 is enabled again {later}'
    stale = [item[2] for item in block.reads if len(back) == 2 and item[0] > back[1].edge
             and item[1] == register(regmap.GAIN_REQUEST, 1)]
    yield stale[:1] == [2], f'channel 1 does not come back asking for 2 {stale}'


def check_dual_gain_jump(block):
    steps = [hop for hop in block.all_hops if hop.gain is not None]
    gains = [hop.gain for hop in steps]
    yield gains == [4, 0, 4, 0], f'gain steps {gains}'
    yield all(hop.lane == 0 for hop in steps), 'a gain step at a hop on lane 1'
    estimates = [hop.estimate for hop in captures(block)]
    yield all(isinstance(estimate, tuple) for estimate in estimates), f'estimates {estimates}'


def check_dual_overrun(block):
    for channel in range(DUAL):
        outcomes = [hop.capture for hop in per_channel(block, channel)]
        yield outcomes.count('overrun') >= 50, f'channel {channel}: {outcomes.count("overrun")} overruns'
        hops = [hop for hop in block.all_hops if hop.channel == channel]
        yield len(hops) > regmap.LIST_SIZES[DUAL], f'channel {channel}: the list does not go round'


def check_dual_detector_offsets(block):
    windows = [range(1, 8), range(8, 14)]
    for channel in range(DUAL):
        hops = [hop for hop in block.all_hops if hop.channel == channel]
        deltas = [hops[index].estimate[0] if isinstance(hops[index].estimate, tuple) else None
                  for index in windows[channel]]
        yield None not in deltas and 12 in map(abs, deltas) and 32 in map(abs, deltas), \
            f'channel {channel} estimates {deltas}'


DUAL_CHECKS = {
    'workload': check_dual_workload,
    'hop_lanes': check_dual_hop_lanes,
    'epoch_edges': check_dual_epoch_edges,
    'channel_enable': check_dual_channel_enable,
    'context_errors': check_dual_context_errors,
    'short_dwells': check_dual_short_dwells,
    'gain_step': check_dual_gain_step,
    'gain_jump': check_dual_gain_jump,
    'overrun': check_dual_overrun,
    'detector_offsets': check_dual_detector_offsets,
}

DUAL_CASES = [dual_workload, dual_hop_lanes, dual_epoch_edges, dual_channel_enable, dual_context_errors,
              dual_short_dwells, dual_gain_step, dual_gain_jump, dual_overrun, dual_detector_offsets, dual_registers]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('names', nargs='*', help='cases to write (default: all)')
    parser.add_argument('--out', default=str(ROOT / 'tests' / 'cases'))
    parser.add_argument('--channels', type=int, choices=(1, DUAL), action='append',
                        help='build only the cases of this channel count (default: both)')
    parser.add_argument('--summary', action='store_true', help='print the hops and captures of each case')
    args = parser.parse_args()
    counts = args.channels or [1, DUAL]
    sets = []
    if 1 in counts:
        sets.append((Path(args.out), CASES, CHECKS))
    if DUAL in counts:
        sets.append((Path(args.out) / 'dual', DUAL_CASES, DUAL_CHECKS))
    failed = False
    for out, cases, checks in sets:
        for make in cases:
            run = make()
            if args.names and run.name not in args.names:
                continue
            label = run.name if run.channels == 1 else f'dual/{run.name}'
            block = Block(run)
            try:
                records = block.simulate()
            except ModelError as error:
                print(f'{label}: {error}', file=sys.stderr)
                failed = True
                continue
            problems = [text for ok, text in checks.get(run.name, lambda _: [])(block) if not ok]
            if problems:
                print(f'{label}: ' + '; '.join(problems), file=sys.stderr)
                failed = True
                if not args.summary:
                    continue
            else:
                write_files(out / run.name, block.samples, records)
            hops = len(block.all_hops)
            print(f'{label}: {run.end + 1} edges, {len(records)} events, {hops} hops, '
                  f'{len(block.packets)} packets, least overrun margin '
                  f'{min((m for m, _ in block.margins), default=None)}')
            if args.summary:
                for hop in block.all_hops:
                    print(f'  ch{hop.channel} edge {hop.edge} pair {hop.pair} lane {hop.lane} epoch {hop.epoch:#x}'
                          f'{" late" if hop.late else ""} active {int(hop.active_after)} ended {hop.ended}'
                          f' {hop.capture} estimate {hop.estimate}'
                          f'{"" if hop.gain is None else f" gain {hop.gain}"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
