#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 28.0
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^{NAME}\s+{NAME}\s*\(.*\)$", re.S)
PORT = re.compile(rf"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?{NAME}$")
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|assign|supply0|supply1)\b")


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
    modules = {}
    current = None
    for statement in re.split(r";|\bendmodule\b", text):
        statement = statement.strip()
        header = re.match(rf"module\s+{NAME}", statement)
        instance = INSTANCE.match(statement)
        port = PORT.match(statement)
        if header:
            current = modules.setdefault(header.group(1), {"ports": [], "instances": []})
        elif current is not None and port:
            width = abs(int(port.group(3)) - int(port.group(4))) + 1 if port.group(2) else 1
            current["ports"].append((port.group(1), width, port.group(5)))
        elif not statement or (current is not None and DECLARATION.match(statement)):
            continue
        elif current is not None and instance:
            current["instances"].append((instance.group(1), instance.group(2)))
        elif statement:
            sys.exit(f"FAIL unparsed statement in {path}: {' '.join(statement.split())[:120]}")
    used = {kind for module in modules.values() for kind, _ in module["instances"] if kind in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"FAIL {path} has {len(tops)} top modules")
    print(f"read netlist: {path}, {len(modules)} modules, top {tops[0]}")
    return modules, tops[0]


def from_odb(path):
    try:
        import odb
    except ImportError:
        # plain python cannot read a database, so the script runs itself again in openroad
        if os.environ.get("SLVT_SHARE_OPENROAD"):
            sys.exit("FAIL openroad's python has no odb module")
        os.environ["SLVT_SHARE_OPENROAD"] = "1"
        os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init", __file__] + sys.argv[1:])
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"FAIL {path} holds no block")
    block = db.getChip().getBlock()
    print(f"read database: {path}, block {block.getName()}")
    return Counter(inst.getMaster().getName() for inst in block.getInsts())


def from_netlist(path):
    modules, top = read_netlist(path)

    # flatten, since a module can be instantiated more than once
    def flat(name):
        total = Counter()
        for kind, _ in modules[name]["instances"]:
            total.update(flat(kind) if kind in modules else {kind: 1})
        return total
    return flat(top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="gate netlist (.v) or database (.odb)")
    args = parser.parse_args()
    if not Path(args.design).is_file():
        sys.exit(f"FAIL {args.design} is missing")
    masters = from_odb(args.design) if args.design.endswith(".odb") else from_netlist(args.design)

    # standard cells by threshold voltage
    by_vt = Counter()
    physical = Counter()
    others = Counter()
    for master, count in masters.items():
        vt = CELL.search(master)
        if vt and PHYSICAL.match(master):
            physical[master] += count
        elif vt:
            by_vt[vt.group(1)] += count
        else:
            others[master] += count
    cells = sum(by_vt.values())
    print(f"standard cells: {cells}, LVT {by_vt['L']}, RVT {by_vt['R']}, SLVT {by_vt['SL']}")
    print(f"left out: {sum(physical.values())} fill, tap and decap cells")
    listed = ", ".join(f"{name} {count}" for name, count in sorted(others.items()))
    print(f"left out: {sum(others.values())} other instances{f' ({listed})' if listed else ''}")
    if not cells:
        sys.exit("FAIL no standard cell found")

    share = 100.0 * by_vt["SL"] / cells
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} slvt share {share:.1f}% of {cells} cells (limit {LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
