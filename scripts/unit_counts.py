#!/usr/bin/env python3
"""Cells per unit"""

import argparse
import collections
import gzip
import os
import pathlib
import re
import sys

UNITS = ["u_uplink", "u_downlink", "u_orbit", "u_fifos", "u_slot", "u_config", "u_clocks"]
UNATTRIBUTED = "top level"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}:,()]")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*$", re.S)
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def fail(message):
    print(f"unit_counts: FAIL: {message}")
    sys.exit(1)


def read_liberty(paths):
    """Return area, output pins and a flip-flop flag for every cell in the files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("cell") and line[4:].lstrip().startswith("("):
                    name = line.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                    cell = cells.setdefault(name, {"area": None, "outputs": set(), "flop": False})
                    pin = None
                elif cell is None:
                    continue
                elif line.startswith("area") and cell["area"] is None:
                    cell["area"] = float(line.split(":", 1)[1].strip(" ;"))
                elif line.startswith(("pin", "bus")) and "(" in line and "{" in line:
                    pin = line.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                elif line.startswith("direction") and pin is not None and "output" in line:
                    cell["outputs"].add(pin)
                elif line.startswith(("ff ", "ff(")):
                    cell["flop"] = True
    return cells


def expand(tokens, position, widths):
    """Return the bits of one expression (None for a constant bit) and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expand(tokens, position, widths)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return [None] * int(token.split("'")[0]), position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 5
        else:
            low = high
            position += 3
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)], position
    if name not in widths or widths[name] is None:
        return [name], position
    high, low = widths[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)], position


def read_netlist(path):
    """Return each module's ports and instances, the instances with their pins' bits."""
    text = path.read_text()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        widths, outputs, instances = {}, set(), []
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, signal = declaration.groups()
                widths[signal] = None if high is None else (int(high), int(low))
                if kind == "output":
                    outputs.add(signal)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"{path}: module {name}: cannot read '{statement[:80]}'")
            master, instance_name, connections = instance.groups()
            pins = {}
            starts = [(pin.group(1), pin.start(), pin.end()) for pin in PIN.finditer(connections)]
            for index, (pin, _, start) in enumerate(starts):
                end = starts[index + 1][1] if index + 1 < len(starts) else len(connections)
                tokens = TOKEN.findall(connections[start:end])
                pins[pin] = expand(tokens, 0, widths)[0] if tokens and tokens[0] != ")" else []
            instances.append((master, instance_name.lstrip("\\"), pins))
        modules[name] = {"outputs": outputs, "instances": instances}
    return modules


def leaf_totals(master, modules, library, memo):
    """Return cells, flip-flops and area of one instance's master, counted down to library cells."""
    if master in memo:
        return memo[master]
    if master in modules:
        cells = flops = 0
        area = 0.0
        for sub_master, _, _ in modules[master]["instances"]:
            sub_cells, sub_flops, sub_area = leaf_totals(sub_master, modules, library, memo)
            cells += sub_cells
            flops += sub_flops
            area += sub_area
    elif master in library and library[master]["area"] is not None:
        cells, flops, area = 1, int(library[master]["flop"]), library[master]["area"]
    else:
        fail(f"cell {master} has no area in the Liberty files")
    memo[master] = (cells, flops, area)
    return memo[master]


