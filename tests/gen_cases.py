#!/usr/bin/env python3
"""Writes every test case of the top-level testbench into tests/cases/."""

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import regmap  # noqa: E402
from model.block import ESTIMATE_PAIRS, QUIET, Block, ModelError  # noqa: E402
from model.detector import RANGE, Detector  # noqa: E402
from model.context import Entry, beats, packet_words  # noqa: E402
from model.dsp import signed_difference  # noqa: E402
from model.run import (ACCESS_SPACING, EXEC_DELAY, KIND_ESTIMATE_EDGE, KIND_READ, KIND_READ_STEPPING, Run,  # noqa: E402
                       record, write_files)
from model.transmitter import COSINE_TABLE, Transmitter, TxHop  # noqa: E402

MASK32 = 0xFFFF_FFFF
MASK48 = (1 << 48) - 1

# Frequency plan of the detector, in MHz at the ADC rate of 280 MS/s
RATE_MHZ = 280.0
BAND_MHZ = (10.0, 130.0)
HOP_STEP_MHZ = 17.5
SPACING_MHZ = 35.0
GRID_MHZ = 0.5

# Around an edge that can give an estimate, every other carrier keeps its
# distance from both dwells for EDGE_GUARD samples. The detector mixes with the
# old word for 64 samples after our hop, and the transmitter may hop 32 samples
# away from it. A dwell shorter than REFERENCE_DWELL leaves the next edge
# without a reference, and one shorter than CUT_DWELL cuts its own edge.
EDGE_GUARD = 128
REFERENCE_DWELL = 128
CUT_DWELL = 64
FOREVER = 1 << 40

# Own carrier levels, and the other carrier's from 3.5 dB below the weakest
# to 10 dB above it. Both together stay well below the ADC's full scale.
OWN_LEVELS = (300, 450)
OTHER_LEVELS = (300, 940)
FULL_SCALE = 2047

CONTEXT_STREAM = 0x100


def word(mhz):
    return round(mhz / RATE_MHZ * (1 << 32)) & MASK32


def register(offset, channel=0):
    return regmap.channel_register(channel, offset)


# Frequency plan

@dataclass
class Dwell:
    """One frequency of one carrier, from its first sample to the sample after its last."""
    carrier: object
    start: int
    end: int
    hops: list
    guard_before: int = 0
    guard_after: int = 0
    fixed: int = None

    def meets(self, other):
        return (self.start - self.guard_before < other.end + other.guard_after
                and other.start - other.guard_before < self.end + self.guard_after)

    def tune(self, mhz):
        for hop in self.hops:
            hop.freq = word(mhz) if self.fixed is None else self.fixed


def guard_edges(dwells):
    """Give both dwells of every edge that can make an estimate their guard."""
    for before, after in zip(dwells, dwells[1:]):
        if before.end - before.start >= REFERENCE_DWELL and after.end - after.start >= CUT_DWELL:
            before.guard_after = EDGE_GUARD
            after.guard_before = EDGE_GUARD


def candidates(rng, chosen, previous, met, fixed=None):
    """Up to six frequencies, in random order, that keep their distance from the dwells drawn so far.

    A dwell with a fixed word has that frequency as its only candidate, if it fits.
    """
    if fixed is None:
        steps = int((BAND_MHZ[1] - BAND_MHZ[0]) / GRID_MHZ)
        grid = BAND_MHZ[0] + (np.arange(steps) + rng.uniform()) * GRID_MHZ
    else:
        grid = np.array([fixed * RATE_MHZ / (1 << 32)])
    fits = np.ones(len(grid), dtype=bool)
    if previous is not None:
        fits &= np.abs(grid - chosen[previous]) >= HOP_STEP_MHZ
    for index in met:
        fits &= np.abs(grid - chosen[index]) >= SPACING_MHZ
    if fixed is not None:
        return [float(mhz) for mhz in grid[fits]]
    return [float(mhz) for mhz in rng.permutation(grid[fits])[:6]]


def tune(rng, *carriers):
    """Draw the frequencies of every carrier of a run segment together, dwell by dwell in time order.

    Each dwell keeps a hop step from its own carrier's dwell before it and the
    spacing from every dwell of another carrier that it meets. At a dead end
    the draw backs up one dwell and takes another of that dwell's candidates.
    """
    dwells = sorted((dwell for carrier in carriers for dwell in carrier.dwells()), key=lambda dwell: dwell.start)
    previous = []
    met = []
    last = {}
    for index, dwell in enumerate(dwells):
        previous.append(last.get(id(dwell.carrier)))
        met.append([other for other in range(index)
                    if dwells[other].carrier is not dwell.carrier and dwells[other].meets(dwell)])
        last[id(dwell.carrier)] = index

    chosen = [None] * len(dwells)
    options = [None] * len(dwells)
    index = 0
    while index < len(dwells):
        if options[index] is None:
            options[index] = candidates(rng, chosen, previous[index], met[index], dwells[index].fixed)
        if options[index]:
            chosen[index] = options[index].pop()
            index += 1
            continue
        options[index] = None
        index -= 1
        if index < 0:
            raise ModelError('no frequency plan fits these dwells')
    for dwell, mhz in zip(dwells, chosen):
        dwell.tune(mhz)


class Plan:
    """Hop list of a channel, with its transmitter's matching hops.

    The frequencies stay open until tune() draws them. origin is the reference
    epoch at sample 0, after the run's EPOCH_TRIM writes, so that a hop time
    gives the sample at which the transmitter hops.
    """

    def __init__(self, rng, amplitude=None, origin=0):
        self.rng = rng
        self.amplitude = amplitude
        self.origin = origin
        self.entries = []
        self.tx = []
        self.sent = []
        self.fixed = {}

    def hop(self, time, dwell, offset=0, amplitude=None, transmit=True, publish=True, fixed=None, phase=None,
            carrier_phase=None):
        """Entry at time and the transmitter's hop at time + offset.

        fixed gives the dwell a frequency word of its own instead of a drawn
        one, phase the entry's start phase, and carrier_phase the phase of the
        transmitter's tone at its hop.
        """
        drawn = int(self.rng.integers(0, 1 << 16))
        entry = Entry(0, dwell, time & MASK48, drawn if phase is None else phase)
        if publish:
            self.entries.append(entry)
        if not transmit:
            entry.freq = word(self.rng.uniform(*BAND_MHZ))
            return entry
        if amplitude is None:
            amplitude = self.amplitude if self.amplitude is not None else int(self.rng.integers(*OWN_LEVELS))
        tx = TxHop(time & MASK48, 0, int(self.rng.integers(0, 1 << 32)), amplitude, offset)
        if carrier_phase is not None:
            tx.phase = carrier_phase
        if fixed is not None:
            entry.freq = tx.freq = fixed
            self.fixed[id(tx)] = fixed
        self.tx.append(tx)
        self.sent.append((entry, tx))
        return entry

    def level(self, entry, sample, amplitude):
        """From sample on, the transmitter sends the entry's tone at another amplitude, with its phase running on.

        Only a dwell with a fixed word can change its level, since the drawn
        words are not known yet.
        """
        tx = next(tx for sent, tx in self.sent if sent is entry)
        if id(tx) not in self.fixed:
            raise ModelError('a level change needs a dwell with a fixed word')
        phase = (tx.phase + tx.freq * (sample - self.sample(tx))) & MASK32
        step = TxHop((sample + self.origin) & MASK48, tx.freq, phase, amplitude)
        self.tx.append(step)
        self.tx.sort(key=lambda hop: signed_difference((hop.time + hop.offset) & MASK48, self.origin & MASK48))

    def run_of(self, start, dwells, offsets=None, amplitudes=None):
        time = start
        entries = []
        for index, dwell in enumerate(dwells):
            offset = offsets[index] if offsets else 0
            amplitude = amplitudes[index] if amplitudes else None
            entries.append(self.hop(time, dwell, offset, amplitude))
            time += dwell
        return entries

    def at_times(self, times, dwell_last, offsets=None, amplitudes=None):
        """Entries at the given hop times, each dwell running to the next time."""
        entries = []
        for index, time in enumerate(times):
            dwell = times[index + 1] - time if index + 1 < len(times) else dwell_last
            offset = offsets[index] if offsets else 0
            amplitude = amplitudes[index] if amplitudes else None
            entries.append(self.hop(time, dwell, offset, amplitude))
        return entries

    def sample(self, tx):
        return signed_difference((tx.time + tx.offset) & MASK48, self.origin & MASK48)

    def dwells(self):
        sent = sorted(self.sent, key=lambda pair: self.sample(pair[1]))
        starts = [self.sample(tx) for _, tx in sent] + [FOREVER]
        dwells = [Dwell(self, starts[index], starts[index + 1], [entry, tx], fixed=self.fixed.get(id(tx)))
                  for index, (entry, tx) in enumerate(sent)]
        guard_edges(dwells)
        return dwells


class OtherCarrier:
    """A carrier that no channel tracks, hopping at samples of its own."""

    def __init__(self, rng, levels=OTHER_LEVELS):
        self.rng = rng
        self.levels = levels
        self.hops = []

    def hop(self, sample, amplitude=None):
        if amplitude is None:
            amplitude = int(self.rng.integers(*self.levels))
        self.hops.append(TxHop(sample, 0, int(self.rng.integers(0, 1 << 32)), amplitude))
        return self

    def spread(self, first, last, shortest=700, longest=2500):
        """Hops at random intervals from first to last."""
        sample = first
        while sample < last:
            self.hop(sample)
            sample += int(self.rng.integers(shortest, longest))
        return self

    def spans(self):
        ordered = sorted(self.hops, key=lambda hop: hop.time)
        ends = [hop.time for hop in ordered[1:]] + [FOREVER]
        return [(hop.time, end, hop) for hop, end in zip(ordered, ends)]

    def dwells(self):
        return [Dwell(self, first, last, [hop]) for first, last, hop in self.spans()]


