import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# the README shows the picture 480 px wide, and sizes below are in pixels at that width
SHOWN_WIDTH = 480
TEXT_PX = 10.0
SMALL_TEXT_PX = 9.5
DENSITY_STEPS = (0.05, 0.35, 0.65)

ROLES = [
    ("delay line", r"u_delay\.", "#f6c89f", "#b5651d"),
    ("hold", r"u_hold\.", "#d9c2e9", "#7d4a9e"),
    ("statistics even", r"u_stats\.u_even", "#b9d3f0", "#2a62a6"),
    ("statistics odd", r"u_stats\.u_odd", "#bfe5d3", "#207a55"),
    ("parameters", r"u_params\.", "#f3bcc3", "#ad2a3c"),
]


def fail(message):
    sys.exit(f"layout picture: {message}")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def read_def(path):
    design = {"components": {}, "blockages": [], "nets": {}, "rows": []}
    section = None
    statement = ""
    net = None
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section == "NETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    design["nets"][net] = []
                    stripped = stripped[2 + len(stripped.split()[1]):]
                if net is None:
                    if stripped.startswith("END NETS"):
                        section = None
                    continue
                head = re.split(r"(?:^|\s)\+|;", stripped)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    design["nets"][net].append((inst.replace("\\", ""), pin))
                if head != stripped:
                    net = None
                continue
            if not stripped:
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    x0, y0, x1, y1 = (int(value) for value in re.findall(r"-?\d+", stripped))
                    design["die"] = (x0, y0, x1, y1)
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
                    section = words[0]
                    statement = ""
                continue
            if words[0] == "END":
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if place:
                    design["components"][words[1].replace("\\", "")] = (
                        words[2], int(place.group(2)), int(place.group(3)), place.group(4))
            elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
                if " RECT " not in statement:
                    fail(f"a placement blockage in {path} is not a rectangle")
                numbers = [int(value) for value in re.findall(r"-?\d+", statement.split(" RECT ", 1)[1])]
                design["blockages"].append(tuple(numbers[:4]))
            statement = ""
    for key in ("units", "die"):
        if key not in design:
            fail(f"{path} has no {key.upper()} statement")
    if not design["rows"] or not design["components"] or not design["nets"]:
        fail(f"{path} lacks rows, components or nets")
    return design


masters = read_lef(os.environ["LEFS"].split())
design = read_def(os.environ["DEF"])
units = design["units"]
components = design["components"]


def outline(name):
    master, x, y, orientation = components[name]
    if master not in masters or masters[master]["size"] is None:
        fail(f"no LEF size for {master}")
    width, height = (round(size * units) for size in masters[master]["size"])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


die = db.Box(*design["die"])
row_levels = sorted({row[1] for row in design["rows"]})
core = db.Box(min(row[0] for row in design["rows"]), row_levels[0], max(row[2] for row in design["rows"]),
              row_levels[-1] + row_levels[1] - row_levels[0])

# macros by role
macros = {role[0]: [] for role in ROLES}
for name, (master, *_) in components.items():
    if masters.get(master, {}).get("class") != "BLOCK":
        continue
    role = next((role[0] for role in ROLES if re.match(role[1], name)), None)
    if role is None:
        fail(f"macro {name} ({master}) has no role")
    macros[role].append(outline(name))
for role, boxes in macros.items():
    if not boxes:
        fail(f"no {role} macro in the design")

# regions as the region report draws them
# the statistics rows bound the east part: the band between them, the rows themselves, and all west of them
middle = core.center().y
stats = macros["statistics even"] + macros["statistics odd"]
stats_left = min(box.left for box in stats)
band_bottom = max(box.top for box in stats if box.center().y < middle)
band_top = min(box.bottom for box in stats if box.center().y > middle)
regions = [
    ("west and center", db.Box(core.left, core.bottom, stats_left, core.top)),
    ("east band", db.Box(stats_left, band_bottom, core.right, band_top)),
    ("east rows", db.Box(stats_left, core.bottom, core.right, band_bottom)),
    ("east rows", db.Box(stats_left, band_top, core.right, core.top)),
]

