#!/usr/bin/env python3
import argparse
import json
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

from slvt_share import read_netlist
from xcheck import ROOT, kit_library, write_netlist

EXTRA_SHIFTS = 64
OUTPUT = re.compile(r"OUT (\d+) ([01xz]+)$")


def read_map(path):
    rows = Path(path).read_text().splitlines()
    if not rows or rows[0].split("\t")[:4] != ["chain", "clock", "position", "instance"]:
        sys.exit(f"FAIL {path} lacks the header chain, clock, position, instance")
    chains = {}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            sys.exit(f"FAIL unparsed line {number} of {path}: {row}")
        chain = chains.setdefault(int(fields[0]), {"clock": fields[1], "flops": []})
        if fields[1] != chain["clock"] or int(fields[2]) != len(chain["flops"]) + 1:
            sys.exit(f"FAIL line {number} of {path}: mixed clocks or a gap in the positions")
        chain["flops"].append(fields[3].replace("\\", ""))
    print(f"read chain map: {path}, {len(chains)} chains, {sum(len(c['flops']) for c in chains.values())} flops")
    return chains


def testbench(top, ports, clocks, shifts, pattern_file):
    design = json.loads((ROOT / "design.json").read_text())
    resets = [design["reset"]] + (design.get("more_resets") or [])
    idle = {reset["port"]: int(reset["active"] == "low") for reset in resets}
    connections = []
    for direction, width, name in ports:
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            level = 1 if name in ("scan_en", "test_mode") else idle.get(name, 0)
            connections.append(f".{name}({width}'d{level})")
    width = next(width for _, width, name in ports if name == "scan_in")
    return f"""`timescale 1ns/1ps
module scan_flush_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{shifts - 1}];
  integer shift;
  always #5 clock = ~clock;
  {top} dut ({', '.join(connections)});
  initial begin
    $readmemb("{pattern_file}", pattern);
    for (shift = 0; shift < {shifts}; shift = shift + 1) begin
      @(negedge clock);
      $display("OUT %0d %b", shift, scan_out);
      scan_in = pattern[shift];
    end
    $display("DONE");
    $finish(0);
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist with stitched chains (.v), or a database (.odb)")
    parser.add_argument("--map", help="chain map; default scan_chains.tsv beside the netlist")
    parser.add_argument("--out", default="build/checks/own/scan_flush")
    args = parser.parse_args()
    out = (ROOT / args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    map_path = Path(args.map or Path(args.netlist).with_name("scan_chains.tsv"))
    if not Path(args.netlist).is_file() or not map_path.is_file():
        sys.exit(f"FAIL {args.netlist} or {map_path} is missing")

    netlist = Path(args.netlist).resolve()
    if netlist.suffix == ".odb":
        netlist = write_netlist(netlist, out)
    modules, top = read_netlist(netlist)
    chains = read_map(map_path)

    # every stage must be a scan flop that inverts (SDFH has QN only)
    masters = {name.replace("\\", ""): kind for kind, name in modules[top]["instances"]}
    port_names = {name: width for _, width, name in modules[top]["ports"]}
    for index, chain in sorted(chains.items()):
        for flop in chain["flops"]:
            if not re.match(r"SDFH", masters.get(flop, "")):
                sys.exit(f"FAIL chain {index}: {flop} is {masters.get(flop, 'not in the netlist')}, no inverting scan flop")
        if index >= port_names.get("scan_in", 0) or chain["clock"] not in port_names:
            sys.exit(f"FAIL chain {index} has no scan_in bit or clock port {chain['clock']}")

    # every scan flop in exactly one chain, and a chain on every scan port
    width = port_names["scan_in"]
    stitched = [flop for chain in chains.values() for flop in chain["flops"]]
    unstitched = sorted({name for name, kind in masters.items() if kind.startswith("SDFH")} - set(stitched))
    repeated = len(stitched) - len(set(stitched))
    if unstitched or repeated or len(chains) != width:
        sys.exit(f"FAIL {len(unstitched)} scan flops in no chain ({' '.join(unstitched[:3])}), "
                 f"{repeated} in more than one place, {len(chains)} chains for {width} scan ports")
    print(f"chains: {len(chains)} of {width} scan ports, {len(stitched)} scan flops, "
          f"longest {max(len(chain['flops']) for chain in chains.values())}")

    # random pattern, one column a chain
    shifts = max(len(chain["flops"]) for chain in chains.values()) + EXTRA_SHIFTS
    generator = random.Random(1)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(shifts)]
    (out / "pattern.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    clocks = {chain["clock"] for chain in chains.values()}
    (out / "scan_flush_tb.v").write_text(testbench(top, modules[top]["ports"], clocks, shifts, out / "pattern.mem"))

    # simulation with the kit's cell models
    macros = [str(path) for path in sorted((ROOT / "macros").glob("*.v"))]
    program = out / "scan_flush.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", str(program), str(out / "scan_flush_tb.v"),
               str(netlist)] + macros + [str(kit_library(out))]
    built = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(" ".join(command) + "\n" + built.stdout + built.stderr)
    if built.returncode:
        sys.exit(f"FAIL iverilog could not build the simulation, see {out / 'compile.log'}")
    try:
        run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        sys.exit("FAIL the simulation did not finish in an hour")
    (out / "sim.log").write_text(run.stdout + run.stderr)
    outputs = []
    for line in (run.stdout + run.stderr).splitlines():
        found = OUTPUT.match(line)
        if found and int(found.group(1)) == len(outputs) and len(found.group(2)) == width:
            outputs.append(found.group(2)[::-1])
        elif line != "DONE":
            sys.exit(f"FAIL unparsed simulation line: {line}")
    if run.returncode or len(outputs) != shifts:
        sys.exit(f"FAIL the simulation stopped after {len(outputs)} of {shifts} shifts")
    print(f"simulated: {shifts} shifts at 10 ns, scan_en = 1, test_mode = 1")

    # Shift k clocks pattern[k] in, and the line printed before shift k shows
    # what entered length shifts earlier, inverted once per stage.
    failures = 0
    for index, chain in sorted(chains.items()):
        length = len(chain["flops"])
        seen = "".join(row[index] for row in outputs)
        sent = [row[index] for row in pattern]

        def delay_fits(delay, flip):
            return all(seen[k] == str(sent[k - delay] ^ flip) for k in range(delay, shifts))
        found = [(delay, flip) for delay in range(1, shifts - EXTRA_SHIFTS + 1) for flip in (0, 1) if delay_fits(delay, flip)]
        passed = found == [(length, length % 2)]
        failures += not passed
        came = f"out after {found[0][0]} shifts{', inverted' if found[0][1] else ''}" if found else "never out"
        print(f"{'PASS' if passed else 'FAIL'} chain {index} ({chain['clock']}): {length} flops, "
              f"pattern {came}, {shifts - length} bits compared")
    print(f"{'FAIL' if failures else 'PASS'} scan flush: {failures} of {len(chains)} chains wrong")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
