#!/usr/bin/env python3
"""Hold a placed mcs and the flow settings to the floorplan and scan targets.

Run it in OpenROAD's Python, with a placed database or DEF:

    openroad -python -exit scripts/check_floorplan.py build/flow/results/asap7/mcs/base/3_place.odb

Each check prints one line. A miss exits with 1, unless signoff/pending holds
it as an open item under check_floorplan/CHECK.
"""

import argparse
import os
import pathlib
import re
import sys

import odb

ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 2.0
HALO_UM = 1.08
CHAIN_COUNT = 32
CHAIN_LIMIT = 450
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
PIN_SIDES = [
    (r"ing\d+_", "west"),
    (r"(egr\d+_|ret_)", "east"),
    (r"(reg_|scan_|test_mode$|clk$|rst_n$)", "south"),
]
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
    """The block of a database, or of a DEF read over the kit's LEFs."""
    db = odb.dbDatabase.create()
    path = pathlib.Path(path)
    if path.suffix == ".def":
        lef_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        for name in KIT_LEFS:
            odb.read_lef(db, str(lef_dir / name))
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    return db.getChip().getBlock()


def read_config(path):
    """Plain assignments of a make file; the last one of a name wins."""
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_physical(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or inst.getMaster().getType().startswith("ENDCAP")


def overlaps(box, rect):
    return box.xMin() < rect.xMax() and rect.xMin() < box.xMax() and box.yMin() < rect.yMax() and rect.yMin() < box.yMax()


def check_aspect(block, floorplan, settings):
    die = block.getDieArea()
    aspect = die.dy() / die.dx()
    detail = f"die {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, height over width {aspect:.4f}"
    return abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE, detail


def check_utilization(block, floorplan, settings):
    core = floorplan.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts() if not is_physical(inst))
    percent = 100.0 * area / (core.dx() * core.dy())
    detail = f"cells and macros cover {percent:.1f}% of the core at the floorplan"
    return abs(percent - UTILIZATION) <= UTILIZATION_TOLERANCE, detail


def check_keepouts(block, floorplan, settings):
    halo = int(round(HALO_UM * block.getDbUnitsPerMicron()))
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    bare, kept = [], []
    for inst in macros:
        margin = inst.getHalo()
        if margin is None or min(margin.xMin(), margin.yMin(), margin.xMax(), margin.yMax()) < halo:
            bare.append(inst.getName())
            continue
        box = inst.getBBox()
        kept.append(odb.Rect(box.xMin() - margin.xMin(), box.yMin() - margin.yMin(), box.xMax() + margin.xMax(), box.yMax() + margin.yMax()))
    channels = [blockage.getBBox() for blockage in block.getBlockages()]
    # repair may put buffers and ties beside the macro pins that they serve
    cells = [inst for inst in block.getInsts() if not is_macro(inst) and not is_physical(inst) and inst.isPlaced()
             and not re.match(r"(BUF|INV|HB|TIE)", inst.getMaster().getName())]
    in_halos = [inst.getName() for inst in cells if any(overlaps(inst.getBBox(), area) for area in kept)]
    in_channels = [inst.getName() for inst in cells if any(overlaps(inst.getBBox(), area) for area in channels)]
    detail = (f"{len(macros)} macros, {len(bare)} without a {HALO_UM} um halo {bare[:3]}, {len(channels)} channel blockages, "
              f"cells inside {len(in_halos)} halos {in_halos[:2]} and {len(in_channels)} channels {in_channels[:2]}")
    return macros and channels and not bare and not in_halos and not in_channels, detail


def side_of(block, bterm):
    die = block.getDieArea()
    sides = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.yMax() >= die.yMax():
                sides.add("north")
    return sides


