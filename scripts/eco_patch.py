#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : functional patch of a routed netlist from new synthesis
# ==============================================================================
"""Usage: eco_patch.py --old-synth V --new-synth V --layout V --liberty LIB...
                       --patch OUT [--summary OUT] [--hold PORT=0|1 ...] [--no-reuse]

Compares the synthesized netlist of the released RTL with that of the changed
RTL, register by register and macro pin by macro pin, and writes the changes
that turn the routed netlist of the release into the new logic: cells to add,
pins to connect and cells that become dead. Exits 1 when the patch can't be
made and 2 when an input can't be read."""

import argparse
import random
import re
import sys
from collections import defaultdict


class PatchError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(text):
    """Yields (kind, name, attributes, children) for the nested groups."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # A simple attribute ends at its semicolon or, where that is missing,
    # at the end of its line
    raw = LIBERTY_TOKEN.findall(text)
    tokens = []
    for index, token in enumerate(raw):
        if token != "\n":
            tokens.append(token)
        elif tokens and tokens[-1] not in (";", "{", "}", ":"):
            tokens.append(";")
    position = 0

    def group(kind, name):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            word = token
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes[word] = " ".join(value).strip('"')
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] not in (",", ";"):
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(word, arguments[0] if arguments else ""))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
        return (kind, name, attributes, children)

    roots = []
    while position < len(tokens):
        word = tokens[position]
        position += 1
        if position < len(tokens) and tokens[position] == "(":
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] not in (",", ";"):
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                roots.append(group(word, arguments[0] if arguments else ""))
    return roots


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock = set()
        self.scan_in = set()
        self.sequential = False
        self.pad = False

    def outputs(self):
        return sorted(pin for pin, way in self.direction.items() if way in ("output", "inout"))

    def inputs(self):
        return sorted(pin for pin, way in self.direction.items() if way == "input")

    def is_logic(self):
        """Combinational: each output a function of the inputs alone."""
        outputs = self.outputs()
        if self.sequential or self.pad or not outputs:
            return False
        for pin in outputs:
            function = self.function.get(pin)
            if function is None:
                return False
            names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function))
            if not names <= set(self.inputs()):
                return False
        return True

    def is_buffer(self):
        outputs = self.outputs()
        inputs = self.inputs()
        return (self.is_logic() and len(outputs) == 1 and len(inputs) == 1
                and self.function[outputs[0]].strip("() ") == inputs[0])

    def is_inverter(self):
        outputs = self.outputs()
        inputs = self.inputs()
        return (self.is_logic() and len(outputs) == 1 and len(inputs) == 1
                and self.function[outputs[0]].replace(" ", "") in (f"!({inputs[0]})", f"!{inputs[0]}"))

    def constant(self):
        """0 or 1 for a tie cell, else None."""
        outputs = self.outputs()
        if self.is_logic() and len(outputs) == 1 and not self.inputs():
            value = self.function[outputs[0]].strip("() ")
            if value in ("0", "1"):
                return int(value)
        return None


def base_pin(pin):
    return re.sub(r"\[[0-9:]+\]$", "", pin)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as stream:
            roots = liberty_groups(stream.read())
        for library in roots:
            for kind, name, attributes, children in library[3]:
                if kind != "cell":
                    continue
                cell = Cell(name)
                cell.pad = attributes.get("pad_cell") == "true"
                for child in children:
                    child_kind, child_name = child[0], child[1]
                    if child_kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                        cell.sequential = True
                    elif child_kind == "test_cell":
                        cell.scan_in.update(base_pin(g[1]) for g in child[3]
                                            if g[0] == "pin" and g[2].get("signal_type") == "test_scan_in")
                    elif child_kind in ("pin", "bus"):
                        pin_groups = [child] + [g for g in child[3] if g[0] == "pin"]
                        direction = None
                        for pin_group in pin_groups:
                            direction = pin_group[2].get("direction", direction)
                        if direction is None:
                            continue
                        pin = base_pin(child_name)
                        cell.direction[pin] = direction
                        if "function" in child[2]:
                            cell.function[pin] = child[2]["function"]
                        if child[2].get("clock") == "true":
                            cell.clock.add(pin)
                cells[name] = cell
    return cells


# ------------------------------------------------------------------------------
# Verilog netlists
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.#=]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.masters = {}
        self.read(path)
        self.loads = defaultdict(list)
        self.driver = {}

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [token[1:] if token.startswith("\\") else token for token in VERILOG_TOKEN.findall(text)]
        self.tokens = tokens
        self.position = 0
        if "module" not in tokens:
            raise PatchError(f"{path}: no module")
        self.position = tokens.index("module") + 1
        self.name = self.next()
        self.skip_to(";")
        while True:
            word = self.next()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                raise PatchError(f"{path}: assign statements are not handled")
            else:
                self.instance(word)
        del self.tokens

    def next(self):
        if self.position >= len(self.tokens):
            raise PatchError(f"{self.path}: ends early")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def skip_to(self, stop):
        while self.next() != stop:
            pass

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.next()
            lsb = int(self.next())
            self.next()
            bits = (msb, lsb)
        while True:
            name = self.next()
            if bits:
                self.ranges[name] = bits
            if kind != "wire":
                for bit in self.expand(name):
                    self.ports[bit] = kind
            separator = self.next()
            if separator == ";":
                break

    def expand(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        """The bits of a connection, MSB first; None for a constant bit."""
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.next()
                if separator == "}":
                    return bits
        if token == ")":
            self.position -= 1
            return []
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            return [("const", int(bit)) for bit in digits.zfill(int(width))[-int(width):]]
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            if self.peek() == ":":
                self.next()
                lsb = int(self.next())
                self.next()
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.next()
            return [f"{token}[{msb}]"]
        return self.expand(token)

    def instance(self, master):
        if self.peek() == "#":
            self.next()
            depth = 0
            while True:
                token = self.next()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = self.next()
        self.next()
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise PatchError(f"{self.path}: instance {name}: connection by order is not handled")
            pin = self.next()
            self.next()
            bits = self.expression()
            self.next()
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.next()
        self.instances[name] = pins
        self.masters[name] = master

    def connect_directions(self, cells):
        """Drivers and loads of each net, from the pin directions."""
        self.loads = defaultdict(list)
        self.driver = {}
        for name, pins in self.instances.items():
            cell = cells.get(self.masters[name])
            for pin, net in pins.items():
                if isinstance(net, tuple):
                    continue
                way = cell.direction.get(base_pin(pin)) if cell else None
                if way == "output":
                    if net in self.driver:
                        raise PatchError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif way == "input":
                    self.loads[net].append((name, pin))
        for port, way in self.ports.items():
            if way == "input":
                self.driver[port] = ("port", port)
            elif way == "output":
                self.loads[port].append(("port", port))


# ------------------------------------------------------------------------------
# Structure of the logic
# ------------------------------------------------------------------------------

class Structure:
    """Exact structural keys of nets. A key is the cell function over the
    keys of its inputs, with buffers passed through, down to the outputs of
    registers, macros and pads and to the ports, which are named leaves."""

    def __init__(self, cells):
        self.cells = cells
        self.table = {}
        self.inverted = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def keys(self, netlist):
        memo = {}
        cells = self.cells

        def key_of(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                if isinstance(net, tuple):
                    memo[net] = self.intern(net)
                    stack.pop()
                    continue
                driver = netlist.driver.get(net)
                if driver is None:
                    memo[net] = self.intern(("undriven", net))
                    stack.pop()
                    continue
                inst, pin = driver
                if inst == "port":
                    memo[net] = self.intern(("port", net))
                    stack.pop()
                    continue
                cell = cells.get(netlist.masters[inst])
                if cell is None or not cell.is_logic():
                    memo[net] = self.intern(("leaf", inst, pin))
                    stack.pop()
                    continue
                inputs = [netlist.instances[inst].get(name) for name in cell.inputs()]
                waiting = [value for value in inputs if value is not None and value not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                if cell.is_buffer():
                    memo[net] = memo[inputs[0]] if inputs[0] is not None else self.intern(("open",))
                elif cell.is_inverter() and inputs[0] is not None and memo[inputs[0]] in self.inverted:
                    memo[net] = self.inverted[memo[inputs[0]]]
                else:
                    arguments = tuple(memo[value] if value is not None else -1 for value in inputs)
                    memo[net] = self.intern(("gate", cell.function[base_pin(pin)], tuple(cell.inputs()), arguments))
                    if cell.is_inverter():
                        self.inverted[memo[net]] = arguments[0]
                stack.pop()
            return memo[start]

        return key_of



# ------------------------------------------------------------------------------
# Simulation of the logic
# ------------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]")


def compile_function(text):
    """A Python function of the pin values (integers of width bits) and the
    all-ones mask for a Liberty function."""
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def any_or():
        terms = [any_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(any_xor())
        return "(" + " | ".join(terms) + ")"

    def any_xor():
        terms = [any_and()]
        while peek() == "^":
            take()
            terms.append(any_and())
        return "(" + " ^ ".join(terms) + ")"

    def any_and():
        terms = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return "(" + " & ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return f"(mask ^ {unary()})"
        term = primary()
        while peek() == "'":
            take()
            term = f"(mask ^ {term})"
        return term

    def primary():
        token = take()
        if token == "(":
            term = any_or()
            take()
            return term
        if token == "0":
            return "0"
        if token == "1":
            return "mask"
        return f"pins[{token!r}]"

    code = any_or()
    if position != len(tokens):
        raise PatchError(f"function {text} not understood")
    return eval(f"lambda pins, mask: {code}")


class Simulator:
    """Bit-parallel values of nets over named leaves."""

    def __init__(self, cells):
        self.cells = cells
        self.compiled = {}

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(cell.function[pin])
        return self.compiled[key]

    def evaluator(self, netlist, leaf_value, mask):
        memo = {}
        cells = self.cells

        def value_of(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                if isinstance(net, tuple):
                    memo[net] = mask if net[1] else 0
                    stack.pop()
                    continue
                driver = netlist.driver.get(net)
                inst = driver[0] if driver else None
                cell = cells.get(netlist.masters[inst]) if inst and inst != "port" else None
                if cell is None or not cell.is_logic():
                    memo[net] = leaf_value(leaf_name(netlist, net))
                    stack.pop()
                    continue
                pins = netlist.instances[inst]
                waiting = [pins[p] for p in cell.inputs() if pins.get(p) is not None and pins[p] not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                values = {p: memo[pins[p]] if pins.get(p) is not None else 0 for p in cell.inputs()}
                memo[net] = self.function(cell, base_pin(driver[1]))(values, mask)
                stack.pop()
            return memo[start]

        return value_of

    def leaves(self, netlist, start, limit):
        """The leaves of a net's cone, or None when there are more than limit."""
        seen = set()
        found = set()
        stack = [start]
        while stack:
            net = stack.pop()
            if net in seen or isinstance(net, tuple):
                continue
            seen.add(net)
            driver = netlist.driver.get(net)
            inst = driver[0] if driver else None
            cell = self.cells.get(netlist.masters[inst]) if inst and inst != "port" else None
            if cell is None or not cell.is_logic():
                found.add(leaf_name(netlist, net))
                if len(found) > limit:
                    return None
                continue
            stack.extend(net for net in (netlist.instances[inst].get(p) for p in cell.inputs()) if net is not None)
        return found


