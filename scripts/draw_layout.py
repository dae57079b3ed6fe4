#!/usr/bin/env python3
"""Record pictures of the layout."""

import argparse
import collections
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Unit classes, first match on the cell name wins. Every unit instance of the
# top module must fall in exactly one class.
UNITS = [
    ("rotation unit", 0x1f77b4, r"u_rotation\."),
    ("activation ingress", 0x17becf, r"u_act_ingress\."),
    ("activation buffer", 0x98df8a, r"u_act_buffer\."),
    ("sign store", 0xbcbd22, r"u_sign_store\."),
    ("code ingress", 0xff7f0e, r"u_code_ingress\."),
    ("code buffer", 0xffbb78, r"u_code_buffer\."),
    ("sweep control", 0x8c564b, r"u_sweep_control\."),
    ("code decoders", 0xe377c2, r"u_dot_array\.group\[\d+\]\.lanes\.weights\["),
    ("dot-product array", 0x2ca02c, r"u_dot_array\."),
    ("row accumulator", 0xd62728, r"u_row_accumulator\."),
    ("result queue", 0x9467bd, r"u_result_queue\."),
    ("pass-through pipe", 0xf2c500, r"u_passthrough\."),
    ("AHB slave, bridge, registers", 0x7b4173, r"u_(ahb|bridge|csr)\."),
    ("reset synchronizers", 0x000000, r"u_(core|fabric)_reset\."),
]
CLOCK_TREE = ("clock buffers and gates", 0x5a5a5a)
HOLD = ("hold buffers", 0xb4b4b4)
UNASSIGNED = ("no unit found", 0xff00ff)

# Port groups by name, with their colours
PORT_GROUPS = [
    ("act_*", r"act_", 0xe07b00),
    ("pt_in, pt_out", r"pt_(in|out)\[", 0x2e8b57),
    ("code_*", r"code_", 0x1f77b4),
    ("res_*", r"res_", 0xc0392b),
    ("ahb_*", r"ahb_", 0x8e44ad),
    ("scan_*", r"scan_", 0x606060),
    ("clocks, resets", r"(core|fabric)_(clk|rst_n)$", 0x000000),
]

# Memory tags of the floorplan
MEMORY_TAGS = [
    (r"u_code_buffer\.bank\[(\d+)\]\.", "CB{}"),
    (r"u_sign_store\.", "SS"),
    (r"u_act_buffer\.g_macro\[(\d+)\]\.", "AB{}"),
]

# Picture scales in um a pixel, each giving about 1000 pixels across. KLayout's
# default font is a bitmap font of fixed size, 8 pixels a character and 20
# pixels a line, so texts are laid out in pixels.
UNITS_SCALE = 0.32
CLOCK_SCALE = 0.26
PATH_SCALE = 0.34
CHARACTER = 8
LINE = 20
MAX_BYTES = 300_000
FAINT = 0xdcdcdc


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_table(path, columns, numbers=()):
    """Rows of a tab-separated file as dicts, with the given columns exactly"""
    if not path.is_file():
        fail(f"missing {path}")
    rows = []
    with path.open() as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path}: header {header}, expected {columns}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
            row = dict(zip(columns, fields))
            for column in numbers:
                try:
                    row[column] = float(row[column])
                except ValueError:
                    fail(f"{path}:{number}: {column} '{row[column]}' is not a number")
            rows.append(row)
    print(f"draw_layout: read {len(rows)} rows from {path.name}")
    return rows


def read_block(path):
    block = {row["key"]: row["value"] for row in read_table(path, ["key", "value"])}
    for key in ("database", "die", "corner", "mode", "parasitics", "clocks", "slack_ps", "startpoint", "endpoint"):
        if key not in block:
            fail(f"{path}: no {key}")
    try:
        block["die"] = [float(value) for value in block["die"].split()]
        block["slack_ps"] = float(block["slack_ps"])
    except ValueError:
        fail(f"{path}: die '{block['die']}' or slack '{block['slack_ps']}' is not numeric")
    if len(block["die"]) != 4:
        fail(f"{path}: die '{block['die']}' is not four numbers")
    return block


