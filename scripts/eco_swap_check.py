#!/usr/bin/env python3
"""The ECO's swap and rebuild of banned masters, run on a case that holds one
instance of each banned master, and checked.

The frozen block has no banned instance, so its ECO never ran this code. Here
the sections of eco/eco.tcl that swap and rebuild run unchanged in OpenROAD on
two cases built by scripts/eco_swap_case.tcl (the xp33 masters, then the SLVT
sequential ones), and then:
- no banned master is left (scripts/check_banned.py on the netlist after);
- each swapped instance carries the kit update's replacement, and each
  rebuilt one is the cells of its recipe, listed for the [frozen] except list;
- the xp33 case after the ECO equals the case before it, proved by Yosys's
  SAT solver on the Liberty functions of every cell (a miter over all ports);
- each sequential master and its replacement have the same pins and the same
  sequential description in Liberty (ff, latch, statetable and the functions,
  directions and clock-gate roles of their pins), compared group by group.
A line starting with FAIL says what did not hold; the exit code is 1 then.
"""
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ECO_SCRIPT = ROOT / "eco/eco.tcl"
CASE_SCRIPT = ROOT / "scripts/eco_swap_case.tcl"
FLAVOURS = ("LVT", "RVT", "SLVT")
COMBINATIONAL = ("AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                 "OA_{vt}_TT_nldm_211120.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz")
SEQUENTIAL = ("SEQ_{vt}_TT_nldm_220123.lib", "DFFHQNH2V2X_{vt}_TT_nldm_FAKE.lib",
              "DFFHQNV2X_{vt}_TT_nldm_FAKE.lib", "DFFHQNV4X_{vt}_TT_nldm_FAKE.lib")
# what a cell does, as Liberty says it; timing, power and sizes are left out
GROUPS = {"cell", "pin", "bus", "bundle", "ff", "ff_bank", "latch", "latch_bank", "statetable", "test_cell"}
ATTRIBUTES = {"direction", "function", "state_function", "internal_node", "clocked_on", "clocked_on_also",
              "next_state", "clear", "preset", "clear_preset_var1", "clear_preset_var2", "enable", "data_in",
              "enable_also", "table", "clock_gating_integrated_cell", "clock_gate_clock_pin",
              "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin", "three_state",
              "signal_type", "test_output_only", "clock"}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def eco_sections(path):
    """The swap and rebuild code of the ECO script, with the two routing calls left out."""
    lines = path.read_text().splitlines()
    marks = {"start": "set block [ord::get_db_block]", "routing": "remove_fillers",
             "swap": "# banned masters and their replacements"}
    found = {}
    for key, text in marks.items():
        where = [number for number, line in enumerate(lines) if line.strip() == text]
        if len(where) != 1:
            sys.exit(f"FAIL {path}: the line '{text}' is there {len(where)} times, not once")
        found[key] = where[0]
    end = [number for number, line in enumerate(lines) if "banned cells swapped, " in line and line.startswith("puts")]
    if len(end) != 1 or not found["start"] < found["routing"] < found["swap"] < end[0]:
        sys.exit(f"FAIL {path}: the swap and rebuild sections are not where they were")
    between = [line.strip() for line in lines[found["routing"]:found["swap"]] if line.strip()]
    expected = ["remove_fillers", "global_route -start_incremental", "set start [masters]", "set last $start"]
    if between != expected:
        sys.exit(f"FAIL {path}: between the sections stand {between}, not {expected}")
    return "\n".join(lines[found["start"]:found["routing"]] + ["set start [masters]", "set last $start"]
                     + lines[found["swap"]:end[0] + 1]) + "\n"


def read_table(path, header):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:len(header)] != header:
        sys.exit(f"FAIL {path} lacks the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < len(header):
            sys.exit(f"FAIL unparsed line {number} of {path}: {line}")
        rows.append(fields)
    return rows


def run_case(name, rows, rebuild, work, platform):
    """Runs the ECO's sections on a case of the masters in rows; returns its folder."""
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "kit").mkdir(parents=True)
    (folder / "kit/banned.tsv").write_text("master\tclass\treplacement\n" + "".join("\t".join(row) + "\n" for row in rows))
    shutil.copyfile(rebuild, folder / "kit/rebuild.tsv")
    sections = folder / "eco_sections.tcl"
    sections.write_text(eco_sections(ECO_SCRIPT))
    environment = dict(os.environ, PLATFORM_DIR=str(platform), ECO_KIT=str(folder / "kit"),
                       RESULTS_DIR=str(folder), ECO_SECTIONS=str(sections))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(CASE_SCRIPT)],
                         env=environment, capture_output=True, text=True)
    (folder / "openroad.log").write_text(run.stdout + run.stderr)
    if run.returncode or not (folder / "after.v").is_file():
        fail(f"{name}: the ECO's sections stopped (exit {run.returncode}), see {folder / 'openroad.log'}")
        return None
    summary = re.search(r"^eco: (\d+) banned cells swapped, (\d+) rebuilt$", run.stdout, flags=re.M)
    if not summary:
        fail(f"{name}: the ECO printed no count of swapped and rebuilt cells, see {folder / 'openroad.log'}")
        return None
    print(f"{name}: {len(rows)} banned instances, the ECO swapped {summary.group(1)} and rebuilt {summary.group(2)}")
    return folder