class Signal(Transmitter):
    """The tracked channels' transmitters and the carriers that no channel tracks."""

    def __init__(self, channels, others=(), noise=2, seed=1):
        super().__init__(channels, noise, seed)
        self.others = list(others)

    def render(self, length, pieces_per_channel):
        total = super().render(length, pieces_per_channel)
        for other in self.others:
            for first, last, hop in other.spans():
                first, last = min(first, length), min(last, length)
                steps = np.arange(last - first, dtype=np.int64)
                phases = (hop.phase + hop.freq * steps) & MASK32
                total[first:last] += hop.amplitude * COSINE_TABLE[phases >> 20]
        return total


# Stimulus helpers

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


def samples_of(end):
    """Samples of a run segment that ends at edge end."""
    return 2 * end


COUNTERS = [register(offset) for offset in regmap.CHANNEL_COUNTERS]


# True offsets, and the reads after each estimate

def estimated(hop):
    return isinstance(hop.estimate, tuple)


def segment_bounds(run):
    segments = run.segments()
    for index, (first, e0) in enumerate(segments):
        last = segments[index + 1][0] if index + 1 < len(segments) else run.end + 1
        yield index, first, e0, last


def true_offsets(run, block):
    """[(hop, offset)] for every edge of an active channel.

    The offset is the transmitter's hop sample minus the block's hop sample,
    or None where no transmitter hops at the entry's time and frequency.
    """
    edges = []
    for index, first, e0, last in segment_bounds(run):
        transmitter = run.transmitters[index]
        pieces = block.trim_pieces(e0, 2 * max(0, last - e0))
        found = {}
        for channel, hops in enumerate(transmitter.channels):
            if hops:
                for hop, sample in zip(hops, transmitter.hop_samples(channel, pieces[channel])):
                    found[(channel, hop.time, hop.freq & MASK32)] = sample
        for hop in block.all_hops:
            if first <= hop.edge < last and hop.active_before and hop.edge + ESTIMATE_PAIRS < last:
                sample = found.get((hop.channel, hop.entry.time, hop.entry.freq & MASK32))
                edges.append((hop, None if sample is None else sample - hop.sample))
    return edges


def read_estimates(run, block, offsets=(regmap.LAST_ESTIMATE,)):
    """Read the channel's registers at offsets after each estimate, before the channel's next one.

    A read is quiet QUIET edges after the estimate, keeps ACCESS_SPACING from
    every other access and stays clear of core resets and the end of the run.
    """
    taken = sorted(edge for edge, _, _ in run.accesses)
    blocked = [(edge - QUIET - EXEC_DELAY, edge + cycles + 2) for edge, cycles in run.resets]
    first_quiet = QUIET - EXEC_DELAY + 1
    last_quiet = QUIET + EXEC_DELAY + 1
    for channel in range(run.channels):
        due = sorted(hop.edge + ESTIMATE_PAIRS for hop in block.all_hops if hop.channel == channel and estimated(hop))
        for index, edge in enumerate(due):
            limits = [run.end - QUIET - EXEC_DELAY]
            if index + 1 < len(due):
                limits.append(due[index + 1] - last_quiet)
            limits += [start for start, _ in blocked if start > edge]
            latest = min(limits)
            candidate = edge + first_quiet
            for offset in offsets:
                while candidate <= latest and (any(abs(candidate - other) < ACCESS_SPACING for other in taken)
                                               or any(start <= candidate < stop for start, stop in blocked)):
                    candidate += 1
                if candidate > latest:
                    raise ModelError(f'no room for a read of 0x{register(offset, channel):04x} after the estimate '
                                     f'at edge {edge}')
                run.read(candidate, register(offset, channel))
                taken.append(candidate)


def edge_records(edges):
    """One record per edge: channel, whether it gives an estimate, its hop edge and its true offset."""
    for hop, offset in edges:
        arg = hop.channel | (int(estimated(hop)) << 4)
        data = ((hop.edge & MASK32) << 32) | ((offset or 0) & MASK32)
        yield record(KIND_ESTIMATE_EDGE, hop.edge + ESTIMATE_PAIRS, arg, data)


# Registers that a run reads after every estimate besides LAST_ESTIMATE
READ_AFTER_ESTIMATE = {'detector_offsets': [regmap.LAST_TRIM]}


def logged(method):
    """Detector.block that also keeps each block's power and the reference that judged it."""
    def block(detector, k, value):
        method(detector, k, value)
        detector.__dict__.setdefault('log', {})[k] = (detector.powers[k], detector.reference)
    return block


def detector_of(block, hop):
    for channels in block.segment_states:
        for ch in channels:
            if any(other is hop for other in ch.hops):
                return ch.detector
    return None


def build(make, stepping=None):
    """Run the model twice, the second time with the reads after the estimates, and add the edge records.

    A run may list in run.settle the writes that take their values from the
    first pass, such as a threshold set to an edge's own reference.
    """
    run = make()
    if stepping is not None:
        run.stepping = stepping
    block = Block(run)
    block.simulate()
    for settle in getattr(run, 'settle', []):
        settle(block)
    read_estimates(run, block, [regmap.LAST_ESTIMATE] + READ_AFTER_ESTIMATE.get(run.name, []))

    # The second pass keeps every block's power for the checks
    block = Block(run)
    method = Detector.block
    Detector.block = logged(method)
    try:
        records = block.simulate()
    finally:
        Detector.block = method
    edges = true_offsets(run, block)
    records = sorted(records + list(edge_records(edges)), key=lambda value: (value >> 88) & MASK32)
    return run, block, records, edges


def merge_steppings(builds):
    """Records of a case that both steppings of the released block run.

    The two builds must agree in their samples and in every record but
    register reads, and a read whose value differs becomes a record with
    both values (kind 0x07), from which the bench takes its own stepping's.
    """
    (_, first, records, _), (_, second, others, _) = builds
    if first.samples != second.samples or len(records) != len(others):
        raise ModelError('the stimulus differs between the steppings')
    merged = []
    for mine, theirs in zip(records, others):
        if mine == theirs:
            merged.append(mine)
            continue
        edge = (mine >> 88) & MASK32
        same_read = mine >> 120 == theirs >> 120 == KIND_READ and mine >> 64 == theirs >> 64
        mask = (mine >> 32) & MASK32
        lanes = [(mask >> (8 * lane)) & 0xFF for lane in range(4)]
        if not same_read or (theirs >> 32) & MASK32 != mask or any(byte not in (0, 0xFF) for byte in lanes):
            raise ModelError(f'record at edge {edge} differs between the steppings')
        address = (mine >> 64) & 0xFFFF
        chosen = sum(1 << lane for lane, byte in enumerate(lanes) if byte)
        merged.append(record(KIND_READ_STEPPING, edge, address | (chosen << 16),
                             ((theirs & MASK32) << 32) | (mine & MASK32)))
    return merged


def steppings_of(make, channels):
    """Steppings that run a case: both for the released block, unless the case names its own."""
    if channels > 1:
        return (regmap.default_stepping(channels),)
    return getattr(make, 'steppings', regmap.STEPPINGS)


def check_signal(block, edges):
    """Checks that every case must pass."""
    lanes = [value >> shift & 0xFFF for value in block.samples for shift in (0, 12)]
    yield 0x7FF not in lanes and 0x800 not in lanes, 'the ADC clips'
    missing = [hop.edge for hop, offset in edges if estimated(hop) and offset is None]
    yield not missing, f'estimates at edges {missing}, where no transmitter hops'
    outside = [hop.edge for hop, offset in edges if estimated(hop) and offset is not None and abs(offset) > RANGE]
    yield not outside, f'estimates at edges {outside}, whose true offsets lie outside the estimate\'s range'


def offset_error(edges):
    errors = [abs(hop.estimate[0] - offset) for hop, offset in edges if estimated(hop)]
    return max(errors) if errors else None


# Cases of the released block

def workload():
    """The channel hops every 4,096 samples, its list sent ahead in three packets."""
    rng = np.random.default_rng(101)
    run = Run('workload', 22_600)
    plan = Plan(rng)
    offsets = [0, 4, 4, 0, -4, -4, 0, 4, 0, -4, 0]
    entries = plan.run_of(1208, [4096] * 11, offsets)
    other = OtherCarrier(rng).spread(0, samples_of(run.end))
    tune(rng, plan, other)

    # Trimming stays off, so every dwell is 4,096 samples long and gives 256
    # outputs, and the true offsets are the transmitter's own.
    run.write(20, regmap.CONTROL, 0x1)
    run.write(80, register(regmap.DETECT_CONTROL), 0)

    # Packets of three, four and four entries, an odd number of edges apart
    edge = 100
    for count, (first, last) in enumerate(((0, 3), (3, 7), (7, 11))):
        edge = publish(run, edge, entries[first:last], count) + 4_999
    edge = reads(run, 21_800, COUNTERS)
    reads(run, edge, [regmap.CTX_ACCEPT_COUNT, regmap.CTX_DROP_COUNT])
    run.transmitters.append(Signal([plan.tx], [other], seed=11))
    return run


def hop_lanes():
    """Short dwells of odd and even length, so hops land on both lanes."""
    rng = np.random.default_rng(202)
    run = Run('hop_lanes', 5_600)
    plan = Plan(rng)
    dwells = [601, 600, 599, 602, 597, 604, 601, 598, 603, 600, 605, 596, 600, 600]
    entries = plan.run_of(1001, dwells)
    other = OtherCarrier(rng).spread(0, samples_of(run.end))
    tune(rng, plan, other)
    run.write(20, regmap.CONTROL, 0x1)
    publish(run, 100, entries)
    reads(run, 5_000, [register(regmap.HOP_COUNT), register(regmap.LATE_COUNT)])
    run.transmitters.append(Signal([plan.tx], [other], seed=12))
    return run