def pin_centre(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return (sum(box.xMin() + box.xMax() for box in boxes) / (2 * len(boxes)),
            sum(box.yMin() + box.yMax() for box in boxes) / (2 * len(boxes))) if boxes else None


def check_pin_sides(block, floorplan, settings):
    wrong, counted = [], 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, bterm.getName())), None)
        counted += 1
        if wanted is None or side_of(block, bterm) != {wanted}:
            wrong.append(f"{bterm.getName()} {'/'.join(sorted(side_of(block, bterm))) or 'unplaced'}")
    # ing0 and egr0 northmost, the return between egr7 and egr8
    heights = {}
    for bterm in block.getBTerms():
        match = re.match(r"(ing\d+|egr\d+|ret)_valid$", bterm.getName())
        if match and pin_centre(bterm):
            heights[match.group(1)] = pin_centre(bterm)[1]
    order = [f"ing{port}" for port in range(4)] + [f"egr{port}" for port in range(8)] + ["ret"] + [f"egr{port}" for port in range(8, 16)]
    for upper, lower in zip(order, order[1:]):
        if upper.startswith("ing") != lower.startswith("ing"):
            continue
        if upper in heights and lower in heights and heights[upper] <= heights[lower]:
            wrong.append(f"{upper} below {lower}")
    return counted > 0 and not wrong, f"{counted} ports, {len(wrong)} misplaced {wrong[:4]}"


def pin_side(inst):
    """The edge that a macro's pins face: every macro has them on its west edge unmirrored."""
    return "east" if inst.getOrient() in ("MY", "R180") else "west"


def check_orientation(block, floorplan, settings):
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    tolerance = block.getDbUnitsPerMicron()
    problems, pairs = [], 0
    for inst in macros:
        if inst.getOrient() not in ("MY", "R0"):
            problems.append(f"{inst.getName()} {inst.getOrient()}")
            continue
        box = inst.getBBox()
        facing = [other for other in macros if other is not inst and other.getMaster().getName() == inst.getMaster().getName()
                  and pin_side(other) != pin_side(inst) and abs(other.getBBox().yMin() - box.yMin()) <= tolerance
                  and (other.getBBox().xMin() >= box.xMax() if pin_side(inst) == "east" else other.getBBox().xMax() <= box.xMin())]
        if not facing:
            problems.append(f"{inst.getName()} faces no partner")
            continue
        partner = min(facing, key=lambda other: abs(other.getBBox().xMin() - box.xMin()))
        if pin_side(inst) == "east":
            pairs += 1
            if inst.getOrient() != "MY":
                problems.append(f"{inst.getName()} is {inst.getOrient()}, not MY")
        gap = microns(block, max(partner.getBBox().xMin() - box.xMax(), box.xMin() - partner.getBBox().xMax()))
        if gap <= 0:
            problems.append(f"{inst.getName()} has no channel to {partner.getName()}")
    return macros and not problems, f"{len(macros)} macros in {pairs} MY/R0 pairs facing across channels, {len(problems)} problems {problems[:3]}"


