#!/usr/bin/env python3
# ===========================================================================
# check_scan_inputs.py : scan inputs reach only held SI pins
# ===========================================================================

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

ENABLE_PORTS = ('scan_en', 'test_mode')


class CheckError(Exception):
    pass

# ===========================================================================
# Liberty functions
# ===========================================================================

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


def parse_expression(text):
    tokens = []
    for name, constant, symbol in EXPRESSION_TOKEN.findall(text):
        if name:
            tokens.append(('name', name))
        elif constant:
            tokens.append(('const', int(constant)))
        elif symbol.strip():
            tokens.append(('op', symbol))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        kind, value = take()
        if kind == 'name':
            node = ('var', value)
        elif kind == 'const':
            node = ('const', value)
        elif (kind, value) == ('op', '('):
            node = either()
            if take() != ('op', ')'):
                raise CheckError('unbalanced function "%s"' % text)
        elif (kind, value) == ('op', '!'):
            node = ('not', primary())
        else:
            raise CheckError('cannot read function "%s"' % text)
        while peek() == ('op', "'"):
            take()
            node = ('not', node)
        return node

    def exclusive():
        node = primary()
        while peek() == ('op', '^'):
            take()
            node = ('xor', node, primary())
        return node

    # Adjacent operands without an operator are ANDed
    def both():
        node = exclusive()
        while True:
            kind, value = peek()
            if (kind, value) in (('op', '*'), ('op', '&')):
                take()
            elif not (kind in ('name', 'const') or (kind, value) in (('op', '('), ('op', '!'))):
                return node
            node = ('and', node, exclusive())

    def either():
        node = both()
        while peek() in (('op', '+'), ('op', '|')):
            take()
            node = ('or', node, both())
        return node

    tree = either()
    if position[0] != len(tokens):
        raise CheckError('cannot read function "%s"' % text)
    return tree


def variables(tree):
    if tree[0] == 'var':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*[variables(child) for child in tree[1:]])


# Values are integers used bitwise, so one call evaluates a whole truth table
def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    return {'and': left & right, 'or': left | right, 'xor': left ^ right}[kind]


def truth_table(tree, names):
    size = 1 << len(names)
    mask = (1 << size) - 1
    values = {}
    for index, name in enumerate(names):
        values[name] = sum(1 << row for row in range(size) if row >> index & 1)
    return evaluate(tree, values, mask), values, mask

# ===========================================================================
# Liberty cells
# ===========================================================================

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.texts = {}
        self.clocks = set()
        self.states = []
        self.kind = None

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(re.sub(r'\[\d+\]$', '', pin))

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == 'input')

    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == 'output')

    # buffer (or inverter), logic, scan, state or other
    def classify(self):
        for state in self.states:
            for key in ('clocked_on', 'enable'):
                if key in state:
                    self.clocks |= variables(parse_expression(state[key]))
        if self.states:
            self.kind = 'scan' if self.scan_pins() else 'state'
            return
        inputs, outputs = self.inputs(), self.outputs()
        functions = [self.functions.get(pin) for pin in outputs]
        if not outputs or None in functions or not all(variables(tree) <= set(inputs) for tree in functions):
            self.kind = 'other'
            return
        self.kind = 'logic'
        if len(inputs) == 1 and len(outputs) == 1:
            table, values, mask = truth_table(functions[0], inputs)
            if table in (values[inputs[0]], mask ^ values[inputs[0]]):
                self.kind = 'buffer'

    # A scan flop has one ff whose next state is SE ? SI : D, or its
    # inverse, over three input pins, with SI in nothing else. The select
    # is taken as active high. A test_cell is not read, so a cell that
    # relies on one is not taken for a scan flop.
    def scan_pins(self):
        state = self.states[0]
        if len(self.states) != 1 or state['kind'] != 'ff' or 'next_state' not in state:
            return False
        tree = parse_expression(state['next_state'])
        names = sorted(variables(tree))
        if len(names) != 3 or not set(names) <= set(self.inputs()):
            return False
        table, values, mask = truth_table(tree, names)
        others = [state.get(key, '') for key in ('clocked_on', 'clear', 'preset')] + list(self.texts.values())
        for select, one, zero in itertools.permutations(names):
            mux = (values[select] & values[one]) | ((mask ^ values[select]) & values[zero])
            if table not in (mux, mask ^ mux):
                continue
            if any(re.search(r'\b%s\b' % re.escape(one), text) for text in others):
                return False
            self.scan_in, self.data, self.scan_enable = one, zero, select
            return True
        return False


