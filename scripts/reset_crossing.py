#!/usr/bin/env python3
# Link reset crossing check

import argparse
import collections
import gzip
import re
import sys
import traceback

LABEL = "reset crossing"


class Undecided(Exception):
    pass


def say(text):
    print(f"{LABEL}: {text}", flush=True)


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    """A Liberty function as a tree of ("var", name), ("const", bit), ("not", x) and ("and" | "or" | "xor", [x..])."""
    tokens = []
    for name, bit, other in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif bit:
            tokens.append(("const", int(bit)))
        elif other.strip():
            if other not in "!'*&+|^()":
                raise Undecided(f"cannot read the function {text!r}")
            tokens.append(("op", other))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            return ("not", primary())
        if kind == "op" and value == "(":
            term = disjunction()
            if take() != ("op", ")"):
                raise Undecided(f"unbalanced function {text!r}")
            node = term
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise Undecided(f"cannot read the function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def starts_primary(token):
        return token[0] in ("name", "const") or token in (("op", "!"), ("op", "("))

    def conjunction():
        terms = [primary()]
        while peek() in (("op", "*"), ("op", "&")) or starts_primary(peek()):
            if peek()[0] == "op" and peek()[1] in "*&":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == ("op", "^"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if peek()[0] != "end":
        raise Undecided(f"cannot read the function {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return variables(tree[1])
    return set().union(*(variables(term) for term in tree[1]))


def evaluate(tree, values):
    """Three-valued value of a function: 0, 1 or None for unknown."""
    kind = tree[0]
    if kind == "var":
        return values.get(tree[1])
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    terms = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return 0 if 0 in terms else (None if None in terms else 1)
    if kind == "or":
        return 1 if 1 in terms else (None if None in terms else 0)
    if None in terms:
        return None
    return sum(terms) % 2


# Liberty cells

class CellModel:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.buses = set()
        self.functions = {}
        self.clock_pins = set()
        self.enable_pins = set()
        self.test_pins = set()
        self.storage = None
        self.storage_kind = None
        self.storage_states = []
        self.gate = False
        self.table = False
        self.memory = False
        self.kind = None
        self.roles = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]

    def settle(self):
        """Decide the kind of cell and the role of each input of a sequential one."""
        if self.gate:
            self.kind = "clock gate"
            for pin in self.inputs():
                self.roles[pin] = ("enable" if pin in self.enable_pins else "test enable" if pin in self.test_pins
                                   else "clock" if pin in self.clock_pins else "input")
            return
        if self.storage_kind in ("ff", "latch"):
            self.kind = "flop" if self.storage_kind == "ff" else "latch"
            def names(*keys):
                found = set()
                for key in keys:
                    if self.storage.get(key):
                        found |= variables(parse_function(self.storage[key]))
                return found

            clock_names = names("clocked_on" if self.kind == "flop" else "enable")
            data_names = names("next_state" if self.kind == "flop" else "data_in")
            async_names = names("clear", "preset")
            for pin in self.inputs():
                self.roles[pin] = ("clock" if pin in clock_names else "asynchronous" if pin in async_names
                                   else "data" if pin in data_names else "input")
            return
        if self.table or self.memory or any(pin not in self.functions for pin in self.outputs()):
            self.kind = "macro"
            for pin in self.inputs():
                self.roles[pin] = "clock" if pin in self.clock_pins else "macro input"
            return
        self.kind = "logic"
        self.trees = {pin: parse_function(text) for pin, text in self.functions.items()}
        inputs = self.inputs()
        self.follower = None
        if len(inputs) == 1 and len(self.trees) == 1:
            tree = next(iter(self.trees.values()))
            if tree == ("var", inputs[0]) or tree == ("not", ("var", inputs[0])):
                self.follower = inputs[0]


LIBERTY_GROUP = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*"?([^";]*?)"?\s*;?\s*$')


