#!/usr/bin/env python3
# RTL activity table
"""Write the activity of an RTL simulation as a table of its signals.

Each signal below the scope gets its dotted RTL path (u_csr_bridge.core_busy),
its transition density and its share of time at 1. The flat netlist keeps
these paths in its register, clock gate and SRAM names, which the power script
matches.
"""

import argparse
import re
import sys

NET_LINE = re.compile(r"^\s*\((\S+)\s+(\(.*\))\)\s*$")
STATE = re.compile(r"\((T0|T1|TZ|TX|TC|IG)\s+(\d+)\)")


def read_saif(path, scope, start_ps=0):
    """Return the duration and a map from a dotted RTL path below the scope to (T0, T1, TC)."""
    scope_path = scope.split("/")
    stack = []
    duration = None
    signals = {}
    in_net = False
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                stack.append(text.split(None, 1)[1].replace("\\", ""))
            elif text == "(NET" or text == "(PORT":
                in_net = True
            elif text == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net:
                match = NET_LINE.match(text)
                if not match or stack[:len(scope_path)] != scope_path:
                    continue
                states = dict((key, int(value)) for key, value in STATE.findall(match.group(2)))
                name = ".".join(stack[len(scope_path):] + [match.group(1).replace("\\", "")])
                signals[name] = (states.get("T0", 0) - start_ps, states.get("T1", 0), states.get("TC", 0))
    if duration is None:
        sys.exit(f"saif_table: no DURATION in {path}")
    if start_ps:
        duration -= start_ps
        if duration <= 0 or any(t0 < 0 for t0, _, _ in signals.values()):
            sys.exit(f"saif_table: the dump of {path} does not open at {start_ps} ps")
    return duration, signals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("saif", help="SAIF file of the RTL simulation")
    parser.add_argument("output", help="activity table to write")
    parser.add_argument("--scope", required=True, help="path of the design in the SAIF, such as top/bench/dut")
    parser.add_argument("--from-ps", type=int, default=0,
                        help="time at which the dump opened; Verilator counts the time before it as 0")
    arguments = parser.parse_args()

    duration, signals = read_saif(arguments.saif, arguments.scope, arguments.from_ps)
    if not signals:
        sys.exit(f"saif_table: nothing under {arguments.scope} in {arguments.saif}")

    # Write the density in transitions per ps and the share of time at 1
    with open(arguments.output, "w") as output:
        output.write(f"# duration_ps {duration}\n")
        for name, (t0, t1, toggles) in signals.items():
            output.write(f"{name}\t{toggles / duration:.6e}\t{t1 / duration:.6f}\n")
    print(f"saif_table: {len(signals)} signals under {arguments.scope} over {duration} ps")


if __name__ == "__main__":
    main()