def check_changes(name, folder, rows, recipes):
    """Each instance's rows of eco_changes.tsv against the kit update's tables."""
    changes = read_table(folder / "eco_changes.tsv", ["instance", "old_master", "new_master", "reason"])
    listed = set((folder / "eco_rebuilt.txt").read_text().split())
    good = 0
    for master, _, replacement in rows:
        instance = f"u_{master}"
        own = [row for row in changes if row[0] == instance or row[0].startswith(f"{instance}_eco_")]
        if replacement == "rebuild":
            # the last gate of the recipe keeps the instance's name and output net
            recipe = [cell for cell, _ in recipes.get(master, [])]
            names = [f"{instance}_eco_{index}" for index in range(len(recipe) - 1)] + [instance]
            expected = sorted([name_, "-", cell, "xp33-only gate rebuilt"] for name_, cell in zip(names[:-1], recipe))
            expected += [[instance, master, recipe[-1], "xp33-only gate rebuilt"]] if recipe else []
            if not recipe:
                fail(f"{name}: {master} has no recipe")
            elif sorted(own) != sorted(expected):
                fail(f"{name}: {instance} was not rebuilt as {' '.join(recipe)}: rows {own}")
            elif not set(names) <= listed:
                fail(f"{name}: the except list lacks {' '.join(sorted(set(names) - listed))}")
            else:
                good += 1
        else:
            if own != [[instance, master, replacement, "banned master swapped"]]:
                fail(f"{name}: {instance} was not swapped to {replacement}: rows {own}")
            else:
                good += 1
    print(f"{name}: {good} of {len(rows)} instances changed as the kit update's tables say")


def check_none_left(name, folder, banned):
    run = subprocess.run([sys.executable, str(ROOT / "scripts/check_banned.py"), str(folder / "after.v"),
                          "--banned", str(banned)], capture_output=True, text=True)
    (folder / "check_banned.log").write_text(run.stdout + run.stderr)
    if run.returncode:
        fail(f"{name}: banned masters are left after the ECO, see {folder / 'check_banned.log'}")
    else:
        print(f"{name}: {run.stdout.strip().splitlines()[-1] if run.stdout.strip() else 'no banned master left'}")


def prove_equal(name, folder, libraries):
    """A miter of the case before and after the ECO, proved by SAT on the cells' Liberty functions."""
    for library in libraries:
        if not library.is_file():
            sys.exit(f"FAIL {library} is missing")
    script = folder / "equal.ys"
    script.write_text("".join(f"read_liberty {library}\n" for library in libraries) + f"""
read_verilog {folder / 'before.v'}
rename eco_swap_case gold
read_verilog {folder / 'after.v'}
rename eco_swap_case gate
flatten gold gate
miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
hierarchy -top miter
sat -verify -prove-asserts -show-inputs miter
""")
    run = subprocess.run(["yosys", "-q", "-l", str(folder / "equal.log"), "-s", str(script)],
                         capture_output=True, text=True)
    log = (folder / "equal.log").read_text() if (folder / "equal.log").is_file() else ""
    if run.returncode or "SAT proof finished - no model found: SUCCESS!" not in log:
        fail(f"{name}: the netlist after the ECO is not proved equal to the one before, see {folder / 'equal.log'}")
        return
    ports = len(re.findall(r"^\s*(?:input|output)\b", (folder / "before.v").read_text(), flags=re.M))
    print(f"{name}: netlist after the ECO proved equal to the one before (SAT on the Liberty functions, {ports} ports)")


