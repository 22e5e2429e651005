#!/usr/bin/env python3
import argparse
import re
from collections import Counter

import klayout.db as kdb
import klayout.lay as klay

MARGIN = 90.0        # um around the die for the edge labels
PIN_DEPTH = 36.0     # um; pin marks reach in from the die edge
PIN_WIDTH = 2.0      # um
CLOSING = 6.0        # um; closes the gaps that single fill cells leave in the cell area
MACRO_TEXT = 50.0    # um
EDGE_TEXT = 36.0     # um
OVERSAMPLING = 2

# Each edge is named after the bus prefix with the most pins on it.
PORT_GROUPS = {"px": "pixel input", "m_axis": "stream output", "apb": "APB and test"}

# Picture layers, bottom first: fill, frame
STYLE = [
    ("die", "#202020", "#808080"),
    ("cells", "#8c8470", "#8c8470"),
    ("macros", "#2d5f8f", "#d8e8f8"),
    ("TopMetal1", "#d07000", "#d07000"),
    ("TopMetal2", "#b040b0", "#b040b0"),
    ("taps", "#ffd700", "#ffd700"),
    ("pins", "#00e0e0", "#00e0e0"),
    ("text", "#ffffff", "#ffffff"),
]

# Rotation of an edge label and the point of its box that sits on the anchor
EDGE_TEXT_PLACEMENT = {
    "south": (kdb.Trans.R0, (0.5, 1.0)),
    "north": (kdb.Trans.R0, (0.5, 0.0)),
    "west": (kdb.Trans.R90, (1.0, 0.5)),
    "east": (kdb.Trans.R270, (0.0, 0.5)),
}


def read_macros(lef_files):
    macros = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"class": "", "size": (0.0, 0.0)}
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    macros[macro]["class"] = " ".join(words[1:])
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
    return macros


def text(string, height, anchor, align, rotation=kdb.Trans.R0):
    region = generator.text(string, dbu, height / generator.dheight()).transformed(rotation)
    box = region.bbox()
    return region.moved(anchor.x - box.left - int(align[0] * box.width()),
                        anchor.y - box.bottom - int(align[1] * box.height()))


def edge_box(edge, low, high, inner, outer):
    # low to high along the edge, inner to outer measured inwards from it
    if edge == "south":
        return kdb.Box(low, die.bottom + inner, high, die.bottom + outer)
    if edge == "north":
        return kdb.Box(low, die.top - outer, high, die.top - inner)
    if edge == "west":
        return kdb.Box(die.left + inner, low, die.left + outer, high)
    return kdb.Box(die.right - outer, low, die.right - inner, high)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1800)
args = parser.parse_args()

# READ THE LAYOUT
# Signal routing, vias and the cells' own shapes are left out when the DEF is read.
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.produce_routing = False
config.produce_via_geometry = False
config.produce_fills = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_lef_pins = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = "name"
config.pin_property_name = "pin"
config.special_routing_suffix = ".SPNET"
config.pins_suffix = ".PIN"
options.lefdef_config = config

design = kdb.Layout()
design.read(args.def_file, options)
top = design.top_cell()
dbu = design.dbu
die = top.bbox_per_layer(design.find_layer("OUTLINE"))
macros = read_macros(args.lef)

picture = kdb.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
shapes = {name: canvas.shapes(picture.layer(number + 1, 0)) for number, (name, *_) in enumerate(STYLE)}
generator = kdb.TextGenerator.default_generator()

shapes["die"].insert(die)

# MACROS AND CELLS
# Fill and decap cells are left out, so the fill shows where the logic stands.
cells = kdb.Region()
for instance in top.each_inst():
    macro = macros.get(instance.cell.name)
    if macro is None or macro["class"].startswith("CORE SPACER"):
        continue
    box = kdb.DBox(0, 0, *macro["size"]).to_itype(dbu).transformed(instance.trans)
    if macro["class"].startswith("BLOCK"):
        shapes["macros"].insert(box)
        match = re.search(r"g_([a-z]+)\\?\[(\d+)\\?\]", instance.property("name") or "")
        label = match.group(1).upper() + match.group(2) if match else instance.cell.name
        shapes["text"].insert(text(label, MACRO_TEXT, box.center(), (0.5, 0.5)))
    elif macro["class"].startswith("CORE"):
        cells.insert(box)
closing = int(CLOSING / dbu)
shapes["cells"].insert(cells.merged().sized(closing).sized(-closing))

# POWER GRID
for metal in ("TopMetal1", "TopMetal2"):
    layer = design.find_layer(metal + ".SPNET")
    if layer is not None:
        shapes[metal].insert(kdb.Region(top.begin_shapes_rec(layer)))
layer = design.find_layer("TopMetal2.PIN")
if layer is not None:
    shapes["taps"].insert(kdb.Region(top.begin_shapes_rec(layer)))

# SIGNAL PINS
half_width = int(PIN_WIDTH / dbu / 2)
depth = int(PIN_DEPTH / dbu)
edges = {}
for info in design.layer_infos():
    if not info.name.endswith(".PIN") or info.name.startswith("TopMetal"):
        continue
    metal = info.name.split(".")[0]
    for shape in top.shapes(design.layer(info)).each():
        center = shape.bbox().center()
        distances = {"south": center.y - die.bottom, "north": die.top - center.y,
                     "west": center.x - die.left, "east": die.right - center.x}
        edge = min(distances, key=distances.get)
        position = center.x if edge in ("south", "north") else center.y
        shapes["pins"].insert(edge_box(edge, position - half_width, position + half_width, 0, depth))
        bus = re.sub(r"\\?\[.*", "", shape.property("pin") or "")
        entry = edges.setdefault(edge, {"positions": [], "groups": Counter(), "metals": Counter()})
        entry["positions"].append(position)
        entry["groups"][re.sub(r"_[^_]*$", "", bus)] += 1
        entry["metals"][metal] += 1

# SPAN BARS AND EDGE LABELS
# A bar outside the die covers the span of each edge, with the label beyond it.
gap = int(MARGIN / dbu / 4)
for edge, entry in edges.items():
    low, high = min(entry["positions"]), max(entry["positions"])
    shapes["pins"].insert(edge_box(edge, low, high, -gap // 2 - 2 * half_width, -gap // 2 + 2 * half_width))

    group = entry["groups"].most_common(1)[0][0]
    label = f"{PORT_GROUPS.get(group, group + '_*')}, {entry['metals'].most_common(1)[0][0]}"
    middle = (low + high) // 2
    anchor = edge_box(edge, middle, middle, -gap, -gap).center()
    rotation, align = EDGE_TEXT_PLACEMENT[edge]
    shapes["text"].insert(text(label, EDGE_TEXT, anchor, align, rotation))

# DRAW
view = klay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for number, (name, fill, frame) in enumerate(STYLE):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.name = name
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

area = die.to_dtype(dbu).enlarged(MARGIN, MARGIN)
height = round(args.width * area.height() / area.width())
view.save_image_with_options(args.out, args.width, height, 0, OVERSAMPLING, 0, area, False)