def unit_instances(rtl):
    """Unit instance names of the top module"""
    if not rtl.is_file():
        fail(f"missing {rtl}")
    text = rtl.read_text()
    names = re.findall(r"^\s*[a-z_]\w*\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", text, re.M)
    if not names:
        fail(f"no unit instances found in {rtl}")
    return names


def check_units(instances):
    for instance in instances:
        matches = {label for label, _, pattern in UNITS if re.match(pattern, instance + ".")}
        if len(matches) != 1:
            fail(f"unit instance {instance} falls in {len(matches)} picture classes")
    print(f"draw_layout: {len(instances)} unit instances in {len(UNITS)} classes")


def spread(units, voters, counted_by, order):
    """Give each cell without a unit the one held by most of its voters, round by round"""
    frontier = {index for index, unit in enumerate(units) if unit in order}
    rounds = 0
    while frontier:
        candidates = {other for index in frontier for other in counted_by[index] if units[other] is None}
        found = {}
        for index in candidates:
            votes = collections.Counter(units[other] for other in voters[index] if units[other] in order)
            if votes:
                found[index] = min(votes, key=lambda label: (-votes[label], order[label]))
        for index, unit in found.items():
            units[index] = unit
        frontier = set(found)
        rounds += bool(found)
    return rounds


def assign_units(cells, nets):
    """Unit of every cell, from its name or its nets.

    Registers, clock gates and a few other cells keep their unit instance in
    their names after flat synthesis. Most units register their outputs, so
    logic belongs to the registers that it feeds: in each round, every cell
    without a unit takes the unit held by most of the loads on its output
    nets, counting only loads whose unit is known, until a round assigns no
    cell. Counting every cell on the nets instead would hand the logic behind
    a unit's output registers to that unit, such as the dot-product array's
    products behind the activation buffer's read registers. The cells left
    over (port buffers, logic that feeds only memories or ports) then take the
    unit held by most of the cells on all their nets, in the same way. Clock
    nets do not count, and scan inputs count only in this second pass. Ties
    go to the unit listed first. Hold buffers take part like any cell and are
    drawn in their own class afterwards, as are the clock-tree cells.
    """
    patterns = [(label, re.compile(pattern)) for label, _, pattern in UNITS]
    units = [None] * len(cells)
    for index, cell in enumerate(cells):
        if cell["kind"] not in ("buffer", "gate"):
            units[index] = next((label for label, pattern in patterns if pattern.match(cell["name"])), None)
    named = sum(unit is not None for unit in units)

    # Build the load, driver and neighbour lists
    loads = [[] for _ in cells]
    drivers = [[] for _ in cells]
    neighbours = [[] for _ in cells]
    for row in nets:
        try:
            driver = [int(row["driver"])] if row["driver"] else []
            sinks = [int(value) for value in row["loads"].split(",") if value]
            scan = [int(value) for value in row["scan_loads"].split(",") if value]
        except ValueError:
            fail(f"nets.tsv: net {row['net']} has a driver or load that is not a cell index")
        if any(index >= len(cells) for index in driver + sinks + scan):
            fail(f"nets.tsv: net {row['net']} names a cell beyond the {len(cells)} read")
        for index in driver:
            loads[index].extend(sinks)
        for index in sinks:
            drivers[index].extend(driver)
        members = driver + sinks + scan
        for index in members:
            neighbours[index].extend(other for other in members if other != index)

    # Spread the units back from the loads, then over all nets
    order = {label: rank for rank, (label, _, _) in enumerate(UNITS)}
    rounds = spread(units, loads, drivers, order)
    by_loads = sum(unit is not None for unit in units) - named
    late_rounds = spread(units, neighbours, neighbours, order)
    by_nets = sum(unit is not None for unit in units) - named - by_loads
    clock_kinds = ("buffer", "gate")
    missing = [index for index, unit in enumerate(units) if unit is None and cells[index]["kind"] not in clock_kinds]
    print(f"draw_layout: {named} cells named after their unit, {by_loads} assigned by their loads in {rounds} "
          f"rounds, {by_nets} by all their nets in {late_rounds} rounds, {len(missing)} left without a unit")
    if missing:
        print("draw_layout: cells without a unit, such as "
              + ", ".join(cells[index]["name"] for index in missing[:5]))

    # Class the clock-tree cells, the hold buffers and any cell left over
    for index, cell in enumerate(cells):
        if cell["kind"] in clock_kinds:
            units[index] = CLOCK_TREE[0]
        elif cell["kind"] == "hold":
            units[index] = HOLD[0]
        elif units[index] is None:
            units[index] = UNASSIGNED[0]
    return units


