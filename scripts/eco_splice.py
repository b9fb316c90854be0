#!/usr/bin/env python3
# Splice ECO wiring into a DEF

import argparse
import re
import sys

WIRING_STARTS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
PATH_WORDS = {"NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"}


class SpliceError(Exception):
    pass


def split_lines(text):
    return re.findall(r"[^\n]*\n|[^\n]+$", text)


def read_lines(path):
    with open(path, encoding="ascii", errors="surrogateescape", newline="") as file:
        return split_lines(file.read())


def find_section(lines, keyword, required=True):
    """Line numbers of a section's header and of its END line, or None where it may be missing"""
    header = re.compile(rf"^{keyword}\s+(\d+)\s*;")
    start = None
    for number, line in enumerate(lines):
        if start is None and header.match(line):
            start = number
        elif start is not None and re.match(rf"^END\s+{keyword}\s*$", line.strip()):
            return start, number
    if required or start is not None:
        raise SpliceError(f"no complete {keyword} section")
    return None


def section_entries(lines, start, end, keyword):
    """Entries of a section, each a name with its first line and the line after its last"""
    entries = {}
    order = []
    number = start + 1
    while number < end:
        match = re.match(r"^\s*-\s+(\S+)", lines[number])
        if not match:
            raise SpliceError(f"{keyword} line {number + 1} is outside any entry: {lines[number].strip()[:80]}")
        name = match.group(1)
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
            if number >= end:
                raise SpliceError(f"{keyword} entry {name} has no closing semicolon")
        if name in entries:
            raise SpliceError(f"{keyword} entry {name} appears twice")
        entries[name] = (first, number + 1)
        order.append(name)
        number += 1
    declared = int(re.match(rf"^{keyword}\s+(\d+)", lines[start]).group(1))
    if declared != len(order):
        raise SpliceError(f"{keyword} declares {declared} entries and holds {len(order)}")
    return entries, order


def split_wiring(entry_lines, name):
    """Lines of a net entry ahead of its wiring, and the wiring lines"""
    for index, line in enumerate(entry_lines):
        text = line.strip()
        if text.startswith(WIRING_STARTS):
            for later in entry_lines[index + 1:]:
                if not later.strip().startswith(("NEW ",) + WIRING_STARTS):
                    raise SpliceError(f"net {name} has a line after its wiring that is not wiring: "
                                      f"{later.strip()[:80]}")
            return entry_lines[:index], entry_lines[index:]
        if any(start in text for start in WIRING_STARTS):
            raise SpliceError(f"net {name} has wiring inside a line of pins: {text[:80]}")
    return entry_lines, []


def net_pins(header_lines):
    text = " ".join(line.strip() for line in header_lines)
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def wiring_vias(wiring_lines, name):
    """Names of the vias that wiring places"""
    text = " ".join(line.strip() for line in wiring_lines)
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    vias = set()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in PATH_WORDS:
            index += 2
        elif token == "(":
            index = tokens.index(")", index) + 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token in ("+", ";", "TAPER", "RECT", "VIRTUAL") or re.fullmatch(r"-?\d+", token):
            index += 1
        elif token in ("SHIELD", "SUBNET"):
            raise SpliceError(f"net {name} has {token} wiring, which the splice does not handle")
        else:
            vias.add(token)
            index += 1
    return vias


def via_entries(lines):
    section = find_section(lines, "VIAS", required=False)
    if section is None:
        return None, {}
    entries, _ = section_entries(lines, *section, "VIAS")
    return section, {name: "".join(lines[first:last]) for name, (first, last) in entries.items()}


def read_net_list(path):
    with open(path, encoding="ascii") as file:
        names = [line.strip() for line in file if line.strip() and not line.startswith("#")]
    if not names:
        raise SpliceError(f"{path} lists no nets")
    return names


def def_name(name, nets):
    """A listed name as the DEF has it, also with its brackets escaped as the DEF writes them"""
    if name in nets:
        return name
    escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
    if escaped in nets:
        return escaped
    return None


