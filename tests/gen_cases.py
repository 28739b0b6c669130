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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('names', nargs='*', help='cases to write (default: all)')
    parser.add_argument('--out', default=str(ROOT / 'tests' / 'cases'))
    parser.add_argument('--summary', action='store_true', help='print the hops and captures of each case')
    args = parser.parse_args()
    failed = False
    for make in CASES:
        run = make()
        if args.names and run.name not in args.names:
            continue
        block = Block(run)
        try:
            records = block.simulate()
        except ModelError as error:
            print(f'{run.name}: {error}', file=sys.stderr)
            failed = True
            continue
        problems = [text for ok, text in CHECKS.get(run.name, lambda _: [])(block) if not ok]
        if problems:
            print(f'{run.name}: ' + '; '.join(problems), file=sys.stderr)
            failed = True
            continue
        write_files(Path(args.out) / run.name, block.samples, records)
        hops = len(block.all_hops)
        print(f'{run.name}: {run.end + 1} edges, {len(records)} events, {hops} hops, '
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
