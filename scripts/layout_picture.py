# Layout picture of the routed block

import argparse
import fnmatch
import glob
import os
import sys
from collections import defaultdict

import klayout.db as kdb
import klayout.lay as klay
import odb

# Pin groups by edge, as in the flow's pin_sides setting
PIN_GROUPS = [
    (["rst_n, test_mode,", "scan_*"], ["rst_n", "test_mode", "scan_*"], 0x8d5524),
    (["bb_*"], ["bb_*"], 0x1565c0),
    (["cfg_*"], ["cfg_*"], 0x00838f),
    (["clk_rf, rf_*"], ["clk_rf", "rf_*"], 0xd84315),
    (["clk_gnss, gnss_*"], ["clk_gnss", "gnss_*"], 0x6a1b9a),
    (["clk_core"], ["clk_core"], 0xc00000),
    ([], ["*"], 0x808080),
]

# Macro kinds by instance name
MACRO_KINDS = [
    ("uplink FIFO RAM", "*u_ul_ram*", 0xf6c87e, 0xa15c00),
    ("downlink FIFO RAM", "*u_dl_ram*", 0xa8dca8, 0x2e7d32),
    ("ephemeris RAM", "*u_eph_ram*", 0xcdb8ea, 0x5e35b1),
    ("other macro", "*", 0xd0d0d0, 0x505050),
]

# Cell density shading, upper bound of each level
DENSITY_BIN_UM = 2.16
DENSITY_LEVELS = [(0.25, 0xe9eef5), (0.45, 0xd5deea), (0.65, 0xbfcddf), (float("inf"), 0xa5b7cf)]

TEXT_COLOR = 0x202020
TRUNK_COLOR = 0xc00000
GATE_COLOR = 0xd81b9c
KEEPOUT_COLOR = 0xd62728

# KLayout stipple and line style indexes
SOLID = 0
HOLLOW = 1
HATCHED = 5
DASHED = 2

# Font 2 is KLayout's scalable sans-serif stroke font. The default font is a fixed-size bitmap that
# ignores the text size and rotation.
SANS_FONT = 2

TEXT_UM = 3.2


def log(message):
    print(f"layout_picture: {message}", flush=True)


def fail(message):
    log(f"FAIL: {message}")
    # Leave directly, because OpenROAD's Python prints a traceback for SystemExit.
    sys.stdout.flush()
    os._exit(2)


def read_design(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")
    database = odb.dbDatabase.create()
    log(f"reading {path}")
    if path.endswith(".def"):
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
        lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
        lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(lef_dir, name + ".lef") for name in ("fakeregfile_128x64", "fakeram_256x64")]
        for lef in lefs:
            if not os.path.isfile(lef):
                fail(f"{lef} not found (is FLOW_HOME set?)")
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{path} holds no design")
    return database, block


