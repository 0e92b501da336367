#!/usr/bin/env python3
"""Functional patch that takes a routed design from its old synthesized netlist to a new one."""
import argparse
import hashlib
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)', re.S)
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
# A function seen as 1 or 0 in fewer patterns than this is not told apart by its
# signature alone.
RARE = 16
# Nets that read more leaves than this are compared by structure alone.
SUPPORT_LIMIT = 16
# Patterns for the second look at nets that read more leaves
WIDE_PATTERNS = 1 << 16


class Library:
    """Output pins, their functions and the sequential cells of the Liberty files."""

    def __init__(self, paths):
        self.functions = defaultdict(dict)
        self.outputs = defaultdict(set)
        self.sequential = set()
        for path in paths:
            cell = None
            pin = None
            for line in open(path):
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r'\s*direction\s*:\s*"?output', line):
                    self.outputs[cell].add(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if cell and pin and match:
                    self.functions[cell][pin] = match.group(1)
                if cell and re.match(r'\s*(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]', line):
                    self.sequential.add(cell)

    def is_output(self, cell, pin):
        return pin.split('[')[0] in self.outputs.get(cell, ())

    def evaluate(self, cell, pin, values, mask=MASK):
        text = self.functions[cell][pin]
        expression = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: f'v["{m.group(1)}"]', text)
        expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
        expression = re.sub(r'\b([01])\b', lambda m: '0' if m.group(1) == '0' else '-1', expression)
        return eval(expression, {}, {'v': values}) & mask


