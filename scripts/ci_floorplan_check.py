#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import subprocess
import sys

PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

try:
    import odb
    import openroad
except ImportError:
    odb = None


def run_under_openroad():
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        return subprocess.run(command, timeout=1800).returncode or 0
    except FileNotFoundError:
        print("FAIL openroad is not on the path")
    except subprocess.TimeoutExpired:
        print("FAIL openroad did not finish within 30 minutes")
    return 1


class Settings:
    def __init__(self, design, path):
        self.design = design
        design.evalTclString(f"source {{{path}}}")

    def value(self, expression):
        return self.design.evalTclString(f"set value {expression}")

    def items(self, expression):
        text = self.design.evalTclString(f"join {expression} \\n")
        return [line for line in text.split("\n") if line]

    def number(self, expression):
        return float(self.value(expression))


def overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def box_of(shape, scale):
    return (shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale)


def check_outline(block, settings, scale):
    die_width, die_height = (float(value) for value in settings.items("$die_size"))
    margin = settings.number("$core_margin")
    die = box_of(block.getDieArea(), scale)
    core = box_of(block.getCoreArea(), scale)
    planned_die = (0.0, 0.0, die_width, die_height)
    planned_core = (margin, margin, die_width - margin, die_height - margin)
    summary = (f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
               f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    problems = []
    if any(abs(a - b) > 0.0005 for a, b in zip(die, planned_die)):
        problems.append(f"die {die} is not the fixed outline {planned_die}")
    if any(abs(a - b) > 0.0005 for a, b in zip(core, planned_core)):
        problems.append(f"core {core} is not the fixed core {planned_core}")
    return problems, summary


def check_utilization(block, settings, scale, keepout):
    core = box_of(block.getCoreArea(), scale)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    overlap_x = max(0.0, min(core[2], keepout[2]) - max(core[0], keepout[0]))
    overlap_y = max(0.0, min(core[3], keepout[3]) - max(core[1], keepout[1]))
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale / scale
        if master.isBlock():
            macro_area += area
        elif not master.isFiller():
            cell_area += area
    utilization = (cell_area + macro_area) / (core_area - overlap_x * overlap_y)
    lowest, highest = (float(value) for value in settings.items("$utilization_band"))
    summary = (f"{100 * utilization:.1f}% ({cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros "
               f"over {core_area - overlap_x * overlap_y:.0f} um2), band {100 * lowest:.0f}% to {100 * highest:.0f}%")
    if not lowest <= utilization <= highest:
        return [f"utilization is outside {100 * lowest:.0f}% to {100 * highest:.0f}%"], summary
    return [], summary


def check_keepout(block, tech, scale, keepout):
    problems = []
    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(box_of(inst.getBBox(), scale), keepout):
            problems.append(f"cell {inst.getName()} lies in the keep-out")
    for row in block.getRows():
        if overlaps(box_of(row.getBBox(), scale), keepout):
            problems.append(f"row {row.getName()} reaches into the keep-out")
    supply_shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                supply_shapes += 1
                if overlaps(box_of(shape, scale), keepout):
                    problems.append(f"{net.getName()} grid shape on {shape.getTechLayer().getName()} "
                                    f"at {box_of(shape, scale)} lies in the keep-out")
        wire = net.getWire()
        if wire is None or not overlaps(box_of(wire.getBBox(), scale), keepout):
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if overlaps(box_of(shape.shape.getBox(), scale), keepout):
                    problems.append(f"signal wire of {net.getName()} lies in the keep-out")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if overlaps(box_of(shape, scale), keepout):
                    problems.append(f"pin {bterm.getName()} lies in the keep-out")
    if not supply_shapes:
        problems.append("the database has no power grid")

    def covers(shape):
        box = box_of(shape, scale)
        return box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]

    if not any(covers(blockage.getBBox()) for blockage in block.getBlockages()):
        problems.append("no placement blockage covers the keep-out")
    blocked = {obstruction.getBBox().getTechLayer().getName()
               for obstruction in block.getObstructions() if covers(obstruction.getBBox())}
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING" and layer.getName() not in blocked:
            problems.append(f"no routing obstruction covers the keep-out on {layer.getName()}")
    return problems, f"no cell, row, grid shape, signal wire or pin in {keepout}"


def check_pins(block, settings, scale):
    sides = {side: settings.items(f"[dict get $pin_sides {side}]") for side in settings.items("[dict keys $pin_sides]")}
    die = box_of(block.getDieArea(), scale)
    problems = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        planned = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(planned) != 1:
            problems.append(f"port {name} matches {len(planned)} planned sides")
            continue
        found = set()
        for pin in bterm.getBPins():
            if pin.getPlacementStatus() not in PLACED:
                continue
            for shape in pin.getBoxes():
                box = box_of(shape, scale)
                if abs(box[0] - die[0]) < 1e-3:
                    found.add("west")
                if abs(box[2] - die[2]) < 1e-3:
                    found.add("east")
                if abs(box[1] - die[1]) < 1e-3:
                    found.add("south")
                if abs(box[3] - die[3]) < 1e-3:
                    found.add("north")
        if found != {planned[0]}:
            problems.append(f"port {name} is on {', '.join(sorted(found)) or 'no edge'}, planned {planned[0]}")
        count += 1
    return problems, f"{count} ports against their planned edges"


