#!/usr/bin/env python3
# Functional ECO cones
"""Find the logic that changes between two synthesized netlists and write it as edits.

usage: eco_cones.py --old FINAL.v --new NEW.v --old-registers OLD.tsv --new-registers NEW.tsv
                    --lef FILE.. --lib FILE.. --prefix NAME --edits OUT.txt

The old netlist is the one written from the layout, so that every net it names
exists there with the function simulated here. Every net of both netlists gets
a signature by simulation: ports, registers (by their RTL name), macro outputs
and clock gates are leaves that take the same random words in both netlists,
and each gate computes its Liberty function. The
words mix dense and sparse patterns, so that wide compares against constants are
exercised too. A register, clock gate or macro input of the new netlist whose
signature differs from the old one's is a changed sink. Its new cone is copied
gate by gate down to nets whose signature an old net has. The edits name the new cells and nets, the new registers and the
sink pins to reconnect. Equal signatures are not a proof: the ECO netlist must
still be proved equal to the new RTL.
"""

import argparse
import fnmatch
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
CELL_FUNCTION = re.compile(r"^([A-Za-z0-9]+?)x[p0-9]+_ASAP7_75t_(R|L|SL)$")


def fail(text):
    print(f"eco cones: {text}")
    print("eco cones: FAILED")
    sys.exit(1)


def read_lef_outputs(paths):
    """Output pins of every cell in the LEF files."""
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].upper() == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


class Netlist:
    """A flat gate-level netlist: ports, instances and their pin connections."""

    def __init__(self, path, outputs, skip=()):
        self.path = path
        self.skipped = 0
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.parse(path, outputs, skip)

    @staticmethod
    def bits(text):
        declaration = re.match(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", text, re.S)
        if not declaration:
            return None, []
        kind, has_range, high, low = declaration.group(1), declaration.group(2), declaration.group(3), declaration.group(4)
        names = [name.strip() for name in declaration.group(5).split(",") if name.strip()]
        result = []
        for name in names:
            if has_range:
                step = 1 if int(low) <= int(high) else -1
                for index in range(int(low), int(high) + step, step):
                    result.append(f"{name}[{index}]")
            else:
                result.append(name)
        return kind, result

    def parse(self, path, outputs, skip=()):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";") + 1:]
        pin_pattern = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            kind, names = self.bits(statement)
            if kind in ("input", "output", "inout"):
                (self.inputs if kind == "input" else self.outputs).update(names)
                continue
            if kind == "wire":
                continue
            if statement.startswith("assign"):
                fail(f"{path}: assign statements are not handled ({statement[:60]})")
            head = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\(", statement)
            if not head:
                fail(f"{path}: unparsed statement {statement[:80]}")
            cell, name = head.group(1), head.group(2).lstrip("\\")
            if any(fnmatch.fnmatch(name, pattern) for pattern in skip):
                self.skipped += 1
                continue
            connections = {}
            for pin, net in pin_pattern.findall(statement[head.end() - 1:]):
                if net.startswith("{"):
                    members = [member.strip().lstrip("\\") for member in net.strip("{} \n").split(",")]
                    for index, member in enumerate(reversed(members)):
                        connections[f"{pin}[{index}]"] = member
                    continue
                net = net.strip().lstrip("\\")
                if net:
                    connections[pin] = net
            self.cells[name] = cell
            self.pins[name] = connections
            for pin, net in connections.items():
                if pin in outputs.get(cell, ()):
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)
        print(f"eco cones: {path}: {len(self.cells)} instances, {len(self.driver)} driven nets"
              + (f", {self.skipped} cells left out" if skip else ""))


def function_of(cell):
    match = CELL_FUNCTION.match(cell)
    return match.group(1) if match else cell


def register_names(path):
    """Instance name to RTL register name, from a register record."""
    names = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[1] == "kept":
                names[fields[2]] = fields[0]
    return names