class Netlist:
    """Drivers, loads and clock roots of the placed netlist."""

    def __init__(self, block):
        self.block = block
        self.roots = {}

    @staticmethod
    def driver(net):
        return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)

    @staticmethod
    def loads(net):
        return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]

    @staticmethod
    def pin_net(inst, pin):
        iterm = inst.findITerm(pin)
        return iterm.getNet() if iterm else None

    def clock_root(self, net):
        if net is None:
            return "none"
        key = net.getName()
        if key not in self.roots:
            self.roots[key] = "unknown"
            root = "unknown"
            if net.getBTerms():
                root = net.getBTerms()[0].getName()
            elif (iterm := self.driver(net)) is not None:
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if master.startswith("ICG"):
                    root = self.clock_root(self.pin_net(inst, "CLK"))
                elif re.match(r"(BUF|INV|HB|CKINV)", master):
                    root = self.clock_root(self.pin_net(inst, "A"))
            self.roots[key] = root
        return self.roots[key]

    def source_clock(self, inst):
        """The clock of the flop that feeds a data pin through buffers and inverters."""
        net = self.pin_net(inst, "D")
        for _ in range(4):
            iterm = self.driver(net) if net else None
            if iterm is None:
                return None
            source = iterm.getInst()
            if re.match(r"(SDFH|DFF)", source.getMaster().getName()):
                return self.clock_root(self.pin_net(source, "CLK"))
            if not re.match(r"(BUF|INV|HB)", source.getMaster().getName()):
                return None
            net = self.pin_net(source, "A")
        return None

    def sinks(self, net, depth=4):
        """The data pins that a net reaches through buffers and inverters, scan inputs and scan outputs aside."""
        found = []
        for iterm in self.loads(net):
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if pin == "SI":
                continue
            if re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) and depth:
                onward = self.pin_net(inst, "Y")
                if onward and not any(bterm.getName().startswith("scan_out") for bterm in onward.getBTerms()):
                    found += self.sinks(onward, depth - 1)
                continue
            found.append((inst, pin))
        return found + [(None, bterm.getName()) for bterm in net.getBTerms() if not bterm.getName().startswith("scan_out")]

    def first_stage(self, inst):
        """A flop that takes another clock's flop and feeds one flop of its own clock and nothing else."""
        clock = self.clock_root(self.pin_net(inst, "CLK"))
        if self.source_clock(inst) in (None, clock):
            return False
        sinks = self.sinks(self.pin_net(inst, "QN"))
        return (len(sinks) == 1 and sinks[0][0] is not None and sinks[0][1] == "D"
                and self.clock_root(self.pin_net(sinks[0][0], "CLK")) == clock)


def follow(netlist, net, depth=6):
    """The scan inputs that a chain net reaches through buffers, and the scan output ports."""
    loads = netlist.loads(net)
    scan = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    buffers = [iterm.getInst() for iterm in loads if iterm.getInst().getMaster().getName().startswith("BUF")]
    if scan or ports or not depth:
        return scan, ports
    for buffer in buffers:
        onward = netlist.pin_net(buffer, "Y")
        if onward:
            more_scan, more_ports = follow(netlist, onward, depth - 1)
            scan, ports = scan + more_scan, ports + more_ports
    return scan, ports


RESET_SYNC = re.compile(r"u_reset_sync[./](g_fall[./]|g_rise[./])?(sample_q|accept_q|enable_q)")


