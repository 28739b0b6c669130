"""Cycle model of yapok_fht, run on the stimulus of one test run.

We step one core_clk edge, and so one sample pair, at a time, because the
front end's attenuation follows the block's own gain steps and feeds back into
the stimulus. Arithmetic and hop timing are exact. Register accesses, the
capture hand-over and the framer run at a nominal cycle, and a run in which an
outcome could depend on their exact cycle is refused.
"""

from bisect import bisect_right
from collections import deque
from dataclasses import dataclass, field

from . import dsp, regmap
from .detector import Detector, OWN_PAIRS, REFERENCE_BLOCKS, SEARCH_FIRST, SEARCH_LAST
from .context import ContextParser, Entry
from .dsp import MASK32, MASK48, signed_difference
from .run import (EXEC_DELAY, ACCESS_SPACING, KIND_CONTEXT, KIND_WRITE, KIND_READ, KIND_READY,
                  KIND_CORE_RESET, KIND_STROBE, KIND_GAIN, KIND_PACKET, KIND_END, record)
from .transmitter import adc_sample

ELIGIBLE_AFTER_PUBLISH = 16
ELIGIBLE_AFTER_HOP = 8
GATE_CYCLES = 4
ESTIMATE_PAIRS = 48
CAPTURE_SAMPLES = 256
FIFO_DEPTH = 256

# Nominal edges from the edge that captures a hop pair to the capture being
# offered to the framer (decimator output latency and the bank hand-over).
CAPTURE_LATENCY = 24

# Margins that a run must keep, in edges
QUIET = 100
RACE_MARGIN = 200
GAIN_GUARD_PAIRS = 8
END_MARGIN = 200

# Margin recorded for a bank that is never freed before the run ends
NEVER = 1 << 40


class ModelError(Exception):
    pass


@dataclass
class Published:
    entry: Entry
    publish_pair: int
    slot: int


@dataclass
class Hop:
    channel: int
    pair: int
    lane: int
    sample: int
    epoch: int
    late: bool
    edge: int
    active_before: bool
    active_after: bool
    entry: Entry
    previous: object = None
    estimate: object = None
    ended: int = 0
    total: int = 0
    capture: str = ''
    gain: int = None


@dataclass
class Packet:
    channel: int
    hop: Hop
    samples: list
    record_edge: int
    offer_edge: int
    bank: int = 0
    sequence: int = 0
    words: list = field(default_factory=list)
    start_edge: int = None
    done_edge: int = None
    rank: int = 0
    ordered: bool = False
    free_before: int = None
    segment: int = 0
    known: bool = False
    positions: range = range(0)


class Channel:
    def __init__(self, index):
        self.index = index
        self.epoch = 0
        self.epochs = []
        self.trims = {}
        self.entries = deque()
        self.write_slot = 0
        self.enable = False
        self.active = False
        self.gate_since = None
        self.last_hop = None
        self.dwell_checked = True
        self.load = None
        self.loaded = False
        self.phase = 0
        self.freq = 0
        self.mix_i = []
        self.mix_q = []
        self.detect_next = None
        self.detector = Detector()
        self.estimates = 0
        self.last_estimate = 0
        self.outputs = []
        self.cic = {}
        self.estimates_due = {}
        self.request = 0
        self.request_counts = False
        self.last_trim = 0
        self.bank = 0
        self.held = [False, False]
        self.freed = [None, None]
        self.sequence = 0
        self.hops = []
        self.counters = {name: 0 for name in regmap.CHANNEL_COUNTERS}
        self.registers = dict(regmap.CHANNEL_RESET)
        self.registers[regmap.CTX_STREAM_ID] += index
        self.registers[regmap.PKT_STREAM_ID] += index


