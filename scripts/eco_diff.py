#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

DRIVE = re.compile(r"(x\d+(p\d+)?|xp\d+)$")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
SCAN_PINS = {"SI", "SE"}
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[bBhHdD][0-9a-fA-FxXzZ_]+|[0-9]+)
  | (?P<symbol>[()\[\]{},;.:])
""", re.S | re.X)


class DiffError(Exception):
    pass


# LEF

def read_pins(paths):
    """Direction of every pin and class of every macro in the LEF files."""
    directions = {}
    classes = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "CLASS" and macro and pin is None:
                    classes[macro] = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not directions:
        raise DiffError("no LEF macro was read")
    return directions, classes


# NETLIST

class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}          # bit name -> direction
        self.widths = {}         # bus name -> (msb, lsb)
        self.cells = {}          # name -> master
        self.pins = {}           # name -> {pin bit: net bit}
        self.read(path)

    def tokens(self, text):
        position = 0
        line = 1
        while position < len(text):
            match = TOKEN.match(text, position)
            if match is None:
                raise DiffError(f"{self.path}:{line}: unreadable text {text[position:position + 20]!r}")
            kind = match.lastgroup
            value = match.group()
            if kind not in ("space", "comment"):
                yield kind, value, line
            line += value.count("\n")
            position = match.end()

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        statement = []
        for kind, value, line in self.tokens(text):
            if kind == "name" and value == "endmodule" and not statement:
                continue
            statement.append((kind, value, line))
            if value == ";":
                self.statement(statement)
                statement = []
        if statement:
            raise DiffError(f"{path}:{statement[0][2]}: statement without an end")
        if self.top is None:
            raise DiffError(f"{path}: no module")
        if not self.cells:
            raise DiffError(f"{path}: no cell")

    def statement(self, words):
        first = words[0][1]
        line = words[0][2]
        if first == "module":
            if self.top is not None:
                raise DiffError(f"{self.path}:{line}: a second module; the netlist must be flat")
            self.top = plain(words[1][1])
        elif first in ("input", "output", "inout", "wire"):
            self.declaration(words)
        elif words[0][0] in ("name", "escaped") and len(words) > 2 and words[1][0] in ("name", "escaped") \
                and words[2][1] == "(":
            self.instance(words)
        else:
            raise DiffError(f"{self.path}:{line}: unparsed statement starting '{first}'")

    def declaration(self, words):
        kind = words[0][1]
        rest = words[1:-1]
        msb = lsb = None
        if rest and rest[0][1] == "[":
            if len(rest) < 5 or rest[2][1] != ":" or rest[4][1] != "]":
                raise DiffError(f"{self.path}:{words[0][2]}: unparsed range")
            msb, lsb = int(rest[1][1]), int(rest[3][1])
            rest = rest[5:]
        for kind_name, value, line in rest:
            if value == ",":
                continue
            if kind_name not in ("name", "escaped"):
                raise DiffError(f"{self.path}:{line}: unparsed declaration near '{value}'")
            name = plain(value)
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind != "wire":
                for bit in self.bits_of(name):
                    self.ports[bit] = kind

    def bits_of(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def instance(self, words):
        master = plain(words[0][1])
        name = plain(words[1][1])
        line = words[0][2]
        if name in self.cells:
            raise DiffError(f"{self.path}:{line}: cell {name} appears twice")
        body = words[3:-2]
        if words[-2][1] != ")":
            raise DiffError(f"{self.path}:{line}: unparsed connections of {name}")
        pins = {}
        index = 0
        while index < len(body):
            if body[index][1] == ",":
                index += 1
                continue
            if body[index][1] != "." or body[index + 2][1] != "(":
                raise DiffError(f"{self.path}:{body[index][2]}: connection of {name} not by pin name")
            pin = plain(body[index + 1][1])
            depth = 0
            end = index + 2
            while True:
                if body[end][1] == "(":
                    depth += 1
                elif body[end][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.expression(body[index + 3:end], line)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            index = end + 1
        self.cells[name] = master
        self.pins[name] = pins

    def expression(self, words, line):
        if not words:
            return [None]
        if words[0][1] == "{":
            if words[-1][1] != "}":
                raise DiffError(f"{self.path}:{line}: unparsed concatenation")
            bits = []
            part = []
            for word in words[1:-1] + [(None, ",", line)]:
                if word[1] == ",":
                    bits += self.expression(part, line)
                    part = []
                else:
                    part.append(word)
            return bits
        if words[0][0] == "number":
            match = re.fullmatch(r"(\d+)'[bB]([01]+)", words[0][1])
            if match is None or len(words) != 1:
                raise DiffError(f"{self.path}:{line}: unparsed constant {words[0][1]}")
            return ["1'b" + digit for digit in match.group(2).rjust(int(match.group(1)), "0")]
        name = plain(words[0][1])
        if len(words) == 1:
            return self.bits_of(name)
        if len(words) == 4 and words[1][1] == "[" and words[3][1] == "]":
            return [f"{name}[{words[2][1]}]"]
        if len(words) == 6 and words[1][1] == "[" and words[3][1] == ":" and words[5][1] == "]":
            msb, lsb = int(words[2][1]), int(words[4][1])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        raise DiffError(f"{self.path}:{line}: unparsed net expression near {name}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def base_of(master):
    return DRIVE.sub("", KIT_SUFFIX.sub("", master))


# LIBERTY FUNCTIONS

def read_functions(paths):
    """Function of every output pin of the combinational cells, as a Python expression."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "cell":
                        cell, pin = match.group(2), None
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = python_function(match.group(1))
    if not functions:
        raise DiffError("no cell function was read from Liberty")
    return functions