def epoch_edges():
    """Odd register trim, a detector trim that jumps a hop time and a late entry, across the 48-bit wrap."""
    rng = np.random.default_rng(303)
    run = Run('epoch_edges', 8_000)

    # A trim of -5,000 before the first hop puts the counter just below 2^48,
    # so the hop times below straddle the wrap.
    base = (1 << 48) - 5000
    plan = Plan(rng, origin=base)

    # An odd trim between the first hops, then a transmitter that runs 12
    # samples early ahead of a 100-sample dwell, so that the detector's trim of
    # about +12 carries the counter past the next hop time. The hop times are
    # even, so after the odd trim the estimating hop is on lane 1, and its trim
    # must still land on pair 48 after it. Trimming stays off until then, so
    # that the earlier estimates cannot move the lanes.
    first = plan.run_of(base + 1000, [1000, 1000, 1000])
    jump = plan.run_of(base + 4004, [4096, 100, 1000], [0, -12, -12])

    # The channel starves after its last dwell, then an entry arrives after its
    # time. It fires 16 pairs after the pair of its packet's last beat, and its
    # transmitter hops five samples later, so that the edge's true offset lies
    # in the estimate's range. After both trims the reference epoch is the
    # sample minus 4,997.
    late_edge = 5_300 + 3
    late_sample = 2 * (late_edge - 10 + 16)
    late_time = base + 9_500
    late = plan.hop(late_time, 1000, signed_difference((late_sample + 5 - 4997) & MASK48, late_time))
    other = OtherCarrier(rng).spread(0, samples_of(run.end))
    tune(rng, plan, other)

    run.write(20, regmap.CONTROL, 0x1)
    run.write(80, register(regmap.DETECT_CONTROL), 0)
    run.write(140, register(regmap.EPOCH_TRIM), -5000)
    publish(run, 200, first + jump)
    run.write(1_200, register(regmap.EPOCH_TRIM), 3)
    reads(run, 1_300, [register(regmap.EPOCH_LO), register(regmap.EPOCH_HI), register(regmap.EPOCH_TRIM)])
    run.write(2_700, register(regmap.DETECT_CONTROL), 1)
    reads(run, 3_200, [register(regmap.EPOCH_LO), register(regmap.EPOCH_HI)])
    assert publish(run, late_edge - 3, [late]) == late_edge + 1
    edge = reads(run, 7_000, [register(regmap.HOP_COUNT), register(regmap.LATE_COUNT),
                              register(regmap.STARVED_COUNT), register(regmap.LAST_TRIM)])
    reads(run, edge, [register(regmap.EPOCH_LO), register(regmap.EPOCH_HI)])
    run.transmitters.append(Signal([plan.tx], [other], seed=13))
    return run


def channel_enable():
    """Disable and re-enable before a hop, disable with a capture waiting, then a late first hop."""
    rng = np.random.default_rng(404)
    run = Run('channel_enable', 14_000)
    plan = Plan(rng)

    # The channel is disabled before its second hop, whose dwell lasts until
    # the entry after it, and is re-enabled in time for that entry. The
    # transmitter keeps hopping.
    entries = plan.run_of(1200, [2048, 4096])
    plan.hop(5296, 2048, publish=False)
    entries += plan.run_of(7344, [2048] * 5) + [plan.hop(7344 + 5 * 2048, 40_000)]
    late = plan.hop(19_000, 4096, 0)
    other = OtherCarrier(rng).spread(0, samples_of(run.end))
    tune(rng, plan, other)
    run.write(20, regmap.CONTROL, 0x1)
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
    run.transmitters.append(Signal([plan.tx], [other], seed=14))
    return run


def context_errors():
    """Malformed context packets and a core reset in mid-packet leave the live list alone."""
    rng = np.random.default_rng(505)
    run = Run('context_errors', 9_000)
    reset_edge = 5_700
    plan = Plan(rng)
    stray = Plan(rng)
    good = plan.run_of(2000, [1024] * 4)

    # The first entry of the second good packet has bit 6 of its start phase set
    more = plan.run_of(2000 + 4 * 1024, [1024] * 2)
    more[0].phase |= 0x40
    other = OtherCarrier(rng).spread(0, samples_of(reset_edge))
    tune(rng, plan, other)
    run.write(20, regmap.CONTROL, 0x1)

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
    # third, while the parser still holds a row for the table.
    publish(run, 1_300, more)
    reads(run, 5_300, [regmap.CTX_DROP_COUNT, regmap.CTX_ACCEPT_COUNT, register(regmap.HOP_COUNT),
                       register(regmap.LATE_COUNT)])
    cut = packet_words(stream, [stray.hop(20_000 + 1024 * i, 1024, transmit=False, publish=False) for i in range(3)])
    cut_beats = beats(cut)
    run.send_beats(reset_edge - 5, cut_beats[:5])
    run.core_reset(reset_edge, 8)
    run.send_beats(reset_edge + 40, cut_beats[5:])
    run.transmitters.append(Signal([plan.tx], [other], seed=15))

    # After the reset: the resumed tail is dropped, then one good packet.
    after = Plan(rng)
    base = reset_edge + 8 + 2
    fresh = after.run_of(1400, [1024] * 3)
    other_after = OtherCarrier(rng).spread(0, samples_of(run.end - base))
    tune(rng, after, other_after)
    run.write(base + 40, regmap.CONTROL, 0x1)
    publish(run, base + 200, fresh)
    reads(run, base + 2_600, [regmap.CTX_DROP_COUNT, regmap.CTX_ACCEPT_COUNT, register(regmap.HOP_COUNT),
                              register(regmap.LIST_STATUS), register(regmap.PACKET_COUNT)])
    run.transmitters.append(Signal([after.tx], [other_after], seed=16))
    return run


def short_dwells():
    """Dwells shorter than a full capture, and the first edges after a reset."""
    rng = np.random.default_rng(606)
    run = Run('short_dwells', 10_900)
    reset_edge = 5_400
    plan = Plan(rng)
    entries = plan.run_of(1200, [4096, 4096, 8192])
    other = OtherCarrier(rng).spread(0, samples_of(reset_edge))
    tune(rng, plan, other)
    run.write(20, regmap.CONTROL, 0x1)
    publish(run, 100, entries)
    run.core_reset(reset_edge, 8)
    run.transmitters.append(Signal([plan.tx], [other], seed=17))

    after = Plan(rng)
    base = reset_edge + 8 + 2
    dwells = [16, 1024, 1024, 600, 1024, 4096, 16, 17, 1024, 1000]
    entries = after.run_of(800, dwells)
    other_after = OtherCarrier(rng).spread(0, samples_of(run.end - base))
    tune(rng, after, other_after)
    run.write(base + 40, regmap.CONTROL, 0x1)
    publish(run, base + 100, entries)
    reads(run, base + 5_000, [register(regmap.HOP_COUNT), register(regmap.PACKET_COUNT),
                              register(regmap.OVERRUN_COUNT)])
    run.transmitters.append(Signal([after.tx], [other_after], seed=18))
    return run


# A gain change lands this many samples after the hop sample of its strobe,
# inside the detector's window around the edge. The derivative stores its
# limit of 27 for this value, and its changes land 27 samples after the hop.
GAIN_STEP_LATENCY = 42

# GAIN_HIGH of the gain runs, and the tones that ask for attenuations 0, 1
# and 2. The tones stay low enough that the other carrier, at up to 10 dB
# above the weakest of them, never clips the ADC.
GAIN_STEP_HIGH = 0x0040_0000
GAIN_TONES = (200, 400, 800)


def gain_step():
    """The tone grows and shrinks, so the attenuation steps 0, 1, 2 and back down inside the detector's window."""
    rng = np.random.default_rng(707)
    run = Run('gain_step', 12_200)
    plan = Plan(rng)
    quiet, loud, louder = GAIN_TONES
    amplitudes = [quiet, quiet, quiet, loud, loud, louder, louder, loud, quiet, quiet, quiet]
    entries = plan.run_of(1200, [2048] * len(amplitudes), amplitudes=amplitudes)
    other = OtherCarrier(rng, (quiet, int(quiet * 3.16))).spread(0, samples_of(run.end))
    tune(rng, plan, other)
    run.write(20, regmap.CONTROL, 0x1)
    run.write(80, regmap.GAIN_HIGH, GAIN_STEP_HIGH)
    run.write(140, regmap.FE_LATENCY, GAIN_STEP_LATENCY)
    publish(run, 200, entries)
    edge = 0
    for index in range(len(amplitudes) - 1):
        edge = max(edge, hop_edge(1200 + 2048 * index) + 160)
        edge = reads(run, edge, [regmap.GAIN_STEP, register(regmap.GAIN_REQUEST)])
    reads(run, 11_400, [register(regmap.LAST_TRIM)])
    run.transmitters.append(Signal([plan.tx], [other], seed=19))
    return run


# FE_LATENCY written far above every channel count's limit. Stepping A1 and
# the derivative store the limit (59 or 27), so the front end and the
# detectors place each gain change at 2p + the limit. Stepping A0 stores 200,
# and its detectors take the old attenuation for the 141 samples after the
# front end has changed it.
LATE_LATENCY = 200
LATE_TONES = (GAIN_TONES[0], GAIN_TONES[2])


def late_latency():
    """FE_LATENCY written above the limit, and the attenuation steps from 0 to 2 and back to 0."""
    rng = np.random.default_rng(1332)
    run = Run('late_latency', 10_400, stepping='A1')
    plan = Plan(rng)
    quiet, loud = LATE_TONES
    amplitudes = [quiet, quiet, loud, loud, quiet, quiet, quiet, quiet, quiet]
    entries = plan.run_of(1200, [2048] * len(amplitudes), amplitudes=amplitudes)
    other = OtherCarrier(rng, (quiet, int(quiet * 3.16))).spread(0, samples_of(run.end))
    tune(rng, plan, other)

    # The estimate after the loud dwells asks for 2, and the next hop sets
    # it. The first quiet dwell asks for 0 again, and the hop after it drops
    # the attenuation by 12 dB. The reference blocks of the dwell that follows
    # start 96 samples after that hop, inside the 141 samples that an A0
    # detector would scale 16 times too high.
    run.write(20, regmap.CONTROL, 0x1)
    run.write(80, regmap.GAIN_HIGH, GAIN_STEP_HIGH)
    run.write(140, regmap.FE_LATENCY, LATE_LATENCY)
    run.read(200, regmap.FE_LATENCY)
    publish(run, 260, entries)
    edge = 0
    for index in range(1, len(amplitudes)):
        edge = max(edge, hop_edge(1200 + 2048 * index) + 160)
        edge = reads(run, edge, [regmap.GAIN_STEP, register(regmap.GAIN_REQUEST)])
    reads(run, edge, [register(regmap.LAST_TRIM), regmap.FE_LATENCY])
    run.transmitters.append(Signal([plan.tx], [other], seed=31))
    return run


