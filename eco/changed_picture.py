# Changed nets over the routed block: the final GDS in grey, the changed
# nets' wires in red and the used spares in blue
#
#   klayout -zz -rd in_gds=FINAL.gds -rd boxes=changed_boxes.tsv -rd lyp=asap7.lyp -rd image=OUT.png -r eco/changed_picture.py

import pya

routing = {"M2", "M3", "M4", "M5", "M6", "M7"}

view = pya.LayoutView()
index = view.load_layout(in_gds, False)
view.max_hier()
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Base wiring in grey, so that the change stands out
view.load_layer_props(lyp)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    layer = words[3] if len(words) >= 5 and words[4] == "drawing" else None
    node.visible = layer in routing
    if node.visible:
        node.fill_color = 0xd0d0d0
        node.frame_color = 0xd0d0d0
        node.dither_pattern = 0
    iterator.next()

def overlay(name, layer_number, colour):
    layer = layout.layer(pya.LayerInfo(layer_number, 0, name))
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
    return layer

wires = overlay("changed", 9002, 0xd62728)
spares = overlay("spares", 9003, 0x1f5fbf)

count = {"wire": 0, "spare": 0}
extent = pya.DBox()
with open(boxes) as listing:
    for line in listing:
        kind, *numbers = line.split("\t")
        if kind == "dbu":
            scale = 1.0 / int(numbers[0])
            continue
        if kind == "die":
            continue
        x0, y0, x1, y1 = (int(n) * scale for n in numbers)
        target = wires if kind == "wire" else spares
        # Grow each box so that short wires show at this scale
        top.shapes(target).insert(pya.DBox(x0, y0, x1, y1).enlarged(0.6, 0.6))
        extent += pya.DBox(x0, y0, x1, y1)
        count[kind] += 1
if count["wire"] == 0:
    raise SystemExit("FAIL changed_picture: no wire boxes")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-text-font", "0")
view.zoom_fit()
view.save_image(image, 1400, 1000)

# The change alone, with 5 um around it and the wires at their true width
zoom = image.replace(".png", "_zoom.png")
top.shapes(wires).clear()
with open(boxes) as listing:
    for line in listing:
        kind, *numbers = line.split("\t")
        if kind == "wire":
            top.shapes(wires).insert(pya.DBox(*(int(n) * scale for n in numbers)))
view.zoom_box(extent.enlarged(5.0, 5.0))
view.save_image(zoom, 1400, 1000)
print(f"changed picture: {image} and {zoom}, {count['wire']} wire boxes, {count['spare']} spares")
