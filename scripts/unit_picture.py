"""Placement picture of the top coloured by unit, and the top's cell count by unit."""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# Units by hierarchical prefix, the most specific first
UNITS = [
    ("u_engine.u_parser.", "u_parser", "#e6194b"),
    ("u_engine.u_table.", "u_table", "#f58231"),
    ("u_engine.u_dispatcher.", "u_dispatcher", "#d4b000"),
    ("u_engine.u_write_buffer.", "u_write_buffer", "#808000"),
    ("u_engine.u_crossbar.", "u_crossbar", "#3cb44b"),
    ("u_engine.u_slot_model.", "u_slot_model", "#00a0b0"),
    ("u_engine.u_staging.", "u_staging", "#4363d8"),
    ("u_engine.u_reply_buffer.", "u_reply_buffer", "#911eb4"),
    ("u_engine.u_reply_builder.", "u_reply_builder", "#f032e6"),
    ("u_engine.", "u_engine, rest", "#fabed4"),
    ("u_registers.", "u_registers", "#9a6324"),
    ("u_resets.", "u_resets", "#800000"),
    ("u_clocks.", "u_clocks", "#000075"),
]

# Cells that the layout flow adds, by name
ADDED = [
    ("clock tree", re.compile(r"^(clkbuf_|clock_|\w*_delay\d+$)"), "#000000"),
    ("hold buffers", re.compile(r"^hold\d+$"), "#a0a0a0"),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|max_length)\d+$"), "#c8c8c8"),
    ("port buffers", re.compile(r"^(input|output|scan_in_buffer)\d+$"), "#707070"),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
