#!/usr/bin/env python3
import argparse
import gzip
import math
import pathlib
import re

UTILIZATION = 0.48
ASPECT = 1.3
MARGIN = 2.16
SITE_WIDTH = 0.054
# rows are 0.27 um and the macro pins are on the 0.048 um M4 tracks
CORE_HEIGHT_STEP = 2.16
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def read_stat(path):
    text = pathlib.Path(path).read_text()
    # a hierarchical report ends with the totals over all instances
    text = text[text.find("=== design hierarchy ==="):] if "=== design hierarchy ===" in text else text
    cells = {}
    for line in text.splitlines():
        match = re.match(r"\s+(\d+)\s+[\d.eE+]+\s+(\w+_ASAP7_75t_\w+|fake\w+)$", line)
        if match:
            cells[match.group(2)] = cells.get(match.group(2), 0) + int(match.group(1))
    return cells


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_lef_size(path):
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", pathlib.Path(path).read_text())
    return float(match.group(1)) * float(match.group(2))


def snap(value, step):
    return round(round(value / step) * step, 3)


def main():
    parser = argparse.ArgumentParser(description="Die and core of mcs from the synthesized area, with scan flops")
    parser.add_argument("stat", help="yosys stat report with liberty areas")
    parser.add_argument("kit", help="ASAP7 platform folder")
    parser.add_argument("--macros", nargs="+", required=True)
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    cells = read_stat(args.stat)
    libraries = sorted((kit / "lib" / "NLDM").glob("asap7sc7p5t_*_SS_nldm_*.lib*"))
    areas = read_areas(libraries)

    cell_area = 0.0
    flops = 0
    scan_area = 0.0
    macro_area = 0.0
    for name, count in cells.items():
        if name in args.macros:
            macro_area += count * read_lef_size(kit / "lef" / f"{name}.lef")
            continue
        area = areas[name]
        cell_area += count * area
        base, _, flavour = name.partition("_ASAP7_75t_")
        if base in SCAN_TWINS:
            flops += count
            scan_area += count * (areas[f"{SCAN_TWINS[base]}_ASAP7_75t_{flavour}"] - area)

    core_target = (cell_area + scan_area + macro_area) / UTILIZATION
    # (w - 2m)(1.3 w - 2m) = core area, solved for the die width w
    a, b, c = ASPECT, -2 * MARGIN * (1 + ASPECT), 4 * MARGIN**2 - core_target
    die_width = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)

    best = None
    nominal = ASPECT * die_width - 2 * MARGIN
    for steps in range(-3, 4):
        core_height = snap(nominal + steps * CORE_HEIGHT_STEP, CORE_HEIGHT_STEP)
        die_height = core_height + 2 * MARGIN
        core_width = snap(die_height / ASPECT - 2 * MARGIN, SITE_WIDTH)
        utilization = (cell_area + scan_area + macro_area) / (core_width * core_height)
        if best is None or abs(utilization - UTILIZATION) < abs(best[2] - UTILIZATION):
            best = (core_width, core_height, utilization)
    core_width, core_height, utilization = best
    die_width = round(core_width + 2 * MARGIN, 3)
    die_height = round(core_height + 2 * MARGIN, 3)

    print(f"# cells {cell_area:.1f} um2, {flops} flops, scan twins add {scan_area:.1f} um2")
    print(f"# macros {macro_area:.1f} um2, utilization {100 * utilization:.2f}%")
    print(f"# die {die_width} x {die_height} um, ratio {die_height / die_width:.4f}")
    print(f"export DIE_AREA = 0 0 {die_width} {die_height}")
    print(f"export CORE_AREA = {MARGIN} {MARGIN} {round(MARGIN + core_width, 3)} {round(MARGIN + core_height, 3)}")


if __name__ == "__main__":
    main()
