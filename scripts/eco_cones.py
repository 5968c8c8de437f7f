#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed register cones, patched into a released layout
# ============================================================================

import argparse
import math
import random
import re
import subprocess
import sys
import threading
import traceback
from collections import Counter, defaultdict

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r'(?P<open>[A-Za-z_][\w.]*)\s*\((?P<args>[^()]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<name>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;'
    r'|(?P<complex>[A-Za-z_][\w.]*)\s*\((?P<cargs>(?:[^()"]|"[^"]*")*)\)\s*;',
    re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin -> direction
        self.functions = {}     # output pin -> function text
        self.clocks = set()
        self.state = None       # (state, inverted state) of a flop or latch
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = text.replace('\\\n', ' ')
        stack = []
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group('open'):
                kind = match.group('open')
                args = match.group('args').strip().strip('"')
                stack.append(kind)
                if kind == 'cell':
                    cell = cells.setdefault(args, Cell(args))
                elif cell and 'test_cell' not in stack:
                    if kind in ('pin', 'bus') and stack.count('pin') + stack.count('bus') == 1:
                        pin = args
                    elif kind in ('ff', 'latch', 'ff_bank', 'latch_bank', 'statetable'):
                        cell.sequential = True
                        names = [name.strip().strip('"') for name in args.split(',')]
                        if kind in ('ff', 'latch') and len(names) == 2:
                            cell.state = tuple(names)
            elif match.group('close'):
                if not stack:
                    continue
                kind = stack.pop()
                if kind == 'cell':
                    cell = None
                elif kind in ('pin', 'bus') and 'pin' not in stack and 'bus' not in stack:
                    pin = None
            elif match.group('name') and cell and pin and 'test_cell' not in stack:
                if stack[-1] not in ('pin', 'bus'):
                    continue
                name = match.group('name')
                value = match.group('value').strip().strip('"')
                if name == 'direction':
                    cell.pins[pin] = value
                elif name == 'function':
                    cell.functions[pin] = value
                elif name == 'clock' and value == 'true':
                    cell.clocks.add(pin)
    return cells


# Boolean functions as truth tables over numbered variables, held in ints
class Expression:
    def __init__(self, text, variables):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
        self.position = 0
        self.variables = variables
        self.rows = 1 << len(variables)
        self.mask = (1 << self.rows) - 1

    def variable(self, index):
        return sum(1 << row for row in range(self.rows) if (row >> index) & 1)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        value = self.parse_or()
        if self.peek() is not None:
            raise ValueError('unexpected %r' % self.peek())
        return value

    def parse_or(self):
        value = self.parse_xor()
        while self.peek() in ('|', '+'):
            self.take()
            value |= self.parse_xor()
        return value

    def parse_xor(self):
        value = self.parse_and()
        while self.peek() == '^':
            self.take()
            value ^= self.parse_and()
        return value

    def parse_and(self):
        value = self.parse_unary()
        while True:
            token = self.peek()
            if token in ('&', '*'):
                self.take()
            elif token is None or token in ('|', '+', '^', ')', "'"):
                break
            value &= self.parse_unary()
        return value

    def parse_unary(self):
        if self.peek() == '!':
            self.take()
            return self.mask & ~self.parse_unary()
        value = self.parse_primary()
        while self.peek() == "'":
            self.take()
            value = self.mask & ~value
        return value

    def parse_primary(self):
        token = self.take()
        if token == '(':
            value = self.parse_or()
            if self.take() != ')':
                raise ValueError('missing )')
            return value
        if token == '0':
            return 0
        if token == '1':
            return self.mask
        if token in self.variables:
            return self.variable(self.variables.index(token))
        raise KeyError(token)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # port -> direction
        self.port_nets = {}     # port -> net
        self.insts = {}         # name -> (master, {pin: net})
        self.places = {}        # name -> (x, y)
        self.status = {}
        self.dont_touch = set()
        self.clock_nets = set()
        self.raw = {}           # normalized name -> name in the layout


def normalize(name):
    return name.replace('\\', '')


VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=]")


