#!/usr/bin/env python3
"""Compare two closure rounds (or two timing ECOs) run from the same input.

Each argument is a results folder of a flow variant: a closure round's, with
the state that flow/closure_digest.tcl wrote after each step under digest/, or
a timing ECO's, which has no digest. The steps are compared in order and the
first one whose state differs is named, with the lines found in only one of
the two; then the written views are compared: the final database byte for
byte, the netlist, the extraction without its date line, and the GDS with the
time stamps of its library and structure headers set to zero.

Exit 0 when every step and every view is equal, 1 when any differs, 2 when
a folder or a file that the comparison needs is missing.
"""
import argparse
import hashlib
import struct
import sys
from pathlib import Path

VIEWS = ["6_1_fill.odb", "6_final.odb", "6_final.v", "6_final.spef", "6_final.gds"]
SHOWN = 4


def gds_digest(path):
    """MD5 of a GDS file with the BGNLIB and BGNSTR time stamps zeroed."""
    digest = hashlib.md5()
    data = path.read_bytes()
    pos = 0
    while pos + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[pos:pos + 4])
        if length < 4 or pos + length > len(data):
            raise ValueError(f"{path}: bad record at byte {pos}")
        record = data[pos:pos + length]
        if kind in (0x0102, 0x0502):  # BGNLIB, BGNSTR: two dates of six 2-byte fields
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        pos += length
        if kind == 0x0400:  # ENDLIB
            break
    return digest.hexdigest()


def text_digest(path, skip_prefix=None):
    digest = hashlib.md5()
    with path.open("rb") as handle:
        for line in handle:
            if skip_prefix and line.startswith(skip_prefix):
                continue
            digest.update(line)
    return digest.hexdigest()


def view_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    if path.suffix == ".spef":
        return text_digest(path, b"*DATE")
    return hashlib.md5(path.read_bytes()).hexdigest()


def compare_lines(name, a_path, b_path):
    """Return the report lines for one step; empty when equal."""
    a_lines = a_path.read_text().splitlines()
    b_lines = b_path.read_text().splitlines()
    if a_lines == b_lines:
        return []
    only_a = sorted(set(a_lines) - set(b_lines))
    only_b = sorted(set(b_lines) - set(a_lines))
    out = [f"FAIL digest {name}: {len(only_a)} lines only in the first, {len(only_b)} only in the second"
           + ("" if only_a or only_b else " (same lines in another order)")]
    out += [f"  first:  {line[:160]}" for line in only_a[:SHOWN]]
    out += [f"  second: {line[:160]}" for line in only_b[:SHOWN]]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    args = parser.parse_args()
    missing = False
    differ = False
    for folder in (args.first, args.second):
        if not folder.is_dir():
            print(f"MISSING folder {folder}")
            return 2
    a_digest = args.first / "digest"
    b_digest = args.second / "digest"
    if a_digest.is_dir() or b_digest.is_dir():
        names = sorted({p.name for p in a_digest.glob("*.txt")} | {p.name for p in b_digest.glob("*.txt")})
        if not names:
            print("MISSING digest: no step written")
            missing = True
        first_differing = None
        for name in names:
            a_path, b_path = a_digest / name, b_digest / name
            if not a_path.exists() or not b_path.exists():
                print(f"MISSING digest {name}: written by one round only")
                missing = True
                continue
            report = compare_lines(name.removesuffix(".txt"), a_path, b_path)
            if report:
                differ = True
                first_differing = first_differing or name.removesuffix(".txt")
                print("\n".join(report))
            else:
                print(f"equal  digest {name.removesuffix('.txt')}")
        if first_differing:
            print(f"first differing step: {first_differing}")
    else:
        print("no digest in either folder: steps not compared")
    for view in VIEWS:
        a_path, b_path = args.first / view, args.second / view
        if not a_path.exists() or not b_path.exists():
            print(f"MISSING view {view}: {'absent' if not a_path.exists() else 'present'} in the first, "
                  f"{'absent' if not b_path.exists() else 'present'} in the second")
            missing = True
            continue
        try:
            a_sum, b_sum = view_digest(a_path), view_digest(b_path)
        except ValueError as error:
            print(f"MISSING view {view}: {error}")
            missing = True
            continue
        if a_sum == b_sum:
            print(f"equal  view {view} {a_sum}")
        else:
            print(f"FAIL view {view}: {a_sum} against {b_sum}")
            differ = True
    if differ:
        print("FAIL rounds differ")
        return 1
    if missing:
        print("FAIL comparison incomplete")
        return 2
    print("PASS rounds equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
