#!/usr/bin/env python3
import pathlib
import re
import sys

MACROS = ("fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x34")


def count(stat):
    text = stat.read_text()
    if "=== design hierarchy ===" in text:
        text = text[text.find("=== design hierarchy ==="):]
    figures = {"cells": 0, "area": 0.0, "buffers": 0, "flops": 0, "clock_gates": 0, "slvt": 0, "macros": 0}
    for line in text.splitlines():
        match = re.match(r"\s+(\d+)\s+([\d.eE+]+)\s+(\w+)$", line)
        if not match:
            continue
        number, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
        if cell in MACROS:
            figures["macros"] += number
            continue
        if "_ASAP7_75t_" not in cell:
            continue
        figures["cells"] += number
        figures["area"] += area
        figures["buffers"] += number if cell.startswith("BUF") else 0
        figures["flops"] += number if cell.startswith("DFF") else 0
        figures["clock_gates"] += number if cell.startswith("ICG") else 0
        figures["slvt"] += number if cell.endswith("_SL") else 0
    return figures


def main():
    # each argument is LANES=FOLDER, the WORK_HOME of one synthesis run
    print(f"{'lanes':>5} {'cells':>7} {'buffers':>7} {'unbuffered':>10} {'area um2':>9} {'flops':>6} {'gates':>5} {'SLVT %':>6} {'macros':>6}")
    for argument in sys.argv[1:]:
        lanes, folder = argument.split("=", 1)
        figures = count(pathlib.Path(folder) / "reports/asap7/mcs/base/synth_stat.txt")
        print(f"{lanes:>5} {figures['cells']:>7} {figures['buffers']:>7} {figures['cells'] - figures['buffers']:>10} "
              f"{figures['area']:>9.0f} {figures['flops']:>6} {figures['clock_gates']:>5} "
              f"{100.0 * figures['slvt'] / figures['cells']:>6.1f} {figures['macros']:>6}")


if __name__ == "__main__":
    main()
