"""What a test run drives into the block, and how its files are written."""

from . import context, regmap
from .dsp import MASK32

# Edges of core_clk from an access's own edge to the edge at which the model
# lets it take effect. Accesses are kept ACCESS_SPACING edges apart, so none
# waits for the one before it.
EXEC_DELAY = 20
ACCESS_SPACING = 60

INITIAL_RESET = 8
SYNC_EDGES = 2

KIND_CONTEXT = 0x01
KIND_WRITE = 0x02
KIND_READ = 0x03
KIND_READ_STEPPING = 0x07
KIND_READY = 0x04
KIND_CORE_RESET = 0x05
KIND_STROBE = 0x10
KIND_GAIN = 0x11
KIND_ESTIMATE_EDGE = 0x12
KIND_PACKET = 0x20
KIND_END = 0xFF


class Run:
    """Stimulus of one run: beats, register accesses, pkt_ready, resets, transmitters."""

    def __init__(self, name, end, channels=regmap.CHANNELS, stepping=None):
        self.name = name
        self.end = end
        self.channels = channels
        self.stepping = regmap.default_stepping(channels) if stepping is None else stepping
        # The front end applies a gain change FE_LATENCY samples after 2p, as the register holds it, unless
        # a run gives it a latency of its own
        self.front_end_latency = None
        self.beats = []
        self.accesses = []
        self.ready = [(0, 1)]
        self.resets = []
        self.transmitters = []

    def write(self, edge, address, value):
        self.accesses.append((edge, address, value & MASK32))

    def read(self, edge, address):
        self.accesses.append((edge, address, None))

    def send(self, edge, words):
        """Queue a context packet from edge on, one beat per edge; returns the edge after it."""
        for data, last in context.beats(words):
            self.beats.append((edge, data, last))
            edge += 1
        return edge

    def send_beats(self, edge, beat_list):
        for data, last in beat_list:
            self.beats.append((edge, data, last))
            edge += 1
        return edge

    def pkt_ready(self, edge, level):
        self.ready.append((edge, level))

    def core_reset(self, edge, cycles):
        self.resets.append((edge, cycles))

    def segments(self):
        """(first edge, edge of pair 0) of each stretch between core resets."""
        out = [(0, INITIAL_RESET + SYNC_EDGES)]
        for edge, cycles in sorted(self.resets):
            out.append((edge, edge + cycles + SYNC_EDGES))
        return out


def record(kind, edge, arg, data):
    return (kind << 120) | ((edge & MASK32) << 88) | ((arg & 0xFF_FFFF) << 64) | (data & ((1 << 64) - 1))


def write_files(directory, samples, records):
    directory.mkdir(parents=True, exist_ok=True)
    banner = '// written by tests/gen_cases.py\n'
    with open(directory / 'samples.hex', 'w') as out:
        out.write(banner)
        for value in samples:
            out.write(f'{value:06x}\n')
    with open(directory / 'events.hex', 'w') as out:
        out.write(banner)
        for value in records:
            out.write(f'{value:032x}\n')
