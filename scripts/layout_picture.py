# Layout picture by unit

import argparse
import math
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# Units by top-level instance, in data-flow order
UNITS = [
    ("input", "Input stage", ["u_input"], 0x17BECF),
    ("correlator", "Pilot correlator", ["u_correlator"], 0x1F77B4),
    ("acquisition", "Acquisition control", ["u_acquisition"], 0xBCBD22),
    ("tracker", "Phase trackers", ["g_tracker"], 0xFF7F0E),
    ("header", "Header decoder", ["u_header_decoder"], 0x2CA02C),
    ("framing", "Framing", ["u_framing"], 0xE377C2),
    ("buffer", "Superframe buffer", ["u_frame_buffer"], 0x9467BD),
    ("registers", "Register file", ["u_registers"], 0x8C564B),
    ("port", "Register port and bridge", ["u_reg_port", "u_reg_bridge"], 0xD8A657),
    ("clocking", "Clock muxes and resets",
     ["u_clock_mux", "u_reg_clock_select", "u_core_reset_sync", "u_reg_reset_sync",
      "u_reg_core_reset_sync", "u_reg_power_on_sync"], 0xD62728),
]
SHORT_CAPTIONS = {"port": "Register port"}
CLOCK_TREE = ("clock_tree", "Clock tree buffers", 0x3A3A3A)
UNTRACED = ("untraced", "Buffers of wide nets", 0xB0B0B0)
SPARE = ("spare", "Spare cells", 0xFFD700)

# Main data flow between units and the stream pins; the stream itself is dashed
FLOW = [
    ("s_axis", "input", False),
    ("input", "correlator", False),
    ("correlator", "acquisition", False),
    ("correlator", "tracker", False),
    ("acquisition", "header", False),
    ("tracker", "header", False),
    ("header", "framing", False),
    ("framing", "buffer", False),
    ("input", "buffer", True),
    ("buffer", "m_axis", False),
]

PIN_GROUPS = [
    ("s_axis", "S_AXIS"),
    ("m_axis", "M_AXIS"),
    ("reg_", "REG_*"),
    ("scan_", "SCAN_*"),
    ("clk_", "CLK_A, CLK_B"),
]

# Nets wider than this (clocks, scan enable, resets, selects) carry no unit
TRACE_FANOUT = 24
SPARE_PREFIX = "spare_"
CLUSTER_GAP = 5.0
TAP_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}


def progress(message):
    print(f"layout_picture: {message}", flush=True)


def fail(message):
    print(f"layout_picture: FAIL, {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def instance_of(name):
    # Return the top-level instance that names a cell, or None for the flow's own names
    if "." not in plain(name):
        return CLOCK_TREE[0] if name.startswith("clkbuf_") else None
    return plain(name).split(".", 1)[0]


def unit_of(instance):
    if instance in (CLOCK_TREE[0], UNTRACED[0], SPARE[0]):
        return instance
    base = re.sub(r"\[\d+\]$", "", instance)
    for key, _, prefixes, _ in UNITS:
        if base in prefixes:
            return key
    return UNTRACED[0]


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    macro = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, classes


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "blockages": [], "components": [],
              "pins": [], "nets": []}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not stripped:
                continue

            # Header statements and section starts
            if section is None:
                words = stripped.split()
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [tuple(map(int, p)) for p in POINT.findall(stripped)]
                elif words[0] == "ROW":
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]),
                                           int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            # Keep a net's connections, which stand ahead of its first option
            if section == "NETS":
                if stripped.startswith("- "):
                    statement = stripped
                elif statement and stripped.startswith("("):
                    statement += " " + stripped
                else:
                    continue
                if "+" in statement or statement.endswith(";"):
                    head = re.split(r"\s\+\s|;", statement, 1)[0]
                    design["nets"].append([c for c, _ in CONNECTION.findall(head) if c != "PIN"])
                    statement = ""
                continue

            # Collect the other sections' statements whole
            statement = stripped if stripped.startswith("- ") else statement + " " + stripped
            if not statement.endswith(";"):
                continue
            words = statement.split()
            if section == "COMPONENTS":
                place = PLACE.search(statement)
                if place:
                    design["components"].append((words[1], words[2], int(place.group(1)),
                                                 int(place.group(2)), place.group(3)))
            elif section == "PINS":
                place = PLACE.search(statement)
                if place and "SPECIAL" not in words:
                    design["pins"].append((words[1], int(place.group(1)), int(place.group(2))))
            elif section == "BLOCKAGES" and "PLACEMENT" in words:
                design["blockages"].append([tuple(map(int, p)) for p in POINT.findall(statement)])
            statement = ""

    for key in ("units", "die"):
        if design[key] is None:
            fail(f"no {key.upper()} statement in {path}")
    if not design["components"]:
        fail(f"no placed components in {path}")
    return design