# clock nodes
# each clock_node cell drives its node's gates, at times through the delay cells that the plan put behind it, so the
# gates are found by following buffers down from its output
pins = {}
for net, connections in design["nets"].items():
    for connection in connections:
        pins[connection] = net


def node_of(cell):
    nets = [pins.get((cell, "Y"))]
    gates = set()
    while nets:
        net = nets.pop()
        for inst, pin in design["nets"].get(net, []):
            master = components.get(inst, ("",))[0]
            if master.startswith("ICG") and pin == "CLK":
                gates.add(inst)
            elif master.startswith("BUF") and pin == "A":
                nets.append(pins.get((inst, "Y")))
    nodes = {re.sub(r"(\.div[24])?\.u_gate_(in|div2|div4)\.u_icg$", "", gate) for gate in gates}
    if len(nodes) != 1:
        fail(f"{cell} drives the gates of {len(nodes)} clock nodes")
    return nodes.pop()


def node_label(node):
    last = node.split(".")[-2] if node.endswith(".u_node") else node.split(".")[-1].replace("u_node_", "")
    return re.sub(r"\[(\d+)\]", r" \1", last.removeprefix("u_"))


node_cells = [name for name in components if re.fullmatch(r"clock_node_\d+", name)]
clock_nodes = []
for name in sorted(node_cells, key=lambda name: int(name.rsplit("_", 1)[1])):
    clock_nodes.append((node_label(node_of(name)), outline(name).center()))
if not clock_nodes:
    fail("no clock_node cells in the design")

