#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cones.py              Functional patch from two synthesized netlists
# ----------------------------------------------------------------------
#
# Compares the synthesized netlist of the frozen RTL with that of the
# patched RTL and writes the patch that turns the routed frozen design
# into the patched one, as a Tcl file that the ECO stage sources.
#
# Each net of both netlists gets a structural key: a register's,
# macro's or port's output is keyed by its name, and a gate's output by
# its function and the keys of its inputs, with drive strength left out.
# A register, macro input or output port whose inputs' keys differ
# between the two netlists is changed; a register of the patched netlist
# that the frozen one lacks is new. The fan-in cone of every changed pin
# is walked in the patched netlist down to nets whose key the frozen
# netlist also has: those are reused by name, and every gate above them
# is a new cell. Nothing is removed: a frozen gate that no longer has a
# load stays in place.
#
# The patch lists, for the ECO stage:
#   cells    new cells: name, master, and for each pin a reference
#   pins     existing cell pins that move to another net
#   regs     new registers, which become scan flops on a top chain
# A reference is {new NET} for a net of the patch, {net NET} for a net of
# the frozen netlist, {pin INST PIN} for an output of a frozen register
# or macro, {port NAME} for an input port, or {const 0|1}.

import argparse
import hashlib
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
    def __init__(self, path, directions):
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
# Net functions
# ----------------------------------------------------------------------

WIDTH = 4096
MASK = (1 << WIDTH) - 1


class Logic:
    """Nets of one netlist as functions of the anchors: register and macro
    outputs, input ports and constants, which both netlists share."""

    def __init__(self, netlist, macros, tag):
        self.netlist = netlist
        self.macros = macros
        self.tag = tag
        self.values = {}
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

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            anchor = self.anchor(current)
            if anchor is not None:
                self.values[current] = anchor_value(anchor)
                stack.pop()
                continue
            instance, master, pins, tree = self.gate(current)
            inputs = {p: n for p, n in pins.items() if self.netlist.pin_direction(master, p) != 'output'}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = evaluate(tree, {p: self.values[n] for p, n in inputs.items()}, MASK)
            stack.pop()
        return self.values[net]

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
            instance, master, pins, tree = self.gate(current)
            inputs = {p: n for p, n in pins.items() if self.netlist.pin_direction(master, p) != 'output'}
            missing = [n for n in inputs.values() if self.tag + smt_name(n) not in defined]
            if missing:
                stack.extend(missing)
                continue
            names = {p: self.tag + smt_name(n) for p, n in inputs.items()}
            lines.append(f'(define-fun {name} () Bool {smt(tree, names)})')
            defined.add(name)
            stack.pop()
        return self.tag + smt_name(net)


ANCHOR_VALUES = {}


def anchor_value(anchor):
    if anchor == 'const0':
        return 0
    if anchor == 'const1':
        return MASK
    if anchor not in ANCHOR_VALUES:
        seed = int(hashlib.sha1(anchor.encode()).hexdigest(), 16)
        ANCHOR_VALUES[anchor] = random.Random(seed).getrandbits(WIDTH)
    return ANCHOR_VALUES[anchor]


def anchor_smt(anchor, lines, defined):
    if anchor == 'const0':
        return 'false'
    if anchor == 'const1':
        return 'true'
    name = 'a_' + smt_name(anchor)
    if name not in defined:
        lines.append(f'(declare-const {name} Bool)')
        defined.add(name)
    return name


