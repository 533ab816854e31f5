import os
import re
import sys
import pya

# INPUTS
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + name for name in sorted(os.listdir(platform)) if name.startswith(("asap7sc7p5t_28_", "fake"))]
lefs += [name for name in re.split(r"[\s:]+", os.environ.get("LEFS", "")) if name]
bump_files = [name for name in re.split(r"[\s:]+", os.environ.get("BUMPS", "")) if name]
def_path = os.environ["DEF"]
picture = os.environ.get("VIEW", "cells")
width = int(os.environ.get("WIDTH", "1200"))

supply_nets = ["VDD", "VSS", "VDD_SENSOR"]
net_colours = {"VDD": 0xc62828, "VSS": 0x1565c0, "VDD_SENSOR": 0x2e7d32}
grid_layers = {"M7": 0, "M8": 5, "M9": 9}    # dither pattern of each strap layer
macro_colours = [0x1565c0, 0xc62828, 0x2e7d32, 0x6a1b9a, 0xe65100, 0x00838f, 0xad1457, 0x5d4037, 0x827717, 0x283593]


def stop(message):
    print(f"floorplan_picture: {message}")
    sys.exit(1)


if picture not in ("cells", "grid"):
    stop(f"VIEW={picture}, expected cells or grid")

# MASTERS
masters = {}
for path in lefs:
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": ""}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None