late_latency.steppings = ('A1',)


def overrun():
    """pkt_ready held low until captures overrun; the packets that go out are whole."""
    rng = np.random.default_rng(808)
    run = Run('overrun', 12_400)
    plan = Plan(rng)

    # While both banks are held, a burst of 120 short dwells overruns, and the
    # 129 entries take the list once round. The second packet fills the list.
    dwells = [2048] * 6 + [24] * 120 + [2048] * 3
    entries = plan.run_of(1200, dwells)
    other = OtherCarrier(rng).spread(0, samples_of(run.end))
    tune(rng, plan, other)
    run.write(20, regmap.CONTROL, 0x1)
    publish(run, 100, entries[:66])
    publish(run, 1_000, entries[66:])
    reads(run, 1_300, [register(regmap.LIST_STATUS)])
    run.pkt_ready(1_800, 0)
    run.pkt_ready(8_500, 1)
    reads(run, 11_500, [register(regmap.OVERRUN_COUNT), register(regmap.PACKET_COUNT), register(regmap.HOP_COUNT),
                        register(regmap.LIST_STATUS)])
    run.transmitters.append(Signal([plan.tx], [other], seed=20))
    return run


# True offsets that detector_offsets sweeps with trimming off, then the
# transmitter's offsets while the counter follows it. Each offset of 0 after
# a trim gives the negative of the trim before it, so the true offsets there
# are about -12, 12, 20, -20, -28 and 28. The estimates are a few samples off,
# so larger ones could leave the estimate's range.
OFFSET_SWEEP = [-32, -29, -24, -18, -13, -8, -5, -2, 0, 1, 3, 6, 10, 15, 21, 26, 30, 32]
OFFSET_TRACKING = [-12, 0, 20, 0, -28, 0]
OFFSET_DWELL = 1024
OWN_WEAK = 330


def sweep_times(start, count, odd_every=3):
    """Hop times OFFSET_DWELL apart, every third one odd so that it lands on lane 1."""
    return [start + OFFSET_DWELL * index + int(index % odd_every == 1) for index in range(count)]


def detector_offsets():
    """With trimming off the transmitter sweeps its offset across the estimate's range, then the counter follows it."""
    rng = np.random.default_rng(909)
    run = Run('detector_offsets', 14_000)
    plan = Plan(rng, OWN_WEAK)

    # The first hop has no estimate. One edge after trimming is turned off
    # again shows LAST_TRIM back at 0.
    offsets = [0] + OFFSET_SWEEP + OFFSET_TRACKING + [9]
    times = sweep_times(1200, len(offsets))
    plan.at_times(times, OFFSET_DWELL, offsets)

    # The other carrier hops at its own times, once three samples after our
    # hop, and is 10 dB above our carrier in every other dwell.
    near = 8
    samples = [0, times[3] + 517, times[6] - 300, times[near] + 3, times[11] + 450, times[15] - 200,
               times[18] + 610, times[21] + 300, times[24] - 350]
    other = OtherCarrier(rng)
    for index, sample in enumerate(samples):
        other.hop(sample, int(OWN_WEAK * 3.16) if index % 2 == 0 else None)
    tune(rng, plan, other)

    # LAST_TRIM is read after every estimate with LAST_ESTIMATE
    run.write(20, regmap.CONTROL, 0x1)
    run.write(80, register(regmap.DETECT_CONTROL), 0)
    publish(run, 140, plan.entries)
    on = len(OFFSET_SWEEP)
    run.write(hop_edge(times[on]) + 400, register(regmap.DETECT_CONTROL), 1)
    run.write(hop_edge(times[on + len(OFFSET_TRACKING)]) + 400, register(regmap.DETECT_CONTROL), 0)
    run.transmitters.append(Signal([plan.tx], [other], seed=21))
    exact_edges(run, rng, 14_400)
    return run


# Exact edges
# detector_offsets ends with a segment after a core reset that has no noise
# and no other carrier, so that we can place the detector's sums exactly on
# its thresholds. The first dwell is a tone at 70 MHz with carrier phase 0:
# the ADC sees A, 0, -A, 0, and the detector's products repeat on every other
# sample. Every 31-tap window of the tone then gives the same power, and a
# window that holds the tone at half its level gives exactly a quarter of it
# when the level is a multiple of 256, since the detector's rounded values are
# then exact at both levels.
EXACT_LEVEL = 256
QUARTER_RATE = 1 << 30
EXACT_START = 1000
DIP_TIME = 1512
EXACT_DWELL = 800

# The second dwell's word is one below a multiple of 2^26, and its start
# phase has 1 in its low 10 bits. Every lane-1 phase of the dwell then lies
# just past a step of the detector's 6-bit table, and its upper half is lane
# 0's plus the word's plus a carry from the lower half.
STEP_WORD = (25 << 26) - 1


def exact_dip(plan, start, time):
    """A tone at 70 MHz from start to our hop at time, which halves for the 35 samples that blocks k_h - 5 and
    k_h - 4 cover. Both blocks then sit exactly on the threshold and are not low."""
    tone = plan.hop(start, time - start, amplitude=EXACT_LEVEL, fixed=QUARTER_RATE, carrier_phase=0)
    plan.level(tone, time - 47, EXACT_LEVEL // 2)
    plan.level(tone, time - 12, EXACT_LEVEL)


def step_phase(rng):
    return (int(rng.integers(0, 1 << 6)) << 10) | 1


def thresholds(run, base, edges):
    """Set MIN_POWER, 80 edges before each listed hop, to that edge's reference plus extra.

    The reference comes from the model's first pass. An edge at its own
    reference must give an estimate and one above it none, and since no
    estimate brings a read of its own, a LAST_ESTIMATE read follows the second
    kind.
    """
    def settle(block):
        hops = {(hop.channel, hop.entry.time): hop for hop in block.all_hops if hop.edge > base}
        for channel, entry, extra in edges:
            hop = hops[(channel, entry.time)]
            run.write(hop.edge - 80, regmap.MIN_POWER, hop.estimate[2] + extra)
            if extra:
                run.read(hop.edge + 200, register(regmap.LAST_ESTIMATE, channel))

    run.settle = [settle]
    run.exact = (base, edges)


def exact_edges(run, rng, reset_edge):
    """A dip to exactly the threshold before one edge, then MIN_POWER at an edge's reference and one above."""
    run.core_reset(reset_edge, 8)
    base = reset_edge + 8 + 2
    plan = Plan(rng)

    # The transmitter hops 12 samples after the dip edge, so the search must
    # go past the dip to find it.
    exact_dip(plan, EXACT_START, DIP_TIME)
    plan.hop(DIP_TIME, EXACT_DWELL, 12, fixed=STEP_WORD, phase=step_phase(rng))
    at = plan.hop(DIP_TIME + EXACT_DWELL, EXACT_DWELL, -5)
    above = plan.hop(DIP_TIME + 2 * EXACT_DWELL, 1000, 7)
    tune(rng, plan)
    run.write(base + 40, regmap.CONTROL, 0x1)
    run.write(base + 100, register(regmap.DETECT_CONTROL), 0)
    publish(run, base + 200, plan.entries)
    thresholds(run, base, [(0, at, 0), (0, above, 1)])
    run.end = base + (DIP_TIME + 2 * EXACT_DWELL) // 2 + 400
    run.transmitters.append(Signal([plan.tx], noise=0))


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
                       regmap.PACKET_COUNT, regmap.LAST_ESTIMATE]
    edge = reads(run, edge, global_registers)
    edge = reads(run, edge, [register(offset) for offset in channel_offsets])

    # Where a second channel's block would be, and other unused addresses
    unused = [register(offset, regmap.CHANNELS) for offset in (regmap.CTX_STREAM_ID, regmap.PKT_STREAM_ID,
                                                               regmap.LIST_STATUS, regmap.HOP_COUNT,
                                                               regmap.LAST_ESTIMATE)]
    edge = reads(run, edge, unused + [0x0038, 0x00FC, 0x013C, 0x01FC, 0x1000])

    # Writes and read-back, then the defaults again
    patterns = [(regmap.FE_LATENCY, 0xA5), (regmap.GAIN_HIGH, 0x5A5A_A5A5), (regmap.MIN_POWER, 0x0123_4567),
                (register(regmap.DETECT_CONTROL), 0), (register(regmap.PKT_STREAM_ID), 0xFEDC_BA98),
                (register(regmap.EPOCH_TRIM), 0x8000_0001), (register(regmap.LAST_ESTIMATE), 0x7FFF_8001),
                (regmap.ID, 0), (regmap.CONFIG, 0xFFFF_FFFF), (regmap.CONTROL, 0xFFFF_FFFE),
                (unused[0], 0x0000_0100), (unused[1], 0xFEDC_BA98)]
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
    plan = Plan(rng)
    start = 2 * (edge - 10) + 1600
    entries = plan.run_of(start, [1024] * 4)
    other = OtherCarrier(rng).spread(0, start + 8192)
    tune(rng, plan, other)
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
    edge = stepping_registers(run, edge)
    run.end = edge + 300
    run.transmitters.append(Signal([plan.tx], [other], seed=22))
    return run