def memory_tag(name):
    for pattern, tag in MEMORY_TAGS:
        match = re.match(pattern, name)
        if match:
            return tag.format(*match.groups())
    fail(f"memory {name} has no floorplan tag")


class Canvas:
    """Boxes, lines and texts on named layers, drawn in the order of first use"""

    def __init__(self, scale):
        self.scale = scale
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = {}
        self.extent = db.DBox()

    def pixels(self, count):
        return count * self.scale

    def layer(self, name, colour, hollow=False, text=False):
        if name not in self.layers:
            index = self.layout.layer(len(self.layers) + 1, 0, name)
            self.layers[name] = (index, colour, hollow, text)
        return self.layers[name][0]

    def box(self, name, colour, x0, y0, x1, y1, hollow=False):
        shape = db.DBox(x0, y0, x1, y1)
        self.top.shapes(self.layer(name, colour, hollow)).insert(shape)
        self.extent += shape

    def line(self, name, colour, points, width):
        path = db.DPath([db.DPoint(x, y) for x, y in points], width)
        self.top.shapes(self.layer(name, colour)).insert(path)
        self.extent += path.bbox()

    def text(self, name, colour, x, y, string, align="left", middle=False, backdrop=None):
        """Place a text by the start, centre or end of its box, and by its bottom or middle"""
        width = self.pixels(CHARACTER * len(string) + 3)
        left = {"left": x, "centre": x - width / 2, "right": x - width}[align]
        bottom = y - self.pixels(LINE) / 2 if middle else y
        outline = db.DBox(left, bottom, left + width, bottom + self.pixels(LINE))
        if backdrop is not None:
            self.top.shapes(self.layer(backdrop, 0xffffff)).insert(outline.enlarged(self.pixels(2), 0))
        # The font draws its glyphs from about 2 pixels over the anchor
        anchor = db.DVector(left, bottom - self.pixels(1))
        self.top.shapes(self.layer(name, colour, text=True)).insert(db.DText(string, db.DTrans(anchor)))
        self.extent += outline
        return outline

    def render(self, path, margin=8):
        """Write the picture, and check that nothing meets its edge"""
        frame = self.extent.enlarged(self.pixels(margin), self.pixels(margin))
        width = round(frame.width() / self.scale)
        height = round(frame.height() / self.scale)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for name, (index, colour, hollow, text) in self.layers.items():
            properties = lay.LayerPropertiesNode()
            properties.source_layer_index = index
            properties.name = name
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 1 if hollow else 0
            # A text layer of zero width drops the dot that marks each text's origin
            properties.width = 0 if text else 1
            view.insert_layer(view.end_layers(), properties)
        view.zoom_box(frame)
        image = view.get_pixels_with_options(width, height, 0, 1, 0, frame)

        # Check the two outer rows and columns for drawn pixels
        touched = 0
        for column in range(width):
            for row in (0, 1, height - 2, height - 1):
                touched += image.pixel(column, row) & 0xffffff != 0xffffff
        for row in range(height):
            for column in (0, 1, width - 2, width - 1):
                touched += image.pixel(column, row) & 0xffffff != 0xffffff
        if touched:
            fail(f"{path.name}: {touched} drawn pixels on the picture's edge")

        image.write_png(str(path))
        size = path.stat().st_size
        if size > MAX_BYTES:
            fail(f"{path.name} is {size} bytes, over {MAX_BYTES}")
        print(f"draw_layout: wrote {path} ({width} x {height} px, {size // 1000} kB)")


def draw_cells(canvas, cells, name, colour, indices=None):
    for index in range(len(cells)) if indices is None else indices:
        cell = cells[index]
        canvas.box(name, colour, cell["x0"], cell["y0"], cell["x1"], cell["y1"])


def draw_memories(canvas, memories, colour=0x202020):
    for memory in memories:
        canvas.box("memories", colour, memory["x0"], memory["y0"], memory["x1"], memory["y1"], hollow=True)


