# Scan shift inputs
import argparse
import re
import sys
from pathlib import Path

CELL_LINE = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(?:L|SL|R)(\s+)(\\\S+|\w+)(\s)")
WIRE_LINE = re.compile(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;")
CLOCK_ORDER = ("core_clk", "ppi_clk", "reg_clk")


def stop(message):
    print(message)
    print("0 passed, 1 failed")
    sys.exit(1)


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 4 or not fields[1].isdigit() or not fields[3].isdigit():
                stop(f"{path}:{number}: cannot read '{line}'")
            chains.append({"index": int(fields[1]), "clock": fields[2], "length": int(fields[3]), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        else:
            stop(f"{path}:{number}: cannot read '{line}'")
    return chains


# Read the netlist, mapping every flavour onto the kit's RVT models, which share their functions
# An instance that shares its name with a net is renamed, since Verilog keeps one name space for both.
def read_netlist(path):
    lines = Path(path).read_text().splitlines(keepends=True)
    nets = set()
    for line in lines:
        match = WIRE_LINE.match(line)
        if match:
            nets.add(match.group(1))
    scan_flops = {}
    renamed = 0
    for number, line in enumerate(lines):
        match = CELL_LINE.match(line)
        if not match:
            continue
        cell, name = match.group(2), match.group(4)
        if cell.startswith("SDFH"):
            scan_flops[name.lstrip("\\")] = number
        if name in nets:
            name = name + "_cell"
            renamed += 1
        lines[number] = f"{match.group(1)}{cell}_ASAP7_75t_R{match.group(3)}{name}{match.group(5)}" + line[match.end():]
    return lines, scan_flops, renamed


def pin_net(lines, start, pin):
    for number in range(start, min(start + 12, len(lines))):
        match = re.search(r"\." + pin + r"\(([^()]*)\)", lines[number])
        if match:
            return number, match
        if lines[number].rstrip().endswith(");"):
            break
    return None, None


# Join the middle flop of a chain to the SI net of the flop before, so that one flop drops out
def break_link(lines, scan_flops, chain):
    middle = len(chain["flops"]) // 2
    earlier = chain["flops"][middle - 1]
    later = chain["flops"][middle]
    _, earlier_si = pin_net(lines, scan_flops[earlier], "SI")
    number, later_si = pin_net(lines, scan_flops[later], "SI")
    if earlier_si is None or later_si is None:
        stop(f"no SI pin found on {earlier} or {later}")
    line = lines[number]
    lines[number] = line[:later_si.start(1)] + earlier_si.group(1) + line[later_si.end(1):]
    print(f"fault: SI of {later} (flop {middle + 1} of chain {chain['index']}) moved to the SI net of the flop before,")
    print(f"fault: so chain {chain['index']} has {len(chain['flops']) - 1} working flops in place of {len(chain['flops'])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--spares", default="", help="name prefix of spare flops, which stay off the chains")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not Path(path).is_file():
            stop(f"{path} not found")
    chains = read_chains(arguments.chains)
    lines, scan_flops, renamed = read_netlist(arguments.netlist)
    print(f"{len(chains)} chains in {arguments.chains}, {len(scan_flops)} scan flops in {arguments.netlist}")
    if renamed:
        print(f"{renamed} instances renamed in the copy, whose names were also net names")

    # Check the list against the netlist
    problems = []
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(len(chains))) or not chains:
        problems.append(f"chain indices {indices} are not 0 to {len(chains) - 1}")
    listed = set()
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or chain["length"] < 2:
            problems.append(f"chain {chain['index']}: {chain['length']} flops given, {len(chain['flops'])} listed")
        if chain["clock"] not in CLOCK_ORDER:
            problems.append(f"chain {chain['index']}: unknown clock {chain['clock']}")
        missing = [name for name in chain["flops"] if name not in scan_flops]
        if missing:
            problems.append(f"chain {chain['index']}: {len(missing)} flops not in the netlist, such as {missing[0]}")
        listed.update(chain["flops"])
    spares = {name for name in scan_flops if arguments.spares and name.startswith(arguments.spares)}
    chained_spares = spares & listed
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flops are on a chain, such as {sorted(chained_spares)[0]}")
    left_out = len(set(scan_flops) - listed - spares)
    if left_out:
        problems.append(f"{left_out} scan flops of the netlist are on no chain")
    if spares:
        print(f"{len(spares)} spare flops ({arguments.spares}*) are left off the chains")
    if problems:
        stop("\n".join(problems))
    print(f"every scan flop of the netlist is on one listed chain ({len(listed)} flops)")

    if arguments.fault:
        break_link(lines, scan_flops, min(chains, key=lambda chain: chain["index"]))

    # Write the netlist copy and the bench's arguments
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "netlist.v").write_text("".join(lines))
    plusargs = [f"+chains={len(chains)}"]
    for chain in chains:
        plusargs.append(f"+length{chain['index']}={chain['length']}")
        plusargs.append(f"+clock{chain['index']}={CLOCK_ORDER.index(chain['clock'])}")
    (out / "plusargs").write_text("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
