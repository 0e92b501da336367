#!/usr/bin/env python3
"""Copy a netlist with the enable of each named clock gate tied high."""
import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--gate", action="append", default=[], help="instance pattern of a gate to hold open")
parser.add_argument("--enable-pin", default="GATE")
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r"^(\s*\w+\s+)(\\\S+|\w+)(\s*\()(.*?)(\);)", re.S | re.M)
enable = re.compile(r"\.%s\((.*?)\)" % re.escape(args.enable_pin))
held = {pattern: 0 for pattern in args.gate}


def hold(match):
    name = match.group(2).lstrip("\\")
    patterns = [pattern for pattern in args.gate if fnmatch.fnmatchcase(name, pattern)]
    if not patterns:
        return match.group(0)
    body, count = enable.subn(".%s(1'b1)" % args.enable_pin, match.group(4))
    if count != 1:
        sys.exit("%s: no single %s pin" % (name, args.enable_pin))
    for pattern in patterns:
        held[pattern] += 1
    return match.group(1) + match.group(2) + match.group(3) + body + match.group(5)


text = instance.sub(hold, text)
for pattern, count in held.items():
    if count == 0:
        sys.exit("no clock gate matches %s" % pattern)
    print("held open: %s (%d)" % (pattern, count))
open(args.out, "w").write(text)
