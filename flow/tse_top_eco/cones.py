#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cones.py              Metal-only patch from two synthesized netlists
# ----------------------------------------------------------------------

# A net's value is simulated on random anchor values (register, macro and
# port outputs) and on patterns that the solver finds, and the solver
# proves each match. A changed sink is rebuilt on the net that it reads in
# the routed base design, as (old & ~clear) | set with sums of products
# over base nets and new register outputs. The solver's counterexamples
# join the patterns until the proof holds. A sink that no such patch fits
# copies the patched netlist's cone down to nets that the base design has.
#
# Nets whose start wiring reaches via3 or above are neither read nor moved.
# A read takes a net of the same value through buffers, or the input of an
# inverter, inverted in the patch. A changed pin on such a net moves up its
# single-load buffer chain, and the solver proves each substitution.
#
# References in the patch: {new NET} a net of the patch, {net NET} a base
# net, {pin INST PIN} a register or macro output, {old INST PIN} the net on
# an input pin as routed, {reg NAME} the Q of a new register, {port NAME}
# an input port, {const 0|1}.

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

# ----------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------

def liberty_directions(paths):
    """Cell name -> {pin: direction} from Liberty files."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text):
            name = match.group(1)
            start = match.end()
            following = re.search(r'\bcell\s*\(', text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = {}
            functions = {}
            found = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body))
            for index, pin in enumerate(found):
                end = found[index + 1].start() if index + 1 < len(found) else len(body)
                rest = body[pin.end():end]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', rest)
                if direction:
                    pins[pin.group(2)] = direction.group(1)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', rest)
                if function and direction and direction.group(1) == 'output':
                    functions[pin.group(2)] = function.group(1)
            cells[name] = pins
            FUNCTIONS[name] = functions
    return cells


FUNCTIONS = {}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

IDENT = r'(\\\S+|[A-Za-z_][\w$]*)'

def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path, directions, assigns_allowed=False):
        self.path = path
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        module = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule', text, re.S)
        if not module:
            sys.exit(f'cones: no module in {path}')
        self.top = module.group(1)
        body = module.group(3)
        self.inputs = set()
        self.outputs = set()
        self.cells = {}       # instance -> (master, {pin: net})
        self.widths = {}      # bus -> (high, low)
        for declaration in re.finditer(r'\b(?:input|output|inout|wire)\s*\[(\d+):(\d+)\]\s*([^;]*);', body):
            for name in declaration.group(3).split(','):
                self.widths[clean(name)] = (int(declaration.group(1)), int(declaration.group(2)))
        statements = [s.strip() for s in body.split(';') if s.strip()]
        for statement in statements:
            head = statement.split(None, 1)[0]
            if head in ('input', 'output', 'inout'):
                bits = self.declared_bits(statement)
                (self.inputs if head == 'input' else self.outputs).update(bits)
                continue
            if head in ('wire', 'reg', 'supply0', 'supply1'):
                continue
            if head == 'assign' and assigns_allowed:
                continue
            if head == 'assign':
                sys.exit(f'cones: {path} has an assign, which this comparison does not take: {statement[:80]}')
            match = re.match(r'(\S+)\s+' + IDENT + r'\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                sys.exit(f'cones: unparsed statement in {path}: {statement[:120]}')
            master, instance, connections = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', connections, re.S):
                if not pin.group(2):
                    continue
                bits = self.expand(pin.group(2))
                if len(bits) == 1 and not pin.group(2).lstrip().startswith('{'):
                    pins[pin.group(1)] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f'{pin.group(1)}[{index}]'] = bit
            if not pins:
                continue
            self.cells[instance] = (master, pins)
        self.directions = directions
        self.driver = {}      # net -> (instance, pin) or ('<port>', name)
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ('<port>', port)
        for instance, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit(f'cones: no Liberty for {master} ({instance})')
            for pin, net in pins.items():
                direction = self.pin_direction(master, pin)
                if direction == 'output':
                    if net in self.driver and not net.startswith("1'b"):
                        sys.exit(f'cones: {net} has two drivers in {path}')
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def declared_bits(self, statement):
        match = re.match(r'\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
        names = [clean(n) for n in match.group(3).split(',')]
        if match.group(1) is None:
            return set(names)
        high, low = int(match.group(1)), int(match.group(2))
        return {f'{n}[{i}]' for n in names for i in range(min(low, high), max(low, high) + 1)}

    def expand(self, text):
        """The bits of a connection, most significant first."""
        text = text.strip()
        if text.startswith('{'):
            text = text[1:text.rindex('}')]
        bits = []
        for element in re.findall(r'\\\S+|[^,\s]+', text):
            if element.startswith('\\'):
                bits.append(element[1:])
                continue
            match = re.match(r"^([A-Za-z_][\w$]*)(?:\[(\d+)(?::(\d+))?\])?$", element)
            if not match:
                bits.append(re.sub(r'\s+', '', element))
                continue
            name, high, low = match.groups()
            if high is not None and low is None:
                bits.append(f'{name}[{high}]')
                continue
            if high is None:
                if name not in self.widths:
                    bits.append(name)
                    continue
                high, low = self.widths[name]
            high, low = int(high), int(low)
            step = -1 if high >= low else 1
            bits.extend(f'{name}[{i}]' for i in range(high, low + step, step))
        return bits

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith('\\'):
            return text[1:].split()[0]
        return re.sub(r'\s+', '', text)

    def pin_direction(self, master, pin):
        pins = self.directions[master]
        if pin in pins:
            return pins[pin]
        base = re.sub(r'\[\d+\]$', '', pin)
        return pins.get(base, 'input')


# ----------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------

def parse_function(text):
    """A Liberty function as a tree: ('var', name), ('const', v), ('not', x),
    ('and', a, b), ('or', a, b), ('xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!&|+^*()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        left = term()
        while peek() in ('|', '+'):
            take()
            left = ('or', left, term())
        return left

    def term():
        left = factor()
        while peek() in ('&', '*', '^') or (peek() not in (None, '|', '+', ')')):
            operator = peek()
            if operator in ('&', '*'):
                take()
                left = ('and', left, factor())
            elif operator == '^':
                take()
                left = ('xor', left, factor())
            else:
                left = ('and', left, factor())
        return left

    def factor():
        token = take()
        if token == '!':
            result = ('not', factor())
        elif token == '(':
            result = expression()
            if take() != ')':
                raise ValueError(text)
        elif token in ('0', '1'):
            result = ('const', int(token))
        else:
            result = ('var', token)
        while peek() == "'":
            take()
            result = ('not', result)
        return result

    tree = expression()
    if position != len(tokens):
        raise ValueError(f'unparsed function {text}')
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def smt(tree, names):
    kind = tree[0]
    if kind == 'var':
        return names[tree[1]]
    if kind == 'const':
        return 'true' if tree[1] else 'false'
    if kind == 'not':
        return f'(not {smt(tree[1], names)})'
    operator = {'and': 'and', 'or': 'or', 'xor': 'xor'}[kind]
    return f'({operator} {smt(tree[1], names)} {smt(tree[2], names)})'


def is_sequential(master):
    short = master.replace('sky130_fd_sc_hd__', '')
    return bool(re.match(r'(s?e?df|s?dl)', short))


def is_constant_cell(master):
    return master.endswith('__conb_1')


def register_name(instance):
    """A register's name without the synthesis suffix."""
    return re.sub(r'\$_\w+$', '', instance)

# ----------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------

# Each bit of a signature is one assignment of the anchors: the first
# RANDOM bits are random, the rest are patterns that the solver gave.
RANDOM = 4096


class Patterns:
    def __init__(self):
        self.found = []
        self.values = {}

    @property
    def width(self):
        return RANDOM + len(self.found)

    @property
    def mask(self):
        return (1 << self.width) - 1

    def add(self, pattern):
        self.found.append(pattern)
        self.values = {}

    def anchor_value(self, anchor):
        if anchor == 'const0':
            return 0
        if anchor == 'const1':
            return self.mask
        if anchor not in self.values:
            seed = int(hashlib.sha1(anchor.encode()).hexdigest(), 16)
            value = random.Random(seed).getrandbits(RANDOM)
            for index, pattern in enumerate(self.found):
                bit = pattern.get(anchor)
                if bit is None:
                    bit = random.Random(seed + index + 1).getrandbits(1)
                value |= bit << (RANDOM + index)
            self.values[anchor] = value
        return self.values[anchor]


PATTERNS = Patterns()


def ones(value):
    return bin(value).count('1')


class Logic:
    """Nets of one netlist as functions of the anchors: register and macro
    outputs, input ports and constants, which both netlists share."""

    def __init__(self, netlist, macros, tag):
        self.netlist = netlist
        self.macros = macros
        self.tag = tag
        self.values = {}
        self.width = None
        self.trees = {}

    def is_anchor_cell(self, master):
        return is_sequential(master) or master in self.macros

    def anchor(self, net):
        """The anchor name of a net, or None for a gate's output."""
        if net in ("1'b0", "1'h0"):
            return 'const0'
        if net in ("1'b1", "1'h1"):
            return 'const1'
        driver = self.netlist.driver.get(net)
        if driver is None:
            return 'undriven'
        instance, pin = driver
        if instance == '<port>':
            return 'port:' + pin
        master = self.netlist.cells[instance][0]
        if is_constant_cell(master):
            return 'const1' if pin == 'HI' else 'const0'
        if self.is_anchor_cell(master):
            return f'out:{register_name(instance)}/{pin}'
        return None

    def gate(self, net):
        instance, pin = self.netlist.driver[net]
        master, pins = self.netlist.cells[instance]
        function = FUNCTIONS.get(master, {}).get(pin)
        if function is None:
            sys.exit(f'cones: no function for {master}/{pin}')
        if net not in self.trees:
            self.trees[net] = parse_function(function)
        return instance, master, pins, self.trees[net]

    def inputs(self, net):
        instance, master, pins, tree = self.gate(net)
        return {p: n for p, n in pins.items() if self.netlist.pin_direction(master, p) != 'output'}

    def value(self, net):
        if self.width != PATTERNS.width:
            self.values = {}
            self.width = PATTERNS.width
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            anchor = self.anchor(current)
            if anchor == 'undriven':
                sys.exit(f'cones: undriven net {current} in {self.netlist.path}')
            if anchor is not None:
                self.values[current] = PATTERNS.anchor_value(anchor)
                stack.pop()
                continue
            inputs = self.inputs(current)
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            tree = self.gate(current)[3]
            self.values[current] = evaluate(tree, {p: self.values[n] for p, n in inputs.items()}, PATTERNS.mask)
            stack.pop()
        return self.values[net]

    def cone(self, net, depth=None):
        """Nets of the fan-in cone, the net itself first, down to anchors."""
        found = {net: 0}
        order = [net]
        for current in order:
            level = found[current]
            if self.anchor(current) is not None or (depth is not None and level >= depth):
                continue
            for n in self.inputs(current).values():
                if n not in found:
                    found[n] = level + 1
                    order.append(n)
        return order

    def define(self, net, lines, defined):
        """SMT definitions of a net's cone, inputs first."""
        stack = [net]
        while stack:
            current = stack[-1]
            name = self.tag + smt_name(current)
            if name in defined:
                stack.pop()
                continue
            anchor = self.anchor(current)
            if anchor is not None:
                lines.append(f'(define-fun {name} () Bool {anchor_smt(anchor, lines, defined)})')
                defined.add(name)
                stack.pop()
                continue
            inputs = self.inputs(current)
            missing = [n for n in inputs.values() if self.tag + smt_name(n) not in defined]
            if missing:
                stack.extend(missing)
                continue
            tree = self.gate(current)[3]
            names = {p: self.tag + smt_name(n) for p, n in inputs.items()}
            lines.append(f'(define-fun {name} () Bool {smt(tree, names)})')
            defined.add(name)
            stack.pop()
        return self.tag + smt_name(net)


ANCHOR_NAMES = {}


def anchor_smt(anchor, lines, defined):
    if anchor == 'const0':
        return 'false'
    if anchor == 'const1':
        return 'true'
    name = 'a_' + smt_name(anchor)
    if name not in defined:
        lines.append(f'(declare-const {name} Bool)')
        defined.add(name)
        ANCHOR_NAMES[name] = anchor
    return name


def smt_name(text):
    return re.sub(r'[^A-Za-z0-9_]', lambda m: f'_{ord(m.group(0)):02x}', text)

# ----------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------

def run_solver(lines, work, name):
    path = f'{work}/{name}.smt2'
    open(path, 'w').write('\n'.join(lines) + '\n')
    result = subprocess.run(['z3', '-smt2', path], capture_output=True, text=True)
    if result.returncode not in (0, 1) or not result.stdout.strip():
        sys.exit(f'cones: the solver failed on {path}: {result.stderr[-400:]}')
    return result.stdout


def prove_equal(pairs, frozen_logic, patched_logic, work, timeout_s):
    """For each (frozen net, patched net) pair, True where the solver proves
    them equal; False where it finds a difference or gives no answer."""
    if not pairs:
        return []
    lines = ['(set-logic QF_UF)', f'(set-option :timeout {timeout_s * 1000})']
    defined = set()
    checks = []
    for frozen_net, patched_net in pairs:
        left = frozen_logic.define(frozen_net, lines, defined)
        right = patched_logic.define(patched_net, lines, defined)
        checks.append(f'(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)')
    lines.extend(checks)
    output = run_solver(lines, work, 'prove')
    answers = [line.strip() for line in output.splitlines() if line.strip() in ('sat', 'unsat', 'unknown')]
    if len(answers) != len(pairs):
        sys.exit(f'cones: the solver answered {len(answers)} of {len(pairs)} checks: {output[-400:]}')
    return [answer == 'unsat' for answer in answers]


def prove_relations(checks, work, timeout_s):
    """For each (logic, net, other logic, other net, polarity), True where
    the solver proves the nets equal (polarity True) or complementary."""
    if not checks:
        return []
    lines = ['(set-logic QF_UF)', f'(set-option :timeout {timeout_s * 1000})']
    defined = set()
    queries = []
    for logic, net, other_logic, other_net, polarity in checks:
        left = logic.define(net, lines, defined)
        right = other_logic.define(other_net, lines, defined)
        right = right if polarity else f'(not {right})'
        queries.append(f'(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)')
    lines.extend(queries)
    output = run_solver(lines, work, 'relations')
    answers = [line.strip() for line in output.splitlines() if line.strip() in ('sat', 'unsat', 'unknown')]
    if len(answers) != len(checks):
        sys.exit(f'cones: the solver answered {len(answers)} of {len(checks)} checks: {output[-400:]}')
    return [answer == 'unsat' for answer in answers]


def solve_pattern(lines, defined, condition, work, fixed=None):
    """Anchor values under which the condition holds, or None if it cannot."""
    query = list(lines)
    query.append(f'(assert {condition})')
    for name, bit in (fixed or {}).items():
        query.append(f'(assert {"" if bit else "(not "}{name}{"" if bit else ")"})')
    names = sorted(n for n in defined if n.startswith('a_'))
    query.append('(check-sat)')
    if names:
        query.append(f'(get-value ({" ".join(names)}))')
    output = run_solver(query, work, 'pattern')
    first = output.split(None, 1)[0] if output.strip() else ''
    if first != 'sat':
        if first not in ('unsat', 'unknown'):
            sys.exit(f'cones: unexpected solver answer: {output[:400]}')
        return None
    pattern = {}
    for name, value in re.findall(r'\((a_\w+)\s+(true|false)\)', output):
        pattern[ANCHOR_NAMES[name]] = 1 if value == 'true' else 0
    return pattern

# ----------------------------------------------------------------------
# Patch of one sink
# ----------------------------------------------------------------------

class Literal:
    """A net that the patch may read: of the base netlist ('o') or of the
    patched netlist ('n', the outputs of new registers)."""

    def __init__(self, logic, net, reference):
        self.logic = logic
        self.net = net
        self.reference = reference

    def value(self):
        return self.logic.value(self.net)

    def key(self):
        return tuple(self.reference)


def smt_of(expression, lines, defined):
    """SMT text of a sum of products: a list of cubes, each a list of
    (literal, polarity)."""
    if not expression:
        return 'false'
    terms = []
    for cube in expression:
        factors = []
        for literal, polarity in cube:
            name = literal.logic.define(literal.net, lines, defined)
            factors.append(name if polarity else f'(not {name})')
        terms.append(factors[0] if len(factors) == 1 else f'(and {" ".join(factors)})')
    return terms[0] if len(terms) == 1 else f'(or {" ".join(terms)})'


def cube_value(cube):
    value = PATTERNS.mask
    for literal, polarity in cube:
        value &= literal.value() if polarity else ~literal.value() & PATTERNS.mask
    return value


def cube_cover(on, off, literals, max_cubes, max_factors, known=()):
    """Greedy sum of products that holds on every bit of on and none of off,
    or None. Cubes of other sinks that fit are taken first, so that the
    mapped gates are shared."""
    mask = PATTERNS.mask
    values = []
    for literal in literals:
        value = literal.value()
        values.append((literal, 1, value))
        values.append((literal, 0, ~value & mask))
    cubes = []
    remaining = on
    while remaining:
        if len(cubes) == max_cubes:
            return None
        seed = remaining & -remaining
        fitting = []
        for cube in known:
            value = cube_value(cube)
            if value & seed and not value & off:
                fitting.append((ones(value & remaining), -len(cube), cube, value))
        if fitting:
            best = max(fitting, key=lambda f: f[:2])
            cubes.append(best[2])
            remaining &= ~best[3]
            continue
        cube = []
        value_now = mask
        while value_now & off:
            best = None
            for literal, polarity, value in values:
                if not value & seed:
                    continue
                narrowed = value_now & value
                if narrowed == value_now:
                    continue
                score = (ones(narrowed & remaining) + 1) / (ones(narrowed & off) + 1)
                if best is None or score > best[0]:
                    best = (score, literal, polarity, narrowed)
            if best is None or len(cube) == max_factors:
                return None
            cube.append((best[1], best[2]))
            value_now = best[3]
        # Factors that the cube can do without go again
        for factor in list(cube):
            rest = [f for f in cube if f is not factor]
            value = cube_value(rest)
            if not value & off:
                cube = rest
                value_now = value
        cubes.append(cube)
        remaining &= ~value_now
    return cubes


def sink_patch(target, old, literals, patched_logic, work, rounds, known):
    """Sum-of-products patch of one sink, proved, or None. target is the
    patched net, old the base literal that the sink reads (or None)."""
    for attempt in range(rounds):
        mask = PATTERNS.mask
        new_value = patched_logic.value(target)
        if old is None:
            cover = cube_cover(new_value, ~new_value & mask, literals, 6, 5, known)
            patch = None if cover is None else {'set': cover, 'clear': []}
        else:
            old_value = old.value()
            sets = cube_cover(new_value & ~old_value & mask, ~new_value & ~old_value & mask, literals, 6, 5, known)
            clears = cube_cover(old_value & ~new_value & mask, old_value & new_value, literals, 6, 5, known)
            patch = None if sets is None or clears is None else {'set': sets, 'clear': clears}
        if patch is None:
            return None
        lines = ['(set-logic QF_UF)']
        defined = set()
        right = patched_logic.define(target, lines, defined)
        rebuilt = smt_of(patch['set'], lines, defined)
        if old is not None:
            kept = old.logic.define(old.net, lines, defined)
            rebuilt = f'(or (and {kept} (not {smt_of(patch["clear"], lines, defined)})) {rebuilt})'
        pattern = solve_pattern(lines, defined, f'(not (= {right} {rebuilt}))', work)
        if pattern is None:
            return patch
        PATTERNS.add(pattern)
    return None


def difference_patterns(target, old, patched_logic, work, count):
    """Patterns under which the sink's new and old values differ, spread by
    fixing a random share of the anchors each time."""
    lines = ['(set-logic QF_UF)']
    defined = set()
    right = patched_logic.define(target, lines, defined)
    left = old.logic.define(old.net, lines, defined)
    names = sorted(n for n in defined if n.startswith('a_'))
    draw = random.Random(hashlib.sha1(target.encode()).hexdigest())
    found = 0
    for index in range(count * 3):
        share = [0.5, 0.3, 0.15, 0.0][min(index // count, 3)] if index else 0.0
        fixed = {n: draw.getrandbits(1) for n in names if draw.random() < share}
        pattern = solve_pattern(lines, defined, f'(not (= {left} {right}))', work, fixed)
        if pattern is None:
            if not fixed:
                return found
            continue
        PATTERNS.add(pattern)
        found += 1
        if found == count:
            break
    return found

# ----------------------------------------------------------------------
# Nets held on the upper layers
# ----------------------------------------------------------------------

class HeldNets:
    """The routed base design and its nets whose start wiring has a shape
    on a held layer. The patch reads none of them and moves no pin of one:
    a read goes to a net of the same value through buffers, or to the
    input of an inverter, and a changed pin moves up its single-load
    buffer chain."""

    def __init__(self, routed, held, macros):
        self.routed = routed
        self.held = held
        self.logic = Logic(routed, macros, 'r_')
        self.moving = set()   # instances whose input pin moves to the patch
        self.chain = set()    # nets between a moved pin and its old sink
        self.substitutes = {}

    def follower(self, instance):
        """(input pin, output pin, polarity) of a buffer or an inverter."""
        if instance == '<port>' or instance.startswith('spare_') or instance not in self.routed.cells:
            return None
        master, pins = self.routed.cells[instance]
        functions = FUNCTIONS.get(master, {})
        inputs = [p for p in pins if self.routed.pin_direction(master, p) != 'output']
        if len(functions) != 1 or len(inputs) != 1:
            return None
        output, text = next(iter(functions.items()))
        tree = parse_function(text)
        if tree == ('var', inputs[0]):
            return inputs[0], output, True
        if tree == ('not', ('var', inputs[0])):
            return inputs[0], output, False
        return None

    def net(self, reference):
        kind = reference[0]
        if kind in ('net', 'port'):
            return reference[1]
        if kind in ('pin', 'old'):
            if reference[1] not in self.routed.cells:
                sys.exit(f'cones: {reference[1]} is not in the routed design')
            return self.routed.cells[reference[1]][1].get(reference[2])
        return None

    def blocked(self, net):
        return net in self.held or net in self.chain

    def intercept(self, instance, pin):
        """The pin that takes the patch in place of a changed sink pin, and
        True if it carries the sink's value, False for the complement."""
        polarity = True
        label = f'{instance}/{pin}'
        net = self.routed.cells[instance][1].get(pin)
        walked = []
        while net in self.held:
            driver = self.routed.driver.get(net)
            gate = self.follower(driver[0]) if driver else None
            loads = self.routed.loads.get(net, [])
            if gate is None or len(loads) != 1 or net in self.routed.outputs:
                sys.exit(f'cones: {label} changes, and {net} ahead of it has held-layer wiring '
                         f'and no single-load buffer or inverter drives it')
            walked.append(net)
            instance, pin = driver[0], gate[0]
            polarity = polarity == gate[2]
            net = self.routed.cells[instance][1][pin]
        self.chain.update(walked)
        if walked:
            self.moving.add(instance)
        return instance, pin, polarity

    def substitute(self, reference):
        """(reference, polarity) that the patch reads for a reference, or
        None where no net of that value or its complement is free."""
        key = tuple(reference)
        if key in self.substitutes:
            return self.substitutes[key]
        net = self.net(reference)
        result = (list(reference), True)
        if net is not None and self.blocked(net):
            result = None
            seen = {net}
            frontier = [(net, True)]
            for depth in range(8):
                following = []
                for current, polarity in frontier:
                    steps = []
                    driver = self.routed.driver.get(current)
                    gate = self.follower(driver[0]) if driver else None
                    if gate is not None:
                        steps.append((self.routed.cells[driver[0]][1][gate[0]], polarity == gate[2]))
                    for instance, pin in self.routed.loads.get(current, []):
                        gate = self.follower(instance)
                        if gate is not None and gate[0] == pin and instance not in self.moving:
                            output = self.routed.cells[instance][1].get(gate[1])
                            if output is not None:
                                steps.append((output, polarity == gate[2]))
                    for other, sign in steps:
                        if other not in seen:
                            seen.add(other)
                            following.append((other, sign))
                free = sorted((not sign, other) for other, sign in following if not self.blocked(other))
                if free:
                    result = (['net', free[0][1]], not free[0][0])
                    break
                frontier = following
        self.substitutes[key] = result
        return result

# ----------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------

def compare(args):
    directions = liberty_directions(args.liberty)
    frozen = Netlist(args.frozen, directions)
    patched = Netlist(args.patched, directions)
    if frozen.inputs != patched.inputs or frozen.outputs != patched.outputs:
        sys.exit('cones: the ports differ; a port change is not a cone patch')
    routed_text = open(args.routed).read()
    routed_nets = set(re.findall(r'^\s*wire\s+(?:\[\d+:\d+\]\s*)?\\?(\S+)\s*;', routed_text, re.M))
    routed_nets |= frozen.inputs | frozen.outputs
    macros = set(args.macros)
    frozen_logic = Logic(frozen, macros, 'o_')
    patched_logic = Logic(patched, macros, 'n_')
    held_names = {name.replace('\\', '') for name in open(args.held).read().split()}
    held = HeldNets(Netlist(args.routed, directions), held_names, macros)

    def registers(netlist):
        return {register_name(i): i for i, (m, p) in netlist.cells.items()
                if is_sequential(m) or m in macros}

    frozen_regs = registers(frozen)
    patched_regs = registers(patched)
    removed = sorted(set(frozen_regs) - set(patched_regs))
    if removed:
        sys.exit(f'cones: registers that the patched netlist lacks: {removed[:10]}')
    missing = [i for i in frozen_regs.values() if '\\' + i + ' ' not in routed_text and ' ' + i + ' ' not in routed_text]
    if missing:
        sys.exit(f'cones: registers of the base netlist that the routed one lacks: {missing[:5]}')

    # Sinks: every input pin of a register or macro, and every output port
    sinks = []            # (frozen instance or '<port>', pin, frozen net, patched net)
    new_regs = []
    for name in sorted(patched_regs):
        instance = patched_regs[name]
        master, pins = patched.cells[instance]
        if name not in frozen_regs:
            new_regs.append(instance)
            continue
        old_instance = frozen_regs[name]
        old_master, old_pins = frozen.cells[old_instance]
        if re.sub(r'_\d+$', '', old_master) != re.sub(r'_\d+$', '', master):
            sys.exit(f'cones: {name} changed from {old_master} to {master}')
        for pin, net in sorted(pins.items()):
            if patched.pin_direction(master, pin) != 'output':
                sinks.append((old_instance, pin, old_pins.get(pin, "1'b0"), net))
    for port in sorted(patched.outputs):
        sinks.append(('<port>', port, port, port))

    # Equal simulated values and then the solver decide which sinks change
    undecided = []
    changed = []
    for sink in sinks:
        if frozen_logic.value(sink[2]) != patched_logic.value(sink[3]):
            changed.append(sink)
        else:
            undecided.append(sink)
    proofs = prove_equal([(s[2], s[3]) for s in undecided], frozen_logic, patched_logic, args.work, args.timeout)
    changed += [sink for sink, equal in zip(undecided, proofs) if not equal]
    if any(s[0] == '<port>' for s in changed):
        sys.exit(f'cones: output ports change: {[s[1] for s in changed if s[0] == "<port>"][:10]}')

    # New registers: D takes logic, clock and reset come from a base
    # register on the same clock and reset nets, of the same name if any
    new_inputs = []       # (register, patched D net, base register)
    for instance in new_regs:
        master, pins = patched.cells[instance]
        if not master.replace('sky130_fd_sc_hd__', '').startswith('dfrtp'):
            sys.exit(f'cones: new register {instance} is a {master}; only the spare sdfrtp_1 can take it')
        stem = re.sub(r'\[\d+\]$', '', register_name(instance))
        siblings = []
        for name, other in patched_regs.items():
            if name not in frozen_regs:
                continue
            other_master, other_pins = patched.cells[other]
            if other_pins.get('CLK') == pins['CLK'] and other_pins.get('RESET_B') == pins['RESET_B']:
                siblings.append((re.sub(r'\[\d+\]$', '', name) != stem, name))
        if not siblings:
            sys.exit(f'cones: no base register shares the clock and reset of {instance}')
        sibling = frozen_regs[sorted(siblings)[0][1]]
        new_inputs.append((instance, pins['D'], sibling))

    # ------------------------------------------------------------------
    # Literals
    # ------------------------------------------------------------------

    anchor_nets = {}      # anchor -> frozen net
    for net in frozen.driver:
        anchor = frozen_logic.anchor(net)
        if anchor is not None and anchor not in anchor_nets:
            anchor_nets[anchor] = net
    new_outputs = {}      # patched Q net -> register
    for instance in new_regs:
        master, pins = patched.cells[instance]
        new_outputs[pins['Q']] = instance

    def frozen_literal(net):
        anchor = frozen_logic.anchor(net)
        if anchor is None:
            if net not in routed_nets:
                return None
            literal = Literal(frozen_logic, net, ['net', net])
        elif anchor.startswith('port:'):
            literal = Literal(frozen_logic, net, ['port', anchor[5:]])
        elif anchor.startswith('out:'):
            instance, pin = frozen.driver[net]
            literal = Literal(frozen_logic, net, ['pin', instance, pin])
        else:
            return None
        if held.substitute(literal.reference) is None:
            return None
        return literal

    # Base nets by signature, built again whenever patterns are added
    by_value = {}

    def frozen_by_value():
        if by_value.get('width') != PATTERNS.width:
            by_value.clear()
            by_value['width'] = PATTERNS.width
            by_value['nets'] = defaultdict(list)
            for net in sorted(frozen.driver):
                if net in routed_nets and frozen_logic.anchor(net) is None:
                    value = frozen_logic.value(net)
                    if value not in (0, PATTERNS.mask) and len(by_value['nets'][value]) < 4:
                        by_value['nets'][value].append(net)
        return by_value['nets']

    def literal_pool(target, old_net):
        pool = {}

        def add(literal):
            if literal is not None and literal.key() not in pool:
                pool[literal.key()] = literal

        for net in patched_logic.cone(target):
            anchor = patched_logic.anchor(net)
            if net in new_outputs:
                add(Literal(patched_logic, net, ['reg', register_name(new_outputs[net])]))
            elif anchor is not None and anchor in anchor_nets:
                add(frozen_literal(anchor_nets[anchor]))
            elif anchor is None:
                for other in frozen_by_value().get(patched_logic.value(net), []):
                    add(frozen_literal(other))
        if old_net is not None:
            for net in frozen_logic.cone(old_net, args.depth)[1:]:
                add(frozen_literal(net))
        return [l for l in pool.values() if l.value() not in (0, PATTERNS.mask)]

    # ------------------------------------------------------------------
    # Patch of each sink
    # ------------------------------------------------------------------

    # A changed pin on a held net is intercepted upstream first, so that
    # the nets between the moved pin and the sink are known to the reads.
    targets = []          # (label, patched net, old literal or None, sink)
    inverted = set()
    intercepts = []
    for instance, pin, old_net, net in changed:
        old = Literal(frozen_logic, old_net, ['old', instance, pin])
        moved_instance, moved_pin, polarity = held.intercept(instance, pin)
        label = f'{instance}/{pin}'
        if (moved_instance, moved_pin) != (instance, pin):
            intercepts.append((label, moved_instance, moved_pin, polarity, old_net))
        if not polarity:
            inverted.add(label)
        targets.append((label, net, old, ('pin', moved_instance, moved_pin)))
    for instance, net, sibling in new_inputs:
        targets.append((f'{register_name(instance)}/D', net, None, ('reg', register_name(instance), sibling)))

    for label, net, old, sink in targets:
        if old is not None:
            found = difference_patterns(net, old, patched_logic, args.work, args.patterns)
            print(f'cones: {label}: {found} patterns where it changes')

    results = []
    known = []
    for label, net, old, sink in targets:
        pool = literal_pool(net, old.net if old is not None else None)
        patch = sink_patch(net, old, pool, patched_logic, args.work, args.rounds, known)
        if patch is not None:
            known += [cube for cube in patch['set'] + patch['clear'] if cube not in known]
            size = sum(len(c) for c in patch['set'] + patch['clear'])
            print(f'cones: {label}: {len(patch["set"])} set and {len(patch["clear"])} clear terms, '
                  f'{size} factors, from {len(pool)} candidate nets')
            results.append((label, sink, old, patch, None))
        else:
            print(f'cones: {label}: no patch over the base nets after {args.rounds} rounds; '
                  f'the patched cone is copied')
            results.append((label, sink, old, None, net))

    substituted = write_module(args, results, patched_logic, frozen_logic, frozen_by_value, frozen_literal,
                               new_outputs, anchor_nets, held, inverted)

    # The solver proves each substituted read and each intercepted pin
    # against the base netlist
    checks = [(frozen_logic, net, held.logic, held.net(reference), polarity)
              for original, net, reference, polarity in substituted]
    checks += [(frozen_logic, old_net, held.logic, held.routed.cells[instance][1][pin], polarity)
               for label, instance, pin, polarity, old_net in intercepts]
    failed = [check for check, ok in zip(checks, prove_relations(checks, args.work, args.timeout)) if not ok]
    if failed:
        sys.exit(f'cones: the solver does not prove these routed nets against the base: '
                 f'{[(c[1], c[3], c[4]) for c in failed]}')
    with open(args.report, 'w') as report:
        report.write(f'base netlist     {len(frozen.cells)} cells, {len(frozen_regs)} registers and macros\n')
        report.write(f'patched netlist  {len(patched.cells)} cells, {len(patched_regs)} registers and macros\n')
        report.write(f'sinks compared   {len(sinks)}, {len(changed)} changed\n')
        report.write(f'solver patterns  {len(PATTERNS.found)}\n')
        report.write(f'new registers    {len(new_regs)}\n')
        for instance, net, sibling in new_inputs:
            report.write(f'  {register_name(instance)}  clock and reset of {register_name(sibling)}\n')
        report.write(f'held nets        {len(held.held)}, with shapes on the held layers\n')
        report.write(f'intercepted pins {len(intercepts)}\n')
        for label, instance, pin, polarity, old_net in intercepts:
            report.write(f'  {label} at {instance}/{pin}{"" if polarity else ", inverted"}\n')
        report.write(f'substituted reads {len(substituted)}\n')
        for original, net, reference, polarity in substituted:
            report.write(f'  {" ".join(original)} as {"" if polarity else "~"}{" ".join(reference)}\n')
        report.write(f'patched sinks    {len(results)}\n')
        for label, sink, old, patch, copied in results:
            report.write(f'  {label}\n')
            if patch is None:
                report.write('    cone of the patched netlist\n')
                continue
            if old is not None:
                report.write(f'    old    {" ".join(old.reference)}\n')
            for name in ('set', 'clear'):
                for cube in patch[name]:
                    factors = ' & '.join(('' if p else '~') + ' '.join(l.reference) for l, p in cube)
                    report.write(f'    {name:6s} {factors}\n')
    print(open(args.report).read(), end='')

# ----------------------------------------------------------------------
# Patch module
# ----------------------------------------------------------------------

def verilog_expression(tree, names):
    kind = tree[0]
    if kind == 'var':
        return names[tree[1]]
    if kind == 'const':
        return "1'b1" if tree[1] else "1'b0"
    if kind == 'not':
        return f'~{verilog_expression(tree[1], names)}'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})'


def write_module(args, results, patched_logic, frozen_logic, frozen_by_value, frozen_literal, new_outputs,
                 anchor_nets, held, inverted):
    """Writes the patch module and returns the substituted reads: (reference,
    base net, reference read, polarity)."""
    inputs = {}           # reference key -> port
    references = {}       # port -> reference
    body = []
    outputs = []          # (output port, sink)
    substituted = []

    def port_of(reference, net=None):
        found = held.substitute(reference)
        if found is None:
            sys.exit(f'cones: the patch reads {" ".join(reference)}, which has held-layer wiring, '
                     f'and no net of its value or its complement is free of it')
        read, polarity = found
        if read != list(reference) and list(reference) not in [entry[0] for entry in substituted]:
            substituted.append((list(reference), net, read, polarity))
        key = tuple(read)
        if key not in inputs:
            inputs[key] = f'p_{len(inputs)}'
            references[inputs[key]] = list(read)
        return inputs[key] if polarity else f'(~{inputs[key]})'

    def sop(cubes):
        if not cubes:
            return "1'b0"
        terms = []
        for cube in cubes:
            terms.append(' & '.join(('' if p else '~') + port_of(l.reference, l.net) for l, p in cube))
        return ' | '.join(f'({t})' for t in terms)

    wires = {}

    def cone_wire(net):
        """Verilog name of a patched net, copying gates down to base nets."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in wires:
                stack.pop()
                continue
            anchor = patched_logic.anchor(current)
            if current in new_outputs:
                wires[current] = port_of(['reg', register_name(new_outputs[current])])
            elif anchor in ('const0', 'const1'):
                wires[current] = "1'b1" if anchor == 'const1' else "1'b0"
            elif anchor is not None:
                if anchor not in anchor_nets:
                    sys.exit(f'cones: the patch reads {anchor}, which the base design lacks')
                literal = frozen_literal(anchor_nets[anchor])
                if literal is None:
                    sys.exit(f'cones: the patch reads {anchor}, which has held-layer wiring and no free copy')
                wires[current] = port_of(literal.reference, literal.net)
            else:
                equal = list(frozen_by_value().get(patched_logic.value(current), []))
                proofs = prove_equal([(n, current) for n in equal], frozen_logic, patched_logic, args.work, args.timeout)
                proved = [n for n, ok in zip(equal, proofs) if ok and frozen_literal(n) is not None]
                if proved:
                    wires[current] = port_of(frozen_literal(proved[0]).reference, proved[0])
                else:
                    inputs_of = patched_logic.inputs(current)
                    missing = [n for n in inputs_of.values() if n not in wires]
                    if missing:
                        stack.extend(missing)
                        continue
                    tree = patched_logic.gate(current)[3]
                    name = f'c_{len(wires)}'
                    body.append(f'  wire {name};')
                    body.append(f'  assign {name} = {verilog_expression(tree, {p: wires[n] for p, n in inputs_of.items()})};')
                    wires[current] = name
            stack.pop()
        return wires[net]

    for index, (label, sink, old, patch, copied) in enumerate(results):
        output = f's_{index}'
        outputs.append((output, sink))
        if patch is None:
            expression = cone_wire(copied)
        elif old is None:
            expression = sop(patch['set'])
        else:
            kept = port_of(old.reference, old.net)
            if patch['clear']:
                kept = f'{kept} & ~({sop(patch["clear"])})'
            expression = kept if not patch['set'] else f'({kept}) | {sop(patch["set"])}'
        if label in inverted:
            expression = f'~({expression})'
        body.append(f'  assign {output} = {expression};')

    lines = [f'// Generated by flow/tse_top_eco/cones.py from the synthesized netlists of the',
             f'// base and the patched RTL; not edited by hand.',
             f'module {args.module_name} (',
             ',\n'.join([f'  input  {p}' for p in references] + [f'  output {o}' for o, s in outputs]),
             ');']
    lines += body
    lines.append('endmodule')
    open(args.module, 'w').write('\n'.join(lines) + '\n')
    json.dump({'module': args.module_name, 'inputs': references, 'outputs': {o: list(s) for o, s in outputs}},
              open(args.ports, 'w'), indent=1)
    return substituted

# ----------------------------------------------------------------------
# Patch from the mapped module
# ----------------------------------------------------------------------

SPARE_KINDS = {
    'sky130_fd_sc_hd__nand2_2':  'nand2',
    'sky130_fd_sc_hd__nor2_4':   'nor2',
    'sky130_fd_sc_hd__inv_2':    'inv',
    'sky130_fd_sc_hd__mux2_2':   'mux2',
    'sky130_fd_sc_hd__a21oi_4':  'a21oi',
    'sky130_fd_sc_hd__o21ai_4':  'o21ai',
    'sky130_fd_sc_hd__buf_4':    'buf',
    'sky130_fd_sc_hd__sdfrtp_1': 'flop',
    'sky130_fd_sc_hd__conb_1':   'tie',
}


def tcl_ref(reference):
    return '{' + ' '.join(str(r) for r in reference) + '}'


def patch(args):
    ports = json.load(open(args.ports))
    directions = liberty_directions(args.liberty)
    text = open(args.mapped).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    assigns = dict((clean(a), clean(b)) for a, b in re.findall(r'\bassign\s+(\S+)\s*=\s*(\S+?)\s*;', text))
    mapped = Netlist(args.mapped, directions, assigns_allowed=True)

    # Spare inventory of the routed design
    routed_text = open(args.routed).read()
    inventory = defaultdict(int)
    for master, kind in re.findall(r'^\s*(sky130_fd_sc_hd__\w+)\s+\\?spare_\d+_([a-z0-9]+)_\d+\b', routed_text, re.M):
        if SPARE_KINDS.get(master) != kind:
            sys.exit(f'cones: spare {kind} is a {master}, which the patch step does not know')
        inventory[kind] += 1

    # Nets of the module: input ports keep their references, the others
    # become new nets of the patch
    net_names = {}

    def reference(net):
        net = assigns.get(net, net)
        if net in ports['inputs']:
            return ports['inputs'][net]
        if net in ("1'b0", "1'h0"):
            return ['const', '0']
        if net in ("1'b1", "1'h1"):
            return ['const', '1']
        if net not in mapped.driver:
            sys.exit(f'cones: undriven net {net} in the mapped patch')
        if net not in net_names:
            net_names[net] = f'{args.prefix}net_{len(net_names)}'
        return ['new', net_names[net]]

    gates = []
    counts = defaultdict(int)
    for instance in sorted(mapped.cells, key=lambda i: [int(t) if t.isdigit() else t for t in re.split(r'(\d+)', i)]):
        master, pins = mapped.cells[instance]
        kind = SPARE_KINDS.get(master)
        if kind is None or kind in ('flop', 'tie'):
            sys.exit(f'cones: the mapped patch has {master} ({instance}), which is no spare gate kind')
        counts[kind] += 1
        gates.append((f'{args.prefix}gate_{len(gates)}', kind, master,
                      [(pin, reference(net)) for pin, net in sorted(pins.items())]))

    regs = []
    moves = []
    for output, sink in ports['outputs'].items():
        source = reference(output)
        if sink[0] == 'reg':
            regs.append((sink[1], sink[2], source))
            counts['flop'] += 1
        else:
            moves.append((sink[1], sink[2], source))

    short = [f'{kind} ({counts[kind]} needed, {inventory[kind]} in the design)'
             for kind in counts if counts[kind] > inventory[kind]]
    if short:
        sys.exit(f'cones: too few spares: {", ".join(short)}')

    lines = ['# Generated by flow/tse_top_eco/cones.py from the patch mapped onto the',
             '# spare kinds; not edited by hand.', '']
    lines.append('set eco_gates {')
    for name, kind, master, connections in gates:
        lines.append(f'    {name} {kind} {{{" ".join(f"{p} {tcl_ref(r)}" for p, r in connections)}}}')
    lines.append('}')
    lines.append('set eco_regs {')
    for name, sibling, source in regs:
        lines.append(f'    {{{name}}} {{{sibling}}} {tcl_ref(source)}')
    lines.append('}')
    lines.append('set eco_pins {')
    for instance, pin, source in moves:
        lines.append(f'    {{{instance}}} {pin} {tcl_ref(source)}')
    lines.append('}')
    open(args.out, 'w').write('\n'.join(lines) + '\n')

    with open(args.report, 'w') as report:
        report.write(f'{"Kind":8s} {"Used":>5s} {"In design":>10s}\n')
        for kind in SPARE_KINDS.values():
            if kind != 'tie' and (counts[kind] or inventory[kind]):
                report.write(f'{kind:8s} {counts[kind]:5d} {inventory[kind]:10d}\n')
        report.write(f'{"gates":8s} {len(gates):5d}\n')
    print(open(args.report).read(), end='')

# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='metal-only patch from two synthesized netlists')
    steps = parser.add_subparsers(dest='step', required=True)

    first = steps.add_parser('compare', help='the patch logic as a module for mapping')
    first.add_argument('--frozen', required=True, help='synthesized netlist of the base RTL')
    first.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    first.add_argument('--routed', required=True, help='routed netlist of the base design')
    first.add_argument('--liberty', nargs='+', required=True, help='Liberty of cells and macros')
    first.add_argument('--held', required=True, help='nets whose start wiring is on the held layers')
    first.add_argument('--macros', nargs='+', required=True, help='macro masters')
    first.add_argument('--work', required=True, help='folder for the solver files')
    first.add_argument('--timeout', type=int, default=60, help='solver seconds a check')
    first.add_argument('--depth', type=int, default=8, help='levels of the old cone offered to the patch')
    first.add_argument('--patterns', type=int, default=24, help='solver patterns for each changed sink')
    first.add_argument('--rounds', type=int, default=60, help='proof rounds for each sink')
    first.add_argument('--module', required=True, help='patch module, as Verilog')
    first.add_argument('--module-name', default='eco_patch')
    first.add_argument('--ports', required=True, help='references of the module ports, as JSON')
    first.add_argument('--report', required=True, help='readable summary')

    second = steps.add_parser('patch', help='the patch from the mapped module')
    second.add_argument('--mapped', required=True, help='patch module mapped onto the spare kinds')
    second.add_argument('--ports', required=True, help='references of the module ports, as JSON')
    second.add_argument('--routed', required=True, help='routed netlist of the base design')
    second.add_argument('--liberty', nargs='+', required=True, help='Liberty of the cells')
    second.add_argument('--prefix', default='eco_', help='prefix of new net and gate names')
    second.add_argument('--out', required=True, help='patch, as Tcl')
    second.add_argument('--report', required=True, help='gate counts against the spares')

    args = parser.parse_args()
    if args.step == 'compare':
        compare(args)
    else:
        patch(args)


if __name__ == '__main__':
    main()
