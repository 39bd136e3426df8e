#!/usr/bin/env python3
import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
PARTS = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
         "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
         "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")
MULTIBIT = "asap7sc7p5t_*_SLVT_*_nldm_FAKE.lib"
SEQUENTIAL_GROUPS = re.compile(r"^\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(|^\s*clock_gating_integrated_cell\s*:")
CAPACITANCE_SCALE = 1.10
SCALED_LAYERS = range(1, 8)

# counts of the update as specified, which another release of the kit would change
EXPECTED = {"slvt_sequential": 33, "xp33": 90}
XP33_WITH_LARGER = {"INV", "NAND2", "NAND3", "NOR2", "NOR3", "AOI21", "AOI22", "AOI31", "OAI21", "OAI22",
                    "OAI31", "O2A1O1I"}

# A function that exists only at xp33 is rebuilt as gates on the cell's own
# pins. Each gate is (function, inputs), its output is the next internal net,
# and the last gate drives Y. An AO or OA twin with an inverter is used where
# the kit has the twin, since it keeps the cell count at two.
TERM_GATES = {("AND", 2): "AND2", ("AND", 3): "AND3", ("OR", 2): "OR2", ("OR", 3): "OR3",
              ("NOR", 2): "NOR2", ("NOR", 3): "NOR3", ("NAND", 2): "NAND2", ("NAND", 3): "NAND3"}


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_cells(path):
    """Cells of a Liberty file: name, sequential or not, and each pin's direction and function."""
    cells = {}
    cell = pin = None
    depth = 0
    with open_text(path) as lines:
        for line in lines:
            text = line.split("//")[0]
            opened = re.match(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
            if opened and depth == 1 and opened.group(1) == "cell":
                cell = {"name": opened.group(2), "sequential": False, "pins": {}}
                cells[cell["name"]] = cell
                cell_depth = depth + 1
            elif opened and cell and opened.group(1) == "pin" and depth == cell_depth:
                pin = cell["pins"].setdefault(opened.group(2), {})
                pin_depth = depth + 1
            if cell and SEQUENTIAL_GROUPS.match(text):
                cell["sequential"] = True
            if pin is not None and depth == pin_depth:
                attribute = re.match(r"^\s*(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if attribute:
                    pin[attribute.group(1)] = attribute.group(2).strip()
            depth += text.count("{") - text.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if cell and depth < cell_depth:
                cell = None
    if depth != 0:
        sys.exit(f"FAIL {path}: braces do not balance")
    return cells


def parse_function(text):
    """A Liberty function as a Python expression over the pin names."""
    tokens = re.findall(r"\w+|[!'()*+&|^ ]", text)
    out = []
    for index, token in enumerate(tokens):
        if token == " ":
            # juxtaposition is an AND in Liberty
            prev = next((t for t in reversed(tokens[:index]) if t != " "), None)
            following = next((t for t in tokens[index + 1:] if t != " "), None)
            if prev and following and (re.match(r"\w", prev) or prev in ")'") and (re.match(r"\w", following) or following in "(!"):
                out.append(" and ")
            continue
        out.append({"!": " not ", "*": " and ", "&": " and ", "+": " or ", "|": " or ", "^": " != ", "'": ""}.get(token, token))
        if token == "'":
            sys.exit(f"FAIL postfix negation in {text!r} is not handled")
    return "".join(out).strip()


def truth_table(cell):
    if "table" not in cell:
        cell["table"] = evaluate(cell)
    return cell["table"]


def evaluate(cell):
    inputs = sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == "input")
    outputs = [(name, pin["function"]) for name, pin in cell["pins"].items()
               if pin.get("direction") == "output" and "function" in pin]
    if len(outputs) != 1 or cell["sequential"] or set(re.findall(r"[A-Za-z_]\w*", outputs[0][1])) - set(inputs):
        return inputs, None
    expression = compile(parse_function(outputs[0][1]), cell["name"], "eval")
    table = tuple(bool(eval(expression, {}, dict(zip(inputs, values))))
                  for values in itertools.product((False, True), repeat=len(inputs)))
    return inputs, table


def family(name):
    match = re.match(r"^(.*?)(xp\d+|x\d+(p\d+)?\w*?)_ASAP7_75t_(L|R|SL|SRAM)$", name)
    return (match.group(1), match.group(2), match.group(4)) if match else (None, None, None)


def drive(strength):
    """xp33 -> 0.33, x1p5 -> 1.5, x12f -> 12."""
    match = re.match(r"^x(p?)(\d+)(p(\d+))?", strength)
    if match.group(1):
        return float("0." + match.group(2))
    return float(match.group(2) + ("." + match.group(4) if match.group(3) else ""))


def flow_allowed(name, patterns):
    return not any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def pick(candidates, flow_dont_use):
    """Smallest drive, preferring cells that the flow itself allows."""
    return sorted(candidates, key=lambda name: (not flow_allowed(name, flow_dont_use), drive(family(name)[1])))[0]


def rebuild_plan(function, pins):
    """Gates for an xp33-only function: (function, inputs) in order, the last one drives Y."""
    groups = {}
    for pin in sorted(pins):
        groups.setdefault(pin[0], []).append(pin)
    groups = list(groups.values())
    if function == "A2O1A1I":
        return [("AO21", groups[0] + groups[1]), ("NAND2", ["n0"] + groups[2])]
    kind, digits = re.match(r"^(AOI|OAI)(\d+)$", function).groups()
    if [int(digit) for digit in digits] != [len(group) for group in groups]:
        return None
    term_kind, top_kind = ("AND", "NOR") if kind == "AOI" else ("OR", "NAND")
    gates, terms = [], []
    for group in groups:
        if len(group) == 1:
            terms.append(group[0])
        else:
            gates.append((TERM_GATES[(term_kind, len(group))], group))
            terms.append(f"n{len(gates) - 1}")
    gates.append((TERM_GATES[(top_kind, len(terms))], terms))
    return gates


def evaluate_plan(plan, masters, cells, inputs, values):
    nets = dict(zip(inputs, values))
    for index, (master, connections) in enumerate(zip(masters, plan)):
        cell = cells[master]
        pin_inputs, table = truth_table(cell)
        bits = [nets[connections[pin]] for pin in pin_inputs]
        nets[f"n{index}"] = table[int("".join("1" if bit else "0" for bit in bits), 2) if bits else 0]
    return nets[f"n{len(plan) - 1}"]


def bind(gates, cells, allowed, flavour, original, flow_dont_use):
    """Masters and pin connections for a plan, checked against the original cell's truth table."""
    masters, plan = [], []
    for function, nets in gates:
        choices = [name for name in allowed if family(name)[0] == function and family(name)[2] == flavour]
        if not choices:
            return None
        master = pick(choices, flow_dont_use)
        pins = sorted(name for name, pin in cells[master]["pins"].items() if pin.get("direction") == "input")
        if len(pins) != len(nets):
            return None
        masters.append(master)
        plan.append(dict(zip(pins, nets)))
    inputs, table = truth_table(cells[original])
    # the truth table index reads the first input as the most significant bit
    for index, values in enumerate(itertools.product((False, True), repeat=len(inputs))):
        if evaluate_plan(plan, masters, cells, inputs, values) != table[index]:
            return None
    return list(zip(masters, plan))


def twin_plan(function, original, cells, allowed, flavour, flow_dont_use):
    twin = {"AOI": "AO", "OAI": "OA"}[function[:3]] + function[3:] if function[:3] in ("AOI", "OAI") else None
    if not twin:
        return None
    pins = sorted(name for name, pin in cells[original]["pins"].items() if pin.get("direction") == "input")
    return bind([(twin, pins), ("INV", ["n0"])], cells, allowed, flavour, original, flow_dont_use)


def write_liberty(source, target, banned):
    target.parent.mkdir(parents=True, exist_ok=True)
    marked = 0
    writer = gzip.open(target, "wt", compresslevel=3) if target.suffix == ".gz" else open(target, "w")
    with open_text(source) as lines, writer:
        for line in lines:
            writer.write(line)
            opened = re.match(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
            if opened and opened.group(1) in banned:
                writer.write("    dont_use : true ;\n")
                marked += 1
    return marked


def write_rules(source, target):
    scaled = 0
    metal = kind = None
    rows = False
    out = []
    for line in source.read_text().splitlines():
        header = re.match(r"^Metal (\d+) (\w+)", line)
        if header:
            metal, kind = int(header.group(1)), header.group(2)
        elif line.startswith("DIST"):
            rows = True
        elif line.startswith("END DIST"):
            rows = False
        elif rows and metal in SCALED_LAYERS and kind != "RESOVER":
            # distance, coupling, fringe, resistance: the two capacitances rise
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"FAIL {source}: unexpected row {line!r}")
            fields[1:3] = [f"{float(value) * CAPACITANCE_SCALE:g}" for value in fields[1:3]]
            line = " ".join(fields)
            scaled += 1
        out.append(line)
    target.write_text("\n".join(out) + "\n")
    return scaled


def write_rc(source, target):
    scaled = []
    out = []
    for line in source.read_text().splitlines():
        layer = re.match(r"^set_layer_rc -layer M(\d+) ", line)
        wire = re.match(r"^set_wire_rc -(signal|clock) ", line)
        if (layer and int(layer.group(1)) in SCALED_LAYERS) or wire:
            value = re.search(r"-capacitance (\S+)", line)
            line = line.replace(value.group(0), f"-capacitance {float(value.group(1)) * CAPACITANCE_SCALE:.5E}")
            scaled.append(f"M{layer.group(1)}" if layer else f"{wire.group(1)} wire")
        out.append(line)
    if len([name for name in scaled if name.startswith("M")]) != len(SCALED_LAYERS):
        sys.exit(f"FAIL {source}: capacitance found only on {' '.join(scaled)}")
    target.write_text("# the platform's values, with the capacitance of M1 to M7 and of the wire estimates 10% higher\n"
                      + "\n".join(out) + "\n")
    return scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--flavours", nargs="+", default=list(FLAVOURS))
    parser.add_argument("--flow-dont-use", nargs="*", default=["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4_ASAP7_75t_*"],
                        help="the flow's own list, which replacements avoid where the kit offers another cell")
    parser.add_argument("--expect", nargs=2, type=int, metavar=("SEQUENTIAL", "XP33"),
                        default=[EXPECTED["slvt_sequential"], EXPECTED["xp33"]])
    args = parser.parse_args()
    platform = Path(args.platform)
    libraries = platform / "lib/NLDM"
    out = Path(args.out)

    # cells by flavour, read at the typical corner
    cells, flavour_of = {}, {}
    for vt in args.flavours:
        for part in PARTS:
            path = libraries / ("asap7sc7p5t_" + part.format(vt=vt, corner="TT"))
            if not path.is_file():
                sys.exit(f"FAIL {path} is missing")
            for name, cell in read_cells(path).items():
                cells[name] = cell
                flavour_of[name] = vt

    # banned lists
    classes = {"slvt_sequential": [], "slvt_multibit": [], "xp33": []}
    for name, cell in cells.items():
        if flavour_of[name] == "SLVT" and cell["sequential"]:
            classes["slvt_sequential"].append(name)
        if family(name)[1] == "xp33":
            classes["xp33"].append(name)
    for path in sorted(libraries.glob(MULTIBIT.replace("*_SLVT_*", "*_SLVT_TT"))):
        classes["slvt_multibit"] += [name for name, cell in read_cells(path).items() if cell["sequential"]]
    banned = {name for names in classes.values() for name in names}
    allowed = sorted(name for name in cells if name not in banned)

    # replacements
    replacements = {}
    rebuilds = {}
    failures = []
    for name in sorted(classes["slvt_sequential"]):
        twin = name[: -len("_SL")] + "_L"
        if twin not in cells or truth_table(cells[twin])[0] != truth_table(cells[name])[0]:
            failures.append(f"{name} has no LVT twin with the same pins")
        replacements[name] = twin
    # the multi-bit twins are in the LVT multi-bit libraries, which are not read here
    for name in classes["slvt_multibit"]:
        replacements[name] = name[: -len("_SL")] + "_L"
    larger, only = set(), set()
    for name in sorted(classes["xp33"]):
        function, _, tag = family(name)
        flavour = {value: key for key, value in FLAVOURS.items()}[tag]
        inputs, table = truth_table(cells[name])
        same = [other for other in allowed if family(other)[0] == function and family(other)[2] == tag
                and truth_table(cells[other]) == (inputs, table) and drive(family(other)[1]) > 0.33]
        if same:
            larger.add(function)
            replacements[name] = pick(same, args.flow_dont_use)
            continue
        only.add(function)
        plan = twin_plan(function, name, cells, allowed, tag, args.flow_dont_use)
        if not plan:
            gates = rebuild_plan(function, truth_table(cells[name])[0])
            plan = gates and bind(gates, cells, allowed, tag, name, args.flow_dont_use)
        if not plan:
            failures.append(f"{name} ({flavour}) could not be rebuilt from allowed cells")
            continue
        rebuilds[name] = plan
        replacements[name] = "rebuild"

    # kit files
    marked = 0
    for vt in args.flavours:
        for corner in CORNERS:
            for part in PARTS:
                name = "asap7sc7p5t_" + part.format(vt=vt, corner=corner)
                marked += write_liberty(libraries / name, out / "lib" / name, banned)
    rules = write_rules(platform / "rcx_patterns.rules", out / "rcx_patterns.rules")
    rc = write_rc(platform / "setRC.tcl", out / "setRC.tcl")

    with open(out / "banned.tsv", "w") as table:
        table.write("master\tclass\treplacement\n")
        for kind, names in classes.items():
            for name in sorted(names):
                table.write(f"{name}\t{kind}\t{replacements.get(name, '')}\n")
    with open(out / "rebuild.tsv", "w") as table:
        table.write("master\tgate\tcell\tconnections\n")
        for name, plan in sorted(rebuilds.items()):
            for index, (master, pins) in enumerate(plan):
                table.write(f"{name}\t{index}\t{master}\t{' '.join(f'{pin}={net}' for pin, net in pins.items())}\n")
    (out / "dont_use.txt").write_text(" ".join(sorted(banned)) + "\n")

    # report
    for kind, names in classes.items():
        print(f"{kind}: {len(names)}")
        for name in sorted(names):
            print(f"  {name}" + (f" -> {replacements[name]}" if name in replacements else ""))
    for name, plan in sorted(rebuilds.items()):
        print(f"rebuild {name}: " + ", ".join(f"{master}({' '.join(f'{pin}={net}' for pin, net in pins.items())})"
                                              for master, pins in plan))
    print(f"xp33 functions with a larger drive: {len(larger)} ({' '.join(sorted(larger))})")
    print(f"xp33 functions without one: {len(only)} ({' '.join(sorted(only))})")
    print(f"Liberty: {marked} cells marked dont_use in {len(args.flavours) * len(CORNERS) * len(PARTS)} files under {out / 'lib'}")
    print(f"extraction rules: {rules} rows of M1 to M7 with 10% more capacitance")
    print(f"placement and routing RC: capacitance 10% higher on {' '.join(rc)}")

    expected = dict(zip(("slvt_sequential", "xp33"), args.expect))
    for kind, count in expected.items():
        if len(classes[kind]) != count:
            failures.append(f"{kind}: {len(classes[kind])} masters, {count} expected")
    if larger != XP33_WITH_LARGER:
        failures.append(f"xp33 functions with a larger drive differ from the update: {' '.join(sorted(larger ^ XP33_WITH_LARGER))}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS kit update: {len(banned)} masters banned in {out}")


if __name__ == "__main__":
    main()
