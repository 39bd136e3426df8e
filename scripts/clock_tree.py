#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
MACRO_CLOCK_PINS = {"clk": 10, "rclk": 8, "wclk": 8}

# Arrivals are the late ones of the rising edge, with the SDC's derates.
# Scan ports are left out of the port paths, since scan_en reaches every flop.
ARRIVALS_TCL = """
foreach library {%(libraries)s} {
  read_liberty $library
}
read_db %(database)s
set ::clock_tree_built %(built)d
read_sdc %(sdc)s
if {%(built)d} {
  set_propagated_clock [all_clocks]
}
source %(rc)s
if {"%(spef)s" ne ""} {
  read_spef %(spef)s
} else {
  estimate_parasitics -placement
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {$name ni $clock_ports && ![regexp {^(scan_|test_mode$)} $name]} {
    lappend [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}] $port
  }
}
set on_port_path [dict create]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
  dict set on_port_path [get_full_name $cell] 1
}

set table [open %(table)s w]
puts $table "kind\\tpin\\tarrival_ps\\tport_register"
foreach pin [all_registers -clock_pins -clock %(clock)s] {
  set cell [get_cells -of_objects $pin]
  if {[lsearch {%(macros)s} [get_property $cell ref_name]] < 0} {
    puts $table "register\\t[get_full_name $pin]\\t[get_property $pin arrival_max_rise]\\t[dict exists $on_port_path [get_full_name $cell]]"
  }
}
foreach macro {%(macros)s} {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[lsearch {%(macro_pins)s} [get_property $pin lib_pin_name]] >= 0} {
        puts $table "macro\\t[get_full_name $pin]\\t[get_property $pin arrival_max_rise]\\t0"
      }
    }
  }
}
close $table
"""


def flow_setting(names, folder):
    command = ["make", "--no-print-directory", f"--file={os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/Makefile",
               f"DESIGN_CONFIG={ROOT / 'flow/config.mk'}", f"WORK_HOME={folder}"] + [f"print-{name}" for name in names]
    printed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    settings = dict(re.findall(r"^(\w+): (.*)$", printed.stdout, flags=re.M))
    if printed.returncode or any(not settings.get(name) for name in names):
        sys.exit(f"FAIL the flow settings {' '.join(names)} could not be read: {printed.stderr[-1000:]}")
    return settings


def measure(args, table, folder):
    settings = flow_setting(["SLOW_LIB_FILES", "SDC_FILE", "SET_RC_TCL"], folder)
    macros = json.loads((ROOT / "design.json").read_text())["macros"]
    script = folder / "arrivals.tcl"
    script.write_text(ARRIVALS_TCL % {
        "libraries": settings["SLOW_LIB_FILES"], "database": Path(args.odb).resolve(), "built": not args.ideal,
        "sdc": args.sdc or settings["SDC_FILE"], "rc": settings["SET_RC_TCL"], "spef": args.spef or "",
        "clock": args.clock, "macros": " ".join(macros), "macro_pins": " ".join(MACRO_CLOCK_PINS), "table": table})
    print(f"read database: {args.odb}, {'ideal' if args.ideal else 'propagated'} clocks, "
          f"{'parasitics from ' + args.spef if args.spef else 'placement parasitics'}")
    print(f"read constraints: {args.sdc or settings['SDC_FILE']}, slow corner: {len(settings['SLOW_LIB_FILES'].split())} Liberty files")
    run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", str(script)],
                         capture_output=True, text=True, timeout=3600)
    (folder / "openroad.log").write_text(run.stdout + run.stderr)
    errors = [line for line in (run.stdout + run.stderr).splitlines() if line.startswith(("Error", "[ERROR"))]
    if run.returncode or errors or not table.is_file():
        sys.exit(f"FAIL openroad stopped (exit {run.returncode}): {' '.join(errors)[:1000]}")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database after clock tree synthesis")
    source.add_argument("--arrivals", help="saved arrivals table, instead of a database")
    parser.add_argument("--sdc", help="constraints; default the flow's SDC_FILE")
    parser.add_argument("--spef", help="parasitics; default estimated from placement")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--ideal", action="store_true", help="leave clocks ideal (before a tree exists)")
    parser.add_argument("--out", default="build/checks/own/clock_tree")
    args = parser.parse_args()
    folder = (ROOT / args.out).resolve()
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    if args.odb:
        if not Path(args.odb).is_file():
            sys.exit(f"FAIL {args.odb} is missing")
        table = folder / "arrivals.tsv"
        measure(args, table, folder)
    else:
        table = Path(args.arrivals)
        if not table.is_file():
            sys.exit(f"FAIL {table} is missing")

    # arrivals table
    rows = table.read_text().splitlines()
    if not rows or rows[0] != "kind\tpin\tarrival_ps\tport_register":
        sys.exit(f"FAIL {table} lacks the header kind, pin, arrival_ps, port_register")
    sinks = []
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 4 or fields[0] not in ("register", "macro") or fields[3] not in ("0", "1") \
                or not re.fullmatch(r"-?\d+(\.\d+)?", fields[2]):
            sys.exit(f"FAIL unparsed line {number} of {table}: {row}")
        sinks.append((fields[0], fields[1], float(fields[2]), fields[3] == "1"))
    registers = [sink for sink in sinks if sink[0] == "register"]
    macro_pins = {name: sum(sink[1].endswith("/" + name) for sink in sinks if sink[0] == "macro") for name in MACRO_CLOCK_PINS}
    print(f"read arrivals: {table}, {len(registers)} register clock pins, {len(sinks) - len(registers)} macro clock pins")

    # results
    if not registers:
        sys.exit("FAIL no register clock pin found")
    found = macro_pins == MACRO_CLOCK_PINS
    failures = int(not found)
    print(f"{'PASS' if found else 'FAIL'} sinks: {len(registers)} registers, macro pins "
          f"{', '.join(f'{name} {count} of {MACRO_CLOCK_PINS[name]}' for name, count in macro_pins.items())}")
    arrivals = [sink[2] for sink in sinks]
    for kind in ("register", "macro"):
        group = [sink[2] for sink in sinks if sink[0] == kind]
        if group:
            print(f"{kind} arrivals: {min(group):.1f} to {max(group):.1f} ps")
    insertion = max(arrivals)
    skew = max(arrivals) - min(arrivals)
    failures += insertion > INSERTION_LIMIT_PS
    print(f"{'PASS' if insertion <= INSERTION_LIMIT_PS else 'FAIL'} insertion delay {insertion:.1f} ps (limit {INSERTION_LIMIT_PS:.0f} ps)")
    failures += skew > SKEW_LIMIT_PS
    print(f"{'PASS' if skew <= SKEW_LIMIT_PS else 'FAIL'} skew {skew:.1f} ps over {len(sinks)} sinks (limit {SKEW_LIMIT_PS:.0f} ps)")
    port = [sink[2] for sink in registers if sink[3]]
    if port:
        mean = sum(port) / len(port)
        low, high = (round(value - mean, 1) + 0.0 for value in (min(port), max(port)))
        print(f"port registers: {len(port)}, mean {mean:.1f} ps, from {low:+.1f} to {high:+.1f} ps of it")
    else:
        print("port registers: none found")
    print(f"{'FAIL' if failures else 'PASS'} clock tree: {failures} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
