#!/usr/bin/env python3
"""Write the testbench of a speed grade from the locked one.

Only the period of write clock A and the switch-gap bounds change. The bounds
are those of the plan (Speed change, Gap bound, and Revision 3.0), and each is
recomputed here from the gap formula, so that a figure typed wrongly stops the
script.
"""
import argparse
import pathlib
import shutil
import sys

HOST_PERIOD = 8.0
PERIOD_B = 10.0
GRID_DELAY = 2  # b, broadcast registers ahead of the grid

# Speed grade: period of write clock A, pipeline stages, and the gap bounds in
# ns as the plan gives them (A to B shortest and longest, B to A shortest and
# longest).
GRADES = {
    "137": (7.272, 6, 159.2, 222.5, 131.9, 187.0),
    "150": (6.666, 7, 167.7, 230.3, 131.0, 183.7),
}

BENCH = "wf_bench.sv"
CONSTANTS = ("PERIOD_A", "GAP_A_TO_B_SHORTEST_NS", "GAP_A_TO_B_LONGEST_NS",
             "GAP_B_TO_A_SHORTEST_NS", "GAP_B_TO_A_LONGEST_NS")


def gap_bounds(old, new, stages):
    shortest = 2.5 * old + 2 * HOST_PERIOD + (stages + 4.5 + GRID_DELAY) * new
    longest = 3.5 * old + 4 * HOST_PERIOD + (stages + 8.5 + GRID_DELAY) * new
    return round(shortest, 1), round(longest, 1)


def figures(grade):
    period_a, stages, *bounds = GRADES[grade]
    computed = list(gap_bounds(period_a, PERIOD_B, stages)) + list(gap_bounds(PERIOD_B, period_a, stages))
    if computed != bounds:
        sys.exit(f"grade {grade}: the gap bounds {bounds} differ from the formula's {computed}")
    return [period_a] + bounds


def line_of(name, value):
    return f"  localparam real {name} = {value};"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True, choices=sorted(GRADES))
    parser.add_argument("--from", dest="source", required=True, type=pathlib.Path)
    parser.add_argument("--to", dest="target", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # The locked bench must hold the figures of the first grade, line for line.
    locked = figures("137")
    wanted = figures(args.grade)
    text = (args.source / BENCH).read_text()
    for name, old, new in zip(CONSTANTS, locked, wanted):
        old_line = line_of(name, old)
        matches = [line for line in text.splitlines() if line.startswith(old_line)]
        if len(matches) != 1:
            sys.exit(f"{args.source / BENCH}: expected one line '{old_line}', found {len(matches)}")
        text = text.replace(old_line, line_of(name, new), 1)

    args.target.mkdir(parents=True, exist_ok=True)
    for path in sorted(args.source.glob("*.sv")):
        if path.name != BENCH:
            shutil.copyfile(path, args.target / path.name)
    (args.target / BENCH).write_text(text)


if __name__ == "__main__":
    main()