def attribute(instances, outputs_of):
    """Give every instance a unit: by its name, else by the registers it feeds, else by what drives it."""
    unit_of = {}
    for index, (_, name, _) in enumerate(instances):
        prefix = name.split(".", 1)[0]
        if prefix in UNITS:
            unit_of[index] = prefix
    named = len(unit_of)

    # Index drivers and loads by bit
    driver, loads = {}, collections.defaultdict(list)
    for index, (master, _, pins) in enumerate(instances):
        for pin, bits in pins.items():
            for bit in bits:
                if bit is None:
                    continue
                if pin in outputs_of(master):
                    driver[bit] = index
                else:
                    loads[bit].append(index)

    # Walk back through fan-in cones, a level at a time, by majority of the loads
    frontier = list(unit_of)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for index in frontier:
            master, _, pins = instances[index]
            for pin, bits in pins.items():
                if pin in outputs_of(master):
                    continue
                for bit in bits:
                    source = driver.get(bit)
                    if source is not None and source not in unit_of:
                        votes[source][unit_of[index]] += 1
        for source, counter in votes.items():
            unit_of[source] = counter.most_common(1)[0][0]
        frontier = list(votes)
    backward = len(unit_of) - named

    # Walk forward from the drivers for logic that feeds only ports
    frontier = list(unit_of)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for index in frontier:
            master, _, pins = instances[index]
            for pin, bits in pins.items():
                if pin not in outputs_of(master):
                    continue
                for bit in bits:
                    for sink in loads.get(bit, []):
                        if sink not in unit_of:
                            votes[sink][unit_of[index]] += 1
        for sink, counter in votes.items():
            unit_of[sink] = counter.most_common(1)[0][0]
        frontier = list(votes)
    forward = len(unit_of) - named - backward

    print(f"unit_counts: {named} instances by name, {backward} by the registers they feed, "
          f"{forward} by their drivers, {len(instances) - len(unit_of)} left at the top level")
    return [unit_of.get(index, UNATTRIBUTED) for index in range(len(instances))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path, help="synthesis netlist, for example build/run9/1_synth.v")
    parser.add_argument("--top", default="maloja_pce")
    parser.add_argument("--libraries", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lib/NLDM")
    arguments = parser.parse_args()

    # Check the inputs
    if not arguments.netlist.is_file():
        fail(f"no netlist at {arguments.netlist}")
    if arguments.netlist.stat().st_size == 0:
        fail(f"{arguments.netlist} is empty")
    liberty_files = sorted(arguments.libraries.glob("asap7sc7p5t_*VT_TT_*.lib*"))
    liberty_files += sorted(arguments.libraries.glob("fake*.lib"))
    if not liberty_files:
        fail(f"no TT Liberty files under {arguments.libraries} (is FLOW_HOME set?)")

    # Read the libraries and the netlist
    print(f"unit_counts: reading {len(liberty_files)} Liberty files from {arguments.libraries}")
    library = read_liberty(liberty_files)
    print(f"unit_counts: reading {arguments.netlist}")
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        fail(f"{arguments.netlist} has no module {arguments.top}")
    instances = modules[arguments.top]["instances"]
    if not instances:
        fail(f"module {arguments.top} has no instances")
    print(f"unit_counts: {len(modules)} modules, {len(instances)} instances in {arguments.top}")

    def outputs_of(master):
        if master in modules:
            return modules[master]["outputs"]
        return library[master]["outputs"] if master in library else set()

    # Attribute and add up
    units = attribute(instances, outputs_of)
    memo = {}
    totals = collections.defaultdict(lambda: [0, 0, 0.0, 0])
    for (master, _, _), unit in zip(instances, units):
        cells, flops, area = leaf_totals(master, modules, library, memo)
        row = totals[unit]
        if master.startswith("fake"):
            row[3] += 1
        else:
            row[0] += cells
            row[1] += flops
            row[2] += area

    # Print the table
    print()
    print(f"{'Unit':<14}{'Cells':>10}{'Flip-flops':>12}{'Area (um2)':>13}{'Macros':>8}")
    whole = [0, 0, 0.0, 0]
    for unit in UNITS + [UNATTRIBUTED]:
        row = totals.get(unit, [0, 0, 0.0, 0])
        whole = [total + value for total, value in zip(whole, row)]
        print(f"{unit:<14}{row[0]:>10,}{row[1]:>12,}{row[2]:>13,.1f}{row[3]:>8}")
    print(f"{'total':<14}{whole[0]:>10,}{whole[1]:>12,}{whole[2]:>13,.1f}{whole[3]:>8}")
    if whole[0] == 0:
        fail("the netlist holds no standard cells")


if __name__ == "__main__":
    main()
