#!/usr/bin/env python3
"""How many of the die's windows sign-off's drc ran its deck on, over one or
more of its runs on the same GDS (each --seed draws other windows).

Sign-off writes each window that it checks as drc/windowN.gds in its output
folder: the shapes that reach into the window. The same window of the same
GDS gives the same shapes, so a window is known by the boxes of its layers
(the die's boundary layer left out, since it spans the whole die), and two
files with equal boxes on every layer are one window. Prints the windows of
each run and of all runs together against the die's count of windows that
the runs' notes give; fails when a folder holds no window, a window has no
shape, or a run's note on the count is missing or differs.
Run with a Python that has the klayout module ($PYTHON_EXE).
"""
import argparse
import json
import re
import sys
from pathlib import Path

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("FAIL this Python has no klayout module; run it with $PYTHON_EXE")

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def window_of(path):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box == die:
            continue
        info = layout.get_info(index)
        boxes.append((info.layer, info.datatype, round(box.left, 3), round(box.bottom, 3),
                      round(box.right, 3), round(box.top, 3)))
    if not boxes:
        sys.exit(f"FAIL {path} holds no shape inside the die")
    return tuple(sorted(boxes))


def run_note(run):
    report = Path(run, "report.json")
    if not report.is_file():
        sys.exit(f"FAIL {report} is missing")
    notes = json.loads(report.read_text()).get("checks", {}).get("drc", {}).get("notes", [])
    counts = [NOTE.search(note) for note in notes if NOTE.search(note)]
    if len(counts) != 1:
        sys.exit(f"FAIL {report}: no note of the windows that drc ran on")
    return int(counts[0].group(1)), int(counts[0].group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs that ran drc on one GDS")
    args = parser.parse_args()
    union, total = set(), None
    for run in args.runs:
        ran, windows_of_die = run_note(run)
        if total and windows_of_die != total:
            sys.exit(f"FAIL {run}: a die of {windows_of_die} windows, not {total}")
        total = windows_of_die
        files = sorted(Path(run, "drc").glob("window*.gds"))
        if not files:
            sys.exit(f"FAIL {run}/drc holds no window")
        windows = {window_of(path) for path in files}
        if len(files) != ran or len(windows) != ran:
            sys.exit(f"FAIL {run}: {len(files)} window files, {len(windows)} different, against {ran} in its note")
        new = len(windows - union)
        union |= windows
        print(f"{run}: {len(windows)} windows, {new} not in the runs before it")
    print(f"all runs: {len(union)} of the die's {total} windows, {100 * len(union) / total:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
