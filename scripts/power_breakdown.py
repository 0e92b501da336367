#!/usr/bin/env python3
"""Power of a sign-off run by unit and kind, and the figures of its clock gates, as reStructuredText."""
import argparse
import collections
import csv
import re
import sys

PARTITION_UNITS = [
    ("SRAM", r"g_track\[\d\]\.u_sram\."),
    ("elastic FIFO", r"g_track\[\d\]\.u_(write|read)\.|high_word|u_high_word_gate|u_flush_sync|u_\w+_reset\."),
    ("re-timer", r"u_pipeline\.(u_grid|u_ratio_gate|ratio|band|run|position_stage|count_stage|band_stage)"),
    ("output aligner", r"u_pipeline\.g_track\[\d\]\.(u_aligner|u_window)\."),
    ("precompensation lookup and add", r"u_pipeline\.g_track\[\d\]\.u_precompensation\."),
    ("re-slot and output registers", r"u_pipeline\.(g_track\[\d\]\.u_reslot\.|phy_slot)"),
    ("precompensation tables and trims", r"u_registers\."),
    ("forwarded clock", r"u_forward_clock\."),
]
TOP_UNITS = [
    ("partitions", r"u_partition_\d$"),
    ("parser and registers", r"u_host_interface\."),
    ("sequencer", r"u_sequencer\."),
    ("underflow flags", r"u_underflow_flags\."),
    ("clock mux, watchdog and resets", r"u_(clock_mux|watchdog|\w+_clock_mux|\w+_reset_sync)\."),
    ("spine registers", r"u_(partition_stage|sequencer_stage)_\d\."),
]
CLOCK_TREE = r"^(clkbuf|clknet|\w*capture_|\w*_trunk_|\w*_tap_|\w*_branch_|spine_delay|\w+_lag)"
REPAIR = r"^(rebuffer|hold|input|output|fanout|load_slew|split|clone|remap|wire|antenna|ANTENNA)"
OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")

parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True, help="power/instances.tsv of the run")
parser.add_argument("--activity", required=True, help="activity/activity.tcl of the run")
parser.add_argument("--netlist", required=True, help="layout/final.v of the run")
parser.add_argument("--level", choices=["partition", "top"], required=True)
parser.add_argument("--run", required=True, help="name of the run, for the captions")
parser.add_argument("--report", help="report.json of the run, whose macro power holds the hardened blocks' own runs")
args = parser.parse_args()
units = PARTITION_UNITS if args.level == "partition" else TOP_UNITS

# NETLIST
text = open(args.netlist).read()
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
master = {}
pins = {}
driver = {}
sinks = collections.defaultdict(list)
for cell, name, body in instance_pattern.findall(text):
    if cell in ("module", "input", "output", "wire"):
        continue
    name = name.lstrip("\\").strip()
    master[name] = cell
    pins[name] = {}
    for pin, net in pin_pattern.findall(body):
        net = net.strip().lstrip("\\")
        if not net:
            continue
        pins[name][pin] = net
        if pin in OUTPUTS or pin.startswith(("A_DOUT", "B_DOUT", "phy", "cfg_rdata", "in_ready", "track_")):
            driver[net] = name
        else:
            sinks[net].append((name, pin))

# POWER AND ACTIVITY
power = {}
for row in csv.DictReader(open(args.instances), delimiter="\t"):
    power[row["instance"]] = float(row["total_w"]) * 1e3
activity = {}
for line in open(args.activity):
    match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
    if match:
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
missing = [name for name in master if name not in power]
if missing:
    sys.exit("no power for %d instances, such as %s" % (len(missing), missing[0]))


def is_flop(name):
    return "CLK" in pins[name] and re.match(r"sg13g2_s?dfr|sg13g2_s?dfe|sg13g2_dl", master[name]) is not None


def is_gate(name):
    return re.match(r"sg13g2_s?lgcp", master[name]) is not None


def kind_of(name):
    cell = master[name]
    if cell.startswith("RM_") or cell == "track_partition":
        return "macro"
    if is_gate(name):
        return "clock gates"
    if is_flop(name):
        return "registers"
    if re.match(CLOCK_TREE, name):
        return "clock tree"
    if re.match(r"sg13g2_(buf|dlygate|inv)", cell) and re.match(REPAIR + r"|_\d+_$", name):
        return "buffers"
    if re.match(REPAIR, name):
        return "buffers"
    return "logic"


def named_unit(name):
    for unit, pattern in units:
        if re.match(pattern, name):
            return unit
    return None


# Cells without a module in their name belong to the unit that their output reaches first.
unit = {}
for name in master:
    unit[name] = named_unit(name)
