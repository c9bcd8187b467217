#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : update engine change as gate edits on the routed bank
# ============================================================================

import argparse
import collections
import glob
import gzip
import random
import re
import sys

# ============================================================================
# Liberty functions
# ============================================================================

def read_functions(lib_dir):
    functions = {}
    for path in glob.glob(lib_dir + '/asap7sc7p5t_*_SS_nldm_*.lib*'):
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as channel:
            for line in channel:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = compile_function(match.group(1))
    return functions


def compile_function(expression):
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    text = expression.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    text = re.sub(r'\b1\b', '(-1)', text)
    return names, eval('lambda %s: %s' % (', '.join(names), text))

# ============================================================================
# Netlists
# ============================================================================

def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith('\\') else name


def connections(text):
    pins = {}
    for match in re.finditer(r'\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)', text, re.S):
        value = match.group(2).strip()
        if value.startswith('{'):
            items = [item.strip() for item in value[1:-1].split(',')]
            for index, item in enumerate(items):
                pins['%s[%d]' % (match.group(1), len(items) - 1 - index)] = plain(item)
        elif value:
            pins[match.group(1)] = plain(value)
    return pins


class Module:
    def __init__(self, body):
        self.cells = {}
        self.assigns = []
        self.ports = set()
        self.low = {}
        body = re.sub(r'//[^\n]*', '', body)
        for statement in body.split(';'):
            text = statement.strip()
            if not text:
                continue
            head = text.split(None, 1)[0]
            if head in ('module', 'endmodule', 'wire', 'reg'):
                continue
            if head in ('input', 'output', 'inout'):
                rest = text.split(None, 1)[1]
                match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest)
                for name in (match.group(3) if match else rest).split(','):
                    if match:
                        low, high = sorted((int(match.group(1)), int(match.group(2))))
                        self.low[plain(name)] = low
                        self.ports.update('%s[%d]' % (plain(name), bit) for bit in range(low, high + 1))
                    else:
                        self.ports.add(plain(name))
                continue
            if head == 'assign':
                match = re.match(r'assign\s+(.*?)\s*=\s*(.*)', text, re.S)
                self.assigns.append((plain(match.group(1)), plain(match.group(2))))
                continue
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', text, re.S)
            if match:
                self.cells[plain(match.group(2))] = (plain(match.group(1)), connections(match.group(3)))


# Submodules kept apart in synthesis are flattened, with their cells and
# nets named below the instance
def read_netlist(path, top):
    text = open(path).read()
    bodies = {}
    for match in re.finditer(r'(?:^|\n)module\s+(\\\S+|\w+)\s*\(.*?\nendmodule', text, re.S):
        bodies[plain(match.group(1))] = match.group(0)
    module = Module(bodies[top])
    cells = {}
    assigns = list(module.assigns)
    for name, (master, pins) in module.cells.items():
        if master not in bodies:
            cells[name] = (master, pins)
            continue
        inner = Module(bodies[master])

        # A concatenation counts its bits from 0, the port from its own low
        # bit (l2_base[45:6] of the lookup stage)
        shifted = {}
        for key, net in pins.items():
            bit = re.match(r'(.*)\[(\d+)\]$', key)
            if bit and inner.low.get(bit.group(1), 0):
                key = '%s[%d]' % (bit.group(1), int(bit.group(2)) + inner.low[bit.group(1)])
            shifted[key] = net
        pins = shifted

        def outer(net, name=name, pins=pins, inner=inner):
            if net.startswith("1'"):
                return net
            if net not in inner.ports:
                return name + '/' + net
            if net in pins:
                return pins[net]
            bus = re.match(r'(.*)\[(\d+)\]$', net)
            if bus and bus.group(1) in pins:
                return '%s[%s]' % (pins[bus.group(1)], bus.group(2))
            return 'open:%s/%s' % (name, net)

        for inner_name, (inner_master, inner_pins) in inner.cells.items():
            cells[name + '/' + inner_name] = (inner_master, {pin: outer(net) for pin, net in inner_pins.items()})
        assigns += [(outer(target), outer(source)) for target, source in inner.assigns]
    module.cells = cells
    module.assigns = assigns
    return module

# ============================================================================
# Simulation
# ============================================================================

STATE_CELL = re.compile(r'^(DFF|SDF|ICG|fakeram)')
REGISTER   = re.compile(r'^(DFF|SDF)')


