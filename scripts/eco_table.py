#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
FLAVOURS = ("LVT", "RVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
PARTS = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
         "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
         "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")
MACROS = ("fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x34")
MODES = {"func": ("constraints/func.sdc", "0"), "shift": ("constraints/shift.sdc", "0")}

EXTRACT_TCL = """
read_db %(database)s
source %(via_rc)s
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file %(rules)s
write_spef %(spef)s
"""

SLACK_TCL = """
foreach library {%(libraries)s} { read_liberty $library }
read_db %(database)s
read_spef %(spef)s
set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) %(scan_enable_free)s
source %(sdc)s
set names [open %(names)s]
set table [open %(table)s w]
while {[gets $names name] >= 0} {
  set instance [sta::find_instance $name]
  if {$instance eq "NULL" || $instance eq ""} {
    puts $table "$name\\t-\\t-"
    continue
  }
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects $instance] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  puts $table "$name\\t$setup\\t$hold"
}
close $table
"""


def instances(path, work):
    """Instance names and masters of a database or DEF."""
    path = Path(path)
    if not path.is_file():
        sys.exit(f"FAIL {path} is missing")
    if path.suffix == ".def":
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", path.read_text(), flags=re.M | re.S)
        if not section:
            sys.exit(f"FAIL {path} has no COMPONENTS section")
        return dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), flags=re.M))
    script = ("import odb, sys\ndb = odb.dbDatabase.create()\nodb.read_db(db, sys.argv[1])\n"
              "for inst in db.getChip().getBlock().getInsts():\n"
              "    print('INSTANCE', inst.getName(), inst.getMaster().getName())\n")
    lister = work / "list_instances.py"
    lister.write_text(script)
    listed = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-no_init", str(lister), str(path)],
                            capture_output=True, text=True)
    found = dict(line.split()[1:3] for line in listed.stdout.splitlines() if line.startswith("INSTANCE "))
    if listed.returncode or not found:
        sys.exit(f"FAIL could not list the instances of {path}: {listed.stderr[-1000:]}")
    return found


def read_changes(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "old_master", "new_master", "reason"]:
        sys.exit(f"FAIL {path} is not an ECO change list")
    changes = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"FAIL {path} line {number}: {line!r}")
        name, old, new, reason = fields
        if name in changes:
            changes[name]["new"] = new
            changes[name]["reasons"].append(reason)
        else:
            changes[name] = {"old": old, "new": new, "reasons": [reason]}
    return {name: change for name, change in changes.items() if change["old"] != "-" or change["new"] != "-"}


def run(command, log, timeout):
    done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    log.write_text(done.stdout + done.stderr)
    errors = [line for line in (done.stdout + done.stderr).splitlines() if line.startswith(("Error", "[ERROR"))]
    if done.returncode or errors:
        sys.exit(f"FAIL openroad stopped (exit {done.returncode}), see {log}: {' '.join(errors)[:500]}")


def openroad(script, log, timeout=7200):
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)], log, timeout)


