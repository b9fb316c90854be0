#!/usr/bin/env python3
# Self-test of the reference model

import sys
import unittest

import dsi_model as m


def crc16_msb_first(data):
    # Same CRC computed the other way round: reversed bytes through the
    # unreflected polynomial 0x1021, with the result reversed back.
    def reverse(value, width):
        return int(f"{value:0{width}b}"[::-1], 2)

    crc = 0xFFFF
    for byte in data:
        crc ^= reverse(byte, 8) << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = (crc << 1 ^ 0x1021) & 0xFFFF
            else:
                crc = crc << 1 & 0xFFFF
    return reverse(crc, 16)


class EccTest(unittest.TestCase):
    def test_single_bits(self):
        # columns of the parity table for header bits 0 and 20 to 23
        expected = {0: 0x07, 20: 0x1F, 21: 0x2F, 22: 0x37, 23: 0x3B}
        for bit, ecc in expected.items():
            header = 1 << bit
            self.assertEqual(m.header_ecc(header & 0xFF, header >> 8 & 0xFF, header >> 16), ecc)

    def test_syndromes_distinct(self):
        syndromes = set()
        for bit in range(24):
            header = 1 << bit
            syndrome = m.header_ecc(header & 0xFF, header >> 8 & 0xFF, header >> 16)
            self.assertNotEqual(syndrome, 0)
            self.assertEqual(syndrome & 0xC0, 0)
            syndromes.add(syndrome)
        self.assertEqual(len(syndromes), 24)

    def test_linear(self):
        first = 0x123456
        second = 0xA5C30F
        def ecc(value):
            return m.header_ecc(value & 0xFF, value >> 8 & 0xFF, value >> 16)
        self.assertEqual(ecc(first ^ second), ecc(first) ^ ecc(second))
        self.assertEqual(ecc(0), 0)

    def test_known_headers(self):
        # exit_sleep_mode and set_display_on as seen on DSI links
        self.assertEqual(m.short_packet(0x05, 0x11, 0x00), bytes([0x05, 0x11, 0x00, 0x36]))
        self.assertEqual(m.short_packet(0x05, 0x29, 0x00), bytes([0x05, 0x29, 0x00, 0x1C]))


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(m.crc16(b"123456789"), 0x6F91)

    def test_empty(self):
        self.assertEqual(m.crc16(b""), 0xFFFF)

    def test_against_unreflected(self):
        for data in (b"\x00", b"\xff", b"\x2c\x01\x02", bytes(range(256))):
            self.assertEqual(m.crc16(data), crc16_msb_first(data))

    def test_residue(self):
        data = bytes(range(37))
        crc = m.crc16(data)
        self.assertEqual(m.crc16(data + bytes([crc & 0xFF, crc >> 8])), 0)

    def test_long_packet(self):
        packet = m.long_packet(0x39, b"\x2c")
        self.assertEqual(packet[:3], bytes([0x39, 0x01, 0x00]))
        self.assertEqual(packet[3], m.header_ecc(0x39, 0x01, 0x00))
        crc = m.crc16(b"\x2c")
        self.assertEqual(packet[4:], bytes([0x2C, crc & 0xFF, crc >> 8]))
        empty = m.long_packet(0x39, b"")
        self.assertEqual(empty[4:], b"\xff\xff")


