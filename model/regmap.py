"""Register addresses and reset values of the register port."""

# The released block has one channel. A run may build the model with another
# count (the two-carrier derivative has two), and the list size follows it.
CHANNELS = 1
LIST_SIZES = {1: 128, 2: 64, 3: 32}
LIST_SIZE = LIST_SIZES[CHANNELS]

ID = 0x0000
CONFIG = 0x0004
CONTROL = 0x0008
STATUS = 0x000C
FE_LATENCY = 0x0010
GAIN_HIGH = 0x0014
MIN_POWER = 0x0018
GAIN_STEP = 0x001C
CTX_ACCEPT_COUNT = 0x0020
CTX_DROP_COUNT = 0x0024
DEBUG_ADDR = 0x0028
DEBUG_DATA_HI = 0x002C
DEBUG_DATA_LO = 0x0030
REVISION = 0x0034

CTX_STREAM_ID = 0x00
PKT_STREAM_ID = 0x04
EPOCH_HI = 0x08
EPOCH_LO = 0x0C
EPOCH_TRIM = 0x10
DETECT_CONTROL = 0x14
LAST_TRIM = 0x18
GAIN_REQUEST = 0x1C
LIST_STATUS = 0x20
HOP_COUNT = 0x24
LATE_COUNT = 0x28
OVERRUN_COUNT = 0x2C
STARVED_COUNT = 0x30
PACKET_COUNT = 0x34
LAST_ESTIMATE = 0x38

ID_VALUE = 0x5946_4854
CONFIG_VALUE = CHANNELS | (LIST_SIZE << 8)

# Steppings. The released block is A0 or A1, and the derivative carries A1's
# function. A1 stores the channel count's limit for a larger FE_LATENCY.
STEPPINGS = ('A0', 'A1')
REVISION_CODES = {'A0': 0xA0, 'A1': 0xA1}
LATENCY_LIMITS = {1: 59, 2: 27, 3: 11}


def default_stepping(channels):
    return 'A0' if channels == 1 else 'A1'


def stored_latency(value, channels, stepping):
    """FE_LATENCY as the register holds it after a write of value."""
    value &= 0xFF
    if stepping == 'A1':
        return min(value, LATENCY_LIMITS[channels])
    return value


def config_value(channels):
    return channels | (LIST_SIZES[channels] << 8)


def channel_register(channel, offset):
    return 0x0100 + 0x40 * channel + offset


def split(address, channels=CHANNELS):
    """Return (channel, offset) of a channel register, or (None, address)."""
    if 0x0100 <= address < 0x0100 + 0x40 * channels:
        return (address - 0x0100) // 0x40, (address - 0x0100) % 0x40
    return None, address


GLOBAL_RESET = {
    CONTROL: 0,
    FE_LATENCY: 16,
    GAIN_HIGH: 0x1000_0000,
    MIN_POWER: 0x0001_0000,
    DEBUG_ADDR: 0,
}

CHANNEL_RESET = {
    CTX_STREAM_ID: 0x0100,
    PKT_STREAM_ID: 0x0200,
    EPOCH_TRIM: 0,
    DETECT_CONTROL: 1,
}

# Writable bits of the read/write registers
WRITE_MASK = {
    CONTROL: (1 << CHANNELS) - 1,
    FE_LATENCY: 0xFF,
    GAIN_HIGH: 0xFFFF_FFFF,
    MIN_POWER: 0xFFFF_FFFF,
    DEBUG_ADDR: 0xFF,
}


def write_mask(channels):
    """Writable bits of the global registers for a channel count."""
    mask = dict(WRITE_MASK)
    mask[CONTROL] = (1 << channels) - 1
    return mask


CHANNEL_WRITE_MASK = {
    CTX_STREAM_ID: 0xFFFF_FFFF,
    PKT_STREAM_ID: 0xFFFF_FFFF,
    EPOCH_TRIM: 0xFFFF_FFFF,
    DETECT_CONTROL: 0x1,
}

COUNTERS = (CTX_ACCEPT_COUNT, CTX_DROP_COUNT)
CHANNEL_COUNTERS = (HOP_COUNT, LATE_COUNT, OVERRUN_COUNT, STARVED_COUNT, PACKET_COUNT)