def liberty_description(paths):
    """For each cell, the groups and attributes that say what it does, in order."""
    cells = {}
    for path in paths:
        if not path.is_file():
            sys.exit(f"FAIL {path} is missing")
        text = (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        stack, cell = [], None
        for line in text.splitlines():
            opened = re.match(r'^\s*(\w+)\s*\((.*)\)\s*\{', line)
            balance = line.count("{") - line.count("}")
            if opened:
                stack.append(opened.group(1))
                balance -= 1
                argument = opened.group(2).replace('"', "").strip()
                if stack == ["library", "cell"]:
                    cell = cells.setdefault(argument, [])
                elif cell is not None and all(group in GROUPS for group in stack[1:]):
                    cell.append(("/".join(stack[1:]), argument))
            # attributes after a group's brace too, as in a statetable written on one line
            rest = line[opened.end():] if opened else line
            for key, value in re.findall(r'(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;', rest):
                if cell is not None and key in ATTRIBUTES and all(group in GROUPS for group in stack[1:]):
                    cell.append(("/".join(stack[1:]) + ":" + key, re.sub(r"\s+", " ", value.strip('"').strip())))
            for _ in range(-balance):
                if not stack:
                    sys.exit(f"FAIL {path}: braces do not balance")
                stack.pop()
                if len(stack) < 2:
                    cell = None
        if stack:
            sys.exit(f"FAIL {path}: braces do not balance")
    return cells


def compare_sequential(name, rows, libraries):
    cells = liberty_description(libraries)
    same = 0
    for master, _, replacement in rows:
        if master not in cells or replacement not in cells:
            fail(f"{name}: {master if master not in cells else replacement} is in no Liberty file read")
            continue
        if not any(kind.endswith(("ff", "latch", "statetable", "ff_bank", "latch_bank")) for kind, _ in cells[master]):
            fail(f"{name}: {master} has no sequential group in Liberty")
            continue
        if cells[master] != cells[replacement]:
            old = set(cells[master]) - set(cells[replacement])
            new = set(cells[replacement]) - set(cells[master])
            fail(f"{name}: {replacement} does not do what {master} does: {sorted(old)[:3]} against {sorted(new)[:3]}")
            continue
        same += 1
    print(f"{name}: {same} of {len(rows)} sequential masters have the same Liberty description as their replacement")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit update: banned.tsv and rebuild.tsv")
    parser.add_argument("--work", required=True, help="folder for the cases")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()
    kit, work, platform = Path(args.kit), Path(args.work), Path(args.platform)
    for tool in ("openroad", "yosys"):
        if not shutil.which(tool):
            sys.exit(f"FAIL {tool} is not installed")

    banned = read_table(kit / "banned.tsv", ["master", "class", "replacement"])
    recipes = {}
    for master, _, cell, connections in read_table(kit / "rebuild.tsv", ["master", "gate", "cell", "connections"]):
        recipes.setdefault(master, []).append((cell, connections))
    rows = [row[:3] for row in banned]
    xp33 = [row for row in rows if row[1] == "xp33"]
    sequential = [row for row in rows if row[1] != "xp33"]
    if not xp33 and not sequential:
        sys.exit(f"FAIL {kit / 'banned.tsv'} bans nothing")
    print(f"read kit update: {kit}, {len(xp33)} xp33 masters ({sum(row[2] == 'rebuild' for row in xp33)} rebuilt), "
          f"{len(sequential)} sequential masters")
    print(f"read ECO script: {ECO_SCRIPT.relative_to(ROOT)}, its swap and rebuild sections")
    libraries = platform / "lib/NLDM"

    if xp33:
        folder = run_case("xp33", xp33, kit / "rebuild.tsv", work, platform)
        if folder:
            check_changes("xp33", folder, xp33, recipes)
            check_none_left("xp33", folder, kit / "banned.tsv")
            prove_equal("xp33", folder, [libraries / ("asap7sc7p5t_" + part.format(vt=vt))
                                         for vt in FLAVOURS for part in COMBINATIONAL])
    if sequential:
        folder = run_case("sequential", sequential, kit / "rebuild.tsv", work, platform)
        if folder:
            check_changes("sequential", folder, sequential, recipes)
            check_none_left("sequential", folder, kit / "banned.tsv")
        compare_sequential("sequential", sequential, [libraries / ("asap7sc7p5t_" + part.format(vt=vt))
                                                      for vt in ("LVT", "SLVT") for part in SEQUENTIAL])
    if failures:
        print(f"FAIL eco swap: {len(failures)} findings")
        return 1
    print(f"PASS eco swap: {len(xp33)} xp33 and {len(sequential)} sequential banned masters swapped or rebuilt "
          "by the ECO's own code, none left, equal before and after")
    return 0


if __name__ == "__main__":
    sys.exit(main())