class Block:
    def __init__(self, run):
        self.run = run
        self.count = run.channels
        if run.stepping not in regmap.STEPPINGS:
            raise ModelError(f'no stepping {run.stepping}')
        self.stepping = run.stepping
        self.list_size = regmap.LIST_SIZES[run.channels]
        self.write_mask = regmap.write_mask(run.channels)
        self.records = []
        self.order = 0
        self.touches = {}
        self.timing = []
        self.reads = []
        self.writes = []
        self.margins = []
        self.request_changes = []
        self.packets = []
        self.picks = 0
        self.all_hops = []
        self.segment_states = []

    # Records and logs

    def emit(self, kind, edge, arg, data):
        self.records.append((edge, self.order, record(kind, edge, arg, data)))
        self.order += 1

    def touch(self, address, first, last=None):
        self.touches.setdefault(address, []).append((first, first if last is None else last))

    def event(self, edge, kind, channel=None):
        self.timing.append((edge, kind, channel))

    def channel_touch(self, channel, offset, first, last=None):
        self.touch(regmap.channel_register(channel, offset), first, last)

    # Segment state

    def reset_state(self, e0, transmitter, length):
        self.e0 = e0
        self.channels = [Channel(i) for i in range(self.count)]
        self.registers = dict(regmap.GLOBAL_RESET)
        self.accepted = 0
        self.dropped = 0
        self.gain = 0
        self.gain_starts = [0]
        self.gain_values = [0]
        self.front_starts = [0]
        self.parser = ContextParser()
        self.packet_first = None
        self.table = {}
        self.debug_row = 0
        self.debug_value = 0
        self.offers = deque()
        self.waiting = [deque() for _ in range(self.count)]
        self.current = None
        self.word = 0
        self.fifo = deque()
        self.last_channel = self.count - 1
        self.free_edge = None
        self.pending_margins = []
        self.transmitter = transmitter
        self.raw = []
        if transmitter is not None:
            if any(transmitter.channels[self.count:]):
                raise ModelError(f'transmitter hops for {len(transmitter.channels)} channels, the block has {self.count}')
            self.raw = transmitter.render(length, self.trim_pieces(e0, length)).tolist()

    def trim_pieces(self, e0, length):
        """Reference epoch pieces per channel from the EPOCH_TRIM writes of this segment."""
        pieces = [[(0, 0)] for _ in range(self.count)]
        for edge, address, value in self.run.accesses:
            channel, offset = regmap.split(address, self.count)
            if channel is None or offset != regmap.EPOCH_TRIM or value is None:
                continue
            pair = edge + EXEC_DELAY - e0
            if 0 <= 2 * pair < length:
                signed = value - (1 << 32) if value >> 31 else value
                pieces[channel].append((2 * pair, pieces[channel][-1][1] + signed))
        return pieces

    def attenuation(self, sample):
        """Attenuation that the detectors take for a sample."""
        return self.gain_values[bisect_right(self.gain_starts, sample) - 1]

    def front_attenuation(self, sample):
        """Attenuation that the front end applied to a sample."""
        return self.gain_values[bisect_right(self.front_starts, sample) - 1]

    # Main loop

    def simulate(self):
        run = self.run
        end = run.end
        self.samples = [0] * (end + 1)
        accesses = sorted(run.accesses, key=lambda a: a[0])
        for before, after in zip(accesses, accesses[1:]):
            if after[0] - before[0] < ACCESS_SPACING:
                raise ModelError(f'accesses at {before[0]} and {after[0]} closer than {ACCESS_SPACING} edges')
        self.access_at = {}
        for edge, address, value in accesses:
            if edge + EXEC_DELAY + QUIET > end:
                raise ModelError(f'access at edge {edge} too close to the end of the run')
            for reset, cycles in run.resets:
                if reset - QUIET - EXEC_DELAY <= edge < reset + cycles:
                    raise ModelError(f'access at edge {edge} too close to the core reset at {reset}')
            self.access_at[edge + EXEC_DELAY] = (edge, address, value)
            if value is None:
                self.emit(KIND_READ, edge, address, 0)
                self.reads.append([edge, address, None, None, len(self.records) - 1])
            else:
                self.emit(KIND_WRITE, edge, address, value)
        self.beat_at = {}
        previous = -1
        for edge, data, last in run.beats:
            if edge <= previous:
                raise ModelError(f'context beats out of order at edge {edge}')
            previous = edge
            self.beat_at[edge] = (data, last)
            self.emit(KIND_CONTEXT, edge, 1 if last else 0, data)
        self.ready_at = dict(run.ready)
        for edge, level in run.ready:
            self.emit(KIND_READY, edge, level, 0)
        for edge, cycles in run.resets:
            self.emit(KIND_CORE_RESET, edge, cycles, 0)
        self.ready = 1

        segments = run.segments()
        for index, (first, e0) in enumerate(segments):
            self.segment = index
            last = segments[index + 1][0] if index + 1 < len(segments) else end + 1
            transmitter = run.transmitters[index] if index < len(run.transmitters) else None
            self.reset_state(e0, transmitter, 2 * max(0, last - e0))
            for edge in range(first, last):
                self.step(edge)
            self.close_segment(last, index + 1 == len(segments))

        self.emit(KIND_END, end, 0, 0)
        self.settle_order()
        self.finish()
        self.records.sort(key=lambda r: (r[0], r[1]))
        return [r[2] for r in self.records]

    def step(self, e):
        if e in self.ready_at:
            self.ready = self.ready_at[e]
        if e < self.e0:
            if e in self.access_at or e in self.beat_at:
                raise ModelError(f'access or beat at edge {e} during a core reset')
            return
        p = e - self.e0

        access = self.access_at.get(e)
        if access is not None and access[2] is not None:
            self.register_write(e, p, access)
        if e in self.beat_at:
            self.context_beat(e, p, *self.beat_at[e])

        for ch in self.channels:
            hop = ch.estimates_due.pop(p, None)
            if hop is not None:
                self.estimate(e, p, ch, hop)
        for ch in self.channels:
            trim = ch.trims.pop(p, 0)
            ch.epoch = (trim if p == 0 else ch.epoch + 2 + trim) & MASK48
            ch.epochs.append(ch.epoch)

        fired = [self.decide(e, p, ch) for ch in self.channels]
        if any(fired):
            self.update_gain(e, p)
        for ch in self.channels:
            self.check_dwell_end(e, p, ch)

        self.mix_pair(e, p)
        if p % 8 == 7:
            for ch in self.channels:
                if ch.active and ch.last_hop is not None:
                    ch.outputs.append(dsp.decimator_output(ch.mix_i, ch.mix_q, ch.last_hop.sample, p // 8, ch.cic))

        self.framer_step(e)
        if access is not None and access[2] is None:
            self.register_read(e, p, access)

    # Context packets

    def context_beat(self, e, p, data, last):
        if self.packet_first is None:
            self.packet_first = e
        self.event(e, 'ctx')
        stream_ids = [ch.registers[regmap.CTX_STREAM_ID] for ch in self.channels]
        free = [self.list_size - len(ch.entries) for ch in self.channels]
        result = self.parser.take(data, last, stream_ids, free)
        if result is None:
            return
        first = self.packet_first
        self.packet_first = None
        if result[0] == 'drop':
            self.dropped = min(self.dropped + 1, MASK32)
            self.touch(regmap.CTX_DROP_COUNT, first, e)
            # A dropped packet may have staged rows in any free slot
            for ch in self.channels:
                used = {item.slot for item in ch.entries}
                for slot in range(self.list_size):
                    if slot not in used:
                        entry_index = ch.index * self.list_size + slot
                        self.table[2 * entry_index] = None
                        self.table[2 * entry_index + 1] = None
            return
        _, channel, entries = result
        ch = self.channels[channel]
        self.accepted = min(self.accepted + 1, MASK32)
        self.touch(regmap.CTX_ACCEPT_COUNT, e)
        for entry in entries:
            slot = ch.write_slot
            ch.write_slot = (slot + 1) % self.list_size
            entry_index = channel * self.list_size + slot
            self.table[2 * entry_index], self.table[2 * entry_index + 1] = entry.rows()
            ch.entries.append(Published(entry, p, slot))
        self.event(e, 'publish', channel)
        self.channel_touch(channel, regmap.LIST_STATUS, e, e + 8)
        self.touch(regmap.STATUS, e, e + ELIGIBLE_AFTER_PUBLISH + 8)

    # Scheduler

    def estimate(self, e, p, ch, hop):
        self.event(e, 'estimate', ch.index)
        previous = hop.previous
        if previous is None or not previous.active_after:
            return
        detector = ch.detector
        later = [other for other in ch.hops if other.pair > hop.pair]
        if later and later[0].pair < hop.pair + OWN_PAIRS:
            hop.estimate = 'cut'
            return
        if detector.reference_of(hop) < REFERENCE_BLOCKS:
            hop.estimate = 'short'
            return
        # With more than one channel, an attenuation change near the edge gives no estimate
        first = 4 * ((hop.sample >> 2) + SEARCH_FIRST - 8)
        last = 4 * ((hop.sample >> 2) + SEARCH_LAST + 1) + 3
        if self.count > 1 and any(first <= start <= last for start in self.gain_starts):
            hop.estimate = 'mixed'
            return
        reference = detector.reference_value(hop)
        if reference < self.registers[regmap.MIN_POWER]:
            hop.estimate = 'none'
            return
        delta = detector.estimate(hop.sample)
        trim = -delta if ch.registers[regmap.DETECT_CONTROL] & 1 else 0
        hop.estimate = (delta, trim, reference)
        ch.estimates += 1
        ch.last_estimate = delta
        self.channel_touch(ch.index, regmap.LAST_ESTIMATE, e)
        ch.trims[p] = ch.trims.get(p, 0) + trim
        if trim != ch.last_trim:
            self.channel_touch(ch.index, regmap.LAST_TRIM, e)
        ch.last_trim = trim
        request = dsp.gain_request(reference, self.registers[regmap.GAIN_HIGH])
        if request != ch.request:
            self.channel_touch(ch.index, regmap.GAIN_REQUEST, e)
            self.request_changes.append((p, ch.index, e))
        ch.request = request
        ch.request_counts = True

    def decide(self, e, p, ch):
        if not ch.entries:
            return None
        if not ch.active:
            if not ch.enable:
                return None
            if ch.gate_since is None or e - ch.gate_since < GATE_CYCLES:
                return None
        head = ch.entries[0]
        eligible = head.publish_pair + ELIGIBLE_AFTER_PUBLISH
        if ch.last_hop is not None:
            eligible = max(eligible, ch.last_hop.pair + ELIGIBLE_AFTER_HOP)
        if p < eligible:
            return None
        d = signed_difference(head.entry.time, ch.epoch)
        if d >= 2:
            return None
        return self.fire(e, p, ch, head, d)

    def fire(self, e, p, ch, head, d):
        lane = d if d >= 0 else 0
        entry = head.entry
        hop = Hop(ch.index, p, lane, 2 * p + lane, (ch.epoch + lane) & MASK48, d < 0, e,
                  ch.active, ch.enable, entry, ch.last_hop)
        ch.entries.popleft()
        ch.counters[regmap.HOP_COUNT] += 1
        self.channel_touch(ch.index, regmap.HOP_COUNT, e)
        if hop.late:
            ch.counters[regmap.LATE_COUNT] += 1
            self.channel_touch(ch.index, regmap.LATE_COUNT, e)
        self.channel_touch(ch.index, regmap.LIST_STATUS, e, e + 2)
        self.touch(regmap.STATUS, e, e + 4)
        self.event(e, 'hop', ch.index)

        if hop.active_before:
            hop.total = len(ch.outputs)
            hop.ended = min(hop.total, CAPTURE_SAMPLES)
            if hop.ended:
                self.offers.append((e + CAPTURE_LATENCY, hop, ch.outputs[-hop.ended:]))
            else:
                hop.capture = 'empty'
        ch.outputs = []
        ch.cic = {}
        if hop.active_after and not hop.active_before:
            ch.request_counts = False
        ch.active = hop.active_after
        if not ch.active:
            ch.gate_since = None
        ch.load = (hop.sample, entry.freq & MASK32, (entry.phase & 0xFFFF) << 16)
        ch.detect_next = hop
        ch.last_hop = hop
        ch.dwell_checked = False
        ch.hops.append(hop)
        self.all_hops.append(hop)
        if hop.active_before:
            ch.estimates_due[p + ESTIMATE_PAIRS] = hop
        self.emit(KIND_STROBE, e + 2, ch.index, e)
        return hop

    def update_gain(self, e, p):
        requests = [ch.request if ch.request_counts or self.count == 1 else 0
                    for ch in self.channels if ch.active]
        value = max(requests) if requests else 0
        if value == self.gain:
            return
        self.gain = value
        for hop in self.all_hops[::-1]:
            if hop.edge != e:
                break
            hop.gain = value
        start = 2 * p + self.registers[regmap.FE_LATENCY]
        latency = self.run.front_end_latency
        front = start if latency is None else 2 * p + latency
        if start < self.gain_starts[-1] or front < self.front_starts[-1]:
            raise ModelError(f'gain change at edge {e} lands before the previous one')
        self.gain_starts.append(start)
        self.front_starts.append(front)
        self.gain_values.append(value)
        self.emit(KIND_GAIN, e + 2, value, e)
        self.touch(regmap.GAIN_STEP, e, e + 4)
        self.event(e, 'gain')

    def check_dwell_end(self, e, p, ch):
        if ch.dwell_checked or not ch.active or ch.last_hop is None:
            return
        entry = ch.last_hop.entry
        if signed_difference((ch.epoch + 1) & MASK48, (entry.time + entry.dwell) & MASK48) < 0:
            return
        ch.dwell_checked = True
        self.event(e, 'dwell_end', ch.index)
        if ch.entries:
            head = ch.entries[0]
            eligible = max(head.publish_pair + ELIGIBLE_AFTER_PUBLISH, ch.last_hop.pair + ELIGIBLE_AFTER_HOP)
            if p >= eligible:
                return
        ch.counters[regmap.STARVED_COUNT] += 1
        self.channel_touch(ch.index, regmap.STARVED_COUNT, e)

    # Channel data path

    def mix_pair(self, e, p):
        n0 = 2 * p
        if n0 + 1 < len(self.raw):
            x = (adc_sample(self.raw[n0], self.front_attenuation(n0)),
                 adc_sample(self.raw[n0 + 1], self.front_attenuation(n0 + 1)))
        else:
            x = (0, 0)
        self.samples[e] = ((x[1] & 0xFFF) << 12) | (x[0] & 0xFFF)
        attenuations = (self.attenuation(n0), self.attenuation(n0 + 1))
        for ch in self.channels:
            phases = [0, 0]
            if ch.detect_next is not None and ch.detect_next.sample >> 1 == p:
                ch.detector.mark(ch.detect_next)
                ch.detect_next = None
            for lane in (0, 1):
                n = n0 + lane
                if ch.load is not None and ch.load[0] == n:
                    _, ch.freq, ch.phase = ch.load
                    ch.load = None
                    ch.loaded = True
                phases[lane] = ch.phase
                if ch.loaded:
                    i, q = dsp.mix(x[lane], ch.phase)
                    ch.phase = (ch.phase + ch.freq) & MASK32
                else:
                    i = q = 0
                ch.mix_i.append(i)
                ch.mix_q.append(q)
            ch.detector.pair(p, x, phases, ch.freq, attenuations)

    # Captures and framer

    def offer(self, e, hop, samples):
        ch = self.channels[hop.channel]
        other = 1 - ch.bank
        if ch.held[other]:
            hop.capture = 'overrun'
            ch.counters[regmap.OVERRUN_COUNT] += 1
            self.channel_touch(ch.index, regmap.OVERRUN_COUNT, e)
            self.pending_margins.append((e, ch.index, other, hop))
            return
        if ch.freed[other] is not None:
            self.margins.append((e - ch.freed[other], hop))
        hop.capture = 'sent'
        packet = Packet(ch.index, hop, samples, hop.edge + 2, e, ch.bank, ch.sequence)
        ch.sequence = (ch.sequence + 1) & 0xF
        ch.held[ch.bank] = True
        ch.bank = other
        self.waiting[ch.index].append(packet)
        self.packets.append(packet)

    def start_packet(self, e, packet):
        ch = self.channels[packet.channel]
        size = 4 + len(packet.samples)
        header = 0x1010_0000 | (packet.sequence << 16) | size
        words = [header, ch.registers[regmap.PKT_STREAM_ID], (packet.hop.epoch >> 32) & 0xFFFF,
                 packet.hop.epoch & MASK32]
        words += [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in packet.samples]
        packet.words = words
        packet.start_edge = e
        packet.rank = self.picks
        packet.free_before = self.free_edge
        packet.segment = self.segment
        self.picks += 1
        self.event(e, 'frame', packet.channel)
        packet.positions = range(len(self.records), len(self.records) + len(words))
        for index, word in enumerate(words):
            last = 1 if index + 1 == len(words) else 0
            self.emit(KIND_PACKET, packet.record_edge, (packet.channel << 4) | last, word)

    def settle_order(self):
        """Mark each packet whose place in the framer's order does not hang on a nominal cycle.

        A pick is known when the other channel's next capture comes well
        after it, or when both wait, far from every offer, and the round-robin
        pointer is known from the pick before. Captures of hops on the same
        pair and lane are offered in the same cycle. Packet records of a
        block with more than one channel carry the rank, and a flag when it
        and the pick before it are both known.
        """
        picks = sorted((packet for packet in self.packets if packet.start_edge is not None), key=lambda p: p.rank)
        previous = None
        for packet in picks:
            if previous is not None and previous.segment != packet.segment:
                previous = None
            later = [other for other in picks if other.segment == packet.segment and other.rank > packet.rank
                     and other.channel != packet.channel]
            rival = later[0] if later else None
            free = -NEVER if packet.free_before is None else packet.free_before
            pointer = previous is None or previous.known
            if rival is None or rival.offer_edge >= packet.start_edge + RACE_MARGIN:
                packet.known = True
            elif pointer and max(packet.offer_edge, rival.offer_edge) <= free - RACE_MARGIN:
                packet.known = True
            else:
                same_cycle = (rival.hop.pair, rival.hop.lane) == (packet.hop.pair, packet.hop.lane)
                packet.known = pointer and same_cycle and free <= packet.offer_edge - RACE_MARGIN
            packet.ordered = (packet.known and previous is not None and previous.known
                              and previous.channel != packet.channel)
            previous = packet
            if self.count > 1:
                order = (packet.rank << 8) | (int(packet.ordered) << 5)
                for position in packet.positions:
                    edge, sequence, value = self.records[position]
                    self.records[position] = (edge, sequence, value | (order << 64))

    def framer_step(self, e):
        if self.ready and self.fifo and self.fifo[0][0] < e:
            _, packet, last = self.fifo.popleft()
            if last:
                packet.done_edge = e
                ch = self.channels[packet.channel]
                ch.counters[regmap.PACKET_COUNT] += 1
                self.channel_touch(packet.channel, regmap.PACKET_COUNT, packet.start_edge, e + 4)
        while self.offers and self.offers[0][0] <= e:
            _, hop, samples = self.offers.popleft()
            self.offer(e, hop, samples)
        if self.current is None:
            for step in range(1, self.count + 1):
                channel = (self.last_channel + step) % self.count
                if self.waiting[channel]:
                    self.current = self.waiting[channel].popleft()
                    self.last_channel = channel
                    self.word = 0
                    self.start_packet(e, self.current)
                    break
        if self.current is not None and len(self.fifo) < FIFO_DEPTH:
            packet = self.current
            index = self.word
            self.word += 1
            last = index + 1 == len(packet.words)
            if index % 2 == 1 or last:
                self.fifo.append((e, packet, last))
            if last:
                ch = self.channels[packet.channel]
                ch.held[packet.bank] = False
                ch.freed[packet.bank] = e
                for pending in list(self.pending_margins):
                    if pending[1] == packet.channel and pending[2] == packet.bank:
                        self.margins.append((e - pending[0], pending[3]))
                        self.pending_margins.remove(pending)
                self.current = None
                self.free_edge = e

    def close_segment(self, last, final):
        busy = self.offers or self.current is not None or self.fifo or any(self.waiting)
        if not final and busy:
            raise ModelError(f'core reset at edge {last} while captures are in flight')
        for packet in self.packets:
            if packet.done_edge is None and packet.offer_edge < last:
                if final:
                    raise ModelError(f'packet of the hop at edge {packet.hop.edge} not out by the end')
            elif final and packet.done_edge is not None and packet.done_edge > self.run.end - END_MARGIN:
                raise ModelError(f'packet of the hop at edge {packet.hop.edge} ends too close to the end')
        for e, channel, bank, hop in self.pending_margins:
            self.margins.append((NEVER, hop))
        self.segment_states.append(self.channels)

    # Registers

    def register_write(self, e, p, access):
        file_edge, address, value = access
        self.writes.append((file_edge, e, address, value))
        channel, offset = regmap.split(address, self.count)
        if channel is None:
            if address == regmap.CONTROL:
                for ch in self.channels:
                    enable = bool((value >> ch.index) & 1)
                    if enable != ch.enable:
                        self.writes[-1] = self.writes[-1] + (ch.index,)
                        ch.enable = enable
                        if enable and not ch.active:
                            ch.gate_since = e
                        elif not enable and not ch.active:
                            ch.gate_since = None
                self.registers[regmap.CONTROL] = value & self.write_mask[regmap.CONTROL]
            elif address == regmap.CTX_ACCEPT_COUNT:
                self.accepted = 0
            elif address == regmap.CTX_DROP_COUNT:
                self.dropped = 0
            elif address == regmap.FE_LATENCY:
                self.registers[address] = regmap.stored_latency(value, self.count, self.stepping)
            elif address == regmap.DEBUG_ADDR:
                self.registers[address] = value & 0xFF
                self.debug_row = value & 0xFF
                self.debug_value = self.table.get(self.debug_row)
                self.writes[-1] = self.writes[-1] + (self.debug_row // (2 * self.list_size),)
            elif address in self.write_mask:
                self.registers[address] = value & self.write_mask[address]
            return
        ch = self.channels[channel]
        if offset in regmap.CHANNEL_COUNTERS:
            ch.counters[offset] = 0
        elif offset == regmap.EPOCH_TRIM:
            ch.registers[offset] = value
            signed = value - (1 << 32) if value >> 31 else value
            ch.trims[p] = ch.trims.get(p, 0) + signed
        elif offset in regmap.CHANNEL_WRITE_MASK:
            ch.registers[offset] = value & regmap.CHANNEL_WRITE_MASK[offset]

    def register_read(self, e, p, access):
        file_edge, address, _ = access
        value, mask = self.read_value(e, p, address, file_edge)
        for item in self.reads:
            if item[0] == file_edge and item[1] == address:
                item[2] = value
                item[3] = mask

    def read_value(self, e, p, address, file_edge):
        channel, offset = regmap.split(address, self.count)
        full = MASK32
        if channel is None:
            if address == regmap.ID:
                return regmap.ID_VALUE, full
            if address == regmap.CONFIG:
                return regmap.config_value(self.count), full
            if address == regmap.REVISION:
                return regmap.REVISION_CODES[self.stepping], full
            if address == regmap.STATUS:
                value = 0
                mask = 0
                for ch in self.channels:
                    value |= int(ch.active) << ch.index
                    mask |= 1 << ch.index
                    if not ch.entries:
                        mask |= 1 << (8 + ch.index)
                    elif ch.active:
                        value |= 1 << (8 + ch.index)
                        mask |= 1 << (8 + ch.index)
                return value, mask
            if address == regmap.GAIN_STEP:
                return self.gain, full
            if address == regmap.CTX_ACCEPT_COUNT:
                return self.accepted, full
            if address == regmap.CTX_DROP_COUNT:
                return self.dropped, full
            if address in (regmap.DEBUG_DATA_HI, regmap.DEBUG_DATA_LO):
                if self.debug_value is None:
                    raise ModelError(f'read at {file_edge} of hop table row {self.debug_row}, '
                                     'whose content is not known')
                return (self.debug_value >> 32 if address == regmap.DEBUG_DATA_HI else self.debug_value) & MASK32, full
            if address in self.write_mask:
                return self.registers[address], self.write_mask[address]
            return 0, full
        ch = self.channels[channel]
        if offset in regmap.CHANNEL_COUNTERS:
            return min(ch.counters[offset], MASK32), full
        if offset == regmap.EPOCH_LO:
            return None, ('epoch', channel, file_edge, p)
        if offset == regmap.EPOCH_HI:
            return None, ('epoch_hi', channel, file_edge, p)
        if offset == regmap.LAST_TRIM:
            return ch.last_trim & MASK32, full
        if offset == regmap.LAST_ESTIMATE:
            return ((ch.estimates & 0xFFFF) << 16) | (ch.last_estimate & 0xFFFF), full
        if offset == regmap.GAIN_REQUEST:
            return ch.request, full
        if offset == regmap.LIST_STATUS:
            used = len(ch.entries)
            return used | ((self.list_size - used) << 8), full
        if offset == regmap.EPOCH_TRIM:
            return ch.registers[offset], full
        if offset in regmap.CHANNEL_WRITE_MASK:
            return ch.registers[offset], regmap.CHANNEL_WRITE_MASK[offset]
        return 0, full

    # Checks after the run

    def epoch_window(self, channel, file_edge):
        """Epoch values over every cycle in which the read could execute."""
        first = file_edge - 10 - self.e0_for(file_edge)
        last = file_edge + ACCESS_SPACING + 20 - self.e0_for(file_edge)
        epochs = self.epochs_for(file_edge)[channel]
        return epochs[max(first, 0):last + 1]

    def finish(self):
        run = self.run
        segments = run.segments()
        self._segments = segments
        last_lo = {}
        for item in self.reads:
            file_edge, address, value, mask, position = item
            if isinstance(mask, tuple):
                kind, channel = mask[:2]
                if kind == 'epoch':
                    window = self.epoch_window(channel, file_edge)
                    last_lo[(self.e0_for(file_edge), channel)] = window
                    values = [v & MASK32 for v in window]
                else:
                    window = last_lo.get((self.e0_for(file_edge), channel))
                    values = [0] if window is None else [(v >> 32) & 0xFFFF for v in window]
                differ = 0
                for v in values:
                    differ |= v ^ values[0]
                mask = MASK32 & ~differ
                if kind == 'epoch' and differ:
                    mask &= ~((1 << differ.bit_length()) - 1)
                value = values[0] & mask
                item[2], item[3] = value, mask
            else:
                nominal = file_edge + EXEC_DELAY
                for first, last in self.touches.get(address, []):
                    if first - QUIET <= nominal <= last + QUIET:
                        raise ModelError(
                            f'{run.name}: read of 0x{address:04x} at edge {file_edge} is not quiet '
                            f'(change at edges {first}..{last})')
            edge, order, _ = self.records[position]
            self.records[position] = (edge, order, record(KIND_READ, edge, address, (mask << 32) | (value & mask)))

        for write in self.writes:
            file_edge, e, address, value = write[:4]
            changed = write[4:]
            for kind, channel in self.write_dependencies(address, changed):
                for edge, event_kind, event_channel in self.timing:
                    if event_kind != kind or abs(edge - e) > QUIET:
                        continue
                    if channel is None or event_channel is None or channel == event_channel:
                        raise ModelError(
                            f'{run.name}: write of 0x{address:04x} at edge {file_edge} is {edge - e} edges '
                            f'from a {kind} event of channel {event_channel}')
            channel, offset = regmap.split(address, self.count)
            counter = (channel is None and address in regmap.COUNTERS) or (
                channel is not None and offset in regmap.CHANNEL_COUNTERS)
            if counter:
                for first, last in self.touches.get(address, []):
                    if first - QUIET <= e <= last + QUIET:
                        raise ModelError(f'{run.name}: counter clear at edge {file_edge} races a count')

        for margin, hop in self.margins:
            if margin < RACE_MARGIN:
                raise ModelError(
                    f'{run.name}: overrun decision for the hop at edge {hop.edge} of channel {hop.channel} '
                    f'is only {margin} edges from the bank being freed')

        for pair, channel, edge in self.request_changes:
            for hop in self.all_hops:
                if hop.edge != edge - ESTIMATE_PAIRS and abs(hop.edge - edge) <= GAIN_GUARD_PAIRS:
                    raise ModelError(
                        f'{run.name}: gain request of channel {channel} changes at edge {edge}, '
                        f'{hop.edge - edge} edges from a hop of channel {hop.channel}')

        for hop in self.all_hops:
            if hop.edge > run.end - END_MARGIN:
                raise ModelError(f'{run.name}: hop at edge {hop.edge} too close to the end')

    def write_dependencies(self, address, changed):
        channel, offset = regmap.split(address, self.count)
        if channel is None:
            if address == regmap.CONTROL:
                return [('hop', c) for c in changed]
            if address in (regmap.GAIN_HIGH, regmap.MIN_POWER):
                return [('estimate', None)]
            if address == regmap.FE_LATENCY:
                return [('gain', None)]
            if address == regmap.DEBUG_ADDR:
                return [('publish', c) for c in changed]
            return []
        if offset == regmap.EPOCH_TRIM:
            return [('hop', channel), ('dwell_end', channel)]
        if offset == regmap.DETECT_CONTROL:
            return [('estimate', channel)]
        if offset == regmap.CTX_STREAM_ID:
            return [('ctx', None)]
        if offset == regmap.PKT_STREAM_ID:
            return [('frame', channel)]
        return []

    def e0_for(self, edge):
        e0 = self._segments[0][1]
        for first, start in self._segments:
            if edge >= first:
                e0 = start
        return e0

    def epochs_for(self, edge):
        index = 0
        for number, (first, _) in enumerate(self._segments):
            if edge >= first:
                index = number
        return [ch.epochs for ch in self.segment_states[index]]
