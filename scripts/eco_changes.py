#!/usr/bin/env python3
"""Compare a metal-only ECO's routed DEF with the DEF it started from."""
import argparse
import re
import sys
from collections import Counter


def fail(message):
    print(f"ECO CHANGES FAIL: {message}")
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf'^{name} \d+ ;\n(.*?)^END {name}', text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def statements(body):
    return [item.strip() for item in re.split(r'^\s*- ', body, flags=re.M) if item.strip()]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    components = {}
    for item in statements(section(text, 'COMPONENTS', path)):
        fields = item.rstrip(';').split()
        components[fields[0]] = ' '.join(fields[1:])
    nets = {}
    for item in statements(section(text, 'NETS', path)):
        name = item.split()[0]
        head, _, routing = item.partition('+ ROUTED')
        pins = frozenset(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head.split('+')[0]))
        segments = Counter()
        for segment in re.split(r'\bNEW\b', routing.rstrip(' ;\n')):
            segment = ' '.join(segment.split())
            if segment:
                segments[segment] += 1
        nets[name] = (pins, segments)
    special = section(text, 'SPECIALNETS', path)
    vias = {}
    for item in statements(section(text, 'VIAS', path)) if re.search(r'^VIAS \d+', text, re.M) else []:
        layers = re.findall(r'\+ (?:RECT|POLYGON) (\S+)', item) + re.findall(r'\+ LAYERS (\S+) (\S+) (\S+)', item)
        flat = [layer for entry in layers for layer in (entry if isinstance(entry, tuple) else (entry,))]
        vias[item.split()[0]] = [layer for layer in flat if re.match(r'(Top)?Via', layer)]
    return components, nets, special, vias


def read_lef_vias(paths):
    vias = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^VIA\s+(\S+).*?^\s*END \1', text, re.S | re.M | re.I):
            vias[match.group(1)] = [layer for layer in re.findall(r'LAYER (\S+)', match.group(0))
                                    if re.match(r'(Top)?Via', layer)]
    return vias


def layers_of(segment, vias):
    layers = set()
    tokens = segment.split()
    if tokens:
        layers.add(tokens[0])
    for token in tokens[1:]:
        if token in vias:
            layers.update(vias[token])
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    start_components, start_nets, start_special, start_vias = read_def(arguments.start)
    final_components, final_nets, final_special, final_vias = read_def(arguments.final)
    vias = read_lef_vias(arguments.lef)
    vias.update(start_vias)
    vias.update(final_vias)

    # CELLS AND FILL
    added = sorted(set(final_components) - set(start_components))
    removed = sorted(set(start_components) - set(final_components))
    changed = sorted(name for name in set(start_components) & set(final_components)
                     if start_components[name] != final_components[name])

    # NETS
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    reconnected = []
    rerouted = []
    layers = Counter()
    for name in sorted(set(start_nets) & set(final_nets)):
        start_pins, start_segments = start_nets[name]
        final_pins, final_segments = final_nets[name]
        if start_pins != final_pins:
            reconnected.append(name)
        if start_segments != final_segments:
            rerouted.append(name)
            for segment in (start_segments - final_segments) + (final_segments - start_segments):
                for layer in layers_of(segment, vias):
                    layers[layer] += 1
    for name in new_nets:
        for segment in final_nets[name][1]:
            for layer in layers_of(segment, vias):
                layers[layer] += 1

    lines = [
        f"start: {arguments.start}",
        f"final: {arguments.final}",
        f"cells added: {len(added)}",
        f"cells removed: {len(removed)}",
        f"cells changed in master, place, orientation or status: {len(changed)}",
        f"supply wiring changed: {'yes' if start_special != final_special else 'no'}",
        f"nets added: {len(new_nets)}",
        f"nets removed: {len(gone_nets)}",
        f"nets reconnected: {len(reconnected)}",
        f"nets rerouted: {len(rerouted) + len([name for name in new_nets if final_nets[name][1]])}",
        "layers with changed shapes (shapes added or removed): "
        + (', '.join(f"{layer} {count}" for layer, count in sorted(layers.items())) or 'none'),
    ]
    for title, names in (('cells added', added), ('cells removed', removed), ('cells changed', changed),
                         ('nets added', new_nets), ('nets removed', gone_nets), ('nets reconnected', reconnected),
                         ('nets rerouted', rerouted)):
        if names:
            lines.append(f"{title}:")
            lines.extend(f"  {name}" for name in names)
    with open(arguments.out, 'w') as channel:
        channel.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:11]))
    if added or removed or changed or start_special != final_special:
        fail("the ECO changed cells, fill or supply wiring")


if __name__ == '__main__':
    main()
