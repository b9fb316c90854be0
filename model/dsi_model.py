# Reference model of the display pipe's link traffic

MASK32 = 0xFFFFFFFF

HALF_LINE_GROUPS = 272
HALF_LINE_BYTES = 4080
PANEL_ROWS = 1812
GROUP_BYTES = 15

RGB101010 = 0
RGB888 = 1

RAMP = 0
HASH = 1

DCS_LONG_WRITE = 0x39
DCS_SHORT_WRITE_PARAM = 0x15
SET_COLUMN_ADDRESS = 0x2A
SET_PAGE_ADDRESS = 0x2B
SET_PIXEL_FORMAT = 0x3A

OPCODES_RESET = 0x7F772D2C

# Overhead allowed ahead of a row in the guard: a full-width row, a full DCS
# queue and the packet headers.
GUARD_OVERHEAD_BYTES = 5184

ECC_BITS = (
    (0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 22, 23),
    (0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 21, 22, 23),
    (0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 20, 21, 22),
    (1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 20, 21, 23),
    (4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 20, 22, 23),
    (10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23),
)


# Header ECC and checksum

def header_ecc(data_id, byte1, byte2):
    header = data_id | byte1 << 8 | byte2 << 16
    ecc = 0
    for parity, bits in enumerate(ECC_BITS):
        value = 0
        for bit in bits:
            value ^= header >> bit & 1
        ecc |= value << parity
    return ecc


def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = crc >> 1 ^ 0x8408
            else:
                crc >>= 1
    return crc


# Packets

def short_packet(data_id, data0, data1):
    return bytes([data_id, data0, data1, header_ecc(data_id, data0, data1)])


def long_packet(data_id, payload):
    payload = bytes(payload)
    count = len(payload)
    low = count & 0xFF
    high = count >> 8
    crc = crc16(payload)
    header = bytes([data_id, low, high, header_ecc(data_id, low, high)])
    return header + payload + bytes([crc & 0xFF, crc >> 8])


def opcode_fields(opcodes):
    return {
        "wms": opcodes & 0xFF,
        "wmc": opcodes >> 8 & 0xFF,
        "fmt888": opcodes >> 16 & 0xFF,
        "fmt101010": opcodes >> 24 & 0xFF,
    }


# Row geometry

def descriptor_valid(x, w, y, h):
    return w > 0 and h > 0 and x + w <= HALF_LINE_GROUPS and y + h <= PANEL_ROWS


def row_span(x, w):
    start = GROUP_BYTES * x
    first_word = start // 16
    offset = start % 16
    words = (offset + GROUP_BYTES * w + 15) // 16
    return first_word, offset, words


def packed_bytes(w, fmt):
    if fmt == RGB888:
        return 12 * w
    return GROUP_BYTES * w


# Pixel data known to the bench

def _mix(value):
    value &= MASK32
    value ^= value >> 15
    value = value * 0x2C1B3C6D & MASK32
    value ^= value >> 12
    value = value * 0x297A2D39 & MASK32
    value ^= value >> 15
    return value


def pixel_byte(style, link, rect, row, word, byte):
    if style == RAMP:
        return (16 * word + byte + 7 * row + 29 * rect + 101 * link) & 0xFF
    seed = (link * 0x9E3779B1) ^ (rect * 0x85EBCA77) ^ (row * 0xC2B2AE3D)
    seed ^= (16 * word + byte) * 0x27D4EB2F
    return _mix(seed) & 0xFF


def filler_byte(link, rect, row, word, byte):
    return pixel_byte(HASH, link + 2, rect, row, word, byte)


def composer_words(style, link, rect, row, x, w):
    first_word, offset, count = row_span(x, w)
    start = GROUP_BYTES * x
    end = start + GROUP_BYTES * w
    words = []
    for index in range(count):
        word = first_word + index
        data = bytearray(16)
        for byte in range(16):
            position = 16 * word + byte
            if start <= position < end:
                data[byte] = pixel_byte(style, link, rect, row, word, byte)
            else:
                data[byte] = filler_byte(link, rect, row, word, byte)
        words.append(bytes(data))
    return words


def realign(words, offset, length):
    stream = b"".join(words)
    return stream[offset:offset + length]


def pack_row(row_bytes, fmt):
    if fmt == RGB101010:
        return bytes(row_bytes)
    out = bytearray()
    for group in range(0, len(row_bytes), GROUP_BYTES):
        value = int.from_bytes(row_bytes[group:group + GROUP_BYTES], "little")
        for pixel in range(4):
            bits = value >> (30 * pixel) & 0x3FFFFFFF
            out += bytes([bits >> 22 & 0xFF, bits >> 12 & 0xFF, bits >> 2 & 0xFF])
    return bytes(out)


def row_payload(style, link, rect, row, x, w, fmt):
    _, offset, _ = row_span(x, w)
    words = composer_words(style, link, rect, row, x, w)
    return pack_row(realign(words, offset, GROUP_BYTES * w), fmt)


# Per-row packet sequence