def stepping_registers(run, edge):
    """REVISION and a write to it, then FE_LATENCY written at, just above and far above the limit, and with
    the limit in bits 7:0 under set upper bits, each read back."""
    limit = regmap.LATENCY_LIMITS[run.channels]
    edge = reads(run, edge, [regmap.REVISION])
    for address, value in [(regmap.REVISION, 0xFFFF_FF5A), (regmap.FE_LATENCY, limit),
                           (regmap.FE_LATENCY, limit + 1), (regmap.FE_LATENCY, 0xFF),
                           (regmap.FE_LATENCY, 0x0001_FF00 | limit)]:
        run.write(edge, address, value)
        run.read(edge + 60, address)
        edge += 120
    return edge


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
    yield all(estimated(hop) for hop in captures(block)), 'an edge without an estimate'


def check_late_latency(run, block, edges):
    """The attenuation steps 0, 2, 0, every edge gives an estimate but those of a gain change at two channels,
    and an A0 block, whose detectors follow the 200 written while the front end follows the stored limit,
    shows a difference at the ports."""
    steps = {hop.edge: hop.gain for hop in block.all_hops if hop.gain is not None}
    gains = [gain for _, gain in sorted(steps.items())]
    yield gains == [2, 0], f'gain steps {gains}'
    expected = ['mixed' if run.channels > 1 and hop.edge in steps else 'estimate' for hop in captures(block)]
    outcomes = ['estimate' if estimated(hop) else hop.estimate for hop in captures(block)]
    yield outcomes == expected, f'estimates {outcomes}'
    prediction = stepping_prediction(run, 'A0', regmap.LATENCY_LIMITS[run.channels])
    run.prediction = observable_differences(block, prediction)
    yield run.prediction, 'an A0 block would pass this case'


def stepping_prediction(run, stepping, front_end_latency):
    """The model at another stepping on the same stimulus, with the front end held at the given latency.

    The margin checks at the end of the run may refuse its outcome, which is
    still what that block would do.
    """
    saved = run.stepping, run.front_end_latency
    run.stepping, run.front_end_latency = stepping, front_end_latency
    block = Block(run)
    try:
        block.simulate()
    except ModelError:
        pass
    finally:
        run.stepping, run.front_end_latency = saved
    return block


def observable_differences(block, other):
    """What the bench would see differ between two blocks: hop strobes, gain steps and estimates."""
    out = []
    for mine, theirs in zip(block.all_hops, other.all_hops):
        if (mine.channel, mine.edge) != (theirs.channel, theirs.edge):
            out.append(f'channel {theirs.channel} hop strobe after edge {theirs.edge + 2}, '
                       f'expected after {mine.edge + 2}')
            break
        if mine.gain != theirs.gain:
            out.append(f'gain step {theirs.gain} at the hop of edge {theirs.edge}, expected {mine.gain}')
        if estimated(mine) != estimated(theirs) or (estimated(mine) and mine.estimate[0] != theirs.estimate[0]):
            show = [hop.estimate[0] if estimated(hop) else hop.estimate for hop in (theirs, mine)]
            out.append(f'channel {theirs.channel} estimate {show[0]} at the hop of edge {theirs.edge}, '
                       f'expected {show[1]}')
    return out


def check_overrun(block):
    outcomes = [hop.capture for hop in captures(block)]
    yield outcomes.count('overrun') == 121, f'{outcomes.count("overrun")} overruns'
    yield len(block.all_hops) > regmap.LIST_SIZE, 'the list does not go round'


def other_carriers(run, channel):
    """(hop sample, amplitude) of every carrier besides the channel's own, in a run without EPOCH_TRIM writes."""
    transmitter = run.transmitters[0]
    out = [(hop.time, hop.amplitude) for other in transmitter.others for hop in other.hops]
    for index, hops in enumerate(transmitter.channels):
        if index != channel:
            out += [(hop.time + hop.offset, hop.amplitude) for hop in hops]
    return sorted(out)


def check_offset_sweep(run, edges, channel):
    """The channel's estimated edges cover the estimate's range on both lanes, with the other carrier close and strong."""
    measured = [(hop, offset) for hop, offset in edges if hop.channel == channel and estimated(hop)]
    offsets = [offset for _, offset in measured]
    yield offsets and min(offsets) <= -30 and max(offsets) >= 30, f'channel {channel}: true offsets {offsets}'
    yield any(abs(offset) <= 2 for offset in offsets), f'channel {channel}: no true offset near 0'
    yield {hop.lane for hop, _ in measured} == {0, 1}, f'channel {channel}: estimates on one lane only'
    others = other_carriers(run, channel)
    near = [hop for hop, _ in measured if any(abs(sample - hop.sample) <= 8 for sample, _ in others)]
    yield near, f'channel {channel}: the other carrier never hops within 8 samples of an estimated edge'
    strong = []
    for hop, _ in measured:
        level = [amplitude for sample, amplitude in others if sample <= hop.sample]
        if level and level[-1] >= 2.8 * own_level(run, hop):
            strong.append(hop)
    yield strong, f'channel {channel}: the other carrier is never 9 dB above ours at an estimated edge'


def own_level(run, hop):
    for tx in run.transmitters[0].channels[hop.channel]:
        if tx.time == hop.entry.time:
            return tx.amplitude
    return 0


def check_detector_offsets(run, block, edges):
    base = run.exact[0]
    yield from check_offset_sweep(run, [(hop, offset) for hop, offset in edges if hop.edge < base], 0)
    trims = [hop.estimate[1] for hop in captures(block) if estimated(hop)]
    yield sum(trim != 0 for trim in trims) == len(OFFSET_TRACKING), f'trims {trims}'
    yield from check_exact_edges(run, block, edges, 0)


def check_exact_edges(run, block, edges, channel):
    """The dip sits exactly on the threshold, and MIN_POWER lets an edge at its own reference through."""
    base, thresholds_set = run.exact
    hops = {(hop.channel, hop.entry.time): (hop, offset) for hop, offset in edges if hop.edge > base}
    dip, offset = hops[(channel, DIP_TIME)]
    log = detector_of(block, dip).log
    first = (dip.sample >> 2) - 5
    levels = [4 * log[k][0] - log[k][1] for k in range(first - 1, first + 2)]
    yield levels[0] > 0 and levels[1:] == [0, 0], f'channel {channel}: 4 P - R around the dip is {levels}'
    yield estimated(dip) and abs(dip.estimate[0] - offset) <= 4, \
        f'channel {channel}: the dip edge gives {dip.estimate}, true offset {offset}'
    for edge_channel, entry, extra in thresholds_set:
        hop = hops[(edge_channel, entry.time)][0]
        outcome = 'none' if extra else 'an estimate'
        yield estimated(hop) != bool(extra), \
            f'channel {edge_channel}: the edge at its reference plus {extra} gives {hop.estimate}, not {outcome}'


CHECKS = {
    'workload': check_workload,
    'hop_lanes': check_hop_lanes,
    'epoch_edges': check_epoch_edges,
    'channel_enable': check_channel_enable,
    'context_errors': check_context_errors,
    'short_dwells': check_short_dwells,
    'gain_step': check_gain_step,
    'overrun': check_overrun,
}

RUN_CHECKS = {
    'detector_offsets': check_detector_offsets,
    'late_latency': check_late_latency,
}

CASES = [workload, hop_lanes, epoch_edges, channel_enable, context_errors, short_dwells, gain_step, overrun,
         detector_offsets, registers, late_latency]


# Two-carrier derivative
# The same runs at two channels, with list size 64. Each channel's carrier is
# the other channel's other carrier, so both plans are drawn together.

DUAL = 2


def both(offset):
    return [register(offset, channel) for channel in range(DUAL)]


def dual_workload():
    """Both channels hop together every 4,096 samples, their lists sent ahead in alternating packets."""
    rng = np.random.default_rng(111)
    run = Run('workload', 23_000, channels=DUAL)
    plans = [Plan(rng), Plan(rng)]
    offsets = [0, 4, 4, 0, -4, -4, 0, 4, 0, -4, 0]
    entries = [plan.run_of(1208, [4096] * 11, offsets) for plan in plans]
    tune(rng, *plans)

    # Trimming stays off on both, so the channels keep hopping in the same cycle
    run.write(20, regmap.CONTROL, 0x3)
    run.write(80, register(regmap.DETECT_CONTROL), 0)
    run.write(140, register(regmap.DETECT_CONTROL, 1), 0)

    edge = 200
    for count, (first, last) in enumerate(((0, 3), (3, 7), (7, 11))):
        for channel in range(DUAL):
            edge = publish(run, edge, entries[channel][first:last], count, CONTEXT_STREAM + channel) + 3
        edge += 4_990
    edge = reads(run, 21_900, [register(offset, channel) for channel in range(DUAL)
                               for offset in regmap.CHANNEL_COUNTERS])
    reads(run, edge, [regmap.CTX_ACCEPT_COUNT, regmap.CTX_DROP_COUNT])
    run.transmitters.append(Signal([plan.tx for plan in plans], seed=31))
    return run


def dual_hop_lanes():
    """Channel 1 joins one hop later, then hops in the same cycle as channel 0 or a sample or two apart."""
    rng = np.random.default_rng(212)
    run = Run('hop_lanes', 5_600, channels=DUAL)
    plans = [Plan(rng), Plan(rng)]
    dwells = [601, 600, 599, 602, 597, 604, 601, 598, 603, 600, 605, 596, 600, 600]
    first = plans[0].run_of(1001, dwells)
    times = [entry.time for entry in first]

    # The hops in the same cycle come first. The order of two captures a few
    # cycles apart is free, and so is the round robin's place after them, so
    # a pair of the same cycle after them would have no known order.
    skew = [0, 0, 0, 0, 0, 1, 2, -1, 1, -2, 3, 1, -3]
    later = plans[1].at_times([time + delta for time, delta in zip(times[1:], skew)], 600)
    tune(rng, *plans)

    # Trimming stays off on both, so that the skews between the channels hold
    run.write(20, regmap.CONTROL, 0x3)
    run.write(80, register(regmap.DETECT_CONTROL), 0)
    run.write(140, register(regmap.DETECT_CONTROL, 1), 0)
    edge = publish(run, 200, first) + 3
    publish(run, edge, later, stream=CONTEXT_STREAM + 1)
    reads(run, 5_000, [register(offset, channel) for channel in range(DUAL)
                       for offset in (regmap.HOP_COUNT, regmap.LATE_COUNT)])
    run.transmitters.append(Signal([plan.tx for plan in plans], seed=32))
    return run


