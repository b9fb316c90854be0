#!/usr/bin/env python3
# Port paths of the model against the block's netlist
import argparse
import re
import sys
from pathlib import Path

HEADING = re.compile(r"^==== path (\S+) (setup|hold) (\S+) (from|to) (\S+)\s*$")
ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*?)\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
PORT_IN = re.compile(r"^[v^] (\S+) \(in\)$")


class ReportError(Exception):
    pass


def read_path_list(path):
    paths = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or words[1] not in ("from", "to"):
            raise ReportError(f"cannot read '{line}' in {path}")
        paths.append(tuple(words))
    if not paths:
        raise ReportError(f"{path} lists no path")
    return paths


# Split a report into its paths: {(name, check): lines}
def read_report(path, corner):
    sections = {}
    current = None
    for line in Path(path).read_text().splitlines():
        heading = HEADING.match(line)
        if heading:
            name, check, report_corner = heading.group(1, 2, 3)
            if report_corner != corner:
                raise ReportError(f"{path} holds {name} {check} at {report_corner}, not {corner}")
            current = sections.setdefault((name, check), [])
            continue
        if current is not None:
            current.append(line)
    return sections


# Read one path: its slack and the figures at the block's boundary that the model cannot hold
def read_path(lines, end, check, port):
    parts = {"launch": [], "capture": []}
    state = "launch"
    arrival = required = None
    slacks = []
    for line in lines:
        total = TOTAL.match(line)
        if total:
            if state == "launch" and total.group(2) == "data arrival time":
                arrival = float(total.group(1))
                state = "capture"
            elif state == "capture" and total.group(2) == "data required time":
                required = float(total.group(1))
                state = "summary"
            continue
        found = SLACK.match(line)
        if found:
            slacks.append(float(found.group(1)))
            continue
        row = ROW.match(line)
        if row and state in parts:
            parts[state].append((float(row.group(1)), float(row.group(2)), row.group(3)))
    if len(slacks) > 1:
        raise ReportError(f"{len(slacks)} paths under one heading")
    launch, capture = parts["launch"], parts["capture"]
    if not slacks or required is None or not launch or not capture:
        reason = next((line.strip() for line in lines if line.strip()), "an empty report")
        raise ReportError(f"no slack in the report ({reason})")
    slack = slacks[0]
    margin = required - arrival if check == "setup" else arrival - required
    if abs(margin - slack) > 0.02:
        raise ReportError(f"arrival {arrival} and required time {required} do not give the slack {slack}")

    def find(rows, text):
        return next((row for row in rows if re.sub(r"^[v^] ", "", row[2]) == text), None)

    def port_delay(rows, wanted):
        for incr, _, text in rows:
            match = PORT_IN.match(text)
            if match and wanted(match.group(1)):
                return incr
        return 0.0

    crpr = find(capture, "clock reconvergence pessimism")
    crpr = crpr[0] if crpr else 0.0
    if end == "from":
        external = find(launch, "input external delay")
        if external is None:
            raise ReportError("no input external delay")
        origin = external[1]
        data_driver = port_delay(launch, lambda name: name == port)
        clock_port = port_delay(capture, lambda name: name != port)
    else:
        uncertainty = find(capture, "clock uncertainty")
        edge_row = next((row for row in capture if row[2].startswith("clock ") and row[2].endswith(" edge)")), None)
        if uncertainty is None or edge_row is None:
            raise ReportError("no capture edge or clock uncertainty")
        edge = edge_row[1]
        origin = required - edge - uncertainty[0] - crpr
        data_driver = 0.0
        clock_port = port_delay(launch, lambda name: name != port)
    return {"arrival": arrival, "required": required, "slack": slack, "origin": origin, "driver": data_driver,
            "clock": clock_port, "crpr": crpr}