def check_placement(input_lines, routed_lines):
    """Check that the route session kept every cell and pin where the input has it"""
    for keyword in ("COMPONENTS", "PINS"):
        first, last = find_section(input_lines, keyword)
        routed_first, routed_last = find_section(routed_lines, keyword)
        if input_lines[first:last + 1] != routed_lines[routed_first:routed_last + 1]:
            raise SpliceError(f"the routed DEF's {keyword} differ from the input's")
    print("splice: the routed DEF has the input's components and pins")


def splice(input_lines, routed_lines, names):
    nets_section = find_section(input_lines, "NETS")
    nets, _ = section_entries(input_lines, *nets_section, "NETS")
    routed_section = find_section(routed_lines, "NETS")
    routed_nets, _ = section_entries(routed_lines, *routed_section, "NETS")
    input_vias_section, input_vias = via_entries(input_lines)
    _, routed_vias = via_entries(routed_lines)
    print(f"splice: {len(nets)} nets in the input, {len(routed_nets)} in the routed DEF, {len(names)} listed")

    # Take each listed net's wiring from the routed DEF
    replacements = {}
    needed_vias = set()
    for listed in names:
        name = def_name(listed, nets)
        if name is None:
            raise SpliceError(f"listed net {listed} is not in the input DEF")
        if name in replacements:
            raise SpliceError(f"net {listed} is listed twice")
        if name not in routed_nets:
            raise SpliceError(f"listed net {listed} is missing from the routed DEF")
        first, last = nets[name]
        header, old_wiring = split_wiring(input_lines[first:last], name)
        first, last = routed_nets[name]
        routed_header, wiring = split_wiring(routed_lines[first:last], name)
        pins = net_pins(header)
        if pins != net_pins(routed_header):
            raise SpliceError(f"net {name} has other pins in the routed DEF than in the input")
        if not wiring:
            if len(pins) > 1:
                raise SpliceError(f"listed net {name} is unrouted in the routed DEF")
            print(f"splice: {name} has fewer than two pins and needs no wiring, kept as it is")
            continue
        if old_wiring:
            print(f"splice: {name} had wiring in the input, which is replaced")
        header = list(header)
        body = header[-1].rstrip("\r\n")
        header[-1] = re.sub(r"\s*;\s*$", "", body) + header[-1][len(body):]
        replacements[name] = header + wiring
        vias = wiring_vias(wiring, name)
        needed_vias |= vias
        print(f"splice: {name}, {len(pins)} pins, {len(wiring)} lines of wiring, vias {' '.join(sorted(vias))}")

    # Add the via definitions that the new wiring uses and the input lacks
    added_vias = []
    for via in sorted(needed_vias):
        if via in routed_vias:
            if via in input_vias:
                if input_vias[via] != routed_vias[via]:
                    raise SpliceError(f"via {via} is defined differently in the two DEFs")
            else:
                added_vias.append(via)
        elif via in input_vias:
            raise SpliceError(f"via {via} is defined in the input but not in the routed DEF")
    print(f"splice: {len(added_vias)} via definitions added {' '.join(added_vias)}".rstrip())

    # Rebuild the text: the new net entries in place, and the VIAS section grown by the added vias
    output = []
    starts = {nets[name][0]: name for name in replacements}
    vias_text = [routed_vias[via] for via in added_vias]
    vias_placed = not added_vias
    number = 0
    while number < len(input_lines):
        if number in starts:
            name = starts[number]
            output.extend(replacements[name])
            number = nets[name][1]
            continue
        line = input_lines[number]
        if not vias_placed and input_vias_section:
            if number == input_vias_section[0]:
                line = re.sub(r"^VIAS\s+\d+", f"VIAS {len(input_vias) + len(added_vias)}", line)
            elif number == input_vias_section[1]:
                output.extend(vias_text)
                vias_placed = True
        elif not vias_placed and re.match(r"^(STYLES|NONDEFAULTRULES|REGIONS|COMPONENTMASKSHIFT|COMPONENTS)\b", line):
            ending = line[len(line.rstrip("\r\n")):]
            output.append(f"VIAS {len(added_vias)} ;{ending}")
            output.extend(vias_text)
            output.append(f"END VIAS{ending}")
            vias_placed = True
        output.append(line)
        number += 1
    if not vias_placed:
        raise SpliceError("found no place for a VIAS section")
    return output, replacements, added_vias


