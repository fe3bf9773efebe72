#!/usr/bin/env python3
"""Compare the wiring of two DEFs of one design, net by net and layer by layer."""
import argparse
import collections
import re
import sys


def sections(path):
    """Statements of the NETS and SPECIALNETS sections, by net name."""
    nets = {'NETS': {}, 'SPECIALNETS': {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            head = line.split()
            if head and head[0] in nets and len(head) > 1 and head[-1] == ';':
                section = head[0]
                continue
            if head[:2] == ['END', section]:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(';'):
                text = ' '.join(statement)
                statement = []
                name = text.split()[1].replace('\\', '')
                nets[section][name] = text
    if not nets['NETS']:
        sys.exit(f'route_diff: no NETS section read from {path}')
    return nets


def connections(text):
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text.split('+')[0]))


def shapes(text):
    """Wire and via shapes by layer: the routing part of a net statement."""
    layers = collections.Counter()
    routing = re.split(r'\+\s+(?:ROUTED|FIXED|COVER|SHIELD)\b', text, maxsplit=1)
    if len(routing) < 2:
        return layers
    for segment in re.split(r'\bNEW\b', routing[1]):
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        layers[(layer, ' '.join(words[1:]).rstrip(' ;'))] += 1
    return layers


def layers_of(shape_counter, via_layers):
    found = set()
    for (layer, rest), _ in shape_counter.items():
        found.add(layer)
        for word in rest.split():
            cut = via_layer(word, via_layers) if re.match(r'[A-Za-z]', word) else None
            if cut:
                found.add(cut)
    return found


def via_cuts(path):
    """Cut layer of each via that the DEF defines in its VIAS section."""
    names = {}
    with open(path) as handle:
        text = handle.read()
    if 'VIAS' in text:
        block = text.split('\nVIAS', 1)[1].split('END VIAS')[0]
        for match in re.finditer(r'-\s+(\S+)\s+(.*?);', block, re.S):
            layers = re.search(r'\+\s+LAYERS\s+\S+\s+(\S+)\s+\S+', match.group(2))
            if layers:
                names[match.group(1)] = layers.group(1)
    return names


def via_layer(name, defined):
    """A via's cut layer: from the DEF, or from the kit's via names (Via1_YX, TopVia1_..)."""
    if name in defined:
        return defined[name]
    match = re.match(r'(TopVia|Via)(\d)', name)
    return match.group(1) + match.group(2) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='DEF of the released layout')
    parser.add_argument('--final', required=True, help='DEF after the change')
    parser.add_argument('--changed', help='file listing the nets that the change may reroute')
    parser.add_argument('--report', help='file for the summary')
    args = parser.parse_args()

    start, final = sections(args.start), sections(args.final)
    allowed = set()
    if args.changed:
        allowed = {line.strip().replace('\\', '') for line in open(args.changed) if line.strip()}
    vias = via_cuts(args.final)
    vias.update(via_cuts(args.start))

    rewired = []
    layers_changed = collections.Counter()
    outside = []
    for section in ('NETS', 'SPECIALNETS'):
        names = set(start[section]) | set(final[section])
        for name in sorted(names):
            before = start[section].get(name, '')
            after = final[section].get(name, '')
            if before == after:
                continue
            old, new = shapes(before), shapes(after)
            diff = (old - new) + (new - old)
            touched_layers = layers_of(diff, vias)
            for layer in touched_layers:
                layers_changed[layer] += 1
            rewired.append(name)
            if section == 'SPECIALNETS' or name not in allowed:
                outside.append((section, name, sorted(touched_layers)))

    lines = [f'nets whose wiring or pins differ: {len(rewired)}',
             f'nets the change may reroute: {len(allowed)}',
             'layers with changed shapes (nets): ' +
             (', '.join(f'{layer} ({count})' for layer, count in sorted(layers_changed.items())) or 'none')]
    for section, name, layers in outside:
        lines.append(f'NOT IN THE CHANGE: {section} {name} on {" ".join(layers) or "no layer"}')
    text = '\n'.join(lines) + '\n'
    print(text, end='')
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write(text)
    if args.changed and outside:
        print(f'route_diff: FAIL, {len(outside)} nets outside the change were rerouted')
        sys.exit(1)
    print('route_diff: PASS' if args.changed else 'route_diff: done')


if __name__ == '__main__':
    main()