def box_of(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def diamond(center, radius):
    return kdb.Polygon([kdb.Point(center.x - radius, center.y), kdb.Point(center.x, center.y + radius),
                        kdb.Point(center.x + radius, center.y), kdb.Point(center.x, center.y - radius)])


class Picture:
    def __init__(self, dbu_per_micron):
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / dbu_per_micron
        self.top = self.layout.create_cell("picture")
        self.um = dbu_per_micron
        self.styles = []
        self.layers = {}

    def micron(self, value):
        return int(round(value * self.um))

    # Layers paint in the order they are added
    def add_layer(self, name, fill, frame=None, pattern=SOLID, width=1, line_style=0):
        number = len(self.styles) + 1
        self.layers[name] = self.top.shapes(self.layout.layer(number, 0))
        self.styles.append((number, fill, fill if frame is None else frame, pattern, width, line_style))

    def __getitem__(self, name):
        return self.layers[name]

    def text(self, layer, string, x, y, size_um=TEXT_UM, align="left", rotate=False):
        label = kdb.Text(string, kdb.Trans(kdb.Trans.R90 if rotate else kdb.Trans.R0, int(x), int(y)))
        label.size = self.micron(size_um)
        label.font = SANS_FONT
        label.halign = {"left": kdb.Text.HAlignLeft, "center": kdb.Text.HAlignCenter,
                        "right": kdb.Text.HAlignRight}[align]
        label.valign = kdb.Text.VAlignCenter
        self.layers[layer].insert(label)

    def text_width(self, string, size_um=TEXT_UM):
        return self.micron(0.8 * size_um * len(string))

    def render(self, path, target, width_px):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-font", str(SANS_FONT))
        view.set_config("text-lazy-rendering", "false")
        cellview = view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, pattern, width, line_style in self.styles:
            properties = klay.LayerPropertiesNode()
            properties.source_layer = number
            properties.source_datatype = 0
            properties.source_cellview = cellview
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = width
            properties.line_style = line_style
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        box = kdb.DBox(target.left / self.um, target.bottom / self.um, target.right / self.um, target.top / self.um)
        height_px = int(round(width_px * box.height() / box.width()))
        view.save_image_with_options(path, width_px, height_px, 0, 3, 0, box, False)
        return height_px


def cell_density(block, core, bin_size):
    columns = core.width() // bin_size + 1
    rows = core.height() // bin_size + 1
    area = [[0] * columns for _ in range(rows)]
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced() or master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        count += 1
        rect = inst.getBBox()
        height = rect.yMax() - rect.yMin()
        row = min(rows - 1, max(0, ((rect.yMin() + rect.yMax()) // 2 - core.bottom) // bin_size))

        # Split the cell across the bins it spans
        x = rect.xMin()
        while x < rect.xMax():
            column = min(columns - 1, max(0, (x - core.left) // bin_size))
            end = min(rect.xMax(), core.left + (column + 1) * bin_size)
            if end <= x:
                end = rect.xMax()
            area[row][column] += (end - x) * height
            x = end
    return area, count


def draw_density(picture, block, core):
    bin_size = picture.micron(DENSITY_BIN_UM)
    area, count = cell_density(block, core, bin_size)
    levels = [kdb.Region() for _ in DENSITY_LEVELS]
    for row, values in enumerate(area):
        for column, value in enumerate(values):
            share = value / (bin_size * bin_size)
            if share < 0.05:
                continue
            level = next(index for index, (limit, _) in enumerate(DENSITY_LEVELS) if share < limit)
            x = core.left + column * bin_size
            y = core.bottom + row * bin_size
            levels[level].insert(kdb.Box(x, y, min(x + bin_size, core.right), min(y + bin_size, core.top)))
    for index, region in enumerate(levels):
        picture[f"density{index}"].insert(region.merged())
    return count


def draw_keepouts(picture, block):
    blockages = [box_of(blockage.getBBox()) for blockage in block.getBlockages()]
    for blockage in blockages:
        picture["keepout"].insert(blockage)
        center = blockage.center()
        size = f"{blockage.width() / picture.um:.0f} x {blockage.height() / picture.um:.0f} um"
        for offset, line in ((2.5, "PLL keep-out"), (-2.5, size)):
            y = center.y + picture.micron(offset)
            half = picture.text_width(line, 2.6) // 2 + picture.micron(0.8)
            picture["backing"].insert(kdb.Box(center.x - half, y - picture.micron(2),
                                              center.x + half, y + picture.micron(2)))
            picture.text("labels", line, center.x, y, 2.6, "center")
    return blockages


def draw_macros(picture, block):
    kinds = defaultdict(list)
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        kind = next(name for name, pattern, _, _ in MACRO_KINDS if fnmatch.fnmatch(inst.getName(), pattern))
        kinds[kind].append(inst)
        rect = box_of(inst.getBBox())
        picture[kind].insert(rect)

        # Name the macro by its wrapper instance (u_fifos.u_ul_ram0.u_macro is u_ul_ram0)
        parts = inst.getName().replace("\\", "").split(".")
        name = parts[-2] if len(parts) > 1 else parts[-1]
        upright = rect.height() > rect.width()
        size = min(TEXT_UM, 0.4 * min(rect.width(), rect.height()) / picture.um)
        picture.text("labels", name, rect.center().x, rect.center().y, size, "center", rotate=upright)
    return kinds


def clock_trunk(block, port_name):
    port = block.findBTerm(port_name)
    if port is None or port.getNet() is None:
        return [], [], []

    def output_net(inst):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                return iterm.getNet()
        return None

    def is_buffer(inst):
        master = inst.getMaster().getName()
        return inst.getName().startswith("clkbuf") or master.startswith(("BUF", "INV"))

    def is_gate(inst):
        return inst.getMaster().getName().startswith("ICG")

    # Walk the buffer tree from the port
    tree = {}
    pending = [port.getNet()]
    while pending:
        net = pending.pop()
        sinks = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
        tree[net.getName()] = (net, sinks)
        for inst in sinks:
            child = output_net(inst) if is_buffer(inst) else None
            if child is not None and child.getName() not in tree:
                pending.append(child)

    def feeds_tree(inst):
        if is_gate(inst):
            return True
        child = output_net(inst) if is_buffer(inst) else None
        return child is not None and any(is_buffer(sink) or is_gate(sink) for sink in tree[child.getName()][1])

    # Keep the nets that lead to further buffers or gates, so the leaf level stays out
    nets, buffers, gates = [], {}, {}
    for net, sinks in tree.values():
        inner = [inst for inst in sinks if feeds_tree(inst)]
        if not inner:
            continue
        nets.append(net)
        for inst in inner:
            (gates if is_gate(inst) else buffers)[inst.getName()] = inst
    return nets, list(buffers.values()), list(gates.values())


def wire_paths(net):
    wire = net.getWire()
    if wire is None:
        return []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
    points_steps = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
    paths, points = [], []
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in starts:
            if len(points) > 1:
                paths.append(points)
            points = []
        elif step in points_steps:
            x, y = decoder.getPoint()[:2]
            if not points or points[-1] != (x, y):
                points.append((x, y))
    if len(points) > 1:
        paths.append(points)
    return paths


def draw_trunk(picture, block, clock):
    nets, buffers, gates = clock_trunk(block, clock)
    width = picture.micron(0.5)
    segments = 0
    for net in nets:
        for points in wire_paths(net):
            picture["trunk"].insert(kdb.Path([kdb.Point(x, y) for x, y in points], width))
            segments += 1
    marker = picture.micron(1.2)
    for inst in buffers:
        center = box_of(inst.getBBox()).center()
        picture["buffers"].insert(kdb.Box(center, center).enlarged(marker, marker))
    for inst in gates:
        picture["gates"].insert(diamond(box_of(inst.getBBox()).center(), picture.micron(2.2)))
    log(f"{clock} trunk: {len(nets)} nets, {segments} wire paths, {len(buffers)} buffers, {len(gates)} clock gates")
    if not nets:
        log(f"warning: no {clock} trunk found")
    elif segments == 0:
        log(f"warning: the {clock} trunk has no routed wires")


def pin_side(rect, die):
    distances = {
        "west": rect.xMin() - die.left,
        "east": die.right - rect.xMax(),
        "south": rect.yMin() - die.bottom,
        "north": die.top - rect.yMax(),
    }
    return min(distances, key=distances.get)


def draw_pins(picture, block, die):
    tick = picture.micron(2.5)
    half = picture.micron(0.12)
    pins = defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        group = next(index for index, (_, patterns, _) in enumerate(PIN_GROUPS)
                     if any(fnmatch.fnmatch(bterm.getName(), pattern) for pattern in patterns))
        for bpin in bterm.getBPins():
            rect = box_of(bpin.getBBox())
            side = pin_side(bpin.getBBox(), die)
            center = rect.center()
            pins[group].append((side, center))
            layer = f"pins{group}"
            if side == "west":
                picture[layer].insert(kdb.Box(die.left - tick, center.y - half, die.left, center.y + half))
            elif side == "east":
                picture[layer].insert(kdb.Box(die.right, center.y - half, die.right + tick, center.y + half))
            elif side == "south":
                picture[layer].insert(kdb.Box(center.x - half, die.bottom - tick, center.x + half, die.bottom))
            else:
                picture[layer].insert(kdb.Box(center.x - half, die.top, center.x + half, die.top + tick))

    # Label each run of eight or more pins, and the largest run of each group
    labels = []
    for group, group_pins in pins.items():
        if not PIN_GROUPS[group][0]:
            continue
        by_side = defaultdict(list)
        for side, center in group_pins:
            by_side[side].append(center.y if side in ("west", "east") else center.x)
        for side, positions in by_side.items():
            positions.sort()
            runs = [[positions[0]]]
            for position in positions[1:]:
                if position - runs[-1][-1] > picture.micron(12):
                    runs.append([])
                runs[-1].append(position)
            largest = max(runs, key=len)
            for run in runs:
                if len(run) >= 8 or run is largest:
                    labels.append((side, (run[0] + run[-1]) // 2, group))

    # Push apart labels that would overlap along the west and east edges
    pitch = picture.micron(TEXT_UM * 1.4)
    for side in ("west", "east", "north", "south"):
        end = None
        placed = sorted((label for label in labels if label[0] == side), key=lambda label: label[1])
        for _, position, group in placed:
            lines = PIN_GROUPS[group][0]
            layer = f"pins{group}"
            if side in ("north", "south"):
                y = die.top + tick + picture.micron(3) if side == "north" else die.bottom - tick - picture.micron(3)
                picture.text(layer, " ".join(lines), position, y, align="center")
                continue
            extent = len(lines) * pitch
            start = position - extent // 2 if end is None else max(position - extent // 2, end)
            end = start + extent + picture.micron(1)
            x = die.left - tick - picture.micron(1.5) if side == "west" else die.right + tick + picture.micron(1.5)
            for index, line in enumerate(lines):
                y = start + extent - int((index + 0.5) * pitch)
                picture.text(layer, line, x, y, align="right" if side == "west" else "left")
    return sum(len(group_pins) for group_pins in pins.values())


def draw_dimensions(picture, die, below, right):
    thin = picture.micron(0.15)
    serif = picture.micron(2)
    um = picture.um
    picture["dimensions"].insert(kdb.Box(die.left, below - thin, die.right, below + thin))
    picture["dimensions"].insert(kdb.Box(right - thin, die.bottom, right + thin, die.top))
    for x in (die.left, die.right):
        picture["dimensions"].insert(kdb.Box(x - thin, below - serif, x + thin, below + serif))
    for y in (die.bottom, die.top):
        picture["dimensions"].insert(kdb.Box(right - serif, y - thin, right + serif, y + thin))
    picture.text("labels", f"{die.width() / um:.2f} um", die.center().x, below - picture.micron(3.5), align="center")
    picture.text("labels", f"{die.height() / um:.2f} um", right + picture.micron(3.5), die.center().y,
                 align="center", rotate=True)


def draw_legend(picture, left, top, entries):
    column_width = picture.micron(160)
    row_pitch = picture.micron(6.5)
    rows = (len(entries) + 1) // 2
    swatch_width = picture.micron(8)
    swatch_height = picture.micron(4)
    for index, (string, draw) in enumerate(entries):
        x = left + (index // rows) * column_width
        y = top - (index % rows) * row_pitch
        draw(kdb.Box(x, y - swatch_height // 2, x + swatch_width, y + swatch_height // 2))
        picture.text("labels", string, x + swatch_width + picture.micron(2.5), y)
    return top - rows * row_pitch


def main():
    parser = argparse.ArgumentParser(description="Draw the layout picture of a routed block.")
    parser.add_argument("design", nargs="?", default="build/flow/final.odb", help="routed .odb or .def")
    parser.add_argument("--out", default="build/layout.png")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--clock", default="clk_core", help="clock port whose trunk is drawn")
    options = parser.parse_args(sys.argv[1:])

    database, block = read_design(options.design)
    um = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    if die.empty() or die.width() == 0:
        fail(f"{options.design} has no die area")
    log(f"{block.getName()}: die {die.width() / um:.2f} x {die.height() / um:.2f} um, "
        f"core {core.width() / um:.2f} x {core.height() / um:.2f} um")

    # Set up the layers, bottom first
    picture = Picture(um)
    for index, (_, color) in enumerate(DENSITY_LEVELS):
        picture.add_layer(f"density{index}", color)
    picture.add_layer("core", 0xffffff, 0x808080, pattern=HOLLOW, line_style=DASHED)
    picture.add_layer("die", 0xffffff, 0x202020, pattern=HOLLOW, width=2)
    picture.add_layer("keepout", KEEPOUT_COLOR, KEEPOUT_COLOR, pattern=HATCHED, width=2)
    for name, _, fill, frame in MACRO_KINDS:
        picture.add_layer(name, fill, frame, width=2)
    picture.add_layer("trunk", TRUNK_COLOR)
    picture.add_layer("buffers", TRUNK_COLOR, 0x400000)
    picture.add_layer("gates", GATE_COLOR, 0x400030)
    for index, (_, _, color) in enumerate(PIN_GROUPS):
        picture.add_layer(f"pins{index}", color)
    picture.add_layer("dimensions", 0x404040)
    picture.add_layer("backing", 0xffffff)
    picture.add_layer("labels", TEXT_COLOR)

    # Shade the standard-cell density
    cell_count = draw_density(picture, block, core)
    if cell_count == 0:
        fail(f"{options.design} has no placed standard cells")
    log(f"{cell_count} standard cells, fillers and taps left out")

    # Hatch the keep-out
    blockages = draw_keepouts(picture, block)
    log(f"{len(blockages)} placement blockage(s)")

    # Outline and name the macros
    macros = draw_macros(picture, block)
    log(f"{sum(len(insts) for insts in macros.values())} macros: "
        + ", ".join(f"{len(insts)} {kind}" for kind, insts in macros.items()))

    # Draw the clock trunk
    draw_trunk(picture, block, options.clock)

    # Mark the pins
    pin_count = draw_pins(picture, block, die)
    if pin_count == 0:
        fail(f"{options.design} has no signal pins")
    log(f"{pin_count} signal pins")

    # Outline and dimension the die and core
    picture["core"].insert(core)
    picture["die"].insert(die)
    below = die.bottom - picture.micron(14)
    right = die.right + picture.micron(48)
    draw_dimensions(picture, die, below, right)

    # Add the legend and the source
    left = die.left - picture.micron(52)
    marker = picture.micron(1.2)
    entries = []
    for kind, _, _, _ in MACRO_KINDS:
        if kind in macros:
            master = macros[kind][0].getMaster().getName()
            entries.append((f"{kind} ({len(macros[kind])} x {master})", picture[kind].insert))
    entries.append(("PLL keep-out (placement blockage)", picture["keepout"].insert))

    def density_swatch(box):
        step = box.width() // len(DENSITY_LEVELS)
        for index in range(len(DENSITY_LEVELS)):
            picture[f"density{index}"].insert(kdb.Box(box.left + index * step, box.bottom,
                                                      box.left + (index + 1) * step, box.top))

    bounds = ", ".join(f"{limit * 100:.0f}" for limit, _ in DENSITY_LEVELS[:-1])
    entries.append((f"cell area per {DENSITY_BIN_UM} um bin, steps at {bounds}%", density_swatch))
    entries.append((f"{options.clock} trunk wires",
                    lambda box: picture["trunk"].insert(kdb.Box(box.left, box.center().y - picture.micron(0.25),
                                                                box.right, box.center().y + picture.micron(0.25)))))
    entries.append((f"{options.clock} buffer (clkbuf_*)",
                    lambda box: picture["buffers"].insert(kdb.Box(box.center(), box.center()).enlarged(marker, marker))))
    entries.append(("clock gate (ICG, *.u_cell)",
                    lambda box: picture["gates"].insert(diamond(box.center(), picture.micron(2.2)))))
    entries.append((f"die {die.width() / um:.2f} x {die.height() / um:.2f} um", picture["die"].insert))
    entries.append((f"core {core.width() / um:.2f} x {core.height() / um:.2f} um", picture["core"].insert))
    legend_bottom = draw_legend(picture, left, below - picture.micron(12), entries)
    caption = legend_bottom - picture.micron(2)
    picture.text("labels", f"{block.getName()} from {options.design}", left, caption)

    # Render
    target = kdb.Box(left - picture.micron(3), caption - picture.micron(5),
                     right + picture.micron(8), die.top + picture.micron(12))
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    if os.path.exists(options.out):
        os.remove(options.out)
    height_px = picture.render(options.out, target, options.width)
    if not os.path.isfile(options.out) or os.path.getsize(options.out) == 0:
        fail(f"{options.out} was not written")
    log(f"wrote {options.out} ({options.width} x {height_px} px, {os.path.getsize(options.out) / 1000:.0f} kB)")


main()