def draw_memory_tags(canvas, memories, colour=0x202020, backdrop=None):
    for memory in memories:
        x = (memory["x0"] + memory["x1"]) / 2
        y = (memory["y0"] + memory["y1"]) / 2
        canvas.text("memory tags", colour, x, y, memory_tag(memory["name"]), align="centre", middle=True,
                    backdrop=backdrop)


def draw_die(canvas, die):
    canvas.box("die", 0x000000, *die, hollow=True)


def nearest_edge(x, y, die):
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def draw_pin_edges(canvas, pins, die):
    """A bar along the edge for each port group, the longest nearest the die"""
    spans = {}
    for pin in pins:
        group = next((label for label, pattern, _ in PORT_GROUPS if re.match(pattern, pin["name"])), None)
        if group is None:
            fail(f"port {pin['name']} belongs to no port group")
        x = (pin["x0"] + pin["x1"]) / 2
        y = (pin["y0"] + pin["y1"]) / 2
        edge = nearest_edge(x, y, die)
        along = x if edge in ("north", "south") else y
        low, high, names = spans.get((edge, group), (along, along, collections.Counter()))
        names[re.sub(r"\[\d+\]$", "", pin["name"])] += 1
        spans[(edge, group)] = (min(low, along), max(high, along), names)

    colours = {label: colour for label, _, colour in PORT_GROUPS}
    bar = canvas.pixels(4)
    pitch = canvas.pixels(4 + 3 + LINE + 2)
    for edge in ("north", "south", "west", "east"):
        groups = sorted((group for side, group in spans if side == edge),
                        key=lambda group: spans[(edge, group)][0] - spans[(edge, group)][1])
        for lane, group in enumerate(groups):
            low, high, names = spans[(edge, group)]
            low, high = low - 0.5, high + 0.5
            count = sum(names.values())
            listed = ", ".join(sorted(names)) if len(names) <= 4 and edge in ("north", "south") else group
            label = f"{listed} ({count})"
            layer = f"pins {group}"
            near = canvas.pixels(3) + lane * pitch
            middle = (low + high) / 2
            if edge == "north":
                canvas.box(layer, colours[group], low, die[3] + near, high, die[3] + near + bar)
                canvas.text(f"{layer} text", colours[group], middle, die[3] + near + bar, label, align="centre")
            elif edge == "south":
                canvas.box(layer, colours[group], low, die[1] - near - bar, high, die[1] - near)
                canvas.text(f"{layer} text", colours[group], middle, die[1] - near - bar - canvas.pixels(LINE), label,
                            align="centre")
            elif edge == "west":
                canvas.box(layer, colours[group], die[0] - near - bar, low, die[0] - near, high)
                canvas.text(f"{layer} text", colours[group], die[0] - near - bar - canvas.pixels(3), middle, label,
                            align="right", middle=True)
            else:
                canvas.box(layer, colours[group], die[2] + near, low, die[2] + near + bar, high)
                canvas.text(f"{layer} text", colours[group], die[2] + near + bar + canvas.pixels(3), middle, label,
                            middle=True)


def draw_legend(canvas, columns, left):
    """Columns of (swatch, colour, text) entries under the picture"""
    top = canvas.extent.bottom - canvas.pixels(12)
    swatch = canvas.pixels(12)
    x = left
    for entries in columns:
        widest = 0.0
        for row, (kind, colour, label) in enumerate(entries):
            if kind == "gap":
                continue
            y = top - (row + 1) * canvas.pixels(LINE + 2)
            name = f"legend {label}"
            low = y + canvas.pixels(4)
            if kind in ("box", "frame"):
                canvas.box(name, colour, x, low, x + swatch, low + swatch, hollow=kind == "frame")
            elif kind == "line":
                canvas.line(name, colour, [(x, low + swatch / 2), (x + swatch, low + swatch / 2)], canvas.pixels(3))
            outline = canvas.text("legend text", 0x000000, x + swatch + canvas.pixels(6), y, label)
            widest = max(widest, outline.right - x)
        x += widest + canvas.pixels(30)