class Simulator:
    def __init__(self, module, functions, width):
        self.module = module
        self.functions = functions
        self.mask = (1 << width) - 1
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in module.cells.items():
            function = functions.get(master, {})
            for pin, net in pins.items():
                output = pin in function or (STATE_CELL.match(master) and (pin in ('QN', 'Q', 'GCLK') or pin.startswith('rd_out')))
                if output:
                    self.driver[net] = (name, pin, master)
                else:
                    self.loads[net].append((name, pin))
        for target, source in module.assigns:
            self.driver[target] = ('=', source, None)
            self.loads[source].append(('=' + target, 'A'))

    def leaf(self, net):
        if net not in self.driver:
            return ('port:' if net in self.module.ports else 'open:') + net
        name, pin, master = self.driver[net]
        if name == '=' or not STATE_CELL.match(master):
            return None
        if master.startswith('fakeram'):
            return 'ram:%s/%s' % (name, pin)
        return '%s:%s' % (pin, name)

    def run(self, stimulus, override=None):
        values = {}
        override = override or {}
        for start in list(self.driver) + list(self.loads):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                key = self.leaf(net)
                if key is not None:
                    values[net] = stimulus.value(key) & self.mask
                    stack.pop()
                    continue
                name, pin, master = self.driver[net]
                if name == '=':
                    if pin in values:
                        values[net] = values[pin]
                        stack.pop()
                    else:
                        stack.append(pin)
                    continue
                pins = self.module.cells[name][1]
                names, function = self.functions[master][pin]
                missing = [pins[arg] for arg in names if pins.get(arg, "1'b0")[:2] != "1'" and pins[arg] not in values]
                if net in override:
                    missing += [other for other in override[net][0] if other not in values]
                if missing:
                    if len(stack) > 200000:
                        raise RuntimeError('combinational loop near ' + net)
                    stack += missing
                    continue
                arguments = []
                for arg in names:
                    source = pins.get(arg, "1'b0")
                    if source[:2] == "1'":
                        arguments.append(self.mask if source.endswith('1') else 0)
                    else:
                        arguments.append(values[source])
                values[net] = function(*arguments) & self.mask
                if net in override:
                    values[net] = override[net][1](values) & self.mask
                stack.pop()
        return values

    def registers(self):
        return {name: pins['D'] for name, (master, pins) in self.module.cells.items() if REGISTER.match(master)}

    # Gates between each net of the fan-in and the nearest of the given nets
    def depths(self, nets):
        depth = {net: 0 for net in nets}
        frontier = list(nets)
        while frontier:
            following = []
            for current in frontier:
                if self.leaf(current) is not None or current not in self.driver:
                    continue
                name, pin, master = self.driver[current]
                if name == '=':
                    sources = [pin]
                else:
                    sources = [other for other_pin, other in self.module.cells[name][1].items()
                               if other_pin != pin and other[:2] != "1'"]
                for other in sources:
                    if other not in depth:
                        depth[other] = depth[current] + 1
                        following.append(other)
            frontier = following
        return depth

    def cone(self, net, stop=()):
        found, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            if current in stop or self.leaf(current) is not None:
                continue
            name, pin, master = self.driver[current]
            if name == '=':
                stack.append(pin)
                continue
            stack += [other for other_pin, other in self.module.cells[name][1].items()
                      if other_pin != pin and other[:2] != "1'"]
        return found

# ============================================================================
# Stimulus
# ============================================================================

# Random patterns, biased so that the engine's request hits valid words
# with the right parity. A plain random word would almost never match a
# 16-bit tag, and the hit terms would look constant.
WAYS = 7


