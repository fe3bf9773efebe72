#!/usr/bin/env python3
"""Compare the logic cones of every register, macro input and output port of two flat netlists."""
import argparse
import collections
import fnmatch
import hashlib
import re
import sys

from reference_netlist import Library

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)')
NET = re.compile(r'\\\S+|[^\s,{}]+')


def liberty_pins(paths):
    """Output pins of every cell, and the cells that hold state."""
    library = Library(paths)
    return library.outputs, library.stateful


def register_name(instance):
    return instance.split('$')[0]


def pin_bits(pin, connection):
    """A pin's nets, the bits of a bus connection as PIN[i] from the most significant down."""
    if not connection.startswith('{'):
        return [(pin, connection.strip().lstrip('\\'))]
    nets = [net.lstrip('\\') for net in NET.findall(connection)]
    return [(f'{pin}[{len(nets) - 1 - offset}]', net) for offset, net in enumerate(nets)]


class Netlist:
    def __init__(self, path, outputs, stateful):
        text = open(path).read()
        header_end = text.index(');', text.index('module')) + 2
        self.ports = []
        for msb, lsb, names in re.findall(r'^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);', text, re.M):
            for port in names.split(','):
                port = port.strip()
                if msb:
                    step = -1 if int(msb) >= int(lsb) else 1
                    self.ports += [f'{port}[{bit}]' for bit in range(int(msb), int(lsb) + step, step)]
                else:
                    self.ports.append(port)
        self.instances = {}
        self.driver = {}
        for match in INSTANCE.finditer(text[header_end:]):
            cell, name = match.group(1), match.group(2).lstrip('\\')
            if cell in ('module', 'wire', 'input', 'output', 'assign'):
                continue
            pins = {bit: net for pin, connection in CONNECTION.findall(match.group(3)) if connection.strip()
                    for bit, net in pin_bits(pin, connection)}
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin.split('[')[0] in outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
        self.assigned = dict(re.findall(r'assign\s+\\?(\S+)\s*=\s*\\?([^;\s]+)\s*;', text[header_end:]))
        self.outputs = outputs
        self.stateful = stateful
        self.memo = {}

    def leaf(self, name):
        cell = self.instances[name][0]
        return cell in self.stateful or cell not in self.outputs

    def digest(self, net, depth=0):
        if net in self.memo:
            return self.memo[net]
        if net in self.assigned:
            value = self.digest(self.assigned[net], depth + 1)
        elif re.fullmatch(r"\d+'[bh][0-9a-fA-Fxz]+", net):
            value = 'const:' + net
        elif net not in self.driver:
            value = 'port:' + net
        else:
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if self.leaf(name):
                value = f'state:{register_name(name)}:{pin}'
            else:
                inputs = [f'{p}={self.digest(pins[p], depth + 1)}' for p in sorted(pins)
                          if p.split('[')[0] not in self.outputs[cell]]
                value = hashlib.sha1(f'{cell}.{pin}({",".join(inputs)})'.encode()).hexdigest()
        self.memo[net] = value
        return value

    def endpoints(self):
        """Every input pin of a stateful cell or macro, and every output port bit."""
        ends = {}
        for name, (cell, pins) in self.instances.items():
            if self.leaf(name):
                for pin, net in pins.items():
                    if pin.split('[')[0] not in self.outputs.get(cell, ()):
                        ends[f'{register_name(name)}/{pin}'] = net
        for port in self.ports:
            ends[f'port/{port}'] = port
        return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='netlist whose gates are to be kept')
    parser.add_argument('--new', required=True, help='netlist to compare with it')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--changed', action='append', default=[],
                        help='endpoint pattern whose cone may differ (register/PIN, or a register alone for all its pins)')
    parser.add_argument('--report', help='file for the table by unit')
    args = parser.parse_args()

    outputs, stateful = liberty_pins(args.liberty)
    base = Netlist(args.base, outputs, stateful)
    new = Netlist(args.new, outputs, stateful)
    base_ends, new_ends = base.endpoints(), new.endpoints()
    if not base_ends or not new_ends:
        sys.exit('cone_compare: no registers read from a netlist')

    units = collections.defaultdict(lambda: [0, 0, 0, 0])
    unexpected = []
    expected = []
    for end in sorted(set(base_ends) | set(new_ends)):
        unit = end.split('.')[0] if '.' in end.split('/')[0] else 'top'
        row = units[unit]
        allowed = any(fnmatch.fnmatchcase(end if '/' in pattern else end.split('/')[0], pattern)
                      for pattern in args.changed)
        if end not in base_ends or end not in new_ends:
            row[2 if end in new_ends else 3] += 1
            (expected if allowed else unexpected).append(('added' if end in new_ends else 'removed', end))
        elif base.digest(base_ends[end]) == new.digest(new_ends[end]):
            row[0] += 1
        else:
            row[1] += 1
            (expected if allowed else unexpected).append(('changed', end))

    lines = [f'{"unit":24s} {"same":>7s} {"changed":>7s} {"added":>7s} {"removed":>7s}']
    for unit in sorted(units):
        same, changed, added, removed = units[unit]
        lines.append(f'{unit:24s} {same:7d} {changed:7d} {added:7d} {removed:7d}')
    lines.append('')
    lines += [f'{kind:8s} {end}  (allowed)' for kind, end in expected]
    lines += [f'{kind:8s} {end}  (NOT ALLOWED)' for kind, end in unexpected]
    text = '\n'.join(lines) + '\n'
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write(text)
    print(text, end='')
    if unexpected:
        print(f'cone_compare: FAIL, {len(unexpected)} cones differ outside the changed registers')
        sys.exit(1)
    print(f'cone_compare: PASS, every cone outside the changed registers is gate for gate the same')


if __name__ == '__main__':
    main()