LANE = "bde_lane"
SRAM = "fakeram_256x128"
LANE_COLOUR = "#c6dbef"
SRAM_COLOUR = "#5a5a5a"
BACKGROUND = "#ffffff"
UNASSIGNED = "logic not traced to a unit"
UNASSIGNED_COLOUR = "#ffff00"

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
HEAD = re.compile(r"\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def plain(name):
    return name.strip().lstrip("\\")


def read_lef(paths):
    """Size and pin directions of every macro, pins by their name without an index."""
    macros = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for macro in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[re.sub(r"\[\d+\]$", "", pin.group(1))] = direction.group(1) if direction else "INOUT"
            macros[macro.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def read_netlist(path, macros):
    """Instances of a flat netlist as name -> (master, input nets, output nets)."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)
    instances = {}
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in KEYWORDS:
            continue
        head = HEAD.match(statement)
        if not head:
            continue
        master, name = head.group(1), plain(head.group(2))
        if master not in macros:
            sys.exit(f"unit picture: {path}: {name} is a {master}, which no LEF holds")
        directions = macros[master][2]
        inputs, outputs = [], []
        for pin, connection in PIN.findall(head.group(3)):
            nets = [plain(item) for item in connection.strip("{} \n").split(",")]
            nets = [net for net in nets if net and "'" not in net]
            if directions.get(pin) == "OUTPUT":
                outputs += nets
            elif directions.get(pin) == "INPUT":
                inputs += nets
        instances[name] = (master, inputs, outputs)
    if not instances:
        sys.exit(f"unit picture: {path} holds no instances")
    return instances


def named_unit(name):
    for prefix, label, _ in UNITS:
        if name.startswith(prefix):
            return label
    return None


def added_group(name):
    for label, pattern, _ in ADDED:
        if pattern.match(name):
            return label
    return None


def majority(labels):
    counts = collections.Counter(label for label in labels if label)
    if not counts:
        return None
    order = [label for _, label, _ in UNITS]
    return min(counts, key=lambda label: (-counts[label], order.index(label)))


def trace_units(instances):
    """Unit of every instance of the top.

    Registers, macros and the few named gates carry their unit in their
    name. An unnamed gate or buffer takes the unit that most of the cells it
    drives belong to, and failing that the unit of most of its drivers, so
    that logic goes with the registers it feeds.
    """
    units = {name: named_unit(name) for name in instances}
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (_, inputs, outputs) in instances.items():
        for net in outputs:
            drivers[net] = name
        for net in inputs:
            sinks[net].append(name)
    traced = [name for name in instances if units[name] is None and instances[name][0] not in (LANE, SRAM)]
    traced_set = set(traced)
    fanout = {name: sorted({sink for net in instances[name][2] for sink in sinks[net]}) for name in traced}
    fanin = {name: sorted({drivers[net] for net in instances[name][1] if net in drivers}) for name in traced}

    # backwards from the registers and macros
    waiting = {name: sum(1 for sink in fanout[name] if sink in traced_set) for name in traced}
    users = collections.defaultdict(list)
    for name in traced:
        for sink in fanout[name]:
            if sink in traced_set:
                users[sink].append(name)
    ready = collections.deque(name for name in traced if waiting[name] == 0)
    while ready:
        name = ready.popleft()
        units[name] = majority(units[sink] for sink in fanout[name])
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)

    # forwards from the drivers, for cells that feed only ports and lanes
    open_cells = [name for name in traced if units[name] is None]
    while open_cells:
        changed = False
        for name in open_cells:
            units[name] = majority(units[driver] for driver in fanin[name])
            changed |= units[name] is not None
        open_cells = [name for name in open_cells if units[name] is None]
        if not changed:
            break
    return units


def group_of(name, master, units):
    """Row of the count table: a unit, a group of added cells, or a macro."""
    if master in (LANE, SRAM):
        return master
    if PHYSICAL.match(master):
        return "taps and fill"
    return added_group(name) or units.get(name) or UNASSIGNED


def count_groups(instances, units, macros):
    """Cells, registers and cell area (um2) of each group."""
    counts = collections.Counter()
    registers = collections.Counter()
    area = collections.Counter()
    for name, (master, _, _) in instances.items():
        group = group_of(name, master, units)
        counts[group] += 1
        area[group] += macros[master][0] * macros[master][1]
        if named_unit(name) and master.startswith(("DFF", "SDF")):
            registers[group] += 1
    return counts, registers, area


def write_counts(path, columns, physical, physical_area):
    """One row a group, and cells, registers and area for each netlist."""
    rows = [label for _, label, _ in UNITS] + [UNASSIGNED] + [label for label, _, _ in ADDED]
    blank = f" {'':8s} {'':9s} {'':9s}"
    with open(path, "w") as table:
        table.write(f"{'':26s}" + "".join(f" {title:>28s}" for title, *_ in columns) + "\n")
        table.write(f"{'group':26s}" + f" {'cells':>8s} {'registers':>9s} {'um2':>9s}" * len(columns) + "\n")
        for row in rows:
            table.write(f"{row:26s}" + "".join(f" {counts[row]:8d} {registers[row]:9d} {area[row]:9.1f}"
                                                for _, counts, registers, area in columns) + "\n")
        table.write(f"{'standard cells':26s}" + "".join(
            f" {sum(counts[row] for row in rows):8d} {sum(registers[row] for row in rows):9d}"
            f" {sum(area[row] for row in rows):9.1f}" for _, counts, registers, area in columns) + "\n")
        for master in (LANE, SRAM):
            table.write(f"{master:26s}" + "".join(f" {counts[master]:8d} {'':9s} {area[master]:9.1f}"
                                                   for _, counts, _, area in columns) + "\n")
        for kind, number in sorted(physical.items()):
            table.write(f"{kind:26s}" + blank * (len(columns) - 1)
                        + f" {number:8d} {'':9s} {physical_area[kind]:9.1f}\n")


def read_def(path):
    """Die box and placed components of a DEF as (name, master, x, y, orientation), in um."""
    components = []
    scale = 1000.0
    die = None
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = [number / scale for number in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                break
        statement = ""
        for line in design:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            if place:
                components.append((words[1].replace("\\", ""), words[2], int(place.group(1)) / scale,
                                   int(place.group(2)) / scale, place.group(3)))
    if die is None or not components:
        sys.exit(f"unit picture: {path} has no die area or no placed components")
    return die, components


def colour(text):
    return int(text.lstrip("#"), 16)


def render(die, components, macros, units, image, width, legend_columns):
    """Cells as boxes on one layer a group, drawn by KLayout, then labels and legend by ImageMagick."""
    # one layer a group
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bde")
    # The clock tree is drawn last, over the units.
    buffers = [(label, shade) for label, _, shade in ADDED if label != "clock tree"]
    clock = [(label, shade) for label, _, shade in ADDED if label == "clock tree"]
    groups = [(LANE, LANE_COLOUR), (SRAM, SRAM_COLOUR)] + buffers
    groups += [(label, shade) for _, label, shade in UNITS] + [(UNASSIGNED, UNASSIGNED_COLOUR)] + clock
    layers = {label: layout.layer(number + 1, 0) for number, (label, _) in enumerate(groups)}
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.DBox(*die))
    labels = []
    used = set()
    for name, master, x, y, orientation in components:
        if PHYSICAL.match(master):
            continue
        cell_width, cell_height, _ = macros[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        group = group_of(name, master, units)
        used.add(group)
        top.shapes(layers[group]).insert(db.DBox(x, y, x + cell_width, y + cell_height))
        if master == LANE:
            labels.append((name, x + cell_width / 2, y + cell_height / 2, 0, "#202020"))
        elif master == SRAM:
            labels.append((named_unit(name), x + cell_width / 2, y + cell_height / 2, 90, "#ffffff"))

    # Cells smaller than a pixel still show as one pixel, so the sparse
    # logic of the spine looks denser than it is.
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for label, shade in groups + [("outline", "#404040")]:
        node = lay.LayerPropertiesNode()
        node.source_layer_index = outline if label == "outline" else layers[label]
        node.fill_color = colour(shade)
        node.frame_color = colour("#404040" if label in (LANE, SRAM, "outline") else shade)
        node.dither_pattern = 1 if label == "outline" else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    height = round(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.zoom_box(db.DBox(*die))

    with tempfile.TemporaryDirectory() as scratch:
        drawing = os.path.join(scratch, "cells.png")
        view.save_image(drawing, width, height)
        # labels and legend
        command = ["magick", drawing, "-font", "DejaVu-Sans", "-gravity", "Center"]
        for text, x, y, angle, ink in labels:
            across = ((x - die[0]) / (die[2] - die[0]) - 0.5) * width
            down = ((die[3] - y) / (die[3] - die[1]) - 0.5) * height
            command += ["-fill", ink, "-pointsize", "15" if angle == 0 else "11", "-annotate",
                        f"{angle}x{angle}{across:+.0f}{down:+.0f}", text]
        entries = [(label, shade) for label, shade in groups if label in used]
        rows = -(-len(entries) // legend_columns)
        step = 22
        command += ["-background", BACKGROUND, "-gravity", "North", "-extent", f"{width}x{height + 12 + rows * step}",
                    "-gravity", "NorthWest", "-pointsize", "13"]
        column_width = width // legend_columns
        for index, (label, shade) in enumerate(entries):
            left = (index // rows) * column_width + 10
            top_edge = height + 10 + (index % rows) * step
            command += ["-fill", shade, "-stroke", "#404040", "-draw",
                        f"rectangle {left},{top_edge} {left + 16},{top_edge + 14}",
                        "-stroke", "none", "-fill", "#202020", "-annotate", f"+{left + 24}+{top_edge - 1}", label]
        command += ["-colors", "64", "-define", "png:exclude-chunks=date,time",
                    "-set", "comment", "written by scripts/unit_picture.py", image]
        subprocess.run(command, check=True)


def draw(arguments):
    # netlist and placement
    macros = read_lef(arguments.lef)
    instances = read_netlist(arguments.netlist, macros)
    units = trace_units(instances)
    die, components = read_def(arguments.design)
    missing = [name for name, master, *_ in components if not PHYSICAL.match(master) and name not in instances]
    if missing:
        sys.exit(f"unit picture: {len(missing)} placed cells are not in {arguments.netlist}, such as {missing[0]}")

    # count table
    if arguments.counts:
        columns = []
        for column in arguments.column:
            title, _, path = column.partition("=")
            earlier = read_netlist(path, macros)
            columns.append((title, *count_groups(earlier, trace_units(earlier), macros)))
        columns.append(("final", *count_groups(instances, units, macros)))
        physical = collections.Counter()
        physical_area = collections.Counter()
        for _, master, *_ in components:
            if PHYSICAL.match(master):
                kind = "fill" if master.startswith(("FILLER", "DECAP")) else "taps and end caps"
                physical[kind] += 1
                physical_area[kind] += macros[master][0] * macros[master][1]
        write_counts(arguments.counts, columns, physical, physical_area)

    # picture
    if arguments.image:
        render(die, components, macros, units, arguments.image, arguments.width, 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="final DEF of the top")
    parser.add_argument("--netlist", required=True, help="final netlist of the top, as placed in the DEF")
    parser.add_argument("--column", action="append", default=[], metavar="TITLE=NETLIST",
                        help="earlier netlist of the top for the count table, such as synthesis=bde.v")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macros in the DEF")
    parser.add_argument("--image", help="PNG to write")
    parser.add_argument("--counts", help="count table to write")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    arguments = parser.parse_args()
    try:
        draw(arguments)
    except OSError as error:
        sys.exit(f"unit picture: {error.filename}: {error.strerror}")


if __name__ == "__main__":
    main()