def outside(lines, skipped_nets):
    """Lines outside the VIAS section and outside the given nets' entries"""
    vias = find_section(lines, "VIAS", required=False)
    nets_section = find_section(lines, "NETS")
    nets, _ = section_entries(lines, *nets_section, "NETS")
    skipped = set()
    if vias:
        skipped.update(range(vias[0], vias[1] + 1))
    for name in skipped_nets:
        first, last = nets[name]
        skipped.update(range(first, last))
    return [line for number, line in enumerate(lines) if number not in skipped]


def compare(input_lines, output_lines, replacements, added_vias, routed_lines):
    """Check that the spliced text, split into lines anew, differs from the input only where it must"""
    if outside(input_lines, replacements) != outside(output_lines, replacements):
        raise SpliceError("the spliced DEF differs from the input outside the listed nets and the vias")
    nets, _ = section_entries(output_lines, *find_section(output_lines, "NETS"), "NETS")
    routed_nets, _ = section_entries(routed_lines, *find_section(routed_lines, "NETS"), "NETS")
    input_nets, _ = section_entries(input_lines, *find_section(input_lines, "NETS"), "NETS")
    for name in replacements:
        first, last = nets[name]
        header, wiring = split_wiring(output_lines[first:last], name)
        first, last = routed_nets[name]
        _, routed_wiring = split_wiring(routed_lines[first:last], name)
        first, last = input_nets[name]
        input_header, _ = split_wiring(input_lines[first:last], name)
        if wiring != routed_wiring:
            raise SpliceError(f"net {name} does not carry the routed wiring after the splice")
        if header[:-1] != input_header[:-1] or \
                header[-1].rstrip() != re.sub(r"\s*;\s*$", "", input_header[-1]).rstrip():
            raise SpliceError(f"net {name} lost its pins or attributes in the splice")
    _, input_vias = via_entries(input_lines)
    _, output_vias = via_entries(output_lines)
    for via, text in input_vias.items():
        if output_vias.get(via) != text:
            raise SpliceError(f"via {via} of the input changed in the splice")
    if sorted(set(output_vias) - set(input_vias)) != sorted(added_vias):
        raise SpliceError("the spliced VIAS section holds other new vias than those added")


def main():
    parser = argparse.ArgumentParser(description="Put the ECO route's wiring of the listed nets into the input DEF.")
    parser.add_argument("input_def", help="DEF with the listed nets unrouted (ECO_ROUTE_DEF)")
    parser.add_argument("routed_def", help="DEF written by the ECO route (ECO_ROUTE_OUT)")
    parser.add_argument("net_list", help="file of the routed nets, one name a line (ECO_ROUTE_NETS)")
    parser.add_argument("output_def", help="spliced DEF to write")
    args = parser.parse_args()

    try:
        input_lines = read_lines(args.input_def)
        routed_lines = read_lines(args.routed_def)
        names = read_net_list(args.net_list)
        print(f"splice: input {args.input_def}, {len(input_lines)} lines")
        print(f"splice: routed {args.routed_def}, {len(routed_lines)} lines")
        check_placement(input_lines, routed_lines)
        output, replacements, added_vias = splice(input_lines, routed_lines, names)
        output_lines = split_lines("".join(output))
        compare(input_lines, output_lines, replacements, added_vias, routed_lines)
        print(f"splice: the output differs from the input only in {len(replacements)} net entries"
              f" and {len(added_vias)} added vias")
    except (SpliceError, OSError, ValueError) as error:
        print(f"splice: FAIL: {error}", file=sys.stderr)
        return 1

    with open(args.output_def, "w", encoding="ascii", errors="surrogateescape", newline="") as file:
        file.writelines(output_lines)
    print(f"splice: wrote {args.output_def}, {len(output_lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