# DEF
units = 1000.0
die = []
components = []
wires = []
point_pattern = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
placement_pattern = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def special_wires(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    net = tokens[1]
    found = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, half = tokens[index + 1], int(tokens[index + 2]) // 2
            index += 3
            path = []
            while index < len(tokens) and tokens[index] not in ("NEW", ";"):
                if tokens[index] == "+":
                    if tokens[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                        break
                    index += 3
                elif tokens[index] == "(":
                    x, y = tokens[index + 1:index + 3]
                    x = path[-1][0] if x == "*" else int(x)
                    y = path[-1][1] if y == "*" else int(y)
                    path.append((x, y))
                    index = tokens.index(")", index) + 1
                else:
                    index += 1
            # Special wires end flush with their points.
            for (x0, y0), (x1, y1) in zip(path, path[1:]):
                if y0 == y1:
                    found.append((net, layer, pya.Box(min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
                else:
                    found.append((net, layer, pya.Box(x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
        elif token == "RECT":
            corners = [int(tokens[index + offset]) for offset in (3, 4, 7, 8)]
            found.append((net, tokens[index + 1], pya.Box(*corners)))
            index += 10
        else:
            index += 1
    return found


section = None
statement = []
with open(def_path) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [pya.Point(int(x), int(y)) for x, y in point_pattern.findall(line)]
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        fields = text.split()
        if section == "COMPONENTS":
            placement = placement_pattern.search(text)
            if placement:
                x, y, orientation = int(placement.group(1)), int(placement.group(2)), placement.group(3)
                components.append((fields[1].replace("\\", ""), fields[2], x, y, orientation))
        elif picture == "grid" and fields[1] in supply_nets:
            wires += special_wires(text)

unknown = sorted({master for _, master, _, _, _ in components if master not in masters})
if unknown:
    stop(f"{def_path}: no LEF for {' '.join(unknown)}")

if len(die) == 2:
    die = [die[0], pya.Point(die[0].x, die[1].y), die[1], pya.Point(die[1].x, die[0].y)]
die_box = pya.Polygon(die).bbox()

# LAYOUT
# One layer a style, drawn in the order made
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell(os.path.basename(def_path).split(".")[0])
styles = []


def new_layer(name, frame, fill, pattern=1, line_width=1, line_style=0):
    number = len(styles) + 1
    styles.append((number, name, frame, fill, pattern, line_width, line_style))
    return top.shapes(layout.layer(pya.LayerInfo(number, 0, name)))


def tint(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [int(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def footprint(master, x, y, orientation):
    w, h = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        w, h = h, w
    return pya.Box(x, y, x + round(w * units), y + round(h * units))


def macro_kind(master):
    return masters[master]["class"]


# LABELS
# Text sizes are set in pixels of the finished picture, so that labels read
# the same at every level. The stick font takes about 0.9 of the size a
# character, and lines are set 1.8 of it apart.
advance = 0.9
pitch = 1.8
label_pixels = [16.0, 12.0]
pixels_per_micron = 1.0
plates = None


def microns(pixels):
    return pixels / pixels_per_micron


def plate_box(line, origin, size, turned, halign):
    length = len(line) * advance * size + microns(4.0)
    start = {pya.HAlign.HAlignLeft: 0.0, pya.HAlign.HAlignCenter: -0.5, pya.HAlign.HAlignRight: -1.0}[halign] * length
    across = 0.75 * size + microns(2.0)
    plate = pya.DBox(start - microns(2.0), -across, start + length - microns(2.0), across)
    if turned:
        plate = pya.DBox(-plate.top, plate.left, -plate.bottom, plate.right)
    return plate.moved(origin.to_v())


def write(shapes, line, origin, size, turned=False, halign=pya.HAlign.HAlignCenter):
    text = pya.DText(line, pya.DTrans(1 if turned else 0, False, origin.to_v()))
    text.size = size
    text.halign = halign
    text.valign = pya.VAlign.VAlignCenter
    shapes.insert(text)
    if plates is not None:
        plates.insert(plate_box(line, origin, size, turned, halign))


def fitted(lines, along, side):
    sizes = [min(microns(pixels), 0.9 * along / (len(line) * advance)) for line, pixels in zip(lines, label_pixels)]
    shrink = min(1.0, 0.9 * side / sum(size * pitch for size in sizes))
    return [size * shrink for size in sizes]


def stacked(lines, sizes, anchor, turned=False, halign=pya.HAlign.HAlignCenter):
    placed = []
    offset = sum(size * pitch for size in sizes) / 2.0
    for line, size in zip(lines, sizes):
        offset -= size * pitch / 2.0
        shift = pya.DVector(-offset, 0) if turned else pya.DVector(0, offset)
        placed.append((line, anchor + shift, size, turned, halign))
        offset -= size * pitch / 2.0
    return placed


# Centred in the box, turned upright where that reads larger, else beside it
def place_label(shapes, lines, box, area, obstacles=(), inside=True):
    edge = box.to_dtype(layout.dbu)
    sizes, turned = max((fitted(lines, edge.width(), edge.height()), False),
                        (fitted(lines, edge.height(), edge.width()), True), key=lambda option: option[0][0])
    if inside and sizes[0] >= microns(11.0) and sizes[-1] >= microns(10.0):
        placed = stacked(lines, sizes, edge.center(), turned)
    else:
        # Beside the box, first on the side facing the middle of the area,
        # and elsewhere where that side meets another block
        sizes = [microns(pixels) for pixels in label_pixels[:len(lines)]]
        height = sum(size * pitch for size in sizes)
        gap = microns(8.0)
        frame = area.to_dtype(layout.dbu)
        toward = edge.center().x < frame.center().x
        sides = [
            (pya.DPoint(edge.right + gap, edge.center().y), pya.HAlign.HAlignLeft),
            (pya.DPoint(edge.left - gap, edge.center().y), pya.HAlign.HAlignRight),
            (pya.DPoint(edge.center().x, edge.top + gap + height / 2.0), pya.HAlign.HAlignCenter),
            (pya.DPoint(edge.center().x, edge.bottom - gap - height / 2.0), pya.HAlign.HAlignCenter),
        ]
        if not toward:
            sides[0], sides[1] = sides[1], sides[0]
        candidates = [stacked(lines, sizes, anchor, False, halign) for anchor, halign in sides]
        placed = candidates[0]
        for candidate in candidates:
            plates_here = [plate_box(*entry) for entry in candidate]
            if all(frame.contains(plate.p1) and frame.contains(plate.p2) for plate in plates_here) and \
                    not any(plate.overlaps(other.to_dtype(layout.dbu)) for plate in plates_here for other in obstacles):
                placed = candidate
                break
    for entry in placed:
        write(shapes, *entry)


# CELLS VIEW
# Standard cells as a light fill, fillers and taps left out, and every block
# in its own colour with its name and master
if picture == "cells":
    margin = die_box.width() // 50
    window = die_box.enlarged(margin, margin)
    pixels_per_micron = width / (window.width() * layout.dbu)
    cells = new_layer("cell", 0xd0d0d0, 0xd0d0d0, 0)
    new_layer("outline", 0x000000, 0xffffff, 1, 1).insert(pya.Polygon(die))
    macros = []
    for name, master, x, y, orientation in components:
        kind = macro_kind(master)
        if kind.startswith("BLOCK"):
            macros.append((name, master, footprint(master, x, y, orientation)))
        elif kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP"):
            cells.insert(footprint(master, x, y, orientation))
    macros.sort(key=lambda macro: (-macro[2].center().y, macro[2].center().x))
    for number, (name, master, box) in enumerate(macros):
        colour = macro_colours[number % len(macro_colours)]
        new_layer("macro " + name, colour, tint(colour, 0.85), 0, 2).insert(box)
    plates = new_layer("plate", 0xffffff, 0xffffff, 0)
    labels = new_layer("label", 0xffffff, 0x000000)
    for name, master, box in macros:
        others = [other for _, _, other in macros if other != box]
        place_label(labels, [name, master], box, window, others)

# GRID VIEW
# The sensor, its supply pads and the notch's inner corner, with the upper
# straps of the three supply nets, the pads and the blocks around them
if picture == "grid":
    sensors = [(name, footprint(master, x, y, orientation)) for name, master, x, y, orientation in components
               if master == "droop_thermal_sensor"]
    if len(sensors) != 1:
        stop(f"{def_path}: {len(sensors)} droop_thermal_sensor instances, expected one")
    sensor_name, sensor_box = sensors[0]

    bumps = []
    for path in bump_files:
        net = re.fullmatch(r"bumps_(\w+)\.loc", os.path.basename(path))
        if not net or not os.path.exists(path):
            stop(f"{path}: missing, or not named bumps_NET.loc")
        with open(path) as handle:
            for line in handle:
                if line.strip():
                    x, y, pad = (float(value) for value in line.split(",")[:3])
                    half = pad / 2.0
                    bumps.append((net.group(1), pya.DBox(x - half, y - half, x + half, y + half).to_itype(layout.dbu)))

    window = pya.Box(sensor_box)
    for point in die:
        if die_box.left < point.x < die_box.right and die_box.bottom < point.y < die_box.top:
            window += point
    for net, box in bumps:
        if net == "VDD_SENSOR":
            window += box
    margin = round(6.0 * units)
    window = window.enlarged(margin, margin)
    if window.width() < window.height() * 4 // 3:
        window = window.enlarged((window.height() * 4 // 3 - window.width()) // 2, 0)
    else:
        window = window.enlarged(0, (window.width() * 3 // 4 - window.height()) // 2)
    pixels_per_micron = width / (window.width() * layout.dbu)

    new_layer("outline", 0x000000, 0xffffff, 1, 2).insert(pya.Polygon(die))
    blocks = new_layer("block", 0x757575, 0xf2f2f2, 0, 1)
    neighbours = []
    for name, master, x, y, orientation in components:
        box = footprint(master, x, y, orientation)
        if name != sensor_name and macro_kind(master).startswith("BLOCK") and box.overlaps(window):
            blocks.insert(box)
            neighbours.append((name, master, box & window))
    for layer, pattern in grid_layers.items():
        for net in supply_nets:
            shapes = new_layer(f"{net} {layer}", net_colours[net], net_colours[net], pattern)
            for wire_net, wire_layer, box in wires:
                if wire_net == net and wire_layer == layer and box.overlaps(window):
                    shapes.insert(box)
    for net in supply_nets:
        shapes = new_layer(f"{net} bump", net_colours[net], net_colours[net], line_width=2, line_style=2)
        for bump_net, box in bumps:
            if bump_net == net:
                shapes.insert(box)
    new_layer("sensor", 0x000000, 0x000000, 1, 2).insert(sensor_box)

    # Key to the nets and layers, with a scale, in the upper right corner
    size = microns(14.0)
    swatch = pya.DVector(microns(34.0), microns(20.0))
    column = microns(46.0)
    row = microns(30.0)
    name_width = max(len(net) for net in supply_nets) * advance * size + microns(12.0)
    key_width = microns(24.0) + name_width + column * len(grid_layers)
    key_height = row * (len(supply_nets) + 2) + microns(24.0)
    corner = window.to_dtype(layout.dbu).p2 - pya.DVector(microns(16.0), microns(16.0))
    key = pya.DBox(corner.x - key_width, corner.y - key_height, corner.x, corner.y)
    new_layer("key", 0x9e9e9e, 0xffffff, 0, 1).insert(key)
    key_labels = []
    left = key.left + microns(12.0)
    first_row = key.top - microns(12.0) - row / 2.0
    for number, layer in enumerate(grid_layers):
        key_labels.append((layer, pya.DPoint(left + name_width + column * (number + 0.5), first_row), size, pya.HAlign.HAlignCenter))
    for line, net in enumerate(supply_nets, 1):
        y = first_row - row * line
        key_labels.append((net, pya.DPoint(left, y), size, pya.HAlign.HAlignLeft))
        for number, (layer, pattern) in enumerate(grid_layers.items()):
            centre = pya.DPoint(left + name_width + column * (number + 0.5), y)
            shapes = new_layer(f"{net} {layer} key", net_colours[net], net_colours[net], pattern)
            shapes.insert(pya.DBox(centre - swatch / 2.0, centre + swatch / 2.0).to_itype(layout.dbu))
    y = first_row - row * (len(supply_nets) + 1)
    scale_bar = pya.DBox(left, y - microns(2.0), left + 10.0, y + microns(2.0))
    new_layer("scale", 0x000000, 0x000000, 0).insert(scale_bar.to_itype(layout.dbu))
    key_labels.append(("10 um", pya.DPoint(scale_bar.right + microns(10.0), y), size, pya.HAlign.HAlignLeft))

    # Net names on the sensor's own straps and on the pads
    plates = new_layer("plate", 0xffffff, 0xffffff, 0)
    labels = new_layer("label", 0xffffff, 0x000000)
    for line, origin, line_size, halign in key_labels:
        write(labels, line, origin, line_size, halign=halign)
    sensor_pads = [box for net, box in bumps if net == "VDD_SENSOR"]
    between = None
    if len(sensor_pads) == 2:
        lower, upper = sorted(sensor_pads, key=lambda box: box.bottom)
        between = (lower.top + upper.bottom) / 2.0 * layout.dbu
    size = microns(12.0)
    for net, layer, box in wires:
        shown = (box & window).to_dtype(layout.dbu)
        in_column = any(pad.left <= box.left and box.right <= pad.right and box.overlaps(pad) for pad in sensor_pads)
        if shown.empty() or not (net == "VDD_SENSOR" or layer == "M9" and in_column):
            continue
        if shown.height() > shown.width() and shown.width() > 1.2 * size:
            y = between if between and shown.bottom < between < shown.top else shown.center().y
            write(labels, net, pya.DPoint(shown.center().x, y), size, True)
        elif shown.width() >= shown.height() and shown.height() > 1.2 * size:
            write(labels, net, shown.center(), size)
    for net, box in bumps:
        if box.overlaps(window):
            edge = (box & window).to_dtype(layout.dbu)
            write(labels, f"{net} pad", pya.DPoint(edge.center().x, edge.top - microns(14.0)), size)
    for name, master, box in neighbours:
        place_label(labels, [name, master], box, window)
    place_label(labels, [sensor_name, "droop_thermal_sensor"], sensor_box, window,
                [box for _, _, box in neighbours], inside=False)

# RENDER
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, name, frame, fill, pattern, line_width, line_style in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.name = name
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = line_width
    node.line_style = line_style
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# The labels' layers have white frames: that hides the dot KLayout draws at
# each text's origin, while the text itself takes text-color.
view.set_config("text-font", "2")
view.set_config("text-color", "#202020")
view.set_config("apply-text-trans", "true")
target = window.to_dtype(layout.dbu)
height = round(width * target.height() / target.width())
# Lines and strokes at two pixels keep the stick font's labels legible.
view.save_image_with_options(os.environ["PNG"], width, height, 2, 1, 0, target, False)