GROUP = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


# Pin directions and functions, and the ff and latch groups, of every
# cell. The first file to define a cell is kept.
def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    try:
        with opener(path, 'rt') as channel:
            lines = re.sub(r'/\*.*?\*/', '', channel.read(), flags=re.S).splitlines()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise CheckError('cannot read Liberty %s (%s)' % (path, error))
    stack = []
    cell = None
    added = []
    for line in lines:
        if '{' not in line and '}' not in line and ':' not in line:
            continue
        opens = line.count('{')
        match = GROUP.match(line) if opens else None
        if match:
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack += [kind] + ['unknown'] * (opens - 1)
            if kind == 'cell' and len(stack) == 2:
                cell = None if name in cells else LibertyCell(name)
                if cell:
                    cells[name] = cell
                    added.append(cell)
            elif cell and kind in ('pin', 'bus') and stack[-2] in ('cell', 'bus'):
                pin = name
            elif cell and kind in ('ff', 'latch', 'statetable') and stack[-2] == 'cell':
                cell.states.append({'kind': kind})
        else:
            stack += ['unknown'] * opens
            match = ATTRIBUTE.match(line) if cell and 'test_cell' not in stack else None
            if match:
                key, value = match.group(1), match.group(2).strip()
                if stack[-1] in ('pin', 'bus'):
                    if key == 'direction':
                        cell.directions[pin] = value
                    elif key == 'function':
                        cell.functions[pin] = parse_expression(value)
                        cell.texts[pin] = value
                    elif key == 'clock' and value == 'true':
                        cell.clocks.add(pin)
                elif stack[-1] in ('ff', 'latch') and len(stack) == 3:
                    cell.states[-1][key] = value
        closes = line.count('}')
        if closes:
            del stack[max(0, len(stack) - closes):]
            if len(stack) < 2:
                cell = None
    if stack:
        raise CheckError('Liberty %s ends inside a group' % path)
    for cell in added:
        cell.classify()


# The slow views of the platform, as flow/lib/platform.tcl lists them
def default_liberty():
    flow_home = os.environ.get('FLOW_HOME')
    if not flow_home:
        raise CheckError('FLOW_HOME is not set and no --liberty was given')
    lib_dir = os.path.join(flow_home, 'platforms', 'asap7', 'lib', 'NLDM')
    files = []
    for vt in ('L', 'R', 'SL'):
        for group in ('AO', 'INVBUF', 'OA', 'SIMPLE'):
            pattern = os.path.join(lib_dir, 'asap7sc7p5t_%s_%sVT_SS_nldm_*.lib.gz' % (group, vt))
            found = sorted(glob.glob(pattern))
            if not found:
                raise CheckError('missing Liberty %s' % pattern)
            files += found
        files.append(os.path.join(lib_dir, 'asap7sc7p5t_SEQ_%sVT_SS_nldm_220123.lib' % vt))
    files.append(os.path.join(lib_dir, 'fakeram_256x128.lib'))
    return files

# ===========================================================================
# Netlist
# ===========================================================================

VERILOG_TOKEN = re.compile(r"\\(\S+)|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|([A-Za-z_][\w$]*)"
                           r"|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)", re.S)


def tokenize(text):
    tokens = []
    for escaped, name, constant, number, symbol in VERILOG_TOKEN.findall(text):
        if escaped:
            tokens.append(('id', escaped))
        elif name:
            tokens.append(('id', name))
        elif constant:
            tokens.append(('const', constant.replace(' ', '')))
        elif number:
            tokens.append(('num', int(number)))
        elif symbol:
            tokens.append(('sym', symbol))
    return tokens


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", text)
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace('_', '')
    if re.search(r'[xXzZ?]', digits):
        raise CheckError('netlist: constant %s has unknown bits' % text)
    value = int(digits, {'b': 2, 'o': 8, 'd': 10, 'h': 16}[match.group(2).lower()])
    return ["1'b%d" % (value >> bit & 1) for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]


