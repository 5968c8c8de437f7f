#!/usr/bin/env python3
# ============================================================================
# reset_sources.py
# Reset sources and reset crossings of the top's registers
# ============================================================================
"""Traces the reset pin of every register of a final netlist back through
combinational cells to the reset synchronizers that drive it, and holds the
registers of each rule to the synchronizers the rule names. The first rule
whose pattern matches a register takes it. A pattern's * matches any run of
characters, and a rule that matches no register fails.

The crossing part holds the registers that the crossing lines name to the
rule of the Velour-CORR Specification, section 7.2. A register that keeps its
value through one reset must not be loaded, in the cycle in which that reset
is asserted, from a register or port that the reset changes between the
register's clock edges. The next state of each register (its D and the
enable of every clock gate on its clock path) is taken in functional
operation, with the held ports at their values, and a cone source counts only
where the next state depends on it. The rules file describes the lines."""

import argparse
import fnmatch
import heapq
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
MACRO = re.compile(r"^\s*(?!sg13g2_|module\b)([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BIT = re.compile(r"(\[\d+\])?(\$\S*)?$")
SUFFIX = re.compile(r"\$\S*$")
KEYWORDS = ("hold", "reset", "retimed", "crossing", "copy", "first-stage", "held", "unread")


def fail(text):
    print(f"FAIL reset sources: {text}")
    sys.exit(1)


def clean(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"netlist {path}: {error.strerror}")
    cells = {}
    drivers = {}
    for kind, name, body in INSTANCE.findall(text):
        name = clean(name)
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    if not cells:
        fail(f"no cell found in {path}")

    inputs = set()
    for direction, high, low, name in PORT.findall(text):
        if direction != "input":
            continue
        name = clean(name)
        if high:
            step = 1 if int(low) >= int(high) else -1
            inputs |= {f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)}
        else:
            inputs.add(name)

    macros = {}
    for kind, name, body in MACRO.findall(text):
        for pin, nets in re.findall(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)", body, re.S):
            for net in re.split(r"[{},\s]+", nets):
                if net:
                    macros.setdefault(clean(net), clean(name))
    return cells, drivers, inputs, macros


def sources(net, cells, drivers, seen):
    """Synchronizers, ports or other registers behind a net."""
    if net in seen:
        return set()
    seen.add(net)
    driver = drivers.get(net)
    if driver is None:
        return {f"port {net}"}
    kind, pins = cells[driver]
    if driver.endswith(".u_bypass"):
        return {driver[: -len(".u_bypass")]}
    if "RESET_B" in pins or kind.startswith(("sg13g2_dfr", "sg13g2_sdfr", "sg13g2_dll")):
        return {f"register {driver}"}
    if kind.startswith("sg13g2_tie"):
        return {"tie"}
    found = set()
    for pin, inner in pins.items():
        if pin not in OUTPUT_PINS and inner:
            found |= sources(inner, cells, drivers, seen)
    return found


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r'(?P<open>[A-Za-z_][\w.]*)\s*\((?P<args>[^()]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<name>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;'
    r'|(?P<complex>[A-Za-z_][\w.]*)\s*\((?:[^()"]|"[^"]*")*\)\s*;',
    re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.gate_pins = defaultdict(list)
        self.gating = None
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.clear = None
        self.preset = None
        self.latch = False


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"liberty {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    cells = {}
    stack = []
    cell = pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("open"):
            kind = match.group("open")
            args = match.group("args").strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(args, Cell(args))
            elif cell and "test_cell" not in stack:
                if kind == "pin" and stack.count("pin") == 1:
                    pin = args
                elif kind in ("ff", "latch"):
                    cell.state = [name.strip() for name in args.split(",")]
                    cell.latch = kind == "latch"
                elif kind == "statetable":
                    cell.state = ["statetable"]
        elif match.group("close"):
            if not stack:
                continue
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind == "pin" and "pin" not in stack:
                pin = None
        elif match.group("name") and cell and "test_cell" not in stack:
            name = match.group("name")
            value = match.group("value").strip().strip('"')
            if stack[-1] == "cell" and name == "clock_gating_integrated_cell":
                cell.gating = value
            elif stack[-1] in ("ff", "latch"):
                if name in ("next_state", "data_in"):
                    cell.next_state = value
                elif name in ("clocked_on", "enable"):
                    cell.clocked_on = value
                elif name in ("clear", "preset"):
                    setattr(cell, name, value)
            elif stack[-1] == "pin" and pin:
                if name == "direction":
                    cell.pins[pin] = value
                elif name in ("function", "state_function"):
                    cell.functions[pin] = value
                elif name.startswith("clock_gate_") and value == "true":
                    cell.gate_pins[name[len("clock_gate_"):]].append(pin)
    if not cells:
        fail(f"no cell in liberty {path}")
    return cells


