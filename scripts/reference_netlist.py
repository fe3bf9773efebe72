#!/usr/bin/env python3
"""Reference netlist of a metal fix: the base netlist with the cones of the changed registers taken from a resynthesis."""
import argparse
import collections
import fnmatch
import hashlib
import os
import re
import sys

TOKEN = re.compile(r"(\s+|//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)
SEQUENTIAL = re.compile(r'^\s*(ff|latch|clock_gating_integrated_cell|statetable|memory)\b')


class Library:
    def __init__(self, paths):
        self.outputs = collections.defaultdict(set)
        self.buses = collections.defaultdict(set)
        self.stateful = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?(\w+)', line)
            if match and cell:
                pin = match.group(2)
                if match.group(1) == 'bus':
                    self.buses[cell].add(pin)
                continue
            if cell and pin and re.match(r'\s*direction\s*:\s*"?output', line):
                self.outputs[cell].add(pin)
            if cell and SEQUENTIAL.match(line):
                self.stateful.add(cell)

    def is_output(self, cell, pin):
        return pin.split('[')[0] in self.outputs.get(cell, ())

    def is_leaf(self, cell):
        return cell in self.stateful or cell not in self.outputs


def register_name(instance):
    return instance.lstrip('\\').split('$')[0]


def plain(net):
    return net.lstrip('\\')


def verilog_name(net):
    return net + ' ' if net.startswith('\\') else net


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span

    def bits(self, library):
        """Pin bit names with their nets, a bus pin's bits as PIN[i]."""
        for pin, nets in self.pins:
            if len(nets) == 1 and pin not in library.buses.get(self.cell, ()):
                yield pin, nets[0]
            else:
                for offset, net in enumerate(nets):
                    yield f'{pin}[{len(nets) - 1 - offset}]', net


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.text = open(path).read()
        self.tokens = [(m.lastindex, m.group(m.lastindex), m.start(), m.end())
                       for m in TOKEN.finditer(self.text) if m.lastindex != 1]
        self.position = 0
        self.digests = {}
        self.vectors = {}
        self.ports = {}
        self.wires = {}
        self.instances = {}
        self.order = []
        self.parse()
        self.connect()

    # Tokens
    def peek(self, ahead=0):
        return self.tokens[self.position + ahead][1]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            line = self.text.count('\n', 0, token[2]) + 1
            sys.exit(f'reference_netlist: {self.path}:{line}: expected {expected!r}, read {token[1]!r}')
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ';':
            pass

    # Statements
    def parse(self):
        while self.peek() != 'module':
            self.take()
        self.take()
        self.module = self.take()[1]
        self.skip_statement()
        self.header_end = self.tokens[self.position - 1][3]
        while True:
            word = self.peek()
            if word == 'endmodule':
                self.body_end = self.tokens[self.position][2]
                break
            if word in ('input', 'output', 'inout', 'wire'):
                self.declaration()
            elif word == 'assign':
                sys.exit(f'reference_netlist: {self.path} has assign statements, which this script does not read')
            else:
                self.instance()

    def declaration(self):
        start = self.tokens[self.position][2]
        kind = self.take()[1]
        width = None
        if self.peek() == '[':
            self.take()
            msb = int(self.take()[1])
            self.take(':')
            lsb = int(self.take()[1])
            self.take(']')
            width = (msb, lsb)
        names = []
        while True:
            names.append(self.take()[1])
            if self.take()[1] == ';':
                break
        end = self.tokens[self.position - 1][3]
        for name in names:
            if width:
                self.vectors[name] = width
            if kind == 'wire':
                self.wires[name] = (start, end)
            else:
                self.ports[name] = kind

    def expression(self):
        """Nets of one connection, most significant bit first."""
        if self.peek() == '{':
            self.take()
            nets = []
            while True:
                nets += self.expression()
                if self.take()[1] == '}':
                    return nets
        if self.peek() == ')':
            return []
        kind, word, _, _ = self.take()
        if kind == 4:
            size, value = word.split("'")
            radix = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[value[0].lower()]
            bits = bin(int(value[1:].replace('_', ''), radix))[2:].zfill(int(size))
            return [f"1'b{bit}" for bit in bits[-int(size):]]
        if self.peek() == '[':
            self.take()
            msb = int(self.take()[1])
            lsb = msb
            if self.peek() == ':':
                self.take()
                lsb = int(self.take()[1])
            self.take(']')
        elif word in self.vectors:
            msb, lsb = self.vectors[word]
        else:
            return [word]
        step = -1 if msb >= lsb else 1
        return [f'{word}[{index}]' for index in range(msb, lsb + step, step)]

    def instance(self):
        start = self.tokens[self.position][2]
        cell = self.take()[1]
        name = self.take()[1]
        self.take('(')
        pins = []
        while self.peek() != ')':
            self.take('.')
            pin = self.take()[1]
            self.take('(')
            pins.append((pin, self.expression()))
            self.take(')')
            if self.peek() == ',':
                self.take()
        self.take(')')
        end = self.take(';')[3]
        if name in self.instances:
            sys.exit(f'reference_netlist: {self.path}: instance {name} twice')
        self.instances[name] = Instance(cell, name, pins, (start, end))
        self.order.append(name)

    # Connectivity
    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, kind in self.ports.items():
            if kind == 'input':
                for bit in self.port_bits(name):
                    self.driver[bit] = (None, bit)
        for name in self.order:
            instance = self.instances[name]
            for pin, net in instance.bits(self.library):
                if net.startswith("1'b"):
                    continue
                if self.library.is_output(instance.cell, pin):
                    if net in self.driver:
                        sys.exit(f'reference_netlist: {self.path}: net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, instance in self.instances.items():
            if self.library.is_leaf(instance.cell):
                key = register_name(name)
                if key in self.registers:
                    sys.exit(f'reference_netlist: {self.path}: two state elements named {key}')
                self.registers[key] = name

    def port_bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]

    def leaf(self, net):
        """Register, port or constant that a net comes from, or None for a gate output."""
        if net.startswith("1'b"):
            return ('constant', net)
        if net not in self.driver:
            sys.exit(f'reference_netlist: {self.path}: net {net} has no driver')
        name, pin = self.driver[net]
        if name is None:
            return ('port', pin)
        if self.library.is_leaf(self.instances[name].cell):
            return ('register', register_name(name), pin)
        return None

    def digest(self, net):
        """Structure of the cone of a net, independent of the names of its gates and nets."""
        stack = [net]
        visiting = set()
        while stack:
            top = stack[-1]
            if top in self.digests:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.digests[top] = ':'.join(leaf)
                stack.pop()
                continue
            name, pin = self.driver[top]
            instance = self.instances[name]
            inputs = self.input_bits(name)
            missing = [source for _, source in inputs if source not in self.digests]
            if missing:
                if top in visiting:
                    sys.exit(f'reference_netlist: {self.path}: combinational loop through {top}')
                visiting.add(top)
                stack += missing
                continue
            text = f'{instance.cell}.{pin}(' + ','.join(f'{p}={self.digests[n]}' for p, n in sorted(inputs)) + ')'
            self.digests[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.digests[net]

    def cone(self, nets):
        """Gates of the combinational fan-in of some nets, cut at leaves."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None:
                continue
            name = self.driver[net][0]
            if name in seen:
                continue
            seen.add(name)
            instance = self.instances[name]
            for pin, source in instance.bits(self.library):
                if not self.library.is_output(instance.cell, pin):
                    stack.append(source)
        return seen

    def input_bits(self, name):
        instance = self.instances[name]
        return [(pin, net) for pin, net in instance.bits(self.library)
                if not self.library.is_output(instance.cell, pin)]

    def leaf_net(self, leaf):
        """Net of this netlist for a leaf read from another netlist."""
        if leaf[0] in ('constant', 'port'):
            return leaf[1]
        name = self.registers.get(leaf[1])
        if name is None:
            return None
        for pin, net in self.instances[name].bits(self.library):
            if pin == leaf[2]:
                return net
        return None


def format_instance(cell, name, pins):
    lines = []
    for pin, nets in pins:
        if len(nets) == 1 and not pin.endswith(']'):
            lines.append(f'    .{pin}({verilog_name(nets[0])})')
        else:
            lines.append(f'    .{pin}({{ ' + ', '.join(verilog_name(net) for net in nets) + ' })')
    return f'  {cell} {verilog_name(name)} (\n' + ',\n'.join(lines) + '\n  );'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='netlist whose gates are kept')
    parser.add_argument('--patched', required=True, help='resynthesis of the changed RTL')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--changed', action='append', default=[],
                        help='glob on register names whose input cones come from the resynthesis')
    parser.add_argument('--prefix', default='ref_', help='prefix of the names of copied gates and nets')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    base = Netlist(args.base, library)
    patched = Netlist(args.patched, library)

    # Registers to take over
    added = sorted(set(patched.registers) - set(base.registers))
    dropped = sorted(set(base.registers) - set(patched.registers))
    if dropped:
        sys.exit('reference_netlist: registers of the base missing from the resynthesis: ' + ', '.join(dropped))
    changed = sorted(key for key in base.registers if any(fnmatch.fnmatchcase(key, p) for p in args.changed))
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(key, pattern) for key in list(base.registers) + added):
            sys.exit(f'reference_netlist: --changed {pattern} matches no register')

    # Names of the copy
    taken = set(base.instances) | set(base.driver) | set(base.loads) | set(base.wires) | set(base.ports)

    def renamed(name):
        new = '\\' + args.prefix + plain(name)
        if re.fullmatch(r'\\[A-Za-z_][\w$]*', new):
            new = new[1:]
        if new in taken or plain(new) in taken or '\\' + plain(new) in taken:
            sys.exit(f'reference_netlist: copied name {new} clashes with the base')
        return new

    # New registers keep their names, so sign-off matches them to the RTL
    net_map = {}
    for key in added:
        name = patched.registers[key]
        if name in taken:
            sys.exit(f'reference_netlist: new register {name} clashes with the base')
        for pin, net in patched.instances[name].bits(library):
            if library.is_output(patched.instances[name].cell, pin):
                net_map[net] = net if net not in taken else renamed(net)

    # Base gates that fed the old cones of the changed registers
    old_roots = []
    for key in changed:
        old_roots += [net for _, net in base.input_bits(base.registers[key])]
    candidates = base.cone(old_roots)

    # Base nets by the structure of their cones, gates outside the old cones first
    base_nets = {}
    for pick in (lambda name: name not in candidates, lambda name: name in candidates):
        for name in base.order:
            instance = base.instances[name]
            if library.is_leaf(instance.cell) or not pick(name):
                continue
            for pin, net in instance.bits(library):
                if library.is_output(instance.cell, pin):
                    base_nets.setdefault(base.digest(net), net)

    # A cone net of the resynthesis reuses a base net of the same structure,
    # else its gate is copied under a new name
    copied = set()

    def walk(nets):
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in net_map:
                continue
            leaf = patched.leaf(net)
            if leaf is not None:
                target = base.leaf_net(leaf)
                if target is None:
                    sys.exit(f'reference_netlist: cone leaf {":".join(leaf)} of the resynthesis is not in the base')
            else:
                target = base_nets.get(patched.digest(net))
                if target is None:
                    target = renamed(net)
                    name = patched.driver[net][0]
                    copied.add(name)
                    stack += [source for _, source in patched.input_bits(name)]
            net_map[net] = target

    # Registers: new ones copied, changed ones rewired in place where their cone differs
    rewritten = {}
    new_registers = []
    for key in added:
        instance = patched.instances[patched.registers[key]]
        walk(net for _, net in patched.input_bits(instance.name))
        pins = [(pin, [net_map[net] if net in net_map else net for net in nets]) for pin, nets in instance.pins]
        new_registers.append((instance.cell, instance.name, pins))
    for key in changed:
        old = base.instances[base.registers[key]]
        new = patched.instances[patched.registers[key]]
        new_pins = dict(new.pins)
        if set(dict(old.pins)) != set(new_pins):
            sys.exit(f'reference_netlist: {key} is a {old.cell} in the base and a {new.cell} '
                     'in the resynthesis, with other pins')
        pins = []
        for pin, nets in old.pins:
            if library.is_output(old.cell, pin):
                pins.append((pin, nets))
                continue
            targets = []
            for old_net, new_net in zip(nets, new_pins[pin]):
                if base.digest(old_net) == patched.digest(new_net):
                    targets.append(old_net)
                else:
                    walk([new_net])
                    targets.append(net_map[new_net])
            pins.append((pin, targets))
        if pins != old.pins:
            rewritten[old.name] = pins

    gates = [name for name in patched.order if name in copied]
    new_gates = []
    for name in gates:
        instance = patched.instances[name]
        pins = []
        for pin, nets in instance.pins:
            if library.is_output(instance.cell, pin):
                pins.append((pin, [renamed(net) for net in nets]))
            else:
                pins.append((pin, [net_map[net] for net in nets]))
        new_gates.append((instance.cell, renamed(name), pins))
    new_instances = new_gates + new_registers

    # Base gates left without a load
    live_roots = []
    for name in base.order:
        instance = base.instances[name]
        if library.is_leaf(instance.cell):
            live_roots += [net for pin, nets in rewritten.get(name, instance.pins) for net in nets
                           if not library.is_output(instance.cell, pin)]
    for name, kind in base.ports.items():
        if kind == 'output':
            live_roots += base.port_bits(name)
    for _, _, pins in new_instances:
        live_roots += [net for _, nets in pins for net in nets]
    live = base.cone(net for net in live_roots if net in base.driver)
    removed = candidates - live

    # Wires of the output
    used = set()
    for name in base.order:
        if name in removed:
            continue
        for pin, nets in rewritten.get(name, base.instances[name].pins):
            used.update(nets)
    for _, _, pins in new_instances:
        for _, nets in pins:
            used.update(nets)
    dead_wires = [name for name in base.wires if not any(bit in used for bit in base.port_bits(name))]
    port_nets = {bit for name in base.ports for bit in base.port_bits(name)}
    new_wires = sorted(net for net in used if net not in base.wires and net not in port_nets
                       and not net.startswith("1'b") and net not in base.driver and net not in base.loads)

    # Edits of the base text
    edits = []
    for name in dead_wires:
        edits.append((base.wires[name], ''))
    for name in removed:
        edits.append((base.instances[name].span, ''))
    for name, pins in rewritten.items():
        edits.append((base.instances[name].span, format_instance(base.instances[name].cell, name, pins)))
    last_wire = max(span[1] for span in base.wires.values())
    wire_text = ''.join(f'\n  wire {verilog_name(net)};' for net in new_wires)
    instance_text = ''.join(format_instance(*entry) + '\n' for entry in new_instances)

    out = []
    cursor = 0
    for (start, end), text in sorted(edits):
        if text == '':
            start = base.text.rindex('\n', 0, start) + 1
            end = base.text.index('\n', end) + 1
        else:
            start = base.text.rindex('\n', 0, start) + 1
        if start < last_wire <= end:
            sys.exit('reference_netlist: the last wire declaration cannot be removed')
        if cursor <= last_wire < start:
            out.append(base.text[cursor:last_wire] + wire_text)
            cursor = last_wire
        out.append(base.text[cursor:start] + text)
        cursor = end
    if cursor <= last_wire:
        out.append(base.text[cursor:last_wire] + wire_text)
        cursor = last_wire
    body_end = base.text.rindex('\n', 0, base.body_end) + 1
    out.append(base.text[cursor:body_end] + instance_text + base.text[body_end:])
    # The output appears only once it has been read back
    written = args.out + '.new'
    with open(written, 'w') as handle:
        handle.write(''.join(out))

    # Read back: every net declared and driven once
    result = Netlist(written, library)
    declared = set(result.wires) | {bit for name in result.ports for bit in result.port_bits(name)}
    for net in list(result.loads) + list(result.driver):
        if net.startswith("1'b"):
            continue
        if net not in declared and net.split('[')[0] not in result.vectors:
            sys.exit(f'reference_netlist: {written}: net {net} is not declared')
        if net not in result.driver:
            sys.exit(f'reference_netlist: {written}: net {net} has no driver')
    if set(result.registers) != set(patched.registers):
        sys.exit(f'reference_netlist: {written}: its registers are not those of the resynthesis')

    cells = len(base.instances) - len(removed) + len(new_instances)
    if cells != len(result.instances):
        sys.exit(f'reference_netlist: {written}: {len(result.instances)} cells read back, {cells} written')
    os.replace(written, args.out)
    reused = sum(1 for net, target in net_map.items() if patched.leaf(net) is None and target in base.driver)
    print(f'reference_netlist: base {len(base.instances)} cells, {len(removed)} removed, '
          f'{len(new_instances)} added ({len(added)} new registers, {len(gates)} gates), output {cells} cells')
    print(f'reference_netlist: {len(changed)} changed registers, {len(rewritten)} rewired, '
          f'{reused} cone nets of the resynthesis found among the base gates, '
          f'{len(dead_wires)} wires dropped, {len(new_wires)} wires added')
    for key in added:
        print(f'reference_netlist: new register {key}')


if __name__ == '__main__':
    main()
