# Picture of the floorplan's data flow from a DEF, drawn by KLayout without a window
import os
import re
import pya

# Macro masters, tap cell and signal layers, as the flow's settings name them
settings_values = {}
with open(settings) as settings_file:
    for line in settings_file:
        found = re.match(r"\s*set\s+(\w+)\s+([^\s{}]+)\s*$", line)
        if found:
            settings_values[found.group(1)] = found.group(2)
phy_master = settings_values["phy_master"]
fifo_master = settings_values["fifo_master"]
history_master = settings_values["history_master"]
trace_master = settings_values["trace_master"]
tap_master = settings_values["tap_master"]
first_layer, last_layer = re.match(r"M(\d+)-M(\d+)", settings_values["signal_layers"]).groups()
signal_layers = ["M%d" % number for number in range(int(first_layer), int(last_layer) + 1)]

# The supply nets (special nets), vias and the macros' obstructions are left out
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.instance_property_name = "instance"
config.pin_property_name = "pin"

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
die = top.dbbox()
dbu = layout.dbu


def layer_named(name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    raise RuntimeError("picture: %s has no layer %s" % (layout_def, name))


def bounding(boxes):
    total = pya.DBox()
    for box in boxes:
        total += box
    return total


# Macros by master and instance name
def macros(master, pattern):
    found = []
    cell = layout.cell(master)
    if cell is not None:
        for parent in cell.each_parent_inst():
            instance = parent.child_inst()
            if re.match(pattern, instance.property("instance") or ""):
                found.append(instance)
    if not found:
        raise RuntimeError("picture: no %s instance matches %s" % (master, pattern))
    return found


def boxes_of(instances):
    return [instance.dbbox() for instance in instances]


phy_instance = macros(phy_master, r"u_phy$")[0]
phy_box = phy_instance.dbbox()
fifo_a = boxes_of(macros(fifo_master, r"u_rx_a\."))
fifo_b = boxes_of(macros(fifo_master, r"u_rx_b\."))
history_a = boxes_of(macros(history_master, r"u_rx_a\."))
history_b = boxes_of(macros(history_master, r"u_rx_b\."))
trace_a = boxes_of(macros(trace_master, r"u_trace_a\."))
trace_b = boxes_of(macros(trace_master, r"u_trace_b\."))

# Standard cells from their outlines, without fill, decap and tap cells
outlines = pya.RecursiveShapeIterator(layout, top, layer_named("OUTLINE"))
outlines.min_depth = 1
outlines.max_depth = 1
for master in ("FILLER*", "DECAP*", tap_master, phy_master, fifo_master, history_master, trace_master):
    outlines.unselect_cells(master)
cells = pya.Region(outlines)
cells.merge()


# Lane pins on the PHY's north edge, from the PHY view's pin shapes
def phy_pin_span(prefix):
    span = pya.DBox()
    for shape in phy_instance.cell.shapes(layer_named("M4.PIN")).each():
        if (shape.property("pin") or "").startswith(prefix):
            span += shape.dbbox().transformed(phy_instance.dcplx_trans)
    if span.empty():
        raise RuntimeError("picture: the PHY has no %s pins" % prefix)
    return span


lane_pins_a = phy_pin_span("lane_a[")
lane_pins_b = phy_pin_span("lane_b[")


# Block pins by name, from the DEF's pin labels
def port_span(pattern):
    span = pya.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".LABEL"):
            for shape in top.shapes(index).each():
                if shape.is_text() and re.match(pattern, shape.text_string):
                    span += shape.dtext.position()
    if span.empty():
        raise RuntimeError("picture: no block pin matches %s" % pattern)
    return span


north_pins = port_span(r"trc_[ab]_")
west_pins = port_span(r"ahb_|hclk$|hresetn$|xtrig_|scan_|test_mode$")

# Long signal wires show where the data crosses the block; the short ones would only shade the cells.
# A placed design has no wires.
long_wire = 40.0
wire_layers = [index for index in layout.layer_indexes() if layout.get_info(index).name in signal_layers]
wires = pya.Region()
for index in wire_layers:
    for shape in top.shapes(index).each():
        box = shape.dbbox()
        if max(box.width(), box.height()) >= long_wire:
            wires.insert(shape.polygon)