def leaf_name(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return ("undriven", net)
    if driver[0] == "port":
        return ("port", net)
    return ("leaf", driver[0], driver[1])


def biased_word(generator, width, segments):
    """Random bits whose density of ones changes from segment to segment."""
    size = width // len(segments)
    word = 0
    for index, (kind, depth) in enumerate(segments):
        bits = generator.getrandbits(size)
        for _ in range(depth):
            if kind == "and":
                bits &= generator.getrandbits(size)
            elif kind == "or":
                bits |= generator.getrandbits(size)
        word |= bits << (index * size)
    return word


def variable_pattern(index, count):
    """Truth table column of variable index among count variables."""
    width = 1 << count
    period = 1 << (index + 1)
    block = ((1 << (1 << index)) - 1) << (1 << index)
    return block * (((1 << width) - 1) // ((1 << period) - 1))


def tcl_word(text):
    text = str(text)
    if re.fullmatch(r"[A-Za-z0-9_./:\-]+", text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        raise PatchError(f"name {text} can't be written as a Tcl word")
    return "{" + text + "}"


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

SIBLINGS = 8


def common_prefix(first, second):
    count = 0
    for a, b in zip(first, second):
        if a != b:
            break
        count += 1
    return count


REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def match_register_names(old, new, cells):
    """Renames the new netlist's registers whose name differs from the old
    one's only in the suffix that tells the kind of flop inferred; returns
    the pairs renamed."""
    def bases(netlist):
        found = {}
        for inst, master in netlist.masters.items():
            cell = cells.get(master)
            if cell is not None and cell.sequential:
                base = REGISTER_SUFFIX.sub("", inst)
                if base in found:
                    raise PatchError(f"{netlist.path}: registers {found[base]} and {inst} share a name")
                found[base] = inst
        return found

    old_bases = bases(old)
    renamed = []
    for base, inst in bases(new).items():
        target = old_bases.get(base)
        if target is None or target == inst or target in new.instances:
            continue
        new.instances[target] = new.instances.pop(inst)
        new.masters[target] = new.masters.pop(inst)
        renamed.append((inst, target))
    if renamed:
        new.connect_directions(cells)
    return renamed


class Patch:
    def __init__(self, cells, old, new, layout, reuse):
        self.renamed = match_register_names(old, new, cells)
        self.cells = cells
        self.old = old
        self.new = new
        self.layout = layout
        self.reuse = reuse
        self.structure = Structure(cells)
        self.old_key = self.structure.keys(old)
        self.new_key = self.structure.keys(new)
        self.new_nets = []
        self.new_cells = []
        self.connects = []
        self.registers = []
        self.resolved = {}
        self.names = set(layout.instances)
        self.layout_nets = set(layout.driver) | set(layout.loads)
        for pins in layout.instances.values():
            self.layout_nets.update(net for net in pins.values() if not isinstance(net, tuple))
        self.reused = 0
        self.tie_count = 0
        self.proved_structure = 0
        self.proved_exhaustive = 0
        self.simulated_only = []
        self.other_leaves = []
        self.exhaustive_limit = 16
        self.simulator = Simulator(cells)
        generator = random.Random(1)
        width = 1 << 16
        segments = [("and", 0), ("and", 1), ("or", 1), ("and", 3), ("or", 3), ("and", 5), ("or", 5), ("and", 0)]
        leaf_words = {}

        def leaf_value(name):
            if name not in leaf_words:
                leaf_words[name] = biased_word(generator, width, segments)
            return leaf_words[name]

        self.old_value = self.simulator.evaluator(old, leaf_value, (1 << width) - 1)
        self.new_value = self.simulator.evaluator(new, leaf_value, (1 << width) - 1)

    def cell(self, netlist, inst):
        return self.cells.get(netlist.masters[inst])

    def kind(self, netlist, inst):
        cell = self.cell(netlist, inst)
        if cell is None:
            return "unknown"
        if cell.is_logic():
            return "logic"
        if cell.sequential:
            return "register"
        return "block"

    # Registers, macros and pads: inputs whose keys differ
    def compare(self):
        self.changed = {}
        self.added = []
        self.removed = []
        for inst in sorted(self.new.instances):
            kind = self.kind(self.new, inst)
            if kind == "logic":
                continue
            if kind == "unknown" and not self.new.instances[inst]:
                continue
            if inst not in self.old.instances:
                if kind != "register":
                    raise PatchError(f"new instance {inst} ({self.new.masters[inst]}) is no register")
                self.added.append(inst)
                continue
            # Another size of the same cell keeps the layout's size
            old_cell, new_cell = self.cell(self.old, inst), self.cell(self.new, inst)
            if old_cell is None or new_cell is None or old_cell.direction != new_cell.direction:
                raise PatchError(f"{inst} changes cell from {self.old.masters[inst]} to {self.new.masters[inst]}")
            pins = []
            for pin, net in sorted(self.new.instances[inst].items()):
                if new_cell.direction.get(base_pin(pin)) != "input":
                    continue
                old_net = self.old.instances[inst].get(pin)
                if old_net is None or not self.same_function(old_net, net, f"{inst}/{pin}"):
                    pins.append(pin)
            if pins:
                self.changed[inst] = pins
        for inst in sorted(self.old.instances):
            if inst in self.new.instances or self.kind(self.old, inst) == "logic":
                continue
            if self.kind(self.old, inst) != "register":
                raise PatchError(f"instance {inst} ({self.old.masters[inst]}) is gone from the new netlist")
            self.removed.append(inst)
        for inst in self.changed:
            if inst not in self.layout.instances:
                raise PatchError(f"changed instance {inst} is not in the layout")
            cell = self.cell(self.new, inst)
            for pin in self.changed[inst]:
                if base_pin(pin) in cell.clock:
                    raise PatchError(f"{inst}/{pin}: a changed clock is not handled")
        for inst in self.added:
            if inst in self.layout.instances:
                raise PatchError(f"new register {inst} is already in the layout")

    # Equal structure proves equal function. Otherwise the two cones are
    # simulated on the same leaf values: different values prove a change.
    # Equal values are proved by all patterns where the cones have few
    # leaves. With more, a cone that reads a register of one netlist only
    # counts as changed, since a change that random patterns rarely reach (a
    # counter's end state, say) mostly brings in or drops a register; a
    # register of both that one cone leaves out is taken as redundant.
    def same_function(self, old_net, new_net, where):
        if self.old_key(old_net) == self.new_key(new_net):
            self.proved_structure += 1
            return True
        if self.old_value(old_net) != self.new_value(new_net):
            return False
        leaves = self.simulator.leaves(self.old, old_net, float("inf"))
        more = self.simulator.leaves(self.new, new_net, float("inf"))
        if len(leaves | more) > self.exhaustive_limit:
            if any(not self.in_both(leaf) for leaf in leaves ^ more):
                self.other_leaves.append(where)
                return False
            self.simulated_only.append(where)
            return True
        names = sorted(leaves | more)
        count = max(len(names), 1)
        patterns = {name: variable_pattern(index, count) for index, name in enumerate(names)}
        mask = (1 << (1 << count)) - 1
        old_value = self.simulator.evaluator(self.old, lambda name: patterns.get(name, 0), mask)(old_net)
        new_value = self.simulator.evaluator(self.new, lambda name: patterns.get(name, 0), mask)(new_net)
        if old_value != new_value:
            return False
        self.proved_exhaustive += 1
        return True

    def in_both(self, leaf):
        if leaf[0] == "leaf":
            return leaf[1] in self.old.instances and leaf[1] in self.new.instances
        return leaf[1] in self.old.ports and leaf[1] in self.new.ports

    # Layout nets by key, computed on the layout itself: repair there may
    # have rewired an inverter pair, so that a gate of the synthesized name
    # drives the opposite value. Drivers that are no buffers come first.
    def map_layout(self):
        self.layout_of_key = {}
        layout_key = self.structure.keys(self.layout)
        # Constants get tie cells of their own beside their loads
        constants = {self.structure.intern(("gate", value, (), ())) for value in ("0", "1")}
        nets = sorted(self.layout.driver.items(), key=lambda item: self.is_buffer_driver(item[1]))
        for net, (inst, pin) in nets:
            if inst == "port":
                continue
            cell = self.cell(self.layout, inst)
            if cell is None or cell.constant() is not None or layout_key(net) in constants:
                continue
            self.layout_of_key.setdefault(layout_key(net), net)

    def is_buffer_driver(self, driver):
        cell = self.cell(self.layout, driver[0]) if driver[0] != "port" else None
        return cell is not None and cell.is_buffer()

    def new_net(self):
        name = f"eco_net_{len(self.new_nets)}"
        while name in self.layout_nets:
            name += "_"
        self.new_nets.append(name)
        return name

    def new_name(self, source):
        stem = "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", source).strip("_")
        name = stem
        count = 0
        while name in self.names:
            count += 1
            name = f"{stem}_{count}"
        self.names.add(name)
        return name

    def tie(self, value, master):
        self.tie_count += 1
        net = self.new_net()
        cell = self.cells[master]
        self.new_cells.append((self.new_name(f"tie_{self.tie_count}"), master, {cell.outputs()[0]: net}, "tie"))
        return net

    def resolve(self, net):
        """The layout net, new net or constant that carries a new net."""
        if isinstance(net, tuple):
            return net
        if net in self.resolved:
            return self.resolved[net]
        key = self.new_key(net)
        if self.reuse and key in self.layout_of_key:
            self.reused += 1
            result = ("layout", self.layout_of_key[key])
            self.resolved[net] = result
            return result
        driver = self.new.driver.get(net)
        if driver is None:
            raise PatchError(f"new net {net} has no driver")
        inst, pin = driver
        if inst == "port":
            if net not in self.layout.ports:
                raise PatchError(f"port {net} is not in the layout")
            result = ("layout", net)
        else:
            cell = self.cell(self.new, inst)
            kind = self.kind(self.new, inst)
            if kind == "logic" and cell.constant() is not None:
                result = ("const", cell.constant(), self.new.masters[inst])
            elif kind == "logic" and cell.is_buffer():
                source = self.new.instances[inst].get(cell.inputs()[0])
                result = self.resolve(source)
            elif kind == "logic":
                result = ("new", self.new_net())
                self.resolved[net] = result
                connections = {pin: result[1]}
                for input_pin in cell.inputs():
                    source = self.new.instances[inst].get(input_pin)
                    if source is None:
                        raise PatchError(f"{inst}/{input_pin} is open in the new netlist")
                    connections[input_pin] = self.pin_net(self.resolve(source))
                self.new_cells.append((self.new_name(inst), self.new.masters[inst], connections, inst))
            elif inst in self.layout.instances:
                layout_net = self.layout.instances[inst].get(pin)
                if layout_net is None:
                    layout_net = self.new_net()
                    self.connects.append((inst, pin, layout_net))
                result = ("layout", layout_net)
            elif inst in self.added_set:
                result = ("new", self.register_output(inst, pin))
            else:
                raise PatchError(f"{inst}/{pin} drives {net} but is neither in the layout nor new")
        self.resolved[net] = result
        return result

    def pin_net(self, resolved):
        """A net for one pin; each constant pin gets a tie cell of its own."""
        if resolved[0] == "const":
            return self.tie(resolved[1], resolved[2])
        return resolved[1]

    def register_output(self, inst, pin):
        outputs = self.register_nets.setdefault(inst, {})
        if pin not in outputs:
            outputs[pin] = self.new_net()
        return outputs[pin]

    def build(self):
        self.compare()
        self.map_layout()
        self.added_set = set(self.added)
        self.register_nets = {}

        for inst in self.added:
            for pin, net in self.new.instances[inst].items():
                cell = self.cell(self.new, inst)
                if cell.direction.get(base_pin(pin)) == "output" and net in self.new.loads:
                    self.register_output(inst, pin)

        # Changed inputs of layout instances
        for inst, pins in sorted(self.changed.items()):
            for pin in pins:
                net = self.new.instances[inst][pin]
                self.connects.append((inst, pin, self.pin_net(self.resolve(net))))

        # New registers, their clocks from the registers that share them
        for inst in self.added:
            cell = self.cell(self.new, inst)
            connections = {}
            clock = None
            for pin, net in sorted(self.new.instances[inst].items()):
                way = cell.direction.get(base_pin(pin))
                if way == "output":
                    if pin in self.register_nets.get(inst, {}):
                        connections[pin] = self.register_nets[inst][pin]
                elif base_pin(pin) in cell.clock:
                    clock = (pin, net)
                else:
                    connections[pin] = self.pin_net(self.resolve(net))
            if clock is None:
                raise PatchError(f"new register {inst} has no clock pin")
            pin, net = clock
            siblings = sorted(other for other, other_pin in self.new.loads.get(net, [])
                              if other != inst and other in self.layout.instances
                              and self.kind(self.new, other) == "register")
            if not siblings:
                key = self.new_key(net)
                siblings = sorted(other for other in self.layout.instances
                                  if other in self.new.instances and self.kind(self.new, other) == "register"
                                  and any(self.new_key(n) == key for p, n in self.new.instances[other].items()
                                          if base_pin(p) in self.cell(self.new, other).clock))
            if not siblings:
                raise PatchError(f"new register {inst}: no register of the layout shares its clock")
            # Those of the nearest module are enough to find a leaf nearby
            siblings = sorted(siblings, key=lambda other: (-common_prefix(other, inst), other))[:SIBLINGS]
            self.registers.append((inst, self.new.masters[inst], connections, pin, siblings))
        self.sweep()

    # Cells of the layout that no longer drive a live load
    def live_logic(self, removed, moved, extra_roots):
        """Logic cells of the layout that reach a live load through logic."""
        layout = self.layout
        alive = set()
        stack = []

        def root(net):
            driver = layout.driver.get(net)
            if driver and driver[0] != "port" and driver[0] not in alive \
                    and self.kind(layout, driver[0]) == "logic":
                alive.add(driver[0])
                stack.append(driver[0])

        for inst, pins in layout.instances.items():
            if inst in removed or self.kind(layout, inst) == "logic":
                continue
            cell = self.cell(layout, inst)
            if cell is None:
                continue
            for pin, net in pins.items():
                if cell.direction.get(base_pin(pin)) == "input":
                    root(moved.get((inst, pin), net))
        for net in extra_roots:
            root(net)
        for port, way in layout.ports.items():
            if way == "output":
                root(port)
        while stack:
            inst = stack.pop()
            for pin in self.cell(layout, inst).inputs():
                net = layout.instances[inst].get(pin)
                if net is not None:
                    root(moved.get((inst, pin), net))
        return alive

    def sweep(self):
        layout = self.layout
        removed = set(self.removed)
        moved = {(inst, pin): net for inst, pin, net in self.connects}
        extra_roots = set()
        for name, master, connections, source in self.new_cells:
            cell = self.cells[master]
            extra_roots.update(net for pin, net in connections.items()
                               if cell.direction.get(base_pin(pin)) == "input")
        for name, master, connections, pin, siblings in self.registers:
            cell = self.cells[master]
            extra_roots.update(net for pin_name, net in connections.items()
                               if cell.direction.get(base_pin(pin_name)) == "input")
        before = self.live_logic(set(), {}, set())
        alive = self.live_logic(removed, moved, extra_roots)

        # The live loads left on a removed register's outputs are its scan
        # successor, which takes the net of its scan input
        self.relinks = []
        for inst in sorted(self.removed):
            cell = self.cell(layout, inst)
            pins = layout.instances[inst]
            scan_in = [pins[pin] for pin in sorted(cell.scan_in) if pin in pins]
            for pin in cell.outputs():
                net = pins.get(pin)
                if net is None:
                    continue
                for load, load_pin in layout.loads.get(net, []):
                    if load in removed or load == "port":
                        continue
                    load_cell = self.cell(layout, load)
                    if load_cell is None or not load_cell.outputs():
                        continue
                    if self.kind(layout, load) == "logic" and load not in alive:
                        continue
                    if len(scan_in) != 1:
                        raise PatchError(f"removed register {inst} still drives {load}/{load_pin} "
                                         f"and has no scan input to pass on")
                    self.relinks.append((load, load_pin, scan_in[0], inst))
        for load, load_pin, net, inst in self.relinks:
            moved[(load, load_pin)] = net
            self.connects.append((load, load_pin, net))
        alive = self.live_logic(removed, moved, extra_roots)

        self.dead = sorted(before - alive)
        gone = set(self.dead) | removed
        # Diodes and other cells without outputs on nets left without driver
        # and loads
        passive = []
        for inst, pins in layout.instances.items():
            cell = self.cell(layout, inst)
            if cell is None or cell.outputs() or not pins:
                continue
            nets = [net for net in pins.values() if not isinstance(net, tuple)]
            if nets and all(self.net_dead(net, gone, moved, inst) for net in nets):
                passive.append(inst)
        self.passive = sorted(passive)

    def net_dead(self, net, dead_set, moved, own):
        for inst, pin in self.layout.loads.get(net, []) + ([self.layout.driver[net]] if net in self.layout.driver else []):
            if inst == own or inst in dead_set or moved.get((inst, pin), net) != net:
                continue
            if inst == "port":
                return False
            cell = self.cell(self.layout, inst)
            if cell is not None and not cell.outputs():
                continue
            return False
        return True

    # The layout's netlist with the patch applied, in memory, simulated
    # against the changed synthesis: every input of every register, macro
    # and pad must see the same values, which catches a wrong reuse or sweep
    def check(self, constants):
        patched = Netlist.__new__(Netlist)
        patched.path = "patched layout"
        patched.ports = dict(self.layout.ports)
        patched.instances = {inst: dict(pins) for inst, pins in self.layout.instances.items()}
        patched.masters = dict(self.layout.masters)
        for inst in self.removed + self.dead + self.passive:
            del patched.instances[inst]
            del patched.masters[inst]
        for name, master, connections, source in self.new_cells:
            patched.instances[name] = dict(connections)
            patched.masters[name] = master
        for name, master, connections, clock, siblings in self.registers:
            patched.instances[name] = dict(connections)
            patched.masters[name] = master
        for inst, pin, net in self.connects:
            patched.instances[inst][pin] = net
        patched.connect_directions(self.cells)

        generator = random.Random(2)
        width = 1 << 12
        words = {}
        # Inputs held at a constant (the test controls): the outputs of the
        # pads that their ports feed
        for port, value in constants.items():
            if port not in self.new.ports:
                raise PatchError(f"held port {port} is not in the changed synthesis")
            for inst, pin in self.new.loads.get(port, []):
                cell = self.cell(self.new, inst)
                for output in (cell.outputs() if cell else []):
                    words[("leaf", inst, output)] = (1 << width) - 1 if value else 0

        def leaf_value(name):
            if name not in words:
                words[name] = generator.getrandbits(width)
            return words[name]

        new_value = self.simulator.evaluator(self.new, leaf_value, (1 << width) - 1)
        patched_value = self.simulator.evaluator(patched, leaf_value, (1 << width) - 1)
        compared = 0
        differ = []
        for inst, pins in self.new.instances.items():
            cell = self.cell(self.new, inst)
            if cell is None or cell.is_logic() or inst not in patched.instances:
                continue
            for pin, net in pins.items():
                if cell.direction.get(base_pin(pin)) != "input" or base_pin(pin) in cell.clock:
                    continue
                other = patched.instances[inst].get(pin)
                if other is None or new_value(net) != patched_value(other):
                    differ.append(f"{inst}/{pin}")
                compared += 1
        self.checked = compared
        if differ:
            raise PatchError(f"the patched layout differs from the changed synthesis at {len(differ)} "
                             f"of {compared} pins: {' '.join(differ[:10])}")

    def touched_nets(self):
        nets = set(self.new_nets)
        for inst, pin, net in self.connects:
            nets.add(net)
            old = self.layout.instances.get(inst, {}).get(pin)
            if old is not None and not isinstance(old, tuple):
                nets.add(old)
        for inst in self.dead + self.passive + self.removed:
            for net in self.layout.instances[inst].values():
                if not isinstance(net, tuple):
                    nets.add(net)
        return nets

    # Output
    def write(self, path, sources):
        lines = ["# Functional patch of the routed netlist",
                 "#"]
        lines += [f"# {label:<14} {value}" for label, value in sources]
        lines += ["#",
                  "# remove   INSTANCE                       cell of the layout that goes",
                  "# net      NET                            new net",
                  "# cell     INSTANCE CELL {PIN NET ...}    new cell",
                  "# register INSTANCE CELL {PIN NET ...} CLOCK_PIN {REGISTERS OF THAT CLOCK}",
                  "# connect  INSTANCE PIN NET               pin of the layout onto another net",
                  ""]
        lines.append("# Registers removed")
        lines += [f"remove {tcl_word(inst)}" for inst in self.removed]
        lines.append("")
        lines.append("# Cells that no longer drive a live load")
        lines += [f"remove {tcl_word(inst)}" for inst in self.dead + self.passive]
        lines.append("")
        lines.append("# New nets")
        lines += [f"net {tcl_word(net)}" for net in self.new_nets]
        lines.append("")
        lines.append("# New registers")
        for inst, master, connections, clock, siblings in self.registers:
            pins = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in sorted(connections.items()))
            lines.append(f"register {tcl_word(inst)} {master} {{{pins}}} {clock} {{{' '.join(tcl_word(s) for s in siblings)}}}")
        lines.append("")
        lines.append("# New logic")
        for name, master, connections, source in self.new_cells:
            pins = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in sorted(connections.items()))
            lines.append(f"cell {tcl_word(name)} {master} {{{pins}}}")
        lines.append("")
        lines.append("# Pins of the layout")
        for inst, pin, net in self.connects:
            lines.append(f"connect {tcl_word(inst)} {tcl_word(pin)} {tcl_word(net)}")
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    def summary(self):
        out = []
        changed_pins = sum(len(pins) for inst, pins in self.changed.items())
        registers = [inst for inst in self.changed if self.kind(self.new, inst) == "register"]
        blocks = [inst for inst in self.changed if self.kind(self.new, inst) != "register"]
        out.append(f"registers changed   {len(registers)}")
        for inst in registers:
            out.append(f"  {inst}: {' '.join(self.changed[inst])}")
        for source, target in self.renamed:
            out.append(f"  {target}: synthesized as {source}, keeps its instance")
        out.append(f"  unchanged pins: {self.proved_structure} by structure, {self.proved_exhaustive} by all "
                   f"patterns, {len(self.simulated_only)} by simulation only")
        out.append(f"  pins taken as changed for reading a register of one netlist only: {len(self.other_leaves)}")
        out.append(f"registers added     {len(self.added)}")
        for inst in self.added:
            out.append(f"  {inst}")
        out.append(f"registers removed   {len(self.removed)}")
        for inst in self.removed:
            out.append(f"  {inst}")
        macro_pins = sum(len(self.changed[inst]) for inst in blocks)
        out.append(f"macro and pad pins  {macro_pins} on {len(blocks)} instances")
        for inst in blocks:
            pins = self.changed[inst]
            groups = defaultdict(list)
            for pin in pins:
                match = re.match(r"(.*)\[(\d+)\]$", pin)
                if match:
                    groups[match.group(1)].append(int(match.group(2)))
                else:
                    groups[pin].append(None)
            text = ", ".join(f"{name}[{min(bits)}..{max(bits)}] ({len(bits)})" if bits[0] is not None else name
                             for name, bits in sorted(groups.items()))
            out.append(f"  {inst}: {text}")
        logic = sum(1 for cell in self.new_cells if cell[3] != "tie")
        ties = sum(1 for cell in self.new_cells if cell[3] == "tie")
        out.append(f"cells added         {len(self.registers) + len(self.new_cells)} "
                   f"({len(self.registers)} registers, {logic} logic, {ties} ties)")
        out.append(f"cells removed       {len(self.removed) + len(self.dead) + len(self.passive)} "
                   f"({len(self.removed)} registers, {len(self.dead)} logic, {len(self.passive)} without outputs)")
        by_master = defaultdict(int)
        for inst in self.dead:
            by_master[self.layout.masters[inst]] += 1
        out.append("  logic removed by cell: " + ", ".join(f"{m} {n}" for m, n in sorted(by_master.items())))
        out.append(f"nets reused         {self.reused} of the layout's nets carry new logic")
        out.append(f"nets added          {len(self.new_nets)}")
        out.append(f"pins connected      {len(self.connects)} on the layout's cells "
                   f"({len(self.relinks)} scan links past removed registers)")
        out.append(f"nets touched        {len(self.touched_nets())}")
        out.append(f"check               the patched layout simulates as the changed synthesis at all "
                   f"{self.checked} inputs of registers, macros and pads")
        return out