# Structural Verilog as written by OpenROAD and Yosys: non-ANSI headers,
# wires, assigns and instances connected by name
class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise CheckError('netlist ends early')
        if expected is not None and token[1] != expected:
            raise CheckError('netlist: expected "%s", found "%s"' % (expected, token[1]))
        self.position += 1
        return token

    def number(self):
        kind, value = self.take()
        if kind != 'num':
            raise CheckError('netlist: expected a number, found "%s"' % value)
        return value

    # Bit names of an expression, most significant first
    def expression(self, module):
        kind, value = self.peek()
        if value == '{':
            self.take('{')
            bits = []
            while True:
                if self.peek()[0] == 'num' and self.peek(1)[1] == '{':
                    count = self.number()
                    self.take('{')
                    bits += self.expression(module) * count
                    self.take('}')
                else:
                    bits += self.expression(module)
                if self.take()[1] == '}':
                    return bits
        self.take()
        if kind == 'const':
            return constant_bits(value)
        if kind == 'num':
            return constant_bits("32'd%d" % value)
        if kind != 'id':
            raise CheckError('netlist: unexpected "%s" in module %s' % (value, module.name))
        if self.peek()[1] != '[':
            return module.bits(value)
        self.take('[')
        high = self.number()
        if self.peek()[1] != ':':
            self.take(']')
            return ['%s[%d]' % (value, high)]
        self.take(':')
        low = self.number()
        self.take(']')
        step = -1 if high >= low else 1
        return ['%s[%d]' % (value, bit) for bit in range(high, low + step, step)]

    def declaration(self, module, keyword):
        if self.peek()[1] in ('wire', 'reg'):
            self.take()
        bounds = None
        if self.peek()[1] == '[':
            self.take('[')
            high = self.number()
            self.take(':')
            bounds = (high, self.number())
            self.take(']')
        while True:
            name = self.take()[1]
            if bounds:
                module.ranges[name] = bounds
            if keyword in ('input', 'output', 'inout'):
                module.directions[name] = keyword
            if self.peek()[1] == '=':
                self.take('=')
                module.assigns.append((module.bits(name), self.expression(module)))
            if self.take()[1] == ';':
                return

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == '#':
            raise CheckError('netlist: parameters on an instance of %s in module %s' % (master, module.name))
        while True:
            name = self.take()[1]
            self.take('(')
            pins = {}
            while self.peek()[1] != ')':
                if self.take()[1] == ',':
                    continue
                if self.tokens[self.position - 1][1] != '.':
                    raise CheckError('netlist: instance %s in module %s connects by position' % (name, module.name))
                pin = self.take()[1]
                self.take('(')
                pins[pin] = [] if self.peek()[1] == ')' else self.expression(module)
                self.take(')')
            self.take(')')
            module.instances.append((master, name, pins))
            if self.take()[1] == ';':
                return

    def module(self):
        self.take('module')
        module = Module(self.take()[1])
        if self.peek()[1] == '(':
            self.take('(')
            while self.peek()[1] != ')':
                kind, value = self.take()
                if value in ('input', 'output', 'inout'):
                    raise CheckError('netlist: module %s has an ANSI port list' % module.name)
                if kind == 'id':
                    module.port_order.append(value)
            self.take(')')
        self.take(';')
        while True:
            kind, value = self.peek()
            if value == 'endmodule':
                self.take()
                return module
            if value in ('input', 'output', 'inout', 'wire'):
                self.take()
                self.declaration(module, value)
            elif value == 'assign':
                self.take()
                while True:
                    target = self.expression(module)
                    self.take('=')
                    module.assigns.append((target, self.expression(module)))
                    if self.take()[1] == ';':
                        break
            elif kind == 'id' and value not in ('reg', 'always', 'initial', 'specify', 'parameter', 'supply0', 'supply1'):
                self.instance(module)
            else:
                raise CheckError('netlist: "%s" in module %s, not a gate netlist' % (value, module.name))


