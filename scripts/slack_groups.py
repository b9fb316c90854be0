#!/usr/bin/env python3
# Endpoint slack by register group

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Group the endpoints of a timing report by register and give each group's worst slack")
parser.add_argument("report", help="endpoint report of report_checks -format end")
parser.add_argument("--count", type=int, default=12, help="groups to print")
args = parser.parse_args()

# Read the endpoints
line_pattern = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$")
groups = {}
endpoints = 0
with open(args.report) as report:
    for line in report:
        match = line_pattern.match(line)
        if not match:
            continue
        endpoints += 1
        pin, slack = match.group(1), float(match.group(4))
        register = re.sub(r"\$_.*$", "", pin.rsplit("/", 1)[0])
        name = re.sub(r"\[[0-9]+\]", "[*]", register)
        worst, failing, total = groups.get(name, (slack, 0, 0))
        groups[name] = (min(worst, slack), failing + (slack < 0), total + 1)
if endpoints == 0:
    sys.exit(f"slack groups: no endpoint read from {args.report}")

# Print the worst groups
print(f"slack groups: {endpoints} endpoints in {len(groups)} groups from {args.report}")
print(f"{'group':60s} {'worst (ps)':>10s} {'failing':>8s} {'ends':>6s}")
for name, (worst, failing, total) in sorted(groups.items(), key=lambda item: item[1][0])[:args.count]:
    print(f"{name:60s} {worst:10.1f} {failing:8d} {total:6d}")