def dual_epoch_edges():
    """Each channel has its own trims across the 48-bit wrap, so their hops land a few samples apart."""
    rng = np.random.default_rng(313)
    run = Run('epoch_edges', 8_000, channels=DUAL)
    base = (1 << 48) - 5000
    plans = [Plan(rng, origin=base), Plan(rng, origin=base - 1)]

    # Channel 0 is trimmed by an odd amount and channel 1 by one more, so
    # channel 1 hops a sample later (lane 1 of the same pair) until the odd
    # writes move both. Both transmitters then run 12 samples early ahead of a
    # 100-sample dwell, and each detector trim makes that channel's next hop
    # late. Trimming stays off until then, so that the estimates before cannot
    # move the lanes.
    lists = []
    for plan in plans:
        first = plan.run_of(base + 1000, [1000, 1000, 1000])
        jump = plan.run_of(base + 4004, [4096, 100, 1000], [0, -12, -12])
        lists.append(first + jump)

    # Both starve after their last dwell, then each gets an entry after its
    # time, and each transmitter hops five samples after the late hop. After
    # the trims the reference epoch is the sample minus 4,997 on channel 0 and
    # minus 4,996 on channel 1.
    late_edges = [5_303, 5_310]
    late_time = base + 9_500
    late = []
    for channel, plan in enumerate(plans):
        sample = 2 * (late_edges[channel] - 10 + 16)
        late.append(plan.hop(late_time, 1000, signed_difference((sample + 5 - 4997 + channel) & MASK48, late_time)))
    tune(rng, *plans)

    run.write(20, regmap.CONTROL, 0x3)
    run.write(80, register(regmap.EPOCH_TRIM, 1), -5001)
    run.write(140, register(regmap.EPOCH_TRIM), -5000)
    run.write(200, register(regmap.DETECT_CONTROL), 0)
    run.write(260, register(regmap.DETECT_CONTROL, 1), 0)
    edge = publish(run, 200, lists[0]) + 3
    publish(run, edge, lists[1], stream=CONTEXT_STREAM + 1)
    run.write(1_260, register(regmap.EPOCH_TRIM), 3)
    run.write(1_320, register(regmap.EPOCH_TRIM, 1), 5)
    reads(run, 1_380, [register(offset, channel) for channel in range(DUAL)
                       for offset in (regmap.EPOCH_LO, regmap.EPOCH_HI, regmap.EPOCH_TRIM)])
    run.write(2_700, register(regmap.DETECT_CONTROL), 1)
    run.write(2_760, register(regmap.DETECT_CONTROL, 1), 1)
    reads(run, 3_200, [register(offset, channel) for channel in range(DUAL)
                       for offset in (regmap.EPOCH_LO, regmap.EPOCH_HI)])
    edge = publish(run, late_edges[0] - 3, [late[0]]) + 3
    assert publish(run, edge, [late[1]], stream=CONTEXT_STREAM + 1) == late_edges[1] + 1
    edge = reads(run, 6_500, [register(offset, channel) for channel in range(DUAL)
                              for offset in (regmap.HOP_COUNT, regmap.LATE_COUNT, regmap.STARVED_COUNT,
                                             regmap.LAST_TRIM)])
    reads(run, edge, [register(offset, channel) for channel in range(DUAL)
                      for offset in (regmap.EPOCH_LO, regmap.EPOCH_HI)])
    run.transmitters.append(Signal([plan.tx for plan in plans], seed=33))
    return run


def dual_channel_enable():
    """Channel 0 is disabled, re-enabled and starts late while channel 1 keeps hopping and sending."""
    rng = np.random.default_rng(414)
    run = Run('channel_enable', 14_000, channels=DUAL)
    plans = [Plan(rng), Plan(rng)]
    entries = plans[0].run_of(1200, [2048, 4096])
    plans[0].hop(5296, 2048, publish=False)
    entries += plans[0].run_of(7344, [2048] * 5) + [plans[0].hop(7344 + 5 * 2048, 40_000)]
    late = plans[0].hop(19_000, 4096, 0)
    steady = plans[1].run_of(1200, [2048] * 12)
    tune(rng, *plans)
    run.write(20, regmap.CONTROL, 0x3)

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
    run.transmitters.append(Signal([plan.tx for plan in plans], seed=34))
    return run


def dual_context_errors():
    """Malformed packets between good ones of both channels, and a core reset in mid-packet."""
    rng = np.random.default_rng(515)
    run = Run('context_errors', 9_000, channels=DUAL)
    plans = [Plan(rng), Plan(rng)]
    stray = Plan(rng)
    good = [plan.run_of(2000, [1024] * 4) for plan in plans]
    more = [plan.run_of(2000 + 4 * 1024, [1024] * 2) for plan in plans]
    more[1][0].phase |= 0x40
    tune(rng, *plans)
    run.write(20, regmap.CONTROL, 0x3)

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

    edge = publish(run, 1_300, more[1], stream=CONTEXT_STREAM + 1) + 4
    edge = publish(run, edge, more[0]) + 4
    # A good packet with ctx_valid low for an edge between its header and
    # count beats. Its entry lies beyond the core reset, so it never fires.
    spare = beats(packet_words(stream, [Entry(word(70.0), 1024, 60_000)]))
    run.send_beats(edge, spare[:1])
    run.send_beats(edge + 2, spare[1:])
    reads(run, 5_200, [regmap.CTX_DROP_COUNT, regmap.CTX_ACCEPT_COUNT] + both(regmap.HOP_COUNT)
          + both(regmap.LATE_COUNT))
    cut = packet_words(stream + 1, [stray.hop(20_000 + 1024 * i, 1024, transmit=False, publish=False)
                                    for i in range(3)])
    reset_edge = 5_700
    cut_beats = beats(cut)
    run.send_beats(reset_edge - 5, cut_beats[:5])
    run.core_reset(reset_edge, 8)
    run.send_beats(reset_edge + 40, cut_beats[5:])
    run.transmitters.append(Signal([plan.tx for plan in plans], seed=35))

    after = [Plan(rng), Plan(rng)]
    base = reset_edge + 8 + 2
    fresh = [plan.run_of(1400, [1024] * 3) for plan in after]
    tune(rng, *after)
    run.write(base + 40, regmap.CONTROL, 0x3)
    edge = publish(run, base + 200, fresh[1], stream=CONTEXT_STREAM + 1) + 4
    publish(run, edge, fresh[0])
    reads(run, base + 2_500, [regmap.CTX_DROP_COUNT, regmap.CTX_ACCEPT_COUNT] + both(regmap.HOP_COUNT)
          + both(regmap.LIST_STATUS) + both(regmap.PACKET_COUNT))
    run.end = 9_100
    run.transmitters.append(Signal([plan.tx for plan in after], seed=36))
    return run


def dual_short_dwells():
    """Short captures of both channels in the same cycles, before and after a core reset."""
    rng = np.random.default_rng(616)
    run = Run('short_dwells', 11_700, channels=DUAL)
    plans = [Plan(rng), Plan(rng)]
    entries = [plan.run_of(1200, [4096, 4096, 8192]) for plan in plans]
    tune(rng, *plans)

    # Trimming stays off on both, so that the channels keep hopping in the same cycles
    run.write(20, regmap.CONTROL, 0x3)
    run.write(80, register(regmap.DETECT_CONTROL), 0)
    run.write(140, register(regmap.DETECT_CONTROL, 1), 0)
    edge = publish(run, 200, entries[0]) + 3
    publish(run, edge, entries[1], stream=CONTEXT_STREAM + 1)
    reset_edge = 5_400
    run.core_reset(reset_edge, 8)
    run.transmitters.append(Signal([plan.tx for plan in plans], seed=37))

    # Channel 0 has a dwell of 15 samples, which ends on lane 1 one pair before
    # the next entry is eligible, and channel 1 one of 12, whose next entry
    # must wait for the 8 pairs after the hop.
    after = [Plan(rng), Plan(rng)]
    base = reset_edge + 8 + 2
    dwells = [[16, 1024, 1024, 800, 1024, 4096, 16, 15, 1602, 1000],
              [16, 1024, 1024, 800, 1024, 4096, 12, 21, 1600, 1000]]
    entries = [plan.run_of(800, lengths) for plan, lengths in zip(after, dwells)]
    tune(rng, *after)
    run.write(base + 40, regmap.CONTROL, 0x3)
    run.write(base + 100, register(regmap.DETECT_CONTROL), 0)
    run.write(base + 160, register(regmap.DETECT_CONTROL, 1), 0)
    edge = publish(run, base + 200, entries[0]) + 3
    publish(run, edge, entries[1], stream=CONTEXT_STREAM + 1)
    reads(run, base + 5_400, [register(offset, channel) for channel in range(DUAL)
                              for offset in (regmap.HOP_COUNT, regmap.PACKET_COUNT, regmap.OVERRUN_COUNT,
                                             regmap.STARVED_COUNT, regmap.LATE_COUNT)])
    run.transmitters.append(Signal([plan.tx for plan in after], seed=38))
    return run


# Channel 1's lead on channel 0 in the last dwells of gain_step at two channels
GAIN_AHEAD = 64
GAIN_FOLLOWING = 3