# standard-cell density
bin_size = round(4 * units)
columns = math.ceil(core.width() / bin_size)
rows = math.ceil(core.height() / bin_size)
cell_area = [[0.0] * columns for _ in range(rows)]
for name, (master, *_) in components.items():
    if master not in masters:
        fail(f"no LEF for {master}")
    kind = masters[master]["class"]
    if not kind.startswith("CORE") or "SPACER" in kind or "WELLTAP" in kind:
        continue
    box = outline(name)
    column = min(columns - 1, max(0, (box.center().x - core.left) // bin_size))
    row = min(rows - 1, max(0, (box.center().y - core.bottom) // bin_size))
    cell_area[row][column] += box.area()

# picture frame
# the die fills the width less a margin, and a strip below it holds the legend
pixels = int(os.environ["PIXELS"])
margin = round(0.02 * die.width())
scale = (die.width() + 2 * margin) / pixels
shown = pixels / SHOWN_WIDTH


def size(shown_pixels):
    return round(shown_pixels * shown * scale)


text_height = size(TEXT_PX)
small_height = size(SMALL_TEXT_PX)
legend_height = round(2.6 * text_height)
frame = db.Box(die.left - margin, die.bottom - margin - legend_height, die.right + margin, die.top + margin)

layout = db.Layout()
layout.dbu = 1 / units
top = layout.create_cell("picture")
colors = []


def layer(color):
    colors.append(color)
    return top.shapes(layout.layer(len(colors), 0))


background = layer("#f4f4f2")
density_levels = [layer(color) for color in ("#e9e8e4", "#dcdad4", "#cdcac2")]
keepout = layer("#c9c9c4")
macro_fill = {role[0]: layer(role[2]) for role in ROLES}
macro_frame = {role[0]: layer(role[3]) for role in ROLES}
region_line = layer("#202020")
die_line = layer("#404040")
leader = layer("#202020")
marker_halo = layer("#ffffff")
marker = layer("#c00000")
label_halo = layer("#ffffff")
label_text = {}


def text_layer(color):
    if color not in label_text:
        label_text[color] = layer(color)
    return label_text[color]

generator = db.TextGenerator.default_generator()
glyph_height = generator.dheight() * 0.875


def ring(box, width):
    return db.Region(box.enlarged(width // 2, width // 2)) - db.Region(box.enlarged(-width // 2, -width // 2))


def dashed(boxes, width, dash):
    # a shared side is drawn once, and every side starts and ends on a dash, so that the corners are drawn
    sides = db.Edges()
    for box in boxes:
        for edge in db.Region(box).edges().each():
            sides.insert(edge if (edge.p1.x, edge.p1.y) < (edge.p2.x, edge.p2.y) else edge.swapped_points())
    half = width // 2
    dashes = db.Region()
    for side in sides.merged().each():
        span = side.length()
        count = max(1, round((span / dash + 1) / 2))
        for index in range(count):
            low = side.p1 + (side.p2 - side.p1) * (2 * index / (2 * count - 1))
            high = side.p1 + (side.p2 - side.p1) * ((2 * index + 1) / (2 * count - 1))
            dashes.insert(db.Box(min(low.x, high.x) - half, min(low.y, high.y) - half,
                                 max(low.x, high.x) + half, max(low.y, high.y) + half))
    return dashes.merged()


def text_shape(text, height):
    shape = generator.text(text.upper(), layout.dbu, height * layout.dbu / glyph_height)
    return shape.sized(round(height * 0.04))


# background and density
background.insert(core)
for row in range(rows):
    for column in range(columns):
        cell = db.Box(core.left + column * bin_size, core.bottom + row * bin_size,
                      min(core.right, core.left + (column + 1) * bin_size),
                      min(core.top, core.bottom + (row + 1) * bin_size))
        free = db.Region(cell)
        for boxes in macros.values():
            free -= db.Region(boxes)
        if free.area() == 0:
            continue
        density = cell_area[row][column] / free.area()
        level = sum(density > threshold for threshold in DENSITY_STEPS) - 1
        if level >= 0:
            density_levels[level].insert(free)

# soft keep-outs as hatching
stripes = db.Region()
pitch = size(4)
for offset in range(-frame.height(), frame.width(), pitch):
    stripes.insert(db.Polygon([db.Point(frame.left + offset, frame.bottom),
                               db.Point(frame.left + offset + pitch // 3, frame.bottom),
                               db.Point(frame.left + offset + pitch // 3 + frame.height(), frame.top),
                               db.Point(frame.left + offset + frame.height(), frame.top)]))
keepout.insert(db.Region([db.Box(*blockage) for blockage in design["blockages"]]) & stripes)

# macros
for role, boxes in macros.items():
    macro_fill[role].insert(db.Region(boxes))
    for box in boxes:
        macro_frame[role].insert(db.Region(box) - db.Region(box.enlarged(-size(1.2), -size(1.2))))

# regions
region_line.insert(dashed([box for name, box in regions], size(1.8), size(5)))
die_line.insert(ring(die, size(1.2)))

# labels
placed = []


def clear(box, avoid):
    return die.contains(box.p1) and die.contains(box.p2) and not any(box.overlaps(other) for other in avoid)


def put_label(text, height, color, centers, avoid=(), force=False):
    shape = text_shape(text, height)
    pad = round(height * 0.3)
    for center in centers:
        bounds = shape.bbox()
        box = bounds.moved(center.x - bounds.center().x, center.y - bounds.center().y).enlarged(pad, pad)
        if clear(box, list(placed) + list(avoid)) or force:
            break
    else:
        return None
    label_halo.insert(box)
    text_layer(color).insert(shape.moved(box.center().x - shape.bbox().center().x,
                                         box.center().y - shape.bbox().center().y))
    placed.append(box)
    return box


def pulled_into(box, bounds):
    dx = max(0, bounds.left - box.left) - max(0, box.right - bounds.right)
    dy = max(0, bounds.bottom - box.bottom) - max(0, box.top - bounds.top)
    return box.moved(dx, dy)


# macro labels, once for a compact group and else on each macro
for role, _, _, dark in ROLES:
    boxes = macros[role]
    group = db.Box()
    for box in boxes:
        group += box
    spots = [group] if group.area() <= 2 * sum(box.area() for box in boxes) else boxes
    for spot in spots:
        probe = text_shape(role, text_height).bbox().enlarged(round(text_height * 0.3), round(text_height * 0.3))
        probe = probe.moved(spot.center().x - probe.center().x, spot.center().y - probe.center().y)
        put_label(role, text_height, dark, [pulled_into(probe, die).center()], force=True)

# clock nodes, a dot on each node cell and its name beside it
dot = size(4.5)
dots = []
for label, center in clock_nodes:
    box = db.Box(center.x - dot // 2, center.y - dot // 2, center.x + dot // 2, center.y + dot // 2)
    marker_halo.insert(db.Polygon.ellipse(box.enlarged(size(1), size(1)), 24))
    marker.insert(db.Polygon.ellipse(box, 24))
    dots.append(box.enlarged(size(1), size(1)))

for label, center in clock_nodes:
    shape = text_shape(label, small_height).bbox()
    half_width = shape.width() // 2 + small_height
    half_height = shape.height() // 2 + small_height // 2
    centers = []
    for reach in (1.0, 2.0, 3.0, 4.5, 6.0):
        for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, 1), (1, -1), (-1, -1)):
            centers.append(db.Point(center.x + round(dx * (half_width + dot * (reach - 1))),
                                    center.y + round(dy * (half_height + dot * (reach - 1)))))
    box = put_label(label, small_height, "#c00000", centers, dots)
    if box is None:
        fail(f"no room for the label of clock node {label}")
    if not box.enlarged(dot, dot).contains(center):
        near = db.Point(min(max(center.x, box.left), box.right), min(max(center.y, box.bottom), box.top))
        leader.insert(db.Path([center, near], size(1.0)))

# region names, inside each region and clear of the macros
for name, box in regions[:2]:
    centers = []
    step = size(6)
    for y in range(box.top - text_height * 2, box.bottom, -step):
        for x in range(box.left + text_height * 6, box.right, step):
            centers.append(db.Point(x, y))
    if put_label(name, text_height, "#202020", centers, dots + sum(macros.values(), [])) is None:
        fail(f"no room for the name of region {name}")

# the statistics rows carry their macro labels, so their region name goes on the band side of each row
for name, box in regions[2:]:
    edge = box.top if box.center().y < middle else box.bottom
    inward = -1 if box.center().y < middle else 1
    centers = [db.Point(x, edge + inward * round(small_height * 1.3)) for x in range(box.right, box.left, -size(3))]
    if put_label(name, small_height, "#202020", centers, dots) is None:
        fail(f"no room for the name of region {name}")

# legend, its items spread evenly over the die width
middle_line = die.bottom - margin - legend_height // 2
swatch = text_height
items = [("cell density", 3 * swatch), ("keep-out", 2 * swatch), ("clock node", swatch), ("region", 2 * swatch)]
widths = [width + swatch // 2 + text_shape(item, small_height).bbox().width() for item, width in items]
gap = (die.width() - sum(widths)) // (len(items) - 1)
if gap < swatch:
    fail("the legend is wider than the die")
x = die.left
for (item, width), total in zip(items, widths):
    box = db.Box(x, middle_line - swatch // 2, x + width, middle_line + swatch // 2)
    if item == "cell density":
        for index, level in enumerate(density_levels):
            level.insert(db.Box(x + index * swatch, box.bottom, x + (index + 1) * swatch, box.top))
    elif item == "keep-out":
        keepout.insert(db.Region(box) & stripes)
        region_line.insert(ring(box, size(0.5)))
    elif item == "clock node":
        marker_halo.insert(db.Polygon.ellipse(box, 24))
        marker.insert(db.Polygon.ellipse(db.Box(box.center().x - dot // 2, box.center().y - dot // 2,
                                                box.center().x + dot // 2, box.center().y + dot // 2), 24))
    else:
        region_line.insert(dashed([box], size(1.8), size(5)))
    text = text_shape(item, small_height)
    text_layer("#202020").insert(text.moved(box.right + swatch // 2 - text.bbox().left,
                                            middle_line - text.bbox().center().y))
    x += total + gap

# rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.max_hier()
properties = view.begin_layers()
while not properties.at_end():
    current = properties.current()
    color = int(colors[current.source_layer - 1][1:], 16)
    current.fill_color = color
    current.frame_color = color
    current.dither_pattern = 0
    current.width = 0
    view.set_layer_properties(properties, current)
    properties.next()
height = round(frame.height() / scale)
view.save_image_with_options(os.environ["PNG"], pixels, height, 0, 3, 0, frame.to_dtype(layout.dbu), False)
