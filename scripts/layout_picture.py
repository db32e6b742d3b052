import collections
import pya

palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf",
           "#bcbd22", "#393b79", "#637939", "#8c6d31", "#843c39", "#7b4173", "#3182bd", "#e6550d"]

boxes = collections.defaultdict(list)
with open(boxes_file) as lines:
    for line in lines:
        group, *corners = line.split()
        boxes[group].append([float(value) for value in corners])

# the largest register groups get their own colour, the rest share one
die = boxes.pop("die")[0]
logic = boxes.pop("logic", [])
macros = boxes.pop("macro", [])
ranked = sorted(boxes, key=lambda group: -len(boxes[group]))
named = ranked[:len(palette)]
other = [box for group in ranked[len(palette):] for box in boxes[group]]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = []

def add(name, colour, shapes, frame=False):
    index = layout.layer(len(layers) + 1, 0, name)
    for x1, y1, x2, y2 in shapes:
        top.shapes(index).insert(pya.DBox(x1, y1, x2, y2))
    layers.append((index, name, colour, frame))

add("die", "#000000", [die], frame=True)
add("macro", "#c8c8c8", macros, frame=True)
add("logic", "#d9d9d9", logic)
add("other registers", "#7f7f7f", other)
for group, colour in zip(named, palette):
    add(group, colour, boxes[group])

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, name, colour, frame in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if frame else 0
    properties.width = 2 if frame else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
size = int(width)
view.save_image(png, size, int(size * (die[3] - die[1] + 4) / (die[2] - die[0] + 4)))

for index, name, colour, frame in layers[1:]:
    print(f"legend: {colour} {name}")
