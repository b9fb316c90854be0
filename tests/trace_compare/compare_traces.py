#!/usr/bin/env python3
# Trace comparison of two runs

import argparse
import resource
import sys

CHUNK_BYTES = 1 << 24
WORD_VALUES = (b"B", b"r", b"R")
BIT_VALUES = (b"x", b"z", b"X", b"Z")
TIME_UNITS_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6, "ms": 1e9, "s": 1e12}


class TraceError(Exception):
    pass


class Header:
    def __init__(self):
        self.codes = {}
        self.widths = {}
        self.gates = {}
        self.timescale_ps = 1.0


def read_header(stream, path, scope):
    header = Header()
    prefix = scope + "."
    scopes = []
    declared = {}
    timescale = []
    in_timescale = False

    # Collect the variables below the scope
    for raw in stream:
        words = raw.decode("ascii", "replace").split()
        if not words:
            continue
        if in_timescale or words[0] == "$timescale":
            timescale += [word for word in words if word not in ("$timescale", "$end")]
            in_timescale = "$end" not in words
        elif words[0] == "$scope":
            scopes.append(words[2])
            declared[".".join(scopes)] = set()
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if len(words) < 6:
                raise TraceError(f"{path}: cannot read {raw.decode().strip()}")
            parent = ".".join(scopes)
            declared.setdefault(parent, set()).add(words[4])
            name = parent + "." + words[4]
            if name.startswith(prefix):
                header.codes[name[len(prefix):]] = words[3].encode()
                header.widths[name[len(prefix):]] = int(words[2])
        elif words[0] == "$enddefinitions":
            break
    else:
        raise TraceError(f"{path}: the header has no end")

    # Read the time unit
    text = "".join(timescale)
    for unit in sorted(TIME_UNITS_PS, key=len, reverse=True):
        if text.endswith(unit) and text[:-len(unit)].isdigit():
            header.timescale_ps = int(text[:-len(unit)]) * TIME_UNITS_PS[unit]
            break
    else:
        raise TraceError(f"{path}: cannot read the timescale {text!r}")

    # Find the clock gates by their ports, the design's wrapper or the bare cell
    for parent, names in sorted(declared.items()):
        if not parent.startswith(prefix):
            continue
        gate = parent[len(prefix):]
        if any(gate.startswith(outer + ".") for outer in header.gates):
            continue
        if {"clk", "enable", "test_enable", "gated_clk"} <= names:
            header.gates[gate] = header.codes[gate + ".gated_clk"]
        elif {"GCLK", "ENA", "SE", "CLK"} <= names:
            header.gates[gate] = header.codes[gate + ".GCLK"]
    return header


def steps(stream):
    """Yield each time and the values that changed at it."""
    # Keep each value as the text of the dump. Both builds come from the same
    # Verilator, which writes every vector at its full width, so equal values
    # read as equal text.
    time = -1
    changes = {}
    rest = b""
    while True:
        chunk = stream.read(CHUNK_BYTES)
        if not chunk:
            break
        lines = (rest + chunk).split(b"\n")
        rest = lines.pop()
        for line in lines:
            first = line[:1]
            if first == b"b":
                value, code = line.split(b" ")
                changes[code] = value
            elif first == b"0" or first == b"1":
                changes[line[1:]] = first
            elif first == b"#":
                now = int(line[1:])
                if now != time:
                    if changes:
                        yield time, changes
                        changes = {}
                    time = now
            elif first in WORD_VALUES:
                value, code = line.split(b" ")
                changes[code] = value
            elif first in BIT_VALUES:
                changes[line[1:]] = first
    if rest.strip():
        raise TraceError("the trace ends inside a line")
    if changes:
        yield time, changes


