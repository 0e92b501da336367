#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

RAILS = ["VDD", "VSS"]
SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')


def fail(message):
    print(f"IR REPORT FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def setting(script, name):
    match = re.search(rf'^set ::so::{name} (.*)$', script, re.M)
    if not match:
        fail(f"no {name} in the rail's script")
    return match.group(1)


def log_figure(log, label):
    match = re.search(rf'^{label}\s*:\s*(\S+)', log, re.M)
    if not match:
        fail(f"no '{label}' in the rail's log")
    return float(match.group(1))


def worst_node(path, rail, supply):
    drop = None
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                value = supply - float(row["Voltage"]) if rail == "VDD" else float(row["Voltage"])
                if drop is None or value > drop[0]:
                    drop = (value, row)
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if drop is None:
        fail(f"{path} holds no node")
    return drop


# Runs of one pitch along y at one x, the rest listed one by one
def describe_column(ys):
    ys = sorted(ys)
    if len(ys) < 3:
        return "y = " + ", ".join(f"{y:.2f}" for y in ys) + " um"
    steps = Counter(round(b - a, 2) for a, b in zip(ys, ys[1:]))
    pitch = steps.most_common(1)[0][0]
    start = next(a for a, b in zip(ys, ys[1:]) if round(b - a, 2) == pitch)
    on_pitch = [y for y in ys if abs(((y - start) / pitch) - round((y - start) / pitch)) < 1e-6]
    others = [y for y in ys if y not in on_pitch]
    text = f"{len(on_pitch)} from y = {on_pitch[0]:.2f} to {on_pitch[-1]:.2f} um every {pitch:.2f} um"
    if others:
        text += ", and at y = " + ", ".join(f"{y:.2f}" for y in others) + " um"
    return text


def describe_points(points):
    columns = {}
    for layer, x, y in points:
        columns.setdefault((layer, x), []).append(y)
    return [f"  {layer} at x = {x:.2f} um: {describe_column(ys)}" for (layer, x), ys in sorted(columns.items())]


def describe_strips(boxes):
    lines = []
    groups = {}
    for layer, x0, y0, x1, y1 in boxes:
        vertical = (y1 - y0) > (x1 - x0)
        width = round((x1 - x0) if vertical else (y1 - y0), 2)
        span = (round(y0, 2), round(y1, 2)) if vertical else (round(x0, 2), round(x1, 2))
        group = groups.setdefault((layer, vertical, width), {"centres": [], "spans": Counter()})
        group["centres"].append((x0 + x1) / 2 if vertical else (y0 + y1) / 2)
        group["spans"][span] += 1
    for (layer, vertical, width), group in sorted(groups.items()):
        axis, along = ("x", "y") if vertical else ("y", "x")
        reach = ", ".join(f"{low:.2f} to {high:.2f} um ({count})" for (low, high), count in sorted(group["spans"].items()))
        lines.append(f"  {len(group['centres'])} {layer} pins {width:g} um wide, along {along} from {reach}, centred at")
        lines.append(f"  {axis} = " + ", ".join(f"{centre:.2f}" for centre in sorted(group["centres"])) + " um")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--feed-points", help="power configuration with the sources of the top")
    parser.add_argument("--feed-edge-margin", type=float, help="the sources are the strap ends within this many um of the die's edge")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', read_text(options.def_file)[:4096], re.M)
    if not units:
        fail(f"no distance units in {options.def_file}")
    dbu = int(units.group(1))
    try:
        budget = tomllib.loads(read_text(options.limits))["limits"]["ir_drop_pct"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"no limits.ir_drop_pct in {options.limits}: {error}")
    configured = {}
    if options.feed_points:
        try:
            configured = tomllib.loads(read_text(options.feed_points))["power"]["sources"]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            fail(f"no power.sources in {options.feed_points}: {error}")

    rows = []
    feeds = {}
    supply = None
    power = None
    for rail in RAILS:
        folder = Path(options.ir_dir)
        script = read_text(folder / f"{rail}.tcl")
        log = read_text(folder / f"{rail}.log")
        supply = float(setting(script, "volts").strip('"'))
        boxes = [(layer, *(int(value) / dbu for value in corners))
                 for layer, *corners in SOURCE.findall(setting(script, "sources"))]
        if not boxes:
            fail(f"no feed points for {rail} in {folder / f'{rail}.tcl'}")
        if options.feed_points:
            points = configured.get(rail, [])
            if len(points) != len(boxes):
                fail(f"{rail}: {len(boxes)} feed points in the analysis, {len(points)} in {options.feed_points}")
            # Each point must lie in one of the analysis's squares, to the 0.01 um it is written to.
            for layer, x, y in points:
                if not any(box[0] == layer and box[1] - 0.005 <= x <= box[3] + 0.005 and box[2] - 0.005 <= y <= box[4] + 0.005
                           for box in boxes):
                    fail(f"{rail}: the analysis has no feed point at {layer} ({x:.2f}, {y:.2f}) of {options.feed_points}")
        feeds[rail] = boxes
        drop, node = worst_node(folder / f"{rail}.voltage.csv", rail, supply)
        reported = log_figure(log, "Worstcase IR drop")
        if abs(reported - drop) > 0.005 * reported + 1e-6:
            fail(f"{rail}: the worst node of the voltage file drops {drop:.6f} V, the log {reported} V")
        power = log_figure(log, "Total power")
        rows.append([rail, f"{drop * 1e3:.2f} mV", f"{100 * drop / supply:.2f}%",
                     f"{log_figure(log, 'Average IR drop') * 1e3:.2f} mV", f"{float(node['X location']):.2f}",
                     f"{float(node['Y location']):.2f}", node["Layer"],
                     f"{node['Instance']}/{node['Terminal']}".replace("\\", "")])

    header = ["Rail", "Worst drop", "Of supply", "Average drop", "x (um)", "y (um)", "Layer", "Node"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = [f"Static IR drop of {options.level}", "",
             f"Summary of the sign-off run's static analysis of each rail, at {supply:g} V and {power * 1e3:.1f} mW.",
             f"The budget at this level is {budget:g}% of the supply ({budget * supply * 10:.1f} mV), the specification's.",
             ""]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines += ["", "Feed points assumed by the analysis"]
    if options.feed_points and options.feed_edge_margin is not None:
        lines.append(f"The chip grid joins the top at the ends of its TopMetal2 straps within {options.feed_edge_margin:.2f} um of the")
        lines.append("die's edge, at the points that the top's power configuration lists. Strap ends inside the die have none.")
    elif options.feed_points:
        lines.append("The chip grid joins the top at both ends of each TopMetal2 strap, at the points that the top's")
        lines.append("power configuration lists.")
    else:
        lines.append("The top feeds the partition through its TopMetal1 supply pins.")
    for rail in RAILS:
        lines += ["", f"{rail}, {len(feeds[rail])} feed points:"]
        if options.feed_points:
            sizes = sorted({(round(box[3] - box[1], 2), round(box[4] - box[2], 2)) for box in feeds[rail]})
            lines += describe_points(configured[rail])
            lines.append("  each taken as a " + " or ".join(f"{w:g} x {h:g} um" for w, h in sizes) + " square")
        else:
            lines += describe_strips(feeds[rail])
    Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"IR report of {options.level} in {options.out}")


if __name__ == "__main__":
    main()