def truth_table(text, names):
    """Function text of a liberty pin as a truth table over names."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", text)
    rows = 1 << len(names)
    mask = (1 << rows) - 1
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value |= exclusive()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def product():
        value = unary()
        while peek() not in (None, "|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value &= unary()
        return value

    def unary():
        if peek() == "!":
            take()
            return mask & ~unary()
        value = primary()
        while peek() == "'":
            take()
            value = mask & ~value
        return value

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced {text}")
            return value
        if token in ("0", "1"):
            return mask if token == "1" else 0
        if token not in names:
            raise ValueError(f"{token} in {text}")
        index = names.index(token)
        return sum(1 << row for row in range(rows) if row >> index & 1)

    value = either()
    if peek() is not None:
        raise ValueError(f"unparsed {text}")
    return value


# ----------------------------------------------------------------------------
# Functional model
# ----------------------------------------------------------------------------

class Gate:
    """Combinational function of an output net over its input nets."""

    def __init__(self, inputs, table):
        self.inputs = inputs
        self.table = table


def reduce_table(inputs, table, constants):
    """Drops constant inputs and inputs the function does not depend on."""
    live = list(inputs)
    while True:
        for index, net in enumerate(live):
            value = constants.get(net)
            low, high = cofactors(table, len(live), index)
            if value is None and low != high:
                continue
            table = (high if value == 1 else low) if value is not None else low
            del live[index]
            break
        else:
            return live, table


def cofactors(table, count, index):
    low = high = 0
    row_out = 0
    for row in range(1 << count):
        if row >> index & 1:
            continue
        low |= (table >> row & 1) << row_out
        high |= (table >> (row | 1 << index) & 1) << row_out
        row_out += 1
    return low, high


class Model:
    def __init__(self, netlist, library, holds):
        self.cells, _, self.inputs, self.macros = netlist
        self.gates = {}
        self.registers = {}
        self.clock_gates = {}
        self.constants = {}
        self.output_of = {}
        for port, value in holds.items():
            if port not in self.inputs:
                fail(f"held port {port} is not an input of the netlist")
            self.constants[port] = value

        self.loads = defaultdict(list)
        for name, (kind, pins) in self.cells.items():
            cell = library.get(kind)
            if cell is None:
                fail(f"cell {kind} of {name} is not in the liberty")
            outputs = [pin for pin, direction in cell.pins.items() if direction == "output" and pins.get(pin)]
            for pin, net in pins.items():
                if cell.pins.get(pin) == "input" and net:
                    self.loads[net].append((name, pin))
            for pin in outputs:
                self.output_of[pins[pin]] = (name, pin)
            if cell.gating:
                self.clock_gates[name] = cell
            elif cell.state:
                self.registers[name] = cell
            else:
                names = sorted(p for p, d in cell.pins.items() if d == "input")
                for pin in outputs:
                    table = truth_table(cell.functions[pin], names)
                    self.gates[pins[pin]] = Gate([pins.get(p, "") for p in names], table)

        # Constant nets in functional operation, from ties and held ports
        self.live = {}
        pending = list(self.gates)
        while pending:
            net = pending.pop()
            if net in self.constants:
                continue
            gate = self.gates[net]
            live, table = reduce_table(gate.inputs, gate.table, self.constants)
            self.live[net] = (live, table)
            if not live:
                self.constants[net] = table & 1
                del self.live[net]
                for name, pin in self.loads[net]:
                    kind, pins = self.cells[name]
                    pending.extend(other for cell_pin, other in pins.items()
                                   if library[kind].pins.get(cell_pin) == "output" and other in self.gates)
        for net in list(self.live):
            self.live[net] = reduce_table(self.gates[net].inputs, self.gates[net].table, self.constants)

    def describe(self, net):
        if net in self.output_of:
            return self.output_of[net][0]
        if net in self.inputs:
            return f"port {net}"
        if net in self.macros:
            return f"macro {self.macros[net]}"
        return f"undriven net {net}"

    def register_pins(self, name):
        kind, pins = self.cells[name]
        return self.registers[name], pins

    def state_net(self, name):
        cell, pins = self.register_pins(name)
        for pin, function in cell.functions.items():
            if function.strip() == cell.state[0]:
                return pins.get(pin)
        return None

    def clock_path(self, name):
        """Clock root (port, inverted) and the clock gates before a register."""
        cell, pins = self.register_pins(name)
        net = pins.get(cell.clocked_on)
        inverted = False
        gates = []
        for _ in range(256):
            if net in self.inputs:
                return (net, inverted), gates
            if net in self.live:
                live, table = self.live[net]
                if len(live) != 1 or table not in (1, 2):
                    return None, gates
                inverted ^= table == 1
                net = live[0]
                continue
            driver = self.output_of.get(net)
            if driver and driver[0] in self.clock_gates:
                gate = self.clock_gates[driver[0]]
                gates.append(driver[0])
                net = self.cells[driver[0]][1].get(gate.gate_pins["clock_pin"][0])
                continue
            return None, gates
        return None, gates

    def clear_nets(self, name):
        cell, pins = self.register_pins(name)
        found = []
        for function in (cell.clear, cell.preset):
            if function:
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
                found.append(([pins.get(pin, "") for pin in names], truth_table(function, names)))
        return found

    def evaluate(self, net, values, memo):
        """Three-valued value of a net, None where unknown."""
        if net in values:
            return values[net]
        if net in self.constants:
            return self.constants[net]
        if net in memo:
            return memo[net]
        memo[net] = None
        if net in self.live:
            live, table = self.live[net]
            memo[net] = apply(table, [self.evaluate(inner, values, memo) for inner in live])
        return memo[net]


def apply(table, values):
    """Three-valued output of a truth table."""
    outputs = set()
    for row in range(1 << len(values)):
        if all(value is None or (row >> index & 1) == value for index, value in enumerate(values)):
            outputs.add(table >> row & 1)
    return outputs.pop() if len(outputs) == 1 else None


# ----------------------------------------------------------------------------
# Satisfiability
# ----------------------------------------------------------------------------

class Solver:
    """Conflict-driven clause learning on literals 2v and 2v + 1."""

    def __init__(self):
        self.clauses = []
        self.watches = defaultdict(list)
        self.values = [None]
        self.levels = [0]
        self.reasons = [None]
        self.activity = [0.0]
        self.trail = []
        self.limits = []
        self.head = 0
        self.bump = 1.0
        self.empty = False
        self.heap = []

    def variable(self):
        self.values.append(None)
        self.levels.append(0)
        self.reasons.append(None)
        self.activity.append(0.0)
        self.heap.append((0.0, len(self.values) - 1))
        return len(self.values) - 1

    def value(self, literal):
        value = self.values[literal >> 1]
        return None if value is None else value ^ (literal & 1)

    def add(self, literals):
        literals = sorted(set(literals))
        if any(literal ^ 1 in literals for literal in literals):
            return
        if not literals:
            self.empty = True
        elif len(literals) == 1:
            if self.value(literals[0]) == 0:
                self.empty = True
            elif self.value(literals[0]) is None:
                self.assign(literals[0], None)
        else:
            index = len(self.clauses)
            self.clauses.append(literals)
            self.watches[literals[0]].append(index)
            self.watches[literals[1]].append(index)

    def assign(self, literal, reason):
        variable = literal >> 1
        self.values[variable] = 1 - (literal & 1)
        self.levels[variable] = len(self.limits)
        self.reasons[variable] = reason
        self.trail.append(literal)

    def propagate(self):
        while self.head < len(self.trail):
            false = self.trail[self.head] ^ 1
            self.head += 1
            watching = self.watches[false]
            kept = []
            for position, index in enumerate(watching):
                clause = self.clauses[index]
                if clause[0] == false:
                    clause[0], clause[1] = clause[1], clause[0]
                if self.value(clause[0]) == 1:
                    kept.append(index)
                    continue
                for other in range(2, len(clause)):
                    if self.value(clause[other]) != 0:
                        clause[1], clause[other] = clause[other], clause[1]
                        self.watches[clause[1]].append(index)
                        break
                else:
                    kept.append(index)
                    if self.value(clause[0]) == 0:
                        kept.extend(watching[position + 1:])
                        self.watches[false] = kept
                        return index
                    self.assign(clause[0], index)
            self.watches[false] = kept
        return None

    def analyze(self, conflict):
        learned = [None]
        seen = set()
        pending = 0
        literal = None
        position = len(self.trail) - 1
        level = len(self.limits)
        while True:
            for other in self.clauses[conflict]:
                variable = other >> 1
                if literal is not None and other == literal:
                    continue
                if variable in seen or self.levels[variable] == 0:
                    continue
                seen.add(variable)
                self.activity[variable] += self.bump
                heapq.heappush(self.heap, (-self.activity[variable], variable))
                if self.levels[variable] == level:
                    pending += 1
                else:
                    learned.append(other)
            while self.trail[position] >> 1 not in seen:
                position -= 1
            literal = self.trail[position]
            position -= 1
            pending -= 1
            if pending == 0:
                break
            conflict = self.reasons[literal >> 1]
        learned[0] = literal ^ 1
        back = max((self.levels[other >> 1] for other in learned[1:]), default=0)
        self.bump *= 1.05
        return learned, back

    def backtrack(self, level):
        while len(self.limits) > level:
            start = self.limits.pop()
            for literal in self.trail[start:]:
                variable = literal >> 1
                self.values[variable] = None
                self.reasons[variable] = None
                heapq.heappush(self.heap, (-self.activity[variable], variable))
            del self.trail[start:]
        self.head = min(self.head, len(self.trail))

    def solve(self, budget):
        if self.empty or self.propagate() is not None:
            return False
        conflicts = 0
        while True:
            conflict = self.propagate()
            if conflict is not None:
                conflicts += 1
                if conflicts > budget:
                    return None
                if not self.limits:
                    return False
                learned, back = self.analyze(conflict)
                self.backtrack(back)
                if len(learned) == 1:
                    self.assign(learned[0], None)
                else:
                    best = max(range(1, len(learned)), key=lambda i: self.levels[learned[i] >> 1])
                    learned[1], learned[best] = learned[best], learned[1]
                    index = len(self.clauses)
                    self.clauses.append(learned)
                    self.watches[learned[0]].append(index)
                    self.watches[learned[1]].append(index)
                    self.assign(learned[0], index)
                continue
            variable = None
            while self.heap:
                _, candidate = heapq.heappop(self.heap)
                if self.values[candidate] is None:
                    variable = candidate
                    break
            if variable is None:
                return True
            self.limits.append(len(self.trail))
            self.assign(2 * variable + 1, None)


def cover(table, count, polarity):
    """Cubes (index to value) covering the rows where the table is polarity."""
    rows = [row for row in range(1 << count) if (table >> row & 1) == polarity]
    wanted = set(rows)
    cubes = []
    covered = set()
    for row in rows:
        if row in covered:
            continue
        cube = {index: row >> index & 1 for index in range(count)}
        for index in range(count):
            trial = {key: value for key, value in cube.items() if key != index}
            if all(other in wanted for other in expand(trial, count)):
                cube = trial
        cubes.append(cube)
        covered |= set(expand(cube, count))
    return cubes


def expand(cube, count):
    free = [index for index in range(count) if index not in cube]
    base = sum(value << index for index, value in cube.items())
    for combination in range(1 << len(free)):
        yield base | sum((combination >> bit & 1) << index for bit, index in enumerate(free))


# ----------------------------------------------------------------------------
# Next state of a register and its dependence on a source
# ----------------------------------------------------------------------------

class Cone:
    """Next state of a register: its data when every clock gate of its clock
    path is open, else its state."""

    def __init__(self, model, name, gates):
        cell, pins = model.register_pins(name)
        self.state = model.state_net(name)
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", cell.next_state)))
        data = [pins.get(pin, "") for pin in names]
        table = truth_table(cell.next_state, names)
        enables = []
        groups = []
        self.tests = []
        for gate in gates:
            gate_cell = model.clock_gates[gate]
            gate_pins = model.cells[gate][1]
            pins_open = gate_cell.gate_pins["enable_pin"] + gate_cell.gate_pins["test_pin"]
            groups.append(range(len(data) + len(enables), len(data) + len(enables) + len(pins_open)))
            enables += [gate_pins.get(pin, "") for pin in pins_open]
            self.tests += [gate_pins.get(pin, "") for pin in gate_cell.gate_pins["test_pin"]]

        inputs = data + enables + [self.state]
        count = len(inputs)
        root = 0
        for row in range(1 << count):
            if all(any(row >> index & 1 for index in indices) for indices in groups):
                value = table >> (row & ((1 << len(data)) - 1)) & 1
            else:
                value = row >> (count - 1) & 1
            root |= value << row
        self.root = ("root", name)
        self.function = reduce_table(inputs, root, model.constants)
        self.data_pins = [pin for pin, net in zip(names, data) if net in self.function[0]]
        self.data_nets = {data[names.index(pin)] for pin in self.data_pins}


class Dependence:
    """Functional dependence of nets on cone sources, shared by all cones:
    random words first, then a proof on the satisfiability solver."""

    WIDTH = 4096

    def __init__(self, model, budget):
        self.model = model
        self.budget = budget
        self.extra = {}
        self.supports = {}
        self.words = {}
        self.flips = defaultdict(dict)
        self.answers = {}
        self.orders = {}
        self.generator = random.Random(7)
        self.mask = (1 << self.WIDTH) - 1

    def add(self, cone):
        self.extra[cone.root] = cone.function

    def fanin(self, net):
        if net in self.extra:
            return self.extra[net][0]
        if net in self.model.live:
            return self.model.live[net][0]
        return []

    def table(self, net):
        return self.extra[net][1] if net in self.extra else self.model.live[net][1]

    def order(self, top):
        """Nets of a cone, every net after its fanin."""
        if top in self.orders:
            return self.orders[top]
        order = []
        seen = set()
        stack = [(top, False)]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, True))
            stack.extend((child, False) for child in self.fanin(net))
        if top in self.extra:
            self.orders[top] = order
        return order

    def support(self, top):
        if top in self.supports:
            return self.supports[top]
        for net in self.order(top):
            if net in self.supports:
                continue
            inner = self.fanin(net)
            if not inner:
                self.supports[net] = frozenset() if net in self.extra else frozenset([net])
            else:
                self.supports[net] = frozenset().union(*(self.supports[child] for child in inner))
        return self.supports[top]

    # Random words in four quarters: even, sparse, dense and even again, so
    # that wide decodes are also met
    def value(self, top):
        if top in self.words:
            return self.words[top]
        for net in self.order(top):
            if net in self.words:
                continue
            inner = self.fanin(net)
            if inner:
                self.words[net] = evaluate_words(self.table(net), [self.words[child] for child in inner], self.mask)
            else:
                quarter = self.WIDTH // 4
                parts = [self.generator.getrandbits(quarter) for _ in range(8)]
                self.words[net] = (parts[0] | (parts[1] & parts[2] & parts[3]) << quarter
                                   | (parts[4] | parts[5] | parts[6]) << 2 * quarter | parts[7] << 3 * quarter)
        return self.words[top]

    def depends(self, top, source):
        """True where top depends on source, None if undecided."""
        self.support(top)
        self.value(top)
        flips = self.flips[source]
        for net in self.order(top):
            key = (net, source)
            if key in self.answers or source not in self.supports[net]:
                continue
            inner = self.fanin(net)
            if net == source:
                flips[net] = self.words[net] ^ self.mask
                self.answers[key] = True
                continue
            flips[net] = evaluate_words(self.table(net), [flips.get(child, self.words[child]) for child in inner],
                                        self.mask)
            if all(self.answers.get((child, source)) is False for child in inner if source in self.supports[child]):
                self.answers[key] = False
            elif flips[net] != self.words[net]:
                self.answers[key] = True
            else:
                self.answers[key] = self.prove(net, source)
        return self.answers[(top, source)]

    def prove(self, top, source):
        solver = Solver()
        base = {}
        other = {}
        for net in self.order(top):
            base[net] = 2 * solver.variable()
            inner = self.fanin(net)
            if net == source:
                other[net] = base[net] ^ 1
            elif not inner:
                other[net] = base[net]
            else:
                table = self.table(net)
                encode(solver, table, [base[child] for child in inner], base[net])
                if source in self.supports[net]:
                    other[net] = 2 * solver.variable()
                    encode(solver, table, [other[child] for child in inner], other[net])
                else:
                    other[net] = base[net]
        solver.add([base[top], other[top]])
        solver.add([base[top] ^ 1, other[top] ^ 1])
        return solver.solve(self.budget)


def evaluate_words(table, words, mask):
    if len(words) == 0:
        return mask if table & 1 else 0
    low, high = cofactors(table, len(words), len(words) - 1)
    last = words[-1]
    return (evaluate_words(high, words[:-1], mask) & last) | (evaluate_words(low, words[:-1], mask) & ~last & mask)


ENCODINGS = {}


def encode(solver, table, inputs, output):
    count = len(inputs)
    key = (table, count)
    if key not in ENCODINGS:
        ENCODINGS[key] = (cover(table, count, 1), cover(table, count, 0))
    ones, zeros = ENCODINGS[key]
    for cubes, literal in ((ones, output), (zeros, output ^ 1)):
        for cube in cubes:
            solver.add([literal] + [inputs[index] ^ value for index, value in cube.items()])


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

class Rules:
    def __init__(self):
        self.pins = []
        self.holds = {}
        self.resets = {}
        self.retimed = {}
        self.scope = []
        self.exemptions = []


def read_rules(path):
    rules = Rules()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"rules {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            where = f"{path}:{number}"
            words = line.split()
            if words[0] not in KEYWORDS:
                if ":" not in line:
                    fail(f"{where}: expected 'pattern: sources'")
                pattern, names = line.split(":", 1)
                if not names.split():
                    fail(f"{where}: no source for {pattern.strip()}")
                rules.pins.append((pattern.strip(), frozenset(names.split())))
                continue
            head, _, tail = line.partition(":")
            head = head.split()
            keyword = head[0]
            if keyword == "crossing":
                if len(head) != 2 or tail:
                    fail(f"{where}: expected 'crossing pattern'")
                rules.scope.append(head[1])
            elif not tail.strip():
                fail(f"{where}: {keyword} needs a text after the colon")
            elif keyword == "hold":
                if len(head) != 2 or tail.strip() not in ("0", "1"):
                    fail(f"{where}: expected 'hold port: 0 or 1'")
                rules.holds[head[1]] = int(tail.strip())
            elif keyword in ("reset", "retimed"):
                if len(head) != 2:
                    fail(f"{where}: expected '{keyword} port: synchronizers'")
                target = rules.resets if keyword == "reset" else rules.retimed
                target.setdefault(head[1], []).extend(tail.split())
            elif keyword in ("copy", "first-stage", "unread"):
                if len(head) != 2:
                    fail(f"{where}: expected '{keyword} register: reason'")
                rules.exemptions.append((keyword, head[1], None, tail.strip(), where))
            elif keyword == "held":
                if len(head) != 3:
                    fail(f"{where}: expected 'held register source: reason'")
                rules.exemptions.append((keyword, head[1], head[2], tail.strip(), where))
    if not rules.pins:
        fail(f"no rule in {path}")
    for exemption in rules.exemptions:
        if any(character in exemption[1] + (exemption[2] or "") for character in "*?"):
            fail(f"{exemption[4]}: an exemption names one register, not a pattern")
    for port in rules.retimed:
        if port not in rules.resets:
            fail(f"retimed {port} has no reset line")
    if rules.scope and len(rules.resets) < 2:
        fail("crossing lines need two reset lines")
    return rules


# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

def check_pins(cells, drivers, rules):
    matched = defaultdict(int)
    wrong = defaultdict(list)
    registers = 0
    for name, (kind, pins) in sorted(cells.items()):
        if "RESET_B" not in pins or name.startswith("spare_"):
            continue
        register = BIT.sub("", name)
        for pattern, expected in rules.pins:
            if fnmatch.fnmatchcase(register, pattern):
                registers += 1
                matched[pattern] += 1
                found = frozenset(sources(pins["RESET_B"], cells, drivers, set()))
                if found != expected:
                    wrong[pattern].append(f"{name} ({' '.join(sorted(found)) or 'nothing'})")
                break

    status = 0
    for pattern, expected in rules.pins:
        if matched[pattern] == 0:
            print(f"FAIL {pattern}: matches no register")
            status = 1
        elif wrong[pattern]:
            shown = ", ".join(wrong[pattern][:3])
            more = f" and {len(wrong[pattern]) - 3} more" if len(wrong[pattern]) > 3 else ""
            print(f"FAIL {pattern}: {len(wrong[pattern])} of {matched[pattern]} registers not reset by "
                  f"{' '.join(sorted(expected))} alone: {shown}{more}")
            status = 1
        else:
            print(f"PASS {pattern}: {matched[pattern]} registers reset by {' '.join(sorted(expected))}")
    print(f"{'FAIL' if status else 'PASS'} reset sources: {registers} registers under {len(rules.pins)} rules")
    return status


# ----------------------------------------------------------------------------
# Reset crossings
# ----------------------------------------------------------------------------

def register_name(name):
    return SUFFIX.sub("", name)


class Crossings:
    def __init__(self, model, rules):
        self.model = model
        self.rules = rules
        self.synchronizers = {}
        self.memo = {}
        for port, names in rules.resets.items():
            if port not in model.inputs:
                fail(f"reset {port} is not an input of the netlist")
            for name in names:
                self.declare(name, port, None)
        for port, names in rules.retimed.items():
            for name in names:
                self.declare(name, port, self.retimer_clock(name))

    def declare(self, name, port, clock):
        cell = f"{name}.u_bypass"
        if cell not in self.model.cells:
            fail(f"synchronizer {name} has no {cell} in the netlist")
        if name in self.synchronizers:
            fail(f"synchronizer {name} is declared twice")
        kind, pins = self.model.cells[cell]
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        self.synchronizers[name] = (port, clock, outputs)

    def retimer_clock(self, name):
        kind, pins = self.model.cells[f"{name}.u_bypass"]
        output = next(net for pin, net in pins.items() if pin in OUTPUT_PINS)
        stages = set()
        stack = [output]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.model.live:
                stack.extend(self.model.live[net][0])
            elif net in self.model.output_of and self.model.output_of[net][0] in self.model.registers:
                stages.add(self.model.output_of[net][0])
        clocks = {self.model.clock_path(stage)[0] for stage in stages}
        if len(clocks) != 1 or None in clocks:
            fail(f"retimer {name}: no single clock behind its output ({', '.join(sorted(stages)) or 'no register'})")
        return clocks.pop()

    def scenario(self, port, retimed):
        """Leaf values while port alone is asserted."""
        values = {}
        for name, (owner, clock, outputs) in self.synchronizers.items():
            asserted = owner == port and (clock is None or retimed)
            for net in outputs:
                values[net] = 0 if asserted else 1
        for other in self.rules.resets:
            values[other] = 0 if other == port else 1
        return values

    def change(self, register, port):
        """How port alone changes a register's state through its reset:
        None, 'once', a clock for a retimed reset, or 'unknown'."""
        key = (register, port)
        if key in self.memo:
            return self.memo[key]
        result = None
        for retimed in (False, True):
            values = self.scenario(port, retimed)
            memo = {}
            active = set()
            for nets, table in self.model.clear_nets(register):
                active.add(apply(table, [self.model.evaluate(net, values, memo) for net in nets]))
            if None in active:
                result = "unknown"
                break
            if 1 in active:
                if not retimed:
                    result = "once"
                else:
                    clocks = {clock for name, (owner, clock, outputs) in self.synchronizers.items()
                              if owner == port and clock is not None}
                    result = clocks.pop() if len(clocks) == 1 else "unknown"
                break
        self.memo[key] = result
        return result

    def hazard(self, net, port, clock):
        """How port changes a cone source between the edges of clock, or None."""
        model = self.model
        if net in model.inputs:
            return f"the port of {port} itself" if net == port else None
        driver = model.output_of.get(net)
        if driver is None:
            return f"whose reset behaviour is not traced"
        name = driver[0]
        if name not in model.registers:
            return f"which is no register"
        change = self.change(name, port)
        if change == "once":
            return f"which {port} clears between {edge_name(clock)} edges"
        if change == "unknown":
            return f"whose reset under {port} is not decided"
        if change is not None and change != clock:
            return f"which {port} clears on {edge_name(change)} edges, between {edge_name(clock)} edges"
        return None


def edge_name(clock):
    port, inverted = clock
    return f"falling {port}" if inverted else port


def bit_of(name):
    match = re.match(r".*\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def named(name, bits):
    """A register and its bits as name[0,2-5]."""
    if bits == {None}:
        return name
    bits = sorted(bit for bit in bits if bit is not None)
    spans = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        spans.append(str(start) if start == previous else f"{start}-{previous}")
        if bit is not None:
            start = previous = bit
    return f"{name}[{','.join(spans)}]"


def base_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_crossings(model, rules, budget):
    crossings = Crossings(model, rules)
    scope = []
    status = 0
    for pattern in rules.scope:
        matched = [name for name in model.registers
                   if not name.startswith("spare_") and fnmatch.fnmatchcase(BIT.sub("", name), pattern)]
        if not matched:
            print(f"FAIL crossing {pattern}: matches no register")
            status = 1
        scope += [name for name in matched if name not in scope]
    scope.sort()

    findings = []
    kept = defaultdict(int)
    clocks = {}
    dependence = Dependence(model, budget)
    for name in scope:
        register = register_name(name)
        clock, gates = model.clock_path(name)
        problem = None
        if clock is None:
            problem = "clock path not traced to a port"
        elif model.registers[name].latch:
            problem = "latches are not handled"
        elif any(not model.clock_gates[gate].gating.startswith("latch_posedge") for gate in gates):
            problem = "clock gate of an unhandled kind"
        if problem:
            print(f"FAIL crossing {register}: {problem}")
            status = 1
            continue
        clocks[register] = clock
        cone = Cone(model, name, gates)
        if cone.state is None:
            problem = "no output carries the state"
        elif len(cone.data_nets) > 1 or any(model.constants.get(net) != 0 for net in cone.tests):
            problem = "scan or test input not held at its functional value"
        if problem:
            print(f"FAIL crossing {register}: {problem}")
            status = 1
            continue
        dependence.add(cone)
        for port in rules.resets:
            change = crossings.change(name, port)
            if change == "unknown":
                print(f"FAIL crossing {register}: reset under {port} not decided")
                status = 1
            if change is not None:
                continue
            kept[port] += 1
            for source in sorted(dependence.support(cone.root)):
                why = crossings.hazard(source, port, clock)
                if why is None or source == cone.state:
                    continue
                answer = dependence.depends(cone.root, source)
                if answer is None:
                    print(f"FAIL crossing {register}: dependence on {describe(model, source)} "
                          f"under {port} not decided")
                    status = 1
                elif answer:
                    findings.append([register, describe(model, source), port, why, None, source])

    # Exemptions, each held to its own form and to a finding that it clears
    for keyword, register, source, reason, where in rules.exemptions:
        bits = [name for name in scope if register in (BIT.sub("", name), register_name(name))]
        cleared = [finding for finding in findings if finding[4] is None
                   and register in (base_of(finding[0]), finding[0])
                   and (source is None or source in (base_of(finding[1]), finding[1]))]
        problem = None
        if keyword == "copy":
            if len(bits) != 1 or register_name(bits[0]) != register:
                problem = "not a one-bit register"
            elif any(crossings.change(bits[0], port) for port in rules.resets):
                problem = "has a reset"
        elif keyword == "unread":
            if not bits:
                problem = "no such register"
            elif any(crossings.change(bit, port) for bit in bits for port in rules.resets):
                problem = "has a reset"
        elif keyword == "first-stage":
            problem = first_stage_problem(model, bits)
            for finding in cleared:
                driver = model.output_of.get(finding[5], (None,))[0]
                if problem is None and (driver not in model.registers
                                        or model.clock_path(driver)[0] == clocks[finding[0]]):
                    problem = f"{finding[1]} is no register of another clock"
        elif keyword == "held":
            for finding in cleared:
                driver = model.output_of.get(finding[5], (None,))[0]
                change = crossings.change(driver, finding[2]) if driver in model.registers else None
                if not isinstance(change, tuple):
                    problem = f"{finding[1]} is not changed by {finding[2]} on the edges of another clock alone"
        if problem:
            print(f"FAIL {where}: {keyword} {register}: {problem}")
            status = 1
        elif not cleared:
            print(f"FAIL {where}: {keyword} {register}{' ' + source if source else ''} matches no finding")
            status = 1
        else:
            shown = defaultdict(set)
            for finding in cleared:
                finding[4] = keyword
                shown[(base_of(finding[1]), finding[2])].add(bit_of(finding[1]))
            for (name, port), source_bits in sorted(shown.items()):
                print(f"EXEMPT {keyword} {register} from {named(name, source_bits)} under {port}: {reason}")

    # Findings, one line a register, reset and source
    lines = defaultdict(lambda: (set(), set()))
    for register, source, port, why, exempt, _ in findings:
        if exempt is None:
            registers, sources_bits = lines[(base_of(register), port, base_of(source), why)]
            registers.add(bit_of(register))
            sources_bits.add(bit_of(source))
    for (register, port, source, why), (bits, source_bits) in sorted(lines.items()):
        print(f"FAIL crossing {named(register, bits)}: kept through {port}, loaded from "
              f"{named(source, source_bits)}, {why}")
    if lines:
        status = 1
    total = ", ".join(f"{kept[port]} kept through {port}" for port in rules.resets)
    count = sum(1 for finding in findings if finding[4] is None)
    print(f"{'FAIL' if status else 'PASS'} reset crossings: {len(scope)} registers ({total}), "
          f"{count} findings on {len(lines)} lines, {len(findings) - count} exempt")
    return status


def describe(model, net):
    text = model.describe(net)
    return register_name(text) if net in model.output_of else text


def first_stage_problem(model, bits):
    """Each bit feeds the functional data pin of exactly one register, its
    second stage on its own clock, and nothing else."""
    if not bits:
        return "no such register in the scope"
    for name in bits:
        clock, _ = model.clock_path(name)
        loads = []
        stack = [model.state_net(name)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for other, pin in model.loads[net]:
                if other in model.registers:
                    loads.append((other, pin))
                    continue
                kind, pins = model.cells[other]
                for output, inner in pins.items():
                    if inner in model.live and net in model.live[inner][0]:
                        stack.append(inner)
        functional = sorted({other for other, pin in loads
                             if pin in Cone(model, other, model.clock_path(other)[1]).data_pins})
        if len(functional) != 1:
            return f"{register_name(name)} feeds {len(functional)} registers"
        if model.clock_path(functional[0])[0] != clock:
            return f"{register_name(functional[0])} is on another clock"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--budget", type=int, default=200000)
    args = parser.parse_args()
    sys.setrecursionlimit(20000)

    netlist = read_netlist(args.netlist)
    rules = read_rules(args.rules)
    status = check_pins(netlist[0], netlist[1], rules)

    if rules.scope:
        library = read_liberty(args.liberty)
        model = Model(netlist, library, rules.holds)
        status |= check_crossings(model, rules, args.budget)
    sys.exit(status)


if __name__ == "__main__":
    main()