class Comparison:
    def __init__(self, golden, candidate):
        self.compared = []
        self.left_out = []
        self.only_golden = []
        self.only_candidate = []
        self.widths_differ = []

        # Leave out the candidate's own clock gates and the nets their clocks drive
        # Gates that the golden tree has too stay in, with their gated clocks,
        # since both designs must drive them alike.
        new_gates = {gate: code for gate, code in candidate.gates.items() if gate not in golden.gates}
        new_clocks = set(new_gates.values())

        def new_gate_part(name):
            return candidate.codes[name] in new_clocks or any(name.startswith(gate + ".") for gate in new_gates)

        self.new_gates = sorted(new_gates)
        for name in sorted(golden.codes):
            if name not in candidate.codes:
                self.only_golden.append(name)
            elif new_gate_part(name):
                self.left_out.append(name)
            elif golden.widths[name] != candidate.widths[name]:
                self.widths_differ.append(name)
            else:
                self.compared.append(name)
        for name in sorted(candidate.codes):
            if name not in golden.codes:
                if new_gate_part(name):
                    self.left_out.append(name)
                else:
                    self.only_candidate.append(name)

        # Pair the codes that carry each compared name
        self.pairs = {}
        for name in self.compared:
            self.pairs.setdefault((golden.codes[name], candidate.codes[name]), []).append(name)
        self.golden_partners = {}
        self.candidate_partners = {}
        for golden_code, candidate_code in self.pairs:
            self.golden_partners.setdefault(golden_code, []).append(candidate_code)
            self.candidate_partners.setdefault(candidate_code, []).append(golden_code)
        self.first_difference = {}
        self.end_times = [None, None]
        self.step_count = 0

    def run(self, golden_stream, candidate_stream):
        golden_values = {}
        candidate_values = {}
        golden_partners = self.golden_partners
        candidate_partners = self.candidate_partners
        first = self.first_difference
        golden_steps = steps(golden_stream)
        candidate_steps = steps(candidate_stream)
        golden_time, golden_changes = next(golden_steps, (None, None))
        candidate_time, candidate_changes = next(candidate_steps, (None, None))
        if golden_time is None or candidate_time is None:
            raise TraceError("a trace has no value changes")

        # Walk both traces in time order
        # Compare only once a time step's changes are all in on both sides, so
        # that the order of the writes within a step does not count.
        while golden_time is not None or candidate_time is not None:
            if candidate_time is None or (golden_time is not None and golden_time <= candidate_time):
                time = golden_time
            else:
                time = candidate_time
            self.step_count += 1
            golden_touched = ()
            candidate_touched = ()
            if golden_time == time:
                golden_values.update(golden_changes)
                golden_touched = golden_changes
                self.end_times[0] = time
                golden_time, golden_changes = next(golden_steps, (None, None))
            if candidate_time == time:
                candidate_values.update(candidate_changes)
                candidate_touched = candidate_changes
                self.end_times[1] = time
                candidate_time, candidate_changes = next(candidate_steps, (None, None))

            # Compare every pair that changed on either side
            for golden_code in golden_touched:
                partners = golden_partners.get(golden_code)
                if partners:
                    value = golden_values[golden_code]
                    for candidate_code in partners:
                        if candidate_values.get(candidate_code) != value:
                            first.setdefault((golden_code, candidate_code), time)
            for candidate_code in candidate_touched:
                partners = candidate_partners.get(candidate_code)
                if partners:
                    value = candidate_values[candidate_code]
                    for golden_code in partners:
                        if golden_values.get(golden_code) != value:
                            first.setdefault((golden_code, candidate_code), time)

    def differing(self):
        """The differing nets, earliest first, each with the names it carries."""
        return sorted((time, self.pairs[pair]) for pair, time in self.first_difference.items())


def main():
    parser = argparse.ArgumentParser(description="Compare the value history of every signal that two VCD traces share.")
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("--scope", default="trace_top.bench.dut", help="compare the signals below this scope")
    parser.add_argument("--show", type=int, default=5, help="name this many signals of each kind")
    arguments = parser.parse_args()
    show = arguments.show

    # Read both headers, then walk both traces
    try:
        with open(arguments.golden, "rb") as golden_stream, open(arguments.candidate, "rb") as candidate_stream:
            golden = read_header(golden_stream, arguments.golden, arguments.scope)
            candidate = read_header(candidate_stream, arguments.candidate, arguments.scope)
            if golden.timescale_ps != candidate.timescale_ps:
                raise TraceError("the traces have different timescales")
            comparison = Comparison(golden, candidate)
            print(f"golden {len(golden.codes)} signals with {len(golden.gates)} clock gates, "
                  f"candidate {len(candidate.codes)} signals with {len(candidate.gates)} clock gates")
            print(f"left out {len(comparison.left_out)} signals of the candidate's "
                  f"{len(comparison.new_gates)} new clock gates and their gated clocks")
            if not comparison.compared:
                raise TraceError(f"no common signal below {arguments.scope}")
            comparison.run(golden_stream, candidate_stream)
    except (OSError, TraceError, ValueError) as error:
        print(f"cannot compare: {error}")
        print("compared 0 signals, 0 differ")
        return 1

    # Report the signals outside the comparison
    scale = golden.timescale_ps / 1000.0
    failed = False
    if comparison.only_candidate:
        names = ", ".join(comparison.only_candidate[:show])
        print(f"{len(comparison.only_candidate)} other signals only in the candidate, such as {names}")
    if comparison.only_golden:
        failed = True
        print(f"FAIL {len(comparison.only_golden)} signals of the golden trace are missing in the candidate")
        for name in comparison.only_golden[:show]:
            print(f"  missing {name}")
    if comparison.widths_differ:
        failed = True
        print(f"FAIL {len(comparison.widths_differ)} signals have another width in the candidate")
        for name in comparison.widths_differ[:show]:
            print(f"  width of {name}")

    # Check that both runs ended together
    golden_end, candidate_end = comparison.end_times
    if golden_end != candidate_end:
        failed = True
        print(f"FAIL the golden trace ends at {golden_end * scale:.3f} ns, the candidate's at {candidate_end * scale:.3f} ns")
    else:
        print(f"walked {comparison.step_count} time steps to {golden_end * scale:.3f} ns")

    # Report the differences, earliest first, a net with all its names
    differing = comparison.differing()
    differ_count = sum(len(names) for _, names in differing)
    for time, names in differing[:show]:
        more = f" and {len(names) - 4} more names" if len(names) > 4 else ""
        print(f"  differs from {time * scale:.3f} ns: {' = '.join(names[:4])}{more}")
    if len(differing) > show:
        print(f"  and {len(differing) - show} more nets")
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024
    print(f"peak memory {peak} MB")
    print(f"compared {len(comparison.compared)} signals, {differ_count} differ")
    return 1 if failed or differing else 0


if __name__ == "__main__":
    sys.exit(main())
