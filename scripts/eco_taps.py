#!/usr/bin/env python3
# Existing nets by function
"""Find nets of a routed netlist that carry given functions of its registers.

usage: eco_taps.py --netlist FINAL.v --registers REGISTERS.tsv --lef FILE.. --lib FILE..
                   --functions FUNCTIONS.txt --out TAPS.tcl

Each line of the functions file names a tap and gives a Python expression over
registers, written r('u_csr_regs.access_word[3]'). Every net of the netlist is
simulated on random words as in eco_cones.py, and a net whose words equal the
function, or its complement, is a candidate. Equal words are not a proof: the
final netlist must still be proved equal to the new RTL. The taps file lists,
for each function, every candidate net with its polarity, for the mapping
stage to pick the nearest. A function that no net carries is reported as
missing and left out of the file, so a mapping that reads it stops.
"""

import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from eco_cones import MASK, Netlist, Signatures, read_lef_outputs, read_lib_functions, register_names, word_source  # noqa: E402


def fail(text):
    print(f"eco taps: {text}")
    print("eco taps: FAILED")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--functions", required=True)
    parser.add_argument("--skip-cells", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    functions = read_lib_functions(args.lib)
    if not outputs or not functions:
        fail("no cell pins or functions read")
    netlist = Netlist(args.netlist, outputs, args.skip_cells)
    registers = register_names(args.registers)
    signatures = Signatures(netlist, registers, outputs, functions, word_source(1))
    leaves = {}
    for instance, name in registers.items():
        if instance in netlist.cells:
            pins = [pin for pin in netlist.pins[instance] if pin in outputs.get(netlist.cells[instance], ())]
            if pins != ["QN"]:
                fail(f"register {instance} has outputs {pins}, not QN alone")
            leaves[name] = ~signatures.leaf("leaf", name, "QN") & MASK

    def register(name):
        if name not in leaves:
            fail(f"no register {name} in {args.netlist}")
        return leaves[name]

    # Read the functions
    targets = []
    with open(args.functions) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.match(r"^([a-z][a-z0-9_]*)\s+(.+)$", line)
            if not match:
                fail(f"{args.functions}:{number}: cannot read '{line}'")
            try:
                value = eval(match.group(2), {"r": register}) & MASK
            except Exception as error:
                fail(f"{args.functions}:{number}: {error}")
            targets.append((match.group(1), value))
    print(f"eco taps: {len(targets)} functions from {args.functions}")

    # Match every driven net against every function
    wanted = {}
    for name, value in targets:
        wanted.setdefault(value, []).append((name, 0))
        wanted.setdefault(~value & MASK, []).append((name, 1))
    found = {name: [] for name, _ in targets}
    for net in sorted(netlist.driver):
        if netlist.driver[net][0] == "":
            continue
        value = signatures.of(net)
        for name, polarity in wanted.get(value, ()):
            found[name].append((net, polarity))

    # Write the taps
    with open(args.out, "w") as handle:
        handle.write(f"# written by scripts/eco_taps.py from {args.netlist} and {args.functions}\n")
        for name, _ in targets:
            nets = found[name]
            if nets:
                handle.write(f"dict set eco_found_taps {name} {{{' '.join(f'{{{n} {p}}}' for n, p in nets)}}}\n")
            print(f"eco taps: {name:<20} {len(nets)} nets" + (f", such as {nets[0][0]}" if nets else ", missing"))
    print(f"eco taps: {sum(1 for n, _ in targets if found[n])} of {len(targets)} functions found, written to {args.out}")


if __name__ == "__main__":
    main()