def number(value):
    value = float(value)
    return "-" if abs(value) >= 1e29 else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, help="eco_changes.tsv of the ECO")
    parser.add_argument("--before", required=True, help="frozen routed database")
    parser.add_argument("--after", required=True, help="database after the ECO")
    parser.add_argument("--kit", required=True, help="folder of the kit update")
    parser.add_argument("--work", default="build/checks/eco/table")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", default="runs/eco_changes.rst")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    kit = Path(args.kit).resolve()

    # every change must name a cell of the database that it claims
    changes = read_changes(args.changes)
    if not changes:
        sys.exit(f"FAIL {args.changes} lists no change")
    databases = {"before": args.before, "after": args.after}
    cells = {stage: instances(path, work) for stage, path in databases.items()}
    wrong = []
    for name, change in changes.items():
        for stage, master in (("before", change["old"]), ("after", change["new"])):
            if master != "-" and cells[stage].get(name) != master:
                wrong.append(f"{name} is not a {master} {stage} the ECO ({cells[stage].get(name, 'absent')})")
    for line in wrong[:20]:
        print(f"FAIL instance {line}")
    if wrong:
        sys.exit(1)
    print(f"read {args.changes}: {len(changes)} changed cells, all found in both databases")

    # The cells added by a rebuild are new, so their slack before the ECO is
    # taken at the old gate that they replace.
    names = work / "instances.txt"
    names.write_text("".join(f"{name}\n" for name in changes) +
                     "".join(f"{name}\n" for name in {re.sub(r"_eco_\d+$", "", name) for name in changes} - set(changes)))

    # extraction with the kit update's rules
    for stage, path in databases.items():
        script = work / f"extract_{stage}.tcl"
        script.write_text(EXTRACT_TCL % {"database": Path(path).resolve(), "via_rc": ROOT / "flow/via_rc.tcl",
                                         "rules": kit / "rcx_patterns.rules", "spef": work / f"{stage}.spef"})
    with ThreadPoolExecutor(args.jobs) as pool:
        list(pool.map(lambda stage: openroad(work / f"extract_{stage}.tcl", work / f"extract_{stage}.log"), databases))

    # slack through each cell, by database, mode and corner
    jobs = []
    for stage, path in databases.items():
        for mode, (sdc, scan_enable_free) in MODES.items():
            for corner in CORNERS:
                libraries = [kit / "lib" / ("asap7sc7p5t_" + part.format(vt=vt, corner=corner)) for vt in FLAVOURS for part in PARTS]
                libraries += [PLATFORM / f"lib/NLDM/{macro}.lib" for macro in MACROS]
                key = f"{stage}_{mode}_{corner}"
                (work / f"{key}.tcl").write_text(SLACK_TCL % {
                    "libraries": " ".join(map(str, libraries)), "database": Path(path).resolve(),
                    "spef": work / f"{stage}.spef", "scan_enable_free": scan_enable_free, "sdc": ROOT / sdc,
                    "names": names, "table": work / f"{key}.tsv"})
                jobs.append(key)
    with ThreadPoolExecutor(args.jobs) as pool:
        list(pool.map(lambda key: openroad(work / f"{key}.tcl", work / f"{key}.log"), jobs))
    slack = {}
    for key in jobs:
        for line in (work / f"{key}.tsv").read_text().splitlines():
            name, setup, hold = line.split("\t")
            slack[(key, name)] = (setup, hold)

    # table
    rows = []
    for name, change in sorted(changes.items()):
        for mode in MODES:
            cells_out = []
            for check in (0, 1):
                for corner in CORNERS:
                    before = slack.get((f"before_{mode}_{corner}", name), ("-", "-"))[check]
                    if change["old"] == "-":
                        before = slack.get((f"before_{mode}_{corner}", re.sub(r"_eco_\d+$", "", name)), ("-", "-"))[check]
                    after = slack.get((f"after_{mode}_{corner}", name), ("-", "-"))[check]
                    cells_out.append(f"{number(before) if before != '-' else '-'} / {number(after) if after != '-' else '-'}")
            rows.append([name, change["old"], change["new"], "; ".join(dict.fromkeys(change["reasons"])), mode] + cells_out)
    header = ["instance", "old master", "new master", "reason", "mode"] + \
        [f"{check} {corner}" for check in ("setup", "hold") for corner in CORNERS]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as text:
        text.write("ECO changes\n===========\n\n")
        text.write(f"Generated by scripts/eco_table.py from {args.changes}, {args.before} and {args.after}. "
                   "Each slack is the worst through any pin of the cell, in ps, before and after the ECO, with the "
                   "kit update's Liberty and extraction rules on both databases. A new cell of a rebuilt gate is "
                   "given the old gate's slack before the ECO, and a dash marks a cell that is absent or unconstrained.\n\n")
        text.write(".. csv-table::\n   :header: " + ", ".join(f'"{title}"' for title in header) + "\n\n")
        for row in rows:
            text.write("   " + ", ".join(f'"{value}"' for value in row) + "\n")
    print(f"PASS table of {len(changes)} changed cells written to {out}")


if __name__ == "__main__":
    main()