def read_liberty(paths, wanted):
    """Models of the wanted cells. The timing and power tables of a cell lie deeper than its pins and are
    passed over on brace counts alone, which keeps the read to a few seconds."""
    library = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Undecided(f"cannot read {path}: {error}")
        stack = []
        depth = 0
        skip_above = None
        cells = 0
        for line in lines:
            opens = line.count("{")
            closes = line.count("}")
            if skip_above is not None:
                depth += opens - closes
                if depth <= skip_above:
                    skip_above = None
                    del stack[depth:]
                continue
            if not opens and not closes and (depth != 3 and depth != 2 or ":" not in line):
                continue
            header = LIBERTY_GROUP.match(line) if opens else None
            if header:
                kind, name = header.group(1), header.group(2).strip()
                stack.append((kind, name))
                depth += 1
                opens -= 1
                if kind == "cell" and depth == 2:
                    cells += 1
                    if name in wanted:
                        library[name] = CellModel(name)
                    else:
                        skip_above = 1
                        depth += opens - closes
                        if depth <= skip_above:
                            skip_above = None
                            del stack[depth:]
                        continue
                elif depth == 3 and stack[1][0] == "cell":
                    model = library[stack[1][1]]
                    if kind in ("ff", "latch"):
                        model.storage_kind = kind
                        model.storage = {}
                        model.storage_states = [state.strip() for state in name.split(",")]
                    elif kind == "statetable":
                        model.table = True
                    elif kind == "memory":
                        model.memory = True
                    elif kind == "bus":
                        model.buses.add(name)
                elif depth > 3:
                    # Pass over the groups below a pin or storage group
                    skip_above = 3
                    depth += opens - closes
                    if depth <= skip_above:
                        skip_above = None
                        del stack[depth:]
                    continue
            elif depth >= 2 and stack[1][0] == "cell":
                attribute = LIBERTY_ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    model = library[stack[1][1]]
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        model.gate = True
                    elif depth == 3 and stack[2][0] in ("pin", "bus"):
                        pin = stack[2][1]
                        if key == "direction":
                            model.directions[pin] = value
                        elif key == "function":
                            model.functions[pin] = value
                        elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                            model.clock_pins.add(pin)
                        elif key == "clock_gate_enable_pin" and value == "true":
                            model.enable_pins.add(pin)
                        elif key == "clock_gate_test_pin" and value == "true":
                            model.test_pins.add(pin)
                    elif depth == 3 and stack[2][0] in ("ff", "latch"):
                        model.storage[key] = value
            stack.extend([("", "")] * opens)
            depth += opens
            if closes > depth:
                raise Undecided(f"{path}: unbalanced braces")
            depth -= closes
            del stack[depth:]
        if depth:
            raise Undecided(f"{path}: unbalanced braces at its end")
        if not cells:
            raise Undecided(f"{path}: no cells")
    for model in library.values():
        model.settle()
    return library


# Netlist

