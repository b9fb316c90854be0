#!/usr/bin/env python3
# LEF pins against a reference LEF
#
# scripts/lef_pins.py REFERENCE LEF           hold every pin of LEF's macro to REFERENCE's: names, directions, uses,
#                                             layers and shapes
# scripts/lef_pins.py REFERENCE LEF --fault   write copies of LEF, each with one pin changed, and see the comparison
#                                             fail on each of them and name the changed pin
import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^\s*(\w+)\b(.*?)\s*;?\s*$")
RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
# Statements of a pin or its ports that carry nothing the comparison reads
PIN_IGNORED = {"SHAPE", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAGATEAREA",
               "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
               "ANTENNAMAXCUTCAR", "PROPERTY"}


class LefError(Exception):
    pass


# Read each pin of the one macro: {name: {"direction", "use", "shapes": sorted (layer, x1, y1, x2, y2) in nm}}
def read_pins(path):
    lines = Path(path).read_text().splitlines()
    macros = [line.split()[1] for line in lines if re.match(r"^\s*MACRO\s+\S+", line)]
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, not one")
    pins = {}
    pin = None
    in_port = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if pin is None:
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise LefError(f"{path}:{number}: pin {pin} stands twice")
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            continue
        if in_port:
            if words == ["END"]:
                in_port = False
                layer = None
            elif words[0] == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif words[0] == "RECT":
                match = RECT.match(line)
                if not match or layer is None:
                    raise LefError(f"{path}:{number}: cannot read the shape '{line.strip()}'")
                box = tuple(round(float(value) * 1000) for value in match.groups())
                pins[pin]["shapes"].append((layer, *box))
            elif words[0] != "CLASS":
                raise LefError(f"{path}:{number}: cannot read '{line.strip()}' in a port of pin {pin}")
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == pin:
            pins[pin]["shapes"].sort()
            pin = None
        elif words[0] == "PORT":
            in_port = True
        elif words[0] in ("DIRECTION", "USE") and len(words) >= 2:
            pins[pin][words[0].lower()] = words[1].rstrip(";")
        elif words[0] not in PIN_IGNORED:
            raise LefError(f"{path}:{number}: cannot read '{line.strip()}' in pin {pin}")
    if pin is not None:
        raise LefError(f"{path}: pin {pin} has no END")
    if not pins:
        raise LefError(f"{path} has no pins")
    for name, pin in pins.items():
        if pin["direction"] is None or not pin["shapes"]:
            raise LefError(f"{path}: pin {name} has no direction or no shape")
    return pins


# Name every way in which the pins differ from the reference's
def differences(reference, pins):
    found = []
    for name in sorted(set(reference) - set(pins)):
        found.append((name, "is missing"))
    for name in sorted(set(pins) - set(reference)):
        found.append((name, "is not in the reference"))
    for name in sorted(set(reference) & set(pins)):
        want, have = reference[name], pins[name]
        for key in ("direction", "use"):
            if want[key] != have[key]:
                found.append((name, f"{key} {have[key]}, not {want[key]}"))
        if want["shapes"] != have["shapes"]:
            layers_want = sorted({shape[0] for shape in want["shapes"]})
            layers_have = sorted({shape[0] for shape in have["shapes"]})
            if layers_want != layers_have:
                found.append((name, f"layers {' '.join(layers_have)}, not {' '.join(layers_want)}"))
            missing = [shape for shape in want["shapes"] if shape not in have["shapes"]]
            extra = [shape for shape in have["shapes"] if shape not in want["shapes"]]
            found.append((name, f"{len(missing)} of {len(want['shapes'])} shapes moved or missing, {len(extra)} new"
                          + (f", first {format_shape(missing[0])}" if missing else "")))
    return found


def format_shape(shape):
    return f"{shape[0]} {' '.join(f'{value / 1000:g}' for value in shape[1:])}"


def compare(reference_path, path):
    reference = read_pins(reference_path)
    pins = read_pins(path)
    found = differences(reference, pins)
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    supplies = sum(1 for pin in pins.values() if pin["use"] in ("POWER", "GROUND"))
    return found, f"{len(pins)} pins ({len(pins) - supplies} signal, {supplies} supply) with {shapes} shapes"