def dual_gain_step():
    """The two tones rise and fall in turn, so the attenuation follows the larger request, drops when the
    louder channel is disabled and ignores that channel's old request after it is enabled again."""
    rng = np.random.default_rng(717)
    run = Run('gain_step', 19_000, channels=DUAL)
    plans = [Plan(rng), Plan(rng)]
    quiet, loud, louder = GAIN_TONES
    amplitudes = [[quiet, quiet, quiet, loud, loud, louder, louder, loud, loud, loud, quiet, quiet, quiet, quiet,
                   quiet],
                  [quiet, loud, loud, quiet, quiet, loud, loud, louder, louder, louder, quiet, quiet, loud, loud,
                   loud]]
    entries = [plan.run_of(1200, [2048] * len(levels), amplitudes=levels) for plan, levels in zip(plans, amplitudes)]

    # Three quiet dwells follow, with channel 1 hopping GAIN_AHEAD samples
    # before channel 0. Channel 1's request falls to 0 at its second edge, and
    # its next hop lowers the attenuation 37 samples before channel 0's hop,
    # so channel 0's edge there has the change in its blocks before k_h and
    # gives no estimate. Their entries draw from a generator of their own, so
    # that the dwells before them keep their draws.
    following = 1200 + 2048 * len(amplitudes[0])
    entries[1][-1].dwell -= GAIN_AHEAD
    for plan, ahead, listed in zip(plans, (0, GAIN_AHEAD), entries):
        plan.rng = np.random.default_rng(7171 + ahead)
        listed += plan.run_of(following - ahead, [2048] * GAIN_FOLLOWING, amplitudes=[quiet] * GAIN_FOLLOWING)
        plan.rng = rng
    tune(rng, *plans)

    # An estimate asks for the attenuation of the dwell before its edge, and
    # the request takes effect at the next hop. Every hop that changes the
    # attenuation gives neither channel an estimate. Channel 1 is disabled at
    # its tenth hop, while it asks for 2, and the attenuation falls to channel
    # 0's 1. It is enabled again at its eleventh hop, on a weak carrier, with
    # its old request of 2, which must not count: the attenuation follows
    # channel 0 down to 0, and rises to 1 only after channel 1's own first
    # estimates.
    run.write(20, regmap.CONTROL, 0x3)
    run.write(80, regmap.GAIN_HIGH, GAIN_STEP_HIGH)
    run.write(140, regmap.FE_LATENCY, GAIN_STEP_LATENCY)
    edge = publish(run, 200, entries[0]) + 3
    publish(run, edge, entries[1], stream=CONTEXT_STREAM + 1)
    edge = 0
    for index in range(len(amplitudes[0]) + GAIN_FOLLOWING):
        edge = max(edge, hop_edge(1200 + 2048 * index) + 160)
        edge = reads(run, edge, [regmap.GAIN_STEP] + both(regmap.GAIN_REQUEST))
        if index == 8:
            run.write(edge, regmap.CONTROL, 0x1)
            edge += ACCESS_SPACING
        if index == 9:
            run.write(edge, regmap.CONTROL, 0x3)
            edge += ACCESS_SPACING
    reads(run, edge + 300, both(regmap.LAST_TRIM) + both(regmap.LAST_ESTIMATE))
    run.transmitters.append(Signal([plan.tx for plan in plans], seed=39))
    return run


# Weak and strong tone of gain_jump, with GAIN_HIGH between them: the weak
# one asks for attenuation 0 and the strong one, 20.8 dB above it, for 4.
# Under attenuation 4 the ADC sees the weak tone at about 10 LSB, and its
# reference then reads up to 25% above the one taken at attenuation 0, so the
# weak tone stays 10% under GAIN_HIGH even then.
JUMP_TONES = (160, 1750)
JUMP_HIGH = 0x0028_0000


def dual_gain_jump():
    """Channel 0's tone jumps by 20 dB and back, so the attenuation steps between 0 and 4."""
    rng = np.random.default_rng(727)
    run = Run('gain_jump', 11_600, channels=DUAL)
    plan = Plan(rng)

    # The request of each estimate follows the dwell before its edge and takes
    # effect at the next hop, which gives no estimate because of the change.
    # Channel 1 stays disabled, and its transmitter is channel 0's other
    # carrier, hopping between channel 0's hops.
    weak, strong = JUMP_TONES
    amplitudes = [weak, weak, strong, strong, weak, weak, strong, strong, weak, weak, weak]
    entries = plan.run_of(1200, [2048] * len(amplitudes), amplitudes=amplitudes)
    other = Plan(rng, 2040 - strong)
    for index in range(len(amplitudes)):
        other.hop(1200 + 1024 + 2048 * index, 2048, publish=False)
    tune(rng, plan, other)
    run.write(20, regmap.CONTROL, 0x1)
    run.write(80, regmap.GAIN_HIGH, JUMP_HIGH)
    publish(run, 200, entries)
    edge = 0
    for index in range(1, len(amplitudes)):
        edge = max(edge, hop_edge(1200 + 2048 * index) + 160)
        edge = reads(run, edge, [regmap.GAIN_STEP, register(regmap.GAIN_REQUEST), register(regmap.LAST_TRIM)])
    run.transmitters.append(Signal([plan.tx, other.tx], seed=43))
    return run


def dual_late_latency():
    """FE_LATENCY written above the limit while channel 0's tone steps the attenuation from 0 to 2 and back to 0,
    with channel 1 on a quiet carrier hopping in the same cycles."""
    rng = np.random.default_rng(1414)
    run = Run('late_latency', 10_400, channels=DUAL)
    plans = [Plan(rng), Plan(rng)]
    quiet, loud = LATE_TONES
    amplitudes = [[quiet, quiet, loud, loud, quiet, quiet, quiet, quiet, quiet], [quiet] * 9]
    entries = [plan.run_of(1200, [2048] * len(levels), amplitudes=levels) for plan, levels in zip(plans, amplitudes)]
    tune(rng, *plans)

    # The derivative stores 27. Each change then lands inside the blocks of
    # both channels' edges at its hop, which give no estimate, and 69 samples
    # before the reference blocks of the dwells after it start. A detector
    # that took the 200 written would give those edges estimates and scale
    # the reference blocks by the old attenuation.
    run.write(20, regmap.CONTROL, 0x3)
    run.write(80, regmap.GAIN_HIGH, GAIN_STEP_HIGH)
    run.write(140, regmap.FE_LATENCY, LATE_LATENCY)
    run.read(200, regmap.FE_LATENCY)
    edge = publish(run, 260, entries[0]) + 3
    publish(run, edge, entries[1], stream=CONTEXT_STREAM + 1)
    edge = 0
    for index in range(1, len(amplitudes[0])):
        edge = max(edge, hop_edge(1200 + 2048 * index) + 160)
        edge = reads(run, edge, [regmap.GAIN_STEP] + both(regmap.GAIN_REQUEST))
    reads(run, edge, both(regmap.LAST_TRIM) + [regmap.FE_LATENCY])
    run.transmitters.append(Signal([plan.tx for plan in plans], seed=47))
    return run


def follow_on(plan, rng, start, dwells, others):
    """Entries of plan from start on, drawn after tune() with the same spacing rules.

    Each word keeps a hop step from the plan's dwell before it and the spacing
    from the last dwell of every other plan, which runs to the end of the run.
    """
    last = [plan.sent[-1][1]] + [other.sent[-1][1] for other in others]
    chosen = [tx.freq * RATE_MHZ / (1 << 32) for tx in last]
    met = list(range(1, len(chosen)))
    previous = 0
    entries = []
    time = start
    for dwell in dwells:
        options = candidates(rng, chosen, previous, met)
        if not options:
            raise ModelError('no frequency fits the dwells that follow the plan')
        chosen.append(options[0])
        previous = len(chosen) - 1
        entries.append(plan.hop(time, dwell, fixed=word(chosen[-1])))
        time += dwell
    return entries


def dual_overrun():
    """Alternating context packets fill both lists, and pkt_ready held low overruns both channels.

    A second stretch of low pkt_ready then fills the FIFO to its last place at
    the start of a packet.
    """
    rng = np.random.default_rng(818)
    run = Run('overrun', 12_400, channels=DUAL)
    plans = [Plan(rng), Plan(rng)]
    dwells = [2048] * 6 + [24] * 56 + [2048] * 3
    entries = [plan.run_of(1200, dwells) for plan in plans]
    tune(rng, *plans)
    run.write(20, regmap.CONTROL, 0x3)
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

    # With pkt_ready low again, captures of 256 and 246 samples take 130 and
    # 125 beats, so the next capture's first header beat fills the FIFO and
    # its second waits for pkt_ready.
    tail = follow_on(plans[0], np.random.default_rng(819), 23_900, [3936, 1024, 2048], [plans[1]])
    publish(run, 11_700, tail)
    run.pkt_ready(11_860, 0)
    run.pkt_ready(14_700, 1)
    run.end = 15_400
    run.transmitters.append(Signal([plan.tx for plan in plans], seed=40))
    return run


