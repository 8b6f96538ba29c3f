# klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd png=OUT.png [-rd width=600]
# draws the boxes that scripts/layout_boxes.tcl wrote: die outline, macros, standard cells
import pya

image_width = int(width) if "width" in globals() else 600

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "cell"], start=1)}

with open(boxes) as listing:
    for line in listing:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))
        if kind == "die":
            aspect = (y1 - y0) / (x1 - x0)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)

styles = {"die": (0x000000, 0xf4f4f4, 0), "macro": (0x305080, 0xa0b8d8, 0), "cell": (0x806020, 0xe0b050, 0)}
for number, name in enumerate(["die", "macro", "cell"], start=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    frame, fill, dither = styles[name]
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
image_height = max(100, int(image_width * aspect))
view.save_image(png, image_width, image_height)
