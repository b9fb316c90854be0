#!/usr/bin/env python3
# Case files for the testbench

import os
import random
import sys

import dsi_model as m

CASE_MAGIC = 0xCDC05E01
PACKING_MAGIC = 0xCDC05E02
GENERATOR = "model/gen_cases.py"

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

DCS_OPCODES = 0x7F773C2C
SLOTS = 9


class Case:
    def __init__(self, name, seed, opcodes=(m.OPCODES_RESET, m.OPCODES_RESET)):
        self.name = name
        self.random = random.Random(seed)
        self.opcodes = opcodes
        self.rects = []
        self.order = []
        self.slots = 0

    def add(self, group, link, x, w, y, h, fmt, style=m.RAMP):
        assert m.descriptor_valid(x, w, y, h), (self.name, x, w, y, h)
        rect = m.Rect(len(self.rects), link, x, w, y, h, fmt, style)
        rect.group = group
        self.rects.append(rect)
        return rect

    def add_random(self, group, link, widths, rows, heights, fmt=None, style=m.RAMP):
        w = self.random.choice(widths)
        x = self.random.randint(0, m.HALF_LINE_GROUPS - w)
        h = self.random.randint(*heights)
        y = self.random.randint(rows[0], rows[1] - h)
        if fmt is None:
            fmt = self.random.randint(0, 1)
        return self.add(group, link, x, w, y, h, fmt, style)

    def expect_order(self, rects, slots):
        # Rows in issue order for rectangles loaded one at a time into empty
        # slots, whose rows all become issuable in one cycle.
        busy = [False] * slots
        by_slot = {}
        for rect in rects:
            slot = m.free_slot(busy)
            assert slot is not None, (self.name, "more rectangles than slots")
            busy[slot] = True
            by_slot[slot] = rect
        self.slots = slots
        for link in (0, 1):
            rows = {slot: rect.h for slot, rect in by_slot.items() if rect.link == link}
            assert len(rows) < slots, (self.name, "a link holds every slot")
            next_row = {slot: by_slot[slot].y for slot in rows}
            for slot in m.issue_order(rows):
                self.order.append((by_slot[slot], next_row[slot]))
                next_row[slot] += 1


# Scenarios of the runs

def workload():
    case = Case("workload", 10)
    for link in (0, 1):
        for _ in range(2):
            case.add(link, link, 0, 272, 0, 40, m.RGB101010)
    return case


def virus():
    case = Case("virus", 11)
    for index in range(20):
        for link in (0, 1):
            case.add_random(link, link, (272, 240, 200, 136, 68), (0, 1812), (2, 4),
                            fmt=index % 2, style=m.HASH)
    return case


def rst_core():
    case = Case("rst_core", 12)
    for group in range(3):
        for _ in range(6):
            for link in (0, 1):
                case.add_random(group, link, (272, 200, 150, 120), (0, 1812), (3, 5))
    return case


def rst_ppi():
    case = Case("rst_ppi", 13)
    for _ in range(12):
        for link in (0, 1):
            case.add_random(0, link, (272, 230, 180, 100), (0, 1812), (3, 5))
    return case


def rst_reg_pt():
    case = Case("rst_reg_pt", 14)
    for _ in range(5):
        for link in (0, 1):
            case.add_random(0, link, (272, 120, 60), (0, 1812), (2, 4))
    # rectangles pushed around register resets, used in file order
    for index in range(10):
        case.add_random(1, index % 2, (8, 16, 30), (0, 1812), (1, 3))
    return case


def te_faults():
    case = Case("te_faults", 15)
    lines = 32
    for _ in range(8):
        for link in (0, 1):
            case.add_random(0, link, (4, 10, 24, 40), (0, lines), (1, 4))
    case.add(1, 0, 0, 272, 2, 4, m.RGB101010)
    case.add(1, 0, 0, 272, 16, 4, m.RGB888)
    for _ in range(14):
        case.add_random(1, 1, (4, 10, 24, 40), (0, lines), (1, 4))
    for _ in range(6):
        for link in (0, 1):
            case.add_random(2, link, (4, 10, 24, 40), (0, lines), (1, 4))
    # full rows around the late TE
    case.add(3, 0, 0, 272, 26, 6, m.RGB101010)
    case.add(3, 0, 0, 272, 0, 6, m.RGB888)
    # the composer rounds and the LINES writes that this run carries after its own checks
    add_lines_write(case, add_lines_write(case, add_composer_ready(case, 10)))
    return case


