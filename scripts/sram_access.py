#!/usr/bin/env python3
"""SRAM access rates and power estimates.

    scripts/sram_access.py --activity workload.activity [--label NAME]
"""

import argparse
import re
import sys

# Power at one access a cycle, from the specification's SRAM estimates
ACCESS_MW = {"u_line_banks": 6.0, "u_rect_queue": 2.0, "u_packetizer": 2.0}
MACRO_ENABLE = re.compile(r"^(.*)\.u_macro\.(ce_in|we_in)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--activity", required=True, help="activity table of an RTL run")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    # Read each macro's chip enable and write enable share of time
    macros = {}
    with open(arguments.activity) as table:
        for line in table:
            if line.startswith("#"):
                continue
            name, _, duty = line.rstrip("\n").split("\t")
            match = MACRO_ENABLE.match(name)
            if match:
                macros.setdefault(match.group(1), {})[match.group(2)] = float(duty)
    if len(macros) != 11 or any(len(pins) != 2 for pins in macros.values()):
        sys.exit(f"sram_access: found {len(macros)} macros with both enables in {arguments.activity}, expected 11")

    # Estimate each macro's power from its access rate
    total = 0.0
    print("label\tmacro\taccess_rate\twrite_rate\tread_rate\testimate_mw")
    for name in sorted(macros):
        unit = name.split(".")[0]
        scale = next((value for key, value in ACCESS_MW.items() if unit.startswith(key)), None)
        if scale is None:
            sys.exit(f"sram_access: no access power for {name}")
        access = macros[name]["ce_in"]
        write = macros[name]["we_in"]
        total += scale * access
        print(f"{arguments.label}\t{name}\t{access:.4f}\t{write:.4f}\t{access - write:.4f}\t{scale * access:.3f}")
    print(f"# {arguments.label}: 11 SRAMs, {total:.3f} mW by energy per access at the measured rates")


if __name__ == "__main__":
    main()