def read_lib_functions(paths):
    """Output pin functions of the combinational cells, as Python expressions over input pins."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def to_python(function):
    """A Liberty function as a Python expression on integers, masked by the caller."""
    text = function
    out = []
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()]|\s+", text)
    if "".join(tokens) != text:
        fail(f"cannot read the function {function}")
    for token in tokens:
        if token.isspace():
            continue
        out.append({"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^",
                    "(": "(", ")": ")"}.get(token, f"v['{token}']"))
    expression = " ".join(out)
    return compile(expression, function, "eval")


class Signatures:
    """Simulated value words of each net, with leaves named alike in both netlists."""

    def __init__(self, netlist, registers, outputs, functions, words):
        self.netlist = netlist
        self.registers = registers
        self.outputs = outputs
        self.functions = functions
        self.words = words
        self.memo = {}
        self.compiled = {}

    def leaf_name(self, instance):
        return self.registers.get(instance, instance)

    def leaf(self, *key):
        return self.words(repr(key))

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        if re.match(r"^\d+'[bh]", net):
            value = MASK if net.endswith("1") else 0
        elif net not in netlist.driver:
            value = self.leaf("undriven", net)
        else:
            instance, pin = netlist.driver[net]
            if instance == "":
                value = self.leaf("port", net)
            else:
                cell = netlist.cells[instance]
                if SEQUENTIAL.match(cell):
                    value = self.leaf("leaf", self.leaf_name(instance), pin)
                elif cell.startswith("TIEHI"):
                    value = MASK
                elif cell.startswith("TIELO"):
                    value = 0
                else:
                    value = self.gate_value(instance, pin, self.of)
        self.memo[net] = value
        return value

    def gate_value(self, instance, pin, lookup):
        """The value of a gate's output, with its inputs taken from lookup."""
        cell = self.netlist.cells[instance]
        function = self.functions.get(cell, {}).get(pin)
        if function is None:
            fail(f"no Liberty function for {cell}/{pin}")
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = to_python(function)
        inputs = {p: lookup(n) for p, n in self.netlist.pins[instance].items()
                  if p not in self.outputs.get(cell, ())}
        return eval(self.compiled[key], {"v": inputs}) & MASK


BLOCKS = 64
BLOCK_BITS = 256
PATTERNS = BLOCKS * BLOCK_BITS
MASK = (1 << PATTERNS) - 1


def word_source(seed):
    """Random words for leaves, each block of patterns at a density drawn for the leaf.

    Mixed densities make wide compares against constants and long conjunctions of
    either polarity come true in some blocks."""
    cache = {}

    def block(generator, level):
        bits = generator.getrandbits(BLOCK_BITS)
        for _ in range(abs(level)):
            bits &= generator.getrandbits(BLOCK_BITS)
        return bits if level >= 0 else ~bits & ((1 << BLOCK_BITS) - 1)

    def words(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            value = 0
            for index in range(BLOCKS):
                level = generator.choice((0, 0, 2, 5, -2, -5))
                value |= block(generator, level) << (index * BLOCK_BITS)
            cache[key] = value
        return cache[key]
    return words


def depends_on(netlist, net, instances, outputs, memo):
    """Whether the combinational cone of a net reaches an output of the given instances."""
    if net in memo:
        return memo[net]
    memo[net] = False
    driver = netlist.driver.get(net)
    result = False
    if driver and driver[0]:
        instance = driver[0]
        cell = netlist.cells[instance]
        if instance in instances:
            result = True
        elif not SEQUENTIAL.match(cell):
            result = any(depends_on(netlist, n, instances, outputs, memo)
                         for p, n in netlist.pins[instance].items() if p not in outputs.get(cell, ()))
    memo[net] = result
    return result


def liberty_to_smt(function, inputs):
    """A Liberty function as an SMT-LIB term over the given input terms."""
    tokens = [t for t in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()]", function)]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            if take() != ")":
                fail(f"unbalanced function {function}")
            return term
        if token not in inputs:
            fail(f"function {function} names {token}, which is no input")
        return inputs[token]

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&"):
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(xor {' '.join(terms)})"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    term = disjunction()
    if peek() is not None:
        fail(f"cannot read the function {function}")
    return term


