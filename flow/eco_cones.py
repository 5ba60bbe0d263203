#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_cones.py   Changed register cones patched onto the routed netlist
# ------------------------------------------------------------------------------

import argparse
import hashlib
import os
import random
import re
import sys
from collections import Counter, defaultdict

sys.setrecursionlimit(20000)


class EcoError(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------------------

FLOP_PATTERN       = re.compile(r'^sg13g2_s?dfrbpq?_\d+$')
CLOCK_GATE_PATTERN = re.compile(r'^sg13g2_s?lgcp_\d+$')
BUFFER_PATTERN     = re.compile(r'^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$')
INVERTER_PATTERN   = re.compile(r'^sg13g2_inv_\d+$')
PHYSICAL_PATTERN   = re.compile(r'^sg13g2_(fill_\d+|decap_\d+|antennanp)$')
STORAGE_PATTERN    = re.compile(r'^sg13g2_(dl|sdl|sighold|sdf|df|einv|ebuf)')
TIE_VALUES         = {'sg13g2_tiehi': ('L_HI', 1), 'sg13g2_tielo': ('L_LO', 0)}
REGISTER_SUFFIX    = re.compile(r'\$_[A-Za-z0-9_]*_$')

FLOP_DATA_PINS     = ('D',)
FLOP_TREE_PINS     = ('CLK', 'RESET_B')
FLOP_SCAN_PINS     = ('SCE', 'SCD')
GATE_DATA_PINS     = ('GATE',)
GATE_TREE_PINS     = ('CLK', 'SCE')

NEW_FLOP_MASTER    = 'sg13g2_sdfrbpq_1'
INVERTER_MASTER    = 'sg13g2_inv_1'
TIE_MASTERS        = {0: 'sg13g2_tielo', 1: 'sg13g2_tiehi'}
DELAY_PATTERN      = re.compile(r'^sg13g2_dlygate4sd\d_\d+$')
FANOUT_LIMIT       = 8
PROOF_LEAVES       = 20

# Pins that may trade places without a change of function
SYMMETRIC_GROUPS = [
    (re.compile(r'^sg13g2_(and|or|nand|nor|xor|xnor)\d$'), [('A', 'B', 'C', 'D')]),
    (re.compile(r'^sg13g2_(a21o|a21oi|o21ai)$'), [('A1', 'A2')]),
    (re.compile(r'^sg13g2_(a22oi|a221oi)$'), [('A1', 'A2'), ('B1', 'B2')]),
]


def family(master):
    return re.sub(r'_\d+$', '', master)


def register_base(name):
    return REGISTER_SUFFIX.sub('', name)


def reset_value(name):
    match = re.search(r'\$_[A-Z]+_[PN][PN]([01])', name)
    return match.group(1) if match else '-'


# ------------------------------------------------------------------------------
# LEF pins
# ------------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.pins = {}
        self.classes = {}

    def read_lef(self, path):
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    master = words[1]
                    self.pins[master] = {}
                    self.classes[master] = ''
                elif master is None:
                    continue
                elif words[0] == 'CLASS' and pin is None:
                    self.classes[master] = ' '.join(w for w in words[1:] if w != ';')
                elif words[0] == 'PIN':
                    pin = words[1]
                    self.pins[master][pin] = {'direction': 'INPUT', 'use': 'SIGNAL'}
                elif words[0] == 'DIRECTION' and pin is not None:
                    self.pins[master][pin]['direction'] = words[1]
                elif words[0] == 'USE' and pin is not None:
                    self.pins[master][pin]['use'] = words[1]
                elif words[0] == 'END' and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None

    def check(self, master):
        if master not in self.pins:
            raise EcoError(f'no LEF view of {master}')

    def signal_pins(self, master):
        self.check(master)
        return {name: info for name, info in self.pins[master].items()
                if info['use'] not in ('POWER', 'GROUND')}

    def direction(self, master, pin):
        self.check(master)
        if pin not in self.pins[master]:
            raise EcoError(f'{master} has no pin {pin}')
        return self.pins[master][pin]['direction']

    def is_macro(self, master):
        self.check(master)
        return self.classes[master].startswith('BLOCK')

    def bus_bits(self, master, bus):
        bits = []
        for pin in self.pins[master]:
            match = re.fullmatch(re.escape(bus) + r'\[(\d+)\]', pin)
            if match:
                bits.append(int(match.group(1)))
        return sorted(bits)


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

class Functions:
    """Output functions of the combinational cells, compiled to Python
    expressions on integers that hold one bit a pattern."""

    def __init__(self, path):
        self.functions = {}
        cell = pin = None
        direction = function = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin, direction, function = match.group(1), None, None
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
                if match and pin:
                    direction = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"\s*;', line)
                if match and pin and cell:
                    function = match.group(1)
                    if direction == 'output' and not re.search(r'\bIQN?\b', function):
                        self.functions[(cell, pin)] = self.compile(function)

    def compile(self, text):
        tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'^*&+|()]", text)
        position = [0]

        def peek():
            return tokens[position[0]] if position[0] < len(tokens) else None

        def take():
            position[0] += 1
            return tokens[position[0] - 1]

        def either():
            terms = [both()]
            while peek() in ('+', '|'):
                take()
                terms.append(both())
            return '(' + ' | '.join(terms) + ')'

        def both():
            terms = [exclusive()]
            while peek() is not None and peek() not in ('+', '|', ')'):
                if peek() in ('*', '&'):
                    take()
                terms.append(exclusive())
            return '(' + ' & '.join(terms) + ')'

        def exclusive():
            terms = [unary()]
            while peek() == '^':
                take()
                terms.append(unary())
            return '(' + ' ^ '.join(terms) + ')'

        def unary():
            if peek() == '!':
                take()
                return '(mask ^ ' + unary() + ')'
            token = take()
            if token == '(':
                value = either()
                if take() != ')':
                    raise EcoError(f'bad function {text!r}')
            elif token == '0':
                value = '0'
            elif token == '1':
                value = 'mask'
            elif re.match(r'[A-Za-z_]', token):
                value = f'pins[{token!r}]'
            else:
                raise EcoError(f'bad function {text!r}')
            while peek() == "'":
                take()
                value = '(mask ^ ' + value + ')'
            return value

        code = either()
        if peek() is not None:
            raise EcoError(f'bad function {text!r}')
        return eval('lambda pins, mask: ' + code)

    def get(self, master, pin):
        function = self.functions.get((master, pin))
        if function is None:
            raise EcoError(f'no Liberty function for {master}/{pin}')
        return function


# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

CONSTANT_NETS = {0: "1'b0", 1: "1'b1"}


def tokenize(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == 'space':
            continue
        if kind == 'other':
            raise EcoError(f'unexpected character {value!r} in the netlist')
        if kind == 'escaped':
            tokens.append(('name', value[1:]))
        else:
            tokens.append((kind, value))
    return tokens


def constant_bits(text):
    width, _, value = text.partition("'")
    value = value.lstrip('sS')
    base = value[0].lower()
    digits = value[1:].replace('_', '')
    if re.search(r'[xXzZ]', digits):
        raise EcoError(f'constant {text} holds X or Z')
    number = int(digits, {'b': 2, 'h': 16, 'd': 10, 'o': 8}[base])
    width = int(width) if width else 32
    return [(number >> bit) & 1 for bit in range(width - 1, -1, -1)]


class Netlist:
    """A flat netlist of cells, in bits: every net and pin is one bit."""

    def __init__(self, path, top, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.read(path, top)
        self.connect()

    def read(self, path, top):
        with open(path) as stream:
            tokens = tokenize(stream.read())
        self.tokens = tokens
        self.position = 0
        found = False
        while self.position < len(tokens):
            if self.take() == ('name', 'module'):
                name = self.take()[1]
                if name != top:
                    raise EcoError(f'{path}: module {name} besides {top}, the netlist must be flat')
                found = True
                self.read_module()
        if not found:
            raise EcoError(f'{path}: no module {top}')
        del self.tokens

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise EcoError(f'{self.path}: expected {value!r}, found {token[1]!r}')

    def read_module(self):
        if self.peek()[1] == '(':
            self.take()
            while self.take()[1] != ')':
                pass
        self.expect(';')
        while True:
            kind, word = self.take()
            if word == 'endmodule':
                return
            if word in ('input', 'output', 'inout', 'wire'):
                self.read_declaration(word)
            elif word == 'assign':
                raise EcoError(f'{self.path}: assign statements are not handled')
            elif kind == 'name':
                self.read_instance(word)
            else:
                raise EcoError(f'{self.path}: unexpected {word!r}')

    def read_range(self):
        if self.peek()[1] != '[':
            return None
        self.take()
        first = int(self.take()[1])
        self.expect(':')
        last = int(self.take()[1])
        self.expect(']')
        return first, last

    def read_declaration(self, kind):
        bounds = self.read_range()
        while True:
            name = self.take()[1]
            if bounds:
                self.ranges[name] = bounds
            if kind != 'wire':
                first, last = bounds if bounds else (None, None)
                if bounds:
                    step = -1 if first >= last else 1
                    bits = [f'{name}[{index}]' for index in range(first, last + step, step)]
                else:
                    bits = [name]
                for bit in bits:
                    self.ports[bit] = kind
                    self.port_order.append(bit)
            word = self.take()[1]
            if word == ';':
                return
            if word != ',':
                raise EcoError(f'{self.path}: bad declaration near {name}')

    def read_expression(self):
        kind, word = self.take()
        if word == '{':
            bits = []
            while True:
                bits.extend(self.read_expression())
                word = self.take()[1]
                if word == '}':
                    return bits
                if word != ',':
                    raise EcoError(f'{self.path}: bad concatenation')
        if kind == 'constant':
            return [CONSTANT_NETS[bit] for bit in constant_bits(word)]
        if kind != 'name':
            raise EcoError(f'{self.path}: unexpected {word!r} in a connection')
        if self.peek()[1] == '[':
            self.take()
            first = int(self.take()[1])
            if self.peek()[1] == ':':
                self.take()
                last = int(self.take()[1])
                self.expect(']')
                step = -1 if first >= last else 1
                return [f'{word}[{index}]' for index in range(first, last + step, step)]
            self.expect(']')
            return [f'{word}[{first}]']
        if word in self.ranges:
            first, last = self.ranges[word]
            step = -1 if first >= last else 1
            return [f'{word}[{index}]' for index in range(first, last + step, step)]
        return [word]

    def read_instance(self, master):
        if self.peek()[1] == '#':
            raise EcoError(f'{self.path}: parameters on {master} are not handled')
        name = self.take()[1]
        self.expect('(')
        pins = {}
        if self.peek()[1] != ')':
            while True:
                self.expect('.')
                pin = self.take()[1]
                self.expect('(')
                bits = [] if self.peek()[1] == ')' else self.read_expression()
                self.expect(')')
                self.bind(name, master, pin, bits, pins)
                word = self.take()[1]
                if word == ')':
                    break
                if word != ',':
                    raise EcoError(f'{self.path}: bad pin list of {name}')
        else:
            self.take()
        self.expect(';')
        if name in self.instances:
            raise EcoError(f'{self.path}: instance {name} twice')
        self.instances[name] = {'master': master, 'pins': pins}

    def bind(self, name, master, pin, bits, pins):
        if PHYSICAL_PATTERN.match(master):
            return
        indices = self.library.bus_bits(master, pin)
        if indices:
            if len(indices) != len(bits):
                raise EcoError(f'{self.path}: {name}/{pin} has {len(bits)} bits for {len(indices)}')
            for index, bit in zip(reversed(indices), bits):
                pins[f'{pin}[{index}]'] = bit
        elif len(bits) > 1:
            raise EcoError(f'{self.path}: {name}/{pin} gets {len(bits)} bits')
        elif bits:
            self.library.direction(master, pin)
            pins[pin] = bits[0]

    def connect(self):
        for port, kind in self.ports.items():
            if kind == 'input':
                self.set_driver(port, ('port', port))
            elif kind == 'output':
                self.loads[port].append(('port', port))
            else:
                raise EcoError(f'{self.path}: inout port {port} is not handled')
        for value, net in CONSTANT_NETS.items():
            self.drivers[net] = ('const', value)
        for name, instance in self.instances.items():
            master = instance['master']
            for pin, net in instance['pins'].items():
                direction = self.library.direction(master, pin)
                if direction == 'OUTPUT':
                    if net in CONSTANT_NETS.values():
                        raise EcoError(f'{self.path}: output {name}/{pin} is tied to a constant')
                    self.set_driver(net, ('inst', name, pin))
                elif direction == 'INPUT':
                    self.loads[net].append(('inst', name, pin))
                else:
                    raise EcoError(f'{self.path}: {direction} pin {name}/{pin} is not handled')

    def set_driver(self, net, driver):
        if net in self.drivers:
            raise EcoError(f'{self.path}: net {net} has two drivers')
        self.drivers[net] = driver

    def master(self, name):
        return self.instances[name]['master']

    def net(self, name, pin):
        return self.instances[name]['pins'].get(pin)

    def inputs(self, name):
        master = self.master(name)
        return {pin: net for pin, net in self.instances[name]['pins'].items()
                if self.library.direction(master, pin) == 'INPUT'}

    def outputs(self, name):
        master = self.master(name)
        return {pin: net for pin, net in self.instances[name]['pins'].items()
                if self.library.direction(master, pin) == 'OUTPUT'}

    def kind(self, name):
        master = self.master(name)
        if FLOP_PATTERN.match(master):
            return 'flop'
        if CLOCK_GATE_PATTERN.match(master):
            return 'clock_gate'
        if family(master) in TIE_VALUES:
            return 'tie'
        if self.library.is_macro(master):
            return 'macro'
        if BUFFER_PATTERN.match(master):
            return 'buffer'
        if STORAGE_PATTERN.match(master):
            raise EcoError(f'{self.path}: {name} is a {master}, which this patch does not handle')
        return 'logic'

    def flops(self):
        return {register_base(name): name for name in self.instances if self.kind(name) == 'flop'}


# ------------------------------------------------------------------------------
# Structural cone keys
# ------------------------------------------------------------------------------

PATTERN_BLOCKS = [(4096, 1, 0), (1024, 3, 'and'), (1024, 3, 'or'), (1024, 4, 'and'), (1024, 4, 'or')]
PATTERNS       = sum(block[0] for block in PATTERN_BLOCKS)


class Cones:
    """Two views of a net's cone back to registers, ports, macros, clock
    gates and constants. key() numbers its structure with names left out,
    buffers seen through and drive strengths ignored; equal numbers in two
    netlists mean equal cones. signature() simulates it on random patterns
    of the leaves, which are named alike in both netlists; different
    signatures mean different functions."""

    def __init__(self, functions):
        self.table = {}
        self.functions = functions
        self.mask = (1 << PATTERNS) - 1
        self.leaf_values = {}

    def leaf_value(self, leaf):
        if leaf[0] == 'const':
            return self.mask if leaf[1] else 0
        if leaf not in self.leaf_values:
            # Sparse and dense blocks reach wide AND and OR terms, such as a
            # counter at all ones, that plain random patterns seldom hit.
            generator = random.Random(hashlib.sha256(repr(leaf).encode()).digest())
            value = 0
            offset = 0
            for count, draws, mode in PATTERN_BLOCKS:
                bits = generator.getrandbits(count)
                for _ in range(draws - 1):
                    if mode == 'and':
                        bits &= generator.getrandbits(count)
                    else:
                        bits |= generator.getrandbits(count)
                value |= bits << offset
                offset += count
            self.leaf_values[leaf] = value
        return self.leaf_values[leaf]

    def signature(self, netlist, net, memo):
        if net in memo:
            if memo[net] is None:
                raise EcoError(f'{netlist.path}: combinational loop through {net}')
            return memo[net]
        leaf = self.leaf(netlist, net)
        if leaf is not None:
            memo[net] = self.leaf_value(leaf)
            return memo[net]
        memo[net] = None
        name, pin = netlist.drivers[net][1], netlist.drivers[net][2]
        inputs = netlist.inputs(name)
        values = {input_pin: self.signature(netlist, input_net, memo) for input_pin, input_net in inputs.items()}
        if netlist.kind(name) == 'buffer':
            value = values['A']
        else:
            value = self.functions.get(netlist.master(name), pin)(values, self.mask) & self.mask
        memo[net] = value
        return value

    def number(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def leaf(self, netlist, net):
        driver = netlist.drivers.get(net)
        if driver is None:
            raise EcoError(f'{netlist.path}: net {net} has no driver')
        if driver[0] == 'const':
            return ('const', driver[1])
        if driver[0] == 'port':
            return ('port', driver[1])
        name, pin = driver[1], driver[2]
        kind = netlist.kind(name)
        if kind == 'flop':
            return ('register', register_base(name), reset_value(name), pin)
        if kind == 'clock_gate':
            return ('clock_gate', name, pin)
        if kind == 'macro':
            return ('macro', name, pin)
        if kind == 'tie':
            return ('const', TIE_VALUES[family(netlist.master(name))][1])
        return None

    def key(self, netlist, net, memo):
        if net in memo:
            if memo[net] is None:
                raise EcoError(f'{netlist.path}: combinational loop through {net}')
            return memo[net]
        leaf = self.leaf(netlist, net)
        if leaf is not None:
            memo[net] = self.number(leaf)
            return memo[net]
        memo[net] = None
        name, pin = netlist.drivers[net][1], netlist.drivers[net][2]
        inputs = netlist.inputs(name)
        if netlist.kind(name) == 'buffer':
            value = self.key(netlist, inputs['A'], memo)
        else:
            master = family(netlist.master(name))
            children = {input_pin: self.key(netlist, input_net, memo)
                        for input_pin, input_net in inputs.items()}
            for pattern, groups in SYMMETRIC_GROUPS:
                if pattern.match(master):
                    for group in groups:
                        present = [p for p in group if p in children]
                        ordered = sorted(children[p] for p in present)
                        children.update(zip(present, ordered))
            value = self.number((master, pin, tuple(sorted(children.items()))))
        memo[net] = value
        return value


def cone_cells(netlist, nets):
    """Logic cells and buffers between the given nets and the leaves."""
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] != 'inst':
            continue
        if netlist.kind(driver[1]) not in ('logic', 'buffer'):
            continue
        cells.add(driver[1])
        stack.extend(netlist.inputs(driver[1]).values())
    return cells


# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

def endpoints(netlist):
    """Every pin whose cone is compared: register and clock gate data pins,
    macro inputs and outputs of the block, by a name common to both
    synthesis netlists."""
    points = {}
    for name in netlist.instances:
        kind = netlist.kind(name)
        if kind == 'flop':
            for pin in FLOP_DATA_PINS + FLOP_TREE_PINS:
                points[('register', register_base(name), pin)] = (name, pin)
        elif kind == 'clock_gate':
            for pin in GATE_DATA_PINS + GATE_TREE_PINS:
                points[('clock_gate', name, pin)] = (name, pin)
        elif kind == 'macro':
            for pin in netlist.inputs(name):
                points[('macro', name, pin)] = (name, pin)
    for port, kind in netlist.ports.items():
        if kind == 'output':
            points[('port', port, '')] = ('port', port)
    return points


def endpoint_net(netlist, where):
    if where[0] == 'port':
        return where[1]
    return netlist.net(*where)


def clock_source(netlist, net):
    """The clock port behind a net, through buffers and clock gates."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == 'port':
            return driver[1]
        if driver[0] != 'inst':
            return None
        kind = netlist.kind(driver[1])
        if kind == 'clock_gate':
            net = netlist.net(driver[1], 'CLK')
        elif kind == 'buffer':
            net = netlist.net(driver[1], 'A')
        else:
            return None
    return None


def describe_clock(netlist, net):
    driver = netlist.drivers.get(net)
    if driver and driver[0] == 'inst' and netlist.kind(driver[1]) == 'clock_gate':
        return f'gated by {driver[1]}'
    if driver and driver[0] == 'port':
        return f'plain {driver[1]}'
    return f'net {net}'


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

class Patch:
    def __init__(self, released, patched, final, functions, prefix, whole_cones=False):
        self.released = released
        self.patched = patched
        self.final = final
        self.prefix = prefix
        self.whole_cones = whole_cones
        self.cones = Cones(functions)
        self.taken = []
        self.new_cells = []
        self.new_nets = []
        self.connections = []
        self.reconnections = []
        self.port_moves = []
        self.removed_cells = []
        self.removed_nets = []
        self.changed_nets = set()
        self.expected = []
        self.new_flops = []
        self.open_pins = []
        self.cone_map = {}
        self.leaf_nets = {}
        self.final_names = set(final.instances)
        self.final_net_names = set(final.drivers) | set(final.loads)
        self.tie_count = 0
        self.leaf_loads = Counter()
        self.lost_loads = []
        self.orphans = []
        self.created_nets = set()
        self.proven = {}
        self.proved = 0
        self.refused = Counter()
        self.patched_supports = {}
        self.final_supports = {}
        self.plan = {}
        self.swept = False
        self.reused_pins = []
        self.inverters = {}
        self.inverter_count = 0
        self.spilled = []

    # names

    def new_instance_name(self, name):
        candidate = self.prefix + re.sub(r'[^A-Za-z0-9_.\[\]$]', '_', name)
        if candidate in self.final_names:
            raise EcoError(f'instance name {candidate} exists in the released netlist')
        self.final_names.add(candidate)
        return candidate

    def new_net_name(self, name):
        candidate = re.sub(r'[^A-Za-z0-9_.\[\]$]', '_', name)
        if not candidate.startswith(self.prefix):
            candidate = self.prefix + candidate
        while candidate in self.final_net_names:
            candidate += '_'
        self.final_net_names.add(candidate)
        self.new_nets.append(candidate)
        self.created_nets.add(candidate)
        return candidate

    # selection

    def compare(self):
        released_points = endpoints(self.released)
        patched_points = endpoints(self.patched)
        self.released_points = released_points
        self.released_memo, self.patched_memo = {}, {}
        self.released_values, self.patched_values = {}, {}
        self.simulated_equal = []

        removed = [point for point in released_points if point not in patched_points]
        if removed:
            names = ', '.join(f'{p[1]}/{p[2]}' if p[2] else p[1] for p in removed[:5])
            raise EcoError(f'{len(removed)} endpoints of the release are gone from the patched netlist '
                           f'({names}); only added and changed registers are handled')

        for point, where in sorted(patched_points.items()):
            kind, name, pin = point
            net = endpoint_net(self.patched, where)
            if point not in released_points:
                if kind != 'register':
                    raise EcoError(f'new {kind} {name} in the patched netlist; only new registers are handled')
                if pin in FLOP_DATA_PINS:
                    self.taken.append((point, 'new', where, None))
                continue
            released_net = endpoint_net(self.released, released_points[point])
            if (net is None) != (released_net is None):
                raise EcoError(f'{name}/{pin} is open in one synthesis netlist only')
            if net is None:
                continue
            if self.cones.key(self.released, released_net, self.released_memo) == \
                    self.cones.key(self.patched, net, self.patched_memo):
                continue
            if self.released_signature(released_net) == self.patched_signature(net):
                self.simulated_equal.append(point)
                continue
            if pin in FLOP_TREE_PINS or pin in GATE_TREE_PINS:
                raise EcoError(f'the clock, reset or scan enable of {name} ({pin}) changes, '
                               f'which this patch does not handle')
            self.taken.append((point, 'cone changed', where, released_net))

    def released_signature(self, net):
        return self.cones.signature(self.released, net, self.released_values)

    def patched_signature(self, net):
        return self.cones.signature(self.patched, net, self.patched_values)

    def reason_text(self, reason, where, released_net):
        patched_net = endpoint_net(self.patched, where)
        patched_size = len(cone_cells(self.patched, [patched_net])) if patched_net else 0
        if reason == 'new':
            return f'new register, cone of {patched_size} cells'
        released_size = len(cone_cells(self.released, [released_net])) if released_net else 0
        differ = bin(self.released_signature(released_net) ^ self.patched_signature(patched_net)).count('1')
        return (f'cone changed, {released_size} cells released and {patched_size} patched, '
                f'differs in {differ} of {PATTERNS} patterns')

    # final netlist helpers

    def final_flop(self, base):
        name = self.final_flops.get(base)
        if name is None:
            raise EcoError(f'register {base} has no flip-flop in the final netlist')
        return name

    def clock_tree_cells(self):
        """Buffers and inverters in front of clock pins, never removed."""
        cells = set()
        stack = []
        for name in self.final.instances:
            kind = self.final.kind(name)
            if kind in ('flop', 'clock_gate'):
                stack.append(self.final.net(name, 'CLK'))
            elif kind == 'macro':
                for pin, net in self.final.inputs(name).items():
                    if 'CLK' in pin:
                        stack.append(net)
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.final.drivers.get(net)
            if not driver or driver[0] != 'inst':
                continue
            name = driver[1]
            master = self.final.master(name)
            if BUFFER_PATTERN.match(master) or INVERTER_PATTERN.match(master):
                cells.add(name)
                stack.extend(self.final.inputs(name).values())
        return cells

    def input_buffer_master(self):
        masters = Counter()
        for port, kind in self.final.ports.items():
            if kind != 'input':
                continue
            loads = self.final.loads.get(port, [])
            if len(loads) == 1 and loads[0][0] == 'inst' and self.final.kind(loads[0][1]) == 'buffer':
                masters[self.final.master(loads[0][1])] += 1
        return masters.most_common(1)[0][0] if masters else None

    # leaves

    def tie(self, value):
        """A tie cell of its own for each constant pin, as the release has."""
        self.tie_count += 1
        name = self.new_instance_name(f'tie_{self.tie_count}')
        net = self.new_net_name(f'{self.prefix}tie_{self.tie_count}')
        master = TIE_MASTERS[value]
        self.new_cells.append((name, master, 'tie'))
        self.connections.append((name, TIE_VALUES[master][0], net))
        return net

    def leaf_net(self, net):
        """The final net that carries the patched netlist's leaf net."""
        if net in self.leaf_nets:
            return self.leaf_nets[net]
        driver = self.patched.drivers[net]
        if driver[0] == 'port':
            final_net = self.port_net(driver[1])
        else:
            name, pin = driver[1], driver[2]
            kind = self.patched.kind(name)
            if kind == 'flop':
                base = register_base(name)
                if base in self.new_registers:
                    final_net = self.new_registers[base]['q']
                else:
                    final_net = self.final.net(self.final_flop(base), pin)
            elif kind in ('clock_gate', 'macro'):
                if name not in self.final.instances:
                    raise EcoError(f'{kind} {name} is not in the final netlist')
                final_net = self.final.net(name, pin)
            else:
                raise EcoError(f'{net} is no leaf')
            if final_net is None:
                raise EcoError(f'{name}/{pin} is open in the final netlist')
        self.leaf_nets[net] = final_net
        return final_net

    def port_net(self, port):
        if self.final.ports.get(port) != 'input':
            raise EcoError(f'input {port} is not in the final netlist')
        loads = self.final.loads.get(port, [])
        buffers = [load for load in loads if load[0] == 'inst' and self.final.kind(load[1]) == 'buffer']
        if len(loads) == 1 and buffers:
            return self.final.net(buffers[0][1], 'X')
        if loads:
            return port

        # The release reads no bit of this port, so it gets an input buffer
        # as the flow gave every port that is read.
        master = self.input_buffer_master()
        if master is None:
            return port
        # The cell and its net get different names, since a netlist reader
        # refuses a cell named as a net.
        name = self.new_instance_name('inbuf_' + re.sub(r'\W', '_', port))
        net = self.new_net_name(f'{self.prefix}input_' + re.sub(r'\W', '_', port))
        self.new_cells.append((name, master, 'input buffer'))
        self.connections.append((name, 'A', port))
        self.connections.append((name, 'X', net))
        self.changed_nets.add(port)
        self.expected.append((name, 'A', 'port', port))
        return net

    def final_net_of(self, net):
        """The final net for a patched net read by a new or moved pin."""
        if net in self.cone_map:
            return self.cone_map[net]
        driver = self.patched.drivers.get(net)
        if driver is None:
            raise EcoError(f'patched net {net} has no driver')
        if driver[0] == 'const':
            return self.tie(driver[1])
        if driver[0] == 'inst' and self.patched.kind(driver[1]) == 'tie':
            return self.tie(TIE_VALUES[family(self.patched.master(driver[1]))][1])

        # The inputs of a cell copied while the cones are built are planned
        # when they are first read.
        if not self.whole_cones and net not in self.plan:
            self.plan_net(net, set())
        if self.plan.get(net) == 'copy':
            self.copy_cell(driver[1])
            return self.cone_map[net]

        # Where every released net of the function is full, the patched cell
        # is copied after all, and its copy takes the remaining loads.
        if self.plan.get(net) in ('reuse', 'invert'):
            candidates = self.matches(net) if self.plan[net] == 'reuse' else self.complements(net)
            if self.leaf_state(net) is None and all(self.fanout(c) >= FANOUT_LIMIT for c in candidates):
                self.copy_cell(driver[1])
                return self.cone_map[net]
            if self.plan[net] == 'reuse':
                return self.reuse_net(net, candidates, False)
            return self.inverter(net)
        final_net = self.leaf_net(net)
        if final_net not in self.new_nets:
            self.changed_nets.add(final_net)
            self.leaf_loads[final_net] += 1
        return final_net

    def expect_driver(self, instance, pin, net, final_net):
        """What the check must find behind a new or moved pin, in the final
        netlist's names and from the patched netlist alone. A reused net is
        named by its released driver, an inverted one by its inverter."""
        if net in self.inverters and final_net == self.cone_map.get(net):
            self.expected.append((instance, pin, 'cell', f'{self.inverters[net]}/Y'))
            return
        if self.plan.get(net) == 'reuse' and final_net not in self.created_nets:
            driver = self.final.drivers[final_net]
            self.expected.append((instance, pin, 'cell', f'{driver[1]}/{driver[2]}'))
            return
        driver = self.patched.drivers[net]
        if driver[0] == 'const':
            self.expected.append((instance, pin, 'const', str(driver[1])))
        elif driver[0] == 'port':
            self.expected.append((instance, pin, 'port', driver[1]))
        else:
            name, driver_pin = driver[1], driver[2]
            kind = self.patched.kind(name)
            if kind == 'tie':
                value = TIE_VALUES[family(self.patched.master(name))][1]
                self.expected.append((instance, pin, 'const', str(value)))
            elif kind == 'flop':
                base = register_base(name)
                target = name if base in self.new_registers else self.final_flop(base)
                self.expected.append((instance, pin, 'cell', f'{target}/{driver_pin}'))
            elif kind in ('clock_gate', 'macro'):
                self.expected.append((instance, pin, 'cell', f'{name}/{driver_pin}'))
            else:
                self.expected.append((instance, pin, 'cell', f'{self.cell_names[name]}/{driver_pin}'))

    # reuse of released nets

    def index_released(self):
        """Final nets by their simulated function, on the same leaf patterns
        as the patched cones. Ports, constants, nets without loads, the
        released cones that the change leaves dead and the buffers in front
        of changed pins, which carry the new function, are left out."""
        dead, passed, loads = self.dead_cells()
        self.remaining_loads = {net: len(items) for net, items in loads.items()}
        self.tree = self.tree_nets()
        self.final_values = {}
        self.released_index = defaultdict(list)
        for net, driver in self.final.drivers.items():
            if driver[0] != 'inst' or net in self.final.ports or net in passed:
                continue
            if driver[1] in dead or self.final.kind(driver[1]) == 'tie' or not self.final.loads.get(net):
                continue
            value = self.cones.signature(self.final, net, self.final_values)
            if value in (0, self.cones.mask):
                continue
            self.released_index[value].append(net)

    def dead_cells(self):
        """Released cells that the changed endpoints alone leave without
        loads, as the sweep will find them."""
        loads = {net: list(items) for net, items in self.final.loads.items()}
        work = []
        passed = set()
        for point, reason, _, _ in self.taken:
            if reason != 'cone changed':
                continue
            net, load, chain = self.endpoint_load(point)
            passed.update(chain)
            loads[net].remove(load)
            driver = self.final.drivers.get(net)
            if driver and driver[0] == 'inst':
                work.append(driver[1])
        dead = set()
        while work:
            name = work.pop()
            if name in dead or not self.removable(name):
                continue
            if any(loads.get(net) for net in self.driven_nets(name)):
                continue
            dead.add(name)
            for pin, net in self.final.inputs(name).items():
                loads[net].remove(('inst', name, pin))
                driver = self.final.drivers.get(net)
                if driver and driver[0] == 'inst':
                    work.append(driver[1])
        return dead, passed, loads

    def tree_nets(self):
        """Nets of the clock, reset and scan trees: those that reach a clock,
        reset or scan enable pin through buffers and inverters, and the
        buffered scan chain connections."""
        stack = []
        for name in self.final.instances:
            kind = self.final.kind(name)
            inputs = self.final.inputs(name)
            if kind == 'flop':
                pins = (('CLK', 'clock'), ('RESET_B', 'reset'), ('SCE', 'scan'), ('SCD', 'chain'))
            elif kind == 'clock_gate':
                pins = (('CLK', 'clock'), ('SCE', 'scan'))
            elif kind == 'macro':
                pins = tuple((pin, 'clock') for pin in inputs if 'CLK' in pin)
            else:
                continue
            stack.extend((inputs[pin], label) for pin, label in pins if inputs.get(pin))
        tree = {}
        seen = set()
        while stack:
            net, label = stack.pop()
            if (net, label) in seen:
                continue
            seen.add((net, label))
            driver = self.final.drivers.get(net)
            repeater = (driver is not None and driver[0] == 'inst'
                        and (BUFFER_PATTERN.match(self.final.master(driver[1]))
                             or INVERTER_PATTERN.match(self.final.master(driver[1]))))
            # A net that also feeds logic, such as a register output that
            # reaches the next scan input, stays a data net.
            if label == 'chain' and not self.chain_only(net, {}):
                continue
            tree.setdefault(net, 'scan' if label == 'chain' else label)
            if repeater:
                stack.extend((input_net, label) for input_net in self.final.inputs(driver[1]).values())
            elif label == 'clock' and driver and driver[0] == 'inst' and \
                    self.final.kind(driver[1]) == 'clock_gate':
                stack.append((self.final.net(driver[1], 'CLK'), label))
        return tree

    def chain_only(self, net, memo):
        """Whether every load of the net is a scan input, directly or
        through repeaters."""
        if net not in memo:
            memo[net] = False
            result = bool(self.final.loads.get(net))
            for load in self.final.loads.get(net, []):
                if load[0] != 'inst':
                    result = False
                elif self.final.kind(load[1]) == 'flop':
                    result = result and load[2] in FLOP_SCAN_PINS
                elif BUFFER_PATTERN.match(self.final.master(load[1])) or \
                        INVERTER_PATTERN.match(self.final.master(load[1])):
                    result = result and all(self.chain_only(output, memo)
                                            for output in self.final.outputs(load[1]).values())
                else:
                    result = False
            memo[net] = result
        return memo[net]

    def matches(self, net):
        return self.equal_nets(net, False)

    def complements(self, net):
        return self.equal_nets(net, True)

    def equal_nets(self, net, inverted):
        """Released nets of the same simulated function that also read the
        same leaves and agree on every pattern of them."""
        key = (net, inverted)
        if key not in self.proven:
            value = self.patched_signature(net) ^ (self.cones.mask if inverted else 0)
            self.proven[key] = [candidate for candidate in self.released_index.get(value, [])
                                if self.prove(net, candidate, inverted)]
        return self.proven[key]

    def support(self, netlist, net, memo):
        """Leaves that a net reads, constants left out"""
        if net not in memo:
            memo[net] = frozenset()
            leaf = self.cones.leaf(netlist, net)
            if leaf is not None:
                memo[net] = frozenset() if leaf[0] == 'const' else frozenset([leaf])
            else:
                inputs = netlist.inputs(netlist.drivers[net][1]).values()
                memo[net] = frozenset().union(*(self.support(netlist, input_net, memo) for input_net in inputs))
        return memo[net]

    def prove(self, net, candidate, inverted):
        """A match of random patterns is kept only if both nets read the
        same leaves, few enough to try every pattern of them."""
        leaves = self.support(self.patched, net, self.patched_supports)
        if leaves != self.support(self.final, candidate, self.final_supports):
            self.refused['other leaves'] += 1
            return False
        if len(leaves) > PROOF_LEAVES:
            self.refused[f'over {PROOF_LEAVES} leaves'] += 1
            return False
        count = 1 << len(leaves)
        cones = Cones(self.cones.functions)
        cones.mask = (1 << count) - 1
        for index, leaf in enumerate(sorted(leaves, key=repr)):
            width = 1 << index
            value = ((1 << width) - 1) << width
            span = 2 * width
            while span < count:
                value |= value << span
                span *= 2
            cones.leaf_values[leaf] = value
        patched = cones.signature(self.patched, net, {})
        final = cones.signature(self.final, candidate, {})
        if patched != (final ^ cones.mask if inverted else final):
            self.refused['differ'] += 1
            return False
        self.proved += 1
        return True

    def leaf_state(self, net):
        driver = self.patched.drivers.get(net)
        if driver is None:
            raise EcoError(f'patched net {net} has no driver')
        if driver[0] == 'const':
            return 'tie'
        if driver[0] == 'port':
            return 'leaf'
        kind = self.patched.kind(driver[1])
        if kind == 'tie':
            return 'tie'
        if kind in ('flop', 'clock_gate', 'macro'):
            return 'leaf'
        return None

    def plan_cones(self, nets):
        """Patched cells to copy: a net that a released net computes is
        reused, one that only a complement computes gets an inverter if its
        copy takes more cells, and the others are copied."""
        cells = set()
        for net in nets:
            self.plan_net(net, cells)
        return cells

    def plan_net(self, net, cells):
        if net in self.plan:
            return
        # Leaves take the same choice, so that their loads spread over the
        # released copies of a register output or port.
        state = self.leaf_state(net)
        if state in (None, 'leaf') and self.matches(net):
            state = 'reuse'
        elif state is None:
            if self.complements(net) and self.copy_cost(net, set()) > 1:
                state = 'invert'
            else:
                state = 'copy'
        self.plan[net] = state
        if state == 'copy':
            name = self.patched.drivers[net][1]
            cells.add(name)
            for _, input_net in sorted(self.patched.inputs(name).items()):
                self.plan_net(input_net, cells)

    def copy_cost(self, net, seen):
        """New cells that a copy of the net would take, planned ones free"""
        if net in seen:
            return 0
        seen.add(net)
        state = self.plan.get(net) or self.leaf_state(net)
        if state == 'tie':
            return 1
        if state is not None or self.matches(net):
            return 0
        name = self.patched.drivers[net][1]
        cost = 1 + sum(self.copy_cost(input_net, seen) for input_net in self.patched.inputs(name).values())
        return min(cost, 1) if self.complements(net) else cost

    def fanout(self, net):
        """Loads after the patch: the released ones that the sweep leaves,
        counted ahead of it while cones are built, and the new ones."""
        if self.swept:
            return len(self.final.loads.get(net, [])) + self.leaf_loads[net]
        return self.remaining_loads.get(net, 0) + self.leaf_loads[net]

    def reuse_score(self, net):
        """Within the fanout limit first, then off the clock, reset and scan
        trees, not behind a delay cell, already rerouted, fewest loads."""
        driver = self.final.drivers[net]
        return (self.fanout(net) + 1 > FANOUT_LIMIT, net in self.tree,
                bool(DELAY_PATTERN.match(self.final.master(driver[1]))),
                net not in self.changed_nets, self.fanout(net), net)

    def reuse_net(self, net, candidates, inverted):
        """The best released net for one more load"""
        best = min(candidates, key=self.reuse_score)
        self.leaf_loads[best] += 1
        self.changed_nets.add(best)
        self.reused_pins.append((net, best, inverted))
        return best

    def inverter(self, net):
        self.inverter_count += 1
        name = self.new_instance_name(f'invert_{self.inverter_count}')
        output = self.new_net_name(f'{self.prefix}invert_{self.inverter_count}')
        self.cone_map[net] = output
        self.inverters[net] = name
        self.new_cells.append((name, INVERTER_MASTER, 'inverter'))
        self.connections.append((name, 'Y', output))
        source = self.reuse_net(net, self.complements(net), True)
        self.connections.append((name, 'A', source))
        driver = self.final.drivers[source]
        self.expected.append((name, 'A', 'cell', f'{driver[1]}/{driver[2]}'))
        return output

    def reuse_kind(self, net, final_net):
        """logic for a patched gate left uncopied, leaf for a register,
        port or macro output read on its own net, and repeater for one
        read on a released buffer of it."""
        if self.leaf_state(net) is None:
            return 'logic'
        source = self.patched.drivers[net]
        driver = self.final.drivers[final_net]
        if source[0] == 'port':
            own = self.final.kind(driver[1]) == 'buffer' and self.final.net(driver[1], 'A') == source[1]
        elif self.patched.kind(source[1]) == 'flop':
            own = driver[1] == self.final_flops.get(register_base(source[1]))
        else:
            own = driver[1] == source[1]
        return 'leaf' if own else 'repeater'

    def reuse_rows(self):
        """One row a released net read by new pins in place of a patched
        one, with its fanout after the patch"""
        rows = {}
        order = ('leaf', 'repeater', 'logic')
        for net, final_net, inverted in self.reused_pins:
            row = rows.setdefault(final_net, {'patched': set(), 'pins': 0, 'functions': set(), 'kind': 'leaf'})
            row['functions'].add('complement' if inverted else 'equal')
            row['patched'].add(net)
            row['pins'] += 1
            row['kind'] = max(row['kind'], self.reuse_kind(net, final_net), key=order.index)
        result = []
        for final_net, row in sorted(rows.items()):
            driver = self.final.drivers[final_net]
            result.append((final_net, row['kind'], f'{driver[1]}/{driver[2]}', self.tree.get(final_net, '-'),
                           ' '.join(sorted(row['functions'])), row['pins'],
                           self.fanout(final_net), ' '.join(sorted(row['patched']))))
        return result

    # build

    def build(self):
        self.final_flops = self.final.flops()
        self.protected = self.clock_tree_cells()

        # new registers first, so that cones can read their outputs
        self.new_registers = {}
        for point, reason, where, _ in self.taken:
            if reason != 'new':
                continue
            name = where[0]
            base = register_base(name)
            if name in self.final_names:
                raise EcoError(f'new register {name} exists in the final netlist')
            self.final_names.add(name)
            q_net = self.patched.net(name, 'Q')
            self.new_registers[base] = {'name': name, 'q': self.new_net_name(q_net or f'{name}_q')}

        cone_nets = []
        for point, reason, where, _ in self.taken:
            net = endpoint_net(self.patched, where)
            if net is not None:
                cone_nets.append(net)
        if self.whole_cones:
            cells = cone_cells(self.patched, cone_nets)
        else:
            self.index_released()
            cells = self.plan_cones(cone_nets)
        self.cell_names = {}
        for name in self.patched.instances:
            if name in cells:
                self.cell_names[name] = self.new_instance_name(name)
        for name in self.cell_names:
            for pin, net in self.patched.outputs(name).items():
                self.cone_map[net] = self.new_net_name(net)

        # cone cells
        for name, new_name in list(self.cell_names.items()):
            self.add_cell(name, new_name)

        # new flip-flops
        for base, record in self.new_registers.items():
            self.build_new_flop(base, record)

        # changed endpoints
        for point, reason, where, _ in self.taken:
            if reason == 'cone changed':
                self.reconnect(point, where)

        self.sweep()

    def add_cell(self, name, new_name):
        self.new_cells.append((new_name, self.patched.master(name), 'logic'))
        for pin, net in sorted(self.patched.outputs(name).items()):
            self.connections.append((new_name, pin, self.cone_map[net]))
        for pin, net in sorted(self.patched.inputs(name).items()):
            final_net = self.final_net_of(net)
            self.connections.append((new_name, pin, final_net))
            self.expect_driver(new_name, pin, net, final_net)

    def copy_cell(self, name):
        """A patched cell copied while the cones are built"""
        new_name = self.new_instance_name(name)
        self.cell_names[name] = new_name
        for pin, net in self.patched.outputs(name).items():
            self.cone_map[net] = self.new_net_name(net)
        self.spilled.append(name)
        self.add_cell(name, new_name)

    def build_new_flop(self, base, record):
        name = record['name']
        self.new_cells.append((name, NEW_FLOP_MASTER, 'flip-flop'))
        self.connections.append((name, 'Q', record['q']))
        d_net = self.patched.net(name, 'D')
        if d_net is None:
            raise EcoError(f'new register {name} has no D')
        final_net = self.final_net_of(d_net)
        self.connections.append((name, 'D', final_net))
        self.expect_driver(name, 'D', d_net, final_net)

        tree = {}
        for pin in FLOP_TREE_PINS:
            net = self.patched.net(name, pin)
            sibling = self.sibling(base, pin, net)
            sibling_flop = self.final_flop(sibling)
            final_net = self.final.net(sibling_flop, pin)
            self.connections.append((name, pin, final_net))
            self.changed_nets.add(final_net)
            self.leaf_loads[final_net] += 1
            tree[pin] = (net, sibling_flop, final_net)

        # The clock must reach the gate or port of the patched netlist, and
        # the reset the root of its sibling's reset net.
        clock_driver = self.patched.drivers[tree['CLK'][0]]
        if clock_driver[0] == 'port':
            self.expected.append((name, 'CLK', 'root', f'port {clock_driver[1]}'))
        else:
            self.expected.append((name, 'CLK', 'root', f'{clock_driver[1]}/{clock_driver[2]}'))
        self.expected.append((name, 'RESET_B', 'root', f'{tree["RESET_B"][1]}/RESET_B'))

        clock_net = tree['CLK'][0]
        domain = clock_source(self.patched, clock_net)
        if domain is None:
            raise EcoError(f'no clock port behind {name}/CLK')
        root_driver = self.patched.drivers[clock_net]
        if root_driver[0] == 'inst':
            root = self.final.net(root_driver[1], root_driver[2])
        else:
            root = clock_net
        self.new_flops.append({
            'name': name,
            'domain': domain,
            'clock': describe_clock(self.patched, clock_net),
            'clock_root': root,
            'clock_net': tree['CLK'][2],
            'clock_sibling': tree['CLK'][1],
            'reset_net': tree['RESET_B'][2],
        })
        for pin in FLOP_SCAN_PINS:
            self.open_pins.append((name, pin))

    def sibling(self, base, pin, net):
        """A released register whose pin has the same source: one of the same
        unit, on the final net with the fewest loads, of the most similar
        name."""
        target = self.patched_signature(net)
        best = None
        for point, where in self.released_points.items():
            if point[0] != 'register' or point[2] != pin:
                continue
            other = point[1]
            released_net = self.released.net(*where)
            if other not in self.final_flops or released_net is None:
                continue
            if self.released_signature(released_net) != target:
                continue
            final_net = self.final.net(self.final_flops[other], pin)
            if final_net is None:
                continue
            same_unit = base.rpartition('.')[0] == other.rpartition('.')[0]
            shared = len(os.path.commonprefix([base, other]))
            loads = len(self.final.loads.get(final_net, [])) + self.leaf_loads[final_net]
            score = (not same_unit, loads, -shared, other)
            if best is None or score < best[0]:
                best = (score, other)
        if best is None:
            raise EcoError(f'no released register shares the {pin} source of new register {base}')
        return best[1]

    def endpoint_load(self, point):
        """The released net and load pin that the new cone takes over, and
        the nets between that pin and the endpoint."""
        kind, name, pin = point
        if kind == 'register':
            start = (self.final_flop(name), pin)
        elif kind in ('clock_gate', 'macro'):
            start = (name, pin)
        else:
            start = ('port', name)

        # Buffers in front of the pin that serve it alone stay, and the new
        # cone drives the first of them. They hold the released repairs.
        if start[0] == 'port':
            net = name
            load = ('port', name)
        else:
            net = self.final.net(*start)
            load = ('inst',) + start
        passed = []
        while True:
            driver = self.final.drivers.get(net)
            loads = self.final.loads.get(net, [])
            if (driver and driver[0] == 'inst' and self.final.kind(driver[1]) == 'buffer'
                    and loads == [load] and driver[1] not in self.protected):
                passed.append(net)
                net = self.final.net(driver[1], 'A')
                load = ('inst', driver[1], 'A')
            else:
                break
        return net, load, passed

    def reconnect(self, point, where):
        kind, name, pin = point
        patched_net = endpoint_net(self.patched, where)
        net, load, _ = self.endpoint_load(point)

        if patched_net is None:
            raise EcoError(f'{name}/{pin} is open in the patched netlist')
        if load[0] == 'port':
            # An output driven straight from logic gets a buffer of its own
            buffer_name = self.new_instance_name('output_' + re.sub(r'\W', '_', name))
            new_net = self.final_net_of(patched_net)
            old_driver = self.final.drivers[name]
            if old_driver[0] != 'inst' or self.final.loads[name] != [load]:
                raise EcoError(f'output {name} is read inside the block or has no cell driving it')
            self.new_cells.append((buffer_name, self.input_buffer_master() or 'sg13g2_buf_1', 'output buffer'))
            self.connections.append((buffer_name, 'A', new_net))
            self.expect_driver(buffer_name, 'A', patched_net, new_net)
            self.port_moves.append((old_driver[1], old_driver[2], name, buffer_name, 'X'))
            self.final.drivers[name] = ('inst', buffer_name, 'X')
            self.changed_nets.add(name)
            self.orphans.append(old_driver[1])
            return
        instance, instance_pin = load[1], load[2]
        new_net = self.final_net_of(patched_net)
        self.reconnections.append((instance, instance_pin, net, new_net))
        self.expect_driver(instance, instance_pin, patched_net, new_net)
        self.final.loads[net].remove(load)
        self.changed_nets.add(net)
        self.changed_nets.add(new_net)
        self.lost_loads.append(net)

    def removable(self, name):
        kind = self.final.kind(name)
        if kind in ('flop', 'clock_gate', 'macro'):
            return False
        return name not in self.protected

    def driven_nets(self, name):
        """Output nets that the cell still drives."""
        return [net for pin, net in self.final.outputs(name).items()
                if self.final.drivers.get(net) == ('inst', name, pin)]

    def sweep(self):
        """Released cells left without loads go, back to the first one that
        still drives something."""
        work = [self.final.drivers[net][1] for net in self.lost_loads
                if self.final.drivers.get(net, ('',))[0] == 'inst']
        work += self.orphans
        removed = set()
        while work:
            name = work.pop()
            if name in removed or not self.removable(name):
                continue
            nets = self.driven_nets(name)
            if any(self.final.loads.get(net) or self.leaf_loads.get(net) for net in nets):
                continue
            removed.add(name)
            self.removed_cells.append((name, self.final.master(name)))
            for net in nets:
                if net in self.final.ports:
                    raise EcoError(f'{name} would leave port {net} undriven')
                self.removed_nets.append(net)
            for pin, net in self.final.inputs(name).items():
                self.final.loads[net].remove(('inst', name, pin))
                if net in CONSTANT_NETS.values():
                    continue
                self.changed_nets.add(net)
                driver = self.final.drivers.get(net)
                if driver and driver[0] == 'inst':
                    work.append(driver[1])
        self.changed_nets -= set(self.removed_nets)
        self.changed_nets -= set(self.new_nets)
        self.changed_nets -= set(CONSTANT_NETS.values())
        self.swept = True


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def tcl_word(text, created=()):
    """Created names get their brackets escaped, as the database keeps the
    names of the netlist's escaped identifiers; lookups take either form."""
    if re.search(r'[\s{}\\]', text):
        raise EcoError(f'name {text!r} cannot be written as a Tcl word')
    if text in created:
        text = text.replace('[', '\\[').replace(']', '\\]')
    return '{' + text + '}' if re.search(r'[\[\]$;"\\]', text) else text


def write_table(path, header, rows):
    with open(path, 'w') as stream:
        stream.write('\t'.join(header) + '\n')
        for row in rows:
            stream.write('\t'.join(str(value) for value in row) + '\n')


def tcl_rows(rows, created=()):
    return '\n'.join('    ' + ' '.join(tcl_word(str(value), created) for value in row) for row in rows)


def write_script(patch, path, sources):
    created = {name for name, _, _ in patch.new_cells} | set(patch.new_nets)

    def rows(values):
        return tcl_rows(values, created)

    flop_rows = [(flop['name'], flop['domain'], flop['clock_net'], flop['reset_net']) for flop in patch.new_flops]
    lines = f"""# ------------------------------------------------------------------------------
# cone_patch.tcl   Cone patch of the ECO onto the routed database
# ------------------------------------------------------------------------------

# Generated by flow/eco_cones.py from
#   released synthesis  {sources['released']}
#   patched synthesis   {sources['patched']}
#   released layout     {sources['final']}
# Sourced on the released database, it adds the cells unplaced. Scan pins of
# new flip-flops stay open for stitching.

set ::eco_block [ord::get_db_block]

proc eco_instance {{name}} {{
    set instance [$::eco_block findInst $name]
    if {{$instance eq "NULL"}} {{
        error "cone_patch: no instance $name"
    }}
    return $instance
}}

proc eco_net {{name}} {{
    set net [$::eco_block findNet $name]
    if {{$net eq "NULL"}} {{
        error "cone_patch: no net $name"
    }}
    return $net
}}

proc eco_pin {{instance pin}} {{
    set iterm [[eco_instance $instance] findITerm $pin]
    if {{$iterm eq "NULL"}} {{
        error "cone_patch: no pin $instance/$pin"
    }}
    return $iterm
}}

# ------------------------------------------------------------------------------
# Cells and nets
# ------------------------------------------------------------------------------

set ::eco_cells_added {{}}
foreach {{name master}} {{
{rows([(name, master) for name, master, _ in patch.new_cells])}
}} {{
    if {{[$::eco_block findInst $name] ne "NULL"}} {{
        error "cone_patch: instance $name exists already"
    }}
    set library_master [[ord::get_db] findMaster $master]
    if {{$library_master eq "NULL"}} {{
        error "cone_patch: no master $master"
    }}
    odb::dbInst_create $::eco_block $library_master $name
    lappend ::eco_cells_added $name
}}

set ::eco_nets_added {{}}
foreach name {{
{rows([(net,) for net in patch.new_nets])}
}} {{
    if {{[$::eco_block findNet $name] ne "NULL"}} {{
        error "cone_patch: net $name exists already"
    }}
    odb::dbNet_create $::eco_block $name
    lappend ::eco_nets_added $name
}}

# ------------------------------------------------------------------------------
# Connections of the new cells
# ------------------------------------------------------------------------------

foreach {{instance pin net}} {{
{rows(patch.connections)}
}} {{
    set iterm [eco_pin $instance $pin]
    if {{[$iterm getNet] ne "NULL"}} {{
        error "cone_patch: $instance/$pin is connected already"
    }}
    $iterm connect [eco_net $net]
}}

# ------------------------------------------------------------------------------
# Changed pins of the released cells
# ------------------------------------------------------------------------------

# Each pin must still be on its released net, or the database is not the one
# that the patch was made for.
foreach {{instance pin old new}} {{
{rows(patch.reconnections)}
}} {{
    set iterm [eco_pin $instance $pin]
    set net [$iterm getNet]
    if {{$net eq "NULL" || [$net getName] ne $old}} {{
        error "cone_patch: $instance/$pin is not on $old"
    }}
    $iterm disconnect
    $iterm connect [eco_net $new]
}}

foreach {{instance pin port buffer buffer_pin}} {{
{rows(patch.port_moves)}
}} {{
    set iterm [eco_pin $instance $pin]
    set net [$iterm getNet]
    if {{$net eq "NULL" || [$net getName] ne $port}} {{
        error "cone_patch: $instance/$pin does not drive $port"
    }}
    $iterm disconnect
    [eco_pin $buffer $buffer_pin] connect $net
}}

# ------------------------------------------------------------------------------
# Released cells left without loads
# ------------------------------------------------------------------------------

# An antenna diode on a removed net stays in place, unconnected.
set ::eco_cells_removed {{}}
set ::eco_loose_diodes {{}}
foreach {{name master}} {{
{rows(patch.removed_cells)}
}} {{
    set instance [eco_instance $name]
    if {{[[$instance getMaster] getName] ne $master}} {{
        error "cone_patch: $name is not a $master"
    }}
    if {{[$instance isDoNotTouch]}} {{
        error "cone_patch: $name is dont_touch"
    }}
    odb::dbInst_destroy $instance
    lappend ::eco_cells_removed $name
}}

set ::eco_nets_removed {{}}
foreach name {{
{rows([(net,) for net in patch.removed_nets])}
}} {{
    set net [eco_net $name]
    foreach iterm [$net getITerms] {{
        set master [[$iterm getInst] getMaster]
        if {{[$master getType] ne "CORE_ANTENNACELL"}} {{
            error "cone_patch: $name still has the pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }}
        lappend ::eco_loose_diodes [[$iterm getInst] getName]
        $iterm disconnect
    }}
    odb::dbNet_destroy $net
    lappend ::eco_nets_removed $name
}}

global_connect

# ------------------------------------------------------------------------------
# Lists
# ------------------------------------------------------------------------------

# Released nets whose pins changed; their wires are stale.
set ::eco_nets_changed {{
{rows([(net,) for net in sorted(patch.changed_nets)])}
}}

# New flip-flops: name, clock domain, clock net, reset net
set ::eco_flip_flops {{
{rows(flop_rows)}
}}

# Scan pins of the new flip-flops, open for stitching
set ::eco_scan_pins {{
{rows(patch.open_pins)}
}}

puts "cone_patch: [llength $::eco_cells_added] cells added, [llength $::eco_cells_removed] removed,\\
[llength $::eco_nets_changed] nets changed, [llength $::eco_nets_added] added, [llength $::eco_nets_removed] removed"
"""
    with open(path, 'w') as stream:
        stream.write(lines)


def write_outputs(patch, out, sources):
    os.makedirs(out, exist_ok=True)
    write_script(patch, os.path.join(out, 'cone_patch.tcl'), sources)

    register_rows = []
    for (kind, name, pin), reason, where, released_net in patch.taken:
        register_rows.append((kind, name, pin or '-', reason, patch.reason_text(reason, where, released_net)))
    write_table(os.path.join(out, 'registers.tsv'), ('kind', 'name', 'pin', 'reason', 'detail'), register_rows)
    write_table(os.path.join(out, 'cells_added.tsv'), ('name', 'master', 'role'), patch.new_cells)
    write_table(os.path.join(out, 'cells_removed.tsv'), ('name', 'master'), patch.removed_cells)
    net_rows = ([(net, 'added') for net in patch.new_nets]
                + [(net, 'pins changed') for net in sorted(patch.changed_nets)]
                + [(net, 'removed') for net in patch.removed_nets])
    write_table(os.path.join(out, 'nets_changed.tsv'), ('net', 'change'), net_rows)
    write_table(os.path.join(out, 'flip_flops.tsv'),
                ('name', 'domain', 'synthesis_clock', 'clock_root', 'clock_net', 'clock_sibling', 'reset_net'),
                [(f['name'], f['domain'], f['clock'], f['clock_root'], f['clock_net'], f['clock_sibling'],
                  f['reset_net']) for f in patch.new_flops])
    write_table(os.path.join(out, 'expected.tsv'), ('instance', 'pin', 'kind', 'source'), patch.expected)
    write_table(os.path.join(out, 'open_pins.tsv'), ('instance', 'pin'), patch.open_pins)
    write_table(os.path.join(out, 'simulated_equal.tsv'), ('kind', 'name', 'pin'),
                [(kind, name, pin or '-') for kind, name, pin in patch.simulated_equal])
    reused = patch.reuse_rows()
    write_table(os.path.join(out, 'nets_reused.tsv'),
                ('net', 'kind', 'driver', 'tree', 'function', 'new_loads', 'fanout', 'patched_nets'), reused)

    roles = Counter(role for _, _, role in patch.new_cells)
    domains = Counter(flop['domain'] for flop in patch.new_flops)
    registers = {point[1] for point, _, _, _ in patch.taken if point[0] == 'register'}
    new_registers = {point[1] for point, reason, _, _ in patch.taken if reason == 'new'}
    summary = (f'eco_cones: endpoints taken {len(patch.taken)} ({len(new_registers)} new registers, '
               f'{len(registers) - len(new_registers)} registers and '
               f'{len(patch.taken) - len(registers)} other endpoints with changed cones, '
               f'{len(patch.simulated_equal)} rebuilt cones equal in simulation left); '
               f'cells added {len(patch.new_cells)} ('
               + ', '.join(f'{count} {role}' for role, count in sorted(roles.items()))
               + f'), removed {len(patch.removed_cells)}; nets added {len(patch.new_nets)}, '
               f'pins changed {len(patch.changed_nets)}, removed {len(patch.removed_nets)}; '
               f'new flip-flops ' + ', '.join(f'{domain} {count}' for domain, count in sorted(domains.items())))
    if patch.whole_cones:
        summary += '; whole cones copied'
    else:
        logic = [row for row in reused if row[1] == 'logic']
        summary += (f'; released logic nets reused {len(logic)} for {sum(row[5] for row in logic)} pins '
                    f'({len(patch.inverters)} through inverters, '
                    f'{sum(1 for row in logic if row[3] != "-")} on clock, reset or scan trees), '
                    f'largest fanout {max((row[6] for row in logic), default=0)}; '
                    f'leaves read on released copies {sum(1 for row in reused if row[1] == "repeater")}; '
                    f'cells copied for full nets {len(patch.spilled)}; nets read past the fanout limit '
                    f'{sum(1 for row in reused if row[6] > FANOUT_LIMIT)} (largest '
                    f'{max((row[6] for row in reused), default=0)}); matches in simulation proved on '
                    f'every leaf pattern {patch.proved}, refused {sum(patch.refused.values())}'
                    + ''.join(f', {count} {reason}' for reason, count in sorted(patch.refused.items())))
    with open(os.path.join(out, 'summary.txt'), 'w') as stream:
        stream.write(summary + '\n')
    return summary


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Cone patch of a changed netlist onto the routed database')
    parser.add_argument('--released', required=True, help='synthesis netlist of the release')
    parser.add_argument('--patched', required=True, help='synthesis netlist of the patched RTL')
    parser.add_argument('--final', required=True, help='final netlist of the release')
    parser.add_argument('--lef', nargs='+', required=True, help='cell and macro LEF files')
    parser.add_argument('--liberty', required=True, help='Liberty of the standard cells')
    parser.add_argument('--top', required=True)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--whole-cones', action='store_true',
                        help='copy every cone whole, reusing no released net')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    try:
        library = Library()
        for path in arguments.lef:
            library.read_lef(path)
        released = Netlist(arguments.released, arguments.top, library)
        patched = Netlist(arguments.patched, arguments.top, library)
        final = Netlist(arguments.final, arguments.top, library)
        if released.port_order != patched.port_order:
            raise EcoError('the patched netlist has other ports than the release')

        patch = Patch(released, patched, final, Functions(arguments.liberty), arguments.prefix,
                      arguments.whole_cones)
        patch.compare()
        if not patch.taken:
            raise EcoError('no register, gate or port has a changed cone')
        patch.build()
        summary = write_outputs(patch, arguments.out, {
            'released': arguments.released, 'patched': arguments.patched, 'final': arguments.final})
    except (EcoError, OSError) as error:
        print(f'eco_cones: {error}', file=sys.stderr)
        return 1

    for (kind, name, pin), reason, where, released_net in patch.taken:
        label = f'{name}/{pin}' if pin else name
        print(f'eco_cones: {kind:10} {label:48} {patch.reason_text(reason, where, released_net)}')
    print(summary)
    return 0


if __name__ == '__main__':
    sys.exit(main())