class Rect:
    def __init__(self, ident, link, x, w, y, h, fmt, style=RAMP):
        self.ident = ident
        self.link = link
        self.x = x
        self.w = w
        self.y = y
        self.h = h
        self.fmt = fmt
        self.style = style

    def overlaps(self, other):
        columns = self.x < other.x + other.w and other.x < self.x + self.w
        rows = self.y < other.y + other.h and other.y < self.y + self.h
        return self.link == other.link and columns and rows


class LinkSequencer:
    """Packets that one link sends for issued rows and queued DCS packets."""

    def __init__(self, opcodes=OPCODES_RESET):
        self.opcodes = opcode_fields(opcodes)
        self.link_reset()

    def link_reset(self):
        self.last_format = None
        self.window = None

    def dcs(self, packet):
        self.window = None
        return [packet]

    def row(self, rect, row):
        packets = []
        if self.last_format != rect.fmt:
            code = self.opcodes["fmt888"] if rect.fmt == RGB888 else self.opcodes["fmt101010"]
            packets.append(short_packet(DCS_SHORT_WRITE_PARAM, SET_PIXEL_FORMAT, code))
            self.window = None
        pixels = row_payload(rect.style, rect.link, rect.ident, row, rect.x, rect.w, rect.fmt)
        if self.window == (rect.ident, row - 1):
            packets.append(long_packet(DCS_LONG_WRITE, bytes([self.opcodes["wmc"]]) + pixels))
        else:
            start_column = 4 * rect.x
            end_column = 4 * (rect.x + rect.w) - 1
            end_row = rect.y + rect.h - 1
            packets.append(long_packet(DCS_LONG_WRITE, bytes([
                SET_COLUMN_ADDRESS, start_column >> 8, start_column & 0xFF,
                end_column >> 8, end_column & 0xFF])))
            packets.append(long_packet(DCS_LONG_WRITE, bytes([
                SET_PAGE_ADDRESS, row >> 8, row & 0xFF, end_row >> 8, end_row & 0xFF])))
            packets.append(long_packet(DCS_LONG_WRITE, bytes([self.opcodes["wms"]]) + pixels))
        self.last_format = rect.fmt
        self.window = (rect.ident, row)
        return packets


# Queued DCS packets as register words

def dcs_words(data_id, data, long_packet_flag, payload=b""):
    words = [data_id | (data & 0xFFFF) << 8 | (1 << 31 if long_packet_flag else 0)]
    for index in range(0, len(payload), 4):
        chunk = payload[index:index + 4]
        words.append(int.from_bytes(chunk.ljust(4, b"\0"), "little"))
    return words


def dcs_packet(data_id, data, long_packet_flag, payload=b""):
    if long_packet_flag:
        assert len(payload) == data
        return long_packet(data_id, payload)
    return short_packet(data_id, data & 0xFF, data >> 8)


# Lane distribution

def byte_position(index):
    lane = index % 4
    half = index % 8 // 4
    return 2 * lane + half


def ppi_words(packet):
    words = []
    for start in range(0, len(packet), 8):
        data = 0
        valid = 0
        for index, value in enumerate(packet[start:start + 8]):
            position = byte_position(index)
            data |= value << (8 * position)
            valid |= 1 << position
        words.append((data, valid))
    return words


def ppi_unpack(words):
    packet = bytearray()
    for data, valid in words:
        for index in range(8):
            position = byte_position(index)
            if valid >> position & 1:
                packet.append(data >> (8 * position) & 0xFF)
    return bytes(packet)


# Slots and the round-robin pick

def free_slot(busy):
    for slot, taken in enumerate(busy):
        if not taken:
            return slot
    return None


def round_robin_pick(requests, last):
    # last is the slot of the link's last issued row, None after reset.
    if not requests:
        return None
    if last is not None:
        above = [slot for slot in requests if slot > last]
        if above:
            return min(above)
    return min(requests)


def issue_order(rows, last=None):
    # Slots in issue order for one link whose rows are all issuable together.
    left = dict(rows)
    order = []
    while any(left.values()):
        slot = round_robin_pick([s for s, count in left.items() if count > 0], last)
        order.append(slot)
        left[slot] -= 1
        last = slot
    return order


# Guard and safe window

def guard_lines(packed, latency, line_time):
    bytes_ahead = packed + GUARD_OVERHEAD_BYTES
    guard = ((bytes_ahead + 1) // 2 + latency) // line_time + 1
    return min(guard, 4095)


def drift_lines(lines_since_te, drift_shift):
    # Round up, so that a part line of accumulated error counts as a whole one
    since = min(lines_since_te, 4095)
    return (since + (1 << drift_shift) - 1) >> drift_shift


def row_safe(row, estimate, lines, guard, margin_base, drift_shift, lines_since_te,
             sync_enabled=True, estimate_valid=True):
    if not sync_enabled:
        return True
    if not estimate_valid:
        return False
    drift = drift_lines(lines_since_te, drift_shift)
    distance = (row - estimate - drift) % lines
    return guard < distance < lines - margin_base - 2 * drift


def te_accepted(estimate, te_line, te_window, lines, estimate_valid):
    if not estimate_valid:
        return True
    distance = (estimate - te_line) % lines
    return min(distance, lines - distance) <= te_window


def missing_lines(lines):
    return lines + lines // 2