def read_netlist(path):
    try:
        with open(path) as channel:
            text = channel.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError('cannot read netlist %s (%s)' % (path, error))
    parser = Parser(tokenize(text))
    modules = {}
    while parser.peek()[0] is not None:
        if parser.peek()[1] != 'module':
            raise CheckError('netlist: "%s" outside a module' % parser.peek()[1])
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise CheckError('no module in netlist %s' % path)
    return modules

# ===========================================================================
# Flat connectivity
# ===========================================================================

# Leaf cells of the top, named through the hierarchy with "/", and nets
# joined across assigns and submodule ports
class Design:
    def __init__(self, modules, top, library):
        self.library = library
        self.top = modules[top]
        self.cells = {}
        self.parent = {}
        self.ports = {}
        for port in self.top.port_order:
            if port not in self.top.directions:
                raise CheckError('netlist: port %s of %s has no direction' % (port, top))
            for bit in self.top.bits(port):
                self.ports[bit] = self.top.directions[port]
        self.flatten(modules, self.top, '', {}, [top])

        self.drivers = {}
        self.loads = {}
        for bit, direction in self.ports.items():
            if direction == 'input':
                self.drivers.setdefault(self.net(bit), []).append(('port', bit))
        for name, (master, pins) in self.cells.items():
            cell = library.get(master)
            for pin, net in pins.items():
                table = self.drivers if cell and cell.direction(pin) == 'output' else self.loads
                table.setdefault(self.net(net), []).append((name, pin))
        self.port_nets = {}
        for bit, direction in self.ports.items():
            self.port_nets.setdefault(self.net(bit), []).append((bit, direction))

    def net(self, name):
        while self.parent.get(name, name) != name:
            name = self.parent[name]
        return name

    # The top's port names and constants are kept as the name of a joined net
    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left == right:
            return
        if right in self.ports or right.startswith("1'b"):
            left, right = right, left
        self.parent[right] = left

    def flatten(self, modules, module, prefix, outer, path):
        def local(net):
            if net.startswith("1'b"):
                return net
            return outer.get(net, prefix + net)

        for target, source in module.assigns:
            if len(source) < len(target):
                source = ["1'b0"] * (len(target) - len(source)) + source
            for left, right in zip(target, source[len(source) - len(target):]):
                self.join(local(left), local(right))
        for master, name, pins in module.instances:
            full = prefix + name
            if master not in modules:
                cell = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        cell[pin] = local(bits[0])
                    else:
                        for index, bit in enumerate(bits):
                            cell['%s[%d]' % (pin, len(bits) - 1 - index)] = local(bit)
                self.cells[full] = (master, cell)
                continue
            if master in path:
                raise CheckError('netlist: module %s instantiates itself' % master)
            inner = modules[master]
            mapping = {}
            for port, bits in pins.items():
                if port not in inner.directions:
                    raise CheckError('netlist: %s has no port %s (instance %s)' % (master, port, full))
                port_bits = inner.bits(port)
                if len(bits) != len(port_bits):
                    raise CheckError('netlist: port %s of %s takes %d bits, %d connected'
                                     % (port, full, len(port_bits), len(bits)))
                for port_bit, bit in zip(port_bits, bits):
                    mapping[port_bit] = local(bit)
            self.flatten(modules, inner, full + '/', mapping, path + [master])

# ===========================================================================
# Checks
# ===========================================================================

def describe_load(design, name, pin):
    master = design.cells[name][0]
    cell = design.library.get(master)
    if cell is None:
        return 'pin %s of %s (%s, no Liberty)' % (pin, name, master)
    if pin in cell.clocks:
        what = 'clock pin'
    elif cell.kind == 'scan' and pin == cell.data:
        what = 'D pin'
    elif cell.kind == 'scan' and pin == cell.scan_enable:
        what = 'scan enable pin'
    elif cell.kind in ('scan', 'state'):
        what = 'register pin'
    elif cell.kind in ('logic', 'buffer'):
        what = 'logic gate pin'
    else:
        what = 'pin'
    return '%s %s of %s (%s)' % (what, pin, name, master)