for name in master:
    if unit[name] is not None or kind_of(name) == "clock tree":
        continue
    seen = {name}
    queue = collections.deque([name])
    found = None
    while queue and found is None:
        current = queue.popleft()
        for pin, net in pins[current].items():
            if pin not in OUTPUTS:
                continue
            for sink, _ in sinks.get(net, []):
                if sink in seen:
                    continue
                seen.add(sink)
                if unit[sink] is not None and named_unit(sink) is not None:
                    found = unit[sink]
                    break
                queue.append(sink)
            if found:
                break
    unit[name] = found or "ports and other"


# Clock tree cells by the clock port that starts them
def clock_root(name, depth=0):
    net = pins[name].get("A") or pins[name].get("CLK")
    while depth < 100:
        source = driver.get(net)
        if source is None:
            return net
        if is_gate(source):
            return clock_root(source, depth + 1)
        net = pins[source].get("A") or pins[source].get("A0") or pins[source].get("CLK")
        depth += 1
    return net


for name in master:
    if kind_of(name) == "clock tree":
        unit[name] = "clock tree of %s" % clock_root(name)

# TABLE BY UNIT AND KIND
kinds = ["registers", "clock gates", "clock tree", "logic", "buffers", "macro"]
table = collections.defaultdict(lambda: collections.Counter())
for name in master:
    table[unit[name]][kind_of(name)] += power[name]
if args.report:
    import json
    figures = json.load(open(args.report))["figures"]
    blocks = figures["macro_power_mw"] - sum(table[u]["macro"] for u in table)
    table["partitions"]["macro"] += blocks
    for name in master:
        if master[name] == "track_partition":
            power[name] = blocks / sum(1 for n in master if master[n] == "track_partition")
total = sum(table[u][k] for u in table for k in table[u])
order = [u for u, _ in units] + sorted(u for u in table if u.startswith("clock tree")) + ["ports and other"]
print(".. Generated by scripts/power_breakdown.py from run %s." % args.run)
print()
print(".. list-table:: Power by unit and kind, mW (%s, %.2f mW)" % (args.run, total))
print("   :header-rows: 1")
print()
print("   * - Unit")
for kind in kinds:
    print("     - %s" % kind.capitalize())
print("     - All")
for name in order:
    if name not in table:
        continue
    print("   * - %s" % name)
    for kind in kinds:
        print("     - %.3f" % table[name][kind])
    print("     - %.3f" % sum(table[name].values()))
print("   * - All")
for kind in kinds:
    print("     - %.3f" % sum(table[u][kind] for u in table))
print("     - %.3f" % total)
print()

# CLOCK GATES
flops = [name for name in master if is_flop(name)]
behind = {}
rows = []
for gate in sorted(name for name in master if is_gate(name)):
    out = pins[gate].get("GCLK")
    registers = []
    tree = []
    queue = [out]
    while queue:
        net = queue.pop()
        for sink, pin in sinks.get(net, []):
            if is_flop(sink) and pin == "CLK":
                registers.append(sink)
            elif is_gate(sink):
                continue
            elif re.match(r"sg13g2_(buf|inv|dlygate)", master[sink]):
                tree.append(sink)
                queue.extend(net for p, net in pins[sink].items() if p in OUTPUTS)
    for register in registers:
        behind[register] = gate
    clock_edges = activity.get(gate + ".CLK", (0.0, 0.0))[0]
    gated_edges = activity.get(gate + ".GCLK", (0.0, 0.0))[0]
    duty = gated_edges / clock_edges if clock_edges else 0.0
    cost = power[gate] + sum(power[name] for name in tree + registers)
    rows.append((gate, duty, len(registers), len(tree), cost))
print("Of %d registers, %d (%.0f%%) are behind a clock gate." % (len(flops), len(behind), 100.0 * len(behind) / len(flops)))
print()
groups = collections.OrderedDict()
for gate, duty, registers, tree, cost in rows:
    key = re.sub(r"\[\d+\]", "[*]", re.sub(r"_\d+\.u_", "_*.u_", gate)).replace(".u_cell", "")
    group = groups.setdefault(key, [0, 0.0, 0, 0, 0.0, 1.0, 0.0])
    group[0] += 1
    group[1] += duty
    group[2] += registers
    group[3] += tree
    group[4] += cost
    group[5] = min(group[5], duty)
    group[6] = max(group[6], duty)
print(".. list-table:: Clock gates on the workload (%s)" % args.run)
print("   :header-rows: 1")
print()
print("   * - Gate")
print("     - Copies")
print("     - Enable duty, mean (range)")
print("     - Registers behind each")
print("     - Tree cells behind each")
print("     - Power of gates, trees and registers, mW")
for key, (count, duty, registers, tree, cost, low, high) in groups.items():
    print("   * - ``%s``" % key)
    print("     - %d" % count)
    print("     - %.1f%% (%.1f to %.1f%%)" % (100.0 * duty / count, 100.0 * low, 100.0 * high))
    print("     - %.0f" % (registers / count))
    print("     - %.0f" % (tree / count))
    print("     - %.3f" % cost)