# Picture layers, each drawn over the ones before it
picture_layers = []


def add_layer(fill, frame, region, pattern=0, width=1):
    index = layout.insert_layer(pya.LayerInfo(1000 + len(picture_layers), 0))
    top.shapes(index).insert(region)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (1000 + len(picture_layers))
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    picture_layers.append(properties)


def region_of(boxes):
    region = pya.Region()
    for box in boxes:
        region.insert(box.to_itype(dbu))
    return region


pin_colour = 0xc62828
macro_groups = [
    (trace_a + trace_b, 0xdcefdc, 0x2e7d32),
    (fifo_a + fifo_b, 0xfde3bf, 0xc2620f),
    (history_a + history_b, 0xeadcf5, 0x7b3fa0),
    ([phy_box], 0xf1eee6, 0x6d5d3c),
]
add_layer(0xffffff, 0x808080, region_of([die]), pattern=1)
add_layer(0xd8d8d8, 0xd8d8d8, cells, width=0)
for boxes, fill, frame in macro_groups:
    add_layer(fill, fill, region_of(boxes), width=0)
add_layer(0xbfd2ea, 0xbfd2ea, wires)
for boxes, fill, frame in macro_groups:
    add_layer(fill, frame, region_of(boxes), pattern=1, width=2)

# Pin edges: the PHY's lane pins, the north trace pins and the west pins
pin_depth = 1.6
add_layer(pin_colour, pin_colour, region_of([
    pya.DBox(lane_pins_a.left, lane_pins_a.top - pin_depth, lane_pins_a.right, lane_pins_a.top),
    pya.DBox(lane_pins_b.left, lane_pins_b.top - pin_depth, lane_pins_b.right, lane_pins_b.top),
    pya.DBox(north_pins.left, die.top, north_pins.right, die.top + pin_depth),
    pya.DBox(die.left - pin_depth, west_pins.bottom, die.left, west_pins.top)]))

# Labels: the font's strokes as polygons on a white box, about 11 px tall whatever the picture's width
picture_width = int(width)
text_height = 11.0 * die.width() / picture_width
generator = pya.TextGenerator.default_generator()
magnification = text_height / generator.dheight()
pad = 0.35 * text_height
labels = []


def label(text, x, y, rotate=False, from_bottom=False):
    shapes = pya.Region()
    for number, line in enumerate(text.split("\n")):
        line_shapes = generator.text(line, dbu, magnification)
        line_box = line_shapes.bbox()
        line_shapes.move(-line_box.center().x, -int(round(number * 1.5 * text_height / dbu)) - line_box.bottom)
        shapes += line_shapes
    if rotate:
        shapes.transform(pya.Trans.R90)
    box = shapes.bbox()
    anchor_y = box.bottom if from_bottom else box.center().y
    shapes.move(int(round(x / dbu)) - box.center().x, int(round(y / dbu)) - anchor_y)
    back = shapes.bbox().enlarged(int(round(pad / dbu)))
    for other_text, other_back, _shapes in labels:
        if back.overlaps(other_back):
            raise RuntimeError("picture: label '%s' overlaps label '%s'" % (text, other_text))
    labels.append((text, back, shapes))
    return back.to_dtype(dbu)


fifo_row_a = bounding(fifo_a)
fifo_row_b = bounding(fifo_b)
banks_a = bounding(trace_a)
banks_b = bounding(trace_b)
label("A trace banks\n%d RAMs" % len(trace_a), banks_a.center().x, banks_a.center().y)
label("B trace banks\n%d RAMs" % len(trace_b), banks_b.center().x, banks_b.center().y)
fifo_label_a = label("lane A FIFO", fifo_row_a.center().x, fifo_row_a.top + 1.5 * text_height)
fifo_label_b = label("lane B FIFO", fifo_row_b.center().x, fifo_row_b.top + 1.5 * text_height)
label("A history RAM", bounding(history_a).center().x, bounding(history_a).top + 1.5 * text_height)
label("B history RAM", bounding(history_b).center().x, bounding(history_b).top + 1.5 * text_height)
label("lane A pins", lane_pins_a.center().x, lane_pins_a.top - pin_depth - 1.5 * text_height)
label("lane B pins", lane_pins_b.center().x, lane_pins_b.top - pin_depth - 1.5 * text_height)
label("PHY tap (u_phy)", phy_box.center().x, phy_box.center().y - text_height)
centre_label = label("centre logic\nlane paths A | B, matchers, trigger", (banks_a.right + banks_b.left) / 2,
                     (fifo_row_a.top + die.top) / 2 + 2 * text_height)
