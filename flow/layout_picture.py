import re
from collections import Counter, defaultdict

import pya

# KLayout passes the settings as globals (-rd NAME=VALUE).
image_width = int(image_width)
make_target = str(globals().get("target", ""))

macro_master = "fakeregfile_128x64"
physical_masters = r"TAPCELL.*"
fill_masters = r"FILLER.*"
mux_pattern = r"u_clocking\.(?:g_group\[(\d)\]\.u_clock_mux|u_apb_clock_mux)\.u_mux"
fanout_limit = 16
# The text keeps its size in microns at any image width, so that a narrower
# picture is a scaled copy of the 3,600 pixel one and its legend still fits.
text_scale = 0.5 * 3600 / image_width

# CELL SIZES
sizes = {}
for path in lefs.split():
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# DEF SECTIONS
with open(def_file) as handle:
    text = handle.read()


def section(name):
    start = text.index("\n" + name + " ")
    end = text.index("\nEND " + name, start)
    return text[start:end]


dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
rows = [(int(x) / dbu, int(y) / dbu, int(n) * int(step) / dbu)
        for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
row_height = min(sizes.values(), key=lambda size: size[1])[1]
core = (min(r[0] for r in rows), min(r[1] for r in rows),
        max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height)

components = {}
for statement in section("COMPONENTS").split(";")[1:]:
    found = re.search(r"-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    if re.fullmatch(fill_masters, master):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / dbu, int(y) / dbu
    components[name.replace("\\", "")] = (master, x0, y0, x0 + width, y0 + height)

pins = []
for statement in section("PINS").split(";")[1:]:
    found = re.search(r"-\s+(\S+).*?USE (\w+).*?LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                      r".*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement, re.S)
    if found and found.group(2) == "SIGNAL":
        values = [int(v) / dbu for v in found.groups()[2:]]
        pins.append((found.group(1), values[4] + (values[0] + values[2]) / 2, values[5] + (values[1] + values[3]) / 2))

# UNITS
units = [
    ("u_ingress", "ingress", "#1f77b4"),
    ("u_link_in", "link input", "#17becf"),
    ("u_fill", "fill counters", "#ff7f0e"),
    ("g_lane[0]", "lane 0", "#2ca02c"),
    ("g_lane[1]", "lane 1", "#9467bd"),
    ("g_lane[2]", "lane 2", "#b8a000"),
    ("g_lane[3]", "lane 3", "#00a087"),
    ("g_lane[4]", "lane 4", "#86d96f"),
    ("g_lane[5]", "lane 5", "#c8a2e8"),
    ("g_lane[6]", "lane 6", "#f0e442"),
    ("g_lane[7]", "lane 7", "#7fc8f8"),
    ("u_split", "split", "#d62728"),
    ("u_cfg", "configuration", "#8c564b"),
    ("u_regs", "APB registers", "#e377c2"),
    ("u_init", "init", "#5a5a00"),
    ("u_clocking", "clocking", "#30308a"),
]
other_color = "#a0a0a0"
physical_color = "#dcdcdc"
unit_pattern = re.compile("^(" + "|".join(re.escape(prefix) for prefix, _, _ in units) + r")\.")

macros = {name: box for name, box in components.items() if box[0] == macro_master}
physical = {name for name, box in components.items() if re.match(physical_masters, box[0])}
unit_of = {}
for name in components:
    found = unit_pattern.match(name)
    if found and name not in macros:
        unit_of[name] = found.group(1)

# Synthesis flattened the hierarchy and named most gates _NNN_, so these
# take the unit that most of their neighbours belong to. Scan, clock and
# high-fanout nets are left out, since they join unrelated units.
neighbours = defaultdict(list)
for statement in section("NETS").split(";")[1:]:
    head = statement.split("+", 1)
    if len(head) > 1 and re.search(r"USE (CLOCK|POWER|GROUND)", head[1][:200]):
        continue
    members = [comp.replace("\\", "") for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
               if comp != "PIN" and pin not in ("SI", "SE")]
    if 2 <= len(members) <= fanout_limit:
        for member in members:
            neighbours[member].extend(m for m in members if m != member)

# Labels grow outwards from the named cells, one ring of neighbours a pass,
# and a cell keeps the first label it gets. Buffers pass a label on but are
# drawn grey.
open_cells = {name for name in components
              if name not in unit_of and name not in physical and name not in macros}
guessed = {}
while open_cells:
    found = {}
    for name in open_cells:
        votes = Counter(unit_of.get(m) or guessed.get(m) for m in neighbours[name])
        votes.pop(None, None)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    guessed.update(found)
    open_cells -= set(found)

for name, unit in guessed.items():
    if re.fullmatch(r"_\d+_", name):
        unit_of[name] = unit

# PICTURE GEOMETRY
# The view is derived from the die with margins for the edge labels on the
# west and east and the legend beyond the east labels. Text is KLayout's
# bitmap font, 8 x 18 pixels at resolution 1, so its size in microns
# follows from the pixel size.
margin_west, margin_east, legend_width = 22.0, 20.0, 46.0
margin_south, margin_north = 14.0, 9.0
view = pya.DBox(die[0] - margin_west, die[1] - margin_south,
                die[2] + margin_east + legend_width, die[3] + margin_north)
pixel = view.width() / image_width
image_height = int(round(view.height() / pixel))
char_width = 8 * pixel / text_scale
line_height = 18 * pixel / text_scale

layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell(design)
layer_count = [0]
properties = []


def new_layer(fill, frame=None, width=1):
    layer_count[0] += 1
    index = layout.layer(layer_count[0], 0)
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int((frame or fill)[1:], 16)
    node.width = width
    node.dither_pattern = 0
    properties.append(node)
    return top.shapes(index)


def box(shapes, x0, y0, x1, y1):
    shapes.insert(pya.DBox(x0, y0, x1, y1))


core_layer = new_layer("#f4f4f4")
box(core_layer, *core)
physical_layer = new_layer(physical_color)
other_layer = new_layer(other_color)
unit_layers = {prefix: new_layer(color) for prefix, _, color in units}
macro_layer = new_layer("#ffffff", "#000000", 3)
mux_layer = new_layer("#ff00ff", "#000000", 1)
line_layer = new_layer("#000000")
label_layer = new_layer("#ffffff", "#ffffff")
text_layer = top.shapes(layout.layer(1000, 0))

for name, (master, x0, y0, x1, y1) in components.items():
    if name in macros:
        continue
    if name in physical:
        layer = physical_layer
    elif name in unit_of:
        layer = unit_layers[unit_of[name]]
    else:
        layer = other_layer
    box(layer, x0, y0, x1, y1)


# ECO CELLS
# With a start DEF given, the cells that are not in it are drawn over the
# units in black, enlarged a little so that single cells show.
start_def = globals().get("start_def")
added = []
if start_def:
    with open(start_def) as handle:
        start_text = handle.read()
    start_section = start_text[start_text.index("\nCOMPONENTS "):start_text.index("\nEND COMPONENTS")]
    start_names = {name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)\s", start_section, re.M)}
    added = [name for name in components if name not in start_names]
    added_layer = new_layer("#000000")
    for name in added:
        master, x0, y0, x1, y1 = components[name]
        box(added_layer, x0 - 0.15, y0 - 0.15, x1 + 0.15, y1 + 0.15)


def label(x, y, lines, align="left", background=True):
    width = max(len(line) for line in lines) * char_width
    height = len(lines) * line_height
    if align == "center":
        x -= width / 2
        y -= height / 2
    elif align == "right":
        x -= width
    if background:
        box(label_layer, x - 0.3 * char_width, y - 0.1 * line_height, x + width + 0.3 * char_width, y + height)
    for row, line in enumerate(lines):
        text = pya.DText(line, pya.DTrans(pya.DVector(x, y + (len(lines) - 1 - row) * line_height)))
        text.halign = pya.Text.HAlignLeft
        text.valign = pya.Text.VAlignBottom
        text_layer.insert(text)


def line(points, width=None):
    path = pya.DPath([pya.DPoint(x, y) for x, y in points], width or 1.5 * pixel / text_scale)
    line_layer.insert(path)


# SRAMS
for name, (master, x0, y0, x1, y1) in macros.items():
    box(macro_layer, x0, y0, x1, y1)
    lane = re.search(r"g_lane\[(\d+)\]", name).group(1)
    kind = "reach" if ".u_reach." in name else "usage"
    label((x0 + x1) / 2, (y0 + y1) / 2, ["lane " + lane, kind], align="center")

# UNIT NAMES
# Each unit other than the lanes and the clocking is named where its cells
# are densest. The lanes are named on their SRAMs.
bin_size = 6.0
for prefix, title, _ in units:
    if prefix.startswith("g_lane") or prefix == "u_clocking":
        continue
    bins = Counter()
    for name, unit in unit_of.items():
        if unit == prefix:
            cell = components[name]
            bins[(int((cell[1] + cell[3]) / 2 // bin_size), int((cell[2] + cell[4]) / 2 // bin_size))] += 1
    (column, row), _ = bins.most_common(1)[0]
    label((column + 0.5) * bin_size, (row + 0.5) * bin_size, [prefix], align="center")

# CLOCK MUXES
muxes = []
for name, (master, x0, y0, x1, y1) in components.items():
    found = re.fullmatch(mux_pattern, name)
    if found:
        group = found.group(1)
        muxes.append(((y0 + y1) / 2, (x0 + x1) / 2, "APB clock mux" if group is None else "group %s clock mux" % group,
                      (x0, y0, x1, y1)))
muxes.sort()
label_x = die[0] - 2.0
label_y = die[1] + 0.5 * line_height
for index, (y, x, title, cell) in enumerate(muxes):
    box(mux_layer, *cell)
    row_y = label_y + index * 1.3 * line_height
    label(label_x, row_y, [title], align="right", background=False)
    line([(label_x + 0.5, row_y + 0.4 * line_height), (die[0] + 1.0, row_y + 0.4 * line_height), (x, y)])
label(label_x, label_y + len(muxes) * 1.3 * line_height, ["u_clocking"], align="right", background=False)

# PINS
interfaces = [
    ("headers", r"hdr_.*", "#1f77b4"),
    ("link state", r"link_.*", "#2ca02c"),
    ("copies", r"cp_.*", "#d62728"),
    ("APB", r"apb_.*", "#e377c2"),
    ("clocks and reset", r"clk|scan_clk|rst_n", "#ff00ff"),
    ("scan", r"scan_.*", "#ff7f0e"),
]
interface_layers = {title: new_layer(color) for title, _, color in interfaces}


def interface_of(name):
    bus = re.sub(r"\[.*", "", name)
    return next(title for title, pattern, _ in interfaces if re.fullmatch(pattern, bus))


def buses(names):
    widths = Counter(re.sub(r"\[.*", "", name) for name in names)
    order = []
    for name in names:
        bus = re.sub(r"\[.*", "", name)
        if bus not in order:
            order.append(bus)
    return [bus if widths[bus] == 1 and bus in names else "%s[%d:0]" % (bus, widths[bus] - 1) for bus in order]


edges = defaultdict(list)
pin_depth, pin_half = 1.2, 0.1
for name, x, y in pins:
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distance, key=distance.get)
    edges[edge].append((name, x, y))
    shapes = interface_layers[interface_of(name)]
    if edge == "west":
        box(shapes, die[0] - pin_depth, y - pin_half, die[0], y + pin_half)
    elif edge == "east":
        box(shapes, die[2], y - pin_half, die[2] + pin_depth, y + pin_half)
    elif edge == "south":
        box(shapes, x - pin_half, die[1] - pin_depth, x + pin_half, die[1])
    else:
        box(shapes, x - pin_half, die[3], x + pin_half, die[3] + pin_depth)

gap = 0.6
bar = 0.12
for edge in ("west", "east"):
    members = sorted(edges[edge], key=lambda pin: (interface_of(pin[0]), pin[2]))
    names = [pin[0] for pin in members]
    low, high = min(p[2] for p in members), max(p[2] for p in members)
    titles = sorted(set(interface_of(name) for name in names))
    lines = ["%s edge" % edge, ", ".join(titles)] + buses(names) + ["%d pins" % len(names)]
    if edge == "west":
        edge_x = die[0] - pin_depth - gap
        box(line_layer, edge_x - bar, low, edge_x, high)
        label(edge_x - gap, (low + high) / 2 - len(lines) * line_height / 2, lines, align="right", background=False)
    else:
        edge_x = die[2] + pin_depth + gap
        box(line_layer, edge_x, low, edge_x + bar, high)
        label(edge_x + gap, (low + high) / 2 - len(lines) * line_height / 2, lines, background=False)

members = edges["north"]
names = [pin[0] for pin in sorted(members, key=lambda pin: pin[0])]
low, high = min(p[1] for p in members), max(p[1] for p in members)
edge_y = die[3] + pin_depth + gap
box(line_layer, low, edge_y, high, edge_y + bar)
title = "north edge, %s: %s, %d pins" % (", ".join(sorted(set(interface_of(n) for n in names))),
                                         ", ".join(buses(names)), len(names))
label((low + high) / 2 - len(title) * char_width / 2, edge_y + gap, [title], background=False)

# The south edge carries several interfaces in clusters, so each cluster
# gets its own bracket and label, and labels that would overlap move down
# a line.
members = sorted(edges["south"], key=lambda pin: pin[1])
clusters = [[members[0]]]
for pin in members[1:]:
    if pin[1] - clusters[-1][-1][1] > 4.0:
        clusters.append([])
    clusters[-1].append(pin)
edge_y = die[1] - pin_depth - gap
row_ends = []
for cluster in clusters:
    low, high = cluster[0][1], cluster[-1][1]
    box(line_layer, low - pin_half, edge_y - bar, high + pin_half, edge_y)
    lines = []
    for title, _, _ in interfaces:
        names = [pin[0] for pin in cluster if interface_of(pin[0]) == title]
        if not names:
            continue
        listed = buses(names)
        if len(listed) > 3:
            listed = ["%s (%d pins)" % (", ".join(sorted(set(re.sub(r"_.*", "_*", n) for n in listed))), len(names))]
        lines.append("%s: %s" % (title, ", ".join(listed)))
    width = max(len(line) for line in lines) * char_width
    x = min(max(low, die[0]), die[2] - width)
    row = 0
    while row < len(row_ends) and row_ends[row] > x - 2 * char_width:
        row += 1
    top_y = edge_y - gap - (row + 1) * line_height * len(lines)
    if row == len(row_ends):
        row_ends.append(0)
    row_ends[row] = x + width
    if row > 0:
        line([((low + high) / 2, edge_y - bar), ((low + high) / 2, top_y + len(lines) * line_height)])
    label(x, top_y, lines, background=False)

# LEGEND
legend_x = die[2] + margin_east + 2.0
swatch = 0.8 * line_height
y = die[3] + margin_north - 2.5 * line_height


def legend_row(layer, title):
    global y
    if layer is not None:
        box(layer, legend_x, y + 0.1 * line_height, legend_x + 1.6 * swatch, y + 0.1 * line_height + swatch)
    label(legend_x + 1.6 * swatch + char_width, y, [title], background=False)
    y -= 1.15 * line_height


def legend_text(lines):
    global y
    for text in lines:
        if text:
            label(legend_x, y, [text], background=False)
        y -= 1.15 * line_height


legend_text(["%s final layout, %.3f x %.3f um" % (design, die[2] - die[0], die[3] - die[1]),
             "made by make %s" % (make_target or ("link-disable-picture" if start_def else "layout-picture")),
             "power grid not drawn", ""])
legend_text(["Standard cells by unit"])
counts = Counter(unit_of.values())
for prefix, title, _ in units:
    legend_row(unit_layers[prefix], "%-10s %-14s %5d" % (prefix, title, counts[prefix]))
others = len(components) - len(unit_of) - len(physical) - len(macros)
legend_row(other_layer, "%-25s %5d" % ("clock tree, buffers, hold", others))
legend_row(physical_layer, "taps and end caps")
legend_text(["", "Gates that synthesis named without", "hierarchy take the unit of most of",
             "the cells they drive or load.", ""])
legend_row(macro_layer, "SRAM %s (lane, kind)" % macro_master)
legend_row(mux_layer, "clock mux (u_clocking)")
if start_def:
    legend_row(added_layer, "%-25s %5d" % ("added by the ECO", len(added)))
legend_text(["", "Signal pins by interface"])
for title, _, _ in interfaces:
    count = sum(1 for name, _, _ in pins if interface_of(name) == title)
    legend_row(interface_layers[title], "%-18s %4d" % (title, count))

# CLOCK MUX INSET
# The muxes sit within a few microns of each other, so the corner that
# holds them is repeated, magnified, below the legend.
corner = pya.DBox()
for _, _, _, cell in muxes:
    corner += pya.DBox(*cell)
corner = corner.enlarged(1.5, 1.5)
legend_text(["", "Clock muxes, magnified"])
inset_top = y - 0.5 * line_height
inset_height = inset_top - (view.bottom + 1.0)
inset_width = legend_width - 22 * char_width
scale = min(inset_width / corner.width(), inset_height / corner.height())
inset = pya.DBox(legend_x, inset_top - corner.height() * scale, legend_x + corner.width() * scale, inset_top)
box(core_layer, inset.left, inset.bottom, inset.right, inset.top)
for name, (master, x0, y0, x1, y1) in components.items():
    clipped = pya.DBox(x0, y0, x1, y1) & corner
    if clipped.empty() or clipped.area() == 0:
        continue
    if name in macros:
        continue
    if re.fullmatch(mux_pattern, name):
        layer = mux_layer
    elif name in physical:
        layer = physical_layer
    elif name in unit_of:
        layer = unit_layers[unit_of[name]]
    else:
        layer = other_layer
    box(layer, inset.left + (clipped.left - corner.left) * scale, inset.bottom + (clipped.bottom - corner.bottom) * scale,
        inset.left + (clipped.right - corner.left) * scale, inset.bottom + (clipped.top - corner.bottom) * scale)
for side in ((inset.left, inset.bottom, inset.right, inset.bottom + bar), (inset.left, inset.top - bar, inset.right, inset.top),
             (inset.left, inset.bottom, inset.left + bar, inset.top), (inset.right - bar, inset.bottom, inset.right, inset.top)):
    box(line_layer, *side)
for x0, y0, x1, y1 in ((corner.left, corner.bottom, corner.right, corner.bottom + bar),
                       (corner.left, corner.top - bar, corner.right, corner.top),
                       (corner.left, corner.bottom, corner.left + bar, corner.top),
                       (corner.right - bar, corner.bottom, corner.right, corner.top)):
    box(line_layer, x0, y0, x1, y1)
for index, (y0, x0, title, cell) in enumerate(sorted(muxes, reverse=True)):
    row_y = inset.top - (index + 2.5) * 1.4 * line_height
    point = (inset.left + ((cell[0] + cell[2]) / 2 - corner.left) * scale,
             inset.bottom + ((cell[1] + cell[3]) / 2 - corner.bottom) * scale)
    label(inset.right + 2 * char_width, row_y, [title], background=False)
    line([(inset.right + 1.5 * char_width, row_y + 0.4 * line_height), (inset.right - 0.5, row_y + 0.4 * line_height), point])

# IMAGE
view_window = pya.LayoutView()
view_window.show_layout(layout, False)
view_window.set_config("background-color", "#ffffff")
view_window.set_config("grid-visible", "false")
view_window.set_config("grid-show-ruler", "false")
view_window.set_config("text-color", "#000000")
view_window.set_config("text-font", "0")
view_window.set_config("text-point-mode", "false")
view_window.clear_layers()
for node in properties:
    view_window.insert_layer(view_window.end_layers(), node)
text_node = pya.LayerPropertiesNode()
text_node.source_layer_index = layout.layer(1000, 0)
text_node.source_cellview = 0
text_node.frame_color = 0xffffff
view_window.insert_layer(view_window.end_layers(), text_node)
view_window.max_hier()
view_window.zoom_box(view)
view_window.save_image_with_options(png_file, image_width, image_height, 0, 1, text_scale, view, False)
print("picture %s: %d x %d pixels, die %.0f pixels wide, %d cells by unit (%d by neighbours), %d other" %
      (png_file, image_width, image_height, (die[2] - die[0]) / pixel, len(unit_of),
       sum(1 for name in unit_of if re.fullmatch(r"_\d+_", name)), others))