def read_verilog(path, pin_buses):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist(path)
    ranges = {}
    position = 0

    def name_of(token):
        return token[1:] if token.startswith('\\') else token

    def expression():
        nonlocal position
        token = tokens[position]
        if token == '{':
            position += 1
            bits = []
            while tokens[position] != '}':
                bits += expression()
                if tokens[position] == ',':
                    position += 1
            position += 1
            return bits
        if "'" in token:
            position += 1
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace('_', '')
            number = int(digits, {'b': 2, 'o': 8, 'd': 10, 'h': 16}[base])
            size = int(width) if width else 32
            return ['1\'b%d' % ((number >> bit) & 1) for bit in reversed(range(size))]
        name = name_of(token)
        position += 1
        if position < len(tokens) and tokens[position] == '[':
            high = int(tokens[position + 1])
            if tokens[position + 2] == ':':
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
            position += 3
            return ['%s[%d]' % (name, high)]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token == 'module':
            while tokens[position] != ';':
                position += 1
            position += 1
        elif token in ('input', 'output', 'inout', 'wire'):
            position += 1
            span = None
            if tokens[position] == '[':
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ';':
                if tokens[position] != ',':
                    name = name_of(tokens[position])
                    if span:
                        ranges[name] = span
                    if token != 'wire':
                        if span:
                            step = -1 if span[0] >= span[1] else 1
                            for bit in range(span[0], span[1] + step, step):
                                netlist.ports['%s[%d]' % (name, bit)] = token.upper()
                        else:
                            netlist.ports[name] = token.upper()
                position += 1
            position += 1
        elif token == 'assign':
            position += 1
            left = expression()
            position += 1
            right = expression()
            position += 1
            for target, source in zip(left, right):
                netlist.insts['assign$%s' % target] = ('$assign', {'A': source, 'Y': target})
        elif token == 'endmodule':
            position += 1
        else:
            master = token
            name = name_of(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ')':
                if tokens[position] == '.':
                    pin = name_of(tokens[position + 1])
                    position += 3
                    bits = [] if tokens[position] == ')' else expression()
                    position += 1
                    width = pin_buses.get(master, {}).get(pin)
                    if width is None:
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                    else:
                        high, low = width
                        step = -1 if high >= low else 1
                        for bit, net in zip(range(high, low + step, step), bits):
                            pins['%s[%d]' % (pin, bit)] = net
                elif tokens[position] == ',':
                    position += 1
                else:
                    raise ValueError('%s: positional connections at %s' % (path, name))
            position += 2
            netlist.insts[name] = (master, pins)

    for port in netlist.ports:
        netlist.port_nets[port] = port
    return netlist


def read_layout(path):
    netlist = Netlist(path)
    masters = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        kind = fields[0]
        if kind == 'master':
            pins = {}
            for field in fields[3:]:
                pin, direction, signal = field.rsplit(':', 2)
                pins[pin] = (direction, signal)
            masters[fields[1]] = (fields[2], pins)
        elif kind == 'port':
            port = normalize(fields[1])
            netlist.raw[port] = fields[1]
            netlist.ports[port] = fields[2]
            netlist.port_nets[port] = normalize(fields[3])
            netlist.raw[normalize(fields[3])] = fields[3]
        elif kind == 'clock':
            netlist.clock_nets.add(normalize(fields[1]))
        elif kind == 'inst':
            name = normalize(fields[1])
            netlist.raw[name] = fields[1]
            pins = {}
            for field in fields[7:]:
                pin, net = field.split('=', 1)
                pins[pin] = normalize(net)
                netlist.raw[normalize(net)] = net
            netlist.insts[name] = (fields[2], pins)
            netlist.status[name] = fields[3]
            netlist.places[name] = (int(fields[4]), int(fields[5]))
            if fields[6] == '1':
                netlist.dont_touch.add(name)
    return netlist, masters


def bus_widths(masters):
    buses = defaultdict(dict)
    for master, (kind, pins) in masters.items():
        for pin in pins:
            match = re.match(r'(.+)\[(\d+)\]$', pin)
            if match:
                name, bit = match.group(1), int(match.group(2))
                high, low = buses[master].get(name, (bit, bit))
                buses[master][name] = (max(high, bit), min(low, bit))
    return buses


# ----------------------------------------------------------------------------
# Structural hashing
# ----------------------------------------------------------------------------

class Library:
    def __init__(self, cells, masters):
        self.cells = cells
        self.masters = masters
        self.tables = {}
        self.kinds = {}

    def direction(self, master, pin):
        if master == '$assign':
            return 'output' if pin == 'Y' else 'input'
        cell = self.cells.get(master)
        if cell:
            base = re.sub(r'\[\d+\]$', '', pin)
            if pin in cell.pins:
                return cell.pins[pin]
            if base in cell.pins:
                return cell.pins[base]
        if master in self.masters:
            io = self.masters[master][1].get(pin, ('INPUT', 'SIGNAL'))[0]
            return {'OUTPUT': 'output', 'INOUT': 'inout'}.get(io, 'input')
        raise KeyError('%s: no direction for pin %s' % (master, pin))

    def combinational(self, master):
        if master == '$assign':
            return True
        if master not in self.kinds:
            cell = self.cells.get(master)
            result = bool(cell and not cell.sequential and cell.functions)
            if result:
                inputs = set(self.inputs(master))
                for function in cell.functions.values():
                    names = set(re.findall(r'[A-Za-z_][\w\[\]]*', function))
                    if not names <= inputs:
                        result = False
            self.kinds[master] = result
        return self.kinds[master]

    def inputs(self, master):
        if master == '$assign':
            return ['A']
        cell = self.cells[master]
        return sorted(pin for pin, direction in cell.pins.items() if direction == 'input')

    def table(self, master, output):
        key = (master, output)
        if key not in self.tables:
            if master == '$assign':
                self.tables[key] = (['A'], 0b10)
            else:
                pins = self.inputs(master)
                self.tables[key] = (pins, Expression(self.cells[master].functions[output], pins).parse())
        return self.tables[key]


def table_depends(table, count, index):
    for row in range(1 << count):
        if not (row >> index) & 1:
            if ((table >> row) & 1) != ((table >> (row | (1 << index))) & 1):
                return True
    return False


def table_drop(table, count, index):
    result = 0
    for row in range(1 << (count - 1)):
        low = row & ((1 << index) - 1)
        high = (row >> index) << (index + 1)
        if (table >> (low | high)) & 1:
            result |= 1 << row
    return result


class Hasher:
    """Interns every signal as a node: ports, register and macro outputs,
    constants, and gate functions over sorted input nodes, so that buffers
    and inverter pairs vanish and swapped pins hash alike"""

    NOT = 0b01

    def __init__(self, library):
        self.library = library
        self.ids = {}
        self.keys = []

    def intern(self, key):
        node = self.ids.get(key)
        if node is None:
            node = len(self.keys)
            self.ids[key] = node
            self.keys.append(key)
        return node

    def leaf(self, *key):
        return self.intern(key)

    def gate(self, table, inputs):
        unique = sorted(set(inputs))
        count = len(unique)
        positions = [unique.index(node) for node in inputs]
        rows = 0
        for row in range(1 << count):
            pin_row = 0
            for pin, position in enumerate(positions):
                if (row >> position) & 1:
                    pin_row |= 1 << pin
            if (table >> pin_row) & 1:
                rows |= 1 << row
        table = rows
        index = count - 1
        while index >= 0:
            if not table_depends(table, count, index):
                table = table_drop(table, count, index)
                del unique[index]
                count -= 1
            index -= 1
        if count == 0:
            return self.intern(('const', table & 1))
        if count == 1 and table == 0b10:
            return unique[0]
        if count == 1 and table == self.NOT:
            key = self.keys[unique[0]]
            if key[0] == 'fn' and len(key[1]) == 1 and key[2] == self.NOT:
                return key[1][0]
        return self.intern(('fn', tuple(unique), table))


class Graph:
    """A netlist with a driver for every net and a node for every net"""

    def __init__(self, netlist, library, hasher, tag):
        self.netlist = netlist
        self.library = library
        self.hasher = hasher
        self.tag = tag
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in netlist.ports.items():
            net = netlist.port_nets[port]
            if direction == 'INPUT':
                self.driver[net] = ('port', port)
        for name, (master, pins) in netlist.insts.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                direction = library.direction(master, pin)
                if direction == 'output':
                    self.driver[net] = (name, pin)
                elif direction == 'input':
                    self.loads[net].append((name, pin))
        self.nodes = {}
        self.visiting = set()

    def node(self, net):
        result = self.nodes.get(net)
        if result is None:
            if net in self.visiting:
                raise ValueError('%s: combinational loop at %s' % (self.netlist.name, net))
            self.visiting.add(net)
            result = self.evaluate(net)
            self.visiting.discard(net)
            self.nodes[net] = result
        return result

    def evaluate(self, net):
        hasher = self.hasher
        if net.startswith("1'b"):
            return hasher.intern(('const', int(net[-1])))
        source = self.driver.get(net)
        if source is None:
            return hasher.leaf('float', self.tag, net)
        if source[0] == 'port':
            return hasher.leaf('port', source[1])
        name, pin = source
        master, pins = self.netlist.insts[name]
        library = self.library
        if not library.combinational(master):
            cell = library.cells.get(master)
            if cell and cell.state and cell.functions.get(pin) == cell.state[1]:
                for other, function in cell.functions.items():
                    if function == cell.state[0]:
                        return hasher.gate(Hasher.NOT, [hasher.leaf('out', name, other)])
            return hasher.leaf('out', name, pin)
        inputs, table = library.table(master, pin)
        nets = [pins.get(input_pin) for input_pin in inputs]
        if any(other is None for other in nets):
            return hasher.leaf('out', name, pin)
        return hasher.gate(table, [self.node(other) for other in nets])


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Signatures:
    """Values of every node under a common set of random leaf values. Nodes
    whose values differ are different functions; equal ones go to the solver"""

    WIDTH = 512

    def __init__(self, hasher, seed):
        self.hasher = hasher
        self.seed = seed
        self.mask = (1 << self.WIDTH) - 1
        self.values = {}
        self.rows = {}

    def leaf(self, key):
        if key[0] == 'const':
            return self.mask if key[1] else 0
        return random.Random('%s %r' % (self.seed, key)).getrandbits(self.WIDTH)

    def value(self, node):
        result = self.values.get(node)
        if result is None:
            key = self.hasher.keys[node]
            if key[0] != 'fn':
                result = self.leaf(key)
            else:
                inputs = [self.value(other) for other in key[1]]
                result = self.evaluate(key[2], inputs)
            self.values[node] = result
        return result

    def evaluate(self, table, inputs):
        count = len(inputs)
        rows = self.rows.get((table, count))
        if rows is None:
            ones = [row for row in range(1 << count) if (table >> row) & 1]
            zeros = [row for row in range(1 << count) if not (table >> row) & 1]
            rows = (False, ones) if len(ones) <= len(zeros) else (True, zeros)
            self.rows[(table, count)] = rows
        inverted, chosen = rows
        result = 0
        for row in chosen:
            term = self.mask
            for index, value in enumerate(inputs):
                term &= value if (row >> index) & 1 else ~value
            result |= term
        return (self.mask & ~result) if inverted else (result & self.mask)


class Prover:
    """Equivalence of two nodes by a SAT solver, which reads each node's
    definition once"""

    def __init__(self, hasher, command, timeout):
        self.hasher = hasher
        self.process = subprocess.Popen(command + ['-in', '-smt2'], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1)
        self.defined = set()
        self.counts = Counter()
        self.send('(set-option :timeout %d)' % timeout)

    def send(self, text):
        self.process.stdin.write(text + '\n')

    def term(self, table, names):
        count = len(names)
        ones = [row for row in range(1 << count) if (table >> row) & 1]
        zeros = [row for row in range(1 << count) if not (table >> row) & 1]
        inverted = len(ones) > len(zeros)
        products = []
        for row in (zeros if inverted else ones):
            literals = [name if (row >> index) & 1 else '(not %s)' % name for index, name in enumerate(names)]
            products.append(literals[0] if len(literals) == 1 else '(and %s)' % ' '.join(literals))
        text = products[0] if len(products) == 1 else '(or %s)' % ' '.join(products)
        return '(not %s)' % text if inverted else text

    def define(self, node):
        stack = [node]
        while stack:
            current = stack[-1]
            if current in self.defined:
                stack.pop()
                continue
            key = self.hasher.keys[current]
            if key[0] == 'fn':
                waiting = [other for other in key[1] if other not in self.defined]
                if waiting:
                    stack.extend(waiting)
                    continue
                self.send('(define-fun n%d () Bool %s)' % (current, self.term(key[2], ['n%d' % other for other in key[1]])))
            elif key[0] == 'const':
                self.send('(define-fun n%d () Bool %s)' % (current, 'true' if key[1] else 'false'))
            else:
                self.send('(declare-const n%d Bool)' % current)
            self.defined.add(current)
            stack.pop()

    def equal(self, first, second):
        self.define(first)
        self.define(second)
        self.send('(push)')
        self.send('(assert (distinct n%d n%d))' % (first, second))
        self.send('(check-sat)')
        self.send('(pop)')
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        self.counts[answer] += 1
        if answer not in ('sat', 'unsat', 'unknown'):
            raise PatchError('solver: %s' % answer)
        return answer == 'unsat'

    def close(self):
        self.process.stdin.close()
        self.process.wait()


class PatchError(Exception):
    pass


def tcl_word(text):
    return '{%s}' % text


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description='Cone patch of a released layout')
    parser.add_argument('--old', required=True, help='released synthesized netlist')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched sources')
    parser.add_argument('--layout', required=True, help='cells and nets of the released layout')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--patch', required=True, help='Tcl file of the edits')
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--solver', default='z3', help='SMT-LIB solver command')
    parser.add_argument('--timeout', type=int, default=20000, help='solver time a query, in ms')
    parser.add_argument('--tries', type=int, default=4, help='proofs a needed net, at most')
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    layout, masters = read_layout(arguments.layout)
    buses = bus_widths(masters)
    old = read_verilog(arguments.old, buses)
    new = read_verilog(arguments.new, buses)
    library = Library(cells, masters)
    hasher = Hasher(library)
    graphs = {tag: Graph(netlist, library, hasher, tag)
              for tag, netlist in (('old', old), ('new', new), ('layout', layout))}

    # Endpoints: every input pin of a register, clock gate or macro, and
    # every output port
    def endpoints(netlist):
        points = {}
        for name, (master, pins) in netlist.insts.items():
            if library.combinational(master):
                continue
            for pin, net in pins.items():
                if library.direction(master, pin) == 'input':
                    points[(name, pin)] = net
        for port, direction in netlist.ports.items():
            if direction == 'OUTPUT':
                points[('port', port)] = netlist.port_nets[port]
        return points

    old_points = endpoints(old)
    new_points = endpoints(new)

    def sequential_names(netlist):
        return {name for name, (master, pins) in netlist.insts.items() if not library.combinational(master)}

    added = sorted(sequential_names(new) - sequential_names(old))
    removed = sorted(sequential_names(old) - sequential_names(new))
    missing = sorted(name for name in sequential_names(new) if name not in layout.insts)

    # Endpoints whose cones hash alike are unchanged. Synthesis restructures
    # logic far from an edit, so the rest is compared by simulation and then
    # by the solver, and only a proven difference counts as a change
    signatures = Signatures(hasher, 'eco')
    prover = Prover(hasher, arguments.solver.split(), arguments.timeout)
    comparisons = Counter()
    changed = []
    for point, net in sorted(new_points.items()):
        if point[0] in added:
            continue
        before = old_points.get(point)
        if before is None:
            comparisons['new pin'] += 1
            changed.append(point)
            continue
        first = graphs['old'].node(before)
        second = graphs['new'].node(net)
        if first == second:
            comparisons['equal by hash'] += 1
        elif signatures.value(first) != signatures.value(second):
            comparisons['different by simulation'] += 1
            changed.append(point)
        elif prover.equal(first, second):
            comparisons['equal by proof'] += 1
        else:
            comparisons['different by proof or undecided'] += 1
            changed.append(point)

    report = open(arguments.report, 'w')
    report.write('# generated by scripts/eco_cones.py\n\n')
    report.write('Released netlist:   %s\n' % arguments.old)
    report.write('Patched netlist:    %s\n' % arguments.new)
    report.write('Released layout:    %s\n\n' % arguments.layout)

    if added or missing:
        report.write('New registers, clock gates or macros (no patch is made):\n')
        for name in sorted(set(added) | set(missing)):
            report.write('  %s %s\n' % (name, new.insts[name][0]))
        report.close()
        raise PatchError('%d new registers, clock gates or macros, such as %s; '
                         'their clock, reset and scan need a new implementation'
                         % (len(set(added) | set(missing)), sorted(set(added) | set(missing))[0]))

    # A changed clock pin is outside what a cone patch can mend
    clock_changes = [point for point in changed
                     if point[0] != 'port' and point[1] in library.cells.get(new.insts[point[0]][0], Cell('')).clocks]
    if clock_changes:
        raise PatchError('clock pins change, such as %s/%s' % clock_changes[0])

    # Candidate nets of the layout for each node: never a raw input port net
    # or a clock net, and nearest to the root of a buffer tree first
    layout_graph = graphs['layout']
    raw_ports = {layout.port_nets[port] for port, direction in layout.ports.items() if direction == 'INPUT'}
    candidates = defaultdict(list)
    for net in set(layout_graph.driver) | set(layout_graph.loads):
        if net in raw_ports or net in layout.clock_nets:
            continue
        source = layout_graph.driver.get(net)
        if source is None or source[0] == 'port':
            continue
        depth = 0
        current = net
        while True:
            name, pin = layout_graph.driver.get(current, ('port', None))
            if name == 'port':
                break
            master, pins = layout.insts[name]
            if not library.combinational(master):
                break
            inputs, table = library.table(master, pin)
            if len(inputs) != 1 or table != 0b10:
                break
            depth += 1
            current = pins.get(inputs[0])
            if current is None:
                break
        candidates[layout_graph.node(net)].append((depth, net, source[0]))
    by_value = defaultdict(list)
    for node in candidates:
        by_value[signatures.value(node)].append(node)

    # Gates of the patched netlist that define each node, buffers left out
    new_graph = graphs['new']
    defining = {}
    for name, (master, pins) in new.insts.items():
        if not library.combinational(master):
            continue
        for pin, net in pins.items():
            if library.direction(master, pin) != 'output':
                continue
            node = new_graph.node(net)
            inputs, table = library.table(master, pin)
            if len(inputs) == 1 and table == 0b10:
                continue
            defining.setdefault(node, (name, pin))

    new_cells = []
    proved_reuse = [0]
    reused = {}
    built = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return '%s%s%d' % (arguments.prefix, kind, counter[0])

    def cost(option, target):
        depth, net, driver = option
        x, y = layout.places.get(driver, target)
        return (depth, math.hypot(x - target[0], y - target[1]))

    # A layout net of the same function, by hash or else by proof
    def equivalent(node, target):
        options = candidates.get(node)
        if options:
            return min(options, key=lambda option: cost(option, target))[1]
        others = [other for other in by_value.get(signatures.value(node), []) if other != node]
        others.sort(key=lambda other: min(cost(option, target) for option in candidates[other]))
        for other in others[:arguments.tries]:
            if prover.equal(node, other):
                proved_reuse[0] += 1
                return min(candidates[other], key=lambda option: cost(option, target))[1]
        return None

    def build(node, target):
        if node in built:
            return built[node]
        net = equivalent(node, target)
        if net is not None:
            built[node] = ('old', layout.raw.get(net, net))
            reused[net] = hasher.keys[node]
            return built[node]
        key = hasher.keys[node]
        if key[0] == 'const':
            master = 'sg13g2_tiehi' if key[1] else 'sg13g2_tielo'
            output = 'L_HI' if key[1] else 'L_LO'
            net = fresh('net')
            new_cells.append((fresh('tie'), master, {output: ('new', net)}))
            built[node] = ('new', net)
            return built[node]
        if node not in defining:
            if key[0] == 'fn' and len(key[1]) == 1 and key[2] == Hasher.NOT:
                source = build(key[1][0], target)
                net = fresh('net')
                new_cells.append((fresh('inv'), 'sg13g2_inv_1', {'A': source, 'Y': ('new', net)}))
                built[node] = ('new', net)
                return built[node]
            raise PatchError('%s has no net in the layout and no gate in the patched netlist' % (key,))
        name, pin = defining[node]
        master, pins = new.insts[name]
        net = fresh('net')
        built[node] = ('new', net)
        connections = {pin: ('new', net)}
        for input_pin in library.inputs(master):
            connections[input_pin] = build(new_graph.node(pins[input_pin]), target)
        new_cells.append((fresh('cell'), master, connections))
        return built[node]

    reconnects = []
    for point in changed:
        if point[0] == 'port':
            target = (0, 0)
            net = layout.port_nets[point[1]]
            name, pin = layout_graph.driver.get(net, (None, None))
            if name is None or name == 'port':
                raise PatchError('output port %s has no buffer to reconnect' % point[1])
            master, pins = layout.insts[name]
            inputs = library.inputs(master)
            if not library.combinational(master) or len(inputs) != 1:
                raise PatchError('output port %s is driven by %s, not a buffer' % (point[1], name))
            target = layout.places.get(name, target)
            source = build(new_graph.node(new_points[point]), target)
            reconnects.append((layout.raw[name], inputs[0], source, 'port %s' % point[1]))
        else:
            if point[0] not in layout.insts:
                raise PatchError('%s is not in the layout' % point[0])
            source = build(new_graph.node(new_points[point]), layout.places[point[0]])
            reconnects.append((layout.raw[point[0]], point[1], source, point[0]))

    # ------------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------------

    combinational = sorted(master for master in cells if library.combinational(master))
    patch = open(arguments.patch, 'w')
    patch.write('# generated by scripts/eco_cones.py\n')
    patch.write('set eco_combinational_masters {%s}\n' % ' '.join(combinational))

    def end(source):
        kind, net = source
        return '%s %s' % (kind, tcl_word(net))

    patch.write('set eco_cells {\n')
    for name, master, connections in new_cells:
        pins = ' '.join('%s {%s}' % (pin, end(source)) for pin, source in sorted(connections.items()))
        patch.write('  {%s %s {%s}}\n' % (name, master, pins))
    patch.write('}\n')
    patch.write('set eco_reconnects {\n')
    for name, pin, source, label in reconnects:
        patch.write('  {%s %s {%s}}\n' % (tcl_word(name), pin, end(source)))
    patch.write('}\n')
    patch.close()

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    registers = sorted({point[0] for point in changed if point[0] != 'port'})
    report.write('Changed endpoints: %d pins of %d registers, clock gates or macros, %d output ports\n'
                 % (len([p for p in changed if p[0] != 'port']), len(registers),
                    len([p for p in changed if p[0] == 'port'])))
    if not changed:
        report.write('  none: the patched netlist drives every register, macro and port as the released one\n')
    for point in changed:
        report.write('  %s %s\n' % (point[0] if point[0] != 'port' else 'port', point[1]))
    report.write('\nEndpoint comparisons:\n')
    for kind, count in sorted(comparisons.items()):
        report.write('  %-34s %d\n' % (kind, count))
    report.write('  %-34s %s\n' % ('solver answers', dict(sorted(prover.counts.items()))))
    report.write('\nRemoved registers, left in the layout: %d\n' % len(removed))
    for name in removed:
        report.write('  %s\n' % name)
    report.write('\nNew cells by type: %d\n' % len(new_cells))
    for master, count in sorted(Counter(master for _, master, _ in new_cells).items()):
        report.write('  %-24s %d\n' % (master, count))
    report.write('\nReused nets of the layout: %d, %d of them by proof\n' % (len(reused), proved_reuse[0]))
    for net in sorted(reused):
        report.write('  %s\n' % net)
    report.close()
    prover.close()

    print('eco_cones: %d changed endpoints on %d registers, %d new cells, %d reused nets'
          % (len(changed), len(registers), len(new_cells), len(reused)))


if __name__ == '__main__':
    # Cones and buffer trees are walked depth first
    threading.stack_size(512 * 1024 * 1024)
    exit_code = []

    def run():
        try:
            main()
            exit_code.append(0)
        except PatchError as error:
            print('eco_cones: %s' % error, file=sys.stderr)
            exit_code.append(1)
        except Exception:
            traceback.print_exc()
            exit_code.append(2)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(exit_code[0] if exit_code else 2)