def smt_name(text):
    return re.sub(r'[^A-Za-z0-9_]', lambda m: f'_{ord(m.group(0)):02x}', text)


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
    path = f'{work}/prove.smt2'
    open(path, 'w').write('\n'.join(lines) + '\n')
    result = subprocess.run(['z3', '-smt2', path], capture_output=True, text=True)
    answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ('sat', 'unsat', 'unknown')]
    if len(answers) != len(pairs):
        sys.exit(f'cones: the solver answered {len(answers)} of {len(pairs)} checks: {result.stdout[-400:]} {result.stderr[-400:]}')
    return [answer == 'unsat' for answer in answers]

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='functional patch from two synthesized netlists')
    parser.add_argument('--frozen', required=True, help='synthesized netlist of the frozen RTL')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--routed', required=True, help='routed netlist of the frozen design')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty of cells and macros')
    parser.add_argument('--macros', nargs='+', required=True, help='macro masters')
    parser.add_argument('--prefix', default='eco_', help='prefix of new cell and net names')
    parser.add_argument('--work', required=True, help='folder for the solver files')
    parser.add_argument('--timeout', type=int, default=60, help='solver seconds a check')
    parser.add_argument('--out', required=True, help='patch, as Tcl')
    parser.add_argument('--report', required=True, help='readable summary')
    args = parser.parse_args()

    directions = liberty_directions(args.liberty)
    frozen = Netlist(args.frozen, directions)
    patched = Netlist(args.patched, directions)
    if frozen.inputs != patched.inputs or frozen.outputs != patched.outputs:
        sys.exit('cones: the ports differ; a port change is not a cone patch')
    routed_nets = set(re.findall(r'^\s*wire\s+(?:\[\d+:\d+\]\s*)?\\?(\S+)\s*;', open(args.routed).read(), re.M))
    routed_nets |= frozen.inputs | frozen.outputs
    routed_text = open(args.routed).read()
    macros = set(args.macros)
    frozen_logic = Logic(frozen, macros, 'o_')
    patched_logic = Logic(patched, macros, 'n_')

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
        sys.exit(f'cones: registers of the frozen netlist that the routed one lacks: {missing[:5]}')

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
    unproved = sum(1 for equal in proofs if not equal)
    if any(s[0] == '<port>' for s in changed):
        sys.exit(f'cones: output ports change: {[s[1] for s in changed if s[0] == "<port>"][:10]}')

    # Frozen nets by simulated value, those that the routed design has
    frozen_by_value = defaultdict(list)
    for net in sorted(set(frozen.driver)):
        if net in routed_nets and frozen_logic.anchor(net) is None:
            value = frozen_logic.value(net)
            if value not in (0, MASK) and len(frozen_by_value[value]) < 4:
                frozen_by_value[value].append(net)

    # Walk the cones in the patched netlist, round by round: each net of
    # the frontier is an anchor, a frozen net that the solver proves equal,
    # or the output of a new gate whose inputs join the next frontier.
    references = {}
    new_cells = {}
    new_nets = {}

    def new_net_name(net):
        if net not in new_nets:
            new_nets[net] = f'{args.prefix}net_{len(new_nets)}'
        return new_nets[net]

    frontier = [s[3] for s in changed]
    for instance in new_regs:
        master, pins = patched.cells[instance]
        for pin, net in pins.items():
            if patched.pin_direction(master, pin) == 'output':
                references[net] = ('new', new_net_name(net))
            else:
                frontier.append(net)
    while frontier:
        frontier = [n for n in dict.fromkeys(frontier) if n not in references]
        candidates = []
        for net in frontier:
            anchor = patched_logic.anchor(net)
            if anchor is not None:
                continue
            for old in frozen_by_value.get(patched_logic.value(net), []):
                candidates.append((old, net))
        proofs = prove_equal(candidates, frozen_logic, patched_logic, args.work, args.timeout)
        proved = {}
        for (old, net), equal in zip(candidates, proofs):
            if equal and net not in proved:
                proved[net] = old
        following = []
        for net in frontier:
            anchor = patched_logic.anchor(net)
            if anchor is not None:
                if anchor.startswith('const'):
                    references[net] = ('const', anchor[-1])
                elif anchor.startswith('port:'):
                    references[net] = ('port', anchor[5:])
                elif anchor == 'undriven':
                    sys.exit(f'cones: undriven net {net} in the patched netlist')
                else:
                    register, pin = anchor[4:].rsplit('/', 1)
                    if register in frozen_regs:
                        references[net] = ('pin', frozen_regs[register], pin)
                    else:
                        references[net] = ('new', new_net_name(net))
            elif net in proved:
                references[net] = ('net', proved[net])
            else:
                instance = patched.driver[net][0]
                master, pins = patched.cells[instance]
                if instance not in new_cells:
                    new_cells[instance] = f'{args.prefix}cell_{len(new_cells)}'
                for pin, pin_net in pins.items():
                    if patched.pin_direction(master, pin) == 'output':
                        references[pin_net] = ('new', new_net_name(pin_net))
                    else:
                        following.append(pin_net)
        frontier = following

    # Patch as Tcl
    def tcl_ref(ref):
        return '{' + ' '.join(ref) + '}'

    def connections(instance):
        master, pins = patched.cells[instance]
        return ' '.join(f'{pin} {tcl_ref(references[net])}' for pin, net in sorted(pins.items()))

    lines = ['# Generated by flow/tse_top_eco/cones.py from the synthesized netlists of',
             '# the frozen and the patched RTL; not edited by hand.', '']
    lines.append('set eco_cells {')
    for instance in sorted(new_cells, key=lambda i: int(new_cells[i].rsplit('_', 1)[1])):
        lines.append(f'    {new_cells[instance]} {patched.cells[instance][0]} {{{connections(instance)}}}')
    lines.append('}')
    lines.append('set eco_regs {')
    for instance in new_regs:
        lines.append(f'    {{{instance}}} {patched.cells[instance][0]} {{{connections(instance)}}}')
    lines.append('}')
    lines.append('set eco_pins {')
    for instance, pin, old_net, net in changed:
        lines.append(f'    {{{instance}}} {pin} {tcl_ref(references[net])}')
    lines.append('}')
    open(args.out, 'w').write('\n'.join(lines) + '\n')

    with open(args.report, 'w') as report:
        report.write(f'frozen netlist   {len(frozen.cells)} cells, {len(frozen_regs)} registers and macros\n')
        report.write(f'patched netlist  {len(patched.cells)} cells, {len(patched_regs)} registers and macros\n')
        report.write(f'sinks compared   {len(sinks)}: {len(sinks) - len(undecided)} differ in simulation, '
                     f'{len(undecided)} sent to the solver, {unproved} of them not proved equal\n')
        report.write(f'new registers    {len(new_regs)}\n')
        for instance in new_regs:
            report.write(f'  {instance} {patched.cells[instance][0]}\n')
        report.write(f'changed pins     {len(changed)}\n')
        for instance, pin, old_net, net in changed:
            report.write(f'  {instance}/{pin} <- {" ".join(references[net])}\n')
        report.write(f'new gates        {len(new_cells)}\n')
        masters = defaultdict(int)
        for instance in new_cells:
            masters[patched.cells[instance][0]] += 1
        for master, count in sorted(masters.items()):
            report.write(f'  {count:4d} {master}\n')
        reused = sorted(set(r[1] for r in references.values() if r[0] == 'net'))
        report.write(f'frozen nets reused {len(reused)}\n')
    print(open(args.report).read(), end='')


if __name__ == '__main__':
    main()