def check_scan(block, floorplan, settings):
    netlist = Netlist(block)
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    # the reset synchronizers are the only flops kept off the chains
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF", inst.getMaster().getName()) and not RESET_SYNC.search(inst.getName())]
    seen, problems, lengths = set(), [], []
    inputs = sorted((bterm for bterm in block.getBTerms() if re.match(r"scan_in\[\d+\]$", bterm.getName())),
                    key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))
    for bterm in inputs:
        index = re.search(r"\d+", bterm.getName()).group()
        scan, ports = follow(netlist, bterm.getNet()) if bterm.getNet() else ([], [])
        clocks, length, last = set(), 0, None
        while len(scan) == 1 and not ports and length <= CHAIN_LIMIT + 50:
            inst = scan[0].getInst()
            if inst.getName() in seen:
                problems.append(f"chain {index} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            clocks.add(netlist.clock_root(netlist.pin_net(inst, "CLK")))
            length, last = length + 1, inst
            output = netlist.pin_net(inst, "QN")
            scan, ports = follow(netlist, output) if output else ([], [])
        lengths.append(length)
        if ports != [f"scan_out[{index}]"] or scan:
            ending = "a fork" if len(scan) > 1 else ", ".join(ports) or "nothing"
            problems.append(f"chain {index} ends at {ending} after {length} flops")
        if length > CHAIN_LIMIT or length == 0:
            problems.append(f"chain {index} holds {length} flops")
        if len(clocks) != 1 or clocks & {"unknown", "none"}:
            problems.append(f"chain {index} takes clocks {sorted(clocks)}")
        if last is not None and netlist.first_stage(last):
            problems.append(f"chain {index} ends on the first stage of a synchronizer, {last.getName()}")
    if len(inputs) != CHAIN_COUNT:
        problems.append(f"{len(inputs)} scan inputs, not {CHAIN_COUNT}")
    loose = [inst.getName() for inst in flops if inst.getName() not in seen]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, {loose[:2]}")
    if plain:
        problems.append(f"{len(plain)} flops without scan, {plain[:2]}")
    longest = max(lengths, default=0)
    return not problems, f"{len(lengths)} chains of {min(lengths, default=0)} to {longest} flops, {len(seen)} of {len(flops)} scan flops stitched {problems[:3]}"


def check_layers(block, floorplan, settings):
    tech = block.getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") and net.isSpecial():
            layers = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires() if box.getTechLayer()}
            missing = [layer for layer in SUPPLY_LAYERS if layer not in layers]
            if missing:
                problems.append(f"{net.getName()} has no strap on {'/'.join(missing)}")
            continue
        high = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires()
                if box.getTechLayer() and box.getTechLayer().getRoutingLevel() > top}
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while (shape := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    high.add(layer.getName())
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                high |= {box.getTechLayer().getName() for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > top}
        if high:
            problems.append(f"signal {net.getName()} on {'/'.join(sorted(high))}")
    supplies = [net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND") and net.isSpecial()]
    if not supplies:
        problems.append("no supply net")
    return not problems, f"signals up to {TOP_SIGNAL_LAYER}, supplies {supplies} on {'/'.join(SUPPLY_LAYERS)}, {len(problems)} problems {problems[:3]}"


CHECKS = [
    ("aspect", check_aspect),
    ("utilization", check_utilization),
    ("keep-outs", check_keepouts),
    ("pin-sides", check_pin_sides),
    ("macro-orientation", check_orientation),
    ("scan-chains", check_scan),
    ("routing-layers", check_layers),
]


def read_pending(path):
    """{check: reason} of the rows check_floorplan/CHECK in the open items."""
    rows = {}
    if path and pathlib.Path(path).is_file():
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"check_floorplan/(\S+)\s+(.+)", line)
            if match:
                rows[match.group(1)] = match.group(2).strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="placed .odb or .def")
    parser.add_argument("--floorplan", help="the floorplan stage's .odb or .def (default: 2_floorplan.odb beside the placed one)")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pending", default="signoff/pending", help="open items; a listed miss is reported and does not fail")
    options = parser.parse_args(sys.argv[1:])
    placed = pathlib.Path(options.placed)
    floorplan_path = options.floorplan or (placed.parent / "2_floorplan.odb" if placed.suffix == ".odb" else placed)
    block = load(placed)
    settings = read_config(options.config)
    pending = read_pending(options.pending)
    floorplan = None
    try:
        floorplan = load(floorplan_path)
    except Exception as error:
        print(f"note: the floorplan stage can't be read from {floorplan_path}: {error}")
    passed, failed, held_open = 0, 0, []
    for name, check in CHECKS:
        try:
            if floorplan is None and check is check_utilization:
                raise RuntimeError(f"no floorplan database at {floorplan_path}")
            met, detail = check(block, floorplan, settings)
        except Exception as error:
            met, detail = False, f"could not run: {error}"
        # a row for a check that passes must go, so that the list stays true
        if name in pending and met:
            met, detail = False, f"{detail}; it passes, so remove its row from {options.pending}"
            verdict = "FAIL"
        elif name in pending:
            verdict = "OPEN"
            detail = f"{detail} (open: {pending[name]})"
        else:
            verdict = "PASS" if met else "FAIL"
        passed += verdict == "PASS"
        failed += verdict == "FAIL"
        held_open += [name] * (verdict == "OPEN")
        print(f"{verdict} {name}: {detail}")
    if held_open:
        print(f"open items: {', '.join(held_open)}")
    print(f"{passed} passed, {failed} failed")
    sys.stdout.flush()
    os._exit(1 if failed else 0)


main()
