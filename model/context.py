"""Extension context packets: building them as beats and checking them."""

from dataclasses import dataclass

MASK32 = 0xFFFF_FFFF
CONTEXT_TYPE = 0b0101


@dataclass
class Entry:
    freq: int
    dwell: int
    time: int
    phase: int = 0

    def words(self):
        return [
            self.freq & MASK32,
            self.dwell & MASK32,
            ((self.phase & 0xFFFF) << 16) | ((self.time >> 32) & 0xFFFF),
            self.time & MASK32,
        ]

    def rows(self):
        return (
            ((self.freq & MASK32) << 32) | (self.dwell & MASK32),
            ((self.time & ((1 << 48) - 1)) << 16) | (self.phase & 0xFFFF),
        )


def packet_words(stream_id, entries, count=0, packet_type=CONTEXT_TYPE, reserved=0,
                 size=None, number=None, count_reserved=0):
    """Words of a context packet; the keyword arguments let a test break a field."""
    number = len(entries) if number is None else number
    size = 3 + 4 * len(entries) if size is None else size
    header = (packet_type << 28) | ((reserved & 0xFF) << 20) | ((count & 0xF) << 16) | (size & 0xFFFF)
    words = [header, stream_id & MASK32, ((count_reserved & 0xFF_FFFF) << 8) | (number & 0xFF)]
    for entry in entries:
        words += entry.words()
    return words


def beats(words):
    """Pack words into 64-bit beats, first word high; returns [(data, last)]."""
    out = []
    for index in range(0, len(words), 2):
        high = words[index]
        low = words[index + 1] if index + 1 < len(words) else 0
        out.append(((high << 32) | low, index + 2 >= len(words)))
    return out


class ContextParser:
    """Checks context packets beat by beat, as the interface states them."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.word = 0
        self.bad = False
        self.size = None
        self.channel = None
        self.number = None
        self.payload = []

    def take(self, data, last, stream_ids, free_slots):
        """Take one beat.

        Returns None before ctx_last, else ('accept', channel, entries) or
        ('drop', reason).
        """
        beat_index = self.word // 2
        for value in ((data >> 32) & MASK32, data & MASK32):
            index = self.word
            self.word += 1
            if self.bad:
                continue
            if index == 0:
                if value >> 28 != CONTEXT_TYPE:
                    self.bad = 'type'
                elif (value >> 20) & 0xFF:
                    self.bad = 'reserved'
                self.size = value & 0xFFFF
            elif index == 1:
                matches = [ch for ch, sid in enumerate(stream_ids) if sid == value]
                if matches:
                    self.channel = matches[0]
                else:
                    self.bad = 'stream'
            elif index == 2:
                self.number = value & 0xFF
                if value >> 8:
                    self.bad = 'reserved'
                elif self.number == 0:
                    self.bad = 'count'
                elif self.number > free_slots[self.channel]:
                    self.bad = 'full'
                elif self.size != 3 + 4 * self.number:
                    self.bad = 'size'
            elif index < self.size:
                self.payload.append(value)
        if not self.bad and self.size is not None and self.size >= 3 and beat_index > (self.size - 1) // 2:
            self.bad = 'long'
        if not last:
            return None
        if not self.bad and self.number is not None and beat_index < (self.size - 1) // 2:
            self.bad = 'short'
        if not self.bad and self.number is None:
            self.bad = 'short'
        if self.bad:
            result = ('drop', self.bad)
        else:
            entries = []
            for i in range(self.number):
                freq, dwell, mixed, low = self.payload[4 * i:4 * i + 4]
                entries.append(Entry(freq, dwell, ((mixed & 0xFFFF) << 32) | low, mixed >> 16))
            result = ('accept', self.channel, entries)
        self.reset()
        return result