def unescape(name):
    return name.strip().lstrip('\\').strip()


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        module = text[text.index('module'):]
        header_end = module.index(';')
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(module):
            if msb:
                for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[f'{name}[{index}]'] = direction
            else:
                self.ports[name] = direction
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for cell, name, body in INSTANCE.findall(module[header_end:]):
            if cell in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith('{'):
                    parts = [unescape(part) for part in re.findall(r'\\\S+\s|[^,{}\s]+', net)]
                    for index, part in enumerate(reversed(parts)):
                        pins[f'{pin}[{index}]'] = part
                elif unescape(net):
                    pins[pin] = unescape(net)
            name = unescape(name)
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if library.is_output(cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


class Functions:
    """Random-pattern signature and structural key of every net. Registers, macros and clock gates are
    leaves, known by instance name; ports by name."""

    def __init__(self, netlist, library, table, salt='', patterns=PATTERNS):
        self.salt = salt
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.netlist = netlist
        self.library = library
        self.table = table
        self.signatures = {}
        self.keys = {}

    def leaf(self, instance):
        cell = self.netlist.instances[instance][0]
        return cell in self.library.sequential or cell not in self.library.functions

    def random(self, name):
        if self.patterns == PATTERNS:
            value = 0
            for block in range(PATTERNS // 256):
                digest = hashlib.sha256(f'{self.salt}{name}/{block}'.encode()).digest()
                value = (value << 256) | int.from_bytes(digest, 'big')
            return value & MASK
        # Blocks of 256 patterns in which the leaf is 1 with a probability of 1/2, 1/8 or 7/8
        value = 0
        for block in range(self.patterns // 256):
            words = [int.from_bytes(hashlib.sha256(f'{self.salt}{name}/{block}/{k}'.encode()).digest(), 'big')
                     for k in range(4)]
            bias = words[3] % 3
            if bias == 0:
                bits = words[0]
            elif bias == 1:
                bits = words[0] & words[1] & words[2]
            else:
                bits = words[0] | words[1] | words[2]
            value = (value << 256) | bits
        return value

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.signatures[current] = 0 if current == "1'b0" else self.mask
                self.keys[current] = self.table.setdefault(('const', current), len(self.table))
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None or self.leaf(driver[0]):
                name = current if driver is None else f'{driver[0]}/{driver[1]}'
                if driver is None and self.netlist.ports.get(current) != 'input':
                    sys.exit(f'net {current} has no driver')
                self.signatures[current] = self.random(name)
                self.keys[current] = self.table.setdefault(('leaf', name), len(self.table))
                stack.pop()
                continue
            instance, pin = driver
            cell, pins = self.netlist.instances[instance]
            inputs = {p: n for p, n in pins.items() if not self.library.is_output(cell, p)}
            missing = [n for n in inputs.values() if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.signatures[n] for p, n in inputs.items()}
            self.signatures[current] = self.library.evaluate(cell, pin, values, self.mask)
            structure = (cell, pin, tuple(sorted((p, self.keys[n]) for p, n in inputs.items())))
            if cell.startswith('sg13g2_buf_'):
                self.keys[current] = self.keys[inputs['A']]
            else:
                self.keys[current] = self.table.setdefault(structure, len(self.table))
            stack.pop()
        return self.signatures[net]

    def key(self, net):
        self.signature(net)
        return self.keys[net]


class Exact:
    """Exact comparison of two nets by their whole truth tables over the leaves that they read, for
    nets whose random-pattern signatures agree. Functions that differ only where a rare condition
    holds can share a signature."""

    def __init__(self, old, new, library, checks):
        self.checks = checks
        self.sides = {'old': old, 'new': new}
        self.library = library
        self.supports = {'old': {}, 'new': {}}

    def support(self, side, net):
        functions = self.sides[side]
        memo = self.supports[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = functions.netlist.drivers.get(current)
            if current in ("1'b0", "1'b1"):
                memo[current] = frozenset()
            elif driver is None or functions.leaf(driver[0]):
                memo[current] = frozenset([current if driver is None else f'{driver[0]}/{driver[1]}'])
            else:
                cell, pins = functions.netlist.instances[driver[0]]
                inputs = [n for p, n in pins.items() if not self.library.is_output(cell, p)]
                missing = [n for n in inputs if n not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                if any(memo[n] is None for n in inputs):
                    memo[current] = None
                else:
                    memo[current] = frozenset().union(*(memo[n] for n in inputs))
                    if len(memo[current]) > SUPPORT_LIMIT:
                        memo[current] = None
            stack.pop()
        return memo[net]

    def table(self, side, net, leaves):
        functions = self.sides[side]
        size = 1 << len(leaves)
        full = (1 << size) - 1
        values = {}
        for index, leaf in enumerate(sorted(leaves)):
            period = 1 << index
            block = ((1 << period) - 1) << period
            pattern = 0
            step = 2 * period
            for start in range(0, size, step):
                pattern |= block << start
            values[leaf] = pattern & full
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = functions.netlist.drivers.get(current)
            if current in ("1'b0", "1'b1"):
                memo[current] = 0 if current == "1'b0" else full
            elif driver is None or functions.leaf(driver[0]):
                memo[current] = values[current if driver is None else f'{driver[0]}/{driver[1]}']
            else:
                cell, pins = functions.netlist.instances[driver[0]]
                inputs = {p: n for p, n in pins.items() if not self.library.is_output(cell, p)}
                missing = [n for n in inputs.values() if n not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                result = self.library.evaluate(cell, driver[1], {p: memo[n] for p, n in inputs.items()}, full)
                memo[current] = result
            stack.pop()
        return memo[net]

    def equal(self, old_net, new_net):
        old_support = self.support('old', old_net)
        new_support = self.support('new', new_net)
        if old_support is None or new_support is None or len(old_support | new_support) > SUPPORT_LIMIT:
            return self.wide_equal(old_net, new_net)
        leaves = old_support | new_support
        return self.table('old', old_net, leaves) == self.table('new', new_net, leaves)

    def wide_equal(self, old_net, new_net):
        """Nets that read too many leaves for a whole table agree on a second, larger set of patterns,
        with biased leaves. This can still miss a difference under a rare condition, which the
        equivalence check of the finished layout then finds."""
        return all(old.signature(old_net) == new.signature(new_net) for old, new in self.checks)


def tcl(name):
    """A name as one Tcl word."""
    return '{' + name + '}' if re.search(r'[\s$\[\]{}\\;"]', name) else name


def rare(signature):
    ones = bin(signature).count('1')
    return ones < RARE or PATTERNS - ones < RARE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    library = Library(args.lib)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    if old.ports != new.ports:
        sys.exit('the ports differ: ' + ' '.join(sorted(set(old.ports) ^ set(new.ports))))
    table = {}
    old_functions = Functions(old, library, table)
    new_functions = Functions(new, library, table)

    # Old nets by structure, and by signature where that tells functions apart
    old_by_key = {}
    old_by_signature = {}
    def buffered(net):
        return old.instances[old.drivers[net][0]][0].startswith('sg13g2_buf_')
    for net in sorted(old.drivers, key=lambda net: (buffered(net), net)):
        driver = old.drivers[net]
        old_by_key.setdefault(old_functions.key(net), driver)
        signature = old_functions.signature(net)
        if not rare(signature):
            old_by_signature.setdefault(signature, []).append(net)

    checks = []
    for salt in ('second', 'third'):
        second_table = {}
        checks.append((Functions(old, library, second_table, salt, WIDE_PATTERNS),
                       Functions(new, library, second_table, salt, WIDE_PATTERNS)))
    exact = Exact(old_functions, new_functions, library, checks)

    def by_signature(net):
        """An old net with the same function, proved over all values of the leaves that both read."""
        for candidate in old_by_signature.get(new_functions.signature(net), ()):
            if exact.equal(candidate, net):
                return candidate
        return None

    for name, (cell, _) in new.instances.items():
        if new_functions.leaf(name) and name in old.instances and old.instances[name][0] != cell:
            sys.exit(f'{name} changes from {old.instances[name][0]} to {cell}')

    # Each net that the new design needs is found in the old design, or its
    # driver is added, with its inputs found the same way.
    added = {}
    found = {}

    def resolve(net):
        if net in found:
            return found[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in found:
                stack.pop()
                continue
            driver = new.drivers.get(current)
            if current in ("1'b0", "1'b1"):
                found[current] = {'const': current}
            elif driver is None:
                found[current] = {'port': current}
            elif new_functions.leaf(driver[0]) and driver[0] in old.instances:
                found[current] = {'driver': list(driver)}
            elif new_functions.leaf(driver[0]):
                added[driver[0]] = True
                found[current] = {'net': args.prefix + current}
            elif new_functions.key(current) in old_by_key:
                found[current] = {'driver': list(old_by_key[new_functions.key(current)])}
            elif by_signature(current) is not None:
                found[current] = {'driver': list(old.drivers[by_signature(current)])}
            else:
                cell, pins = new.instances[driver[0]]
                inputs = [n for p, n in pins.items() if not library.is_output(cell, p)]
                missing = [n for n in inputs if n not in found]
                if missing:
                    stack.extend(missing)
                    continue
                added[driver[0]] = True
                found[current] = {'net': args.prefix + current}
            stack.pop()
        return found[net]

    def same(old_net, new_net):
        if old_net is None:
            return False
        if old_functions.key(old_net) == new_functions.key(new_net):
            return True
        return (old_functions.signature(old_net) == new_functions.signature(new_net)
                and exact.equal(old_net, new_net))

    # Inputs of kept leaves and output ports whose function changed
    reconnect = []
    for name in sorted(new.instances):
        cell, pins = new.instances[name]
        if not new_functions.leaf(name) or name not in old.instances:
            continue
        old_pins = old.instances[name][1]
        for pin, net in sorted(pins.items()):
            if library.is_output(cell, pin):
                continue
            if not same(old_pins.get(pin), net):
                reconnect.append({'instance': name, 'pin': pin, 'to': resolve(net)})
    ports = []
    for port, direction in sorted(new.ports.items()):
        if direction == 'output' and port in new.drivers and not same(port if port in old.drivers else None, port):
            ports.append({'port': port, 'to': resolve(port)})

    # Added registers and macros pull in their input cones
    index = 0
    while index < len(added):
        name = list(added)[index]
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if not library.is_output(cell, pin):
                resolve(net)
        index += 1

    cells = []
    for name in sorted(added):
        cell, pins = new.instances[name]
        instance = name if new_functions.leaf(name) else args.prefix + name
        connections = {}
        for pin, net in sorted(pins.items()):
            if library.is_output(cell, pin):
                connections[pin] = {'net': args.prefix + net}
            else:
                connections[pin] = resolve(net)
        cells.append({'name': instance, 'cell': cell, 'pins': connections})

    def taps(net):
        """Pins of the old design on the same net, where the new load may join its nearest branch."""
        pins = []
        for instance, pin in old.loads.get(net, ()):
            cell = old.instances[instance][0]
            if cell in library.sequential and pin not in ('CLK', 'RESET_B', 'GATE'):
                continue
            if cell not in library.functions and cell not in library.sequential:
                continue
            pins.append(f'{tcl(instance)} {pin}')
        return ' '.join(pins)

    def old_net(instance, pin):
        return old.instances[instance][1][pin]

    def reference(ref):
        if 'net' in ref:
            return f'{{net {tcl(ref["net"])}}}'
        if 'driver' in ref:
            instance, pin = ref['driver']
            return f'{{driver {tcl(instance)} {pin} {{{taps(old_net(instance, pin))}}}}}'
        if 'port' in ref:
            return f'{{port {tcl(ref["port"])} {{{taps(ref["port"])}}}}}'
        sys.exit(f'no reference for {ref}')

    with open(args.out, 'w') as handle:
        handle.write(f'# Written by scripts/eco_patch.py from {args.old} and {args.new}\n')
        handle.write('set patch_cells {\n')
        for item in cells:
            pins = ' '.join(f'{pin} {reference(ref)}' for pin, ref in item['pins'].items())
            handle.write(f'  {{{tcl(item["name"])} {item["cell"]} {{{pins}}}}}\n')
        handle.write('}\n')
        handle.write('set patch_reconnect {\n')
        for item in reconnect:
            handle.write(f'  {{{tcl(item["instance"])} {item["pin"]} {reference(item["to"])}}}\n')
        handle.write('}\n')
        handle.write('set patch_ports {\n')
        for item in ports:
            handle.write(f'  {{{tcl(item["port"])} {reference(item["to"])}}}\n')
        handle.write('}\n')
    registers = sum(1 for item in cells if item['cell'] in library.sequential)
    print(f'added {len(cells)} cells ({registers} registers), {len(reconnect)} pins reconnected, '
          f'{len(ports)} output ports changed')


if __name__ == '__main__':
    main()
