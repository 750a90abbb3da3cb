import numpy as np

MARKER = 0xA5
REGISTER_WRITE, POLYNOMIAL_SET, TWIDDLE_LOAD, RATE_CHANGE, STATUS_REQUEST = 1, 2, 3, 4, 5
UPLANE_BYTES = 2986
REPORT_BYTES = 136
REPORT_REGISTERS = 32
CHIP_ID = 0x50550001
LANES = 4

# register addresses
ID, CARRIER_ENABLE, EAXC_BASE, RATE, LINK = 0x00, 0x01, 0x02, 0x03, 0x04
MALFORMED, TWIDDLE_REFUSED, POLY_LATE, SYMBOLS_DROPPED, LOCK_LOSSES = 0x08, 0x09, 0x0A, 0x0B, 0x0C
PACKETS_SENT, LANE_CYCLES_MAX, RATE_SWITCH, CDC_OVERFLOW = 0x0D, 0x0E, 0x0F, 0x10
TWIDDLE_LOADS, CONFIG_PACKETS = 0x11, 0x12
REGISTER_NAMES = {
    ID: "ID", CARRIER_ENABLE: "CARRIER_ENABLE", EAXC_BASE: "EAXC_BASE", RATE: "RATE", LINK: "LINK",
    MALFORMED: "MALFORMED", TWIDDLE_REFUSED: "TWIDDLE_REFUSED", POLY_LATE: "POLY_LATE",
    SYMBOLS_DROPPED: "SYMBOLS_DROPPED", LOCK_LOSSES: "LOCK_LOSSES", PACKETS_SENT: "PACKETS_SENT",
    LANE_CYCLES_MAX: "LANE_CYCLES_MAX", RATE_SWITCH: "RATE_SWITCH", CDC_OVERFLOW: "CDC_OVERFLOW",
    TWIDDLE_LOADS: "TWIDDLE_LOADS", CONFIG_PACKETS: "CONFIG_PACKETS",
}
COUNTERS = (MALFORMED, TWIDDLE_REFUSED, POLY_LATE, SYMBOLS_DROPPED, LOCK_LOSSES, PACKETS_SENT,
            LANE_CYCLES_MAX, RATE_SWITCH, CDC_OVERFLOW, TWIDDLE_LOADS, CONFIG_PACKETS)


# CONFIGURATION PACKETS

def header(kind, parameter, length):
    return (MARKER << 24) | (kind << 20) | ((parameter & 0xFF) << 12) | (length & 0xFFF)


def register_write(address, *values):
    return [header(REGISTER_WRITE, address, len(values))] + [v & 0xFFFFFFFF for v in values]


def polynomial_set(carrier, slot, delay, p, d1, d2, d3):
    words = [header(POLYNOMIAL_SET, carrier, 13), (slot & 0xFFF) | ((delay & 0xFF) << 16)]
    for value in (p, d1, d2, d3):
        words += [(value >> (32 * k)) & 0xFFFFFFFF if k < 2 else (value >> 64) & 0xFFFF
                  for k in range(3)]
    return words


def twiddle_load(words):
    assert len(words) == 256
    return [header(TWIDDLE_LOAD, 0, 256)] + list(words)


def rate_change(mode_b):
    return [header(RATE_CHANGE, 0, 1), 1 if mode_b else 0]


def status_request():
    return [header(STATUS_REQUEST, 0, 0)]


def header_length(word, lanes=LANES):
    """Payload length of a valid header, or None."""
    if word >> 24 != MARKER:
        return None
    kind = (word >> 20) & 0xF
    parameter = (word >> 12) & 0xFF
    length = word & 0xFFF
    if kind == REGISTER_WRITE:
        valid = 1 <= length <= 16 and parameter + length - 1 <= 0x1F
    elif kind == POLYNOMIAL_SET:
        valid = length == 13 and parameter < 2 * lanes
    elif kind == TWIDDLE_LOAD:
        valid = length == 256 and parameter == 0
    elif kind in (RATE_CHANGE, STATUS_REQUEST):
        valid = length == (1 if kind == RATE_CHANGE else 0) and parameter == 0
    else:
        valid = False
    return length if valid else None


def decode_set(payload):
    values = []
    for k in range(4):
        low, middle, high = payload[1 + 3 * k:4 + 3 * k]
        values.append(low | (middle << 32) | ((high & 0xFFFF) << 64))
    return payload[0] & 0xFFF, (payload[0] >> 16) & 0xFF, values


def chip_id(lanes=LANES):
    return CHIP_ID | (lanes << 8)


def enable_mask(lanes=LANES):
    return (1 << (2 * lanes)) - 1


# EGRESS PACKETS

def uplane_bytes(eaxc, sequence, frame, subframe, symbol, records, slot=0):
    head = bytes([
        0x10, 0x00, (UPLANE_BYTES - 4) >> 8, (UPLANE_BYTES - 4) & 0xFF,
        (eaxc >> 8) & 0xFF, eaxc & 0xFF, sequence & 0xFF, 0x80,
        0x10, frame & 0xFF, ((subframe & 0xF) << 4) | ((slot >> 2) & 0xF),
        ((slot & 0x3) << 6) | (symbol & 0x3F),
        0x00, 0x10, 0x00, 106, 0x91, 0x00,
    ])
    data = head + records
    assert len(data) == UPLANE_BYTES
    return data


def report_bytes(sequence, registers):
    head = bytes([0x10, 0x80, 0x00, REPORT_BYTES - 4, 0xFF, 0xFF, sequence & 0xFF, 0x80])
    body = b"".join(int(registers.get(a, 0) & 0xFFFFFFFF).to_bytes(4, "big") for a in range(REPORT_REGISTERS))
    return head + body


def egress_words(data):
    """(tlast, tkeep, tdata) of each egress word."""
    pad = (-len(data)) % 8
    raw = np.frombuffer(data + bytes(pad), dtype="<u8")
    words = []
    for index, value in enumerate(raw):
        last = index == len(raw) - 1
        keep = (1 << (8 - pad)) - 1 if last and pad else 0xFF
        words.append((int(last), keep, int(value)))
    return words
