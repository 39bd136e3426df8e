#!/usr/bin/env python3
import argparse
import os
import pathlib
import sys

try:
    import odb
except ImportError:
    # plain python cannot read a database, so the script runs itself again in openroad
    if os.environ.get("CHECK_FROZEN_OPENROAD"):
        sys.exit("FAIL openroad's python has no odb module")
    os.environ["CHECK_FROZEN_OPENROAD"] = "1"
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init", __file__] + sys.argv[1:])

KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_256x34.lef",
]


def load(path):
    db = odb.dbDatabase.create()
    path = pathlib.Path(path)
    if not path.is_file():
        sys.exit(f"FAIL {path} is missing")
    if path.suffix == ".def":
        lef_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        for name in KIT_LEFS:
            odb.read_lef(db, str(lef_dir / name))
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"FAIL {path} holds no block")
    return db.getChip().getBlock()


def rect(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def macros(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getOrigin()), inst.getOrient())
            for inst in block.getInsts() if inst.getMaster().isBlock()}


def side(box, die):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def pins(block):
    die = block.getDieArea()
    found = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes.sort()
        sides = sorted({side(box, die) for bpin in bterm.getBPins() for box in bpin.getBoxes()})
        found[bterm.getName()] = (shapes, sides)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="frozen routed database (.odb or .def)")
    parser.add_argument("eco", help="database after the ECO (.odb or .def)")
    args = parser.parse_args()
    frozen, eco = load(args.frozen), load(args.eco)
    print(f"read frozen {args.frozen} and ECO {args.eco}")
    failed = False

    # macros keep origin and orientation
    before, after = macros(frozen), macros(eco)
    if not before:
        print(f"FAIL macro: {args.frozen} holds no macro")
        failed = True
    for name in sorted(set(before) | set(after)):
        if name not in after:
            print(f"FAIL macro {name} is missing after the ECO")
        elif name not in before:
            print(f"FAIL macro {name} was added by the ECO")
        elif before[name] != after[name]:
            print(f"FAIL macro {name}: {before[name][0]} at {before[name][1]} {before[name][2]}, "
                  f"now {after[name][0]} at {after[name][1]} {after[name][2]}")
        else:
            continue
        failed = True
    print(f"macros: {len(before)} frozen, {len(after)} after the ECO")

    # pins keep their shapes and sides
    before, after = pins(frozen), pins(eco)
    if not before:
        print(f"FAIL pin: {args.frozen} has no pins")
        failed = True
    for name in sorted(set(before) | set(after)):
        if name not in after:
            print(f"FAIL pin {name} is missing after the ECO")
        elif name not in before:
            print(f"FAIL pin {name} was added by the ECO")
        elif before[name][1] != after[name][1]:
            print(f"FAIL pin {name} moved from the {' '.join(before[name][1])} edge to the {' '.join(after[name][1])} edge")
        elif before[name][0] != after[name][0]:
            print(f"FAIL pin {name} changed shape: {before[name][0]} to {after[name][0]}")
        else:
            continue
        failed = True
    print(f"pins: {len(before)} frozen, {len(after)} after the ECO")

    if rect(frozen.getDieArea()) != rect(eco.getDieArea()):
        print("FAIL outline: the die area changed")
        failed = True
    if failed:
        sys.exit(1)
    print("PASS macros and pins as frozen")


if __name__ == "__main__":
    main()
