#!/usr/bin/env python3
import argparse
import re
import sys

PARTITION = "track_partition"
LIMIT = 1000
SCAN_CELL = re.compile(r"^\s*(sg13g2_sdf\w+)\s+\S+\s*\(", re.MULTILINE)
PLAIN_FLOP = re.compile(r"^\s*(sg13g2_df\w+)\s+\\?(\S+)\s*\(", re.MULTILINE)
SPARE = re.compile(r"^spare_c\d+_")
MODULE = re.compile(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", re.MULTILINE | re.DOTALL)


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_report(path):
    lines = read(path).splitlines()
    header = lines[0].split("\t") if lines else []
    if "chain" not in header or "length" not in header:
        fail(f"{path} has no chain table")
    chain_column = header.index("chain")
    length_column = header.index("length")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[chain_column].isdigit() or not fields[length_column].isdigit():
            fail(f"{path}:{number} is not a chain row")
        chain = int(fields[chain_column])
        if chain in chains:
            fail(f"{path}:{number} repeats chain {chain}")
        chains[chain] = int(fields[length_column])
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def read_modules(paths):
    modules = {}
    for path in paths:
        for match in MODULE.finditer(read(path)):
            modules[match.group(1)] = match.group(2)
    return modules


def scan_width(body, name, module):
    match = re.search(r"^\s*(input|output)\s+\[(\d+):0\]\s+" + name + r"\s*;", body, re.MULTILINE)
    if not match:
        fail(f"module {module} has no port {name}")
    return int(match.group(2)) + 1


def check_module(modules, module):
    if module not in modules:
        fail(f"no module {module} in the netlists")
    body = modules[module]
    width = scan_width(body, "scan_in", module)
    if scan_width(body, "scan_out", module) != width:
        fail(f"module {module} has unequal scan_in and scan_out")
    own = len(SCAN_CELL.findall(body))

    # A plain flip-flop shifts nothing. Only a spare, whose clock is tied off,
    # may stay out of the chains.
    plain = [name for _, name in PLAIN_FLOP.findall(body)]
    strays = [name for name in plain if not SPARE.match(name)]
    if strays:
        fail(f"module {module} has {len(strays)} flip-flops outside the chains that are not spares, such as {strays[0]}")
    if plain:
        print(f"scan lengths: {len(plain)} spare flip-flops of {module} stay out of the chains, their clocks tied off")
    return width, own


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=[PARTITION, "write_formatter"])
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--top-report")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    partition_chains = read_report(arguments.partition_report)
    width, partition_flops = check_module(modules, PARTITION)
    if sorted(partition_chains) != list(range(width)):
        fail(f"{arguments.partition_report} lists chains {sorted(partition_chains)} for {width} scan ports")
    if sum(partition_chains.values()) != partition_flops:
        fail(f"{PARTITION} chains hold {sum(partition_chains.values())} flip-flops, the netlist {partition_flops}")

    if arguments.level == PARTITION:
        lengths = dict(partition_chains)
    else:
        if not arguments.top_report:
            fail("no stitch report of the top")
        top = arguments.level
        width, top_flops = check_module(modules, top)
        copies = len(re.findall(r"^\s*" + PARTITION + r"\s+\S+\s*\(", modules.get(top, ""), re.MULTILINE))
        if copies != 4:
            fail(f"{top} holds {copies} copies of {PARTITION}")
        top_chains = read_report(arguments.top_report)
        lengths = {}
        for k in range(copies):
            for i, length in partition_chains.items():
                lengths[len(partition_chains) * k + i] = length
        for chain, length in top_chains.items():
            if chain in lengths:
                fail(f"top chain {chain} is also a partition chain")
            lengths[chain] = length
        if sorted(lengths) != list(range(width)):
            fail(f"chains {sorted(lengths)} against {width} scan ports of {top}")
        if sum(top_chains.values()) != top_flops:
            fail(f"{top} chains hold {sum(top_chains.values())} flip-flops, the netlist {top_flops}")

    for chain, length in sorted(lengths.items()):
        if not 0 < length <= LIMIT:
            fail(f"chain {chain} holds {length} flip-flops")

    with open(arguments.out, "w") as handle:
        for chain, length in sorted(lengths.items()):
            handle.write(f"+length{chain}={length}\n")
    print(f"scan lengths: {len(lengths)} chains, {sum(lengths.values())} flip-flops, longest {max(lengths.values())}")


if __name__ == "__main__":
    main()