# Every load forward of one scan_in port. Returns the scan flops reached at
# SI with the cells on the way, the scan_out ports reached and the cells.
def walk_scan_input(design, port, problems):
    flops, scan_outs, walked = [], [], set()
    frontier = [(design.net(port), [])]
    seen = set()
    while frontier:
        net, path = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        via = ' through %s' % ' '.join(path) if path else ''
        for bit, direction in design.port_nets.get(net, []):
            if bit == port:
                continue
            if direction == 'output' and re.match(r'scan_out\[\d+\]$', bit):
                scan_outs.append(bit)
            else:
                problems.append('%s reaches %s port %s%s' % (port, direction, bit, via))
        for name, pin in design.loads.get(net, []):
            master, pins = design.cells[name]
            cell = design.library.get(master)
            kind = cell.kind if cell else None
            if kind == 'buffer' and pin == cell.inputs()[0]:
                walked.add(name)
                output = pins.get(cell.outputs()[0])
                if output is not None:
                    frontier.append((design.net(output), path + [name]))
            elif kind == 'scan' and pin == cell.scan_in:
                flops.append((name, path))
            else:
                problems.append('%s reaches %s%s' % (port, describe_load(design, name, pin), via))
    if not flops and not scan_outs:
        problems.append('%s reaches no scan flop' % port)
    return flops, scan_outs, walked


# Cone of a scan enable net back to the ports, with its value while
# scan_en and test_mode are 0: a dict of value, ports, cells and whether
# any cell other than a buffer is in it. A net that fails is listed once
# and found as None after that.
def enable_cone(design, net, memo, active, problems, flop):
    if net in active:
        problems.append('scan enable of %s has a combinational loop at %s' % (flop, net))
        return None
    if net in memo:
        return memo[net]
    active.add(net)
    try:
        memo[net] = enable_driver(design, net, memo, active, problems, flop)
    finally:
        active.discard(net)
    return memo[net]


def enable_driver(design, net, memo, active, problems, flop):
    if net.startswith("1'b"):
        return {'value': int(net[-1]), 'ports': set(), 'cells': set(), 'logic': True}
    drivers = design.drivers.get(net, [])
    if len(drivers) != 1:
        failure = '%d drivers' % len(drivers) if drivers else 'no driver'
        unknown = [name for name, pin in design.loads.get(net, []) if design.cells[name][0] not in design.library]
        if unknown:
            failure += ', cells without Liberty on it: %s' % ' '.join(unknown[:3])
        problems.append('scan enable of %s: net %s has %s' % (flop, net, failure))
        return None

    name, pin = drivers[0]
    if name == 'port':
        if pin not in ENABLE_PORTS:
            problems.append('scan enable of %s is driven from port %s' % (flop, pin))
            return None
        return {'value': 0, 'ports': {pin}, 'cells': set(), 'logic': False}

    master, pins = design.cells[name]
    cell = design.library.get(master)
    if cell is None or cell.kind not in ('buffer', 'logic') or pin not in cell.functions:
        kind = 'no Liberty' if cell is None else {'state': 'register', 'scan': 'register'}.get(cell.kind, cell.kind)
        problems.append('scan enable of %s is driven by %s (%s, %s)' % (flop, name, master, kind))
        return None
    tree = cell.functions[pin]
    result = {'value': 0, 'ports': set(), 'cells': {name}, 'logic': cell.kind == 'logic'}
    values = {}
    for input_pin in sorted(variables(tree)):
        source = pins.get(input_pin)
        if source is None:
            problems.append('scan enable of %s: pin %s of %s is not connected' % (flop, input_pin, name))
            return None
        inner = enable_cone(design, design.net(source), memo, active, problems, flop)
        if inner is None:
            return None
        values[input_pin] = inner['value']
        result['ports'] |= inner['ports']
        result['cells'] |= inner['cells']
        result['logic'] |= inner['logic']
    result['value'] = evaluate(tree, values, 1)
    return result