label("north edge: trace pins, A and B interleaved", north_pins.center().x, die.top + pin_depth + 1.5 * text_height)
label("west: AHB, xtrig, scan", die.left - pin_depth - 1.5 * text_height, die.bottom + pad, rotate=True, from_bottom=True)

# Arrows along the beat streams: north from the FIFOs, sideways to the banks, back to the north pins
label_backs = pya.Region([back for _text, back, _shapes in labels])
arrows = pya.Region()


def arrow(start, end):
    length = start.distance(end)
    along = (end - start) * (1.0 / length)
    across = pya.DVector(-along.y, along.x)
    shaft = 0.35 * text_height
    head = 1.1 * text_height
    neck = end - along * head
    points = [start + across * (shaft / 2), neck + across * (shaft / 2), neck + across * (head / 2), end,
              neck - across * (head / 2), neck - across * (shaft / 2), start - across * (shaft / 2)]
    shape = pya.Region(pya.DPolygon(points).to_itype(dbu))
    if not shape.interacting(label_backs).is_empty():
        raise RuntimeError("picture: an arrow from %s to %s crosses a label" % (start, end))
    arrows.insert(shape)


gap = 0.6 * text_height
for row, fifo_label, banks in ((fifo_row_a, fifo_label_a, banks_a), (fifo_row_b, fifo_label_b, banks_b)):
    arrow(pya.DPoint(row.center().x, fifo_label.top + gap), pya.DPoint(row.center().x, centre_label.bottom - gap))
    if banks.center().x < centre_label.center().x:
        side_start = pya.DPoint(centre_label.left - gap, centre_label.center().y)
        side_end = pya.DPoint(banks.right + gap, centre_label.center().y)
        bank_start = pya.DPoint(banks.right + gap, banks.top - 4 * text_height)
        pins_end = pya.DPoint(north_pins.left - gap, die.top - gap)
    else:
        side_start = pya.DPoint(centre_label.right + gap, centre_label.center().y)
        side_end = pya.DPoint(banks.left - gap, centre_label.center().y)
        bank_start = pya.DPoint(banks.left - gap, banks.top - 4 * text_height)
        pins_end = pya.DPoint(north_pins.right + gap, die.top - gap)
    arrow(side_start, side_end)
    arrow(bank_start, pins_end)

add_layer(0x8c1d18, 0x8c1d18, arrows, width=0)
add_layer(0xffffff, 0xffffff, label_backs, width=0)
label_text = pya.Region()
for _text, _back, shapes in labels:
    label_text += shapes
add_layer(0x1a1a1a, 0x1a1a1a, label_text, width=0)

# View: these layers alone, the top cell's shapes alone
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for properties in picture_layers:
    view.insert_layer(view.end_layers(), properties)
view.min_hier_levels = 0
view.max_hier_levels = 1
for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("inst-visible", "false"),
                    ("ghost-cells-visible", "false"), ("text-visible", "false")):
    view.set_config(name, value)

target = die.enlarged(text_height, text_height)
for _text, back, _shapes in labels:
    target += back.to_dtype(dbu).enlarged(0.5 * text_height)
picture_height = int(round(picture_width * target.height() / target.width()))
view.save_image_with_options(picture, picture_width, picture_height, 0, 3, 0, target, False)
print("picture: %s, %d x %d px, %d labels, %d wires of %.0f um or more" %
      (picture, picture_width, picture_height, len(labels), wires.count(), long_wire))
