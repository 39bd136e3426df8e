#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path


def from_odb(path):
    try:
        import odb
    except ImportError:
        # plain python cannot read a database, so the script runs itself again in openroad
        if os.environ.get("CHECK_BANNED_OPENROAD"):
            sys.exit("FAIL openroad's python has no odb module")
        os.environ["CHECK_BANNED_OPENROAD"] = "1"
        os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init", __file__] + sys.argv[1:])
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"FAIL {path} holds no block")
    return Counter(inst.getMaster().getName() for inst in db.getChip().getBlock().getInsts())


def from_def(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not section:
        sys.exit(f"FAIL {path} has no COMPONENTS section")
    return Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), flags=re.M))


def from_netlist(path):
    text = re.sub(r"//.*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\w+)", text))
    count = Counter()
    for statement in text.split(";"):
        instance = re.match(r"^\s*(\w+)\s+(?:#\s*\(.*\)\s*)?(\\\S+|\w+)\s*\(", statement, flags=re.S)
        if instance and instance.group(1) not in modules | {"module", "input", "output", "inout", "wire", "assign", "reg"}:
            count[instance.group(1)] += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="database (.odb), DEF or gate netlist (.v)")
    parser.add_argument("--banned", required=True, help="banned.tsv of the kit update")
    args = parser.parse_args()

    banned = {}
    lines = Path(args.banned).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["master", "class"]:
        sys.exit(f"FAIL {args.banned} is not a banned list")
    for line in lines[1:]:
        master, kind = line.split("\t")[:2]
        banned[master] = kind
    if not banned:
        sys.exit(f"FAIL {args.banned} bans nothing")

    suffix = Path(args.design).suffix
    reader = {".odb": from_odb, ".def": from_def, ".v": from_netlist}.get(suffix)
    if not reader:
        sys.exit(f"FAIL {args.design}: no reader for {suffix}")
    masters = reader(args.design)
    if not masters:
        sys.exit(f"FAIL {args.design} holds no instance")
    print(f"read {args.design}: {sum(masters.values())} instances of {len(masters)} masters; "
          f"{len(banned)} banned masters in {args.banned}")

    found = Counter()
    for master, count in sorted(masters.items()):
        if master in banned:
            print(f"  {master}\t{banned[master]}\t{count}")
            found[banned[master]] += count
    for kind in sorted(set(banned.values())):
        print(f"{kind}: {found[kind]} instances")
    if found:
        print(f"FAIL banned instances remain: {sum(found.values())}")
        sys.exit(1)
    print("PASS no banned instance")


if __name__ == "__main__":
    main()
