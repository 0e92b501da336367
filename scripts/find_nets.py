#!/usr/bin/env python3
"""Find the nets of a gate-level netlist that carry a given function of its registers."""
import argparse
import random
import re
import sys

WORDS = 64 * 16  # random patterns, as bits of one integer


def fail(message):
    print(f"FIND FAIL: {message}")
    sys.exit(1)


# LIBRARY FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        text = open(path).read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            start = cell.end()
            depth = 1
            at = start
            while depth and at < len(text):
                if text[at] == '{':
                    depth += 1
                elif text[at] == '}':
                    depth -= 1
                at += 1
            body = text[start:at]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                found = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else '', found.group(1) if found else None)
            functions[name] = {'pins': pins, 'sequential': bool(re.search(r'\b(ff|latch)\s*\(', body))}
    return functions


def to_python(expression):
    text = expression.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    text = re.sub(r"(\w+)'", r'(~\1)', text)
    return re.sub(r'\b1\b', '(-1)', text)


# NETLIST
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'//.*', '', text)
    instances = []
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', text, re.S | re.M):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)', body):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        instances.append((master, name.strip(), pins))
    assigns = re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text, re.M)
    return instances, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--nets', required=True,
                        help='lines of NAME, POLARITY (true or inverted) and a Python expression over reg("name"), '
                             'an integer of the named register bits, bit 0 first')
    parser.add_argument('--tcl', required=True, help='Tcl file that sets found_net(NAME) to the net found')
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    functions = read_functions(arguments.lib)
    instances, assigns = read_netlist(arguments.netlist)
    if not instances:
        fail(f"no cells in {arguments.netlist}")
    rng = random.Random(arguments.seed)
    mask = (1 << WORDS) - 1

    # Register outputs and everything that no cell drives start as random patterns.
    value = {}
    drivers = {}
    registers = {}
    for master, name, pins in instances:
        if master not in functions:
            fail(f"{name} is a {master}, which the libraries do not describe")
        cell = functions[master]
        for pin, net in pins.items():
            direction, function = cell['pins'].get(pin, ('', None))
            if direction != 'output':
                continue
            if cell['sequential'] or function is None:
                if pin == 'Q_N':
                    continue
                value[net] = rng.getrandbits(WORDS)
                registers[net] = name
            else:
                drivers[net] = (name, master, pin, function, pins)
    # Register bits by the name of the cell that holds them. A quarter of the
    # patterns clear each register, so that compares with zero are seen.
    bits = {}
    for net, name in registers.items():
        match = re.match(r'\\?(.*?)(?:\[(\d+)\])?\$', name) or re.match(r'\\?(.*?)(?:\[(\d+)\])?$', name)
        bits.setdefault(match.group(1), {})[int(match.group(2) or 0)] = net
    for register in sorted(bits):
        cleared = rng.getrandbits(WORDS) & rng.getrandbits(WORDS)
        for net in bits[register].values():
            value[net] &= ~cleared & mask

    for master, name, pins in instances:
        cell = functions[master]
        if cell['sequential'] and 'Q_N' in pins:
            source = pins.get('Q')
            value[pins['Q_N']] = (~value[source] & mask) if source in value else rng.getrandbits(WORDS)

    def evaluate(net, stack=()):
        if net in value:
            return value[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return mask
        if net not in drivers:
            value[net] = rng.getrandbits(WORDS)
            return value[net]
        if net in stack:
            fail(f"combinational loop through {net}")
        name, master, pin, function, pins = drivers[net]
        inputs = {}
        for input_pin in re.findall(r'[A-Za-z_]\w*', function):
            if input_pin not in pins:
                fail(f"{name} ({master}) has no net on {input_pin}")
            inputs[input_pin] = evaluate(pins[input_pin], stack + (net,))
        result = eval(to_python(function), {}, inputs) & mask
        value[net] = result
        return result

    def pattern_of(register, pattern):
        if register not in bits:
            fail(f"no register {register}")
        word = 0
        for bit, net in bits[register].items():
            word |= ((value[net] >> pattern) & 1) << bit
        return word

    for net in sorted(set(drivers) | set(value)):
        evaluate(net)

    # Each name must be carried by exactly one driven net of the given polarity.
    wanted = []
    for number, line in enumerate(open(arguments.nets), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        fields = line.split(None, 2)
        if len(fields) != 3 or fields[1] not in ('true', 'inverted'):
            fail(f"{arguments.nets}:{number}: cannot read '{line}'")
        wanted.append(fields)
    if not wanted:
        fail(f"no nets are asked for in {arguments.nets}")
    lines = []
    for name, polarity, function in wanted:
        goal = 0
        for pattern in range(WORDS):
            result = eval(function, {'reg': lambda register: pattern_of(register, pattern)})
            goal |= (1 if result else 0) << pattern
        if goal in (0, mask):
            fail(f"{name}: the function is constant on the random patterns")
        if polarity == 'inverted':
            goal = ~goal & mask
        found = sorted(net for net in drivers if value[net] == goal)
        if len(found) != 1:
            fail(f"{name}: {len(found)} nets carry {polarity} {function} ({' '.join(found[:5])})")
        print(f"{name}: net {found[0]}, driven by {drivers[found[0]][0]} ({drivers[found[0]][1]})")
        lines.append(f"set found_net({name}) {{{found[0]}}}")
    with open(arguments.tcl, 'w') as channel:
        channel.write("# Written by scripts/find_nets.py\n" + "\n".join(lines) + "\n")


if __name__ == '__main__':
    main()
