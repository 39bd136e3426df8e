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
CONTROLS = 54
RESULT = re.compile(r"RESULT (\S+) (known|unknown from cycle (\d+))$")
TRAFFIC = re.compile(r"TRAFFIC cycles (\d+) descriptors (\d+) returns (\d+) copies (\d+)$")


def kit_library(folder):
    home = os.environ.get("FLOW_HOME")
    if not home:
        sys.exit("FAIL FLOW_HOME is not set, so the kit's cell models cannot be found")
    kit = Path(home) / "platforms/asap7/verilog/stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        sys.exit(f"FAIL kit cell models missing under {kit}")
    text = "".join(path.read_text() for path in sources)

    # The kit ships RVT models only. LVT and SLVT cells get renamed copies,
    # without the UDPs, which may be defined once.
    cells = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
    library = Path(folder) / "kit_cells.v"
    library.write_text(text + "".join(cells.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}") for vt in ("L", "SL")))
    print(f"read kit cells: {len(sources)} files from {kit}, RVT models renamed for LVT and SLVT")
    return library


def write_netlist(database, folder):
    script = Path(folder) / "write_netlist.tcl"
    netlist = Path(folder) / "netlist.v"
    script.write_text(f"read_db {Path(database).resolve()}\nwrite_verilog {netlist}\n")
    written = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
                             capture_output=True, text=True)
    if written.returncode or not netlist.is_file():
        sys.exit(f"FAIL openroad could not write the netlist of {database}: {written.stderr[-2000:]}")
    print(f"read database: {database}, netlist written to {netlist}")
    return netlist


def apply_patch(patch, folder, files):
    targets = re.findall(r"^\+\+\+ b/(\S+)", Path(patch).read_text(), flags=re.M)
    if not targets:
        sys.exit(f"FAIL {patch} names no file")
    for name in targets:
        if name not in files:
            sys.exit(f"FAIL {patch} changes {name}, which is not an RTL file of design.json")
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, folder / name)
    done = subprocess.run(["patch", "-p1", "-s", "-d", str(folder), "-i", str(Path(patch).resolve())],
                          capture_output=True, text=True)
    if done.returncode:
        sys.exit(f"FAIL {patch} does not apply: {done.stdout}{done.stderr}")
    for name in targets:
        print(f"read patch: {name} from {patch}, copy under {folder}")
    return [str(folder / name) if name in targets else name for name in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate netlist (.v) or database (.odb) instead of the RTL")
    parser.add_argument("--patch", help="patch applied to copies of RTL files")
    parser.add_argument("--out", default="build/checks/own/xcheck")
    parser.add_argument("--design", default="design.json", help="the level's design file")
    args = parser.parse_args()
    out = (ROOT / args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # sources
    design = json.loads((ROOT / args.design).read_text())
    defines = [f"-D{name}={value}" for name, value in (design.get("defines") or {}).items()]
    if args.netlist:
        if args.patch or not Path(args.netlist).is_file():
            sys.exit(f"FAIL netlist {args.netlist} is missing, or given with a patch")
        if args.netlist.endswith(".odb"):
            files = [str(write_netlist(args.netlist, out))]
        else:
            files = [str(Path(args.netlist).resolve())]
            print(f"read netlist: {args.netlist}")
    else:
        files = design["files"]
        print(f"read {args.design}: {len(files)} RTL files, top {design['top']}, defines {' '.join(defines) or 'none'}")
        if args.patch:
            files = apply_patch(args.patch, out / "patched", files)
    macros = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "macros").glob("*.v"))
    print(f"read macro models: {' '.join(macros)}")
    library = kit_library(out)

    # compile and run
    program = out / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-s", "xcheck_tb", "-o", str(program)] + defines + ["tb/xcheck_tb.sv"] + files + macros + [str(library)]
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "compile.log").write_text(" ".join(command) + "\n" + built.stdout + built.stderr)
    notes = [line for line in (built.stdout + built.stderr).splitlines() if line.strip()]
    print(f"iverilog: exit {built.returncode}, {len(notes)} messages in {out / 'compile.log'}")
    if built.returncode:
        print("\n".join(line for line in notes if "sorry: ifnone" not in line)[:3000])
        sys.exit("FAIL iverilog could not build the simulation")
    try:
        run = subprocess.run(["vvp", "-n", str(program)], cwd=ROOT, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        sys.exit("FAIL the simulation did not finish in 30 minutes")
    (out / "sim.log").write_text(run.stdout + run.stderr)

    # results
    failures = 0
    results = 0
    done = False
    for line in (run.stdout + run.stderr).splitlines():
        result = RESULT.match(line)
        traffic = TRAFFIC.match(line)
        if result:
            results += 1
            cycle = result.group(3)
            failures += cycle is not None
            print(f"FAIL {result.group(1)} unknown from cycle {cycle}" if cycle else f"PASS {result.group(1)} known")
        elif traffic:
            cycles, descriptors, returns, copies = map(int, traffic.groups())
            ran = descriptors == 3 and returns > 0 and copies > 0
            failures += not ran
            print(f"{'PASS' if ran else 'FAIL'} traffic: {cycles} cycles after both resets, "
                  f"{descriptors} descriptors, {returns} returns, {copies} copies")
        elif line.startswith("READ "):
            print(f"read back: {line[5:]}")
        elif line.startswith("TIMEOUT "):
            failures += 1
            print(f"FAIL timeout: {line[8:]}")
        elif line == "DONE":
            done = True
        elif line.strip():
            failures += 1
            print(f"FAIL unparsed line: {line}")
    if run.returncode or not done or results != CONTROLS:
        sys.exit(f"FAIL the simulation stopped early (exit {run.returncode}, {results} of {CONTROLS} results)")
    print(f"{'FAIL' if failures else 'PASS'} xcheck: {failures} misses over {CONTROLS} control outputs")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