def draw_title(canvas, die, lines):
    """Title lines over everything drawn so far"""
    y = canvas.extent.top + canvas.pixels(8)
    for line in reversed(lines):
        canvas.text("title", 0x000000, die[0], y, line)
        y += canvas.pixels(LINE + 2)


def source_name(block):
    """Results folder and file of the database, which name the run"""
    path = pathlib.Path(block["database"])
    return f"{path.parent.name}/{path.name}"


def memory_entries(memories, colour):
    return [("frame", colour, f"{memory_tag(memory['name'])} {memory['name']} ({memory['master']})")
            for memory in sorted(memories, key=lambda memory: memory_tag(memory["name"]))]


def picture_units(cells, units, memories, pins, block, path):
    canvas = Canvas(UNITS_SCALE)
    die = block["die"]
    counts = collections.Counter(units)
    by_unit = collections.defaultdict(list)
    for index, unit in enumerate(units):
        by_unit[unit].append(index)
    classes = [(label, colour) for label, colour, _ in UNITS]
    extra = [CLOCK_TREE, HOLD, UNASSIGNED]
    for label, colour in classes + extra:
        draw_cells(canvas, cells, label, colour, by_unit[label])
    draw_die(canvas, die)
    draw_memories(canvas, memories)
    draw_memory_tags(canvas, memories)
    draw_pin_edges(canvas, pins, die)
    draw_title(canvas, die, [f"gemv_slice, standard cells by unit ({len(cells):,} cells)",
                             f"{source_name(block)}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um"])
    first = [("box", colour, f"{label} ({counts[label]:,})") for label, colour in classes if counts[label]]
    second = [("box", colour, f"{label} ({counts[label]:,})") for label, colour in extra if counts[label]]
    second += [("gap", None, "")] + memory_entries(memories, 0x202020)
    draw_legend(canvas, [first, second], die[0])
    canvas.render(path)


def picture_clock(cells, clock_rows, memories, block, path):
    canvas = Canvas(CLOCK_SCALE)
    die = block["die"]
    draw_cells(canvas, cells, "placement", FAINT)
    draw_die(canvas, die)
    draw_memories(canvas, memories, colour=0x909090)

    # Wires to the registers and memories, then the tree of buffers and gates
    rows = [row for row in clock_rows if row["clock"] == "core_clk"]
    if not rows:
        fail("no core_clk rows in clock.tsv")
    leaf_colour, tree_colour, buffer_colour, gate_colour = 0x9ecae1, 0x08519c, 0x08306b, 0xe6550d
    root_colour = 0xcb181d
    for kinds, layer, colour, width in ((("register", "memory"), "leaf wires", leaf_colour, 0.6),
                                        (("buffer", "gate"), "tree wires", tree_colour, 1.0)):
        for row in rows:
            if row["sink_kind"] in kinds:
                canvas.line(layer, colour, [(row["driver_x"], row["driver_y"]), (row["sink_x"], row["sink_y"])],
                            canvas.pixels(width))
    for kind, colour, half in (("buffer", buffer_colour, canvas.pixels(2)), ("gate", gate_colour, canvas.pixels(5))):
        for row in rows:
            if row["sink_kind"] == kind:
                canvas.box(f"{kind}s", colour, row["sink_x"] - half, row["sink_y"] - half,
                           row["sink_x"] + half, row["sink_y"] + half)

    # Root port, under the south edge
    roots = {(row["driver_x"], row["driver_y"]) for row in rows if row["driver_kind"] == "port"}
    if len(roots) != 1:
        fail(f"core_clk has {len(roots)} root ports in clock.tsv")
    root_x, root_y = roots.pop()
    edge = nearest_edge(root_x, root_y, die)
    if edge != "south":
        fail(f"core_clk root at ({root_x}, {root_y}) is on the {edge} edge, not the south edge")
    canvas.box("root", root_colour, root_x - canvas.pixels(6), die[1] - canvas.pixels(14), root_x + canvas.pixels(6),
               die[1])
    canvas.text("root text", root_colour, root_x, die[1] - canvas.pixels(14 + LINE), "core_clk", align="centre")
    draw_memory_tags(canvas, memories, colour=0x606060, backdrop="tag backdrops")

    kinds = collections.Counter(row["sink_kind"] for row in rows)
    levels = round(max(row["level"] for row in rows))
    draw_title(canvas, die, [f"gemv_slice, core_clk tree, {levels} levels from the port to the deepest register",
                             f"{source_name(block)}, wires drawn straight from driver to sink"])
    draw_legend(canvas, [[
        ("box", buffer_colour, f"clock buffers ({kinds['buffer']:,})"),
        ("box", gate_colour, f"clock gates, ICG ({kinds['gate']:,})"),
        ("box", root_colour, "root port core_clk"),
    ], [
        ("line", tree_colour, "wires to buffers and gates"),
        ("line", leaf_colour, f"wires to {kinds['register']:,} registers and {kinds['memory']} memories"),
        ("box", FAINT, "other cells"),
    ]], die[0])
    canvas.render(path)