def first_pin_centre_y(master, layer_name):
    """Centre y of the first signal pin shape on a layer, in database units from the master's origin."""
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer().getName() == layer_name:
                    return (box.yMin() + box.yMax()) // 2
    return None


def check_macros(block, settings, scale):
    core = box_of(block.getCoreArea(), scale)
    channel = settings.number("$macro_channel")
    problems = []
    claimed = set()
    pin_layer = settings.value("$macro_pin_layer")
    grid = block.findTrackGrid(block.getDataBase().getTech().findLayer(pin_layer))
    if grid is None:
        return [f"no track grid on {pin_layer}"], "macros not checked"
    track_origin, _, track_step = grid.getGridPatternY(0)
    track = track_step / scale
    for row_name in settings.items("[dict keys $macro_rows]"):
        corner = settings.value(f"[dict get $macro_rows {row_name} corner]")
        pattern = settings.value(f"[dict get $macro_rows {row_name} pattern]")
        row = sorted((inst for inst in block.getInsts()
                      if inst.getMaster().isBlock() and fnmatch.fnmatchcase(inst.getName(), pattern)),
                     key=lambda inst: natural_key(inst.getName()))
        if not row:
            problems.append(f"no macro matches {pattern}")
            continue
        boxes = []
        for inst in row:
            claimed.add(inst.getName())
            box = box_of(inst.getBBox(), scale)
            boxes.append(box)
            pin_y = first_pin_centre_y(inst.getMaster(), pin_layer)
            if pin_y is None:
                problems.append(f"{inst.getName()} has no signal pin on {pin_layer}")
            elif (inst.getBBox().yMin() + pin_y - track_origin) % track_step:
                problems.append(f"{inst.getName()} has its {pin_layer} pins off the {pin_layer} tracks")
            if inst.getOrient() != "R0":
                problems.append(f"{inst.getName()} is {inst.getOrient()}, planned R0")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                problems.append(f"{inst.getName()} is not fixed in place")
        for left, right, inst in zip(boxes, boxes[1:], row[1:]):
            if abs(right[0] - left[2] - channel) > 1e-3:
                problems.append(f"{inst.getName()} is {right[0] - left[2]:.3f} um from its west neighbour, "
                                f"planned {channel} um")
            if abs(right[1] - left[1]) > 1e-3:
                problems.append(f"{inst.getName()} is out of line with its row")
        west, south, east, north = boxes[0][0], min(b[1] for b in boxes), boxes[-1][2], max(b[3] for b in boxes)
        # flush within one pin track, since each macro sits with its pins on the tracks
        if corner in ("north_east", "north_centre") and not 0 <= core[3] - north < track + 1e-3:
            problems.append(f"{row_name} row is not flush with the north core edge")
        if corner == "south_east" and not 0 <= south - core[1] < track + 1e-3:
            problems.append(f"{row_name} row is not flush with the south core edge")
        if corner in ("north_east", "south_east") and abs(east - core[2]) > 1e-3:
            problems.append(f"{row_name} row is not flush with the east core edge")
        if corner == "north_centre" and east > (core[0] + core[2]) / 2 + 1e-3:
            problems.append(f"{row_name} row reaches east of the core centre")
        if west < core[0] - 1e-3:
            problems.append(f"{row_name} row leaves the core")
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.getName() not in claimed:
            problems.append(f"macro {inst.getName()} belongs to no planned row")
    return problems, f"{len(claimed)} macros R0 in their planned rows"


def check_layers(block, tech, settings):
    planned = settings.items("$signal_layers")
    problems = []
    if planned != ["M2", "M7"]:
        problems.append(f"the flow routes signals on {'-'.join(planned)}, planned M2-M7")
    lowest = tech.findRoutingLayer(block.getMinRoutingLayer())
    highest = tech.findRoutingLayer(block.getMaxRoutingLayer())
    stored = [layer.getName() if layer else "none" for layer in (lowest, highest)]
    if stored != planned:
        problems.append(f"the database routes signals on {'-'.join(stored)}, the flow on {'-'.join(planned)}")
    allowed = set()
    inside = False
    for layer in tech.getLayers():
        if layer.getType() != "ROUTING":
            continue
        inside = inside or layer.getName() == planned[0]
        if inside:
            allowed.add(layer.getName())
        if layer.getName() == planned[-1]:
            inside = False
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                layer = shape.shape.getTechLayer()
                if layer and layer.getType() == "ROUTING" and layer.getName() not in allowed:
                    problems.append(f"net {net.getName()} is routed on {layer.getName()}")
                    break
    return problems, f"signals on {'-'.join(planned)}"


