#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

# the RTL's lane count when no define gives one
RTL_DEFAULT_LANES = 3


def level_lanes(design_file):
    design = json.loads(pathlib.Path(design_file).read_text())
    defines = design.get("defines") or {}
    return int(defines.get("MCS_LANES", RTL_DEFAULT_LANES))


def netlist_lanes(netlist):
    # every lane is the generate block g_lane[N] of the top, in instance
    # names whether the lane module is kept or flattened
    indices = set()
    with open(netlist) as handle:
        for line in handle:
            for match in re.finditer(r"g_lane\[(\d+)\]", line):
                indices.add(int(match.group(1)))
    return indices


def main():
    parser = argparse.ArgumentParser(description="Lane count of a synthesized netlist against its level's design file")
    parser.add_argument("netlist")
    parser.add_argument("--design", required=True, help="the level's design file")
    args = parser.parse_args()

    expected = level_lanes(args.design)
    found = netlist_lanes(args.netlist)
    if not found:
        print(f"FAIL lanes: {args.netlist} has no instance of g_lane")
        sys.exit(1)
    if found != set(range(len(found))):
        print(f"FAIL lanes: {args.netlist} has lanes {sorted(found)}, not a run from 0")
        sys.exit(1)
    if len(found) != expected:
        print(f"FAIL lanes: {args.netlist} has {len(found)} lanes, {args.design} gives {expected}")
        sys.exit(1)
    print(f"PASS lanes: {args.netlist} has {len(found)} lanes, as {args.design} gives")


if __name__ == "__main__":
    main()