# Split the difference of two paths (model less netlist) into what the boundary explains and the rest. The origin
# term is the budget's start at the netlist's reference register against the top's mean arrival, the driver and
# clock terms are the driving cells of the block's constraints on the data and clock ports, and the crpr term is
# the netlist's credit for the clock path that the launch register shares with the reference register.
def boundary_terms(end, check, model, netlist):
    sign = 1.0 if check == "setup" else -1.0
    if end == "from":
        origin = sign * (netlist["origin"] - model["origin"])
        driver = sign * (netlist["driver"] - model["driver"])
        clock = -sign * (netlist["clock"] - model["clock"])
    else:
        origin = sign * (model["origin"] - netlist["origin"])
        driver = 0.0
        clock = sign * (netlist["clock"] - model["clock"])
    crpr = -sign * (netlist["crpr"] - model["crpr"])
    return {"origin": origin, "driver": driver, "clock": clock, "crpr": crpr}


def main():
    parser = argparse.ArgumentParser(description="Compare the listed port paths timed on the model at the top with "
                                     "the same paths timed on the block's netlist")
    parser.add_argument("--paths", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("CORNER", "MODEL_REPORT", "NETLIST_REPORT"))
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest difference in ps that the boundary leaves unexplained")
    parser.add_argument("--table", required=True)
    parser.add_argument("--times", help="file for the arrival, required time and slack of every path")
    parser.add_argument("--names", nargs=2, default=("model", "netlist"), metavar=("FIRST", "SECOND"),
                        help="what the two reports of each corner hold")
    arguments = parser.parse_args()

    faults = []
    rows = []
    try:
        paths = read_path_list(arguments.paths)
        reports = {}
        for corner, model_file, netlist_file in arguments.corner:
            reports[corner] = (read_report(model_file, corner), read_report(netlist_file, corner))
    except (OSError, ReportError) as error:
        print(f"compare: {error}")
        print("compare: FAIL, a report cannot be read")
        return 1

    failing = 0
    times = ["%-18s %-5s %-6s %-8s %9s %9s %9s" % ("path", "check", "corner", "report", "arrival", "required", "slack")]
    for corner, _, _ in arguments.corner:
        for name, end, port in paths:
            for check in ("setup", "hold"):
                timed = {}
                found = []
                for side, sections in zip(arguments.names, reports[corner]):
                    if (name, check) not in sections:
                        found.append(f"{name} {check} at {corner} is missing from the {side} report")
                        continue
                    try:
                        timed[side] = read_path(sections[(name, check)], end, check, port)
                    except ReportError as error:
                        found.append(f"{name} {check} at {corner} in the {side} report: {error}")
                slacks = tuple(timed[side]["slack"] if side in timed else None for side in arguments.names)
                for side, path in timed.items():
                    times.append("%-18s %-5s %-6s %-8s %9.2f %9.2f %9.2f"
                                 % (name, check, corner, side, path["arrival"], path["required"], path["slack"]))
                if len(timed) == 2:
                    first, second = (timed[side] for side in arguments.names)
                    difference = first["slack"] - second["slack"]
                    terms = boundary_terms(end, check, first, second)
                    rest = difference - sum(terms.values())
                    if abs(rest) > arguments.tolerance:
                        found.append(f"{name} {check} at {corner}: {rest:.1f} ps left over beyond the boundary")
                    figures = (difference, terms["origin"], terms["driver"], terms["clock"], terms["crpr"], rest)
                else:
                    figures = (None,) * 6
                rows.append((name, check, corner) + slacks + figures)
                faults += found
                failing += bool(found)

    header = ("path", "check", "corner", *arguments.names, "diff", "origin", "driver", "clock", "crpr", "rest")
    lines = ["%-18s %-5s %-6s %9s %9s %7s %7s %7s %7s %7s %7s" % header]
    for row in rows:
        figures = ["%9s" % "missing" if value is None else "%9.2f" % value for value in row[3:5]]
        figures += ["%7s" % "-" if value is None else ("%7.2f" % value).replace("-0.00", " 0.00") for value in row[5:]]
        lines.append("%-18s %-5s %-6s " % row[:3] + " ".join(figures))
    table = "\n".join(lines) + "\n"
    Path(arguments.table).write_text(table)
    if arguments.times:
        Path(arguments.times).write_text("\n".join(times) + "\n")
    print(table, end="")

    for fault in faults:
        print(f"MISS {fault}")
    if faults:
        print(f"compare: FAIL in {failing} of {len(rows)} rows")
        return 1
    print(f"compare: {len(rows)} rows, every difference within {arguments.tolerance:g} ps of what the boundary "
          "explains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
