#!/usr/bin/env python3
"""Sustained power recovery check.

    tests/power/recovery.py --before REPORT.json --after REPORT.json \
        --before-script workload.power.txt --after-script workload.power.txt [--limit 0.85]
"""

import argparse
import json
import re
import sys

WORKLOAD = "test=workload"


def fail(text):
    print(f"recovery: {text}")
    print("0 passed, 1 failed")
    sys.exit(1)


def signoff_figures(path):
    """Return the standard-cell and macro power of a sign-off power run on the sustained workload."""
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"{path} has no passing power check")
    totals = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if not totals or not re.search(r"on the run " + re.escape(WORKLOAD) + r",", totals[0]):
        fail(f"the power check of {path} did not run the sustained workload ({WORKLOAD})")
    figures = power.get("figures", {})
    try:
        total = float(figures["power_mw"]["value"])
        macros = float(figures["macro_power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        fail(f"{path} lacks power_mw or macro_power_mw")
    return total - macros, macros


def script_figures(path):
    """Return the standard-cell and macro power that the project's power script wrote."""
    figures = {}
    try:
        with open(path) as table:
            for line in table:
                fields = line.split()
                if len(fields) != 2:
                    fail(f"cannot read line {line.strip()!r} of {path}")
                figures[fields[0]] = float(fields[1])
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if "cell_power_mw" not in figures or "macro_power_mw" not in figures:
        fail(f"{path} lacks cell_power_mw or macro_power_mw")
    return figures["cell_power_mw"], figures["macro_power_mw"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="sign-off report of release 3.0's sustained power run")
    parser.add_argument("--after", required=True, help="sign-off report of release 3.1's sustained power run")
    parser.add_argument("--before-script", required=True, help="power script figures of release 3.0's workload")
    parser.add_argument("--after-script", required=True, help="power script figures of release 3.1's workload")
    parser.add_argument("--limit", type=float, default=0.85)
    arguments = parser.parse_args()

    # Read both measurements of both layouts
    before, before_macros = signoff_figures(arguments.before)
    after, after_macros = signoff_figures(arguments.after)
    script_before, script_before_macros = script_figures(arguments.before_script)
    script_after, script_after_macros = script_figures(arguments.after_script)
    if before <= 0.0 or script_before <= 0.0:
        fail("the earlier layout draws no standard-cell power")

    # Report the two measurements side by side
    ratio = after / before
    script_ratio = script_after / script_before
    print(f"recovery: sign-off, gate-level activity: standard cells {before:.3f} -> {after:.3f} mW "
          f"({100.0 * ratio:.1f}%), macros {before_macros:.2f} -> {after_macros:.2f} mW")
    print(f"recovery: power script, RTL activity: standard cells {script_before:.3f} -> {script_after:.3f} mW "
          f"({100.0 * script_ratio:.1f}%), macros {script_before_macros:.2f} -> {script_after_macros:.2f} mW")
    for name, figure, script in (("earlier", before, script_before), ("later", after, script_after)):
        if abs(script - figure) > 0.1 * figure:
            print(f"recovery: note: on the {name} layout the power script differs from sign-off by "
                  f"{100.0 * (script - figure) / figure:+.1f}%")
    print(f"FIGURE sustained_cell_power_ratio {ratio:.4f}")

    # Hold sign-off's figure, measured on gate-level activity, to the limit
    if ratio > arguments.limit:
        print(f"FAIL: the sustained standard-cell power is {100.0 * ratio:.1f}% of the earlier layout's, "
              f"over {100.0 * arguments.limit:.0f}%")
        print("0 passed, 1 failed")
        sys.exit(1)
    print(f"pass: the sustained standard-cell power is {100.0 * ratio:.1f}% of the earlier layout's, "
          f"at most {100.0 * arguments.limit:.0f}%")
    print("1 passed, 0 failed")


if __name__ == "__main__":
    main()
