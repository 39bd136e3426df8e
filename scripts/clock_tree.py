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
# insertion delay and skew limits in ps, which the specification sets for the core clock only
LIMITS_PS = {"clk": (350.0, 80.0)}
# macro clock pins that each clock must reach, by pin name
MACRO_CLOCK_PINS = {"clk": {"clk": 10, "rclk": 8, "wclk": 8}, "reg_clk": {}}
KINDS = ("register", "macro", "other", "unclocked")

# Arrivals are the late ones of the rising edge, with the SDC's derates.
# Scan ports are left out of the port paths, since scan_en reaches every flop.
# Sinks are traced from each clock's port through buffers, inverters and
# clock gates, so that no pin of another clock's tree is counted.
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

# fan-out of each clock port
set table [open %(table)s w]
puts $table "kind\\tpin\\tarrival_ps\\tport_register"
set reached [dict create]
foreach clock [all_clocks] {
  set nets {}
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    lappend nets [get_nets [[$port getNet] getName]]
  }
  set seen [dict create]
  for {set next 0} {$next < [llength $nets]} {incr next} {
    foreach pin [get_pins -quiet -of_objects [lindex $nets $next] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set reference [get_property $cell ref_name]
      set library_cell [get_lib_cells -quiet -of_objects $cell]
      if {[lsearch {%(macros)s} $reference] >= 0} {
        set kind macro
      } elseif {[get_property $pin is_register_clock]} {
        set kind register
      } elseif {$library_cell ne "" && ([get_property $library_cell is_buffer]
                || [get_property $library_cell is_inverter] || [string match ICG* $reference])} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set net [get_nets -quiet -of_objects $output]
          if {$net ni {"" NULL} && ![dict exists $seen [get_full_name $net]]} {
            dict set seen [get_full_name $net] 1
            lappend nets $net
          }
        }
        continue
      } else {
        set kind other
      }
      dict set reached [get_full_name $pin] 1
      if {[get_name $clock] eq "%(clock)s"} {
        set port_register [expr {$kind eq "register" && [dict exists $on_port_path [get_full_name $cell]]}]
        puts $table "$kind\\t[get_full_name $pin]\\t[get_property $pin arrival_max_rise]\\t$port_register"
      }
    }
  }
}

