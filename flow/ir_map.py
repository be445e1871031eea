# Picture of the IR drop map, drawn by KLayout without a window from the boxes and texts that
# flow/handoff_ir.py writes (one item a line: layer NAME COLOUR STYLE, box LAYER x0 y0 x1 y1, text
# LAYER x y WORDS; microns)
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
layers = {}
styles = {}
count = 0
with open(drawing) as items:
    for line in items:
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "layer":
            name, colour, style = fields[1:4]
            layers[name] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, name))
            styles[name] = (int(colour.lstrip("#"), 16), style)
        elif kind == "box":
            x0, y0, x1, y1 = (float(value) for value in fields[2:6])
            top.shapes(layers[fields[1]]).insert(pya.DBox(x0, y0, x1, y1))
        elif kind == "text":
            x, y = float(fields[2]), float(fields[3])
            top.shapes(layers[fields[1]]).insert(pya.DText(fields[4], pya.DTrans(pya.DVector(x, y))))
        else:
            raise RuntimeError(f"ir_map.py: unread line '{line.strip()}'")
        count += 1
if not count:
    raise RuntimeError(f"ir_map.py: {drawing} is empty")

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for name, layer in layers.items():
    colour, style = styles[name]
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if style == "fill" else 1
    node.width = 2 if style == "frame" else 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", "2")
view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width), int(height))
print(f"ir_map.py: {count} items drawn into {picture}")
