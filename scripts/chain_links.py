#!/usr/bin/env python3
"""Scan chain links between clock branches.

    scripts/chain_links.py --netlist N.v --chains scan_chains.txt [--label NAME]
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import register_activity  # noqa: E402


def read_chains(path):
    """Return [(chain, domain, [flop, ...])] from the chain list that the stitch step writes."""
    chains = []
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                if len(fields) != 4:
                    sys.exit(f"chain_links: cannot read {line.strip()!r} in {path}")
                chains.append((fields[1], fields[2], []))
            elif chains and len(fields) == 1:
                chains[-1][2].append(fields[0].replace("\\", ""))
            else:
                sys.exit(f"chain_links: cannot read {line.strip()!r} in {path}")
    if not chains:
        sys.exit(f"chain_links: no chains in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    instances = register_activity.read_netlist(arguments.netlist)
    roots = register_activity.clock_roots(instances)
    chains = read_chains(arguments.chains)

    # Count each link by the branches at its ends: one gate, a gate and the trunk, two gates, or the trunk alone
    print("label\tchain\tdomain\tflops\tsame_branch\tgate_to_gate\tgate_to_trunk\tbranches")
    totals = collections.Counter()
    for chain, domain, flops in chains:
        missing = [flop for flop in flops if flop not in roots]
        if missing:
            sys.exit(f"chain_links: {len(missing)} flops of chain {chain} are not in the netlist, such as {missing[0]}")
        counts = collections.Counter()
        for source, sink in zip(flops, flops[1:]):
            first, second = roots[source], roots[sink]
            if first == second:
                counts["same"] += 1
            elif first in instances and second in instances:
                counts["gate_to_gate"] += 1
            else:
                counts["gate_to_trunk"] += 1
        branches = len({roots[flop] for flop in flops})
        totals.update(counts)
        totals["flops"] += len(flops)
        print(f"{arguments.label}\t{chain}\t{domain}\t{len(flops)}\t{counts['same']}\t{counts['gate_to_gate']}"
              f"\t{counts['gate_to_trunk']}\t{branches}")
    print(f"# {arguments.label}: {totals['flops']} flops on {len(chains)} chains, {totals['same']} links within a "
          f"branch, {totals['gate_to_gate']} from one gated branch to another, {totals['gate_to_trunk']} between a "
          f"gated branch and the trunk")


if __name__ == "__main__":
    main()