def trace(labels, nets):
    # Give each unnamed cell the instance that most of its labelled neighbours have, ring by ring
    traced = [net for net in nets if 2 <= len(net) <= TRACE_FANOUT]
    rounds = 0
    while True:
        votes = {}
        for net in traced:
            known = [labels[m] for m in net if labels[m]]
            if not known or len(known) == len(net):
                continue
            for member in net:
                if labels[member] is None:
                    tally = votes.setdefault(member, {})
                    for instance in known:
                        tally[instance] = tally.get(instance, 0) + 1
        if not votes:
            return rounds
        for member, tally in votes.items():
            labels[member] = max(sorted(tally), key=lambda instance: tally[instance])
        rounds += 1


def clusters(points, gap):
    # Join points closer than the gap into islands, on a grid of that pitch
    parent = list(range(len(points)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    grid = {}
    for index, (x, y) in enumerate(points):
        grid.setdefault((int(x // gap), int(y // gap)), []).append(index)
    for (column, row), members in grid.items():
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in grid.get((column + dx, row + dy), []):
                    for index in members:
                        x, y = points[index]
                        other_x, other_y = points[other]
                        if math.hypot(x - other_x, y - other_y) <= gap:
                            parent[root(index)] = root(other)
    groups = {}
    for index in range(len(points)):
        groups.setdefault(root(index), []).append(index)
    return sorted(groups.values(), key=len, reverse=True)


def anchor(points, pitch=4.0, radius=8.0):
    # Take the unit's centroid where it lies within the unit, else its densest spot
    bins = {}
    for x, y in points:
        key = (int(x // pitch), int(y // pitch))
        bins[key] = bins.get(key, 0) + 1

    def density(cx, cy):
        reach = int(radius // pitch) + 1
        column, row = int(cx // pitch), int(cy // pitch)
        return sum(bins.get((column + dx, row + dy), 0)
                   for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1))

    mean = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    peak = max(bins, key=lambda key: (density((key[0] + 0.5) * pitch, (key[1] + 0.5) * pitch), key))
    peak = ((peak[0] + 0.5) * pitch, (peak[1] + 0.5) * pitch)
    cx, cy = mean if density(*mean) >= 0.5 * density(*peak) else peak
    near = [(x, y) for x, y in points if math.hypot(x - cx, y - cy) <= radius]
    return sum(x for x, _ in near) / len(near), sum(y for _, y in near) / len(near)


def edge(area, ux, uy):
    # Distance from a box's centre to its edge along a direction
    half_width = area.width() / 2000
    half_height = area.height() / 2000
    reaches = [half_width / abs(ux) if ux else math.inf, half_height / abs(uy) if uy else math.inf]
    return min(reaches)


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.taken = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, pattern=0, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, pattern, width))
        return self.layout.layer(number, 0)

    def box(self, target, x1, y1, x2, y2):
        self.top.shapes(target).insert(db.DBox(x1, y1, x2, y2).to_itype(self.layout.dbu))

    def text(self, string, x, y, height, align="left", angle=0):
        # Return the string's polygons with the given cap height in um
        shape = self.font.text(string.upper(), self.layout.dbu, height / 0.7)
        width = shape.bbox().width() * self.layout.dbu
        dx = {"left": 0, "centre": -width / 2, "right": -width}[align]
        shape.move(round(dx * 1000), 0)
        return shape.transformed(db.ICplxTrans(1, angle, False, round(x * 1000), round(y * 1000)))

    def label(self, string, places, height, label_layer, halo_layer, align="centre", angle=0,
              inside=None):
        # Put the label at the first place where it meets no other label, within the given box
        for x, y in places:
            shape = self.text(string, x, y, height, align, angle)
            if inside:
                bounds = inside.to_itype(self.layout.dbu)
                dx = max(0, bounds.left - shape.bbox().left) - max(0, shape.bbox().right - bounds.right)
                dy = max(0, bounds.bottom - shape.bbox().bottom) - max(0, shape.bbox().top - bounds.top)
                shape.move(dx, dy)
            area = shape.bbox().enlarged(600)
            if not any(area.overlaps(other) for other in self.taken):
                break
        self.taken.append(area)
        self.top.shapes(halo_layer).insert(shape.sized(500))
        self.top.shapes(label_layer).insert(shape)
        return area

    def arrow(self, x1, y1, x2, y2, width=0.7, head=3.0, dashed=False):
        length = math.hypot(x2 - x1, y2 - y1)
        ux, uy = (x2 - x1) / length, (y2 - y1) / length
        bx, by = x2 - ux * head, y2 - uy * head
        shape = db.Region()
        steps = [(0.0, length - head)]
        if dashed:
            steps = [(s, min(s + 2.5, length - head)) for s in
                     [i * 4.0 for i in range(int((length - head) // 4.0) + 1)]]
        for start, end in steps:
            if end > start:
                path = db.DPath([db.DPoint(x1 + ux * start, y1 + uy * start),
                                 db.DPoint(x1 + ux * end, y1 + uy * end)], width)
                shape.insert(path.to_itype(self.layout.dbu))
        side = head * 0.6
        shape.insert(db.DPolygon([db.DPoint(x2, y2), db.DPoint(bx - uy * side, by + ux * side),
                                  db.DPoint(bx + uy * side, by - ux * side)]).to_itype(self.layout.dbu))
        return shape

    def render(self, path, area, width, threads):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("drawing-workers", str(threads))
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, pattern, line in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, area, False)
        return height


def main():
    parser = argparse.ArgumentParser(description="Picture of a placed or routed DEF by unit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--eco-cells", default=os.environ.get("PICTURE_ECO_CELLS", ""),
                        help="file of ECO instance names, one a line")
    parser.add_argument("--marked-label", default=os.environ.get("PICTURE_MARKED_LABEL", "ECO cells"),
                        help="legend of the cells that --eco-cells lists")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    start = time.time()

    # Read the views
    sizes, classes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    scale = 1.0 / design["units"]
    progress(f"read {len(design['components'])} components, {len(design['nets'])} nets and "
             f"{len(design['pins'])} pins in {time.time() - start:.1f} s")
    missing = sorted({master for _, master, _, _, _ in design["components"] if master not in sizes})
    if missing:
        fail(f"no LEF size for {len(missing)} masters, such as {missing[0]}")

    # Keep logic cells and macros, without fillers and taps
    cells = []
    macros = []
    for name, master, x, y, orient in design["components"]:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x * scale, y * scale, x * scale + width, y * scale + height)
        if classes.get(master, "").startswith("BLOCK"):
            macros.append((name, box))
        elif classes.get(master, "CORE") not in TAP_CLASSES:
            cells.append((name, box))
    index_of = {name: index for index, (name, _) in enumerate(cells)}
    centres = [((x1 + x2) / 2, (y1 + y2) / 2) for _, (x1, y1, x2, y2) in cells]

    # Label cells by name, then trace the unnamed logic through its nets, past the spare cells
    labels = [instance_of(name) for name, _ in cells]
    named = sum(1 for label in labels if label)
    spare = [i for i, (name, _) in enumerate(cells) if name.startswith(SPARE_PREFIX)]
    for index in spare:
        labels[index] = SPARE[0]
    nets = [[index_of[m] for m in net if m in index_of and not m.startswith(SPARE_PREFIX)]
            for net in design["nets"]]
    unknown = sorted({label for label in labels if label and unit_of(label) == UNTRACED[0]})
    if unknown:
        fail(f"{len(unknown)} top-level instances belong to no unit, such as {unknown[0]}")
    empty = [caption for key, caption, _, _ in UNITS
             if not any(label and unit_of(label) == key for label in labels)]
    if empty:
        fail(f"no cell is named for {len(empty)} units, such as {empty[0]}")
    rounds = trace(labels, nets)
    labels = [label or UNTRACED[0] for label in labels]
    units = [unit_of(label) for label in labels]
    progress(f"{len(cells)} cells, {named} named by unit, the rest traced in {rounds} rounds")

    # Find the clock mux cells, spare islands and ECO cells
    mux = [i for i, (name, _) in enumerate(cells) if name.startswith("u_clock_mux.")]
    mux_groups = [[mux[i] for i in group] for group in clusters([centres[i] for i in mux], CLUSTER_GAP)]
    # An island is the cells that share a spare_NN_ prefix; other spare names cluster by place
    named = {}
    loose = []
    for index in spare:
        match = re.match(r"(spare_\d+)_", cells[index][0])
        if match:
            named.setdefault(match.group(1), []).append(index)
        else:
            loose.append(index)
    islands = list(named.values())
    islands += [[loose[i] for i in group] for group in clusters([centres[i] for i in loose], CLUSTER_GAP)]
    eco = []
    if args.eco_cells:
        wanted = []
        with open(args.eco_cells) as listing:
            for line in listing:
                name = line.split("#", 1)[0].strip()
                if name:
                    wanted.append(plain(name))
        by_plain_name = {plain(name): index for index, (name, _) in enumerate(cells)}
        absent = [name for name in wanted if name not in by_plain_name]
        if absent:
            fail(f"{len(absent)} of {len(wanted)} ECO cells are not in the layout, such as {absent[0]}")
        eco = [by_plain_name[name] for name in wanted]
    progress(f"{len(mux)} clock mux cells, {len(spare)} spare cells in {len(islands)} islands, "
             f"{len(eco)} ECO cells")

    # Set up the layers, bottom first
    picture = Picture()
    rows_layer = picture.layer(0xEBEBEB)
    notch_layer = picture.layer(0xA0A0A0, 0x808080, pattern=5)
    unit_layers = {key: picture.layer(colour) for key, _, _, colour in UNITS}
    unit_layers[CLOCK_TREE[0]] = picture.layer(CLOCK_TREE[2])
    unit_layers[UNTRACED[0]] = picture.layer(UNTRACED[2])
    unit_layers[SPARE[0]] = picture.layer(SPARE[2])
    macro_layer = picture.layer(0xF4F0FA, 0x4B2C73, width=2)
    die_layer = picture.layer(0xFFFFFF, 0x000000, pattern=1, width=2)
    island_layer = picture.layer(0xFFFFFF, 0x000000, pattern=1, width=3)
    mux_layer = picture.layer(0xFFFFFF, 0xD62728, pattern=1, width=3)
    eco_layer = picture.layer(0xFFFFFF, 0xFF00FF, pattern=1, width=2)
    arrow_halo_layer = picture.layer(0xFFFFFF)
    arrow_layer = picture.layer(0x20205A)
    pin_layer = picture.layer(0x000000)
    halo_layer = picture.layer(0xFFFFFF)
    label_layer = picture.layer(0x000000)

    # Draw the outline, rows and notch
    die_width = design["die"][-1][0] * scale
    die_height = design["die"][-1][1] * scale
    picture.box(die_layer, 0, 0, die_width, die_height)
    rows = db.Region()
    for site, x, y, count, step in design["rows"]:
        if site not in sizes:
            fail(f"no LEF size for site {site}")
        rows.insert(db.DBox(x * scale, y * scale, (x + count * step) * scale, y * scale + sizes[site][1])
                    .to_itype(picture.layout.dbu))
    picture.top.shapes(rows_layer).insert(rows.merged())
    core = db.DBox(1.0, 1.0, die_width - 1.0, die_height - 1.0)
    for points in design["blockages"]:
        xs, ys = [x * scale for x, _ in points], [y * scale for _, y in points]
        picture.box(notch_layer, min(xs), min(ys), max(xs), max(ys))

    # Draw the cells by unit, and the SRAMs
    counts = {}
    for (name, box), unit in zip(cells, units):
        picture.box(unit_layers[unit], *box)
        counts[unit] = counts.get(unit, 0) + 1
    for name, (x1, y1, x2, y2) in macros:
        picture.box(macro_layer, x1, y1, x2, y2)
        bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        caption = f"SRAM {bank.group(1)}" if bank else name
        picture.label(caption, [((x1 + x2) / 2, (y1 + y2) / 2 - 1.5)], 3.0, label_layer, halo_layer)

    # Mark the clock mux, spare islands and ECO cells
    def frame(target, group, margin, least):
        # Frame a group of cells, at least the given size so that a lone cell shows
        x1 = min(cells[i][1][0] for i in group) - margin
        y1 = min(cells[i][1][1] for i in group) - margin
        x2 = max(cells[i][1][2] for i in group) + margin
        y2 = max(cells[i][1][3] for i in group) + margin
        grow_x = max(0.0, least - (x2 - x1)) / 2
        grow_y = max(0.0, least - (y2 - y1)) / 2
        x1, y1, x2, y2 = x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y
        picture.box(target, x1, y1, x2, y2)
        return x1, y1, x2, y2

    mux_box = None
    for group in mux_groups:
        box = frame(mux_layer, group, 1.0, 2.5)
        mux_box = mux_box or box
    for island in islands:
        frame(island_layer, island, 1.0, 4.0)
    for index in eco:
        frame(eco_layer, [index], 0.8, 3.0)

    # Draw the pins and name their groups outside the core
    groups = {}
    for name, x, y in design["pins"]:
        x, y = x * scale, y * scale
        picture.box(pin_layer, x - 0.6, y - 0.6, x + 0.6, y + 0.6)
        for prefix, _ in PIN_GROUPS:
            if name.startswith(prefix):
                groups.setdefault(prefix, []).append((x, y))
    places = {}
    pin_label = None
    for prefix, caption in PIN_GROUPS:
        if prefix not in groups:
            continue
        x = sum(p[0] for p in groups[prefix]) / len(groups[prefix])
        y = sum(p[1] for p in groups[prefix]) / len(groups[prefix])
        places[prefix.rstrip("_")] = (x, y)
        if x < 2:
            picture.label(caption, [(-2.0, y)], 2.6, label_layer, halo_layer, angle=90)
        elif x > die_width - 2:
            picture.label(caption, [(die_width + 5.0, y)], 2.6, label_layer, halo_layer, angle=90)
        elif y < 2:
            picture.label(caption, [(x, -5.0)], 2.6, label_layer, halo_layer)
        else:
            pin_label = (caption, min(p[0] for p in groups[prefix]), y)
    if mux_box:
        x1, y1, x2, y2 = mux_box
        picture.label("CLOCK MUX", [(x2 + 1.5, y2 + 1.5), (x2 + 1.5, y1 - 4.0), (x1 - 1.5, y1 - 4.0)],
                      2.6, label_layer, halo_layer, align="left")
    if pin_label:
        caption, x, y = pin_label
        picture.label(caption, [(x, y + 3.0 + dy) for dy in (0, 5, 10)] + [(x, y - 6.0)],
                      2.6, label_layer, halo_layer, align="left")

    # Name each unit on its own cells
    areas = {}
    for key, caption, _, _ in UNITS:
        points = [centres[i] for i, unit in enumerate(units) if unit == key]
        if key == "clocking" or not points:
            continue
        x, y = anchor(points)
        caption = SHORT_CAPTIONS.get(key, caption)
        areas[key] = picture.label(caption, [(x, y - 1.4 + dy) for dy in (0, 5, -5, 10, -10, 15, -15)],
                                   2.8, label_layer, halo_layer, inside=core)
    for key, (x, y) in places.items():
        areas[key] = db.DBox(x, y, x, y).to_itype(picture.layout.dbu)

    # Draw the data flow from label to label
    flow = db.Region()
    for source, target, dashed in FLOW:
        if source not in areas or target not in areas:
            continue
        x1, y1 = areas[source].center().x / 1000, areas[source].center().y / 1000
        x2, y2 = areas[target].center().x / 1000, areas[target].center().y / 1000
        length = math.hypot(x2 - x1, y2 - y1)
        ux, uy = (x2 - x1) / length, (y2 - y1) / length
        begin = edge(areas[source], ux, uy) + 0.8
        end = edge(areas[target], ux, uy) + 0.8
        if length - begin - end < 6:
            continue
        flow += picture.arrow(x1 + ux * begin, y1 + uy * begin, x2 - ux * end, y2 - uy * end,
                              dashed=dashed)
    picture.top.shapes(arrow_halo_layer).insert(flow.sized(350))
    picture.top.shapes(arrow_layer).insert(flow)

    # Draw the legend beside the die
    left = die_width + 14
    line = die_height - 5
    title = args.title or f"{design.get('name', '')} {os.path.basename(args.def_file)}"
    picture.top.shapes(label_layer).insert(picture.text(title, left, line, 3.4))
    line -= 6
    picture.top.shapes(label_layer).insert(
        picture.text(f"{len(cells):,} cells and {len(macros)} SRAMs", left, line, 2.6))
    line -= 9
    entries = [(key, caption) for key, caption, _, _ in UNITS] + [CLOCK_TREE[:2], UNTRACED[:2]]
    for key, caption in entries:
        picture.box(unit_layers[key], left, line, left + 5, line + 3.4)
        picture.top.shapes(label_layer).insert(
            picture.text(f"{caption} {counts.get(key, 0):,}", left + 7, line + 0.3, 2.6))
        line -= 5.6
    line -= 2
    marks = [
        ([macro_layer], "SRAM macro"),
        ([mux_layer], "Clock mux cells"),
        ([unit_layers[SPARE[0]], island_layer],
         f"Spare islands {len(islands)}, {len(spare)} cells" if islands else "Spare islands, none"),
        ([eco_layer], f"{args.marked_label} {len(eco)}" if eco else f"{args.marked_label}, none listed"),
        ([notch_layer], "Notch, clock generation"),
    ]
    for targets, caption in marks:
        for target in targets:
            picture.box(target, left, line, left + 5, line + 3.4)
        picture.top.shapes(label_layer).insert(picture.text(caption, left + 7, line + 0.3, 2.6))
        line -= 5.6
    picture.top.shapes(arrow_layer).insert(picture.arrow(left, line + 1.7, left + 5.5, line + 1.7))
    picture.top.shapes(label_layer).insert(picture.text("Data flow", left + 7, line + 0.3, 2.6))
    line -= 5.6
    picture.top.shapes(arrow_layer).insert(picture.arrow(left, line + 1.7, left + 5.5, line + 1.7,
                                                         head=2.0, dashed=True))
    picture.top.shapes(label_layer).insert(
        picture.text("Stream into the delay line", left + 7, line + 0.3, 2.6))
    line -= 10
    for note in ("Flops carry their unit's name.", "Other cells take the unit of",
                 "the cells they connect to."):
        picture.top.shapes(label_layer).insert(picture.text(note, left, line, 2.2))
        line -= 4.4
    line -= 6
    picture.box(label_layer, left, line, left + 20, line + 0.8)
    picture.top.shapes(label_layer).insert(picture.text("20 um", left + 23, line - 0.6, 2.2))

    # Render
    area = db.DBox(-9, -10, left + 88, die_height + 3)
    if os.path.exists(args.out):
        os.remove(args.out)
    height = picture.render(args.out, area, args.width, args.threads)
    if not os.path.exists(args.out) or os.path.getsize(args.out) == 0:
        fail(f"no picture written to {args.out}")
    progress(f"wrote {args.out} ({args.width} x {height} px) in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