def report(reference_path, path):
    print(f"pins of {path} against {reference_path}")
    try:
        found, summary = compare(reference_path, path)
    except (OSError, UnicodeDecodeError, ValueError, LefError) as error:
        print(f"cannot compare: {error}")
        return False
    for name, text in found[:20]:
        print(f"MISS  pin {name}: {text}")
    if len(found) > 20:
        print(f"MISS  and {len(found) - 20} more differences")
    if found:
        print(f"FAIL: {len(found)} differences in the pins")
        return False
    print(f"pass: {summary}, equal in name, direction, use, layers and shapes")
    return True


# Changed copies of the LEF, each with one pin changed in one way: (description, pin, lines)
def changed_copies(lines):
    signal = None
    for number, line in enumerate(lines):
        match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
        if match and match.group(1) not in ("VDD", "VSS"):
            signal = (number, match.group(1))
            break
    if signal is None:
        raise LefError("no signal pin to change")
    start, name = signal
    end = next(number for number in range(start, len(lines)) if re.match(rf"^\s*END\s+{re.escape(name)}\s*$", lines[number]))

    def change(pattern, replace, description):
        copy = list(lines)
        for number in range(start, end):
            if re.search(pattern, copy[number]):
                copy[number] = replace(copy[number])
                return (description, name, copy)
        raise LefError(f"pin {name} has no line to change for the copy that {description}")

    def move(line):
        values = [float(value) for value in RECT.match(line).groups()]
        values[0] += 0.048
        values[2] += 0.048
        return "        RECT  " + " ".join(f"{value:g}" for value in values) + " ;"

    renamed = list(lines)
    renamed[start] = lines[start].replace(name, name + "_renamed")
    renamed[end] = lines[end].replace(name, name + "_renamed")
    flipped = {"INPUT": "OUTPUT", "OUTPUT": "INPUT", "INOUT": "INPUT"}
    return [
        change(r"^\s*RECT\s", move, f"moves a shape of pin {name} by 48 nm"),
        change(r"^\s*DIRECTION\s", lambda line: re.sub(r"DIRECTION\s+(\w+)",
               lambda m: f"DIRECTION {flipped.get(m.group(1), 'INPUT')}", line), f"turns the direction of pin {name}"),
        change(r"^\s*LAYER\s", lambda line: re.sub(r"LAYER\s+M(\d)", lambda m: f"LAYER M{int(m.group(1)) % 9 + 1}",
               line), f"puts the shapes of pin {name} on another layer"),
        (f"renames pin {name}", name, renamed),
    ]


def fault(reference_path, path, out):
    out.mkdir(parents=True, exist_ok=True)
    try:
        copies = changed_copies(Path(path).read_text().splitlines())
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"cannot write the changed copies: {error}")
        return False
    caught = True
    for index, (description, name, lines) in enumerate(copies, 1):
        copy = out / f"changed_{index}.lef"
        copy.write_text("\n".join(lines) + "\n")
        print(f"fault: {copy} {description}")
        try:
            found, _ = compare(reference_path, copy)
        except (OSError, UnicodeDecodeError, ValueError, LefError) as error:
            print(f"  the comparison could not read it: {error}")
            caught = False
            continue
        named = [text for pin, text in found if pin in (name, name + "_renamed")]
        if named:
            print(f"  caught: pin {name}: {named[0]}")
        else:
            print(f"  NOT caught: {len(found)} differences, none at pin {name}")
            caught = False
    return caught


def main():
    parser = argparse.ArgumentParser(description="Hold a LEF's pins to a reference LEF's")
    parser.add_argument("reference")
    parser.add_argument("lef")
    parser.add_argument("--fault", action="store_true", help="see the comparison fail on changed copies of LEF")
    parser.add_argument("--out", default="build/lef_pins", help="folder of the changed copies")
    arguments = parser.parse_args()
    if arguments.fault:
        verdict = fault(arguments.reference, arguments.lef, Path(arguments.out))
        print("the comparison failed on every changed copy, as it must" if verdict
              else "the comparison did not fail on every changed copy")
    else:
        verdict = report(arguments.reference, arguments.lef)
    print("1 passed, 0 failed" if verdict else "0 passed, 1 failed")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