class Prover:
    """Proves pairs of cones equal with an SMT solver, leaves named as in the signatures."""

    def __init__(self, solver):
        self.solver = solver
        self.lines = []
        self.defined = {}
        self.leaves = {}
        self.queries = []

    def leaf(self, key):
        if key not in self.leaves:
            name = f"leaf{len(self.leaves)}"
            self.leaves[key] = name
            self.lines.append(f"(declare-const {name} Bool)")
        return self.leaves[key]

    def term(self, signatures, net, side, forced=None):
        """The term of a net, defining its cone on first use; forced maps nets to terms put in their place."""
        forced = forced or {}
        if net in forced:
            return forced[net]
        key = (side, net)
        if key in self.defined:
            return self.defined[key]
        netlist = signatures.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.defined or current in forced:
                stack.pop()
                continue
            term = None
            if re.match(r"^\d+'[bh]", current):
                term = "true" if current.endswith("1") else "false"
            elif current not in netlist.driver:
                term = self.leaf(("undriven", current))
            else:
                instance, pin = netlist.driver[current]
                if instance == "":
                    term = self.leaf(("port", current))
                else:
                    cell = netlist.cells[instance]
                    if SEQUENTIAL.match(cell):
                        term = self.leaf(("leaf", signatures.leaf_name(instance), pin))
                    elif cell.startswith("TIEHI"):
                        term = "true"
                    elif cell.startswith("TIELO"):
                        term = "false"
                    else:
                        inputs = {p: n for p, n in netlist.pins[instance].items()
                                  if p not in signatures.outputs.get(cell, ())}
                        missing = [n for n in inputs.values()
                                   if (side, n) not in self.defined and n not in forced]
                        if missing:
                            stack.extend(missing)
                            continue
                        function = signatures.functions.get(cell, {}).get(pin)
                        if function is None:
                            fail(f"no Liberty function for {cell}/{pin}")
                        values = {p: forced.get(n, self.defined.get((side, n))) for p, n in inputs.items()}
                        name = f"{side}{len(self.defined)}"
                        self.lines.append(f"(define-fun {name} () Bool {liberty_to_smt(function, values)})")
                        term = name
            self.defined[(side, current)] = term
            stack.pop()
        return self.defined[key]

    def ask(self, first, second, label):
        self.queries.append(label)
        self.lines.append(f"(push 1)\n(assert (not (= {first} {second})))\n(check-sat)\n(pop 1)")

    def run(self, path):
        """Answer every query: the labels whose terms are proved equal, and those that are not."""
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        result = subprocess.run([self.solver, "-smt2", path], capture_output=True, text=True, timeout=1800)
        answers = result.stdout.split()
        if len(answers) != len(self.queries) or any(a not in ("sat", "unsat") for a in answers):
            fail(f"the solver gave {len(answers)} answers to {len(self.queries)} queries ({result.stderr.strip()[:200]})")
        proved = [q for q, a in zip(self.queries, answers) if a == "unsat"]
        refuted = [q for q, a in zip(self.queries, answers) if a == "sat"]
        self.lines = [line for line in self.lines if not line.startswith("(push")]
        self.queries = []
        return proved, refuted


def backward_cone(netlist, net, outputs):
    """Nets of the combinational fan-in of a net, itself included."""
    cone = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in cone:
            continue
        cone.add(current)
        driver = netlist.driver.get(current)
        if not driver or not driver[0] or SEQUENTIAL.match(netlist.cells[driver[0]]):
            continue
        cell = netlist.cells[driver[0]]
        stack.extend(n for p, n in netlist.pins[driver[0]].items() if p not in outputs.get(cell, ()))
    return cone


def forward_cone(netlist, net, outputs):
    """Nets that a net reaches through gates, and the register, macro and port pins where they end."""
    nets = {net}
    sinks = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in netlist.outputs:
            sinks.add(("port", current))
        for instance, pin in netlist.loads.get(current, ()):
            cell = netlist.cells[instance]
            if SEQUENTIAL.match(cell):
                sinks.add((instance, pin))
                continue
            for p, n in netlist.pins[instance].items():
                if p in outputs.get(cell, ()) and n not in nets:
                    nets.add(n)
                    stack.append(n)
    return nets, sinks


