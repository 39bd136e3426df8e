#!/usr/bin/env python3
"""Power sources of the static drop analysis, from the chip's bump model and the grid.

Run it in OpenROAD's Python with a database that holds the power grid:

    openroad -python -exit scripts/power_sources.py DATABASE --toml signoff/mcs.toml --write
    openroad -python -exit scripts/power_sources.py DATABASE --toml signoff/mcs.toml

The first form writes the [power] sources of the configuration, the second
fails when they differ from what the grid and the bump model give.
"""

import argparse
import pathlib
import re
import sys

import odb

# the chip's bumps, um: a pad of each rail every 50 um, the VSS array 25 um
# from the VDD array in both axes
BUMP_PITCH = 50.0
BUMP_PAD = 16.0
BUMP_ORIGIN = {"VDD": (25.0, 25.0), "VSS": (0.0, 0.0)}
LAYER = "M9"
BEGIN = "# begin of sources written by scripts/power_sources.py"
END = "# end of sources written by scripts/power_sources.py"


def load(path):
    db = odb.dbDatabase.create()
    if path.suffix == ".odb":
        db = odb.read_db(db, str(path))
    else:
        sys.exit(f"FAIL {path} is not a database")
    if db is None or db.getChip() is None:
        sys.exit(f"FAIL {path} holds no design")
    return db.getChip().getBlock()


def straps(block, net_name):
    """Centre line and extent of each strap of a net on the top layer, um."""
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"FAIL no net {net_name}")
    scale = block.getDbUnitsPerMicron()
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            if box.getDY() > box.getDX():
                found.append(((box.xMin() + box.xMax()) / 2 / scale, box.yMin() / scale, box.yMax() / scale))
    if not found:
        sys.exit(f"FAIL {net_name} has no {LAYER} strap")
    return found


def sources(block):
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()
    width, height = die.dx() / scale, die.dy() / scale
    result = {}
    for net, (origin_x, origin_y) in BUMP_ORIGIN.items():
        lines = straps(block, net)
        points = []
        y = origin_y
        while y <= height:
            x = origin_x
            while x <= width:
                for centre, bottom, top in lines:
                    if abs(centre - x) <= BUMP_PAD / 2 and bottom < top:
                        points.append((round(centre, 3), round(min(max(y, bottom + 1.0), top - 1.0), 3)))
                x += BUMP_PITCH
            y += BUMP_PITCH
        if not points:
            sys.exit(f"FAIL no bump of {net} lands on a {LAYER} strap")
        result[net] = sorted(set(points), key=lambda point: (point[1], point[0]))
    return result


def block_text(result):
    lines = [BEGIN]
    for net, points in result.items():
        lines.append(f"sources.{net} = [")
        for x, y in points:
            lines.append(f'  ["{LAYER}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=pathlib.Path)
    parser.add_argument("--toml", type=pathlib.Path, required=True)
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    text = args.toml.read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"FAIL {args.toml} has no block of written sources")
    result = sources(load(args.database))
    wanted = block_text(result)
    counts = ", ".join(f"{net} {len(points)}" for net, points in result.items())
    if args.write:
        args.toml.write_text(pattern.sub(lambda match: wanted, text))
        print(f"PASS sources written to {args.toml}: {counts} points")
        return
    if pattern.search(text).group(0) != wanted:
        sys.exit(f"FAIL power sources in {args.toml} differ from the bump model on the grid of {args.database}")
    print(f"PASS power sources in {args.toml} match the bump model on the grid: {counts} points")


if __name__ == "__main__":
    main()
