#!/usr/bin/env python3
# Spare flops under their register names
"""Write a copy of a netlist in which each used spare flop carries the instance name that
synthesis gave the register it stands for, so that an equivalence check pairs them by name.

usage: spare_rename.py --netlist FINAL.v --used SPARES_USED.txt --registers REGISTERS.tsv --out NAMED.v
"""

import argparse
import re
import sys


def fail(text):
    print(f"spare rename: {text}")
    print("spare rename: FAILED")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for option in ("--netlist", "--used", "--registers", "--out"):
        parser.add_argument(option, required=True)
    args = parser.parse_args()

    # Read the synthesized instance of each register
    instances = {}
    with open(args.registers) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) < 3:
                continue
            if fields[1] == "kept":
                instances[fields[0]] = fields[2]

    # Pair each used spare flop with its register
    names = {}
    with open(args.used) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                fail(f"{args.used}:{number}: cannot read '{line.strip()}'")
            spare, master, function = fields[:3]
            if not master.startswith("SDFH"):
                continue
            if function not in instances:
                fail(f"{spare} stands for {function}, which synthesis did not keep")
            names[spare] = instances[function]
    if not names:
        fail(f"no spare flop in {args.used}")

    # Rename the instances
    text = open(args.netlist).read()
    for spare, instance in sorted(names.items()):
        pattern = re.compile(r"^(\s*SDFH\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{instance} {match.group(2)}", text)
        if count != 1:
            fail(f"{spare} appears {count} times as an instance in {args.netlist}")
        print(f"spare rename: {spare} -> {instance}")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"spare rename: {len(names)} spare flops renamed in {args.out}")


if __name__ == "__main__":
    main()