def resimulate(signatures, net, value, nets):
    """Values of the given nets with one net forced to a value."""
    netlist = signatures.netlist
    memo = {net: value}

    def lookup(current):
        if current in memo:
            return memo[current]
        if current not in nets:
            return signatures.of(current)
        instance, pin = netlist.driver[current]
        memo[current] = signatures.gate_value(instance, pin, lookup)
        return memo[current]
    return lookup


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--max-cells", type=int, default=2000)
    parser.add_argument("--solver", default="z3", help="SMT solver that reads SMT-LIB 2 on its command line")
    parser.add_argument("--skip-cells", nargs="*", default=[],
                        help="patterns of cells of the old netlist to leave out, such as unused spare cells")
    parser.add_argument("--scan-ports", nargs="*", default=[],
                        help="patterns of ports that scan insertion added or rewired, left out of the comparison")
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    if not outputs:
        fail("no output pins read from the LEF files")
    old = Netlist(args.old, outputs, args.skip_cells)
    new = Netlist(args.new, outputs)
    functions = read_lib_functions(args.lib)
    if not functions:
        fail("no cell functions read from the Liberty files")
    words = word_source(1)
    old_signatures = Signatures(old, register_names(args.old_registers), outputs, functions, words)
    new_signatures = Signatures(new, register_names(args.new_registers), outputs, functions, words)

    # Index the old nets by signature
    by_signature = {}
    for net in sorted(old.driver):
        value = old_signatures.of(net)
        if value not in (0, MASK):
            by_signature.setdefault(value, net)
    print(f"eco cones: {len(by_signature)} signatures of old nets")

    # Find the changed sinks: register, clock gate and macro inputs, and output ports
    old_leaf = {old_signatures.leaf_name(i): i for i, c in old.cells.items() if SEQUENTIAL.match(c)}
    new_registers = [i for i in sorted(new.cells)
                     if SEQUENTIAL.match(new.cells[i]) and new_signatures.leaf_name(i) not in old_leaf]
    reaches_new = {}
    changed = []
    for instance in sorted(new.cells):
        cell = new.cells[instance]
        if not SEQUENTIAL.match(cell) or instance in new_registers:
            continue
        leaf = new_signatures.leaf_name(instance)
        old_instance = old_leaf[leaf]
        if function_of(old.cells[old_instance]).replace("SDFH", "DFFHQN") != function_of(cell):
            fail(f"{leaf} changes its cell from {old.cells[old_instance]} to {cell}")
        for pin, net in sorted(new.pins[instance].items()):
            if pin in outputs.get(cell, ()):
                continue
            old_net = old.pins[old_instance].get(pin)
            # A cone that reads a new register has changed, however rarely simulation shows it
            if old_net is None or old_signatures.of(old_net) != new_signatures.of(net) \
                    or depends_on(new, net, set(new_registers), outputs, reaches_new):
                changed.append((old_instance, pin, net))
    for port in sorted(new.outputs):
        if any(fnmatch.fnmatch(port, pattern) for pattern in args.scan_ports):
            continue
        if port not in old.outputs:
            fail(f"output port {port} is new")
        if old_signatures.of(port) != new_signatures.of(port):
            fail(f"output port {port} changes its function, which the edits do not handle")
    new_leaves = {new_signatures.leaf_name(i) for i in new.cells if SEQUENTIAL.match(new.cells[i])}
    for instance in sorted(old.cells):
        if SEQUENTIAL.match(old.cells[instance]) and old_signatures.leaf_name(instance) not in new_leaves:
            fail(f"register {instance} is gone from the new netlist")
    print(f"eco cones: {len(changed)} changed sink pins, {len(new_registers)} new registers")
    for instance, pin, _ in changed:
        print(f"eco cones: changed {instance}/{pin}")
    for instance in new_registers:
        print(f"eco cones: new register {instance} ({new.cells[instance]})")

    # Look for old nets whose driver alone can be replaced: forced to the value of a new net, they give every changed
    # sink that they reach its new value and leave every other sink as it was. The sinks so mended keep their old
    # cones, which keeps the patch small and the old cones' structure and timing.
    sink_net = {(i, p): n for i, p, n in changed}
    old_cones = {key: backward_cone(old, old.pins[key[0]][key[1]], outputs) for key in sink_net}
    new_cones = {key: backward_cone(new, net, outputs) for key, net in sink_net.items()}
    old_cover = defaultdict(set)
    new_cover = defaultdict(set)
    for key in sink_net:
        for net in old_cones[key]:
            old_cover[net].add(key)
        for net in new_cones[key]:
            new_cover[net].add(key)

    def replaceable(net):
        driver = old.driver.get(net)
        return driver and driver[0] and not SEQUENTIAL.match(old.cells[driver[0]])

    def old_leaves(net, seen=None):
        """Old nets that a new net's copied cone would read."""
        seen = set() if seen is None else seen
        result = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            signature = new_signatures.of(current)
            if current in new.inputs or (signature in by_signature and signature not in (0, MASK)):
                result.add(by_signature.get(signature, current))
                continue
            driver = new.driver.get(current)
            if not driver or driver[0] in new_registers:
                continue
            cell = new.cells[driver[0]]
            stack.extend(n for p, n in new.pins[driver[0]].items() if p not in outputs.get(cell, ()))
        return result

    # Prove a substitution: every sink that it reaches takes the new value if it is mended, or keeps its old one if
    # it is unchanged. Simulation only proposes the candidates.
    prover = Prover(args.solver)
    proof_file = args.edits + ".smt2"
    tries = [0]

    def prove_substitution(old_net, new_net, fixed, sinks):
        tries[0] += 1
        side = f"s{tries[0]}_"
        forced = {old_net: prover.term(new_signatures, new_net, "n")}
        for sink in sorted(sinks):
            if sink[0] == "port":
                prover.ask(prover.term(old_signatures, sink[1], side, forced),
                           prover.term(old_signatures, sink[1], "o"), sink)
                continue
            net = old.pins[sink[0]][sink[1]]
            if sink in fixed:
                prover.ask(prover.term(old_signatures, net, side, forced),
                           prover.term(new_signatures, sink_net[sink], "n"), sink)
            elif sink not in sink_net:
                prover.ask(prover.term(old_signatures, net, side, forced),
                           prover.term(old_signatures, net, "o"), sink)
        proved, refuted = prover.run(proof_file)
        return refuted

    remaining = set(sink_net)
    substitutes = []
    blocked = set()
    rejected = set()
    while True:
        candidates_old = sorted((n for n in old_cover if len(old_cover[n] & remaining) >= 2 and n not in blocked
                                 and replaceable(n)), key=lambda n: (-len(old_cover[n] & remaining), n))[:60]
        candidates_new = sorted((n for n in new_cover if len(new_cover[n] & remaining) >= 2
                                 and new_signatures.of(n) not in by_signature),
                                key=lambda n: (-len(new_cover[n] & remaining), n))[:60]
        pairs = sorted(((len(old_cover[a] & new_cover[b] & remaining), a, b)
                        for a in candidates_old for b in candidates_new if (a, b) not in rejected), reverse=True)
        options = []
        for score, old_net, new_net in pairs[:400]:
            if score < 2:
                break
            nets, sinks = forward_cone(old, old_net, outputs)
            if old_leaves(new_net) & nets:
                continue
            lookup = resimulate(old_signatures, old_net, new_signatures.of(new_net), nets)
            fixed = set()
            broken = False
            for sink in sinks:
                if sink[0] == "port":
                    if lookup(sink[1]) != old_signatures.of(sink[1]):
                        broken = True
                        break
                    continue
                value = lookup(old.pins[sink[0]][sink[1]])
                if sink in sink_net:
                    if value == new_signatures.of(sink_net[sink]):
                        fixed.add(sink)
                elif value != old_signatures.of(old.pins[sink[0]][sink[1]]):
                    broken = True
                    break
            if not broken and len(fixed) >= 2:
                options.append((len(fixed), old_net, new_net, fixed & remaining, nets, sinks))
        accepted = None
        for count, old_net, new_net, fixed, nets, sinks in sorted(options, key=lambda o: (-o[0], o[1], o[2]))[:8]:
            refuted = prove_substitution(old_net, new_net, fixed, sinks)
            # A changed sink that the substitution does not mend gets a new cone of its own, which makes its old
            # cone's value irrelevant, so only an unchanged sink that would change rules the candidate out
            if refuted:
                print(f"eco cones: old net {old_net} with the new net {new_net} is refuted at {len(refuted)} sinks, "
                      f"such as {refuted[0][0]}/{refuted[0][1]}")
            mended = fixed - set(refuted)
            if all(sink in sink_net for sink in refuted) and len(mended) >= 2:
                if accepted is None or len(mended) > len(accepted[2]):
                    accepted = (old_net, new_net, mended, nets)
                if not refuted:
                    break
            else:
                rejected.add((old_net, new_net))
        if accepted is None:
            break
        old_net, new_net, fixed, nets = accepted
        substitutes.append((old_net, new_net, fixed))
        remaining -= fixed
        blocked |= nets
        print(f"eco cones: old net {old_net} takes the new net {new_net}, proved to mend {len(fixed)} sink pins")
    changed = [(i, p, n) for i, p, n in changed if (i, p) in remaining]
    print(f"eco cones: {len(changed)} sink pins left for new cones")

    # Copy the new cones down to nets that the layout has. Every old net taken in place of a new one is then proved
    # equal to it, and a refuted one is not taken again, until all are proved.
    forbidden = set()
    for attempt in range(10):
        edits = []
        mapped = {}
        reused = {}
        counter = {"cell": 0, "net": 0}
        new_register_set = set(new_registers)

        def map_net(net):
            if net in mapped:
                return mapped[net]
            signature = new_signatures.of(net)
            if net in new.inputs:
                result = net
            elif net not in forbidden and signature in by_signature and signature not in (0, MASK):
                result = by_signature[signature]
                reused[net] = result
            elif net not in new.driver:
                fail(f"new net {net} has no driver and no old twin")
            else:
                instance, pin = new.driver[net]
                cell = new.cells[instance]
                if instance in new_register_set:
                    result = f"{args.prefix}_{net.replace('[', '_').replace(']', '_').strip('_')}"
                    edits.append(("net", result))
                    mapped[net] = result
                    return result
                if SEQUENTIAL.match(cell):
                    fail(f"net {net} from {instance}/{pin} has no twin in the layout")
                counter["net"] += 1
                result = f"{args.prefix}_net_{counter['net']}"
                mapped[net] = result
                edits.append(("net", result))
                counter["cell"] += 1
                if counter["cell"] > args.max_cells:
                    fail(f"more than {args.max_cells} new cells")
                name = f"{args.prefix}_cell_{counter['cell']}"
                # Every other output of a copied cell gets a new net too, so that no old net gains a second driver
                for p, n in sorted(new.pins[instance].items()):
                    if p != pin and p in outputs.get(cell, ()) and n not in mapped:
                        counter["net"] += 1
                        mapped[n] = f"{args.prefix}_net_{counter['net']}"
                        edits.append(("net", mapped[n]))
                connections = []
                for p, n in sorted(new.pins[instance].items()):
                    if p not in outputs.get(cell, ()):
                        connections.append((p, map_net(n)))
                    elif mapped[n].startswith(args.prefix):
                        connections.append((p, mapped[n]))
                edits.append(("cell", name, cell, " ".join(f"{p} {n}" for p, n in connections)))
            mapped[net] = result
            return result

        for instance in new_registers:
            cell = new.cells[instance]
            connections = []
            for pin, net in sorted(new.pins[instance].items()):
                connections.append((pin, map_net(net)))
            edits.append(("register", instance, cell, " ".join(f"{p} {n}" for p, n in connections)))
        for old_net, new_net, fixed in substitutes:
            edits.append(("substitute", old_net, map_net(new_net)))
        for instance, pin, net in changed:
            edits.append(("sink", instance, pin, map_net(net)))

        for net, old_net in sorted(reused.items()):
            prover.ask(prover.term(new_signatures, net, "n"), prover.term(old_signatures, old_net, "o"), net)
        proved, refuted = prover.run(proof_file)
        print(f"eco cones: {len(proved)} old nets proved equal to the new nets they stand for, {len(refuted)} refuted")
        if not refuted:
            break
        forbidden.update(refuted)
    else:
        fail("old nets were still refuted after 10 rounds")

    with open(args.edits, "w") as handle:
        handle.write(f"# written by scripts/eco_cones.py from {args.old} and {args.new}\n")
        for edit in edits:
            handle.write(" ".join(edit) + "\n")
    print(f"eco cones: {counter['cell']} new cells, {counter['net']} new nets, {len(substitutes)} substituted nets, "
          f"{len(changed)} sink pins, {len(new_registers)} registers written to {args.edits}")


if __name__ == "__main__":
    main()