def draw_path(canvas, layer, cells, path_rows, names, colours, place=lambda x, y: (x, y)):
    """The path's cells, the line through its pins and its end points, through a placement map"""
    path_colour, cell_colour, start_colour, end_colour = colours
    canvas.line(f"{layer} line", path_colour, [place(row["x"], row["y"]) for row in path_rows], canvas.pixels(2))
    half = canvas.pixels(3)
    for name in names:
        cell = cells[name]
        x0, y0 = place(cell["x0"], cell["y0"])
        x1, y1 = place(cell["x1"], cell["y1"])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        canvas.box(f"{layer} cells", cell_colour, min(x0, x - half), min(y0, y - half), max(x1, x + half),
                   max(y1, y + half))
    for row, colour, label in ((path_rows[0], start_colour, "start"), (path_rows[-1], end_colour, "end")):
        x, y = place(row["x"], row["y"])
        half = canvas.pixels(6)
        canvas.box(f"{layer} {label}", colour, x - half, y - half, x + half, y + half)


def picture_path(cells, path_rows, memories, block, path):
    canvas = Canvas(PATH_SCALE)
    die = block["die"]
    by_name = {cell["name"]: cell for cell in cells}
    names = []
    for row in path_rows:
        if row["cell"] and row["cell"] not in names:
            if row["cell"] not in by_name:
                fail(f"path cell {row['cell']} is not in cells.tsv")
            names.append(row["cell"])
    colours = (0xcb181d, 0x67000d, 0x238b45, 0x2171b5)
    path_colour, cell_colour, start_colour, end_colour = colours

    # Path over the faint placement
    draw_cells(canvas, cells, "placement", FAINT)
    draw_die(canvas, die)
    draw_memories(canvas, memories, colour=0x909090)
    draw_path(canvas, "path", by_name, path_rows, names, colours)
    draw_memory_tags(canvas, memories, colour=0x606060, backdrop="tag backdrops")

    # Magnify a short path beside the die
    reach = db.DBox()
    for row in path_rows:
        reach += db.DPoint(row["x"], row["y"])
    reach = reach.enlarged(2.0, 2.0)
    reach = reach.enlarged(max(0.0, 10.0 - reach.width()) / 2, max(0.0, 10.0 - reach.height()) / 2)
    if reach.width() < 0.4 * (die[2] - die[0]) and reach.height() < 0.6 * (die[3] - die[1]):
        factor = min(70.0 / reach.width(), (die[3] - die[1]) / reach.height(), 12.0)
        left = die[2] + canvas.pixels(40)
        top = die[3]

        def place(x, y):
            return left + (x - reach.left) * factor, top - (reach.top - y) * factor

        canvas.box("magnified area", 0x000000, reach.left, reach.bottom, reach.right, reach.top, hollow=True)
        for cell in cells:
            clipped = db.DBox(cell["x0"], cell["y0"], cell["x1"], cell["y1"]) & reach
            if not clipped.empty() and clipped.area() > 0:
                canvas.box("magnified placement", FAINT, *place(clipped.left, clipped.bottom),
                           *place(clipped.right, clipped.top))
        for memory in memories:
            clipped = db.DBox(memory["x0"], memory["y0"], memory["x1"], memory["y1"]) & reach
            if not clipped.empty() and clipped.area() > 0:
                canvas.box("magnified memories", 0x909090, *place(clipped.left, clipped.bottom),
                           *place(clipped.right, clipped.top), hollow=True)
        draw_path(canvas, "magnified path", by_name, path_rows, names, colours, place)
        canvas.box("magnified frame", 0x000000, *place(reach.left, reach.bottom), *place(reach.right, reach.top),
                   hollow=True)
        canvas.text("magnified text", 0x000000, left, top + canvas.pixels(4),
                    f"framed area, {factor:.0f} times larger")

    # Name the end points over and under the path
    span = db.DBox()
    for row in path_rows:
        span += db.DPoint(row["x"], row["y"])
    for row, colour, label, bottom in ((path_rows[0], start_colour, "start", span.top + canvas.pixels(10)),
                                       (path_rows[-1], end_colour, "end", span.bottom - canvas.pixels(10 + LINE))):
        text = f"{label} {row['pin']}"
        width = canvas.pixels(CHARACTER * len(text) + 3)
        left = min(max(row["x"] - width / 2, die[0] + canvas.pixels(4)), die[2] - width - canvas.pixels(4))
        canvas.text(f"{label} text", colour, left, bottom, text, backdrop="label backdrops")

    heading = f"gemv_slice, worst setup path, slack {block['slack_ps']:+.1f} ps"
    if block["parasitics"] != "extraction":
        heading = "Trial: " + heading
    draw_title(canvas, die, [heading, f"{source_name(block)}, {block['mode']} mode at {block['corner']}, "
                                      f"{block['clocks']} clocks, parasitics from {block['parasitics']}"])
    delay = path_rows[-1]["arrival_ps"] - path_rows[0]["arrival_ps"]
    draw_legend(canvas, [[
        ("box", start_colour, f"startpoint {block['startpoint']}"),
        ("box", end_colour, f"endpoint {block['endpoint']}"),
        ("box", cell_colour, f"{len(names)} cells, {delay:.1f} ps from the start pin to the end pin"),
        ("line", path_colour, "path through the cell pins in order"),
    ]], die[0])
    canvas.render(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", type=pathlib.Path, help="folder written by scripts/layout_data.tcl")
    parser.add_argument("out", type=pathlib.Path, help="folder for the pictures")
    parser.add_argument("--rtl", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "rtl" / "gemv_slice.sv")
    args = parser.parse_args()

    # Read the data
    block = read_block(args.data / "block.tsv")
    cells = read_table(args.data / "cells.tsv", ["index", "name", "master", "x0", "y0", "x1", "y1", "kind"],
                       ["x0", "y0", "x1", "y1"])
    for number, cell in enumerate(cells):
        if cell["index"] != str(number):
            fail(f"cells.tsv row {number + 2} has index {cell['index']}")
        if cell["kind"] not in ("logic", "register", "buffer", "gate", "hold"):
            fail(f"cells.tsv row {number + 2} has kind {cell['kind']}")
    nets = read_table(args.data / "nets.tsv", ["net", "driver", "loads", "scan_loads"])
    memories = read_table(args.data / "memories.tsv", ["name", "master", "x0", "y0", "x1", "y1", "orientation"],
                          ["x0", "y0", "x1", "y1"])
    pins = read_table(args.data / "pins.tsv", ["name", "direction", "x0", "y0", "x1", "y1"], ["x0", "y0", "x1", "y1"])
    clock_rows = read_table(args.data / "clock.tsv",
                            ["clock", "level", "driver_kind", "driver", "driver_x", "driver_y",
                             "sink_kind", "sink", "sink_x", "sink_y"],
                            ["level", "driver_x", "driver_y", "sink_x", "sink_y"])
    path_rows = read_table(args.data / "path.tsv", ["order", "pin", "cell", "master", "x", "y", "arrival_ps"],
                           ["x", "y", "arrival_ps"])

    # Assign the units
    check_units(unit_instances(args.rtl))
    units = assign_units(cells, nets)

    # Draw
    args.out.mkdir(parents=True, exist_ok=True)
    picture_units(cells, units, memories, pins, block, args.out / "layout_units.png")
    picture_clock(cells, clock_rows, memories, block, args.out / "clock_tree.png")
    picture_path(cells, path_rows, memories, block, args.out / "worst_setup_path.png")


if __name__ == "__main__":
    main()
