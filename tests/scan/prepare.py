# Scan shift inputs
import argparse
import re
import sys
from pathlib import Path

CELL_LINE = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(L|SL|R)(\s+)(\\\S+|\w+)(\s)")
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


# Read the used spares of an ECO, one line each with spare, master, function and distance in um
def read_used_spares(path, prefix, masters):
    if not prefix:
        stop("--used-spares needs --spares, the name prefix of the spare cells")
    try:
        text = Path(path).read_text()
    except OSError as error:
        stop(f"cannot read the used spares of {path}: {error.strerror}")
    used = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        try:
            distance_ok = len(fields) == 4 and float(fields[3]) >= 0
        except ValueError:
            distance_ok = False
        if not distance_ok:
            stop(f"{path}:{number}: cannot read '{line}'")
        name, master = fields[0], fields[1]
        if not name.startswith(prefix) or masters.get(name) != master or master.startswith("TIE"):
            stop(f"{path}:{number}: {name} ({master}) is not a spare gate or flop of the netlist")
        if name in used:
            stop(f"{path}:{number}: {name} is listed twice")
        used[name] = fields[2]
    if not used:
        stop(f"{path} names no used spare")
    return used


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
    masters = {}
    renamed = 0
    for number, line in enumerate(lines):
        match = CELL_LINE.match(line)
        if not match:
            continue
        cell, name = match.group(2), match.group(5)
        masters[name.lstrip("\\")] = f"{cell}_ASAP7_75t_{match.group(3)}"
        if cell.startswith("SDFH"):
            scan_flops[name.lstrip("\\")] = number
        if name in nets:
            name = name + "_cell"
            renamed += 1
        lines[number] = f"{match.group(1)}{cell}_ASAP7_75t_R{match.group(4)}{name}{match.group(6)}" + line[match.end():]
    return lines, scan_flops, masters, renamed


def pin_net(lines, start, pin):
    for number in range(start, min(start + 12, len(lines))):
        match = re.search(r"\." + pin + r"\(([^()]*)\)", lines[number])
        if match:
            return number, match
        if lines[number].rstrip().endswith(");"):
            break
    return None, None


# Join a flop of a chain to the SI net of the flop before, so that the flop before drops out
def break_link(lines, scan_flops, chain, position):
    earlier = chain["flops"][position - 1]
    later = chain["flops"][position]
    _, earlier_si = pin_net(lines, scan_flops[earlier], "SI")
    number, later_si = pin_net(lines, scan_flops[later], "SI")
    if earlier_si is None or later_si is None:
        stop(f"no SI pin found on {earlier} or {later}")
    line = lines[number]
    lines[number] = line[:later_si.start(1)] + earlier_si.group(1) + line[later_si.end(1):]
    print(f"fault: SI of {later} (flop {position + 1} of chain {chain['index']}) moved to the SI net of {earlier},")
    print(f"fault: so chain {chain['index']} has {len(chain['flops']) - 1} working flops in place of {len(chain['flops'])}")


# Check the chain list against the netlist: every scan flop and used spare flop on one chain, no unused spare flop
def list_problems(chains, scan_flops, spares, used_flops):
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
    chained_spares = (spares - used_flops) & listed
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flops are on a chain, such as {sorted(chained_spares)[0]}")
    unchained_used = used_flops - listed
    if unchained_used:
        problems.append(f"{len(unchained_used)} used spare flops are on no chain, such as {sorted(unchained_used)[0]}")
    left_out = len(set(scan_flops) - listed - spares)
    if left_out:
        problems.append(f"{left_out} scan flops of the netlist are on no chain")
    return problems, listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--spares", default="", help="name prefix of spare flops, which stay off the chains")
    parser.add_argument("--used-spares", default="", help="list of the spares that an ECO put to use")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not Path(path).is_file():
            stop(f"{path} not found")
    chains = read_chains(arguments.chains)
    lines, scan_flops, masters, renamed = read_netlist(arguments.netlist)
    print(f"{len(chains)} chains in {arguments.chains}, {len(scan_flops)} scan flops in {arguments.netlist}")
    if renamed:
        print(f"{renamed} instances renamed in the copy, whose names were also net names")

    # Check the list against the netlist
    used = {}
    if arguments.used_spares:
        used = read_used_spares(arguments.used_spares, arguments.spares, masters)
        print(f"{len(used)} used spares in {arguments.used_spares}")
    spares = {name for name in scan_flops if arguments.spares and name.startswith(arguments.spares)}
    used_flops = spares & set(used)
    problems, listed = list_problems(chains, scan_flops, spares, used_flops)
    if used_flops:
        print(f"{len(used_flops)} used spare flops go on the chains, the other {len(spares - used_flops)} "
              f"({arguments.spares}*) stay off")
    elif spares:
        print(f"{len(spares)} spare flops ({arguments.spares}*) are left off the chains")
    if problems:
        stop("\n".join(problems))
    print(f"every scan flop of the netlist is on one listed chain ({len(listed)} flops)")

    # Break the first chain, or with used spares take the first used spare flop that has a successor off its chain
    broken = min(chains, key=lambda chain: chain["index"])
    position = len(broken["flops"]) // 2
    if arguments.fault and used_flops:
        places = [(chain, chain["flops"].index(name)) for chain in chains for name in sorted(used_flops)
                  if name in chain["flops"][:-1]]
        if not places:
            stop("fault: every used spare flop ends its chain, so none can be taken off")
        broken, place = min(places, key=lambda item: item[0]["flops"][item[1]])
        position = place + 1
        flop = broken["flops"][place]

        # See a chain list without the flop refused first
        shorter = [dict(chain, flops=[name for name in chain["flops"] if name != flop]) for chain in chains]
        for chain in shorter:
            chain["length"] = len(chain["flops"])
        refused = [problem for problem in list_problems(shorter, scan_flops, spares, used_flops)[0] if flop in problem]
        if not refused:
            stop(f"fault: a chain list without {flop} was taken")
        print(f"fault: a chain list without {flop} is refused: {refused[0]}")
    if arguments.fault:
        break_link(lines, scan_flops, broken, position)

    # Write the netlist copy and the bench's arguments
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "netlist.v").write_text("".join(lines))
    plusargs = [f"+chains={len(chains)}"]
    for chain in chains:
        plusargs.append(f"+length{chain['index']}={chain['length']}")
        plusargs.append(f"+clock{chain['index']}={CLOCK_ORDER.index(chain['clock'])}")

    # Run only the broken chain in a fault run, which takes a fraction of the time
    if arguments.fault:
        plusargs.append(f"+active={1 << broken['index']:x}")
    (out / "plusargs").write_text("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
