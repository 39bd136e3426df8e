"""Date files anew, keeping the order of their modification times.

Reads one path a line on standard input. Files named with --first are dated
before all others; the rest keep the order of their present modification
times, files of equal time keep equal times, and each step up is one
microsecond, the last at the present time. The flow's flow-inputs target
uses it to date the results left after a checkout or a stopped run. A single
touch of every file gives them all one time, so a result left over from an
earlier run behind a stage that has since been redone looks as new as that
stage, and the flow's date rules would keep it.
"""
import argparse
import os
import sys
import time

STEP_NS = 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--first", nargs="*", default=[],
                        help="files dated before all others")
    args = parser.parse_args()
    first = [path for path in args.first if os.path.isfile(path)]
    rest = sorted({line.rstrip("\n") for line in sys.stdin if line.strip()} - set(first))
    rest = sorted(rest, key=lambda path: os.stat(path).st_mtime_ns)
    groups = [first] if first else []
    last = None
    for path in rest:
        stamp = os.stat(path).st_mtime_ns
        if stamp != last:
            groups.append([])
            last = stamp
        groups[-1].append(path)
    now = time.time_ns()
    for index, group in enumerate(groups):
        when = now - (len(groups) - 1 - index) * STEP_NS
        for path in group:
            os.utime(path, ns=(when, when))
    return 0


if __name__ == "__main__":
    sys.exit(main())