# clock pins that no clock reaches
set clock_pins [all_registers -clock_pins]
foreach macro {%(macros)s} {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[lsearch {%(macro_pins)s} [get_property $pin lib_pin_name]] >= 0} {
        lappend clock_pins $pin
      }
    }
  }
}
foreach pin $clock_pins {
  if {![dict exists $reached [get_full_name $pin]]} {
    puts $table "unclocked\\t[get_full_name $pin]\\t0\\t0"
  }
}
close $table
"""


def flow_setting(names, folder, design):
    command = ["make", "--no-print-directory", f"--file={os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/Makefile",
               f"DESIGN_CONFIG={ROOT / 'flow/config.mk'}", f"DESIGN_FILE={design}", f"WORK_HOME={folder}"] + \
        [f"print-{name}" for name in names]
    printed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    settings = dict(re.findall(r"^(\w+): (.*)$", printed.stdout, flags=re.M))
    if printed.returncode or any(not settings.get(name) for name in names):
        sys.exit(f"FAIL the flow settings {' '.join(names)} could not be read: {printed.stderr[-1000:]}")
    return settings


def measure(args, table, folder):
    settings = flow_setting(["SLOW_LIB_FILES", "SDC_FILE", "SET_RC_TCL", "ADDITIONAL_LIBS"], folder, args.design)
    if args.kit:
        # a level on the kit update is timed on its Liberty
        libraries = sorted(str(path) for path in Path(args.kit).glob("lib/asap7sc7p5t_*_SS_nldm_*.lib*"))
        if len(libraries) < 15:
            sys.exit(f"FAIL the kit update under {args.kit} has {len(libraries)} slow Liberty files, not 15")
        settings["SLOW_LIB_FILES"] = " ".join(libraries + settings["ADDITIONAL_LIBS"].split())
    macros = json.loads((ROOT / args.design).read_text())["macros"]
    script = folder / "arrivals.tcl"
    script.write_text(ARRIVALS_TCL % {
        "libraries": settings["SLOW_LIB_FILES"], "database": Path(args.odb).resolve(), "built": not args.ideal,
        "sdc": args.sdc or settings["SDC_FILE"], "rc": settings["SET_RC_TCL"], "spef": args.spef or "",
        "clock": args.clock, "macros": " ".join(macros), "table": table,
        "macro_pins": " ".join(sorted({pin for pins in MACRO_CLOCK_PINS.values() for pin in pins}))})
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
    parser.add_argument("--design", default="design.json", help="the level's design file")
    parser.add_argument("--kit", help="folder of the kit update, for a level built on it")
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
        if len(fields) != 4 or fields[0] not in KINDS or fields[3] not in ("0", "1") \
                or not re.fullmatch(r"-?\d+(\.\d+)?", fields[2]):
            sys.exit(f"FAIL unparsed line {number} of {table}: {row}")
        sinks.append((fields[0], fields[1], float(fields[2]), fields[3] == "1"))
    found = {kind: [sink for sink in sinks if sink[0] == kind] for kind in KINDS}
    print(f"read arrivals: {table}, clock {args.clock}: {len(found['register'])} register clock pins, "
          f"{len(found['macro'])} macro clock pins, {len(found['other'])} other loads; "
          f"{len(found['unclocked'])} clock pins on no clock")

    # sinks
    expected = MACRO_CLOCK_PINS.get(args.clock, {})
    counted = {name: 0 for name in expected}
    for sink in found["macro"]:
        name = sink[1].rsplit("/", 1)[-1]
        counted[name] = counted.get(name, 0) + 1
    right = bool(found["register"]) and counted == expected and not found["other"] and not found["unclocked"]
    failures = int(not right)
    print(f"{'PASS' if right else 'FAIL'} sinks: {len(found['register'])} registers, macro pins "
          f"{', '.join(f'{name} {count} of {expected.get(name, 0)}' for name, count in counted.items()) or 'none, as expected'}")
    for sink in (found["other"] + found["unclocked"])[:20]:
        print(f"  {sink[0]}: {sink[1]}")
    if not found["register"]:
        sys.exit("FAIL no register clock pin found")

    # insertion and skew over every register and macro clock pin
    clocked = found["register"] + found["macro"]
    for kind in ("register", "macro"):
        group = [sink[2] for sink in found[kind]]
        if group:
            print(f"{kind} arrivals: {min(group):.1f} to {max(group):.1f} ps")
    arrivals = [sink[2] for sink in clocked]
    insertion = max(arrivals)
    skew = max(arrivals) - min(arrivals)
    if args.clock in LIMITS_PS:
        insertion_limit, skew_limit = LIMITS_PS[args.clock]
        failures += insertion > insertion_limit
        print(f"{'PASS' if insertion <= insertion_limit else 'FAIL'} insertion delay {insertion:.1f} ps (limit {insertion_limit:.0f} ps)")
        failures += skew > skew_limit
        print(f"{'PASS' if skew <= skew_limit else 'FAIL'} skew {skew:.1f} ps over {len(clocked)} sinks (limit {skew_limit:.0f} ps)")
    else:
        print(f"insertion delay {insertion:.1f} ps, skew {skew:.1f} ps over {len(clocked)} sinks (no limit on {args.clock})")
    port = [sink[2] for sink in found["register"] if sink[3]]
    if port:
        mean = sum(port) / len(port)
        low, high = (round(value - mean, 1) + 0.0 for value in (min(port), max(port)))
        print(f"port registers: {len(port)}, mean {mean:.1f} ps, from {low:+.1f} to {high:+.1f} ps of it, "
              f"spread {max(port) - min(port):.1f} ps")
    else:
        print("port registers: none found")
    print(f"{'FAIL' if failures else 'PASS'} clock tree: {failures} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