STATEMENT_HEAD = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
CONSTANT = re.compile(r"^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base_pin(pin):
    match = BIT.match(pin)
    return match.group(1) if match else pin


ASSIGN_MODEL = CellModel("assign")
ASSIGN_MODEL.directions = {"A": "input", "Y": "output"}
ASSIGN_MODEL.functions = {"Y": "A"}
ASSIGN_MODEL.settle()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.library = {}
        self.module = None
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.statements = []
        self.read()

    def model(self, instance):
        cell = self.cells[instance]
        return ASSIGN_MODEL if cell == "assign" else self.library[cell]

    def bits(self, text):
        """The single-bit nets of a connection, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            result = []
            for member in text.strip("{} \n").split(","):
                result.extend(self.bits(member))
            return result
        constant = CONSTANT.match(text)
        if constant:
            width, radix, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise Undecided(f"{self.path}: unknown constant {text}")
            value = int(digits, 2 if radix == "b" else 16)
            return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
        name = clean(text)
        if name in self.widths:
            high, low = self.widths[name]
            step = 1 if low <= high else -1
            return [f"{name}[{index}]" for index in range(high, low - step, -step)]
        return [name]

    def read(self):
        try:
            with open(self.path) as handle:
                text = handle.read()
        except OSError as error:
            raise Undecided(f"cannot read {self.path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            statement = statement.strip()
            ended = False
            while statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                ended = True
            if ended and self.module and statement:
                raise Undecided(f"{self.path}: holds more than one module, where a flat netlist is expected")
            if not statement:
                continue
            if statement.startswith("module"):
                if self.module:
                    raise Undecided(f"{self.path}: holds more than one module, where a flat netlist is expected")
                match = re.match(r"^module\s+(\S+?)\s*(\(|$)", statement)
                if not match:
                    raise Undecided(f"{self.path}: cannot read {statement[:80]!r}")
                self.module = match.group(1)
                continue
            if not self.module:
                raise Undecided(f"{self.path}: statement outside a module: {statement[:80]!r}")
            declaration = DECLARATION.match(statement)
            if declaration:
                self.declare(declaration)
                continue
            if statement.startswith("assign"):
                match = re.match(r"^assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)$", statement)
                if not match:
                    raise Undecided(f"{self.path}: cannot read {statement[:80]!r}")
                self.statements.append(("assign", match.group(1), match.group(2)))
                continue
            head = STATEMENT_HEAD.match(statement)
            if not head:
                raise Undecided(f"{self.path}: cannot read {statement[:80]!r}")
            self.statements.append((head.group(1), clean(head.group(2)), head.group(3)))
        if not self.module:
            raise Undecided(f"{self.path}: no module")

    def cells_used(self):
        return {cell for cell, _, _ in self.statements if cell != "assign"}

    def connect(self, library):
        """Join the instances by their nets, with pin directions from the Liberty models."""
        self.library = library
        assigns = 0
        for cell, name, body in self.statements:
            if cell == "assign":
                left, right = self.bits(name), self.bits(body)
                if len(left) != 1 or len(right) != 1:
                    raise Undecided(f"{self.path}: only single-bit assignments are read: {name} = {body}")
                assigns += 1
                self.add(f"assign {left[0]}", "assign", {"A": right[0], "Y": left[0]})
                continue
            if cell not in library:
                raise Undecided(f"{self.path}: cell {cell} of {name} is in none of the Liberty files")
            if re.sub(CONNECTION, "", body + " ").replace(",", "").strip():
                raise Undecided(f"{self.path}: cannot read the connections of {name}")
            model = library[cell]
            connections = {}
            for pin, value in CONNECTION.findall(body + " "):
                if pin not in model.directions:
                    raise Undecided(f"{self.path}: {name} connects pin {pin}, which {cell} does not have")
                nets = self.bits(value)
                if pin in model.buses:
                    for index, net in enumerate(reversed(nets)):
                        connections[f"{pin}[{index}]"] = net
                elif len(nets) == 1:
                    connections[pin] = nets[0]
                elif nets:
                    raise Undecided(f"{self.path}: {name} connects {len(nets)} bits to pin {pin}")
            self.add(name, cell, connections)
        for port in self.inputs:
            if port in self.driver:
                raise Undecided(f"{self.path}: input {port} is also driven by {self.driver[port][0]}")
            self.driver[port] = ("", port)
        for port in self.outputs:
            self.loads[port].append(("", port))
        say(f"{self.path}: module {self.module}, {len(self.cells)} instances, {len(self.inputs)} input and "
            f"{len(self.outputs)} output bits" + (f", {assigns} assignments" if assigns else ""))

    def declare(self, match):
        kind, has_range, high, low, names = match.groups()
        for name in (clean(name) for name in names.split(",") if name.strip()):
            if has_range:
                self.widths[name] = (int(high), int(low))
                step = 1 if int(low) <= int(high) else -1
                bits = [f"{name}[{index}]" for index in range(int(high), int(low) - step, -step)]
            else:
                bits = [name]
            if kind in ("input", "inout"):
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)

    def add(self, name, cell, connections):
        if name in self.cells:
            raise Undecided(f"{self.path}: instance {name} is declared twice")
        self.cells[name] = cell
        self.pins[name] = connections
        model = self.model(name)
        for pin, net in connections.items():
            if model.directions[base_pin(pin)] in ("output", "inout"):
                if net.startswith("1'b"):
                    raise Undecided(f"{self.path}: output {name}/{pin} drives a constant")
                if net in self.driver:
                    raise Undecided(f"{self.path}: net {net} has two drivers, {self.driver[net][0]} and {name}")
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))


# Crossing analysis

def follow_back(netlist, net):
    """Walk a net back through buffers and inverters to its first other driver."""
    seen = set()
    while net not in seen:
        seen.add(net)
        instance, _ = netlist.driver.get(net, (None, None))
        if not instance:
            return net
        model = netlist.model(instance)
        if model.kind != "logic" or not model.follower:
            return net
        net = netlist.pins[instance].get(model.follower, "")
    raise Undecided(f"net {net} is on a loop of buffers")


def clock_root(netlist, net):
    """The port that clocks a net, through buffers, inverters and clock gates."""
    for _ in range(256):
        net = follow_back(netlist, net)
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None:
            return None
        if instance == "":
            return pin
        model = netlist.model(instance)
        if model.kind != "clock gate":
            return None
        clocks = [p for p, role in model.roles.items() if role == "clock"]
        if len(clocks) != 1:
            return None
        net = netlist.pins[instance].get(clocks[0], "")
    return None


def register_name(instance):
    return instance.split("$_", 1)[0]


def register_group(instance):
    name = register_name(instance)
    match = BIT.match(name)
    return match.group(1) if match else name


class Crossing:
    def __init__(self, netlist, source, reset_port, test_ports, clock_port):
        self.netlist = netlist
        self.source = source
        self.reset_port = reset_port
        self.test_ports = set(test_ports)
        self.clock_port = clock_port

    def find_sources(self):
        """The flops of the synchronizer that the reset port clears asynchronously."""
        netlist = self.netlist
        prefix = self.source + "."
        flops = sorted(name for name in netlist.cells if name.startswith(prefix)
                       and netlist.model(name).kind in ("flop", "latch"))
        if not flops:
            raise Undecided(f"no flop of instance {self.source} in {netlist.path}")
        self.sources = []
        for name in flops:
            model = netlist.model(name)
            cleared = [pin for pin, role in model.roles.items() if role == "asynchronous"
                       and follow_back(netlist, netlist.pins[name].get(pin, "")) == self.reset_port]
            if cleared:
                self.sources.append(name)
                say(f"synchronizer flop {name} ({netlist.cells[name]}), cleared by {self.reset_port} "
                    f"on {', '.join(cleared)}")
            else:
                say(f"flop {name} of {self.source} is not cleared by {self.reset_port}, and is left out")
        if not self.sources:
            raise Undecided(f"no flop of {self.source} is cleared asynchronously by {self.reset_port}")

    def find_copy(self):
        """Nets formed from the synchronizer flops, the reset port and the test ports alone."""
        netlist = self.netlist
        pure = {}
        queue = collections.deque()
        for name in self.sources:
            model = netlist.model(name)
            for pin, net in netlist.pins[name].items():
                if pin in model.outputs():
                    pure[net] = True
                    queue.append(net)
        for port in [self.reset_port, *sorted(self.test_ports)]:
            if port in netlist.inputs:
                pure[port] = False
                queue.append(port)
        for name in netlist.cells:
            model = netlist.model(name)
            if model.kind == "logic" and not any(pin in netlist.pins[name] for pin in model.inputs()):
                for pin, net in netlist.pins[name].items():
                    pure.setdefault(net, False)
                    queue.append(net)
        while queue:
            net = queue.popleft()
            for instance, pin in netlist.loads.get(net, ()):
                if not instance:
                    continue
                model = netlist.model(instance)
                if model.kind != "logic":
                    continue
                inputs = [netlist.pins[instance][p] for p in model.inputs() if p in netlist.pins[instance]]
                if not all(n in pure or n.startswith("1'b") for n in inputs):
                    continue
                touched = any(pure.get(n, False) for n in inputs)
                for p in model.outputs():
                    output = netlist.pins[instance].get(p)
                    if output and (output not in pure or (touched and not pure[output])):
                        pure[output] = touched
                        queue.append(output)
        self.copy = {net for net, touched in pure.items() if touched}
        self.copy_cells = sorted({netlist.driver[net][0] for net in self.copy
                                  if netlist.driver.get(net, ("", ""))[0] not in ("", *self.sources)})
        say(f"asynchronous copy of the link reset: {count(len(self.copy), 'net')}, formed by "
            f"{count(len(self.copy_cells), 'cell')} beside the synchronizer flops")
        for name in self.copy_cells:
            say(f"  copy cell {name} ({netlist.cells[name]})")

    def trace(self):
        """Every sequential input and output port that the copy reaches, with its distance in cells."""
        netlist = self.netlist
        distance = {net: 0 for net in self.copy}
        queue = collections.deque(sorted(self.copy))
        self.reached = {}
        self.ports = {}
        while queue:
            net = queue.popleft()
            for instance, pin in netlist.loads.get(net, ()):
                if not instance:
                    self.ports.setdefault(pin, distance[net])
                    continue
                model = netlist.model(instance)
                if model.kind == "logic":
                    for p in model.outputs():
                        output = netlist.pins[instance].get(p)
                        if output and output not in distance:
                            distance[output] = distance[net] + 1
                            queue.append(output)
                    continue
                if instance in self.sources and net in self.copy:
                    continue
                self.reached.setdefault((instance, pin), (distance[net], net))
        say(f"forward cone: {count(len(distance), 'net')}, {count(len(self.reached), 'sequential input')} and "
            f"{count(len(self.ports), 'output port')} reached")

    def values_under_reset(self):
        """Three-valued net values while the link reset is held, with the test ports at 0."""
        netlist = self.netlist
        values = {port: 0 for port in [self.reset_port, *self.test_ports]}
        source_set = set(self.sources)

        def value(net):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current.startswith("1'b"):
                    values[current] = int(current[-1])
                    stack.pop()
                    continue
                instance, pin = netlist.driver.get(current, (None, None))
                if not instance:
                    values[current] = None
                    stack.pop()
                    continue
                model = netlist.model(instance)
                if model.kind != "logic" and instance not in source_set:
                    values[current] = None
                    stack.pop()
                    continue
                needed = [n for p, n in netlist.pins[instance].items() if p in model.inputs() and n not in values]
                pending = [n for n in needed if n not in stack]
                if pending:
                    stack.extend(pending)
                    continue
                # A net on a combinational loop is read as unknown
                inputs = {p: values.get(n) for p, n in netlist.pins[instance].items() if p in model.inputs()}
                if model.kind == "logic":
                    values[current] = evaluate(model.trees[pin], inputs)
                else:
                    values[current] = self.stored_output(model, pin, inputs)
                stack.pop()
            return values[net]

        return value

    @staticmethod
    def stored_output(model, pin, inputs):
        """The output of a flop whose asynchronous clear or preset may be active."""
        clear = model.storage.get("clear")
        preset = model.storage.get("preset")
        clear = evaluate(parse_function(clear), inputs) if clear else 0
        preset = evaluate(parse_function(preset), inputs) if preset else 0
        state = 0 if clear == 1 and preset == 0 else 1 if preset == 1 and clear == 0 else None
        if pin not in model.functions or len(model.storage_states) != 2:
            return None
        first, second = model.storage_states
        states = {first: state, second: None if state is None else 1 - state}
        return evaluate(parse_function(model.functions[pin]), states)

    def judge(self):
        netlist = self.netlist
        value = self.values_under_reset()
        candidates = []
        self.faults = collections.defaultdict(list)
        for (instance, pin), (distance, net) in sorted(self.reached.items()):
            model = netlist.model(instance)
            role = model.roles.get(base_pin(pin), "input")
            if model.kind == "flop" and role == "data" and net in self.copy:
                clocks = [p for p, r in model.roles.items() if r == "clock"]
                root = clock_root(netlist, netlist.pins[instance].get(clocks[0], "")) if len(clocks) == 1 else None
                if root == self.clock_port:
                    candidates.append((instance, pin))
                    continue
                self.faults[instance].append((pin, role, distance, f"re-times the copy on {root or 'no clock port'}, "
                                              f"not on {self.clock_port}"))
                continue
            forced = value(net)
            state = "not forced under the link reset" if forced is None else f"forced to {forced} under the link reset"
            self.faults[instance].append((pin, role, distance, state))

        # A re-timing register must take nothing else from the link reset
        self.retiming = []
        for instance, pin in candidates:
            if instance in self.faults:
                self.faults[instance].append((pin, "data", 0, "also takes the copy itself"))
            else:
                self.retiming.append(instance)

    def report(self):
        netlist = self.netlist
        for instance in self.retiming:
            say(f"re-timing register {register_name(instance)} ({instance}, {netlist.cells[instance]}), "
                f"its data from the copy, clocked by {self.clock_port}")
        for port in sorted(self.ports):
            say(f"output {port} is reached {count(self.ports[port], 'cell')} from the copy")
        groups = collections.defaultdict(list)
        for instance in sorted(self.faults):
            kind = netlist.model(instance).kind
            for pin, role, distance, state in self.faults[instance]:
                say(f"fault: {kind} {register_name(instance)} ({instance}, {netlist.cells[instance]}), {role} pin "
                    f"{pin}, {count(distance, 'cell')} from the copy, {state}")
                groups[(kind, register_group(instance))].append((distance, state.startswith("not forced")))

        # Sum up the faults by register
        for (kind, group), inputs in sorted(groups.items()):
            distances = [distance for distance, _ in inputs]
            span = count(min(distances), "cell") if min(distances) == max(distances) else \
                f"{min(distances)} to {max(distances)} cells"
            free = sum(1 for _, unforced in inputs if unforced)
            say(f"faulty {kind} {group}: {count(len(inputs), 'input')}, {span} from the copy, {free} not forced")
        if len(self.retiming) > 1:
            say(f"{len(self.retiming)} registers re-time the copy apart, so they can take its assertion in "
                f"different cycles")
        if not self.retiming:
            say(f"no register re-times the copy into {self.clock_port}")
        instances = {instance for instance, _ in self.reached}
        gates = sum(1 for instance in instances if netlist.model(instance).kind == "clock gate")
        registers = len(instances) - gates
        passed = not self.faults and len(self.retiming) == 1
        say(f"{count(registers, 'register')} and {count(gates, 'clock gate')} reached, {len(self.retiming)} re-timing, "
            f"{count(len(self.faults), 'fault')}: {'PASS' if passed else 'FAIL'}")
        return passed


def main():
    parser = argparse.ArgumentParser(description="Link reset crossing into core registers")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--instance", default="u_link_reset")
    parser.add_argument("--reset", default="ppi_rst_n")
    parser.add_argument("--test", nargs="*", default=["test_mode"])
    parser.add_argument("--clock", default="core_clk")
    arguments = parser.parse_args()

    try:
        # Read the cells and the netlist
        netlist = Netlist(arguments.netlist)
        library = read_liberty(arguments.lib, netlist.cells_used())
        say(f"{len(library)} cells of the netlist from {len(arguments.lib)} Liberty files")
        netlist.connect(library)
        for port in [arguments.reset, arguments.clock]:
            if port not in netlist.inputs:
                raise Undecided(f"{arguments.netlist} has no input {port}")

        # Trace the copy to the registers it reaches
        crossing = Crossing(netlist, arguments.instance, arguments.reset, arguments.test, arguments.clock)
        crossing.find_sources()
        crossing.find_copy()
        crossing.trace()
        crossing.judge()
        passed = crossing.report()
    except Undecided as error:
        say(str(error))
        say("no result: FAIL")
        sys.exit(2)
    except Exception:
        traceback.print_exc(file=sys.stdout)
        say("crashed, no result: FAIL")
        sys.exit(2)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