def held_port(text):
    port, _, value = text.partition("=")
    if value not in ("0", "1") or not port:
        raise argparse.ArgumentTypeError(f"{text}: not PORT=0 or PORT=1")
    return port, int(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--no-reuse", action="store_true")
    parser.add_argument("--hold", nargs="*", default=[], type=held_port, metavar="PORT=0|1",
                        help="input ports held in the check, such as the test controls")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        netlists = [Netlist(path) for path in (args.old_synth, args.new_synth, args.layout)]
    except (OSError, IndexError, ValueError) as error:
        print(f"eco_patch: can't read the inputs: {error}", file=sys.stderr)
        return 2
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 2
    old, new, layout = netlists
    try:
        for netlist in netlists:
            missing = sorted({master for master in netlist.masters.values() if master not in cells
                              and netlist.instances[[n for n, m in netlist.masters.items() if m == master][0]]
                              and not master.startswith("bondpad")})
            if missing:
                raise PatchError(f"{netlist.path}: cells without Liberty: {' '.join(missing)}")
            netlist.connect_directions(cells)
        patch = Patch(cells, old, new, layout, not args.no_reuse)
        patch.build()
        patch.check(dict(args.hold))
        patch.write(args.patch, [("released", args.old_synth), ("changed", args.new_synth),
                                 ("layout", args.layout)])
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1
    lines = patch.summary()
    print("\n".join(lines))
    if args.summary:
        with open(args.summary, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
