#!/usr/bin/env python3
"""Mark the spare-cell clusters of a level on its layout picture."""
import argparse
import re
import sys

from layout_picture import read_png, write_png

MARK = (255, 40, 40, 255)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--picture', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--size', type=float, default=0.01, help='least side of a mark, as a share of the height')
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M)
    if not die:
        sys.exit(f"{arguments.def_file}: no DIEAREA")
    x0, y0, x1, y1 = map(int, die.groups())
    clusters = {}
    for match in re.finditer(r'^\s*- (spare_c\d+)_\S+ \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)', text, re.M):
        name, x, y = match.group(1), int(match.group(2)), int(match.group(3))
        box = clusters.setdefault(name, [x, y, x, y])
        box[0], box[1], box[2], box[3] = min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)
    if not clusters:
        sys.exit(f"{arguments.def_file}: no spare clusters")

    # The die is the box of every pixel that is not the black background.
    rows = read_png(arguments.picture)
    least = arguments.size * len(rows)
    lit = [(x, y) for y, row in enumerate(rows) for x, pixel in enumerate(row) if max(pixel[:3]) > 40]
    left = min(x for x, _ in lit)
    right = max(x for x, _ in lit)
    top = min(y for _, y in lit)
    bottom = max(y for _, y in lit)

    def column(x):
        return left + (x - x0) * (right - left) / (x1 - x0)

    def row(y):
        return bottom - (y - y0) * (bottom - top) / (y1 - y0)

    for bx0, by0, bx1, by1 in clusters.values():
        cx = (column(bx0) + column(bx1)) / 2
        cy = (row(by0) + row(by1)) / 2
        half_x = max((column(bx1) - column(bx0)) / 2, least / 2)
        half_y = max((row(by0) - row(by1)) / 2, least / 2)
        for y in range(int(cy - half_y), int(cy + half_y) + 1):
            for x in range(int(cx - half_x), int(cx + half_x) + 1):
                if 0 <= y < len(rows) and 0 <= x < len(rows[0]):
                    rows[y][x] = MARK
    write_png(arguments.out, rows)
    print(f"{len(clusters)} clusters marked on {arguments.out}")


if __name__ == '__main__':
    main()