def python_function(text):
    """A Liberty function in the operators of Python integers; ~ needs the caller's mask."""
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
    return compile(text, "liberty", "eval")


# FUNCTION KEYS
# Each net gets a key for its function, read back to registers, macros, ports and
# constants (the leaves). Where a net depends on few leaves, the key is its exact truth
# table over them, so that any two gates that compute the same function, however
# synthesis built them, get the same key. Deeper nets get a structural key over their
# inputs' keys, with drive strength, threshold flavour, buffers and inverters left out.

TABLE_LEAVES = 14


class Keys:
    def __init__(self, netlist, directions, classes, functions, interned, shared_nodes):
        self.netlist = netlist
        self.interned = interned
        self.directions = directions
        self.classes = classes
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, master in netlist.cells.items():
            pins = directions.get(master)
            if pins is None:
                raise DiffError(f"{netlist.path}: no LEF view of {master} ({name})")
            for pin, net in netlist.pins[name].items():
                if net is None:
                    continue
                direction = pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin)))
                if direction is None:
                    raise DiffError(f"{netlist.path}: {master} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise DiffError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.support = {}
        self.memo = {}
        self.keys_by_node = shared_nodes

    def is_leaf_cell(self, name):
        master = self.netlist.cells[name]
        return self.classes.get(master) == "BLOCK" or bool(REGISTER.match(master))

    def kind(self, name):
        master = self.netlist.cells[name]
        base = base_of(master)
        if self.is_leaf_cell(name):
            return "leaf"
        if base.startswith("BUF") or base.startswith("HB"):
            return "buffer"
        return "gate"

    def inputs(self, name):
        pins = self.directions[self.netlist.cells[name]]
        return {pin: net for pin, net in self.netlist.pins[name].items()
                if pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin))) == "INPUT"}

    def leaf_word(self, net):
        if net is None:
            return ("open",)
        if net.startswith("1'b"):
            return ("const", net[3:])
        if self.netlist.ports.get(net) == "input":
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        if self.kind(name) == "leaf":
            return ("leaf", name, pin)
        return None

    def children(self, net):
        name, pin = self.driver[net]
        return list(self.inputs(name).values())

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if self.leaf_word(current) is None:
                pending = [child for child in self.children(current) if child not in self.memo]
                if pending:
                    stack.extend(pending)
                    continue
            self.memo[current] = self.make_key(current)
            stack.pop()
        return self.memo[net]

    def make_key(self, net):
        word = self.leaf_word(net)
        if word is not None:
            if word[0] == "const":
                self.support[net] = ()
                return self.table_literal((), int(word[1]))
            self.support[net] = (word,)
            return self.table_literal((word,), 0b10)
        name, pin = self.driver[net]
        inputs = self.inputs(name)
        supports = [self.support[child] for child in inputs.values()]
        support = sorted(set().union(*supports)) if None not in supports else None
        if support is not None and len(support) <= TABLE_LEAVES:
            self.support[net] = tuple(support)
            return self.table_literal(tuple(support), self.table(net, support))
        self.support[net] = None
        if self.kind(name) == "buffer":
            return self.memo[next(iter(inputs.values()))]
        master = self.netlist.cells[name]
        function = self.functions.get(master, {}).get(pin)
        if function is None:
            raise DiffError(f"{self.netlist.path}: no Liberty function for {master}/{pin}")
        arguments = {pin_name: Literal(self, self.memo[child]) for pin_name, child in inputs.items()}
        return eval(function, {}, {"v": arguments}).value

    def table(self, net, support):
        size = 1 << len(support)
        mask = (1 << size) - 1
        patterns = {}
        for index, word in enumerate(support):
            bits = 0
            for minterm in range(size):
                if minterm >> index & 1:
                    bits |= 1 << minterm
            patterns[word] = bits
        values = {}

        def value(current):
            if current in values:
                return values[current]
            word = self.leaf_word(current)
            if word is not None:
                result = mask if word == ("const", "1") else 0 if word[0] == "const" else patterns[word]
            else:
                name, pin = self.driver[current]
                if self.kind(name) == "buffer":
                    result = value(next(iter(self.inputs(name).values())))
                else:
                    master = self.netlist.cells[name]
                    function = self.functions.get(master, {}).get(pin)
                    if function is None:
                        raise DiffError(f"{self.netlist.path}: no Liberty function for {master}/{pin}")
                    arguments = {p: value(n) for p, n in self.inputs(name).items()}
                    result = eval(function, {}, {"v": arguments}) & mask
            values[current] = result
            return result

        return value(net)

    # A literal is twice a node's number, plus one where it is inverted. A function and
    # its complement share their node.
    def node(self, key):
        return self.interned.setdefault(key, len(self.interned))

    def table_literal(self, support, table):
        mask = (1 << (1 << len(support))) - 1
        if table ^ mask < table:
            return 2 * self.node(("table", support, table ^ mask)) + 1
        return 2 * self.node(("table", support, table))

    def conjunction(self, literals):
        zero = self.table_literal((), 0)
        terms = set()
        for literal in literals:
            if literal == zero:
                return zero
            if literal == zero ^ 1:
                continue
            key = self.keys_by_node.get(literal >> 1) if not literal & 1 else None
            if key is not None and key[0] == "and":
                terms.update(key[1])
            else:
                terms.add(literal)
        if any(literal ^ 1 in terms for literal in terms):
            return zero
        if not terms:
            return zero ^ 1
        if len(terms) == 1:
            return next(iter(terms))
        key = ("and", tuple(sorted(terms)))
        number = self.node(key)
        self.keys_by_node[number] = key
        return 2 * number