class GeometryTest(unittest.TestCase):
    def test_every_offset(self):
        seen = set()
        for x in range(16):
            for w in (1, 2, 5, 16, 272 - x):
                first, offset, words = m.row_span(x, w)
                self.assertEqual(first * 16 + offset, 15 * x)
                last_byte = 15 * x + 15 * w - 1
                self.assertEqual(words, last_byte // 16 - first + 1)
                seen.add(offset)
        self.assertEqual(seen, set(range(16)))

    def test_extremes(self):
        self.assertEqual(m.row_span(0, 272), (0, 0, 255))
        self.assertEqual(m.row_span(1, 1), (0, 15, 2))
        self.assertEqual(m.row_span(271, 1), (254, 1, 1))

    def test_realign_each_offset(self):
        for x in range(16):
            for fmt_w in (1, 3, 17):
                words = m.composer_words(m.HASH, 1, 7, 33, x, fmt_w)
                _, offset, count = m.row_span(x, fmt_w)
                self.assertEqual(len(words), count)
                row = m.realign(words, offset, 15 * fmt_w)
                first = 15 * x
                expected = bytes(
                    m.pixel_byte(m.HASH, 1, 7, 33, (first + k) // 16, (first + k) % 16)
                    for k in range(15 * fmt_w))
                self.assertEqual(row, expected)

    def test_filler_differs(self):
        words = m.composer_words(m.RAMP, 0, 3, 4, 1, 1)
        self.assertNotEqual(words[0][0], m.pixel_byte(m.RAMP, 0, 3, 4, 0, 0))

    def test_descriptor_limits(self):
        self.assertTrue(m.descriptor_valid(271, 1, 1811, 1))
        self.assertTrue(m.descriptor_valid(0, 272, 0, 1812))
        self.assertFalse(m.descriptor_valid(0, 0, 0, 1))
        self.assertFalse(m.descriptor_valid(0, 1, 0, 0))
        self.assertFalse(m.descriptor_valid(200, 73, 0, 1))
        self.assertFalse(m.descriptor_valid(0, 1, 1800, 13))


class PackingTest(unittest.TestCase):
    def group(self, pixels):
        value = 0
        for index, (red, green, blue) in enumerate(pixels):
            value |= (red << 20 | green << 10 | blue) << (30 * index)
        return value.to_bytes(15, "little")

    def test_rgb888(self):
        pixels = [(0x3FF, 0x000, 0x155), (0x004, 0x3FC, 0x2AA), (0x123, 0x234, 0x345), (0x001, 0x002, 0x003)]
        packed = m.pack_row(self.group(pixels), m.RGB888)
        expected = bytes([0xFF, 0x00, 0x55, 0x01, 0xFF, 0xAA, 0x48, 0x8D, 0xD1, 0x00, 0x00, 0x00])
        self.assertEqual(packed, expected)

    def test_rgb101010(self):
        data = bytes(range(30))
        self.assertEqual(m.pack_row(data, m.RGB101010), data)

    def test_sizes(self):
        for w in (1, 7, 272):
            for fmt in (m.RGB888, m.RGB101010):
                payload = m.row_payload(m.RAMP, 0, 1, 2, 0, w, fmt)
                self.assertEqual(len(payload), m.packed_bytes(w, fmt))


class LaneTest(unittest.TestCase):
    def test_positions(self):
        self.assertEqual([m.byte_position(b) for b in range(8)], [0, 2, 4, 6, 1, 3, 5, 7])

    def test_round_trip(self):
        for length in (4, 6, 7, 8, 9, 15, 16, 4087):
            packet = bytes((3 * k + 1) & 0xFF for k in range(length))
            words = m.ppi_words(packet)
            self.assertEqual(len(words), (length + 7) // 8)
            for data, valid in words[:-1]:
                self.assertEqual(valid, 0xFF)
            self.assertEqual(m.ppi_unpack(words), packet)

    def test_short_packet_word(self):
        data, valid = m.ppi_words(bytes([0x05, 0x11, 0x00, 0x36]))[0]
        self.assertEqual(valid, 0x55)
        self.assertEqual(data, 0x0036_0000_0011_0005)


class SequenceTest(unittest.TestCase):
    def kinds(self, packets, opcodes=m.OPCODES_RESET):
        fields = m.opcode_fields(opcodes)
        names = []
        for packet in packets:
            if len(packet) == 4:
                names.append("3A" if packet[1] == m.SET_PIXEL_FORMAT else "short")
            elif packet[4] == m.SET_COLUMN_ADDRESS:
                names.append("2A")
            elif packet[4] == m.SET_PAGE_ADDRESS:
                names.append("2B")
            elif packet[4] == fields["wms"]:
                names.append("WMS")
            elif packet[4] == fields["wmc"]:
                names.append("WMC")
            else:
                names.append("long")
        return names

    def test_window_and_format(self):
        link = m.LinkSequencer()
        first = m.Rect(0, 0, 4, 3, 10, 3, m.RGB101010)
        other = m.Rect(1, 0, 40, 2, 10, 2, m.RGB888)
        self.assertEqual(self.kinds(link.row(first, 10)), ["3A", "2A", "2B", "WMS"])
        self.assertEqual(self.kinds(link.row(first, 11)), ["WMC"])
        self.assertEqual(self.kinds(link.row(other, 10)), ["3A", "2A", "2B", "WMS"])
        self.assertEqual(self.kinds(link.row(first, 12)), ["3A", "2A", "2B", "WMS"])
        link.dcs(m.short_packet(0x05, 0x29, 0))
        self.assertEqual(self.kinds(link.row(other, 11)), ["3A", "2A", "2B", "WMS"])
        link.link_reset()
        self.assertEqual(self.kinds(link.row(m.Rect(2, 0, 0, 1, 0, 2, m.RGB888), 0)), ["3A", "2A", "2B", "WMS"])

    def test_dcs_clears_window(self):
        link = m.LinkSequencer(0x7F773C2C)
        rect = m.Rect(5, 1, 0, 10, 0, 4, m.RGB101010)
        link.row(rect, 0)
        self.assertEqual(self.kinds(link.row(rect, 1), 0x7F773C2C), ["WMC"])
        link.dcs(m.short_packet(0x15, 0x51, 0x80))
        self.assertEqual(self.kinds(link.row(rect, 2), 0x7F773C2C), ["2A", "2B", "WMS"])
        packets = link.row(rect, 3)
        self.assertEqual(packets[0][4], 0x3C)

    def test_addresses(self):
        link = m.LinkSequencer()
        rect = m.Rect(0, 0, 5, 3, 100, 12, m.RGB888)
        packets = link.row(rect, 104)
        self.assertEqual(packets[1][4:9], bytes([0x2A, 0x00, 20, 0x00, 31]))
        self.assertEqual(packets[2][4:9], bytes([0x2B, 0x00, 104, 0x00, 111]))
        self.assertEqual(packets[0], m.short_packet(0x15, 0x3A, 0x77))
        self.assertEqual(len(packets[3]), 4 + 1 + 36 + 2)

    def test_dcs_words(self):
        payload = bytes([0xB0, 1, 2, 3, 4])
        words = m.dcs_words(0x39, 5, True, payload)
        self.assertEqual(words, [0x80000539, 0x030201B0, 0x00000004])
        self.assertEqual(m.dcs_words(0x15, 0xFF51, False), [0x00FF5115])
        self.assertEqual(m.dcs_packet(0x15, 0xFF51, False)[:3], bytes([0x15, 0x51, 0xFF]))


class ScheduleTest(unittest.TestCase):
    def test_guard(self):
        self.assertEqual(m.guard_lines(4080, 256, 4000), 2)
        self.assertEqual(m.guard_lines(4080, 256, 2000), 3)
        self.assertEqual(m.guard_lines(12, 256, 1000), 3)
        self.assertEqual(m.guard_lines(4080, 65535, 1), 4095)

    def test_safe_window(self):
        safe = [y for y in range(40) if m.row_safe(y, 10, 40, 3, 8, 7, 20)]
        self.assertEqual(safe, [0] + list(range(15, 40)))
        safe = [y for y in range(40) if m.row_safe(y, 10, 40, 3, 8, 7, 0)]
        self.assertEqual(safe, [0, 1] + list(range(14, 40)))
        drift = [y for y in range(40) if m.row_safe(y, 10, 40, 3, 4, 3, 40)]
        # five lines of drift move both edges
        self.assertEqual(drift, [0] + list(range(19, 40)))
        self.assertTrue(m.row_safe(10, 10, 40, 3, 8, 7, 0, sync_enabled=False))
        self.assertFalse(m.row_safe(20, 10, 40, 3, 8, 7, 0, estimate_valid=False))

    def test_drift(self):
        self.assertEqual([m.drift_lines(n, 7) for n in (0, 1, 79, 128, 129, 256, 257)], [0, 1, 1, 1, 2, 2, 3])
        self.assertEqual(m.drift_lines(4095, 7), 32)
        self.assertEqual(m.drift_lines(5000, 7), 32)
        self.assertEqual(m.drift_lines(40, 3), 5)
        self.assertEqual(m.drift_lines(41, 3), 6)
        self.assertEqual(m.drift_lines(7, 0), 7)
        # row 101 with a guard of 1 is safe at line 98 and waits at line 99, 79 lines since TE
        self.assertFalse(m.row_safe(101, 99, 200, 1, 8, 7, 79))
        self.assertTrue(m.row_safe(101, 98, 200, 1, 8, 7, 78))

    def test_round_robin(self):
        self.assertEqual(m.round_robin_pick([1, 4, 6, 7], None), 1)
        self.assertEqual(m.round_robin_pick([0, 2, 3, 5], 2), 3)
        self.assertEqual(m.round_robin_pick([0, 2, 5], 5), 0)
        self.assertEqual(m.round_robin_pick([0, 7], 6), 7)
        self.assertEqual(m.round_robin_pick([0, 3], 7), 0)
        self.assertIsNone(m.round_robin_pick([], 3))

    def test_round_robin_masks(self):
        # Same pick written as masks: the lowest request above the last
        # pick, else the lowest request.
        def lowest(bits):
            return (bits & -bits).bit_length() - 1 if bits else None

        for requests in range(256):
            for last in [None] + list(range(8)):
                above = requests & ~((2 << last) - 1) if last is not None else 0
                expected = lowest(above) if above else lowest(requests)
                slots = [slot for slot in range(8) if requests >> slot & 1]
                self.assertEqual(m.round_robin_pick(slots, last), expected)

    def test_issue_order(self):
        self.assertEqual(m.issue_order({0: 3, 2: 2, 3: 3, 5: 1}), [0, 2, 3, 5, 0, 2, 3, 0, 3])
        self.assertEqual(m.issue_order({1: 1, 6: 2}, last=1), [6, 1, 6])
        self.assertEqual(m.issue_order({}), [])

    def test_free_slot(self):
        self.assertEqual(m.free_slot([True, False, True, False]), 1)
        self.assertIsNone(m.free_slot([True] * 8))

    def test_te_window(self):
        self.assertTrue(m.te_accepted(38, 2, 4, 40, True))
        self.assertFalse(m.te_accepted(37, 2, 4, 40, True))
        self.assertTrue(m.te_accepted(20, 2, 4, 40, False))
        self.assertEqual(m.missing_lines(40), 60)


if __name__ == "__main__":
    print("model self-test")
    result = unittest.main(exit=False, verbosity=1).result
    sys.exit(0 if result.wasSuccessful() else 1)
