#!/usr/bin/env python3
"""SLVT share and utilization"""

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

CELL_PATTERN = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam", "specify", "endspecify", "defparam"}
INSTANCE_PATTERN = re.compile(r"^(\\\S+|[A-Za-z_]\w*)\s*(#\s*\(.*\))?\s*(\\\S+|[A-Za-z_][\w\[\]]*)\s*\(.*\)$", re.S)

DUMP_TCL = """\
read_db DATABASE
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
puts "CORE [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts "INST [$master getName] [$master getType] $area"
}
puts "END"
"""


def fail(message):
    print(f"vt_share: FAIL: {message}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def read_netlist(path):
    """Return a flat count of cell masters under the top module."""
    text = strip_comments(path.read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            fail(f"module {name} has no header")
        instances = {}
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in DECLARATIONS:
                continue
            instance = INSTANCE_PATTERN.match(statement)
            if not instance:
                fail(f"{path}: unparsed statement in module {name}: {statement[:80]!r}")
            master = instance.group(1)
            instances[master] = instances.get(master, 0) + 1
        modules[name] = instances
    if not modules:
        fail(f"{path}: no module found")

    # find the top and flatten
    used = {master for instances in modules.values() for master in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"{path}: expected one top module, found {tops}")

    def flatten(name, depth=0):
        if depth > 64:
            fail(f"{path}: module {name} instantiates itself")
        counts = {}
        for master, number in modules[name].items():
            if master in modules:
                for leaf, leaf_number in flatten(master, depth + 1).items():
                    counts[leaf] = counts.get(leaf, 0) + number * leaf_number
            else:
                counts[master] = counts.get(master, 0) + number
        return counts

    print(f"vt_share: top module {tops[0]}")
    return {(master, None): number for master, number in flatten(tops[0]).items()}, None


def read_database(path, openroad):
    """Return counts and areas of cell masters and the core size, read through OpenROAD."""
    with tempfile.TemporaryDirectory() as scratch:
        script = pathlib.Path(scratch) / "dump.tcl"
        script.write_text(DUMP_TCL.replace("DATABASE", str(path)))
        try:
            result = subprocess.run([openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                    capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"openroad did not run: {error}")
    if result.returncode != 0:
        fail(f"openroad exited with {result.returncode}: {result.stderr.strip()[-400:]}")
    counts = {}
    core = None
    finished = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["INST"] and len(fields) == 4:
            key = (fields[1], (fields[2], float(fields[3])))
            counts[key] = counts.get(key, 0) + 1
        elif fields[:1] == ["CORE"] and len(fields) == 3:
            core = (float(fields[1]), float(fields[2]))
        elif fields == ["END"]:
            finished = True
    if not finished or core is None:
        fail("openroad output ended early")
    return counts, core


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells, and utilization")
    parser.add_argument("design", type=pathlib.Path, help="gate netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="SLVT limit in percent of the cells")
    parser.add_argument("--keepout", type=float, default=30.0, help="side of the square PLL keep-out in um")
    parser.add_argument("--macros", nargs="*", default=["fakeregfile_128x64", "fakeram_256x64"],
                        help="macro masters of a netlist")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--report", type=pathlib.Path, help="also write the table to this file")
    arguments = parser.parse_args()

    if not arguments.design.is_file():
        fail(f"{arguments.design} not found")

    # read the cells
    print(f"vt_share: reading {arguments.design}")
    if arguments.design.suffix == ".odb":
        counts, core = read_database(arguments.design.resolve(), arguments.openroad)
    else:
        counts, core = read_netlist(arguments.design)

    # sort by threshold voltage
    by_vt = {name: 0 for name in VT_NAMES.values()}
    physical = 0
    macros = 0
    cell_area = 0.0
    macro_area = 0.0
    for (master, placed), number in counts.items():
        kind, area = placed if placed else ("", 0.0)
        if kind.startswith("BLOCK") or master in arguments.macros:
            macros += number
            macro_area += number * area
            continue
        cell = CELL_PATTERN.match(master)
        if not cell:
            fail(f"cell master {master} is neither an ASAP7 standard cell nor a macro")
        if PHYSICAL_PATTERN.match(cell.group(1)):
            physical += number
            if not cell.group(1).startswith("FILLER"):
                cell_area += number * area
            continue
        cell_area += number * area
        by_vt[VT_NAMES[cell.group(2)]] += number

    total = sum(by_vt.values())
    if total == 0:
        fail("no standard cells found")
    share = 100.0 * by_vt["SLVT"] / total

    # tabulate
    lines = [f"{'Threshold':<12}{'Cells':>10}{'Share (%)':>12}"]
    for name, number in by_vt.items():
        lines.append(f"{name:<12}{number:>10}{100.0 * number / total:>12.2f}")
    lines.append(f"{'all':<12}{total:>10}{100.0:>12.2f}")
    lines.append(f"Tap, fill and decap cells left out of the count: {physical}. Macros: {macros}.")
    lines.append(f"SLVT share: {share:.2f}% (limit {arguments.max_slvt:.2f}%)")
    if core is not None:
        if core[0] * core[1] == 0:
            fail("the database has no core area")
        free = core[0] * core[1] - arguments.keepout ** 2
        if free <= 0:
            fail(f"core of {core[0]:.2f} x {core[1]:.2f} um is smaller than the keep-out")
        utilization = 100.0 * (cell_area + macro_area) / free
        lines.append(f"Core {core[0]:.2f} x {core[1]:.2f} um, less a {arguments.keepout:g} x {arguments.keepout:g} um "
                     f"keep-out: {free:.1f} um2")
        lines.append(f"Standard cells without fill {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
                     f"utilization {utilization:.2f}%")
    else:
        lines.append("Utilization needs a database and is not given for a netlist.")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if arguments.report:
        arguments.report.write_text(report)

    # judge
    if share > arguments.max_slvt:
        fail(f"SLVT share {share:.2f}% is above {arguments.max_slvt:.2f}%")
    print("vt_share: PASS")


if __name__ == "__main__":
    main()