class Literal:
    def __init__(self, keys, value):
        self.keys = keys
        self.value = value

    def __invert__(self):
        return Literal(self.keys, self.value ^ 1)

    def __and__(self, other):
        return Literal(self.keys, self.keys.conjunction([self.value, other.value]))

    def __or__(self, other):
        return ~(~self & ~other)

    def __xor__(self, other):
        return (self & ~other) | (~self & other)


# PROVEN MATCHES
# Deep nets whose structural keys differ can still compute the same function. Both
# netlists are simulated on the same random words at their shared leaves, and a new net
# whose signature equals (or inverts) that of a database net is a candidate. Each
# candidate pair is then proved by an SMT solver on the two cones before it is used.

SIMULATION_BITS = 2048


class Simulation:
    def __init__(self, keys, seed_words):
        self.keys = keys
        self.words = seed_words
        self.mask = (1 << SIMULATION_BITS) - 1
        self.values = {}

    def leaf(self, word):
        if word[0] == "const":
            return self.mask if word[1] == "1" else 0
        if word not in self.words:
            self.words[word] = random.Random(repr(word)).getrandbits(SIMULATION_BITS)
        return self.words[word]

    def value(self, net):
        keys = self.keys
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            word = keys.leaf_word(current)
            if word is not None:
                self.values[current] = self.leaf(word)
                stack.pop()
                continue
            pending = [child for child in keys.children(current) if child not in self.values]
            if pending:
                stack.extend(pending)
                continue
            name, pin = keys.driver[current]
            inputs = keys.inputs(name)
            if keys.kind(name) == "buffer":
                result = self.values[next(iter(inputs.values()))]
            else:
                function = keys.functions.get(keys.netlist.cells[name], {}).get(pin)
                if function is None:
                    raise DiffError(f"{keys.netlist.path}: no Liberty function for {keys.netlist.cells[name]}/{pin}")
                result = eval(function, {}, {"v": {p: self.values[n] for p, n in inputs.items()}}) & self.mask
            self.values[current] = result
            stack.pop()
        return self.values[net]


