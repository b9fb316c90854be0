#!/usr/bin/env python3
# SLVT share of the cells
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT = 25.0
FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
FAULT_FILE = Path("build/slvt_share/fault.def")


def masters_of_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters.append(words[2])
    return masters


def masters_of_verilog(text):
    masters = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
        if match.group(1) not in VERILOG_WORDS:
            masters.append(match.group(1))
    return masters


# Count the cells by flavour, leaving out physical cells and macros
def count(path):
    text = Path(path).read_text()
    masters = masters_of_def(text) if re.search(r"^COMPONENTS\s", text, re.M) else masters_of_verilog(text)
    flavours = Counter()
    left_out = Counter()
    for master in masters:
        match = CELL.search(master)
        if PHYSICAL.match(master):
            left_out["physical"] += 1
        elif not match:
            left_out["macro"] += 1
        else:
            flavours[match.group(1)] += 1
    return flavours, left_out


def report(path):
    print(f"counting cells in {path}")
    try:
        flavours, left_out = count(path)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"cannot read {path}: {error}")
        return False
    total = sum(flavours.values())
    macros = f"{left_out['macro']} macro" + ("" if left_out["macro"] == 1 else "s")
    print(f"left out: {left_out['physical']} tap, fill and decap cells, {macros}")
    if total == 0:
        print("no standard cells found")
        return False
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for suffix, name in FLAVOURS:
        print(f"{name:<8} {flavours[suffix]:>8} {100.0 * flavours[suffix] / total:>6.1f}%")
    print(f"{'total':<8} {total:>8}")
    share = 100.0 * flavours["SL"] / total
    verdict = share <= LIMIT
    print(f"SLVT share {share:.1f}% against a limit of {LIMIT:.0f}%: {'pass' if verdict else 'FAIL'}")
    return verdict


# Write a small placement in which SLVT is a third of the cells, and a quarter only if taps and fill counted
def write_fault():
    components = [("TAPCELL_ASAP7_75t_R", 20), ("DECAPx4_ASAP7_75t_R", 4), ("FILLERxp5_ASAP7_75t_R", 4),
                  ("fakeram_256x128", 1), ("INVx1_ASAP7_75t_SL", 2), ("NAND2xp5_ASAP7_75t_SL", 2),
                  ("SDFHx1_ASAP7_75t_L", 5), ("BUFx2_ASAP7_75t_R", 3)]
    lines = ["VERSION 5.8 ;", "DESIGN slvt_fault ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {sum(number for _, number in components)} ;"]
    for master, number in components:
        for index in range(number):
            lines.append(f"    - {master.split('_')[0].lower()}_{index} {master}")
            lines.append(f"      + PLACED ( {1000 * index} 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    FAULT_FILE.parent.mkdir(parents=True, exist_ok=True)
    FAULT_FILE.write_text("\n".join(lines))
    print(f"wrote {FAULT_FILE}: 4 SLVT of 12 cells, beside 28 tap, fill and decap cells and a macro")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("file", nargs="?", default="build/layout/3_place.def", help="DEF or Verilog netlist")
    parser.add_argument("--fault", action="store_true", help="check a generated input that must fail")
    arguments = parser.parse_args()

    if not arguments.fault:
        passed = report(arguments.file)
        print("1 passed, 0 failed" if passed else "0 passed, 1 failed")
        return 0 if passed else 1

    write_fault()
    flavours, _ = count(FAULT_FILE)
    if report(FAULT_FILE) or sum(flavours.values()) != 12:
        print("the check did not fail on the generated input")
        print("0 passed, 1 failed")
        return 1
    print("the check failed on the generated input, as it must")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