def source_port(net, through):
    for _ in range(100):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return ""
        inst = drivers[0].getInst()
        pins = [pin for prefix, pin in through if inst.getMaster().getName().startswith(prefix)]
        if not pins:
            return ""
        net = inst.findITerm(pins[0]).getNet()
    return ""


def buffered_loads(net):
    inputs = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("BUF"):
                pending.append(inst.findITerm("Y").getNet())
            else:
                inputs.append(iterm)
    return inputs, ports


def gated_ports(net):
    """Output ports reached through an AND2 whose other input comes from test_mode (the scan_out gate)."""
    ports = []
    for iterm in buffered_loads(net)[0]:
        inst = iterm.getInst()
        if not inst.getMaster().getName().startswith("AND2") or iterm.getMTerm().getName() != "A":
            continue
        if source_port(inst.findITerm("B").getNet(), [("BUF", "A")]) != "test_mode":
            continue
        ports += buffered_loads(inst.findITerm("Y").getNet())[1]
    return ports


def check_chains(block, settings):
    clocks = settings.items("$scan_chain_clocks")
    first_stage = re.compile(settings.value("$sync_first_stage"))
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    problems = []
    for inst in flops:
        if first_stage.search(inst.getName()):
            problems.append(f"synchronizer first stage {inst.getName()} is a scan flop")
        if source_port(inst.findITerm("SE").getNet(), [("BUF", "A")]) != "scan_en":
            problems.append(f"scan flop {inst.getName()} is not enabled by scan_en")

    def scan_inputs(net):
        inputs, ports = buffered_loads(net)
        return [iterm.getInst() for iterm in inputs if iterm.getMTerm().getName() == "SI"], ports

    starts = [block.findBTerm(f"scan_in[{chain}]").getNet() for chain in range(len(clocks))]
    if not any(scan_inputs(net)[0] for net in starts):
        return problems, f"{len(flops)} scan flops, chains not stitched yet"
    visited = set()
    lengths = []
    for chain, clock in enumerate(clocks):
        net = starts[chain]
        length = 0
        while True:
            if net is None:
                problems.append(f"chain {chain} ends on an unconnected output")
                break
            loads, ports = scan_inputs(net)
            if not loads:
                ports += gated_ports(net)
                if f"scan_out[{chain}]" not in ports:
                    problems.append(f"chain {chain} ends at net {net.getName()}, which does not reach scan_out[{chain}]")
                break
            if len(loads) > 1:
                problems.append(f"chain {chain} splits at net {net.getName()} into {len(loads)} scan inputs")
                break
            inst = loads[0]
            if inst.getName() in visited:
                problems.append(f"chain {chain} meets {inst.getName()} a second time")
                break
            visited.add(inst.getName())
            if source_port(inst.findITerm("CLK").getNet(), [("ICG", "CLK"), ("BUF", "A")]) != clock:
                problems.append(f"chain {chain} on {clock} holds {inst.getName()}, clocked from another port")
            net = inst.findITerm("QN").getNet()
            length += 1
        lengths.append(length)
    for inst in flops:
        if inst.getName() not in visited:
            problems.append(f"scan flop {inst.getName()} is in no chain")
    return problems, f"{len(lengths)} chains of {', '.join(map(str, lengths))} flops"


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("database", nargs="?", default=os.path.join(ROOT, "build/flow/5_place.odb"))
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/settings.tcl"))
    arguments = parser.parse_args()
    for path in (arguments.database, arguments.settings):
        if not os.path.isfile(path):
            print(f"FAIL {path} does not exist")
            return 1

    print(f"Reading {arguments.database}")
    tech_handle = openroad.Tech()
    design = openroad.Design(tech_handle)
    settings = Settings(design, arguments.settings)
    design.evalTclString(f"read_db {{{arguments.database}}}")
    block = openroad.get_db_block()
    tech = openroad.get_db_tech()
    scale = block.getDbUnitsPerMicron()
    keepout = tuple(float(value) for value in settings.items("$pll_keepout"))

    checks = [
        ("outline", lambda: check_outline(block, settings, scale)),
        ("utilization", lambda: check_utilization(block, settings, scale, keepout)),
        ("keep-out", lambda: check_keepout(block, tech, scale, keepout)),
        ("pins", lambda: check_pins(block, settings, scale)),
        ("macros", lambda: check_macros(block, settings, scale)),
        ("routing layers", lambda: check_layers(block, tech, settings)),
        ("scan chains", lambda: check_chains(block, settings)),
    ]
    failed = 0
    for name, check in checks:
        try:
            problems, summary = check()
        except Exception as error:
            problems, summary = [f"could not run: {error!r}"], ""
        if problems:
            failed += 1
            print(f"FAIL {name}: {summary}")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     and {len(problems) - 20} more")
        else:
            print(f"PASS {name}: {summary}")
        sys.stdout.flush()
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main() if odb else run_under_openroad())
