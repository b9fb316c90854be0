#!/usr/bin/env python3
# One-instance top of the block
import argparse
import collections
import re
import sys
from pathlib import Path

BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class ViewError(Exception):
    pass


# Read the signal pins of the one macro: {name: direction}, supplies left out
def lef_pins(path):
    text = Path(path).read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ViewError(f"{path} holds {len(macros)} macros, not one")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not direction:
            raise ViewError(f"{path}: pin {name} has no direction")
        pins[name] = direction.group(1).lower()
    if not pins:
        raise ViewError(f"{path} has no signal pins")
    return macros[0], pins


# Read the pins of the one cell of a Liberty model: {name: direction}
def liberty_pins(path):
    text = Path(path).read_text()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    if len(cells) != 1:
        raise ViewError(f"{path} holds {len(cells)} cells, not one")
    pins = {}
    for name, direction in re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;",
                                      text, re.M):
        pins[name] = direction
    if not pins:
        raise ViewError(f"{path} has no pins")
    return cells[0], pins


# Gather bits into ports: [(name, direction, width or None)], in the block's pin order
def ports_of(pins):
    ports = {}
    for pin, direction in pins.items():
        match = BIT.match(pin)
        name, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        port = ports.setdefault(name, {"direction": direction, "bits": []})
        if port["direction"] != direction:
            raise ViewError(f"bits of {name} differ in direction")
        port["bits"].append(index)
    result = []
    for name, port in ports.items():
        bits = port["bits"]
        if bits == [None]:
            result.append((name, port["direction"], None))
            continue
        if None in bits or sorted(bits) != list(range(len(bits))):
            raise ViewError(f"{name} is no bus of bits 0 to {len(bits) - 1}")
        result.append((name, port["direction"], len(bits)))
    return result


def write_top(path, module, cell, instance, ports):
    lines = [f"module {module} ("]
    lines.append(",\n".join(f"  {name}" for name, _, _ in ports))
    lines.append(");")
    for name, direction, width in ports:
        span = f" [{width - 1}:0]" if width else ""
        lines.append(f"  {direction}{span} {name};")
    lines.append("")
    lines.append(f"  {cell} {instance} (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write a top with one instance of the block and every pin on a "
                                     "port, after holding the LEF's pins to each Liberty model's")
    parser.add_argument("lef")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--module", default="cocoara_dsi_top")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        cell, pins = lef_pins(arguments.lef)
        faults = []
        for path in arguments.liberty:
            model_cell, model_pins = liberty_pins(path)
            if model_cell != cell:
                faults.append(f"{path} models {model_cell}, the LEF {cell}")
            for pin in sorted(set(pins) - set(model_pins)):
                faults.append(f"{path} lacks pin {pin}")
            for pin in sorted(set(model_pins) - set(pins)):
                faults.append(f"{path} has pin {pin}, which the LEF lacks")
            for pin in sorted(set(pins) & set(model_pins)):
                if pins[pin] != model_pins[pin]:
                    faults.append(f"{path} gives {pin} as {model_pins[pin]}, the LEF as {pins[pin]}")
        if faults:
            for fault in faults[:20]:
                print(f"MISS {fault}")
            raise ViewError(f"the views disagree on the block's pins ({len(faults)} found)")
        ports = ports_of(pins)
    except (OSError, ViewError) as error:
        print(f"top: {error}")
        return 1

    write_top(arguments.output, arguments.module, cell, arguments.instance, ports)
    counts = sorted(collections.Counter(pins.values()).items())
    print(f"top: {arguments.output} holds {arguments.instance} of {cell} with {len(ports)} ports "
          f"({', '.join(f'{count} {direction} bits' for direction, count in counts)}), "
          f"pins agreeing in the LEF and {len(arguments.liberty)} models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