def check(netlist, liberty_files, top):
    library = {}
    for path in liberty_files:
        if not os.path.isfile(path):
            raise CheckError('missing Liberty %s' % path)
        read_liberty(path, library)
    if not [cell for cell in library.values() if cell.kind == 'scan']:
        raise CheckError('no scan flop in the Liberty files read')

    if not os.path.isfile(netlist):
        raise CheckError('missing netlist %s' % netlist)
    modules = read_netlist(netlist)
    if top is None:
        used = {master for module in modules.values() for master, name, pins in module.instances}
        tops = sorted(name for name in modules if name not in used)
        if len(tops) != 1:
            raise CheckError('cannot tell the top module among %s, name it with --top' % ' '.join(tops))
        top = tops[0]
    if top not in modules:
        raise CheckError('no module %s in %s' % (top, netlist))
    design = Design(modules, top, library)

    ports = sorted((bit for bit, direction in design.ports.items()
                    if direction == 'input' and re.match(r'scan_in\[\d+\]$', bit)),
                   key=lambda bit: int(bit[8:-1]))
    if not ports:
        raise CheckError('module %s has no scan_in input port' % top)
    if design.ports.get('scan_en') != 'input':
        raise CheckError('module %s has no scan_en input port' % top)

    problems = []
    walked = set()
    reached = []
    lines = []
    for port in ports:
        flops, scan_outs, cells = walk_scan_input(design, port, problems)
        walked |= cells
        reached += flops
        depth = max([len(path) for flop, path in flops] + [0])
        lines.append('  %-12s %4d scan flops at SI, %3d buffers and inverters, at most %d deep%s'
                     % (port, len(flops), len(cells), depth, ', ' + ' '.join(scan_outs) if scan_outs else ''))

    memo = {}
    enables = {'scan_en': 0, 'logic': 0}
    for flop in sorted({flop for flop, path in reached}):
        master, pins = design.cells[flop]
        cell = library[master]
        net = pins.get(cell.scan_enable)
        if net is None:
            problems.append('scan enable pin %s of %s is not connected' % (cell.scan_enable, flop))
            continue
        cone = enable_cone(design, design.net(net), memo, set(), problems, flop)
        if cone is None:
            continue
        if cone['value'] != 0:
            problems.append('scan enable of %s is 1 while scan_en and test_mode are 0' % flop)
            continue
        walked |= cone['cells']
        enables['logic' if cone['logic'] or cone['ports'] != {'scan_en'} else 'scan_en'] += 1
    summary = '%d scan_in ports, %d scan flops at SI (SE from scan_en through buffers %d, through test logic %d), ' \
              '%d cells walked' % (len(ports), len({flop for flop, path in reached}), enables['scan_en'],
                                   enables['logic'], len(walked))
    return summary, lines, problems

# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(
        description='Fails unless every scan_in port of a gate netlist reaches, through buffers and '
                    'inverters, only SI pins of scan flops whose SE is 0 while scan_en and test_mode are 0.')
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append',
                        help='Liberty file, repeatable (default: the ASAP7 SS views under $FLOW_HOME)')
    parser.add_argument('--top', help='top module (default: the one module that no other instantiates)')
    parser.add_argument('--verbose', '-v', action='store_true', help='a line for every scan_in port')
    options = parser.parse_args()

    try:
        summary, lines, problems = check(options.netlist, options.liberty or default_liberty(), options.top)
    except CheckError as error:
        print('SCAN INPUTS FAIL: %s' % error)
        return 1
    except RecursionError:
        print('SCAN INPUTS FAIL: a scan enable cone in %s is too deep to follow' % options.netlist)
        return 1

    if options.verbose or problems:
        print('\n'.join(lines))
    for problem in problems[:40]:
        print('  ' + problem)
    if len(problems) > 40:
        print('  and %d more' % (len(problems) - 40))
    if problems:
        print('SCAN INPUTS FAIL: %d problem%s, %s' % (len(problems), '' if len(problems) == 1 else 's', summary))
        return 1
    print('SCAN INPUTS PASS: %s' % summary)
    return 0


if __name__ == '__main__':
    sys.exit(main())