class Stimulus:
    def __init__(self, width, seed):
        self.width = width
        self.seed = seed
        generator = random.Random(seed)
        self.fixed = {}
        self.reference = collections.defaultdict(int)
        fields = collections.defaultdict(int)
        for index in range(width):
            request = {
                'tag': generator.getrandbits(16),
                'slot': generator.getrandbits(4),
                'type': 3 if generator.random() < 0.6 else generator.getrandbits(2),
                'class': generator.getrandbits(2),
                'field': generator.getrandbits(32),
                'taken': int(generator.random() < 0.7),
            }
            share = generator.choice((0.05, 0.15, 0.3, 0.5))
            words = []
            for way in range(8):
                if way < WAYS and generator.random() < share:
                    kind = 3 if generator.random() < 0.6 else generator.getrandbits(2)
                    group = request['class'] if generator.random() < 0.5 else generator.getrandbits(2)
                    word = (1 << 31) | (request['tag'] << 15) | (request['slot'] << 11) | (kind << 9) \
                        | (group << 7) | (generator.getrandbits(2) << 5) | generator.getrandbits(4)
                    word |= (bin(word).count('1') & 1) << 4
                    target = request['field'] if generator.random() < 0.5 else generator.getrandbits(32)
                else:
                    word, target = generator.getrandbits(32), generator.getrandbits(32)
                words.append((word, target))
            for way, (word, target) in enumerate(words):
                for bit in range(32):
                    if word >> bit & 1:
                        fields['ram:g_half[%d].u_meta.u_ram/rd_out[%d]' % (way // 4, 32 * (way % 4) + bit)] |= 1 << index
                    if target >> bit & 1:
                        fields['ram:g_half[%d].u_target.u_ram/rd_out[%d]' % (way // 4, 32 * (way % 4) + bit)] |= 1 << index
            for name, width_bits, key in (('tag', 16, 'req_tag'), ('slot', 4, 'req_slot'), ('type', 2, 'req_type'),
                                          ('class', 2, 'req_class'), ('field', 32, 'req_field')):
                for bit in range(width_bits):
                    if not request[name] >> bit & 1:
                        fields['QN:u_engine.%s[%d]_reg' % (key, bit)] |= 1 << index
            if not request['taken']:
                fields['QN:u_engine.req_taken_reg'] |= 1 << index
            self.engine_terms(index, request, words)
        self.fixed.update(fields)
        self.fixed['port:scan_en'] = 0
        self.fixed['port:test_mode'] = 0

    # Terms of the engine, from its RTL, for the lookup of existing nets
    def engine_terms(self, index, request, words):
        live = [word >> 31 & 1 and not bin(word).count('1') & 1 for word, target in words[:WAYS]]
        match = [live[way] and (words[way][0] >> 15 & 0xffff) == request['tag'] and (words[way][0] >> 11 & 15) == request['slot']
                 for way in range(WAYS)]
        terms = {'taken': request['taken'], 'hit': int(any(match))}
        if any(match):
            word, target = words[match.index(True)]
            same = (word >> 9 & 3) == request['type'] and (word >> 7 & 3) == request['class'] and target == request['field']
            terms.update(old_type0=word >> 9 & 1, old_type1=word >> 10 & 1, old_spare0=word & 1, same=int(same),
                         old_class0=word >> 7 & 1, old_class1=word >> 8 & 1)
            terms['rewrite'] = int(request['taken'] and not same)
            terms['first'] = int(terms['rewrite'] and word >> 9 & 3 == 3 and request['type'] == 3 and not word & 1)
        for name, value in terms.items():
            if value:
                self.reference[name] |= 1 << index

    def value(self, key):
        if key in self.fixed:
            return self.fixed[key]
        if key.startswith('Q:'):
            return ~self.value('QN:' + key[2:])
        return random.Random('%s/%d' % (key, self.seed)).getrandbits(self.width)

# ============================================================================
# Patch
# ============================================================================

GATES = {'NAND2': ('A', 'B'), 'NOR2': ('A', 'B'), 'INV': ('A',), 'XOR2': ('A', 'B'), 'XNOR2': ('A', 'B'),
         'BUF': ('A',), 'OAI21': ('A1', 'A2', 'B'), 'OA21': ('A1', 'A2', 'B')}

# Gates named with a master are always new cells of it. The others may go
# on spare gates, which are x1 RVT. The SRAM read reaches the first-miss
# terms about 250 ps before the write data registers capture (run 75), so
# every gate behind the read is a new SLVT cell placed beside its pins;
# spare x1 RVT gates on long wires took 50 to 75 ps each there. A clone
# (kind CELL) copies a frozen cell with its own pins.
BUFFER_MASTER = 'BUFx6f_ASAP7_75t_SL'
XOR_MASTER    = 'XOR2x2_ASAP7_75t_SL'
XNOR_MASTER   = 'XNOR2x2_ASAP7_75t_SL'
FAST = {'NAND2': 'NAND2x2_ASAP7_75t_SL', 'NOR2': 'NOR2x2_ASAP7_75t_SL', 'INV': 'INVx2_ASAP7_75t_SL',
        'OAI21': 'OAI21x1_ASAP7_75t_SL', 'OA21': 'OA21x2_ASAP7_75t_SL'}
BUFFER_LOADS  = 18


class Patch:
    def __init__(self, frozen, functions):
        self.frozen = frozen
        self.functions = functions
        self.gates = []
        self.moves = []

    def gate(self, kind, inputs, name, master=None):
        self.gates.append((name, kind, inputs, name + '_net', master))
        return name + '_net'

    def applied(self):
        cells = {name: (master, dict(pins)) for name, (master, pins) in self.frozen.module.cells.items()}
        for name, kind, inputs, output, master in self.gates:
            pins = dict(inputs) if kind == 'CELL' else dict(zip(GATES[kind], inputs))
            pins['Y'] = output
            cells[name] = (master or '%sx1_ASAP7_75t_R' % kind, pins)
        for cell, pin, net in self.moves:
            cells[cell][1][pin] = net
        module = Module('')
        module.cells = cells
        module.assigns = self.frozen.module.assigns
        module.ports = self.frozen.module.ports
        return Simulator(module, self.functions, self.frozen.mask.bit_length())


def differing(first, first_values, second, second_values):
    first_registers, second_registers = first.registers(), second.registers()
    return sorted(name for name, net in first_registers.items()
                  if name in second_registers and first_values[net] != second_values[second_registers[name]])


def nets_like(values, reference, mask):
    same, inverse = [], []
    for net, value in values.items():
        if not (value ^ reference) & mask:
            same.append(net)
        elif not (value ^ ~reference) & mask:
            inverse.append(net)
    # synthesis names first, then the buffers of repair
    order = lambda net: (not net.startswith('_'), net)
    return sorted(same, key=order), sorted(inverse, key=order)


# Bit of the 32-bit metadata word that a write data register holds
def meta_bit(name):
    match = re.match(r'g_half\[0\]\.u_meta\.wdata\[(\d+)\]_reg$', name)
    return int(match.group(1)) % 32 if match else None


# Order of a select pin: its word bit, target bits ahead of metadata bits
def select_order(name):
    match = re.match(r'g_half\[0\]\.u_(meta|target)\.wdata\[(\d+)\]_reg$', name)
    return (match.group(1) == 'meta', int(match.group(2)) % 32)


PARITY_TRIALS = 40


def build(frozen_path, changed_path, lib_dir, width, seed):
    functions = read_functions(lib_dir)
    frozen = Simulator(read_netlist(frozen_path, 'btb_bank'), functions, width)
    changed = Simulator(read_netlist(changed_path, 'btb_bank'), functions, width)
    stimulus = Stimulus(width, seed)
    frozen_values = frozen.run(stimulus)
    changed_values = changed.run(stimulus)
    log = []

    missing = sorted(set(changed.registers()) - set(frozen.registers()))
    if missing:
        raise SystemExit('eco_patch: registers of the changed netlist missing in the frozen one: %s' % missing[:10])
    before = differing(frozen, frozen_values, changed, changed_values)
    log.append('%d registers with a changed next state' % len(before))
    groups = collections.Counter(re.sub(r'\[\d+\]_reg$', '', name) for name in before)
    log += ['  %s: %d' % item for item in sorted(groups.items())]

    # Existing nets for the terms of the first-miss condition
    mask = (1 << width) - 1
    hit = stimulus.reference['hit']
    # A term that the netlist holds only in its true form gets an inverter.
    # Where synthesis merged rewrite away, its inverse is built from the
    # taken bit and the compare of entry and request, which hit qualifies
    # later in first.
    patch = Patch(frozen, functions)
    anchors = {}
    # The old word's terms count only in early, which also needs an indirect
    # request. Where synthesis never forms a term of the hit way alone, a net
    # that equals it whenever the request is indirect serves as well (run 80:
    # old_type1 only as its compare with the request type).
    request_type = [~stimulus.fixed['QN:u_engine.req_type[%d]_reg' % bit] & mask for bit in range(2)]
    indirect = hit & request_type[0] & request_type[1]
    for term, term_mask in (('taken', mask), ('hit', mask), ('old_type0', hit), ('old_type1', hit), ('old_spare0', hit), ('rewrite', mask)):
        true_nets, inverse = nets_like(frozen_values, stimulus.reference[term], term_mask)
        if not true_nets and not inverse and term.startswith('old_'):
            true_nets, inverse = nets_like(frozen_values, stimulus.reference[term], indirect)
            if true_nets or inverse:
                log.append('%-10s taken where the request is indirect' % term)
        if not true_nets and not inverse and term == 'rewrite':
            equal, unequal = nets_like(frozen_values, stimulus.reference['same'], hit)
            if unequal:
                differ = unequal[0]
            elif equal:
                differ = patch.gate('INV', [equal[0]], 'eco_differ', FAST['INV'])
            else:
                raise SystemExit('eco_patch: no net holds rewrite, or the compare of entry and request')
            if not anchors['taken'][0]:
                raise SystemExit('eco_patch: no net holds the taken bit')
            inverse = [patch.gate('NAND2', [anchors['taken'][0][0], differ], 'eco_rewrite_n', FAST['NAND2'])]
            log.append('%-10s built from the taken bit and %s' % (term, differ))
        elif not inverse:
            if not true_nets:
                raise SystemExit('eco_patch: no net holds %s or its inverse' % term)
            inverse = [patch.gate('INV', [true_nets[0]], 'eco_%s_n' % term, FAST['INV'])]
            log.append('%-10s inverted from %s' % (term, true_nets[0]))
        anchors[term] = (true_nets, inverse)
        log.append('%-10s inverse on %s' % (term, ' '.join(inverse[:4])))
    type_inverse = ['u_engine.req_type[%d]_reg' % bit for bit in range(2)]
    type_nets = [frozen.module.cells[name][1]['QN'] for name in type_inverse]
    taken_inverse = anchors['taken'][1][0]
    if not anchors['taken'][0]:
        raise SystemExit('eco_patch: no net holds the taken bit')

    # First wrong target and the new select. The selects leave out the
    # compare of entry and request, which arrives last: where the two are
    # equal, both sides of every select are equal too.
    # early = hit & both indirect & mark clear; the selects come one
    # compound gate after its two halves:
    #   replace   = taken & ~early = (early_ab | spare_c) & taken
    #   replace_n = ~replace
    hit_a = patch.gate('NOR2', [anchors['hit'][1][0], anchors['old_type0'][1][0]], 'eco_early_a', FAST['NOR2'])
    type_b = patch.gate('NOR2', [anchors['old_type1'][1][0], type_nets[0]], 'eco_early_b', FAST['NOR2'])
    type_one = patch.gate('INV', [type_nets[1]], 'eco_type_one')
    spare_c = patch.gate('NAND2', [type_one, anchors['old_spare0'][1][0]], 'eco_early_c', FAST['NAND2'])
    early_ab = patch.gate('NAND2', [hit_a, type_b], 'eco_early_ab', FAST['NAND2'])
    early = patch.gate('NOR2', [early_ab, spare_c], 'eco_early', FAST['NOR2'])
    early_inverse = patch.gate('INV', [early], 'eco_early_n', FAST['INV'])
    first = patch.gate('NOR2', [anchors['rewrite'][1][0], early_inverse], 'eco_first', FAST['NOR2'])
    taken_net = anchors['taken'][0][0]
    replace = patch.gate('OA21', [early_ab, spare_c, taken_net], 'eco_replace', FAST['OA21'])
    replace_inverse = patch.gate('OAI21', [early_ab, spare_c, taken_net], 'eco_replace_n', FAST['OAI21'])

    # Type, class and target selects of the new word move from the taken bit
    # to the new select, in the cones of the changed class and target bits
    taken_same = set(anchors['taken'][0])
    taken_inverse_nets = set(anchors['taken'][1])
    selects = [name for name in before if re.match(r'g_half\[0\]\.u_target\.wdata', name)]
    selects += [name for name in before if meta_bit(name) in (7, 8)]
    registers = frozen.registers()
    loads = {replace: [], replace_inverse: []}
    moved = set()
    for name in selects:
        for net in frozen.cone(registers[name], stop=taken_same | taken_inverse_nets):
            if net in taken_same or net in taken_inverse_nets or frozen.leaf(net) is not None or net not in frozen.driver:
                continue
            cell, pin, master = frozen.driver[net]
            if cell == '=':
                continue
            for input_pin, source in frozen.module.cells[cell][1].items():
                if (cell, input_pin) in moved or input_pin == pin:
                    continue
                if source in taken_same:
                    loads[replace].append((select_order(name), cell, input_pin))
                    moved.add((cell, input_pin))
                elif source in taken_inverse_nets:
                    loads[replace_inverse].append((select_order(name), cell, input_pin))
                    moved.add((cell, input_pin))

    # The class bits feed the parity tree as well as the write data. The
    # cells between a moved select pin and that fork keep the taken bit and
    # so the frozen parity; a clone of each, on the new select, drives the
    # data side, and the parity takes the class change after the tree (run
    # 75: the select through the whole tree, -443.1 ps).
    parity_registers = [name for name in before if meta_bit(name) == 4]
    parity_cone = set().union(*[frozen.cone(registers[name]) for name in parity_registers])
    class_cone = set().union(*[frozen.cone(registers[name]) for name in before if meta_bit(name) in (7, 8)])
    fork = lambda cell: frozen.module.cells[cell][1].get('Y') in parity_cone & class_cone
    shared = {cell for source in loads for order, cell, pin in loads[source] if fork(cell)}
    frontier = list(shared)
    while frontier:
        output = frozen.module.cells[frontier.pop()][1]['Y']
        for cell, pin in frozen.loads[output]:
            if not cell.startswith('=') and cell not in shared and fork(cell):
                shared.add(cell)
                frontier.append(cell)
    clone_select = {}
    for source in loads:
        kept = []
        for order, cell, pin in loads[source]:
            if cell in shared:
                clone_select[(cell, pin)] = (source, order)
            else:
                kept.append((order, cell, pin))
        loads[source] = kept
    clones = {cell: 'eco_clone%d' % index for index, cell in enumerate(sorted(shared))}
    clone_pins = collections.defaultdict(list)
    for cell in sorted(shared):
        master, pins = frozen.module.cells[cell]
        inputs = []
        for pin, net in sorted(pins.items()):
            if pin == 'Y':
                continue
            if (cell, pin) in clone_select:
                # the select pin, given its buffer below with the others
                inputs.append((pin, None))
                clone_pins[clone_select[(cell, pin)]].append((clones[cell], pin))
            elif net in frozen.driver and frozen.driver[net][0] in shared:
                inputs.append((pin, clones[frozen.driver[net][0]] + '_net'))
            else:
                inputs.append((pin, net))
        # the same function in SLVT, on the select path
        fast = re.sub(r'_ASAP7_75t_(R|L)$', '_ASAP7_75t_SL', master)
        patch.gate('CELL', inputs, clones[cell], fast if fast in functions else master)
        data_loads = [(load, pin) for load, pin in frozen.loads[pins['Y']]
                      if not load.startswith('=') and load not in shared
                      and frozen.module.cells[load][1].get('Y') not in parity_cone]
        patch.moves += [(load, pin, clones[cell] + '_net') for load, pin in data_loads]
        log.append('%-10s clone of %s (%s) for the data side, %d loads moved, parity side kept'
                   % (clones[cell], cell, master, len(data_loads)))
    for (source, order), pins in clone_pins.items():
        loads[source] += [(order, clone, pin) for clone, pin in pins]

    # Each polarity reaches its pins through BUFx6f buffers of at most
    # BUFFER_LOADS pins, grouped by bit so that each group lies together.
    # One x2 gate on all 41 pins of a polarity broke the slew limit.
    buffers = 0
    for source, pins in loads.items():
        pins.sort()
        count = -(-len(pins) // BUFFER_LOADS)
        for group in range(count):
            share = pins[group * len(pins) // count:(group + 1) * len(pins) // count]
            buffer = patch.gate('BUF', [source], '%s_buf%d' % (source[:-4], group), BUFFER_MASTER)
            for order, cell, pin in share:
                if cell in clones.values():
                    gate = [entry for entry in patch.gates if entry[0] == cell][0]
                    gate[2][:] = [(name, buffer if name == pin else net) for name, net in gate[2]]
                else:
                    patch.moves.append((cell, pin, buffer))
            buffers += 1
            ends = ['%s bit %d' % ('metadata' if order[0] else 'target', order[1]) for order in (share[0][0], share[-1][0])]
            log.append('%-22s %2d select pins, %s to %s' % (buffer, len(share), ends[0], ends[1]))
    log.append('%d select pins moved to the new select through %d buffers'
               % (sum(len(pins) for pins in loads.values()), buffers))

    # Spare bit 0 of the new word: first when taken, else the old bit. The
    # net that carries the old bit (or its inverse) to all four words is
    # found by trial, and every net equal to it hands its loads over.
    spare_registers = [name for name in before if meta_bit(name) == 0]
    cones = [frozen.cone(registers[name]) for name in spare_registers]
    shared = set.intersection(*cones) if cones else set()
    shared = sorted(net for net in shared if frozen.leaf(net) is None and net in frozen.driver
                    and net not in taken_same and net not in taken_inverse_nets)
    trial = patch.applied()
    ahead = trial.cone('eco_first_net') | trial.cone(taken_inverse)
    chosen = None
    for net in shared:
        if net in ahead:
            continue
        for inverted in (False, True):
            if inverted:
                rule = lambda values, net=net: ~(values['eco_first_net'] | (values[taken_inverse] & ~values[net]))
            else:
                rule = lambda values, net=net: values['eco_first_net'] | (values[taken_inverse] & values[net])
            values = trial.run(stimulus, {net: (['eco_first_net', taken_inverse], rule)})
            if not [name for name in differing(trial, values, changed, changed_values) if name in spare_registers]:
                chosen = (net, inverted)
                break
        if chosen:
            break
    if chosen is None:
        raise SystemExit('\n'.join(log) + '\neco_patch: no net carries spare bit 0 of the new word')
    net, inverted = chosen
    log.append('spare bit 0 of the new word on %s%s' % ('the inverse ' if inverted else '', net))
    # first | (~taken & old), one gate after the compare
    if inverted:
        kept = patch.gate('NOR2', [anchors['taken'][0][0], net], 'eco_spare_keep', FAST['NOR2'])
        spare = patch.gate('NOR2', [first, kept], 'eco_spare', FAST['NOR2'])
    else:
        first_inverse = patch.gate('INV', [first], 'eco_first_n', FAST['INV'])
        kept = patch.gate('NAND2', [taken_inverse, net], 'eco_spare_keep', FAST['NAND2'])
        spare = patch.gate('NAND2', [first_inverse, kept], 'eco_spare', FAST['NAND2'])
    # The parity tree keeps the frozen bit. Only the loads toward the bit 0
    # registers move, and the mark joins the parity after the tree.
    equal = {other for other, value in frozen_values.items() if value == frozen_values[net]}
    kept = 0
    for other in sorted(equal):
        for cell, pin in frozen.loads[other]:
            if cell.startswith('='):
                continue
            outputs = [value for key, value in frozen.module.cells[cell][1].items() if key != pin and key in ('Y',)]
            if outputs and outputs[0] in equal:
                continue
            if outputs and outputs[0] in parity_cone:
                kept += 1
                continue
            patch.moves.append((cell, pin, spare))
    log.append('loads of %s moved to the new bit, %d parity loads kept' % (' '.join(sorted(equal)), kept))

    # Parity of the new word: the frozen tree's output XOR the change of bit
    # 0, which is first, or the old mark where a taken hit clears it
    held = patch.gate('NOR2', [anchors['hit'][1][0], anchors['old_spare0'][1][0]], 'eco_mark_held', FAST['NOR2'])
    cleared_n = patch.gate('NAND2', [anchors['taken'][0][0], held], 'eco_mark_cleared_n', FAST['NAND2'])
    first_n = patch.gate('NAND2', [anchors['rewrite'][0][0], early], 'eco_mark_first_n', FAST['NAND2']) if anchors['rewrite'][0] \
        else patch.gate('INV', [first], 'eco_mark_first_n', FAST['INV'])
    flip = patch.gate('NAND2', [first_n, cleared_n], 'eco_mark_flip', FAST['NAND2'])

    # The class change: where a taken hit retains the entry, the word keeps
    # the old class where the frozen tree took the request's, so the parity
    # changes by the parity of both class pairs.
    # A class bit that synthesis holds only as its compare with the request's
    # bit (run 80: old_class1) is taken as that compare, and the change is
    # then rc0 ^ oc0 ^ (oc1 ^ rc1).
    request_qn = [frozen.module.cells['u_engine.req_class[%d]_reg' % bit][1]['QN'] for bit in range(2)]
    request_true = [~stimulus.fixed['QN:u_engine.req_class[%d]_reg' % bit] & mask for bit in range(2)]
    polarity = 0
    class_nets = []
    compared = False
    for bit, term in enumerate(('old_class0', 'old_class1')):
        true_nets, inverse = [], []
        for term_mask in (hit, indirect):
            if not true_nets and not inverse:
                true_nets, inverse = nets_like(frozen_values, stimulus.reference[term], term_mask)
        form = term
        if not true_nets and not inverse and bit == 1:
            for term_mask in (hit, indirect):
                if not true_nets and not inverse:
                    true_nets, inverse = nets_like(frozen_values, stimulus.reference[term] ^ request_true[bit], term_mask)
            form = 'old_class1 ^ req_class1'
            compared = True
        if not true_nets and not inverse:
            raise SystemExit('\n'.join(log) + '\neco_patch: no net holds %s or its inverse' % term)
        class_nets.append(true_nets[0] if true_nets else inverse[0])
        polarity ^= 0 if true_nets else 1
        log.append('%-10s %s on %s' % (form, 'true' if true_nets else 'inverse', class_nets[-1]))
    if compared:
        # rc0 ^ oc0 from the QN of the request register, one inversion more
        pair = patch.gate('XOR2', [request_qn[0], class_nets[0]], 'eco_class_pair', XOR_MASTER)
        polarity ^= 1
        class_change = patch.gate('XNOR2' if polarity else 'XOR2', [pair, class_nets[1]], 'eco_class_change',
                                  XNOR_MASTER if polarity else XOR_MASTER)
    else:
        # The QN of both request registers: their XOR is that of the true bits
        request_pair = patch.gate('XOR2', request_qn, 'eco_class_request', XOR_MASTER)
        old_pair = patch.gate('XOR2', class_nets, 'eco_class_old', XOR_MASTER)
        class_change = patch.gate('XNOR2' if polarity else 'XOR2', [request_pair, old_pair], 'eco_class_change',
                                  XNOR_MASTER if polarity else XOR_MASTER)
    retained = patch.gate('NOR2', [taken_inverse, early_inverse], 'eco_retained', FAST['NOR2'])
    class_flip_n = patch.gate('NAND2', [retained, class_change], 'eco_class_flip_n', FAST['NAND2'])
    flip = patch.gate('XNOR2', [flip, class_flip_n], 'eco_word_flip', XNOR_MASTER)
    trial = patch.applied()
    ahead = trial.cone(flip)
    depth = frozen.depths([registers[name] for name in parity_registers])
    shared = set.intersection(*[frozen.cone(registers[name]) for name in parity_registers])
    candidates = sorted((depth[other], other) for other in shared
                        if other in depth and other not in ahead and frozen.leaf(other) is None
                        and other in frozen.driver and frozen.driver[other][0] != '=')
    parity = None
    for level, other in candidates[:PARITY_TRIALS]:
        rule = lambda values, other=other: values[other] ^ values[flip]
        values = trial.run(stimulus, {other: ([flip], rule)})
        if not [name for name in differing(trial, values, changed, changed_values) if name in parity_registers]:
            parity = other
            break
    if parity is None:
        raise SystemExit('\n'.join(log) + '\neco_patch: no net of the parity tree takes the new bit 0')
    new_parity = patch.gate('XOR2', [parity, flip], 'eco_parity', XOR_MASTER)
    for cell, pin in frozen.loads[parity]:
        if not cell.startswith('='):
            patch.moves.append((cell, pin, new_parity))
    log.append('parity of the new word on %s, %d gates from the registers, %d loads moved to the XOR'
               % (parity, level, len([load for load in frozen.loads[parity] if not load[0].startswith('=')])))

    # Check on these patterns and on a second set
    for check_seed in (seed, seed + 1):
        check_stimulus = stimulus if check_seed == seed else Stimulus(width, check_seed)
        result = patch.applied()
        result_values = result.run(check_stimulus)
        reference_values = changed_values if check_seed == seed else changed.run(check_stimulus)
        after = differing(result, result_values, changed, reference_values)
        log.append('seed %d: %d registers differ after the patch%s' % (check_seed, len(after), (': ' + ' '.join(after[:8])) if after else ''))
        if after:
            return patch, log, False
    return patch, log, True

# ============================================================================
# Output
# ============================================================================

def write_tcl(patch, path):
    with open(path, 'w') as channel:
        channel.write('set eco_gates {\n')
        for name, kind, inputs, output, master in patch.gates:
            if kind == 'CELL':
                if [pin for pin, net in inputs if net is None]:
                    raise SystemExit('eco_patch: clone %s has a pin without a net' % name)
                text = ' '.join('{%s %s}' % (pin, net) for pin, net in inputs)
            else:
                text = ' '.join('{%s}' % net for net in inputs)
            channel.write('  {%s %s {%s} %s%s}\n' % (name, kind, text, output, ' ' + master if master else ''))
        channel.write('}\nset eco_moves {\n')
        for cell, pin, net in patch.moves:
            channel.write('  {{%s} %s {%s}}\n' % (cell, pin, net))
        channel.write('}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--frozen', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--patterns', type=int, default=4096)
    parser.add_argument('--seed', type=int, default=1)
    options = parser.parse_args()
    patch, log, passed = build(options.frozen, options.changed, options.liberty, options.patterns, options.seed)
    with open(options.report, 'w') as channel:
        channel.write('\n'.join(log) + '\n')
    print('\n'.join(log))
    if not passed:
        sys.exit('eco_patch: the patched netlist still differs from the changed one')
    write_tcl(patch, options.out)


if __name__ == '__main__':
    main()