def te_drift_lock():
    case = Case("te_drift_lock", 16)
    lines = 48
    for _ in range(14):
        for link in (0, 1):
            case.add_random(0, link, (4, 12, 30, 60), (0, lines), (1, 4))
    for _ in range(6):
        for link in (0, 1):
            case.add_random(1, link, (4, 12, 30, 60), (0, lines), (1, 4))
    # seven narrow link 0 rectangles just ahead of line 20, one for each slot but the last
    for index in range(7):
        case.add(2, 0, 36 * index, (4, 6, 8)[index % 3], 22 + index // 2, 1 + index % 3, index % 2)
    for _ in range(2):
        case.add_random(3, 1, (4, 12, 30), (0, lines), (2, 4))
    # the rows past LINES and the drift cases that this run carries after its own checks
    add_drift_round_up(case, add_rows_past_lines(case, 10))
    return case


def formats():
    case = Case("formats", 17)
    widths = (1, 2, 3, 5, 8, 13, 21, 40, 64)
    for link, rows in ((0, (0, 1812)), (1, (0, 64))):
        entries = []
        for offset in range(16):
            for fmt in (m.RGB888, m.RGB101010):
                base = (16 - offset) % 16
                w = case.random.choice(widths)
                steps = (m.HALF_LINE_GROUPS - w - base) // 16
                x = base + 16 * case.random.randint(0, steps)
                entries.append((x, w, fmt))
        entries += [(0, 272, m.RGB888), (0, 272, m.RGB101010), (271, 1, m.RGB888), (255, 17, m.RGB101010)]
        for index, (x, w, fmt) in enumerate(entries):
            h = case.random.randint(1, 3)
            y = case.random.randint(rows[0], rows[1] - h)
            case.add(link, link, x, w, y, h, fmt, m.HASH if index % 3 == 0 else m.RAMP)
    return case


def dcs():
    case = Case("dcs", 18, (m.OPCODES_RESET, DCS_OPCODES))
    case.add(0, 1, 8, 40, 2, 30, m.RGB101010)
    case.add(0, 1, 100, 20, 5, 10, m.RGB888)
    return case


def order():
    case = Case("order", 19)
    for index in range(18):
        case.add(0, 0, 4 * index, 2, 200 + 3 * index, 1, index % 2)
    case.add(1, 1, 0, 30, 100, 4, m.RGB101010)
    case.add(2, 0, 10, 8, 10, 4, m.RGB101010)
    case.add(2, 0, 10, 8, 10, 4, m.RGB101010)
    case.add(2, 0, 40, 8, 10, 4, m.RGB888)
    case.add(2, 0, 14, 8, 12, 4, m.RGB101010)
    case.add(2, 0, 60, 6, 30, 3, m.RGB101010)
    case.add(2, 0, 44, 2, 10, 1, m.RGB888)
    case.add(2, 0, 36, 6, 10, 1, m.RGB888)
    case.add(2, 0, 41, 2, 8, 3, m.RGB888)
    for index in range(3):
        case.add(3, 1, 20 + 40 * index, 20, 50 + 5 * index, 3, m.RGB101010)
    # overlapping pairs whose rows are all safe and buffered together
    for x, w, y, h, later in ((120, 30, 300, 4, (113, 12, 300, 1)), (10, 40, 400, 6, (0, 12, 401, 2)),
                              (200, 20, 500, 5, (210, 30, 499, 3)), (60, 16, 600, 3, (70, 2, 602, 1))):
        case.add(4, 1, x, w, y, h, m.RGB888)
        case.add(4, 1, *later, m.RGB888)
    # two rows at the guard and one line past it, 30 packed bytes each
    case.add(5, 0, 0, 2, 2, 1, m.RGB101010)
    case.add(5, 0, 10, 2, 3, 1, m.RGB101010)
    # slot sharing again, after every slot has been used and freed
    for index in range(15):
        case.add(6, 0, 8 + 4 * index, 2, 700 + 2 * index, 1, index % 2)
    case.add(7, 1, 30, 30, 800, 3, m.RGB888)
    # every slot filled, the links alternating, rows issuable together at each link's TE
    round_robin = [
        case.add(8, 0, 0, 2, 20, 3, m.RGB101010),
        case.add(8, 1, 0, 2, 300, 2, m.RGB888),
        case.add(8, 0, 20, 2, 22, 2, m.RGB101010),
        case.add(8, 0, 40, 2, 24, 3, m.RGB101010),
        case.add(8, 1, 20, 2, 304, 3, m.RGB888),
        case.add(8, 0, 60, 2, 26, 1, m.RGB101010),
        case.add(8, 1, 40, 2, 308, 1, m.RGB888),
        case.add(8, 1, 60, 2, 310, 2, m.RGB888),
        case.add(8, 0, 80, 2, 28, 2, m.RGB101010),
    ]
    case.expect_order(round_robin, SLOTS)
    # link 1 rectangles that hold slots 0 to 5 while its estimate is not valid
    for index in range(6):
        case.add(9, 1, 100 + 4 * index, 2, 900 + 2 * index, 1, m.RGB888)
    # one line past the guard and at the guard, each loaded into slot 6
    case.add(10, 0, 20, 2, 3, 1, m.RGB101010)
    case.add(10, 0, 30, 2, 2, 1, m.RGB101010)
    return case


def regs():
    case = Case("regs", 20)
    case.add(0, 0, 271, 1, 1811, 1, m.RGB888)
    case.add(0, 0, 0, 272, 1808, 4, m.RGB101010)
    return case


# Groups of the five runs below, which te_faults and te_drift_lock also
# carry from group 10 on. Each returns the next free group.

def add_rows_past_lines(case, group):
    # one-row rectangles at and above a 229-line frame, nine in all so that
    # every one of them has a slot at once
    for index, y in enumerate((300, 1000, 457, 458, 500, 1811, 362)):
        case.add(group, 0, 20 * index, 4, y, 1, m.RGB101010)
    for index, y in enumerate((413, 1000)):
        case.add(group + 1, 1, 20 * index, 4, y, 1, m.RGB101010)
    return group + 2


def add_drift_round_up(case, group):
    # a full row far from the scan, then a one-group row two lines ahead of
    # the estimate, every 16 lines from 31 to 127 lines since TE on line 20
    for index, since in enumerate(range(31, 128, 16)):
        estimate = 20 + since
        case.add(group + index, 0, 0, 272, (estimate + 100) % 200, 1, m.RGB101010)
        case.add(group + index, 0, 0, 1, estimate + 2, 1, m.RGB101010)
    return group + 7


def add_composer_ready(case, group):
    # the same four full rows on each link in every round
    for index in range(24):
        for link in (0, 1):
            case.add(group + index, link, 0, 272, 300, 4, m.RGB101010)
    return group + 24


def add_lines_write(case, group):
    # a row of four groups at row 1000 on each link, loaded while LINES is written
    for link in (0, 1):
        case.add(group + link, link, 20, 4, 1000, 1, m.RGB101010)
    return group + 2


def rows_past_lines():
    case = Case("rows_past_lines", 22)
    add_rows_past_lines(case, 0)
    return case


def drift_round_up():
    case = Case("drift_round_up", 23)
    add_drift_round_up(case, 0)
    return case


def composer_ready():
    case = Case("composer_ready", 24)
    add_composer_ready(case, 0)
    return case


def lines_write_hang():
    case = Case("lines_write_hang", 25)
    add_lines_write(case, 0)
    return case


def lines_write_scan():
    case = Case("lines_write_scan", 26)
    add_lines_write(case, 0)
    return case


SCENARIOS = (workload, virus, rst_core, rst_ppi, rst_reg_pt, te_faults, te_drift_lock,
             formats, dcs, order, regs, rows_past_lines, drift_round_up, composer_ready,
             lines_write_hang, lines_write_scan)


# File writers

def write_words(path, title, words):
    with open(path, "w") as handle:
        handle.write(f"// Generated by {GENERATOR}, do not edit\n")
        handle.write(f"// {title}\n")
        for word in words:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")


def case_words(case):
    rows = []
    rect_words = []
    for rect in case.rects:
        fields = m.opcode_fields(case.opcodes[rect.link])
        rect_words += [
            rect.group << 24 | rect.link << 20 | rect.ident,
            rect.x | rect.w << 16,
            rect.y | rect.h << 16 | rect.style << 30 | rect.fmt << 31,
            len(rows) // 2,
        ]
        for row in range(rect.y, rect.y + rect.h):
            pixels = m.row_payload(rect.style, rect.link, rect.ident, row, rect.x, rect.w, rect.fmt)
            count = len(pixels) + 1
            ecc = m.header_ecc(m.DCS_LONG_WRITE, count & 0xFF, count >> 8)
            start_crc = m.crc16(bytes([fields["wms"]]) + pixels)
            continue_crc = m.crc16(bytes([fields["wmc"]]) + pixels)
            rows += [m.DCS_LONG_WRITE << 24 | ecc << 16 | count, continue_crc << 16 | start_crc]
    order = [rect.ident << 16 | row for rect, row in case.order]
    header = [CASE_MAGIC, len(case.rects), len(rows) // 2, case.opcodes[0], case.opcodes[1], len(order), case.slots, 0]
    return header + rect_words + rows + order


def packing_words():
    words = []
    vectors = 0
    for offset in range(16):
        for fmt in (m.RGB101010, m.RGB888):
            x = (16 - offset) % 16 + 16 * (offset % 3)
            w = 1 + (5 * offset + 3 * fmt) % 23
            style = (offset + fmt) % 2
            rect = 100 + offset
            row = 7 * offset + fmt
            link = offset % 2
            pixels = m.row_payload(style, link, rect, row, x, w, fmt)
            packet = m.long_packet(m.DCS_LONG_WRITE, bytes([0x2C]) + pixels)
            words += [link << 20 | rect, x | w << 16, row | style << 30 | fmt << 31, len(packet)]
            padded = packet + bytes(-len(packet) % 4)
            words += [int.from_bytes(padded[k:k + 4], "little") for k in range(0, len(padded), 4)]
            vectors += 1
    return [PACKING_MAGIC, vectors] + words


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else CASES
    os.makedirs(folder, exist_ok=True)
    for scenario in SCENARIOS:
        case = scenario()
        words = case_words(case)
        path = os.path.join(folder, case.name + ".hex")
        title = f"rectangles and expected row packets of run {case.name}"
        if case.order:
            title += ", then the rows' issue order"
        write_words(path, title, words)
        print(f"wrote {os.path.relpath(path)}: {len(case.rects)} rectangles, {len(words)} words")
    path = os.path.join(folder, "packing.hex")
    write_words(path, "pixel packets for every start offset in both formats", packing_words())
    print(f"wrote {os.path.relpath(path)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