def dual_detector_offsets():
    """Both transmitters sweep their offsets with trimming off, then both counters follow them."""
    rng = np.random.default_rng(919)
    run = Run('detector_offsets', 14_600, channels=DUAL)

    # Channel 1 hops half a dwell after channel 0, except once three samples
    # after it. Its hops half a dwell before and after that one are left out,
    # so that no dwell is too short for the reads after its estimate. Each
    # carrier is 10 dB above the other in one half of the run.
    offsets = [0] + OFFSET_SWEEP + OFFSET_TRACKING + [9]
    count = len(offsets)
    near = 8
    times = [sweep_times(1200, count), sweep_times(1200 + OFFSET_DWELL // 2, count, odd_every=4)]
    times[1] = times[1][:near - 1] + [times[0][near] + 3] + times[1][near + 1:]
    shifts = [offsets, offsets[:near] + offsets[near + 1:]]
    strong = int(OWN_WEAK * 3.16)
    half = times[0][count // 2]
    levels = [[OWN_WEAK if time < half else strong for time in times[0]],
              [strong if time < half - OFFSET_DWELL else OWN_WEAK for time in times[1]]]
    plans = [Plan(rng), Plan(rng)]
    for plan, hop_times, hop_offsets, amplitudes in zip(plans, times, shifts, levels):
        plan.at_times(hop_times, OFFSET_DWELL, hop_offsets, amplitudes)
    tune(rng, *plans)

    # LAST_TRIM of the channel is read after every estimate with LAST_ESTIMATE
    run.write(20, regmap.CONTROL, 0x3)
    run.write(80, register(regmap.DETECT_CONTROL), 0)
    run.write(140, register(regmap.DETECT_CONTROL, 1), 0)
    edge = publish(run, 200, plans[0].entries) + 3
    publish(run, edge, plans[1].entries, stream=CONTEXT_STREAM + 1)
    for channel in range(DUAL):
        on = len(OFFSET_SWEEP) - channel
        off = on + len(OFFSET_TRACKING)
        run.write(hop_edge(times[channel][on]) + 200, register(regmap.DETECT_CONTROL, channel), 1)
        run.write(hop_edge(times[channel][off]) + 200, register(regmap.DETECT_CONTROL, channel), 0)
    run.transmitters.append(Signal([plan.tx for plan in plans], seed=41))
    dual_exact_edges(run, rng, 14_700)
    return run


# Channel 1's word in the exact segment: 26.25 MHz, 35 MHz or more from
# channel 0's 70 and 109.375 MHz
STEP_WORD_SECOND = (6 << 26) - 1


def dual_exact_edges(run, rng, reset_edge):
    """The dip on channel 0 while channel 1 is silent, then both channels' edges at MIN_POWER and one above."""
    run.core_reset(reset_edge, 8)
    base = reset_edge + 8 + 2
    plans = [Plan(rng), Plan(rng)]
    exact_dip(plans[0], EXACT_START, DIP_TIME)
    plans[0].hop(DIP_TIME, EXACT_DWELL, 12, fixed=STEP_WORD, phase=step_phase(rng))
    first = plans[0].hop(DIP_TIME + EXACT_DWELL, 2000, -5)

    # Channel 1 starts after the dip edge, so that channel 0's dwell and dip
    # see no other carrier.
    second_start = DIP_TIME + 88
    plans[1].hop(second_start, 3 * EXACT_DWELL // 2, fixed=STEP_WORD_SECOND, phase=step_phase(rng))
    second = plans[1].hop(second_start + 3 * EXACT_DWELL // 2, EXACT_DWELL, 6)
    above = plans[1].hop(second_start + 5 * EXACT_DWELL // 2, 1000, -9)
    tune(rng, *plans)
    run.write(base + 40, regmap.CONTROL, 0x3)
    run.write(base + 100, register(regmap.DETECT_CONTROL), 0)
    run.write(base + 160, register(regmap.DETECT_CONTROL, 1), 0)
    edge = publish(run, base + 220, plans[0].entries) + 3
    publish(run, edge, plans[1].entries, stream=CONTEXT_STREAM + 1)
    thresholds(run, base, [(0, first, 0), (1, second, 0), (1, above, 1)])
    run.end = base + (second_start + 5 * EXACT_DWELL // 2) // 2 + 400
    run.transmitters.append(Signal([plan.tx for plan in plans], noise=0))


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
                       regmap.PACKET_COUNT, regmap.LAST_ESTIMATE]
    edge = reads(run, edge, global_registers)
    edge = reads(run, edge, [register(offset, channel) for channel in range(DUAL) for offset in channel_offsets])
    unused = [register(offset, DUAL) for offset in (regmap.CTX_STREAM_ID, regmap.PKT_STREAM_ID,
                                                    regmap.LIST_STATUS, regmap.HOP_COUNT, regmap.LAST_ESTIMATE)]
    edge = reads(run, edge, unused + [0x0038, 0x00FC, 0x017C, 0x01FC, 0x1000])

    patterns = [(regmap.FE_LATENCY, 0xA5), (register(regmap.DETECT_CONTROL, 1), 0),
                (register(regmap.PKT_STREAM_ID, 1), 0xFEDC_BA98), (register(regmap.EPOCH_TRIM, 1), 0x8000_0001),
                (register(regmap.LAST_ESTIMATE, 1), 0x7FFF_8001), (register(regmap.CTX_STREAM_ID, 1), 0x0000_0100),
                (regmap.CONFIG, 0xFFFF_FFFF), (regmap.CONTROL, 0xFFFF_FFFC), (unused[0], 0x0000_0101),
                (unused[1], 0xFEDC_BA98)]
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
    plans = [Plan(rng), Plan(rng)]
    start = 2 * (edge - 10) + 3200
    entries = [plan.run_of(start, [1024] * 4) for plan in plans]
    tune(rng, *plans)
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
    edge = stepping_registers(run, edge)
    run.end = edge + 300
    run.transmitters.append(Signal([plan.tx for plan in plans], seed=42))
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
        yield len(jumped) == 1, f'channel {channel}: {len(jumped)} hops made late by a detector trim'
        yield sum(hop.late for hop in hops) == 2, f'channel {channel}: wrong count of late hops'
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
        if estimated(hop):
            requests.setdefault(hop.edge, {})[hop.channel] = hop
    yield any(len(pair) == 2 and pair[0].estimate[2] < pair[1].estimate[2] for pair in requests.values()), \
        'channel 1 never asks for more than channel 0'
    back = [hop for hop in block.all_hops if hop.channel == 1 and hop.active_after and not hop.active_before]
    later = [steps[edge].gain for edge in sorted(steps) if len(back) == 2 and edge >= back[1].edge]
    yield later == [0, 1, 0], f'gain steps from the hop that enables channel 1 again {later}'
    before = []
    for hop in per_channel(block, 0):
        first = 4 * ((hop.sample >> 2) - 13)
        last = 4 * ((hop.sample >> 2) + 13) + 3
        changes = [start for start in block.gain_starts if first <= start <= last]
        if hop.estimate == 'mixed' and changes and max(changes) < hop.sample:
            before.append(hop)
    yield before, 'no edge of channel 0 is left without an estimate by a change before its hop alone'
    stale = [item[2] for item in block.reads if len(back) == 2 and item[0] > back[1].edge
             and item[1] == register(regmap.GAIN_REQUEST, 1)]
    yield stale[:1] == [2], f'channel 1 does not come back asking for 2 {stale}'


def check_dual_gain_jump(block):
    steps = [hop for hop in block.all_hops if hop.gain is not None]
    gains = [hop.gain for hop in steps]
    yield gains == [4, 0, 4, 0], f'gain steps {gains}'
    mixed = [hop.estimate == 'mixed' for hop in captures(block)]
    changed = [hop.gain is not None for hop in captures(block)]
    yield mixed == changed, f'estimates {[hop.estimate for hop in captures(block)]}'


def check_dual_overrun(block):
    for channel in range(DUAL):
        outcomes = [hop.capture for hop in per_channel(block, channel)]
        yield outcomes.count('overrun') >= 50, f'channel {channel}: {outcomes.count("overrun")} overruns'
        hops = [hop for hop in block.all_hops if hop.channel == channel]
        yield len(hops) > regmap.LIST_SIZES[DUAL], f'channel {channel}: the list does not go round'


def check_dual_detector_offsets(run, block, edges):
    base = run.exact[0]
    for channel in range(DUAL):
        yield from check_offset_sweep(run, [(hop, offset) for hop, offset in edges if hop.edge < base], channel)
    yield from check_exact_edges(run, block, edges, 0)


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
}

DUAL_RUN_CHECKS = {
    'detector_offsets': check_dual_detector_offsets,
    'late_latency': check_late_latency,
}

DUAL_CASES = [dual_workload, dual_hop_lanes, dual_epoch_edges, dual_channel_enable, dual_context_errors,
              dual_short_dwells, dual_gain_step, dual_gain_jump, dual_overrun, dual_detector_offsets, dual_registers,
              dual_late_latency]


def remove_case(directory):
    for path in (directory / 'samples.hex', directory / 'events.hex'):
        path.unlink(missing_ok=True)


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
        sets.append((Path(args.out), CASES, CHECKS, RUN_CHECKS))
    if DUAL in counts:
        sets.append((Path(args.out) / 'dual', DUAL_CASES, DUAL_CHECKS, DUAL_RUN_CHECKS))
    failed = False
    for out, cases, checks, run_checks in sets:
        run_channels = DUAL if out.name == 'dual' else 1
        for make in cases:
            name = make.__name__.removeprefix('dual_')
            if args.names and name not in args.names:
                continue
            label = name if out.name != 'dual' else f'dual/{name}'
            # A case that fails loses its old files, so that its bench run cannot pass on them
            try:
                builds = [build(make, stepping) for stepping in steppings_of(make, run_channels)]
                run, block, records, edges = builds[0]
                if len(builds) > 1:
                    records = merge_steppings(builds)
            except ModelError as error:
                print(f'{label}: {error}', file=sys.stderr)
                failed = True
                remove_case(out / name)
                continue
            results = list(check_signal(block, edges))
            results += list(checks.get(name, lambda _: [])(block))
            results += list(run_checks.get(name, lambda *_: [])(run, block, edges))
            problems = [text for ok, text in results if not ok]
            if problems:
                print(f'{label}: ' + '; '.join(problems), file=sys.stderr)
                failed = True
                remove_case(out / name)
                if not args.summary:
                    continue
            else:
                write_files(out / name, block.samples, records)
            estimates = sum(estimated(hop) for hop, _ in edges)
            print(f'{label}: {run.end + 1} edges, {len(records)} events, {len(block.all_hops)} hops, '
                  f'{estimates} estimates (largest error {offset_error(edges)}), {len(block.packets)} packets, '
                  f'least overrun margin {min((m for m, _ in block.margins), default=None)}')
            if args.summary:
                for difference in getattr(run, 'prediction', []):
                    print(f'  stepping A0: {difference}')
                offsets = {id(hop): offset for hop, offset in edges}
                for hop in block.all_hops:
                    print(f'  ch{hop.channel} edge {hop.edge} pair {hop.pair} lane {hop.lane} epoch {hop.epoch:#x}'
                          f'{" late" if hop.late else ""} active {int(hop.active_after)} ended {hop.ended}'
                          f' {hop.capture} estimate {hop.estimate} true {offsets.get(id(hop))}'
                          f'{"" if hop.gain is None else f" gain {hop.gain}"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