class Term:
    def __init__(self, text):
        self.text = text

    def __invert__(self):
        return Term(f"(not {self.text})")

    def __and__(self, other):
        return Term(f"(and {self.text} {term(other).text})")

    def __or__(self, other):
        return Term(f"(or {self.text} {term(other).text})")

    def __xor__(self, other):
        return Term(f"(xor {self.text} {term(other).text})")

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def term(value):
    """A Term, or a Liberty constant as one."""
    if isinstance(value, Term):
        return value
    return Term("true" if value & 1 else "false")


class Cones:
    """SMT definitions of the nets of both netlists, each written once."""

    def __init__(self):
        self.lines = []
        self.names = {}
        self.leaves = {}

    def leaf(self, word):
        if word[0] == "const":
            return "true" if word[1] == "1" else "false"
        if word not in self.leaves:
            self.leaves[word] = f"l{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[word]} Bool)")
        return self.leaves[word]

    def define(self, keys, tag, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.names:
                stack.pop()
                continue
            word = keys.leaf_word(current)
            if word is not None:
                self.names[(tag, current)] = self.leaf(word)
                stack.pop()
                continue
            pending = [child for child in keys.children(current) if (tag, child) not in self.names]
            if pending:
                stack.extend(pending)
                continue
            name, pin = keys.driver[current]
            inputs = keys.inputs(name)
            if keys.kind(name) == "buffer":
                self.names[(tag, current)] = self.names[(tag, next(iter(inputs.values())))]
            else:
                function = keys.functions[keys.netlist.cells[name]][pin]
                arguments = {p: Term(self.names[(tag, n)]) for p, n in inputs.items()}
                symbol = f"{tag}{len(self.names)}"
                self.lines.append(f"(define-fun {symbol} () Bool {term(eval(function, {}, {'v': arguments})).text})")
                self.names[(tag, current)] = symbol
            stack.pop()
        return self.names[(tag, net)]


def prove_pairs(pairs, routed_keys, new_keys, solver, timeout_ms):
    """The pairs (new net, database net, inverted) that the solver proves."""
    if not pairs:
        return []
    cones = Cones()
    queries = []
    for new_net, routed_net, inverted in pairs:
        left = cones.define(new_keys, "n", new_net)
        right = cones.define(routed_keys, "r", routed_net)
        relation = "=" if inverted else "distinct"
        queries.append(f"(push 1)(assert ({relation} {left} {right}))(check-sat)(pop 1)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write(f"(set-option :timeout {timeout_ms})\n")
        handle.write("\n".join(cones.lines + queries) + "\n")
        script = handle.name
    try:
        result = subprocess.run([solver, "-smt2", script], capture_output=True, text=True, check=False)
    except OSError as error:
        raise DiffError(f"the solver {solver} does not run: {error}")
    answers = result.stdout.split()
    if len(answers) != len(pairs):
        raise DiffError(f"the solver gave {len(answers)} answers for {len(pairs)} pairs: {result.stderr.strip()[:200]}")
    return [pair for pair, answer in zip(pairs, answers) if answer == "unsat"]


def fanin_nets(keys, roots):
    """Every net in the combinational fan-in of the roots, leaves included."""
    seen = set()
    stack = [net for net in roots if net is not None]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if keys.leaf_word(net) is None:
            stack.extend(child for child in keys.children(net) if child is not None)
    return seen


# ENDPOINTS
# Register and macro inputs (scan pins aside) and output ports, by name in both netlists.

def endpoints(netlist, keys, scan_out, layout_cells):
    points = {}
    for name in netlist.cells:
        if not keys.is_leaf_cell(name) or any(fnmatch.fnmatchcase(name, pattern) for pattern in layout_cells):
            continue
        for pin, net in keys.inputs(name).items():
            if pin in SCAN_PINS and netlist.cells[name].startswith("SDF"):
                continue
            points[(name, pin)] = net
    for bit, direction in netlist.ports.items():
        if direction == "output" and not re.match(scan_out, bit):
            points[("port", bit)] = bit
    return points


def scope_paths(hier_path, modules, top):
    """Instance paths of the named modules in the hierarchical netlist, and whether the top is named."""
    definitions = {}
    current = None
    with open(hier_path) as handle:
        for line in handle:
            match = re.match(r"module\s+(\S+?)\s*\(", line)
            if match:
                current = match.group(1)
                definitions[current] = []
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($", line)
            if match and current is not None:
                definitions[current].append((match.group(1), plain(match.group(2))))
    if top not in definitions:
        raise DiffError(f"{hier_path} has no module {top}")
    unknown = set(modules) - {name.split("$")[0] for name in definitions}
    if unknown:
        raise DiffError(f"{hier_path} has no module {sorted(unknown)[0]}")
    paths = []
    children = []

    def walk(module, prefix):
        for master, instance in definitions.get(module, []):
            if master not in definitions:
                continue
            path = f"{prefix}{instance}"
            if prefix == "":
                children.append(path)
            if master.split("$")[0] in modules:
                paths.append(path)
            walk(master, path + ".")

    walk(top, "")
    return paths, children, top in modules


def in_scope(name, scope):
    paths, children, top_named = scope
    if any(name.startswith(path + ".") for path in paths):
        return True
    return top_named and not any(name.startswith(child + ".") for child in children)


def module_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


# PATCH

class Patch:
    def __init__(self, routed, new, routed_keys, new_keys):
        self.routed = routed
        self.new = new
        self.routed_keys = routed_keys
        self.new_keys = new_keys
        self.lines = []
        self.made = {}           # new netlist net -> net in the edited database
        self.names = set(routed.cells)
        self.net_count = 0
        self.cells_added = 0
        self.registers_added = []
        self.pending_registers = []
        self.proven = {}         # new netlist net -> (database net, inverted)
        self.inverters = 0
        # One net of the routed design for each key, driven by a gate rather than a
        # buffer where there is one.
        self.by_key = {}
        nets = set(routed_keys.driver) | {bit for bit, kind in routed.ports.items() if kind == "input"}
        for net in sorted(nets):
            key = routed_keys.key(net)
            driver = routed_keys.driver.get(net)
            rooted = driver is None or routed_keys.kind(driver[0]) != "buffer"
            if key not in self.by_key or (rooted and not self.by_key[key][1]):
                self.by_key[key] = (net, rooted)

    def new_net(self, hint):
        self.net_count += 1
        name = f"{module_of(hint)}.eco_net_{self.net_count}".lstrip(".")
        self.lines.append(f"net {name}")
        return name

    def cell_name(self, name):
        module, _, leaf = name.rpartition(".")
        candidate = f"{module}.eco{'' if leaf.startswith('_') else '_'}{leaf}".lstrip(".")
        while candidate in self.names:
            candidate += "_"
        self.names.add(candidate)
        return candidate

    def realize(self, net):
        """The database net that carries the new netlist's net, built where it is missing."""
        if net in self.made:
            return self.made[net]
        if net is None:
            raise DiffError("the new netlist has an open input in a changed cone")
        key = self.new_keys.key(net)
        if key in self.by_key:
            self.made[net] = self.by_key[key][0]
            return self.made[net]
        if net in self.proven:
            routed_net, inverted = self.proven[net]
            if not inverted:
                self.made[net] = routed_net
                return routed_net
            cell = self.cell_name(f"{module_of(net)}._inverter_")
            self.lines.append(f"cell {cell} {INVERTER}")
            self.cells_added += 1
            self.inverters += 1
            output = self.new_net(net)
            self.lines.append(f"connect {cell} Y {output}")
            self.lines.append(f"connect {cell} A {routed_net}")
            self.made[net] = output
            return output
        driver = self.new_keys.driver.get(net)
        if driver is None:
            raise DiffError(f"net {net} of the new netlist has no driver and no match")
        name, pin = driver
        if self.new_keys.is_leaf_cell(name):
            if name in self.routed.cells:
                raise DiffError(f"{name}/{pin} exists in both netlists but its net did not match")
            self.add_register(name)
            return self.made[net]
        if self.new_keys.kind(name) == "buffer":
            self.made[net] = self.realize(next(iter(self.new_keys.inputs(name).values())))
            return self.made[net]
        cell = self.cell_name(name)
        self.lines.append(f"cell {cell} {self.new.cells[name]}")
        self.cells_added += 1
        output = self.new_net(name)
        self.made[net] = output
        for out_pin, out_net in self.new.pins[name].items():
            if out_net is not None and self.new_keys.driver.get(out_net) == (name, out_pin):
                if out_net != net:
                    if out_net in self.made:
                        continue
                    self.made[out_net] = self.new_net(name)
                self.lines.append(f"connect {cell} {out_pin} {self.made[out_net]}")
        for in_pin, in_net in sorted(self.new_keys.inputs(name).items()):
            self.lines.append(f"connect {cell} {in_pin} {self.realize(in_net)}")
        return output

    def add_register(self, name):
        """A register or macro of the new netlist alone, under its own name."""
        if name in self.names:
            raise DiffError(f"new register {name} collides with a cell of the routed design")
        master = self.new.cells[name]
        self.names.add(name)
        self.lines.append(f"cell {name} {master}")
        self.cells_added += 1
        self.registers_added.append(name)
        for pin, net in self.new.pins[name].items():
            if net is not None and self.new_keys.driver.get(net) == (name, pin):
                self.made[net] = self.new_net(name)
                self.lines.append(f"connect {name} {pin} {self.made[net]}")
        self.pending_registers.append(name)

    def clock_net(self, name, pin, net):
        """A register's clock joins a leaf of the routed tree that carries the same clock."""
        driver = self.new_keys.driver.get(net)
        if driver is not None and driver[0] in self.registers_added and is_clock_gate(self.new.cells[driver[0]]):
            return self.made[net]
        key = self.new_keys.key(net)
        gate = is_clock_gate(self.new.cells[name])
        candidates = [cell for cell, master in self.routed.cells.items()
                      if REGISTER.match(master) and (gate or not is_clock_gate(master))
                      and self.routed.pins[cell].get("CLK") is not None
                      and self.routed_keys.key(self.routed.pins[cell]["CLK"]) == key]
        if not candidates:
            raise DiffError(f"no register of the routed design shares the clock of {name}/{pin}")
        # A new clock gate sits beside the old gates of its module, one level above their flops.
        nearest = max(candidates, key=lambda cell: (is_clock_gate(self.routed.cells[cell]) == gate,
                                                    common_prefix(cell, name), cell))
        return self.routed.pins[nearest]["CLK"]

    def neighbour_net(self, name, pin, net):
        """The net on the same pin of the nearest old cell of the same kind, where it carries the same function."""
        key = self.new_keys.key(net)
        kind = base_of(self.new.cells[name])[:3]
        candidates = [cell for cell, master in self.routed.cells.items()
                      if base_of(master)[:3] == kind and self.routed.pins[cell].get(pin) is not None
                      and self.routed_keys.key(self.routed.pins[cell][pin]) == key]
        if not candidates:
            return None
        nearest = max(candidates, key=lambda cell: (common_prefix(cell, name), cell))
        return self.routed.pins[nearest][pin]

    def connect_register_inputs(self, name):
        for pin, net in sorted(self.new_keys.inputs(name).items()):
            if pin == "CLK":
                self.lines.append(f"connect {name} {pin} {self.clock_net(name, pin, net)}")
            elif net is not None:
                # A test enable or reset joins the buffer tree where its neighbours take it,
                # rather than the root that the function key finds first.
                reused = self.neighbour_net(name, pin, net) if pin != "D" else None
                self.lines.append(f"connect {name} {pin} {reused or self.realize(net)}")


INVERTER = "INVx1_ASAP7_75t_R"


def swept_count(patch, disconnected):
    """Database gates that the edit leaves without a load, as the layout's sweep finds them."""
    keys = patch.routed_keys
    loads = {net: len(pins) for net, pins in keys.loads.items()}
    for bit, direction in patch.routed.ports.items():
        if direction == "output":
            loads[bit] = loads.get(bit, 0) + 1
    for line in patch.lines:
        words = line.split()
        if words[0] == "connect" and words[3] in keys.driver:
            loads[words[3]] = loads.get(words[3], 0) + 1
    released = []
    for name, pin in disconnected:
        net = patch.routed.pins[name][pin]
        loads[net] -= 1
        released.append(net)
    swept = set()
    while released:
        net = released.pop()
        if loads.get(net, 0) > 0 or net not in keys.driver:
            continue
        name = keys.driver[net][0]
        if name in swept or keys.is_leaf_cell(name):
            continue
        outputs = [n for p, n in patch.routed.pins[name].items() if n is not None and keys.driver.get(n) == (name, p)]
        if any(loads.get(n, 0) > 0 for n in outputs):
            continue
        swept.add(name)
        for child in keys.inputs(name).values():
            if child is not None:
                loads[child] -= 1
                released.append(child)
    return len(swept)


def find_proven(patch, roots, endpoint_pairs, solver, timeout_ms):
    """Candidate pairs for the nets of the changed cones, by simulation, kept where proved.
    Returns the counts and the endpoints whose new logic is proved equal to the old."""
    words = {}
    routed_simulation = Simulation(patch.routed_keys, words)
    new_simulation = Simulation(patch.new_keys, words)
    by_signature = {}
    for routed_net, rooted in patch.by_key.values():
        signature = routed_simulation.value(routed_net)
        if signature not in by_signature or (rooted and not by_signature[signature][1]):
            by_signature[signature] = (routed_net, rooted)
    mask = routed_simulation.mask
    pairs = []
    for net in sorted(fanin_nets(patch.new_keys, roots)):
        if patch.new_keys.key(net) in patch.by_key or patch.new_keys.leaf_word(net) is not None:
            continue
        signature = new_simulation.value(net)
        if signature in by_signature:
            pairs.append((net, by_signature[signature][0], False))
        elif signature ^ mask in by_signature:
            pairs.append((net, by_signature[signature ^ mask][0], True))
    endpoints = {(new_net, routed_net): point for point, new_net, routed_net in endpoint_pairs
                 if new_simulation.value(new_net) == routed_simulation.value(routed_net)}
    proved = prove_pairs(pairs + [(new_net, routed_net, None) for new_net, routed_net in endpoints],
                         patch.routed_keys, patch.new_keys, solver, timeout_ms)
    same = set()
    for net, routed_net, inverted in proved:
        if inverted is None:
            same.add(endpoints[(net, routed_net)])
        else:
            patch.proven[net] = (routed_net, inverted)
    return len(pairs), len(patch.proven), same


def is_clock_gate(master):
    return master.startswith("ICG")


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def main():
    parser = argparse.ArgumentParser(description="Writes the edit that takes a routed netlist to a new synthesis.")
    parser.add_argument("--routed", required=True, help="flat netlist of the routed database")
    parser.add_argument("--new", required=True, help="flat netlist of the new synthesis")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--layout-cells", action="append", default=[],
                        help="pattern of cells that the layout adds, which synthesis never has")
    parser.add_argument("--scan-out", default=r"scan_out", help="outputs that scan rewires, left out")
    parser.add_argument("--hier", help="hierarchical netlist of the new synthesis, for --scope")
    parser.add_argument("--scope", action="append", default=[],
                        help="module whose source the patch changes; endpoints elsewhere are left to the equivalence proof")
    parser.add_argument("--solver", default="z3", help="SMT solver that proves the simulated matches")
    parser.add_argument("--solver-timeout", type=int, default=2000, help="limit of one proof in ms")
    parser.add_argument("--out", required=True, help="edit list for the layout")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    try:
        directions, classes = read_pins(arguments.lef)
        functions = read_functions(arguments.liberty)
        interned = {}
        shared_nodes = {}
        routed = Netlist(arguments.routed)
        new = Netlist(arguments.new)
        if routed.top != new.top:
            raise DiffError(f"the netlists are of {routed.top} and {new.top}")
        if set(routed.ports.items()) != set(new.ports.items()):
            changed = sorted(set(routed.ports.items()) ^ set(new.ports.items()))
            raise DiffError(f"the ports differ, such as {changed[0][0]}; an ECO keeps the ports")
        routed_keys = Keys(routed, directions, classes, functions, interned, shared_nodes)
        new_keys = Keys(new, directions, classes, functions, interned, shared_nodes)
        routed_points = endpoints(routed, routed_keys, arguments.scan_out, arguments.layout_cells)
        new_points = endpoints(new, new_keys, arguments.scan_out, arguments.layout_cells)

        scope = scope_paths(arguments.hier, arguments.scope, new.top) if arguments.scope else None
        changed = []
        unscoped = []
        for point, net in sorted(new_points.items()):
            if point not in routed_points:
                continue
            if new_keys.key(net) != routed_keys.key(routed_points[point]):
                if scope is None or in_scope(point[0] if point[0] != "port" else "", scope):
                    changed.append(point)
                else:
                    unscoped.append(point)
        added = sorted({name for name, pin in new_points if name != "port" and name not in routed.cells}
                       | {name for name in new.cells if new_keys.is_leaf_cell(name) and name not in routed.cells})
        removed = sorted({name for name in routed.cells if routed_keys.is_leaf_cell(name)
                          and name not in new.cells
                          and not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.layout_cells)})

        patch = Patch(routed, new, routed_keys, new_keys)
        roots = [new_points[point] for point in changed]
        roots += [net for name in added for pin, net in new_keys.inputs(name).items() if pin != "CLK"]
        endpoint_pairs = [(point, new_points[point], routed_points[point]) for point in changed]
        candidates, proved, same = find_proven(patch, roots, endpoint_pairs, arguments.solver, arguments.solver_timeout)
        for name in added:
            if name not in patch.registers_added:
                patch.add_register(name)
        unchanged = []
        for name, pin in changed:
            if name == "port":
                raise DiffError(f"output {pin} changes; an ECO of an output port's logic is not supported")
            if (name, pin) in same:
                unchanged.append((name, pin))
                continue
            if pin == "CLK":
                net = patch.clock_net(name, pin, new_points[(name, pin)])
            else:
                net = patch.realize(new_points[(name, pin)])
            if net == routed_points[(name, pin)]:
                unchanged.append((name, pin))
                continue
            patch.lines.append(f"disconnect {name} {pin}")
            patch.lines.append(f"connect {name} {pin} {net}")
        changed = [point for point in changed if point not in unchanged]
        swept = swept_count(patch, changed)
        while patch.pending_registers:
            patch.connect_register_inputs(patch.pending_registers.pop(0))
        for name in removed:
            patch.lines.append(f"remove {name}")
    except (DiffError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"eco diff: FAIL read: {error}")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(patch.lines) + "\n")
    by_module = defaultdict(int)
    for name, pin in changed:
        by_module[module_of(name) or "(top level)"] += 1
    summary = [
        f"eco diff: {routed.path} against {new.path}",
        f"eco diff: {len(new_points)} endpoints, {len(changed)} changed, {len(added)} registers added, {len(removed)} removed",
    ]
    summary += [f"eco diff: {count} changed endpoints in {module}" for module, count in sorted(by_module.items())]
    if unscoped:
        summary.append(f"eco diff: {len(unscoped)} endpoints outside the changed modules differ in structure alone "
                       "and are left to the equivalence proof")
    summary += [f"eco diff: changed {name}/{pin}" for name, pin in changed]
    summary.append(f"eco diff: {candidates} nets of the new cones match a database net in simulation, "
                   f"{proved} of them proved, {len(unchanged)} endpoints proved unchanged")
    summary.append(f"eco diff: {patch.cells_added} cells to add, of them {len(patch.registers_added)} registers "
                   f"and {patch.inverters} inverters, {patch.net_count} new nets, {swept} cells left without a load")
    summary.append(f"eco diff: PASS, edit in {arguments.out}")
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(line for line in summary if "changed " not in line or " in " in line))
    return 0


if __name__ == "__main__":
    sys.exit(main())
