#!/usr/bin/env python3
"""Rewrite the RTL with every clock gate read as a load enable.

Each instance of the project's ``clock_gate`` cell

    clock_gate NAME (.clk(C), .enable(E), .test_enable(T), .gated_clk(G));

is removed, and each register block on its gated clock,

    always @(posedge G) begin ... end

becomes a block on the gate's own clock that runs only when the gate would
pass the edge:

    always @(posedge C) if ((E) | (T)) begin ... end

The gate's latch is open while its clock is low, so the rising edge passes
exactly when E or T is 1 just before that edge, which is what the rewritten
block reads in a zero-delay model of one clock. The rewrite is purely textual
and refuses anything else: a gate with other ports, a gated clock that is an
expression, or a gated clock used anywhere but in its declaration and in
``always @(posedge G) begin`` ends the run with exit 1.

Usage: gates_as_enables.py SOURCE_RTL_DIR OUTPUT_RTL_DIR
"""

import pathlib
import re
import sys

PORTS = {"clk", "enable", "test_enable", "gated_clk"}
INSTANCE = re.compile(r"\bclock_gate\s+(\w+)\s*\(")
CONNECTION = re.compile(r"^\.(\w+)\s*\((.*)\)$", re.S)
IDENTIFIER = re.compile(r"^[A-Za-z_]\w*$")


def fail(message):
    print(f"gates_as_enables: {message}", file=sys.stderr)
    sys.exit(1)


def instance_end(text, start):
    """Return the index after the ';' that closes the port list opened at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                rest = text[index + 1:]
                stripped = rest.lstrip()
                if not stripped.startswith(";"):
                    fail(f"no ';' after the port list at offset {index}")
                return index + 1 + (len(rest) - len(stripped)) + 1
    fail(f"unclosed port list at offset {start}")


def split_ports(body):
    """Split a port list at the commas outside parentheses and braces."""
    parts, depth, current = [], 0, ""
    for char in body:
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    parts.append(current.strip())
    return parts


def rewrite(path, text):
    gates = []
    while True:
        match = INSTANCE.search(text)
        if not match:
            break
        name = match.group(1)
        end = instance_end(text, match.end() - 1)
        body = text[match.end():end - 1]
        ports, leftover = {}, []
        for part in split_ports(body[:body.rstrip().rfind(")")]):
            connection = CONNECTION.match(part)
            if connection and connection.group(1) not in ports:
                ports[connection.group(1)] = " ".join(connection.group(2).split())
            else:
                leftover.append(part)
        if set(ports) != PORTS or leftover:
            fail(f"{path.name}: gate {name} has ports {sorted(ports)} and text {leftover}")
        gated = ports["gated_clk"]
        if not IDENTIFIER.match(gated) or not IDENTIFIER.match(ports["clk"]):
            fail(f"{path.name}: gate {name} drives or takes a clock that is not a plain name")
        # Cut the instance, with its indentation, out of the text
        line_start = text.rfind("\n", 0, match.start()) + 1
        if text[line_start:match.start()].strip():
            fail(f"{path.name}: gate {name} does not start its own line")
        text = text[:line_start] + text[end:].lstrip(" ").removeprefix("\n")
        block = re.compile(r"always\s*@\s*\(\s*posedge\s+" + re.escape(gated) + r"\s*\)\s*begin\b")
        text, blocks = block.subn(
            f"always @(posedge {ports['clk']}) if (({ports['enable']}) | ({ports['test_enable']})) begin", text)
        if blocks == 0:
            fail(f"{path.name}: gate {name} clocks no register block")
        uses = re.findall(r"\b" + re.escape(gated) + r"\b", text)
        declarations = re.findall(r"\bwire\s+" + re.escape(gated) + r"\s*;", text)
        if len(uses) != 1 or len(declarations) != 1:
            fail(f"{path.name}: gated clock {gated} of gate {name} is used {len(uses) - len(declarations)} "
                 "times outside its register blocks")
        gates.append((name, blocks))
    return text, gates


def main():
    if len(sys.argv) != 3:
        fail("usage: gates_as_enables.py SOURCE_RTL_DIR OUTPUT_RTL_DIR")
    source, output = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    files = sorted(source.glob("*.v"))
    if not files:
        fail(f"no Verilog files in {source}")
    output.mkdir(parents=True, exist_ok=True)
    total_gates = total_blocks = 0
    for path in files:
        text = path.read_text()
        if path.name != "clock_gate.v":
            text, gates = rewrite(path, text)
        else:
            gates = []
        (output / path.name).write_text(text)
        if gates:
            blocks = sum(count for _, count in gates)
            print(f"gates_as_enables: {path.name}: {len(gates)} gates, {blocks} register blocks")
            total_gates += len(gates)
            total_blocks += blocks
    print(f"gates_as_enables: {total_gates} gate instances in the text, {total_blocks} register blocks, "
          f"{len(files)} files into {output}")


if __name__ == "__main__":
    main()
